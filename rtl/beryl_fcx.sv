// Top level of the FICON channel-extension engine.
module beryl_fcx #(
  parameter int EXCH_DEPTH = 32
) (
  // CLOCKS AND RESETS
  input  logic         ck_a,
  input  logic         ck_b,
  input  logic         ck_sel,
  input  logic         fc_clk,
  input  logic         line_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         fc_rst_n,
  input  logic         line_rst_n,
  input  logic         reg_rst_n,

  // CLIENT PORT 0
  input  logic [63:0]  cl0_rx_data,
  input  logic [7:0]   cl0_rx_ctrl,
  output logic [63:0]  cl0_tx_data,
  output logic [7:0]   cl0_tx_ctrl,

  // CLIENT PORT 1
  input  logic [63:0]  cl1_rx_data,
  input  logic [7:0]   cl1_rx_ctrl,
  output logic [63:0]  cl1_tx_data,
  output logic [7:0]   cl1_tx_ctrl,

  // LINE PORT
  output logic [127:0] ln_tx_data,
  output logic         ln_tx_valid,
  output logic         ln_tx_sop,
  output logic         ln_tx_eop,
  output logic         ln_tx_abort,
  output logic         ln_tx_port,
  input  logic         ln_tx_ready,
  input  logic [127:0] ln_rx_data,
  input  logic         ln_rx_valid,
  input  logic         ln_rx_sop,
  input  logic         ln_rx_eop,
  input  logic         ln_rx_port,
  output logic [1:0]   ln_rx_ready,

  // REGISTER PORT
  input  logic         rg_req,
  input  logic         rg_write,
  input  logic [11:0]  rg_addr,
  input  logic [31:0]  rg_wdata,
  output logic         rg_ack,
  output logic [31:0]  rg_rdata,

  // SCAN
  input  logic [15:0]  scan_in,
  input  logic         scan_en,
  input  logic         scan_mode,
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  logic core_clk;
  logic fc_root;
  logic line_root;
  logic reg_root;
  logic rst_core_n;
  logic rst_core_fc_n;
  logic rst_fc_core_n;
  logic rst_core_line_n;
  logic rst_line_core_n;
  logic rst_core_reg_n;
  logic rst_reg_core_n;
  logic rst_cfg_n;
  logic rst_epoch_n;
  logic line_in_reset;
  logic fc_in_reset;

  // CLIENT RECEIVE
  logic [1:0]       link_up_fc;
  logic [1:0]       rx_idle;
  logic [1:0]       rx_rrdy;
  logic [1:0]       rx_lr;
  logic [1:0]       rx_lrr;
  logic [1:0]       head_valid;
  logic [1:0][2:0]  head_class;
  logic [1:0][63:0] head_data;
  logic [1:0]       head_pop;

  // RECEIVE STREAM AND VERDICTS
  logic        rx_valid;
  logic [1:0]  rx_discard;
  logic [1:0]  rx_kept;
  logic        rx_credited;
  logic [1:0]  rrdy_launch;
  logic        rx_port;
  logic [1:0]  rx_kind;
  logic [63:0] rx_data;
  logic [8:0]  rx_index;
  logic [1:0]  rx_end_type;
  logic        vd_valid;
  logic        vd_port;
  logic        vd_good;
  logic        vd_crc_error;
  logic        vd_truncated;

  // IU REQUESTS AND DECISIONS
  logic        iu_valid;
  logic        iu_ready;
  logic        iu_port;
  logic [2:0]  iu_slot;
  logic [9:0]  iu_device;
  logic        iu_command;
  logic [7:0]  iu_command_code;
  logic        iu_chain;
  logic [15:0] iu_ox_id;
  logic [15:0] iu_rx_id;
  logic [23:0] iu_s_id;
  logic [23:0] iu_d_id;
  logic [15:0] iu_ccw_number;
  logic        dec_valid;
  logic        dec_port;
  logic [2:0]  dec_slot;
  logic [3:0]  dec_kind;
  logic [5:0]  dec_tag;
  logic [3:0]  dec_epoch;
  logic [7:0]  dec_sense;
  logic        wrap_valid;
  logic        wrap_port;
  logic [2:0]  wrap_slot;
  logic [3:0]  wrap_kind;
  logic [5:0]  wrap_tag;
  logic [3:0]  wrap_epoch;
  logic [7:0]  wrap_sense;
  logic [1:0]  hold_req;
  logic [1:0]  tx_grant;

  // EXCHANGES AND RECONCILER
  logic        update_valid;
  logic        update_ready;
  logic [9:0]  update_device;
  logic        update_check;
  logic [7:0]  update_sense;
  logic        free_valid;
  logic [5:0]  free_tag;
  logic [3:0]  epoch;
  logic        alloc_valid;
  logic [5:0]  alloc_tag;
  logic        alloc_port;
  logic [9:0]  alloc_device;
  logic [15:0] alloc_ox_id;
  logic        sweep_busy;
  logic        walk_busy;
  logic [7:0]  open_count;

  // LOCAL ANSWERS
  logic [1:0]       resp_valid;
  logic [1:0][71:0] resp_word;
  logic [1:0]       resp_ready;

  // PENDING QUEUES TO THE LINE
  logic          drop_all;
  logic [1:0]    link_up_core;
  logic [1:0]    rrdy_req;
  logic [1:0]    rrdy_sent;
  logic [1:0]    queue_room;
  logic          line_room;
  logic          element_valid;
  logic          element_port;
  logic          element_first;
  logic          element_last;
  logic          element_abort;
  logic [1:0]    element_end_type;
  logic [8:0]    element_count;
  logic [3:0]    element_kind;
  logic [5:0]    element_tag;
  logic [3:0]    element_epoch;
  logic [7:0]    element_sense;
  logic [7:0]    element_sof;
  logic [127:0]  element_data;

  // LINE RECEIVE
  logic [1:0]       forward_valid;
  logic [1:0][71:0] forward_word;
  logic [1:0]       forward_ready;
  logic             st_valid;
  logic             st_port;
  logic [5:0]       st_tag;
  logic [3:0]       st_epoch;
  logic [15:0]      st_ox_id;
  logic [7:0]       st_status;
  logic [7:0]       st_sense;

  // CONFIGURATION AND DEVICE READS
  logic [1:0]  cfg_emulate;
  logic [15:0] cfg_pace_window;
  logic [7:0]  cfg_tx_credit0;
  logic [7:0]  cfg_tx_credit1;
  logic        dev_rd_req;
  logic [9:0]  dev_rd_device;
  logic        dev_rd_done;
  logic [63:0] dev_rd_word;

  // COUNTER EVENTS
  logic       cnt_link_dropped;
  logic [1:0] cnt_rx_frames;
  logic       cnt_rx_bad_crc;
  logic       cnt_rx_truncated;
  logic [2:0] cnt_rx_dropped;
  logic       cnt_rx_overrun;
  logic [1:0] cnt_emulated;
  logic       cnt_checks;
  logic       cnt_status_matched;
  logic       cnt_stale_status;
  logic       cnt_ln_tx_frames;
  logic [1:0] cnt_ln_rx_frames;
  logic [1:0] cnt_ln_rx_error;
  logic [1:0] cnt_tx_frames0;
  logic [1:0] cnt_tx_frames1;

  // CLOCKING
  core_clocking u_clocking (
    .ck_a            (ck_a),
    .ck_b            (ck_b),
    .ck_sel          (ck_sel),
    .fc_clk          (fc_clk),
    .line_clk        (line_clk),
    .reg_clk         (reg_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .fc_rst_n        (fc_rst_n),
    .line_rst_n      (line_rst_n),
    .reg_rst_n       (reg_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .core_clk        (core_clk),
    .fc_root         (fc_root),
    .line_root       (line_root),
    .reg_root        (reg_root),
    .rst_core_n      (rst_core_n),
    .rst_core_fc_n   (rst_core_fc_n),
    .rst_fc_core_n   (rst_fc_core_n),
    .rst_core_line_n (rst_core_line_n),
    .rst_line_core_n (rst_line_core_n),
    .rst_core_reg_n  (rst_core_reg_n),
    .rst_reg_core_n  (rst_reg_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .rst_epoch_n     (rst_epoch_n),
    .line_in_reset   (line_in_reset),
    .fc_in_reset     (fc_in_reset)
  );

  // CLIENT RECEIVE
  client_rx u_client_rx0 (
    .fc_clk     (fc_root),
    .fc_rst_n   (rst_fc_core_n),
    .rx_data    (cl0_rx_data),
    .rx_ctrl    (cl0_rx_ctrl),
    .link_up    (link_up_fc[0]),
    .rrdy_launch (rrdy_launch[0]),
    .rx_idle    (rx_idle[0]),
    .rx_rrdy    (rx_rrdy[0]),
    .rx_lr      (rx_lr[0]),
    .rx_lrr     (rx_lrr[0]),
    .clk        (core_clk),
    .rst_n      (rst_core_fc_n),
    .head_valid (head_valid[0]),
    .head_class (head_class[0]),
    .head_data  (head_data[0]),
    .head_pop   (head_pop[0])
  );

  client_rx u_client_rx1 (
    .fc_clk     (fc_root),
    .fc_rst_n   (rst_fc_core_n),
    .rx_data    (cl1_rx_data),
    .rx_ctrl    (cl1_rx_ctrl),
    .link_up    (link_up_fc[1]),
    .rrdy_launch (rrdy_launch[1]),
    .rx_idle    (rx_idle[1]),
    .rx_rrdy    (rx_rrdy[1]),
    .rx_lr      (rx_lr[1]),
    .rx_lrr     (rx_lrr[1]),
    .clk        (core_clk),
    .rst_n      (rst_core_fc_n),
    .head_valid (head_valid[1]),
    .head_class (head_class[1]),
    .head_data  (head_data[1]),
    .head_pop   (head_pop[1])
  );

  rx_frame u_rx_frame (
    .clk              (core_clk),
    .rst_n            (rst_core_fc_n),
    .head_valid       (head_valid),
    .head_class       (head_class),
    .head_data        (head_data),
    .head_pop         (head_pop),
    .rx_kept          (rx_kept),
    .rx_valid         (rx_valid),
    .rx_port          (rx_port),
    .rx_kind          (rx_kind),
    .rx_data          (rx_data),
    .rx_index         (rx_index),
    .rx_end_type      (rx_end_type),
    .rx_credited      (rx_credited),
    .vd_valid         (vd_valid),
    .vd_port          (vd_port),
    .vd_good          (vd_good),
    .vd_crc_error     (vd_crc_error),
    .vd_truncated     (vd_truncated),
    .cnt_link_dropped (cnt_link_dropped)
  );

  // CHAIN SIDE
  iu_decode u_iu_decode (
    .clk             (core_clk),
    .rst_n           (rst_core_n),
    .drop_all        (drop_all),
    .rx_valid        (rx_valid),
    .rx_discard      (rx_discard),
    .rx_port         (rx_port),
    .rx_kind         (rx_kind),
    .rx_data         (rx_data),
    .rx_index        (rx_index),
    .vd_valid        (vd_valid),
    .vd_port         (vd_port),
    .vd_good         (vd_good),
    .cfg_pace_window (cfg_pace_window),
    .iu_valid        (iu_valid),
    .iu_ready        (iu_ready),
    .iu_port         (iu_port),
    .iu_slot         (iu_slot),
    .iu_device       (iu_device),
    .iu_command      (iu_command),
    .iu_command_code (iu_command_code),
    .iu_chain        (iu_chain),
    .iu_ox_id        (iu_ox_id),
    .iu_rx_id        (iu_rx_id),
    .iu_s_id         (iu_s_id),
    .iu_d_id         (iu_d_id),
    .iu_ccw_number   (iu_ccw_number),
    .dec_valid       (dec_valid),
    .dec_port        (dec_port),
    .dec_slot        (dec_slot),
    .dec_kind        (dec_kind),
    .dec_tag         (dec_tag),
    .dec_epoch       (dec_epoch),
    .dec_sense       (dec_sense),
    .wrap_valid      (wrap_valid),
    .wrap_port       (wrap_port),
    .wrap_slot       (wrap_slot),
    .wrap_kind       (wrap_kind),
    .wrap_tag        (wrap_tag),
    .wrap_epoch      (wrap_epoch),
    .wrap_sense      (wrap_sense),
    .hold_req        (hold_req)
  );

  chain_engine #(
    .EXCH_DEPTH (EXCH_DEPTH)
  ) u_chain (
    .clk             (core_clk),
    .rst_n           (rst_core_n),
    .line_in_reset   (line_in_reset),
    .fc_in_reset     (fc_in_reset),
    .iu_valid        (iu_valid),
    .iu_ready        (iu_ready),
    .iu_port         (iu_port),
    .iu_slot         (iu_slot),
    .iu_device       (iu_device),
    .iu_command      (iu_command),
    .iu_command_code (iu_command_code),
    .iu_chain        (iu_chain),
    .iu_ox_id        (iu_ox_id),
    .update_valid    (update_valid),
    .update_ready    (update_ready),
    .update_device   (update_device),
    .update_check    (update_check),
    .update_sense    (update_sense),
    .dev_rd_req      (dev_rd_req),
    .dev_rd_device   (dev_rd_device),
    .dev_rd_done     (dev_rd_done),
    .dev_rd_word     (dev_rd_word),
    .cfg_emulate     (cfg_emulate),
    .tx_grant        (tx_grant),
    .free_valid      (free_valid),
    .free_tag        (free_tag),
    .epoch           (epoch),
    .alloc_valid     (alloc_valid),
    .alloc_tag       (alloc_tag),
    .alloc_port      (alloc_port),
    .alloc_device    (alloc_device),
    .alloc_ox_id     (alloc_ox_id),
    .dec_valid       (dec_valid),
    .dec_port        (dec_port),
    .dec_slot        (dec_slot),
    .dec_kind        (dec_kind),
    .dec_tag         (dec_tag),
    .dec_epoch       (dec_epoch),
    .dec_sense       (dec_sense),
    .sweep_busy      (sweep_busy),
    .walk_busy       (walk_busy),
    .cnt_emulated    (cnt_emulated),
    .cnt_checks      (cnt_checks)
  );

  resp_gen u_resp_gen (
    .clk             (core_clk),
    .rst_n           (rst_core_fc_n),
    .iu_valid        (iu_valid),
    .iu_ready        (iu_ready),
    .iu_port         (iu_port),
    .iu_command      (iu_command),
    .iu_device       (iu_device),
    .iu_command_code (iu_command_code),
    .iu_ox_id        (iu_ox_id),
    .iu_rx_id        (iu_rx_id),
    .iu_s_id         (iu_s_id),
    .iu_d_id         (iu_d_id),
    .iu_ccw_number   (iu_ccw_number),
    .dec_valid       (dec_valid),
    .dec_port        (dec_port),
    .dec_kind        (dec_kind),
    .dec_sense       (dec_sense),
    .resp_valid      (resp_valid),
    .resp_word       (resp_word),
    .resp_ready      (resp_ready)
  );

  status_recon #(
    .EXCH_DEPTH (EXCH_DEPTH)
  ) u_recon (
    .clk                (core_clk),
    .rst_n              (rst_core_n),
    .rst_epoch_n        (rst_epoch_n),
    .line_in_reset      (line_in_reset),
    .fc_in_reset        (fc_in_reset),
    .walk_busy          (walk_busy),
    .st_valid           (st_valid),
    .st_port            (st_port),
    .st_tag             (st_tag),
    .st_epoch           (st_epoch),
    .st_ox_id           (st_ox_id),
    .st_status          (st_status),
    .st_sense           (st_sense),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .alloc_port         (alloc_port),
    .alloc_device       (alloc_device),
    .alloc_ox_id        (alloc_ox_id),
    .free_valid         (free_valid),
    .free_tag           (free_tag),
    .epoch              (epoch),
    .update_valid       (update_valid),
    .update_ready       (update_ready),
    .update_device      (update_device),
    .update_check       (update_check),
    .update_sense       (update_sense),
    .open_count         (open_count),
    .cnt_status_matched (cnt_status_matched),
    .cnt_stale_status   (cnt_stale_status)
  );

  // PENDING QUEUES AND LINE TRANSMIT
  pending_data u_pending (
    .clk              (core_clk),
    .rst_n            (rst_core_n),
    .line_in_reset    (line_in_reset),
    .fc_in_reset      (fc_in_reset),
    .walk_busy        (walk_busy),
    .sweep_busy       (sweep_busy),
    .drop_all         (drop_all),
    .rx_valid         (rx_valid),
    .rx_discard       (rx_discard),
    .rx_kept          (rx_kept),
    .rx_port          (rx_port),
    .rx_kind          (rx_kind),
    .rx_data          (rx_data),
    .rx_index         (rx_index),
    .rx_end_type      (rx_end_type),
    .rx_credited      (rx_credited),
    .vd_valid         (vd_valid),
    .vd_port          (vd_port),
    .vd_good          (vd_good),
    .vd_crc_error     (vd_crc_error),
    .vd_truncated     (vd_truncated),
    .wrap_valid       (wrap_valid),
    .wrap_port        (wrap_port),
    .wrap_slot        (wrap_slot),
    .wrap_kind        (wrap_kind),
    .wrap_tag         (wrap_tag),
    .wrap_epoch       (wrap_epoch),
    .wrap_sense       (wrap_sense),
    .link_up          (link_up_core),
    .rrdy_req         (rrdy_req),
    .rrdy_sent        (rrdy_sent),
    .queue_room       (queue_room),
    .line_room        (line_room),
    .element_valid    (element_valid),
    .element_port     (element_port),
    .element_first    (element_first),
    .element_last     (element_last),
    .element_abort    (element_abort),
    .element_end_type (element_end_type),
    .element_count    (element_count),
    .element_kind     (element_kind),
    .element_tag      (element_tag),
    .element_epoch    (element_epoch),
    .element_sense    (element_sense),
    .element_sof      (element_sof),
    .element_data     (element_data),
    .cnt_rx_frames    (cnt_rx_frames),
    .cnt_rx_bad_crc   (cnt_rx_bad_crc),
    .cnt_rx_truncated (cnt_rx_truncated),
    .cnt_rx_dropped   (cnt_rx_dropped),
    .cnt_rx_overrun   (cnt_rx_overrun)
  );

  line_tx u_line_tx (
    .clk              (core_clk),
    .rst_n            (rst_core_line_n),
    .drop_all         (drop_all),
    .element_valid    (element_valid),
    .element_port     (element_port),
    .element_first    (element_first),
    .element_last     (element_last),
    .element_abort    (element_abort),
    .element_end_type (element_end_type),
    .element_count    (element_count),
    .element_kind     (element_kind),
    .element_tag      (element_tag),
    .element_epoch    (element_epoch),
    .element_sense    (element_sense),
    .element_sof      (element_sof),
    .element_data     (element_data),
    .line_room        (line_room),
    .cnt_ln_tx_frames (cnt_ln_tx_frames),
    .line_clk         (line_root),
    .line_rst_n       (rst_line_core_n),
    .ln_tx_data       (ln_tx_data),
    .ln_tx_valid      (ln_tx_valid),
    .ln_tx_sop        (ln_tx_sop),
    .ln_tx_eop        (ln_tx_eop),
    .ln_tx_abort      (ln_tx_abort),
    .ln_tx_port       (ln_tx_port),
    .ln_tx_ready      (ln_tx_ready)
  );

  // LINE RECEIVE
  line_rx u_line_rx (
    .line_clk         (line_root),
    .line_rst_n       (rst_line_core_n),
    .ln_rx_data       (ln_rx_data),
    .ln_rx_valid      (ln_rx_valid),
    .ln_rx_sop        (ln_rx_sop),
    .ln_rx_eop        (ln_rx_eop),
    .ln_rx_port       (ln_rx_port),
    .ln_rx_ready      (ln_rx_ready),
    .clk              (core_clk),
    .rst_n            (rst_core_line_n),
    .forward_valid    (forward_valid),
    .forward_word     (forward_word),
    .forward_ready    (forward_ready),
    .st_valid         (st_valid),
    .st_port          (st_port),
    .st_tag           (st_tag),
    .st_epoch         (st_epoch),
    .st_ox_id         (st_ox_id),
    .st_status        (st_status),
    .st_sense         (st_sense),
    .cnt_ln_rx_frames (cnt_ln_rx_frames),
    .cnt_ln_rx_error  (cnt_ln_rx_error)
  );

  // CLIENT TRANSMIT
  client_tx u_client_tx0 (
    .clk           (core_clk),
    .rst_n         (rst_core_fc_n),
    .forward_valid (forward_valid[0]),
    .forward_word  (forward_word[0]),
    .forward_ready (forward_ready[0]),
    .resp_valid    (resp_valid[0]),
    .resp_word     (resp_word[0]),
    .resp_ready    (resp_ready[0]),
    .rrdy_req      (rrdy_req[0]),
    .rrdy_sent     (rrdy_sent[0]),
    .hold_req      (hold_req[0]),
    .sweep_busy    (sweep_busy),
    .walk_busy     (walk_busy),
    .fc_in_reset   (fc_in_reset),
    .queue_room    (queue_room[0]),
    .tx_grant      (tx_grant[0]),
    .link_up_core  (link_up_core[0]),
    .cnt_tx_frames (cnt_tx_frames0),
    .fc_clk        (fc_root),
    .fc_rst_n      (rst_fc_core_n),
    .tx_credit     (cfg_tx_credit0),
    .rx_idle       (rx_idle[0]),
    .rx_rrdy       (rx_rrdy[0]),
    .rx_lr         (rx_lr[0]),
    .rx_lrr        (rx_lrr[0]),
    .link_up       (link_up_fc[0]),
    .rrdy_launch   (rrdy_launch[0]),
    .tx_data       (cl0_tx_data),
    .tx_ctrl       (cl0_tx_ctrl)
  );

  client_tx u_client_tx1 (
    .clk           (core_clk),
    .rst_n         (rst_core_fc_n),
    .forward_valid (forward_valid[1]),
    .forward_word  (forward_word[1]),
    .forward_ready (forward_ready[1]),
    .resp_valid    (resp_valid[1]),
    .resp_word     (resp_word[1]),
    .resp_ready    (resp_ready[1]),
    .rrdy_req      (rrdy_req[1]),
    .rrdy_sent     (rrdy_sent[1]),
    .hold_req      (hold_req[1]),
    .sweep_busy    (sweep_busy),
    .walk_busy     (walk_busy),
    .fc_in_reset   (fc_in_reset),
    .queue_room    (queue_room[1]),
    .tx_grant      (tx_grant[1]),
    .link_up_core  (link_up_core[1]),
    .cnt_tx_frames (cnt_tx_frames1),
    .fc_clk        (fc_root),
    .fc_rst_n      (rst_fc_core_n),
    .tx_credit     (cfg_tx_credit1),
    .rx_idle       (rx_idle[1]),
    .rx_rrdy       (rx_rrdy[1]),
    .rx_lr         (rx_lr[1]),
    .rx_lrr        (rx_lrr[1]),
    .link_up       (link_up_fc[1]),
    .rrdy_launch   (rrdy_launch[1]),
    .tx_data       (cl1_tx_data),
    .tx_ctrl       (cl1_tx_ctrl)
  );

  // REGISTER PORT
  reg_port u_reg_port (
    .reg_clk             (reg_root),
    .reg_rst_n           (rst_reg_core_n),
    .rg_req              (rg_req),
    .rg_write            (rg_write),
    .rg_addr             (rg_addr),
    .rg_wdata            (rg_wdata),
    .rg_ack              (rg_ack),
    .rg_rdata            (rg_rdata),
    .clk                 (core_clk),
    .rst_n               (rst_core_reg_n),
    .rst_core_n          (rst_core_n),
    .rst_cfg_n           (rst_cfg_n),
    .cfg_emulate         (cfg_emulate),
    .cfg_pace_window     (cfg_pace_window),
    .cfg_tx_credit0      (cfg_tx_credit0),
    .cfg_tx_credit1      (cfg_tx_credit1),
    .dev_rd_req          (dev_rd_req),
    .dev_rd_device       (dev_rd_device),
    .dev_rd_done         (dev_rd_done),
    .dev_rd_word         (dev_rd_word),
    .sweep_busy          (sweep_busy),
    .walk_busy           (walk_busy),
    .line_in_reset       (line_in_reset),
    .fc_in_reset         (fc_in_reset),
    .link_up             (link_up_core),
    .open_count          (open_count),
    .epoch               (epoch),
    .cnt_rx_frames       (cnt_rx_frames),
    .cnt_rx_bad_crc      (cnt_rx_bad_crc),
    .cnt_rx_truncated    (cnt_rx_truncated),
    .cnt_rx_dropped      (cnt_rx_dropped),
    .cnt_rx_link_dropped (cnt_link_dropped),
    .cnt_emulated        (cnt_emulated),
    .cnt_checks          (cnt_checks),
    .cnt_status_matched  (cnt_status_matched),
    .cnt_stale_status    (cnt_stale_status),
    .cnt_ln_tx_frames    (cnt_ln_tx_frames),
    .cnt_ln_rx_frames    (cnt_ln_rx_frames),
    .cnt_ln_rx_error     (cnt_ln_rx_error),
    .cnt_tx_frames0      (cnt_tx_frames0),
    .cnt_tx_frames1      (cnt_tx_frames1),
    .cnt_rx_overrun      (cnt_rx_overrun)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

endmodule
