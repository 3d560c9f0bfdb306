module msg_pack_slots
  import fcp_pkg::*;
#(
  parameter int ENTRIES = 6,
  parameter int ROWS = 4,
  parameter int OUT_SLOTS = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic [1:0][1:0]                kind_next,
  input  logic [1:0][1:0]                sel_kind,
  input  logic [1:0][3:0]                sel_format,
  input  logic [1:0][3:0][4*ENTRIES-1:0] sel_unit,
  input  logic [1:0][3:0]                sel_mask,
  input  logic [1:0][2:0]                sel_quarter,
  input  logic [1:0][2*ROWS-1:0]         sel_row,
  input  logic [ENTRIES-1:0][127:0]      win_entry,
  input  logic [ROWS-1:0][255:0]         row_data,
  input  logic [ROWS-1:0]                row_upper,
  output logic [1:0]                     tx_slot_valid,
  output logic [1:0][3:0]                tx_slot_format,
  output logic [1:0][127:0]              tx_slot_data,
  input  logic [1:0]                     tx_slot_take,
  output logic [1:0]                     lanes
);

  localparam int SLOT_BITS = $clog2(ROWS);
  localparam int COUNT_BITS = $clog2(OUT_SLOTS + 3) + 1;

  localparam logic [1:0] KIND_DATA = 2'd2;

  // slots chosen last cycle
  logic [4*ENTRIES-1:0][31:0] words;
  logic [1:0][127:0] lane_data;
  logic [1:0][3:0] lane_format;
  logic [1:0] presented;

  assign words = win_entry;

  // Heads and quarters of a line are picked by one-hot selects, so a lane
  // is a single AND-OR of the window words and the rows. The heads chosen
  // last cycle are still in their window places, because a freed place is
  // written again a cycle later at the earliest.
  logic [2*ROWS-1:0][127:0] quarters;

  assign quarters = row_data;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [SLOT_BITS-1:0] row;
      for (int u = 0; u < 4; u++) begin
        logic [31:0] unit;
        unit = '0;
        for (int i = 0; i < 4 * ENTRIES; i++) begin
          unit = unit | {32{sel_unit[l][u][i]}} & words[i];
        end

        // the snoop tag in the top byte of a request head stays inside the block
        if (sel_mask[l][u]) begin
          unit[31:24] = 8'd0;
        end
        for (int q = 0; q < 2 * ROWS; q++) begin
          unit = unit | {32{sel_row[l][q]}} & quarters[q][32 * u +: 32];
        end
        lane_data[l][32 * u +: 32] = unit;
      end

      row = sel_quarter[l][SLOT_BITS:1];
      presented[l] = sel_kind[l] != 2'd0;
      if (sel_kind[l] == KIND_DATA) begin
        lane_format[l] = row_upper[row] ? FMT_DATA1 : FMT_DATA0;
      end else begin
        lane_format[l] = sel_format[l];
      end
    end
  end

  // Slots not taken wait here, oldest first. New slots go to the link
  // directly when nothing waits, which saves the cycle of this buffer.
  logic [OUT_SLOTS-1:0][127:0] held_data;
  logic [OUT_SLOTS-1:0][3:0] held_format;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] offered;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] chosen;

  assign offered = count + COUNT_BITS'(presented[0]) + COUNT_BITS'(presented[0] & presented[1]);
  assign count_next = offered - COUNT_BITS'(tx_slot_take);
  assign chosen = COUNT_BITS'(kind_next[0] != 2'd0) + COUNT_BITS'(kind_next[0] != 2'd0 && kind_next[1] != 2'd0);

  logic none_held;
  logic one_held;

  always_comb begin
    if (none_held) begin
      tx_slot_data = lane_data;
      tx_slot_format = lane_format;
    end else if (one_held) begin
      tx_slot_data = {lane_data[0], held_data[0]};
      tx_slot_format = {lane_format[0], held_format[0]};
    end else begin
      tx_slot_data = {held_data[1], held_data[0]};
      tx_slot_format = {held_format[1], held_format[0]};
    end
  end

  // The room for new slots counts none of the slots taken this cycle, so it
  // needs no path from the link transmitter.
  always_comb begin
    if (offered + COUNT_BITS'(2) <= COUNT_BITS'(OUT_SLOTS)) begin
      lanes = 2'd2;
    end else if (offered + COUNT_BITS'(1) <= COUNT_BITS'(OUT_SLOTS)) begin
      lanes = 2'd1;
    end else begin
      lanes = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUT_SLOTS; i++) begin
      logic [COUNT_BITS:0] index;
      index = (COUNT_BITS + 1)'(i) + (COUNT_BITS + 1)'(tx_slot_take);
      if (index < (COUNT_BITS + 1)'(count)) begin
        for (int j = 0; j < OUT_SLOTS; j++) begin
          if (index == (COUNT_BITS + 1)'(j)) begin
            held_data[i] <= held_data[j];
            held_format[i] <= held_format[j];
          end
        end
      end else if (index == (COUNT_BITS + 1)'(count)) begin
        held_data[i] <= lane_data[0];
        held_format[i] <= lane_format[0];
      end else begin
        held_data[i] <= lane_data[1];
        held_format[i] <= lane_format[1];
      end
    end
  end

  // Slots chosen before a pointer clear still go out, so only a reset empties
  // this buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      none_held <= 1'b1;
      one_held <= 1'b0;
      tx_slot_valid <= 2'b00;
    end else begin
      count <= count_next;
      none_held <= count_next == '0;
      one_held <= count_next == COUNT_BITS'(1);
      tx_slot_valid <= {count_next + chosen >= COUNT_BITS'(2), count_next + chosen != '0};
    end
  end

endmodule
