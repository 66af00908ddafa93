`timescale 1ns / 1ps

module bist_netlist_tb;

  localparam int WORDS = 256;
  localparam int BACKGROUNDS = 4;
  localparam int MACROS = 32;
  localparam int OPERATIONS = BACKGROUNDS * 10 * WORDS;
  localparam int RUN_CYCLES = 10251;
  localparam int START_DELAY = 4;
  localparam int CYCLE_LIMIT = 50000;

`ifdef TOP_LEVEL
  localparam int PARTITIONS = 6;
`else
  localparam int PARTITIONS = 1;
`endif

  logic clk = 1'b0;
  longint cycle = 0;
  int failures = 0;

  always #0.472 clk = !clk;

  always @(posedge clk)
    cycle++;

  function automatic void fail(string what);
    failures++;
    $display("bist_netlist: ERROR cycle %0d: %s", cycle, what);
  endfunction

  // stuck bit from the plusargs, planted by the macro model
  int stuck_partition = -1;
  int stuck_bank = -1;
  int stuck_buffer = 0;

  task automatic plant_stuck_bit();
    int value = 1;
    int address = -1;
    int bit_index = 0;
    if (!$value$plusargs("stuck_bank=%d", stuck_bank))
      return;
    void'($value$plusargs("stuck_partition=%d", stuck_partition));
    void'($value$plusargs("stuck_buffer=%d", stuck_buffer));
    void'($value$plusargs("stuck_bit=%d", bit_index));
    void'($value$plusargs("stuck_value=%d", value));
    void'($value$plusargs("stuck_address=%d", address));
    aut_tb_pkg::stuck_keys[0] = stuck_partition >= 0 ? $sformatf("u_limb%0d", stuck_partition) : "";
    aut_tb_pkg::stuck_keys[1] = $sformatf("g_bank[%0d]", stuck_bank);
    aut_tb_pkg::stuck_keys[2] = stuck_buffer ? "u_sram_b" : "u_sram_a";
    aut_tb_pkg::stuck_bit = bit_index;
    aut_tb_pkg::stuck_value = value[0];
    aut_tb_pkg::stuck_address = address;
    aut_tb_pkg::stuck_enable = 1'b1;
    aut_tb_pkg::stuck_serial++;
  endtask

  // result of every macro, bit m as in BIST_FAILp
  int failed_macros = 0;
  longint run_cycles = -1;

  task automatic name_failures(int partition, logic [MACROS-1:0] fail_bits);
    string place = PARTITIONS > 1 ? $sformatf("u_limb%0d ", partition) : "";
    string source = PARTITIONS > 1 ? $sformatf("BIST_FAIL%0d", partition) : "bist_fail";
    for (int m = 0; m < MACROS; m++) begin
      string instance_name = $sformatf("%su_buffer.g_bank[%0d].u_sram_%s.u_macro",
                                       PARTITIONS > 1 ? $sformatf("u_limb%0d/", partition) : "", m % 16,
                                       m < 16 ? "a" : "b");
      if (fail_bits[m] !== 1'b0)
        failed_macros++;
      $display("bist_netlist: macro %sbank %0d buffer %s %s (%s bit %0d, %s)", place, m % 16, m < 16 ? "A" : "B",
               fail_bits[m] !== 1'b0 ? "failed" : "passed", source, m, instance_name);
    end
  endtask

  task automatic finish();
    $display("bist_netlist: %0d macros in parallel, %0d cycles, limit %0d", PARTITIONS * MACROS, run_cycles,
             CYCLE_LIMIT);
    if (failures == 0 && failed_macros == 0)
      $display("bist_netlist: PASS");
    else
      $display("bist_netlist: FAIL, %0d of %0d macros, %0d errors", failed_macros, PARTITIONS * MACROS,
               failures);
    $finish;
  endtask

`ifdef TOP_LEVEL

  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire east_valid;
  wire east_first;
  wire [3071:0] east_data;
  wire [63:0] scan_out;

  aut_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .west_valid(1'b0),
    .west_first(1'b0),
    .west_data (3072'b0),
    .east_valid(east_valid),
    .east_first(east_first),
    .east_data (east_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (64'b0),
    .scan_out  (scan_out)
  );

  // reg_clk starts on an odd ps, so its edges never meet those of clk
  initial begin
    #1.237;
    forever begin
      reg_clk = 1'b1;
      #2.0 reg_clk = 1'b0;
      #2.0;
    end
  end

  // four-phase transfer; cycle A starts at the second clk edge after the
  // reg_clk edge that takes the request
  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] result,
                        output longint accept);
    int guard = 0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    @(posedge reg_clk);
    accept = cycle + 2;
    while (reg_ack !== 1'b1 && guard < 100) begin
      @(negedge reg_clk);
      guard++;
    end
    result = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && guard < 100) begin
      @(negedge reg_clk);
      guard++;
    end
    if (guard >= 100)
      fail($sformatf("no handshake for address %h", address));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] result, output longint accept);
    access(1'b0, address, '0, result, accept);
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    longint request_cycle;
    longint accept;
    longint end_cycle;
    longint last_running = -1;
    longint first_done = -1;

    plant_stuck_bit();

    // both resets, past their minimum lengths
    repeat (6)
      @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8)
      @(posedge clk);

    read_register(8'h00, value, accept);
    if (value !== 32'h4155_5410)
      fail($sformatf("ID reads %h", value));

    access(1'b1, 8'h10, 32'h1, value, request_cycle);
    end_cycle = request_cycle + START_DELAY + RUN_CYCLES;
    $display("bist_netlist: BIST_CTRL written in cycle %0d, run expected to end in cycle %0d", request_cycle,
             end_cycle);

    // done must show exactly from the end cycle on
    do begin
      read_register(8'h11, status, accept);
      if (status[2] !== (accept >= end_cycle))
        fail($sformatf("BIST_STATUS %h in cycle %0d", status, accept));
      if (status[1] === 1'b1)
        last_running = accept;
      if (accept > request_cycle + CYCLE_LIMIT) begin
        fail("no done within the cycle limit");
        break;
      end
    end while (status[2] !== 1'b1);
    first_done = accept;
    $display("bist_netlist: running read in cycle %0d, done read in cycle %0d", last_running, first_done);

    read_register(8'h12, value, accept);
    $display("bist_netlist: BIST_CYCLES %0d", value);
    run_cycles = value;
    if (value !== 32'(RUN_CYCLES))
      fail($sformatf("BIST_CYCLES reads %0d, not %0d", value, RUN_CYCLES));

    for (int partition = 0; partition < PARTITIONS; partition++) begin
      read_register(8'h18 + 8'(partition), value, accept);
      $display("bist_netlist: BIST_FAIL%0d %h", partition, value);
      name_failures(partition, value);
    end
    read_register(8'h11, status, accept);
    $display("bist_netlist: BIST_STATUS %h", status);
    if (status !== (failed_macros > 0 ? 32'hc : 32'h4))
      fail("BIST_STATUS disagrees with the fail registers");
    finish();
  end

`else

  logic rst_n = 1'b0;
  logic bist_en = 1'b0;
  logic bist_we = 1'b0;
  logic bist_re = 1'b0;
  logic [7:0] bist_addr = '0;
  logic [1:0] bist_bg = '0;
  logic bist_inv = 1'b0;
  logic bist_clear = 1'b0;
  wire [MACROS-1:0] bist_fail;
  wire out_valid;
  wire out_first;
  wire [511:0] out_data;
  wire [7:0] scan_out;

  aut_limb dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (1'b0),
    .in_first   (1'b0),
    .in_data    (512'b0),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_data   (out_data),
    .galois_kinv(13'b1),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_inv   (bist_inv),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'b0),
    .scan_out   (scan_out)
  );

  // one operation a cycle, driven between edges
  task automatic operation(bit write, logic [7:0] address, logic [1:0] background, bit inverse, bit clear);
    @(negedge clk);
    bist_en = 1'b1;
    bist_we = write;
    bist_re = !write;
    bist_addr = address;
    bist_bg = background;
    bist_inv = inverse;
    bist_clear = clear;
  endtask

  // the fail bits must read 0 in every cycle once reset has reached them
  bit watching = 1'b0;
  logic [MACROS-1:0] seen_fail = '0;

  always @(negedge clk)
    if (watching && bist_fail !== '0) begin
      if ((bist_fail & ~seen_fail) !== '0)
        fail($sformatf("bist_fail %h", bist_fail));
      seen_fail |= bist_fail;
    end

  initial begin
    int operations = 0;
    longint first_cycle;

    plant_stuck_bit();

    repeat (8)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3)
      @(posedge clk);
    watching = 1'b1;

    // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    first_cycle = cycle + 1;
    for (int background = 0; background < BACKGROUNDS; background++)
      for (int element = 0; element < 6; element++)
        for (int step = 0; step < WORDS; step++) begin
          automatic logic [7:0] address = element == 3 || element == 4 ? 8'(WORDS - 1 - step) : 8'(step);
          automatic bit inverse = element == 2 || element == 4;
          if (element == 0) begin
            operation(1'b1, address, 2'(background), 1'b0, operations == 0);
            operations++;
          end else if (element == 5) begin
            operation(1'b0, address, 2'(background), 1'b0, 1'b0);
            operations++;
          end else begin
            operation(1'b0, address, 2'(background), inverse, 1'b0);
            operation(1'b1, address, 2'(background), !inverse, 1'b0);
            operations += 2;
          end
        end

    @(negedge clk);
    bist_en = 1'b0;
    bist_we = 1'b0;
    bist_re = 1'b0;

    // the last compare lands three edges after its operation is taken
    repeat (4)
      @(posedge clk);
    @(negedge clk);
    $display("bist_netlist: %0d operations in cycles %0d to %0d, fail bits read in cycle %0d", operations,
             first_cycle, first_cycle + operations - 1, cycle);
    run_cycles = cycle - first_cycle + 1;
    if (operations != OPERATIONS)
      fail($sformatf("%0d operations, not %0d", operations, OPERATIONS));
    $display("bist_netlist: bist_fail %h", bist_fail);
    name_failures(0, bist_fail | seen_fail);
    finish();
  end

`endif

endmodule
