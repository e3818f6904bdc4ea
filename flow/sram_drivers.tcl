# SRAM input drivers at strength 4
# Sourced after each repair_design. Repair estimates new nets from
# placement, and a fanout buffer that it added in the global routing stage
# (sg13g2_buf_1, behind the antenna diode at an SRAM pin) drove the bit
# masks of two lanes across an SRAM row: routed, it gave 0.815 ns at
# A_BM[0] against the macro's 0.595 ns at the slow corner, and no later
# repair saw the routed wire while timing passed. Every buffer or inverter
# that drives an SRAM signal input is therefore sized to strength 4 where it
# is weaker; sizing those drivers alone on that routed layout took the pins
# over the limit from 31 to 0. Other cells that drive SRAM inputs are left
# as repair made them.
set block [ord::get_db_block]
set sram_drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] eq "A_CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "SRAM pin [$inst getName]/[[$iterm getMTerm] getName] has no driver"
        }
        dict set sram_drivers [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]
    }
}
set sram_drivers_sized 0
dict for {name master} $sram_drivers {
    if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> base strength] || $strength >= 4} continue
    replace_cell [get_cells $name] ${base}_4
    incr sram_drivers_sized
}
puts "SRAM input drivers: [dict size $sram_drivers], sized to strength 4: $sram_drivers_sized"
