# Release 2.1

Release 2.1 is commit 38b74bf. `make release JOBS=8` ran in
one command from a fresh clone of that commit, with an empty `build/`, on
21 December 2026, in 66 min 56 s, and met 9 of 9 parts. The Murphi models
ran first and alone, as the first stage of `make release`, and the other
parts then ran side by side. Nothing was run again by hand.

Commit 38b74bf replaces the first cut of release 2.1, commit 927b8ad, whose
run is at the end of this record. Its only RTL change is the ingress
training controller, which now keeps its state one-hot and is proven equal
to the earlier one at every port in every cycle (`runs/ooc.md`). The
commits between the two cuts also run the planted stage of CI at a lower
priority and add records. RELEASE still reads 0x421. The commit that records this run
changes only `runs/`, `README.md` and the floorplan table of
`doc/specification.rst`, none of which any part of `make release` reads.

```
release: 9 of 9 parts met, PASS
Checkout                   met     commit 38b74bf61269
Synthesis                  met     50,584 LUT4, 37,979 flops, 162 DP16KD
Timing, seeds 1 2 3 4      met     dec_clk slack seed 1 +1.32 ns, seed 2 +1.13 ns, seed 3 +1.94 ns, seed 4 +1.50 ns
Bitstream and flash image  met     USERCODE 0x4C5A0001, flash layout 9 of 9 checks
Rates                      met     11 rate tests passed on 32-block vectors
Line coverage              met     97.8 percent (2,791 of 2,853 lines); lzd_tx_pattern.sv 100.0, lzd_regs_eye.sv 100.0
Gate-level smoke test      met     smoke and four_streams and dict_header_errors and egress_prbs pass on the netlist
Four-state run             met     no unknown output after reset, image and engine with a dictionary, injected unknowns seen
Murphi models              met     21 model runs as expected, longest 75 s (credit_epoch_two_streams)
```

## Figures

| Part | Result |
|---|---|
| Synthesis | 50,584 LUT4, 4,207 CCU2C, 309 TRELLIS_DPR16X4, 37,979 TRELLIS_FF, 162 DP16KD, 2 EHXPLLL |
| Placement, seed 1 | 65,162 of 83,640 TRELLIS_COMB (78 percent), 162 of 208 DP16KD, 48 of 365 I/O |
| Timing, seed 1 (committed) | every clock met, no hold violation; `dec_clk` 98.92 MHz (1.32 ns), `rx_clk` 152.44 MHz (1.44 ns), `tx_clk` 159.26 MHz (1.72 ns) |
| Timing, seed 2 | every clock met, no hold violation; `dec_clk` 97.11 MHz (1.13 ns), `rx_clk` 160.57 (1.77 ns), `tx_clk` 146.18 (1.16 ns) |
| Timing, seed 3 | every clock met, no hold violation; `dec_clk` 105.34 MHz (1.94 ns), `rx_clk` 153.23 (1.47 ns), `tx_clk` 159.34 (1.72 ns) |
| Timing, seed 4 | every clock met, no hold violation; `dec_clk` 100.70 MHz (1.50 ns), `rx_clk` 150.60 (1.36 ns), `tx_clk` 132.47 (0.45 ns) |
| Clock crossings | every routed crossing on every seed within its bound (128 rows, none over) |
| Bitstream and flash image | seed 1's configuration packs with USERCODE 0x4C5A0001; the dual-boot flash image passes 9 of 9 layout checks |
| Rates, 32 blocks | 11 passed, 0 failed: 954.0 MB/s on 2:1, 953.8 shortest tokens, 953.8 offsets 1 to 8, 774.9 stream-FIFO stress, 774.7 on 96-byte blocks, 475.2 incompressible (floor 475.1), 515.0 one stream (floor 300), 953.3 two streams (floor 600), 916.1 `rate_dictionary`, 939.2 `rate_dictionary_copy`, 756.9 `rate_dictionary_small` (floor 750 each); 2.73 bytes a `dec_clk` cycle per engine with four streams, 5.90 with one |
| Coverage | 2,791 of 2,853 RTL lines, 97.8 percent, over the short set (65 Verilator tests, all passed); `lzd_tx_pattern.sv` 24 of 24, `lzd_regs_eye.sv` 51 of 51, `lzd_tx.sv` 45 of 45, `lzd_rx_lane.sv` 146 of 151, `lzd_rx_train.sv` 213 of 221 (96.4 percent), `lzd_supervisor.sv` 82 of 85 |
| Gate level | `smoke`, `four_streams`, `dict_header_errors` and `egress_prbs` pass on the synthesized netlist (3.5 to 3.7 us/s; model built in 1,161 s) |
| Four-state runs | `xcheck` (PRBS-7 entered, the clock pattern selected and the test mode left after reset, EGRESS_MODE bit 8 read at 1 and then 0), `xcheck_inject`, `xcheck_engine` and `xcheck_engine_inject` pass (Icarus) |
| Murphi models | 21 runs as expected, alone: passing runs 23.5 to 74.9 s (`credit_epoch` 59.7, `credit_epoch_two_streams` 74.9, `copy_pipeline_first_byte` 61.4, `copy_pipeline_first_word` 64.0); every mutation gives its counterexample in 0.0 to 57.5 s |

