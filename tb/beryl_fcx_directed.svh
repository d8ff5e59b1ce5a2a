// CASE BOOKKEEPING
string case_name;
int case_first_error;
int cases_failed;

task automatic case_begin(string name);
  case_name = name;
  case_first_error = board.errors;
endtask

task automatic case_end();
  int found;
  found = board.errors - case_first_error;
  if (found == 0) $display("case %s: pass", case_name);
  else begin
    $display("case %s: FAIL (%0d errors)", case_name, found);
    cases_failed++;
  end
endtask

function automatic void case_error(string text);
  board.error($sformatf("%s: %s", case_name, text));
endfunction

// Words for messages pass through string arguments, so that neither simulator pads the shorter one.
function automatic string pick(bit choice, string chosen, string other);
  return choice ? chosen : other;
endfunction

// CLOCK EDGES
realtime fc_rise_time;
realtime fc_fall_time;
realtime line_fall_time;

always @(posedge fc_clk) fc_rise_time = $realtime;
always @(negedge line_clk) line_fall_time = $realtime;

// first edge of a clock at or after a time, from its latest edge
function automatic realtime edge_after(realtime latest, realtime period, realtime moment);
  return latest + $ceil((moment - latest - 0.001) / period) * period;
endfunction

// CLIENT TRANSMIT WATCH
// Every frame that the design starts on a client port, and every status IU among them, by port and OX_ID.
int watch_frames[2];
bit watch_in_frame[2];
realtime watch_start[2];
realtime watch_end[2];
logic [63:0] watch_body[2][$];
int answer_count[int];
logic [15:0] answer_bytes[int];
bit answer_local[int];
realtime answer_start[int];
realtime sent_start[2][$];       // SOF launch of the latest frames sent on each port
bit sent_local[2][$];            // that frame was a local answer

