read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc fail {text} {
    lappend ::failures $text
}

# flow settings
foreach {setting expected} {
    ASPECT_RATIO 1.6
    CORE_UTILIZATION 0.51
    MACRO_SPACING 10.0
    SCAN_CHAINS 8
} {
    if {$::env($setting) != $expected} {
        fail "$setting is $::env($setting), not $expected"
    }
}
foreach setting {PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SIGNAL_LAYER_TOP} {
    if {$::env($setting) ni {Metal2 Metal3 Metal4 Metal5}} {
        fail "$setting is $::env($setting), outside Metal2 to Metal5"
    }
}
if {$::env(SIGNAL_LAYER_TOP) ne "Metal5"} {
    fail "SIGNAL_LAYER_TOP is $::env(SIGNAL_LAYER_TOP), not Metal5"
}

# outline at 1.6:1, long axis west to east
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - 1.6) > 0.002} {
    fail [format "outline %.2f x %.2f um is %.4f:1, not 1.6:1" $die_width $die_height $ratio]
}

# utilization by the project's figure
# Standard-cell area after scan replacement, kept by the floorplan stage,
# plus the macros, over the core.
set property [odb::dbDoubleProperty_find $block scan_cell_area_um2]
if {$property eq "NULL"} {
    fail "the database carries no scan_cell_area_um2"
    set cell_area 0.0
} else {
    set cell_area [$property getValue]
}
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The base starts at 51 %. The final drop adds its logic in the same outline
# and is held to a cap of its own (UTILIZATION_CAP, 56 %).
if {[info exists ::env(UTILIZATION_CAP)] && $::env(UTILIZATION_CAP) ne ""} {
    if {$utilization > $::env(UTILIZATION_CAP)} {
        fail [format "utilization %.2f %% is over the cap of %s %%" $utilization $::env(UTILIZATION_CAP)]
    }
} elseif {abs($utilization - 51.0) > 0.5} {
    fail [format "utilization %.2f %% is not 51 +-0.5 %%" $utilization]
}

# SRAM columns
# Two columns of six, flush with the west, north and south core edges. Rows
# are counted from the north. The SRAM above a channel is R0, the one below
# MX, so each pin edge faces a channel. Back-to-back SRAMs stand 10 um apart.
if {[llength $macros] != 12} {
    fail "expected 12 SRAMs, found [llength $macros]"
}
set row_tops {}
foreach inst $macros {
    dict lappend row_tops [[$inst getBBox] yMax] $inst
}
set tops [lsort -integer -decreasing [dict keys $row_tops]]
set misoriented {}
set height [[[lindex $macros 0] getMaster] getHeight]
if {[llength $tops] != 6} {
    fail "SRAMs stand in [llength $tops] rows, not 6"
} else {
    set row 0
    foreach top $tops {
        set pair [dict get $row_tops $top]
        set expected [expr {$row % 2 ? "MX" : "R0"}]
        set xs {}
        foreach inst $pair {
            if {[$inst getOrient] ne $expected} {
                fail "SRAM [$inst getName] in row $row is [$inst getOrient], not $expected"
                lappend misoriented $inst
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                fail "SRAM [$inst getName] is [$inst getPlacementStatus], not fixed"
            }
            if {[um [expr {[[$inst getBBox] xMax] - [$core xMin]}]] > 850.0} {
                fail "SRAM [$inst getName] reaches beyond the west 850 um"
            }
            lappend xs [[$inst getBBox] xMin]
        }
        if {[llength $pair] != 2} {
            fail "row $row holds [llength $pair] SRAMs"
        } elseif {[lindex [lsort -integer $xs] 0] != [$core xMin]} {
            fail "row $row does not start at the west core edge"
        }
        incr row
    }
    if {[lindex $tops 0] != [$core yMax]} {
        fail "the north SRAM row is not flush with the core's north edge"
    }
    if {[lindex $tops 5] - $height != [$core yMin]} {
        fail "the south SRAM row is not flush with the core's south edge"
    }
    foreach {upper lower} {1 2 3 4} {
        set gap [um [expr {[lindex $tops $upper] - $height - [lindex $tops $lower]}]]
        if {abs($gap - 10.0) > 0.5} {
            fail [format "back-to-back rows %d and %d stand %.2f um apart, not 10" $upper $lower $gap]
        }
    }
    set channels {}
    foreach {upper lower} {0 1 2 3 4 5} {
        lappend channels [um [expr {[lindex $tops $upper] - $height - [lindex $tops $lower]}]]
    }
    if {[tcl::mathfunc::max {*}$channels] - [tcl::mathfunc::min {*}$channels] > 1.0} {
        fail "channel heights differ: $channels"
    }
}

# keep-outs
# No standard cell may stand within the halo of an SRAM.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
                && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
            }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in SRAM keep-outs"
}

