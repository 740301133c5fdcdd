# The top with revision B's partition. The top's own database is revision A's: the partition's
# pins, outline and clock pins are unchanged by the ECO, so the top is timed on revision B's views
# and its GDS merges revision B's partition (flow/d2d_top/top.mk, final-top-b)
include = "signoff/d2d_top.common.toml"
name = "d2d_top_b"
design = "eco/d2d_top_b.json"

[vars]
top_build = "build/d2d_top"
chan_views = "build/d2d_chan_eco/views"   # flow/d2d_top/top.mk, abstract-chan-b
chan_gds = "build/d2d_chan_eco/6_final.gds"

[files]
synth = "$top_build/synth.v"
odb = "$top_build/final_b.odb"           # a copy of revision A's final.odb (flow/d2d_top/top.mk)
gds = "$top_build/final_b.gds"

[frozen]
start = "$top_build/final.def"           # revision A's final layout, as the flow writes it
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "revision B changes only the partition; the top's database is revision A's"
