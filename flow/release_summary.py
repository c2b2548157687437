#!/usr/bin/env python3
"""Release summary."""

import argparse
import hashlib
import pathlib
import re
import sys

COVERAGE_TARGET = 90.0
RATE_BLOCKS = 32
GATE_TESTS = ("smoke", "four_streams", "dict_header_errors", "egress_prbs", "output_fifo_parity")
# the RTL files that the current release changes, each held to the coverage target on its own
NEW_RTL = ("lzd_tx.sv", "lzd_tx_check.sv", "lzd_tx_framer.sv", "lzd_tx_prefetch.sv",
           "lzd_tx_scheduler.sv", "lzd_retire.sv", "lzd_core.sv", "lzd_regs.sv")
XCHECK_TESTS = ("xcheck", "xcheck_inject", "xcheck_engine", "xcheck_engine_inject")
SYNTH_CELLS = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "EHXPLLL")

SEED_START = re.compile(r"^timing: seed (\S+)$")
SEED_END = re.compile(r"^timing: seed (\S+) (met|failed)$")
CLOCK_HEADER = re.compile(r"^  clock\s+achieved\s+target\s+slack$")
CLOCK_ROW = re.compile(r"^  (?P<clock>\S+)\s+(?P<achieved>-?[\d.]+|-?inf) MHz\s+(?P<target>[\d.]+) MHz\s+"
                       r"(?P<slack>-?[\d.]+|-?inf) ns\s+(?P<verdict>met|MISSED)$")
HOLD_ROW = re.compile(r"^  hold: (\d+) violations reported after routing$")
CROSSING_HEADER = re.compile(r"^  crossing\s+delay\s+bound$")
CROSSING_ROW = re.compile(r"^  .+ -> .+\s+-?[\d.]+ ns\s+[\d.]+ ns\s+(bounded|OVER)$")
SEED_NOTE = re.compile(r"^  (note|FAIL): .+$")
TIMING_TOTAL = re.compile(r"^timing: met on seeds (.*) of (.+)$")
RESULT_LINE = re.compile(r"^(PASS|FAIL) (\S+) \((.*)\)$")
SUMMARY_LINE = re.compile(r"^(\d+) passed, (\d+) failed$")


