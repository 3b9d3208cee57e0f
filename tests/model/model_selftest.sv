// ============================================================================
// model_selftest.sv : self-test of the Arda-DPIN reference model
// ============================================================================

module model_selftest;
  import dpin_model_pkg::*;

  int passed;
  int failed;

  // stream of each slot in the frames built here, -1 for none
  int allocation[64];

  // next byte of each stream's test sequence
  int next_index[4];

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  function automatic void check(bit condition, string name);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // ==========================================================================
  // Bit-serial references
  // ==========================================================================

  function automatic logic [63:0] serial_key(ref logic [22:0] state);
    logic [63:0] key;
    for (int step = 0; step < 64; step++) begin
      key[step] = state[22];
      state     = {state[21:0], state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]};
    end
    return key;
  endfunction

  function automatic logic [7:0] serial_crc(input byte_queue_t message);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    foreach (message[index]) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = crc[7] ^ message[index][bit_index];
        crc      = {crc[6:0], 1'b0};
        if (feedback) crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic logic [7:0] serial_hec(input logic [23:0] upper);
    byte_queue_t message;
    message.push_back(upper[23:16]);
    message.push_back(upper[15:8]);
    message.push_back(upper[7:0]);
    return serial_crc(message);
  endfunction

  function automatic logic [31:0] expected_header(input logic discontinuity, input logic [10:0] hop_id, input int length);
    logic [23:0] upper;
    upper = {3'b000, discontinuity, 1'b0, hop_id, 8'(length % 256)};
    return {upper, serial_hec(upper)};
  endfunction

  // ==========================================================================
  // Frame builder
  // ==========================================================================

  function automatic logic [7:0] pattern(int stream, int index);
    return 8'((index * 37) + (index / 256) + (stream * 64));
  endfunction

  function automatic void set_allocation(int stream_odd, int stream_even);
    allocation[0] = -1;
    for (int slot = 1; slot < 64; slot++) begin
      allocation[slot] = (slot % 2 == 1) ? stream_odd : stream_even;
    end
  endfunction

  function automatic void load_shadow(dpin_model model);
    for (int slot = 0; slot < 64; slot++) begin
      if (allocation[slot] >= 0) model.write_shadow(slot, 1'b1, allocation[slot]);
      else                       model.write_shadow(slot, 1'b0, 0);
    end
  endfunction

  // Uncounted slots carry 8'hEE, which never starts an MTP and would show
  // up in a payload if the model steered it.
  function automatic logic [255:0] mtp_word(int word_number, bit act, bit counted);
    logic [255:0] word;
    int           slot;
    int           stream;
    for (int position = 0; position < 8; position++) begin
      slot = 8 * word_number + position;
      for (int lane = 0; lane < 4; lane++) begin
        word[64*lane + 8*position +: 8] = 8'hEE;
      end
      if (slot == 0) begin
        word[7:0]     = 8'hC5;
        word[71:64]   = {7'b0, act};
        word[135:128] = 8'h00;
        word[199:192] = 8'h00;
      end
      else begin
        stream = allocation[slot];
        if (counted && stream >= 0) begin
          for (int lane = 0; lane < 4; lane++) begin
            word[64*lane + 8*position +: 8] = pattern(stream, next_index[stream]);
            next_index[stream]++;
          end
        end
      end
    end
    return word;
  endfunction

  function automatic void push_mtp(dpin_model model, bit act, bit counted);
    for (int word_number = 0; word_number < 8; word_number++) begin
      model.push_word(mtp_word(word_number, act, counted));
    end
  endfunction

  function automatic void push_words(dpin_model model, int first, int last, bit act, bit counted);
    for (int word_number = first; word_number <= last; word_number++) begin
      model.push_word(mtp_word(word_number, act, counted));
    end
  endfunction

  function automatic logic [255:0] garbage_word();
    logic [255:0] word;
    word      = {8{$urandom()}};
    word[7:0] = 8'h3C;
    return word;
  endfunction

  function automatic void reset_sequences();
    foreach (next_index[s]) next_index[s] = 0;
  endfunction

  // ==========================================================================
  // Packet check
  // ==========================================================================

  function automatic void check_packet(dpin_packet packet, int stream, logic [10:0] hop_id,
                                       int length, int first_index, string name);
    bit payload_ok;
    if (packet == null) begin
      check(0, {name, ": packet missing"});
      return;
    end
    check(packet.stream == stream, {name, ": stream"});
    check(packet.header == expected_header(1'b0, hop_id, length),
          $sformatf("%s: header %08h, expected %08h", name, packet.header, expected_header(1'b0, hop_id, length)));
    check(packet.payload.size() == length, $sformatf("%s: %0d payload bytes", name, packet.payload.size()));
    payload_ok = 1;
    foreach (packet.payload[index]) begin
      if (packet.payload[index] != pattern(stream, first_index + index)) payload_ok = 0;
    end
    check(payload_ok, {name, ": payload bytes ", packet.describe()});
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_scrambler();
    logic [22:0] seeds[4] = '{23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB};
    for (int lane = 0; lane < 4; lane++) begin
      lane_scrambler scrambler = new(lane);
      logic [22:0]   state     = seeds[lane];
      logic [63:0]   first_key;
      bit            match     = 1;
      for (int block = 0; block < 40; block++) begin
        logic [63:0] key = serial_key(state);
        if (block == 0) first_key = key;
        if (scrambler.next_key() !== key) match = 0;
      end
      check(match, $sformatf("scrambler lane %0d keys against the serial register", lane));
      scrambler.reset();
      check(scrambler.next_key() === first_key, $sformatf("scrambler lane %0d reset to seed", lane));
    end
  endtask

  task automatic test_hec();
    byte_queue_t check_string;
    bit          match = 1;
    logic [23:0] upper;
    logic [31:0] header;

    // CRC-8 check value of "123456789" for x^8+x^2+x+1, init 0
    check_string = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    check(serial_crc(check_string) == 8'hF4, "serial CRC-8 check value");

    for (int trial = 0; trial < 500; trial++) begin
      upper = (trial < 2) ? {24{trial[0]}} : 24'($urandom());
      if (hec8(upper) !== serial_hec(upper)) match = 0;
    end
    check(match, "hec8 against the serial CRC");

    header = make_header(1'b1, 11'h5A5, 256);
    check(header[31:29] == 3'b000 && header[28] == 1'b1 && header[27] == 1'b0,
          "make_header PDF and SuppID");
    check(header[26:16] == 11'h5A5 && header[15:8] == 8'h00, "make_header HopID and length 256");
    check(header == expected_header(1'b1, 11'h5A5, 256), "make_header HEC");
  endtask

  // Two streams on alternate slots, eight 252-byte packets each
  task automatic test_two_streams();
    dpin_model model = new(4);
    bit        ok;
    reset_sequences();
    set_allocation(0, 1);
    model.enable_stream(0, 11'h123, 252);
    model.enable_stream(1, 11'h456, 252);
    load_shadow(model);
    model.arm_swap();

    // search
    for (int count = 0; count < 3; count++) model.push_word(garbage_word());
    check(!model.mtp_locked() && model.framing_errors() == 0, "two streams: no lock before the code");

    // first header has no ACT, so nothing is steered
    push_mtp(model, 1'b0, 1'b0);
    check(model.mtp_locked(), "two streams: locked on the code");
    check(model.swap_armed() && model.active_entry(1) == 3'b000, "two streams: swap waits for ACT");
    check(model.held_bytes(0) == 0 && model.held_bytes(1) == 0, "two streams: no bytes without a table");

    // 17 MTPs from the ACT header on
    push_mtp(model, 1'b1, 1'b1);
    check(!model.swap_armed(), "two streams: arm clears on ACT");
    check(model.active_entry(0) == 3'b000 && model.active_entry(1) == 3'b100 && model.active_entry(2) == 3'b101,
          "two streams: active bank copied");
    for (int count = 1; count < 17; count++) push_mtp(model, 1'b0, 1'b1);

    for (int s = 0; s < 2; s++) begin
      logic [10:0] hop_id = (s == 0) ? 11'h123 : 11'h456;
      check(model.pending(s) == 8, $sformatf("two streams: stream %0d has %0d packets", s, model.pending(s)));
      check(model.packets_sent(s) == 8, $sformatf("two streams: stream %0d count", s));
      for (int number = 0; number < 8; number++) begin
        dpin_packet packet = model.pop(s);
        check_packet(packet, s, hop_id, 252, 252 * number, $sformatf("two streams: stream %0d packet %0d", s, number));
        if (packet != null && number == 0) begin
          byte_queue_t bytes = packet.wire_bytes();
          check(packet.num_beats() == 16, "two streams: 16 beats");
          check(bytes.size() == 256 && {bytes[0], bytes[1], bytes[2], bytes[3]} == packet.header
                && bytes[4] == packet.payload[0] && bytes[255] == packet.payload[251],
                "two streams: wire bytes");
          check(packet.equals(packet) && !packet.equals(null), "two streams: packet compare");
        end
      end
    end
    check(model.held_bytes(0) == 17 * 128 - 8 * 252 && model.held_bytes(1) == 17 * 124 - 8 * 252,
          "two streams: remainders held");
    ok = model.pending(2) == 0 && model.pending(3) == 0 && model.stream_stopped(2) && model.stream_stopped(3);
    check(ok, "two streams: idle streams untouched");
  endtask

  // Load without ACT, refused shadow writes, then swap on ACT and disarm
  task automatic test_swap_and_load();
    dpin_model  model = new(2);
    dpin_packet packet;
    reset_sequences();
    model.enable_stream(0, 11'h001, 252);
    model.enable_stream(1, 11'h002, 252);

    // load without ACT
    set_allocation(0, 0);
    load_shadow(model);
    model.write_shadow(0, 1'b1, 0);
    model.request_load();
    check(model.load_pending(), "load: pending");
    check(!model.stream_stopped(3) && model.pending(3) == 0, "load: missing stream reads 0");
    model.write_shadow(5, 1'b1, 1);
    check(model.shadow_entry(5) == 3'b100, "load: shadow write refused while pending");
    push_mtp(model, 1'b0, 1'b1);
    check(!model.load_pending() && model.active_entry(5) == 3'b100, "load: copied at a header without ACT");
    check(model.active_entry(0) == 3'b100, "load: entry 0 held");
    check_packet(model.pop(0), 0, 11'h001, 252, 0, "load: first packet");

    // swap waits for ACT
    set_allocation(1, 1);
    load_shadow(model);
    model.write_shadow(9, 1'b1, 3);
    check(model.shadow_entry(9) == 3'b101, "swap: shadow write to a missing stream refused");
    set_allocation(0, 0);
    model.arm_swap();
    model.write_shadow(7, 1'b1, 0);
    check(model.shadow_entry(7) == 3'b101, "swap: shadow write refused while armed");
    push_mtp(model, 1'b0, 1'b1);
    check(model.swap_armed() && model.active_entry(7) == 3'b100, "swap: no copy without ACT");
    check_packet(model.pop(0), 0, 11'h001, 252, 252, "swap: old table before ACT");

    set_allocation(1, 1);
    push_mtp(model, 1'b1, 1'b1);
    check(!model.swap_armed() && model.active_entry(7) == 3'b101, "swap: copied on ACT");
    check_packet(model.pop(1), 1, 11'h002, 252, 0, "swap: new table from slot 1");
    check(model.pending(0) == 0 && model.held_bytes(0) == 0, "swap: old stream gets nothing");

    // disarm
    set_allocation(0, 0);
    load_shadow(model);
    set_allocation(1, 1);
    model.arm_swap();
    model.disarm_swap();
    push_mtp(model, 1'b1, 1'b1);
    check(!model.swap_armed() && model.active_entry(7) == 3'b101, "disarm: ACT ignored");
    check_packet(model.pop(1), 1, 11'h002, 252, 252, "disarm: table kept");

    // ACT while armed with a load pending makes one copy
    set_allocation(0, 0);
    model.arm_swap();
    model.request_load();
    push_mtp(model, 1'b1, 1'b1);
    check(!model.swap_armed() && !model.load_pending() && model.active_entry(7) == 3'b100,
          "ACT with load: both clear");
    check_packet(model.pop(0), 0, 11'h001, 252, 504, "ACT with load: stream 0 again");
    packet = model.pop(0);
    check(packet == null, "ACT with load: no extra packet");
  endtask

  // Disable in mid MTP, short last packet at the next header
  task automatic test_stop();
    dpin_model model = new(2);
    reset_sequences();
    set_allocation(0, 0);
    load_shadow(model);
    model.request_load();
    model.enable_stream(0, 11'h7FF, 64);

    push_mtp(model, 1'b0, 1'b1);
    check(model.pending(0) == 3 && model.held_bytes(0) == 60, "stop: three packets from the first MTP");

    push_words(model, 0, 3, 1'b0, 1'b1);
    model.disable_stream(0);
    push_words(model, 4, 7, 1'b0, 1'b1);
    check(!model.stream_stopped(0) && model.pending(0) == 7, "stop: MTP in progress still steered");

    model.push_word(mtp_word(0, 1'b0, 1'b0));
    check(model.stream_stopped(0), "stop: stopped at the next header");
    push_words(model, 1, 7, 1'b0, 1'b0);
    check(model.pending(0) == 8 && model.packets_sent(0) == 8, "stop: eight packets");
    for (int number = 0; number < 7; number++) begin
      check_packet(model.pop(0), 0, 11'h7FF, 64, 64 * number, $sformatf("stop: packet %0d", number));
    end
    check_packet(model.pop(0), 0, 11'h7FF, 56, 448, "stop: short last packet");
  endtask

  // Enable again during the drain, and stop at once on link loss
  task automatic test_restart_and_link_loss();
    dpin_model model = new(2);
    int        restart_index;
    reset_sequences();
    set_allocation(0, 0);
    load_shadow(model);
    model.request_load();
    model.enable_stream(0, 11'h010, 200);

    push_mtp(model, 1'b0, 1'b1);
    push_words(model, 0, 3, 1'b0, 1'b1);
    model.disable_stream(0);
    model.enable_stream(0, 11'h009, 128);
    push_words(model, 4, 7, 1'b0, 1'b1);

    model.push_word(mtp_word(0, 1'b0, 1'b0));
    push_words(model, 1, 7, 1'b0, 1'b0);
    check(!model.stream_stopped(0) && model.held_bytes(0) == 0, "restart: not steered in the stop MTP");
    restart_index = next_index[0];
    push_mtp(model, 1'b0, 1'b1);

    check(model.pending(0) == 4, $sformatf("restart: %0d packets", model.pending(0)));
    check_packet(model.pop(0), 0, 11'h010, 200, 0, "restart: packet 0");
    check_packet(model.pop(0), 0, 11'h010, 200, 200, "restart: packet 1");
    check_packet(model.pop(0), 0, 11'h010, 104, 400, "restart: short packet");
    check_packet(model.pop(0), 0, 11'h009, 128, restart_index, "restart: new HopID and length");

    // link loss finishes a stopping stream at once
    push_words(model, 0, 2, 1'b0, 1'b1);
    model.disable_stream(0);
    check(!model.stream_stopped(0), "link loss: stopping");
    model.link_loss();
    check(model.stream_stopped(0) && !model.mtp_locked(), "link loss: stopped at once");
    check_packet(model.pop(0), 0, 11'h009, 128, restart_index + 128, "link loss: full packet first");
    check_packet(model.pop(0), 0, 11'h009, 88, restart_index + 256, "link loss: short packet");
    check(model.framing_errors() == 0, "link loss: no framing error");
  endtask

  // Search, lock, mixed word, missing code and relock
  task automatic test_mtp_lock();
    dpin_model model = new(2);
    logic [255:0] word;
    reset_sequences();
    set_allocation(0, 0);
    load_shadow(model);
    model.request_load();
    model.enable_stream(0, 11'h0AA, 252);

    for (int count = 0; count < 5; count++) model.push_word(garbage_word());
    check(!model.mtp_locked() && model.load_pending(), "lock: nothing before the code");

    push_mtp(model, 1'b0, 1'b1);
    check(model.mtp_locked() && !model.load_pending(), "lock: search finds the header");

    push_words(model, 0, 2, 1'b0, 1'b1);
    model.push_mixed_word();
    check(model.framing_errors() == 1 && model.mtp_locked(), "lock: mixed word counts");
    push_words(model, 3, 7, 1'b0, 1'b1);

    // code missing in word 0
    word      = mtp_word(0, 1'b0, 1'b0);
    word[7:0] = 8'h3C;
    model.push_word(word);
    check(model.framing_errors() == 2 && !model.mtp_locked(), "lock: missing code drops lock");
    push_words(model, 1, 3, 1'b0, 1'b0);
    check(!model.mtp_locked(), "lock: words after the loss dropped");

    push_mtp(model, 1'b0, 1'b1);
    check(model.mtp_locked(), "lock: relocked");
    check(model.pending(0) == 3, "lock: three packets");
    for (int number = 0; number < 3; number++) begin
      check_packet(model.pop(0), 0, 11'h0AA, 252, 252 * number, $sformatf("lock: packet %0d", number));
    end

    // link loss keeps a running stream and its partial MTP
    push_words(model, 0, 3, 1'b0, 1'b1);
    model.link_loss();
    check(!model.mtp_locked() && !model.stream_stopped(0), "lock: running stream kept on link loss");
    push_mtp(model, 1'b0, 1'b1);
    check_packet(model.pop(0), 0, 11'h0AA, 252, 756, "lock: continuous after relock");
    check(model.held_bytes(0) == 124, "lock: partial MTP kept");
  endtask

  // Two copies side by side, then a core reset of one
  task automatic test_instances_and_reset();
    dpin_model    first  = new(4);
    dpin_model    second = new(2);
    dpin_packet   packet;
    logic [255:0] word;

    set_allocation(0, 0);
    load_shadow(first);
    first.request_load();
    first.enable_stream(0, 11'h00A, 252);
    set_allocation(1, 1);
    load_shadow(second);
    second.request_load();
    second.enable_stream(1, 11'h014, 252);

    // same words into both copies
    reset_sequences();
    for (int word_number = 0; word_number < 8; word_number++) begin
      word = mtp_word(word_number, 1'b0, 1'b1);
      first.push_word(word);
      second.push_word(word);
    end
    check(first.active_entry(2) == 3'b100 && second.active_entry(2) == 3'b101, "instances: separate tables");
    check(first.pending(0) == 1 && first.pending(1) == 0 && second.pending(1) == 1, "instances: separate streams");
    check_packet(second.pop(1), 1, 11'h014, 252, 0, "instances: second copy packet");
    packet = first.pop(0);
    check(packet != null && packet.header == expected_header(1'b0, 11'h00A, 252), "instances: first copy header");

    word      = mtp_word(0, 1'b0, 1'b0);
    word[7:0] = 8'h3C;
    second.push_word(word);
    check(first.mtp_locked() && !second.mtp_locked(), "instances: separate lock");
    check(first.framing_errors() == 0 && second.framing_errors() == 1, "instances: separate counters");

    // core reset of the first copy
    push_words(first, 0, 3, 1'b0, 1'b1);
    first.arm_swap();
    first.core_reset();
    check(first.active_entry(2) == 3'b000 && !first.swap_armed() && !first.mtp_locked(), "reset: bank and swap cleared");
    check(first.held_bytes(0) == 0 && first.packets_sent(0) == 0 && first.pending(0) == 0, "reset: stream and counters cleared");
    check(!first.stream_stopped(0) && first.stream_stopped(1), "reset: enabled stream starts again");
    check(first.shadow_entry(2) == 3'b100, "reset: shadow bank kept");
    check(second.active_entry(2) == 3'b101 && second.framing_errors() == 1, "reset: other copy untouched");

    reset_sequences();
    set_allocation(0, 0);
    first.request_load();
    push_mtp(first, 1'b0, 1'b1);
    check_packet(first.pop(0), 0, 11'h00A, 252, 0, "reset: restarted after a load");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    passed = 0;
    failed = 0;

    test_scrambler();
    test_hec();
    test_two_streams();
    test_swap_and_load();
    test_stop();
    test_restart_and_link_loss();
    test_mtp_lock();
    test_instances_and_reset();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model self-test failed");
  end

endmodule
