read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)

# SRAM pin limits with margin, flow only
# Repair works to SRAM_PIN_MARGIN of the macro's own transition and load
# limits, so that routing after repair does not push its pins over them
# (run h1: 0.673 ns on A_DIN against 0.595 ns, 78.5 fF on A_DOUT against
# 64 fF). Sign-off reads the macro's views as they are.
proc sram_view {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set margin $::env(SRAM_PIN_MARGIN)
    set edits 0
    foreach key {max_transition max_capacitance} {
        set pattern "($key\\s*:\\s*\"?)(\[0-9.\]+)"
        set pieces {}
        set start 0
        foreach {whole prefix value} [regexp -all -inline -indices $pattern $text] {
            lappend pieces [string range $text $start [expr {[lindex $prefix 1]}]]
            lappend pieces [format %.4f [expr {$margin * [string range $text {*}$value]}]]
            set start [expr {[lindex $value 1] + 1}]
            incr edits
        }
        lappend pieces [string range $text $start end]
        set text [join $pieces ""]
    }
    if {$edits == 0} {
        error "no pin limits found in $lib"
    }
    file mkdir $::env(OUT)/views
    set copy $::env(OUT)/views/[file tail $lib]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    return $copy
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    set libs [dict get {slow LIB_SLOW fast LIB_FAST typ LIB_TYP} $corner]
    foreach lib $::env($libs) {
        if {[string match *$::env(MACRO)* [file tail $lib]]} {
            set lib [sram_view $lib]
        }
        read_liberty -corner $corner $lib
    }
}

set_thread_count $::env(THREADS)
