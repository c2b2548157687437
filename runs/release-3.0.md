# Release 3.0

Release 3.0 is commit 87ab3cb. `make release JOBS=8` ran in one command
from a fresh clone of that commit, with an empty `build/`, on 22 December
2026, in 1 h 25 min 50 s, and met 10 of 10 parts. The Murphi models ran first and alone, as the
first stage of `make release`, and the other parts then ran side by side.
Nothing was run again by hand. RELEASE reads 0x430.

Release 3.0 adds the egress unit check, output FIFO parity with poisoning,
the controller's recovery, two injection controls and an error record
(`doc/specification.rst`, sections Unit check, Output FIFO parity,
Receiving units and Recovery; `doc/interface.rst`, section Egress errors and
injection).

Commit 87ab3cb replaces the first cut, commit d635594, whose CI failed on
planted row P016 (`runs/planted.md`). It adds only records, documents, the
planted table and the egress bench's check that catches P016, none of
which `make release` reads, so that the release commit and its passing CI
are one commit. The run of the first cut, in 1 h 20 min 46 s, also met 10
of 10 parts, from the same synthesized netlist (sha256 9a8a17ab6a4f...),
with the same configuration on every seed and the same figures in every
part; its longest model run took 95.7 s against 108 s here. The figures
below hold for both runs.

```
Part                       Result  Figure
-------------------------  ------  ----------------------------------------
Checkout                   met     commit 87ab3cbd3f8a
Synthesis                  met     52,319 LUT4, 39,255 flops, 162 DP16KD
Timing, seeds 1 2 3 4      met     dec_clk slack seed 1 +1.67 ns, seed 2 +1.84 ns, seed 3 +1.10 ns, seed 4 +0.42 ns
Bitstream and flash image  met     USERCODE 0x4C5A0001, flash layout 9 of 9 checks
Committed seed repeated    met     seed 1 placed and routed twice, the same configuration (sha256 f6a7b015032e)
Rates                      met     11 rate tests passed on 32-block vectors
Line coverage              met     97.9 percent (2,984 of 3,047 lines); lzd_tx.sv 100.0, lzd_tx_check.sv 100.0, lzd_tx_framer.sv 100.0, lzd_tx_prefetch.sv 100.0, lzd_tx_scheduler.sv 99.6, lzd_retire.sv 100.0, lzd_core.sv 100.0, lzd_regs.sv 98.5
Gate-level smoke test      met     smoke and four_streams and dict_header_errors and egress_prbs and output_fifo_parity pass on the netlist
Four-state run             met     no unknown output after reset, image and engine with a dictionary, injected unknowns seen
Murphi models              met     29 model runs as expected, longest 108 s (credit_epoch_lost_resync)
release: 10 of 10 parts met, PASS
```

## Figures

| Part | Result |
|---|---|
| Synthesis | 52,319 LUT4, 4,244 CCU2C, 317 TRELLIS_DPR16X4, 39,255 TRELLIS_FF, 162 DP16KD, 2 EHXPLLL |
| Placement, seed 1 | 67,047 of 83,640 TRELLIS_COMB (80 percent), 162 of 208 DP16KD, 48 of 365 I/O |
| Timing, seed 1 (committed) | every clock met, no hold violation; `dec_clk` 102.49 MHz (1.67 ns), `rx_clk` 136.26 MHz (0.66 ns), `tx_clk` 145.52 MHz (1.13 ns) |
| Timing, seed 2 | every clock met, no hold violation; `dec_clk` 104.32 MHz (1.84 ns), `rx_clk` 149.03 (1.29 ns), `tx_clk` 149.03 (1.29 ns) |
| Timing, seed 3 | every clock met, no hold violation; `dec_clk` 96.78 MHz (1.10 ns), `rx_clk` 156.35 (1.60 ns), `tx_clk` 141.18 (0.92 ns) |
| Timing, seed 4 | every clock met, no hold violation; `dec_clk` 90.81 MHz (0.42 ns), `rx_clk` 147.17 (1.21 ns), `tx_clk` 142.17 (0.97 ns) |
| Clock crossings | every routed crossing within its bound on every seed (128 rows) |
| Bitstream and flash image | seed 1's configuration packs with USERCODE 0x4C5A0001; the dual-boot flash image passes 9 of 9 layout checks |

## Committed seed, reproduced

