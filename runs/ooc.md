# Out-of-context timing

Each unit is synthesized alone (`synth_ecp5 -nowidelut`) and placed and
routed with `nextpnr-ecp5 --out-of-context --placer static` at about a third
above its clock, because the full device takes that margin back. The run is
`make ooc` (`flow/ooc_all.sh`), seed 1, on commit 0204226 with the FIFO change
of the same day. Figures are the routed maximum frequencies.

| Unit | Clock | Goal (MHz) | Achieved (MHz) | TRELLIS_COMB | Flops | DP16KD |
|---|---|---|---|---|---|---|
| `lzd_engine` (one engine) | `dec_clk` | 116 | 114.61 (missed; 117.16 and 117.21 on seeds 3 and 4, seed 2 not placed) | 12,939 | 5,969 | 32 |
| `lzd_rx` | `rx_clk` | 167 | 185.25 (187.41 and 188.36 on seeds 2 and 3) | 2,240 | 1,210 | 0 |
| `lzd_tx` | `tx_clk` | 167 | 176.77 | 1,759 | 1,471 | 0 |
| `lzd_regs` | `mgmt_clk` | 67 | 115.51 | 1,492 | 1,939 | 2 |
| `lzd_regs` | `spi_sck` | 67 | 103.01 | | | |
| `lzd_supervisor` | `osc_clk` | 133 | 273.00 | 107 | 79 | 0 |
| `lzd_dcfifo` 1,024 by 72 | both | 167 | 228.00 write, 175.78 read | | 353 | 4 |

The engine row is for the fifth attempt below, and the `lzd_rx` row is
for the registered training strobes at the end. The rest of this paragraph
is for commit e6eefcd, after the fourth attempt. The
engine's back end alone reaches 146.39 MHz (seed 1) and 143.70 MHz
(seed 3). The front end alone reaches 107.35 MHz (seed 1) and 111.00 MHz
(seed 2). The engine's worst path is in the parser:

```
clk-to-q  0.40  0.40 Source front.parser.run_TRELLIS_FF_Q_16.Q
logic     0.35  1.77 Source front.parser.tail_last_..._CCU2C_COUT$CCU2_COMB0.FCO
...
logic     0.18  8.83 Source front.parser.at_next_LUT4_Z_22.F
setup     0.00  8.95 Source front.parser.at_TRELLIS_FF_Q_15.DI
2.77 ns logic
```

## Engine: three attempts at 116 MHz

Three restructurings of the parser were placed and routed against the
baseline. None beat it on both seeds, so the parser stays as it was.

| Variant | `lzd_engine` seed 1 | seed 2 | seed 3 | Front end alone, seed 1 | 2:1 bytes a cycle |
|---|---|---|---|---|---|
| Baseline (in the tree) | 111.72 | 110.86 | | 107.35 | 6.07 |
| Per-slot counts precomputed, one-hot tail rotation, step enable last | 97.13 | 99.58 | | 102.99 | 6.07 |
| Next pointer as a sum of per-step terms, tail target registered | 112.30 | | 108.19 | 101.74 | 6.07 |
| As above, the tail of a long token one cycle later | 114.17 | 105.44 | 110.58 | 87.73 | 5.99 |

The limiting paths are 6 to 8 LUT levels in the token loop, and 70 to 85
percent of their delay is routing. Three paths trade places from seed to
seed: the window pointer through the byte-count select into the next pointer
(11.40 ns, 9.74 ns of it routing), the pointer through the one-step decision
into the clock enable of about 80 pointer and run registers (9.48 ns), and
the extension count through its adder and compare (9.83 ns). The untried
next steps are the per-slot count precompute on its own, duplicated step
enables per register group, and an extension-byte step spread over two
cycles, which the format allows.

A fourth attempt tried the three untried ideas one at a time on seeds 1 and
2, and kept only a change that improved both.

| Variant | Seed 1 | Seed 2 | Seed 3 | Kept |
|---|---|---|---|---|
| Baseline | 111.72 | 110.86 | 109.31 | |
| Per-slot count precompute alone | 107.93 | 116.78 | | no |
| Separate step enables for pointer and run registers | 112.57 | 109.02 | | no |
| Extension byte over two cycles | 112.22 | 114.64 | 112.96 | yes |
| One-hot plan pointer rotated by the move | 117.04 | 102.00 | | no |
| Extension over two cycles with the per-slot precompute | 105.46 | 108.57 | | no |
| Extension over two cycles with the rotated plan pointer | 112.59 | 112.73 | | no |

With the kept change the parser takes an extension byte only when no add is
pending, and the run or match register takes the sum in the next cycle. The
2:1 rate of the front end falls from 6.07 to 5.85 bytes a cycle and the
incompressible rate from 7.71 to 7.48, far above the floors of 3.43 and
5.45. The worst paths are now 8.7 to 8.9 ns, of which 6.4 to 7.3 ns is
routing. The spread between seeds is large: one variant gave 107.93 and
116.78 MHz on two seeds.

The engine therefore leaves 28 to 31 percent of margin over 87.5 MHz out of
context, not the third that was aimed at. In the full device `dec_clk` met
87.5 MHz on two of four seeds in run 3 (`runs/pnr.md`).

