module d2d_peer
  import d2d_tb_pkg::*;
#(
  // phy latency in clk_link cycles each way; the peer answers in the next cycle
  parameter int PHY_DELAY = 2,
  parameter int LINK_ROLE = 1
) (
  input                    clk,
  input                    rst,
  input        [7:0]       channel,
  input        [303:0]     lane_in,
  output logic [303:0]     lane_out,
  input  peer_ctl_t        ctl,
  input  inject_t          inject_tx,
  input  inject_t          inject_rx,
  output peer_status_t     status,
  output logic             deliver_valid,
  output logic [255:0]     deliver_data
);

  localparam int START = 0;
  localparam int RUN = 1;
  localparam int TRAIN_S = 2;
  localparam int TRAIN_R = 3;

  localparam int STEER_PRBS = 0;
  localparam int STEER_MAPPED = 1;

  localparam int RESTORE_CHECK = 0;
  localparam int RESTORE_MAP = 1;

  localparam int TRAIN_ATTEMPTS = 4;
  localparam int MAPPED_NEEDED = 16;
  localparam int WINDOW = 64;

  // direction tags of payloads: 0 base die to compute die, 1 back
  localparam int TO_DUT = 1;
  localparam int FROM_DUT = 0;

  // the delay lines are PHY_MAX deep; ctl.phy_delay picks the tap, PHY_DELAY when it is 0
  localparam int PHY_MAX = 8;

  logic [303:0] rx_pipe [PHY_MAX];
  logic [303:0] tx_pipe [PHY_MAX];
  logic [39:0]  map_pipe [PHY_MAX];
  logic         prbs_pipe [PHY_MAX];
  logic [303:0] lane_next;
  int           phy_delay;

  logic [6:0]   gen_state [152];
  logic [6:0]   chk_history [152];
  logic [151:0] chk_error;

  int           state;
  logic         heard;
  logic [1:0]   start_number;
  logic [1:0]   other_number;
  logic         reply_due;
  logic [1:0]   reply_echo;
  int           start_flips_left;
  logic [39:0]  tx_map;
  logic [39:0]  rx_map;
  logic [39:0]  rx_map_good;

  logic [6:0]   w;
  logic [6:0]   u;
  logic [6:0]   r;
  logic         replaying;
  logic [255:0] replay_buf [WINDOW];
  int           replay_timer;

  logic [6:0]   e;
  logic         error_flag;
  logic         nak_due;
  logic         nak_armed;
  int           nak_timer;
  int           naks_same;
  logic [6:0]   held_ack;
  logic         holding;
  logic [7:0]   nak_req_seen;
  logic         nak_forced;

  int           linkdown_timer;

  logic [7:0]   attempt;
  int           steer_mode;
  int           restore_phase;
  int           train_timer;
  int           train_failures_in_row;
  logic [151:0] sticky;
  int           mapped_run;
  logic         requested;
  logic [2:0]   request_group;
  logic [4:0]   request_bond;
  logic         resume_now;
  logic         resume_owed;
  logic [7:0]   resumed_attempt;
  logic [7:0]   repair_seen;

  logic [255:0] sink [2];
  int           sink_count;
  int           sink_count_start;
  logic         bad_since_nak;
  logic [31:0]  lfsr;

  logic [7:0]   tx_req_seen;
  int           tx_flips_left;
  int           tx_gap_timer;
  logic [7:0]   rx_req_seen;
  int           rx_flips_left;
  int           rx_gap_timer;
  logic [6:0]   dut_next_new;

  // a training of the peer's own that crosses one of the other end (ctl.cross_req)
  int           peer_cycle;
  logic [7:0]   cross_seen;
  logic         cross_armed;
  int           cross_count;
  logic [7:0]   cross_last;
  int           cross_prev_at;
  int           cross_at;

  peer_status_t st;

  function automatic logic filter_hit(input int filter, input logic is_flit, input logic [287:0] flit,
                                      input logic replay);
    int kind;
    int op;
    kind = flit[257:256];
    op = flit[255:248];
    case (filter)
      MATCH_ANY: return 1'b1;
      MATCH_DATA_NEW: return is_flit && kind == KIND_DATA && !replay;
      MATCH_DATA_REPLAY: return is_flit && kind == KIND_DATA && replay;
      MATCH_NAK: return is_flit && kind == KIND_NAK;
      MATCH_IDLE: return is_flit && kind == KIND_IDLE;
      MATCH_START: return is_flit && kind == KIND_CTRL && op == OP_START;
      MATCH_TRAIN_REQ: return is_flit && kind == KIND_CTRL && op == OP_TRAIN_REQ;
      MATCH_MAP: return is_flit && kind == KIND_CTRL && op == OP_MAP;
      MATCH_MAPPED: return is_flit && kind == KIND_CTRL && op == OP_MAPPED;
      MATCH_RESUME: return is_flit && kind == KIND_CTRL && op == OP_RESUME;
      MATCH_DATA: return is_flit && kind == KIND_DATA;
      MATCH_NOT_START: return !(is_flit && kind == KIND_CTRL && op == OP_START);
      MATCH_PRBS: return !is_flit;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [303:0] stuck(input inject_t inj, input logic [303:0] bonds);
    logic [303:0] b;
    b = bonds;
    if (inj.stuck_en)
      b[2 * inj.stuck_bond +: 2] = inj.stuck_value;
    return b;
  endfunction

  task automatic clear_sequence_state();
    w = 0;
    u = 0;
    r = 0;
    replaying = 1'b0;
    replay_timer = 0;
    e = 0;
    error_flag = 1'b0;
    nak_due = 1'b0;
    nak_armed = 1'b0;
    nak_timer = 0;
    naks_same = 0;
    bad_since_nak = 1'b0;
    resume_owed = 1'b0;
    resume_now = 1'b0;
    reply_due = 1'b0;
  endtask

  // every entry into START adds one to the start number (specification, Link start)
  task automatic restart(input logic by_linkdown, input logic [1:0] epoch);
    st.last_dropped = 16'(seq_dist(w, u));
    if (by_linkdown)
      st.linkdowns++;
    else
      st.restarts++;
    clear_sequence_state();
    state = START;
    heard = !by_linkdown;
    other_number = epoch;
    start_number = start_number + 2'd1;
    start_flips_left = ctl.start_flips;
    linkdown_timer = 0;
    tx_map = DEFAULT_MAPS;
    rx_map = DEFAULT_MAPS;
    rx_map_good = DEFAULT_MAPS;
    st.epoch++;
    st.resume_index = st.src_count;
  endtask

  task automatic start_replay(input logic [6:0] from);
    r = from;
    replaying = 1'b1;
    replay_timer = 0;
    st.replays++;
  endtask

  task automatic enter_run();
    state = RUN;
    error_flag = 1'b0;
    naks_same = 0;
    bad_since_nak = 1'b0;
  endtask

  task automatic enter_run_from_training();
    enter_run();
    if (u != w)
      start_replay(u);
  endtask

  task automatic begin_attempt();
    attempt = attempt + 8'd1;
    state = TRAIN_R;
    restore_phase = RESTORE_CHECK;
    train_timer = 0;
    sticky = '0;
    mapped_run = 0;
  endtask

  task automatic start_restore_training(input logic with_request, input logic [2:0] group,
                                        input logic [4:0] bond);
    requested = with_request;
    request_group = group;
    request_bond = bond;
    train_failures_in_row = 0;
    begin_attempt();
  endtask

  task automatic fail_attempt();
    st.train_failures++;
    train_failures_in_row++;
    rx_map = rx_map_good;
    if (train_failures_in_row >= TRAIN_ATTEMPTS)
      restart(1'b1, other_number);
    else
      begin_attempt();
  endtask

  // choose maps from the sticky errors; returns 0 when the attempt fails
  function automatic logic choose_maps(output logic [39:0] maps);
    int count;
    int bad;
    int m;
    logic ok;
    maps = rx_map_good;
    ok = sticky != '1;
    for (int g = 0; g < 8; g++) begin
      count = 0;
      bad = 0;
      for (int k = 0; k < 19; k++) begin
        if (sticky[19 * g + k]) begin
          count++;
          bad = k;
        end
      end
      m = map_of(rx_map_good, g);
      if (count > 2)
        ok = 1'b0;
      if (requested) begin
        if (g == request_group && request_bond <= 18 && m == 18 && (count == 0 || (count == 1 && bad == request_bond)))
          maps[5 * g +: 5] = request_bond;
      end else begin
        if (count == 1 && (m == 18 || m == bad))
          maps[5 * g +: 5] = 5'(bad);
        else if (count > 0)
          ok = 1'b0;
      end
    end
    return ok;
  endfunction

  task automatic follow_training(input logic [7:0] n);
    if (state == TRAIN_R)
      rx_map = rx_map_good;
    state = TRAIN_S;
    attempt = n;
    steer_mode = STEER_PRBS;
  endtask

  always @(posedge clk) begin
    logic [303:0] raw;
    logic [287:0] flit;
    logic [287:0] pre_flit;
    logic         good;
    logic         pre_good;
    logic         replay_tag;
    int           kind;
    int           op;
    logic [7:0]   flit_attempt;
    logic         is_start;
    logic [6:0]   ack;
    logic [6:0]   u_before;
    logic [287:0] out_flit;
    logic         out_is_flit;
    logic         out_replay;
    logic [303:0] prbs;
    logic [303:0] bonds;
    logic [7:0]   check;
    logic         sink_ready;
    logic [39:0]  new_maps;
    logic         deliver;
    logic [255:0] delivered;

    phy_delay = ctl.phy_delay == 4'd0 ? PHY_DELAY : ctl.phy_delay > PHY_MAX ? PHY_MAX : int'(ctl.phy_delay);
    raw = rx_pipe[phy_delay - 1];
    for (int i = PHY_MAX - 1; i > 0; i--)
      rx_pipe[i] <= rx_pipe[i - 1];
    rx_pipe[0] <= lane_in;
    lane_next <= tx_pipe[phy_delay - 1];
    st.lane_map = map_pipe[phy_delay - 1];
    st.lane_prbs = prbs_pipe[phy_delay - 1];
    for (int i = PHY_MAX - 1; i > 0; i--) begin
      tx_pipe[i] <= tx_pipe[i - 1];
      map_pipe[i] <= map_pipe[i - 1];
      prbs_pipe[i] <= prbs_pipe[i - 1];
    end

    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    deliver = 1'b0;
    delivered = '0;

    // fabric side stays outside the link reset
    case (ctl.sink_mode)
      2'd0: sink_ready = 1'b1;
      2'd1: sink_ready = lfsr[3:2] != 2'b00;
      default: sink_ready = 1'b0;
    endcase
    sink_count_start = sink_count;
    if (sink_ready && sink_count > 0) begin
      deliver = 1'b1;
      delivered = sink[0];
      sink[0] = sink[1];
      sink_count--;
      st.delivered++;
      if (!payload_ok(delivered, FROM_DUT, channel)) begin
        $display("MISMATCH peer %0d: corrupted payload delivered, index %0d data %h", channel,
                 payload_index(delivered), delivered);
        st.errors++;
      end
    end

    for (int j = 0; j < 152; j++)
      prbs[2 * j +: 2] = prbs_bits(gen_state[j]);

    // the generators run through the peer's reset, so its restart charges no spare at the other end
    for (int j = 0; j < 152; j++)
      gen_state[j] = prbs_next(gen_state[j]);

    if (rst) begin
      for (int j = 0; j < 152; j++)
        chk_history[j] = '0;
      clear_sequence_state();
      state = START;
      heard = 1'b0;
      start_number = 2'd0;
      other_number = 2'd0;
      start_flips_left = 0;
      tx_map = DEFAULT_MAPS;
      rx_map = DEFAULT_MAPS;
      rx_map_good = DEFAULT_MAPS;
      attempt = 0;
      steer_mode = STEER_PRBS;
      restore_phase = RESTORE_CHECK;
      linkdown_timer = 0;
      holding = 1'b0;
      nak_req_seen = ctl.nak_req;
      nak_forced = 1'b0;
      resumed_attempt = 8'hFF;
      repair_seen = ctl.repair_req;
      tx_req_seen = inject_tx.flip_req;
      rx_req_seen = inject_rx.flip_req;
      tx_flips_left = 0;
      rx_flips_left = 0;
      tx_gap_timer = 0;
      rx_gap_timer = 0;
      train_timer = 0;
      train_failures_in_row = 0;
      sticky = '0;
      mapped_run = 0;
      requested = 1'b0;
      held_ack = 0;
      dut_next_new = 0;
      cross_seen = ctl.cross_req;
      cross_armed = 1'b0;
      cross_at = -1;
      st.epoch++;
      st.resume_index = st.src_count;
      tx_pipe[0] <= prbs;
      map_pipe[0] <= DEFAULT_MAPS;
      prbs_pipe[0] <= 1'b1;
    end else begin

      // receive side injection, judged on the flit as the base die sent it
      pre_flit = restore(raw, rx_map);
      pre_good = crc_good(pre_flit);
      replay_tag = 1'b0;
      if (pre_good && pre_flit[257:256] == KIND_DATA) begin
        replay_tag = pre_flit[264:258] != dut_next_new;
        if (!replay_tag)
          dut_next_new = dut_next_new + 7'd1;
      end
      if (pre_good && pre_flit[257:256] == KIND_CTRL && pre_flit[255:248] == OP_START &&
          !pre_flit[240 + FLAG_REPLY])
        dut_next_new = 0;
      if (inject_rx.flip_req != rx_req_seen) begin
        rx_req_seen = inject_rx.flip_req;
        rx_flips_left = inject_rx.flip_count;
        rx_gap_timer = 0;
      end
      if (rx_gap_timer > 0)
        rx_gap_timer--;
      if (rx_flips_left > 0 && rx_gap_timer == 0 &&
          filter_hit(inject_rx.flip_filter, pre_good, pre_flit, replay_tag)) begin
        raw = raw ^ inject_rx.flip_mask;
        rx_flips_left--;
        rx_gap_timer = inject_rx.flip_gap;
        st.flips_rx++;
      end
      raw = stuck(inject_rx, raw);

      for (int j = 0; j < 152; j++) begin
        check = prbs_check(chk_history[j], raw[2 * j +: 2]);
        chk_history[j] = check[6:0];
        chk_error[j] = check[7];
      end

      flit = restore(raw, rx_map);
      good = crc_good(flit);
      kind = flit[257:256];
      op = flit[255:248];
      flit_attempt = flit[239:232];
      ack = flit[271:265];

      if (good)
        linkdown_timer = 0;
      else
        linkdown_timer++;
      if (!good && state == RUN)
        st.crc_bad++;

      // acknowledgement, then nak, only in RUN, where the other end never sends PRBS; a START's ack is never
      // used, so a restart counts w - u as it was
      is_start = good && kind == KIND_CTRL && op == OP_START;
      u_before = u;
      if (good && state == RUN && !is_start) begin
        if (seq_dist(ack, u) <= seq_dist(w, u))
          u = ack;
      end

      // a start in RUN, TRAIN_R or TRAIN_S: heard = 0 restarts, a match is answered once, others are ignored
      if (is_start && state != START) begin
        if (!flit[240 + FLAG_HEARD]) begin
          restart(1'b0, start_epoch(flit));
        end else if (start_echo(flit) == start_number && !flit[240 + FLAG_REPLY]) begin
          reply_due = 1'b1;
          reply_echo = start_epoch(flit);
        end
      end

      case (state)
        START: begin
          if (is_start) begin
            heard = 1'b1;
            other_number = start_epoch(flit);
            if (flit[240 + FLAG_HEARD] && start_echo(flit) == start_number)
              enter_run();
          end
        end

        RUN: begin
          if (good && kind == KIND_CTRL && op == OP_TRAIN_REQ) begin
            follow_training(flit_attempt);
          end else if (good && kind == KIND_CTRL && op == OP_MAPPED) begin
            if (flit_attempt == resumed_attempt)
              resume_owed = 1'b1;
          end else if (good && kind == KIND_NAK) begin
            if (seq_dist(flit[264:258], u) < seq_dist(w, u)) begin
              u = flit[264:258];
              start_replay(u);
            end
          end else if (good && kind == KIND_DATA) begin
            if (flit[264:258] == e) begin
              if (sink_count_start < 2) begin
                sink[sink_count] = flit[255:0];
                sink_count++;
                e = e + 7'd1;
                error_flag = 1'b0;
                naks_same = 0;
              end else begin
                error_flag = 1'b1;
              end
            end else if (seq_dist(e, flit[264:258]) >= 1 && seq_dist(e, flit[264:258]) <= WINDOW) begin
              // duplicate, discarded
            end else begin
              error_flag = 1'b1;
            end
          end else if (good && kind == KIND_IDLE) begin
            error_flag = flit[264:258] != e;
          end else if (!good) begin
            error_flag = 1'b1;
            bad_since_nak = 1'b1;
          end
        end

        TRAIN_S: begin
          if (good && kind == KIND_CTRL && op == OP_TRAIN_REQ && flit_attempt != attempt) begin
            follow_training(flit_attempt);
          end else if (good && kind == KIND_CTRL && op == OP_MAP && flit_attempt == attempt) begin
            tx_map = flit[39:0];
            steer_mode = STEER_MAPPED;
          end else if (good && ((kind == KIND_CTRL && op == OP_RESUME && flit_attempt == attempt) ||
                                (kind == KIND_DATA && steer_mode == STEER_MAPPED))) begin
            // the DATA flit ends the training and is not delivered: only RUN delivers
            enter_run_from_training();
          end
        end

        TRAIN_R: begin
          if (good && kind == KIND_CTRL && op == OP_TRAIN_REQ && LINK_ROLE == 1 && !ctl.role_base) begin
            follow_training(flit_attempt);
          end else if (restore_phase == RESTORE_MAP) begin
            if (good && kind == KIND_CTRL && op == OP_MAPPED && flit_attempt == attempt && flit[39:0] == rx_map)
              mapped_run++;
            else
              mapped_run = 0;
          end
        end

        default: state = START;
      endcase

      if (state == TRAIN_R) begin
        train_timer++;
        if (restore_phase == RESTORE_CHECK) begin
          if (train_timer > ctl.train_window / 4 && train_timer <= ctl.train_window / 4 + ctl.train_window)
            sticky = sticky | chk_error;
          if (train_timer == ctl.train_window / 4 + ctl.train_window) begin
            if (choose_maps(new_maps)) begin
              rx_map = new_maps;
              restore_phase = RESTORE_MAP;
              mapped_run = 0;
            end else begin
              fail_attempt();
            end
          end
        end else if (mapped_run >= MAPPED_NEEDED) begin
          rx_map_good = rx_map;
          resumed_attempt = attempt;
          resume_now = 1'b1;
          st.trainings++;
          enter_run_from_training();
        end
        if (state == TRAIN_R && train_timer >= 4 * ctl.train_window)
          fail_attempt();
      end

      if ((state == RUN || state == TRAIN_S || state == START) && linkdown_timer >= ctl.linkdown_cycles)
        restart(1'b1, other_number);

      // nak timing: the first NAK at once, a repeat once the cycles since the last one reach
      // NAK_INTERVAL, so a lower NAK_INTERVAL acts at once; a due NAK stays due in RUN until it is sent
      if (state == RUN && error_flag) begin
        nak_timer++;
        if (!nak_armed || nak_timer >= ctl.nak_interval) begin
          nak_due = 1'b1;
          nak_armed = 1'b1;
          nak_timer = 0;
        end
      end else begin
        nak_timer = 0;
        nak_armed = 1'b0;
        if (state != RUN)
          nak_due = 1'b0;
      end

      // replay timer counts cycles without a change of u
      if (u != u_before || u == w)
        replay_timer = 0;
      else if (state == RUN)
        replay_timer++;
      if (state == RUN && replay_timer >= ctl.replay_timeout)
        start_replay(u);

      // a crossing training: timed from the other end's TRAIN_REQ flits as they reach the peer, and started from
      // TRAIN_S before any MAP of the other end, so the peer's steer maps are still the confirmed ones
      if (ctl.cross_req != cross_seen) begin
        cross_seen = ctl.cross_req;
        cross_armed = 1'b1;
        cross_count = 0;
        cross_at = -1;
      end
      if (cross_armed && good && kind == KIND_CTRL && op == OP_TRAIN_REQ &&
          (cross_count == 0 || flit_attempt != cross_last)) begin
        cross_count++;
        cross_last = flit_attempt;
        if (cross_count == int'(ctl.cross_attempt)) begin
          cross_at = peer_cycle + (peer_cycle - cross_prev_at) + int'($signed(ctl.cross_offset));
          cross_armed = 1'b0;
        end
        cross_prev_at = peer_cycle;
      end
      if (cross_at >= 0 && peer_cycle >= cross_at) begin
        cross_at = -1;
        if (state == TRAIN_S) begin
          start_restore_training(1'b0, 3'd0, 5'd0);
          st.crosses++;
        end else begin
          st.crosses_missed++;
        end
      end

      if (state == RUN && ctl.repair_req != repair_seen) begin
        repair_seen = ctl.repair_req;
        start_restore_training(1'b1, ctl.repair_group, ctl.repair_bond);
      end else begin
        repair_seen = ctl.repair_req;
      end

      if (ctl.ack_hold && !holding)
        held_ack = e;
      holding = ctl.ack_hold;

      if (ctl.nak_req != nak_req_seen) begin
        nak_req_seen = ctl.nak_req;
        nak_forced = state == RUN;
      end

      // transmit choice
      out_is_flit = 1'b1;
      out_replay = 1'b0;
      out_flit = '0;
      if (state == START) begin
        out_flit = make_flit(KIND_CTRL, 0, e, start_payload(heard, start_number, other_number, 1'b0));
        if (start_flips_left > 0) begin
          out_flit[255] = !out_flit[255];
          start_flips_left--;
          st.flips_tx++;
        end
      end else if (reply_due && !(state == RUN && replaying && r != w)) begin
        // in RUN an answer waits for the end of a replay
        out_flit = make_flit(KIND_CTRL, 0, e, start_payload(1'b1, start_number, reply_echo, 1'b1));
        reply_due = 1'b0;
        st.replies++;
      end else case (state)
        TRAIN_S: begin
          if (steer_mode == STEER_PRBS)
            out_is_flit = 1'b0;
          else
            out_flit = make_flit(KIND_CTRL, 0, e, ctrl_payload(OP_MAPPED, attempt, 8'd0, tx_map));
        end
        TRAIN_R: begin
          if (restore_phase == RESTORE_CHECK)
            out_flit = make_flit(KIND_CTRL, 0, e, ctrl_payload(OP_TRAIN_REQ, attempt, 8'd0, '0));
          else
            out_flit = make_flit(KIND_CTRL, 0, e, ctrl_payload(OP_MAP, attempt, 8'd0, rx_map));
        end
        default: begin
          if (resume_now) begin
            out_flit = make_flit(KIND_CTRL, 0, e, ctrl_payload(OP_RESUME, resumed_attempt, 8'd0, '0));
            resume_now = 1'b0;
          end else if (nak_forced) begin
            out_flit = make_flit(KIND_NAK, ctl.nak_seq, e, '0);
            nak_forced = 1'b0;
            st.naks_sent++;
          end else if (nak_due && !ctl.suppress_nak) begin
            out_flit = make_flit(KIND_NAK, e, e, '0);
            nak_due = 1'b0;
            st.naks_sent++;
            naks_same = bad_since_nak ? naks_same + 1 : 0;
            bad_since_nak = 1'b0;
            if (naks_same >= ctl.retrain_naks)
              start_restore_training(1'b0, 3'd0, 5'd0);
          end else if (replaying && r != w) begin
            out_flit = make_flit(KIND_DATA, r, e, replay_buf[r[5:0]]);
            out_replay = 1'b1;
            r = r + 7'd1;
            if (r == w)
              replaying = 1'b0;
          end else if (resume_owed) begin
            // an answer takes the first slot after the replay
            out_flit = make_flit(KIND_CTRL, 0, e, ctrl_payload(OP_RESUME, resumed_attempt, 8'd0, '0));
            resume_owed = 1'b0;
          end else begin
            replaying = 1'b0;
            if (ctl.src_enable && st.src_count < ctl.src_limit && seq_dist(w, u) < WINDOW &&
                !(ctl.src_gaps && lfsr[7:5] == 3'd0)) begin
              replay_buf[w[5:0]] = payload(TO_DUT, channel, st.src_count);
              out_flit = make_flit(KIND_DATA, w, e, replay_buf[w[5:0]]);
              w = w + 7'd1;
              st.src_count++;
            end else begin
              out_flit = make_flit(KIND_IDLE, w, e, '0);
            end
          end
        end
      endcase

      if (holding && out_is_flit && state == RUN)
        out_flit = make_flit(out_flit[257:256], out_flit[264:258], held_ack, out_flit[255:0]);

      if (out_is_flit)
        bonds = steer(out_flit, tx_map, prbs);
      else
        bonds = prbs;

      // transmit side injection
      if (inject_tx.flip_req != tx_req_seen) begin
        tx_req_seen = inject_tx.flip_req;
        tx_flips_left = inject_tx.flip_count;
        tx_gap_timer = 0;
      end
      if (tx_gap_timer > 0)
        tx_gap_timer--;
      if (tx_flips_left > 0 && tx_gap_timer == 0 &&
          filter_hit(inject_tx.flip_filter, out_is_flit, out_flit, out_replay)) begin
        bonds = bonds ^ inject_tx.flip_mask;
        tx_flips_left--;
        tx_gap_timer = inject_tx.flip_gap;
        st.flips_tx++;
      end
      bonds = stuck(inject_tx, bonds);
      tx_pipe[0] <= bonds;
      map_pipe[0] <= tx_map;
      prbs_pipe[0] <= !out_is_flit;
    end

    peer_cycle++;
    st.state = 2'(state);
    st.tx_map = tx_map;
    st.rx_map = rx_map;
    st.attempt = attempt;
    st.expected = e;
    status <= st;
    deliver_valid <= deliver;
    deliver_data <= delivered;
  end

  always @(negedge clk)
    lane_out <= lane_next;

  initial begin
    st = '0;
    sink_count = 0;
    lfsr = 32'h1357_9BDF ^ 32'(channel);
    lane_out = '0;
    lane_next = '0;
    for (int i = 0; i < PHY_MAX; i++) begin
      rx_pipe[i] = '0;
      tx_pipe[i] = '0;
      map_pipe[i] = DEFAULT_MAPS;
      prbs_pipe[i] = 1'b1;
    end
    for (int j = 0; j < 152; j++) begin
      gen_state[j] = prbs_seed(j);
      chk_history[j] = '0;
    end
    clear_sequence_state();
    state = START;
    heard = 1'b0;
    start_number = 2'd0;
    other_number = 2'd0;
    reply_echo = 2'd0;
    start_flips_left = 0;
    tx_map = DEFAULT_MAPS;
    rx_map = DEFAULT_MAPS;
    rx_map_good = DEFAULT_MAPS;
    attempt = 0;
    steer_mode = STEER_PRBS;
    restore_phase = RESTORE_CHECK;
    train_timer = 0;
    train_failures_in_row = 0;
    sticky = '0;
    mapped_run = 0;
    requested = 1'b0;
    request_group = 0;
    request_bond = 0;
    resumed_attempt = 8'hFF;
    repair_seen = 0;
    linkdown_timer = 0;
    holding = 1'b0;
    held_ack = 0;
    nak_req_seen = 0;
    nak_forced = 1'b0;
    tx_req_seen = 0;
    rx_req_seen = 0;
    tx_flips_left = 0;
    rx_flips_left = 0;
    tx_gap_timer = 0;
    rx_gap_timer = 0;
    dut_next_new = 0;
    peer_cycle = 0;
    cross_seen = 0;
    cross_armed = 1'b0;
    cross_count = 0;
    cross_last = 0;
    cross_prev_at = 0;
    cross_at = -1;
    deliver_valid = 1'b0;
    deliver_data = '0;
    status = '0;
  end

endmodule
