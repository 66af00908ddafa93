`timescale 1ns / 1ps

module aut_tb;

  import aut_model_pkg::*;
  import aut_tb_pkg::*;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Beat-derived counters and element decisions are taken in the cycle after
  // the beat is on the pins, the cycle in which the sequencer sees it staged.
  localparam int EVENT_DELAY = 1;

  // An element applies if it was at the head three cycles before west_first.
  localparam int HEAD_AGE = 3;


  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic west_valid = 1'b0;
  logic west_first = 1'b0;
  logic [DATA_BITS-1:0] west_data = '0;
  logic east_valid;
  logic east_first;
  logic [DATA_BITS-1:0] east_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [63:0] scan_in = '0;
  logic [63:0] scan_out;

  aut_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .west_valid(west_valid),
    .west_first(west_first),
    .west_data (west_data),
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
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  longint clk_period = 944;
  longint reg_period = 4000;
  longint reg_phase = 1237;
  bit settings_ready = 1'b0;

  // clock edge counts, rising edge n of clk starts cycle n
  longint cycle = 0;
  longint reg_cycle = 0;

  // A west beat holds for the one cycle whose slot drove it.
  longint west_slot_cycle = -1;

  // failures
  int failures = 0;
  string first_failure = "";

  function automatic void fail(string what);
    if (failures == 0)
      first_failure = what;
    failures++;
    if (failures <= 30)
      $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  // Times are in ps. $realtime goes through a variable because Verilator
  // truncates it to whole time units when it is used in an expression.
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint clk_edge_time(longint edge_index);
    return edge_index * clk_period - clk_period / 2;
  endfunction

  function automatic longint clk_edges_before(longint time_ps);
    return (time_ps + clk_period / 2) / clk_period;
  endfunction

  function automatic longint reg_edge_time(longint edge_index);
    return reg_phase + (edge_index - 1) * reg_period;
  endfunction

  function automatic longint reg_edges_before(longint time_ps);
    if (time_ps < reg_phase)
      return 0;
    return (time_ps - reg_phase) / reg_period + 1;
  endfunction

  // Both half periods are even numbers of ps and reg_clk starts on an odd
  // one, so no edge of one clock ever meets an edge of the other.
  initial begin : clocks
    real period_ns = 0.943;
    real reg_period_ns = 4.0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("reg_phase_ps=%d", reg_phase));
    clk_period = 4 * longint'(period_ns * 250.0);
    reg_period = 4 * longint'(reg_period_ns * 250.0);
    reg_phase = reg_phase | 1;
    void'($urandom(seed));
    settings_ready = 1'b1;
    $display("test %s, seed %0d, clk %0d ps, reg_clk %0d ps from %0d ps",
             test_name, seed, clk_period, reg_period, reg_phase);

    fork
      forever begin
        #(real'(clk_period) / 2000.0);
        cycle++;
        clk = 1'b1;
        #(real'(clk_period) / 2000.0);
        if (west_slot_cycle != cycle) begin
          west_valid = 1'b0;
          west_first = 1'b0;
        end
        clk = 1'b0;
      end
      begin
        #(real'(reg_phase) / 1000.0);
        forever begin
          reg_cycle++;
          reg_clk = 1'b1;
          #(real'(reg_period) / 2000.0);
          reg_clk = 1'b0;
          #(real'(reg_period) / 2000.0);
        end
      end
    join_none
  end

  // ciphertexts as the bench expects the block to take them
  class Ciphertext;
    logic [DATA_BITS-1:0] beats[BEATS];
    int k = 1;
    int kinv = 1;
    longint last_cycle = 0;
    int marked[PARTITIONS] = '{default: 0};
  endclass

  class SourceTable;
    int source[N];
    function new(int k);
      for (int q = 0; q < N; q++)
        source[q] = source_position(q, k);
    endfunction
  endclass

  SourceTable tables[int];

  function automatic SourceTable table_for(int k);
    if (!tables.exists(k))
      tables[k] = new(k);
    return tables[k];
  endfunction

  typedef struct {
    int k;
    int kinv;
    longint accepted;
    longint enqueued;
    longint head;
  } entry_t;

  typedef enum int {
    BIST_IDLE,
    BIST_PENDING,
    BIST_RUNNING,
    BIST_DONE
  } bist_phase_t;

  typedef struct {
    bit known;
    logic [31:0] value;
  } expectation_t;

  // model of the block's state as the specification defines it
  framing_t framing = '0;
  Ciphertext receiving = null;
  Ciphertext outputs[$];
  entry_t queue_model[$];
  longint galois_free = 0;
  int pt_mod = 1;
  int last_k = 1;
  int last_kinv = 1;
  int cmd_count = 0;
  int ct_count = 0;
  int underrun_count = 0;
  int frame_count = 0;
  int drop_count = 0;
  int cmd_err_count = 0;
  logic [5:0] error_bits = '0;
  longint last_beat = -NEVER;
  longint last_output_end = -NEVER;
  bist_phase_t bist_phase = BIST_IDLE;
  longint bist_requested = NEVER;
  longint bist_start = NEVER;
  longint bist_end = NEVER;
  logic [31:0] bist_fail_expected[PARTITIONS] = '{default: '0};
  int bist_cycles = 0;

  // stuck bit planted for the BIST run, as partition and BIST_FAILp bit
  int planted_partition = -1;
  int planted_fail_bit = 0;

  // reset bookkeeping
  longint core_accept_from = NEVER;
  longint core_reset_effect = 0;
  longint port_accept_edge = NEVER;
  longint east_ignore_until = NEVER;
  int core_reset_serial = 0;
  int port_reset_serial = 0;

  // measurements
  longint first_cycles[$];
  int worst_latency = -1;
  int outputs_checked = 0;
  int beats_checked = 0;
  int values_checked = 0;

  function automatic void count_up(ref int counter);
    if (counter < COUNTER_MAX)
      counter++;
  endfunction

  function automatic int queued_at(longint at);
    int queued = 0;
    foreach (queue_model[i])
      if (queue_model[i].enqueued <= at)
        queued++;
    return queued;
  endfunction

  function automatic void model_reset();
    framing = '0;
    receiving = null;
    outputs.delete();
    queue_model.delete();
    galois_free = 0;
    pt_mod = 1;
    last_k = 1;
    last_kinv = 1;
    cmd_count = 0;
    ct_count = 0;
    underrun_count = 0;
    frame_count = 0;
    drop_count = 0;
    cmd_err_count = 0;
    error_bits = '0;
    last_beat = -NEVER;
    last_output_end = -NEVER;
    bist_phase = BIST_IDLE;
    bist_requested = NEVER;
    bist_start = NEVER;
    bist_end = NEVER;
    bist_fail_expected = '{default: '0};
    bist_cycles = 0;
  endfunction

  // a rejected command sets every bit that applies and counts once
  function automatic void model_command(logic [31:0] command, longint accept);
    element_t element = command_element(command, 32'(pt_mod));
    bit full = queued_at(accept) >= QUEUE_DEPTH;
    if (element.unknown_op)
      error_bits[ERROR_UNKNOWN_OP] = 1'b1;
    if (element.even_k)
      error_bits[ERROR_EVEN_K] = 1'b1;
    if (full)
      error_bits[ERROR_QUEUE_FULL] = 1'b1;
    if (!element.accepted || full) begin
      count_up(cmd_err_count);
      return;
    end
    begin
      entry_t entry;
      entry.k = element.k;
      entry.kinv = element.kinv;
      entry.accepted = accept;
      entry.enqueued = accept + ELEMENT_TIME;
      entry.head = entry.enqueued;
      queue_model.push_back(entry);
    end
    galois_free = accept + ELEMENT_TIME;
    cmd_count = (cmd_count + 1) & 16'hFFFF;
  endfunction

  function automatic void model_write(logic [7:0] address, logic [31:0] data, longint accept);
    case (address)
      REG_PT_MOD:         pt_mod = int'(data[12:0]);
      REG_CMD:            model_command(data, accept);
      REG_ERROR:          error_bits = error_bits & ~data[5:0];
      REG_CT_COUNT:       ct_count = 0;
      REG_UNDERRUN_COUNT: underrun_count = 0;
      REG_FRAME_COUNT:    frame_count = 0;
      REG_DROP_COUNT:     drop_count = 0;
      REG_CMD_ERR_COUNT:  cmd_err_count = 0;
      REG_BIST_CTRL:
        if (data[0] && bist_phase != BIST_PENDING && bist_phase != BIST_RUNNING) begin
          bist_phase = BIST_PENDING;
          bist_requested = accept;
          bist_start = NEVER;
          bist_end = NEVER;
        end
      default: ;
    endcase
  endfunction

  function automatic expectation_t model_read(logic [7:0] address, longint at);
    expectation_t result = '{known: 1'b1, value: '0};
    bit any_fail = 1'b0;
    foreach (bist_fail_expected[p])
      any_fail |= |bist_fail_expected[p];
    case (address)
      REG_ID:       result.value = ID_VALUE;
      REG_PT_MOD:   result.value = 32'(pt_mod);
      REG_CMD_STATUS: begin
        int queued = queued_at(at);
        int busy = at < galois_free ? 1 : 0;
        result.value = {25'd0, 1'(busy), 3'(queued), 3'(QUEUE_DEPTH - queued - busy)};
      end
      REG_CMD_COUNT:      result.value = 32'(cmd_count);
      REG_ERROR:          result.value = 32'(error_bits);
      REG_LAST_ELEMENT:   result.value = {3'd0, 13'(last_kinv), 3'd0, 13'(last_k)};
      REG_CT_COUNT:       result.value = 32'(ct_count);
      REG_UNDERRUN_COUNT: result.value = 32'(underrun_count);
      REG_FRAME_COUNT:    result.value = 32'(frame_count);
      REG_DROP_COUNT:     result.value = 32'(drop_count);
      REG_CMD_ERR_COUNT:  result.value = 32'(cmd_err_count);
      REG_BIST_STATUS:
        case (bist_phase)
          BIST_IDLE:    result.value = '0;
          BIST_PENDING: result.value = {28'd0, any_fail, 3'b001};
          BIST_RUNNING: begin
            result.known = planted_partition < 0;
            result.value = 32'b010;
          end
          BIST_DONE:    result.value = {28'd0, any_fail, 3'b100};
        endcase
      REG_BIST_CYCLES: begin
        result.known = bist_phase != BIST_RUNNING;
        result.value = 32'(bist_cycles);
      end
      default:
        if (address >= REG_BIST_FAIL0 && address < REG_BIST_FAIL0 + PARTITIONS) begin
          int partition = int'(address - REG_BIST_FAIL0);
          if (bist_phase == BIST_RUNNING)
            result.known = partition != planted_partition;
          else
            result.value = bist_fail_expected[partition];
        end
    endcase
    return result;
  endfunction

  // framing, element and counters of one beat, applied at the end of the
  // cycle after the beat was on the pins
  function automatic void model_beat(bit valid, bit first, logic [DATA_BITS-1:0] data, longint at);
    beat_outcome_t outcome;
    if (!valid)
      return;
    last_beat = at;
    if (at < core_accept_from)
      return;

    if (at >= bist_start && at < bist_end) begin
      count_up(drop_count);
      error_bits[ERROR_BIST_DROP] = 1'b1;
      return;
    end

    outcome = framing_step(framing, valid, first);
    case (outcome)
      BEAT_START: begin
        receiving = new();
        if (queue_model.size() > 0 && queue_model[0].head <= at - HEAD_AGE) begin
          entry_t entry = queue_model.pop_front();
          last_k = entry.k;
          last_kinv = entry.kinv;
          if (queue_model.size() > 0 && queue_model[0].head < at + EVENT_DELAY + 1)
            queue_model[0].head = at + EVENT_DELAY + 1;
        end
        else begin
          count_up(underrun_count);
          error_bits[ERROR_UNDERRUN] = 1'b1;
        end
        count_up(ct_count);
        receiving.k = last_k;
        receiving.kinv = last_kinv;
        receiving.beats[0] = data;
      end
      BEAT_RESTART: begin
        count_up(frame_count);
        error_bits[ERROR_FRAMING] = 1'b1;
        receiving.beats[0] = data;
      end
      BEAT_NEXT:
        receiving.beats[framing.count - 1] = data;
      BEAT_LAST: begin
        receiving.beats[BEATS - 1] = data;
        receiving.last_cycle = at;
        outputs.push_back(receiving);
        last_output_end = at + LATENCY + BEATS - 1;
        receiving = null;
      end
      BEAT_DROP: begin
        count_up(frame_count);
        error_bits[ERROR_FRAMING] = 1'b1;
      end
      default: ;
    endcase
  endfunction

  // BIST start and end, judged for a cycle once the beat before it is taken
  function automatic void model_bist(longint candidate);
    if (bist_phase == BIST_PENDING && candidate >= bist_requested + BIST_START_DELAY &&
        last_beat < candidate - BIST_QUIET_CYCLES && !framing.partial && candidate > last_output_end) begin
      bist_phase = BIST_RUNNING;
      bist_start = candidate;
      bist_end = candidate + BIST_RUN_CYCLES;
      bist_fail_expected = '{default: '0};
    end
    if (bist_phase == BIST_RUNNING && candidate + 1 >= bist_end) begin
      bist_phase = BIST_DONE;
      bist_cycles = BIST_RUN_CYCLES;
      if (planted_partition >= 0)
        bist_fail_expected[planted_partition] = 32'd1 << planted_fail_bit;
      framing = '0;
    end
  endfunction

  // west pins of the previous cycle
  bit held_valid = 1'b0;
  bit held_first = 1'b0;
  logic [DATA_BITS-1:0] held_data;

  always @(posedge clk) begin
    model_beat(held_valid, held_first, held_data, cycle - 1 - EVENT_DELAY);
    model_bist(cycle - 1);
    held_valid = west_valid;
    held_first = west_first;
    held_data = west_data;
  end

  // A bit stuck at 1 in one bank of buffer A in every partition marks that
  // lane of every output beat that passed through A. All partitions must use
  // the same buffer for a ciphertext, and ciphertexts alternate.
  int lockstep_bank = -1;
  int lockstep_bit = 31;
  int lockstep_previous = -1;
  int lockstep_marked = 0;
  int lockstep_clean = 0;

  function automatic void check_lockstep(Ciphertext ciphertext);
    int through_a = ciphertext.marked[0] == BEATS ? 1 : 0;
    for (int partition = 0; partition < PARTITIONS; partition++)
      if (ciphertext.marked[partition] != through_a * BEATS)
        fail($sformatf("partition %0d passed %0d beats of a ciphertext through the stuck macro, partition 0 %0d",
                       partition, ciphertext.marked[partition], ciphertext.marked[0]));
    if (through_a == lockstep_previous)
      fail("two ciphertexts in a row passed through the same buffer");
    lockstep_previous = through_a;
    if (through_a)
      lockstep_marked++;
    else
      lockstep_clean++;
  endfunction

  // east scoreboard
  function automatic logic [31:0] expected_word(Ciphertext ciphertext, SourceTable source, int row,
                                                int partition, int lane);
    int position = source.source[LANES * row + lane];
    return ciphertext.beats[position / LANES][partition * SLICE_BITS + (position % LANES) * WORD +: WORD];
  endfunction

  function automatic void check_east();
    bit expect_valid = 1'b0;
    bit expect_first = 1'b0;
    int row = 0;

    while (outputs.size() > 0 && cycle > outputs[0].last_cycle + LATENCY + BEATS - 1)
      void'(outputs.pop_front());
    if (outputs.size() > 0 && cycle >= outputs[0].last_cycle + LATENCY) begin
      expect_valid = 1'b1;
      row = int'(cycle - outputs[0].last_cycle - LATENCY);
      expect_first = row == 0;
    end

    if (cycle >= east_ignore_until) begin
      if (east_valid !== expect_valid)
        fail($sformatf("east_valid %b, expected %b", east_valid, expect_valid));
      else if (!expect_valid && east_first !== 1'b0)
        fail("east_first high without east_valid");
      else if (expect_valid) begin
        Ciphertext ciphertext = outputs[0];
        SourceTable source = table_for(ciphertext.k);
        int wrong = 0;
        if (east_first !== expect_first)
          fail($sformatf("east_first %b in output beat %0d", east_first, row));
        if (east_first === 1'b1 && expect_first) begin
          int latency = int'(cycle - ciphertext.last_cycle);
          first_cycles.push_back(cycle);
          if (latency > worst_latency)
            worst_latency = latency;
        end
        for (int partition = 0; partition < PARTITIONS; partition++)
          for (int lane = 0; lane < LANES; lane++) begin
            logic [31:0] expected = expected_word(ciphertext, source, row, partition, lane);
            logic [31:0] seen = east_data[partition * SLICE_BITS + lane * WORD +: WORD];
            if (seen === expected)
              continue;
            if (lane == lockstep_bank && !expected[lockstep_bit] && seen === (expected | (32'd1 << lockstep_bit)))
              ciphertext.marked[partition]++;
            else begin
              wrong++;
              if (wrong == 1)
                fail($sformatf("output beat %0d, k = %0d, partition %0d lane %0d: %h, expected %h",
                               row, ciphertext.k, partition, lane, seen, expected));
            end
          end
        beats_checked++;
        if (row == BEATS - 1) begin
          outputs_checked++;
          if (lockstep_bank >= 0)
            check_lockstep(ciphertext);
        end
      end
    end
  endfunction

  always @(negedge clk)
    check_east();

  // east_data holds while east_valid is low, but for the edge at which rst_n takes effect
  logic [DATA_BITS-1:0] east_data_before;
  bit east_data_judged = 1'b0;

  always @(negedge clk) begin
    if (east_data_judged && east_valid !== 1'b1 && cycle != core_reset_effect && east_data !== east_data_before)
      fail("east_data changed while east_valid was low");
    east_data_before = east_data;
    east_data_judged = cycle >= CORE_RESET_EFFECT_EDGE;
  end

  // west driver, each slot drives one cycle from its falling edge
  function automatic longint next_slot();
    return clk ? cycle : cycle + 1;
  endfunction

  task automatic west_slot(bit valid, bit first, logic [DATA_BITS-1:0] data);
    @(negedge clk);
    west_slot_cycle = cycle;
    west_valid = valid;
    west_first = first;
    west_data = data;
  endtask

  task automatic west_idle(int cycles);
    repeat (cycles)
      west_slot(1'b0, 1'b0, noise());
  endtask

  task automatic west_idle_until(longint target);
    if (next_slot() > target)
      fail($sformatf("bench: cycle %0d for a west beat has passed", target));
    while (next_slot() < target)
      west_slot(1'b0, 1'b0, noise());
  endtask

  task automatic send_beats(int id, int from, int to, bit random_words = 1'b0);
    for (int beat = from; beat <= to; beat++)
      west_slot(1'b1, beat == 0, beat_data(id, beat, random_words));
  endtask

  task automatic send_ciphertext(int id, bit random_words = 1'b0);
    send_beats(id, 0, BEATS - 1, random_words);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  // until the model has taken the last beat driven
  task automatic model_catch_up();
    repeat (EVENT_DELAY + 1)
      @(posedge clk);
    @(negedge clk);
  endtask

  task automatic wait_drained();
    int guard = 0;
    while ((outputs.size() > 0 || receiving != null || cycle <= last_output_end + 2) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (guard == 20000)
      fail("outputs did not drain");
  endtask

  // register host with the port's stated handshake timing
  longint host_accept = 0;
  event host_accept_known;
  bit host_model = 1'b1;
  int host_hold = 0;
  longint port_ready_edge = 0;
  int ack_rises = 0;
  longint ack_rise_edge = NEVER;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    longint accept;
    longint rise_edge;
    longint fall_edge;
    longint seen_cycle;
    longint take_edge;
    int rises_before;
    bit exact;
    bit applied = 1'b0;
    int core_serial;
    int port_serial;
    int guard = 0;
    expectation_t expected = '{known: 1'b0, value: '0};

    completed = 1'b0;
    read_data = '0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b0 || !reg_rst_n || reg_cycle + 1 < port_accept_edge)
      @(negedge reg_clk);

    core_serial = core_reset_serial;
    port_serial = port_reset_serial;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    rises_before = ack_rises;

    // Cycle A starts at the second clk edge after the port takes the request,
    // which waits until the port has seen the last acknowledge fall. A request
    // raised in reset waits for the first accepting cycle, unless it reaches
    // the core before the reset takes effect.
    take_edge = reg_cycle + 1 > port_ready_edge ? reg_cycle + 1 : port_ready_edge;
    accept = clk_edges_before(reg_edge_time(take_edge)) + 2;
    exact = rst_n || accept >= core_reset_effect;
    if (!rst_n && exact) begin
      wait (core_accept_from != NEVER || port_reset_serial != port_serial);
      exact = core_reset_serial == core_serial && port_reset_serial == port_serial;
    end
    if (exact && accept < core_accept_from)
      accept = core_accept_from;
    if (write && address == REG_CMD && accept < galois_free)
      accept = galois_free;
    host_accept = exact ? accept : NEVER;
    ->host_accept_known;

    if (exact) begin
      wait (cycle >= accept || core_reset_serial != core_serial || port_reset_serial != port_serial);
      if (core_reset_serial == core_serial && port_reset_serial == port_serial) begin
        @(negedge clk);
        if (host_model) begin
          expected = model_read(address, accept);
          if (write)
            model_write(address, data, accept);
          applied = 1'b1;
        end
      end
    end

    // reg_ack rises at the third reg_clk edge after clk edge A + 1
    rise_edge = reg_edges_before(clk_edge_time(accept + 1)) + 3;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n || port_reset_serial != port_serial) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      if (++guard > 400) begin
        fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    exact = exact && core_reset_serial == core_serial;
    if (exact && reg_cycle != rise_edge)
      fail($sformatf("reg_ack rose at reg_clk edge %0d, expected %0d (address %h, cycle A %0d)",
                     reg_cycle, rise_edge, address, accept));
    read_data = reg_rdata;

    // the port drops its request as reg_ack rises, and the core its
    // acknowledge once it sees that
    seen_cycle = clk_edges_before(reg_edge_time(reg_cycle)) + 2;
    port_ready_edge = reg_edges_before(clk_edge_time(seen_cycle + 1)) + 3;

    // a write loads the value from before it takes effect
    if (exact && applied && expected.known) begin
      values_checked++;
      if (read_data !== expected.value)
        fail($sformatf("%s of address %h in cycle %0d: reg_rdata %h, expected %h",
                       write ? "write" : "read", address, accept, read_data, expected.value));
    end

    // reg_ack stays high while the host holds reg_req
    repeat (host_hold) begin
      @(negedge reg_clk);
      if (!reg_rst_n || port_reset_serial != port_serial) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack !== 1'b1)
        fail($sformatf("reg_ack fell with reg_req high (address %h)", address));
    end

    // reg_ack falls at the first edge at which the port sees reg_req low
    reg_req = 1'b0;
    fall_edge = reg_cycle + 1;
    guard = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n || port_reset_serial != port_serial)
        return;
      if (reg_ack === 1'b0)
        break;
      if (++guard > 400) begin
        fail($sformatf("reg_ack stuck high after address %h", address));
        return;
      end
    end
    if (reg_cycle != fall_edge)
      fail($sformatf("reg_ack fell at reg_clk edge %0d, expected %0d (address %h)", reg_cycle, fall_edge, address));
    if (ack_rises != rises_before + 1)
      fail($sformatf("reg_ack rose %0d times in one transfer (address %h)", ack_rises - rises_before, address));
    completed = 1'b1;

    if (host_model && !applied)
      fail($sformatf("bench: access to address %h in a cycle the model cannot place", address));
  endtask

  // reg_rdata changes only when reg_ack rises. The port's flops take reg_rst_n
  // from a synchronizer that it clears at once, so they are reset from the
  // first reg_clk edge after it falls. At time zero there is no falling edge,
  // so the synchronizer starts as if released and the flops are judged from
  // the second edge.
  logic [1:0] port_sync = 2'b11;
  bit port_reset_edge = 1'b0;
  longint reg_edge_ps = 0;
  bit rdata_known = 1'b0;
  logic [31:0] rdata_held = '0;
  logic ack_before = 1'b0;

  always @(posedge reg_clk or negedge reg_rst_n)
    if (!reg_rst_n)
      port_sync <= '0;
    else
      port_sync <= {port_sync[0], 1'b1};

  always @(posedge reg_clk) begin
    port_reset_edge = !port_sync[1];
    reg_edge_ps = now_ps();
  end

  always @(reg_rdata)
    if (rdata_known && now_ps() != reg_edge_ps)
      fail($sformatf("reg_rdata changed to %h between reg_clk edges", reg_rdata));

  always @(negedge reg_clk) begin
    if (port_reset_edge) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack high while the port is in reset");
      if (reg_rdata !== '0)
        fail($sformatf("reg_rdata %h while the port is in reset", reg_rdata));
      rdata_known = 1'b1;
      rdata_held = '0;
    end
    else if (reg_ack === 1'b1 && ack_before !== 1'b1)
      rdata_held = reg_rdata;
    else if (rdata_known && reg_rdata !== rdata_held)
      fail($sformatf("reg_rdata changed to %h without reg_ack rising, held %h", reg_rdata, rdata_held));
    ack_before = reg_ack;
  end

  // reg_ack rises once a transfer, and only while reg_req is high
  always @(posedge reg_ack) begin
    ack_rises++;
    ack_rise_edge = reg_edges_before(now_ps());
    if (rdata_known && reg_req !== 1'b1)
      fail("reg_ack rose with reg_req low");
  end

  // One process carries out every transfer, so the handshake code is built once.
  bit request_write = 1'b0;
  logic [7:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] reply_data = '0;
  bit reply_completed = 1'b0;
  int requests_posted = 0;
  int requests_served = 0;

  initial begin : host
    forever begin
      wait (requests_posted > requests_served);
      reg_access(request_write, request_address, request_data, reply_data, reply_completed);
      requests_served++;
    end
  end

  task automatic reg_call(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] result, output bit completed);
    int ticket;
    wait (requests_posted == requests_served);
    request_write = write;
    request_address = address;
    request_data = data;
    requests_posted++;
    ticket = requests_posted;
    wait (requests_served >= ticket);
    result = reply_data;
    completed = reply_completed;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    reg_call(1'b1, address, data, ignored, completed);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    bit completed;
    reg_call(1'b0, address, '0, data, completed);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value)
      fail($sformatf("%s: address %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic push_command(logic [31:0] command);
    write_register(REG_CMD, command);
  endtask

  // until every queued element applies to a ciphertext started next
  task automatic wait_galois_idle();
    while (cycle < galois_free + CUTOFF - ELEMENT_TIME)
      @(posedge clk);
  endtask

  function automatic logic [31:0] raw(int k);
    return {4'(OP_RAW), 15'd0, 13'(k)};
  endfunction

  function automatic logic [31:0] operation(int code, int operand);
    return {4'(code), 17'd0, 11'(operand)};
  endfunction

  // LAST_ELEMENT of an odd k
  function automatic logic [31:0] element_word(int k);
    return {3'd0, 13'(inverse_pow2(k)), 3'd0, 13'(k)};
  endfunction

  function automatic logic [31:0] random_command();
    case ($urandom_range(3))
      0: return raw(2 * $urandom_range(TWO_N / 2 - 1) + 1);
      1: return operation(OP_ROTATE, $urandom_range(2047));
      2: return operation(OP_ROTATE_CONJUGATE, $urandom_range(2047));
      default: return operation(OP_FROBENIUS, $urandom_range(2047));
    endcase
  endfunction

  // resets
  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_reset_serial++;
    model_reset();
    held_valid = 1'b0;
    core_accept_from = NEVER;
    core_reset_effect = cycle + CORE_RESET_EFFECT_EDGE;
    east_ignore_until = core_reset_effect;
  endtask

  longint core_release_ps = 0;

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_release_ps = now_ps();
    core_accept_from = clk_edges_before(now_ps()) + CORE_RELEASE_EDGE;
  endtask

  task automatic port_reset_assert();
    reg_rst_n = 1'b0;
    port_reset_serial++;
    port_accept_edge = NEVER;
    reg_req = 1'b0;
  endtask

  task automatic port_reset_release();
    reg_rst_n = 1'b1;
    port_accept_edge = reg_edges_before(now_ps()) + PORT_RELEASE_EDGE;
  endtask

  // rst_n for exactly the minimum length, from a falling edge of clk
  task automatic core_reset_pulse();
    @(negedge clk);
    core_reset_pulse_here();
  endtask

  task automatic core_reset_pulse_here();
    core_reset_assert();
    repeat (CORE_RESET_CYCLES)
      @(negedge clk);
    core_reset_release();
  endtask

  task automatic port_reset_pulse();
    @(negedge reg_clk);
    port_reset_assert();
    repeat (PORT_RESET_CYCLES)
      @(negedge reg_clk);
    port_reset_release();
  endtask

  task automatic wait_core_ready();
    while (cycle < core_accept_from)
      @(posedge clk);
  endtask

  // both resets from time zero, then the first accepting cycle
  task automatic power_on(int core_cycles, int port_cycles);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    model_reset();
    core_reset_effect = CORE_RESET_EFFECT_EDGE;
    east_ignore_until = core_reset_effect;
    fork
      begin
        repeat (core_cycles)
          @(negedge clk);
        core_reset_release();
      end
      begin
        repeat (port_cycles)
          @(negedge reg_clk);
        port_reset_release();
      end
    join
    wait_core_ready();
  endtask

  // figures
  task automatic print_figures();
    if (first_cycles.size() >= 2) begin
      real mean = real'(first_cycles[$] - first_cycles[0]) / real'(first_cycles.size() - 1);
      $display("FIGURE cycles_per_ciphertext %0.1f", mean);
    end
    else
      fail("fewer than two ciphertexts seen for cycles_per_ciphertext");
    if (worst_latency >= 0)
      $display("FIGURE latency_cycles %0d", worst_latency);
    else
      fail("no latency measured");
  endtask

  task automatic expect_counters(int cts, int underruns, int frames, string what);
    expect_register(REG_CT_COUNT, 32'(cts), {what, ": CT_COUNT"});
    expect_register(REG_UNDERRUN_COUNT, 32'(underruns), {what, ": UNDERRUN_COUNT"});
    expect_register(REG_FRAME_COUNT, 32'(frames), {what, ": FRAME_COUNT"});
  endtask

  // command feed for the traffic tests
  bit west_done = 1'b0;

  task automatic feed_commands();
    while (!west_done) begin
      if (queue_model.size() < QUEUE_DEPTH - 1)
        push_command(random_command());
      else
        wait_cycles(16);
    end
  endtask

  task automatic send_stream(int first_id, int count, bit random_words);
    for (int i = 0; i < count; i++)
      send_ciphertext(first_id + i, random_words);
    west_idle(1);
    west_done = 1'b1;
  endtask

  // sustained workload at full input rate, commands queued ahead
  task automatic test_workload();
    int count = 16;
    power_on(16, 6);
    write_register(REG_PT_MOD, 32'd17);
    for (int i = 0; i < QUEUE_DEPTH - 1; i++)
      push_command(operation(OP_ROTATE, i + 1));
    wait_galois_idle();

    west_done = 1'b0;
    fork
      send_stream(0, count, 1'b0);
      feed_commands();
    join
    wait_drained();

    expect_counters(count, 0, 0, "workload");
    expect_register(REG_ERROR, 32'd0, "workload: ERROR");
    if (first_cycles.size() != count)
      fail($sformatf("%0d output ciphertexts seen, %0d sent", first_cycles.size(), count));
    print_figures();
  endtask

  // power virus with random words and a new element every ciphertext
  task automatic test_power();
    int count = 20;
    longint virus_from;
    longint virus_to;
    power_on(16, 6);
    write_register(REG_PT_MOD, 32'd257);
    for (int i = 0; i < QUEUE_DEPTH - 1; i++)
      push_command(random_command());
    wait_galois_idle();

    west_done = 1'b0;
    virus_from = next_slot() + BEATS - 1 + LATENCY;
    virus_to = virus_from + (count - 1) * BEATS - LATENCY;
    fork
      send_stream(0, count, 1'b1);
      feed_commands();
    join
    wait_drained();

    expect_counters(count, 0, 0, "power");
    expect_register(REG_ERROR, 32'd0, "power: ERROR");
    if (first_cycles.size() != count)
      fail($sformatf("%0d output ciphertexts seen, %0d sent", first_cycles.size(), count));
    $display("FIGURE virus_from_ns %0d", clk_edge_time(virus_from) / 1000);
    $display("FIGURE virus_to_ns %0d", clk_edge_time(virus_to) / 1000);
    print_figures();
  endtask

  // back-to-back ciphertexts at k = 5, 8191 and 1, and every operation
  logic [31:0] listed_commands[$];
  int listed_moduli[$];

  task automatic list_command(logic [31:0] command, int modulus = -1);
    listed_commands.push_back(command);
    listed_moduli.push_back(modulus);
  endtask

  task automatic test_elements();
    int index = 0;
    power_on(16, 6);

    list_command(raw(5));
    list_command(operation(OP_ROTATE, 1));
    list_command(raw(8191));
    list_command(operation(OP_CONJUGATE, 0));
    list_command(raw(1));
    list_command(raw(5));
    list_command(raw(8191));
    list_command(operation(OP_ROTATE_CONJUGATE, 0));
    list_command(raw(1));
    list_command(operation(OP_ROTATE, 2047));
    list_command(operation(OP_ROTATE_CONJUGATE, 3));
    list_command(operation(OP_FROBENIUS, 5), 257);
    list_command(operation(OP_FROBENIUS, 0), 16);
    list_command({4'(OP_RAW), 15'h7fff, 13'd4097});

    west_done = 1'b0;
    fork
      begin
        wait (cmd_count >= QUEUE_DEPTH - 1);
        wait_galois_idle();
        send_stream(0, listed_commands.size(), 1'b0);
      end
      while (index < listed_commands.size()) begin
        if (queue_model.size() < QUEUE_DEPTH - 1) begin
          if (listed_moduli[index] >= 0)
            write_register(REG_PT_MOD, 32'(listed_moduli[index]));
          push_command(listed_commands[index]);
          if (listed_moduli[index] >= 0)
            write_register(REG_PT_MOD, 32'd3);
          index++;
        end
        else
          wait_cycles(16);
      end
    join
    wait_drained();
    expect_counters(listed_commands.size(), 0, 0, "elements");
    expect_register(REG_LAST_ELEMENT, element_word(4097), "elements: LAST_ELEMENT");
  endtask

  // cut-off, rejections, full queue, busy unit and restarts
  task automatic test_commands();
    logic [31:0] full_list[4];
    logic [31:0] status;
    power_on(16, 6);

    // A command accepted D - 4 to D + 1 cycles before west_first, with an
    // empty queue. One that misses its ciphertext applies to the next one.
    for (int ahead = CUTOFF - 4; ahead <= CUTOFF + 1; ahead++) begin
      int k = 2 * ahead + 1;
      logic [31:0] element = element_word(k);
      fork
        push_command(raw(k));
        begin
          @(host_accept_known);
          west_idle_until(host_accept + ahead);
          send_ciphertext(ahead);
        end
      join
      model_catch_up();
      read_register(REG_LAST_ELEMENT, status);
      if ((status == element) != (ahead >= CUTOFF))
        fail($sformatf("cut-off: command accepted %0d cycles before west_first, LAST_ELEMENT %h", ahead, status));
      if (ahead < CUTOFF) begin
        send_ciphertext(100 + ahead);
        expect_register(REG_LAST_ELEMENT, element, "cut-off: element of the next ciphertext");
      end
    end
    wait_drained();
    expect_counters(10, 4, 0, "cut-off");

    // rejected commands
    push_command(raw(4096));
    push_command(operation(7, 1));
    push_command(operation(15, 1));
    write_register(REG_PT_MOD, 32'd16);
    push_command(operation(OP_FROBENIUS, 2));
    expect_register(REG_CMD_ERR_COUNT, 32'd4, "rejections: CMD_ERR_COUNT");
    expect_register(REG_CMD_STATUS, 32'h0000_0004, "rejections: CMD_STATUS");
    expect_register(REG_ERROR, 32'h0000_000B, "rejections: ERROR");
    push_command(operation(OP_FROBENIUS, 0));
    read_register(REG_CMD_STATUS, status);
    wait_galois_idle();
    send_ciphertext(4);
    write_register(REG_ERROR, 32'h0000_003F);
    expect_register(REG_ERROR, 32'd0, "ERROR after clearing");

    // four commands back to back while the unit is busy, then a full queue
    write_register(REG_PT_MOD, 32'd257);
    full_list[0] = raw(3);
    full_list[1] = operation(OP_ROTATE, 10);
    full_list[2] = operation(OP_CONJUGATE, 0);
    full_list[3] = operation(OP_FROBENIUS, 3);
    foreach (full_list[i]) begin
      push_command(full_list[i]);
      read_register(REG_CMD_STATUS, status);
    end
    push_command(raw(7));
    expect_register(REG_CMD_STATUS, 32'h0000_0020, "full queue: CMD_STATUS");
    expect_register(REG_ERROR, 32'h0000_0004, "full queue: ERROR");
    expect_register(REG_CMD_ERR_COUNT, 32'd5, "full queue: CMD_ERR_COUNT");
    push_command(raw(4096));
    expect_register(REG_ERROR, 32'h0000_0005, "even k to a full queue: ERROR");
    expect_register(REG_CMD_ERR_COUNT, 32'd6, "even k to a full queue: CMD_ERR_COUNT");
    expect_register(REG_CMD_COUNT, 32'd11, "full queue: CMD_COUNT");
    for (int i = 0; i < QUEUE_DEPTH + 1; i++)
      send_ciphertext(10 + i);
    wait_drained();
    expect_register(REG_CMD_STATUS, 32'h0000_0004, "queue drained: CMD_STATUS");
    expect_register(REG_LAST_ELEMENT, element_word(257 * 257 * 257 % TWO_N), "queue drained: LAST_ELEMENT");

    // restart two cycles after west_first with three elements queued
    for (int gap = 0; gap < 2; gap++) begin
      push_command(raw(5));
      push_command(raw(8191));
      push_command(raw(3));
      wait_galois_idle();
      send_beats(20 + gap, 0, 0);
      if (gap)
        west_idle(1);
      else
        send_beats(20 + gap, 1, 1);
      send_ciphertext(22 + gap);
      expect_register(REG_CMD_STATUS, 32'h0000_0012, "restart: two entries left");
      expect_register(REG_LAST_ELEMENT, element_word(5), "restart: first element kept");
      send_ciphertext(24 + gap);
      send_ciphertext(26 + gap);
      wait_drained();
      expect_register(REG_LAST_ELEMENT, element_word(3), "restart: third element");
      expect_register(REG_CMD_STATUS, 32'h0000_0004, "restart: queue empty");
    end

    // PT_MOD is read when the command is accepted
    write_register(REG_PT_MOD, 32'd17);
    push_command(operation(OP_FROBENIUS, 2));
    write_register(REG_PT_MOD, 32'd3);
    wait_galois_idle();
    send_ciphertext(30);
    wait_drained();
    expect_register(REG_LAST_ELEMENT, element_word(289), "Frobenius: t taken at acceptance");
  endtask

  // framing with gaps, restarts and stray beats
  task automatic test_framing();
    int gap_lengths[$] = '{1, 2, 3, 5, 8, 17, 64};
    int restart_after[$] = '{1, 2, 100, 255};
    power_on(16, 6);

    // stray beats before the first west_first
    for (int i = 0; i < 3; i++)
      west_slot(1'b1, 1'b0, beat_data(0, i + 1, 1'b0));

    // a gap after every beat position
    for (int beat = 0; beat < BEATS; beat++) begin
      send_beats(1, beat, beat);
      west_idle(1);
    end

    // gaps of several lengths at random positions
    begin
      int gap_at[int];
      foreach (gap_lengths[i])
        gap_at[$urandom_range(BEATS - 2)] = gap_lengths[i];
      for (int beat = 0; beat < BEATS; beat++) begin
        send_beats(2, beat, beat);
        if (gap_at.exists(beat))
          west_idle(gap_at[beat]);
      end
    end

    // restarts after several beat counts, then a whole ciphertext
    foreach (restart_after[i])
      send_beats(10 + i, 0, restart_after[i] - 1);
    send_ciphertext(14);

    // stray beats after the 256th, then two ciphertexts back to back
    for (int i = 0; i < 3; i++)
      west_slot(1'b1, 1'b0, beat_data(15, i + 1, 1'b0));
    send_ciphertext(16);
    send_ciphertext(17);
    west_idle(1);
    wait_drained();

    expect_counters(5, 5, 3 + restart_after.size() + 3, "framing");
    expect_register(REG_ERROR, 32'h0000_0018, "framing: ERROR");
  endtask

  // rst_n for the minimum length with its release placed so that a reg_clk
  // edge falls in the first accepting cycle
  task automatic core_reset_aligned();
    forever begin
      longint release_cycle;
      bit found = 1'b0;
      @(negedge clk);
      release_cycle = cycle + CORE_RESET_CYCLES;
      for (longint m = reg_edges_before(clk_edge_time(release_cycle + CORE_RELEASE_EDGE));
           reg_edge_time(m) < clk_edge_time(release_cycle + CORE_RELEASE_EDGE + 1); m++)
        if (reg_edge_time(m) > clk_edge_time(release_cycle + CORE_RELEASE_EDGE))
          found = 1'b1;
      if (found)
        break;
    end
    core_reset_assert();
    repeat (CORE_RESET_CYCLES)
      @(negedge clk);
    core_reset_release();
  endtask

  // a request taken by the port in the first accepting cycle after rst_n
  task automatic first_access_after_core_reset(logic [7:0] address);
    logic [31:0] data;
    longint target = reg_edges_before(clk_edge_time(core_accept_from)) + 1;
    if (reg_edge_time(target) > clk_edge_time(core_accept_from + 1) ||
        now_ps() >= reg_edge_time(target) - reg_period / 2)
      fail("bench: no reg_clk edge to take a request in the first accepting cycle");
    while (reg_cycle < target - 1)
      @(posedge reg_clk);
    read_register(address, data);
  endtask

  task automatic both_resets_pulse();
    @(negedge clk);
    core_reset_assert();
    port_reset_assert();
    fork
      begin
        repeat (CORE_RESET_CYCLES)
          @(negedge clk);
        core_reset_release();
      end
      begin
        repeat (PORT_RESET_CYCLES + 1)
          @(negedge reg_clk);
        port_reset_release();
      end
    join
  endtask

  // resets alone and together, in mid-traffic, at their minimum lengths
  task automatic test_resets();
    logic [31:0] data;
    power_on(CORE_RESET_CYCLES, PORT_RESET_CYCLES);

    // first ciphertext after reset with an empty queue, an underrun
    send_ciphertext(1);
    wait_drained();
    expect_counters(1, 1, 0, "first ciphertext after reset");
    expect_register(REG_LAST_ELEMENT, 32'h0001_0001, "first ciphertext after reset: LAST_ELEMENT");

    // rst_n alone in mid-traffic, with commands queued
    push_command(raw(5));
    push_command(raw(8191));
    wait_galois_idle();
    west_done = 1'b0;
    fork
      send_stream(2, 4, 1'b0);
      begin
        wait_cycles(BEATS + $urandom_range(BEATS - 1));
        core_reset_pulse();
      end
    join
    wait_drained();
    read_register(REG_CT_COUNT, data);
    read_register(REG_FRAME_COUNT, data);
    expect_register(REG_CMD_STATUS, 32'h0000_0004, "rst_n in mid-traffic: queue discarded");

    // beat 0 one cycle before the first accepting cycle is dropped uncounted
    core_reset_pulse();
    west_idle_until(core_accept_from - 1);
    send_ciphertext(10);
    send_ciphertext(11);
    wait_drained();
    expect_counters(1, 1, BEATS - 1, "beat 0 before the first accepting cycle");

    // beat 0 in the first accepting cycle is taken, and so is a request
    core_reset_aligned();
    fork
      begin
        west_idle_until(core_accept_from);
        send_ciphertext(12);
      end
      first_access_after_core_reset(REG_CT_COUNT);
    join
    wait_drained();
    expect_counters(1, 1, 0, "beat 0 in the first accepting cycle");

    // reg_rst_n alone in mid-traffic, the core keeps its state
    push_command(raw(3));
    wait_galois_idle();
    west_done = 1'b0;
    fork
      send_stream(20, 3, 1'b0);
      begin
        wait_cycles(100 + $urandom_range(BEATS));
        port_reset_pulse();
        expect_register(REG_CMD_COUNT, 32'd1, "reg_rst_n: first request after release");
        push_command(raw(8191));
      end
    join
    wait_drained();
    read_register(REG_CT_COUNT, data);
    read_register(REG_UNDERRUN_COUNT, data);
    expect_register(REG_CMD_COUNT, 32'd2, "reg_rst_n: core state kept");

    // both together in mid-traffic
    push_command(raw(5));
    wait_galois_idle();
    west_done = 1'b0;
    fork
      send_stream(30, 3, 1'b0);
      begin
        wait_cycles(300 + $urandom_range(BEATS));
        both_resets_pulse();
        expect_register(REG_CMD_COUNT, 32'd0, "both resets: first request after release");
      end
    join
    wait_drained();
    read_register(REG_CT_COUNT, data);
    read_register(REG_UNDERRUN_COUNT, data);
    read_register(REG_FRAME_COUNT, data);
    send_ciphertext(40);
    wait_drained();
    expect_register(REG_LAST_ELEMENT, 32'h0001_0001, "both resets: last element back to 1");
  endtask

  // The core carries a request out again in the first accepting cycle if it
  // still sees it there. The port drops it as reg_ack rises, and the core
  // sees that two clk edges late.
  function automatic int taken_after_reset();
    longint request_seen_low = ack_rise_edge == NEVER ? NEVER :
                               clk_edges_before(reg_edge_time(ack_rise_edge)) + 2;
    int taken = request_seen_low > core_accept_from ? 1 : 0;
    if (taken == 1 && ack_rise_edge != NEVER && reg_edge_time(ack_rise_edge) < core_release_ps)
      fail("a transfer acknowledged before rst_n rose was carried out again");
    return taken;
  endfunction

  // rst_n, reg_rst_n or both asserted at each step of a command write
  task automatic transfer_reset(int kind, int offset);
    logic [31:0] ignored;
    logic [31:0] count;
    logic [31:0] status;
    int taken;
    bit completed;

    core_reset_pulse();
    wait_core_ready();
    expect_register(REG_CMD_COUNT, 32'd0, "CMD_COUNT after rst_n");

    ack_rise_edge = NEVER;
    host_model = 1'b0;
    fork
      reg_call(1'b1, REG_CMD, raw(2 * offset + 3), ignored, completed);
      begin
        @(host_accept_known);
        if (kind == 0) begin
          repeat (offset)
            @(negedge clk);
          core_reset_pulse_here();
        end
        else begin
          repeat (offset)
            @(negedge reg_clk);
          if (kind == 2)
            core_reset_assert();
          port_reset_assert();
          fork
            if (kind == 2) begin
              #(real'(CORE_RESET_CYCLES * clk_period) / 1000.0);
              @(negedge clk);
              core_reset_release();
            end
            begin
              repeat (PORT_RESET_CYCLES)
                @(negedge reg_clk);
              port_reset_release();
            end
          join
        end
      end
    join
    wait_core_ready();
    wait_cycles(2 * ELEMENT_TIME);

    case (kind)
      0: taken = taken_after_reset();
      1: taken = offset > 0 ? 1 : 0;
      default: taken = 0;
    endcase

    read_register(REG_CMD_COUNT, count);
    read_register(REG_CMD_STATUS, status);
    host_model = 1'b1;
    if (count != 32'(taken))
      fail($sformatf("reset kind %0d at step %0d of a write: CMD_COUNT %0d, expected %0d",
                     kind, offset, count, taken));
    if (int'(status[5:3]) + int'(status[6]) != int'(count))
      fail($sformatf("reset kind %0d at step %0d of a write: CMD_STATUS %h with CMD_COUNT %0d",
                     kind, offset, status, count));
  endtask

  // rst_n after cycle A of a command write, with the host dropping reg_req
  // on reg_ack or holding it
  task automatic reset_after_command(int delay, int length, int hold, int id);
    logic [31:0] ignored;
    logic [31:0] count;
    logic [31:0] status;
    bit completed;
    int taken;

    core_reset_pulse();
    wait_core_ready();
    ack_rise_edge = NEVER;
    host_hold = hold;
    host_model = 1'b0;
    fork
      reg_call(1'b1, REG_CMD, raw(3), ignored, completed);
      begin
        @(host_accept_known);
        wait (cycle >= host_accept + delay);
        @(negedge clk);
        core_reset_assert();
        repeat (length)
          @(negedge clk);
        core_reset_release();
      end
    join
    host_hold = 0;
    wait_core_ready();
    wait_cycles(2 * ELEMENT_TIME);
    taken = taken_after_reset();

    read_register(REG_CMD_COUNT, count);
    read_register(REG_CMD_STATUS, status);
    host_model = 1'b1;
    if (!completed)
      fail($sformatf("rst_n %0d cycles after cycle A for %0d cycles: the write did not complete", delay, length));
    if (count != 32'(taken))
      fail($sformatf("rst_n %0d cycles after cycle A for %0d cycles, reg_req held %0d: CMD_COUNT %0d, expected %0d",
                     delay, length, hold, count, taken));
    if (status != (taken == 1 ? 32'h0000000b : 32'h00000004))
      fail($sformatf("rst_n %0d cycles after cycle A for %0d cycles, reg_req held %0d: CMD_STATUS %h",
                     delay, length, hold, status));

    // the next ciphertext takes the element only if the write was taken
    if (taken == 1)
      model_command(raw(3), core_accept_from);
    send_ciphertext(id);
    wait_drained();
    expect_register(REG_LAST_ELEMENT, element_word(taken == 1 ? 3 : 1), "element after rst_n in a write");
  endtask

  // a command write raised during rst_n or soon after its release
  task automatic request_in_reset(int length, int step);
    @(negedge clk);
    core_reset_assert();
    fork
      begin
        repeat (length)
          @(negedge clk);
        core_reset_release();
      end
      begin
        repeat (step)
          @(negedge reg_clk);
        push_command(raw(2 * step + 1));
      end
    join
    expect_register(REG_CMD_COUNT, 32'd1, "command written in reset");
    wait_galois_idle();
  endtask

  int after_write_lengths[3] = '{CORE_RESET_CYCLES, 20, 30};

  task automatic test_transfers();
    power_on(16, 6);
    // rst_n steps through the transfer a clk cycle at a time, the others a reg_clk cycle
    for (int offset = 0; offset < 40; offset++)
      transfer_reset(0, offset);
    for (int kind = 1; kind < 3; kind++)
      for (int offset = 0; offset < 12; offset++)
        transfer_reset(kind, offset);

    // The request waits for the first accepting cycle, or its own cycle A
    // when the port takes it later.
    for (int length = 2 * CORE_RESET_CYCLES; length < 2 * CORE_RESET_CYCLES + 4; length++)
      for (int step = 2; step < 7; step++)
        request_in_reset(length, step);

    // rst_n after the write is carried out
    for (int hold = 0; hold < 2; hold++)
      foreach (after_write_lengths[i])
        for (int delay = 0; delay < 7; delay += 6)
          reset_after_command(delay, after_write_lengths[i], hold * 15, 2 + i);

    // a ciphertext afterwards still works
    send_ciphertext(1);
  endtask

  // a counter or ERROR write whose cycle A is placed against a beat event
  task automatic clear_against_event(logic [7:0] address, logic [31:0] data, int offset, bit whole_ciphertext,
                                     int id);
    fork
      write_register(address, data);
      begin
        @(host_accept_known);
        west_idle_until(host_accept - EVENT_DELAY + offset);
        if (whole_ciphertext)
          send_ciphertext(id);
        else
          west_slot(1'b1, 1'b0, beat_data(id, 1, 1'b0));
      end
    join
    west_idle(1);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [7:0] counters[3] = '{REG_CT_COUNT, REG_UNDERRUN_COUNT, REG_FRAME_COUNT};
    int saturate = 0;
    power_on(16, 6);
    void'($value$plusargs("saturate=%d", saturate));

    // reset values, every address
    for (int address = 0; address < 256; address++)
      read_register(8'(address), data);
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CMD_STATUS, 32'h0000_0004, "CMD_STATUS after reset");
    expect_register(REG_LAST_ELEMENT, 32'h0001_0001, "LAST_ELEMENT after reset");

    // all ones everywhere but the command and BIST requests
    for (int address = 0; address < 256; address++)
      if (8'(address) != REG_CMD && 8'(address) != REG_BIST_CTRL)
        write_register(8'(address), 32'hFFFF_FFFF);
    for (int address = 0; address < 256; address++)
      read_register(8'(address), data);
    expect_register(REG_PT_MOD, 32'h0000_1FFF, "PT_MOD holds 13 bits");
    write_register(REG_BIST_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_BIST_STATUS, 32'd0, "BIST_CTRL bit 0 clear starts nothing");
    write_register(REG_CMD, 32'hFFFF_FFFF);
    expect_register(REG_ERROR, 32'h0000_0002, "operation 15 rejected");
    write_register(REG_PT_MOD, 32'h0001_2345);
    expect_register(REG_PT_MOD, 32'h0000_0345, "PT_MOD");

    // every ERROR bit but the BIST one, then cleared one at a time
    send_ciphertext(1);
    west_slot(1'b1, 1'b0, beat_data(2, 1, 1'b0));
    west_idle(1);
    push_command(raw(2));
    for (int i = 0; i < QUEUE_DEPTH + 1; i++)
      push_command(raw(2 * i + 1));
    expect_register(REG_ERROR, 32'h0000_001F, "ERROR with five causes");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      write_register(REG_ERROR, 32'(1 << bit_index));
      expect_register(REG_ERROR, 32'h0000_001F & ~((32'd2 << bit_index) - 1), "ERROR cleared bit by bit");
    end
    for (int i = 0; i < QUEUE_DEPTH; i++)
      send_ciphertext(3 + i);
    wait_drained();
    expect_register(REG_CMD_STATUS, 32'h0000_0004, "queue drained");

    // counters and ERROR written in the cycle before, of and after an event
    foreach (counters[c])
      for (int offset = -1; offset <= 1; offset++) begin
        bit whole = counters[c] != REG_FRAME_COUNT;
        clear_against_event(counters[c], 32'hFFFF_FFFF, offset, whole, 10 + offset);
        wait_drained();
        expect_register(counters[c], offset < 0 ? 32'd0 : 32'd1, "counter cleared against an event");
      end
    for (int offset = -1; offset <= 1; offset++) begin
      clear_against_event(REG_ERROR, 32'(1 << ERROR_FRAMING), offset, 1'b0, 20);
      expect_register(REG_ERROR, 32'(offset < 0 ? 0 : 1 << ERROR_FRAMING) | 32'(1 << ERROR_UNDERRUN),
                      "ERROR cleared against a framing error");
    end

    // a counter read while it counts
    fork
      for (int i = 0; i < 200; i++)
        west_slot(1'b1, 1'b0, beat_data(30, 1, 1'b0));
      begin
        wait_cycles(20);
        for (int i = 0; i < 3; i++)
          read_register(REG_FRAME_COUNT, data);
      end
    join
    west_idle(2);
    read_register(REG_FRAME_COUNT, data);

    // saturation at 0xFFFF
    if (saturate > 0) begin
      for (int i = 0; i < COUNTER_MAX + 4; i++)
        west_slot(1'b1, 1'b0, '0);
      west_idle(2);
      expect_register(REG_FRAME_COUNT, 32'h0000_FFFF, "FRAME_COUNT stops at 0xFFFF");
    end

    send_ciphertext(40);
  endtask

  // BIST
  task automatic plant(int partition, int bank, bit buffer_b, int bit_index, bit value, int address);
    stuck_keys[0] = $sformatf("u_limb%0d", partition);
    stuck_keys[1] = $sformatf("g_bank[%0d]", bank);
    stuck_keys[2] = buffer_b ? "u_sram_b" : "u_sram_a";
    stuck_bit = bit_index;
    stuck_value = value;
    stuck_address = address;
    stuck_enable = 1'b1;
    stuck_serial++;
    planted_partition = partition;
    planted_fail_bit = buffer_b ? LANES + bank : bank;
  endtask

  task automatic unplant();
    stuck_enable = 1'b0;
    stuck_serial++;
    planted_partition = -1;
  endtask

  bit bist_figure_printed = 1'b0;

  // status read now and then until the run is done, then its results
  task automatic finish_bist(string what);
    logic [31:0] data;
    int guard = 0;

    while (bist_phase != BIST_DONE && guard < 40) begin
      read_register(REG_BIST_STATUS, data);
      wait_cycles(1000);
      guard++;
    end
    if (bist_phase != BIST_DONE)
      fail($sformatf("%s: the BIST run never started", what));

    read_register(REG_BIST_CYCLES, data);
    if (!bist_figure_printed)
      $display("FIGURE bist_cycles %0d", data);
    bist_figure_printed = 1'b1;
    if (data >= BIST_CYCLES_LIMIT)
      fail($sformatf("%s: BIST took %0d cycles", what, data));
    read_register(REG_BIST_STATUS, data);
    for (int partition = 0; partition < PARTITIONS; partition++)
      read_register(REG_BIST_FAIL0 + 8'(partition), data);
  endtask

  // BIST_CTRL written in cycle A and a lone west_first beat in cycle A + ahead.
  // Up to A + 3 the beat starts a ciphertext, which holds the run off until its
  // output has left. In A + 4 the run starts and drops the beat. Beat 0 in the
  // last cycle of the run and in the next cycle fixes the end cycle.
  task automatic bist_against_beat(int ahead);
    int k_first = 16 * ahead + 1;
    int k_second = 16 * ahead + 3;
    bit taken = ahead < BIST_START_DELAY;
    string what = $sformatf("BIST_CTRL written %0d cycles before a west_first beat", ahead);
    logic [31:0] element_before;
    longint request = 0;
    longint last_input;
    longint start;
    int outputs_before;
    int firsts_before;

    push_command(raw(k_first));
    push_command(raw(k_second));
    wait_galois_idle();
    read_register(REG_LAST_ELEMENT, element_before);
    write_register(REG_ERROR, 32'h0000_003F);
    write_register(REG_CT_COUNT, 32'd0);
    write_register(REG_UNDERRUN_COUNT, 32'd0);
    write_register(REG_FRAME_COUNT, 32'd0);
    write_register(REG_DROP_COUNT, 32'd0);
    outputs_before = outputs_checked;
    firsts_before = first_cycles.size();

    fork
      write_register(REG_BIST_CTRL, 32'd1);
      begin
        @(host_accept_known);
        request = host_accept;
        west_idle_until(request + ahead);
        send_beats(60 + ahead, 0, 0);
      end
    join

    // queue head and run state in the gap after beat 0
    if (taken) begin
      expect_register(REG_BIST_STATUS, 32'h0000_0001, {what, ": pending after beat 0"});
      expect_counters(1, 0, 0, {what, ": after beat 0"});
      expect_register(REG_DROP_COUNT, 32'd0, {what, ": DROP_COUNT after beat 0"});
      expect_register(REG_CMD_STATUS, 32'h0000_000B, {what, ": head popped by beat 0"});
      expect_register(REG_LAST_ELEMENT, element_word(k_first), {what, ": element of beat 0"});
    end
    else begin
      expect_register(REG_BIST_STATUS, 32'h0000_0002, {what, ": running after the dropped beat"});
      expect_counters(0, 0, 0, {what, ": after the dropped beat"});
      expect_register(REG_DROP_COUNT, 32'd1, {what, ": DROP_COUNT after the dropped beat"});
      expect_register(REG_CMD_STATUS, 32'h0000_0012, {what, ": head kept"});
      expect_register(REG_LAST_ELEMENT, element_before, {what, ": element kept"});
    end

    last_input = next_slot() + BEATS - 2;
    send_beats(60 + ahead, 1, BEATS - 1);
    start = taken ? last_input + LATENCY + BEATS : request + BIST_START_DELAY;

    // A beat in the start cycle is dropped, so a late start would take it.
    if (taken) begin
      west_idle_until(start);
      send_beats(70 + ahead, 0, 0);
    end
    model_catch_up();
    if (bist_start != start)
      fail($sformatf("bench: %s, the model starts BIST in cycle %0d, the specification in %0d",
                     what, bist_start, start));
    expect_register(REG_BIST_STATUS, 32'h0000_0002, {what, ": running"});
    expect_register(REG_DROP_COUNT, taken ? 32'd1 : 32'(BEATS), {what, ": DROP_COUNT while running"});
    expect_register(REG_CMD_STATUS, taken ? 32'h0000_000B : 32'h0000_0012, {what, ": queue while running"});

    west_idle_until(start + BIST_RUN_CYCLES - 1);
    send_beats(80 + ahead, 0, 0);
    send_ciphertext(90 + ahead);
    finish_bist(what);
    wait_drained();

    expect_register(REG_BIST_CYCLES, 32'(BIST_RUN_CYCLES), {what, ": BIST_CYCLES"});
    expect_register(REG_BIST_STATUS, 32'h0000_0004, {what, ": BIST_STATUS"});
    expect_counters(taken ? 2 : 1, 0, 0, {what, ": after the run"});
    expect_register(REG_DROP_COUNT, taken ? 32'd2 : 32'(BEATS + 1), {what, ": DROP_COUNT after the run"});
    expect_register(REG_ERROR, 32'(1 << ERROR_BIST_DROP), {what, ": ERROR after the run"});
    expect_register(REG_CMD_STATUS, taken ? 32'h0000_0004 : 32'h0000_000B, {what, ": queue after the run"});
    expect_register(REG_LAST_ELEMENT, element_word(taken ? k_second : k_first), {what, ": element after the run"});
    if (outputs_checked - outputs_before != (taken ? 2 : 1))
      fail($sformatf("%s: %0d ciphertexts out, expected %0d", what, outputs_checked - outputs_before,
                     taken ? 2 : 1));
    else if (taken && (first_cycles.size() <= firsts_before ||
                       first_cycles[firsts_before] != last_input + LATENCY))
      fail($sformatf("%s: no east_first in cycle %0d", what, last_input + LATENCY));
  endtask

  task automatic test_bist();
    logic [31:0] data;
    longint last_stray;
    power_on(16, 6);

    // a stuck bit in bank 5 of buffer A of every partition, with a restart
    stuck_keys = '{"", "g_bank[5]", "u_sram_a"};
    stuck_bit = lockstep_bit;
    stuck_value = 1'b1;
    stuck_address = -1;
    stuck_enable = 1'b1;
    stuck_serial++;
    lockstep_bank = 5;
    lockstep_previous = 0;
    push_command(raw(5));
    wait_galois_idle();
    send_ciphertext(50);
    send_beats(51, 0, 99);
    for (int i = 0; i < 3; i++)
      send_ciphertext(52 + i);
    wait_drained();
    if (lockstep_marked < 2 || lockstep_clean < 2)
      fail($sformatf("%0d ciphertexts through the stuck macro and %0d past it, expected two of each",
                     lockstep_marked, lockstep_clean));
    lockstep_bank = -1;
    unplant();
    write_register(REG_ERROR, 32'h0000_003F);
    write_register(REG_CT_COUNT, 32'd0);
    write_register(REG_UNDERRUN_COUNT, 32'd0);
    write_register(REG_FRAME_COUNT, 32'd0);

    // good memories, all 192 macros in parallel
    write_register(REG_BIST_CTRL, 32'd1);
    finish_bist("good memories");
    expect_register(REG_BIST_STATUS, 32'h0000_0004, "good memories: BIST_STATUS");

    // A stuck bit in one named macro, in each half of the fail map. Bits 23
    // and 31 are 0 in all four backgrounds, so only the inverse finds them at 0.
    plant(3, 5, 1'b1, 23, 1'b0, 8'hA5);
    write_register(REG_BIST_CTRL, 32'd1);
    finish_bist("stuck bit in limb 3, bank 5, buffer B");
    expect_register(REG_BIST_FAIL0 + 8'd3, 32'h0020_0000, "BIST_FAIL3");
    expect_register(REG_BIST_STATUS, 32'h0000_000C, "stuck bit: BIST_STATUS");

    plant(0, 12, 1'b0, 31, 1'b0, -1);
    write_register(REG_BIST_CTRL, 32'd1);
    finish_bist("stuck bit in limb 0, bank 12, buffer A");
    expect_register(REG_BIST_FAIL0, 32'h0000_1000, "BIST_FAIL0");

    plant(5, 0, 1'b0, 17, 1'b1, 0);
    write_register(REG_BIST_CTRL, 32'd1);
    finish_bist("stuck bit in limb 5, bank 0, buffer A");
    expect_register(REG_BIST_FAIL0 + 8'd5, 32'h0000_0001, "BIST_FAIL5");
    unplant();

    // requested during a ciphertext, pending until its output has left
    push_command(raw(5));
    wait_galois_idle();
    fork
      send_ciphertext(1);
      begin
        wait_cycles(100);
        write_register(REG_BIST_CTRL, 32'd1);
        expect_register(REG_BIST_STATUS, 32'h0000_0009, "BIST pending during input, old fail bit kept");
        write_register(REG_BIST_CTRL, 32'd1);
      end
    join
    model_catch_up();
    while (cycle + 40 < last_output_end)
      read_register(REG_BIST_STATUS, data);

    // the first beat at the start cycle is dropped and counted
    west_idle_until(last_output_end + 1);
    send_beats(2, 0, 0);
    model_catch_up();
    if (bist_start != last_output_end + 1)
      fail("bench: the BIST start was not where the specification puts it");

    // beats while it runs are dropped and counted, east_valid stays low
    send_ciphertext(3);
    for (int offset = -1; offset <= 1; offset++) begin
      clear_against_event(REG_DROP_COUNT, 32'd0, offset, 1'b0, 4);
      expect_register(REG_DROP_COUNT, offset < 0 ? 32'd0 : 32'd1, "DROP_COUNT cleared against a drop");
    end
    write_register(REG_BIST_CTRL, 32'd1);
    expect_register(REG_ERROR, 32'(1 << ERROR_BIST_DROP), "ERROR during BIST");
    push_command(raw(3));
    expect_register(REG_CMD_STATUS, 32'h0000_0043, "command queued during BIST");

    // The last cycle of the run still drops, so a ciphertext whose beat 0 is
    // in it is left as strays, and the next west_first starts one.
    west_idle_until(bist_end - 1);
    send_ciphertext(5);
    send_ciphertext(6);
    finish_bist("during a ciphertext");
    wait_drained();
    expect_register(REG_CT_COUNT, 32'd2, "CT_COUNT after BIST");
    expect_register(REG_LAST_ELEMENT, element_word(3), "element queued during BIST");
    expect_register(REG_FRAME_COUNT, 32'(BEATS - 1), "FRAME_COUNT after BIST");
    write_register(REG_FRAME_COUNT, 32'd0);

    // stray beats while pending hold the start off for four quiet cycles
    fork
      write_register(REG_BIST_CTRL, 32'd1);
      begin
        @(host_accept_known);
        for (int i = 0; i < 20; i++)
          west_slot(1'b1, 1'b0, beat_data(7, 1, 1'b0));
        last_stray = cycle;
        west_idle_until(last_stray + BIST_QUIET_CYCLES);
        west_slot(1'b1, 1'b0, beat_data(8, 1, 1'b0));
        west_idle_until(last_stray + 2 * BIST_QUIET_CYCLES + 1);
        send_beats(9, 0, 0);
      end
    join
    finish_bist("after stray beats");
    if (bist_start != last_stray + 2 * BIST_QUIET_CYCLES + 1)
      fail("bench: the BIST start after stray beats was not where the specification puts it");
    expect_register(REG_FRAME_COUNT, 32'd21, "FRAME_COUNT of stray beats while pending");

    // A ciphertext from the cycle before the earliest start holds BIST off
    // until its output has left, through a quiet gap after beat 1 too. A beat
    // in the earliest start cycle is dropped.
    for (int ahead = BIST_START_DELAY - 1; ahead <= BIST_START_DELAY; ahead++) begin
      fork
        write_register(REG_BIST_CTRL, 32'd1);
        begin
          @(host_accept_known);
          west_idle_until(host_accept + ahead);
          if (ahead < BIST_START_DELAY) begin
            send_beats(13, 0, 1);
            west_idle(2 * BIST_QUIET_CYCLES);
            send_beats(13, 2, BEATS - 1);
          end
          else
            send_beats(14, 0, 0);
        end
      join
      finish_bist("beats at the earliest start");
    end
    wait_drained();
    expect_register(REG_CT_COUNT, 32'd3, "CT_COUNT with a ciphertext before the start");

    // a lone west_first beat in each cycle up to the earliest start
    for (int ahead = 1; ahead <= BIST_START_DELAY; ahead++)
      bist_against_beat(ahead);

    // requested between the last input beat and the start of read-out
    push_command(raw(8191));
    wait_galois_idle();
    begin
      longint last_input = next_slot() + BEATS - 1;
      fork
        send_ciphertext(10);
        begin
          wait (cycle >= last_input - 3);
          write_register(REG_BIST_CTRL, 32'd1);
          if (bist_requested <= last_input || bist_requested >= last_input + LATENCY)
            fail($sformatf("bench: BIST request in cycle %0d, not between the last beat (%0d) and read-out",
                           bist_requested, last_input));
        end
      join
    end
    finish_bist("before read-out");

    // traffic afterwards
    send_ciphertext(11);
    send_ciphertext(12);
    wait_drained();
    read_register(REG_DROP_COUNT, data);
    read_register(REG_CT_COUNT, data);
  endtask

  // watchdog
  initial begin : watchdog
    longint limit = 200000;
    wait (settings_ready);
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    $display("BENCH FAIL: %s", first_failure);
    $finish;
  end

  initial begin : main
    wait (settings_ready);
    case (test_name)
      "workload":  test_workload();
      "power":     test_power();
      "elements":  test_elements();
      "commands":  test_commands();
      "framing":   test_framing();
      "resets":    test_resets();
      "transfers": test_transfers();
      "registers": test_registers();
      "bist":      test_bist();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    $display("%0d ciphertexts, %0d output beats and %0d register values checked", outputs_checked, beats_checked,
             values_checked);
    if (outputs_checked == 0 && test_name != "transfers")
      fail("no ciphertext was checked");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", failures, first_failure);
    $finish;
  end

endmodule
