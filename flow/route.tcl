source flow/libs.tcl

set out $::env(OUT)
read_db $out/5_1_groute.odb
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# detailed routing, on the layers set above
set arguments [list -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1 \
    -output_drc $out/reports/route_drc.rpt]
detailed_route {*}$arguments

# antennas after routing
# Each repair reroutes the changed nets, so it is bounded.
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$arguments
}
check_antennas -report_file $out/reports/route_antennas.rpt

write_db $out/5_2_route.odb
