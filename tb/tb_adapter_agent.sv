// ============================================================================
// tb_adapter_agent.sv : PHY, AXI and transport agent for one copy
// ============================================================================

`timescale 1ns/1ps

module tb_adapter_agent
  import tb_dpin_pkg::*;
  import dpin_model_pkg::*;
(
  input  int           copy_index,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_clk,

  output logic         rx_clk,
  output logic         rx_rst_n,
  output logic         rx_valid,
  output logic [263:0] rx_data,

  input  logic [127:0] pkt_data,
  input  logic         pkt_valid,
  input  logic         pkt_first,
  input  logic         pkt_last,
  input  logic [3:0]   pkt_bytes,
  output logic         pkt_ready,

  output logic         cfg_rst_n,
  output logic [11:0]  axi_awaddr,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [31:0]  axi_wdata,
  output logic [3:0]   axi_wstrb,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [11:0]  axi_araddr,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [31:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  input  logic         cfg_phase,
  input  logic         status_irq,
  input  logic         status_link_up
);

  // ==========================================================================
  // Agent state
  // ==========================================================================

  string         name;
  dpin_model     model;
  lane_scrambler scrambler [4];
  tb_random      data_random;
  tb_random      phy_random;
  tb_random      ready_random;
  tb_random      axi_random;

  // Stream configuration as written
  logic [3:0]    enable_bits;
  logic [10:0]   config_hop [STREAM_COUNT];
  int            config_length [STREAM_COUNT];
  int            work_length [STREAM_COUNT];
  int            hop_owner [int];
  int            hop_serial;
  logic [2:0]    table_next [64];

  // Expected register state
  logic [11:0]   irq_enable;
  logic [11:0]   irq_expect;
  logic [11:0]   irq_unknown;
  int            lock_expect;
  logic [3:0]    lanes_expect;
  int            packets_received [STREAM_COUNT];
  int            overflow_expect [STREAM_COUNT];

  // Traffic
  bit            model_attached;
  bit            encoded_mode;
  bit            random_act;
  int            mtp_number;
  int            fill_permille;
  int            reset_permille;

  initial begin
    model        = new(STREAM_COUNT);
    for (int lane = 0; lane < 4; lane++) begin
      scrambler[lane] = new(lane);
    end
    enable_bits    = '0;
    irq_enable     = '0;
    irq_expect     = '0;
    irq_unknown    = '0;
    lock_expect    = 0;
    lanes_expect   = '0;
    hop_serial     = 0;
    model_attached = 1;
    encoded_mode   = 0;
    random_act     = 1;
    mtp_number     = 0;
    fill_permille  = 0;
    reset_permille = 0;
    for (int s = 0; s < STREAM_COUNT; s++) begin
      config_hop[s]       = '0;
      config_length[s]    = DEFAULT_LENGTH;
      work_length[s]      = DEFAULT_LENGTH;
      packets_received[s] = 0;
      overflow_expect[s]  = 0;
    end
  end

  // Seeds differ per run so that every test sees its own data
  function automatic void seed_run(int run_seed);
    name         = $sformatf("copy %0d", copy_index);
    axi_random   = new(32'h6C07_8965 ^ (32'(copy_index) * 32'h1656_67B1));
    data_random  = new(32'h9E37_79B9 ^ (32'(copy_index) * 32'h85EB_CA6B) ^ 32'(run_seed));
    phy_random   = new(32'h7F4A_7C15 ^ (32'(copy_index) * 32'hC2B2_AE35) ^ (32'(run_seed) << 7));
    ready_random = new(32'h2545_F491 ^ (32'(copy_index) * 32'h27D4_EB2F) ^ (32'(run_seed) << 13));
  endfunction

  // ==========================================================================
  // Receive clock
  // ==========================================================================

  int rx_period_ps = 3300;
  bit rx_clock_enable = 0;

  initial begin
    rx_clk = 1'b0;
    forever begin
      wait (rx_clock_enable);
      /* verilator lint_off ZERODLY */
      #((rx_period_ps / 2) * 1ps) rx_clk = 1'b1;
      #((rx_period_ps - rx_period_ps / 2) * 1ps) rx_clk = 1'b0;
      /* verilator lint_on ZERODLY */
    end
  end

  // ==========================================================================
  // PHY driver
  // ==========================================================================

  typedef enum int {PHY_NORMAL, PHY_QUIET, PHY_GARBAGE} phy_mode_e;

  typedef struct {
    bit           is_word;
    bit           go_quiet;
    logic [263:0] data;
  } rx_cycle_t;

  rx_cycle_t rx_queue [$];
  phy_mode_e phy_mode = PHY_GARBAGE;
  int        gap_percent = 0;

  // Saturation window
  bit        word_timing_on = 0;
  int        timed_words = 0;
  realtime   first_word_time;
  realtime   last_word_time;

  initial begin
    rx_rst_n = 1'b0;
    rx_valid = 1'b0;
    rx_data  = '0;
  end

  function automatic logic [263:0] random_cycle();
    logic [263:0] value;
    value[63:0]    = phy_random.next64();
    value[127:64]  = phy_random.next64();
    value[191:128] = phy_random.next64();
    value[255:192] = phy_random.next64();
    value[263:256] = 8'(phy_random.next());
    return value;
  endfunction

  function automatic logic [65:0] control_half(logic [7:0] code);
    logic [63:0] payload;
    payload      = phy_random.next64();
    payload[7:0] = code;
    return {payload, 2'b10};
  endfunction

  // Reserved types count as fill, so some fill carries one
  function automatic logic [7:0] fill_code();
    logic [7:0] code;
    code = CODE_FILL;
    if (phy_random.below(8) == 0) begin
      code = 8'(phy_random.next());
      if (code == CODE_SCRAMBLER_RESET) code = 8'h00;
    end
    return code;
  endfunction

  function automatic logic [263:0] fill_cycle();
    logic [263:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      value[66*lane +: 66] = control_half(fill_code());
    end
    return value;
  endfunction

  always @(negedge rx_clk) begin
    rx_cycle_t cycle;
    if (phy_mode == PHY_GARBAGE) begin
      rx_valid <= 1'(phy_random.next());
      rx_data  <= random_cycle();
    end
    else if (phy_mode == PHY_QUIET || (gap_percent > 0 && phy_random.below(100) < gap_percent)) begin
      rx_valid <= 1'b0;
      rx_data  <= random_cycle();
    end
    else if (rx_queue.size() > 0 && rx_queue[0].go_quiet) begin
      cycle = rx_queue.pop_front();
      phy_mode = PHY_QUIET;
      rx_valid <= 1'b0;
      rx_data  <= random_cycle();
    end
    else if (rx_queue.size() > 0) begin
      cycle = rx_queue.pop_front();
      rx_valid <= 1'b1;
      rx_data  <= cycle.data;
      if (cycle.is_word && word_timing_on) begin
        if (timed_words == 0) first_word_time = $realtime;
        last_word_time = $realtime;
        timed_words++;
      end
    end
    else begin
      rx_valid <= 1'b1;
      rx_data  <= fill_cycle();
    end
  end

  // ==========================================================================
  // Link stimulus
  // ==========================================================================

  function automatic void enqueue(bit is_word, logic [263:0] data);
    rx_cycle_t cycle;
    cycle.is_word  = is_word;
    cycle.go_quiet = 0;
    cycle.data     = data;
    rx_queue.push_back(cycle);
  endfunction

  // The PHY falls silent exactly after the cycles queued before this
  task automatic go_quiet();
    rx_cycle_t cycle;
    cycle.is_word  = 0;
    cycle.go_quiet = 1;
    cycle.data     = '0;
    rx_queue.push_back(cycle);
    while (phy_mode != PHY_QUIET) @(negedge core_clk);
  endtask

  function automatic void enqueue_fill(int count);
    repeat (count) enqueue(0, fill_cycle());
  endfunction

  function automatic void enqueue_scrambler_reset();
    logic [263:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      value[66*lane +: 66] = control_half(CODE_SCRAMBLER_RESET);
      scrambler[lane].reset();
    end
    enqueue(0, value);
  endfunction

  // Invalid sync headers on the lanes of the mask, fill on the others
  function automatic void enqueue_bad_headers(logic [3:0] lanes);
    logic [263:0] value;
    logic [63:0]  payload;
    value = fill_cycle();
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        payload = phy_random.next64();
        value[66*lane +: 66] = {payload, (phy_random.below(2) == 0) ? 2'b11 : 2'b00};
      end
    end
    enqueue(0, value);
  endfunction

  function automatic void note_framing(int framing_before);
    if (model.framing_errors() != framing_before) irq_expect[IRQ_FRAMING] = 1'b1;
  endfunction

  // Data on the lanes of the mask and fill on the others
  function automatic void enqueue_mixed(logic [3:0] data_lanes);
    logic [263:0] value;
    logic [63:0]  plain;
    int           framing_before;
    for (int lane = 0; lane < 4; lane++) begin
      if (data_lanes[lane]) begin
        plain = data_random.next64();
        value[66*lane +: 66] = {plain ^ scrambler[lane].next_key(), 2'b01};
      end
      else begin
        value[66*lane +: 66] = control_half(fill_code());
      end
    end
    enqueue(0, value);
    framing_before = model.framing_errors();
    if (model_attached) model.push_mixed_word();
    note_framing(framing_before);
  endfunction

  function automatic void enqueue_word(logic [255:0] plain);
    logic [263:0] value;
    int           framing_before;
    for (int lane = 0; lane < 4; lane++) begin
      value[66*lane +: 66] = {plain[64*lane +: 64] ^ scrambler[lane].next_key(), 2'b01};
    end
    enqueue(1, value);
    framing_before = model.framing_errors();
    if (model_attached) model.push_word(plain);
    note_framing(framing_before);
  endfunction

  // Link words that the FIFO will drop, so the model never sees them. The
  // descramblers still advance on them.
  function automatic void enqueue_lost_words(int count);
    logic [263:0] value;
    repeat (count) begin
      for (int lane = 0; lane < 4; lane++) begin
        value[66*lane +: 66] = {data_random.next64() ^ scrambler[lane].next_key(), 2'b01};
      end
      enqueue(1, value);
    end
  endfunction

  function automatic logic [31:0] encode_slot(logic [1:0] stream, int mtp, int slot);
    logic [7:0] byte0;
    logic [7:0] byte1;
    logic [7:0] byte2;
    logic [7:0] byte3;
    logic [5:0] position;
    logic [14:0] number;
    position = 6'(slot);
    number   = 15'(mtp);
    byte0    = {1'b0, stream, position[4:0]};
    byte1    = {position[5], number[6:0]};
    byte2    = number[14:7];
    byte3    = byte0 ^ byte1 ^ byte2 ^ 8'hA5;
    return {byte3, byte2, byte1, byte0};
  endfunction

  // Lane n's byte of the slot in bits 8n+7:8n. The lane 0 byte of slot 0 of
  // every word is kept off the header code so that the MTP search never
  // locks inside an MTP.
  function automatic logic [31:0] slot_content(int slot);
    logic [31:0] value;
    logic [2:0]  entry;
    value = data_random.next();
    if (encoded_mode) begin
      entry = model.active_entry(slot);
      if (entry[2] && slot != 0) value = encode_slot(entry[1:0], mtp_number, slot);
      else value[7] = 1'b0;
    end
    else if (value[7:0] == CODE_MTP_HEADER) begin
      value[7:0] = 8'h5C;
    end
    return value;
  endfunction

  function automatic void maybe_insert_control();
    if (fill_permille > 0 && phy_random.below(1000) < fill_permille) enqueue_fill(1 + phy_random.below(3));
    if (reset_permille > 0 && phy_random.below(1000) < reset_permille) enqueue_scrambler_reset();
  endfunction

  function automatic void enqueue_mtp(bit act, bit bad_code = 0);
    logic [255:0] plain;
    logic [31:0]  slot_value;
    for (int word_index = 0; word_index < 8; word_index++) begin
      if (word_index > 0) maybe_insert_control();
      for (int position = 0; position < 8; position++) begin
        slot_value = slot_content(8*word_index + position);
        for (int lane = 0; lane < 4; lane++) begin
          plain[64*lane + 8*position +: 8] = slot_value[8*lane +: 8];
        end
      end
      if (word_index == 0) begin
        plain[7:0] = bad_code ? (8'h3A ^ (8'(data_random.next()) & 8'h7F)) : CODE_MTP_HEADER;
        plain[64]  = act;
        if (model_attached && !bad_code && (model.load_pending() || (model.swap_armed() && act))) begin
          irq_expect[IRQ_SWAP_DONE] = 1'b1;
        end
      end
      enqueue_word(plain);
    end
    mtp_number++;
  endfunction

  // ACT is set at random only while no swap is armed
  function automatic void enqueue_traffic(int count);
    bit act;
    for (int index = 0; index < count; index++) begin
      act = random_act && !model.swap_armed() && (data_random.below(5) == 0);
      enqueue_mtp(act);
    end
  endfunction

  task automatic wait_sent();
    while (rx_queue.size() > 0) @(negedge core_clk);
    repeat (2) @(negedge rx_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // The FIFO and the pipeline are empty once this returns
  task automatic settle();
    wait_sent();
    wait_cycles(150);
  endtask

  // ==========================================================================
  // Core cycle bookkeeping and cfg_clk edges
  // ==========================================================================

  longint core_cycle = 0;
  int     core_release_cycles = 0;
  int     core_low_cycles = 0;
  bit     core_hold = 0;
  int     steady_cycles = 0;
  bit     long_core_reset = 0;

  // cfg_clk is only seen through cfg_phase, so the bench keeps its own
  // estimate. It free-runs through core resets, when cfg_phase is not
  // driven, and follows cfg_phase again once the top has left reset.
  logic   phase_estimate = 1'b0;
  logic   next_is_edge = 1'b0;
  logic   last_was_edge = 1'b0;
  bit     divider_reset = 1;
  bit     cfg_low_before = 1;

  logic   bready_at_edge = 1'b0;
  logic   rready_at_edge = 1'b0;

  always @(posedge core_clk) begin
    last_was_edge  <= next_is_edge;
    bready_at_edge <= axi_bready;
    rready_at_edge <= axi_rready;
  end

  function automatic void track_cfg_phase();
    if (!core_rst_n && !cfg_rst_n) divider_reset = 1;
    if (!core_rst_n || core_hold) steady_cycles = 0;
    else if (steady_cycles < 1000000) steady_cycles++;
    if (steady_cycles < 4) begin
      phase_estimate = !phase_estimate;
    end
    else if (steady_cycles < 12) begin
      if (divider_reset) phase_estimate = cfg_phase;
      else phase_estimate = !phase_estimate;
    end
    else begin
      if (cfg_phase !== !phase_estimate && !divider_reset) begin
        fail($sformatf("%s: cfg_phase is %b where the cfg_clk divider gives %b", name, cfg_phase, !phase_estimate));
      end
      phase_estimate = cfg_phase;
      divider_reset  = 0;
    end
    next_is_edge = phase_estimate;
  endfunction

  // ==========================================================================
  // cfg_phase in and after reset
  // ==========================================================================

  longint core_edges = 0;
  bit     divider_held = 0;
  longint release_edge = -1;
  bit     reset_phase_failed = 0;

  // Both resets are sampled at core edges. release_edge is the first edge
  // after a joint release, where cfg_clk falls.
  always @(posedge core_clk) begin
    core_edges++;
    if (!core_rst_n && !cfg_rst_n) begin
      divider_held = 1;
      release_edge = -1;
    end
    else if (divider_held) begin
      divider_held = 0;
      if (core_rst_n && cfg_rst_n) release_edge = core_edges;
    end
  end

  // The top's reset takes hold within 4 cycles of core_rst_n and ends about
  // 5 cycles after it, so both checks keep clear of those cycles.
  function automatic void check_reset_phase();
    longint since;
    if (core_low_cycles <= 4) reset_phase_failed = 0;
    else if (cfg_phase !== 1'b0 && !reset_phase_failed) begin
      fail($sformatf("%s: cfg_phase is %b during core_rst_n", name, cfg_phase));
      reset_phase_failed = 1;
    end

    if (release_edge < 0) return;
    since = core_edges - release_edge;
    if (since >= 7 && cfg_phase !== 1'(since % 2 == 0)) begin
      fail($sformatf("%s: cfg_phase is %b %0d cycles after both resets were released", name, cfg_phase, since));
      release_edge = -1;
    end
    if (since >= 16) release_edge = -1;
  endfunction

  // ==========================================================================
  // AXI output checks
  // ==========================================================================

  logic [40:0] axi_before;
  int          axi_timing_errors = 0;
  logic        axi_before_valid = 0;

  function automatic void check_axi_outputs();
    logic [40:0] axi_now;
    bit          stable;
    axi_now = {axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready, axi_rdata, axi_rresp, axi_rvalid};
    stable  = cfg_rst_n && !cfg_low_before && !divider_reset;

    // ready and valid fall at once in reset
    if (!cfg_rst_n && cfg_low_before) begin
      if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid) begin
        fail($sformatf("%s: AXI ready or valid high during cfg_rst_n", name));
      end
    end

    if (stable && axi_before_valid) begin
      if ($isunknown(axi_now)) begin
        fail($sformatf("%s: AXI outputs unknown (%h)", name, axi_now));
      end
      if (axi_now !== axi_before && !last_was_edge) begin
        axi_timing_errors++;
        if (axi_timing_errors == 1) begin
          fail($sformatf("%s: AXI outputs changed between cfg_clk edges as cfg_phase marks them (%h to %h), further cases counted",
                         name, axi_before, axi_now));
        end
      end

      // held responses
      if (axi_before[36] && !bready_at_edge && !(axi_bvalid && axi_bresp == axi_before[38:37])) begin
        fail($sformatf("%s: write response dropped or changed framing_before bready", name));
      end
      if (axi_before[0] && !rready_at_edge && !(axi_rvalid && {axi_rdata, axi_rresp} == axi_before[34:1])) begin
        fail($sformatf("%s: read response dropped or changed framing_before rready", name));
      end
    end

    axi_before       = axi_now;
    axi_before_valid = stable;
  endfunction

  // ==========================================================================
  // Transport monitor
  // ==========================================================================

  ready_mode_e ready_mode = READY_HIGH;
  int          ready_percent = 50;
  int          burst_left = 0;
  bit          burst_level = 0;

  logic         valid_before = 0;
  logic         ready_before = 0;
  logic [133:0] beat_before;

  bit           in_packet = 0;
  byte unsigned packet_bytes [$];
  int           beats_in_packet;
  longint       last_beat_cycle = 0;

  // Output throughput window
  bit           measure_on = 0;
  int           measure_target = 0;
  int           measure_packets = 0;
  longint       measure_bytes = 0;
  longint       measure_first = -1;
  longint       measure_last = -1;

  initial begin
    pkt_ready = 1'b0;
  end

  function automatic logic next_ready();
    case (ready_mode)
      READY_HIGH:   return 1'b1;
      READY_LOW:    return 1'b0;
      READY_TOGGLE: return !pkt_ready;
      READY_RANDOM: return ready_random.below(100) < ready_percent;
      default: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left  = 1 + ready_random.below(burst_level ? 40 : 12);
        end
        burst_left--;
        return burst_level;
      end
    endcase
  endfunction

  always @(negedge core_clk) begin
    logic         ready_now;
    logic [133:0] beat_now;
    bit           checks_on;

    core_cycle++;
    if (!core_rst_n) begin
      core_low_cycles++;
      core_release_cycles = 0;
    end
    else begin
      core_low_cycles = 0;
      if (core_release_cycles < 1000000) core_release_cycles++;
    end

    track_cfg_phase();
    check_reset_phase();
    check_axi_outputs();
    cfg_low_before = !cfg_rst_n;

    ready_now = next_ready();
    beat_now  = {pkt_data, pkt_first, pkt_last, pkt_bytes};
    checks_on = core_rst_n && !core_hold && core_release_cycles > 1;

    // valid and ready rules of the transport port. After a core reset of
    // several cycles nothing can be offered until traffic resumes.
    if (core_low_cycles > 6) long_core_reset = 1;
    if (core_low_cycles > 6 && pkt_valid !== 1'b0) begin
      fail($sformatf("%s: pkt_valid is %b during core_rst_n", name, pkt_valid));
    end
    if (core_hold && long_core_reset && core_rst_n && pkt_valid !== 1'b0) begin
      fail($sformatf("%s: pkt_valid is %b just after core reset", name, pkt_valid));
    end
    if (!core_hold && core_rst_n) long_core_reset = 0;
    if (checks_on) begin
      if ($isunknown(pkt_valid) || (pkt_valid && $isunknown(beat_now))) begin
        fail($sformatf("%s: transport port unknown (valid %b beat %h)", name, pkt_valid, beat_now));
      end
      if (valid_before && !ready_before) begin
        if (!pkt_valid) fail($sformatf("%s: pkt_valid fell framing_before its beat moved", name));
        else if (beat_now !== beat_before) fail($sformatf("%s: beat changed while pkt_ready was low", name));
      end
      if (pkt_valid && ready_now) take_beat(pkt_data, pkt_first, pkt_last, pkt_bytes);
    end
    else begin
      in_packet = 0;
    end

    pkt_ready    = ready_now;
    valid_before = checks_on && pkt_valid;
    ready_before = ready_now;
    beat_before  = beat_now;
  end

  // ==========================================================================
  // Packet checks
  // ==========================================================================

  // The packet buffer fills its 16 descriptors in turn from core reset on,
  // so the n-th packet delivered used descriptor n mod 16
  int          descriptor_next = 0;
  logic [3:0]  descriptor_sizes [16];

  function automatic void clear_descriptor_coverage();
    foreach (descriptor_sizes[index]) descriptor_sizes[index] = '0;
  endfunction

  function automatic void note_descriptor(logic [3:0] bytes_minus_one);
    descriptor_sizes[descriptor_next][bytes_minus_one[3:2]] = 1'b1;
    descriptor_next = (descriptor_next + 1) % 16;
  endfunction

  task automatic report_descriptor_coverage();
    int covered;
    covered = 0;
    foreach (descriptor_sizes[index]) covered += $countones(descriptor_sizes[index]);
    $display("BENCH NOTE %s: %0d of 64 descriptor and last-beat size pairs seen", name, covered);
    if (copy_index == 0 && covered != 64) fail($sformatf("%s: only %0d of 64 descriptor and last-beat size pairs seen", name, covered));
  endtask

  function automatic void take_beat(logic [127:0] data, logic first, logic last, logic [3:0] bytes_minus_one);
    if (first) begin
      if (in_packet) fail($sformatf("%s: pkt_first inside a packet after %0d beats", name, beats_in_packet));
      in_packet       = 1;
      beats_in_packet = 0;
      packet_bytes.delete();
    end
    else if (!in_packet) begin
      fail($sformatf("%s: beat without pkt_first", name));
      return;
    end
    if (!last && bytes_minus_one != 4'd15) begin
      fail($sformatf("%s: beat %0d of a packet has pkt_bytes %0d framing_before the last beat", name, beats_in_packet, bytes_minus_one));
    end
    for (int index = 0; index <= int'(bytes_minus_one); index++) begin
      packet_bytes.push_back(data[8*index +: 8]);
    end
    beats_in_packet++;
    last_beat_cycle = core_cycle;

    if (measure_on) begin
      if (measure_first < 0) measure_first = core_cycle;
      measure_bytes += longint'(bytes_minus_one) + 1;
      if (last) measure_packets++;
      if (measure_packets == measure_target) begin
        measure_last = core_cycle;
        measure_on   = 0;
      end
    end

    if (last) begin
      in_packet = 0;
      note_descriptor(bytes_minus_one);
      check_packet();
    end
  endfunction

  function automatic void check_packet();
    logic [31:0]  header;
    int           length;
    int           stream;
    byte unsigned payload [$];
    dpin_packet   expected;

    if (packet_bytes.size() < 4) begin
      fail($sformatf("%s: packet of %0d bytes has no header", name, packet_bytes.size()));
      return;
    end
    header = {packet_bytes[0], packet_bytes[1], packet_bytes[2], packet_bytes[3]};
    for (int index = 4; index < packet_bytes.size(); index++) payload.push_back(packet_bytes[index]);

    // header fields on their own
    if (header[31:29] != 3'b000 || header[27] != 1'b0) begin
      fail($sformatf("%s: header %08h has reserved PDF or SuppID bits set", name, header));
    end
    if (header[7:0] != hec8(header[31:8])) begin
      fail($sformatf("%s: header %08h has HEC %02h, expected %02h", name, header, header[7:0], hec8(header[31:8])));
    end
    length = (header[15:8] == 8'd0) ? 256 : int'(header[15:8]);
    if (payload.size() != length) begin
      fail($sformatf("%s: header %08h gives length %0d but %0d payload bytes arrived", name, header, length, payload.size()));
    end
    if (!hop_owner.exists(int'(header[26:16]))) begin
      fail($sformatf("%s: packet with unknown HopID %0d (header %08h)", name, header[26:16], header));
      return;
    end
    stream = hop_owner[int'(header[26:16])];
    packets_received[stream]++;

    if (encoded_mode) begin
      check_encoded(stream, header, payload);
      return;
    end

    expected = model.pop(stream);
    if (expected == null) begin
      fail($sformatf("%s: stream %0d sent a packet the model does not expect (header %08h, %0d bytes)", name, stream, header, payload.size()));
      return;
    end
    if (header !== expected.header || payload.size() != expected.payload.size()) begin
      fail($sformatf("%s: stream %0d header %08h with %0d bytes, expected %s", name, stream, header, payload.size(), expected.describe()));
      return;
    end
    foreach (payload[index]) begin
      if (payload[index] != expected.payload[index]) begin
        fail($sformatf("%s: stream %0d packet %0d payload byte %0d is %02h, expected %02h (%s)",
                       name, stream, packets_received[stream], index, payload[index], expected.payload[index], expected.describe()));
        return;
      end
    end
  endfunction

  // A running stream keeps up to three words in its accumulator until the
  // line is complete, so its last packets may wait for more link data. A
  // stopped stream has flushed everything.
  function automatic int held_packets(int s);
    if (encoded_mode || model.stream_stopped(s)) return 0;
    if (work_length[s] < 16) return (12 + work_length[s] - 1) / work_length[s];
    return 1;
  endfunction

  function automatic bit all_delivered();
    bit quiet;
    if (in_packet) return 0;
    quiet = (core_cycle - last_beat_cycle > 300);
    if (encoded_mode) return quiet;
    for (int s = 0; s < STREAM_COUNT; s++) begin
      if (model.pending(s) > held_packets(s)) return 0;
      if (model.pending(s) > 0 && !quiet) return 0;
    end
    return 1;
  endfunction

  task automatic wait_delivered(int limit = 20000);
    int cycles;
    cycles = 0;
    while (!all_delivered()) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: packets still missing after %0d cycles (pending %0d %0d %0d %0d)", name, limit,
                       model.pending(0), model.pending(1), model.pending(2), model.pending(3)));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Encoded payload checks
  // ==========================================================================

  // Each slot of stream s carries its stream, MTP number and slot position,
  // so that drops by overflow can be found without the model.
  int enc_positions [STREAM_COUNT][$];
  int enc_next_mtp [STREAM_COUNT];
  int enc_next_index [STREAM_COUNT];
  int enc_gaps [STREAM_COUNT];
  bit enc_short_seen [STREAM_COUNT];
  bit enc_running [STREAM_COUNT];
  int enc_flags_due = 0;
  int enc_flag_errors = 0;

  // Where the first words after drops fell, by stream
  int          enc_words [STREAM_COUNT];
  int          enc_last_drop [STREAM_COUNT];
  logic [3:0]  enc_drop_positions [STREAM_COUNT];
  logic [63:0] enc_drop_lines [STREAM_COUNT];
  int          enc_single_drops [STREAM_COUNT];
  int          enc_multiple_drops [STREAM_COUNT];
  int          enc_before_start = 0;
  int          enc_after_start = 0;

  function automatic void start_encoded_stream(int s);
    logic [2:0] entry;
    enc_positions[s].delete();
    for (int slot = 1; slot < 64; slot++) begin
      entry = model.active_entry(slot);
      if (entry[2] && int'(entry[1:0]) == s) enc_positions[s].push_back(slot);
    end
    enc_next_mtp[s]   = mtp_number;
    enc_next_index[s] = 0;
    enc_gaps[s]       = 0;
    enc_short_seen[s] = 0;
    enc_running[s]    = 1;
    enc_words[s]      = 0;
    enc_last_drop[s]  = -1;
  endfunction

  function automatic void clear_drop_coverage();
    for (int s = 0; s < STREAM_COUNT; s++) begin
      enc_drop_positions[s] = '0;
      enc_drop_lines[s]     = '0;
      enc_single_drops[s]   = 0;
      enc_multiple_drops[s] = 0;
    end
    enc_before_start = 0;
    enc_after_start  = 0;
    enc_flags_due    = 0;
    enc_flag_errors  = 0;
  endfunction

  // A packet that starts inside a line can share that line with the first
  // word after a drop, either before its start word or at and after it.
  function automatic void note_drop(int s, int word, int distance, int packet_start);
    enc_drop_positions[s][word % 4]   = 1'b1;
    enc_drop_lines[s][(word / 4) % 64] = 1'b1;
    if (distance == 1) enc_single_drops[s]++;
    else enc_multiple_drops[s]++;
    if (word / 4 == packet_start / 4 && packet_start % 4 != 0) enc_after_start++;
    enc_last_drop[s] = word;
  endfunction

  function automatic void check_encoded(int s, logic [31:0] header, byte unsigned payload [$]);
    bit          gap_seen;
    logic [7:0]  byte0;
    logic [7:0]  byte1;
    logic [7:0]  byte2;
    logic [7:0]  byte3;
    int          position;
    int          number;
    int          distance;
    int          gap_offset;

    gap_seen   = 0;
    gap_offset = -1;
    if (enc_short_seen[s]) fail($sformatf("%s: stream %0d sent a packet after its short packet", name, s));
    if (payload.size() > work_length[s]) begin
      fail($sformatf("%s: stream %0d packet of %0d bytes is longer than %0d", name, s, payload.size(), work_length[s]));
    end
    else if (payload.size() < work_length[s]) begin
      enc_short_seen[s] = 1;
    end
    if (enc_positions[s].size() == 0) begin
      fail($sformatf("%s: stream %0d has no slots but sent a packet", name, s));
      return;
    end

    if (enc_last_drop[s] >= 0 && enc_last_drop[s] / 4 == enc_words[s] / 4 && enc_last_drop[s] < enc_words[s]) begin
      enc_before_start++;
    end

    for (int group = 0; group < payload.size() / 4; group++) begin
      byte0    = payload[4*group];
      byte1    = payload[4*group + 1];
      byte2    = payload[4*group + 2];
      byte3    = payload[4*group + 3];
      position = int'({byte1[7], byte0[4:0]});
      number   = int'({byte2, byte1[6:0]});
      if (byte0[7] || byte3 != (byte0 ^ byte1 ^ byte2 ^ 8'hA5) || int'(byte0[6:5]) != s) begin
        fail($sformatf("%s: stream %0d payload word %02h%02h%02h%02h is not one of its slots", name, s, byte3, byte2, byte1, byte0));
        return;
      end
      distance = (number - enc_next_mtp[s]) & 32'h7FFF;
      if (distance == 0 && position == enc_positions[s][enc_next_index[s]]) begin
        // next slot in order
      end
      else if (enc_next_index[s] == 0 && position == enc_positions[s][0] && distance > 0 && distance < 4096) begin
        note_drop(s, enc_words[s] + group, distance, enc_words[s]);
        enc_gaps[s]     += distance;
        enc_next_mtp[s] += distance;
        if (!gap_seen) gap_offset = 4 * group;
        gap_seen         = 1;
      end
      else begin
        fail($sformatf("%s: stream %0d slot %0d of MTP %0d arrived where slot %0d of MTP %0d was due",
                       name, s, position, number, enc_positions[s][enc_next_index[s]], enc_next_mtp[s] & 32'h7FFF));
        return;
      end
      enc_next_index[s]++;
      if (enc_next_index[s] == enc_positions[s].size()) begin
        enc_next_index[s] = 0;
        enc_next_mtp[s]++;
      end
    end

    enc_words[s] += payload.size() / 4;
    if (gap_seen) enc_flags_due++;
    if (header[28] != gap_seen) begin
      enc_flag_errors++;
      if (enc_flag_errors == 1) begin
        fail($sformatf("%s: stream %0d packet %0d has discontinuity flag %b, expected %b, further cases counted",
                       name, s, packets_received[s], header[28], gap_seen));
      end
      else if (enc_flag_errors <= 8) begin
        $display("BENCH NOTE %s: stream %0d packet %0d of %0d bytes has flag %b, first byte after a drop at offset %0d",
                 name, s, packets_received[s], payload.size(), header[28], gap_offset);
      end
    end
  endfunction

  // ==========================================================================
  // AXI master
  // ==========================================================================

  longint write_edge;
  longint read_edge;

  initial begin
    cfg_rst_n   = 1'b0;
    axi_awaddr  = '0;
    axi_awvalid = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_araddr  = '0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
  end

  // The master does not trust cfg_phase, which is itself under test. A
  // ready or valid output changes only at a cfg_clk edge, so a handshake is
  // complete at the first negedge where the output seen high has fallen.
  // The next cfg_clk edge is then at least one core cycle away.
  task automatic perform_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response);
    bit address_seen;
    bit data_seen;
    bit address_done;
    bit data_done;
    int guard;
    int delay;

    axi_awaddr   = address;
    axi_wdata    = data;
    axi_wstrb    = strobe;
    axi_awvalid  = 1'b1;
    axi_wvalid   = 1'b1;
    address_seen = 0;
    data_seen    = 0;
    address_done = 0;
    data_done    = 0;
    guard        = 0;
    response     = 2'bxx;
    while (!(address_done && data_done)) begin
      @(negedge core_clk);
      if (axi_awvalid && axi_wvalid && axi_awready !== axi_wready) begin
        fail($sformatf("%s: axi_awready and axi_wready differ", name));
      end
      if (address_seen && !axi_awready) begin
        address_done = 1;
        axi_awvalid  = 1'b0;
      end
      if (data_seen && !axi_wready) begin
        data_done  = 1;
        axi_wvalid = 1'b0;
      end
      if (axi_awvalid && axi_awready) address_seen = 1;
      if (axi_wvalid && axi_wready) data_seen = 1;
      guard++;
      if (guard > 6000) begin
        fail($sformatf("%s: write to %03h never accepted", name, address));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        return;
      end
    end
    write_edge = core_cycle;

    delay = (axi_random.below(4) == 0) ? 2 + axi_random.below(4) : 0;
    wait_cycles(delay);
    axi_bready = 1'b1;
    guard      = 0;
    while (!axi_bvalid) begin
      @(negedge core_clk);
      guard++;
      if (guard > 200) begin
        fail($sformatf("%s: no write response for %03h", name, address));
        axi_bready = 1'b0;
        return;
      end
    end
    response = axi_bresp;
    while (axi_bvalid) begin
      @(negedge core_clk);
      guard++;
      if (guard > 200) begin
        fail($sformatf("%s: write response for %03h never taken", name, address));
        break;
      end
    end
    axi_bready = 1'b0;
  endtask

  task automatic perform_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_seen;
    int guard;
    int delay;

    axi_araddr   = address;
    axi_arvalid  = 1'b1;
    address_seen = 0;
    guard        = 0;
    data         = 'x;
    response     = 2'bxx;
    forever begin
      @(negedge core_clk);
      if (address_seen && !axi_arready) break;
      if (axi_arready) address_seen = 1;
      guard++;
      if (guard > 6000) begin
        fail($sformatf("%s: read of %03h never accepted", name, address));
        axi_arvalid = 1'b0;
        return;
      end
    end
    axi_arvalid = 1'b0;
    read_edge   = core_cycle;

    delay = (axi_random.below(4) == 0) ? 2 + axi_random.below(4) : 0;
    wait_cycles(delay);
    axi_rready = 1'b1;
    guard      = 0;
    while (!axi_rvalid) begin
      @(negedge core_clk);
      guard++;
      if (guard > 200) begin
        fail($sformatf("%s: no read response for %03h", name, address));
        axi_rready = 1'b0;
        return;
      end
    end
    data     = axi_rdata;
    response = axi_rresp;
    while (axi_rvalid) begin
      @(negedge core_clk);
      guard++;
      if (guard > 200) begin
        fail($sformatf("%s: read response for %03h never taken", name, address));
        break;
      end
    end
    axi_rready = 1'b0;
  endtask

  // One server per channel keeps the handshake and compare code in one
  // place. Callers queue a request and wait for its ticket.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [3:0]  strobe;
    logic [1:0]  expected_response;
    bit          compare;
    string       label;
  } axi_request_t;

  axi_request_t write_queue [$];
  axi_request_t read_queue [$];
  int           write_tickets = 0;
  int           writes_done = 0;
  int           read_tickets = 0;
  int           reads_done = 0;
  logic [1:0]   write_results [int];
  logic [33:0]  read_results [int];

  initial begin : write_server
    axi_request_t request;
    logic [1:0]   response;
    forever begin
      wait (write_tickets > writes_done);
      request = write_queue.pop_front();
      perform_write(request.address, request.data, request.strobe, response);
      if (request.compare && response !== request.expected_response) begin
        fail($sformatf("%s: write %03h = %08h (strobe %h) answered %b, expected %b",
                       name, request.address, request.data, request.strobe, response, request.expected_response));
      end
      write_results[writes_done] = response;
      writes_done++;
    end
  end

  initial begin : read_server
    axi_request_t request;
    logic [31:0]  data;
    logic [1:0]   response;
    forever begin
      wait (read_tickets > reads_done);
      request = read_queue.pop_front();
      perform_read(request.address, data, response);
      if (request.compare && response !== request.expected_response) begin
        fail($sformatf("%s: read %03h answered %b, expected %b", name, request.address, response, request.expected_response));
      end
      if (request.label != "" && (data & request.mask) !== (request.data & request.mask)) begin
        fail($sformatf("%s: %s reads %08h, expected %08h (mask %08h)", name, request.label, data, request.data, request.mask));
      end
      read_results[reads_done] = {data, response};
      reads_done++;
    end
  end

  task automatic queue_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input bit compare, input logic [1:0] expected, output logic [1:0] response);
    axi_request_t request;
    int           ticket;
    request.address           = address;
    request.data              = data;
    request.mask              = '0;
    request.strobe            = strobe;
    request.expected_response = expected;
    request.compare           = compare;
    request.label             = "";
    ticket                    = write_tickets;
    write_queue.push_back(request);
    write_tickets++;
    wait (writes_done > ticket);
    response = write_results[ticket];
    write_results.delete(ticket);
  endtask

  task automatic queue_read(input logic [11:0] address, input logic [31:0] expected_data, input logic [31:0] mask,
                            input string label, input bit compare, input logic [1:0] expected,
                            output logic [31:0] data, output logic [1:0] response);
    axi_request_t request;
    int           ticket;
    request.address           = address;
    request.data              = expected_data;
    request.mask              = mask;
    request.strobe            = '0;
    request.expected_response = expected;
    request.compare           = compare;
    request.label             = label;
    ticket                    = read_tickets;
    read_queue.push_back(request);
    read_tickets++;
    wait (reads_done > ticket);
    {data, response} = read_results[ticket];
    read_results.delete(ticket);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    queue_write(address, data, strobe, 0, RESP_OKAY, response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    queue_read(address, '0, '0, "", 0, RESP_OKAY, data, response);
  endtask

  // --------------------------------------------------------------------------
  // Accesses at adjacent cfg_clk edges
  // --------------------------------------------------------------------------

  // These drive the pins directly while both servers are idle. A ready seen
  // high marks the cfg_clk cycle before its acceptance edge, and the first
  // negedge at which it has fallen follows that edge.
  task automatic await_write_acceptance(inout int guard);
    while (axi_awready !== 1'b1 && guard < 400) begin
      @(negedge core_clk);
      guard++;
    end
    while (axi_awready === 1'b1 && guard < 400) begin
      if (axi_wready !== 1'b1) fail($sformatf("%s: axi_awready and axi_wready differ", name));
      @(negedge core_clk);
      guard++;
    end
  endtask

  // Address and data presented together, with the response taken at once
  task automatic present_write(input logic [11:0] address, input logic [31:0] data);
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b1;
  endtask

  // Two writes accepted two cfg_clk cycles apart, the closest the port allows
  task automatic write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
                            input logic [11:0] second_address, input logic [31:0] second_data);
    longint accepted [2];
    int     guard;

    guard = 0;
    present_write(first_address, first_data);
    for (int index = 0; index < 2; index++) begin
      await_write_acceptance(guard);
      accepted[index] = core_cycle;
      if (axi_bvalid !== 1'b1 || axi_bresp !== RESP_OKAY) begin
        fail($sformatf("%s: write %0d of a pair answered %b (valid %b)", name, index, axi_bresp, axi_bvalid));
      end
      axi_awaddr = second_address;
      axi_wdata  = second_data;
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    while (axi_bvalid === 1'b1 && guard < 400) begin
      @(negedge core_clk);
      guard++;
    end
    axi_bready = 1'b0;

    if (guard >= 400) fail($sformatf("%s: write pair to %03h and %03h did not complete", name, first_address, second_address));
    else if (accepted[1] - accepted[0] != 4) begin
      fail($sformatf("%s: write pair accepted %0d core cycles apart, expected 4", name, accepted[1] - accepted[0]));
    end
  endtask

  // Cycles from a write's acceptance to the fall of status_irq
  task automatic time_irq_fall(input logic [11:0] address, input logic [31:0] data, input string label,
                               output int delay);
    longint accepted;
    int     guard;

    delay = -1;
    guard = 0;
    present_write(address, data);
    await_write_acceptance(guard);
    accepted    = core_cycle;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    if (axi_bvalid !== 1'b1 || axi_bresp !== RESP_OKAY) begin
      fail($sformatf("%s: %s write answered %b (valid %b)", name, label, axi_bresp, axi_bvalid));
    end

    while (status_irq === 1'b1 && core_cycle - accepted < 20) @(negedge core_clk);
    if (status_irq === 1'b0) delay = int'(core_cycle - accepted);
    while (axi_bvalid === 1'b1 && guard < 400) begin
      @(negedge core_clk);
      guard++;
    end
    axi_bready = 1'b0;
    if (guard >= 400 || delay < 0) fail($sformatf("%s: status_irq did not fall after the %s write", name, label));
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected = RESP_OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    queue_write(address, data, strobe, 1, expected, response);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    queue_read(address, '0, '0, "", 1, expected, data, response);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string label,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    logic [1:0]  response;
    queue_read(address, expected, mask, label, 1, RESP_OKAY, value, response);
  endtask

  function automatic logic [11:0] hop_address(int s);
    return REG_HOP_BASE + 12'(8 * s);
  endfunction

  function automatic logic [11:0] length_address(int s);
    return REG_LEN_BASE + 12'(8 * s);
  endfunction

  function automatic logic [11:0] overflow_address(int s);
    return REG_CNT_OVF_BASE + 12'(4 * s);
  endfunction

  function automatic logic [11:0] packets_address(int s);
    return REG_CNT_PKT_BASE + 12'(4 * s);
  endfunction

  function automatic logic [11:0] shadow_address(int slot);
    return REG_SHADOW_BASE + 12'(4 * slot);
  endfunction

  function automatic logic [11:0] active_address(int slot);
    return REG_ACTIVE_BASE + 12'(4 * slot);
  endfunction

  // ==========================================================================
  // Expected register values
  // ==========================================================================

  function automatic bit stopped_expect(int s);
    if (encoded_mode) return !enc_running[s];
    return model.stream_stopped(s);
  endfunction

  function automatic logic [31:0] status_expect();
    logic [31:0] value;
    value = '0;
    for (int s = 0; s < STREAM_COUNT; s++) value[s] = stopped_expect(s);
    value[7:4] = lanes_expect;
    value[8]   = (lanes_expect == 4'hF);
    value[9]   = model.mtp_locked();
    value[10]  = model.swap_armed();
    value[11]  = model.load_pending();
    return value;
  endfunction

  task automatic do_wait_stopped(int limit = 300);
    logic [31:0] status;
    logic [3:0]  expected;
    for (int s = 0; s < STREAM_COUNT; s++) expected[s] = stopped_expect(s);
    repeat (limit) begin
      read_register(REG_STATUS, status);
      if (status[3:0] == expected) return;
      wait_cycles(20);
    end
    fail($sformatf("%s: STOPPED reads %b, expected %b", name, status[3:0], expected));
  endtask

  task automatic check_pins(string label);
    wait_cycles(6);
    if ((irq_unknown & irq_enable) == '0 && status_irq !== |(irq_expect & irq_enable)) begin
      fail($sformatf("%s: %s status_irq is %b with IRQ %03h and IRQ_EN %03h", name, label, status_irq, irq_expect, irq_enable));
    end
    if (status_link_up !== (lanes_expect == 4'hF)) begin
      fail($sformatf("%s: %s status_link_up is %b with lanes %b", name, label, status_link_up, lanes_expect));
    end
  endtask

  // Registers at a quiet point. With drained set every packet has left the
  // port, so the packet counters can be compared too.
  task automatic do_checkpoint(string label, bit drained = 1);
    logic [31:0] status_mask;
    do_wait_stopped();
    status_mask = encoded_mode ? 32'hFFFF_FDFF : 32'hFFFF_FFFF;
    expect_register(REG_STATUS, status_expect(), {label, " STATUS"}, status_mask);
    expect_register(REG_IRQ, 32'(irq_expect), {label, " IRQ"}, ~32'(irq_unknown));
    expect_register(REG_CNT_LOCK, 32'(lock_expect), {label, " CNT_LOCK"});
    expect_register(REG_CNT_DROP, 32'h0, {label, " CNT_DROP"});
    if (!encoded_mode) expect_register(REG_CNT_FRAME, 32'(model.framing_errors()), {label, " CNT_FRAME"});
    for (int s = 0; s < STREAM_COUNT; s++) begin
      expect_register(overflow_address(s), 32'(overflow_expect[s]), $sformatf("%s CNT_OVF[%0d]", label, s));
      if (drained) begin
        expect_register(packets_address(s), 32'(packets_received[s]), $sformatf("%s CNT_PKT[%0d]", label, s));
        if (!encoded_mode && model.packets_sent(s) != packets_received[s] + model.pending(s)) begin
          fail($sformatf("%s: %s model formed %0d packets of stream %0d, %0d arrived and %0d are held",
                         name, label, model.packets_sent(s), s, packets_received[s], model.pending(s)));
        end
      end
    end
    check_pins(label);
  endtask

  task automatic do_check_active_bank(string label);
    for (int slot = 0; slot < 64; slot++) begin
      expect_register(active_address(slot), 32'(model.active_entry(slot)), $sformatf("%s ACTIVE[%0d]", label, slot));
    end
  endtask

  task automatic do_check_shadow_bank(string label);
    for (int slot = 0; slot < 64; slot++) begin
      expect_register(shadow_address(slot), 32'(model.shadow_entry(slot)), $sformatf("%s SHADOW[%0d]", label, slot));
    end
  endtask

  task automatic clear_irq(logic [11:0] bits);
    write_register(REG_IRQ, {20'h0, bits} | (axi_random.next() & 32'hFFFF_F000));
    irq_expect  &= ~bits;
    irq_unknown &= ~bits;
  endtask

  task automatic set_irq_enable(logic [11:0] bits);
    write_register(REG_IRQ_EN, {20'h0, bits});
    irq_enable = bits;
  endtask

  // Any write clears a counter
  task automatic clear_counters();
    write_register(REG_CNT_LOCK, axi_random.next());
    write_register(REG_CNT_DROP, axi_random.next());
    write_register(REG_CNT_FRAME, axi_random.next());
    lock_expect = 0;
    model.clear_framing_errors();
    for (int s = 0; s < STREAM_COUNT; s++) begin
      write_register(packets_address(s), axi_random.next());
      write_register(overflow_address(s), axi_random.next());
      model.clear_packets_sent(s);
      packets_received[s] = 0;
      overflow_expect[s]  = 0;
    end
  endtask

  // ==========================================================================
  // Reset values and AXI rules
  // ==========================================================================

  int sample_slots [5] = '{0, 1, 17, 42, 63};
  int bad_lengths [6] = '{0, 2, 254, 258, 260, 508};

  task automatic check_reset_values();
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_PARAMS, 32'(dpin_pkg::NUM_STREAMS), "PARAMS");
    expect_register(REG_CTRL, CTRL_INGRESS_ON, "CTRL after reset");
    expect_register(REG_STATUS, 32'h0000_000F, "STATUS after reset");
    expect_register(REG_IRQ, 32'h0, "IRQ after reset");
    expect_register(REG_IRQ_EN, 32'h0, "IRQ_EN after reset");
    expect_register(REG_CNT_LOCK, 32'h0, "CNT_LOCK after reset");
    expect_register(REG_CNT_DROP, 32'h0, "CNT_DROP after reset");
    expect_register(REG_CNT_FRAME, 32'h0, "CNT_FRAME after reset");
    expect_register(REG_SWAP, 32'h0, "SWAP");
    for (int s = 0; s < STREAM_COUNT; s++) begin
      expect_register(hop_address(s), 32'h0, $sformatf("HOP[%0d] after reset", s));
      expect_register(length_address(s), 32'(DEFAULT_LENGTH), $sformatf("LEN[%0d] after reset", s));
      expect_register(overflow_address(s), 32'h0, $sformatf("CNT_OVF[%0d] after reset", s));
      expect_register(packets_address(s), 32'h0, $sformatf("CNT_PKT[%0d] after reset", s));
    end
    foreach (sample_slots[index]) begin
      int slot;
      slot = sample_slots[index];
      expect_register(shadow_address(slot), 32'h0, $sformatf("SHADOW[%0d] after reset", slot));
      expect_register(active_address(slot), 32'h0, $sformatf("ACTIVE[%0d] after reset", slot));
    end
    check_pins("after reset");
  endtask

  task automatic check_axi_rules();
    logic [31:0] value;
    logic [11:0] unmapped [9];
    logic [31:0] old_value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;

    // unmapped addresses
    unmapped = '{12'h01C, 12'h02C, 12'h030, 12'h03C, 12'h080, 12'h0FC, 12'h300, 12'h400, 12'hFFC};
    foreach (unmapped[index]) begin
      read_register(unmapped[index], value, RESP_SLVERR);
      if (value !== 32'h0) fail($sformatf("%s: unmapped %03h reads %08h", name, unmapped[index], value));
    end
    write_register(12'h01C, 32'hFFFF_FFFF, RESP_SLVERR);
    write_register(12'h0FC, 32'hFFFF_FFFF, RESP_SLVERR);

    // partial strobes change nothing
    write_register(hop_address(1), 32'h0000_03FF, RESP_SLVERR, 4'b0011);
    write_register(hop_address(1), 32'h0000_03FF, RESP_SLVERR, 4'b1110);
    expect_register(hop_address(1), 32'h0, "HOP[1] after a partial write");

    // payload lengths
    foreach (bad_lengths[index]) begin
      write_register(length_address(2), 32'(bad_lengths[index]), RESP_SLVERR);
    end
    expect_register(length_address(2), 32'(DEFAULT_LENGTH), "LEN[2] after refused writes");
    write_register(length_address(2), 32'd256);
    expect_register(length_address(2), 32'd256, "LEN[2]");
    write_register(length_address(2), 32'd4);
    expect_register(length_address(2), 32'd4, "LEN[2]");
    write_register(length_address(2), 32'(DEFAULT_LENGTH));

    // field widths and ignored address bits
    write_register(hop_address(3), 32'hFFFF_FFFF);
    expect_register(hop_address(3), 32'h0000_07FF, "HOP[3] all ones");
    write_register(hop_address(3) | 12'h3, 32'h0000_02A5);
    expect_register(hop_address(3) | 12'h1, 32'h0000_02A5, "HOP[3] through low address bits");
    write_register(hop_address(3), 32'h0);
    write_register(REG_IRQ_EN, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_EN, 32'h0000_0FFF, "IRQ_EN all ones");
    write_register(REG_IRQ_EN, 32'h0);
    write_register(REG_CTRL, 32'hFFFF_FE00 | CTRL_INGRESS_ON);
    expect_register(REG_CTRL, CTRL_INGRESS_ON, "CTRL reserved bits");
    write_register(shadow_address(9), 32'hFFFF_FFFF);
    model.write_shadow(9, 1'b1, 3);
    expect_register(shadow_address(9), 32'h7, "SHADOW[9] all ones");
    write_register(shadow_address(9), 32'h0);
    model.write_shadow(9, 1'b0, 0);
    write_register(REG_CNT_FRAME, 32'h1234_5678);
    expect_register(REG_CNT_FRAME, 32'h0, "CNT_FRAME after a write");
    write_register(REG_IRQ, 32'hFFFF_FFFF);
    expect_register(REG_IRQ, 32'h0, "IRQ after W1C");

    // a read and a write accepted at the same edge
    old_value = 32'h0;
    fork
      axi_write(REG_IRQ_EN, 32'h0000_05A5, 4'hF, write_response);
      axi_read(REG_IRQ_EN, value, read_response);
    join
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY) begin
      fail($sformatf("%s: concurrent IRQ_EN write and read answered %b and %b", name, write_response, read_response));
    end
    if (read_edge <= write_edge && value !== old_value) begin
      fail($sformatf("%s: IRQ_EN read at edge %0d with the write at %0d returned %08h, expected the old %08h",
                     name, read_edge, write_edge, value, old_value));
    end
    expect_register(REG_IRQ_EN, 32'h0000_05A5, "IRQ_EN after the concurrent write");
    write_register(REG_IRQ_EN, 32'h0);
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  function automatic logic [10:0] fresh_hop();
    hop_serial++;
    return (copy_index == 0 ? 11'h135 : 11'h6B1) ^ 11'(hop_serial * 32'h1D7);
  endfunction

  // Shuffled table with the given slot counts, invalid entries carry random
  // stream numbers and entry 0 is always valid so that it must be ignored
  function automatic void make_table(int count0, int count1, int count2, int count3);
    int         counts [4];
    int         order [$];
    int         pick;
    int         held;
    int         slot;
    counts = '{count0, count1, count2, count3};
    for (slot = 1; slot < 64; slot++) order.push_back(slot);
    for (int index = order.size() - 1; index > 0; index--) begin
      pick         = data_random.below(index + 1);
      held         = order[index];
      order[index] = order[pick];
      order[pick]  = held;
    end
    for (slot = 0; slot < 64; slot++) table_next[slot] = {1'b0, 2'(data_random.next())};
    table_next[0] = {1'b1, 2'(data_random.next())};
    for (int s = 0; s < 4; s++) begin
      repeat (counts[s]) table_next[order.pop_front()] = {1'b1, 2'(s)};
    end
  endfunction

  task automatic program_table();
    for (int slot = 0; slot < 64; slot++) begin
      write_register(shadow_address(slot), 32'(table_next[slot]));
      model.write_shadow(slot, table_next[slot][2], int'(table_next[slot][1:0]));
    end
  endtask

  task automatic configure_stream(int s, int length);
    config_hop[s]    = fresh_hop();
    config_length[s] = length;
    write_register(hop_address(s), 32'(config_hop[s]));
    write_register(length_address(s), 32'(length));
  endtask

  task automatic request_load();
    write_register(REG_SWAP, SWAP_LOAD);
    model.request_load();
  endtask

  // Enable changes are made with the link idle. CLEAR and START take a few
  // cycles, after which the next MTP header starts the stream.
  task automatic set_enables(logic [3:0] bits, bit tell_model = 1);
    write_register(REG_CTRL, CTRL_INGRESS_ON | 32'(bits));
    note_enables(bits, tell_model);
    wait_cycles(40);
  endtask

  function automatic void note_enables(logic [3:0] bits, bit tell_model = 1);
    for (int s = 0; s < STREAM_COUNT; s++) begin
      if (bits[s] && !enable_bits[s]) begin
        hop_owner[int'(config_hop[s])] = s;
        work_length[s] = config_length[s];
        if (encoded_mode) start_encoded_stream(s);
        else if (tell_model) model.enable_stream(s, config_hop[s], config_length[s]);
      end
      if (!bits[s] && enable_bits[s]) begin
        irq_expect[IRQ_STOP_DONE + s] = 1'b1;
        if (encoded_mode) enc_running[s] = 0;
        else if (tell_model) model.disable_stream(s);
      end
    end
    enable_bits = bits;
  endfunction

  // ==========================================================================
  // Scenario steps
  // ==========================================================================

  task automatic start_clock(int period_ps, int phase_ps);
    rx_period_ps = period_ps;
    /* verilator lint_off ZERODLY */
    #(phase_ps * 1ps);
    /* verilator lint_on ZERODLY */
    rx_clock_enable = 1;
  endtask

  task automatic release_rx_reset();
    @(negedge rx_clk);
    #(0.1ns);
    rx_rst_n = 1'b1;
  endtask

  task automatic set_cfg_reset(logic value);
    cfg_rst_n = value;
  endtask

  // Enough fill for block lock, then a scrambler reset
  task automatic link_up();
    int guard;
    phy_mode = PHY_NORMAL;
    enqueue_fill(100);
    enqueue_scrambler_reset();
    wait_sent();
    guard = 0;
    while (status_link_up !== 1'b1) begin
      @(negedge core_clk);
      guard++;
      if (guard > 400) begin
        fail($sformatf("%s: status_link_up did not rise after block lock", name));
        break;
      end
    end
    lanes_expect = 4'hF;
  endtask

  // Common start of every run
  task automatic bring_up(logic [3:0] streams, int length0, int length1, int length2, int length3,
                          int count0, int count1, int count2, int count3);
    int lengths [4];
    lengths = '{length0, length1, length2, length3};
    check_reset_values();
    check_axi_rules();
    for (int s = 0; s < STREAM_COUNT; s++) configure_stream(s, lengths[s]);
    make_table(count0, count1, count2, count3);
    program_table();
    set_irq_enable(12'hFFD);
    link_up();
    request_load();
    expect_register(REG_STATUS, status_expect(), "STATUS with a load pending");
    set_enables(streams);
  endtask

  task automatic standard_bring_up(logic [3:0] streams = 4'hF);
    if (copy_index == 0) bring_up(streams, 252, 128, 64, 32, 30, 15, 10, 5);
    else bring_up(streams, 256, 200, 100, 4, 24, 20, 12, 3);
  endtask

  task automatic do_traffic(int count);
    enqueue_traffic(count);
    settle();
  endtask

  // Stops every stream at an MTP boundary and checks the drained state
  task automatic stop_all(string label);
    set_enables(4'h0);
    enqueue_traffic(2);
    settle();
    wait_delivered();
    wait_stopped();
    checkpoint({label, " stopped"});
  endtask

  task automatic finish(string label);
    settle();
    wait_delivered();
    checkpoint(label);
    stop_all(label);
    clear_irq(12'hFFF);
    check_pins({label, " cleared"});
  endtask

  // ==========================================================================
  // Link-level events
  // ==========================================================================

  // Reads STATUS with the PHY silent, so that block lock cannot change
  task automatic quiet_status(logic [3:0] lanes, string label);
    go_quiet();
    wait_cycles(40);
    lanes_expect = lanes;
    expect_register(REG_STATUS, status_expect(), {label, " STATUS"}, 32'h0000_0FF0);
    expect_register(REG_CNT_LOCK, 32'(lock_expect), {label, " CNT_LOCK"});
    check_pins(label);
    phy_mode = PHY_NORMAL;
  endtask

  // Lane k sees 31 invalid headers from cycle 16k, so each lane leaves lock
  // in its own 16-cycle span whatever the alignment of its 64-header windows.
  task automatic lose_block_lock(string label);
    logic [3:0] lanes;
    settle();

    // fewer than 16 invalid headers keep lock
    repeat (15) enqueue_bad_headers(4'b0100);
    enqueue_fill(70);
    for (int index = 0; index < 8; index++) begin
      enqueue_bad_headers(4'b1000);
      enqueue_fill(5);
    end

    // Every lane sees one invalid header in five half blocks for five
    // windows. Any 64 consecutive half blocks then hold at most 13, so lock
    // holds only if each window starts its count afresh.
    for (int cycle = 0; cycle < 320; cycle++) begin
      lanes = '0;
      if (cycle % 5 < 4) lanes[cycle % 5] = 1'b1;
      enqueue_bad_headers(lanes);
    end
    enqueue_fill(70);
    quiet_status(4'hF, {label, " after 15 invalid headers"});

    // staggered loss with a look after lane 0
    for (int cycle = 0; cycle < 31; cycle++) begin
      lanes = '0;
      for (int lane = 0; lane < 4; lane++) lanes[lane] = (cycle >= 16*lane) && (cycle <= 16*lane + 30);
      enqueue_bad_headers(lanes);
    end
    model.link_loss();
    lock_expect++;
    irq_expect[IRQ_LOCK_LOSS] = 1'b1;
    quiet_status(4'b1110, {label, " lane 0 out of lock"});
    for (int cycle = 31; cycle < 79; cycle++) begin
      lanes = '0;
      for (int lane = 0; lane < 4; lane++) lanes[lane] = (cycle >= 16*lane) && (cycle <= 16*lane + 30);
      enqueue_bad_headers(lanes);
    end
    lock_expect += 3;
    quiet_status(4'b0000, {label, " all lanes out of lock"});

    // relock: 64 valid headers, restarted by one invalid header on lane 3
    enqueue_fill(40);
    enqueue_bad_headers(4'b1000);
    enqueue_fill(63);
    quiet_status(4'b0111, {label, " lane 3 one header short"});
    enqueue_fill(1);
    quiet_status(4'b1111, {label, " relocked"});

    // every lane out of lock again, then restarted together and held at
    // 63 valid headers
    for (int cycle = 0; cycle < 79; cycle++) begin
      lanes = '0;
      for (int lane = 0; lane < 4; lane++) lanes[lane] = (cycle >= 16*lane) && (cycle <= 16*lane + 30);
      enqueue_bad_headers(lanes);
    end
    lock_expect += 4;
    enqueue_bad_headers(4'b1111);
    enqueue_fill(63);
    quiet_status(4'b0000, {label, " every lane one header short"});
    enqueue_fill(1);
    quiet_status(4'b1111, {label, " every lane relocked"});

    // All four lanes entered lock together, so their first windows start
    // together. Lane k sees invalid headers 24+k to 39+k of that window and
    // leaves lock in a cycle of its own.
    enqueue_fill(24);
    for (int position = 24; position < 43; position++) begin
      lanes = '0;
      for (int lane = 0; lane < 4; lane++) lanes[lane] = (position >= 24 + lane) && (position <= 39 + lane);
      enqueue_bad_headers(lanes);
    end
    enqueue_fill(20);
    lock_expect += 4;
    quiet_status(4'b0000, {label, " 16 invalid headers in the first window"});
    enqueue_fill(70);
    quiet_status(4'b1111, {label, " relocked after the first window"});
    enqueue_scrambler_reset();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The core reset is shared, so the top drives it and both agents forget
  // what was in flight
  function automatic void core_reset_applied();
    core_hold = 1;
    descriptor_next = 0;
    model.core_reset();
    irq_expect  = '0;
    irq_unknown = '0;
    lock_expect = 0;
    in_packet   = 0;
    for (int s = 0; s < STREAM_COUNT; s++) begin
      packets_received[s] = 0;
      overflow_expect[s]  = 0;
      if (enable_bits[s]) work_length[s] = config_length[s];
    end
  endfunction

  function automatic void core_reset_released();
    core_hold = 0;
  endfunction

  // Standard streams and table again, for instance after a cfg reset
  task automatic reprogram();
    if (copy_index == 0) begin
      configure_stream(0, 252);
      configure_stream(1, 128);
      configure_stream(2, 64);
      configure_stream(3, 32);
      make_table(30, 15, 10, 5);
    end
    else begin
      configure_stream(0, 256);
      configure_stream(1, 200);
      configure_stream(2, 100);
      configure_stream(3, 4);
      make_table(24, 20, 12, 3);
    end
    program_table();
    set_irq_enable(12'hFFD);
  endtask

  // A cfg reset with the core running drains the running streams, so their
  // STOP_DONE flags follow. Together with a core reset no stream starts
  // again, so no STOP_DONE is set.
  function automatic void cfg_reset_applied(bit with_core);
    model.cfg_reset();
    for (int s = 0; s < STREAM_COUNT; s++) begin
      if (enable_bits[s] && !with_core) irq_expect[IRQ_STOP_DONE + s] = 1'b1;
      config_hop[s]    = '0;
      config_length[s] = DEFAULT_LENGTH;
    end
    enable_bits = '0;
    irq_enable  = '0;
  endfunction

  // Configuration registers at their defaults, active bank kept
  task automatic check_cfg_defaults(string label);
    expect_register(REG_CTRL, CTRL_INGRESS_ON, {label, " CTRL"});
    expect_register(REG_IRQ_EN, 32'h0, {label, " IRQ_EN"});
    for (int s = 0; s < STREAM_COUNT; s++) begin
      expect_register(hop_address(s), 32'(config_hop[s]), $sformatf("%s HOP[%0d]", label, s));
      expect_register(length_address(s), 32'(DEFAULT_LENGTH), $sformatf("%s LEN[%0d]", label, s));
    end
    check_shadow_bank(label);
    check_active_bank(label);
  endtask

  // With cfg_rst_n also asserted the write waits through the reset with
  // awvalid and wvalid high. The transport port sees pkt_ready high from the
  // first cycle after core_rst_n, and with cfg_clk running the first cycle
  // also carries a read and a write.
  task automatic first_cycle_access(bit cfg_in_reset);
    ready_mode_e saved;
    logic [10:0] hop;
    fork
      begin
        if (cfg_in_reset) begin
          hop           = fresh_hop();
          config_hop[1] = hop;
          write_register(hop_address(1), 32'(hop));
          expect_register(hop_address(1), 32'(hop), "HOP[1] written across the reset");
        end
      end
      begin
        wait (core_rst_n === 1'b1);
        saved      = ready_mode;
        ready_mode = READY_HIGH;
        fork
          begin
            if (!cfg_in_reset) begin
              expect_register(REG_CTRL, CTRL_INGRESS_ON | 32'(enable_bits), "CTRL in the first cycle after core reset");
            end
          end
          begin
            if (!cfg_in_reset) write_register(REG_IRQ_EN, 32'(irq_enable));
          end
          wait_cycles(12);
        join
        core_hold  = 0;
        ready_mode = saved;
      end
    join
  endtask

  // After a core reset the active bank is empty until a load
  task automatic recover_after_reset(bit cfg_was_reset, string label);
    wait_cycles(40);
    if (cfg_was_reset) check_cfg_defaults({label, " with cfg reset"});
    checkpoint(label);
    foreach (sample_slots[index]) begin
      int slot;
      slot = sample_slots[index];
      expect_register(active_address(slot), 32'h0, $sformatf("%s ACTIVE[%0d]", label, slot));
    end
    if (cfg_was_reset) begin
      clear_irq(irq_unknown);
      reprogram();
    end
    request_load();
    if (cfg_was_reset) set_enables(4'hF);
  endtask

  task automatic cfg_reset_event(int cycles, string label);
    logic [10:0] hop;
    settle();
    @(negedge core_clk);
    #(0.1ns);
    cfg_reset_applied(0);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    #(0.1ns);
    cfg_rst_n = 1'b1;

    // first cycle after the release
    hop           = fresh_hop();
    config_hop[0] = hop;
    fork
      write_register(hop_address(0), 32'(hop));
      expect_register(REG_CTRL, CTRL_INGRESS_ON, {label, " CTRL in the first cycle"});
    join

    // running streams stop at the next header and drain with their working
    // HopID and length
    enqueue_traffic(2);
    settle();
    wait_delivered();
    check_cfg_defaults(label);
    checkpoint(label);
    reprogram();
    request_load();
    set_enables(4'hF);
  endtask

  // Kind 0 is a long reset with rx_clk stopped inside it, kind 1 lasts one
  // rx_clk cycle and kind 2 is shorter than a cycle
  task automatic rx_reset_event(int kind, string label);
    logic [31:0] value;
    settle();
    model.link_loss();
    phy_mode = PHY_GARBAGE;
    @(negedge rx_clk);
    #(0.1ns);
    rx_rst_n = 1'b0;
    case (kind)
      0: begin
        repeat (3) @(negedge rx_clk);
        rx_clock_enable = 0;
        wait_cycles(60);
        lanes_expect = 4'h0;
        expect_register(REG_STATUS, status_expect(), {label, " STATUS with rx_clk stopped"}, 32'h0000_03F0);
        rx_clock_enable = 1;
        repeat (3) @(negedge rx_clk);
        #(0.1ns);
        rx_rst_n = 1'b1;
      end
      1: begin
        @(negedge rx_clk);
        #(0.1ns);
        rx_rst_n = 1'b1;
      end
      default: begin
        #(0.5ns);
        rx_rst_n = 1'b1;
      end
    endcase

    // first cycle after the release
    phy_mode = PHY_QUIET;
    @(negedge core_clk);
    expect_register(REG_CTRL, CTRL_INGRESS_ON | 32'(enable_bits), {label, " CTRL just after rx reset"});
    wait_cycles(60);
    lanes_expect = 4'h0;
    expect_register(REG_STATUS, status_expect(), {label, " STATUS after rx reset"}, 32'h0000_03F0);
    check_pins({label, " after rx reset"});

    // lock, drop and framing events caused by the reset itself are not predicted
    write_register(REG_CNT_LOCK, 32'h0);
    write_register(REG_CNT_DROP, 32'h0);
    write_register(REG_CNT_FRAME, 32'h0);
    model.clear_framing_errors();
    lock_expect = 0;
    clear_irq(12'h007);
    link_up();
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // cfg_rst_n and rx_rst_n asserted with rx_clk stopped low
  task automatic enter_test_mode();
    @(negedge core_clk);
    #(0.1ns);
    cfg_rst_n = 1'b0;
    rx_rst_n  = 1'b0;
    rx_clock_enable = 0;
    wait (rx_clk === 1'b0);
  endtask

  // With test_mode set the cfg domain runs on scan_clk, so every AXI ready
  // lasts one scan_clk cycle and every response follows in the next one.
  task automatic scan_handshake(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic [1:0] response);
    int guard;
    bit accepted;
    read_data = 'x;
    response  = 2'bxx;
    if (is_write) begin
      axi_awaddr  = address;
      axi_wdata   = data;
      axi_wstrb   = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid  = 1'b1;
    end
    else begin
      axi_araddr  = address;
      axi_arvalid = 1'b1;
    end

    accepted = 0;
    for (guard = 0; guard < 20 && !accepted; guard++) begin
      @(negedge scan_clk);
      if (axi_awready !== axi_wready) fail($sformatf("%s: axi_awready and axi_wready differ on scan_clk", name));
      accepted = is_write ? (axi_awready === 1'b1) : (axi_arready === 1'b1);
    end
    if (!accepted) begin
      fail($sformatf("%s: %s of %03h not accepted on scan_clk", name, is_write ? "write" : "read", address));
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      axi_arvalid = 1'b0;
      return;
    end

    // one scan_clk cycle later
    @(negedge scan_clk);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    if (is_write) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0) begin
        fail($sformatf("%s: write ready held longer than one scan_clk cycle", name));
      end
      if (axi_bvalid !== 1'b1) fail($sformatf("%s: no write response one scan_clk cycle after acceptance", name));
      response = axi_bresp;
      axi_bready = 1'b1;
    end
    else begin
      if (axi_arready !== 1'b0) fail($sformatf("%s: read ready held longer than one scan_clk cycle", name));
      if (axi_rvalid !== 1'b1) fail($sformatf("%s: no read response one scan_clk cycle after acceptance", name));
      response  = axi_rresp;
      read_data = axi_rdata;
      axi_rready = 1'b1;
    end
    @(negedge scan_clk);
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) fail($sformatf("%s: AXI response not taken on scan_clk", name));
  endtask

  // A write waits through cfg_rst_n, then registers are written and read
  // back on scan_clk
  task automatic scan_clock_access();
    logic [31:0] value;
    logic [1:0]  response;
    logic [10:0] hop;

    hop = fresh_hop();
    axi_awaddr  = hop_address(2);
    axi_wdata   = 32'(hop);
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    repeat (6) begin
      @(negedge scan_clk);
      if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid) begin
        fail($sformatf("%s: AXI ready or valid high during cfg_rst_n on scan_clk", name));
      end
    end
    #(0.1ns);
    cfg_rst_n = 1'b1;

    scan_handshake(1, hop_address(2), 32'(hop), value, response);
    if (response !== RESP_OKAY) fail($sformatf("%s: HOP[2] write on scan_clk answered %b", name, response));
    scan_handshake(0, REG_ID, '0, value, response);
    if (response !== RESP_OKAY || value !== ID_VALUE) fail($sformatf("%s: ID on scan_clk reads %08h (%b)", name, value, response));
    scan_handshake(0, hop_address(2), '0, value, response);
    if (value !== 32'(hop)) fail($sformatf("%s: HOP[2] on scan_clk reads %08h, expected %08h", name, value, 32'(hop)));
    scan_handshake(1, REG_IRQ_EN, 32'h0000_0A5C, value, response);
    scan_handshake(0, REG_IRQ_EN, '0, value, response);
    if (value !== 32'h0000_0A5C) fail($sformatf("%s: IRQ_EN on scan_clk reads %08h, expected 00000a5c", name, value));
    scan_handshake(0, 12'h01C, '0, value, response);
    if (response !== RESP_SLVERR || value !== 32'h0) fail($sformatf("%s: unmapped read on scan_clk gave %08h (%b)", name, value, response));
  endtask

  // ==========================================================================
  // Throughput
  // ==========================================================================

  real in_figure;
  real out_figure;

  // Every rx_clk cycle a link word, with rx_clk at twice the core period
  task automatic saturate_input(int mtps, int core_period_ps);
    settle();
    fill_permille  = 0;
    reset_permille = 0;
    gap_percent    = 0;
    timed_words    = 0;
    random_act     = 0;
    enqueue_traffic(mtps);
    word_timing_on = 1;
    wait_sent();
    word_timing_on = 0;
    settle();
    wait_delivered();
    in_figure = real'(timed_words) * 32.0 /
                ((last_word_time - first_word_time + real'(rx_period_ps) * 1ps) / (real'(core_period_ps) * 1ps));
    if (timed_words != 8 * mtps) fail($sformatf("%s: %0d words timed, %0d sent", name, timed_words, 8 * mtps));
    checkpoint("input saturation");
  endtask

  // Fills the packet buffer with pkt_ready low, then times its drain
  task automatic saturate_output(int mtps);
    logic [31:0] count;
    int          guard;
    clear_counters();
    ready_mode = READY_LOW;
    enqueue_traffic(mtps);
    settle();
    guard = 0;
    do begin
      read_register(packets_address(0), count);
      guard++;
    end while (count < 16 && guard < 200);
    wait_cycles(200);
    expect_register(packets_address(0), 32'd16, "CNT_PKT[0] with the packet buffer full");
    measure_target  = 16;
    measure_packets = 0;
    measure_bytes   = 0;
    measure_first   = -1;
    measure_last    = -1;
    measure_on      = 1;
    @(negedge core_clk);
    ready_mode = READY_HIGH;
    wait_delivered();
    if (measure_last < 0) begin
      fail($sformatf("%s: the packet buffer drain was not seen", name));
      out_figure = 0.0;
    end
    else begin
      out_figure = real'(measure_bytes) / real'(measure_last - measure_first + 1);
    end
    checkpoint("output saturation");
  endtask

  // ==========================================================================
  // Run scenarios
  // ==========================================================================

  task automatic set_ready(ready_mode_e mode, int percent);
    ready_mode    = mode;
    ready_percent = percent;
  endtask

  task automatic set_link_style(int fill, int scrambler_reset, int gaps);
    fill_permille  = fill;
    reset_permille = scrambler_reset;
    gap_percent    = gaps;
  endtask

  // Every lane leaves block lock in its own span, then the PHY goes silent
  task automatic stagger_lock_loss();
    logic [3:0] lanes;
    settle();
    for (int cycle = 0; cycle < 79; cycle++) begin
      lanes = '0;
      for (int lane = 0; lane < 4; lane++) lanes[lane] = (cycle >= 16*lane) && (cycle <= 16*lane + 30);
      enqueue_bad_headers(lanes);
    end
    model.link_loss();
    lock_expect += 4;
    irq_expect[IRQ_LOCK_LOSS] = 1'b1;
    go_quiet();
    lanes_expect = 4'h0;
  endtask

  task automatic streams_scenario();
    logic [31:0] value;
    int          guard;

    // stop with the link running
    traffic(12);
    set_enables(4'b1101);
    traffic(8);
    wait_delivered();
    checkpoint("stream 1 stopped");

    // enable and disable within one MTP time
    configure_stream(1, 64);
    write_register(REG_CTRL, CTRL_INGRESS_ON | 32'h0F);
    write_register(REG_CTRL, CTRL_INGRESS_ON | 32'h0D);
    hop_owner[int'(config_hop[1])] = 1;
    model.enable_stream(1, config_hop[1], 64);
    model.disable_stream(1);
    irq_expect[IRQ_STOP_DONE + 1] = 1'b1;
    traffic(6);
    wait_delivered();
    checkpoint("stream 1 toggled");

    // re-enable during a drain held by pkt_ready low
    set_enables(4'b0000);
    traffic(2);
    wait_delivered();
    checkpoint("all streams stopped");
    clear_irq(12'hF00);
    clear_counters();
    configure_stream(0, 252);
    make_table(62, 0, 0, 0);
    program_table();
    request_load();
    set_enables(4'b0001);
    ready_mode = READY_LOW;
    traffic(17);
    wait_cycles(300);
    expect_register(packets_address(0), 32'd16, "CNT_PKT[0] with the packet buffer full");
    set_enables(4'b0000);
    traffic(1);
    wait_cycles(200);
    expect_register(REG_STATUS, 32'h0, "STOPPED[0] during a held drain", 32'h1);
    configure_stream(0, 100);
    set_enables(4'b0001, 0);
    wait_cycles(100);
    expect_register(REG_STATUS, 32'h0, "STOPPED[0] enabled during its drain", 32'h1);
    expect_register(REG_IRQ, 32'h0, "STOP_DONE[0] during the drain", 32'h100);
    traffic(2);
    ready_mode = READY_HIGH;
    guard = 0;
    do begin
      read_register(REG_IRQ, value);
      guard++;
    end while (!value[IRQ_STOP_DONE] && guard < 300);
    if (!value[IRQ_STOP_DONE]) fail($sformatf("%s: STOP_DONE[0] not set after the drain", name));
    wait_cycles(40);
    model.enable_stream(0, config_hop[0], config_length[0]);
    traffic(10);
    wait_delivered();
    checkpoint("stream 0 restarted after its drain");

    // stop while the link is down
    set_enables(4'b0000);
    traffic(2);
    wait_delivered();
    reprogram();
    request_load();
    set_enables(4'hF);
    traffic(10);
    stagger_lock_loss();
    set_enables(4'b1011);
    wait_delivered();
    checkpoint("stream 2 stopped with the link down");
    link_up();
    traffic(10);
    wait_delivered();
    checkpoint("link back");

    fifo_overflow();
    working_register_phase();
    last_beat_phase();
  endtask

  // With every stream stopped and INGRESS_ON clear the ingress gate closes
  // and the FIFO fills. It keeps eight whole MTPs and drops three words of a
  // ninth, so the link stays in MTP order and the drop toggle changes state.
  task automatic fifo_overflow();
    stop_all("before FIFO overflow");
    write_register(REG_CTRL, 32'h0);
    wait_cycles(40);
    enqueue_traffic(8);
    enqueue_lost_words(3);
    wait_sent();
    wait_cycles(40);
    expect_register(REG_CNT_DROP, 32'h0, "CNT_DROP with the ingress gate closed");
    expect_register(REG_IRQ, 32'(irq_expect), "IRQ with the ingress gate closed", ~32'(irq_unknown));

    write_register(REG_CTRL, CTRL_INGRESS_ON);
    wait_cycles(300);
    irq_expect[IRQ_FIFO_DROP] = 1'b1;
    expect_register(REG_CNT_DROP, 32'h1, "CNT_DROP after the ingress gate opened");
    expect_register(REG_IRQ, 32'(irq_expect), "IRQ after the ingress gate opened", ~32'(irq_unknown));
    check_pins("FIFO overflow");
    write_register(REG_CNT_DROP, axi_random.next());
    expect_register(REG_CNT_DROP, 32'h0, "CNT_DROP after a clear");
    clear_irq(12'h002);

    set_enables(4'hF);
    traffic(10);
    wait_delivered();
    checkpoint("after FIFO overflow");
  endtask

  // New HOP and LEN values written while the streams run. Their packets,
  // the last short ones of the drain included, keep the working copies.
  task automatic working_register_phase();
    int lengths [4];
    if (copy_index == 0) lengths = '{100, 200, 36, 248};
    else lengths = '{120, 44, 252, 16};
    for (int s = 0; s < STREAM_COUNT; s++) begin
      config_hop[s]    = fresh_hop();
      config_length[s] = lengths[s];
      write_register(hop_address(s), 32'(config_hop[s]));
      write_register(length_address(s), 32'(lengths[s]));
    end
    traffic(8);
    wait_delivered();
    checkpoint("HOP and LEN written while running");
    set_enables(4'h0);
    traffic(2);
    wait_delivered();
    checkpoint("drained after HOP and LEN writes");
    set_enables(4'hF);
    traffic(8);
    wait_delivered();
    checkpoint("restarted with the new HOP and LEN");
    stop_all("working registers");
    late_hop_phase();
  endtask

  // With every stream stopped and INGRESS_ON clear, the stream state
  // machines stand still until the enable has reopened the ingress gate, so
  // a HOP write right behind the enable lands while the stream is in CLEAR.
  // The stream must keep the HopID it had when its enable bit was set.
  task automatic late_hop_phase();
    logic [10:0] late_hop;
    int          packets_before;
    for (int s = 0; s < STREAM_COUNT; s++) begin
      write_register(REG_CTRL, 32'h0);
      wait_cycles(20);
      late_hop       = fresh_hop();
      packets_before = packets_received[s];
      write_pair(REG_CTRL, CTRL_INGRESS_ON | (32'h1 << s), hop_address(s), 32'(late_hop));
      note_enables(4'(1 << s));
      config_hop[s] = late_hop;
      wait_cycles(40);
      traffic(2);
      stop_all($sformatf("HOP[%0d] written behind its enable", s));
      if (packets_received[s] == packets_before) begin
        fail($sformatf("%s: stream %0d sent no packet after its late HOP write", name, s));
      end
    end
  endtask

  // IRQ_EN is a cfg_clk register and changes at the write's acceptance edge.
  // IRQ is a core_clk register, and a W1C reaches it only at the next
  // cfg_clk edge, so status_irq falls exactly two core cycles later.
  task automatic irq_clear_timing();
    int enable_delay;
    int clear_delay;

    wait_cycles(6);
    if (status_irq !== 1'b1 || (irq_expect & irq_enable & ~irq_unknown) == '0) begin
      fail($sformatf("%s: no enabled IRQ flag set before the clear timing check", name));
      return;
    end

    time_irq_fall(REG_IRQ_EN, 32'h0, "IRQ_EN", enable_delay);
    write_register(REG_IRQ_EN, 32'(irq_enable));
    check_pins("IRQ_EN restored");

    time_irq_fall(REG_IRQ, 32'h0000_0FFF, "IRQ", clear_delay);
    irq_expect  = '0;
    irq_unknown = '0;
    expect_register(REG_IRQ, 32'h0, "IRQ after its W1C");
    check_pins("IRQ cleared");

    $display("BENCH NOTE %s: status_irq falls %0d cycles after an IRQ_EN write and %0d after a W1C",
             name, enable_delay, clear_delay);
    if (clear_delay - enable_delay != 2) begin
      fail($sformatf("%s: status_irq fell %0d core cycles after a W1C and %0d after an IRQ_EN write, expected 2 more",
                     name, clear_delay, enable_delay));
    end
  endtask

  // A counter clear reaches CNT_PKT[0] at the cfg_clk edge after the write's
  // acceptance, and the read is accepted at exactly that edge. Silicon
  // returns the count and a simulation without delays returns 0, so both
  // are taken and any other value fails.
  task automatic read_at_clear_edge();
    logic [31:0] count;
    logic [31:0] value;
    longint      write_accepted;
    longint      read_accepted;
    int          guard;

    read_register(packets_address(0), count);
    if (count[15:0] == 16'h0) begin
      fail($sformatf("%s: CNT_PKT[0] is 0 ahead of the read at the clear edge", name));
      return;
    end

    guard = 0;
    present_write(packets_address(0), 32'h0);
    while (axi_awready !== 1'b1 && guard < 400) begin
      @(negedge core_clk);
      guard++;
    end
    axi_araddr  = packets_address(0);
    axi_arvalid = 1'b1;
    await_write_acceptance(guard);
    write_accepted = core_cycle;
    axi_awvalid    = 1'b0;
    axi_wvalid     = 1'b0;

    while (axi_arready !== 1'b1 && guard < 400) begin
      @(negedge core_clk);
      guard++;
    end
    while (axi_arready === 1'b1 && guard < 400) begin
      @(negedge core_clk);
      guard++;
    end
    read_accepted = core_cycle;
    axi_arvalid   = 1'b0;
    axi_rready    = 1'b1;
    while (axi_rvalid !== 1'b1 && guard < 400) begin
      @(negedge core_clk);
      guard++;
    end
    value = axi_rdata;
    while ((axi_rvalid === 1'b1 || axi_bvalid === 1'b1) && guard < 400) begin
      @(negedge core_clk);
      guard++;
    end
    axi_rready = 1'b0;
    axi_bready = 1'b0;

    if (guard >= 400) fail($sformatf("%s: read at the clear edge did not complete", name));
    else if (read_accepted - write_accepted != 2) begin
      fail($sformatf("%s: read accepted %0d core cycles after the clear, expected 2", name, read_accepted - write_accepted));
    end
    else if (value !== count && value !== 32'h0) begin
      fail($sformatf("%s: CNT_PKT[0] read at its clear edge returned %08h, expected %08h or 0", name, value, count));
    end
    $display("BENCH NOTE %s: CNT_PKT[0] read at its clear edge returned %08h, count %08h", name, value, count);
    model.clear_packets_sent(0);
    packets_received[0] = 0;
    expect_register(packets_address(0), 32'h0, "CNT_PKT[0] after the clear");
  endtask

  // Payloads whose last beat holds 4, 8, 12 and 16 bytes, with pkt_ready
  // held low long enough to fill every descriptor. Copy 0 has short
  // payloads of all four sizes and must pair each with every descriptor.
  task automatic last_beat_phase();
    int lengths [4];
    irq_clear_timing();
    read_at_clear_edge();
    clear_counters();
    if (copy_index == 0) begin
      lengths = '{4, 8, 12, 16};
      make_table(3, 4, 6, 8);
    end
    else begin
      lengths = '{256, 252, 20, 24};
      make_table(20, 20, 6, 6);
    end
    for (int s = 0; s < STREAM_COUNT; s++) configure_stream(s, lengths[s]);
    program_table();
    request_load();
    traffic(1);
    clear_descriptor_coverage();
    set_enables(4'hF);
    ready_mode = READY_LOW;
    traffic(4);
    ready_mode = READY_HIGH;
    traffic(4);
    ready_mode = READY_LOW;
    traffic(4);
    ready_mode    = READY_RANDOM;
    ready_percent = 30;
    traffic(14);
    ready_mode = READY_BURSTS;
    traffic(30);
    ready_mode = READY_HIGH;
    wait_delivered();
    report_descriptor_coverage();
    stop_all("last beat sizes");
  endtask

  // Drops among packets of 4 to 12 bytes, so that a packet and the first
  // word after a drop share one line
  task automatic short_packet_phase();
    int lengths [4];
    if (copy_index == 0) lengths = '{8, 4, 12, 4};
    else lengths = '{12, 8, 4, 8};
    clear_counters();
    clear_irq(12'hFFF);
    clear_drop_coverage();
    for (int s = 0; s < STREAM_COUNT; s++) configure_stream(s, lengths[s]);
    set_enables(4'hF);
    ready_mode = READY_LOW;
    traffic(16);
    ready_mode    = READY_RANDOM;
    ready_percent = 30;
    traffic(12);
    ready_mode = READY_TOGGLE;
    traffic(12);
    ready_mode = READY_LOW;
    traffic(8);
    ready_mode = READY_HIGH;
    wait_cycles(2000);
    traffic(4);
    wait_delivered();
    for (int s = 0; s < STREAM_COUNT; s++) begin
      $display("BENCH NOTE %s: short packets of stream %0d, drops at word positions %b", name, s, enc_drop_positions[s]);
      if (enc_drop_positions[s][3:1] == 3'b000) begin
        fail($sformatf("%s: stream %0d had no drop after word 0 of a line", name, s));
      end
    end
    finish_encoded("short packets");
  endtask

  task automatic swap_scenario();
    random_act = 0;
    traffic(10);
    wait_delivered();
    check_active_bank("table A");
    clear_irq(12'h008);

    // armed, ACT withheld
    if (copy_index == 0) make_table(20, 20, 20, 3);
    else make_table(10, 30, 15, 8);
    program_table();
    write_register(REG_SWAP, SWAP_ARM);
    model.arm_swap();
    expect_register(REG_STATUS, status_expect(), "STATUS armed", 32'h0000_0C00);
    traffic(6);
    wait_delivered();
    check_active_bank("armed without ACT");
    expect_register(REG_IRQ, 32'(irq_expect), "IRQ armed without ACT");

    // shadow refused while armed, second arm changes nothing, disarm
    write_register(shadow_address(7), 32'h5, RESP_SLVERR);
    model.write_shadow(7, 1'b1, 1);
    expect_register(shadow_address(7), 32'(model.shadow_entry(7)), "SHADOW[7] after a refused write");
    write_register(REG_SWAP, SWAP_ARM);
    expect_register(REG_STATUS, status_expect(), "STATUS armed twice", 32'h0000_0C00);
    write_register(REG_SWAP, SWAP_DISARM);
    model.disarm_swap();
    expect_register(REG_STATUS, status_expect(), "STATUS disarmed", 32'h0000_0C00);

    // rewrite, ARM with DISARM arms nothing, then ARM and ACT
    if (copy_index == 0) make_table(5, 25, 12, 18);
    else make_table(33, 5, 5, 17);
    program_table();
    write_register(REG_SWAP, SWAP_ARM | SWAP_DISARM);
    expect_register(REG_STATUS, status_expect(), "STATUS after ARM with DISARM", 32'h0000_0C00);
    write_register(REG_SWAP, SWAP_ARM);
    model.arm_swap();
    enqueue_mtp(0);
    enqueue_mtp(1);
    enqueue_traffic(4);
    settle();
    wait_delivered();
    check_active_bank("after ACT");
    checkpoint("after ACT");
    clear_irq(12'h008);

    // ARM with LOAD, one copy at an ACT header
    if (copy_index == 0) make_table(16, 16, 16, 15);
    else make_table(40, 8, 8, 4);
    program_table();
    write_register(REG_SWAP, SWAP_ARM | SWAP_LOAD);
    model.arm_swap();
    model.request_load();
    expect_register(REG_STATUS, status_expect(), "STATUS with ARM and LOAD", 32'h0000_0C00);
    write_register(shadow_address(12), 32'h6, RESP_SLVERR);
    enqueue_mtp(1);
    enqueue_traffic(4);
    settle();
    wait_delivered();
    check_active_bank("after ARM with LOAD");
    checkpoint("after ARM with LOAD");

    // ACT without an arm changes nothing
    random_act = 1;
    traffic(10);
    wait_delivered();
    check_active_bank("ACT without an arm");
  endtask

  task automatic check_active_after(string label);
    wait_delivered();
    check_active_bank(label);
  endtask

  task automatic overflow_phase();
    int lengths [4];
    if (copy_index == 0) lengths = '{252, 252, 252, 252};
    else lengths = '{128, 252, 64, 200};
    clear_counters();
    clear_irq(12'hFFF);
    model_attached = 0;
    encoded_mode   = 1;
    for (int s = 0; s < STREAM_COUNT; s++) configure_stream(s, lengths[s]);
    set_irq_enable(12'h0F0);
    set_enables(4'hF);

    ready_mode = READY_HIGH;
    traffic(10);
    ready_mode = READY_LOW;
    traffic(90);
    expect_register(REG_IRQ, 32'h0F0, "OVERFLOW flags with pkt_ready low", 32'h0F0);
    wait_cycles(6);
    if (status_irq !== 1'b1) fail($sformatf("%s: status_irq low with OVERFLOW flags enabled", name));
    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    traffic(40);
    ready_mode = READY_HIGH;
    wait_cycles(3000);
    traffic(10);
    wait_delivered();
    finish_encoded("overflow");
  endtask

  // Every stream must have dropped, and all its slots up to its stop must
  // have arrived
  task automatic finish_encoded(string label);
    int stop_mtp;
    set_enables(4'h0);
    stop_mtp = mtp_number;
    traffic(2);
    wait_delivered();
    for (int s = 0; s < STREAM_COUNT; s++) begin
      if (enc_next_index[s] != 0 || enc_next_mtp[s] != stop_mtp) begin
        fail($sformatf("%s: stream %0d ended framing_before slot %0d of MTP %0d, expected the end of MTP %0d",
                       name, s, enc_next_index[s], enc_next_mtp[s], stop_mtp - 1));
      end
      if (enc_gaps[s] == 0) fail($sformatf("%s: stream %0d never dropped an MTP", name, s));
      overflow_expect[s] = enc_gaps[s];
      if (enc_gaps[s] > 0) irq_expect[IRQ_OVERFLOW + s] = 1'b1;
    end
    if (enc_flag_errors > 0) begin
      fail($sformatf("%s: %0d packets had a wrong discontinuity flag, %0d packets were due one", name, enc_flag_errors, enc_flags_due));
    end
    checkpoint(label);
    clear_irq(12'hFFF);
    check_pins({label, " cleared"});
  endtask

  // Tables and lengths that are not whole lines move the first word after a
  // drop around the line and the ring. pkt_ready held low gives runs of
  // dropped MTPs, and toggling gives drops between accepted MTPs.
  task automatic discontinuity_phase();
    int lengths [4];
    int lines_seen;

    // loaded with the model attached so that the encoder follows the table
    model_attached = 1;
    encoded_mode   = 0;
    if (copy_index == 0) make_table(17, 13, 21, 11);
    else make_table(21, 9, 19, 13);
    program_table();
    request_load();
    traffic(2);
    check_active_bank("discontinuity table");

    if (copy_index == 0) lengths = '{148, 116, 180, 92};
    else lengths = '{188, 76, 164, 116};
    clear_counters();
    clear_irq(12'hFFF);
    clear_drop_coverage();
    model_attached = 0;
    encoded_mode   = 1;
    for (int s = 0; s < STREAM_COUNT; s++) configure_stream(s, lengths[s]);
    set_enables(4'hF);

    ready_mode = READY_HIGH;
    traffic(4);
    ready_mode = READY_LOW;
    traffic(30);
    ready_mode    = READY_RANDOM;
    ready_percent = 25;
    traffic(30);
    ready_mode = READY_TOGGLE;
    traffic(50);
    ready_mode    = READY_RANDOM;
    ready_percent = 40;
    traffic(30);
    ready_mode = READY_HIGH;
    wait_cycles(3000);
    traffic(6);
    wait_delivered();

    // the stimulus itself must have reached every case
    for (int s = 0; s < STREAM_COUNT; s++) begin
      lines_seen = $countones(enc_drop_lines[s]);
      $display("BENCH NOTE %s: stream %0d drops at word positions %b, %0d lines, %0d single, %0d multiple",
               name, s, enc_drop_positions[s], lines_seen, enc_single_drops[s], enc_multiple_drops[s]);
      if (enc_drop_positions[s] != 4'hF || lines_seen < 8 || enc_single_drops[s] == 0 || enc_multiple_drops[s] == 0) begin
        fail($sformatf("%s: stream %0d drops did not cover every word position, 8 lines, single and multiple drops", name, s));
      end
    end
    $display("BENCH NOTE %s: %0d packets start after a drop in their first line, %0d hold one there",
             name, enc_before_start, enc_after_start);
    if (enc_before_start == 0 || enc_after_start == 0) begin
      fail($sformatf("%s: no packet shared its first line with the first word after a drop", name));
    end
    finish_encoded("discontinuity");
  endtask

  task automatic errors_scenario();
    traffic(10);

    // mixed words between MTPs and back to back, missing header codes
    enqueue_mixed(4'b0011);
    enqueue_traffic(2);
    enqueue_mixed(4'b1000);
    enqueue_mixed(4'b0111);
    enqueue_traffic(2);
    for (int index = 0; index < 4; index++) enqueue_mixed(4'(1 + data_random.below(14)));
    enqueue_traffic(2);
    enqueue_mtp(0, 1);
    enqueue_traffic(3);
    enqueue_mixed(4'b0101);
    enqueue_mtp(0, 1);
    enqueue_traffic(3);
    settle();
    wait_delivered();
    if (model.framing_errors() != 10) begin
      fail($sformatf("%s: model counted %0d framing errors, the bench sent 10", name, model.framing_errors()));
    end
    checkpoint("framing errors");
    clear_irq(12'h004);
    write_register(REG_CNT_FRAME, 32'h0);
    model.clear_framing_errors();

    // block lock
    lose_block_lock("lock loss");
    traffic(10);
    wait_delivered();
    checkpoint("after relock");
    stop_all("errors");

    overflow_phase();
    discontinuity_phase();
    short_packet_phase();
    lock_loss_together();
  endtask

  // Lanes that leave block lock in the same cycle each count in CNT_LOCK
  task automatic lock_loss_together();
    logic [3:0] lanes;
    settle();
    write_register(REG_CNT_LOCK, 32'h0);
    lock_expect = 0;
    for (int cycle = 0; cycle < 79; cycle++) begin
      lanes = '0;
      for (int lane = 0; lane < 4; lane++) lanes[lane] = (cycle >= 16*lane) && (cycle <= 16*lane + 30);
      enqueue_bad_headers(lanes);
    end
    model.link_loss();
    lock_expect += 4;
    irq_expect[IRQ_LOCK_LOSS] = 1'b1;
    enqueue_bad_headers(4'b1111);
    enqueue_fill(64);
    quiet_status(4'b1111, "lanes relocked together");
    enqueue_fill(8);
    repeat (16) enqueue_bad_headers(4'b1111);
    enqueue_fill(10);
    model.link_loss();
    lock_expect += 4;
    quiet_status(4'b0000, "lanes out of lock in one cycle");
    enqueue_fill(70);
    quiet_status(4'b1111, "relocked at the end");
    enqueue_scrambler_reset();
  endtask

  // ==========================================================================
  // Helper steps
  // ==========================================================================

  // Long checks run in their own process, so that their code is compiled
  // once rather than at every call
  typedef enum int {HELP_CHECKPOINT, HELP_WAIT_STOPPED, HELP_ACTIVE, HELP_SHADOW, HELP_TRAFFIC} help_e;

  help_e help_kind;
  int    help_argument;
  string help_label;
  int    helps_posted = 0;
  int    helps_done = 0;

  task automatic ask_helper(help_e kind, int argument, string label);
    int ticket;
    wait (helps_posted == helps_done);
    help_kind     = kind;
    help_argument = argument;
    help_label    = label;
    ticket        = helps_posted;
    helps_posted++;
    wait (helps_done > ticket);
  endtask

  initial begin : helper
    forever begin
      wait (helps_posted > helps_done);
      case (help_kind)
        HELP_CHECKPOINT:   do_checkpoint(help_label, help_argument != 0);
        HELP_WAIT_STOPPED: do_wait_stopped();
        HELP_ACTIVE:       do_check_active_bank(help_label);
        HELP_SHADOW:       do_check_shadow_bank(help_label);
        default:           do_traffic(help_argument);
      endcase
      helps_done++;
    end
  end

  task automatic checkpoint(string label, bit drained = 1);
    ask_helper(HELP_CHECKPOINT, int'(drained), label);
  endtask

  task automatic wait_stopped();
    ask_helper(HELP_WAIT_STOPPED, 0, "");
  endtask

  task automatic check_active_bank(string label);
    ask_helper(HELP_ACTIVE, 0, label);
  endtask

  task automatic check_shadow_bank(string label);
    ask_helper(HELP_SHADOW, 0, label);
  endtask

  task automatic traffic(int count);
    ask_helper(HELP_TRAFFIC, count, "");
  endtask


  // ==========================================================================
  // Commands from the run sequence
  // ==========================================================================

  // Every step runs from this one process, so that each step is compiled
  // once however many runs use it
  command_e command;
  int       command_argument0;
  int       command_argument1;
  string    command_label;
  int       commands_posted = 0;
  int       commands_done = 0;

  task automatic post(command_e step, int argument0 = 0, int argument1 = 0, string label = "");
    command           = step;
    command_argument0 = argument0;
    command_argument1 = argument1;
    command_label     = label;
    commands_posted++;
  endtask

  initial begin : command_server
    forever begin
      wait (commands_posted > commands_done);
      case (command)
        CMD_START_CLOCK:     start_clock(command_argument0, command_argument1);
        CMD_RELEASE_RX:      release_rx_reset();
        CMD_BRING_UP:        standard_bring_up(command_argument0 == 0 ? 4'hF : 4'(command_argument0));
        CMD_BRING_UP_SINGLE: bring_up(4'b0001, 252, 252, 252, 252, 63, 0, 0, 0);
        CMD_TRAFFIC:         traffic(command_argument0);
        CMD_SETTLE:          settle();
        CMD_FINISH:          finish(command_label);
        CMD_FIRST_CYCLE:     first_cycle_access(command_argument0 != 0);
        CMD_RECOVER:         recover_after_reset(command_argument0 != 0, command_label);
        CMD_RX_RESET:        rx_reset_event(command_argument0, command_label);
        CMD_CFG_RESET:       cfg_reset_event(command_argument0, command_label);
        CMD_STREAMS:         streams_scenario();
        CMD_SWAP:            swap_scenario();
        CMD_CHECK_ACTIVE:    check_active_after(command_label);
        CMD_ERRORS:          errors_scenario();
        CMD_SATURATE_INPUT:  saturate_input(command_argument0, command_argument1);
        CMD_SATURATE_OUTPUT: saturate_output(command_argument0);
        CMD_TEST_MODE:       enter_test_mode();
        CMD_SCAN_ACCESS:     scan_clock_access();
        default:             fail($sformatf("%s: unknown step %0d", name, command));
      endcase
      commands_done++;
    end
  end

endmodule
