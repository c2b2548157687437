"""I/O timing figure tests."""

import json
import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "io_timing.py"

SPI = "$glbnet$spi_sck$TRELLIS_IO_IN"
INGRESS = [f"rx_data[{lane}]" for lane in range(8)] + ["rx_frame"]
EGRESS = [f"tx_data[{lane}]" for lane in range(16)] + ["tx_frame", "tx_clk_out"]


def step(kind, delay, cell_from, port_from, cell_to, port_to):
    return {"type": kind, "delay": delay,
            "from": {"cell": cell_from, "port": port_from}, "to": {"cell": cell_to, "port": port_to}}


def report():
    miso = [step("clk-to-q", 0.40, "spi_miso_FF", "Q", "spi_miso_FF", "Q"),
            step("routing", 1.73, "spi_miso_FF", "Q", "spi_miso$tr_io", "I")]
    inputs = [step("source", 0.0, "spi_cs_n$tr_io", "O", "spi_cs_n$tr_io", "O"),
              step("routing", 2.81, "spi_cs_n$tr_io", "O", "shift_FF", "LSR"),
              step("setup", 0.29, "shift_FF", "LSR", "shift_FF", "LSR")]
    return {"fmax": {SPI: {"achieved": 98.87, "constraint": 25.0},
                     "$glbnet$mgmt_clk": {"achieved": 112.03, "constraint": 50.0}},
            "critical_paths": [{"from": f"negedge {SPI}", "to": "<async>", "path": miso},
                               {"from": "<async>", "to": f"posedge {SPI}", "path": inputs}]}


def user(cell, kind, port, bel, route, low=None, high=None, pips=1):
    return {"cell": cell, "type": kind, "port": port, "bel": bel, "route_ps": route,
            "pip_min_ps": route if low is None else low, "pip_max_ps": route if high is None else high,
            "pips": pips, "from_wire": ""}


def net(users, driver=None):
    return {"driver": driver, "users": users, "user_count": len(users)}


def boundary():
    cells = {}
    nets = {}

    def pad(port, pin, bel, users):
        cells[f"{port}$tr_io"] = {"type": "TRELLIS_IO", "bel": bel, "ports": {pin: f"{port}_net"}}
        nets[f"{port}_net"] = net(users)

    # SPI and flash pads
    pad("spi_sck", "O", "X71/Y0/PIOA", [user("gbuf", "DCCA", "CLKI", "X67/Y0/TDCC1", 250)])
    pad("spi_mosi", "O", "X76/Y0/PIOB", [user("a_FF", "TRELLIS_FF", "M", "X98/Y5/SLICEA.FF1", 2120),
                                         user("b_FF", "TRELLIS_FF", "M", "X100/Y7/SLICEA.FF0", 1950)])
    pad("spi_miso", "I", "X78/Y0/PIOA", [user("spi_miso$tr_io", "TRELLIS_IO", "I", "X78/Y0/PIOA", 1730)])
    pad("flash_mosi", "I", "X4/Y95/PIOA", [user("flash_mosi$tr_io", "TRELLIS_IO", "I", "X4/Y95/PIOA", 6100)])
    pad("flash_cs_n", "I", "X2/Y95/PIOA", [user("flash_cs_n$tr_io", "TRELLIS_IO", "I", "X2/Y95/PIOA", 6300)])
    pad("flash_miso", "O", "X11/Y95/PIOA", [user("receive_FF", "TRELLIS_FF", "M", "X102/Y12/SLICEA.FF0", 7960)])
    pad("credit", "O", "X126/Y47/PIOC", [user("sync_FF", "TRELLIS_FF", "M", "X120/Y47/SLICEA.FF0", 900, 700, 900)])
    cells["flash_clock"] = {"type": "USRMCLK", "bel": "X0/Y95/USRMCLK", "ports": {"PADDO": "flash_sck"}}
    nets["flash_sck"] = net([user("flash_clock", "USRMCLK", "PADDO", "X0/Y95/USRMCLK", 8670)])

    # DDR lanes, each at its own pin
    for index, port in enumerate(INGRESS + EGRESS):
        x = 0 if port in INGRESS else 126
        cells[f"{port}$tr_io"] = {"type": "TRELLIS_IO", "bel": f"X{x}/Y{10 + index}/PIOA", "ports": {}}
        cells[f"{port}$tr_io$IOL"] = {"type": "IOLOGIC", "bel": f"X{x}/Y{10 + index}/IOLOGICA", "ports": {}}
        if port in EGRESS:
            lane = EGRESS.index(port)
            cells[f"{port}$tr_io"]["io_type"] = "LVDS25E" if port == "tx_frame" else "LVDS"
            clock = "tx_eclk90$eclk2_1" if port == "tx_clk_out" else f"tx_eclk$eclk{2 if lane < 8 or lane == 16 else 3}_0"
            cells[f"{port}$tr_io$IOL"]["ports"]["ECLK"] = clock

    # edge clocks
    pad("rx_clk_in", "O", "X0/Y44/PIOC", [user("rx_eclk_sync", "ECLKSYNCB", "ECLKI", "X0/Y46/ECLKSYNC0_BK7", 250)])
    cells["tx_eclk_sync"] = {"type": "ECLKSYNCB", "bel": "X126/Y46/BRGECLKSYNC0", "ports": {"ECLKO": "tx_eclk"}}
    cells["tx_eclk90_sync"] = {"type": "ECLKSYNCB", "bel": "X126/Y46/ECLKSYNC1", "ports": {"ECLKO": "tx_eclk90"}}
    nets["tx_eclk"] = net([user("tx_eclk$eclk2_0$buffer", "TRELLIS_ECLKBUF", "ECLKI", "X126/Y46/ECLKBUF0", 200, pips=4),
                           user("tx_eclk$eclk3_0$buffer", "TRELLIS_ECLKBUF", "ECLKI", "X126/Y47/ECLKBUF0", 200, pips=4)])
    nets["tx_eclk90"] = net([user("tx_eclk90$eclk2_1$buffer", "TRELLIS_ECLKBUF", "ECLKI", "X126/Y46/ECLKBUF1", 100,
                                  pips=2)])
    return {"cells": cells, "nets": nets}


