module msg_pack_rows #(
  parameter int ORDERS = 3,
  parameter int ROWS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   ptr_clear,
  input  logic                   drain,
  input  logic                   owing,
  input  logic [3:0]             owed_end,
  input  logic                   claim_valid,
  input  logic                   claim_upper,
  input  logic [3:0]             claim_lines,
  input  logic [1:0][5:0]        dat_wptr,
  output logic                   dat_rd_en,
  output logic [6:0]             dat_rd_row,
  input  logic [255:0]           dat_rd_data,
  output logic [1:0][5:0]        dat_rptr,
  input  logic                   row_release,
  output logic [ROWS-1:0][255:0] row_data,
  output logic [ROWS-1:0]        row_upper,
  output logic [2:0]             rows_ready,
  output logic [2:0]             rows_ready_next,
  output logic [2:0]             rows_issued_next,
  output logic [1:0]             line_ahead,
  output logic                   busy
);

  localparam int ORDER_BITS = $clog2(ORDERS + 1);
  localparam int SLOT_BITS = $clog2(ROWS);

  logic read_half;
  logic [1:0][5:0] read_line;
  logic [2:0] rows_issued;
  logic [2:0] rows_freed;
  logic [2:0] rows_held;
  logic room;
  logic [ORDERS-1:0] order_upper;
  logic [ORDERS-1:0][3:0] order_lines;
  logic [ORDER_BITS-1:0] order_count;
  logic order_pop;
  logic [ORDER_BITS-1:0] order_fill;
  logic order_push;
  logic [3:0] push_lines;

  // line read ahead
  // While no line is claimed or held, the next line of a data channel that
  // the queue shows is read ahead of its claim. The claim of its channel
  // takes it over and the claim of the other channel drops it. Until then
  // its rows are kept from the counts that the choice sees, and its line
  // stays in the queue.
  logic ahead;
  logic ahead_upper;
  logic [1:0] ahead_rows;
  logic ahead_held;
  logic ahead_read;
  logic adopt;
  logic discard;
  logic [1:0] waiting;
  logic read_upper;
  logic order_read;

  assign adopt = claim_valid & ahead & claim_upper == ahead_upper;
  assign discard = claim_valid & ahead & claim_upper != ahead_upper;
  assign ahead_read = ahead & ahead_rows != 2'd2 & !claim_valid & !drain;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      waiting[d] = dat_wptr[d] != read_line[d];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ptr_clear | adopt | discard) begin
      ahead <= 1'b0;
    end else if (!ahead & order_count == '0 & !claim_valid & rows_issued == rows_freed & !drain & |waiting) begin
      ahead <= 1'b1;
      ahead_upper <= !waiting[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!ahead) begin
      ahead_rows <= 2'd0;
    end else if (ahead_read) begin
      ahead_rows <= ahead_rows + 2'd1;
    end
  end

  assign line_ahead[0] = ahead & ahead_rows == 2'd2 & !ahead_upper;
  assign line_ahead[1] = ahead & ahead_rows == 2'd2 & ahead_upper;

  // line order, in the order the data heads were taken in
  // A claim taken over with both rows of its first line read counts one
  // line less, and none at all when that was its only line.

  assign order_fill = order_count - ORDER_BITS'(order_pop);
  assign push_lines = claim_lines - 4'(adopt & ahead_rows == 2'd2);
  assign order_push = claim_valid & push_lines != 4'd0;

  always_ff @(posedge clk) begin
    if (rst | ptr_clear) begin
      order_count <= '0;
    end else begin
      order_count <= order_fill + ORDER_BITS'(order_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ORDERS; k++) begin
      if (order_push && order_fill == ORDER_BITS'(k)) begin
        order_upper[k] <= claim_upper;
        order_lines[k] <= push_lines;
      end else if (order_pop && k + 1 < ORDERS) begin
        order_upper[k] <= order_upper[k + 1];
        order_lines[k] <= order_lines[k + 1];
      end else if (!order_pop && k == 0 && order_read && read_half) begin
        order_lines[k] <= order_lines[k] - 4'd1;
      end
    end
  end

  // row reads
  assign rows_held = rows_issued - rows_freed;
  assign room = rows_held < 3'(ROWS) | row_release;

  // A line whose head is out may still lack its last row, so reads go on
  // through a drain until no data slot is owed.
  assign order_read = order_count != '0 & room & (!drain | owing);
  assign dat_rd_en = order_read | ahead_read;
  assign read_upper = ahead ? ahead_upper : order_upper[0];
  assign dat_rd_row = {read_upper, read_line[read_upper][4:0], read_half};
  assign order_pop = order_read & read_half & order_lines[0] == 4'd1;

  // a dropped line is read again from its start
  always_ff @(posedge clk) begin
    if (rst | ptr_clear | discard) begin
      read_half <= 1'b0;
    end else if (dat_rd_en) begin
      read_half <= !read_half;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (ptr_clear) begin
        read_line[d] <= 6'd0;
      end else if (rst || discard && ahead_upper == 1'(d)) begin
        read_line[d] <= dat_rptr[d];
      end else if (dat_rd_en && read_half && read_upper == 1'(d)) begin
        read_line[d] <= read_line[d] + 6'd1;
      end
    end
  end

  // rows in flight
  logic read1_valid;
  logic read1_upper;
  logic read1_half;
  logic read1_ahead;
  logic read2_valid;
  logic read2_upper;
  logic read2_half;
  logic read2_ahead;
  logic [2:0] rows_arrived;

  always_ff @(posedge clk) begin
    if (rst | ptr_clear | discard) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= dat_rd_en;
      read2_valid <= read1_valid;
    end
    read1_upper <= read_upper;
    read1_half <= read_half;
    read1_ahead <= ahead_read;
    read2_upper <= read1_upper;
    read2_half <= read1_half;
    read2_ahead <= read1_ahead;
  end

  always_ff @(posedge clk) begin
    if (read2_valid) begin
      row_data[rows_arrived[SLOT_BITS-1:0]] <= dat_rd_data;
      row_upper[rows_arrived[SLOT_BITS-1:0]] <= read2_upper;
    end
  end

  // The rows of the lines whose heads are out end where the owed quarters
  // end. A pointer clear keeps them for the link and drops the rows read
  // beyond them, whose heads the drain discards.
  logic [2:0] rows_owed;

  assign rows_owed = owed_end[3:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_issued <= 3'd0;
      rows_arrived <= 3'd0;
      rows_freed <= 3'd0;
    end else if (discard) begin
      rows_issued <= rows_freed;
      rows_arrived <= rows_freed;
    end else begin
      rows_issued <= ptr_clear ? rows_owed : rows_issued + 3'(dat_rd_en);
      rows_arrived <= ptr_clear ? rows_owed : rows_arrived + 3'(read2_valid);
      rows_freed <= rows_freed + 3'(row_release);
    end
  end

  // A line is freed in the queue once its second row is held here and it is
  // claimed.
  logic last_row;
  logic deferred;

  assign last_row = read2_valid & read2_half;
  assign deferred = last_row & read2_ahead & ahead & !adopt;

  always_ff @(posedge clk) begin
    if (!ahead) begin
      ahead_held <= 1'b0;
    end else if (deferred) begin
      ahead_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (ptr_clear) begin
        dat_rptr[d] <= 6'd0;
      end else if (!rst && (last_row && !deferred && read2_upper == 1'(d) || adopt && ahead_held && ahead_upper == 1'(d))) begin
        dat_rptr[d] <= dat_rptr[d] + 6'd1;
      end
    end
  end

  // counts for the choice, without the rows of a line read ahead
  logic [2:0] ready_rows;

  assign ready_rows = rows_arrived + 3'(read2_valid);
  assign rows_ready = ahead ? rows_freed : ready_rows;
  assign rows_ready_next = ahead ? rows_freed : ready_rows + 3'(read1_valid);
  assign rows_issued_next = ahead ? rows_freed : rows_issued + 3'(dat_rd_en);
  assign busy = read1_valid | read2_valid;

endmodule
