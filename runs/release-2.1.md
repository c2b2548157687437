# Release 2.1

Release 2.1 is commit 927b8ad (tag `v2.1`). `make release JOBS=8` ran in
one command from a fresh clone of that commit, with an empty `build/`, on
21 December 2026, in 77 min 46 s, and met 9 of 9 parts. The Murphi models
ran first and alone, as the first stage of `make release`, and the other
parts then ran side by side. Nothing was run again by hand.

```
release: 9 of 9 parts met, PASS
Checkout                   met     commit 927b8adbb86b
Synthesis                  met     50,584 LUT4, 37,949 flops, 162 DP16KD
Timing, seeds 1 2 3 4      met     dec_clk slack seed 1 +1.26 ns, seed 2 +1.74 ns, seed 3 +1.85 ns, seed 4 +1.67 ns
Bitstream and flash image  met     USERCODE 0x4C5A0001, flash layout 9 of 9 checks
Rates                      met     11 rate tests passed on 32-block vectors
Line coverage              met     97.3 percent (2,779 of 2,857 lines); lzd_tx_pattern.sv 100.0, lzd_regs_eye.sv 100.0
Gate-level smoke test      met     smoke and four_streams and dict_header_errors and egress_prbs pass on the netlist
Four-state run             met     no unknown output after reset, image and engine with a dictionary, injected unknowns seen
Murphi models              met     21 model runs as expected, longest 79 s (credit_epoch_two_streams)
```

## Figures

| Part | Result |
|---|---|
| Synthesis | 50,584 LUT4, 4,191 CCU2C, 309 TRELLIS_DPR16X4, 37,949 TRELLIS_FF, 162 DP16KD, 2 EHXPLLL |
| Placement, seed 1 | 65,130 of 83,640 TRELLIS_COMB (77 percent), 162 of 208 DP16KD, 48 of 365 I/O |
| Timing, seed 1 (committed) | every clock met, no hold violation; `dec_clk` 98.33 MHz (1.26 ns), `rx_clk` 144.36 MHz (1.07 ns), `tx_clk` 146.39 MHz (1.17 ns) |
| Timing, seed 2 | every clock met, no hold violation; `dec_clk` 103.23 MHz (1.74 ns), `rx_clk` 146.31 (1.17 ns), `tx_clk` 144.63 (1.09 ns) |
| Timing, seed 3 | every clock met, no hold violation; `dec_clk` 104.45 MHz (1.85 ns), `rx_clk` 155.91 (1.59 ns), `tx_clk` 141.88 (0.95 ns) |
| Timing, seed 4 | every clock met, no hold violation; `dec_clk` 102.45 MHz (1.67 ns), `rx_clk` 141.84 (0.95 ns), `tx_clk` 146.39 (1.17 ns) |
| Clock crossings | every routed crossing on every seed within its bound (128 rows, none over) |
| Bitstream and flash image | seed 1's configuration packs with USERCODE 0x4C5A0001; the dual-boot flash image passes 9 of 9 layout checks |
| Rates, 32 blocks | 11 passed, 0 failed: 954.0 MB/s on 2:1, 953.8 shortest tokens, 953.8 offsets 1 to 8, 774.9 stream-FIFO stress, 774.7 on 96-byte blocks, 475.2 incompressible (floor 475.1), 515.0 one stream (floor 300), 953.3 two streams (floor 600), 916.1 `rate_dictionary`, 939.2 `rate_dictionary_copy`, 756.9 `rate_dictionary_small` (floor 750 each); 2.73 bytes a `dec_clk` cycle per engine with four streams, 5.90 with one |
| Coverage | 2,779 of 2,857 RTL lines, 97.3 percent, over the short set (65 Verilator tests, all passed); `lzd_tx_pattern.sv` 24 of 24, `lzd_regs_eye.sv` 51 of 51, `lzd_tx.sv` 45 of 45, `lzd_rx_lane.sv` 146 of 151, `lzd_rx_train.sv` 201 of 225 (89.3 percent), `lzd_supervisor.sv` 82 of 85 |
| Gate level | `smoke`, `four_streams`, `dict_header_errors` and `egress_prbs` pass on the synthesized netlist (3.3 to 3.7 us/s; model built in 1,254 s) |
| Four-state runs | `xcheck` (PRBS-7 entered, the clock pattern selected and the test mode left after reset, EGRESS_MODE bit 8 read at 1 and then 0), `xcheck_inject`, `xcheck_engine` and `xcheck_engine_inject` pass (Icarus) |
| Murphi models | 21 runs as expected, alone: passing runs 24.9 to 78.8 s (`credit_epoch` 62.6, `credit_epoch_two_streams` 78.8, `copy_pipeline_first_byte` 59.8, `copy_pipeline_first_word` 61.9); every mutation gives its counterexample in 0.0 to 61.6 s |

The coverage figure leaves out the constant functions that run only at
elaboration (commit c253798, `doc/verification.rst`). Without that change
the short set gave 2,779 of 2,910 lines, 95.5 percent, on the same RTL, and
`lzd_tx_pattern.sv` 24 of 33.

## Timing and the test-pattern path

nextpnr reports one worst path per clock. No worst `tx_clk` path of the
four seeds passes through the pattern generator, its register or the select
of the output register (checked by cell name along each reported path):

| Seed | Worst `tx_clk` path | Worst `dec_clk` path | Worst `rx_clk` path |
|---|---|---|---|
| 1 | scheduler `choose_credit` into `pick_next` (6.83 ns) | parser `at` into `tail_full`, 1.84 ns logic, 8.33 ns routing | training `choose` into `set_rotation` |
| 2 | output FIFO 3's block RAM into `staged_data` | parser `at` into `ptr` | eye report word select, `send_index` into `send_word` |
| 3 | `read_sync` into the words-read count (7.05 ns) | parser `ptr` into stream FIFO 3's queue | eye report word select |
| 4 | scheduler `abort_previous` logic | parser `reach` into `position_slow` | eye report word select |

