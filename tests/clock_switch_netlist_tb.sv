`timescale 1ns/1fs

module clock_switch_netlist_tb;
  import fcx_tb_pkg::*;
  import scoreboard_pkg::*;
  import clock_leaves_pkg::*;

  localparam realtime RESET_TIME = 200.0;     // all four resets asserted from power-up
  localparam int STEPS = 3;
  localparam int SHOWN_FAULTS = 5;
  localparam realtime CK_A_START = 0.113;
  localparam realtime CK_A_PERIOD = 0.941176;
  localparam realtime SWITCH_MARGIN = 0.005;

  // CLOCKS AND RESETS
  logic ck_a;
  logic ck_b;
  logic ck_sel;
  logic fc_clk;
  logic line_clk;
  logic reg_clk;
  logic core_rst_n;
  logic fc_rst_n;
  logic line_rst_n;
  logic reg_rst_n;

  realtime ck_a_period = CK_A_PERIOD;
  realtime ck_b_period = 2 * CK_A_PERIOD;
  realtime fc_period;

  // PORTS
  logic [63:0] cl0_rx_data;
  logic [7:0] cl0_rx_ctrl;
  wire  [63:0] cl0_tx_data;
  wire  [7:0] cl0_tx_ctrl;
  logic [63:0] cl1_rx_data;
  logic [7:0] cl1_rx_ctrl;
  wire  [63:0] cl1_tx_data;
  wire  [7:0] cl1_tx_ctrl;
  wire  [127:0] ln_tx_data;
  wire  ln_tx_valid;
  wire  ln_tx_sop;
  wire  ln_tx_eop;
  wire  ln_tx_abort;
  wire  ln_tx_port;
  logic ln_tx_ready;
  logic [127:0] ln_rx_data;
  logic ln_rx_valid;
  logic ln_rx_sop;
  logic ln_rx_eop;
  logic ln_rx_port;
  wire  [1:0] ln_rx_ready;
  logic rg_req;
  logic rg_write;
  logic [11:0] rg_addr;
  logic [31:0] rg_wdata;
  wire  rg_ack;
  wire  [31:0] rg_rdata;
  wire  [15:0] scan_out;

  beryl_fcx dut (
    .ck_a        (ck_a),
    .ck_b        (ck_b),
    .ck_sel      (ck_sel),
    .fc_clk      (fc_clk),
    .line_clk    (line_clk),
    .reg_clk     (reg_clk),
    .scan_clk    (1'b0),
    .core_rst_n  (core_rst_n),
    .fc_rst_n    (fc_rst_n),
    .line_rst_n  (line_rst_n),
    .reg_rst_n   (reg_rst_n),
    .cl0_rx_data (cl0_rx_data),
    .cl0_rx_ctrl (cl0_rx_ctrl),
    .cl0_tx_data (cl0_tx_data),
    .cl0_tx_ctrl (cl0_tx_ctrl),
    .cl1_rx_data (cl1_rx_data),
    .cl1_rx_ctrl (cl1_rx_ctrl),
    .cl1_tx_data (cl1_tx_data),
    .cl1_tx_ctrl (cl1_tx_ctrl),
    .ln_tx_data  (ln_tx_data),
    .ln_tx_valid (ln_tx_valid),
    .ln_tx_sop   (ln_tx_sop),
    .ln_tx_eop   (ln_tx_eop),
    .ln_tx_abort (ln_tx_abort),
    .ln_tx_port  (ln_tx_port),
    .ln_tx_ready (ln_tx_ready),
    .ln_rx_data  (ln_rx_data),
    .ln_rx_valid (ln_rx_valid),
    .ln_rx_sop   (ln_rx_sop),
    .ln_rx_eop   (ln_rx_eop),
    .ln_rx_port  (ln_rx_port),
    .ln_rx_ready (ln_rx_ready),
    .rg_req      (rg_req),
    .rg_write    (rg_write),
    .rg_addr     (rg_addr),
    .rg_wdata    (rg_wdata),
    .rg_ack      (rg_ack),
    .rg_rdata    (rg_rdata),
    .scan_in     (16'h0),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_out    (scan_out)
  );

  client_model #(.PORT(0)) client0 (
    .fc_clk  (fc_clk),
    .rx_data (cl0_rx_data),
    .rx_ctrl (cl0_rx_ctrl),
    .tx_data (cl0_tx_data),
    .tx_ctrl (cl0_tx_ctrl)
  );

  client_model #(.PORT(1)) client1 (
    .fc_clk  (fc_clk),
    .rx_data (cl1_rx_data),
    .rx_ctrl (cl1_rx_ctrl),
    .tx_data (cl1_tx_data),
    .tx_ctrl (cl1_tx_ctrl)
  );

  line_model line (
    .line_clk (line_clk),
    .tx_data  (ln_tx_data),
    .tx_valid (ln_tx_valid),
    .tx_sop   (ln_tx_sop),
    .tx_eop   (ln_tx_eop),
    .tx_abort (ln_tx_abort),
    .tx_port  (ln_tx_port),
    .tx_ready (ln_tx_ready),
    .rx_data  (ln_rx_data),
    .rx_valid (ln_rx_valid),
    .rx_sop   (ln_rx_sop),
    .rx_eop   (ln_rx_eop),
    .rx_port  (ln_rx_port),
    .rx_ready (ln_rx_ready)
  );

  register_model regs (
    .reg_clk  (reg_clk),
    .rg_req   (rg_req),
    .rg_write (rg_write),
    .rg_addr  (rg_addr),
    .rg_wdata (rg_wdata),
    .rg_ack   (rg_ack),
    .rg_rdata (rg_rdata)
  );

  // CLOCK GENERATION
  // Both PLLs run throughout. ck_b rises and falls 235 ps into a low phase of ck_a, so any time in which both
  // legs of the mux pass their clock shows at the root as a low phase of about 235 ps.
  initial begin
    ck_a = 0;
    #(CK_A_START);
    forever begin
      ck_a = 1;
      #(ck_a_period / 2);
      ck_a = 0;
      #(ck_a_period / 2);
    end
  end

  initial begin
    ck_b = 0;
    #(CK_A_START + CK_A_PERIOD / 2 + 0.235);
    forever begin
      ck_b = 1;
      #(ck_b_period / 2);
      ck_b = 0;
      #(ck_b_period / 2);
    end
  end

  initial begin
    fc_clk = 0;
    #0.531;
    forever begin
      fc_clk = 1;
      #(fc_period / 2);
      fc_clk = 0;
      #(fc_period / 2);
    end
  end

  initial begin
    line_clk = 0;
    #0.719;
    forever begin
      line_clk = 1;
      #1.0;
      line_clk = 0;
      #1.0;
    end
  end

  initial begin
    reg_clk = 0;
    #1.303;
    forever begin
      reg_clk = 1;
      #5.0;
      reg_clk = 0;
      #5.0;
    end
  end

  // CLOCK PROBES
  // Probe 0 is the output of the core clock root, the others are the leaf pins that clock_leaves reads.
  localparam int PROBES = LEAVES + 1;

  wire root_clock;
  wire [LEAVES-1:0] leaf_clock;
  clock_leaves leaves (.root_clock(root_clock), .leaf_clock(leaf_clock));

  wire [PROBES-1:0] probe = {leaf_clock, root_clock};

  string step_name [STEPS] = '{"on ck_a after the reset", "switched to ck_b", "switched back to ck_a"};
  realtime limit;
  bit checking;
  int step;
  int phase_faults;
  int shown_faults [STEPS];
  int switch_faults;
  int short_phases [STEPS][2];                // under the limit, at the root and at the leaves
  realtime shortest_phase;
  string shortest_where;
  longint root_edges;
  realtime switched_at;
  logic last_level [PROBES];
  realtime last_edge [PROBES];
  realtime shortest_high [PROBES][STEPS];
  realtime shortest_low [PROBES][STEPS];
  realtime steady_high [PROBES];
  realtime steady_low [PROBES];
  int phases [PROBES][STEPS];
  realtime handover_low [STEPS];
  realtime lag [PROBES];                      // rising edge behind the rising edge of ck_a

  function automatic string probe_name(int index);
    return index == 0 ? {"core clock root ", ROOT_NAME} : leaf_name(index - 1);
  endfunction

  function automatic real ps(realtime length);
    return length * 1000.0;
  endfunction

  // Phase lengths are taken to the femtosecond, the time precision, so that a phase of exactly half a ck_a
  // period is not failed on the rounding of a subtraction.
  function automatic realtime since(realtime moment);
    return $floor(($realtime - moment) * 1.0e6 + 0.5) / 1.0e6;
  endfunction

  // The limit stays half the nominal period when +ck_a_period=NS moves the generator off it.
  initial begin
    real value;
    limit = CK_A_PERIOD / 2;
    if ($value$plusargs("ck_a_period=%f", value)) ck_a_period = value;
    shortest_phase = 1000;
    foreach (last_edge[index]) begin
      last_level[index] = 1'bx;
      last_edge[index] = 0;
      steady_high[index] = 1000;
      steady_low[index] = 1000;
      for (int at = 0; at < STEPS; at++) begin
        shortest_high[index][at] = 1000;
        shortest_low[index][at] = 1000;
        phases[index][at] = 0;
      end
    end
    foreach (short_phases[at, place]) short_phases[at][place] = 0;
    foreach (shown_faults[at]) shown_faults[at] = 0;
    foreach (handover_low[at]) handover_low[at] = 0;
    foreach (lag[index]) lag[index] = -1;
  end

  // The first few faults of each stage are shown.
  function automatic void phase_fault(string text);
    phase_faults++;
    shown_faults[step]++;
    if (shown_faults[step] <= SHOWN_FAULTS)
      $display("PHASE FAULT %0.3f ns, %s: %s", $realtime, step_name[step], text);
  endfunction

  // A pin's ck_a phases before the first switch are its reference. From the first switch on, a phase that is
  // under the limit and also more than SWITCH_MARGIN under the reference is laid to the switch.
  function automatic void switch_check(int index, logic level, realtime length);
    realtime steady;
    realtime allowed;
    steady = level ? steady_high[index] : steady_low[index];
    allowed = steady - SWITCH_MARGIN < limit ? steady - SWITCH_MARGIN : limit;
    if (length >= allowed) return;
    switch_faults++;
    if (switch_faults <= SHOWN_FAULTS)
      $display("SWITCH FAULT %0.3f ns, %s: %s %s phase of %0.3f ps, under %0.3f ps", $realtime, step_name[step],
               probe_name(index), level ? "high" : "low", ps(length), ps(allowed));
  endfunction

  // Every phase that starts and ends on a known level while the check runs is judged against the limit as it
  // stands. While the check runs, an unknown level is a fault.
  function automatic void clock_edge(int index, logic level);
    realtime length;
    length = since(last_edge[index]);
    if (checking && $isunknown(level)) begin
      phase_fault($sformatf("%s goes to %b", probe_name(index), level));
    end else if (checking && !$isunknown(last_level[index]) && level !== last_level[index]) begin
      phases[index][step]++;
      if (last_level[index] && length < shortest_high[index][step]) shortest_high[index][step] = length;
      if (!last_level[index] && length < shortest_low[index][step]) shortest_low[index][step] = length;
      if (index == 0 && !last_level[index] && step > 0 && $realtime - switched_at < 50 && length > handover_low[step])
        handover_low[step] = length;
      if (length < limit) begin
        short_phases[step][index > 0]++;
        phase_fault($sformatf("%s %s phase of %0.3f ps, under %0.3f ps", probe_name(index),
                              last_level[index] ? "high" : "low", ps(length), ps(limit)));
        if (length < shortest_phase) begin
          shortest_phase = length;
          shortest_where = $sformatf("%s phase of %s, %s", last_level[index] ? "high" : "low", probe_name(index),
                                     step_name[step]);
        end
      end
      if (step > 0) switch_check(index, last_level[index], length);
    end
    if (checking && step == 0 && level === 1'b1)
      lag[index] = (longint'(($realtime - CK_A_START) * 1.0e6) % longint'(ck_a_period * 1.0e6)) / 1.0e6;
    if (index == 0 && level === 1'b1) root_edges++;
    last_level[index] = level;
    last_edge[index] = $realtime;
  endfunction

  for (genvar index = 0; index < PROBES; index++) begin : monitor
    always @(probe[index]) clock_edge(index, probe[index]);
  end

  // The generator's own ck_a is measured as well, so that a short phase is never the testbench's.
  realtime source_high = 1000;
  realtime source_low = 1000;
  realtime source_edge;

  always @(ck_a) begin
    if (checking && ck_a === 1'b0 && since(source_edge) < source_high) source_high = since(source_edge);
    if (checking && ck_a === 1'b1 && since(source_edge) < source_low) source_low = since(source_edge);
    source_edge = $realtime;
  end

  // A pin that ran steadily on ck_a shows a high and a low phase that add up to the period. A gated leaf that saw
  // only lone pulses takes the shortest phases of the other leaves.
  function automatic void take_references();
    realtime leaf_high;
    realtime leaf_low;
    realtime total;
    bit referenced [PROBES];
    leaf_high = 1000;
    leaf_low = 1000;
    for (int index = 0; index < PROBES; index++) begin
      total = shortest_high[index][0] + shortest_low[index][0];
      referenced[index] = phases[index][0] >= 2 && total < ck_a_period + 0.005;
      if (phases[index][0] >= 2 && total < ck_a_period - 0.005)
        phase_fault($sformatf("%s not steady on ck_a, shortest high %0.3f ps and low %0.3f ps", probe_name(index),
                              ps(shortest_high[index][0]), ps(shortest_low[index][0])));
      if (!referenced[index]) continue;
      steady_high[index] = shortest_high[index][0];
      steady_low[index] = shortest_low[index][0];
      if (index > 0 && steady_high[index] < leaf_high) leaf_high = steady_high[index];
      if (index > 0 && steady_low[index] < leaf_low) leaf_low = steady_low[index];
    end
    if (!referenced[0]) phase_fault("the core clock root has no steady phases on ck_a before the first switch");
    for (int index = 1; index < PROBES; index++) begin
      if (referenced[index]) continue;
      steady_high[index] = leaf_high;
      steady_low[index] = leaf_low;
    end
  endfunction

  // the root runs at the expected period, rising edges counted over 200 periods
  task automatic expect_core_period(realtime period, string what);
    longint edges;
    edges = root_edges;
    #(200 * period);
    edges = root_edges - edges;
    if (edges < 190 || edges > 210)
      board.error($sformatf("%s: %0d rising edges at the core clock root in 200 periods of %0.6f ns", what, edges,
                            period));
  endtask

  // HELPERS
  logic [14:0] ox_count;

  function automatic void set_mode(bit slow);
    fc_period = slow ? 4.705 : 2.352;
    board.core_period = slow ? ck_b_period : ck_a_period;
    board.fc_period = fc_period;
  endfunction

  task automatic wait_links();
    realtime started;
    started = $realtime;
    while (!client0.link_up() || !client1.link_up()) begin
      if ($realtime - started > 30000) begin
        board.error("client links not up");
        return;
      end
      #(20);
    end
  endtask

  task automatic wait_status(int port, logic [15:0] ox_id);
    realtime started;
    started = $realtime;
    while (!(port == 0 ? client0.status_seen.exists(ox_id) : client1.status_seen.exists(ox_id))) begin
      if ($realtime - started > 40000) begin
        board.error($sformatf("no status for OX_ID %04h on port %0d", ox_id, port));
        return;
      end
      #(20);
    end
  endtask

  // TRAFFIC
  // A pace window written, read back and restored, then on each port a forwarded frame from the line and a chain
  // of three FC-SB commands with their data, then the two devices' words, STATUS and every counter.
  task automatic traffic(string what);
    logic [31:0] value;
    logic [63:0] word;
    int device;
    int errors_before;
    errors_before = board.errors;

    regs.write(REG_CONFIG, 32'h0005_0003);
    regs.expect_read(REG_CONFIG, 32'h0005_0003, $sformatf(" %s", what));
    regs.write(REG_CONFIG, 32'h0004_0003);
    regs.expect_read(REG_CONFIG, 32'h0004_0003, $sformatf(" %s", what));
    regs.expect_read(REG_ID, ID_VALUE, $sformatf(" %s", what));

    device = 10 + 2 * (ox_count % 64);
    for (int port = 0; port < 2; port++) begin
      line.send(wrap_client_frame(plain_frame(port, 40, 16'hF000), KIND_FORWARD, OS_EOFT));
      while (!line.idle()) #(20);
      #(500);
      for (int command = 0; command < 3; command++) begin
        logic [15:0] ox_id;
        client_frame frame;
        ox_count++;
        ox_id = {port[0], ox_count};
        frame = fcsb_frame(port, device + port, IU_COMMAND, 8'h01, command < 2 ? FLAG_CC : 8'h00, ox_id, command);
        if (port == 0) begin
          client0.send(frame);
          client0.send(plain_frame(0, 30, ox_id));
        end else begin
          client1.send(frame);
          client1.send(plain_frame(1, 30, ox_id));
        end
        wait_status(port, ox_id);
      end
    end
    while (!client0.idle() || !client1.idle() || !line.idle() || board.outstanding() != "") #(100);
    #(board.horizon() + 200);
    board.tick(1);
    board.settle_statuses();
    board.drop_optional();

    for (int port = 0; port < 2; port++) begin
      regs.read_device(device + port, word);
      board.check_device(device + port, word);
    end
    regs.read(REG_STATUS, value);
    board.check_open_and_epoch(value[15:8], value[19:16]);
    for (int index = 0; index < COUNTERS; index++) begin
      regs.read(REG_COUNTER_BASE + 4 * index, value);
      board.check_counter(index, value);
    end
    $display("%s: traffic %s at %0.1f ns", what, board.errors == errors_before ? "clean" : "with errors", $realtime);
  endtask

  // The switch waits for quiet ports, and the mode of the client clock follows the core clock.
  task automatic switch_to(bit slow);
    #(3.1);
    if (step == 0) take_references();
    step++;
    switched_at = $realtime;
    ck_sel = slow;
    $display("ck_sel %0d at %0.3f ns", slow, $realtime);
    #(60);
    set_mode(slow);
    #(200);
  endtask

  // SUMMARY
  function automatic void report_step(int at);
    realtime leaf_high;
    realtime leaf_low;
    int high_at;
    int low_at;
    int clocked;
    leaf_high = 1000;
    leaf_low = 1000;
    high_at = 1;
    low_at = 1;
    clocked = 0;
    for (int index = 1; index < PROBES; index++) begin
      if (phases[index][at] >= 2) clocked++;
      if (shortest_high[index][at] < leaf_high) begin
        leaf_high = shortest_high[index][at];
        high_at = index;
      end
      if (shortest_low[index][at] < leaf_low) begin
        leaf_low = shortest_low[index][at];
        low_at = index;
      end
    end
    $display("%s: root shortest high %0.3f ps, low %0.3f ps in %0d phases%s", step_name[at],
             ps(shortest_high[0][at]), ps(shortest_low[0][at]), phases[0][at],
             at ? $sformatf(", low phase at the handover %0.3f ps", ps(handover_low[at])) : "");
    $display("%s: leaves shortest high %0.3f ps at %s", step_name[at], ps(leaf_high), probe_name(high_at));
    $display("%s: leaves shortest low %0.3f ps at %s", step_name[at], ps(leaf_low), probe_name(low_at));
    $display("%s: %0d of %0d leaf probes clocked", step_name[at], clocked, LEAVES);
    $display("%s: %0d phases under %0.3f ps at the root, %0d at the leaves", step_name[at], short_phases[at][0],
             ps(limit), short_phases[at][1]);
    if (phases[0][at] < 100) board.error($sformatf("%s: only %0d phases at the core clock root", step_name[at],
                                                   phases[0][at]));
  endfunction

  // With the layout's delays the root lags ck_a and every leaf lags the root. The lag is taken against the
  // generator's own edges, so that events of one time step cannot be mistaken for a lag of a whole period.
  function automatic void report_lags();
    realtime least;
    realtime most;
    least = 1000;
    most = -1;
    for (int index = 1; index < PROBES; index++) begin
      if (lag[index] < 0) continue;
      if (lag[index] - lag[0] < least) least = lag[index] - lag[0];
      if (lag[index] - lag[0] > most) most = lag[index] - lag[0];
    end
    $display("rising edges on ck_a: the root %0.3f ps behind ck_a, the leaves %0.3f to %0.3f ps behind the root",
             ps(lag[0]), ps(least), ps(most));
    if ($test$plusargs("delays") && (lag[0] < 0.02 || least < 0.02))
      board.error("the clock path shows no delays, though the run was to have the layout's");
  endfunction

  // The limit is judged on the generator's ck_a too, which must meet it exactly.
  function automatic void report_source();
    $display("ck_a at the testbench: shortest high %0.3f ps, low %0.3f ps", ps(source_high), ps(source_low));
    if (source_high < limit || source_low < limit)
      board.error($sformatf("the testbench's ck_a has a phase under %0.3f ps", ps(limit)));
  endfunction

  // SEQUENCE
  initial begin
    logic [31:0] value;
    ox_count = 0;
    board = new(32);
    board.verbose = $test$plusargs("verbose");
    regs.in_reset = 1;
    line.in_reset = 1;
    step = 0;
    ck_sel = 0;
    set_mode(0);

    // the netlist starts unknown, so the resets are asserted from power-up
    #0;
    core_rst_n = 0;
    fc_rst_n = 0;
    line_rst_n = 0;
    reg_rst_n = 0;
    #(RESET_TIME);
    core_rst_n = 1;
    fc_rst_n = 1;
    line_rst_n = 1;
    reg_rst_n = 1;
    regs.in_reset = 0;
    line.in_reset = 0;
    checking = 1;
    #(40 * fc_period);
    client0.checking = 1;
    client1.checking = 1;
    line.checking = 1;
    regs.checking = 1;
    board.active = 1;

    expect_core_period(ck_a_period, step_name[0]);
    wait_links();
    regs.read(REG_STATUS, value);
    board.check_open_and_epoch(value[15:8], value[19:16]);
    board.set_emulate(2'b11);
    board.pace_window = 16'h0004;
    traffic(step_name[0]);

    switch_to(1);
    expect_core_period(ck_b_period, step_name[1]);
    traffic(step_name[1]);

    switch_to(0);
    expect_core_period(ck_a_period, step_name[2]);
    traffic(step_name[2]);

    report_source();
    report_lags();
    for (int at = 0; at < STEPS; at++) report_step(at);
    if (phase_faults > 0) $display("PHASE FAULT: %0d in all", phase_faults);
    $display("switch check: %s, %0d phases after a switch more than %0.0f ps under ck_a's own at the pin",
             switch_faults ? "fail" : "pass", switch_faults, ps(SWITCH_MARGIN));
    if (board.errors == 0 && phase_faults == 0)
      $display("CLOCK SWITCH NETLIST PASS: every phase at least %0.3f ps at the root and %0d leaf probes", ps(limit),
               LEAVES);
    else
      $error("CLOCK SWITCH NETLIST FAIL: %0d phase faults, %0d bench errors%s", phase_faults, board.errors,
             shortest_phase < limit ? $sformatf("; shortest phase %0.3f ps, the %s", ps(shortest_phase),
             shortest_where) : "");
    $finish;
  end

  initial begin
    #(200000);
    $error("CLOCK SWITCH NETLIST FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

  initial begin
    #1;
    forever begin
      #(20);
      board.tick();
    end
  end

endmodule
