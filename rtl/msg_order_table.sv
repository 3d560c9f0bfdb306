module msg_order_table
  import fcp_pkg::*;
(
  input  logic                 wr_clk,
  input  logic [1:0]           wr_en,
  input  logic [1:0][4:0]      wr_pos,
  input  logic [1:0][7:0]      wr_order,
  input  logic [1:0][5:0]      rd_row,
  output logic [1:0][7:0]      rd_order
);

  localparam int ROWS = channel_rows(CH_RSP);
  localparam int BASE = channel_base(CH_RSP);

  // the writer fills a row when it pushes the entry, ahead of the macro
  // write and the pointer that covers it, and never while the reader still
  // owns the row. the reader selects a row only behind a synchronized write
  // pointer, as for the macros.
  for (genvar b = 0; b < 2; b++) begin : bank
    logic [7:0] order [ROWS];
    logic [3:0] write_index;
    logic [6:0] read_offset;

    assign write_index = wr_pos[b] >= 5'(ROWS) ? 4'(wr_pos[b] - 5'(ROWS)) : 4'(wr_pos[b]);

    always_ff @(posedge wr_clk) begin
      if (wr_en[b]) begin
        order[write_index] <= wr_order[b];
      end
    end

    assign read_offset = 7'(rd_row[b]) - 7'(BASE);
    assign rd_order[b] = read_offset < 7'(ROWS) ? order[read_offset[3:0]] : 8'd0;
  end

endmodule
