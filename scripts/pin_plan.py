#!/usr/bin/env python3
# hornbeam-lzd pin plan

import argparse
import difflib
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DATABASE = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
LPF = ROOT / "constraints" / "hornbeam.lpf"
INTERFACE = ROOT / "doc" / "interface.rst"

LEFT_BANKS = {6, 7}
RIGHT_BANKS = {2, 3}
PARTNER = {"A": "B", "B": "A", "C": "D", "D": "C"}
VCCIO = {"LVDS": 2.5, "LVDS25E": 2.5, "LVCMOS33": 3.3, "LVCMOS25": 2.5}
DIFFERENTIAL = {"LVDS", "LVDS25E"}


class PlanError(Exception):
    pass


class Pad:
    def __init__(self, name, row, col, pio, bank, function):
        self.name = name
        self.row = row
        self.col = col
        self.pio = pio
        self.bank = bank
        self.function = function

    @property
    def side(self):
        if self.bank in LEFT_BANKS:
            return "left"
        if self.bank in RIGHT_BANKS:
            return "right"
        return "top" if self.bank in (0, 1) else "bottom"


class Package:
    def __init__(self, database):
        iodb_path = database / "ECP5" / DEVICE / "iodb.json"
        try:
            iodb = json.loads(iodb_path.read_text())
        except (OSError, ValueError) as error:
            raise PlanError(f"cannot read {iodb_path}: {error}")
        metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
        self.pads = {}
        self.by_site = {}
        for name, location in iodb["packages"][PACKAGE].items():
            key = (location["row"], location["col"], location["pio"])
            if key not in metadata:
                raise PlanError(f"pad {name} has no metadata in {iodb_path}")
            info = metadata[key]
            pad = Pad(name, key[0], key[1], key[2], info["bank"], info.get("function", ""))
            self.pads[name] = pad
            self.by_site[key] = pad

    def partner(self, pad):
        return self.by_site.get((pad.row, pad.col, PARTNER[pad.pio]))

    def with_function(self, function):
        found = [pad for pad in self.pads.values() if pad.function == function]
        if len(found) != 1:
            raise PlanError(f"expected one pad with function {function}, found {len(found)}")
        return found[0]

    def pairs(self, banks, true_sides):
        # true sides of complete pairs, in order along the side
        pads = [pad for pad in self.pads.values()
                if pad.bank in banks and pad.pio in true_sides and self.partner(pad)]
        return sorted(pads, key=lambda pad: (pad.row, pad.col, pad.pio))

    def plain(self, bank):
        # pads of a top bank with no special function, in column order
        pads = [pad for pad in self.pads.values() if pad.bank == bank and not pad.function]
        return sorted(pads, key=lambda pad: (pad.col, pad.pio))


# buffer settings that the tile database allows on each PIO of a side
class Tiles:
    def __init__(self, database):
        self.options = {}
        for tile in ("PICL0", "PICL1", "PICR0", "PICR1"):
            path = database / "ECP5" / "tiledata" / tile / "bits.db"
            try:
                text = path.read_text()
            except OSError as error:
                raise PlanError(f"cannot read {path}: {error}")
            name = None
            for line in text.splitlines():
                if line.startswith(".config_enum"):
                    name = line.split()[1]
                elif line.startswith("."):
                    name = None
                elif name and line.strip():
                    self.options.setdefault((tile[:4], name), set()).add(line.split()[0])

    def allows(self, side, pio, setting, value):
        tile = "PICL" if side == "left" else "PICR"
        return value in self.options.get((tile, f"PIO{pio}.{setting}"), set())


class Port:
    def __init__(self, name, pad, standard, direction, clock, group, termination=False):
        self.name = name
        self.pad = pad
        self.standard = standard
        self.direction = direction
        self.clock = clock
        self.group = group
        self.termination = termination


