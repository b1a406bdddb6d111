--- a/tb/hawkhurst_sce_tb.sv
+++ b/tb/hawkhurst_sce_tb.sv
@@ -19,6 +19,7 @@
   localparam logic [11:0] ADDR_PLAN         = 12'h030;
   localparam logic [11:0] ADDR_INSTALL_FREQ = 12'h034;
   localparam logic [11:0] ADDR_INSTALL      = 12'h038;
+  localparam logic [11:0] ADDR_LOCK         = 12'h03C;
   localparam logic [11:0] ADDR_HARM         = 12'h040;
   localparam logic [11:0] ADDR_SLOT_FREQ    = 12'h080;
   localparam logic [11:0] ADDR_SLOT_ENTRY   = 12'h100;
@@ -437,7 +438,7 @@
     logic [11:0] word;
 
     word = {address[11:2], 2'b00};
-    return (word <= ADDR_INSTALL) ||
+    return (word <= ADDR_LOCK) ||
            (word >= ADDR_HARM && word < ADDR_HARM + 12'h040) ||
            (word >= ADDR_SLOT_FREQ && word < ADDR_SLOT_FREQ + 12'h060) ||
            (word >= ADDR_SLOT_ENTRY && word < ADDR_SLOT_ENTRY + 12'h060);
@@ -459,6 +460,7 @@
       ADDR_IRQ_ENABLE:   return 32'h0000_001F;
       ADDR_HARM_ENABLE:  return 32'h0000_FFFF;
       ADDR_INSTALL_FREQ: return 32'hFFFF_FFFF;
+      ADDR_LOCK:         return 32'h000F_0F0F;
       default:           return 32'h0000_0000;
     endcase
   endfunction
@@ -466,9 +468,10 @@
   function automatic logic [31:0] reset_value(input logic [11:0] address);
     case ({address[11:2], 2'b00})
       ADDR_ID:        return ID_CODE + 32'(lanes);
-      ADDR_LOOP:      return 32'h0014_0406;
-      ADDR_WEAK:      return 32'h0000_0304;
-      ADDR_SEARCH:    return 32'h0008_0020;
+      ADDR_LOOP:      return 32'h001F_060A;
+      ADDR_WEAK:      return 32'h0000_0704;
+      ADDR_SEARCH:    return 32'h00A0_0020;
+      ADDR_LOCK:      return 32'h0002_0208;
       ADDR_THRESHOLD: return 32'h0000_1000;
       default:        return 32'h0000_0000;
     endcase
@@ -1089,7 +1092,7 @@
 
     // READ AND WRITE ACCESS
     rw_registers = '{ADDR_CTRL, ADDR_LOOP, ADDR_WEAK, ADDR_SEARCH, ADDR_THRESHOLD, ADDR_IRQ_ENABLE,
-                     ADDR_HARM_ENABLE, ADDR_INSTALL_FREQ};
+                     ADDR_HARM_ENABLE, ADDR_INSTALL_FREQ, ADDR_LOCK};
     for (int i = 0; i < 16; i++) begin
       rw_registers.push_back(ADDR_HARM + 12'(4 * i));
     end
@@ -1159,7 +1162,7 @@
     // UNMAPPED ADDRESSES
     begin
       logic [11:0] unmapped [$];
-      unmapped = '{12'h03C, 12'h0E0, 12'h0FC, 12'h160, 12'h200, 12'h414, 12'h7FC, 12'h800, 12'h840, 12'hFFC};
+      unmapped = '{12'h0E0, 12'h0FC, 12'h160, 12'h200, 12'h414, 12'h7FC, 12'h800, 12'h840, 12'hFFC};
       for (int i = 0; i < 20; i++) begin
         do begin
           address = 12'(random32());