## Engine: a token loop without a shared step enable

The fifth attempt leaves the per-position decode as it was and changes how
a step is taken. Before it, every register that a step changes shared one
clock enable, and the step decision (the pointer's select of the per-position
one-step flag, combined with the quick and planned steps) drove it into about
80 flops. Seed 1's limiting path ended on that enable. Seeds 2 and 3 were
limited by the pointer's path into the per-slot byte counts, which ended in
a subtraction per byte position.

The changes are these:

- The one-hot pointer is updated bit by bit. Each bit ORs the at most eleven
  positions that can step onto it, each gated by its own one-step flag and
  step, and keeps its value where the position under it cannot go. Streams of
  eight literals and extension bytes move it the same way with the
  per-position one-byte and eight-byte flags. Registers alone choose which of
  these applies, so no step decision reaches the pointer.
- In token mode only the binary pointer, the state and the end flag wait for
  the one-step decision. The run, the match nibble and the tail flags load
  every cycle, because they are read only after a step has left token mode.
- A long token's tail rotates the one-hot pointer by a one-hot distance that
  is decoded a cycle ahead, in place of decoding the sum of pointer and run.
  The planned pointer is decoded where it is used.
- A committed plan now takes priority over the other steps. The two never
  meet, and the engine front unit bench checks that in every cycle.
- The byte index is subtracted from the three prepared slot counts ahead of
  the select, so the pointer's path into the counts ends in a mux.
- The sequencer loads its operation fields on a condition that leaves out
  the offset and match checks. Only the valid flag and the match byte count
  wait for those carry chains.

Each variant was run with `flow/ooc.sh lzd_engine 116 DIR SEED` on seeds 1
to 3 side by side. The baseline is the tree before the attempt, and its three
figures repeat those of the fourth attempt exactly. A run whose static
placement had not converged after about 3,000 iterations (a converging run
takes about 510) was stopped, and its cell says so.

| Variant | Seed 1 | Seed 2 | Seed 3 | Mean | LUT4 | FF | CCU2C |
|---|---|---|---|---|---|---|---|
| Baseline | 112.22 | 114.64 | 112.96 | 113.27 | 9,158 | 5,819 | 667 |
| Go decision folded into every per-position value | 101.82 | 103.28 | 101.99 | 102.36 | 10,195 | 6,396 | 663 |
| As above, with the count subtraction ahead of the select | 100.42 | 97.38 | 92.19 | 96.66 | 10,562 | 6,396 | 965 |
| Per-bit pointer, small step decision, tail distance per position | not placed | 105.63 | 103.87 | | 10,124 | 6,299 | 809 |
| As above, tail by rotation of the pointer by the run | 110.30 | 114.50 | not placed | | 9,943 | 5,947 | 809 |
| As above, sequencer fields on a wider enable | 108.35 | 112.56 | 115.73 | 112.21 | 10,021 | 5,947 | 803 |
| As above, tail distance decoded a cycle ahead | 108.18 | 116.00 | 117.52 | 113.90 | 10,046 | 5,969 | 809 |
| As above, three unused selects removed (kept) | 114.61 | not placed | 117.16 | | 10,017 | 5,969 | 809 |

Folding the go decision into each position's values added a logic level to
the per-position decode, which has no lag to spare, and that decode then
limited every seed. The last two rows hold the same logic, but removing the
unused selects changed the netlist, so the kept tree was placed and routed
again. Seed 4 was added because the kept tree did not place on seed 2. On
seed 4 the baseline reaches 112.42 MHz and the kept tree 117.21 MHz, so the
kept tree's three placed seeds (1, 3 and 4) average 116.33 MHz.

The limiting paths have 6 to 8 LUT levels, and 73 to 81 percent of their
delay is routing:

| Run | Fmax (MHz) | Path | Delay (ns) | Routing (ns) |
|---|---|---|---|---|
| Baseline, seed 1 | 112.22 | pointer through the one-step select into the shared enable (7 levels) | 8.91 | 7.26 |
| Baseline, seed 2 | 114.64 | pointer through the held slots into the byte counts (7 levels, 1 carry chain) | 8.72 | 6.39 |
| Baseline, seed 3 | 112.96 | as seed 2 | 8.85 | 6.52 |
| Kept, seed 1 | 114.61 | window byte through the per-position decode into the next position (6 levels, 1 carry chain) | 8.73 | 6.51 |
| Kept, seed 3 | 117.16 | as seed 1 (7 levels) | 8.53 | 6.88 |
| Kept, seed 4 | 117.21 | pointer through the token's run into the tail distance register (8 levels) | 8.53 | 6.70 |
| Previous row of the table, seed 1 | 108.18 | tail flag through the tail distance and the rotation into the pointer (8 levels) | 9.24 | 7.41 |

```
clk-to-q  0.40  front.parser.slot_data_TRELLIS_FF_Q_17.Q
...
setup     0.00  front.parser.position_next_TRELLIS_FF_Q_108.DI
total 8.73 ns, routing 6.51 ns, 6 LUT levels and a carry chain (kept, seed 1)
```

