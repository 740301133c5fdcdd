module d2d_link_ctrl (
  input          clk,
  input          rst,

  // receive check verdict
  input          rx_good,
  input  [1:0]   rx_kind,
  input  [7:0]   rx_op,
  input          rx_heard,
  input          rx_reply,
  input  [7:0]   rx_attempt,
  input  [39:0]  rx_maps,
  input          retrain_req,
  input  [6:0]   retrain_seq,
  input  [7:0]   retrain_count,

  // protocol units
  input  [6:0]   window,
  output         run,
  output         start_state,
  output         ack_use,
  output         seq_clear,
  output         run_enter,
  output         run_entry,

  // transmit build
  output [7:0]   ctrl_op,
  output [3:0]   ctrl_flags,
  output [7:0]   ctrl_attempt,
  output [39:0]  ctrl_maps,
  output         ctrl_req,
  input          ctrl_sent,

  // steer, restore and bond monitor
  output         prbs_all,
  output         map_load,
  output [39:0]  tx_map,
  output [39:0]  rx_map,
  output         count_en,
  output         train_sample,
  output         train_clear,
  input  [151:0] train_err,
  output         map_changed,

  // ring segment configuration and status
  input          link_role,
  input  [15:0]  linkdown_cycles,
  input  [15:0]  train_window,
  input          repair_req_valid,
  input  [2:0]   repair_req_group,
  input  [4:0]   repair_req_bond,
  output [1:0]   link_state,
  output [7:0]   attempt,
  output [1:0]   repair_status,
  output         inc_dropped,
  output [6:0]   dropped_count,

  // ring segment events
  output         link_event_valid,
  input          link_event_ready,
  output [15:0]  link_event_code,
  output [15:0]  link_event_data
);

  localparam [1:0] STATE_START = 2'd0;
  localparam [1:0] STATE_RUN = 2'd1;
  localparam [1:0] STATE_TRAIN_S = 2'd2;
  localparam [1:0] STATE_TRAIN_R = 2'd3;

  localparam [1:0] KIND_DATA = 2'd1;
  localparam [1:0] KIND_CTRL = 2'd3;

  localparam [7:0] OP_START = 8'd1;
  localparam [7:0] OP_TRAIN_REQ = 8'd2;
  localparam [7:0] OP_MAP = 8'd3;
  localparam [7:0] OP_MAPPED = 8'd4;
  localparam [7:0] OP_RESUME = 8'd5;

  // restore end phases
  localparam [1:0] PHASE_SETTLE = 2'd0;
  localparam [1:0] PHASE_SAMPLE = 2'd1;
  localparam [1:0] PHASE_CHOOSE = 2'd2;
  localparam [1:0] PHASE_MAP = 2'd3;

  // training reasons; a rejected request keeps the confirmed maps
  localparam [1:0] REASON_REQUEST = 2'd0;
  localparam [1:0] REASON_HARD = 2'd1;
  localparam [1:0] REASON_KEEP = 2'd2;

  localparam [2:0] TRAIN_ATTEMPTS = 3'd4;
  localparam [4:0] MAPPED_NEEDED = 5'd16;
  localparam [4:0] MAP_SPARE = 5'd18;
  localparam [39:0] MAPS_RESET = {8{MAP_SPARE}};

  localparam [3:0] EVENT_REPAIR_DONE = 4'd2;
  localparam [3:0] EVENT_REPAIR_FAILED = 4'd3;
  localparam [3:0] EVENT_LINK_RESTART = 4'd4;
  localparam [3:0] EVENT_RETRAIN = 4'd5;

  localparam [2:0] FAIL_REJECTED = 3'd1;
  localparam [2:0] FAIL_EXHAUSTED = 3'd2;
  localparam [2:0] FAIL_NOT_ACCEPTED = 3'd3;

  localparam [1:0] STATUS_BUSY = 2'd1;
  localparam [1:0] STATUS_DONE = 2'd2;
  localparam [1:0] STATUS_FAILED = 2'd3;

  // set bits of one group's 19 bonds, saturating at 3
  function automatic [1:0] count_errors(input [18:0] bits);
    integer i;
    begin
      count_errors = 2'd0;
      for (i = 0; i < 19; i = i + 1) begin
        if (bits[i] & count_errors != 2'd3) begin
          count_errors = count_errors + 2'd1;
        end
      end
    end
  endfunction

  // one bit per group whose map differs
  function automatic [7:0] groups_changed(input [39:0] maps, input [39:0] confirmed);
    integer i;
    begin
      for (i = 0; i < 8; i = i + 1) begin
        groups_changed[i] = maps[5*i +: 5] != confirmed[5*i +: 5];
      end
    end
  endfunction

  function automatic [2:0] lowest_group(input [7:0] bits);
    integer i;
    begin
      lowest_group = 3'd0;
      for (i = 7; i >= 0; i = i - 1) begin
        if (bits[i]) begin
          lowest_group = i[2:0];
        end
      end
    end
  endfunction

  function automatic [4:0] lowest_error(input [18:0] bits);
    integer i;
    begin
      lowest_error = 5'd0;
      for (i = 18; i >= 0; i = i - 1) begin
        if (bits[i]) begin
          lowest_error = i[4:0];
        end
      end
    end
  endfunction

  reg  [1:0]  state_q;
  reg  [1:0]  state_d;
  reg         heard_q;
  reg         heard_d;
  reg  [1:0]  epoch_q;
  reg  [1:0]  epoch_d;
  reg  [1:0]  peer_epoch_q;
  reg  [1:0]  peer_epoch_d;
  reg  [6:0]  replies_q;
  reg  [6:0]  replies_d;
  reg  [1:0]  reply_echo_q;
  reg  [1:0]  reply_echo_d;
  reg  [7:0]  attempt_q;
  reg  [7:0]  attempt_d;
  reg  [39:0] tx_map_q;
  reg  [39:0] tx_map_d;
  reg  [39:0] rx_map_q;
  reg  [39:0] rx_map_d;
  reg  [39:0] good_map_q;
  reg  [39:0] good_map_d;
  reg  [39:0] tx_good_map_q;
  reg  [39:0] tx_good_map_d;
  reg         mapped_q;
  reg         mapped_d;
  reg  [1:0]  phase_q;
  reg  [1:0]  phase_d;
  reg  [15:0] phase_timer_q;
  reg  [15:0] phase_timer_d;
  reg  [17:0] attempt_timer_q;
  reg  [17:0] attempt_timer_d;
  reg  [4:0]  confirm_q;
  reg  [4:0]  confirm_d;
  reg  [1:0]  reason_q;
  reg  [1:0]  reason_d;
  reg  [2:0]  request_group_q;
  reg  [2:0]  request_group_d;
  reg  [4:0]  request_bond_q;
  reg  [4:0]  request_bond_d;
  reg  [2:0]  failures_q;
  reg  [2:0]  failures_d;
  reg  [1:0]  status_q;
  reg  [1:0]  status_d;
  reg         resume_q;
  reg         resume_d;
  reg  [15:0] linkdown_timer_q;
  reg  [15:0] linkdown_timer_d;
  reg         run_enter_q;
  reg         map_changed_q;
  reg         seq_clear_d;
  reg         inc_dropped_d;
  reg         fail_new;
  reg  [2:0]  fail_reason;
  reg         notice_new;
  reg  [15:0] notice_code_d;
  reg  [15:0] notice_data_d;
  reg         done_rx_new;
  reg         done_tx_new;

  // received control flits
  wire        got_ctrl;
  wire        own_attempt;
  wire        got_start;
  wire        got_train_req;
  wire        got_map;
  wire        got_mapped;
  wire        got_resume;
  wire        got_data;
  wire [1:0]  rx_start_epoch;
  wire [1:0]  rx_start_echo;
  wire        start_match;
  wire        start_answer;
  wire        peer_restart;
  wire        link_down;
  wire        abandon;
  wire        attempt_failed;
  wire        give_up;
  wire        restart;
  wire        request_start;
  wire        request_refuse;

  assign got_ctrl = rx_good & rx_kind == KIND_CTRL;
  assign own_attempt = rx_attempt == attempt_q;
  assign got_start = got_ctrl & rx_op == OP_START;
  assign got_train_req = got_ctrl & rx_op == OP_TRAIN_REQ;
  assign got_map = got_ctrl & rx_op == OP_MAP & own_attempt;
  assign got_mapped = got_ctrl & rx_op == OP_MAPPED & own_attempt;
  assign got_resume = got_ctrl & rx_op == OP_RESUME & own_attempt;
  assign got_data = rx_good & rx_kind == KIND_DATA;

  // a START has no attempt number; its attempt byte carries the two start numbers
  assign rx_start_epoch = rx_attempt[1:0];
  assign rx_start_echo = rx_attempt[3:2];

  // a START that has heard this end's current start
  assign start_match = got_start & rx_heard & rx_start_echo == epoch_q;

  // outside START only a START without heard is a restart of the other end;
  // a matching one without reply waits for this end's answer
  assign peer_restart = got_start & ~rx_heard & state_q != STATE_START;
  assign start_answer = start_match & ~rx_reply & state_q != STATE_START;

  // replies owed, one per START; they all echo one start of the other end,
  // since its next start restarts this end first
  wire        reply_pending;
  wire        reply_sent;

  assign reply_pending = replies_q != 7'd0;
  assign reply_sent = reply_pending & (state_q != STATE_RUN | ctrl_sent);

  // only the restore end of a training has no link down: its attempts time out.
  // The timer stops at LINKDOWN_CYCLES, so a smaller value written while it
  // runs acts at once.
  assign link_down = state_q != STATE_TRAIN_R & linkdown_timer_q >= linkdown_cycles;

  // training outcome from the sticky PRBS errors in two register stages:
  // per group the error count and the lowest erroring bond (E1), then the
  // maps and the verdict (E2). The choice waits for both in PHASE_CHOOSE.
  localparam [15:0] CHOOSE_WAIT = 16'd2;

  reg  [15:0] group_count_q;
  reg  [39:0] group_lowest_q;
  reg  [7:0]  group_clean_q;
  reg  [39:0] chosen_map_q;
  reg  [39:0] chosen_map_d;
  reg         choose_fail_q;
  reg         choose_fail_d;
  reg         choose_reject_q;
  reg         choose_reject_d;
  wire        choose_ready;
  integer     g;

  // a group is clean when no bond but the requested one shows errors
  always @(posedge clk) begin
    for (g = 0; g < 8; g = g + 1) begin
      group_count_q[2*g +: 2] <= count_errors(train_err[19*g +: 19]);
      group_lowest_q[5*g +: 5] <= lowest_error(train_err[19*g +: 19]);
      group_clean_q[g] <= (train_err[19*g +: 19] & ~(19'd1 << request_bond_q)) == 19'd0;
    end
  end

  // a group of 19 bonds with every bond erroring counts 3, so the spec's
  // "no bond was error-free" is within the count test
  always @* begin
    chosen_map_d = good_map_q;
    choose_fail_d = 1'b0;
    choose_reject_d = 1'b0;
    for (g = 0; g < 8; g = g + 1) begin
      if (group_count_q[2*g +: 2] == 2'd3) begin
        choose_fail_d = 1'b1;
      end
    end
    if (reason_q == REASON_REQUEST) begin
      for (g = 0; g < 8; g = g + 1) begin
        if (g[2:0] == request_group_q) begin
          if (request_bond_q <= MAP_SPARE & good_map_q[5*g +: 5] == MAP_SPARE & group_clean_q[g]) begin
            chosen_map_d[5*g +: 5] = request_bond_q;
          end else begin
            choose_reject_d = 1'b1;
          end
        end
      end
    end
    if (reason_q == REASON_HARD) begin
      for (g = 0; g < 8; g = g + 1) begin
        if (group_count_q[2*g +: 2] == 2'd1) begin
          if (good_map_q[5*g +: 5] >= MAP_SPARE | good_map_q[5*g +: 5] == group_lowest_q[5*g +: 5]) begin
            chosen_map_d[5*g +: 5] = group_lowest_q[5*g +: 5];
          end else begin
            choose_fail_d = 1'b1;
          end
        end
        if (group_count_q[2*g +: 2] == 2'd2) begin
          choose_fail_d = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    chosen_map_q <= chosen_map_d;
    choose_fail_q <= choose_fail_d;
    choose_reject_q <= choose_reject_d;
  end

  assign choose_ready = phase_q == PHASE_CHOOSE & phase_timer_q == CHOOSE_WAIT;

  wire [15:0] failed_code_base;
  wire [17:0] attempt_limit;
  wire        attempt_expired;
  wire        settle_done;
  wire        sample_done;

  assign failed_code_base = reason_q == REASON_REQUEST ?
                            {EVENT_REPAIR_FAILED, 1'b0, request_group_q, 3'd0, request_bond_q} :
                            {EVENT_REPAIR_FAILED, 1'b0, 3'd0, 3'd0, good_map_q[4:0]};
  assign attempt_limit = {train_window, 2'b00};
  assign attempt_expired = attempt_timer_q >= attempt_limit;
  assign settle_done = phase_timer_q >= {2'b00, train_window[15:2]};
  assign sample_done = phase_timer_q >= train_window;

  // the other end's training wins at an end with link_role = 1
  assign abandon = state_q == STATE_TRAIN_R & got_train_req & link_role;
  assign attempt_failed = state_q == STATE_TRAIN_R & ~abandon &
                          (attempt_expired | (choose_ready & choose_fail_q));
  assign give_up = attempt_failed & failures_q == TRAIN_ATTEMPTS - 3'd1;
  assign restart = peer_restart | link_down | give_up;

  // a request runs only when it finds the link in RUN and staying there
  assign request_start = repair_req_valid & state_q == STATE_RUN & ~got_train_req & ~restart;
  assign request_refuse = repair_req_valid & ~request_start;

  // state machine
  always @* begin
    state_d = state_q;
    heard_d = heard_q;
    epoch_d = epoch_q;
    peer_epoch_d = peer_epoch_q;
    attempt_d = attempt_q;
    tx_map_d = tx_map_q;
    rx_map_d = rx_map_q;
    good_map_d = good_map_q;
    tx_good_map_d = tx_good_map_q;
    mapped_d = mapped_q;
    phase_d = phase_q;
    phase_timer_d = phase_timer_q + 16'd1;
    attempt_timer_d = attempt_timer_q + 18'd1;
    confirm_d = confirm_q;
    reason_d = reason_q;
    request_group_d = request_group_q;
    request_bond_d = request_bond_q;
    failures_d = failures_q;
    status_d = status_q;
    // one reply per START, ahead of a RESUME; outside RUN a reply leaves in
    // every slot
    resume_d = resume_q & ~(ctrl_sent & ~reply_pending);
    replies_d = replies_q - {6'd0, reply_sent} + {6'd0, start_answer & replies_q != 7'd127};
    reply_echo_d = start_answer ? rx_start_epoch : reply_echo_q;
    seq_clear_d = 1'b0;
    inc_dropped_d = 1'b0;
    fail_new = 1'b0;
    fail_reason = FAIL_NOT_ACCEPTED;
    notice_new = 1'b0;
    notice_code_d = 16'd0;
    notice_data_d = 16'd0;
    done_rx_new = 1'b0;
    done_tx_new = 1'b0;

    case (state_q)
      // flits from before a start of either end are ignored here
      STATE_START: begin
        if (got_start) begin
          heard_d = 1'b1;
          peer_epoch_d = rx_start_epoch;
        end
        if (start_match) begin
          state_d = STATE_RUN;
        end
      end

      STATE_RUN: begin
        if (got_mapped) begin
          resume_d = 1'b1;
        end
        if (got_train_req) begin
          state_d = STATE_TRAIN_S;
          attempt_d = rx_attempt;
          mapped_d = 1'b0;
          resume_d = 1'b0;
        end else if (repair_req_valid | retrain_req) begin
          state_d = STATE_TRAIN_R;
          attempt_d = attempt_q + 8'd1;
          phase_d = PHASE_SETTLE;
          phase_timer_d = 16'd0;
          attempt_timer_d = 18'd0;
          reason_d = repair_req_valid ? REASON_REQUEST : REASON_HARD;
          request_group_d = repair_req_group;
          request_bond_d = repair_req_bond;
          failures_d = 3'd0;
          status_d = STATUS_BUSY;
          resume_d = 1'b0;
          if (retrain_req & ~repair_req_valid) begin
            notice_new = 1'b1;
            notice_code_d = {EVENT_RETRAIN, 5'd0, retrain_seq};
            notice_data_d = {8'd0, retrain_count};
          end
        end
      end

      STATE_TRAIN_S: begin
        if (got_train_req & ~own_attempt) begin
          attempt_d = rx_attempt;
          mapped_d = 1'b0;
        end else if (got_map) begin
          tx_map_d = rx_maps;
          mapped_d = 1'b1;
        end else if (got_resume | (got_data & mapped_q)) begin
          state_d = STATE_RUN;
          tx_good_map_d = tx_map_q;
          done_tx_new = 1'b1;
        end
      end

      default: begin
        if (abandon) begin
          state_d = STATE_TRAIN_S;
          attempt_d = rx_attempt;
          mapped_d = 1'b0;
          rx_map_d = good_map_q;
          status_d = STATUS_FAILED;
          fail_new = reason_q == REASON_REQUEST;
        end else if (attempt_failed) begin
          // every attempt starts again from the confirmed maps; the last one
          // takes the link down below
          attempt_d = attempt_q + 8'd1;
          phase_d = PHASE_SETTLE;
          phase_timer_d = 16'd0;
          attempt_timer_d = 18'd0;
          rx_map_d = good_map_q;
          failures_d = failures_q + 3'd1;
          if (give_up) begin
            status_d = STATUS_FAILED;
            fail_new = reason_q != REASON_KEEP;
            fail_reason = FAIL_EXHAUSTED;
          end
        end else begin
          case (phase_q)
            PHASE_SETTLE: begin
              if (settle_done) begin
                phase_d = PHASE_SAMPLE;
                phase_timer_d = 16'd0;
              end
            end
            PHASE_SAMPLE: begin
              if (sample_done) begin
                phase_d = PHASE_CHOOSE;
                phase_timer_d = 16'd0;
              end
            end
            PHASE_CHOOSE: begin
              if (choose_ready) begin
                phase_d = PHASE_MAP;
                confirm_d = 5'd0;
                if (reason_q == REASON_REQUEST & choose_reject_q) begin
                  reason_d = REASON_KEEP;
                  rx_map_d = good_map_q;
                  fail_new = 1'b1;
                  fail_reason = FAIL_REJECTED;
                end else begin
                  rx_map_d = chosen_map_q;
                end
              end
            end
            default: begin
              if (got_mapped & rx_maps == rx_map_q) begin
                if (confirm_q != MAPPED_NEEDED) begin
                  confirm_d = confirm_q + 5'd1;
                end
              end else begin
                confirm_d = 5'd0;
              end
              if (confirm_q == MAPPED_NEEDED) begin
                state_d = STATE_RUN;
                resume_d = 1'b1;
                good_map_d = rx_map_q;
                // a rejected request has had its one event
                status_d = reason_q == REASON_KEEP ? STATUS_FAILED : STATUS_DONE;
                done_rx_new = reason_q != REASON_KEEP;
              end
            end
          endcase
        end
      end
    endcase

    // restarts override everything above; every start begins from maps of 18
    if (restart) begin
      state_d = STATE_START;
      heard_d = peer_restart;
      // two bits, so that a START that echoes one of the last three starts never matches
      epoch_d = epoch_q + 2'd1;
      if (peer_restart) begin
        peer_epoch_d = rx_start_epoch;
      end
      seq_clear_d = 1'b1;
      inc_dropped_d = 1'b1;
      resume_d = 1'b0;
      replies_d = 7'd0;
      mapped_d = 1'b0;
      tx_map_d = MAPS_RESET;
      rx_map_d = MAPS_RESET;
      good_map_d = MAPS_RESET;
      tx_good_map_d = MAPS_RESET;
      done_rx_new = 1'b0;
      done_tx_new = 1'b0;
      if (state_q == STATE_TRAIN_R & ~give_up) begin
        status_d = STATUS_FAILED;
        fail_new = reason_q == REASON_REQUEST;
        fail_reason = FAIL_NOT_ACCEPTED;
      end
      notice_new = 1'b1;
      notice_code_d = {EVENT_LINK_RESTART, 11'd0, ~peer_restart};
      notice_data_d = {9'd0, window};
    end
  end

  // link down counts cycles without a CRC-good flit
  always @* begin
    linkdown_timer_d = linkdown_timer_q;
    if (linkdown_timer_q < linkdown_cycles) begin
      linkdown_timer_d = linkdown_timer_q + 16'd1;
    end
    if (rx_good | state_q == STATE_TRAIN_R | restart) begin
      linkdown_timer_d = 16'd0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_START;
      heard_q <= 1'b0;
      epoch_q <= 2'd0;
      peer_epoch_q <= 2'd0;
      replies_q <= 7'd0;
      reply_echo_q <= 2'd0;
      attempt_q <= 8'd0;
      tx_map_q <= MAPS_RESET;
      rx_map_q <= MAPS_RESET;
      good_map_q <= MAPS_RESET;
      tx_good_map_q <= MAPS_RESET;
      mapped_q <= 1'b0;
      phase_q <= PHASE_SETTLE;
      phase_timer_q <= 16'd0;
      attempt_timer_q <= 18'd0;
      confirm_q <= 5'd0;
      reason_q <= REASON_REQUEST;
      request_group_q <= 3'd0;
      request_bond_q <= 5'd0;
      failures_q <= 3'd0;
      status_q <= 2'd0;
      resume_q <= 1'b0;
      linkdown_timer_q <= 16'd0;
      run_enter_q <= 1'b0;
      map_changed_q <= 1'b0;
    end else begin
      state_q <= state_d;
      heard_q <= heard_d;
      epoch_q <= epoch_d;
      peer_epoch_q <= peer_epoch_d;
      replies_q <= replies_d;
      reply_echo_q <= reply_echo_d;
      attempt_q <= attempt_d;
      tx_map_q <= tx_map_d;
      rx_map_q <= rx_map_d;
      good_map_q <= good_map_d;
      tx_good_map_q <= tx_good_map_d;
      mapped_q <= mapped_d;
      phase_q <= phase_d;
      phase_timer_q <= phase_timer_d;
      attempt_timer_q <= attempt_timer_d;
      confirm_q <= confirm_d;
      reason_q <= reason_d;
      request_group_q <= request_group_d;
      request_bond_q <= request_bond_d;
      failures_q <= failures_d;
      status_q <= status_d;
      resume_q <= resume_d;
      linkdown_timer_q <= linkdown_timer_d;
      run_enter_q <= state_d == STATE_RUN & (state_q == STATE_TRAIN_S | state_q == STATE_TRAIN_R);
      map_changed_q <= rx_map_d != rx_map_q;
    end
  end

  // REPAIR_DONE lists: one event per changed group, or one for group 0
  reg  [7:0]  done_rx_mask_q;
  reg  [39:0] done_rx_maps_q;
  reg  [7:0]  done_rx_attempt_q;
  reg  [7:0]  done_tx_mask_q;
  reg  [39:0] done_tx_maps_q;
  reg  [7:0]  done_tx_attempt_q;
  wire [7:0]  rx_changed;
  wire [7:0]  tx_changed;
  wire [7:0]  done_rx_add;
  wire [7:0]  done_tx_add;
  wire [2:0]  done_rx_group;
  wire [2:0]  done_tx_group;

  assign rx_changed = groups_changed(rx_map_q, good_map_q);
  assign tx_changed = groups_changed(tx_map_q, tx_good_map_q);
  assign done_rx_add = ~done_rx_new ? 8'd0 : rx_changed == 8'd0 ? 8'd1 : rx_changed;
  assign done_tx_add = ~done_tx_new ? 8'd0 : tx_changed == 8'd0 ? 8'd1 : tx_changed;
  assign done_rx_group = lowest_group(done_rx_mask_q);
  assign done_tx_group = lowest_group(done_tx_mask_q);

  // REPAIR_FAILED of this end's training, REPAIR_FAILED of a write that is
  // not run, and a LINK_RESTART or RETRAIN, each wait in one register
  reg         fail_valid_q;
  reg  [15:0] fail_code_q;
  reg  [7:0]  fail_attempt_q;
  reg         refuse_valid_q;
  reg  [15:0] refuse_code_q;
  reg  [7:0]  refuse_attempt_q;
  reg         notice_valid_q;
  reg  [15:0] notice_code_q;
  reg  [15:0] notice_data_q;

  // four-entry queue to the ring segment
  reg  [31:0] queue_q [0:3];
  reg  [1:0]  queue_head_q;
  reg  [1:0]  queue_tail_q;
  reg  [2:0]  queue_count_q;
  wire        queue_full;
  wire        queue_pop;
  reg         queue_push;
  reg  [31:0] queue_entry;
  reg         take_rx;
  reg         take_tx;
  reg         take_fail;
  reg         take_refuse;
  reg         take_notice;

  assign queue_full = queue_count_q[2];
  assign queue_pop = queue_count_q != 3'd0 & link_event_ready;

  // one entry a cycle: REPAIR_DONE lists first, so that a LINK_RESTART never
  // overtakes the events of the training before it
  always @* begin
    take_rx = 1'b0;
    take_tx = 1'b0;
    take_fail = 1'b0;
    take_refuse = 1'b0;
    take_notice = 1'b0;
    queue_entry = 32'd0;
    if (done_rx_mask_q != 8'd0) begin
      take_rx = 1'b1;
      queue_entry = {EVENT_REPAIR_DONE, 1'b0, done_rx_group, 3'd0, done_rx_maps_q[5*done_rx_group +: 5],
                     8'd0, done_rx_attempt_q};
    end else if (done_tx_mask_q != 8'd0) begin
      take_tx = 1'b1;
      queue_entry = {EVENT_REPAIR_DONE, 1'b1, done_tx_group, 3'd0, done_tx_maps_q[5*done_tx_group +: 5],
                     8'd0, done_tx_attempt_q};
    end else if (fail_valid_q) begin
      take_fail = 1'b1;
      queue_entry = {fail_code_q, 8'd0, fail_attempt_q};
    end else if (refuse_valid_q) begin
      take_refuse = 1'b1;
      queue_entry = {refuse_code_q, 8'd0, refuse_attempt_q};
    end else if (notice_valid_q) begin
      take_notice = 1'b1;
      queue_entry = {notice_code_q, notice_data_q};
    end
    queue_push = ~queue_full & (take_rx | take_tx | take_fail | take_refuse | take_notice);
  end

  always @(posedge clk) begin
    if (rst) begin
      done_rx_mask_q <= 8'd0;
      done_tx_mask_q <= 8'd0;
      fail_valid_q <= 1'b0;
      refuse_valid_q <= 1'b0;
      notice_valid_q <= 1'b0;
      queue_head_q <= 2'd0;
      queue_tail_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      done_rx_mask_q <= (done_rx_mask_q & ~((queue_push & take_rx) ? 8'd1 << done_rx_group : 8'd0)) | done_rx_add;
      done_tx_mask_q <= (done_tx_mask_q & ~((queue_push & take_tx) ? 8'd1 << done_tx_group : 8'd0)) | done_tx_add;
      fail_valid_q <= fail_new | (fail_valid_q & ~(queue_push & take_fail));
      refuse_valid_q <= request_refuse | (refuse_valid_q & ~(queue_push & take_refuse));
      // a notice that finds the queue full is dropped
      notice_valid_q <= notice_new | (notice_valid_q & ~(queue_push & take_notice) & ~queue_full);
      queue_head_q <= queue_head_q + {1'b0, queue_pop};
      queue_tail_q <= queue_tail_q + {1'b0, queue_push};
      queue_count_q <= queue_count_q + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  always @(posedge clk) begin
    if (done_rx_new) begin
      done_rx_maps_q <= rx_map_q;
      done_rx_attempt_q <= attempt_q;
    end
    if (done_tx_new) begin
      done_tx_maps_q <= tx_map_q;
      done_tx_attempt_q <= attempt_q;
    end
    if (fail_new) begin
      fail_code_q <= failed_code_base | {8'd0, fail_reason, 5'd0};
      fail_attempt_q <= attempt_q;
    end
    if (request_refuse) begin
      refuse_code_q <= {EVENT_REPAIR_FAILED, 1'b0, repair_req_group, FAIL_NOT_ACCEPTED, repair_req_bond};
      refuse_attempt_q <= attempt_q;
    end
    if (notice_new & ~notice_valid_q) begin
      notice_code_q <= notice_code_d;
      notice_data_q <= notice_data_d;
    end
    if (queue_push) begin
      queue_q[queue_tail_q] <= queue_entry;
    end
  end

`ifndef SYNTHESIS
  // a REPAIR event waits in its register; a second one of the same kind
  // before the queue takes the first would be lost
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(fail_new && fail_valid_q && !(queue_push && take_fail))) else $error("REPAIR_FAILED of a training lost");
      assert (!(request_refuse && refuse_valid_q && !(queue_push && take_refuse))) else $error("REPAIR_FAILED of a write lost");
    end
  end
`endif

  assign link_event_valid = queue_count_q != 3'd0;
  assign link_event_code = queue_q[queue_head_q][31:16];
  assign link_event_data = queue_q[queue_head_q][15:0];

  // control flit contents
  reg [7:0]  ctrl_op_d;
  reg [3:0]  ctrl_flags_d;
  reg [7:0]  ctrl_attempt_d;
  reg [39:0] ctrl_maps_d;

  always @* begin
    ctrl_op_d = OP_RESUME;
    ctrl_flags_d = 4'd0;
    ctrl_attempt_d = attempt_q;
    ctrl_maps_d = 40'd0;
    case (state_q)
      STATE_START: begin
        ctrl_op_d = OP_START;
        ctrl_flags_d = {1'b0, 2'd0, heard_q};
        ctrl_attempt_d = {4'd0, peer_epoch_q, epoch_q};
      end
      STATE_TRAIN_S: begin
        ctrl_op_d = OP_MAPPED;
        ctrl_maps_d = tx_map_q;
      end
      STATE_TRAIN_R: begin
        if (phase_q == PHASE_MAP) begin
          ctrl_op_d = OP_MAP;
          ctrl_maps_d = rx_map_q;
        end else begin
          ctrl_op_d = OP_TRAIN_REQ;
        end
      end
      default: begin
        ctrl_op_d = OP_RESUME;
      end
    endcase

    // reply to the other end's START
    if (reply_pending) begin
      ctrl_op_d = OP_START;
      ctrl_flags_d = {1'b1, 2'd0, 1'b1};
      ctrl_attempt_d = {4'd0, reply_echo_q, epoch_q};
      ctrl_maps_d = 40'd0;
    end
  end

  assign ctrl_op = ctrl_op_d;
  assign ctrl_flags = ctrl_flags_d;
  assign ctrl_attempt = ctrl_attempt_d;
  assign ctrl_maps = ctrl_maps_d;
  assign ctrl_req = resume_q | reply_pending;

  // unit controls, each decoded from the next state into its own flop so
  // that the wide fanouts into the other units start at a register; each
  // equals the same decode of the current state
  reg run_q;
  reg start_q;
  reg count_en_q;
  reg train_sample_q;
  reg train_clear_q;
  reg prbs_phase_q;

  always @(posedge clk) begin
    if (rst) begin
      run_q <= 1'b0;
      start_q <= 1'b1;
      count_en_q <= 1'b0;
      train_sample_q <= 1'b0;
      train_clear_q <= 1'b0;
      prbs_phase_q <= 1'b0;
    end else begin
      run_q <= state_d == STATE_RUN;
      start_q <= state_d == STATE_START;
      count_en_q <= state_d == STATE_RUN;
      train_sample_q <= state_d == STATE_TRAIN_R & phase_d == PHASE_SAMPLE;
      train_clear_q <= state_d == STATE_TRAIN_R & phase_d == PHASE_SETTLE;
      // a reply interrupts the PRBS phase, which starts with a settling time
      prbs_phase_q <= state_d == STATE_TRAIN_S & ~mapped_d & replies_d == 7'd0;
    end
  end

  // acknowledgements and NAKs are used only in RUN: in TRAIN_R, TRAIN_S and START the other end
  // may send PRBS, and a pattern that passes the CRC would move U; the replay on the return to
  // RUN recovers what was in flight. A START's ack is never used: after the other end's reset it
  // reads 0, which can pass the window test across the wrap and release flits that the restart
  // must count. The decode comes from the verdict flops and meets the window test only at its
  // last gate.
  wire        start_verdict;

  assign start_verdict = rx_kind == KIND_CTRL & rx_op == OP_START;

  assign run = run_q;
  assign start_state = start_q;
  assign ack_use = run_q & ~start_verdict;
  assign seq_clear = seq_clear_d;
  assign run_enter = run_enter_q;
  assign run_entry = state_d == STATE_RUN & state_q != STATE_RUN;

  assign prbs_all = rst | prbs_phase_q;
  assign map_load = tx_map_d != tx_map_q;
  assign tx_map = tx_map_q;
  assign rx_map = rx_map_q;
  assign count_en = count_en_q;
  assign train_sample = train_sample_q;
  assign train_clear = train_clear_q;
  assign map_changed = map_changed_q;

  assign link_state = state_q;
  assign attempt = attempt_q;
  assign repair_status = status_q;
  assign inc_dropped = inc_dropped_d;
  assign dropped_count = window;

endmodule
