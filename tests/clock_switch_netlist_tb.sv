`timescale 1ns/1ps

module clock_switch_netlist_tb;
  import fcx_tb_pkg::*;
  import scoreboard_pkg::*;
  import clock_leaves_pkg::*;

  localparam realtime RESET_TIME = 200.0;     // all four resets asserted from power-up
  localparam int STEPS = 3;
  localparam int SHOWN_FAULTS = 10;
  localparam realtime CK_A_START = 0.113;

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

  realtime ck_a_period = 0.941;
  realtime ck_b_period = 1.882;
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
  function automatic realtime high_phase(realtime period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  initial begin
    ck_a = 0;
    #(CK_A_START);
    forever begin
      ck_a = 1;
      #(high_phase(ck_a_period));
      ck_a = 0;
      #(ck_a_period - high_phase(ck_a_period));
    end
  end

  initial begin
    ck_b = 0;
    #(CK_A_START + high_phase(ck_a_period) + 0.235);
    forever begin
      ck_b = 1;
      #(high_phase(ck_b_period));
      ck_b = 0;
      #(ck_b_period - high_phase(ck_b_period));
    end
  end

  initial begin
    fc_clk = 0;
    #0.531;
    forever begin
      fc_clk = 1;
      #(high_phase(fc_period));
      fc_clk = 0;
      #(fc_period - high_phase(fc_period));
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
  // Probe 0 is the output of the core clock OR, the others are the leaf pins that clock_leaves reads.
  localparam int PROBES = LEAVES + 1;

  wire [LEAVES-1:0] leaf_clock;
  clock_leaves leaves (.leaf_clock(leaf_clock));

  wire root_clock = dut.\u_clocking.u_core_root.u_cell .Y;
  wire [PROBES-1:0] probe = {leaf_clock, root_clock};

  string step_name [STEPS] = '{"on ck_a after the reset", "switched to ck_b", "switched back to ck_a"};
  realtime limit;
  bit literal;
  bit checking;
  int step;
  int phase_faults;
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
    return index == 0 ? "core clock root u_clocking.u_core_root.u_cell/Y" : leaf_name(index - 1);
  endfunction

  initial begin
    real value;
    limit = 0.4695;
    if ($value$plusargs("min_phase_ns=%f", value)) limit = value;
    literal = $test$plusargs("literal");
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
    foreach (handover_low[at]) handover_low[at] = 0;
    foreach (lag[index]) lag[index] = -1;
  end

  function automatic void phase_fault(string text);
    phase_faults++;
    if (phase_faults <= SHOWN_FAULTS) $display("PHASE FAULT %0.3f ns, %s: %s", $realtime, step_name[step], text);
  endfunction

  // The rise and fall delays of the clock path stretch one phase of ck_a and shorten the other at every pin. A
  // pin's ck_a phases before the first switch are its reference, so from the first switch on a phase fails where
  // it is under the limit and also more than 5 ps under the reference. A literal run takes the limit alone.
  function automatic realtime allowed(int index, logic level);
    realtime steady;
    if (literal) return limit;
    steady = level ? steady_high[index] : steady_low[index];
    return steady - 0.005 < limit ? steady - 0.005 : limit;
  endfunction

  // A phase counts when it starts and ends on a known level. While the check runs, an unknown level is a fault.
  function automatic void clock_edge(int index, logic level);
    realtime length;
    length = $realtime - last_edge[index];
    if (checking && $isunknown(level)) begin
      phase_fault($sformatf("%s goes to %b", probe_name(index), level));
    end else if (checking && !$isunknown(last_level[index]) && level !== last_level[index]) begin
      phases[index][step]++;
      if (last_level[index] && length < shortest_high[index][step]) shortest_high[index][step] = length;
      if (!last_level[index] && length < shortest_low[index][step]) shortest_low[index][step] = length;
      if (index == 0 && !last_level[index] && step > 0 && $realtime - switched_at < 50 && length > handover_low[step])
        handover_low[step] = length;
      if (step > 0 && length < allowed(index, last_level[index]))
        phase_fault($sformatf("%s %s phase of %0.3f ns, under %0.4f ns", probe_name(index),
                              last_level[index] ? "high" : "low", length, allowed(index, last_level[index])));
    end
    if (checking && step == 0 && level === 1'b1)
      lag[index] = ((longint'(($realtime - CK_A_START) * 1000) % longint'(ck_a_period * 1000))) / 1000.0;
    if (index == 0 && level === 1'b1) root_edges++;
    last_level[index] = level;
    last_edge[index] = $realtime;
  endfunction

  for (genvar index = 0; index < PROBES; index++) begin : monitor
    always @(probe[index]) clock_edge(index, probe[index]);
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
        phase_fault($sformatf("%s not steady on ck_a, shortest high %0.3f ns and low %0.3f ns", probe_name(index),
                              shortest_high[index][0], shortest_low[index][0]));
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
      board.error($sformatf("%s: %0d rising edges at the core clock root in 200 periods of %0.3f ns", what, edges,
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
    $display("%s: root shortest high %0.3f ns, low %0.3f ns in %0d phases%s", step_name[at], shortest_high[0][at],
             shortest_low[0][at], phases[0][at], at ? $sformatf(", low phase at the handover %0.3f ns",
             handover_low[at]) : "");
    $display("%s: leaves shortest high %0.3f ns at %s", step_name[at], leaf_high, probe_name(high_at));
    $display("%s: leaves shortest low %0.3f ns at %s", step_name[at], leaf_low, probe_name(low_at));
    $display("%s: %0d of %0d leaf probes clocked", step_name[at], clocked, LEAVES);
    if (phases[0][at] < 100) board.error($sformatf("%s: only %0d phases at the core clock root", step_name[at],
                                                   phases[0][at]));
    if (at == 0 && (steady_low[0] < limit || steady_high[0] < limit))
      $display("note: ck_a itself reaches the root with a high phase of %0.3f ns and a low phase of %0.3f ns",
               steady_high[0], steady_low[0]);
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
    $display("rising edges on ck_a: the root %0.3f ns behind ck_a, the leaves %0.3f to %0.3f ns behind the root",
             lag[0], least, most);
    if ($test$plusargs("delays") && (lag[0] < 0.02 || least < 0.02))
      board.error("the clock path shows no delays, though the run was to have the layout's");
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

    report_lags();
    for (int at = 0; at < STEPS; at++) report_step(at);
    if (phase_faults > SHOWN_FAULTS) $display("PHASE FAULT: %0d in all", phase_faults);
    if (board.errors == 0 && phase_faults == 0)
      $display("CLOCK SWITCH NETLIST PASS: limit %0.4f ns, %0d probes", limit, PROBES);
    else
      $error("CLOCK SWITCH NETLIST FAIL: %0d phase faults, %0d bench errors", phase_faults, board.errors);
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
