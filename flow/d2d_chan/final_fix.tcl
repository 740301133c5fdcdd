set final_input 6_2_reroute
set final_name 6_3_final
source [file dirname [info script]]/final.tcl
