# Edisto-D2D block (top level): the specification's limits.
# Port drivers and loads are assumed (BUFx2, 5 fF at the PHY, 10 fF elsewhere): the targets give none.
kind = "block"
kit = "asap7"
cells = 24000                    # twice the top's own estimate of 12,000 cells

[limits]
ir_drop_pct = 2                  # 3% per rail end to end: 2% at the top, 1% inside a partition

[routing]
top_layer = "M7"                 # the top routes to M7

[timing]

[[timing.clock]]                 # link clock 1.125 GHz at SS 0.63 V 100 C
name = "clk_link"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]                 # scan shift 100 MHz on the link clock pin
name = "clk_link"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]                 # register ring 100 MHz, asynchronous to the link clock
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]                  # PHY ports: 310 ps in and out, lanes retimed to the link clock
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]                  # fabric ports: 440 ps in and out
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]                  # register ring ports: 4 ns in and out on clk_ring
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]                  # scan ports in shift at 100 MHz, held like the ring's 100 MHz ports
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]                         # one 256-bit flit per cycle per channel in each direction, error-free
figure = "bench_goodput_permille"
min = 1000

[[goal]]                         # transmit accept to bond pins: at most 7 cycles
figure = "bench_tx_latency_cycles"
max = 7

[[goal]]                         # bond pins to fabric: at most 7 cycles
figure = "bench_rx_latency_cycles"
max = 7

[[goal]]                         # received NAK to the first replayed flit at the pins: at most 12 cycles
figure = "bench_nak_replay_cycles"
max = 12

[[goal]]                         # outline at RTL freeze: six partition outlines, channels of at most 12 um, the west region and the south strip (1,005.9 x 141.75 um)
figure = "die_area_um2"
max = 143000
