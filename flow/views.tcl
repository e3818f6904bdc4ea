set step $::env(VIEW_STEP)
set revision $::env(VIEW_REVISION)
set folder $::env(VIEW_DIR)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

# The kit's own views at each corner. The copies with tighter SRAM pin
# limits that flow/libs.tcl writes serve repair only and are never handed off.
set corner_libs [dict create slow $::env(LIB_SLOW) typ $::env(LIB_TYP) fast $::env(LIB_FAST)]

proc read_text {path} {
    set file [open $path]
    set text [read $file 1000000]
    close $file
    return $text
}

# cell names that no other cell of the stream places
proc gds_top_cells {path} {
    set file [open $path rb]
    set data [read $file]
    close $file
    set names {}
    set references {}
    set position 0
    set size [string length $data]
    while {$position + 4 <= $size} {
        binary scan $data @${position}Sucu length type
        if {$length < 4} break
        if {$type == 0x06 || $type == 0x12} {
            set name [string trimright [string range $data [expr {$position + 4}] [expr {$position + $length - 1}]] "\0"]
            if {$type == 0x06} {
                dict set names $name 1
            } else {
                dict set references $name 1
            }
        }
        incr position $length
    }
    set top {}
    foreach name [dict keys $names] {
        if {![dict exists $references $name]} {
            lappend top $name
        }
    }
    return $top
}

switch $step {
    lef {
        read_db $::env(VIEW_ODB)
        write_abstract_lef -bloat_occupied_layers $folder/$revision.lef
    }

    spef {
        # nominal extraction as typical, scaled copies as in flow/extract.tcl
        read_db $::env(VIEW_ODB)
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $folder/${revision}_typ.spef
        set file [open $folder/${revision}_typ.spef]
        set nominal [read $file]
        close $file
        foreach {corner scale} $::env(EXTRACTION_SCALE) {
            if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
                error "no capacitance unit line of 1 PF in $folder/${revision}_typ.spef"
            }
            set file [open $folder/${revision}_$corner.spef w]
            puts -nonewline $file $scaled
            close $file
        }
    }

    liberty {
        # One corner per session. With several corners loaded the model takes
        # the worst arc of all, so the fast view would carry the slow
        # clock-to-output and hide hold at the top level.
        set corner $::env(VIEW_CORNER)
        read_db $::env(VIEW_ODB)
        foreach lib [dict get $corner_libs $corner] {
            read_liberty $lib
        }
        read_spef $folder/${revision}_$corner.spef
        set ::clock_tree_built 1
        read_sdc $::env(VIEW_SDC)
        report_checks -path_delay min_max -format end
        write_timing_model -library_name ${revision}_$corner -cell_name $design $folder/${revision}_$corner.lib
    }

    sdc {
        # The port delays refer to a register near the mean clock arrival,
        # which is chosen on the extracted tree at all three corners.
        set mode $::env(VIEW_MODE)
        read_db $::env(VIEW_ODB)
        define_corners slow typ fast
        foreach corner {slow typ fast} {
            foreach lib [dict get $corner_libs $corner] {
                read_liberty -corner $corner $lib
            }
            read_spef -corner $corner $folder/${revision}_$corner.spef
        }
        set ::clock_tree_built 1
        read_sdc $::env([dict get {func SDC_FUNC shift SDC_SHIFT} $mode])
        write_sdc -no_timestamp $folder/${revision}_$mode.sdc
    }

    check {
        set failures {}
        set files [list $revision.gds $revision.v $revision.lef]
        foreach corner {slow typ fast} {
            lappend files ${revision}_$corner.lib ${revision}_$corner.spef
        }
        foreach mode {func shift} {
            lappend files ${revision}_$mode.sdc
        }
        foreach name $files {
            set path $folder/$name
            if {![file exists $path] || [file size $path] == 0} {
                lappend failures "$name is missing or empty"
                continue
            }
            switch [file extension $name] {
                .gds {
                    set top [gds_top_cells $path]
                    set found [expr {$top eq [list $design]}]
                }
                .v {
                    set found [regexp -line "^module $design\\M" [read_text $path]]
                }
                .lef {
                    set found [regexp -line "^MACRO $design\$" [read_text $path]]
                }
                .lib {
                    set found [regexp -line "^\\s*cell \\(\"?$design\"?\\)" [read_text $path]]
                }
                .spef {
                    set found [regexp -line "^\\*DESIGN \"$design\"\$" [read_text $path]]
                }
                .sdc {
                    set found [regexp -line "^current_design $design\$" [read_text $path]]
                }
            }
            if {!$found} {
                lappend failures "$name does not hold the cell $design"
            }
        }
        foreach failure $failures {
            puts "VIEWS FAIL $revision $failure"
        }
        if {[llength $failures]} {
            exit 1
        }
        puts "VIEWS PASS $revision [llength $files] files in $folder"
    }

    default {
        error "unknown view step $step"
    }
}
