--- a/tb/beryl_fcx_directed.svh
+++ b/tb/beryl_fcx_directed.svh
@@ -1264,18 +1264,22 @@
   read_counter(COUNTER_RX_OVERRUN, base);
 
   // LINK RESET
-  for (int port = 0; port < 2; port++) begin
-    cut[port] = faulty(port, marked_frame(port, 80), FAULT_CUT_LR);
-    cut[port].cut_at = 40 + 3 * port;
-    send(port, cut[port]);
+  // The second round sends the LR right behind the SOF, so that the link is down before the frame's SOF reaches
+  // the core.
+  for (int round = 0; round < 2; round++) begin
+    for (int port = 0; port < 2; port++) begin
+      cut[port] = faulty(port, marked_frame(port, 80), FAULT_CUT_LR);
+      cut[port].cut_at = round == 0 ? 40 + 3 * port : 1 - port;
+      send(port, cut[port]);
+    end
+    first_rrdy_streams("after the link reset", sent_without);
+    #(board.answer_bound());
+    read_counter(COUNTER_RX_OVERRUN, value);
+    if (value - base != sent_without)
+      case_error($sformatf("after the link reset RX_OVERRUN rose by %0d, %0d stream frames were sent without credit",
+                           value - base, sent_without));
+    base = value;
   end
-  first_rrdy_streams("after the link reset", sent_without);
-  #(board.answer_bound());
-  read_counter(COUNTER_RX_OVERRUN, value);
-  if (value - base != sent_without)
-    case_error($sformatf("after the link reset RX_OVERRUN rose by %0d, %0d stream frames were sent without credit",
-                         value - base, sent_without));
-  base = value;
 
   // FC_CLK RESET
   for (int port = 0; port < 2; port++) send(port, marked_frame(port, MAX_BODY));