The rates are those of the first cut to the tenth of a MB/s, as a
cycle-exact controller should give. The coverage figure leaves out the
constant functions that run only at elaboration (commit c253798,
`doc/verification.rst`).

## Timing and the test-pattern path

nextpnr reports one worst path per clock. No worst `tx_clk` path of the
four seeds passes through the pattern generator, its register or the select
of the output register (checked by cell name along each reported path):

| Seed | Worst `tx_clk` path | Worst `dec_clk` path | Worst `rx_clk` path |
|---|---|---|---|
| 1 | abort synchronizer logic into the scheduler (6.28 ns) | parser `ptr` into stream FIFO 1's queue enable (10.11 ns) | eye report word select (6.56 ns) |
| 2 | scheduler logic into `pick_next` (6.84 ns) | retire `read_pointer` into `blocks_good` (10.30 ns) | eye report word select (6.22 ns) |
| 3 | `read_sync` into the words-read count (6.28 ns) | engine reset into the parser's `run` (9.50 ns) | eye report word select (6.52 ns) |
| 4 | scheduler `choose_credit` into `pick_next` (7.55 ns, 5.89 ns of it routing) | aligner `held` into the sequencer queue (9.93 ns) | eye report word select (6.64 ns) |

On every seed the worst `rx_clk` path is the eye report's word select
(`send_index` into `send_word`), and the training controller is no longer
on it. The `rx_clk` slack is 1.36 to 1.77 ns, against 0.95 to 1.59 ns at
the first cut and 1.40 to 2.43 ns in release 2.0. The `tx_clk` slack of
seed 4 fell to 0.45 ns, on scheduler logic that the release 2.1 RTL did
not change, with two long nets on the path; seeds 1 to 3 keep 1.16 to
1.72 ns. `runs/pnr.md` run 11 has the table per seed.

The committed seed's figures above do not reproduce. Four later runs of
seed 1 from this run's own netlist, constraints and script all gave one
other configuration, with every clock and hold met: `dec_clk` 100.57 MHz
(1.49 ns), `rx_clk` 142.13 MHz (0.96 ns), `tx_clk` 154.66 MHz (1.53 ns).
The two differ from the static placer's first iteration on, in the last
digits of a floating-point sum, while seeds 2 to 4 give the same figures
again (`runs/pnr.md`, "Run 11, seed 1 placed and routed again"). The
reproducible figures of the committed seed are therefore 1.49, 0.96 and
1.53 ns. Release 2.1 meets timing on all four seeds with either.

The floorplan table that the specification gave for release 2.1 came from
this run's seed 1. `flow/floorplan_report.py` on the reruns' routed design
gives:

