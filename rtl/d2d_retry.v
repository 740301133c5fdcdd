module d2d_retry (
  input          clk,
  input          rst,

  // link control
  input          run,
  input          ack_use,
  input          seq_clear,
  input          run_enter,

  // receive check verdict
  input          rx_good,
  input  [1:0]   rx_kind,
  input  [6:0]   rx_seq,
  input  [6:0]   rx_ack,

  // transmit build
  input          number,
  input          drained,
  input          slot_wanted,
  output [6:0]   next_seq,
  output         window_full,
  output         accept_hold,
  output         replay_valid,
  output [6:0]   replay_seq,

  // replay buffer read port
  output         rd_en,
  output [5:0]   rd_addr,

  // configuration and status
  input  [15:0]  replay_timeout,
  // read in revision B only
  // verilator lint_off UNUSEDSIGNAL
  input          ack_skip_en,
  // verilator lint_on UNUSEDSIGNAL
  output         replay_active,
  output [6:0]   window,
  output         inc_replay
);

  localparam [1:0] KIND_NAK = 2'd2;

  reg  [6:0]  next_q;
  reg  [6:0]  oldest_q;
  reg  [6:0]  read_q;
  reg         read_valid_q;
  reg         replay_q;
  reg  [15:0] timer_q;
  reg  [15:0] timer_d;
  reg         inc_replay_q;

  // acknowledgement, then the nak against the oldest flit after it. Each
  // window test is a cyclic interval check on plain comparisons, which is
  // shallower than comparing two modulo-128 differences.
  wire        window_wraps;
  wire        ack_from_oldest;
  wire        ack_to_next;
  wire        nak_from_oldest;
  wire        nak_from_ack;
  wire        nak_before_next;
  wire        ack_in_window;
  wire        nak_in_window_before;
  wire        nak_in_window_after;
  wire        ack_valid;
  wire        ack_moved;
  wire        nak_valid;
  wire [6:0]  oldest_d;
  wire [6:0]  outstanding;

  assign window_wraps = oldest_q > next_q;
  assign ack_from_oldest = rx_ack >= oldest_q;
  assign ack_to_next = rx_ack <= next_q;
  assign nak_from_oldest = rx_seq >= oldest_q;
  assign nak_from_ack = rx_seq >= rx_ack;
  assign nak_before_next = rx_seq < next_q;

  assign ack_in_window = window_wraps ? ack_from_oldest | ack_to_next : ack_from_oldest & ack_to_next;
  assign nak_in_window_before = window_wraps ? nak_from_oldest | nak_before_next : nak_from_oldest & nak_before_next;
  assign nak_in_window_after = ack_to_next ? nak_from_ack & nak_before_next : nak_from_ack | nak_before_next;

  assign ack_valid = rx_good & ack_use & ack_in_window;
  assign ack_moved = ack_valid & rx_ack != oldest_q;
  assign nak_valid = rx_good & ack_use & rx_kind == KIND_NAK &
                     (ack_valid ? nak_in_window_after : nak_in_window_before);
  assign oldest_d = nak_valid ? rx_seq : ack_valid ? rx_ack : oldest_q;
  assign outstanding = next_q - oldest_q;

  // the timer and the return from training rewind to the registered oldest
  // flit, so that only the nak sits in the loop. An acknowledgement in the
  // same cycle then only costs acknowledged flits sent again.
  wire        rewind;
  wire        restart;

  assign rewind = run & oldest_q != next_q & (timer_q >= replay_timeout | run_enter);
  assign restart = (run & nak_valid) | rewind;

  // read pointer: the macros read read_d, and read_q keeps it
  wire [6:0]  next_read;
  wire        read_now;
  wire [6:0]  read_d;
  wire        read_last;
  wire        replay_d;

  assign next_read = read_q + {6'd0, read_valid_q};
  assign read_now = run & replay_q & drained & ~(slot_wanted & read_valid_q);
  assign read_d = run & nak_valid ? rx_seq : rewind ? oldest_q : next_read;
  assign read_last = run & nak_valid ? rx_seq == next_q - 7'd1 :
                     rewind ? oldest_q == next_q - 7'd1 :
                     next_read == next_q - 7'd1;
  assign replay_d = run & (replay_q | restart) & ~(read_now & read_last) & ~seq_clear;

  always @(posedge clk) begin
    if (rst | seq_clear) begin
      next_q <= 7'd0;
      oldest_q <= 7'd0;
      read_q <= 7'd0;
      read_valid_q <= 1'b0;
      replay_q <= 1'b0;
    end else begin
      next_q <= next_q + {6'd0, number};
      oldest_q <= oldest_d;
      read_q <= read_d;
      read_valid_q <= read_now;
      replay_q <= replay_d;
    end
  end

  assign rd_en = read_now;
  assign rd_addr = read_d[5:0];

  // replay timer counts cycles without a change of the oldest flit. It stops
  // at REPLAY_TIMEOUT, so a smaller value written while it runs acts at once.
  always @* begin
    timer_d = timer_q;
    if (timer_q < replay_timeout) begin
      timer_d = timer_q + 16'd1;
    end
    if (~run | restart | ack_moved | oldest_q == next_q) begin
      timer_d = 16'd0;
    end
  end

  always @(posedge clk) begin
    if (rst | seq_clear) begin
      timer_q <= 16'd0;
      inc_replay_q <= 1'b0;
    end else begin
      timer_q <= timer_d;
      inc_replay_q <= restart;
    end
  end

  // the window keeps two places for the payloads that a registered ready lets in
  assign next_seq = next_q;
  assign window_full = outstanding == 7'd64;
  assign accept_hold = replay_d | outstanding >= 7'd62;
  assign replay_valid = read_valid_q;
  assign replay_seq = read_q;

  assign replay_active = replay_q;
  assign window = outstanding;
  assign inc_replay = inc_replay_q;

endmodule
