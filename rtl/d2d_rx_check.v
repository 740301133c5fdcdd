module d2d_rx_check (
  input          clk,
  input          rst,
  input          test_mode,

  // lane restore
  input  [287:0] flit,

  // fabric
  output [255:0] fab_rx_data,
  output         fab_rx_valid,
  input          fab_rx_ready,

  // link control
  input          run,
  input          run_entry,
  input          seq_clear,
  output         rx_good,
  output [1:0]   rx_kind,
  output [6:0]   rx_seq,
  output [6:0]   rx_ack,
  output [7:0]   rx_op,
  output         rx_heard,
  output         rx_reply,
  output [7:0]   rx_attempt,
  output [39:0]  rx_maps,
  output         retrain_req,
  output [6:0]   retrain_seq,
  output [7:0]   retrain_count,

  // transmit build
  output [6:0]   expected,
  output         nak_req,
  input          nak_sent,

  // configuration and status
  input  [15:0]  nak_interval,
  input  [7:0]   retrain_naks,
  output         rx_error,

  // bond monitor
  output         fail_capture,
  output         good_compare,
  input          compare_uncharged,

  // counters
  output         inc_crc_err,
  output         inc_uncharged
);

  localparam [1:0] KIND_IDLE = 2'd0;
  localparam [1:0] KIND_DATA = 2'd1;

  // R3 verdict
  reg          good_q;
  reg  [1:0]   kind_q;
  reg  [6:0]   seq_q;
  reg  [6:0]   ack_q;
  reg  [255:0] payload_q;
  wire [15:0]  crc;

  d2d_crc16 u_crc (
    .data(flit[271:0]),
    .crc(crc)
  );

  always @(posedge clk) begin
    if (rst) begin
      good_q <= 1'b0;
    end else begin
      good_q <= crc == flit[287:272];
    end
  end

  always @(posedge clk) begin
    kind_q <= flit[257:256];
    seq_q <= flit[264:258];
    ack_q <= flit[271:265];
    payload_q <= flit[255:0];
  end

  assign rx_good = good_q;
  assign rx_kind = kind_q;
  assign rx_seq = seq_q;
  assign rx_ack = ack_q;
  assign rx_op = payload_q[255:248];
  assign rx_heard = payload_q[240];
  assign rx_reply = payload_q[243];
  assign rx_attempt = payload_q[239:232];
  assign rx_maps = payload_q[39:0];

  // R4 order check
  reg  [6:0]   expected_q;
  reg  [6:0]   expected_d;
  wire [6:0]   behind;
  wire         good_data;
  wire         good_idle;
  wire         in_order;
  wire         duplicate;
  wire         deliver;
  wire         room;
  wire         error_set;

  assign good_data = good_q & kind_q == KIND_DATA;
  assign good_idle = good_q & kind_q == KIND_IDLE;
  assign in_order = good_data & seq_q == expected_q;
  assign behind = expected_q - seq_q;
  assign duplicate = good_data & behind != 7'd0 & behind <= 7'd64;
  // only RUN delivers: outside it the other end may send PRBS, and a pattern that passes the
  // CRC as DATA with seq = E would reach the fabric; the replay on the return to RUN recovers
  // what was in flight
  assign deliver = in_order & room & run;

  // output skid, two entries used as a ring with the head on the fabric
  reg  [255:0] out0_q;
  reg  [255:0] out1_q;
  reg  [1:0]   out_count_q;
  reg  [1:0]   out_count_d;
  reg          out_write_q;
  reg          out_read_q;
  wire         out_valid;
  wire         pop;
  wire         load0;
  wire         load1;
  wire         out_gclk0;
  wire         out_gclk1;

  assign out_valid = out_count_q != 2'd0;
  assign pop = out_valid & fab_rx_ready;
  // a payload leaving in this cycle does not make room
  assign room = out_count_q != 2'd2;
  assign load0 = deliver & ~out_write_q;
  assign load1 = deliver & out_write_q;

  d2d_clock_gate u_out_gate0 (
    .clk(clk),
    .en(load0 | rst),
    .test_en(test_mode),
    .gclk(out_gclk0)
  );

  d2d_clock_gate u_out_gate1 (
    .clk(clk),
    .en(load1 | rst),
    .test_en(test_mode),
    .gclk(out_gclk1)
  );

  always @(posedge out_gclk0) begin
    if (rst) begin
      out0_q <= 256'd0;
    end else begin
      out0_q <= payload_q;
    end
  end

  always @(posedge out_gclk1) begin
    if (rst) begin
      out1_q <= 256'd0;
    end else begin
      out1_q <= payload_q;
    end
  end

  always @* begin
    out_count_d = out_count_q;
    if (deliver & ~pop) begin
      out_count_d = out_count_q + 2'd1;
    end
    if (pop & ~deliver) begin
      out_count_d = out_count_q - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      out_count_q <= 2'd0;
      out_write_q <= 1'b0;
      out_read_q <= 1'b0;
    end else begin
      out_count_q <= out_count_d;
      out_write_q <= out_write_q ^ deliver;
      out_read_q <= out_read_q ^ pop;
    end
  end

  assign fab_rx_data = out_read_q ? out1_q : out0_q;
  assign fab_rx_valid = out_valid & ~rst;

  // awaited sequence
  always @* begin
    expected_d = expected_q;
    if (deliver) begin
      expected_d = expected_q + 7'd1;
    end
    if (seq_clear) begin
      expected_d = 7'd0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      expected_q <= 7'd0;
    end else begin
      expected_q <= expected_d;
    end
  end

  assign expected = expected_q;

  // error flag and nak timer
  reg          error_q;
  reg          error_d;
  reg          nak_req_q;
  reg          nak_req_d;
  reg  [15:0]  nak_timer_q;
  reg  [15:0]  nak_timer_d;
  reg  [7:0]   nak_count_q;
  reg  [7:0]   nak_count_d;
  reg          crc_seen_q;
  reg          retrain_q;
  wire         repeat_due;
  wire         crc_bad;
  wire         idle_clear;
  wire         nak_counts;

  // an IDLE carries the sender's next sequence, so it shows a lost tail
  assign crc_bad = run & ~good_q;
  assign idle_clear = run & good_idle & seq_q == expected_q;
  assign error_set = crc_bad | (run & good_data & ~duplicate & ~deliver) |
                     (run & good_idle & seq_q != expected_q);
  // the timer stops at NAK_INTERVAL, so a smaller value written while it runs acts at once
  assign repeat_due = error_q & ~nak_req_q & nak_timer_q >= nak_interval;

  always @* begin
    error_d = error_q;
    if (deliver | idle_clear | run_entry | seq_clear) begin
      error_d = 1'b0;
    end
    if (error_set) begin
      error_d = 1'b1;
    end
  end

  // a raised request stays until its NAK is sent, even if the flag clears meanwhile: the retry
  // control has already left the next slot free of a replay read for it
  always @* begin
    nak_req_d = nak_req_q;
    if (nak_sent) begin
      nak_req_d = 1'b0;
    end
    if ((error_set & ~error_q) | repeat_due) begin
      nak_req_d = 1'b1;
    end
    if (run_entry | seq_clear) begin
      nak_req_d = 1'b0;
    end
  end

  always @* begin
    nak_timer_d = nak_timer_q;
    if (error_q & ~nak_req_q & nak_timer_q < nak_interval) begin
      nak_timer_d = nak_timer_q + 16'd1;
    end
    if (nak_sent | ~error_q) begin
      nak_timer_d = 16'd0;
    end
  end

  // naks sent for one awaited sequence, each after a crc-bad flit, so that
  // losses to a full skid never start a training
  assign nak_counts = nak_sent & (crc_seen_q | crc_bad);

  always @* begin
    nak_count_d = nak_count_q;
    if (nak_counts & nak_count_q != 8'hff) begin
      nak_count_d = nak_count_q + 8'd1;
    end
    if (deliver | seq_clear | run_entry | retrain_q) begin
      nak_count_d = 8'd0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      error_q <= 1'b0;
      nak_req_q <= 1'b0;
      nak_timer_q <= 16'd0;
      nak_count_q <= 8'd0;
      crc_seen_q <= 1'b0;
      retrain_q <= 1'b0;
    end else begin
      error_q <= error_d;
      nak_req_q <= nak_req_d;
      nak_timer_q <= nak_timer_d;
      nak_count_q <= nak_count_d;
      crc_seen_q <= (crc_seen_q & ~nak_sent & ~run_entry & ~seq_clear) | crc_bad;
      retrain_q <= run & ~retrain_q & retrain_naks != 8'd0 & nak_count_q >= retrain_naks;
    end
  end

  // the E and the NAK count that raise the request, taken in the same cycle, since a delivery in
  // that cycle advances E and clears the count before link control reads them
  reg  [6:0]   retrain_seq_q;
  reg  [7:0]   retrain_count_q;

  always @(posedge clk) begin
    retrain_seq_q <= expected_q;
    retrain_count_q <= nak_count_q;
  end

  assign nak_req = nak_req_q;
  assign rx_error = error_q;
  assign retrain_req = retrain_q;
  assign retrain_seq = retrain_seq_q;
  assign retrain_count = retrain_count_q;

  // bond monitor samples refer to the verdict's flit. Only a flit that reads
  // DATA and E can be compared with its replay; any other crc-bad flit
  // charges no bond.
  wire         charge_match;
  wire         bad_uncharged;
  reg          uncharged_wait_q;

  assign charge_match = kind_q == KIND_DATA & seq_q == expected_q;
  assign fail_capture = crc_bad & charge_match;
  assign good_compare = run & in_order;
  assign bad_uncharged = crc_bad & ~charge_match;

  // the bond monitor's uncharged comparisons are at least two cycles apart,
  // so one waiting increment is enough when both come in one cycle
  always @(posedge clk) begin
    if (rst) begin
      uncharged_wait_q <= 1'b0;
    end else begin
      uncharged_wait_q <= (bad_uncharged & compare_uncharged) |
                          (uncharged_wait_q & (bad_uncharged | compare_uncharged));
    end
  end

  assign inc_uncharged = bad_uncharged | compare_uncharged | uncharged_wait_q;
  assign inc_crc_err = crc_bad;

endmodule
