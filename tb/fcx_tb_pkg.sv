package fcx_tb_pkg;

  // ORDERED SETS
  localparam logic [7:0] OS_IDLE = 8'h00;
  localparam logic [7:0] OS_SOF  = 8'h01;
  localparam logic [7:0] OS_EOFN = 8'h02;
  localparam logic [7:0] OS_EOFT = 8'h03;
  localparam logic [7:0] OS_EOFA = 8'h04;
  localparam logic [7:0] OS_RRDY = 8'h05;
  localparam logic [7:0] OS_LR   = 8'h06;
  localparam logic [7:0] OS_LRR  = 8'h07;

  localparam logic [7:0] CTRL_OS = 8'h80;
  localparam logic [7:0] OS_MARK = 8'hBC;
  localparam logic [7:0] SOF_N3  = 8'h36;

  localparam int MAX_BODY = 268;
  localparam int ANSWER_WORDS = 8;

  // LINE WRAP KINDS
  localparam logic [3:0] KIND_FORWARD  = 4'h0;
  localparam logic [3:0] KIND_EMULATED = 4'h1;
  localparam logic [3:0] KIND_HELD     = 4'h2;
  localparam logic [3:0] KIND_ANSWERED = 4'h3;
  localparam logic [3:0] KIND_STATUS   = 4'h8;

  // FC-SB
  localparam logic [7:0] TYPE_FCSB = 8'h1B;
  localparam logic [7:0] TYPE_DATA = 8'h08;
  localparam logic [7:0] IU_COMMAND  = 8'h01;
  localparam logic [7:0] IU_DATA     = 8'h02;
  localparam logic [7:0] IU_STATUS   = 8'h03;
  localparam logic [7:0] IU_RESPONSE = 8'h04;
  localparam logic [7:0] FLAG_CC = 8'h80;
  localparam logic [7:0] STATUS_GOOD = 8'h0C;
  localparam logic [7:0] STATUS_CHECK = 8'h0E;
  localparam logic [7:0] SENSE_RESET = 8'h80;
  localparam logic [7:0] SENSE_LOST = 8'h40;

  // Forwarded status frames from the far end carry this parameter, so they never look like local answers.
  localparam logic [31:0] FAR_END_MARK = 32'hFA5E_0000;

  // REGISTER MAP
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONFIG        = 12'h004;
  localparam logic [11:0] REG_TX_CREDIT     = 12'h008;
  localparam logic [11:0] REG_STATUS        = 12'h00C;
  localparam logic [11:0] REG_DEV_SEL       = 12'h010;
  localparam logic [11:0] REG_DEV_WORD_LO   = 12'h014;
  localparam logic [11:0] REG_DEV_WORD_HI   = 12'h018;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h01C;
  localparam logic [11:0] REG_COUNTER_BASE  = 12'h040;

  localparam logic [31:0] ID_VALUE        = 32'hBE4F_0100;
  localparam logic [31:0] CONFIG_RESET    = 32'h0400_0000;
  localparam logic [31:0] TX_CREDIT_RESET = 32'h0000_0808;

  // COUNTERS
  localparam int COUNTERS = 16;
  localparam int COUNTER_RX_FRAMES_0      = 0;
  localparam int COUNTER_RX_FRAMES_1      = 1;
  localparam int COUNTER_RX_BAD_CRC       = 2;
  localparam int COUNTER_RX_TRUNCATED     = 3;
  localparam int COUNTER_RX_DROPPED       = 4;
  localparam int COUNTER_EMULATED_0       = 5;
  localparam int COUNTER_EMULATED_1       = 6;
  localparam int COUNTER_CHECKS_PRESENTED = 7;
  localparam int COUNTER_STATUS_MATCHED   = 8;
  localparam int COUNTER_STALE_STATUS     = 9;
  localparam int COUNTER_LN_TX_FRAMES     = 10;
  localparam int COUNTER_LN_RX_FRAMES     = 11;
  localparam int COUNTER_LN_RX_ERROR      = 12;
  localparam int COUNTER_TX_FRAMES_0      = 13;
  localparam int COUNTER_TX_FRAMES_1      = 14;
  localparam int COUNTER_RX_OVERRUN       = 15;

  function automatic string counter_name(int index);
    case (index)
      0: return "RX_FRAMES_0";
      1: return "RX_FRAMES_1";
      2: return "RX_BAD_CRC";
      3: return "RX_TRUNCATED";
      4: return "RX_DROPPED";
      5: return "EMULATED_0";
      6: return "EMULATED_1";
      7: return "CHECKS_PRESENTED";
      8: return "STATUS_MATCHED";
      9: return "STALE_STATUS";
      10: return "LN_TX_FRAMES";
      11: return "LN_RX_FRAMES";
      12: return "LN_RX_ERROR";
      13: return "TX_FRAMES_0";
      14: return "TX_FRAMES_1";
      default: return "RX_OVERRUN";
    endcase
  endfunction

  // CLIENT WORDS
  function automatic logic [71:0] os_word(logic [7:0] kind, logic [7:0] code = 8'h00);
    return {CTRL_OS, OS_MARK, kind, 40'h0, code};
  endfunction

  function automatic logic [71:0] data_word(logic [63:0] data);
    return {8'h00, data};
  endfunction

  function automatic bit is_os(logic [7:0] ctrl, logic [63:0] data);
    return ctrl == CTRL_OS && data[63:56] == OS_MARK;
  endfunction

  function automatic string os_name(logic [7:0] kind);
    case (kind)
      OS_IDLE: return "IDLE";
      OS_SOF: return "SOF";
      OS_EOFN: return "EOFn";
      OS_EOFT: return "EOFt";
      OS_EOFA: return "EOFa";
      OS_RRDY: return "R_RDY";
      OS_LR: return "LR";
      OS_LRR: return "LRR";
      default: return $sformatf("OS %02h", kind);
    endcase
  endfunction

  // CRC-32, MSB first over w0 to w(count-1)
  function automatic logic [31:0] crc32(logic [63:0] words[$], int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      for (int b = 63; b >= 0; b--) begin
        if (crc[31] ^ words[i][b]) crc = (crc << 1) ^ 32'h04C1_1DB7;
        else crc = crc << 1;
      end
    end
    return ~crc;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // LINE WRAP AND END WORDS
  function automatic logic [63:0] wrap_word(logic [3:0] kind, logic [3:0] epoch, logic [5:0] tag, logic [7:0] sense,
                                            logic [7:0] sof_code);
    return {kind, epoch, tag, 2'b00, sense, sof_code, 32'h0};
  endfunction

  function automatic logic [63:0] end_word(logic [7:0] eof_type, int count);
    return {eof_type, 40'h0, count[15:0]};
  endfunction

  // CLIENT FRAME
  typedef enum int {
    FAULT_NONE,
    FAULT_CRC,
    FAULT_EOFA,
    FAULT_CUT_IDLE,
    FAULT_CUT_SOF,
    FAULT_CUT_RRDY,
    FAULT_CUT_LRR,
    FAULT_CUT_UNKNOWN,
    FAULT_CUT_VIOLATION,
    FAULT_CUT_LR,
    FAULT_LONG,
    FAULT_SHORT
  } fault_t;

  class client_frame;
    int id;
    int port;
    logic [7:0] sof_code;
    logic [63:0] body[$];        // as sent, CRC word included
    logic [7:0] eof_type;
    fault_t fault;
    int cut_at;                  // body words sent before a cutting word
    bit overrun;                 // sent on purpose without credit
    bit before_link;             // sent before the link is up
    bit at_link_up;              // SOF in the first cycle after the link is up
    realtime not_before;
    realtime sof_time;
    realtime eof_time;
    bit dropped;                 // sent while the design must drop it, as in a line reset
    realtime aim;                // fc_clk edge that must sample the SOF, whatever the credit, 0 for none
    bit no_gap;                  // may follow the frame before without ordered sets

    // FC-2 and FC-SB fields
    bit fcsb;
    logic [7:0] iu_type;
    logic [9:0] device;
    logic [7:0] command;
    logic [7:0] flags;
    logic [15:0] ox_id;
    logic [15:0] ccw_number;

    function new();
      id = 0;
      port = 0;
      sof_code = SOF_N3;
      eof_type = OS_EOFT;
      fault = FAULT_NONE;
      cut_at = 0;
      overrun = 0;
      before_link = 0;
      at_link_up = 0;
      not_before = 0;
      sof_time = 0;
      eof_time = 0;
      dropped = 0;
      aim = 0;
      no_gap = 0;
      fcsb = 0;
      iu_type = 0;
      device = 0;
      command = 0;
      flags = 0;
      ox_id = 0;
      ccw_number = 0;
    endfunction

    function void seal();
      logic [31:0] crc;
      crc = crc32(body, body.size() - 1);
      body[body.size() - 1] = {32'h0, crc};
      if (fault == FAULT_CRC) body[body.size() - 1] = {32'h0, crc ^ 32'h0000_0100};
    endfunction

    function void decode();
      fcsb = body.size() >= 6 && body[1][63:56] == TYPE_FCSB;
      ox_id = body.size() >= 3 ? body[2][63:48] : 16'h0;
      if (fcsb) begin
        device = body[3][57:48];
        iu_type = body[3][39:32];
        command = body[3][31:24];
        flags = body[3][23:16];
        ccw_number = body[4][15:0];
      end
    endfunction

    // frames that the design must take as good
    function bit good();
      return fault == FAULT_NONE && !before_link;
    endfunction

    function bit is_command();
      return fcsb && iu_type == IU_COMMAND;
    endfunction

    function bit truncated();
      return fault != FAULT_NONE && fault != FAULT_CRC;
    endfunction

    function string describe();
      return $sformatf("frame %0d port %0d %0d words%s%s ox %04h", id, port, body.size(),
                       fcsb ? $sformatf(" FC-SB dev %0d iu %0d cmd %02h flags %02h", device, iu_type, command, flags) : "",
                       fault != FAULT_NONE ? $sformatf(" fault %s", fault.name()) : "", ox_id);
    endfunction
  endclass

  function automatic client_frame fcsb_frame(int port, logic [9:0] device, logic [7:0] iu_type, logic [7:0] command,
                                             logic [7:0] flags, logic [15:0] ox_id, logic [15:0] ccw_number,
                                             int payload = 0);
    client_frame frame;
    logic [63:0] word;
    frame = new;
    frame.port = port;
    frame.body.push_back({8'h06, 24'h01_0200 + port, 8'h00, 24'h0A_0B00 + device});
    frame.body.push_back({TYPE_FCSB, 24'h29_0000, 8'h00, 8'h00, 16'h0000});
    frame.body.push_back({ox_id, 16'hFFFF, $urandom()});
    word = random_word();
    frame.body.push_back({word[63:58], device, word[47:40], iu_type, command, flags, 16'(64 + 8 * payload)});
    word = random_word();
    frame.body.push_back({word[63:16], ccw_number});
    for (int i = 0; i < payload; i++) frame.body.push_back(random_word());
    frame.body.push_back(64'h0);
    frame.seal();
    frame.decode();
    return frame;
  endfunction

  // body holds count words, CRC word included
  function automatic client_frame plain_frame(int port, int count, logic [15:0] ox_id = 16'h0, logic [7:0] frame_type = TYPE_DATA);
    client_frame frame;
    frame = new;
    frame.port = port;
    frame.sof_code = 8'h2E;
    frame.eof_type = ($urandom() & 1) ? OS_EOFT : OS_EOFN;
    if (count >= 1) frame.body.push_back({8'h01, 24'h01_0200 + port, 8'h00, 24'h0A_0C00});
    if (count >= 2) frame.body.push_back({frame_type, 24'h08_0000, 8'h01, 8'h00, 16'h0000});
    if (count >= 3) frame.body.push_back({ox_id, 16'hFFFF, $urandom()});
    while (frame.body.size() < count) frame.body.push_back(random_word());
    if (count >= 1) frame.seal();
    frame.decode();
    return frame;
  endfunction

  // LINE FRAME
  class line_frame;
    int port;
    logic [63:0] wrap;
    logic [63:0] body[$];
    logic [63:0] end_word;
    bit abort;                   // ln_tx_abort seen on the last beat
    int cut_after;               // beats sent before a new SOP cuts the frame, 0 for none
    realtime not_before;
    realtime first_time;
    realtime last_time;

    function new();
      port = 0;
      wrap = 0;
      end_word = 0;
      abort = 0;
      cut_after = 0;
      not_before = 0;
      first_time = 0;
      last_time = 0;
    endfunction

    function logic [3:0] kind();
      return wrap[63:60];
    endfunction

    // words in line order, two to a beat
    function void words(ref logic [63:0] out[$]);
      out.delete();
      out.push_back(wrap);
      foreach (body[i]) out.push_back(body[i]);
      if (body.size() % 2 == 1) out.push_back(64'h0);
      out.push_back(end_word);
    endfunction

    function int beats();
      return (body.size() + 3) / 2;
    endfunction
  endclass

  function automatic line_frame wrap_client_frame(client_frame frame, logic [3:0] kind, logic [7:0] eof_type);
    line_frame line;
    line = new;
    line.port = frame.port;
    line.wrap = wrap_word(kind, 4'h0, 6'h0, 8'h0, frame.sof_code);
    foreach (frame.body[i]) line.body.push_back(frame.body[i]);
    line.end_word = end_word(eof_type, frame.body.size());
    return line;
  endfunction

  // STATUS FRAME BODY, as the far end or the block builds it
  function automatic void status_body(ref logic [63:0] body[$], input logic [63:0] w0, input logic [15:0] ox_id,
                                      input logic [15:0] rx_id, input logic [31:0] parameter_word, input logic [9:0] device,
                                      input logic [7:0] command, input logic [7:0] status, input logic [7:0] sense,
                                      input logic [15:0] ccw_number);
    body.delete();
    body.push_back({8'h07, w0[23:0], 8'h00, w0[55:32]});
    body.push_back({TYPE_FCSB, 24'h99_0000, 8'h00, 8'h00, 16'h0000});
    body.push_back({ox_id, rx_id, parameter_word});
    body.push_back({6'h0, device, 8'h00, IU_STATUS, command, 8'h00, 16'h0000});
    body.push_back({status, sense, 32'h0, ccw_number});
    body.push_back(64'h0);
    body[5] = {32'h0, crc32(body, 5)};
  endfunction

endpackage
