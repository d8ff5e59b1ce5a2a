diff -u a/tb/beryl_fcx_directed.svh b/tb/beryl_fcx_directed.svh
--- a/tb/beryl_fcx_directed.svh
+++ b/tb/beryl_fcx_directed.svh
@@ -920,6 +920,120 @@
   case_end();
 endtask
 
+// CUT FRAMES WITHOUT CREDIT
+// the client waits for credit with frames queued
+function automatic bit held_back(int port);
+  if (port == 0) return client0.credit == 0 && client0.current == null && client0.queue.size() > 0;
+  return client1.credit == 0 && client1.current == null && client1.queue.size() > 0;
+endfunction
+
+// body words before the next SOF cuts the frame
+function automatic client_frame cut_frame(int port, int body_words);
+  client_frame frame;
+  frame = faulty(port, plain_frame(port, body_words + 1, next_ox(port)), FAULT_CUT_SOF);
+  frame.overrun = 1;
+  return frame;
+endfunction
+
+// LONG OVERRUN BURST
+// The overrun burst at 40 frames a port, long enough to overflow a client receive FIFO that drains more slowly than
+// the SOFs come in. RX_OVERRUN must rise by exactly the burst. A plain frame and a command wait behind it on each
+// port, so they are the first frames sent with credit once the stall ends.
+task automatic case_cut_burst();
+  int frames;
+  logic [31:0] earlier;
+  logic [31:0] value;
+  client_frame last[2];
+  client_frame command[2];
+  case_begin("cut_burst");
+  frames = 40;
+  quiesce();
+  read_counter(COUNTER_RX_OVERRUN, earlier);
+  board.check_counter(COUNTER_RX_OVERRUN, earlier);
+
+  // line stalled until the clients wait for credit behind full queues
+  line.stall = 1;
+  for (int i = 0; i < 4; i++) begin
+    send(0, plain_frame(0, MAX_BODY, next_ox(0)));
+    send(1, plain_frame(1, MAX_BODY, next_ox(1)));
+  end
+  for (int waited = 0; waited < 20000 && !(held_back(0) && held_back(1)); waited += 100) #(100);
+  #(40 * fc_period);
+  if (!held_back(0) || !held_back(1))
+    case_error($sformatf("clients are not held back with the line stalled, holding %0d and %0d credits", client0.credit,
+                         client1.credit));
+
+  // the burst, SOF after SOF and the last frame whole, then the frames with credit
+  for (int port = 0; port < 2; port++) begin
+    client_frame ahead[$];
+    for (int i = 0; i < frames - 1; i++) ahead.push_back(cut_frame(port, 0));
+    last[port] = plain_frame(port, 20, next_ox(port));
+    last[port].overrun = 1;
+    ahead.push_back(last[port]);
+    ahead.push_back(plain_frame(port, 20, next_ox(port)));
+    command[port] = fcsb_frame(port, 12'h1E0 + port, IU_COMMAND, 8'h01, FLAG_CC, next_ox(port), 16'h0);
+    ahead.push_back(command[port]);
+    touch(command[port].device);
+    for (int i = ahead.size() - 1; i >= 0; i--) begin
+      ahead[i].port = port;
+      if (port == 0) client0.queue.push_front(ahead[i]);
+      else client1.queue.push_front(ahead[i]);
+    end
+  end
+  wait_sent(last[0]);
+  wait_sent(last[1]);
+
+  // every frame of the burst counted before the stall ends
+  #(board.horizon());
+  read_counter(COUNTER_RX_OVERRUN, value);
+  if (value - earlier != 2 * frames)
+    case_error($sformatf("RX_OVERRUN rose by %0d over the burst, expected %0d", value - earlier, 2 * frames));
+  line.stall = 0;
+  wait_status(0, command[0].ox_id);
+  wait_status(1, command[1].ox_id);
+  checkpoint();
+  case_end();
+endtask
+
+// CUT FRAMES AT FULL RATE
+// Both clients send cut frames back to back, an SOF after each single body word or SOF after SOF, while the line
+// flows. A client spends every credit that the design returns, so frames that the design keeps, truncated and
+// ended on the line with ln_tx_abort, mix with frames sent without credit, which RX_OVERRUN counts. A command cuts
+// the last frame of each burst as soon as its client holds a credit, and a local answer to it must still come
+// within the response bound. Every counter is checked after each round.
+task automatic cut_round(int frames, int body_words, int device);
+  client_frame sent[2][$];
+  client_frame command[2];
+  int kept[2];
+  realtime latency[2];
+
+  for (int port = 0; port < 2; port++) begin
+    for (int i = 0; i < frames; i++) sent[port].push_back(cut_frame(port, body_words));
+    command[port] = fcsb_frame(port, device + port, IU_COMMAND, 8'h01, FLAG_CC, next_ox(port), 16'h0);
+    foreach (sent[port][i]) send(port, sent[port][i]);
+    send(port, command[port]);
+  end
+
+  for (int port = 0; port < 2; port++) begin
+    wait_status(port, command[port].ox_id, frames * (body_words + 2) * fc_period + 5000);
+    kept[port] = 0;
+    foreach (sent[port][i]) kept[port] += !sent[port][i].overrun;
+    latency[port] = -1;
+    if (local_of(port, command[port].ox_id)) latency[port] = answer_start[port * 65536 + command[port].ox_id] - command[port].eof_time;
+  end
+  $display("note: %0.3f ns: cut_stream: %0d frames a port with %0d body words, %0d and %0d sent with credit, local answers %0.3f and %0.3f ns after the EOF",
+           $realtime, frames, body_words, kept[0], kept[1], latency[0], latency[1]);
+  checkpoint();
+endtask
+
+task automatic case_cut_stream();
+  case_begin("cut_stream");
+  cut_round(20, 0, 12'h1E2);
+  cut_round(1000, 1, 12'h1E4);
+  cut_round(1000, 0, 12'h1E6);
+  case_end();
+endtask
+
 // COUNTER WRAP
 // A read that meets the wrap of a counter's low half must still return the whole count. LN_RX_ERROR is brought
 // to 65,535 with one-beat line frames of an unknown kind, and the frame that wraps it is aimed at the read,
@@ -1121,3 +1235,12 @@
   case_counter_wrap();
   if (cases_failed > 0) board.error("the counter wrap case failed");
 endtask
+
+// The directed run is close to 200 us of simulated time already, so the cut-frame cases run after the stall test
+// at 32GFC rates. At 16GFC rates they run first in the gfc16 test, while ck_b still drives the core.
+task automatic test_cut_frames();
+  cases_failed = 0;
+  case_cut_burst();
+  case_cut_stream();
+  if (cases_failed > 0) board.error($sformatf("%0d cut-frame cases failed", cases_failed));
+endtask
diff -u a/tb/beryl_fcx_tb.sv b/tb/beryl_fcx_tb.sv
--- a/tb/beryl_fcx_tb.sv
+++ b/tb/beryl_fcx_tb.sv
@@ -557,8 +557,14 @@
       "collide": test_collide();
       "errors": test_errors();
       "latency": test_latency();
-      "gfc16": test_gfc16();
-      "stall": test_stall();
+      "gfc16": begin
+        test_cut_frames();
+        test_gfc16();
+      end
+      "stall": begin
+        test_stall();
+        test_cut_frames();
+      end
       "resets": test_resets();
       "registers": begin
         test_registers();
diff -u a/tb/bound_checks.sv b/tb/bound_checks.sv
--- a/tb/bound_checks.sv
+++ b/tb/bound_checks.sv
@@ -35,6 +35,42 @@
   final $display("note: %m: %0d cycles checked, at most %0d answer words seen with the push", cycles, fill_most);
 endmodule
 
+// RECEIVE FIFO FILL
+// Since the receive fix the core keeps up with both clients, so it finds at most three words behind the head of a
+// client receive FIFO when it takes the next one. Four words there are the only case in which the fill's bit 2
+// alone decides that the head is valid.
+module receive_fill_check (
+  input logic       clk,
+  input logic       rst_n,
+  input logic [4:0] read_fill,
+  input logic       refill
+);
+  import scoreboard_pkg::*;
+
+  longint cycles;
+  int fill_most;
+
+  initial begin
+    cycles = 0;
+    fill_most = 0;
+  end
+
+  always @(posedge clk) begin
+    if (rst_n === 1'b1) begin
+      cycles++;
+      if (refill && int'(read_fill) > fill_most) fill_most = int'(read_fill);
+      // property: at most three words wait behind the head when the core takes one
+      if (refill && read_fill > 5'd3) begin
+        if (board != null) board.error($sformatf("%m: the core finds %0d words behind the head", read_fill));
+        else $error("%m: the core finds %0d words behind the head", read_fill);
+      end
+    end
+  end
+
+  final $display("note: %m: %0d cycles checked, at most %0d words behind the head at a refill", cycles, fill_most);
+endmodule
+
 // The sign-off bench may not reach inside the design, so only the project's bench targets compile this file.
 // It is bound by module, so a netlist under test has no instance of it.
 bind client_tx answer_room_check u_answer_check (.clk, .rst_n, .write_free(answer_write_free), .push(answer_push));
+bind client_rx receive_fill_check u_fill_check (.clk, .rst_n, .read_fill, .refill);
