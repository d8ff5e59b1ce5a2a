diff -ru a/tb/beryl_fcx_directed.svh b/tb/beryl_fcx_directed.svh
--- a/tb/beryl_fcx_directed.svh	2026-12-23 23:47:01.429695660 +0000
+++ b/tb/beryl_fcx_directed.svh	2026-12-23 23:49:08.267394321 +0000
@@ -1609,6 +1609,191 @@
   if (cases_failed > 0) board.error("the counter wrap case failed");
 endtask
 
+// LINK RESET BEHIND AN SOF
+// The client's LR at each word from 0 to 3 behind an SOF, credited or sent without credit, on each port alone
+// and on both at once. Nothing but the cut frames waits in the queue, so the client model also bounds the time
+// of the LRR. The first frame follows in the first fc_clk cycle after the link is up, and a read of RX_TRUNCATED
+// is sampled at the first reg_clk edge after it. A last round fills port 0's queue behind a stalled line, where
+// no LRR may come until the line drains it.
+function automatic bit lr_answering(int port);
+  return port == 0 ? client0.answering : client1.answering;
+endfunction
+
+function automatic realtime lr_sampled_at(int port);
+  return port == 0 ? client0.lr_sampled : client1.lr_sampled;
+endfunction
+
+// The answer is timed from the first LR, or from the EOF of the frame that the design was still sending.
+function automatic bit lr_answer_known(int port);
+  if (!lr_answering(port) || $realtime < lr_sampled_at(port) + fc_period) return 0;
+  return port == 0 ? !client0.in_frame : !client1.in_frame;
+endfunction
+
+function automatic realtime lr_answer_from(int port);
+  return port == 0 ? client0.answer_from : client1.answer_from;
+endfunction
+
+// the fc_clk edge at which the design's link is up, one after the edge that samples the client's IDLE
+function automatic realtime link_edge(int port);
+  return (port == 0 ? client0.link_up_time : client1.link_up_time) + fc_period;
+endfunction
+
+function automatic bit link_is_up(int port);
+  return port == 0 ? client0.link_up() : client1.link_up();
+endfunction
+
+function automatic void bound_lrr(bit on);
+  client0.lrr_bound = on;
+  client1.lrr_bound = on;
+endfunction
+
+task automatic lr_round(bit [1:0] ports, bit credited, int word);
+  client_frame first[2];
+  realtime up_edge;
+  realtime raise_time;
+  realtime started;
+  logic [31:0] truncated;
+  logic [31:0] overrun;
+  logic [31:0] dropped;
+  logic [31:0] value;
+  int cut_credited;
+  int cut_without;
+  string what;
+  what = $sformatf("LR at word %0d behind %s SOF on %s", word, credited ? "a credited" : "an uncredited",
+                   ports == 2'b11 ? "both ports" : (ports[0] ? "port 0" : "port 1"));
+  for (int port = 0; port < 2; port++) if (ports[port]) wait_credit(port);
+  read_counter(COUNTER_RX_TRUNCATED, truncated);
+  read_counter(COUNTER_RX_OVERRUN, overrun);
+  read_counter(COUNTER_RX_DROPPED, dropped);
+
+  // FRAMES
+  // Without credit, a credited SOF goes first and the frame cut by LR right behind it.
+  cut_credited = 0;
+  cut_without = 0;
+  for (int port = 0; port < 2; port++) begin
+    client_frame cut;
+    if (!ports[port]) continue;
+    if (!credited) begin
+      client_frame lead;
+      lead = faulty(port, marked_frame(port, 4), FAULT_CUT_SOF);
+      lead.cut_at = 0;
+      send(port, lead);
+      cut_credited++;
+    end
+    cut = faulty(port, marked_frame(port, 8), FAULT_CUT_LR);
+    cut.cut_at = word;
+    cut.overrun = !credited;
+    send(port, cut);
+    if (credited) cut_credited++;
+    else cut_without++;
+    first[port] = marked_frame(port, 4);
+    first[port].at_link_up = 1;
+    send(port, first[port]);
+  end
+
+  // READ AT LINK UP
+  // The link comes up two edges after the LRR, which leaves on the 18th edge after the first LR or after the EOF
+  // of the frame that the design was sending. The read is raised at the reg_clk falling edge ahead of the first
+  // rising edge after that.
+  up_edge = 0;
+  started = $realtime;
+  for (int port = 0; port < 2; port++) begin
+    if (!ports[port]) continue;
+    while (!lr_answer_known(port) && $realtime - started < 3000) #(fc_period / 4);
+    if (!lr_answer_known(port)) begin
+      case_error($sformatf("%s: the client sent no LR, or port %0d's frame did not end", what, port));
+      return;
+    end
+    if (lr_answer_from(port) + 20 * fc_period > up_edge) up_edge = lr_answer_from(port) + 20 * fc_period;
+  end
+  raise_time = edge_after(reg_fall_time, reg_period, up_edge - reg_period / 2);
+  if (raise_time - 0.5 < $realtime) begin
+    case_error($sformatf("%s: the link came up too soon to aim the register read", what));
+    return;
+  end
+  #(raise_time - 0.5 - $realtime);
+  read_counter(COUNTER_RX_TRUNCATED, value);
+  for (int port = 0; port < 2; port++) begin
+    if (!ports[port]) continue;
+    if (!link_is_up(port) || link_edge(port) > raise_time + reg_period / 2 ||
+        link_edge(port) < up_edge - reg_period)
+      case_error($sformatf("%s: port %0d's link was not up at the reg_clk edge %0.3f ns that sampled the read", what,
+                           port, raise_time + reg_period / 2));
+  end
+  if (value - truncated != cut_credited)
+    case_error($sformatf("%s: RX_TRUNCATED rose by %0d in the first reg_clk cycle after link up, not %0d", what,
+                         value - truncated, cut_credited));
+  read_counter(COUNTER_RX_OVERRUN, value);
+  if (value - overrun != cut_without)
+    case_error($sformatf("%s: RX_OVERRUN rose by %0d, not %0d", what, value - overrun, cut_without));
+
+  // FIRST FRAME
+  // The client model judges its cycle and the scoreboard its way to the line. The design must not drop it.
+  for (int port = 0; port < 2; port++) begin
+    if (!ports[port]) continue;
+    while (first[port].sof_time == 0 && $realtime - started < 5000) #(fc_period);
+    if (first[port].sof_time == 0) case_error($sformatf("%s: port %0d sent no frame after the link came up", what, port));
+    else board.note($sformatf("%s: port %0d LR at %0.3f ns, link up at %0.3f ns, first SOF at %0.3f ns", what, port,
+                              lr_sampled_at(port), link_edge(port), first[port].sof_time));
+  end
+  #(40 * fc_period);
+  read_counter(COUNTER_RX_DROPPED, value);
+  if (value != dropped)
+    case_error($sformatf("%s: RX_DROPPED rose by %0d, so the first frame after link up was dropped", what, value - dropped));
+endtask
+
+task automatic lr_full_queue();
+  client_frame first;
+  realtime started;
+  int sent;
+  bound_lrr(0);
+  wait_credit(0);
+  line.stall = 1;
+  sent = 0;
+  while (sent < 16) begin
+    send(0, marked_frame(0, MAX_BODY));
+    sent++;
+    started = $realtime;
+    while (!(client_idle(0) && credit_of(0) == 1) && $realtime - started < 4000) #(fc_period);
+    if (credit_of(0) == 0) break;
+  end
+  if (credit_of(0) != 0) begin
+    case_error($sformatf("port 0 still had credit after %0d maximum frames behind the stalled line", sent));
+    line.stall = 0;
+    return;
+  end
+  client0.request_link_reset();
+  #(400 * fc_period);
+  if (client0.lrr_seen || client0.link_up())
+    case_error($sformatf("LRR on port 0 while its queue held %0d maximum frames behind the stalled line", sent));
+  first = marked_frame(0, 4);
+  first.at_link_up = 1;
+  send(0, first);
+  line.stall = 0;
+  started = $realtime;
+  while (first.sof_time == 0 && $realtime - started < 10000) #(fc_period);
+  if (first.sof_time == 0) case_error("port 0 sent no frame after the line drained its queue");
+  else board.note($sformatf("full queue: %0d frames, LR at %0.3f ns, line released at %0.3f ns, link up at %0.3f ns",
+                            sent, client0.lr_sampled, started, link_edge(0)));
+endtask
+
+task automatic case_lr_after_sof();
+  bit [1:0] choices[3];
+  choices = '{2'b01, 2'b10, 2'b11};
+  case_begin("lr_after_sof");
+  credit_resync();
+  bound_lrr(1);
+  foreach (choices[c])
+    for (int credited = 1; credited >= 0; credited--)
+      for (int word = 0; word < 4; word++) lr_round(choices[c], credited, word);
+  lr_full_queue();
+  bound_lrr(0);
+  quiesce();
+  credit_command(0);
+  credit_command(1);
+  case_end();
+endtask
+
 // The directed run is close to 200 us of simulated time already, so the cut-frame cases run after the stall test
 // at 32GFC rates. At 16GFC rates they run first in the gfc16 test, while ck_b still drives the core.
 task automatic test_cut_frames();
