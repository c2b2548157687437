# Full place and route

Each run synthesizes `hornbeam_top` with `synth_ecp5 -nowidelut` and places
and routes it with nextpnr-ecp5 0.11.1 (`--placer static`, the frozen
`constraints/hornbeam.lpf`). Figures are the routed maximum frequencies from
the nextpnr log.

## Runs 1 and 2: first complete runs

Run 1 took the RTL while the units were still being written (a working copy
of 14:42, not a commit), seed 1 only. Run 2 took the RTL of 15:23, after the
first integration fixes, on seeds 1 and 2. Both runs finished routing. Neither
was a release candidate.

| Clock | Target (MHz) | Run 1, seed 1 | Run 2, seed 1 | Run 2, seed 2 |
|---|---|---|---|---|
| `dec_clk` | 87.5 | 58.85 | 82.63 | 88.37 |
| `rx_clk` | 125 | 123.72 | 145.92 | 138.56 |
| `tx_clk` | 125 | 122.85 | 138.03 | 143.10 |
| `mgmt_clk` | 50 | 176.80 | 109.21 | 118.27 |
| `osc_clk` | 100 | 146.39 | 204.12 | 176.46 |
| `spi_sck` | 25 | 104.28 | 103.78 | 110.25 |

Run 2 used 52,260 of 83,640 TRELLIS_COMB, 29,130 flops and 154 of 208 DP16KD.
No hold violation was reported in either run.

In run 1 the worst `dec_clk` and `tx_clk` paths both started at a block RAM
output of a dual-clock FIFO, whose clock-to-out is 4.26 ns:

```
clk-to-q  4.26  4.26 Source core.g_stream[2].stream_fifo.memory.0.3.DOB13
routing   0.97  5.24 Net core.g_stream[2].in_data[67]
...       (parser take logic)
```

The FIFO then got a fabric register behind the RAM. In run 2 the worst
`dec_clk` path ran from the parser's pointer through the stream FIFO's read
strobe into the RAM fetch logic, with two long routes to the RAM's corner and
back (9.48 ns of routing out of 11.32 ns):

```
clk-to-q  0.40  0.40 Source core.g_stream[3].engine.front.parser.ptr_TRELLIS_FF_Q_5.Q
...
routing   2.09  8.38 Net core.g_stream[3].stream_fifo.read_accept_LUT4_Z_D[1] (22,36) -> (67,40)
routing   2.39 10.95 Net core.g_stream[3].stream_fifo.read_accept (67,40) -> (23,33)
```

The FIFO read side now fetches into a three-word queue from registered state
only, so the read strobe reaches nothing but the queue. Run 3 checks this on
all four seeds.

## Run 3: timing met on the committed seed and seed 2

Run 3 took commit 0204226 (`make pnr`, seeds 1 to 4 side by side, about
36 minutes after a 7-minute synthesis). Synthesis gave 41,610 LUT4, 3,425
CCU2C, 30,266 flops and 154 DP16KD. Placement used 53,466 of 83,640
TRELLIS_COMB (64%), 154 of 208 DP16KD (74%) and 48 I/O.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `dec_clk` | 87.5 | 92.92 | 91.58 | 77.72 | 80.76 |
| `rx_clk` | 125 | 133.01 | 132.52 | 129.92 | 133.69 |
| `tx_clk` | 125 | 137.17 | 135.14 | 130.82 | 124.35 |
| `mgmt_clk` | 50 | 118.61 | 115.27 | 103.36 | 106.39 |
| `osc_clk` | 100 | 203.33 | 203.05 | 197.67 | 178.48 |
| `spi_sck` | 25 | 105.24 | 100.22 | 102.80 | 98.91 |

`flow/timing_summary.py` read all four logs: no hold violation on any seed,
every cross-domain delay within its bound (worst `spi_sck` to `mgmt_clk`,
10.71 ns against 20 ns), and every routed clock pair in the crossing list.

```
timing: seed 3
  dec_clk       77.72 MHz  87.50 MHz   -1.44 ns  MISSED
  FAIL: clock dec_clk reaches 77.72 MHz of 87.50 MHz
timing: met on seeds 1 2 of 1 2 3 4
timing: PASS
```

The margin on `dec_clk` is thin, and seeds 3 and 4 miss it. Seed 3's worst
path starts in the parser of engine 0 and ends at the stream FIFO's Gray
count of words read, which the placer put next to its synchronizer on the
egress side of the die:

```
routing  3.05  8.83 Net core.g_stream[0].stream_fifo.read_accept_LUT4_Z_D[2] (15,74) -> (32,31)
routing  3.86 12.87 Net ... (32,31) -> (115,28)
setup    0.00 12.87 Source core.g_stream[0].stream_fifo.read_count_gray_TRELLIS_FF_Q.CE
```

The count now advances a cycle after the read, from a register, so this
path is cut in two. The parser's own paths (seed 4) are being shortened out
of context. Run 4 checks both.

## Run 4: every seed meets dec_clk, two seeds miss an I/O-side clock

Run 4 took commit 2e1d17f, with the words-read count taken a cycle late and
the supervisor's re-arm state. `dec_clk` now meets 87.5 MHz on all four
seeds, but the committed seed misses `rx_clk` and seed 2 misses `tx_clk`.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `dec_clk` | 87.5 | 95.17 | 96.02 | 96.67 | 99.09 |
| `rx_clk` | 125 | 104.45 | 138.66 | 170.53 | 132.84 |
| `tx_clk` | 125 | 127.49 | 121.60 | 145.79 | 144.74 |
| `mgmt_clk` | 50 | 94.24 | 114.35 | 111.45 | 109.19 |
| `osc_clk` | 100 | 173.22 | 179.53 | 150.85 | 184.30 |
| `spi_sck` | 25 | 106.86 | 105.20 | 104.17 | 93.28 |

No hold violation on any seed, and every crossing bounded.

```
timing: met on seeds 3 4 of 1 2 3 4
timing: FAIL: committed seed 1 does not meet timing
```

Seed 1's `rx_clk` path ran from a stream FIFO's write-side reset flop,
through the full flag and the deframer's error logic, to a flop placed on the
far side of the die (4.05 ns and 2.87 ns routes). Seed 2's `tx_clk` path ran
from an output FIFO's RAM output straight into the read queue:

```
clk-to-q  4.10  4.10 Source core.g_stream[3].output_fifo.memory.0.0.DOA9
routing   3.83  7.93 Net core.g_stream[3].output_fifo.memory_data[9] (60,46) -> (110,45)
```

The dispatch now registers the overflow, and the FIFO stages the RAM data in a
fabric register ahead of a four-word queue. Run 5 checks both.

Seed 3's placement (drawn at the time, replaced by run 6's picture below)
kept each engine in a band of its own without being told.

## Floorplan experiment

`flow/floorplan.py` constrains each engine to the band around its own block
RAM row, as the plan's floorplan section describes, through nextpnr's
region constraints. It was tried on run 4's netlist with seeds 3 and 4 and
made every clock worse before routing (`dec_clk` 63.35 and 68.75 MHz,
`rx_clk` 98.36 and 78.30 MHz), and routing was still congested after
35 minutes, so both runs were stopped. The flow leaves placement to nextpnr,
and the floorplan script is kept for reference only.

## Run 5: every clock met on seeds 2 and 3, not on the committed seed

Run 5 took commit a8f00f4, with the FIFO read data staged and the ingress
overflow registered, and the parser's two-cycle extension step.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `dec_clk` | 87.5 | 84.98 | 93.40 | 92.98 | 100.07 |
| `rx_clk` | 125 | 124.61 | 136.71 | 157.43 | 113.73 |
| `tx_clk` | 125 | 137.32 | 148.65 | 137.65 | 129.28 |
| `mgmt_clk` | 50 | 116.78 | 115.34 | 97.67 | 121.65 |
| `osc_clk` | 100 | 167.59 | 172.35 | 202.76 | 177.37 |
| `spi_sck` | 25 | 103.54 | 105.98 | 110.94 | 103.82 |

No hold violation on any seed, and every crossing bounded.

```
timing: met on seeds 2 3 of 1 2 3 4
timing: FAIL: committed seed 1 does not meet timing
```

The `tx_clk` misses of run 4 are gone on every seed. The committed seed misses
`dec_clk` by 0.34 ns in the parser (ten LUT levels from the window pointer to
the planned pointer, 11.77 ns) and `rx_clk` by 0.03 ns. Seeds 1 and 4 miss
`rx_clk` on a path from a lane's rotation flop, which also feeds the register
port's snapshot on the far side of the die, through the trainer into the
delay controls:

```
routing  3.49  3.89 Net core.registers.lane_snapshot.source_data_... (8,23) -> (86,24)
...
setup    0.00  8.79 Source core.receiver.train.is_training_..._TRELLIS_FF_CE_Q
```

