set final_input 6_2_fix
set final_name 6_3_final
source [file dirname [info script]]/final.tcl
