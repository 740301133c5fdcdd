# The top's checks, limits and feed points, shared by revision A (signoff/d2d_top.toml) and
# revision B (signoff/d2d_top_b.toml); each of those names its design, build and partition views
include = "signoff/d2d_top.limits.toml"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]                        # the hardened partition, from its own run's views and GDS; with its GDS
name = "d2d_chan"                # it is a hardened block, whose own run gives its power at the top
lef = "$chan_views/d2d_chan.lef"
gds = "$chan_gds"
lib = { slow = "$chan_views/d2d_chan_SS.lib", typical = "$chan_views/d2d_chan_TT.lib", fast = "$chan_views/d2d_chan_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/d2d_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/d2d_top.sdc"]
vars = { MODE = "shift" }

[[timing.port]]                  # PHY and fabric ports in shift keep their func budgets
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]                  # scan ports in func keep their shift budgets
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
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
reason = "the top's own chains are stitched by the flow; both enables are 0 in func"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch in chain 18 where it passes from the top's clk_link flops to its clk_ring flops (flow/d2d_top/scan.tcl)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ring.u_first", "u_reset_ring.u_second"]
modes = ["func"]
reason = "asynchronous reset into the top's d2d_reset_sync in clk_ring (specification, Clocks, resets and modes)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_link.u_first", "u_reset_link.u_second"]
modes = ["func"]
reason = "asynchronous reset into the top's d2d_reset_sync in clk_link, which resets only the link clock monitor's count (specification, Clocks, resets and modes)"