def write_seed(folder, log=None, report_data=None, boundary_data=None):
    seed = folder / "seed1"
    seed.mkdir()
    text = "Info: Routing complete.\nInfo: Program finished normally.\n" if log is None else log
    (seed / "pnr.log").write_text(text)
    (seed / "report.json").write_text(json.dumps(report() if report_data is None else report_data))
    dump = folder / "boundary.json"
    dump.write_text(json.dumps(boundary() if boundary_data is None else boundary_data))
    return seed, dump


def run(seed, dump):
    result = subprocess.run([sys.executable, str(SCRIPT), str(seed), "--boundary", str(dump)],
                            capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result


def figure(output, name):
    for line in output.splitlines():
        if line.startswith(name):
            return re.match(r"\s*(.*?)\s{2,}\S", line[len(name):]).group(1)
    raise AssertionError(f"no line for {name}")


def test_figures_of_a_good_seed(tmp_path):
    result = run(*write_seed(tmp_path))
    assert result.returncode == 0
    assert figure(result.stdout, "spi_miso flop clock-to-q (ns)") == "0.40"
    assert figure(result.stdout, "spi_miso flop to pad route (ns)") == "1.73"
    assert figure(result.stdout, "worst pad to rising spi_sck flop (ns)") == "3.10"
    assert figure(result.stdout, "spi_mosi pad route, fast corner, shortest (ns)") == "1.95"
    assert figure(result.stdout, "spi_sck pad to global buffer route (ns)") == "0.25"
    assert figure(result.stdout, "flash clock to USRMCLK route, slow / fast (ns)") == "8.67 / 8.67"
    assert figure(result.stdout, "flash_miso route, slow / fast (ns)") == "7.96 / 7.96"
    assert figure(result.stdout, "credit route, slow / fast (ns)") == "0.90 / 0.70"
    assert figure(result.stdout, "credit route, corner spread (ns)") == "0.20"
    assert figure(result.stdout, "ingress lanes with the DDR cell at the pin") == "9 of 9"
    assert figure(result.stdout, "egress lanes with the DDR cell at the pin") == "18 of 18"
    assert figure(result.stdout, "tx_eclk to bank 3 edge clock, pips") == "4 (0.20 ns)"
    assert figure(result.stdout, "tx_frame / tx_data output standard") == "LVDS25E / LVDS"
    assert figure(result.stdout, "tx_frame / tx_clk_out edge clock bank") == "2 / 2"
    assert "its edge clock shared by 8 data lanes" in result.stdout
    assert "io_timing: 21 figures" in result.stdout


def test_frame_lane_on_the_clock_edge_clock_fails(tmp_path):
    data = boundary()
    data["cells"]["tx_frame$tr_io$IOL"]["ports"]["ECLK"] = "tx_eclk90$eclk2_1"
    result = run(*write_seed(tmp_path, boundary_data=data))
    assert result.returncode == 1
    assert "tx_frame DDR cell runs on tx_eclk90" in result.stdout


def test_lane_without_standard_fails(tmp_path):
    data = boundary()
    del data["cells"]["tx_frame$tr_io"]["io_type"]
    result = run(*write_seed(tmp_path, boundary_data=data))
    assert result.returncode == 1
    assert "tx_frame has no I/O standard" in result.stdout


def test_unrouted_log_fails(tmp_path):
    result = run(*write_seed(tmp_path, log="Info: Program finished normally.\n"))
    assert result.returncode == 1
    assert "FAIL" in result.stdout and "Routing complete" in result.stdout


def test_output_path_to_another_pad_fails(tmp_path):
    data = report()
    data["critical_paths"][0]["path"][-1]["to"]["cell"] = "led[0]$tr_io"
    result = run(*write_seed(tmp_path, report_data=data))
    assert result.returncode == 1
    assert "does not end at spi_miso" in result.stdout


def test_missing_input_path_fails(tmp_path):
    data = report()
    del data["critical_paths"][1]
    result = run(*write_seed(tmp_path, report_data=data))
    assert result.returncode == 1
    assert "no critical path <async>" in result.stdout


def test_spi_clock_off_the_global_network_fails(tmp_path):
    data = boundary()
    data["nets"]["spi_sck_net"]["users"][0]["type"] = "TRELLIS_FF"
    result = run(*write_seed(tmp_path, boundary_data=data))
    assert result.returncode == 1
    assert "global network" in result.stdout


def test_lane_away_from_its_pin_fails(tmp_path):
    data = boundary()
    data["cells"]["tx_data[5]$tr_io$IOL"]["bel"] = "X126/Y92/IOLOGICA"
    result = run(*write_seed(tmp_path, boundary_data=data))
    assert result.returncode == 1
    assert "1 egress lanes have no DDR cell at their pin" in result.stdout


def test_missing_report_fails(tmp_path):
    seed, dump = write_seed(tmp_path)
    (seed / "report.json").unlink()
    result = run(seed, dump)
    assert result.returncode == 1
    assert "report.json is missing" in result.stdout


def test_boundary_dump_from_nextpnr(tmp_path):
    # route a small design and read its boundary nets back through nextpnr
    (tmp_path / "small.v").write_text(
        "module small(input spi_sck, input spi_mosi, output reg spi_miso);\n"
        "  reg [3:0] shift;\n"
        "  always @(posedge spi_sck) shift <= {shift[2:0], spi_mosi};\n"
        "  always @(negedge spi_sck) spi_miso <= shift[3];\n"
        "endmodule\n")
    (tmp_path / "small.lpf").write_text(
        'LOCATE COMP "spi_sck" SITE "B12";\nIOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;\n'
        'LOCATE COMP "spi_mosi" SITE "A13";\nIOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;\n'
        'LOCATE COMP "spi_miso" SITE "B13";\nIOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;\n')
    subprocess.run(["yosys", "-q", "-p", "synth_ecp5 -top small -json small.json", "small.v"],
                   cwd=tmp_path, check=True)
    device = ["--85k", "--package", "CABGA381", "--speed", "8", "--threads", "1"]
    subprocess.run(["nextpnr-ecp5", *device, "--json", "small.json", "--lpf", "small.lpf", "--seed", "1",
                    "--write", "routed.json", "--report", "report.json", "--log", "pnr.log", "--quiet"],
                   cwd=tmp_path, check=True)
    subprocess.run(["nextpnr-ecp5", *device, "--json", "routed.json", "--run", str(SCRIPT)], cwd=tmp_path,
                   check=True, env=dict(os.environ, IO_TIMING_OUT=str(tmp_path / "boundary.json")))
    dump = json.loads((tmp_path / "boundary.json").read_text())
    assert dump["cells"]["spi_mosi$tr_io"]["bel"] == "X76/Y0/PIOB"
    mosi = dump["nets"][dump["cells"]["spi_mosi$tr_io"]["ports"]["O"]]
    assert mosi["users"] and all(user["route_ps"] > 0 for user in mosi["users"])
    miso = dump["nets"][dump["cells"]["spi_miso$tr_io"]["ports"]["I"]]
    assert miso["driver_type"] == "TRELLIS_FF" and miso["users"][0]["route_ps"] > 0

    # the whole script on this seed must stop with a plain failure, as it has no flash or links
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path)], capture_output=True, text=True)
    print(result.stdout + result.stderr)
    assert result.returncode == 1
    assert "io_timing: FAIL" in result.stdout and "Traceback" not in result.stderr


def test_missing_routed_design_fails(tmp_path):
    seed, _ = write_seed(tmp_path)
    result = subprocess.run([sys.executable, str(SCRIPT), str(seed)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "routed.json is missing" in result.stdout


@pytest.mark.parametrize("name", ["pnr.log", "report.json"])
def test_every_input_file_is_needed(tmp_path, name):
    seed, dump = write_seed(tmp_path)
    (seed / name).unlink()
    assert run(seed, dump).returncode == 1
