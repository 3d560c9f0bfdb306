module host_tx
  import fcp_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              link_up,
  input  logic              enable,
  input  logic              scan_en,
  output logic              tx_valid,
  output logic              tx_sof,
  output logic [255:0]      tx_data,
  input  logic              tx_ready,
  input  logic [1:0]        tx_slot_valid,
  input  logic [1:0][3:0]   tx_slot_format,
  input  logic [1:0][127:0] tx_slot_data,
  output logic [1:0]        tx_slot_take,
  input  logic [5:0]        rx_expected,
  input  logic              rx_nak,
  input  logic              rx_rtg,
  input  logic              peer_ack_valid,
  input  logic [5:0]        peer_ack,
  input  logic              peer_nak,
  input  logic              peer_rtg,
  input  logic [6:0][7:0]   crd_ret,
  output logic              crd_take,
  output logic              sent_crd_valid,
  output logic [6:0][7:0]   sent_crd,
  input  logic [7:0]        crd_threshold,
  output logic              replay_event
);

  localparam int SLOTS = WEST_GSLOTS;
  localparam int SKID = 3;
  localparam logic [2:0] OUT_DEPTH = 3'(SKID + 1);
  localparam logic [5:0] IDLE_MAX = 6'(ACK_TIMER - 1);

  localparam logic [1:0] SOURCE_SEND = 2'd0;
  localparam logic [1:0] SOURCE_EMPTY = 2'd1;
  localparam logic [1:0] SOURCE_CONTROL = 2'd2;
  localparam logic [1:0] SOURCE_REPLAY = 2'd3;

  // link_up and enable act one cycle late inside, and rst at once on the ports
  logic active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= link_up & enable;
    end
  end

  // gather
  // The fill level is kept as a one-hot position (at) and a mask of filled
  // positions (filled), so no adder or compare sits in front of the 1792
  // flit register bits that close loads.
  logic [SLOTS-1:0][127:0] gather_data;
  logic [SLOTS-1:0][3:0] gather_format;
  logic [SLOTS:0] at;
  logic [SLOTS-1:0] filled;
  logic take_one;
  logic take_two;
  logic [SLOTS-1:0] write_first;
  logic [SLOTS-1:0] write_second;
  logic [SLOTS-1:0] keep;
  logic [SLOTS-1:0][127:0] gather_data_next;
  logic [SLOTS-1:0][3:0] gather_format_next;

  assign take_one = active & tx_slot_valid[0] & !at[SLOTS];
  assign take_two = take_one & tx_slot_valid[1] & !at[SLOTS-1];
  assign tx_slot_take = rst ? 2'd0 : {take_two, take_one & !take_two};

  assign write_first = {SLOTS{take_one}} & at[SLOTS-1:0];
  assign write_second = {SLOTS{take_two}} & {at[SLOTS-2:0], 1'b0};
  assign keep = filled | write_first | write_second;

  always_comb begin
    gather_data_next = gather_data;
    gather_format_next = gather_format;
    for (int p = 0; p < SLOTS; p++) begin
      if (write_first[p]) begin
        gather_data_next[p] = tx_slot_data[0];
        gather_format_next[p] = tx_slot_format[0];
      end
      if (write_second[p]) begin
        gather_data_next[p] = tx_slot_data[1];
        gather_format_next[p] = tx_slot_format[1];
      end
    end
  end

  // close a flit when it is full or the stream has nothing this cycle, so a
  // lone message never waits for the rest of a flit. It also closes as the
  // flit ahead issues its last beat, so the link never idles while slots
  // wait, but not while a slot that can open or carry a line is offered,
  // because the quarters of an open line must run to the end of the flit.
  // The packer sends the quarters right behind their head, so no line is
  // open in the gather while no such slot is offered.
  logic send_full;
  logic send_done;
  logic send_free;
  logic gather_some;
  logic gather_full;
  logic line_offered;
  logic close;
  logic [SLOTS-1:0][127:0] send_data;
  logic [SLOTS-1:0][3:0] send_format;

  assign send_free = !send_full | send_done;
  assign gather_some = !at[0] | take_one;
  assign gather_full = at[SLOTS] | (at[SLOTS-1] & take_one) | (at[SLOTS-2] & take_two);
  assign line_offered = tx_slot_valid[0] & LINE_FORMATS[tx_slot_format[0]]
                      | tx_slot_valid[1] & LINE_FORMATS[tx_slot_format[1]];
  assign close = active & send_free & gather_some & (gather_full | !tx_slot_valid[0] | send_done & !line_offered);

  always_ff @(posedge clk) begin
    if (rst) begin
      at <= (SLOTS + 1)'(1);
      filled <= '0;
    end else if (close) begin
      at <= (SLOTS + 1)'(1);
      filled <= '0;
    end else begin
      filled <= keep;
      if (take_two) begin
        at <= at << 2;
      end else if (take_one) begin
        at <= at << 1;
      end
    end
  end

  // An empty or control flit waits while the stream has slots on their way,
  // because the packer sends the quarters of a line back to back and an
  // extra flit between them would break the line apart.
  logic stream_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_idle <= 1'b1;
    end else begin
      stream_idle <= !tx_slot_valid[0] & (close | at[0]);
    end
  end

  always_ff @(posedge clk) begin
    gather_data <= gather_data_next;
    gather_format <= gather_format_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      send_full <= 1'b0;
    end else if (close) begin
      send_full <= 1'b1;
    end else if (send_done) begin
      send_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      for (int p = 0; p < SLOTS; p++) begin
        send_data[p] <= keep[p] ? gather_data_next[p] : 128'd0;
        send_format[p] <= keep[p] ? gather_format_next[p] : FMT_EMPTY;
      end
    end
  end

  // peer acks, checked one cycle after they arrive
  // peer flits are at least two cycles apart, so ack_seq cannot move under
  // the check
  logic [5:0] next_seq;
  logic [5:0] ack_seq;
  logic [5:0] ack_gap;
  logic [5:0] out_gap;
  logic peer_valid;
  logic [5:0] peer_seq;
  logic [5:0] peer_gap;
  logic peer_in_range;
  logic last_rtg;
  logic rewind;

  assign ack_gap = peer_ack - ack_seq;
  assign out_gap = next_seq - ack_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      peer_valid <= 1'b0;
      peer_seq <= 6'd0;
      peer_gap <= 6'd0;
      peer_in_range <= 1'b0;
      last_rtg <= 1'b0;
      rewind <= 1'b0;
    end else begin
      peer_valid <= peer_ack_valid;
      peer_seq <= peer_ack;
      peer_gap <= ack_gap;
      peer_in_range <= ack_gap <= out_gap;
      rewind <= peer_ack_valid & peer_nak & peer_rtg != last_rtg;
      if (peer_ack_valid) begin
        last_rtg <= peer_rtg;
      end
    end
  end

  assign replay_event = rewind;

  // sequence window
  logic [5:0] ack_next;
  logic [5:0] next_seq_after;
  logic window_open;
  logic start_new;
  logic start_empty;

  assign ack_next = peer_valid & peer_in_range ? peer_seq : ack_seq;
  assign next_seq_after = next_seq + {5'd0, start_new | start_empty};

  always_ff @(posedge clk) begin
    if (rst) begin
      next_seq <= 6'd0;
      ack_seq <= 6'd0;
      window_open <= 1'b1;
    end else begin
      next_seq <= next_seq_after;
      ack_seq <= ack_next;
      window_open <= out_gap < (start_new | start_empty ? 6'(WEST_WINDOW - 1) : 6'(WEST_WINDOW));
    end
  end

  // replay pointer
  // An ack that passes the replay pointer raises replay_passed in the cycle
  // the ack takes effect. The flag holds back the next replayed flit and
  // moves the pointer to the ack, so a released entry is never read again.
  logic replay_active;
  logic [5:0] replay_seq;
  logic replay_passed;
  logic start_replay;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_passed <= 1'b0;
    end else begin
      replay_passed <= peer_valid & peer_in_range & replay_active & replay_seq - ack_seq < peer_gap;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_active <= 1'b0;
      replay_seq <= 6'd0;
    end else if (rewind) begin
      replay_active <= ack_next != next_seq_after;
      replay_seq <= ack_next;
    end else if (replay_passed) begin
      replay_active <= ack_seq != next_seq;
      replay_seq <= ack_seq;
    end else if (start_replay) begin
      replay_active <= replay_seq + 6'd1 != next_seq;
      replay_seq <= replay_seq + 6'd1;
    end
  end

  // control triggers
  logic [5:0] sent_ack;
  logic sent_nak;
  logic sent_rtg;
  logic [5:0] idle_count;
  logic active_last;
  logic up_once;
  logic resume_pending;
  logic header_now;
  logic control_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_ack <= 6'd0;
      sent_nak <= 1'b0;
      sent_rtg <= 1'b0;
      idle_count <= 6'd0;
      active_last <= 1'b0;
      up_once <= 1'b0;
      resume_pending <= 1'b0;
      control_due <= 1'b0;
    end else begin
      active_last <= active;
      up_once <= up_once | active;
      control_due <= rx_expected != sent_ack | rx_nak != sent_nak | rx_rtg != sent_rtg
                   | idle_count == IDLE_MAX | resume_pending;
      if (header_now) begin
        sent_ack <= rx_expected;
        sent_nak <= rx_nak;
        sent_rtg <= rx_rtg;
        idle_count <= 6'd0;
        resume_pending <= 1'b0;
      end else begin
        if (active & idle_count != IDLE_MAX) begin
          idle_count <= idle_count + 6'd1;
        end
        if (active & !active_last & up_once) begin
          resume_pending <= 1'b1;
        end
      end
    end
  end

  // credit returns
  // Pending returns move from the queue into held one cycle after they show,
  // so crd_take comes straight from a flop. Only protocol flits carry held,
  // because a control flit is never replayed and its credits could be lost.
  logic credit_take;
  logic send_credit;
  logic [7:0] threshold;
  logic [6:0][7:0] held;
  logic [6:0][7:0] taken;
  logic [6:0][7:0] held_sum;
  logic [6:0] sum_over;
  logic credit_waiting;
  logic credit_ready;

  assign threshold = crd_threshold == 8'd0 ? 8'd1 : crd_threshold;

  for (genvar c = 0; c < CREDIT_FIELDS; c++) begin : g_credit
    logic [8:0] total;

    assign taken[c] = credit_take ? crd_ret[c] : 8'd0;
    assign total = {1'b0, held[c]} + {1'b0, taken[c]};
    assign held_sum[c] = total[8] ? 8'hff : total[7:0];
    assign sum_over[c] = held_sum[c] >= threshold;
  end

  assign credit_waiting = |held | |taken;

  // credit wait
  // The count starts at the last flit before the oldest held credit came in,
  // and once credits are held only a flit that carries them restarts it, so
  // control flits sent meanwhile never hold a credit back. At WAIT_DUE an
  // empty flit starts 64 cycles after that flit.
  localparam logic [5:0] WAIT_DUE = 6'(ACK_TIMER - 2);

  // a control flit started from WAIT_NEAR would still be going out then
  localparam logic [5:0] WAIT_NEAR = WAIT_DUE - 6'd7;

  logic [5:0] wait_count;
  logic credit_near;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 6'd0;
    end else if (send_credit | (header_now & !credit_waiting)) begin
      wait_count <= 6'd0;
    end else if (wait_count != WAIT_DUE) begin
      wait_count <= wait_count + 6'd1;
    end
  end

  // a field at the threshold sends at once, and anything held goes when its
  // wait is due
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_take <= 1'b0;
      held <= '0;
      credit_ready <= 1'b0;
      credit_near <= 1'b0;
    end else begin
      credit_take <= |crd_ret;
      held <= send_credit ? taken : held_sum;
      credit_ready <= !send_credit & (|sum_over | (credit_waiting & wait_count == WAIT_DUE));
      credit_near <= credit_waiting & wait_count >= WAIT_NEAR;
    end
  end

  assign crd_take = credit_take;

  // an empty flit, which carries the same ack, goes in place of a control
  // flit that would delay it
  logic empty_due;

  assign empty_due = credit_ready | (credit_near & control_due);

  // issue
  // every beat reserves its place in the output buffer when it is issued, so
  // nothing behind the issue point stalls on tx_ready
  logic [2:0] reserved;
  logic can_go;
  logic flit_busy;
  logic [1:0] flit_source;
  logic [2:0] issue_beat;
  logic [4:0] flit_seq;
  logic at_boundary;
  logic quiet;
  logic store_busy;
  logic read_wait;
  logic read_valid;
  logic start_control;
  logic next_replay;
  logic next_direct;
  logic read_launch;
  logic direct_issue;
  logic [2:0] beat_now;
  logic [1:0] direct_source;
  logic [4:0] direct_seq;
  logic [4:0] read_seq;
  logic pop;
  logic x1_valid;
  logic x1_store;

  assign can_go = active & reserved < OUT_DEPTH;
  assign at_boundary = !flit_busy;
  assign store_busy = x1_valid & x1_store;
  assign quiet = !replay_active & !read_wait & !read_valid;

  assign start_replay = can_go & at_boundary & replay_active & !store_busy & !replay_passed;
  assign start_new = can_go & at_boundary & quiet & window_open & send_full;
  assign start_empty = can_go & at_boundary & quiet & window_open & !send_full & stream_idle & empty_due;
  assign start_control = can_go & at_boundary & quiet & !(window_open & (send_full | !stream_idle | empty_due))
                       & control_due;
  assign next_replay = can_go & flit_busy & flit_source == SOURCE_REPLAY & !store_busy;
  assign next_direct = can_go & flit_busy & flit_source != SOURCE_REPLAY;

  assign read_launch = start_replay | next_replay;
  assign direct_issue = start_new | start_empty | start_control | next_direct;
  assign send_done = next_direct & flit_source == SOURCE_SEND & issue_beat == 3'd7;
  assign send_credit = start_new | start_empty;
  assign header_now = start_new | start_empty | start_control;

  assign beat_now = issue_beat;
  assign direct_seq = at_boundary ? next_seq[4:0] : flit_seq;
  assign read_seq = at_boundary ? replay_seq[4:0] : flit_seq;

  always_comb begin
    direct_source = flit_source;
    if (at_boundary) begin
      direct_source = start_new ? SOURCE_SEND : start_empty ? SOURCE_EMPTY : SOURCE_CONTROL;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_busy <= 1'b0;
      flit_source <= SOURCE_SEND;
      issue_beat <= 3'd0;
      flit_seq <= 5'd0;
    end else if (start_replay | start_new | start_empty | start_control) begin
      flit_busy <= 1'b1;
      flit_source <= start_replay ? SOURCE_REPLAY : direct_source;
      issue_beat <= 3'd1;
      flit_seq <= start_replay ? replay_seq[4:0] : next_seq[4:0];
    end else if (next_replay | next_direct) begin
      flit_busy <= issue_beat != 3'd7;
      issue_beat <= issue_beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + {2'd0, read_launch | direct_issue} - {2'd0, pop};
    end
  end

  // beats of new, empty and control flits
  logic use_send;
  logic is_control;
  logic [127:0] head_half;
  logic [15:0][127:0] send_table;
  logic [255:0] direct_beat;

  assign use_send = direct_source == SOURCE_SEND;
  assign is_control = direct_source == SOURCE_CONTROL;
  assign head_half = {is_control ? 56'd0 : held,
                      use_send ? send_format : 56'd0,
                      rx_rtg,
                      rx_nak,
                      rx_expected,
                      is_control ? 6'd0 : next_seq,
                      is_control ? FLIT_CONTROL : FLIT_PROTOCOL};
  assign send_table = {128'd0, send_data, 128'd0};
  assign direct_beat[127:0] = beat_now == 3'd0 ? head_half : use_send ? send_table[{beat_now, 1'b0}] : 128'd0;
  assign direct_beat[255:128] = use_send ? send_table[{beat_now, 1'b1}] : 128'd0;

  // replay reads
  logic read_wait_first;
  logic read_wait_last;
  logic read_first;
  logic read_last;
  logic [255:0] read_data;
  logic [255:0] read_patched;
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [255:0] ram_rdata;
  logic [255:0] x1_data;
  logic [7:0] x1_addr;

  assign ram_ce = store_busy | read_launch;
  assign ram_we = store_busy;
  assign ram_addr = store_busy ? x1_addr : {read_seq, beat_now};

  host_replay_ram u_replay_ram (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (ram_we),
    .addr (ram_addr),
    .wdata(x1_data),
    .rdata(ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_wait <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_wait <= read_launch;
      read_valid <= read_wait;
    end
  end

  always_ff @(posedge clk) begin
    read_wait_first <= beat_now == 3'd0;
    read_wait_last <= beat_now == 3'd7;
    read_first <= read_wait_first;
    read_last <= read_wait_last;
  end

  always_ff @(posedge clk) begin
    if (read_wait) begin
      read_data <= ram_rdata;
    end
  end

  assign read_patched = read_first ? {read_data[255:16], rx_rtg, rx_nak, rx_expected, read_data[7:0]} : read_data;

  // staging register, on its way to the replay ram and the crc
  logic stage_clk;
  logic x1_load;
  logic x1_first;
  logic x1_last;
  logic x1_credit;

  assign x1_load = read_valid | direct_issue;

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (x1_load),
    .test_enable(scan_en),
    .gclk       (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    x1_data <= read_valid ? read_patched : direct_beat;
    x1_first <= read_valid ? read_first : beat_now == 3'd0;
    x1_last <= read_valid ? read_last : beat_now == 3'd7;
    x1_store <= !read_valid & !is_control;
    x1_credit <= send_credit;
    x1_addr <= {direct_seq, beat_now};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x1_valid <= 1'b0;
    end else begin
      x1_valid <= x1_load;
    end
  end

  // crc
  logic x2_valid;
  logic x2_first;
  logic x2_last;
  logic x2_credit;
  logic [255:0] x2_data;
  logic [63:0] term;
  logic [63:0] crc_state;
  logic [63:0] crc;
  logic [255:0] final_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      x2_valid <= 1'b0;
    end else begin
      x2_valid <= x1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x1_valid) begin
      x2_data <= x1_data;
      x2_first <= x1_first;
      x2_last <= x1_last;
      x2_credit <= x1_credit;
    end
  end

  crc64_beat #(
    .CHECK(1'b0)
  ) u_term (
    .clk   (clk),
    .enable(x1_valid),
    .last  (1'b0),
    .data  (x1_data),
    .term  (term)
  );

  crc64_state u_state (
    .clk   (clk),
    .enable(x2_valid & !x2_last),
    .first (x2_first),
    .term  (term),
    .state (crc_state)
  );

  crc64_finish u_finish (
    .state(crc_state),
    .term (term),
    .crc  (crc)
  );

  assign final_beat = x2_last ? {x2_data[255:208], crc, x2_data[143:0]} : x2_data;

  // output register and skid
  logic out_valid;
  logic out_free;
  logic [SKID-1:0][255:0] skid_data;
  logic [SKID-1:0] skid_sof;
  logic [SKID-1:0] skid_credit;
  logic out_credit;
  logic [1:0] skid_head;
  logic [1:0] skid_tail;
  logic [1:0] skid_count;
  logic skid_pop;
  logic skid_push;

  assign tx_valid = out_valid & active & !rst;
  assign pop = tx_valid & tx_ready;
  assign out_free = !out_valid | pop;
  assign skid_pop = out_free & skid_count != 2'd0;
  assign skid_push = x2_valid & !(out_free & skid_count == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      tx_sof <= 1'b0;
      out_credit <= 1'b0;
      tx_data <= 256'd0;
    end else if (out_free) begin
      out_valid <= skid_count != 2'd0 | x2_valid;
      if (skid_count != 2'd0 | x2_valid) begin
        tx_sof <= skid_count != 2'd0 ? skid_sof[skid_head] : x2_first;
        out_credit <= skid_count != 2'd0 ? skid_credit[skid_head] : x2_credit;
        tx_data <= skid_count != 2'd0 ? skid_data[skid_head] : final_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_tail] <= final_beat;
      skid_sof[skid_tail] <= x2_first;
      skid_credit[skid_tail] <= x2_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_head <= 2'd0;
      skid_tail <= 2'd0;
      skid_count <= 2'd0;
    end else begin
      if (skid_pop) begin
        skid_head <= skid_head == 2'(SKID - 1) ? 2'd0 : skid_head + 2'd1;
      end
      if (skid_push) begin
        skid_tail <= skid_tail == 2'(SKID - 1) ? 2'd0 : skid_tail + 2'd1;
      end
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  // returns sent
  // Only beat 0 of a new or empty protocol flit is marked, because a replay
  // repeats fields that were counted when the flit first left. The fields are
  // copied from the output register every cycle, so the copy made at the pop
  // is the one shown with sent_crd_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_crd_valid <= 1'b0;
    end else begin
      sent_crd_valid <= pop & out_credit;
    end
  end

  always_ff @(posedge clk) begin
    sent_crd <= tx_data[127:72];
  end

endmodule
