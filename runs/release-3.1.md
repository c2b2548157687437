# Release 3.1

Release 3.1 is commit 5849326. `make release JOBS=8` ran in one command
from a fresh clone of that commit, with an empty `build/`, on 23 December
2026, in 47 min 14 s, and met 10 of 10 parts. The Murphi models ran first
and alone, and the other parts then ran side by side. Nothing was run
again by hand. RELEASE reads 0x431.

Release 3.1 mends two faults of release 3.0 that were found at the
top-level ports, and adds nothing else.

* A block whose SOB reached an engine while its stream's soft reset was
  set never got a trailer. The sequencer held `flush` for as long as the
  bit was set, so the parser read and dropped every word, SOB words
  included, and no block opened; WORDS_READ counted the words and the
  credits came back, and with no drop there was no end-of-epoch record to
  fail the block either. The same flush cleared the parser and the record
  queue when the bit rose on an open block, so the start of a block already
  read behind it was lost as well. A soft reset no longer flushes. Every
  block open while the bit is set, one that starts then included, ends
  ABORT, and the sequencer drops the rest of that block's records up to the
  next start record while the parser keeps reading.
* The egress output register, check stage and framer all reset to the
  0xD idle beat, so the lanes carried idle beats instead of zeros through a
  `tx_clk` reset (about 1,600 beats for CONTROL bit 2 held 10 us) and two
  0xD beats in a row after it, and the framer's reset at a test-mode entry
  restarted the idle pair ahead of the pattern. The three stages now reset
  to a zero beat (frame code 0x0), and the framer runs on the `tx_clk`
  reset alone and keeps its idle phase while the pattern is on the lanes.

