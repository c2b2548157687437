#!/usr/bin/env python3
"""Clock-domain crossing check."""

import argparse
import json
import pathlib
import re
import subprocess
import sys

CLOCK_MHZ = {
    "osc_clk": 100.0,
    "rx_clk": 125.0,
    "dec_clk": 87.5,
    "mgmt_clk": 50.0,
    "tx_clk": 125.0,
    "spi_sck": 25.0,
}

# domains of the data ports of lzd_core
CORE_PORTS = {
    "board_reset_n": "async",
    "core_pll_lock": "async",
    "tx_pll_lock": "async",
    "credit_in": "async",
    "spi_cs_n": "async",
    "rx_nibble": "rx_clk",
    "rx_delay_loadn": "rx_clk",
    "rx_delay_move": "rx_clk",
    "rx_delay_dir": "rx_clk",
    "tx_beat": "tx_clk",
    "tx_frame": "tx_clk",
    "spi_mosi": "spi_sck",
    "spi_miso": "spi_sck",
    "flash_sck": "mgmt_clk",
    "flash_cs_n": "mgmt_clk",
    "flash_mosi": "mgmt_clk",
    "flash_miso": "mgmt_clk",
    "led": "mgmt_clk",
}

# domains of the ports of hornbeam_top; pad is a signal that only an I/O
# primitive handles
TOP_PORTS = {
    "board_reset_n": "async",
    "credit": "async",
    "spi_cs_n": "async",
    "rx_clk_in": "pad",
    "rx_data": "pad",
    "rx_frame": "pad",
    "tx_clk_out": "pad",
    "tx_data": "pad",
    "tx_frame": "pad",
    "spi_mosi": "spi_sck",
    "spi_miso": "spi_sck",
    "flash_cs_n": "mgmt_clk",
    "flash_mosi": "mgmt_clk",
    "flash_miso": "mgmt_clk",
    "flash_wp_n": "mgmt_clk",
    "flash_hold_n": "mgmt_clk",
    "led": "mgmt_clk",
}
PORT_TABLES = {"lzd_core": CORE_PORTS, "hornbeam_top": TOP_PORTS}

