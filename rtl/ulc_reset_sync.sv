module ulc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic first;
  logic second;

  // the only asynchronous clear of the design; synthesis maps these to DFFASRHQNx1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // scan drives the reset directly in test mode
  assign reset = test_mode ? !rst_n : !second;

endmodule
