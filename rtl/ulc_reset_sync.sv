module ulc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic first_n;
  logic second_d;
  logic second_n;

  // qn of each stage is high while rst_n is low
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .QN     (first_n),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  assign second_d = ~first_n;

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .QN     (second_n),
    .D      (second_d),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  // scan drives the reset pin directly in test mode
  assign reset = test_mode ? ~rst_n : second_n;

endmodule
