// R13's revision B patch, as it stands at commit 0ad478a (eco/rev_b_patch.v there), for the synthesis and
// layout of the RTL of 60ad8e7 (runs R13 and T20). Kept for that layout; no build step or CI reads it from this
// folder. It runs at 0ad478a: 'git checkout 0ad478a' and 'make eco-chan-b' (the project README, section Earlier layouts' ECOs).
module rev_b_patch (
  // read pointer and window of d2d_retry, from revision A's nets
  input  [6:0] rx_ack,
  input  [6:0] next_q,
  input  [6:0] read_q_n,
  input        read_valid_q_n,
  input        next_less_one_1_n,
  input        next_less_one_3_n,
  input        next_less_one_6,
  input        ack_to_next,
  input        ack_valid,
  input        rewind_n,
  input        restart_nak_n,
  input        clear_n,
  input        window_high,
  input        run,
  input        seq_clear,
  input        replay_q_n,

  // revision A's values of the changed nets
  input  [5:0] read_addr_a,
  input  [6:0] read_q_d_a,
  input        read_now_a,
  input        read_valid_d_a,
  input        replay_d_a,
  input  [2:0] accept_replay_a,

  // revision B's values
  output [5:0] read_addr,
  output [6:0] read_q_d,
  output       read_now,
  output       read_valid_d,
  output       replay_d,
  output       accept_hold,

  // RING_CTRL in the ring segment
  input        rst_ring,
  input        serve_pending,
  input        serve_state_2_n,
  input        head_in_ring_n,
  input        head_write_n,
  input        head_data_0_n,
  input        resp_data_0_d_a,
  input        skip_enable_q_n,
  output       skip_enable_d,
  output       resp_data_0_d,

  // two-stage synchronizer into clk_link
  input        rst_link,
  input        meta_q_n,
  input        sync_q_n,
  output       meta_d,
  output       sync_d
);

  wire [6:0] read_q;
  wire       read_valid;
  wire [6:0] next_less_one;
  wire       ack_at_next;

  // revision A has no net for bits 2, 4 and 5 of next_q - 1 or rx_ack == next_q, so the patch
  // forms them from registers and nets it has; window_high is revision A's outstanding >= 62
  assign read_q = ~read_q_n;
  assign read_valid = ~read_valid_q_n;
  assign next_less_one = {next_less_one_6, next_q[5] ^ ~|next_q[4:0], next_q[4] ^ ~|next_q[3:0],
                          ~next_less_one_3_n, next_q[2] ^ ~|next_q[1:0], ~next_less_one_1_n, ~next_q[0]};
  assign ack_at_next = rx_ack == next_q;

  // next_read is read_q + read_valid, and rx_ack past it lies in the cyclic interval
  // (next_read, next_q]. With read_valid, that interval is (read_q, next_q] less read_q + 1, or
  // every value but read_q + 1 when read_q is next_q, so the patch compares only registers and
  // revision A's carry chain sits in none of its paths.
  wire wraps;
  wire past;
  wire ack_past_read_q;
  wire ack_past_read;

  assign wraps = read_q > next_q;
  assign past = rx_ack > read_q;
  assign ack_past_read_q = wraps ? past | ack_to_next : past & ack_to_next;
  assign ack_past_read = (ack_past_read_q | read_valid & read_q == next_q) & (~read_valid | rx_ack != read_q + 7'd1);

  // ack-skip
  wire skip;
  wire skip_all;
  wire no_restart;
  wire jump;
  wire keep;
  wire jump_clear;
  wire hold;

  // a copy of revision A's restart gate, complemented, one small load on its inputs, so that the
  // patch does not slow the original
  AND2x2_ASAP7_75t_L u_no_restart (
    .A(rewind_n),
    .B(restart_nak_n),
    .Y(no_restart)
  );

  // ack_valid and restart come late from d2d_retry, so they meet the rest only in the gates of
  // skip, jump and keep, which the mapping cannot fold back into the compares. Revision A's
  // synthesis has ack_valid in positive polarity only, so these gates are AND and NAND.
  wire skip_ready;

  assign skip_ready = ~sync_q_n & ~replay_q_n & ack_past_read;

  AND2x2_ASAP7_75t_L u_skip (
    .A(ack_valid),
    .B(skip_ready),
    .Y(skip)
  );

  AND3x1_ASAP7_75t_L u_jump (
    .A(ack_valid),
    .B(skip_ready),
    .C(no_restart),
    .Y(jump)
  );

  NAND3x1_ASAP7_75t_L u_keep (
    .A(ack_valid),
    .B(skip_ready),
    .C(no_restart),
    .Y(keep)
  );

  assign skip_all = skip & ack_at_next;
  assign jump_clear = jump & clear_n;

  // a jump without a restart keeps the replay unless it reads the last flit or skips them all
  assign hold = run & ~seq_clear & ~skip_all & ~(read_now & rx_ack == next_less_one);

  // revision A's read address and next read pointer differ from revision B's only on a jump, so
  // each passes one gate of the patch, whose other inputs are ready before it
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_read_addr
      AO22x2_ASAP7_75t_L u_select (
        .A1(read_addr_a[bit_index]),
        .A2(keep),
        .B1(rx_ack[bit_index]),
        .B2(jump),
        .Y(read_addr[bit_index])
      );
    end
    for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_read_q_d
      AO22x1_ASAP7_75t_L u_select (
        .A1(read_q_d_a[bit_index]),
        .A2(keep),
        .B1(rx_ack[bit_index]),
        .B2(jump_clear),
        .Y(read_q_d[bit_index])
      );
    end
  endgenerate

  // d2d_retry's own logic reads revision A's read_now, which differs only when all flits are
  // skipped, and a restart then keeps the replay
  wire replay_keep;
  wire replay_set;

  assign read_now = read_now_a & ~skip_all;
  assign read_valid_d = read_valid_d_a & ~skip_all;
  assign replay_keep = ~jump_clear & ~skip_all;
  assign replay_set = jump_clear ? hold : skip_all & clear_n & run;

  AO21x1_ASAP7_75t_L u_replay (
    .A1(replay_d_a),
    .A2(replay_keep),
    .B(replay_set),
    .Y(replay_d)
  );

  // revision A's accept_hold is one AO211 of accept_replay_a[0] & accept_replay_a[1],
  // accept_replay_a[2] and window_high; the first two terms are replay_d and arrive late. The patch
  // takes the AO211's place, so that those terms pass one gate, whose C2 repeats C1.
  // accept_keep is ~(jump | skip_all), and accept_set is window_high | (jump | skip_all) &
  // (jump ? hold : run & ~seq_clear). Written out, with read_now = read_now_a wherever skip_all is 0:
  //   jump | skip_all = ack_valid & skip_ready & (no_restart | ack_at_next)
  //   accept_set = window_high | ack_valid & (no_restart ? set_jump : set_skip)
  //   set_jump = skip_ready & run & ~seq_clear & ~ack_at_next & ~(read_now_a & rx_ack == next_less_one)
  //   set_skip = skip_ready & run & ~seq_clear & ack_at_next
  // ack_valid and the restart terms come late, so each meets the rest in the gates below, one
  // gate before the AO322 (ack_valid) or two (the restart terms); a mapped accept_set put ack_valid
  // six gates deep (-45.1 ps of setup on the first global route of this patch)
  wire accept_keep;
  wire accept_set;
  wire keep_ready;
  wire set_jump;
  wire set_skip;
  wire restart_any;
  wire set_ready;

  assign set_jump = skip_ready & run & ~seq_clear & ~ack_at_next & ~(read_now_a & rx_ack == next_less_one);
  assign set_skip = skip_ready & run & ~seq_clear & ack_at_next;

  NAND2x1_ASAP7_75t_L u_restart_any (
    .A(rewind_n),
    .B(restart_nak_n),
    .Y(restart_any)
  );

  OA21x2_ASAP7_75t_L u_keep_ready (
    .A1(no_restart),
    .A2(ack_at_next),
    .B(skip_ready),
    .Y(keep_ready)
  );

  NAND2x1_ASAP7_75t_L u_accept_keep (
    .A(ack_valid),
    .B(keep_ready),
    .Y(accept_keep)
  );

  AO22x1_ASAP7_75t_L u_set_ready (
    .A1(no_restart),
    .A2(set_jump),
    .B1(restart_any),
    .B2(set_skip),
    .Y(set_ready)
  );

  AO21x1_ASAP7_75t_L u_accept_set (
    .A1(ack_valid),
    .A2(set_ready),
    .B(window_high),
    .Y(accept_set)
  );

  AO322x2_ASAP7_75t_L u_accept_hold (
    .A1(accept_replay_a[0]),
    .A2(accept_replay_a[1]),
    .A3(accept_keep),
    .B1(accept_replay_a[2]),
    .B2(accept_keep),
    .C1(accept_set),
    .C2(accept_set),
    .Y(accept_hold)
  );

  // RING_CTRL is written and read in the ring segment's idle state, and head_in_ring rules out
  // head_in_link. Revision B's synthesis also gates the read with one-hot bit serve_q[2], which
  // matters only for codes that are not one-hot, so the patch does the same.
  wire serve_ring;

  assign serve_ring = serve_pending & ~head_in_ring_n;
  assign skip_enable_d = ~rst_ring & (serve_ring & ~head_write_n ? ~head_data_0_n : ~skip_enable_q_n);
  assign resp_data_0_d = resp_data_0_d_a | ~rst_ring & serve_ring & serve_state_2_n & head_write_n & ~skip_enable_q_n;

  assign meta_d = ~rst_link & ~skip_enable_q_n;
  assign sync_d = ~rst_link & ~meta_q_n;

endmodule
