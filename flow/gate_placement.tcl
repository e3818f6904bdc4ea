# clock gates beside their registers
# Placement leaves a gate near its enable register, up to 700 um from the
# registers that it clocks, and its one-size cell then drives the whole wire
# to its gated tree (lane 8's ring gate drove 377 fF with 2.4 ns of slew).
# Each gate is moved onto the register nearest the centre of its registers,
# so that the tree carries the clock to the gate and the gate drives a local
# branch. Taking a register's position keeps the gate out of the SRAM rows
# between split groups.
set moved_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [[$iterm getInst] getLocation]
        }
    }
    if {![llength $sinks]} continue

    set sum_x 0
    set sum_y 0
    foreach location $sinks {
        lassign $location x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    set nearest [lindex $sinks 0]
    foreach location $sinks {
        lassign $location x y
        lassign $nearest best_x best_y
        if {abs($x - $centre_x) + abs($y - $centre_y) < abs($best_x - $centre_x) + abs($best_y - $centre_y)} {
            set nearest $location
        }
    }
    $inst setLocation {*}$nearest
    incr moved_gates
}
puts "clock gates moved to their registers: $moved_gates"
detailed_placement
