#!/usr/bin/env python3
"""Write runs/worst_paths.rst from the timing reports of one sign-off run."""
import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: worst_paths.py SIGNOFF_DIR RUN_NAME OUTPUT")
signoff_dir, run_name, output = sys.argv[1:]
timing = os.path.join(signoff_dir, "timing")

rows = []
for mode in ("func", "shift"):
    corners = sorted(os.listdir(os.path.join(timing, mode)), key=lambda name: ("slow", "typ", "fast").index(name.split("_")[0]))
    for corner in corners:
        for check in ("setup", "hold"):
            path = os.path.join(timing, mode, corner, check + ".rpt")
            if not os.path.exists(path):
                sys.exit(f"missing report {path}")
            worst = None
            for block in open(path).read().split("Startpoint: ")[1:]:
                start = block.split()[0]
                end = re.search(r"^Endpoint: (\S+)", block, re.M)
                group = re.search(r"^Path Group: (.+)$", block, re.M)
                slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
                if not (end and group and slack):
                    sys.exit(f"unreadable path in {path} after Startpoint {start}")
                if group.group(1) == "asynchronous":
                    continue
                value = float(slack.group(1))
                if worst is None or value < worst[0]:
                    worst = (value, group.group(1), start, end.group(1))
            if worst is None:
                sys.exit(f"no register path in {path}")
            rows.append((mode, corner.split("_")[0], check, *worst))

header = f"Worst paths by mode and corner ({run_name})"
lines = [header, "=" * len(header), "",
         f"The worst path other than recovery and removal of each report that sign-off",
         f"wrote for run ``{run_name}`` (``timing/MODE/CORNER/setup.rpt`` and",
         "``hold.rpt``). Slack is in ns. Written by ``scripts/worst_paths.py``.", ""]
table = [("mode", "corner", "check", "group", "slack", "startpoint", "endpoint")]
for mode, corner, check, slack, group, start, end in rows:
    table.append((mode, corner, check, group, f"{slack:+.3f}", f"``{start}``", f"``{end}``"))
widths = [max(len(row[i]) for row in table) for i in range(len(table[0]))]
rule = " ".join("=" * width for width in widths)
lines.append(rule)
lines.append(" ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
lines.append(rule)
for row in table[1:]:
    lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
lines.append(rule)
open(output, "w").write("\n".join(lines) + "\n")
