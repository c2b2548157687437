# Dictionary rate figures

import importlib.util
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]


@pytest.fixture(scope="module")
def rates():
    spec = importlib.util.spec_from_file_location("rates", ROOT / "model" / "rates.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_copy_only_after_commit_and_long_blocks(rates):
    blocks = rates.dictionary_blocks("rate_dictionary", 40)
    assert blocks[0][1] == 512
    for (previous, _), (_, cycles) in zip(blocks, blocks[1:]):
        assert cycles == (512 if previous > 61440 else 8)
    assert any(cycles == 512 for _, cycles in blocks[1:])


def test_copy_kind_copies_every_dictionary_block(rates):
    blocks = rates.dictionary_blocks("rate_dictionary_copy", 12)
    assert [cycles for _, cycles in blocks] == [0, 512] * 6
    assert all(size > 61440 for size, _ in blocks[::2])


def test_small_kind_bypasses(rates):
    blocks = rates.dictionary_blocks("rate_dictionary_small", 10)
    assert blocks == [(96, 512)] + [(96, 8)] * 9


def test_shadow_cycles_never_raise_the_rate(rates):
    floor = 1 / (1 / 6 + 1 / 8)
    with_copy, steady, cycles = rates.dictionary_case("rate_dictionary_copy", 4, floor)
    without, steady_without, _ = rates.dictionary_case("rate_dictionary_copy", 4, floor,
                                                       shadow=False)
    assert cycles == 1024
    assert with_copy < without and steady <= steady_without + 1e-6
    assert 750 < with_copy < 960


def test_small_kind_limited_by_the_egress(rates):
    rate, steady, _ = rates.dictionary_case("rate_dictionary_small", 60, 24 / 7, step_us=0.005)
    plain, _, _ = rates.dictionary_case("rate_dictionary_small", 60, 24 / 7, shadow=False,
                                        step_us=0.005)
    assert rate < plain - 1 and rate < steady <= rates.egress_mbps(96) + 1e-6
    assert steady > 770
