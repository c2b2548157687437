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
    assert with_copy <= without + 1e-6 and steady <= steady_without + 1e-6
    assert 750 < with_copy < 950


def test_small_kind_limited_by_the_egress(rates):
    rate, steady, _ = rates.dictionary_case("rate_dictionary_small", 60, 24 / 7, step_us=0.005)
    plain, _, _ = rates.dictionary_case("rate_dictionary_small", 60, 24 / 7, shadow=False,
                                        step_us=0.005)
    assert rate < plain - 1 and rate < steady <= rates.egress_mbps(96) + 1e-6
    assert steady > 765


# egress on the release 3.0 unit format

def test_unit_beats_match_the_egress_model(rates):
    from lzdmodel import Status
    from lzdmodel.egress import block_units, unit_beats
    for size in (1, 8, 87, 88, 96, 512, 513, 1024, 65536):
        units = block_units(0, 1, Status.GOOD, bytes(size))
        assert sum(len(unit_beats(unit)) for unit in units) == rates.block_beats(size)
    assert rates.MAX_UNIT_BEATS == len(unit_beats(block_units(0, 1, Status.GOOD,
                                                              bytes(512))[0]))


def test_long_block_rate(rates, monkeypatch):
    # 127 units of 66 beats, one of 67, a 3-beat credit unit behind every second
    beats = 127 * 66 + 67 + 64 * 3
    assert rates.CREDIT_SPACING == 96
    assert rates.egress_mbps(65536) == pytest.approx(65536 * 125 / beats, abs=0.05)
    assert rates.egress_mbps(65536) == pytest.approx(948.0, abs=0.05)
    assert rates.egress_mbps(65536) / 4 < 2 * rates.ingress_payload_mbps() / 4

    # a credit unit behind every unit at the spacing of release 2.1
    monkeypatch.setattr(rates, "CREDIT_SPACING", 64)
    assert rates.egress_mbps(65536) == pytest.approx(927.4, abs=0.05)
    assert rates.egress_mbps(65536, legacy=True) == pytest.approx(955.0, abs=0.05)


def test_smallest_block(rates, monkeypatch):
    for rate in (rates.spec_small_block_mbps, rates.credit_period_mbps, rates.egress_mbps,
                 rates.bound_small_block_mbps):
        assert rates.smallest_block(rate) == 87
    assert rates.spec_small_block_mbps(96) == pytest.approx(775.8, abs=0.05)
    assert rates.credit_period_mbps(96) == pytest.approx(7 * 96 * 125 / (3 + 7 * 15))
    assert rates.bound_small_block_mbps(96) == pytest.approx(775.0, abs=0.05)

    # at the spacing of release 2.1 the smallest block would be 88 bytes
    monkeypatch.setattr(rates, "CREDIT_SPACING", 64)
    for rate in (rates.spec_small_block_mbps, rates.credit_period_mbps, rates.egress_mbps):
        assert rates.smallest_block(rate) == 88
    assert rates.credit_period_mbps(96) == pytest.approx(480 * 125 / 78)
    assert rates.bound_small_block_mbps(96) > 750 > rates.bound_small_block_mbps(94)
    assert rates.smallest_block(lambda size: rates.egress_mbps(size, legacy=True)) == 87


def test_credit_period_against_the_scheduler(rates):
    for size in range(8, 513, 8):
        assert rates.egress_mbps(size) == pytest.approx(rates.credit_period_mbps(size),
                                                        rel=0.002)


def test_credit_spacing(rates):
    bound = rates.CREDIT_SPACING - 1 + rates.MAX_UNIT_BEATS
    assert bound == 162
    assert rates.credit_gap_search() == bound
    for size in (96, 520, 65536):
        assert rates.egress_schedule([[size] * 8] * 4)[2] <= bound


def test_incompressible_floor(rates):
    # release 2.1 allowed 284 beats of egress tail for 475.1 MB/s
    link, tail, total, floor = rates.incompressible_floor(284)
    assert (round(link, 2), tail, floor) == (4409.86, 2.28, 475.1)
    assert rates.incompressible_tail_beats() == 4 * (66 + 3 + 3 + 3) + 1
    assert rates.incompressible_floor()[1:] == (2.41, pytest.approx(4414.17, abs=0.005), 475.0)


def test_fifo_case_from_empty_at_the_new_egress(rates, monkeypatch):
    _, _, two = rates.fifo_case(1024, blocks=2, step_us=0.1)
    monkeypatch.setattr(rates, "CREDIT_SPACING", 64)
    _, _, legacy = rates.fifo_case(1024, blocks=2, step_us=0.1,
                                   egress_total=rates.egress_mbps(65536, legacy=True))
    assert 700 < two < legacy < 710


def test_credit_spacing_option(rates, capsys):
    try:
        assert rates.main(["--quick", "--credit-spacing", "64"]) == 0
    finally:
        rates.CREDIT_SPACING = 96
    out = capsys.readouterr().out
    assert "rates: Egress payload, 65,536-byte blocks: 927.4 MB/s" in out
    assert "rates: Credit header spacing: 130 beats" in out