On seeds 2 to 4 the worst `rx_clk` path is the eye report's word select
(one of 45 words into the word register, 6.42 to 7.06 ns), with at least
0.95 ns of slack. On release 2.0 the `rx_clk` slack was 1.40, 1.98, 2.43
and 1.76 ns; it is now 1.07, 1.17, 1.59 and 0.95 ns. `runs/pnr.md` run 10
has the table per seed.

The floorplan table is in the specification's Floorplan section, and
`runs/placement-release2.1-seed1.png` shows the placement of seed 1.

## Growth over release 2.0

`flow/unit_cells.py` charges every cell of the synthesized netlist to a unit
by its name. A cell is named after the net it drives, so a cell that ABC
merges across a unit boundary, or one that drives a net of the core level,
lands in another row. The engines' RTL did not change in release 2.1
(apart from the coverage markers, which are comments), so their rows move
by ABC's choices alone, by up to about 300 LUT4.

| Unit | LUT4, 2.0 | LUT4, 2.1 | Change | Flops, 2.0 | Flops, 2.1 | Change | DP16KD, 2.0 | DP16KD, 2.1 |
|---|---|---|---|---|---|---|---|---|
| engine parser and aligner | 19,932 | 20,221 | +289 | 9,347 | 9,347 | +0 | 0 | 0 |
| engine sequencer | 3,930 | 3,912 | -18 | 1,784 | 1,783 | -1 | 0 | 0 |
| engine dictionary | 815 | 827 | +12 | 740 | 739 | -1 | 8 | 8 |
| engine copy unit and history | 12,688 | 12,370 | -318 | 9,108 | 9,109 | +1 | 128 | 128 |
| engine packer, CRC and retire | 3,903 | 4,178 | +275 | 4,364 | 4,364 | +0 | 0 | 0 |
| stream and output FIFOs | 2,403 | 2,188 | -215 | 3,813 | 3,813 | +0 | 24 | 24 |
| ingress | 1,513 | 2,629 | +1,116 | 1,149 | 3,614 | +2,465 | 0 | 0 |
| egress | 1,361 | 1,629 | +268 | 1,501 | 1,773 | +272 | 0 | 0 |
| register port and image control | 1,874 | 1,601 | -273 | 2,777 | 2,483 | -294 | 2 | 2 |
| rest of the core | 465 | 956 | +491 | 328 | 853 | +525 | 0 | 0 |
| I/O ring and clocks | 69 | 73 | +4 | 70 | 71 | +1 | 0 | 0 |
| total | 48,953 | 50,584 | +1,631 | 34,981 | 37,949 | +2,968 | 162 | 162 |

The block RAM count is unchanged. The growth comes from three places:

* The eye report in the receiver: a 128-bit working map and a 143-bit held
  report for each of the nine lanes and the sweep count, about 2,460 flops
  with clock enables (the ingress row).
* The eye report registers: the word select that reads one of 45 report
  words in `rx_clk` (about 1,290 LUT4 in the out-of-context run of
  `lzd_regs_eye`, which the mapper builds from 4-input LUTs), the word and
  handshake registers, and the 45-word copy in 24 TRELLIS_DPR16X4. The
  netlist has only 235 LUT4 whose names carry `registers.eye`. The rest of
  the select is named after nets of the receiver or of the core level (the
  receiver's `train` hierarchy holds 2,187 LUT4, and about 400 LUT4 of the
  core row are named after chains that start at `core.egress_prbs`), which
  is why the ingress and core rows grow by about 1,600 LUT4 together while
  the register port row falls.
* The egress test patterns: the 17 sequence windows, the pattern register,
  the output register stage and the entry logic, 272 flops and about 270
  LUT4 (the egress row; 214 LUT4 in the out-of-context run).

`gray_to_binary` is now built as one reduction per bit, which adds about
nine LUT4 to each of the 16-bit counters it converts, in the egress and the
FIFOs.

## Tests of the release

The short set has 70 tests, 11 of them new in release 2.1 (the four eye
report tests, the six egress test-mode tests and `egress_status_counts`),
and the tests it already had for the dictionary windows and the management
reset sweep were changed (`runs/test_windows.md`). On the release commit
CI ran all 70 and passed (`runs/ci.md`). The faults of review rows L1 to L4,
put back one at a time, each made their covering test fail, and
`egress_prbs` failed on two swapped lanes and on a reversed lane
(`runs/link_diagnostics.md`). Planted rows P013 to P015 were drawn and
committed before their first run and are caught (`runs/planted.md`).

## What failed or was not run

* CI of the release commit passed every check in 20 min 49 s, 49 s over
  the 20-minute aim (`runs/ci.md`).
* The rate, coverage and gate runs used seed 1 of the testbench only, and
  the gate-level runs have zero delay.
* The models part runs the 21 runs of `run_models.sh models`; the 9 runs of
  its `findings` set (the specification's rules one at a time and the
  window sizes) are not part of `make release`. They ran with the model
  changes of `runs/models.md`, before the supervisor's decode reset order
  changed; of them only `spec_repeat_abort` has run since, and it still
  gave its counterexample.
* Out of context, the egress missed 167 MHz on seed 1 (166.03 MHz) and the
  ingress stayed below release 2.0's 185 MHz on seeds 2 and 5
  (`runs/ooc.md`); `make release` does not run the out-of-context timing.
* Nothing was run on a board: the eye report and the test patterns are the
  means to measure the frame lane's offset and the serializer bit order,
  and no measurement has been made.