| Test | Release 3.0 RTL | Release 3.1 RTL |
|---|---|---|
| `soft_reset_idle_block` | fails: "timed out after 20 us waiting for the trailer of the block sent under the soft reset", the block has no trailer and no end-of-epoch record | passes, the block ends ABORT, WORDS_READ and credits match, the next block ends GOOD |
| `soft_reset_queued_block` | fails: the blocks whose last frame leaves 700 to 900 ns after the write that sets the bit get no trailer | passes on all eight timings, three of them with the SOB read under the bit |
| `soft_reset_back_to_back` | fails: B gets no trailer when its SOB was read before the bit rose | passes, A and B each end with one trailer; in three of five trials B's SOB was already read when the bit rose |
| `egress_reset_lanes` | fails (14 errors): idle beats on the lanes in reset, "0 reset beats for a tx_clk reset of 1627 beats", repeated 0xD | passes: 1,630 reset beats for a reset of 1,627, then 0xD and strict alternation |
| `egress_mode_alternation` | fails (8 errors): "the idle beat ahead of the PRBS-7 carries 0xD after one of 0xD" | passes: the idle beats around each pattern continue the alternation |
| every test (receiver's idle order and reset beats) | every test fails at power-up: "egress beat with frame lane 3 and data ffffffff0000ffff while the tx_clk domain is in reset" | passes |

The project has no ECO scripts, bitstream patches or metal-change files for
release 3.0, so nothing is left over from it: release 3.1 is synthesized,
placed and routed anew.

The tests of the first table were run on a copy of the tree with `rtl/`
of release 3.0 (commit e7e8b21) and on release 3.1, seed 1, with seeds 2
to 5 also passing on release 3.1 for the soft-reset tests.

```
Part                       Result  Figure
-------------------------  ------  ----------------------------------------
Checkout                   met     commit 584932665e51
Synthesis                  met     52,373 LUT4, 39,259 flops, 162 DP16KD
Timing, seeds 1 2 3 4      met     dec_clk slack seed 1 +1.64 ns, seed 2 +1.32 ns, seed 3 +1.18 ns, seed 4 +1.23 ns
Bitstream and flash image  met     USERCODE 0x4C5A0001, flash layout 9 of 9 checks
Committed seed repeated    met     seed 1 placed and routed twice, the same configuration (sha256 bb9c54016270)
Rates                      met     11 rate tests passed on 32-block vectors
Line coverage              met     97.9 percent (2,992 of 3,055 lines); lzd_tx.sv 100.0, lzd_tx_check.sv 100.0, lzd_tx_framer.sv 100.0, lzd_tx_prefetch.sv 100.0, lzd_tx_scheduler.sv 99.6, lzd_retire.sv 100.0, lzd_core.sv 100.0, lzd_regs.sv 98.5
Gate-level smoke test      met     smoke and four_streams and dict_header_errors and egress_prbs and output_fifo_parity pass on the netlist
Four-state run             met     no unknown output after reset, image and engine with a dictionary, injected unknowns seen
Murphi models              met     29 model runs as expected, longest 62 s (credit_epoch_lost_resync)
release: 10 of 10 parts met, PASS
```

The summary's coverage line names the files that release 3.0 changed. Of
the files that release 3.1 changes, `lzd_sequencer.sv`, `lzd_tx_framer.sv`,
`lzd_tx_check.sv` and `lzd_tx.sv` are at 100.0 percent and `lzd_regs.sv`
at 98.5; `lzd_engine_front.sv` has no line that Verilator annotates.

## Figures

| Part | Result |
|---|---|
| Synthesis | 52,373 LUT4, 4,222 CCU2C, 317 TRELLIS_DPR16X4, 39,259 TRELLIS_FF, 162 DP16KD, 2 EHXPLLL |
| Placement, seed 1 | 67,041 of 83,640 TRELLIS_COMB (80 percent), 162 of 208 DP16KD, 48 of 365 I/O |
| Timing, seed 1 (committed) | every clock met, no hold violation; `dec_clk` 102.21 MHz (1.64 ns), `rx_clk` 162.81 MHz (1.86 ns), `tx_clk` 136.61 MHz (0.68 ns) |
| Timing, seed 2 | every clock met, no hold violation; `dec_clk` 98.96 MHz (1.32 ns), `rx_clk` 156.99 (1.63 ns), `tx_clk` 138.16 (0.76 ns) |
| Timing, seed 3 | every clock met, no hold violation; `dec_clk` 97.54 MHz (1.18 ns), `rx_clk` 158.15 (1.68 ns), `tx_clk` 139.68 (0.84 ns) |
| Timing, seed 4 | every clock met, no hold violation; `dec_clk` 98.08 MHz (1.23 ns), `rx_clk` 139.49 (0.83 ns), `tx_clk` 148.02 (1.24 ns) |
| Clock crossings | every routed crossing within its bound on every seed (128 rows) |
| Bitstream and flash image | seed 1's configuration packs with USERCODE 0x4C5A0001; the dual-boot flash image passes 9 of 9 layout checks |

## Committed seed, reproduced

The synthesized netlist of the release run (sha256 2074d055c5e2...) is
byte for byte that of run 14 of `runs/pnr.md`, `make pnr` on the same RTL
before the commit, and all four seeds gave run 14's configurations again
(sha256 bb9c54016270, f04e599bc514, dde7e8e9e7b5 and fea3bc798204). The
release run placed and routed seed 1 a second time (`release-repeat`) with
the same configuration, so seed 1 of this netlist has given one result in
three runs.

## Timing

| Seed | Worst `tx_clk` path | Worst `dec_clk` path | Worst `rx_clk` path |
|---|---|---|---|
| 1 | `read_sync` into the words-read count (2.20 ns logic, 5.13 ns routing) | engine 3's aligner `held` into the sequencer queue (2.60 ns logic, 7.19 ns routing) | eye report word select (1.48 ns logic, 4.66 ns routing) |
| 2 | `marker_sync` into the markers-written count (2.20 ns logic, 5.05 ns routing) | engine 2's parser `at` into `tail_full` (1.95 ns logic, 8.16 ns routing) | eye report word select |
| 3 | `read_sync` into the words-read count (2.20 ns logic, 4.94 ns routing) | engine 0's aligner `held` into the sequencer queue (2.02 ns logic, 8.22 ns routing) | eye report word select |
| 4 | prefetch 2's load into the scheduler's stream choice (1.66 ns logic, 5.10 ns routing) | engine 1's parser `ptr` into stream FIFO 3's queue enable (2.02 ns logic, 8.19 ns routing) | eye report word select (1.66 ns logic, 5.53 ns routing) |

No worst path passes through the framer, the check stage's reset or the
output register, and none through the sequencer's soft-reset logic. The
`tx_clk` slack of seed 1, 0.68 ns, is the lowest of the run and lower than
release 3.0's 0.92 ns, on the Gray-to-binary conversion of the words-read
count, which release 3.1 did not change (70 percent of the path is
routing). The `dec_clk` slack is 1.18 ns or more on every seed, against
0.42 ns at worst in release 3.0.

The floorplan table is in the specification's Floorplan section, and
`runs/placement-release3.1-seed1.png` shows the placement of seed 1.

## Size against release 3.0

`flow/unit_cells.py` on the synthesized netlist, against the release 3.0
table of `runs/release-3.0.md`:

| Unit | LUT4, 3.0 | LUT4, 3.1 | Change | Flops, 3.0 | Flops, 3.1 | Change |
|---|---|---|---|---|---|---|
| engine parser and aligner | 20,065 | 20,026 | -39 | 9,353 | 9,350 | -3 |
| engine sequencer | 3,865 | 3,886 | +21 | 1,783 | 1,788 | +5 |
| engine dictionary | 821 | 820 | -1 | 740 | 739 | -1 |
| engine copy unit and history | 11,667 | 12,324 | +657 | 9,087 | 9,100 | +13 |
| engine packer, CRC and retire | 4,787 | 4,126 | -661 | 4,861 | 4,849 | -12 |
| stream and output FIFOs | 2,871 | 2,849 | -22 | 4,023 | 4,021 | -2 |
| ingress | 2,626 | 2,641 | +15 | 3,638 | 3,637 | -1 |
| egress | 2,502 | 2,552 | +50 | 2,112 | 2,117 | +5 |
| register port and image control | 1,776 | 2,201 | +425 | 2,798 | 3,197 | +399 |
| rest of the core | 1,301 | 911 | -390 | 801 | 407 | -394 |
| I/O ring and clocks | 38 | 37 | -1 | 59 | 54 | -5 |
| total | 52,319 | 52,373 | +54 | 39,255 | 39,259 | +4 |

The design grows by 54 LUT4 and 4 flops, and the block RAM count stays at
162. Release 3.1 changes no logic of the copy unit, the packer, the
register port or the rest of the core, so the large moves between those
rows come from how ABC merges cells and how the script charges a cell to a
unit by its name; they were not traced further.

## Rates

| Test | Aggregate (MB/s) | Floor (MB/s) | Release 3.0 (MB/s) |
|---|---|---|---|
| `rate_2to1` | 947.1 | 750 | 947.1 |
| `rate_short_tokens` | 946.9 | 750 | 946.9 |
| `rate_overlap` | 946.9 | 750 | 946.9 |
| `rate_fifo_stress` | 840.7 | 750 | 840.7 |
| `rate_small_blocks` (96-byte blocks) | 775.5 | 750 | 775.5 |
| `rate_incompressible` | 475.2 | 475.1 | 475.2 |
| `rate_dictionary` | 909.6 | 750 | 909.6 |
| `rate_dictionary_copy` | 932.7 | 750 | 932.7 |
| `rate_dictionary_small` (96-byte blocks) | 757.6 | 750 | 757.6 |
| `rate_one_stream` | 515.0 | 300 | 515.0 |
| `rate_two_streams` | 946.4 | 600 | 946.4 |

## Other parts

| Part | Result |
|---|---|
| Line coverage | 97.9 percent (2,992 of 3,055 lines) over the short set |
| Gate-level run | `smoke`, `four_streams`, `dict_header_errors`, `egress_prbs` and `output_fifo_parity` pass on the synthesized netlist, with the egress receiver's idle-order and reset-beat checks |
| Four-state run | `xcheck`, `xcheck_inject`, `xcheck_engine` and `xcheck_engine_inject` pass; EGRESS_ERRORS reads 0x00000000 after reset and 0x00210103 after both injections, with no unknown bit on any output |
| Murphi models | 29 runs as expected, alone, the longest 62 s (`credit_epoch_lost_resync`, 108 s in release 3.0's run). The models do not include the stream soft reset or the idle beats (`doc/protocol_models.rst`), so release 3.1 changes none of them |
| Bitstream and flash image | seed 1 packs with USERCODE 0x4C5A0001; the flash image passes 9 of 9 layout checks |

## What was not run or not met

* CI of the release commit passes in 11 min 14 s (`runs/ci.md`), on a
  host on which every stage ran faster than in release 3.0's CI.
* The rate, coverage and gate runs used seed 1 of the testbench only.
* Out of context one engine with its dictionary reaches 116 MHz on one
  seed of four, 118.81 MHz on seed 1 (`runs/ooc.md`).
* Seed 1's `tx_clk` slack of 0.68 ns is the lowest of the four seeds and
  below release 3.0's worst.
* Nothing was run on a board.
