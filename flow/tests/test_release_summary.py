# Tests of the release summary

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "release_summary.py"
REPEATED_MODEL_LOG = Path(__file__).resolve().parent / "release_model_repeated.log"

STAT = """\
=== hornbeam_top ===
    77601 cells
     3375   CCU2C
      154   DP16KD
        2   EHXPLLL
    42284   LUT4
    31467   TRELLIS_FF
"""


def seed_block(seed, dec_slack="0.11", rx_verdict="met", hold=0):
    verdict = "met" if rx_verdict == "met" and hold == 0 else "failed"
    lines = [
        f"timing: seed {seed}",
        "  clock          achieved     target      slack",
        f"  dec_clk       88.33 MHz  87.50 MHz {float(dec_slack):7.2f} ns  met",
        f"  rx_clk       158.68 MHz 125.00 MHz    1.70 ns  {rx_verdict}",
        f"  hold: {hold} violations reported after routing",
        "  crossing                                delay      bound",
        "  dec_clk -> rx_clk                     3.14 ns    8.00 ns  bounded",
    ]
    if verdict == "failed":
        lines.append("  FAIL: clock rx_clk reaches 124.02 MHz of 125.00 MHz")
    lines.append(f"timing: seed {seed} {verdict}")
    return lines


def timing_log(blocks, verdict="PASS"):
    met = [line.split()[2] for block in blocks for line in block if line.endswith(" met")
           and line.startswith("timing: seed")]
    seeds = [block[0].split()[2] for block in blocks]
    return "\n".join([line for block in blocks for line in block]
                     + [f"timing: met on seeds {' '.join(met)} of {' '.join(seeds)}", f"timing: {verdict}"]) + "\n"


GOOD = {
    "release/commit.txt": "49c60d4e16c432fc6ffd2bc5fdc7af40926424db\n",
    "synth/stat.txt": STAT,
    "release/timing.log": timing_log([seed_block(1), seed_block(2, "0.43"), seed_block(3, "0.58"),
                                      seed_block(4, "0.27", rx_verdict="MISSED")]),
    "release/bit.log": "image: packing x/hornbeam.config with USERCODE 0x4C5A0001 (1280966657)\n"
                       "check_flash_image: USERCODE: ok, primary USERCODE 0x4c5a0001\n"
                       "check_flash_image: 9 passed, 0 failed\n",
    "release/rate.log": "gen_cases: wrote r/rate_2to1.vec (32 blocks, ratio 2.055, 8.4 s)\n"
                        "gen_cases: wrote r/rate_dictionary_small.vec (2000 blocks, 192000 bytes, "
                        "ratio 2.010, 60.1 s)\n"
                        "PASS rate_2to1 (128 s, 2288 us simulated, 17.9 us/s)\n"
                        "1 passed, 0 failed\n",
    "release/coverage.log": "PASS smoke (8 s, 146 us simulated, 18.5 us/s)\n1 passed, 0 failed\n"
                            "coverage: lzd_core.sv                  190 of   200 lines,  95.0%\n"
                            "coverage: lzd_regs.sv                  300 of   310 lines,  96.8%\n"
                            "coverage: lzd_retire.sv                 60 of    60 lines, 100.0%\n"
                            "coverage: lzd_tx.sv                     25 of    25 lines, 100.0%\n"
                            "coverage: lzd_tx_check.sv               70 of    72 lines,  97.2%\n"
                            "coverage: lzd_tx_framer.sv              40 of    40 lines, 100.0%\n"
                            "coverage: lzd_tx_prefetch.sv            50 of    50 lines, 100.0%\n"
                            "coverage: lzd_tx_scheduler.sv          200 of   210 lines,  95.2%\n"
                            "coverage: RTL total 2003 of 2205 lines, 90.8% (target 90%), 41 of them\n"
                            "coverage: PASS\n",
    "release/gate.log": "PASS smoke (25 s, 146 us simulated, 5.7 us/s)\n"
                        "PASS four_streams (36 s, 214 us simulated, 5.9 us/s)\n"
                        "PASS dict_header_errors (60 s, 244 us simulated, 4.1 us/s)\n"
                        "PASS egress_prbs (90 s, 325 us simulated, 3.6 us/s)\n"
                        "PASS output_fifo_parity (120 s, 400 us simulated, 3.3 us/s)\n"
                        "5 passed, 0 failed\ngate: PASS\n",
    "release/xcheck.log": "PASS xcheck (102 s)\nPASS xcheck_inject (58 s)\nPASS xcheck_engine (3 s)\n"
                          "PASS xcheck_engine_inject (23 s)\n4 passed, 0 failed\n",
    "pnr/seed1/hornbeam.config": ".device LFE5U-85F\n.tile R2C2:PLC2\n",
    "pnr/repeat1/hornbeam.config": ".device LFE5U-85F\n.tile R2C2:PLC2\n",
    "release/model.log": "== credit_epoch: credit_epoch.m  (expect pass)\n"
                         "credit_epoch: ok in 12.0 s (log p/credit_epoch.log)\n"
                         "== copy_pipeline: copy_pipeline.m  (expect pass)\n"
                         "copy_pipeline: ok in 95.3 s (log p/copy_pipeline.log)\n"
                         "\n== summary\n"
                         "credit_epoch ok 12.0 s; 100 states, 200 rules fired in 12s.\n"
                         "copy_pipeline ok 95.3 s; 300 states, 400 rules fired in 95s.\n"
                         "all runs as expected\n",
}


