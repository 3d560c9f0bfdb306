module e2w_credit
  import fcp_pkg::*;
#(
  parameter int BALANCE_LIMIT = 24
) (
  input  logic dev_clk,
  input  logic sw_clk,
  input  logic dev_rst_n,
  input  logic sw_rst_n,

  // Slots are left free, because the device peer can put anything in an
  // accepted flit and the receiver only paces them.
  input  logic [1:0] rx_slot_valid,
  input  logic [1:0][3:0] rx_slot_format,
  input  logic [1:0][127:0] rx_slot_data,
  input  logic rx_flit_end,
  input  logic rx_flit_good,

  // crd_take (dev_tx) and the packers' drained flags are left free as well
  input  logic crd_take,
  input  logic dev_drained,
  input  logic sw_drained,

  // reader choices, one step per pointer
  input  logic [1:0][4:0] head_step,
  input  logic [1:0] line_step
);

  // resets and handshake as in aegaeon_fcp
  localparam int RESET_COPIES = 7;
  localparam int UNPACK_COPY = 2;
  localparam int QUEUE_WRITE_COPY = 3;
  localparam int QUEUE_READ_COPY = 4;

  logic [RESET_COPIES-1:0] sw_rst;
  logic [RESET_COPIES-1:0] dev_rst;
  logic sw_hold_flag;
  logic sw_ack;
  logic sw_ptr_clear;
  logic sw_drain;
  logic sw_init_credit;
  logic [RESET_COPIES-1:0] sw_in_reset;
  logic dev_hold_flag;
  logic dev_ack;
  logic dev_ptr_clear;
  logic dev_drain;
  logic dev_init_credit;
  logic [RESET_COPIES-1:0] dev_in_reset;

  reset_sync #(.COPIES(RESET_COPIES)) u_sw_reset_sync (.clk(sw_clk), .rst_n_raw(sw_rst_n), .rst(sw_rst));
  reset_sync #(.COPIES(RESET_COPIES)) u_dev_reset_sync (.clk(dev_clk), .rst_n_raw(dev_rst_n), .rst(dev_rst));

  reset_handshake #(.COPIES(RESET_COPIES)) u_sw_handshake (
    .clk(sw_clk), .rst(sw_rst[0]), .peer_hold_raw(dev_hold_flag), .peer_ack_raw(dev_ack),
    .hold_flag(sw_hold_flag), .ack(sw_ack), .ptr_clear(sw_ptr_clear), .drain(sw_drain),
    .drained(sw_drained), .init_credit(sw_init_credit), .in_reset(sw_in_reset)
  );

  reset_handshake #(.COPIES(RESET_COPIES)) u_dev_handshake (
    .clk(dev_clk), .rst(dev_rst[0]), .peer_hold_raw(sw_hold_flag), .peer_ack_raw(sw_ack),
    .hold_flag(dev_hold_flag), .ack(dev_ack), .ptr_clear(dev_ptr_clear), .drain(dev_drain),
    .drained(dev_drained), .init_credit(dev_init_credit), .in_reset(dev_in_reset)
  );

  logic [RESET_COPIES-1:0] sw_logic_rst;
  logic [RESET_COPIES-1:0] dev_logic_rst;

  assign sw_logic_rst = sw_rst | sw_in_reset;
  assign dev_logic_rst = dev_rst | dev_in_reset;

  // unpacker and queue of the device to host path
  logic [1:0] hdr_wr_en;
  logic [1:0][5:0] hdr_wr_row;
  logic [1:0][127:0] hdr_wr_data;
  logic dat_wr_en;
  logic [6:0] dat_wr_row;
  logic [255:0] dat_wr_data;
  logic [1:0][4:0][4:0] wr_hdr_wptr;
  logic [1:0][5:0] wr_dat_wptr;
  logic [1:0][4:0][4:0] wr_hdr_rptr;
  logic [1:0][5:0] wr_dat_rptr;
  logic [6:0][3:0] drop_credit;
  logic [6:0][7:0] crd_ret;
  logic crd_err;

  msg_unpack u_unpack (
    .clk(dev_clk), .rst(dev_logic_rst[UNPACK_COPY]),
    .rx_slot_valid, .rx_slot_format, .rx_slot_data, .rx_flit_end, .rx_flit_good,
    .hdr_wr_en, .hdr_wr_row, .hdr_wr_data, .dat_wr_en, .dat_wr_row, .dat_wr_data,
    .hdr_wptr(wr_hdr_wptr), .dat_wptr(wr_dat_wptr), .hdr_rptr(wr_hdr_rptr), .dat_rptr(wr_dat_rptr),
    .ptr_clear(dev_ptr_clear), .drain(dev_drain), .crd_take, .crd_ret,
    .drop_credit, .crd_err
  );

  logic [1:0][4:0][4:0] rd_hdr_rptr;
  logic [1:0][5:0] rd_dat_rptr;
  logic [1:0][4:0][4:0] rd_hdr_wptr;
  logic [1:0][5:0] rd_dat_wptr;

  msg_queue u_queue (
    .wr_clk(dev_clk), .wr_rst(dev_logic_rst[QUEUE_WRITE_COPY]),
    .rd_clk(sw_clk), .rd_rst(sw_logic_rst[QUEUE_READ_COPY]),
    .hdr_wr_en, .hdr_wr_row, .hdr_wr_data, .dat_wr_en, .dat_wr_row, .dat_wr_data,
    .wr_hdr_wptr, .wr_dat_wptr, .wr_hdr_rptr, .wr_dat_rptr,
    .wr_ptr_clear(dev_ptr_clear), .wr_drain(dev_drain), .wr_init_credit(dev_init_credit),
    .wr_drop_credit(drop_credit), .crd_ret, .crd_take,
    .hdr_rd_en('0), .hdr_rd_row('0), .hdr_rd_data(), .dat_rd_en(1'b0), .dat_rd_row('0), .dat_rd_data(),
    .rd_hdr_rptr, .rd_dat_rptr, .rd_hdr_wptr, .rd_dat_wptr,
    .rd_ptr_clear(sw_ptr_clear), .scan_en(1'b0)
  );

  // reader
  // The packer moves each read pointer by at most one entry or line per
  // cycle, over entries that the write pointer it has synchronized covers,
  // and clears them with ptr_clear (msg_pack_window, msg_pack_rows). Here the
  // steps are free within those limits, and the data read is not modelled.
  for (genvar b = 0; b < 2; b++) begin : head_reader
    for (genvar c = 0; c < HDR_CHANNELS; c++) begin : channel
      localparam int MODULUS = channel_entries(c);

      always_ff @(posedge sw_clk) begin
        if (sw_ptr_clear) begin
          rd_hdr_rptr[b][c] <= '0;
        end else if (!sw_logic_rst[QUEUE_READ_COPY] && head_step[b][c] && rd_hdr_rptr[b][c] != rd_hdr_wptr[b][c]) begin
          rd_hdr_rptr[b][c] <= (rd_hdr_rptr[b][c] == 5'(MODULUS - 1)) ? '0 : rd_hdr_rptr[b][c] + 5'd1;
        end
      end
    end
  end

  for (genvar d = 0; d < DATA_CHANNELS; d++) begin : line_reader
    always_ff @(posedge sw_clk) begin
      if (sw_ptr_clear) begin
        rd_dat_rptr[d] <= '0;
      end else if (!sw_logic_rst[QUEUE_READ_COPY] && line_step[d] && rd_dat_rptr[d] != rd_dat_wptr[d]) begin
        rd_dat_rptr[d] <= rd_dat_rptr[d] + 6'd1;
      end
    end
  end

`ifdef FORMAL
  // clocks
  // sw_clk (0.8889 ns) is the faster clock but not twice as fast as dev_clk
  // (1.0 ns), so neither clock rises three times between two edges of the
  // other.
  (* gclk *) logic formal_clock;
  logic [1:0] sw_edges = '0;
  logic [1:0] dev_edges = '0;
  logic sw_last = 1'b0;
  logic dev_last = 1'b0;
  logic sw_rise;
  logic dev_rise;

  assign sw_rise = !sw_last && sw_clk;
  assign dev_rise = !dev_last && dev_clk;

  always_ff @(posedge formal_clock) begin
    sw_last <= sw_clk;
    dev_last <= dev_clk;
    if (dev_rise) begin
      sw_edges <= 2'(sw_rise);
    end else if (sw_rise) begin
      sw_edges <= sw_edges + 2'd1;
    end
    if (sw_rise) begin
      dev_edges <= 2'(dev_rise);
    end else if (dev_rise) begin
      dev_edges <= dev_edges + 2'd1;
    end
  end

  always_comb begin
    assume (!(sw_rise && sw_edges == 2'd2));
    assume (!(dev_rise && dev_edges == 2'd2));
  end

  // power-on
  // Both reset pins are low together at power-on, for longer than the
  // handshakes take to clear the pointers (16 steps are 8 cycles of each
  // clock). Registers start with any value, so nothing is checked before.
  localparam int POWER_STEPS = 16;

  logic [5:0] power_count = '0;
  logic started;

  assign started = power_count == 6'(POWER_STEPS);

  always_ff @(posedge formal_clock) begin
    if (!started) begin
      power_count <= power_count + 6'd1;
    end
  end

  // both clocks run through the power-on reset
  always_comb begin
    if (!started) begin
      assume (!dev_rst_n && !sw_rst_n);
      assume (dev_clk == power_count[0] && sw_clk == power_count[0]);
    end
  end

  // short traces
  // The negative checks fix every input but the reset pins to one plain
  // course, which keeps their traces short. Such a trace is one of the
  // unconstrained unit's traces too. The host side leaves reset first so
  // that the device side goes straight to run.
`ifdef SHORT_TRACE
  logic phase = 1'b0;
  logic [6:0] step_count = '0;

  always_ff @(posedge formal_clock) begin
    phase <= !phase;
    if (step_count != 7'd127) begin
      step_count <= step_count + 7'd1;
    end
  end

  always_comb begin
    assume (dev_clk == phase && sw_clk == phase);
    assume (sw_rst_n == (step_count >= 7'(POWER_STEPS)));
    assume (dev_rst_n == (step_count >= 7'(POWER_STEPS + 8)));
    assume (rx_slot_valid == '0 && !rx_flit_end && crd_take);
    assume (dev_drained && sw_drained && head_step == '0 && line_step == '0);
  end
`endif

  // claims
`ifdef CHECK_BALANCE
  // header 0 balance within its capacity
  always_comb begin
    assert (!started || u_unpack.balance[0].committed <= 8'(BALANCE_LIMIT));
  end
`endif

`ifdef CHECK_OVERRUN
  // an entry overrun only with a credit overrun
  always_comb begin
    assert (!started || !(|u_unpack.channel_overrun) || u_unpack.over || u_unpack.overran || |u_unpack.line_overrun);
  end
`endif
`endif

endmodule
