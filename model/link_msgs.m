-- sizes scaled from 128 sequence numbers and a 64-flit window, a run sends PAYLOADS payloads
const
  SEQ_MOD: 4;
  WINDOW: 2;
  PAYLOADS: 5;
  CHANNEL_DEPTH: 2;
  SKID_DEPTH: 1;
  MAP_VALUES: 2;
  EPOCH_MOD: 4;
  ATTEMPT_MOD: 2;
  TRAIN_ATTEMPTS: 2;
  MAPPED_NEEDED: 1;
  RETRAIN_NAKS: 1;
  LINKDOWN_FLITS: 1;

  DATA_FROM_B: false;
  REVISION_B: false;
  RESETS: 1;
  HARD_FAIL: false;
  FAULTS: 0;
  REPAIRS: 0;

type
  end_t: enum { END_A, END_B };
  seq_t: 0..SEQ_MOD-1;
  payload_t: 0..PAYLOADS-1;
  count_t: 0..PAYLOADS;
  -- map 0 stands for 18 (spare unused), map 1 for a bond of the group
  map_t: 0..MAP_VALUES-1;
  attempt_t: 0..ATTEMPT_MOD-1;
  epoch_t: 0..EPOCH_MOD-1;
  kind_t: enum { IDLE, DATA, NAK, START, TRAIN_REQ, MAP, MAPPED, RESUME, PRBS };
  state_t: enum { S_RESET, S_START, S_RUN, S_TRAIN_R, S_TRAIN_S };
  phase_t: enum { P_REQUEST, P_CHECK, P_MAP };
  reason_t: enum { R_REQUEST, R_HARDFAIL };

  flit_t: record
    kind: kind_t;
    bad: boolean;
    seq: seq_t;
    ack: seq_t;
    payload: payload_t;
    heard: boolean;
    epoch: epoch_t;
    echo: epoch_t;
    reply: boolean;
    attempt: attempt_t;
    maps: map_t;
    steer_map: map_t;
    stale: boolean;
  end;

  channel_t: record
    count: 0..CHANNEL_DEPTH;
    slot: array [0..CHANNEL_DEPTH-1] of flit_t;
  end;

  node_t: record
    state: state_t;
    epoch: epoch_t;
    heard: boolean;
    peer_epoch: epoch_t;
    start_sent: boolean;
    reply_due: boolean;
    reply_echo: epoch_t;
    W: seq_t;
    U: seq_t;
    R: seq_t;
    replaying: boolean;
    buffer: array [0..WINDOW-1] of payload_t;
    E: seq_t;
    error_flag: boolean;
    nak_due: boolean;
    bad_since_nak: boolean;
    naks_counted: 0..RETRAIN_NAKS;
    bad_flits: 0..LINKDOWN_FLITS;
    skid_count: 0..SKID_DEPTH;
    skid: array [0..SKID_DEPTH-1] of payload_t;
    attempt: attempt_t;
    resume_due: boolean;
    sending_mapped: boolean;
  end;

  -- restore end's training, end B only
  training_t: record
    phase: phase_t;
    reason: reason_t;
    fails: 0..TRAIN_ATTEMPTS;
    prbs_seen: boolean;
    prbs_bad: boolean;
    mapped_count: 0..MAPPED_NEEDED;
    request_sent: boolean;
  end;

var
  node: array [end_t] of node_t;
  channel: array [end_t] of channel_t;
  steer_map: map_t;
  restore_map: map_t;
  confirmed_map: map_t;
  training: training_t;
  resets_left: 0..RESETS;
  repairs_left: 0..REPAIRS;
  faults_left: 0..FAULTS;

  -- ghost state of the checks, indexed by the sending end
  source: array [end_t] of count_t;
  expect: array [end_t] of count_t;
  allow: array [end_t] of count_t;
  linked_stale: array [end_t] of boolean;
  older_flits: array [end_t] of 0..CHANNEL_DEPTH;
  downs_unheard: array [end_t] of 0..2;

function other(e: end_t): end_t;
begin
  if e = END_A then
    return END_B;
  else
    return END_A;
  endif;
end;

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a - b + SEQ_MOD) % SEQ_MOD;
end;

function plus_one(a: seq_t): seq_t;
begin
  return (a + 1) % SEQ_MOD;
end;

