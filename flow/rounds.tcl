# The best round of a repair stage
# Each round of the ECO and fix stages repairs and then routes again, and the
# new route can give back more than the repair gained: in run s3 the ECO
# stage's first round took setup at slow from -0.315 ns to -0.206 ns and its
# second to -1.398 ns, and the stage handed on the second. Each round's
# database is therefore written apart, scored on its own extraction, and the
# stage hands on the best of them; a round that scores no better than the
# best before it ends the stage.

# the worst slack of setup and hold at the slow and fast corners, in ns
proc round_score {} {
    set slacks {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            # one path for each path group, so the worst is taken over all
            set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1]
            if {![llength $paths]} {
                error "no $delay path at corner $corner to score the round on"
            }
            foreach path $paths {
                lappend slacks [get_property $path slack]
            }
        }
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# the kept database as the stage's output, dated now for make
proc keep_round {source target} {
    file copy -force $source $target
    file mtime $target [clock seconds]
}
