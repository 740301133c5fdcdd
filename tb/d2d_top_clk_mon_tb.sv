`timescale 1ns/1fs
// unit bench of d2d_clk_mon alone: the Gray count and LINK_CLK.active over the clock ratios of the
// specification (Top units); it reads the count inside its own instance, which the top bench cannot
module d2d_top_clk_mon_tb;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real FUNC_PERIOD_NS = 0.8888;
  localparam real SHIFT_PERIOD_NS = 10.0;
  // 16 clk_link cycles a clk_ring cycle: the count turns whole between samples
  localparam real TURN_PERIOD_NS = 0.625;
  // clk_ring cycles after which a stop or a whole turn reads 0 (edge 7, and one for the read)
  localparam int STOP_CYCLES = 8;
  localparam int HOLD_RING_CYCLES = 200;
  localparam real WATCHDOG_NS = 100000.0;

  logic clk_link;
  logic clk_ring;
  logic rst_link;
  logic rst_ring;
  logic link_run;
  real  link_period_ns;
  int   errors;
  int   gray_checks;
  wire  active;

  d2d_clk_mon dut (
    .clk_link (clk_link),
    .rst_link (rst_link),
    .clk_ring (clk_ring),
    .rst_ring (rst_ring),
    .active   (active)
  );

  initial begin
    clk_link = 1'b0;
    forever begin
      #(link_period_ns / 2.0);
      if (link_run || clk_link)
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
    $display("watchdog: still going after %0d ns", int'(WATCHDOG_NS));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  task automatic check(input logic condition, input string text);
    if (!condition) begin
      $display("MISMATCH %0t: %s", $time, text);
      errors++;
    end
  endtask

  // every clk_link edge out of reset changes exactly one bit of the count
  logic [3:0] last_gray;

  always @(posedge clk_link) begin
    #0.01;
    if (!rst_link) begin
      check($countones(dut.gray_q ^ last_gray) == 1,
            $sformatf("count %b after %b: %0d bits changed on one clk_link edge", dut.gray_q, last_gray,
                      $countones(dut.gray_q ^ last_gray)));
      gray_checks++;
    end
    last_gray = dut.gray_q;
  end

  // active over a number of clk_ring cycles, sampled before each rising edge
  task automatic expect_active(input logic expected, input int ring_cycles, input string name);
    int wrong;
    wrong = 0;
    repeat (ring_cycles) begin
      @(negedge clk_ring);
      if (active !== expected)
        wrong++;
    end
    check(wrong == 0, $sformatf("%s: active differs from %0d in %0d of %0d clk_ring cycles", name, expected, wrong,
                                ring_cycles));
  endtask

  task automatic run_at(input real period_ns, input real phase_ns, input logic expected, input string name);
    link_run = 1'b0;
    repeat (STOP_CYCLES) @(negedge clk_ring);
    expect_active(1'b0, 2, {name, ", stopped before"});
    link_period_ns = period_ns;
    #(phase_ns);
    link_run = 1'b1;
    repeat (STOP_CYCLES) @(negedge clk_ring);
    expect_active(expected, HOLD_RING_CYCLES, name);
  endtask

  initial begin
    errors = 0;
    gray_checks = 0;
    last_gray = '0;
    link_period_ns = FUNC_PERIOD_NS;
    link_run = 1'b0;
    rst_link = 1'b1;
    rst_ring = 1'b1;
    repeat (4) @(posedge clk_ring);
    rst_ring = 1'b0;
    expect_active(1'b0, 4, "after reset with clk_link stopped");
    link_run = 1'b1;
    repeat (2) @(posedge clk_link);
    rst_link = 1'b0;
    repeat (STOP_CYCLES) @(negedge clk_ring);
    expect_active(1'b1, HOLD_RING_CYCLES, "func, 11.25 clk_link cycles a clk_ring cycle");
    link_run = 1'b0;
    repeat (STOP_CYCLES) @(negedge clk_ring);
    expect_active(1'b0, HOLD_RING_CYCLES, "clk_link stopped");
    for (int k = 0; k < 10; k++)
      run_at(SHIFT_PERIOD_NS, 1.0 * k, 1'b1, $sformatf("shift, both clocks at 100 MHz, phase %0d ns", k));
    run_at(FUNC_PERIOD_NS, 0.3, 1'b1, "func again");
    run_at(TURN_PERIOD_NS, 0.0, 1'b0, "16 clk_link cycles a clk_ring cycle, which reads as stopped");
    check(gray_checks > 10000, $sformatf("only %0d clk_link edges checked", gray_checks));
    $display("clk_mon: %0d clk_link edges checked, %0d mismatches", gray_checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
