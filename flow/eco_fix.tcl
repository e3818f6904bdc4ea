source flow/libs.tcl

set out $::env(OUT)
read_db $out/6_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# extraction of the routed database
set spef_name 6_eco
source flow/extract.tcl
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# last setup misses, by cell sizes and pin swaps alone
# A new global route for every net, as the ECO stage makes, moved the worst
# path by up to 0.8 ns (run d1: -0.154 ns at the repair, -0.914 ns after the
# route). Sizing keeps every net and its guide, so the block is routed again
# along the guides it has, and only the resized cells and their neighbours
# move.
proc setup_failing {} {
    return [llength [find_timing_paths -corner slow -path_delay max -slack_max 0 -group_path_count 1]]
}
source flow/rounds.tcl
set best_score [round_score]
set best_round 0
set best_odb $out/6_eco.odb
puts [format "round 0, the ECO stage's database: worst slack %.3f ns" $best_score]
set resized 0
set rounds 0
set worse 0
while {$rounds < $::env(FIX_ROUNDS) && [setup_failing]} {
    incr rounds
    set masters [dict create]
    set locations [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set locations [$inst getName] [$inst getLocation]
    }

    # The resizer's moves reach the global router's callbacks, which stop
    # the tool (signal 11 in addDirtyNet) unless incremental routing is open.
    remove_fillers
    global_route -start_incremental
    estimate_parasitics -placement
    foreach {corner scale} $::env(EXTRACTION_SCALE) {
        read_spef -corner $corner $out/${spef_name}_$corner.spef
    }
    repair_timing -setup -setup_margin $::env(FIX_SETUP_MARGIN) -sequence "sizeup,swap"
    source flow/sram_drivers.tcl
    report_worst_slack -max -digits 3

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            error "sizing added cell $name"
        }
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr resized
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -allow_congestion
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getLocation] ne [dict get $locations [$inst getName]]} {
            incr moved
        }
    }
    puts "cells resized: $resized, moved: $moved"

    # route again along the kept guides
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    set arguments [list -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 -output_drc $out/reports/fix_drc.rpt]
    detailed_route {*}$arguments
    source flow/antenna_rounds.tcl
    check_antennas -report_file $out/reports/fix_antennas.rpt

    # written ahead of extraction, which drops the router's patches
    write_db $out/6_fix_$rounds.odb
    set spef_name 6_fix_$rounds
    source flow/extract.tcl
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    set score [round_score]
    puts [format "round %d: worst slack %.3f ns, best before it %.3f ns" $rounds $score $best_score]
    if {$score <= $best_score} {
        set worse $rounds
        break
    }
    set best_score $score
    set best_round $rounds
    set best_odb $out/6_fix_$rounds.odb
}
set kept [expr {$best_round ? "round $best_round" : "the ECO stage's database"}]
puts "ECO fix: $rounds rounds, $resized cells resized, kept: $kept"
keep_round $best_odb $out/6_fix.odb

# A worse round in memory is not reported; the shift stage starts from the
# kept database.
if {$worse} {
    set report [open $out/reports/fix_timing.rpt w]
    puts $report [format "round %d worse than %s (worst slack %.3f ns against %.3f ns), %s kept" $worse $kept $score $best_score $kept]
    close $report
    exit
}
set stage fix
source flow/timing_report.tcl
