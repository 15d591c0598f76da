--- a/tb/ulc_tb.sv
+++ b/tb/ulc_tb.sv
@@ -413,6 +413,15 @@
   longint timeline [int];
   int lag_margin = 0;
 
+  // full-scale data on psum_in between beats
+  bit chain_junk = 1'b0;
+
+  // full-scale beats on psum_out and the ERRORS.SATURATED reads judged against them
+  longint saturated_seen_cycle = -1;
+  realtime saturated_seen_time = 0;
+  int saturation_verdict = -1;
+  int saturation_judged [3] = '{0, 0, 0};
+
   function automatic bit match_result(result_t result, bit [191:0] primary, bit [191:0] alternate, bit [191:0] observed);
     bit primary_match;
     bit alternate_match;
@@ -719,12 +728,35 @@
       psum_in_first <= cycle[0];
       psum_in_symbol <= cycle[4:1];
       chain_tag_gid <= -1;
+      if (chain_junk)
+        psum_in_data <= {4{cycle[1] ? 48'h7FFFFF_800000 : 48'h800000_7FFFFF}};
     end
   endfunction
 
   always @(posedge clk)
     clock_edge();
 
+  // full-scale beats on psum_out, and rst_n as a clear of ERRORS.SATURATED
+  // this stays apart from clock_edge because Verilator 5.046 dropped the compute reset block of that function
+  // when these calls were inside it
+  bit saturation_in_reset = 1'b0;
+  longint saturation_reset_edge = -1;
+  always @(posedge clk) begin
+    if (psum_out_valid === 1'b1 && is_full_scale(psum_out_data)) begin
+      model.saturation_beat(psum_out_data, cycle);
+      saturated_seen_cycle = cycle;
+      saturated_seen_time = $realtime;
+    end
+    if (!rst_n && !saturation_in_reset && $realtime > compute_reset_time) begin
+      saturation_in_reset = 1'b1;
+      saturation_reset_edge = cycle;
+      model.saturation_reset(cycle, NEVER);
+    end else if (rst_n && saturation_in_reset) begin
+      saturation_in_reset = 1'b0;
+      model.saturation_reset(saturation_reset_edge, cycle);
+    end
+  end
+
   // tready must not follow tvalid within a cycle
   bit probe_on = 1'b1;
   always @(posedge clk) begin
@@ -823,10 +855,36 @@
     forever begin
       wait (ahb_request);
       ahb_sequence(ahb_aligned);
+      judge_saturation();
       ahb_request = 1'b0;
     end
   end
 
+  // ERRORS.SATURATED of every ERRORS read, against the full-scale beats since the latest clear
+  function automatic void judge_saturation();
+    foreach (bus.batch[i]) begin
+      transfer_t transfer;
+      transfer = bus.batch[i];
+      if (transfer.kind != KIND_TRANSFER || transfer.address != 16'(ADDR_ERRORS) || transfer.size != 3'd2)
+        continue;
+      // a write cut by hresetn may still act later
+      if (transfer.aborted && transfer.write && transfer.wdata[4])
+        model.saturated_open = 1'b1;
+      if (!transfer.done || transfer.error)
+        continue;
+      if (transfer.write) begin
+        if (transfer.wdata[4])
+          model.saturation_clear(transfer.taken_cycle, transfer.done_cycle);
+        continue;
+      end
+      saturation_verdict = model.saturation_expect(transfer.taken_cycle, transfer.done_cycle);
+      saturation_judged[saturation_verdict + 1]++;
+      if (saturation_verdict >= 0 && int'(transfer.rdata[4]) != saturation_verdict)
+        fail($sformatf("ERRORS.SATURATED reads %0b, expected %0d from the full-scale beats on psum_out (read in clk cycles %0d to %0d)",
+                       transfer.rdata[4], saturation_verdict, transfer.taken_cycle, transfer.done_cycle));
+    end
+  endfunction
+
   // runs the batch back to back, starting at once when the caller stands at an hclk edge
   task automatic ahb_run(bit aligned);
     ahb_aligned = aligned;
@@ -1231,7 +1289,7 @@
     if (any_of != 0 && (value & any_of) == 0)
       fail($sformatf("ERRORS is 0x%0x, one of bits 0x%0x should be set", value, any_of));
     if (clear) begin
-      write_word(ADDR_ERRORS, 32'hF);
+      write_word(ADDR_ERRORS, ERR_ALL);
       late_seen = 1'b0;
       unpaired_seen = 1'b0;
       framing_base = model.framing_events;
@@ -1347,6 +1405,8 @@
   task automatic print_summary();
     $display("summary: %0d head beats, %0d paired and %0d unpaired chain beats, %0d RBs, max latency %0d, max tready delay %0d",
              head_beats, paired_count, unpaired_count, model.rb_total, latency_max, ready_latency_max);
+    $display("saturation: ERRORS reads judged %0d set, %0d clear, %0d open", saturation_judged[2], saturation_judged[1],
+             saturation_judged[0]);
   endtask
 
   // sustained full rate on a head slice
@@ -2481,6 +2541,317 @@
     end
   endtask
 
+  // ERRORS.SATURATED, on a downstream slice that is not running and forwards every psum_in beat with NO_LOCAL
+  localparam int STREAM_OFF = 0;
+  localparam int STREAM_LOUD = 1;
+  localparam int STREAM_QUIET = 2;
+
+  realtime hclk_rise = 0;
+  bit irq_hold = 1'b0;
+  int stream_mode = STREAM_OFF;
+
+  always @(posedge hclk)
+    hclk_rise = $realtime;
+
+  always @(posedge hclk) begin
+    if (irq_hold) begin
+      #(DRIVE_DELAY);
+      if (irq_hold && irq !== 1'b1)
+        fail("irq fell while ERRORS.SATURATED had to stay set");
+    end
+  end
+
+  function automatic bit [191:0] quiet_upstream();
+    bit [191:0] data;
+    for (int c = 0; c < 8; c++)
+      data[24 * c +: 24] = 24'(random_range(-8388607, 8388606));
+    return data;
+  endfunction
+
+  function automatic bit [191:0] loud_upstream();
+    bit [191:0] data;
+    data = quiet_upstream();
+    data[24 * random_range(0, 7) +: 24] = random_chance(50) ? 24'h7FFFFF : 24'h800000;
+    return data;
+  endfunction
+
+  // one upstream beat, no earlier than the given cycle and after the beats already queued
+  function automatic longint send_upstream(bit [191:0] data, longint at);
+    if (at <= cycle + 1)
+      at = cycle + 2;
+    if (chain_queue.size() > 0 && at <= chain_queue[$].at)
+      at = chain_queue[$].at + 1;
+    chain_queue.push_back('{at, data, random_chance(50), 4'(random_range(0, 15)), -1, 0});
+    return at;
+  endfunction
+
+  // a beat in every cycle while the stream is on
+  initial begin
+    forever begin
+      @(posedge clk);
+      if (stream_mode == STREAM_LOUD)
+        void'(send_upstream(loud_upstream(), cycle + 2));
+      else if (stream_mode == STREAM_QUIET)
+        void'(send_upstream(quiet_upstream(), cycle + 2));
+    end
+  end
+
+  task automatic wait_saturated_beat(longint after);
+    longint start;
+    start = cycle;
+    while (saturated_seen_cycle <= after) begin
+      @(posedge clk);
+      if (cycle - start > 40)
+        fail("full-scale psum_in beat did not leave on psum_out");
+    end
+  endtask
+
+  task automatic send_saturated(bit [191:0] data);
+    longint seen;
+    seen = saturated_seen_cycle;
+    void'(send_upstream(data, cycle + 2));
+    wait_saturated_beat(seen);
+  endtask
+
+  // irq at the level by the fourth hclk rise after a change at the given time
+  task automatic irq_follows(realtime since, bit level, string what);
+    int rises;
+    if ($realtime - since >= HCLK_PERIOD)
+      fail("bench: irq check started more than an hclk cycle late");
+    rises = hclk_rise > since ? 3 : 4;
+    repeat (rises) @(posedge hclk);
+    #(DRIVE_DELAY);
+    if (irq !== level)
+      fail($sformatf("irq is %0b 4 hclk cycles after %s, expected %0b", irq, what, level));
+  endtask
+
+  task automatic write_irq_enable(bit [31:0] enable, bit level);
+    write_word(ADDR_IRQ_ENABLE, enable);
+    irq_follows(bus.batch[0].done_time, level, $sformatf("an IRQ_ENABLE write of 0x%02x", enable));
+  endtask
+
+  // ERRORS read with SATURATED fixed by the field rule, where forwarded beats set no other bit than NO_LOCAL
+  task automatic read_saturated(bit expected, output bit [31:0] value);
+    read_word(ADDR_ERRORS, value);
+    if (value[4] != expected)
+      fail($sformatf("ERRORS is 0x%0x, SATURATED should be %0b", value, expected));
+    if (saturation_verdict != int'(expected))
+      fail("bench: ERRORS read inside the window of a clear");
+    if ((value & (ERR_FRAMING | ERR_REALIGN | ERR_LATE)) != 0)
+      fail($sformatf("ERRORS is 0x%0x, FRAMING, REALIGN and LATE should be clear", value));
+  endtask
+
+  task automatic read_errors_exact(bit [31:0] expected);
+    bit [31:0] value;
+    read_saturated(expected[4], value);
+    if (value != expected)
+      fail($sformatf("ERRORS is 0x%0x, expected 0x%0x", value, expected));
+  endtask
+
+  task automatic check_held(bit [191:0] data);
+    if (psum_out_valid !== 1'b0 || psum_out_data !== data)
+      fail("psum_out_data does not hold the last beat while psum_out_valid is low");
+  endtask
+
+  task automatic test_saturated();
+    bit [31:0] value;
+    bit [191:0] data;
+    bit [23:0] levels [4];
+    longint seen;
+    realtime release_time;
+    watchdog_ns = 40000.0;
+    bring_up();
+    chain_junk = 1'b1;
+    read_saturated(1'b0, value);
+
+    // each component at full scale and one LSB inside it, and the held value after a clear
+    levels = '{24'h7FFFFF, 24'h800000, 24'h7FFFFE, 24'h800001};
+    for (int c = 0; c < 8; c++)
+      for (int v = 0; v < 4; v++) begin
+        data = quiet_upstream();
+        data[24 * c +: 24] = levels[v];
+        void'(send_upstream(data, cycle + 2));
+        wait_cycles(10);
+        read_saturated(v < 2, value);
+        if (v < 2) begin
+          write_word(ADDR_ERRORS, ERR_SATURATED);
+          check_held(data);
+          read_saturated(1'b0, value);
+        end
+      end
+
+    // every component one LSB inside, full-scale patterns across component boundaries, every component at full scale
+    for (int c = 0; c < 8; c++)
+      data[24 * c +: 24] = random_chance(50) ? 24'h7FFFFE : 24'h800001;
+    void'(send_upstream(data, cycle + 2));
+    void'(send_upstream({2{24'h000008, 24'h000000, 24'h000007, 24'hFFFFF0}}, cycle + 4));
+    void'(send_upstream({2{24'h000007, 24'hFFFFF0, 24'h000008, 24'h000000}}, cycle + 6));
+    wait_cycles(14);
+    read_saturated(1'b0, value);
+    for (int c = 0; c < 8; c++)
+      data[24 * c +: 24] = random_chance(50) ? 24'h7FFFFF : 24'h800000;
+    send_saturated(data);
+    wait_cycles(4);
+    read_saturated(1'b1, value);
+
+    // sticky over later beats, reads, a write of 0 and a clear of the other bits
+    for (int n = 0; n < 24; n++)
+      void'(send_upstream(quiet_upstream(), cycle + 2 + 3 * n + random_range(0, 2)));
+    wait_cycles(90);
+    read_errors_exact(ERR_SATURATED | ERR_NO_LOCAL);
+    read_errors_exact(ERR_SATURATED | ERR_NO_LOCAL);
+    write_word(ADDR_ERRORS, 0);
+    read_errors_exact(ERR_SATURATED | ERR_NO_LOCAL);
+    write_word(ADDR_ERRORS, ERR_ALL & ~ERR_SATURATED);
+    read_errors_exact(ERR_SATURATED);
+    write_word(ADDR_ERRORS, ERR_SATURATED);
+    read_errors_exact(0);
+
+    // irq only through IRQ_ENABLE bit 4
+    write_irq_enable(ERR_FRAMING | ERR_REALIGN | ERR_LATE, 1'b0);
+    data = loud_upstream();
+    send_saturated(data);
+    irq_follows(saturated_seen_time, 1'b0, "a full-scale beat with IRQ_ENABLE bit 4 clear");
+    read_errors_exact(ERR_SATURATED | ERR_NO_LOCAL);
+    write_word(ADDR_ERRORS, ERR_NO_LOCAL);
+    write_irq_enable(ERR_ALL & ~ERR_SATURATED, 1'b0);
+    write_irq_enable(ERR_SATURATED, 1'b1);
+
+    // clear while psum_out_data holds a full-scale beat, then reads of 0 until the next one
+    check_held(data);
+    seen = saturated_seen_cycle;
+    write_word(ADDR_ERRORS, ERR_SATURATED);
+    irq_follows(bus.batch[0].done_time, 1'b0, "the clear of ERRORS.SATURATED");
+    for (int n = 0; n < 4; n++) begin
+      wait_cycles(random_range(10, 80));
+      read_errors_exact(0);
+      check_held(data);
+      if (irq !== 1'b0)
+        fail("irq rose with no full-scale beat after the clear");
+    end
+    if (saturated_seen_cycle != seen)
+      fail("bench: a full-scale beat left during the held-value reads");
+    data = loud_upstream();
+    send_saturated(data);
+    irq_follows(saturated_seen_time, 1'b1, "a full-scale beat with IRQ_ENABLE bit 4 set");
+    read_errors_exact(ERR_SATURATED | ERR_NO_LOCAL);
+    write_irq_enable(0, 1'b0);
+    write_irq_enable(ERR_SATURATED | ERR_NO_LOCAL, 1'b1);
+    write_word(ADDR_ERRORS, ERR_SATURATED);
+    check_irq(1'b1);
+    read_errors_exact(ERR_NO_LOCAL);
+    write_word(ADDR_ERRORS, ERR_NO_LOCAL);
+    irq_follows(bus.batch[0].done_time, 1'b0, "the clear of ERRORS.NO_LOCAL");
+    write_irq_enable(ERR_SATURATED, 1'b0);
+
+    // full-scale beats in every cycle of a clear, where the set wins and irq never drops
+    for (int n = 0; n < 6; n++) begin
+      send_saturated(loud_upstream());
+      irq_follows(saturated_seen_time, 1'b1, "a full-scale beat with IRQ_ENABLE bit 4 set");
+      stream_mode = STREAM_LOUD;
+      irq_hold = 1'b1;
+      wait_cycles(10 + n);
+      write_word(ADDR_ERRORS, ERR_SATURATED);
+      stream_mode = STREAM_OFF;
+      wait_cycles(10);
+      if (!model.saturated_throughout(bus.batch[0].taken_cycle - 1, bus.batch[0].done_cycle + 1))
+        fail("bench: full-scale beats did not cover the clearing transfer");
+      read_word(ADDR_ERRORS, value);
+      if (!value[4])
+        fail("ERRORS.SATURATED cleared although a full-scale beat left in every cycle of the clearing transfer");
+      wait_hcycles(2);
+      irq_hold = 1'b0;
+      write_word(ADDR_ERRORS, ERR_SATURATED | ERR_NO_LOCAL);
+      irq_follows(bus.batch[0].done_time, 1'b0, "the clear of ERRORS.SATURATED");
+      read_errors_exact(0);
+    end
+
+    // full-scale beats that stop before the clearing transfer, with valid beats below full scale in every cycle of it
+    send_saturated(loud_upstream());
+    stream_mode = STREAM_LOUD;
+    wait_cycles(6);
+    stream_mode = STREAM_QUIET;
+    wait_cycles(12);
+    write_word(ADDR_ERRORS, ERR_SATURATED);
+    irq_follows(bus.batch[0].done_time, 1'b0, "a clear with valid beats below full scale");
+    stream_mode = STREAM_OFF;
+    wait_cycles(10);
+    read_errors_exact(ERR_NO_LOCAL);
+
+    // hresetn alone keeps the bit and the enable
+    send_saturated(loud_upstream());
+    check_irq(1'b1);
+    pulse_fabric_reset(40.0);
+    bus.batch.delete();
+    bus.add_read(ADDR_ERRORS);
+    bus.add_read(ADDR_IRQ_ENABLE);
+    ahb_run(1'b1);
+    check_batch();
+    if (!bus.batch[0].rdata[4] || saturation_verdict != 1)
+      fail("ERRORS.SATURATED lost at hresetn");
+    check_irq(1'b1);
+
+    // rst_n alone, with full-scale beats up to the reset and beats below full scale after it
+    for (int n = 0; n < 2; n++) begin
+      longint reset_cycle;
+      longint at;
+      realtime assert_time;
+      if (n > 0) begin
+        send_saturated(loud_upstream());
+        write_irq_enable(ERR_SATURATED, 1'b1);
+      end
+      reset_cycle = cycle + random_range(40, 80);
+      at = cycle + 2;
+      while (at < reset_cycle + 400) begin
+        at = send_upstream(at < reset_cycle ? loud_upstream() : quiet_upstream(), at);
+        at = at + random_range(1, 3);
+      end
+      reset_at(reset_cycle);
+      assert_time = $realtime;
+      fork
+        pulse_compute_reset(40.0);
+        irq_follows(assert_time, 1'b0, "rst_n");
+        begin
+          wait_hcycles(6);
+          read_word(ADDR_ERRORS, value);
+        end
+      join
+      release_time = $realtime;
+      wait_compute_ready(release_time, 1'b1, 1'b0);
+
+      // the first access after the reset
+      bus.batch.delete();
+      if (n > 0)
+        bus.add_write(ADDR_ERRORS, ERR_ALL);
+      bus.add_read(ADDR_ERRORS);
+      bus.add_read(ADDR_IRQ_ENABLE);
+      ahb_run(1'b1);
+      check_batch();
+      if (model.saturated_latest() > saturation_reset_edge)
+        fail("bench: a full-scale beat left after rst_n was asserted");
+      if (bus.batch[n].rdata[4])
+        fail($sformatf("ERRORS is 0x%0x in the first access after rst_n, SATURATED should be 0", bus.batch[n].rdata));
+      if (bus.batch[n + 1].rdata != 0)
+        fail("IRQ_ENABLE not cleared by rst_n");
+      if (irq !== 1'b0)
+        fail("irq high after rst_n");
+
+      // still 0 in traffic, then set again with the enable at its reset value
+      wait_cycles(random_range(20, 60));
+      read_saturated(1'b0, value);
+      while (chain_queue.size() > 0 || waiting_ready || cycle <= ready_edge + 8)
+        @(posedge clk);
+      wait_cycles(8);
+      read_saturated(1'b0, value);
+      send_saturated(loud_upstream());
+      irq_follows(saturated_seen_time, 1'b0, "a full-scale beat after rst_n");
+      read_saturated(1'b1, value);
+    end
+    write_word(ADDR_ERRORS, ERR_ALL);
+    read_errors_exact(0);
+    drain(2000);
+  endtask
+
   initial begin
     string text;
     model = new();
@@ -2502,6 +2873,7 @@
       "ahb":      test_ahb();
       "reset":    test_reset();
       "pending":  test_pending();
+      "saturated": test_saturated();
       default:    fail({"unknown test ", test_name});
     endcase
     if (source_queue.size() > 0 || chain_queue.size() > 0 || (model.head && model.results.size() > 0))
