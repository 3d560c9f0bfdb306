`timescale 1ns/1ps

module scan_tb;

  // CHAINS, CHAIN_LENGTH and CHAIN_DOMAIN come from the stitch report
  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int HANDOVER = 4;
  localparam int MARGIN = 64;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  // every bit that enters a chain is seen leaving it at least once
  localparam int CYCLES = 2 * longest_chain() + MARGIN;

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  aegaeon_fcp dut (
    .sw_clk        (1'b0),
    .sw_rst_n      (1'b0),
    .host_link_up  (1'b0),
    .host_rx_valid (1'b0),
    .host_rx_sof   (1'b0),
    .host_rx_data  ('0),
    .host_tx_valid (),
    .host_tx_sof   (),
    .host_tx_data  (),
    .host_tx_ready (1'b0),
    .dev_clk       (1'b0),
    .dev_rst_n     (1'b0),
    .dev_link_up   (1'b0),
    .dev_rx_valid  (1'b0),
    .dev_rx_sof    (1'b0),
    .dev_rx_data   ('0),
    .dev_tx_valid  (),
    .dev_tx_sof    (),
    .dev_tx_data   (),
    .dev_tx_ready  (1'b0),
    .apb_clk       (1'b0),
    .apb_rst_n     (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_pstrb     ('0),
    .apb_pprot     ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // pattern
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] lfsr = 32'h1d87_2b41;

  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // the bit that left a chain after delay cycles, with the inversion it had
  function automatic bit shifted_by(input int chain, input int delay, input bit inverted);
    for (int cycle = delay - 1; cycle < CYCLES; cycle++)
      if (seen[cycle][chain] !== (sent[cycle - delay + 1][chain] ^ inverted)) return 0;
    return 1;
  endfunction

  initial begin
    int failures;
    failures = 0;

    // The controllers clear on a falling scan_mode edge, which the models need as an event, so
    // scan_mode starts high. Shift mode follows with the link clocks held low.
    #1 scan_mode = 1'b0;
    repeat (2) @(posedge scan_clk);
    #1 scan_mode = 1'b1;
    @(posedge scan_clk);
    #1 scan_en = 1'b1;

    // the scan branch opens two falling edges later
    repeat (HANDOVER) @(posedge scan_clk);

    // A bit is applied after a rising edge and taken on the next one. Each output is read at the
    // falling edge, after the rising edge that moved it.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      lfsr = next_state(lfsr);
      sent[cycle] = lfsr[CHAINS-1:0];
      #1 scan_in = sent[cycle];
      @(posedge scan_clk);
      @(negedge scan_clk);
      seen[cycle] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int found;
      bit found_inverted;
      length = CHAIN_LENGTH[chain];
      if (shifted_by(chain, length, length % 2 == 1)) begin
        $display("chain %0d  %-9s length %0d  inversions %0d  PASS", chain, CHAIN_DOMAIN[chain], length, length);
      end else begin
        found = -1;
        found_inverted = 0;
        for (int delay = 1; delay <= CYCLES - MARGIN && found < 0; delay++)
          for (int parity = 0; parity < 2 && found < 0; parity++)
            if (shifted_by(chain, delay, parity[0])) begin
              found = delay;
              found_inverted = parity[0];
            end
        if (found < 0)
          $display("chain %0d  %-9s length %0d  inversions %0d  FAIL, the pattern never appears", chain,
                   CHAIN_DOMAIN[chain], length, length);
        else if (found_inverted)
          $display("chain %0d  %-9s length %0d  inversions %0d  FAIL, the pattern appears inverted after %0d cycles",
                   chain, CHAIN_DOMAIN[chain], length, length, found);
        else
          $display("chain %0d  %-9s length %0d  inversions %0d  FAIL, the pattern appears after %0d cycles",
                   chain, CHAIN_DOMAIN[chain], length, length, found);
        failures++;
      end
    end

    $display("%0d cycles shifted, %0d of %0d chains failed", CYCLES, failures, CHAINS);
    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $fatal(1);
    end
  end

endmodule
