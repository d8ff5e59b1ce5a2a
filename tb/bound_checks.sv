// ANSWER FIFO ROOM
// Unlike the rest of the bench this looks inside the RTL, to back the explanation of a surviving mutant. A
// local answer is eight words and the transmit grant lets only one wait at a time. With at most twelve words
// seen, a read pointer that reaches the core up to three entries off never changes resp_ready.
module answer_room_check (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] write_free,
  input logic       push
);
  import scoreboard_pkg::*;

  longint cycles;
  int fill;
  int fill_most;

  initial begin
    cycles = 0;
    fill_most = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;
      fill = 16 - int'(write_free) + int'(push);
      if (fill > fill_most) fill_most = fill;
      // property: the core sees at most twelve words in the answer FIFO, counting this cycle's push
      if (fill > 12) begin
        if (board != null) board.error($sformatf("%m: the answer FIFO shows %0d words with this cycle's push", fill));
        else $error("%m: the answer FIFO shows %0d words with this cycle's push", fill);
      end
    end
  end

  final $display("note: %m: %0d cycles checked, at most %0d answer words seen with the push", cycles, fill_most);
endmodule

// RECEIVE FIFO FILL
// The core keeps up with both clients, so it finds at most three words behind the head of a client receive FIFO
// when it takes the next one. Four words there are the only case in which the fill's bit 2 alone decides that the
// head is valid.
module receive_fill_check (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] read_fill,
  input logic       refill
);
  import scoreboard_pkg::*;

  longint cycles;
  int fill_most;

  initial begin
    cycles = 0;
    fill_most = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;
      if (refill && int'(read_fill) > fill_most) fill_most = int'(read_fill);
      // property: at most three words wait behind the head when the core takes one
      if (refill && read_fill > 5'd3) begin
        if (board != null) board.error($sformatf("%m: the core finds %0d words behind the head", read_fill));
        else $error("%m: the core finds %0d words behind the head", read_fill);
      end
    end
  end

  final $display("note: %m: %0d cycles checked, at most %0d words behind the head at a refill", cycles, fill_most);
endmodule

// The sign-off bench may not reach inside the design, so only the project's bench targets compile this file.
// It is bound by module, so a netlist under test has no instance of it.
bind client_tx answer_room_check u_answer_check (.clk, .rst_n, .write_free(answer_write_free), .push(answer_push));
bind client_rx receive_fill_check u_fill_check (.clk, .rst_n, .read_fill, .refill);
