// ============================================================================
// tb_dpin_pair.sv : self-checking testbench of dpin_pair
// ============================================================================

`timescale 1ns/1ps

module tb_dpin_pair;
  import tb_dpin_pkg::*;

  // ==========================================================================
  // Clocks, resets and run selection
  // ==========================================================================

  logic  core_clk = 1'b0;
  logic  core_rst_n = 1'b0;
  real   period_ns;
  int    period_ps = 0;
  string test_name;
  bit    run_complete = 0;

  bit    core_clock_enable = 1;

  initial begin
    wait (period_ps > 0);
    forever begin
      wait (core_clock_enable);
      /* verilator lint_off ZERODLY */
      #((period_ps / 2) * 1ps) core_clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps) core_clk = 1'b0;
      /* verilator lint_on ZERODLY */
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  logic [19:0]  a0_scan_in = '0;
  logic [19:0]  a0_scan_out;
  logic         a0_rx_clk;
  logic         a0_rx_rst_n;
  logic         a0_rx_valid;
  logic [263:0] a0_rx_data;
  logic [127:0] a0_pkt_data;
  logic         a0_pkt_valid;
  logic         a0_pkt_first;
  logic         a0_pkt_last;
  logic [3:0]   a0_pkt_bytes;
  logic         a0_pkt_ready;
  logic         a0_cfg_rst_n;
  logic [11:0]  a0_axi_awaddr;
  logic         a0_axi_awvalid;
  logic         a0_axi_awready;
  logic [31:0]  a0_axi_wdata;
  logic [3:0]   a0_axi_wstrb;
  logic         a0_axi_wvalid;
  logic         a0_axi_wready;
  logic [1:0]   a0_axi_bresp;
  logic         a0_axi_bvalid;
  logic         a0_axi_bready;
  logic [11:0]  a0_axi_araddr;
  logic         a0_axi_arvalid;
  logic         a0_axi_arready;
  logic [31:0]  a0_axi_rdata;
  logic [1:0]   a0_axi_rresp;
  logic         a0_axi_rvalid;
  logic         a0_axi_rready;
  logic         a0_cfg_phase;
  logic         a0_status_irq;
  logic         a0_status_link_up;

  logic [19:0]  a1_scan_in = '0;
  logic [19:0]  a1_scan_out;
  logic         a1_rx_clk;
  logic         a1_rx_rst_n;
  logic         a1_rx_valid;
  logic [263:0] a1_rx_data;
  logic [127:0] a1_pkt_data;
  logic         a1_pkt_valid;
  logic         a1_pkt_first;
  logic         a1_pkt_last;
  logic [3:0]   a1_pkt_bytes;
  logic         a1_pkt_ready;
  logic         a1_cfg_rst_n;
  logic [11:0]  a1_axi_awaddr;
  logic         a1_axi_awvalid;
  logic         a1_axi_awready;
  logic [31:0]  a1_axi_wdata;
  logic [3:0]   a1_axi_wstrb;
  logic         a1_axi_wvalid;
  logic         a1_axi_wready;
  logic [1:0]   a1_axi_bresp;
  logic         a1_axi_bvalid;
  logic         a1_axi_bready;
  logic [11:0]  a1_axi_araddr;
  logic         a1_axi_arvalid;
  logic         a1_axi_arready;
  logic [31:0]  a1_axi_rdata;
  logic [1:0]   a1_axi_rresp;
  logic         a1_axi_rvalid;
  logic         a1_axi_rready;
  logic         a1_cfg_phase;
  logic         a1_status_irq;
  logic         a1_status_link_up;

  bit scan_clock_enable = 0;

  initial begin
    forever begin
      wait (scan_clock_enable);
      #(5ns) scan_clk = 1'b1;
      #(5ns) scan_clk = 1'b0;
    end
  end

  dpin_pair dut (.*);

  // ==========================================================================
  // Agents
  // ==========================================================================

  tb_adapter_agent agent0 (
    .copy_index     (0),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (scan_clk),
    .rx_clk         (a0_rx_clk),
    .rx_rst_n       (a0_rx_rst_n),
    .rx_valid       (a0_rx_valid),
    .rx_data        (a0_rx_data),
    .pkt_data       (a0_pkt_data),
    .pkt_valid      (a0_pkt_valid),
    .pkt_first      (a0_pkt_first),
    .pkt_last       (a0_pkt_last),
    .pkt_bytes      (a0_pkt_bytes),
    .pkt_ready      (a0_pkt_ready),
    .cfg_rst_n      (a0_cfg_rst_n),
    .axi_awaddr     (a0_axi_awaddr),
    .axi_awvalid    (a0_axi_awvalid),
    .axi_awready    (a0_axi_awready),
    .axi_wdata      (a0_axi_wdata),
    .axi_wstrb      (a0_axi_wstrb),
    .axi_wvalid     (a0_axi_wvalid),
    .axi_wready     (a0_axi_wready),
    .axi_bresp      (a0_axi_bresp),
    .axi_bvalid     (a0_axi_bvalid),
    .axi_bready     (a0_axi_bready),
    .axi_araddr     (a0_axi_araddr),
    .axi_arvalid    (a0_axi_arvalid),
    .axi_arready    (a0_axi_arready),
    .axi_rdata      (a0_axi_rdata),
    .axi_rresp      (a0_axi_rresp),
    .axi_rvalid     (a0_axi_rvalid),
    .axi_rready     (a0_axi_rready),
    .cfg_phase      (a0_cfg_phase),
    .status_irq     (a0_status_irq),
    .status_link_up (a0_status_link_up)
  );

  tb_adapter_agent agent1 (
    .copy_index     (1),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (scan_clk),
    .rx_clk         (a1_rx_clk),
    .rx_rst_n       (a1_rx_rst_n),
    .rx_valid       (a1_rx_valid),
    .rx_data        (a1_rx_data),
    .pkt_data       (a1_pkt_data),
    .pkt_valid      (a1_pkt_valid),
    .pkt_first      (a1_pkt_first),
    .pkt_last       (a1_pkt_last),
    .pkt_bytes      (a1_pkt_bytes),
    .pkt_ready      (a1_pkt_ready),
    .cfg_rst_n      (a1_cfg_rst_n),
    .axi_awaddr     (a1_axi_awaddr),
    .axi_awvalid    (a1_axi_awvalid),
    .axi_awready    (a1_axi_awready),
    .axi_wdata      (a1_axi_wdata),
    .axi_wstrb      (a1_axi_wstrb),
    .axi_wvalid     (a1_axi_wvalid),
    .axi_wready     (a1_axi_wready),
    .axi_bresp      (a1_axi_bresp),
    .axi_bvalid     (a1_axi_bvalid),
    .axi_bready     (a1_axi_bready),
    .axi_araddr     (a1_axi_araddr),
    .axi_arvalid    (a1_axi_arvalid),
    .axi_arready    (a1_axi_arready),
    .axi_rdata      (a1_axi_rdata),
    .axi_rresp      (a1_axi_rresp),
    .axi_rvalid     (a1_axi_rvalid),
    .axi_rready     (a1_axi_rready),
    .cfg_phase      (a1_cfg_phase),
    .status_irq     (a1_status_irq),
    .status_link_up (a1_status_link_up)
  );

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Resets change 0.1 ns after a core negedge, away from every sampling edge
  task automatic after_negedge();
    @(negedge core_clk);
    #(0.1ns);
  endtask

  task automatic wait_agents();
    wait (agent0.commands_done == agent0.commands_posted && agent1.commands_done == agent1.commands_posted);
  endtask

  task automatic both(command_e step, int argument0 = 0, int argument1 = 0, string label = "");
    agent0.post(step, argument0, argument1, label);
    agent1.post(step, argument0, argument1, label);
    wait_agents();
  endtask

  task automatic each(command_e step, int argument0, int argument1, string label0, string label1);
    agent0.post(step, argument0, 0, label0);
    agent1.post(step, argument1, 0, label1);
    wait_agents();
  endtask

  // The first core cycle after a core reset carries an AXI access on both
  // copies and pkt_ready high. A release parity of 0 or 1 places the first
  // core edge after the release on an even or odd edge count.
  task automatic core_reset_event(int cycles, bit cfg_copy0 = 0, bit cfg_copy1 = 0, int release_parity = -1);
    both(CMD_SETTLE);
    after_negedge();
    agent0.core_reset_applied();
    agent1.core_reset_applied();
    if (cfg_copy0) agent0.cfg_reset_applied(1);
    if (cfg_copy1) agent1.cfg_reset_applied(1);
    core_rst_n = 1'b0;
    if (cfg_copy0) agent0.set_cfg_reset(1'b0);
    if (cfg_copy1) agent1.set_cfg_reset(1'b0);

    if (cycles == 0) begin
      #(0.3ns);
      core_rst_n = 1'b1;
      both(CMD_FIRST_CYCLE, 0);
    end
    else begin
      @(negedge core_clk);
      agent0.post(CMD_FIRST_CYCLE, int'(cfg_copy0));
      agent1.post(CMD_FIRST_CYCLE, int'(cfg_copy1));
      wait_cycles(cycles);
      if (release_parity >= 0 && int'((agent0.core_edges + 1) % 2) != release_parity) wait_cycles(1);
      #(0.1ns);
      core_rst_n = 1'b1;
      agent0.set_cfg_reset(1'b1);
      agent1.set_cfg_reset(1'b1);
      wait_agents();
    end

    agent0.post(CMD_RECOVER, int'(cfg_copy0), 0, "core reset");
    agent1.post(CMD_RECOVER, int'(cfg_copy1), 0, "core reset");
    wait_agents();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    both(CMD_BRING_UP);
    agent0.set_link_style(30, 5, 2);
    agent1.set_link_style(20, 3, 3);
    agent0.set_ready(READY_RANDOM, 96);
    agent1.set_ready(READY_RANDOM, 94);
    both(CMD_TRAFFIC, 150);
    both(CMD_FINISH, 0, 0, "workload");
  endtask

  // Every clock but scan_clk is stopped before the multiplexers switch
  task automatic run_scan_clock();
    both(CMD_TEST_MODE);
    core_rst_n = 1'b0;
    wait_cycles(4);
    core_clock_enable = 0;
    wait (core_clk === 1'b0);
    #(1ns);
    test_mode = 1'b1;
    scan_en   = 1'b0;
    #(1ns);
    scan_clock_enable = 1;
    repeat (8) @(negedge scan_clk);
    #(0.1ns);
    core_rst_n = 1'b1;
    repeat (2) @(negedge scan_clk);
    both(CMD_SCAN_ACCESS);
    repeat (4) @(negedge scan_clk);
    scan_clock_enable = 0;
  endtask

  task automatic run_saturation();
    real in_figure;
    real out_figure;
    both(CMD_BRING_UP_SINGLE);
    both(CMD_SATURATE_INPUT, 80, period_ps);
    both(CMD_SATURATE_OUTPUT, 18);
    in_figure  = (agent0.in_figure < agent1.in_figure) ? agent0.in_figure : agent1.in_figure;
    out_figure = (agent0.out_figure < agent1.out_figure) ? agent0.out_figure : agent1.out_figure;
    $display("FIGURE in_bytes_per_cycle %0.3f", in_figure);
    $display("FIGURE out_bytes_per_cycle %0.3f", out_figure);
    if (in_figure < 16.0 || out_figure < 16.0) begin
      fail($sformatf("throughput below 16 bytes per cycle (in %0.3f %0.3f, out %0.3f %0.3f)",
                     agent0.in_figure, agent1.in_figure, agent0.out_figure, agent1.out_figure));
    end
    both(CMD_FINISH, 0, 0, "saturation");
    run_scan_clock();
  endtask

  task automatic run_reset_rx();
    both(CMD_BRING_UP);
    agent0.set_ready(READY_RANDOM, 80);
    agent1.set_ready(READY_BURSTS, 0);
    both(CMD_TRAFFIC, 30);
    each(CMD_RX_RESET, 0, 2, "rx reset with rx_clk stopped", "rx reset shorter than a cycle");
    both(CMD_TRAFFIC, 30);
    each(CMD_RX_RESET, 1, 0, "rx reset of one cycle", "rx reset with rx_clk stopped");
    both(CMD_TRAFFIC, 30);
    both(CMD_FINISH, 0, 0, "reset_rx");
  endtask

  task automatic run_reset_core();
    both(CMD_BRING_UP);
    agent0.set_ready(READY_RANDOM, 80);
    agent1.set_ready(READY_BURSTS, 0);
    both(CMD_TRAFFIC, 30);
    core_reset_event(20);
    both(CMD_TRAFFIC, 30);
    core_reset_event(1);
    both(CMD_TRAFFIC, 30);
    core_reset_event(0);
    both(CMD_TRAFFIC, 30);
    both(CMD_FINISH, 0, 0, "reset_core");
  endtask

  task automatic run_reset_cfg();
    both(CMD_BRING_UP);
    agent0.set_ready(READY_BURSTS, 0);
    agent1.set_ready(READY_RANDOM, 80);
    both(CMD_TRAFFIC, 30);
    each(CMD_CFG_RESET, 20, 1, "cfg reset", "cfg reset of one cycle");
    both(CMD_TRAFFIC, 30);
    each(CMD_CFG_RESET, 1, 20, "cfg reset of one cycle", "cfg reset");
    both(CMD_TRAFFIC, 30);
    both(CMD_FINISH, 0, 0, "reset_cfg");
  endtask

  task automatic run_reset_both();
    both(CMD_BRING_UP);
    agent0.set_ready(READY_RANDOM, 80);
    agent1.set_ready(READY_RANDOM, 85);
    both(CMD_TRAFFIC, 30);

    // Each copy sees joint releases on edges of both parities, so that a
    // divider that ignores its reset cannot match the phase every time.
    core_reset_event(30, 1, 1, 0);
    both(CMD_TRAFFIC, 30);
    core_reset_event(25, 1, 0, 1);
    both(CMD_TRAFFIC, 30);
    core_reset_event(20, 0, 1, 1);
    both(CMD_TRAFFIC, 30);
    both(CMD_FINISH, 0, 0, "reset_both");
  endtask

  task automatic run_streams();
    both(CMD_BRING_UP);
    both(CMD_STREAMS);
    both(CMD_FINISH, 0, 0, "streams");
  endtask

  task automatic run_swap();
    both(CMD_BRING_UP);
    both(CMD_SWAP);
    core_reset_event(12);
    both(CMD_TRAFFIC, 12);
    both(CMD_CHECK_ACTIVE, 0, 0, "swap after core reset");
    both(CMD_FINISH, 0, 0, "swap");
  endtask

  task automatic run_errors();
    both(CMD_BRING_UP);
    both(CMD_ERRORS);
  endtask

  task automatic run_ready_toggle();
    both(CMD_BRING_UP);
    agent0.set_ready(READY_TOGGLE, 0);
    agent1.set_ready(READY_RANDOM, 50);
    both(CMD_TRAFFIC, 40);
    agent0.set_ready(READY_RANDOM, 35);
    agent1.set_ready(READY_TOGGLE, 0);
    both(CMD_TRAFFIC, 40);
    agent0.set_ready(READY_BURSTS, 0);
    agent1.set_ready(READY_BURSTS, 0);
    both(CMD_TRAFFIC, 40);
    both(CMD_FINISH, 0, 0, "ready_toggle");
  endtask

  // Sustained traffic with every stream or stream 0 alone enabled, and the
  // same time-slot table in both cases. The power window lies well inside
  // the traffic, and the run fails if the link falls idle before it ends.
  bit power_window = 0;

  task automatic run_power();
    int  streams;
    int  window_cycles;
    int  mtps;
    real window_start;
    if (!$value$plusargs("power_streams=%d", streams)) streams = 4;
    if (!$value$plusargs("power_cycles=%d", window_cycles)) window_cycles = 2000;
    if (!$value$plusargs("power_mtps=%d", mtps)) mtps = 60 + window_cycles / 20;
    if (streams != 1 && streams != 4) fail($sformatf("power_streams must be 1 or 4, not %0d", streams));

    both(CMD_BRING_UP, (streams == 1) ? 1 : 15);
    agent0.set_ready(READY_HIGH, 0);
    agent1.set_ready(READY_HIGH, 0);
    agent0.post(CMD_TRAFFIC, mtps);
    agent1.post(CMD_TRAFFIC, mtps);

    wait_cycles(600);
    window_start = $realtime;
    power_window = 1;
    wait_cycles(window_cycles);
    power_window = 0;
    $display("POWER window %0.3f %0.3f ns, %0d streams", window_start, $realtime, streams);
    if (agent0.rx_queue.size() == 0 || agent1.rx_queue.size() == 0)
      fail("link traffic ended inside the power window");

    wait_agents();
    both(CMD_FINISH, 0, 0, "power");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int rx_period;
    int run_seed;

    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;

    run_seed = 0;
    for (int index = 0; index < test_name.len(); index++) run_seed = run_seed * 31 + int'(test_name[index]);
    agent0.seed_run(run_seed);
    agent1.seed_run(run_seed + 1);

    // rx_clk at UHBR20, at twice the core period for saturation, and at
    // the lowest rate where pkt_ready toggles
    rx_period = 3300;
    if (test_name == "saturation") rx_period = 0;
    if (test_name == "ready_toggle") rx_period = 6600;

    period_ps = int'(period_ns * 1000.0);
    if (rx_period == 0) rx_period = 2 * period_ps;
    $display("BENCH run %s, core_clk %0d ps, rx_clk %0d ps", test_name, period_ps, rx_period);

    // all resets asserted for a while with every clock running
    agent0.post(CMD_START_CLOCK, rx_period, 700);
    agent1.post(CMD_START_CLOCK, rx_period, 1900);
    wait_agents();
    wait_cycles(40);
    after_negedge();
    core_rst_n = 1'b1;
    agent0.set_cfg_reset(1'b1);
    agent1.set_cfg_reset(1'b1);
    both(CMD_RELEASE_RX);
    wait_cycles(30);

    case (test_name)
      "workload":     run_workload();
      "saturation":   run_saturation();
      "reset_rx":     run_reset_rx();
      "reset_core":   run_reset_core();
      "reset_cfg":    run_reset_cfg();
      "reset_both":   run_reset_both();
      "streams":      run_streams();
      "swap":         run_swap();
      "errors":       run_errors();
      "ready_toggle": run_ready_toggle();
      "power":        run_power();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase

    if (core_clock_enable) wait_cycles(20);
    run_complete = 1;
    $finish;
  end

  // Watchdog
  initial begin
    #(120us);
    fail("watchdog expired");
    $finish;
  end

  // The verdict comes after the simulator's own $finish line
  final begin
    if (run_complete && error_count == 0) $display("BENCH PASS");
    else if (run_complete) $display("BENCH FAIL with %0d errors", error_count);
    else $display("BENCH FAIL with %0d errors, run not complete", error_count);
  end

endmodule
