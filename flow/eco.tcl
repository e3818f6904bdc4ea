source flow/libs.tcl

set out $::env(OUT)
read_db $out/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# extracted parasitics
set spef_name 5_2_route
source flow/extract.tcl
set stage route
source flow/timing_report.tcl

proc failing {corner delay} {
    return [llength [find_timing_paths -corner $corner -path_delay $delay -slack_max 0 -group_path_count 1]]
}
source flow/rounds.tcl
set best_score [round_score]
set best_round 0
set best_odb $out/5_2_route.odb
puts [format "round 0, the routed database: worst slack %.3f ns" $best_score]

# Each round repairs on the last extraction and then routes the block again,
# every net along its kept guide except those that repair changed, which get
# new guides. A later round repairs what the route cost, unless the route
# made it worse than the round before, which ends the stage with the best
# round kept. With new guides for every net, the route gave back 0.35 to
# 0.5 ns of the repair (run r7: +0.152 ns at the repair, -0.249 ns routed);
# along the kept guides, on the same database, 0.036 ns (+0.116 ns routed,
# run record of the SRAM input drivers).
set spef_name 5_2_route
set rounds 0
set abandoned 0
set worse 0
while {$rounds < $::env(ECO_ROUNDS)} {
    set setup_failing [expr {[failing slow max] + [failing fast max]}]
    set hold_failing [expr {[failing slow min] + [failing fast min]}]
    puts "round $rounds: setup failing [expr {$setup_failing > 0}], hold failing [expr {$hold_failing > 0}]"
    if {!$setup_failing && !$hold_failing} break
    incr rounds

    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # repair on the extracted figures
    # Nets that repair changes or adds are estimated from placement, every
    # other net keeps its extracted figures. Incremental global routing is
    # open around the repair, so that the router updates the guides of the
    # nets it changes. On older databases this stopped the resizer
    # (GRT-0703, run record of the ECO stage); on run r7's it did not.
    remove_fillers
    global_route -start_incremental
    estimate_parasitics -placement
    foreach {corner scale} $::env(EXTRACTION_SCALE) {
        read_spef -corner $corner $out/${spef_name}_$corner.spef
    }
    # The margins leave room for the new nets' detours, which placement
    # estimates do not see.
    set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
    repair_design -slew_margin 20 -cap_margin 20
    source flow/sram_drivers.tcl
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    source flow/rebuffer_chains.tcl
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

    # Only new and resized cells may move. Every other cell is locked while
    # they are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # route again
    # The router takes the guides of changed nets anew and keeps the others.
    # The detailed router refuses guides with any overflow (DRT-0352), so
    # such a round is given up and the database of the round before is
    # kept. Every signal wire is then drawn anew along the guides: the
    # router cannot read back the wires it ends off grid at SRAM and port
    # pins (DRT-1010, run record of the ECO stage).
    set congestion $out/reports/eco_congestion.rpt
    file delete $congestion
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion
    if {[file exists $congestion] && [file size $congestion] > 0} {
        set abandoned $rounds
        incr rounds -1
        puts "round $abandoned given up: global route overflow after the repair, see $congestion"
        break
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "wires removed for routing: $rerouted"
    filler_placement $::env(FILL_CELLS)
    global_connect
    set arguments [list -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 -output_drc $out/reports/eco_drc.rpt]
    detailed_route {*}$arguments

    # antennas after routing, as in the routing stage
    source flow/antenna_rounds.tcl
    check_antennas -report_file $out/reports/eco_antennas.rpt

    # The database is written before extraction, which drops the router's
    # patches (15,393 minimum-area markers on Metal2 when written after it).
    write_db $out/6_eco_$rounds.odb
    set spef_name 6_eco_$rounds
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
    set best_odb $out/6_eco_$rounds.odb
}
puts "ECO rounds: $rounds, kept: [expr {$best_round ? "round $best_round" : "the routed database"}]"
# The routed file, when kept, is taken as it is: the extraction above has
# dropped the router's patches from the database in memory.
keep_round $best_odb $out/6_eco.odb

# When the design in memory is not the kept round (a given-up repair or a
# worse round), its figures are not reported. The fix stage reports the kept
# database.
set kept [expr {$best_round ? "round $best_round" : "the routed database"}]
if {$abandoned || $worse} {
    set report [open $out/reports/eco_timing.rpt w]
    if {$abandoned} {
        puts $report "round $abandoned given up on global route overflow, $kept kept"
    } else {
        puts $report [format "round %d worse than %s (worst slack %.3f ns against %.3f ns), %s kept" $worse $kept $score $best_score $kept]
    }
    close $report
    exit
}
set stage eco
source flow/timing_report.tcl
source flow/clock_report.tcl