class Miss(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Miss(f"{path} is missing")
    return path.read_text(errors="replace").splitlines()


def test_results(lines, wanted, source):
    # Return the PASS and FAIL lines of a run_tests.py output and check its summary line.
    results = {}
    for line in lines:
        match = RESULT_LINE.match(line)
        if match:
            results[match.group(2)] = match.group(1)
    summaries = [SUMMARY_LINE.match(line) for line in lines if SUMMARY_LINE.match(line)]
    if not summaries:
        raise Miss(f"{source}: no 'N passed, N failed' line")
    passed, failed = int(summaries[-1].group(1)), int(summaries[-1].group(2))
    for name in wanted:
        if name not in results:
            raise Miss(f"{source}: no result for {name}")
        if results[name] != "PASS":
            raise Miss(f"{source}: {name} failed")
    if failed:
        failing = sorted(name for name, verdict in results.items() if verdict != "PASS")
        raise Miss(f"{source}: {failed} failed ({', '.join(failing) or 'unnamed'})")
    if passed == 0:
        raise Miss(f"{source}: no test passed")
    return passed


# parts

def commit(build):
    path = build / "release" / "commit.txt"
    lines = read(path)
    if len(lines) != 1 or not re.fullmatch(r"[0-9a-f]{7,40}", lines[0].strip()):
        raise Miss(f"{path}: no commit hash")
    return f"commit {lines[0].strip()[:12]}"


def synth(build):
    path = build / "synth" / "stat.txt"
    counts = {}
    for line in read(path):
        match = re.fullmatch(r"\s+(\d+)\s+(\w+)", line)
        if match and match.group(2) in SYNTH_CELLS:
            counts[match.group(2)] = int(match.group(1))
    missing = [cell for cell in SYNTH_CELLS if cell not in counts]
    if missing:
        raise Miss(f"{path}: no count of {', '.join(missing)}")
    return f"{counts['LUT4']:,} LUT4, {counts['TRELLIS_FF']:,} flops, {counts['DP16KD']} DP16KD"


def timing(build, seeds):
    path = build / "release" / "timing.log"
    lines = read(path)
    blocks = {}
    current = None
    total = None
    verdict = None
    for number, line in enumerate(lines, 1):
        start = SEED_START.match(line)
        end = SEED_END.match(line)
        if start:
            current = {"clocks": {}, "hold": None, "met": None}
            blocks[start.group(1)] = current
        elif end:
            if current is None or end.group(1) not in blocks:
                raise Miss(f"{path}:{number}: end of seed {end.group(1)} without its start")
            blocks[end.group(1)]["met"] = end.group(2) == "met"
            current = None
        elif current is not None and line.startswith("  "):
            clock = CLOCK_ROW.match(line)
            hold = HOLD_ROW.match(line)
            if clock:
                current["clocks"][clock["clock"]] = (float(clock["slack"]), clock["verdict"] == "met")
            elif hold:
                current["hold"] = int(hold.group(1))
            elif not (CLOCK_HEADER.match(line) or CROSSING_HEADER.match(line) or CROSSING_ROW.match(line)
                      or SEED_NOTE.match(line)):
                raise Miss(f"{path}:{number}: unparsed line: {line.strip()}")
        elif TIMING_TOTAL.match(line):
            total = TIMING_TOTAL.match(line).group(2).split()
        elif line in ("timing: PASS", "timing: FAIL"):
            verdict = line
        elif line.startswith("timing: ") and not line.startswith(("timing: FAIL: ", "timing: routed crossings")):
            raise Miss(f"{path}:{number}: unparsed line: {line.strip()}")

    # every seed reported, the committed seed first
    if total is None or verdict is None:
        raise Miss(f"{path}: no verdict of the timing summary")
    if total != seeds:
        raise Miss(f"{path}: seeds {' '.join(total)} reported, expected {' '.join(seeds)}")
    figures = []
    met = []
    for seed in seeds:
        block = blocks.get(seed)
        if block is None or block["met"] is None or block["hold"] is None:
            raise Miss(f"{path}: seed {seed} is not reported in full")
        if "dec_clk" not in block["clocks"]:
            raise Miss(f"{path}: seed {seed} has no dec_clk result")
        clean = block["met"] and block["hold"] == 0 and all(ok for _, ok in block["clocks"].values())
        if clean:
            met.append(seed)
        figures.append(f"seed {seed} {block['clocks']['dec_clk'][0]:+.2f} ns{'' if clean else ' (missed)'}")
    committed = seeds[0]
    if committed not in met:
        missed = [clock for clock, (_, ok) in blocks[committed]["clocks"].items() if not ok]
        reason = f"clocks {', '.join(missed)} missed" if missed else f"{blocks[committed]['hold']} hold violations"
        raise Miss(f"committed seed {committed} does not meet timing ({reason})")
    if len(met) < 2:
        raise Miss(f"no seed other than {committed} meets every clock and hold")
    if verdict != "timing: PASS":
        raise Miss(f"{path}: the timing summary fails")
    return "dec_clk slack " + ", ".join(figures)


def bit(build, usercode):
    path = build / "release" / "bit.log"
    lines = read(path)
    packed = [line for line in lines if re.match(r"image: packing .* with USERCODE 0x(\w+) ", line)]
    if not packed:
        raise Miss(f"{path}: no packing line of flow/image.sh")
    code = re.search(r"USERCODE 0x(\w+) ", packed[-1]).group(1)
    if int(code, 16) != int(usercode, 16):
        raise Miss(f"{path}: packed with USERCODE 0x{code}, expected 0x{usercode}")
    checks = [re.fullmatch(r"check_flash_image: (\d+) passed, (\d+) failed", line) for line in lines]
    checks = [match for match in checks if match]
    if not checks:
        raise Miss(f"{path}: no result of the flash layout check")
    passed, failed = int(checks[-1].group(1)), int(checks[-1].group(2))
    if failed or not passed:
        raise Miss(f"{path}: flash layout check {passed} passed, {failed} failed")
    return f"USERCODE 0x{code.upper()}, flash layout {passed} of {passed} checks"


def rate(build):
    path = build / "release" / "rate.log"
    lines = read(path)
    # the 96-byte dictionary blocks come in a count of their own
    blocks = [re.search(r"gen_cases: wrote (\S+) \((\d+) blocks", line) for line in lines]
    blocks = {int(match.group(2)) for match in blocks
              if match and not match.group(1).endswith("rate_dictionary_small.vec")}
    if blocks != {RATE_BLOCKS}:
        raise Miss(f"{path}: rate vectors of {sorted(blocks) or 'no'} blocks, expected {RATE_BLOCKS}")
    passed = test_results(lines, (), path)
    return f"{passed} rate tests passed on {RATE_BLOCKS}-block vectors"


def coverage(build):
    path = build / "release" / "coverage.log"
    lines = read(path)
    total = [re.match(r"coverage: RTL total (\d+) of (\d+) lines, ([\d.]+)%", line) for line in lines]
    total = [match for match in total if match]
    if not total:
        raise Miss(f"{path}: no RTL total line")
    hit, lines_total, percent = int(total[-1].group(1)), int(total[-1].group(2)), float(total[-1].group(3))
    test_results(lines, (), path)
    if percent < COVERAGE_TARGET:
        raise Miss(f"{percent:.1f} percent of RTL lines, below {COVERAGE_TARGET:.0f}")
    if "coverage: PASS" not in lines:
        raise Miss(f"{path}: no 'coverage: PASS' line")
    files = []
    for name in NEW_RTL:
        row = [re.match(rf"coverage: {re.escape(name)}\s+(\d+) of\s+(\d+) lines", line) for line in lines]
        row = [match for match in row if match]
        if not row:
            raise Miss(f"{path}: no coverage line for {name}")
        file_hit, file_lines = int(row[-1].group(1)), int(row[-1].group(2))
        file_percent = 100.0 * file_hit / file_lines if file_lines else 0.0
        if file_percent < COVERAGE_TARGET:
            raise Miss(f"{name}: {file_percent:.1f} percent of its lines, below {COVERAGE_TARGET:.0f}")
        files.append(f"{name} {file_percent:.1f}")
    return f"{percent:.1f} percent ({hit:,} of {lines_total:,} lines); {', '.join(files)}"


def repeat(build, seed):
    first = build / "pnr" / f"seed{seed}" / "hornbeam.config"
    again = build / "pnr" / f"repeat{seed}" / "hornbeam.config"
    digests = []
    for path in (first, again):
        if not path.is_file():
            raise Miss(f"{path} is missing")
        digests.append(hashlib.sha256(path.read_bytes()).hexdigest())
    if digests[0] != digests[1]:
        raise Miss(f"seed {seed} placed and routed again gives another configuration "
                   f"({digests[0][:12]} against {digests[1][:12]})")
    return f"seed {seed} placed and routed twice, the same configuration (sha256 {digests[0][:12]})"


def gate(build):
    path = build / "release" / "gate.log"
    lines = read(path)
    test_results(lines, GATE_TESTS, path)
    if "gate: PASS" not in lines:
        raise Miss(f"{path}: no 'gate: PASS' line")
    return f"{' and '.join(GATE_TESTS)} pass on the netlist"


def xcheck(build):
    path = build / "release" / "xcheck.log"
    test_results(read(path), XCHECK_TESTS, path)
    return "no unknown output after reset, image and engine with a dictionary, injected unknowns seen"


MODEL_HEADER = re.compile(r"^== (\S+): ")
MODEL_RESULT = re.compile(r"^(\S+): (ok|FAIL)\b.* in ([\d.]+) s \(log ")
MODEL_SUMMARY = re.compile(r"^(\S+) (ok|FAIL)\b")


def model(build):
    path = build / "release" / "model.log"
    lines = read(path)

    # A run is named three times: its header, its result line and its row in
    # the script's own summary. Count it once, by name.
    started = []
    results = {}
    summary_rows = {}
    in_summary = False
    for line in lines:
        header = MODEL_HEADER.match(line)
        if line == "== summary":
            in_summary = True
        elif header:
            started.append(header.group(1))
        elif in_summary and MODEL_SUMMARY.match(line):
            name, verdict = MODEL_SUMMARY.match(line).groups()
            summary_rows.setdefault(name, set()).add(verdict)
        elif MODEL_RESULT.match(line):
            name, verdict, seconds = MODEL_RESULT.match(line).groups()
            results.setdefault(name, []).append((verdict, float(seconds)))

    names = sorted(set(started) | set(results) | set(summary_rows))
    if not names:
        raise Miss(f"{path}: no model run")
    failed = sorted(name for name in names
                    if "FAIL" in summary_rows.get(name, ()) or any(v == "FAIL" for v, _ in results.get(name, ())))
    if failed or any(re.match(r"^\d+ run\(s\) failed$", line) for line in lines):
        raise Miss(f"{path}: model runs failed ({', '.join(failed) or 'unnamed'})")
    for name in names:
        if name not in results:
            raise Miss(f"{path}: no result line for {name}")
        if name not in summary_rows:
            raise Miss(f"{path}: {name} is missing from the summary")
    if "all runs as expected" not in lines:
        raise Miss(f"{path}: no 'all runs as expected' line")
    longest = max(names, key=lambda name: max(seconds for _, seconds in results[name]))
    seconds = max(seconds for _, seconds in results[longest])
    return f"{len(names)} model runs as expected, longest {seconds:.0f} s ({longest})"


def main():
    parser = argparse.ArgumentParser(description="Summarize the results of a release run.")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build"))
    parser.add_argument("--seeds", nargs="+", default=["1", "2", "3", "4"], help="the committed seed first")
    parser.add_argument("--usercode", default="4C5A0001", help="image identifier, hexadecimal")
    parser.add_argument("--output", type=pathlib.Path, help="default BUILD/release/summary.txt")
    args = parser.parse_args()
    output = args.output or args.build / "release" / "summary.txt"

    parts = [
        ("Checkout", lambda: commit(args.build)),
        ("Synthesis", lambda: synth(args.build)),
        ("Timing, seeds " + " ".join(args.seeds), lambda: timing(args.build, args.seeds)),
        ("Bitstream and flash image", lambda: bit(args.build, args.usercode)),
        ("Committed seed repeated", lambda: repeat(args.build, args.seeds[0])),
        ("Rates", lambda: rate(args.build)),
        ("Line coverage", lambda: coverage(args.build)),
        ("Gate-level smoke test", lambda: gate(args.build)),
        ("Four-state run", lambda: xcheck(args.build)),
        ("Murphi models", lambda: model(args.build)),
    ]
    rows = []
    misses = 0
    for title, part in parts:
        try:
            figure = part()
            rows.append((title, "met", figure))
        except Miss as error:
            rows.append((title, "MISS", str(error)))
            misses += 1
        except (OSError, ValueError) as error:
            rows.append((title, "MISS", f"cannot read the result: {error}"))
            misses += 1
        print(f"release: {title}: {rows[-1][1]}", flush=True)

    width = max(len(title) for title, _, _ in rows)
    text = [f"{'Part':{width}s}  Result  Figure", f"{'-' * width}  ------  {'-' * 40}"]
    text += [f"{title:{width}s}  {result:6s}  {figure}" for title, result, figure in rows]
    text.append(f"release: {len(rows) - misses} of {len(rows)} parts met, "
                f"{'PASS' if not misses else 'FAIL'}")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    print(f"release: summary written to {output}")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