None of the kept tree's limiting paths runs from the pointer back to the
pointer. The per-position decode limits seeds 1 and 3, and the
pointer's select of the token's run into the tail distance limits seed 4.
The mean over seeds 1 to 3 rises from 113.27 to 113.90 MHz for the structure
with the unused selects, and the kept tree reaches 114.61, 117.16 and
117.21 MHz on the seeds that placed. The 116 MHz goal is still missed on
seed 1, and the spread between seeds (108.18 to 117.52 MHz for one netlist)
is set by placement more than by logic depth. The attempt is about 10
percent larger in LUT4. In three of its 22 runs the static placer did not
converge, which did not happen in the four baseline runs, so a full-device
run with this tree may need another seed.

The front end's cycle counts do not change. The engine front unit bench
gives 5.85 bytes a cycle on 2:1 data, 6.17 on the shortest tokens and 7.48
on incompressible data, the same counts as before, and with `--full --seed 2`
5.90, 6.20 and 7.52, again the same counts. In the top-level testbench
(8 rate blocks) `rate_2to1` reaches 951.0 MB/s and `rate_short_tokens`
950.4 MB/s, 2.73 to 2.74 bytes a `dec_clk` cycle per engine, with the
ingress as the limit.

The kept tree passes the engine front unit bench (seed 1, and `--full` with
seed 2), the engine back unit bench, the engine bench with the real front
end, the top-level tests `smoke`, `four_streams`, `malformed`,
`short_frames`, `review1_short_frames`, `review2_partial_tail`,
`review3_check_error` and `all_vectors`, and the two rate tests above. The
top-level runs were built from commit 4114975 with the changed engine files
in place. The front end alone and the full device were not placed and
routed again.

## Ingress: registered training strobes

A full place and route gave `rx_clk` 116.29 MHz on seed 1. Its worst path
(8.60 ns, 7.1 ns of it routing) left the training state flop at (62,4),
crossed 2.59 ns to lane 0 at (19,12), went through the lane's rotation
logic and came 2.35 ns back to the state flop. The controller's strobes
(`choose`, `set_rotation`, `collect`, `set_delay` and the rest) were decoded
from the state without a register, and the lane results (`good`, `found`,
`marker`, `seen`, `reversed`) were reduced straight into the next state.
One cycle therefore held a round trip between the controller and the lanes
next to the left I/O.

Every net between `lzd_rx_train` and `lzd_rx_lane` now starts and ends at
a flop. The controller decodes each strobe a cycle early and registers it,
each lane keeps its own period slot counter and registers `good`, and the
controller registers every reduction, three lanes at a time through kept
nets. The states that decide on a reduction (`CHOOSE`, `ROTATE`, `DESKEW`
and the new `SEARCH_END`) wait three cycles, the two alignment waits grew
from 4 to 8 cycles, and each lane notes its marker two cycles late to match
the controller's view. Centring counts each lane's moves down from its own
centre, so `step` no longer leaves the controller. In the unit bench lock
comes 7 cycles later (12,433 cycles) and the three training faults 3 to 13
cycles later. The 256 qualifying beats now end three beats before lock
instead of one, because the lane comparison reaches the controller through
two more registers. Nothing changes after lock.

A depth count on the synthesized `lzd_rx` netlist, between flops from the
two source files, gives these worst paths:

| Crossing | Before (LUT4 levels) | After (LUT4 levels) |
|---|---|---|
| controller to lane | 6 | 2 |
| lane to controller | 6 | 2 |

Out of context, both trees were run at 167 MHz on seeds 1 to 3 with only
the two ingress files changed between them:

| Seed | Before (MHz) | After (MHz) |
|---|---|---|
| 1 | 186.25 | 185.25 |
| 2 | 189.18 | 187.41 |
| 3 | 175.38 | 188.36 |

The run without a device pin plan does not spread the lanes across the
die, so only seed 3 showed the round trip before the change:

```
routing  1.11  2.94 Net train.lanes[3].lane_unit.period.0.0_DO_3_..._Z[3] (65,52) -> (56,56)
routing  1.03  4.64 Net train.set_rotation (56,56) -> (65,53)
```

After the change the worst path on every seed stays inside the controller.
It runs from the sequencing registers (`state`, `count`, `tap`, `step`)
through five or six LUT4 levels, on seed 3 through the `step` carry chain,
and back. The cell names come from nets that the mapper merged, and the
`src` attributes in the netlist place both ends in the sequencing block.
Seed 1:

```
clk-to-q  0.40  0.40 Source train.lanes[1].lane_unit.marker_held_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_...
logic     0.18  5.28 Source train.lanes[1].lane_unit.marker_held_..._LUT4_Z_C...
setup     0.00  5.40 Source delay_loadn_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_Z_D_LUT4_Z_1_D_TRELLIS_FF_Q_1.DI
1.48 ns logic, 3.92 ns routing
```

The flop count grew from 1,015 to 1,210 and TRELLIS_COMB from 2,071 to
2,240. The ingress unit bench (Verilator and Icarus), the top-level tests
`smoke`, `four_streams`, `lane_beat_skew`, `lane_skew_out_of_range`,
`reversed_lane`, `reset_rx`, `review4_clock_loss`, `stale_epoch_frame`,
`decode_reset_midtraffic`, `egress_reset_midframe` and `mgmt_reset_spi`,
lint and the crossing check pass on the changed tree. The full device was
not placed and routed again, so the `rx_clk` figure in the device is not
yet known.

