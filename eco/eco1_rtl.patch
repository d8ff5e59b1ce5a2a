diff -u a/rtl/beryl_fcx.sv b/rtl/beryl_fcx.sv
--- a/rtl/beryl_fcx.sv
+++ b/rtl/beryl_fcx.sv
@@ -88,6 +88,7 @@
   // RECEIVE STREAM AND VERDICTS
   logic        rx_valid;
   logic [1:0]  rx_discard;
+  logic [1:0]  rx_kept;
   logic        rx_port;
   logic [1:0]  rx_kind;
   logic [63:0] rx_data;
@@ -289,6 +290,7 @@
     .head_class       (head_class),
     .head_data        (head_data),
     .head_pop         (head_pop),
+    .rx_kept          (rx_kept),
     .rx_valid         (rx_valid),
     .rx_port          (rx_port),
     .rx_kind          (rx_kind),
@@ -464,6 +466,7 @@
     .drop_all         (drop_all),
     .rx_valid         (rx_valid),
     .rx_discard       (rx_discard),
+    .rx_kept          (rx_kept),
     .rx_port          (rx_port),
     .rx_kind          (rx_kind),
     .rx_data          (rx_data),
diff -u a/rtl/iu_decode.sv b/rtl/iu_decode.sv
--- a/rtl/iu_decode.sv
+++ b/rtl/iu_decode.sv
@@ -398,6 +398,7 @@
       for (int p = 0; p < 2; p++) begin
         assert (!(push[p] && pending[p] && !pop[p]));
         assert (!(end_event[p] && held_valid[p] && !verdict_event[p]));
+        assert (!(sof_event[p] && in_frame[p]));
       end
     end
   end
diff -u a/rtl/pending_data.sv b/rtl/pending_data.sv
--- a/rtl/pending_data.sv
+++ b/rtl/pending_data.sv
@@ -13,6 +13,7 @@
   // RECEIVE STREAM
   input  logic          rx_valid,
   output logic [1:0]    rx_discard,
+  output logic [1:0]    rx_kept,
   input  logic          rx_port,
   input  logic [1:0]    rx_kind,
   input  logic [63:0]   rx_data,
@@ -224,6 +225,8 @@
     wrap_hit = wrap_valid && !drop_all && allocated[wrap_port][wrap_slot] && !wrap_seen[wrap_port][wrap_slot];
   end
 
+  assign rx_kept = in_frame;
+
   // READ DECISION
   // The writer's word for a port lands in the cycle after its event, so a read of that port's pair yields then.
   always_comb begin
@@ -597,6 +600,8 @@
         assert (!(bank_write[b] && bank_read[b]));
       end
       for (int p = 0; p < 2; p++) begin
+        // A frame is cut by an SOF in one event only where the writer is outside it.
+        assert (!(live_sof[p] && in_frame[p]));
         assert ((write_pointer[p] - read_pointer[p]) <= 10'd512);
         assert (pairs[p] == write_pointer[p][9:1] - read_pointer[p][9:1]);
       end
diff -u a/rtl/rx_frame.sv b/rtl/rx_frame.sv
--- a/rtl/rx_frame.sv
+++ b/rtl/rx_frame.sv
@@ -8,6 +8,7 @@
   input  logic [1:0][2:0]  head_class,
   input  logic [1:0][63:0] head_data,
   output logic [1:0]       head_pop,
+  input  logic [1:0]       rx_kept,
 
   // RECEIVE STREAM
   output logic             rx_valid,
@@ -89,6 +90,7 @@
   logic [1:0]       start;
   logic [1:0]       body_word;
   logic [1:0]       close;
+  logic [1:0]       kept;
   logic [1:0]       cut_first;
   logic [1:0][1:0]  kind;
   logic [1:0][1:0]  end_type;
@@ -106,10 +108,15 @@
   // Each port's head is decoded on its own, ahead of the arbitration. Inside a frame every entry gives an
   // event: a body word, or an end for anything else. An SOF or a drop marker there first closes the frame as
   // cut short and stays at the head for the next cycle. Word 269 ends the frame as cut short.
+  // Only a frame that the core keeps needs that end. A frame discarded for want of credit, or dropped by a reset
+  // or walk, is cut by the next SOF in one event, so cut frames without credit on both ports cannot outrun the
+  // round robin. rx_kept is the writer's frame flag, which trails the SOF by two cycles, so a frame whose SOF is
+  // still in the event register counts as kept. That costs an extra cycle only where the other port is idle.
   always_comb begin
     for (int p = 0; p < 2; p++) begin
-      cut_first[p] = in_frame[p] && (head_class[p] == CLASS_SOF || head_class[p] == CLASS_DROP);
-      start[p] = !in_frame[p] && head_class[p] == CLASS_SOF;
+      kept[p] = rx_kept[p] || (rx_valid && rx_port == p[0] && rx_kind == KIND_SOF);
+      cut_first[p] = in_frame[p] && kept[p] && (head_class[p] == CLASS_SOF || head_class[p] == CLASS_DROP);
+      start[p] = !(in_frame[p] && kept[p]) && head_class[p] == CLASS_SOF;
       body_word[p] = in_frame[p] && head_class[p] == CLASS_DATA && index[p] != MAX_BODY;
       close[p] = in_frame[p] && !body_word[p];
       if (start[p]) begin
@@ -139,7 +146,7 @@
       cnt_link_dropped <= 1'b0;
     end else begin
       rx_valid <= take && (start[port] || in_frame[port]);
-      cnt_link_dropped <= take && !in_frame[port] && head_class[port] == CLASS_DROP;
+      cnt_link_dropped <= take && !(in_frame[port] && kept[port]) && head_class[port] == CLASS_DROP;
       if (take) begin
         last_port <= port;
       end
