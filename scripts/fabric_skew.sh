#!/bin/bash
# The final drop's fabric-reset skew bench (tb/fabric_skew_tb.sv) on the RTL
# files given, for both branches; prints one FABRIC SKEW line per branch and
# exits 1 unless both pass.
set -o pipefail

out=$1
shift
mkdir -p "$out"
source "$(dirname "$0")/compile_bench.sh"

if ! compile_bench fabric_skew_tb "$out/fabric_skew.vvp" "$out/compile.log" "$@" tb/fabric_skew_tb.sv; then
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
