source flow/libs.tcl

set out $::env(OUT)
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# SRAM antenna diodes
# The SRAM abstract has no antenna values, so check_antennas cannot see a
# long net into the macro, nor the gates behind its outputs. A diode goes
# beside every SRAM input and every register input that an SRAM drives.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    $mterm getName
}] 0]
set protected {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            lappend protected $iterm
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend protected $load
            }
        }
    }
}
set index 0
foreach iterm $protected {
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$index"]
    [$diode findITerm $diode_pin] connect [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr index
}
puts "SRAM antenna diodes: $index"
global_connect
detailed_placement

# layers and capacity
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# clock nets at single spacing
# With the gates ahead of their branches, the gated ring and tap-line trees
# cross the SRAM channels. Their double spacing left 1,286 gcells over
# capacity there (Metal4 1,056, Metal2 224), and the router took three rounds
# of 50 iterations dropping the rule net by net.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# global routing
set congestion $out/reports/groute_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing

# An incremental route after a repair can end over capacity where the full
# router, with its extra iterations, does not: after repair_design had put
# in 388 buffers, one gcell was left one track over, and after antenna
# repair the next estimate found no global routes (EST-0005). Each
# incremental route that leaves overflow is followed by a full route of the
# block, and antenna repair that leaves no routes by a full route and a
# second repair; overflow that is left still fails the stage below.
proc end_incremental_route {congestion} {
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion
    if {[file exists $congestion] && [file size $congestion] > 0} {
        puts "incremental global route left overflow: routing the whole block again"
        file delete $congestion
        global_route -congestion_report_file $congestion -allow_congestion -verbose
    }
}

# repair on routed estimates
# Liberty allows 2.5 ns of transition, and long nets were left on single
# strength buffers at 1.2 to 2.2 ns, which extraction after detailed routing
# made worse still. Repair works to a tighter transition of the flow's own.
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
repair_design
global_route -start_incremental
source flow/sram_drivers.tcl
detailed_placement
end_incremental_route $congestion
estimate_parasitics -global_routing

# Setup repair here only resizes and swaps pins, so that the routed
# estimates stay valid. Full repair against them had not finished a pass in
# 20 minutes on an older netlist.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence sizeup,swap
global_route -start_incremental
detailed_placement
end_incremental_route $congestion
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
end_incremental_route $congestion

# antennas
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
if {![grt::have_routes]} {
    puts "antenna repair left no global routes: routing the whole block again and repairing once more"
    file delete $congestion
    global_route -congestion_report_file $congestion -allow_congestion -verbose
    repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
}
check_antennas -report_file $out/reports/groute_antennas.rpt

# reports on routed estimates
# Filler placement drops the router's estimates, so they come first.
estimate_parasitics -global_routing
set stage groute
source flow/clock_report.tcl
source flow/timing_report.tcl

# filler
# Plain filler only, placed before the detailed router so that it sees it.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $out/5_1_groute.odb

# Overflow leaves markers in the congestion report. The database is kept
# for inspection, but the stage fails.
if {[file exists $congestion] && [file size $congestion] > 0} {
    error "global routing overflow, see $congestion"
}
