module msg_unpack #(
  parameter int SKID_DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic [1:0] rx_slot_valid,
  input  logic [1:0][3:0] rx_slot_format,
  input  logic [1:0][127:0] rx_slot_data,
  input  logic rx_flit_end,
  input  logic rx_flit_good,
  output logic [1:0] hdr_wr_en,
  output logic [1:0][5:0] hdr_wr_row,
  output logic [1:0][127:0] hdr_wr_data,
  output logic dat_wr_en,
  output logic [6:0] dat_wr_row,
  output logic [255:0] dat_wr_data,
  output logic [1:0][4:0][4:0] hdr_wptr,
  output logic [1:0][5:0] dat_wptr,
  input  logic [1:0][4:0][4:0] hdr_rptr,
  input  logic [1:0][5:0] dat_rptr,
  input  logic ptr_clear,
  input  logic drain,
  input  logic crd_take,
  input  logic [6:0][7:0] crd_ret,
  output logic [6:0][3:0] drop_credit,
  output logic crd_err,
  output logic [1:0] order_wr_en,
  output logic [1:0][4:0] order_wr_pos,
  output logic [1:0][7:0] order_wr_data
);
  import fcp_pkg::*;

  localparam int BANKS = 2;
  localparam int COUNT_W = 7;
  localparam int PENDING_W = 9;
  localparam int BALANCE_W = 8;

  // slot registers
  logic [1:0] slot_valid;
  logic [1:0][127:0] slot_data;
  logic flit_end;
  logic flit_good;
  logic draining;
  logic [1:0][4:0][4:0] hdr_seen;
  logic [1:0][5:0] dat_seen;
  logic [CREDIT_FIELDS-1:0][7:0] returned_credit;

  // parsing sees drain a cycle late, from its own register, while writes
  // and pointers follow it at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      flit_end <= 1'b0;
      flit_good <= 1'b0;
      draining <= 1'b0;
      returned_credit <= '0;
    end else begin
      slot_valid <= rx_slot_valid;
      flit_end <= rx_flit_end;
      flit_good <= rx_flit_good;
      draining <= drain;
      returned_credit <= crd_take ? crd_ret : '0;
    end
    slot_data <= rx_slot_data;
    hdr_seen <= hdr_rptr;
    dat_seen <= dat_rptr;
  end

  // flit control
  logic [HDR_CHANNELS-1:0][3:0] gathered;
  logic [HDR_CHANNELS-1:0][3:0] arrived;
  logic [HDR_CHANNELS-1:0][8:1] arrived_level;
  logic [HDR_CHANNELS-1:0] none_next;
  logic [HDR_CHANNELS-1:0][2:0] first_lane;
  logic [HDR_CHANNELS-1:0] channel_overrun;
  logic [DATA_CHANNELS-1:0] line_overrun;
  logic [DATA_CHANNELS-1:0] line_started;
  logic [DATA_CHANNELS-1:0] line_dropped;
  logic [CREDIT_FIELDS-1:0] field_over;
  logic [BANKS-1:0] skid_empty;
  logic between;
  logic between_next;
  logic flush_ready;
  logic seal_ready;
  logic quiet;
  logic idle;
  logic flush;
  logic seal;
  logic hold;
  logic overran;
  logic overrun;
  logic over;
  logic bad;
  logic commit;
  logic rollback;
  logic keep;
  logic commit_late;
  logic rollback_late;

  assign between_next = flit_end || (between && slot_valid == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      between <= 1'b1;
    end else begin
      between <= between_next;
    end
  end

  // partial entries are flushed between flits in a cycle without heads, and
  // sealed at the end of a good flit with its last heads, both only while
  // both skids are empty, which bounds the skid depth.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_ready <= 1'b0;
      seal_ready <= 1'b0;
    end else begin
      flush_ready <= &none_next && !drain && between_next && rx_slot_valid == '0 && !rx_flit_end;
      seal_ready <= !drain && rx_flit_end && rx_flit_good;
    end
  end

  // a flit that overruns an entry or a credit balance rolls back whole, and
  // pushes nothing after the overrun.
  assign quiet = between && slot_valid == '0 && !flit_end;
  assign idle = &skid_empty;
  assign flush = flush_ready && idle && !overran;
  assign seal = seal_ready && idle && !overran;
  assign hold = overran || draining;
  assign overrun = |channel_overrun || |line_overrun;
  assign over = |field_over;
  assign bad = !flit_good || overran || overrun || over;
  assign commit = flit_end && !bad;
  assign rollback = flit_end && bad;
  assign keep = commit || quiet;

  always_ff @(posedge clk) begin
    if (rst || flit_end) begin
      overran <= 1'b0;
    end else if (overrun || over) begin
      overran <= 1'b1;
    end
  end

  // the verdict only feeds registers, and each unit applies a roll back at
  // the start of the next cycle. every group of state has its own copy of
  // the registered verdict to keep the fanout low, and keep stops synthesis
  // from merging the copies again.
  logic flit_end_late;
  logic copy;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      crd_err <= 1'b0;
      commit_late <= 1'b0;
      rollback_late <= 1'b0;
      flit_end_late <= 1'b0;
      copy <= 1'b0;
    end else begin
      crd_err <= flit_end && flit_good && (overran || overrun || over);
      commit_late <= commit;
      rollback_late <= rollback;
      flit_end_late <= flit_end;
      copy <= keep;
    end
  end

  // credit balance per channel
  // the room of the open flit sits beside the committed balance, each with a
  // registered map of the counts that would overdraw it.
  for (genvar f = 0; f < CREDIT_FIELDS; f++) begin : balance
    logic [8:1] use_level;
    logic [3:0] use_count;
    logic [BALANCE_W-1:0] room_state;
    logic [BALANCE_W-1:0] committed;
    logic [8:1] short_state;
    logic [8:1] short_committed;
    logic [BALANCE_W-1:0] room;
    logic [8:1] short;
    logic [BALANCE_W-1:0] added;
    logic [BALANCE_W-1:0] room_next;
    logic [BALANCE_W-1:0] committed_next;
    logic undo;
    logic accepted;

    // verdict copies for this field alone
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        undo <= 1'b0;
        accepted <= 1'b0;
      end else begin
        undo <= rollback;
        accepted <= commit;
      end
    end

    if (f < HDR_CHANNELS) begin : heads
      assign use_level = arrived_level[f];
      assign use_count = arrived[f];
    end else begin : lines
      assign use_level = {7'd0, line_started[f - HDR_CHANNELS]};
      assign use_count = 4'(line_started[f - HDR_CHANNELS]);
    end

    assign room = undo ? committed : room_state;
    assign short = undo ? short_committed : short_state;
    assign field_over[f] = (use_level & short) != '0;

    assign added = BALANCE_W'(returned_credit[f]);
    assign room_next = room - BALANCE_W'(use_count) + added;
    assign committed_next = (accepted ? room_state : committed) + added;

    always_ff @(posedge clk) begin
      if (rst) begin
        room_state <= '0;
        committed <= '0;
        short_state <= '1;
        short_committed <= '1;
      end else begin
        room_state <= room_next;
        committed <= committed_next;
        for (int k = 1; k <= 8; k++) begin
          short_state[k] <= room_next < BALANCE_W'(k);
          short_committed[k] <= committed_next < BALANCE_W'(k);
        end
      end
    end
  end

  // snoop order count
  // only heads that enter the gather are counted, so responses dropped while
  // draining add nothing to the tags of later requests.
  logic [7:0] responses_state;
  logic [7:0] responses_kept;
  logic [7:0] responses;
  logic [1:0][7:0] tag;
  logic [1:0][127:0] request_data;
  logic responses_undo;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      responses_undo <= 1'b0;
    end else begin
      responses_undo <= rollback;
    end
  end

  assign tag[0] = responses;
  assign tag[1] = responses + 8'(first_lane[CH_RSP]);
  assign responses = responses_undo ? responses_kept : responses_state;

  // tag in bits 63:56 of each request head
  for (genvar l = 0; l < 2; l++) begin : request_lane
    assign request_data[l] = {tag[l], slot_data[l][119:64], tag[l], slot_data[l][55:0]};
  end

  always_ff @(posedge clk) begin
    if (rst || ptr_clear) begin
      responses_state <= '0;
      responses_kept <= '0;
    end else begin
      responses_state <= responses + 8'(gathered[CH_RSP]);
      if (copy) begin
        responses_kept <= responses_state;
      end
    end
  end

  // requests counted the same way, for the response entries
  logic [7:0] requests_state;
  logic [7:0] requests_kept;
  logic [7:0] requests;

  assign requests = responses_undo ? requests_kept : requests_state;

  always_ff @(posedge clk) begin
    if (rst || ptr_clear) begin
      requests_state <= '0;
      requests_kept <= '0;
    end else begin
      requests_state <= requests + 8'(gathered[CH_REQ]);
      if (copy) begin
        requests_kept <= requests_state;
      end
    end
  end

  // gather per header channel
  logic [HDR_CHANNELS-1:0][BANKS-1:0] push;
  logic [HDR_CHANNELS-1:0][BANKS-1:0][127:0] entry;
  logic [HDR_CHANNELS-1:0][BANKS-1:0][4:0] entry_pos;
  logic [HDR_CHANNELS-1:0][BANKS-1:0][7:0] entry_order;

  for (genvar c = 0; c < HDR_CHANNELS; c++) begin : channel
    logic [1:0][4:0] reader;
    logic [1:0][127:0] heads_data;

    assign reader[0] = hdr_seen[0][c];
    assign reader[1] = hdr_seen[1][c];

    if (c == CH_REQ) begin : request
      assign heads_data = request_data;
    end else begin : other
      assign heads_data = slot_data;
    end

    msg_unpack_gather #(
      .CHANNEL(c)
    ) unit (
      .clk(clk),
      .rst(rst),
      .clear(ptr_clear),
      .drain(drain),
      .rx_slot_valid(rx_slot_valid),
      .rx_slot_format(rx_slot_format),
      .rx_slot_data(rx_slot_data),
      .slot_data(heads_data),
      .rptr(reader),
      .flush(flush),
      .seal(seal),
      .hold(hold),
      .keep(keep),
      .rollback(rollback),
      .heads(gathered[c]),
      .arrived(arrived[c]),
      .arrived_level(arrived_level[c]),
      .none_next(none_next[c]),
      .first_lane(first_lane[c]),
      .push(push[c]),
      .overrun(channel_overrun[c]),
      .entry(entry[c]),
      .order(requests),
      .entry_pos(entry_pos[c]),
      .entry_order(entry_order[c])
    );
  end

  // request counts of the response entries, for the reader's order table
  assign order_wr_en = push[CH_RSP];
  assign order_wr_pos = entry_pos[CH_RSP];
  assign order_wr_data = entry_order[CH_RSP];

  // write skid per bank
  logic [BANKS-1:0] written;
  logic [BANKS-1:0][HDR_CHANNELS-1:0] written_source;
  logic [BANKS-1:0] written_kept;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [HDR_CHANNELS-1:0] bank_push;
    logic [HDR_CHANNELS-1:0][127:0] bank_entry;

    for (genvar c = 0; c < HDR_CHANNELS; c++) begin : source
      assign bank_push[c] = push[c][b];
      assign bank_entry[c] = entry[c][b];
    end

    msg_unpack_skid #(
      .DEPTH(SKID_DEPTH)
    ) skid (
      .clk(clk),
      .rst(rst),
      .clear(ptr_clear),
      .drain(drain),
      .push(bank_push),
      .push_entry(bank_entry),
      .quiet(quiet),
      .settle(flit_end || quiet),
      .commit(commit),
      .rollback(rollback),
      .empty(skid_empty[b]),
      .wr_en(hdr_wr_en[b]),
      .wr_data(hdr_wr_data[b]),
      .written(written[b]),
      .written_source(written_source[b]),
      .written_kept(written_kept[b])
    );
  end

  // write pointers, committed and with the open flit
  // entries leave each bank in order, so the count of entries written also
  // gives the row being written. after a roll back an entry of the dropped
  // flit may still be written, into the next committed row, which is free
  // and not yet covered.
  logic [BANKS-1:0][HDR_CHANNELS-1:0][5:0] channel_row;

  for (genvar b = 0; b < BANKS; b++) begin : hdr_pointer
    logic undo;
    logic accepted;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        undo <= 1'b0;
        accepted <= 1'b0;
      end else begin
        undo <= rollback;
        accepted <= commit;
      end
    end

    for (genvar c = 0; c < HDR_CHANNELS; c++) begin : channel
      localparam int MODULUS = channel_entries(c);
      localparam int ROWS = channel_rows(c);

      logic [4:0] base;
      logic [4:0] wrote;
      logic mine;
      logic [5:0] plain;
      logic [5:0] joined;
      logic [4:0] plain_wrapped;
      logic [4:0] joined_wrapped;

      assign mine = written[b] && written_source[b][c];
      assign plain = 6'(base) + 6'(mine && written_kept[b]);
      assign joined = 6'(wrote) + 6'(mine);
      assign plain_wrapped = (plain >= 6'(MODULUS)) ? 5'(plain - 6'(MODULUS)) : 5'(plain);
      assign joined_wrapped = (joined >= 6'(MODULUS)) ? 5'(joined - 6'(MODULUS)) : 5'(joined);
      assign channel_row[b][c] = 6'(channel_base(c)) + ((wrote >= 5'(ROWS)) ? 6'(wrote - 5'(ROWS)) : 6'(wrote));

      always_comb begin
        if (rst || drain) begin
          hdr_wptr[b][c] = base;
        end else if (accepted) begin
          hdr_wptr[b][c] = joined_wrapped;
        end else begin
          hdr_wptr[b][c] = plain_wrapped;
        end
      end

      always_ff @(posedge clk) begin
        if (ptr_clear) begin
          base <= '0;
          wrote <= '0;
        end else if (rst || drain) begin
          wrote <= base;
        end else begin
          base <= hdr_wptr[b][c];
          wrote <= undo ? plain_wrapped : joined_wrapped;
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : hdr_row
    logic [HDR_CHANNELS-1:0][5:0] rows;

    assign rows = channel_row[b];

    always_comb begin
      hdr_wr_row[b] = '0;
      for (int c = 0; c < HDR_CHANNELS; c++) begin
        hdr_wr_row[b] = hdr_wr_row[b] | ({6{written_source[b][c]}} & rows[c]);
      end
    end
  end

  // heads per written entry
  logic [BANKS-1:0][2:0] written_heads;

  for (genvar b = 0; b < BANKS; b++) begin : hdr_heads
    logic narrow;

    assign narrow = written_source[b][CH_RSP] || written_source[b][CH_DATA_HEAD];
    assign written_heads[b] = 3'(hdr_wr_data[b][0]) + 3'(hdr_wr_data[b][64])
                            + (narrow ? 3'(hdr_wr_data[b][32]) + 3'(hdr_wr_data[b][96]) : 3'd0);
  end

  // lines per data channel
  logic [DATA_CHANNELS-1:0] row_valid;
  logic [DATA_CHANNELS-1:0][6:0] row_index;
  logic [DATA_CHANNELS-1:0] row_last;
  logic [DATA_CHANNELS-1:0] row_late;
  logic [DATA_CHANNELS-1:0] row_pair;
  logic [DATA_CHANNELS-1:0][127:0] staged;

  for (genvar d = 0; d < DATA_CHANNELS; d++) begin : data_channel
    msg_unpack_line #(
      .CHANNEL(d)
    ) unit (
      .clk(clk),
      .rst(rst),
      .clear(ptr_clear),
      .drain(drain),
      .rx_slot_valid(rx_slot_valid),
      .rx_slot_format(rx_slot_format),
      .slot_data(slot_data),
      .rptr(dat_seen[d]),
      .owners(arrived[d == 0 ? CH_DATA_HEAD : CH_DATA_REQ]),
      .keep(keep),
      .rollback(rollback),
      .started(line_started[d]),
      .start_dropped(line_dropped[d]),
      .overrun(line_overrun[d]),
      .row_valid(row_valid[d]),
      .row_index(row_index[d]),
      .row_last(row_last[d]),
      .row_late(row_late[d]),
      .row_pair(row_pair[d]),
      .staged(staged[d])
    );
  end

  // data rows
  // when both channels complete a row in one cycle, the lane 1 row waits in
  // the spare. the rows are chosen before the overrun checks, which then
  // hold both, since the flit rolls back anyway.
  logic rows_allowed;
  logic swap;
  logic first_valid;
  logic second_valid;
  logic [6:0] first_index;
  logic first_last;
  logic [255:0] first_data;
  logic [255:0] second_data;
  logic spare_held;
  logic spare_valid;
  logic [6:0] spare_index;
  logic spare_last;
  logic [255:0] spare_data;
  logic row_load;
  logic row_kept;
  logic row_loaded;
  logic row_loaded_kept;
  logic row_written;
  logic row_written_kept;
  logic row_written_last;

  assign swap = row_valid[1] && (!row_valid[0] || (row_late[0] && !row_late[1]));
  assign rows_allowed = !hold && line_overrun == '0;
  assign first_valid = |row_valid && rows_allowed;
  assign second_valid = &row_valid && rows_allowed;
  assign first_index = row_index[swap];
  assign first_last = row_last[swap];

  always_comb begin
    first_data[255:128] = row_late[swap] ? slot_data[1] : slot_data[0];
    first_data[127:0] = row_pair[swap] ? slot_data[0] : staged[swap];
    second_data = {slot_data[1], staged[!swap]};
  end

  // the spare holds a row of the previous cycle, so it is committed exactly
  // when that cycle was.
  assign spare_valid = spare_held && !rollback_late;
  assign row_load = spare_valid || first_valid;
  assign row_kept = spare_valid && commit_late;

  always_ff @(posedge clk) begin
    if (rst || ptr_clear) begin
      dat_wr_en <= 1'b0;
      row_loaded <= 1'b0;
    end else begin
      dat_wr_en <= row_load && !drain;
      row_loaded <= row_load;
    end
  end

  assign row_written = row_loaded && (row_loaded_kept || !rollback_late);
  assign row_written_kept = row_loaded_kept || commit_late;

  always_ff @(posedge clk) begin
    row_loaded_kept <= row_kept;
    row_written_last <= spare_valid ? spare_last : first_last;
    dat_wr_row <= spare_valid ? spare_index : first_index;
    dat_wr_data <= spare_valid ? spare_data : first_data;
  end

  always_ff @(posedge clk) begin
    if (rst || ptr_clear) begin
      spare_held <= 1'b0;
    end else begin
      spare_held <= spare_valid ? first_valid : second_valid;
    end
    spare_index <= spare_valid ? first_index : row_index[!swap];
    spare_last <= spare_valid ? first_last : row_last[!swap];
    spare_data <= spare_valid ? first_data : second_data;
  end

  spare_single : assert property (@(posedge clk) disable iff (rst) !(spare_valid && second_valid));

  for (genvar d = 0; d < DATA_CHANNELS; d++) begin : dat_pointer
    logic [5:0] base;
    logic [5:0] wrote;
    logic mine;
    logic [5:0] plain;
    logic [5:0] joined;

    assign mine = row_written && row_written_last && dat_wr_row[6] == 1'(d);
    assign plain = base + 6'(mine && row_written_kept);
    assign joined = wrote + 6'(mine);

    always_comb begin
      if (rst || drain) begin
        dat_wptr[d] = base;
      end else if (commit_late) begin
        dat_wptr[d] = joined;
      end else begin
        dat_wptr[d] = plain;
      end
    end

    always_ff @(posedge clk) begin
      if (ptr_clear) begin
        base <= '0;
        wrote <= '0;
      end else if (rst || drain) begin
        wrote <= base;
      end else begin
        base <= dat_wptr[d];
        wrote <= rollback_late ? plain : joined;
      end
    end
  end

  // dropped credits
  // heads and lines of a committed flit stay outstanding until a write
  // pointer covers them. while drain is seen nothing is written, so every
  // commit returns its whole count and whatever is outstanding goes back.
  logic [CREDIT_FIELDS-1:0][COUNT_W-1:0] gained;
  logic [CREDIT_FIELDS-1:0][COUNT_W-1:0] dropped;
  logic [CREDIT_FIELDS-1:0][COUNT_W-1:0] every;
  logic [CREDIT_FIELDS-1:0][3:0] covered_spec;
  logic [CREDIT_FIELDS-1:0][3:0] covered_kept;
  logic [CREDIT_FIELDS-1:0][3:0] covered_all;

  for (genvar c = 0; c < HDR_CHANNELS; c++) begin : head_count
    logic [BANKS-1:0] mine;
    logic [BANKS-1:0][2:0] spec;
    logic [BANKS-1:0][2:0] kept;

    for (genvar b = 0; b < BANKS; b++) begin : per_bank
      assign mine[b] = written[b] && written_source[b][c];
      assign spec[b] = (mine[b] && !written_kept[b]) ? written_heads[b] : 3'd0;
      assign kept[b] = (mine[b] && written_kept[b]) ? written_heads[b] : 3'd0;
    end

    assign gained[c] = COUNT_W'(gathered[c]);
    assign dropped[c] = draining ? COUNT_W'(arrived[c]) : '0;
    assign every[c] = COUNT_W'(arrived[c]);
    assign covered_spec[c] = 4'(spec[0]) + 4'(spec[1]);
    assign covered_kept[c] = 4'(kept[0]) + 4'(kept[1]);
    assign covered_all[c] = (mine[0] ? 4'(written_heads[0]) : 4'd0) + (mine[1] ? 4'(written_heads[1]) : 4'd0);
  end

  for (genvar d = 0; d < DATA_CHANNELS; d++) begin : line_count
    logic mine;

    assign mine = row_written && row_written_last && dat_wr_row[6] == 1'(d);
    assign gained[HDR_CHANNELS + d] = COUNT_W'(line_started[d] && !line_dropped[d]);
    assign dropped[HDR_CHANNELS + d] = COUNT_W'(line_dropped[d]);
    assign every[HDR_CHANNELS + d] = COUNT_W'(line_started[d]);
    assign covered_kept[HDR_CHANNELS + d] = 4'(mine && row_written_kept);
    assign covered_spec[HDR_CHANNELS + d] = 4'(mine && !row_written_kept);
    assign covered_all[HDR_CHANNELS + d] = 4'(mine);
  end

  for (genvar f = 0; f < CREDIT_FIELDS; f++) begin : credit
    logic [COUNT_W-1:0] open_count;
    logic [COUNT_W-1:0] open_dropped;
    logic [COUNT_W-1:0] open_all;
    logic [COUNT_W-1:0] open_covered;
    logic [COUNT_W-1:0] count_next;
    logic [COUNT_W-1:0] dropped_next;
    logic [COUNT_W-1:0] all_next;
    logic [COUNT_W-1:0] covered_now;
    logic [COUNT_W-1:0] covered;
    logic [COUNT_W-1:0] entered;
    logic [COUNT_W-1:0] outstanding;
    logic [COUNT_W-1:0] returned;
    logic [COUNT_W-1:0] dumped;
    logic [PENDING_W-1:0] remaining;
    logic [PENDING_W-1:0] pending;
    logic undo;
    logic accepted;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        undo <= 1'b0;
        accepted <= 1'b0;
      end else begin
        undo <= rollback;
        accepted <= commit;
      end
    end

    // counts of the open flit
    // the counts of a flit end stay one cycle, until its verdict is
    // registered. a pointer clear empties the gather, so what it held goes
    // back with the dropped heads.
    assign count_next = (flit_end_late ? '0 : open_count) + gained[f];
    assign dropped_next = (flit_end_late ? '0 : open_dropped) + dropped[f];
    assign all_next = (flit_end_late ? '0 : open_all) + every[f];

    always_ff @(posedge clk) begin
      if (rst) begin
        open_count <= '0;
        open_dropped <= '0;
        open_all <= '0;
      end else begin
        open_count <= ptr_clear ? '0 : count_next;
        open_dropped <= ptr_clear ? all_next : dropped_next;
        open_all <= all_next;
      end
    end

    // covered by the pointers
    assign covered_now = accepted ? open_covered + COUNT_W'(covered_all[f]) : COUNT_W'(covered_kept[f]);

    always_ff @(posedge clk) begin
      if (rst || drain || accepted || undo) begin
        open_covered <= '0;
      end else begin
        open_covered <= open_covered + COUNT_W'(covered_spec[f]);
      end
      if (rst || drain) begin
        covered <= '0;
      end else begin
        covered <= covered_now;
      end
    end

    // outstanding heads
    // what is outstanding when drain is first seen goes back a cycle later.
    assign entered = (accepted && !drain) ? open_count : '0;

    always_ff @(posedge clk) begin
      if (rst || ptr_clear || (drain && draining)) begin
        outstanding <= '0;
      end else begin
        outstanding <= outstanding + entered - covered;
      end
    end

    assign remaining = (pending > PENDING_W'(15)) ? pending - PENDING_W'(15) : '0;
    assign drop_credit[f] = (pending > PENDING_W'(15)) ? 4'd15 : 4'(pending);

    always_ff @(posedge clk) begin
      if (rst) begin
        returned <= '0;
        dumped <= '0;
        pending <= '0;
      end else begin
        returned <= accepted ? (drain ? open_all : open_dropped) : '0;
        dumped <= (drain && draining) ? outstanding : '0;
        pending <= remaining + PENDING_W'(returned) + PENDING_W'(dumped);
      end
    end
  end

endmodule
