read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# mirror the first upright SRAM
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts "mirrored [$inst getName]"
        break
    }
}

# move the register port's select to the west edge
set pin [lindex [[$block findBTerm ahb_hsel] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 700000 1000 700300
puts "moved ahb_hsel to the west edge"

# cut the grid vias of one VSS rail in channel B
set rail_y ""
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y > 700000 && $y < 760000} {
            set rail_y $y
            break
        }
    }
    if {$rail_y ne ""} break
}
set cut 0
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] && ([$box yMin] + [$box yMax]) / 2 == $rail_y} {
            odb::dbSBox_destroy $box
            incr cut
        }
    }
}
puts "cut $cut vias from the VSS rail at y $rail_y"

# move one capture register 200 um away from its SRAM pin
set capture [$block findInst {lane\[11\].ring.capture\[5\]$_DFF_PN0_}]
lassign [$capture getLocation] x y
$capture setLocation [expr {$x + 200000}] $y
puts "moved [$capture getName] by 200 um"

write_db $::env(DAMAGED_ODB)
