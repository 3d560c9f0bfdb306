module e2w_credit
  import fcp_pkg::*;
#(
  parameter int BALANCE_LIMIT = 24
) (
  input  logic dev_clk,
  input  logic sw_clk,
  input  logic dev_rst_n,
  input  logic sw_rst_n,

  // Slots are left free, because the device peer can put anything in an
  // accepted flit and the receiver only paces them.
  input  logic [1:0] rx_slot_valid,
  input  logic [1:0][3:0] rx_slot_format,
  input  logic [1:0][127:0] rx_slot_data,
  input  logic rx_flit_end,
  input  logic rx_flit_good,

  // the packers' drained flags are left free as well
  input  logic dev_drained,
  input  logic sw_drained,

  // The transmitter's link, its slots from the packer and the fields from
  // dev_rx are free, so returns may wait in it for any time.
  input  logic dev_link_up,
  input  logic east_enable,
  input  logic dev_tx_ready,
  input  logic [1:0] tx_slot_valid,
  input  logic [1:0][3:0] tx_slot_format,
  input  logic [1:0][127:0] tx_slot_data,
  input  logic [6:0] rx_expected,
  input  logic rx_nak,
  input  logic rx_rtg,
  input  logic peer_ack_valid,
  input  logic [6:0] peer_ack,
  input  logic peer_nak,
  input  logic peer_rtg,
  input  logic [7:0] crd_threshold,

  // reader choices, one step per pointer
  input  logic [1:0][4:0] head_step,
  input  logic [1:0] line_step
);

  // resets and handshake as in aegaeon_fcp
  localparam int RESET_COPIES = 7;
  localparam int UNPACK_COPY = 2;
  localparam int QUEUE_WRITE_COPY = 3;
  localparam int QUEUE_READ_COPY = 4;
  localparam int TRANSMIT_COPY = 6;

  logic [RESET_COPIES-1:0] sw_rst;
  logic [RESET_COPIES-1:0] dev_rst;
  logic sw_hold_flag;
  logic sw_ack;
  logic sw_ptr_clear;
  logic sw_drain;
  logic sw_init_credit;
  logic [RESET_COPIES-1:0] sw_in_reset;
  logic dev_hold_flag;
  logic dev_ack;
  logic dev_ptr_clear;
  logic dev_drain;
  logic dev_init_credit;
  logic [RESET_COPIES-1:0] dev_in_reset;

  reset_sync #(.COPIES(RESET_COPIES)) u_sw_reset_sync (.clk(sw_clk), .rst_n_raw(sw_rst_n), .rst(sw_rst));
  reset_sync #(.COPIES(RESET_COPIES)) u_dev_reset_sync (.clk(dev_clk), .rst_n_raw(dev_rst_n), .rst(dev_rst));

  reset_handshake #(.COPIES(RESET_COPIES)) u_sw_handshake (
    .clk(sw_clk), .rst(sw_rst[0]), .peer_hold_raw(dev_hold_flag), .peer_ack_raw(dev_ack),
    .hold_flag(sw_hold_flag), .ack(sw_ack), .ptr_clear(sw_ptr_clear), .drain(sw_drain),
    .drained(sw_drained), .init_credit(sw_init_credit), .in_reset(sw_in_reset)
  );

  reset_handshake #(.COPIES(RESET_COPIES)) u_dev_handshake (
    .clk(dev_clk), .rst(dev_rst[0]), .peer_hold_raw(sw_hold_flag), .peer_ack_raw(sw_ack),
    .hold_flag(dev_hold_flag), .ack(dev_ack), .ptr_clear(dev_ptr_clear), .drain(dev_drain),
    .drained(dev_drained), .init_credit(dev_init_credit), .in_reset(dev_in_reset)
  );

  logic [RESET_COPIES-1:0] sw_logic_rst;
  logic [RESET_COPIES-1:0] dev_logic_rst;

  assign sw_logic_rst = sw_rst | sw_in_reset;
  assign dev_logic_rst = dev_rst | dev_in_reset;

  // unpacker and queue of the device to host path
  logic [1:0] hdr_wr_en;
  logic [1:0][5:0] hdr_wr_row;
  logic [1:0][127:0] hdr_wr_data;
  logic dat_wr_en;
  logic [6:0] dat_wr_row;
  logic [255:0] dat_wr_data;
  logic [1:0][4:0][4:0] wr_hdr_wptr;
  logic [1:0][5:0] wr_dat_wptr;
  logic [1:0][4:0][4:0] wr_hdr_rptr;
  logic [1:0][5:0] wr_dat_rptr;
  logic [6:0][3:0] drop_credit;
  logic [6:0][7:0] crd_ret;
  logic crd_take;
  logic [6:0][7:0] sent_crd;
  logic sent_crd_valid;
  logic crd_err;

  msg_unpack u_unpack (
    .clk(dev_clk), .rst(dev_logic_rst[UNPACK_COPY]),
    .rx_slot_valid, .rx_slot_format, .rx_slot_data, .rx_flit_end, .rx_flit_good,
    .hdr_wr_en, .hdr_wr_row, .hdr_wr_data, .dat_wr_en, .dat_wr_row, .dat_wr_data,
    .hdr_wptr(wr_hdr_wptr), .dat_wptr(wr_dat_wptr), .hdr_rptr(wr_hdr_rptr), .dat_rptr(wr_dat_rptr),
    .ptr_clear(dev_ptr_clear), .drain(dev_drain), .crd_take(sent_crd_valid), .crd_ret(sent_crd),
    .drop_credit, .crd_err
  );

  logic [1:0][4:0][4:0] rd_hdr_rptr;
  logic [1:0][5:0] rd_dat_rptr;
  logic [1:0][4:0][4:0] rd_hdr_wptr;
  logic [1:0][5:0] rd_dat_wptr;

  msg_queue u_queue (
    .wr_clk(dev_clk), .wr_rst(dev_logic_rst[QUEUE_WRITE_COPY]),
    .rd_clk(sw_clk), .rd_rst(sw_logic_rst[QUEUE_READ_COPY]),
    .hdr_wr_en, .hdr_wr_row, .hdr_wr_data, .dat_wr_en, .dat_wr_row, .dat_wr_data,
    .wr_hdr_wptr, .wr_dat_wptr, .wr_hdr_rptr, .wr_dat_rptr,
    .wr_ptr_clear(dev_ptr_clear), .wr_drain(dev_drain), .wr_init_credit(dev_init_credit),
    .wr_drop_credit(drop_credit), .crd_ret, .crd_take,
    .hdr_rd_en('0), .hdr_rd_row('0), .hdr_rd_data(), .dat_rd_en(1'b0), .dat_rd_row('0), .dat_rd_data(),
    .rd_hdr_rptr, .rd_dat_rptr, .rd_hdr_wptr, .rd_dat_wptr,
    .rd_ptr_clear(sw_ptr_clear), .scan_en(1'b0)
  );

  // east transmit
  // The queue's pending returns reach the unpacker only through the flits
  // that carry them, as in aegaeon_fcp.
  dev_tx u_dev_tx (
    .clk(dev_clk), .rst(dev_logic_rst[TRANSMIT_COPY]), .link_up(dev_link_up), .enable(east_enable), .scan_en(1'b0),
    .tx_valid(), .tx_sof(), .tx_data(), .tx_ready(dev_tx_ready),
    .tx_slot_valid, .tx_slot_format, .tx_slot_data, .tx_slot_take(),
    .rx_expected, .rx_nak, .rx_rtg, .peer_ack_valid, .peer_ack, .peer_nak, .peer_rtg,
    .crd_ret, .crd_take, .sent_crd_valid, .sent_crd, .crd_threshold, .replay_event()
  );

  // reader
  // The packer reads the entries of a channel in order, one or two a cycle,
  // the first from the bank that holds the next one (msg_pack_window), over
  // entries that the write pointers it has synchronized cover, and moves data
  // pointers by at most one line a cycle (msg_pack_rows). It issues no read
  // while drain is up or the domain is in reset, and a read issued lands two
  // cycles later, so the steps here stop two cycles after the last cycle of
  // run. Otherwise they are free within those limits, and the data read is
  // not modelled.
  logic [1:0] run_age;
  logic reading;

  always_ff @(posedge sw_clk) begin
    if (!sw_logic_rst[QUEUE_READ_COPY] && !sw_drain) begin
      run_age <= '0;
    end else if (run_age != 2'd3) begin
      run_age <= run_age + 2'd1;
    end
  end

  assign reading = !sw_logic_rst[QUEUE_READ_COPY] && (!sw_drain || run_age < 2'd2);

  for (genvar c = 0; c < HDR_CHANNELS; c++) begin : head_reader
    localparam int MODULUS = channel_entries(c);

    logic next_bank;
    logic take_first;
    logic take_second;
    logic [1:0] take;

    assign next_bank = rd_hdr_rptr[0][c] != rd_hdr_rptr[1][c];
    assign take_first = head_step[0][c] && rd_hdr_rptr[next_bank][c] != rd_hdr_wptr[next_bank][c];
    assign take_second = take_first && head_step[1][c] && rd_hdr_rptr[!next_bank][c] != rd_hdr_wptr[!next_bank][c];
    assign take[0] = next_bank ? take_second : take_first;
    assign take[1] = next_bank ? take_first : take_second;

    for (genvar b = 0; b < 2; b++) begin : bank
      always_ff @(posedge sw_clk) begin
        if (sw_ptr_clear) begin
          rd_hdr_rptr[b][c] <= '0;
        end else if (reading && take[b]) begin
          rd_hdr_rptr[b][c] <= (rd_hdr_rptr[b][c] == 5'(MODULUS - 1)) ? '0 : rd_hdr_rptr[b][c] + 5'd1;
        end
      end
    end
  end

  for (genvar d = 0; d < DATA_CHANNELS; d++) begin : line_reader
    always_ff @(posedge sw_clk) begin
      if (sw_ptr_clear) begin
        rd_dat_rptr[d] <= '0;
      end else if (reading && line_step[d] && rd_dat_rptr[d] != rd_dat_wptr[d]) begin
        rd_dat_rptr[d] <= rd_dat_rptr[d] + 6'd1;
      end
    end
  end

`ifdef FORMAL
  // clocks
  // sw_clk (0.8889 ns) is the faster clock but not twice as fast as dev_clk
  // (1.0 ns), so neither clock rises three times between two edges of the
  // other.
  (* gclk *) logic formal_clock;
  logic [1:0] sw_edges = '0;
  logic [1:0] dev_edges = '0;
  logic sw_last = 1'b0;
  logic dev_last = 1'b0;
  logic sw_rise;
  logic dev_rise;

  assign sw_rise = !sw_last && sw_clk;
  assign dev_rise = !dev_last && dev_clk;

  always_ff @(posedge formal_clock) begin
    sw_last <= sw_clk;
    dev_last <= dev_clk;
    if (dev_rise) begin
      sw_edges <= 2'(sw_rise);
    end else if (sw_rise) begin
      sw_edges <= sw_edges + 2'd1;
    end
    if (sw_rise) begin
      dev_edges <= 2'(dev_rise);
    end else if (dev_rise) begin
      dev_edges <= dev_edges + 2'd1;
    end
  end

  always_comb begin
    assume (!(sw_rise && sw_edges == 2'd2));
    assume (!(dev_rise && dev_edges == 2'd2));
  end

  // edges of each clock since the other's last edge, this step included
  logic [1:0] sw_since;
  logic [1:0] dev_since;

  assign sw_since = dev_rise ? 2'(sw_rise) : sw_edges + 2'(sw_rise);
  assign dev_since = sw_rise ? 2'(dev_rise) : dev_edges + 2'(dev_rise);

  // power-on
  // Both reset pins are low together at power-on, for longer than the
  // handshakes take to clear the pointers and the clear takes to cross (20
  // steps are 10 cycles of each clock). Registers start with any value, so
  // nothing is checked before.
  localparam int POWER_STEPS = 20;

  logic [5:0] power_count = '0;
  logic started;

  assign started = power_count == 6'(POWER_STEPS);

  always_ff @(posedge formal_clock) begin
    if (!started) begin
      power_count <= power_count + 6'd1;
    end
  end

  // both clocks run through the power-on reset
  always_comb begin
    if (!started) begin
      assume (!dev_rst_n && !sw_rst_n);
      assume (dev_clk == power_count[0] && sw_clk == power_count[0]);
    end
  end

  // short traces
  // The negative checks fix every input but the reset pins to one plain
  // course, which keeps their traces short. Such a trace is one of the
  // unconstrained unit's traces too. The host side leaves reset first so
  // that the device side goes straight to run.
`ifdef SHORT_TRACE
  logic phase = 1'b0;
  logic [6:0] step_count = '0;

  always_ff @(posedge formal_clock) begin
    phase <= !phase;
    if (step_count != 7'd127) begin
      step_count <= step_count + 7'd1;
    end
  end

  always_comb begin
    assume (dev_clk == phase && sw_clk == phase);
    assume (sw_rst_n == (step_count >= 7'(POWER_STEPS)));
    assume (dev_rst_n == (step_count >= 7'(POWER_STEPS + 8)));
    assume (rx_slot_valid == '0 && !rx_flit_end);
    assume (dev_drained && sw_drained && head_step == '0 && line_step == '0);
    assume (dev_link_up && east_enable && dev_tx_ready && crd_threshold == 8'd1);
    assume (tx_slot_valid == '0 && !peer_ack_valid && rx_expected == '0 && !rx_nak && !rx_rtg);
  end
`endif

`ifdef CHECK_INVARIANTS
  // lemmas
  // Each lemma below is proved by the induction together with the claims,
  // and the invariants task proves them without any claim.
  function automatic logic single_bit(input logic [7:0] bits);
    return bits != '0 && (bits & (bits - 8'd1)) == '0;
  endfunction

  function automatic logic [7:0] shown_of(input logic [9:0] pending);
    return (|pending[9:8]) ? 8'hff : pending[7:0];
  endfunction

  // power-on state
  // The reset pins are low from the first step and both clocks rise with
  // each odd power_count, so every stage of the reset chain is known from a
  // fixed count. The pointers are cleared from count 13.
  always_comb begin
    assert (power_count <= 6'(POWER_STEPS));
    if (!started && power_count >= 6'd1) begin
      assert (u_dev_reset_sync.stage3 && u_sw_reset_sync.stage3);
    end
    if (!started && power_count >= 6'd3) begin
      assert (dev_rst == '1 && sw_rst == '1);
    end
    if (!started && power_count >= 6'd5) begin
      assert (u_dev_handshake.state == 2'd0 && u_sw_handshake.state == 2'd0);
      assert (u_dev_handshake.holding && u_sw_handshake.holding);
      assert (dev_in_reset == '1 && sw_in_reset == '1);
      assert (!u_dev_handshake.drain && !u_sw_handshake.drain);
      assert (!u_dev_handshake.init_credit && !u_sw_handshake.init_credit);
      assert (!u_dev_handshake.credit_owed && !u_sw_handshake.credit_owed);
      assert (u_dev_handshake.leave_count == '0 && u_sw_handshake.leave_count == '0);
      assert (u_dev_handshake.hold_age == '0 && u_sw_handshake.hold_age == '0);
      assert (!u_dev_handshake.clear_for_peer && !u_sw_handshake.clear_for_peer);
      assert (u_unpack.returned_credit == '0 && u_queue.credit_adds == '0);
      assert (u_queue.drop_credit == '0 && !u_queue.init_credit);
      assert (!u_unpack.draining && !u_unpack.copy && !u_unpack.commit_late && !u_unpack.rollback_late && !u_unpack.flit_end_late);
      assert (!u_unpack.overran && !u_unpack.responses_undo);
      assert (!u_unpack.hdr_pointer[0].undo && !u_unpack.hdr_pointer[0].accepted);
      assert (!u_unpack.hdr_pointer[1].undo && !u_unpack.hdr_pointer[1].accepted);
      assert (!u_unpack.bank[0].skid.undo && !u_unpack.bank[0].skid.accepted);
      assert (!u_unpack.bank[1].skid.undo && !u_unpack.bank[1].skid.accepted);
      assert (!u_unpack.data_channel[0].unit.undo && !u_unpack.data_channel[0].unit.restore && !u_unpack.data_channel[0].unit.copy);
      assert (!u_unpack.data_channel[1].unit.undo && !u_unpack.data_channel[1].unit.restore && !u_unpack.data_channel[1].unit.copy);
      assert (!u_unpack.data_channel[0].unit.draining && !u_unpack.data_channel[1].unit.draining);
    end
    if (!started && power_count >= 6'd7) begin
      assert (u_dev_handshake.peer_sync.stage1[0] && u_sw_handshake.peer_sync.stage1[0]);
    end
    if (!started && power_count >= 6'd9) begin
      assert (u_dev_handshake.peer_hold && u_sw_handshake.peer_hold);
    end
    if (!started && power_count >= 6'd11) begin
      assert (dev_ptr_clear && sw_ptr_clear);
    end
  end

  // credit fields
  for (genvar f = 0; f < CREDIT_FIELDS; f++) begin : field
    always_comb begin
      if (!started && power_count >= 6'd5) begin
        assert (u_unpack.balance[f].room_state == '0 && u_unpack.balance[f].committed == '0);
        assert (u_unpack.credit[f].pending == '0 && u_unpack.credit[f].returned == '0 && u_unpack.credit[f].dumped == '0);
        assert (u_queue.pending_return[f].pending == '0);
        assert (!u_unpack.balance[f].undo && !u_unpack.balance[f].accepted);
        assert (!u_unpack.credit[f].undo && !u_unpack.credit[f].accepted);
        assert (u_unpack.credit[f].open_count == '0 && u_unpack.credit[f].open_dropped == '0 && u_unpack.credit[f].open_all == '0);
      end

      if (power_count >= 6'd5) begin
        // thermometer copies of the balance
        for (int k = 1; k <= 8; k++) begin
          assert (u_unpack.balance[f].short_state[k] == (u_unpack.balance[f].room_state < 8'(k)));
          assert (u_unpack.balance[f].short_committed[k] == (u_unpack.balance[f].committed < 8'(k)));
        end

        // shown part of the pending returns
        assert (u_queue.pending_return[f].shown == shown_of(u_queue.pending_return[f].pending));
      end
    end
  end

  // handshakes
  always_comb begin
    if (power_count >= 6'd3) begin
      assert (dev_rst == '0 || dev_rst == '1);
      assert (sw_rst == '0 || sw_rst == '1);
    end
    if (power_count >= 6'd5) begin
      assert (u_dev_handshake.holding == (u_dev_handshake.state == 2'd0));
      assert (u_sw_handshake.holding == (u_sw_handshake.state == 2'd0));
      assert (u_dev_handshake.drain == (u_dev_handshake.state[1]));
      assert (u_sw_handshake.drain == (u_sw_handshake.state[1]));
      assert (dev_in_reset == {RESET_COPIES{u_dev_handshake.holding}});
      assert (sw_in_reset == {RESET_COPIES{u_sw_handshake.holding}});
      assert (u_dev_handshake.leave_count <= 3'd5 && u_sw_handshake.leave_count <= 3'd5);
      assert (u_dev_handshake.hold_age <= 4'd12 && u_sw_handshake.hold_age <= 4'd12);
      assert (!u_dev_handshake.credit_owed || u_dev_handshake.state[1]);
      assert (!u_sw_handshake.credit_owed || u_sw_handshake.state[1]);
    end
  end

  // verdict copies
  // Every unit registers the verdict in its own flop, and all of them share
  // one reset, so the copies agree.
  logic verdict_undo;
  logic verdict_accepted;

  assign verdict_undo = u_unpack.rollback_late;
  assign verdict_accepted = u_unpack.commit_late;

  always_comb begin
    if (power_count >= 6'd5) begin
      assert (u_unpack.flit_end_late == (verdict_undo || verdict_accepted));
      assert (!(verdict_undo && verdict_accepted));
      assert (!(verdict_undo && u_unpack.copy));
      assert (!verdict_accepted || u_unpack.copy);
      assert (!u_unpack.flit_end_late || !u_unpack.overran);
      assert (u_unpack.responses_undo == verdict_undo);
      assert (u_unpack.hdr_pointer[0].undo == verdict_undo && u_unpack.hdr_pointer[0].accepted == verdict_accepted);
      assert (u_unpack.hdr_pointer[1].undo == verdict_undo && u_unpack.hdr_pointer[1].accepted == verdict_accepted);
      assert (u_unpack.bank[0].skid.undo == verdict_undo && u_unpack.bank[0].skid.accepted == verdict_accepted);
      assert (u_unpack.bank[1].skid.undo == verdict_undo && u_unpack.bank[1].skid.accepted == verdict_accepted);
      assert (u_unpack.data_channel[0].unit.undo == verdict_undo && u_unpack.data_channel[0].unit.restore == verdict_undo);
      assert (u_unpack.data_channel[1].unit.undo == verdict_undo && u_unpack.data_channel[1].unit.restore == verdict_undo);
      assert (u_unpack.data_channel[0].unit.copy == u_unpack.copy && u_unpack.data_channel[1].unit.copy == u_unpack.copy);
      assert (u_unpack.data_channel[0].unit.draining == u_unpack.draining && u_unpack.data_channel[1].unit.draining == u_unpack.draining);
    end
  end

  for (genvar c = 0; c < HDR_CHANNELS; c++) begin : gather_copy
    always_comb begin
      if (!started && power_count >= 6'd5) begin
        assert (!u_unpack.channel[c].unit.undo && !u_unpack.channel[c].unit.copy && !u_unpack.channel[c].unit.draining);
      end
      if (power_count >= 6'd5) begin
        assert (u_unpack.channel[c].unit.undo == verdict_undo);
        assert (u_unpack.channel[c].unit.copy == u_unpack.copy);
        assert (u_unpack.channel[c].unit.draining == u_unpack.draining);
      end
    end
  end

  for (genvar f = 0; f < CREDIT_FIELDS; f++) begin : field_copy
    always_comb begin
      if (power_count >= 6'd5) begin
        assert (u_unpack.balance[f].undo == verdict_undo && u_unpack.balance[f].accepted == verdict_accepted);
        assert (u_unpack.credit[f].undo == verdict_undo && u_unpack.credit[f].accepted == verdict_accepted);

        // the open flit draws its whole count from the room, modulo the
        // 7-bit open count
        assert (u_unpack.credit[f].open_count + u_unpack.credit[f].open_dropped == u_unpack.credit[f].open_all);
        assert (7'(u_unpack.balance[f].room_state + 8'(u_unpack.credit[f].open_all)) == 7'(u_unpack.balance[f].committed));
      end
    end
  end

  // gather state per header channel
  for (genvar c = 0; c < HDR_CHANNELS; c++) begin : gather_state
    localparam int ROWS = channel_rows(c);
    localparam int KEPT = (c == CH_RSP || c == CH_DATA_HEAD) ? 3 : 1;

    always_comb begin
      if (power_count >= 6'd5) begin
        for (int f = 0; f <= KEPT; f++) begin
          assert (single_bit(8'(u_unpack.channel[c].unit.rest_by_fill[f])));
        end
        assert (single_bit(8'(u_unpack.channel[c].unit.fill_state)) && single_bit(8'(u_unpack.channel[c].unit.fill_kept)));
      end
      if (!started && power_count >= 6'd13) begin
        assert (u_unpack.channel[c].unit.pointer_state == '0 && u_unpack.channel[c].unit.pointer_kept == '0);
      end
      if (power_count >= 6'd13) begin
        for (int b = 0; b < 2; b++) begin
          assert (6'(u_unpack.channel[c].unit.pointer_state[b]) < 6'(2 * ROWS));
          assert (6'(u_unpack.channel[c].unit.pointer_kept[b]) < 6'(2 * ROWS));
        end
      end
    end
  end

  // write and credit pointers of the queue
  for (genvar b = 0; b < 2; b++) begin : credit_bank
    for (genvar c = 0; c < HDR_CHANNELS; c++) begin : channel
      localparam int ROWS = channel_rows(c);

      always_comb begin
        if (!started && power_count >= 6'd13) begin
          assert (u_queue.hdr_bank_channel[b].channel[c].credit_index == '0 && !u_queue.hdr_bank_channel[b].channel[c].credit_lap);
          assert (u_queue.hdr_bank_channel[b].channel[c].commit_index == '0 && !u_queue.hdr_bank_channel[b].channel[c].commit_lap);
          assert (u_queue.hdr_wptr_aligned[b][c] == '0);
          assert (u_unpack.hdr_pointer[b].channel[c].base == '0 && u_unpack.hdr_pointer[b].channel[c].wrote == '0);
        end
        if (power_count >= 6'd13) begin
          assert (6'(u_unpack.hdr_pointer[b].channel[c].base) < 6'(2 * ROWS));
          assert (6'(u_unpack.hdr_pointer[b].channel[c].wrote) < 6'(2 * ROWS));
          assert (6'(u_queue.hdr_wptr_aligned[b][c]) < 6'(2 * ROWS));
          assert (u_queue.hdr_wptr_aligned[b][c] == u_unpack.hdr_pointer[b].channel[c].base);
          assert (5'(u_queue.hdr_bank_channel[b].channel[c].credit_index) < 5'(ROWS));
          assert (5'(u_queue.hdr_bank_channel[b].channel[c].commit_index) < 5'(ROWS));
          if (u_queue.hdr_bank_channel[b].channel[c].credit_index == 4'(ROWS - 1)) begin
            assert (u_queue.hdr_bank_channel[b].channel[c].next_index == '0);
            assert (u_queue.hdr_bank_channel[b].channel[c].next_lap != u_queue.hdr_bank_channel[b].channel[c].credit_lap);
          end else begin
            assert (u_queue.hdr_bank_channel[b].channel[c].next_index == u_queue.hdr_bank_channel[b].channel[c].credit_index + 4'd1);
            assert (u_queue.hdr_bank_channel[b].channel[c].next_lap == u_queue.hdr_bank_channel[b].channel[c].credit_lap);
          end
        end
      end
    end
  end

  // gray pointers
  function automatic logic [4:0] gray_of(input logic [4:0] position, input int modulus);
    logic [4:0] code;
    code = position + 5'((32 - modulus) / 2);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [4:0] position_of(input logic [4:0] gray, input int modulus);
    logic [4:0] code;
    for (int i = 0; i < 5; i++) begin
      code[i] = ^(gray >> i);
    end
    return code - 5'((32 - modulus) / 2);
  endfunction

  function automatic logic [5:0] lead(input logic [4:0] from, input logic [4:0] to, input int modulus);
    return (to >= from) ? 6'(to) - 6'(from) : 6'(to) + 6'(modulus) - 6'(from);
  endfunction

  function automatic logic [4:0] step_of(input logic [4:0] position, input int modulus);
    return (position == 5'(modulus - 1)) ? '0 : position + 5'd1;
  endfunction

  // A walk moves one step at an edge of its own clock and a clear puts it at
  // zero, so a sample taken since lies within the edges counted since, from
  // the walk or from zero. The prepared positions then give the sample itself,
  // or zero after a clear.
  for (genvar b = 0; b < 2; b++) begin : crossing
    for (genvar c = 0; c < HDR_CHANNELS; c++) begin : channel
      localparam int MODULUS = channel_entries(c);

      logic [4:0] read_target;
      logic [4:0] read_position;
      logic [4:0] read_first;
      logic [4:0] read_second;
      logic [4:0] read_previous;
      logic [4:0] write_target;
      logic [4:0] write_position;
      logic [4:0] write_first;
      logic [4:0] write_second;
      logic [4:0] write_previous;

      assign read_target = rd_hdr_rptr[b][c];
      assign read_position = u_queue.hdr_bank_channel[b].channel[c].read_walk.position;
      assign read_first = position_of(u_queue.hdr_bank_channel[b].channel[c].read_sync.sync.stage1, MODULUS);
      assign read_second = position_of(u_queue.hdr_bank_channel[b].channel[c].read_sync.sync.stage2, MODULUS);
      assign read_previous = u_queue.hdr_bank_channel[b].channel[c].read_sync.previous;
      assign write_target = u_queue.hdr_wptr_aligned[b][c];
      assign write_position = u_queue.hdr_bank_channel[b].channel[c].write_walk.position;
      assign write_first = position_of(u_queue.hdr_bank_channel[b].channel[c].write_sync.sync.stage1, MODULUS);
      assign write_second = position_of(u_queue.hdr_bank_channel[b].channel[c].write_sync.sync.stage2, MODULUS);
      assign write_previous = u_queue.hdr_bank_channel[b].channel[c].write_sync.previous;

      // power-on samples
      always_comb begin
        if (!started && power_count >= 6'd2) begin
          assert (sw_edges == 2'd1 && dev_edges == 2'd1);
          assert (sw_last == !power_count[0] && dev_last == !power_count[0]);
        end
        if (!started && power_count >= 6'd13) begin
          assert (read_target == '0 && read_position == '0 && write_target == '0 && write_position == '0);
          assert (u_queue.hdr_bank_channel[b].channel[c].read_walk.gray == gray_of('0, MODULUS));
          assert (u_queue.hdr_bank_channel[b].channel[c].write_walk.gray == gray_of('0, MODULUS));
        end
        if (!started && power_count >= 6'd15) begin
          assert (u_queue.hdr_bank_channel[b].channel[c].read_sync.sync.stage1 == gray_of('0, MODULUS));
          assert (u_queue.hdr_bank_channel[b].channel[c].write_sync.sync.stage1 == gray_of('0, MODULUS));
        end
        if (!started && power_count >= 6'd17) begin
          assert (u_queue.hdr_bank_channel[b].channel[c].read_sync.sync.stage2 == gray_of('0, MODULUS));
          assert (u_queue.hdr_bank_channel[b].channel[c].write_sync.sync.stage2 == gray_of('0, MODULUS));
          assert (wr_hdr_rptr[b][c] == '0 && rd_hdr_wptr[b][c] == '0);
        end
        if (!started && power_count >= 6'd3) begin
          for (int k = 0; k <= 2; k++) begin
            assert (u_queue.hdr_bank_channel[b].channel[c].read_sync.reach_gray[k]
                    == gray_of(u_queue.hdr_bank_channel[b].channel[c].read_sync.reach_value[k], MODULUS));
            assert (u_queue.hdr_bank_channel[b].channel[c].write_sync.reach_gray[k]
                    == gray_of(u_queue.hdr_bank_channel[b].channel[c].write_sync.reach_value[k], MODULUS));
          end
        end
      end

      always_comb begin
        if (power_count >= 6'd19) begin
          // walks
          assert (sw_edges <= 2'd2 && dev_edges <= 2'd2 && sw_since <= 2'd2 && dev_since <= 2'd2);
          assert (6'(read_target) < 6'(MODULUS) && 6'(read_position) < 6'(MODULUS));
          assert (lead(read_position, read_target, MODULUS) <= 6'd1);
          assert (u_queue.hdr_bank_channel[b].channel[c].read_walk.gray == gray_of(read_position, MODULUS));
          assert (6'(write_target) < 6'(MODULUS) && 6'(write_position) < 6'(MODULUS));
          assert (u_queue.hdr_bank_channel[b].channel[c].write_walk.gray == gray_of(write_position, MODULUS));

          // samples
          assert (6'(read_first) < 6'(MODULUS) && 6'(read_second) < 6'(MODULUS) && 6'(read_previous) < 6'(MODULUS));
          assert (6'(write_first) < 6'(MODULUS) && 6'(write_second) < 6'(MODULUS) && 6'(write_previous) < 6'(MODULUS));
          assert (lead(read_first, read_position, MODULUS) <= 6'(sw_since) || 6'(read_position) <= 6'(sw_since));
          assert (lead(read_second, read_first, MODULUS) <= 6'd2 || read_first <= 5'd2);
          assert (lead(read_previous, read_second, MODULUS) <= 6'd2 || read_second <= 5'd2);
          assert (lead(write_first, write_position, MODULUS) <= 6'(dev_since) || 6'(write_position) <= 6'(dev_since));
          assert (lead(write_second, write_first, MODULUS) <= 6'd2 || write_first <= 5'd2);
          assert (lead(write_previous, write_second, MODULUS) <= 6'd2 || write_second <= 5'd2);
          assert (wr_hdr_rptr[b][c] == read_second || (wr_hdr_rptr[b][c] == '0 && lead(read_previous, read_second, MODULUS) > 6'd2));
          assert (rd_hdr_wptr[b][c] == write_second || (rd_hdr_wptr[b][c] == '0 && lead(write_previous, write_second, MODULUS) > 6'd2));
        end
      end

      // prepared positions
      for (genvar k = 0; k <= 2; k++) begin : reach
        always_comb begin
          if (power_count >= 6'd19) begin
            if (k == 0) begin
              assert (u_queue.hdr_bank_channel[b].channel[c].read_sync.reach_value[k] == read_previous);
              assert (u_queue.hdr_bank_channel[b].channel[c].write_sync.reach_value[k] == write_previous);
            end else begin
              assert (u_queue.hdr_bank_channel[b].channel[c].read_sync.reach_value[k]
                      == step_of(u_queue.hdr_bank_channel[b].channel[c].read_sync.reach_value[k - 1], MODULUS));
              assert (u_queue.hdr_bank_channel[b].channel[c].write_sync.reach_value[k]
                      == step_of(u_queue.hdr_bank_channel[b].channel[c].write_sync.reach_value[k - 1], MODULUS));
            end
            assert (u_queue.hdr_bank_channel[b].channel[c].read_sync.reach_gray[k]
                    == gray_of(u_queue.hdr_bank_channel[b].channel[c].read_sync.reach_value[k], MODULUS));
            assert (u_queue.hdr_bank_channel[b].channel[c].write_sync.reach_gray[k]
                    == gray_of(u_queue.hdr_bank_channel[b].channel[c].write_sync.reach_value[k], MODULUS));
          end
        end
      end
    end
  end

  // handshake steps
  // The reader's run age and the unpacker's drain flags follow the state a
  // cycle or two late.
  always_comb begin
    if (power_count >= 6'd5) begin
      assert (!u_dev_handshake.clear_for_peer || dev_ptr_clear);
      assert (!u_sw_handshake.clear_for_peer || sw_ptr_clear);
      assert (u_dev_handshake.state == 2'd0 || (u_dev_handshake.leave_count == '0 && u_dev_handshake.hold_age == '0));
      assert (u_sw_handshake.state == 2'd0 || (u_sw_handshake.leave_count == '0 && u_sw_handshake.hold_age == '0));
      assert (u_dev_handshake.leave_count == '0 || u_dev_handshake.hold_age == 4'd12);
      assert (u_sw_handshake.leave_count == '0 || u_sw_handshake.hold_age == 4'd12);
      assert (u_dev_handshake.leave_count != 3'd1 || dev_ptr_clear);
      assert (u_sw_handshake.leave_count != 3'd1 || sw_ptr_clear);
      assert (u_dev_handshake.state != 2'd1 || (!u_dev_handshake.ack && !u_dev_handshake.clear_for_peer));
      assert (u_sw_handshake.state != 2'd1 || (!u_sw_handshake.ack && !u_sw_handshake.clear_for_peer));
      assert (u_sw_handshake.state != 2'd2 || 5'(run_age) >= u_sw_handshake.drain_count || run_age == 2'd3);
      assert (u_sw_handshake.state != 2'd3 || run_age >= 2'd2);
      assert (!u_sw_handshake.clear_for_peer || u_sw_handshake.state != 2'd2 || run_age == 2'd3);
      assert (!u_dev_handshake.clear_for_peer || u_dev_handshake.state != 2'd2 || (u_dev_handshake.drain_count == '0 && u_dev_handshake.credit_owed));
      assert (u_sw_handshake.state != 2'd0 || u_sw_handshake.hold_age >= 4'd3 || 4'(run_age) >= u_sw_handshake.hold_age);
      assert (u_sw_handshake.state != 2'd0 || u_sw_handshake.hold_age < 4'd3 || run_age == 2'd3);
      assert (u_dev_handshake.state != 2'd3 || (u_unpack.draining && !u_unpack.flush_ready && !u_unpack.seal_ready));
      assert (u_dev_handshake.state != 2'd2 || u_dev_handshake.drain_count == '0
              || (u_unpack.draining && !u_unpack.flush_ready && !u_unpack.seal_ready));
    end
  end

  // cleared sides
  // A side that has acknowledged, or has cleared its pointers to leave hold,
  // keeps its own pointers at zero until it runs.
  logic [1:0][HDR_CHANNELS-1:0] dev_rest;
  logic [1:0][HDR_CHANNELS-1:0] sw_rest;
  logic [1:0][HDR_CHANNELS-1:0] read_first_rest;
  logic [1:0][HDR_CHANNELS-1:0] write_first_rest;
  logic dev_zero;
  logic sw_zero;

  assign dev_zero = &dev_rest;
  assign sw_zero = &sw_rest;

  always_comb begin
    if (power_count >= 6'd19) begin
      if (u_dev_handshake.state == 2'd3 && !dev_ptr_clear) begin
        assert (dev_zero);
      end
      if (u_sw_handshake.state == 2'd3 && !sw_ptr_clear) begin
        assert (sw_zero);
      end
      if (u_dev_handshake.state == 2'd0 && u_dev_handshake.leave_count >= 3'd2) begin
        assert (dev_zero);
      end
      if (u_sw_handshake.state == 2'd0 && u_sw_handshake.leave_count >= 3'd2) begin
        assert (sw_zero);
      end
    end
  end

  // hold seen by the other side
  // Counts of the other side's edges at which a hold flag was up, so that a
  // hold of some age is known to have crossed. An edge of one clock comes at
  // most every two edges of the other.
  logic [2:0] sw_hold_count;
  logic [2:0] dev_hold_count;

  always_ff @(posedge sw_clk) begin
    if (!u_dev_handshake.holding) begin
      sw_hold_count <= '0;
    end else if (sw_hold_count != 3'd7) begin
      sw_hold_count <= sw_hold_count + 3'd1;
    end
  end

  always_ff @(posedge dev_clk) begin
    if (!u_sw_handshake.holding) begin
      dev_hold_count <= '0;
    end else if (dev_hold_count != 3'd7) begin
      dev_hold_count <= dev_hold_count + 3'd1;
    end
  end

  always_comb begin
    if (!started && power_count >= 6'd5) begin
      assert (run_age >= 2'd1);
    end
    if (!started && power_count >= 6'd7) begin
      assert (run_age >= 2'd2);
    end
    if (!started && power_count >= 6'd9) begin
      assert (run_age == 2'd3);
    end
    if (power_count >= 6'd19) begin
      assert (sw_hold_count == '0 || u_sw_handshake.peer_sync.stage1[0]);
      assert (sw_hold_count < 3'd2 || u_sw_handshake.peer_sync.stage2[0]);
      assert (dev_hold_count == '0 || u_dev_handshake.peer_sync.stage1[0]);
      assert (dev_hold_count < 3'd2 || u_dev_handshake.peer_sync.stage2[0]);
      assert (!u_dev_handshake.holding || sw_hold_count == 3'd7 || 5'(u_dev_handshake.hold_age) <= 5'(sw_hold_count) * 5'd2 + 5'(dev_since));
      assert (!u_sw_handshake.holding || dev_hold_count == 3'd7 || 5'(u_sw_handshake.hold_age) <= 5'(dev_hold_count) * 5'd2 + 5'(sw_since));
      assert (sw_hold_count < 3'd3 || u_sw_handshake.state != 2'd1);
      assert (dev_hold_count < 3'd3 || u_dev_handshake.state != 2'd1);
      assert (sw_hold_count < 3'd4 || run_age >= 2'd1);
      assert (sw_hold_count < 3'd5 || run_age >= 2'd2);
    end
  end

  // A drain entered from hold finds the unpacker as its reset left it.
  logic [HDR_CHANNELS-1:0] fresh;

  for (genvar c = 0; c < HDR_CHANNELS; c++) begin : gather_reset
    assign fresh[c] = !u_unpack.channel[c].unit.one_state && !u_unpack.channel[c].unit.two_state
                   && !u_unpack.channel[c].unit.one_kept && !u_unpack.channel[c].unit.two_kept;
  end

  always_comb begin
    if (power_count >= 6'd19 && u_dev_handshake.state == 2'd2 && u_dev_handshake.drain_count == '0 && u_dev_handshake.credit_owed) begin
      assert (&fresh && !u_unpack.flush_ready && !u_unpack.seal_ready && !u_unpack.rollback_late);
    end
  end

  // acknowledges
  // A side acknowledges only with its pointers cleared and still, so an
  // acknowledge sampled by the other side comes with a cleared pointer
  // sampled at the same edge.
  always_comb begin
    if (power_count >= 6'd19) begin
      if (u_sw_handshake.ack) begin
        assert (sw_zero && !reading && u_sw_handshake.state != 2'd1);
      end
      if (u_dev_handshake.ack) begin
        assert (dev_zero && u_dev_handshake.state != 2'd1);
        assert (u_dev_handshake.state != 2'd2 || u_dev_handshake.credit_owed);
      end
    end
  end

  // acknowledges sampled
  // A cleared side stays cleared until its pointers move, so an acknowledge
  // sampled by the other side still finds it cleared unless the reader or
  // the writer has had a cycle to move since the sample. The flags below
  // mark such cycles since each of the last two edges of the sampling clock.
  logic reading_last;
  logic writing;
  logic writing_last;
  logic [1:0] read_since_state;
  logic [1:0] write_since_state;
  logic [1:0] read_since;
  logic [1:0] write_since;

  assign writing = u_dev_handshake.state == 2'd1 || (u_dev_handshake.state == 2'd2 && !u_dev_handshake.credit_owed);

  always_ff @(posedge formal_clock) begin
    reading_last <= reading;
    writing_last <= writing;
    read_since_state <= read_since;
    write_since_state <= write_since;
  end

  assign read_since[0] = (dev_rise ? 1'b0 : read_since_state[0]) || (sw_rise && reading_last);
  assign read_since[1] = (dev_rise ? read_since_state[0] : read_since_state[1]) || (sw_rise && reading_last);
  assign write_since[0] = (sw_rise ? 1'b0 : write_since_state[0]) || (dev_rise && writing_last);
  assign write_since[1] = (sw_rise ? write_since_state[0] : write_since_state[1]) || (dev_rise && writing_last);

  always_comb begin
    if (power_count >= 6'd19) begin
      assert (!u_dev_handshake.peer_sync.stage1[1] || sw_zero || read_since[0]);
      assert (!u_dev_handshake.peer_sync.stage2[1] || (sw_zero && &read_first_rest) || read_since[1]);
      assert (!u_sw_handshake.peer_sync.stage1[1] || dev_zero || write_since[0]);
      assert (!u_sw_handshake.peer_sync.stage2[1] || (dev_zero && &write_first_rest) || write_since[1]);
    end
  end

  // pointers per bank and channel
  for (genvar b = 0; b < 2; b++) begin : order
    for (genvar c = 0; c < HDR_CHANNELS; c++) begin : channel
      localparam int ROWS = channel_rows(c);
      localparam int MODULUS = channel_entries(c);

      logic [4:0] commit;
      logic [4:0] seen;
      logic [4:0] aligned;
      logic [4:0] wrote;
      logic [4:0] next;

      assign commit = 5'(u_queue.hdr_bank_channel[b].channel[c].commit_index)
                    + (u_queue.hdr_bank_channel[b].channel[c].commit_lap ? 5'(ROWS) : 5'd0);
      assign seen = 5'(u_queue.hdr_bank_channel[b].channel[c].seen_index)
                  + (u_queue.hdr_bank_channel[b].channel[c].seen_lap ? 5'(ROWS) : 5'd0);
      assign aligned = u_queue.hdr_wptr_aligned[b][c];
      assign wrote = u_unpack.hdr_pointer[b].channel[c].wrote;
      assign next = u_unpack.channel[c].unit.pointer_state[b];

      assign dev_rest[b][c] = commit == '0 && aligned == '0 && wrote == '0 && next == '0
                            && u_unpack.channel[c].unit.pointer_kept[b] == '0
                            && crossing[b].channel[c].write_position == '0;
      assign sw_rest[b][c] = crossing[b].channel[c].read_target == '0 && crossing[b].channel[c].read_position == '0;
      assign read_first_rest[b][c] = crossing[b].channel[c].read_first == '0;
      assign write_first_rest[b][c] = crossing[b].channel[c].write_first == '0;

      always_comb begin
        if (power_count >= 6'd19) begin
          assert (6'(seen) < 6'(MODULUS) && seen == u_unpack.hdr_seen[b][c]);
          assert (seen == crossing[b].channel[c].read_previous || seen == '0);
          assert (!u_dev_handshake.peer_sync.stage1[1] || crossing[b].channel[c].read_first == '0);
          assert (!u_dev_handshake.peer_sync.stage2[1] || crossing[b].channel[c].read_second == '0);
          assert (!u_sw_handshake.peer_sync.stage1[1] || crossing[b].channel[c].write_first == '0);
          assert (!u_sw_handshake.peer_sync.stage2[1] || crossing[b].channel[c].write_second == '0);
        end
      end
    end
  end

  // peer samples
  // The hold counts give the hold bits that each side has sampled, and the
  // quiet counts, of edges since a side last sampled the other's acknowledge
  // high, give the acknowledge bits.
  logic [1:0] sw_ack_quiet = '0;
  logic [1:0] dev_ack_quiet = '0;

  always_ff @(posedge sw_clk) begin
    if (u_dev_handshake.ack) begin
      sw_ack_quiet <= '0;
    end else if (sw_ack_quiet != 2'd3) begin
      sw_ack_quiet <= sw_ack_quiet + 2'd1;
    end
  end

  always_ff @(posedge dev_clk) begin
    if (u_sw_handshake.ack) begin
      dev_ack_quiet <= '0;
    end else if (dev_ack_quiet != 2'd3) begin
      dev_ack_quiet <= dev_ack_quiet + 2'd1;
    end
  end

  always_comb begin
    if (power_count >= 6'd1) begin
      assert (u_dev_handshake.peer_sync.stage1[0] == (dev_hold_count != '0));
      assert (u_sw_handshake.peer_sync.stage1[0] == (sw_hold_count != '0));
      assert (u_sw_handshake.peer_sync.stage1[1] == (sw_ack_quiet == '0));
      assert (u_dev_handshake.peer_sync.stage1[1] == (dev_ack_quiet == '0));
    end
    if (power_count >= 6'd3) begin
      assert ((dev_hold_count >= 3'd2) == (u_dev_handshake.peer_sync.stage1[0] && u_dev_handshake.peer_sync.stage2[0]));
      assert ((sw_hold_count >= 3'd2) == (u_sw_handshake.peer_sync.stage1[0] && u_sw_handshake.peer_sync.stage2[0]));
      assert (!u_sw_handshake.peer_sync.stage2[1] || sw_ack_quiet <= 2'd1);
      assert (!u_dev_handshake.peer_sync.stage2[1] || dev_ack_quiet <= 2'd1);
    end
  end

  // clears and acknowledged waits
  // A side clears its pointers in hold, when it enters the acknowledged
  // state, or as it leaves hold for a drain while clearing for its peer, and
  // it waits acknowledged only after a full drain.
  always_comb begin
    if (power_count >= 6'd19) begin
      assert (!dev_ptr_clear || u_dev_handshake.state != 2'd1);
      assert (!sw_ptr_clear || u_sw_handshake.state != 2'd1);
      assert (!dev_ptr_clear || u_dev_handshake.state != 2'd2 || (u_dev_handshake.credit_owed && u_dev_handshake.clear_for_peer));
      assert (!sw_ptr_clear || u_sw_handshake.state != 2'd2 || (u_sw_handshake.credit_owed && u_sw_handshake.clear_for_peer));
      assert (!dev_ptr_clear || u_dev_handshake.state != 2'd3 || u_dev_handshake.clear_for_peer);
      assert (!sw_ptr_clear || u_sw_handshake.state != 2'd3 || u_sw_handshake.clear_for_peer);
      assert (u_dev_handshake.state != 2'd3 || u_dev_handshake.drain_count == 5'd31);
      assert (u_sw_handshake.state != 2'd3 || u_sw_handshake.drain_count == 5'd31);
    end
  end

  // nothing is covered while the writer drains
  always_comb begin
    if (power_count >= 6'd19 && u_dev_handshake.state == 2'd2 && u_dev_handshake.drain_count != '0) begin
      assert (u_unpack.credit[CH_REQ].covered == '0 && u_unpack.credit[CH_REQ].open_covered == '0);
    end
  end

  // a request row holds the heads of one entry
  for (genvar b = 0; b < 2; b++) begin : loop_rows
    always_comb begin
      if (power_count >= 6'd5) begin
        for (int i = 0; i < channel_rows(CH_REQ); i++) begin
          assert (u_queue.hdr_bank_channel[b].channel[CH_REQ].count_table[i] <= 2'd2);
        end
      end
    end
  end

`endif

  // claims
`ifdef CHECK_BALANCE
`ifdef CHECK_INVARIANTS
  // header 0 credits in the loop
  // A credit of header 0 is held in at most one place: the committed
  // balance, a return on its way back, a head outstanding in the unpacker, or
  // a head stored in the queue and not yet freed. The grant of a reset counts
  // in full while it is owed. Credits can be lost around a pointer clear, so
  // the sum is bounded rather than fixed.
  localparam int LOOP_ROWS = channel_rows(CH_REQ);

  function automatic logic [9:0] stored_heads(input logic [3:0] credit_index, input logic credit_lap,
                                              input logic [3:0] commit_index, input logic commit_lap,
                                              input logic [LOOP_ROWS-1:0][1:0] table_counts);
    logic [5:0] first;
    logic [5:0] last;
    logic [5:0] length;
    logic [5:0] offset;
    logic [9:0] sum;
    first = 6'(credit_index) + (credit_lap ? 6'(LOOP_ROWS) : 6'd0);
    last = 6'(commit_index) + (commit_lap ? 6'(LOOP_ROWS) : 6'd0);
    length = (last >= first) ? last - first : last + 6'(2 * LOOP_ROWS) - first;
    sum = '0;
    for (int i = 0; i < LOOP_ROWS; i++) begin
      offset = (6'(i) >= 6'(credit_index)) ? 6'(i) - 6'(credit_index) : 6'(i) + 6'(LOOP_ROWS) - 6'(credit_index);
      if (offset < length) begin
        sum = sum + 10'(table_counts[i]);
      end
    end
    return sum;
  endfunction

  logic [1:0][LOOP_ROWS-1:0][1:0] loop_table;
  logic [1:0][9:0] loop_stored;
  logic [11:0] loop_credits;
  logic loop_owed;

  for (genvar b = 0; b < 2; b++) begin : loop_bank
    for (genvar i = 0; i < LOOP_ROWS; i++) begin : row
      assign loop_table[b][i] = u_queue.hdr_bank_channel[b].channel[CH_REQ].count_table[i];
    end

    assign loop_stored[b] = stored_heads(u_queue.hdr_bank_channel[b].channel[CH_REQ].credit_index,
                                         u_queue.hdr_bank_channel[b].channel[CH_REQ].credit_lap,
                                         u_queue.hdr_bank_channel[b].channel[CH_REQ].commit_index,
                                         u_queue.hdr_bank_channel[b].channel[CH_REQ].commit_lap,
                                         loop_table[b]);
  end

  // A flit that has not overrun draws its heads from the room alone. Only the
  // loop sum keeps the committed balance from wrapping, so this is proved here.
  always_comb begin
    if (power_count >= 6'd5 && !u_unpack.overran && !u_unpack.balance[CH_REQ].undo) begin
      assert (9'(u_unpack.balance[CH_REQ].room_state) + 9'(u_unpack.credit[CH_REQ].open_all) == 9'(u_unpack.balance[CH_REQ].committed));
    end
  end

  assign loop_owed = u_dev_handshake.state == 2'd0 || u_dev_handshake.credit_owed;

  logic [11:0] loop_carried;

  assign loop_carried = 12'(u_dev_tx.held[CH_REQ])
                      + ((u_dev_tx.out_valid && u_dev_tx.out_credit) ? 12'(u_dev_tx.tx_data[48 + 8 * CH_REQ +: 8]) : 12'd0)
                      + ((u_dev_tx.skid_valid && u_dev_tx.skid_credit) ? 12'(u_dev_tx.skid_data[48 + 8 * CH_REQ +: 8]) : 12'd0)
                      + (sent_crd_valid ? 12'(sent_crd[CH_REQ]) : 12'd0);

  assign loop_credits = 12'(u_unpack.balance[CH_REQ].committed) + 12'(u_unpack.returned_credit[CH_REQ]) + loop_carried
                      + 12'(u_queue.pending_return[CH_REQ].pending) + 12'(u_queue.credit_adds[CH_REQ])
                      + 12'(u_queue.drop_credit[CH_REQ])
                      + 12'(u_queue.hdr_bank_channel[0].channel[CH_REQ].freed) + 12'(u_queue.hdr_bank_channel[1].channel[CH_REQ].freed)
                      + 12'(u_unpack.credit[CH_REQ].pending) + 12'(u_unpack.credit[CH_REQ].returned)
                      + 12'(u_unpack.credit[CH_REQ].dumped) + 12'(u_unpack.credit[CH_REQ].outstanding)
                      + 12'(loop_stored[0]) + 12'(loop_stored[1])
                      + ((u_queue.init_credit || u_dev_handshake.init_credit || loop_owed) ? 12'(channel_entries(CH_REQ)) : 12'd0);

  always_comb begin
    if (power_count >= 6'd5) begin
      assert (loop_credits <= 12'(channel_entries(CH_REQ)));
    end
  end
`endif

  // header 0 balance within its capacity
  always_comb begin
    assert (!started || u_unpack.balance[0].committed <= 8'(BALANCE_LIMIT));
  end
`endif

`ifdef CHECK_OVERRUN
  // an entry overrun only with a credit overrun
  always_comb begin
    assert (!started || !(|u_unpack.channel_overrun) || u_unpack.over || u_unpack.overran || |u_unpack.line_overrun);
  end
`endif
`endif

endmodule
