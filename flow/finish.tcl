source flow/libs.tcl

set out $::env(OUT)
read_db $out/6_shift.odb
set block [ord::get_db_block]

# final views
write_db $out/6_final.odb
write_def $out/6_final.def
set fill {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL}} {
        lappend fill [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $fill] $out/6_final.v

# summary
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set counts [dict create]
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set type [$master getType]
    dict incr counts $type
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
    } elseif {$type ni {CORE_SPACER}} {
        set area [expr {$area + $size}]
    }
}
set report [open $out/reports/final_summary.rpt w]
dict for {type count} $counts {
    puts $report [format "%-18s %6d" $type $count]
}
puts $report [format "cell area without filler %.0f um2, utilization %.1f %%" $area \
    [expr {100.0 * ($area + $macro_area) * $dbu * $dbu / ([$core dx] * [$core dy])}]]
close $report

# picture of the routed block
save_image -width $::env(IMAGE_WIDTH) -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopVia1 false} $out/6_final.png
