`timescale 1ps/1ps

module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam integer DEPTH = 16384;
  localparam integer PERIOD = 10000;
  localparam integer COMPARED = 256;
  localparam integer SINGLE_CLOCK_STEPS = 64;
  localparam integer SPREAD = 3;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  wire s_axis_tready;
  wire [191:0] psum_out_data;
  wire psum_out_valid;
  wire psum_out_first;
  wire [3:0] psum_out_symbol;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;

  ulc_slice dut (
    .clk             (clk),
    .rst_n           (1'b1),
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
    .hresetn         (1'b1),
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
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // per chain state
  reg history [0:CHAINS*DEPTH-1];
  reg [31:0] lfsr [0:CHAINS-1];
  integer pulses [0:CHAINS-1];
  integer length [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_miss [0:CHAINS-1];
  integer early [0:CHAINS-1];

  integer chain;
  integer steps;
  integer limit;
  integer flops;
  integer total;
  integer shortest;
  integer longest;
  integer failed;
  reg expected;
  reg sampled;

  function on_hclk(input integer index);
    on_hclk = index == CHAINS - 1;
  endfunction

  function all_measured(input integer dummy);
    integer index;
    begin
      all_measured = 1;
      for (index = 0; index < CHAINS; index = index + 1)
        if (length[index] < 0 || compared[index] < COMPARED)
          all_measured = 0;
    end
  endfunction

  // One step samples every scan_out, then drives the next bit and pulses the selected clocks.
  // A chain whose clock stays low in a step must hold its output, which the expected value
  // covers because the chain's pulse count does not advance.
  task step(input clk_on, input hclk_on);
    integer index;
    reg pulsed;
    begin
      for (index = 0; index < CHAINS; index = index + 1) begin
        sampled = scan_out[index];
        if (length[index] < 0) begin
          if (sampled !== 1'bx && sampled !== 1'bz) begin
            if (pulses[index] == 0) early[index] = 1;
            length[index] = pulses[index];
          end
        end
        if (length[index] >= 0) begin
          expected = history[index*DEPTH + pulses[index] - length[index]] ^ length[index][0];
          compared[index] = compared[index] + 1;
          if (sampled !== expected) begin
            if (mismatches[index] == 0) first_miss[index] = pulses[index];
            mismatches[index] = mismatches[index] + 1;
          end
        end

        lfsr[index] = {lfsr[index][30:0], lfsr[index][31] ^ lfsr[index][21] ^ lfsr[index][1] ^ lfsr[index][0]};
        if (lfsr[index][2:0] == 3'd0) scan_in[index] = !scan_in[index];
        pulsed = on_hclk(index) ? hclk_on : clk_on;
        if (pulsed) begin
          if (pulses[index] < DEPTH) history[index*DEPTH + pulses[index]] = scan_in[index];
          pulses[index] = pulses[index] + 1;
        end
      end

      #(PERIOD/4);
      clk = clk_on;
      hclk = hclk_on;
      #(PERIOD/2);
      clk = 1'b0;
      hclk = 1'b0;
      #(PERIOD/4);
      steps = steps + 1;
    end
  endtask

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("scan shift FAIL: no +flops=<scan flop count>");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      pulses[chain] = 0;
      length[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
      early[chain] = 0;
    end
    steps = 0;

    // both clocks until every chain has shown its length and a stretch of pattern
    limit = flops + COMPARED + 1;
    if (limit > DEPTH - 4*SINGLE_CLOCK_STEPS) limit = DEPTH - 4*SINGLE_CLOCK_STEPS;
    while (!all_measured(0) && steps < limit)
      step(1'b1, 1'b1);

    // one clock at a time, to place each chain in its domain
    repeat (SINGLE_CLOCK_STEPS) step(1'b1, 1'b0);
    repeat (SINGLE_CLOCK_STEPS) step(1'b0, 1'b1);
    step(1'b1, 1'b1);

    // report
    failed = 0;
    total = 0;
    shortest = DEPTH;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 0) begin
        $display("chain %0d %0s: FAIL, scan_out still unknown after %0d shifts",
                 chain, on_hclk(chain) ? "hclk" : "clk", pulses[chain]);
        failed = failed + 1;
      end else if (early[chain] || length[chain] == 0) begin
        $display("chain %0d %0s: FAIL, scan_out known before the first shift", chain, on_hclk(chain) ? "hclk" : "clk");
        failed = failed + 1;
      end else begin
        total = total + length[chain];
        if (!on_hclk(chain) && length[chain] < shortest) shortest = length[chain];
        if (!on_hclk(chain) && length[chain] > longest) longest = length[chain];
        $display("chain %0d %0s: length %0d, %0s, %0d bits compared, %0d mismatches, %0s",
                 chain, on_hclk(chain) ? "hclk" : "clk", length[chain],
                 length[chain][0] ? "inverted" : "not inverted", compared[chain], mismatches[chain],
                 mismatches[chain] ? "FAIL" : "PASS");
        if (mismatches[chain]) begin
          $display("chain %0d: first mismatch after %0d shifts", chain, first_miss[chain]);
          failed = failed + 1;
        end
      end
    end

    if (total != flops) begin
      $display("chains: FAIL, lengths add up to %0d, the netlist has %0d scan flops", total, flops);
      failed = failed + 1;
    end else begin
      $display("chains: lengths add up to %0d, the netlist has %0d scan flops", total, flops);
    end
    if (longest - shortest > SPREAD) begin
      $display("chains: FAIL, clk chains range from %0d to %0d flops, more than %0d apart", shortest, longest, SPREAD);
      failed = failed + 1;
    end else begin
      $display("chains: clk chains range from %0d to %0d flops", shortest, longest);
    end

    $display("scan shift %0s (%0d shifts)", failed ? "FAIL" : "PASS", steps);
    $finish;
  end

endmodule
