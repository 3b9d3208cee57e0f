// ============================================================================
// tb_dpin_pkg.sv : testbench register map, reporting and random source
// ============================================================================

`timescale 1ns/1ps

package tb_dpin_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_PARAMS       = 12'h004;
  localparam logic [11:0] REG_CTRL         = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_SWAP         = 12'h010;
  localparam logic [11:0] REG_IRQ          = 12'h014;
  localparam logic [11:0] REG_IRQ_EN       = 12'h018;
  localparam logic [11:0] REG_CNT_LOCK     = 12'h020;
  localparam logic [11:0] REG_CNT_DROP     = 12'h024;
  localparam logic [11:0] REG_CNT_FRAME    = 12'h028;
  localparam logic [11:0] REG_HOP_BASE     = 12'h040;
  localparam logic [11:0] REG_LEN_BASE     = 12'h044;
  localparam logic [11:0] REG_CNT_OVF_BASE = 12'h060;
  localparam logic [11:0] REG_CNT_PKT_BASE = 12'h070;
  localparam logic [11:0] REG_SHADOW_BASE  = 12'h100;
  localparam logic [11:0] REG_ACTIVE_BASE  = 12'h200;

  localparam logic [31:0] ID_VALUE         = 32'h4450_0100;
  localparam logic [31:0] CTRL_INGRESS_ON  = 32'h0000_0100;

  // Register fields
  localparam logic [31:0] SWAP_ARM         = 32'h1;
  localparam logic [31:0] SWAP_DISARM      = 32'h2;
  localparam logic [31:0] SWAP_LOAD        = 32'h4;

  localparam int IRQ_LOCK_LOSS = 0;
  localparam int IRQ_FIFO_DROP = 1;
  localparam int IRQ_FRAMING   = 2;
  localparam int IRQ_SWAP_DONE = 3;
  localparam int IRQ_OVERFLOW  = 4;
  localparam int IRQ_STOP_DONE = 8;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Link codes, taken from the datasheet rather than from dpin_pkg
  localparam logic [7:0] CODE_SCRAMBLER_RESET = 8'hE1;
  localparam logic [7:0] CODE_FILL            = 8'h1E;
  localparam logic [7:0] CODE_MTP_HEADER      = 8'hC5;

  localparam int STREAM_COUNT = 4;

  typedef enum int {READY_HIGH, READY_LOW, READY_TOGGLE, READY_RANDOM, READY_BURSTS} ready_mode_e;

  // Steps the run sequence hands to an agent
  typedef enum int {
    CMD_START_CLOCK,
    CMD_RELEASE_RX,
    CMD_BRING_UP,
    CMD_BRING_UP_SINGLE,
    CMD_TRAFFIC,
    CMD_SETTLE,
    CMD_FINISH,
    CMD_FIRST_CYCLE,
    CMD_RECOVER,
    CMD_RX_RESET,
    CMD_CFG_RESET,
    CMD_STREAMS,
    CMD_SWAP,
    CMD_CHECK_ACTIVE,
    CMD_ERRORS,
    CMD_SATURATE_INPUT,
    CMD_SATURATE_OUTPUT,
    CMD_TEST_MODE,
    CMD_SCAN_ACCESS
  } command_e;
  localparam int DEFAULT_LENGTH = 252;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  localparam int ERROR_LIMIT = 12;

  int error_count = 0;

  // Stops the run early so that a broken design costs little time
  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR at %t: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH ERROR limit of %0d errors reached", ERROR_LIMIT);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  // Xorshift, so that each stimulus stream repeats whatever the simulator
  class tb_random;
    local logic [31:0] state;

    function new(logic [31:0] seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function logic [63:0] next64();
      logic [63:0] value;
      value[31:0]  = next();
      value[63:32] = next();
      return value;
    endfunction
  endclass

endpackage
