--- a/rtl/ulc_chain.sv
+++ b/rtl/ulc_chain.sv
@@ -24,7 +24,8 @@
   output logic         result_take [LANES],
   output logic         no_local_error,
   output logic         realign_error,
-  output logic         late_error
+  output logic         late_error,
+  output logic         saturated_error
 );
 
   localparam int POINTER_BITS = $clog2(LANES);
@@ -361,6 +362,26 @@
     psum_out_symbol <= sum_symbol;
   end
 
+  // saturation flag, beside the north port register
+  logic full_scale;
+
+  always_comb begin
+    full_scale = 1'b0;
+    for (int component = 0; component < 8; component++) begin
+      if (sum_data[24*component +: 24] == 24'h7fffff || sum_data[24*component +: 24] == 24'h800000) begin
+        full_scale = 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      saturated_error <= 1'b0;
+    end else begin
+      saturated_error <= sum_valid && full_scale;
+    end
+  end
+
   // the first flag is reset so that the downstream slice never sees it unknown
   always_ff @(posedge clk) begin
     if (reset) begin
--- a/rtl/ulc_registers.sv
+++ b/rtl/ulc_registers.sv
@@ -32,6 +32,7 @@
   input  logic         no_local_error,
   input  logic         realign_error,
   input  logic         late_error,
+  input  logic         saturated_error,
   output logic         irq_level,
 
   output logic         weight_request,
@@ -93,10 +94,10 @@
   logic        held_clock;
   logic        read_clock;
 
-  logic [3:0]  errors;
-  logic [3:0]  error_events;
-  logic [3:0]  error_clear;
-  logic [3:0]  irq_enable;
+  logic [4:0]  errors;
+  logic [4:0]  error_events;
+  logic [4:0]  error_clear;
+  logic [4:0]  irq_enable;
   logic [31:0] status;
   logic [31:0] read_value;
   logic [8:0]  held_row;
@@ -288,20 +289,20 @@
 
   always_ff @(posedge irq_enable_clock) begin
     if (reset) begin
-      irq_enable <= 4'd0;
+      irq_enable <= 5'd0;
     end else begin
-      irq_enable <= bus_write_data[3:0];
+      irq_enable <= bus_write_data[4:0];
     end
   end
 
   // errors
   // An event in the cycle of a write-1-to-clear sets its bit, so the event is not lost.
-  assign error_events = {late_error, realign_error, no_local_error, framing_error};
-  assign error_clear = (write_access && page_control && word[2:0] == 3'd6) ? bus_write_data[3:0] : 4'd0;
+  assign error_events = {saturated_error, late_error, realign_error, no_local_error, framing_error};
+  assign error_clear = (write_access && page_control && word[2:0] == 3'd6) ? bus_write_data[4:0] : 5'd0;
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      errors <= 4'd0;
+      errors <= 5'd0;
       irq_level <= 1'b0;
     end else begin
       errors <= (errors & ~error_clear) | error_events;
@@ -375,8 +376,8 @@
         3'd2: read_value = {16'd0, head_delay};
         3'd3: read_value = {16'd0, head_period};
         3'd5: read_value = status;
-        3'd6: read_value = {28'd0, errors};
-        3'd7: read_value = {28'd0, irq_enable};
+        3'd6: read_value = {27'd0, errors};
+        3'd7: read_value = {27'd0, irq_enable};
         default: ;
       endcase
     end
--- a/rtl/ulc_slice.sv
+++ b/rtl/ulc_slice.sv
@@ -80,6 +80,7 @@
   logic         no_local_error;
   logic         realign_error;
   logic         late_error;
+  logic         saturated_error;
   logic         irq_level;
 
   // host access to the weight banks and maps
@@ -415,7 +416,8 @@
     .result_take     (result_take),
     .no_local_error  (no_local_error),
     .realign_error   (realign_error),
-    .late_error      (late_error)
+    .late_error      (late_error),
+    .saturated_error (saturated_error)
   );
 
   // registers
@@ -449,6 +451,7 @@
     .no_local_error   (no_local_error),
     .realign_error    (realign_error),
     .late_error       (late_error),
+    .saturated_error  (saturated_error),
     .irq_level        (irq_level),
     .weight_request   (weight_request),
     .weight_write     (weight_write),
