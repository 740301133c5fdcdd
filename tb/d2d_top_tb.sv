module d2d_top_tb;
  import d2d_tb_pkg::*;

  localparam int NUM_CH = 6;

  // registers of d2d_top (interface specification)
  localparam logic [15:0] TOP_ID = 16'h000;
  localparam logic [15:0] REPAIR_CTRL = 16'h001;
  localparam logic [15:0] LOG_COUNT = 16'h002;
  localparam logic [15:0] LOG_LOST = 16'h003;
  localparam logic [15:0] LOG_CLEAR = 16'h004;
  localparam logic [15:0] SPARE_USED = 16'h005;
  localparam logic [15:0] LINK_CLK = 16'h006;
  localparam logic [15:0] LOG_ENTRY0 = 16'h100;

  // registers of each d2d_chan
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
  localparam int LOG_REPAIR_START = 6;

  // REPAIR_FAILED reasons and REPAIR_STATUS values (interface specification, Events; Registers of d2d_chan)
  localparam int REASON_REJECTED = 1;
  localparam int REASON_EXHAUSTED = 2;
  localparam int REASON_REFUSED = 3;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_FAILED = 3;

  // channels picked by the runs, valid for NUM_CH from 6 to 8
  localparam int LAST_CH = NUM_CH - 1;
  localparam int PEER_RESET_CH = NUM_CH - 2;
  localparam int NO_REPAIR_CH = NUM_CH - 2;
  localparam int WORKLOAD_FLIPPED = (NUM_CH + 2) / 3;
  localparam int EXHAUST_CH = 0;
  localparam int SATURATE_CH = NUM_CH - 2;
  localparam int STEER_CH = 1;
  localparam int REJECT_CH = 0;
  localparam int RETRY_CH = NUM_CH - 2;
  localparam int CHARGE_CH = 4;
  localparam int CHARGE_BOND = 19 * 4 + 14;

  // the retried request's first attempt samples from 128 to 640 cycles after the request lands, about 150 cycles
  // after the flips start; its second attempt samples from 770 (specification, Training and map change)
  localparam int RETRY_WINDOW = 512;
  localparam int RETRY_FLIPS = 600;

  // an event is logged when it returns from the partitions, a few clk_ring cycles before it leaves on ring_out
  localparam int STAMP_LEAD_CYCLES = 12;

  // the log holds 32 entries: the spares of LOG_GROUPS groups or one fewer per channel give 32 events
  localparam int LOG_ENTRIES = 32;
  localparam int LOG_GROUPS = (LOG_ENTRIES + NUM_CH - 1) / NUM_CH;

  localparam real RESET_NS = 40.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real WATCHDOG_NS = 200000.0;

  real          period_ns;
  logic         clk_link;
  logic         clk_ring;
  logic         clk_link_stop;
  logic         rst_n;
  logic [NUM_CH-1:0] peer_rst;
  string        test;
  int           tb_errors;
  int           vector_errors;

  wire  [NUM_CH*304-1:0] phy_tx_lane;
  wire  [NUM_CH*304-1:0] phy_rx_lane;
  wire  [NUM_CH*256-1:0] fab_tx_data;
  wire  [NUM_CH-1:0]     fab_tx_valid;
  wire  [NUM_CH-1:0]     fab_tx_ready;
  wire  [NUM_CH*256-1:0] fab_rx_data;
  wire  [NUM_CH-1:0]     fab_rx_valid;
  wire  [NUM_CH-1:0]     fab_rx_ready;
  wire  [18:0]           scan_out;

  fab_ctl_t     fab_ctl [NUM_CH];
  peer_ctl_t    peer_ctl [NUM_CH];
  inject_t      inject_tx [NUM_CH];
  inject_t      inject_rx [NUM_CH];
  logic [15:0]  nak_interval [NUM_CH];
  env_status_t  env [NUM_CH];
  peer_status_t peer [NUM_CH];

  `include "d2d_ring_master.svh"

  d2d_vector_check u_vectors (
    .errors (vector_errors)
  );

  d2d_top dut (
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
    .scan_in      (19'd0),
    .scan_out     (scan_out)
  );

  for (genvar c = 0; c < NUM_CH; c++) begin : gen_channel
    d2d_chan_env #(
      .CHANNEL (c)
    ) u_env (
      .clk_link     (clk_link),
      .rst_n        (rst_n),
      .peer_rst     (peer_rst[c]),
      .phy_tx_lane  (phy_tx_lane[304 * c +: 304]),
      .phy_rx_lane  (phy_rx_lane[304 * c +: 304]),
      .fab_tx_data  (fab_tx_data[256 * c +: 256]),
      .fab_tx_valid (fab_tx_valid[c]),
      .fab_tx_ready (fab_tx_ready[c]),
      .fab_rx_data  (fab_rx_data[256 * c +: 256]),
      .fab_rx_valid (fab_rx_valid[c]),
      .fab_rx_ready (fab_rx_ready[c]),
      .fab_ctl      (fab_ctl[c]),
      .peer_ctl     (peer_ctl[c]),
      .inject_tx    (inject_tx[c]),
      .inject_rx    (inject_rx[c]),
      .nak_interval (nak_interval[c]),
      .status       (env[c]),
      .peer_status  (peer[c])
    );
  end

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
    peer_rst = '0;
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
  int           release_ring_cycle;

  always @(sweep_reset) begin
    @(negedge clk_ring);
    #(sweep_delay);
    rst_n = 1'b0;
  end

  // in reset each group's bond 18 carries its generator's reset state, bond j from seed (j mod 127) + 1, and every
  // other bond 0 (specification, Clocks, resets and modes; Link states; Bond monitor); the generators and the bond
  // flops settle on the first two edges
  localparam int PRBS_RESET_EDGES = 2;
  logic [303:0] prbs_reset_bonds;
  int           link_reset_edges;
  logic         prbs_reset_failed;

  initial begin
    for (int j = 0; j < 152; j++)
      prbs_reset_bonds[2 * j +: 2] = j % 19 == 18 ? prbs_bits(prbs_seed(j)) : 2'b00;
    link_reset_edges = 0;
    prbs_reset_failed = 1'b0;
  end

  always @(posedge clk_link)
    link_reset_edges = rst_n ? 0 : link_reset_edges + 1;

  always @(negedge clk_link) begin
    if (rst_n) begin
      prbs_reset_failed = 1'b0;
    end else if (link_reset_edges > PRBS_RESET_EDGES && !prbs_reset_failed) begin
      for (int c = 0; c < NUM_CH; c++) begin
        if (phy_tx_lane[304 * c +: 304] != prbs_reset_bonds && !prbs_reset_failed) begin
          check(1'b0, $sformatf("channel %0d, %0d edges into reset: phy_tx_lane %h, the PRBS seeds give %h", c,
                                link_reset_edges, phy_tx_lane[304 * c +: 304], prbs_reset_bonds));
          prbs_reset_failed = 1'b1;
        end
      end
    end
  end

  // the receive checker of each group's spare bond 19g+18, run on phy_rx_lane: its errors count while
  // spare_count_on is set, in runs that keep every map at 18 (specification, Bond monitor)
  logic [6:0]   spare_history [NUM_CH][8];
  int           spare_errors [NUM_CH][8];
  logic         spare_count_on;

  initial begin
    spare_count_on = 1'b0;
    for (int c = 0; c < NUM_CH; c++)
      for (int g = 0; g < 8; g++) begin
        spare_history[c][g] = '0;
        spare_errors[c][g] = 0;
      end
  end

  always @(posedge clk_link) begin
    logic [7:0] step;
    for (int c = 0; c < NUM_CH; c++)
      for (int g = 0; g < 8; g++) begin
        step = prbs_check(spare_history[c][g], phy_rx_lane[304 * c + 2 * (19 * g + 18) +: 2]);
        spare_history[c][g] = step[6:0];
        if (spare_count_on && step[7])
          spare_errors[c][g]++;
      end
  end

  // link start at the pins (specification, Link start): a START of the block that leaves HEARD_CYCLES or more after a
  // CRC-good START of the peer reached phy_rx_lane, with no new start number of the block between, carries heard = 1
  localparam int HEARD_CYCLES = 16;
  int           heard_wait [NUM_CH];
  int           block_epoch [NUM_CH];
  int           heard_checks;

  initial begin
    heard_checks = 0;
    for (int c = 0; c < NUM_CH; c++) begin
      heard_wait[c] = -1;
      block_epoch[c] = -1;
    end
  end

  // a reset restarts the block's start numbers, also while clk_link is stopped
  always @(negedge rst_n)
    for (int c = 0; c < NUM_CH; c++) begin
      heard_wait[c] = -1;
      block_epoch[c] = -1;
    end

  function automatic logic is_start(input logic [287:0] flit);
    return crc_good(flit) && flit[257:256] == KIND_CTRL && flit[255:248] == OP_START;
  endfunction

  always @(negedge clk_link) begin
    logic [287:0] out_flit;
    logic [287:0] in_flit;
    for (int c = 0; c < NUM_CH; c++) begin
      out_flit = restore(phy_tx_lane[304 * c +: 304], DEFAULT_MAPS);
      in_flit = restore(phy_rx_lane[304 * c +: 304], DEFAULT_MAPS);
      if (!rst_n) begin
        heard_wait[c] = -1;
        block_epoch[c] = -1;
      end else begin
        if (is_start(out_flit) && !out_flit[240 + FLAG_REPLY]) begin
          if (int'(start_epoch(out_flit)) != block_epoch[c]) begin
            block_epoch[c] = int'(start_epoch(out_flit));
            heard_wait[c] = -1;
          end else if (heard_wait[c] >= HEARD_CYCLES) begin
            check(out_flit[240 + FLAG_HEARD],
                  $sformatf("channel %0d sent START %0d with heard = 0, %0d cycles after a START of the peer came",
                            c, block_epoch[c], heard_wait[c]));
            heard_checks++;
          end
        end
        if (heard_wait[c] >= 0)
          heard_wait[c]++;
        if (is_start(in_flit) && heard_wait[c] < 0)
          heard_wait[c] = 0;
      end
    end
  end

  // Transmitter rewinds at the pins, in every run (specification, Go-back-N: transmitter; Link start; Training and
  // map change). The monitor keeps W, the next new seq, from the DATA flits on phy_tx_lane, and U, the oldest
  // unacknowledged seq, from the ack and NAK fields of CRC-good flits on phy_rx_lane in RUN, and reads each
  // direction through the maps that the peer restores and steers with, as the channel environment does. A DATA flit
  // whose seq is not ahead of the DATA flit before it is a rewind, and each rewind needs a cause of its own:
  // - NAK: a NAK of the peer with that seq, valid for U and W, that reached phy_rx_lane at most NAK_LATENCY_LIMIT
  //   cycles before (the NAK to replay limit) and has explained no rewind yet: one rewind per NAK;
  // - training: the first flit in RUN after a training opens one rewind to U, as it stood ACK_RACE_CYCLES before
  //   or since, that leaves within TRAIN_REPLAY_CYCLES and after TRAIN_AHEAD new flits at most, the payloads
  //   accepted before the training. With flits outstanding on the pins (U != W) that rewind must come, since flits
  //   in flight when the training began were lost; with U = W on the pins it may come, for a flit numbered before
  //   the training that leaves after it;
  // - replay timer: the rewind goes to U as it stood ACK_RACE_CYCLES before or since, at least REPLAY_TIMEOUT
  //   cycles (as the bench programs it, the lower value while it changes) after the last change of U or valid NAK
  //   below W on phy_rx_lane, and at least REPLAY_TIMEOUT - REWIND_SPREAD cycles after the rewind before it, since
  //   every replay start restarts the counter. Acknowledgements of the last ACK_RACE_CYCLES may reach the timer
  //   after it fired, so they do not count as progress.
  // A START of the block or its reset clears W, U and every cause (specification, Link start). Each rewind without a
  // cause is a mismatch, and the counts of each kind feed the runs' own checks (ackskip).
  // An acknowledgement or NAK on phy_rx_lane reaches the transmitter's read pointer within the NAK to replay limit
  // (specification, Pipeline and latency)
  localparam int ACK_RACE_CYCLES = NAK_LATENCY_LIMIT;
  // the two skid entries (T1) and the numbering register (T2) may hold payloads accepted before a replay starts,
  // which leave ahead of it (specification, Go-back-N: transmitter; Pipeline and latency)
  localparam int TRAIN_AHEAD = 3;
  localparam int TRAIN_REPLAY_CYCLES = NAK_LATENCY_LIMIT;
  // the counter fires REPLAY_TIMEOUT + 1 cycles after a replay start, but the first replayed flit of one replay may
  // wait up to TRAIN_AHEAD cycles for accepted payloads and that of the next none, so two timer rewinds may leave
  // the pins REPLAY_TIMEOUT - 2 cycles apart (ackskip measures 38 cycles at 40); one cycle more is kept as margin
  localparam int REWIND_SPREAD = TRAIN_AHEAD + 1;
  localparam int RW_HISTORY = 16;
  localparam int REWINDS_SHOWN = 4;
  // the block judges a flit on phy_rx_lane at its third edge, in the state that shows on phy_tx_lane four edges
  // later, which the monitor has read by the cycle after: each flit waits this long and counts if the block was in
  // RUN, as the arrival cycle
  localparam int RX_USE_DELAY = 7;

  logic [6:0]   rw_w [NUM_CH];
  logic [6:0]   rw_u [NUM_CH];
  logic [6:0]   rw_last [NUM_CH];
  logic         rw_seen [NUM_CH];
  logic         rw_in_start [NUM_CH];
  logic         rw_map_held [NUM_CH];
  int           rw_nak_at [NUM_CH][128];
  int           rw_event_at [NUM_CH][RW_HISTORY];
  int           rw_events [NUM_CH];
  int           rw_clear_at [NUM_CH];
  logic [6:0]   rw_u_at [NUM_CH][RW_HISTORY];
  int           rw_prev_rewind [NUM_CH];
  logic         rw_training [NUM_CH];
  logic         rw_run [NUM_CH];
  logic         rx_wait [NUM_CH][RX_USE_DELAY];
  logic [287:0] rx_waiting [NUM_CH][RX_USE_DELAY];
  logic         rw_train_due [NUM_CH];
  logic         rw_train_needed [NUM_CH];
  int           rw_train_exit [NUM_CH];
  logic [6:0]   rw_train_u [NUM_CH];
  int           rw_train_new [NUM_CH];
  int           rw_cycle;
  logic         rw_trace;
  int           replay_timeout [NUM_CH];
  // counts of the run, and of the phase that rewind_check() opened
  int           run_rewinds [NUM_CH][4];
  int           phase_rewinds [NUM_CH][4];
  int           acked_resent [NUM_CH];
  localparam int RW_NAK = 0;
  localparam int RW_TRAINING = 1;
  localparam int RW_TIMEOUT = 2;
  localparam int RW_BAD = 3;

  logic         rw_phase_on;

  task automatic rewind_check(input logic on);
    if (on)
      for (int c = 0; c < NUM_CH; c++)
        for (int k = 0; k < 4; k++)
          phase_rewinds[c][k] = 0;
    rw_phase_on = on;
  endtask

  task automatic rw_clear(input int c);
    rw_w[c] = '0;
    rw_u[c] = '0;
    rw_seen[c] = 1'b0;
    rw_nak_at[c] = '{default: -1000000};
    rw_events[c] = 0;
    rw_clear_at[c] = rw_cycle;
    rw_u_at[c] = '{default: '0};
    rw_prev_rewind[c] = rw_cycle;
    rw_training[c] = 1'b0;
    rw_run[c] = 1'b0;
    for (int k = 0; k < RX_USE_DELAY; k++)
      rx_wait[c][k] = 1'b0;
    rw_train_due[c] = 1'b0;
  endtask

  initial begin
    rw_cycle = 0;
    rw_phase_on = 1'b0;
    rw_trace = $test$plusargs("rewind_trace");
    for (int c = 0; c < NUM_CH; c++) begin
      rw_clear(c);
      rw_last[c] = '0;
      rw_in_start[c] = 1'b1;
      rw_map_held[c] = 1'b0;
      replay_timeout[c] = 256;
      acked_resent[c] = 0;
      for (int k = 0; k < 4; k++) begin
        run_rewinds[c][k] = 0;
        phase_rewinds[c][k] = 0;
      end
    end
  end

  function automatic logic seq_within(input logic [6:0] seq, input logic [6:0] low, input logic [6:0] high);
    return seq_dist(seq, low) <= seq_dist(high, low);
  endfunction

  // the last timer restart on phy_rx_lane that came at least ACK_RACE_CYCLES before cycle t, else the last clear
  function automatic int rw_progress_before(input int c, input int t);
    for (int k = rw_events[c] - 1; k >= 0 && k >= rw_events[c] - RW_HISTORY; k--)
      if (rw_event_at[c][k % RW_HISTORY] <= t - ACK_RACE_CYCLES)
        return rw_event_at[c][k % RW_HISTORY];
    return rw_clear_at[c];
  endfunction

  task automatic rw_progress(input int c);
    rw_event_at[c][rw_events[c] % RW_HISTORY] = rw_cycle - RX_USE_DELAY;
    rw_events[c]++;
  endtask

  task automatic rw_count(input int c, input int kind, input logic [6:0] seq, input string why);
    run_rewinds[c][kind]++;
    if (rw_phase_on)
      phase_rewinds[c][kind]++;
    if (rw_trace)
      $display("rewind %0d channel %0d: seq %0d after %0d, W %0d U %0d: %s", rw_cycle, c, seq, rw_last[c], rw_w[c],
               rw_u[c], why);
    if (kind == RW_BAD) begin
      tb_errors++;
      if (run_rewinds[c][RW_BAD] <= REWINDS_SHOWN)
        $display("MISMATCH %0t: channel %0d sent DATA seq %0d after seq %0d (W %0d, U %0d): %s", $time, c, seq,
                 rw_last[c], rw_w[c], rw_u[c], why);
    end
  endtask

  always @(posedge clk_link) begin
    logic [287:0] tx;
    logic [287:0] rx;
    logic [6:0]   seq;
    logic [6:0]   ack;
    logic [6:0]   u_race;
    int           progress;
    logic         restarted;
    logic [39:0]  tx_map;
    logic         tx_good;
    rw_cycle++;
    for (int c = 0; c < NUM_CH; c++) begin
      if (peer_rst[c])
        rw_map_held[c] = 1'b1;
      if (!rst_n) begin
        rw_clear(c);
        rw_in_start[c] = 1'b1;
        continue;
      end
      // receive pins: acknowledgements in every CRC-good flit but a START, in RUN; then a NAK
      rx = rx_waiting[c][RX_USE_DELAY - 1];
      if (rx_wait[c][RX_USE_DELAY - 1] && rw_run[c] && !rw_in_start[c]) begin
        ack = rx[271:265];
        restarted = 1'b0;
        if (ack != rw_u[c] && seq_dist(ack, rw_u[c]) <= seq_dist(rw_w[c], rw_u[c])) begin
          rw_u[c] = ack;
          restarted = 1'b1;
        end
        seq = rx[264:258];
        // a NAK of W itself is valid only if the block numbered flits not yet on the pins: it may explain a
        // rewind, but only a NAK below W surely restarted the timer
        if (rx[257:256] == KIND_NAK && seq_dist(seq, rw_u[c]) <= seq_dist(rw_w[c], rw_u[c])) begin
          rw_nak_at[c][seq] = rw_cycle - RX_USE_DELAY;
          if (seq != rw_w[c]) begin
            rw_u[c] = seq;
            restarted = 1'b1;
          end
        end
        if (restarted)
          rw_progress(c);
      end
      for (int k = RX_USE_DELAY - 1; k > 0; k--) begin
        rx_wait[c][k] = rx_wait[c][k - 1];
        rx_waiting[c][k] = rx_waiting[c][k - 1];
      end
      rx_waiting[c][0] = restore(phy_rx_lane[304 * c +: 304], peer[c].lane_map);
      rx_wait[c][0] = crc_good(rx_waiting[c][0]) &&
                      !(rx_waiting[c][0][257:256] == KIND_CTRL && rx_waiting[c][0][255:248] == OP_START);
      // transmit pins, through the maps the peer restores with; a START leaves through maps of 18
      tx_map = rw_map_held[c] ? DEFAULT_MAPS : peer[c].rx_map;
      tx = restore(phy_tx_lane[304 * c +: 304], tx_map);
      tx_good = crc_good(tx);
      if (!tx_good && tx_map != DEFAULT_MAPS) begin
        tx = restore(phy_tx_lane[304 * c +: 304], DEFAULT_MAPS);
        tx_good = crc_good(tx);
      end
      seq = tx[264:258];
      // RUN shows as IDLE, DATA, NAK or RESUME; a START reply leaves in any state but START
      if (!tx_good || (tx[257:256] == KIND_CTRL && tx[255:248] != OP_RESUME &&
                       !(tx[255:248] == OP_START && tx[240 + FLAG_REPLY])))
        rw_run[c] = 1'b0;
      else if (tx[257:256] != KIND_CTRL || tx[255:248] == OP_RESUME)
        rw_run[c] = 1'b1;
      if (tx_good) begin
        if (tx[257:256] == KIND_CTRL && tx[255:248] == OP_START && !tx[240 + FLAG_REPLY]) begin
          rw_clear(c);
          rw_in_start[c] = 1'b1;
          if (!peer_rst[c])
            rw_map_held[c] = 1'b0;
        end else begin
          rw_in_start[c] = 1'b0;
          if (tx[257:256] == KIND_CTRL && (tx[255:248] == OP_TRAIN_REQ || tx[255:248] == OP_MAP ||
                                           tx[255:248] == OP_MAPPED)) begin
            rw_training[c] = 1'b1;
            rw_train_due[c] = 1'b0;
          end else if (rw_training[c] && (tx[257:256] != KIND_CTRL || tx[255:248] == OP_RESUME)) begin
            // the first flit of RUN after a training
            rw_training[c] = 1'b0;
            rw_train_due[c] = 1'b1;
            rw_train_needed[c] = rw_u[c] != rw_w[c];
            rw_train_exit[c] = rw_cycle;
            rw_train_u[c] = rw_u_at[c][(rw_cycle + RW_HISTORY - ACK_RACE_CYCLES) % RW_HISTORY];
            rw_train_new[c] = 0;
          end
        end
        if (tx[257:256] == KIND_DATA) begin
          if (rw_seen[c] && (seq == rw_last[c] || seq_dist(seq, rw_last[c]) > 64)) begin
            u_race = rw_u_at[c][(rw_cycle + RW_HISTORY - ACK_RACE_CYCLES) % RW_HISTORY];
            progress = rw_progress_before(c, rw_cycle);
            if (rw_train_due[c] && seq_within(seq, rw_train_u[c], rw_u[c])) begin
              rw_count(c, RW_TRAINING, seq, $sformatf("return from training %0d cycles before, after %0d new flits, U %0d",
                                                      rw_cycle - rw_train_exit[c], rw_train_new[c], rw_train_u[c]));
              rw_train_due[c] = 1'b0;
            end else if (rw_cycle - rw_nak_at[c][seq] <= NAK_LATENCY_LIMIT) begin
              rw_count(c, RW_NAK, seq, $sformatf("NAK %0d cycles before", rw_cycle - rw_nak_at[c][seq]));
              rw_nak_at[c][seq] = -1000000;
            end else if (seq_within(seq, u_race, rw_u[c]) && rw_cycle - progress >= replay_timeout[c] &&
                         rw_cycle - rw_prev_rewind[c] >= replay_timeout[c] - REWIND_SPREAD) begin
              rw_count(c, RW_TIMEOUT, seq, $sformatf("timeout, %0d cycles after progress, %0d after the last rewind",
                                                     rw_cycle - progress, rw_cycle - rw_prev_rewind[c]));
            end else begin
              rw_count(c, RW_BAD, seq, $sformatf(
                  "no NAK of it within %0d cycles; U %0d cycles ago was %0d, the last progress %0d cycles ago, the last rewind %0d cycles ago, REPLAY_TIMEOUT %0d%s",
                  NAK_LATENCY_LIMIT, ACK_RACE_CYCLES, u_race, rw_cycle - progress, rw_cycle - rw_prev_rewind[c],
                  replay_timeout[c], rw_train_due[c] ? $sformatf(", a training left U at %0d", rw_train_u[c]) : ""));
            end
            rw_prev_rewind[c] = rw_cycle;
          end
          if (seq_dist(seq, rw_w[c]) < 64) begin
            // a new flit; one ahead of W follows flits the monitor could not read
            rw_w[c] = seq + 7'd1;
            if (rw_train_due[c])
              rw_train_new[c]++;
          end else if (seq_dist(rw_u[c], seq) >= 1 && seq_dist(rw_u[c], seq) <= 64) begin
            acked_resent[c]++;
          end
          rw_last[c] = seq;
          rw_seen[c] = 1'b1;
        end
      end
      if (rw_train_due[c] && (rw_train_new[c] > TRAIN_AHEAD || rw_cycle - rw_train_exit[c] > TRAIN_REPLAY_CYCLES)) begin
        check(!rw_train_needed[c], $sformatf("channel %0d: no replay from U %0d within %0d cycles of its return to RUN from a training, after %0d new flits (W %0d)",
                              c, rw_train_u[c], rw_cycle - rw_train_exit[c], rw_train_new[c], rw_w[c]));
        rw_train_due[c] = 1'b0;
      end
      rw_u_at[c][rw_cycle % RW_HISTORY] = rw_u[c];
    end
  end

  // Payloads delivered twice at a receiving fabric: on fab_rx_data, and at the peer's delivery of the block's
  // payloads. Each side's payload indices grow by one a payload, across restarts too, since a restart drops
  // unacknowledged flits and never sends them again; so an index at or below one delivered before on that side is a
  // duplicate, which the receiver must have discarded (specification, Go-back-N: receiver; Link start). finish_run
  // requires none in every run
  int           fab_dups [NUM_CH][2];
  int unsigned  fab_last [NUM_CH][2];
  logic         fab_any [NUM_CH][2];
  localparam int FAB_BLOCK = 0;
  localparam int FAB_PEER = 1;

  initial
    for (int c = 0; c < NUM_CH; c++)
      for (int d = 0; d < 2; d++) begin
        fab_dups[c][d] = 0;
        fab_any[c][d] = 1'b0;
      end

  task automatic delivered(input int c, input int side, input logic [255:0] p);
    int unsigned index;
    index = payload_index(p);
    // a corrupted payload is the environment's mismatch, not a duplicate
    if (!payload_ok(p, side == FAB_BLOCK ? 1 : 0, c))
      return;
    if (fab_any[c][side] && index <= fab_last[c][side]) begin
      fab_dups[c][side]++;
      if (fab_dups[c][side] <= REWINDS_SHOWN)
        $display("MISMATCH %0t: channel %0d: %s delivered payload %0d again, after payload %0d", $time, c,
                 side == FAB_BLOCK ? "fab_rx_data" : "the peer", index, fab_last[c][side]);
    end else begin
      fab_last[c][side] = index;
      fab_any[c][side] = 1'b1;
    end
  endtask

  for (genvar c = 0; c < NUM_CH; c++) begin : gen_delivered
    always @(posedge clk_link) begin
      if (rst_n && fab_rx_valid[c] && fab_rx_ready[c])
        delivered(c, FAB_BLOCK, fab_rx_data[256 * c +: 256]);
      if (gen_channel[c].u_env.deliver_valid)
        delivered(c, FAB_PEER, gen_channel[c].u_env.deliver_data);
    end
  end

  task automatic check(input logic condition, input string text);
    if (!condition) begin
      $display("MISMATCH %0t: %s", $time, text);
      tb_errors++;
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk_link);
  endtask

  function automatic logic all_run();
    for (int c = 0; c < NUM_CH; c++)
      if (peer[c].state != 2'd1 || !env[c].in_run)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_run(input int limit);
    int waited;
    int stable;
    waited = 0;
    stable = 0;
    while (stable < 16 && waited < limit) begin
      cycles(1);
      waited++;
      stable = all_run() ? stable + 1 : 0;
    end
    for (int c = 0; c < NUM_CH; c++)
      check(stable >= 16, $sformatf("channel %0d not in RUN after %0d cycles (peer state %0d)", c, limit,
                                    peer[c].state));
  endtask

  task automatic defaults();
    for (int c = 0; c < NUM_CH; c++) begin
      fab_ctl[c] = '0;
      fab_ctl[c].tx_limit = 32'hFFFF_FFFF;
      peer_ctl[c] = '0;
      peer_ctl[c].nak_interval = 16'd48;
      peer_ctl[c].replay_timeout = 16'd256;
      peer_ctl[c].retrain_naks = 8'd8;
      peer_ctl[c].train_window = 16'd128;
      peer_ctl[c].linkdown_cycles = 16'd4096;
      peer_ctl[c].src_limit = 32'hFFFF_FFFF;
      inject_tx[c] = '0;
      inject_rx[c] = '0;
      nak_interval[c] = 16'd48;
    end
  endtask

  task automatic stream(input logic on);
    for (int c = 0; c < NUM_CH; c++) begin
      fab_ctl[c].tx_enable = on;
      peer_ctl[c].src_enable = on;
    end
  endtask

  task automatic flip(input int c, input logic to_dut, input int filter, input logic [303:0] mask, input int count,
                      input int gap);
    if (to_dut) begin
      inject_tx[c].flip_filter = 4'(filter);
      inject_tx[c].flip_mask = mask;
      inject_tx[c].flip_count = 16'(count);
      inject_tx[c].flip_gap = 16'(gap);
      inject_tx[c].flip_req++;
    end else begin
      inject_rx[c].flip_filter = 4'(filter);
      inject_rx[c].flip_mask = mask;
      inject_rx[c].flip_count = 16'(count);
      inject_rx[c].flip_gap = 16'(gap);
      inject_rx[c].flip_req++;
    end
  endtask

  function automatic logic [303:0] bond_bit(input int bond, input int bit_index);
    logic [303:0] mask;
    mask = '0;
    mask[2 * bond + bit_index] = 1'b1;
    return mask;
  endfunction

  task automatic release_and_read(input int hop, input logic [15:0] address, input logic [15:0] expected,
                                  input string name);
    @(negedge clk_ring);
    #1.3;
    rst_n = 1'b1;
    release_ring_cycle = ring_cycle;
    @(posedge clk_ring);
    @(posedge clk_ring);
    ring_expect(hop, address, expected, name);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    peer_rst = '1;
    #(RESET_NS + 20.0);
    release_and_read(0, TOP_ID, 16'(NUM_CH), "TOP_ID in the first ring cycle after reset");
    wait_run(3000);
    ring_expect(0, LINK_CLK, 16'd1, "LINK_CLK with clk_link running since reset");
  endtask

  function automatic logic drained();
    for (int c = 0; c < NUM_CH; c++)
      if (env[c].peer_next != env[c].tx_index || env[c].rx_next != peer[c].src_count)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain(input int limit);
    int waited;
    stream(1'b0);
    waited = 0;
    cycles(8);
    while (!drained() && waited < limit) begin
      cycles(1);
      waited++;
    end
    for (int c = 0; c < NUM_CH; c++) begin
      check(env[c].peer_next == env[c].tx_index,
            $sformatf("channel %0d: after %0d cycles the peer awaits payload %0d, %0d were accepted", c, limit,
                      env[c].peer_next, env[c].tx_index));
      check(env[c].rx_next == peer[c].src_count,
            $sformatf("channel %0d: after %0d cycles fab_rx awaits payload %0d, the peer sent %0d", c, limit,
                      env[c].rx_next, peer[c].src_count));
    end
  endtask

  // an event on ring_out names its channel by hop: NUM_CH - 1 - hop
  function automatic int find_channel_event(input int kind, input int channel, input int from);
    for (int i = from; i < event_count && i < EVENT_SLOTS; i++)
      if (int'(event_w1[i][15:12]) == kind && int'(event_w0[i][7:0]) == NUM_CH - 1 - channel)
        return i;
    return -1;
  endfunction

  task automatic wait_channel_event(input int kind, input int channel, input int from, input int ring_cycles,
                                    output int slot);
    int waited;
    waited = 0;
    slot = find_channel_event(kind, channel, from);
    while (slot < 0 && waited < ring_cycles) begin
      @(posedge clk_ring);
      waited++;
      slot = find_channel_event(kind, channel, from);
    end
    check(slot >= 0, $sformatf("no event of kind %0d from channel %0d on ring_out within %0d clk_ring cycles", kind,
                               channel, ring_cycles));
  endtask

  // log entries: {w4, w3, w2, w1, w0}
  task automatic read_entry(input int e, output logic [15:0] words [5]);
    for (int w = 0; w < 5; w++)
      ring_read(0, LOG_ENTRY0 + 16'(8 * e + w), words[w]);
  endtask

  // index of the first valid log entry of a kind and channel, or -1; only a match is read in full
  task automatic find_entry(input int kind, input int channel, input int count, output int found,
                            output logic [15:0] words [5]);
    found = -1;
    words = '{default: '0};
    for (int e = 0; e < count && found < 0; e++) begin
      ring_read(0, LOG_ENTRY0 + 16'(8 * e), words[0]);
      if (words[0][15] && int'(words[0][14:11]) == kind && int'(words[0][10:8]) == channel) begin
        found = e;
        read_entry(e, words);
      end
    end
  endtask

  task automatic finish_run();
    int errors;
    int monitors;
    cycles(4);
    monitors = 0;
    for (int c = 0; c < NUM_CH; c++) begin
      monitors += int'(env[c].errors) + int'(peer[c].errors);
      $write("run %s channel %0d: accepted %0d, peer delivered %0d; peer sent %0d, fab_rx delivered %0d;", test, c,
             env[c].tx_accepted, env[c].peer_delivered, peer[c].src_count, env[c].rx_delivered);
      $display(" latency tx %0d rx %0d nak %0d; nak checks %0d", env[c].max_tx_latency, env[c].max_rx_latency,
               env[c].max_nak_latency, env[c].nak_checks);
    end
    for (int c = 0; c < NUM_CH; c++) begin
      $display("run %s channel %0d: rewinds for a NAK %0d, after a training %0d, on a timeout %0d, without a cause %0d; payloads delivered twice: fab_rx %0d, peer %0d",
               test, c, run_rewinds[c][RW_NAK], run_rewinds[c][RW_TRAINING], run_rewinds[c][RW_TIMEOUT],
               run_rewinds[c][RW_BAD], fab_dups[c][FAB_BLOCK], fab_dups[c][FAB_PEER]);
      check(fab_dups[c][FAB_BLOCK] == 0 && fab_dups[c][FAB_PEER] == 0,
            $sformatf("channel %0d: %0d payloads delivered twice on fab_rx_data and %0d at the peer", c,
                      fab_dups[c][FAB_BLOCK], fab_dups[c][FAB_PEER]));
    end
    errors = tb_errors + ring_errors + vector_errors + monitors;
    if (errors != 0)
      for (int i = 0; i < event_count && i < EVENT_SLOTS; i++)
        $display("run %s event %0d on ring_out at ring cycle %0d: %04h %04h %04h", test, i, event_cycle[i], event_w0[i],
                 event_w1[i], event_w2[i]);
    $display("run %s: %0d cycles; mismatches bench %0d ring %0d vectors %0d monitors %0d", test, env[0].cycle,
             tb_errors, ring_errors, vector_errors, monitors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches in run %s", errors, test);
    $finish;
  endtask

  // every channel streams both ways; a few replays follow the measurement
  task automatic test_workload();
    int permille;
    int weakest;
    int tx_latency;
    int rx_latency;
    int nak_latency;
    int checks;
    stream(1'b1);
    cycles(300);
    for (int c = 0; c < NUM_CH; c++)
      fab_ctl[c].measure = 1'b1;
    cycles(1000);
    for (int c = 0; c < NUM_CH; c++)
      fab_ctl[c].measure = 1'b0;
    cycles(2);
    weakest = 1000000;
    for (int c = 0; c < NUM_CH; c++) begin
      permille = env[c].measure_tx * 1000 / env[c].measure_cycles;
      weakest = permille < weakest ? permille : weakest;
      permille = env[c].measure_rx * 1000 / env[c].measure_cycles;
      weakest = permille < weakest ? permille : weakest;
    end
    for (int c = 0; c < NUM_CH; c += 3) begin
      flip(c, 1'b0, MATCH_DATA_NEW, bond_bit(40 + c, 0), 2, 250);
      flip(c, 1'b1, MATCH_DATA_NEW, bond_bit(30 + c, 1), 2, 250);
    end
    cycles(700);
    drain(2000);
    tx_latency = 0;
    rx_latency = 0;
    nak_latency = 0;
    checks = 0;
    for (int c = 0; c < NUM_CH; c++) begin
      tx_latency = env[c].max_tx_latency > tx_latency ? env[c].max_tx_latency : tx_latency;
      rx_latency = env[c].max_rx_latency > rx_latency ? env[c].max_rx_latency : rx_latency;
      nak_latency = env[c].max_nak_latency > nak_latency ? env[c].max_nak_latency : nak_latency;
      checks += env[c].nak_checks;
    end
    check(checks >= 2 * WORKLOAD_FLIPPED, $sformatf("only %0d NAK-to-replay checks ran, expected %0d or more", checks,
                                                    2 * WORKLOAD_FLIPPED));
    $display("FIGURE goodput_permille %0d", weakest);
    $display("FIGURE tx_latency_cycles %0d", tx_latency);
    $display("FIGURE rx_latency_cycles %0d", rx_latency);
    $display("FIGURE nak_replay_cycles %0d", nak_latency);
  endtask

  // the top's registers, every partition reached by its hop, and reads that meet passing frames
  task automatic test_regs();
    logic [15:0] value;
    logic [15:0] words [5];
    int passed_start;
    ring_expect(0, TOP_ID, 16'(NUM_CH), "TOP_ID");
    ring_expect(0, REPAIR_CTRL, 16'd1, "REPAIR_CTRL reset value");
    ring_write(0, REPAIR_CTRL, 16'hFFFF);
    ring_expect(0, REPAIR_CTRL, 16'd1, "REPAIR_CTRL after writing ffff");
    ring_write(0, REPAIR_CTRL, 16'd0);
    ring_expect(0, REPAIR_CTRL, 16'd0, "REPAIR_CTRL after writing 0");
    ring_write(0, REPAIR_CTRL, 16'd1);
    ring_expect(0, LOG_COUNT, 16'd0, "LOG_COUNT reset value");
    ring_expect(0, LOG_LOST, 16'd0, "LOG_LOST reset value");
    ring_expect(0, SPARE_USED, 16'd0, "SPARE_USED reset value");
    ring_write(0, LINK_CLK, 16'h0000);
    ring_expect(0, LINK_CLK, 16'd1, "LINK_CLK after writing 0");
    for (int e = 0; e < 32; e += 31) begin
      read_entry(e, words);
      for (int w = 0; w < 5; w++)
        check(words[w] == 16'd0, $sformatf("log entry %0d word %0d reads %04h after reset", e, w, words[w]));
    end
    ring_expect_missing(0, 16'h007);
    ring_expect_missing(0, 16'h0FF);
    ring_expect_missing(0, LOG_ENTRY0 + 16'd5);
    ring_expect_missing(0, LOG_ENTRY0 + 16'(8 * 32));
    for (int c = 0; c < NUM_CH; c++)
      ring_write(c + 1, NAK_INTERVAL, 16'(50 + c));
    for (int c = 0; c < NUM_CH; c++) begin
      ring_expect(c + 1, NAK_INTERVAL, 16'(50 + c), $sformatf("channel %0d NAK_INTERVAL after its write", c));
      nak_interval[c] = 16'(50 + c);
    end
    ring_expect(NUM_CH, LINK_STATUS, 16'd1, "LINK_STATUS of the last channel");
    // reset values, field widths and read-only registers of the last channel
    ring_expect(NUM_CH, LINK_CTRL, 16'd0, "LINK_CTRL reset value");
    ring_expect(NUM_CH, REPLAY_TIMEOUT, 16'd256, "REPLAY_TIMEOUT reset value");
    ring_expect(NUM_CH, ERR_THRESHOLD, 16'd16, "ERR_THRESHOLD reset value");
    ring_expect(NUM_CH, RETRAIN_NAKS, 16'd8, "RETRAIN_NAKS reset value");
    ring_expect(NUM_CH, LINKDOWN_CYCLES, 16'd4096, "LINKDOWN_CYCLES reset value");
    ring_expect(NUM_CH, REPAIR_REQ, 16'd0, "REPAIR_REQ reset value");
    ring_expect(NUM_CH, REPAIR_STATUS, 16'd0, "REPAIR_STATUS reset value");
    ring_expect(NUM_CH, TX_MAP0 + 16'd7, 16'd18, "TX_MAP7 reset value");
    ring_expect(NUM_CH, RX_MAP0 + 16'd7, 16'd18, "RX_MAP7 reset value");
    ring_expect(NUM_CH, BOND_ERR0 + 16'd151, 16'd0, "BOND_ERR151 reset value");
    ring_expect(NUM_CH, CNT_NAK, 16'd0, "CNT_NAK after a clean start");
    ring_expect(NUM_CH, CNT_REPLAY, 16'd0, "CNT_REPLAY after a clean start");
    ring_expect(NUM_CH, CNT_CLEAR, 16'd0, "CNT_CLEAR read");
    ring_write(NUM_CH, LINK_CTRL, 16'hFFFF);
    ring_expect(NUM_CH, LINK_CTRL, 16'd1, "LINK_CTRL after writing ffff");
    ring_write(NUM_CH, LINK_CTRL, 16'd0);
    ring_write(NUM_CH, ERR_THRESHOLD, 16'hF00D);
    ring_expect(NUM_CH, ERR_THRESHOLD, 16'h000D, "ERR_THRESHOLD after writing f00d");
    ring_write(NUM_CH, RETRAIN_NAKS, 16'hA50C);
    ring_expect(NUM_CH, RETRAIN_NAKS, 16'h000C, "RETRAIN_NAKS after writing a50c");
    ring_write(NUM_CH, LINKDOWN_CYCLES, 16'h5A5A);
    ring_expect(NUM_CH, LINKDOWN_CYCLES, 16'h5A5A, "LINKDOWN_CYCLES after writing 5a5a");
    ring_write(NUM_CH, LINK_STATUS, 16'h00FE);
    ring_write(NUM_CH, TX_MAP0, 16'd3);
    ring_write(NUM_CH, REPAIR_REQ, 16'h0045);
    ring_expect(NUM_CH, LINK_STATUS, 16'd1, "LINK_STATUS after a write to it");
    ring_expect(NUM_CH, TX_MAP0, 16'd18, "TX_MAP0 after a write to it");
    ring_expect(NUM_CH, REPAIR_STATUS, 16'd0, "REPAIR_STATUS after a REPAIR_REQ write with bit 15 clear");
    ring_write(NUM_CH, ERR_THRESHOLD, 16'd16);
    ring_write(NUM_CH, RETRAIN_NAKS, 16'd8);
    ring_write(NUM_CH, LINKDOWN_CYCLES, 16'd4096);
    ring_expect_missing(1, 16'h00A);
    ring_expect_missing(NUM_CH, 16'h198);
    passed_start = passed_frames;
    resp_seen = 1'b0;
    ring_send({2'd0, 1'b0, 5'd0, 8'(NUM_CH + 1 + 4)}, NAK_INTERVAL, 16'd0);
    repeat (40) @(posedge clk_ring);
    check(passed_frames == passed_start + 1 && !resp_seen,
          $sformatf("a READ beyond the last stop was not returned unanswered (%0d frames, RESP %0d)",
                    passed_frames - passed_start, resp_seen));
    check(passed_w0 == {2'd0, 1'b0, 5'd0, 8'd4} && passed_w1 == NAK_INTERVAL,
          $sformatf("the READ beyond the last stop left as %04h %04h, expected hop 4", passed_w0, passed_w1));
    passed_start = event_count;
    ring_send({2'd3, 1'b0, 5'd0, 8'd2}, 16'h5123, 16'hBEEF);
    repeat (60) @(posedge clk_ring);
    check(event_count == passed_start + 1 && event_w0[passed_start] == {2'd3, 1'b0, 5'd0, 8'(2 + NUM_CH)} &&
          event_w1[passed_start] == 16'h5123 && event_w2[passed_start] == 16'hBEEF,
          $sformatf("an EVENT from outside the block left as %04h %04h %04h, expected hop %0d",
                    event_w0[passed_start], event_w1[passed_start], event_w2[passed_start], 2 + NUM_CH));
    ring_expect(0, LOG_COUNT, 16'd0, "LOG_COUNT after an EVENT from outside the block");
    reads_among_events();
    stream(1'b1);
    cycles(400);
    drain(1500);
  endtask

  // a READ of each partition's NAK_INTERVAL followed by EVENT frames from outside the block, so that the
  // partition's RESP waits for a frame boundary while frames pass (specification, Register ring); four offsets
  // put the RESP's readiness at each word of a passing frame
  localparam int PASSING_EVENTS = 6;

  task automatic reads_among_events();
    int first_event;
    int waited;
    int passed;
    for (int c = 0; c < NUM_CH; c++) begin
      for (int offset = 0; offset < 4; offset++) begin
        first_event = event_count;
        resp_seen = 1'b0;
        ring_send({2'(RING_READ), 1'b0, 5'd0, 8'(c + 1)}, NAK_INTERVAL, 16'd0);
        repeat (offset) @(posedge clk_ring);
        for (int k = 0; k < PASSING_EVENTS; k++)
          ring_send({2'(RING_EVENT), 1'b0, 5'd0, 8'd2}, 16'h5100 + 16'(16 * c + 4 * offset + k), 16'(k));
        waited = 0;
        while ((!resp_seen || event_count < first_event + PASSING_EVENTS) && waited < RING_TIMEOUT) begin
          @(posedge clk_ring);
          waited++;
        end
        check(resp_seen && resp_w1 == NAK_INTERVAL && resp_w2 == 16'(50 + c) && !resp_w0[12],
              $sformatf("channel %0d NAK_INTERVAL read among %0d passing EVENT frames, offset %0d: RESP %0d (%04h %04h %04h), expected data %0d",
                        c, PASSING_EVENTS, offset, resp_seen, resp_w0, resp_w1, resp_w2, 50 + c));
        passed = 0;
        for (int i = first_event; i < event_count && i < EVENT_SLOTS; i++)
          if (event_w0[i] == {2'd3, 1'b0, 5'd0, 8'(2 + NUM_CH)} && event_w1[i] == 16'h5100 + 16'(16 * c + 4 * offset + passed) &&
              event_w2[i] == 16'(passed))
            passed++;
        check(passed == PASSING_EVENTS && event_count == first_event + PASSING_EVENTS,
              $sformatf("channel %0d offset %0d: %0d of %0d EVENT frames from outside the block came out in order, %0d events in all",
                        c, offset, passed, PASSING_EVENTS, event_count - first_event));
        resp_seen = 1'b0;
      end
    end
  endtask

  // one channel's spares stay flooded for more cycles than a bond counter holds (12 bits)
  localparam int SATURATE_FLIPS = 4400;

  // spares flooded on one channel so that the channels give the log's 32 entries together
  function automatic int flooded_groups(input int channel);
    return LOG_ENTRIES / NUM_CH + (channel < LOG_ENTRIES % NUM_CH ? 1 : 0);
  endfunction

  // pending events leave one at a time, lowest bond first (specification, Bond monitor): the bond monitor reads the
  // counter of the lowest pending event into its output stage, an idle ring segment takes that event at once, which
  // frees the stage, and the next pending event is read into it while the first still crosses to clk_ring, a handshake
  // through two-flop synchronizers both ways that lasts several clk_ring cycles, over 30 clk_link cycles. A channel's
  // flooded spares fail in the same cycles and count one error a cycle together, so the counter values of its first
  // two events differ by the cycles between their reads: 3 in the monitor's pipeline (a counter is read in two
  // steps), at most this many with margin, and the flood outlasts both reads
  localparam int EVENT_READ_CYCLES = 8;

  // events of every channel fill the log until it loses some
  task automatic test_errlog();
    logic [15:0] words [5];
    logic [15:0] value;
    logic [303:0] spares;
    int slot;
    int group;
    int waited;
    logic [31:0] stamp;
    logic [31:0] last_stamp;
    int channel;
    int next_group [NUM_CH];
    int first_count [NUM_CH];
    stream(1'b1);
    cycles(100);
    spare_count_on = 1'b1;
    for (int c = 0; c < NUM_CH; c++) begin
      spares = '0;
      for (int g = 0; g < flooded_groups(c); g++)
        spares[2 * (19 * g + 18) +: 2] = 2'b11;
      flip(c, 1'b1, MATCH_ANY, spares, c == SATURATE_CH ? SATURATE_FLIPS : 60, 0);
      next_group[c] = 0;
    end
    waited = 0;
    while (event_count < LOG_ENTRIES && waited < 3000) begin
      cycles(10);
      waited += 10;
    end
    check(event_count == LOG_ENTRIES, $sformatf("%0d events from the spares of %0d channels, expected %0d", event_count,
                                                NUM_CH, LOG_ENTRIES));
    cycles(20);
    spare_count_on = 1'b0;
    // the pending events of one channel leave lowest bond first, each with the unused flag and its counter
    for (int i = 0; i < event_count && i < LOG_ENTRIES; i++) begin
      channel = NUM_CH - 1 - int'(event_w0[i][7:0]);
      if (channel < 0 || channel >= NUM_CH) begin
        check(1'b0, $sformatf("event %0d on ring_out from hop %0d: %04h %04h", i, event_w0[i][7:0], event_w1[i],
                              event_w2[i]));
      end else begin
        group = next_group[channel];
        check(event_w1[i] == {4'(EVENT_THRESHOLD), 4'd1, 8'(19 * group + 18)} && group < 8 &&
              event_w2[i] >= 16'd16 && int'(event_w2[i]) <= spare_errors[channel][group],
              $sformatf("event %0d of channel %0d: %04h %04h, expected BOND_THRESHOLD of spare %0d with 16 to %0d", i,
                        channel, event_w1[i], event_w2[i], 19 * group + 18, spare_errors[channel][group & 7]));
        if (group == 0)
          first_count[channel] = int'(event_w2[i]);
        if (group == 1)
          check(int'(event_w2[i]) <= first_count[channel] + EVENT_READ_CYCLES &&
                int'(event_w2[i]) + EVENT_READ_CYCLES < spare_errors[channel][1],
                $sformatf("channel %0d: first two BOND_THRESHOLD events with %0d and %0d, spare %0d counted %0d in all; expected reads %0d cycles apart at most, in the flood",
                          channel, first_count[channel], event_w2[i], 19 * 1 + 18, spare_errors[channel][1],
                          EVENT_READ_CYCLES));
        next_group[channel]++;
      end
    end
    // every counter holds the errors of its checker, flooded or not
    for (int c = 0; c < NUM_CH; c++) begin
      group = c % flooded_groups(c);
      if (c != SATURATE_CH)
        ring_expect(c + 1, BOND_ERR0 + 16'(19 * group + 18), 16'(spare_errors[c][group]),
                    $sformatf("channel %0d BOND_ERR%0d after its flooded spare", c, 19 * group + 18));
    end
    ring_expect(1, BOND_ERR0 + 16'(19 * 7 + 18), 16'(spare_errors[0][7]), "channel 0 BOND_ERR151, never flooded");
    peer_rst[5] = 1'b1;
    cycles(40);
    peer_rst[5] = 1'b0;
    wait_channel_event(EVENT_RESTART, 5, 0, 300, slot);
    wait_run(3000);
    ring_read(0, LOG_COUNT, value);
    check(value == 16'd32, $sformatf("LOG_COUNT reads %0d after 33 events", value));
    ring_read(0, LOG_LOST, value);
    check(value == 16'd1, $sformatf("LOG_LOST reads %0d after 33 events", value));
    $display("errlog: %0d events from the spares of groups 0 to %0d on %0d channels, then a peer restart",
             LOG_ENTRIES, LOG_GROUPS - 1, NUM_CH);
    last_stamp = 0;
    for (int e = 0; e < LOG_ENTRIES; e++) begin
      ring_read(0, LOG_ENTRY0 + 16'(8 * e), words[0]);
      check(words[0][15] && int'(words[0][14:11]) == EVENT_THRESHOLD && int'(words[0][6:4]) < LOG_GROUPS,
            $sformatf("log entry %0d: w0 %04h, expected a valid BOND_THRESHOLD of group 0 to %0d", e, words[0],
                      LOG_GROUPS - 1));
      if (e % 8 == 3) begin
        read_entry(e, words);
        group = words[0][6:4];
        stamp = {words[4], words[3]};
        check(words[1][8:0] == {1'b1, 8'(19 * group + 18)},
              $sformatf("log entry %0d: detail %03h in group %0d, expected its spare with the unused flag", e,
                        words[1][8:0], group));
        // entry e holds event e as it left on ring_out
        check(int'(words[0][10:8]) == NUM_CH - 1 - int'(event_w0[e][7:0]) && words[1][8:0] == event_w1[e][8:0] &&
              words[2] == event_w2[e], $sformatf("log entry %0d: %04h %04h %04h, event %0d on ring_out %04h %04h %04h",
                                                 e, words[0], words[1], words[2], e, event_w0[e], event_w1[e],
                                                 event_w2[e]));
        check(stamp > last_stamp, $sformatf("log entry %0d: time stamp %0d after %0d", e, stamp, last_stamp));
        check(int'(stamp) <= event_cycle[e] - release_ring_cycle &&
              int'(stamp) + STAMP_LEAD_CYCLES >= event_cycle[e] - release_ring_cycle,
              $sformatf("log entry %0d: time stamp %0d, its event left on ring_out %0d clk_ring cycles after reset", e,
                        stamp, event_cycle[e] - release_ring_cycle));
        last_stamp = stamp;
      end
    end
    ring_write(0, LOG_CLEAR, 16'd1);
    ring_expect(0, LOG_COUNT, 16'd0, "LOG_COUNT after LOG_CLEAR");
    ring_expect(0, LOG_LOST, 16'd0, "LOG_LOST after LOG_CLEAR");
    read_entry(0, words);
    check(!words[0][15], $sformatf("log entry 0 still valid after LOG_CLEAR: %04h", words[0]));
    peer_rst[2] = 1'b1;
    cycles(40);
    peer_rst[2] = 1'b0;
    wait_channel_event(EVENT_RESTART, 2, slot + 1, 300, slot);
    wait_run(3000);
    ring_expect(0, LOG_COUNT, 16'd1, "LOG_COUNT after one event");
    read_entry(0, words);
    check(words[0][15] && int'(words[0][14:11]) == EVENT_RESTART && int'(words[0][10:8]) == 2,
          $sformatf("log entry 0 after a restart of channel 2's peer: %04h", words[0]));
    ring_read(3, CNT_DROPPED, value);
    check(words[2] == value, $sformatf("LINK_RESTART logs %0d flits, channel 2 CNT_DROPPED %0d", words[2], value));
    drain(3000);
    // the counters of the long flood stop at 4095
    waited = 0;
    while (int'(peer[SATURATE_CH].flips_tx) < SATURATE_FLIPS && waited < SATURATE_FLIPS) begin
      cycles(10);
      waited += 10;
    end
    cycles(10);
    ring_expect(SATURATE_CH + 1, BOND_ERR0 + 16'd18, 16'hFFF,
                $sformatf("channel %0d BOND_ERR18 after %0d flooded cycles", SATURATE_CH, SATURATE_FLIPS));
  endtask

  // a bond that fails under traffic is repaired by the repair manager
  task automatic test_autorepair();
    logic [15:0] words [5];
    logic [15:0] value;
    int slot;
    int found;
    stream(1'b1);
    cycles(100);
    flip(3, 1'b1, MATCH_DATA_NEW, bond_bit(45, 0), 18, 90);
    wait_channel_event(EVENT_DONE, 3, 0, 400, slot);
    if (slot >= 0)
      check(event_w1[slot][11:0] == {1'b0, 3'd2, 3'd0, 5'd7},
            $sformatf("channel 3 REPAIR_DONE detail %03h, expected group 2 map 7", event_w1[slot][11:0]));
    wait_run(3000);
    ring_expect(4, RX_MAP0 + 16'd2, 16'd7, "channel 3 RX_MAP2 after the automatic repair");
    ring_expect(0, SPARE_USED, 16'h0008, "SPARE_USED after the repair of channel 3");
    find_entry(LOG_REPAIR_START, 3, 8, found, words);
    check(found >= 0, "no REPAIR_START in the log for channel 3");
    if (found >= 0)
      check(words[0][6:4] == 3'd2 && words[1][4:0] == 5'd7,
            $sformatf("REPAIR_START logged as %04h %04h, expected group 2 bond 7", words[0], words[1]));
    find_entry(EVENT_DONE, 3, 8, found, words);
    check(found >= 0, "no REPAIR_DONE in the log for channel 3");
    find_entry(EVENT_THRESHOLD, 3, 8, found, words);
    check(found >= 0 && words[1][8:0] == 9'd45, "no BOND_THRESHOLD of bond 45 in the log for channel 3");
    // under map 7 bond 48 carries lane 9 of group 2
    flip(3, 1'b1, MATCH_DATA_NEW, bond_bit(48, 1), 2, 200);
    cycles(500);
    ring_expect(4, BOND_ERR0 + 16'd48, 16'd2, "channel 3 BOND_ERR48 after two failed flits under map 7");
    check(env[3].charged[48], "channel 3: the monitor never charged bond 48 under map 7");
    peer_rst[3] = 1'b1;
    cycles(40);
    peer_rst[3] = 1'b0;
    wait_channel_event(EVENT_RESTART, 3, 0, 300, slot);
    wait_run(3000);
    ring_expect(4, RX_MAP0 + 16'd2, 16'd18, "channel 3 RX_MAP2 after a restart");
    ring_expect(0, SPARE_USED, 16'h0000, "SPARE_USED after a restart of channel 3");

    ring_write(0, REPAIR_CTRL, 16'd0);
    flip(NO_REPAIR_CH, 1'b1, MATCH_DATA_NEW, bond_bit(100, 1), 18, 90);
    wait_channel_event(EVENT_THRESHOLD, NO_REPAIR_CH, 0, 300, slot);
    cycles(1000);
    check(find_channel_event(EVENT_DONE, NO_REPAIR_CH, 0) < 0,
          $sformatf("channel %0d was repaired with auto_repair_en = 0", NO_REPAIR_CH));
    ring_expect(NO_REPAIR_CH + 1, RX_MAP0 + 16'd5, 16'd18,
                $sformatf("channel %0d RX_MAP5 with auto_repair_en = 0", NO_REPAIR_CH));
    ring_write(0, REPAIR_CTRL, 16'd1);
    drain(3000);
    for (int c = 0; c < NUM_CH; c++)
      check(env[c].corrupted == 0, $sformatf("channel %0d delivered %0d corrupted payloads", c, env[c].corrupted));
  endtask

  // clk_link stops or restarts 2 ns after a rising clk_ring edge, so its last or first rising edge comes within one
  // clk_link period after that, well before the next clk_ring edge (edge 1)
  localparam real CLOCK_STEP_NS = 2.0;

  task automatic step_link_clock(input logic stop);
    @(posedge clk_ring);
    #(CLOCK_STEP_NS);
    clk_link_stop = stop;
  endtask

  // LINK_CLK around two stops and restarts of clk_link, each read timed by the clk_ring edge at which its W2 word
  // reaches the node, so that it returns active as it was after the edge before: 1 after edge 6 and 0 after edge 7
  // of a stop, 0 after edge 2 and 1 after edge 3 of a restart; then with clk_link at 2 to 15 times clk_ring
  // (specification, Top units)
  task automatic test_link_clock();
    real period_saved;
    step_link_clock(1'b1);
    repeat (4) @(posedge clk_ring);
    ring_expect(0, LINK_CLK, 16'd1, "LINK_CLK read at clk_ring edge 7 after clk_link stopped");
    ring_expect(0, LINK_CLK, 16'd0, "LINK_CLK with clk_link stopped");
    step_link_clock(1'b0);
    ring_expect(0, LINK_CLK, 16'd0, "LINK_CLK read at clk_ring edge 3 after clk_link restarted");
    ring_expect(0, LINK_CLK, 16'd1, "LINK_CLK after clk_link restarted");
    step_link_clock(1'b1);
    repeat (5) @(posedge clk_ring);
    ring_expect(0, LINK_CLK, 16'd0, "LINK_CLK read at clk_ring edge 8 after clk_link stopped");
    step_link_clock(1'b0);
    @(posedge clk_ring);
    ring_expect(0, LINK_CLK, 16'd1, "LINK_CLK read at clk_ring edge 4 after clk_link restarted");
    // with 2 to 15 clk_link cycles in a clk_ring cycle the count moves by as many between samples, never a whole
    // 16-count turn, so LINK_CLK stays 1; a count that came back after fewer than 16 edges would read as stopped at
    // some ratio (specification, Top units). The whole turn at 16 is the clock monitor's unit bench's: at this
    // bench's 1 ps resolution 0.625 ns is not exact, and the count slips by one every few dozen samples
    period_saved = period_ns;
    for (int ratio = 2; ratio < 16; ratio++) begin
      period_ns = RING_PERIOD_NS / ratio;
      repeat (8) @(posedge clk_ring);
      for (int k = 0; k < 2; k++)
        ring_expect(0, LINK_CLK, 16'd1, $sformatf("LINK_CLK read %0d with clk_link at %0.4f ns, %0d times clk_ring", k,
                                                   period_ns, ratio));
    end
    period_ns = period_saved;
    repeat (8) @(posedge clk_ring);
  endtask

  // rst_n mid-traffic and with clk_link stopped; the log and every port start clean
  // the peers go down this many cycles after the reset, while LOST_STARTS of the block's STARTs fail on their way
  localparam int PEER_LINKDOWN_CYCLES = 100;
  localparam int LOST_STARTS = 300;

  task automatic test_reset();
    logic [15:0] words [5];
    int heard_start;
    peer_rst[1] = 1'b1;
    cycles(40);
    peer_rst[1] = 1'b0;
    stream(1'b1);
    cycles(400);
    ring_expect(0, LOG_COUNT, 16'd1, "LOG_COUNT before reset");
    // the peers lose the block's first STARTs after the reset and go down on their own, so the block hears a START
    // with heard = 0 from a peer that cannot hear it yet (specification, Link start)
    heard_start = heard_checks;
    for (int c = 0; c < NUM_CH; c++) begin
      peer_ctl[c].linkdown_cycles = 16'(PEER_LINKDOWN_CYCLES);
      flip(c, 1'b0, MATCH_START, bond_bit(140, 0), LOST_STARTS, 0);
    end
    for (int c = 0; c < NUM_CH; c++)
      fab_ctl[c].rx_mode = 2'd3;
    cycles(12);
    #(period_ns * 0.3);
    check(fab_tx_ready == '1 && fab_rx_valid == '1, "precondition: every fab_tx_ready and fab_rx_valid high");
    rst_n = 1'b0;
    #0.01;
    check(fab_tx_ready == '0 && fab_rx_valid == '0,
          $sformatf("10 ps after rst_n fell fab_tx_ready %b fab_rx_valid %b", fab_tx_ready, fab_rx_valid));
    for (int c = 0; c < NUM_CH; c++)
      fab_ctl[c].rx_mode = 2'd0;
    #(RESET_NS);
    release_and_read(0, LOG_COUNT, 16'd0, "LOG_COUNT in the first ring cycle after reset");
    read_entry(0, words);
    check(words[0] == 16'd0 && words[2] == 16'd0, $sformatf("log entry 0 after reset: %04h %04h", words[0], words[2]));
    wait_run(3000);
    check(heard_checks > heard_start + NUM_CH * LOST_STARTS / 4,
          $sformatf("only %0d STARTs of the block were checked for heard = 1 after the peers went down",
                    heard_checks - heard_start));
    for (int c = 0; c < NUM_CH; c++)
      peer_ctl[c].linkdown_cycles = 16'd4096;
    cycles(300);
    test_link_clock();
    cycles(100);

    for (int c = 0; c < NUM_CH; c++)
      fab_ctl[c].rx_mode = 2'd3;
    cycles(12);
    clk_link_stop = 1'b1;
    #(period_ns * 2.0);
    rst_n = 1'b0;
    #0.01;
    check(fab_tx_ready == '0 && fab_rx_valid == '0,
          $sformatf("clk_link stopped: after rst_n fell fab_tx_ready %b fab_rx_valid %b", fab_tx_ready, fab_rx_valid));
    for (int c = 0; c < NUM_CH; c++)
      fab_ctl[c].rx_mode = 2'd0;
    #(RESET_NS);
    release_and_read(2, NAK_INTERVAL, 16'd48, "channel 1 NAK_INTERVAL in the first ring cycle after reset");
    wait_run(3000);
    ring_expect(0, LINK_CLK, 16'd1, "LINK_CLK after clk_link restarted through reset");
    cycles(300);
    drain(3000);
  endtask

  // the errors run's flips into one channel, the bonds they charge and the channel's ERR_THRESHOLD: one bond
  // and two bonds are charged, eight bonds, three bonds and a CRC bit are not (specification, Bond monitor)
  task automatic error_pattern(input int c, output logic [303:0] mask, output int bonds [2], output int charged,
                               output int threshold);
    mask = '0;
    bonds = '{0, 0};
    charged = 0;
    threshold = 16;
    case (c % 6)
      0, 2: begin
        mask = bond_bit(10 + 17 * c, 0);
        bonds[0] = 10 + 17 * c;
        charged = 1;
        threshold = 3;
      end
      1: mask[2 * 76 +: 16] = 16'hFFFF;
      3: begin
        mask = bond_bit(3, 0) | bond_bit(22, 1) | bond_bit(41, 0);
        bonds[0] = 3;
      end
      4: begin
        mask = bond_bit(78, 1) | bond_bit(100, 0);
        bonds = '{78, 100};
        charged = 2;
        threshold = 0;
      end
      default: begin
        mask = bond_bit(145, 0);
        bonds[0] = 145;
      end
    endcase
    if (c % 6 == 1)
      bonds[0] = 76;
  endtask

  // single-bit and burst errors on every channel: bond counters, threshold events and status counters
  task automatic test_errors();
    logic [303:0] burst;
    logic [303:0] mask;
    logic [15:0] words [5];
    logic [15:0] value;
    int bonds [2];
    int charged;
    int threshold;
    int checks;
    int slot;
    int found;
    int events;
    int crc_base [NUM_CH];
    int nak_base [NUM_CH];
    int uncharged_base [NUM_CH];
    burst = '0;
    burst[2 * 76 +: 16] = 16'hFFFF;
    ring_write(0, REPAIR_CTRL, 16'd0);
    for (int c = 0; c < NUM_CH; c++) begin
      error_pattern(c, mask, bonds, charged, threshold);
      if (threshold != 16)
        ring_write(c + 1, ERR_THRESHOLD, 16'(threshold));
      ring_write(c + 1, CNT_CLEAR, 16'hFFFF);
    end
    // nothing fails between the clears and the flips, so the counters start from the monitors' counts here
    for (int c = 0; c < NUM_CH; c++) begin
      crc_base[c] = int'(env[c].dut_crc_bad_in);
      nak_base[c] = int'(env[c].dut_naks);
      uncharged_base[c] = int'(env[c].uncharged);
    end
    stream(1'b1);
    cycles(100);
    for (int c = 0; c < NUM_CH; c++) begin
      error_pattern(c, mask, bonds, charged, threshold);
      flip(c, 1'b1, MATCH_DATA_NEW, mask, 3, 200);
      flip(c, 1'b0, MATCH_DATA_NEW, c % 2 ? bond_bit(12 + 17 * c, 0) : burst, 3, 200);
    end
    cycles(900);
    drain(3000);
    checks = 0;
    events = 0;
    for (int c = 0; c < NUM_CH; c++) begin
      checks += env[c].nak_checks;
      error_pattern(c, mask, bonds, charged, threshold);
      for (int b = 0; b < charged; b++) begin
        ring_expect(c + 1, BOND_ERR0 + 16'(bonds[b]), 16'd3, $sformatf("channel %0d BOND_ERR%0d", c, bonds[b]));
        check(env[c].charged[bonds[b]], $sformatf("channel %0d: the monitor never charged bond %0d", c, bonds[b]));
      end
      if (charged == 0) begin
        ring_expect(c + 1, BOND_ERR0 + 16'(bonds[0]), 16'd0, $sformatf("channel %0d BOND_ERR%0d", c, bonds[0]));
        check(int'(env[c].uncharged) - uncharged_base[c] == 3,
              $sformatf("channel %0d: the monitor left %0d comparisons uncharged, expected 3", c,
                        int'(env[c].uncharged) - uncharged_base[c]));
      end
      ring_expect(c + 1, CNT_UNCHARGED, 16'(int'(env[c].uncharged) - uncharged_base[c]),
                  $sformatf("channel %0d CNT_UNCHARGED", c));
      ring_expect(c + 1, CNT_CRC_ERR, 16'(int'(env[c].dut_crc_bad_in) - crc_base[c]),
                  $sformatf("channel %0d CNT_CRC_ERR", c));
      ring_expect(c + 1, CNT_NAK, 16'(int'(env[c].dut_naks) - nak_base[c]), $sformatf("channel %0d CNT_NAK", c));
      ring_read(c + 1, CNT_REPLAY, value);
      check(value >= 16'd3, $sformatf("channel %0d CNT_REPLAY reads %0d after three NAKs of the peer", c, value));
      // the counter steps to exactly ERR_THRESHOLD once; ERR_THRESHOLD = 0 raises nothing
      slot = find_channel_event(EVENT_THRESHOLD, c, 0);
      if (charged > 0 && threshold == 3) begin
        events++;
        check(slot >= 0 && event_w1[slot] == {4'(EVENT_THRESHOLD), 4'd0, 8'(bonds[0])} && event_w2[slot] == 16'd3,
              $sformatf("channel %0d BOND_THRESHOLD: slot %0d %04h %04h, expected bond %0d with 3", c, slot,
                        event_w1[slot], event_w2[slot], bonds[0]));
        find_entry(EVENT_THRESHOLD, c, 8, found, words);
        check(found >= 0 && int'(words[0][6:4]) == bonds[0] / 19 && words[1] == 16'(bonds[0]) && words[2] == 16'd3,
              $sformatf("channel %0d BOND_THRESHOLD logged as %04h %04h %04h, expected group %0d bond %0d count 3", c,
                        words[0], words[1], words[2], bonds[0] / 19, bonds[0]));
      end else begin
        check(slot < 0, $sformatf("channel %0d raised BOND_THRESHOLD %04h %04h with ERR_THRESHOLD %0d", c,
                                  event_w1[slot], event_w2[slot], threshold));
      end
    end
    check(event_count == events, $sformatf("%0d events on ring_out, expected %0d BOND_THRESHOLD", event_count, events));
    ring_expect(0, LOG_COUNT, 16'(events), "LOG_COUNT after the threshold events");
    check(checks >= (20 * NUM_CH + 7) / 8, $sformatf("only %0d NAK-to-replay checks ran, expected %0d or more", checks,
                                                     (20 * NUM_CH + 7) / 8));
    ring_write(1, CNT_CLEAR, 16'd0);
    ring_expect(1, BOND_ERR0 + 16'd10, 16'd0, "channel 0 BOND_ERR10 after CNT_CLEAR");
    ring_expect(1, CNT_CRC_ERR, 16'd0, "channel 0 CNT_CRC_ERR after CNT_CLEAR");
    ring_expect(1, CNT_NAK, 16'd0, "channel 0 CNT_NAK after CNT_CLEAR");

    // the store keeps the first failed copy of the awaited flit: its replay fails on bond 6 and is compared with
    // nothing, the good copy after it charges bond 5
    stream(1'b1);
    cycles(50);
    slot = int'(peer[0].flips_tx);
    flip(0, 1'b1, MATCH_DATA_NEW, bond_bit(5, 0), 1, 0);
    while (int'(peer[0].flips_tx) == slot)
      cycles(1);
    flip(0, 1'b1, MATCH_DATA_REPLAY, bond_bit(6, 1), 1, 0);
    cycles(300);
    drain(2000);
    check(int'(peer[0].flips_tx) == slot + 2, $sformatf("channel 0: %0d flips of a new flit and its replay, expected 2",
                                                        int'(peer[0].flips_tx) - slot));
    ring_expect(1, BOND_ERR0 + 16'd5, 16'd1, "channel 0 BOND_ERR5 after a failed flit and its failed replay");
    ring_expect(1, BOND_ERR0 + 16'd6, 16'd0, "channel 0 BOND_ERR6 after a failed flit and its failed replay");
    check(env[0].charged[5] && !env[0].charged[6], $sformatf("channel 0: the monitor charged bonds 5 and 6: %0d %0d",
                                                             env[0].charged[5], env[0].charged[6]));
  endtask

  task automatic test_stalls();
    stream(1'b1);
    for (int c = 0; c < NUM_CH; c++) begin
      fab_ctl[c].rx_mode = c % 2 ? 2'd2 : 2'd1;
      fab_ctl[c].tx_gaps = 1'b1;
      peer_ctl[c].sink_mode = c % 3 == 0 ? 2'd1 : 2'd0;
    end
    cycles(1500);
    for (int c = 0; c < NUM_CH; c++) begin
      fab_ctl[c].rx_mode = 2'd0;
      peer_ctl[c].sink_mode = 2'd0;
    end
    drain(3000);
  endtask

  // the late acknowledgement on every channel at once: with REPLAY_TIMEOUT at 40 and the peer's acknowledgements
  // held, the timer replays from U every 41 cycles (a replay of some 40 flits outlasts the period), until the given
  // number of flits were replayed and the acknowledgement arrives in the middle of a replay. No flit fails, so the
  // timer causes every rewind, at least the given number of times. Returns, per channel, the flits replayed, those
  // of them that U had passed on phy_rx_lane when they left, and the channel environment's count of those, which
  // leaves out the flits read before the acknowledgement came
  localparam int LATE_TIMEOUT = 40;
  localparam int LATE_REPLAYS = 10;

  task automatic late_ack(input logic skip, input logic revision_b, input int replays, input int timeouts,
                          output int replayed [NUM_CH],
                          output int resent [NUM_CH], output int env_resent [NUM_CH]);
    logic waiting;
    int replayed_start [NUM_CH];
    int resent_start [NUM_CH];
    int env_start [NUM_CH];
    rewind_check(1'b1);
    // every channel starts in the same cycle and gets its acknowledgement after as many replayed flits
    for (int c = 0; c < NUM_CH; c++) begin
      fab_ctl[c].skip_allowed = revision_b && skip;
      peer_ctl[c].ack_hold = 1'b1;
      fab_ctl[c].tx_enable = 1'b1;
      replayed_start[c] = int'(env[c].dut_replayed);
      resent_start[c] = acked_resent[c];
      env_start[c] = int'(env[c].resent_acked);
    end
    waiting = 1'b1;
    while (waiting) begin
      cycles(1);
      waiting = 1'b0;
      for (int c = 0; c < NUM_CH; c++) begin
        if (int'(env[c].dut_replayed) >= replayed_start[c] + replays)
          peer_ctl[c].ack_hold = 1'b0;
        if (peer_ctl[c].ack_hold)
          waiting = 1'b1;
      end
    end
    cycles(200);
    rewind_check(1'b0);
    for (int c = 0; c < NUM_CH; c++) begin
      replayed[c] = int'(env[c].dut_replayed) - replayed_start[c];
      resent[c] = acked_resent[c] - resent_start[c];
      env_resent[c] = int'(env[c].resent_acked) - env_start[c];
      check(phase_rewinds[c][RW_TIMEOUT] >= timeouts && phase_rewinds[c][RW_NAK] == 0 &&
            phase_rewinds[c][RW_TRAINING] == 0 && phase_rewinds[c][RW_BAD] == 0,
            $sformatf("channel %0d with acknowledgements held and REPLAY_TIMEOUT %0d went back %0d times on timeouts, %0d for a NAK, %0d after a training and %0d without a cause; expected %0d or more timeouts alone",
                      c, LATE_TIMEOUT, phase_rewinds[c][RW_TIMEOUT], phase_rewinds[c][RW_NAK],
                      phase_rewinds[c][RW_TRAINING], phase_rewinds[c][RW_BAD], timeouts));
    end
    drain(2000);
  endtask

  // flits failed on their way to each peer after the late acknowledgements, each far enough after the one before that
  // its NAK and replay are over
  localparam int REWIND_NAKS = 4;
  localparam int REWIND_GAP = 60;

  // Acknowledged flits sent again: the late acknowledgement first with ack_skip_en = 0, held until the second timer
  // replay is ten flits in, so that two timer rewinds show their spacing; then with ack_skip_en set, ten flits into
  // the first. With the bit clear, and in revision A always, R advances by one per replayed flit, so the replay goes
  // on through flits that the acknowledgement covered. With it set, revision B moves R to the acknowledgement, and
  // only flits read before the acknowledgement reached the transmitter leave again: one a cycle at most, over
  // ACK_RACE_CYCLES, since an acknowledgement moves R as fast as a NAK does (specification, Go-back-N: transmitter;
  // Pipeline and latency). So revision B must send fewer acknowledged flits again with the bit set than without it,
  // and ACK_RACE_CYCLES at most. The peer's fabric, and fab_rx, get no payload twice in any phase (finish_run).
  task automatic test_ackskip();
    logic [15:0] value;
    logic revision_b;
    int replayed [NUM_CH];
    int resent [NUM_CH];
    int env_resent [NUM_CH];
    int resent_clear [NUM_CH];
    ring_write(1, RING_CTRL, 16'd1);
    ring_read(1, RING_CTRL, value);
    revision_b = value[0];
    $display("RING_CTRL of channel 0 reads %0d after writing 1: revision %s", value, revision_b ? "B" : "A");
    ring_write(1, RING_CTRL, 16'd0);
    for (int c = 0; c < NUM_CH; c++) begin
      // the lower value holds from before the write
      replay_timeout[c] = LATE_TIMEOUT;
      ring_write(c + 1, REPLAY_TIMEOUT, 16'(LATE_TIMEOUT));
    end
    late_ack(1'b0, revision_b, LATE_TIMEOUT + 1 + LATE_REPLAYS, 2, replayed, resent_clear, env_resent);
    for (int c = 0; c < NUM_CH; c++) begin
      $display("channel %0d, ack_skip_en 0: %0d replayed flits, %0d of them sent after U passed them", c,
               replayed[c], resent_clear[c]);
      check(resent_clear[c] > 0, $sformatf("channel %0d with ack_skip_en = 0 sent no acknowledged flit again", c));
    end
    for (int c = 0; c < NUM_CH; c++)
      ring_write(c + 1, RING_CTRL, 16'd1);
    late_ack(1'b1, revision_b, LATE_REPLAYS, 1, replayed, resent, env_resent);
    for (int c = 0; c < NUM_CH; c++) begin
      $display("channel %0d: %0d replayed flits, %0d of them acknowledged before", c, replayed[c], env_resent[c]);
      $display("channel %0d, ack_skip_en 1: %0d replayed flits, %0d of them sent after U passed them", c,
               replayed[c], resent[c]);
      if (revision_b) begin
        check(env_resent[c] == 0, $sformatf("channel %0d revision B resent %0d acknowledged flits", c, env_resent[c]));
        check(resent[c] < resent_clear[c] && resent[c] <= ACK_RACE_CYCLES,
              $sformatf("channel %0d revision B sent %0d acknowledged flits again with ack_skip_en = 1 and %0d with 0, expected fewer and %0d at most",
                        c, resent[c], resent_clear[c], ACK_RACE_CYCLES));
      end else begin
        check(env_resent[c] > 0, $sformatf("channel %0d revision A resent no acknowledged flit", c));
      end
      ring_write(c + 1, REPLAY_TIMEOUT, 16'd256);
    end
    drain(2000);
    for (int c = 0; c < NUM_CH; c++)
      replay_timeout[c] = 256;
    // NAKs of the peer with ack_skip_en still set, on a link that is otherwise clean and acknowledges every flit
    // within the timeout: each NAK rewinds the transmitter once, and its replay runs forward
    rewind_check(1'b1);
    stream(1'b1);
    cycles(50);
    for (int c = 0; c < NUM_CH; c++)
      flip(c, 1'b0, MATCH_DATA_NEW, bond_bit(60 + 7 * c, 0), REWIND_NAKS, REWIND_GAP);
    cycles(REWIND_NAKS * REWIND_GAP + 100);
    drain(2000);
    rewind_check(1'b0);
    for (int c = 0; c < NUM_CH; c++) begin
      check(phase_rewinds[c][RW_NAK] >= REWIND_NAKS && phase_rewinds[c][RW_TIMEOUT] == 0 &&
            phase_rewinds[c][RW_TRAINING] == 0 && phase_rewinds[c][RW_BAD] == 0,
            $sformatf("channel %0d went back %0d times for a NAK and %0d times without one; %0d flits failed",
                      c, phase_rewinds[c][RW_NAK], phase_rewinds[c][RW_TIMEOUT] + phase_rewinds[c][RW_TRAINING] +
                      phase_rewinds[c][RW_BAD], REWIND_NAKS));
      ring_write(c + 1, RING_CTRL, 16'd0);
      fab_ctl[c].skip_allowed = 1'b0;
    end
  endtask

  task automatic test_peer_reset();
    logic [15:0] words [5];
    logic [15:0] value;
    int slot;
    int found;
    stream(1'b1);
    cycles(500);
    peer_rst[PEER_RESET_CH] = 1'b1;
    cycles(50);
    peer_rst[PEER_RESET_CH] = 1'b0;
    wait_channel_event(EVENT_RESTART, PEER_RESET_CH, 0, 300, slot);
    wait_run(3000);
    cycles(300);
    drain(3000);
    ring_read(PEER_RESET_CH + 1, CNT_DROPPED, value);
    check(value == 16'(env[PEER_RESET_CH].expect_dropped),
          $sformatf("channel %0d CNT_DROPPED reads %0d, %0d flits were unacknowledged", PEER_RESET_CH, value,
                    env[PEER_RESET_CH].expect_dropped));
    check(env[PEER_RESET_CH].expect_dropped > 0, "the peer reset found no unacknowledged flits: the run tests nothing");
    find_entry(EVENT_RESTART, PEER_RESET_CH, 4, found, words);
    check(found >= 0 && words[2] == value, $sformatf("LINK_RESTART of channel %0d logged with %0d flits", PEER_RESET_CH,
                                                     words[2]));
    if (slot >= 0)
      check(find_channel_event(EVENT_RESTART, PEER_RESET_CH, slot + 1) < 0,
            $sformatf("channel %0d: a second LINK_RESTART after the restart settled", PEER_RESET_CH));
    check(env[PEER_RESET_CH].dut_restarts == 1, $sformatf("channel %0d entered START %0d times for one peer reset",
                                                          PEER_RESET_CH, env[PEER_RESET_CH].dut_restarts));
    for (int c = 0; c < NUM_CH; c++) begin
      if (c != PEER_RESET_CH) begin
        ring_expect(c + 1, CNT_DROPPED, 16'd0, $sformatf("channel %0d CNT_DROPPED", c));
        check(find_channel_event(EVENT_RESTART, c, 0) < 0, $sformatf("channel %0d raised LINK_RESTART", c));
      end
    end
    mixed_failure();
    spare_everywhere(1'b1);
    ring_expect(0, SPARE_USED, 16'((1 << NUM_CH) - 1), "SPARE_USED after every group's spare was taken");
    spare_everywhere(1'b0);
    for (int g = 0; g < 8; g += 7) begin
      ring_expect(NUM_CH, RX_MAP0 + 16'(g), 16'd0,
                  $sformatf("channel %0d RX_MAP%0d after every spare was taken", LAST_CH, g));
      ring_expect(NUM_CH, TX_MAP0 + 16'(g), 16'd0,
                  $sformatf("channel %0d TX_MAP%0d after every spare was taken", LAST_CH, g));
    end
    drain(3000);
    for (int c = 0; c < NUM_CH; c++)
      check(env[c].corrupted == 0, $sformatf("channel %0d delivered %0d corrupted payloads", c, env[c].corrupted));
  endtask

  // three erroring bonds in group 1 and one in each other group of every channel: every attempt fails, however the
  // other groups could map, until the attempts run out and the link goes down (specification, Training and map
  // change)
  task automatic mixed_failure();
    logic [303:0] mask;
    int first;
    int failed;
    int found;
    mask = '0;
    for (int g = 0; g < 8; g++)
      mask |= bond_bit(19 * g, 0);
    mask |= bond_bit(20, 1) | bond_bit(21, 0);
    first = event_count;
    stream(1'b1);
    for (int c = 0; c < NUM_CH; c++)
      flip(c, 1'b1, MATCH_ANY, mask, 16'hFFFF, 0);
    for (int c = 0; c < NUM_CH; c++) begin
      wait_channel_event(EVENT_FAILED, c, first, 1500, failed);
      if (failed >= 0)
        check(event_w1[failed][11] == 1'b0 && int'(event_w1[failed][7:5]) == REASON_EXHAUSTED,
              $sformatf("channel %0d REPAIR_FAILED detail %03h after a mixed failure, expected reason %0d", c,
                        event_w1[failed][11:0], REASON_EXHAUSTED));
    end
    for (int c = 0; c < NUM_CH; c++)
      flip(c, 1'b1, MATCH_ANY, '0, 0, 0);
    wait_run(3000);
    expect_no_more_done(1'b0, first, '0);
    for (int c = 0; c < NUM_CH; c++) begin
      wait_channel_event(EVENT_RESTART, c, first, 300, found);
      if (found >= 0)
        check(event_w1[found][0],
              $sformatf("channel %0d LINK_RESTART %04h after a mixed failure, expected link down", c, event_w1[found]));
    end
    ring_expect(0, SPARE_USED, 16'd0, "SPARE_USED after every channel's link went down");
  endtask

  // bond 0 of every group fails in one direction of every channel at once: hard-fail trainings map all eight groups to
  // 0, so that every lane moves to the bond above it (specification, Lanes, groups and steering; Training and map
  // change)
  task automatic spare_everywhere(input logic to_dut);
    logic [303:0] mask;
    int first;
    mask = '0;
    for (int g = 0; g < 8; g++)
      mask |= bond_bit(19 * g, 0);
    first = event_count;
    stream(1'b1);
    for (int c = 0; c < NUM_CH; c++)
      flip(c, to_dut, MATCH_ANY, mask, 16'hFFFF, 0);
    for (int c = 0; c < NUM_CH; c++)
      expect_all_done(c, !to_dut, 0, first, 1500);
    wait_run(3000);
    cycles(300);
    for (int c = 0; c < NUM_CH; c++)
      flip(c, to_dut, MATCH_ANY, '0, 0, 0);
  endtask

  // the stuck bond of each channel's hard-fail training in the receive direction, and in the transmit direction:
  // the groups differ between channels, and the positions reach both ends of a group
  function automatic int stuck_rx_bond(input int c);
    case (c)
      1: return 19 * 0 + 7;
      2: return 19 * 5 + 7;
      3: return 19 * 1 + 17;
      4: return 19 * 4 + 7;
      5: return 19 * 7 + 0;
      default: return 19 * (c % 8) + 13;
    endcase
  endfunction

  // bond 36 carries flit bits 71:70, which IDLE, NAK and CTRL flits leave at 0: stuck at 0 it fails only the DATA
  // flits whose payload differs there, three in four, so one channel's training starts from a stuck-at-0 bond
  function automatic logic [1:0] stuck_rx_value(input int c);
    return c == 3 ? 2'b00 : 2'b11;
  endfunction

  // a second bad bond in the repaired group of channels 1 to 4, carrying a lane that control flits leave at 0, also
  // when every other group maps its bond 0
  localparam int CONFLICT_FIRST = 1;
  localparam int CONFLICT_LAST = 4;
  localparam logic [NUM_CH-1:0] CONFLICT_CHANNELS = NUM_CH'(6'b011110);

  function automatic int conflict_rx_bond(input int c);
    case (c)
      1: return 19 * 0 + 10;
      2: return 19 * 5 + 12;
      3: return 19 * 1 + 2;
      default: return 19 * 4 + 3;
    endcase
  endfunction

  function automatic int stuck_tx_bond(input int c);
    case (c)
      0: return 19 * 5 + 2;
      1: return 19 * 6 + 7;
      2: return 19 * 7 + 12;
      3: return 19 * 4 + 0;
      4: return 19 * 1 + 4;
      5: return 19 * 2 + 17;
      default: return 19 * ((c + 3) % 8) + 9;
    endcase
  endfunction

  // a training changes the map of one group, so each channel raises one REPAIR_DONE in that direction
  task automatic expect_one_done(input int c, input logic direction, input int bond, input int first,
                                 input int ring_cycles);
    int slot;
    int more;
    wait_channel_event(EVENT_DONE, c, first, ring_cycles, slot);
    while (slot >= 0 && event_w1[slot][11] != direction)
      wait_channel_event(EVENT_DONE, c, slot + 1, ring_cycles, slot);
    if (slot < 0)
      return;
    check(event_w1[slot][11:0] == {direction, 3'(bond / 19), 3'd0, 5'(bond % 19)},
          $sformatf("channel %0d REPAIR_DONE detail %03h, expected direction %0d group %0d map %0d", c,
                    event_w1[slot][11:0], direction, bond / 19, bond % 19));
  endtask

  // a training that maps every group: one REPAIR_DONE per group of a channel in that direction, each with its new map
  task automatic expect_all_done(input int c, input logic direction, input int map, input int first,
                                 input int ring_cycles);
    int waited;
    int seen [8];
    int count;
    waited = 0;
    count = 0;
    while (count < 8 && waited < ring_cycles) begin
      @(posedge clk_ring);
      waited++;
      count = 0;
      for (int i = first; i < event_count && i < EVENT_SLOTS; i++)
        if (int'(event_w0[i][7:0]) == NUM_CH - 1 - c && int'(event_w1[i][15:12]) == EVENT_DONE &&
            event_w1[i][11] == direction)
          count++;
    end
    seen = '{default: 0};
    for (int i = first; i < event_count && i < EVENT_SLOTS; i++)
      if (int'(event_w0[i][7:0]) == NUM_CH - 1 - c && int'(event_w1[i][15:12]) == EVENT_DONE &&
          event_w1[i][11] == direction) begin
        check(event_w1[i][7:0] == 8'(map),
              $sformatf("channel %0d REPAIR_DONE detail %03h, expected direction %0d map %0d", c, event_w1[i][11:0],
                        direction, map));
        seen[event_w1[i][10:8]]++;
      end
    for (int g = 0; g < 8; g++)
      check(seen[g] == 1,
            $sformatf("channel %0d raised %0d REPAIR_DONE of direction %0d, group %0d in %0d ring cycles, expected 1",
                      c, seen[g], direction, g, ring_cycles));
  endtask

  // once the links run again, no channel has raised a second REPAIR_DONE in that direction
  task automatic expect_no_more_done(input logic direction, input int first, input logic [NUM_CH-1:0] trained);
    int count;
    for (int c = 0; c < NUM_CH; c++) begin
      count = 0;
      for (int i = first; i < event_count && i < EVENT_SLOTS; i++)
        if (int'(event_w0[i][7:0]) == NUM_CH - 1 - c && int'(event_w1[i][15:12]) == EVENT_DONE &&
            event_w1[i][11] == direction)
          count++;
      check(count == int'(trained[c]), $sformatf("channel %0d raised %0d REPAIR_DONE of direction %0d, expected %0d",
                                                 c, count, direction, trained[c]));
    end
  endtask

  // a stuck bond into every channel: hard-fail trainings in both directions, logged, spares counted as used;
  // and two erroring bonds in one group that fail every attempt until the link goes down
  task automatic test_hardfail();
    logic [15:0] words [5];
    logic [15:0] value;
    logic [NUM_CH-1:0] repaired;
    int slot;
    int failed;
    int found;
    int first;
    int uncharged;
    logic [303:0] mask;
    stream(1'b1);
    cycles(100);
    repaired = '0;
    for (int c = 0; c < NUM_CH; c++) begin
      if (c != EXHAUST_CH) begin
        inject_tx[c].stuck_en = 1'b1;
        inject_tx[c].stuck_bond = 8'(stuck_rx_bond(c));
        inject_tx[c].stuck_value = stuck_rx_value(c);
        repaired[c] = 1'b1;
      end
    end
    flip(EXHAUST_CH, 1'b1, MATCH_ANY, bond_bit(19, 0) | bond_bit(20, 1), 16'hFFFF, 0);
    fork
      begin
        wait_channel_event(EVENT_FAILED, EXHAUST_CH, 0, 600, failed);
        flip(EXHAUST_CH, 1'b1, MATCH_ANY, '0, 0, 0);
      end
      for (int c = 0; c < NUM_CH; c++)
        if (c != EXHAUST_CH)
          expect_one_done(c, 1'b0, stuck_rx_bond(c), 0, 400);
    join
    wait_run(3000);
    expect_no_more_done(1'b0, 0, repaired);
    if (failed >= 0) begin
      check(event_w1[failed][11] == 1'b0 && int'(event_w1[failed][7:5]) == REASON_EXHAUSTED,
            $sformatf("channel %0d REPAIR_FAILED detail %03h, expected reason %0d", EXHAUST_CH, event_w1[failed][11:0],
                      REASON_EXHAUSTED));
      wait_channel_event(EVENT_RESTART, EXHAUST_CH, failed + 1, 300, found);
      if (found >= 0)
        check(event_w1[found][0], $sformatf("channel %0d LINK_RESTART %04h after the last attempt, expected a link down",
                                            EXHAUST_CH, event_w1[found]));
    end
    check(find_channel_event(EVENT_RETRAIN, EXHAUST_CH, 0) >= 0,
          $sformatf("channel %0d: no RETRAIN before its failed attempts", EXHAUST_CH));
    check(find_channel_event(EVENT_DONE, EXHAUST_CH, 0) < 0,
          $sformatf("channel %0d: REPAIR_DONE with two erroring bonds in group 1", EXHAUST_CH));
    ring_expect(EXHAUST_CH + 1, REPAIR_STATUS, 16'(STATUS_FAILED), $sformatf("channel %0d REPAIR_STATUS", EXHAUST_CH));
    ring_expect(EXHAUST_CH + 1, RX_MAP0 + 16'd1, 16'd18, $sformatf("channel %0d RX_MAP1 after the link down",
                                                                   EXHAUST_CH));
    ring_expect(5, RX_MAP0 + 16'(stuck_rx_bond(4) / 19), 16'(stuck_rx_bond(4) % 19),
                "channel 4 RX_MAP after its hard-fail training");
    ring_expect(5, REPAIR_STATUS, 16'(STATUS_DONE), "channel 4 REPAIR_STATUS after its hard-fail training");
    ring_expect(0, SPARE_USED, 16'(repaired), "SPARE_USED after the hard-fail trainings");
    find_entry(EVENT_RETRAIN, 4, 16, found, words);
    check(found >= 0, "no RETRAIN in the log for channel 4");
    find_entry(EVENT_FAILED, EXHAUST_CH, 32, found, words);
    check(found >= 0 && words[0][7:4] == 4'd0 && int'(words[1][7:5]) == REASON_EXHAUSTED,
          $sformatf("channel %0d REPAIR_FAILED logged as %04h %04h", EXHAUST_CH, words[0], words[1]));

    // flits charged on channel 4 under map 7 of group 4: bond 90 carries lane 13, and bond 83, now unused and
    // clean, is left out of the comparison (specification, Bond monitor)
    inject_tx[CHARGE_CH].stuck_en = 1'b0;
    cycles(50);
    ring_write(CHARGE_CH + 1, CNT_CLEAR, 16'd0);
    uncharged = int'(env[CHARGE_CH].uncharged);
    stream(1'b1);
    cycles(50);
    flip(CHARGE_CH, 1'b1, MATCH_DATA_NEW, bond_bit(CHARGE_BOND, 1), 3, 200);
    cycles(900);
    drain(2000);
    ring_expect(CHARGE_CH + 1, BOND_ERR0 + 16'(CHARGE_BOND), 16'd3,
                $sformatf("channel %0d BOND_ERR%0d after three failed flits under map 7", CHARGE_CH, CHARGE_BOND));
    ring_expect(CHARGE_CH + 1, BOND_ERR0 + 16'(stuck_rx_bond(CHARGE_CH)), 16'd0,
                $sformatf("channel %0d BOND_ERR%0d, the unused bond of group 4", CHARGE_CH, stuck_rx_bond(CHARGE_CH)));
    ring_expect(CHARGE_CH + 1, CNT_UNCHARGED, 16'(int'(env[CHARGE_CH].uncharged) - uncharged),
                $sformatf("channel %0d CNT_UNCHARGED after three failed flits under map 7", CHARGE_CH));
    check(env[CHARGE_CH].charged[CHARGE_BOND], $sformatf("channel %0d: the monitor never charged bond %0d under map 7",
                                                         CHARGE_CH, CHARGE_BOND));

    // the repaired group of channels 1 to 4 fails again at another bond, stuck at 0 where control flits carry zeros,
    // and bond 0 of every other group fails: the repaired group cannot take a second spare, so every attempt fails
    // however the other groups could map, until the attempts run out and the link goes down (specification, Training
    // and map change)
    first = event_count;
    stream(1'b1);
    for (int c = CONFLICT_FIRST; c <= CONFLICT_LAST; c++) begin
      inject_tx[c].stuck_bond = 8'(conflict_rx_bond(c));
      inject_tx[c].stuck_value = 2'b00;
      inject_tx[c].stuck_en = 1'b1;
      mask = '0;
      for (int g = 0; g < 8; g++)
        if (g != stuck_rx_bond(c) / 19)
          mask |= bond_bit(19 * g, 0);
      flip(c, 1'b1, MATCH_ANY, mask, 16'hFFFF, 0);
    end
    for (int c = CONFLICT_FIRST; c <= CONFLICT_LAST; c++) begin
      wait_channel_event(EVENT_FAILED, c, first, 1500, failed);
      if (failed >= 0)
        check(event_w1[failed][11] == 1'b0 && int'(event_w1[failed][7:5]) == REASON_EXHAUSTED,
              $sformatf("channel %0d REPAIR_FAILED detail %03h, a second bad bond in group %0d, expected reason %0d",
                        c, event_w1[failed][11:0], stuck_rx_bond(c) / 19, REASON_EXHAUSTED));
    end
    for (int c = CONFLICT_FIRST; c <= CONFLICT_LAST; c++) begin
      inject_tx[c].stuck_en = 1'b0;
      flip(c, 1'b1, MATCH_ANY, '0, 0, 0);
    end
    for (int c = CONFLICT_FIRST; c <= CONFLICT_LAST; c++) begin
      wait_channel_event(EVENT_RESTART, c, first, 300, found);
      if (found >= 0)
        check(event_w1[found][0],
              $sformatf("channel %0d LINK_RESTART %04h after the attempts, expected link down", c, event_w1[found]));
    end
    wait_run(3000);
    expect_no_more_done(1'b0, first, '0);
    ring_expect(0, SPARE_USED, 16'(repaired & ~CONFLICT_CHANNELS), "SPARE_USED after the links went down");

    // a bond inverted out of every channel, so that every flit fails: the peer trains, and every generator of the
    // base die sends PRBS
    first = event_count;
    for (int c = 0; c < NUM_CH; c++)
      flip(c, 1'b0, MATCH_ANY, bond_bit(stuck_tx_bond(c), 0) | bond_bit(stuck_tx_bond(c), 1), 16'hFFFF, 0);
    for (int c = 0; c < NUM_CH; c++)
      expect_one_done(c, 1'b1, stuck_tx_bond(c), first, 1000);
    wait_run(3000);
    expect_no_more_done(1'b1, first, '1);
    // the stuck bond of each repaired channel is now its group's unused bond, and its PRBS errors count
    for (int c = 0; c < NUM_CH; c++) begin
      if (repaired[c]) begin
        found = -1;
        for (int i = 0; i < event_count && i < EVENT_SLOTS && found < 0; i++)
          if (int'(event_w0[i][7:0]) == NUM_CH - 1 - c && event_w1[i] == {4'(EVENT_THRESHOLD), 4'd1,
                                                                          8'(stuck_rx_bond(c))})
            found = i;
        check(found >= 0 && event_w2[found] >= 16'd16,
              $sformatf("channel %0d: no BOND_THRESHOLD of bond %0d with the unused flag after its repair", c,
                        stuck_rx_bond(c)));
      end
    end
    ring_expect(1, TX_MAP0 + 16'(stuck_tx_bond(0) / 19), 16'(stuck_tx_bond(0) % 19),
                "channel 0 TX_MAP after the peer's hard-fail training");
    cycles(300);
    drain(3000);
    for (int c = 0; c < NUM_CH; c++) begin
      inject_tx[c].stuck_en = 1'b0;
      flip(c, 1'b0, MATCH_ANY, '0, 0, 0);
    end
    ring_read(EXHAUST_CH + 1, CNT_DROPPED, value);
    check(value == 16'(env[EXHAUST_CH].expect_dropped),
          $sformatf("channel %0d CNT_DROPPED reads %0d, %0d flits were unacknowledged at the link down", EXHAUST_CH,
                    value, env[EXHAUST_CH].expect_dropped));

  endtask

  // A TRAIN_REQ of the other end that meets the last attempt of an end with LINK_CTRL.link_role = 1 (specification,
  // Training and map change): the end abandons its own attempt and follows the other end's training, as TRAIN_S,
  // whenever it judges that TRAIN_REQ while its training runs, up to and including the cycle in which the attempt
  // would fail. Only a TRAIN_REQ that comes after that cycle finds the link gone down, since after TRAIN_ATTEMPTS
  // failed attempts the end takes the link down (Link start). The specification does not order an abandon and a
  // failure in one cycle; the bench holds the end to the abandon there, as it holds it before that cycle, because an
  // abandoned attempt is not a failed one.
  //
  // The monitor reads the pins at the rising clk_link edge, as the rewind monitor does: the block's TRAIN_REQ flits on phy_tx_lane, through
  // the maps that the peer restores with, and the peer's on phy_rx_lane, through the maps that it steers with. An
  // attempt's first TRAIN_REQ shows on phy_tx_lane at the same distance from the attempt's start as the give-up's
  // START from its end, so the last attempt's START is due one attempt length after that attempt's first TRAIN_REQ,
  // with the length taken from the attempts before it. A TRAIN_REQ on phy_rx_lane is judged in the cycle whose
  // state shows RX_USE_DELAY cycles later, so it is judged at the latest in the failing cycle when it reaches
  // phy_rx_lane RX_USE_DELAY cycles or more before that START is due.
  localparam int CROSS_ATTEMPTS = 4;
  logic         cross_on [NUM_CH];
  int           cross_attempts [NUM_CH];
  logic [7:0]   cross_attempt [NUM_CH];
  int           cross_first [NUM_CH][CROSS_ATTEMPTS];
  int           cross_req_in [NUM_CH];
  int           cross_start [NUM_CH];
  int           cross_cycle;

  initial begin
    cross_cycle = 0;
    for (int c = 0; c < NUM_CH; c++)
      cross_on[c] = 1'b0;
  end

  task automatic cross_arm(input int c);
    cross_attempts[c] = 0;
    cross_attempt[c] = '0;
    cross_req_in[c] = -1;
    cross_start[c] = -1;
    cross_on[c] = 1'b1;
  endtask

  // a flit on the pins through the given maps, else through maps of 18
  function automatic logic [287:0] pins_flit(input logic [303:0] bonds, input logic [39:0] maps);
    logic [287:0] flit;
    flit = restore(bonds, maps);
    if (!crc_good(flit))
      flit = restore(bonds, DEFAULT_MAPS);
    return flit;
  endfunction

  function automatic logic is_train_req(input logic [287:0] flit);
    return crc_good(flit) && flit[257:256] == KIND_CTRL && flit[255:248] == OP_TRAIN_REQ;
  endfunction

  always @(posedge clk_link) begin
    logic [287:0] tx;
    logic [287:0] rx;
    cross_cycle++;
    for (int c = 0; c < NUM_CH; c++) begin
      if (!cross_on[c] || !rst_n)
        continue;
      tx = pins_flit(phy_tx_lane[304 * c +: 304], peer[c].rx_map);
      rx = pins_flit(phy_rx_lane[304 * c +: 304], peer[c].tx_map);
      if (is_train_req(tx) && (cross_attempts[c] == 0 || tx[239:232] != cross_attempt[c]) && cross_start[c] < 0) begin
        if (cross_attempts[c] < CROSS_ATTEMPTS)
          cross_first[c][cross_attempts[c]] = cross_cycle;
        cross_attempts[c]++;
        cross_attempt[c] = tx[239:232];
      end
      if (is_start(tx) && !tx[240 + FLAG_REPLY] && cross_start[c] < 0)
        cross_start[c] = cross_cycle;
      if (is_train_req(rx) && cross_attempts[c] >= CROSS_ATTEMPTS && cross_req_in[c] < 0)
        cross_req_in[c] = cross_cycle;
    end
  end

  // the sweep: in each of CROSS_ROUNDS rounds every channel's block requests a repair, three bonds of group
  // CROSS_FAIL_GROUP fail in every PRBS cycle toward the block, so that every attempt fails in its choice (more than
  // two bonds of a group show errors), and every channel's peer starts its own training at the round's offset from
  // the end of the block's last attempt, CROSS_FIRST_OFFSET + round cycles at its own receive side. Its TRAIN_REQ
  // reaches phy_rx_lane about five cycles later (two cycles of PHY each way and the peer's own cycle), so the
  // offsets reach three cycles to either side of the failing cycle, in every channel, since a fault may sit in any
  // one channel; a round takes some 5,000 clk_link cycles, most of them in the six REPAIR_REQ writes
  localparam int CROSS_ROUNDS = 7;
  localparam int CROSS_FIRST_OFFSET = -15;
  localparam int CROSS_FAIL_GROUP = 6;
  localparam int CROSS_REQ_GROUP = 2;
  localparam int CROSS_REQ_BOND = 5;
  // four attempts of a TRAIN_WINDOW of 128 take some 650 clk_link cycles (about 60 clk_ring cycles), the peer's
  // training about 250 more
  localparam int CROSS_EVENT_RING_CYCLES = 300;

  task automatic test_abandon_edge();
    logic [303:0] mask;
    logic [15:0] value;
    int restarts [NUM_CH];
    int dropped [NUM_CH];
    int first;
    int failed;
    int slot;
    int length;
    int due;
    logic follow;
    string outcome;
    int followed;
    int gave_up;
    int exact [NUM_CH];
    mask = '0;
    for (int b = 1; b <= 3; b++)
      mask |= bond_bit(19 * CROSS_FAIL_GROUP + b, 0);
    followed = 0;
    gave_up = 0;
    stream(1'b1);
    for (int c = 0; c < NUM_CH; c++) begin
      exact[c] = 0;
      ring_write(c + 1, LINK_CTRL, 16'd1);
      peer_ctl[c].role_base = 1'b1;
      peer_ctl[c].cross_attempt = 3'(CROSS_ATTEMPTS);
    end
    for (int round = 0; round < CROSS_ROUNDS; round++) begin
      wait_run(3000);
      cycles(100);
      first = event_count;
      for (int c = 0; c < NUM_CH; c++) begin
        restarts[c] = int'(env[c].dut_restarts);
        dropped[c] = int'(env[c].expect_dropped);
        peer_ctl[c].cross_offset = 16'(CROSS_FIRST_OFFSET + round);
        peer_ctl[c].cross_req++;
        cross_arm(c);
        flip(c, 1'b1, MATCH_PRBS, mask, 16'hFFFF, 0);
      end
      for (int c = 0; c < NUM_CH; c++)
        ring_write(c + 1, REPAIR_REQ, {1'b1, 7'd0, 3'(CROSS_REQ_GROUP), 5'(CROSS_REQ_BOND)});
      for (int c = 0; c < NUM_CH; c++)
        wait_channel_event(EVENT_FAILED, c, first, CROSS_EVENT_RING_CYCLES, slot);
      for (int c = 0; c < NUM_CH; c++)
        flip(c, 1'b1, MATCH_PRBS, '0, 0, 0);
      wait_run(3000);
      for (int c = 0; c < NUM_CH; c++) begin
        cross_on[c] = 1'b0;
        if (cross_attempts[c] < CROSS_ATTEMPTS) begin
          check(1'b0, $sformatf("round %0d channel %0d: %0d attempts of the block seen, expected %0d", round, c,
                                cross_attempts[c], CROSS_ATTEMPTS));
          continue;
        end
        length = cross_first[c][3] - cross_first[c][2];
        check(length == cross_first[c][2] - cross_first[c][1],
              $sformatf("round %0d channel %0d: attempts of %0d and %0d cycles, failing alike in their choice", round,
                        c, cross_first[c][2] - cross_first[c][1], length));
        due = cross_first[c][3] + length;
        follow = cross_req_in[c] >= 0 && cross_req_in[c] + RX_USE_DELAY <= due;
        if (cross_req_in[c] >= 0 && cross_req_in[c] + RX_USE_DELAY == due)
          exact[c]++;
        failed = find_channel_event(EVENT_FAILED, c, first);
        if (follow) begin
          followed++;
          check(cross_start[c] < 0 && int'(env[c].dut_restarts) == restarts[c],
                $sformatf("round %0d channel %0d: the peer's TRAIN_REQ reached phy_rx_lane %0d cycles before the last attempt's START was due, and the block sent START %0d cycles after it was due: it must follow as TRAIN_S",
                          round, c, due - cross_req_in[c], cross_start[c] - due));
          check(failed >= 0 && event_w1[failed][11:0] == {1'b0, 3'(CROSS_REQ_GROUP), 3'(REASON_REFUSED),
                                                         5'(CROSS_REQ_BOND)} && event_w2[failed] == 16'(cross_attempt[c]),
                $sformatf("round %0d channel %0d: REPAIR_FAILED %03h data %0d after the block abandoned attempt %0d, expected reason %0d",
                          round, c, failed >= 0 ? event_w1[failed][11:0] : 12'h0, failed >= 0 ? event_w2[failed] : 16'h0,
                          cross_attempt[c], REASON_REFUSED));
          check(find_channel_event(EVENT_RESTART, c, first) < 0,
                $sformatf("round %0d channel %0d: LINK_RESTART after the block abandoned its last attempt", round, c));
          wait_channel_event(EVENT_DONE, c, first, CROSS_EVENT_RING_CYCLES, slot);
          check(slot >= 0 && event_w1[slot][11],
                $sformatf("round %0d channel %0d: REPAIR_DONE %04h, expected the steer end's, with the direction bit set",
                          round, c, slot >= 0 ? event_w1[slot] : 16'h0));
          check(int'(env[c].expect_dropped) == dropped[c],
                $sformatf("round %0d channel %0d: %0d flits dropped after the block followed", round, c,
                          int'(env[c].expect_dropped) - dropped[c]));
        end else begin
          gave_up++;
          check(cross_start[c] == due,
                $sformatf("round %0d channel %0d: the last attempt's START at %0d cycles from its due cycle; the peer's TRAIN_REQ reached phy_rx_lane %0d cycles before it was due",
                          round, c, cross_start[c] - due, due - cross_req_in[c]));
          check(failed >= 0 && int'(event_w1[failed][7:5]) == REASON_EXHAUSTED && event_w2[failed] == 16'(cross_attempt[c]),
                $sformatf("round %0d channel %0d: REPAIR_FAILED %03h data %0d after the last attempt %0d, expected reason %0d",
                          round, c, failed >= 0 ? event_w1[failed][11:0] : 12'h0, failed >= 0 ? event_w2[failed] : 16'h0,
                          cross_attempt[c], REASON_EXHAUSTED));
          wait_channel_event(EVENT_RESTART, c, first, CROSS_EVENT_RING_CYCLES, slot);
          check(slot >= 0 && event_w1[slot][0],
                $sformatf("round %0d channel %0d: LINK_RESTART %04h after the last attempt, expected a link down", round,
                          c, slot >= 0 ? event_w1[slot] : 16'h0));
        end
        // a ring access takes some 400 clk_link cycles, so the status is read only in the round that met the failing
        // cycle
        if (cross_req_in[c] >= 0 && cross_req_in[c] + RX_USE_DELAY == due)
          ring_expect(c + 1, REPAIR_STATUS, 16'(STATUS_FAILED), $sformatf("round %0d channel %0d REPAIR_STATUS", round, c));
        outcome = follow ? "followed" : "link down";
        $display("abandon_edge round %0d channel %0d: offset %0d, attempt %0d of %0d cycles, TRAIN_REQ at phy_rx_lane %0d cycles before the START was due: %s",
                 round, c, CROSS_FIRST_OFFSET + round, cross_attempt[c], length,
                 cross_req_in[c] < 0 ? -1 : due - cross_req_in[c], outcome);
      end
    end
    for (int c = 0; c < NUM_CH; c++) begin
      ring_write(c + 1, LINK_CTRL, 16'd0);
      peer_ctl[c].role_base = 1'b0;
    end
    for (int c = 0; c < NUM_CH; c++)
      check(exact[c] > 0, $sformatf("channel %0d: the sweep never met the failing cycle", c));
    check(followed > 0 && gave_up > 0,
          $sformatf("the sweep followed %0d times and went down %0d times: it must do each at least once", followed,
                    gave_up));
    drain(3000);
    for (int c = 0; c < NUM_CH; c++) begin
      ring_read(c + 1, CNT_DROPPED, value);
      check(value == 16'(env[c].expect_dropped),
            $sformatf("channel %0d CNT_DROPPED reads %0d, the environment counted %0d flits dropped by restarts", c,
                      value, env[c].expect_dropped));
    end
    $display("abandon_edge: the block followed %0d times, %0d of them in the failing cycle, and went down %0d times",
             followed, exact.sum(), gave_up);
  endtask

  // a bad spare is logged as unused and never repaired
  task automatic test_spare();
    logic [15:0] words [5];
    int slot;
    int found;
    stream(1'b1);
    cycles(100);
    inject_tx[LAST_CH].stuck_en = 1'b1;
    inject_tx[LAST_CH].stuck_bond = 8'd37;
    inject_tx[LAST_CH].stuck_value = 2'b00;
    wait_channel_event(EVENT_THRESHOLD, LAST_CH, 0, 100, slot);
    if (slot >= 0)
      check(event_w1[slot][11:0] == {4'd1, 8'd37}, $sformatf("channel %0d BOND_THRESHOLD detail %03h", LAST_CH,
                                                             event_w1[slot][11:0]));
    cycles(800);
    find_entry(EVENT_THRESHOLD, LAST_CH, 4, found, words);
    check(found >= 0 && words[1][7:0] == 8'd37,
          $sformatf("no BOND_THRESHOLD of bond 37 logged for channel %0d", LAST_CH));
    find_entry(LOG_REPAIR_START, LAST_CH, 4, found, words);
    check(found < 0, "the repair manager started a repair for an unused bond");
    ring_expect(0, SPARE_USED, 16'd0, "SPARE_USED after a bad spare");
    inject_tx[LAST_CH].stuck_en = 1'b0;

    // the peer trains the transmit direction and the base die follows as the steer end; a request written
    // meanwhile is refused at once, and a request for bond 25 is rejected with the maps kept
    peer_ctl[STEER_CH].train_window = 16'd512;
    peer_ctl[STEER_CH].repair_group = 3'd3;
    peer_ctl[STEER_CH].repair_bond = 5'd5;
    peer_ctl[STEER_CH].repair_req++;
    cycles(8);
    ring_write(STEER_CH + 1, REPAIR_REQ, {1'b1, 7'd0, 3'd2, 5'd4});
    ring_write(REJECT_CH + 1, REPAIR_REQ, {1'b1, 7'd0, 3'd1, 5'd25});
    // three erroring bonds in group 0 while the first attempt samples fail it; the second attempt maps bond 9
    ring_write(RETRY_CH + 1, TRAIN_WINDOW, 16'(RETRY_WINDOW));
    flip(RETRY_CH, 1'b1, MATCH_ANY, bond_bit(2, 0) | bond_bit(5, 1) | bond_bit(8, 0), RETRY_FLIPS, 0);
    ring_write(RETRY_CH + 1, REPAIR_REQ, {1'b1, 7'd0, 3'd3, 5'd9});
    wait_channel_event(EVENT_FAILED, STEER_CH, 0, 100, slot);
    if (slot >= 0)
      check(event_w1[slot][11:0] == {1'b0, 3'd2, 3'(REASON_REFUSED), 5'd4},
            $sformatf("channel %0d REPAIR_FAILED detail %03h, expected group 2 bond 4 reason %0d", STEER_CH,
                      event_w1[slot][11:0], REASON_REFUSED));
    wait_channel_event(EVENT_FAILED, REJECT_CH, 0, 300, slot);
    if (slot >= 0)
      check(event_w1[slot][11:0] == {1'b0, 3'd1, 3'(REASON_REJECTED), 5'd25},
            $sformatf("channel %0d REPAIR_FAILED detail %03h, expected group 1 bond 25 reason %0d", REJECT_CH,
                      event_w1[slot][11:0], REASON_REJECTED));
    wait_channel_event(EVENT_DONE, STEER_CH, 0, 300, slot);
    if (slot >= 0)
      check(event_w1[slot][11:0] == {1'b1, 3'd3, 3'd0, 5'd5} && event_w2[slot] == 16'(peer[STEER_CH].attempt),
            $sformatf("channel %0d REPAIR_DONE %03h %04h, expected transmit group 3 map 5 of attempt %0d", STEER_CH,
                      event_w1[slot][11:0], event_w2[slot], peer[STEER_CH].attempt));
    wait_run(3000);
    ring_expect(STEER_CH + 1, TX_MAP0 + 16'd3, 16'd5, $sformatf("channel %0d TX_MAP3 after the peer's training",
                                                                STEER_CH));
    ring_expect(STEER_CH + 1, RX_MAP0 + 16'd3, 16'd18, $sformatf("channel %0d RX_MAP3 after the peer's training",
                                                                 STEER_CH));
    ring_expect(REJECT_CH + 1, RX_MAP0 + 16'd1, 16'd18, $sformatf("channel %0d RX_MAP1 after a rejected request",
                                                                  REJECT_CH));
    ring_expect(REJECT_CH + 1, REPAIR_STATUS, 16'(STATUS_FAILED),
                $sformatf("channel %0d REPAIR_STATUS after a rejected request", REJECT_CH));
    ring_expect(REJECT_CH + 1, REPAIR_REQ, {8'd0, 3'd1, 5'd25}, $sformatf("channel %0d REPAIR_REQ", REJECT_CH));
    find_entry(EVENT_DONE, STEER_CH, 8, found, words);
    check(found >= 0 && words[0][7:4] == {1'b1, 3'd3} && words[1][4:0] == 5'd5,
          $sformatf("channel %0d REPAIR_DONE logged as %04h %04h, expected transmit group 3 map 5", STEER_CH,
                    words[0], words[1]));
    wait_channel_event(EVENT_DONE, RETRY_CH, 0, 400, slot);
    if (slot >= 0)
      check(event_w1[slot][11:0] == {1'b0, 3'd3, 3'd0, 5'd9},
            $sformatf("channel %0d REPAIR_DONE detail %03h after a failed attempt, expected group 3 map 9", RETRY_CH,
                      event_w1[slot][11:0]));
    check(find_channel_event(EVENT_FAILED, RETRY_CH, 0) < 0,
          $sformatf("channel %0d: REPAIR_FAILED for a request whose second attempt succeeds", RETRY_CH));
    wait_run(3000);
    ring_expect(RETRY_CH + 1, RX_MAP0 + 16'd3, 16'd9, $sformatf("channel %0d RX_MAP3 after its second attempt",
                                                                RETRY_CH));
    ring_expect(RETRY_CH + 1, REPAIR_STATUS, 16'(STATUS_DONE), $sformatf("channel %0d REPAIR_STATUS", RETRY_CH));
    ring_expect(0, SPARE_USED, 16'(1 << RETRY_CH), "SPARE_USED after a rejected and a retried request");
    drain(2000);
    spare_positions();
  endtask

  // each channel moves one group's spare off position 18 by a request, so that the flooded counters sit at other
  // positions than the errlog run's: the counter counts the flooded spare's errors and stops at 4095, its neighbours
  // count nothing, and after CNT_CLEAR a working spare counts nothing (specification, Bond monitor)
  localparam int POSITION_FLIPS = 4400;

  function automatic int moved_group(input int c);
    case (c)
      0: return 0;
      1: return 4;
      2: return 6;
      3: return 3;
      4: return 2;
      default: return 6;
    endcase
  endfunction

  function automatic int moved_position(input int c);
    case (c)
      0: return 9;
      1: return 17;
      2: return 14;
      3: return 4;
      4: return 1;
      default: return 13;
    endcase
  endfunction

  task automatic spare_positions();
    int first;
    int slot;
    int bond;
    first = event_count;
    stream(1'b1);
    for (int c = 0; c < NUM_CH; c++)
      ring_write(c + 1, REPAIR_REQ, {1'b1, 7'd0, 3'(moved_group(c)), 5'(moved_position(c))});
    for (int c = 0; c < NUM_CH; c++) begin
      wait_channel_event(EVENT_DONE, c, first, 2000, slot);
      if (slot >= 0)
        check(event_w1[slot][11:0] == {1'b0, 3'(moved_group(c)), 3'd0, 5'(moved_position(c))},
              $sformatf("channel %0d REPAIR_DONE detail %03h, expected group %0d map %0d", c, event_w1[slot][11:0],
                        moved_group(c), moved_position(c)));
    end
    wait_run(3000);
    for (int c = 0; c < NUM_CH; c++) begin
      ring_expect(c + 1, RX_MAP0 + 16'(moved_group(c)), 16'(moved_position(c)),
                  $sformatf("channel %0d RX_MAP%0d after its request", c, moved_group(c)));
      ring_write(c + 1, CNT_CLEAR, 16'd1);
      bond = 19 * moved_group(c) + moved_position(c);
      flip(c, 1'b1, MATCH_ANY, bond_bit(bond, 0) | bond_bit(bond, 1), POSITION_FLIPS, 0);
    end
    cycles(POSITION_FLIPS + 100);
    for (int c = 0; c < NUM_CH; c++) begin
      bond = 19 * moved_group(c) + moved_position(c);
      ring_expect(c + 1, BOND_ERR0 + 16'(bond), 16'hFFF,
                  $sformatf("channel %0d BOND_ERR%0d, spare at position %0d, after %0d flooded cycles", c, bond,
                            moved_position(c), POSITION_FLIPS));
      ring_expect(c + 1, BOND_ERR0 + 16'(bond - 1), 16'd0,
                  $sformatf("channel %0d BOND_ERR%0d below the flooded spare %0d", c, bond - 1, bond));
      ring_expect(c + 1, BOND_ERR0 + 16'(bond + 1), 16'd0,
                  $sformatf("channel %0d BOND_ERR%0d above the flooded spare %0d", c, bond + 1, bond));
      ring_write(c + 1, CNT_CLEAR, 16'd1);
    end
    cycles(200);
    for (int c = 0; c < NUM_CH; c++) begin
      bond = 19 * moved_group(c) + moved_position(c);
      ring_expect(c + 1, BOND_ERR0 + 16'(bond), 16'd0,
                  $sformatf("channel %0d BOND_ERR%0d, a working spare, after CNT_CLEAR", c, bond));
    end
    drain(2000);
  endtask

  // reset pulses at the minimum length across a partition register write
  task automatic test_reset_sweep();
    int start;
    int span;
    start = ring_cycle;
    ring_write(1, TRAIN_WINDOW, 16'd200);
    span = ring_cycle - start;
    $display("a partition register write through the node takes %0d clk_ring cycles", span);
    for (int k = 0; k <= 2 * span + 2; k += 3) begin
      resp_seen = 1'b0;
      sweep_delay = RING_PERIOD_NS * k / 2.0 + 0.37 * k;
      -> sweep_reset;
      ring_send({2'd1, 1'b0, 5'd0, 8'd1}, TRAIN_WINDOW, 16'(300 + k));
      wait (!rst_n);
      #(RESET_NS);
      release_and_read(1, TRAIN_WINDOW, 16'd128,
                       $sformatf("channel 0 TRAIN_WINDOW after a reset %0d half cycles into a write", k));
      check(!resp_seen, $sformatf("a RESP of the write cut by reset %0d came out", k));
    end
    wait_run(3000);
    stream(1'b1);
    cycles(300);
    drain(2000);
  endtask

  // a frame broken by a one-cycle gap on ring_in and a whole READ right after it: the broken frame is lost and the
  // READ is answered as if alone; the next request shows that framing and the registers are as before (interface,
  // Where requests meet). broken_words is 1 (W0 alone) or 2 (W0 and W1) and the broken frame is a WRITE of 0x001
  // with the same hop as the READ.
  task automatic broken_then_read(input int hop, input int broken_words, input logic [15:0] address,
                                  input logic [15:0] expected, input string name);
    int waited;
    int passed_start;
    passed_start = passed_frames;
    resp_seen = 1'b0;
    @(negedge clk_ring);
    ring_in_vld = 1'b1;
    ring_in_dat = {2'(RING_WRITE), 1'b0, 5'd0, 8'(hop)};
    if (broken_words == 2) begin
      @(negedge clk_ring);
      ring_in_dat = 16'h001;
    end
    @(negedge clk_ring);
    ring_in_vld = 1'b0;
    ring_in_dat = '0;
    ring_send({2'(RING_READ), 1'b0, 5'd0, 8'(hop)}, address, 16'd0);
    waited = 0;
    while (!resp_seen && waited < RING_TIMEOUT) begin
      @(posedge clk_ring);
      waited++;
    end
    check(resp_seen && resp_w1 == address && resp_w2 == expected && !resp_w0[12],
          $sformatf("%s after a WRITE of 0x001 broken after W%0d at hop %0d: RESP %0d (%04h %04h %04h), expected address %03h data %04h",
                    name, broken_words - 1, hop, resp_seen, resp_w0, resp_w1, resp_w2, address, expected));
    resp_seen = 1'b0;
    // a second RESP, for the broken WRITE, is reported by the ring monitor
    repeat (20) @(posedge clk_ring);
    check(!resp_seen && passed_frames == passed_start,
          $sformatf("%s at hop %0d: after the READ's RESP %0d more RESP and %0d frames left on ring_out", name, hop,
                    resp_seen, passed_frames - passed_start));
    resp_seen = 1'b0;
  endtask

  // channel 2's hop 3 is odd, so a READ's W0 taken as the broken WRITE's data would set its link_role
  localparam int GAP_CH = 2;

  task automatic test_ring_gap();
    logic [15:0] nak;
    logic [15:0] timeout;
    logic [15:0] log_count;
    ring_read(GAP_CH + 1, NAK_INTERVAL, nak);
    ring_read(GAP_CH + 1, REPLAY_TIMEOUT, timeout);
    for (int broken = 2; broken >= 1; broken--) begin
      broken_then_read(GAP_CH + 1, broken, NAK_INTERVAL, nak, $sformatf("channel %0d NAK_INTERVAL", GAP_CH));
      ring_expect(GAP_CH + 1, LINK_CTRL, 16'd0, $sformatf("channel %0d LINK_CTRL after a broken WRITE of it", GAP_CH));
      ring_expect(GAP_CH + 1, REPLAY_TIMEOUT, timeout,
                  $sformatf("channel %0d REPLAY_TIMEOUT after a broken WRITE", GAP_CH));
    end
    ring_read(0, LOG_COUNT, log_count);
    for (int broken = 2; broken >= 1; broken--) begin
      broken_then_read(0, broken, LOG_COUNT, log_count, "LOG_COUNT");
      ring_expect(0, REPAIR_CTRL, 16'd1, "REPAIR_CTRL after a broken WRITE of it");
      ring_expect(0, TOP_ID, 16'(NUM_CH), "TOP_ID after a broken WRITE");
    end
  endtask

  // clk_link stopped through a reset (specification, Clocks, resets and modes): the link side keeps its power-up or
  // pre-reset levels until the clock restarts, LINK_HOLD_NS after release, so that the first requests and the ring
  // side's first cycles meet them. No event may leave, the log and SPARE_USED stay empty, LINK_CLK reads 0, and a
  // first write is done before it is answered.
  localparam real LINK_HOLD_NS = 400.0;
  localparam int STOP_CH = 2;
  localparam int STOP_POINTS = 14;
  localparam int STOP_LEAD = 25;

  // the checks made while clk_link is still stopped after a release; first_event counts the events before release
  // LINK_CLK is read with its W2 at the fifth clk_ring edge after release, when the clock monitor's first samples
  // of the count have been compared (specification, Top units)
  task automatic link_held_checks(input int first_event, input string when);
    @(posedge clk_ring);
    @(posedge clk_ring);
    ring_expect(0, LINK_CLK, 16'd0, {"LINK_CLK in the third ring cycle after a reset with clk_link stopped, ", when});
    ring_expect(0, SPARE_USED, 16'd0, {"SPARE_USED with clk_link stopped since reset, ", when});
    ring_expect(0, LOG_COUNT, 16'd0, {"LOG_COUNT with clk_link stopped since reset, ", when});
    check(clk_link_stop, {"precondition: clk_link still stopped after the reads of LINK_CLK, SPARE_USED and LOG_COUNT, ",
                          when});
    check(event_count == first_event, $sformatf("%0d EVENT frames left on ring_out with clk_link stopped since reset, %s",
                                                event_count - first_event, when));
    for (int i = first_event; i < event_count && i < EVENT_SLOTS; i++)
      $display("  event %0d at ring cycle %0d, %0d after release: %04h %04h %04h", i, event_cycle[i],
               event_cycle[i] - release_ring_cycle, event_w0[i], event_w1[i], event_w2[i]);
  endtask

  // from power-up with clk_link idle; the first write to each partition's LINK_CTRL must be done
  task automatic power_on_link_idle();
    int first_event;
    clk_link_stop = 1'b1;
    link_restart_ns = LINK_HOLD_NS;
    rst_n = 1'b0;
    peer_rst = '1;
    #(RESET_NS + 20.0);
    first_event = event_count;
    @(negedge clk_ring);
    #1.3;
    rst_n = 1'b1;
    release_ring_cycle = ring_cycle;
    @(posedge clk_ring);
    @(posedge clk_ring);
    link_held_checks(first_event, "from power-up");
    for (int c = 0; c < NUM_CH; c++)
      ring_write(c + 1, LINK_CTRL, 16'd1);
    for (int c = 0; c < NUM_CH; c++)
      ring_expect(c + 1, LINK_CTRL, 16'd1, $sformatf("channel %0d LINK_CTRL after its first write since power-up", c));
    check(event_count == first_event, $sformatf("%0d EVENT frames on ring_out after power-up with clk_link idle",
                                                event_count - first_event));
    for (int c = 0; c < NUM_CH; c++)
      ring_write(c + 1, LINK_CTRL, 16'd0);
    link_restart_ns = 20.0;
    wait_run(3000);
  endtask

  // a REPAIR_REQ write in START raises REPAIR_FAILED at once (specification, Training and map change); clk_link stops
  // at each point of its crossing, so that some stops leave the acknowledge or the event request high through a reset
  task automatic test_link_stop();
    int start;
    int span;
    int first_event;
    logic [15:0] value;
    power_on_link_idle();
    // channel STOP_CH stays in START while its peer is held in reset
    peer_rst[STOP_CH] = 1'b1;
    rst_n = 1'b0;
    #(RESET_NS);
    @(negedge clk_ring);
    #1.3;
    rst_n = 1'b1;
    repeat (20) @(posedge clk_ring);
    start = ring_cycle;
    ring_write(STOP_CH + 1, REPAIR_REQ, 16'h8000);
    span = ring_cycle - start;
    $display("a REPAIR_REQ write in START through the node takes %0d clk_ring cycles", span);
    link_restart_ns = LINK_HOLD_NS;
    for (int k = 0; k < STOP_POINTS; k++) begin
      // one clk_ring cycle apart, each at another phase of clk_link, from STOP_LEAD cycles before the RESP: the
      // partition's handshake runs about 20 cycles before the RESP, which then crosses the partitions after it
      link_stop_delay = RING_PERIOD_NS * (span - STOP_LEAD + k) + 0.37 * k;
      -> link_stop_at;
      ring_send({2'(RING_WRITE), 1'b0, 5'd0, 8'(STOP_CH + 1)}, REPAIR_REQ, 16'h8000 | 16'(k));
      wait (clk_link_stop);
      repeat (4) @(posedge clk_ring);
      rst_n = 1'b0;
      #(RESET_NS);
      first_event = event_count;
      @(negedge clk_ring);
      #1.3;
      rst_n = 1'b1;
      release_ring_cycle = ring_cycle;
      @(posedge clk_ring);
      @(posedge clk_ring);
      link_held_checks(first_event, $sformatf("stop %0d of %0d across a REPAIR_REQ write", k, STOP_POINTS));
      ring_write(STOP_CH + 1, NAK_INTERVAL, 16'(100 + k));
      ring_expect(STOP_CH + 1, NAK_INTERVAL, 16'(100 + k),
                  $sformatf("channel %0d NAK_INTERVAL written first after reset at stop %0d", STOP_CH, k));
    end
    link_restart_ns = 20.0;
    peer_rst[STOP_CH] = 1'b0;
    wait_run(3000);
    ring_expect(0, LOG_COUNT, 16'd0, "LOG_COUNT once every link is back in RUN after the stops");
    ring_expect(0, SPARE_USED, 16'd0, "SPARE_USED once every link is back in RUN after the stops");
    restarts_in_shift();
  endtask

  // LINK_CLK at clk_ring edge 4 after a restart of clk_link (specification, Top units) with clk_link at the shift
  // period, where the count moves by one in each clk_ring cycle: every bit of the count must count, since a restart
  // from count 7 or 15 first changes bit 3 alone. The stops are k + SHIFT_RUN cycles apart, so that over
  // SHIFT_RESTARTS restarts the count stops at every value.
  localparam int SHIFT_RESTARTS = 16;
  localparam int SHIFT_RUN = 8;

  task automatic restarts_in_shift();
    real period_saved;
    period_saved = period_ns;
    period_ns = RING_PERIOD_NS;
    repeat (8) @(posedge clk_ring);
    for (int k = 0; k < SHIFT_RESTARTS; k++) begin
      step_link_clock(1'b1);
      repeat (10) @(posedge clk_ring);
      step_link_clock(1'b0);
      @(posedge clk_ring);
      ring_expect(0, LINK_CLK, 16'd1, $sformatf("LINK_CLK read at clk_ring edge 4 after restart %0d of clk_link at %0.1f ns",
                                                 k, period_ns));
      repeat (SHIFT_RUN + k) @(posedge clk_ring);
    end
    period_ns = period_saved;
    repeat (8) @(posedge clk_ring);
  endtask

  // a run names one test or several joined by '+', run in turn after one power-up; link_stop makes its own
  string        tests [$];

  task automatic split_tests(input string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == "+") begin
        tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endtask

  initial begin
    tb_errors = 0;
    clk_link_stop = 1'b0;
    link_restart_ns = 20.0;
    defaults();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("run %s: seed %0d (payloads; +seed=N picks another)", test, tb_seed());
    split_tests(test);
    if (tests[0] != "link_stop")
      power_on();
    foreach (tests[i]) begin
      case (tests[i])
        "workload": test_workload();
        "regs": test_regs();
        "errlog": test_errlog();
        "autorepair": test_autorepair();
        "reset": test_reset();
        "errors": test_errors();
        "stalls": test_stalls();
        "ackskip": test_ackskip();
        "peer_reset": test_peer_reset();
        "hardfail": test_hardfail();
        "abandon_edge": test_abandon_edge();
        "spare": test_spare();
        "reset_sweep": test_reset_sweep();
        "ring_gap": test_ring_gap();
        "link_stop": begin
          check(i == 0, "link_stop starts from power-up and comes first in a run");
          test_link_stop();
        end
        default: check(1'b0, {"unknown test ", tests[i]});
      endcase
    end
    finish_run();
  end

endmodule