function reply_in_flight(e: end_t): boolean;
begin
  if node[e].reply_due then
    return true;
  endif;
  for i := 0 to CHANNEL_DEPTH-1 do
    if i < channel[e].count then
      if channel[e].slot[i].kind = START & !channel[e].slot[i].bad then
        if channel[e].slot[i].reply then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function linked(e: end_t): boolean;
begin
  return node[e].state = S_RUN | node[e].state = S_TRAIN_R | node[e].state = S_TRAIN_S;
end;

-- drops beyond the payloads still undelivered cannot matter
procedure add_allow(d: end_t; n: 0..SEQ_MOD);
var pending: count_t;
begin
  pending := source[d] - expect[d];
  if allow[d] + n > pending then
    allow[d] := pending;
  else
    allow[d] := allow[d] + n;
  endif;
end;

-- keep only the replay buffer entries still readable
procedure scrub(e: end_t);
var base: seq_t;
begin
  alias n: node[e] do
    base := n.U;
    if n.replaying & dist(n.W, n.R) > dist(n.W, n.U) then
      base := n.R;
    endif;
    for k := 0 to WINDOW-1 do
      if k >= dist(n.W, base) then
        undefine n.buffer[(base + k) % WINDOW];
      endif;
    endfor;
    if !n.replaying then
      undefine n.R;
    endif;
  endalias;
end;

procedure make_flit(e: end_t; k: kind_t; var f: flit_t);
begin
  undefine f;
  f.kind := k;
  f.bad := false;
  f.ack := node[e].E;
  if e = END_A & k != PRBS then
    f.steer_map := steer_map;
  endif;
end;

procedure send(e: end_t; f: flit_t);
begin
  channel[e].slot[channel[e].count] := f;
  channel[e].count := channel[e].count + 1;
end;

-- flits in flight that were sent before the sender's last change of state or last
-- CRC-good flit received
procedure state_changed(e: end_t);
begin
  older_flits[e] := channel[e].count;
end;

procedure pop(e: end_t);
begin
  if older_flits[e] > 0 then
    older_flits[e] := older_flits[e] - 1;
  endif;
  for i := 0 to CHANNEL_DEPTH-2 do
    channel[e].slot[i] := channel[e].slot[i+1];
  endfor;
  undefine channel[e].slot[CHANNEL_DEPTH-1];
  channel[e].count := channel[e].count - 1;
end;

procedure start_replay(e: end_t; s: seq_t);
begin
  alias n: node[e] do
    if s != n.W then
      n.R := s;
      n.replaying := true;
    endif;
  endalias;
end;

procedure clear_receive_errors(e: end_t);
begin
  alias n: node[e] do
    n.error_flag := false;
    n.nak_due := false;
    n.bad_since_nak := false;
    n.naks_counted := 0;
  endalias;
end;

-- enter START: maps of 18, sequence state cleared, unacknowledged flits dropped (Link start)
procedure restart(e: end_t; heard: boolean; peer_epoch: epoch_t);
begin
  alias n: node[e] do
    add_allow(e, dist(n.W, n.U));
    n.W := 0;
    n.U := 0;
    n.E := 0;
    n.replaying := false;
    undefine n.R;
    undefine n.buffer;
    clear_receive_errors(e);
    n.bad_flits := 0;
    n.resume_due := false;
    n.sending_mapped := false;
    n.reply_due := false;
    undefine n.reply_echo;
    n.state := S_START;
    state_changed(e);
    downs_unheard[e] := 0;
    n.start_sent := false;
    n.epoch := (n.epoch + 1) % EPOCH_MOD;
    n.heard := heard;
    if heard then
      n.peer_epoch := peer_epoch;
    else
      undefine n.peer_epoch;
    endif;
    if e = END_A then
      steer_map := 0;
    else
      restore_map := 0;
      undefine confirmed_map;
      undefine training;
    endif;
  endalias;
  linked_stale[other(e)] := true;
  undefine linked_stale[e];
  for i := 0 to CHANNEL_DEPTH-1 do
    if i < channel[e].count & channel[e].slot[i].kind = START & !channel[e].slot[i].bad then
      channel[e].slot[i].stale := true;
    endif;
  endfor;
end;