# pin sides and layers
# Antenna pins sit at the west mouth of their lanes' channel (lanes 0 to 3
# at the north channel). The register port and the south pins keep to the
# east half of their edge.
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fail "port $name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^ant_(valid|i|q)\[([0-9]+)\]$} $name -> kind index]} {
        set antenna [expr {$kind eq "valid" ? $index : $index / 8}]
        set expected west
    } elseif {[string match comb_* $name]} {
        set expected east
    } elseif {[string match ahb_* $name]} {
        set expected north
    } elseif {$name in {clk hclk rst_n hresetn test_mode scan_en} || [string match scan_* $name]} {
        set expected south
    } else {
        fail "port $name belongs to no interface"
        continue
    }
    set side [expr {$x < 1.0 ? "west" : $x > $die_width - 1.0 ? "east" : $y < 1.0 ? "south" : $y > $die_height - 1.0 ? "north" : "inside"}]
    if {$side ne $expected} {
        fail "port $name is on the $side edge, not $expected"
        continue
    }
    set wanted [expr {$side in {west east} ? $::env(PIN_LAYER_HORIZONTAL) : $::env(PIN_LAYER_VERTICAL)}]
    if {$layer ne $wanted} {
        fail "port $name is on $layer, not $wanted"
    }
    if {$expected in {north south} && $x < $die_width / 2} {
        fail "port $name is in the west half of the $expected edge"
    }
    if {$expected eq "west" && [llength $tops] == 6} {
        set channel [expr {$antenna / 4}]
        set mouth_top [um [expr {[lindex $tops [expr {2 * $channel}]] - $height}]]
        set mouth_bottom [um [lindex $tops [expr {2 * $channel + 1}]]]
        if {$y > $mouth_top || $y < $mouth_bottom} {
            fail [format "port %s at y %.2f is outside the mouth of channel %d" $name $y $channel]
        }
    }
}
set scan_in [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set scan_out [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]]
if {$scan_in != 8 || $scan_out != 8} {
    fail "$scan_in scan inputs and $scan_out scan outputs, not 8 each"
}

# scan chains
# Each chain is traced from its scan_in port through buffers, scan inputs and
# lockup latches to its scan_out port.
proc clock_domain {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} break
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

proc chain_loads {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend todo [[$inst findITerm X] getNet]
            } elseif {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
                lappend found [list latch $inst]
            }
        }
    }
    return $found
}

proc driving_register {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is not connected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set domain ""
    set latch_domain ""
    set last ""
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain forks or breaks after $length flip-flops ([llength $loads] next stages)"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} {
                fail "chain $chain ends on $item"
            }
            break
        }
        if {$kind eq "latch"} {
            set latch_domain [clock_domain [[$item findITerm GATE_N] getNet]]
            if {$latch_domain ne $domain} {
                fail "lockup latch [$item getName] is clocked by $latch_domain, not by the launching $domain"
            }
            set net [[$item findITerm Q] getNet]
            continue
        }
        set next [clock_domain [[$item findITerm CLK] getNet]]
        if {$domain ne "" && $next ne $domain && $latch_domain eq ""} {
            fail "chain $chain passes from $domain to $next at [$item getName] without a lockup latch"
        }
        set domain $next
        set latch_domain ""
        set last $item
        incr length
        set net [[$item findITerm Q] getNet]
    }
    lappend lengths $length
    incr chained $length

    # A chain must not end on a synchronizer's first stage.
    if {$last ne ""} {
        set source [driving_register [[$last findITerm D] getNet]]
        if {[string match {*sync.stage?0?*} [$last getName]] || [string match {*reset.stage?0?*} [$last getName]]
                || ($source ne "" && [$source findITerm CLK] ne "NULL"
                    && [clock_domain [[$source findITerm CLK] getNet]] ne $domain)} {
            fail "chain $chain ends on synchronizer stage [$last getName]"
        }
    }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
    fail "chain lengths differ by more than 10 %: $lengths"
}
if {$chained != $scan_flops} {
    fail "chains hold $chained of $scan_flops scan flip-flops"
}

# SRAM pin edges
# Each A_DOUT pin drives a single capture register no farther than
# CAPTURE_REACH from the pin, and each data-input net is driven from no
# farther than DRIVER_REACH from either of its two pins. Distances run from
# the pin to the cell's centre, along x and y.
set capture_reach [expr {40.0 * $dbu}]
set driver_reach [expr {150.0 * $dbu}]
proc reach {iterm inst} {
    set pin [$iterm getBBox]
    set cell [$inst getBBox]
    return [expr {abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2)
        + abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2)}]
}
set far_captures 0
set far_drivers 0
foreach macro $macros {
    # a mirrored SRAM is reported once, above
    if {$macro in $misoriented} continue
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} continue
        if {[string match A_DOUT* $pin]} {
            set loads {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [$load getInst]
                }
            }
            if {[llength $loads] != 1} {
                fail "[$macro getName]/$pin drives [llength $loads] cells, not one capture register"
            } elseif {[reach $iterm [lindex $loads 0]] > $capture_reach} {
                incr far_captures
                if {$far_captures <= 5} {
                    fail [format "capture register %s stands %.1f um from %s/%s" [[lindex $loads 0] getName] \
                        [um [reach $iterm [lindex $loads 0]]] [$macro getName] $pin]
                }
            }
        } elseif {[string match A_DIN* $pin]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                fail "[$macro getName]/$pin has no driver"
            } elseif {[reach $iterm [$driver getInst]] > $driver_reach} {
                incr far_drivers
                if {$far_drivers <= 5} {
                    fail [format "data-input driver %s stands %.1f um from %s/%s" [[$driver getInst] getName] \
                        [um [reach $iterm [$driver getInst]]] [$macro getName] $pin]
                }
            }
        }
    }
}
if {$far_captures > 5} {
    fail "[expr {$far_captures - 5}] more capture registers stand away from their pins"
}
if {$far_drivers > 5} {
    fail "[expr {$far_drivers - 5}] more data-input drivers stand away from their pins"
}