## Engine with the preset dictionary

The engine now holds its dictionary shadow (`lzd_dict`) and the pipeline
changes for it: the DICT header checks, the history flag and the shadow
words in the sequencer, the shadow read, parity check and parity carry in
the copy unit, and the block base at history address 4,096. The token loop
gains one registered term (`shadow_active` holds it during a copy). The
offset check gains no logic, because the running byte count starts at D.

The tree was run with `flow/ooc.sh lzd_engine 116 DIR SEED` on seeds 1 to
4 side by side. Seed 3's static placer had not converged after 8,100
iterations (the other seeds took 501 to 510) and was stopped.

| Seed | Release 1.0 (MHz) | With the dictionary (MHz) |
|---|---|---|
| 1 | 114.61 | 116.73 |
| 2 | not placed | 117.15 |
| 3 | 117.16 | not placed |
| 4 | 117.21 | 117.67 |

| Cells | Release 1.0 | With the dictionary | Of which `lzd_dict` alone |
|---|---|---|---|
| LUT4 (synthesis) | 10,017 | 10,377 | 199 |
| Flops | 5,969 | 6,267 | 184 |
| CCU2C | 809 | 827 | 11 |
| DP16KD | 32 | 34 | 2 |
| TRELLIS_COMB (placed) | 12,939 | 13,355 | |

The pipeline's own share is therefore about 160 LUT4, 114 flops and 7
CCU2C. The release 1.0 synthesis figures were taken again from commit 83cc3a2,
whose RTL is that of release 1.0, and match the kept tree of the section
above exactly. The shadow is inferred
as two DP16KD, not PDPW16KD.

Every worst path is still in the parser and none passes through the new
sequencer or copy unit logic. Lower-ranked paths were not listed.

| Seed | Fmax (MHz) | Path | Delay (ns) | Routing (ns) |
|---|---|---|---|---|
| 1 | 116.73 | pointer through the held slots into the byte counts (8 levels) | 8.57 | 6.74 |
| 2 | 117.15 | per-position decode through the one-step pairs into the end flag (8 levels) | 8.54 | 6.70 |
| 4 | 117.67 | window byte through the per-position decode and its carry chain into the next position (8 levels, 3 carry cells) | 8.50 | 6.16 |

```
clk-to-q  0.40  0.40 Source front.parser.ptr_TRELLIS_FF_Q_4.Q
routing   1.78  2.17 Net front.parser.head_slot[0] (87,29) -> (67,41)
...
setup     0.00  8.57 Source front.parser.reach_TRELLIS_FF_Q_169.M
Max frequency for clock 'clk': 116.73 MHz (PASS at 116.00 MHz)   (seed 1)
```

The engine meets 116 MHz on the three seeds that placed, and seed 1 now
passes where release 1.0 missed by 1.4 MHz. The parser did not change
beyond its header check, so the gain is placement spread, not logic. The
front-end unit bench gives the same cycle counts as before (5.85, 6.17 and
7.48 bytes a cycle on 2:1, shortest-token and incompressible data). The
full device was not placed and routed with this tree.

## Egress: the register port's pull on the scheduler

Run 7's seed 3 missed `tx_clk` by 0.37 ns on a path that left the
scheduler for `start_data` at X94/Y33 and came back (`runs/pnr.md`). The
routed design shows why that LUT was there. `start_data` drove the clock
enables of the 16 flops of `data_units`, and `data_units` fed the register
port's egress snapshot as well as the scheduler's count of grants held. The
snapshot's holding register runs on `tx_clk` but sits near the register
port, so the counter moved toward it and took `start_data` along. Every seed
of run 7 shows the same pull, and only on seed 3 did it reach a critical
path:

| Seed | `choose_stream` | `start_data` | `data_units` counter | Snapshot holding register (median) |
|---|---|---|---|---|
| 1 | X113/Y24 | X80/Y24 | X75 to X81, Y25 to Y26 | X75/Y21 |
| 2 | X120/Y24 | X94/Y26 | X82 to X85, Y26 to Y27 | X77/Y19 |
| 3 | X122/Y50 | X94/Y33 | X92 to X94, Y31 to Y33 | X85/Y25 |
| 4 | X122/Y20 | X91/Y20 | X87 to X90, Y18 | X84/Y18 |

The scheduler now gives the register port a count of its own, which steps
on a registered copy of `start_data` (`data_started`) and lags the exact
count by one cycle. `start_data` then reaches only the scheduler's own
flops and LUTs, and the one net toward the register port starts at a flop
and has a whole cycle. An out-of-context run cannot show the pull, because
the count's port has no place there. It shows only that the unit is not
worse. `flow/ooc.sh lzd_tx 167` gave:

| Scheduler | Seed 1 | Seed 2 | LUT4 | CCU2C | Flops |
|---|---|---|---|---|---|
| Commit 83cc3a2 | 173.49 MHz | 167.73 MHz | 1,391 | 161 | 1,486 |
| Own count for the register port | 173.52 MHz | 171.17 MHz | 1,385 | 169 | 1,503 |

