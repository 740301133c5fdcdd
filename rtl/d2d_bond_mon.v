module d2d_bond_mon (
  input          clk,
  input          rst,
  input  [303:0] rx_raw,
  input  [39:0]  rx_map,
  input          count_en,
  input          train_sample,
  input          train_clear,
  input          fail_capture,
  input          good_compare,
  input          map_changed,
  input          start_state,
  input          cnt_clear,
  input  [11:0]  err_threshold,
  input          event_ready,
  input  [7:0]   cnt_sel,
  output [303:0] tx_prbs,
  output [151:0] train_err,
  output         uncharged,
  output         event_valid,
  output [8:0]   event_bond,
  output [11:0]  event_count,
  output [11:0]  cnt_value
);

  localparam BONDS = 152;

  // flit bits that a comparison covers: payload, kind and seq
  localparam [287:0] CHARGED_BITS = {23'd0, {265{1'b1}}};

  // sum of two counts that saturates at 3
  function automatic [1:0] add_to_three(input [1:0] a, input [1:0] b);
    reg [2:0] sum;
    begin
      sum = {1'b0, a} + {1'b0, b};
      add_to_three = sum[2] ? 2'b11 : sum[1:0];
    end
  endfunction

  // number of set bits, saturating at 3, as a balanced tree
  function automatic [1:0] count_to_three(input [31:0] bits);
    reg [63:0] node_count;
    integer level;
    integer node;
    begin
      for (node = 0; node < 32; node = node + 1) begin
        node_count[2*node +: 2] = {1'b0, bits[node]};
      end
      for (level = 0; level < 5; level = level + 1) begin
        for (node = 0; node < (16 >> level); node = node + 1) begin
          node_count[2*node +: 2] = add_to_three(node_count[4*node +: 2], node_count[4*node+2 +: 2]);
        end
      end
      count_to_three = node_count[1:0];
    end
  endfunction

  // index of the lowest set bit, as a balanced tree; bit 8 says one was found
  function automatic [8:0] lowest_set(input [255:0] bits);
    reg [255:0] node_found;
    reg [256*8-1:0] node_index;
    integer level;
    integer node;
    begin
      node_found = bits;
      node_index = {256*8{1'b0}};
      for (level = 0; level < 8; level = level + 1) begin
        for (node = 0; node < (128 >> level); node = node + 1) begin
          node_index[8*node +: 8] = node_found[2*node] ? node_index[16*node +: 8] :
                                    node_index[16*node+8 +: 8] | (8'd1 << level);
          node_found[node] = node_found[2*node] | node_found[2*node+1];
        end
      end
      lowest_set = {node_found[0], node_index[7:0]};
    end
  endfunction

  // one 12-bit word out of 16, as a balanced mux tree
  function automatic [11:0] select_word(input [16*12-1:0] words, input [3:0] select);
    reg [16*12-1:0] node_value;
    integer level;
    integer node;
    begin
      node_value = words;
      for (level = 0; level < 4; level = level + 1) begin
        for (node = 0; node < (8 >> level); node = node + 1) begin
          node_value[12*node +: 12] = select[level] ? node_value[24*node+12 +: 12] : node_value[24*node +: 12];
        end
      end
      select_word = node_value[11:0];
    end
  endfunction

  // the threshold compare starts at a local register of the value less one,
  // so no adder and no path from the ring segment sits before the 152
  // comparators; a new ERR_THRESHOLD takes effect one cycle later
  reg  [11:0] raise_at_q;

  always @(posedge clk) begin
    raise_at_q <= err_threshold - 12'd1;
  end

  wire [BONDS-1:0]    prbs_error;
  wire [BONDS-1:0]    unused;
  wire [BONDS-1:0]    differs;
  wire [BONDS-1:0]    raise;
  wire [BONDS*12-1:0] count_all;

  // raw bits of the flit that fail_capture and good_compare refer to
  reg [303:0] raw_r2_q;
  reg [303:0] raw_r3_q;

  always @(posedge clk) begin
    raw_r2_q <= rx_raw;
    raw_r3_q <= raw_r2_q;
  end

  // failed flit store
  reg  [303:0] fail_q;
  reg          fail_valid_q;
  reg          fail_valid_d;
  wire         capture;
  wire         compare;

  assign capture = fail_capture & ~fail_valid_q & ~map_changed;
  assign compare = good_compare & fail_valid_q & ~map_changed & count_en & ~cnt_clear;

  always @* begin
    fail_valid_d = fail_valid_q;
    if (capture) begin
      fail_valid_d = 1'b1;
    end
    // a start clears E, so the next DATA with seq = E is another flit than the stored one
    if (good_compare | map_changed | start_state) begin
      fail_valid_d = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      fail_valid_q <= 1'b0;
    end else begin
      fail_valid_q <= fail_valid_d;
    end
  end

  always @(posedge clk) begin
    if (capture) begin
      fail_q <= raw_r3_q;
    end
  end

  // comparison pipeline: differing bonds (C1), their count (C2), charge (C3).
  // a comparison empties the store, so two comparisons are at least two
  // cycles apart and differ_q still holds in C3.
  reg  [BONDS-1:0] differ_q;
  reg              compare_c2_q;
  reg              charge_q;
  reg              uncharged_q;
  wire [15:0]      group_count;
  wire [1:0]       total_count;
  wire             charge_d;

  always @(posedge clk) begin
    if (compare) begin
      differ_q <= differs;
    end
  end

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_count
      assign group_count[2*g +: 2] = count_to_three({13'd0, differ_q[19*g +: 19]});
    end
  endgenerate

  assign total_count = add_to_three(add_to_three(add_to_three(group_count[1:0], group_count[3:2]),
                                                 add_to_three(group_count[5:4], group_count[7:6])),
                                    add_to_three(add_to_three(group_count[9:8], group_count[11:10]),
                                                 add_to_three(group_count[13:12], group_count[15:14])));
  assign charge_d = compare_c2_q & (total_count == 2'd1 | total_count == 2'd2);

  always @(posedge clk) begin
    if (rst | cnt_clear) begin
      compare_c2_q <= 1'b0;
      charge_q <= 1'b0;
      uncharged_q <= 1'b0;
    end else begin
      compare_c2_q <= compare;
      charge_q <= charge_d;
      uncharged_q <= compare_c2_q & ~charge_d;
    end
  end

  assign uncharged = uncharged_q;

  // per bond: generator, checker, compare mask, counter, training bit
  genvar j;
  generate
    for (j = 0; j < BONDS; j = j + 1) begin : g_bond
      localparam integer GROUP = j / 19;
      localparam integer POSITION = j % 19;
      localparam integer SEED = (j % 127) + 1;
      localparam [4:0] POSITION_BITS = POSITION[4:0];

      wire [4:0]  map_raw;
      wire [4:0]  map;
      wire [1:0]  below_mask;
      wire [1:0]  above_mask;
      wire [1:0]  mask;
      wire        increment;
      wire        saturated;
      wire [11:0] count_next;
      reg  [11:0] count_q;
      reg  [11:0] count_d;
      reg         train_err_q;

      d2d_prbs_gen u_gen (
        .clk(clk),
        .rst(rst),
        .seed(SEED[6:0]),
        .bits(tx_prbs[2*j +: 2])
      );

      d2d_prbs_chk u_chk (
        .clk(clk),
        .rst(rst),
        .bits(rx_raw[2*j +: 2]),
        .error(prbs_error[j])
      );

      // 19 to 31 are never written and act as 18
      assign map_raw = rx_map[5*GROUP +: 5];
      assign map = map_raw > 5'd18 ? 5'd18 : map_raw;
      assign unused[j] = POSITION_BITS == map;

      // the transmit side's steering applied to the covered flit bits
      if (POSITION < 18) begin : g_below
        assign below_mask = CHARGED_BITS[2*(18*GROUP+POSITION) +: 2];
      end else begin : g_no_below
        assign below_mask = 2'b00;
      end
      if (POSITION > 0) begin : g_above
        assign above_mask = CHARGED_BITS[2*(18*GROUP+POSITION-1) +: 2];
      end else begin : g_no_above
        assign above_mask = 2'b00;
      end
      assign mask = POSITION_BITS < map ? below_mask :
                    POSITION_BITS == map ? 2'b00 :
                    above_mask;
      assign differs[j] = |((fail_q[2*j +: 2] ^ raw_r3_q[2*j +: 2]) & mask);

      assign increment = (charge_q & differ_q[j]) | (count_en & unused[j] & prbs_error[j]);
      assign saturated = &count_q;
      assign count_next = count_q + 12'd1;
      assign raise[j] = increment & ~saturated & ~cnt_clear & count_q == raise_at_q;

      always @* begin
        count_d = count_q;
        if (increment & ~saturated) begin
          count_d = count_next;
        end
        if (cnt_clear) begin
          count_d = 12'd0;
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          count_q <= 12'd0;
        end else begin
          count_q <= count_d;
        end
      end

      assign count_all[12*j +: 12] = count_q;

      always @(posedge clk) begin
        if (rst | train_clear) begin
          train_err_q <= 1'b0;
        end else if (train_sample & prbs_error[j]) begin
          train_err_q <= 1'b1;
        end
      end

      assign train_err[j] = train_err_q;
    end
  endgenerate

  // counters in blocks of 16 bonds, 10 blocks with zeros above bond 151
  wire [160*12-1:0] count_blocks;
  assign count_blocks = {{(160-BONDS)*12{1'b0}}, count_all};

  // counter read in two steps, so that no path crosses the 152-way mux in one
  // cycle: cnt_value follows cnt_sel from the second cycle after it changes
  reg  [10*12-1:0] read_block_q;
  wire [16*12-1:0] read_blocks_padded;

  genvar k;
  generate
    for (k = 0; k < 10; k = k + 1) begin : g_read_block
      always @(posedge clk) begin
        read_block_q[12*k +: 12] <= select_word(count_blocks[192*k +: 192], cnt_sel[3:0]);
      end
    end
  endgenerate

  assign read_blocks_padded = {{6*12{1'b0}}, read_block_q};
  assign cnt_value = select_word(read_blocks_padded, cnt_sel[7:4]);

  // events: pending vector, then the lowest bond (E1), then the output (E2).
  // E1 takes two cycles, since its counter is read in two steps like cnt_value.
  reg  [BONDS-1:0] pending_q;
  wire [BONDS-1:0] pending_d;
  wire [BONDS-1:0] taken;
  reg              e1_valid_q;
  reg              e1_ready_q;
  reg  [7:0]       e1_bond_q;
  reg  [10*12-1:0] e1_block_q;
  reg  [9:0]       e1_unused_q;
  wire [16*12-1:0] e1_blocks_padded;
  wire [15:0]      e1_unused_padded;
  wire [159:0]     unused_blocks;
  wire [8:0]       lowest;
  wire             e1_move;
  reg              event_valid_q;
  reg  [8:0]       event_bond_q;
  reg  [11:0]      event_count_q;

  assign lowest = lowest_set({{(256-BONDS){1'b0}}, pending_q});
  assign e1_move = e1_ready_q & (~event_valid_q | event_ready);

  // a bond leaves the pending vector when it moves from E1 to E2, and E1
  // loads only when empty, so the encoder never picks a bond twice
  generate
    for (j = 0; j < BONDS; j = j + 1) begin : g_taken
      assign taken[j] = e1_move & e1_bond_q == j;
    end
  endgenerate

  assign pending_d = (pending_q & ~taken) | raise;

  always @(posedge clk) begin
    if (rst) begin
      pending_q <= {BONDS{1'b0}};
    end else begin
      pending_q <= pending_d;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      e1_valid_q <= 1'b0;
      e1_ready_q <= 1'b0;
      e1_bond_q <= 8'd0;
    end else if (~e1_valid_q) begin
      e1_valid_q <= lowest[8];
      e1_bond_q <= lowest[7:0];
    end else if (e1_move) begin
      e1_valid_q <= 1'b0;
      e1_ready_q <= 1'b0;
    end else begin
      e1_ready_q <= 1'b1;
    end
  end

  assign unused_blocks = {{(160-BONDS){1'b0}}, unused};

  generate
    for (k = 0; k < 10; k = k + 1) begin : g_event_block
      always @(posedge clk) begin
        e1_block_q[12*k +: 12] <= select_word(count_blocks[192*k +: 192], e1_bond_q[3:0]);
        e1_unused_q[k] <= unused_blocks[16*k + e1_bond_q[3:0]];
      end
    end
  endgenerate

  assign e1_blocks_padded = {{6*12{1'b0}}, e1_block_q};
  assign e1_unused_padded = {6'd0, e1_unused_q};

  always @(posedge clk) begin
    if (rst) begin
      event_valid_q <= 1'b0;
      event_bond_q <= 9'd0;
      event_count_q <= 12'd0;
    end else if (e1_move) begin
      event_valid_q <= 1'b1;
      event_bond_q <= {e1_unused_padded[e1_bond_q[7:4]], e1_bond_q};
      event_count_q <= select_word(e1_blocks_padded, e1_bond_q[7:4]);
    end else if (event_ready) begin
      event_valid_q <= 1'b0;
    end
  end

  assign event_valid = event_valid_q;
  assign event_bond = event_bond_q;
  assign event_count = event_count_q;

endmodule