procedure enter_run(e: end_t);
begin
  node[e].state := S_RUN;
  state_changed(e);
  undefine node[e].heard;
  undefine node[e].peer_epoch;
  if e = END_B then
    undefine confirmed_map;
  endif;
  clear_receive_errors(e);
  start_replay(e, node[e].U);
end;

-- transmitter: acknowledgement, then NAK (interface, where requests meet)
procedure take_ack(e: end_t; a: seq_t);
begin
  alias n: node[e] do
    if dist(a, n.U) <= dist(n.W, n.U) then
      n.U := a;
      if REVISION_B & n.replaying then
        if dist(n.U, n.R) <= dist(n.W, n.R) & n.U != n.R then
          n.R := n.U;
          if n.R = n.W then
            n.replaying := false;
          endif;
        endif;
      endif;
      scrub(e);
    endif;
  endalias;
end;

procedure take_nak(e: end_t; s: seq_t);
begin
  alias n: node[e] do
    if dist(s, n.U) < dist(n.W, n.U) then
      n.U := s;
      start_replay(e, s);
      scrub(e);
    endif;
  endalias;
end;

-- the error flag is set only in RUN
procedure set_error(e: end_t);
begin
  if node[e].state = S_RUN then
    if !node[e].error_flag then
      node[e].nak_due := true;
    endif;
    node[e].error_flag := true;
  endif;
end;

-- receiver: order check and output skid
procedure take_data(e: end_t; f: flit_t);
begin
  alias n: node[e] do
    if f.seq = n.E then
      if n.skid_count < SKID_DEPTH then
        if other(e) = END_A then
          assert f.maps = f.steer_map "DATA accepted that was sent while the maps disagreed";
        endif;
        n.skid[n.skid_count] := f.payload;
        n.skid_count := n.skid_count + 1;
        n.E := plus_one(n.E);
        n.error_flag := false;
        n.naks_counted := 0;
      else
        set_error(e);
      endif;
    elsif !(dist(n.E, f.seq) >= 1 & dist(n.E, f.seq) <= WINDOW) then
      set_error(e);
    endif;
  endalias;
end;

-- a START in RUN, TRAIN_R or TRAIN_S (Link start)
procedure take_start_linked(e: end_t; f: flit_t);
begin
  alias n: node[e] do
    if !f.heard then
      assert linked_stale[e] "START taken as a restart of an end that has not restarted";
      restart(e, true, f.epoch);
    elsif f.echo = n.epoch & !f.reply then
      n.reply_due := true;
      n.reply_echo := f.epoch;
    endif;
  endalias;
end;

