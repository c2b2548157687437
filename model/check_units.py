#!/usr/bin/env python3
# Egress unit checker for captured beats

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lzdmodel.egress import check_units  # noqa: E402


class BeatFileError(Exception):
    """A line of a beat file that is not a frame nibble and a beat."""


def read_beats(text):
    """Return (line numbers, (nibble, beat) pairs) from a beat file's text."""
    lines = []
    beats = []
    for number, line in enumerate(text.splitlines(), start=1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 2:
            raise BeatFileError(f"line {number}: {len(fields)} fields, 2 expected")
        try:
            nibble, beat = (int(value, 16) for value in fields)
        except ValueError:
            raise BeatFileError(f"line {number}: not hexadecimal: {line.strip()}") from None
        if not 0 <= nibble <= 0xF or not 0 <= beat < 1 << 64:
            raise BeatFileError(f"line {number}: frame nibble or beat out of range")
        lines.append(number)
        beats.append((nibble, beat))
    return lines, beats


def type_name(result):
    return result.unit.header.unit_type.name.lower().replace("_", "-")


def describe(result):
    if result.unit is not None:
        return type_name(result) + " unit"
    return {"orphan": "P beats", "code": "beat"}.get(result.rule, "unit of unknown type")


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Check every egress unit in a file of captured beats.")
    parser.add_argument("beat_file", type=Path,
                        help="one beat a line: frame-lane nibble and 64-bit beat in hex")
    parser.add_argument("--controller-view", action="store_true",
                        help="read the frame nibble from bits 1 and 3 as the controller "
                             "does, instead of requiring an exact code")
    parser.add_argument("--allow-poisoned", action="store_true",
                        help="count poisoned units that break no other rule as expected")
    parser.add_argument("--list", action="store_true", help="print every unit")
    args = parser.parse_args(argv)

    # read the beats
    try:
        lines, beats = read_beats(args.beat_file.read_text())
    except (OSError, UnicodeDecodeError, BeatFileError) as error:
        print(f"check_units: {args.beat_file}: {error}", flush=True)
        return 2
    print(f"check_units: {args.beat_file}: {len(beats)} beats", flush=True)

    # judge every unit
    results = check_units(beats, exact_codes=not args.controller_view, ended=False)
    kinds = Counter()
    failed = 0
    poisoned = 0
    for result in results:
        if result.unit is not None:
            kinds[type_name(result)] += 1
        expected = args.allow_poisoned and [rule for rule, _ in result.failures] == ["poisoned"]
        poisoned += expected
        where = f"line {lines[result.first]}"
        if result.passed or expected:
            if args.list:
                note = " (poisoned)" if expected else ""
                print(f"check_units: {where}: {describe(result)} of {result.beats} beats "
                      f"passes{note}", flush=True)
            continue
        failed += 1
        reasons = "; ".join(reason for _, reason in result.failures)
        print(f"check_units: {where}: {describe(result)} of {result.beats} beats FAILS "
              f"[{result.rule}]: {reasons}", flush=True)

    # sum up
    units = sum(result.unit is not None for result in results)
    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    print(f"check_units: {units} units ({summary or 'none'}), {failed} failed, "
          f"{poisoned} poisoned as allowed", flush=True)
    if failed:
        return 1
    if units == 0:
        print("check_units: no unit in the file", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
