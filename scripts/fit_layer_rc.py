#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to a routed extraction.

Reads the nominal SPEF of a routed database and the per-layer lengths that
scripts/layer_lengths.tcl prints for the same database, and fits each net's
total capacitance and resistance as a sum over layers by least squares.
The result is the LAYER_RC setting of flow/settings.mk.
"""
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def read_spef(path):
    names, cap, res = {}, {}, {}
    section, net = None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith("*D_NET"):
                net = names.get(line.split()[1], line.split()[1]).replace("\\", "")
                cap[net], res[net] = 0.0, 0.0
                section = None
            elif line.startswith(("*CAP", "*RES", "*CONN", "*END")):
                section = line.split()[0][1:]
                if section == "END":
                    net = None
            elif net and section in ("CAP", "RES"):
                fields = line.split()
                if len(fields) >= 3:
                    target = cap if section == "CAP" else res
                    target[net] += float(fields[-1])
    return cap, res


def read_lengths(path):
    lengths, net = {}, None
    with open(path) as report:
        for line in report:
            if line.startswith("NET "):
                net = line.split()[1].replace("\\", "")
                lengths[net] = dict.fromkeys(LAYERS, 0.0)
                continue
            match = re.match(r"\s+Layer (\S+):\s+([0-9.]+)um", line)
            if match and net and match.group(1) in LAYERS:
                lengths[net][match.group(1)] = float(match.group(2))
    return lengths


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: fit_layer_rc.py ROUTED.spef LENGTHS.log")
    cap, res = read_spef(sys.argv[1])
    lengths = read_lengths(sys.argv[2])
    nets = [net for net in lengths if net in cap and sum(lengths[net].values()) > 0]
    if len(nets) < 100:
        sys.exit(f"only {len(nets)} nets found in both files")
    length = np.array([[lengths[net][layer] for layer in LAYERS] for net in nets])
    cap_fit = np.linalg.lstsq(length, np.array([cap[net] for net in nets]), rcond=None)[0]
    res_fit = np.linalg.lstsq(length, np.array([res[net] for net in nets]), rcond=None)[0]
    if (cap_fit <= 0).any() or (res_fit <= 0).any():
        sys.exit("fit gave a non-positive figure")
    print(f"nets {len(nets)}")
    print("LAYER_RC := " + " ".join(
        f"{layer} {r / 1000:.3g} {c:.3g}" for layer, r, c in zip(LAYERS, res_fit, cap_fit)))


if __name__ == "__main__":
    main()