procedure receive(e: end_t; f: flit_t);
var good: boolean;
begin
  alias n: node[e] do
    good := !f.bad & f.kind != PRBS;
    if good & e = END_B then
      good := f.steer_map = restore_map;
    endif;

    -- training check: PRBS wanted, anything else fails the window
    if e = END_B & n.state = S_TRAIN_R then
      if training.phase = P_CHECK then
        if !f.bad & f.kind = PRBS then
          training.prbs_seen := true;
        else
          training.prbs_bad := true;
        endif;
      endif;
    endif;

    if !good then
      if n.bad_flits < LINKDOWN_FLITS then
        n.bad_flits := n.bad_flits + 1;
      endif;
      -- the hard-fail count only matters where a training can start from it
      if HARD_FAIL & n.state = S_RUN then
        n.bad_since_nak := true;
      endif;
      set_error(e);
      return;
    endif;
    n.bad_flits := 0;
    state_changed(e);
    downs_unheard[e] := 0;

    -- START: only a START that echoes this start ends it, everything else is ignored
    if n.state = S_START then
      if f.kind = START then
        n.heard := true;
        n.peer_epoch := f.epoch;
        if f.heard then
          if f.echo = n.epoch then
            linked_stale[e] := f.stale;
            enter_run(e);
          endif;
        endif;
      endif;
      return;
    endif;

    if e = END_B & n.state = S_TRAIN_R & training.phase = P_MAP then
      if !(f.kind = MAPPED & f.attempt = n.attempt) then
        training.mapped_count := 0;
      endif;
    endif;

    -- acks, NAKs, DATA and IDLE are used only in RUN: outside it the other end may send PRBS,
    -- which can pass the CRC (Link states). A START's ack is never used: after the other end's
    -- reset it reads 0, which can pass the window test and release flits that the restart must
    -- count
    if n.state = S_RUN & f.kind != START then
      take_ack(e, f.ack);
    endif;

    switch f.kind
    case START:
      take_start_linked(e, f);
    case IDLE:
      if n.state = S_RUN then
        if f.seq = n.E then
          n.error_flag := false;
        else
          set_error(e);
        endif;
      endif;
    case DATA:
      -- a DATA flit ends TRAIN_S and is not delivered
      if n.state = S_TRAIN_S then
        if n.sending_mapped then
          enter_run(e);
          n.sending_mapped := false;
        else
          error "DATA received in TRAIN_S before MAP";
        endif;
      elsif n.state = S_RUN then
        take_data(e, f);
      endif;
    case NAK:
      if n.state = S_RUN then
        take_nak(e, f.seq);
      endif;
    case TRAIN_REQ:
      if e = END_B then
        error "TRAIN_REQ received by the restore end";
      elsif n.state = S_RUN | (n.state = S_TRAIN_S & f.attempt != n.attempt) then
        n.state := S_TRAIN_S;
        state_changed(e);
        clear_receive_errors(e);
        n.attempt := f.attempt;
        n.sending_mapped := false;
      elsif n.state != S_TRAIN_S then
        error "TRAIN_REQ received in an unexpected state";
      endif;
    case MAP:
      if e = END_A & n.state = S_TRAIN_S & f.attempt = n.attempt then
        steer_map := f.maps;
        n.sending_mapped := true;
      elsif e = END_A & n.state = S_TRAIN_S then
      else
        error "MAP received out of its attempt";
      endif;
    case MAPPED:
      if e = END_B & n.state = S_TRAIN_R & training.phase = P_MAP & f.attempt = n.attempt then
        if training.mapped_count < MAPPED_NEEDED then
          training.mapped_count := training.mapped_count + 1;
        endif;
      elsif e = END_B & n.state = S_RUN & f.attempt = n.attempt then
        n.resume_due := true;
      elsif e = END_B & n.state = S_TRAIN_R then
      else
        error "MAPPED received out of its attempt";
      endif;
    case RESUME:
      if e = END_A & n.state = S_TRAIN_S & f.attempt = n.attempt then
        enter_run(e);
        n.sending_mapped := false;
      elsif e = END_A & n.state = S_RUN & f.attempt = n.attempt then
      else
        error "RESUME received out of its attempt";
      endif;
    else
      error "unexpected flit kind";
    endswitch;
  endalias;
end;

procedure start_training(reason: reason_t);
begin
  node[END_B].state := S_TRAIN_R;
  state_changed(END_B);
  node[END_B].attempt := (node[END_B].attempt + 1) % ATTEMPT_MOD;
  node[END_B].resume_due := false;
  clear_receive_errors(END_B);
  confirmed_map := restore_map;
  undefine training;
  training.phase := P_REQUEST;
  training.reason := reason;
  training.fails := 0;
  training.request_sent := false;
end;

-- sending

