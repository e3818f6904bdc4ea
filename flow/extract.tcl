# extraction at sign-off's corners
# The kit's extraction rules are nominal only. Sign-off scales the extracted
# capacitance by a factor per corner, and the same factors are applied here
# by rewriting the unit line of a copy of the SPEF for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$spef_name.spef
set spef_file [open $out/$spef_name.spef]
set spef_text [read $spef_file]
close $spef_file
foreach {corner scale} $::env(EXTRACTION_SCALE) {
    if {![regsub -line {^\*C_UNIT 1 PF$} $spef_text "*C_UNIT $scale PF" scaled_text]} {
        error "no capacitance unit line of 1 PF in $out/$spef_name.spef"
    }
    set spef_file [open $out/${spef_name}_$corner.spef w]
    puts -nonewline $spef_file $scaled_text
    close $spef_file
    read_spef -corner $corner $out/${spef_name}_$corner.spef
}
unset spef_text scaled_text
