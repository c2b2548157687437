#!/usr/bin/env python3
"""Routed I/O timing figures of one seed."""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

BOUNDARY_TYPES = {"TRELLIS_IO", "IOLOGIC", "DCCA", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF",
                  "USRMCLK", "CLKDIVF"}
LARGEST_NET = 64
INGRESS_PORTS = [f"rx_data[{lane}]" for lane in range(8)] + ["rx_frame"]
EGRESS_PORTS = [f"tx_data[{lane}]" for lane in range(16)] + ["tx_frame", "tx_clk_out"]
SPI_CLOCK = "$glbnet$spi_sck$TRELLIS_IO_IN"
MGMT_CLOCK = "$glbnet$mgmt_clk"


class Unreadable(Exception):
    pass


# walk a routed net back from one sink
def pip_walk(ctx, net, wire):
    shortest = longest = hops = 0
    while wire is not None and wire in net.wires:
        pip = net.wires[wire].pip
        if pip is None:
            break
        delay = ctx.getPipDelay(pip)
        shortest += delay.minDelay()
        longest += delay.maxDelay()
        hops += 1
        wire = ctx.getPipSrcWire(pip)
    return shortest, longest, hops, str(wire)


# list a net's sinks with their routed delays
def describe_net(ctx, net):
    driver = net.driver.cell
    entry = {
        "driver": driver.name if driver else None,
        "driver_type": str(driver.type) if driver else None,
        "driver_port": str(net.driver.port) if driver else None,
        "driver_bel": str(driver.bel) if driver and driver.bel else None,
        "user_count": len(net.users),
        "users": [],
    }
    if len(net.users) > LARGEST_NET:
        return entry
    for user in net.users:
        cell = user.cell
        row = {"cell": cell.name, "type": str(cell.type), "port": str(user.port),
               "bel": str(cell.bel) if cell.bel else None,
               "route_ps": ctx.getNetinfoRouteDelay(net, user)}
        if cell.bel:
            shortest, longest, hops, start = pip_walk(ctx, net, ctx.getBelPinWire(cell.bel, user.port))
            row.update({"pip_min_ps": shortest, "pip_max_ps": longest, "pips": hops, "from_wire": start})
        entry["users"].append(row)
    return entry


# dump every net that touches an I/O or clock cell
def dump_boundary(ctx, path):
    cells = {}
    net_names = set()
    for name, cell in ctx.cells:
        if str(cell.type) not in BOUNDARY_TYPES:
            continue
        ports = {}
        for port_name, port in cell.ports:
            if port.net is not None:
                ports[str(port_name)] = port.net.name
                net_names.add(port.net.name)
        cells[name] = {"type": str(cell.type), "bel": str(cell.bel) if cell.bel else None, "ports": ports}
        for key, value in cell.attrs:
            if str(key) == "IO_TYPE":
                cells[name]["io_type"] = str(value)
    nets = {}
    for name in sorted(net_names):
        nets[name] = describe_net(ctx, ctx.nets[name])
    pathlib.Path(path).write_text(json.dumps({"cells": cells, "nets": nets}, indent=1, sort_keys=True))


