--- a/tb/beryl_fcx_directed.svh
+++ b/tb/beryl_fcx_directed.svh
@@ -931,6 +931,8 @@
 function automatic client_frame cut_frame(int port, int body_words);
   client_frame frame;
   frame = faulty(port, plain_frame(port, body_words + 1, next_ox(port)), FAULT_CUT_SOF);
+  frame.sof_code = $urandom();
+  if (frame.body.size() > 0) frame.body[0] = random_word();
   frame.overrun = 1;
   return frame;
 endfunction
@@ -1001,13 +1003,18 @@
 // ended on the line with ln_tx_abort, mix with frames sent without credit, which RX_OVERRUN counts. A command cuts
 // the last frame of each burst as soon as its client holds a credit, and a local answer to it must still come
 // within the response bound. Every counter is checked after each round.
-task automatic cut_round(int frames, int body_words, int device);
+// With full_other set, port 1 sends maximum frames with credit for as long as port 0 cuts.
+task automatic cut_round(int frames, int body_words, int device, bit full_other = 0);
   client_frame sent[2][$];
   client_frame command[2];
   int kept[2];
   realtime latency[2];
 
   for (int port = 0; port < 2; port++) begin
+    if (port == 1 && full_other) begin
+      for (int i = 0; i <= frames * (body_words + 1) / MAX_BODY; i++) send(1, plain_frame(1, MAX_BODY, next_ox(1)));
+      continue;
+    end
     for (int i = 0; i < frames; i++) sent[port].push_back(cut_frame(port, body_words));
     command[port] = fcsb_frame(port, device + port, IU_COMMAND, 8'h01, FLAG_CC, next_ox(port), 16'h0);
     foreach (sent[port][i]) send(port, sent[port][i]);
@@ -1015,10 +1022,11 @@
   end
 
   for (int port = 0; port < 2; port++) begin
-    wait_status(port, command[port].ox_id, frames * (body_words + 2) * fc_period + 5000);
     kept[port] = 0;
-    foreach (sent[port][i]) kept[port] += !sent[port][i].overrun;
     latency[port] = -1;
+    if (command[port] == null) continue;
+    wait_status(port, command[port].ox_id, frames * (body_words + 2) * fc_period + 5000);
+    foreach (sent[port][i]) kept[port] += !sent[port][i].overrun;
     if (local_of(port, command[port].ox_id)) latency[port] = answer_start[port * 65536 + command[port].ox_id] - command[port].eof_time;
   end
   $display("note: %0.3f ns: cut_stream: %0d frames a port with %0d body words, %0d and %0d sent with credit, local answers %0.3f and %0.3f ns after the EOF",
@@ -1031,6 +1039,7 @@
   cut_round(20, 0, 12'h1E2);
   cut_round(1000, 1, 12'h1E4);
   cut_round(1000, 0, 12'h1E6);
+  cut_round(1000, 0, 12'h1E8, 1);
   case_end();
 endtask
 
