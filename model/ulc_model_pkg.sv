package ulc_model_pkg;

  import ulc_pkg::*;

  // register map
  localparam int unsigned ADDR_ID            = 'h0000;
  localparam int unsigned ADDR_FABRIC_STATUS = 'h0004;
  localparam int unsigned ADDR_CTRL          = 'h0100;
  localparam int unsigned ADDR_RB_COUNT      = 'h0104;
  localparam int unsigned ADDR_HEAD_DELAY    = 'h0108;
  localparam int unsigned ADDR_HEAD_PERIOD   = 'h010C;
  localparam int unsigned ADDR_COMMAND       = 'h0110;
  localparam int unsigned ADDR_STATUS        = 'h0114;
  localparam int unsigned ADDR_ERRORS        = 'h0118;
  localparam int unsigned ADDR_IRQ_ENABLE    = 'h011C;
  localparam int unsigned ADDR_SCORE_TABLE   = 'h0200;
  localparam int unsigned ADDR_WEIGHT_STAGE  = 'h0300;
  localparam int unsigned ADDR_WEIGHT_WRITE  = 'h0330;
  localparam int unsigned ADDR_WEIGHT_READ   = 'h0334;
  localparam int unsigned ADDR_MAP_READ      = 'h0400;
  localparam int unsigned ADDR_MAP_DATA      = 'h0410;

  // register fields
  localparam int unsigned ID_VALUE           = 32'h554C_4300 | LANES;
  localparam int unsigned COMMAND_SWAP       = 32'h0001;
  localparam int unsigned COMMAND_SWEEP      = 32'h0002;
  localparam int unsigned STATUS_ACTIVE      = 32'h0001;
  localparam int unsigned STATUS_ARMED       = 32'h0002;
  localparam int unsigned STATUS_IDLE_VALID  = 32'h0004;
  localparam int unsigned STATUS_SWEEP_BUSY  = 32'h0008;
  localparam int unsigned STATUS_RUNNING     = 32'h0010;
  localparam int unsigned STATUS_SYMBOL      = 32'h0F00;
  localparam int unsigned ERR_FRAMING        = 32'h0001;
  localparam int unsigned ERR_NO_LOCAL       = 32'h0002;
  localparam int unsigned ERR_REALIGN        = 32'h0004;
  localparam int unsigned ERR_LATE           = 32'h0008;
  localparam int unsigned ERR_SATURATED      = 32'h0010;
  localparam int unsigned ERR_ALL            = 32'h001F;

  // reset values
  localparam int RB_COUNT_RESET    = 273;
  localparam int HEAD_DELAY_RESET  = 300;
  localparam int HEAD_PERIOD_RESET = 'h0C43;

  // map field with an invalid reference, written by the sweep
  localparam bit [15:0] MAP_SWEPT = 16'hF800;

  localparam int BUNDLE_LAST = 45;

  // cycles of slack between the bench's cycle count and the cycle in which a register access acts
  localparam int SATURATION_SLACK = 3;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // random numbers in a class, because simulators inline package functions at every call
  class ulc_random;
    static longint unsigned state = 64'h2545_F491_4F6C_DD1D;

    static function void seed(int unsigned value);
      state = 64'h2545_F491_4F6C_DD1D ^ (64'(value) * 64'h9E37_79B9_7F4A_7C15);
    endfunction

    static function longint unsigned next();
      longint unsigned z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    static function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(next() % span);
    endfunction
  endclass

  function automatic void random_seed(int unsigned seed);
    ulc_random::seed(seed);
  endfunction

  function automatic longint unsigned random_next();
    return ulc_random::next();
  endfunction

  function automatic int random_range(int low, int high);
    return ulc_random::range(low, high);
  endfunction

  function automatic bit random_chance(int percent);
    return ulc_random::range(0, 99) < percent;
  endfunction

  // detector arithmetic
  function automatic int sign_extend12(bit [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic bit is_clipped(int sample);
    return sample == -2048 || sample == 2047;
  endfunction

  function automatic int level_of(longint power);
    int exponent;
    int fraction;
    if (power <= 0)
      return 0;
    exponent = 0;
    for (int b = 0; b < 40; b++)
      if ((power >> b) != 0)
        exponent = b;
    if (exponent >= 6)
      fraction = int'((power >> (exponent - 6)) & 63);
    else
      fraction = int'((power << (6 - exponent)) & 63);
    return 64 * exponent + fraction;
  endfunction

  function automatic int clip_bucket(int clips);
    if (clips == 0)
      return 0;
    if (clips == 1)
      return 1;
    if (clips <= 3)
      return 2;
    return 3;
  endfunction

  function automatic int difference_bucket(int difference);
    int bucket;
    bucket = (difference >>> 6) + 4;
    if (bucket < 0)
      bucket = 0;
    if (bucket > 7)
      bucket = 7;
    return bucket;
  endfunction

  function automatic int table_score(bit [4:0] entry);
    return entry > 16 ? 16 : int'(entry);
  endfunction

  function automatic int reference_next(int reference, int level, int smooth);
    int difference;
    int half;
    difference = level - reference;
    half = smooth > 0 ? 1 << (smooth - 1) : 0;
    return reference + ((difference + half) >>> smooth);
  endfunction

  // scaler arithmetic
  function automatic int scale_weight(int weight, int score);
    int product;
    int magnitude;
    product = weight * score;
    magnitude = ((product < 0 ? -product : product) + 8) / 16;
    return product < 0 ? -magnitude : magnitude;
  endfunction

  // lane arithmetic
  function automatic longint round_shift(longint accumulator, int shift);
    longint half;
    half = shift > 0 ? (longint'(1) <<< (shift - 1)) : 0;
    return (accumulator + half) >>> shift;
  endfunction

  function automatic int saturate24(longint value);
    if (value > 64'sd8388607)
      return 8388607;
    if (value < -64'sd8388608)
      return -8388608;
    return int'(value);
  endfunction

  function automatic bit is_full_scale(bit [191:0] data);
    for (int c = 0; c < 8; c++)
      if (data[24 * c +: 24] == 24'h7FFFFF || data[24 * c +: 24] == 24'h800000)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [191:0] shifted(longint sums [8], int shift);
    bit [191:0] data;
    for (int c = 0; c < 8; c++)
      data[24 * c +: 24] = 24'(saturate24(round_shift(sums[c], shift)));
    return data;
  endfunction

  function automatic bit [191:0] chain_add(bit [191:0] upstream, bit [191:0] local_sum);
    bit [191:0] sum;
    for (int c = 0; c < 8; c++) begin
      longint a;
      longint b;
      a = longint'($signed(upstream[24 * c +: 24]));
      b = longint'($signed(local_sum[24 * c +: 24]));
      sum[24 * c +: 24] = 24'(saturate24(a + b));
    end
    return sum;
  endfunction

  // head pacing
  function automatic longint head_due(longint first_cycle, int delay, int period, int subcarrier);
    return first_cycle + longint'(delay) + ((longint'(subcarrier) * longint'(period)) >>> 8);
  endfunction

  // symbols compare modulo 16, a difference of 8 to 15 is older
  function automatic bit symbol_older(int symbol, int reference);
    return ((symbol - reference) & 15) >= 8;
  endfunction

  function automatic int key_of(int gid, int subcarrier);
    return gid * 4096 + subcarrier;
  endfunction

  // one local result, in output order
  typedef struct {
    int gid;
    int subcarrier;
    int symbol;
    bit first;
    bit [191:0] data;
    bit [191:0] alternate;
    bit has_alternate;
    longint sums [8];
    int shift_other;
    int slot;
    longint first_cycle;
    longint due;
    longint rb_done;
  } result_t;

  typedef struct {
    int gid;
    int symbol;
    longint first_cycle;
    bit slot_start;
  } symbol_start_t;

  localparam int STYLE_VARIED = 0;
  localparam int STYLE_STEADY = 1;
  localparam int STYLE_CALM = 2;

  // sample, weight and upstream data for the bench
  class ulc_stimulus;

    int sample_i [12][8];
    int sample_q [12][8];
    int steady_i [12][8];
    int steady_q [12][8];

    // varied RBs spread the levels over every difference bucket and the clip counts over every clip bucket
    function void make_rb(int style);
      if (style == STYLE_STEADY) begin
        sample_i = steady_i;
        sample_q = steady_q;
        return;
      end
      for (int a = 0; a < 8; a++) begin
        int amplitude;
        int clips;
        int pick;
        amplitude = style == STYLE_CALM ? ulc_random::range(2, 4) : ulc_random::range(0, 6);
        pick = ulc_random::range(0, 99);
        if (style == STYLE_CALM || pick < 55)
          clips = 0;
        else if (pick < 70)
          clips = 1;
        else if (pick < 82)
          clips = ulc_random::range(2, 3);
        else
          clips = ulc_random::range(4, 12);
        for (int j = 0; j < 12; j++) begin
          int limit;
          limit = 2046 >> amplitude;
          sample_i[j][a] = ulc_random::range(-limit, limit);
          sample_q[j][a] = ulc_random::range(-limit, limit);
        end
        for (int c = 0; c < clips; c++) begin
          int j;
          j = (c * 7 + a) % 12;
          if (ulc_random::range(0, 1) == 1)
            sample_i[j][a] = ulc_random::range(0, 1) == 1 ? 2047 : -2048;
          else
            sample_q[j][a] = ulc_random::range(0, 1) == 1 ? 2047 : -2048;
        end
      end
    endfunction

    // keeps the current RB for the steady style, scaled by numerator / denominator
    function void hold_steady(int numerator, int denominator);
      for (int j = 0; j < 12; j++)
        for (int a = 0; a < 8; a++) begin
          steady_i[j][a] = sample_i[j][a] * numerator / denominator;
          steady_q[j][a] = sample_q[j][a] * numerator / denominator;
        end
    endfunction

    function bit [95:0] beat_data(int beat);
      bit [95:0] data;
      for (int k = 0; k < 4; k++) begin
        data[24 * k +: 12] = 12'(sample_i[beat / 2][4 * (beat % 2) + k]);
        data[24 * k + 12 +: 12] = 12'(sample_q[beat / 2][4 * (beat % 2) + k]);
      end
      return data;
    endfunction

    function bit [383:0] random_row();
      bit [383:0] row;
      for (int i = 0; i < 32; i++) begin
        int value;
        int pick;
        pick = ulc_random::range(0, 99);
        if (pick < 3)
          value = 2047;
        else if (pick < 6)
          value = -2048;
        else
          value = ulc_random::range(-2048, 2047);
        row[12 * i +: 12] = 12'(value);
      end
      return row;
    endfunction

    // upstream sums, some near full scale so that the chain add saturates
    function bit [191:0] random_upstream();
      bit [191:0] data;
      for (int c = 0; c < 8; c++) begin
        int pick;
        int value;
        pick = ulc_random::range(0, 9);
        if (pick < 8)
          value = ulc_random::range(-(1 << 22), 1 << 22);
        else if (pick == 8)
          value = 8388607 - ulc_random::range(0, 1 << 20);
        else
          value = -8388608 + ulc_random::range(0, 1 << 20);
        data[24 * c +: 24] = 24'(value);
      end
      return data;
    endfunction

  endclass

  class ulc_model;

    // compute registers
    bit run;
    bit head;
    int shift;
    int smooth;
    int rb_count;
    int head_delay;
    int head_period;
    int irq_enable;
    bit [4:0] score_table [32];
    bit active;
    bit armed;
    bit [383:0] stage;
    bit [11:0] stage_known;
    bit [127:0] map_data;
    bit map_known;

    // macros, which keep their contents through reset
    bit [383:0] weight_row [256];
    bit weight_known [256];
    bit [15:0] map_field [8][274];

    // stream position
    bit running;
    int symbol;
    int rb;
    int beat;
    int gid;
    longint first_cycle;
    bit slot_first_rb;
    int slot;
    longint slot_rb_cycle;
    int sample_i [12][8];
    int sample_q [12][8];

    // weight buffer whose use is not yet known
    bit late_arm;
    int uncertain_slot;
    bit uncertain_from_now;

    // bookkeeping
    int framing_events;
    int rb_total;
    int level_last [8];
    string problem;

    result_t results [$];
    result_t by_key [int];
    symbol_start_t starts [$];

    // full-scale beats since the latest clear of ERRORS.SATURATED, which acts in one cycle from clear_first to
    // clear_last, or in every one of them for a compute reset
    longint saturated_beats [$];
    longint clear_first;
    longint clear_last;
    bit clear_held;
    bit saturated_open;

    function new();
      for (int r = 0; r < 256; r++) begin
        weight_row[r] = '0;
        weight_known[r] = 1'b0;
      end
      slot = 0;
      slot_rb_cycle = -1000000;
      uncertain_slot = -1;
      uncertain_from_now = 1'b0;
      framing_events = 0;
      rb_total = 0;
      problem = "";
      clear_first = 0;
      clear_last = NEVER;
      clear_held = 1'b1;
      saturated_open = 1'b0;
      compute_reset();
    endfunction

    function void sweep();
      for (int a = 0; a < 8; a++)
        for (int n = 0; n < 274; n++)
          map_field[a][n] = MAP_SWEPT;
    endfunction

    function void compute_reset();
      run = 1'b0;
      head = 1'b0;
      shift = 0;
      smooth = 4;
      rb_count = RB_COUNT_RESET;
      head_delay = HEAD_DELAY_RESET;
      head_period = HEAD_PERIOD_RESET;
      irq_enable = 0;
      for (int i = 0; i < 32; i++)
        score_table[i] = 5'(16 - 4 * (i >> 3));
      active = 1'b0;
      armed = 1'b0;
      // the weight stage and the map data register have no reset value
      stage = '0;
      stage_known = '0;
      map_data = '0;
      map_known = 1'b0;
      running = 1'b0;
      symbol = 0;
      rb = 0;
      beat = 0;
      late_arm = 1'b0;
      uncertain_from_now = 1'b0;
      results.delete();
      by_key.delete();
      starts.delete();
      sweep();
    endfunction

    // stream input, one accepted beat
    function void accept_beat(bit [95:0] data, bit last, bit user, longint cycle, int source_gid);
      if (!running) begin
        if (!(user && run))
          return;
        running = 1'b1;
        symbol = 0;
        rb = 0;
        beat = 0;
        slot_first_rb = 1'b1;
        slot++;
      end else if (user) begin
        if (!run) begin
          running = 1'b0;
          if (rb != 0 || beat != 0)
            problem = "stream stopped inside a symbol";
          return;
        end
        if (rb != 0 || beat != 0)
          problem = "slot start inside a symbol";
        symbol = 0;
        slot_first_rb = 1'b1;
        slot++;
      end

      if (rb == 0 && beat == 0) begin
        symbol_start_t start;
        gid = source_gid;
        first_cycle = cycle;
        start.gid = gid;
        start.symbol = symbol;
        start.first_cycle = cycle;
        start.slot_start = slot_first_rb;
        starts.push_back(start);
      end

      for (int k = 0; k < 4; k++) begin
        int antenna;
        antenna = 4 * (beat % 2) + k;
        sample_i[beat / 2][antenna] = sign_extend12(data[24 * k +: 12]);
        sample_q[beat / 2][antenna] = sign_extend12(data[24 * k + 12 +: 12]);
      end

      if (last != (rb == rb_count - 1 && beat == 23))
        framing_events++;

      beat++;
      if (beat == 24) begin
        process_rb(cycle);
        beat = 0;
        rb++;
        if (rb == rb_count) begin
          rb = 0;
          symbol = (symbol + 1) % 16;
        end
      end
    endfunction

    function void scaled_weights(bit buffer, int bundle, int score [8], output int weight_i [8][4], output int weight_q [8][4], output bit known);
      known = 1'b1;
      for (int a = 0; a < 8; a++) begin
        int row;
        row = {buffer, 6'(bundle), 1'(a / 4)};
        if (!weight_known[row])
          known = 1'b0;
        for (int l = 0; l < 4; l++) begin
          int index;
          index = 4 * (a % 4) + l;
          weight_i[a][l] = scale_weight(sign_extend12(weight_row[row][24 * index +: 12]), score[a]);
          weight_q[a][l] = scale_weight(sign_extend12(weight_row[row][24 * index + 12 +: 12]), score[a]);
        end
      end
    endfunction

    // layer sums before the shift, I and Q of layer l in entries 2l and 2l+1
    function void accumulate(int subcarrier, int weight_i [8][4], int weight_q [8][4], output longint sums [8]);
      for (int l = 0; l < 4; l++) begin
        sums[2 * l] = 0;
        sums[2 * l + 1] = 0;
        for (int a = 0; a < 8; a++) begin
          longint x_i;
          longint x_q;
          x_i = sample_i[subcarrier][a];
          x_q = sample_q[subcarrier][a];
          sums[2 * l] += x_i * weight_i[a][l] - x_q * weight_q[a][l];
          sums[2 * l + 1] += x_i * weight_q[a][l] + x_q * weight_i[a][l];
        end
      end
    endfunction

    function bit [191:0] combine(int subcarrier, int weight_i [8][4], int weight_q [8][4]);
      longint sums [8];
      accumulate(subcarrier, weight_i, weight_q, sums);
      return shifted(sums, shift);
    endfunction

    function void process_rb(longint cycle);
      int score [8];
      int weight_i [8][4];
      int weight_q [8][4];
      int other_i [8][4];
      int other_q [8][4];
      bit known;
      bit other_known;
      bit uncertain;

      // detector
      for (int a = 0; a < 8; a++) begin
        longint power;
        int clips;
        int level;
        int reference;
        int difference;
        bit valid;
        power = 0;
        clips = 0;
        for (int j = 0; j < 12; j++) begin
          power += longint'(sample_i[j][a]) * sample_i[j][a] + longint'(sample_q[j][a]) * sample_q[j][a];
          if (is_clipped(sample_i[j][a]) || is_clipped(sample_q[j][a]))
            clips++;
        end
        level = level_of(power);
        level_last[a] = level;
        valid = map_field[a][rb][15:11] <= 16;
        reference = int'(map_field[a][rb][10:0]);
        difference = valid ? level - reference : 0;
        score[a] = table_score(score_table[8 * clip_bucket(clips) + difference_bucket(difference)]);
        map_field[a][rb] = {5'(score[a]), 11'(valid ? reference_next(reference, level, smooth) : level)};
      end

      // buffer swap at the first RB of a slot
      if (slot_first_rb) begin
        if (late_arm) begin
          // an arm that completed after this slot's first RB went in flips here or one slot earlier
          active = ~active;
          armed = 1'b0;
          late_arm = 1'b0;
        end else if (armed) begin
          active = ~active;
          armed = 1'b0;
        end
        slot_first_rb = 1'b0;
        slot_rb_cycle = cycle;
        if (uncertain_from_now)
          uncertain_slot = slot;
      end
      uncertain = uncertain_slot == slot;

      // scaler and lanes
      scaled_weights(active, rb / 6, score, weight_i, weight_q, known);
      scaled_weights(~active, rb / 6, score, other_i, other_q, other_known);
      if (!known)
        problem = $sformatf("buffer %0d bundle %0d used before it was loaded", active, rb / 6);
      if (uncertain && !other_known)
        problem = $sformatf("buffer %0d bundle %0d may be used before it was loaded", ~active, rb / 6);

      for (int j = 0; j < 12; j++) begin
        result_t result;
        result.gid = gid;
        result.subcarrier = 12 * rb + j;
        result.symbol = symbol;
        result.first = result.subcarrier == 0;
        accumulate(j, weight_i, weight_q, result.sums);
        result.data = shifted(result.sums, shift);
        result.shift_other = -1;
        result.alternate = combine(j, other_i, other_q);
        result.has_alternate = uncertain;
        result.slot = slot;
        result.first_cycle = first_cycle;
        result.due = head_due(first_cycle, head_delay, head_period, result.subcarrier);
        result.rb_done = cycle;
        results.push_back(result);
        by_key[key_of(gid, result.subcarrier)] = result;
      end
      rb_total++;
    endfunction

    // ERRORS.SATURATED
    function void saturation_beat(bit [191:0] data, longint cycle);
      if (is_full_scale(data))
        saturated_beats.push_back(cycle);
    endfunction

    function void saturation_window(longint first, longint last, bit held);
      clear_first = first;
      clear_last = last;
      clear_held = held;
      saturated_open = 1'b0;
      while (saturated_beats.size() > 0 && saturated_beats[0] < saturation_since())
        void'(saturated_beats.pop_front());
    endfunction

    // no beat leaves while rst_n is asserted, so only later beats count
    function void saturation_reset(longint first, longint last);
      saturation_window(first, last, 1'b1);
    endfunction

    // a write of 1 that completed before a later compute reset is covered by that reset
    function void saturation_clear(longint first, longint last);
      if (first > clear_first)
        saturation_window(first, last, 1'b0);
    endfunction

    // a beat seen at the first edge of a reset left in the cycle in which rst_n was asserted
    function longint saturation_since();
      return clear_held ? clear_first + 1 : clear_first - SATURATION_SLACK;
    endfunction

    // 1 or 0 where the field rule fixes the bit for a read between the two cycles, -1 where either value is right
    function int saturation_expect(longint first, longint last);
      bit certain;
      bit possible;
      if (saturated_open || first - (clear_held ? 1 : SATURATION_SLACK) <= clear_last)
        return -1;
      certain = 1'b0;
      possible = 1'b0;
      foreach (saturated_beats[i]) begin
        if (saturated_beats[i] > clear_last + SATURATION_SLACK && saturated_beats[i] < first - SATURATION_SLACK)
          certain = 1'b1;
        if (saturated_beats[i] >= saturation_since() && saturated_beats[i] <= last)
          possible = 1'b1;
      end
      if (certain)
        return 1;
      return possible ? -1 : 0;
    endfunction

    function bit saturated_throughout(longint first, longint last);
      longint next;
      next = first;
      foreach (saturated_beats[i])
        if (saturated_beats[i] == next)
          next++;
      return next > last;
    endfunction

    function longint saturated_latest();
      return saturated_beats.size() > 0 ? saturated_beats[$] : -1;
    endfunction

    // waiting results from the given subcarrier on may take a SHIFT written after the stop
    function void shift_written(int other, int from_subcarrier);
      for (int i = 0; i < results.size(); i++)
        if (results[i].subcarrier >= from_subcarrier)
          results[i].shift_other = other;
    endfunction

    // an arm that completed after the current slot's first RB was accepted
    function void arm_late();
      if (armed || late_arm)
        return;
      late_arm = 1'b1;
      for (int i = 0; i < results.size(); i++)
        if (results[i].slot == slot)
          results[i].has_alternate = 1'b1;
      uncertain_slot = slot;
    endfunction

    // an arm whose effect is unknown (a transfer cut by hresetn)
    function void buffer_uncertain(bit enable);
      uncertain_from_now = enable;
      if (enable) begin
        uncertain_slot = slot;
        for (int i = 0; i < results.size(); i++)
          if (results[i].slot == slot)
            results[i].has_alternate = 1'b1;
      end
    endfunction

    function bit [127:0] map_word(int bank, int word);
      bit [127:0] value;
      for (int h = 0; h < 2; h++)
        for (int a = 0; a < 4; a++)
          value[64 * h + 16 * a +: 16] = map_field[4 * bank + a][2 * word + h];
      return value;
    endfunction

    function bit is_fabric(int unsigned address);
      return address == ADDR_ID || address == ADDR_FABRIC_STATUS;
    endfunction

    function bit is_mapped(int unsigned address);
      if (address[1:0] != 0)
        return 1'b0;
      if (address inside {ADDR_ID, ADDR_FABRIC_STATUS, ADDR_CTRL, ADDR_RB_COUNT, ADDR_HEAD_DELAY, ADDR_HEAD_PERIOD,
                          ADDR_COMMAND, ADDR_STATUS, ADDR_ERRORS, ADDR_IRQ_ENABLE, ADDR_WEIGHT_WRITE,
                          ADDR_WEIGHT_READ, ADDR_MAP_READ})
        return 1'b1;
      if (address >= ADDR_SCORE_TABLE && address < ADDR_SCORE_TABLE + 128)
        return 1'b1;
      if (address >= ADDR_WEIGHT_STAGE && address < ADDR_WEIGHT_STAGE + 48)
        return 1'b1;
      if (address >= ADDR_MAP_DATA && address < ADDR_MAP_DATA + 16)
        return 1'b1;
      return 1'b0;
    endfunction

    // expected read data, with a mask of the bits that are compared
    function void read_register(int unsigned address, output bit error, output bit [31:0] value, output bit [31:0] mask);
      error = 1'b0;
      value = '0;
      mask = '1;
      if (!is_mapped(address)) begin
        error = 1'b1;
        return;
      end
      if (address >= ADDR_SCORE_TABLE && address < ADDR_SCORE_TABLE + 128) begin
        value = 32'(score_table[(address - ADDR_SCORE_TABLE) / 4]);
        return;
      end
      if (address >= ADDR_WEIGHT_STAGE && address < ADDR_WEIGHT_STAGE + 48) begin
        int word;
        word = (address - ADDR_WEIGHT_STAGE) / 4;
        value = stage[32 * word +: 32];
        if (!stage_known[word])
          mask = '0;
        return;
      end
      if (address >= ADDR_MAP_DATA && address < ADDR_MAP_DATA + 16) begin
        value = map_data[32 * ((address - ADDR_MAP_DATA) / 4) +: 32];
        if (!map_known)
          mask = '0;
        return;
      end
      case (address)
        ADDR_ID:            value = ID_VALUE;
        ADDR_FABRIC_STATUS: value = 32'h1;
        ADDR_CTRL:          value = {21'b0, 3'(smooth), 4'(shift), 2'b0, head, run};
        ADDR_RB_COUNT:      value = 32'(rb_count);
        ADDR_HEAD_DELAY:    value = 32'(head_delay);
        ADDR_HEAD_PERIOD:   value = 32'(head_period);
        ADDR_STATUS: begin
          value = {20'b0, 4'(symbol), 3'b0, running, 1'b0, ~armed, armed, active};
          mask = ~(STATUS_SWEEP_BUSY | STATUS_RUNNING | STATUS_SYMBOL);
          if (late_arm || uncertain_from_now || uncertain_slot == slot)
            mask &= ~(STATUS_ACTIVE | STATUS_ARMED | STATUS_IDLE_VALID);
        end
        ADDR_ERRORS:        mask = ~ERR_ALL;
        ADDR_IRQ_ENABLE:    value = 32'(irq_enable);
        default:            value = '0;
      endcase
    endfunction

    // applies a write and tells whether it is refused
    function void write_register(int unsigned address, bit [31:0] data, output bit error);
      error = 1'b0;
      if (!is_mapped(address)) begin
        error = 1'b1;
        return;
      end
      if (address >= ADDR_SCORE_TABLE && address < ADDR_SCORE_TABLE + 128) begin
        score_table[(address - ADDR_SCORE_TABLE) / 4] = data[4:0];
        return;
      end
      if (address >= ADDR_WEIGHT_STAGE && address < ADDR_WEIGHT_STAGE + 48) begin
        int word;
        word = (address - ADDR_WEIGHT_STAGE) / 4;
        stage[32 * word +: 32] = data;
        stage_known[word] = 1'b1;
        return;
      end
      case (address)
        ADDR_CTRL: begin
          bit new_head;
          int new_shift;
          int new_smooth;
          new_head = data[1];
          new_shift = int'(data[7:4]);
          new_smooth = data[10:8] > 4 ? 4 : int'(data[10:8]);
          if (running && (new_head != head || new_shift != shift || new_smooth != smooth)) begin
            error = 1'b1;
          end else begin
            run = data[0];
            head = new_head;
            shift = new_shift;
            smooth = new_smooth;
          end
        end
        ADDR_RB_COUNT: begin
          int value;
          value = int'(data[8:0]);
          if (value < 1 || value > RB_MAX || (running && value != rb_count))
            error = 1'b1;
          else
            rb_count = value;
        end
        ADDR_HEAD_DELAY: begin
          if (running && int'(data[15:0]) != head_delay)
            error = 1'b1;
          else
            head_delay = int'(data[15:0]);
        end
        ADDR_HEAD_PERIOD: begin
          if (running && int'(data[15:0]) != head_period)
            error = 1'b1;
          else
            head_period = int'(data[15:0]);
        end
        ADDR_COMMAND: begin
          if (data[1] && running) begin
            error = 1'b1;
          end else begin
            if (data[0] && !armed && !late_arm)
              armed = 1'b1;
            if (data[1])
              sweep();
          end
        end
        ADDR_IRQ_ENABLE:
          irq_enable = int'(data[4:0]);
        ADDR_WEIGHT_WRITE: begin
          bit [7:0] row;
          row = data[7:0];
          if (row[7] == active || armed || late_arm || row[6:1] > BUNDLE_LAST) begin
            error = 1'b1;
          end else begin
            weight_row[row] = stage;
            weight_known[row] = &stage_known;
          end
        end
        ADDR_WEIGHT_READ: begin
          bit [7:0] row;
          row = data[7:0];
          if (row[6:1] > BUNDLE_LAST) begin
            error = 1'b1;
          end else begin
            stage = weight_row[row];
            stage_known = {12{weight_known[row]}};
          end
        end
        ADDR_MAP_READ: begin
          if (data[7:0] > MAP_WORDS - 1) begin
            error = 1'b1;
          end else begin
            map_data = map_word(int'(data[8]), int'(data[7:0]));
            map_known = 1'b1;
          end
        end
        default: ;
      endcase
    endfunction

  endclass

endpackage