The full device was therefore placed and routed again on seeds 1, 3 and 4
with `flow/pnr.sh`, from a synthesis of commit 83cc3a2 with only the
scheduler changed (46,751 LUT4 and 32,657 flops, against 46,626 and 32,640
in run 7). On seed 3 `start_data` now sits at X122/Y23 in the tile of
`choose_stream`, and the register port's count sits at X91 to X93 next to
the holding register, 30 columns from `data_started`. On seed 1 the two
LUTs are 5 rows apart in one column and on seed 4 3 columns apart, where
run 7 had them 33 and 31 columns apart. All three seeds meet every clock,
with no hold violation and every crossing bounded
(`flow/timing_summary.py`):

| Clock | Target (MHz) | Run 7, seed 1 | Own count, seed 1 | Run 7, seed 3 | Own count, seed 3 | Run 7, seed 4 | Own count, seed 4 |
|---|---|---|---|---|---|---|---|
| `dec_clk` | 87.5 | 101.58 | 96.83 | 98.18 | 88.46 | 95.25 | 94.97 |
| `rx_clk` | 125 | 146.03 | 150.51 | 160.00 | 154.58 | 150.74 | 163.72 |
| `tx_clk` | 125 | 140.02 | 140.49 | 119.52 | 133.53 | 131.82 | 144.28 |
| `mgmt_clk` | 50 | 106.64 | 115.09 | 104.43 | 106.87 | 116.89 | 113.21 |
| `osc_clk` | 100 | 210.57 | 158.38 | 161.86 | 184.37 | 176.77 | 195.47 |
| `spi_sck` | 25 | 104.28 | 104.67 | 98.72 | 102.12 | 107.53 | 100.10 |

```
clk-to-q  0.40  0.40 Source core.transmitter.read_sync.sync_out_TRELLIS_FF_Q_17.Q
setup     0.00  7.49 Source core.transmitter.words_read_TRELLIS_FF_Q_60.DI
2.19 ns logic, 5.29 ns routing
```

The worst `tx_clk` path of seeds 3 and 4 is now the Gray-to-binary
conversion of the words-read counts in `lzd_tx` (7.49 ns on seed 3, above,
and 6.93 ns on seed 4), not the scheduler. `dec_clk` keeps only 0.12 ns of
slack on seed 3, on a path from the `dec_clk` reset synchronizer into the parser's
run counter (11.30 ns, 9.83 ns of it routing) that the change does not
touch. Seed 2 was not run again.

The egress unit bench passes (14 passed), and so do the top-level tests
`smoke`, `four_streams`, `register_identity`, `credit_stall`,
`review6_credit_line`, `egress_reset_midframe`, `resync_grants_in_flight`,
`reset_egress_pll`, `drop_without_grants`, `engine_reset_marker`,
`credit_eoe_egress_reset` and `credit_flush_never_good`. No test reads the
data unit count in `EGRESS_STATUS`. A one-off read at the end of
`four_streams` found 132 data units sent and 132 received.

## Release 2.1 egress

The egress now ends in a register stage that takes the framer's beat or a
test pattern, and it holds the prefetch, the credit counter, the scheduler
and the framer in reset from a flop while the pattern is sent. The pattern
generator keeps a seven-bit window of the sequence per lane, and the entry
logic adds the flush count, the owed markers and the scheduler's idle flag.
The supervisor only gains the test bit as a drop cause.

Both trees were run with `flow/ooc.sh lzd_tx 167 DIR SEED` on seeds 1 to 4.
The tree before is commit b81899e with the release 2.1 ports in place and
`pattern_active` tied low, so its egress logic is that of release 2.0.

| Seed | Before (MHz) | After (MHz) |
|---|---|---|
| 1 | 177.27 | 166.03 (missed) |
| 2 | 178.76 | 179.95 |
| 3 | 182.25 | 179.69 |
| 4 | 165.73 (missed) | 184.20 |

| Cells | Before | After |
|---|---|---|
| LUT4 (synthesis) | 1,389 | 1,603 |
| Flops | 1,501 | 1,773 |
| CCU2C | 169 | 169 |
| TRELLIS_COMB (placed, seed 1) | 1,837 | 2,051 |

The 272 new flops are the 17 windows (119), the pattern beat and frame
register (68), the output register (68), and 17 flops of synchronizers and
entry logic. The 167 MHz goal is met on three of four seeds. No worst path
of either tree passes through the new logic:

| Run | Fmax (MHz) | Path | Delay (ns) | Routing (ns) |
|---|---|---|---|---|
| Before, seed 4 | 165.73 | `start_data` through the pick into the credit choice (6 levels) | 6.03 | 4.56 |
| After, seed 1 | 166.03 | stream 2's prefetch through the carry chain of the word count into the start flag (4 levels, 4 carry cells) | 6.02 | 4.09 |
| After, seed 2 | 179.95 | `pick` into a scheduler flop fed by `start_data` | 5.56 | 4.08 |
| After, seed 3 | 179.69 | as seed 1, stream 0 | 5.57 | 3.58 |
| After, seed 4 | 184.20 | `grant_count` into a scheduler flop fed by `start_data` | 5.43 | 3.52 |

