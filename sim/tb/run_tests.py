#!/usr/bin/env python3
# Run the named testbench tests and count the results

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

HERE = Path(__file__).resolve().parent


def read_list(path, wanted):
    tests = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[2].isdigit():
            raise SystemExit(f"run_tests: {path.name}:{number}: expected name, sets, limit")
        if wanted in fields[1].split(","):
            tests.append((fields[0], int(fields[2])))
    return tests


def run_one(name, limit_us, args):
    log_dir = args.build / "logs"
    log_dir.mkdir(parents=True, exist_ok=True)
    log = log_dir / f"{name}.log"
    if name == "primitives":
        command = [str(args.build / "obj_primitives" / "tb_primitives")]
    elif name.startswith("xcheck_engine"):
        command = ["vvp", "-n", str(args.build / "icarus" / "xcheck_engine.vvp"),
                   f"+inputs={args.build / 'icarus' / 'xcheck_engine'}"]
        if name == "xcheck_engine_inject":
            command.append("+inject_x")
    elif name.startswith("xcheck"):
        command = ["vvp", "-n", str(args.build / "icarus" / "xcheck.vvp"), f"+run_us={limit_us}"]
        if name == "xcheck_inject":
            command.append("+inject_x")
    else:
        command = [str(args.build / args.model / "tb"), f"+test={name}", f"+seed={args.seed}",
                   f"+verilator+seed+{args.seed}",
                   f"+limit_us={limit_us}", f"+vectors={args.vectors}",
                   f"+selfcheck={args.selfcheck}"]
        if args.coverage:
            args.coverage.mkdir(parents=True, exist_ok=True)
            command.append(f"+verilator+coverage+file+{args.coverage / (name + '.dat')}")
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=args.timeout, text=True, errors="replace")
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"\nrun_tests: wall-clock limit of {args.timeout} s reached\n"
        code = -1
    except OSError as error:
        output = f"run_tests: cannot run {command[0]}: {error}\n"
        code = -1
    wall = time.monotonic() - start
    log.write_text(output)

    passed = code == 0 and re.search(rf"^PASS {re.escape(name)}(:.*)?$", output, re.M) is not None
    simulated = re.search(r"finish: ([0-9.]+) us simulated", output)
    speed = ""
    if simulated:
        micros = float(simulated.group(1))
        speed = f", {micros:.0f} us simulated, {micros / max(wall, 1e-3):.1f} us/s"
    detail = ""
    if not passed:
        lines = [line for line in output.splitlines() if line.startswith(("ERROR", "FAIL", "%Error"))]
        detail = "\n    " + "\n    ".join(lines[:6]) if lines else "\n    no result line"
    return name, passed, f"{wall:.0f} s{speed}{detail}", log


def main():
    parser = argparse.ArgumentParser(description="Run the named top-level tests of one set.")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--set", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="wall-clock seconds per test")
    parser.add_argument("--vectors", type=Path)
    parser.add_argument("--selfcheck", type=Path)
    parser.add_argument("--model", default="obj", help="folder of the Verilator model in the build")
    parser.add_argument("--coverage", type=Path, help="write one coverage file per test here")
    parser.add_argument("--only", nargs="*", help="run only these tests of the set")
    args = parser.parse_args()
    if args.vectors is None:
        args.vectors = args.build / "vectors" / "all.vec"
    if args.selfcheck is None:
        args.selfcheck = args.build / "vectors" / "selfcheck.txt"

    tests = []
    for path in [HERE / "tests.list"] + sorted(HERE.glob("tests_*.list")):
        tests += read_list(path, args.set)
    names = [test[0] for test in tests]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise SystemExit(f"run_tests: tests listed twice: {' '.join(repeated)}")
    if args.only:
        tests = [test for test in tests if test[0] in args.only]
    if args.coverage:
        tests = [test for test in tests if test[0] != "primitives" and not test[0].startswith("xcheck")]
    if not tests:
        print(f"run_tests: no test in set {args.set}")
        print("0 passed, 1 failed")
        return 1
    print(f"run_tests: {len(tests)} tests in set {args.set}, {args.jobs} at a time, seed {args.seed}")

    # Start the Icarus runs first, then the longest limits, so that no long
    # test starts last and holds up the set. Icarus simulates far fewer
    # microseconds a second than Verilator.
    order = sorted(tests, key=lambda test: (not test[0].startswith("xcheck"), -test[1]))

    passed = 0
    failed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, name, limit, args) for name, limit in order]
        for future in as_completed(futures):
            name, ok, detail, log = future.result()
            print(f"{'PASS' if ok else 'FAIL'} {name} ({detail})", flush=True)
            if ok:
                passed += 1
            else:
                failed += 1
                print(f"    log: {log}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
