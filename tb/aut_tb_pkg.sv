package aut_tb_pkg;

  import aut_model_pkg::*;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_PT_MOD = 8'h01;
  localparam logic [7:0] REG_CMD = 8'h02;
  localparam logic [7:0] REG_CMD_STATUS = 8'h03;
  localparam logic [7:0] REG_CMD_COUNT = 8'h04;
  localparam logic [7:0] REG_ERROR = 8'h05;
  localparam logic [7:0] REG_LAST_ELEMENT = 8'h06;
  localparam logic [7:0] REG_CT_COUNT = 8'h07;
  localparam logic [7:0] REG_UNDERRUN_COUNT = 8'h08;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h09;
  localparam logic [7:0] REG_DROP_COUNT = 8'h0A;
  localparam logic [7:0] REG_CMD_ERR_COUNT = 8'h0B;
  localparam logic [7:0] REG_BIST_CTRL = 8'h10;
  localparam logic [7:0] REG_BIST_STATUS = 8'h11;
  localparam logic [7:0] REG_BIST_CYCLES = 8'h12;
  localparam logic [7:0] REG_BIST_FAIL0 = 8'h18;

  localparam logic [31:0] ID_VALUE = 32'h4155_5410;

  // ERROR bits
  localparam int ERROR_EVEN_K = 0;
  localparam int ERROR_UNKNOWN_OP = 1;
  localparam int ERROR_QUEUE_FULL = 2;
  localparam int ERROR_UNDERRUN = 3;
  localparam int ERROR_FRAMING = 4;
  localparam int ERROR_BIST_DROP = 5;

  // reset and BIST limits
  localparam int CORE_RESET_CYCLES = 8;
  localparam int PORT_RESET_CYCLES = 4;
  localparam int CORE_RELEASE_EDGE = 5;
  localparam int PORT_RELEASE_EDGE = 3;
  localparam int CORE_RESET_EFFECT_EDGE = 4;
  localparam int BIST_START_DELAY = 4;
  localparam int BIST_QUIET_CYCLES = 4;
  localparam int BIST_RUN_CYCLES = 10251;
  localparam int BIST_CYCLES_LIMIT = 50000;
  localparam int COUNTER_MAX = 16'hFFFF;

  localparam int SLICE_BITS = LANES * WORD;
  localparam int DATA_BITS = PARTITIONS * SLICE_BITS;

  // Stimulus words name their ciphertext, partition, lane and beat, or are
  // random for the power run.
  function automatic logic [DATA_BITS-1:0] beat_data(int id, int beat, bit random_words);
    /*verilator no_inline_task*/
    logic [DATA_BITS-1:0] data;
    for (int partition = 0; partition < PARTITIONS; partition++)
      for (int lane = 0; lane < LANES; lane++)
        data[partition * SLICE_BITS + lane * WORD +: WORD] =
          random_words ? $urandom() : {8'(id), 3'(partition), 4'(lane), 8'(beat), 9'($urandom())};
    return data;
  endfunction

  function automatic logic [DATA_BITS-1:0] noise();
    /*verilator no_inline_task*/
    logic [DATA_BITS-1:0] data;
    for (int i = 0; i < DATA_BITS / 32; i++)
      data[32 * i +: 32] = $urandom();
    return data;
  endfunction

  // Stuck bit planted by the fakeram7_256x32 model. It goes to every macro
  // whose hierarchical name holds each key that is not empty as a run of whole
  // name tokens. The bench increments stuck_serial after every change, so the
  // models look again.
  bit stuck_enable = 1'b0;
  string stuck_keys[3] = '{"", "", ""};
  int stuck_bit = 0;
  bit stuck_value = 1'b0;
  int stuck_address = -1;
  int stuck_serial = 0;

endpackage
