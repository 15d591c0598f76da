`timescale 1ps/1ps

module xcheck_tb;

  localparam integer CLK_HIGH = 444;
  localparam integer CLK_LOW = 445;
  localparam integer HCLK_HALF = 1000;
  localparam integer RESET_LENGTH = 40000;
  localparam integer CLK_CYCLES = 600;
  localparam integer OUTPUTS = 7;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b1;
  reg hresetn = 1'b1;

  wire s_axis_tready;
  wire [191:0] psum_out_data;
  wire psum_out_valid;
  wire psum_out_first;
  wire [3:0] psum_out_symbol;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  wire [7:0] scan_out;

  ulc_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (96'd0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (1'b0),
    .s_axis_tuser    (1'b0),
    .psum_in_data    (192'd0),
    .psum_in_valid   (1'b0),
    .psum_in_first   (1'b0),
    .psum_in_symbol  (4'd0),
    .psum_out_data   (psum_out_data),
    .psum_out_valid  (psum_out_valid),
    .psum_out_first  (psum_out_first),
    .psum_out_symbol (psum_out_symbol),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (1'b0),
    .haddr           (16'd0),
    .htrans          (2'd0),
    .hwrite          (1'b0),
    .hsize           (3'd2),
    .hwdata          (32'd0),
    .hready          (1'b1),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  always #HCLK_HALF hclk = !hclk;

  // control outputs, sampled at the falling edge of their own clock
  reg [8*16-1:0] names [0:OUTPUTS-1];
  integer samples [0:OUTPUTS-1];
  integer unknown [0:OUTPUTS-1];
  integer first_unknown [0:OUTPUTS-1];
  reg checking = 1'b0;
  reg valid_with_unknown_first = 1'b0;
  integer released_at;
  integer ready_cycle = -1;
  integer clk_cycles = 0;
  integer index;
  integer failed;

  task sample(input integer output_index, input known);
    begin
      samples[output_index] = samples[output_index] + 1;
      if (!known) begin
        if (unknown[output_index] == 0) first_unknown[output_index] = $time - released_at;
        unknown[output_index] = unknown[output_index] + 1;
      end
    end
  endtask

  function is_known(input [7:0] value);
    is_known = ^value !== 1'bx;
  endfunction

  always @(negedge clk) if (checking) begin
    clk_cycles = clk_cycles + 1;
    sample(0, is_known(s_axis_tready));
    sample(1, is_known(psum_out_valid));
    sample(2, is_known(psum_out_first));
    sample(6, is_known(scan_out));
    if (ready_cycle < 0 && s_axis_tready === 1'b1) ready_cycle = clk_cycles;
    if (psum_out_valid !== 1'b0 && ^psum_out_first === 1'bx) valid_with_unknown_first = 1'b1;
  end

  always @(negedge hclk) if (checking) begin
    sample(3, is_known(hreadyout));
    sample(4, is_known(hresp));
    sample(5, is_known(irq));
  end

  initial begin
    names[0] = "s_axis_tready";
    names[1] = "psum_out_valid";
    names[2] = "psum_out_first";
    names[3] = "hreadyout";
    names[4] = "hresp";
    names[5] = "irq";
    names[6] = "scan_out";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1;
    end

    // Each reset is asserted for exactly the shortest length with every flop still unknown.
    // rst_n falls before the first clk edge and rises between clk edges, hresetn falls and rises
    // just after hclk rising edges as the fabric drives it.
    #100;
    rst_n = 1'b0;
    #(HCLK_HALF);
    hresetn = 1'b0;
    #(RESET_LENGTH - HCLK_HALF);
    rst_n = 1'b1;
    #(HCLK_HALF);
    hresetn = 1'b1;
    released_at = $time;
    checking = 1'b1;

    wait (clk_cycles == CLK_CYCLES);
    checking = 1'b0;

    failed = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (samples[index] == 0) begin
        $display("%0s: FAIL, never sampled", names[index]);
        failed = failed + 1;
      end else if (unknown[index]) begin
        $display("%0s: FAIL, unknown in %0d of %0d samples, first %0d ps after the release",
                 names[index], unknown[index], samples[index], first_unknown[index]);
        failed = failed + 1;
      end else begin
        $display("%0s: known in all %0d samples, PASS", names[index], samples[index]);
      end
    end
    if (unknown[2] && !valid_with_unknown_first)
      $display("note: psum_out_first was unknown only while psum_out_valid was 0");
    if (ready_cycle < 0)
      $display("note: s_axis_tready stayed low for %0d clk cycles", CLK_CYCLES);
    else
      $display("note: s_axis_tready rose in clk cycle %0d after the release", ready_cycle);
    $display("note: data outputs at the end: psum_out_data %0s, psum_out_symbol %0s, hrdata %0s",
             ^psum_out_data === 1'bx ? "unknown" : "known",
             ^psum_out_symbol === 1'bx ? "unknown" : "known",
             ^hrdata === 1'bx ? "unknown" : "known");

    $display("xcheck %0s (%0d clk cycles after both resets)", failed ? "FAIL" : "PASS", CLK_CYCLES);
    $finish;
  end

endmodule
