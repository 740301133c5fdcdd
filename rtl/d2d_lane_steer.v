module d2d_lane_steer (
  input              clk,
  input              rst,
  input      [287:0] flit,
  input              prbs_all,
  input      [39:0]  tx_map,
  input      [303:0] prbs_bits,
  output     [303:0] phy_tx_lane
);

  reg  [303:0] lane_q;
  wire [303:0] lane_d;

  // void slots (specification, Link states): the two slots after a change of tx_map, whose flits
  // transmit build has dropped, the reset and the two slots after it carry 0 on every bond that
  // carries a lane and PRBS on each group's unused bond, under maps of 18 in reset, so that the pins
  // never carry a flit in reset. Only the PRBS phase, with prbs_all outside a void slot, puts PRBS
  // on every bond.
  reg  [39:0] map_last_q;
  reg         map_changed_q;
  reg  [1:0]  reset_last_q;
  wire        map_change;
  wire        void_slot;
  wire        prbs_every;

  assign map_change = tx_map != map_last_q;
  assign void_slot = rst | map_change | map_changed_q | (|reset_last_q);
  assign prbs_every = prbs_all & ~void_slot;

  always @(posedge clk) begin
    map_last_q <= tx_map;
    map_changed_q <= map_change;
    reset_last_q <= {reset_last_q[0], rst};
  end

  genvar g;
  genvar b;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_group
      wire [4:0] map_raw;
      wire [4:0] map;
      assign map_raw = tx_map[5*g +: 5];

      // 19 to 31 are never written and act as 18; reset steers with 18
      assign map = (rst | map_raw > 5'd18) ? 5'd18 : map_raw;

      for (b = 0; b < 19; b = b + 1) begin : g_bond
        wire [1:0] below;
        wire [1:0] above;
        wire [1:0] prbs;
        assign prbs = prbs_bits[2*(19*g+b) +: 2];
        if (b < 18) begin : g_below
          assign below = flit[2*(18*g+b) +: 2];
        end else begin : g_no_below
          assign below = prbs;
        end
        if (b > 0) begin : g_above
          assign above = flit[2*(18*g+b-1) +: 2];
        end else begin : g_no_above
          assign above = prbs;
        end
        assign lane_d[2*(19*g+b) +: 2] = prbs_every ? prbs :
                                        b == map ? prbs :
                                        void_slot ? 2'b00 :
                                        b < map ? below :
                                        above;
      end
    end
  endgenerate

  always @(posedge clk) begin
    lane_q <= lane_d;
  end

  assign phy_tx_lane = lane_q;

endmodule