def choose(package):
    ports = []

    def add(*args, **kwargs):
        ports.append(Port(*args, **kwargs))

    # board clock and reset on the top banks
    osc = package.with_function("URC_GPLL1T_IN")
    add("osc_clk", osc, "LVCMOS33", "in", "100 MHz clock", "board")
    spi_sck = package.with_function("PCLKT1_0")
    after_sck = [pad for pad in package.plain(1) if pad.col > spi_sck.col]
    if len(after_sck) < 4:
        raise PlanError("bank 1 has too few plain pads after the SPI clock")
    add("board_reset_n", after_sck[3], "LVCMOS33", "in", "async", "board")

    # ingress: the nine pairs of bank 7 nearest the forwarded clock
    rx_clock = package.with_function("PCLKT7_0")
    add("rx_clk_in", rx_clock, "LVDS", "in", "250 MHz clock", "ingress", termination=True)
    lanes = [pad for pad in package.pairs({7}, "AC") if pad is not rx_clock]
    lanes = lanes[-9:]
    for index, pad in enumerate(lanes[:8]):
        add(f"rx_data[{index}]", pad, "LVDS", "in", "rx_clk_in, both edges", "ingress",
            termination=True)
    add("rx_frame", lanes[8], "LVDS", "in", "rx_clk_in, both edges", "ingress", termination=True)

    # egress: 17 A/B pairs, forwarded clock in the middle, lanes 0-7 above it in bank 2
    true_pairs = package.pairs(RIGHT_BANKS, "A")
    if len(true_pairs) != 17:
        raise PlanError(f"expected 17 A/B pairs on the right side, found {len(true_pairs)}")
    tx_clock = true_pairs[8]
    add("tx_clk_out", tx_clock, "LVDS", "out", "250 MHz clock, 90 degrees", "egress")
    for index, pad in enumerate(true_pairs[:8] + true_pairs[9:]):
        add(f"tx_data[{index}]", pad, "LVDS", "out", "tx_clk_out, both edges", "egress")

    # frame and credit on the C/D pairs next to the forwarded clock, one each side of the bank edge
    cd_pairs = package.pairs(RIGHT_BANKS, "C")
    frame = [pad for pad in cd_pairs if pad.row == tx_clock.row]
    credit = [pad for pad in cd_pairs if pad.bank == 3]
    if not frame or not credit:
        raise PlanError("no C/D pair for the egress frame or credit line")
    add("tx_frame", frame[0], "LVDS25E", "out", "tx_clk_out, both edges", "egress")
    add("credit", credit[0], "LVDS", "in", "async", "egress", termination=True)

    # register port, SCK on a PCLK input
    add("spi_sck", spi_sck, "LVCMOS33", "in", "25 MHz clock", "spi")
    add("spi_cs_n", after_sck[0], "LVCMOS33", "in", "async", "spi")
    add("spi_mosi", after_sck[1], "LVCMOS33", "in", "spi_sck rising", "spi")
    add("spi_miso", after_sck[2], "LVCMOS33", "out", "spi_sck falling", "spi")

    # configuration flash on bank 8, clock through USRMCLK
    add("flash_cs_n", package.with_function("SN/CSN"), "LVCMOS33", "out", "mgmt_clk", "flash")
    add("flash_mosi", package.with_function("D0/MOSI/IO0"), "LVCMOS33", "out", "mgmt_clk", "flash")
    add("flash_miso", package.with_function("D1/MISO/IO1"), "LVCMOS33", "in", "mgmt_clk", "flash")
    add("flash_wp_n", package.with_function("D2/IO2"), "LVCMOS33", "out", "static high", "flash")
    add("flash_hold_n", package.with_function("D3/IO3"), "LVCMOS33", "out", "static high", "flash")

    # LEDs on bank 0
    leds = package.plain(0)[:8]
    for index, pad in enumerate(leds):
        add(f"led[{index}]", pad, "LVCMOS33", "out", "mgmt_clk", "led")

    return ports


