module ulc_scaler
  import ulc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         scale_valid,
  output logic         scale_take,
  input  logic [39:0]  scale_scores,
  input  logic [8:0]   scale_rb,
  input  logic         scale_slot_first,
  input  logic         scale_half,
  output logic         scale_done,

  input  logic         swap_arm,
  output logic         active_buffer,
  output logic         swap_armed,

  input  logic         weight_request,
  input  logic         weight_write,
  input  logic [7:0]   weight_row,
  input  logic [383:0] weight_stage,
  output logic         weight_done,
  output logic [383:0] weight_read_data,

  output logic         bank_enable,
  output logic         bank_write,
  output logic [7:0]   bank_address,
  output logic [383:0] bank_write_data,
  input  logic [383:0] bank_read_data,

  output logic         rf_write,
  output logic [1:0]   rf_write_row,
  output logic [383:0] rf_write_data
);

  // Sixteen multipliers scale half a row per cycle. Phase k is high k+1 cycles
  // after the take, with bank reads in phases 1 and 3, scaling in 3 to 6 and
  // register file writes in 5 and 7.
  localparam int PHASES = 8;
  localparam int UNITS = 16;

  logic              busy;
  logic [PHASES-1:0] phase;
  logic              swap;
  logic              scale_low;
  logic              scale_high;

  assign scale_take = scale_valid && !busy;
  assign swap = scale_take && scale_slot_first && swap_armed;
  assign scale_low = phase[3] || phase[5];
  assign scale_high = phase[4] || phase[6];
  assign scale_done = phase[7];

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      phase <= '0;
      active_buffer <= 1'b0;
      swap_armed <= 1'b0;
    end else begin
      phase <= {phase[PHASES-2:0], scale_take};
      if (scale_take) begin
        busy <= 1'b1;
      end else if (scale_done) begin
        busy <= 1'b0;
      end
      if (swap) begin
        active_buffer <= !active_buffer;
        swap_armed <= 1'b0;
      end else if (swap_arm) begin
        swap_armed <= 1'b1;
      end
    end
  end

  // entry taken from the queue
  logic        take_gated_clk;
  logic [8:0]  rb;
  logic        half;

  ulc_clock_gate u_take_gate (
    .clk       (clk),
    .enable    (scale_take),
    .scan_en   (scan_en),
    .gated_clk (take_gated_clk)
  );

  always_ff @(posedge take_gated_clk) begin
    rb <= scale_rb;
    half <= scale_half;
  end

  // scores of two antennas per scaling cycle, shifted along after each
  logic        score_gated_clk;
  logic [39:0] scores;

  ulc_clock_gate u_score_gate (
    .clk       (clk),
    .enable    (scale_take || scale_low || scale_high),
    .scan_en   (scan_en),
    .gated_clk (score_gated_clk)
  );

  always_ff @(posedge score_gated_clk) begin
    if (scale_take) begin
      scores <= scale_scores;
    end else begin
      scores <= {10'd0, scores[39:10]};
    end
  end

  // weight bank port, one access per cycle, chosen a cycle ahead
  // Host accesses wait while an RB uses the row register.
  logic [5:0] bundle;
  logic       host_issue;
  logic       host_busy;
  logic       host_access;
  logic       host_access_write;
  logic       host_capture;
  logic       read_capture;

  assign bundle = 6'(rb / 9'(BUNDLE_RBS));
  assign host_issue = weight_request && !host_busy && phase[5:0] == 6'd0;
  assign bank_write_data = weight_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
      host_busy <= 1'b0;
      host_access <= 1'b0;
      host_access_write <= 1'b0;
      host_capture <= 1'b0;
      read_capture <= 1'b0;
      weight_done <= 1'b0;
    end else begin
      bank_enable <= phase[0] || phase[2] || host_issue;
      bank_write <= host_issue && weight_write;
      host_access <= host_issue;
      host_access_write <= weight_write;
      host_capture <= host_access && !host_access_write;
      read_capture <= bank_enable && !bank_write;
      weight_done <= (host_access && host_access_write) || host_capture;
      if (host_issue) begin
        host_busy <= 1'b1;
      end else if (weight_done) begin
        host_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      bank_address <= {active_buffer, bundle, 1'b0};
    end else if (phase[2]) begin
      bank_address <= {bank_address[7:1], 1'b1};
    end else if (host_issue) begin
      bank_address <= weight_row;
    end
  end

  // row read register, shared with host reads
  // The high half moves down once the low half is scaled, so the multipliers
  // always take bits 191:0 and need no input mux.
  logic         row_low_gated_clk;
  logic         row_high_gated_clk;
  logic [191:0] row_low;
  logic [191:0] row_high;

  ulc_clock_gate u_row_low_gate (
    .clk       (clk),
    .enable    (read_capture || scale_low),
    .scan_en   (scan_en),
    .gated_clk (row_low_gated_clk)
  );

  ulc_clock_gate u_row_high_gate (
    .clk       (clk),
    .enable    (read_capture),
    .scan_en   (scan_en),
    .gated_clk (row_high_gated_clk)
  );

  always_ff @(posedge row_low_gated_clk) begin
    if (read_capture) begin
      row_low <= bank_read_data[191:0];
    end else begin
      row_low <= row_high;
    end
  end

  always_ff @(posedge row_high_gated_clk) begin
    row_high <= bank_read_data[383:192];
  end

  assign weight_read_data = {row_high, row_low};

  // scaling
  // (w S + 8 - sign(w)) >>> 4 rounds half away from zero for 0 <= S <= 16. The
  // quotient and the carry into bit 4 are registered apart, and the increment
  // follows in the write cycle.
  logic [12*UNITS-1:0] quotient_next;
  logic [UNITS-1:0]    carry_next;

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      logic signed [11:0] weight;
      logic [4:0]         score;
      logic signed [15:0] product;
      weight = row_low[12*unit +: 12];
      score = scores[5*(unit/8) +: 5];
      if (score[4]) begin
        product = 16'(weight) <<< 4;
      end else begin
        product = 16'(weight) * $signed({12'd0, score[3:0]});
      end
      quotient_next[12*unit +: 12] = product[15:4];
      carry_next[unit] = product[3] && (!weight[11] || product[2:0] != 3'd0);
    end
  end

  logic                product_gated_clk;
  logic [12*UNITS-1:0] quotient;
  logic [UNITS-1:0]    carry;

  ulc_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (scale_low || scale_high),
    .scan_en   (scan_en),
    .gated_clk (product_gated_clk)
  );

  always_ff @(posedge product_gated_clk) begin
    quotient <= quotient_next;
    carry <= carry_next;
  end

  logic [12*UNITS-1:0] rounded;

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      rounded[12*unit +: 12] = quotient[12*unit +: 12] + 12'(carry[unit]);
    end
  end

  // low half of a row, held until the high half is scaled
  logic                low_gated_clk;
  logic [12*UNITS-1:0] low_half;

  ulc_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (scale_high),
    .scan_en   (scan_en),
    .gated_clk (low_gated_clk)
  );

  always_ff @(posedge low_gated_clk) begin
    low_half <= rounded;
  end

  // register file row writes
  assign rf_write = phase[5] || phase[7];
  assign rf_write_row = {half, phase[7]};
  assign rf_write_data = {rounded, low_half};

  always_ff @(posedge clk) begin
    if (!reset && scale_take) begin
      assert (!busy);
    end
    if (!reset && phase[2]) begin
      assert (scores[4:0] <= 5'd16 && scores[9:5] <= 5'd16 && scores[14:10] <= 5'd16 && scores[19:15] <= 5'd16);
      assert (scores[24:20] <= 5'd16 && scores[29:25] <= 5'd16 && scores[34:30] <= 5'd16 && scores[39:35] <= 5'd16);
    end
  end

endmodule
