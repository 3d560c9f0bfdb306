module dev_tx
  import fcp_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              link_up,
  input  logic              enable,
  input  logic              scan_en,
  output logic              tx_valid,
  output logic              tx_sof,
  output logic [271:0]      tx_data,
  input  logic              tx_ready,
  input  logic [1:0]        tx_slot_valid,
  input  logic [1:0][3:0]   tx_slot_format,
  input  logic [1:0][127:0] tx_slot_data,
  output logic [1:0]        tx_slot_take,
  input  logic [6:0]        rx_expected,
  input  logic              rx_nak,
  input  logic              rx_rtg,
  input  logic              peer_ack_valid,
  input  logic [6:0]        peer_ack,
  input  logic              peer_nak,
  input  logic              peer_rtg,
  input  logic [6:0][7:0]   crd_ret,
  output logic              crd_take,
  output logic              sent_crd_valid,
  output logic [6:0][7:0]   sent_crd,
  input  logic [7:0]        crd_threshold,
  output logic              replay_event
);

  localparam int SLOTS = EAST_GSLOTS;
  localparam logic [5:0] IDLE_MAX = 6'(ACK_TIMER - 1);

  localparam logic [1:0] SOURCE_FLIT = 2'd0;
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
  logic [SLOTS-1:0][127:0] gather_data;
  logic [SLOTS-1:0][3:0] gather_format;
  logic [1:0] gather_count;
  logic [1:0] offered;
  logic [1:0] room;
  logic [1:0] take;
  logic [1:0] gather_total;
  logic [SLOTS-1:0][127:0] gather_data_next;
  logic [SLOTS-1:0][3:0] gather_format_next;

  assign offered = {1'b0, tx_slot_valid[0]} + {1'b0, tx_slot_valid[0] & tx_slot_valid[1]};
  assign room = 2'(SLOTS) - gather_count;
  assign take = !active ? 2'd0 : room >= offered ? offered : room;
  assign tx_slot_take = rst ? 2'd0 : take;
  assign gather_total = gather_count + take;

  always_comb begin
    gather_data_next = gather_data;
    gather_format_next = gather_format;
    for (int p = 0; p < SLOTS; p++) begin
      if (take != 2'd0 && gather_count == 2'(p)) begin
        gather_data_next[p] = tx_slot_data[0];
        gather_format_next[p] = tx_slot_format[0];
      end
      if (take == 2'd2 && gather_count + 2'd1 == 2'(p)) begin
        gather_data_next[p] = tx_slot_data[1];
        gather_format_next[p] = tx_slot_format[1];
      end
    end
  end

  // the flit register loads the gather stage together with the slots taken
  // this cycle, which saves a cycle on every flit. As on the west, it also
  // loads as the flit ahead leaves while no slot that can open or carry a
  // line is offered.
  logic flit_full;
  logic flit_done;
  logic flit_free;
  logic line_offered;
  logic close;
  logic [SLOTS-1:0][127:0] flit_data;
  logic [SLOTS-1:0][3:0] flit_format;

  assign flit_free = !flit_full | flit_done;
  assign line_offered = tx_slot_valid[0] & LINE_FORMATS[tx_slot_format[0]]
                      | tx_slot_valid[1] & LINE_FORMATS[tx_slot_format[1]];
  assign close = active & flit_free & gather_total != 2'd0
               & (gather_total == 2'(SLOTS) | offered == 2'd0 | flit_done & !line_offered);

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_count <= 2'd0;
    end else if (close) begin
      gather_count <= 2'd0;
    end else begin
      gather_count <= gather_total;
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
      stream_idle <= !tx_slot_valid[0] & (close | gather_count == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    gather_data <= gather_data_next;
    gather_format <= gather_format_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_full <= 1'b0;
    end else if (close) begin
      flit_full <= 1'b1;
    end else if (flit_done) begin
      flit_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      for (int p = 0; p < SLOTS; p++) begin
        flit_data[p] <= 2'(p) < gather_total ? gather_data_next[p] : 128'd0;
        flit_format[p] <= 2'(p) < gather_total ? gather_format_next[p] : FMT_EMPTY;
      end
    end
  end

  // peer acks, checked one cycle after they arrive
  // peer flits are at least two cycles apart, so ack_seq cannot move under
  // the check
  logic [6:0] next_seq;
  logic [6:0] ack_seq;
  logic [6:0] ack_gap;
  logic [6:0] out_gap;
  logic peer_valid;
  logic [6:0] peer_seq;
  logic [6:0] peer_gap;
  logic peer_in_range;
  logic last_rtg;
  logic rewind;

  assign ack_gap = peer_ack - ack_seq;
  assign out_gap = next_seq - ack_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      peer_valid <= 1'b0;
      peer_seq <= 7'd0;
      peer_gap <= 7'd0;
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
  logic [6:0] ack_next;
  logic [6:0] next_seq_after;
  logic window_open;
  logic start_new;
  logic start_empty;

  assign ack_next = peer_valid & peer_in_range ? peer_seq : ack_seq;
  assign next_seq_after = next_seq + {6'd0, start_new | start_empty};

  always_ff @(posedge clk) begin
    if (rst) begin
      next_seq <= 7'd0;
      ack_seq <= 7'd0;
      window_open <= 1'b1;
    end else begin
      next_seq <= next_seq_after;
      ack_seq <= ack_next;
      window_open <= out_gap < (start_new | start_empty ? 7'(EAST_WINDOW - 1) : 7'(EAST_WINDOW));
    end
  end

  // replay pointer, one flit read ahead
  // An ack that passes the oldest flit held for replay (the one read ahead,
  // else the pointer) raises replay_passed in the cycle the ack takes effect.
  // The flag drops the flit read ahead unless it is on its way out, holds
  // back the next read and moves the pointer to the ack, so a released entry
  // is never read again.
  logic replay_active;
  logic [6:0] replay_seq;
  logic [6:0] read_seq;
  logic [6:0] replay_front;
  logic replay_held;
  logic replay_passed;
  logic read_launch;
  logic read_wait;
  logic read_valid;

  assign replay_held = replay_active | read_wait | read_valid;
  assign replay_front = read_wait | read_valid ? read_seq : replay_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_passed <= 1'b0;
    end else begin
      replay_passed <= peer_valid & peer_in_range & replay_held & replay_front - ack_seq < peer_gap;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_active <= 1'b0;
      replay_seq <= 7'd0;
    end else if (rewind) begin
      replay_active <= ack_next != next_seq_after;
      replay_seq <= ack_next;
    end else if (replay_passed) begin
      replay_active <= ack_seq != next_seq;
      replay_seq <= ack_seq;
    end else if (read_launch) begin
      replay_active <= replay_seq + 7'd1 != next_seq;
      replay_seq <= replay_seq + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_launch) begin
      read_seq <= replay_seq;
    end
  end

  // control triggers
  logic [6:0] sent_ack;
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
      sent_ack <= 7'd0;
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
  localparam logic [5:0] WAIT_NEAR = WAIT_DUE - 6'd1;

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
  logic out_valid;
  logic skid_valid;
  logic can_go;
  logic flit_busy;
  logic [1:0] flit_source;
  logic quiet;
  logic start_replay;
  logic start_control;
  logic finish;
  logic start;
  logic [1:0] start_source;

  assign can_go = active & !skid_valid;
  assign quiet = !replay_active & !read_wait & !read_valid;

  assign start_replay = can_go & !flit_busy & read_valid & !replay_passed;
  assign start_new = can_go & !flit_busy & quiet & window_open & flit_full;
  assign start_empty = can_go & !flit_busy & quiet & window_open & !flit_full & stream_idle & empty_due;
  assign start_control = can_go & !flit_busy & quiet & !(window_open & (flit_full | !stream_idle | empty_due))
                       & control_due;
  assign finish = can_go & flit_busy;
  assign start = start_replay | start_new | start_empty | start_control;

  assign flit_done = finish & flit_source == SOURCE_FLIT;
  assign send_credit = start_new | start_empty;
  assign header_now = start;

  always_comb begin
    start_source = SOURCE_CONTROL;
    if (start_replay) begin
      start_source = SOURCE_REPLAY;
    end else if (start_new) begin
      start_source = SOURCE_FLIT;
    end else if (start_empty) begin
      start_source = SOURCE_EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_busy <= 1'b0;
      flit_source <= SOURCE_FLIT;
    end else if (start) begin
      flit_busy <= 1'b1;
      flit_source <= start_source;
    end else if (finish) begin
      flit_busy <= 1'b0;
    end
  end

  // replay reads
  logic [511:0] read_data;
  logic read_drop;
  logic read_needed;
  logic store_busy;
  logic [511:1] stage_data;
  logic [5:0] stage_addr;
  logic ram_ce;
  logic [5:0] ram_addr;
  logic [511:0] ram_rdata;

  assign read_needed = start_replay | (flit_busy & flit_source == SOURCE_REPLAY & !finish);
  assign read_launch = active & replay_active & !read_wait & (!read_valid | (finish & flit_source == SOURCE_REPLAY))
                     & !store_busy & !replay_passed;

  assign ram_ce = store_busy | read_launch;
  assign ram_addr = store_busy ? stage_addr : replay_seq[5:0];

  dev_replay_ram u_replay_ram (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (store_busy),
    .addr (ram_addr),
    .wdata({stage_data, FLIT_PROTOCOL[0]}),
    .rdata(ram_rdata)
  );

  // a rewind or a passing ack drops a flit read ahead, unless its beat 1 is
  // still to go
  always_ff @(posedge clk) begin
    if (rst) begin
      read_wait <= 1'b0;
      read_drop <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_wait <= read_launch;
      read_drop <= rewind & read_launch;
      if (read_wait & !read_drop & !rewind & !replay_passed) begin
        read_valid <= 1'b1;
      end else if ((rewind | replay_passed) & !read_needed) begin
        read_valid <= 1'b0;
      end else if (finish & flit_source == SOURCE_REPLAY) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait) begin
      read_data <= ram_rdata;
    end
  end

  // beat 0 of each source
  // ack, nak and rtg are stored as zero and filled in at every transmission
  logic [127:0] link_fields;
  logic [127:0] slot0_flit;
  logic [127:0] slot0_empty;
  logic [127:0] slot0_control;
  logic [127:0] slot0_replay;
  logic [271:0] beat0_flit;
  logic [271:0] beat0_empty;
  logic [271:0] beat0_control;
  logic [271:0] beat0_replay;
  logic [271:0] beat0;
  logic [255:0] beat1_data;

  assign link_fields = {110'd0, rx_rtg, rx_nak, rx_expected, 9'd0};
  assign slot0_flit = {40'd0, held, 2'd0, flit_format, rx_rtg, rx_nak, rx_expected, next_seq, FLIT_PROTOCOL};
  assign slot0_empty = {40'd0, held, 14'd0, rx_rtg, rx_nak, rx_expected, next_seq, FLIT_PROTOCOL};
  assign slot0_control = {110'd0, rx_rtg, rx_nak, rx_expected, 7'd0, FLIT_CONTROL};
  assign slot0_replay = read_data[127:0] | link_fields;
  assign beat0_flit = {flit_data[0], slot0_flit, EAST_PROTOCOL_ID};
  assign beat0_empty = {128'd0, slot0_empty, EAST_PROTOCOL_ID};
  assign beat0_control = {128'd0, slot0_control, EAST_PROTOCOL_ID};
  assign beat0_replay = {read_data[255:128], slot0_replay, EAST_PROTOCOL_ID};

  always_comb begin
    beat0 = beat0_control;
    if (start_source == SOURCE_REPLAY) begin
      beat0 = beat0_replay;
    end else if (start_source == SOURCE_FLIT) begin
      beat0 = beat0_flit;
    end else if (start_source == SOURCE_EMPTY) begin
      beat0 = beat0_empty;
    end
  end

  always_comb begin
    beat1_data = 256'd0;
    if (flit_source == SOURCE_REPLAY) begin
      beat1_data = read_data[511:256];
    end else if (flit_source == SOURCE_FLIT) begin
      beat1_data = {flit_data[2], flit_data[1]};
    end
  end

  // crc terms
  // each source has its own terms, taken straight from registers, so the
  // start decision only picks a 16-bit result when beat 1 leaves
  logic [15:0] flit_first_term;
  logic [15:0] empty_first_term;
  logic [15:0] control_first_term;
  logic [15:0] replay_first_term;
  logic [15:0] flit_last_term;
  logic [15:0] replay_last_term;
  logic [15:0] crc;

  crc16_beat #(
    .CHECK(1'b0)
  ) u_flit_first (
    .clk   (clk),
    .enable(start),
    .last  (1'b0),
    .data  (beat0_flit),
    .term  (flit_first_term)
  );

  crc16_beat #(
    .CHECK(1'b0)
  ) u_empty_first (
    .clk   (clk),
    .enable(start),
    .last  (1'b0),
    .data  (beat0_empty),
    .term  (empty_first_term)
  );

  crc16_beat #(
    .CHECK(1'b0)
  ) u_control_first (
    .clk   (clk),
    .enable(start),
    .last  (1'b0),
    .data  (beat0_control),
    .term  (control_first_term)
  );

  crc16_beat #(
    .CHECK(1'b0)
  ) u_replay_first (
    .clk   (clk),
    .enable(start),
    .last  (1'b0),
    .data  (beat0_replay),
    .term  (replay_first_term)
  );

  crc16_beat #(
    .CHECK(1'b0)
  ) u_flit_last (
    .clk   (clk),
    .enable(start),
    .last  (1'b1),
    .data  ({16'd0, flit_data[2], flit_data[1]}),
    .term  (flit_last_term)
  );

  crc16_beat #(
    .CHECK(1'b0)
  ) u_replay_last (
    .clk   (clk),
    .enable(start),
    .last  (1'b1),
    .data  ({16'd0, read_data[511:256]}),
    .term  (replay_last_term)
  );

  always_comb begin
    crc = control_first_term;
    if (flit_source == SOURCE_REPLAY) begin
      crc = replay_first_term ^ replay_last_term;
    end else if (flit_source == SOURCE_FLIT) begin
      crc = flit_first_term ^ flit_last_term;
    end else if (flit_source == SOURCE_EMPTY) begin
      crc = empty_first_term;
    end
  end

  // replay staging
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (start_new | start_empty),
    .test_enable(scan_en),
    .gclk       (stage_clk)
  );

  // Bit 0 of every staged flit is the protocol constant's, so it is written
  // to the buffer directly and not held in a register that starts unknown.
  always_ff @(posedge stage_clk) begin
    if (start_new) begin
      stage_data <= {flit_data, slot0_flit[127:1] & ~link_fields[127:1]};
    end else begin
      stage_data <= {384'd0, slot0_empty[127:1] & ~link_fields[127:1]};
    end
    stage_addr <= next_seq[5:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_busy <= 1'b0;
    end else begin
      store_busy <= start_new | start_empty;
    end
  end

  // output register and skid
  logic pop;
  logic out_free;
  logic issue;
  logic [271:0] new_beat;
  logic skid_sof;
  logic skid_credit;
  logic out_credit;
  logic [271:0] skid_data;

  assign tx_valid = out_valid & active & !rst;
  assign pop = tx_valid & tx_ready;
  assign out_free = !out_valid | pop;
  assign issue = start | finish;
  assign new_beat = start ? beat0 : {crc, beat1_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      tx_sof <= 1'b0;
      out_credit <= 1'b0;
      tx_data <= 272'd0;
    end else if (out_free) begin
      out_valid <= skid_valid | issue;
      if (skid_valid | issue) begin
        tx_sof <= skid_valid ? skid_sof : start;
        out_credit <= skid_valid ? skid_credit : send_credit;
        tx_data <= skid_valid ? skid_data : new_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (issue) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free & issue) begin
      skid_sof <= start;
      skid_credit <= send_credit;
      skid_data <= new_beat;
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
    sent_crd <= tx_data[103:48];
  end

endmodule
