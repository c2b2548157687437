# Egress test patterns and the lane checker

import argparse
import re
import sys
from collections import Counter
from dataclasses import dataclass
from pathlib import Path

PERIOD = 127
LANES = 17
FRAME_LANE = 16
LANE_STEP = 8
BIT_TIMES = 4

CLOCK_BEAT = 0xFFFF_0000_FFFF_0000
CLOCK_FRAME = 0xA

# A reversed lane matches no phase of the sequence from 16 bits on, and
# 7 bits fix a phase, so shorter captures cannot be classified.
MIN_BEATS = 4


def _sequence():
    bits = [1] * 7
    while len(bits) < PERIOD:
        bits.append(bits[-6] ^ bits[-7])
    return tuple(bits)


SEQUENCE = _sequence()


def lane_bit(lane, beat, bit_time):
    return SEQUENCE[(BIT_TIMES * beat + bit_time + LANE_STEP * lane) % PERIOD]


def pattern_beat(beat):
    """Data word and frame nibble of PRBS-7 beat m."""
    data = 0
    frame = 0
    for bit_time in range(BIT_TIMES):
        for lane in range(16):
            data |= lane_bit(lane, beat, bit_time) << (16 * bit_time + lane)
        frame |= lane_bit(FRAME_LANE, beat, bit_time) << bit_time
    return data, frame


def lanes_from_beats(beats):
    """Bits of each of the 17 lanes, in time order, from (data, frame) beats."""
    lanes = [[] for _ in range(LANES)]
    for data, frame in beats:
        for bit_time in range(BIT_TIMES):
            for lane in range(16):
                lanes[lane].append(data >> (16 * bit_time + lane) & 1)
            lanes[FRAME_LANE].append(frame >> bit_time & 1)
    return lanes


def beats_from_lanes(lanes):
    beats = []
    for beat in range(len(lanes[0]) // BIT_TIMES):
        data = 0
        frame = 0
        for bit_time in range(BIT_TIMES):
            index = BIT_TIMES * beat + bit_time
            for lane in range(16):
                data |= lanes[lane][index] << (16 * bit_time + lane)
            frame |= lanes[FRAME_LANE][index] << bit_time
        beats.append((data, frame))
    return beats


def reverse_beats(bits):
    """The lane's bits with the order of each beat's four bits reversed."""
    return [bits[BIT_TIMES * (index // BIT_TIMES) + BIT_TIMES - 1 - index % BIT_TIMES]
            for index in range(len(bits))]


def phase_errors(bits, step):
    return sum(bit != SEQUENCE[(step + index) % PERIOD] for index, bit in enumerate(bits))


def find_phase(bits):
    """Step of the sequence at which the bits match exactly, or None."""
    for step in range(PERIOD):
        if phase_errors(bits, step) == 0:
            return step
    return None


GOOD = "good"
PHASE = "phase"
REVERSED = "reversed"
ERRORS = "errors"


@dataclass(frozen=True)
class LaneResult:
    kind: str
    errors: int = 0
    offset: int = 0
    phase_of: int | None = None

    def text(self):
        if self.kind == GOOD:
            return "good"
        if self.kind == PHASE:
            if self.phase_of is not None:
                return f"phase of lane {self.phase_of}"
            return f"phase offset {self.offset}"
        if self.kind == REVERSED:
            return "reversed"
        return f"errors {self.errors}"


@dataclass(frozen=True)
class Report:
    lane0_step: int
    lanes: tuple

    def clean(self):
        return all(result.kind == GOOD for result in self.lanes)


def lane_of_offset(offset):
    for lane in range(LANES):
        if LANE_STEP * lane % PERIOD == offset:
            return lane
    return None


def check_prbs(lanes):
    """Classify every lane of a PRBS-7 capture against lane 0's position."""
    if len(lanes) != LANES:
        raise ValueError(f"{len(lanes)} lanes, expected {LANES}")
    length = len(lanes[0])
    if any(len(bits) != length for bits in lanes):
        raise ValueError("lanes of different lengths")
    if length < MIN_BEATS * BIT_TIMES or length % BIT_TIMES:
        raise ValueError(f"{length} bits a lane, need whole beats and at least {MIN_BEATS}")

    # Take lane 0's position from the lanes that match some phase, so that a
    # fault on lane 0 itself is named against the others.
    phases = [find_phase(bits) for bits in lanes]
    votes = Counter((step - LANE_STEP * lane) % PERIOD
                    for lane, step in enumerate(phases) if step is not None)
    if votes:
        lane0_step = min(votes, key=lambda step: (-votes[step], step))
    else:
        lane0_step = min(range(PERIOD), key=lambda step: (phase_errors(lanes[0], step), step))

    results = []
    for lane, bits in enumerate(lanes):
        expected = (lane0_step + LANE_STEP * lane) % PERIOD
        step = phases[lane]
        if step == expected:
            results.append(LaneResult(GOOD))
        elif step is not None:
            offset = (step - lane0_step) % PERIOD
            results.append(LaneResult(PHASE, offset=offset, phase_of=lane_of_offset(offset)))
        elif find_phase(reverse_beats(bits)) is not None:
            results.append(LaneResult(REVERSED))
        else:
            results.append(LaneResult(ERRORS, errors=phase_errors(bits, expected)))
    return Report(lane0_step, tuple(results))


def check_clock(lanes):
    """Bits of each lane that differ from 0, 1, 0, 1 in every beat."""
    return [sum(bit != index % 2 for index, bit in enumerate(bits)) for bits in lanes]


# A testbench capture holds "beat <data hex> <frame hex>" lines and one
# "lane <k> <result>" line a lane with the testbench's own result.
def read_capture(path):
    beats = []
    results = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"beat ([0-9a-fA-F]{1,16}) ([0-9a-fA-F])", line)
        if match:
            beats.append((int(match.group(1), 16), int(match.group(2), 16)))
            continue
        match = re.fullmatch(r"lane (\d+) (.+)", line)
        if match:
            results[int(match.group(1))] = match.group(2)
            continue
        raise ValueError(f"{path}:{number}: cannot read {line!r}")
    return beats, results


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Check a PRBS-7 capture of the egress lanes and compare it with the "
                    "testbench's results.")
    parser.add_argument("capture", type=Path, nargs="+")
    args = parser.parse_args(argv)

    failed = 0
    for path in args.capture:
        beats, expected = read_capture(path)
        report = check_prbs(lanes_from_beats(beats))
        print(f"prbs: {path}: {len(beats)} beats, lane 0 at step {report.lane0_step}")
        for lane, result in enumerate(report.lanes):
            theirs = expected.get(lane)
            same = theirs == result.text()
            if not same:
                failed += 1
            if not same or result.kind != GOOD:
                print(f"prbs:   lane {lane}: {result.text()}, testbench {theirs or 'nothing'}"
                      f"{'' if same else '  DIFFERS'}")
    if failed:
        print(f"prbs: FAIL, {failed} lane results differ")
        return 1
    print("prbs: PASS, every lane result agrees")
    return 0


if __name__ == "__main__":
    sys.exit(main())
