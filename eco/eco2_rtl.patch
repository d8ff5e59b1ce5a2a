--- a/rtl/beryl_fcx.sv
+++ b/rtl/beryl_fcx.sv
@@ -89,6 +89,8 @@
   logic        rx_valid;
   logic [1:0]  rx_discard;
   logic [1:0]  rx_kept;
+  logic        rx_credited;
+  logic [1:0]  rrdy_launch;
   logic        rx_port;
   logic [1:0]  rx_kind;
   logic [63:0] rx_data;
@@ -253,6 +255,7 @@
     .rx_data    (cl0_rx_data),
     .rx_ctrl    (cl0_rx_ctrl),
     .link_up    (link_up_fc[0]),
+    .rrdy_launch (rrdy_launch[0]),
     .rx_idle    (rx_idle[0]),
     .rx_rrdy    (rx_rrdy[0]),
     .rx_lr      (rx_lr[0]),
@@ -271,6 +274,7 @@
     .rx_data    (cl1_rx_data),
     .rx_ctrl    (cl1_rx_ctrl),
     .link_up    (link_up_fc[1]),
+    .rrdy_launch (rrdy_launch[1]),
     .rx_idle    (rx_idle[1]),
     .rx_rrdy    (rx_rrdy[1]),
     .rx_lr      (rx_lr[1]),
@@ -297,6 +301,7 @@
     .rx_data          (rx_data),
     .rx_index         (rx_index),
     .rx_end_type      (rx_end_type),
+    .rx_credited      (rx_credited),
     .vd_valid         (vd_valid),
     .vd_port          (vd_port),
     .vd_good          (vd_good),
@@ -472,6 +477,7 @@
     .rx_data          (rx_data),
     .rx_index         (rx_index),
     .rx_end_type      (rx_end_type),
+    .rx_credited      (rx_credited),
     .vd_valid         (vd_valid),
     .vd_port          (vd_port),
     .vd_good          (vd_good),
@@ -593,6 +599,7 @@
     .rx_lr         (rx_lr[0]),
     .rx_lrr        (rx_lrr[0]),
     .link_up       (link_up_fc[0]),
+    .rrdy_launch   (rrdy_launch[0]),
     .tx_data       (cl0_tx_data),
     .tx_ctrl       (cl0_tx_ctrl)
   );
@@ -624,6 +631,7 @@
     .rx_lr         (rx_lr[1]),
     .rx_lrr        (rx_lrr[1]),
     .link_up       (link_up_fc[1]),
+    .rrdy_launch   (rrdy_launch[1]),
     .tx_data       (cl1_tx_data),
     .tx_ctrl       (cl1_tx_ctrl)
   );
--- a/rtl/client_rx.sv
+++ b/rtl/client_rx.sv
@@ -6,6 +6,7 @@
   input  logic [63:0]  rx_data,
   input  logic [7:0]   rx_ctrl,
   input  logic         link_up,
+  input  logic         rrdy_launch,
   output logic         rx_idle,
   output logic         rx_rrdy,
   output logic         rx_lr,
@@ -27,10 +28,13 @@
   localparam logic [2:0] CLASS_EOFA = 3'd4;
   localparam logic [2:0] CLASS_BREAK = 3'd5;
   localparam logic [2:0] CLASS_DROP = 3'd6;
+  localparam logic [2:0] CLASS_FREE = 3'd7;
 
   logic [63:0] word_data;
   logic [7:0]  word_ctrl;
   logic        in_frame;
+  logic        rrdy_on_wire;
+  logic        credit;         // the client holds a credit
 
   logic        ordered_set;
   logic        data_word;
@@ -72,8 +76,10 @@
     rx_lr = ordered_set && set_type == 8'h06;
     rx_lrr = ordered_set && set_type == 8'h07;
 