@@ -1627,5 +1812,6 @@
   case_credit_edge(2'b11);
   case_credit_after_credited();
   case_credit_resets();
+  case_lr_after_sof();
   if (cases_failed > 0) board.error($sformatf("%0d credit cases failed", cases_failed));
 endtask
diff -ru a/tb/client_model.sv b/tb/client_model.sv
--- a/tb/client_model.sv	2026-12-23 23:47:01.429506685 +0000
+++ b/tb/client_model.sv	2026-12-24 00:30:46.857661076 +0000
@@ -18,6 +18,7 @@
   bit withhold;                  // R_RDY kept back
   int lr_words;                  // LR words of a link reset that the client starts, 0 to send LR until LRR
   bit checking;                  // words from the design are judged
+  bit lrr_bound;                 // the queue holds no frame but the one that an LR cuts, so the LRR time is bounded
 
   // LINK STATE
   link_t link;
@@ -31,6 +32,12 @@
   realtime first_lr_time;        // first LR from the design since the link went down, -1 before it
   realtime rrdy_launch[$];       // edges that launched the latest R_RDYs from the design
 
+  // ANSWER TO THE CLIENT'S LR
+  bit answering;                 // LR sampled, no LRR from the design yet
+  realtime lr_sampled;           // edge that sampled the first LR
+  realtime answer_from;          // that edge, or the launch of the EOF or LR that the design sent last
+  int answer_idles;              // IDLE words since then
+
   // SENDING
   client_frame queue[$];
   client_frame current;
@@ -39,6 +46,7 @@
   realtime owed_due[$];          // R_RDYs owed to the design, by the time each may go
   bit driven_last;               // the word driven ends the current frame
   bit driven_first;
+  bit driven_lr;
 
   // RECEIVING
   bit in_frame;
@@ -69,6 +77,10 @@
     withhold = 0;
     lr_words = 0;
     checking = 0;
+    lrr_bound = 0;
+    answering = 0;
+    lr_sampled = -1;
+    driven_lr = 0;
     junk = 0;
     odd_sets = 0;
     rrdy_link_up = 0;
@@ -136,6 +148,8 @@
     link = LINK_REQUEST;
     lrr_seen = 0;
     lr_sent = 0;
+    answering = 0;
+    lr_sampled = -1;
   endfunction
 
   function void set_view(int value);
@@ -164,6 +178,12 @@
 
   // the word driven before this edge was just taken
   function void sampled(realtime moment);
+    if (driven_lr && link == LINK_REQUEST && lr_sampled < 0) begin
+      lr_sampled = moment;
+      answer_from = moment;
+      answer_idles = 0;
+      answering = 1;
+    end
     if (current == null) return;
     if (driven_first) begin
       current.sof_time = moment;
@@ -208,6 +228,7 @@
       return;
     end
     kind = tx_data[55:48];
+    if (answering && launched > answer_from + 0.01) judge_answer(kind, launched);
     if (lrr_grace > 0) lrr_grace--;
     if (checking && (tx_data[47:8] != 0 || (kind != OS_SOF && tx_data[7:0] != 0)))
       board.error($sformatf("cl%0d_tx ordered set %016h has nonzero bits", PORT, tx_data));
@@ -237,7 +258,9 @@
             board.error($sformatf("cl%0d_tx frame starts after %0d ordered sets", PORT, sets_since_eof));
           if (view < 1) board.error($sformatf("cl%0d_tx frame starts without transmit credit", PORT));
         end
-        if (checking && link != LINK_UP) board.error($sformatf("cl%0d_tx frame starts while the link is down", PORT));
+        // A frame may start up to the edge that samples the client's first LR.
+        if (checking && link != LINK_UP && !(link == LINK_REQUEST && (lr_sampled < 0 || launched <= lr_sampled + 0.01)))
+          board.error($sformatf("cl%0d_tx frame starts while the link is down", PORT));
         view--;
         board.credit_changed(PORT, view);
         in_frame = 1;
@@ -276,6 +299,39 @@
     endcase
   endfunction
 
+  // The design answers the client's LR, once it has ended the frame that it is sending, with at least 16 IDLE
+  // words and then LRR. With room in the queue the first LRR leaves on the 18th edge after the first LR is
+  // sampled, or after the EOF of that frame. An LR of the design's own link reset starts the count again.
+  localparam int LRR_EDGES = 18;
+
+  function void judge_answer(logic [7:0] kind, realtime launched);
+    if (in_frame) begin
+      if (kind inside {OS_EOFN, OS_EOFT, OS_EOFA}) begin
+        answer_from = launched;
+        answer_idles = 0;
+      end
+      return;
+    end
+    case (kind)
+      OS_IDLE: answer_idles++;
+      OS_LR: begin
+        answer_from = launched;
+        answer_idles = 0;
+      end
+      OS_LRR: begin
+        answering = 0;
+        if (answer_idles < 16)
+          board.error($sformatf("cl%0d_tx LRR after %0d IDLE words, not 16, in answer to the LR sampled at %0.3f ns", PORT,
+                                answer_idles, lr_sampled));
+        if (lrr_bound && launched - answer_from > LRR_EDGES * board.fc_period + 0.01)
+          board.error($sformatf("cl%0d_tx LRR %0d edges after the LR or EOF at %0.3f ns, not within %0d", PORT,
+                                int'((launched - answer_from) / board.fc_period + 0.5), answer_from, LRR_EDGES));
+      end
+      default: board.error($sformatf("cl%0d_tx %s in answer to the LR sampled at %0.3f ns", PORT, os_name(kind),
+                                     lr_sampled));
+    endcase
+  endfunction
+
   // DRIVE THE NEXT WORD
   function void start_frame();
     current = queue.pop_front();
@@ -310,6 +366,16 @@
     gap = 0;
   endfunction
 
+  // The SOF is the last word of a frame cut by LR right behind it, and the link reset then starts. The SOF is
+  // taken off the list first, since the order in which a call's arguments are evaluated is not defined.
+  function void begin_frame();
+    logic [71:0] word;
+    start_frame();
+    word = words.pop_front();
+    put(word, 1, words.size() == 0 && current.fault != FAULT_CUT_SOF);
+    if (words.size() == 0 && current.fault == FAULT_CUT_LR) request_link_reset();
+  endfunction
+
   function void put(logic [71:0] word, bit first, bit last);
     if (junk && word[71:64] == CTRL_OS) begin
       logic [63:0] noise;
@@ -319,6 +385,7 @@
     end
     driven_first = first;
     driven_last = last;
+    driven_lr = word[71:64] == CTRL_OS && word[55:48] == OS_LR;
     {rx_ctrl, rx_data} = word;
   endfunction
 
@@ -359,8 +426,7 @@
         cut.eof_time = launched + board.fc_period;
         board.client_frame_ended(cut);
         current = null;
-        start_frame();
-        put(words.pop_front(), 1, 0);
+        begin_frame();
       end
       else if (current.body.size() >= MAX_BODY - 8) begin
         // no credit came for the cutting frame, so an IDLE cuts this one instead
@@ -388,8 +454,7 @@
           return;
         end
         if (queue.size() > 0 && queue[0].before_link && queue[0].not_before <= $realtime) begin
-          start_frame();
-          put(words.pop_front(), 1, 0);
+          begin_frame();
           return;
         end
         put(os_word(rrdy_link_up ? OS_RRDY : OS_IDLE), 0, 0);
@@ -424,8 +489,7 @@
 
     // between frames, an aimed frame first
     if (queue.size() > 0 && queue[0].aim > 0 && can_start()) begin
-      start_frame();
-      put(words.pop_front(), 1, 0);
+      begin_frame();
       return;
     end
     if (owed_due.size() > 0 && !withhold && owed_due[0] <= $realtime) begin
@@ -436,8 +500,7 @@
       return;
     end
     if (can_start()) begin
-      start_frame();
-      put(words.pop_front(), 1, 0);
+      begin_frame();
       return;
     end
     if (odd_sets && gap >= 2 && $urandom() % 8 == 0) put(os_word(8'h08 + $urandom() % 8'hF8), 0, 0);
