#!/usr/bin/env python3
import re
import sys

netlist, report, chain, damaged = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

# last flip-flop of the chain
last = None
with open(report) as rows:
    for row in rows:
        fields = row.split()
        if fields and fields[0] == str(chain):
            last = fields[-1].replace("\\[", "[").replace("\\]", "]")
if last is None:
    sys.exit(f"chain {chain} is not in {report}")

# tie its scan input high
with open(netlist) as source:
    lines = source.readlines()
start = next((number for number, line in enumerate(lines) if f" \\{last} " in line), None)
if start is None:
    sys.exit(f"{last} is not in {netlist}")
for number in range(start, len(lines)):
    if re.search(r"\.SCD\(", lines[number]):
        lines[number] = re.sub(r"\.SCD\([^)]*\s*\)", ".SCD(1'b1)", lines[number])
        break
    if ");" in lines[number]:
        sys.exit(f"{last} has no SCD pin")
with open(damaged, "w") as target:
    target.writelines(lines)
print(f"chain {chain}: SCD of {last} tied high")
