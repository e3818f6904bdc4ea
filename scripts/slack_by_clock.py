#!/usr/bin/env python3
"""Setup and hold WNS and TNS by clock, mode and corner from sign-off's timing tables.

usage: slack_by_clock.py SIGNOFF_DIR [SIGNOFF_DIR ...]
"""
import csv
import json
import pathlib
import sys

csv.field_size_limit(sys.maxsize)

# the SRAMs and the lane clock gates are all on clk
CLK_PATTERNS = (".ram.macro", "_gate.gate")


def endpoint_clock(endpoint, sinks, outputs):
    if "/" not in endpoint:
        return outputs.get(endpoint)
    instance = endpoint.rsplit("/", 1)[0]
    if instance in sinks:
        return sinks[instance]
    if instance.endswith(CLK_PATTERNS):
        return "clk"
    return None


def read_table(path):
    sinks, outputs, slacks = {}, {}, []
    with open(path, newline="") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if not row:
                continue
            if row[0] == "sink":
                sinks[row[2].rsplit("/", 1)[0]] = row[1]
            elif row[0] == "sdc" and row[1] == "set_output_delay":
                clock = next(f[7:] for f in row if f.startswith("clocks:"))
                port = next(f[6:] for f in row if f.startswith("ports:"))
                outputs[port] = clock
            elif row[0] == "slack" and row[2] in ("setup", "hold", "output", "latch"):
                slacks.append((row[1], row[5], float(row[4])))
    return sinks, outputs, slacks


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    print("revision,mode,corner,check,clock,wns_ns,tns_ns,failing,endpoints")
    status = 0
    for folder in sys.argv[1:]:
        report = pathlib.Path(folder) / "report.json"
        tables = sorted(pathlib.Path(folder).glob("timing/*/*/sta.tsv"))
        if not report.is_file() or not tables:
            print(f"SLACK TABLE FAIL no report.json or timing tables in {folder}", file=sys.stderr)
            status = 1
            continue
        name = json.load(open(report))["name"]
        for table in tables:
            mode, corner = table.parts[-3], table.parts[-2]
            sinks, outputs, slacks = read_table(table)
            if not slacks:
                print(f"SLACK TABLE FAIL no slack rows in {table}", file=sys.stderr)
                status = 1
            groups = {}
            for kind, endpoint, slack in slacks:
                clock = endpoint_clock(endpoint, sinks, outputs)
                if clock is None:
                    print(f"note: {table}: endpoint {endpoint} has no clock, listed as other", file=sys.stderr)
                    clock = "other"
                check = "setup" if kind == "max" else "hold"
                groups.setdefault((check, clock), []).append(slack)
            for (check, clock), values in sorted(groups.items()):
                failing = [v for v in values if v < 0]
                print(f"{name},{mode},{corner},{check},{clock},{min(values):.3f},{sum(failing):.3f},"
                      f"{len(failing)},{len(values)}")
    sys.exit(status)


if __name__ == "__main__":
    main()
