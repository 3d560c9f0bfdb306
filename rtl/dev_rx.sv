module dev_rx
  import fcp_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              link_up,
  input  logic              enable,
  input  logic              rx_valid,
  input  logic              rx_sof,
  input  logic [271:0]      rx_data,
  output logic [1:0]        rx_slot_valid,
  output logic [1:0][3:0]   rx_slot_format,
  output logic [1:0][127:0] rx_slot_data,
  output logic              rx_flit_end,
  output logic              rx_flit_good,
  output logic [6:0]        rx_expected,
  output logic              rx_nak,
  output logic              rx_rtg,
  output logic              peer_ack_valid,
  output logic [6:0]        peer_ack,
  output logic              peer_nak,
  output logic              peer_rtg,
  output logic              peer_crd_valid,
  output logic [6:0][7:0]   peer_crd,
  output logic              bad_flit,
  output logic              in_retry
);

  localparam int SINCE_MAX = RETRY_TIMEOUT - 1;

  logic active;

  assign active = link_up & enable & !rst;

  // input register
  logic in_valid;
  logic in_sof;
  logic [271:0] in_data;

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
  logic beat_take;
  logic beat_first;
  logic beat_last;
  logic abort;

  assign beat_take = in_valid & (in_sof | in_flit);
  assign beat_first = beat_take & in_sof;
  assign beat_last = !in_sof;
  assign abort = in_valid & in_sof & in_flit;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flit <= 1'b0;
    end else if (beat_take) begin
      in_flit <= in_sof;
    end
  end

  // protocol id and slot 0
  logic id_good;
  logic [1:0] head_type;
  logic [6:0] head_seq;
  logic [6:0] head_ack;
  logic head_nak;
  logic head_rtg;
  logic [1:0][3:0] head_format;
  logic [6:0][7:0] head_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      id_good <= 1'b0;
      head_type <= FLIT_CONTROL;
      head_seq <= 7'd0;
      head_ack <= 7'd0;
      head_nak <= 1'b0;
      head_rtg <= 1'b0;
      head_format <= '0;
      head_credit <= '0;
    end else if (beat_first) begin
      id_good <= in_data[15:0] == EAST_PROTOCOL_ID;
      head_type <= in_data[17:16];
      head_seq <= in_data[24:18];
      head_ack <= in_data[31:25];
      head_nak <= in_data[32];
      head_rtg <= in_data[33];
      head_format <= in_data[45:38];
      head_credit <= in_data[103:48];
    end
  end

  // slot pick
  // beat 0 carries slot 1 in its top 128 bits, beat 1 slots 2 and 3
  logic protocol_beat;
  logic [3:0] format_low;
  logic [3:0] format_high;
  logic low_used;
  logic high_used;
  logic [127:0] slot_low;
  logic [127:0] slot_high;

  assign protocol_beat = in_sof ? in_data[17:16] == FLIT_PROTOCOL : head_type == FLIT_PROTOCOL;
  assign format_low = in_sof ? FMT_EMPTY : head_format[0];
  assign format_high = in_sof ? in_data[37:34] : head_format[1];
  assign slot_low = in_data[127:0];
  assign slot_high = in_sof ? in_data[271:144] : in_data[255:128];
  assign low_used = beat_take & protocol_beat & format_low != FMT_EMPTY;
  assign high_used = beat_take & protocol_beat & format_high != FMT_EMPTY;

  // slot delay, two stages
  logic [1:0] early_valid;
  logic [1:0][3:0] early_format;
  logic [1:0][127:0] early_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_valid <= 2'b00;
    end else begin
      early_valid <= {low_used & high_used, low_used | high_used};
    end
  end

  always_ff @(posedge clk) begin
    early_format[0] <= low_used ? format_low : format_high;
    early_format[1] <= format_high;
    early_data[0] <= low_used ? slot_low : slot_high;
    early_data[1] <= slot_high;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_slot_valid <= 2'b00;
      rx_slot_format <= '0;
      rx_slot_data <= '0;
    end else begin
      rx_slot_valid <= early_valid;
      if (early_valid[0]) begin
        rx_slot_format <= early_format;
        rx_slot_data <= early_data;
      end
    end
  end

  // crc terms
  logic term_valid;
  logic term_first;
  logic term_last;
  logic [15:0] term;
  logic [15:0] first_term;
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

  crc16_beat #(
    .CHECK(1'b1)
  ) u_term (
    .clk   (clk),
    .enable(beat_take),
    .last  (beat_last),
    .data  (in_data),
    .term  (term)
  );

  always_ff @(posedge clk) begin
    if (term_valid & term_first) begin
      first_term <= term;
    end
  end

  assign crc_good = (first_term ^ term) == 16'd0;

  // sequence class, one cycle ahead of the verdict
  logic [6:0] expected;
  logic [6:0] seq_gap;
  logic seq_match;
  logic seq_ahead;

  assign seq_gap = head_seq - expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_match <= 1'b0;
      seq_ahead <= 1'b0;
    end else begin
      seq_match <= seq_gap == 7'd0;
      seq_ahead <= seq_gap != 7'd0 & !seq_gap[6];
    end
  end

  // verdict
  logic flit_done;
  logic flit_bad;
  logic flit_clean;
  logic head_protocol;
  logic accept;
  logic accept_protocol;
  logic out_of_order;

  assign flit_done = (term_valid & term_last) | abort;
  assign flit_bad = abort | !crc_good | !id_good | head_type[1];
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
      expected <= 7'd0;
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
        expected <= expected + 7'd1;
      end
    end
  end

  assign rx_expected = expected;
  assign rx_nak = retry;
  assign rx_rtg = toggle;
  assign in_retry = retry;

  // results
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_flit_end <= 1'b0;
      rx_flit_good <= 1'b0;
      peer_ack_valid <= 1'b0;
      peer_ack <= 7'd0;
      peer_nak <= 1'b0;
      peer_rtg <= 1'b0;
      peer_crd_valid <= 1'b0;
      peer_crd <= '0;
      bad_flit <= 1'b0;
    end else begin
      rx_flit_end <= flit_done & head_protocol;
      rx_flit_good <= accept_protocol;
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