| Engine | History rows | History columns | Stream FIFO | Output FIFO | Dictionary shadow | Longest history-copy net | Longest shadow-copy net |
|---|---|---|---|---|---|---|---|
| 0 | 22, 46, 70 | X4 to X31 | row 22, X33 to X40 | row 22, X91 to X93 | row 46, X49 to X69 | 51 tiles | 45 tiles |
| 1 | 22, 46, 70 | X28 to X120 | rows 22, 46, 70, X31 to X71 | row 22, X111 to X120 | row 46, X62 to X64 | 95 tiles | 42 tiles |
| 2 | 70, 82 | X55 to X120 | row 70, X31 to X37 | row 22, X109 to X114 | row 70, X91 to X93 | 63 tiles | 12 tiles |
| 3 | 22, 46, 70 | X22 to X87 | row 70, X42 to X49 | row 22, X100 to X105 | rows 46, 70, X64 to X82 | 78 tiles | 41 tiles |

against this run's seed 1:

| Engine | History rows | History columns | Stream FIFO | Output FIFO | Dictionary shadow | Longest history-copy net | Longest shadow-copy net |
|---|---|---|---|---|---|---|---|
| 0 | 22, 46, 70 | X4 to X71 | row 22, X35 to X42 | row 22, X91 to X93 | rows 22, 46, X44 | 68 tiles | 17 tiles |
| 1 | 22, 46, 70 | X28 to X120 | rows 46, 70, X35 to X69 | row 22, X118 to X120 | row 46, X96 to X98 | 94 tiles | 9 tiles |
| 2 | 70, 82 | X53 to X120 | row 70, X28 to X35 | row 22, X109 to X116 | row 70, X93 to X96 | 61 tiles | 8 tiles |
| 3 | 22, 46, 70 | X15 to X89 | row 70, X40 to X46 | row 22, X100 to X102 | row 46, X64 to X80 | 72 tiles | 25 tiles |

On both, the history of engines 0, 1 and 3 spans three rows and every
shadow is in a row of its engine's history. `runs/placement-release2.1-seed1.png`
shows the reruns' placement. The worst paths per seed above are those of
this run; the reruns' worst paths were not read.

## Growth over release 2.0

`flow/unit_cells.py` charges every cell of the synthesized netlist to a unit
by its name. A cell is named after the net it drives, so a cell that ABC
merges across a unit boundary, or one that drives a net of the core level,
lands in another row. The engines' RTL did not change in release 2.1
(apart from the coverage markers, which are comments), so their rows move
by ABC's choices alone, by up to about 330 LUT4. The figures are those of
the release run at commit 38b74bf.

| Unit | LUT4, 2.0 | LUT4, 2.1 | Change | Flops, 2.0 | Flops, 2.1 | Change | DP16KD, 2.0 | DP16KD, 2.1 |
|---|---|---|---|---|---|---|---|---|
| engine parser and aligner | 19,932 | 20,010 | +78 | 9,347 | 9,347 | +0 | 0 | 0 |
| engine sequencer | 3,930 | 3,878 | -52 | 1,784 | 1,784 | +0 | 0 | 0 |
| engine dictionary | 815 | 798 | -17 | 740 | 729 | -11 | 8 | 8 |
| engine copy unit and history | 12,688 | 12,363 | -325 | 9,108 | 9,119 | +11 | 128 | 128 |
| engine packer, CRC and retire | 3,903 | 4,212 | +309 | 4,364 | 4,364 | +0 | 0 | 0 |
| stream and output FIFOs | 2,403 | 2,409 | +6 | 3,813 | 3,813 | +0 | 24 | 24 |
| ingress | 1,513 | 2,627 | +1,114 | 1,149 | 3,641 | +2,492 | 0 | 0 |
| egress | 1,361 | 1,629 | +268 | 1,501 | 1,773 | +272 | 0 | 0 |
| register port and image control | 1,874 | 1,517 | -357 | 2,777 | 2,542 | -235 | 2 | 2 |
| rest of the core | 465 | 1,072 | +607 | 328 | 797 | +469 | 0 | 0 |
| I/O ring and clocks | 69 | 69 | +0 | 70 | 70 | +0 | 0 | 0 |
| total | 48,953 | 50,584 | +1,631 | 34,981 | 37,979 | +2,998 | 162 | 162 |

