--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -37,6 +37,7 @@
   logic [9:0]  word;
   logic        write;
   logic [NUM_BANKS-1:0] wdata;
+  logic        wdata_refused;
   logic [31:0] read_data;
 
   // synchronizers
@@ -175,6 +176,13 @@
     wdata <= hwdata[NUM_BANKS-1:0];
   end
 
+  // the refusal bit's write data, on the ungated clock with the gate's enable
+  always_ff @(posedge hclk) begin
+    if (raise && write) begin
+      wdata_refused <= hwdata[NUM_BANKS];
+    end
+  end
+
   // core side of the handshake
   logic armed;
   logic access;
@@ -207,6 +215,7 @@
     .write      (write),
     .word       (word),
     .wdata      (wdata),
+    .wdata_refused(wdata_refused),
     .read_data  (read_data),
     .event_pulse(event_pulse),
     .status     (status)
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -10,6 +10,7 @@
   input  logic                                  write,
   input  logic [9:0]                            word,
   input  logic [NUM_BANKS-1:0]                  wdata,
+  input  logic                                  wdata_refused,
   output logic [31:0]                           read_data,
 
   // banks
@@ -46,6 +47,30 @@
     end
   end
 
+  // Refusal bit, set by any bank's refusal for a full lock buffer and cleared like the error
+  // bits. Its flop stands on an ungated clock leaf, because a registered refusal pulse can be the
+  // only change in its cycle.
+  logic refused;
+  logic refused_any;
+  logic refused_clear;
+
+  assign refused_clear = access && write && (word == ERR_WORD) && wdata_refused;
+
+  always_comb begin
+    refused_any = 1'b0;
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      refused_any = refused_any | event_seen[b][EVT_REFUSE_FULL];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refused <= 1'b0;
+    end else begin
+      refused <= refused_any | (refused & !refused_clear);
+    end
+  end
+
   // event counters, each clocked only when it counts or is reset
   logic [NUM_BANKS-1:0][7:0][31:0] count;
 
@@ -103,7 +128,7 @@
     if (word == ID_WORD) begin
       selected = {ID_CODE, REVISION, 8'(LB_ENTRIES)};
     end else if (word == ERR_WORD) begin
-      selected = {{(32 - NUM_BANKS){1'b0}}, error};
+      selected = {{(31 - NUM_BANKS){1'b0}}, refused, error};
     end else if (word[9:3] == 7'h01) begin
       selected = {{(32 - STATUS_BITS){1'b0}}, status[word[2:0]]};
     end else if (word[9:6] == 4'h1) begin