# ECP5 primitives: outputs that start a clock named after their net, edge
# clock outputs, outputs and inputs timed by one of the primitive's clocks,
# and outputs of another kind. Other inputs are not checked.
PRIMITIVES = {
    "EHXPLLL": {"clocks": ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"), "other": {"LOCK": "async"}},
    "CLKDIVF": {"clocks": ("CDIVX",)},
    "ECLKSYNCB": {"edge": ("ECLKO",)},
    "ECLKBRIDGECS": {"edge": ("ECSOUT",)},
    "DELAYF": {"other": {"Z": "pad", "CFLAG": "async"}},
    "IDDRX2F": {"outputs": {"Q0": "SCLK", "Q1": "SCLK", "Q2": "SCLK", "Q3": "SCLK"}},
    "ODDRX2F": {"inputs": {"D0": "SCLK", "D1": "SCLK", "D2": "SCLK", "D3": "SCLK"}, "other": {"Q": "pad"}},
    "USRMCLK": {},
}

# Every synchronizer that carries more than one bit from one source domain
# must match a row here: instance path, source domain (None for any),
# method and the reason that makes a skewed sample harmless.
MULTI_BIT = [
    (r"(^|\.)(read|write)_pointer_sync$", None, "Gray-coded pointer",
     "FIFO pointer, Gray-coded in a register of the source domain"),
    (r"(^|\.)transmitter\.read_sync$", "dec_clk", "Gray-coded count",
     "words read per stream FIFO, Gray-coded in a register; the count "
     "restarts only while link_flush is high, when the egress ignores it"),
    (r"(^|\.)transmitter\.marker_sync$", "dec_clk", "Gray-coded count",
     "trailer and end-of-epoch words written per engine, Gray-coded in a "
     "register"),
    (r"(^|\.)registers\.egress_error_sync$", "tx_clk", "Gray-coded count",
     "parity errors per output FIFO and poisoned units, each Gray-coded in "
     "a register of the egress that only the board reset clears"),
    (r"(^|\.)transmitter\.link_sync$", "osc_clk", "static by protocol",
     "the epoch changes only while link_flush is high, and the egress takes "
     "it only from two equal samples"),
    (r"(^|\.)rx_epoch_sync$", "osc_clk", "static by protocol",
     "the epoch changes only while link_flush holds the receiver in reset"),
    (r"(^|\.)dec_control_sync$", "osc_clk", "static by protocol",
     "the engines read the epoch at abort, and it changes five osc_clk "
     "cycles after abort rises"),
    (r"(^|\.)dec_control_sync$", "mgmt_clk", "independent levels",
     "stream soft reset and parity inject, each bit acting alone"),
    (r"(^|\.)flush_cause_sync$", None, "independent levels",
     "decode and egress reset levels, each acting alone"),
    (r"(^|\.)supervisor\.input_sync$", None, "independent levels",
     "acknowledges, reset levels and toggles, each acting alone"),
    (r"(^|\.)registers\.level_sync$", None, "independent levels",
     "lock, link and clock-present status bits, each acting alone"),
    (r"(^|\.)registers\.toggle_sync$", "rx_clk", "independent levels",
     "framing-error and stale-frame toggles and the ingress reset, each "
     "acting alone"),
    (r"(^|\.)registers\.spi\.sync_stage$", "mgmt_clk", "independent levels",
     "answer toggle, alive and link status, each acting alone"),
]

# Registers that sample another domain without a synchronizer, because a
# handshake keeps their source still while they load: module, register
# pattern, source patterns ({instance} is the register's own instance,
# {parent} the one above it, {grandparent} the one above that and {index}
# the last generate index in the instance path), method and reason.
STABLE = [
    ("lzd_dcfifo", r"memory_data", ("{instance}.memory",), "dual-clock RAM read",
     "a word is read only after the Gray-coded write pointer, two flops and "
     "a register later, shows it written"),
    ("lzd_snapshot", r"dest_data", ("{instance}.holding",), "toggle handshake",
     "holding is loaded before acknowledge toggles and copied only after the "
     "toggle has passed two dest_clk flops"),
    ("lzd_regs", r"scratch|control|led_register|egress_mode|answer_data|inject_.*|errors_.*",
     ("{instance}.spi.request_write", "{instance}.spi.request_address", "{instance}.spi.request_data"),
     "toggle handshake",
     "the SPI port changes a request only after the previous one was "
     "answered, and the register file reads it two mgmt_clk flops after its "
     "toggle"),
    ("lzd_core", r"flip_fifo|flip_bit", (r"{instance}\.registers\.inject_flip_(fifo|bit)",),
     "toggle handshake",
     "the register file writes the flip fields with the flip toggle, one SPI "
     "write apart, and the core samples them when the toggle has passed two "
     "dec_clk flops"),
    ("lzd_regs_flash", r".*",
     ("{parent}.spi.request_write", "{parent}.spi.request_address", "{parent}.spi.request_data"),
     "toggle handshake",
     "image control takes a request only with the register file's write "
     "strobe, two mgmt_clk flops after the toggle, and the register file "
     "reads its answer at the same point"),
    ("lzd_regs_eye", r"freeze",
     ("{parent}.spi.request_write", "{parent}.spi.request_address", "{parent}.spi.request_data"),
     "toggle handshake",
     "the eye report takes a request only with the register file's write "
     "strobe, two mgmt_clk flops after the toggle"),
    ("lzd_regs_spi", r"shift_out", ("{parent}.answer_data",), "toggle handshake",
     "answer_data is written with the answer toggle and is loaded into the "
     "shift register after the toggle has passed two spi_sck flops"),
    ("lzd_regs_dict", r".*",
     ("{grandparent}.spi.request_write", "{grandparent}.spi.request_address",
      "{grandparent}.spi.request_data"),
     "toggle handshake",
     "the dictionary registers take a request only with the register file's "
     "write strobe, two mgmt_clk flops after the toggle"),
    ("lzd_regs_dict", r"crc", (r"(.+\.)?g_stream\[{index}\]\.engine\.dict\.commit_crc",),
     "toggle handshake",
     "the engine writes commit_crc a cycle before it toggles the commit "
     "acknowledge, and the register takes it two mgmt_clk flops after the "
     "toggle"),
    ("lzd_dict", r"low_data|high_data", ("{instance}.low_memory", "{instance}.high_memory"),
     "dual-clock RAM read",
     "the engine reads the shadow only while no load is open, after the open "
     "was refused data writes until its acknowledge, and a commit follows "
     "the last data write"),
    ("lzd_dict", r"length|identifier",
     (r"(.+\.)?registers\.g_dict\[{index}\]\.dict\.(open|commit)_payload",),
     "toggle handshake",
     "the payload is written with its request toggle and held until the "
     "acknowledge, and the engine loads it after the toggle has passed two "
     "dec_clk flops"),
]

# asynchronous clears from another domain that need no reset synchronizer
RESET_ALLOW = [
    ("spi_sck", r"^spi_cs_n$", "asynchronous clear",
     "chip select clears the SPI shift register between transfers, and the "
     "SPI master leaves half an SCK period before the first edge"),
    ("rx_clk", r"^rx_edge_start\.reset$", "stopped-clock release",
     "the edge clock start sequence releases this reset while ECLKSYNCB "
     "holds the ingress edge clock stopped"),
]

FLOP_PORTS = {
    "$dff": ("D",), "$dffe": ("D", "EN"),
    "$adff": ("D",), "$adffe": ("D", "EN"),
    "$aldff": ("D",), "$aldffe": ("D", "EN"),
    "$sdff": ("D", "SRST"), "$sdffe": ("D", "EN", "SRST"),
    "$sdffce": ("D", "EN", "SRST"),
    "$dffsr": ("D",), "$dffsre": ("D", "EN"),
}
ASYNC_PORTS = ("ARST", "ALOAD", "AD", "SET", "CLR")
PER_BIT_PORTS = ("D", "AD", "SET", "CLR")
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
CARRY = {"$add", "$sub", "$neg"}
CLOCK_BUFFERS = {"$pos", "$buf", "$_BUF_"}
CLOCK_INVERTERS = {"$not", "$_NOT_", "$logic_not"}
START_MARK = ".. crossing table start"
END_MARK = ".. crossing table end"


class CheckError(Exception):
    pass


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def period(domain):
    mhz = CLOCK_MHZ.get(domain)
    return 1000.0 / mhz if mhz else None


def pair_bound(source, destination):
    periods = [p for p in (period(source), period(destination)) if p]
    return min(periods) if periods else None


class Netlist:
    def __init__(self, data, top, port_domains):
        modules = data.get("modules", {})
        if top not in modules:
            raise CheckError(f"module {top} is not in the netlist")
        module = modules[top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.readers = {}
        self.names = {}
        self.flops = {}
        self.memories = {}
        self.memo = {}
        self.interned = {}
        self.instance_modules = None

        # collect public names of every bit
        for name, net in module["netnames"].items():
            if net.get("hide_name", 0):
                continue
            bits = net["bits"]
            offset = net.get("offset", 0)
            for position, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                index = offset + (len(bits) - 1 - position if net.get("upto") else position)
                self.names.setdefault(bit, []).append(
                    (name, index, len(bits) > 1, net.get("attributes", {})))

        # index drivers and readers
        for name, port in self.ports.items():
            for position, bit in enumerate(port["bits"]):
                if isinstance(bit, str):
                    continue
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, position)
                else:
                    self.readers.setdefault(bit, []).append(("port", name, position))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    raise CheckError(f"cell {name} ({cell['type']}) has no direction for port {port}")
                for position, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = ("cell", name, port, position)
                    else:
                        self.readers.setdefault(bit, []).append(("cell", name, port, position))

        # find the clocks
        self.clock_ports = set()
        self.clock_nets = {}
        clocked = []
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in FLOP_PORTS or kind in ("$memwr", "$memwr_v2"):
                clocked.append((name, cell))
            elif kind in ("$memrd", "$memrd_v2"):
                if number(cell["parameters"].get("CLK_ENABLE", "0")):
                    raise CheckError(f"memory read port {name} is clocked; run the check without memory passes")
            elif kind.startswith("$") and ("latch" in kind.lower() or kind in ("$sr", "$_SR_NN_")):
                raise CheckError(f"latch {name} ({kind}) in the design")
            elif kind.startswith("$_") and ("DFF" in kind or "ALDFF" in kind):
                raise CheckError(f"gate-level flip-flop {name} ({kind}) is not supported")
            elif kind in ("$mem", "$mem_v2"):
                raise CheckError(f"collected memory {name} is not supported; run the check without memory passes")
        clock_of = {}
        for name, cell in clocked:
            clock_of[name] = self.trace_clock(name, cell)
        self.port_domains = {}
        for name, port in self.ports.items():
            if name in self.clock_ports:
                if port["direction"] != "input":
                    raise CheckError(f"clock {name} is an output")
                continue
            if name not in port_domains:
                raise CheckError(f"port {name} has no domain; give --port {name}=DOMAIN")
            self.port_domains[name] = port_domains[name]
        for name in self.clock_ports | set(self.clock_nets.values()):
            if name not in CLOCK_MHZ:
                raise CheckError(f"clock {name} has no frequency in CLOCK_MHZ")

        # describe every flip-flop bit and memory
        for name, cell in clocked:
            domain, edge = clock_of[name]
            if cell["type"] in FLOP_PORTS:
                width = number(cell["parameters"]["WIDTH"])
                for position in range(width):
                    bit = cell["connections"]["Q"][position]
                    if isinstance(bit, str):
                        continue
                    self.flops[bit] = {
                        "cell": name, "position": position, "domain": domain, "edge": edge,
                        "name": self.flop_name(name, position, width, bit),
                    }
            else:
                memory = cell["parameters"]["MEMID"].lstrip("\\")
                if not number(cell["parameters"].get("CLK_ENABLE", "1")):
                    raise CheckError(f"memory {memory} has an asynchronous write port")
                self.memories.setdefault(memory, {"domains": set(), "ports": []})
                self.memories[memory]["domains"].add(domain)
                self.memories[memory]["ports"].append(name)
        for memory, entry in self.memories.items():
            if len(entry["domains"]) > 1:
                raise CheckError(f"memory {memory} is written from {', '.join(sorted(entry['domains']))}")

    def trace_clock(self, name, cell):
        bits = cell["connections"].get("CLK", [])
        if len(bits) != 1 or isinstance(bits[0], str):
            raise CheckError(f"{name} has no clock")
        edge = "posedge" if number(cell["parameters"].get("CLK_POLARITY", "1")) else "negedge"
        return self.clock_of_bit(bits[0], edge, name)

    # Follow a clock back through buffers and inverters to a clock input or
    # to a clock output of a primitive.
    def clock_of_bit(self, bit, edge, owner):
        for _ in range(8):
            source = self.driver.get(bit)
            if source is None:
                raise CheckError(f"the clock of {owner} is undriven")
            if source[0] == "port":
                if len(self.ports[source[1]]["bits"]) != 1:
                    raise CheckError(f"clock {source[1]} of {owner} is a bus")
                self.clock_ports.add(source[1])
                return source[1], edge
            driver_cell = self.cells[source[1]]
            primitive = PRIMITIVES.get(driver_cell["type"])
            if primitive is not None:
                if source[2] not in primitive.get("clocks", ()):
                    raise CheckError(f"the clock of {owner} comes from {driver_cell['type']} port {source[2]}")
                name = self.label(bit)
                self.clock_nets[bit] = name
                return name, edge
            if driver_cell["type"] in CLOCK_BUFFERS | CLOCK_INVERTERS:
                if driver_cell["type"] in CLOCK_INVERTERS:
                    edge = "negedge" if edge == "posedge" else "posedge"
                inputs = driver_cell["connections"]["A"]
                bit = inputs[source[3]] if source[3] < len(inputs) else "x"
                if isinstance(bit, str):
                    raise CheckError(f"the clock of {owner} is a constant")
                continue
            raise CheckError(f"the clock of {owner} comes from {source[1]} ({driver_cell['type']}), "
                             f"not from a clock input")
        raise CheckError(f"the clock of {owner} passes too many buffers")

    def primitive_domain(self, name, port):
        cell = self.cells[name]
        primitive = PRIMITIVES[cell["type"]]
        if port in primitive.get("clocks", ()) or port in primitive.get("edge", ()):
            return f"{cell['type']} {port} as data"
        if port in primitive.get("other", {}):
            return primitive["other"][port]
        clock_port = primitive.get("outputs", {}).get(port) or primitive.get("inputs", {}).get(port)
        if clock_port is None:
            raise CheckError(f"no domain for port {port} of primitive {name} ({cell['type']})")
        return self.clock_of_bit(cell["connections"][clock_port][0], "posedge", name)[0]

    def resolve(self, bit):
        while not isinstance(bit, str):
            source = self.driver.get(bit)
            if source is None or source[0] != "cell" or self.cells[source[1]]["type"] not in CLOCK_BUFFERS:
                break
            inputs = self.cells[source[1]]["connections"]["A"]
            if source[3] >= len(inputs):
                break
            bit = inputs[source[3]]
        return bit

    def flop_name(self, cell_name, position, width, bit):
        base = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else cell_name
        for name, index, vector, _ in self.names.get(bit, []):
            if name == base:
                return f"{name}[{index}]" if vector else name
        return f"{base}[{position}]" if width > 1 else base

    def label(self, key):
        if isinstance(key, tuple):
            return key[1]
        if key in self.flops:
            return self.flops[key]["name"]
        source = self.driver.get(key)
        if source and source[0] == "port":
            width = len(self.ports[source[1]]["bits"])
            return f"{source[1]}[{source[2]}]" if width > 1 else source[1]
        names = self.names.get(key)
        if names:
            name, index, vector, _ = min(names, key=lambda entry: len(entry[0]))
            return f"{name}[{index}]" if vector else name
        return f"net {key}"

    def has_attribute(self, bit, attribute):
        return any(attributes.get(attribute) not in (None, "0", "false", "00000000000000000000000000000000")
                   for _, _, _, attributes in self.names.get(bit, []))

    def module_of_instance(self, instance):
        if self.instance_modules is None:
            self.instance_modules = {}
            for bit, flop in self.flops.items():
                self.instance_modules.setdefault(base_name(flop["name"]).rpartition(".")[0], self.module_of(bit))
        return self.instance_modules.get(instance)

    def module_of(self, bit):
        flop = self.flops[bit]
        source = self.cells[flop["cell"]].get("attributes", {}).get("src", "")
        return pathlib.Path(source.split("|")[0].split(":")[0]).stem

    # domain of a key that ends a cone, None for logic
    def leaf_domain(self, key):
        if isinstance(key, tuple):
            written = self.memories.get(key[1])
            return self.intern(written["domains"] if written else set())
        if key in self.flops:
            return self.intern({self.flops[key]["domain"]})
        source = self.driver.get(key)
        if source is None:
            return self.intern(set())
        if source[0] == "port":
            name = source[1]
            if name in self.clock_ports:
                return self.intern({f"{name} as data"})
            return self.intern({self.port_domains[name]})
        if self.cells[source[1]]["type"] in PRIMITIVES:
            return self.intern({self.primitive_domain(source[1], source[2])})
        return None

    def intern(self, values):
        frozen = frozenset(values)
        return self.interned.setdefault(frozen, frozen)

    def fanin(self, key):
        source = self.driver[key]
        name, position = source[1], source[3]
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]
        if not kind.startswith("$"):
            raise CheckError(f"cannot trace through cell {name} of type {kind}")
        if kind in FLOP_PORTS:
            raise CheckError(f"internal error: flop {name} reached as logic")

        def pick(input_port, index):
            bits = connections.get(input_port, [])
            if index < len(bits):
                return [bits[index]]
            signed = number(parameters.get(f"{input_port}_SIGNED", "0"))
            return [bits[-1]] if signed and bits else []

        if kind in ("$memrd", "$memrd_v2"):
            result = list(connections.get("ADDR", [])) + list(connections.get("EN", []))
            result.append(("memory", parameters["MEMID"].lstrip("\\")))
        elif kind in BITWISE:
            result = pick("A", position) + pick("B", position)
        elif kind == "$bwmux":
            result = pick("A", position) + pick("B", position) + pick("S", position)
        elif kind == "$mux":
            result = pick("A", position) + pick("B", position) + list(connections["S"])
        elif kind == "$pmux":
            width = number(parameters["WIDTH"])
            cases = len(connections["S"])
            result = pick("A", position) + list(connections["S"])
            result += [connections["B"][case * width + position] for case in range(cases)]
        elif kind in CARRY:
            result = []
            for input_port in ("A", "B"):
                bits = connections.get(input_port, [])
                result += bits[:position + 1]
                if position >= len(bits) and number(parameters.get(f"{input_port}_SIGNED", "0")):
                    result += bits
        else:
            result = []
            for input_port, bits in connections.items():
                if cell["port_directions"][input_port] == "input":
                    result += bits
        return [bit for bit in result if not isinstance(bit, str)]

    def domains(self, keys):
        total = set()
        for key in keys:
            if isinstance(key, str):
                continue
            total |= self.cone(key)
        return total

    def cone(self, start):
        memo = self.memo
        if start in memo:
            return memo[start]
        visiting = set()
        stack = [(start, False)]
        while stack:
            key, expanded = stack.pop()
            if key in memo:
                continue
            if expanded:
                total = set()
                for child in self.fanin(key):
                    total |= memo[child]
                memo[key] = self.intern(total)
                visiting.discard(key)
                continue
            leaf = self.leaf_domain(key)
            if leaf is not None:
                memo[key] = leaf
                continue
            if key in visiting:
                raise CheckError(f"combinational loop through {self.label(key)}")
            visiting.add(key)
            stack.append((key, True))
            for child in self.fanin(key):
                if child not in memo:
                    stack.append((child, False))
        return memo[start]

    def sources(self, keys, exclude):
        found = set()
        seen = set()
        stack = [key for key in keys if not isinstance(key, str)]
        while stack:
            key = stack.pop()
            if key in seen:
                continue
            seen.add(key)
            if not (self.cone(key) - {exclude}):
                continue
            if self.leaf_domain(key) is not None:
                found.add(key)
                continue
            stack.extend(self.fanin(key))
        return found

    def source_domain(self, key):
        return sorted(self.leaf_domain(key))[0]


