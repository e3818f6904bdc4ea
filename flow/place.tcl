source flow/libs.tcl

set out $::env(OUT)
read_db $out/2_floorplan.odb
tee -variable sdc_messages -quiet [list read_sdc $::env(SDC_FUNC)]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# SRAM clock advance, flow only
# The clock tree will clock the SRAMs about 0.4 ns ahead of the ring
# registers. Until it exists the offset is modelled as a negative ideal
# latency on the SRAM clock pins. It never goes into the sign-off SDC.
set rams [get_cells -hierarchical -filter "ref_name == $::env(MACRO)"]
set sram_clock_pins [get_pins -of_objects $rams -filter "name == A_CLK"]
set_clock_latency -$::env(SRAM_CLOCK_ADVANCE_NS) $sram_clock_pins

source flow/checks.tcl

# tie cells
# Synthesis leaves one tie cell of each kind. Each load gets its own for
# global placement, so that no constant net pulls its loads together.
repair_tie_fanout -separation 5 [lindex [get_lib_pins sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins sg13g2_tiehi/L_HI] 0]

# channel copies
# Each channel's copies of the write pointer, read slot and tap-line shift
# start between its four SRAMs and are held there through global placement.
# Left free, channel C's copy sat beside the sequencer in channel B and drew
# a third of lanes 8 to 11's ring registers after it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held_copies {}
for {set channel 0} {$channel < 3} {incr channel} {
    set sum_x 0
    set sum_y 0
    for {set lane [expr {4 * $channel}]} {$lane < 4 * $channel + 4} {incr lane} {
        set box [[$block findInst "lane\\\[$lane\\\].ring.ram.macro"] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set copies [lsort -dictionary [lmap inst [$block getInsts] {
        if {![regexp "^channel\\\\\\\[$channel\\\\\\\]\\.copy\\." [$inst getName]]} continue
        set inst
    }]]
    if {[llength $copies] == 0} {
        error "no register copies found for channel $channel"
    }
    set row [lindex [lsort -real -index 0 [lmap row [$block getRows] {
        list [expr {abs([lindex [$row getOrigin] 1] - $sum_y / 4)}] $row
    }]] 0 1]
    set site [[$row getSite] getWidth]
    set x [expr {$sum_x / 4 - 40 * $dbu}]
    foreach inst $copies {
        set x [expr {[lindex [$row getOrigin] 0] + (($x - [lindex [$row getOrigin] 0]) / $site) * $site}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [lindex [$row getOrigin] 1]
        $inst setPlacementStatus FIRM
        lappend held_copies $inst
        set x [expr {$x + [[$inst getMaster] getWidth] + $site}]
    }
}

# SRAM pin edges
# The registers that capture A_DOUT and the cells that drive A_DIN start in
# the rows along their SRAM's pin edge and are held there through global
# placement. Left free, capture registers stood up to 255 um from their pins
# (78.5 fF on A_DOUT against the macro's 64 fF), and the data-input drivers
# sat at the channel mouth (0.673 ns on A_DIN against 0.595 ns). Even bits
# are captured in the first row, odd bits in the second, each under its own
# pin. A data-input net feeds bit b and bit b + 16, so its driver stands
# midway between them in the third row.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hold_in_row {inst row x} {
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
    set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
}

set held_at_pins {}
set held_captures {}
foreach ram [$block getInsts] {
    if {![[$ram getMaster] isBlock]} continue
    set box [$ram getBBox]
    set facing_south [expr {[$ram getOrient] eq "R0"}]
    set edge [expr {$facing_south ? [$box yMin] : [$box yMax]}]

    # the three rows nearest the pin edge, on the channel side
    set candidates {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
        if {$facing_south && [$row_box yMax] <= $edge} {
            lappend candidates [list [expr {$edge - [$row_box yMax]}] $row]
        } elseif {!$facing_south && [$row_box yMin] >= $edge} {
            lappend candidates [list [expr {[$row_box yMin] - $edge}] $row]
        }
    }
    set rows [lmap entry [lrange [lsort -integer -index 0 $candidates] 0 2] {lindex $entry 1}]
    if {[llength $rows] != 3} {
        error "found [llength $rows] rows along the pin edge of [$ram getName], not 3"
    }

    set data_nets [dict create]
    foreach iterm [$ram getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} continue
        if {[regexp {^A_DOUT\[([0-9]+)\]$} $pin -> bit]} {
            set loads {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [$load getInst]
                }
            }
            if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] findMTerm SCD] eq "NULL"} {
                error "[$ram getName]/$pin does not drive exactly one register"
            }
            hold_in_row [lindex $loads 0] [lindex $rows [expr {$bit % 2}]] [lindex [pin_center $iterm] 0]
            lappend held_captures [lindex $loads 0]
        } elseif {[string match A_DIN* $pin]} {
            dict lappend data_nets $net [lindex [pin_center $iterm] 0]
        }
    }
    dict for {net xs} $data_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength $xs] != 2} {
            error "data-input net [$net getName] of [$ram getName] has no driver or not two pins"
        }
        hold_in_row [$driver getInst] [lindex $rows 2] [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
        lappend held_at_pins [$driver getInst]
    }
}
puts "cells held at SRAM pin edges: [expr {[llength $held_captures] + [llength $held_at_pins]}]"

