#!/bin/bash
set -o pipefail

out=$1
shift
mkdir -p "$out"
source "$(dirname "$0")/compile_bench.sh"

# compile
if ! compile_bench four_state_tb "$out/four_state.vvp" "$out/compile.log" "$@" scripts/four_state_tb.v; then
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
