module client_model #(
  parameter int PORT = 0
) (
  input  logic        fc_clk,
  output logic [63:0] rx_data,
  output logic [7:0]  rx_ctrl,
  input  logic [63:0] tx_data,
  input  logic [7:0]  tx_ctrl
);
  import fcx_tb_pkg::*;
  import scoreboard_pkg::*;

  typedef enum int {LINK_DOWN, LINK_ANSWER, LINK_UP, LINK_REQUEST} link_t;

  // SETTINGS
  int min_gap;                   // ordered sets between frames
  int rrdy_delay;                // most fc_clk cycles from a received EOF to its R_RDY
  bit withhold;                  // R_RDY kept back
  int lr_words;                  // LR words of a link reset that the client starts, 0 to send LR until LRR
  bit checking;                  // words from the design are judged
  bit lrr_bound;                 // the queue holds no frame but the one that an LR cuts, so the LRR time is bounded

  // LINK STATE
  link_t link;
  int credit;                    // frames the client may send
  int view;                      // the design's transmit credit as the client counts it
  bit link_reset_seen;
  bit lrr_seen;
  int lr_sent;
  int lrr_grace;                 // LRR words still in flight after the client's link reset ended
  realtime link_up_time;
  realtime first_lr_time;        // first LR from the design since the link went down, -1 before it
  realtime rrdy_launch[$];       // edges that launched the latest R_RDYs from the design

  // ANSWER TO THE CLIENT'S LR
  bit answering;                 // LR sampled, no LRR from the design yet
  realtime lr_sampled;           // edge that sampled the first LR
  realtime answer_from;          // that edge, or the launch of the EOF or LR that the design sent last
  int answer_idles;              // IDLE words since then

  // SENDING
  client_frame queue[$];
  client_frame current;
  logic [71:0] words[$];         // rest of the current frame
  int gap;
  realtime owed_due[$];          // R_RDYs owed to the design, by the time each may go
  bit driven_last;               // the word driven ends the current frame
  bit driven_first;
  bit driven_lr;

  // RECEIVING
  bit in_frame;
  logic [7:0] frame_sof;
  logic [63:0] frame_body[$];
  realtime frame_start;
  int sets_since_eof;
  longint received_body_words;
  logic [63:0] last_data;
  logic [7:0] last_ctrl;
  bit status_seen[logic [15:0]];  // OX_IDs whose status IU has arrived
  logic [15:0] status_word[logic [15:0]];  // its status and sense bytes
  bit status_local[logic [15:0]];  // it was a local answer
  bit junk;                      // ordered sets carry random bits that the design must ignore
  bit odd_sets;                  // some fill words are ordered sets of unknown type
  bit rrdy_link_up;              // the link reset is ended with R_RDY instead of IDLE

  // TRIGGERED FRAME
  // A frame can be started a set number of cycles after the next SOF or EOF that the design sends.
  client_frame trigger_frame;
  bit trigger_on_eof;
  int trigger_delay;
  int trigger_countdown;

  initial begin
    min_gap = 2;
    rrdy_delay = 4;
    withhold = 0;
    lr_words = 0;
    checking = 0;
    lrr_bound = 0;
    answering = 0;
    lr_sampled = -1;
    driven_lr = 0;
    junk = 0;
    odd_sets = 0;
    rrdy_link_up = 0;
    link = LINK_DOWN;
    credit = 0;
    view = 0;
    link_reset_seen = 0;
    lrr_seen = 0;
    lr_sent = 0;
    lrr_grace = 0;
    link_up_time = 0;
    first_lr_time = -1;
    current = null;
    gap = 8;
    driven_last = 0;
    driven_first = 0;
    in_frame = 0;
    sets_since_eof = 8;
    received_body_words = 0;
    last_data = 64'h0;
    last_ctrl = 8'h0;
    trigger_frame = null;
    trigger_countdown = -1;
    {rx_ctrl, rx_data} = os_word(OS_IDLE);
  end

  // API
  function void send(client_frame frame);
    frame.port = PORT;
    queue.push_back(frame);
  endfunction

  function bit idle();
    return queue.size() == 0 && current == null;
  endfunction

  function bit link_up();
    return link == LINK_UP;
  endfunction

  // The domain behind the port was reset: the link is down until the design starts a link reset.
  function void drop_link();
    if (current != null) begin
      board.partial_frame_dropped(current);
      current = null;
      words.delete();
    end
    link = LINK_DOWN;
    first_lr_time = -1;
    in_frame = 0;
    owed_due.delete();
    credit = 0;
    sets_since_eof = 8;
  endfunction

  function void arm(client_frame frame, bit on_eof, int delay);
    frame.port = PORT;
    trigger_frame = frame;
    trigger_on_eof = on_eof;
    trigger_delay = delay;
    trigger_countdown = -1;
  endfunction

  function void request_link_reset();
    link = LINK_REQUEST;
    lrr_seen = 0;
    lr_sent = 0;
    answering = 0;
    lr_sampled = -1;
  endfunction

  function void set_view(int value);
    view = value;
    board.credit_changed(PORT, view);
  endfunction

  // launch edge of the first R_RDY after a moment, -1 before it comes
  function realtime rrdy_after(realtime moment);
    foreach (rrdy_launch[i]) if (rrdy_launch[i] > moment + 0.01) return rrdy_launch[i];
    return -1;
  endfunction

  // CYCLE
  initial begin
    forever begin
      realtime launched;
      @(posedge fc_clk);
      launched = $realtime;
      sampled(launched);
      @(negedge fc_clk);
      observe(launched);
      drive(launched);
    end
  end

  // the word driven before this edge was just taken
  function void sampled(realtime moment);
    if (driven_lr && link == LINK_REQUEST && lr_sampled < 0) begin
      lr_sampled = moment;
      answer_from = moment;
      answer_idles = 0;
      answering = 1;
    end
    if (current == null) return;
    if (driven_first) begin
      current.sof_time = moment;
      if (current.at_link_up && moment - link_up_time > board.fc_period + 0.01)
        board.error($sformatf("cl%0d: %s started %0.3f ns after the link came up, not in the next cycle", PORT,
                              current.describe(), moment - link_up_time));
      board.client_frame_started(current);
    end
    if (driven_last) begin
      current.eof_time = moment;
      board.client_frame_ended(current);
      current = null;
    end
  endfunction

  // OBSERVE THE DESIGN
  // Nothing from the design is taken before its reset has acted.
  function void observe(realtime launched);
    logic [7:0] kind;
    if (!checking) begin
      last_ctrl = 8'h0;
      return;
    end
    if (link != LINK_UP && {tx_ctrl, tx_data} != os_word(OS_IDLE))
      board.note($sformatf("cl%0d_tx %02h %016h with the link down", PORT, tx_ctrl, tx_data));
    last_data = tx_data;
    last_ctrl = tx_ctrl;
    if ($isunknown({tx_ctrl, tx_data})) begin
      if (checking) board.error($sformatf("cl%0d_tx is unknown: %02h %016h", PORT, tx_ctrl, tx_data));
      return;
    end
    if (tx_ctrl == 8'h00) begin
      if (in_frame) begin
        frame_body.push_back(tx_data);
        received_body_words++;
      end
      else if (checking) board.error($sformatf("cl%0d_tx data word %016h outside a frame", PORT, tx_data));
      return;
    end
    if (!is_os(tx_ctrl, tx_data)) begin
      if (checking) board.error($sformatf("cl%0d_tx code violation %02h %016h", PORT, tx_ctrl, tx_data));
      return;
    end
    kind = tx_data[55:48];
    if (answering && launched > answer_from + 0.01) judge_answer(kind, launched);
    if (lrr_grace > 0) lrr_grace--;
    if (checking && (tx_data[47:8] != 0 || (kind != OS_SOF && tx_data[7:0] != 0)))
      board.error($sformatf("cl%0d_tx ordered set %016h has nonzero bits", PORT, tx_data));
    if (in_frame) begin
      if (kind inside {OS_EOFN, OS_EOFT, OS_EOFA}) begin
        in_frame = 0;
        sets_since_eof = 0;
        if (checking) board.client_tx_frame(PORT, frame_sof, frame_body, kind, frame_start, launched);
        if (frame_body.size() >= 6 && frame_body[1][63:56] == TYPE_FCSB && frame_body[3][39:32] == IU_STATUS) begin
          status_seen[frame_body[2][63:48]] = 1;
          status_word[frame_body[2][63:48]] = frame_body[4][63:48];
          status_local[frame_body[2][63:48]] = frame_body[2][31:0] == 32'h0;
        end
        if (trigger_frame != null && trigger_on_eof && trigger_countdown < 0) trigger_countdown = trigger_delay;
        owed_due.push_back($realtime + ($urandom() % (rrdy_delay + 1)) * board.fc_period);
      end
      else if (checking) begin
        board.error($sformatf("cl%0d_tx frame from %0.3f ns cut by %s", PORT, frame_start, os_name(kind)));
        in_frame = 0;
      end
      return;
    end
    case (kind)
      OS_SOF: begin
        if (checking && link == LINK_UP) begin
          if (sets_since_eof < 2)
            board.error($sformatf("cl%0d_tx frame starts after %0d ordered sets", PORT, sets_since_eof));
          if (view < 1) board.error($sformatf("cl%0d_tx frame starts without transmit credit", PORT));
        end
        // A frame may start up to the edge that samples the client's first LR.
        if (checking && link != LINK_UP && !(link == LINK_REQUEST && (lr_sampled < 0 || launched <= lr_sampled + 0.01)))
          board.error($sformatf("cl%0d_tx frame starts while the link is down", PORT));
        view--;
        board.credit_changed(PORT, view);
        in_frame = 1;
        if (trigger_frame != null && !trigger_on_eof && trigger_countdown < 0) trigger_countdown = trigger_delay;
        frame_sof = tx_data[7:0];
        frame_body.delete();
        frame_start = launched;
        board.client_tx_start(PORT, launched);
      end
      OS_IDLE: sets_since_eof++;
      OS_RRDY: begin
        sets_since_eof++;
        if (link == LINK_UP) begin
          credit++;
          rrdy_launch.push_back(launched);
          if (rrdy_launch.size() > 32) void'(rrdy_launch.pop_front());
          board.note($sformatf("cl%0d: R_RDY, credit %0d", PORT, credit));
        end
        else if (checking) board.error($sformatf("cl%0d_tx R_RDY while the link is down", PORT));
      end
      OS_LR: begin
        sets_since_eof++;
        if (link == LINK_UP && checking && !link_reset_seen)
          board.error($sformatf("cl%0d_tx link reset without a reset of the design", PORT));
        if (link != LINK_REQUEST) link = LINK_ANSWER;
        if (first_lr_time < 0) first_lr_time = launched;
        link_reset_seen = 1;
      end
      OS_LRR: begin
        sets_since_eof++;
        if (link == LINK_REQUEST) lrr_seen = 1;
        else if (lrr_grace > 0) ;
        else if (checking) board.error($sformatf("cl%0d_tx LRR without a link reset from the client", PORT));
      end
      default: if (checking) board.error($sformatf("cl%0d_tx ordered set %s outside a frame", PORT, os_name(kind)));
    endcase
  endfunction

  // The design answers the client's LR, once it has ended the frame that it is sending, with at least 16 IDLE
  // words and then LRR. With room in the queue the first LRR leaves on the 18th edge after the first LR is
  // sampled, or after the EOF of that frame. An LR of the design's own link reset starts the count again.
  localparam int LRR_EDGES = 18;

  function void judge_answer(logic [7:0] kind, realtime launched);
    if (in_frame) begin
      if (kind inside {OS_EOFN, OS_EOFT, OS_EOFA}) begin
        answer_from = launched;
        answer_idles = 0;
      end
      return;
    end
    case (kind)
      OS_IDLE: answer_idles++;
      OS_LR: begin
        answer_from = launched;
        answer_idles = 0;
      end
      OS_LRR: begin
        answering = 0;
        if (answer_idles < 16)
          board.error($sformatf("cl%0d_tx LRR after %0d IDLE words, not 16, in answer to the LR sampled at %0.3f ns", PORT,
                                answer_idles, lr_sampled));
        if (lrr_bound && launched - answer_from > LRR_EDGES * board.fc_period + 0.01)
          board.error($sformatf("cl%0d_tx LRR %0d edges after the LR or EOF at %0.3f ns, not within %0d", PORT,
                                int'((launched - answer_from) / board.fc_period + 0.5), answer_from, LRR_EDGES));
      end
      default: board.error($sformatf("cl%0d_tx %s in answer to the LR sampled at %0.3f ns", PORT, os_name(kind),
                                     lr_sampled));
    endcase
  endfunction

  // DRIVE THE NEXT WORD
  function void start_frame();
    current = queue.pop_front();
    words.delete();
    words.push_back(os_word(OS_SOF, current.sof_code));
    case (current.fault)
      FAULT_CUT_IDLE, FAULT_CUT_SOF, FAULT_CUT_RRDY, FAULT_CUT_LRR, FAULT_CUT_UNKNOWN, FAULT_CUT_VIOLATION, FAULT_CUT_LR: begin
        // Trimmed word by word, since simulators disagree on a slice that ends before it starts.
        while (current.body.size() > current.cut_at) void'(current.body.pop_back());
        foreach (current.body[i]) words.push_back(data_word(current.body[i]));
        case (current.fault)
          FAULT_CUT_IDLE: words.push_back(os_word(OS_IDLE));
          FAULT_CUT_RRDY: words.push_back(os_word(OS_RRDY));
          FAULT_CUT_LRR: words.push_back(os_word(OS_LRR));
          FAULT_CUT_UNKNOWN: words.push_back(os_word(8'h09));
          FAULT_CUT_VIOLATION: words.push_back({8'h01, random_word()});
          default: ;
        endcase
      end
      default: begin
        foreach (current.body[i]) words.push_back(data_word(current.body[i]));
        words.push_back(os_word(current.fault == FAULT_EOFA ? OS_EOFA : current.eof_type));
      end
    endcase
    if (current.aim > 0) current.overrun = credit < 1;
    if (current.overrun && credit >= 1) begin
      board.note($sformatf("cl%0d: %s had a credit after all", PORT, current.describe()));
      current.overrun = 0;
    end
    if (!current.overrun && !current.before_link) credit--;
    board.note($sformatf("cl%0d: sends %s, credit %0d", PORT, current.describe(), credit));
    gap = 0;
  endfunction

  // The SOF is the last word of a frame cut by LR right behind it, and the link reset then starts. The SOF is
  // taken off the list first, since the order in which a call's arguments are evaluated is not defined.
  function void begin_frame();
    logic [71:0] word;
    start_frame();
    word = words.pop_front();
    put(word, 1, words.size() == 0 && current.fault != FAULT_CUT_SOF);
    if (words.size() == 0 && current.fault == FAULT_CUT_LR) request_link_reset();
  endfunction

  function void put(logic [71:0] word, bit first, bit last);
    if (junk && word[71:64] == CTRL_OS) begin
      logic [63:0] noise;
      noise = random_word();
      word[47:8] = noise[47:8];
      if (word[55:48] != OS_SOF) word[7:0] = noise[7:0];
    end
    driven_first = first;
    driven_last = last;
    driven_lr = word[71:64] == CTRL_OS && word[55:48] == OS_LR;
    {rx_ctrl, rx_data} = word;
  endfunction

  function bit can_start();
    if (queue.size() == 0) return 0;
    if (queue[0].aim > 0) return queue[0].aim < $realtime + 0.75 * board.fc_period;
    if (gap < min_gap && !queue[0].no_gap) return 0;
    if (queue[0].not_before > $realtime) return 0;
    if (queue[0].before_link) return 0;
    return credit >= 1 || queue[0].overrun;
  endfunction

  function void drive(realtime launched);
    if (trigger_countdown == 0) begin
      board.note($sformatf("cl%0d: triggered %s", PORT, trigger_frame.describe()));
      queue.push_front(trigger_frame);
      trigger_frame = null;
      trigger_countdown = -1;
    end
    else if (trigger_countdown > 0) trigger_countdown--;

    // rest of a frame
    if (current != null && words.size() > 0) begin
      logic [71:0] word;
      word = words.pop_front();
      put(word, 0, words.size() == 0 && current.fault != FAULT_CUT_SOF);
      // the client's own link reset cuts the frame
      if (words.size() == 0 && current.fault == FAULT_CUT_LR) request_link_reset();
      return;
    end

    // a frame cut by the next SOF: the next frame must have its credit
    if (current != null && current.fault == FAULT_CUT_SOF) begin
      gap = 8;
      if (can_start()) begin
        client_frame cut;
        cut = current;
        cut.eof_time = launched + board.fc_period;
        board.client_frame_ended(cut);
        current = null;
        begin_frame();
      end
      else if (current.body.size() >= MAX_BODY - 8) begin
        // no credit came for the cutting frame, so an IDLE cuts this one instead
        board.note($sformatf("cl%0d: no credit to cut %s with a SOF, cut with IDLE", PORT, current.describe()));
        current.fault = FAULT_CUT_IDLE;
        put(os_word(OS_IDLE), 0, 1);
      end
      else begin
        logic [63:0] pad;
        pad = random_word();
        current.body.push_back(pad);
        put(data_word(pad), 0, 0);
      end
      return;
    end

    case (link)
      LINK_DOWN: begin
        put(os_word(OS_IDLE), 0, 0);
        return;
      end
      LINK_ANSWER: begin
        if (last_ctrl == CTRL_OS && last_data[55:48] == OS_LR) begin
          put(os_word(OS_LRR), 0, 0);
          return;
        end
        if (queue.size() > 0 && queue[0].before_link && queue[0].not_before <= $realtime) begin
          begin_frame();
          return;
        end
        put(os_word(rrdy_link_up ? OS_RRDY : OS_IDLE), 0, 0);
        link = LINK_UP;
        link_reset_seen = 0;
        credit = 1;
        owed_due.delete();
        gap = 8;
        set_view(board.tx_credit[PORT]);
        link_up_time = launched + board.fc_period;
        board.note($sformatf("cl%0d: link up, credit view %0d", PORT, view));
        return;
      end
      LINK_REQUEST: begin
        if (!lrr_seen) begin
          put(os_word(lr_words == 0 || lr_sent < lr_words ? OS_LR : OS_IDLE), 0, 0);
          lr_sent++;
          return;
        end
        put(os_word(OS_IDLE), 0, 0);
        link = LINK_UP;
        lrr_grace = 16;
        credit = 1;
        owed_due.delete();
        gap = 8;
        set_view(board.tx_credit[PORT]);
        link_up_time = launched + board.fc_period;
        return;
      end
      default: ;
    endcase

    // between frames, an aimed frame first
    if (queue.size() > 0 && queue[0].aim > 0 && can_start()) begin
      begin_frame();
      return;
    end
    if (owed_due.size() > 0 && !withhold && owed_due[0] <= $realtime) begin
      void'(owed_due.pop_front());
      set_view(view + 1);
      put(os_word(OS_RRDY), 0, 0);
      gap++;
      return;
    end
    if (can_start()) begin
      begin_frame();
      return;
    end
    if (odd_sets && gap >= 2 && $urandom() % 8 == 0) put(os_word(8'h08 + $urandom() % 8'hF8), 0, 0);
    else put(os_word(OS_IDLE), 0, 0);
    gap++;
  endfunction

endmodule
