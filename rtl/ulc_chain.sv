module ulc_chain
  import ulc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         head,
  input  logic [15:0]  head_delay,
  input  logic [15:0]  head_period,
  input  logic         symbol_start,
  input  logic [191:0] psum_in_data,
  input  logic         psum_in_valid,
  input  logic         psum_in_first,
  input  logic [3:0]   psum_in_symbol,
  output logic [191:0] psum_out_data,
  output logic         psum_out_valid,
  output logic         psum_out_first,
  output logic [3:0]   psum_out_symbol,
  input  logic         result_valid [LANES],
  input  logic [191:0] result_data [LANES],
  input  logic         result_first [LANES],
  input  logic [3:0]   result_symbol [LANES],
  input  logic         result_run [LANES],
  input  logic         run_tag,
  output logic         result_take [LANES],
  output logic         no_local_error,
  output logic         realign_error,
  output logic         late_error,
  output logic         saturated_error
);

  localparam int POINTER_BITS = $clog2(LANES);
  localparam int SLACK_BITS = 24;
  localparam int QUEUE_DEPTH = 4;

  function automatic logic [23:0] add_saturate(input logic [23:0] a, input logic [23:0] b);
    logic [24:0] sum;
    sum = {a[23], a} + {b[23], b};
    if (sum[24] != sum[23]) begin
      return sum[24] ? 24'h800000 : 24'h7fffff;
    end
    return sum[23:0];
  endfunction

  // the slack counters stop near the most negative value instead of wrapping
  function automatic logic [SLACK_BITS-1:0] count_down(input logic [SLACK_BITS-1:0] value);
    if (value[SLACK_BITS-1:SLACK_BITS-2] == 2'b10) begin
      return value;
    end
    return value - SLACK_BITS'(1);
  endfunction

  // south port register
  // these flops take psum_in every cycle without a clock gate, because psum_in_valid has too
  // little time left inside the block to also meet an enable setup
  logic         in_valid;
  logic         in_first;
  logic [3:0]   in_symbol;
  logic [191:0] in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= psum_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_first <= psum_in_first;
    in_symbol <= psum_in_symbol;
    in_data <= psum_in_data;
  end

  // local results in queue order, the oldest at the pointer
  logic [POINTER_BITS-1:0] pointer;
  logic [POINTER_BITS-1:0] queue_lane [LANES];
  logic                    seen [LANES];
  logic                    taken [LANES];
  logic                    local_valid;
  logic                    local_first;
  logic [3:0]              local_symbol;
  logic [POINTER_BITS-1:0] pick_lane;
  logic [POINTER_BITS-1:0] next_pointer;

  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      queue_lane[position] = (32'(pointer) + position >= LANES) ? POINTER_BITS'(32'(pointer) + position - LANES)
                                                                  : POINTER_BITS'(32'(pointer) + position);
    end
  end

  assign local_valid = result_valid[pointer];
  assign local_first = result_first[pointer];
  assign local_symbol = result_symbol[pointer];

  // a beat pairs only with a result that was already waiting in the cycle the beat arrived
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset) begin
        seen[lane] <= 1'b0;
      end else begin
        seen[lane] <= result_valid[lane] && !result_take[lane];
      end
    end
  end

  // the taken results are always the first ones of the queue
  always_comb begin
    next_pointer = pointer;
    for (int position = 0; position < LANES; position++) begin
      if (taken[position]) begin
        next_pointer = (position == LANES - 1) ? pointer : queue_lane[position + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else begin
      pointer <= next_pointer;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      result_take[lane] = 1'b0;
    end
    for (int position = 0; position < LANES; position++) begin
      if (taken[position]) begin
        result_take[queue_lane[position]] = 1'b1;
      end
    end
  end

  // run and mode changes
  // A result that waits when CTRL.HEAD changes is dropped from that very cycle on, so a slice that
  // has just become a head never sends a downstream result.
  logic run_seen;
  logic head_seen;
  logic start;
  logic retired;
  logic retired_now;

  assign start = run_tag != run_seen;
  assign retired_now = !start && (retired || (head != head_seen));

  always_ff @(posedge clk) begin
    if (reset) begin
      run_seen <= 1'b0;
      head_seen <= 1'b0;
      retired <= 1'b0;
    end else begin
      run_seen <= run_tag;
      head_seen <= head;
      retired <= retired_now;
    end
  end

  // head pacing
  // a result taken in this cycle leaves three cycles later. each slack counts down once per cycle
  // and holds the scheduled cycle minus that leaving cycle, minus one, so a result may go as soon
  // as its slack is negative
  logic                  head_clk;
  logic [SLACK_BITS-1:0] queue [QUEUE_DEPTH];
  logic [1:0]            queue_head;
  logic [1:0]            queue_tail;
  logic [2:0]            queue_count;
  logic                  queue_push;
  logic                  queue_pop;
  logic [SLACK_BITS-1:0] slack;
  logic [SLACK_BITS-1:0] target;
  logic [8:0]            step;
  logic [7:0]            fraction;
  logic [16:0]           first_sum;
  logic [16:0]           next_sum;
  logic                  send;

  assign queue_push = head && symbol_start;
  assign queue_pop = send && local_first && (queue_count != 3'd0);

  // a first result without a queued start time leaves at once
  always_comb begin
    if (!local_first) begin
      target = slack;
    end else if (queue_count != 3'd0) begin
      target = queue[queue_head];
    end else begin
      target = '1;
    end
  end

  assign send = head && local_valid && !retired_now && target[SLACK_BITS-1];

  // floor(k * period / 256) advances by the integer part of (fraction + period)
  assign first_sum = {9'd0, head_period[7:0]} + {1'b0, head_period};
  assign next_sum = {9'd0, fraction} + {1'b0, head_period};

  ulc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    // symbol_start comes one cycle after c0, and the new entry is first used one cycle later
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_push && (queue_tail == 2'(entry))) begin
        queue[entry] <= SLACK_BITS'(head_delay) - SLACK_BITS'(6);
      end else begin
        queue[entry] <= count_down(queue[entry]);
      end
    end

    if (send && local_first) begin
      slack <= target + SLACK_BITS'(head_period[15:8]) - SLACK_BITS'(1);
      step <= first_sum[16:8];
      fraction <= first_sum[7:0];
    end else if (send) begin
      slack <= target + SLACK_BITS'(step) - SLACK_BITS'(1);
      step <= next_sum[16:8];
      fraction <= next_sum[7:0];
    end else begin
      slack <= count_down(slack);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !head) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // chain symbol
  // A symbol counts from a beat with a new index or a first flag. It is lost when one of its beats
  // leaves unpaired and when the wait bound discards one of its results, never by a pause, because a
  // late head leaves pauses of any length.
  logic       chain_seen;
  logic [3:0] chain_symbol;
  logic       broken;
  logic       chain_known;
  logic       new_symbol;
  logic       seen_now;
  logic [3:0] symbol_now;
  logic       broken_now;
  logic       broken_next;

  // A first beat whose index is not newer than the latest chain beat's is the cut mark of a reset
  // upstream, since slots carry at least 10 symbols, and the symbol after its index is lost at once.
  logic [3:0] mark_age;
  logic       cut_mark;

  assign chain_known = chain_seen && !start;
  assign mark_age = in_symbol - chain_symbol;
  assign cut_mark = in_valid && in_first && chain_known && ((mark_age == 4'd0) || mark_age[3]);
  assign new_symbol = in_valid && (!chain_known || (in_symbol != chain_symbol) || in_first);
  assign seen_now = chain_known || in_valid;
  assign symbol_now = in_valid ? in_symbol : chain_symbol;
  assign broken_now = broken && !start && !new_symbol;

  // queue positions
  logic       stale [LANES];
  logic       current [LANES];
  logic       match [LANES];
  logic [3:0] age [LANES];

  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      age[position] = result_symbol[queue_lane[position]] - symbol_now;
      current[position] = seen_now && (age[position] == 4'd0);
      stale[position] = (result_run[queue_lane[position]] != run_tag) || retired_now
                        || (seen_now && age[position][3]) || (current[position] && broken_now);
      match[position] = (result_symbol[queue_lane[position]] == in_symbol) && (result_first[queue_lane[position]] == in_first);
    end
  end

  // pairing and discards
  logic ahead [LANES];
  logic ahead_stale [LANES];
  logic pair_at [LANES];
  logic pair;
  logic unpaired;
  logic dropped;
  logic dropped_current;
  logic timed_out;

  // head of the queue: wait bound
  logic        head_waits;
  logic [15:0] wait_count;
  logic        absent;
  logic        slot_first;
  logic        expired;
  logic        drop_head;

  assign head_waits = !head && seen[pointer];
  assign slot_first = local_first && (local_symbol == 4'd0);
  assign expired = wait_count >= head_delay;
  assign drop_head = head_waits && !in_valid && (expired || (absent && !slot_first));

  always_ff @(posedge clk) begin
    if (reset || !head_waits || taken[0]) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start || (in_valid && in_first)) begin
      absent <= 1'b0;
    end else if (timed_out) begin
      absent <= 1'b1;
    end else if (head_waits && slot_first && !drop_head) begin
      absent <= 1'b0;
    end
  end

  // pairing
  // Stale results ahead of the beat's partner are discarded in the same cycle. A symbol pairs only
  // from its first beat on, so a beat is never summed with another subcarrier's result.
  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      ahead[position] = seen[queue_lane[position]] && stale[position];
    end
  end

  always_comb begin
    logic prefix;
    prefix = 1'b1;
    for (int position = 0; position < LANES; position++) begin
      ahead_stale[position] = prefix;
      prefix = prefix && ahead[position];
    end
  end

  always_comb begin
    pair = 1'b0;
    dropped = 1'b0;
    dropped_current = 1'b0;
    pick_lane = pointer;
    for (int position = 0; position < LANES; position++) begin
      pair_at[position] = !head && in_valid && ahead_stale[position] && seen[queue_lane[position]] && !stale[position]
                          && match[position] && !broken_now && !(new_symbol && !in_first);
      if (!head && ahead_stale[position] && ahead[position]) begin
        taken[position] = 1'b1;
        dropped = 1'b1;
      end else if (pair_at[position]) begin
        taken[position] = 1'b1;
        pair = 1'b1;
        pick_lane = queue_lane[position];
      end else begin
        taken[position] = 1'b0;
      end
    end

    // the head of the queue also leaves by the wait bound, or by a mode change in a head
    timed_out = 1'b0;
    if (!taken[0] && (drop_head || (head && local_valid && retired_now))) begin
      taken[0] = 1'b1;
      dropped = 1'b1;
      dropped_current = drop_head && current[0];
      timed_out = drop_head && expired;
    end
    if (send) begin
      taken[0] = 1'b1;
    end
  end

  assign unpaired = !head && in_valid && !pair;
  assign broken_next = broken_now || unpaired || dropped_current;

  // The chain symbol is forgotten when the wait bound discards a result, because a chain that
  // resumes at a slot start would otherwise make that slot's results look older.
  always_ff @(posedge clk) begin
    if (reset) begin
      chain_seen <= 1'b0;
      chain_symbol <= '0;
      broken <= 1'b0;
    end else if (!head) begin
      chain_seen <= seen_now && !timed_out;
      chain_symbol <= cut_mark ? in_symbol + 4'd1 : symbol_now;
      broken <= broken_next;
    end
  end

  // cut mark
  // Beats lost in a reset look like a late head below, so the first beat after the reset, unless it
  // starts a symbol, leaves with the first flag set and the symbol index one lower. No slice below
  // pairs it, and the index change after it loses the rest of the cut symbol there at once.
  logic fresh;
  logic mark;

  assign mark = fresh && in_valid && !in_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= 1'b1;
    end else if (in_valid) begin
      fresh <= 1'b0;
    end
  end

  // errors
  always_ff @(posedge clk) begin
    if (reset) begin
      no_local_error <= 1'b0;
      realign_error <= 1'b0;
      late_error <= 1'b0;
    end else begin
      no_local_error <= unpaired && !seen[pointer];
      realign_error <= (unpaired && seen[pointer]) || dropped;
      late_error <= send && (target != '1);
    end
  end

  // beat and local result
  logic         middle_valid;
  logic         middle_first;
  logic [3:0]   middle_symbol;
  logic         middle_use_beat;
  logic         middle_use_local;
  logic         beat_clk;
  logic         local_clk;
  logic [191:0] middle_beat;
  logic [191:0] middle_local;
  logic         keep_beat;

  assign keep_beat = in_valid && !head;

  ulc_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (keep_beat),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  ulc_clock_gate u_local_gate (
    .clk       (clk),
    .enable    (send || pair),
    .scan_en   (scan_en),
    .gated_clk (local_clk)
  );

  always_ff @(posedge beat_clk) begin
    middle_beat <= in_data;
  end

  always_ff @(posedge local_clk) begin
    middle_local <= result_data[pick_lane];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= send || keep_beat;
    end
  end

  always_ff @(posedge clk) begin
    middle_first <= head ? local_first : (in_first || mark);
    middle_symbol <= head ? local_symbol : in_symbol - 4'(mark);
    middle_use_beat <= !head;
    middle_use_local <= send || pair;
  end

  // partial sum, saturated per component
  logic         sum_valid;
  logic         sum_first;
  logic [3:0]   sum_symbol;
  logic         sum_clk;
  logic [191:0] sum_data;

  ulc_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (middle_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // the adders take their operands straight from the flops and the choice comes last, so the
  // select lines with their fanout of 192 run in parallel with the carry chains
  logic [191:0] paired;

  always_comb begin
    for (int component = 0; component < 8; component++) begin
      paired[24*component +: 24] = add_saturate(middle_beat[24*component +: 24], middle_local[24*component +: 24]);
    end
  end

  always_ff @(posedge sum_clk) begin
    if (middle_use_beat && middle_use_local) begin
      sum_data <= paired;
    end else if (middle_use_local) begin
      sum_data <= middle_local;
    end else begin
      sum_data <= middle_beat;
    end
    sum_first <= middle_first;
    sum_symbol <= middle_symbol;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= middle_valid;
    end
  end

  // north port register
  logic out_clk;

  ulc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    psum_out_data <= sum_data;
    psum_out_symbol <= sum_symbol;
  end

  // saturation flag, beside the north port register
  logic full_scale;

  always_comb begin
    full_scale = 1'b0;
    for (int component = 0; component < 8; component++) begin
      if (sum_data[24*component +: 24] == 24'h7fffff || sum_data[24*component +: 24] == 24'h800000) begin
        full_scale = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      saturated_error <= 1'b0;
    end else begin
      saturated_error <= sum_valid && full_scale;
    end
  end

  // the first flag is reset so that the downstream slice never sees it unknown
  always_ff @(posedge clk) begin
    if (reset) begin
      psum_out_valid <= 1'b0;
      psum_out_first <= 1'b0;
    end else begin
      psum_out_valid <= sum_valid;
      if (sum_valid) begin
        psum_out_first <= sum_first;
      end
    end
  end

  // queue bound
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(queue_push && !queue_pop && (queue_count == 3'(QUEUE_DEPTH))));
    end
  end

endmodule
