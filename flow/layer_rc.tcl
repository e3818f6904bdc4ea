# Routed-layer figures fitted to the block's own extraction replace the
# platform's for global-route estimates. The platform puts Metal5 at 0.086
# fF/um, and this block's extraction reads 0.185 fF/um, because its Metal5
# runs over the SRAM straps and full Metal4 tracks. Capacitance is scaled
# by corner as sign-off scales the extraction.
foreach {corner scale} $::env(EXTRACTION_SCALE) {
    foreach {layer resistance capacitance} $::env(LAYER_RC) {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
}
