--- a/model/ulc_model_pkg.sv
+++ b/model/ulc_model_pkg.sv
@@ -34,6 +34,8 @@
   localparam int unsigned ERR_NO_LOCAL       = 32'h0002;
   localparam int unsigned ERR_REALIGN        = 32'h0004;
   localparam int unsigned ERR_LATE           = 32'h0008;
+  localparam int unsigned ERR_SATURATED      = 32'h0010;
+  localparam int unsigned ERR_ALL            = 32'h001F;
 
   // reset values
   localparam int RB_COUNT_RESET    = 273;
@@ -45,6 +47,10 @@
 
   localparam int BUNDLE_LAST = 45;
 
+  // cycles of slack between the bench's cycle count and the cycle in which a register access acts
+  localparam int SATURATION_SLACK = 3;
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
+
   // random numbers in a class, because simulators inline package functions at every call
   class ulc_random;
     static longint unsigned state = 64'h2545_F491_4F6C_DD1D;
@@ -166,6 +172,13 @@
     return int'(value);
   endfunction
 
+  function automatic bit is_full_scale(bit [191:0] data);
+    for (int c = 0; c < 8; c++)
+      if (data[24 * c +: 24] == 24'h7FFFFF || data[24 * c +: 24] == 24'h800000)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   function automatic bit [191:0] chain_add(bit [191:0] upstream, bit [191:0] local_sum);
     bit [191:0] sum;
     for (int c = 0; c < 8; c++) begin
@@ -371,6 +384,14 @@
     result_t by_key [int];
     symbol_start_t starts [$];
 
+    // full-scale beats since the latest clear of ERRORS.SATURATED, which acts in one cycle from clear_first to
+    // clear_last, or in every one of them for a compute reset
+    longint saturated_beats [$];
+    longint clear_first;
+    longint clear_last;
+    bit clear_held;
+    bit saturated_open;
+
     function new();
       for (int r = 0; r < 256; r++) begin
         weight_row[r] = '0;
@@ -383,6 +404,10 @@
       framing_events = 0;
       rb_total = 0;
       problem = "";
+      clear_first = 0;
+      clear_last = NEVER;
+      clear_held = 1'b1;
+      saturated_open = 1'b0;
       compute_reset();
     endfunction
 
@@ -596,6 +621,69 @@
       rb_total++;
     endfunction
 
+    // ERRORS.SATURATED
+    function void saturation_beat(bit [191:0] data, longint cycle);
+      if (is_full_scale(data))
+        saturated_beats.push_back(cycle);
+    endfunction
+
+    function void saturation_window(longint first, longint last, bit held);
+      clear_first = first;
+      clear_last = last;
+      clear_held = held;
+      saturated_open = 1'b0;
+      while (saturated_beats.size() > 0 && saturated_beats[0] < saturation_since())
+        void'(saturated_beats.pop_front());
+    endfunction
+
+    // no beat leaves while rst_n is asserted, so only later beats count
+    function void saturation_reset(longint first, longint last);
+      saturation_window(first, last, 1'b1);
+    endfunction
+
+    // a write of 1 that completed before a later compute reset is covered by that reset
+    function void saturation_clear(longint first, longint last);
+      if (first > clear_first)
+        saturation_window(first, last, 1'b0);
+    endfunction
+
+    // a beat seen at the first edge of a reset left in the cycle in which rst_n was asserted
+    function longint saturation_since();
+      return clear_held ? clear_first + 1 : clear_first - SATURATION_SLACK;
+    endfunction
+
+    // 1 or 0 where the field rule fixes the bit for a read between the two cycles, -1 where either value is right
+    function int saturation_expect(longint first, longint last);
+      bit certain;
+      bit possible;
+      if (saturated_open || first - (clear_held ? 1 : SATURATION_SLACK) <= clear_last)
+        return -1;
+      certain = 1'b0;
+      possible = 1'b0;
+      foreach (saturated_beats[i]) begin
+        if (saturated_beats[i] > clear_last + SATURATION_SLACK && saturated_beats[i] < first - SATURATION_SLACK)
+          certain = 1'b1;
+        if (saturated_beats[i] >= saturation_since() && saturated_beats[i] <= last)
+          possible = 1'b1;
+      end
+      if (certain)
+        return 1;
+      return possible ? -1 : 0;
+    endfunction
+
+    function bit saturated_throughout(longint first, longint last);
+      longint next;
+      next = first;
+      foreach (saturated_beats[i])
+        if (saturated_beats[i] == next)
+          next++;
+      return next > last;
+    endfunction
+
+    function longint saturated_latest();
+      return saturated_beats.size() > 0 ? saturated_beats[$] : -1;
+    endfunction
+
     // an arm that completed after the current slot's first RB was accepted
     function void arm_late();
       if (armed || late_arm)
@@ -686,7 +774,7 @@
           if (late_arm || uncertain_from_now || uncertain_slot == slot)
             mask &= ~(STATUS_ACTIVE | STATUS_ARMED | STATUS_IDLE_VALID);
         end
-        ADDR_ERRORS:        mask = 32'hFFFF_FFF0;
+        ADDR_ERRORS:        mask = ~ERR_ALL;
         ADDR_IRQ_ENABLE:    value = 32'(irq_enable);
         default:            value = '0;
       endcase
@@ -758,7 +846,7 @@
           end
         end
         ADDR_IRQ_ENABLE:
-          irq_enable = int'(data[3:0]);
+          irq_enable = int'(data[4:0]);
         ADDR_WEIGHT_WRITE: begin
           bit [7:0] row;
           row = data[7:0];
