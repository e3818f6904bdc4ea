source flow/libs.tcl

set out $::env(OUT)
read_db $out/4_cts_func.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

# hold and removal in shift
# The tester drives both clocks in phase and times both resets as inputs, so
# the reset inputs into their synchronizers and the chains' crossings have
# checks here that the functional constraints leave out (run h1: removal
# -0.024 ns on rst_n at the fast corner). Their repair puts delay on those
# nets alone.
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
report_worst_slack -min -digits 3

detailed_placement
check_placement
global_connect

write_db $out/4_cts.odb