ruleset e: end_t do

  rule "send START"
    node[e].state = S_START & channel[e].count < CHANNEL_DEPTH
  ==>
    var f: flit_t;
  begin
    make_flit(e, START, f);
    undefine f.ack;
    f.heard := node[e].heard;
    f.epoch := node[e].epoch;
    if node[e].heard then
      f.echo := node[e].peer_epoch;
    endif;
    f.reply := false;
    f.stale := false;
    send(e, f);
    node[e].start_sent := true;
  end;

  -- the one START that answers an end still in START, in the next slot; in RUN after the
  -- replay under way, since an answer never delays an accepted payload
  rule "send START reply"
    linked(e) & node[e].reply_due & !(node[e].state = S_RUN & node[e].replaying)
    & channel[e].count < CHANNEL_DEPTH
  ==>
    var f: flit_t;
  begin
    make_flit(e, START, f);
    undefine f.ack;
    f.heard := true;
    f.epoch := node[e].epoch;
    f.echo := node[e].reply_echo;
    f.reply := true;
    f.stale := false;
    send(e, f);
    node[e].reply_due := false;
    undefine node[e].reply_echo;
  end;

  rule "send IDLE"
    node[e].state = S_RUN & !node[e].reply_due & channel[e].count < CHANNEL_DEPTH
  ==>
    var f: flit_t;
  begin
    make_flit(e, IDLE, f);
    f.seq := node[e].W;
    send(e, f);
  end;

  rule "send NAK"
    node[e].state = S_RUN & node[e].nak_due & !node[e].reply_due & channel[e].count < CHANNEL_DEPTH
  ==>
    var f: flit_t;
  begin
    make_flit(e, NAK, f);
    f.seq := node[e].E;
    send(e, f);
    node[e].nak_due := false;
    if node[e].bad_since_nak & node[e].naks_counted < RETRAIN_NAKS then
      node[e].naks_counted := node[e].naks_counted + 1;
    endif;
    node[e].bad_since_nak := false;
  end;

  -- NAK_INTERVAL and REPLAY_TIMEOUT each outlast a round trip
  rule "NAK repeat timer"
    node[e].state = S_RUN & node[e].error_flag & !node[e].nak_due
    & channel[e].count = 0 & channel[other(e)].count = 0
  ==>
  begin
    node[e].nak_due := true;
  end;

  rule "send new DATA"
    node[e].state = S_RUN & !node[e].replaying & dist(node[e].W, node[e].U) < WINDOW
    & source[e] < PAYLOADS
    & (e = END_A | DATA_FROM_B) & !node[e].reply_due & channel[e].count < CHANNEL_DEPTH
  ==>
    var f: flit_t;
  begin
    alias n: node[e] do
      make_flit(e, DATA, f);
      -- ghost: the restore map when the flit leaves
      if e = END_A then
        f.maps := restore_map;
      endif;
      f.seq := n.W;
      f.payload := source[e];
      n.buffer[n.W % WINDOW] := source[e];
      source[e] := source[e] + 1;
      n.W := plus_one(n.W);
      send(e, f);
    endalias;
  end;

  rule "send replayed DATA"
    node[e].state = S_RUN & node[e].replaying & channel[e].count < CHANNEL_DEPTH
  ==>
    var f: flit_t;
  begin
    alias n: node[e] do
      make_flit(e, DATA, f);
      if e = END_A then
        f.maps := restore_map;
      endif;
      f.seq := n.R;
      f.payload := n.buffer[n.R % WINDOW];
      n.R := plus_one(n.R);
      if n.R = n.W then
        n.replaying := false;
      endif;
      scrub(e);
      send(e, f);
    endalias;
  end;

  rule "replay timer"
    node[e].state = S_RUN & node[e].U != node[e].W & channel[other(e)].count = 0
  ==>
  begin
    start_replay(e, node[e].U);
    scrub(e);
  end;

  -- receiving

  -- an end in START sends START in every slot, so its first one leaves before it reacts
  rule "receive"
    channel[other(e)].count > 0 & !(node[e].state = S_START & !node[e].start_sent)
  ==>
    var f: flit_t;
  begin
    f := channel[other(e)].slot[0];
    pop(other(e));
    if node[e].state != S_RESET then
      receive(e, f);
    endif;
  end;

  rule "fabric takes payload"
    node[e].skid_count > 0
  ==>
    var v: payload_t;
  begin
    alias n: node[e] do
      v := n.skid[0];
      assert v >= expect[other(e)] & v - expect[other(e)] <= allow[other(e)]
        "payload delivered out of order, twice or changed";
      allow[other(e)] := allow[other(e)] - (v - expect[other(e)]);
      expect[other(e)] := v + 1;
      add_allow(other(e), 0);
      for i := 0 to SKID_DEPTH-1 do
        if i + 1 < n.skid_count then
          n.skid[i] := n.skid[i+1];
        else
          undefine n.skid[i];
        endif;
      endfor;
      n.skid_count := n.skid_count - 1;
    endalias;
  end;

  -- faults

  -- a flit is corrupted or lost when it reaches the head of the channel: the same
  -- receptions as a fault anywhere in flight, with fewer states
  ruleset i: 0..0 do
    rule "corrupt flit"
      i < channel[e].count & !channel[e].slot[i].bad & faults_left > 0
    ==>
    begin
      faults_left := faults_left - 1;
      undefine channel[e].slot[i];
      channel[e].slot[i].bad := true;
      channel[e].slot[i].kind := IDLE;
    end;

    rule "lose flit"
      i < channel[e].count & faults_left > 0
    ==>
    begin
      faults_left := faults_left - 1;
      if i < older_flits[e] then
        older_flits[e] := older_flits[e] - 1;
      endif;
      for j := 0 to CHANNEL_DEPTH-2 do
        if j >= i then
          channel[e].slot[j] := channel[e].slot[j+1];
        endif;
      endfor;
      undefine channel[e].slot[CHANNEL_DEPTH-1];
      channel[e].count := channel[e].count - 1;
    end;
  endruleset;

  rule "reset of one end"
    resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    undefine channel[other(e)];
    channel[other(e)].count := 0;
    older_flits[other(e)] := 0;
    add_allow(other(e), node[e].skid_count);
    node[e].skid_count := 0;
    undefine node[e].skid;
    node[e].attempt := 0;
    restart(e, false, 0);
    node[e].epoch := 0;
    node[e].state := S_RESET;
  end;

  -- rst_n stays low for 40 ns, longer than two passes through the channel, so the
  -- stale flits of the end and the other end's answers to them all arrive during it
  rule "reset ends"
    node[e].state = S_RESET & channel[e].count = 0 & !node[other(e)].reply_due
  ==>
  begin
    undefine channel[other(e)];
    channel[other(e)].count := 0;
    older_flits[other(e)] := 0;
    node[e].state := S_START;
  end;

  -- LINKDOWN_CYCLES (4096) outlast every flit in flight toward the end, every START reply
  -- and every flit that the end sent before its last change of state or CRC-good flit.
  -- A third link down while the other end heard nothing would follow the other end's own.
  rule "link down"
    node[e].bad_flits = LINKDOWN_FLITS & channel[other(e)].count = 0 & older_flits[e] = 0
    & !reply_in_flight(e) & !node[other(e)].reply_due & downs_unheard[other(e)] < 2
    & (node[e].state = S_RUN | node[e].state = S_TRAIN_S | node[e].state = S_START)
  ==>
  begin
    restart(e, false, 0);
    downs_unheard[other(e)] := downs_unheard[other(e)] + 1;
  end;

