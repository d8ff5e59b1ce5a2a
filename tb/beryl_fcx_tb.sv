module beryl_fcx_tb;
  import fcx_tb_pkg::*;
  import ref_model_pkg::*;
  import scoreboard_pkg::*;
  import far_end_pkg::*;

  // CLOCKS AND RESETS
  logic ck_a;
  logic ck_b;
  logic ck_sel;
  logic fc_clk;
  logic line_clk;
  logic reg_clk;
  logic scan_clk;
  logic core_rst_n;
  logic fc_rst_n;
  logic line_rst_n;
  logic reg_rst_n;

  realtime ck_a_period;
  realtime ck_b_period;
  realtime fc_period;
  realtime line_period;
  realtime reg_period;
  realtime core_period;

  // CLIENT PORTS
  logic [63:0] cl0_rx_data;
  logic [7:0] cl0_rx_ctrl;
  logic [63:0] cl0_tx_data;
  logic [7:0] cl0_tx_ctrl;
  logic [63:0] cl1_rx_data;
  logic [7:0] cl1_rx_ctrl;
  logic [63:0] cl1_tx_data;
  logic [7:0] cl1_tx_ctrl;

  // LINE PORT
  logic [127:0] ln_tx_data;
  logic ln_tx_valid;
  logic ln_tx_sop;
  logic ln_tx_eop;
  logic ln_tx_abort;
  logic ln_tx_port;
  logic ln_tx_ready;
  logic [127:0] ln_rx_data;
  logic ln_rx_valid;
  logic ln_rx_sop;
  logic ln_rx_eop;
  logic ln_rx_port;
  logic [1:0] ln_rx_ready;

  // REGISTER AND SCAN PORTS
  logic rg_req;
  logic rg_write;
  logic [11:0] rg_addr;
  logic [31:0] rg_wdata;
  logic rg_ack;
  logic [31:0] rg_rdata;
  logic [15:0] scan_in;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_out;

  // DESIGN
  beryl_fcx dut (
    .ck_a        (ck_a),
    .ck_b        (ck_b),
    .ck_sel      (ck_sel),
    .fc_clk      (fc_clk),
    .line_clk    (line_clk),
    .reg_clk     (reg_clk),
    .scan_clk    (scan_clk),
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
    .scan_in     (scan_in),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_out    (scan_out)
  );

  // MODELS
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

  // RUN SETTINGS
  string test_name;
  int seed;
  int exchange_depth;
  bit gfc16;
  bit checking;
  realtime watchdog_ns;
  int touched[$];
  logic [14:0] ox_count[2];
  int core_reset_cycles[2];      // fc_clk and line_clk cycles since core_rst_n fell
  int line_reset_cycles;
  int running_chains;
  bit stop_streams;
  logic [3:0] power_up_epoch;

  // CLOCK GENERATION
  // The high phase is rounded down to the picosecond, so the period stays exact.
  function automatic realtime high_phase(realtime period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  bit ck_a_running;
  bit ck_b_running;
  bit fc_running;

  initial begin
    ck_a = 0;
    #0.113;
    forever begin
      if (ck_a_running) begin
        ck_a = 1;
        #(high_phase(ck_a_period));
        ck_a = 0;
        #(ck_a_period - high_phase(ck_a_period));
      end
      else #(ck_a_period);
    end
  end

  initial begin
    ck_b = 0;
    #0.377;
    forever begin
      if (ck_b_running) begin
        ck_b = 1;
        #(high_phase(ck_b_period));
        ck_b = 0;
        #(ck_b_period - high_phase(ck_b_period));
      end
      else #(ck_b_period);
    end
  end

  initial begin
    fc_clk = 0;
    #0.531;
    forever begin
      if (fc_running) begin
        fc_clk = 1;
        #(high_phase(fc_period));
        fc_clk = 0;
        #(fc_period - high_phase(fc_period));
      end
      else #(fc_period);
    end
  end

  initial begin
    line_clk = 0;
    #0.719;
    forever begin
      line_clk = 1;
      #(high_phase(line_period));
      line_clk = 0;
      #(line_period - high_phase(line_period));
    end
  end

  initial begin
    reg_clk = 0;
    #1.303;
    forever begin
      reg_clk = 1;
      #(high_phase(reg_period));
      reg_clk = 0;
      #(reg_period - high_phase(reg_period));
    end
  end

  // SETUP
  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("exch_depth=%d", exchange_depth)) exchange_depth = 32;
    gfc16 = $test$plusargs("gfc16") || test_name == "gfc16";
    ck_a_period = 0.941;
    if ($value$plusargs("period_ns=%f", period)) ck_a_period = period;
    ck_b_period = 1.882;
    fc_period = gfc16 ? 4.705 : 2.352;
    line_period = 2.0;
    reg_period = 10.0;
    core_period = gfc16 ? ck_b_period : ck_a_period;
    ck_a_running = 1;
    ck_b_running = 1;
    fc_running = 1;

    board = new(exchange_depth);
    board.core_period = core_period;
    board.fc_period = fc_period;
    board.line_period = line_period;
    board.verbose = $test$plusargs("verbose");
    if ($value$plusargs("max_errors=%d", board.max_errors)) ;

    ck_sel = gfc16;
    scan_clk = 0;
    scan_in = '0;
    scan_en = 0;
    scan_mode = 0;
    core_rst_n = 1;
    fc_rst_n = 1;
    line_rst_n = 1;
    reg_rst_n = 1;
    regs.in_reset = 1;
    line.in_reset = 1;
    checking = 0;
    core_reset_cycles = '{0, 0};
    line_reset_cycles = 0;
    ox_count[0] = 0;
    ox_count[1] = 0;
    running_chains = 0;
    stop_streams = 0;
    watchdog_ns = 400000;
    if ($value$plusargs("watchdog_us=%f", period)) watchdog_ns = period * 1000;
  end

  // POWER-ON RESET
  // The resets fall just after time zero, so that the edge clears the asynchronously reset flops from any
  // start state, as the level does in silicon.
  initial begin
    #0.1;
    core_rst_n = 0;
    fc_rst_n = 0;
    line_rst_n = 0;
    reg_rst_n = 0;
  end

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_ns);
    board.error($sformatf("watchdog: test %s still running after %0.0f ns; %s", test_name, watchdog_ns, board.outstanding()));
    $display("BENCH FAIL");
    $finish;
  end

  // MODEL TIME
  initial begin
    #1;
    forever begin
      #(20);
      board.tick();
    end
  end

  // PORT CHECKS
  // During a core reset the line port holds valid and ready low and the client ports send IDLE,
  // once the reset has had a few cycles of each clock to act. scan_out is not judged, because the
  // stitched netlist drives it from the chains.
  always @(negedge line_clk) begin
    core_reset_cycles[1] = core_rst_n ? 0 : core_reset_cycles[1] + 1;
    line_reset_cycles = line_rst_n ? 0 : line_reset_cycles + 1;
    if (checking) begin
      if (core_reset_cycles[1] > 6 && (ln_tx_valid !== 1'b0 || ln_rx_ready !== 2'b00))
        board.error($sformatf("during the core reset ln_tx_valid is %b and ln_rx_ready %b", ln_tx_valid, ln_rx_ready));
      if (line_reset_cycles > 6 && ln_rx_ready !== 2'b00)
        board.error($sformatf("during the line reset ln_rx_ready is %b", ln_rx_ready));
    end
  end

  always @(negedge fc_clk) begin
    core_reset_cycles[0] = core_rst_n ? 0 : core_reset_cycles[0] + 1;
    if (checking && core_reset_cycles[0] > 6) begin
      if ({cl0_tx_ctrl, cl0_tx_data} !== os_word(OS_IDLE) || {cl1_tx_ctrl, cl1_tx_data} !== os_word(OS_IDLE))
        board.error($sformatf("during the core reset the client ports send %02h %016h and %02h %016h", cl0_tx_ctrl,
                              cl0_tx_data, cl1_tx_ctrl, cl1_tx_data));
    end
  end

  // HELPERS
  function automatic logic [15:0] next_ox(int port);
    ox_count[port]++;
    return {port[0], ox_count[port]};
  endfunction

  function automatic void touch(int device);
    foreach (touched[i]) if (touched[i] == device) return;
    touched.push_back(device);
  endfunction

  function automatic void send(int port, client_frame frame);
    if (frame.fcsb) touch(frame.device);
    if (port == 0) client0.send(frame);
    else client1.send(frame);
  endfunction

  function automatic bit client_idle(int port);
    return port == 0 ? client0.idle() : client1.idle();
  endfunction

  function automatic bit has_status(int port, logic [15:0] ox_id);
    return port == 0 ? client0.status_seen.exists(ox_id) : client1.status_seen.exists(ox_id);
  endfunction

  function automatic void set_checking(bit on);
    checking = on;
    client0.checking = on;
    client1.checking = on;
    line.checking = on;
    regs.checking = on;
    board.active = on;
  endfunction

  function automatic line_frame forward_frame(int port, int count);
    client_frame frame;
    line_frame wrapped;
    frame = plain_frame(port, count, 16'hF000 | ($urandom() & 16'h0FFF), 8'h0A);
    wrapped = wrap_client_frame(frame, KIND_FORWARD, frame.eof_type);
    return wrapped;
  endfunction

  task automatic cycles(int count);
    #(count * core_period);
  endtask

  task automatic wait_status(int port, logic [15:0] ox_id, realtime limit = 20000);
    realtime started;
    started = $realtime;
    while (!has_status(port, ox_id)) begin
      if ($realtime - started > limit) begin
        board.error($sformatf("no status reached client %0d for OX_ID %04h within %0.0f ns", port, ox_id, limit));
        return;
      end
      #(4 * fc_period);
    end
  endtask

  // the command got a local answer with this status
  task automatic expect_local(int port, logic [15:0] ox_id, logic [7:0] status, logic [7:0] sense, string what);
    logic [15:0] seen;
    bit local_answer;
    wait_status(port, ox_id);
    seen = port == 0 ? client0.status_word[ox_id] : client1.status_word[ox_id];
    local_answer = port == 0 ? client0.status_local[ox_id] : client1.status_local[ox_id];
    if (!local_answer || seen != {status, sense})
      board.error($sformatf("%s: OX_ID %04h got %s status %02h sense %02h, expected a local answer %02h sense %02h", what, ox_id,
                            local_answer ? "local" : "remote", seen[15:8], seen[7:0], status, sense));
  endtask

  task automatic wait_links(realtime limit = 20000);
    realtime started;
    started = $realtime;
    while (!client0.link_up() || !client1.link_up()) begin
      if ($realtime - started > limit) begin
        board.error($sformatf("client links not up after %0.0f ns (port 0 %0d, port 1 %0d)", limit, client0.link_up(),
                              client1.link_up()));
        return;
      end
      #(4 * fc_period);
    end
  endtask

  // DRAIN AND CHECK
  task automatic quiesce(realtime limit = 60000);
    realtime started;
    started = $realtime;
    forever begin
      string left;
      left = board.outstanding();
      if (client0.idle() && client1.idle() && line.idle() && left == "") break;
      if ($realtime - started > limit) begin
        board.error($sformatf("traffic did not drain within %0.0f ns:%s clients idle %0d %0d, line idle %0d", limit, left,
                              client0.idle(), client1.idle(), line.idle()));
        break;
      end
      #(100);
    end
    #(board.horizon() + 20 * fc_period);
    board.tick(1);
    board.settle_statuses();
    board.drop_optional();
  endtask

  task automatic read_counters();
    logic [31:0] value;
    for (int index = 0; index < COUNTERS; index++) begin
      regs.read(REG_COUNTER_BASE + 4 * index, value);
      board.check_counter(index, value);
    end
  endtask

  task automatic check_status(bit links = 1);
    logic [31:0] value;
    regs.read(REG_STATUS, value);
    if (value[0] || value[1] || value[2]) board.error($sformatf("STATUS %08h shows a sweep or reset in progress", value));
    if (links && value[4:3] != 2'b11) board.error($sformatf("STATUS %08h does not show both links up", value));
    board.check_open_and_epoch(value[15:8], value[19:16]);
  endtask

  task automatic check_devices(int devices[$]);
    logic [63:0] word;
    foreach (devices[i]) begin
      regs.read_device(devices[i], word);
      board.check_device(devices[i], word);
    end
  endtask

  // At rest each client holds exactly the one frame credit that the design advertises.
  task automatic checkpoint();
    logic [31:0] value;
    quiesce();
    check_status();
    read_counters();
    check_devices(touched);
    touched.delete();
    regs.read(REG_CONFIG, value);
    if (value[1:0] != board.emulate || value[31:16] != board.pace_window)
      board.error($sformatf("CONFIG reads %08h, emulate %b and pace window %0d were written", value, board.emulate,
                            board.pace_window));
    regs.read(REG_TX_CREDIT, value);
    if (value[15:0] != {board.tx_credit[1], board.tx_credit[0]})
      board.error($sformatf("TX_CREDIT reads %08h, %02h%02h was written", value, board.tx_credit[1], board.tx_credit[0]));
    if (!client0.withhold && client0.link_up() && client0.credit != 1)
      board.error($sformatf("client 0 holds %0d credits at rest", client0.credit));
    if (!client1.withhold && client1.link_up() && client1.credit != 1)
      board.error($sformatf("client 1 holds %0d credits at rest", client1.credit));
  endtask

  // CONFIGURATION
  task automatic configure(logic [1:0] emulate, logic [15:0] pace_window);
    regs.write(REG_CONFIG, {pace_window, 8'h00, 6'h0, emulate});
    board.set_emulate(emulate);
    board.pace_window = pace_window;
  endtask

  task automatic clear_counters(logic [15:0] mask = 16'hFFFF);
    regs.write(REG_COUNTER_CLEAR, mask);
    board.clear_counters(mask);
  endtask

  // POWER-UP
  task automatic power_up();
    logic [31:0] value;
    realtime released;
    #(100);
    #(3.3);
    released = $realtime;
    core_rst_n = 1;
    fc_rst_n = 1;
    line_rst_n = 1;
    reg_rst_n = 1;
    regs.in_reset = 0;
    line.in_reset = 0;
    #(20 * fc_period);
    set_checking(1);
    wait_links();
    check_sweep_time(released);
    check_status();
    regs.read(REG_STATUS, value);
    power_up_epoch = value[19:16];
  endtask

  // The link reset starts only once the 256-cycle sweep after a core reset has finished.
  function automatic void check_sweep_time(realtime released);
    if (client0.first_lr_time >= 0 && client0.first_lr_time - released < 256 * core_period)
      board.error($sformatf("LR came %0.1f ns after the core reset, before the 256-cycle sweep could end",
                            client0.first_lr_time - released));
  endfunction

  // FINISH
  task automatic finish_test();
    checkpoint();
    if (board.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // FIGURES
  function automatic int per_kcycle(longint words, realtime span);
    return int'(words * 1000.0 * core_period / span);
  endfunction

  // TESTS
  `include "beryl_fcx_tests.svh"
  `include "beryl_fcx_directed.svh"

  initial begin
    #0.5;
    void'($urandom(seed));
    power_up();
    case (test_name)
      "workload": test_workload();
      "chains": test_chains();
      "collide": test_collide();
      "errors": test_errors();
      "latency": test_latency();
      "gfc16": begin
        test_cut_frames();
        test_credit_edges();
        test_gfc16();
      end
      "stall": begin
        test_stall();
        test_cut_frames();
        test_credit_edges();
      end
      "resets": test_resets();
      "registers": begin
        test_registers();
        test_counter_wrap();
      end
      "random": test_random();
      "directed": test_directed();
      default: board.error($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
