--- a/rtl/dongola_registers.sv
+++ b/rtl/dongola_registers.sv
@@ -97,6 +97,8 @@
 
   logic read_strobe;
   logic write_strobe;
+  logic read_clears;
+  logic counter_clear;
   logic [IRQ_BITS-1:0] irq_events;
   logic [IRQ_BITS-1:0] irq_status;
   logic [IRQ_BITS-1:0] irq_enable;
@@ -116,14 +118,17 @@
   assign read_strobe = register_request && !register_write;
   assign write_strobe = register_request && register_write;
 
+  // Clear a drop counter on its write, and on its read while READ_CLEARS is set
+  assign counter_clear = write_strobe || (read_strobe && read_clears);
+
   // Store control and interrupt enables
-  dongola_registers_field #(.WIDTH(2), .RESET(2'b00)) u_control (
+  dongola_registers_field #(.WIDTH(3), .RESET(3'b000)) u_control (
     .clk(clk),
     .rst_n(rst_n),
     .test_mode(test_mode),
     .write(write_strobe && (register_address == ADDRESS_CONTROL)),
-    .wdata(register_wdata[1:0]),
-    .value({track_enable, detect_enable})
+    .wdata(register_wdata[2:0]),
+    .value({read_clears, track_enable, detect_enable})
   );
 
   dongola_registers_field #(.WIDTH(IRQ_BITS), .RESET('0)) u_irq_enable (
@@ -271,7 +276,7 @@
     .rst_n(rst_n),
     .test_mode(test_mode),
     .event_pulse(strobe_drop),
-    .clear(write_strobe && (register_address == ADDRESS_STROBE_DROPS)),
+    .clear(counter_clear && (register_address == ADDRESS_STROBE_DROPS)),
     .count(strobe_drops)
   );
 
@@ -280,7 +285,7 @@
     .rst_n(rst_n),
     .test_mode(test_mode),
     .event_pulse(channel_drop),
-    .clear(write_strobe && (register_address == ADDRESS_CHANNEL_DROPS)),
+    .clear(counter_clear && (register_address == ADDRESS_CHANNEL_DROPS)),
     .count(channel_drops)
   );
 
@@ -289,7 +294,7 @@
     .rst_n(rst_n),
     .test_mode(test_mode),
     .event_pulse(chunk_drop),
-    .clear(write_strobe && (register_address == ADDRESS_CHUNK_DROPS)),
+    .clear(counter_clear && (register_address == ADDRESS_CHUNK_DROPS)),
     .count(chunk_drops)
   );
 
@@ -332,7 +337,7 @@
     read_value = '0;
     case (register_address)
       ADDRESS_ID: read_value = CHIP_ID;
-      ADDRESS_CONTROL: read_value = 16'({track_enable, detect_enable});
+      ADDRESS_CONTROL: read_value = 16'({read_clears, track_enable, detect_enable});
       ADDRESS_STATUS: read_value = {2'd0, busy_count, 4'd0, frame_running, bist_pass, bist_done, bist_busy};
       ADDRESS_IRQ_STATUS: read_value = 16'(irq_status);
       ADDRESS_IRQ_ENABLE: read_value = 16'(irq_enable);
