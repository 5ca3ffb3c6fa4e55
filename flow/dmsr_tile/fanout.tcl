source $::env(PROJECT_DIR)/flow/lib/fanout.tcl

split_fanout 32 BUFx4_ASAP7_75t_R
