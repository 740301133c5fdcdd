# SDC of one level in one mode: the level's constraints read with MODE set on the routed database,
# written back with every value resolved. The port budgets count from the registers' mean clock
# arrival (the installed sdc.tcl's at_mean_arrival), so the handed SPEF is read first and the clock
# tree is marked built, as the routed stages mark it (flow/d2d_top/final.tcl)
source [file dirname [info script]]/libraries.tcl
set_thread_count [handoff_env HANDOFF_THREADS]

# the slow corner: sign-off's setup corner, and the one the flows time their routed stages at
set corner SS
read_level_libraries [handoff_env HANDOFF_LEVEL] $corner
read_db [handoff_env HANDOFF_ODB]
read_spef [handoff_env HANDOFF_SPEF]

set ::clock_tree_built 1
set ::MODE [handoff_env HANDOFF_MODE]
read_sdc [handoff_env HANDOFF_SDC]
write_sdc -no_timestamp [handoff_env HANDOFF_OUT]
