module d2d_tx_build (
  input          clk,
  input          rst,
  input          test_mode,

  // fabric
  input  [255:0] fab_tx_data,
  input          fab_tx_valid,
  output         fab_tx_ready,

  // link control
  input          run,
  input          seq_clear,
  input  [7:0]   ctrl_op,
  input  [3:0]   ctrl_flags,
  input  [7:0]   ctrl_attempt,
  input  [39:0]  ctrl_maps,
  input          ctrl_req,
  output         ctrl_sent,
  input          prbs_all,
  input          map_load,

  // retry control
  input  [6:0]   next_seq,
  input          window_full,
  input          accept_hold,
  input          replay_valid,
  input  [6:0]   replay_seq,
  output         number,
  output         drained,
  output         slot_wanted,

  // replay buffer
  output         wr_en,
  output [5:0]   wr_addr,
  output [255:0] wr_data,
  input  [255:0] rd_data,

  // receive check
  input  [6:0]   expected,
  input          nak_req,
  output         nak_sent,

  // lane steering
  output [287:0] flit,
  output         flit_valid,

  // counters
  output         inc_nak
);

  localparam [1:0] KIND_IDLE = 2'd0;
  localparam [1:0] KIND_DATA = 2'd1;
  localparam [1:0] KIND_NAK = 2'd2;
  localparam [1:0] KIND_CTRL = 2'd3;

  // T1 skid: two entries used as a ring, each behind a clock gate of its own; the entry under the
  // write pointer loads on every ready cycle (below)
  reg  [255:0] skid0_q;
  reg  [255:0] skid1_q;
  reg  [1:0]   skid_count_q;
  reg  [1:0]   skid_count_d;
  reg          skid_write_q;
  reg          skid_read_q;
  reg          ready_q;
  wire         push;
  wire         load0;
  wire         load1;
  wire         skid_gclk0;
  wire         skid_gclk1;
  wire [255:0] skid_head;
  wire         ready_d;

  // T2 numbering and replay-buffer write registers
  reg          t2_valid_q;
  reg          t2_valid_d;
  reg  [6:0]   t2_seq_q;
  reg  [255:0] t2_data_q;
  reg          wr_en_q;
  wire         t2_advance;

  // T3 header and T4 crc
  reg  [271:0] t3_q;
  reg  [271:0] t3_d;
  reg  [287:0] t4_q;
  reg          t3_valid_q;
  reg          t4_valid_q;
  wire [15:0]  crc;
  wire [255:0] ctrl_payload;

  // skid. The entry under the write pointer is free whenever ready_q is high (ready_q high means at
  // most one entry is taken, and that one is under the read pointer), so it loads the fabric's data
  // on every ready cycle, and fab_tx_valid decides only whether the pointer and the count move. The
  // clock gates' enables are then registered state alone: fab_tx_valid reaches no clock gate, whose
  // clock arrives at the root of its 256 registers' subtree, well before the registers' mean.
  assign push = fab_tx_valid & ready_q;
  assign load0 = ready_q & ~skid_write_q;
  assign load1 = ready_q & skid_write_q;
  assign skid_head = skid_read_q ? skid1_q : skid0_q;

  d2d_clock_gate u_skid_gate0 (
    .clk(clk),
    .en(load0 | rst),
    .test_en(test_mode),
    .gclk(skid_gclk0)
  );

  d2d_clock_gate u_skid_gate1 (
    .clk(clk),
    .en(load1 | rst),
    .test_en(test_mode),
    .gclk(skid_gclk1)
  );

  always @(posedge skid_gclk0) begin
    if (rst) begin
      skid0_q <= 256'd0;
    end else begin
      skid0_q <= fab_tx_data;
    end
  end

  always @(posedge skid_gclk1) begin
    if (rst) begin
      skid1_q <= 256'd0;
    end else begin
      skid1_q <= fab_tx_data;
    end
  end

  // numbering: a full window stops the skid, never the accept
  assign number = skid_count_q != 2'd0 & run & ~window_full & ~seq_clear & (~t2_valid_q | t2_advance);

  always @* begin
    skid_count_d = skid_count_q;
    if (push & ~number) begin
      skid_count_d = skid_count_q + 2'd1;
    end
    if (number & ~push) begin
      skid_count_d = skid_count_q - 2'd1;
    end
  end

  // registered ready leaves room for one more payload in the skid. A pending
  // control answer waits for the accepted payloads, and ready stays low so
  // that it gets its slot.
  assign ready_d = run & ~accept_hold & ~ctrl_req & skid_count_d[1] == 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      skid_count_q <= 2'd0;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_d;
      skid_write_q <= skid_write_q ^ push;
      skid_read_q <= skid_read_q ^ number;
      ready_q <= ready_d;
    end
  end

  // the synchronizer's output asserts at once, the register a cycle later
  assign fab_tx_ready = ready_q & ~rst;

  // T2
  assign t2_advance = t2_valid_q & run & ~replay_valid & ~nak_req;

  always @* begin
    t2_valid_d = t2_valid_q;
    if (t2_advance) begin
      t2_valid_d = 1'b0;
    end
    if (number) begin
      t2_valid_d = 1'b1;
    end
    if (seq_clear) begin
      t2_valid_d = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      t2_valid_q <= 1'b0;
      wr_en_q <= 1'b0;
    end else begin
      t2_valid_q <= t2_valid_d;
      wr_en_q <= number;
    end
  end

  always @(posedge clk) begin
    if (number) begin
      t2_seq_q <= next_seq;
      t2_data_q <= skid_head;
    end
  end

  assign wr_en = wr_en_q;
  assign wr_addr = t2_seq_q[5:0];
  assign wr_data = t2_data_q;

  // a replay read waits until every accepted payload is written and sent ahead of it
  assign drained = skid_count_q == 2'd0 & ~t2_valid_q & ~ready_q;
  // only a NAK takes a slot inside a replay; a control answer waits for its end
  assign slot_wanted = nak_req;

  // T3 choice in priority order: control outside RUN, replay data (it cannot
  // wait), NAK, new data, a control answer (RESUME or a START reply), IDLE.
  // A due NAK still takes the next slot inside a replay, since slot_wanted
  // makes the retry control skip the read for that slot. An accepted payload
  // never waits for an answer, which keeps the transmit latency when answers
  // arrive in every cycle.
  assign ctrl_payload = {ctrl_op, 4'd0, ctrl_flags, ctrl_attempt, 192'd0, ctrl_maps};
  assign nak_sent = run & ~replay_valid & nak_req;
  assign ctrl_sent = run & ~replay_valid & ~nak_req & ~t2_valid_q & ctrl_req;

  always @* begin
    if (~run) begin
      t3_d = {expected, 7'd0, KIND_CTRL, ctrl_payload};
    end else if (replay_valid) begin
      t3_d = {expected, replay_seq, KIND_DATA, rd_data};
    end else if (nak_req) begin
      t3_d = {expected, expected, KIND_NAK, 256'd0};
    end else if (t2_valid_q) begin
      t3_d = {expected, t2_seq_q, KIND_DATA, t2_data_q};
    end else if (ctrl_req) begin
      t3_d = {expected, 7'd0, KIND_CTRL, ctrl_payload};
    end else begin
      t3_d = {expected, next_seq, KIND_IDLE, 256'd0};
    end
  end

  d2d_crc16 u_crc (
    .data(t3_q),
    .crc(crc)
  );

  always @(posedge clk) begin
    t3_q <= t3_d;
    t4_q <= {crc, t3_q};
  end

  // a flit in T3 or T4 may leave only if it was built after the reset,
  // outside the PRBS phase and under the steer maps it leaves through. With
  // clk_link stopped in reset, the pipeline sees only the two reset edges.
  always @(posedge clk) begin
    if (rst | map_load) begin
      t3_valid_q <= 1'b0;
      t4_valid_q <= 1'b0;
    end else begin
      t3_valid_q <= ~prbs_all;
      t4_valid_q <= t3_valid_q;
    end
  end

  assign flit = t4_q;
  assign flit_valid = t4_valid_q;
  assign inc_nak = nak_sent;

endmodule