endruleset;

-- training of the direction from A to B, restore end B

rule "repair request"
  node[END_B].state = S_RUN & repairs_left > 0
==>
begin
  repairs_left := 0;
  start_training(R_REQUEST);
end;

rule "hard-fail training"
  HARD_FAIL & node[END_B].state = S_RUN & node[END_B].naks_counted = RETRAIN_NAKS
==>
begin
  start_training(R_HARDFAIL);
end;

rule "send TRAIN_REQ"
  node[END_B].state = S_TRAIN_R & training.phase != P_MAP & !node[END_B].reply_due
  & channel[END_B].count < CHANNEL_DEPTH
==>
  var f: flit_t;
begin
  make_flit(END_B, TRAIN_REQ, f);
  f.attempt := node[END_B].attempt;
  send(END_B, f);
  training.request_sent := true;
end;

rule "PRBS lock wait ends"
  node[END_B].state = S_TRAIN_R & training.phase = P_REQUEST & training.request_sent
==>
begin
  training.phase := P_CHECK;
  training.prbs_seen := false;
  training.prbs_bad := false;
end;

-- maps chosen from the confirmed maps, a request rejected keeps them
ruleset v: map_t do
  rule "PRBS check passes"
    node[END_B].state = S_TRAIN_R & training.phase = P_CHECK
    & training.prbs_seen & !training.prbs_bad
    & (training.reason = R_REQUEST -> (confirmed_map = 0 | v = confirmed_map))
    & (training.reason = R_HARDFAIL -> (v = confirmed_map | v = 1))
  ==>
  begin
    restore_map := v;
    training.phase := P_MAP;
    training.mapped_count := 0;
    undefine training.prbs_seen;
    undefine training.prbs_bad;
  end;
endruleset;

rule "send MAP"
  node[END_B].state = S_TRAIN_R & training.phase = P_MAP & !node[END_B].reply_due
  & training.mapped_count < MAPPED_NEEDED & channel[END_B].count < CHANNEL_DEPTH
==>
  var f: flit_t;
begin
  make_flit(END_B, MAP, f);
  f.attempt := node[END_B].attempt;
  f.maps := restore_map;
  send(END_B, f);
end;

rule "send RESUME and run"
  node[END_B].state = S_TRAIN_R & training.phase = P_MAP & !node[END_B].reply_due
  & training.mapped_count = MAPPED_NEEDED & channel[END_B].count < CHANNEL_DEPTH
