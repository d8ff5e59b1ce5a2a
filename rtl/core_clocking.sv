// Core clock select, scan clock roots and reset synchronizers.
module core_clocking (
  input  logic ck_a,
  input  logic ck_b,
  input  logic ck_sel,
  input  logic fc_clk,
  input  logic line_clk,
  input  logic reg_clk,
  input  logic scan_clk,
  input  logic core_rst_n,
  input  logic fc_rst_n,
  input  logic line_rst_n,
  input  logic reg_rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  output logic core_clk,
  output logic fc_root,
  output logic line_root,
  output logic reg_root,
  output logic rst_core_n,
  output logic rst_core_fc_n,
  output logic rst_fc_core_n,
  output logic rst_core_line_n,
  output logic rst_line_core_n,
  output logic rst_core_reg_n,
  output logic rst_reg_core_n,
  output logic rst_cfg_n,
  output logic rst_epoch_n,
  output logic line_in_reset,
  output logic fc_in_reset
);

  logic select_a_meta;
  logic select_a;
  logic select_b_meta;
  logic select_b;
  logic clear_a_n;
  logic clear_b_n;
  logic cut_a;
  logic cut_b;
  logic leg_a;
  logic leg_b;
  logic leg_scan;
  logic line_seen_n;
  logic fc_seen_n;
  logic release_fc_n;
  logic release_line_n;
  logic release_reg_n;

  // SELECT SYNCHRONIZERS
  // Each side starts only after the other side's enable has fallen. A core reset clears the side that ck_sel
  // does not name, asynchronously, so the mux leaves a stopped clock without an edge of it. The named side is
  // left alone and keeps the core clock running through the reset, so every synchronous reset in the core is
  // clocked while it is held.
  assign clear_a_n = core_rst_n || !ck_sel;
  assign clear_b_n = core_rst_n || ck_sel;

  always_ff @(posedge ck_a or negedge clear_a_n) begin
    if (!clear_a_n) begin
      select_a_meta <= 1'b0;
      select_a <= 1'b0;
    end else begin
      select_a_meta <= !ck_sel && !select_b;
      select_a <= select_a_meta;
    end
  end

  always_ff @(posedge ck_b or negedge clear_b_n) begin
    if (!clear_b_n) begin
      select_b_meta <= 1'b0;
      select_b <= 1'b0;
    end else begin
      select_b_meta <= ck_sel && !select_a;
      select_b <= select_b_meta;
    end
  end

  // CLOCK CUTS
  // A PLL that stops high would hold the enable latch of its gate closed on whatever it powered up with, and a
  // core reset could not reach it. The side that a core reset clears therefore also has its clock held low
  // ahead of the gate, so the latch opens and takes the cleared select.
  clock_mux u_cut_a (
    .clock_0   (ck_a),
    .clock_1   (1'b0),
    .select    (!clear_a_n),
    .clock_out (cut_a)
  );

  clock_mux u_cut_b (
    .clock_0   (ck_b),
    .clock_1   (1'b0),
    .select    (!clear_b_n),
    .clock_out (cut_b)
  );

  // CORE CLOCK LEGS
  // The functional legs have no test enable, because scan_en high would
  // otherwise run them beside scan_clk in shift. The scan leg takes scan_en
  // like every other clock gate.
  clock_gate u_gate_a (
    .clock       (cut_a),
    .enable      (select_a && !scan_mode),
    .test_enable (1'b0),
    .gated_clock (leg_a)
  );

  clock_gate u_gate_b (
    .clock       (cut_b),
    .enable      (select_b && !scan_mode),
    .test_enable (1'b0),
    .gated_clock (leg_b)
  );

  clock_gate u_gate_scan (
    .clock       (scan_clk),
    .enable      (scan_mode),
    .test_enable (scan_en),
    .gated_clock (leg_scan)
  );

  clock_or u_core_root (
    .clock_a   (leg_a),
    .clock_b   (leg_b),
    .clock_c   (leg_scan),
    .clock_out (core_clk)
  );

  // SCAN ROOT MUXES
  clock_mux u_fc_root (
    .clock_0   (fc_clk),
    .clock_1   (scan_clk),
    .select    (scan_mode),
    .clock_out (fc_root)
  );

  clock_mux u_line_root (
    .clock_0   (line_clk),
    .clock_1   (scan_clk),
    .select    (scan_mode),
    .clock_out (line_root)
  );

  clock_mux u_reg_root (
    .clock_0   (reg_clk),
    .clock_1   (scan_clk),
    .select    (scan_mode),
    .clock_out (reg_root)
  );

  // CORE DOMAIN RESETS
  reset_sync u_rst_core (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (rst_core_n)
  );

  reset_sync u_rst_core_fc (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n && fc_rst_n),
    .reset_out_n (rst_core_fc_n)
  );

  reset_sync u_rst_core_line (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n && line_rst_n),
    .reset_out_n (rst_core_line_n)
  );

  reset_sync u_rst_core_reg (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n && reg_rst_n),
    .reset_out_n (rst_core_reg_n)
  );

  reset_sync u_rst_cfg (
    .clock       (core_clk),
    .reset_in_n  (reg_rst_n),
    .reset_out_n (rst_cfg_n)
  );

  reset_sync u_rst_epoch (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n || fc_rst_n || line_rst_n || reg_rst_n),
    .reset_out_n (rst_epoch_n)
  );

  // RESET LEVELS IN THE CORE
  // A catcher holds even a short line or fc_clk reset pulse for two core
  // cycles, so the level never misses a reset that the FIFO synchronizers saw.
  reset_sync u_line_seen (
    .clock       (core_clk),
    .reset_in_n  (line_rst_n),
    .reset_out_n (line_seen_n)
  );

  sync_2ff u_line_in_reset (
    .clock    (core_clk),
    .reset_n  (rst_core_n),
    .data_in  (!line_seen_n),
    .data_out (line_in_reset)
  );

  reset_sync u_fc_seen (
    .clock       (core_clk),
    .reset_in_n  (fc_rst_n),
    .reset_out_n (fc_seen_n)
  );

  sync_2ff u_fc_in_reset (
    .clock    (core_clk),
    .reset_n  (rst_core_n),
    .data_in  (!fc_seen_n),
    .data_out (fc_in_reset)
  );

  // PORT DOMAIN RESETS
  // A core reset clears the core side of each crossing on the core clock.
  // Each port side therefore leaves reset only after a core-clock twin of its
  // core side's synchronizer has, whichever reset ends first, and never sees
  // stale pointers.
  reset_sync u_release_fc (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n && fc_rst_n),
    .reset_out_n (release_fc_n)
  );

  reset_sync u_rst_fc_core (
    .clock       (fc_root),
    .reset_in_n  (release_fc_n),
    .reset_out_n (rst_fc_core_n)
  );

  reset_sync u_release_line (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n && line_rst_n),
    .reset_out_n (release_line_n)
  );

  reset_sync u_rst_line_core (
    .clock       (line_root),
    .reset_in_n  (release_line_n),
    .reset_out_n (rst_line_core_n)
  );

  // The register side takes reg_rst_n alone. A core reset leaves it running, so a host access that rg_ack has
  // answered finishes its handshake, and one not yet answered waits for the core.
  reset_sync u_release_reg (
    .clock       (core_clk),
    .reset_in_n  (reg_rst_n),
    .reset_out_n (release_reg_n)
  );

  reset_sync u_rst_reg_core (
    .clock       (reg_root),
    .reset_in_n  (release_reg_n),
    .reset_out_n (rst_reg_core_n)
  );

endmodule
