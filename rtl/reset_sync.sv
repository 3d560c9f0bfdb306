module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_raw,
  output logic [COPIES-1:0] rst
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic [COPIES-1:0] stage4;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // plain flops, active-high output
  always_ff @(posedge clk) begin
    stage3 <= ~stage2;
  end

  // One last stage for each group of units keeps the reset fanout local. The
  // copies are equal, so synthesis must be kept from merging them.
  for (genvar copy = 0; copy < COPIES; copy++) begin : last_stage
    (* keep *)
    always_ff @(posedge clk) begin
      stage4[copy] <= stage3;
    end
  end

  assign rst = stage4;

endmodule
