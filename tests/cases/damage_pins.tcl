read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# move the register port's select 10 um west along the north edge
set pin [lindex [[$block findBTerm ahb_hsel] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {10 * $dbu}]
set corners [list [expr {[$box xMin] - $shift}] [$box yMin] [expr {[$box xMax] - $shift}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$corners
puts "moved ahb_hsel by -10 um in x"

write_db $::env(DAMAGED_ODB)