```
clk-to-q  0.40  0.40 Source stream[2].prefetch.fifo_read_LUT4_C_2_Z_TRELLIS_FF_DI.Q
routing   0.84  2.07 Net stream[2].prefetch.fifo_read_TRELLIS_FF_DI_Q_LUT4_D_Z_CCU2C_A0_A1 (66,50) -> (67,51)
...
setup     0.00  6.02 Source ..._CCU2C_CIN_COUT_LUT4_B_Z_TRELLIS_FF_DI.DI
1.93 ns logic, 4.09 ns routing (after, seed 1)
```

Both misses lie in the scheduler's release 2.0 start logic, and the two
trees trade them between seeds 1 and 4, so the spread is placement rather
than the change. The end names of the paths come from nets that the mapper
merged, so the table names the logic between them.

`lzd_supervisor` was run with `flow/ooc.sh lzd_supervisor 133 DIR SEED` on
seeds 1 and 2. It reaches 247.65 and 257.60 MHz after the change, against
257.53 and 259.13 MHz before, with 63 LUT4 in both trees and 87 flops
against 85.

The egress unit bench passes (20 passed), and each of its ten new planted
faults in `sim/unit/egress/mutants.sh` makes it fail. The top-level tests
`smoke`, `register_identity`, `four_streams`, `credit_stall`,
`review6_credit_line`, `egress_reset_midframe`, `resync_grants_in_flight`,
`reset_egress_pll`, `frame_lane_late_four_streams`,
`credit_eoe_egress_reset`, `credit_flush_never_good`,
`drop_without_grants` and `engine_reset_marker` were run in normal mode on
the testbench of commit b81899e with the changed RTL. All but `smoke` and
`register_identity` pass, and those two fail only on the RELEASE value,
0x421 in the new register file against 0x420 in that testbench. The full
device was not placed and routed with this change.

### The committed egress

The "After" column above was taken on a working tree ahead of the commit of
the release 2.1 RTL, and it was not reproduced on the committed tree. The
egress RTL of commit c12b39d, which is also that of release 2.1 (the later
commits change only two comments in it), synthesizes to 1,649 LUT4, 1,773
flops and 169 CCU2C, and places into 2,097 TRELLIS_COMB. The run was
`flow/ooc.sh lzd_tx 167 DIR SEED` on seeds 1 to 4, once on commit c12b39d and
once on commit 6d3c592, and both gave the same figures:

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| Fmax (MHz) | 175.99 | 179.05 | 177.71 | 180.60 |

Every seed meets 167 MHz, with 5.4 to 8.1 percent to spare. Each worst path
ends in one stream's start flag (`startable`) or in the load of its prefetch
head, and begins at a scheduler flop (`pick`, `choose_credit`), a word-read
flag or the synchronized marker count. They are 5 to 7 LUT levels, some
through the carry chains of the word count, with 4.06 to 4.39 ns of routing
in 5.54 to 5.68 ns. None passes through the test-pattern logic.

```
clk-to-q  0.40  0.40 Source scheduler.pick_TRELLIS_FF_Q_3.Q
routing   1.01  1.40 Net scheduler.pick[3] (65,47) -> (65,47)
logic     0.18  2.59 Source stream[3].prefetch.pop_LUT4_Z.F
routing   0.99  3.58 Net pop[3]
logic     0.18  3.76 Source stream[3].prefetch.load_LUT4_Z.F
...
setup     0.00  5.63 Source ..._TRELLIS_FF_DI.DI
1.48 ns logic, 4.15 ns routing (seed 3)
```

## Release 2.1 ingress and register port

The eye report adds to `lzd_rx` a 128-bit working map and a 143-bit held
report per lane and a 16-bit sweep count, all flops with clock enables and
no reset. It adds to `lzd_regs` the eye report registers (`lzd_regs_eye`).
Their `rx_clk` side selects one of 45 report words into a register every
cycle, and their `mgmt_clk` side keeps the 45-word copy in distributed RAM.
`lzd_rx` was run with `flow/ooc.sh lzd_rx 167 DIR SEED` on seeds 1 to 5 and
`lzd_regs` with `flow/ooc.sh lzd_regs 67 DIR 1`. The tree before is the RTL
of commit b81899e, which is that of release 2.0.

Three ways of driving the new flops were placed and routed. The first
shifted the working map on a flop copy of `tap_close`. The second shifts it
on `sweep_move` and `choose`, which already follow `tap_close` by one cycle
and reach every lane. The third, which is kept, adds a `keep` attribute to
each lane's load strobe flop for the held report. Without it synthesis
merges the ten copies into one flop that drives all 1,287 clock enables.

| Seed | Before (MHz) | Copy of `tap_close` | Existing strobes | Strobe kept per lane (kept) |
|---|---|---|---|---|
| 1 | 185.25 | 191.90 | 184.33 | 193.99 |
| 2 | 187.41 | 175.69 | 181.75 | 181.26 |
| 3 | 188.36 | 176.43 | 190.91 | 191.98 |
| 4 | 185.63 | 192.46 | 194.25 | 193.39 |
| 5 | 185.43 | 182.35 | 192.38 | 171.23 |
| Mean | 186.42 | 183.77 | 188.72 | 186.37 |

