// Ordered cut-through frame queues in the pending banks, with credit by reservation.
module pending_data (
  input  logic          clk,
  input  logic          rst_n,

  // RESETS AND WALKS
  input  logic          line_in_reset,
  input  logic          fc_in_reset,
  input  logic          walk_busy,
  input  logic          sweep_busy,
  output logic          drop_all,

  // RECEIVE STREAM
  input  logic          rx_valid,
  output logic [1:0]    rx_discard,
  output logic [1:0]    rx_kept,
  input  logic          rx_port,
  input  logic [1:0]    rx_kind,
  input  logic [63:0]   rx_data,
  input  logic [8:0]    rx_index,
  input  logic [1:0]    rx_end_type,
  input  logic          rx_credited,

  // VERDICTS
  input  logic          vd_valid,
  input  logic          vd_port,
  input  logic          vd_good,
  input  logic          vd_crc_error,
  input  logic          vd_truncated,

  // WRAP DECISIONS
  input  logic          wrap_valid,
  input  logic          wrap_port,
  input  logic [2:0]    wrap_slot,
  input  logic [3:0]    wrap_kind,
  input  logic [5:0]    wrap_tag,
  input  logic [3:0]    wrap_epoch,
  input  logic [7:0]    wrap_sense,

  // CREDIT
  input  logic [1:0]    link_up,
  output logic [1:0]    rrdy_req,
  input  logic [1:0]    rrdy_sent,
  output logic [1:0]    queue_room,

  // LINE TRANSMIT
  input  logic          line_room,
  output logic          element_valid,
  output logic          element_port,
  output logic          element_first,
  output logic          element_last,
  output logic          element_abort,
  output logic [1:0]    element_end_type,
  output logic [8:0]    element_count,
  output logic [3:0]    element_kind,
  output logic [5:0]    element_tag,
  output logic [3:0]    element_epoch,
  output logic [7:0]    element_sense,
  output logic [7:0]    element_sof,
  output logic [127:0]  element_data,

  // COUNTERS
  output logic [1:0]    cnt_rx_frames,
  output logic          cnt_rx_bad_crc,
  output logic          cnt_rx_truncated,
  output logic [2:0]    cnt_rx_dropped,
  output logic          cnt_rx_overrun
);

  localparam logic [1:0] KIND_SOF = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // A maximum frame takes 270 words with its wrap and end words. Room is kept for one of them and two words
  // more, which the space flag may lag behind.
  localparam logic [9:0] RESERVE_LIMIT = 10'd240;   // 512 less 272
  localparam logic [8:0] READ_INTO_FRAME = 9'd30;   // 270 less 240
  localparam logic [3:0] MAX_LIVE = 4'd6;           // at most seven frames per port, so slots never alias
  localparam logic [3:0] RRDY_SPACING = 4'd15;

  typedef struct packed {
    logic [3:0] kind;
    logic [5:0] tag;
    logic [3:0] epoch;
    logic [7:0] sense;
    logic [7:0] sof;
    logic [1:0] end_type;
    logic [8:0] count;
    logic [7:0] last_pair;
    logic       aborted;
  } descriptor_t;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       aborted;
    logic [1:0] end_type;
    logic [8:0] count;
    logic [3:0] kind;
    logic [5:0] tag;
    logic [3:0] epoch;
    logic [7:0] sense;
    logic [7:0] sof;
  } element_meta_t;

  // DESCRIPTOR SLOTS
  descriptor_t [1:0][7:0] descriptor;
  logic [1:0][7:0]        allocated;
  logic [1:0][7:0]        wrap_seen;
  logic [1:0][7:0]        ended;
  logic [1:0][7:0]        verdict_seen;

  // WRITER
  logic [1:0]             in_frame;
  logic [1:0][2:0]        current_slot;
  logic [1:0][9:0]        base;
  logic [1:0][9:0]        write_pointer;
  logic [1:0][2:0]        slot_count;
  logic [1:0]             expect_verdict;
  logic [1:0][2:0]        verdict_slot;
  logic                   write_valid;
  logic                   write_port;
  logic [8:0]             write_address;
  logic [63:0]            write_data;

  // READER
  logic [1:0][9:0]        read_pointer;
  logic [1:0][8:0]        pairs;         // whole pairs written and not yet read
  logic [1:0][7:0]        pair_index;
  logic [1:0][2:0]        head;
  logic                   last_read_port;

  // CREDIT
  logic [1:0]             credit;        // a credit is granted and its frame not yet seen
  logic [1:0]             credit_owed;   // granted, its R_RDY not yet on the wire
  logic [1:0]             space;         // room for a maximum frame, as of the previous cycle
  logic [1:0]             link_seen;
  logic [1:0][3:0]        rrdy_gap;

  // RESET DROP
  logic                   drop_all_previous;

  // READ PIPELINE
  logic                   stage1_valid;
  logic                   stage1_port;
  logic [7:0]             stage1_row;
  element_meta_t [1:0]    stage1_meta;
  element_meta_t [1:0]    head_meta;
  logic                   stage2_valid;
  logic                   stage2_port;
  element_meta_t          stage2_meta;
  logic                   stage3_valid;
  logic                   stage3_port;
  element_meta_t          stage3_meta;
  logic [3:0][63:0]       bank_data;
  logic [3:0][63:0]       bank_out;
  logic [3:0]             bank_enable;
  logic [3:0]             bank_write;
  logic [3:0][7:0]        bank_address;
  logic [3:0]             bank_read;

  // EVENT DECODE
  logic [1:0]             port_sof;
  logic [1:0]             port_data;
  logic [1:0]             port_end;
  logic [1:0]             live_sof;
  logic [1:0]             overrun_sof;
  logic                   dropped_sof;
  logic [1:0]             live_data;
  logic [1:0]             live_end;
  logic [1:0]             verdict_hit;
  logic                   wrap_hit;
  logic [1:0]             pair_done;
  logic [1:0][9:0]        footprint_end;
  logic [9:0]             body_plus_one;

  // READ DECISION
  logic [1:0]             writer_next;
  logic [1:0]             head_allocated;
  logic [1:0]             first_pair;
  logic [1:0]             last_pair;
  logic [1:0]             pair_ready;
  logic [1:0]             read_go;
  logic                   read_port;
  logic [1:0]             frame_done;

  // CREDIT DECISION
  logic [1:0][9:0]        stored;
  logic [1:0][9:0]        read_past_base;
  logic [1:0]             room;
  logic [1:0][3:0]        live_frames;
  logic [1:0]             capacity;      // room for one more maximum frame and a free slot
  logic [1:0]             rrdy_grant;

  // DROP ON RESETS AND WALKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_all <= 1'b1;
      drop_all_previous <= 1'b1;
    end else begin
      drop_all <= line_in_reset || fc_in_reset || walk_busy || sweep_busy;
      drop_all_previous <= drop_all;
    end
  end

  // EVENT DECODE
  // A frame whose SOF came without credit at the port is discarded whole. rx_discard has iu_decode drop it too,
  // so the two units number the same frames.
  assign body_plus_one = {1'b0, rx_index} + 10'd1;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_sof[p] = rx_valid && rx_port == p[0] && rx_kind == KIND_SOF;
      port_data[p] = rx_valid && rx_port == p[0] && rx_kind == KIND_DATA;
      port_end[p] = rx_valid && rx_port == p[0] && rx_kind == KIND_END;
      rx_discard[p] = !(rx_credited && space[p]);
      live_sof[p] = port_sof[p] && !drop_all && !rx_discard[p];
      overrun_sof[p] = port_sof[p] && !drop_all && rx_discard[p];
      live_data[p] = port_data[p] && !drop_all && in_frame[p];
      live_end[p] = port_end[p] && !drop_all && in_frame[p];
      verdict_hit[p] = vd_valid && vd_port == p[0] && !drop_all && expect_verdict[p];
      footprint_end[p] = write_pointer[p] + (write_pointer[p][0] ? 10'd1 : 10'd2);
      pair_done[p] = (live_data[p] && write_pointer[p][0]) || live_end[p];
    end
    dropped_sof = rx_valid && rx_kind == KIND_SOF && drop_all;
    wrap_hit = wrap_valid && !drop_all && allocated[wrap_port][wrap_slot] && !wrap_seen[wrap_port][wrap_slot];
  end

  assign rx_kept = in_frame;

  // READ DECISION
  // The writer's word for a port lands in the cycle after its event, so a read of that port's pair yields then.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      writer_next[p] = rx_valid && rx_port == p[0] && rx_kind == KIND_DATA;
      head_allocated[p] = allocated[p][head[p]];
      first_pair[p] = pair_index[p] == 8'd0;
      last_pair[p] = ended[p][head[p]] && pair_index[p] == descriptor[p][head[p]].last_pair;
      pair_ready[p] = head_allocated[p]
                      && pairs[p] != 9'd0
                      && (!first_pair[p] || wrap_seen[p][head[p]])
                      && (!last_pair[p] || verdict_seen[p][head[p]])
                      && !writer_next[p]
                      && line_room
                      && !drop_all;
    end
    read_port = (&pair_ready) ? !last_read_port : pair_ready[1];
    read_go = '0;
    read_go[read_port] = |pair_ready;
    frame_done = read_go & last_pair;
  end

  // HEAD FRAME FIELDS
  // Both ports' fields are taken every cycle and the read port picks one a stage later, off the decision path.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_meta[p].first = first_pair[p];
      head_meta[p].last = last_pair[p];
      head_meta[p].aborted = descriptor[p][head[p]].aborted;
      head_meta[p].end_type = descriptor[p][head[p]].end_type;
      head_meta[p].count = descriptor[p][head[p]].count;
      head_meta[p].kind = descriptor[p][head[p]].kind;
      head_meta[p].tag = descriptor[p][head[p]].tag;
      head_meta[p].epoch = descriptor[p][head[p]].epoch;
      head_meta[p].sense = descriptor[p][head[p]].sense;
      head_meta[p].sof = descriptor[p][head[p]].sof;
    end
  end

  // CREDIT DECISION
  // The frame in progress reserves a whole maximum frame from its base, so its words still to come count as
  // used. There is room for one more once the reader is 30 words past that base.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      live_frames[p] = '0;
      for (int s = 0; s < 8; s++) begin
        live_frames[p] = live_frames[p] + {3'd0, allocated[p][s]};
      end
      stored[p] = write_pointer[p] - read_pointer[p];
      read_past_base[p] = read_pointer[p] - base[p];
      if (in_frame[p]) begin
        room[p] = !read_past_base[p][9] && read_past_base[p][8:0] >= READ_INTO_FRAME;
      end else begin
        room[p] = stored[p] <= RESERVE_LIMIT;
      end
      capacity[p] = room[p] && live_frames[p] <= MAX_LIVE;
      rrdy_grant[p] = link_up[p] && link_seen[p] && !credit[p] && !credit_owed[p] && capacity[p]
                      && rrdy_gap[p] == 4'd0;
    end
  end

  // WRITER STATE
  always_ff @(posedge clk) begin
    if (!rst_n || drop_all) begin
      in_frame <= '0;
      current_slot <= '0;
      base <= '0;
      write_pointer <= '0;
      slot_count <= '0;
      expect_verdict <= '0;
      verdict_slot <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (live_sof[p]) begin
          slot_count[p] <= slot_count[p] + 3'd1;
          in_frame[p] <= 1'b1;
          current_slot[p] <= slot_count[p];
          base[p] <= write_pointer[p];
          write_pointer[p] <= write_pointer[p] + 10'd1;
        end
        if (live_data[p]) begin
          write_pointer[p] <= write_pointer[p] + 10'd1;
        end
        if (verdict_hit[p]) begin
          expect_verdict[p] <= 1'b0;
        end
        if (live_end[p]) begin
          in_frame[p] <= 1'b0;
          write_pointer[p] <= footprint_end[p];
          expect_verdict[p] <= 1'b1;
          verdict_slot[p] <= current_slot[p];
        end
      end
    end
  end

  // SPACE FOR A NEW FRAME
  // One event moves the write pointer by two words at most, so the flag stays safe one cycle late. Credit is
  // granted against the same limit, so a credited frame always finds it set.
  always_ff @(posedge clk) begin
    if (!rst_n || drop_all) begin
      space <= '1;
    end else begin
      for (int p = 0; p < 2; p++) begin
        space[p] <= (write_pointer[p] - read_pointer[p]) <= RESERVE_LIMIT;
      end
    end
  end

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= |live_data;
    end
  end

  always_ff @(posedge clk) begin
    write_port <= rx_port;
    write_address <= write_pointer[rx_port][8:0];
    write_data <= rx_data;
  end

  // DESCRIPTOR FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || drop_all) begin
      allocated <= '0;
      wrap_seen <= '0;
      ended <= '0;
      verdict_seen <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (frame_done[p]) begin
          allocated[p][head[p]] <= 1'b0;
        end
        if (live_sof[p]) begin
          allocated[p][slot_count[p]] <= 1'b1;
          wrap_seen[p][slot_count[p]] <= 1'b0;
          ended[p][slot_count[p]] <= 1'b0;
          verdict_seen[p][slot_count[p]] <= 1'b0;
        end
        if (live_end[p]) begin
          ended[p][current_slot[p]] <= 1'b1;
        end
        if (verdict_hit[p]) begin
          verdict_seen[p][verdict_slot[p]] <= 1'b1;
        end
      end
      if (wrap_hit) begin
        wrap_seen[wrap_port][wrap_slot] <= 1'b1;
      end
    end
  end

  // DESCRIPTOR FIELDS
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (live_sof[p]) begin
        descriptor[p][slot_count[p]].sof <= rx_data[7:0];
      end
      if (live_end[p]) begin
        descriptor[p][current_slot[p]].end_type <= rx_end_type;
        descriptor[p][current_slot[p]].count <= rx_index;
        descriptor[p][current_slot[p]].last_pair <= body_plus_one[8:1];
      end
      if (verdict_hit[p]) begin
        descriptor[p][verdict_slot[p]].aborted <= !vd_good;
      end
    end
    if (wrap_hit) begin
      descriptor[wrap_port][wrap_slot].kind <= wrap_kind;
      descriptor[wrap_port][wrap_slot].tag <= wrap_tag;
      descriptor[wrap_port][wrap_slot].epoch <= wrap_epoch;
      descriptor[wrap_port][wrap_slot].sense <= wrap_sense;
    end
  end

  // READER STATE
  always_ff @(posedge clk) begin
    if (!rst_n || drop_all) begin
      read_pointer <= '0;
      pairs <= '0;
      pair_index <= '0;
      head <= '0;
      last_read_port <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (read_go[p]) begin
          read_pointer[p] <= read_pointer[p] + 10'd2;
          pair_index[p] <= last_pair[p] ? 8'd0 : pair_index[p] + 8'd1;
        end
        if (read_go[p]) begin
          pairs[p] <= pair_done[p] ? pairs[p] : pairs[p] - 9'd1;
        end else begin
          pairs[p] <= pair_done[p] ? pairs[p] + 9'd1 : pairs[p];
        end
        if (frame_done[p]) begin
          head[p] <= head[p] + 3'd1;
        end
      end
      if (|read_go) begin
        last_read_port <= read_port;
      end
    end
  end

  // CREDIT
  // The client holds one credit after every link up, so a link reset from the client is answered only once
  // queue_room shows the room that credit needs. A grant needs room for a maximum frame beyond every
  // reservation. The port decides which frame holds the credit, so here a credit lasts from its grant to the
  // SOF that the port marked as credited, and no second grant comes in between. A credited frame that a link
  // reset cuts can arrive after the link went down, so it is kept and leaves the credit clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      credit_owed <= '0;
      link_seen <= '0;
      rrdy_gap <= '0;
      rrdy_req <= '0;
      queue_room <= '0;
    end else begin
      link_seen <= link_up;
      rrdy_req <= rrdy_grant;
      queue_room <= capacity;
      for (int p = 0; p < 2; p++) begin
        if (link_up[p] && !link_seen[p]) begin
          credit[p] <= 1'b1;
          credit_owed[p] <= 1'b0;
        end else if (!link_up[p]) begin
          credit[p] <= 1'b0;
          credit_owed[p] <= 1'b0;
        end else begin
          if (rrdy_grant[p]) begin
            credit_owed[p] <= 1'b1;
          end else if (rrdy_sent[p]) begin
            credit_owed[p] <= 1'b0;
          end
          if (rrdy_grant[p]) begin
            credit[p] <= 1'b1;
          end else if (port_sof[p] && rx_credited) begin
            credit[p] <= 1'b0;
          end
        end
        if (rrdy_grant[p]) begin
          rrdy_gap[p] <= RRDY_SPACING;
        end else if (rrdy_gap[p] != 4'd0) begin
          rrdy_gap[p] <= rrdy_gap[p] - 4'd1;
        end
      end
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n || drop_all) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= |read_go;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_port <= read_port;
    stage1_row <= read_pointer[read_port][8:1];
    stage1_meta <= head_meta;
    stage2_port <= stage1_port;
    stage2_meta <= stage1_meta[stage1_port];
    stage3_port <= stage2_port;
    stage3_meta <= stage2_meta;
  end

  // PENDING BANKS
  // Banks 0 and 1 hold port 0 and banks 2 and 3 port 1, even words in the lower bank of each pair.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = write_valid && write_port == b[1] && write_address[0] == b[0];
      bank_read[b] = stage1_valid && stage1_port == b[1];
      bank_enable[b] = bank_write[b] || bank_read[b];
      bank_address[b] = bank_write[b] ? write_address[8:1] : stage1_row;
    end
  end

  sram_256x64 u_pending_bank0 (
    .clk     (clk),
    .ce_in   (bank_enable[0]),
    .we_in   (bank_write[0]),
    .addr_in (bank_address[0]),
    .wd_in   (write_data),
    .rd_out  (bank_out[0])
  );

  sram_256x64 u_pending_bank1 (
    .clk     (clk),
    .ce_in   (bank_enable[1]),
    .we_in   (bank_write[1]),
    .addr_in (bank_address[1]),
    .wd_in   (write_data),
    .rd_out  (bank_out[1])
  );

  sram_256x64 u_pending_bank2 (
    .clk     (clk),
    .ce_in   (bank_enable[2]),
    .we_in   (bank_write[2]),
    .addr_in (bank_address[2]),
    .wd_in   (write_data),
    .rd_out  (bank_out[2])
  );

  sram_256x64 u_pending_bank3 (
    .clk     (clk),
    .ce_in   (bank_enable[3]),
    .we_in   (bank_write[3]),
    .addr_in (bank_address[3]),
    .wd_in   (write_data),
    .rd_out  (bank_out[3])
  );

  always_ff @(posedge clk) begin
    bank_data <= bank_out;
  end

  // ELEMENT TO LINE TRANSMIT
  always_comb begin
    element_valid = stage3_valid;
    element_port = stage3_port;
    element_first = stage3_meta.first;
    element_last = stage3_meta.last;
    element_abort = stage3_meta.aborted;
    element_end_type = stage3_meta.end_type;
    element_count = stage3_meta.count;
    element_kind = stage3_meta.kind;
    element_tag = stage3_meta.tag;
    element_epoch = stage3_meta.epoch;
    element_sense = stage3_meta.sense;
    element_sof = stage3_meta.sof;
    element_data = stage3_port ? {bank_data[2], bank_data[3]} : {bank_data[0], bank_data[1]};
  end

  // COUNTERS
  // Frames cut by a reset count as dropped, and their verdicts are no longer counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_rx_frames <= '0;
      cnt_rx_bad_crc <= 1'b0;
      cnt_rx_truncated <= 1'b0;
      cnt_rx_dropped <= '0;
      cnt_rx_overrun <= 1'b0;
    end else begin
      cnt_rx_frames <= verdict_hit & {2{vd_good}};
      cnt_rx_bad_crc <= (|verdict_hit) && vd_crc_error;
      cnt_rx_truncated <= (|verdict_hit) && vd_truncated;
      cnt_rx_overrun <= |overrun_sof;
      if (drop_all && !drop_all_previous) begin
        cnt_rx_dropped <= {2'd0, in_frame[0]} + {2'd0, in_frame[1]} + {2'd0, expect_verdict[0]}
                          + {2'd0, expect_verdict[1]} + {2'd0, dropped_sof};
      end else begin
        cnt_rx_dropped <= {2'd0, dropped_sof};
      end
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        assert (!(bank_write[b] && bank_read[b]));
      end
      for (int p = 0; p < 2; p++) begin
        // A frame is cut by an SOF in one event only where the writer is outside it.
        assert (!(live_sof[p] && in_frame[p]));
        assert ((write_pointer[p] - read_pointer[p]) <= 10'd512);
        assert (pairs[p] == write_pointer[p][9:1] - read_pointer[p][9:1]);
        // While the link stays up, a credited SOF finds its grant.
        assert (!(port_sof[p] && rx_credited && link_up[p] && link_seen[p] && !credit[p]));
      end
    end
  end

endmodule
