source flow/libs.tcl

set out $::env(OUT)
read_db $out/6_fix.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# extraction of the routed database
set spef_name 6_shift_before
source flow/extract.tcl
report_worst_slack -min -digits 3

# hold and removal in shift
# Only shift mode times the reset inputs into their synchronizers, and the
# functional repairs after the tree rebuffer those nets (run s2: removal
# -0.038 ns at the fast corner on hresetn into the fabric reset
# synchronizer, after the tree's shift repair had left +0.05 ns). A delay
# cell goes ahead of the failing pins of each net, and the block is routed
# again along its guides.
proc failing_pins {margin} {
    set pins {}
    foreach corner $::env(CORNERS) {
        foreach path [find_timing_paths -corner $corner -path_delay min -slack_max $margin \
                -group_path_count 1000 -endpoint_path_count 1] {
            lappend pins [get_full_name [get_property $path endpoint]]
        }
    }
    return [lsort -unique $pins]
}
set margin $::env(SHIFT_HOLD_MARGIN)
set pins [failing_pins $margin]
puts "shift-mode endpoints within $margin ns: [llength $pins]"

if {[llength $pins]} {
    set masters [dict create]
    set loads_by_net [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    foreach name $pins {
        set pin [get_pins $name]
        dict lappend loads_by_net [get_full_name [get_nets -of_objects $pin]] $name
    }

    remove_fillers
    global_route -start_incremental
    set index 0
    dict for {net names} $loads_by_net {
        set sum_x 0
        set sum_y 0
        foreach name $names {
            set iterm [sta::sta_to_db_pin [get_pins $name]]
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {$sum_x / [llength $names] / double($dbu)}] [expr {$sum_y / [llength $names] / double($dbu)}]]
        insert_buffer -buffer_cell $::env(SHIFT_DELAY_CELL) -net $net -load_pins [get_pins $names] \
            -location $location -buffer_name shift_delay_$index -net_name shift_delay_net_$index
        puts "delay cell shift_delay_$index ahead of [llength $names] pins of $net"
        incr index
    }

    # Only the delay cells may move.
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters [$inst getName]]} continue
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
    set arguments [list -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 -output_drc $out/reports/shift_drc.rpt]
    detailed_route {*}$arguments
    source flow/antenna_rounds.tcl
    check_antennas -report_file $out/reports/shift_antennas.rpt

    # written ahead of extraction, which drops the router's patches
    write_db $out/6_shift.odb
    set spef_name 6_shift
    source flow/extract.tcl
    report_worst_slack -min -digits 3
    puts "shift-mode endpoints within 0 ns after the delay cells: [llength [failing_pins 0]]"
} else {
    file copy -force $out/6_fix.odb $out/6_shift.odb
    # a copy keeps its source's date, which make would take for out of date
    file mtime $out/6_shift.odb [clock seconds]
}
