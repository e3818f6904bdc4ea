#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 8
WRAPPED = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}


def fail(message):
    print(f"SCAN SHIFT FAIL {message}")
    sys.exit(1)


def read_chain_report(path):
    if not os.path.isfile(path):
        fail(f"no chain report at {path}")
    lengths = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("chain  flops  lockups"):
        fail(f"{path} does not start with the chain report's header")
    row = re.compile(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([a-z,]+)\s+(\S+)\s*$")
    for number, line in enumerate(lines[1:], start=2):
        match = row.match(line)
        if not match:
            fail(f"{path} line {number} does not parse: {line!r}")
        chain = int(match.group(1))
        if chain in lengths:
            fail(f"{path} lists chain {chain} twice")
        lengths[chain] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


# flip-flops to the unit-delay wrappers
def wrap_flops(netlist, wrapped):
    if not os.path.isfile(netlist):
        fail(f"no netlist at {netlist}")
    cell = re.compile(r"^(\s*)(sg13g2_\w+)(\s)")
    with open(netlist) as source, open(wrapped, "w") as target:
        for line in source:
            match = cell.match(line)
            if match:
                name = match.group(2)
                if name in WRAPPED:
                    line = match.group(1) + "unit_delay_" + name[len("sg13g2_"):] + line[match.end(2):]
                elif re.match(r"sg13g2_s?df", name):
                    fail(f"flip-flop {name} in the netlist has no unit-delay wrapper")
            target.write(line)


def run(command, log, timeout):
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s (log {log})")
    with open(log) as output:
        text = output.read()
    if result.returncode != 0:
        print("\n".join(line for line in text.splitlines() if "sorry:" not in line)[-3000:])
        fail(f"{command[0]} exited with {result.returncode} (log {log})")
    errors = [line for line in text.splitlines() if re.search(r"\berror\b", line, re.IGNORECASE)]
    if errors:
        print("\n".join(errors[:20]))
        fail(f"{command[0]} reported errors (log {log})")
    return text, time.monotonic() - started


def bits(values):
    word = 0
    for index, value in enumerate(values):
        if value == "1":
            word |= 1 << index
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pdk", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    lengths = read_chain_report(options.report)
    longest = max(lengths.values())
    os.makedirs(options.out, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))

    wrapped = os.path.join(options.out, "wrapped.v")
    wrap_flops(options.netlist, wrapped)

    # compile and simulate
    cells = os.path.join(options.pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    sram = os.path.join(options.pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    image = os.path.join(options.out, "scan_shift.vvp")
    trace = os.path.join(options.out, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    compile_command = [
        "iverilog", "-g2005", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", image,
        os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v"),
        os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
        os.path.join(here, "scan_shift_cells.v"), wrapped, os.path.join(here, "scan_shift_tb.v"),
    ]
    _, compile_seconds = run(compile_command, os.path.join(options.out, "compile.log"), options.timeout)

    # Every pattern passes the whole of the longest chain, and the random
    # part is long enough that one delay alone explains it.
    random_cycles = longest + 64
    segment = 128
    flush = longest
    total = random_cycles + 3 * segment + flush
    simulate_command = ["vvp", "-n", image, f"+random={random_cycles}", f"+segment={segment}", f"+flush={flush}",
                        f"+trace={trace}", f"+seed={options.seed}"]
    text, simulate_seconds = run(simulate_command, os.path.join(options.out, "simulate.log"), options.timeout)
    if "SCAN SHIFT FAIL" in text:
        fail("testbench: " + text.split("SCAN SHIFT FAIL", 1)[1].strip())
    if not os.path.isfile(trace):
        fail(f"the simulation wrote no trace at {trace}")
    print(f"compile {compile_seconds:.0f} s, simulation {simulate_seconds:.0f} s")

    # per chain
    with open(trace) as lines:
        rows = [line.split() for line in lines if line.strip()]
    cycles = len(rows)
    if cycles != total or any(len(row) != 2 or len(row[0]) != 8 or len(row[1]) != 8 for row in rows):
        fail(f"trace {trace} holds {cycles} cycles or malformed lines, not {total}")
    failures = []
    print("chain  expected  seen  mismatches  unknown")
    for chain in range(CHAINS):
        column = 7 - chain
        driven = [row[0][column] for row in rows]
        seen = [row[1][column] for row in rows]
        length = lengths[chain]
        mismatches = sum(seen[cycle] != driven[cycle - length] for cycle in range(length, cycles))
        unknown = sum(seen[cycle] not in "01" for cycle in range(length, cycles))

        # the shortest delay at which scan_out repeats scan_in
        driven_word = bits(driven)
        seen_word = bits(seen)
        known_word = bits("1" if value in "01" else "0" for value in seen)
        measured = None
        for delay in range(1, 2 * longest):
            window = (1 << (cycles - delay)) - 1
            if ((seen_word >> delay) ^ driven_word) & (known_word >> delay) & window == 0 and \
                    (known_word >> delay) & window == window:
                measured = delay
                break
        print(f"{chain:5d}  {length:8d}  {measured if measured is not None else 'none':>4}  {mismatches:10d}  {unknown:7d}")
        if mismatches or unknown or measured != length:
            failures.append(f"chain {chain} (expected {length}, seen {measured if measured is not None else 'none'}, "
                            f"{mismatches} mismatches, {unknown} unknown)")

    if failures:
        fail(", ".join(failures))
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
