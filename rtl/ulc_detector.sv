module ulc_detector
  import ulc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [95:0]  beat_data,
  input  logic         beat_high,
  input  logic [7:0]   beat_ring_address,
  input  logic [3:0]   beat_subcarrier,
  input  logic         beat_rb_last,
  input  logic [8:0]   beat_rb,
  input  logic         beat_symbol_first,
  input  logic         beat_slot_first,
  input  logic [3:0]   beat_symbol,
  input  logic         beat_run,

  input  logic [2:0]   smooth,
  input  logic [159:0] score_table,
  input  logic         sweep_start,
  output logic         sweep_busy,

  output logic         map_enable,
  output logic         map_write,
  output logic [7:0]   map_address,
  output logic [255:0] map_write_data,
  input  logic [255:0] map_ram_data,
  input  logic         map_request,
  input  logic         map_bank,
  input  logic [7:0]   map_word,
  output logic         map_done,
  output logic [127:0] map_read_data,

  output logic         score_valid,
  output logic [39:0]  score_values,
  output logic [8:0]   score_rb,
  output logic         score_symbol_first,
  output logic         score_slot_first,
  output logic [3:0]   score_symbol,
  output logic         score_run,
  output logic [7:0]   score_ring_base
);

  // four antenna paths serve beat 0 (antennas 0-3) and beat 1 (antennas 4-7) in turn
  localparam int PATHS = 4;

  // pipeline valids
  logic square_valid;
  logic power_valid;
  logic done_valid;
  logic zeros_valid;
  logic level_valid;
  logic index_valid;

  // stage 1: split squares
  logic [23*PATHS-1:0] square_i_next;
  logic [23*PATHS-1:0] square_q_next;
  logic [12*PATHS-1:0] cross_i_next;
  logic [12*PATHS-1:0] cross_q_next;
  logic [PATHS-1:0]    clip_next;

  // a sample is split into a signed high and an unsigned low half, so its
  // square is high^2 * 4096 + high * low * 128 + low^2
  always_comb begin
    for (int path = 0; path < PATHS; path++) begin
      logic [11:0]        sample_i;
      logic [11:0]        sample_q;
      logic signed [11:0] high_i;
      logic signed [11:0] high_q;
      logic signed [11:0] low_i;
      logic signed [11:0] low_q;
      logic [10:0]        high_square_i;
      logic [10:0]        high_square_q;
      logic [11:0]        low_square_i;
      logic [11:0]        low_square_q;
      sample_i = beat_data[24*path +: 12];
      sample_q = beat_data[24*path+12 +: 12];
      high_i = 12'($signed(sample_i[11:6]));
      high_q = 12'($signed(sample_q[11:6]));
      low_i = {6'd0, sample_i[5:0]};
      low_q = {6'd0, sample_q[5:0]};
      high_square_i = 11'(high_i * high_i);
      high_square_q = 11'(high_q * high_q);
      low_square_i = 12'(sample_i[5:0]) * 12'(sample_i[5:0]);
      low_square_q = 12'(sample_q[5:0]) * 12'(sample_q[5:0]);
      square_i_next[23*path +: 23] = {high_square_i, low_square_i};
      square_q_next[23*path +: 23] = {high_square_q, low_square_q};
      cross_i_next[12*path +: 12] = high_i * low_i;
      cross_q_next[12*path +: 12] = high_q * low_q;
      clip_next[path] = sample_i == 12'h800 || sample_i == 12'h7ff || sample_q == 12'h800 || sample_q == 12'h7ff;
    end
  end

  logic                square_gated_clk;
  logic                square_first;
  logic                square_last;
  logic                square_high;
  logic [23*PATHS-1:0] square_i;
  logic [23*PATHS-1:0] square_q;
  logic [12*PATHS-1:0] cross_i;
  logic [12*PATHS-1:0] cross_q;
  logic [PATHS-1:0]    square_clip;

  ulc_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (square_gated_clk)
  );

  always_ff @(posedge square_gated_clk) begin
    square_first <= beat_subcarrier == 4'd0;
    square_last <= beat_subcarrier == 4'd11;
    square_high <= beat_high;
    square_i <= square_i_next;
    square_q <= square_q_next;
    cross_i <= cross_i_next;
    cross_q <= cross_q_next;
    square_clip <= clip_next;
  end

  // stage 2: running sum in carry-save form
  // The group sum is read here, a stage before it is written. Beats of one
  // group are at least two cycles apart, and a slot start that repeats a group
  // always begins a new RB, so the sum read is never stale.
  logic [27*PATHS-1:0] power_sum [2];
  logic [4*PATHS-1:0]  clip_count [2];
  logic [27*PATHS-1:0] partial_next;
  logic [27*PATHS-1:0] carries_next;
  logic [4*PATHS-1:0]  count_next;

  always_comb begin
    for (int path = 0; path < PATHS; path++) begin
      logic [11:0] cross_high_i;
      logic [11:0] cross_high_q;
      logic [26:0] term [5];
      logic [26:0] sum_1;
      logic [26:0] carry_1;
      logic [26:0] sum_2;
      logic [26:0] carry_2;
      logic [3:0]  count;
      cross_high_i = cross_i[12*path +: 12];
      cross_high_q = cross_q[12*path +: 12];
      term[0] = {4'd0, square_i[23*path +: 23]};
      term[1] = {4'd0, square_q[23*path +: 23]};
      term[2] = {{8{cross_high_i[11]}}, cross_high_i, 7'd0};
      term[3] = {{8{cross_high_q[11]}}, cross_high_q, 7'd0};
      if (square_first) begin
        term[4] = 27'd0;
        count = 4'd0;
      end else if (square_high) begin
        term[4] = power_sum[1][27*path +: 27];
        count = clip_count[1][4*path +: 4];
      end else begin
        term[4] = power_sum[0][27*path +: 27];
        count = clip_count[0][4*path +: 4];
      end
      sum_1 = term[0] ^ term[1] ^ term[2];
      carry_1 = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
      sum_2 = sum_1 ^ carry_1 ^ term[3];
      carry_2 = ((sum_1 & carry_1) | (sum_1 & term[3]) | (carry_1 & term[3])) << 1;
      partial_next[27*path +: 27] = sum_2 ^ carry_2 ^ term[4];
      carries_next[27*path +: 27] = ((sum_2 & carry_2) | (sum_2 & term[4]) | (carry_2 & term[4])) << 1;
      count_next[4*path +: 4] = count + 4'(square_clip[path]);
    end
  end

  logic                power_gated_clk;
  logic                power_last;
  logic                power_high;
  logic [27*PATHS-1:0] partial;
  logic [27*PATHS-1:0] carries;
  logic [4*PATHS-1:0]  power_count;

  ulc_clock_gate u_power_gate (
    .clk       (clk),
    .enable    (square_valid),
    .scan_en   (scan_en),
    .gated_clk (power_gated_clk)
  );

  always_ff @(posedge power_gated_clk) begin
    power_last <= square_last;
    power_high <= square_high;
    partial <= partial_next;
    carries <= carries_next;
    power_count <= count_next;
  end

  // stage 3: carry-propagate add into the sum of the group
  logic [27*PATHS-1:0] sum_next;
  logic                done_group;

  always_comb begin
    for (int path = 0; path < PATHS; path++) begin
      sum_next[27*path +: 27] = partial[27*path +: 27] + carries[27*path +: 27];
    end
  end

  for (genvar group = 0; group < 2; group++) begin : g_sum
    logic                sum_gated_clk;
    logic [27*PATHS-1:0] sum;
    logic [4*PATHS-1:0]  count;

    ulc_clock_gate u_sum_gate (
      .clk       (clk),
      .enable    (power_valid && power_high == group[0]),
      .scan_en   (scan_en),
      .gated_clk (sum_gated_clk)
    );

    always_ff @(posedge sum_gated_clk) begin
      sum <= sum_next;
      count <= power_count;
    end

    assign power_sum[group] = sum;
    assign clip_count[group] = count;
  end

  always_ff @(posedge clk) begin
    done_group <= power_high;
  end

  // stage 4: leading zeros and clip bucket
  logic [27*PATHS-1:0] total;
  logic [4*PATHS-1:0]  clips;
  logic [5*PATHS-1:0]  zeros_next;
  logic [2*PATHS-1:0]  clip_bucket_next;

  assign total = done_group ? power_sum[1] : power_sum[0];
  assign clips = done_group ? clip_count[1] : clip_count[0];

  always_comb begin
    for (int path = 0; path < PATHS; path++) begin
      logic [26:0] sum;
      logic [3:0]  count;
      sum = total[27*path +: 27];
      count = clips[4*path +: 4];
      zeros_next[5*path +: 5] = 5'd27;
      for (int position = 0; position < 27; position++) begin
        if (sum[position]) begin
          zeros_next[5*path +: 5] = 5'(26 - position);
        end
      end
      if (count == 4'd0) begin
        clip_bucket_next[2*path +: 2] = 2'd0;
      end else if (count == 4'd1) begin
        clip_bucket_next[2*path +: 2] = 2'd1;
      end else if (count < 4'd4) begin
        clip_bucket_next[2*path +: 2] = 2'd2;
      end else begin
        clip_bucket_next[2*path +: 2] = 2'd3;
      end
    end
  end

  logic                zeros_gated_clk;
  logic                zeros_group;
  logic [27*PATHS-1:0] zeros_power;
  logic [5*PATHS-1:0]  zeros;
  logic [2*PATHS-1:0]  clip_bucket;

  ulc_clock_gate u_zeros_gate (
    .clk       (clk),
    .enable    (done_valid),
    .scan_en   (scan_en),
    .gated_clk (zeros_gated_clk)
  );

  always_ff @(posedge zeros_gated_clk) begin
    zeros_group <= done_group;
    zeros_power <= total;
    zeros <= zeros_next;
    clip_bucket <= clip_bucket_next;
  end

  // stage 5: level in 5.6 format
  logic [11*PATHS-1:0] level_next;

  always_comb begin
    for (int path = 0; path < PATHS; path++) begin
      logic [4:0] shift;
      logic [5:0] fraction;
      logic [4:0] exponent;
      shift = zeros[5*path +: 5];
      fraction = 6'((zeros_power[27*path +: 27] << shift) >> 20);
      exponent = 5'd26 - shift;
      if (shift == 5'd27) begin
        level_next[11*path +: 11] = 11'd0;
      end else begin
        level_next[11*path +: 11] = {exponent, fraction};
      end
    end
  end

  logic                level_gated_clk;
  logic                level_group;
  logic [11*PATHS-1:0] level;
  logic [2*PATHS-1:0]  level_clip_bucket;

  ulc_clock_gate u_level_gate (
    .clk       (clk),
    .enable    (zeros_valid),
    .scan_en   (scan_en),
    .gated_clk (level_gated_clk)
  );

  always_ff @(posedge level_gated_clk) begin
    level_group <= zeros_group;
    level <= level_next;
    level_clip_bucket <= clip_bucket;
  end

  // stage 6: difference bucket and rounded difference
  logic [255:0]        word;
  logic                word_half;
  logic [11:0]         half_step;
  logic [5*PATHS-1:0]  index_next;
  logic [12*PATHS-1:0] rounded_next;
  logic [11*PATHS-1:0] reference_next;

  always_comb begin
    case (smooth)
      3'd0: half_step = 12'd0;
      3'd1: half_step = 12'd1;
      3'd2: half_step = 12'd2;
      3'd3: half_step = 12'd4;
      default: half_step = 12'd8;
    endcase
  end

  // an invalid reference is replaced by the level itself, so d is 0, the
  // bucket is 4 and the update gives R' = L
  always_comb begin
    for (int path = 0; path < PATHS; path++) begin
      logic [15:0] field;
      logic [10:0] current;
      logic [5:0]  octave;
      logic [11:0] rounded;
      logic [2:0]  bucket;
      field = word[128*level_group + 64*word_half + 16*path +: 16];
      current = level[11*path +: 11];
      octave = 6'(({1'b0, current} - {1'b0, field[10:0]}) >> 6);
      rounded = {1'b0, current} - {1'b0, field[10:0]} + half_step;
      if (octave[5:2] == 4'b0000 || octave[5:2] == 4'b1111) begin
        bucket = {~octave[2], octave[1:0]};
      end else if (octave[5]) begin
        bucket = 3'd0;
      end else begin
        bucket = 3'd7;
      end
      if (field[15:11] <= 5'd16) begin
        index_next[5*path +: 5] = {level_clip_bucket[2*path +: 2], bucket};
        rounded_next[12*path +: 12] = rounded;
        reference_next[11*path +: 11] = field[10:0];
      end else begin
        index_next[5*path +: 5] = {level_clip_bucket[2*path +: 2], 3'd4};
        rounded_next[12*path +: 12] = half_step;
        reference_next[11*path +: 11] = current;
      end
    end
  end

  logic                index_gated_clk;
  logic                index_group;
  logic [5*PATHS-1:0]  table_index;
  logic [12*PATHS-1:0] rounded_difference;
  logic [11*PATHS-1:0] reference;

  ulc_clock_gate u_index_gate (
    .clk       (clk),
    .enable    (level_valid),
    .scan_en   (scan_en),
    .gated_clk (index_gated_clk)
  );

  always_ff @(posedge index_gated_clk) begin
    index_group <= level_group;
    table_index <= index_next;
    rounded_difference <= rounded_next;
    reference <= reference_next;
  end

  // stage 7: score lookup and reference update
  logic [16*PATHS-1:0] result_next;
  logic [16*PATHS-1:0] result [2];
  logic                reference_overflow;

  always_comb begin
    reference_overflow = 1'b0;
    for (int path = 0; path < PATHS; path++) begin
      logic [4:0]  entry;
      logic [4:0]  score;
      logic [11:0] rounded;
      logic [11:0] step;
      logic [11:0] updated;
      entry = score_table[5*table_index[5*path +: 5] +: 5];
      score = entry > 5'd16 ? 5'd16 : entry;
      rounded = rounded_difference[12*path +: 12];
      case (smooth)
        3'd0: step = rounded;
        3'd1: step = {{1{rounded[11]}}, rounded[11:1]};
        3'd2: step = {{2{rounded[11]}}, rounded[11:2]};
        3'd3: step = {{3{rounded[11]}}, rounded[11:3]};
        default: step = {{4{rounded[11]}}, rounded[11:4]};
      endcase
      updated = {1'b0, reference[11*path +: 11]} + step;
      reference_overflow = reference_overflow || updated[11];
      result_next[16*path +: 16] = {score, updated[10:0]};
    end
  end

  for (genvar group = 0; group < 2; group++) begin : g_result
    logic                result_gated_clk;
    logic [16*PATHS-1:0] fields;

    ulc_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (index_valid && index_group == group[0]),
      .scan_en   (scan_en),
      .gated_clk (result_gated_clk)
    );

    always_ff @(posedge result_gated_clk) begin
      fields <= result_next;
    end

    assign result[group] = fields;
  end

  for (genvar antenna = 0; antenna < 8; antenna++) begin : g_score
    assign score_values[5*antenna +: 5] = result[antenna / 4][16*(antenna % 4) + 11 +: 5];
  end

  // pipeline control
  logic writeback;

  assign writeback = index_valid && index_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
      power_valid <= 1'b0;
      done_valid <= 1'b0;
      zeros_valid <= 1'b0;
      level_valid <= 1'b0;
      index_valid <= 1'b0;
      score_valid <= 1'b0;
    end else begin
      square_valid <= beat_valid;
      power_valid <= square_valid;
      done_valid <= power_valid && power_last;
      zeros_valid <= done_valid;
      level_valid <= zeros_valid;
      index_valid <= level_valid;
      score_valid <= writeback;
    end
  end

  // RB tags, taken with the last beat
  logic tag_gated_clk;

  ulc_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (beat_valid && beat_rb_last),
    .scan_en   (scan_en),
    .gated_clk (tag_gated_clk)
  );

  always_ff @(posedge tag_gated_clk) begin
    score_rb <= beat_rb;
    score_symbol_first <= beat_symbol_first;
    score_slot_first <= beat_slot_first;
    score_symbol <= beat_symbol;
    score_run <= beat_run;
    score_ring_base <= beat_ring_address - 8'd11;
  end

  // map word of the RB, read at subcarrier 4
  logic       read_trigger;
  logic       word_tag_gated_clk;
  logic       word_gated_clk;
  logic       word_capture;
  logic [7:0] word_address;

  assign read_trigger = beat_valid && !beat_high && beat_subcarrier == 4'd4;

  ulc_clock_gate u_word_tag_gate (
    .clk       (clk),
    .enable    (read_trigger),
    .scan_en   (scan_en),
    .gated_clk (word_tag_gated_clk)
  );

  always_ff @(posedge word_tag_gated_clk) begin
    word_address <= beat_rb[8:1];
    word_half <= beat_rb[0];
  end

  ulc_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_capture),
    .scan_en   (scan_en),
    .gated_clk (word_gated_clk)
  );

  always_ff @(posedge word_gated_clk) begin
    word <= map_ram_data;
  end

  // map port, one access per cycle, chosen a cycle ahead
  typedef enum logic [2:0] {
    ACCESS_NONE,
    ACCESS_WRITEBACK,
    ACCESS_READ,
    ACCESS_SWEEP,
    ACCESS_HOST
  } access_t;

  access_t    access;
  logic       read_pending;
  logic       host_busy;
  logic       host_capture;
  logic       access_word;
  logic       access_host;
  logic       access_sweep;
  logic [7:0] sweep_word;

  always_comb begin
    if (writeback) begin
      access = ACCESS_WRITEBACK;
    end else if (read_pending) begin
      access = ACCESS_READ;
    end else if (sweep_busy) begin
      access = ACCESS_SWEEP;
    end else if (map_request && !host_busy) begin
      access = ACCESS_HOST;
    end else begin
      access = ACCESS_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      map_enable <= 1'b0;
      map_write <= 1'b0;
      access_word <= 1'b0;
      access_host <= 1'b0;
      access_sweep <= 1'b0;
      word_capture <= 1'b0;
      host_capture <= 1'b0;
      map_done <= 1'b0;
      read_pending <= 1'b0;
      host_busy <= 1'b0;
      sweep_busy <= 1'b1;
      sweep_word <= 8'd0;
    end else begin
      map_enable <= access != ACCESS_NONE;
      map_write <= access == ACCESS_WRITEBACK || access == ACCESS_SWEEP;
      access_word <= access == ACCESS_READ;
      access_host <= access == ACCESS_HOST;
      access_sweep <= access == ACCESS_SWEEP;
      word_capture <= access_word;
      host_capture <= access_host;
      map_done <= host_capture;

      if (access == ACCESS_READ) begin
        read_pending <= 1'b0;
      end
      if (read_trigger) begin
        read_pending <= 1'b1;
      end

      if (access == ACCESS_HOST) begin
        host_busy <= 1'b1;
      end
      if (map_done) begin
        host_busy <= 1'b0;
      end

      if (access == ACCESS_SWEEP) begin
        sweep_word <= sweep_word + 8'd1;
        if (sweep_word == 8'(MAP_WORDS - 1)) begin
          sweep_busy <= 1'b0;
        end
      end
      if (sweep_start) begin
        sweep_busy <= 1'b1;
        sweep_word <= 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (access)
      ACCESS_WRITEBACK: map_address <= word_address;
      ACCESS_READ: map_address <= word_address;
      ACCESS_SWEEP: map_address <= sweep_word;
      ACCESS_HOST: map_address <= map_word;
      default: map_address <= map_address;
    endcase
  end

  // the macros have no write mask, so the other RB's half of the word goes back as it was read
  for (genvar bank = 0; bank < 2; bank++) begin : g_write_data
    always_comb begin
      if (access_sweep) begin
        map_write_data[128*bank +: 128] = {8{16'hf800}};
      end else if (word_half) begin
        map_write_data[128*bank +: 128] = {result[bank], word[128*bank +: 64]};
      end else begin
        map_write_data[128*bank +: 128] = {word[128*bank+64 +: 64], result[bank]};
      end
    end
  end

  // host read data
  logic host_gated_clk;

  ulc_clock_gate u_host_gate (
    .clk       (clk),
    .enable    (host_capture),
    .scan_en   (scan_en),
    .gated_clk (host_gated_clk)
  );

  always_ff @(posedge host_gated_clk) begin
    map_read_data <= map_bank ? map_ram_data[255:128] : map_ram_data[127:0];
  end

  // sum written back before its next use, word read ordered after the
  // write-back of the RB before, and range of the updated reference
  always_ff @(posedge clk) begin
    if (!reset && square_valid && power_valid && !square_first) begin
      assert (square_high != power_high);
    end
    if (!reset && read_trigger) begin
      assert (!(done_valid || zeros_valid || level_valid || index_valid));
    end
    if (!reset && level_valid) begin
      assert (!read_pending && !access_word && !word_capture);
    end
    if (!reset && index_valid) begin
      assert (!reference_overflow);
    end
  end

endmodule