The block RAM count is unchanged. The growth comes from three places:

* The eye report in the receiver: a 128-bit working map and a 143-bit held
  report for each of the nine lanes and the sweep count, about 2,460 flops
  with clock enables (the ingress row). The one-hot training controller
  adds 27 flops to that row.
* The eye report registers: the word select that reads one of 45 report
  words in `rx_clk` (about 1,290 LUT4 in the out-of-context run of
  `lzd_regs_eye`, which the mapper builds from 4-input LUTs), the word and
  handshake registers, and the 45-word copy in 24 TRELLIS_DPR16X4. The
  netlist of this run has 354 LUT4 cells whose names carry
  `registers.eye`. The rest of the select is named after nets of the
  receiver or of the core level (2,220 LUT4 cells carry `receiver.train`),
  which is why the ingress and core rows grow by about 1,700 LUT4 together
  while the register port row falls.
* The egress test patterns: the 17 sequence windows, the pattern register,
  the output register stage and the entry logic, 272 flops and about 270
  LUT4 (the egress row; 260 LUT4 in the out-of-context run of the
  committed egress).

`gray_to_binary` is now built as one reduction per bit, which adds about
nine LUT4 to each of the 16-bit counters it converts, in the egress and the
FIFOs.

## Tests of the release

The short set has 70 tests, 11 of them new in release 2.1 (the four eye
report tests, the six egress test-mode tests and `egress_status_counts`),
and the tests it already had for the dictionary windows and the management
reset sweep were changed (`runs/test_windows.md`). CI of commit 38b74bf ran
all 70 and passed in 16 min 20 s (`runs/ci.md`). The faults of review rows
L1 to L4, put back one at a time on the first cut, each made their covering
test fail, and `egress_prbs` failed on two swapped lanes and on a reversed
lane (`runs/link_diagnostics.md`); the controller change leaves the ports
that those tests see cycle-exact, and those runs were not repeated. Planted
rows P013 to P015 were drawn and committed before their first run and are
caught (`runs/planted.md`), and P006 is caught in the one-hot controller.

## What failed or was not run

* The rate, coverage and gate runs used seed 1 of the testbench only, and
  the gate-level runs have zero delay.
* The models part runs the 21 runs of `run_models.sh models`; the 9 runs of
  its `findings` set (the specification's rules one at a time and the
  window sizes) are not part of `make release`. They ran with the model
  changes of `runs/models.md`, before the supervisor's decode reset order
  changed; of them only `spec_repeat_abort` has run since, and it still
  gave its counterexample.
* `make release` does not run the out-of-context timing. On the RTL of this
  commit the egress reaches 175.99 to 180.60 MHz on seeds 1 to 4 and the
  ingress 207.73 to 214.13 MHz on seeds 1 to 5 (`runs/ooc.md`).
* Nothing was run on a board: the eye report and the test patterns are the
  means to measure the frame lane's offset and the serializer bit order,
  and no measurement has been made.

## First cut, commit 927b8ad

The first cut ran `make release JOBS=8` in one command from a fresh clone of
commit 927b8ad in 77 min 46 s and met 9 of 9 parts:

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

Its `tx_clk` slack was 1.17, 1.09, 0.95 and 1.17 ns and its `rx_clk` slack
1.07, 1.17, 1.59 and 0.95 ns on seeds 1 to 4 (`runs/pnr.md` run 10). It was
not kept as the release for two reasons. CI of that commit took 20 min
49 s, 49 s over the 20-minute aim, and out of context its ingress stayed
below release 2.0's 185 MHz on seeds 2 and 5 (181.26 and 171.23 MHz).