`make release` now places and routes the committed seed a second time from
the same netlist (`release-repeat`) and compares the two configurations.
Both runs of seed 1 gave the configuration with sha256 f6a7b015032e..., so
the committed figures above come out again from the release commit.

The synthesized netlist of the release run is byte for byte that of run 12
of `runs/pnr.md`, which placed and routed it before the commit, and seeds 2
to 4 of the release run gave the same configurations as run 12 (sha256
15e59acf2bf9, 74bcdf14b9b5 and e77970e2a8b1). Its seed 1 gave f6a7b015032e... as well, so
seed 1 of this netlist has now been placed and routed three times with one
result.

## Timing

`tx_clk` keeps 0.92 ns or more on every seed, against 0.45 ns at worst in
release 2.1, and no worst `tx_clk` path passes through the check generator,
the parity checker or the poisoning logic:

| Seed | Worst `tx_clk` path | Worst `dec_clk` path | Worst `rx_clk` path |
|---|---|---|---|
| 1 | output FIFO 2's block RAM into its read-side staging register (4.26 ns logic, 2.61 ns routing) | parser `at` into `tail_full` (1.84 ns logic, 7.92 ns routing) | eye report word select (1.48 ns logic, 5.86 ns routing) |
| 2 | scheduler `check_next` into prefetch 1's load (1.84 ns logic, 4.88 ns routing) | parser `ptr` into stream FIFO 3's queue enable (2.02 ns logic, 7.57 ns routing) | eye report word select |
| 3 | `read_sync` into the words-read count (2.19 ns logic, 4.89 ns routing) | sequencer `written` into `op` (2.19 ns logic, 8.14 ns routing) | eye report word select |
| 4 | `read_sync` into the words-read count (2.19 ns logic, 4.84 ns routing) | aligner `held` into the sequencer queue (2.60 ns logic, 8.42 ns routing) | eye report word select |