[[crossing]]                     # the link clock monitor, one d2d_sync per bit
scheme = "synchroniser"
from = ["u_clk_mon.gray_q"]
reason = "4-bit Gray count in clk_link, one bit changes on each edge, so a clk_ring sample is the count before or after that change (specification, Top units)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset is held inactive while the chains shift"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["gen_chan[*].u_chan.rst_n"]
reason = "each partition's rst_n pin reaches only its own d2d_reset_sync chains, one per clock domain, which the partition's sign-off judges as a reset crossing"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["gen_chan[*].u_chan.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in func, so no SI pin captures; the SDC drops only the setup check of the scan inputs"

[power]
# Feed points stand for the chip grid's landings over the block, which the block's targets do not give
# (Edisto-D2D specification, section Power):
# 16 um landings, each rail's 50 um apart, in two rows 50 um apart about the strip's centre line
# (y 46 and 96 um, the 141.75 um strip's centre line being at 70.9 um), the rails alternating every
# 25 um along x, in the 39 columns from x 25 to 975 um that lie over the 1,005.9 um strip. Each
# landing feeds its rail's M9 strap at three points 6 um apart; flow/d2d_top/pdn.tcl puts the
# straps under the landings and stops when a point lies on none.
sources.VDD = [
  ["M9", 21.0, 40.0], ["M9", 21.0, 46.0], ["M9", 21.0, 52.0],
  ["M9", 46.0, 90.0], ["M9", 46.0, 96.0], ["M9", 46.0, 102.0],
  ["M9", 71.0, 40.0], ["M9", 71.0, 46.0], ["M9", 71.0, 52.0],
  ["M9", 96.0, 90.0], ["M9", 96.0, 96.0], ["M9", 96.0, 102.0],
  ["M9", 121.0, 40.0], ["M9", 121.0, 46.0], ["M9", 121.0, 52.0],
  ["M9", 146.0, 90.0], ["M9", 146.0, 96.0], ["M9", 146.0, 102.0],
  ["M9", 171.0, 40.0], ["M9", 171.0, 46.0], ["M9", 171.0, 52.0],
  ["M9", 196.0, 90.0], ["M9", 196.0, 96.0], ["M9", 196.0, 102.0],
  ["M9", 221.0, 40.0], ["M9", 221.0, 46.0], ["M9", 221.0, 52.0],
  ["M9", 246.0, 90.0], ["M9", 246.0, 96.0], ["M9", 246.0, 102.0],
  ["M9", 271.0, 40.0], ["M9", 271.0, 46.0], ["M9", 271.0, 52.0],
  ["M9", 296.0, 90.0], ["M9", 296.0, 96.0], ["M9", 296.0, 102.0],
  ["M9", 321.0, 40.0], ["M9", 321.0, 46.0], ["M9", 321.0, 52.0],
  ["M9", 346.0, 90.0], ["M9", 346.0, 96.0], ["M9", 346.0, 102.0],
  ["M9", 371.0, 40.0], ["M9", 371.0, 46.0], ["M9", 371.0, 52.0],
  ["M9", 396.0, 90.0], ["M9", 396.0, 96.0], ["M9", 396.0, 102.0],
  ["M9", 421.0, 40.0], ["M9", 421.0, 46.0], ["M9", 421.0, 52.0],
  ["M9", 446.0, 90.0], ["M9", 446.0, 96.0], ["M9", 446.0, 102.0],
  ["M9", 471.0, 40.0], ["M9", 471.0, 46.0], ["M9", 471.0, 52.0],
  ["M9", 496.0, 90.0], ["M9", 496.0, 96.0], ["M9", 496.0, 102.0],
  ["M9", 521.0, 40.0], ["M9", 521.0, 46.0], ["M9", 521.0, 52.0],
  ["M9", 546.0, 90.0], ["M9", 546.0, 96.0], ["M9", 546.0, 102.0],
  ["M9", 571.0, 40.0], ["M9", 571.0, 46.0], ["M9", 571.0, 52.0],
  ["M9", 596.0, 90.0], ["M9", 596.0, 96.0], ["M9", 596.0, 102.0],
  ["M9", 621.0, 40.0], ["M9", 621.0, 46.0], ["M9", 621.0, 52.0],
  ["M9", 646.0, 90.0], ["M9", 646.0, 96.0], ["M9", 646.0, 102.0],
  ["M9", 671.0, 40.0], ["M9", 671.0, 46.0], ["M9", 671.0, 52.0],
  ["M9", 696.0, 90.0], ["M9", 696.0, 96.0], ["M9", 696.0, 102.0],
  ["M9", 721.0, 40.0], ["M9", 721.0, 46.0], ["M9", 721.0, 52.0],
  ["M9", 746.0, 90.0], ["M9", 746.0, 96.0], ["M9", 746.0, 102.0],
  ["M9", 771.0, 40.0], ["M9", 771.0, 46.0], ["M9", 771.0, 52.0],
  ["M9", 796.0, 90.0], ["M9", 796.0, 96.0], ["M9", 796.0, 102.0],
  ["M9", 821.0, 40.0], ["M9", 821.0, 46.0], ["M9", 821.0, 52.0],
  ["M9", 846.0, 90.0], ["M9", 846.0, 96.0], ["M9", 846.0, 102.0],
  ["M9", 871.0, 40.0], ["M9", 871.0, 46.0], ["M9", 871.0, 52.0],
  ["M9", 896.0, 90.0], ["M9", 896.0, 96.0], ["M9", 896.0, 102.0],
  ["M9", 921.0, 40.0], ["M9", 921.0, 46.0], ["M9", 921.0, 52.0],
  ["M9", 946.0, 90.0], ["M9", 946.0, 96.0], ["M9", 946.0, 102.0],
  ["M9", 971.0, 40.0], ["M9", 971.0, 46.0], ["M9", 971.0, 52.0],
]
sources.VSS = [
  ["M9", 29.0, 90.0], ["M9", 29.0, 96.0], ["M9", 29.0, 102.0],
  ["M9", 54.0, 40.0], ["M9", 54.0, 46.0], ["M9", 54.0, 52.0],
  ["M9", 79.0, 90.0], ["M9", 79.0, 96.0], ["M9", 79.0, 102.0],
  ["M9", 104.0, 40.0], ["M9", 104.0, 46.0], ["M9", 104.0, 52.0],
  ["M9", 129.0, 90.0], ["M9", 129.0, 96.0], ["M9", 129.0, 102.0],
  ["M9", 154.0, 40.0], ["M9", 154.0, 46.0], ["M9", 154.0, 52.0],
  ["M9", 179.0, 90.0], ["M9", 179.0, 96.0], ["M9", 179.0, 102.0],
  ["M9", 204.0, 40.0], ["M9", 204.0, 46.0], ["M9", 204.0, 52.0],
  ["M9", 229.0, 90.0], ["M9", 229.0, 96.0], ["M9", 229.0, 102.0],
  ["M9", 254.0, 40.0], ["M9", 254.0, 46.0], ["M9", 254.0, 52.0],
  ["M9", 279.0, 90.0], ["M9", 279.0, 96.0], ["M9", 279.0, 102.0],
  ["M9", 304.0, 40.0], ["M9", 304.0, 46.0], ["M9", 304.0, 52.0],
  ["M9", 329.0, 90.0], ["M9", 329.0, 96.0], ["M9", 329.0, 102.0],
  ["M9", 354.0, 40.0], ["M9", 354.0, 46.0], ["M9", 354.0, 52.0],
  ["M9", 379.0, 90.0], ["M9", 379.0, 96.0], ["M9", 379.0, 102.0],
  ["M9", 404.0, 40.0], ["M9", 404.0, 46.0], ["M9", 404.0, 52.0],
  ["M9", 429.0, 90.0], ["M9", 429.0, 96.0], ["M9", 429.0, 102.0],
  ["M9", 454.0, 40.0], ["M9", 454.0, 46.0], ["M9", 454.0, 52.0],
  ["M9", 479.0, 90.0], ["M9", 479.0, 96.0], ["M9", 479.0, 102.0],
  ["M9", 504.0, 40.0], ["M9", 504.0, 46.0], ["M9", 504.0, 52.0],
  ["M9", 529.0, 90.0], ["M9", 529.0, 96.0], ["M9", 529.0, 102.0],
  ["M9", 554.0, 40.0], ["M9", 554.0, 46.0], ["M9", 554.0, 52.0],
  ["M9", 579.0, 90.0], ["M9", 579.0, 96.0], ["M9", 579.0, 102.0],
  ["M9", 604.0, 40.0], ["M9", 604.0, 46.0], ["M9", 604.0, 52.0],
  ["M9", 629.0, 90.0], ["M9", 629.0, 96.0], ["M9", 629.0, 102.0],
  ["M9", 654.0, 40.0], ["M9", 654.0, 46.0], ["M9", 654.0, 52.0],
  ["M9", 679.0, 90.0], ["M9", 679.0, 96.0], ["M9", 679.0, 102.0],
  ["M9", 704.0, 40.0], ["M9", 704.0, 46.0], ["M9", 704.0, 52.0],
  ["M9", 729.0, 90.0], ["M9", 729.0, 96.0], ["M9", 729.0, 102.0],
  ["M9", 754.0, 40.0], ["M9", 754.0, 46.0], ["M9", 754.0, 52.0],
  ["M9", 779.0, 90.0], ["M9", 779.0, 96.0], ["M9", 779.0, 102.0],
  ["M9", 804.0, 40.0], ["M9", 804.0, 46.0], ["M9", 804.0, 52.0],
  ["M9", 829.0, 90.0], ["M9", 829.0, 96.0], ["M9", 829.0, 102.0],
  ["M9", 854.0, 40.0], ["M9", 854.0, 46.0], ["M9", 854.0, 52.0],
  ["M9", 879.0, 90.0], ["M9", 879.0, 96.0], ["M9", 879.0, 102.0],
  ["M9", 904.0, 40.0], ["M9", 904.0, 46.0], ["M9", 904.0, 52.0],
  ["M9", 929.0, 90.0], ["M9", 929.0, 96.0], ["M9", 929.0, 102.0],
  ["M9", 954.0, 40.0], ["M9", 954.0, 46.0], ["M9", 954.0, 52.0],
  ["M9", 979.0, 90.0], ["M9", 979.0, 96.0], ["M9", 979.0, 102.0],
]
