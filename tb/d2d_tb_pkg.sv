package d2d_tb_pkg;

  localparam int KIND_IDLE = 0;
  localparam int KIND_DATA = 1;
  localparam int KIND_NAK = 2;
  localparam int KIND_CTRL = 3;

  localparam int OP_START = 1;
  localparam int OP_TRAIN_REQ = 2;
  localparam int OP_MAP = 3;
  localparam int OP_MAPPED = 4;
  localparam int OP_RESUME = 5;

  localparam logic [39:0] DEFAULT_MAPS = {8{5'd18}};

  // latency limits in clk_link cycles (specification, Pipeline and latency)
  localparam int TX_LATENCY_LIMIT = 7;
  localparam int RX_LATENCY_LIMIT = 7;
  localparam int NAK_LATENCY_LIMIT = 12;

  // injection filters
  localparam int MATCH_ANY = 0;
  localparam int MATCH_DATA_NEW = 1;
  localparam int MATCH_DATA_REPLAY = 2;
  localparam int MATCH_NAK = 3;
  localparam int MATCH_IDLE = 4;
  localparam int MATCH_START = 5;
  localparam int MATCH_TRAIN_REQ = 6;
  localparam int MATCH_MAP = 7;
  localparam int MATCH_MAPPED = 8;
  localparam int MATCH_RESUME = 9;
  localparam int MATCH_DATA = 10;
  localparam int MATCH_NOT_START = 11;
  // the cycles in which the bonds carry the generators' PRBS, not a flit
  localparam int MATCH_PRBS = 12;

  typedef struct packed {
    logic         stuck_en;
    logic [7:0]   stuck_bond;
    logic [1:0]   stuck_value;
    logic [7:0]   flip_req;
    logic [3:0]   flip_filter;
    logic [15:0]  flip_count;
    logic [15:0]  flip_gap;
    logic [303:0] flip_mask;
  } inject_t;

  typedef struct packed {
    logic [15:0] nak_interval;
    logic [15:0] replay_timeout;
    logic [7:0]  retrain_naks;
    logic [15:0] train_window;
    logic [15:0] linkdown_cycles;
    logic        suppress_nak;
    logic        ack_hold;
    logic        src_enable;
    logic        src_gaps;
    logic [31:0] src_limit;
    logic [1:0]  sink_mode;
    logic [7:0]  repair_req;
    logic [2:0]  repair_group;
    logic [4:0]  repair_bond;
    logic [3:0]  start_flips;
    // each change sends one NAK of nak_seq in RUN, ahead of the peer's own NAK
    logic [7:0]  nak_req;
    logic [6:0]  nak_seq;
    // PHY latency each way in clk_link cycles, 1 to 8; 0 keeps the peer's PHY_DELAY. Change it only
    // while both ends are in reset, so that no flit in flight is lost or sent twice.
    logic [3:0]  phy_delay;
    // a TRAIN_REQ of the other end in TRAIN_R is ignored, as at an end with LINK_CTRL.link_role = 0
    // (specification, Training and map change)
    logic        role_base;
    // each change arms one training of the peer's own that crosses a training of the other end: the peer counts the
    // attempt numbers of the other end's CRC-good TRAIN_REQ flits from the change on, takes the cycles between the
    // first flits of attempts cross_attempt - 1 and cross_attempt as the attempt's length, and starts its own
    // training (the restore end, without a request) cross_offset cycles (signed) after the end of attempt
    // cross_attempt that this length gives, at its own receive side, if it is in TRAIN_S then
    logic [7:0]  cross_req;
    logic [2:0]  cross_attempt;
    logic [15:0] cross_offset;
  } peer_ctl_t;

  typedef struct packed {
    logic [1:0]  state;
    logic [39:0] lane_map;
    // the bonds on lane_out carry the generators' PRBS, not a steered flit
    logic        lane_prbs;
    logic [39:0] tx_map;
    logic [39:0] rx_map;
    logic [7:0]  attempt;
    logic [6:0]  expected;
    logic [31:0] src_count;
    logic [31:0] delivered;
    logic [15:0] epoch;
    logic [31:0] resume_index;
    logic [15:0] restarts;
    logic [15:0] last_dropped;
    logic [15:0] linkdowns;
    logic [15:0] replies;
    logic [15:0] naks_sent;
    logic [15:0] crc_bad;
    logic [15:0] replays;
    logic [15:0] trainings;
    logic [15:0] train_failures;
    logic [15:0] flips_tx;
    logic [15:0] flips_rx;
    logic [15:0] errors;
    // trainings started by cross_req, and those not started because the peer was not in TRAIN_S
    logic [15:0] crosses;
    logic [15:0] crosses_missed;
  } peer_status_t;

  typedef struct packed {
    logic        tx_enable;
    logic        tx_gaps;
    logic [31:0] tx_limit;
    logic [1:0]  rx_mode;
    logic        measure;
    logic        skip_allowed;
    // DATA flits at phy_tx_lane are recorded while capture is 1
    logic        capture;
  } fab_ctl_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [31:0] tx_index;
    logic [31:0] peer_next;
    logic [31:0] rx_next;
    logic        in_run;
    logic [31:0] tx_accepted;
    logic [31:0] rx_delivered;
    logic [31:0] peer_delivered;
    logic [31:0] measure_cycles;
    logic [31:0] measure_tx;
    logic [31:0] measure_rx;
    logic [7:0]  max_tx_latency;
    logic [7:0]  max_rx_latency;
    logic [7:0]  max_nak_latency;
    logic [15:0] nak_checks;
    logic [15:0] dut_naks;
    logic [15:0] dut_crc_bad_in;
    logic [15:0] dut_crc_bad_out;
    logic [15:0] dut_restarts;
    logic [15:0] dut_replies;
    logic [15:0] dut_entries;
    logic [15:0] stale_starts;
    logic [15:0] dut_replayed;
    logic [15:0] resent_acked;
    logic [15:0] replay_skips;
    logic [15:0] late_acks;
    // flits other than a NAK that left in RUN between two flits of one replay
    logic [15:0] replay_gaps;
    // CTRL RESUME flits at phy_tx_lane, and the cycle of the last one
    logic [15:0] dut_resumes;
    logic [31:0] resume_cycle;
    logic [6:0]  next_seq;
    logic [6:0]  oldest_seq;
    logic [15:0] captured;
    logic [15:0] wrap_restarts;
    logic [31:0] expect_dropped;
    logic [15:0] uncharged;
    logic [151:0] charged;
    // stored CRC-bad flits that an entry of the base die into START dropped
    logic [15:0] stored_dropped;
    // CRC-good flits on phy_rx_lane while the peer sent PRBS, and the fields of the last one
    logic [15:0] prbs_good;
    logic [1:0]  prbs_good_kind;
    logic [6:0]  prbs_good_seq;
    logic [6:0]  prbs_good_ack;
    logic [15:0] corrupted;
    logic [15:0] errors;
  } env_status_t;

  function automatic logic [15:0] crc16(input logic [271:0] data);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 271; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [287:0] make_flit(input int kind, input logic [6:0] seq, input logic [6:0] ack,
                                             input logic [255:0] payload);
    logic [271:0] body;
    body = {ack, seq, kind[1:0], payload};
    return {crc16(body), body};
  endfunction

  function automatic logic crc_good(input logic [287:0] flit);
    return crc16(flit[271:0]) == flit[287:272];
  endfunction

  function automatic logic [255:0] ctrl_payload(input int op, input logic [7:0] attempt, input logic [7:0] flags,
                                                input logic [39:0] maps);
    logic [255:0] p;
    p = '0;
    p[255:248] = op[7:0];
    p[247:240] = flags;
    p[239:232] = attempt;
    p[39:0] = maps;
    return p;
  endfunction

  // START fields (specification, Flit format): flags heard and reply, and in the attempt byte the
  // two-bit start numbers
  localparam int FLAG_HEARD = 0;
  localparam int FLAG_REPLY = 3;

  function automatic logic [255:0] start_payload(input logic heard, input logic [1:0] epoch, input logic [1:0] echo,
                                                 input logic reply);
    return ctrl_payload(OP_START, {4'd0, echo, epoch}, {4'd0, reply, 2'd0, heard}, '0);
  endfunction

  function automatic logic [1:0] start_epoch(input logic [287:0] flit);
    return flit[233:232];
  endfunction

  function automatic logic [1:0] start_echo(input logic [287:0] flit);
    return flit[235:234];
  endfunction

  function automatic int map_of(input logic [39:0] maps, input int g);
    int m;
    m = maps[5 * g +: 5];
    return m > 18 ? 18 : m;
  endfunction

  function automatic logic [303:0] steer(input logic [287:0] flit, input logic [39:0] maps,
                                         input logic [303:0] prbs);
    logic [303:0] bonds;
    logic [63:0] lanes;
    logic [63:0] low;
    logic [63:0] group;
    int m;
    for (int g = 0; g < 8; g++) begin
      m = map_of(maps, g);
      lanes = {28'd0, flit[36 * g +: 36]};
      low = (64'd1 << (2 * m)) - 64'd1;
      group = (lanes & low) | ((lanes & ~low) << 2);
      group[2 * m +: 2] = prbs[38 * g + 2 * m +: 2];
      bonds[38 * g +: 38] = group[37:0];
    end
    return bonds;
  endfunction

  function automatic logic [287:0] restore(input logic [303:0] bonds, input logic [39:0] maps);
    logic [287:0] flit;
    logic [63:0] group;
    logic [63:0] low;
    logic [63:0] lanes;
    int m;
    for (int g = 0; g < 8; g++) begin
      m = map_of(maps, g);
      group = {26'd0, bonds[38 * g +: 38]};
      low = (64'd1 << (2 * m)) - 64'd1;
      lanes = (group & low) | ((group >> 2) & ~low);
      flit[36 * g +: 36] = lanes[35:0];
    end
    return flit;
  endfunction

  function automatic int unused_bond(input logic [39:0] maps, input int g);
    return 19 * g + map_of(maps, g);
  endfunction

  function automatic int lane_bond(input logic [39:0] maps, input int lane);
    int g;
    int p;
    g = lane / 18;
    p = lane % 18;
    return 19 * g + (p < map_of(maps, g) ? p : p + 1);
  endfunction

  // prbs7, state bit 0 newest: two new bits a cycle, the earlier on bit 0
  function automatic logic [1:0] prbs_bits(input logic [6:0] state);
    logic first;
    logic second;
    first = state[6] ^ state[5];
    second = state[5] ^ state[4];
    return {second, first};
  endfunction

  function automatic logic [6:0] prbs_next(input logic [6:0] state);
    logic [1:0] b;
    b = prbs_bits(state);
    return {state[4:0], b[0], b[1]};
  endfunction

  function automatic logic [6:0] prbs_seed(input int bond);
    return 7'((bond % 127) + 1);
  endfunction

  // self-synchronizing checker step: returns {error, new history}
  function automatic logic [7:0] prbs_check(input logic [6:0] history, input logic [1:0] bits);
    logic [6:0] h;
    logic error;
    h = history;
    error = bits[0] != (h[6] ^ h[5]);
    h = {h[5:0], bits[0]};
    error = error | (bits[1] != (h[6] ^ h[5]));
    h = {h[5:0], bits[1]};
    error = error | (h == 7'd0);
    return {error, h};
  endfunction

  // bond bits that carry flit[264:0] under a map
  function automatic logic [303:0] charge_mask(input logic [39:0] maps);
    logic [287:0] ones;
    ones = '0;
    ones[264:0] = '1;
    return steer(ones, maps, '0);
  endfunction

  // {uncharged, 7'b0, charged bonds}
  function automatic logic [159:0] charge(input logic [303:0] failed, input logic [303:0] good,
                                          input logic [39:0] maps);
    logic [303:0] diff;
    logic [151:0] bonds;
    int count;
    diff = (failed ^ good) & charge_mask(maps);
    bonds = '0;
    count = 0;
    for (int j = 0; j < 152; j++) begin
      if (diff[2 * j +: 2] != 2'b00) begin
        bonds[j] = 1'b1;
        count++;
      end
    end
    if (count == 0 || count > 2)
      return {1'b1, 7'd0, 152'd0};
    return {8'd0, bonds};
  endfunction

  // Payloads come from a generator seeded by +seed=N (DEFAULT_SEED without it), so that every one of the 256
  // payload bits changes from flit to flit and a run repeats exactly for its seed. The tag {index, channel,
  // direction, 16-bit check} goes through a keyed four-round Feistel permutation into bits 255:192, which
  // payload_index() inverts; bits 191:0 are keyed hashes of the tag.
  localparam int unsigned DEFAULT_SEED = 1;
  int unsigned payload_seed = DEFAULT_SEED;
  bit          payload_seed_read = 1'b0;

  function automatic int unsigned tb_seed();
    if (!payload_seed_read) begin
      if (!$value$plusargs("seed=%d", payload_seed))
        payload_seed = DEFAULT_SEED;
      payload_seed_read = 1'b1;
    end
    return payload_seed;
  endfunction

  // splitmix64's finalizer: every output bit depends on every input bit
  function automatic logic [63:0] mix64(input logic [63:0] x);
    logic [63:0] z;
    z = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] seed_key(input int round);
    return mix64({24'd0, tb_seed(), 8'(round)} ^ 64'h9E3779B97F4A7C15);
  endfunction

  function automatic logic [31:0] feistel_round(input logic [31:0] half, input int round);
    logic [63:0] z;
    z = mix64({32'd0, half} ^ seed_key(round));
    return z[31:0];
  endfunction

  localparam int FEISTEL_ROUNDS = 4;

  function automatic logic [63:0] payload_tag(input int direction, input int channel, input int unsigned index);
    return {index, 8'(channel), 8'(direction), 16'(tb_seed()) ^ 16'h5EED};
  endfunction

  function automatic logic [255:0] payload(input int direction, input int channel, input int unsigned index);
    logic [255:0] p;
    logic [63:0]  tag;
    logic [31:0]  l;
    logic [31:0]  r;
    logic [31:0]  t;
    tag = payload_tag(direction, channel, index);
    l = tag[63:32];
    r = tag[31:0];
    for (int k = 0; k < FEISTEL_ROUNDS; k++) begin
      t = r;
      r = l ^ feistel_round(r, k);
      l = t;
    end
    p[255:192] = {l, r};
    for (int k = 0; k < 3; k++)
      p[64 * k +: 64] = mix64(tag ^ seed_key(FEISTEL_ROUNDS + k));
    return p;
  endfunction

  // the index that payload() put into p; a payload that no index makes fails payload_ok()
  function automatic int unsigned payload_index(input logic [255:0] p);
    logic [31:0] l;
    logic [31:0] r;
    logic [31:0] t;
    l = p[255:224];
    r = p[223:192];
    for (int k = FEISTEL_ROUNDS - 1; k >= 0; k--) begin
      t = l;
      l = r ^ feistel_round(l, k);
      r = t;
    end
    return l;
  endfunction

  function automatic logic payload_ok(input logic [255:0] p, input int direction, input int channel);
    return p == payload(direction, channel, payload_index(p));
  endfunction

  function automatic int seq_dist(input logic [6:0] a, input logic [6:0] b);
    return int'(7'(a - b));
  endfunction

endpackage
