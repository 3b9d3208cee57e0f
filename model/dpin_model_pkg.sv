// ============================================================================
// dpin_model_pkg.sv : Arda-DPIN transaction-level reference model
// ============================================================================

package dpin_model_pkg;

  // ==========================================================================
  // Datasheet constants
  // ==========================================================================

  // These are copied from the datasheet rather than imported from dpin_pkg,
  // so that a wrong value in the RTL package shows up as a mismatch.
  localparam int          MAX_STREAMS      = 4;
  localparam int          MTP_WORDS        = 8;
  localparam int          MTP_SLOTS        = 64;
  localparam int          SLOTS_PER_WORD   = 8;
  localparam logic [7:0]  MTP_HEADER_CODE  = 8'hC5;
  localparam int          DEFAULT_LENGTH   = 252;
  localparam int          COUNTER_MAX      = 65535;
  localparam logic [22:0] LANE_SEED [4]    = '{23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB};

  typedef byte unsigned byte_queue_t[$];

  // ==========================================================================
  // Link-format helpers
  // ==========================================================================

  function automatic logic [7:0] crc8_byte(input logic [7:0] value);
    logic [7:0] crc;
    crc = value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
    end
    return crc;
  endfunction

  // Byte-wise form of the header CRC
  function automatic logic [7:0] hec8(input logic [23:0] header_bits_31_8);
    logic [7:0] crc;
    crc = 8'h00;
    for (int byte_index = 2; byte_index >= 0; byte_index--) begin
      crc = crc8_byte(crc ^ header_bits_31_8[8*byte_index +: 8]);
    end
    return crc;
  endfunction

  // A length of 256 truncates to 0 in the 8-bit field, as the format requires
  function automatic logic [31:0] make_header(input logic discontinuity, input logic [10:0] hop_id, input int length);
    logic [23:0] upper;
    logic [7:0]  length_field;
    length_field = 8'(length);
    upper        = {3'b000, discontinuity, 1'b0, hop_id, length_field};
    return {upper, hec8(upper)};
  endfunction

  // ==========================================================================
  // Lane scrambler
  // ==========================================================================

  class lane_scrambler;
    local logic [22:0] seed;
    local logic [22:0] state;

    function new(int lane);
      seed  = LANE_SEED[lane];
      state = seed;
    endfunction

    function void reset();
      state = seed;
    endfunction

    // Computed on the key sequence rather than the register. Key bit i is
    // the key of step i and the register holds bits i to i+22 (s[22] the
    // oldest), which makes bit i+23 the XOR of bits i, i+2, i+7, i+15, i+18
    // and i+21.
    function logic [63:0] next_key();
      logic [86:0] sequence_bits;
      for (int index = 0; index < 23; index++) begin
        sequence_bits[index] = state[22 - index];
      end
      for (int index = 0; index < 64; index++) begin
        sequence_bits[index + 23] = sequence_bits[index]      ^ sequence_bits[index + 2]
                                  ^ sequence_bits[index + 7]  ^ sequence_bits[index + 15]
                                  ^ sequence_bits[index + 18] ^ sequence_bits[index + 21];
      end
      for (int index = 0; index < 23; index++) begin
        state[22 - index] = sequence_bits[64 + index];
      end
      return sequence_bits[63:0];
    endfunction
  endclass

  // ==========================================================================
  // Transport packet
  // ==========================================================================

  class dpin_packet;
    int           stream;
    logic [31:0]  header;
    byte unsigned payload[$];

    function new(int stream_number = 0, logic [31:0] header_value = '0);
      stream = stream_number;
      header = header_value;
    endfunction

    function int num_beats();
      return (payload.size() + 4 + 15) / 16;
    endfunction

    // Header bytes first, bit 31 first
    function byte_queue_t wire_bytes();
      byte_queue_t bytes;
      for (int index = 3; index >= 0; index--) begin
        bytes.push_back(header[8*index +: 8]);
      end
      foreach (payload[index]) begin
        bytes.push_back(payload[index]);
      end
      return bytes;
    endfunction

    function bit equals(dpin_packet other);
      if (other == null) return 0;
      if (other.stream != stream || other.header !== header) return 0;
      if (other.payload.size() != payload.size()) return 0;
      foreach (payload[index]) begin
        if (other.payload[index] != payload[index]) return 0;
      end
      return 1;
    endfunction

    function string describe();
      string text;
      int    shown;
      text = $sformatf("stream %0d header %08h (disc %0b hop %03h length %02h hec %02h) payload %0d bytes:",
                       stream, header, header[28], header[26:16], header[15:8], header[7:0], payload.size());
      shown = (payload.size() < 16) ? payload.size() : 16;
      for (int index = 0; index < shown; index++) begin
        text = {text, $sformatf(" %02h", payload[index])};
      end
      if (payload.size() > shown) begin
        text = {text, " ..."};
        for (int index = payload.size() - 4; index < payload.size(); index++) begin
          if (index >= shown) text = {text, $sformatf(" %02h", payload[index])};
        end
      end
      return text;
    endfunction
  endclass

  // ==========================================================================
  // Per-stream state
  // ==========================================================================

  typedef enum int {
    STREAM_STOPPED,
    STREAM_START,
    STREAM_RUN,
    STREAM_STOP
  } stream_state_e;

  class stream_context;
    stream_state_e state;

    // CTRL enable, HOP and LEN as software last wrote them
    bit            enable;
    logic [10:0]   config_hop_id;
    int            config_length;

    // working registers
    logic [10:0]   work_hop_id;
    int            work_length;

    byte unsigned  collected[$];
    dpin_packet    formed[$];
    int            packet_count;

    function new();
      state         = STREAM_STOPPED;
      enable        = 0;
      config_hop_id = '0;
      config_length = DEFAULT_LENGTH;
      work_hop_id   = '0;
      work_length   = 0;
      packet_count  = 0;
    endfunction
  endclass

  // ==========================================================================
  // Adapter model
  // ==========================================================================

  class dpin_model;
    local int            stream_count;
    local stream_context streams[MAX_STREAMS];

    // allocation banks and swap state
    local logic [2:0]    shadow[MTP_SLOTS];
    local logic [2:0]    active[MTP_SLOTS];
    local bit            armed;
    local bit            load;

    // MTP position
    local bit            locked;
    local int            word_index;
    local int            framing_count;

    function new(int num_streams = 4);
      if (num_streams < 2 || num_streams > MAX_STREAMS) begin
        $error("dpin_model: NUM_STREAMS %0d is outside 2 to %0d", num_streams, MAX_STREAMS);
      end
      stream_count = num_streams;
      foreach (streams[s]) begin
        streams[s] = new();
      end
      foreach (shadow[slot]) begin
        shadow[slot] = '0;
        active[slot] = '0;
      end
      armed         = 0;
      load          = 0;
      locked        = 0;
      word_index    = 0;
      framing_count = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    // Writes that the hardware refuses with SLVERR are dropped here as well,
    // and a stream that NUM_STREAMS leaves out reads as 0 everywhere.
    function void write_shadow(int slot, logic valid, int stream);
      if (slot < 0 || slot >= MTP_SLOTS) return;
      if (armed || load) return;
      if (valid && (stream < 0 || stream >= stream_count)) return;
      shadow[slot] = {valid, 2'(stream)};
    endfunction

    function void arm_swap();
      armed = 1;
    endfunction

    function void disarm_swap();
      armed = 0;
    endfunction

    function void request_load();
      load = 1;
    endfunction

    function void enable_stream(int s, logic [10:0] hop_id, int length);
      if (!valid_stream(s)) return;
      if (length < 4 || length > 256 || length % 4 != 0) begin
        $error("dpin_model: stream %0d length %0d is not a multiple of 4 from 4 to 256", s, length);
        return;
      end
      streams[s].enable        = 1;
      streams[s].config_hop_id = hop_id;
      streams[s].config_length = length;
      if (streams[s].state == STREAM_STOPPED || streams[s].state == STREAM_START) begin
        start_stream(s);
      end
    endfunction

    // A stream that has not reached its first header has nothing to flush.
    // Out of MTP lock there is no boundary to wait for, so the stop acts at
    // once, which gives the same bytes as waiting for the next header.
    function void disable_stream(int s);
      if (!valid_stream(s)) return;
      streams[s].enable = 0;
      case (streams[s].state)
        STREAM_START: streams[s].state = STREAM_STOPPED;
        STREAM_RUN: begin
          if (locked) streams[s].state = STREAM_STOP;
          else        finish_stream(s);
        end
        default: ;
      endcase
    endfunction

    function void link_loss();
      lose_lock();
    endfunction

    // The cfg_clk registers survive, so a stream whose enable bit is still
    // set starts again at the next header with its HOP and LEN values.
    function void core_reset();
      foreach (active[slot]) begin
        active[slot] = '0;
      end
      armed         = 0;
      load          = 0;
      locked        = 0;
      word_index    = 0;
      framing_count = 0;
      for (int s = 0; s < stream_count; s++) begin
        streams[s].state        = STREAM_STOPPED;
        streams[s].work_hop_id  = '0;
        streams[s].work_length  = 0;
        streams[s].packet_count = 0;
        streams[s].collected.delete();
        streams[s].formed.delete();
        if (streams[s].enable) start_stream(s);
      end
    endfunction

    // Enable bits and the shadow bank clear, running streams drain with
    // their working registers, and the active bank and swap state are kept.
    function void cfg_reset();
      for (int s = 0; s < stream_count; s++) begin
        disable_stream(s);
        streams[s].config_hop_id = '0;
        streams[s].config_length = DEFAULT_LENGTH;
      end
      foreach (shadow[slot]) begin
        shadow[slot] = '0;
      end
    endfunction

    // RW0 counter writes
    function void clear_framing_errors();
      framing_count = 0;
    endfunction

    function void clear_packets_sent(int s);
      if (valid_stream(s)) streams[s].packet_count = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Link input
    // ------------------------------------------------------------------------

    function void push_word(logic [255:0] word);
      int first_slot;

      // search and header check
      if (!locked) begin
        if (word[7:0] != MTP_HEADER_CODE) return;
        locked     = 1;
        word_index = 0;
      end
      else if (word_index == 0 && word[7:0] != MTP_HEADER_CODE) begin
        count_framing_error();
        lose_lock();
        return;
      end

      if (word_index == 0) begin
        take_header(word[64]);
      end

      // steer the data slots
      first_slot = (word_index == 0) ? 1 : 0;
      for (int position = first_slot; position < SLOTS_PER_WORD; position++) begin
        steer_slot(SLOTS_PER_WORD * word_index + position, word, position);
      end

      word_index = (word_index + 1) % MTP_WORDS;
    endfunction

    // The mixed word never reaches the FIFO, so the MTP position is unchanged
    function void push_mixed_word();
      count_framing_error();
    endfunction

    // ------------------------------------------------------------------------
    // Expected output
    // ------------------------------------------------------------------------

    function int pending(int s);
      if (!valid_stream(s)) return 0;
      return streams[s].formed.size();
    endfunction

    function dpin_packet pop(int s);
      if (!valid_stream(s) || streams[s].formed.size() == 0) return null;
      return streams[s].formed.pop_front();
    endfunction

    // ------------------------------------------------------------------------
    // Expected register state
    // ------------------------------------------------------------------------

    function logic [2:0] active_entry(int slot);
      if (slot < 0 || slot >= MTP_SLOTS) return '0;
      return active[slot];
    endfunction

    function logic [2:0] shadow_entry(int slot);
      if (slot < 0 || slot >= MTP_SLOTS) return '0;
      return shadow[slot];
    endfunction

    function bit swap_armed();
      return armed;
    endfunction

    function bit load_pending();
      return load;
    endfunction

    function bit mtp_locked();
      return locked;
    endfunction

    function int framing_errors();
      return framing_count;
    endfunction

    function int packets_sent(int s);
      if (!valid_stream(s)) return 0;
      return streams[s].packet_count;
    endfunction

    function bit stream_stopped(int s);
      if (!valid_stream(s)) return 0;
      return streams[s].state == STREAM_STOPPED;
    endfunction

    // Bytes of a running stream not yet in a packet
    function int held_bytes(int s);
      if (!valid_stream(s)) return 0;
      return streams[s].collected.size();
    endfunction

    // ------------------------------------------------------------------------
    // Internals
    // ------------------------------------------------------------------------

    local function bit valid_stream(int s);
      return s >= 0 && s < stream_count;
    endfunction

    local function void start_stream(int s);
      streams[s].state       = STREAM_START;
      streams[s].work_hop_id = streams[s].config_hop_id;
      streams[s].work_length = streams[s].config_length;
      streams[s].collected.delete();
    endfunction

    local function void count_framing_error();
      if (framing_count < COUNTER_MAX) framing_count++;
    endfunction

    local function void form_packet(int s, int length);
      dpin_packet  packet;
      logic [31:0] header;

      // The header is built before new() because a make_header call inside
      // the constructor arguments loses its HEC in Verilator 5.046.
      header = make_header(1'b0, streams[s].work_hop_id, length);
      packet = new(s, header);
      for (int index = 0; index < length; index++) begin
        packet.payload.push_back(streams[s].collected.pop_front());
      end
      streams[s].formed.push_back(packet);
      if (streams[s].packet_count < COUNTER_MAX) streams[s].packet_count++;
    endfunction

    // Last short packet, then back to rest. An enable set during the drain
    // is taken now, and the stream starts at the following header.
    local function void finish_stream(int s);
      if (streams[s].collected.size() > 0) begin
        form_packet(s, streams[s].collected.size());
      end
      streams[s].state = STREAM_STOPPED;
      if (streams[s].enable) start_stream(s);
    endfunction

    local function void lose_lock();
      locked     = 0;
      word_index = 0;
      for (int s = 0; s < stream_count; s++) begin
        if (streams[s].state == STREAM_STOP) finish_stream(s);
      end
    endfunction

    // Starts are taken before stops, so a stream that stops here and is
    // enabled again does not start until the next header.
    local function void take_header(logic act);
      for (int s = 0; s < stream_count; s++) begin
        if (streams[s].state == STREAM_START) streams[s].state = STREAM_RUN;
      end
      for (int s = 0; s < stream_count; s++) begin
        if (streams[s].state == STREAM_STOP) finish_stream(s);
      end

      // table copy, from slot 1 of this MTP
      if (load || (armed && act)) begin
        foreach (active[slot]) begin
          active[slot] = shadow[slot];
        end
        armed = 0;
        load  = 0;
      end
    endfunction

    local function void steer_slot(int slot, logic [255:0] word, int position);
      logic [2:0] entry;
      int         s;
      entry = active[slot];
      s     = int'(entry[1:0]);
      if (!entry[2] || s >= stream_count) return;
      if (streams[s].state != STREAM_RUN && streams[s].state != STREAM_STOP) return;

      for (int lane = 0; lane < 4; lane++) begin
        streams[s].collected.push_back(word[64*lane + 8*position +: 8]);
      end
      while (streams[s].collected.size() >= streams[s].work_length) begin
        form_packet(s, streams[s].work_length);
      end
    endfunction
  endclass

endpackage
