# Take the armed flop's D pin off its scan mux output in the routed DEF
/^ *- eco_underrun_armed_d /s/( spare_north_28_dfrtp_2_0 D ) //
