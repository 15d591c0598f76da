module ulc_stream_in
  import ulc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [95:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  input  logic        run,
  input  logic [8:0]  rb_count,
  input  logic        sweep_busy,
  input  logic        half_free,
  input  logic        sample_read_next,

  output logic        beat_valid,
  output logic [95:0] beat_data,
  output logic        beat_high,
  output logic [7:0]  beat_ring_address,
  output logic [3:0]  beat_subcarrier,
  output logic        beat_rb_last,
  output logic [8:0]  beat_rb,
  output logic        beat_symbol_first,
  output logic        beat_slot_first,
  output logic [3:0]  beat_symbol,
  output logic        beat_run,
  output logic        symbol_start,

  output logic        running,
  output logic        run_tag,
  output logic [3:0]  symbol_index,
  output logic        framing_error
);

  // position of the last kept beat
  logic last_rb;
  logic throttle;

  // throttle is set while the next beat is the last one of an RB
  assign s_axis_tready = !reset && !sweep_busy && !sample_read_next && (half_free || !(running && throttle));

  assign symbol_index = beat_symbol;

  // the tag toggles only with a kept beat, so its value is that of the last beat
  assign beat_run = run_tag;

  // next position in a running stream
  logic       next_high;
  logic [3:0] next_subcarrier;
  logic [8:0] next_rb;
  logic [7:0] next_ring_address;
  logic [3:0] next_symbol;
  logic       next_symbol_first;
  logic       next_slot_first;
  logic       next_rb_last;
  logic       next_last_rb;
  logic       next_throttle;

  always_comb begin
    next_high = !beat_high;
    next_subcarrier = beat_subcarrier;
    next_rb = beat_rb;
    next_ring_address = beat_ring_address;
    next_symbol = beat_symbol;
    next_symbol_first = beat_symbol_first;
    next_slot_first = beat_slot_first;
    next_rb_last = 1'b0;
    next_last_rb = last_rb;
    next_throttle = 1'b0;
    if (!beat_high) begin
      next_rb_last = beat_subcarrier == 4'd11;
    end else begin
      next_ring_address = beat_ring_address + 8'd1;
      if (beat_subcarrier != 4'd11) begin
        next_subcarrier = beat_subcarrier + 4'd1;
        next_throttle = beat_subcarrier == 4'd10;
      end else if (!last_rb) begin
        next_subcarrier = 4'd0;
        next_rb = beat_rb + 9'd1;
        next_symbol_first = 1'b0;
        next_slot_first = 1'b0;
        next_last_rb = beat_rb + 9'd2 == rb_count;
      end else begin
        next_subcarrier = 4'd0;
        next_rb = 9'd0;
        next_symbol = beat_symbol + 4'd1;
        next_symbol_first = 1'b1;
        next_slot_first = 1'b0;
        next_last_rb = rb_count == 9'd1;
      end
    end
  end

  // acceptance
  logic keep;
  logic symbol_end;
  logic expect_last;

  assign keep = s_axis_tuser ? run : running;
  assign symbol_end = beat_rb_last && last_rb;
  assign expect_last = !s_axis_tuser && throttle && last_rb;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      symbol_start <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      beat_valid <= s_axis_tready && s_axis_tvalid && keep;
      symbol_start <= s_axis_tready && s_axis_tvalid && keep && (s_axis_tuser || symbol_end);
      framing_error <= s_axis_tready && s_axis_tvalid && keep && s_axis_tlast != expect_last;
    end
  end

  // input register and counters only move while ready
  logic gated_clk;

  ulc_clock_gate u_gate (
    .clk       (clk),
    .enable    (s_axis_tready || reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    beat_data <= s_axis_tdata;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      running <= 1'b0;
      run_tag <= 1'b0;
      beat_high <= 1'b0;
      beat_subcarrier <= 4'd0;
      beat_rb <= 9'd0;
      beat_ring_address <= 8'd0;
      beat_symbol <= 4'd0;
      beat_symbol_first <= 1'b0;
      beat_slot_first <= 1'b0;
      beat_rb_last <= 1'b0;
      last_rb <= 1'b0;
      throttle <= 1'b0;
    end else if (s_axis_tvalid) begin
      if (s_axis_tuser) begin
        running <= run;
      end
      if (s_axis_tuser && run && !running) begin
        run_tag <= !run_tag;
      end
      if (keep && s_axis_tuser) begin
        beat_high <= 1'b0;
        beat_subcarrier <= 4'd0;
        beat_rb <= 9'd0;
        beat_ring_address <= beat_ring_address + 8'd1;
        beat_symbol <= 4'd0;
        beat_symbol_first <= 1'b1;
        beat_slot_first <= 1'b1;
        beat_rb_last <= 1'b0;
        last_rb <= rb_count == 9'd1;
        throttle <= 1'b0;
      end else if (keep) begin
        beat_high <= next_high;
        beat_subcarrier <= next_subcarrier;
        beat_rb <= next_rb;
        beat_ring_address <= next_ring_address;
        beat_symbol <= next_symbol;
        beat_symbol_first <= next_symbol_first;
        beat_slot_first <= next_slot_first;
        beat_rb_last <= next_rb_last;
        last_rb <= next_last_rb;
        throttle <= next_throttle;
      end
    end
  end

endmodule
