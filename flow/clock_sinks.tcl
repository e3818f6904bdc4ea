# Clock pins with a slow edge
# Sourced in the tree stage once the tree and the SRAM taps exist, before
# legalization. The tree builder can hang a register on a net high in the
# tree, far from that net's driver: in run r8 it put
# combiner.frame_step[6] on a level-7 net of clk, 737 um from its
# sg13g2_buf_16, whose other loads were four leaf buffers, an inverter and
# one other register. Sign-off read 155 ps at that clock pin at the typical
# corner, against the specification's 150 ps, while the next register read
# 79 ps. On the tree's placement estimate that pin read 244 ps at the slow
# corner and the next register 158 ps; with a buffer each, 44 and 39 ps.
#
# Every register clock pin whose estimated slew at the slow corner is over
# CLOCK_SINK_SLEW gets a clock buffer of its own at the register, on a net
# of its own. The buffer's input stays on the long net, whose load it barely
# changes, and its output drives the clock pin over a short wire. SRAMs are
# left out: the SRAM clock step taps them.
set block [ord::get_db_block]
set limit $::env(CLOCK_SINK_SLEW)
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_SINK_BUFFER)]
if {$buffer_master eq "NULL"} {
    error "no master $::env(CLOCK_SINK_BUFFER) for the clock sink buffers"
}
estimate_parasitics -placement

proc clock_pin_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    return [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}]
}

set slow_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set slew [clock_pin_slew $pin]
    if {$slew > $limit} {
        lappend slow_pins [list $pin $iterm $slew]
    }
}

set index 0
foreach entry $slow_pins {
    lassign $entry pin iterm slew
    set net [$iterm getNet]
    set name clock_sink_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set buffer_net [odb::dbNet_create $block clock_sink_net_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    $iterm disconnect
    $iterm connect $buffer_net
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}
estimate_parasitics -placement
set index 0
foreach entry $slow_pins {
    lassign $entry pin iterm slew
    puts [format "clock sink buffer clock_sink_%d ahead of %s: %.3f ns before, %.3f ns after at the slow corner" \
        $index [get_full_name $pin] $slew [clock_pin_slew $pin]]
    incr index
}
puts "clock pins over $limit ns at the slow corner: $index, each given a buffer"