==>
  var f: flit_t;
begin
  make_flit(END_B, RESUME, f);
  f.attempt := node[END_B].attempt;
  send(END_B, f);
  undefine training;
  enter_run(END_B);
end;

rule "answer MAPPED with RESUME"
  node[END_B].state = S_RUN & node[END_B].resume_due & !node[END_B].reply_due
  & channel[END_B].count < CHANNEL_DEPTH
==>
  var f: flit_t;
begin
  make_flit(END_B, RESUME, f);
  f.attempt := node[END_B].attempt;
  send(END_B, f);
  node[END_B].resume_due := false;
end;

-- the attempt timer (TRAIN_WINDOW x 4) outlasts every flit in flight and every START reply
rule "training attempt fails"
  node[END_B].state = S_TRAIN_R & training.request_sent
  & channel[END_A].count = 0 & channel[END_B].count = 0
  & !node[END_A].reply_due & !node[END_B].reply_due
  & (training.fails + 1 = TRAIN_ATTEMPTS -> downs_unheard[END_A] < 2)
==>
begin
  if training.fails + 1 = TRAIN_ATTEMPTS then
    restart(END_B, false, 0);
    downs_unheard[END_A] := downs_unheard[END_A] + 1;
  else
    node[END_B].attempt := (node[END_B].attempt + 1) % ATTEMPT_MOD;
    training.fails := training.fails + 1;
    restore_map := confirmed_map;
    training.phase := P_REQUEST;
    training.request_sent := false;
    training.mapped_count := 0;
    undefine training.prbs_seen;
    undefine training.prbs_bad;
  endif;
end;

rule "send PRBS"
  node[END_A].state = S_TRAIN_S & !node[END_A].sending_mapped & !node[END_A].reply_due
  & channel[END_A].count < CHANNEL_DEPTH
==>
  var f: flit_t;
begin
  make_flit(END_A, PRBS, f);
  undefine f.ack;
  send(END_A, f);
end;

rule "send MAPPED"
  node[END_A].state = S_TRAIN_S & node[END_A].sending_mapped & !node[END_A].reply_due
  & channel[END_A].count < CHANNEL_DEPTH
==>
  var f: flit_t;
begin
  make_flit(END_A, MAPPED, f);
  f.attempt := node[END_A].attempt;
  f.maps := steer_map;
  send(END_A, f);
end;

startstate
  begin
    for e: end_t do
      undefine node[e];
      node[e].state := S_START;
      node[e].epoch := 0;
      node[e].heard := false;
      node[e].start_sent := false;
      node[e].reply_due := false;
      node[e].W := 0;
      node[e].U := 0;
      node[e].E := 0;
      node[e].replaying := false;
      node[e].error_flag := false;
      node[e].nak_due := false;
      node[e].bad_since_nak := false;
      node[e].naks_counted := 0;
      node[e].bad_flits := 0;
      node[e].skid_count := 0;
      node[e].attempt := 0;
      node[e].resume_due := false;
      node[e].sending_mapped := false;
      undefine channel[e];
      channel[e].count := 0;
      source[e] := 0;
      expect[e] := 0;
      allow[e] := 0;
      undefine linked_stale[e];
      older_flits[e] := 0;
      downs_unheard[e] := 0;
    endfor;
    steer_map := 0;
    restore_map := 0;
    undefine confirmed_map;
    undefine training;
    resets_left := RESETS;
    repairs_left := REPAIRS;
    faults_left := FAULTS;
  end;

invariant "ends in RUN hold equal maps"
  (node[END_A].state = S_RUN & node[END_B].state = S_RUN) -> steer_map = restore_map;

-- every state can still reach a quiet link with every payload delivered or counted as dropped
liveness "link can drain"
  node[END_A].state = S_RUN & node[END_B].state = S_RUN
  & channel[END_A].count = 0 & channel[END_B].count = 0
  & node[END_A].W = node[END_A].U & node[END_B].W = node[END_B].U
  & !node[END_A].replaying & !node[END_B].replaying
  & !node[END_A].error_flag & !node[END_B].error_flag
  & node[END_A].skid_count = 0 & node[END_B].skid_count = 0
  & source[END_A] - expect[END_A] <= allow[END_A] & source[END_B] - expect[END_B] <= allow[END_B];