def summary(tmp_path, changes=None, removed=()):
    build = tmp_path / "build"
    for name, text in {**GOOD, **(changes or {})}.items():
        if name in removed:
            continue
        path = build / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--build", str(build)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout)
    return result, (build / "release" / "summary.txt").read_text()


def test_every_part_met(tmp_path):
    result, table = summary(tmp_path)
    assert result.returncode == 0
    assert "release: 10 of 10 parts met, PASS" in table
    assert "seed 1 +0.11 ns, seed 2 +0.43 ns, seed 3 +0.58 ns, seed 4 +0.27 ns (missed)" in table
    assert "90.8 percent" in table
    assert "lzd_tx.sv 100.0, lzd_tx_check.sv 97.2" in table
    assert "seed 1 placed and routed twice, the same configuration" in table
    assert "2 model runs as expected, longest 95 s (copy_pipeline)" in table


# The run_models.sh log names every run in its result line and again in its
# own summary, and this one repeats a result line as well.
def test_each_model_run_counted_once(tmp_path):
    result, table = summary(tmp_path, {"release/model.log": REPEATED_MODEL_LOG.read_text()})
    assert result.returncode == 0
    assert "3 model runs as expected, longest 60 s (credit_epoch)" in table


@pytest.mark.parametrize("changes, removed, reason", [
    ({}, ("release/model.log",), "model.log is missing"),
    ({"release/commit.txt": "\n"}, (), "no commit hash"),
    ({"release/timing.log": timing_log([seed_block(1, rx_verdict="MISSED"), seed_block(2), seed_block(3),
                                        seed_block(4)], "FAIL")},
     (), "committed seed 1 does not meet timing (clocks rx_clk missed)"),
    ({"release/timing.log": timing_log([seed_block(1, hold=3), seed_block(2), seed_block(3), seed_block(4)],
                                       "FAIL")},
     (), "committed seed 1 does not meet timing (3 hold violations)"),
    ({"release/timing.log": timing_log([seed_block(1)] + [seed_block(seed, rx_verdict="MISSED")
                                                          for seed in (2, 3, 4)], "FAIL")},
     (), "no seed other than 1 meets"),
    ({"release/timing.log": timing_log([seed_block(1), seed_block(2), seed_block(3)])},
     (), "seeds 1 2 3 reported, expected 1 2 3 4"),
    ({"release/timing.log": GOOD["release/timing.log"].replace("  hold: 0", "  hold time: 0", 1)},
     (), "unparsed line: hold time: 0"),
    ({"release/coverage.log": GOOD["release/coverage.log"].replace("90.8%", "89.9%")},
     (), "89.9 percent of RTL lines, below 90"),
    ({"release/coverage.log": GOOD["release/coverage.log"].replace("70 of    72", "64 of    72")},
     (), "lzd_tx_check.sv: 88.9 percent of its lines, below 90"),
    ({"release/coverage.log": GOOD["release/coverage.log"].replace("coverage: lzd_retire.sv ", "coverage: x ")},
     (), "no coverage line for lzd_retire.sv"),
    ({"release/gate.log": GOOD["release/gate.log"].replace("PASS egress_prbs (90 s, 325 us simulated, 3.6 us/s)\n", "")},
     (), "no result for egress_prbs"),
    ({"release/coverage.log": GOOD["release/coverage.log"].replace("PASS smoke", "FAIL smoke")
      .replace("1 passed, 0 failed", "0 passed, 1 failed")},
     (), "1 failed (smoke)"),
    ({"release/gate.log": GOOD["release/gate.log"].replace("PASS four_streams", "FAIL four_streams")},
     (), "four_streams failed"),
    ({"release/bit.log": GOOD["release/bit.log"].replace("0x4C5A0001", "0x4C5A0002")},
     (), "expected 0x4C5A0001"),
    ({"release/rate.log": GOOD["release/rate.log"].replace("32 blocks", "8 blocks")},
     (), "rate vectors of [8] blocks, expected 32"),
    ({"release/xcheck.log": "PASS xcheck (102 s)\n1 passed, 0 failed\n"}, (), "no result for xcheck_inject"),
    ({"release/xcheck.log": GOOD["release/xcheck.log"].replace("PASS xcheck_engine (3 s)\n", "")}, (),
     "no result for xcheck_engine"),
    ({"release/rate.log": GOOD["release/rate.log"].replace("(32 blocks", "(8 blocks")}, (),
     "expected 32"),
    ({"release/model.log": GOOD["release/model.log"].replace("copy_pipeline: ok in 95.3", "copy_pipeline: FAIL "
                                                              "time-out after 300 s in 300.0")
      .replace("copy_pipeline ok 95.3 s; 300 states, 400 rules fired in 95s.", "copy_pipeline FAIL time-out")
      .replace("all runs as expected", "1 run(s) failed")}, (), "model runs failed (copy_pipeline)"),
    ({"release/model.log": "== credit_epoch: credit_epoch.m  (expect pass)\n== summary\n"
                           "credit_epoch FAIL rumur\n1 run(s) failed\n"}, (), "model runs failed (credit_epoch)"),
    ({"release/model.log": GOOD["release/model.log"].replace("copy_pipeline: ok in 95.3 s (log p/copy_pipeline.log)\n",
                                                              "")},
     (), "no result line for copy_pipeline"),
    ({"release/model.log": GOOD["release/model.log"].replace("all runs as expected\n", "")},
     (), "no 'all runs as expected' line"),
    ({"synth/stat.txt": STAT.replace("LUT4", "LUT")}, (), "no count of LUT4"),
    ({"pnr/repeat1/hornbeam.config": ".device LFE5U-85F\n.tile R2C3:PLC2\n"}, (),
     "seed 1 placed and routed again gives another configuration"),
    ({}, ("pnr/repeat1/hornbeam.config",), "repeat1/hornbeam.config is missing"),
])
def test_a_miss_fails(tmp_path, changes, removed, reason):
    result, table = summary(tmp_path, changes, removed)
    assert result.returncode == 1
    assert "release: 9 of 10 parts met, FAIL" in table
    assert reason in table
