# Each repair reroutes the changed nets, so the rounds are bounded. The
# detailed router's arguments come from the sourcing stage.
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$arguments
}