-    if (sof) begin
-      word_class = link_up ? CLASS_SOF : CLASS_DROP;
+    if (sof && !link_up) begin
+      word_class = CLASS_DROP;
+    end else if (sof) begin
+      word_class = credit ? CLASS_SOF : CLASS_FREE;
     end else if (data_word) begin
       word_class = CLASS_DATA;
     end else if (ordered_set && set_type == 8'h02) begin
@@ -100,6 +106,24 @@
     end
   end
 
+  // CREDIT
+  // The client holds a credit from the edge after the one that put its R_RDY on the wire, since an SOF sampled
+  // at that edge or earlier was sent before the client could see it. The core only learns the verdict with the
+  // SOF, so a credit can no longer go to a frame that reached the port before its R_RDY left.
+  always_ff @(posedge fc_clk) begin
+    if (!fc_rst_n) begin
+      rrdy_on_wire <= 1'b0;
+      credit <= 1'b1;
+    end else begin
+      rrdy_on_wire <= rrdy_launch;
+      if (!link_up || rrdy_on_wire) begin
+        credit <= 1'b1;
+      end else if (sof) begin
+        credit <= 1'b0;
+      end
+    end
+  end
+
   // FIFO INTO THE CORE
   always_ff @(posedge fc_clk) begin
     if (push) begin
@@ -146,4 +170,11 @@
     end
   end
 
+  // The block grants one credit at a time, so no R_RDY leaves while the client still holds one.
+  always_ff @(posedge fc_clk) begin
+    if (fc_rst_n && link_up) begin
+      assert (!(rrdy_on_wire && credit));
+    end
+  end
+
 endmodule
--- a/rtl/client_tx.sv
+++ b/rtl/client_tx.sv
@@ -29,6 +29,7 @@
   input  logic         rx_lr,
   input  logic         rx_lrr,
   output logic         link_up,
+  output logic         rrdy_launch,
   output logic [63:0]  tx_data,
   output logic [7:0]   tx_ctrl
 );
@@ -235,6 +236,7 @@
   end
 
   assign rrdy_sent = sent_toggle_core ^ sent_seen;
