# channel clock nets
# Each SRAM channel gets one clock net per clock, driven by a buffer at the
# channel's east mouth, and the tree builder then builds it as a tree of its
# own inside the channel. With one tree for the block, its upper levels
# grouped sinks of different channels, and on the global route those
# branches detoured around the SRAM rows: the input registers were clocked
# 1.5 ns after the block's mean.
set channel_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]

# SRAM rows and the channels between them
set sram_east 0
set rows [dict create]
foreach ram $rams {
    set box [$ram getBBox]
    set sram_east [expr {max($sram_east, [$box xMax])}]
    dict set rows [$box yMin] [$box yMax]
}
set channels {}
set row_bottoms [lsort -integer [dict keys $rows]]
foreach lower [lrange $row_bottoms 0 end-1] upper [lrange $row_bottoms 1 end] {
    set gap_bottom [dict get $rows $lower]
    if {$upper - $gap_bottom > 5 * [$channel_master getHeight]} {
        lappend channels [list $gap_bottom $upper]
    }
}
if {[llength $channels] != 3} {
    error "expected three SRAM channels, found [llength $channels]"
}

# sinks moved to the channel nets
# Registers named in CHANNEL_CLOCK_EXCLUDE stay on the main tree wherever
# they stand. On the channel-0 net the combiner's antenna-done register
# launched about 0.2 ns after the LMS error stage that it feeds, which set
# the worst setup path of run d1f (-0.066 ns).
set main_tree_names $::env(CHANNEL_CLOCK_EXCLUDE)
set kept_on_main 0
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
foreach port {clk hclk} {
    set root [[$block findBTerm $port] getNet]
    set index 0
    foreach channel $channels {
        lassign $channel bottom top
        set sinks {}
        foreach iterm [$root getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            if {$x >= $sram_east || $y < $bottom || $y >= $top} continue
            set kept 0
            foreach pattern $main_tree_names {
                if {[string match $pattern [$inst getName]]} {
                    set kept 1
                    break
                }
            }
            if {$kept} {
                incr kept_on_main
                continue
            }
            lappend sinks $iterm
        }
        if {![llength $sinks]} continue

        set buffer [odb::dbInst_create $block $channel_master "clkbuf_channel_${index}_$port"]
        set net [odb::dbNet_create $block "${port}_channel_$index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $root
        [$buffer findITerm X] connect $net
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $net
        }
        set y [expr {($bottom + $top) / 2}]
        $buffer setLocation [expr {$sram_east + 2 * $site_width}] $y
        $buffer setPlacementStatus PLACED
        puts "channel $index $port: [llength $sinks] sinks"
        incr index
    }
}
puts "sinks in the channels kept on the main trees: $kept_on_main"
