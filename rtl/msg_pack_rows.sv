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

  // line order, in the order the data heads were taken in
  logic [ORDERS-1:0] order_upper;
  logic [ORDERS-1:0][3:0] order_lines;
  logic [ORDER_BITS-1:0] order_count;
  logic order_pop;
  logic [ORDER_BITS-1:0] order_fill;

  assign order_fill = order_count - ORDER_BITS'(order_pop);

  always_ff @(posedge clk) begin
    if (rst | ptr_clear) begin
      order_count <= '0;
    end else begin
      order_count <= order_fill + ORDER_BITS'(claim_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ORDERS; k++) begin
      if (claim_valid && order_fill == ORDER_BITS'(k)) begin
        order_upper[k] <= claim_upper;
        order_lines[k] <= claim_lines;
      end else if (order_pop && k + 1 < ORDERS) begin
        order_upper[k] <= order_upper[k + 1];
        order_lines[k] <= order_lines[k + 1];
      end else if (!order_pop && k == 0 && dat_rd_en && read_half) begin
        order_lines[k] <= order_lines[k] - 4'd1;
      end
    end
  end

  // row reads
  assign rows_held = rows_issued - rows_freed;
  assign room = rows_held < 3'(ROWS) | row_release;

  // A line whose head is out may still lack its last row, so reads go on
  // through a drain until no data slot is owed.
  assign dat_rd_en = order_count != '0 & room & (!drain | owing);
  assign dat_rd_row = {order_upper[0], read_line[order_upper[0]][4:0], read_half};
  assign order_pop = dat_rd_en & read_half & order_lines[0] == 4'd1;

  always_ff @(posedge clk) begin
    if (rst | ptr_clear) begin
      read_half <= 1'b0;
    end else if (dat_rd_en) begin
      read_half <= !read_half;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (ptr_clear) begin
        read_line[d] <= 6'd0;
      end else if (rst) begin
        read_line[d] <= dat_rptr[d];
      end else if (dat_rd_en && read_half && order_upper[0] == 1'(d)) begin
        read_line[d] <= read_line[d] + 6'd1;
      end
    end
  end

  // rows in flight
  logic read1_valid;
  logic read1_upper;
  logic read1_half;
  logic read2_valid;
  logic read2_upper;
  logic read2_half;
  logic [2:0] rows_arrived;

  always_ff @(posedge clk) begin
    if (rst | ptr_clear) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= dat_rd_en;
      read2_valid <= read1_valid;
    end
    read1_upper <= order_upper[0];
    read1_half <= read_half;
    read2_upper <= read1_upper;
    read2_half <= read1_half;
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
    end else begin
      rows_issued <= ptr_clear ? rows_owed : rows_issued + 3'(dat_rd_en);
      rows_arrived <= ptr_clear ? rows_owed : rows_arrived + 3'(read2_valid);
      rows_freed <= rows_freed + 3'(row_release);
    end
  end

  // A line is freed in the queue once its second row is held here.
  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (ptr_clear) begin
        dat_rptr[d] <= 6'd0;
      end else if (!rst && read2_valid && read2_half && read2_upper == 1'(d)) begin
        dat_rptr[d] <= dat_rptr[d] + 6'd1;
      end
    end
  end

  assign rows_ready = rows_arrived + 3'(read2_valid);
  assign rows_ready_next = rows_ready + 3'(read1_valid);
  assign rows_issued_next = rows_issued + 3'(dat_rd_en);
  assign busy = read1_valid | read2_valid;

endmodule
