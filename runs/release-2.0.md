# Release 2.0

Release 2.0 is commit b6e8c2f. `make release JOBS=8` ran from
a fresh clone of that commit, with an empty `build/`, on 21 December 2026,
in 75 min 44 s. Every part ran in that one command. The Murphi part was run
a second time in the same checkout (`make release-model`), because two of
its runs had timed out under the load of the rest of the release run, as
described below. The summary at the end was written after that second run.

## Figures

| Part | Result |
|---|---|
| Synthesis | 48,953 LUT4, 4,161 CCU2C, 285 TRELLIS_DPR16X4, 34,981 TRELLIS_FF, 162 DP16KD, 2 EHXPLLL |
| Placement | 63,259 of 83,640 TRELLIS_COMB (76 percent), 162 of 208 DP16KD, 48 of 365 I/O |
| Timing, seed 1 (committed) | every clock met, no hold violation; `dec_clk` 105.94 MHz (1.99 ns), `rx_clk` 151.49 (1.40 ns), `tx_clk` 138.26 (0.77 ns) |
| Timing, seed 2 | every clock met, no hold violation; `dec_clk` 99.89 MHz (1.42 ns) |
| Timing, seed 3 | every clock met, no hold violation; `dec_clk` 105.51 MHz (1.95 ns), `tx_clk` 145.58 (1.13 ns) |
| Timing, seed 4 | every clock met, no hold violation; `dec_clk` 97.07 MHz (1.13 ns), `tx_clk` 132.45 (0.45 ns) |
| Clock crossings | every routed crossing on every seed within its bound (128 rows, none over) |
| Bitstream and flash image | seed 1's configuration packs with USERCODE 0x4C5A0001; the dual-boot flash image passes 9 of 9 layout checks |
| Rates, 32 blocks | 11 passed, 0 failed: 954.0 MB/s on 2:1, 953.8 shortest tokens, 953.8 offsets 1 to 8, 771.6 stream-FIFO stress, 774.7 on 96-byte blocks, 475.2 incompressible (floor 475.1, no credit wait), 515.0 one stream (floor 300), 953.3 two streams (floor 600), 916.1 `rate_dictionary`, 939.2 `rate_dictionary_copy`, 757.0 `rate_dictionary_small` (floor 750 each) |
| Coverage | 2,635 of 2,758 RTL lines, 95.5 percent, over the short set (53 Verilator tests); `lzd_dict.sv` 71 of 73 (97.3 percent), `lzd_regs_dict.sv` 74 of 76 (97.4 percent), `lzd_sequencer.sv` 170 of 170, `lzd_copy.sv` 229 of 235 |
| Gate level | `smoke`, `four_streams` and `dict_header_errors` pass on the synthesized netlist (2.6 to 2.9 us/s) |
| Four-state runs | `xcheck`, `xcheck_inject`, `xcheck_engine` and `xcheck_engine_inject` pass (Icarus) |
| Murphi models | 14 runs as expected on the second run: both models pass, the copy-pipeline model with and without the dictionary, and every mutation gives a counterexample |

```
timing: seed 1
  dec_clk      105.94 MHz  87.50 MHz    1.99 ns  met
  rx_clk       151.49 MHz 125.00 MHz    1.40 ns  met
  tx_clk       138.26 MHz 125.00 MHz    0.77 ns  met
  hold: 0 violations reported after routing
timing: met on seeds 1 2 3 4 of 1 2 3 4
timing: PASS
coverage: RTL total 2635 of 2758 lines, 95.5% (target 90%), 31 of them with a branch not taken
rate: aggregate 1192184 bytes in 1301.3 us, 916.1 MB/s        (rate_dictionary)
rate: aggregate 192000 bytes in 253.6 us, 757.0 MB/s          (rate_dictionary_small)
```

The run-9 section of `runs/pnr.md` has the worst paths of each seed, and
the specification's floorplan section the block RAM placement of seed 1.

## Growth over release 1.0

`flow/unit_cells.py` charges every cell of the synthesized netlist to a unit
by its name. A cell is named after the net it drives, so a LUT that ABC
merges across a unit boundary can land in the neighbouring unit, and the
small changes in units that did not change (parser, ingress, egress) are of
that kind.

