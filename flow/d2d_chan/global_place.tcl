source [file dirname [info script]]/common.tcl
load_stage 3_2_spares

# partitions route M1-M6 (specification targets); the clock above M4, as the platform sets
set_routing_layers -signal M2-M6 -clock M4-M6

# cells spread to 60% locally, the platform's density, above the 50% core utilization; timing-driven,
# which buffers as it places: without it repair left -110 ps at SS, with it -46 ps
set place_density 0.60
global_placement -density $place_density -routability_driven -timing_driven

estimate_parasitics -placement
report_stage 4_1_global
save_stage 4_1_global
