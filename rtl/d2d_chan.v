module d2d_chan (
  // phy
  output [303:0] phy_tx_lane,
  input  [303:0] phy_rx_lane,

  // fabric
  input  [255:0] fab_tx_data,
  input          fab_tx_valid,
  output         fab_tx_ready,
  output [255:0] fab_rx_data,
  output         fab_rx_valid,
  input          fab_rx_ready,

  // clocks, reset and test
  input          clk_link,
  input          clk_ring,
  input          rst_n,
  // the flow inserts the scan chains, so scan_en and scan_in stay open here
  // verilator lint_off UNUSEDSIGNAL
  input          scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input          test_mode,

  // ring
  input          ring_in_vld,
  input  [15:0]  ring_in_dat,
  output         ring_out_vld,
  output [15:0]  ring_out_dat,

  // scan
  // verilator lint_off UNUSEDSIGNAL
  input  [16:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [16:0]  scan_out
);

  wire         rst_link;
  wire         rst_ring;

  // link control
  wire         run;
  wire         start_state;
  wire         ack_use;
  wire         seq_clear;
  wire         run_enter;
  wire         run_entry;
  wire [7:0]   ctrl_op;
  wire [3:0]   ctrl_flags;
  wire [7:0]   ctrl_attempt;
  wire [39:0]  ctrl_maps;
  wire         ctrl_req;
  wire         ctrl_sent;
  wire         prbs_all;
  wire         map_load;
  wire [39:0]  tx_map;
  wire [39:0]  rx_map;
  wire         count_en;
  wire         train_sample;
  wire         train_clear;
  wire         map_changed;

  // transmit build and retry
  wire [6:0]   next_seq;
  wire         window_full;
  wire         accept_hold;
  wire         replay_valid;
  wire [6:0]   replay_seq;
  wire         number;
  wire         drained;
  wire         slot_wanted;
  wire         wr_en;
  wire [5:0]   wr_addr;
  wire [255:0] wr_data;
  wire         rd_en;
  wire [5:0]   rd_addr;
  wire [255:0] rd_data;
  wire [287:0] tx_flit;
  wire         tx_flit_valid;
  wire         steer_prbs;
  wire [6:0]   window;

  // receive check
  wire [287:0] rx_flit;
  wire [303:0] rx_raw;
  wire         rx_good;
  wire [1:0]   rx_kind;
  wire [6:0]   rx_seq;
  wire [6:0]   rx_ack;
  wire [7:0]   rx_op;
  wire         rx_heard;
  wire         rx_reply;
  wire [7:0]   rx_attempt;
  wire [39:0]  rx_maps;
  wire         retrain_req;
  wire [6:0]   retrain_seq;
  wire [7:0]   retrain_count;
  wire [6:0]   expected;
  wire         nak_req;
  wire         nak_sent;
  wire         fail_capture;
  wire         good_compare;

  // bond monitor
  wire [303:0] tx_prbs;
  wire [151:0] train_err;
  wire         compare_uncharged;
  wire         bond_event_valid;
  wire         bond_event_ready;
  wire [8:0]   bond_event_bond;
  wire [11:0]  bond_event_count;
  wire [7:0]   bond_sel;
  wire [11:0]  bond_count;

  // ring segment
  wire         link_role;
  wire [15:0]  nak_interval;
  wire [15:0]  replay_timeout;
  wire [11:0]  err_threshold;
  wire [7:0]   retrain_naks;
  wire [15:0]  linkdown_cycles;
  wire [15:0]  train_window;
  wire         repair_req_valid;
  wire [2:0]   repair_req_group;
  wire [4:0]   repair_req_bond;
  wire [1:0]   link_state;
  wire         rx_error;
  wire         replay_active;
  wire [7:0]   attempt;
  wire [1:0]   repair_status;
  wire         inc_crc_err;
  wire         inc_uncharged;
  wire         inc_replay;
  wire         inc_nak;
  wire         inc_dropped;
  wire [6:0]   dropped_count;
  wire         cnt_clear;
  wire         link_event_valid;
  wire         link_event_ready;
  wire [15:0]  link_event_code;
  wire [15:0]  link_event_data;
  wire         ack_skip_en;

  // resets
  d2d_reset_sync u_reset_link (
    .clk(clk_link),
    .rst_n(rst_n),
    .rst(rst_link)
  );

  d2d_reset_sync u_reset_ring (
    .clk(clk_ring),
    .rst_n(rst_n),
    .rst(rst_ring)
  );

  // transmit
  d2d_tx_build u_tx_build (
    .clk(clk_link),
    .rst(rst_link),
    .test_mode(test_mode),
    .fab_tx_data(fab_tx_data),
    .fab_tx_valid(fab_tx_valid),
    .fab_tx_ready(fab_tx_ready),
    .run(run),
    .seq_clear(seq_clear),
    .ctrl_op(ctrl_op),
    .ctrl_flags(ctrl_flags),
    .ctrl_attempt(ctrl_attempt),
    .ctrl_maps(ctrl_maps),
    .ctrl_req(ctrl_req),
    .ctrl_sent(ctrl_sent),
    .prbs_all(prbs_all),
    .map_load(map_load),
    .next_seq(next_seq),
    .window_full(window_full),
    .accept_hold(accept_hold),
    .replay_valid(replay_valid),
    .replay_seq(replay_seq),
    .number(number),
    .drained(drained),
    .slot_wanted(slot_wanted),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_data(rd_data),
    .expected(expected),
    .nak_req(nak_req),
    .nak_sent(nak_sent),
    .flit(tx_flit),
    .flit_valid(tx_flit_valid),
    .inc_nak(inc_nak)
  );

  d2d_retry u_retry (
    .clk(clk_link),
    .rst(rst_link),
    .run(run),
    .ack_use(ack_use),
    .seq_clear(seq_clear),
    .run_enter(run_enter),
    .rx_good(rx_good),
    .rx_kind(rx_kind),
    .rx_seq(rx_seq),
    .rx_ack(rx_ack),
    .number(number),
    .drained(drained),
    .slot_wanted(slot_wanted),
    .next_seq(next_seq),
    .window_full(window_full),
    .accept_hold(accept_hold),
    .replay_valid(replay_valid),
    .replay_seq(replay_seq),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .replay_timeout(replay_timeout),
    .ack_skip_en(ack_skip_en),
    .replay_active(replay_active),
    .window(window),
    .inc_replay(inc_replay)
  );

  d2d_replay_buf u_replay_buf (
    .clk(clk_link),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

`ifndef SYNTHESIS
  // the read waits for the last write, so the macros never see both on one word
  always @(posedge clk_link) begin
    if (!rst_link && wr_en && rd_en) begin
      assert (wr_addr != rd_addr) else $error("replay buffer read and write of word %0d in one cycle", rd_addr);
    end
  end
`endif

  // the pins carry PRBS whenever the flit in T4 may not leave
  assign steer_prbs = ~tx_flit_valid;

  d2d_lane_steer u_lane_steer (
    .clk(clk_link),
    .rst(rst_link),
    .flit(tx_flit),
    .prbs_all(steer_prbs),
    .tx_map(tx_map),
    .prbs_bits(tx_prbs),
    .phy_tx_lane(phy_tx_lane)
  );

  // receive
  d2d_lane_restore u_lane_restore (
    .clk(clk_link),
    .rst(rst_link),
    .phy_rx_lane(phy_rx_lane),
    .rx_map(rx_map),
    .raw_q(rx_raw),
    .flit_q(rx_flit)
  );

  d2d_rx_check u_rx_check (
    .clk(clk_link),
    .rst(rst_link),
    .test_mode(test_mode),
    .flit(rx_flit),
    .fab_rx_data(fab_rx_data),
    .fab_rx_valid(fab_rx_valid),
    .fab_rx_ready(fab_rx_ready),
    .run(run),
    .run_entry(run_entry),
    .seq_clear(seq_clear),
    .rx_good(rx_good),
    .rx_kind(rx_kind),
    .rx_seq(rx_seq),
    .rx_ack(rx_ack),
    .rx_op(rx_op),
    .rx_heard(rx_heard),
    .rx_reply(rx_reply),
    .rx_attempt(rx_attempt),
    .rx_maps(rx_maps),
    .retrain_req(retrain_req),
    .retrain_seq(retrain_seq),
    .retrain_count(retrain_count),
    .expected(expected),
    .nak_req(nak_req),
    .nak_sent(nak_sent),
    .nak_interval(nak_interval),
    .retrain_naks(retrain_naks),
    .rx_error(rx_error),
    .fail_capture(fail_capture),
    .good_compare(good_compare),
    .compare_uncharged(compare_uncharged),
    .inc_crc_err(inc_crc_err),
    .inc_uncharged(inc_uncharged)
  );

  d2d_bond_mon u_bond_mon (
    .clk(clk_link),
    .rst(rst_link),
    .rx_raw(rx_raw),
    .rx_map(rx_map),
    .count_en(count_en),
    .train_sample(train_sample),
    .train_clear(train_clear),
    .fail_capture(fail_capture),
    .good_compare(good_compare),
    .map_changed(map_changed),
    .start_state(start_state),
    .cnt_clear(cnt_clear),
    .err_threshold(err_threshold),
    .event_ready(bond_event_ready),
    .cnt_sel(bond_sel),
    .tx_prbs(tx_prbs),
    .train_err(train_err),
    .uncharged(compare_uncharged),
    .event_valid(bond_event_valid),
    .event_bond(bond_event_bond),
    .event_count(bond_event_count),
    .cnt_value(bond_count)
  );

  // link states
  d2d_link_ctrl u_link_ctrl (
    .clk(clk_link),
    .rst(rst_link),
    .rx_good(rx_good),
    .rx_kind(rx_kind),
    .rx_op(rx_op),
    .rx_heard(rx_heard),
    .rx_reply(rx_reply),
    .rx_attempt(rx_attempt),
    .rx_maps(rx_maps),
    .retrain_req(retrain_req),
    .retrain_seq(retrain_seq),
    .retrain_count(retrain_count),
    .window(window),
    .run(run),
    .start_state(start_state),
    .ack_use(ack_use),
    .seq_clear(seq_clear),
    .run_enter(run_enter),
    .run_entry(run_entry),
    .ctrl_op(ctrl_op),
    .ctrl_flags(ctrl_flags),
    .ctrl_attempt(ctrl_attempt),
    .ctrl_maps(ctrl_maps),
    .ctrl_req(ctrl_req),
    .ctrl_sent(ctrl_sent),
    .prbs_all(prbs_all),
    .map_load(map_load),
    .tx_map(tx_map),
    .rx_map(rx_map),
    .count_en(count_en),
    .train_sample(train_sample),
    .train_clear(train_clear),
    .train_err(train_err),
    .map_changed(map_changed),
    .link_role(link_role),
    .linkdown_cycles(linkdown_cycles),
    .train_window(train_window),
    .repair_req_valid(repair_req_valid),
    .repair_req_group(repair_req_group),
    .repair_req_bond(repair_req_bond),
    .link_state(link_state),
    .attempt(attempt),
    .repair_status(repair_status),
    .inc_dropped(inc_dropped),
    .dropped_count(dropped_count),
    .link_event_valid(link_event_valid),
    .link_event_ready(link_event_ready),
    .link_event_code(link_event_code),
    .link_event_data(link_event_data)
  );

  // registers and ring stop
  d2d_ring_seg u_ring_seg (
    .clk_ring(clk_ring),
    .rst_ring(rst_ring),
    .clk_link(clk_link),
    .rst_link(rst_link),
    .ring_in_vld(ring_in_vld),
    .ring_in_dat(ring_in_dat),
    .ring_out_vld(ring_out_vld),
    .ring_out_dat(ring_out_dat),
    .link_role(link_role),
    .nak_interval(nak_interval),
    .replay_timeout(replay_timeout),
    .err_threshold(err_threshold),
    .retrain_naks(retrain_naks),
    .linkdown_cycles(linkdown_cycles),
    .train_window(train_window),
    .repair_req_valid(repair_req_valid),
    .repair_req_group(repair_req_group),
    .repair_req_bond(repair_req_bond),
    .link_state(link_state),
    .rx_error(rx_error),
    .replay_active(replay_active),
    .attempt(attempt),
    .repair_status(repair_status),
    .rx_map(rx_map),
    .tx_map(tx_map),
    .inc_crc_err(inc_crc_err),
    .inc_replay(inc_replay),
    .inc_nak(inc_nak),
    .inc_uncharged(inc_uncharged),
    .inc_dropped(inc_dropped),
    .dropped_count(dropped_count),
    .cnt_clear(cnt_clear),
    .bond_sel(bond_sel),
    .bond_count(bond_count),
    .bond_event_valid(bond_event_valid),
    .bond_event_ready(bond_event_ready),
    .bond_event_bond(bond_event_bond),
    .bond_event_count(bond_event_count),
    .link_event_valid(link_event_valid),
    .link_event_ready(link_event_ready),
    .link_event_code(link_event_code),
    .link_event_data(link_event_data),
    .ack_skip_en(ack_skip_en)
  );

  assign scan_out = 17'd0;

endmodule
