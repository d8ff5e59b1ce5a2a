// TRAFFIC SOURCES

// keeps a client busy with frames of one size until the given time
task automatic client_stream(int port, realtime deadline, int count, int percent_fcsb = 0);
  while ($realtime < deadline) begin
    if ((port == 0 ? client0.queue.size() : client1.queue.size()) < 2) begin
      if ($urandom() % 100 < percent_fcsb) begin
        int device;
        device = 512 + $urandom() % 256;
        send(port, fcsb_frame(port, device, IU_DATA, 8'h01, 8'h00, next_ox(port), 16'h0, count - 6));
      end
      else send(port, plain_frame(port, count, next_ox(port)));
    end
    #(8 * fc_period);
  end
endtask

// keeps the framer busy with frames for one port until the given time
task automatic line_stream(int port, realtime deadline, int count);
  while ($realtime < deadline && !stop_streams) begin
    if (line.pending[port].size() < 2) line.send(forward_frame(port, count));
    #(8 * line_period);
  end
endtask

// one frame every interval
task automatic line_trickle(int port, realtime deadline, int count, realtime interval);
  while ($realtime < deadline) begin
    line.send(forward_frame(port, count));
    #(interval);
  end
endtask

// single commands to fresh devices, not chained
task automatic command_trickle(int port, realtime deadline, realtime interval, int first_device);
  int device;
  device = first_device;
  while ($realtime < deadline) begin
    send(port, fcsb_frame(port, device, IU_COMMAND, ($urandom() & 1) ? 8'h01 : 8'h02, 8'h00, next_ox(port), 16'h0));
    device = (device + 2) % 1024;
    #(interval);
  end
endtask

// a host that writes a chain of CCWs to one device, each command followed by its data
task automatic run_chain(int port, int device, int length, int payload, bit reads = 0, bit open = 0);
  for (int step = 0; step < length; step++) begin
    logic [15:0] ox_id;
    logic [7:0] command;
    ox_id = next_ox(port);
    command = reads && step == 1 ? 8'h02 : 8'h01;
    send(port, fcsb_frame(port, device, IU_COMMAND, command, step < length - 1 || open ? FLAG_CC : 8'h00, ox_id, step));
    if (payload > 0) send(port, fcsb_frame(port, device, IU_DATA, command, 8'h00, ox_id, step, payload));
    wait_status(port, ox_id);
  end
endtask

// one command to each device, so that the reset-event check is presented and cleared
task automatic present_checks(int port, int devices[$]);
  logic [15:0] ox_id;
  foreach (devices[i]) begin
    ox_id = next_ox(port);
    send(port, fcsb_frame(port, devices[i], IU_COMMAND, 8'h03, 8'h00, ox_id, 16'h0));
    wait_status(port, ox_id);
  end
endtask

task automatic wait_idle(realtime limit = 100000);
  realtime started;
  started = $realtime;
  while (!client0.idle() || !client1.idle() || !line.idle()) begin
    if ($realtime - started > limit) begin
      board.error("models did not go idle");
      return;
    end
    #(50);
  end
endtask

// WORKLOAD
task automatic test_workload();
  realtime window;
  realtime warm;
  realtime deadline;
  longint words;
  realtime span;
  real value;
  window = 20000;
  if ($value$plusargs("window_ns=%f", value)) window = value;
  warm = 3000;

  // receive window: maximum frames from both clients, responses and status from the line
  deadline = $realtime + warm + window;
  fork
    client_stream(0, deadline, MAX_BODY);
    client_stream(1, deadline, MAX_BODY);
    line_trickle(0, deadline, 6, 700);
    line_trickle(1, deadline, 6, 900);
    begin
      #(warm);
      words = line.tx_body_words[0] + line.tx_body_words[1];
      span = $realtime;
      #(window);
      words = line.tx_body_words[0] + line.tx_body_words[1] - words;
      span = $realtime - span;
      $display("FIGURE rx_words_per_kcycle %0d", per_kcycle(words, span));
    end
  join
  wait_idle();

  // transmit window: maximum frames from the line to both ports, commands only from the clients
  deadline = $realtime + warm + window;
  fork
    line_stream(0, deadline, MAX_BODY);
    line_stream(1, deadline, MAX_BODY);
    command_trickle(0, deadline, 1500, 0);
    command_trickle(1, deadline, 1700, 1);
    begin
      #(warm);
      words = client0.received_body_words + client1.received_body_words;
      span = $realtime;
      #(window);
      words = client0.received_body_words + client1.received_body_words - words;
      span = $realtime - span;
      $display("FIGURE tx_words_per_kcycle %0d", per_kcycle(words, span));
    end
  join
  wait_idle();

  // both ways at once
  deadline = $realtime + warm + window;
  fork
    client_stream(0, deadline, MAX_BODY);
    client_stream(1, deadline, MAX_BODY);
    line_stream(0, deadline, MAX_BODY);
    line_stream(1, deadline, MAX_BODY);
    begin
      longint received;
      #(warm);
      words = line.tx_body_words[0] + line.tx_body_words[1];
      received = client0.received_body_words + client1.received_body_words;
      span = $realtime;
      #(window);
      words = line.tx_body_words[0] + line.tx_body_words[1] - words;
      received = client0.received_body_words + client1.received_body_words - received;
      span = $realtime - span;
      $display("FIGURE both_rx_words_per_kcycle %0d", per_kcycle(words, span));
      $display("FIGURE both_tx_words_per_kcycle %0d", per_kcycle(received, span));
    end
  join
endtask

// EMULATED CHAINS
task automatic chain_mix(realtime deadline, int first_device, int streams);
  for (int stream = 0; stream < 2 * streams; stream++) begin
    automatic int port = stream % 2;
    automatic int device = first_device + 8 * stream;
    running_chains++;
    fork
      begin
        int round;
        round = 0;
        while ($realtime < deadline) begin
          run_chain(port, device + round % 4, 2 + $urandom() % 5, $urandom() % 24, round % 3 == 2);
          round++;
        end
        running_chains--;
      end
    join_none
  end
  fork
    client_stream(0, deadline, 40);
    client_stream(1, deadline, 24);
    line_trickle(0, deadline, 30, 400);
    line_trickle(1, deadline, 90, 600);
  join
  while (running_chains > 0) #(100);
endtask

task automatic test_chains();
  realtime deadline;
  configure(2'b11, 16'd64);
  line.far.check_percent = 25;
  line.far.status_delay_low = 150;
  line.far.status_delay_high = 1500;
  line.far.echo = 1;
  deadline = $realtime + 25000;
  chain_mix(deadline, 16, 3);
  checkpoint();

  // a held check that cannot be answered locally goes to the far end as kind 2
  client1.withhold = 1;
  for (int i = 0; i < 10; i++) line.send(forward_frame(1, 20));
  #(3000);
  send(1, fcsb_frame(1, 900, IU_COMMAND, 8'h01, FLAG_CC, next_ox(1), 16'h0));
  #(2000);
  client1.withhold = 0;
  checkpoint();

  // emulation on one port only
  configure(2'b01, 16'd16);
  deadline = $realtime + 10000;
  chain_mix(deadline, 200, 1);
endtask

// COLLISIONS
task automatic aligned_pair(client_frame first, client_frame second, int offset);
  realtime start;
  start = $realtime + 10 * fc_period;
  first.not_before = start;
  second.not_before = start + offset * fc_period;
  if (offset < 0) begin
    first.not_before = start - offset * fc_period;
    second.not_before = start;
  end
  send(0, first);
  send(1, second);
endtask

task automatic test_collide();
  int devices[$];
  configure(2'b11, 16'd4);
  line.far.status_delay_low = 300;
  line.far.status_delay_high = 600;
  for (int device = 40; device < 56; device++) devices.push_back(device);
  present_checks(0, devices);

  // same device from both ports, and two devices of one bank
  for (int offset = -4; offset <= 4; offset++) begin
    for (int mix = 0; mix < 4; mix++) begin
      client_frame first, second;
      int device;
      logic [15:0] ox_first, ox_second;
      device = 40 + (offset + 4) % 4;
      ox_first = next_ox(0);
      ox_second = next_ox(1);
      case (mix)
        0: begin
          first = fcsb_frame(0, device, IU_COMMAND, 8'h01, FLAG_CC, ox_first, 16'h0);
          second = fcsb_frame(1, device, IU_COMMAND, 8'h01, FLAG_CC, ox_second, 16'h0);
        end
        1: begin
          first = fcsb_frame(0, device, IU_COMMAND, 8'h01, FLAG_CC, ox_first, 16'h0);
          second = fcsb_frame(1, device, IU_DATA, 8'h01, 8'h00, ox_second, 16'h0);
        end
        2: begin
          first = fcsb_frame(0, device, IU_DATA, 8'h01, 8'h00, ox_first, 16'h0);
          second = fcsb_frame(1, device, IU_COMMAND, 8'h01, FLAG_CC, ox_second, 16'h0);
        end
        default: begin
          first = fcsb_frame(0, device + 4, IU_COMMAND, 8'h01, FLAG_CC, ox_first, 16'h0);
          second = fcsb_frame(1, device + 8, IU_COMMAND, 8'h01, FLAG_CC, ox_second, 16'h0);
        end
      endcase
      touch(device + 4);
      touch(device + 8);
      aligned_pair(first, second, offset);
      #(40 * fc_period);
      if (first.is_command()) wait_status(0, ox_first);
      if (second.is_command()) wait_status(1, ox_second);
    end
  end
  checkpoint();

  // commands back to back on one port, so that their answers queue behind each other
  for (int round = 0; round < 6; round++) begin
    int port;
    logic [15:0] ox_id[3];
    port = round % 2;
    for (int i = 0; i < 3; i++) begin
      ox_id[i] = next_ox(port);
      send(port, fcsb_frame(port, 48 + 2 * i + port, IU_COMMAND, 8'h01, (round + i) % 4 == 3 ? 8'h00 : FLAG_CC, ox_id[i], i));
    end
    for (int i = 0; i < 3; i++) wait_status(port, ox_id[i]);
  end
  checkpoint();

  // a forwarded frame from the line swept in steps of a fraction of a core cycle across a command's answer, so
  // that both reach the port's queue in the same cycle and TX_FRAMES counts two at once
  for (int step = 0; step < 48; step++) begin
    int port;
    client_frame command;
    line_frame frame;
    realtime start;
    port = step % 2;
    start = $realtime + 20 * fc_period;
    command = fcsb_frame(port, 40 + step % 16, IU_COMMAND, 8'h01, FLAG_CC, next_ox(port), 16'h4);
    command.not_before = start;
    send(port, command);
    frame = forward_frame(port, 6);
    frame.not_before = start + 8 * fc_period + 3.0 + 0.35 * (step / 2);
    line.send(frame);
    wait_status(port, command.ox_id);
    while (board.expect_client[port].size() > 0) #(fc_period);
  end
  checkpoint();

  // remote status against the next command for the same device, with the line otherwise quiet
  board.status_latency = 100;
  for (int step = 0; step < 84; step++) begin
    int port;
    int device;
    realtime offset;
    logic [15:0] ox_id;
    line_frame status;
    client_frame next;
    realtime eof;
    port = step % 2;
    device = 44 + step % 4;
    offset = step < 6 ? -150.0 + 20 * step : step < 78 ? -40.0 + (step - 6) : 40.0 + 10 * (step - 78);
    ox_id = next_ox(port);
    line.far.plan(port, ox_id, STATUS_CHECK, 8'h20 + step, 0, 1);
    send(port, fcsb_frame(port, device, IU_COMMAND, 8'h01, FLAG_CC, ox_id, 16'h1));
    wait_status(port, ox_id);
    for (int wait_time = 0; wait_time < 4000 && line.far.held.size() == 0; wait_time += 10) #(10);
    status = line.far.take_held(ox_id);
    if (status == null) begin
      board.note($sformatf("command %04h was not emulated, so step %0d has no remote status", ox_id, step));
      continue;
    end
    next = fcsb_frame(port, device, IU_COMMAND, 8'h01, FLAG_CC, next_ox(port), 16'h2);
    next.not_before = $realtime + (200 + step % 3) * fc_period;
    send(port, next);

    // the status's last beat lands this far from the command's EOF
    eof = next.not_before + 8 * fc_period;
    status.not_before = eof + offset - 3.5 * line_period;
    line.send(status);
    wait_status(port, next.ox_id);
    board.note($sformatf("status %0.1f ns after the command's EOF: the command got status %04h", offset,
                         port == 0 ? client0.status_word[next.ox_id] : client1.status_word[next.ox_id]));
    ox_id = next_ox(port);
    send(port, fcsb_frame(port, device, IU_COMMAND, 8'h01, 8'h00, ox_id, 16'h3));
    wait_status(port, ox_id);
  end
  board.status_latency = 50000;
endtask

// FRAME ERRORS
function automatic client_frame faulty(int port, client_frame frame, fault_t fault);
  frame.fault = fault;
  case (fault)
    FAULT_CRC: frame.seal();
    FAULT_CUT_IDLE, FAULT_CUT_RRDY, FAULT_CUT_LRR, FAULT_CUT_UNKNOWN, FAULT_CUT_VIOLATION:
      frame.cut_at = 1 + $urandom() % (frame.body.size() - 1);
    FAULT_CUT_SOF: frame.cut_at = frame.body.size() > 60 ? 60 : frame.body.size() - 1;
    FAULT_LONG: begin
      while (frame.body.size() < MAX_BODY + 3) frame.body.insert(frame.body.size() - 1, random_word());
      frame.fault = FAULT_NONE;
      frame.seal();
      frame.fault = FAULT_LONG;
    end
    FAULT_SHORT: begin
      frame.body = frame.body[0:frame.fcsb ? 4 : 2];
      frame.fault = FAULT_NONE;
      frame.seal();
      frame.fault = FAULT_SHORT;
    end
    default: ;
  endcase
  return frame;
endfunction

task automatic test_errors();
  int device;
  int devices[$];
  logic [31:0] open_before;
  logic [63:0] word_before;
  logic [63:0] word_after;
  fault_t cuts[$];
  configure(2'b11, 16'd8);
  device = 77;
  devices.push_back(device);
  present_checks(0, devices);
  quiesce();
  regs.read_device(device, word_before);
  board.check_device(device, word_before);

  // EXCH_DEPTH + 1 bad and truncated qualifying commands change nothing
  cuts = '{FAULT_EOFA, FAULT_CUT_IDLE, FAULT_CUT_UNKNOWN, FAULT_CUT_VIOLATION, FAULT_CUT_LRR, FAULT_SHORT, FAULT_LONG};
  for (int i = 0; i <= exchange_depth; i++) begin
    send(i % 2, faulty(i % 2, fcsb_frame(i % 2, device, IU_COMMAND, 8'h01, FLAG_CC, next_ox(i % 2), i), FAULT_CRC));
    send(i % 2, faulty(i % 2, fcsb_frame(i % 2, device, IU_COMMAND, 8'h01, FLAG_CC, next_ox(i % 2), i, i % 3),
                       cuts[i % cuts.size()]));
    #(30 * fc_period);
  end
  quiesce();
  regs.read_device(device, word_after);
  board.check_device(device, word_after);
  if (word_after !== word_before)
    board.error($sformatf("device %0d changed from %016h to %016h after bad commands", device, word_before, word_after));
  check_status();
  read_counters();

  // the next good command is emulated
  begin
    logic [15:0] ox_id;
    ox_id = next_ox(1);
    send(1, fcsb_frame(1, device, IU_COMMAND, 8'h01, FLAG_CC, ox_id, 16'h0));
    expect_local(1, ox_id, STATUS_GOOD, 8'h00, "the good command after the bad ones");
    run_chain(1, device, 3, 4);
  end

  // the same fault on both ports at once, while the counters are being read
  fork
    begin
      for (int round = 0; round < 3; round++) begin
        foreach (cuts[i]) begin
          int count;
          count = 8 + 3 * i;
          aligned_pair(faulty(0, plain_frame(0, count, next_ox(0)), cuts[i]), faulty(1, plain_frame(1, count, next_ox(1)), cuts[i]),
                       0);
          #((40 + 7 * round) * fc_period);
        end
        aligned_pair(faulty(0, plain_frame(0, 30, next_ox(0)), FAULT_CRC), faulty(1, plain_frame(1, 30, next_ox(1)), FAULT_CRC), 0);
        #(50 * fc_period);
      end
      stop_streams = 1;
    end
    begin
      logic [31:0] value;
      logic [31:0] last[2];
      last = '{0, 0};
      while (!stop_streams) begin
        for (int i = 0; i < 2; i++) begin
          regs.read(REG_COUNTER_BASE + 4 * (COUNTER_RX_BAD_CRC + i), value);
          if (value < last[i]) board.error($sformatf("counter %s fell from %0d to %0d", counter_name(COUNTER_RX_BAD_CRC + i),
                                                     last[i], value));
          last[i] = value;
        end
      end
    end
  join
  stop_streams = 0;
  quiesce();
  read_counters();

  // faults in plain frames, and a frame cut by the next SOF
  foreach (cuts[i]) send(0, faulty(0, plain_frame(0, 4 + $urandom() % 100, next_ox(0)), cuts[i]));
  send(1, faulty(1, plain_frame(1, 200, next_ox(1)), FAULT_CUT_SOF));
  send(1, plain_frame(1, 12, next_ox(1)));
  send(0, faulty(0, plain_frame(0, 80, next_ox(0)), FAULT_CRC));
  quiesce();

  // a frame cut by R_RDY, then a link reset from the client to set the credit again
  send(0, faulty(0, plain_frame(0, 30, next_ox(0)), FAULT_CUT_RRDY));
  quiesce();
  client0.request_link_reset();
  #(200 * fc_period);
  wait_links();
  run_chain(0, device + 1, 2, 2);
  checkpoint();

  // line frames cut short, aborted, of unknown kind, and stale status
  begin
    line_frame frame;
    frame = forward_frame(0, 60);
    frame.cut_after = 5;
    line.send(frame);
    line.send(forward_frame(0, 10));
    frame = forward_frame(1, 30);
    frame.end_word = end_word(OS_EOFA, frame.body.size());
    line.send(frame);
    frame = forward_frame(1, 12);
    frame.wrap[63:60] = 4'h5;
    line.send(frame);
    frame = forward_frame(0, 12);
    frame.wrap[63:60] = KIND_EMULATED;
    line.send(frame);
    frame = line.far.status_frame(0, KIND_STATUS, 4'hF, 6'd31, fcsb_frame(0, 5, IU_COMMAND, 8'h01, FLAG_CC, 16'h7777, 16'h0).body,
                                  STATUS_CHECK, 8'h11, 32'h0);
    line.send(frame);
    frame = line.far.status_frame(1, KIND_STATUS, 4'h0, 6'd0, fcsb_frame(1, 6, IU_COMMAND, 8'h01, FLAG_CC, 16'h7778, 16'h0).body,
                                  STATUS_GOOD, 8'h00, 32'h0);
    frame.end_word = end_word(OS_EOFA, frame.body.size());
    line.send(frame);
    line.send(forward_frame(1, 8));
  end
  checkpoint();

  // statuses that differ from an open exchange in port, epoch, OX_ID or tag are stale, and only the
  // exact one matches
  for (int port = 0; port < 2; port++) begin
    logic [15:0] ox_id;
    line_frame status;
    line_frame near;
    int devices[$];
    devices.push_back(960 + port);
    present_checks(port, devices);
    ox_id = next_ox(port);
    line.far.plan(port, ox_id, STATUS_CHECK, 8'h2C, 0, 1);
    send(port, fcsb_frame(port, 960 + port, IU_COMMAND, 8'h01, FLAG_CC, ox_id, 16'h0));
    expect_local(port, ox_id, STATUS_GOOD, 8'h00, "a command before the near-miss statuses");
    for (int wait_time = 0; wait_time < 4000 && line.far.held.size() == 0; wait_time += 10) #(10);
    status = line.far.take_held(ox_id);
    if (status == null) begin
      board.error("the far end received no kind-1 frame for the near-miss statuses");
      continue;
    end
    for (int miss = 0; miss < 4; miss++) begin
      near = new;
      near.port = miss == 0 ? 1 - port : port;
      near.wrap = status.wrap;
      near.body = status.body;
      near.end_word = status.end_word;
      if (miss == 1) near.wrap[59:56] = status.wrap[59:56] + 1;
      if (miss == 2) begin
        near.body[2][63:48] = ox_id ^ 16'h0100;
        near.body[5] = {32'h0, crc32(near.body, 5)};
      end
      if (miss == 3) near.wrap[55:50] = status.wrap[55:50] ^ 6'h01;
      line.send(near);
      #(300);
    end
    line.send(status);
    quiesce();
    check_status();
    read_counters();
    ox_id = next_ox(port);
    send(port, fcsb_frame(port, 960 + port, IU_COMMAND, 8'h01, FLAG_CC, ox_id, 16'h0));
    expect_local(port, ox_id, STATUS_CHECK, 8'h2C, "the command after the matching status");
  end
  checkpoint();

  // a full exchange table: the command after EXCH_DEPTH open exchanges is forwarded. The table is filled
  // twice with the ports swapped, so every tag is matched for both ports.
  begin
    int devices[$];
    logic [15:0] ox_id;
    for (int i = 0; i <= exchange_depth; i++) devices.push_back(900 + i);
    present_checks(0, devices);
    for (int first = 0; first < 2; first++) begin
      int last;
      line.far.hold_all = 1;
      foreach (devices[i]) begin
        int port;
        port = (i + first) % 2;
        ox_id = next_ox(port);
        send(port, fcsb_frame(port, devices[i], IU_COMMAND, 8'h01, FLAG_CC, ox_id, 16'h0));
        if (i < exchange_depth) expect_local(port, ox_id, STATUS_GOOD, 8'h00, "a command while the table has room");
      end
      #(2000);
      last = (exchange_depth + first) % 2;
      if (has_status(last, ox_id) && (last == 0 ? client0.status_local[ox_id] : client1.status_local[ox_id]))
        board.error($sformatf("the command after %0d open exchanges was answered locally", exchange_depth));
      quiesce();
      check_status();
      line.far.hold_all = 0;
      line.far.release_held();
      checkpoint();
    end
  end

  // frames sent without credit on both ports at once while the line is stalled, ahead of those waiting
  line.stall = 1;
  for (int i = 0; i < 4; i++) begin
    send(0, plain_frame(0, MAX_BODY, next_ox(0)));
    send(1, plain_frame(1, MAX_BODY, next_ox(1)));
  end
  #(8000);
  if (client0.credit != 0 || client1.credit != 0)
    board.error($sformatf("clients still hold %0d and %0d credits with the line stalled", client0.credit, client1.credit));
  else begin
    client_frame frame[2];
    realtime start;
    start = $realtime + 4 * fc_period;
    for (int port = 0; port < 2; port++) begin
      frame[port] = plain_frame(port, 20, next_ox(port));
      frame[port].port = port;
      frame[port].overrun = 1;
      frame[port].not_before = start;
    end
    client0.queue.push_front(frame[0]);
    client1.queue.push_front(frame[1]);
  end
  #(2000);
  line.stall = 0;
  checkpoint();

  // line frames cut short on both ports at once
  for (int round = 0; round < 4; round++) begin
    for (int port = 0; port < 2; port++) begin
      line_frame frame;
      frame = forward_frame(port, 40);
      frame.cut_after = 2 + round;
      line.send(frame);
      line.send(forward_frame(port, 8));
    end
    #(400);
  end
endtask

// RESPONSE LATENCY BEHIND FORWARDED TRAFFIC
// One maximum frame at a time goes to the port. A command starts one client cycle after its SOF, or so
// that its EOF comes 0 to 9 client cycles (up to 22 core cycles) before the command's header. The
// second round keeps the line busy, so another forwarded frame follows at once.
task automatic latency_sweep(int port, int first_device);
  int devices[$];
  for (int device = first_device; device < first_device + 4; device++) devices.push_back(device);
  present_checks(port, devices);
  for (int round = 0; round < 2; round++) begin
    for (int step = -1; step <= 9; step++) begin
      client_frame command;
      logic [15:0] ox_id;
      ox_id = next_ox(port);
      command = fcsb_frame(port, first_device + (step + 1) % 4, IU_COMMAND, 8'h01, FLAG_CC, ox_id, step);
      touch(command.device);
      if (port == 0) client0.arm(command, 0, step < 0 ? 0 : MAX_BODY - 1 + step);
      else client1.arm(command, 0, step < 0 ? 0 : MAX_BODY - 1 + step);
      line.send(forward_frame(port, MAX_BODY));
      if (round == 1) line.send(forward_frame(port, MAX_BODY));
      wait_status(port, ox_id);
      wait_idle();
      #((40 + 7 * step) * fc_period);
    end
  end
endtask

// Short frames sent one at a time must each come out within a bound, so that no word waits for the next frame.
task automatic isolated_frames();
  realtime limit;
  limit = 300 * core_period + 60 * fc_period;
  for (int count = 4; count <= 24; count++) begin
    for (int port = 0; port < 2; port++) begin
      realtime started;
      if (count % 3 == 0) send(port, fcsb_frame(port, 600 + count, IU_DATA, 8'h01, 8'h00, next_ox(port), 16'h0, count - 6 > 0 ? count - 6 : 0));
      else send(port, plain_frame(port, count, next_ox(port)));
      line.send(forward_frame(port, count));
      started = $realtime;
      while ((!client_idle(port) || board.expect_line[port].size() > 0 || board.expect_client[port].size() > 0) &&
             $realtime - started < 4 * limit) #(fc_period);
      if (board.expect_line[port].size() > 0 || board.expect_client[port].size() > 0)
        board.error($sformatf("a %0d-word frame on port %0d did not come out within %0.0f ns", count, port, 4 * limit));
      #(100);
    end
  end
endtask

task automatic test_latency();
  configure(2'b11, 16'd2);
  line.far.status_delay_low = 200;
  line.far.status_delay_high = 800;
  isolated_frames();
  latency_sweep(0, 300);
  wait_idle();
  latency_sweep(1, 320);
endtask

task automatic test_gfc16();
  realtime deadline;
  logic [63:0] word;
  configure(2'b11, 16'd32);
  line.far.check_percent = 20;
  line.far.echo = 1;
  latency_sweep(0, 340);
  wait_idle();
  latency_sweep(1, 360);
  wait_idle();
  deadline = $realtime + 20000;
  chain_mix(deadline, 400, 2);
  checkpoint();

  // LINE RESET
  // A device read asked for during the sweep that follows the reset must return the swept word. At this core
  // rate the sweep outlasts the accesses that select the device and poll DEV_SEL, so a read that ended early
  // would return the word read before.
  line_rst_n = 0;
  line.in_reset = 1;
  line.design_reset = 1;
  line.framer_reset();
  board.domain_reset(0);
  #(100);
  @(negedge line_clk);
  line_rst_n = 1;
  line.in_reset = 0;
  board.advance_epoch();
  regs.read_device(400, word);
  board.check_device(400, word);
  #(200);
  line.design_reset = 0;
  fork
    run_chain(0, 400, 2, 2);
    run_chain(1, 401, 2, 2);
  join
  checkpoint();

  // PLL 2 STOPS
  // ck_b stops while it drives the core, so naming ck_a leaves the mux on the stopped clock. The core reset
  // that follows must restart the mux on ck_a, and traffic resumes at that core rate.
  ck_b_running = 0;
  #(20 * ck_b_period);
  ck_sel = 0;
  #(20 * ck_b_period);
  #(3.7);
  core_rst_n = 0;
  line.design_reset = 1;
  board.core_reset();
  client0.drop_link();
  client1.drop_link();
  line.abandon();
  #(80);
  core_rst_n = 1;
  board.advance_epoch();
  core_period = ck_a_period;
  board.core_period = ck_a_period;

  // a line reset inside the core sweep has its own sweep after it, which leaves the status-lost sense
  #(50);
  line_rst_n = 0;
  line.in_reset = 1;
  line.framer_reset();
  board.domain_reset(0);
  #(40);
  line_rst_n = 1;
  line.in_reset = 0;
  board.advance_epoch();
  wait_links();
  line.design_reset = 0;
  fork
    run_chain(0, 404, 3, 2);
    run_chain(1, 405, 3, 2);
  join
endtask

// STALLS
task automatic test_stall();
  realtime deadline;
  longint words;
  realtime span;
  int flowing;
  int stalled;
  configure(2'b11, 16'd16);
  line.far.echo = 1;

  // ln_tx_ready low for 10 us in mid-traffic
  deadline = $realtime + 20000;
  fork
    client_stream(0, deadline, 120, 20);
    client_stream(1, deadline, MAX_BODY);
    line_trickle(0, deadline, 40, 500);
    line_trickle(1, deadline, 40, 700);
    run_chain(0, 600, 4, 8);
    run_chain(1, 601, 4, 8);
    begin
      longint offered;
      #(4000);
      line.stall = 1;
      offered = line.offered_unready;
      #(10000);
      line.stall = 0;
      if (line.offered_unready == offered) board.error("ln_tx_valid never rose while ln_tx_ready was held low");
    end
  join
  checkpoint();

  // with the line idle and stalled, a new frame must still raise ln_tx_valid
  begin
    longint raised;
    line.stall = 1;
    raised = line.raised_unready;
    send(0, plain_frame(0, 20, next_ox(0)));
    #(2000);
    if (line.raised_unready == raised) board.error("ln_tx_valid did not rise for a new frame while ln_tx_ready was low");
    line.stall = 0;
  end
  checkpoint();

  // port 0 held by its client while port 1 runs at full rate
  deadline = $realtime + 30000;
  fork
    line_stream(0, deadline, MAX_BODY);
    line_stream(1, deadline, MAX_BODY);
    begin
      #(3000);
      words = client1.received_body_words;
      span = $realtime;
      #(10000);
      flowing = per_kcycle(client1.received_body_words - words, $realtime - span);
      client0.withhold = 1;
      #(3000);
      words = client1.received_body_words;
      span = $realtime;
      #(10000);
      stalled = per_kcycle(client1.received_body_words - words, $realtime - span);
      client0.withhold = 0;
      $display("FIGURE port1_tx_words_per_kcycle_flowing %0d", flowing);
      $display("FIGURE port1_tx_words_per_kcycle_port0_stalled %0d", stalled);
      if (stalled < flowing * 95 / 100)
        board.error($sformatf("port 1 carried %0d words per kcycle with port 0 stalled, against %0d", stalled, flowing));
    end
  join
endtask

// DOMAIN RESETS
task automatic hold_status_and_chain(int port, int device, int length);
  line.far.hold_all = 1;
  run_chain(port, device, length, 4);
endtask

task automatic test_resets();
  int devices[$];
  logic [31:0] value;
  client_frame frame;
  client_frame other;
  realtime released;
  configure(2'b11, 16'd8);
  devices = '{700, 701, 702, 703, 704, 705};
  present_checks(0, devices);

  // CORE RESET with ln_tx_ready low in mid-chain
  line.stall = 1;
  fork
    run_chain(0, 700, 3, 6, 0, 1);
    run_chain(1, 701, 3, 6, 0, 1);
  join
  #(board.answer_wait() + 100);
  board.tick(1);
  #(13.7);
  core_rst_n = 0;
  line.design_reset = 1;
  board.core_reset();
  client0.drop_link();
  client1.drop_link();
  line.abandon();
  #(60);
  line.stall = 0;
  @(posedge reg_clk);
  #(reg_period / 2 - 1);
  core_rst_n = 1;
  released = $realtime;
  board.advance_epoch();
  fork
    regs.expect_read(REG_ID, ID_VALUE, " in the first cycle after the core reset");
    begin
      frame = fcsb_frame(0, 700, IU_COMMAND, 8'h01, FLAG_CC, next_ox(0), 16'h0);
      frame.at_link_up = 1;
      send(0, plain_frame(0, 8, next_ox(0)));
      client0.queue[0].before_link = 1;
      send(0, frame);
      send(1, plain_frame(1, 8, next_ox(1)));
      client1.queue[0].before_link = 1;
      client1.rrdy_link_up = 1;
      other = fcsb_frame(1, 701, IU_COMMAND, 8'h01, FLAG_CC, next_ox(1), 16'h0);
      other.at_link_up = 1;
      send(1, other);
    end
  join
  line.design_reset = 0;
  wait_links();
  check_sweep_time(released);
  expect_local(0, frame.ox_id, STATUS_CHECK, SENSE_RESET, "the first command after the core reset");
  expect_local(1, other.ox_id, STATUS_CHECK, SENSE_RESET, "the first command after the core reset");
  client1.rrdy_link_up = 0;
  checkpoint();

  // LINE RESET with exchanges open and statuses outstanding
  hold_status_and_chain(0, 702, 3);
  hold_status_and_chain(1, 703, 2);
  wait_idle();
  quiesce();
  line.stall = 1;
  for (int i = 0; i < 3; i++) send(i % 2, fcsb_frame(i % 2, 702 + i % 2, IU_DATA, 8'h01, 8'h00, next_ox(i % 2), 16'h9, 30));
  #(board.answer_wait() + 200);
  #(17.1);
  line.stall = 0;
  line_rst_n = 0;
  line.in_reset = 1;
  line.design_reset = 1;
  line.framer_reset();
  board.domain_reset(0);
  #(30);
  frame = plain_frame(1, 10, next_ox(1));
  frame.dropped = 1;
  send(1, frame);
  regs.read(REG_STATUS, value);
  if (!value[1] || value[2]) board.error($sformatf("STATUS %08h during the line reset", value));
  line.send(forward_frame(0, 16));
  @(negedge line_clk);
  line_rst_n = 1;
  line.in_reset = 0;
  board.advance_epoch();

  // the sweep runs for 256 core cycles after the release: a frame that arrives then is dropped,
  // and STATUS shows the sweep
  frame = plain_frame(0, 6, next_ox(0));
  frame.dropped = 1;
  frame.not_before = $realtime + 8 * fc_period;
  send(0, frame);
  regs.read(REG_STATUS, value);
  if (!value[0]) board.error($sformatf("STATUS %08h does not show the sweep after the line reset", value));
  #(500);
  line.design_reset = 0;
  line.far.hold_all = 0;
  line.far.release_held();
  begin
    logic [15:0] ox_id;
    ox_id = next_ox(0);
    send(0, fcsb_frame(0, 702, IU_COMMAND, 8'h01, FLAG_CC, ox_id, 16'h0));
    expect_local(0, ox_id, STATUS_CHECK, SENSE_LOST, "the first command after the line reset");
  end
  run_chain(0, 702, 2, 2);
  run_chain(1, 703, 2, 2);
  checkpoint();

  // FC_CLK RESET with exchanges open
  hold_status_and_chain(0, 704, 2);
  hold_status_and_chain(1, 705, 3);
  wait_idle();
  quiesce();
  send(0, plain_frame(0, MAX_BODY, next_ox(0)));
  #(60 * fc_period);
  #(9.3);
  fc_rst_n = 0;
  line.design_reset = 1;
  board.domain_reset(1);
  client0.drop_link();
  client1.drop_link();
  line.abandon();
  frame = fcsb_frame(1, 705, IU_COMMAND, 8'h01, FLAG_CC, next_ox(1), 16'h0);
  frame.at_link_up = 1;
  send(1, frame);
  other = plain_frame(0, 12, next_ox(0));
  other.at_link_up = 1;
  send(0, other);
  regs.read(REG_STATUS, value);
  if (value[1] || !value[2] || value[4:3] != 2'b00) board.error($sformatf("STATUS %08h during the fc_clk reset", value));
  fc_rst_n = 1;
  board.advance_epoch();
  #(200);
  line.design_reset = 0;
  wait_links();
  expect_local(1, frame.ox_id, STATUS_CHECK, SENSE_LOST, "the first command after the fc_clk reset");
  line.far.hold_all = 0;
  line.far.release_held();
  run_chain(0, 704, 2, 2);
  checkpoint();

  // configuration is kept through the core, line and fc_clk resets
  regs.read(REG_CONFIG, value);
  if (value[1:0] != 2'b11 || value[31:16] != 16'd8) board.error($sformatf("CONFIG reads %08h after the domain resets", value));

  // quiet line resets take the epoch through values with every bit set, with frames from both
  // clients dropped at once in each reset and emulated commands after it
  for (int round = 0; round < 3; round++) begin
    client_frame dropped_frame[2];
    quiesce();
    #(11.3 + round);
    line_rst_n = 0;
    line.in_reset = 1;
    line.design_reset = 1;
    line.framer_reset();
    board.domain_reset(0);
    for (int port = 0; port < 2; port++) begin
      dropped_frame[port] = plain_frame(port, 12, next_ox(port));
      dropped_frame[port].dropped = 1;
      dropped_frame[port].not_before = $realtime + 6 * fc_period;
      send(port, dropped_frame[port]);
    end
    #(80);
    line_rst_n = 1;
    line.in_reset = 0;
    board.advance_epoch();
    #(500);
    line.design_reset = 0;
    // In alternate rounds the chains carry no data, so commands also fall at odd places in a port's frames.
    fork
      run_chain(0, 720 + round, 3, round % 2 == 0 ? 0 : 2);
      run_chain(1, 730 + round, 3, round % 2 == 1 ? 0 : 2);
    join
  end
  checkpoint();

  // REGISTER PORT RESET: configuration returns to its reset values and traffic continues. A read
  // that starts during the reset is acknowledged only after it, in the first cycle of the port.
  regs.write(REG_TX_CREDIT, 32'h0000_0305);
  configure(2'b11, 16'd100);
  #(7.7);
  reg_rst_n = 0;
  regs.in_reset = 1;
  fork
    regs.expect_read(REG_CONFIG, CONFIG_RESET, " started during the register reset");
    begin
      #(60);
      @(posedge reg_clk);
      #(reg_period / 2 - 1);
      reg_rst_n = 1;
      regs.in_reset = 0;
      board.set_emulate(2'b00);
      board.pace_window = 16'h0400;
    end
  join
  regs.expect_read(REG_CONFIG, CONFIG_RESET, " after the register reset");
  regs.expect_read(REG_TX_CREDIT, TX_CREDIT_RESET, " after the register reset");
  run_chain(0, 702, 3, 2);
  run_chain(1, 703, 3, 2);
  checkpoint();

  // all four resets together clear the epoch, which then takes its power-up value again
  #(5.9);
  core_rst_n = 0;
  fc_rst_n = 0;
  line_rst_n = 0;
  reg_rst_n = 0;
  regs.in_reset = 1;
  line.in_reset = 1;
  line.design_reset = 1;
  board.core_reset();
  client0.drop_link();
  client1.drop_link();
  line.framer_reset();
  #(100);
  core_rst_n = 1;
  fc_rst_n = 1;
  line_rst_n = 1;
  reg_rst_n = 1;
  regs.in_reset = 0;
  line.in_reset = 0;
  board.set_emulate(2'b00);
  board.pace_window = 16'h0400;
  wait_links();
  line.design_reset = 0;
  regs.read(REG_STATUS, value);
  if (value[19:16] != power_up_epoch)
    board.error($sformatf("epoch %0d after all four resets together, %0d after power-up", value[19:16], power_up_epoch));
  board.set_epoch(value[19:16]);
  run_chain(1, 705, 2, 2);
  checkpoint();

  // a line reset just behind an emulated write
  case_answer_after_line_reset();
endtask

// REGISTER PORT
task automatic test_registers();
  logic [31:0] value;
  client_frame frames[$];
  realtime clear_start;
  realtime clear_end;
  int low;
  int high;

  // reset values and read-only registers
  regs.expect_read(REG_ID, ID_VALUE);
  regs.expect_read(REG_CONFIG, CONFIG_RESET);
  regs.expect_read(REG_TX_CREDIT, TX_CREDIT_RESET);
  regs.expect_read(REG_DEV_SEL, 32'h0);
  regs.expect_read(REG_DEV_WORD_LO, 32'h0);
  regs.expect_read(REG_DEV_WORD_HI, 32'h0);
  read_counters();
  regs.write(REG_ID, 32'h1234_5678);
  regs.expect_read(REG_ID, ID_VALUE, " after a write");
  regs.write(REG_STATUS, 32'hFFFF_FFFF);
  check_status();
  regs.write(REG_COUNTER_BASE + 4 * COUNTER_RX_DROPPED, 32'h55);
  regs.write(REG_DEV_WORD_LO, 32'hFFFF_FFFF);
  regs.write(REG_DEV_WORD_HI, 32'hFFFF_FFFF);
  regs.expect_read(REG_DEV_WORD_LO, 32'h0, " after a write");
  regs.expect_read(REG_DEV_WORD_HI, 32'h0, " after a write");
  read_counters();

  // read and write registers
  regs.write(REG_CONFIG, 32'hA5A5_0003);
  regs.read(REG_CONFIG, value);
  if ((value & 32'hFFFF_00FF) != 32'hA5A5_0003) board.error($sformatf("CONFIG reads %08h after writing A5A50003", value));
  regs.write(REG_CONFIG, 32'h5A5A_0000);
  regs.read(REG_CONFIG, value);
  if ((value & 32'hFFFF_00FF) != 32'h5A5A_0000) board.error($sformatf("CONFIG reads %08h after writing 5A5A0000", value));
  regs.write(REG_TX_CREDIT, 32'hFFFF_A55A);
  regs.read(REG_TX_CREDIT, value);
  if (value[15:0] != 16'hA55A) board.error($sformatf("TX_CREDIT reads %08h after writing FFFFA55A", value));
  regs.write(REG_TX_CREDIT, TX_CREDIT_RESET);
  configure(2'b11, 16'd16);

  // unused addresses read zero and ignore writes
  for (int address = 12'h020; address < 12'h040; address += 4) begin
    regs.write(address, 32'hFFFF_FFFF);
    regs.expect_read(address, 32'h0, " (unused)");
  end
  for (int i = 0; i < 8; i++) begin
    logic [11:0] address;
    address = 12'h080 + 4 * ($urandom() % 992);
    regs.write(address, 32'hDEAD_BEEF);
    regs.expect_read(address, 32'h0, " (unused)");
  end
  regs.read(REG_CONFIG, value);
  if (value[1:0] != 2'b11 || value[31:16] != 16'd16) board.error($sformatf("CONFIG reads %08h after unused writes", value));

  // counters count and clear one at a time
  begin
    int devices[$];
    devices = '{800, 801, 802, 803};
    present_checks(0, devices[0:1]);
    present_checks(1, devices[2:3]);
    run_chain(0, 800, 3, 4);
    run_chain(1, 802, 3, 4);
    send(0, faulty(0, plain_frame(0, 20, next_ox(0)), FAULT_CRC));
    send(1, faulty(1, plain_frame(1, 20, next_ox(1)), FAULT_CUT_IDLE));
    line.send(forward_frame(0, 12));
  end
  checkpoint();
  for (int index = 0; index < COUNTERS; index++) begin
    clear_counters(16'h1 << index);
    read_counters();
  end

  // a clear in the same cycle as an update leaves zero, so the count after a clear
  // lies between the frames that ended after it and those that ended shortly before it
  fork
    begin
      for (int i = 0; i < 120; i++) begin
        client_frame frame;
        frame = plain_frame(0, 4, next_ox(0));
        frames.push_back(frame);
        send(0, frame);
        #(4 * fc_period);
      end
    end
    begin
      #(300);
      regs.release_delay = 20;
      for (int i = 0; i < 6; i++) begin
        #(37 + 13 * i);
        clear_start = $realtime;
        regs.write(REG_COUNTER_CLEAR, 16'h1 << COUNTER_RX_FRAMES_0);
        clear_end = regs.ack_time;
      end
      regs.release_delay = 0;
    end
  join
  quiesce();
  low = 0;
  high = 0;
  foreach (frames[i]) begin
    if (frames[i].eof_time > clear_end) low++;
    if (frames[i].eof_time > clear_start - 30 * core_period - 6 * fc_period) high++;
  end
  board.counter_low[COUNTER_RX_FRAMES_0] = low;
  board.counter_high[COUNTER_RX_FRAMES_0] = high;
  read_counters();

  // device words through DEV_SEL, including devices never used
  begin
    int devices[$];
    devices = '{0, 1, 511, 512, 1023, 800, 802};
    check_devices(devices);
  end

  // TX_CREDIT is loaded when a client's link reset ends: with credits of two and three, the design
  // sends that many frames on each port and waits
  regs.write(REG_TX_CREDIT, 32'h0000_0302);
  board.tx_credit[0] = 2;
  board.tx_credit[1] = 3;
  client0.withhold = 1;
  client1.withhold = 1;
  client0.request_link_reset();
  client1.request_link_reset();
  #(100 * fc_period);
  for (int i = 0; i < 5; i++) begin
    line.send(forward_frame(0, 16));
    line.send(forward_frame(1, 12));
  end
  #(4000);
  if (client0.view != 0) board.error($sformatf("the design kept %0d credits on port 0", client0.view));
  if (client1.view != 0) board.error($sformatf("the design kept %0d credits on port 1", client1.view));
  client0.withhold = 0;
  client1.withhold = 0;
  quiesce();
  regs.write(REG_TX_CREDIT, TX_CREDIT_RESET);
  board.tx_credit[0] = 8;
  board.tx_credit[1] = 8;
  client0.request_link_reset();
  client1.request_link_reset();
  #(100 * fc_period);
  checkpoint();

  // a link reset from the client while the design is sending it a frame: the frame ends first. In the
  // second round the client sends only four LR words, which the design must still answer after the frame.
  for (int step = 0; step < 4; step++) begin
    int port;
    port = step % 2;
    client0.lr_words = step < 2 ? 0 : 4;
    client1.lr_words = step < 2 ? 0 : 4;
    line.send(forward_frame(port, MAX_BODY));
    while (!(port == 0 ? client0.in_frame : client1.in_frame)) #(fc_period);
    #(40 * fc_period);
    if (port == 0) client0.request_link_reset();
    else client1.request_link_reset();
    #(400 * fc_period);
    if (!(port == 0 ? client0.link_up() : client1.link_up())) board.error($sformatf("client %0d link not up again", port));
  end
  client0.lr_words = 0;
  client1.lr_words = 0;
  checkpoint();

  // In scan capture every clock root follows scan_clk. A link reset from each client and a register read are
  // then carried out at the pace of scan_clk, while fc_clk and reg_clk run on.
  set_scan_mode(1);
  start_scan_clock();
  client0.request_link_reset();
  client1.request_link_reset();
  regs.expect_read(REG_ID, ID_VALUE, " in scan capture");
  for (int wait_time = 0; wait_time < 5000 && !(client0.link_up() && client1.link_up()); wait_time += 50) #(50);
  if (!client0.link_up() || !client1.link_up())
    board.error($sformatf("client links not up again in scan capture (port 0 %0d, port 1 %0d)", client0.link_up(),
                          client1.link_up()));
  #(200);
  stop_scan_clock();
  set_scan_mode(0);
  line.send(forward_frame(0, 20));
  line.send(forward_frame(1, 20));
  checkpoint();

  // a core reset while an access is acknowledged, or before it is taken
  case_core_reset_access();
endtask

// SCAN CAPTURE
bit scan_running;

// scan_mode changes only while scan_clk and every functional clock that it replaces are low, so no root
// takes an extra edge
task automatic set_scan_mode(bit on);
  forever begin
    @(negedge fc_clk);
    #(0.01);
    if (!line_clk && !reg_clk && !scan_clk && !fc_clk) break;
  end
  scan_mode = on;
endtask

// 100 MHz, rising 2.5 ns after reg_clk falls, which keeps its rising edges off every edge of fc_clk,
// line_clk and reg_clk at the bench's rates
task automatic start_scan_clock();
  scan_running = 1;
  @(negedge reg_clk);
  #(2.5);
  fork
    while (scan_running) begin
      scan_clk = 1;
      #(5);
      scan_clk = 0;
      #(5);
    end
  join_none
endtask

task automatic stop_scan_clock();
  scan_running = 0;
  wait (scan_clk == 0);
  #(5);
endtask

// RANDOM MIX
// line frames that the design must count and drop, or end early on the client side
task automatic line_error(int port);
  line_frame frame;
  case ($urandom() % 4)
    0: begin
      frame = forward_frame(port, 20 + $urandom() % 60);
      frame.cut_after = 2 + $urandom() % 4;
      line.send(frame);
      line.send(forward_frame(port, 6 + $urandom() % 10));
    end
    1: begin
      frame = forward_frame(port, 6 + $urandom() % 40);
      frame.end_word = end_word(OS_EOFA, frame.body.size());
      line.send(frame);
    end
    2: begin
      frame = forward_frame(port, 6 + $urandom() % 20);
      frame.wrap[63:60] = 4'h4 + $urandom() % 4;
      line.send(frame);
    end
    default: begin
      frame = line.far.status_frame(port, KIND_STATUS, $urandom(), $urandom(),
                                    fcsb_frame(port, $urandom() % 1024, IU_COMMAND, 8'h01, FLAG_CC, $urandom(), 16'h0).body,
                                    STATUS_CHECK, 8'h33, 32'h0);
      line.send(frame);
    end
  endcase
endtask

task automatic test_random();
  realtime deadline;
  configure($urandom() % 4, 4 + $urandom() % 60);
  line.skid = $urandom() % 5;
  line.ready_percent = 60 + $urandom() % 41;
  line.interleave = $urandom() % 2;
  line.far.check_percent = 10 + $urandom() % 30;
  line.far.echo = 1;
  client0.rrdy_delay = $urandom() % 20;
  client1.rrdy_delay = $urandom() % 20;
  client0.min_gap = 2 + $urandom() % 5;
  client0.junk = 1;
  client1.junk = $urandom() % 2;
  client1.odd_sets = 1;
  regs.release_delay = $urandom() % 4;
  deadline = $realtime + 40000;
  fork
    chain_mix(deadline, 100 + 64 * ($urandom() % 8), 2);
    begin
      while ($realtime < deadline) begin
        int port;
        #(500 + $urandom() % 2500);
        port = $urandom() % 2;
        case ($urandom() % 6)
          0: begin
            fault_t fault;
            case ($urandom() % 5)
              0: fault = FAULT_CRC;
              1: fault = FAULT_EOFA;
              2: fault = FAULT_CUT_IDLE;
              3: fault = FAULT_CUT_UNKNOWN;
              default: fault = FAULT_CUT_VIOLATION;
            endcase
            send(port, faulty(port, plain_frame(port, 4 + $urandom() % 60, next_ox(port)), fault));
          end
          1: line_error(port);
          2: begin
            int device;
            device = 980 + $urandom() % 8;
            aligned_pair(fcsb_frame(0, device, IU_COMMAND, 8'h01, FLAG_CC, next_ox(0), 16'h0),
                         fcsb_frame(1, device, ($urandom() & 1) ? IU_COMMAND : IU_DATA, 8'h01, FLAG_CC, next_ox(1), 16'h0),
                         int'($urandom() % 7) - 3);
          end
          3: begin
            line.stall = 1;
            #(1000 + $urandom() % 2000);
            line.stall = 0;
          end
          4: line.ready_percent = 50 + $urandom() % 51;
          default: for (int i = 0; i < 2 + $urandom() % 2; i++)
            send(port, fcsb_frame(port, 990 + 2 * i + port, IU_COMMAND, 8'h01, FLAG_CC, next_ox(port), i));
        endcase
      end
    end
  join
  line.ready_percent = 100;
endtask
