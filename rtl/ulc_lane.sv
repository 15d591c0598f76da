module ulc_lane
  import ulc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   shift,
  input  logic         start,
  input  logic [191:0] samples,
  input  logic         half,
  input  logic         first,
  input  logic [3:0]   symbol,
  input  logic         run,
  output logic         ready,
  output logic         weights_done,
  output logic [5:0]   rf_address,
  input  logic [23:0]  rf_data,
  output logic         result_valid,
  output logic [191:0] result_data,
  output logic         result_first,
  output logic [3:0]   result_symbol,
  output logic         result_run,
  input  logic         result_take
);

  localparam int PRODUCT_BITS = 25;

  // radix-4 booth digits as {negative, two, one}
  function automatic logic [17:0] booth_encode(input logic [11:0] value);
    logic [12:0] padded;
    logic [17:0] digits;
    padded = {value, 1'b0};
    for (int j = 0; j < 6; j++) begin
      digits[3*j] = padded[2*j+1] ^ padded[2*j];
      digits[3*j+1] = (padded[2*j+2] & ~padded[2*j+1] & ~padded[2*j])
                    | (~padded[2*j+2] & padded[2*j+1] & padded[2*j]);
      digits[3*j+2] = padded[2*j+2];
    end
    return digits;
  endfunction

  // one partial product row without its +1 for negation, weight 4^j
  function automatic logic [PRODUCT_BITS-1:0] booth_row(
    input logic [1:0]  magnitude,
    input logic        negative,
    input logic [11:0] multiplicand,
    input int          j
  );
    logic [PRODUCT_BITS-1:0] single;
    logic [PRODUCT_BITS-1:0] multiple;
    single = PRODUCT_BITS'(signed'(multiplicand));
    multiple = ({PRODUCT_BITS{magnitude[0]}} & single) | ({PRODUCT_BITS{magnitude[1]}} & (single << 1));
    return (multiple ^ {PRODUCT_BITS{negative}}) << (2 * j);
  endfunction

  // the +1 of the negated rows of both products, added as one row
  function automatic logic [PRODUCT_BITS-1:0] negation_row(
    input logic [5:0] negative_a,
    input logic [5:0] negative_b
  );
    logic [PRODUCT_BITS-1:0] row;
    row = '0;
    for (int j = 0; j < 6; j++) begin
      row[2*j] = negative_a[j] ^ negative_b[j];
      row[2*j+1] = negative_a[j] & negative_b[j];
    end
    return row;
  endfunction

  function automatic logic [2*PRODUCT_BITS-1:0] carry_save(
    input logic [PRODUCT_BITS-1:0] a,
    input logic [PRODUCT_BITS-1:0] b,
    input logic [PRODUCT_BITS-1:0] c
  );
    logic [PRODUCT_BITS-1:0] sum;
    logic [PRODUCT_BITS-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // two rows that add up to xa*wa + xb*wb, or xa*wa - xb*wb when subtract is set
  function automatic logic [2*PRODUCT_BITS-1:0] product_rows(
    input logic [17:0] digits_a,
    input logic [11:0] weight_a,
    input logic [17:0] digits_b,
    input logic [11:0] weight_b,
    input logic        subtract
  );
    logic [PRODUCT_BITS-1:0] rows [13];
    logic [PRODUCT_BITS-1:0] level_1 [9];
    logic [PRODUCT_BITS-1:0] level_2 [6];
    logic [PRODUCT_BITS-1:0] level_3 [4];
    logic [PRODUCT_BITS-1:0] level_4 [2];
    logic [5:0]              negative_a;
    logic [5:0]              negative_b;

    for (int j = 0; j < 6; j++) begin
      negative_a[j] = digits_a[3*j+2];
      negative_b[j] = digits_b[3*j+2] ^ subtract;
      rows[j] = booth_row(digits_a[3*j +: 2], negative_a[j], weight_a, j);
      rows[6+j] = booth_row(digits_b[3*j +: 2], negative_b[j], weight_b, j);
    end
    rows[12] = negation_row(negative_a, negative_b);

    for (int k = 0; k < 4; k++) begin
      {level_1[2*k+1], level_1[2*k]} = carry_save(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    level_1[8] = rows[12];

    for (int k = 0; k < 3; k++) begin
      {level_2[2*k+1], level_2[2*k]} = carry_save(level_1[3*k], level_1[3*k+1], level_1[3*k+2]);
    end

    for (int k = 0; k < 2; k++) begin
      {level_3[2*k+1], level_3[2*k]} = carry_save(level_2[3*k], level_2[3*k+1], level_2[3*k+2]);
    end

    {level_4[1], level_4[0]} = carry_save(level_3[0], level_3[1], level_3[2]);
    return carry_save(level_4[0], level_4[1], level_3[3]);
  endfunction

  function automatic logic [23:0] saturate(input logic [ACC_BITS-1:0] value);
    if (!value[ACC_BITS-1] && (value[ACC_BITS-2:23] != '0)) begin
      return 24'h7fffff;
    end
    if (value[ACC_BITS-1] && (value[ACC_BITS-2:23] != '1)) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  // next subcarrier, held while the lane is busy
  logic       begin_issue;
  logic       lane_free;
  logic       next_write;
  logic       next_valid;
  logic       next_clk;
  logic       next_half;
  logic       next_first;
  logic [3:0] next_symbol;
  logic       next_run;

  assign next_write = start && !lane_free;
  assign begin_issue = lane_free && (start || next_valid);

  ulc_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_write),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_half <= half;
    next_first <= first;
    next_symbol <= symbol;
    next_run <= run;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (next_write) begin
      next_valid <= 1'b1;
    end else if (begin_issue) begin
      next_valid <= 1'b0;
    end
  end

  // The sequencer starts a lane three cycles after it sees ready, so ready only says that the
  // next register is empty and stays high until a start fills it.
  assign ready = !next_valid;

  // two sample registers used in turn
  // Subcarriers begin in the order they start, so both pointers simply toggle. The samples go
  // straight from the buffers into a register, with the choice made on the antenna select side.
  logic         write_slot;
  logic         issue_slot;
  logic [191:0] slot_samples [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_write;
    logic         slot_clk;
    logic [191:0] held;

    assign slot_write = start && (write_slot == 1'(slot));

    ulc_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_write),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held <= samples;
    end

    assign slot_samples[slot] = held;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b0;
      issue_slot <= 1'b1;
    end else begin
      if (start) begin
        write_slot <= !write_slot;
      end
      if (begin_issue) begin
        issue_slot <= !issue_slot;
      end
    end
  end

  // tag capture
  logic       tag_clk;
  logic       tag_first;
  logic [3:0] tag_symbol;
  logic       tag_run;

  ulc_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (begin_issue),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_first <= next_valid ? next_first : first;
    tag_symbol <= next_valid ? next_symbol : symbol;
    tag_run <= next_valid ? next_run : run;
  end

  // weight address, antenna outer and layer inner
  // The register file registers its one-hot read select from rf_address, so the lane hands it
  // the address of the next cycle and keeps its own copy in issue_address.
  logic       issue_valid;
  logic       issue_busy;
  logic [5:0] issue_address;
  logic [2:0] issue_antenna;
  logic [1:0] issue_layer;

  assign issue_antenna = issue_address[4:2];
  assign issue_layer = issue_address[1:0];
  assign issue_busy = issue_valid && (issue_address[4:0] != 5'd31);

  always_comb begin
    if (reset) begin
      rf_address = '0;
    end else if (begin_issue) begin
      rf_address = {next_valid ? next_half : half, 5'd0};
    end else if (issue_busy) begin
      rf_address = {issue_address[5], issue_address[4:0] + 5'd1};
    end else begin
      rf_address = issue_address;
    end
  end

  always_ff @(posedge clk) begin
    issue_address <= rf_address;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else if (begin_issue) begin
      issue_valid <= 1'b1;
    end else if (!issue_busy) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weights_done <= 1'b0;
    end else begin
      weights_done <= issue_valid && !issue_busy;
    end
  end

  // weight read and booth recoding
  logic        operand_clk;
  logic        operand_valid;
  logic [1:0]  operand_layer;
  logic        operand_init;
  logic        operand_last;
  logic [11:0] weight_i;
  logic [11:0] weight_q;
  logic [17:0] digits_i;
  logic [17:0] digits_q;
  logic [23:0] selected;

  assign selected = slot_samples[issue_slot][24*issue_antenna +: 24];

  ulc_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    weight_i <= rf_data[11:0];
    weight_q <= rf_data[23:12];
    digits_i <= booth_encode(selected[11:0]);
    digits_q <= booth_encode(selected[23:12]);
    operand_layer <= issue_layer;
    operand_init <= (issue_antenna == 3'd0);
    operand_last <= (issue_antenna == 3'd7);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
    end
  end

  // partial products, reduced to two rows per component
  logic                    partial_clk;
  logic                    partial_valid;
  logic [1:0]              partial_layer;
  logic                    partial_init;
  logic                    partial_last;
  logic [PRODUCT_BITS-1:0] partial_i [2];
  logic [PRODUCT_BITS-1:0] partial_q [2];

  ulc_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    {partial_i[1], partial_i[0]} <= product_rows(digits_i, weight_i, digits_q, weight_q, 1'b1);
    {partial_q[1], partial_q[0]} <= product_rows(digits_i, weight_q, digits_q, weight_i, 1'b0);
    partial_layer <= operand_layer;
    partial_init <= operand_init;
    partial_last <= operand_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  // final add, and the accumulator that the product will be added to
  logic                    product_clk;
  logic                    product_valid;
  logic [1:0]              product_layer;
  logic                    product_last;
  logic [PRODUCT_BITS-1:0] product_i;
  logic [PRODUCT_BITS-1:0] product_q;
  logic [ACC_BITS-1:0]     addend_i;
  logic [ACC_BITS-1:0]     addend_q;
  logic [ACC_BITS-1:0]     acc_i [4];
  logic [ACC_BITS-1:0]     acc_q [4];
  logic [3:0]              seed_shift;
  logic [3:0]              product_shift;
  logic [ACC_BITS-1:0]     round_bias;

  // the rounding constant 2^(shift-1) seeds the accumulators
  // The shift is taken once per subcarrier, at the seed of layer 0, and kept for the other
  // seeds and the drain, because SHIFT can be written while accepted work still completes.
  assign seed_shift = (partial_init && partial_layer == 2'd0) ? shift : product_shift;
  assign round_bias = (seed_shift == 4'd0) ? '0 : ACC_BITS'(1) << (seed_shift - 4'd1);

  ulc_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  // layers follow each other, so the layer read here is never the one written in this cycle
  always_ff @(posedge product_clk) begin
    product_i <= partial_i[0] + partial_i[1];
    product_q <= partial_q[0] + partial_q[1];
    addend_i <= partial_init ? round_bias : acc_i[partial_layer];
    addend_q <= partial_init ? round_bias : acc_q[partial_layer];
    product_layer <= partial_layer;
    product_last <= partial_last;
    product_shift <= seed_shift;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  // accumulation, one layer per cycle
  logic [ACC_BITS-1:0] next_i;
  logic [ACC_BITS-1:0] next_q;
  logic                finishing;

  assign next_i = addend_i + ACC_BITS'(signed'(product_i));
  assign next_q = addend_q + ACC_BITS'(signed'(product_q));

  for (genvar layer = 0; layer < 4; layer++) begin : g_acc
    logic                acc_write;
    logic                acc_clk;
    logic [ACC_BITS-1:0] sum_i;
    logic [ACC_BITS-1:0] sum_q;

    assign acc_write = product_valid && (product_layer == layer);

    ulc_clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (acc_write),
      .scan_en   (scan_en),
      .gated_clk (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      sum_i <= next_i;
      sum_q <= next_q;
    end

    assign acc_i[layer] = sum_i;
    assign acc_q[layer] = sum_q;
  end

  // layer 0 is final once antenna 7 is added to it
  assign finishing = product_valid && product_last && (product_layer == 2'd0);

  // finished sums wait here until the output register is free
  logic       pending;
  logic       pending_first;
  logic [3:0] pending_symbol;
  logic       pending_run;
  logic [3:0] pending_shift;
  logic       drain_start;
  logic       drain_active;
  logic [1:0] drain_layer;
  logic [1:0] read_layer;
  logic       output_busy;
  logic       round_valid;

  assign output_busy = result_valid || drain_active || round_valid;
  assign drain_start = pending && !output_busy;
  assign read_layer = drain_active ? drain_layer : 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (finishing) begin
      pending <= 1'b1;
    end else if (drain_start) begin
      pending <= 1'b0;
    end
  end

  // the next subcarrier may overwrite the tags while the sums still wait
  always_ff @(posedge clk) begin
    if (finishing) begin
      pending_first <= tag_first;
      pending_symbol <= tag_symbol;
      pending_run <= tag_run;
      pending_shift <= product_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      drain_layer <= '0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
      drain_layer <= 2'd1;
    end else if (drain_active) begin
      drain_active <= (drain_layer != 2'd3);
      drain_layer <= drain_layer + 2'd1;
    end
  end

  // a new subcarrier first writes accumulator l four cycles after it begins, so it may begin
  // while the previous sums are being drained, or when their drain is due in the next cycle
  assign lane_free = !issue_busy && !((pending || finishing) && output_busy);

  // shift, with the rounding constant already in the sums
  // the next subcarrier finishes long after this drain, so pending_shift holds through it
  logic                round_clk;
  logic [1:0]          round_layer;
  logic [ACC_BITS-1:0] round_i;
  logic [ACC_BITS-1:0] round_q;

  ulc_clock_gate u_round_gate (
    .clk       (clk),
    .enable    (drain_start || drain_active),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_i <= $signed(acc_i[read_layer]) >>> pending_shift;
    round_q <= $signed(acc_q[read_layer]) >>> pending_shift;
    round_layer <= read_layer;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= drain_start || drain_active;
    end
  end

  // output register, one layer per cycle
  for (genvar layer = 0; layer < 4; layer++) begin : g_out
    logic        out_write;
    logic        out_clk;
    logic [23:0] out_i;
    logic [23:0] out_q;

    assign out_write = round_valid && (round_layer == layer);

    ulc_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (out_write),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_i <= saturate(round_i);
      out_q <= saturate(round_q);
    end

    assign result_data[48*layer +: 48] = {out_q, out_i};
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      result_first <= pending_first;
      result_symbol <= pending_symbol;
      result_run <= pending_run;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else if (round_valid && (round_layer == 2'd3)) begin
      result_valid <= 1'b1;
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

  // handshake checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!start || ready);
      assert (next_valid == (write_slot == issue_slot));
      assert (!result_take || result_valid);
    end
  end

endmodule
