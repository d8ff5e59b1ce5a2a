// Register port: four-phase handshake into the core, configuration, status and counters.
module reg_port (
  // REGISTER SIDE
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         rg_req,
  input  logic         rg_write,
  input  logic [11:0]  rg_addr,
  input  logic [31:0]  rg_wdata,
  output logic         rg_ack,
  output logic [31:0]  rg_rdata,

  // CORE SIDE
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // CONFIGURATION
  output logic [1:0]   cfg_emulate,
  output logic [15:0]  cfg_pace_window,
  output logic [7:0]   cfg_tx_credit0,
  output logic [7:0]   cfg_tx_credit1,

  // DEVICE WORD READ
  output logic         dev_rd_req,
  output logic [9:0]   dev_rd_device,
  input  logic         dev_rd_done,
  input  logic [63:0]  dev_rd_word,

  // STATUS
  input  logic         sweep_busy,
  input  logic         walk_busy,
  input  logic         line_in_reset,
  input  logic         fc_in_reset,
  input  logic [1:0]   link_up,
  input  logic [7:0]   open_count,
  input  logic [3:0]   epoch,

  // COUNTER EVENTS
  input  logic [1:0]   cnt_rx_frames,
  input  logic         cnt_rx_bad_crc,
  input  logic         cnt_rx_truncated,
  input  logic [2:0]   cnt_rx_dropped,
  input  logic         cnt_rx_link_dropped,
  input  logic [1:0]   cnt_emulated,
  input  logic         cnt_checks,
  input  logic         cnt_status_matched,
  input  logic         cnt_stale_status,
  input  logic         cnt_ln_tx_frames,
  input  logic [1:0]   cnt_ln_rx_frames,
  input  logic [1:0]   cnt_ln_rx_error,
  input  logic [1:0]   cnt_tx_frames0,
  input  logic [1:0]   cnt_tx_frames1,
  input  logic         cnt_rx_overrun
);

  localparam logic [31:0] ID_VALUE = 32'hBE4F_0100;
  localparam logic [9:0]  ADDRESS_ID = 10'h000;
  localparam logic [9:0]  ADDRESS_CONFIG = 10'h001;
  localparam logic [9:0]  ADDRESS_TX_CREDIT = 10'h002;
  localparam logic [9:0]  ADDRESS_STATUS = 10'h003;
  localparam logic [9:0]  ADDRESS_DEV_SEL = 10'h004;
  localparam logic [9:0]  ADDRESS_DEV_WORD_LO = 10'h005;
  localparam logic [9:0]  ADDRESS_DEV_WORD_HI = 10'h006;
  localparam logic [9:0]  ADDRESS_COUNTER_CLEAR = 10'h007;
  localparam logic [5:0]  ADDRESS_COUNTERS = 6'h01;   // word addresses 0x10 to 0x1F

  localparam int RX_FRAMES_0 = 0;
  localparam int RX_FRAMES_1 = 1;
  localparam int RX_BAD_CRC = 2;
  localparam int RX_TRUNCATED = 3;
  localparam int RX_DROPPED = 4;
  localparam int EMULATED_0 = 5;
  localparam int EMULATED_1 = 6;
  localparam int CHECKS_PRESENTED = 7;
  localparam int STATUS_MATCHED = 8;
  localparam int STALE_STATUS = 9;
  localparam int LN_TX_FRAMES = 10;
  localparam int LN_RX_FRAMES = 11;
  localparam int LN_RX_ERROR = 12;
  localparam int TX_FRAMES_0 = 13;
  localparam int TX_FRAMES_1 = 14;
  localparam int RX_OVERRUN = 15;

  // REGISTER SIDE
  logic        request;
  logic        acknowledge_reg;
  logic        held_write;
  logic [9:0]  held_address;
  logic [31:0] held_wdata;

  // CORE SIDE
  logic        request_core;
  logic        acknowledge;
  logic        reading;
  logic [31:0] read_value;
  logic [31:0] read_raw;
  logic        read_carry;
  logic [31:0] read_held;
  logic        access;
  logic        write_access;
  logic        dev_busy;
  logic [63:0] dev_word;

  logic [15:0][15:0] count_low;
  logic [15:0][15:0] count_high;
  logic [15:0]       carry;          // into the high half, not yet added
  logic [15:0][2:0]  increment;
  logic [15:0][2:0]  increment_held;
  logic [15:0]       clear;

  // REGISTER SIDE HANDSHAKE
  // The request to the core falls as soon as its acknowledge is taken, so the core holds no part of an access
  // that rg_ack has answered. A core reset then neither ends that handshake nor starts the access again. A new
  // access starts only once the core has dropped its acknowledge of the last one.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      rg_ack <= 1'b0;
    end else if (!request && !rg_ack && rg_req && !acknowledge_reg) begin
      request <= 1'b1;
    end else if (request && !rg_ack && acknowledge_reg) begin
      rg_ack <= 1'b1;
      request <= 1'b0;
    end else if (rg_ack && !rg_req) begin
      rg_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!request && !rg_ack && rg_req && !acknowledge_reg) begin
      held_write <= rg_write;
      held_address <= rg_addr[11:2];
      held_wdata <= rg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      rg_rdata <= '0;
    end else if (request && !rg_ack && acknowledge_reg) begin
      rg_rdata <= read_held;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clock    (reg_clk),
    .reset_n  (reg_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_reg)
  );

  // CORE SIDE HANDSHAKE
  // Accesses wait out the sweep, and a DEV_SEL write waits for the read before it.
  sync_2ff u_request_sync (
    .clock    (clk),
    .reset_n  (rst_n),
    .data_in  (request),
    .data_out (request_core)
  );

  assign access = request_core && !reading && !acknowledge && !sweep_busy
                  && !(held_write && held_address == ADDRESS_DEV_SEL && dev_busy);
  assign write_access = access && held_write;

  // A read is formed over two cycles: the register is selected at the access, and a counter's carry still on
  // its way is added to the high half in the next cycle. The acknowledge waits for the second.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reading <= access;
      if (reading) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_raw <= held_write ? 32'h0 : read_value;
      read_carry <= !held_write && held_address[9:4] == ADDRESS_COUNTERS && carry[held_address[3:0]];
    end
    if (reading) begin
      read_held <= {read_raw[31:16] + {15'd0, read_carry}, read_raw[15:0]};
    end
  end

  // READ MAP
  always_comb begin
    read_value = 32'h0;
    if (held_address[9:4] == ADDRESS_COUNTERS) begin
      read_value = {count_high[held_address[3:0]], count_low[held_address[3:0]]};
    end else begin
      case (held_address)
        ADDRESS_ID: read_value = ID_VALUE;
        ADDRESS_CONFIG: read_value = {cfg_pace_window, 14'h0, cfg_emulate};
        ADDRESS_TX_CREDIT: read_value = {16'h0, cfg_tx_credit1, cfg_tx_credit0};
        ADDRESS_STATUS: read_value = {12'h0, epoch, open_count, 3'h0, link_up, fc_in_reset, line_in_reset, walk_busy};
        ADDRESS_DEV_SEL: read_value = {dev_busy, 21'h0, dev_rd_device};
        ADDRESS_DEV_WORD_LO: read_value = dev_word[31:0];
        ADDRESS_DEV_WORD_HI: read_value = dev_word[63:32];
        default: read_value = 32'h0;
      endcase
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_cfg_n) begin
      cfg_emulate <= 2'b00;
      cfg_pace_window <= 16'h0400;
      cfg_tx_credit0 <= 8'h08;
      cfg_tx_credit1 <= 8'h08;
    end else if (write_access && held_address == ADDRESS_CONFIG) begin
      cfg_emulate <= held_wdata[1:0];
      cfg_pace_window <= held_wdata[31:16];
    end else if (write_access && held_address == ADDRESS_TX_CREDIT) begin
      cfg_tx_credit0 <= held_wdata[7:0];
      cfg_tx_credit1 <= held_wdata[15:8];
    end
  end

  // DEVICE WORD READ
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      dev_rd_req <= 1'b0;
      dev_rd_device <= '0;
      dev_busy <= 1'b0;
      dev_word <= '0;
    end else begin
      dev_rd_req <= write_access && held_address == ADDRESS_DEV_SEL;
      if (write_access && held_address == ADDRESS_DEV_SEL) begin
        dev_rd_device <= held_wdata[9:0];
        dev_busy <= 1'b1;
      end else if (dev_rd_done) begin
        dev_busy <= 1'b0;
      end
      if (dev_rd_done) begin
        dev_word <= dev_rd_word;
      end
    end
  end

  // COUNTERS
  // Events are added a cycle after they arrive. A clear drops both the event of its own cycle and the one
  // still held, so the counter reads zero afterwards. The carry out of the low half reaches the high half a
  // cycle later, and a read adds a carry still on its way, so it always sees the whole count.
  always_comb begin
    increment = '0;
    increment[RX_FRAMES_0] = {2'd0, cnt_rx_frames[0]};
    increment[RX_FRAMES_1] = {2'd0, cnt_rx_frames[1]};
    increment[RX_BAD_CRC] = {2'd0, cnt_rx_bad_crc};
    increment[RX_TRUNCATED] = {2'd0, cnt_rx_truncated};
    increment[RX_DROPPED] = cnt_rx_dropped + {2'd0, cnt_rx_link_dropped};
    increment[EMULATED_0] = {2'd0, cnt_emulated[0]};
    increment[EMULATED_1] = {2'd0, cnt_emulated[1]};
    increment[CHECKS_PRESENTED] = {2'd0, cnt_checks};
    increment[STATUS_MATCHED] = {2'd0, cnt_status_matched};
    increment[STALE_STATUS] = {2'd0, cnt_stale_status};
    increment[LN_TX_FRAMES] = {2'd0, cnt_ln_tx_frames};
    increment[LN_RX_FRAMES] = {2'd0, cnt_ln_rx_frames[0]} + {2'd0, cnt_ln_rx_frames[1]};
    increment[LN_RX_ERROR] = {2'd0, cnt_ln_rx_error[0]} + {2'd0, cnt_ln_rx_error[1]};
    increment[TX_FRAMES_0] = {1'b0, cnt_tx_frames0};
    increment[TX_FRAMES_1] = {1'b0, cnt_tx_frames1};
    increment[RX_OVERRUN] = {2'd0, cnt_rx_overrun};
    clear = (write_access && held_address == ADDRESS_COUNTER_CLEAR) ? held_wdata[15:0] : 16'h0;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      increment_held <= '0;
      count_low <= '0;
      count_high <= '0;
      carry <= '0;
    end else begin
      for (int n = 0; n < 16; n++) begin
        if (clear[n]) begin
          increment_held[n] <= 3'd0;
          count_low[n] <= 16'h0;
          count_high[n] <= 16'h0;
          carry[n] <= 1'b0;
        end else begin
          increment_held[n] <= increment[n];
          {carry[n], count_low[n]} <= {1'b0, count_low[n]} + {14'd0, increment_held[n]};
          count_high[n] <= count_high[n] + {15'd0, carry[n]};
        end
      end
    end
  end

endmodule
