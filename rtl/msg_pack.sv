module msg_pack
  import fcp_pkg::*;
#(
  parameter int PACK_HEADS = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  output logic [1:0]           hdr_rd_en,
  output logic [1:0][5:0]      hdr_rd_row,
  input  logic [1:0][127:0]    hdr_rd_data,
  output logic                 dat_rd_en,
  output logic [6:0]           dat_rd_row,
  input  logic [255:0]         dat_rd_data,
  output logic [1:0][4:0][4:0] hdr_rptr,
  output logic [1:0][5:0]      dat_rptr,
  input  logic [1:0][4:0][4:0] hdr_wptr,
  input  logic [1:0][4:0][2:0] hdr_whit,
  input  logic [1:0][4:0][2:0][4:0] hdr_wpos,
  input  logic [1:0][5:0]      dat_wptr,
  input  logic                 ptr_clear,
  input  logic                 drain,
  output logic                 drained,
  input  logic                 peer_crd_valid,
  input  logic [6:0][7:0]      peer_crd,
  input  logic                 peer_crd_reset,
  output logic [1:0]           tx_slot_valid,
  output logic [1:0][3:0]      tx_slot_format,
  output logic [1:0][127:0]    tx_slot_data,
  input  logic [1:0]           tx_slot_take,
  output logic [1:0][5:0]      order_row,
  input  logic [1:0][7:0]      order_data
);

  // The window holds PACK_HEADS entries, each of up to two wide or four
  // narrow heads of one channel.
  localparam int ENTRIES = PACK_HEADS;
  localparam int ROWS = 4;
  localparam int OUT_SLOTS = 4;

  logic [ENTRIES-1:0] used;
  logic [ENTRIES-1:0] freed;
  logic [ENTRIES-1:0][2:0] used_heads;
  logic [4:0][3:0] sent;
  logic [ENTRIES-1:0] win_valid;
  logic [ENTRIES-1:0][4:0] win_channel;
  logic [ENTRIES-1:0][2:0] win_left;
  logic [ENTRIES-1:0][1:0] win_base;
  logic [ENTRIES-1:0] win_first;
  logic [ENTRIES-1:0] win_second;
  logic [ENTRIES-1:0] win_front;
  logic [ENTRIES-1:0][127:0] win_entry;
  logic claim_valid;
  logic claim_upper;
  logic [3:0] claim_lines;
  logic window_busy;

  msg_pack_window #(
    .ENTRIES(ENTRIES)
  ) window (
    .clk(clk),
    .rst(rst),
    .ptr_clear(ptr_clear),
    .drain(drain),
    .hdr_rd_en(hdr_rd_en),
    .hdr_rd_row(hdr_rd_row),
    .hdr_rd_data(hdr_rd_data),
    .hdr_rptr(hdr_rptr),
    .hdr_wptr(hdr_wptr),
    .hdr_whit(hdr_whit),
    .hdr_wpos(hdr_wpos),
    .dat_wptr(dat_wptr),
    .dat_rptr(dat_rptr),
    .peer_crd_valid(peer_crd_valid),
    .peer_crd(peer_crd),
    .peer_crd_reset(peer_crd_reset),
    .used(used),
    .freed(freed),
    .used_heads(used_heads),
    .sent(sent),
    .order_row(order_row),
    .order_data(order_data),
    .win_valid(win_valid),
    .win_channel(win_channel),
    .win_left(win_left),
    .win_base(win_base),
    .win_first(win_first),
    .win_second(win_second),
    .win_front(win_front),
    .win_entry(win_entry),
    .claim_valid(claim_valid),
    .claim_upper(claim_upper),
    .claim_lines(claim_lines),
    .busy(window_busy)
  );

  logic row_release;
  logic owing;
  logic [3:0] owed_end;
  logic [ROWS-1:0][255:0] row_data;
  logic [ROWS-1:0] row_upper;
  logic [2:0] rows_ready;
  logic [2:0] rows_ready_next;
  logic [2:0] rows_issued_next;
  logic [1:0] line_ahead;
  logic rows_busy;

  msg_pack_rows #(
    .ORDERS(ENTRIES + 1),
    .ROWS(ROWS)
  ) rows (
    .clk(clk),
    .rst(rst),
    .ptr_clear(ptr_clear),
    .drain(drain),
    .owing(owing),
    .owed_end(owed_end),
    .claim_valid(claim_valid),
    .claim_upper(claim_upper),
    .claim_lines(claim_lines),
    .dat_wptr(dat_wptr),
    .dat_rd_en(dat_rd_en),
    .dat_rd_row(dat_rd_row),
    .dat_rd_data(dat_rd_data),
    .dat_rptr(dat_rptr),
    .row_release(row_release),
    .row_data(row_data),
    .row_upper(row_upper),
    .rows_ready(rows_ready),
    .rows_ready_next(rows_ready_next),
    .rows_issued_next(rows_issued_next),
    .line_ahead(line_ahead),
    .busy(rows_busy)
  );

  logic [1:0] lanes;
  logic [1:0][1:0] kind_next;
  logic [1:0][1:0] sel_kind;
  logic [1:0][3:0] sel_format;
  logic [1:0][3:0][4*ENTRIES-1:0] sel_unit;
  logic [1:0][3:0] sel_mask;
  logic [1:0][2:0] sel_quarter;
  logic [1:0][7:0] sel_row;

  msg_pack_choose #(
    .ENTRIES(ENTRIES)
  ) choose (
    .clk(clk),
    .rst(rst),
    .drain(drain),
    .win_valid(win_valid),
    .win_channel(win_channel),
    .win_left(win_left),
    .win_base(win_base),
    .win_first(win_first),
    .win_second(win_second),
    .win_front(win_front),
    .rows_ready(rows_ready),
    .rows_ready_next(rows_ready_next),
    .rows_issued_next(rows_issued_next),
    .line_ahead(line_ahead),
    .lanes(lanes),
    .kind_next(kind_next),
    .sel_kind(sel_kind),
    .sel_format(sel_format),
    .sel_unit(sel_unit),
    .sel_mask(sel_mask),
    .sel_quarter(sel_quarter),
    .sel_row(sel_row),
    .used(used),
    .freed(freed),
    .used_heads(used_heads),
    .sent(sent),
    .row_release(row_release),
    .owing(owing),
    .owed_end(owed_end)
  );

  msg_pack_slots #(
    .ENTRIES(ENTRIES),
    .ROWS(ROWS),
    .OUT_SLOTS(OUT_SLOTS)
  ) slots (
    .clk(clk),
    .rst(rst),
    .kind_next(kind_next),
    .sel_kind(sel_kind),
    .sel_format(sel_format),
    .sel_unit(sel_unit),
    .sel_mask(sel_mask),
    .sel_quarter(sel_quarter),
    .sel_row(sel_row),
    .win_entry(win_entry),
    .row_data(row_data),
    .row_upper(row_upper),
    .tx_slot_valid(tx_slot_valid),
    .tx_slot_format(tx_slot_format),
    .tx_slot_data(tx_slot_data),
    .tx_slot_take(tx_slot_take),
    .lanes(lanes)
  );

  // Every row of a line is read before its head is chosen and a drain
  // chooses no head, so nothing more is needed from the queue once the reads
  // in flight are in. Chosen slots and the rest of their lines stay and leave
  // when the link takes them, so a link that is down holds up no reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= 1'b0;
    end else begin
      drained <= drain & !window_busy & !rows_busy;
    end
  end

endmodule
