module mbist_ctrl
  import aut_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 request,
  input  logic                 quiet,
  input  logic                 bist_start,
  input  logic                 bist_run,
  input  logic                 bist_finish,
  input  logic [6*2*LANES-1:0] fail_in,
  output logic                 bist_ready,
  output logic                 bist_stop,
  output logic                 bist_en,
  output logic                 bist_we,
  output logic                 bist_re,
  output logic [ROW_BITS-1:0]  bist_addr,
  output logic [1:0]           bist_bg,
  output logic                 bist_inv,
  output logic                 bist_clear,
  output logic [3:0]           status,
  output logic [15:0]          cycles,
  output logic [6*2*LANES-1:0] fail,
  output logic                 fail_hidden
);

  // The last compare is in fail ten cycles after the cycle that holds the
  // last operation (operation register, two feed stages, three in the
  // partition, the catch beside it, two return stages and fail itself) and in
  // any_fail one cycle later. The stop counter loads one edge after that cycle
  // and bist_stop needs three edges to end the run, which leaves 7. The first
  // clear has no compare stage and is in any_fail eleven cycles after
  // bist_start, so the old bits are hidden for 10. Both fit their counters.
  localparam logic [2:0] STOP_DELAY = 3'd7;
  localparam logic [3:0] HIDE_CYCLES = 4'd10;

  logic                pending;
  logic                done;
  logic                any_fail;
  logic                active;
  logic [1:0]          background;
  logic [2:0]          element;
  logic [ROW_BITS-1:0] address;
  logic                phase;
  logic [2:0]          stop_count;
  logic [3:0]          hide_count;

  logic                paired;
  logic                descending;
  logic                write_op;
  logic                read_op;
  logic                inverse;
  logic                last_address;
  logic                last_op;

  // request and status
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      done <= 1'b0;
      bist_ready <= 1'b0;
    end else begin
      if (bist_start) begin
        pending <= 1'b0;
      end else if (request && !pending && !bist_run) begin
        pending <= 1'b1;
        done <= 1'b0;
      end
      if (bist_finish) begin
        done <= 1'b1;
      end
      bist_ready <= pending && quiet;
    end
  end

  assign status = {any_fail && !fail_hidden, done, bist_run, pending};

  always_ff @(posedge clk) begin
    if (reset) begin
      cycles <= '0;
    end else if (bist_start) begin
      cycles <= 16'd1;
    end else if (bist_run) begin
      cycles <= cycles + 16'd1;
    end
  end

  // March C- over four backgrounds:
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign paired = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign write_op = element == 3'd0 || (paired && phase);
  assign read_op = element == 3'd5 || (paired && !phase);
  assign inverse = paired && (phase ^ (element == 3'd2 || element == 3'd4));
  assign last_address = address == '1;
  assign last_op = background == 2'd3 && element == 3'd5 && last_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (bist_start) begin
      active <= 1'b1;
    end else if (last_op) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_start) begin
      background <= '0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
    end else if (active) begin
      if (paired && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        address <= address + 1'b1;
        if (last_address) begin
          element <= element == 3'd5 ? 3'd0 : element + 3'd1;
          if (element == 3'd5) begin
            background <= background + 2'd1;
          end
        end
      end
    end
  end

  // operation registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_en <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= active;
      bist_we <= active && write_op;
      bist_re <= active && read_op;
      bist_clear <= active && background == 2'd0 && element == 3'd0 && address == '0;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= descending ? ~address : address;
    bist_bg <= background;
    bist_inv <= inverse;
  end

  // the run ends once the last compare has reached the copies below and
  // bist_en has fallen in every partition. The stop pulse leaves two cycles
  // ahead, because it passes the same two registers as bist_ready.
  always_ff @(posedge clk) begin
    if (reset) begin
      stop_count <= '0;
      bist_stop <= 1'b0;
    end else begin
      if (active && last_op) begin
        stop_count <= STOP_DELAY;
      end else if (stop_count != '0) begin
        stop_count <= stop_count - 3'd1;
      end
      bist_stop <= stop_count == 3'd1;
    end
  end

  // the copies still hold the last run's bits until the partitions' clear
  // comes back, so they read as clear for that long.
  always_ff @(posedge clk) begin
    if (reset) begin
      hide_count <= '0;
    end else if (bist_start) begin
      hide_count <= HIDE_CYCLES;
    end else if (hide_count != '0) begin
      hide_count <= hide_count - 4'd1;
    end
  end

  assign fail_hidden = hide_count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      fail <= '0;
      any_fail <= 1'b0;
    end else begin
      fail <= fail_in;
      any_fail <= fail != '0;
    end
  end

endmodule