# supply grid
# The grid uses Metal5 and TopMetal1 and leaves TopMetal2 to the chip. Each
# SRAM has Metal5 straps of both supplies across it.
set metal5 {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2"} {
                fail "supply net [$net getName] has TopMetal2 shapes"
            } elseif {$layer eq "Metal5"} {
                dict lappend metal5 [$net getName] $box
            }
        }
    }
}
foreach macro $macros {
    set keep [$macro getBBox]
    foreach net {VDD VSS} {
        set crossing 0
        foreach box [expr {[dict exists $metal5 $net] ? [dict get $metal5 $net] : {}}] {
            if {[$box xMin] < [$keep xMax] && [$box xMax] > [$keep xMin] && [$box yMin] >= [$keep yMin]
                    && [$box yMax] <= [$keep yMax]} {
                incr crossing
            }
        }
        if {!$crossing} {
            fail "no Metal5 $net strap crosses SRAM [$macro getName]"
        }
    }
}

# followpin vias
# Every rail must reach the grid within two TopMetal1 pitches of any point.
# The rails beside two SRAM keep-outs once had no via west of the SRAM block
# and were fed from their east ends only.
set reach [expr {2 * $::env(STRAP_TM1_PITCH) * $dbu}]
foreach name {VDD VSS} {
    set rails {}
    set vias [dict create]
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
            } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
                lappend rails $box
            }
        }
    }
    set poor 0
    set example ""
    foreach rail $rails {
        set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
        set xs [expr {[dict exists $vias $y] ? [lsort -integer -unique [dict get $vias $y]] : {}}]
        set last [$rail xMin]
        set gap 0
        set count 0
        foreach x [concat $xs [$rail xMax]] {
            if {$x < [$rail xMin] || $x > [$rail xMax]} continue
            set gap [expr {max($gap, $x - $last)}]
            set last $x
            incr count
        }
        if {$count < 2 || $gap > $reach} {
            incr poor
            if {$example eq ""} {
                set example [format "y %.2f um, %d vias, %.0f um without one" [um $y] [expr {$count - 1}] [um $gap]]
            }
        }
    }
    if {$poor} {
        fail "$poor $name rails reach the grid less than every [format %.1f [um $reach]] um, first at $example"
    }
}

# signal layers
# Signals stay on Metal5 and below. Nothing is routed at placement, and a
# routed database is left to sign-off's own layer check.
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed} {
    fail "$routed signal nets carry wires, whose layers this check does not read"
}

puts [format "outline %.2f x %.2f um (%.4f:1), utilization %.2f %%, %d SRAMs, %d ports, %d cells in keep-outs" \
    $die_width $die_height $ratio $utilization [llength $macros] $ports $intruders]
puts "scan chains of [join $lengths {, }] flip-flops"
# listed misses
# A miss that is known and written down with its reason is reported as
# listed and does not fail the check. A listed miss that is no longer seen
# fails, so that the list stays current.
set listed 0
if {[info exists ::env(FLOORPLAN_MISSES)] && $::env(FLOORPLAN_MISSES) ne ""} {
    set file [open $::env(FLOORPLAN_MISSES)]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
        if {[string trim $line] eq "" || [string match "#*" $line]} continue
        if {![regexp {^(.+?)\s+\|\s+(.+)$} $line -> pattern reason]} {
            fail "unparsed line in $::env(FLOORPLAN_MISSES): $line"
            continue
        }
        set matched [lsearch -all -inline -glob $failures $pattern]
        if {![llength $matched]} {
            fail "listed miss not seen: $pattern"
            continue
        }
        foreach failure $matched {
            puts "FLOORPLAN CHECK MISS listed: $failure ($reason)"
            incr listed
        }
        set failures [lsearch -all -inline -not -glob $failures $pattern]
    }
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "FLOORPLAN CHECK FAIL $failure"
    }
    exit 1
}
if {$listed} {
    puts "FLOORPLAN CHECK PASS with $listed listed misses"
} else {
    puts "FLOORPLAN CHECK PASS"
}
