include = "signoff/d2d_top.common.toml"
design = "design.json"

# the top's build and the partition's views; a run of another build names them with -D
[vars]
top_build = "build/d2d_top"
chan_views = "build/d2d_chan/views"
chan_gds = "build/d2d_chan/6_3_final.gds"

[files]
synth = "$top_build/synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"
