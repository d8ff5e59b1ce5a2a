// FC-2 and FC-SB header decode, IU hold until verdict, wrap decisions and pacing.
module iu_decode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         drop_all,

  // RECEIVE STREAM
  input  logic         rx_valid,
  input  logic [1:0]   rx_discard,
  input  logic         rx_port,
  input  logic [1:0]   rx_kind,
  input  logic [63:0]  rx_data,
  input  logic [8:0]   rx_index,

  // VERDICTS
  input  logic         vd_valid,
  input  logic         vd_port,
  input  logic         vd_good,

  // CONFIGURATION
  input  logic [15:0]  cfg_pace_window,

  // IU REQUEST
  output logic         iu_valid,
  input  logic         iu_ready,
  output logic         iu_port,
  output logic [2:0]   iu_slot,
  output logic [9:0]   iu_device,
  output logic         iu_command,
  output logic [7:0]   iu_command_code,
  output logic         iu_chain,
  output logic [15:0]  iu_ox_id,
  output logic [15:0]  iu_rx_id,
  output logic [23:0]  iu_s_id,
  output logic [23:0]  iu_d_id,
  output logic [15:0]  iu_ccw_number,

  // CHAIN DECISION
  input  logic         dec_valid,
  input  logic         dec_port,
  input  logic [2:0]   dec_slot,
  input  logic [3:0]   dec_kind,
  input  logic [5:0]   dec_tag,
  input  logic [3:0]   dec_epoch,
  input  logic [7:0]   dec_sense,

  // WRAP DECISION
  output logic         wrap_valid,
  output logic         wrap_port,
  output logic [2:0]   wrap_slot,
  output logic [3:0]   wrap_kind,
  output logic [5:0]   wrap_tag,
  output logic [3:0]   wrap_epoch,
  output logic [7:0]   wrap_sense,

  // PACING
  output logic [1:0]   hold_req
);

  localparam logic [1:0] KIND_SOF = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [7:0] TYPE_FCSB = 8'h1B;
  localparam logic [7:0] IU_COMMAND = 8'h01;
  localparam logic [3:0] WRAP_EMULATED = 4'h1;
  localparam logic [3:0] WRAP_CHECKED = 4'h3;

  typedef struct packed {
    logic [2:0]  slot;
    logic        fcsb;
    logic        command;
    logic [9:0]  device;
    logic [7:0]  command_code;
    logic        chain;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
    logic [23:0] s_id;
    logic [23:0] d_id;
    logic [15:0] ccw_number;
  } iu_record_t;

  // FRAME IN DECODE
  iu_record_t [1:0] frame;
  logic [1:0]       in_frame;
  logic [1:0]       decided;   // wrap already flagged
  logic [1:0][2:0]  slot_count;

  // FRAME AWAITING VERDICT
  iu_record_t [1:0] held;
  logic [1:0]       held_valid;

  // REQUEST AWAITING C0
  iu_record_t [1:0] request;
  logic [1:0]       pending;
  logic             oldest;

  // COMMAND AWAITING DECISION
  logic [1:0]       awaiting;

  // PACING
  logic [15:0]      window_last;     // pace window less one, in steps of 16 cycles
  logic             window_zero;
  logic [1:0]       pace_active;
  logic [1:0][15:0] pace_steps;
  logic [1:0][15:0] pace_steps_less;
  logic [1:0][3:0]  pace_cycles;
  logic [1:0]       pace_start;
  logic [1:0][3:0]  answer_guard;

  // KIND-0 WRAPS BY PORT AND SLOT
  logic [15:0]      wrap_flag;
  logic [15:0]      wrap_set;
  logic [15:0]      wrap_clear;
  logic             flag_found;
  logic [3:0]       flag_index;

  // RECEIVE EVENT DECODE
  logic [1:0] port_event;
  logic [1:0] sof_event;
  logic [1:0] data_event;
  logic [1:0] end_event;
  logic [1:0] verdict_event;
  logic [1:0] header_wrap;
  logic [1:0] push;
  logic [1:0] pop;
  logic       selected;

  // A frame that pending_data discards at its SOF, for want of credit, is ignored here as under drop_all.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_event[p] = rx_valid && (rx_port == p[0]) && !drop_all;
      sof_event[p] = port_event[p] && (rx_kind == KIND_SOF) && !rx_discard[p];
      data_event[p] = port_event[p] && (rx_kind == KIND_DATA) && in_frame[p];
      end_event[p] = port_event[p] && (rx_kind == KIND_END) && in_frame[p];
      verdict_event[p] = vd_valid && (vd_port == p[0]) && held_valid[p] && !drop_all;
      push[p] = verdict_event[p] && vd_good && held[p].fcsb;
    end
  end

  // WRAP FLAGS FROM HEADERS AND VERDICTS
  always_comb begin
    wrap_set = '0;
    for (int p = 0; p < 2; p++) begin
      header_wrap[p] = 1'b0;
      if (data_event[p] && !decided[p]) begin
        if (rx_index == 9'd1 && rx_data[63:56] != TYPE_FCSB) begin
          header_wrap[p] = 1'b1;
        end
        if (rx_index == 9'd3 && frame[p].fcsb && rx_data[39:32] != IU_COMMAND) begin
          header_wrap[p] = 1'b1;
        end
      end
      if (end_event[p] && !decided[p] && !frame[p].command) begin
        header_wrap[p] = 1'b1;
      end
      if (header_wrap[p]) begin
        wrap_set[{p[0], frame[p].slot}] = 1'b1;
      end
      if (verdict_event[p] && held[p].command && !vd_good) begin
        wrap_set[{p[0], held[p].slot}] = 1'b1;
      end
    end
  end

  // HEADER FIELDS
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (sof_event[p]) begin
        frame[p].slot <= slot_count[p];
        frame[p].fcsb <= 1'b0;
        frame[p].command <= 1'b0;
      end
      if (data_event[p]) begin
        case (rx_index)
          9'd0: begin
            frame[p].d_id <= rx_data[55:32];
            frame[p].s_id <= rx_data[23:0];
          end
          9'd1: begin
            frame[p].fcsb <= rx_data[63:56] == TYPE_FCSB;
          end
          9'd2: begin
            frame[p].ox_id <= rx_data[63:48];
            frame[p].rx_id <= rx_data[47:32];
          end
          9'd3: begin
            frame[p].device <= rx_data[57:48];
            frame[p].command <= frame[p].fcsb && rx_data[39:32] == IU_COMMAND;
            frame[p].command_code <= rx_data[31:24];
            frame[p].chain <= rx_data[23];
          end
          9'd4: begin
            frame[p].ccw_number <= rx_data[15:0];
          end
          default: begin
          end
        endcase
      end
      if (end_event[p]) begin
        held[p] <= frame[p];
      end
      if (push[p]) begin
        request[p] <= held[p];
      end
    end
  end

  // FRAME AND REQUEST STATE
  always_comb begin
    pop = '0;
    if (iu_valid && iu_ready) begin
      pop[selected] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drop_all) begin
      in_frame <= '0;
      decided <= '0;
      slot_count <= '0;
      held_valid <= '0;
      pending <= '0;
      oldest <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (sof_event[p]) begin
          in_frame[p] <= 1'b1;
          decided[p] <= 1'b0;
          slot_count[p] <= slot_count[p] + 3'd1;
        end else if (end_event[p]) begin
          in_frame[p] <= 1'b0;
        end
        if (header_wrap[p]) begin
          decided[p] <= 1'b1;
        end

        if (end_event[p]) begin
          held_valid[p] <= 1'b1;
        end else if (verdict_event[p]) begin
          held_valid[p] <= 1'b0;
        end

        if (push[p]) begin
          pending[p] <= 1'b1;
        end else if (pop[p]) begin
          pending[p] <= 1'b0;
        end

      end

      // Verdicts arrive one a cycle, so when both requests wait the one not pushed now is older.
      case ((pending & ~pop) | push)
        2'b01: oldest <= 1'b0;
        2'b10: oldest <= 1'b1;
        2'b11: oldest <= (|push) ? push[0] : oldest;
        default: oldest <= oldest;
      endcase
    end
  end

  // COMMAND IN THE CHAIN ENGINE
  // A command that has entered C0 is decided, and may be answered, even under drop_all, since the chain engine
  // finishes every request in C1 to C3. Only a core reset ends the wait for that decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (pop[p] && request[p].command) begin
          awaiting[p] <= 1'b1;
        end else if (dec_valid && dec_port == p[0]) begin
          awaiting[p] <= 1'b0;
        end
      end
    end
  end

  // IU REQUEST OUT
  always_comb begin
    selected = (pending == 2'b11) ? oldest : pending[1];
    iu_valid = (|pending) && !drop_all;
    iu_port = selected;
    iu_slot = request[selected].slot;
    iu_device = request[selected].device;
    iu_command = request[selected].command;
    iu_command_code = request[selected].command_code;
    iu_chain = request[selected].chain;
    iu_ox_id = request[selected].ox_id;
    iu_rx_id = request[selected].rx_id;
    iu_s_id = request[selected].s_id;
    iu_d_id = request[selected].d_id;
    iu_ccw_number = request[selected].ccw_number;
  end

  // WRAP OUT
  always_comb begin
    flag_found = 1'b0;
    flag_index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (wrap_flag[i]) begin
        flag_found = 1'b1;
        flag_index = i[3:0];
      end
    end
    wrap_clear = '0;
    if (flag_found && !dec_valid) begin
      wrap_clear[flag_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drop_all) begin
      wrap_flag <= '0;
      wrap_valid <= 1'b0;
      wrap_port <= 1'b0;
      wrap_slot <= '0;
      wrap_kind <= '0;
      wrap_tag <= '0;
      wrap_epoch <= '0;
      wrap_sense <= '0;
    end else begin
      wrap_flag <= (wrap_flag & ~wrap_clear) | wrap_set;
      if (dec_valid) begin
        wrap_valid <= 1'b1;
        wrap_port <= dec_port;
        wrap_slot <= dec_slot;
        wrap_kind <= dec_kind;
        wrap_tag <= dec_tag;
        wrap_epoch <= dec_epoch;
        wrap_sense <= dec_sense;
      end else begin
        wrap_valid <= flag_found;
        wrap_port <= flag_index[3];
        wrap_slot <= flag_index[2:0];
        wrap_kind <= '0;
        wrap_tag <= '0;
        wrap_epoch <= '0;
        wrap_sense <= '0;
      end
    end
  end

  // PACE WINDOW
  // The window of pace_window x 16 cycles is counted in 16-cycle steps and the cycles within a step. The step
  // count takes a decrement made a cycle ahead, so no wide decrement sits in front of the hold.
  always_ff @(posedge clk) begin
    window_last <= cfg_pace_window - 16'd1;
    window_zero <= cfg_pace_window == 16'd0;
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pace_start[p] = dec_valid && dec_port == p[0] && dec_kind == WRAP_EMULATED && !window_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drop_all) begin
      pace_active <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (pace_start[p]) begin
          pace_active[p] <= 1'b1;
        end else if (pace_cycles[p] == 4'd0 && pace_steps[p] == 16'd0) begin
          pace_active[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pace_steps_less[p] <= pace_steps[p] - 16'd1;
      if (pace_start[p]) begin
        pace_steps[p] <= window_last;
        pace_cycles[p] <= 4'hF;
      end else if (pace_cycles[p] != 4'd0) begin
        pace_cycles[p] <= pace_cycles[p] - 4'd1;
      end else if (pace_steps[p] != 16'd0) begin
        pace_steps[p] <= pace_steps_less[p];
        pace_cycles[p] <= 4'hF;
      end
    end
  end

  // PACING HOLD
  // A local answer reaches the fc side through its FIFO's pointer synchronizer, later than a fall of hold_req
  // through its own. The guard keeps the hold for 15 more cycles, so no forwarded frame starts ahead of the answer.
  // The guard and the hold are kept through drop_all, because a decision still in the chain engine is answered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_guard <= '0;
      hold_req <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (dec_valid && dec_port == p[0] && (dec_kind == WRAP_EMULATED || dec_kind == WRAP_CHECKED)) begin
          answer_guard[p] <= 4'hF;
        end else if (answer_guard[p] != '0) begin
          answer_guard[p] <= answer_guard[p] - 4'd1;
        end
        hold_req[p] <= in_frame[p] || sof_event[p] || held_valid[p] || pending[p] || awaiting[p] ||
                       pace_active[p] || (answer_guard[p] != '0);
      end
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n && !drop_all) begin
      for (int p = 0; p < 2; p++) begin
        assert (!(push[p] && pending[p] && !pop[p]));
        assert (!(end_event[p] && held_valid[p] && !verdict_event[p]));
        assert (!(sof_event[p] && in_frame[p]));
      end
    end
  end

endmodule