def check(package, tiles, ports):
    errors = []
    by_name = {port.name: port for port in ports}

    def expect(condition, message):
        if not condition:
            errors.append(message)

    # every pad once, complements included
    used = {}
    for port in ports:
        pads = [port.pad]
        if port.standard in DIFFERENTIAL:
            partner = package.partner(port.pad)
            expect(partner is not None, f"{port.name}: {port.pad.name} has no complementary pad")
            expect(port.pad.pio in "AC", f"{port.name}: {port.pad.name} is not a true pad")
            if partner:
                pads.append(partner)
        for pad in pads:
            expect(pad.name not in used, f"{port.name}: pad {pad.name} already used by {used.get(pad.name)}")
            used[pad.name] = port.name

    # banks and one VCCIO a bank
    vccio = {}
    for port in ports:
        volts = VCCIO[port.standard]
        expect(vccio.setdefault(port.pad.bank, volts) == volts,
               f"{port.name}: bank {port.pad.bank} mixes {vccio[port.pad.bank]} V and {volts} V")
    expect(6 not in vccio, "bank 6 must stay unused")
    rules = {"ingress": {7}, "egress": RIGHT_BANKS, "board": {0, 1}, "spi": {0, 1},
             "led": {0, 1}, "flash": {8}}
    for port in ports:
        expect(port.pad.bank in rules[port.group],
               f"{port.name}: bank {port.pad.bank} is outside {sorted(rules[port.group])}")
    expect(vccio.get(7) == 2.5 and vccio.get(2) == 2.5 and vccio.get(3) == 2.5,
           "banks 2, 3 and 7 must be 2.5 V")
    expect(vccio.get(0, 3.3) == 3.3 and vccio.get(1, 3.3) == 3.3 and vccio.get(8) == 3.3,
           "banks 0, 1 and 8 must be 3.3 V")

    # buffer capabilities from the tile database
    for port in ports:
        side = port.pad.side
        if port.standard == "LVDS" and port.direction == "out":
            expect(side in ("left", "right") and tiles.allows(side, port.pad.pio, "BASE_TYPE", "OUTPUT_LVDS"),
                   f"{port.name}: {port.pad.name} (PIO{port.pad.pio}) has no true LVDS driver")
        if port.standard == "LVDS25E":
            expect(tiles.allows(side, port.pad.pio, "BASE_TYPE", "OUTPUT_LVDS25E"),
                   f"{port.name}: {port.pad.name} cannot drive LVDS25E")
        if port.standard == "LVDS" and port.direction == "in":
            expect(tiles.allows(side, port.pad.pio, "BASE_TYPE", "INPUT_LVDS"),
                   f"{port.name}: {port.pad.name} has no LVDS receiver")
        if port.termination:
            expect(tiles.allows(side, port.pad.pio, "DIFFRESISTOR", "100"),
                   f"{port.name}: {port.pad.name} has no 100-ohm termination")

    # pad functions that the clocking and configuration rely on
    clock = by_name["rx_clk_in"].pad
    expect(clock.function == "PCLKT7_0" and package.partner(clock).function == "PCLKC7_0",
           "rx_clk_in must be on PCLKT7_0/PCLKC7_0")
    expect(by_name["osc_clk"].pad.function.endswith("_IN") and "GPLL" in by_name["osc_clk"].pad.function,
           "osc_clk must be on a GPLL input")
    expect(by_name["spi_sck"].pad.function.startswith("PCLKT"), "spi_sck must be on a PCLK input")
    flash = {"flash_cs_n": "SN/CSN", "flash_mosi": "D0/MOSI/IO0", "flash_miso": "D1/MISO/IO1",
             "flash_wp_n": "D2/IO2", "flash_hold_n": "D3/IO3"}
    for name, function in flash.items():
        expect(by_name[name].pad.function == function, f"{name} must be on {function}")
    for port in ports:
        if port.group in ("board", "spi", "led") and port.name not in ("osc_clk", "spi_sck"):
            expect(not port.pad.function, f"{port.name}: {port.pad.name} has function {port.pad.function}")

    # egress split and lane order
    tx = [by_name[f"tx_data[{k}]"].pad for k in range(16)]
    expect(all(pad.bank == 2 for pad in tx[:8]) and all(pad.bank == 3 for pad in tx[8:]),
           "tx_data[7:0] must be in bank 2 and tx_data[15:8] in bank 3")
    expect(all(a.row < b.row for a, b in zip(tx, tx[1:])), "tx_data lanes must follow the bank order")
    rx = [by_name[f"rx_data[{k}]"].pad for k in range(8)] + [by_name["rx_frame"].pad]
    expect(all((a.row, a.pio) < (b.row, b.pio) for a, b in zip(rx, rx[1:])),
           "rx lanes must follow the bank order")

    if errors:
        raise PlanError("pin plan rejected:\n  " + "\n  ".join(errors))


def lpf_text(package, ports):
    lines = [
        "# Frozen pin plan of hornbeam-lzd, generated by scripts/pin_plan.py from the Trellis "
        f"{DEVICE} {PACKAGE} package data. Change the generator, never this file.",
        "",
    ]
    groups = [
        ("board", "board clock and reset, banks 0 and 1", {"osc_clk": 100}),
        ("ingress", "ingress link, bank 7", {"rx_clk_in": 250}),
        ("egress", "egress link, banks 2 and 3", {}),
        ("spi", "register port, bank 1", {"spi_sck": 25}),
        ("flash", "configuration flash, bank 8", {}),
        ("led", "LEDs, bank 0", {}),
    ]
    for group, title, clocks in groups:
        lines.append(f"# {title}")
        for name, mhz in clocks.items():
            lines.append(f'FREQUENCY PORT "{name}" {mhz} MHZ;')
        for port in ports:
            if port.group != group:
                continue
            attributes = f"IO_TYPE={port.standard}"
            if port.termination:
                attributes += " DIFFRESISTOR=100"
            if port.name in ("board_reset_n", "spi_cs_n"):
                attributes += " PULLMODE=UP"
            lines.append(f'LOCATE COMP "{port.name}" SITE "{port.pad.name}";')
            lines.append(f'IOBUF PORT "{port.name}" {attributes};')
        lines.append("")
    return "\n".join(lines)


