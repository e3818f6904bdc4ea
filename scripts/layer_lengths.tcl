# per-layer routed length of every long signal net, for fit_layer_rc.py
source flow/libs.tcl
read_db $::env(OUT)/5_2_route.odb
set block [ord::get_db_block]
set min_span [expr {round(200 * [$block getDbUnitsPerMicron])}]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $min_span} continue
    puts "NET [$net getName]"
    report_wire_length -net [$net getName] -detailed_route -verbose
}
