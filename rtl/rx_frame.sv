// Round robin over the client FIFOs, framing, CRC-32 and length checks per port.
module rx_frame (
  input  logic             clk,
  input  logic             rst_n,

  // CLIENT FIFO HEADS
  input  logic [1:0]       head_valid,
  input  logic [1:0][2:0]  head_class,
  input  logic [1:0][63:0] head_data,
  output logic [1:0]       head_pop,
  input  logic [1:0]       rx_kept,

  // RECEIVE STREAM
  output logic             rx_valid,
  output logic             rx_port,
  output logic [1:0]       rx_kind,
  output logic [63:0]      rx_data,
  output logic [8:0]       rx_index,
  output logic [1:0]       rx_end_type,
  output logic             rx_credited,

  // VERDICTS
  output logic             vd_valid,
  output logic             vd_port,
  output logic             vd_good,
  output logic             vd_crc_error,
  output logic             vd_truncated,

  // COUNTERS
  output logic             cnt_link_dropped
);

  localparam logic [2:0] CLASS_DATA = 3'd0;
  localparam logic [2:0] CLASS_SOF = 3'd1;
  localparam logic [2:0] CLASS_EOFN = 3'd2;
  localparam logic [2:0] CLASS_EOFT = 3'd3;
  localparam logic [2:0] CLASS_DROP = 3'd6;
  localparam logic [2:0] CLASS_FREE = 3'd7;

  localparam logic [1:0] KIND_SOF = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  localparam logic [1:0] END_EOFN = 2'd0;
  localparam logic [1:0] END_EOFT = 2'd1;
  localparam logic [1:0] END_CUT = 2'd2;

  localparam logic [8:0] MAX_BODY = 9'd268;
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  // CRC-32 over one word, bit 63 first, as a matrix over GF(2): each next state bit is the parity of the
  // state and data bits in its row, which synthesis builds as a balanced XOR tree.
  function automatic logic [31:0][95:0] crc_rows();
    logic [31:0][95:0] rows;
    logic [95:0]       unit;
    logic [31:0]       state;
    for (int k = 0; k < 96; k++) begin
      unit = 96'd1 << k;
      state = unit[95:64];
      for (int i = 63; i >= 0; i--) begin
        state = {state[30:0], 1'b0} ^ ((state[31] ^ unit[i]) ? CRC_POLY : 32'h0);
      end
      for (int j = 0; j < 32; j++) begin
        rows[j][k] = state[j];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][95:0] CRC_ROWS = crc_rows();

  // PORT STATE
  logic [1:0]       in_frame;
  logic [1:0][8:0]  index;
  logic [1:0]       fcsb;
  logic             last_port;

  // CRC STATE
  logic [1:0][31:0] crc;         // over every body word but the newest
  logic [1:0][63:0] newest;
  logic [1:0][31:0] crc_next;
  logic             body_event;
  logic             end_fcsb;
  logic             end_crc_match;

  // SELECTION
  logic             port;
  logic             take;
  logic [1:0]       grant;

  // PORT DECODE
  logic [1:0]       start;
  logic [1:0]       body_word;
  logic [1:0]       close;
  logic [1:0]       kept;
  logic [1:0]       cut_first;
  logic [1:0]       head_sof;
  logic [1:0][1:0]  kind;
  logic [1:0][1:0]  end_type;
  logic             truncated;

  // ARBITRATION
  always_comb begin
    take = |head_valid;
    port = (&head_valid) ? !last_port : head_valid[1];
    grant = '0;
    grant[port] = take;
  end

  // FRAMING
  // Each port's head is decoded on its own, ahead of the arbitration. Inside a frame every entry gives an
  // event: a body word, or an end for anything else. An SOF or a drop marker there first closes the frame as
  // cut short and stays at the head for the next cycle. Word 269 ends the frame as cut short.
  // Only a frame that the core keeps needs that end. A frame discarded for want of credit, or dropped by a reset
  // or walk, is cut by the next SOF in one event, so cut frames without credit on both ports cannot outrun the
  // round robin. rx_kept is the writer's frame flag, which trails the SOF by two cycles, so a frame whose SOF is
  // still in the event register counts as kept. That costs an extra cycle only where the other port is idle.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_sof[p] = head_class[p] == CLASS_SOF || head_class[p] == CLASS_FREE;
      kept[p] = rx_kept[p] || (rx_valid && rx_port == p[0] && rx_kind == KIND_SOF);
      cut_first[p] = in_frame[p] && kept[p] && (head_sof[p] || head_class[p] == CLASS_DROP);
      start[p] = !(in_frame[p] && kept[p]) && head_sof[p];
      body_word[p] = in_frame[p] && head_class[p] == CLASS_DATA && index[p] != MAX_BODY;
      close[p] = in_frame[p] && !body_word[p];
      if (start[p]) begin
        kind[p] = KIND_SOF;
      end else if (body_word[p]) begin
        kind[p] = KIND_DATA;
      end else begin
        kind[p] = KIND_END;
      end
      // EOFa and every break end a frame as cut short
      if (head_class[p] == CLASS_EOFN) begin
        end_type[p] = END_EOFN;
      end else if (head_class[p] == CLASS_EOFT) begin
        end_type[p] = END_EOFT;
      end else begin
        end_type[p] = END_CUT;
      end
      head_pop[p] = grant[p] && !cut_first[p];
    end
  end

  // EVENT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      last_port <= 1'b0;
      cnt_link_dropped <= 1'b0;
    end else begin
      rx_valid <= take && (start[port] || in_frame[port]);
      cnt_link_dropped <= take && !(in_frame[port] && kept[port]) && head_class[port] == CLASS_DROP;
      if (take) begin
        last_port <= port;
      end
    end
  end

  always_ff @(posedge clk) begin
    rx_port <= port;
    rx_kind <= kind[port];
    rx_data <= head_data[port];
    rx_index <= index[port];
    rx_end_type <= end_type[port];
    rx_credited <= head_class[port] == CLASS_SOF;
    end_fcsb <= fcsb[port];
  end

  // PORT STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (grant[p] && start[p]) begin
          in_frame[p] <= 1'b1;
        end else if (grant[p] && close[p]) begin
          in_frame[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (grant[p] && start[p]) begin
        index[p] <= '0;
        fcsb[p] <= 1'b0;
      end
      if (grant[p] && body_word[p]) begin
        index[p] <= index[p] + 9'd1;
        if (index[p] == 9'd1) begin
          fcsb[p] <= head_data[p][63:56] == 8'h1B;
        end
      end
    end
  end

  // CRC STEP
  // The step takes its word from the event register, so the arbitration does not reach the CRC flops. An END
  // comes at least a cycle after its last body word, so its check still sees every word folded in.
  assign body_event = rx_valid && rx_kind == KIND_DATA;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 32; j++) begin
        crc_next[p][j] = ^({crc[p], newest[p]} & CRC_ROWS[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (body_event && rx_port == p[0]) begin
        crc[p] <= (rx_index == 9'd0) ? 32'hFFFF_FFFF : crc_next[p];
        newest[p] <= rx_data;
      end
    end
  end

  // VERDICT
  // The CRC word is the newest body word at the end, checked against the inverted CRC of the words before it.
  assign end_crc_match = newest[rx_port][31:0] == ~crc[rx_port];
  assign truncated = rx_end_type == END_CUT || rx_index < 9'd4 || (end_fcsb && rx_index < 9'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vd_valid <= 1'b0;
    end else begin
      vd_valid <= rx_valid && rx_kind == KIND_END;
    end
  end

  always_ff @(posedge clk) begin
    vd_port <= rx_port;
    vd_good <= !truncated && end_crc_match;
    vd_crc_error <= !truncated && !end_crc_match;
    vd_truncated <= truncated;
  end

endmodule