def table_text(package, ports):
    header = ["Port", "Pin", "Complement", "Bank", "Standard", "Dir", "Clock"]
    rows = []
    for port in ports:
        partner = package.partner(port.pad) if port.standard in DIFFERENTIAL else None
        rows.append([f"``{port.name}``", port.pad.name, partner.name if partner else "--",
                     str(port.pad.bank), port.standard, port.direction, port.clock])
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    body = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    return "\n".join(["   " + text for text in body])


SECTION_TEXT = """\
The board fixes every pin, so the plan below never changes with the logic.
The constraints file (``constraints/hornbeam.lpf``) and this table are both
written by ``scripts/pin_plan.py`` from the Trellis package data, and
``scripts/check_pins.py`` fails if they disagree with each other or with the
ports of ``hornbeam_top``. You change a pin only for a board change, and
then in the generator.

A differential port is one signal in the design, placed on the true pin of
its pair. The complementary pin belongs to the I/O standard and carries
nothing else. Every LVDS input has its 100-ohm on-die termination enabled.
The egress data lanes and ``tx_clk_out`` use the true LVDS drivers, which
exist only on the A/B pairs of the left and right banks. ``tx_frame`` sits
on a C/D pair and is an emulated output (LVDS25E), so it needs the board's
resistor network to reach LVDS levels.

Each egress lane sends the four bit times of a beat in every ``tx_clk``
cycle. ``tx_clk_out`` lags the data by 90 degrees, so its rising edge falls
in the middle of bit times 0 and 2 and its falling edge in the middle of
bit times 1 and 3. The ingress receiver finds the word boundary of every
lane itself, so bit time 0 may arrive on either edge of ``rx_clk_in``. It
also delays each lane by 0 to 2 beats to align all nine on the deskew
marker of the training sequence, and it refuses to lock on a lane whose
bit order is reversed. ``LINK_STATUS`` and the ``LANE_n`` registers show
the result.

An idle beat (frame lane 0x3) carries 0xD on every egress data lane, and
the next idle beat carries 0x4. The two alternate over the idle beats,
whether or not units come between them, and the first idle beat after a
reset of the ``tx_clk`` domain carries 0xD. No bit phase or beat offset of
this pair read with the four bits of each nibble reversed gives the pair
again, so a controller that aligns on the idle beats can tell a reversed
serializer bit order from a good link. A reversed serializer shows the pair
as 0xB and 0x2 at one bit phase. The egress edge clocks stop while
``board_reset_n`` is low or the egress PLL is unlocked, so ``tx_clk_out``
stops too, and it can restart with one pulse short or missing. Align on the
idle beats again whenever ``tx_clk_out`` has stopped.

.. table:: Pins

{table}
"""


def heading_at(lines, index):
    if index + 1 >= len(lines):
        return False
    title, underline = lines[index], lines[index + 1]
    return bool(title.strip()) and len(underline) >= len(title) and set(underline) == {"-"}


def document_text(current, package, ports):
    lines = current.split("\n")
    starts = [i for i in range(len(lines)) if heading_at(lines, i)]
    pins = [i for i in starts if lines[i] == "Pins"]
    if len(pins) != 1:
        raise PlanError("the interface document has no single Pins section")
    following = [i for i in starts if i > pins[0]]
    if not following:
        raise PlanError("the Pins section of the interface document has no following section")
    section = SECTION_TEXT.format(table=table_text(package, ports))
    return "\n".join(lines[:pins[0] + 2] + [""] + section.split("\n") + lines[following[0]:])


def main():
    parser = argparse.ArgumentParser(description="Write or check the hornbeam-lzd pin plan.")
    parser.add_argument("--check", action="store_true",
                        help="compare the committed files with a fresh plan, write nothing")
    parser.add_argument("--database", type=Path, default=DATABASE)
    args = parser.parse_args()

    try:
        print(f"pin_plan: reading {DEVICE} {PACKAGE} from {args.database}")
        package = Package(args.database)
        tiles = Tiles(args.database)
        ports = choose(package)
        print(f"pin_plan: checking {len(ports)} ports against pad functions and buffer types")
        check(package, tiles, ports)
        outputs = {LPF: lpf_text(package, ports),
                   INTERFACE: document_text(INTERFACE.read_text(), package, ports)}
    except (PlanError, OSError, KeyError) as error:
        print(f"pin_plan: FAIL: {error}")
        return 1

    if args.check:
        status = 0
        for path, text in outputs.items():
            current = path.read_text() if path.exists() else ""
            if current != text:
                status = 1
                print(f"pin_plan: FAIL: {path.relative_to(ROOT)} differs from the plan")
                sys.stdout.writelines(difflib.unified_diff(
                    current.splitlines(True), text.splitlines(True), "committed", "plan", n=1))
        if status == 0:
            print("pin_plan: committed constraints and pin table match the plan")
        return status

    for path, text in outputs.items():
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"pin_plan: wrote {path.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
