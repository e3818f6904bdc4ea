#!/bin/bash
# The final drop's fabric-reset skew bench (tb/fabric_skew_tb.sv) on the RTL
# files given, for both branches; prints one FABRIC SKEW line per branch and
# exits 1 unless both pass.
set -o pipefail

out=$1
shift
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

if ! iverilog -g2012 -DFUNCTIONAL -s fabric_skew_tb -o "$out/fabric_skew.vvp" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$@" tb/fabric_skew_tb.sv > "$out/compile.log" 2>&1; then
    grep -v 'sorry:' "$out/compile.log" | tail -n 20
    echo "FABRIC SKEW FAIL the testbench does not compile"
    exit 1
fi

status=0
for branch in lanes window; do
    log=$out/$branch.log
    timeout 300 vvp -n "$out/fabric_skew.vvp" +branch=$branch > "$log" 2>&1
    code=$?
    verdict=$(grep '^FABRIC SKEW \(PASS\|FAIL\)' "$log" | tail -n 1)
    grep '^FABRIC SKEW:' "$log"
    if [ $code -eq 124 ]; then
        echo "FABRIC SKEW FAIL branch $branch: vvp timed out after 300 s"
        status=1
    elif [ $code -ne 0 ]; then
        echo "FABRIC SKEW FAIL branch $branch: vvp ended with status $code"
        status=1
    elif [[ $verdict != "FABRIC SKEW PASS"* ]]; then
        grep -v -e 'sorry:' -e '$finish called' -e '^FABRIC SKEW' "$log" | head -n 10
        echo "${verdict:-FABRIC SKEW FAIL branch $branch: the testbench gave no verdict}"
        status=1
    elif grep -qi 'error' "$log"; then
        grep -i 'error' "$log" | head -n 5
        echo "FABRIC SKEW FAIL branch $branch: an assertion failed"
        status=1
    else
        echo "$verdict"
    fi
done
exit $status
