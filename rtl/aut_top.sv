module aut_top
  import aut_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    west_valid,
  input  logic                    west_first,
  input  logic [6*LANES*WORD-1:0] west_data,
  output logic                    east_valid,
  output logic                    east_first,
  output logic [6*LANES*WORD-1:0] east_data,
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [7:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  // scan insertion stitches the top's own chains on bits 15:0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]             scan_out
);

  logic                    core_rst_n;
  logic                    north_rst_n_1;
  logic                    north_rst_n_2;
  logic                    north_rst_n_3;
  logic                    north_reset;
  logic                    reg_rst_n_sync;

  logic                    port_request;
  logic                    port_write;
  logic [7:0]              port_address;
  logic [31:0]             port_data;
  logic                    acknowledge;
  logic [31:0]             read_data;

  logic [12:0]             pt_mod;
  logic                    command_write;
  logic [31:0]             command;
  logic                    bist_request;
  logic                    galois_busy;
  logic                    error_even;
  logic                    error_unknown;
  logic                    error_full;
  logic                    push;
  logic [12:0]             push_k;
  logic [12:0]             push_kinv;

  logic [12:0]             drive_kinv;
  logic [2:0]              queued;
  logic                    queue_full;
  logic [12:0]             last_k;
  logic [12:0]             last_kinv;
  logic                    started;
  logic                    underrun;
  logic                    frame_error;
  logic                    dropped;
  logic                    quiet;
  logic                    bist_start;
  logic                    bist_run;
  logic                    bist_finish;

  logic                    bist_ready;
  logic                    bist_stop;
  logic                    bist_en;
  logic                    bist_we;
  logic                    bist_re;
  logic [ROW_BITS-1:0]     bist_addr;
  logic [1:0]              bist_bg;
  logic                    bist_inv;
  logic                    bist_clear;
  logic [3:0]              bist_status;
  logic [15:0]             bist_cycles;
  logic [6*2*LANES-1:0]    bist_fail_copy;
  logic [6*2*LANES-1:0]    bist_fail;
  logic                    bist_fail_hidden;

  logic [5:0]              limb_rst_n;
  logic [12:0]             limb_kinv [6];
  logic [5:0]              limb_bist_en;
  logic [5:0]              limb_bist_we;
  logic [5:0]              limb_bist_re;
  logic [ROW_BITS-1:0]     limb_bist_addr [6];
  logic [1:0]              limb_bist_bg [6];
  logic [5:0]              limb_bist_inv;
  logic [5:0]              limb_bist_clear;
  logic [2*LANES-1:0]      limb_bist_fail [6];
  logic [2*LANES-1:0]      caught_fail [6];
  logic [5:0]              west_ready;
  logic [5:0]              west_stop;
  logic [5:0]              in_valid;
  logic [5:0]              in_first;
  logic [LANES*WORD-1:0]   in_data [6];
  logic [5:0]              out_valid;
  logic [5:0]              out_first;
  logic [LANES*WORD-1:0]   out_data [6];

  // only u_limb2's staged valid and first drive the pins
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]              east_valid_copy;
  logic [5:0]              east_first_copy;
  /* verilator lint_on UNUSEDSIGNAL */

  // resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_sync(core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_sync(reg_rst_n_sync)
  );

  // the north units take three registers after the synchronizer, as the
  // partitions and staging do through limb_feed and their own register, so
  // that all of the core leaves reset at one edge.
  (* keep *)
  always_ff @(posedge clk) begin
    north_rst_n_1 <= core_rst_n;
    north_rst_n_2 <= north_rst_n_1;
    north_rst_n_3 <= north_rst_n_2;
  end

  assign north_reset = !north_rst_n_3;

  // register port
  reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reset      (!reg_rst_n_sync),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .request    (port_request),
    .write      (port_write),
    .address    (port_address),
    .data       (port_data),
    .acknowledge(acknowledge),
    .read_data  (read_data)
  );

  reg_file u_reg_file (
    .clk             (clk),
    .reset           (north_reset),
    .port_request    (port_request),
    .port_write      (port_write),
    .port_address    (port_address),
    .port_data       (port_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .galois_busy     (galois_busy),
    .error_even      (error_even),
    .error_unknown   (error_unknown),
    .error_full      (error_full),
    .queued          (queued),
    .last_k          (last_k),
    .last_kinv       (last_kinv),
    .started         (started),
    .underrun        (underrun),
    .frame_error     (frame_error),
    .dropped         (dropped),
    .bist_status     (bist_status),
    .bist_cycles     (bist_cycles),
    .bist_fail       (bist_fail),
    .bist_fail_hidden(bist_fail_hidden),
    .pt_mod          (pt_mod),
    .command_write   (command_write),
    .command         (command),
    .bist_request    (bist_request)
  );

  // commands
  galois_unit u_galois (
    .clk          (clk),
    .reset        (north_reset),
    .command_write(command_write),
    .command      (command),
    .pt_mod       (pt_mod),
    .queue_full   (queue_full),
    .busy         (galois_busy),
    .error_even   (error_even),
    .error_unknown(error_unknown),
    .error_full   (error_full),
    .push         (push),
    .push_k       (push_k),
    .push_kinv    (push_kinv)
  );

  cmd_sequencer u_sequencer (
    .clk        (clk),
    .reset      (north_reset),
    .west_valid (west_valid),
    .west_first (west_first),
    .bist_ready (bist_ready),
    .bist_stop  (bist_stop),
    .push       (push),
    .push_k     (push_k),
    .push_kinv  (push_kinv),
    .drive_kinv (drive_kinv),
    .queued     (queued),
    .queue_full (queue_full),
    .last_k     (last_k),
    .last_kinv  (last_kinv),
    .started    (started),
    .underrun   (underrun),
    .frame_error(frame_error),
    .dropped    (dropped),
    .quiet      (quiet),
    .bist_start (bist_start),
    .bist_run   (bist_run),
    .bist_finish(bist_finish)
  );

  // memory BIST
  mbist_ctrl u_mbist (
    .clk        (clk),
    .reset      (north_reset),
    .request    (bist_request),
    .quiet      (quiet),
    .bist_start (bist_start),
    .bist_run   (bist_run),
    .bist_finish(bist_finish),
    .fail_in    (bist_fail_copy),
    .bist_ready (bist_ready),
    .bist_stop  (bist_stop),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_inv   (bist_inv),
    .bist_clear (bist_clear),
    .status     (bist_status),
    .cycles     (bist_cycles),
    .fail       (bist_fail),
    .fail_hidden(bist_fail_hidden)
  );

  // feed, fail-bit return and staging of each partition
  for (genvar p = 0; p < 6; p++) begin : g_slice
    limb_feed u_feed (
      .clk           (clk),
      .rst_n_in      (core_rst_n),
      .kinv_in       (drive_kinv),
      .bist_en_in    (bist_en),
      .bist_we_in    (bist_we),
      .bist_re_in    (bist_re),
      .bist_addr_in  (bist_addr),
      .bist_bg_in    (bist_bg),
      .bist_inv_in   (bist_inv),
      .bist_clear_in (bist_clear),
      .bist_ready_in (bist_ready),
      .bist_stop_in  (bist_stop),
      .bist_fail_in  (limb_bist_fail[p]),
      .rst_n_out     (limb_rst_n[p]),
      .kinv_out      (limb_kinv[p]),
      .bist_en_out   (limb_bist_en[p]),
      .bist_we_out   (limb_bist_we[p]),
      .bist_re_out   (limb_bist_re[p]),
      .bist_addr_out (limb_bist_addr[p]),
      .bist_bg_out   (limb_bist_bg[p]),
      .bist_inv_out  (limb_bist_inv[p]),
      .bist_clear_out(limb_bist_clear[p]),
      .bist_ready_out(west_ready[p]),
      .bist_stop_out (west_stop[p]),
      .bist_fail_out (caught_fail[p])
    );

    limb_return u_return (
      .clk     (clk),
      .fail_in (caught_fail[p]),
      .fail_out(bist_fail_copy[p*2*LANES+:2*LANES])
    );

    stage_west u_west (
      .clk       (clk),
      .rst_n     (limb_rst_n[p]),
      .west_valid(west_valid),
      .west_first(west_first),
      .west_data (west_data[p*LANES*WORD+:LANES*WORD]),
      .bist_ready(west_ready[p]),
      .bist_stop (west_stop[p]),
      .in_valid  (in_valid[p]),
      .in_first  (in_first[p]),
      .in_data   (in_data[p])
    );

    stage_east #(
      .CONTROL(p == 2)
    ) u_east (
      .clk       (clk),
      .rst_n     (limb_rst_n[p]),
      .out_first (out_first[p]),
      .scan_en   (scan_en),
      .out_valid (out_valid[p]),
      .out_data  (out_data[p]),
      .east_valid(east_valid_copy[p]),
      .east_first(east_first_copy[p]),
      .east_data (east_data[p*LANES*WORD+:LANES*WORD])
    );
  end

  assign east_valid = east_valid_copy[2];
  assign east_first = east_first_copy[2];

  // partitions
  aut_limb u_limb0 (
    .clk        (clk),
    .rst_n      (limb_rst_n[0]),
    .in_valid   (in_valid[0]),
    .in_first   (in_first[0]),
    .in_data    (in_data[0]),
    .out_valid  (out_valid[0]),
    .out_first  (out_first[0]),
    .out_data   (out_data[0]),
    .galois_kinv(limb_kinv[0]),
    .bist_en    (limb_bist_en[0]),
    .bist_we    (limb_bist_we[0]),
    .bist_re    (limb_bist_re[0]),
    .bist_addr  (limb_bist_addr[0]),
    .bist_bg    (limb_bist_bg[0]),
    .bist_inv   (limb_bist_inv[0]),
    .bist_clear (limb_bist_clear[0]),
    .bist_fail  (limb_bist_fail[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  aut_limb u_limb1 (
    .clk        (clk),
    .rst_n      (limb_rst_n[1]),
    .in_valid   (in_valid[1]),
    .in_first   (in_first[1]),
    .in_data    (in_data[1]),
    .out_valid  (out_valid[1]),
    .out_first  (out_first[1]),
    .out_data   (out_data[1]),
    .galois_kinv(limb_kinv[1]),
    .bist_en    (limb_bist_en[1]),
    .bist_we    (limb_bist_we[1]),
    .bist_re    (limb_bist_re[1]),
    .bist_addr  (limb_bist_addr[1]),
    .bist_bg    (limb_bist_bg[1]),
    .bist_inv   (limb_bist_inv[1]),
    .bist_clear (limb_bist_clear[1]),
    .bist_fail  (limb_bist_fail[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  aut_limb u_limb2 (
    .clk        (clk),
    .rst_n      (limb_rst_n[2]),
    .in_valid   (in_valid[2]),
    .in_first   (in_first[2]),
    .in_data    (in_data[2]),
    .out_valid  (out_valid[2]),
    .out_first  (out_first[2]),
    .out_data   (out_data[2]),
    .galois_kinv(limb_kinv[2]),
    .bist_en    (limb_bist_en[2]),
    .bist_we    (limb_bist_we[2]),
    .bist_re    (limb_bist_re[2]),
    .bist_addr  (limb_bist_addr[2]),
    .bist_bg    (limb_bist_bg[2]),
    .bist_inv   (limb_bist_inv[2]),
    .bist_clear (limb_bist_clear[2]),
    .bist_fail  (limb_bist_fail[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  aut_limb u_limb3 (
    .clk        (clk),
    .rst_n      (limb_rst_n[3]),
    .in_valid   (in_valid[3]),
    .in_first   (in_first[3]),
    .in_data    (in_data[3]),
    .out_valid  (out_valid[3]),
    .out_first  (out_first[3]),
    .out_data   (out_data[3]),
    .galois_kinv(limb_kinv[3]),
    .bist_en    (limb_bist_en[3]),
    .bist_we    (limb_bist_we[3]),
    .bist_re    (limb_bist_re[3]),
    .bist_addr  (limb_bist_addr[3]),
    .bist_bg    (limb_bist_bg[3]),
    .bist_inv   (limb_bist_inv[3]),
    .bist_clear (limb_bist_clear[3]),
    .bist_fail  (limb_bist_fail[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[47:40]),
    .scan_out   (scan_out[47:40])
  );

  aut_limb u_limb4 (
    .clk        (clk),
    .rst_n      (limb_rst_n[4]),
    .in_valid   (in_valid[4]),
    .in_first   (in_first[4]),
    .in_data    (in_data[4]),
    .out_valid  (out_valid[4]),
    .out_first  (out_first[4]),
    .out_data   (out_data[4]),
    .galois_kinv(limb_kinv[4]),
    .bist_en    (limb_bist_en[4]),
    .bist_we    (limb_bist_we[4]),
    .bist_re    (limb_bist_re[4]),
    .bist_addr  (limb_bist_addr[4]),
    .bist_bg    (limb_bist_bg[4]),
    .bist_inv   (limb_bist_inv[4]),
    .bist_clear (limb_bist_clear[4]),
    .bist_fail  (limb_bist_fail[4]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[55:48]),
    .scan_out   (scan_out[55:48])
  );

  aut_limb u_limb5 (
    .clk        (clk),
    .rst_n      (limb_rst_n[5]),
    .in_valid   (in_valid[5]),
    .in_first   (in_first[5]),
    .in_data    (in_data[5]),
    .out_valid  (out_valid[5]),
    .out_first  (out_first[5]),
    .out_data   (out_data[5]),
    .galois_kinv(limb_kinv[5]),
    .bist_en    (limb_bist_en[5]),
    .bist_we    (limb_bist_we[5]),
    .bist_re    (limb_bist_re[5]),
    .bist_addr  (limb_bist_addr[5]),
    .bist_bg    (limb_bist_bg[5]),
    .bist_inv   (limb_bist_inv[5]),
    .bist_clear (limb_bist_clear[5]),
    .bist_fail  (limb_bist_fail[5]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[63:56]),
    .scan_out   (scan_out[63:56])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[15:0] = '0;

endmodule