function automatic void watch_word(int port, logic [7:0] ctrl, logic [63:0] data);
  if ($isunknown({ctrl, data})) return;
  if (ctrl == 8'h00) begin
    if (watch_in_frame[port]) watch_body[port].push_back(data);
    return;
  end
  if (!is_os(ctrl, data)) return;
  case (data[55:48])
    OS_SOF: begin
      watch_in_frame[port] = 1;
      watch_body[port].delete();
      watch_frames[port]++;
      watch_start[port] = fc_rise_time;
      sent_start[port].push_back(fc_rise_time);
      sent_local[port].push_back(0);
      if (sent_start[port].size() > 64) begin
        void'(sent_start[port].pop_front());
        void'(sent_local[port].pop_front());
      end
    end
    OS_EOFN, OS_EOFT, OS_EOFA: begin
      if (watch_in_frame[port] && watch_body[port].size() >= 6 && watch_body[port][1][63:56] == TYPE_FCSB &&
          watch_body[port][3][39:32] == IU_STATUS) begin
        int key;
        key = port * 65536 + watch_body[port][2][63:48];
        answer_count[key] = answer_count.exists(key) ? answer_count[key] + 1 : 1;
        answer_bytes[key] = watch_body[port][4][63:48];
        answer_local[key] = watch_body[port][2][31:0] == 32'h0;
        answer_start[key] = watch_start[port];
        if (answer_local[key]) sent_local[port][sent_local[port].size() - 1] = 1;
      end
      watch_in_frame[port] = 0;
      watch_end[port] = fc_rise_time;
    end
    default: watch_in_frame[port] = 0;
  endcase
endfunction

always @(negedge fc_clk) begin
  fc_fall_time = $realtime;
  watch_word(0, cl0_tx_ctrl, cl0_tx_data);
  watch_word(1, cl1_tx_ctrl, cl1_tx_data);
end

function automatic int answers_for(int port, logic [15:0] ox_id);
  return answer_count.exists(port * 65536 + ox_id) ? answer_count[port * 65536 + ox_id] : 0;
endfunction

function automatic logic [15:0] answer_of(int port, logic [15:0] ox_id);
  return answer_count.exists(port * 65536 + ox_id) ? answer_bytes[port * 65536 + ox_id] : 16'h0;
endfunction

function automatic bit local_of(int port, logic [15:0] ox_id);
  return answer_count.exists(port * 65536 + ox_id) && answer_local[port * 65536 + ox_id];
endfunction

// the wrap word of a command as the far end took it
function automatic bit wrap_seen(int port, logic [15:0] ox_id);
  return line.far.command_wrap.exists(port * 65536 + ox_id);
endfunction

function automatic logic [63:0] wrap_of(int port, logic [15:0] ox_id);
  return wrap_seen(port, ox_id) ? line.far.command_wrap[port * 65536 + ox_id] : 64'h0;
endfunction

// HELPERS
task automatic take_status(logic [15:0] ox_id, output line_frame status);
  status = null;
  for (int waited = 0; waited < 4000; waited += 10) begin
    status = line.far.take_held(ox_id);
    if (status != null) return;
    #(10);
  end
  case_error($sformatf("the far end never received the emulated command %04h", ox_id));
endtask

task automatic wait_sent(client_frame frame, realtime limit = 5000);
  realtime started;
  started = $realtime;
  while (frame.eof_time == 0 && $realtime - started < limit) #(fc_period);
  if (frame.eof_time == 0) case_error($sformatf("%s was never sent", frame.describe()));
endtask

task automatic wait_line_sent(line_frame frame, realtime limit = 5000);
  realtime started;
  started = $realtime;
  while (frame.last_time == 0 && $realtime - started < limit) #(line_period);
  if (frame.last_time == 0) case_error("a line frame was never sent to the design");
endtask

task automatic read_counter(int index, output logic [31:0] value);
  regs.read(REG_COUNTER_BASE + 4 * index, value);
endtask

// device word fields against what the case expects; a negative count is not checked
task automatic expect_word(int device, logic held, logic [7:0] sense, int iu_count, int open, string what,
                           output logic [63:0] word);
  bit wrong;
  regs.read_device(device, word);
  wrong = word[63] !== held || (held && word[62:55] !== sense);
  if (iu_count >= 0 && word[28:13] !== iu_count[15:0]) wrong = 1;
  if (open >= 0 && word[12:7] !== open[5:0]) wrong = 1;
  if (wrong)
    case_error($sformatf("%s: DEV_SEL word of device %03h is %016h (held %0d sense %02h iu_count %0d open_exch %0d), expected held %0d%s%s%s",
                         what, device, word, word[63], word[62:55], word[28:13], word[12:7], held,
                         held ? $sformatf(" sense %02h", sense) : "", iu_count >= 0 ? $sformatf(" iu_count %0d", iu_count) : "",
                         open >= 0 ? $sformatf(" open_exch %0d", open) : ""));
endtask

task automatic expect_counter_step(int index, logic [31:0] earlier, int step, string what);
  logic [31:0] value;
  read_counter(index, value);
  if (value != earlier + step)
    case_error($sformatf("%s: %s rose from %0d to %0d, expected a rise of %0d", what, counter_name(index), earlier, value, step));
endtask

task automatic wait_quiet_status(realtime limit = 5000);
  logic [31:0] value;
  realtime started;
  started = $realtime;
  do begin
    regs.read(REG_STATUS, value);
  end while (value[2:0] != 0 && $realtime - started < limit);
  if (value[2:0] != 0) case_error($sformatf("STATUS %08h still shows a reset or sweep after %0.0f ns", value, limit));
endtask

// emulated write whose remote status the far end keeps back
task automatic open_exchange(int port, int device, logic [7:0] status, logic [7:0] sense, output logic [15:0] ox_id,
                             output line_frame held);
  ox_id = next_ox(port);
  line.far.plan(port, ox_id, status, sense, 0, 1);
  send(port, fcsb_frame(port, device, IU_COMMAND, 8'h01, FLAG_CC, ox_id, 16'h0));
  expect_local(port, ox_id, STATUS_GOOD, 8'h00, $sformatf("%s: the write that opens an exchange on device %03h", case_name, device));
  take_status(ox_id, held);
endtask

// one command that must be answered locally with the given status
task automatic local_command(int port, int device, logic [7:0] status, logic [7:0] sense, string what);
  logic [15:0] ox_id;
  ox_id = next_ox(port);
  send(port, fcsb_frame(port, device, IU_COMMAND, 8'h01, FLAG_CC, ox_id, 16'h0));
  expect_local(port, ox_id, status, sense, $sformatf("%s: %s", case_name, what));
endtask

// a command on an OX_ID that the host has used before, as a channel program does in one exchange
task automatic command_on(int port, int device, logic [15:0] ox_id, logic [7:0] status, logic [7:0] sense, string what);
  int seen;
  realtime started;
  seen = answers_for(port, ox_id);
  send(port, fcsb_frame(port, device, IU_COMMAND, 8'h01, FLAG_CC, ox_id, 16'h0));
  started = $realtime;
  while (answers_for(port, ox_id) == seen && $realtime - started < 20000) #(4 * fc_period);
  if (answers_for(port, ox_id) == seen) case_error($sformatf("%s: no status for OX_ID %04h", what, ox_id));
  else if (answer_of(port, ox_id) != {status, sense} || !local_of(port, ox_id))
    case_error($sformatf("%s: OX_ID %04h got %s status %02h sense %02h, expected a local answer %02h sense %02h", what, ox_id,
                         pick(local_of(port, ox_id), "local", "remote"), answer_of(port, ox_id) >> 8, answer_of(port, ox_id) & 16'hFF,
                         status, sense));
endtask

// RESETS
realtime core_released;

task automatic core_reset_pulse(realtime width = 60);
  core_rst_n = 0;
  line.design_reset = 1;
  board.core_reset();
  client0.drop_link();
  client1.drop_link();
  line.abandon();
  #(width);
  core_rst_n = 1;
  core_released = $realtime;
  board.advance_epoch();
  wait_links();
  line.design_reset = 0;
endtask

task automatic line_reset_pulse(realtime width = 40, bit on_edge = 1);
  line_rst_n = 0;
  line.in_reset = 1;
  line.design_reset = 1;
  line.framer_reset();
  board.domain_reset(0);
  #(width);
  if (on_edge) @(negedge line_clk);
  line_rst_n = 1;
  line.in_reset = 0;
  board.advance_epoch();
  wait_quiet_status();
  line.design_reset = 0;
endtask

// The clients take the word already launched before the reset, then see the link drop.
task automatic fc_reset_pulse();
  fc_rst_n = 0;
  line.design_reset = 1;
  board.domain_reset(1);
  line.abandon();
  @(negedge fc_clk);
  #(0.1);
  client0.drop_link();
  client1.drop_link();
  #(40);
  fc_rst_n = 1;
  board.advance_epoch();
  wait_links();
  line.design_reset = 0;
endtask

// CHECK DURING A LONG FRAME
task automatic long_frame_round(int device, bit good_crc, bit command_during, logic [7:0] sense);
  logic [15:0] ox_id;
  line_frame status;
  client_frame data;
  client_frame command;
  logic [63:0] earlier;
  logic [63:0] word;
  logic [31:0] checks;
  realtime start;
  string what;
  int counted;
  what = $sformatf("%s CRC, command %s the long frame", pick(good_crc, "good", "bad"), pick(command_during, "during", "after"));
  counted = good_crc ? 1 : 0;

  open_exchange(1, device, STATUS_CHECK, sense, ox_id, status);
  if (status == null) return;
  regs.read_device(device, earlier);
  read_counter(COUNTER_CHECKS_PRESENTED, checks);

  // long frame on port 0, the status once its header is in, a command on port 1
  start = $realtime + 20 * fc_period;
  data = fcsb_frame(0, device, IU_DATA, 8'h01, 8'h00, next_ox(0), 16'h1, MAX_BODY - 6);
  if (!good_crc) begin
    data.fault = FAULT_CRC;
    data.seal();
  end
  data.not_before = start;
  send(0, data);
  status.not_before = start + 40 * fc_period;
  line.send(status);
  if (command_during) begin
    command = fcsb_frame(1, device, IU_COMMAND, 8'h01, FLAG_CC, next_ox(1), 16'h2);
    command.not_before = start + 150 * fc_period;
    send(1, command);
  end
  wait_sent(data);
  #(board.answer_wait());
  if (status.last_time < data.sof_time + 8 * fc_period || status.last_time + board.status_settle() > data.eof_time)
    case_error($sformatf("%s: the status's last beat at %0.3f ns is not inside the long frame (%0.3f to %0.3f ns)", what,
                         status.last_time, data.sof_time, data.eof_time));

  if (command_during) begin
    if (command.eof_time < status.last_time + board.status_settle() || command.eof_time + board.answer_bound() > data.eof_time)
      case_error($sformatf("%s: the command's EOF at %0.3f ns is not between the status (%0.3f ns) and the long frame's EOF (%0.3f ns)",
                           what, command.eof_time, status.last_time, data.eof_time));
    expect_local(1, command.ox_id, STATUS_CHECK, sense, $sformatf("%s: %s", case_name, what));
  end
  else begin
    expect_word(device, 1, sense, earlier[28:13] + counted, earlier[12:7] - 1, {what, ", once the long frame has committed"}, word);
    command = fcsb_frame(1, device, IU_COMMAND, 8'h01, FLAG_CC, next_ox(1), 16'h2);
    send(1, command);
    expect_local(1, command.ox_id, STATUS_CHECK, sense, $sformatf("%s: %s", case_name, what));
  end

  expect_word(device, 0, sense, earlier[28:13] + counted + 1, earlier[12:7] - 1, {what, ", after the check"}, word);
  expect_counter_step(COUNTER_CHECKS_PRESENTED, checks, 1, what);
  if (answers_for(1, command.ox_id) != 1)
    case_error($sformatf("%s: the command got %0d statuses", what, answers_for(1, command.ox_id)));
  local_command(1, device, STATUS_GOOD, 8'h00, {what, ", the next command finds no check"});
  quiesce();
endtask

task automatic case_check_during_long_frame();
  int devices[$];
  case_begin("check_during_long_frame");
  devices = '{12'h1A0};
  present_checks(1, devices);
  long_frame_round(12'h1A0, 1, 1, 8'h51);
  long_frame_round(12'h1A0, 0, 1, 8'h52);
  long_frame_round(12'h1A0, 1, 0, 8'h53);
  long_frame_round(12'h1A0, 0, 0, 8'h54);
  checkpoint();
  case_end();
endtask

// HELD CHECK UNDER TRANSMIT LOAD
task automatic case_held_check_tx_busy();
  int devices[$];
  int device;
  logic [15:0] ox_id;
  logic [63:0] word;
  logic [63:0] earlier;
  logic [63:0] wrap;
  logic [31:0] checks;
  client_frame command;
  int frames;
  case_begin("held_check_tx_busy");
  device = 12'h1B1;
  devices = '{device};
  present_checks(0, devices);

  // the far end ends an emulated write with a unit check
  ox_id = next_ox(0);
  line.far.plan(0, ox_id, STATUS_CHECK, 8'h62, 50);
  send(0, fcsb_frame(0, device, IU_COMMAND, 8'h01, FLAG_CC, ox_id, 16'h0));
  expect_local(0, ox_id, STATUS_GOOD, 8'h00, "held_check_tx_busy: the write that the far end fails");
  quiesce();
  expect_word(device, 1, 8'h62, -1, 0, "after the failed write", earlier);
  read_counter(COUNTER_CHECKS_PRESENTED, checks);

  // the command arrives while a forwarded maximum frame is on the port
  frames = watch_frames[0];
  line.send(forward_frame(0, MAX_BODY));
  for (int waited = 0; waited < 2000 && !watch_in_frame[0]; waited++) #(fc_period);
  #(20 * fc_period);
  command = fcsb_frame(0, device, IU_COMMAND, 8'h01, FLAG_CC, next_ox(0), 16'h1);
  send(0, command);
  wait_status(0, command.ox_id);
  if (watch_frames[0] != frames + 2 || watch_end[0] < command.eof_time + board.answer_bound())
    case_error($sformatf("the command's EOF at %0.3f ns was not inside the forwarded frame (%0.3f to %0.3f ns)",
                         command.eof_time, watch_start[0], watch_end[0]));

  // kind 2 with the held sense, and the far end's check as the command's only status
  wrap = wrap_of(0, command.ox_id);
  if (!wrap_seen(0, command.ox_id) || wrap[63:60] != KIND_HELD || wrap[47:40] != 8'h62)
    case_error($sformatf("the command left on the line with wrap word %016h, expected kind 2 with sense 62", wrap));
  #(4 * board.answer_wait());
  if (answers_for(0, command.ox_id) != 1 || answer_of(0, command.ox_id) != {STATUS_CHECK, 8'h62} ||
      local_of(0, command.ox_id))
    case_error($sformatf("the host saw %0d statuses for the command, the last %04h %s; expected one remote 0E sense 62",
                         answers_for(0, command.ox_id), answer_of(0, command.ox_id),
                         pick(local_of(0, command.ox_id), "local", "remote")));
  expect_counter_step(COUNTER_CHECKS_PRESENTED, checks, 1, "the kind-2 command");
  expect_word(device, 0, 8'h62, earlier[28:13] + 1, 0, "after the kind-2 command", word);
  local_command(0, device, STATUS_GOOD, 8'h00, "the next command finds no check");
  checkpoint();
  case_end();
endtask

// DRAINED WRITE
// The command's SOF and the status's first beat are placed on clock edges so that the command's EOF
// comes about delta ns after the status's last beat at the ports.
task automatic aim_pair(client_frame command, line_frame status, realtime delta, output realtime achieved);
  realtime earliest;
  realtime best;
  realtime best_fc;
  realtime best_line;
  earliest = $realtime + 40;
  best = 1.0e9;
  for (int step = 0; step < 8; step++) begin
    realtime fc_edge;
    realtime wanted;
    realtime line_edge;
    realtime miss;
    fc_edge = edge_after(fc_fall_time, fc_period, earliest) + step * fc_period;
    wanted = fc_edge + (fc_period - high_phase(fc_period)) + command.body.size() * fc_period + fc_period - delta
             - (status.beats() - 1) * line_period - (line_period - high_phase(line_period));
    line_edge = edge_after(line_fall_time, line_period, wanted - line_period / 2);
    miss = line_edge > wanted ? line_edge - wanted : wanted - line_edge;
    if (line_edge > earliest && miss < best) begin
      best = miss;
      best_fc = fc_edge;
      best_line = line_edge;
    end
  end
  command.not_before = best_fc - 0.5;
  status.not_before = best_line - 0.5;
  achieved = best_fc + (fc_period - high_phase(fc_period)) + (command.body.size() + 1) * fc_period
             - (best_line + (status.beats() - 1) * line_period + (line_period - high_phase(line_period)));
endtask

// Device 0x010 presents its check on this command or, when the status came later, on the next one, and
// never on both or neither. The 0x014 IU is two words longer and ends on the same edge as the command,
// which in this design brings it to C0 one cycle after the command.
task automatic drained_round(realtime delta, bit third, int round, ref logic [31:0] checks, ref int counts[2],
                             ref int presented_by_first);
  logic [15:0] ox_id;
  line_frame status;
  client_frame command;
  client_frame other;
  client_frame follow;
  logic [63:0] word;
  logic [7:0] sense;
  realtime aimed;
  string what;
  bit by_first;
  sense = 8'h10 + round;

  open_exchange(0, 12'h010, STATUS_CHECK, sense, ox_id, status);
  if (status == null) return;
  counts[0]++;

  // status and command aimed at each other, and a same-bank IU on port 1
  command = fcsb_frame(0, 12'h010, IU_COMMAND, 8'h01, 8'h00, next_ox(0), 16'h1);
  aim_pair(command, status, delta, aimed);
  if (third) begin
    other = fcsb_frame(1, 12'h014, IU_DATA, 8'h01, 8'h00, next_ox(1), 16'h0, 2);
    other.not_before = command.not_before - 2 * fc_period;
    send(1, other);
    counts[1]++;
  end
  send(0, command);
  line.send(status);
  counts[0]++;
  what = $sformatf("command EOF %0.3f ns after the status%s", aimed, pick(third, ", with 0x014", ""));
  wait_status(0, command.ox_id);
  wait_line_sent(status);
  if (command.eof_time - status.last_time > aimed + 0.01 || command.eof_time - status.last_time < aimed - 0.01)
    case_error($sformatf("%s: the command's EOF came %0.3f ns after the status's last beat", what,
                         command.eof_time - status.last_time));

  // this command or the next
  by_first = answer_of(0, command.ox_id) == {STATUS_CHECK, sense} && local_of(0, command.ox_id);
  if (by_first) presented_by_first++;
  else begin
    follow = fcsb_frame(0, 12'h010, IU_COMMAND, 8'h01, 8'h00, next_ox(0), 16'h2);
    send(0, follow);
    expect_local(0, follow.ox_id, STATUS_CHECK, sense, $sformatf("drained_write: %s, the command after the one that did not present the check", what));
    counts[0]++;
  end
  board.note($sformatf("drained_write: %s, presented by the %s command", what, pick(by_first, "first", "next")));
  #(board.answer_wait());
  if (answers_for(0, command.ox_id) != 1)
    case_error($sformatf("%s: the command got %0d statuses", what, answers_for(0, command.ox_id)));
  expect_counter_step(COUNTER_CHECKS_PRESENTED, checks, 1, what);
  checks++;
  expect_word(12'h010, 0, sense, counts[0], 0, what, word);
  if (third) expect_word(12'h014, 0, 8'h00, counts[1], 0, what, word);
  quiesce();
endtask

task automatic case_drained_write();
  int devices[$];
  int counts[2];
  int first;
  int rounds;
  logic [63:0] word;
  logic [31:0] checks;
  case_begin("drained_write");
  devices = '{12'h010, 12'h014};
  present_checks(0, devices);
  quiesce();
  regs.read_device(12'h010, word);
  counts[0] = word[28:13];
  regs.read_device(12'h014, word);
  counts[1] = word[28:13];
  read_counter(COUNTER_CHECKS_PRESENTED, checks);

  // about 1 to 8 core cycles from the status's update to the command's verdict, and a few the other way
  first = 0;
  rounds = 0;
  for (int third = 0; third < 2; third++) begin
    for (int step = 0; step < 38 && board.errors - case_first_error < 10; step++) begin
      drained_round(step < 6 ? 0.5 * step : 2.75 + 0.25 * (step - 6), third, rounds, checks, counts, first);
      rounds++;
    end
  end
  board.note($sformatf("drained_write: %0d of %0d commands presented the check themselves", first, rounds));
  checkpoint();
  case_end();
endtask

// STALE STATUS AFTER RESETS
task automatic stale_round(int resets);
  logic [15:0] ox_id;
  line_frame first_status;
  line_frame second_status;
  logic [63:0] first_wrap;
  logic [63:0] second_wrap;
  logic [63:0] word;
  logic [31:0] value;
  logic [31:0] stale;
  logic [31:0] matched;
  logic [7:0] last_sense;
  int devices[$];
  string what;
  what = $sformatf("%0d resets", resets);

  quiesce();
  if (board.open_count() != 0) case_error($sformatf("%s: %0d exchanges open before W1", what, board.open_count()));
  devices = '{12'h004};
  present_checks(0, devices);

  // W1 takes tag 0 and its unit-check status stays at the far end. Every command to the device uses one
  // OX_ID, so only the tag and epoch tell the two statuses apart.
  ox_id = next_ox(0);
  line.far.plan(0, ox_id, STATUS_CHECK, 8'h77, 0, 1);
  command_on(0, 12'h004, ox_id, STATUS_GOOD, 8'h00, {what, ", W1"});
  take_status(ox_id, first_status);
  if (first_status == null) return;
  first_wrap = wrap_of(0, ox_id);
  if (!wrap_seen(0, ox_id) || first_wrap[63:60] != KIND_EMULATED || first_wrap[55:50] != 0)
    case_error($sformatf("%s: W1 left with wrap word %016h, expected kind 1 tag 0", what, first_wrap));

  // core, line and fc_clk resets in turn
  for (int reset = 0; reset < resets; reset++) begin
    case (reset % 3)
      0: core_reset_pulse();
      1: line_reset_pulse();
      default: fc_reset_pulse();
    endcase
    last_sense = reset % 3 == 0 ? SENSE_RESET : SENSE_LOST;
  end
  wait_quiet_status();

  // the reset check, then W2 on tag 0 in the new epoch
  command_on(0, 12'h004, ox_id, STATUS_CHECK, last_sense, {what, ", the first command after them"});
  line.far.plan(0, ox_id, STATUS_GOOD, 8'h00, 0, 1);
  command_on(0, 12'h004, ox_id, STATUS_GOOD, 8'h00, {what, ", W2"});
  take_status(ox_id, second_status);
  if (second_status == null) return;
  second_wrap = wrap_of(0, ox_id);
  if (!wrap_seen(0, ox_id) || second_wrap[63:60] != KIND_EMULATED || second_wrap[55:50] != 0 ||
      second_wrap[59:56] != 4'(first_wrap[59:56] + resets))
    case_error($sformatf("%s: W2 left with wrap word %016h, expected kind 1 tag 0 epoch %0d (W1 had %016h)", what,
                         second_wrap, 4'(first_wrap[59:56] + resets), first_wrap));

  // W1's status is stale
  read_counter(COUNTER_STALE_STATUS, stale);
  read_counter(COUNTER_STATUS_MATCHED, matched);
  line.send(first_status);
  wait_line_sent(first_status);
  #(board.status_settle());
  expect_counter_step(COUNTER_STALE_STATUS, stale, 1, {what, ", W1's status"});
  expect_counter_step(COUNTER_STATUS_MATCHED, matched, 0, {what, ", W1's status"});
  regs.read(REG_STATUS, value);
  if (value[15:8] != 1) case_error($sformatf("%s: STATUS %08h shows %0d open exchanges after W1's status, expected 1", what, value, value[15:8]));
  expect_word(12'h004, 0, 8'h00, -1, 1, {what, ", after W1's status"}, word);

  // W2's own status matches
  line.send(second_status);
  wait_line_sent(second_status);
  #(board.status_settle());
  expect_counter_step(COUNTER_STATUS_MATCHED, matched, 1, {what, ", W2's status"});
  expect_counter_step(COUNTER_STALE_STATUS, stale, 1, {what, ", W2's status"});
  regs.read(REG_STATUS, value);
  if (value[15:8] != 0) case_error($sformatf("%s: STATUS %08h shows %0d open exchanges after W2's status", what, value, value[15:8]));
  expect_word(12'h004, 0, 8'h00, -1, 0, {what, ", after W2's status"}, word);
  checkpoint();
endtask

task automatic case_stale_after_core_line();
  case_begin("stale_after_core_line");
  stale_round(2);
  stale_round(15);
  case_end();
endtask

// ONE CLIENT CREDIT
task automatic case_client_credit_one();
  int devices[$];
  int frames;
  logic [63:0] wrap;
  client_frame command;
  case_begin("client_credit_one");
  devices = '{12'h1C0, 12'h1C1};
  present_checks(0, devices);

  // one transmit credit on port 0, loaded by a link reset from the client
  regs.write(REG_TX_CREDIT, 32'h0000_0801);
  board.tx_credit[0] = 1;
  client0.request_link_reset();
  #(40 * fc_period);
  wait_links();
  quiesce();
  if (client0.view != 1) case_error($sformatf("the client counts %0d transmit credits after the link reset, TX_CREDIT gives 1", client0.view));

  // the credit goes to a forwarded frame and the client keeps its R_RDY
  client0.withhold = 1;
  frames = watch_frames[0];
  line.send(forward_frame(0, 40));
  for (int waited = 0; waited < 2000 && (watch_frames[0] == frames || watch_in_frame[0]); waited++) #(fc_period);
  frames = watch_frames[0];

  // a qualifying command with the transmit side between frames, and more traffic for the port
  command = fcsb_frame(0, 12'h1C0, IU_COMMAND, 8'h01, FLAG_CC, next_ox(0), 16'h0);
  send(0, command);
  line.send(forward_frame(0, 20));
  #(3000);
  if (watch_frames[0] != frames)
    case_error($sformatf("%0d frames started on port 0 with no transmit credit", watch_frames[0] - frames));
  if (answers_for(0, command.ox_id) != 0) case_error("the command was answered with no transmit credit");
  wrap = wrap_of(0, command.ox_id);
  if (!wrap_seen(0, command.ox_id) || wrap[63:60] != KIND_FORWARD)
    case_error($sformatf("the command with no credit to keep back left with wrap word %016h, expected kind 0", wrap));

  // the R_RDY comes back and the queued frames follow, one credit at a time
  client0.withhold = 0;
  wait_status(0, command.ox_id);
  if (local_of(0, command.ox_id)) case_error("the command with no credit to keep back got a local answer");
  quiesce();

  // with the credit free a command is answered locally, and a forwarded frame behind it waits for the next R_RDY
  client0.withhold = 1;
  frames = watch_frames[0];
  command = fcsb_frame(0, 12'h1C1, IU_COMMAND, 8'h01, FLAG_CC, next_ox(0), 16'h0);
  send(0, command);
  while (command.sof_time == 0) #(fc_period);
  #(4 * fc_period);
  line.send(forward_frame(0, 20));
  #(3000);
  if (watch_frames[0] != frames + 1 || answers_for(0, command.ox_id) != 1 || !local_of(0, command.ox_id))
    case_error($sformatf("with one credit the design started %0d frames and sent %0d answers (local %0d), expected the local answer alone",
                         watch_frames[0] - frames, answers_for(0, command.ox_id), local_of(0, command.ox_id)));
  wrap = wrap_of(0, command.ox_id);
  if (!wrap_seen(0, command.ox_id) || wrap[63:60] != KIND_EMULATED)
    case_error($sformatf("the command answered on the kept credit left with wrap word %016h, expected kind 1", wrap));
  client0.withhold = 0;
  quiesce();

  // the usual credit again
  regs.write(REG_TX_CREDIT, TX_CREDIT_RESET);
  board.tx_credit[0] = 8;
  client0.request_link_reset();
  #(40 * fc_period);
  wait_links();
  checkpoint();
  case_end();
endtask

// FC_CLK RESET WITH A FRAME IN FLIGHT
task automatic case_fc_reset_frame_in_flight();
  client_frame frame;
  logic [31:0] value;
  logic [31:0] dropped;
  int frames[2];
  case_begin("fc_reset_frame_in_flight");
  read_counter(COUNTER_RX_DROPPED, dropped);
  regs.write(REG_TX_CREDIT, 32'h0000_0302);
  board.tx_credit[0] = 2;
  board.tx_credit[1] = 3;
  quiesce();
  if (client0.credit != 1) case_error($sformatf("client 0 holds %0d credits before the reset", client0.credit));

  // a short frame that starts and ends inside fc_rst_n
  frame = plain_frame(0, 6, next_ox(0));
  frame.dropped = 1;
  fc_rst_n = 0;
  line.design_reset = 1;
  board.domain_reset(1);
  line.abandon();
  send(0, frame);
  @(negedge fc_clk);
  #(0.1);
  client1.drop_link();
  wait_sent(frame);
  #(2 * fc_period);
  if (fc_rst_n !== 1'b0 || frame.sof_time == 0) case_error("the frame did not fall inside the fc_clk reset");
  if (client0.credit != 0) case_error($sformatf("client 0 holds %0d credits after its frame", client0.credit));
  board.counter_low[COUNTER_RX_DROPPED]--;
  client0.drop_link();
  regs.read(REG_STATUS, value);
  if (!value[2] || value[4:3] != 2'b00) case_error($sformatf("STATUS %08h during the fc_clk reset", value));
  fc_rst_n = 1;
  board.advance_epoch();

  // the link resets give both ends their credit again
  wait_links();
  line.design_reset = 0;
  read_counter(COUNTER_RX_DROPPED, value);
  board.note($sformatf("fc_reset_frame_in_flight: RX_DROPPED rose by %0d over the reset", value - dropped));
  if (client0.credit != 1 || client1.credit != 1)
    case_error($sformatf("after the link reset the clients hold %0d and %0d receive credits, expected 1", client0.credit,
                         client1.credit));
  client0.withhold = 1;
  client1.withhold = 1;
  frames = watch_frames;
  for (int i = 0; i < 4; i++) begin
    line.send(forward_frame(0, 12));
    line.send(forward_frame(1, 12));
  end
  #(3000);
  if (watch_frames[0] - frames[0] != 2 || watch_frames[1] - frames[1] != 3)
    case_error($sformatf("with R_RDY held the design sent %0d and %0d frames, TX_CREDIT gives 2 and 3",
                         watch_frames[0] - frames[0], watch_frames[1] - frames[1]));
  client0.withhold = 0;
  client1.withhold = 0;

  // traffic on both ports, frames back to back from each client
  for (int i = 0; i < 4; i++) begin
    send(0, plain_frame(0, 10 + i, next_ox(0)));
    send(1, plain_frame(1, 20 + i, next_ox(1)));
  end
  local_command(0, 12'h1D0, STATUS_CHECK, SENSE_LOST, "the first command on port 0 after the reset");
  local_command(1, 12'h1D1, STATUS_CHECK, SENSE_LOST, "the first command on port 1 after the reset");
  quiesce();
  regs.write(REG_TX_CREDIT, TX_CREDIT_RESET);
  board.tx_credit[0] = 8;
  board.tx_credit[1] = 8;
  client0.request_link_reset();
  client1.request_link_reset();
  #(40 * fc_period);
  wait_links();
  checkpoint();
  case_end();
endtask

// KIND-2 FRAME LOST IN A LINE RESET
task automatic case_line_reset_drops_kind2();
  int devices[$];
  logic [15:0] ox_id;
  logic [63:0] word;
  logic [31:0] checks;
  client_frame command;
  case_begin("line_reset_drops_kind2");
  devices = '{12'h125, 12'h126};
  present_checks(0, devices);

  // the far end ends an emulated write on 0x125 with a unit check
  ox_id = next_ox(0);
  line.far.plan(0, ox_id, STATUS_CHECK, 8'h3A, 50);
  send(0, fcsb_frame(0, 12'h125, IU_COMMAND, 8'h01, FLAG_CC, ox_id, 16'h0));
  expect_local(0, ox_id, STATUS_GOOD, 8'h00, "line_reset_drops_kind2: the write that the far end fails");
  quiesce();
  expect_word(12'h125, 1, 8'h3A, -1, 0, "after the failed write", word);
  read_counter(COUNTER_CHECKS_PRESENTED, checks);

  // the command meets a forwarded maximum frame and queues as kind 2 behind ln_tx_ready low
  line.send(forward_frame(0, MAX_BODY));
  for (int waited = 0; waited < 2000 && !watch_in_frame[0]; waited++) #(fc_period);
  line.stall = 1;
  #(20 * fc_period);
  command = fcsb_frame(0, 12'h125, IU_COMMAND, 8'h01, FLAG_CC, next_ox(0), 16'h1);
  send(0, command);
  wait_sent(command);
  #(board.answer_wait());
  expect_counter_step(COUNTER_CHECKS_PRESENTED, checks, 1, "the command behind the forwarded frame");
  if (answers_for(0, command.ox_id) != 0) case_error("the command behind the forwarded frame was answered locally");
  while (watch_in_frame[0]) #(fc_period);
  #(200);
  if (wrap_seen(0, command.ox_id)) case_error("the kind-2 frame left with ln_tx_ready low");

  // line reset while the frame is queued
  line.stall = 0;
  line_reset_pulse();
  #(2 * board.answer_wait());
  if (answers_for(0, command.ox_id) != 0 || wrap_seen(0, command.ox_id))
    case_error("the queued kind-2 frame was not dropped by the line reset");
  local_command(0, 12'h125, STATUS_CHECK, SENSE_LOST, "the first command to 0x125 after the line reset");
  local_command(0, 12'h126, STATUS_CHECK, SENSE_LOST, "the first command to an idle device after the line reset");
  checkpoint();
  case_end();
endtask

// CHECK LOST IN AN FC_CLK RESET
task automatic case_fc_reset_drops_check();
  int devices[$];
  logic [15:0] ox_id;
  logic [31:0] value;
  client_frame command;
  realtime span;
  case_begin("fc_reset_drops_check");
  devices = '{12'h125, 12'h126};
  present_checks(0, devices);

  // the far end ends an emulated write with a unit check, and a command presents it: the answer's SOF
  // comes this long after the command's EOF
  span = 0;
  for (int step = -1; (step < 0 || 0.1 + step * fc_period / 2 < span) && board.errors - case_first_error < 10; step++) begin
    realtime offset;
    offset = 0.1 + step * fc_period / 2;
    ox_id = next_ox(0);
    line.far.plan(0, ox_id, STATUS_CHECK, 8'h3B, 50);
    send(0, fcsb_frame(0, 12'h125, IU_COMMAND, 8'h01, FLAG_CC, ox_id, 16'h0));
    expect_local(0, ox_id, STATUS_GOOD, 8'h00, "fc_reset_drops_check: the write that the far end fails");
    quiesce();
    command = fcsb_frame(0, 12'h125, IU_COMMAND, 8'h01, FLAG_CC, next_ox(0), 16'h1);
    send(0, command);
    if (step < 0) begin
      expect_local(0, command.ox_id, STATUS_CHECK, 8'h3B, "fc_reset_drops_check: the command that presents the check");
      span = answer_start[command.ox_id] - command.eof_time;
      board.note($sformatf("fc_reset_drops_check: answer SOF %0.3f ns after the command's EOF", span));
      quiesce();
      continue;
    end

    // fc_rst_n from the command's EOF up to the answer's SOF
    while (command.sof_time == 0) #(0.1);
    #(command.sof_time + (command.body.size() + 1) * fc_period + offset - $realtime);
    fc_reset_pulse();
    if (answers_for(0, command.ox_id) != 0)
      case_error($sformatf("fc_rst_n %0.3f ns after the EOF: the answer left the port", offset));
    board.tick(1);
    read_counter(COUNTER_CHECKS_PRESENTED, value);
    board.check_counter(COUNTER_CHECKS_PRESENTED, value);
    board.note($sformatf("fc_reset_drops_check: reset %0.3f ns after the EOF, CHECKS_PRESENTED %0d", offset, value));
    local_command(0, 12'h125, STATUS_CHECK, SENSE_LOST, $sformatf("fc_rst_n %0.3f ns after the EOF, the first command to 0x125", offset));
    local_command(0, 12'h126, STATUS_CHECK, SENSE_LOST, $sformatf("fc_rst_n %0.3f ns after the EOF, the first command to an idle device", offset));
  end
  if (span <= 0) case_error("the command that presents the check got no local answer");
  checkpoint();
  case_end();
endtask

// BANK BURST
task automatic case_bank_burst();
  int devices[$];
  int targets[4];
  logic [15:0] ox_id[4];
  line_frame status[4];
  logic [7:0] sense[4];
  logic [63:0] word;
  case_begin("bank_burst");
  targets = '{12'h000, 12'h004, 12'h008, 12'h00C};
  devices = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h020, 12'h024, 12'h028, 12'h02C};
  present_checks(0, devices);
  for (int round = 0; round < 8 && board.errors - case_first_error < 10; round++) begin
    realtime start;

    // four exchanges on bank 0, statuses kept at the far end
    foreach (targets[i]) begin
      sense[i] = 8'h90 + 4 * round + i;
      open_exchange(i % 2, targets[i], STATUS_CHECK, sense[i], ox_id[i], status[i]);
    end
    foreach (status[i]) if (status[i] == null) return;

    // statuses back to back while both ports send short bank-0 commands
    line.interleave = round % 2 == 0;
    start = $realtime + 100;
    foreach (status[i]) begin
      status[i].not_before = start;
      line.send(status[i]);
    end
    for (int i = 0; i < 2; i++) begin
      client_frame frame;
      frame = fcsb_frame(0, 12'h020 + 8 * i, IU_COMMAND, 8'h01, FLAG_CC, next_ox(0), 16'h0);
      frame.not_before = start + (round - 4) * 3 * core_period + 12 * i * fc_period;
      send(0, frame);
      frame = fcsb_frame(1, 12'h024 + 8 * i, i == 0 ? IU_DATA : IU_COMMAND, 8'h01, FLAG_CC, next_ox(1), 16'h0);
      frame.not_before = start + (round - 4) * 3 * core_period + (12 * i + 1) * fc_period;
      send(1, frame);
    end
    quiesce();
    foreach (targets[i]) expect_word(targets[i], 1, sense[i], -1, 0, $sformatf("round %0d", round), word);
    foreach (targets[i]) local_command(i % 2, targets[i], STATUS_CHECK, sense[i], $sformatf("round %0d, the check of the burst", round));
  end
  line.interleave = 1;
  checkpoint();
  case_end();
endtask

// OVERRUN BURST
// Both clients send a burst of frames without credit, each an SOF cut by the next one, while the line is stalled
// and the queues are full. The SOFs come in faster than the core retires them, so the client receive FIFOs fill
// well past their usual word or two before they drain. Every frame must still be dropped and counted in
// RX_OVERRUN. +burst=N sets the frames of each burst.
task automatic case_overrun_burst();
  int frames;
  if (!$value$plusargs("burst=%d", frames)) frames = 12;
  case_begin("overrun_burst");
  quiesce();
  line.stall = 1;
  for (int i = 0; i < 4; i++) begin
    send(0, plain_frame(0, MAX_BODY, next_ox(0)));
    send(1, plain_frame(1, MAX_BODY, next_ox(1)));
  end
  #(8000);
  if (client0.credit != 0 || client1.credit != 0)
    case_error($sformatf("clients still hold %0d and %0d credits with the line stalled", client0.credit, client1.credit));

  // ahead of the frames that wait for credit, the last one whole
  for (int port = 0; port < 2; port++) begin
    for (int i = frames - 1; i >= 0; i--) begin
      client_frame frame;
      frame = plain_frame(port, i == frames - 1 ? 20 : 1, next_ox(port));
      if (i < frames - 1) frame = faulty(port, frame, FAULT_CUT_SOF);
      frame.port = port;
      frame.overrun = 1;
      if (port == 0) client0.queue.push_front(frame);
      else client1.queue.push_front(frame);
    end
  end
  #(4000);
  line.stall = 0;
  checkpoint();
  case_end();
endtask

// CUT FRAMES WITHOUT CREDIT
// the client waits for credit with frames queued
function automatic bit held_back(int port);
  if (port == 0) return client0.credit == 0 && client0.current == null && client0.queue.size() > 0;
  return client1.credit == 0 && client1.current == null && client1.queue.size() > 0;
endfunction

// body words before the next SOF cuts the frame
function automatic client_frame cut_frame(int port, int body_words);
  client_frame frame;
  frame = faulty(port, plain_frame(port, body_words + 1, next_ox(port)), FAULT_CUT_SOF);
  frame.sof_code = $urandom();
  if (frame.body.size() > 0) frame.body[0] = random_word();
  frame.overrun = 1;
  return frame;
endfunction

// LONG OVERRUN BURST
// The overrun burst at 40 frames a port, long enough to overflow a client receive FIFO that drains more slowly than
// the SOFs come in. RX_OVERRUN must rise by exactly the burst. A plain frame and a command wait behind it on each
// port, so they are the first frames sent with credit once the stall ends.
task automatic case_cut_burst();
  int frames;
  logic [31:0] earlier;
  logic [31:0] value;
  client_frame last[2];
  client_frame command[2];
  case_begin("cut_burst");
  frames = 40;
  quiesce();
  read_counter(COUNTER_RX_OVERRUN, earlier);
  board.check_counter(COUNTER_RX_OVERRUN, earlier);

  // line stalled until the clients wait for credit behind full queues
  line.stall = 1;
  for (int i = 0; i < 4; i++) begin
    send(0, plain_frame(0, MAX_BODY, next_ox(0)));
    send(1, plain_frame(1, MAX_BODY, next_ox(1)));
  end
  for (int waited = 0; waited < 20000 && !(held_back(0) && held_back(1)); waited += 100) #(100);
  #(40 * fc_period);
  if (!held_back(0) || !held_back(1))
    case_error($sformatf("clients are not held back with the line stalled, holding %0d and %0d credits", client0.credit,
                         client1.credit));

  // the burst, SOF after SOF and the last frame whole, then the frames with credit
  for (int port = 0; port < 2; port++) begin
    client_frame ahead[$];
    for (int i = 0; i < frames - 1; i++) ahead.push_back(cut_frame(port, 0));
    last[port] = plain_frame(port, 20, next_ox(port));
    last[port].overrun = 1;
    ahead.push_back(last[port]);
    ahead.push_back(plain_frame(port, 20, next_ox(port)));
    command[port] = fcsb_frame(port, 12'h1E0 + port, IU_COMMAND, 8'h01, FLAG_CC, next_ox(port), 16'h0);
    ahead.push_back(command[port]);
    touch(command[port].device);
    for (int i = ahead.size() - 1; i >= 0; i--) begin
      ahead[i].port = port;
      if (port == 0) client0.queue.push_front(ahead[i]);
      else client1.queue.push_front(ahead[i]);
    end
  end
  wait_sent(last[0]);
  wait_sent(last[1]);

  // every frame of the burst counted before the stall ends
  #(board.horizon());
  read_counter(COUNTER_RX_OVERRUN, value);
  if (value - earlier != 2 * frames)
    case_error($sformatf("RX_OVERRUN rose by %0d over the burst, expected %0d", value - earlier, 2 * frames));
  line.stall = 0;
  wait_status(0, command[0].ox_id);
  wait_status(1, command[1].ox_id);
  checkpoint();
  case_end();
endtask

// CUT FRAMES AT FULL RATE
// Both clients send cut frames back to back, an SOF after each single body word or SOF after SOF, while the line
// flows. A client spends every credit that the design returns, so frames that the design keeps, truncated and
// ended on the line with ln_tx_abort, mix with frames sent without credit, which RX_OVERRUN counts. A command cuts
// the last frame of each burst as soon as its client holds a credit, and a local answer to it must still come
// within the response bound. Every counter is checked after each round.
// With full_other set, port 1 sends maximum frames with credit for as long as port 0 cuts.
task automatic cut_round(int frames, int body_words, int device, bit full_other = 0);
  client_frame sent[2][$];
  client_frame command[2];
  int kept[2];
  realtime latency[2];

  for (int port = 0; port < 2; port++) begin
    if (port == 1 && full_other) begin
      for (int i = 0; i <= frames * (body_words + 1) / MAX_BODY; i++) send(1, plain_frame(1, MAX_BODY, next_ox(1)));
      continue;
    end
    for (int i = 0; i < frames; i++) sent[port].push_back(cut_frame(port, body_words));
    command[port] = fcsb_frame(port, device + port, IU_COMMAND, 8'h01, FLAG_CC, next_ox(port), 16'h0);
    foreach (sent[port][i]) send(port, sent[port][i]);
    send(port, command[port]);
  end

  for (int port = 0; port < 2; port++) begin
    kept[port] = 0;
    latency[port] = -1;
    if (command[port] == null) continue;
    wait_status(port, command[port].ox_id, frames * (body_words + 2) * fc_period + 5000);
    foreach (sent[port][i]) kept[port] += !sent[port][i].overrun;
    if (local_of(port, command[port].ox_id)) latency[port] = answer_start[port * 65536 + command[port].ox_id] - command[port].eof_time;
  end
  $display("note: %0.3f ns: cut_stream: %0d frames a port with %0d body words, %0d and %0d sent with credit, local answers %0.3f and %0.3f ns after the EOF",
           $realtime, frames, body_words, kept[0], kept[1], latency[0], latency[1]);
  checkpoint();
endtask

task automatic case_cut_stream();
  case_begin("cut_stream");
  cut_round(20, 0, 12'h1E2);
  cut_round(1000, 1, 12'h1E4);
  cut_round(1000, 0, 12'h1E6);
  cut_round(1000, 0, 12'h1E8, 1);
  case_end();
endtask

// CREDIT AT THE PORT
// An SOF sampled at a later fc_clk edge than the one that launched an R_RDY uses its credit, and one sampled at
// that edge or earlier was sent without it. Every frame of these cases has an SOF code of its own, so that a frame
// kept in place of another shows on ln_tx.
logic [7:0] edge_code = 8'h40;
int edge_delay[2] = '{12, 12};   // fc_clk cycles from a credited frame's SOF to the R_RDY that returns its credit
int edge_device = 944;
client_frame edge_stream[2][$];   // the latest SOF stream of each port

function automatic client_frame marked_frame(int port, int count);
  client_frame frame;
  frame = plain_frame(port, count, next_ox(port));
  frame.sof_code = edge_code;
  edge_code = edge_code == 8'hFF ? 8'h40 : edge_code + 1;
  return frame;
endfunction

function automatic int credit_of(int port);
  return port == 0 ? client0.credit : client1.credit;
endfunction

function automatic realtime rrdy_after(int port, realtime moment);
  return port == 0 ? client0.rrdy_after(moment) : client1.rrdy_after(moment);
endfunction

// whole fc_clk cycles from one edge to another
function automatic int edge_offset(realtime later, realtime earlier);
  return int'($floor((later - earlier) / fc_period + 0.5));
endfunction

task automatic wait_credit(int port, realtime limit = 3000);
  realtime started;
  started = $realtime;
  while (!(client_idle(port) && credit_of(port) == 1) && $realtime - started < limit) #(fc_period);
  if (!client_idle(port) || credit_of(port) != 1)
    case_error($sformatf("client %0d holds %0d credits, idle %0d, %0.0f ns after its last frame", port, credit_of(port),
                         client_idle(port), limit));
endtask

// After a failed case both ends may count the credit differently, so a link reset from each client sets it to one
// before the next case.
task automatic credit_resync();
  if (board.errors == 0) return;
  client0.request_link_reset();
  client1.request_link_reset();
  #(40 * fc_period);
  wait_links();
  quiesce();
endtask

// An SOF stream, each frame cut by the next and the last one whole, aimed at the fc_clk edges from first to last
// past an edge. The client decides each frame's credit at its SOF.
function automatic void aim_stream(int port, realtime edge_time, int first, int last);
  edge_stream[port].delete();
  for (int offset = first; offset <= last; offset++) begin
    client_frame frame;
    frame = marked_frame(port, 4);
    if (offset < last) frame = faulty(port, frame, FAULT_CUT_SOF);
    frame.cut_at = 0;
    frame.aim = edge_time + offset * fc_period;
    edge_stream[port].push_back(frame);
    send(port, frame);
  end
endfunction

// number of frames of a list that the client sent without credit
function automatic int without_credit(client_frame frames[$]);
  int count;
  count = 0;
  foreach (frames[i]) count += frames[i].overrun;
  return count;
endfunction

// SOF codes and offsets of the frames of a list from an R_RDY, for the log
function automatic string edge_list(client_frame frames[$], realtime rrdy);
  string text;
  text = "";
  foreach (frames[i])
    text = {text, $sformatf(" %02h@%0d%s", frames[i].sof_code, edge_offset(frames[i].sof_time, rrdy), frames[i].overrun ? "x" : "")};
  return text;
endfunction

// One credited frame on each chosen port, then a probe whose SOF is aimed at an offset from the R_RDY that returns
// the credit. The delay from the credited SOF to that R_RDY varies, so each trial is aimed with the delay seen in
// the one before, and the offset that it reached is measured afterwards.
task automatic edge_trial(bit [1:0] ports, int offset[2], output int seen[2], output int sent_without);
  client_frame first[2];
  client_frame probe[2];
  realtime started;
  realtime rrdy;
  sent_without = 0;
  seen = '{99, 99};
  for (int port = 0; port < 2; port++) if (ports[port]) wait_credit(port);

  @(negedge fc_clk);
  for (int port = 0; port < 2; port++) if (ports[port]) begin
    first[port] = marked_frame(port, 4);
    send(port, first[port]);
  end
  started = $realtime;
  for (int port = 0; port < 2; port++) if (ports[port]) begin
    while (first[port].sof_time == 0 && $realtime - started < 1000) #(fc_period / 4);
    probe[port] = marked_frame(port, 4);
    probe[port].aim = first[port].sof_time + (edge_delay[port] + offset[port]) * fc_period;
    send(port, probe[port]);
  end

  for (int port = 0; port < 2; port++) if (ports[port]) begin
    while ((probe[port].eof_time == 0 || rrdy_after(port, first[port].sof_time) < 0) && $realtime - started < 3000)
      #(fc_period);
    rrdy = rrdy_after(port, first[port].sof_time);
    if (probe[port].eof_time == 0 || rrdy < 0) begin
      case_error($sformatf("port %0d: no R_RDY or no probe within 3000 ns of the credited frame %02h", port, first[port].sof_code));
      continue;
    end
    edge_delay[port] = edge_offset(rrdy, first[port].sof_time);
    seen[port] = edge_offset(probe[port].sof_time, rrdy);
    sent_without += probe[port].overrun;
    board.note($sformatf("%s: port %0d R_RDY at %0.3f ns, %0d cycles after the SOF of %02h, probe %02h at %0d%s", case_name,
                         port, rrdy, edge_delay[port], first[port].sof_code, probe[port].sof_code, seen[port],
                         pick(probe[port].overrun, " without credit", " with credit")));
    if (probe[port].overrun != (seen[port] <= 0))
      case_error($sformatf("port %0d: the client sent the probe at %0d %s credit", port, seen[port],
                           pick(probe[port].overrun, "without", "with")));
  end
endtask

// A probe on one port or on both at once at each offset from six cycles before to six after the R_RDY. Port 1
// runs the offsets backwards, so the two ports' R_RDYs and SOFs fall in different orders.
task automatic case_credit_edge(bit [1:0] ports);
  bit hit[2][13];
  int offset[2];
  int seen[2];
  int sent_without;
  int expected;
  int trials;
  string missed;
  logic [31:0] earlier;
  logic [31:0] value;
  case_begin(ports == 2'b11 ? "credit_edge_both" : "credit_edge");
  credit_resync();
  read_counter(COUNTER_RX_OVERRUN, earlier);
  expected = 0;
  for (int port = 0; port < 2; port++) for (int i = 0; i < 13; i++) hit[port][i] = 0;

  // Each trial aims at the nearest offset not yet reached, and stops at the first error.
  for (trials = 0; trials < 30 && board.errors == case_first_error; trials++) begin
    offset = '{99, 99};
    for (int i = 0; i < 13; i++) begin
      if (offset[0] == 99 && !hit[0][i]) offset[0] = i - 6;
      if (offset[1] == 99 && !hit[1][12 - i]) offset[1] = 6 - i;
    end
    if ((!ports[0] || offset[0] == 99) && (!ports[1] || offset[1] == 99)) break;
    for (int port = 0; port < 2; port++) if (offset[port] == 99) offset[port] = 6 * (1 - 2 * port);
    edge_trial(ports, offset, seen, sent_without);
    expected += sent_without;
    for (int port = 0; port < 2; port++) if (ports[port] && seen[port] >= -6 && seen[port] <= 6) hit[port][seen[port] + 6] = 1;
  end
  for (int port = 0; port < 2; port++) if (ports[port]) wait_credit(port);
  quiesce();
  read_counter(COUNTER_RX_OVERRUN, value);
  if (value - earlier != expected)
    case_error($sformatf("RX_OVERRUN rose by %0d over the probes, %0d were sent without credit", value - earlier, expected));
  missed = "";
  for (int port = 0; port < 2; port++) if (ports[port])
    for (int i = 0; i < 13; i++) if (!hit[port][i]) missed = {missed, $sformatf(" %0d on port %0d", i - 6, port)};
  if (missed != "" && board.errors == case_first_error)
    case_error($sformatf("no probe reached the offsets%s in %0d trials", missed, trials));
  $display("note: %0.3f ns: %s: %0d trials, %0d probes without credit", $realtime, case_name, trials, expected);
  credit_command(ports == 2'b11 ? 1 : 0);
  case_end();
endtask

// Frames near the first R_RDY after a reset: the first frame of each client in the first cycle after its link is
// up, then an SOF stream from its sixth cycle on, past the R_RDY that returns its credit. Returns the frames that
// the clients sent without credit.
task automatic first_rrdy_streams(string what, output int sent_without);
  client_frame first[2];
  realtime started;
  realtime rrdy;
  sent_without = 0;
  for (int port = 0; port < 2; port++) begin
    first[port] = marked_frame(port, 4);
    first[port].at_link_up = 1;
    send(port, first[port]);
  end
  started = $realtime;
  for (int port = 0; port < 2; port++) begin
    while (first[port].sof_time == 0 && $realtime - started < 20000) #(fc_period / 4);
    if (first[port].sof_time == 0) begin
      case_error($sformatf("%s: port %0d sent no frame after the link came up", what, port));
      return;
    end
    aim_stream(port, first[port].sof_time, 6, edge_delay[port] + 8);
  end
  for (int port = 0; port < 2; port++) begin
    while (edge_stream[port][$].eof_time == 0 && $realtime - started < 20000) #(fc_period);
    wait_credit(port);
    rrdy = rrdy_after(port, first[port].sof_time);
    sent_without += without_credit(edge_stream[port]);
    $display("note: %0.3f ns: %s: port %0d first frame %02h at %0.3f ns, R_RDY at %0.3f ns, stream%s", $realtime, what,
             port, first[port].sof_code, first[port].sof_time, rrdy, edge_list(edge_stream[port], rrdy));
    if (rrdy < 0 || edge_stream[port][0].sof_time > rrdy || edge_stream[port][$].sof_time <= rrdy)
      case_error($sformatf("%s: the stream on port %0d missed the first R_RDY", what, port));
    else edge_delay[port] = edge_offset(rrdy, first[port].sof_time);
  end
endtask

// A link reset from each client, an fc_clk reset and a core reset, each in the middle of a credited frame on both
// ports. A register access waits in the first reg_clk cycle after each domain reset, and RX_OVERRUN must count
// exactly the stream frames sent without credit.
task automatic case_credit_resets();
  client_frame cut[2];
  logic [31:0] base;
  logic [31:0] value;
  int sent_without;
  case_begin("credit_resets");
  credit_resync();
  read_counter(COUNTER_RX_OVERRUN, base);

  // LINK RESET
  for (int port = 0; port < 2; port++) begin
    cut[port] = faulty(port, marked_frame(port, 80), FAULT_CUT_LR);
    cut[port].cut_at = 40 + 3 * port;
    send(port, cut[port]);
  end
  first_rrdy_streams("after the link reset", sent_without);
  #(board.answer_bound());
  read_counter(COUNTER_RX_OVERRUN, value);
  if (value - base != sent_without)
    case_error($sformatf("after the link reset RX_OVERRUN rose by %0d, %0d stream frames were sent without credit",
                         value - base, sent_without));
  base = value;

  // FC_CLK RESET
  for (int port = 0; port < 2; port++) send(port, marked_frame(port, MAX_BODY));
  #(60 * fc_period + 1.3);
  fc_rst_n = 0;
  line.design_reset = 1;
  board.domain_reset(1);
  client0.drop_link();
  client1.drop_link();
  line.abandon();
  #(40);
  @(posedge reg_clk);
  #(reg_period / 2 - 1);
  fc_rst_n = 1;
  board.advance_epoch();
  fork
    regs.expect_read(REG_COUNTER_BASE + 4 * COUNTER_RX_OVERRUN, base, " in the first cycle after the fc_clk reset");
    first_rrdy_streams("after the fc_clk reset", sent_without);
  join
  line.design_reset = 0;
  #(board.answer_bound());
  read_counter(COUNTER_RX_OVERRUN, value);
  if (value - base != sent_without)
    case_error($sformatf("after the fc_clk reset RX_OVERRUN rose by %0d, %0d stream frames were sent without credit",
                         value - base, sent_without));

  // CORE RESET
  for (int port = 0; port < 2; port++) send(port, marked_frame(port, MAX_BODY));
  #(60 * fc_period + 2.9);
  core_rst_n = 0;
  line.design_reset = 1;
  client0.drop_link();
  client1.drop_link();
  board.core_reset();
  line.abandon();
  #(60);
  @(posedge reg_clk);
  #(reg_period / 2 - 1);
  core_rst_n = 1;
  board.advance_epoch();
  fork
    regs.expect_read(REG_COUNTER_BASE + 4 * COUNTER_RX_OVERRUN, 32'h0, " in the first cycle after the core reset");
    first_rrdy_streams("after the core reset", sent_without);
  join
  line.design_reset = 0;
  quiesce();
  read_counter(COUNTER_RX_OVERRUN, value);
  if (value != sent_without)
    case_error($sformatf("after the core reset RX_OVERRUN reads %0d, %0d stream frames were sent without credit", value,
                         sent_without));
  credit_command(0);
  credit_command(1);
  case_end();
endtask

// A frame without credit right after a credited one on both ports: SOF after SOF, after one body word and right
// after the EOF. An SOF stream then runs past the R_RDY that returns the credit.
task automatic case_credit_after_credited();
  client_frame first[2];
  client_frame next[2];
  logic [31:0] earlier;
  logic [31:0] value;
  int expected;
  realtime started;
  realtime rrdy;
  string form;
  case_begin("credit_after_credited");
  credit_resync();
  read_counter(COUNTER_RX_OVERRUN, earlier);
  expected = 0;
  for (int round = 0; round < 3; round++) begin
    form = round == 0 ? "SOF after SOF" : round == 1 ? "after one body word" : "after the EOF";
    for (int port = 0; port < 2; port++) wait_credit(port);
    @(negedge fc_clk);
    for (int port = 0; port < 2; port++) begin
      first[port] = marked_frame(port, 4);
      if (round < 2) begin
        first[port] = faulty(port, first[port], FAULT_CUT_SOF);
        first[port].cut_at = round;
      end
      next[port] = marked_frame(port, 4);
      next[port].overrun = 1;
      next[port].no_gap = 1;
      send(port, first[port]);
      send(port, next[port]);
    end
    started = $realtime;
    for (int port = 0; port < 2; port++) begin
      while (next[port].sof_time == 0 && $realtime - started < 1000) #(fc_period / 4);
      if (edge_offset(next[port].sof_time, first[port].sof_time) != (round == 2 ? 6 : round + 1))
        case_error($sformatf("%s: port %0d sent the frame without credit %0.3f ns after the credited one", form, port,
                             next[port].sof_time - first[port].sof_time));
      aim_stream(port, next[port].sof_time, 6, edge_delay[port] + 6);
      edge_stream[port].push_front(next[port]);
    end
    for (int port = 0; port < 2; port++) begin
      while (edge_stream[port][$].eof_time == 0 && $realtime - started < 3000) #(fc_period);
      wait_credit(port);
      rrdy = rrdy_after(port, first[port].sof_time);
      expected += without_credit(edge_stream[port]);
      $display("note: %0.3f ns: %s: %s: port %0d credited frame %02h at %0.3f ns, R_RDY at %0.3f ns, then%s", $realtime,
               case_name, form, port, first[port].sof_code, first[port].sof_time, rrdy, edge_list(edge_stream[port], rrdy));
      if (next[port].overrun != 1) case_error($sformatf("%s: port %0d had a credit for the frame after the credited one", form, port));
      if (rrdy > 0) edge_delay[port] = edge_offset(rrdy, first[port].sof_time);
    end
  end
  quiesce();
  read_counter(COUNTER_RX_OVERRUN, value);
  if (value - earlier != expected)
    case_error($sformatf("RX_OVERRUN rose by %0d, %0d frames were sent without credit", value - earlier, expected));
  credit_command(0);
  case_end();
endtask

// A command right after a case, whose local answer must come within the response bound.
task automatic credit_command(int port);
  client_frame command;
  realtime latency;
  command = fcsb_frame(port, edge_device, IU_COMMAND, 8'h01, FLAG_CC, next_ox(port), 16'h0);
  edge_device = edge_device == 959 ? 944 : edge_device + 1;
  send(port, command);
  wait_status(port, command.ox_id);
  if (!local_of(port, command.ox_id)) case_error($sformatf("the command %04h after the case got no local answer", command.ox_id));
  else begin
    latency = answer_start[port * 65536 + command.ox_id] - command.eof_time;
    if (latency > board.answer_bound())
      case_error($sformatf("the local answer to %04h came %0.3f ns after its EOF, over the bound of %0.3f ns", command.ox_id,
                           latency, board.answer_bound()));
  end
endtask

// COUNTER WRAP
// A read that meets the wrap of a counter's low half must still return the whole count. LN_RX_ERROR is brought
// to 65,535 with one-beat line frames of an unknown kind, and the frame that wraps it is aimed at the read,
// because the carry into the high half follows the low half by a core cycle. The aim is measured first, away
// from the wrap: the spacing in core edges, from the edge that samples the read's request to the edge that
// samples the frame's beat, up to which the read takes the frame.
realtime core_rise_time;
realtime line_rise_time;
realtime reg_fall_time;

always @(posedge ck_a) if (!gfc16) core_rise_time = $realtime;
always @(posedge ck_b) if (gfc16) core_rise_time = $realtime;
always @(posedge line_clk) line_rise_time = $realtime;
always @(negedge reg_clk) reg_fall_time = $realtime;

// Index of the first core edge after a moment, counted from the latest edge, or zero for a moment on an edge,
// where the simulator may take either order.
function automatic longint core_edge_after(realtime moment);
  real cycles;
  cycles = (moment - core_rise_time) / core_period;
  if (cycles - $floor(cycles) < 0.0005 / core_period || $floor(cycles) + 1 - cycles < 0.0005 / core_period) return 0;
  return longint'($floor(cycles)) + 1;
endfunction

// The reg_clk falling edge at which to raise rg_req and the line_clk edge for the frame's beat, at a spacing.
// The beat's side is counted from the next line_clk edge, where the line port passes a registered beat on. The
// search runs over 1,000 reg_clk cycles, which bring the core clock to every phase against the other two.
// reg_clk and line_clk keep one phase, so about one spacing in seventeen has no pair.
function automatic bit shot_edges(int spacing, output realtime raise_time, output realtime beat_edge);
  for (int cycle = 3; cycle < 1000; cycle++) begin
    realtime request_edge;
    longint request_index;
    raise_time = reg_fall_time + cycle * reg_period;
    request_edge = raise_time + reg_period - high_phase(reg_period);
    request_index = core_edge_after(request_edge);
    if (request_index == 0) continue;
    for (int beats = -16; beats <= 16; beats++) begin
      longint beat_index;
      beat_edge = edge_after(line_rise_time, line_period, request_edge) + beats * line_period;
      beat_index = core_edge_after(beat_edge + line_period);
      if (beat_index != 0 && beat_index - request_index == spacing) return 1;
    end
  end
  return 0;
endfunction

// One beat that LN_RX_ERROR counts: a frame of an unknown kind, counted at its wrap word, or a forwarded frame
// ended with EOFa, counted at its end word in the core's next cycle.
function automatic line_frame counted_frame(int port, bit aborted);
  line_frame frame;
  frame = new;
  frame.port = port;
  frame.wrap = wrap_word(aborted ? KIND_FORWARD : 4'h5, 4'h0, 6'h0, 8'h00, 8'h36);
  frame.end_word = end_word(aborted ? OS_EOFA : OS_EOFT, 0);
  return frame;
endfunction

// One read of LN_RX_ERROR with one counted frame on port 0 at a spacing. Where no pair of edges gives the
// spacing, done is 0 and nothing is read or sent.
task automatic wrap_shot(int spacing, bit aborted, output bit done, output logic [31:0] value);
  realtime raise_time;
  realtime beat_edge;
  line_frame frame;
  @(negedge reg_clk);
  #(0.1);
  done = shot_edges(spacing, raise_time, beat_edge);
  if (!done) return;
  frame = counted_frame(0, aborted);
  frame.not_before = beat_edge - line_period + high_phase(line_period) - 0.5;
  line.send(frame);
  #(raise_time - 1.0 - $realtime);
  read_counter(COUNTER_LN_RX_ERROR, value);
  board.note($sformatf("counter_wrap: %0d with %s frame at %0d core edges", value, pick(aborted, "an aborted", "an unknown-kind"),
                       spacing));
  wait_line_sent(frame);
  #(40 * core_period);
endtask

task automatic case_counter_wrap();
  logic [31:0] value;
  logic [31:0] count;
  int taken;                     // latest spacing at which the read took the frame
  int missed;                    // earliest spacing at which it did not
  int spacing;
  bit aborted;                   // the aimed frame is a forwarded one ended with EOFa
  bit shot;
  realtime started;
  case_begin("counter_wrap");
  quiesce();
  clear_counters(16'h1 << COUNTER_LN_RX_ERROR);
  count = 0;

  // the aim, by bisection between a spacing that the read must take and one that it must miss
  taken = -30;
  missed = 20;
  for (int round = 0; missed - taken > 1; round++) begin
    spacing = round == 0 ? taken : round == 1 ? missed : (taken + missed) / 2;
    wrap_shot(spacing, 0, shot, value);

    // a spacing without edges is passed over for its neighbours
    for (int step = 1; !shot && round > 1 && step < missed - taken; step++) begin
      spacing = (taken + missed) / 2 + (step % 2 == 1 ? (step + 1) / 2 : -(step / 2));
      if (spacing > taken && spacing < missed) wrap_shot(spacing, 0, shot, value);
    end
    if (!shot && round > 1) break;
    if (!shot) begin
      case_error($sformatf("no reg_clk and line_clk edges lie %0d core edges apart", spacing));
      case_end();
      return;
    end

    if (value !== count && value !== count + 1) begin
      case_error($sformatf("LN_RX_ERROR reads %0d, expected %0d or %0d", value, count, count + 1));
      case_end();
      return;
    end
    if (round == 0 && value !== count + 1 || round == 1 && value !== count) begin
      case_error($sformatf("LN_RX_ERROR reads %0d with the frame %0d core edges after the read's request", value, spacing));
      case_end();
      return;
    end
    if (value === count + 1) taken = spacing;
    else missed = spacing;
    count++;
  end

  // the bracket again at other phases of the core clock, which must give the same outcomes
  for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
    spacing = repeat_index % 2 == 0 ? taken : missed;
    wrap_shot(spacing, 0, shot, value);
    if (!shot || value !== count + (spacing == taken)) begin
      case_error($sformatf("LN_RX_ERROR reads %0d with the frame %0d core edges after the read's request, expected %0d",
                           value, spacing, count + (spacing == taken)));
      case_end();
      return;
    end
    count++;
  end

  // A spacing without edges inside the bracket is reached by the frame counted a cycle later, one spacing
  // earlier.
  aborted = 0;
  if (missed - taken == 2) begin
    wrap_shot(taken, 1, shot, value);
    if (!shot || value !== count && value !== count + 1) begin
      case_error($sformatf("LN_RX_ERROR reads %0d, expected %0d or %0d", value, count, count + 1));
      case_end();
      return;
    end
    aborted = value === count + 1;
    count++;
  end
  else if (missed - taken != 1) case_error($sformatf("the aim lies between %0d and %0d core edges", taken, missed));
  board.note($sformatf("counter_wrap: a read takes a frame up to %0d core edges after its request, and misses one at %0d%s",
                       taken, missed, aborted ? ", and takes one counted a cycle later at the first" : ""));

  // the low half at 16'hFFFF, by unknown-kind frames on both ports, a beat every line_clk cycle
  for (int i = count; i < 65535; i++) line.send(counted_frame(i % 2, 0));
  started = $realtime;
  while (!line.idle() && $realtime - started < 200000) #(100);
  if (!line.idle()) case_error("the unknown-kind frames were not all sent within 200 us");
  #(100);
  read_counter(COUNTER_LN_RX_ERROR, value);
  if (value != 65535) case_error($sformatf("LN_RX_ERROR reads %0d after 65,535 counted frames", value));

  // the frame that wraps it, aimed at the read
  wrap_shot(taken, aborted, shot, value);
  if (!shot) case_error($sformatf("no reg_clk and line_clk edges lie %0d core edges apart near the wrap", taken));
  else if (value != 65535 && value != 65536)
    case_error($sformatf("a read across the wrap of LN_RX_ERROR returned %0d, expected 65,535 or 65,536", value));
  read_counter(COUNTER_LN_RX_ERROR, value);
  if (value != 65536) case_error($sformatf("LN_RX_ERROR reads %0d after its wrap, expected 65,536", value));
  checkpoint();
  case_end();
endtask

// SEQUENCE
task automatic test_directed();
  configure(2'b11, 16'd8);
  if (!$test$plusargs("max_errors")) board.max_errors = 60;
  cases_failed = 0;
  case_check_during_long_frame();
  case_held_check_tx_busy();
  case_drained_write();
  case_stale_after_core_line();
  case_client_credit_one();
  case_fc_reset_frame_in_flight();
  case_line_reset_drops_kind2();
  case_fc_reset_drops_check();
  case_bank_burst();
  case_overrun_burst();
  if (cases_failed > 0) board.error($sformatf("%0d directed cases failed", cases_failed));
endtask

// The counter wrap spends about 135 us of simulated time on its 65,535 line frames. It runs after the short
// register test, so that no gate-level run carries both it and the other directed cases.
task automatic test_counter_wrap();
  cases_failed = 0;
  case_counter_wrap();
  if (cases_failed > 0) board.error("the counter wrap case failed");
endtask

// LINK RESET BEHIND AN SOF
// The client's LR at each word from 0 to 3 behind an SOF, credited or sent without credit, on each port alone
// and on both at once. Nothing but the cut frames waits in the queue, so the client model also bounds the time
// of the LRR. The first frame follows in the first fc_clk cycle after the link is up, and a read of RX_TRUNCATED
// is sampled at the first reg_clk edge after it. A last round fills port 0's queue behind a stalled line, where
// no LRR may come until the line drains it.
function automatic bit lr_answering(int port);
  return port == 0 ? client0.answering : client1.answering;
endfunction

function automatic realtime lr_sampled_at(int port);
  return port == 0 ? client0.lr_sampled : client1.lr_sampled;
endfunction

// The answer is timed from the first LR, or from the EOF of the frame that the design was still sending.
function automatic bit lr_answer_known(int port);
  if (!lr_answering(port) || $realtime < lr_sampled_at(port) + fc_period) return 0;
  return port == 0 ? !client0.in_frame : !client1.in_frame;
endfunction

function automatic realtime lr_answer_from(int port);
  return port == 0 ? client0.answer_from : client1.answer_from;
endfunction

// the fc_clk edge at which the design's link is up, one after the edge that samples the client's IDLE
function automatic realtime link_edge(int port);
  return (port == 0 ? client0.link_up_time : client1.link_up_time) + fc_period;
endfunction

function automatic bit link_is_up(int port);
  return port == 0 ? client0.link_up() : client1.link_up();
endfunction

function automatic void bound_lrr(bit on);
  client0.lrr_bound = on;
  client1.lrr_bound = on;
endfunction

task automatic lr_round(bit [1:0] ports, bit credited, int word);
  client_frame first[2];
  realtime up_edge;
  realtime raise_time;
  realtime started;
  logic [31:0] truncated;
  logic [31:0] overrun;
  logic [31:0] dropped;
  logic [31:0] value;
  int cut_credited;
  int cut_without;
  string what;
  what = $sformatf("LR at word %0d behind %s SOF on %s", word, credited ? "a credited" : "an uncredited",
                   ports == 2'b11 ? "both ports" : (ports[0] ? "port 0" : "port 1"));
  for (int port = 0; port < 2; port++) if (ports[port]) wait_credit(port);
  read_counter(COUNTER_RX_TRUNCATED, truncated);
  read_counter(COUNTER_RX_OVERRUN, overrun);
  read_counter(COUNTER_RX_DROPPED, dropped);

  // FRAMES
  // Without credit, a credited SOF goes first and the frame cut by LR right behind it.
  cut_credited = 0;
  cut_without = 0;
  for (int port = 0; port < 2; port++) begin
    client_frame cut;
    if (!ports[port]) continue;
    if (!credited) begin
      client_frame lead;
      lead = faulty(port, marked_frame(port, 4), FAULT_CUT_SOF);
      lead.cut_at = 0;
      send(port, lead);
      cut_credited++;
    end
    cut = faulty(port, marked_frame(port, 8), FAULT_CUT_LR);
    cut.cut_at = word;
    cut.overrun = !credited;
    send(port, cut);
    if (credited) cut_credited++;
    else cut_without++;
    first[port] = marked_frame(port, 4);
    first[port].at_link_up = 1;
    send(port, first[port]);
  end

  // READ AT LINK UP
  // The link comes up two edges after the LRR, which leaves on the 18th edge after the first LR or after the EOF
  // of the frame that the design was sending. The read is raised at the reg_clk falling edge ahead of the first
  // rising edge after that.
  up_edge = 0;
  started = $realtime;
  for (int port = 0; port < 2; port++) begin
    if (!ports[port]) continue;
    while (!lr_answer_known(port) && $realtime - started < 3000) #(fc_period / 4);
    if (!lr_answer_known(port)) begin
      case_error($sformatf("%s: the client sent no LR, or port %0d's frame did not end", what, port));
      return;
    end
    if (lr_answer_from(port) + 20 * fc_period > up_edge) up_edge = lr_answer_from(port) + 20 * fc_period;
  end
  raise_time = edge_after(reg_fall_time, reg_period, up_edge - reg_period / 2);
  if (raise_time - 0.5 < $realtime) begin
    case_error($sformatf("%s: the link came up too soon to aim the register read", what));
    return;
  end
  #(raise_time - 0.5 - $realtime);
  read_counter(COUNTER_RX_TRUNCATED, value);
  for (int port = 0; port < 2; port++) begin
    if (!ports[port]) continue;
    if (!link_is_up(port) || link_edge(port) > raise_time + reg_period / 2 ||
        link_edge(port) < up_edge - reg_period)
      case_error($sformatf("%s: port %0d's link was not up at the reg_clk edge %0.3f ns that sampled the read", what,
                           port, raise_time + reg_period / 2));
  end
  if (value - truncated != cut_credited)
    case_error($sformatf("%s: RX_TRUNCATED rose by %0d in the first reg_clk cycle after link up, not %0d", what,
                         value - truncated, cut_credited));
  read_counter(COUNTER_RX_OVERRUN, value);
  if (value - overrun != cut_without)
    case_error($sformatf("%s: RX_OVERRUN rose by %0d, not %0d", what, value - overrun, cut_without));

  // FIRST FRAME
  // The client model judges its cycle and the scoreboard its way to the line. The design must not drop it.
  for (int port = 0; port < 2; port++) begin
    if (!ports[port]) continue;
    while (first[port].sof_time == 0 && $realtime - started < 5000) #(fc_period);
    if (first[port].sof_time == 0) case_error($sformatf("%s: port %0d sent no frame after the link came up", what, port));
    else board.note($sformatf("%s: port %0d LR at %0.3f ns, link up at %0.3f ns, first SOF at %0.3f ns", what, port,
                              lr_sampled_at(port), link_edge(port), first[port].sof_time));
  end
  #(40 * fc_period);
  read_counter(COUNTER_RX_DROPPED, value);
  if (value != dropped)
    case_error($sformatf("%s: RX_DROPPED rose by %0d, so the first frame after link up was dropped", what, value - dropped));
endtask

task automatic lr_full_queue();
  client_frame first;
  realtime started;
  int sent;
  bound_lrr(0);
  wait_credit(0);
  line.stall = 1;
  sent = 0;
  while (sent < 16) begin
    send(0, marked_frame(0, MAX_BODY));
    sent++;
    started = $realtime;
    while (!(client_idle(0) && credit_of(0) == 1) && $realtime - started < 4000) #(fc_period);
    if (credit_of(0) == 0) break;
  end
  if (credit_of(0) != 0) begin
    case_error($sformatf("port 0 still had credit after %0d maximum frames behind the stalled line", sent));
    line.stall = 0;
    return;
  end
  client0.request_link_reset();
  #(400 * fc_period);
  if (client0.lrr_seen || client0.link_up())
    case_error($sformatf("LRR on port 0 while its queue held %0d maximum frames behind the stalled line", sent));
  first = marked_frame(0, 4);
  first.at_link_up = 1;
  send(0, first);
  line.stall = 0;
  started = $realtime;
  while (first.sof_time == 0 && $realtime - started < 10000) #(fc_period);
  if (first.sof_time == 0) case_error("port 0 sent no frame after the line drained its queue");
  else board.note($sformatf("full queue: %0d frames, LR at %0.3f ns, line released at %0.3f ns, link up at %0.3f ns",
                            sent, client0.lr_sampled, started, link_edge(0)));
endtask

task automatic case_lr_after_sof();
  bit [1:0] choices[3];
  choices = '{2'b01, 2'b10, 2'b11};
  case_begin("lr_after_sof");
  credit_resync();
  bound_lrr(1);
  foreach (choices[c])
    for (int credited = 1; credited >= 0; credited--)
      for (int word = 0; word < 4; word++) lr_round(choices[c], credited, word);
  lr_full_queue();
  bound_lrr(0);
  quiesce();
  credit_command(0);
  credit_command(1);
  case_end();
endtask

// The directed run is close to 200 us of simulated time already, so the cut-frame cases run after the stall test
// at 32GFC rates. At 16GFC rates they run first in the gfc16 test, while ck_b still drives the core.
task automatic test_cut_frames();
  cases_failed = 0;
  case_cut_burst();
  case_cut_stream();
  if (cases_failed > 0) board.error($sformatf("%0d cut-frame cases failed", cases_failed));
endtask

// The credit cases follow the cut-frame cases in the stall and gfc16 runs. Emulation is on, so the command after
// each case is answered locally.
task automatic test_credit_edges();
  cases_failed = 0;
  configure(2'b11, 16'd16);
  case_credit_edge(2'b01);
  case_credit_edge(2'b11);
  case_credit_after_credited();
  case_credit_resets();
  case_lr_after_sof();
  if (cases_failed > 0) board.error($sformatf("%0d credit cases failed", cases_failed));
endtask

// ANSWER AHEAD OF A LINE RESET
// Forwarded frames for port 1 wait behind the pace window of a first write while a second write arrives, and the
// line reset follows the second write's EOF by a few core cycles. The reset leaves the client transmit side alone,
// so the answer must still lead every waiting frame and meet the answer bound.
task automatic answer_reset_round(realtime offset, realtime width);
  int devices[$];
  int sizes[4];
  client_frame first;
  client_frame command;
  line_frame waiting[$];
  realtime eof;
  realtime answer;
  string what;
  what = $sformatf("line reset %0.1f ns after the EOF for %0.1f ns", offset, width);
  sizes = '{4, 12, 5, 4};
  devices = '{600, 601};
  present_checks(1, devices);
  wait_credit(1);

  // first write, whose remote status the far end keeps until after the reset, and the frames behind its pace window
  first = fcsb_frame(1, 600, IU_COMMAND, 8'h01, FLAG_CC, next_ox(1), 16'h0);
  line.far.plan(1, first.ox_id, STATUS_GOOD, 8'h00, 0, 1);
  send(1, first);
  while (first.sof_time == 0) #(fc_period);
  foreach (sizes[i]) begin
    waiting.push_back(forward_frame(1, sizes[i]));
    line.send(waiting[i]);
  end
  expect_local(1, first.ox_id, STATUS_GOOD, 8'h00, {case_name, ": ", what, ", the first write"});
  wait_line_sent(waiting[3]);

  // second write and the line reset behind its EOF
  command = fcsb_frame(1, 601, IU_COMMAND, 8'h01, FLAG_CC, next_ox(1), 16'h0);
  line.far.plan(1, command.ox_id, STATUS_GOOD, 8'h00, 0, 1);
  send(1, command);
  while (command.sof_time == 0) #(0.1);
  eof = command.sof_time + (command.body.size() + 1) * fc_period;
  if (command.sof_time + board.hold_latency() > first.eof_time + (board.pace_window * 16 - 4) * core_period)
    case_error($sformatf("%s: the write's SOF at %0.3f ns comes too late in the pace window of the first write", what,
                         command.sof_time));
  #(eof + offset - $realtime);
  // The waiting frames are loosened only once the answer is out, since the scoreboard passes over optional frames
  // ahead of any other. The pace window that the answer opens may end with the reset, so it is not judged either.
  fork
    line_reset_pulse(width, 0);
    begin
      for (realtime waited = 0; answers_for(1, command.ox_id) == 0 && waited < 2000; waited += fc_period) #(fc_period);
      board.pace_from[1] = -1;
      loosen_forwarded(1);
    end
  join
  line.far.release_held();

  // answer within the bound and ahead of every waiting frame
  wait_status(1, command.ox_id);
  if (!local_of(1, command.ox_id) || answer_of(1, command.ox_id) != {STATUS_GOOD, 8'h00}) begin
    case_error($sformatf("%s: the write got %s status %04h, expected a local answer 0C", what,
                         pick(local_of(1, command.ox_id), "local", "remote"), answer_of(1, command.ox_id)));
    quiesce();
    return;
  end
  answer = answer_start[65536 + command.ox_id];
  if (answer - eof > board.answer_bound() + 0.001)
    case_error($sformatf("%s: the answer's SOF left at EOF + %0.3f ns, over the bound of %0.3f ns", what, answer - eof,
                         board.answer_bound()));
  for (int i = 0; i < sent_start[1].size(); i++)
    if (!sent_local[1][i] && sent_start[1][i] > first.sof_time && sent_start[1][i] < answer)
      case_error($sformatf("%s: a forwarded frame's SOF left at EOF + %0.3f ns, ahead of the answer at EOF + %0.3f ns",
                           what, sent_start[1][i] - eof, answer - eof));
  board.note($sformatf("%s: answer SOF at EOF + %0.3f ns", what, answer - eof));

  // The part of a frame that the reset cut can wait in the design until the next frame from the line ends it.
  line.send(forward_frame(1, 4));
  quiesce();
endtask

// A line reset may drop, cut or pass a frame on its way to a client, and the line receive counters may miss it.
function automatic void loosen_forwarded(int port);
  client_expect kept[$];
  for (int i = 0; i < board.expect_client[port].size(); i++) begin
    client_expect cut;
    cut = new;
    cut.sof_code = board.expect_client[port][i].sof_code;
    cut.body = board.expect_client[port][i].body;
    cut.eof_type = OS_EOFA;
    cut.partial = 1;
    cut.optional = 1;
    board.expect_client[port][i].optional = 1;
    kept.push_back(cut);
    kept.push_back(board.expect_client[port][i]);
  end
  board.count(COUNTER_LN_RX_FRAMES, -board.expect_client[port].size(), 0);
  board.count(COUNTER_LN_RX_ERROR, 0, board.expect_client[port].size());
  board.expect_client[port] = kept;
endfunction

// The offsets and widths are those of 32GFC, and twice as long at 16GFC.
task automatic case_answer_after_line_reset();
  realtime offsets[4];
  realtime widths[3];
  real scale;
  case_begin("answer_after_line_reset");
  offsets = '{10.6, 7.5, 9.0, 10.5};
  widths = '{12, 2, 40};
  scale = gfc16 ? 2.0 : 1.0;
  configure(2'b11, 16'd8);
  regs.write(REG_TX_CREDIT, 32'h0000_2020);
  board.tx_credit[0] = 8'h20;
  board.tx_credit[1] = 8'h20;
  client0.request_link_reset();
  client1.request_link_reset();
  #(40 * fc_period);
  wait_links();
  quiesce();
  foreach (offsets[o])
    foreach (widths[w]) answer_reset_round(scale * offsets[o], scale * widths[w]);
  checkpoint();
  case_end();
endtask

// CORE RESET DURING A REGISTER ACCESS
// The host keeps rg_req high for a few reg_clk cycles after rg_ack while core_rst_n pulses. The access must stay
// acknowledged, with steady read data, until rg_req falls, and must not be carried out a second time after the sweep.
int ack_rises;
realtime ack_rise_time;

always @(posedge rg_ack) begin
  ack_rises++;
  ack_rise_time = $realtime;
end

// one access in the register model's timing, with rg_req held for hold cycles after rg_ack
task automatic held_access(bit write, logic [11:0] address, logic [31:0] value, int hold, string what,
                           output logic [31:0] data, output realtime raised, output realtime acked);
  realtime started;
  bit wrong;
  @(negedge reg_clk);
  regs.rg_write = write;
  regs.rg_addr = address;
  regs.rg_wdata = value;
  regs.rg_req = 1;
  raised = $realtime;
  acked = -1;
  data = 'x;
  do @(negedge reg_clk); while (rg_ack !== 1'b1 && $realtime - raised < 5000);
  if (rg_ack !== 1'b1) begin
    case_error($sformatf("%s: no rg_ack within 5000 ns", what));
    regs.rg_req = 0;
    return;
  end
  data = rg_rdata;
  acked = $realtime;
  wrong = 0;
  for (int cycle = 1; cycle <= hold; cycle++) begin
    @(negedge reg_clk);
    if (wrong) continue;
    wrong = rg_ack !== 1'b1 || (!write && rg_rdata !== data);
    if (wrong && write)
      case_error($sformatf("%s: rg_ack is %b %0d reg_clk cycles after it rose, with rg_req still high", what, rg_ack, cycle));
    else if (wrong)
      case_error($sformatf("%s: %0d reg_clk cycles after rg_ack, with rg_req still high, rg_ack is %b and rg_rdata %08h, not %08h",
                           what, cycle, rg_ack, rg_rdata, data));
  end
  regs.rg_req = 0;
  started = $realtime;
  do @(negedge reg_clk); while (rg_ack !== 1'b0 && $realtime - started < 2000);
  if (rg_ack !== 1'b0) case_error($sformatf("%s: rg_ack still high 2000 ns after rg_req fell", what));
endtask

// core_rst_n pulses position ns after rg_ack rises
task automatic reset_under_ack(bit write, logic [11:0] address, logic [31:0] value, realtime position, realtime width,
                               string what, output logic [31:0] data);
  int rises;
  int hold;
  realtime raised;
  realtime acked;
  hold = int'($ceil((position + width) / reg_period)) + 2;
  wait_idle();
  #(20 * fc_period);
  rises = ack_rises;
  fork
    held_access(write, address, value, hold, what, data, raised, acked);
    begin
      realtime started;
      started = $realtime;
      while (rg_ack !== 1'b1 && $realtime - started < 5000) #(0.1);
      if (rg_ack === 1'b1) begin
        #(position);
        core_reset_pulse(width);
      end
    end
  join
  repeat (10) @(negedge reg_clk);
  if (ack_rises - rises != 1) case_error($sformatf("%s: rg_ack rose %0d times for one access", what, ack_rises - rises));
endtask

task automatic read_under_reset(realtime position, realtime width);
  logic [31:0] data;
  string what;
  what = $sformatf("CONFIG read, core reset %0.1f ns after rg_ack for %0.1f ns", position, width);
  reset_under_ack(0, REG_CONFIG, 32'h0, position, width, what, data);
  if (data !== 32'h0010_0003) case_error($sformatf("%s: read %08h, expected 00100003", what, data));
endtask

// The register map gives no reset of DEV_SEL or DEV_WORD by core_rst_n, so either the word from before the reset or
// zero may remain. A second execution after the sweep would read the swept word, with the reset-event check.
task automatic dev_sel_under_reset(int device, realtime position, realtime width);
  int devices[$];
  logic [63:0] earlier;
  logic [63:0] later;
  logic [31:0] value;
  logic [31:0] ignored;
  string what;
  what = $sformatf("DEV_SEL write of %0d, core reset %0.1f ns after rg_ack for %0.1f ns", device, position, width);
  devices = '{device};
  present_checks(0, devices);
  regs.read_device(device, earlier);
  if (earlier[63]) case_error($sformatf("%s: device %0d still holds a check before the write", what, device));
  reset_under_ack(1, REG_DEV_SEL, device, position, width, what, ignored);
  regs.read(REG_DEV_SEL, value);
  regs.read(REG_DEV_WORD_LO, later[31:0]);
  regs.read(REG_DEV_WORD_HI, later[63:32]);
  if (value[31]) case_error($sformatf("%s: DEV_SEL %08h still busy after the sweep", what, value));
  if (value[9:0] != 0 && value[9:0] != device[9:0])
    case_error($sformatf("%s: DEV_SEL reads %08h after the sweep", what, value));
  if (later == {1'b1, SENSE_RESET, 55'h0})
    case_error($sformatf("%s: DEV_WORD holds the swept word %016h, so the write was carried out again", what, later));
  else if (later != 0 && later != earlier)
    case_error($sformatf("%s: DEV_WORD reads %016h after the sweep, neither zero nor the word %016h read before it", what,
                         later, earlier));
endtask

// An access raised while core_rst_n is low, or during the sweep after it, waits for the end of the sweep.
task automatic access_in_reset(bit write, logic [31:0] value, bit during_low, realtime width, realtime delay);
  int rises;
  logic [31:0] data;
  realtime raised;
  realtime acked;
  string what;
  what = $sformatf("CONFIG %s raised %s a core reset of %0.1f ns", pick(write, "write", "read"),
                   pick(during_low, "during", "in the sweep after"), width);
  wait_idle();
  #(20 * fc_period);
  @(negedge reg_clk);
  #(1);
  rises = ack_rises;
  fork
    core_reset_pulse(width);
    begin
      if (during_low) #(0.5);
      else #(width + delay);
      held_access(write, REG_CONFIG, value, 0, what, data, raised, acked);
    end
  join
  repeat (10) @(negedge reg_clk);
  if (during_low ? raised > core_released : raised > core_released + 256 * core_period)
    case_error($sformatf("%s: rg_req rose %0.3f ns after core_rst_n, too late for the case", what, raised - core_released));
  if (acked >= 0 && ack_rise_time < core_released + 256 * core_period)
    case_error($sformatf("%s: rg_ack rose %0.3f ns after core_rst_n, inside the 256-cycle sweep", what,
                         ack_rise_time - core_released));
  if (ack_rises - rises != 1) case_error($sformatf("%s: rg_ack rose %0d times for one access", what, ack_rises - rises));
  if (!write && data !== value) case_error($sformatf("%s: read %08h, expected %08h", what, data, value));
endtask

task automatic case_core_reset_access();
  realtime positions[3];
  realtime widths[3];
  case_begin("core_reset_access");
  positions = '{2.0, 13.0, 27.0};
  widths = '{5.0, 17.0, 40.0};
  configure(2'b11, 16'h0010);
  foreach (positions[i]) read_under_reset(positions[i], widths[i]);
  read_under_reset(6.0, 40.0);
  foreach (positions[i]) dev_sel_under_reset(850 + i, positions[i], widths[2 - i]);
  access_in_reset(0, 32'h0010_0003, 1, 25.0, 0);
  access_in_reset(0, 32'h0010_0003, 0, 5.0, 100.0);
  access_in_reset(1, 32'h0011_0003, 0, 12.0, 30.0);
  regs.expect_read(REG_CONFIG, 32'h0011_0003, " after the write in the sweep");
  configure(2'b11, 16'h0010);
  checkpoint();
  case_end();
endtask
