#!/bin/bash
set -o pipefail

out=$1
shift
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# compile
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$out/four_state.vvp" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$@" scripts/four_state_tb.v > "$out/compile.log" 2>&1; then
    grep -v 'sorry:' "$out/compile.log" | tail -n 20
    echo "FOUR STATE FAIL the testbench does not compile"
    exit 1
fi

# simulate
timeout 300 vvp -n "$out/four_state.vvp" > "$out/simulate.log" 2>&1
status=$?
grep -v -e 'sorry:' -e '$finish called' -e '^FOUR STATE' "$out/simulate.log" | tail -n 20
verdict=$(grep '^FOUR STATE' "$out/simulate.log" | tail -n 1)
if [ $status -eq 124 ]; then
    echo "FOUR STATE FAIL vvp timed out after 300 s"
    exit 1
fi
if [ $status -ne 0 ] || grep -qi 'error:' "$out/simulate.log"; then
    echo "FOUR STATE FAIL vvp ended with status $status or reported an error"
    exit 1
fi
if [[ $verdict != "FOUR STATE PASS"* ]]; then
    echo "${verdict:-FOUR STATE FAIL the testbench gave no verdict}"
    exit 1
fi
echo "$verdict"
