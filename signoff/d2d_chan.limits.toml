# Edisto-D2D channel partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 50000                    # twice the partition estimate of 25,000 cells

[limits]
ir_drop_pct = 1                  # 3% per rail end to end: 1% inside a partition, 2% at the top

[routing]
top_layer = "M6"                 # partitions route M1-M6

[power]
macro_mw.fakeregfile_64x64 = 3.0 # assume 3 mW per replay macro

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

[[goal]]                         # one 256-bit flit per cycle in each direction, error-free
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

[[goal]]                         # outline at RTL freeze: 50% utilization with the replay macros, about 1.2:1 (148.8 x 124.2 um)
figure = "die_area_um2"
max = 18500
