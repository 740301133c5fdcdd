include = "signoff/d2d_chan.limits.toml"
design = "eco/d2d_chan_b.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[vars]
build = "build/d2d_chan_eco"     # eco/eco.mk's eco_build; another folder with -D build=FOLDER
start = "build/d2d_chan/6_3_final.odb"  # revision A after its fix stage, which the ECO starts from (eco/eco.mk's eco_start)

[files]
synth = "$build/1_synth.v"       # revision B's synthesis merged with revision A's (eco/rev_b_netlist.tcl)
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[frozen]
start = "$start"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "u_ring_seg/ack_skip_en_q*",
  "u_ring_seg/u_ack_skip_sync/*",
  "u_ring_seg/_5647_*",
  "u_retry/_945_",
]
reason = "the three registers of revision B join existing clock leaves; revision A's tie of ack_skip_en and its buffer are swept, and the patch's gate takes the place of revision A's OR3 of accept_hold (the names are those of the synthesis of the RTL of 29a8d4b)"

[[goal]]                         # the ECO adds at most 150 cells (Edisto-D2D specification, section Targets)
figure = "cells_added"
max = 150

[[goal]]                         # and moves at most 400
figure = "cells_moved"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/d2d_chan.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/d2d_chan.sdc"]
vars = { MODE = "shift" }

[[timing.port]]                  # partition budgets: the top's plus 60 ps (doc/constraints.rst)
name = "phy_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "fab_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]                  # a hop between neighbours, shared equally
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]                  # scan chains; the neighbour's lockup latch launches at the falling edge
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 5.7]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 4.5]
load_ff = 10

[[timing.port]]                  # clocks, reset and the static test inputs: a driver only
name = "clk_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; both enables are 0 in func"

[[crossing]]                     # four-phase handshakes of the ring segment, one d2d_sync per direction and signal
scheme = "synchroniser"
from = ["u_ring_seg.req_q", "u_ring_seg.ack_link_q", "u_ring_seg.event_req_q", "u_ring_seg.event_ack_q"]
reason = "request and acknowledge levels of the ring segment's handshakes (specification, Clocks, resets and modes)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_seg.ack_skip_en_q"]
reason = "RING_CTRL bit 0, a level that software sets while the link is idle, taken into clk_link by u_ack_skip_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_seg.req_addr_q", "u_ring_seg.req_wdata_q", "u_ring_seg.req_write_q"]
reason = "a ring request's address, data and direction, held from before req_q rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_seg.link_rdata"]
to = ["u_ring_seg.resp_data_q"]
reason = "read data held in clk_link while ack_link_q is high, taken in clk_ring behind u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_seg.link_event_code_q", "u_ring_seg.link_event_data_q"]
to = ["u_ring_seg.event_code_q", "u_ring_seg.event_data_q"]
reason = "an event's code and data held in clk_link while event_req_q is high, taken in clk_ring behind u_event_req_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset into the d2d_reset_sync synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset is held inactive while the chains shift"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch at each scan chain's exit"
