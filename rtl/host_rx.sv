module host_rx
  import fcp_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             link_up,
  input  logic             enable,
  input  logic             rx_valid,
  input  logic             rx_sof,
  input  logic [255:0]     rx_data,
  output logic [1:0]       rx_slot_valid,
  output logic [1:0][3:0]  rx_slot_format,
  output logic [1:0][127:0] rx_slot_data,
  output logic             rx_flit_end,
  output logic             rx_flit_good,
  output logic [5:0]       rx_expected,
  output logic             rx_nak,
  output logic             rx_rtg,
  output logic             peer_ack_valid,
  output logic [5:0]       peer_ack,
  output logic             peer_nak,
  output logic             peer_rtg,
  output logic             peer_crd_valid,
  output logic [6:0][7:0]  peer_crd,
  output logic             bad_flit,
  output logic             in_retry
);

  localparam int SINCE_MAX = RETRY_TIMEOUT - 1;

  logic active;

  assign active = link_up & enable & !rst;

  // input register
  logic in_valid;
  logic in_sof;
  logic [255:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
    end else begin
      in_valid <= rx_valid & link_up & enable;
      in_sof <= rx_sof;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= rx_data;
  end

  // framing
  logic in_flit;
  logic [2:0] beat_count;
  logic [2:0] beat;
  logic beat_take;
  logic beat_first;
  logic beat_last;
  logic abort;

  assign beat_take = in_valid & (in_sof | in_flit);
  assign beat = in_sof ? 3'd0 : beat_count;
  assign beat_first = beat_take & in_sof;
  assign beat_last = beat == 3'd7;
  assign abort = in_valid & in_sof & in_flit;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flit <= 1'b0;
      beat_count <= 3'd0;
    end else if (beat_take) begin
      in_flit <= !beat_last;
      beat_count <= beat + 3'd1;
    end
  end

  // flit header and header slot
  logic [1:0] head_type;
  logic [5:0] head_seq;
  logic [5:0] head_ack;
  logic head_nak;
  logic head_rtg;
  logic [13:0][3:0] head_format;
  logic [6:0][7:0] head_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_type <= FLIT_CONTROL;
      head_seq <= 6'd0;
      head_ack <= 6'd0;
      head_nak <= 1'b0;
      head_rtg <= 1'b0;
      head_format <= '0;
      head_credit <= '0;
    end else if (beat_first) begin
      head_type <= in_data[1:0];
      head_seq <= in_data[7:2];
      head_ack <= in_data[13:8];
      head_nak <= in_data[14];
      head_rtg <= in_data[15];
      head_format <= in_data[71:16];
      head_credit <= in_data[127:72];
    end
  end

  // slot pick
  logic protocol_beat;
  logic [15:0][3:0] slot_format;
  logic [3:0] format_low;
  logic [3:0] format_high;
  logic low_used;
  logic high_used;

  assign protocol_beat = in_sof ? in_data[1:0] == FLIT_PROTOCOL : head_type == FLIT_PROTOCOL;
  assign slot_format = {FMT_EMPTY, head_format, FMT_EMPTY};
  assign format_low = slot_format[{beat, 1'b0}];
  assign format_high = in_sof ? in_data[19:16] : slot_format[{beat, 1'b1}];
  assign low_used = beat_take & protocol_beat & format_low != FMT_EMPTY;
  assign high_used = beat_take & protocol_beat & format_high != FMT_EMPTY;

  // slot register
  // The last slots of a flit leave in the cycle of its verdict, which comes
  // straight from the CRC compare, and the next flit's first slot a cycle
  // later.
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_slot_valid <= 2'b00;
    end else begin
      rx_slot_valid <= {low_used & high_used, low_used | high_used};
    end
  end

  always_ff @(posedge clk) begin
    rx_slot_format[0] <= low_used ? format_low : format_high;
    rx_slot_format[1] <= format_high;
    rx_slot_data[0] <= low_used ? in_data[127:0] : in_data[255:128];
    rx_slot_data[1] <= in_data[255:128];
  end

  // crc terms
  logic term_valid;
  logic term_first;
  logic term_last;
  logic [63:0] term;
  logic [63:0] crc_state;
  logic crc_good;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= beat_take;
      term_first <= beat_first;
      term_last <= beat_take & beat_last;
    end
  end

  crc64_beat #(
    .CHECK(1'b1)
  ) u_term (
    .clk   (clk),
    .enable(beat_take),
    .last  (beat_last),
    .data  (in_data),
    .term  (term)
  );

  crc64_state u_state (
    .clk   (clk),
    .enable(term_valid & !term_last),
    .first (term_first),
    .term  (term),
    .state (crc_state)
  );

  assign crc_good = (crc_state ^ term) == 64'd0;

  // sequence class, one cycle ahead of the verdict
  logic [5:0] expected;
  logic [5:0] seq_gap;
  logic seq_match;
  logic seq_ahead;

  assign seq_gap = head_seq - expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_match <= 1'b0;
      seq_ahead <= 1'b0;
    end else begin
      seq_match <= seq_gap == 6'd0;
      seq_ahead <= seq_gap != 6'd0 & !seq_gap[5];
    end
  end

  // verdict
  // an abort is seen at the input register and a normal end one stage later,
  // and the two never fall in the same cycle
  logic flit_done;
  logic flit_bad;
  logic flit_clean;
  logic head_protocol;
  logic accept;
  logic accept_protocol;
  logic out_of_order;

  assign flit_done = (term_valid & term_last) | abort;
  assign flit_bad = abort | !crc_good | head_type[1];
  assign flit_clean = flit_done & !flit_bad;
  assign head_protocol = head_type == FLIT_PROTOCOL;
  assign accept = flit_clean & (!head_protocol | seq_match);
  assign accept_protocol = flit_clean & head_protocol & seq_match;
  assign out_of_order = flit_clean & head_protocol & seq_ahead;

  // retry
  logic retry;
  logic toggle;
  logic [7:0] since_request;
  logic active_last;
  logic resume;
  logic request;

  // Leaving reset counts as a resume, because beats that came while the
  // link logic was held in reset were dropped without a request.
  assign resume = active & !active_last;
  assign request = (flit_done & flit_bad & (!retry | since_request >= 8'(RETRY_HOLDOFF)))
                 | (out_of_order & !retry)
                 | (retry & since_request == 8'(SINCE_MAX) & !accept_protocol)
                 | resume;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_last <= 1'b0;
    end else begin
      active_last <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retry <= 1'b0;
      toggle <= 1'b0;
      since_request <= 8'd0;
      expected <= 6'd0;
    end else begin
      if (request) begin
        retry <= 1'b1;
        toggle <= !toggle;
        since_request <= 8'd0;
      end else begin
        if (accept_protocol) begin
          retry <= 1'b0;
        end
        if (active & since_request != 8'(SINCE_MAX)) begin
          since_request <= since_request + 8'd1;
        end
      end
      if (accept_protocol) begin
        expected <= expected + 6'd1;
      end
    end
  end

  assign rx_expected = expected;
  assign rx_nak = retry;
  assign rx_rtg = toggle;
  assign in_retry = retry;

  // The unpacker registers the verdict itself, so it takes the compare
  // without a register of its own here.
  assign rx_flit_end = flit_done & head_protocol;
  assign rx_flit_good = accept_protocol;

  // results
  always_ff @(posedge clk) begin
    if (rst) begin
      peer_ack_valid <= 1'b0;
      peer_ack <= 6'd0;
      peer_nak <= 1'b0;
      peer_rtg <= 1'b0;
      peer_crd_valid <= 1'b0;
      peer_crd <= '0;
      bad_flit <= 1'b0;
    end else begin
      peer_ack_valid <= flit_clean;
      peer_ack <= head_ack;
      peer_nak <= head_nak;
      peer_rtg <= head_rtg;
      peer_crd_valid <= accept;
      peer_crd <= head_credit;
      bad_flit <= flit_done & flit_bad;
    end
  end

endmodule
