diff -ru a/tb/beryl_fcx_directed.svh b/tb/beryl_fcx_directed.svh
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
@@ -1031,9 +1039,374 @@
   cut_round(20, 0, 12'h1E2);
   cut_round(1000, 1, 12'h1E4);
   cut_round(1000, 0, 12'h1E6);
+  cut_round(1000, 0, 12'h1E8, 1);
+  case_end();
+endtask
+
+// CREDIT AT THE PORT
+// An SOF sampled at a later fc_clk edge than the one that launched an R_RDY uses its credit, and one sampled at
+// that edge or earlier was sent without it. Every frame of these cases has an SOF code of its own, so that a frame
+// kept in place of another shows on ln_tx.
+logic [7:0] edge_code = 8'h40;
+int edge_delay[2] = '{12, 12};   // fc_clk cycles from a credited frame's SOF to the R_RDY that returns its credit
+int edge_device = 944;
+client_frame edge_stream[2][$];   // the latest SOF stream of each port
+
+function automatic client_frame marked_frame(int port, int count);
+  client_frame frame;
+  frame = plain_frame(port, count, next_ox(port));
+  frame.sof_code = edge_code;
+  edge_code = edge_code == 8'hFF ? 8'h40 : edge_code + 1;
+  return frame;
+endfunction
+
+function automatic int credit_of(int port);
+  return port == 0 ? client0.credit : client1.credit;
+endfunction
+
+function automatic realtime rrdy_after(int port, realtime moment);
+  return port == 0 ? client0.rrdy_after(moment) : client1.rrdy_after(moment);
+endfunction
+
+// whole fc_clk cycles from one edge to another
+function automatic int edge_offset(realtime later, realtime earlier);
+  return int'($floor((later - earlier) / fc_period + 0.5));
+endfunction
+
+task automatic wait_credit(int port, realtime limit = 3000);
+  realtime started;
+  started = $realtime;
+  while (!(client_idle(port) && credit_of(port) == 1) && $realtime - started < limit) #(fc_period);
+  if (!client_idle(port) || credit_of(port) != 1)
+    case_error($sformatf("client %0d holds %0d credits, idle %0d, %0.0f ns after its last frame", port, credit_of(port),
+                         client_idle(port), limit));
+endtask
+
+// After a failed case both ends may count the credit differently, so a link reset from each client sets it to one
+// before the next case.
+task automatic credit_resync();
+  if (board.errors == 0) return;
+  client0.request_link_reset();
+  client1.request_link_reset();
+  #(40 * fc_period);
+  wait_links();
+  quiesce();
+endtask
+
+// An SOF stream, each frame cut by the next and the last one whole, aimed at the fc_clk edges from first to last
+// past an edge. The client decides each frame's credit at its SOF.
+function automatic void aim_stream(int port, realtime edge_time, int first, int last);
+  edge_stream[port].delete();
+  for (int offset = first; offset <= last; offset++) begin
+    client_frame frame;
+    frame = marked_frame(port, 4);
+    if (offset < last) frame = faulty(port, frame, FAULT_CUT_SOF);
+    frame.cut_at = 0;
+    frame.aim = edge_time + offset * fc_period;
+    edge_stream[port].push_back(frame);
+    send(port, frame);
+  end
+endfunction
+
+// number of frames of a list that the client sent without credit
+function automatic int without_credit(client_frame frames[$]);
+  int count;
+  count = 0;
+  foreach (frames[i]) count += frames[i].overrun;
+  return count;
+endfunction
+
+// SOF codes and offsets of the frames of a list from an R_RDY, for the log
+function automatic string edge_list(client_frame frames[$], realtime rrdy);
+  string text;
+  text = "";
+  foreach (frames[i])
+    text = {text, $sformatf(" %02h@%0d%s", frames[i].sof_code, edge_offset(frames[i].sof_time, rrdy), frames[i].overrun ? "x" : "")};
+  return text;
+endfunction
+
+// One credited frame on each chosen port, then a probe whose SOF is aimed at an offset from the R_RDY that returns
+// the credit. The delay from the credited SOF to that R_RDY varies, so each trial is aimed with the delay seen in
+// the one before, and the offset that it reached is measured afterwards.
+task automatic edge_trial(bit [1:0] ports, int offset[2], output int seen[2], output int sent_without);
+  client_frame first[2];
+  client_frame probe[2];
+  realtime started;
+  realtime rrdy;
+  sent_without = 0;
+  seen = '{99, 99};
+  for (int port = 0; port < 2; port++) if (ports[port]) wait_credit(port);
+
+  @(negedge fc_clk);
+  for (int port = 0; port < 2; port++) if (ports[port]) begin
+    first[port] = marked_frame(port, 4);
+    send(port, first[port]);
+  end
+  started = $realtime;
+  for (int port = 0; port < 2; port++) if (ports[port]) begin
+    while (first[port].sof_time == 0 && $realtime - started < 1000) #(fc_period / 4);
+    probe[port] = marked_frame(port, 4);
+    probe[port].aim = first[port].sof_time + (edge_delay[port] + offset[port]) * fc_period;
+    send(port, probe[port]);
+  end
+
+  for (int port = 0; port < 2; port++) if (ports[port]) begin
+    while ((probe[port].eof_time == 0 || rrdy_after(port, first[port].sof_time) < 0) && $realtime - started < 3000)
+      #(fc_period);
+    rrdy = rrdy_after(port, first[port].sof_time);
+    if (probe[port].eof_time == 0 || rrdy < 0) begin
+      case_error($sformatf("port %0d: no R_RDY or no probe within 3000 ns of the credited frame %02h", port, first[port].sof_code));
+      continue;
+    end
+    edge_delay[port] = edge_offset(rrdy, first[port].sof_time);
+    seen[port] = edge_offset(probe[port].sof_time, rrdy);
+    sent_without += probe[port].overrun;
+    board.note($sformatf("%s: port %0d R_RDY at %0.3f ns, %0d cycles after the SOF of %02h, probe %02h at %0d%s", case_name,
+                         port, rrdy, edge_delay[port], first[port].sof_code, probe[port].sof_code, seen[port],
+                         pick(probe[port].overrun, " without credit", " with credit")));
+    if (probe[port].overrun != (seen[port] <= 0))
+      case_error($sformatf("port %0d: the client sent the probe at %0d %s credit", port, seen[port],
+                           pick(probe[port].overrun, "without", "with")));
+  end
+endtask
+
+// A probe on one port or on both at once at each offset from six cycles before to six after the R_RDY. Port 1
+// runs the offsets backwards, so the two ports' R_RDYs and SOFs fall in different orders.
+task automatic case_credit_edge(bit [1:0] ports);
+  bit hit[2][13];
+  int offset[2];
+  int seen[2];
+  int sent_without;
+  int expected;
+  int trials;
+  string missed;
+  logic [31:0] earlier;
+  logic [31:0] value;
+  case_begin(ports == 2'b11 ? "credit_edge_both" : "credit_edge");
+  credit_resync();
+  read_counter(COUNTER_RX_OVERRUN, earlier);
+  expected = 0;
+  for (int port = 0; port < 2; port++) for (int i = 0; i < 13; i++) hit[port][i] = 0;
+
+  // Each trial aims at the nearest offset not yet reached, and stops at the first error.
+  for (trials = 0; trials < 30 && board.errors == case_first_error; trials++) begin
+    offset = '{99, 99};
+    for (int i = 0; i < 13; i++) begin
+      if (offset[0] == 99 && !hit[0][i]) offset[0] = i - 6;
+      if (offset[1] == 99 && !hit[1][12 - i]) offset[1] = 6 - i;
+    end
+    if ((!ports[0] || offset[0] == 99) && (!ports[1] || offset[1] == 99)) break;
+    for (int port = 0; port < 2; port++) if (offset[port] == 99) offset[port] = 6 * (1 - 2 * port);
+    edge_trial(ports, offset, seen, sent_without);
+    expected += sent_without;
+    for (int port = 0; port < 2; port++) if (ports[port] && seen[port] >= -6 && seen[port] <= 6) hit[port][seen[port] + 6] = 1;
+  end
+  for (int port = 0; port < 2; port++) if (ports[port]) wait_credit(port);
+  quiesce();
+  read_counter(COUNTER_RX_OVERRUN, value);
+  if (value - earlier != expected)
+    case_error($sformatf("RX_OVERRUN rose by %0d over the probes, %0d were sent without credit", value - earlier, expected));
+  missed = "";
+  for (int port = 0; port < 2; port++) if (ports[port])
+    for (int i = 0; i < 13; i++) if (!hit[port][i]) missed = {missed, $sformatf(" %0d on port %0d", i - 6, port)};
+  if (missed != "" && board.errors == case_first_error)
+    case_error($sformatf("no probe reached the offsets%s in %0d trials", missed, trials));
+  $display("note: %0.3f ns: %s: %0d trials, %0d probes without credit", $realtime, case_name, trials, expected);
+  credit_command(ports == 2'b11 ? 1 : 0);
   case_end();
 endtask
 
+// Frames near the first R_RDY after a reset: the first frame of each client in the first cycle after its link is
+// up, then an SOF stream from its sixth cycle on, past the R_RDY that returns its credit. Returns the frames that
+// the clients sent without credit.
+task automatic first_rrdy_streams(string what, output int sent_without);
+  client_frame first[2];
+  realtime started;
+  realtime rrdy;
+  sent_without = 0;
+  for (int port = 0; port < 2; port++) begin
+    first[port] = marked_frame(port, 4);
+    first[port].at_link_up = 1;
+    send(port, first[port]);
+  end
+  started = $realtime;
+  for (int port = 0; port < 2; port++) begin
+    while (first[port].sof_time == 0 && $realtime - started < 20000) #(fc_period / 4);
+    if (first[port].sof_time == 0) begin
+      case_error($sformatf("%s: port %0d sent no frame after the link came up", what, port));
+      return;
+    end
+    aim_stream(port, first[port].sof_time, 6, edge_delay[port] + 8);
+  end
+  for (int port = 0; port < 2; port++) begin
+    while (edge_stream[port][$].eof_time == 0 && $realtime - started < 20000) #(fc_period);
+    wait_credit(port);
+    rrdy = rrdy_after(port, first[port].sof_time);
+    sent_without += without_credit(edge_stream[port]);
+    $display("note: %0.3f ns: %s: port %0d first frame %02h at %0.3f ns, R_RDY at %0.3f ns, stream%s", $realtime, what,
+             port, first[port].sof_code, first[port].sof_time, rrdy, edge_list(edge_stream[port], rrdy));
+    if (rrdy < 0 || edge_stream[port][0].sof_time > rrdy || edge_stream[port][$].sof_time <= rrdy)
+      case_error($sformatf("%s: the stream on port %0d missed the first R_RDY", what, port));
+    else edge_delay[port] = edge_offset(rrdy, first[port].sof_time);
+  end
+endtask
+
+// A link reset from each client, an fc_clk reset and a core reset, each in the middle of a credited frame on both
+// ports. A register access waits in the first reg_clk cycle after each domain reset, and RX_OVERRUN must count
+// exactly the stream frames sent without credit.
+task automatic case_credit_resets();
+  client_frame cut[2];
+  logic [31:0] base;
+  logic [31:0] value;
+  int sent_without;
+  case_begin("credit_resets");
+  credit_resync();
+  read_counter(COUNTER_RX_OVERRUN, base);
+
+  // LINK RESET
+  for (int port = 0; port < 2; port++) begin
+    cut[port] = faulty(port, marked_frame(port, 80), FAULT_CUT_LR);
+    cut[port].cut_at = 40 + 3 * port;
+    send(port, cut[port]);
+  end
+  first_rrdy_streams("after the link reset", sent_without);
+  #(board.answer_bound());
+  read_counter(COUNTER_RX_OVERRUN, value);
+  if (value - base != sent_without)
+    case_error($sformatf("after the link reset RX_OVERRUN rose by %0d, %0d stream frames were sent without credit",
+                         value - base, sent_without));
+  base = value;
+
+  // FC_CLK RESET
+  for (int port = 0; port < 2; port++) send(port, marked_frame(port, MAX_BODY));
+  #(60 * fc_period + 1.3);
+  fc_rst_n = 0;
+  line.design_reset = 1;
+  board.domain_reset(1);
+  client0.drop_link();
+  client1.drop_link();
+  line.abandon();
+  #(40);
+  @(posedge reg_clk);
+  #(reg_period / 2 - 1);
+  fc_rst_n = 1;
+  board.advance_epoch();
+  fork
+    regs.expect_read(REG_COUNTER_BASE + 4 * COUNTER_RX_OVERRUN, base, " in the first cycle after the fc_clk reset");
+    first_rrdy_streams("after the fc_clk reset", sent_without);
+  join
+  line.design_reset = 0;
+  #(board.answer_bound());
+  read_counter(COUNTER_RX_OVERRUN, value);
+  if (value - base != sent_without)
+    case_error($sformatf("after the fc_clk reset RX_OVERRUN rose by %0d, %0d stream frames were sent without credit",
+                         value - base, sent_without));
+
+  // CORE RESET
+  for (int port = 0; port < 2; port++) send(port, marked_frame(port, MAX_BODY));
+  #(60 * fc_period + 2.9);
+  core_rst_n = 0;
+  line.design_reset = 1;
+  client0.drop_link();
+  client1.drop_link();
+  board.core_reset();
+  line.abandon();
+  #(60);
+  @(posedge reg_clk);
+  #(reg_period / 2 - 1);
+  core_rst_n = 1;
+  board.advance_epoch();
+  fork
+    regs.expect_read(REG_COUNTER_BASE + 4 * COUNTER_RX_OVERRUN, 32'h0, " in the first cycle after the core reset");
+    first_rrdy_streams("after the core reset", sent_without);
+  join
+  line.design_reset = 0;
+  quiesce();
+  read_counter(COUNTER_RX_OVERRUN, value);
+  if (value != sent_without)
+    case_error($sformatf("after the core reset RX_OVERRUN reads %0d, %0d stream frames were sent without credit", value,
+                         sent_without));
+  credit_command(0);
+  credit_command(1);
+  case_end();
+endtask
+
+// A frame without credit right after a credited one on both ports: SOF after SOF, after one body word and right
+// after the EOF. An SOF stream then runs past the R_RDY that returns the credit.
+task automatic case_credit_after_credited();
+  client_frame first[2];
+  client_frame next[2];
+  logic [31:0] earlier;
+  logic [31:0] value;
+  int expected;
+  realtime started;
+  realtime rrdy;
+  string form;
+  case_begin("credit_after_credited");
+  credit_resync();
+  read_counter(COUNTER_RX_OVERRUN, earlier);
+  expected = 0;
+  for (int round = 0; round < 3; round++) begin
+    form = round == 0 ? "SOF after SOF" : round == 1 ? "after one body word" : "after the EOF";
+    for (int port = 0; port < 2; port++) wait_credit(port);
+    @(negedge fc_clk);
+    for (int port = 0; port < 2; port++) begin
+      first[port] = marked_frame(port, 4);
+      if (round < 2) begin
+        first[port] = faulty(port, first[port], FAULT_CUT_SOF);
+        first[port].cut_at = round;
+      end
+      next[port] = marked_frame(port, 4);
+      next[port].overrun = 1;
+      next[port].no_gap = 1;
+      send(port, first[port]);
+      send(port, next[port]);
+    end
+    started = $realtime;
+    for (int port = 0; port < 2; port++) begin
+      while (next[port].sof_time == 0 && $realtime - started < 1000) #(fc_period / 4);
+      if (edge_offset(next[port].sof_time, first[port].sof_time) != (round == 2 ? 6 : round + 1))
+        case_error($sformatf("%s: port %0d sent the frame without credit %0.3f ns after the credited one", form, port,
+                             next[port].sof_time - first[port].sof_time));
+      aim_stream(port, next[port].sof_time, 6, edge_delay[port] + 6);
+      edge_stream[port].push_front(next[port]);
+    end
+    for (int port = 0; port < 2; port++) begin
+      while (edge_stream[port][$].eof_time == 0 && $realtime - started < 3000) #(fc_period);
+      wait_credit(port);
+      rrdy = rrdy_after(port, first[port].sof_time);
+      expected += without_credit(edge_stream[port]);
+      $display("note: %0.3f ns: %s: %s: port %0d credited frame %02h at %0.3f ns, R_RDY at %0.3f ns, then%s", $realtime,
+               case_name, form, port, first[port].sof_code, first[port].sof_time, rrdy, edge_list(edge_stream[port], rrdy));
+      if (next[port].overrun != 1) case_error($sformatf("%s: port %0d had a credit for the frame after the credited one", form, port));
+      if (rrdy > 0) edge_delay[port] = edge_offset(rrdy, first[port].sof_time);
+    end
+  end
+  quiesce();
+  read_counter(COUNTER_RX_OVERRUN, value);
+  if (value - earlier != expected)
+    case_error($sformatf("RX_OVERRUN rose by %0d, %0d frames were sent without credit", value - earlier, expected));
+  credit_command(0);
+  case_end();
+endtask
+
+// A command right after a case, whose local answer must come within the response bound.
+task automatic credit_command(int port);
+  client_frame command;
+  realtime latency;
+  command = fcsb_frame(port, edge_device, IU_COMMAND, 8'h01, FLAG_CC, next_ox(port), 16'h0);
+  edge_device = edge_device == 959 ? 944 : edge_device + 1;
+  send(port, command);
+  wait_status(port, command.ox_id);
+  if (!local_of(port, command.ox_id)) case_error($sformatf("the command %04h after the case got no local answer", command.ox_id));
+  else begin
+    latency = answer_start[port * 65536 + command.ox_id] - command.eof_time;
+    if (latency > board.answer_bound())
+      case_error($sformatf("the local answer to %04h came %0.3f ns after its EOF, over the bound of %0.3f ns", command.ox_id,
+                           latency, board.answer_bound()));
+  end
+endtask
+
 // COUNTER WRAP
 // A read that meets the wrap of a counter's low half must still return the whole count. LN_RX_ERROR is brought
 // to 65,535 with one-beat line frames of an unknown kind, and the frame that wraps it is aimed at the read,
@@ -1244,3 +1617,15 @@
   case_cut_stream();
   if (cases_failed > 0) board.error($sformatf("%0d cut-frame cases failed", cases_failed));
 endtask
+
+// The credit cases follow the cut-frame cases in the stall and gfc16 runs. Emulation is on, so the command after
+// each case is answered locally.
+task automatic test_credit_edges();
+  cases_failed = 0;
+  configure(2'b11, 16'd16);
+  case_credit_edge(2'b01);
+  case_credit_edge(2'b11);
+  case_credit_after_credited();
+  case_credit_resets();
+  if (cases_failed > 0) board.error($sformatf("%0d credit cases failed", cases_failed));
+endtask
diff -ru a/tb/beryl_fcx_tb.sv b/tb/beryl_fcx_tb.sv
--- a/tb/beryl_fcx_tb.sv
+++ b/tb/beryl_fcx_tb.sv
@@ -559,11 +559,13 @@
       "latency": test_latency();
       "gfc16": begin
         test_cut_frames();
+        test_credit_edges();
         test_gfc16();
       end
       "stall": begin
         test_stall();
         test_cut_frames();
+        test_credit_edges();
       end
       "resets": test_resets();
       "registers": begin
diff -ru a/tb/client_model.sv b/tb/client_model.sv
--- a/tb/client_model.sv
+++ b/tb/client_model.sv
@@ -29,6 +29,7 @@
   int lrr_grace;                 // LRR words still in flight after the client's link reset ended
   realtime link_up_time;
   realtime first_lr_time;        // first LR from the design since the link went down, -1 before it
+  realtime rrdy_launch[$];       // edges that launched the latest R_RDYs from the design
 
   // SENDING
   client_frame queue[$];
@@ -142,6 +143,12 @@
     board.credit_changed(PORT, view);
   endfunction
 
+  // launch edge of the first R_RDY after a moment, -1 before it comes
+  function realtime rrdy_after(realtime moment);
+    foreach (rrdy_launch[i]) if (rrdy_launch[i] > moment + 0.01) return rrdy_launch[i];
+    return -1;
+  endfunction
+
   // CYCLE
   initial begin
     forever begin
@@ -245,6 +252,8 @@
         sets_since_eof++;
         if (link == LINK_UP) begin
           credit++;
+          rrdy_launch.push_back(launched);
+          if (rrdy_launch.size() > 32) void'(rrdy_launch.pop_front());
           board.note($sformatf("cl%0d: R_RDY, credit %0d", PORT, credit));
         end
         else if (checking) board.error($sformatf("cl%0d_tx R_RDY while the link is down", PORT));
@@ -273,7 +282,7 @@
     words.delete();
     words.push_back(os_word(OS_SOF, current.sof_code));
     case (current.fault)
-      FAULT_CUT_IDLE, FAULT_CUT_SOF, FAULT_CUT_RRDY, FAULT_CUT_LRR, FAULT_CUT_UNKNOWN, FAULT_CUT_VIOLATION: begin
+      FAULT_CUT_IDLE, FAULT_CUT_SOF, FAULT_CUT_RRDY, FAULT_CUT_LRR, FAULT_CUT_UNKNOWN, FAULT_CUT_VIOLATION, FAULT_CUT_LR: begin
         // Trimmed word by word, since simulators disagree on a slice that ends before it starts.
         while (current.body.size() > current.cut_at) void'(current.body.pop_back());
         foreach (current.body[i]) words.push_back(data_word(current.body[i]));
@@ -291,6 +300,7 @@
         words.push_back(os_word(current.fault == FAULT_EOFA ? OS_EOFA : current.eof_type));
       end
     endcase
+    if (current.aim > 0) current.overrun = credit < 1;
     if (current.overrun && credit >= 1) begin
       board.note($sformatf("cl%0d: %s had a credit after all", PORT, current.describe()));
       current.overrun = 0;
@@ -313,7 +323,9 @@
   endfunction
 
   function bit can_start();
-    if (queue.size() == 0 || gap < min_gap) return 0;
+    if (queue.size() == 0) return 0;
+    if (queue[0].aim > 0) return queue[0].aim < $realtime + 0.75 * board.fc_period;
+    if (gap < min_gap && !queue[0].no_gap) return 0;
     if (queue[0].not_before > $realtime) return 0;
     if (queue[0].before_link) return 0;
     return credit >= 1 || queue[0].overrun;
@@ -333,6 +345,8 @@
       logic [71:0] word;
       word = words.pop_front();
       put(word, 0, words.size() == 0 && current.fault != FAULT_CUT_SOF);
+      // the client's own link reset cuts the frame
+      if (words.size() == 0 && current.fault == FAULT_CUT_LR) request_link_reset();
       return;
     end
 
@@ -398,14 +412,22 @@
         put(os_word(OS_IDLE), 0, 0);
         link = LINK_UP;
         lrr_grace = 16;
+        credit = 1;
+        owed_due.delete();
         gap = 8;
         set_view(board.tx_credit[PORT]);
+        link_up_time = launched + board.fc_period;
         return;
       end
       default: ;
     endcase
 
-    // between frames
+    // between frames, an aimed frame first
+    if (queue.size() > 0 && queue[0].aim > 0 && can_start()) begin
+      start_frame();
+      put(words.pop_front(), 1, 0);
+      return;
+    end
     if (owed_due.size() > 0 && !withhold && owed_due[0] <= $realtime) begin
       void'(owed_due.pop_front());
       set_view(view + 1);
diff -ru a/tb/fcx_tb_pkg.sv b/tb/fcx_tb_pkg.sv
--- a/tb/fcx_tb_pkg.sv
+++ b/tb/fcx_tb_pkg.sv
@@ -160,6 +160,7 @@
     FAULT_CUT_LRR,
     FAULT_CUT_UNKNOWN,
     FAULT_CUT_VIOLATION,
+    FAULT_CUT_LR,
     FAULT_LONG,
     FAULT_SHORT
   } fault_t;
@@ -179,6 +180,8 @@
     realtime sof_time;
     realtime eof_time;
     bit dropped;                 // sent while the design must drop it, as in a line reset
+    realtime aim;                // fc_clk edge that must sample the SOF, whatever the credit, 0 for none
+    bit no_gap;                  // may follow the frame before without ordered sets
 
     // FC-2 and FC-SB fields
     bit fcsb;
@@ -203,6 +206,8 @@
       sof_time = 0;
       eof_time = 0;
       dropped = 0;
+      aim = 0;
+      no_gap = 0;
       fcsb = 0;
       iu_type = 0;
       device = 0;
