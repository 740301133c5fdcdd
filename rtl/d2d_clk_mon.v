module d2d_clk_mon (
  input  clk_link,
  input  rst_link,

  input  clk_ring,
  input  rst_ring,
  output active
);

  // clk_ring cycles that one seen change keeps active high (specification, Top units): at 11.25
  // clk_link cycles a clk_ring cycle every sample differs from the one before, and in shift, with
  // both clocks at 100 MHz, no two samples in a row can read alike
  localparam [2:0] HOLD_CYCLES = 3'd4;

  // clk_link: a 4-bit Gray count, one bit changes on each edge
  reg  [3:0] gray_q;
  wire [3:0] count;
  wire [3:0] count_next;
  wire [3:0] gray_d;

  assign count = {gray_q[3], gray_q[3] ^ gray_q[2], gray_q[3] ^ gray_q[2] ^ gray_q[1],
                  gray_q[3] ^ gray_q[2] ^ gray_q[1] ^ gray_q[0]};
  assign count_next = count + 4'd1;
  assign gray_d = count_next ^ {1'b0, count_next[3:1]};

  always @(posedge clk_link) begin
    if (rst_link)
      gray_q <= 4'd0;
    else
      gray_q <= gray_d;
  end

  // clk_ring: each bit through its own synchronizer; a sample is the count before or after the one
  // bit that may be changing, never a mix of two counts
  wire [3:0] gray_sync;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : gen_sync
      d2d_sync u_sync (
        .clk(clk_ring),
        .rst(rst_ring),
        .d(gray_q[i]),
        .q(gray_sync[i])
      );
    end
  endgenerate

  reg  [3:0] sample_q;
  reg  [2:0] hold_q;
  reg  [2:0] settle_q;
  wire [2:0] hold_d;
  wire       changed;

  // the synchronizers give their reset value, not a sample of the count, until the second clk_ring
  // edge after release, and sample_q holds a sample from the third; only then is a difference a
  // change. With clk_link stopped through a reset the count keeps its value (specification, Top
  // units), which the first samples would otherwise take for a change from 0.
  assign changed = settle_q[2] & (gray_sync != sample_q);
  assign hold_d = changed ? HOLD_CYCLES : (hold_q != 3'd0) ? hold_q - 3'd1 : 3'd0;

  always @(posedge clk_ring) begin
    if (rst_ring) begin
      sample_q <= 4'd0;
      hold_q <= 3'd0;
      settle_q <= 3'd0;
    end else begin
      sample_q <= gray_sync;
      hold_q <= hold_d;
      settle_q <= {settle_q[1:0], 1'b1};
    end
  end

  assign active = hold_q != 3'd0;

endmodule
