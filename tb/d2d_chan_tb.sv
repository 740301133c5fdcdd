module d2d_chan_tb;
  import d2d_tb_pkg::*;

  // registers of d2d_chan (interface specification)
  localparam logic [15:0] LINK_STATUS = 16'h000;
  localparam logic [15:0] LINK_CTRL = 16'h001;
  localparam logic [15:0] NAK_INTERVAL = 16'h002;
  localparam logic [15:0] REPLAY_TIMEOUT = 16'h003;
  localparam logic [15:0] ERR_THRESHOLD = 16'h004;
  localparam logic [15:0] RETRAIN_NAKS = 16'h005;
  localparam logic [15:0] LINKDOWN_CYCLES = 16'h006;
  localparam logic [15:0] TRAIN_WINDOW = 16'h007;
  localparam logic [15:0] REPAIR_REQ = 16'h008;
  localparam logic [15:0] REPAIR_STATUS = 16'h009;
  localparam logic [15:0] RX_MAP0 = 16'h010;
  localparam logic [15:0] TX_MAP0 = 16'h018;
  localparam logic [15:0] RING_CTRL = 16'h020;
  localparam logic [15:0] CNT_CRC_ERR = 16'h030;
  localparam logic [15:0] CNT_REPLAY = 16'h031;
  localparam logic [15:0] CNT_DROPPED = 16'h032;
  localparam logic [15:0] CNT_UNCHARGED = 16'h033;
  localparam logic [15:0] CNT_NAK = 16'h034;
  localparam logic [15:0] CNT_CLEAR = 16'h03F;
  localparam logic [15:0] BOND_ERR0 = 16'h100;

  localparam int EVENT_THRESHOLD = 1;
  localparam int EVENT_DONE = 2;
  localparam int EVENT_FAILED = 3;
  localparam int EVENT_RESTART = 4;
  localparam int EVENT_RETRAIN = 5;

  // minimum rst_n low time (specification, Clocks, resets and modes)
  localparam real RESET_NS = 40.0;
  localparam real RING_PERIOD_NS = 10.0;

  // a run takes at most this long; the slowest run needs about a third
  localparam real WATCHDOG_NS = 120000.0;

  real          period_ns;
  logic         clk_link;
  logic         clk_ring;
  logic         clk_link_stop;
  logic         rst_n;
  logic         peer_rst;
  string        test;
  string        test_name;
  string        test_rest;
  int           tb_errors;

  wire  [303:0] phy_tx_lane;
  wire  [303:0] phy_rx_lane;
  wire  [255:0] fab_tx_data;
  wire          fab_tx_valid;
  wire          fab_tx_ready;
  wire  [255:0] fab_rx_data;
  wire          fab_rx_valid;
  wire          fab_rx_ready;
  wire  [16:0]  scan_out;

  fab_ctl_t     fab_ctl;
  peer_ctl_t    peer_ctl;
  inject_t      inject_tx;
  inject_t      inject_rx;
  logic [15:0]  nak_interval;
  env_status_t  env;
  peer_status_t peer;

  int           vector_errors;

  `include "d2d_ring_master.svh"

  d2d_vector_check u_vectors (
    .errors (vector_errors)
  );

  d2d_chan dut (
    .phy_tx_lane  (phy_tx_lane),
    .phy_rx_lane  (phy_rx_lane),
    .fab_tx_data  (fab_tx_data),
    .fab_tx_valid (fab_tx_valid),
    .fab_tx_ready (fab_tx_ready),
    .fab_rx_data  (fab_rx_data),
    .fab_rx_valid (fab_rx_valid),
    .fab_rx_ready (fab_rx_ready),
    .clk_link     (clk_link),
    .clk_ring     (clk_ring),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .ring_in_vld  (ring_in_vld),
    .ring_in_dat  (ring_in_dat),
    .ring_out_vld (ring_out_vld),
    .ring_out_dat (ring_out_dat),
    .scan_in      (17'd0),
    .scan_out     (scan_out)
  );

  d2d_chan_env #(
    .CHANNEL (0)
  ) u_env (
    .clk_link     (clk_link),
    .rst_n        (rst_n),
    .peer_rst     (peer_rst),
    .phy_tx_lane  (phy_tx_lane),
    .phy_rx_lane  (phy_rx_lane),
    .fab_tx_data  (fab_tx_data),
    .fab_tx_valid (fab_tx_valid),
    .fab_tx_ready (fab_tx_ready),
    .fab_rx_data  (fab_rx_data),
    .fab_rx_valid (fab_rx_valid),
    .fab_rx_ready (fab_rx_ready),
    .fab_ctl      (fab_ctl),
    .peer_ctl     (peer_ctl),
    .inject_tx    (inject_tx),
    .inject_rx    (inject_rx),
    .nak_interval (nak_interval),
    .status       (env),
    .peer_status  (peer)
  );

  // clocks, asynchronous to each other
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    clk_link = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (!clk_link_stop || clk_link)
        clk_link = !clk_link;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #3.1;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      clk_ring = !clk_ring;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $display("watchdog: run %s still going after %0d ns", test, int'(WATCHDOG_NS));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // the peers leave reset four cycles after the block, once
  initial begin
    @(posedge rst_n);
    repeat (4)
      @(negedge clk_link);
    peer_rst = 1'b0;
  end

  // a clk_link stopped through a reset restarts link_restart_ns after rst_n rises (20 ns unless a run
  // holds it longer, so that ring requests meet the link side before its first edge)
  real          link_restart_ns;

  always @(posedge rst_n) begin
    if (clk_link_stop) begin
      #(link_restart_ns);
      clk_link_stop = 1'b0;
    end
  end

  // clk_link stopped a set time after the next falling clk_ring edge, beside a ring frame
  event         link_stop_at;
  real          link_stop_delay;

  always @(link_stop_at) begin
    @(negedge clk_ring);
    #(link_stop_delay);
    clk_link_stop = 1'b1;
  end

  // a reset placed a set time after the next falling clk_ring edge, beside a ring frame
  event         sweep_reset;
  real          sweep_delay;

  always @(sweep_reset) begin
    @(negedge clk_ring);
    #(sweep_delay);
    rst_n = 1'b0;
  end

  task automatic check(input logic condition, input string text);
    if (!condition) begin
      $display("MISMATCH %0t: %s", $time, text);
      tb_errors++;
    end
  endtask

  // the bench changes its controls at the falling edge only
  task automatic cycles(input int count);
    repeat (count) @(negedge clk_link);
  endtask

  task automatic wait_run(input int limit);
    int waited;
    int stable;
    waited = 0;
    stable = 0;
    while (stable < 16 && waited < limit) begin
      cycles(1);
      waited++;
      stable = (peer.state == 2'd1 && env.in_run) ? stable + 1 : 0;
    end
    check(stable >= 16, $sformatf("link not in RUN after %0d cycles (peer state %0d)", limit, peer.state));
  endtask

  task automatic defaults();
    fab_ctl = '0;
    fab_ctl.tx_limit = 32'hFFFF_FFFF;
    peer_ctl = '0;
    peer_ctl.nak_interval = 16'd48;
    peer_ctl.replay_timeout = 16'd256;
    peer_ctl.retrain_naks = 8'd8;
    peer_ctl.train_window = 16'd128;
    peer_ctl.linkdown_cycles = 16'd4096;
    peer_ctl.src_limit = 32'hFFFF_FFFF;
    inject_tx = '0;
    inject_rx = '0;
    nak_interval = 16'd48;
  endtask

  task automatic stream(input logic on);
    fab_ctl.tx_enable = on;
    peer_ctl.src_enable = on;
  endtask

  // rst_n rises between clk_ring edges; the first access goes in the first cycle after release
  task automatic release_and_read(input logic [15:0] address, input logic [15:0] expected, input string name);
    @(negedge clk_ring);
    #1.3;
    rst_n = 1'b1;
    @(posedge clk_ring);
    @(posedge clk_ring);
    ring_expect(0, address, expected, name);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    peer_rst = 1'b1;
    #(RESET_NS + 20.0);
    release_and_read(NAK_INTERVAL, 16'd48, "NAK_INTERVAL just after reset");
    wait_run(3000);
  endtask

  task automatic flip(input logic to_dut, input int filter, input logic [303:0] mask, input int count,
                      input int gap);
    if (to_dut) begin
      inject_tx.flip_filter = 4'(filter);
      inject_tx.flip_mask = mask;
      inject_tx.flip_count = 16'(count);
      inject_tx.flip_gap = 16'(gap);
      inject_tx.flip_req++;
    end else begin
      inject_rx.flip_filter = 4'(filter);
      inject_rx.flip_mask = mask;
      inject_rx.flip_count = 16'(count);
      inject_rx.flip_gap = 16'(gap);
      inject_rx.flip_req++;
    end
  endtask

  function automatic logic [303:0] bond_bit(input int bond, input int bit_index);
    logic [303:0] mask;
    mask = '0;
    mask[2 * bond + bit_index] = 1'b1;
    return mask;
  endfunction

  task automatic drain(input int limit);
    int waited;
    stream(1'b0);
    waited = 0;
    cycles(8);
    while (!(env.peer_next == env.tx_index && env.rx_next == peer.src_count) && waited < limit) begin
      cycles(1);
      waited++;
    end
    check(env.peer_next == env.tx_index,
          $sformatf("after %0d cycles the peer awaits payload %0d, %0d were accepted", limit, env.peer_next,
                    env.tx_index));
    check(env.rx_next == peer.src_count,
          $sformatf("after %0d cycles fab_rx awaits payload %0d, the peer sent %0d", limit, env.rx_next,
                    peer.src_count));
  endtask

  task automatic expect_event(input int kind, input int from, input logic [11:0] detail, input logic [11:0] mask,
                              input logic check_data, input logic [15:0] data, input int ring_cycles,
                              output int slot);
    wait_event(kind, from, ring_cycles, slot);
    check(slot >= 0, $sformatf("no event of kind %0d within %0d clk_ring cycles", kind, ring_cycles));
    if (slot >= 0) begin
      check((event_w1[slot][11:0] & mask) == detail,
            $sformatf("event kind %0d with detail %03h, expected %03h", kind, event_w1[slot][11:0], detail));
      check(!check_data || event_w2[slot] == data,
            $sformatf("event kind %0d with data %0d, expected %0d", kind, event_w2[slot], data));
      check(event_w0[slot][15:14] == 2'd3 && event_w0[slot][7:0] == 8'd0,
            $sformatf("event frame W0 %04h: not an EVENT with hop 0", event_w0[slot]));
    end
  endtask

  task automatic expect_maps(input string when);
    logic [15:0] value;
    for (int g = 0; g < 8; g++) begin
      ring_read(0, RX_MAP0 + 16'(g), value);
      check(value == 16'(peer.tx_map[5 * g +: 5]),
            $sformatf("%s: RX_MAP%0d reads %0d, the peer steers group %0d with %0d", when, g, value, g,
                      peer.tx_map[5 * g +: 5]));
      ring_read(0, TX_MAP0 + 16'(g), value);
      check(value == 16'(peer.rx_map[5 * g +: 5]),
            $sformatf("%s: TX_MAP%0d reads %0d, the peer restores group %0d with %0d", when, g, value, g,
                      peer.rx_map[5 * g +: 5]));
    end
  endtask

  task automatic finish_run();
    int errors;
    cycles(4);
    errors = tb_errors + ring_errors + vector_errors + int'(env.errors) + int'(peer.errors);
    $display("run %s: %0d cycles; base die accepted %0d, peer delivered %0d; peer sent %0d, fab_rx delivered %0d",
             test, env.cycle, env.tx_accepted, env.peer_delivered, peer.src_count, env.rx_delivered);
    $display("run %s: latency tx %0d rx %0d nak %0d (%0d NAK checks); NAKs from the base die %0d, from the peer %0d",
             test, env.max_tx_latency, env.max_rx_latency, env.max_nak_latency, env.nak_checks, env.dut_naks,
             peer.naks_sent);
    $display("run %s: mismatches bench %0d ring %0d vectors %0d monitor %0d peer %0d", test, tb_errors, ring_errors,
             vector_errors, env.errors, peer.errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches in run %s", errors, test);
    $finish;
  endtask

  // error-free streaming, then a few replays
  task automatic test_workload();
    int permille_tx;
    int permille_rx;
    stream(1'b1);
    cycles(300);
    fab_ctl.measure = 1'b1;
    cycles(2000);
    fab_ctl.measure = 1'b0;
    cycles(2);
    permille_tx = env.measure_tx * 1000 / env.measure_cycles;
    permille_rx = env.measure_rx * 1000 / env.measure_cycles;
    $display("goodput over %0d cycles: base die to peer %0d, peer to base die %0d payloads per 1000 cycles",
             env.measure_cycles, permille_tx, permille_rx);
    flip(1'b0, MATCH_DATA_NEW, bond_bit(40, 0), 4, 300);
    flip(1'b1, MATCH_DATA_NEW, bond_bit(30, 1), 4, 300);
    cycles(1400);
    check(env.nak_checks >= 4, $sformatf("only %0d NAK-to-replay checks ran", env.nak_checks));
    drain(2000);
    $display("FIGURE goodput_permille %0d", permille_tx < permille_rx ? permille_tx : permille_rx);
    $display("FIGURE tx_latency_cycles %0d", env.max_tx_latency);
    $display("FIGURE rx_latency_cycles %0d", env.max_rx_latency);
    $display("FIGURE nak_replay_cycles %0d", env.max_nak_latency);
  endtask

  task automatic check_rw(input logic [15:0] address, input logic [15:0] reset_value, input logic [15:0] mask,
                          input string name);
    ring_expect(0, address, reset_value, {name, " reset value"});
    ring_write(0, address, 16'hFFFF);
    ring_expect(0, address, mask, {name, " after writing ffff"});
    ring_write(0, address, 16'h5A5A);
    ring_expect(0, address, 16'h5A5A & mask, {name, " after writing 5a5a"});
    ring_write(0, address, reset_value);
    ring_expect(0, address, reset_value, {name, " restored"});
  endtask

  // every register, reset values, unimplemented addresses and a frame for a later stop
  task automatic test_regs();
    logic [15:0] value;
    int passed_start;
    ring_read(0, LINK_STATUS, value);
    check(value[1:0] == 2'd1 && value[3:2] == 2'd0, $sformatf("LINK_STATUS %04h in RUN without errors", value));
    check_rw(LINK_CTRL, 16'd0, 16'h0001, "LINK_CTRL");
    check_rw(NAK_INTERVAL, 16'd48, 16'hFFFF, "NAK_INTERVAL");
    check_rw(REPLAY_TIMEOUT, 16'd256, 16'hFFFF, "REPLAY_TIMEOUT");
    check_rw(ERR_THRESHOLD, 16'd16, 16'h0FFF, "ERR_THRESHOLD");
    check_rw(RETRAIN_NAKS, 16'd8, 16'h00FF, "RETRAIN_NAKS");
    check_rw(LINKDOWN_CYCLES, 16'd4096, 16'hFFFF, "LINKDOWN_CYCLES");
    check_rw(TRAIN_WINDOW, 16'd128, 16'hFFFF, "TRAIN_WINDOW");
    ring_expect(0, REPAIR_REQ, 16'd0, "REPAIR_REQ reset value");
    ring_expect(0, REPAIR_STATUS, 16'd0, "REPAIR_STATUS reset value");
    ring_read(0, RING_CTRL, value);
    check(value == 16'd0, $sformatf("RING_CTRL reset value %04h", value));
    ring_write(0, RING_CTRL, 16'hFFFF);
    ring_read(0, RING_CTRL, value);
    check(value == 16'd0 || value == 16'd1, $sformatf("RING_CTRL reads %04h after writing ffff", value));
    $display("RING_CTRL reads %0d after writing 1: revision %s", value[0], value[0] ? "B" : "A");
    ring_write(0, RING_CTRL, 16'd0);
    ring_expect(0, RING_CTRL, 16'd0, "RING_CTRL restored");
    for (int g = 0; g < 8; g++) begin
      ring_expect(0, RX_MAP0 + 16'(g), 16'd18, $sformatf("RX_MAP%0d reset value", g));
      ring_expect(0, TX_MAP0 + 16'(g), 16'd18, $sformatf("TX_MAP%0d reset value", g));
    end
    ring_expect(0, CNT_CRC_ERR, 16'd0, "CNT_CRC_ERR after a clean start");
    ring_expect(0, CNT_REPLAY, 16'd0, "CNT_REPLAY after a clean start");
    ring_expect(0, CNT_DROPPED, 16'd0, "CNT_DROPPED after a clean start");
    ring_expect(0, CNT_UNCHARGED, 16'd0, "CNT_UNCHARGED after a clean start");
    ring_expect(0, CNT_NAK, 16'd0, "CNT_NAK after a clean start");
    for (int j = 0; j < 152; j += 7)
      ring_expect(0, BOND_ERR0 + 16'(j), 16'd0, $sformatf("BOND_ERR%0d after a clean start", j));
    ring_expect(0, BOND_ERR0 + 16'd151, 16'd0, "BOND_ERR151 after a clean start");
    ring_expect_missing(0, 16'h00A);
    ring_expect_missing(0, 16'h00F);
    ring_expect_missing(0, 16'h021);
    ring_expect_missing(0, 16'h035);
    ring_expect_missing(0, 16'h198);
    ring_expect_missing(0, 16'hFFFF);
    passed_start = passed_frames;
    resp_seen = 1'b0;
    ring_send({2'd0, 1'b0, 5'd0, 8'd3}, 16'h002, 16'd0);
    repeat (20) @(posedge clk_ring);
    check(passed_frames == passed_start + 1 && !resp_seen,
          $sformatf("a READ with hop 3 was not passed on unanswered (%0d frames passed, RESP %0d)",
                    passed_frames - passed_start, resp_seen));
    check(passed_w0 == {2'd0, 1'b0, 5'd0, 8'd2} && passed_w1 == 16'h002,
          $sformatf("the READ with hop 3 left as %04h %04h, expected hop 2", passed_w0, passed_w1));

    stream(1'b1);
    flip(1'b1, MATCH_DATA_NEW, bond_bit(5, 0), 3, 300);
    flip(1'b0, MATCH_DATA_NEW, bond_bit(9, 1), 2, 300);
    cycles(1200);
    drain(2000);
    ring_read(0, CNT_CRC_ERR, value);
    check(value == 16'd3, $sformatf("CNT_CRC_ERR reads %0d after 3 corrupted flits", value));
    ring_read(0, CNT_REPLAY, value);
    check(value >= 16'd2, $sformatf("CNT_REPLAY reads %0d after 2 corrupted flits to the peer", value));
    ring_expect(0, CNT_NAK, 16'(env.dut_naks), "CNT_NAK against the NAK flits on phy_tx_lane");
    ring_expect(0, BOND_ERR0 + 16'd5, 16'd3, "BOND_ERR5 after 3 single-bit errors on bond 5");
    ring_write(0, CNT_CLEAR, 16'd1);
    ring_expect(0, CNT_CRC_ERR, 16'd0, "CNT_CRC_ERR after CNT_CLEAR");
    ring_expect(0, CNT_REPLAY, 16'd0, "CNT_REPLAY after CNT_CLEAR");
    ring_expect(0, CNT_NAK, 16'd0, "CNT_NAK after CNT_CLEAR");
    ring_expect(0, BOND_ERR0 + 16'd5, 16'd0, "BOND_ERR5 after CNT_CLEAR");
  endtask

  // single-bit and burst errors both ways while both fabrics stream
  task automatic test_errors();
    logic [15:0] value;
    logic [303:0] burst;
    int crc_before;
    int nak_before;
    int uncharged_before;
    logic [15:0] value_uncharged;
    stream(1'b1);
    cycles(200);
    ring_write(0, CNT_CLEAR, 16'd1);
    cycles(20);
    crc_before = env.dut_crc_bad_in;
    nak_before = env.dut_naks;
    uncharged_before = env.uncharged;

    flip(1'b1, MATCH_DATA_NEW, bond_bit(30, 0), 5, 250);
    flip(1'b0, MATCH_DATA_NEW, bond_bit(40, 1), 5, 250);
    cycles(1600);
    burst = '0;
    burst[2 * 57 +: 16] = 16'hFFFF;
    flip(1'b1, MATCH_DATA_NEW, burst, 3, 250);
    flip(1'b0, MATCH_DATA_NEW, burst, 3, 250);
    cycles(1000);
    flip(1'b1, MATCH_NAK, bond_bit(77, 0), 1, 0);
    flip(1'b0, MATCH_DATA_NEW, bond_bit(12, 1), 1, 0);
    cycles(600);
    flip(1'b1, MATCH_IDLE, bond_bit(100, 0), 1, 0);
    fab_ctl.tx_enable = 1'b1;
    peer_ctl.src_gaps = 1'b1;
    cycles(600);
    drain(3000);
    check(env.nak_checks >= 9, $sformatf("only %0d NAK-to-replay checks ran", env.nak_checks));
    check(env.charged == (152'd1 << 30), $sformatf("the charging model charged bonds %h", env.charged));

    ring_expect(0, CNT_CRC_ERR, 16'(env.dut_crc_bad_in - crc_before), "CNT_CRC_ERR against the CRC-bad flits seen");
    ring_expect(0, CNT_NAK, 16'(env.dut_naks - nak_before), "CNT_NAK against the NAK flits seen");
    ring_expect(0, CNT_UNCHARGED, 16'(env.uncharged - uncharged_before), "CNT_UNCHARGED against the model");
    value_uncharged = 16'(env.uncharged - uncharged_before);
    ring_read(0, CNT_REPLAY, value);
    check(value >= 16'd9, $sformatf("CNT_REPLAY reads %0d after 9 corrupted flits to the peer", value));
    for (int k = 0; k < 19; k++)
      ring_expect(0, BOND_ERR0 + 16'(19 + k), k == 11 ? 16'd5 : 16'd0, $sformatf("BOND_ERR%0d", 19 + k));
    for (int k = 0; k < 19; k++)
      ring_expect(0, BOND_ERR0 + 16'(57 + k), 16'd0, $sformatf("BOND_ERR%0d after bursts", 57 + k));
    ring_expect(0, BOND_ERR0 + 16'd77, 16'd0, "BOND_ERR77 after a corrupted NAK");
    ring_expect(0, BOND_ERR0 + 16'd100, 16'd0, "BOND_ERR100 after a corrupted IDLE");

    // two bonds in one flit charge both; an error in the ack field alone charges none
    uncharged_before = env.uncharged;
    flip(1'b1, MATCH_DATA_NEW, bond_bit(17, 1) | bond_bit(80, 0), 4, 200);
    fab_ctl.tx_enable = 1'b1;
    peer_ctl.src_enable = 1'b1;
    cycles(900);
    flip(1'b1, MATCH_DATA_NEW, bond_bit(140, 0), 2, 200);
    cycles(500);
    drain(3000);
    ring_expect(0, BOND_ERR0 + 16'd17, 16'd4, "BOND_ERR17 after 4 flits with bonds 17 and 80 wrong");
    ring_expect(0, BOND_ERR0 + 16'd80, 16'd4, "BOND_ERR80 after 4 flits with bonds 17 and 80 wrong");
    ring_expect(0, BOND_ERR0 + 16'd140, 16'd0, "BOND_ERR140 after errors in the ack field");
    check(env.uncharged - uncharged_before == 2, $sformatf("the model counts %0d uncharged flits for 2 ack errors",
                                                           env.uncharged - uncharged_before));
    ring_expect(0, CNT_UNCHARGED, 16'(env.uncharged - uncharged_before) + value_uncharged,
                "CNT_UNCHARGED after errors in the ack field");

    // a corrupted IDLE on an idle direction costs one NAK and no training
    nak_before = env.dut_naks;
    flip(1'b1, MATCH_IDLE, bond_bit(101, 1), 1, 0);
    cycles(900);
    check(env.dut_naks - nak_before == 1, $sformatf("a corrupted IDLE on an idle direction drew %0d NAKs, expected 1",
                                                    env.dut_naks - nak_before));
    check(find_event(EVENT_RETRAIN, 0) < 0, "a RETRAIN event in a run of isolated errors");
  endtask

  // replay timer, a corrupted replay recovered by the repeated NAK, and a full window replayed (S-11)
  task automatic test_replay();
    logic [15:0] value;
    int replays;
    int naks;
    int flips;
    ring_write(0, REPLAY_TIMEOUT, 16'd100);
    ring_write(0, CNT_CLEAR, 16'd1);
    peer_ctl.suppress_nak = 1'b1;
    fab_ctl.tx_enable = 1'b1;
    fab_ctl.tx_limit = env.tx_index + 40;
    cycles(10);
    flip(1'b0, MATCH_ANY, bond_bit(3, 0), 20, 0);
    cycles(600);
    check(env.peer_next == env.tx_index, $sformatf("timeout replay: the peer awaits %0d of %0d", env.peer_next,
                                                   env.tx_index));
    ring_read(0, CNT_REPLAY, value);
    check(value >= 16'd1, $sformatf("CNT_REPLAY reads %0d after a silent loss", value));
    peer_ctl.suppress_nak = 1'b0;
    fab_ctl.tx_limit = 32'hFFFF_FFFF;

    stream(1'b1);
    cycles(100);
    replays = peer.replays;
    naks = env.dut_naks;
    flips = peer.flips_tx;
    flip(1'b1, MATCH_DATA_NEW, bond_bit(50, 0), 1, 0);
    while (peer.flips_tx == flips)
      cycles(1);
    flip(1'b1, MATCH_DATA_REPLAY, bond_bit(51, 1), 1, 0);
    cycles(48 + 60);
    check(peer.replays - replays == 2,
          $sformatf("corrupted replay: the peer replayed %0d times, expected 2 NAK replays and no timeout",
                    peer.replays - replays));
    check(env.dut_naks - naks == 2, $sformatf("corrupted replay: %0d NAKs from the base die, expected 2",
                                              env.dut_naks - naks));

    naks = peer.naks_sent;
    flips = peer.flips_rx;
    flip(1'b0, MATCH_DATA_NEW, bond_bit(60, 0), 1, 0);
    while (peer.flips_rx == flips)
      cycles(1);
    flip(1'b0, MATCH_DATA_REPLAY, bond_bit(61, 1), 1, 0);
    cycles(48 + 60);
    check(peer.naks_sent - naks == 2, $sformatf("corrupted replay to the peer: %0d NAKs, expected 2",
                                                peer.naks_sent - naks));
    drain(2000);
    ring_write(0, REPLAY_TIMEOUT, 16'd256);
    window_replay();
  endtask

  // review row S-11: with acknowledgements held, the window fills to 64 unacknowledged flits; a NAK of the
  // oldest must bring all 64 back in order, each with the payload it first carried
  localparam int WINDOW = 64;

  task automatic window_replay();
    logic [6:0]  oldest;
    int unsigned first_index;
    int          waited;
    int          quiet;
    int          sent;
    int          mismatches;
    int          replays;
    logic [6:0]  seq;
    logic [255:0] data;
    ring_write(0, REPLAY_TIMEOUT, 16'hFFFF);
    stream(1'b0);
    waited = 0;
    while (env.next_seq != env.oldest_seq && waited < 1000) begin
      cycles(1);
      waited++;
    end
    check(env.next_seq == env.oldest_seq, $sformatf("S-11: %0d flits still unacknowledged before the window test",
                                                    seq_dist(env.next_seq, env.oldest_seq)));
    peer_ctl.ack_hold = 1'b1;
    cycles(4);
    fab_ctl.tx_enable = 1'b1;
    // full once no new DATA has left for 64 cycles
    waited = 0;
    quiet = 0;
    sent = env.next_seq;
    while (quiet < 64 && waited < 2000) begin
      cycles(1);
      waited++;
      quiet = env.next_seq == 7'(sent) ? quiet + 1 : 0;
      sent = env.next_seq;
    end
    oldest = env.oldest_seq;
    $display("S-11: %0d flits unacknowledged at the pins (oldest seq %0d, next seq %0d) after %0d cycles",
             seq_dist(env.next_seq, oldest), oldest, env.next_seq, waited);
    check(seq_dist(env.next_seq, oldest) == WINDOW,
          $sformatf("S-11: the window filled to %0d unacknowledged flits, expected %0d", seq_dist(env.next_seq, oldest),
                    WINDOW));
    first_index = u_env.seq_index[oldest];
    replays = env.dut_replayed;
    fab_ctl.capture = 1'b1;
    cycles(1);
    peer_ctl.nak_seq = oldest;
    peer_ctl.nak_req++;
    cycles(NAK_LATENCY_LIMIT + 3 * WINDOW);
    fab_ctl.capture = 1'b0;
    cycles(1);
    mismatches = 0;
    for (int k = 0; k < WINDOW; k++) begin
      seq = oldest + 7'(k);
      data = payload(0, 0, first_index + k);
      if (k >= int'(env.captured) || u_env.cap_seq[k] != seq || u_env.cap_data[k] != data || u_env.cap_new[k])
        mismatches++;
    end
    check(env.captured == 16'(WINDOW) && mismatches == 0,
          $sformatf("S-11: after the NAK of seq %0d, %0d DATA flits left and %0d of the %0d compared differ",
                    oldest, env.captured, mismatches, WINDOW));
    if (env.captured != 16'(WINDOW) || mismatches != 0) begin
      for (int k = 0; k < WINDOW || k < int'(env.captured); k++) begin
        if (k < int'(env.captured))
          $display("S-11 flit %0d: seq %0d %s payload %0d (%h) at cycle %0d; expected seq %0d payload %0d%s", k,
                   u_env.cap_seq[k], u_env.cap_new[k] ? "new" : "replayed", payload_index(u_env.cap_data[k]),
                   u_env.cap_data[k][255:192], u_env.cap_cycle[k], 7'(oldest + 7'(k)), first_index + k,
                   k >= WINDOW ? " (none expected)" :
                   (u_env.cap_seq[k] == 7'(oldest + 7'(k)) && u_env.cap_data[k] == payload(0, 0, first_index + k) &&
                    !u_env.cap_new[k]) ? "" : " MISMATCH");
        else
          $display("S-11 flit %0d: none; expected seq %0d payload %0d", k, 7'(oldest + 7'(k)), first_index + k);
      end
    end
    check(env.dut_replayed - replays == WINDOW, $sformatf("S-11: the monitor counted %0d replayed flits, expected %0d",
                                                          env.dut_replayed - replays, WINDOW));
    peer_ctl.ack_hold = 1'b0;
    ring_write(0, REPLAY_TIMEOUT, 16'd256);
    stream(1'b1);
    cycles(300);
    drain(2000);
  endtask

  // back-pressure on both fabrics
  task automatic test_stalls();
    int delivered;
    int start;
    stream(1'b1);
    fab_ctl.rx_mode = 2'd1;
    cycles(200);
    delivered = env.rx_delivered;
    start = env.cycle;
    cycles(1400);
    $display("goodput with fab_rx_ready low one cycle in 7: %0d payloads per 1000 cycles",
             (env.rx_delivered - delivered) * 1000 / (env.cycle - start));
    fab_ctl.rx_mode = 2'd2;
    fab_ctl.tx_gaps = 1'b1;
    peer_ctl.sink_mode = 2'd1;
    cycles(2000);
    fab_ctl.rx_mode = 2'd3;
    cycles(40);
    fab_ctl.rx_mode = 2'd1;
    peer_ctl.sink_mode = 2'd2;
    cycles(30);
    peer_ctl.sink_mode = 2'd0;
    cycles(600);

    // a stall of 600 cycles under a full stream: NAKs for the full skid, no training
    fab_ctl.rx_mode = 2'd3;
    cycles(600);
    fab_ctl.rx_mode = 2'd0;
    drain(3000);
    check(find_event(EVENT_RETRAIN, 0) < 0 && find_event(EVENT_DONE, 0) < 0 && peer.trainings == 0,
          "a fab_rx_ready stall started a training");
  endtask

  // a stuck bond each way: RETRAIN_NAKS leads to a training that maps it; then a second bond of the receive side
  task automatic test_hardfail();
    int slot;
    int first;
    logic [15:0] value;
    stream(1'b1);
    cycles(200);
    inject_tx.stuck_en = 1'b1;
    inject_tx.stuck_bond = 8'd23;
    inject_tx.stuck_value = 2'b11;
    expect_event(EVENT_RETRAIN, 0, 12'd0, 12'hF80, 1'b1, 16'd8, 2000, slot);
    if (slot >= 0)
      check(event_w1[slot][11:7] == 0, $sformatf("RETRAIN detail %03h", event_w1[slot][11:0]));
    expect_event(EVENT_DONE, 0, {1'b0, 3'd1, 3'd0, 5'd4}, 12'hFFF, 1'b0, 16'd0, 2000, slot);
    wait_run(2000);
    check(peer.tx_map[9:5] == 5'd4, $sformatf("the peer steers group 1 with map %0d, expected 4", peer.tx_map[9:5]));
    ring_expect(0, RX_MAP0 + 16'd1, 16'd4, "RX_MAP1 after the stuck bond 23");
    for (int g = 0; g < 8; g++)
      if (g != 1)
        ring_expect(0, RX_MAP0 + 16'(g), 16'd18, $sformatf("RX_MAP%0d after a training for group 1", g));
    ring_expect(0, REPAIR_STATUS, 16'd2, "REPAIR_STATUS after hard-fail training");
    cycles(600);

    first = event_count;
    inject_rx.stuck_en = 1'b1;
    inject_rx.stuck_bond = 8'd60;
    inject_rx.stuck_value = 2'b11;
    while (peer.trainings == 0)
      cycles(1);
    wait_run(2000);
    ring_expect(0, TX_MAP0 + 16'd3, 16'd3, "TX_MAP3 after the stuck transmit bond 60");
    for (int g = 0; g < 8; g++)
      if (g != 3)
        ring_expect(0, TX_MAP0 + 16'(g), 16'd18, $sformatf("TX_MAP%0d after a training for group 3", g));
    expect_event(EVENT_DONE, first, {1'b1, 3'd3, 3'd0, 5'd3}, 12'hFFF, 1'b0, 16'd0, 200, slot);
    cycles(600);
    drain(3000);
    expect_maps("after both trainings");

    // a third training, for a stuck bond at position 12 of group 6, keeps the map of group 1
    first = event_count;
    stream(1'b1);
    inject_tx.stuck_bond = 8'd126;
    expect_event(EVENT_RETRAIN, first, 12'd0, 12'hF80, 1'b1, 16'd8, 2000, slot);
    expect_event(EVENT_DONE, first, {1'b0, 3'd6, 3'd0, 5'd12}, 12'hFFF, 1'b0, 16'd0, 2000, slot);
    wait_run(2000);
    ring_expect(0, RX_MAP0 + 16'd6, 16'd12, "RX_MAP6 after the stuck bond 126");
    ring_expect(0, RX_MAP0 + 16'd1, 16'd4, "RX_MAP1 after a training for group 6");
    check(peer.tx_map[34:30] == 5'd12, $sformatf("the peer steers group 6 with map %0d, expected 12",
                                                 peer.tx_map[34:30]));
    cycles(300);
    drain(3000);
    check(env.corrupted == 0, $sformatf("%0d corrupted payloads delivered", env.corrupted));
    inject_tx.stuck_en = 1'b0;
    inject_rx.stuck_en = 1'b0;
  endtask

  // repair of an intermittent bond under traffic, a rejected request, corrupted MAP and MAPPED flits, and a
  // repair of the transmit side by the peer
  task automatic test_repair();
    int slot;
    int first;
    int trainings;
    int waited;
    logic [15:0] value;
    ring_write(0, ERR_THRESHOLD, 16'd10);
    stream(1'b1);
    cycles(200);
    flip(1'b1, MATCH_DATA_NEW, bond_bit(102, 0), 12, 150);
    cycles(12 * 150 + 300);
    expect_event(EVENT_THRESHOLD, 0, {4'd0, 8'd102}, 12'hFFF, 1'b1, 16'd10, 10, slot);
    check(find_event(EVENT_THRESHOLD, slot + 1) < 0, "a second BOND_THRESHOLD event for one crossing");
    for (int k = 0; k < 19; k++)
      ring_expect(0, BOND_ERR0 + 16'(95 + k), k == 7 ? 16'd12 : 16'd0, $sformatf("BOND_ERR%0d", 95 + k));
    ring_expect(0, CNT_UNCHARGED, 16'd0, "CNT_UNCHARGED after single-bond errors");

    first = event_count;
    ring_write(0, REPAIR_REQ, 16'h8000 | (16'd5 << 5) | 16'd7);
    ring_write(0, REPAIR_REQ, 16'h8000 | (16'd6 << 5) | 16'd2);
    expect_event(EVENT_FAILED, first, {1'b0, 3'd6, 3'd3, 5'd2}, 12'hFFF, 1'b0, 16'd0, 100, slot);
    expect_event(EVENT_DONE, first, {1'b0, 3'd5, 3'd0, 5'd7}, 12'hFFF, 1'b0, 16'd0, 2000, slot);
    wait_run(2000);
    ring_expect(0, RX_MAP0 + 16'd5, 16'd7, "RX_MAP5 after the repair of bond 102");
    ring_expect(0, REPAIR_STATUS, 16'd2, "REPAIR_STATUS after the repair");
    ring_expect(0, REPAIR_REQ, (16'd6 << 5) | 16'd2, "REPAIR_REQ reads the last write");
    check(env.corrupted == 0, $sformatf("%0d corrupted payloads delivered", env.corrupted));
    cycles(300);

    first = event_count;
    ring_write(0, REPAIR_REQ, 16'h8000 | (16'd5 << 5) | 16'd3);
    expect_event(EVENT_FAILED, first, {1'b0, 3'd5, 3'd1, 5'd3}, 12'hFFF, 1'b0, 16'd0, 2000, slot);
    wait_run(2000);
    ring_expect(0, RX_MAP0 + 16'd5, 16'd7, "RX_MAP5 after a rejected request");
    ring_expect(0, REPAIR_STATUS, 16'd3, "REPAIR_STATUS after a rejected request");
    cycles(300);
    check(find_event(EVENT_DONE, first) < 0, "a REPAIR_DONE after a rejected request, beside its REPAIR_FAILED");

    first = event_count;
    ring_write(0, REPAIR_REQ, 16'h8000 | (16'd1 << 5) | 16'd25);
    expect_event(EVENT_FAILED, first, {1'b0, 3'd1, 3'd1, 5'd25}, 12'hFFF, 1'b0, 16'd0, 2000, slot);
    wait_run(2000);
    ring_expect(0, RX_MAP0 + 16'd1, 16'd18, "RX_MAP1 after a request for bond 25");
    cycles(300);
    check(find_event(EVENT_DONE, first) < 0, "a REPAIR_DONE after the request for bond 25, beside its REPAIR_FAILED");

    first = event_count;
    flip(1'b0, MATCH_MAP, 304'hFF, 600, 0);
    flip(1'b1, MATCH_MAPPED, bond_bit(44, 0), 30, 5);
    ring_write(0, REPAIR_REQ, 16'h8000 | (16'd2 << 5) | 16'd3);
    expect_event(EVENT_DONE, first, {1'b0, 3'd2, 3'd0, 5'd3}, 12'hFFF, 1'b0, 16'd0, 6000, slot);
    wait_run(2000);
    cycles(400);
    drain(3000);
    expect_maps("after corrupted MAP and MAPPED flits");
    check(env.corrupted == 0, $sformatf("%0d corrupted payloads delivered", env.corrupted));
    ring_write(0, ERR_THRESHOLD, 16'd16);

    // the peer repairs its receive map of group 7 with bond 1, so the base die steers flit bits 253:252 onto
    // bond 133 and the spare is bond 134
    first = event_count;
    trainings = peer.trainings;
    peer_ctl.repair_group = 3'd7;
    peer_ctl.repair_bond = 5'd1;
    peer_ctl.repair_req++;
    waited = 0;
    while (peer.trainings == trainings && waited < 3000) begin
      cycles(1);
      waited++;
    end
    check(peer.trainings == trainings + 1, "the peer's repair of group 7 did not complete");
    wait_run(2000);
    expect_event(EVENT_DONE, first, {1'b1, 3'd7, 3'd0, 5'd1}, 12'hFFF, 1'b0, 16'd0, 200, slot);
    ring_expect(0, TX_MAP0 + 16'd7, 16'd1, "TX_MAP7 after the peer's repair with bond 1");
    stream(1'b1);
    cycles(600);
    drain(3000);
    expect_maps("after the peer's repair of group 7");
    check(env.corrupted == 0, $sformatf("%0d corrupted payloads delivered", env.corrupted));
  endtask

  // rst_n mid-traffic, with clk_link stopped, and ring words sent during reset
  task automatic test_reset();
    logic [15:0] value;
    ring_write(0, NAK_INTERVAL, 16'd60);
    stream(1'b1);
    cycles(333);
    fab_ctl.rx_mode = 2'd3;
    cycles(12);
    #(period_ns * 0.3);
    check(fab_tx_ready && fab_rx_valid, "precondition: fab_tx_ready and fab_rx_valid high before reset");
    rst_n = 1'b0;
    #0.01;
    check(!fab_tx_ready && !fab_rx_valid, "fab_tx_ready or fab_rx_valid still high 10 ps after rst_n fell");
    fab_ctl.rx_mode = 2'd0;
    #(RESET_NS);
    release_and_read(NAK_INTERVAL, 16'd48, "NAK_INTERVAL in the first ring cycle after reset");
    wait_run(3000);
    cycles(500);

    ring_write(0, NAK_INTERVAL, 16'd60);
    fab_ctl.rx_mode = 2'd3;
    cycles(12);
    clk_link_stop = 1'b1;
    #(period_ns * 2.0);
    check(fab_tx_ready && fab_rx_valid, "precondition: fab_tx_ready and fab_rx_valid high with clk_link stopped");
    rst_n = 1'b0;
    #0.01;
    check(!fab_tx_ready && !fab_rx_valid, "with clk_link stopped, fab_tx_ready or fab_rx_valid high after rst_n fell");
    fab_ctl.rx_mode = 2'd0;
    ring_send({2'd0, 1'b0, 5'd0, 8'd0}, NAK_INTERVAL, 16'd0);
    #(RESET_NS);
    release_and_read(NAK_INTERVAL, 16'd48, "NAK_INTERVAL after a reset with clk_link stopped");
    wait_run(3000);
    cycles(500);

    for (int n = 0; n < 3; n++) begin
      flip(1'b1, MATCH_DATA_NEW, bond_bit(7 + n, 0), 2, 40);
      cycles(97 + 211 * n);
      #(period_ns * 0.17 * (n + 1));
      rst_n = 1'b0;
      #0.01;
      check(!fab_tx_ready && !fab_rx_valid, "fab_tx_ready or fab_rx_valid high after rst_n fell");
      #(RESET_NS);
      release_and_read(REPLAY_TIMEOUT, 16'd256, "REPLAY_TIMEOUT in the first ring cycle after reset");
      wait_run(3000);
      cycles(300);
    end
    drain(3000);
    ring_expect(0, CNT_DROPPED, 16'd0, "CNT_DROPPED after resets of the base die");
    check(passed_frames == 0, "a ring word sent during reset was passed on");
  endtask

  // reset pulses at the minimum length at each clk_ring cycle of a link register write
  task automatic test_reset_sweep();
    logic [15:0] value;
    int start;
    int span;
    start = ring_cycle;
    ring_write(0, TRAIN_WINDOW, 16'd200);
    span = ring_cycle - start;
    $display("a link register write takes %0d clk_ring cycles from its first word to its RESP", span);
    ring_write(0, TRAIN_WINDOW, 16'd128);
    for (int k = 0; k <= 2 * span + 2; k++) begin
      resp_seen = 1'b0;
      sweep_delay = RING_PERIOD_NS * k / 2.0 + 0.37 * k;
      -> sweep_reset;
      ring_send({2'd1, 1'b0, 5'd0, 8'd0}, TRAIN_WINDOW, 16'(300 + k));
      wait (!rst_n);
      #(RESET_NS);
      release_and_read(TRAIN_WINDOW, 16'd128,
                       $sformatf("TRAIN_WINDOW after a reset %0d half cycles into a write", k));
      check(!resp_seen, $sformatf("a RESP of the write cut by reset %0d came out", k));
      wait_run(3000);
    end
    ring_read(0, LINK_STATUS, value);
    check(value[1:0] == 2'd1, $sformatf("LINK_STATUS %04h after the sweep", value));
    stream(1'b1);
    cycles(500);
    drain(2000);
  endtask

  // the peer alone restarts mid-traffic, after a repair of each direction (review row S-2) and with the
  // base die's window across the sequence wrap (model check M-5); model check F4, a link down that the
  // other end cannot hear, both ways; model check M-6, three starts of the base die while the peer is cut off
  task automatic test_peer_reset();
    int slot;
    int first;
    int waited;
    int linkdowns;
    int restarts;
    int trainings;
    int entries;
    int stale_before;
    int bad_out;
    int dropped_before;
    logic [15:0] value;
    stream(1'b1);
    ring_write(0, REPAIR_REQ, 16'h8000 | (16'd0 << 5) | 16'd2);
    expect_event(EVENT_DONE, 0, {1'b0, 3'd0, 3'd0, 5'd2}, 12'hFFF, 1'b0, 16'd0, 2000, slot);
    wait_run(2000);
    trainings = peer.trainings;
    peer_ctl.repair_group = 3'd1;
    peer_ctl.repair_bond = 5'd4;
    peer_ctl.repair_req++;
    waited = 0;
    while (peer.trainings == trainings && waited < 3000) begin
      cycles(1);
      waited++;
    end
    wait_run(2000);
    ring_expect(0, TX_MAP0 + 16'd1, 16'd4, "S-2: TX_MAP1 after the peer's repair");
    cycles(300);
    // seq 100 at the pins leaves about 15 flits unacknowledged; during the reset the window fills to 62,
    // so it reaches past 127 and the peer's first START, with ack 0, meets a window across the wrap
    waited = 0;
    while (env.next_seq != 7'd100 && waited < 1000) begin
      cycles(1);
      waited++;
    end
    peer_rst = 1'b1;
    cycles(60);
    peer_rst = 1'b0;
    expect_event(EVENT_RESTART, 0, 12'd0, 12'hFFF, 1'b0, 16'd0, 400, slot);
    wait_run(3000);
    cycles(400);
    drain(3000);
    expect_maps("after the restart");
    ring_expect(0, RX_MAP0, 16'd18, "RX_MAP0 after the restart");
    ring_expect(0, TX_MAP0 + 16'd1, 16'd18, "S-2: TX_MAP1 after the restart");
    ring_read(0, CNT_DROPPED, value);
    check(value == 16'(env.expect_dropped),
          $sformatf("CNT_DROPPED reads %0d, the base die had %0d flits unacknowledged", value, env.expect_dropped));
    if (slot >= 0) begin
      check(event_w2[slot] == value, $sformatf("LINK_RESTART reports %0d flits, CNT_DROPPED %0d", event_w2[slot],
                                               value));
      check(find_event(EVENT_RESTART, slot + 1) < 0, "a second LINK_RESTART after the restart settled");
    end
    check(env.dut_restarts == 1, $sformatf("the base die entered START %0d times for one peer reset",
                                           env.dut_restarts));
    check(env.expect_dropped > 0, "the peer reset found no unacknowledged flits: the run tests nothing");
    check(env.wrap_restarts == 1, "M-5: the window was not across the wrap at the peer reset: the case tests nothing");
    $display("M-5: the peer reset met a window across the wrap; the base die dropped %0d flits", value);
    check(env.corrupted == 0, $sformatf("%0d corrupted payloads delivered", env.corrupted));

    // the peer trains, the base die follows and goes deaf until the peer gives up; its first START is lost
    ring_write(0, CNT_CLEAR, 16'd1);
    dropped_before = env.expect_dropped;
    first = event_count;
    linkdowns = peer.linkdowns;
    bad_out = env.dut_crc_bad_out;
    stream(1'b1);
    cycles(300);
    peer_ctl.start_flips = 4'd1;
    peer_ctl.repair_group = 3'd3;
    peer_ctl.repair_bond = 5'd5;
    peer_ctl.repair_req++;
    waited = 0;
    while (env.dut_crc_bad_out < bad_out + 4 && waited < 500) begin
      cycles(1);
      waited++;
    end
    check(env.dut_crc_bad_out >= bad_out + 4, "the base die sent no PRBS after the peer's TRAIN_REQ");
    flip(1'b1, MATCH_NOT_START, bond_bit(100, 0), 65535, 0);
    waited = 0;
    while (peer.linkdowns == linkdowns && waited < 4000) begin
      cycles(1);
      waited++;
    end
    check(peer.linkdowns == linkdowns + 1, $sformatf("the peer's training did not end in a link down (state %0d)",
                                                     peer.state));
    flip(1'b1, MATCH_ANY, '0, 0, 0);
    peer_ctl.start_flips = 4'd0;
    expect_event(EVENT_RESTART, first, 12'd0, 12'hFFF, 1'b0, 16'd0, 600, slot);
    wait_run(3000);
    cycles(400);
    drain(3000);
    ring_read(0, CNT_DROPPED, value);
    check(value == 16'(env.expect_dropped - dropped_before),
          $sformatf("F4: CNT_DROPPED reads %0d, the base die had %0d flits unacknowledged", value,
                    env.expect_dropped - dropped_before));
    if (slot >= 0) begin
      check(event_w2[slot] == value, $sformatf("F4: LINK_RESTART reports %0d flits, CNT_DROPPED %0d", event_w2[slot],
                                               value));
      check(find_event(EVENT_RESTART, slot + 1) < 0, "F4: a second LINK_RESTART after the restart settled");
    end
    $display("F4: the peer's link down came %0d cycles into the errors; the base die dropped %0d flits, sent %0d replies",
             waited, value, env.dut_replies);
    check(env.dut_restarts == 2, $sformatf("F4: the base die entered START %0d times in all, expected 2",
                                           env.dut_restarts));
    check(env.expect_dropped > dropped_before, "F4: the base die had no unacknowledged flits: the case tests nothing");
    check(env.corrupted == 0, $sformatf("F4: %0d corrupted payloads delivered", env.corrupted));
    expect_maps("after the link down of the peer");

    // F4 the other way: two link downs of the deaf base die meet the peer still in START, whose next STARTs
    // still echo the first of them
    ring_write(0, CNT_CLEAR, 16'd1);
    ring_write(0, LINKDOWN_CYCLES, 16'd300);
    dropped_before = env.expect_dropped;
    first = event_count;
    entries = env.dut_entries;
    stream(1'b1);
    cycles(300);
    flip(1'b1, MATCH_ANY, bond_bit(100, 0), 65535, 0);
    waited = 0;
    while (env.dut_entries < entries + 2 && waited < 3000) begin
      cycles(1);
      waited++;
    end
    check(env.dut_entries == entries + 2, $sformatf("F4: the deaf base die entered START %0d times, expected 2",
                                                    env.dut_entries - entries));
    flip(1'b1, MATCH_START, bond_bit(100, 0), 1, 0);
    flip(1'b0, MATCH_START, bond_bit(70, 1), 8, 0);
    wait_run(3000);
    ring_write(0, LINKDOWN_CYCLES, 16'd4096);
    cycles(400);
    drain(3000);
    ring_read(0, CNT_DROPPED, value);
    check(value == 16'(env.expect_dropped - dropped_before),
          $sformatf("F4 link down: CNT_DROPPED reads %0d, the base die had %0d flits unacknowledged", value,
                    env.expect_dropped - dropped_before));
    expect_event(EVENT_RESTART, first, 12'd1, 12'hFFF, 1'b1, value, 10, slot);
    if (slot >= 0) begin
      expect_event(EVENT_RESTART, slot + 1, 12'd1, 12'hFFF, 1'b1, 16'd0, 10, slot);
      if (slot >= 0)
        check(find_event(EVENT_RESTART, slot + 1) < 0, "F4 link down: a third LINK_RESTART");
    end
    $display("F4 link down: the base die dropped %0d flits and heard %0d STARTs that echo an earlier start",
             value, env.stale_starts);
    check(env.stale_starts > 0, "F4 link down: no START with a stale echo reached the base die: the case tests nothing");
    check(env.expect_dropped > dropped_before, "F4 link down: no unacknowledged flits: the case tests nothing");
    check(env.corrupted == 0, $sformatf("F4 link down: %0d corrupted payloads delivered", env.corrupted));

    // M-6: the peer hears the first link down of the base die, then both ways are cut while the base die
    // goes down twice more; the peer's STARTs, which echo the first of the three starts, must not end the
    // third (a one-bit start number matches them). The peer's link down takes 800 cycles, under three
    // times the base die's 300 (specification, Link start), and comes after the third start.
    ring_write(0, CNT_CLEAR, 16'd1);
    ring_write(0, LINKDOWN_CYCLES, 16'd300);
    peer_ctl.linkdown_cycles = 16'd800;
    dropped_before = env.expect_dropped;
    first = event_count;
    entries = env.dut_entries;
    restarts = peer.restarts;
    stream(1'b1);
    cycles(300);
    flip(1'b1, MATCH_ANY, bond_bit(100, 0), 65535, 0);
    waited = 0;
    while (peer.restarts == restarts && waited < 1000) begin
      cycles(1);
      waited++;
    end
    check(peer.restarts == restarts + 1, "M-6: the peer did not hear the base die's first link down");
    flip(1'b0, MATCH_ANY, bond_bit(70, 1), 65535, 0);
    waited = 0;
    while (env.dut_entries < entries + 3 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    check(env.dut_entries == entries + 3, $sformatf("M-6: the cut-off base die entered START %0d times, expected 3",
                                                    env.dut_entries - entries));
    stale_before = env.stale_starts;
    flip(1'b1, MATCH_ANY, '0, 0, 0);
    cycles(50);
    check(env.stale_starts - stale_before > 20,
          $sformatf("M-6: %0d STARTs that echo the first start reached the base die: the case tests nothing",
                    env.stale_starts - stale_before));
    ring_read(0, LINK_STATUS, value);
    check(value[1:0] == 2'd0, $sformatf("M-6: LINK_STATUS %04h: STARTs that echo an earlier start ended START", value));
    flip(1'b0, MATCH_ANY, '0, 0, 0);
    wait_run(3000);
    ring_write(0, LINKDOWN_CYCLES, 16'd4096);
    peer_ctl.linkdown_cycles = 16'd4096;
    cycles(400);
    drain(3000);
    check(env.dut_entries == entries + 3, $sformatf("M-6: the base die entered START %0d times in all, expected 3",
                                                    env.dut_entries - entries));
    ring_read(0, CNT_DROPPED, value);
    check(value == 16'(env.expect_dropped - dropped_before),
          $sformatf("M-6: CNT_DROPPED reads %0d, the base die had %0d flits unacknowledged", value,
                    env.expect_dropped - dropped_before));
    expect_event(EVENT_RESTART, first, 12'd1, 12'hFFF, 1'b1, value, 10, slot);
    for (int k = 0; k < 2 && slot >= 0; k++)
      expect_event(EVENT_RESTART, slot + 1, 12'd1, 12'hFFF, 1'b1, 16'd0, 10, slot);
    if (slot >= 0)
      check(find_event(EVENT_RESTART, slot + 1) < 0, "M-6: a fourth LINK_RESTART");
    $display("M-6: the base die heard %0d STARTs that echo its first of three starts and dropped %0d flits",
             env.stale_starts - stale_before, value);
    check(env.expect_dropped > dropped_before, "M-6: no unacknowledged flits: the case tests nothing");
    check(env.corrupted == 0, $sformatf("M-6: %0d corrupted payloads delivered", env.corrupted));
  endtask

  // A TRAIN_REQ of the peer that meets the last attempt of the partition with LINK_CTRL.link_role = 1
  // (specification, Training and map change): the partition abandons its own attempt and follows the peer's
  // training, as TRAIN_S, whenever it judges that TRAIN_REQ while its training runs, up to and including the cycle in
  // which the attempt would fail. Only a TRAIN_REQ that comes after that cycle finds the link gone down, since after
  // TRAIN_ATTEMPTS failed attempts the end takes the link down (Link start). The specification does not order an
  // abandon and a failure in one cycle; the bench holds the end to the abandon there, as it holds it before that
  // cycle, because an abandoned attempt is not a failed one.
  //
  // The monitor reads the pins at the rising clk_link edge: the partition's TRAIN_REQ flits on phy_tx_lane, through
  // the maps that the peer restores with, and the peer's on phy_rx_lane, through the maps that it steers with. An
  // attempt's first TRAIN_REQ shows on phy_tx_lane at the same distance from the attempt's start as the give-up's
  // START from its end, so the last attempt's START is due one attempt length after that attempt's first TRAIN_REQ,
  // with the length taken from the attempts before it. The partition judges a flit on phy_rx_lane at its third edge,
  // in the state that shows on phy_tx_lane four edges later, which the monitor reads at the edge after: a TRAIN_REQ is
  // judged at the latest in the failing cycle when it reaches phy_rx_lane CROSS_JUDGED cycles or more before that
  // START is due.
  localparam int CROSS_JUDGED = 7;
  localparam int CROSS_ATTEMPTS = 4;
  logic         cross_on;
  int           cross_attempts;
  logic [7:0]   cross_attempt;
  int           cross_first [CROSS_ATTEMPTS];
  int           cross_req_in;
  int           cross_start;
  int           cross_cycle;

  initial begin
    cross_on = 1'b0;
    cross_cycle = 0;
  end

  task automatic cross_arm();
    cross_attempts = 0;
    cross_attempt = '0;
    cross_req_in = -1;
    cross_start = -1;
    cross_on = 1'b1;
  endtask

  // a flit on the pins through the given maps, else through maps of 18
  function automatic logic [287:0] pins_flit(input logic [303:0] bonds, input logic [39:0] maps);
    logic [287:0] flit;
    flit = restore(bonds, maps);
    if (!crc_good(flit))
      flit = restore(bonds, DEFAULT_MAPS);
    return flit;
  endfunction

  function automatic logic is_ctrl(input logic [287:0] flit, input int op);
    return crc_good(flit) && flit[257:256] == KIND_CTRL && int'(flit[255:248]) == op;
  endfunction

  always @(posedge clk_link) begin
    logic [287:0] tx;
    logic [287:0] rx;
    cross_cycle++;
    if (cross_on && rst_n) begin
      tx = pins_flit(phy_tx_lane, peer.rx_map);
      rx = pins_flit(phy_rx_lane, peer.tx_map);
      if (is_ctrl(tx, OP_TRAIN_REQ) && (cross_attempts == 0 || tx[239:232] != cross_attempt) && cross_start < 0) begin
        if (cross_attempts < CROSS_ATTEMPTS)
          cross_first[cross_attempts] = cross_cycle;
        cross_attempts++;
        cross_attempt = tx[239:232];
      end
      if (is_ctrl(tx, OP_START) && !tx[240 + FLAG_REPLY] && cross_start < 0)
        cross_start = cross_cycle;
      if (is_ctrl(rx, OP_TRAIN_REQ) && cross_attempts >= CROSS_ATTEMPTS && cross_req_in < 0)
        cross_req_in = cross_cycle;
    end
  end

  // the sweep: in each of CROSS_ROUNDS rounds the partition requests a repair, three bonds of group CROSS_FAIL_GROUP
  // fail in every PRBS cycle toward it, so that every attempt fails in its choice (more than two bonds of a group show
  // errors), and the peer starts its own training at the next offset from the end of the partition's last attempt,
  // from CROSS_FIRST_OFFSET on, at its own receive side; its TRAIN_REQ reaches phy_rx_lane about five cycles later
  // (two cycles of PHY each way and the peer's own cycle), so the offsets reach some 12 cycles to either side of the
  // failing cycle
  localparam int CROSS_ROUNDS = 24;
  localparam int CROSS_FIRST_OFFSET = -24;
  localparam int CROSS_FAIL_GROUP = 6;
  localparam int CROSS_REQ_GROUP = 2;
  localparam int CROSS_REQ_BOND = 5;
  // four attempts of a TRAIN_WINDOW of 128 take some 650 clk_link cycles (about 60 clk_ring cycles), the peer's
  // training about 250 more
  localparam int CROSS_EVENT_RING_CYCLES = 300;

  task automatic test_abandon_edge();
    logic [303:0] mask;
    logic [15:0] value;
    int restarts;
    int dropped;
    int first;
    int failed;
    int slot;
    int length;
    int due;
    logic follow;
    string outcome;
    int followed;
    int gave_up;
    int exact;
    mask = '0;
    for (int b = 1; b <= 3; b++)
      mask |= bond_bit(19 * CROSS_FAIL_GROUP + b, 0);
    followed = 0;
    gave_up = 0;
    exact = 0;
    stream(1'b1);
    ring_write(0, LINK_CTRL, 16'd1);
    peer_ctl.role_base = 1'b1;
    peer_ctl.cross_attempt = 3'(CROSS_ATTEMPTS);
    for (int round = 0; round < CROSS_ROUNDS; round++) begin
      wait_run(3000);
      cycles(100);
      first = event_count;
      restarts = int'(env.dut_restarts);
      dropped = int'(env.expect_dropped);
      peer_ctl.cross_offset = 16'(CROSS_FIRST_OFFSET + round);
      peer_ctl.cross_req++;
      cross_arm();
      flip(1'b1, MATCH_PRBS, mask, 16'hFFFF, 0);
      ring_write(0, REPAIR_REQ, {1'b1, 7'd0, 3'(CROSS_REQ_GROUP), 5'(CROSS_REQ_BOND)});
      wait_event(EVENT_FAILED, first, CROSS_EVENT_RING_CYCLES, failed);
      flip(1'b1, MATCH_PRBS, '0, 0, 0);
      wait_run(3000);
      cross_on = 1'b0;
      if (cross_attempts < CROSS_ATTEMPTS) begin
        check(1'b0, $sformatf("round %0d: %0d attempts of the partition seen, expected %0d", round, cross_attempts,
                              CROSS_ATTEMPTS));
        continue;
      end
      length = cross_first[3] - cross_first[2];
      check(length == cross_first[2] - cross_first[1],
            $sformatf("round %0d: attempts of %0d and %0d cycles, failing alike in their choice", round,
                      cross_first[2] - cross_first[1], length));
      due = cross_first[3] + length;
      follow = cross_req_in >= 0 && cross_req_in + CROSS_JUDGED <= due;
      if (cross_req_in >= 0 && cross_req_in + CROSS_JUDGED == due)
        exact++;
      if (follow) begin
        followed++;
        check(cross_start < 0 && int'(env.dut_restarts) == restarts,
              $sformatf("round %0d: the peer's TRAIN_REQ reached phy_rx_lane %0d cycles before the last attempt's START was due, and the partition sent START %0d cycles after it was due: it must follow as TRAIN_S",
                        round, due - cross_req_in, cross_start - due));
        check(failed >= 0 && event_w1[failed][11:0] == {1'b0, 3'(CROSS_REQ_GROUP), 3'd3, 5'(CROSS_REQ_BOND)} &&
              event_w2[failed] == 16'(cross_attempt),
              $sformatf("round %0d: REPAIR_FAILED %03h data %0d after the partition abandoned attempt %0d, expected reason 3",
                        round, failed >= 0 ? event_w1[failed][11:0] : 12'h0, failed >= 0 ? event_w2[failed] : 16'h0,
                        cross_attempt));
        check(find_event(EVENT_RESTART, first) < 0,
              $sformatf("round %0d: LINK_RESTART after the partition abandoned its last attempt", round));
        wait_event(EVENT_DONE, first, CROSS_EVENT_RING_CYCLES, slot);
        check(slot >= 0 && event_w1[slot][11],
              $sformatf("round %0d: REPAIR_DONE %04h, expected the steer end's, with the direction bit set", round,
                        slot >= 0 ? event_w1[slot] : 16'h0));
        check(int'(env.expect_dropped) == dropped,
              $sformatf("round %0d: %0d flits dropped after the partition followed", round,
                        int'(env.expect_dropped) - dropped));
      end else begin
        gave_up++;
        check(cross_start == due,
              $sformatf("round %0d: the last attempt's START at %0d cycles from its due cycle; the peer's TRAIN_REQ reached phy_rx_lane %0d cycles before it was due",
                        round, cross_start - due, due - cross_req_in));
        check(failed >= 0 && int'(event_w1[failed][7:5]) == 2 && event_w2[failed] == 16'(cross_attempt),
              $sformatf("round %0d: REPAIR_FAILED %03h data %0d after the last attempt %0d, expected reason 2", round,
                        failed >= 0 ? event_w1[failed][11:0] : 12'h0, failed >= 0 ? event_w2[failed] : 16'h0,
                        cross_attempt));
        wait_event(EVENT_RESTART, first, CROSS_EVENT_RING_CYCLES, slot);
        check(slot >= 0 && event_w1[slot][0],
              $sformatf("round %0d: LINK_RESTART %04h after the last attempt, expected a link down", round,
                        slot >= 0 ? event_w1[slot] : 16'h0));
      end
      ring_expect(0, REPAIR_STATUS, 16'd3, $sformatf("round %0d REPAIR_STATUS", round));
      outcome = follow ? "followed" : "link down";
      $display("abandon_edge round %0d: offset %0d, attempt %0d of %0d cycles, TRAIN_REQ at phy_rx_lane %0d cycles before the START was due: %s",
               round, CROSS_FIRST_OFFSET + round, cross_attempt, length, cross_req_in < 0 ? -1 : due - cross_req_in,
               outcome);
    end
    ring_write(0, LINK_CTRL, 16'd0);
    peer_ctl.role_base = 1'b0;
    check(exact > 0 && followed > 0 && gave_up > 0,
          $sformatf("the sweep met the failing cycle %0d times, followed %0d times and went down %0d times: it must meet each at least once",
                    exact, followed, gave_up));
    drain(3000);
    ring_read(0, CNT_DROPPED, value);
    check(value == 16'(env.expect_dropped),
          $sformatf("CNT_DROPPED reads %0d, the environment counted %0d flits dropped by restarts", value,
                    env.expect_dropped));
    $display("abandon_edge: the partition followed %0d times, %0d of them in the failing cycle, and went down %0d times",
             followed, exact, gave_up);
  endtask

  // a bad spare raises BOND_THRESHOLD with the unused flag, at position 18 and at position 0 of a group
  task automatic test_spare();
    int slot;
    int first;
    logic [15:0] value;
    stream(1'b1);
    cycles(100);
    inject_tx.stuck_en = 1'b1;
    inject_tx.stuck_bond = 8'd56;
    inject_tx.stuck_value = 2'b00;
    expect_event(EVENT_THRESHOLD, 0, {4'd1, 8'd56}, 12'hFFF, 1'b0, 16'd0, 100, slot);
    if (slot >= 0)
      check(event_w2[slot] >= 16'd16, $sformatf("BOND_THRESHOLD of the stuck spare reports %0d", event_w2[slot]));
    cycles(200);
    check(find_event(EVENT_THRESHOLD, slot + 1) < 0, "more than one BOND_THRESHOLD event for the stuck spare");
    ring_read(0, BOND_ERR0 + 16'd56, value);
    check(value > 16'd16, $sformatf("BOND_ERR56 reads %0d with the spare stuck", value));
    for (int k = 0; k < 18; k++)
      ring_expect(0, BOND_ERR0 + 16'(38 + k), 16'd0, $sformatf("BOND_ERR%0d beside the stuck spare", 38 + k));
    inject_tx.stuck_en = 1'b0;
    cycles(50);
    ring_write(0, CNT_CLEAR, 16'd1);
    cycles(20);
    ring_expect(0, BOND_ERR0 + 16'd56, 16'd0, "BOND_ERR56 after CNT_CLEAR with the spare working");

    // the spare at position 0 of a group, bond 19 once RX_MAP1 is 0: only the unused bond counts PRBS errors
    first = event_count;
    ring_write(0, REPAIR_REQ, 16'h8000 | (16'd1 << 5) | 16'd0);
    expect_event(EVENT_DONE, first, {1'b0, 3'd1, 3'd0, 5'd0}, 12'hFFF, 1'b0, 16'd0, 2000, slot);
    wait_run(2000);
    ring_expect(0, RX_MAP0 + 16'd1, 16'd0, "RX_MAP1 after the request for bond 0");
    ring_write(0, CNT_CLEAR, 16'd1);
    first = event_count;
    inject_tx.stuck_en = 1'b1;
    inject_tx.stuck_bond = 8'd19;
    inject_tx.stuck_value = 2'b00;
    expect_event(EVENT_THRESHOLD, first, {4'd1, 8'd19}, 12'hFFF, 1'b0, 16'd0, 100, slot);
    cycles(200);
    ring_read(0, BOND_ERR0 + 16'd19, value);
    check(value > 16'd16, $sformatf("BOND_ERR19 reads %0d with the spare of group 1 stuck", value));
    for (int k = 1; k < 19; k++)
      ring_expect(0, BOND_ERR0 + 16'(19 + k), 16'd0, $sformatf("BOND_ERR%0d beside the stuck spare 19", 19 + k));
    ring_expect(0, BOND_ERR0 + 16'd18, 16'd0, "BOND_ERR18, the lane bond below the stuck spare 19");
    inject_tx.stuck_en = 1'b0;
    check(env.corrupted == 0, $sformatf("%0d corrupted payloads delivered", env.corrupted));
    drain(2000);
  endtask

  // a late acknowledgement mid-replay covers flits ahead of the read pointer
  task automatic test_ackskip();
    logic [15:0] value;
    logic revision_b;
    int replayed;
    ring_write(0, RING_CTRL, 16'd1);
    ring_read(0, RING_CTRL, value);
    revision_b = value[0];
    $display("RING_CTRL reads %0d after writing 1: the block is revision %s", value, revision_b ? "B" : "A");
    ring_write(0, REPLAY_TIMEOUT, 16'd40);
    fab_ctl.skip_allowed = revision_b;
    peer_ctl.ack_hold = 1'b1;
    fab_ctl.tx_enable = 1'b1;
    replayed = env.dut_replayed;
    while (env.dut_replayed < replayed + 10)
      cycles(1);
    peer_ctl.ack_hold = 1'b0;
    cycles(200);
    $display("after the late acknowledgement the base die resent %0d acknowledged flits, and cut %0d replays",
             env.resent_acked, env.replay_skips);
    if (revision_b) begin
      check(env.resent_acked == 0, $sformatf("revision B resent %0d acknowledged flits", env.resent_acked));
      check(env.replay_skips > 0, "revision B never moved its read pointer past a replayed flit");
    end else begin
      check(env.resent_acked > 0, "revision A did not resend the acknowledged flits: the run tests nothing");
    end
    ring_write(0, REPLAY_TIMEOUT, 16'd256);
    ring_write(0, RING_CTRL, 16'd0);
    fab_ctl.skip_allowed = 1'b0;
    stream(1'b1);
    cycles(300);
    drain(2000);
  endtask


  // acknowledgements held and the fabric streaming until the window holds 64 unacknowledged flits
  task automatic fill_window(input string name);
    int waited;
    int quiet;
    int sent;
    stream(1'b0);
    waited = 0;
    while (env.next_seq != env.oldest_seq && waited < 1000) begin
      cycles(1);
      waited++;
    end
    peer_ctl.ack_hold = 1'b1;
    cycles(4);
    fab_ctl.tx_enable = 1'b1;
    waited = 0;
    quiet = 0;
    sent = env.next_seq;
    while (quiet < 64 && waited < 2000) begin
      cycles(1);
      waited++;
      quiet = env.next_seq == 7'(sent) ? quiet + 1 : 0;
      sent = env.next_seq;
    end
    check(seq_dist(env.next_seq, env.oldest_seq) == WINDOW,
          $sformatf("%s: the window filled to %0d unacknowledged flits, expected %0d", name,
                    seq_dist(env.next_seq, env.oldest_seq), WINDOW));
  endtask

  // cycles at the pins of replayed DATA, NAKs and CRC-bad flits in, from the monitor's counters
  int          watch_replayed [$];
  int          watch_naks [$];
  int          watch_bad_in [$];

  task automatic watch(input int count);
    int replayed;
    int naks;
    int bad_in;
    for (int k = 0; k < count; k++) begin
      replayed = env.dut_replayed;
      naks = env.dut_naks;
      bad_in = env.dut_crc_bad_in;
      cycles(1);
      for (int n = replayed; n < int'(env.dut_replayed); n++)
        watch_replayed.push_back(env.cycle);
      for (int n = naks; n < int'(env.dut_naks); n++)
        watch_naks.push_back(env.cycle);
      for (int n = bad_in; n < int'(env.dut_crc_bad_in); n++)
        watch_bad_in.push_back(env.cycle);
    end
  endtask

  task automatic watch_clear();
    watch_replayed.delete();
    watch_naks.delete();
    watch_bad_in.delete();
  endtask

  // the peer NAKs the oldest of 64 unacknowledged flits; returns once the first replayed flit left
  task automatic nak_window(input string name);
    int waited;
    peer_ctl.nak_seq = env.oldest_seq;
    peer_ctl.nak_req++;
    waited = 0;
    while (watch_replayed.size() == 0 && waited < 40) begin
      watch(1);
      waited++;
    end
    check(watch_replayed.size() > 0, $sformatf("%s: no replay within 40 cycles of the peer's NAK", name));
  endtask

  // specification, Pipeline and latency: a due NAK takes the next slot, inside a replay too; a replay
  // otherwise runs in consecutive slots (the monitor fails any other flit inside it). Go-back-N: receiver:
  // a NAK follows every setting of the error flag, and repeats leave NAK_INTERVAL to NAK_INTERVAL + 3 cycles
  // apart (the monitor checks the repeats).
  task automatic test_nak_slot();
    int latency_free;
    int latency;
    int gaps;
    int in_replay;
    ring_write(0, REPLAY_TIMEOUT, 16'hFFFF);
    stream(1'b0);
    cycles(200);

    // outside a replay: a corrupted IDLE from the idle peer, then good IDLEs with seq E
    watch_clear();
    flip(1'b1, MATCH_IDLE, bond_bit(90, 0), 1, 0);
    watch(40);
    check(watch_bad_in.size() == 1 && watch_naks.size() == 1,
          $sformatf("a corrupted IDLE outside a replay: %0d CRC-bad flits in, %0d NAKs out, expected 1 and 1",
                    watch_bad_in.size(), watch_naks.size()));
    latency_free = watch_naks.size() > 0 && watch_bad_in.size() > 0 ? watch_naks[0] - watch_bad_in[0] : 0;
    $display("outside a replay a CRC-bad flit at phy_rx_lane is NAKed at phy_tx_lane %0d cycles later",
             latency_free);

    // the issue's input: inside a replay of 64, one CRC-bad flit, then a CRC-good IDLE with seq E
    fill_window("NAK slot");
    gaps = env.replay_gaps;
    watch_clear();
    nak_window("one CRC-bad IDLE");
    watch(12);
    flip(1'b1, MATCH_IDLE, bond_bit(91, 1), 1, 0);
    watch(100);
    check(watch_replayed.size() == WINDOW, $sformatf("one CRC-bad IDLE: %0d flits replayed, expected %0d",
                                                     watch_replayed.size(), WINDOW));
    check(env.replay_gaps == gaps, $sformatf("one CRC-bad IDLE: %0d flits other than a NAK inside the replay",
                                             env.replay_gaps - gaps));
    check(watch_bad_in.size() == 1, $sformatf("one CRC-bad IDLE: %0d CRC-bad flits in", watch_bad_in.size()));
    check(watch_naks.size() == 1, $sformatf("one CRC-bad IDLE inside the replay drew %0d NAKs, expected 1",
                                            watch_naks.size()));
    if (watch_naks.size() > 0 && watch_bad_in.size() > 0) begin
      latency = watch_naks[0] - watch_bad_in[0];
      $display("one CRC-bad IDLE inside the replay (cycle %0d, replay from cycle %0d to %0d): NAK at cycle %0d",
               watch_bad_in[0], watch_replayed[0], watch_replayed[$], watch_naks[0]);
      check(latency <= latency_free + 1,
            $sformatf("the NAK left %0d cycles after the CRC-bad flit inside a replay, %0d outside: not the next slot",
                      latency, latency_free));
      check(watch_naks[0] > watch_replayed[0] && watch_naks[0] < watch_replayed[$],
            $sformatf("the NAK at cycle %0d is not inside the replay (cycles %0d to %0d)", watch_naks[0],
                      watch_replayed[0], watch_replayed[$]));
    end

    // NAKs decided inside a replay: 40 CRC-bad flits from the streaming peer, NAK_INTERVAL 16; the first
    // NAK takes the next slot and the repeats stay on time, all inside the replay
    ring_write(0, NAK_INTERVAL, 16'd16);
    nak_interval = 16'd16;
    peer_ctl.src_enable = 1'b1;
    cycles(20);
    gaps = env.replay_gaps;
    watch_clear();
    nak_window("40 CRC-bad flits");
    watch(8);
    flip(1'b1, MATCH_ANY, bond_bit(92, 0), 40, 0);
    watch(100);
    check(watch_replayed.size() == WINDOW, $sformatf("40 CRC-bad flits: %0d flits replayed, expected %0d",
                                                     watch_replayed.size(), WINDOW));
    check(env.replay_gaps == gaps, $sformatf("40 CRC-bad flits: %0d flits other than a NAK inside the replay",
                                             env.replay_gaps - gaps));
    in_replay = 0;
    foreach (watch_naks[k])
      if (watch_naks[k] > watch_replayed[0] && watch_naks[k] < watch_replayed[$])
        in_replay++;
    $display("40 CRC-bad flits from cycle %0d inside the replay (cycles %0d to %0d): NAKs at %p",
             watch_bad_in.size() > 0 ? watch_bad_in[0] : -1, watch_replayed[0], watch_replayed[$], watch_naks);
    check(in_replay >= 3, $sformatf("40 CRC-bad flits: %0d NAKs inside the replay, expected the first and two repeats",
                                 in_replay));
    if (watch_naks.size() > 0 && watch_bad_in.size() > 0)
      check(watch_naks[0] - watch_bad_in[0] <= latency_free + 1,
            $sformatf("the first NAK left %0d cycles after the first CRC-bad flit inside a replay, %0d outside",
                      watch_naks[0] - watch_bad_in[0], latency_free));

    peer_ctl.ack_hold = 1'b0;
    ring_write(0, NAK_INTERVAL, 16'd48);
    nak_interval = 16'd48;
    ring_write(0, REPLAY_TIMEOUT, 16'd256);
    stream(1'b1);
    cycles(300);
    drain(2000);
  endtask

  // both ends reset together, the peer's PHY latency set while they are in reset
  task automatic reset_both(input int phy_delay);
    rst_n = 1'b0;
    peer_rst = 1'b1;
    peer_ctl.phy_delay = 4'(phy_delay);
    #(RESET_NS + 20.0);
    fork
      begin
        @(posedge rst_n);
        repeat (4)
          @(negedge clk_link);
        peer_rst = 1'b0;
      end
      release_and_read(NAK_INTERVAL, 16'd48, "NAK_INTERVAL after a reset of both ends");
    join
    wait_run(3000);
  endtask

  // specification, Pipeline and latency: a control answer takes the first slot that no accepted payload
  // needs. A training of the receive direction while 64 flits are unacknowledged, PHY latency 8 cycles
  // each way: the block replays from U on leaving it while MAPPED flits still arrive; their RESUME
  // answers wait for the end of the replay.
  task automatic test_answer_slot();
    int slot;
    int first;
    int gaps;
    int resumes;
    int waited;
    int replay_first;
    int replay_last;
    int resume_cycles [$];
    int in_replay;
    int after;
    int replayed;
    reset_both(8);
    ring_write(0, REPLAY_TIMEOUT, 16'hFFFF);
    stream(1'b1);
    cycles(300);
    // the peer loses one DATA flit of the block and keeps quiet: every later one waits unacknowledged
    peer_ctl.suppress_nak = 1'b1;
    flip(1'b0, MATCH_DATA_NEW, bond_bit(33, 0), 1, 0);
    waited = 0;
    while (seq_dist(env.next_seq, env.oldest_seq) < 60 && waited < 1000) begin
      cycles(1);
      waited++;
    end
    check(seq_dist(env.next_seq, env.oldest_seq) >= 60,
          $sformatf("answer slot: only %0d flits unacknowledged", seq_dist(env.next_seq, env.oldest_seq)));
    first = event_count;
    gaps = env.replay_gaps;
    replayed = env.dut_replayed;
    ring_write(0, REPAIR_REQ, 16'h8000 | (16'd2 << 5) | 16'd3);
    // from here every replayed flit and every RESUME is timed
    replay_first = -1;
    replay_last = -1;
    waited = 0;
    resumes = env.dut_resumes;
    while (waited < 3000 && !(replay_first >= 0 && env.cycle - replay_last > 100)) begin
      int replayed_before;
      int resumes_before;
      replayed_before = env.dut_replayed;
      resumes_before = env.dut_resumes;
      cycles(1);
      waited++;
      if (int'(env.dut_replayed) > replayed_before) begin
        if (replay_first < 0)
          replay_first = env.cycle;
        replay_last = env.cycle;
      end
      if (int'(env.dut_resumes) > resumes_before)
        resume_cycles.push_back(env.cycle);
    end
    expect_event(EVENT_DONE, first, {1'b0, 3'd2, 3'd0, 5'd3}, 12'hFFF, 1'b0, 16'd0, 10, slot);
    in_replay = 0;
    after = 0;
    foreach (resume_cycles[k]) begin
      if (resume_cycles[k] > replay_first && resume_cycles[k] < replay_last)
        in_replay++;
      if (resume_cycles[k] > replay_last)
        after++;
    end
    $display("answer slot: replay of %0d flits from cycle %0d to %0d; RESUMEs at %p",
             env.dut_replayed - replayed, replay_first, replay_last, resume_cycles);
    check(replay_first >= 0, "answer slot: no replay after the training");
    check(int'(env.dut_replayed) - replayed >= 60,
          $sformatf("answer slot: %0d flits replayed after the training, expected at least 60",
                    env.dut_replayed - replayed));
    check(replay_last - replay_first == int'(env.dut_replayed) - replayed - 1,
          $sformatf("answer slot: %0d replayed flits took %0d cycles, not consecutive slots",
                    env.dut_replayed - replayed, replay_last - replay_first + 1));
    check(in_replay == 0, $sformatf("answer slot: %0d RESUMEs inside the replay", in_replay));
    check(after >= 1, "answer slot: no RESUME after the replay answers the MAPPED flits that arrived in RUN");
    check(env.replay_gaps == gaps, $sformatf("answer slot: %0d flits other than a NAK inside the replay",
                                             env.replay_gaps - gaps));
    peer_ctl.suppress_nak = 1'b0;
    ring_write(0, REPLAY_TIMEOUT, 16'd256);
    cycles(300);
    drain(3000);
    check(env.corrupted == 0, $sformatf("answer slot: %0d corrupted payloads delivered", env.corrupted));
  endtask

  // interface specification, Registers of d2d_chan: a limit written below the count already reached
  // acts at once
  task automatic test_limits();
    int write_start;
    int write_end;
    int waited;
    int entries;
    int replayed;
    int naks;

    // LINKDOWN_CYCLES: the peer silent; link down after 2000 cycles, then about 1000 cycles in START.
    // RETRAIN_NAKS 0 keeps the CRC-bad flits from starting a training that maps the flipped bond out.
    ring_write(0, RETRAIN_NAKS, 16'd0);
    ring_write(0, LINKDOWN_CYCLES, 16'd2000);
    stream(1'b0);
    cycles(100);
    entries = env.dut_entries;
    flip(1'b1, MATCH_ANY, bond_bit(100, 0), 65535, 0);
    waited = 0;
    while (env.dut_entries == entries && waited < 2500) begin
      cycles(1);
      waited++;
    end
    check(env.dut_entries == entries + 1, $sformatf("LINKDOWN_CYCLES 2000: no link down after %0d silent cycles",
                                                     waited));
    cycles(1000);
    entries = env.dut_entries;
    write_start = env.cycle;
    ring_write(0, LINKDOWN_CYCLES, 16'd300);
    write_end = env.cycle;
    cycles(8);
    $display("LINKDOWN_CYCLES: 300 written in cycles %0d to %0d, about 1000 cycles into START; %0d START entries by cycle %0d",
             write_start, write_end, env.dut_entries - entries, env.cycle);
    check(env.dut_entries == entries + 1,
          $sformatf("LINKDOWN_CYCLES 300 written about 1000 cycles into START: %0d link downs within 8 cycles of the write, expected 1",
                    env.dut_entries - entries));
    flip(1'b1, MATCH_ANY, '0, 0, 0);
    ring_write(0, LINKDOWN_CYCLES, 16'd4096);
    wait_run(3000);
    stream(1'b1);
    cycles(200);
    drain(3000);

    // REPLAY_TIMEOUT: 10 flits unacknowledged for 1200 to 1600 cycles under 3000, then 200
    ring_write(0, REPLAY_TIMEOUT, 16'd3000);
    stream(1'b0);
    peer_ctl.ack_hold = 1'b1;
    cycles(4);
    fab_ctl.tx_limit = env.tx_index + 10;
    fab_ctl.tx_enable = 1'b1;
    cycles(20);
    replayed = env.dut_replayed;
    cycles(1380);
    check(seq_dist(env.next_seq, env.oldest_seq) == 10,
          $sformatf("REPLAY_TIMEOUT: %0d flits unacknowledged, expected 10", seq_dist(env.next_seq, env.oldest_seq)));
    check(replayed == int'(env.dut_replayed), "REPLAY_TIMEOUT 3000: a replay before the write");
    write_start = env.cycle;
    ring_write(0, REPLAY_TIMEOUT, 16'd200);
    write_end = env.cycle;
    cycles(16);
    $display("REPLAY_TIMEOUT: 200 written in cycles %0d to %0d, 1400 cycles without acknowledgement; %0d flits replayed by cycle %0d",
             write_start, write_end, env.dut_replayed - replayed, env.cycle);
    check(int'(env.dut_replayed) - replayed == 10,
          $sformatf("REPLAY_TIMEOUT 200 written after 1400 cycles without acknowledgement: %0d flits replayed within 16 cycles of the write, expected 10",
                    env.dut_replayed - replayed));
    peer_ctl.ack_hold = 1'b0;
    fab_ctl.tx_limit = 32'hFFFF_FFFF;
    ring_write(0, REPLAY_TIMEOUT, 16'd256);
    stream(1'b1);
    cycles(200);
    drain(3000);

    // NAK_INTERVAL: every flit from the peer CRC-bad, 1200 to 1600 cycles after the first NAK under 3000
    ring_write(0, NAK_INTERVAL, 16'd3000);
    nak_interval = 16'd3000;
    ring_write(0, LINKDOWN_CYCLES, 16'hFFFF);
    stream(1'b0);
    cycles(100);
    naks = env.dut_naks;
    flip(1'b1, MATCH_ANY, bond_bit(101, 1), 65535, 0);
    waited = 0;
    while (env.dut_naks == naks && waited < 100) begin
      cycles(1);
      waited++;
    end
    check(env.dut_naks == naks + 1, "NAK_INTERVAL: no NAK after the first CRC-bad flit");
    naks = env.dut_naks;
    cycles(1400);
    check(naks == int'(env.dut_naks), "NAK_INTERVAL 3000: a repeat before the write");
    write_start = env.cycle;
    nak_interval = 16'd200;
    ring_write(0, NAK_INTERVAL, 16'd200);
    write_end = env.cycle;
    cycles(16);
    $display("NAK_INTERVAL: 200 written in cycles %0d to %0d, about 1400 cycles after the first NAK; %0d NAKs by cycle %0d",
             write_start, write_end, env.dut_naks - naks, env.cycle);
    check(int'(env.dut_naks) - naks == 1,
          $sformatf("NAK_INTERVAL 200 written 1400 cycles after the first NAK: %0d NAKs within 16 cycles of the write, expected 1",
                    env.dut_naks - naks));
    // the next repeats keep the new interval (the monitor checks them)
    cycles(450);
    check(int'(env.dut_naks) - naks == 3, $sformatf("NAK_INTERVAL 200: %0d NAKs in 466 cycles, expected 3",
                                                    env.dut_naks - naks));
    flip(1'b1, MATCH_ANY, '0, 0, 0);
    ring_write(0, NAK_INTERVAL, 16'd48);
    nak_interval = 16'd48;
    ring_write(0, RETRAIN_NAKS, 16'd8);
    ring_write(0, LINKDOWN_CYCLES, 16'd4096);
    stream(1'b1);
    cycles(300);
    drain(3000);
  endtask

  // While the other end sends PRBS the restore end takes no acknowledgement and delivers no payload
  // (specification, Link states). With maps 17 in group 2 and 13 in group 4, one of the 127 patterns of the
  // steer end's generators passes CRC-16 and reads as an IDLE with seq 107 and ack 9 (prbs_window_flits of
  // the reference model, checked by its self-test). The base die's window is U = 127, W = 25 when a training
  // starts, so that ack passes the window test and would move U to 9.
  localparam logic [6:0] ALIAS_U = 7'd127;
  localparam logic [6:0] ALIAS_W = 7'd25;
  localparam logic [6:0] ALIAS_ACK = 7'd9;

  task automatic test_prbs_alias();
    int slot;
    int first;
    int waited;
    int delivered;
    int aliases;
    first = event_count;
    ring_write(0, REPAIR_REQ, 16'h8000 | (16'd2 << 5) | 16'd17);
    expect_event(EVENT_DONE, first, {1'b0, 3'd2, 3'd0, 5'd17}, 12'hFFF, 1'b0, 16'd0, 2000, slot);
    wait_run(2000);
    first = event_count;
    ring_write(0, REPAIR_REQ, 16'h8000 | (16'd4 << 5) | 16'd13);
    expect_event(EVENT_DONE, first, {1'b0, 3'd4, 3'd0, 5'd13}, 12'hFFF, 1'b0, 16'd0, 2000, slot);
    wait_run(2000);
    ring_expect(0, RX_MAP0 + 16'd2, 16'd17, "RX_MAP2 after the request for bond 17");
    ring_expect(0, RX_MAP0 + 16'd4, 16'd13, "RX_MAP4 after the request for bond 13");

    // every flit acknowledged up to W = 127
    drain(2000);
    fab_ctl.tx_limit = env.tx_index + seq_dist(ALIAS_U, env.next_seq);
    fab_ctl.tx_enable = 1'b1;
    waited = 0;
    while (!(env.next_seq == ALIAS_U && env.oldest_seq == ALIAS_U) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    check(env.next_seq == ALIAS_U && env.oldest_seq == ALIAS_U,
          $sformatf("precondition: W %0d and U %0d at the pins, expected both %0d", env.next_seq, env.oldest_seq,
                    ALIAS_U));

    // the peer loses DATA 127 onward, so U stays 127 while W reaches 25; it streams to the base die, so that
    // DATA is in flight when the training starts, and never trains on its NAK count
    peer_ctl.retrain_naks = 8'd255;
    peer_ctl.src_enable = 1'b1;
    flip(1'b0, MATCH_DATA, bond_bit(40, 0), 65535, 0);
    fab_ctl.tx_limit = env.tx_index + seq_dist(ALIAS_W, ALIAS_U);
    waited = 0;
    while (env.next_seq != ALIAS_W && waited < 1000) begin
      cycles(1);
      waited++;
    end
    cycles(100);
    check(env.next_seq == ALIAS_W && env.oldest_seq == ALIAS_U,
          $sformatf("precondition: W %0d and U %0d at the pins, expected %0d and %0d", env.next_seq, env.oldest_seq,
                    ALIAS_W, ALIAS_U));

    // a request that changes no map: the peer sends PRBS for the whole sampling window
    first = event_count;
    // the write's RESP comes after the training has started, so the bench watches the pins meanwhile
    resp_seen = 1'b0;
    ring_send({2'(RING_WRITE), 1'b0, 5'd0, 8'd0}, REPAIR_REQ, 16'h8000 | (16'd0 << 5) | 16'd18);
    waited = 0;
    while (env.in_run && waited < 500) begin
      cycles(1);
      waited++;
    end
    check(!env.in_run, "the base die did not leave RUN for the training");
    flip(1'b0, MATCH_ANY, '0, 0, 0);
    fab_ctl.capture = 1'b1;
    cycles(2);
    delivered = env.rx_delivered;
    aliases = env.prbs_good;
    waited = 0;
    while (!env.in_run && waited < 3000) begin
      cycles(1);
      waited++;
    end
    check(env.rx_delivered == delivered,
          $sformatf("%0d payloads reached fab_rx while the base die trained", env.rx_delivered - delivered));
    check(env.prbs_good > aliases, "no PRBS pattern of the peer passed CRC-16: the case tests nothing");
    $display("the peer's PRBS passed CRC-16 %0d times, last as kind %0d seq %0d ack %0d", env.prbs_good - aliases,
             env.prbs_good_kind, env.prbs_good_seq, env.prbs_good_ack);
    check(resp_seen && resp_w1 == REPAIR_REQ, "no RESP for the write of REPAIR_REQ");
    resp_seen = 1'b0;
    expect_event(EVENT_DONE, first, {1'b0, 3'd0, 3'd0, 5'd18}, 12'hFFF, 1'b0, 16'd0, 2000, slot);
    wait_run(2000);
    cycles(100);
    fab_ctl.capture = 1'b0;
    cycles(1);
    check(env.captured > 0 && u_env.cap_seq[0] == ALIAS_U,
          $sformatf("the first DATA after the training has seq %0d (%0d captured), expected the replay from %0d",
                    u_env.cap_seq[0], env.captured, ALIAS_U));
    check(u_env.cap_seq[0] != ALIAS_ACK, "the replay after the training starts at the ack of a PRBS pattern");
    fab_ctl.tx_limit = 32'hFFFF_FFFF;
    stream(1'b1);
    cycles(300);
    drain(3000);
    peer_ctl.retrain_naks = 8'd8;
    ring_expect(0, CNT_DROPPED, 16'd0, "CNT_DROPPED after a training without a restart");
    check(find_event(EVENT_RESTART, first) < 0, "a LINK_RESTART during or after the training");
    check(env.corrupted == 0, $sformatf("%0d corrupted payloads delivered", env.corrupted));
  endtask

  // Bond monitor: the stored CRC-bad flit is dropped on every entry into START, so a restart of the other
  // end between a failed DATA flit and its replay charges nothing. The peer's link down is its restart:
  // everything the base die sends it is corrupted, so the base die's NAK never reaches it.
  localparam int STORE_RESTARTS = 6;

  task automatic test_restart_store();
    int uncharged_before;
    int dropped_before;
    int stored_before;
    int restarts;
    int linkdowns;
    int flips;
    int first;
    int slot;
    int waited;
    logic [15:0] value;
    for (int g = 0; g < 8; g++)
      ring_expect(0, RX_MAP0 + 16'(g), 16'd18, $sformatf("precondition: RX_MAP%0d", g));
    ring_write(0, CNT_CLEAR, 16'd1);
    cycles(20);
    uncharged_before = env.uncharged;
    dropped_before = env.expect_dropped;
    stored_before = env.stored_dropped;
    restarts = env.dut_restarts;
    first = event_count;
    peer_ctl.linkdown_cycles = 16'd64;
    stream(1'b1);
    cycles(100);
    for (int k = 0; k < STORE_RESTARTS; k++) begin
      linkdowns = peer.linkdowns;
      flips = peer.flips_tx;
      // one payload bit of one new DATA flit
      flip(1'b1, MATCH_DATA_NEW, bond_bit(20 + k, 0), 1, 0);
      waited = 0;
      while (peer.flips_tx == flips && waited < 100) begin
        cycles(1);
        waited++;
      end
      flip(1'b0, MATCH_ANY, bond_bit(70, 1), 65535, 0);
      waited = 0;
      while (peer.linkdowns == linkdowns && waited < 1000) begin
        cycles(1);
        waited++;
      end
      check(peer.linkdowns == linkdowns + 1, $sformatf("restart %0d: the peer had no link down", k));
      flip(1'b0, MATCH_ANY, '0, 0, 0);
      wait_run(3000);
      cycles(200);
    end
    peer_ctl.linkdown_cycles = 16'd4096;
    drain(3000);
    check(env.dut_restarts - restarts == STORE_RESTARTS,
          $sformatf("the base die restarted %0d times, expected %0d", env.dut_restarts - restarts, STORE_RESTARTS));
    // one LINK_RESTART without the link-down flag for each restart of the peer
    slot = first;
    for (int k = 0; k < STORE_RESTARTS && slot >= 0; k++) begin
      expect_event(EVENT_RESTART, slot, 12'd0, 12'hFFF, 1'b0, 16'd0, 10, slot);
      if (slot >= 0)
        slot++;
    end
    if (slot >= 0)
      check(find_event(EVENT_RESTART, slot) < 0, "more LINK_RESTART events than restarts of the peer");
    check(env.stored_dropped - stored_before == STORE_RESTARTS,
          $sformatf("%0d of %0d restarts came with a stored CRC-bad flit: the case tests too little",
                    env.stored_dropped - stored_before, STORE_RESTARTS));
    ring_read(0, CNT_UNCHARGED, value);
    check(value == 16'd0 && value == 16'(env.uncharged - uncharged_before),
          $sformatf("CNT_UNCHARGED reads %0d after %0d restarts that each dropped a stored flit, the model %0d",
                    value, STORE_RESTARTS, env.uncharged - uncharged_before));
    for (int j = 0; j < 152; j++) begin
      ring_read(0, BOND_ERR0 + 16'(j), value);
      check(value == 16'd0, $sformatf("BOND_ERR%0d reads %0d after restarts that dropped stored flits", j, value));
    end
    ring_read(0, CNT_DROPPED, value);
    check(value == 16'(env.expect_dropped - dropped_before),
          $sformatf("CNT_DROPPED reads %0d, the base die had %0d flits unacknowledged", value,
                    env.expect_dropped - dropped_before));
    check(env.corrupted == 0, $sformatf("%0d corrupted payloads delivered", env.corrupted));
  endtask

  // Link states: an entry into START changes the steer maps to 18 and leaves two void slots, which the peer, still in
  // RUN, reads CRC-bad under its restore maps. The peer's repairs give the base die's transmit direction maps 17 in
  // group 2 and 13 in group 4, under which one phase of PRBS on every bond reads as a CRC-good IDLE (seq 107, ack 9).
  // The peer's flits are corrupted until the base die's link down, timed so that its first slot after the entry falls
  // at that phase; the peer has VOID_WINDOW flits unacknowledged, with the alias's ack in mid-window. Before the void
  // slots the base die sent PRBS on every bond there: the peer took the ack and its restart counted fewer flits than
  // the base die never received.
  localparam int VOID_WINDOW = 60;
  localparam logic [15:0] VOID_LINKDOWN = 16'd200;

  logic [1:0] void_pattern [152][127];

  // the phase of the base die's generators on its pins, from each group's unused bond under the peer's restore maps;
  // -1 when no phase or more than one fits
  function automatic int dut_phase(input logic [303:0] bonds, input logic [39:0] maps);
    int found;
    int j;
    logic fits;
    found = -1;
    for (int t = 0; t < 127; t++) begin
      fits = 1'b1;
      for (int g = 0; g < 8; g++) begin
        j = unused_bond(maps, g);
        if (bonds[2 * j +: 2] != void_pattern[j][t])
          fits = 1'b0;
      end
      if (fits)
        found = found < 0 ? t : -2;
    end
    return found < 0 ? -1 : found;
  endfunction

  function automatic logic [303:0] prbs_every_bond(input int t);
    logic [303:0] bonds;
    for (int j = 0; j < 152; j++)
      bonds[2 * j +: 2] = void_pattern[j][t];
    return bonds;
  endfunction

  // a slot that is not a flit: CRC-bad under the peer's restore maps, or PRBS on every bond (which may pass the CRC)
  function automatic logic not_a_flit(input logic [303:0] bonds, input logic [39:0] maps, input int t);
    return !crc_good(restore(bonds, maps)) || bonds == prbs_every_bond(t);
  endfunction

  task automatic test_void_slots();
    logic [6:0] state;
    logic [39:0] alias_maps;
    logic [287:0] flit;
    logic [303:0] slot_bonds [2];
    logic [6:0] alias_ack;
    logic [6:0] target_u;
    logic [15:0] value;
    int alias_phase;
    int ref_phase;
    int ref_cycle;
    int cut_cycle;
    int slot_cycle;
    int offset;
    int waited;
    int trainings;
    int restarts;
    int peer_w;
    int rx_next_before;
    int lost;
    for (int j = 0; j < 152; j++) begin
      state = prbs_seed(j);
      for (int t = 0; t < 127; t++) begin
        void_pattern[j][t] = prbs_bits(state);
        state = prbs_next(state);
      end
    end
    alias_maps = DEFAULT_MAPS;
    alias_maps[5 * 2 +: 5] = 5'd17;
    alias_maps[5 * 4 +: 5] = 5'd13;
    alias_phase = -1;
    for (int t = 0; t < 127; t++) begin
      flit = restore(prbs_every_bond(t), alias_maps);
      if (crc_good(flit)) begin
        check(alias_phase < 0, "two phases of PRBS on every bond pass the CRC under the maps");
        alias_phase = t;
        alias_ack = flit[271:265];
        $display("void_slots: under maps 17 in group 2 and 13 in group 4, PRBS phase %0d reads as kind %0d seq %0d ack %0d",
                 t, flit[257:256], flit[264:258], flit[271:265]);
      end
    end
    check(alias_phase >= 0, "precondition: no phase of PRBS on every bond passes the CRC under the maps");
    ring_write(0, LINKDOWN_CYCLES, VOID_LINKDOWN);

    // the generators' phase on the pins, and the cycles from the start of the corruption to the first slot. Under
    // maps of 18 the entry changes no map, and the two flits then in the pipeline leave before the first START
    stream(1'b1);
    cycles(100);
    ref_phase = dut_phase(phy_tx_lane, peer.rx_map);
    ref_cycle = env.cycle;
    check(ref_phase >= 0, "precondition: the phase of the base die's generators not found on its pins");
    check(peer.rx_map == DEFAULT_MAPS, "precondition: the peer restores with maps other than 18");
    cut_cycle = env.cycle;
    flip(1'b1, MATCH_ANY, bond_bit(100, 0), 65535, 0);
    waited = 0;
    cycles(1);
    flit = restore(phy_tx_lane, DEFAULT_MAPS);
    while (!(crc_good(flit) && flit[257:256] == KIND_CTRL && flit[255:248] == OP_START && !flit[240 + FLAG_HEARD]) &&
           waited < 2000) begin
      cycles(1);
      waited++;
      flit = restore(phy_tx_lane, DEFAULT_MAPS);
    end
    offset = env.cycle - cut_cycle - 2;
    check(dut_phase(phy_tx_lane, DEFAULT_MAPS) == (ref_phase + env.cycle - ref_cycle) % 127,
          "the phase on the pins at the first START differs from the count");
    flip(1'b1, MATCH_ANY, '0, 0, 0);
    wait_run(3000);
    cycles(100);
    drain(3000);

    // the peer's repairs: the base die steers group 2 with 17 and group 4 with 13
    trainings = peer.trainings;
    peer_ctl.repair_group = 3'd2;
    peer_ctl.repair_bond = 5'd17;
    peer_ctl.repair_req++;
    waited = 0;
    while (peer.trainings == trainings && waited < 3000) begin
      cycles(1);
      waited++;
    end
    wait_run(3000);
    trainings = peer.trainings;
    peer_ctl.repair_group = 3'd4;
    peer_ctl.repair_bond = 5'd13;
    peer_ctl.repair_req++;
    waited = 0;
    while (peer.trainings == trainings && waited < 3000) begin
      cycles(1);
      waited++;
    end
    wait_run(3000);
    ring_expect(0, TX_MAP0 + 16'd2, 16'd17, "TX_MAP2 after the peer's repair of bond 17");
    ring_expect(0, TX_MAP0 + 16'd4, 16'd13, "TX_MAP4 after the peer's repair of bond 13");
    check(peer.rx_map == alias_maps, "precondition: the peer does not restore with maps 17 in group 2 and 13 in group 4");

    // the peer alone streams until its next sequence is VOID_WINDOW / 2 before the alias's ack, all acknowledged
    fab_ctl.tx_enable = 1'b0;
    target_u = alias_ack - 7'(VOID_WINDOW / 2);
    peer_w = int'(7'(peer.src_count - peer.resume_index));
    peer_ctl.src_limit = peer.src_count + seq_dist(target_u, 7'(peer_w));
    peer_ctl.src_enable = 1'b1;
    cycles(300);
    check(env.rx_next == peer.src_count && 7'(peer.src_count - peer.resume_index) == target_u,
          $sformatf("precondition: the peer's next sequence is %0d with %0d of %0d delivered, expected %0d",
                    7'(peer.src_count - peer.resume_index), env.rx_next, peer.src_count, target_u));
    rx_next_before = env.rx_next;

    // the corruption starts so that the first slot falls at the alias's phase; the peer then sends VOID_WINDOW flits
    // that the base die never receives
    while ((ref_phase + env.cycle + offset - ref_cycle) % 127 != alias_phase)
      cycles(1);
    cut_cycle = env.cycle;
    flip(1'b1, MATCH_ANY, bond_bit(100, 0), 65535, 0);
    peer_ctl.src_limit = peer.src_count + VOID_WINDOW;
    restarts = peer.restarts;
    cycles(1);
    waited = 0;
    while (!not_a_flit(phy_tx_lane, peer.rx_map, (ref_phase + env.cycle - ref_cycle) % 127) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    slot_cycle = env.cycle;
    slot_bonds[0] = phy_tx_lane;
    cycles(1);
    slot_bonds[1] = phy_tx_lane;
    check(slot_cycle - cut_cycle == offset,
          $sformatf("precondition: the first slot came %0d cycles after the corruption began, the first time %0d",
                    slot_cycle - cut_cycle, offset));
    check((ref_phase + slot_cycle - ref_cycle) % 127 == alias_phase && dut_phase(slot_bonds[0], DEFAULT_MAPS) == alias_phase,
          "precondition: the first slot is not at the alias's phase");
    check(peer.src_count - rx_next_before > VOID_WINDOW / 2 && peer.state == 2'd1,
          $sformatf("precondition: the peer (state %0d) had sent %0d flits that the base die never received, not past the alias's ack",
                    peer.state, peer.src_count - rx_next_before));
    for (int k = 0; k < 2; k++) begin
      flit = restore(slot_bonds[k], alias_maps);
      check(!crc_good(flit), $sformatf("slot %0d after the base die's entry into START reads as a CRC-good flit under the peer's maps: kind %0d seq %0d ack %0d",
                                       k + 1, flit[257:256], flit[264:258], flit[271:265]));
    end
    flip(1'b1, MATCH_ANY, '0, 0, 0);
    waited = 0;
    while (peer.restarts == restarts && waited < 3000) begin
      cycles(1);
      waited++;
    end
    check(peer.restarts == restarts + 1, "the peer did not restart on the base die's START");
    lost = int'(peer.resume_index) - rx_next_before;
    check(int'(peer.last_dropped) == lost && lost == VOID_WINDOW,
          $sformatf("the peer's restart counted %0d dropped flits; %0d of its payloads never reached fab_rx (%0d sent)",
                    peer.last_dropped, lost, VOID_WINDOW));
    $display("void_slots: the first slot %0d cycles after the corruption began, at phase %0d; the peer counted %0d dropped, %0d lost",
             offset, alias_phase, peer.last_dropped, lost);
    wait_run(3000);
    ring_write(0, LINKDOWN_CYCLES, 16'd4096);
    peer_ctl.src_limit = 32'hFFFF_FFFF;
    stream(1'b1);
    cycles(300);
    drain(3000);
    check(env.corrupted == 0, $sformatf("%0d corrupted payloads delivered", env.corrupted));
  endtask

  // Interface specification, Events: a RETRAIN carries the awaited sequence number and the NAKs sent for it. The
  // peer sends one DATA flit and corrupts its first RETRAIN_FLIPS copies (the flit and the replays that the base
  // die's NAKs ask for), so the base die NAKs the same E until RETRAIN_NAKS of them are counted and it trains. Each
  // round takes another NAK_INTERVAL, which moves the replays against the NAKs; in some round the first good copy is
  // delivered in the cycle after the eighth counted NAK leaves, as the training starts. Every RETRAIN must read the E
  // of that flit and 8 NAKs. Before the mend, that round's event read E + 1 and 0.
  localparam int RETRAIN_FLIPS = 8;
  localparam int RETRAIN_FIRST_INTERVAL = 4;
  localparam int RETRAIN_ROUNDS = 36;
  // fab_rx_valid of a delivery in the cycle after the eighth counted NAK rises this many cycles before the first
  // TRAIN_REQ of that training leaves on phy_tx_lane (read from the round that failed before the mend)
  localparam int RETRAIN_EDGE_LEAD = 3;

  task automatic test_retrain_edge();
    int first;
    int slot;
    int waited;
    int index;
    int delivered_cycle;
    int train_cycle;
    int edge_rounds;
    int retrains;
    logic [6:0] awaited;
    logic [287:0] flit;
    logic [15:0] value;
    ring_write(0, RETRAIN_NAKS, 16'd8);
    peer_ctl.replay_timeout = 16'd4000;
    stream(1'b0);
    drain(3000);
    edge_rounds = 0;
    retrains = 0;
    for (int round = 0; round < RETRAIN_ROUNDS; round++) begin
      nak_interval = 16'(RETRAIN_FIRST_INTERVAL + round);
      ring_write(0, NAK_INTERVAL, nak_interval);
      first = event_count;
      awaited = 7'(peer.src_count - peer.resume_index);
      index = peer.src_count;
      flip(1'b1, MATCH_DATA, bond_bit(100, 0), RETRAIN_FLIPS, 0);
      peer_ctl.src_limit = peer.src_count + 1;
      peer_ctl.src_enable = 1'b1;
      delivered_cycle = -1;
      train_cycle = -1;
      waited = 0;
      while (train_cycle < 0 && waited < 3000) begin
        cycles(1);
        waited++;
        if (delivered_cycle < 0 && env.rx_next > index)
          delivered_cycle = env.cycle;
        flit = restore(phy_tx_lane, peer.rx_map);
        if (crc_good(flit) && flit[257:256] == KIND_CTRL && flit[255:248] == OP_TRAIN_REQ)
          train_cycle = env.cycle;
      end
      wait_run(3000);
      cycles(50);
      if (delivered_cycle < 0 && env.rx_next > index)
        delivered_cycle = env.cycle;
      slot = find_event(EVENT_RETRAIN, first);
      $display("retrain_edge round %0d: NAK_INTERVAL %0d, E %0d; TRAIN_REQ at %0d, delivered at %0d; RETRAIN %s %03h data %0d",
               round, nak_interval, awaited, train_cycle, delivered_cycle, slot >= 0 ? "detail" : "none",
               slot >= 0 ? event_w1[slot][11:0] : 12'd0, slot >= 0 ? event_w2[slot] : 16'd0);
      check(train_cycle >= 0 && slot >= 0, $sformatf("round %0d: no training or no RETRAIN event", round));
      if (slot >= 0) begin
        retrains++;
        check(event_w1[slot][11:0] == {5'd0, awaited} && event_w2[slot] == 16'd8,
              $sformatf("round %0d: RETRAIN with detail %03h and data %0d, the NAKs were for E %0d and 8 were counted",
                        round, event_w1[slot][11:0], event_w2[slot], awaited));
      end
      if (train_cycle >= 0 && delivered_cycle >= 0 && train_cycle - delivered_cycle == RETRAIN_EDGE_LEAD)
        edge_rounds++;
      check(env.rx_next == index + 1, $sformatf("round %0d: fab_rx awaits payload %0d, the peer sent %0d", round,
                                                env.rx_next, index + 1));
    end
    $display("retrain_edge: %0d rounds, %0d RETRAIN events, %0d with the delivery in the cycle after the eighth NAK",
             RETRAIN_ROUNDS, retrains, edge_rounds);
    check(edge_rounds > 0, "no round delivered the flit in the cycle after the eighth NAK: the case tests nothing");
    nak_interval = 16'd48;
    ring_write(0, NAK_INTERVAL, 16'd48);
    peer_ctl.replay_timeout = 16'd256;
    peer_ctl.src_limit = 32'hFFFF_FFFF;
    stream(1'b1);
    cycles(300);
    drain(3000);
    check(env.corrupted == 0, $sformatf("%0d corrupted payloads delivered", env.corrupted));
  endtask

  // clk_link stopped through a reset (specification, Clocks, resets and modes): the link side keeps its power-up or
  // pre-reset levels until the clock restarts, LINK_HOLD_NS after release, so that the first request and the ring
  // side's first cycles meet them. No event may leave, and a first write is done before it is answered.
  localparam real LINK_HOLD_NS = 300.0;
  localparam int STOP_POINTS = 28;

  // release with clk_link stopped, then the first request, a write whose RESP comes only after the restart
  task automatic release_held(input logic [15:0] address, input logic [15:0] data, input string when);
    int first_event;
    int release_cycle;
    first_event = event_count;
    @(negedge clk_ring);
    #1.3;
    rst_n = 1'b1;
    release_cycle = ring_cycle;
    @(posedge clk_ring);
    @(posedge clk_ring);
    check(clk_link_stop, {"precondition: clk_link stopped when the first request is sent, ", when});
    ring_write(0, address, data);
    ring_expect(0, address, data, {"the first register written after reset, ", when});
    check(event_count == first_event, $sformatf("%0d EVENT frames left on ring_out after reset, %s",
                                                event_count - first_event, when));
    for (int i = first_event; i < event_count && i < EVENT_SLOTS; i++)
      $display("  event %0d at ring cycle %0d, %0d after release: %04h %04h %04h", i, event_cycle[i],
               event_cycle[i] - release_cycle, event_w0[i], event_w1[i], event_w2[i]);
  endtask

  // clk_link stopped at point k of STOP_POINTS spread from a request's W0 to two cycles past its RESP, each at
  // another phase of clk_link, then a reset with clk_link stopped
  task automatic stop_across(input int k, input int span, input logic [15:0] w0, input logic [15:0] w1,
                             input logic [15:0] w2);
    link_stop_delay = RING_PERIOD_NS * (span + 2) * k / STOP_POINTS + 0.37 * k;
    -> link_stop_at;
    ring_send(w0, w1, w2);
    wait (clk_link_stop);
    repeat (4) @(posedge clk_ring);
    rst_n = 1'b0;
    #(RESET_NS);
  endtask

  task automatic test_link_stop();
    int start;
    int span;
    logic [15:0] value;
    // from power-up with clk_link idle: the first write of LINK_CTRL
    clk_link_stop = 1'b1;
    link_restart_ns = LINK_HOLD_NS;
    rst_n = 1'b0;
    peer_rst = 1'b1;
    #(RESET_NS + 20.0);
    release_held(LINK_CTRL, 16'd1, "from power-up with clk_link idle");
    ring_write(0, LINK_CTRL, 16'd0);
    wait_run(3000);

    // a READ of LINK_STATUS, clk_link stopped across its crossing, then a write of NAK_INTERVAL
    start = ring_cycle;
    ring_read(0, LINK_STATUS, value);
    span = ring_cycle - start;
    $display("a READ of LINK_STATUS takes %0d clk_ring cycles from its first word to its RESP", span);
    for (int k = 0; k < STOP_POINTS; k++) begin
      stop_across(k, span, {2'd0, 1'b0, 5'd0, 8'd0}, LINK_STATUS, 16'd0);
      release_held(NAK_INTERVAL, 16'(100 + k), $sformatf("stop %0d of %0d across a READ of LINK_STATUS", k, STOP_POINTS));
    end

    // a REPAIR_REQ write in START raises REPAIR_FAILED at once (specification, Training and map change): the link
    // stays in START while the peer is held in reset, and some stops leave the event request high
    peer_rst = 1'b1;
    rst_n = 1'b0;
    #(RESET_NS);
    release_and_read(NAK_INTERVAL, 16'd48, "NAK_INTERVAL after a reset with the peer held in reset");
    start = ring_cycle;
    ring_write(0, REPAIR_REQ, 16'h8000);
    span = ring_cycle - start;
    $display("a REPAIR_REQ write in START takes %0d clk_ring cycles from its first word to its RESP", span);
    for (int k = 0; k < STOP_POINTS; k++) begin
      stop_across(k, span, {2'd1, 1'b0, 5'd0, 8'd0}, REPAIR_REQ, 16'h8000 | 16'(k));
      release_held(NAK_INTERVAL, 16'(200 + k), $sformatf("stop %0d of %0d across a REPAIR_REQ write", k, STOP_POINTS));
    end
    link_restart_ns = 20.0;
    peer_rst = 1'b0;
    wait_run(3000);
  endtask

  initial begin
    tb_errors = 0;
    clk_link_stop = 1'b0;
    link_restart_ns = 20.0;
    defaults();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("run %s: seed %0d (payloads; +seed=N picks another)", test, tb_seed());
    link_restart_ns = 20.0;
    // link_stop makes its own power-up, so it comes first in a run
    if (!(test == "link_stop" || (test.len() > 10 && test.substr(0, 9) == "link_stop+")))
      power_on();
    // +test=A+B runs A, then B, on one start of the link
    test_rest = test;
    while (test_rest.len() > 0) begin
      int cut;
      cut = test_rest.len();
      for (int k = test_rest.len() - 1; k >= 0; k--)
        if (test_rest[k] == "+")
          cut = k;
      test_name = test_rest.substr(0, cut - 1);
      test_rest = cut < test_rest.len() ? test_rest.substr(cut + 1, test_rest.len() - 1) : "";
      $display("run %s: test %s from cycle %0d", test, test_name, env.cycle);
      run_test(test_name);
    end
    finish_run();
  end

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "regs": test_regs();
      "errors": test_errors();
      "replay": test_replay();
      "stalls": test_stalls();
      "hardfail": test_hardfail();
      "abandon_edge": test_abandon_edge();
      "repair": test_repair();
      "reset": test_reset();
      "reset_sweep": test_reset_sweep();
      "peer_reset": test_peer_reset();
      "spare": test_spare();
      "ackskip": test_ackskip();
      "nak_slot": test_nak_slot();
      "answer_slot": test_answer_slot();
      "limits": test_limits();
      "link_stop": begin
        check(test.len() >= 9 && test.substr(0, 8) == "link_stop", "link_stop starts from power-up and comes first in a run");
        test_link_stop();
      end
      "prbs_alias": test_prbs_alias();
      "restart_store": test_restart_store();
      "void_slots": test_void_slots();
      "retrain_edge": test_retrain_edge();
      default: check(1'b0, {"unknown test ", name});
    endcase
  endtask

endmodule
