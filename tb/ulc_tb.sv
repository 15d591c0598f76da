`timescale 1ns/1ps

package ulc_bench_pkg;

  import ulc_model_pkg::*;

  localparam int KIND_TRANSFER = 0;
  localparam int KIND_IDLE = 1;
  localparam int KIND_BUSY = 2;
  localparam int KIND_OTHER = 3;

  localparam int WAIT_ANY = 0;
  localparam int WAIT_NONE = 1;
  localparam int WAIT_BRIDGE = 2;

  typedef struct {
    int kind;
    bit write;
    bit [15:0] address;
    bit [2:0] size;
    bit [31:0] wdata;
    bit sequential;
    int other_waits;
    bit expect_error;
    bit [31:0] expect_value;
    bit [31:0] expect_mask;
    int wait_rule;
    bit unchecked;
    bit done;
    bit aborted;
    bit error;
    bit [31:0] rdata;
    int waits;
    longint taken_cycle;
    longint done_cycle;
    longint taken_hcycle;
    realtime done_time;
  } transfer_t;

  // AHB transfers queued for the master, each with the model's answer at the time it is queued
  class ulc_requests;

    ulc_model model;
    transfer_t batch [$];
    bit compute_down;

    function new(ulc_model model);
      this.model = model;
      compute_down = 1'b1;
    endfunction

    function transfer_t blank();
      transfer_t transfer;
      transfer.kind = KIND_TRANSFER;
      transfer.write = 1'b0;
      transfer.address = '0;
      transfer.size = 3'd2;
      transfer.wdata = '0;
      transfer.sequential = 1'b0;
      transfer.other_waits = 0;
      transfer.expect_error = 1'b0;
      transfer.expect_value = '0;
      transfer.expect_mask = '0;
      transfer.wait_rule = WAIT_ANY;
      transfer.unchecked = 1'b0;
      transfer.done = 1'b0;
      transfer.aborted = 1'b0;
      transfer.error = 1'b0;
      transfer.rdata = '0;
      transfer.waits = 0;
      transfer.taken_cycle = -1;
      transfer.done_cycle = -1;
      transfer.taken_hcycle = -1;
      transfer.done_time = 0;
      return transfer;
    endfunction

    function transfer_t expect_of(transfer_t transfer, bit apply);
      bit error;
      bit [31:0] value;
      bit [31:0] mask;
      if (transfer.size != 3'd2 || transfer.address[1:0] != 0 || !model.is_mapped(transfer.address)) begin
        transfer.expect_error = 1'b1;
        return transfer;
      end
      if (model.is_fabric(transfer.address)) begin
        transfer.wait_rule = WAIT_NONE;
      end else begin
        transfer.wait_rule = WAIT_BRIDGE;
        if (compute_down) begin
          transfer.expect_error = 1'b1;
          return transfer;
        end
      end
      if (transfer.write) begin
        if (apply) begin
          model.write_register(transfer.address, transfer.wdata, error);
          transfer.expect_error = error;
        end
      end else begin
        model.read_register(transfer.address, error, value, mask);
        transfer.expect_error = error;
        transfer.expect_value = value;
        transfer.expect_mask = mask;
      end
      return transfer;
    endfunction

    function void add_write(int unsigned address, bit [31:0] data);
      transfer_t transfer;
      transfer = blank();
      transfer.write = 1'b1;
      transfer.address = 16'(address);
      transfer.wdata = data;
      batch.push_back(expect_of(transfer, 1'b1));
    endfunction

    function void add_read(int unsigned address);
      transfer_t transfer;
      transfer = blank();
      transfer.address = 16'(address);
      batch.push_back(expect_of(transfer, 1'b1));
    endfunction

    function void add_read_masked(int unsigned address, bit [31:0] mask);
      transfer_t transfer;
      transfer = blank();
      transfer.address = 16'(address);
      transfer = expect_of(transfer, 1'b1);
      transfer.expect_mask &= mask;
      batch.push_back(transfer);
    endfunction

    function void add_sized(bit write, int unsigned address, bit [2:0] size, bit [31:0] data);
      transfer_t transfer;
      transfer = blank();
      transfer.write = write;
      transfer.address = 16'(address);
      transfer.size = size;
      transfer.wdata = data;
      batch.push_back(expect_of(transfer, 1'b1));
    endfunction

    // idle, busy and other-slave cycles carry a write to CTRL that the slave must ignore
    function void add_kind(int kind, int other_waits);
      transfer_t transfer;
      transfer = blank();
      transfer.kind = kind;
      transfer.write = 1'b1;
      transfer.address = 16'(ADDR_CTRL);
      transfer.wdata = 32'(ulc_random::next());
      transfer.other_waits = other_waits;
      batch.push_back(transfer);
    endfunction

    function string check();
      foreach (batch[i]) begin
        transfer_t transfer;
        transfer = batch[i];
        if (transfer.kind != KIND_TRANSFER || transfer.aborted || transfer.unchecked)
          continue;
        if (transfer.error != transfer.expect_error)
          return $sformatf("%s of 0x%04x (size %0d, data 0x%08x) got %s, expected %s", transfer.write ? "write" : "read",
                           transfer.address, transfer.size, transfer.wdata, transfer.error ? "ERROR" : "OKAY",
                           transfer.expect_error ? "ERROR" : "OKAY");
        if (!transfer.error && !transfer.write && ((transfer.rdata ^ transfer.expect_value) & transfer.expect_mask) != 0)
          return $sformatf("read of 0x%04x gave 0x%08x, expected 0x%08x (mask 0x%08x)", transfer.address, transfer.rdata,
                           transfer.expect_value, transfer.expect_mask);
        if (!transfer.error && transfer.wait_rule == WAIT_NONE && transfer.waits != 0)
          return $sformatf("access of 0x%04x took %0d wait states, expected none", transfer.address, transfer.waits);
        if (!transfer.error && transfer.wait_rule == WAIT_BRIDGE && transfer.waits < 4)
          return $sformatf("compute register access of 0x%04x took %0d wait states, expected at least 4", transfer.address, transfer.waits);
      end
      return "";
    endfunction

  endclass

endpackage

module ulc_tb;

  import ulc_pkg::*;
  import ulc_model_pkg::*;
  import ulc_bench_pkg::*;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [95:0]  s_axis_tdata = '0;
  logic         source_valid = 1'b0;
  logic         probe_flip = 1'b0;
  wire          s_axis_tvalid = source_valid ^ probe_flip;
  wire          s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic [191:0] psum_in_data = '0;
  logic         psum_in_valid = 1'b0;
  logic         psum_in_first = 1'b0;
  logic [3:0]   psum_in_symbol = '0;
  wire  [191:0] psum_out_data;
  wire          psum_out_valid;
  wire          psum_out_first;
  wire  [3:0]   psum_out_symbol;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  // a second slave on the bus adds its own wait states
  logic         other_ready = 1'b1;
  assign hready = hreadyout & other_ready;

  ulc_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .psum_in_data    (psum_in_data),
    .psum_in_valid   (psum_in_valid),
    .psum_in_first   (psum_in_first),
    .psum_in_symbol  (psum_in_symbol),
    .psum_out_data   (psum_out_data),
    .psum_out_valid  (psum_out_valid),
    .psum_out_first  (psum_out_first),
    .psum_out_symbol (psum_out_symbol),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // clocks
  real clk_period = 0.889;
  real clk_high = 0.445;
  real clk_low = 0.444;
  localparam real HCLK_PERIOD = 2.0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk_low = clk_period - clk_high;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // hclk starts out of phase with clk and stays asynchronous to it
  initial begin
    #0.313;
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
    end
  end

  longint cycle = 0;
  longint hcycle = 0;
  always @(negedge clk) cycle <= cycle + 1;
  always @(negedge hclk) hcycle <= hcycle + 1;

  ulc_model model;
  ulc_requests bus;
  string test_name = "workload";
  int seed = 1;
  real watchdog_ns = 400000.0;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, %0t, clk cycle %0d, hclk cycle %0d)", reason, test_name, $realtime, cycle, hcycle);
    $error("%s", reason);
    $finish;
  endfunction

  always #1000.0 begin
    if ($realtime > watchdog_ns)
      fail("watchdog: the run did not finish in time");
  end

  // stream source
  typedef struct {
    bit [95:0] data;
    bit last;
    bit user;
    longint earliest;
    int gid;
    int label;
    int gate;
  } beat_t;

  beat_t source_queue [$];
  beat_t source_beat;
  bit presenting = 1'b0;
  bit gate_open [int];
  longint accept_cycle [int];
  longint last_accept_cycle = 0;
  int accepted_beats = 0;
  bit run_window_open = 1'b0;

  // symbols made by the bench, as a head upstream would number them
  int next_gid = 0;
  int slot_position = 0;
  int gid_symbol [int];
  int gid_rb_count [int];
  bit gid_slot_start [int];
  bit started_gid [int];

  ulc_stimulus stimulus;

  localparam int FRAMING_NONE = 0;
  localparam int FRAMING_EARLY = 1;
  localparam int FRAMING_MISSING = 2;

  localparam int STOP_INSIDE = -2;

  // chain input driven as an upstream slice would
  typedef struct {
    longint at;
    bit [191:0] data;
    bit first;
    bit [3:0] symbol;
    int gid;
    int subcarrier;
  } chain_beat_t;

  chain_beat_t chain_queue [$];
  longint chain_last_at = -1;
  int chain_last_symbol = -1;
  int chain_tag_gid = -1;
  int chain_tag_subcarrier = 0;
  bit chain_follow = 1'b0;
  int chain_hold = 0;
  int chain_period = 0;

  typedef struct {
    bit valid;
    bit [191:0] data;
    bit first;
    bit [3:0] symbol;
    int gid;
    int subcarrier;
  } chain_entry_t;

  chain_entry_t chain_log [$];

  // compute reset windows in clk cycles, where an edge at the very time of an assertion does not count
  realtime compute_reset_time = -1.0;
  realtime fabric_reset_time = -1.0;
  bit checks_on = 1'b0;
  bit in_reset = 1'b0;
  longint reset_first_edge = -1;
  longint release_edge = -1;
  bit waiting_ready = 1'b0;
  longint ready_edge = -1;
  int ready_latency_max = 0;
  bit ready_last = 1'b0;
  realtime ready_fall_time = 0;

  // output checks
  localparam int POLICY_MUST = 0;
  localparam int POLICY_MAY = 1;
  int symbol_policy [int];
  bit broken [int];
  int slot_choice [int];
  int last_alternate_slot = -1;
  bit monotone_buffers = 1'b0;
  bit late_seen = 1'b0;
  bit exact_schedule = 1'b0;
  bit latency_check = 1'b0;
  int latency_max = 0;
  int measure_gid = -1;
  longint measure_first = -1;
  longint measure_last = -1;
  int measure_count = 0;
  int head_beats = 0;
  bit unpaired_seen = 1'b0;
  int paired_count = 0;
  int unpaired_count = 0;
  int framing_base = 0;

  // chain timeline and the lag it allows
  longint timeline [int];
  int lag_margin = 0;

  function automatic bit match_result(result_t result, bit [191:0] primary, bit [191:0] alternate, bit [191:0] observed);
    bit primary_match;
    bit alternate_match;
    int choice;
    primary_match = observed == primary;
    alternate_match = result.has_alternate && observed == alternate;
    if (!primary_match && !alternate_match)
      return 1'b0;
    if (primary_match && alternate_match)
      return 1'b1;
    choice = alternate_match ? 1 : 0;
    if (slot_choice.exists(result.slot)) begin
      if (slot_choice[result.slot] != choice)
        fail($sformatf("RBs of slot %0d were scaled with different weight buffers", result.slot));
    end else begin
      slot_choice[result.slot] = choice;
      if (choice == 1) begin
        if (result.slot > last_alternate_slot)
          last_alternate_slot = result.slot;
      end else if (monotone_buffers && last_alternate_slot >= 0 && last_alternate_slot < result.slot) begin
        fail($sformatf("weight buffer flipped back in slot %0d: a swap took effect twice", result.slot));
      end
    end
    return 1'b1;
  endfunction

  function automatic string describe(bit [191:0] observed, bit [191:0] expected);
    for (int c = 0; c < 8; c++)
      if (observed[24 * c +: 24] != expected[24 * c +: 24])
        return $sformatf("layer %0d %s is %0d, expected %0d", c / 2, c % 2 ? "Q" : "I",
                         $signed(observed[24 * c +: 24]), $signed(expected[24 * c +: 24]));
    return "equal";
  endfunction

  function automatic void check_head();
    result_t result;
    if (!psum_out_valid)
      return;
    if (model.results.size() == 0)
      fail("psum_out beat with no local result due");
    result = model.results.pop_front();
    if (psum_out_first !== result.first || psum_out_symbol !== 4'(result.symbol))
      fail($sformatf("head beat first %0b symbol %0d, expected first %0b symbol %0d (subcarrier %0d)",
                     psum_out_first, psum_out_symbol, result.first, result.symbol, result.subcarrier));
    if (!match_result(result, result.data, result.alternate, psum_out_data))
      fail($sformatf("head beat of symbol %0d subcarrier %0d: %s", result.gid, result.subcarrier,
                     describe(psum_out_data, result.data)));
    if (cycle < result.due)
      fail($sformatf("head subcarrier %0d left %0d cycles before its scheduled cycle", result.subcarrier, result.due - cycle));
    if (cycle > result.due)
      late_seen = 1'b1;
    if (exact_schedule && cycle != result.due)
      fail($sformatf("head subcarrier %0d of symbol %0d left %0d cycles after its scheduled cycle",
                     result.subcarrier, result.gid, cycle - result.due));
    if (latency_check && result.subcarrier % 12 == 0) begin
      int latency;
      latency = int'(cycle - result.rb_done);
      if (latency > latency_max)
        latency_max = latency;
      if (latency > 72)
        fail($sformatf("RB %0d left %0d cycles after its last beat, more than 72", result.subcarrier / 12, latency));
    end
    if (measure_gid >= 0 && result.gid >= measure_gid) begin
      if (measure_first < 0)
        measure_first = cycle;
      measure_last = cycle;
      measure_count++;
    end
    head_beats++;
  endfunction

  function automatic int policy_of(int gid);
    return symbol_policy.exists(gid) ? symbol_policy[gid] : POLICY_MUST;
  endfunction

  function automatic void check_chain(chain_entry_t entry, bit lossy);
    result_t result;
    bit forwarded;
    bit paired;
    int key;
    if (!entry.valid) begin
      if (psum_out_valid)
        fail("psum_out beat without a psum_in beat 4 cycles earlier");
      return;
    end
    if (!psum_out_valid) begin
      if (lossy)
        return;
      fail($sformatf("psum_in beat (symbol %0d subcarrier %0d) missing on psum_out 4 cycles later", entry.gid, entry.subcarrier));
    end
    if (psum_out_first !== entry.first || psum_out_symbol !== entry.symbol)
      fail("psum_out first or symbol differs from psum_in 4 cycles earlier");
    forwarded = psum_out_data == entry.data;
    key = key_of(entry.gid, entry.subcarrier);
    if (entry.gid < 0 || !model.by_key.exists(key)) begin
      if (!forwarded)
        fail($sformatf("psum_out data changed with no local result (symbol %0d subcarrier %0d)", entry.gid, entry.subcarrier));
      if (entry.gid >= 0 && started_gid.exists(entry.gid) && policy_of(entry.gid) == POLICY_MUST)
        fail($sformatf("psum_in beat of symbol %0d subcarrier %0d came before its local RB was accepted", entry.gid, entry.subcarrier));
      broken[entry.gid] = 1'b1;
      unpaired_seen = 1'b1;
      unpaired_count++;
      return;
    end
    result = model.by_key[key];
    if (result.symbol != int'(entry.symbol))
      fail("bench: symbol index of the chain differs from the slice's");
    paired = match_result(result, chain_add(entry.data, result.data), chain_add(entry.data, result.alternate), psum_out_data);
    if (paired && !forwarded) begin
      if (broken.exists(entry.gid))
        fail($sformatf("symbol %0d subcarrier %0d paired after an unpaired beat of its symbol", entry.gid, entry.subcarrier));
      paired_count++;
    end else if (!paired && forwarded) begin
      if (policy_of(entry.gid) == POLICY_MUST)
        fail($sformatf("psum_in beat of symbol %0d subcarrier %0d left without its local result", entry.gid, entry.subcarrier));
      broken[entry.gid] = 1'b1;
      unpaired_seen = 1'b1;
      unpaired_count++;
    end else if (!paired) begin
      fail($sformatf("symbol %0d subcarrier %0d: psum_out is neither psum_in nor psum_in plus the local result: %s",
                     entry.gid, entry.subcarrier, describe(psum_out_data, chain_add(entry.data, result.data))));
    end
  endfunction

  // local results of a symbol that looks older than the previous chain symbol may be discarded
  function automatic void queue_chain(int gid, longint start, int period);
    if (chain_last_symbol >= 0 && symbol_older(gid_symbol[gid], chain_last_symbol))
      symbol_policy[gid] = POLICY_MAY;
    chain_last_symbol = gid_symbol[gid];
    for (int k = 0; k < gid_rb_count[gid] * 12; k++) begin
      chain_beat_t beat;
      beat.at = start + ((longint'(k) * period) >>> 8);
      if (beat.at <= chain_last_at)
        fail("bench: chain beats overlap");
      beat.data = stimulus.random_upstream();
      beat.first = k == 0;
      beat.symbol = 4'(gid_symbol[gid]);
      beat.gid = gid;
      beat.subcarrier = k;
      chain_queue.push_back(beat);
      chain_last_at = beat.at;
    end
  endfunction

  function automatic void judge_lag(int gid, longint lag);
    if (lag > lag_margin && policy_of(gid) == POLICY_MUST)
      fail($sformatf("symbol %0d started %0d cycles behind the chain, more than the margin of %0d", gid, lag, lag_margin));
  endfunction

  function automatic void on_symbol_start(symbol_start_t start);
    longint at;
    started_gid[start.gid] = 1'b1;
    if (timeline.exists(start.gid))
      judge_lag(start.gid, start.first_cycle - timeline[start.gid]);
    if (gid_symbol.exists(start.gid) && start.symbol != gid_symbol[start.gid])
      fail("bench: the slice numbers a symbol differently from the source");
    if (chain_follow) begin
      at = start.first_cycle + chain_hold;
      if (at <= chain_last_at)
        at = chain_last_at + 1;
      if (at <= cycle)
        at = cycle + 1;
      queue_chain(start.gid, at, chain_period);
    end
  endfunction

  // every clk edge: checks first, then the stream handshake, then new inputs
  function automatic void clock_edge();
    bit ready_now;
    bit accepted;
    bit reset_edge;
    bit quiet;
    bit lossy;
    bit have_entry;
    chain_entry_t entry;
    chain_entry_t expected;

    ready_now = s_axis_tready;
    accepted = source_valid && ready_now;
    if (ready_last && !ready_now)
      ready_fall_time = $realtime;
    ready_last = ready_now;
    reset_edge = 1'b0;

    if (checks_on) begin
      if (scan_out !== 8'h00)
        fail("scan_out is not 0 while scan_en is 0");
      if ($isunknown(s_axis_tready) || $isunknown(psum_out_valid))
        fail("unknown value on s_axis_tready or psum_out_valid");
      if (psum_out_valid && $isunknown({psum_out_data, psum_out_first, psum_out_symbol}))
        fail("unknown value on a psum_out beat");
    end

    if (!rst_n && !in_reset && $realtime > compute_reset_time) begin
      in_reset = 1'b1;
      reset_first_edge = cycle;
      reset_edge = 1'b1;
      waiting_ready = 1'b0;
    end else if (rst_n && in_reset) begin
      in_reset = 1'b0;
      release_edge = cycle;
      waiting_ready = 1'b1;
    end

    quiet = reset_first_edge >= 0 && cycle > reset_first_edge && (in_reset || cycle <= release_edge + 136);
    lossy = reset_first_edge >= 0 && cycle > reset_first_edge && (in_reset || waiting_ready || cycle <= ready_edge + 8);
    // a downstream slice forwards beats again once its synchronized reset ends, before the sweep is over
    if (checks_on && quiet) begin
      if (ready_now)
        fail("s_axis_tready high during the compute reset or the map sweep");
      if (psum_out_valid && (model.head || in_reset))
        fail("psum_out_valid high during the compute reset or the map sweep");
    end
    if (waiting_ready && !in_reset) begin
      if (ready_now) begin
        waiting_ready = 1'b0;
        ready_edge = cycle;
        if (cycle - release_edge > ready_latency_max)
          ready_latency_max = int'(cycle - release_edge);
      end else if (checks_on && cycle - release_edge > 160) begin
        fail("s_axis_tready still low 160 cycles after rst_n was released");
      end
    end

    entry.valid = psum_in_valid;
    entry.data = psum_in_data;
    entry.first = psum_in_first;
    entry.symbol = psum_in_symbol;
    entry.gid = chain_tag_gid;
    entry.subcarrier = chain_tag_subcarrier;
    chain_log.push_back(entry);
    have_entry = 1'b0;
    if (chain_log.size() > 4) begin
      expected = chain_log.pop_front();
      have_entry = 1'b1;
    end
    if (checks_on && !quiet && model.head)
      check_head();
    if (checks_on && (!quiet || !in_reset) && !model.head && have_entry)
      check_chain(expected, lossy);

    if (accepted) begin
      presenting = 1'b0;
      accepted_beats++;
      last_accept_cycle = cycle;
      if (!in_reset) begin
        if (source_beat.user && run_window_open)
          fail("bench: a slot start was accepted while a RUN write was in flight");
        // a stop beat inside an RB ends the run there, and the partial RB gives no result
        if (source_beat.gid == STOP_INSIDE && model.running && !model.run)
          model.running = 1'b0;
        else
          model.accept_beat(source_beat.data, source_beat.last, source_beat.user, cycle, source_beat.gid);
        if (model.problem != "")
          fail({"bench: ", model.problem});
        if (source_beat.label >= 0)
          accept_cycle[source_beat.label] = cycle;
      end
    end
    if (reset_edge) begin
      model.compute_reset();
      started_gid.delete();
      late_seen = 1'b0;
      unpaired_seen = 1'b0;
      framing_base = model.framing_events;
    end
    while (model.starts.size() > 0)
      on_symbol_start(model.starts.pop_front());
    if (!model.head)
      model.results.delete();

    if (!presenting) begin
      if (source_queue.size() > 0 && source_queue[0].earliest <= cycle + 1 &&
          (source_queue[0].gate == 0 || gate_open.exists(source_queue[0].gate))) begin
        source_beat = source_queue.pop_front();
        presenting = 1'b1;
        source_valid <= 1'b1;
        s_axis_tdata <= source_beat.data;
        s_axis_tlast <= source_beat.last;
        s_axis_tuser <= source_beat.user;
      end else begin
        bit [63:0] junk;
        junk = random_next();
        source_valid <= 1'b0;
        s_axis_tdata <= {junk[31:0], junk};
        s_axis_tlast <= junk[40];
        s_axis_tuser <= junk[41];
      end
    end

    if (chain_queue.size() > 0 && chain_queue[0].at <= cycle)
      fail("bench: a chain beat missed its cycle");
    if (chain_queue.size() > 0 && chain_queue[0].at == cycle + 1) begin
      chain_beat_t beat;
      beat = chain_queue.pop_front();
      psum_in_valid <= 1'b1;
      psum_in_data <= beat.data;
      psum_in_first <= beat.first;
      psum_in_symbol <= beat.symbol;
      chain_tag_gid <= beat.gid;
      chain_tag_subcarrier <= beat.subcarrier;
    end else begin
      psum_in_valid <= 1'b0;
      psum_in_first <= cycle[0];
      psum_in_symbol <= cycle[4:1];
      chain_tag_gid <= -1;
    end
  endfunction

  always @(posedge clk)
    clock_edge();

  // tready must not follow tvalid within a cycle
  bit probe_on = 1'b1;
  always @(posedge clk) begin
    if (probe_on && checks_on && rst_n) begin
      bit ready_before;
      bit reset_before;
      #(clk_period * 0.2);
      ready_before = s_axis_tready;
      reset_before = rst_n;
      probe_flip = 1'b1;
      #(clk_period * 0.2);
      if (s_axis_tready !== ready_before && rst_n && reset_before)
        fail("s_axis_tready changes with s_axis_tvalid in the same cycle");
      probe_flip = 1'b0;
    end
  end

  // fabric side
  bit hclk_checks_on = 1'b0;
  int fabric_reset_edges = 0;
  always @(posedge hclk) begin
    if (!hresetn && $realtime > fabric_reset_time) begin
      fabric_reset_edges = fabric_reset_edges + 1;
      if (hclk_checks_on && fabric_reset_edges >= 2)
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0 || irq !== 1'b0)
          fail($sformatf("AHB outputs not at their reset values while hresetn is asserted: hreadyout %0b hresp %0b hrdata 0x%08x irq %0b",
                         hreadyout, hresp, hrdata, irq));
    end else if (hresetn) begin
      fabric_reset_edges = 0;
      if (hclk_checks_on && $isunknown({hreadyout, hresp, irq}))
        fail("unknown value on hreadyout, hresp or irq");
    end
  end

  // AHB master
  longint address_taken_hcycle = -1;

  function automatic void drive_address(int index);
    transfer_t transfer;
    bit [63:0] junk;
    junk = random_next();
    if (index < 0) begin
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = junk[15:0];
      hwrite = junk[16];
      hsize = junk[19:17];
      return;
    end
    transfer = bus.batch[index];
    haddr = transfer.address;
    hwrite = transfer.write;
    hsize = transfer.size;
    case (transfer.kind)
      KIND_TRANSFER: begin
        hsel = 1'b1;
        htrans = transfer.sequential ? 2'b11 : 2'b10;
      end
      KIND_IDLE: begin
        hsel = 1'b1;
        htrans = 2'b00;
      end
      KIND_BUSY: begin
        hsel = 1'b1;
        htrans = 2'b01;
      end
      default: begin
        hsel = 1'b0;
        htrans = 2'b10;
      end
    endcase
  endfunction

  // bus values from before the latest hclk edge
  // the master drives 100 ps after each edge, because Verilator turns nonblocking assignments in tasks into blocking ones
  logic sample_ready = 1'b1;
  logic sample_response = 1'b0;
  logic sample_slave_ready = 1'b1;
  logic [31:0] sample_rdata = '0;
  logic sample_resetn = 1'b0;
  always @(posedge hclk) begin
    sample_ready <= hready;
    sample_response <= hresp;
    sample_slave_ready <= hreadyout;
    sample_rdata <= hrdata;
    sample_resetn <= hresetn;
  end

  localparam real DRIVE_DELAY = 0.1;

  // one master process serves every caller, which keeps the inlined call sites small
  bit ahb_request = 1'b0;
  bit ahb_aligned = 1'b0;

  initial begin
    forever begin
      wait (ahb_request);
      ahb_sequence(ahb_aligned);
      ahb_request = 1'b0;
    end
  end

  // runs the batch back to back, starting at once when the caller stands at an hclk edge
  task automatic ahb_run(bit aligned);
    ahb_aligned = aligned;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic ahb_sequence(bit aligned);
    int count;
    int next;
    int data;
    int other_left;
    bit error_first;
    int guard;
    count = bus.batch.size();
    next = 0;
    data = -1;
    other_left = 0;
    error_first = 1'b0;
    guard = 0;
    if (count == 0)
      return;
    if (!aligned)
      @(posedge hclk);
    #(DRIVE_DELAY);
    drive_address(0);
    while (next < count || data >= 0) begin
      bit ready;
      bit response;
      bit slave_ready;
      bit [31:0] read_data;
      @(posedge hclk);
      #(DRIVE_DELAY);
      ready = sample_ready;
      response = sample_response;
      slave_ready = sample_slave_ready;
      read_data = sample_rdata;
      if (!sample_resetn || !hresetn) begin
        for (int i = 0; i < count; i++)
          if (!bus.batch[i].done)
            bus.batch[i].aborted = 1'b1;
        drive_address(-1);
        other_ready = 1'b1;
        return;
      end
      guard++;
      if (guard > 600)
        fail($sformatf("AHB transfer to 0x%04x never completes", bus.batch[data < 0 ? 0 : data].address));
      if (data >= 0) begin
        if (bus.batch[data].kind == KIND_TRANSFER) begin
          if (!ready) begin
            if (error_first)
              fail("ERROR response with hreadyout low in its second cycle");
            if (response)
              error_first = 1'b1;
            else
              bus.batch[data].waits++;
          end else begin
            if (response && !error_first)
              fail("ERROR response of a single cycle");
            if (!response && error_first)
              fail("ERROR response with hresp low in its second cycle");
            bus.batch[data].error = response;
            bus.batch[data].rdata = read_data;
            bus.batch[data].done = 1'b1;
            bus.batch[data].done_cycle = cycle;
            bus.batch[data].done_time = $realtime;
            error_first = 1'b0;
          end
        end else begin
          if (!slave_ready || response)
            fail("hreadyout low or hresp high in the data phase of a transfer that is not the slave's");
          if (ready) begin
            bus.batch[data].done = 1'b1;
            bus.batch[data].done_cycle = cycle;
            bus.batch[data].done_time = $realtime;
          end else if (bus.batch[data].kind == KIND_OTHER) begin
            other_left--;
            other_ready = other_left <= 0;
          end
        end
        if (ready)
          data = -1;
      end else if (!slave_ready || response) begin
        fail("hreadyout low or hresp high with no transfer in its data phase");
      end
      if (ready && next < count) begin
        data = next;
        bus.batch[next].taken_cycle = cycle;
        bus.batch[next].taken_hcycle = hcycle;
        address_taken_hcycle = hcycle;
        if (bus.batch[next].write)
          hwdata = bus.batch[next].wdata;
        else
          hwdata = 32'(random_next());
        if (bus.batch[next].kind == KIND_OTHER) begin
          other_left = bus.batch[next].other_waits;
          other_ready = other_left == 0;
        end
        next++;
        drive_address(next < count ? next : -1);
      end
    end
  endtask









  // STATUS read with explicit sweep and running bits, leaving out the symbol index
  function automatic void add_status(bit [31:0] set_bits, bit [31:0] mask);
    int last;
    bus.add_read(ADDR_STATUS);
    last = bus.batch.size() - 1;
    bus.batch[last].expect_value = (bus.batch[last].expect_value & ~(STATUS_SWEEP_BUSY | STATUS_RUNNING)) | set_bits;
    bus.batch[last].expect_mask = mask & ~STATUS_SYMBOL;
  endfunction

  function automatic void check_batch();
    string problem;
    problem = bus.check();
    if (problem != "")
      fail(problem);
  endfunction

  task automatic run_batch();
    ahb_run(1'b0);
    check_batch();
  endtask

  task automatic write_word(int unsigned address, bit [31:0] data);
    bus.batch.delete();
    bus.add_write(address, data);
    run_batch();
  endtask

  task automatic read_word(int unsigned address, output bit [31:0] value);
    bus.batch.delete();
    bus.add_read(address);
    run_batch();
    value = bus.batch[0].rdata;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hcycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // polls FABRIC_STATUS back to back and returns at the edge that showed COMPUTE_READY
  task automatic wait_compute_ready(realtime release_time, bit measure, bit aligned);
    int polls;
    int edges;
    polls = 0;
    forever begin
      bus.batch.delete();
      bus.add_read_masked(ADDR_FABRIC_STATUS, 32'hFFFF_FFFE);
      ahb_run(aligned || polls > 0);
      check_batch();
      if (bus.batch[0].rdata[0])
        break;
      polls++;
      if (polls > 60)
        fail("COMPUTE_READY never rose after rst_n was released");
    end
    if (measure) begin
      edges = int'($floor((bus.batch[0].done_time - release_time) / HCLK_PERIOD));
      if (edges < 2 || edges > 7)
        fail($sformatf("COMPUTE_READY seen %0d hclk cycles after rst_n was released, expected 2 to 5", edges));
    end
    bus.compute_down = 1'b0;
  endtask

  // stimulus
  function automatic int begin_symbol(bit slot_start, int rb_count);
    int gid;
    gid = next_gid;
    next_gid++;
    if (slot_start)
      slot_position = 0;
    gid_symbol[gid] = slot_position % 16;
    slot_position++;
    gid_rb_count[gid] = rb_count;
    gid_slot_start[gid] = slot_start;
    return gid;
  endfunction


  function automatic void queue_rb(int gid, int rb, longint base, real interval, int style, int framing, int gate_first, int gate_last);
    stimulus.make_rb(style);
    for (int b = 0; b < 24; b++) begin
      beat_t beat;
      beat.data = stimulus.beat_data(b);
      beat.last = rb == gid_rb_count[gid] - 1 && b == 23;
      if (framing == FRAMING_MISSING && beat.last)
        beat.last = 1'b0;
      if (framing == FRAMING_EARLY && rb == 0 && b == 11)
        beat.last = 1'b1;
      beat.user = gid_slot_start[gid] && rb == 0 && b == 0;
      beat.earliest = interval > 0.0 ? base + longint'($floor(real'(rb * 24 + b) * interval / 2.0)) : 0;
      beat.gid = gid;
      beat.label = (b == 23 || (rb == 0 && b == 0)) ? gid * 8192 + rb * 24 + b : -1;
      beat.gate = (rb == 0 && b == 0) ? gate_first : (rb == 0 && b == 23) ? gate_last : 0;
      source_queue.push_back(beat);
    end
  endfunction

  function automatic int queue_symbol(bit slot_start, int rb_count, longint base, real interval, int style, int framing,
                                      int gate_first, int gate_last);
    int gid;
    gid = begin_symbol(slot_start, rb_count);
    for (int rb = 0; rb < rb_count; rb++)
      queue_rb(gid, rb, base, interval, style, framing, gate_first, gate_last);
    return gid;
  endfunction

  // keeps at least count symbols queued at full rate, in slots of slot_length symbols
  function automatic void feed(int count, int rb_count, int slot_length);
    while (source_queue.size() < count * rb_count * 24)
      void'(queue_symbol(slot_position >= slot_length, rb_count, 0, 0.0, STYLE_VARIED, FRAMING_NONE, 0, 0));
  endfunction

  function automatic void queue_stop_beat();
    beat_t beat;
    beat.data = {random_next(), 32'(random_next())};
    beat.last = 1'b0;
    beat.user = 1'b1;
    beat.earliest = 0;
    beat.gid = -1;
    beat.label = -1;
    beat.gate = 0;
    source_queue.push_back(beat);
  endfunction

  function automatic int label_of(int gid, int rb, int b);
    return gid * 8192 + rb * 24 + b;
  endfunction

  task automatic wait_label(int label, int limit);
    longint start;
    start = cycle;
    while (!accept_cycle.exists(label)) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("bench: beat %0d of symbol %0d not accepted in time", label % 8192, label / 8192));
    end
  endtask

  task automatic wait_source_empty(int limit);
    longint start;
    start = cycle;
    while (source_queue.size() > 0 || presenting) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("stream stalled: %0d beats still queued", source_queue.size()));
    end
  endtask

  task automatic drain(int limit);
    longint start;
    start = cycle;
    while (source_queue.size() > 0 || presenting || chain_queue.size() > 0 || (model.head && model.results.size() > 0)) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("drain timed out: %0d beats queued, %0d chain beats queued, %0d results due",
                       source_queue.size(), chain_queue.size(), model.results.size()));
    end
    wait_cycles(8);
  endtask

  function automatic longint next_slot_start();
    if (presenting && source_beat.user)
      return cycle;
    foreach (source_queue[i])
      if (source_queue[i].user)
        return source_queue[i].earliest;
    return -1;
  endfunction

  // RUN changes only when no slot start can be accepted before the write completes
  task automatic set_run(bit run);
    longint next_start;
    bit [31:0] value;
    forever begin
      next_start = next_slot_start();
      if (next_start < 0 || next_start > cycle + 120)
        break;
      while (next_slot_start() == next_start && (next_start >= 0))
        @(posedge clk);
    end
    value = {21'b0, 3'(model.smooth), 4'(model.shift), 2'b0, model.head, run};
    run_window_open = 1'b1;
    write_word(ADDR_CTRL, value);
    run_window_open = 1'b0;
  endtask

  task automatic write_config(bit head, int shift, int smooth, int rb_count, int delay, int period);
    bus.batch.delete();
    bus.add_write(ADDR_CTRL, {21'b0, 3'(smooth), 4'(shift), 2'b0, head, 1'b0});
    bus.add_write(ADDR_RB_COUNT, 32'(rb_count));
    bus.add_write(ADDR_HEAD_DELAY, 32'(delay));
    bus.add_write(ADDR_HEAD_PERIOD, 32'(period));
    run_batch();
  endtask

  task automatic write_scores(int entries, bit nonzero);
    bus.batch.delete();
    for (int i = 0; i < entries; i++)
      bus.add_write(ADDR_SCORE_TABLE + 4 * i, 32'(nonzero ? random_range(3, 20) : random_range(0, 20)));
    run_batch();
  endtask


  bit loud_rows = 1'b0;

  function automatic bit [383:0] loud_row();
    bit [383:0] row;
    for (int i = 0; i < 32; i++)
      row[12 * i +: 12] = 12'(random_chance(50) ? random_range(1500, 2047) : -random_range(1500, 2048));
    return row;
  endfunction

  // sparse rows change three stage words, which keeps a full-size buffer quick to load
  task automatic load_buffer(bit buffer, int first_bundle, int last_bundle, bit sparse);
    for (int bundle = first_bundle; bundle <= last_bundle; bundle++) begin
      for (int half = 0; half < 2; half++) begin
        bit [383:0] row;
        int address;
        row = sparse && (&model.stage_known) ? model.stage : loud_rows ? loud_row() : stimulus.random_row();
        if (sparse && (&model.stage_known))
          for (int n = 0; n < 3; n++)
            row[32 * random_range(0, 11) +: 32] = 32'(random_next());
        bus.batch.delete();
        for (int w = 0; w < 12; w++)
          if (!model.stage_known[w] || model.stage[32 * w +: 32] != row[32 * w +: 32])
            bus.add_write(ADDR_WEIGHT_STAGE + 4 * w, row[32 * w +: 32]);
        address = {buffer, 6'(bundle), 1'(half)};
        bus.add_write(ADDR_WEIGHT_WRITE, 32'(address));
        if (bus.batch[bus.batch.size() - 1].expect_error)
          fail("bench: weight row load refused by the model");
        run_batch();
      end
    end
  endtask

  // arms a swap and tells the model which slot it can take effect at
  task automatic arm_swap();
    longint issue;
    transfer_t transfer;
    issue = cycle;
    bus.batch.delete();
    transfer = bus.blank();
    transfer.write = 1'b1;
    transfer.address = 16'(ADDR_COMMAND);
    transfer.wdata = COMMAND_SWAP;
    transfer = bus.expect_of(transfer, 1'b0);
    bus.batch.push_back(transfer);
    run_batch();
    if (model.armed || model.late_arm)
      return;
    if (model.slot_rb_cycle >= issue - 24)
      model.arm_late();
    else
      model.armed = 1'b1;
  endtask

  // the first slot start flips to the loaded buffer, and the other one is idle after that
  task automatic wait_swap_taken();
    longint start;
    start = cycle;
    while (model.armed || model.late_arm) begin
      @(posedge clk);
      if (cycle - start > 20000)
        fail("bench: armed swap never taken");
    end
    wait_cycles(30);
  endtask

  task automatic stop_run(int limit);
    bit [31:0] value;
    set_run(1'b0);
    queue_stop_beat();
    drain(limit);
    read_word(ADDR_STATUS, value);
    if (value & STATUS_RUNNING)
      fail("STATUS.RUNNING still set after the stop beat and the last result");
  endtask

  task automatic check_errors(bit [31:0] must_set, bit [31:0] must_clear, bit [31:0] any_of, bit clear);
    bit [31:0] value;
    read_word(ADDR_ERRORS, value);
    if ((value & must_set) != must_set)
      fail($sformatf("ERRORS is 0x%0x, bits 0x%0x should be set", value, must_set));
    if ((value & must_clear) != 0)
      fail($sformatf("ERRORS is 0x%0x, bits 0x%0x should be clear", value, must_clear));
    if (any_of != 0 && (value & any_of) == 0)
      fail($sformatf("ERRORS is 0x%0x, one of bits 0x%0x should be set", value, any_of));
    if (clear) begin
      write_word(ADDR_ERRORS, 32'hF);
      late_seen = 1'b0;
      unpaired_seen = 1'b0;
      framing_base = model.framing_events;
    end
  endtask

  // sticky bits that the traffic so far must have set, or left clear
  task automatic check_traffic_errors(bit clear);
    bit [31:0] must_set;
    bit [31:0] must_clear;
    bit [31:0] any_of;
    must_set = 0;
    must_clear = 0;
    any_of = 0;
    if (model.framing_events != framing_base)
      must_set |= ERR_FRAMING;
    else
      must_clear |= ERR_FRAMING;
    if (model.head) begin
      must_clear |= ERR_NO_LOCAL | ERR_REALIGN;
      if (late_seen)
        must_set |= ERR_LATE;
      else
        must_clear |= ERR_LATE;
    end else begin
      must_clear |= ERR_LATE;
      if (unpaired_seen)
        any_of = ERR_NO_LOCAL | ERR_REALIGN;
      else
        must_clear |= ERR_NO_LOCAL | ERR_REALIGN;
    end
    check_errors(must_set, must_clear, any_of, clear);
  endtask

  task automatic check_irq(bit expected);
    wait_hcycles(5);
    if (irq !== expected)
      fail($sformatf("irq is %0b, expected %0b", irq, expected));
  endtask

  task automatic bring_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    bus.compute_down = 1'b1;
    #50.0;
    rst_n = 1'b1;
    @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    @(posedge hclk);
    @(posedge hclk);
    checks_on = 1'b1;
    hclk_checks_on = 1'b1;
    wait_compute_ready(0, 1'b0, 1'b1);
    wait_cycles(170);
  endtask

  // compute reset of length_ns from now, returning at the release
  task automatic pulse_compute_reset(real length_ns);
    compute_reset_time = $realtime;
    rst_n = 1'b0;
    bus.compute_down = 1'b1;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // fabric reset released just after an hclk edge, returning at the second edge after the release
  task automatic pulse_fabric_reset(real length_ns);
    fabric_reset_time = $realtime;
    hresetn = 1'b0;
    #(length_ns);
    @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    @(posedge hclk);
    @(posedge hclk);
  endtask

  // after rst_n: reset values, the first access as soon as allowed, then the configuration again
  task automatic recover_compute(realtime release_time, bit measure, bit head, int rb_count, int scores, bit aligned);
    wait_compute_ready(release_time, measure, aligned);
    bus.batch.delete();
    bus.add_read(ADDR_CTRL);
    ahb_run(1'b1);
    check_batch();
    bus.batch.delete();
    bus.add_read(ADDR_RB_COUNT);
    bus.add_read(ADDR_HEAD_DELAY);
    bus.add_read(ADDR_HEAD_PERIOD);
    bus.add_read(ADDR_IRQ_ENABLE);
    bus.add_read(ADDR_ERRORS);
    bus.add_read(ADDR_SCORE_TABLE + 4 * random_range(0, 31));
    bus.add_read(ADDR_WEIGHT_STAGE + 4 * random_range(0, 11));
    bus.add_read(ADDR_MAP_DATA + 4 * random_range(0, 3));
    bus.add_read(ADDR_STATUS);
    run_batch();
    if (bus.batch[4].rdata[3:0] != 0 && head)
      fail("ERRORS not cleared by rst_n");
    write_config(head, shift_choice, smooth_choice, rb_count, delay_choice, period_choice);
    if (scores > 0)
      write_scores(scores, 1'b1);
  endtask

  int shift_choice = 8;
  int smooth_choice = 2;
  int delay_choice = 300;
  int period_choice = 'hC43;

  function automatic int lane_period();
    return (32 * 256 + LANES - 1) / LANES;
  endfunction

  task automatic print_summary();
    $display("summary: %0d head beats, %0d paired and %0d unpaired chain beats, %0d RBs, max latency %0d, max tready delay %0d",
             head_beats, paired_count, unpaired_count, model.rb_total, latency_max, ready_latency_max);
  endtask

  // sustained full rate on a head slice
  task automatic test_workload();
    int rb_count;
    int symbols;
    real msps;
    bit [31:0] value;
    rb_count = 24;
    symbols = 6;
    watchdog_ns = 60000.0;
    bring_up();
    write_scores(32, 1'b0);
    write_config(1'b1, random_range(7, 11), 2, rb_count, 300, lane_period());
    load_buffer(1'b1, 0, (rb_count - 1) / 6, 1'b0);
    arm_swap();
    set_run(1'b1);
    for (int s = 0; s < symbols; s++)
      void'(queue_symbol(s % 3 == 0, rb_count, 0, 0.0, STYLE_VARIED, FRAMING_NONE, s == 3 ? 1 : 0, 0));
    measure_gid = 1;

    // host loads the idle buffer while the scaler reads, then arms the swap for the second slot
    wait_swap_taken();
    load_buffer(1'b0, 0, (rb_count - 1) / 6, 1'b0);
    arm_swap();
    read_word(ADDR_STATUS, value);
    gate_open[1] = 1'b1;
    while (source_queue.size() > 0) begin
      bus.batch.delete();
      bus.add_read(ADDR_CTRL);
      bus.add_read(ADDR_RB_COUNT);
      bus.add_read_masked(ADDR_STATUS, ~(STATUS_ACTIVE | STATUS_ARMED | STATUS_IDLE_VALID));
      bus.add_read(ADDR_SCORE_TABLE + 4 * random_range(0, 31));
      run_batch();
      wait_cycles(300);
    end
    drain(20000);
    check_traffic_errors(1'b1);

    if (measure_count < 2)
      fail("no throughput measured");
    msps = real'(measure_count - 1) / (real'(measure_last - measure_first) * clk_period) * 1000.0;
    $display("measured %0d subcarriers in %0d cycles", measure_count, measure_last - measure_first);
    $display("FIGURE subcarrier_msps %.2f", msps);
    if (msps < 92.0)
      fail($sformatf("throughput %.2f M subcarriers/s is below the carrier's need", msps));
  endtask

  // loop latency with idle lanes, then full rate
  task automatic test_latency();
    int rb_count;
    int gid;
    rb_count = 4;
    watchdog_ns = 40000.0;
    bring_up();
    write_scores(32, 1'b0);
    write_config(1'b1, random_range(6, 12), 3, rb_count, 0, 0);
    load_buffer(1'b1, 0, 0, 1'b0);
    arm_swap();
    set_run(1'b1);
    latency_check = 1'b1;
    for (int s = 0; s < 3; s++) begin
      gid = begin_symbol(s == 0, rb_count);
      for (int rb = 0; rb < rb_count; rb++) begin
        longint start;
        start = cycle;
        queue_rb(gid, rb, 0, 0.0, STYLE_VARIED, FRAMING_NONE, 0, 0);
        wait_source_empty(2000);
        if (last_accept_cycle - start > 28)
          fail($sformatf("24 beats took %0d cycles with idle lanes, more than 7 in 8", last_accept_cycle - start));
        drain(2000);
        wait_cycles(random_range(5, 60));
      end
    end
    latency_check = 1'b0;
    $display("largest first-subcarrier latency with idle lanes: %0d cycles", latency_max);
    for (int s = 0; s < 8; s++)
      void'(queue_symbol(s % 4 == 0, rb_count, 0, 0.0, STYLE_VARIED, FRAMING_NONE, 0, 0));
    drain(20000);
    if (!late_seen)
      fail("bench: zero pacing should leave every beat after its schedule");
    check_traffic_errors(1'b1);
  endtask

  // downstream chain, and the carrier-period head over a full symbol
  task automatic test_chain();
    int rb_count;
    int gid;
    longint base;
    real interval;
    int lag;
    watchdog_ns = 200000.0;
    bring_up();
    write_scores(32, 1'b0);

    // upstream at the lanes' full rate after a long hold
    rb_count = 8;
    write_config(1'b0, random_range(6, 12), 2, rb_count, 300, 'hC43);
    load_buffer(1'b1, 0, 1, 1'b0);
    arm_swap();
    set_run(1'b1);
    chain_follow = 1'b1;
    chain_hold = 1200;
    chain_period = lane_period();
    for (int s = 0; s < 3; s++)
      void'(queue_symbol(s == 0, rb_count, 0, 0.0, STYLE_VARIED, FRAMING_NONE, 0, 0));
    drain(30000);
    chain_follow = 1'b0;
    check_traffic_errors(1'b1);

    // samples at the carrier rate in the same slot, upstream lagging by the skew that the start delay allows
    interval = 1000.0 / 91.728 / clk_period;
    base = cycle + 40;
    for (int s = 0; s < 4; s++) begin
      lag = s < 2 ? 76 : 0;
      gid = queue_symbol(1'b0, rb_count, base, interval, STYLE_VARIED, FRAMING_NONE, 0, 0);
      queue_chain(gid, base + 300 + 4 - lag, 'hC43);
      base = base + longint'($floor(real'(rb_count * 12) * interval));
    end
    drain(30000);
    check_traffic_errors(1'b1);
    stop_run(3000);

    // a full-length symbol at the carrier rate leaves exactly on schedule
    rb_count = 273;
    write_config(1'b1, random_range(6, 12), 2, rb_count, 300, 'hC43);
    load_buffer(1'b0, 0, 45, 1'b1);
    arm_swap();
    set_run(1'b1);
    exact_schedule = 1'b1;
    base = cycle + 40;
    void'(queue_symbol(1'b1, rb_count, base, interval, STYLE_VARIED, FRAMING_NONE, 0, 0));
    drain(60000);
    exact_schedule = 1'b0;
    if (late_seen)
      fail("bench: a beat left late");
    check_traffic_errors(1'b1);
  endtask

  task automatic reset_at(longint at_cycle);
    while (cycle < at_cycle)
      @(posedge clk);
    #(clk_period * (0.1 + 0.8 * real'(random_range(0, 99)) / 100.0));
  endtask

  // downstream realignment: late samples once, and resets in several phases of a symbol
  task automatic test_realign();
    int rb_count;
    int symbols;
    int gid;
    real interval;
    longint base;
    longint length;
    int chain_offset;
    int late_gid;
    int late_cycles;
    int reset_gid [4];
    real reset_fraction [4];
    watchdog_ns = 120000.0;
    rb_count = 4;
    symbols = 70;
    interval = 1000.0 / 91.728 / clk_period;
    length = longint'($floor(real'(rb_count * 12) * interval));
    chain_offset = 260;
    late_gid = 4;
    late_cycles = 200;
    reset_gid = '{12, 25, 40, 55};
    reset_fraction = '{0.1, 0.5, 0.02, 0.97};
    shift_choice = random_range(6, 12);
    smooth_choice = 3;

    // the first RB at the carrier rate, the loop latency and the drift come out of the chain's offset
    lag_margin = chain_offset - 147 - 72 - 5;
    bring_up();
    write_scores(8, 1'b1);
    write_config(1'b0, shift_choice, smooth_choice, rb_count, 300, 'hC43);
    load_buffer(1'b1, 0, 0, 1'b0);
    arm_swap();
    set_run(1'b1);

    // the chain follows the timeline whatever the slice does
    // the stream pauses after the late symbol, so the next one starts on time with idle lanes
    base = cycle + 60;
    for (int s = 0; s < symbols; s++) begin
      gid = begin_symbol(s % 10 == 0, rb_count);
      timeline[gid] = base;
      for (int rb = 0; rb < rb_count; rb++)
        queue_rb(gid, rb, gid == late_gid ? base + late_cycles : base, interval, STYLE_VARIED, FRAMING_NONE, 0, 0);
      queue_chain(gid, base + chain_offset, 'hC43);
      base = base + length + (gid == late_gid ? late_cycles + 100 : 0);
    end
    symbol_policy[late_gid] = POLICY_MAY;
    wait_swap_taken();
    load_buffer(1'b0, 0, 0, 1'b0);

    // late once: that symbol is lost and the next one is exact
    while (cycle < timeline[late_gid + 1] + chain_offset + 8)
      @(posedge clk);
    if (!broken.exists(late_gid))
      fail("bench: the late symbol was paired");
    check_errors(ERR_NO_LOCAL | ERR_REALIGN, ERR_LATE | ERR_FRAMING, 0, 1'b1);
    while (cycle < timeline[late_gid + 3] + chain_offset)
      @(posedge clk);
    check_errors(0, 32'hF, 0, 1'b1);

    // resets inside symbols, forwarding until the next slot start and exact from it
    for (int r = 0; r < 4; r++) begin
      realtime release_time;
      int restart_gid;
      longint at;
      symbol_policy[reset_gid[r]] = POLICY_MAY;
      at = timeline[reset_gid[r]] + longint'(reset_fraction[r] * real'(length));
      if (cycle >= at)
        fail($sformatf("bench: reset point in symbol %0d already passed", reset_gid[r]));
      reset_at(at);
      pulse_compute_reset(40.0);
      release_time = $realtime;
      recover_compute(release_time, 1'b1, 1'b0, rb_count, 8, 1'b0);
      set_run(1'b1);
      restart_gid = next_gid;
      for (int s = symbols - 1; s >= 0; s--)
        if (gid_slot_start[s] && timeline[s] > cycle)
          restart_gid = s;
      if (restart_gid + 1 >= symbols)
        fail("bench: no slot start left to restart at");
      for (int s = reset_gid[r] + 1; s < restart_gid; s++)
        symbol_policy[s] = POLICY_MAY;
      while (cycle < timeline[restart_gid] + chain_offset + 8)
        @(posedge clk);
      if (!started_gid.exists(restart_gid))
        fail($sformatf("slice did not restart at symbol %0d, the first slot start after its configuration", restart_gid));
      check_errors(ERR_NO_LOCAL, ERR_LATE | ERR_FRAMING, 0, 1'b1);
      while (cycle < timeline[restart_gid + 1] + chain_offset + length)
        @(posedge clk);
      check_errors(0, 32'hF, 0, 1'b1);
    end
    drain(30000);
    check_traffic_errors(1'b1);
  endtask

  // samples of one antenna whose power has its leading one at the exponent, or no power for 27
  function automatic void shape_antenna(int antenna, int exponent);
    longint left;
    for (int j = 0; j < 12; j++) begin
      stimulus.steady_i[j][antenna] = 0;
      stimulus.steady_q[j][antenna] = 0;
    end
    if (exponent > 26)
      return;
    left = (longint'(1) << exponent) + longint'(random_next() % (64'(1) << exponent));
    if (left > 24 * 2046 * 2046)
      left = 24 * 2046 * 2046;
    for (int k = 0; k < 24 && left > 0; k++) begin
      longint value;
      value = longint'($floor($sqrt(real'(left))));
      while (value * value > left)
        value--;
      while ((value + 1) * (value + 1) <= left)
        value++;
      if (value > 2046)
        value = 2046;
      left -= value * value;
      if (random_chance(50))
        value = -value;
      if (k % 2 == 0)
        stimulus.steady_i[(k / 2 + antenna) % 12][antenna] = int'(value);
      else
        stimulus.steady_q[(k / 2 + antenna) % 12][antenna] = int'(value);
    end
  endfunction

  // map words against the model, a few to a batch
  task automatic read_map(int words);
    for (int bank = 0; bank < 2; bank++)
      for (int word = 0; word < words; word++) begin
        if (word % 4 == 0)
          bus.batch.delete();
        bus.add_write(ADDR_MAP_READ, 32'((bank << 8) | word));
        for (int w = 0; w < 4; w++)
          bus.add_read(ADDR_MAP_DATA + 4 * w);
        if (word % 4 == 3 || word == words - 1)
          run_batch();
      end
  endtask

  // detector levels over every exponent, saturating lanes, and a stop inside an RB
  task automatic test_levels();
    int rb_count;
    int gid;
    int cut;
    bit [31:0] value;
    watchdog_ns = 100000.0;
    bring_up();
    write_scores(32, 1'b1);

    // each antenna sees all 27 exponents and no power once, first on swept references and then on valid ones
    rb_count = 28;
    write_config(1'b1, random_range(6, 12), random_range(0, 4), rb_count, 300, lane_period());
    load_buffer(1'b1, 0, (rb_count - 1) / 6, 1'b0);
    arm_swap();
    set_run(1'b1);
    for (int s = 0; s < 2; s++) begin
      gid = begin_symbol(s == 0, rb_count);
      for (int rb = 0; rb < rb_count; rb++) begin
        for (int a = 0; a < 8; a++)
          shape_antenna(a, (rb + 3 * a + 11 * s) % 28);
        queue_rb(gid, rb, 0, 0.0, STYLE_STEADY, FRAMING_NONE, 0, 0);
      end
      drain(20000);
      read_map(rb_count / 2);
    end
    check_traffic_errors(1'b1);
    stop_run(3000);

    // full-scale samples and weights at SHIFT 0 saturate every lane and layer both ways
    rb_count = 6;
    bus.batch.delete();
    for (int i = 0; i < 32; i++)
      bus.add_write(ADDR_SCORE_TABLE + 4 * i, 32'(random_range(16, 31)));
    run_batch();
    write_config(1'b1, 0, random_range(0, 4), rb_count, 200, lane_period());
    loud_rows = 1'b1;
    load_buffer(1'b0, 0, 0, 1'b0);
    loud_rows = 1'b0;
    arm_swap();
    set_run(1'b1);
    for (int s = 0; s < 2; s++) begin
      gid = begin_symbol(s == 0, rb_count);
      for (int rb = 0; rb < rb_count; rb++) begin
        for (int j = 0; j < 12; j++)
          for (int a = 0; a < 8; a++) begin
            stimulus.steady_i[j][a] = random_chance(50) ? random_range(1200, 2046) : -random_range(1200, 2046);
            stimulus.steady_q[j][a] = random_chance(50) ? random_range(1200, 2046) : -random_range(1200, 2046);
          end
        queue_rb(gid, rb, 0, 0.0, STYLE_STEADY, FRAMING_NONE, 0, 0);
      end
    end
    drain(20000);
    check_traffic_errors(1'b1);

    // stop beat inside an RB, after its map read
    gid = queue_symbol(1'b1, rb_count, 0, 0.0, STYLE_VARIED, FRAMING_NONE, 0, 0);
    cut = random_range(9, 23);
    void'(queue_symbol(1'b0, 3, 0, 0.0, STYLE_VARIED, FRAMING_NONE, 0, 0));
    repeat (24 - cut)
      void'(source_queue.pop_back());
    begin
      beat_t beat;
      beat.data = {random_next(), 32'(random_next())};
      beat.last = 1'b0;
      beat.user = 1'b1;
      beat.earliest = 0;
      beat.gid = STOP_INSIDE;
      beat.label = -1;
      beat.gate = 7;
      source_queue.push_back(beat);
    end
    wait_label(label_of(gid, 0, 0), 5000);
    write_word(ADDR_CTRL, {21'b0, 3'(model.smooth), 4'(model.shift), 2'b0, 1'b1, 1'b0});
    gate_open[7] = 1'b1;
    drain(20000);
    read_word(ADDR_STATUS, value);
    if (value & STATUS_RUNNING)
      fail("STATUS.RUNNING still set after a stop beat inside an RB");

    // sweep and restart
    bus.batch.delete();
    bus.add_write(ADDR_COMMAND, COMMAND_SWEEP);
    add_status(STATUS_SWEEP_BUSY, 32'hFFFF_FFFF);
    run_batch();
    wait_cycles(150);
    bus.batch.delete();
    add_status(0, 32'hFFFF_FFFF);
    run_batch();
    read_map(1);
    set_run(1'b1);
    for (int s = 0; s < 2; s++)
      void'(queue_symbol(s == 0, rb_count, 0, 0.0, STYLE_VARIED, FRAMING_NONE, 0, 0));
    drain(20000);
    check_traffic_errors(1'b1);
  endtask

  // weight buffer swaps at slot boundaries at full input rate
  task automatic test_swap();
    int rb_count;
    int gid [12];
    bit [31:0] value;
    int refused_row;
    watchdog_ns = 80000.0;
    rb_count = 6;
    bring_up();
    write_scores(32, 1'b1);
    write_config(1'b1, random_range(6, 12), 1, rb_count, 300, lane_period());
    load_buffer(1'b1, 0, 0, 1'b0);
    arm_swap();
    set_run(1'b1);

    // six slots of two symbols, with gates that hold slot starts behind host steps
    for (int s = 0; s < 12; s++)
      gid[s] = queue_symbol(s % 2 == 0, rb_count, 0, 0.0, STYLE_VARIED, FRAMING_NONE,
                            s == 2 ? 1 : s == 4 ? 2 : s == 6 ? 4 : s == 8 ? 6 : 0,
                            s == 4 ? 3 : 0);

    // armed well before the slot: the armed buffer and the active one refuse rows
    wait_swap_taken();
    load_buffer(1'b0, 0, 0, 1'b0);
    arm_swap();
    read_word(ADDR_STATUS, value);
    if (!(value & STATUS_ARMED) || (value & STATUS_IDLE_VALID))
      fail("STATUS while armed should show ARMED and not IDLE_VALID");
    refused_row = {1'b0, 6'd0, 1'b1};
    bus.batch.delete();
    bus.add_write(ADDR_WEIGHT_STAGE, 32'(random_next()));
    bus.add_write(ADDR_WEIGHT_WRITE, 32'(refused_row));
    bus.add_write(ADDR_WEIGHT_WRITE, 32'({1'b1, 6'd0, 1'b0}));
    bus.add_write(ADDR_COMMAND, COMMAND_SWAP);
    bus.add_read(ADDR_STATUS);
    run_batch();
    if (!bus.batch[1].error || !bus.batch[2].error)
      fail("bench: refused rows not expected by the model");
    gate_open[1] = 1'b1;
    wait_label(label_of(gid[2], 1, 23), 20000);
    read_word(ADDR_STATUS, value);
    bus.batch.delete();
    bus.add_write(ADDR_WEIGHT_READ, 32'(refused_row));
    for (int w = 0; w < 12; w++)
      bus.add_read(ADDR_WEIGHT_STAGE + 4 * w);
    run_batch();

    // armed between the slot's first beat and the last beat of its first RB
    load_buffer(1'b1, 0, 0, 1'b0);
    gate_open[2] = 1'b1;
    wait_label(label_of(gid[4], 0, 0), 20000);
    arm_swap();
    if (!model.armed)
      fail("bench: swap before the first RB's last beat should be certain");
    gate_open[3] = 1'b1;
    wait_label(label_of(gid[4], 1, 23), 20000);
    read_word(ADDR_STATUS, value);

    // armed just after the first RB's last beat: this slot or the next
    load_buffer(1'b0, 0, 0, 1'b0);
    gate_open[4] = 1'b1;
    wait_label(label_of(gid[6], 0, 23), 20000);
    arm_swap();
    if (!model.late_arm)
      fail("bench: swap after the first RB's last beat should be uncertain");
    gate_open[6] = 1'b1;
    wait_label(label_of(gid[8], 1, 23), 20000);
    read_word(ADDR_STATUS, value);

    // armed in the middle of a slot, held over its second symbol
    load_buffer(model.active ? 1'b0 : 1'b1, 0, 0, 1'b0);
    wait_label(label_of(gid[8], 3, 23), 20000);
    arm_swap();
    read_word(ADDR_STATUS, value);
    drain(30000);
    read_word(ADDR_STATUS, value);
    if (value & STATUS_ARMED)
      fail("swap still armed after the last slot start");
    check_traffic_errors(1'b1);
  endtask

  // short symbols, framing errors and reference smoothing
  task automatic test_short();
    int level_target [8];
    watchdog_ns = 100000.0;
    bring_up();
    write_scores(32, 1'b1);

    // one RB per symbol
    write_config(1'b1, random_range(6, 12), random_range(0, 4), 1, 120, lane_period());
    load_buffer(1'b1, 0, 1, 1'b0);
    arm_swap();
    set_run(1'b1);
    for (int s = 0; s < 12; s++)
      void'(queue_symbol(s % 6 == 0, 1, 0, 0.0, STYLE_VARIED, FRAMING_NONE, 0, 0));
    drain(20000);
    check_traffic_errors(1'b1);
    stop_run(3000);

    // ten RBs per symbol, with one early and one missing tlast
    write_config(1'b1, random_range(6, 12), random_range(1, 4), 10, 200, lane_period());
    set_run(1'b1);
    for (int s = 0; s < 5; s++)
      void'(queue_symbol(s == 0, 10, 0, 0.0, STYLE_VARIED, s == 1 ? FRAMING_EARLY : s == 3 ? FRAMING_MISSING : FRAMING_NONE, 0, 0));
    drain(20000);
    if (model.framing_events != framing_base + 2)
      fail("bench: two framing errors expected");
    check_traffic_errors(1'b1);
    for (int s = 0; s < 2; s++)
      void'(queue_symbol(1'b0, 10, 0, 0.0, STYLE_VARIED, FRAMING_NONE, 0, 0));
    drain(20000);
    check_traffic_errors(1'b1);
    stop_run(3000);

    // a steady RB at K = 4 settles within the rounding band, from references cleared by a sweep
    bus.batch.delete();
    bus.add_write(ADDR_COMMAND, COMMAND_SWEEP);
    add_status(STATUS_SWEEP_BUSY, 32'hFFFF_FFFF);
    run_batch();
    wait_cycles(150);
    write_config(1'b1, random_range(6, 12), 4, 1, 120, lane_period());
    set_run(1'b1);
    stimulus.make_rb(STYLE_CALM);
    stimulus.hold_steady(1, 1);
    for (int s = 0; s < 4; s++)
      void'(queue_symbol(s == 0, 1, 0, 0.0, STYLE_STEADY, FRAMING_NONE, 0, 0));
    stimulus.hold_steady(7, 5);
    for (int s = 0; s < 44; s++)
      void'(queue_symbol(1'b0, 1, 0, 0.0, STYLE_STEADY, FRAMING_NONE, 0, 0));
    drain(30000);
    level_target = model.level_last;
    for (int a = 0; a < 8; a++) begin
      int reference;
      reference = int'(model.map_field[a][0][10:0]);
      if (level_target[a] - reference > 8 || reference - level_target[a] > 8)
        fail($sformatf("bench: model reference %0d of antenna %0d is outside the band around level %0d", reference, a, level_target[a]));
    end
    stop_run(3000);
    bus.batch.delete();
    for (int bank = 0; bank < 2; bank++) begin
      bus.add_write(ADDR_MAP_READ, 32'(bank << 8));
      for (int w = 0; w < 4; w++)
        bus.add_read(ADDR_MAP_DATA + 4 * w);
    end
    run_batch();
    check_traffic_errors(1'b1);
  endtask

  // registers, responses and bus behaviour
  task automatic test_ahb();
    int last;
    int unmapped [$];
    int rb_count;
    watchdog_ns = 80000.0;
    bring_up();

    // reset values
    bus.batch.delete();
    bus.add_read(ADDR_ID);
    bus.add_read(ADDR_FABRIC_STATUS);
    bus.add_read(ADDR_CTRL);
    bus.add_read(ADDR_RB_COUNT);
    bus.add_read(ADDR_HEAD_DELAY);
    bus.add_read(ADDR_HEAD_PERIOD);
    bus.add_read(ADDR_COMMAND);
    add_status(0, 32'hFFFF_FFFF);
    bus.add_read(ADDR_ERRORS);
    bus.add_read(ADDR_IRQ_ENABLE);
    for (int i = 0; i < 32; i++)
      bus.add_read(ADDR_SCORE_TABLE + 4 * i);
    for (int i = 0; i < 12; i++)
      bus.add_read(ADDR_WEIGHT_STAGE + 4 * i);
    bus.add_read(ADDR_WEIGHT_WRITE);
    bus.add_read(ADDR_WEIGHT_READ);
    bus.add_read(ADDR_MAP_READ);
    for (int i = 0; i < 4; i++)
      bus.add_read(ADDR_MAP_DATA + 4 * i);
    run_batch();

    // read back, with fields that do not exist
    for (int n = 0; n < 6; n++) begin
      bus.batch.delete();
      bus.add_write(ADDR_CTRL, {21'(random_next()), 3'(random_range(0, 7)), 4'(random_range(0, 15)), 2'b11, 1'(random_range(0, 1)), 1'b0});
      bus.add_read(ADDR_CTRL);
      bus.add_write(ADDR_RB_COUNT, 32'(random_range(1, 273)));
      bus.add_read(ADDR_RB_COUNT);
      bus.add_write(ADDR_HEAD_DELAY, 32'(random_next()));
      bus.add_read(ADDR_HEAD_DELAY);
      bus.add_write(ADDR_HEAD_PERIOD, 32'(random_next()));
      bus.add_read(ADDR_HEAD_PERIOD);
      bus.add_write(ADDR_IRQ_ENABLE, 32'(random_next()) & 32'hFFFF_FFF0);
      bus.add_read(ADDR_IRQ_ENABLE);
      bus.add_write(ADDR_SCORE_TABLE + 4 * random_range(0, 31), 32'(random_next()));
      bus.add_read(ADDR_SCORE_TABLE + 4 * random_range(0, 31));
      bus.add_write(ADDR_WEIGHT_STAGE + 4 * random_range(0, 11), 32'(random_next()));
      bus.add_read(ADDR_WEIGHT_STAGE + 4 * random_range(0, 11));
      run_batch();
    end

    // refusals
    bus.batch.delete();
    bus.add_write(ADDR_RB_COUNT, 32'd100);
    bus.add_write(ADDR_RB_COUNT, 32'd0);
    bus.add_write(ADDR_RB_COUNT, 32'd274);
    bus.add_write(ADDR_RB_COUNT, 32'd511);
    bus.add_read(ADDR_RB_COUNT);
    bus.add_write(ADDR_RB_COUNT, 32'd273);
    bus.add_write(ADDR_RB_COUNT, 32'd1);
    bus.add_read(ADDR_RB_COUNT);
    bus.add_write(ADDR_MAP_READ, 32'd137);
    bus.add_write(ADDR_MAP_READ, 32'h1FF);
    bus.add_write(ADDR_WEIGHT_WRITE, 32'({1'b0, 6'd3, 1'b0}));
    bus.add_write(ADDR_WEIGHT_WRITE, 32'({1'b1, 6'd46, 1'b0}));
    bus.add_write(ADDR_WEIGHT_WRITE, 32'({1'b1, 6'd63, 1'b1}));
    bus.add_write(ADDR_WEIGHT_READ, 32'({1'b0, 6'd46, 1'b1}));
    bus.add_write(ADDR_WEIGHT_READ, 32'({1'b1, 6'd50, 1'b0}));
    run_batch();

    // sizes, alignment and holes
    bus.batch.delete();
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      bus.add_sized(1'b0, ADDR_HEAD_DELAY, 3'(size), 0);
      bus.add_sized(1'b1, ADDR_HEAD_DELAY, 3'(size), 32'(random_next()));
      bus.add_sized(1'b0, ADDR_ID, 3'(size), 0);
    end
    for (int offset = 1; offset < 4; offset++) begin
      bus.add_sized(1'b0, ADDR_CTRL + offset, 3'd2, 0);
      bus.add_sized(1'b1, ADDR_HEAD_PERIOD + offset, 3'd2, 32'(random_next()));
      bus.add_sized(1'b0, ADDR_ID + offset, 3'd2, 0);
    end
    bus.add_read(ADDR_HEAD_DELAY);
    bus.add_read(ADDR_HEAD_PERIOD);
    run_batch();
    unmapped = '{'h0008, 'h00FC, 'h0120, 'h01FC, 'h0280, 'h02FC, 'h0338, 'h033C, 'h0404, 'h040C, 'h0420, 'h0500, 'h1000, 'h8000, 'hFFFC};
    bus.batch.delete();
    foreach (unmapped[i]) begin
      bus.add_sized(1'b0, unmapped[i], 3'd2, 0);
      bus.add_sized(1'b1, unmapped[i], 3'd2, 32'(random_next()));
    end
    run_batch();

    // read-only registers ignore writes
    bus.batch.delete();
    bus.add_write(ADDR_ID, 32'(random_next()));
    bus.add_write(ADDR_FABRIC_STATUS, 32'(random_next()));
    bus.add_write(ADDR_STATUS, 32'(random_next()));
    bus.add_write(ADDR_MAP_DATA + 4, 32'(random_next()));
    bus.add_read(ADDR_ID);
    bus.add_read(ADDR_FABRIC_STATUS);
    bus.add_read(ADDR_STATUS);
    bus.add_read(ADDR_MAP_DATA + 4);
    run_batch();

    // bus behaviour: idle, busy, other slaves with wait states, bursts
    for (int n = 0; n < 4; n++) begin
      bus.batch.delete();
      bus.add_kind(KIND_IDLE, 0);
      bus.add_read(ADDR_ID);
      bus.add_kind(KIND_OTHER, random_range(0, 3));
      bus.add_write(ADDR_HEAD_DELAY, 32'(random_next()));
      bus.add_kind(KIND_BUSY, 0);
      bus.add_read(ADDR_FABRIC_STATUS);
      bus.add_kind(KIND_OTHER, random_range(1, 5));
      bus.add_read(ADDR_HEAD_DELAY);
      bus.add_sized(1'b1, ADDR_CTRL + 2, 3'd2, 0);
      bus.add_read(ADDR_ID);
      bus.add_read(ADDR_ID);
      bus.add_sized(1'b0, 'h0120, 3'd2, 0);
      bus.add_read(ADDR_CTRL);
      bus.add_kind(KIND_IDLE, 0);
      bus.add_kind(KIND_OTHER, 0);
      bus.add_read(ADDR_HEAD_DELAY);
      for (int w = 0; w < 12; w++) begin
        bus.add_write(ADDR_WEIGHT_STAGE + 4 * w, 32'(random_next()));
        last = bus.batch.size() - 1;
        bus.batch[last].sequential = w > 0;
      end
      for (int w = 0; w < 12; w++) begin
        bus.add_read(ADDR_WEIGHT_STAGE + 4 * w);
        last = bus.batch.size() - 1;
        bus.batch[last].sequential = w > 0;
      end
      run_batch();
    end

    // weight rows through the stage
    load_buffer(1'b1, 0, 1, 1'b0);
    load_buffer(1'b1, 45, 45, 1'b0);
    bus.batch.delete();
    for (int n = 0; n < 4; n++) begin
      bus.add_write(ADDR_WEIGHT_READ, 32'({1'b1, 6'(n == 3 ? 45 : n / 2), 1'(n % 2)}));
      for (int w = 0; w < 12; w++)
        bus.add_read(ADDR_WEIGHT_STAGE + 4 * w);
    end
    run_batch();

    // traffic for the map, the running rules and the sticky bits
    rb_count = 8;
    write_scores(32, 1'b0);
    write_config(1'b1, 9, 3, rb_count, 0, 0);
    arm_swap();
    set_run(1'b1);
    for (int s = 0; s < 3; s++)
      void'(queue_symbol(s == 0, rb_count, 0, 0.0, STYLE_VARIED, s == 1 ? FRAMING_EARLY : FRAMING_NONE, 0, 0));
    wait_label(label_of(next_gid - 3, 2, 23), 5000);
    bus.batch.delete();
    bus.add_write(ADDR_CTRL, {21'b0, 3'(model.smooth), 4'(model.shift), 2'b0, 1'b1, 1'b1});
    bus.add_write(ADDR_CTRL, {21'b0, 3'(model.smooth), 4'(model.shift ^ 1), 2'b0, 1'b1, 1'b1});
    bus.add_write(ADDR_CTRL, {21'b0, 3'(model.smooth), 4'(model.shift), 2'b0, 1'b0, 1'b1});
    bus.add_write(ADDR_CTRL, {21'b0, 3'(model.smooth ^ 1), 4'(model.shift), 2'b0, 1'b1, 1'b1});
    bus.add_write(ADDR_RB_COUNT, 32'(rb_count));
    bus.add_write(ADDR_RB_COUNT, 32'(rb_count + 1));
    bus.add_write(ADDR_HEAD_DELAY, 32'(model.head_delay));
    bus.add_write(ADDR_HEAD_DELAY, 32'(model.head_delay + 1));
    bus.add_write(ADDR_HEAD_PERIOD, 32'(model.head_period + 1));
    bus.add_write(ADDR_COMMAND, COMMAND_SWEEP);
    bus.add_read(ADDR_CTRL);
    bus.add_read(ADDR_RB_COUNT);
    bus.add_read(ADDR_HEAD_DELAY);
    bus.add_read(ADDR_HEAD_PERIOD);
    add_status(STATUS_RUNNING, STATUS_RUNNING | STATUS_SWEEP_BUSY);
    run_batch();
    foreach (bus.batch[i])
      if (i inside {1, 2, 3, 5, 7, 8, 9} && !bus.batch[i].error)
        fail("bench: write while running should be refused");
    drain(20000);
    if (!late_seen)
      fail("bench: zero pacing should be late");
    stop_run(3000);

    // map words against the model, then a sweep
    bus.batch.delete();
    for (int bank = 0; bank < 2; bank++)
      for (int word = 0; word < 6; word++) begin
        bus.add_write(ADDR_MAP_READ, 32'((bank << 8) | (word == 5 ? 136 : word)));
        for (int w = 0; w < 4; w++)
          bus.add_read(ADDR_MAP_DATA + 4 * w);
      end
    run_batch();
    bus.batch.delete();
    bus.add_write(ADDR_COMMAND, COMMAND_SWEEP);
    add_status(STATUS_SWEEP_BUSY, 32'hFFFF_FFFF);
    run_batch();
    wait_cycles(150);
    bus.batch.delete();
    add_status(0, 32'hFFFF_FFFF);
    for (int bank = 0; bank < 2; bank++) begin
      bus.add_write(ADDR_MAP_READ, 32'((bank << 8) | 1));
      for (int w = 0; w < 4; w++)
        bus.add_read(ADDR_MAP_DATA + 4 * w);
    end
    run_batch();

    // sticky bits and the interrupt
    check_irq(1'b0);
    write_word(ADDR_CTRL, {21'b0, 3'(model.smooth), 4'(model.shift), 2'b0, 1'b0, 1'b0});
    chain_queue.push_back('{cycle + 20, stimulus.random_upstream(), 1'b1, 4'd0, -1, 0});
    wait_cycles(40);
    check_errors(ERR_FRAMING | ERR_LATE | ERR_NO_LOCAL, ERR_REALIGN, 0, 1'b0);
    write_word(ADDR_IRQ_ENABLE, ERR_REALIGN);
    check_irq(1'b0);
    write_word(ADDR_IRQ_ENABLE, ERR_NO_LOCAL | ERR_REALIGN);
    check_irq(1'b1);
    write_word(ADDR_ERRORS, ERR_FRAMING);
    check_errors(ERR_LATE | ERR_NO_LOCAL, ERR_FRAMING | ERR_REALIGN, 0, 1'b0);
    check_irq(1'b1);
    write_word(ADDR_ERRORS, ERR_NO_LOCAL | 32'hFFFF_FFF0);
    check_errors(ERR_LATE, ERR_FRAMING | ERR_REALIGN | ERR_NO_LOCAL, 0, 1'b0);
    check_irq(1'b0);
    write_word(ADDR_IRQ_ENABLE, ERR_LATE);
    check_irq(1'b1);
    write_word(ADDR_ERRORS, 32'hF);
    check_irq(1'b0);
    check_errors(0, 32'hF, 0, 1'b1);
    unpaired_seen = 1'b0;
    write_config(1'b1, 9, 3, rb_count, 0, 0);
  endtask

  // resets alone, together and overlapping, in traffic
  task automatic test_reset();
    int rb_count;
    int gid;
    int beats_before;
    realtime release_time;
    realtime fabric_done;
    bit [31:0] value;
    watchdog_ns = 150000.0;
    rb_count = 4;
    shift_choice = random_range(6, 12);
    smooth_choice = 2;
    delay_choice = 200;
    period_choice = lane_period();
    bring_up();
    write_scores(32, 1'b1);
    write_config(1'b1, shift_choice, smooth_choice, rb_count, delay_choice, period_choice);
    load_buffer(1'b1, 0, 0, 1'b0);
    arm_swap();
    set_run(1'b1);
    for (int s = 0; s < 20; s++)
      void'(queue_symbol(s % 2 == 0, rb_count, 0, 0.0, STYLE_VARIED, s == 1 ? FRAMING_EARLY : FRAMING_NONE, 0, 0));
    wait_swap_taken();
    load_buffer(1'b0, 0, 0, 1'b0);
    wait_cycles(random_range(600, 900));

    // rst_n alone, with a compute access refused while it is asserted
    feed(20, rb_count, 2);
    begin
      fork
        pulse_compute_reset(40.0);
        begin
          wait_hcycles(6);
          read_word(ADDR_CTRL, value);
        end
      join
      release_time = $realtime;
      recover_compute(release_time, 1'b1, 1'b1, rb_count, 32, 1'b0);
      set_run(1'b1);
      wait_cycles(random_range(600, 900));
      check_traffic_errors(1'b1);
    end

    // hresetn alone: the data path runs on and irq drops with the fabric
    feed(20, rb_count, 2);
    write_word(ADDR_IRQ_ENABLE, ERR_FRAMING);
    while (!model.running)
      @(posedge clk);
    inject_framing();
    wait_cycles(400);
    check_irq(1'b1);
    reset_at(cycle + random_range(5, 50));
    pulse_fabric_reset(40.0);
    bus.batch.delete();
    bus.add_read(ADDR_IRQ_ENABLE);
    bus.add_read(ADDR_ERRORS);
    bus.batch[1].expect_value = ERR_FRAMING;
    bus.batch[1].expect_mask = ERR_FRAMING | ERR_NO_LOCAL | ERR_REALIGN;
    ahb_run(1'b1);
    check_batch();
    check_irq(1'b1);
    write_word(ADDR_IRQ_ENABLE, 0);
    check_traffic_errors(1'b1);

    // both at once
    feed(20, rb_count, 2);
    wait_cycles(random_range(300, 700));
    reset_at(cycle);
    fork
      begin
        pulse_compute_reset(40.0);
        release_time = $realtime;
      end
      pulse_fabric_reset(40.0);
    join
    recover_compute(release_time, 1'b0, 1'b1, rb_count, 32, 1'b1);
    set_run(1'b1);
    wait_cycles(random_range(500, 800));

    // overlapping, in both orders
    for (int order = 0; order < 2; order++) begin
      feed(20, rb_count, 2);
      reset_at(cycle + random_range(10, 80));
      fork
        begin
          if (order == 1)
            #20.0;
          pulse_compute_reset(40.0);
          release_time = $realtime;
        end
        begin
          if (order == 0)
            #20.0;
          pulse_fabric_reset(40.0);
          fabric_done = $realtime;
        end
      join
      recover_compute(release_time, 1'b0, 1'b1, rb_count, 32, fabric_done == $realtime);
      set_run(1'b1);
      wait_cycles(random_range(500, 800));
    end

    // random points of traffic
    for (int n = 0; n < 3; n++) begin
      int kind;
      real length;
      kind = random_range(0, 2);
      length = 40.0 + real'(random_range(0, 20));
      feed(20, rb_count, 2);
      reset_at(cycle + random_range(50, 400));
      if (kind == 0) begin
        pulse_compute_reset(length);
        release_time = $realtime;
        recover_compute(release_time, 1'b1, 1'b1, rb_count, 32, 1'b0);
        set_run(1'b1);
      end else if (kind == 1) begin
        pulse_fabric_reset(length);
        bus.batch.delete();
        bus.add_read(ADDR_RB_COUNT);
        ahb_run(1'b1);
        check_batch();
      end else begin
        fork
          begin
            pulse_compute_reset(length);
            release_time = $realtime;
          end
          pulse_fabric_reset(length);
        join
        recover_compute(release_time, 1'b0, 1'b1, rb_count, 32, 1'b1);
        set_run(1'b1);
      end
      wait_cycles(random_range(400, 700));
    end
    drain(40000);
    check_traffic_errors(1'b1);

    // rst_n inside an RB with the input ring far from word 0, then two whole symbols
    // the first reset restarts the ring, so the second one comes near word 210
    pulse_compute_reset(40.0);
    release_time = $realtime;
    recover_compute(release_time, 1'b0, 1'b1, rb_count, 32, 1'b0);
    set_run(1'b1);
    for (int s = 0; s < 5; s++)
      gid = queue_symbol(s % 2 == 0, rb_count, 0, 0.0, STYLE_VARIED, FRAMING_NONE, 0, 0);
    wait_label(label_of(gid, 0, 23), 5000);
    reset_at(cycle + random_range(4, 12));
    pulse_compute_reset(40.0);
    release_time = $realtime;
    recover_compute(release_time, 1'b1, 1'b1, rb_count, 32, 1'b0);
    wait_source_empty(2000);
    set_run(1'b1);
    beats_before = head_beats;
    for (int s = 0; s < 2; s++)
      gid = queue_symbol(s == 0, rb_count, 0, 0.0, STYLE_VARIED, FRAMING_NONE, 0, 0);
    drain(10000);
    if (!started_gid.exists(gid - 1) || !started_gid.exists(gid))
      fail("slice did not start the symbols after a reset inside an RB");
    if (head_beats - beats_before != 2 * rb_count * 12)
      fail($sformatf("%0d head beats after a reset inside an RB, expected %0d", head_beats - beats_before, 2 * rb_count * 12));
    check_traffic_errors(1'b1);
  endtask

  // a tlast on a beat in the middle of a queued symbol
  function automatic void inject_framing();
    for (int i = 40; i < source_queue.size(); i++)
      if (!source_queue[i].last && !source_queue[i].user && source_queue[i].gid >= 0) begin
        source_queue[i].last = 1'b1;
        return;
      end
    fail("bench: no queued beat for a framing error");
  endfunction

  // resets in every cycle of a pending transfer
  task automatic test_pending();
    int read_waits;
    int write_waits;
    int rb_count;
    realtime release_time;
    bit [31:0] value;
    watchdog_ns = 150000.0;
    rb_count = 1;
    shift_choice = random_range(6, 12);
    smooth_choice = 1;
    delay_choice = 60;
    period_choice = lane_period();
    bring_up();
    write_scores(32, 1'b1);
    write_config(1'b1, shift_choice, smooth_choice, rb_count, delay_choice, period_choice);

    // wait states of an undisturbed read and write
    bus.batch.delete();
    bus.add_read(ADDR_HEAD_DELAY);
    bus.add_write(ADDR_HEAD_DELAY, 32'd77);
    run_batch();
    read_waits = bus.batch[0].waits;
    write_waits = bus.batch[1].waits;
    $display("compute register read takes %0d wait states, write %0d", read_waits, write_waits);
    write_word(ADDR_HEAD_DELAY, delay_choice);

    // rst_n in each hclk cycle of a pending read and write
    for (int write = 0; write < 2; write++) begin
      for (int i = 0; i <= (write ? write_waits : read_waits); i++) begin
        realtime assert_time;
        transfer_t transfer;
        write_word(ADDR_HEAD_PERIOD, 32'h0ABC);
        bus.batch.delete();
        transfer = bus.blank();
        transfer.write = write;
        transfer.address = 16'(ADDR_HEAD_PERIOD);
        transfer.wdata = 32'h0123;
        transfer.unchecked = 1'b1;
        bus.batch.push_back(transfer);
        address_taken_hcycle = -1;
        fork
          ahb_run(1'b0);
          begin
            while (address_taken_hcycle < 0)
              @(posedge hclk);
            repeat (i)
              @(posedge hclk);
            #(0.2 + 1.6 * real'(random_range(0, 99)) / 100.0);
            assert_time = $realtime;
            pulse_compute_reset(40.0);
          end
        join
        release_time = $realtime;
        if (!bus.batch[0].done)
          fail("transfer pending at rst_n never completed");
        if (!bus.batch[0].error) begin
          if (bus.batch[0].done_time > assert_time + 3.0 * HCLK_PERIOD)
            fail($sformatf("transfer pending at rst_n ended OKAY %.1f ns after the reset", bus.batch[0].done_time - assert_time));
          if (!write && bus.batch[0].rdata != 32'h0ABC && bus.batch[0].rdata != 32'(HEAD_PERIOD_RESET))
            fail("read pending at rst_n returned a wrong value");
        end else if (bus.batch[0].done_time > assert_time + 12.0 * HCLK_PERIOD) begin
          fail("ERROR response to a transfer pending at rst_n came late");
        end
        recover_compute(release_time, 1'b1, 1'b1, rb_count, 0, 1'b0);
        wait_cycles(random_range(0, 20));
      end
    end
    write_word(ADDR_HEAD_PERIOD, period_choice);

    // hresetn in each cycle of a pending swap, where a repeated swap would flip the buffer back
    write_scores(32, 1'b1);
    load_buffer(1'b1, 0, 0, 1'b0);
    arm_swap();
    set_run(1'b1);
    for (int s = 0; s < 4; s++)
      void'(queue_symbol(1'b1, rb_count, 0, 0.0, STYLE_VARIED, FRAMING_NONE, 0, 0));
    wait_swap_taken();
    load_buffer(1'b0, 0, 0, 1'b0);
    drain(10000);
    monotone_buffers = 1'b1;
    for (int write = 1; write >= 0; write--) begin
      for (int i = 0; i <= (write ? write_waits : read_waits); i++) begin
        transfer_t transfer;
        bit old_active;
        old_active = model.active;
        last_alternate_slot = -1;
        for (int s = 0; s < 10; s++)
          void'(queue_symbol(1'b1, rb_count, 0, 0.0, STYLE_VARIED, FRAMING_NONE, 0, 0));
        wait_cycles(random_range(100, 250));
        if (write)
          model.buffer_uncertain(1'b1);
        bus.batch.delete();
        transfer = bus.blank();
        transfer.write = write;
        transfer.address = 16'(write ? ADDR_COMMAND : ADDR_STATUS);
        transfer.wdata = COMMAND_SWAP;
        transfer.unchecked = 1'b1;
        bus.batch.push_back(transfer);
        address_taken_hcycle = -1;
        fork
          ahb_run(1'b0);
          begin
            while (address_taken_hcycle < 0)
              @(posedge hclk);
            repeat (i)
              @(posedge hclk);
            #(0.2 + 1.6 * real'(random_range(0, 99)) / 100.0);
            pulse_fabric_reset(40.0);
          end
        join
        if (!bus.batch[0].aborted && bus.batch[0].done && bus.batch[0].error)
          fail("transfer ended with ERROR before hresetn");
        bus.batch.delete();
        bus.add_read_masked(ADDR_STATUS, ~(STATUS_ACTIVE | STATUS_ARMED | STATUS_IDLE_VALID));
        ahb_run(1'b1);
        check_batch();
        drain(10000);
        read_word(ADDR_STATUS, value);
        if (value & STATUS_ARMED)
          fail("swap still armed after several slot starts");
        if (write) begin
          foreach (slot_choice[s])
            if (s > model.slot - 12 && slot_choice[s] == 1 && value[0] == old_active)
              fail("data path used the other buffer but STATUS.ACTIVE did not change");
          if (value[0] != old_active && last_alternate_slot < 0)
            fail("STATUS.ACTIVE changed but no slot used the other buffer");
          model.active = value[0];
          model.buffer_uncertain(1'b0);
          model.uncertain_slot = -1;
        end else if (value[0] != old_active) begin
          fail("a read cut by hresetn changed the active buffer");
        end
      end
    end

    // hresetn long after a swap was taken, the swap being the only access since the last fabric
    // reset, so a request seen again would arm a second swap
    pulse_fabric_reset(40.0);
    arm_swap();
    for (int s = 0; s < 4; s++)
      void'(queue_symbol(1'b1, rb_count, 0, 0.0, STYLE_VARIED, FRAMING_NONE, 0, 0));
    wait_swap_taken();
    pulse_fabric_reset(40.0);
    for (int s = 0; s < 6; s++)
      void'(queue_symbol(1'b1, rb_count, 0, 0.0, STYLE_VARIED, FRAMING_NONE, 0, 0));
    drain(10000);
    bus.batch.delete();
    add_status(STATUS_RUNNING, 32'hFFFF_FFFF);
    run_batch();
    monotone_buffers = 1'b0;
    check_traffic_errors(1'b1);
    stop_run(3000);

    // hresetn while a map read waits behind a sweep, so the read ends after the fabric reset,
    // then the first transfers after it, started at every hclk edge around the end of the sweep
    for (int n = 0; n < 12; n++) begin
      transfer_t transfer;
      realtime sweep_end;
      bus.batch.delete();
      bus.add_write(ADDR_COMMAND, COMMAND_SWEEP);
      run_batch();
      sweep_end = ready_fall_time + 137.0 * clk_period;
      bus.batch.delete();
      transfer = bus.blank();
      transfer.write = 1'b1;
      transfer.address = 16'(ADDR_MAP_READ);
      transfer.wdata = 32'(((n % 2) << 8) | random_range(0, 136));
      transfer = bus.expect_of(transfer, 1'b1);
      transfer.unchecked = 1'b1;
      bus.batch.push_back(transfer);
      address_taken_hcycle = -1;
      fork
        ahb_run(1'b0);
        begin
          while (address_taken_hcycle < 0)
            @(posedge hclk);
          repeat (6)
            @(posedge hclk);
          #(0.2 + 1.6 * real'(random_range(0, 99)) / 100.0);
          pulse_fabric_reset(40.0);
        end
      join
      if ($realtime > sweep_end - 16.0)
        fail("bench: fabric reset ended too late for the sweep");
      #(sweep_end - 16.0 + 2.0 * real'(n) - $realtime);
      @(posedge hclk);
      bus.batch.delete();
      bus.add_read(ADDR_HEAD_DELAY);
      bus.add_read(ADDR_HEAD_PERIOD);
      bus.add_read(ADDR_RB_COUNT);
      bus.add_read(ADDR_CTRL);
      for (int w = 0; w < 4; w++)
        bus.add_read(ADDR_MAP_DATA + 4 * w);
      ahb_run(1'b1);
      check_batch();
    end
  endtask

  initial begin
    string text;
    model = new();
    stimulus = new();
    bus = new(model);
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "chain":    test_chain();
      "realign":  test_realign();
      "levels":   test_levels();
      "swap":     test_swap();
      "short":    test_short();
      "ahb":      test_ahb();
      "reset":    test_reset();
      "pending":  test_pending();
      default:    fail({"unknown test ", test_name});
    endcase
    if (source_queue.size() > 0 || chain_queue.size() > 0 || (model.head && model.results.size() > 0))
      fail("run ended with stimulus or results outstanding");
    print_summary();
    $display("BENCH PASS");
    $finish;
  end

endmodule
