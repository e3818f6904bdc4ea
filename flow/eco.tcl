source flow/libs.tcl

set out $::env(OUT)
read_db $out/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/5_2_route.spef
read_spef $out/5_2_route.spef
set stage route
source flow/timing_report.tcl

proc failing {corner delay} {
    return [llength [find_timing_paths -corner $corner -path_delay $delay -slack_max 0 -group_path_count 1]]
}
set setup_failing [expr {[failing slow max] + [failing fast max]}]
set hold_failing [expr {[failing slow min] + [failing fast min]}]
puts "routed database: setup failing [expr {$setup_failing > 0}], hold failing [expr {$hold_failing > 0}]"

if {$setup_failing || $hold_failing} {
    # connections and places before the repair
    proc net_state {} {
        set state [dict create]
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] ne "SIGNAL"} continue
            set pins {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                lappend pins [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
            }
            dict set state [$net getName] $pins
        }
        return $state
    }
    set before [net_state]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # repair on extracted parasitics
    # The resizer builds new buffer trees from the parasitics source that
    # estimate_parasitics last set. From the global routes of the routed
    # database it stopped on a net whose guides reach one of its two pins
    # (RSZ-0074), so new nets are estimated from placement, and the
    # extracted parasitics are read again over that for every other net.
    remove_fillers
    global_route -start_incremental
    estimate_parasitics -placement
    read_spef $out/5_2_route.spef
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    source flow/rebuffer_chains.tcl
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

    # Only new and resized cells may move. Every other cell is locked while
    # they are legalized, so that the routing around them stays.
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

    # reroute the nets whose pins changed or moved
    set after [net_state]
    set rerouted 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "nets rerouted: $rerouted"
    global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt

    detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 -output_drc $out/reports/eco_drc.rpt
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_antennas -report_file $out/reports/eco_antennas.rpt

    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/6_eco.spef
    read_spef $out/6_eco.spef
}

write_db $out/6_eco.odb
set stage eco
source flow/timing_report.tcl
source flow/clock_report.tcl
