// ============================================================================
// tb_latency.sv : slot latency from FIFO read to accumulator write
// ============================================================================

module tb_latency;
  import dpin_model_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CORE_PERIOD = 943;
  localparam int RX_PERIOD   = 3300;
  localparam int LOCK_BLOCKS = 100;
  localparam int MTP_COUNT   = 32;
  localparam int MIN_WORDS   = 100;
  localparam int TIME_LIMIT  = 4_000_000;

  localparam logic [7:0] SLOT_MARK = 8'h5A;

  int limit;

  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 9;
    end
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic rx_clk     = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n   = 1'b0;
  logic cfg_rst_n  = 1'b0;

  always begin
    #471 core_clk = 1'b1;
    #472 core_clk = 1'b0;
  end

  always #(RX_PERIOD / 2) rx_clk = ~rx_clk;

  initial begin
    #(40 * CORE_PERIOD);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    cfg_rst_n  = 1'b1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         rx_valid = 1'b0;
  logic [263:0] rx_data  = '0;

  logic [11:0]  axi_awaddr  = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata   = '0;
  logic         axi_wvalid  = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         cfg_phase;

  /* verilator lint_off PINCONNECTEMPTY */
  dpin_adapter dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .pkt_data       (),
    .pkt_valid      (),
    .pkt_first      (),
    .pkt_last       (),
    .pkt_bytes      (),
    .pkt_ready      (1'b1),
    .cfg_rst_n      (cfg_rst_n),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (4'hF),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b1),
    .axi_araddr     (12'd0),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_rdata      (),
    .axi_rresp      (),
    .axi_rvalid     (),
    .axi_rready     (1'b1),
    .cfg_phase      (cfg_phase),
    .status_irq     (),
    .status_link_up ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // AXI writes
  // ==========================================================================

  // Signals change and are looked at on core_clk falling edges that lie in
  // a cycle with cfg_phase high, so the next rising edge is a cfg_clk edge.
  task automatic wait_phase();
    do begin
      @(negedge core_clk);
    end while (cfg_phase !== 1'b1);
  endtask

  int write_errors = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    wait_phase();
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    do begin
      wait_phase();
    end while (!(axi_awready && axi_wready));
    wait_phase();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    while (axi_bvalid !== 1'b1) begin
      wait_phase();
    end
    if (axi_bresp != 2'd0) begin
      $display("latency: write of %h to %h refused", data, address);
      write_errors++;
    end
  endtask

  logic configured = 1'b0;

  initial begin
    wait (core_rst_n === 1'b1);
    repeat (20) @(posedge core_clk);

    // Every data slot on stream 0, loaded at the next MTP header
    for (int i = 1; i < 64; i++) begin
      axi_write(12'h100 + 12'(4 * i), 32'h4);
    end
    axi_write(12'h010, 32'h4);

    // Stream 0 with INGRESS_ON
    axi_write(12'h008, 32'h101);
    repeat (20) @(posedge core_clk);
    configured = 1'b1;
  end

  // ==========================================================================
  // Link
  // ==========================================================================

  // Data slot j of link word k carries {SLOT_MARK, j, k[15:8], k[7:0]} in
  // lanes 3 to 0, so every accumulator write names its own word and slot.
  function automatic logic [7:0] slot_byte(input int word, input int slot, input int lane);
    if (word % 8 == 0 && slot == 0) begin
      return (lane == 0) ? dpin_pkg::MTP_HEADER_CODE : 8'h00;
    end
    case (lane)
      0:       return 8'(word);
      1:       return 8'(word >> 8);
      2:       return 8'(slot);
      default: return SLOT_MARK;
    endcase
  endfunction

  lane_scrambler scrambler [4];
  int            words_sent = 0;
  logic          link_done  = 1'b0;

  task automatic send_control(input logic [7:0] block_type);
    @(negedge rx_clk);
    rx_valid = 1'b1;
    for (int n = 0; n < 4; n++) begin
      rx_data[66*n +: 66] = {56'd0, block_type, dpin_pkg::SYNC_CONTROL};
      if (block_type == dpin_pkg::CTRL_SCRAMBLER_RESET) begin
        scrambler[n].reset();
      end
    end
  endtask

  task automatic send_word(input int word);
    logic [63:0] payload;
    @(negedge rx_clk);
    rx_valid = 1'b1;
    for (int n = 0; n < 4; n++) begin
      for (int j = 0; j < 8; j++) begin
        payload[8*j +: 8] = slot_byte(word, j, n);
      end
      rx_data[66*n +: 66] = {payload ^ scrambler[n].next_key(), dpin_pkg::SYNC_DATA};
    end
  endtask

  initial begin
    for (int n = 0; n < 4; n++) begin
      scrambler[n] = new(n);
    end
    wait (rx_rst_n === 1'b1);

    // Block lock on fill, then wait for the configuration
    repeat (LOCK_BLOCKS) send_control(dpin_pkg::CTRL_FILL);
    while (!configured) begin
      send_control(dpin_pkg::CTRL_FILL);
    end
    send_control(dpin_pkg::CTRL_SCRAMBLER_RESET);

    for (int k = 0; k < 8 * MTP_COUNT; k++) begin
      send_word(k);
      words_sent++;
    end

    repeat (200) send_control(dpin_pkg::CTRL_FILL);
    link_done = 1'b1;
  end

  // ==========================================================================
  // Probes
  // ==========================================================================

  // Edge 0 is a rising edge of rclk on the lane 0 FIFO macro with ren_in
  // high, where the macro samples raddr_in (rx_fifo macro_read). The word is
  // named by the slot 1 bytes of lanes 0 and 1 held at raddr_in.
  //
  // The last edge is a rising edge of the stream 0 clock with a bit of
  // acc_write high, where word_store in stream_accumulator loads that word of
  // acc_data. acc_write is decoded in crossbar_slice from the stage 1
  // registers xbar_mask and xbar_rank.
  //
  // Both are latched on the falling edge before the rising edge, so the
  // probes see what the flops sample and not values updated at the edge.
  logic         read_enable_q;
  logic [5:0]   read_address_q;
  logic [7:0]   acc_write_q;
  logic [255:0] acc_data_q;

  always @(negedge core_clk) begin
    read_enable_q  <= dut.u_rx_fifo.g_lane[0].u_sram.u_macro.ren_in;
    read_address_q <= dut.u_rx_fifo.g_lane[0].u_sram.u_macro.raddr_in;
    acc_write_q    <= dut.g_stream[0].u_accumulator.acc_write;
    acc_data_q     <= dut.g_stream[0].u_accumulator.acc_data;
  end

  longint read_time [int];
  int     read_count   = 0;
  int     probe_errors = 0;

  // Two-state start-up can show a read before the core reset has reached
  // the FIFO, so reads are counted only once core_reset is low.
  always @(posedge dut.u_rx_fifo.g_lane[0].u_sram.u_macro.rclk) begin
    if (read_enable_q === 1'b1 && dut.core_reset === 1'b0) begin
      logic [63:0] lane0_word;
      logic [63:0] lane1_word;
      int          word;
      lane0_word = dut.u_rx_fifo.g_lane[0].u_sram.u_macro.memory[read_address_q];
      lane1_word = dut.u_rx_fifo.g_lane[1].u_sram.u_macro.memory[read_address_q];
      word       = int'({lane1_word[15:8], lane0_word[15:8]});
      read_time[word] = $time;
      read_count++;
    end
  end

  int slot_writes  [8];
  int slot_minimum [8];
  int slot_maximum [8];
  int words_seen   [int];

  initial begin
    for (int j = 0; j < 8; j++) begin
      slot_writes[j]  = 0;
      slot_minimum[j] = 1000;
      slot_maximum[j] = -1;
    end
  end

  always @(posedge dut.g_stream[0].u_accumulator.clk) begin
    for (int w = 0; w < 8; w++) begin
      if (acc_write_q[w] === 1'b1) begin
        logic [31:0] value;
        int          word;
        int          slot;
        longint      elapsed;
        int          cycles;
        value = acc_data_q[32*w +: 32];
        word  = int'(value[15:0]);
        slot  = int'(value[23:16]);
        if (value[31:24] !== SLOT_MARK || slot > 7 || !read_time.exists(word)) begin
          $display("latency: accumulator word %0d written with %h, no FIFO read matches", w, value);
          probe_errors++;
        end else begin
          elapsed = $time - read_time[word];
          cycles  = int'(elapsed / CORE_PERIOD);
          if (elapsed % CORE_PERIOD != 0) begin
            $display("latency: word %0d slot %0d arrived %0d ps after its read, not whole cycles",
                     word, slot, elapsed);
            probe_errors++;
          end
          slot_writes[slot]++;
          words_seen[word] = 1;
          if (cycles < slot_minimum[slot]) slot_minimum[slot] = cycles;
          if (cycles > slot_maximum[slot]) slot_maximum[slot] = cycles;
        end
      end
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  initial begin
    int failures;
    int worst;

    fork
      wait (link_done);
      #(TIME_LIMIT);
    join_any
    repeat (20) @(posedge core_clk);

    failures = probe_errors + write_errors;
    worst    = -1;
    $display("latency: %0d words sent, %0d FIFO reads, %0d words reached accumulator 0",
             words_sent, read_count, words_seen.num());
    $display("latency: slot  writes  min  max  (core cycles from FIFO read)");
    for (int j = 0; j < 8; j++) begin
      if (slot_writes[j] == 0) begin
        $display("latency: %4d  %6d    -    -", j, 0);
      end else begin
        $display("latency: %4d  %6d  %3d  %3d", j, slot_writes[j], slot_minimum[j], slot_maximum[j]);
      end
      if (slot_maximum[j] > worst) worst = slot_maximum[j];
    end

    if (!link_done) begin
      $display("latency: FAIL link not sent within %0d ps", TIME_LIMIT);
      failures++;
    end
    for (int j = 0; j < 8; j++) begin
      if (slot_writes[j] == 0) begin
        $display("latency: FAIL slot position %0d never reached the accumulator", j);
        failures++;
      end
    end
    if (words_seen.num() < MIN_WORDS) begin
      $display("latency: FAIL only %0d words measured, %0d needed", words_seen.num(), MIN_WORDS);
      failures++;
    end

    if (failures != 0) begin
      $display("LATENCY FAIL measurement incomplete, worst %0d cycles", worst);
    end else if (worst > limit) begin
      $display("LATENCY FAIL worst %0d cycles exceeds the limit of %0d", worst, limit);
    end else begin
      $display("LATENCY PASS worst %0d cycles, limit %0d", worst, limit);
    end
    $finish;
  end

endmodule