The `check_next` path of seed 2 is the scheduler's check cycle choosing
the prefetch load, not the CRC. Seed 4's `dec_clk` slack of 0.42 ns is the
lowest of the run, on engine logic that release 3.0 did not change, with
78 percent of the path in routing. Seed 1's `rx_clk` slack is 0.66 ns on
the eye report's word select, which release 3.0 did not change either
(0.96 ns on the reruns of release 2.1's seed 1).

The floorplan table is in the specification's Floorplan section, and
`runs/placement-release3.0-seed1.png` shows the placement of seed 1.

## Growth over release 2.1

`flow/unit_cells.py` charges every cell of the synthesized netlist to a unit
by its name, so a cell that ABC merges across a unit boundary, or one that
drives a net of the core level, lands in another row. The engines' parser,
sequencer, dictionary and copy unit did not change, so their rows move by
ABC's choices alone (the copy unit and history row by 696 LUT4).

| Unit | LUT4, 2.1 | LUT4, 3.0 | Change | Flops, 2.1 | Flops, 3.0 | Change | DP16KD, 2.1 | DP16KD, 3.0 |
|---|---|---|---|---|---|---|---|---|
| engine parser and aligner | 20,010 | 20,065 | +55 | 9,347 | 9,353 | +6 | 0 | 0 |
| engine sequencer | 3,878 | 3,865 | -13 | 1,784 | 1,783 | -1 | 0 | 0 |
| engine dictionary | 798 | 821 | +23 | 729 | 740 | +11 | 8 | 8 |
| engine copy unit and history | 12,363 | 11,667 | -696 | 9,119 | 9,087 | -32 | 128 | 128 |
| engine packer, CRC and retire | 4,212 | 4,787 | +575 | 4,364 | 4,861 | +497 | 0 | 0 |
| stream and output FIFOs | 2,409 | 2,871 | +462 | 3,813 | 4,023 | +210 | 24 | 24 |
| ingress | 2,627 | 2,626 | -1 | 3,641 | 3,638 | -3 | 0 | 0 |
| egress | 1,629 | 2,502 | +873 | 1,773 | 2,112 | +339 | 0 | 0 |
| register port and image control | 1,517 | 1,776 | +259 | 2,542 | 2,798 | +256 | 2 | 2 |
| rest of the core | 1,072 | 1,301 | +229 | 797 | 801 | +4 | 0 | 0 |
| I/O ring and clocks | 69 | 38 | -31 | 70 | 59 | -11 | 0 | 0 |
| total | 50,584 | 52,319 | +1,735 | 37,979 | 39,255 | +1,276 | 162 | 162 |

The block RAM count is unchanged. The growth comes from four places:

* The egress (+873 LUT4, +339 flops): the check stage with its four
  registered CRC shares a beat and the state, the check cycle and the
  registered pop enables of the scheduler, the parity trees at the four
  prefetches, and the error counters with their Gray copies.
* The retire stages (+575 LUT4, +497 flops over four engines): the
  registered result ahead of each queue (72 flops an engine), the parity
  tree, and two more bits in every queue entry (317 TRELLIS_DPR16X4
  against 309).
* The flip injection beside the output FIFOs (+462 LUT4, +210 flops): a
  72-bit one-hot mask and its XOR into each output FIFO's write data.
* The register port (+259 LUT4, +256 flops): the 48-bit synchronizer of
  the Gray counters, their conversion, the last-seen copies, the
  saturating sums of EGRESS_ERRORS and the injection registers.

## Rates

| Test | Aggregate (MB/s) | Floor (MB/s) | Release 2.1 (MB/s) |
|---|---|---|---|
| `rate_2to1` | 947.1 | 750 | 954.0 |
| `rate_short_tokens` | 946.9 | 750 | 953.8 |
| `rate_overlap` | 946.9 | 750 | 953.8 |
| `rate_fifo_stress` | 840.7 | 750 | 774.9 |
| `rate_small_blocks` (96-byte blocks) | 775.5 | 750 | 774.7 |
| `rate_incompressible` | 475.2 | 475.1 | 475.2 |
| `rate_dictionary` | 909.6 | 750 | 916.1 |
| `rate_dictionary_copy` | 932.7 | 750 | 939.2 |
| `rate_dictionary_small` (96-byte blocks) | 757.6 | 750 | 756.9 |
| `rate_one_stream` | 515.0 | 300 | 515.0 |
| `rate_two_streams` | 946.4 | 600 | 953.3 |

The long-block tests fall by about 7 MB/s, because the egress now sets the
rate on long 2:1 blocks (948.0 MB/s in `model/rates.py`). The 96-byte
tests keep their rate, because the trailer rides in the data unit and
credit units are 96 beats apart. `rate_incompressible` still checks
against release 2.1's floor of 475.1 MB/s, 0.1 MB/s above the 475.0 MB/s
that the longer egress tail of the new format allows. Every test measures
from the first frame with empty FIFOs.

## Other parts

| Part | Result |
|---|---|
| Line coverage | 97.9 percent (2,984 of 3,047 lines) over the short set; every RTL file that release 3.0 changes at 98.5 percent or more: `lzd_tx.sv`, `lzd_tx_check.sv`, `lzd_tx_framer.sv`, `lzd_tx_prefetch.sv`, `lzd_retire.sv` and `lzd_core.sv` 100.0, `lzd_tx_scheduler.sv` 99.6 (226 of 227), `lzd_regs.sv` 98.5 (134 of 136) |
| Gate-level run | `smoke`, `four_streams`, `dict_header_errors`, `egress_prbs` and `output_fifo_parity` pass on the synthesized netlist (the last in 207 s, 598 us simulated) |
| Four-state run | `xcheck`, `xcheck_inject`, `xcheck_engine` and `xcheck_engine_inject` pass. The image reads EGRESS_ERRORS 0x00000000 after reset and 0x00210103 after a flip into output FIFO 1 and a poison request, with no unknown bit on any output |
| Murphi models | 29 runs as expected, alone, the longest 108 s (`credit_epoch_lost_resync`, 95.7 s in the first cut's run); the three new mutations give their counterexamples |
| Bitstream and flash image | seed 1 packs with USERCODE 0x4C5A0001; the flash image passes 9 of 9 layout checks |

## What was not run or not met

* CI of the first cut, d635594, failed: planted row P016 survived every
  check (`runs/planted.md`). CI of the release commit 87ab3cb passes in
  18 min 37 s (`runs/ci.md`).
* The longest model run, `credit_epoch_lost_resync`, took 108 s in this
  run and 95.7 s in the first cut's, around the 100 s aimed at.
* The rate, coverage and gate runs used seed 1 of the testbench only.
* Out of context, one engine with its dictionary reaches 116 MHz on one
  seed of four (`runs/ooc.md`).
* Nothing was run on a board.
