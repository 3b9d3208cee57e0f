// ============================================================================
// packet_count_saturation.sv : CNT_PKT update properties of register_file
// ============================================================================

// cfg_clk and core_clk are one clock here and cfg_strobe is free, which
// admits every command timing that the divided cfg_clk can give. Registers
// start at any value, so the proof covers every state and not only those
// reached from reset.
module packet_count_saturation (
  input  logic         clock,
  input  logic         cfg_reset,
  input  logic         core_reset,
  input  logic         reg_write,
  input  logic [9:0]   reg_write_address,
  input  logic [31:0]  reg_write_data,
  input  logic         cfg_strobe,
  input  logic         cfg_ready,
  input  logic [1:0]   stream,
  input  logic         swap_armed,
  input  logic         load_pending,
  input  logic         swap_done_event,
  input  logic         mtp_locked,
  input  logic [191:0] active_bank,
  input  logic [3:0]   lanes_locked,
  input  logic         lock_loss_event,
  input  logic         fifo_drop_event,
  input  logic         mixed_event,
  input  logic         framing_event,
  input  logic [3:0]   overflow_event,
  input  logic [3:0]   packet_event,
  input  logic [3:0]   stream_stopped,
  input  logic [3:0]   stop_done_event
);

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic [9:0]  counter_address;
  logic [31:0] count;

  assign counter_address = {4'h0, 4'b0111, stream};

  register_file #(
    .NUM_STREAMS (4)
  ) u_register_file (
    .cfg_clk           (clock),
    .cfg_reset         (cfg_reset),
    .reg_write         (reg_write),
    .reg_write_address (reg_write_address),
    .reg_write_data    (reg_write_data),
    .reg_write_error   (),
    .reg_read_address  (counter_address),
    .reg_read_data     (count),
    .reg_read_error    (),
    .ingress_on        (),
    .stream_enable     (),
    .hop_id            (),
    .payload_length    (),
    .shadow_bank       (),
    .core_clk          (clock),
    .core_reset        (core_reset),
    .cfg_strobe        (cfg_strobe),
    .cfg_ready         (cfg_ready),
    .swap_arm          (),
    .swap_disarm       (),
    .swap_load         (),
    .swap_armed        (swap_armed),
    .load_pending      (load_pending),
    .swap_done_event   (swap_done_event),
    .mtp_locked        (mtp_locked),
    .active_bank       (active_bank),
    .lanes_locked      (lanes_locked),
    .lock_loss_event   (lock_loss_event),
    .fifo_drop_event   (fifo_drop_event),
    .mixed_event       (mixed_event),
    .framing_event     (framing_event),
    .overflow_event    (overflow_event),
    .packet_event      (packet_event),
    .stream_stopped    (stream_stopped),
    .stop_done_event   (stop_done_event),
    .status_irq        (),
    .status_link_up    ()
  );

  // --------------------------------------------------------------------------
  // Previous cycle
  // --------------------------------------------------------------------------

  // Any write to the counter's address is taken, because all four streams
  // are present. The clear then waits one cycle in the command register.
  logic        clear_pending;
  logic        clear_before;
  logic        event_before;
  logic        reset_before;
  logic [31:0] count_before;
  logic [1:0]  stream_before;
  logic [1:0]  warm = 2'b00;

  always_ff @(posedge clock) begin
    clear_pending <= !cfg_reset && reg_write && reg_write_address == counter_address;
    clear_before  <= clear_pending && cfg_strobe && cfg_ready;
    event_before  <= packet_event[stream];
    reset_before  <= core_reset;
    count_before  <= count;
    stream_before <= stream;
    warm          <= {warm[0], 1'b1};
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always_comb begin
    if (warm[0]) begin
      assume (stream == stream_before);
    end

    if (warm[1] && reset_before) begin
      assert (count == 32'h0);
    end

    if (warm[1] && !reset_before) begin
      // clear beats the event
      if (clear_before) begin
        assert (count == 32'h0);
      end

      // holds at the top
      if (!clear_before && event_before && count_before == 32'hFFFF_FFFF) begin
        assert (count == 32'hFFFF_FFFF);
      end

      // steps by one below the top
      if (!clear_before && event_before && count_before != 32'hFFFF_FFFF) begin
        assert (count == count_before + 32'd1);
      end

      // holds without an event
      if (!clear_before && !event_before) begin
        assert (count == count_before);
      end

      // reaches 0 only by a clear
      if (count == 32'h0 && count_before != 32'h0) begin
        assert (clear_before);
      end
    end
  end

  // Reachability of the cases above, for the cover task
  always_comb begin
    if (warm[1] && !reset_before) begin
      cover (event_before && !clear_before && count_before == 32'hFFFF_FFFF);
      cover (event_before && clear_before && count_before == 32'hFFFF_FFFF);
      cover (event_before && !clear_before && count_before == 32'h0000_FFFF);
    end
  end

endmodule
