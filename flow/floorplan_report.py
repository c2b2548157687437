#!/usr/bin/env python3
"""Tabulate where each engine's block RAMs were placed in a routed design."""

import argparse
import json
import re
import sys
from collections import defaultdict

BEL = re.compile(r"^X(\d+)/Y(\d+)/")
ENGINE = re.compile(r"core\.g_stream\[(\d)\]\.")
GROUPS = [
    ("history", re.compile(r"\.engine\.back\.copy\.history\.")),
    ("stream FIFO", re.compile(r"\.stream_fifo\.memory")),
    ("output FIFO", re.compile(r"\.output_fifo\.memory")),
    ("shadow", re.compile(r"\.engine\.dict\.")),
]
COPY = re.compile(r"\.engine\.back\.copy\.")
HISTORY = re.compile(r"\.engine\.back\.copy\.history\.")
SHADOW = re.compile(r"\.engine\.dict\.")
RAM_ROWS = [22, 46, 70, 82]


def location(cell):
    match = BEL.match(cell["attributes"].get("NEXTPNR_BEL", ""))
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise SystemExit(f"floorplan_report: expected one module in {path}, found {len(modules)}")
    return next(iter(modules.values()))


def ram_table(cells):
    table = defaultdict(lambda: defaultdict(list))
    for name, cell in cells.items():
        if cell["type"] != "DP16KD":
            continue
        engine = ENGINE.search(name)
        if not engine:
            continue
        place = location(cell)
        if place is None:
            raise SystemExit(f"floorplan_report: block RAM {name} is not placed")
        for group, pattern in GROUPS:
            if pattern.search(name):
                table[int(engine.group(1))][group].append(place)
                break
    return table


def ram_nets(cells, netnames, ram, logic):
    # bit number to driver and sinks
    drivers = {}
    sinks = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = name
                else:
                    sinks[bit].append(name)

    # longest history-to-copy connection per engine, both directions
    longest = {}
    for net_name, net in netnames.items():
        for bit in net["bits"]:
            if not isinstance(bit, int) or bit not in drivers:
                continue
            source = drivers[bit]
            engine = ENGINE.search(source)
            if not engine or not (logic.search(source) or ram.search(source)):
                continue
            for sink in sinks[bit]:
                if not (logic.search(sink) or ram.search(sink)) \
                        or ENGINE.search(sink).group(1) != engine.group(1):
                    continue
                source_is_ram = cells[source]["type"] == "DP16KD" and ram.search(source)
                sink_is_ram = cells[sink]["type"] == "DP16KD" and ram.search(sink)
                if bool(source_is_ram) == bool(sink_is_ram):
                    continue
                if not (logic.search(source) or logic.search(sink)):
                    continue
                a = location(cells[source])
                b = location(cells[sink])
                if a is None or b is None:
                    continue
                distance = abs(a[0] - b[0]) + abs(a[1] - b[1])
                routing = net["attributes"].get("ROUTING", "")
                pips = routing.count(";") // 3
                key = int(engine.group(1))
                if key not in longest or distance > longest[key][0]:
                    longest[key] = (distance, pips, net_name, a, b)
    return longest


def row_index(row):
    if row not in RAM_ROWS:
        raise SystemExit(f"floorplan_report: block RAM at row {row}, not a block RAM row")
    return RAM_ROWS.index(row)


def span(places):
    rows = sorted({y for _, y in places})
    columns = [x for x, _ in places]
    return rows, min(columns), max(columns)


def main():
    parser = argparse.ArgumentParser(description="Block RAM placement per engine from routed JSON.")
    parser.add_argument("routed", help="routed JSON written by nextpnr --write")
    parser.add_argument("--max-rows", type=int, default=2,
                        help="history rows above which the engine is flagged")
    parser.add_argument("--shadow-rows", type=int, default=1,
                        help="block RAM rows between shadow and history above which the engine is flagged")
    args = parser.parse_args()

    print(f"floorplan_report: reading {args.routed}")
    module = load(args.routed)
    cells = module["cells"]
    table = ram_table(cells)
    longest = ram_nets(cells, module["netnames"], HISTORY, COPY)
    longest_shadow = ram_nets(cells, module["netnames"], SHADOW, COPY)
    if sorted(table) != [0, 1, 2, 3]:
        raise SystemExit(f"floorplan_report: engines found {sorted(table)}, expected 0 to 3")

    flagged = 0
    shadow_flagged = 0
    print("| Engine | History RAMs | History rows | History columns | Stream FIFO rows, columns "
          "| Output FIFO rows, columns | Shadow rows, columns | Longest history-copy net (tiles, pips) "
          "| Longest shadow-copy net (tiles, pips) |")
    print("|---|---|---|---|---|---|---|---|---|")
    for engine in range(4):
        groups = table[engine]
        if len(groups["history"]) != 32:
            raise SystemExit(f"floorplan_report: engine {engine} has {len(groups['history'])} "
                             "history RAMs, expected 32")
        rows, low, high = span(groups["history"])
        cells_text = []
        if len(groups["shadow"]) != 2:
            raise SystemExit(f"floorplan_report: engine {engine} has {len(groups['shadow'])} "
                             "shadow RAMs, expected 2")
        for group in ("stream FIFO", "output FIFO", "shadow"):
            group_rows, group_low, group_high = span(groups[group])
            cells_text.append(f"{','.join(map(str, group_rows))}; X{group_low} to X{group_high}")
        if engine not in longest:
            raise SystemExit(f"floorplan_report: no history-to-copy net found for engine {engine}")
        if engine not in longest_shadow:
            raise SystemExit(f"floorplan_report: no shadow-to-copy net found for engine {engine}")
        distance, pips, _, a, b = longest[engine]
        shadow_distance, shadow_pips, _, c, d = longest_shadow[engine]
        print(f"| {engine} | 32 | {','.join(map(str, rows))} | X{low} to X{high} | {cells_text[0]} "
              f"| {cells_text[1]} | {cells_text[2]} "
              f"| {distance} (X{a[0]}/Y{a[1]} to X{b[0]}/Y{b[1]}, {pips} pips) "
              f"| {shadow_distance} (X{c[0]}/Y{c[1]} to X{d[0]}/Y{d[1]}, {shadow_pips} pips) |")
        if len(rows) > args.max_rows:
            flagged += 1
        history_rows = [row_index(row) for row in rows]
        shadow_rows = [row_index(row) for _, row in groups["shadow"]]
        apart = max(min(abs(shadow - history) for history in history_rows) for shadow in shadow_rows)
        if apart > args.shadow_rows:
            shadow_flagged += 1
            print(f"floorplan_report: engine {engine} has a shadow RAM {apart} block RAM rows from its history")
    print(f"floorplan_report: {flagged} engines with history in more than {args.max_rows} rows")
    print(f"floorplan_report: {shadow_flagged} engines with a shadow more than {args.shadow_rows} "
          "block RAM row from the history")
    return 0


if __name__ == "__main__":
    sys.exit(main())
