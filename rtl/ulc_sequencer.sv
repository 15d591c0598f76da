module ulc_sequencer
  import ulc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic        beat_rb_last,
  output logic        half_free,

  input  logic        score_valid,
  input  logic [39:0] score_values,
  input  logic [8:0]  score_rb,
  input  logic        score_symbol_first,
  input  logic        score_slot_first,
  input  logic [3:0]  score_symbol,
  input  logic        score_run,
  input  logic [7:0]  score_ring_base,

  output logic        scale_valid,
  input  logic        scale_take,
  output logic [39:0] scale_scores,
  output logic [8:0]  scale_rb,
  output logic        scale_slot_first,
  output logic        scale_half,
  input  logic        scale_done,

  output logic        sample_read_next,
  output logic        sample_read,
  output logic [7:0]  sample_read_address,
  output logic        lane_start [LANES],
  output logic        lane_half,
  output logic        lane_first,
  output logic [3:0]  lane_symbol,
  output logic        lane_run,
  input  logic        lane_ready [LANES],
  input  logic        lane_weights_done [LANES]
);

  localparam int DEPTH = 4;
  localparam int LANE_BITS = $clog2(LANES);

  // register file halves
  logic       claim;
  logic       claim_half;
  logic       claimed_half;
  logic [1:0] half_busy;
  logic       release_half;
  logic [3:0] release_count;
  logic [1:0] half_busy_next;
  logic       claim_half_next;
  logic       release_half_next;
  logic [3:0] release_count_next;

  assign claim = beat_valid && beat_rb_last;

  // weights_done pulses are counted in RB order, 12 to an RB
  always_comb begin
    logic [5:0] total;
    total = 6'(release_count);
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + 6'(lane_weights_done[lane]);
    end
    half_busy_next = half_busy;
    claim_half_next = claim_half;
    release_half_next = release_half;
    release_count_next = total[3:0];
    if (total >= 6'(SUBCARRIERS_PER_RB)) begin
      half_busy_next[release_half] = 1'b0;
      release_half_next = !release_half;
      release_count_next = 4'(total - 6'(SUBCARRIERS_PER_RB));
    end
    if (claim) begin
      half_busy_next[claim_half] = 1'b1;
      claim_half_next = !claim_half;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_busy <= 2'b00;
      claim_half <= 1'b0;
      claimed_half <= 1'b0;
      release_half <= 1'b0;
      release_count <= 4'd0;
      half_free <= 1'b0;
    end else begin
      half_busy <= half_busy_next;
      claim_half <= claim_half_next;
      release_half <= release_half_next;
      release_count <= release_count_next;
      half_free <= !half_busy_next[claim_half_next];
      if (claim) begin
        claimed_half <= claim_half;
      end
    end
  end

  // RB tag queue
  logic [2:0]  write_pointer;
  logic [2:0]  take_pointer;
  logic [2:0]  done_pointer;
  logic [2:0]  dispatch_pointer;
  logic [39:0] entry_scores [DEPTH];
  logic [8:0]  entry_rb [DEPTH];
  logic        entry_symbol_first [DEPTH];
  logic        entry_slot_first [DEPTH];
  logic [3:0]  entry_symbol [DEPTH];
  logic        entry_run [DEPTH];
  logic [7:0]  entry_ring_base [DEPTH];
  logic        entry_half [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        entry_gated_clk;
    logic [39:0] scores;
    logic [8:0]  rb;
    logic        symbol_first;
    logic        slot_first;
    logic [3:0]  symbol;
    logic        run;
    logic [7:0]  ring_base;
    logic        half;

    ulc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (score_valid && write_pointer[1:0] == 2'(slot)),
      .scan_en   (scan_en),
      .gated_clk (entry_gated_clk)
    );

    always_ff @(posedge entry_gated_clk) begin
      scores <= score_values;
      rb <= score_rb;
      symbol_first <= score_symbol_first;
      slot_first <= score_slot_first;
      symbol <= score_symbol;
      run <= score_run;
      ring_base <= score_ring_base;
      half <= claimed_half;
    end

    assign entry_scores[slot] = scores;
    assign entry_rb[slot] = rb;
    assign entry_symbol_first[slot] = symbol_first;
    assign entry_slot_first[slot] = slot_first;
    assign entry_symbol[slot] = symbol;
    assign entry_run[slot] = run;
    assign entry_ring_base[slot] = ring_base;
    assign entry_half[slot] = half;
  end

  assign scale_valid = take_pointer != write_pointer;
  assign scale_scores = entry_scores[take_pointer[1:0]];
  assign scale_rb = entry_rb[take_pointer[1:0]];
  assign scale_slot_first = entry_slot_first[take_pointer[1:0]];
  assign scale_half = entry_half[take_pointer[1:0]];

  // dispatch, subcarrier k of the run to lane k mod LANES
  logic [3:0]           subcarrier;
  logic [LANE_BITS-1:0] lane_pointer;
  logic [LANES-1:0]     lane_pending;
  logic                 dispatch;
  logic [LANE_BITS-1:0] next_lane;
  logic [LANE_BITS-1:0] read_lane;
  logic [7:0]           next_address;
  logic                 next_half;
  logic                 next_first;
  logic [3:0]           next_symbol;
  logic                 next_run;
  logic                 read_half;
  logic                 read_first;
  logic [3:0]           read_symbol;
  logic                 read_run;

  // a lane with a start still in the pipeline shows its old ready
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pending[lane] = (sample_read_next && 32'(next_lane) == lane) || (sample_read && 32'(read_lane) == lane) || lane_start[lane];
    end
  end

  assign dispatch = dispatch_pointer != done_pointer && lane_ready[lane_pointer] && !lane_pending[lane_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      take_pointer <= 3'd0;
      done_pointer <= 3'd0;
      dispatch_pointer <= 3'd0;
      subcarrier <= 4'd0;
      lane_pointer <= '0;
      sample_read_next <= 1'b0;
      sample_read <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_start[lane] <= 1'b0;
      end
    end else begin
      if (score_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (scale_take) begin
        take_pointer <= take_pointer + 3'd1;
      end
      if (scale_done) begin
        done_pointer <= done_pointer + 3'd1;
      end
      if (dispatch) begin
        if (subcarrier == 4'(SUBCARRIERS_PER_RB - 1)) begin
          subcarrier <= 4'd0;
          dispatch_pointer <= dispatch_pointer + 3'd1;
        end else begin
          subcarrier <= subcarrier + 4'd1;
        end
        if (32'(lane_pointer) == LANES - 1) begin
          lane_pointer <= '0;
        end else begin
          lane_pointer <= LANE_BITS'(lane_pointer + 1'b1);
        end
      end
      sample_read_next <= dispatch;
      sample_read <= sample_read_next;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_start[lane] <= sample_read && 32'(read_lane) == lane;
      end
    end
  end

  // dispatch pipeline data
  logic dispatch_gated_clk;

  ulc_clock_gate u_dispatch_gate (
    .clk       (clk),
    .enable    (dispatch || sample_read_next || sample_read),
    .scan_en   (scan_en),
    .gated_clk (dispatch_gated_clk)
  );

  always_ff @(posedge dispatch_gated_clk) begin
    next_lane <= lane_pointer;
    next_address <= entry_ring_base[dispatch_pointer[1:0]] + 8'(subcarrier);
    next_half <= entry_half[dispatch_pointer[1:0]];
    next_first <= entry_symbol_first[dispatch_pointer[1:0]] && subcarrier == 4'd0;
    next_symbol <= entry_symbol[dispatch_pointer[1:0]];
    next_run <= entry_run[dispatch_pointer[1:0]];
    read_lane <= next_lane;
    sample_read_address <= next_address;
    read_half <= next_half;
    read_first <= next_first;
    read_symbol <= next_symbol;
    read_run <= next_run;
    lane_half <= read_half;
    lane_first <= read_first;
    lane_symbol <= read_symbol;
    lane_run <= read_run;
  end

  // detector-to-weight loop, from the last beat's beat_valid to scale_done
  logic       loop_active;
  logic [4:0] loop_cycles;

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_active <= 1'b0;
      loop_cycles <= 5'd0;
    end else if (claim) begin
      loop_active <= 1'b1;
      loop_cycles <= 5'd1;
    end else if (scale_done) begin
      loop_active <= 1'b0;
    end else if (loop_active) begin
      loop_cycles <= loop_cycles + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && loop_active && !scale_done) begin
      assert (loop_cycles < 5'(LOOP_BOUND - 1));
    end
    if (!reset && claim) begin
      assert (!loop_active && !half_busy[claim_half]);
    end
    if (!reset && score_valid) begin
      assert (write_pointer - dispatch_pointer < 3'(DEPTH));
    end
    if (!reset && scale_take) begin
      assert (scale_valid);
    end
    if (!reset && scale_done) begin
      assert (done_pointer != take_pointer);
    end
  end

endmodule
