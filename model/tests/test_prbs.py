# Egress test pattern unit tests

import re
from pathlib import Path

import pytest

from lzdmodel.prbs import (CLOCK_BEAT, CLOCK_FRAME, ERRORS, FRAME_LANE, GOOD, LANES, PERIOD,
                           PHASE, REVERSED, SEQUENCE, beats_from_lanes, check_clock, check_prbs,
                           lane_bit, lanes_from_beats, main, pattern_beat, reverse_beats)

TESTBENCH = Path(__file__).resolve().parents[2] / "sim" / "tb" / "tb_egress.svh"


def capture(first_beat, beats):
    return lanes_from_beats([pattern_beat(first_beat + index) for index in range(beats)])


def test_sequence():
    assert len(SEQUENCE) == PERIOD
    assert SEQUENCE[:7] == (1,) * 7
    for index in range(7, PERIOD):
        assert SEQUENCE[index] == SEQUENCE[index - 6] ^ SEQUENCE[index - 7]

    # maximal length: every nonzero 7-bit window once a period
    windows = {tuple(SEQUENCE[(start + offset) % PERIOD] for offset in range(7))
               for start in range(PERIOD)}
    assert len(windows) == PERIOD and (0,) * 7 not in windows
    assert sum(SEQUENCE) == 64


def test_lane_offsets():
    for beat in (0, 1, 31, 126, 127, 500):
        for bit_time in range(4):
            for lane in range(LANES):
                assert lane_bit(lane, beat, bit_time) == \
                    SEQUENCE[(4 * beat + bit_time + 8 * lane) % PERIOD]
    # lane 1 runs two beats ahead of lane 0
    assert lane_bit(1, 0, 0) == lane_bit(0, 2, 0)
    assert lane_bit(FRAME_LANE, 0, 0) == SEQUENCE[1]


def test_beat_layout():
    data, frame = pattern_beat(0)
    for bit_time in range(4):
        for lane in range(16):
            assert data >> (16 * bit_time + lane) & 1 == lane_bit(lane, 0, bit_time)
        assert frame >> bit_time & 1 == lane_bit(FRAME_LANE, 0, bit_time)
    beats = [pattern_beat(index) for index in range(20)]
    assert beats_from_lanes(lanes_from_beats(beats)) == beats
    assert pattern_beat(PERIOD) == pattern_beat(0)


def test_clean_capture():
    for first in (0, 5, 126):
        report = check_prbs(capture(first, 40))
        assert report.clean()
        assert report.lane0_step == 4 * first % PERIOD


def test_swapped_pair():
    lanes = capture(0, 40)
    lanes[3], lanes[9] = lanes[9], lanes[3]
    report = check_prbs(lanes)
    assert report.lane0_step == 0
    assert report.lanes[3].kind == PHASE and report.lanes[3].phase_of == 9
    assert report.lanes[9].kind == PHASE and report.lanes[9].phase_of == 3
    assert report.lanes[3].text() == "phase of lane 9"
    assert sum(result.kind != GOOD for result in report.lanes) == 2


def test_neighbouring_swap_and_lane_zero():
    lanes = capture(7, 32)
    lanes[0], lanes[1] = lanes[1], lanes[0]
    report = check_prbs(lanes)
    assert report.lane0_step == 28
    assert report.lanes[0].phase_of == 1 and report.lanes[1].phase_of == 0


def test_frame_lane_swapped_with_data_lane():
    lanes = capture(0, 32)
    lanes[FRAME_LANE], lanes[15] = lanes[15], lanes[FRAME_LANE]
    report = check_prbs(lanes)
    assert report.lanes[FRAME_LANE].phase_of == 15
    assert report.lanes[15].phase_of == FRAME_LANE


def test_reversed_lane():
    lanes = capture(3, 40)
    lanes[5] = reverse_beats(lanes[5])
    report = check_prbs(lanes)
    assert report.lanes[5].kind == REVERSED and report.lanes[5].text() == "reversed"
    assert sum(result.kind != GOOD for result in report.lanes) == 1

    # every lane reversed: no phase is found, and each is still named
    lanes = [reverse_beats(bits) for bits in capture(0, 32)]
    assert all(result.kind == REVERSED for result in check_prbs(lanes).lanes)


def test_reversal_never_matches_a_phase():
    for first in range(PERIOD):
        for lane in range(LANES):
            bits = [lane_bit(lane, first + index // 4, index % 4) for index in range(16)]
            reversed_bits = reverse_beats(bits)
            for step in range(PERIOD):
                assert reversed_bits != [SEQUENCE[(step + index) % PERIOD] for index in range(16)]


def test_bit_errors_and_stuck_lane():
    lanes = capture(0, 40)
    lanes[12][17] ^= 1
    lanes[12][90] ^= 1
    lanes[FRAME_LANE] = [0] * len(lanes[FRAME_LANE])
    report = check_prbs(lanes)
    assert report.lanes[12].kind == ERRORS and report.lanes[12].errors == 2
    assert report.lanes[12].text() == "errors 2"
    assert report.lanes[FRAME_LANE].kind == ERRORS
    assert report.lanes[FRAME_LANE].errors == sum(SEQUENCE[(1 + index) % PERIOD]
                                                   for index in range(160))


def test_offset_that_names_no_lane():
    lanes = capture(0, 32)
    lanes[6] = [SEQUENCE[(48 + 3 + index) % PERIOD] for index in range(128)]
    report = check_prbs(lanes)
    assert report.lanes[6].kind == PHASE and report.lanes[6].phase_of is None
    assert report.lanes[6].offset == 51


def test_short_capture_refused():
    with pytest.raises(ValueError):
        check_prbs(capture(0, 3))
    with pytest.raises(ValueError):
        check_prbs(capture(0, 8)[:16])


def test_clock_pattern():
    lanes = lanes_from_beats([(CLOCK_BEAT, CLOCK_FRAME)] * 10)
    assert check_clock(lanes) == [0] * LANES
    lanes[4] = reverse_beats(lanes[4])
    assert check_clock(lanes)[4] == 40


def test_testbench_constants():
    # The testbench types in the first PRBS-7 beats, so both sides must agree.
    text = TESTBENCH.read_text()
    found = re.findall(r"PRBS_BEAT_(\d+)\s*=\s*68'h([0-9A-Fa-f_]+)", text)
    assert len(found) >= 3, "no PRBS_BEAT_n constants in the testbench"
    for beat, value in found:
        data, frame = pattern_beat(int(beat))
        assert int(value.replace("_", ""), 16) == frame << 64 | data, f"beat {beat}"
    clock = re.search(r"CLOCK_PATTERN\s*=\s*68'h([0-9A-Fa-f_]+)", text)
    assert clock and int(clock.group(1).replace("_", ""), 16) == CLOCK_FRAME << 64 | CLOCK_BEAT


def write_capture(path, lanes, results):
    lines = [f"beat {data:016x} {frame:x}" for data, frame in beats_from_lanes(lanes)]
    lines += [f"lane {lane} {text}" for lane, text in enumerate(results)]
    path.write_text("\n".join(lines) + "\n")


def test_capture_compare(tmp_path, capsys):
    lanes = capture(0, 32)
    lanes[2], lanes[3] = lanes[3], lanes[2]
    results = [result.text() for result in check_prbs(lanes).lanes]
    path = tmp_path / "swap.txt"
    write_capture(path, lanes, results)
    assert main([str(path)]) == 0

    results[3] = "good"
    write_capture(path, lanes, results)
    assert main([str(path)]) == 1
    assert "DIFFERS" in capsys.readouterr().out