+  assign rrdy_launch = send_rrdy;
 
   sync_2ff u_grant_sync (
     .clock    (clk),
--- a/rtl/pending_data.sv
+++ b/rtl/pending_data.sv
@@ -19,6 +19,7 @@
   input  logic [63:0]   rx_data,
   input  logic [8:0]    rx_index,
   input  logic [1:0]    rx_end_type,
+  input  logic          rx_credited,
 
   // VERDICTS
   input  logic          vd_valid,
@@ -130,7 +131,7 @@
   logic                   last_read_port;
 
   // CREDIT
-  logic [1:0]             credit;        // the client holds a credit
+  logic [1:0]             credit;        // a credit is granted and its frame not yet seen
   logic [1:0]             credit_owed;   // granted, its R_RDY not yet on the wire
   logic [1:0]             space;         // room for a maximum frame, as of the previous cycle
   logic [1:0]             link_seen;
@@ -203,8 +204,8 @@
   end
 
   // EVENT DECODE
-  // A frame that starts without credit is discarded whole. rx_discard has iu_decode drop it too, so the two
-  // units number the same frames.
+  // A frame whose SOF came without credit at the port is discarded whole. rx_discard has iu_decode drop it too,
+  // so the two units number the same frames.
   assign body_plus_one = {1'b0, rx_index} + 10'd1;
 
   always_comb begin
@@ -212,7 +213,7 @@
       port_sof[p] = rx_valid && rx_port == p[0] && rx_kind == KIND_SOF;
       port_data[p] = rx_valid && rx_port == p[0] && rx_kind == KIND_DATA;
       port_end[p] = rx_valid && rx_port == p[0] && rx_kind == KIND_END;
-      rx_discard[p] = !(credit[p] && space[p]);
+      rx_discard[p] = !(rx_credited && space[p]);
       live_sof[p] = port_sof[p] && !drop_all && !rx_discard[p];
       overrun_sof[p] = port_sof[p] && !drop_all && rx_discard[p];
       live_data[p] = port_data[p] && !drop_all && in_frame[p];
@@ -437,8 +438,9 @@
   // CREDIT
   // The client holds one credit after every link up, so a link reset from the client is answered only once
   // queue_room shows the room that credit needs. A grant needs room for a maximum frame beyond every
-  // reservation. The client holds a granted credit only once its R_RDY has left the port, which can wait out a
-  // frame on the wire, so a frame that starts before that is an overrun.
+  // reservation. The port decides which frame holds the credit, so here a credit lasts from its grant to the
+  // SOF that the port marked as credited, and no second grant comes in between. A credited frame that a link
+  // reset cuts can arrive after the link went down, so it is kept and leaves the credit clear.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       credit <= '0;
@@ -464,9 +466,9 @@
           end else if (rrdy_sent[p]) begin
             credit_owed[p] <= 1'b0;
           end
-          if (rrdy_sent[p]) begin
+          if (rrdy_grant[p]) begin
             credit[p] <= 1'b1;
-          end else if (port_sof[p]) begin
+          end else if (port_sof[p] && rx_credited) begin
             credit[p] <= 1'b0;
           end
         end
@@ -604,6 +606,8 @@
         assert (!(live_sof[p] && in_frame[p]));
         assert ((write_pointer[p] - read_pointer[p]) <= 10'd512);
         assert (pairs[p] == write_pointer[p][9:1] - read_pointer[p][9:1]);
+        // While the link stays up, a credited SOF finds its grant.
+        assert (!(port_sof[p] && rx_credited && link_up[p] && link_seen[p] && !credit[p]));
       end
     end
   end
--- a/rtl/rx_frame.sv
+++ b/rtl/rx_frame.sv
@@ -17,6 +17,7 @@
   output logic [63:0]      rx_data,
   output logic [8:0]       rx_index,
   output logic [1:0]       rx_end_type,
+  output logic             rx_credited,
 
   // VERDICTS
   output logic             vd_valid,
@@ -34,6 +35,7 @@
   localparam logic [2:0] CLASS_EOFN = 3'd2;
   localparam logic [2:0] CLASS_EOFT = 3'd3;
   localparam logic [2:0] CLASS_DROP = 3'd6;
+  localparam logic [2:0] CLASS_FREE = 3'd7;
 
   localparam logic [1:0] KIND_SOF = 2'd0;
   localparam logic [1:0] KIND_DATA = 2'd1;
@@ -92,6 +94,7 @@
   logic [1:0]       close;
   logic [1:0]       kept;
   logic [1:0]       cut_first;
+  logic [1:0]       head_sof;
   logic [1:0][1:0]  kind;
   logic [1:0][1:0]  end_type;
   logic             truncated;
@@ -114,9 +117,10 @@
   // still in the event register counts as kept. That costs an extra cycle only where the other port is idle.
   always_comb begin
     for (int p = 0; p < 2; p++) begin
+      head_sof[p] = head_class[p] == CLASS_SOF || head_class[p] == CLASS_FREE;
       kept[p] = rx_kept[p] || (rx_valid && rx_port == p[0] && rx_kind == KIND_SOF);
-      cut_first[p] = in_frame[p] && kept[p] && (head_class[p] == CLASS_SOF || head_class[p] == CLASS_DROP);
-      start[p] = !(in_frame[p] && kept[p]) && head_class[p] == CLASS_SOF;
+      cut_first[p] = in_frame[p] && kept[p] && (head_sof[p] || head_class[p] == CLASS_DROP);
+      start[p] = !(in_frame[p] && kept[p]) && head_sof[p];
       body_word[p] = in_frame[p] && head_class[p] == CLASS_DATA && index[p] != MAX_BODY;
       close[p] = in_frame[p] && !body_word[p];
       if (start[p]) begin
@@ -159,6 +163,7 @@
     rx_data <= head_data[port];
     rx_index <= index[port];
     rx_end_type <= end_type[port];
+    rx_credited <= head_class[port] == CLASS_SOF;
     end_fcsb <= fcsb[port];
   end
 
