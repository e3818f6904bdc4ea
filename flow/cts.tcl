source flow/libs.tcl

set out $::env(OUT)
read_db $out/3_place.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the register tree
# The tree builder would balance them with the registers. They are hung on
# an earlier tap once the tree exists.
set rams {}
set sram_clock_nets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO)} continue
    lappend rams $inst
    set pin [$inst findITerm A_CLK]
    dict set sram_clock_nets $inst [$pin getNet]
    $pin disconnect
}

source flow/gate_placement.tcl
source flow/channel_clocks.tcl

# clock trees
# Liberty limits every net to a fanout of 8, clock nets too. The clock gates
# are clocked ahead of the free registers by their branch's delay, so that
# gated and free registers are balanced. Their enables are registered a
# cycle ahead and can take the earlier edge.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER)
set_propagated_clock [all_clocks]
source flow/clock_fanout.tcl
estimate_parasitics -placement

# SRAM clock taps
source flow/sram_clock.tcl

# registers far out on a tree net
source flow/clock_sinks.tcl

# legalize the tree
detailed_placement
estimate_parasitics -placement

# constraints with the tree
# Port budgets now count from the registers' mean clock arrival. The scan
# enable is left free here, so that the shift paths get hold repair in the
# same pass as the functional ones.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# repair at both corners
repair_design
source flow/sram_drivers.tcl
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
source flow/rebuffer_chains.tcl
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# legalize
detailed_placement
check_placement
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $out/4_cts_func.odb

estimate_parasitics -placement
set stage cts
source flow/clock_report.tcl
source flow/timing_report.tcl