# check that the seed was routed
def read_log(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    text = path.read_text(errors="replace")
    for line in ("Info: Routing complete.", "Info: Program finished normally."):
        if line not in text:
            raise Unreadable(f"{path} lacks '{line}'")
    return text


# read nextpnr's timing report
def read_report(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} is not JSON: {error}")
    if "fmax" not in report or "critical_paths" not in report:
        raise Unreadable(f"{path} has no fmax or critical_paths")
    return report


# load the routed design into nextpnr and dump its boundary nets
def run_probe(seed, nextpnr, device, package, speed):
    routed = seed / "routed.json"
    if not routed.is_file():
        raise Unreadable(f"{routed} is missing")
    if shutil.which(nextpnr) is None:
        raise Unreadable(f"{nextpnr} is not on PATH")
    with tempfile.TemporaryDirectory() as scratch:
        out = pathlib.Path(scratch) / "boundary.json"
        command = [nextpnr, f"--{device}", "--package", package, "--speed", str(speed),
                   "--json", str(routed), "--threads", "1", "--run", str(pathlib.Path(__file__).resolve())]
        print(f"io_timing: loading {routed} into {nextpnr}", flush=True)
        result = subprocess.run(command, capture_output=True, text=True,
                                env=dict(os.environ, IO_TIMING_OUT=str(out)))
        if result.returncode != 0 or not out.is_file():
            tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
            raise Unreadable(f"{nextpnr} failed on {routed}:\n{tail}")
        return json.loads(out.read_text())


# look up one critical path of the report
def find_path(report, start, end):
    for path in report["critical_paths"]:
        if path.get("from") == start and path.get("to") == end:
            return path["path"]
    raise Unreadable(f"report.json has no critical path {start} -> {end}")


def net_of(boundary, cell, port):
    try:
        return boundary["cells"][cell]["ports"][port]
    except KeyError:
        raise Unreadable(f"routed design has no {cell}.{port}")


def user_delays(boundary, net, key="route_ps"):
    entry = boundary["nets"].get(net)
    if entry is None:
        raise Unreadable(f"routed design has no net {net}")
    values = [user[key] for user in entry["users"]]
    if not values:
        raise Unreadable(f"net {net} has no user to time")
    return [value / 1000.0 for value in values]


def tile(bel):
    return "/".join(bel.split("/")[:2]) if bel else None


def collect(report, boundary):
    rows = []

    def add(name, value, source):
        rows.append((name, value, source))

    # report the clocks
    fmax = report["fmax"]
    for clock, label in ((SPI_CLOCK, "spi_sck"), (MGMT_CLOCK, "mgmt_clk")):
        if clock not in fmax:
            raise Unreadable(f"report.json has no fmax for {clock}")
        add(f"{label} fmax (MHz)", f"{fmax[clock]['achieved']:.2f}", "report.json")

    # time the SPI output from the falling spi_sck
    path = find_path(report, f"negedge {SPI_CLOCK}", "<async>")
    launch = [step for step in path if step["type"] == "clk-to-q"]
    routes = [step for step in path if step["type"] == "routing"]
    if not launch or not routes or routes[-1]["to"]["cell"] != "spi_miso$tr_io":
        raise Unreadable("the falling spi_sck path does not end at spi_miso")
    add("spi_miso flop clock-to-q (ns)", f"{launch[0]['delay']:.2f}", "report.json, negedge spi_sck -> <async>")
    add("spi_miso flop to pad route (ns)", f"{sum(step['delay'] for step in routes):.2f}",
        "report.json, negedge spi_sck -> <async>")

    # bound the SPI inputs at the rising spi_sck
    path = find_path(report, "<async>", f"posedge {SPI_CLOCK}")
    source = path[0]["from"]["cell"].replace("$tr_io", "")
    add("worst pad to rising spi_sck flop (ns)", f"{sum(step['delay'] for step in path):.2f}",
        f"report.json, from {source}, bounds spi_mosi")
    mosi = user_delays(boundary, net_of(boundary, "spi_mosi$tr_io", "O"), key="pip_min_ps")
    add("spi_mosi pad route, fast corner, shortest (ns)", f"{min(mosi):.2f}", "routed.json")

    # follow spi_sck into the global network
    sck_net = net_of(boundary, "spi_sck$tr_io", "O")
    buffers = [user for user in boundary["nets"][sck_net]["users"] if user["type"] == "DCCA"]
    if not buffers:
        raise Unreadable("spi_sck does not enter the global network through a DCCA")
    add("spi_sck pad to global buffer route (ns)", f"{buffers[0]['route_ps'] / 1000:.2f}",
        f"routed.json, {buffers[0]['bel']}")

    # time the flash pins
    flash_clock = [name for name, cell in boundary["cells"].items() if cell["type"] == "USRMCLK"]
    if len(flash_clock) != 1:
        raise Unreadable("routed design has no single USRMCLK")
    clock_net = boundary["cells"][flash_clock[0]]["ports"].get("PADDO")
    if clock_net is None:
        raise Unreadable("USRMCLK has no clock input net")
    for port, net in (("flash clock to USRMCLK", clock_net),
                      ("flash_mosi", net_of(boundary, "flash_mosi$tr_io", "I")),
                      ("flash_cs_n", net_of(boundary, "flash_cs_n$tr_io", "I")),
                      ("flash_miso", net_of(boundary, "flash_miso$tr_io", "O"))):
        slow = max(user_delays(boundary, net))
        fast = min(user_delays(boundary, net, key="pip_min_ps"))
        add(f"{port} route, slow / fast (ns)", f"{slow:.2f} / {fast:.2f}", "routed.json")

    # spread the credit line over the corners
    credit = boundary["nets"].get(net_of(boundary, "credit$tr_io", "O"))
    if credit is None or not credit["users"]:
        raise Unreadable("credit drives nothing")
    slow = max(user["pip_max_ps"] for user in credit["users"]) / 1000.0
    fast = min(user["pip_min_ps"] for user in credit["users"]) / 1000.0
    add("credit route, slow / fast (ns)", f"{slow:.2f} / {fast:.2f}", "routed.json")
    add("credit route, corner spread (ns)", f"{slow - fast:.2f}", "routed.json")

    # find each DDR cell at its own pin
    for label, ports in (("ingress", INGRESS_PORTS), ("egress", EGRESS_PORTS)):
        placed = 0
        for port in ports:
            pad = boundary["cells"].get(f"{port}$tr_io")
            logic = boundary["cells"].get(f"{port}$tr_io$IOL")
            if pad and logic and tile(pad["bel"]) == tile(logic["bel"]):
                placed += 1
        add(f"{label} lanes with the DDR cell at the pin", f"{placed} of {len(ports)}", "routed.json")
        if placed != len(ports):
            raise Unreadable(f"{len(ports) - placed} {label} lanes have no DDR cell at their pin")

    # find the frame lane's standard and edge clock
    standards = {}
    for port in EGRESS_PORTS:
        standard = boundary["cells"][f"{port}$tr_io"].get("io_type")
        if standard is None:
            raise Unreadable(f"{port} has no I/O standard in the routed design")
        standards[port] = standard
    data_standards = sorted({standards[port] for port in EGRESS_PORTS if port.startswith("tx_data")})
    add("tx_frame / tx_data output standard", f"{standards['tx_frame']} / {', '.join(data_standards)}",
        "routed.json")
    edge = {}
    for port in EGRESS_PORTS:
        net = boundary["cells"][f"{port}$tr_io$IOL"]["ports"].get("ECLK")
        match = re.fullmatch(r"(tx_eclk90|tx_eclk)\$eclk(\d+)_\d", net or "")
        if match is None:
            raise Unreadable(f"{port} DDR cell is not on a tx_eclk or tx_eclk90 edge clock ({net})")
        edge[port] = (match.group(1), match.group(2))
    if edge["tx_frame"][0] != "tx_eclk":
        raise Unreadable(f"tx_frame DDR cell runs on {edge['tx_frame'][0]}, not on tx_eclk")
    sharing = sum(edge[port] == edge["tx_frame"] for port in EGRESS_PORTS if port.startswith("tx_data"))
    add("tx_frame / tx_clk_out edge clock bank", f"{edge['tx_frame'][1]} / {edge['tx_clk_out'][1]}",
        f"routed.json, its edge clock shared by {sharing} data lanes")

    # count the edge clock pips, in nextpnr's own pip delays
    rx_clock = [user for user in boundary["nets"][net_of(boundary, "rx_clk_in$tr_io", "O")]["users"]
                if user["type"] == "ECLKSYNCB"]
    if not rx_clock:
        raise Unreadable("rx_clk_in does not reach an ECLKSYNCB")
    add("rx_clk_in pad to ECLKSYNCB route (ns)", f"{rx_clock[0]['route_ps'] / 1000:.2f}",
        f"routed.json, {rx_clock[0]['bel']}")
    for cell, label in (("tx_eclk_sync", "tx_eclk"), ("tx_eclk90_sync", "tx_eclk90")):
        net = net_of(boundary, cell, "ECLKO")
        buffers = [user for user in boundary["nets"][net]["users"] if user["type"] == "TRELLIS_ECLKBUF"]
        if not buffers:
            raise Unreadable(f"{label} drives no edge clock buffer")
        for user in sorted(buffers, key=lambda user: user["cell"]):
            bank = re.search(r"eclk(\d+)_\d", user["cell"])
            where = f"bank {bank.group(1)}" if bank else user["cell"]
            add(f"{label} to {where} edge clock, pips", f"{user['pips']} ({user['pip_max_ps'] / 1000:.2f} ns)",
                "routed.json, nextpnr pip model")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seed", type=pathlib.Path, help="folder with pnr.log, report.json and routed.json")
    parser.add_argument("--boundary", type=pathlib.Path,
                        help="use this dump of the routed boundary nets instead of running nextpnr")
    parser.add_argument("--nextpnr", default="nextpnr-ecp5")
    parser.add_argument("--device", default="85k")
    parser.add_argument("--package", default="CABGA381")
    parser.add_argument("--speed", default=8, type=int)
    args = parser.parse_args()

    print(f"io_timing: seed folder {args.seed}", flush=True)
    try:
        read_log(args.seed / "pnr.log")
        report = read_report(args.seed / "report.json")
        if args.boundary:
            boundary = json.loads(args.boundary.read_text())
        else:
            boundary = run_probe(args.seed, args.nextpnr, args.device, args.package, args.speed)
        rows = collect(report, boundary)
    except (Unreadable, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"io_timing: FAIL: {error}")
        return 1

    width = max(len(name) for name, _, _ in rows)
    print(f"{'figure':{width}}  {'value':>14}  source")
    for name, value, source in rows:
        print(f"{name:{width}}  {value:>14}  {source}")
    print(f"io_timing: {len(rows)} figures from {args.seed}")
    return 0


if __name__ == "__main__":
    if "ctx" in globals():
        # nextpnr runs this file with its design loaded as ctx
        dump_boundary(ctx, os.environ["IO_TIMING_OUT"])  # noqa: F821
    else:
        sys.exit(main())