| Unit | LUT4, 1.0 | LUT4, 2.0 | Change | Flops, 1.0 | Flops, 2.0 | DP16KD, 1.0 | DP16KD, 2.0 |
|---|---|---|---|---|---|---|---|
| engine parser and aligner | 20,170 | 19,932 | -238 | 9,347 | 9,347 | 0 | 0 |
| engine sequencer | 3,583 | 3,930 | +347 | 1,584 | 1,784 | 0 | 0 |
| engine dictionary | 0 | 815 | +815 | 0 | 740 | 0 | 8 |
| engine copy unit and history | 11,522 | 12,688 | +1,166 | 8,844 | 9,108 | 128 | 128 |
| engine packer, CRC and retire | 4,528 | 3,903 | -625 | 4,080 | 4,364 | 0 | 0 |
| stream and output FIFOs | 2,175 | 2,403 | +228 | 3,781 | 3,813 | 24 | 24 |
| ingress | 1,526 | 1,513 | -13 | 1,147 | 1,149 | 0 | 0 |
| egress | 1,372 | 1,361 | -11 | 1,486 | 1,501 | 0 | 0 |
| register port and image control | 1,102 | 1,874 | +772 | 1,779 | 2,777 | 2 | 2 |
| rest of the core | 579 | 465 | -114 | 522 | 328 | 0 | 0 |
| I/O ring and clocks | 69 | 69 | +0 | 70 | 70 | 0 | 0 |
| total | 46,626 | 48,953 | +2,327 | 32,640 | 34,981 | 154 | 162 |

* The dictionary unit of each engine (shadow, handshakes, the commit
  read-back with its byte-wide CRC-32 and the engine's own view) costs about
  200 LUT4, 185 flops and 2 block RAMs.
* The copy unit takes the shadow row into C1, checks the parity of 8 lanes
  and carries the shadow's parity bits into the history, about 290 LUT4 an
  engine.
* The sequencer gains the dictionary header checks, the history flag, the
  copy and bypass row counter and the offset limit that starts at D.
* The register port gains four dictionary register blocks (address, count,
  request payloads, CRC capture, refusal rules) and burst writes.
* The CRC compare moved from the retire stage into a registered stage of
  the CRC unit, which adds flops there. The LUT4 drop of that row is mostly
  the naming effect described above.

## What failed or was not run

* In the release run the copy-pipeline mutations `copy_pipeline_short_window`
  and `copy_pipeline_early_ram_data` ran past the 300 s limit of a model run
  (load average about 20) and were reported as failed. Alone they had found
  their counterexamples in 124 to 146 s (`runs/models.md`). `make
  release-model` was then run again in the same checkout, with two place
  and route seeds still running, and every run was as expected, those two in
  179 and 153 s. Both are within a factor of two of the limit, so a loaded
  machine can push them over it again.
* The Murphi line of the summary counts each of the 14 runs twice, once from
  its result line and once from the script's own summary, as in release 1.0.
* The rate, coverage and gate runs used seed 1 of the testbench only. The
  gate-level runs have zero delay, and on the netlist `dict_header_errors`
  does not check the shadow-word runs, which need a probe that the netlist
  does not keep.
* The engine was timed out of context in the working tree before the
  release commit (`runs/ooc.md`), not in this run, which has no such part:
  116.73 MHz on seed 1, 117.15 on seed 2, 117.67 on seed 4, and no
  convergence on seed 3.
* Nothing was run on a board.

## Summary

```
Part                       Result  Figure
-------------------------  ------  ----------------------------------------
Checkout                   met     commit b6e8c2f667c2
Synthesis                  met     48,953 LUT4, 34,981 flops, 162 DP16KD
Timing, seeds 1 2 3 4      met     dec_clk slack seed 1 +1.99 ns, seed 2 +1.42 ns, seed 3 +1.95 ns, seed 4 +1.13 ns
Bitstream and flash image  met     USERCODE 0x4C5A0001, flash layout 9 of 9 checks
Rates                      met     11 rate tests passed on 32-block vectors
Line coverage              met     95.5 percent (2,635 of 2,758 lines)
Gate-level smoke test      met     smoke and four_streams and dict_header_errors pass on the netlist
Four-state run             met     no unknown output after reset, image and engine with a dictionary, injected unknowns seen
Murphi models              met     28 model runs as expected
release: 9 of 9 parts met, PASS
```
