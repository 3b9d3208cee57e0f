// ============================================================================
// tb_reset_xcheck.sv : four-state reset check of dpin_pair
// ============================================================================

module tb_reset_xcheck;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam int RESET_CYCLES   = 32;
  localparam int SETTLE_CYCLES  = 64;
  localparam int OBSERVE_CYCLES = 512;
  localparam int CORE_PERIOD    = 943;
  localparam int RX_PERIOD      = 3300;
  localparam int SCAN_PERIOD    = 10000;

  localparam int RELEASE_TIME   = RESET_CYCLES * CORE_PERIOD;
  localparam int SETTLE_TIME    = RELEASE_TIME + SETTLE_CYCLES * CORE_PERIOD;
  localparam int END_TIME       = SETTLE_TIME + OBSERVE_CYCLES * CORE_PERIOD;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic a0_rx_clk  = 1'b0;
  logic a1_rx_clk  = 1'b0;
  logic scan_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic a0_rx_rst_n  = 1'b0;
  logic a1_rx_rst_n  = 1'b0;
  logic a0_cfg_rst_n = 1'b0;
  logic a1_cfg_rst_n = 1'b0;

  // Odd high and low times keep the core period at exactly 943 ps
  always begin
    #471 core_clk = 1'b1;
    #472 core_clk = 1'b0;
  end

  // The second PHY clock starts a third of a period late, so the two copies
  // see different rx_clk phases against core_clk.
  always #(RX_PERIOD / 2) a0_rx_clk = ~a0_rx_clk;

  initial begin
    #(RX_PERIOD / 3);
    forever #(RX_PERIOD / 2) a1_rx_clk = ~a1_rx_clk;
  end

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  initial begin
    #(RELEASE_TIME);
    core_rst_n   = 1'b1;
    a0_rx_rst_n  = 1'b1;
    a1_rx_rst_n  = 1'b1;
    a0_cfg_rst_n = 1'b1;
    a1_cfg_rst_n = 1'b1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [3:0]  scan_out;
  logic        a0_pkt_valid,   a1_pkt_valid;
  logic        a0_pkt_first,   a1_pkt_first;
  logic        a0_pkt_last,    a1_pkt_last;
  logic        a0_axi_awready, a1_axi_awready;
  logic        a0_axi_wready,  a1_axi_wready;
  logic        a0_axi_bvalid,  a1_axi_bvalid;
  logic        a0_axi_arready, a1_axi_arready;
  logic        a0_axi_rvalid,  a1_axi_rvalid;
  logic        a0_cfg_phase,   a1_cfg_phase;
  logic        a0_status_irq,  a1_status_irq;
  logic        a0_status_link_up, a1_status_link_up;
  logic [19:0] a0_scan_out,    a1_scan_out;

  dpin_pair dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_clk          (scan_clk),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),

    .a0_rx_clk         (a0_rx_clk),
    .a0_rx_rst_n       (a0_rx_rst_n),
    .a0_rx_valid       (1'b0),
    .a0_rx_data        (264'd0),
    .a0_pkt_data       (),
    .a0_pkt_valid      (a0_pkt_valid),
    .a0_pkt_first      (a0_pkt_first),
    .a0_pkt_last       (a0_pkt_last),
    .a0_pkt_bytes      (),
    .a0_pkt_ready      (1'b0),
    .a0_cfg_rst_n      (a0_cfg_rst_n),
    .a0_axi_awaddr     (12'd0),
    .a0_axi_awvalid    (1'b0),
    .a0_axi_awready    (a0_axi_awready),
    .a0_axi_wdata      (32'd0),
    .a0_axi_wstrb      (4'd0),
    .a0_axi_wvalid     (1'b0),
    .a0_axi_wready     (a0_axi_wready),
    .a0_axi_bresp      (),
    .a0_axi_bvalid     (a0_axi_bvalid),
    .a0_axi_bready     (1'b0),
    .a0_axi_araddr     (12'd0),
    .a0_axi_arvalid    (1'b0),
    .a0_axi_arready    (a0_axi_arready),
    .a0_axi_rdata      (),
    .a0_axi_rresp      (),
    .a0_axi_rvalid     (a0_axi_rvalid),
    .a0_axi_rready     (1'b0),
    .a0_cfg_phase      (a0_cfg_phase),
    .a0_status_irq     (a0_status_irq),
    .a0_status_link_up (a0_status_link_up),
    .a0_scan_in        (20'd0),
    .a0_scan_out       (a0_scan_out),

    .a1_rx_clk         (a1_rx_clk),
    .a1_rx_rst_n       (a1_rx_rst_n),
    .a1_rx_valid       (1'b0),
    .a1_rx_data        (264'd0),
    .a1_pkt_data       (),
    .a1_pkt_valid      (a1_pkt_valid),
    .a1_pkt_first      (a1_pkt_first),
    .a1_pkt_last       (a1_pkt_last),
    .a1_pkt_bytes      (),
    .a1_pkt_ready      (1'b0),
    .a1_cfg_rst_n      (a1_cfg_rst_n),
    .a1_axi_awaddr     (12'd0),
    .a1_axi_awvalid    (1'b0),
    .a1_axi_awready    (a1_axi_awready),
    .a1_axi_wdata      (32'd0),
    .a1_axi_wstrb      (4'd0),
    .a1_axi_wvalid     (1'b0),
    .a1_axi_wready     (a1_axi_wready),
    .a1_axi_bresp      (),
    .a1_axi_bvalid     (a1_axi_bvalid),
    .a1_axi_bready     (1'b0),
    .a1_axi_araddr     (12'd0),
    .a1_axi_arvalid    (1'b0),
    .a1_axi_arready    (a1_axi_arready),
    .a1_axi_rdata      (),
    .a1_axi_rresp      (),
    .a1_axi_rvalid     (a1_axi_rvalid),
    .a1_axi_rready     (1'b0),
    .a1_cfg_phase      (a1_cfg_phase),
    .a1_status_irq     (a1_status_irq),
    .a1_status_link_up (a1_status_link_up),
    .a1_scan_in        (20'd0),
    .a1_scan_out       (a1_scan_out)
  );

  // ==========================================================================
  // Observed outputs
  // ==========================================================================

  localparam int PER_COPY = 12;
  localparam int OUTPUTS  = 2 * PER_COPY + 1;

  logic [OUTPUTS-1:0] unknown;
  logic [OUTPUTS-1:0] high;
  logic [OUTPUTS-1:0] low_in_reset;

  // Index 0 to 11 are copy 0, 12 to 23 copy 1, 24 the top scan_out
  assign unknown = {
    ^scan_out === 1'bx,
    ^a1_scan_out === 1'bx,
    ^a1_status_link_up === 1'bx,
    ^a1_status_irq === 1'bx,
    ^a1_cfg_phase === 1'bx,
    ^a1_axi_rvalid === 1'bx,
    ^a1_axi_arready === 1'bx,
    ^a1_axi_bvalid === 1'bx,
    ^a1_axi_wready === 1'bx,
    ^a1_axi_awready === 1'bx,
    ^a1_pkt_last === 1'bx,
    ^a1_pkt_first === 1'bx,
    ^a1_pkt_valid === 1'bx,
    ^a0_scan_out === 1'bx,
    ^a0_status_link_up === 1'bx,
    ^a0_status_irq === 1'bx,
    ^a0_cfg_phase === 1'bx,
    ^a0_axi_rvalid === 1'bx,
    ^a0_axi_arready === 1'bx,
    ^a0_axi_bvalid === 1'bx,
    ^a0_axi_wready === 1'bx,
    ^a0_axi_awready === 1'bx,
    ^a0_pkt_last === 1'bx,
    ^a0_pkt_first === 1'bx,
    ^a0_pkt_valid === 1'bx
  };

  logic [PER_COPY-1:0] a0_high;
  logic [PER_COPY-1:0] a1_high;

  assign a0_high = {4'd0, a0_axi_rvalid === 1'b1, a0_axi_arready === 1'b1, a0_axi_bvalid === 1'b1,
                    a0_axi_wready === 1'b1, a0_axi_awready === 1'b1, 2'd0, a0_pkt_valid === 1'b1};
  assign a1_high = {4'd0, a1_axi_rvalid === 1'b1, a1_axi_arready === 1'b1, a1_axi_bvalid === 1'b1,
                    a1_axi_wready === 1'b1, a1_axi_awready === 1'b1, 2'd0, a1_pkt_valid === 1'b1};
  assign high    = {1'b0, a1_high, a0_high};

  // pkt_valid and the AXI ready and valid outputs must be low in reset
  assign low_in_reset = {1'b0, {2{4'b0000, 5'b11111, 2'b00, 1'b1}}};

  function automatic string output_name(input int index);
    string prefix;
    if (index == 2 * PER_COPY) begin
      return "scan_out";
    end
    prefix = (index < PER_COPY) ? "a0_" : "a1_";
    case (index % PER_COPY)
      0:  return {prefix, "pkt_valid"};
      1:  return {prefix, "pkt_first"};
      2:  return {prefix, "pkt_last"};
      3:  return {prefix, "axi_awready"};
      4:  return {prefix, "axi_wready"};
      5:  return {prefix, "axi_bvalid"};
      6:  return {prefix, "axi_arready"};
      7:  return {prefix, "axi_rvalid"};
      8:  return {prefix, "cfg_phase"};
      9:  return {prefix, "status_irq"};
      10: return {prefix, "status_link_up"};
      default: return {prefix, "scan_out"};
    endcase
  endfunction

  // ==========================================================================
  // Sampling
  // ==========================================================================

  // Both core_clk edges are sampled, so an X is seen to within half a cycle.
  // The first sample is taken 1 ps after time 0 to let the asynchronous
  // clears of the port-enable cells act.
  longint first_x     [OUTPUTS];
  longint last_x      [OUTPUTS];
  longint free_from   [OUTPUTS];
  longint reset_fault [OUTPUTS];
  int     samples;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      first_x[i]     = -1;
      last_x[i]      = -1;
      free_from[i]   = 0;
      reset_fault[i] = -1;
    end
    samples = 0;
  end

  task automatic take_sample();
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i]) begin
        if (first_x[i] < 0) begin
          first_x[i] = $time;
        end
        last_x[i]    = $time;
        free_from[i] = -1;
      end else if (free_from[i] < 0) begin
        free_from[i] = $time;
      end
      if ($time < RELEASE_TIME && low_in_reset[i] && (unknown[i] || high[i]) && reset_fault[i] < 0) begin
        reset_fault[i] = $time;
      end
    end
    samples++;
  endtask

  initial begin
    #1;
    take_sample();
    forever begin
      @(core_clk);
      #1;
      take_sample();
    end
  end

  // ==========================================================================
  // Internal clocks and resets
  // ==========================================================================

  // A model that never clocks would leave every output quiet and pass, so
  // the internal roots are counted and the internal resets checked as well.
  int a0_cfg_edges;
  int a1_cfg_edges;
  int a0_ingress_edges;
  int a1_ingress_edges;
  int a0_rx_edges;
  int a1_rx_edges;

  initial begin
    a0_cfg_edges     = 0;
    a1_cfg_edges     = 0;
    a0_ingress_edges = 0;
    a1_ingress_edges = 0;
    a0_rx_edges      = 0;
    a1_rx_edges      = 0;
  end

  always @(posedge dut.u_adapter0.cfg_clk_root)     if ($time > SETTLE_TIME) a0_cfg_edges++;
  always @(posedge dut.u_adapter1.cfg_clk_root)     if ($time > SETTLE_TIME) a1_cfg_edges++;
  always @(posedge dut.u_adapter0.core_clk_ingress) if ($time > SETTLE_TIME) a0_ingress_edges++;
  always @(posedge dut.u_adapter1.core_clk_ingress) if ($time > SETTLE_TIME) a1_ingress_edges++;
  always @(posedge dut.u_adapter0.rx_clk_root)      if ($time > SETTLE_TIME) a0_rx_edges++;
  always @(posedge dut.u_adapter1.rx_clk_root)      if ($time > SETTLE_TIME) a1_rx_edges++;

  logic [1:0] domains_out_of_reset;

  assign domains_out_of_reset = {
    dut.u_adapter1.core_reset === 1'b0 && dut.u_adapter1.cfg_reset === 1'b0
      && dut.u_adapter1.rx_reset === 1'b0 && dut.u_adapter1.core_port_open === 1'b1
      && dut.u_adapter1.cfg_port_open === 1'b1,
    dut.u_adapter0.core_reset === 1'b0 && dut.u_adapter0.cfg_reset === 1'b0
      && dut.u_adapter0.rx_reset === 1'b0 && dut.u_adapter0.core_port_open === 1'b1
      && dut.u_adapter0.cfg_port_open === 1'b1
  };

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    int    failures;
    string state;

    #(END_TIME);
    failures = 0;

    $display("reset_xcheck: resets asserted 0 to %0d ps (%0d core cycles), released together",
             RELEASE_TIME, RESET_CYCLES);
    $display("reset_xcheck: settled by %0d ps (%0d cycles later), observed to %0d ps, %0d samples",
             SETTLE_TIME, SETTLE_CYCLES, END_TIME, samples);
    $display("reset_xcheck: %-20s %10s %10s %14s  %s", "output", "first X", "last X",
             "X-free from", "state");

    for (int i = 0; i < OUTPUTS; i++) begin
      if (last_x[i] >= SETTLE_TIME) begin
        state = "FAIL X after settling";
        failures++;
      end else if (reset_fault[i] >= 0) begin
        state = $sformatf("FAIL not low in reset at %0d ps", reset_fault[i]);
        failures++;
      end else begin
        state = "ok";
      end
      if (last_x[i] < 0) begin
        $display("reset_xcheck: %-20s %10s %10s %14s  %s", output_name(i), "-", "-", "0 ps", state);
      end else if (free_from[i] < 0) begin
        $display("reset_xcheck: %-20s %10d %10d %14s  %s", output_name(i), first_x[i], last_x[i],
                 "never", state);
      end else begin
        $display("reset_xcheck: %-20s %10d %10d %11d ps  %s", output_name(i), first_x[i], last_x[i],
                 free_from[i], state);
      end
    end

    $display("reset_xcheck: edges after settling, copy 0: cfg %0d, ingress %0d, rx %0d",
             a0_cfg_edges, a0_ingress_edges, a0_rx_edges);
    $display("reset_xcheck: edges after settling, copy 1: cfg %0d, ingress %0d, rx %0d",
             a1_cfg_edges, a1_ingress_edges, a1_rx_edges);
    if (a0_cfg_edges < OBSERVE_CYCLES / 2 - 1 || a1_cfg_edges < OBSERVE_CYCLES / 2 - 1
        || a0_ingress_edges < OBSERVE_CYCLES - 1 || a1_ingress_edges < OBSERVE_CYCLES - 1
        || a0_rx_edges < 100 || a1_rx_edges < 100) begin
      $display("reset_xcheck: FAIL an internal clock root did not run");
      failures++;
    end
    if (domains_out_of_reset !== 2'b11) begin
      $display("reset_xcheck: FAIL internal resets or port enables not released (copies %b)",
               domains_out_of_reset);
      failures++;
    end

    if (samples < 2 * (RESET_CYCLES + SETTLE_CYCLES + OBSERVE_CYCLES)) begin
      $display("reset_xcheck: FAIL only %0d samples taken", samples);
      failures++;
    end

    if (failures == 0) begin
      $display("RESET_XCHECK PASS");
    end else begin
      $display("RESET_XCHECK FAIL %0d outputs", failures);
    end
    $finish;
  end

endmodule