# weight-bank density
# Global placement fills every bin up to PLACE_DENSITY, and the weight banks
# came out denser than the block's average. A first placement finds the bins
# in which bank cells hold most of the area. Partial blockages over those
# bins and their neighbours cap them at WEIGHT_BANK_DENSITY for a second
# placement, which starts from the first so that the banks spread where they
# are. The blockages are removed before repair.
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source flow/weight_banks.tcl
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {round($::env(WEIGHT_BANK_BIN) * $dbu)}]
set bank_cells [dict create]
foreach inst $weight_bank_cells {
    dict set bank_cells $inst 1
}
set bank_area [dict create]
set other_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] - [$core xMin]) / $bin}] [expr {([$box yMin] - [$core yMin]) / $bin}]]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[dict exists $bank_cells $inst]} {
        dict incr bank_area $key $area
    } else {
        dict incr other_area $key $area
    }
}
set capped [dict create]
dict for {key area} $bank_area {
    if {[dict exists $other_area $key] && $area <= [dict get $other_area $key]} continue
    lassign $key column row
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            dict set capped [list [expr {$column + $dx}] [expr {$row + $dy}]] 1
        }
    }
}

# one blockage per run of capped bins in a row
set max_density [expr {100.0 * $::env(WEIGHT_BANK_DENSITY) / $::env(PLACE_DENSITY)}]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set rows [expr {([$core dy] + $bin - 1) / $bin}]
set bank_blockages {}
for {set row 0} {$row < $rows} {incr row} {
    set start -1
    for {set column 0} {$column <= $columns} {incr column} {
        set inside [expr {$column < $columns && [dict exists $capped [list $column $row]]}]
        if {$inside && $start < 0} {
            set start $column
        } elseif {!$inside && $start >= 0} {
            set region [list [expr {[$core xMin] + $start * $bin}] [expr {[$core yMin] + $row * $bin}] \
                [expr {min([$core xMax], [$core xMin] + $column * $bin)}] [expr {min([$core yMax], [$core yMin] + ($row + 1) * $bin)}]]
            lappend bank_blockages [create_blockage -max_density $max_density \
                -region [lmap value $region {expr {$value / double($dbu)}}]]
            set start -1
        }
    }
}
puts [format "weight-bank blockages: %d bins of %g um in %d blockages, max density %.1f %%" \
    [dict size $capped] $::env(WEIGHT_BANK_BIN) [llength $bank_blockages] $max_density]

# global placement
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)
write_db $out/3_gplace.odb
foreach blockage $bank_blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst [concat $held_copies $held_at_pins] {
    $inst setPlacementStatus PLACED
}

# The capture registers stay fixed until the placement is written. Released
# here, legalization after repair moved one of them 34 um away from its pin
# (run d1: 56.1 um against the floorplan check's 40 um). Held cells stand at
# least 0.48 um apart, the most that a resize of a capture register adds.

# scan chains by location
source flow/scan.tcl
source flow/ties.tcl

# repair
# The scan enable is a constant in func mode, and repair_design leaves it
# unbuffered. Its slew on 9,465 pins is then about 127 ns, which the timer
# passes through every gate that it shares with a functional input (one SRAM
# enable read -18.6 ns, and timing repair stalled on it). It is buffered
# here with the constant lifted, as in the tree stage.
estimate_parasitics -placement
buffer_ports -inputs -outputs
unset_case_analysis [get_ports scan_en]
# Liberty allows 2.5 ns, and the long nets into the data-input drivers at the
# SRAM pin edges then left 0.755 ns on A_DIN. Repair works to the flow's own
# transition limit from here on, as in the later stages.
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
repair_design
source flow/sram_drivers.tcl
set_case_analysis 0 [get_ports scan_en]

# The weight-write paths are repaired toward the margin that the
# specification keeps on them for the final drop, through a flow-only
# uncertainty at the accumulators, which is lifted before the reports.
set sdc_text [read [set sdc_file [open $::env(SDC_FUNC)]]]
close $sdc_file
if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk\]} $sdc_text -> clk_uncertainty]} {
    error "no setup uncertainty for clk in $::env(SDC_FUNC)"
}
set accumulator_clocks [get_pins -of_objects [get_cells cdc.weights*] -filter "name == CLK"]
set_clock_uncertainty -setup [expr {$clk_uncertainty + $::env(WEIGHT_WRITE_MARGIN)}] $accumulator_clocks
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

# Repair strings rebuffer cells in series on side paths, 34 of them on one
# register-port input, and then fails on that path. Removing the chains took
# hclk from -0.50 to -0.10 ns.
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
        lappend chained [$inst getName]
    }
}
puts "rebuffer cells removed from chains: [llength $chained]"
if {[llength $chained]} {
    remove_buffers {*}$chained
}

# legalize, then size again
# Legalization moves the cells that repair has sized. A second pass of
# sizes and pin orders only, so that no new chain forms, took clk from
# -0.255 to -0.168 ns (runs dup4 and dup5).
detailed_placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence sizeup,swap
unset_clock_uncertainty -setup $accumulator_clocks
detailed_placement
optimize_mirroring
check_placement
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

foreach inst $held_captures {
    $inst setPlacementStatus PLACED
}
write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v

estimate_parasitics -placement
source flow/report.tcl
