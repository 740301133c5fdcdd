module d2d_chan_env
  import d2d_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input                clk_link,
  input                rst_n,
  input                peer_rst,

  // the channel under test
  input        [303:0] phy_tx_lane,
  output       [303:0] phy_rx_lane,
  output logic [255:0] fab_tx_data,
  output logic         fab_tx_valid,
  input                fab_tx_ready,
  input        [255:0] fab_rx_data,
  input                fab_rx_valid,
  output logic         fab_rx_ready,

  // controls and results
  input  fab_ctl_t     fab_ctl,
  input  peer_ctl_t    peer_ctl,
  input  inject_t      inject_tx,
  input  inject_t      inject_rx,
  input        [15:0]  nak_interval,
  output env_status_t  status,
  output peer_status_t peer_status
);

  // payload direction tags
  localparam int TO_PEER = 0;
  localparam int FROM_PEER = 1;

  localparam int QUEUE = 1024;

  // replays of acknowledged flits already read when the acknowledgement arrives
  localparam int ACK_GRACE = 12;

  // a repeated NAK leaves NAK_INTERVAL to NAK_INTERVAL + 3 cycles after the previous one
  // (specification, Go-back-N: receiver)
  localparam int NAK_REPEAT_LATE = 3;

  // pipeline allowance between a flit at phy_rx_lane and the answer at phy_tx_lane
  localparam int ANSWER_CYCLES = 24;
  localparam int REQUESTS = 64;

  logic         deliver_valid;
  logic [255:0] deliver_data;

  d2d_peer #(
    .PHY_DELAY (2),
    .LINK_ROLE (1)
  ) u_peer (
    .clk           (clk_link),
    .rst           (peer_rst),
    .channel       (8'(CHANNEL)),
    .lane_in       (phy_tx_lane),
    .lane_out      (phy_rx_lane),
    .ctl           (peer_ctl),
    .inject_tx     (inject_tx),
    .inject_rx     (inject_rx),
    .status        (peer_status),
    .deliver_valid (deliver_valid),
    .deliver_data  (deliver_data)
  );

  env_status_t  st;
  int           cycle;

  // fabric source
  int unsigned  tx_index;
  logic         tx_taken;
  int unsigned  accept_index [QUEUE];
  int           accept_cycle [QUEUE];
  int           accept_head;
  int           accept_tail;
  logic [31:0]  lfsr;

  // fabric sink
  int unsigned  rx_next;
  logic         rx_jump;
  int unsigned  rx_jump_to;
  logic         rx_valid_q;
  logic         rx_ready_q;
  logic [255:0] rx_data_q;
  int           rx_ready_low;
  int           arrival [QUEUE];
  int           stall_phase;

  // peer-side order check
  int unsigned  peer_next;
  logic         peer_jump;
  logic         peer_jump_any;
  int unsigned  peer_jump_to;
  logic [15:0]  peer_epoch;

  // base die transmitter as seen at its pins
  logic [6:0]   w_pins;
  int unsigned  seq_index [128];
  int           acked_at [128];
  logic         resync;
  logic         in_run;
  int           nonrun_cycle;
  logic [6:0]   u_model;
  int unsigned  u_count;
  // the base die takes an acknowledgement only in RUN (specification, Link states). It judges the ack of a
  // flit at phy_rx_lane at its third edge, in the state that shows at phy_tx_lane four edges after that,
  // so acknowledgements wait ACK_DELAY cycles here and count if the pins then show RUN.
  localparam int ACK_DELAY = 6;
  logic         dut_run_pins;
  logic         ack_wait [ACK_DELAY];
  logic [6:0]   ack_value [ACK_DELAY];
  int unsigned  epoch_base;
  logic         restart_pending;
  int unsigned  u_index_at_restart;
  logic [6:0]   last_nak_seq;
  int           last_nak_cycle;
  logic [15:0]  last_nak_interval;
  // a replay at the pins whose last flit, W - 1, has not left yet
  logic         replay_open;
  logic         nak_pending;
  logic [6:0]   nak_seq;
  int           nak_cycle;
  logic [6:0]   prbs_history [152];
  // generator j's state after t steps from its seed, and the cycles that every bond has passed its PRBS check
  logic [6:0]   gen_state_at [152][127];
  int           prbs_steady;
  logic         step_reported;
  logic [39:0]  tx_map_seen;
  // the maps the base die steers with: the peer's restore maps, except from a reset of the peer
  // until the base die's next START, which the base die sends with maps of 18
  logic [39:0]  dut_tx_map;
  logic         dut_map_held;
  logic         dut_map_start;
  int           map_stable;
  int           reset_cycle;

  // link start of the base die as seen at its pins (specification, Link start)
  logic         dut_in_start;
  logic         dut_first_start;
  logic [1:0]   dut_epoch;
  int           entry_cycle;
  int           match_cycle [4];
  int           first_match_cycle;
  int           start_rx_cycle;
  logic [1:0]   start_rx_epoch;
  logic [1:0]   start_rx_epoch_before;
  int           start_rx_change;
  int           heard0_cycle;
  logic [1:0]   heard0_epoch;
  int           heard1_cycle;
  int           request_cycle [REQUESTS];
  logic [1:0]   request_epoch [REQUESTS];
  logic         request_due [REQUESTS];
  int           request_head;
  int           request_tail;

  // receive side expectations of the bond monitor
  logic [6:0]   e_model;
  int unsigned  e_count;
  int unsigned  last_nak_e_count;
  logic         last_nak_valid;
  logic         replay_seen;
  logic [6:0]   last_replay;
  logic [6:0]   last_nak_in;
  logic         last_nak_valid_in;
  int           reset_run;
  logic         reset_seen;
  logic         after_reset;
  logic         rst_low_q;
  logic         stored;
  logic [303:0] stored_raw;
  logic [39:0]  rx_map_seen;

  // DATA flits at the transmit pins while fab_ctl.capture is 1, in order: seq, payload, new or replayed
  localparam int CAPTURE = 256;
  logic [6:0]   cap_seq [CAPTURE];
  logic [255:0] cap_data [CAPTURE];
  logic         cap_new [CAPTURE];
  int           cap_cycle [CAPTURE];
  int           cap_count;
  logic         capture_q;

  // revision B skips acknowledged flits only while ack_skip_en is 1
  task automatic skipped(input string text);
    if (!fab_ctl.skip_allowed)
      error(text);
    st.replay_skips++;
  endtask

  // in RUN a replay runs to W - 1 in consecutive slots; only a due NAK takes a slot inside it
  // (specification, Pipeline and latency). Revision B may end it early on an acknowledgement.
  task automatic replay_gap(input string what, input logic answer);
    if (!replay_open)
      return;
    if (fab_ctl.skip_allowed && !answer) begin
      skipped($sformatf("the replay ended at seq %0d, before %0d, for %s", last_replay, w_pins - 7'd1, what));
      replay_open = 1'b0;
      return;
    end
    st.replay_gaps++;
    error($sformatf("%s left inside the replay, after replayed seq %0d; the replay runs to seq %0d", what,
                    last_replay, w_pins - 7'd1));
  endtask

  // a start of the base die: its first START after reset, or an entry that toggles the start number
  task automatic start_sent(input logic [287:0] flit);
    logic       heard;
    logic [1:0] epoch;
    logic [1:0] echo;
    heard = flit[240 + FLAG_HEARD];
    epoch = start_epoch(flit);
    echo = start_echo(flit);
    if (dut_first_start) begin
      if (epoch != 2'd0)
        error($sformatf("the first START after reset carries epoch %0d: %h", epoch, flit));
      dut_first_start = 1'b0;
      dut_in_start = 1'b1;
      dut_epoch = epoch;
      entry_cycle = cycle;
    end else if (!dut_in_start || epoch != dut_epoch) begin
      if (epoch != dut_epoch + 2'd1)
        error($sformatf("the base die entered START with start number %0d after %0d", epoch, dut_epoch));
      if (!dut_in_start) begin
        if (cycle - heard0_cycle > ANSWER_CYCLES && cycle - heard1_cycle <= ANSWER_CYCLES)
          error($sformatf("the base die restarted %0d cycles after a START with heard = 1 and none with heard = 0",
                          cycle - heard1_cycle));
        if (cycle - heard0_cycle <= ANSWER_CYCLES && !(heard && echo == heard0_epoch))
          error($sformatf("after a START(heard 0, epoch %0d) the base die restarted with heard %0d echo %0d",
                          heard0_epoch, heard, echo));
        st.dut_restarts++;
        // a START's ack of 0 would pass the window test here and release flits uncounted
        if (u_model != 7'd0 && seq_dist(7'd0, u_model) <= seq_dist(w_pins, u_model))
          st.wrap_restarts++;
        if (!restart_pending)
          u_index_at_restart = epoch_base + u_count;
        restart_pending = 1'b1;
        w_pins = 0;
        u_model = 0;
        u_count = 0;
        e_model = 0;
        if (stored)
          st.stored_dropped++;
        stored = 1'b0;
        resync = 1'b1;
        nak_pending = 1'b0;
        last_nak_valid = 1'b0;
        replay_seen = 1'b0;
        replay_open = 1'b0;
        last_nak_valid_in = 1'b0;
      end
      dut_in_start = 1'b1;
      dut_epoch = epoch;
      entry_cycle = cycle;
      request_head = request_tail;
      st.dut_entries++;
    end
    if (heard) begin
      if (cycle - start_rx_cycle > cycle - entry_cycle + ANSWER_CYCLES)
        error("START with heard = 1 before any CRC-good START reached the base die");
      else if (echo != start_rx_epoch && !(echo == start_rx_epoch_before && cycle - start_rx_change <= ANSWER_CYCLES))
        error($sformatf("START echoes %0d, the last START that reached the base die had epoch %0d", echo,
                        start_rx_epoch));
    end else if (start_rx_cycle > entry_cycle && cycle - start_rx_cycle > ANSWER_CYCLES) begin
      error($sformatf("START with heard = 0 %0d cycles after a CRC-good START reached the base die",
                      cycle - start_rx_cycle));
    end
  endtask

  // only a START with heard = 1 that echoes this start ends it
  task automatic left_start(input logic [287:0] flit);
    if (!dut_in_start || dut_first_start)
      return;
    if (match_cycle[dut_epoch] <= entry_cycle)
      error($sformatf("the base die left START (epoch %0d) without a START(heard 1, echo %0d) from the peer: %h",
                      dut_epoch, dut_epoch, flit));
    dut_in_start = 1'b0;
  endtask

  // one reply for each START(heard 1, echo e, reply 0) that reaches the base die outside START
  task automatic reply_sent(input logic [287:0] flit);
    left_start(flit);
    st.dut_replies++;
    if (!flit[240 + FLAG_HEARD] || start_epoch(flit) != dut_epoch)
      error($sformatf("reply START with heard %0d epoch %0d, the start number is %0d", flit[240 + FLAG_HEARD],
                      start_epoch(flit), dut_epoch));
    while (request_head != request_tail && cycle - request_cycle[request_head % REQUESTS] > ANSWER_CYCLES)
      request_head++;
    if (request_head == request_tail) begin
      error($sformatf("reply START with no START(heard 1, echo %0d, reply 0) to answer: %h", dut_epoch, flit));
    end else begin
      if (start_echo(flit) != request_epoch[request_head % REQUESTS])
        error($sformatf("reply START echoes %0d, the START it answers had epoch %0d", start_echo(flit),
                        request_epoch[request_head % REQUESTS]));
      request_head++;
    end
  endtask

  // +trace_from=N +trace_to=M prints both directions at the pins, one line a cycle
  int           trace_from;
  int           trace_to;

  task automatic error(input string text);
    $display("MISMATCH channel %0d cycle %0d: %s", CHANNEL, cycle, text);
    st.errors++;
  endtask

  always @(posedge clk_link) begin
    logic [287:0] flit;
    logic [287:0] rx_flit;
    logic         good;
    logic         rx_good;
    int           kind;
    int           op;
    logic [6:0]   seq;
    logic [6:0]   ack;
    int unsigned  index;
    int           latency;
    logic [7:0]   check;
    logic [159:0] charged;
    int           slot;
    logic [255:0] p;
    logic         stale;
    logic [287:0] flit_default;
    logic         void_default;
    logic         prbs_clean;
    int           step_t;

    cycle++;
    st.cycle = cycle;
    if (fab_ctl.capture && !capture_q)
      cap_count = 0;
    capture_q = fab_ctl.capture;

    // reset of the base die; bond flops clear on the first two edges, which may come after rst_n rose
    if (rst_n)
      reset_run = 0;
    else
      reset_run++;
    stale = rst_n && reset_seen;
    if (!rst_n || reset_seen) begin
      reset_seen = 1'b0;
      rx_valid_q = 1'b0;
      if (!rst_n && rst_low_q && fab_tx_ready)
        error("fab_tx_ready high in reset");
      if (!rst_n && rst_low_q && fab_rx_valid)
        error("fab_rx_valid high in reset");
      after_reset = 1'b1;
      if (reset_cycle != cycle - 1) begin
        peer_jump = 1'b1;
        peer_jump_any = 1'b0;
        peer_jump_to = tx_valid_index();
      end
      reset_cycle = cycle;
      w_pins = 0;
      u_model = 0;
      u_count = 0;
      resync = 1'b1;
      in_run = 1'b0;
      dut_run_pins = 1'b0;
      nonrun_cycle = cycle;
      e_model = 0;
      stored = 1'b0;
      nak_pending = 1'b0;
      restart_pending = 1'b0;
      last_nak_valid = 1'b0;
      replay_seen = 1'b0;
      replay_open = 1'b0;
      last_nak_valid_in = 1'b0;
      accept_head = accept_tail;
      dut_in_start = 1'b1;
      dut_first_start = 1'b1;
      dut_epoch = 2'd0;
      entry_cycle = cycle;
      request_head = request_tail;
    end

    // fabric transmit handshake
    tx_taken = 1'b0;
    if (fab_tx_valid && fab_tx_ready) begin
      tx_taken = 1'b1;
      accept_index[accept_tail % QUEUE] = tx_index;
      accept_cycle[accept_tail % QUEUE] = cycle;
      accept_tail++;
      st.tx_accepted++;
    end

    // transmit pins
    if (peer_rst)
      dut_map_held = 1'b1;
    // after the base die's entry into START its maps are 18 while the peer, still in RUN, restores with
    // others, until the peer restarts
    if (dut_map_start && peer_status.rx_map == DEFAULT_MAPS)
      dut_map_start = 1'b0;
    if (!dut_map_held && !dut_map_start)
      dut_tx_map = peer_status.rx_map;
    // a void slot under maps of 18 (0 on every lane, which the peer's maps read otherwise), or a START of the base
    // die read through them, while the peer restores with other maps: the base die has entered START
    // (specification, Link states)
    flit_default = restore(phy_tx_lane, DEFAULT_MAPS);
    void_default = rst_n && cycle > reset_cycle + 2 && flit_default == '0 && restore(phy_tx_lane, dut_tx_map) != '0;
    if (rst_n && !peer_rst && peer_status.rx_map != DEFAULT_MAPS && dut_tx_map != DEFAULT_MAPS &&
        (void_default || (crc_good(flit_default) && flit_default[257:256] == KIND_CTRL &&
                          flit_default[255:248] == OP_START && !flit_default[240 + FLAG_HEARD]))) begin
      dut_tx_map = DEFAULT_MAPS;
      dut_map_start = 1'b1;
    end
    flit = restore(phy_tx_lane, dut_tx_map);
    good = crc_good(flit);
    kind = flit[257:256];
    op = flit[255:248];
    seq = flit[264:258];
    if (good && !rst_n && reset_run >= 3)
      error($sformatf("a CRC-good flit on phy_tx_lane in reset: %h", flit));
    // in reset every generator is held at its seed, (j mod 127) + 1; each group's bond 18 carries its
    // bits and every other bond 0 (specification, Clocks, resets and modes; Link states; Bond monitor)
    if (!rst_n && reset_run >= 3) begin
      for (int j = 0; j < 152; j++) begin
        if (phy_tx_lane[2 * j +: 2] != (j % 19 == 18 ? prbs_bits(prbs_seed(j)) : 2'b00)) begin
          error($sformatf("bond %0d carries %b in reset; expected %b", j, phy_tx_lane[2 * j +: 2],
                          j % 19 == 18 ? prbs_bits(prbs_seed(j)) : 2'b00));
          break;
        end
      end
    end
    // a start after a map change reads through maps of 18
    if (!good && rst_n && cycle > reset_cycle + 2) begin
      flit_default = restore(phy_tx_lane, DEFAULT_MAPS);
      if (crc_good(flit_default) && flit_default[257:256] == KIND_CTRL && flit_default[255:248] == OP_START &&
          !flit_default[240 + FLAG_REPLY]) begin
        start_sent(flit_default);
        if (!peer_rst)
          dut_map_held = 1'b0;
      end else
        left_start(flit);
      st.dut_crc_bad_out++;
      nonrun_cycle = cycle;
      in_run = 1'b0;
      replay_open = 1'b0;
      dut_run_pins = 1'b0;
    end
    if (stale)
      good = 1'b0;
    if (good && rst_n && after_reset && !(kind == KIND_CTRL && op == OP_START))
      error($sformatf("after reset a flit of kind %0d (seq %0d) left before any START: %h", kind, seq, flit));
    if (good && rst_n && kind == KIND_CTRL && op == OP_START)
      after_reset = 1'b0;
    if (good && rst_n && kind != KIND_CTRL)
      left_start(flit);
    if (good && rst_n) begin
      case (kind)
        KIND_IDLE: begin
          in_run = 1'b1;
          replay_gap("an IDLE", 1'b0);
          dut_run_pins = 1'b1;
          if (seq != w_pins || flit[255:0] != 0)
            error($sformatf("IDLE with seq %0d (next new seq %0d) or a payload: %h", seq, w_pins, flit));
        end
        KIND_NAK: begin
          in_run = 1'b1;
          dut_run_pins = 1'b1;
          st.dut_naks++;
          if (flit[255:0] != 0)
            error($sformatf("NAK with a payload: %h", flit));
          if (last_nak_valid && seq == last_nak_seq && e_model == seq && e_count == last_nak_e_count &&
              nak_interval == last_nak_interval) begin
            if (cycle - last_nak_cycle < nak_interval || cycle - last_nak_cycle > nak_interval + NAK_REPEAT_LATE)
              error($sformatf("repeated NAK of seq %0d after %0d cycles, NAK_INTERVAL is %0d (window %0d to %0d)",
                              seq, cycle - last_nak_cycle, nak_interval, nak_interval,
                              nak_interval + NAK_REPEAT_LATE));
          end
          last_nak_seq = seq;
          last_nak_cycle = cycle;
          last_nak_interval = nak_interval;
          last_nak_e_count = e_count;
          last_nak_valid = 1'b1;
        end
        KIND_DATA: begin
          in_run = 1'b1;
          dut_run_pins = 1'b1;
          if (fab_ctl.capture && cap_count < CAPTURE) begin
            cap_seq[cap_count] = seq;
            cap_data[cap_count] = flit[255:0];
            cap_new[cap_count] = seq == w_pins;
            cap_cycle[cap_count] = cycle;
            cap_count++;
          end
          if (seq == w_pins) begin
            replay_gap($sformatf("new DATA seq %0d", seq), 1'b0);
            if (replay_seen && last_replay != w_pins - 7'd1)
              skipped($sformatf("the replay ended at seq %0d, before %0d", last_replay, w_pins - 7'd1));
            replay_seen = 1'b0;
            if (accept_head == accept_tail) begin
              error($sformatf("new DATA seq %0d with no payload accepted: %h", seq, flit[255:0]));
            end else begin
              if (resync) begin
                while (accept_head != accept_tail &&
                       flit[255:0] != payload(TO_PEER, CHANNEL, accept_index[accept_head % QUEUE]))
                  accept_head++;
                // the peer's next delivery is the first payload numbered after the restart
                if (restart_pending) begin
                  st.expect_dropped += payload_index(flit[255:0]) - u_index_at_restart;
                  restart_pending = 1'b0;
                  if (!(peer_jump && peer_jump_any)) begin
                    peer_jump = 1'b1;
                    peer_jump_any = 1'b0;
                    peer_jump_to = payload_index(flit[255:0]);
                  end
                end
                epoch_base = payload_index(flit[255:0]);
                resync = 1'b0;
              end
              if (accept_head == accept_tail) begin
                error($sformatf("new DATA seq %0d carries no accepted payload: %h", seq, flit[255:0]));
              end else begin
                index = accept_index[accept_head % QUEUE];
                if (flit[255:0] != payload(TO_PEER, CHANNEL, index))
                  error($sformatf("new DATA seq %0d carries %h, expected payload %0d", seq, flit[255:0], index));
                latency = cycle - accept_cycle[accept_head % QUEUE];
                if (nonrun_cycle < accept_cycle[accept_head % QUEUE]) begin
                  if (latency > 255)
                    latency = 255;
                  if (latency > st.max_tx_latency)
                    st.max_tx_latency = 8'(latency);
                  if (latency > TX_LATENCY_LIMIT)
                    error($sformatf("transmit latency %0d cycles for payload %0d (limit %0d)", latency, index,
                                    TX_LATENCY_LIMIT));
                end
                accept_head++;
                seq_index[seq] = index;
              end
            end
            w_pins = w_pins + 7'd1;
          end else if (seq_dist(w_pins, seq) >= 1 && seq_dist(w_pins, seq) <= 64) begin
            st.dut_replayed++;
            if (replay_seen && seq_dist(seq, last_replay) > 1 && seq_dist(seq, last_replay) <= 64 &&
                !(last_nak_valid_in && seq == last_nak_in))
              skipped($sformatf("the replay went from seq %0d to %0d", last_replay, seq));
            replay_seen = 1'b1;
            last_replay = seq;
            replay_open = seq != w_pins - 7'd1;
            if (flit[255:0] != payload(TO_PEER, CHANNEL, seq_index[seq]))
              error($sformatf("replayed DATA seq %0d carries %h, expected payload %0d", seq, flit[255:0],
                              seq_index[seq]));
            if (seq_dist(seq, u_model) >= seq_dist(w_pins, u_model) && cycle - acked_at[seq] > ACK_GRACE)
              st.resent_acked++;
            if (nak_pending && seq == nak_seq) begin
              latency = cycle - nak_cycle;
              if (latency > st.max_nak_latency)
                st.max_nak_latency = 8'(latency);
              if (latency > NAK_LATENCY_LIMIT)
                error($sformatf("NAK of seq %0d to its replay took %0d cycles (limit %0d)", seq, latency,
                                NAK_LATENCY_LIMIT));
              st.nak_checks++;
              nak_pending = 1'b0;
            end
          end else begin
            error($sformatf("DATA seq %0d is neither the next new seq %0d nor a replay", seq, w_pins));
          end
        end
        default: begin
          if (op < OP_START || op > OP_RESUME)
            error($sformatf("CTRL flit with op %0d", op));
          if (seq != 0 || flit[231:40] != 0 || (op == OP_START ? {flit[247:244], flit[242:241]} : flit[247:240]) != 0)
            error($sformatf("CTRL flit with reserved bits or flags set: %h", flit));
          if ((op == OP_START || op == OP_TRAIN_REQ || op == OP_RESUME) && flit[39:0] != 0)
            error($sformatf("CTRL op %0d with maps set: %h", op, flit));
          if (op == OP_START && flit[239:236] != 0)
            error($sformatf("START with attempt byte bits 7:4 set: %h", flit));
          if (op == OP_RESUME) begin
            st.dut_resumes++;
            st.resume_cycle = cycle;
          end
          if (op == OP_RESUME || (op == OP_START && flit[240 + FLAG_REPLY]))
            replay_gap($sformatf("a CTRL answer (op %0d)", op), 1'b1);
          else
            replay_open = 1'b0;
          if (op == OP_START && flit[240 + FLAG_REPLY])
            reply_sent(flit);
          else if (op == OP_START) begin
            start_sent(flit);
            if (!peer_rst)
              dut_map_held = 1'b0;
          end
          else
            left_start(flit);
          if (op == OP_MAPPED && flit[39:0] != peer_status.rx_map)
            error($sformatf("MAPPED(%0d) carries maps %h, the steer maps are %h", flit[239:232], flit[39:0],
                            peer_status.rx_map));
          // a RESUME leaves only in RUN, a reply in any state but START
          if (op == OP_RESUME)
            dut_run_pins = 1'b1;
          else if (!(op == OP_START && flit[240 + FLAG_REPLY]))
            dut_run_pins = 1'b0;
          // a reply takes a slot in RUN; payloads accepted before it are not held to the limit
          if (op != OP_RESUME) begin
            nonrun_cycle = cycle;
            if (!(op == OP_START && flit[240 + FLAG_REPLY]))
              in_run = 1'b0;
          end
        end
      endcase
    end

    // prbs on the unused bonds of the transmit pins
    // the base die changes its maps at a restart some cycles before its START reaches the pins
    if (dut_tx_map != tx_map_seen || dut_map_held)
      map_stable = 0;
    else
      map_stable++;
    tx_map_seen = dut_tx_map;
    prbs_clean = 1'b1;
    for (int j = 0; j < 152; j++) begin
      check = prbs_check(prbs_history[j], phy_tx_lane[2 * j +: 2]);
      prbs_history[j] = check[6:0];
      if (check[7])
        prbs_clean = 1'b0;
      if (j % 19 == map_of(tx_map_seen, j / 19) && check[7] && rst_n && map_stable > 64 &&
          cycle > reset_cycle + 12)
        error($sformatf("unused transmit bond %0d carries no PRBS", j));
    end
    // PRBS on every bond (the PRBS phase): the generators run in step from their seeds (specification, Bond
    // monitor), so every bond's last seven bits are its generator's state after one and the same number of steps
    prbs_steady = prbs_clean && rst_n ? prbs_steady + 1 : 0;
    if (prbs_steady == 0)
      step_reported = 1'b0;
    if (prbs_steady >= 4 && !step_reported) begin
      step_t = -1;
      for (int t = 0; t < 127; t++)
        if (gen_state_at[0][t] == prbs_history[0])
          step_t = t;
      for (int j = 0; j < 152 && !step_reported; j++) begin
        if (step_t < 0 || prbs_history[j] != gen_state_at[j][step_t]) begin
          error($sformatf("PRBS on every transmit bond: bond %0d's generator is not in step with bond 0's", j));
          step_reported = 1'b1;
        end
      end
    end

    // nak to replay limit
    if (nak_pending && nonrun_cycle >= nak_cycle)
      nak_pending = 1'b0;
    if (nak_pending && cycle - nak_cycle > NAK_LATENCY_LIMIT) begin
      error($sformatf("no replay of seq %0d within %0d cycles of its NAK", nak_seq, NAK_LATENCY_LIMIT));
      nak_pending = 1'b0;
    end

    // receive pins
    rx_flit = restore(phy_rx_lane, peer_status.lane_map);
    rx_good = crc_good(rx_flit);
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d channel %0d rst_n %0d peer %0d | tx %s kind %0d seq %0d ack %0d %h | rx %s kind %0d seq %0d ack %0d %h",
               cycle, CHANNEL, rst_n, peer_status.state, good ? "good" : "bad", flit[257:256], flit[264:258],
               flit[271:265], flit[255:240], rx_good ? "good" : "bad", rx_flit[257:256], rx_flit[264:258],
               rx_flit[271:265], rx_flit[255:240]);
    // a PRBS pattern that passes CRC-16 under the peer's steer maps (specification, Link states)
    if (rst_n && rx_good && peer_status.lane_prbs) begin
      st.prbs_good++;
      st.prbs_good_kind = rx_flit[257:256];
      st.prbs_good_seq = rx_flit[264:258];
      st.prbs_good_ack = rx_flit[271:265];
    end
    if (peer_status.lane_map != rx_map_seen)
      stored = 1'b0;
    rx_map_seen = peer_status.lane_map;
    // a failed flit is kept for charging only if it reads as the awaited DATA flit
    if (rst_n && !rx_good && cycle > reset_cycle + 2) begin
      st.dut_crc_bad_in++;
      if (in_run && (rx_flit[257:256] != KIND_DATA || rx_flit[264:258] != e_model)) begin
        st.uncharged++;
      end else if (in_run && !stored) begin
        stored = 1'b1;
        stored_raw = phy_rx_lane;
      end
    end
    if (rst_n && rx_good && rx_flit[257:256] == KIND_DATA)
      arrival[payload_index(rx_flit[255:0]) % QUEUE] = cycle;

    // starts of the peer that reach the base die
    if (rst_n && rx_good && rx_flit[257:256] == KIND_CTRL && rx_flit[255:248] == OP_START) begin
      if (start_epoch(rx_flit) != start_rx_epoch) begin
        start_rx_epoch_before = start_rx_epoch;
        start_rx_epoch = start_epoch(rx_flit);
        start_rx_change = cycle;
      end
      start_rx_cycle = cycle;
      if (!rx_flit[240 + FLAG_HEARD]) begin
        heard0_cycle = cycle;
        heard0_epoch = start_epoch(rx_flit);
      end else begin
        heard1_cycle = cycle;
        match_cycle[start_echo(rx_flit)] = cycle;
        if (dut_in_start && start_echo(rx_flit) != dut_epoch)
          st.stale_starts++;
        // the first match ends START and is not answered; every later one is
        if (dut_in_start && start_echo(rx_flit) == dut_epoch && first_match_cycle <= entry_cycle) begin
          first_match_cycle = cycle;
        end else if (!rx_flit[240 + FLAG_REPLY] && start_echo(rx_flit) == dut_epoch) begin
          request_cycle[request_tail % REQUESTS] = cycle;
          request_epoch[request_tail % REQUESTS] = start_epoch(rx_flit);
          request_due[request_tail % REQUESTS] = !dut_in_start || first_match_cycle > entry_cycle;
          request_tail++;
        end
      end
    end
    while (request_head != request_tail && cycle - request_cycle[request_head % REQUESTS] > ANSWER_CYCLES) begin
      if (request_due[request_head % REQUESTS] && !dut_in_start && entry_cycle < request_cycle[request_head % REQUESTS])
        error($sformatf("no reply within %0d cycles to a START(heard 1, epoch %0d, echo %0d) that reached the base die in RUN",
                        ANSWER_CYCLES, request_epoch[request_head % REQUESTS], dut_epoch));
      request_head++;
    end
    // acknowledgements count in RUN, from every CRC-good flit but a START
    kind = rx_flit[257:256];
    op = rx_flit[255:248];
    seq = rx_flit[264:258];
    ack = rx_flit[271:265];
    if (rst_n && ack_wait[ACK_DELAY - 1] && dut_run_pins && !dut_in_start) begin
      ack = ack_value[ACK_DELAY - 1];
      if (seq_dist(ack, u_model) <= seq_dist(w_pins, u_model)) begin
        for (logic [6:0] s = u_model; s != ack; s++)
          acked_at[s] = cycle - ACK_DELAY;
        if (ack != u_model)
          st.late_acks++;
        u_count += seq_dist(ack, u_model);
        u_model = ack;
      end
    end
    for (int i = ACK_DELAY - 1; i > 0; i--) begin
      ack_wait[i] = ack_wait[i - 1];
      ack_value[i] = ack_value[i - 1];
    end
    ack_wait[0] = rst_n && rx_good && !(kind == KIND_CTRL && op == OP_START);
    ack_value[0] = rx_flit[271:265];
    if (rst_n && rx_good && in_run) begin
      // an IDLE with seq E clears the error flag, so the next NAK is a first one, not a repeat
      if (kind == KIND_IDLE && seq == e_model)
        last_nak_valid = 1'b0;
      if (kind == KIND_NAK) begin
        last_nak_in = seq;
        last_nak_valid_in = 1'b1;
      end
      if (kind == KIND_NAK && seq_dist(seq, u_model) < seq_dist(w_pins, u_model)) begin
        u_count += seq_dist(seq, u_model);
        u_model = seq;
        nak_pending = 1'b1;
        nak_seq = seq;
        nak_cycle = cycle;
      end
      if (kind == KIND_DATA) begin
        if (seq == e_model) begin
          if (stored) begin
            charged = charge(stored_raw, phy_rx_lane, rx_map_seen);
            if (charged[159])
              st.uncharged++;
            for (int j = 0; j < 152; j++)
              if (charged[j])
                st.charged[j] = 1'b1;
            stored = 1'b0;
          end
          e_model = e_model + 7'd1;
          e_count++;
        end
      end
    end

    // fabric receive handshake
    if (rst_n && rx_valid_q && !rx_ready_q) begin
      if (!fab_rx_valid || fab_rx_data != rx_data_q)
        error($sformatf("fab_rx_valid dropped or fab_rx_data changed before it was taken: %h", rx_data_q));
    end
    if (!fab_rx_ready)
      rx_ready_low = cycle;
    if (rst_n && fab_rx_valid && (!rx_valid_q || rx_ready_q)) begin
      index = payload_index(fab_rx_data);
      latency = cycle - arrival[index % QUEUE];
      if (rx_ready_low < arrival[index % QUEUE] - 8 && latency >= 0) begin
        if (latency > 255)
          latency = 255;
        if (latency > st.max_rx_latency)
          st.max_rx_latency = 8'(latency);
        if (latency > RX_LATENCY_LIMIT)
          error($sformatf("receive latency %0d cycles for payload %0d (limit %0d)", latency,
                          index, RX_LATENCY_LIMIT));
      end
    end
    if (rst_n && fab_rx_valid && fab_rx_ready) begin
      p = fab_rx_data;
      index = payload_index(p);
      st.rx_delivered++;
      if (fab_ctl.measure)
        st.measure_rx++;
      if (!payload_ok(p, FROM_PEER, CHANNEL)) begin
        st.corrupted++;
        error($sformatf("corrupted payload on fab_rx_data: %h", p));
      end else if (index == rx_next) begin
        rx_next = index + 1;
      end else if (rx_jump && index == rx_jump_to) begin
        rx_jump = 1'b0;
        rx_next = index + 1;
      end else begin
        error($sformatf("fab_rx_data delivered payload %0d, expected %0d", index, rx_next));
        rx_next = index + 1;
      end
    end
    rx_valid_q = fab_rx_valid;
    rx_ready_q = fab_rx_ready;
    rx_data_q = fab_rx_data;

    // restarts of the peer drop what it had not seen acknowledged
    if (peer_status.epoch != peer_epoch) begin
      peer_epoch = peer_status.epoch;
      rx_jump = 1'b1;
      rx_jump_to = peer_status.resume_index;
      if (peer_rst) begin
        peer_jump = 1'b1;
        peer_jump_any = 1'b1;
      end
    end

    // payloads delivered at the peer
    if (deliver_valid) begin
      index = payload_index(deliver_data);
      st.peer_delivered++;
      if (fab_ctl.measure)
        st.measure_tx++;
      if (index == peer_next) begin
        peer_next = index + 1;
      end else if (peer_jump && (peer_jump_any ? index > peer_next : index == peer_jump_to)) begin
        peer_jump = 1'b0;
        peer_next = index + 1;
      end else begin
        error($sformatf("peer received payload %0d, expected %0d", index, peer_next));
        peer_next = index + 1;
      end
    end

    if (fab_ctl.measure)
      st.measure_cycles++;
    st.tx_index = tx_taken ? tx_index + 1 : tx_index;
    st.peer_next = peer_next;
    st.rx_next = rx_next;
    st.next_seq = w_pins;
    st.oldest_seq = u_model;
    st.captured = 16'(cap_count);
    st.in_run = in_run;
    status <= st;
  end

  // a reset with clk_link stopped leaves no low rst_n at any sampling edge
  always @(negedge rst_n)
    reset_seen = 1'b1;

  function automatic int unsigned tx_valid_index();
    return tx_taken ? tx_index + 1 : tx_index;
  endfunction

  // inputs change at the falling edge, away from every sampling edge
  always @(negedge clk_link) begin
    rst_low_q = !rst_n;
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    if (tx_taken) begin
      tx_index++;
      tx_taken = 1'b0;
      fab_tx_valid = 1'b0;
    end
    if (!fab_tx_valid && fab_ctl.tx_enable && tx_index < fab_ctl.tx_limit)
      fab_tx_valid = !(fab_ctl.tx_gaps && lfsr[4:3] == 2'b00);
    fab_tx_data = payload(TO_PEER, CHANNEL, tx_index);

    stall_phase = (stall_phase + 1) % 7;
    case (fab_ctl.rx_mode)
      2'd0: fab_rx_ready = 1'b1;
      2'd1: fab_rx_ready = stall_phase != 0;
      2'd2: fab_rx_ready = lfsr[9:8] != 2'b00;
      default: fab_rx_ready = 1'b0;
    endcase
  end

  initial begin
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -2;
    st = '0;
    cycle = 0;
    tx_index = 0;
    tx_taken = 1'b0;
    accept_head = 0;
    accept_tail = 0;
    lfsr = 32'h2468_ACE1 ^ 32'(CHANNEL * 977);
    rx_next = 0;
    rx_jump = 1'b0;
    rx_valid_q = 1'b0;
    rx_ready_q = 1'b1;
    rx_ready_low = -1000;
    peer_next = 0;
    peer_jump = 1'b0;
    peer_jump_any = 1'b0;
    peer_epoch = 0;
    w_pins = 0;
    resync = 1'b1;
    in_run = 1'b0;
    nonrun_cycle = 0;
    u_model = 0;
    u_count = 0;
    dut_run_pins = 1'b0;
    for (int i = 0; i < ACK_DELAY; i++) begin
      ack_wait[i] = 1'b0;
      ack_value[i] = 0;
    end
    epoch_base = 0;
    restart_pending = 1'b0;
    last_nak_seq = 0;
    last_nak_cycle = -1000000;
    last_nak_interval = 16'd0;
    replay_open = 1'b0;
    nak_pending = 1'b0;
    map_stable = 0;
    tx_map_seen = DEFAULT_MAPS;
    dut_tx_map = DEFAULT_MAPS;
    dut_map_held = 1'b0;
    dut_map_start = 1'b0;
    rx_map_seen = DEFAULT_MAPS;
    reset_cycle = -10;
    e_model = 0;
    e_count = 0;
    last_nak_e_count = 0;
    last_nak_valid = 1'b0;
    replay_seen = 1'b0;
    last_replay = 0;
    last_nak_in = 0;
    last_nak_valid_in = 1'b0;
    reset_run = 0;
    reset_seen = 1'b0;
    dut_in_start = 1'b1;
    dut_first_start = 1'b1;
    dut_epoch = 2'd0;
    entry_cycle = 0;
    for (int i = 0; i < 4; i++)
      match_cycle[i] = -1000000;
    first_match_cycle = -1000000;
    start_rx_cycle = -1000000;
    start_rx_epoch = 2'd0;
    start_rx_epoch_before = 2'd0;
    start_rx_change = -1000000;
    heard0_cycle = -1000000;
    heard0_epoch = 2'd0;
    heard1_cycle = -1000000;
    request_head = 0;
    request_tail = 0;
    after_reset = 1'b1;
    rst_low_q = 1'b0;
    stored = 1'b0;
    stall_phase = 0;
    cap_count = 0;
    capture_q = 1'b0;
    fab_tx_valid = 1'b0;
    fab_tx_data = '0;
    fab_rx_ready = 1'b1;
    for (int i = 0; i < 128; i++) begin
      seq_index[i] = 0;
      acked_at[i] = 0;
    end
    for (int i = 0; i < QUEUE; i++)
      arrival[i] = -1000;
    for (int j = 0; j < 152; j++)
      prbs_history[j] = '0;
    for (int j = 0; j < 152; j++) begin
      gen_state_at[j][0] = prbs_seed(j);
      for (int t = 1; t < 127; t++)
        gen_state_at[j][t] = prbs_next(gen_state_at[j][t - 1]);
    end
    prbs_steady = 0;
    step_reported = 1'b0;
  end

endmodule
