`timescale 1ns/1ps

module scan_flush_tb;

  // 16 clk_link chains and 1 clk_ring chain (Edisto-D2D specification, section Clock trees
  // and scan)
  localparam int CHAINS = 17;
  // both clock pins at 100 MHz in shift (specification, Clocks, resets and modes)
  localparam real PERIOD = 10.0;
  localparam real RESET_LENGTH = 40.0;
  // inputs change 2 ns after a rising edge; scan_out is read 8 ns after it, when the lockup
  // latch has been open for 3 ns
  localparam real DRIVE_AT = 2.0;
  localparam real SAMPLE_AT = 8.0;
  // each chain carries 16 bits of 0011 and 48 random bits end to end
  localparam int PATTERN = 64;
  localparam int MAX_LENGTH = 4096;
  localparam int MISS_LINES = 20;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [303:0] phy_tx_lane;
  wire [255:0] fab_rx_data;
  wire fab_tx_ready;
  wire fab_rx_valid;
  wire ring_out_vld;
  wire [15:0] ring_out_dat;

  d2d_chan dut (
    .phy_tx_lane(phy_tx_lane), .phy_rx_lane(304'd0),
    .fab_tx_data(256'd0), .fab_tx_valid(1'b0), .fab_tx_ready(fab_tx_ready),
    .fab_rx_data(fab_rx_data), .fab_rx_valid(fab_rx_valid), .fab_rx_ready(1'b0),
    .clk_link(clk), .clk_ring(clk), .rst_n(rst_n), .scan_en(1'b1), .test_mode(1'b1),
    .ring_in_vld(1'b0), .ring_in_dat(16'd0), .ring_out_vld(ring_out_vld), .ring_out_dat(ring_out_dat),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  // {inverted, length} of each chain, traced from the netlist by scripts/scan_chains.tcl
  reg [16:0] chain_info [0:CHAINS-1];
  integer length [0:CHAINS-1];
  reg inverted [0:CHAINS-1];
  reg pattern [0:CHAINS-1][0:PATTERN-1];
  integer longest = 0;
  integer misses = 0;
  integer compared = 0;
  integer cycle;
  string chains_file;

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("BENCH FAIL: no +chains=FILE");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) chain_info[c] = 17'bx;
    $readmemh(chains_file, chain_info);
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_info[c]) || chain_info[c][15:0] == 0 || chain_info[c][15:0] > MAX_LENGTH) begin
        $display("BENCH FAIL: chain %0d has no length in %s", c, chains_file);
        $finish;
      end
      length[c] = chain_info[c][15:0];
      inverted[c] = chain_info[c][16];
      if (length[c] > longest) longest = length[c];
      for (int i = 0; i < PATTERN; i++) pattern[c][i] = i < 16 ? (i % 4) >= 2 : $urandom % 2;
    end

    // the reset is held inactive while the chains shift; one reset first clears the synchronizers
    #(RESET_LENGTH);
    rst_n = 1'b1;
    @(posedge clk);

    // cycle n: scan_in carries pattern bit n, which rising edge n + 1 takes; after edge n the last
    // flop of a chain of length L holds bit n - L, which the lockup latch passes while clk is low
    for (cycle = 0; cycle < longest + PATTERN; cycle++) begin
      #(DRIVE_AT);
      for (int c = 0; c < CHAINS; c++) scan_in[c] = cycle < PATTERN ? pattern[c][cycle] : 1'b0;
      #(SAMPLE_AT - DRIVE_AT);
      for (int c = 0; c < CHAINS; c++) begin
        int bit_index;
        bit_index = cycle - length[c];
        if (bit_index >= 0 && bit_index < PATTERN) begin
          compared++;
          if (scan_out[c] !== (pattern[c][bit_index] ^ inverted[c])) begin
            if (misses < MISS_LINES)
              $display("MISS chain %0d cycle %0d: scan_out %b, expected %b (pattern bit %0d is %b, %s chain)", c, cycle,
                       scan_out[c], pattern[c][bit_index] ^ inverted[c], bit_index, pattern[c][bit_index],
                       inverted[c] ? "an inverting" : "an upright");
            misses++;
          end
        end
      end
      @(posedge clk);
    end

    for (int c = 0; c < CHAINS; c++)
      $display("chain %2d: %4d flops, %s, %0d bits compared", c, length[c], inverted[c] ? "inverts" : "upright", PATTERN);
    $display("scan flush: %0d bits compared over %0d cycles, %0d misses", compared, cycle, misses);
    if (misses == 0 && compared == CHAINS * PATTERN) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #((MAX_LENGTH + PATTERN + 10) * PERIOD + RESET_LENGTH);
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
