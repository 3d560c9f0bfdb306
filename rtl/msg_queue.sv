module msg_queue (
  input  logic wr_clk,
  input  logic wr_rst,
  input  logic rd_clk,
  input  logic rd_rst,
  input  logic [1:0] hdr_wr_en,
  input  logic [1:0][5:0] hdr_wr_row,
  input  logic [1:0][127:0] hdr_wr_data,
  input  logic dat_wr_en,
  input  logic [6:0] dat_wr_row,
  input  logic [255:0] dat_wr_data,
  input  logic [1:0][4:0][4:0] wr_hdr_wptr,
  input  logic [1:0][5:0] wr_dat_wptr,
  output logic [1:0][4:0][4:0] wr_hdr_rptr,
  output logic [1:0][5:0] wr_dat_rptr,
  input  logic wr_ptr_clear,
  input  logic wr_drain,
  input  logic wr_init_credit,
  input  logic [6:0][3:0] wr_drop_credit,
  output logic [6:0][7:0] crd_ret,
  input  logic crd_take,
  input  logic [1:0] hdr_rd_en,
  input  logic [1:0][5:0] hdr_rd_row,
  output logic [1:0][127:0] hdr_rd_data,
  input  logic dat_rd_en,
  input  logic [6:0] dat_rd_row,
  output logic [255:0] dat_rd_data,
  input  logic [1:0][4:0][4:0] rd_hdr_rptr,
  input  logic [1:0][5:0] rd_dat_rptr,
  output logic [1:0][4:0][4:0] rd_hdr_wptr,
  // the positions behind rd_hdr_wptr and their hits (gray_pointer_rx), three
  // for the two steps the pointer can make in a read cycle
  output logic [1:0][4:0][2:0] rd_hdr_whit,
  output logic [1:0][4:0][2:0][4:0] rd_hdr_wpos,
  output logic [1:0][5:0] rd_dat_wptr,
  input  logic rd_ptr_clear,
  input  logic scan_en
);
  import fcp_pkg::*;

  localparam int BANKS = 2;
  localparam int DATA_MODULUS = 2 * LINES_PER_CHANNEL;
  localparam int PENDING_W = 10;
  localparam int ADD_W = 7;

  // The receiving side can see two steps in one of its cycles when the
  // sending clock is the faster one (889 ps against 1000 ps).
  localparam int MAX_STEP = 2;

  // rd_hdr_whit and rd_hdr_wpos are sized for this step
  if (MAX_STEP != 2) begin : step_ports
    $error("rd_hdr_whit and rd_hdr_wpos carry three positions");
  end

  logic [BANKS-1:0] hdr_staged_en;
  logic [BANKS-1:0][5:0] hdr_staged_row;
  logic [BANKS-1:0][127:0] hdr_staged_data;
  logic [BANKS-1:0][127:0] hdr_ram_data;
  logic [BANKS-1:0] hdr_read_valid;
  logic dat_staged_en;
  logic [6:0] dat_staged_row;
  logic [255:0] dat_staged_data;
  logic dat_stage_clk;
  logic [255:0] dat_ram_data;
  logic dat_read_valid;

  logic [BANKS-1:0][HDR_CHANNELS-1:0][HDR_PTR_W-1:0] hdr_wptr_aligned;
  logic [DATA_CHANNELS-1:0][DAT_PTR_W-1:0] dat_wptr_aligned;

  logic [BANKS-1:0][HDR_CHANNELS-1:0][3:0] hdr_freed;
  logic [DATA_CHANNELS-1:0][DAT_PTR_W-1:0] dat_freed;
  logic [CREDIT_FIELDS-1:0][3:0] drop_credit;
  logic init_credit;
  logic [CREDIT_FIELDS-1:0][ADD_W-1:0] credit_adds;

  // The staged enables are not reset. A reset that lands on the cycle of a
  // write request must not drop the write, because the committed pointer
  // that covers the entry is kept through reset.
  always_ff @(posedge wr_clk) begin
    hdr_staged_en <= hdr_wr_en;
    dat_staged_en <= dat_wr_en;
  end

  for (genvar b = 0; b < BANKS; b++) begin : hdr_stage
    logic stage_clk;
    logic [5:0] row;
    logic [127:0] data;

    clock_gate gate (
      .clk(wr_clk),
      .enable(hdr_wr_en[b]),
      .test_enable(scan_en),
      .gclk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      row <= hdr_wr_row[b];
      data <= hdr_wr_data[b];
    end

    assign hdr_staged_row[b] = row;
    assign hdr_staged_data[b] = data;
  end

  clock_gate dat_gate (
    .clk(wr_clk),
    .enable(dat_wr_en),
    .test_enable(scan_en),
    .gclk(dat_stage_clk)
  );

  always_ff @(posedge dat_stage_clk) begin
    dat_staged_row <= dat_wr_row;
    dat_staged_data <= dat_wr_data;
  end

  // The Gray pointers step with the staging registers, a writer cycle (1 ns
  // at most) ahead of the macro write. The reader reads an entry no earlier
  // than its third edge after the pointer moves, two reader cycles (1.78 ns
  // at least) on, so the write is always in first. The credit side keeps the
  // committed pointers in step with the staged entries.
  always_ff @(posedge wr_clk) begin
    if (wr_ptr_clear) begin
      hdr_wptr_aligned <= '0;
      dat_wptr_aligned <= '0;
    end else begin
      hdr_wptr_aligned <= wr_hdr_wptr;
      dat_wptr_aligned <= wr_dat_wptr;
    end
  end

  // macros
  for (genvar b = 0; b < BANKS; b++) begin : hdr_bank
    hdr_bank_ram ram (
      .wr_clk(wr_clk),
      .wr_en(hdr_staged_en[b]),
      .wr_row(hdr_staged_row[b]),
      .wr_data(hdr_staged_data[b]),
      .rd_clk(rd_clk),
      .rd_en(hdr_rd_en[b]),
      .rd_row(hdr_rd_row[b]),
      .rd_data(hdr_ram_data[b])
    );
  end

  data_queue_ram dat_ram (
    .wr_clk(wr_clk),
    .wr_en(dat_staged_en),
    .wr_row(dat_staged_row),
    .wr_data(dat_staged_data),
    .rd_clk(rd_clk),
    .rd_en(dat_rd_en),
    .rd_row(dat_rd_row),
    .rd_data(dat_ram_data)
  );

  // read data registers
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      hdr_read_valid <= '0;
      dat_read_valid <= 1'b0;
    end else begin
      hdr_read_valid <= hdr_rd_en;
      dat_read_valid <= dat_rd_en;
    end
  end

  always_ff @(posedge rd_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (hdr_read_valid[b]) begin
        hdr_rd_data[b] <= hdr_ram_data[b];
      end
    end
    if (dat_read_valid) begin
      dat_rd_data <= dat_ram_data;
    end
  end

  // header pointers and freed heads, per bank and channel
  for (genvar b = 0; b < BANKS; b++) begin : hdr_bank_channel
    for (genvar c = 0; c < HDR_CHANNELS; c++) begin : channel
      localparam int ROWS = channel_rows(c);
      localparam int BASE = channel_base(c);
      localparam int MODULUS = channel_entries(c);
      localparam bit NARROW = (c == CH_RSP) || (c == CH_DATA_HEAD);
      localparam int COUNT_W = NARROW ? 3 : 2;

      logic [HDR_PTR_W-1:0] write_gray;
      logic [HDR_PTR_W-1:0] read_gray;
      logic [COUNT_W-1:0] heads;
      logic row_hit;
      logic [6:0] row_offset;
      logic [COUNT_W-1:0] count_table [ROWS];
      logic seen_lap;
      logic [3:0] seen_index;
      logic commit_lap;
      logic [3:0] commit_index;
      logic credit_lap;
      logic [3:0] credit_index;
      logic next_lap;
      logic [3:0] next_index;
      logic after_lap;
      logic [3:0] after_index;
      logic later_lap;
      logic [3:0] later_index;
      logic seen_one;
      logic seen_two;
      logic commit_one;
      logic commit_two;
      logic step_one;
      logic step_two;
      logic [3:0] first_heads;
      logic [3:0] both_heads;
      logic [3:0] freed;

      // visible pointers across the clocks
      gray_pointer_tx #(
        .WIDTH(HDR_PTR_W),
        .MODULUS(MODULUS)
      ) write_walk (
        .clk(wr_clk),
        .clear(wr_ptr_clear),
        .target(wr_hdr_wptr[b][c]),
        .gray(write_gray)
      );

      gray_pointer_rx #(
        .WIDTH(HDR_PTR_W),
        .MODULUS(MODULUS),
        .MAX_STEP(MAX_STEP)
      ) write_sync (
        .clk(rd_clk),
        .check(!rd_rst),
        .gray(write_gray),
        .value(rd_hdr_wptr[b][c]),
        .reach_hit(rd_hdr_whit[b][c]),
        .reach_pos(rd_hdr_wpos[b][c])
      );

      gray_pointer_tx #(
        .WIDTH(HDR_PTR_W),
        .MODULUS(MODULUS)
      ) read_walk (
        .clk(rd_clk),
        .clear(rd_ptr_clear),
        .target(rd_hdr_rptr[b][c]),
        .gray(read_gray)
      );

      gray_pointer_rx #(
        .WIDTH(HDR_PTR_W),
        .MODULUS(MODULUS),
        .MAX_STEP(MAX_STEP)
      ) read_sync (
        .clk(wr_clk),
        .check(!wr_rst),
        .gray(read_gray),
        .value(wr_hdr_rptr[b][c]),
        .reach_hit(),
        .reach_pos()
      );

      // heads in the staged entry
      if (NARROW) begin : units
        assign heads = COUNT_W'(hdr_staged_data[b][0])
                     + COUNT_W'(hdr_staged_data[b][32])
                     + COUNT_W'(hdr_staged_data[b][64])
                     + COUNT_W'(hdr_staged_data[b][96]);
      end else begin : pairs
        assign heads = COUNT_W'(hdr_staged_data[b][0]) + COUNT_W'(hdr_staged_data[b][64]);
      end

      assign row_offset = 7'(hdr_staged_row[b]) - 7'(BASE);
      assign row_hit = row_offset < 7'(ROWS);

      // count table, written with the macro
      always_ff @(posedge wr_clk) begin
        if (wr_rst) begin
          for (int i = 0; i < ROWS; i++) begin
            count_table[i] <= '0;
          end
        end else if (hdr_staged_en[b] && row_hit) begin
          count_table[row_offset[3:0]] <= heads;
        end
      end

      // Pointers are kept as lap and row index here so that the count table
      // is read without a modulo step. The synchronized read pointer moves
      // at most two steps per write cycle, so the credit pointer keeps up by
      // taking two.
      always_ff @(posedge wr_clk) begin
        seen_lap <= wr_hdr_rptr[b][c] >= 5'(ROWS);
        if (wr_hdr_rptr[b][c] >= 5'(ROWS)) begin
          seen_index <= 4'(wr_hdr_rptr[b][c] - 5'(ROWS));
        end else begin
          seen_index <= 4'(wr_hdr_rptr[b][c]);
        end
      end

      always_ff @(posedge wr_clk) begin
        if (wr_ptr_clear) begin
          commit_lap <= 1'b0;
          commit_index <= '0;
        end else if (hdr_wptr_aligned[b][c] >= 5'(ROWS)) begin
          commit_lap <= 1'b1;
          commit_index <= 4'(hdr_wptr_aligned[b][c] - 5'(ROWS));
        end else begin
          commit_lap <= 1'b0;
          commit_index <= 4'(hdr_wptr_aligned[b][c]);
        end
      end

      assign seen_one = {seen_lap, seen_index} != {credit_lap, credit_index};
      assign seen_two = seen_one && ({seen_lap, seen_index} != {next_lap, next_index});
      assign commit_one = {commit_lap, commit_index} != {credit_lap, credit_index};
      assign commit_two = commit_one && ({commit_lap, commit_index} != {next_lap, next_index});

      // While draining, every committed entry is returned. The steps toward
      // both pointers are found first and wr_drain only picks one, because
      // it fans out to every channel of both banks.
      assign step_one = wr_drain ? commit_one : seen_one;
      assign step_two = wr_drain ? commit_two : seen_two;

      assign after_lap = (next_index == 4'(ROWS - 1)) ? !next_lap : next_lap;
      assign after_index = (next_index == 4'(ROWS - 1)) ? '0 : next_index + 1'b1;
      assign later_lap = (after_index == 4'(ROWS - 1)) ? !after_lap : after_lap;
      assign later_index = (after_index == 4'(ROWS - 1)) ? '0 : after_index + 1'b1;

      always_ff @(posedge wr_clk) begin
        if (wr_ptr_clear) begin
          credit_lap <= 1'b0;
          credit_index <= '0;
          next_lap <= 1'b0;
          next_index <= 4'd1;
        end else if (step_two) begin
          credit_lap <= after_lap;
          credit_index <= after_index;
          next_lap <= later_lap;
          next_index <= later_index;
        end else if (step_one) begin
          credit_lap <= next_lap;
          credit_index <= next_index;
          next_lap <= after_lap;
          next_index <= after_index;
        end
      end

      // heads of the next two entries, ahead of the step
      assign first_heads = 4'(count_table[credit_index]);
      assign both_heads = first_heads + 4'(count_table[next_index]);

      always_ff @(posedge wr_clk) begin
        if (wr_rst) begin
          freed <= '0;
        end else if (step_two) begin
          freed <= both_heads;
        end else if (step_one) begin
          freed <= first_heads;
        end else begin
          freed <= '0;
        end
      end

      assign hdr_freed[b][c] = freed;
    end
  end

  // data pointers and freed lines
  for (genvar d = 0; d < DATA_CHANNELS; d++) begin : dat_channel
    logic [DAT_PTR_W-1:0] write_gray;
    logic [DAT_PTR_W-1:0] read_gray;
    logic [DAT_PTR_W-1:0] seen;
    logic [DAT_PTR_W-1:0] commit;
    logic [DAT_PTR_W-1:0] credit;
    logic [DAT_PTR_W-1:0] seen_lines;
    logic [DAT_PTR_W-1:0] commit_lines;
    logic [DAT_PTR_W-1:0] freed;

    gray_pointer_tx #(
      .WIDTH(DAT_PTR_W),
      .MODULUS(DATA_MODULUS)
    ) write_walk (
      .clk(wr_clk),
      .clear(wr_ptr_clear),
      .target(wr_dat_wptr[d]),
      .gray(write_gray)
    );

    gray_pointer_rx #(
      .WIDTH(DAT_PTR_W),
      .MODULUS(DATA_MODULUS),
      .MAX_STEP(MAX_STEP)
    ) write_sync (
      .clk(rd_clk),
      .check(!rd_rst),
      .gray(write_gray),
      .value(rd_dat_wptr[d]),
      .reach_hit(),
      .reach_pos()
    );

    gray_pointer_tx #(
      .WIDTH(DAT_PTR_W),
      .MODULUS(DATA_MODULUS)
    ) read_walk (
      .clk(rd_clk),
      .clear(rd_ptr_clear),
      .target(rd_dat_rptr[d]),
      .gray(read_gray)
    );

    gray_pointer_rx #(
      .WIDTH(DAT_PTR_W),
      .MODULUS(DATA_MODULUS),
      .MAX_STEP(MAX_STEP)
    ) read_sync (
      .clk(wr_clk),
      .check(!wr_rst),
      .gray(read_gray),
      .value(wr_dat_rptr[d]),
      .reach_hit(),
      .reach_pos()
    );

    always_ff @(posedge wr_clk) begin
      seen <= wr_dat_rptr[d];
    end

    always_ff @(posedge wr_clk) begin
      if (wr_ptr_clear) begin
        commit <= '0;
      end else begin
        commit <= dat_wptr_aligned[d];
      end
    end

    assign seen_lines = seen - credit;
    assign commit_lines = commit - credit;

    always_ff @(posedge wr_clk) begin
      if (wr_ptr_clear) begin
        credit <= '0;
      end else if (wr_drain) begin
        credit <= commit;
      end else begin
        credit <= seen;
      end
    end

    always_ff @(posedge wr_clk) begin
      if (wr_rst) begin
        freed <= '0;
      end else if (wr_drain) begin
        freed <= commit_lines;
      end else begin
        freed <= seen_lines;
      end
    end

    assign dat_freed[d] = freed;
  end

  // credit additions
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      drop_credit <= '0;
      init_credit <= 1'b0;
    end else begin
      drop_credit <= wr_drop_credit;
      init_credit <= wr_init_credit;
    end
  end

  for (genvar f = 0; f < CREDIT_FIELDS; f++) begin : credit_add
    logic [ADD_W-1:0] freed;
    logic [ADD_W-1:0] capacity;

    if (f < HDR_CHANNELS) begin : heads
      assign freed = ADD_W'(hdr_freed[0][f]) + ADD_W'(hdr_freed[1][f]);
      assign capacity = ADD_W'(channel_entries(f));
    end else begin : lines
      assign freed = ADD_W'(dat_freed[f - HDR_CHANNELS]);
      assign capacity = ADD_W'(LINES_PER_CHANNEL);
    end

    always_ff @(posedge wr_clk) begin
      if (wr_rst) begin
        credit_adds[f] <= '0;
      end else begin
        credit_adds[f] <= freed + ADD_W'(drop_credit[f]) + (init_credit ? capacity : '0);
      end
    end
  end

  // Pending returns saturate, which only a peer that sends without credit
  // can reach. The field shows at most 255 and a take removes what was shown.
  // The three outcomes of a take are summed before crd_take picks one, and
  // the shown value is kept in its own register.
  function automatic logic [7:0] shown_part(input logic [PENDING_W:0] count);
    return (|count[PENDING_W:8]) ? 8'hff : count[7:0];
  endfunction

  for (genvar f = 0; f < CREDIT_FIELDS; f++) begin : pending_return
    logic [PENDING_W-1:0] pending;
    logic [7:0] shown;
    logic over;
    logic [PENDING_W:0] kept_total;
    logic [PENDING_W:0] excess_total;
    logic [PENDING_W:0] added;
    logic [PENDING_W-1:0] kept_next;

    assign over = |pending[PENDING_W-1:8];
    assign crd_ret[f] = shown;

    assign added = (PENDING_W + 1)'(credit_adds[f]);
    assign kept_total = {1'b0, pending} + added;
    assign excess_total = {1'b0, pending} - (PENDING_W + 1)'(255) + added;
    assign kept_next = kept_total[PENDING_W] ? '1 : kept_total[PENDING_W-1:0];

    always_ff @(posedge wr_clk) begin
      if (wr_rst) begin
        pending <= '0;
        shown <= '0;
      end else if (!crd_take) begin
        pending <= kept_next;
        shown <= shown_part(kept_total);
      end else if (over) begin
        pending <= excess_total[PENDING_W-1:0];
        shown <= shown_part(excess_total);
      end else begin
        pending <= added[PENDING_W-1:0];
        shown <= shown_part(added);
      end
    end
  end

endmodule
