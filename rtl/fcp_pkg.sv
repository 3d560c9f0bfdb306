package fcp_pkg;

  // channels
  localparam int HDR_CHANNELS = 5;
  localparam int DATA_CHANNELS = 2;
  localparam int CREDIT_FIELDS = HDR_CHANNELS + DATA_CHANNELS;

  localparam int CH_REQ = 0;
  localparam int CH_RSP = 1;
  localparam int CH_DATA_HEAD = 2;
  localparam int CH_REQ_B = 3;
  localparam int CH_DATA_REQ = 4;

  // header bank rows per channel, and the first row of each region
  localparam int BANK_ROWS = 64;
  localparam int ROWS_SMALL = 12;
  localparam int ROWS_DATA_HEAD = 16;

  function automatic int channel_rows(input int channel);
    return (channel == CH_DATA_HEAD) ? ROWS_DATA_HEAD : ROWS_SMALL;
  endfunction

  function automatic int channel_base(input int channel);
    int base;
    base = 0;
    for (int c = 0; c < channel; c++) base += channel_rows(c);
    return base;
  endfunction

  // entries per channel over both banks, and lines per data channel
  function automatic int channel_entries(input int channel);
    return 2 * channel_rows(channel);
  endfunction

  localparam int LINES_PER_CHANNEL = 32;

  // pointer widths: one wrap bit above the index
  localparam int HDR_PTR_W = 5;
  localparam int DAT_PTR_W = 6;

  // slot formats
  localparam logic [3:0] FMT_EMPTY = 4'd0;
  localparam logic [3:0] FMT_DATA0 = 4'd1;
  localparam logic [3:0] FMT_DATA1 = 4'd2;
  localparam logic [3:0] FMT_R0R0 = 4'd3;
  localparam logic [3:0] FMT_R3R3 = 4'd4;
  localparam logic [3:0] FMT_R4R4 = 4'd5;
  localparam logic [3:0] FMT_S1X4 = 4'd6;
  localparam logic [3:0] FMT_S2X4 = 4'd7;
  localparam logic [3:0] FMT_R0S1S1 = 4'd8;
  localparam logic [3:0] FMT_R3S1S1 = 4'd9;
  localparam logic [3:0] FMT_R4S1S1 = 4'd10;
  localparam logic [3:0] FMT_R0S2S2 = 4'd11;
  localparam logic [3:0] FMT_R4S2S2 = 4'd12;
  localparam logic [3:0] FMT_R0R3 = 4'd13;
  localparam logic [3:0] FMT_S1S1S2S2 = 4'd14;
  localparam logic [3:0] FMT_R0R4 = 4'd15;

  // formats with a data quarter or a place for a data head, which can open or carry a line
  localparam logic [15:0] LINE_FORMATS = (16'd1 << FMT_DATA0) | (16'd1 << FMT_DATA1) | (16'd1 << FMT_R4R4)
                                       | (16'd1 << FMT_S2X4) | (16'd1 << FMT_R4S1S1) | (16'd1 << FMT_R0S2S2)
                                       | (16'd1 << FMT_R4S2S2) | (16'd1 << FMT_S1S1S2S2) | (16'd1 << FMT_R0R4);

  // flit types
  localparam logic [1:0] FLIT_CONTROL = 2'd0;
  localparam logic [1:0] FLIT_PROTOCOL = 2'd1;

  // east protocol ID
  localparam logic [15:0] EAST_PROTOCOL_ID = 16'h5AC3;

  // CRC polynomials, MSB first, register preset to all ones
  localparam logic [63:0] CRC64_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [15:0] CRC16_POLY = 16'hF053;

  // link layer
  localparam int WEST_SEQ_W = 6;
  localparam int WEST_WINDOW = 32;
  localparam int EAST_SEQ_W = 7;
  localparam int EAST_WINDOW = 64;
  localparam int WEST_GSLOTS = 14;
  localparam int EAST_GSLOTS = 3;
  localparam int RETRY_HOLDOFF = 16;
  localparam int RETRY_TIMEOUT = 256;
  localparam int ACK_TIMER = 64;

  // registers
  localparam logic [31:0] ID_VALUE = 32'hFC90_0100;

endpackage
