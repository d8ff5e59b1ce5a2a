// Client transmit: forwarded and answer crossings, merge, credit, R_RDY and link reset.
module client_tx (
  // CORE SIDE
  input  logic         clk,
  input  logic         rst_n,
  input  logic         forward_valid,
  input  logic [71:0]  forward_word,
  output logic         forward_ready,
  input  logic         resp_valid,
  input  logic [71:0]  resp_word,
  output logic         resp_ready,
  input  logic         rrdy_req,
  output logic         rrdy_sent,
  input  logic         hold_req,
  input  logic         sweep_busy,
  input  logic         walk_busy,
  input  logic         fc_in_reset,
  input  logic         queue_room,
  output logic         tx_grant,
  output logic         link_up_core,
  output logic [1:0]   cnt_tx_frames,

  // FC SIDE
  input  logic         fc_clk,
  input  logic         fc_rst_n,
  input  logic [7:0]   tx_credit,
  input  logic         rx_idle,
  input  logic         rx_rrdy,
  input  logic         rx_lr,
  input  logic         rx_lrr,
  output logic         link_up,
  output logic         rrdy_launch,
  output logic [63:0]  tx_data,
  output logic [7:0]   tx_ctrl
);

  localparam logic [2:0] LINK_DOWN = 3'd0;
  localparam logic [2:0] LINK_SEND_LR = 3'd1;
  localparam logic [2:0] LINK_WAIT_IDLE = 3'd2;
  localparam logic [2:0] LINK_SEND_LRR = 3'd3;
  localparam logic [2:0] LINK_UP = 3'd4;
  localparam logic [2:0] LINK_RECEIVE_LR = 3'd5;

  localparam logic [71:0] WORD_IDLE = {8'h80, 8'hBC, 8'h00, 48'h0};
  localparam logic [71:0] WORD_EOFA = {8'h80, 8'hBC, 8'h04, 48'h0};
  localparam logic [71:0] WORD_RRDY = {8'h80, 8'hBC, 8'h05, 48'h0};
  localparam logic [71:0] WORD_LR = {8'h80, 8'hBC, 8'h06, 48'h0};
  localparam logic [71:0] WORD_LRR = {8'h80, 8'hBC, 8'h07, 48'h0};

  // A frame starts with fourteen words in hand, not just eight, so a framer that serves the other port for a
  // while does not starve it.
  localparam logic [4:0] FORWARD_START_WORDS = 5'd14;

  // An answer is written one word a core cycle, so once three words are seen on this side the rest arrive
  // ahead of the merge.
  localparam logic [4:0] ANSWER_START_WORDS = 5'd3;

  // The last frame ahead of an LR reaches the pending queue, and the queue's room comes back through its
  // synchronizer, well within sixteen fc_clk cycles at either rate. LRR waits at least that long, so the room
  // it is sent on counts that frame.
  localparam logic [3:0] LRR_SETTLE = 4'd15;

  localparam logic       SOURCE_FORWARD = 1'b0;
  localparam logic       SOURCE_ANSWER = 1'b1;

  typedef struct packed {
    logic        ordered_set;
    logic        sof;
    logic        eof;
    logic [63:0] data;
  } entry_t;

  // Client word coding of the entries
  function automatic entry_t encode(input logic [71:0] word);
    entry_t entry;
    logic   marked;
    marked = word[71:64] == 8'h80 && word[63:56] == 8'hBC;
    entry.ordered_set = word[71:64] == 8'h80;
    entry.sof = marked && word[55:48] == 8'h01;
    entry.eof = marked && (word[55:48] == 8'h02 || word[55:48] == 8'h03 || word[55:48] == 8'h04);
    entry.data = word[63:0];
    return entry;
  endfunction

  // CORE SIDE
  entry_t      forward_entry;
  entry_t      forward_held;
  logic        forward_held_valid;
  entry_t      answer_entry;
  logic        forward_push;
  logic        answer_push;
  logic [3:0]  forward_write_address;
  logic [4:0]  forward_write_free;
  logic [3:0]  answer_write_address;
  logic [4:0]  answer_write_free;
  logic        rrdy_toggle;
  logic        sent_toggle_core;
  logic        sent_seen;
  logic        link_allowed;

  // FC SIDE
  entry_t      forward_storage [16];
  entry_t      answer_storage [16];
  logic [3:0]  forward_read_address;
  logic [4:0]  forward_fill;
  logic [3:0]  answer_read_address;
  logic [4:0]  answer_fill;
  entry_t      forward_head;
  entry_t      answer_head;
  logic        forward_head_valid;
  logic        answer_head_valid;
  logic        forward_take;
  logic        answer_take;
  logic        forward_refill;
  logic        answer_refill;
  logic [15:0] forward_eof;
  logic [3:0]  entry_offset;
  logic        forward_eof_present;
  logic        forward_start_ready;
  logic        answer_start_ready;
  logic        hold_fc;
  logic        allowed_fc;
  logic        room_fc;
  logic        toggle_fc;
  logic        toggle_seen;
  logic        rrdy_new;
  logic        sent_toggle;

  logic [2:0]  link_state;
  logic [2:0]  link_next;
  logic        in_frame;
  logic        source;
  logic [1:0]  gap;
  logic [7:0]  credit;
  logic [3:0]  rrdy_owed;
  logic        lr_pending;
  logic [3:0]  lrr_settle;
  logic        grant_fc;

  // MERGE DECISION
  entry_t      frame_head;
  logic        frame_head_valid;
  logic [71:0] out_word;
  logic        forward_pop;
  logic        answer_pop;
  logic        start_forward;
  logic        start_answer;
  logic        frame_end;
  logic        send_rrdy;
  logic        take_lr;
  logic        load_credit;

  // FORWARDED AND ANSWER FIFOS, CORE SIDE
  // Ready is registered from the room left after this cycle's push. Room only grows until the next push, so
  // it never overstates. A forwarded word is registered before its write, so the wide write enables start at
  // a register.
  always_comb begin
    forward_entry = encode(forward_word);
    answer_entry = encode(resp_word);
    forward_push = forward_valid && forward_ready;
    answer_push = resp_valid && resp_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_ready <= 1'b0;
      resp_ready <= 1'b0;
    end else begin
      forward_ready <= forward_write_free - {4'd0, forward_held_valid} - {4'd0, forward_push} != 5'd0;
      resp_ready <= answer_write_free - {4'd0, answer_push} != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_held_valid <= 1'b0;
    end else begin
      forward_held_valid <= forward_push;
    end
  end

  always_ff @(posedge clk) begin
    forward_held <= forward_entry;
  end

  always_ff @(posedge clk) begin
    if (forward_held_valid) begin
      forward_storage[forward_write_address] <= forward_held;
    end
    if (answer_push) begin
      answer_storage[answer_write_address] <= answer_entry;
    end
  end

  fifo_pointers u_forward_pointers (
    .write_clock   (clk),
    .write_reset_n (rst_n),
    .push          (forward_held_valid),
    .write_address (forward_write_address),
    .write_free    (forward_write_free),
    .read_clock    (fc_clk),
    .read_reset_n  (fc_rst_n),
    .pop           (forward_pop),
    .read_address  (forward_read_address),
    .read_fill     (forward_fill)
  );

  fifo_pointers u_answer_pointers (
    .write_clock   (clk),
    .write_reset_n (rst_n),
    .push          (answer_push),
    .write_address (answer_write_address),
    .write_free    (answer_write_free),
    .read_clock    (fc_clk),
    .read_reset_n  (fc_rst_n),
    .pop           (answer_pop),
    .read_address  (answer_read_address),
    .read_fill     (answer_fill)
  );

  // CORE CONTROL
  // The link waits out both sweeps. fc_in_reset covers the cycles before walk_busy rises, which a short fc_clk
  // reset would otherwise leave open once this side's reset has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rrdy_toggle <= 1'b0;
      sent_seen <= 1'b0;
      link_allowed <= 1'b0;
      cnt_tx_frames <= '0;
    end else begin
      rrdy_toggle <= rrdy_toggle ^ rrdy_req;
      sent_seen <= sent_toggle_core;
      link_allowed <= !sweep_busy && !walk_busy && !fc_in_reset;
      cnt_tx_frames <= {1'b0, forward_push && forward_entry.sof} + {1'b0, answer_push && answer_entry.sof};
    end
  end

  assign rrdy_sent = sent_toggle_core ^ sent_seen;
  assign rrdy_launch = send_rrdy;

  sync_2ff u_grant_sync (
    .clock    (clk),
    .reset_n  (rst_n),
    .data_in  (grant_fc),
    .data_out (tx_grant)
  );

  sync_2ff u_link_sync (
    .clock    (clk),
    .reset_n  (rst_n),
    .data_in  (link_up),
    .data_out (link_up_core)
  );

  sync_2ff u_sent_sync (
    .clock    (clk),
    .reset_n  (rst_n),
    .data_in  (sent_toggle),
    .data_out (sent_toggle_core)
  );

  // CORE TO FC LEVELS
  sync_2ff u_hold_sync (
    .clock    (fc_clk),
    .reset_n  (fc_rst_n),
    .data_in  (hold_req),
    .data_out (hold_fc)
  );

  sync_2ff u_allowed_sync (
    .clock    (fc_clk),
    .reset_n  (fc_rst_n),
    .data_in  (link_allowed),
    .data_out (allowed_fc)
  );

  sync_2ff u_room_sync (
    .clock    (fc_clk),
    .reset_n  (fc_rst_n),
    .data_in  (queue_room),
    .data_out (room_fc)
  );

  sync_2ff u_rrdy_sync (
    .clock    (fc_clk),
    .reset_n  (fc_rst_n),
    .data_in  (rrdy_toggle),
    .data_out (toggle_fc)
  );

  // FIFO HEADS
  // Each FIFO is read into a head register, so a word crosses from its storage into a register with no logic
  // but the read mux. The EOF scan is registered for the same reason. It may lag a cycle, which the two
  // ordered sets between frames cover.
  always_comb begin
    forward_refill = !forward_head_valid || forward_take;
    answer_refill = !answer_head_valid || answer_take;
    forward_pop = forward_refill && forward_fill != 5'd0;
    answer_pop = answer_refill && answer_fill != 5'd0;
    for (int i = 0; i < 16; i++) begin
      entry_offset = 4'(i) - forward_read_address;
      forward_eof[i] = forward_storage[i].eof && {1'b0, entry_offset} < forward_fill;
    end
  end

  always_ff @(posedge fc_clk) begin
    if (!fc_rst_n) begin
      forward_head_valid <= 1'b0;
      answer_head_valid <= 1'b0;
      forward_eof_present <= 1'b0;
    end else begin
      if (forward_refill) begin
        forward_head_valid <= forward_fill != 5'd0;
      end
      if (answer_refill) begin
        answer_head_valid <= answer_fill != 5'd0;
      end
      forward_eof_present <= |forward_eof;
    end
  end

  always_ff @(posedge fc_clk) begin
    if (forward_pop) begin
      forward_head <= forward_storage[forward_read_address];
    end
    if (answer_pop) begin
      answer_head <= answer_storage[answer_read_address];
    end
  end

  always_comb begin
    forward_start_ready = forward_head_valid && forward_head.sof
                          && (forward_fill + 5'd1 >= FORWARD_START_WORDS || forward_eof_present);
    answer_start_ready = answer_head_valid && answer_head.sof && answer_fill + 5'd1 >= ANSWER_START_WORDS;
    rrdy_new = toggle_fc ^ toggle_seen;
  end

  // MERGE
  // A frame runs to its end. If its words stop coming, or a new SOF shows up first, it ends with EOFa there.
  // Words left without an SOF ahead of them are drained.
  always_comb begin
    frame_head = (source == SOURCE_ANSWER) ? answer_head : forward_head;
    frame_head_valid = (source == SOURCE_ANSWER) ? answer_head_valid : forward_head_valid;
    out_word = WORD_IDLE;
    forward_take = 1'b0;
    answer_take = 1'b0;
    start_forward = 1'b0;
    start_answer = 1'b0;
    frame_end = 1'b0;
    send_rrdy = 1'b0;
    take_lr = 1'b0;

    case (link_state)
      LINK_SEND_LR: begin
        out_word = WORD_LR;
      end
      LINK_SEND_LRR: begin
        out_word = WORD_LRR;
      end
      LINK_UP: begin
        if (in_frame) begin
          if (frame_head_valid && !frame_head.sof) begin
            out_word = {frame_head.ordered_set ? 8'h80 : 8'h00, frame_head.data};
            forward_take = source == SOURCE_FORWARD;
            answer_take = source == SOURCE_ANSWER;
            frame_end = frame_head.eof;
          end else begin
            out_word = WORD_EOFA;
            frame_end = 1'b1;
          end
        end else if (lr_pending || rx_lr) begin
          take_lr = 1'b1;
        end else if (gap != 2'd2) begin
          send_rrdy = rrdy_owed != 4'd0;
          out_word = send_rrdy ? WORD_RRDY : WORD_IDLE;
        end else if (answer_start_ready && credit != 8'd0) begin
          out_word = {8'h80, answer_head.data};
          answer_take = 1'b1;
          start_answer = 1'b1;
        end else if (rrdy_owed != 4'd0) begin
          out_word = WORD_RRDY;
          send_rrdy = 1'b1;
        end else if (forward_start_ready && !hold_fc && credit != 8'd0) begin
          out_word = {8'h80, forward_head.data};
          forward_take = 1'b1;
          start_forward = 1'b1;
        end
      end
      default: begin
        out_word = WORD_IDLE;
      end
    endcase

    if (!(in_frame && source == SOURCE_FORWARD) && forward_head_valid && !forward_head.sof) begin
      forward_take = 1'b1;
    end
    if (!(in_frame && source == SOURCE_ANSWER) && answer_head_valid && !answer_head.sof) begin
      answer_take = 1'b1;
    end
  end

  // LINK RESET
  // A link reset asked for by the client waits for the end of a frame on the wire. LRR then waits, with IDLE on
  // the wire, until the pending queue has room for a maximum frame, because the link comes up with the client
  // holding one credit.
  always_comb begin
    link_next = link_state;
    load_credit = 1'b0;
    case (link_state)
      LINK_DOWN: begin
        if (allowed_fc) begin
          link_next = LINK_SEND_LR;
        end
      end
      LINK_SEND_LR: begin
        if (rx_lrr) begin
          link_next = LINK_WAIT_IDLE;
        end else if (rx_lr) begin
          link_next = LINK_RECEIVE_LR;
        end
      end
      LINK_WAIT_IDLE: begin
        if (rx_lr) begin
          link_next = LINK_RECEIVE_LR;
        end else if (rx_idle || rx_rrdy) begin
          link_next = LINK_UP;
          load_credit = 1'b1;
        end
      end
      LINK_RECEIVE_LR: begin
        if (lrr_settle == 4'd0 && room_fc) begin
          link_next = LINK_SEND_LRR;
        end
      end
      LINK_SEND_LRR: begin
        if (rx_idle) begin
          link_next = LINK_UP;
          load_credit = 1'b1;
        end
      end
      LINK_UP: begin
        if (take_lr) begin
          link_next = LINK_RECEIVE_LR;
        end
      end
      default: begin
        link_next = LINK_DOWN;
      end
    endcase
  end

  // FC STATE
  always_ff @(posedge fc_clk) begin
    if (!fc_rst_n) begin
      link_state <= LINK_DOWN;
      link_up <= 1'b0;
      in_frame <= 1'b0;
      source <= SOURCE_FORWARD;
      gap <= 2'd2;
      credit <= '0;
      rrdy_owed <= '0;
      lr_pending <= 1'b0;
      lrr_settle <= '0;
      toggle_seen <= 1'b0;
      sent_toggle <= 1'b0;
      grant_fc <= 1'b0;
      {tx_ctrl, tx_data} <= WORD_IDLE;
    end else begin
      link_state <= link_next;
      link_up <= link_next == LINK_UP;
      toggle_seen <= toggle_fc;
      sent_toggle <= sent_toggle ^ send_rrdy;
      {tx_ctrl, tx_data} <= out_word;

      if (start_forward || start_answer) begin
        in_frame <= 1'b1;
        source <= start_answer;
      end else if (frame_end) begin
        in_frame <= 1'b0;
      end

      if (frame_end) begin
        gap <= 2'd0;
      end else if (!in_frame && gap != 2'd2) begin
        gap <= gap + 2'd1;
      end

      if (load_credit) begin
        credit <= tx_credit;
      end else if (link_state == LINK_UP) begin
        credit <= credit + {7'd0, rx_rrdy} - {7'd0, start_forward || start_answer};
      end

      if (link_state != LINK_UP) begin
        rrdy_owed <= '0;
      end else begin
        rrdy_owed <= rrdy_owed + {3'd0, rrdy_new} - {3'd0, send_rrdy};
      end

      lr_pending <= link_state == LINK_UP && !take_lr && (lr_pending || rx_lr);

      if (link_state != LINK_RECEIVE_LR) begin
        lrr_settle <= LRR_SETTLE;
      end else if (lrr_settle != 4'd0) begin
        lrr_settle <= lrr_settle - 4'd1;
      end

      grant_fc <= hold_fc && link_state == LINK_UP && !in_frame && !start_forward && !start_answer
                  && !answer_head_valid && answer_fill == 5'd0 && credit != 8'd0;
    end
  end

endmodule
