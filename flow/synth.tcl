yosys -import

set out $::env(OUT)
set liberty_args {}
foreach lib $::env(LIB_SLOW) {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE) {
    lappend dont_use_args -dont_use $cell
}

# read
foreach lib $::env(LIB_SLOW) {
    read_liberty -lib $lib
}
foreach file $::env(RTL_FILES) {
    read_verilog -sv $file
}
chparam -set NUM_MACS $::env(NUM_MACS) $::env(DESIGN)
hierarchy -check -top $::env(DESIGN)

# generic synthesis
synth -top $::env(DESIGN) -flatten -booth -extra-map +/choices/kogge-stone.v -noabc
opt_clean -purge

# register names
# Every flip-flop takes the name of the bit it drives, so that equivalence
# checks and scan reports match registers by their RTL names.
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}

# flip-flops and logic
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints

# An empty ABC_SCRIPT takes ABC's own script for the delay target.
set script_args {}
if {$::env(ABC_SCRIPT) ne ""} {
    set script_args [list -script $::env(ABC_SCRIPT)]
}

# ABC relaxes every cone to the depth of the deepest one in its run, which
# is the LMS error logic. The input cones of the registers in ABC_CONES are
# therefore mapped first, each set in a run of its own.
foreach registers $::env(ABC_CONES) {
    if {![llength [tee -q -s result.string select -list c:$registers]]} {
        error "no registers match $registers of ABC_CONES"
    }
    abc -script $::env(ABC_CONES_SCRIPT) {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr -D $::env(SYNTH_PERIOD_PS) \
        c:$registers {%ci1:+[D]} %cie* {t:$_*} %i
}
abc {*}$script_args {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr -D $::env(SYNTH_PERIOD_PS)

# register copies
# cmb_duplicate stays a module of its own through mapping, so that its
# copies are not merged with each other or with the register they copy.
# Nothing after this point merges cells.
setattr -mod -unset keep_hierarchy
flatten
hierarchy -top $::env(DESIGN)

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(PASS_BUFFER)

# checks
tee -o $out/reports/synth_check.rpt check
check -assert -mapped
if {[llength [tee -q -s result.string select -list {t:$_*}]]} {
    error "unmapped generic cells left in the netlist"
}

# reports
tee -q -o $out/reports/synth_stat.rpt stat {*}$liberty_args

proc area_of {liberty_args selection} {
    set text [tee -q -s result.string stat {*}$liberty_args {*}$selection]
    if {![regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $text -> area]} {
        if {![regexp {([0-9.]+)\s+cells?\s+area} $text -> area]} {
            set area [lindex [regexp -all -inline {Chip area[^0-9]*([0-9.]+)} $text] end]
        }
    }
    return $area
}

proc count_of {selection} {
    return [llength [tee -q -s result.string select -list {*}$selection]]
}

set all [list t:*]
set buffers [list t:sg13g2_buf_*]
set unbuffered [list t:* t:sg13g2_buf_* %d]
set logic [list t:* t:sg13g2_buf_* %d t:sg13g2_tie* %d t:$::env(MACRO) %d]
set flops [list t:sg13g2_*df* t:sg13g2_dlh* t:sg13g2_dll*]

set report [open $out/reports/synth_cells.rpt w]
puts $report "NUM_MACS                     $::env(NUM_MACS)"
puts $report "cells                        [count_of $all]"
puts $report "buffers                      [count_of $buffers]"
puts $report "cells without buffers        [count_of $unbuffered]"
puts $report "logic cells (no buffers, ties or macros) [count_of $logic]"
puts $report "flip-flops and latches       [count_of $flops]"
puts $report "clock gates                  [count_of t:sg13g2_slgcp_1]"
puts $report "macros                       [count_of t:$::env(MACRO)]"
puts $report "area um2                     [area_of $liberty_args $all]"
puts $report "area without buffers um2     [area_of $liberty_args $unbuffered]"
puts $report "standard-cell area um2       [area_of $liberty_args [list t:* t:$::env(MACRO) %d]]"
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
