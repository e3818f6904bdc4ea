# Sourced by the own simulation checks (four_state.sh, fabric_skew.sh).
# compile_bench TOP VVP LOG FILE... compiles the bench TOP with the kit's
# cell and SRAM models under Icarus; on failure it prints the compiler's
# last lines and returns 1.
compile_bench() {
    local top=$1 vvp=$2 log=$3
    shift 3
    local cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    local sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    if ! iverilog -g2012 -DFUNCTIONAL -s "$top" -o "$vvp" \
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        "$@" > "$log" 2>&1; then
        grep -v 'sorry:' "$log" | tail -n 20
        return 1
    fi
}
