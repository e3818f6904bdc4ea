set block [ord::get_db_block]

# weight-bank registers
# They carry their lane in their names. The weight accumulators are named
# after the bus that they drive into the readback, 144 bits a lane.
set weight_members {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^lane\\\[([0-9]+)\\\]\.weight_bank\.} $name -> lane]} {
        dict lappend weight_members $lane $inst
    } elseif {[regexp {^cdc\.weights\\\[([0-9]+)\\\]} $name -> bit]} {
        dict lappend weight_members [expr {$bit / 144}] $inst
    }
}
if {[lsort -integer [dict keys $weight_members]] ne {0 1 2 3 4 5 6 7 8 9 10 11}} {
    error "weight-bank registers found for lanes [lsort -integer [dict keys $weight_members]] only"
}

# logic cones
# The logic in front of a bank's registers, back to the previous registers,
# belongs to the bank. Logic that also feeds another lane stays outside, and
# so do tie cells.
set ties [list [lindex $::env(TIE_HI) 0] [lindex $::env(TIE_LO) 0]]
set owner [dict create]
dict for {lane insts} $weight_members {
    set todo $insts
    set seen [dict create]
    # each net is read once, as clock, reset and scan nets reach thousands of pins
    set visited [dict create]
    foreach inst $insts {
        dict set seen $inst 1
        dict set owner $inst $lane
    }
    while {[llength $todo]} {
        set inst [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"
                    || [dict exists $visited $net]} continue
            dict set visited $net 1
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[dict exists $seen $source] || [$master isSequential] || [$master isBlock]
                        || [$master getName] in $ties} continue
                dict set seen $source 1
                lappend todo $source
                if {[dict exists $owner $source] && [dict get $owner $source] != $lane} {
                    dict set owner $source shared
                } else {
                    dict set owner $source $lane
                }
            }
        }
    }
}

set weight_bank_cells {}
dict for {inst lane} $owner {
    if {$lane ne "shared"} {
        lappend weight_bank_cells $inst
    }
}
puts "weight-bank cells: [llength $weight_bank_cells]"