def flop_inputs(cell, position, ports):
    keys = []
    for port in ports:
        bits = cell["connections"].get(port, [])
        if not bits:
            continue
        keys.append(bits[position] if port in PER_BIT_PORTS else bits[0])
    return keys


class Checker:
    def __init__(self, netlist):
        self.netlist = netlist
        self.failures = []
        self.rows = {}
        self.sync_groups = {}
        self.deferred = {}

    def fail(self, message):
        self.failures.append(message)

    # A row counts its destination bits, or one for a reset.
    def record(self, source_key, domain, counted, instance, method, reason):
        netlist = self.netlist
        key = (netlist.source_domain(source_key), domain, instance, method)
        row = self.rows.setdefault(key, {"signals": set(), "bits": set(), "reason": reason})
        row["signals"].add(base_name(netlist.label(source_key)))
        row["bits"].add(counted)

    def run(self):
        netlist = self.netlist
        for bit, flop in netlist.flops.items():
            cell = netlist.cells[flop["cell"]]
            domain = flop["domain"]
            data = flop_inputs(cell, flop["position"], FLOP_PORTS[cell["type"]])
            if netlist.domains(data) - {domain}:
                self.data_crossing(bit, flop, cell, data)
            clears = flop_inputs(cell, flop["position"], ASYNC_PORTS)
            if netlist.domains(clears) - {domain}:
                self.reset_crossing(bit, flop, cell, clears)

        # memory write ports
        for memory, entry in netlist.memories.items():
            domain = next(iter(entry["domains"]))
            for name in entry["ports"]:
                cell = netlist.cells[name]
                keys = [bit for port in ("ADDR", "DATA", "EN") for bit in cell["connections"].get(port, [])]
                sources = netlist.sources(keys, domain)
                if not sources:
                    continue
                match = self.stable(netlist.module_of_instance(memory.rpartition(".")[0]), memory, sources)
                if match:
                    for source in sources:
                        self.record(source, domain, memory, memory.rpartition(".")[0] or memory, *match)
                else:
                    self.fail(f"memory {memory} ({domain}) is written from {self.listing(sources)} "
                              f"without a synchronizer")

        # outputs
        for name, port in netlist.ports.items():
            if port["direction"] != "output":
                continue
            domain = netlist.port_domains[name]
            sources = netlist.sources(port["bits"], domain)
            if sources:
                self.fail(f"output {name} ({domain}) depends on {self.listing(sources)}")

        # primitive inputs timed by a clock of the primitive
        for name, cell in netlist.cells.items():
            primitive = PRIMITIVES.get(cell["type"])
            if primitive is None:
                continue
            for port in primitive.get("inputs", {}):
                domain = netlist.primitive_domain(name, port)
                sources = netlist.sources(cell["connections"].get(port, []), domain)
                if sources:
                    self.fail(f"{cell['type']} {name} input {port} ({domain}) depends on {self.listing(sources)}")

        self.check_groups()
        for (kind, destination, domain, hint), entry in sorted(self.deferred.items()):
            bits = f", {entry['bits']} bits" if entry["bits"] > 1 else ""
            if kind == "unsynchronized crossing":
                self.fail(f"unsynchronized crossing: {self.listing(entry['sources'])} -> "
                          f"{destination} ({domain}{bits}){hint}")
            else:
                self.fail(f"asynchronous reset of {destination} ({domain}{bits}) comes from "
                          f"{self.listing(entry['sources'])} without a reset synchronizer")

    def data_crossing(self, bit, flop, cell, data):
        netlist = self.netlist
        domain = flop["domain"]
        sources = netlist.sources(data, domain)
        data_input = cell["connections"]["D"][flop["position"]]
        direct = netlist.resolve(data_input)
        others = [key for key in data if key != data_input]
        if sources == {direct} and not (netlist.domains(others) - {domain}):
            self.synchronizer(bit, flop, direct)
            return

        # protocol-stable registers
        name = base_name(flop["name"])
        match = self.stable(netlist.module_of(bit), name, sources)
        if match:
            for source in sources:
                self.record(source, domain, bit, name.rpartition(".")[0] or name, *match)
            return

        hint = ", through logic ahead of a synchronizer" if netlist.has_attribute(bit, "async_reg") else ""
        self.defer("unsynchronized crossing", name, domain, hint, sources)

    def stable(self, module, name, sources):
        netlist = self.netlist
        instance, _, register = name.rpartition(".")
        parent = instance.rpartition(".")[0]
        grandparent = parent.rpartition(".")[0]
        indices = re.findall(r"\[(\d+)\]", instance)
        places = {"instance": re.escape(instance), "parent": re.escape(parent),
                  "grandparent": re.escape(grandparent), "index": indices[-1] if indices else "none"}
        for stable_module, pattern, allowed, method, reason in STABLE:
            if module != stable_module or not re.fullmatch(pattern, register):
                continue
            allowed_patterns = [template.format(**places).lstrip(".") for template in allowed]
            if all(any(re.fullmatch(allowed_pattern, base_name(netlist.label(source)))
                       for allowed_pattern in allowed_patterns)
                   for source in sources):
                return method, reason
        return None

    # Failures are collected per destination register, so that a bus gives
    # one line rather than one a bit.
    def defer(self, kind, destination, domain, hint, sources):
        entry = self.deferred.setdefault((kind, destination, domain, hint), {"bits": 0, "sources": set()})
        entry["bits"] += 1
        entry["sources"] |= sources

    def listing(self, sources):
        netlist = self.netlist
        names = sorted({f"{base_name(netlist.label(source))} ({netlist.source_domain(source)})"
                        for source in sources})
        if len(names) > 3:
            names = names[:3] + [f"{len(names) - 3} more"]
        return ", ".join(names)

    def synchronizer(self, bit, flop, source):
        netlist = self.netlist
        domain = flop["domain"]
        if not netlist.has_attribute(bit, "async_reg"):
            self.defer("unsynchronized crossing", base_name(flop["name"]), domain,
                       ", a flop without async_reg", {source})
            return
        readers = netlist.readers.get(bit, [])
        second = [reader for reader in readers if reader[0] == "cell" and reader[2] == "D"
                  and netlist.cells[reader[1]]["type"] in FLOP_PORTS
                  and netlist.cells[reader[1]]["connections"]["Q"][reader[3]] in netlist.flops
                  and netlist.flops[netlist.cells[reader[1]]["connections"]["Q"][reader[3]]]["domain"] == domain]
        if not readers or len(second) != len(readers):
            self.fail(f"synchronizer stage {flop['name']} ({domain}) drives logic other than a second "
                      f"flop of its domain")
            return
        # name a synchronizer after its lzd_sync instance, or else its register
        instance = re.sub(r"\.stage$", "", base_name(flop["name"]))
        group = self.sync_groups.setdefault((instance, netlist.source_domain(source), domain), [])
        group.append((source, bit))

    def check_groups(self):
        netlist = self.netlist
        for (instance, source_domain, domain), stages in sorted(self.sync_groups.items()):
            method = "two-flop synchronizer"
            reason = "single bit"
            if len(stages) > 1:
                match = None
                for pattern, allowed_domain, entry_method, entry_reason in MULTI_BIT:
                    if re.search(pattern, instance) and allowed_domain in (None, source_domain):
                        match = (entry_method, entry_reason)
                        break
                if match is None:
                    self.fail(f"multi-bit synchronizer {instance} carries {len(stages)} bits from "
                              f"{source_domain} to {domain} and is not in the allow table")
                    continue
                method, reason = match
            for source, stage in stages:
                self.record(source, domain, stage, instance, method, reason)

    def reset_crossing(self, bit, flop, cell, clears):
        netlist = self.netlist
        domain = flop["domain"]
        sources = netlist.sources(clears, domain)
        instance = base_name(flop["name"]).rpartition(".")[0] or base_name(flop["name"])
        if self.reset_stage(bit, flop, cell):
            for source in sources:
                self.record(source, domain, instance, instance, "reset synchronizer",
                            "asserted asynchronously, released through two flops")
            return
        for allowed_domain, pattern, method, reason in RESET_ALLOW:
            if allowed_domain == domain and all(re.search(pattern, netlist.label(source)) for source in sources):
                for source in sources:
                    self.record(source, domain, domain, instance, method, reason)
                return
        self.defer("asynchronous reset", base_name(flop["name"]), domain, "", sources)

    # A reset synchronizer is a chain of flops that share one asynchronous
    # clear: the first loads a constant, every later one the Q before it, and
    # only the last drives anything else.
    def reset_stage(self, bit, flop, cell):
        netlist = self.netlist
        clear = self.clear_of(cell)
        if clear is None:
            return False
        data = [netlist.resolve(key) for key in flop_inputs(cell, flop["position"], FLOP_PORTS[cell["type"]])]
        if all(isinstance(key, str) for key in data):
            return self.feeds_next_stage(bit, flop, clear)
        if len(data) != 1 or data[0] not in netlist.flops:
            return False
        previous = netlist.flops[data[0]]
        previous_cell = netlist.cells[previous["cell"]]
        previous_data = flop_inputs(previous_cell, previous["position"], FLOP_PORTS[previous_cell["type"]])
        return (previous["domain"] == flop["domain"] and self.clear_of(previous_cell) == clear
                and all(isinstance(key, str) for key in previous_data)
                and self.feeds_next_stage(data[0], previous, clear))

    def clear_of(self, cell):
        for port in ("ARST", "ALOAD"):
            bits = cell["connections"].get(port)
            if bits:
                return bits[0]
        return None

    def feeds_next_stage(self, bit, flop, clear):
        netlist = self.netlist
        readers = netlist.readers.get(bit, [])
        for reader in readers:
            if reader[0] != "cell" or reader[2] != "D":
                return False
            cell = netlist.cells[reader[1]]
            if cell["type"] not in FLOP_PORTS or self.clear_of(cell) != clear:
                return False
            if netlist.flops[cell["connections"]["Q"][reader[3]]]["domain"] != flop["domain"]:
                return False
        return bool(readers)

    def table(self):
        rows = []
        for (source, destination, instance, method), row in sorted(self.rows.items()):
            bound = pair_bound(source, destination)
            rows.append({
                "source": source, "destination": destination, "instance": instance,
                "signals": sorted(row["signals"]), "bits": len(row["bits"]), "method": method,
                "reason": row["reason"], "bound_ns": round(bound, 2) if bound else None,
            })
        return rows


