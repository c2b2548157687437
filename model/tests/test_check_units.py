# Beat file checker

import importlib.util
from pathlib import Path

import pytest

from lzdmodel import Status
from lzdmodel.egress import (LANE_RESET, Unit, UnitHeader, UnitType, block_units, credit_beat,
                             idle_beat, unit_beats)

ROOT = Path(__file__).resolve().parents[2]


@pytest.fixture(scope="module")
def checker():
    spec = importlib.util.spec_from_file_location("check_units",
                                                  ROOT / "model" / "check_units.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def capture():
    units = [Unit(UnitHeader(UnitType.RESYNC, link_up=False, epoch=0)),
             Unit(UnitHeader(UnitType.CREDIT), (credit_beat([3, 2, 1, 0]),))]
    units += block_units(2, 0x44, Status.GOOD, bytes(range(256)) * 3)
    units += block_units(1, 0x45, Status.LENGTH, b"", epoch=2)
    beats = [(LANE_RESET, 0)] * 2
    for index, unit in enumerate(units):
        beats += unit_beats(unit) + [idle_beat(index)]
    return beats


def write(path, beats, comment=True):
    lines = ["# frame beat"] if comment else []
    lines += [f"{nibble:x} {beat:016x}" for nibble, beat in beats]
    path.write_text("\n".join(lines) + "\n")
    return path


def test_good_capture_passes(checker, tmp_path, capsys):
    assert checker.main([str(write(tmp_path / "good.txt", capture()))]) == 0
    out = capsys.readouterr().out
    assert "5 units" in out and "0 failed" in out


def test_bit_error_fails(checker, tmp_path, capsys):
    beats = capture()
    nibble, beat = beats[10]
    beats[10] = (nibble, beat ^ 1 << 33)
    assert checker.main([str(write(tmp_path / "flip.txt", beats))]) == 1
    assert "FAILS [crc]" in capsys.readouterr().out


def test_poisoned_unit(checker, tmp_path, capsys):
    beats = capture()
    credit = Unit(UnitHeader(UnitType.CREDIT), (credit_beat([3, 2, 1, 0]),), poisoned=True)
    beats += unit_beats(credit) + [idle_beat()]
    path = write(tmp_path / "poison.txt", beats)
    assert checker.main([str(path)]) == 1
    assert "FAILS [poisoned]" in capsys.readouterr().out
    assert checker.main([str(path), "--allow-poisoned"]) == 0
    assert "1 poisoned as allowed" in capsys.readouterr().out


def test_frame_nibbles(checker, tmp_path, capsys):
    late = [(nibble & 0b1010 | 0b0101 if nibble else 0, beat) for nibble, beat in capture()]
    path = write(tmp_path / "late.txt", late)
    assert checker.main([str(path)]) == 1
    assert "FAILS [code]" in capsys.readouterr().out
    assert checker.main([str(path), "--controller-view"]) == 0


def test_capture_ending_inside_a_unit(checker, tmp_path, capsys):
    assert checker.main([str(write(tmp_path / "cut.txt", capture()[:-1]))]) == 1
    assert "FAILS [open]" in capsys.readouterr().out


@pytest.mark.parametrize("text", ["", "# nothing\n", "3 00ff\n3 1\n", "f\n", "3 xx\n",
                                  "1f 0\n", "3 10000000000000000\n"])
def test_unusable_files(checker, tmp_path, text):
    path = tmp_path / "bad.txt"
    path.write_text(text)
    assert checker.main([str(path)]) in (1, 2)


def test_missing_file(checker, tmp_path):
    assert checker.main([str(tmp_path / "absent.txt")]) == 2
