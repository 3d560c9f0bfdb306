module msg_pack_choose
  import fcp_pkg::*;
#(
  parameter int ENTRIES = 6
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  drain,
  input  logic [ENTRIES-1:0]                    win_valid,
  input  logic [ENTRIES-1:0][4:0]               win_channel,
  input  logic [ENTRIES-1:0][2:0]               win_left,
  input  logic [ENTRIES-1:0][1:0]               win_base,
  input  logic [ENTRIES-1:0]                    win_first,
  input  logic [ENTRIES-1:0]                    win_second,
  input  logic [ENTRIES-1:0]                    win_front,
  input  logic [2:0]                            rows_ready,
  input  logic [2:0]                            rows_ready_next,
  input  logic [2:0]                            rows_issued_next,
  input  logic [1:0]                            line_ahead,
  input  logic [1:0]                            lanes,
  output logic [1:0][1:0]                       kind_next,
  output logic [1:0][1:0]                       sel_kind,
  output logic [1:0][3:0]                       sel_format,
  output logic [1:0][3:0][4*ENTRIES-1:0]        sel_unit,
  output logic [1:0][3:0]                       sel_mask,
  output logic [1:0][2:0]                       sel_quarter,
  output logic [1:0][7:0]                       sel_row,
  output logic [ENTRIES-1:0]                    used,
  output logic [ENTRIES-1:0]                    freed,
  output logic [ENTRIES-1:0][2:0]               used_heads,
  output logic [4:0][3:0]                       sent,
  output logic                                  row_release,
  output logic                                  owing,
  output logic [3:0]                            owed_end
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_HEAD = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd2;

  localparam logic [4:0] WIDE = 5'b11001;
  localparam logic [4:0] DATA = 5'b10100;

  function automatic logic [3:0] format_code(input int channel);
    case (channel)
      0: return FMT_R0R0;
      1: return FMT_S1X4;
      2: return FMT_S2X4;
      3: return FMT_R3R3;
      default: return FMT_R4R4;
    endcase
  endfunction

  // the channel step places after c, counting round
  function automatic int after(input int c, input int step);
    return (c + step) % 5;
  endfunction

  // Decision state. The favoured channel is kept out of FSM extraction,
  // which stops with an internal error on it in the synthesis tool.
  logic [3:0] owed;
  logic [3:0] quarter;
  (* fsm_encoding = "none" *) logic [4:0] favoured;

  // Rows ready or read beyond the owed data slots, worked out a cycle early.
  // The data lanes placed now lower the owed count and raise the quarter
  // pointer alike, so only rows and the present counts enter the sum. Once
  // more than one data slot is owed no header slot is chosen, and the flags
  // go unused.
  logic ready_one;
  logic issued_one;
  logic issued_late;
  logic issued_two;
  logic [3:0] ready_spare;
  logic [3:0] issued_spare;

  assign ready_spare = {rows_ready_next, 1'b0} - quarter - owed;
  assign issued_spare = {rows_issued_next, 1'b0} - quarter - owed;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_one <= 1'b0;
      issued_one <= 1'b0;
      issued_late <= 1'b0;
      issued_two <= 1'b0;
    end else begin
      ready_one <= ready_spare >= 4'd4 && ready_spare <= 4'd8;
      issued_one <= issued_spare >= 4'd4 && issued_spare <= 4'd8;
      issued_late <= issued_spare >= 4'd6 && issued_spare <= 4'd8;
      issued_two <= issued_spare == 4'd8;
    end
  end

  // first and second pieces of each channel
  logic [ENTRIES-1:0] first_place;
  logic [ENTRIES-1:0] second_place;
  logic [4:0] has_first;
  logic [4:0] has_second;
  logic front_valid;
  logic [1:0] front_line;
  logic [2:0] front_left;

  always_comb begin
    front_valid = 1'b0;
    front_line = 2'b00;
    front_left = 3'd0;
    for (int p = 0; p < ENTRIES; p++) begin
      first_place[p] = win_valid[p] & win_first[p] & (!(win_channel[p][2] | win_channel[p][4]) | win_front[p]);
      second_place[p] = win_valid[p] & win_second[p] & !(win_channel[p][2] | win_channel[p][4]);
      if (win_valid[p] & win_front[p] & |(win_channel[p] & DATA)) begin
        front_valid = 1'b1;
        front_line = front_line | {win_channel[p][4], win_channel[p][2]};
        front_left = front_left | win_left[p];
      end
    end
    for (int c = 0; c < 5; c++) begin
      has_first[c] = 1'b0;
      has_second[c] = 1'b0;
      for (int p = 0; p < ENTRIES; p++) begin
        has_first[c] = has_first[c] | first_place[p] & win_channel[p][c];
        has_second[c] = has_second[c] | second_place[p] & win_channel[p][c];
      end
    end
  end

  // A data head waits until its first line is ready and the rows of the
  // rest are already read, so its data slots can follow without a gap. A
  // head slot in lane 1 needs the fourth row of two lines a cycle later. A
  // line read ahead of its claim needs only both its rows read, since they
  // land before its quarters leave. It can only be the front data head's,
  // when the channels match.
  logic line_one;
  logic line_two;
  logic line_two_late;
  logic [3:0] ready_quarters;
  logic owed_none;
  logic owed_one;
  logic [2:0] data_heads_a;
  logic [2:0] data_heads_b;

  assign line_one = front_valid & ready_one & issued_one | (front_line & line_ahead) != 2'b00;
  assign line_two = line_one & front_left >= 3'd2 & issued_two;
  assign line_two_late = line_one & front_left >= 3'd2 & issued_late;
  assign ready_quarters = {rows_ready, 1'b0} - quarter;
  assign owed_none = owed == 4'd0;
  assign owed_one = owed == 4'd1;
  assign data_heads_a = (owed_none ? line_two : line_two_late) ? 3'd2 : 3'd1;
  assign data_heads_b = line_two_late ? 3'd2 : 3'd1;

  // What each place gives as the first or the second pick is worked out
  // beside the choice, so the pick only has to select it.
  logic [ENTRIES-1:0][2:0] heads_as_a;
  logic [ENTRIES-1:0][2:0] heads_as_b;
  logic [ENTRIES-1:0] whole_as_a;
  logic [ENTRIES-1:0] whole_as_b;
  logic [ENTRIES-1:0][3:0][3:0] words_as_a;
  logic [ENTRIES-1:0][3:0][3:0] words_as_b;

  always_comb begin
    for (int p = 0; p < ENTRIES; p++) begin
      logic data;
      logic wide;
      logic [2:0] units_a;
      logic [2:0] units_b;
      data = win_channel[p][2] | win_channel[p][4];
      wide = |(win_channel[p] & WIDE);
      heads_as_a[p] = data ? data_heads_a : win_left[p];
      heads_as_b[p] = data ? data_heads_b : win_left[p];
      whole_as_a[p] = !data | data_heads_a == win_left[p];
      whole_as_b[p] = !data | data_heads_b == win_left[p];
      units_a = wide ? {heads_as_a[p][1:0], 1'b0} : heads_as_a[p];
      units_b = wide ? {heads_as_b[p][1:0], 1'b0} : heads_as_b[p];
      for (int u = 0; u < 4; u++) begin
        for (int w = 0; w < 4; w++) begin
          words_as_a[p][u][w] = w >= u && win_base[p] == 2'(w - u) && 3'(u) < units_a;
          words_as_b[p][u][w] = w >= u && win_base[p] == 2'(w - u) && 3'(u) < units_b;
        end
      end
    end
  end

  // The first head slot goes to the first channel with a head, counting from
  // the favoured one. The second goes to the next channel after it, or to
  // the second piece of the same channel when no other channel has a head.
  logic [4:0] ready;
  logic [4:0] first_pick;
  logic [4:0] second_pick;
  logic second_same;
  logic any_first;
  logic any_second;

  assign ready = has_first & (~DATA | {5{line_one}});

  always_comb begin
    first_pick = '0;
    for (int f = 0; f < 5; f++) begin
      if (favoured[f]) begin
        for (int step = 4; step >= 0; step--) begin
          if (ready[after(f, step)]) begin
            first_pick = 5'b00001 << after(f, step);
          end
        end
      end
    end
  end

  // The second pick is found from the favoured channel too, beside the
  // first rather than after it, to keep the choice shallow.
  always_comb begin
    logic earlier;
    logic twice;
    logic several;
    second_pick = '0;
    for (int f = 0; f < 5; f++) begin
      earlier = 1'b0;
      twice = 1'b0;
      for (int step = 0; step < 4; step++) begin
        twice = twice | earlier & ready[after(f, step)];
        earlier = earlier | ready[after(f, step)];
        if (favoured[f] && ready[after(f, step + 1)] && earlier && !twice) begin
          second_pick[after(f, step + 1)] = 1'b1;
        end
      end
    end
    several = (ready & (ready - 5'd1)) != 5'd0;
    second_same = !several && (ready & has_second) != '0;
    any_first = ready != '0 && !drain;
    any_second = several | second_same;
  end

  logic first_data;
  logic second_data;
  logic [4:0] second_channel;

  assign first_data = |(first_pick & DATA);
  assign second_data = |(second_pick & DATA);
  assign second_channel = second_same ? first_pick : second_pick;

  // lanes
  logic [1:0][1:0] kind;
  logic place_a;
  logic place_b;
  logic [1:0] data_lanes;
  logic [2:0] new_lines;

  always_comb begin
    kind = '0;
    if (lanes != 2'd0 && !rst) begin
      if (owed_none) begin
        kind[0] = any_first ? KIND_HEAD : KIND_NONE;
      end else begin
        kind[0] = ready_quarters != 4'd0 ? KIND_DATA : KIND_NONE;
      end
    end
    if (lanes == 2'd2 && kind[0] != KIND_NONE) begin
      if (owed_none) begin
        kind[1] = first_data ? KIND_DATA : any_second ? KIND_HEAD : KIND_NONE;
      end else if (owed_one) begin
        kind[1] = any_first ? KIND_HEAD : KIND_NONE;
      end else begin
        kind[1] = ready_quarters >= 4'd2 ? KIND_DATA : KIND_NONE;
      end
    end
    place_a = owed_none ? kind[0] == KIND_HEAD : owed_one & kind[1] == KIND_HEAD;
    place_b = owed_none & kind[1] == KIND_HEAD;
    data_lanes = 2'(kind[0] == KIND_DATA) + 2'(kind[1] == KIND_DATA);
    new_lines = place_a & first_data ? data_heads_a : place_b & second_data ? data_heads_b : 3'd0;
  end

  assign kind_next = kind;

  // places used
  logic [ENTRIES-1:0] spot_a;
  logic [ENTRIES-1:0] spot_b;
  logic [2:0] heads_a;
  logic [2:0] heads_b;

  always_comb begin
    heads_a = '0;
    heads_b = '0;
    for (int p = 0; p < ENTRIES; p++) begin
      spot_a[p] = first_place[p] & (first_pick & win_channel[p]) != '0;
      spot_b[p] = first_place[p] & (second_pick & win_channel[p]) != '0
                | second_place[p] & second_same & (first_pick & win_channel[p]) != '0;
      used[p] = place_a & spot_a[p] | place_b & spot_b[p];
      used_heads[p] = place_a & spot_a[p] ? heads_as_a[p] : place_b & spot_b[p] ? heads_as_b[p] : 3'd0;
      freed[p] = place_a & spot_a[p] & whole_as_a[p] | place_b & spot_b[p] & whole_as_b[p];
      if (spot_a[p]) begin
        heads_a = heads_a | heads_as_a[p];
      end
      if (spot_b[p]) begin
        heads_b = heads_b | heads_as_b[p];
      end
    end
    for (int c = 0; c < 5; c++) begin
      sent[c] = (place_a & first_pick[c] ? {1'b0, heads_a} : 4'd0) + (place_b & second_channel[c] ? {1'b0, heads_b} : 4'd0);
    end
  end

  // unit sources, as one-hot place and word
  logic [3:0][4*ENTRIES-1:0] source_a;
  logic [3:0][4*ENTRIES-1:0] source_b;
  logic [3:0] format_a;
  logic [3:0] format_b;
  logic [3:0] mask_a;
  logic [3:0] mask_b;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      for (int p = 0; p < ENTRIES; p++) begin
        for (int w = 0; w < 4; w++) begin
          source_a[u][4 * p + w] = spot_a[p] & words_as_a[p][u][w];
          source_b[u][4 * p + w] = spot_b[p] & words_as_b[p][u][w];
        end
      end
    end
  end

  assign mask_a = first_pick[0] ? 4'b1010 : 4'b0000;
  assign mask_b = second_channel[0] ? 4'b1010 : 4'b0000;

  always_comb begin
    format_a = '0;
    format_b = '0;
    for (int c = 0; c < 5; c++) begin
      if (first_pick[c]) begin
        format_a = format_a | format_code(c);
      end
      if (second_channel[c]) begin
        format_b = format_b | format_code(c);
      end
    end
  end

  // The owed quarters outlast a pointer clear, because the rows of a line
  // whose head is out stay for the link.
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_kind <= '0;
      owed <= 4'd0;
      quarter <= 4'd0;
      favoured <= 5'b00001;
    end else begin
      sel_kind <= kind;
      owed <= owed + {new_lines[1:0], 2'b00} - {2'd0, data_lanes};
      quarter <= quarter + {2'd0, data_lanes};
      if (place_a) begin
        favoured <= place_b ? {second_channel[3:0], second_channel[4]} : {first_pick[3:0], first_pick[4]};
      end
    end
    sel_format[0] <= format_a;
    sel_format[1] <= owed_none ? format_b : format_a;
    sel_unit[0] <= kind[0] == KIND_HEAD ? source_a : '0;
    sel_unit[1] <= kind[1] != KIND_HEAD ? '0 : owed_none ? source_b : source_a;
    sel_row[0] <= kind[0] == KIND_DATA ? 8'b00000001 << quarter[2:0] : 8'd0;
    sel_row[1] <= kind[1] != KIND_DATA ? 8'd0 : kind[0] == KIND_DATA ? 8'b00000001 << (quarter[2:0] + 3'd1) : 8'b00000001 << quarter[2:0];
    sel_mask[0] <= mask_a;
    sel_mask[1] <= owed_none ? mask_b : mask_a;
    sel_quarter[0] <= quarter[2:0];
    sel_quarter[1] <= kind[0] == KIND_DATA ? quarter[2:0] + 3'd1 : quarter[2:0];
  end

  assign row_release = sel_kind[0] == KIND_DATA & sel_quarter[0][0] | sel_kind[1] == KIND_DATA & sel_quarter[1][0];
  assign owing = owed != 4'd0;
  assign owed_end = quarter + owed;

endmodule
