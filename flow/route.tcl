source flow/libs.tcl

set out $::env(OUT)
read_db $out/5_1_groute.odb
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# detailed routing, on the layers set above
set arguments [list -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1 \
    -output_drc $out/reports/route_drc.rpt]
detailed_route {*}$arguments

# antennas after routing
source flow/antenna_rounds.tcl
check_antennas -report_file $out/reports/route_antennas.rpt

write_db $out/5_2_route.odb