Every worst path, before and after, has 6 LUT levels, some of them with a
carry chain, and 3.4 to 4.2 ns of routing. All but one lie in the training
controller, from a lane flag or a controller flop into the controller's
state, count, fault or delay flops. The exception, the first variant on
seed 1, is the deframer's error check into the stale-frame toggle. None
passes through the map, the held report or the sweep count. The spread
between seeds grows from 3.1 MHz before to 22.8 MHz in the kept tree. The
kept tree reaches 193.99 MHz on seed 1, the seed of `make ooc`, against
185.25 before, but seeds 2 and 5 stay below release 2.0's 185 MHz.

```
clk-to-q  0.40  0.40 Source train.lanes[0].lane_unit.mirror_held_TRELLIS_FF_DI_Q_...Q
routing   1.07  1.47 Net ... (66,52) -> (64,49)
...
setup     0.00  5.84 Source locked_TRELLIS_FF_Q_DI_..._TRELLIS_FF_Q.CE
1.93 ns logic, 3.91 ns routing (kept tree, seed 5)
```

| Cells (synthesis) | `lzd_rx` before | `lzd_rx` after | `lzd_regs` before | `lzd_regs` after | `lzd_regs_eye` alone |
|---|---|---|---|---|---|
| LUT4 | 1,598 | 1,591 | 2,087 | 3,503 | 1,287 |
| Flops | 1,210 | 3,674 | 2,827 | 3,057 | 227 |
| CCU2C | 195 | 203 | 189 | 231 | 41 |
| TRELLIS_DPR16X4 | 9 | 9 | 0 | 24 | 24 |
| DP16KD | 0 | 0 | 2 | 2 | 0 |
| TRELLIS_COMB (placed, seed 1) | 2,240 | 2,253 | 2,591 | 4,271 | |

The word select costs most of the new LUT4. It chooses among 1,440 bits
with 4-input LUTs, because the flow maps without wide multiplexers.

`lzd_regs` reaches 108.96 MHz on `mgmt_clk` and 100.62 MHz on `spi_sck`
after the change, against 120.02 and 98.62 MHz before, so both keep more
than a third over 50 and 25 MHz. The worst `mgmt_clk` path is the page
buffer's block RAM into `answer_data` in both trees (8.33 ns before,
9.18 ns after, of which 4.10 and 4.26 ns are the RAM output). The out-of-context run of `lzd_regs` times `rx_clk` at 67 MHz
only, so `lzd_regs_eye` was also run alone with
`flow/ooc.sh lzd_regs_eye 167 DIR 1`. Its `rx_clk` side reaches 190.62 MHz,
on the path from the word index through the select into the word register
(6 levels, 3.77 ns of routing), and its `mgmt_clk` side 161.76 MHz.

The ingress unit bench passes in Verilator and in Icarus (38 passed each),
the register unit benches pass (26, 4 and 13 passed), and the crossing check
passes with the new rows. Each of the twelve new planted faults in
`sim/unit/regs/mutants.sh` makes the register benches fail, and nine faults
planted by hand in copies of the ingress RTL (map order, early load, count
only before step 2, no hold, run start for first tap, sweep count reset,
centre rule, a report that is not empty or not known at power-up) each make
the ingress bench fail, the last in Icarus. The whole image, synthesized and packed with
`make pack` from a working tree that also held the release 2.1 egress
changes, has 50,495 LUT4, 37,949 flops, 309 TRELLIS_DPR16X4 and 162 DP16KD,
and packs into 65,027 of 83,640 TRELLIS_COMB. The full device was not placed
and routed with this change.

### A one-hot training controller

The misses on seeds 2 and 5 lay in the training controller. Its 20 states
were a five-bit value, so every transition and strobe decoded it first, and
each state's end was an eight-bit compare of the shared count. Seed 5's path
ran through the `step` incrementer, and seed 2's through the nine-lane
popcount that names the lanes of a skew fault.

The controller now keeps its state one-hot, with one `leave` condition per
state. Each count compare (`settle_done`, `watch_done` and seven more) and
the last tap and step are registered a cycle ahead from the count's next
value. The skew decision (`seen_all`, `reversed_any` and the minority flag)
is registered from the lane flags on the same edge as `seen_held`. The
controller is cycle-exact at its ports: `flow/train_equiv.sh 6d3c592`
builds a miter of the new `lzd_rx_train` and that of commit 6d3c592, with
their lanes, for any input and any reset, and ABC's `dprove` gives
"Networks are equivalent" by induction (115 s of proof on a busy machine). The same check on a copy
whose LOAD state ends a cycle early fails in frame 5.

`flow/ooc.sh lzd_rx 167 DIR SEED` on seeds 1 to 5:

| Seed | Release 2.0 (MHz) | Commit 6d3c592 (MHz) | One-hot controller (MHz) |
|---|---|---|---|
| 1 | 185.25 | 193.99 | 209.78 |
| 2 | 187.41 | 181.26 | 207.73 |
| 3 | 188.36 | 191.98 | 210.26 |
| 4 | 185.63 | 193.39 | 214.13 |
| 5 | 185.43 | 171.23 | 212.81 |

