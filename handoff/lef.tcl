# LEF abstract of one level's routed database, written as flow/d2d_top/abstract.tcl writes the
# partition's: every routing layer that the block uses is blocked whole over its outline
source [file dirname [info script]]/libraries.tcl
set_thread_count [handoff_env HANDOFF_THREADS]

read_db [handoff_env HANDOFF_ODB]
write_abstract_lef -bloat_occupied_layers [handoff_env HANDOFF_OUT]
