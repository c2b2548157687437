#!/usr/bin/env python3
"""Count the cells of each unit in a synthesized or routed JSON netlist."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

TYPES = ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD")

# Cell names carry the hierarchy of the net they drive, so each cell is
# charged to the first unit whose pattern its name matches.
UNITS = [
    ("engine parser and aligner", r"core\.g_stream\[\d\]\.engine\.front\.(parser|aligner)\."),
    ("engine sequencer", r"core\.g_stream\[\d\]\.engine\.front\."),
    ("engine dictionary", r"core\.g_stream\[\d\]\.engine\.dict\."),
    ("engine copy unit and history", r"core\.g_stream\[\d\]\.engine\.back\.copy\."),
    ("engine packer, CRC and retire", r"core\.g_stream\[\d\]\.engine\."),
    ("stream and output FIFOs", r"core\.g_stream\[\d\]\."),
    ("ingress", r"core\.receiver\."),
    ("egress", r"core\.transmitter\."),
    ("register port and image control", r"core\.registers\."),
    ("rest of the core", r"core\."),
    ("I/O ring and clocks", r""),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON written by Yosys write_json or nextpnr --write")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit(f"unit_cells: expected one top module, found {len(tops)}")

    patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
    counts = defaultdict(Counter)
    for cell_name, cell in tops[0]["cells"].items():
        if cell["type"] not in TYPES:
            continue
        for unit, pattern in patterns:
            if pattern.match(cell_name):
                counts[unit][cell["type"]] += 1
                break

    print("| Unit | " + " | ".join(TYPES) + " |")
    print("|---|" + "---|" * len(TYPES))
    total = Counter()
    for unit, _ in UNITS:
        total.update(counts[unit])
        print(f"| {unit} | " + " | ".join(f"{counts[unit][kind]:,}" for kind in TYPES) + " |")
    print("| total | " + " | ".join(f"{total[kind]:,}" for kind in TYPES) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