def default_sources(root, top):
    package = root / "rtl/common/lzd_pkg.sv"
    files = sorted(path for path in root.glob("rtl/*/*.sv") if path != package)
    if top == "hornbeam_top":
        return [root / "flow/ioring/ecp5_blackbox.sv", package] + files
    return [package] + [path for path in files if path.name != "hornbeam_top.sv"]


def synthesize(sources, top, output):
    netlist = output / "netlist.json"
    log = output / "yosys.log"
    files = " ".join(str(path) for path in sources)
    script = f"read_slang {files} --top {top}; proc; flatten; opt_clean; write_json {netlist}"
    print(f"cdc: elaborating {top} from {len(sources)} files")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not netlist.is_file():
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        print("\n".join(lines[-20:]))
        raise CheckError(f"yosys failed with exit code {result.returncode}, see {log}")
    return netlist


def rst_table(headers, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def doc_rows(rows):
    merged = {}
    for row in rows:
        instance = re.sub(r"\[\d+\]", "[n]", row["instance"])
        signals = sorted({re.sub(r"\[\d+\]", "[n]", name) for name in row["signals"]})
        key = (row["source"], row["destination"], instance, ", ".join(signals), row["method"])
        entry = merged.setdefault(key, {"count": 0, "bits": set(), "bound": row["bound_ns"]})
        entry["count"] += 1
        entry["bits"].add(row["bits"])
    lines = []
    for (source, destination, instance, signals, method), entry in sorted(merged.items()):
        bits = "/".join(str(value) for value in sorted(entry["bits"]))
        copies = f"{entry['count']} x " if entry["count"] > 1 else ""
        bound = f"{entry['bound']:.2f}" if entry["bound"] else "--"
        lines.append((source, destination, f"``{instance}``", signals, f"{copies}{bits}", method, bound))
    return lines


def doc_table(rows, top):
    headers = ("From", "To", "Instance", "Signals", "Bits", "Method", "Bound (ns)")
    body = rst_table(headers, doc_rows(rows))
    return [f".. table:: Clock crossings of {top}", ""] + ["   " + line if line else "" for line in body]


def split_doc(text, path):
    lines = text.splitlines()
    if START_MARK not in lines or END_MARK not in lines:
        raise CheckError(f"{path} has no '{START_MARK}' and '{END_MARK}' lines")
    start = lines.index(START_MARK)
    end = lines.index(END_MARK)
    if end < start:
        raise CheckError(f"{path} has its table markers in the wrong order")
    return lines[:start + 1], lines[start + 1:end], lines[end:]


def main():
    parser = argparse.ArgumentParser(description="Structural clock-domain crossing check")
    parser.add_argument("sources", nargs="*", type=pathlib.Path,
                        help="SystemVerilog files, package first (default: the sources of the top)")
    parser.add_argument("--top", default="hornbeam_top")
    parser.add_argument("--output", type=pathlib.Path, default=pathlib.Path("build/cdc"))
    parser.add_argument("--netlist", type=pathlib.Path, help="use this Yosys JSON instead of elaborating")
    parser.add_argument("--port", action="append", default=[], metavar="NAME=DOMAIN",
                        help="domain of a data port, or async")
    parser.add_argument("--doc", type=pathlib.Path, help="fail unless this document has the current table")
    parser.add_argument("--update-doc", type=pathlib.Path, help="write the current table into this document")
    args = parser.parse_args()

    try:
        port_domains = dict(PORT_TABLES.get(args.top, {}))
        for entry in args.port:
            name, _, domain = entry.partition("=")
            if not domain:
                raise CheckError(f"--port {entry} is not NAME=DOMAIN")
            port_domains[name] = domain

        args.output.mkdir(parents=True, exist_ok=True)
        netlist_path = args.netlist
        if netlist_path is None:
            root = pathlib.Path(__file__).resolve().parent.parent
            sources = args.sources or default_sources(root, args.top)
            netlist_path = synthesize(sources, args.top, args.output)
        try:
            data = json.loads(netlist_path.read_text())
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read {netlist_path}: {error}")

        netlist = Netlist(data, args.top, port_domains)
        clocks = sorted(netlist.clock_ports | set(netlist.clock_nets.values()))
        print(f"cdc: tracing {len(netlist.flops)} flip-flop bits and {len(netlist.memories)} memories "
              f"in {len(clocks)} clock domains ({', '.join(clocks)})")
        checker = Checker(netlist)
        checker.run()
    except CheckError as error:
        print(f"cdc: FAIL: {error}")
        return 1

    # report
    rows = checker.table()
    headers = ("From", "To", "Instance", "Bits", "Method", "Bound")
    body = [(row["source"], row["destination"], row["instance"], row["bits"], row["method"],
             f"{row['bound_ns']:.2f} ns" if row["bound_ns"] else "--") for row in rows]
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *body)]
    lines = []
    for row in [headers] + body:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += [f"FAIL: {message}" for message in checker.failures]
    print("\n".join(lines))
    (args.output / "crossings.txt").write_text("\n".join(lines) + "\n")
    pairs = sorted({(row["source"], row["destination"]) for row in rows
                    if row["source"] in CLOCK_MHZ and row["destination"] in CLOCK_MHZ})
    report = {
        "top": args.top, "clocks": {name: CLOCK_MHZ[name] for name in clocks},
        "crossings": rows, "pairs": [list(pair) for pair in pairs], "failures": checker.failures,
    }
    (args.output / "crossings.json").write_text(json.dumps(report, indent=1) + "\n")
    print(f"cdc: {len(rows)} crossing groups, {len(checker.failures)} failures, "
          f"written to {args.output / 'crossings.txt'}")

    # document table
    status = 1 if checker.failures else 0
    table = doc_table(rows, args.top)
    if args.update_doc:
        try:
            head, _, tail = split_doc(args.update_doc.read_text(), args.update_doc)
        except (OSError, CheckError) as error:
            print(f"cdc: FAIL: {error}")
            return 1
        args.update_doc.write_text("\n".join(head + [""] + table + [""] + tail) + "\n")
        print(f"cdc: table written into {args.update_doc}")
    if args.doc:
        try:
            _, current, _ = split_doc(args.doc.read_text(), args.doc)
        except (OSError, CheckError) as error:
            print(f"cdc: FAIL: {error}")
            return 1
        if [line for line in current if line.strip()] != [line for line in table if line.strip()]:
            print(f"cdc: FAIL: the table in {args.doc} does not match the design; "
                  f"rerun with --update-doc {args.doc}")
            status = 1
        else:
            print(f"cdc: table in {args.doc} matches the design")
    print("cdc: PASS" if status == 0 else "cdc: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
