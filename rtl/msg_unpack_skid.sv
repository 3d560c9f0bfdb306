module msg_unpack_skid #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic drain,
  input  logic [4:0] push,
  input  logic [4:0][127:0] push_entry,
  input  logic quiet,
  input  logic settle,
  input  logic commit,
  input  logic rollback,
  output logic empty,
  output logic wr_en,
  output logic [127:0] wr_data,
  output logic [4:0] written_source,
  output logic written,
  output logic written_kept
);
  localparam int SOURCES = 5;
  localparam int WIDTH = 128 + SOURCES;

  // entries held and entries committed, one-hot
  // the counts run a cycle ahead of the data, which follows registered
  // selects. a roll back is applied at the start of the next cycle.
  logic [DEPTH:0] held_state;
  logic [DEPTH:0] kept_state;
  logic [DEPTH:0] kept_back;
  logic undo;
  logic accepted;
  logic [DEPTH:0] held;
  logic [DEPTH:0] kept;

  // own roll back copy
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      undo <= 1'b0;
    end else begin
      undo <= rollback;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
    end else begin
      accepted <= commit;
    end
  end

  assign held = undo ? kept_back : held_state;
  assign kept = undo ? kept_back : kept_state;

  // place of each new entry: 0 is the write register, i + 1 skid slot i
  // the held count is shifted by the pushes ahead of each source, two
  // sources at a time, so the count takes three selects after the pushes.
  logic [SOURCES:0][DEPTH + 1:0] after;
  logic [SOURCES-1:0][DEPTH:0] place;
  logic [2:0] low_pair;
  logic [2:0] high_pair;

  function automatic logic [DEPTH + 1:0] shift_by(input logic [DEPTH + 1:0] count, input logic [2:0] amount);
    return ({DEPTH + 2{amount[0]}} & count) | ({DEPTH + 2{amount[1]}} & (count << 1)) | ({DEPTH + 2{amount[2]}} & (count << 2));
  endfunction

  assign low_pair = {push[0] && push[1], push[0] ^ push[1], !push[0] && !push[1]};
  assign high_pair = {push[2] && push[3], push[2] ^ push[3], !push[2] && !push[3]};

  assign after[0] = (DEPTH + 2)'(held);
  assign after[1] = push[0] ? after[0] << 1 : after[0];
  assign after[2] = shift_by(after[0], low_pair);
  assign after[3] = push[2] ? after[2] << 1 : after[2];
  assign after[4] = shift_by(after[2], high_pair);
  assign after[5] = push[4] ? after[4] << 1 : after[4];

  for (genvar c = 0; c < SOURCES; c++) begin : source_place
    assign place[c] = push[c] ? after[c][DEPTH:0] : '0;
  end

  logic load;
  logic [DEPTH-1:0] beyond;

  // slot i + 1 holds an entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      beyond[i] = 1'b0;
      for (int j = 0; j <= DEPTH; j++) begin
        if (j >= i + 2) begin
          beyond[i] = beyond[i] | held[j];
        end
      end
    end
  end

  assign empty = held[0];
  assign load = !empty || push != '0;

  // committed or open entry in the write register
  logic head_kept;

  assign head_kept = !empty && !kept[0];

  // a spec entry loaded in the cycle its flit rolls back is still written,
  // which is harmless because its entry was free and no pointer covers it.
  logic [DEPTH + 1:0] total;
  logic [DEPTH + 1:0] held_next;
  logic [DEPTH:0] kept_next;
  logic kept_load;

  assign total = after[SOURCES];

  assign kept_load = load && !kept[0];

  // counts after a flit end and after a roll back
  logic [DEPTH:0] kept_rolled;

  // one entry leaves whenever there is one
  always_comb begin
    held_next = total >> 1;
    held_next[0] = total[0] || total[1];
    kept_rolled = kept_load ? kept >> 1 : kept;
    kept_next = settle ? held_next[DEPTH:0] : kept_rolled;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      held_state <= (DEPTH + 1)'(1);
      kept_state <= (DEPTH + 1)'(1);
      kept_back <= (DEPTH + 1)'(1);
    end else begin
      held_state <= held_next[DEPTH:0];
      kept_state <= kept_next;
      kept_back <= kept_rolled;
    end
  end

  // an entry shifted past the last slot leaves the count empty. the held
  // count itself is zero only before the first reset.
  overflow : assert property (@(posedge clk) disable iff (rst || clear) held == '0 || total != '0);

  // selects for the data side
  logic [SOURCES-1:0][DEPTH:0] placed;
  logic [DEPTH-1:0] shift;
  logic from_slot;
  logic load_late;
  logic head_kept_late;
  logic quiet_late;

  always_ff @(posedge clk) begin
    placed <= place;
    shift <= beyond;
    from_slot <= !empty;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      load_late <= 1'b0;
    end else begin
      load_late <= load;
    end
    head_kept_late <= head_kept;
    quiet_late <= empty && quiet;
  end

  // data side
  // during drain the slots keep moving and only the macro write is held.
  logic [SOURCES-1:0][WIDTH-1:0] source;
  logic [DEPTH-1:0][WIDTH-1:0] slot;
  logic [WIDTH-1:0] head_next;
  logic [DEPTH-1:0][WIDTH-1:0] slot_next;

  for (genvar c = 0; c < SOURCES; c++) begin : pack
    assign source[c] = {SOURCES'(1) << c, push_entry[c]};
  end

  for (genvar i = 0; i <= DEPTH; i++) begin : spot
    logic [SOURCES-1:0] placed_here;
    logic [WIDTH-1:0] value;

    for (genvar c = 0; c < SOURCES; c++) begin : source_bit
      assign placed_here[c] = placed[c][i];
    end

    always_comb begin
      value = '0;
      for (int c = 0; c < SOURCES; c++) begin
        if (placed_here[c]) begin
          value = value | source[c];
        end
      end
    end

    if (i == 0) begin : head
      assign head_next = from_slot ? slot[0] : value;
    end else begin : rest
      assign slot_next[i - 1] = (i < DEPTH && shift[i - 1]) ? slot[i % DEPTH] : value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      wr_en <= 1'b0;
      written <= 1'b0;
    end else begin
      wr_en <= load_late && !drain;
      written <= load_late && (head_kept_late || !undo);
    end
    written_kept <= head_kept_late || accepted || quiet_late;
    written_source <= head_next[WIDTH-1 -: SOURCES];
    wr_data <= head_next[127:0];
    slot <= slot_next;
  end

endmodule