| Cells | Commit 6d3c592 | One-hot controller |
|---|---|---|
| LUT4 (synthesis) | 1,591 | 1,600 |
| Flops | 3,674 | 3,701 |
| CCU2C | 203 | 203 |
| TRELLIS_COMB (placed, seed 1) | 2,253 | 2,262 |

Every seed now keeps more than 185 MHz. On seed 1 the worst path is in the
controller (five LUT levels into a state flop, 4.76 ns with 3.47 ns of
routing). On seeds 2 to 5 it is a lane's centre arithmetic, unchanged since
release 2.0: `best_length` through two carry chains (half the run, plus its
start) and one LUT into the centre (4.67 to 4.81 ns, 56 to 59 percent of it
routing). The same logic with other comment wording gave 211.77 to 215.66
MHz, because cell names follow source lines and move the placement.

The ingress unit bench passes in Verilator and in Icarus (38 passed each);
one of its probes now reads the one-hot state. Planted row P006 still
applies to the controller's outcome, and the unit bench catches it.

## Release 3.0 egress and engine

Release 3.0 adds the check stage, the check cycle in the scheduler, the
parity check at the prefetch and the error counters to the egress, and the
parity stage to the engine's retire stage. `flow/ooc.sh lzd_tx 167 DIR SEED`
on the release 3.0 egress (credit spacing 96):

| Seed | Release 2.1 (MHz) | First version (MHz) | Release 3.0 (MHz) |
|---|---|---|---|
| 1 | 175.99 | 171 | 174.49 |
| 2 | 179.05 | 168 | 181.62 |
| 3 | 177.71 | 173 | 176.49 |
| 4 | 180.60 | 165 | 168.01 |

The first version missed 167 MHz on seed 4. Three causes were read from its
critical paths and fixed: the CRC trees were six LUT levels deep and now
register two partial results a beat (at most 30 inputs a tree), the pop
enables took four LUT levels and are now registered with the head flags
decoded ahead of the pop, and a subtractor chained into a compare on the
FIFO read strobe became a compare with constants a cycle early. The
figures above come from the final files. The worst path of seed 4 (168.01
MHz) runs from a prefetch's pop-side carry chain into its head register,
5.95 ns with 4.15 ns of routing, and only one endpoint is within 0.3 ns of
the limit. The egress grew from 1,987 to 2,956 LUT4 and from 1,773 to 2,124
flops (seed 1), with no block RAM.

`flow/ooc.sh lzd_engine 116 DIR SEED`, one engine with its dictionary:

| Seed | Release 2.1 RTL, run again (MHz) | Release 3.0 (MHz) |
|---|---|---|
| 1 | 115.17 | 116.00 (reported as a miss) |
| 2 | 115.81 | 106.73 |
| 3 | 113.52 | 110.80 |
| 4 | placer stopped, no result | 119.76 |

Release 2.0 recorded 116.73 MHz on seed 1 for the same engine RTL, which
today's run of that RTL does not give again. On every seed, before and
after the change, the worst path is in the parser's token-boundary chain
(`at` and `tail_full` into `tail_short`), not in the retire stage, which
now registers the block CRC unit's result before its queue. Release 3.0
grows the engine from 10,410 to 10,454 LUT4 and from 6,340 to 6,413 flops.
The engine reaches 116 MHz on one seed of four, and the margin a third
above `dec_clk` is not held on seeds 2 and 3; the full device meets
`dec_clk` on all four seeds (`runs/pnr.md`, run 12).

## Release 3.1 egress and engine

Release 3.1 changes the sequencer's soft-reset handling and the reset
values and reset of the egress framer, check stage and output register.
`flow/ooc.sh` on the release 3.1 RTL (the files of commit 5849326), seeds
1 to 4 side by side:

| Seed | Egress, 3.0 (MHz) | Egress, 3.1 (MHz) | Engine, 3.0 (MHz) | Engine, 3.1 (MHz) |
|---|---|---|---|---|
| 1 | 174.49 | 184.23 | 116.00 (reported as a miss) | 118.81 |
| 2 | 181.62 | 181.98 | 106.73 | 108.20 |
| 3 | 176.49 | 173.88 | 110.80 | 104.16 |
| 4 | 168.01 | 181.88 | 119.76 | 107.01 |

The egress keeps 167 MHz on every seed, 173.88 MHz at worst. Synthesis
gives 2,633 LUT4 and 2,124 flops against 2,641 and 2,124 for the release
3.0 egress (Yosys `stat` after `synth_ecp5 -nowidelut`). The worst path
ends in the check stage's CRC shares on seeds 1, 3 and 4 and in the
scheduler's pick on seed 2, never in the framer.

The engine grows by nothing (10,409 LUT4 and 6,414 flops against 10,454 and
6,413) and reaches 116 MHz on seed 1 only. On every seed the worst path is
again in the parser (`ptr`/`head_slot` into `valid_now` on seeds 1 and 3,
`state` into `closing` on seed 2, `at` into `tail_full` on seed 4), not in
the sequencer, whose `soft_seen` and skip flag are the only changed logic.
The spread between seeds, 104 to 119 MHz, is as wide as release 3.0's, so
the engine's third of margin stays open on three seeds of four.
