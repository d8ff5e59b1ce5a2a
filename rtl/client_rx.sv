// Client receive input: word classification and the crossing into the core.
module client_rx (
  // FC SIDE
  input  logic         fc_clk,
  input  logic         fc_rst_n,
  input  logic [63:0]  rx_data,
  input  logic [7:0]   rx_ctrl,
  input  logic         link_up,
  input  logic         rrdy_launch,
  output logic         rx_idle,
  output logic         rx_rrdy,
  output logic         rx_lr,
  output logic         rx_lrr,

  // CORE SIDE
  input  logic         clk,
  input  logic         rst_n,
  output logic         head_valid,
  output logic [2:0]   head_class,
  output logic [63:0]  head_data,
  input  logic         head_pop
);

  localparam logic [2:0] CLASS_DATA = 3'd0;
  localparam logic [2:0] CLASS_SOF = 3'd1;
  localparam logic [2:0] CLASS_EOFN = 3'd2;
  localparam logic [2:0] CLASS_EOFT = 3'd3;
  localparam logic [2:0] CLASS_EOFA = 3'd4;
  localparam logic [2:0] CLASS_BREAK = 3'd5;
  localparam logic [2:0] CLASS_DROP = 3'd6;
  localparam logic [2:0] CLASS_FREE = 3'd7;

  logic [63:0] word_data;
  logic [7:0]  word_ctrl;
  logic        in_frame;
  logic        rrdy_on_wire;
  logic        credit;         // the client holds a credit

  logic        ordered_set;
  logic        data_word;
  logic [7:0]  set_type;
  logic        sof;
  logic [2:0]  word_class;
  logic        push;

  logic [66:0] storage [16];
  logic [3:0]  write_address;
  logic [4:0]  write_free;
  logic [3:0]  read_address;
  logic [4:0]  read_fill;
  logic        refill;
  logic        pop;

  // INPUT REGISTER
  // Only the control byte is reset, which is enough to keep a word in reset from classifying as a frame word.
  always_ff @(posedge fc_clk) begin
    if (!fc_rst_n) begin
      word_ctrl <= '0;
    end else begin
      word_ctrl <= rx_ctrl;
    end
  end

  always_ff @(posedge fc_clk) begin
    word_data <= rx_data;
  end

  // CLASSIFICATION
  always_comb begin
    ordered_set = word_ctrl == 8'h80 && word_data[63:56] == 8'hBC;
    data_word = word_ctrl == 8'h00;
    set_type = word_data[55:48];
    sof = ordered_set && set_type == 8'h01;
    rx_idle = ordered_set && set_type == 8'h00;
    rx_rrdy = ordered_set && set_type == 8'h05;
    rx_lr = ordered_set && set_type == 8'h06;
    rx_lrr = ordered_set && set_type == 8'h07;

    if (sof && !link_up) begin
      word_class = CLASS_DROP;
    end else if (sof) begin
      word_class = credit ? CLASS_SOF : CLASS_FREE;
    end else if (data_word) begin
      word_class = CLASS_DATA;
    end else if (ordered_set && set_type == 8'h02) begin
      word_class = CLASS_EOFN;
    end else if (ordered_set && set_type == 8'h03) begin
      word_class = CLASS_EOFT;
    end else if (ordered_set && set_type == 8'h04) begin
      word_class = CLASS_EOFA;
    end else begin
      word_class = CLASS_BREAK;
    end

    // An SOF always enters, as a frame or as a dropped-frame marker. Inside a frame every word enters.
    push = (sof || in_frame) && write_free != 5'd0;
  end

  always_ff @(posedge fc_clk) begin
    if (!fc_rst_n) begin
      in_frame <= 1'b0;
    end else if (sof) begin
      in_frame <= link_up;
    end else if (!data_word) begin
      in_frame <= 1'b0;
    end
  end

  // CREDIT
  // The client holds a credit from the edge after the one that put its R_RDY on the wire, since an SOF sampled
  // at that edge or earlier was sent before the client could see it. The verdict is decided here and crosses
  // with the SOF, so it does not depend on a synchronizer's phase or on the words waiting in the FIFO.
  always_ff @(posedge fc_clk) begin
    if (!fc_rst_n) begin
      rrdy_on_wire <= 1'b0;
      credit <= 1'b1;
    end else begin
      rrdy_on_wire <= rrdy_launch;
      if (!link_up || rrdy_on_wire) begin
        credit <= 1'b1;
      end else if (sof) begin
        credit <= 1'b0;
      end
    end
  end

  // FIFO INTO THE CORE
  always_ff @(posedge fc_clk) begin
    if (push) begin
      storage[write_address] <= {word_class, word_data};
    end
  end

  fifo_pointers u_pointers (
    .write_clock   (fc_clk),
    .write_reset_n (fc_rst_n),
    .push          (push),
    .write_address (write_address),
    .write_free    (write_free),
    .read_clock    (clk),
    .read_reset_n  (rst_n),
    .pop           (pop),
    .read_address  (read_address),
    .read_fill     (read_fill)
  );

  // HEAD REGISTER
  assign refill = !head_valid || head_pop;
  assign pop = refill && read_fill != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (refill) begin
      head_valid <= read_fill != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {head_class, head_data} <= storage[read_address];
    end
  end

  // INVARIANTS
  // The core drains a port faster than the client fills it, so a full FIFO means a fault elsewhere.
  always_ff @(posedge fc_clk) begin
    if (fc_rst_n) begin
      assert (!((sof || in_frame) && write_free == 5'd0));
    end
  end

  // The block grants one credit at a time, so no R_RDY leaves while the client still holds one.
  always_ff @(posedge fc_clk) begin
    if (fc_rst_n && link_up) begin
      assert (!(rrdy_on_wire && credit));
    end
  end

endmodule
