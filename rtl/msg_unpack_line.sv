module msg_unpack_line #(
  parameter int CHANNEL = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic drain,
  input  logic [1:0] rx_slot_valid,
  input  logic [1:0][3:0] rx_slot_format,
  input  logic [1:0][127:0] slot_data,
  input  logic [5:0] rptr,
  input  logic [3:0] owners,
  input  logic keep,
  input  logic rollback,
  output logic started,
  output logic start_dropped,
  output logic overrun,
  output logic row_valid,
  output logic [6:0] row_index,
  output logic row_last,
  output logic row_late,
  output logic row_pair,
  output logic [127:0] staged
);
  import fcp_pkg::*;

  localparam logic [3:0] FORMAT = (CHANNEL == 0) ? FMT_DATA0 : FMT_DATA1;

  // free flags for the pointer or the one after it
  function automatic logic [1:0] free_pair(input logic [5:0] pointer, input logic [5:0] reader, input logic moved);
    logic [5:0] distance;
    distance = pointer - reader;
    return moved ? {distance < 6'd30, distance < 6'd31} : {distance < 6'd31, distance < 6'd32};
  endfunction

  // decode
  logic [1:0] lane;
  logic draining;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
    end else begin
      draining <= drain;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane <= '0;
    end else begin
      lane[0] <= rx_slot_valid[0] && rx_slot_format[0] == FORMAT;
      lane[1] <= rx_slot_valid[1] && rx_slot_format[1] == FORMAT;
    end
  end

  // state and committed copies, handled as in the gather
  logic [1:0] quarter_state;
  logic [1:0] quarter_kept;
  logic dropping_state;
  logic dropping_kept;
  logic [5:0] line_state;
  logic [5:0] line_kept;
  logic [6:0] pairs_state;
  logic [6:0] pairs_kept;
  logic [6:0] owed_state;
  logic [6:0] owed_kept;
  logic owing_state;
  logic owing_kept;
  logic [1:0] free_state;
  logic [1:0] free_kept;
  logic undo;
  logic copy;

  // the staged quarter has its own copy of the roll back flop
  logic restore;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      undo <= 1'b0;
      restore <= 1'b0;
    end else begin
      undo <= rollback;
      restore <= rollback;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy <= 1'b0;
    end else begin
      copy <= keep;
    end
  end

  logic [1:0] quarter;
  logic dropping;
  logic [5:0] line;
  logic [6:0] pairs;
  logic [6:0] owed;
  logic owing;
  logic [1:0] free;

  assign quarter = undo ? quarter_kept : quarter_state;
  assign dropping = undo ? dropping_kept : dropping_state;
  assign line = undo ? line_kept : line_state;
  assign pairs = undo ? pairs_kept : pairs_state;
  assign owed = undo ? owed_kept : owed_state;
  assign owing = undo ? owing_kept : owing_state;
  assign free = undo ? free_kept : free_state;

  // committed state after this cycle
  logic [5:0] line_back;
  logic [6:0] owed_back;

  assign line_back = copy ? line_state : line_kept;
  assign owed_back = copy ? owed_state : (draining ? pairs_kept : owed_kept);

  // quarters of this cycle, lane 0 first
  logic [1:0] second_quarter;
  logic start_first;
  logic start_second;
  logic start_drop;
  logic drop_first;
  logic drop_second;
  logic advance_first;
  logic advance_second;
  logic [4:0] second_line;
  logic second_free;

  // a line whose head was dropped or discarded is dropped whole. at most one
  // line starts in a cycle, so the registered owed flag is enough.
  assign start_drop = draining || owing;
  assign second_quarter = quarter + 2'(lane[0]);

  assign start_first = lane[0] && quarter == 2'd0;
  assign drop_first = (quarter == 2'd0) ? start_drop : (draining || dropping);
  assign advance_first = lane[0] && quarter == 2'd3 && !drop_first;

  assign start_second = lane[1] && second_quarter == 2'd0;
  assign drop_second = (second_quarter == 2'd0) ? start_drop : (draining || (lane[0] ? drop_first : dropping));
  assign advance_second = lane[1] && second_quarter == 2'd3 && !drop_second;
  assign second_line = advance_first ? line[4:0] + 5'd1 : line[4:0];
  assign second_free = advance_first ? free[1] : free[0];

  assign started = start_first || start_second;
  assign start_dropped = started && start_drop;
  assign overrun = ((start_first && !drop_first && !free[0]) || (start_second && !drop_second && !second_free));

  // completed rows
  logic row_first;
  logic row_second;
  logic row_half;
  logic [4:0] row_slot;
  logic [127:0] stage;
  logic [127:0] stage_kept;
  logic [127:0] stage_base;

  assign row_first = lane[0] && quarter[0] && !drop_first;
  assign row_second = lane[1] && second_quarter[0] && !drop_second;
  assign row_valid = row_first || row_second;
  assign row_late = !row_first;
  assign row_half = row_first ? quarter[1] : second_quarter[1];
  assign row_slot = row_first ? line[4:0] : second_line;
  assign row_last = row_half;
  assign row_index = {1'(CHANNEL), row_slot, row_half};

  // a late row takes its low quarter from lane 0 when both came this cycle
  assign row_pair = !row_first && lane[0];
  assign staged = stage_base;

  // next state
  logic [1:0] quarter_next;
  logic [5:0] line_next;
  logic dropping_next;
  logic last_drop;
  logic [6:0] pairs_next;
  logic [6:0] owed_next;
  logic paired;
  logic single;
  logic owing_next;
  logic [127:0] stage_next;

  assign quarter_next = quarter + 2'(lane[0]) + 2'(lane[1]);
  assign line_next = line + 6'(advance_first) + 6'(advance_second);

  always_comb begin
    if (lane[1]) begin
      last_drop = drop_second;
    end else if (lane[0]) begin
      last_drop = drop_first;
    end else begin
      last_drop = dropping;
    end
  end

  // a line caught by a drain is dropped to its end, even after the drain.
  assign dropping_next = quarter_next != 2'd0 && (draining || last_drop);

  // while draining, every head without a started line is owed a drop. the
  // counts stay at zero or above whatever the peer sends.
  assign paired = pairs != '0 || owners != '0;
  assign single = (pairs == 7'd1 && owners == '0) || (pairs == '0 && owners == 4'd1);
  assign pairs_next = pairs + 7'(owners) - 7'(started && paired);
  assign owed_next = draining ? pairs_next : owed - 7'(start_dropped && owing);

  // owed flag of the next cycle
  always_comb begin
    if (draining) begin
      owing_next = paired && !(started && single);
    end else begin
      owing_next = owing && !(start_dropped && owed == 7'd1);
    end
  end

  always_comb begin
    if (lane[1] && !second_quarter[0]) begin
      stage_next = slot_data[1];
    end else if (lane[0] && !quarter[0] && !lane[1]) begin
      stage_next = slot_data[0];
    end else begin
      stage_next = stage_base;
    end
  end

  // the committed copies take the drain's drops as well, because a flit that
  // stays open across the drain rolls back to them when it fails.
  always_ff @(posedge clk) begin
    if (rst) begin
      quarter_state <= '0;
      quarter_kept <= '0;
      dropping_state <= 1'b0;
      dropping_kept <= 1'b0;
      pairs_state <= '0;
      pairs_kept <= '0;
      owed_state <= '0;
      owed_kept <= '0;
      owing_state <= 1'b0;
      owing_kept <= 1'b0;
    end else begin
      quarter_state <= quarter_next;
      dropping_state <= dropping_next;
      pairs_state <= pairs_next;
      owed_state <= owed_next;
      owing_state <= owing_next;
      owing_kept <= owed_back != '0;
      if (copy) begin
        quarter_kept <= quarter_state;
        dropping_kept <= dropping_state;
        pairs_kept <= pairs_state;
        owed_kept <= owed_state;
      end else if (draining) begin
        dropping_kept <= quarter_kept != '0;
        owed_kept <= pairs_kept;
      end
    end
  end

  // staged quarter
  assign stage_base = restore ? stage_kept : stage;

  always_ff @(posedge clk) begin
    stage <= stage_next;
    if (copy) begin
      stage_kept <= stage;
    end
  end

  // line pointer, zeroed only by ptr_clear
  always_ff @(posedge clk) begin
    if (clear) begin
      line_state <= '0;
      line_kept <= '0;
    end else if (rst) begin
      line_state <= line_back;
      line_kept <= line_back;
    end else begin
      line_state <= line_next;
      if (copy) begin
        line_kept <= line_state;
      end
    end
  end

  // free flags, also for the committed line
  always_ff @(posedge clk) begin
    if (clear) begin
      free_state <= '0;
      free_kept <= '0;
    end else begin
      free_kept <= free_pair(line_back, rptr, 1'b0);
      if (rst) begin
        free_state <= free_pair(line_back, rptr, 1'b0);
      end else begin
        free_state <= free_pair(line, rptr, advance_first || advance_second);
      end
    end
  end

endmodule