The core now copies the lane results into flops of their own for the register
port. Run 6 checks it.

## Run 6: every clock met on the committed seed and two others

Run 6 took commit eebc3bb, with the lane results copied into flops of their
own for the register port. The RTL, constraints and flow settings of the
landed commit are the same as eebc3bb's. Synthesis gave 42,284 LUT4, 3,375
CCU2C, 31,467 flops and 154 DP16KD. Placement used 54,020 of 83,640
TRELLIS_COMB (64%), 154 of 208 DP16KD (74%) and 48 of 365 I/O.

| Clock | Target (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `dec_clk` | 87.5 | 88.33 | 90.88 | 92.18 | 89.61 |
| `rx_clk` | 125 | 158.68 | 157.68 | 162.36 | 124.02 |
| `tx_clk` | 125 | 135.15 | 146.03 | 141.42 | 135.45 |
| `mgmt_clk` | 50 | 112.03 | 111.05 | 117.97 | 111.47 |
| `osc_clk` | 100 | 159.62 | 176.90 | 170.91 | 184.50 |
| `spi_sck` | 25 | 98.87 | | | |

```
timing: seed 1
  dec_clk       88.33 MHz  87.50 MHz    0.11 ns  met
  rx_clk       158.68 MHz 125.00 MHz    1.70 ns  met
  tx_clk       135.15 MHz 125.00 MHz    0.60 ns  met
  hold: 0 violations reported after routing
timing: seed 4
  rx_clk       124.02 MHz 125.00 MHz   -0.06 ns  MISSED
timing: met on seeds 1 2 3 of 1 2 3 4
timing: PASS
```

`spi_sck` met on every seed (98.87 MHz on seed 1 against 25 MHz). No hold
violation was reported on any seed, every cross-domain delay is within its
bound (worst `spi_sck` to `mgmt_clk`, 8.59 ns against 20 ns on seed 1), and
every routed clock pair is in the crossing list. The committed seed's
`dec_clk` slack is only 0.11 ns, so the engine's margin stays the main
timing risk (`runs/ooc.md`).

The committed seed's configuration packs, and `make bit`'s flash image passes
its layout check (9 passed, 0 failed). Run 6's placement picture was replaced by run 7's (below), which shows
the committed seed's placement, one pixel block a tile, coloured by the unit
that has most cells there: engines 0 to 3 red, green, blue and orange,
ingress purple, egress cyan, register port grey, other logic black. Row 0 is
at the top.

| Run | Commit | Seeds meeting every clock | Committed seed |
|---|---|---|---|
| 3 | 0204226 | 1, 2 | met |
| 4 | 2e1d17f | 3, 4 | missed `rx_clk` |
| 5 | a8f00f4 | 2, 3 | missed `dec_clk` and `rx_clk` |
| 6 | eebc3bb | 1, 2, 3 | met |

## Floorplan attempt: block RAMs fixed to rows, logic free

Run 6's committed seed left engines 2 and 3 with history RAMs in three block
RAM rows each (`flow/floorplan_report.py` on seed 1's routed design):

| Engine | History rows | History columns | Stream FIFO | Output FIFO | Longest history-copy net |
|---|---|---|---|---|---|
| 0 | 82 | X37 to X109 | row 46, X40 to X69 | row 46, X109 to X111 | 41 tiles |
| 1 | 22 | X13 to X87 | rows 22 and 46, X46 to X71 | row 22, X105 to X107 | 56 tiles |
| 2 | 46, 70, 82 | X82 to X120 | row 46, X58 to X64 | row 46, X118 to X120 | 48 tiles |
| 3 | 46, 70, 82 | X4 to X37 | row 46, X51 to X73 | row 46, X91 to X100 | 65 tiles |

The worst `dec_clk` path of every run 6 seed runs inside one engine's parser
(from the token pointer `at` or `ptr` to the literal run counter), so no
history-to-copy path is the limit. `flow/floorplan_rows.py` then fixes only
each engine's 38 block RAMs (32 history, 4 stream FIFO, 2 output FIFO) to
the block RAM sites of one row, engine 0 to row 82, 1 to 22, 2 to 70 and 3 to
46, and leaves every other cell to the placer. It was run once, on run 6's
netlist with seed 1 and otherwise the flow's options:

| Clock | Target (MHz) | Run 6, seed 1 | Rows fixed, seed 1 |
|---|---|---|---|
| `dec_clk` | 87.5 | 88.33 | 87.57 |
| `rx_clk` | 125 | 158.68 | 119.40 (missed) |
| `tx_clk` | 125 | 135.15 | 136.18 |

Each engine's history then sat in one row, but spread over 80 to 92 columns,
and the longest history-to-copy nets grew to 53 to 68 tiles. The stream FIFOs
moved into their engines' rows at the left edge, which pulled the training
logic of the receiver apart: the `rx_clk` path that missed runs from a lane
at X5 to X57, back to X30 and on to X70 in four LUT levels. The flow keeps
placement free, and `flow/floorplan_rows.py` is kept for reference.

## Run 7: the release RTL, every clock met on seeds 1, 2 and 4

Run 7 took the RTL of commit f1265cc, with the deskew marker and the
registered training strobes in the ingress, the egress drop rule, the new
word counts of the core and the parser's restructured token loop. Synthesis
gave 46,626 LUT4 and 32,640 flip-flops (42,284 and 31,467 in run 6), most of
the growth in the parser. The four seeds ran side by side with the flow's
options.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `dec_clk` | 87.5 | 101.58 | 90.49 | 98.18 | 95.25 |
| `rx_clk` | 125 | 146.03 | 163.37 | 160.00 | 150.74 |
| `tx_clk` | 125 | 140.02 | 145.96 | 119.52 | 131.82 |
| `mgmt_clk` | 50 | 106.64 | 109.96 | 104.43 | 116.89 |
| `osc_clk` | 100 | 210.57 | 185.87 | 161.86 | 176.77 |
| `spi_sck` | 25 | 104.28 | 103.09 | 98.72 | 107.53 |

```
timing: seed 1
  dec_clk      101.58 MHz  87.50 MHz    1.58 ns  met
  rx_clk       146.03 MHz 125.00 MHz    1.15 ns  met
  tx_clk       140.02 MHz 125.00 MHz    0.86 ns  met
  hold: 0 violations reported after routing
timing: seed 3
  tx_clk       119.52 MHz 125.00 MHz   -0.37 ns  MISSED
timing: met on seeds 1 2 4 of 1 2 3 4
timing: PASS
```

The committed seed's `dec_clk` slack grew from 0.11 ns to 1.58 ns, and the
`dec_clk` slacks of the four seeds are 1.58, 0.38, 1.24 and 0.93 ns. No seed
has a hold violation. The `rx_clk` path that missed on run 6's seed 4 is gone:
seed 4 now reaches 150.74 MHz. An earlier place and route of the working tree
(before the training strobes were registered) had missed `rx_clk` at
116.29 MHz on seed 1 through a path that ran from the training controller to
lane 0 and back across the die in one cycle, which led to that change.

Seed 3 misses `tx_clk` by 0.37 ns. Its path runs inside the egress scheduler,
from a prefetch flag through the stream choice, but one LUT of it
(`start_data`) was placed at X94/Y33, 25 columns and 17 rows from the rest at
X119/Y50, and the two trips to it and back cost 4.4 ns of routing. The other
three seeds place the scheduler together. The RTL was not changed for it.

The worst `dec_clk` path of seed 1 runs from the `dec_clk` reset synchronizer
into the parser's literal run counter (9.84 ns); on the other seeds it runs
from the parser's pointer into a stream FIFO's read queue (seed 2), inside
the parser (seed 3), and from the aligner into the sequencer's queue
(seed 4).

## Run 8: first run with the preset dictionary, the committed seed misses dec_clk

Run 8 placed and routed a snapshot of the working tree with the preset
dictionary in every engine (before the egress scheduler fix and the
frame-lane change), with `make pnr` on seeds 1 to 4. Synthesis gave
49,049 LUT4, 4,156 CCU2C, 34,689 flops and 162 DP16KD, against 46,626,
3,918, 32,640 and 154 in release 1.0.

| Seed | dec_clk | rx_clk | tx_clk | Hold |
|---|---|---|---|---|
| 1 | 85.30 MHz, -0.29 ns | 160.67 MHz | 139.16 MHz | 0 violations |
| 2 | 97.97 MHz, 1.22 ns | 159.80 MHz | 139.86 MHz | 0 violations |
| 3 | 94.96 MHz, 0.90 ns | 144.22 MHz | 129.45 MHz | 0 violations |
| 4 | 102.67 MHz, 1.69 ns | 137.40 MHz | 136.39 MHz | 0 violations |

```
timing: met on seeds 2 3 4 of 1 2 3 4
timing: FAIL: committed seed 1 does not meet timing
```

The path that misses on seed 1 runs from the block CRC unit of engine 1
through the CRC compare (four LUT levels) into the retire queue's
distributed RAM. The queue was placed at X94/Y31, beside the output FIFO,
while the CRC unit sat at X9 to X12, Y89 to Y92, so one net of the compare
took 6.19 ns of routing:

```
Info:    routing  6.19  10.13 Net core.g_stream[1].engine.back.block_crc.result_check_crc_LUT4_B_D[3] (12,89) -> (97,30)
Info: 1.48 ns logic, 10.25 ns routing
```

The retire queue feeds the output FIFO's write port without a register,
so the placer may pull it to the FIFO, and only flops should drive the
nets from the CRC unit into it. The CRC unit now compares in a stage of its
own and hands the retire stage a registered mismatch flag with the
registered data, so those nets run from flop to LUT RAM.

## Run 9: release 2.0, every clock met on all four seeds

Run 9 is the place and route of the release 2.0 run (commit b6e8c2f,
`runs/release-2.0.md`), with the CRC compare registered ahead of the retire
queue (run 8's cause), the egress scheduler's own data-unit counter and a
registered decode reset per engine. Synthesis gave 48,953 LUT4, 4,161 CCU2C,
34,981 flops and 162 DP16KD.

| Seed | dec_clk | rx_clk | tx_clk | Hold |
|---|---|---|---|---|
| 1 | 105.94 MHz, 1.99 ns | 151.49 MHz, 1.40 ns | 138.26 MHz, 0.77 ns | 0 violations |
| 2 | 99.89 MHz, 1.42 ns | 166.11 MHz, 1.98 ns | 144.63 MHz, 1.09 ns | 0 violations |
| 3 | 105.51 MHz, 1.95 ns | 179.66 MHz, 2.43 ns | 145.58 MHz, 1.13 ns | 0 violations |
| 4 | 97.07 MHz, 1.13 ns | 160.13 MHz, 1.76 ns | 132.45 MHz, 0.45 ns | 0 violations |

```
timing: met on seeds 1 2 3 4 of 1 2 3 4
timing: PASS
```

Against run 7 (release 1.0) the committed seed's `dec_clk` slack grew from
1.58 to 1.99 ns, and seed 3, which missed `tx_clk` by 0.37 ns in run 7,
now meets it with 1.13 ns. The worst `dec_clk` paths of the four seeds run
inside the parser (seeds 1, 3 and 4) or from the aligner into the
sequencer's queue (seed 2):

```
seed 1: core.g_stream[2].engine.front.parser.state -> parser.run (CE), 1.84 ns logic, 7.60 ns routing
seed 2: core.g_stream[0].engine.front.aligner.held -> sequencer.queue (LUT RAM), 1.84 ns logic, 8.18 ns routing
seed 3: core.g_stream[3].engine.front.parser.slot_data -> parser.position_slow, 2.41 ns logic, 7.06 ns routing
seed 4: core.g_stream[3].engine.front.parser.ptr -> parser.slot_held, 2.02 ns logic, 8.29 ns routing
```

No path from a dictionary shadow or from the CRC unit is among them. The
block RAM placement of seed 1 is in the specification's floorplan section:
every shadow is in a row that holds its engine's history, and engine 1's
history spans three rows at the left edge of the device.
`runs/placement-release2-seed1.png` shows the placement. Routing took
longer than in run 7 (up to about 2,000 s of routing on seeds 3 and 4,
with the machine shared by the rest of the release run).

## Run 10: release 2.1, every clock met on all four seeds

Run 10 is the place and route of the release 2.1 run (commit 927b8ad,
`runs/release-2.1.md`), with the eye report in the receiver and the register
port, the egress test patterns behind an output register, and
`gray_to_binary` built as one reduction per bit. Synthesis gave 50,584 LUT4,
4,191 CCU2C, 37,949 flops and 162 DP16KD.

| Seed | dec_clk | rx_clk | tx_clk | Hold |
|---|---|---|---|---|
| 1 | 98.33 MHz, 1.26 ns | 144.36 MHz, 1.07 ns | 146.39 MHz, 1.17 ns | 0 violations |
| 2 | 103.23 MHz, 1.74 ns | 146.31 MHz, 1.17 ns | 144.63 MHz, 1.09 ns | 0 violations |
| 3 | 104.45 MHz, 1.85 ns | 155.91 MHz, 1.59 ns | 141.88 MHz, 0.95 ns | 0 violations |
| 4 | 102.45 MHz, 1.67 ns | 141.84 MHz, 0.95 ns | 146.39 MHz, 1.17 ns | 0 violations |

```
timing: met on seeds 1 2 3 4 of 1 2 3 4
timing: PASS
```

Against run 9 (release 2.0) the `tx_clk` slack grew on seeds 1 and 4 (0.77
to 1.17 ns and 0.45 to 1.17 ns) and stayed about the same on seeds 2 and 3.
On seed 3 the worst `tx_clk` path still runs from the words-read
synchronizer through its gray-to-binary conversion (7.05 ns), now built as
one reduction per bit. The committed seed's `dec_clk`
slack fell from 1.99 to 1.26 ns, with the worst path in the parser as
before. The `rx_clk` slack fell on every seed, and on seeds 2 to 4 the worst
`rx_clk` path is the eye report's word select. No worst `tx_clk` path passes
through the test-pattern logic:

```
seed 1 tx_clk: core.transmitter.scheduler.choose_credit -> scheduler.pick_next
seed 2 tx_clk: core.g_stream[3].output_fifo.memory -> output_fifo.staged_data, 4.26 ns logic, 2.65 ns routing
seed 3 tx_clk: core.transmitter.read_sync.sync_out -> transmitter.words_read
seed 4 tx_clk: core.transmitter.scheduler.abort_previous logic, 1.66 ns logic, 5.18 ns routing
seed 3 rx_clk: core.registers.eye.send_index -> eye.send_word, 1.66 ns logic, 4.76 ns routing
```

A `make pnr` of the working tree before the supervisor's last change, the
tb changes and this run's commits (same RTL otherwise) met every clock on
all four seeds too, with `dec_clk` slack of 1.72, 1.67, 1.72 and 1.46 ns
and `tx_clk` slack of 1.30, 0.63, 0.78 and 0.68 ns, which shows the spread
between placements of nearly the same netlist.

## Run 11: release 2.1 at commit 38b74bf

Run 11 is the place and route of the release 2.1 run at commit 38b74bf
(`runs/release-2.1.md`), whose only RTL change from run 10 is the one-hot
training controller (`runs/ooc.md`). Synthesis gave 50,584 LUT4, 4,207
CCU2C, 37,979 flops and 162 DP16KD, and seed 1 placed 65,162 of 83,640
TRELLIS_COMB.

| Seed | dec_clk | rx_clk | tx_clk | Hold |
|---|---|---|---|---|
| 1 | 98.92 MHz, 1.32 ns | 152.44 MHz, 1.44 ns | 159.26 MHz, 1.72 ns | 0 violations |
| 2 | 97.11 MHz, 1.13 ns | 160.57 MHz, 1.77 ns | 146.18 MHz, 1.16 ns | 0 violations |
| 3 | 105.34 MHz, 1.94 ns | 153.23 MHz, 1.47 ns | 159.34 MHz, 1.72 ns | 0 violations |
| 4 | 100.70 MHz, 1.50 ns | 150.60 MHz, 1.36 ns | 132.47 MHz, 0.45 ns | 0 violations |

```
timing: met on seeds 1 2 3 4 of 1 2 3 4
timing: PASS
```

The training controller no longer sets the `rx_clk` limit on any seed. The
worst `rx_clk` path of all four seeds is the eye report's word select, and
the `rx_clk` slack rose from 0.95 to 1.59 ns in run 10 to 1.36 to 1.77 ns.
The `tx_clk` slack moved between 0.45 and 1.72 ns with the placement,
although the egress netlist is that of run 10. On seed 4 the worst
`tx_clk` path runs from the scheduler's `choose_credit` into `pick_next`
with two long nets (2.55 ns and 1.40 ns), 5.89 ns of routing in 7.55 ns. No
worst `tx_clk` path passes through the test-pattern logic:

```
seed 1 tx_clk: core.transmitter.abort_sync logic into the scheduler, 2.47 ns logic, 3.81 ns routing
seed 2 tx_clk: core.transmitter.scheduler logic into pick_next, 2.41 ns logic, 4.43 ns routing
seed 3 tx_clk: core.transmitter.read_sync.sync_out -> transmitter.words_read, 2.02 ns logic, 4.26 ns routing
seed 4 tx_clk: core.transmitter.scheduler.choose_credit -> scheduler.pick_next, 1.65 ns logic, 5.89 ns routing
seed 2 rx_clk: core.registers.eye.send_index -> eye.send_word, 1.65 ns logic, 4.57 ns routing
```

## Run 11, seed 1 placed and routed again

The committed seed of run 11 did not reproduce. Seed 1 was placed and
routed four more times, from the synthesized netlist of the release run
itself, with `flow/pnr.sh` and the constraints of commit 38b74bf. The stage
stamp that the release run wrote for seed 1 matches the digest of that
netlist, constraints file and script, so the release run's seed 1 was
made from exactly these inputs. Two reruns ran side by side with seed 2 on
a lightly loaded machine, one on a machine loaded with about 20 processes,
and one with `--threads 1`. All four gave the same configuration (sha256
b24249851cd0...), and seed 2 gave the figures of run 11 again. The release
run's seed 1 configuration (sha256 5361641bad41...) differs from them.

The logs of the release run and of every rerun agree for their first 173
lines (packing, clock constraints, placer set-up) and part at the static
placer's first iteration, in the last digits of a floating-point sum:

```
release run, seed 1:  Info:    system potential: 53133408.000000 hpwl: 88599.007812
each rerun, seed 1:   Info:    system potential: 53133408.000000 hpwl: 88598.992188
```

So the recorded figures did come from seed 1 of the release run, but
nextpnr 0.11.1's static placer did not give the same result again from the
same inputs. What made that one run differ inside nextpnr was not found.

| Seed 1 | dec_clk | rx_clk | tx_clk | Hold |
|---|---|---|---|---|
| release run (recorded) | 98.92 MHz, 1.32 ns | 152.44 MHz, 1.44 ns | 159.26 MHz, 1.72 ns | 0 violations |
| each of four reruns | 100.57 MHz, 1.49 ns | 142.13 MHz, 0.96 ns | 154.66 MHz, 1.53 ns | 0 violations |

Every clock and hold is met on the reruns too, and every routed crossing is
within its bound, so release 2.1 still meets timing on all four seeds. Its
reproducible committed-seed figures are those of the reruns. The floorplan
table of release 2.1 and its placement picture had been made from the
release run's seed 1 (`flow/floorplan_report.py` and
`flow/placement_plot.py` on that routed design give them again exactly).
`runs/placement-release2.1-seed1.png` now shows the reruns' placement, and
`runs/release-2.1.md` gives both tables.

From release 3.0 on, `make release` places and routes the committed seed a
second time from the same netlist (`release-repeat`), and the summary misses
the release unless the two configurations are the same.

## Run 12: release 3.0 RTL, every clock met on all four seeds

Run 12 is `make pnr` on the release 3.0 RTL before its commit (the working
tree that was committed unchanged as far as `rtl/` goes), to see whether the
unit check and the parity logic close on the full device. Synthesis gave
52,319 LUT4, 4,244 CCU2C, 39,255 flops and 162 DP16KD, and seed 1 placed
67,047 of 83,640 TRELLIS_COMB.

| Seed | dec_clk | rx_clk | tx_clk | Hold |
|---|---|---|---|---|
| 1 | 102.49 MHz, 1.67 ns | 136.26 MHz, 0.66 ns | 145.52 MHz, 1.13 ns | 0 violations |
| 2 | 104.32 MHz, 1.84 ns | 149.03 MHz, 1.29 ns | 149.03 MHz, 1.29 ns | 0 violations |
| 3 | 96.78 MHz, 1.10 ns | 156.35 MHz, 1.60 ns | 141.18 MHz, 0.92 ns | 0 violations |
| 4 | 90.81 MHz, 0.42 ns | 147.17 MHz, 1.21 ns | 142.17 MHz, 0.97 ns | 0 violations |

```
timing: met on seeds 1 2 3 4 of 1 2 3 4
timing: PASS
```

Every routed crossing is within its bound (128 rows). The lowest `tx_clk`
slack is 0.92 ns, above the 0.45 ns of release 2.1, and no worst `tx_clk`
path passes through the check generator, the parity checker or the
poisoning logic:

```
seed 1 tx_clk: output FIFO 2 block RAM DOB into its read-side staging register, 4.26 ns logic, 2.61 ns routing
seed 2 tx_clk: scheduler check_next logic into prefetch 1's load, 1.84 ns logic, 4.88 ns routing
seed 3 tx_clk: read_sync.sync_out -> transmitter.words_read, 2.19 ns logic, 4.89 ns routing
seed 4 tx_clk: read_sync.sync_out -> transmitter.words_read, 2.19 ns logic, 4.84 ns routing
```

The worst `rx_clk` path is the eye report's word select on every seed, as
in release 2.1, and the worst `dec_clk` paths are in the parser, the
sequencer and a stream FIFO's queue enable. Seed 4's `dec_clk` slack of
0.42 ns is the lowest of the run, on the aligner's `held` into the
sequencer queue (2.60 ns logic, 8.42 ns routing).

## Run 13: release 3.0 at commit d635594

Run 13 is the place and route of the release 3.0 run (`runs/release-3.0.md`).
Its synthesized netlist is byte for byte that of run 12, and every seed gave
run 12's configuration again (sha256 f6a7b015032e, 15e59acf2bf9,
74bcdf14b9b5 and e77970e2a8b1 for seeds 1 to 4), so the table of run 12
stands for the release. The release run placed and routed seed 1 a second
time (`release-repeat`) with the same configuration, so seed 1 has given one
result in three runs.

```
timing: met on seeds 1 2 3 4 of 1 2 3 4
timing: PASS
release: Committed seed repeated: met
```

The release was cut again at commit 87ab3cb, which changes nothing that the
flow reads. Its release run synthesized the same netlist and gave the same
four configurations and the same repeat of seed 1 (sha256 f6a7b015032e), so
seed 1 of this netlist has now given one result in five runs.

## Run 14: release 3.1 RTL, every clock met on all four seeds

Run 14 is `make pnr` on the release 3.1 RTL before its commit (the working
tree's `rtl/`, identical to that of commit 5849326), to see whether the
soft-reset and egress reset changes close on the full device. Synthesis
gave 52,373 LUT4, 4,222 CCU2C, 39,259 flops and 162 DP16KD, and seed 1
placed 67,041 of 83,640 TRELLIS_COMB.

| Seed | dec_clk | rx_clk | tx_clk | Hold |
|---|---|---|---|---|
| 1 | 102.21 MHz, 1.64 ns | 162.81 MHz, 1.86 ns | 136.61 MHz, 0.68 ns | 0 violations |
| 2 | 98.96 MHz, 1.32 ns | 156.99 MHz, 1.63 ns | 138.16 MHz, 0.76 ns | 0 violations |
| 3 | 97.54 MHz, 1.18 ns | 158.15 MHz, 1.68 ns | 139.68 MHz, 0.84 ns | 0 violations |
| 4 | 98.08 MHz, 1.23 ns | 139.49 MHz, 0.83 ns | 148.02 MHz, 1.24 ns | 0 violations |

```
timing: met on seeds 1 2 3 4 of 1 2 3 4
timing: PASS
```

Every routed crossing is within its bound (128 rows). No worst path of any
clock passes through the changed logic (the sequencer's soft-reset flags,
the framer, the check stage's reset or the output register):

```
seed 1 tx_clk: read_sync.sync_out -> transmitter.words_read, 2.20 ns logic, 5.13 ns routing
seed 2 tx_clk: marker_sync.sync_out -> transmitter.markers_written, 2.20 ns logic, 5.05 ns routing
seed 3 tx_clk: read_sync.sync_out -> transmitter.words_read, 2.20 ns logic, 4.94 ns routing
seed 4 tx_clk: prefetch 2 load -> scheduler.choose_stream, 1.66 ns logic, 5.10 ns routing
```

Seed 1's `tx_clk` slack of 0.68 ns is below release 3.0's 0.92 ns on
unchanged logic, the Gray-to-binary conversion of a synchronized count,
with 70 percent of the path in routing.

## Run 15: release 3.1 at commit 5849326

Run 15 is the place and route of the release 3.1 run
(`runs/release-3.1.md`). Its synthesized netlist is byte for byte that of
run 14, and every seed gave run 14's configuration again (sha256
bb9c54016270, f04e599bc514, dde7e8e9e7b5 and fea3bc798204 for seeds 1 to
4), so the table of run 14 stands for the release. The release run placed
and routed seed 1 a second time (`release-repeat`) with the same
configuration.

```
timing: met on seeds 1 2 3 4 of 1 2 3 4
timing: PASS
release: Committed seed repeated: met
```
