--- a/rtl/bank_pipe.sv
+++ b/rtl/bank_pipe.sv
@@ -41,6 +41,7 @@
   output logic [TAG_BITS-1:0]           stage_tag,
   output logic [CORE_BITS-1:0]          stage_core,
   output logic [LINE_BITS-1:0]          stage_line,
+  output logic                          stage_acquire,
   output logic [WAYS-1:0]               inflight,
 
   // tags
@@ -421,9 +422,16 @@
     assign can_fire[i] = can_try && !buffer_hold;
   end
 
+  // An acquire in the input register may leave directly behind a release of its own line while
+  // the tag write buffer is empty. A release that frees the line writes the tag into entry 0, and
+  // stage M forwards that entry's lock bit to the acquire in place of the one it read.
+  logic follows_release;
+
   assign x_acquire = (x_lookup.request.op == OP_ACQUIRE);
   assign input_idle = !x_valid || x_vacate;
-  assign input_hold = input_idle || g_hold[0].hazard_hold || (x_acquire && ((tag_buffer_count != '0) || t_tag_writer));
+  assign follows_release = x_acquire && !input_idle && t_release && input_line_in_stage && (tag_buffer_count == '0);
+  assign input_hold = (input_idle || g_hold[0].hazard_hold || (x_acquire && ((tag_buffer_count != '0) || t_tag_writer))) &&
+                      !follows_release;
 
   // releases and held-only trials first, then the replay register, then the input register
   logic x_release;
@@ -1042,6 +1050,8 @@
   assign stage_tag = t_lookup.line[LINE_BITS-1:SET_BITS];
   assign stage_core = t_lookup.request.core;
   assign stage_line = t_lookup.line;
+  // a held-only trial writes no tag, so it neither takes the forward nor replaces entry 0
+  assign stage_acquire = t_acquire && !t_held_only;
 
   for (genvar w = 0; w < WAYS; w++) begin : g_inflight
     assign inflight[w] = (buffer_busy[0] && (buffer_way[0] == 2'(w)) &&
--- a/rtl/bank_tags.sv
+++ b/rtl/bank_tags.sv
@@ -14,6 +14,7 @@
   // request in stage M
   input  logic [SET_BITS-1:0]  set,
   input  logic [TAG_BITS-1:0]  tag,
+  input  logic                 acquire,
   input  logic [WAYS-1:0]      inflight,
   output logic                 hit,
   output logic [1:0]           hit_way,
@@ -101,8 +102,15 @@
   logic [1:0] buffer_insert;
   logic       insert;
 
+  // An acquire that finds an unlocked entry 0 in stage M left stage X directly behind a release
+  // that freed its own line, and the entry is that release's write. An owner write-back, the only
+  // other write that can wait there, is always locked. The acquire reads the line as free, and its
+  // own write replaces the entry, so that two writes of one way never wait in the buffer together.
+  logic forward;
+
+  assign forward = acquire && buffer_valid[0] && !buffer_data[0][TAG_BITS];
   assign insert = tag_write || writeback;
-  assign buffer_insert[0] = insert && (!buffer_valid[0] || drain[0]);
+  assign buffer_insert[0] = insert && (!buffer_valid[0] || drain[0] || forward);
   assign buffer_insert[1] = insert && !buffer_insert[0];
 
   for (genvar b = 0; b < 2; b++) begin : g_buffer
@@ -112,7 +120,8 @@
       if (!rst_n) begin
         buffer_valid[b] <= 1'b0;
       end else begin
-        buffer_valid[b] <= buffer_insert[b] || (buffer_valid[b] && !drain[b]);
+        // entry 1 is empty under a forward, so its flop is held clear then
+        buffer_valid[b] <= (buffer_insert[b] || (buffer_valid[b] && !drain[b])) && !((b == 1) && forward);
       end
     end
 
@@ -315,6 +324,9 @@
       hit_locked = hit_locked | (way_hit[w] & way_entry[w][TAG_BITS]);
       hit_owner = hit_owner | ({CORE_BITS{way_hit[w]}} & way_entry[w][TAG_BITS+4:TAG_BITS+1]);
     end
+    if (forward) begin
+      hit_locked = 1'b0;
+    end
   end
 
   assign others_locked = &(way_locked | way_hit);
--- a/rtl/tywyn_bank.sv
+++ b/rtl/tywyn_bank.sv
@@ -81,6 +81,7 @@
   logic [TAG_BITS-1:0]  stage_tag;
   logic [CORE_BITS-1:0] stage_core;
   logic [LINE_BITS-1:0] stage_line;
+  logic                 stage_acquire;
   logic [WAYS-1:0]      inflight;
 
   // tags
@@ -214,6 +215,7 @@
     .stage_tag            (stage_tag),
     .stage_core           (stage_core),
     .stage_line           (stage_line),
+    .stage_acquire        (stage_acquire),
     .inflight             (inflight),
     .hit                  (hit),
     .hit_way              (hit_way),
@@ -305,6 +307,7 @@
     .lookup_set_each  (lookup_set),
     .set              (stage_set),
     .tag              (stage_tag),
+    .acquire          (stage_acquire),
     .inflight         (inflight),
     .hit              (hit),
     .hit_way          (hit_way),
