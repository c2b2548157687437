# Rates

Full-length runs of the top-level testbench in Verilator, made with
`make -f sim/tb/tb.mk BUILD=<folder> JOBS=3 RATE_BLOCKS=32 rate` on the
working tree after commit 49c60d4, seed 1. The vectors come from
`model/gen_cases.py --rate`. Each kind has 32 blocks, dealt round robin to
the four streams, so a stream carries 8 blocks. The one- and two-stream
tests load each of their streams with the same 8 blocks. Every block is
checked against the reference model, and the controller model grants egress
buffers as fast as the egress takes them.

| Test | Data | Streams | Aggregate | Per engine | Floor | Wall time |
|---|---|---|---|---|---|---|
| `rate_2to1` | 2:1 (2.06:1) | 4 | 954.0 MB/s | 2.73 bytes a cycle | | 169 s |
| `rate_short_tokens` | shortest-token mix, 2.00:1 | 4 | 953.8 MB/s | 2.73 | | 168 s |
| `rate_incompressible` | incompressible | 4 | 475.2 MB/s | 1.36 | | 348 s |
| `rate_fifo_stress` | 32,400 literals then one match, in phase | 4 | 773.3 MB/s | 2.21 | | 241 s |
| `rate_small_blocks` | 500 blocks of 96 bytes a stream | 4 | 774.7 MB/s | 2.22 | | 29 s |
| `rate_one_stream` | 2:1 | 1 | 515.0 MB/s | 5.90 | 300 MB/s | 89 s |
| `rate_two_streams` | 2:1 | 2 | 953.3 MB/s | 5.46 | 600 MB/s | 97 s |
| `rate_overlap` | 2:1 (2.00:1), offsets 1 to 8 | 4 | 953.8 MB/s | 2.73 | 750 MB/s | 155 s |

The whole set took 8 min 23 s on three cores, at 12 to 15 us of simulated
time a second. The aggregate runs from the moment the blocks are queued to
the last trailer. Only the last three tests compare it with a floor. The
first five check the data and print the rate.

## Streams loaded

With four streams loaded the ingress is the limit on 2:1 data. One stream
alone is limited by its engine, which reaches 5.90 bytes a `dec_clk` cycle
on the 2:1 blocks. Its FIFO is empty in 0.1 % of the cycles, and the
controller holds a frame back for credit in 91 % of the `rx_clk` cycles,
so the engine never waits for input. Two streams share the ingress again
and reach 953.3 MB/s, with each engine at 5.46 bytes a cycle and its FIFO
empty in 4 to 6 % of the cycles.

```
counters: stream 0 FIFO full 0.0 %, credit wait 91.4 % (FIFO had room 83.8 %), FIFO empty 0.1 %, engine read 36.1 %, held 63.8 %, output full 0.0 %, 8 blocks
rate: stream 0 524288 bytes, 516.0 MB/s, 5.90 bytes per dec_clk cycle
rate: 515.0 MB/s meets the floor of 300.0 MB/s
```

## Short offsets

`rate_overlap` reaches 953.8 MB/s, the same as `rate_2to1`, so the copy
unit's replication path does not limit the rate. Its blocks are short
tokens of 0 to 8 literals with matches that reach back 1 to 8 bytes, and
71 % of their output comes from those matches. The copy unit takes one
operation of up to 8 bytes every cycle and never stalls. A lane whose
source lies in the same word takes the byte from the literals of the
operation or from the last byte written to its lane, so no offset costs an
extra cycle. To see an engine's own rate on this data, the
`rate_one_stream` test was also run on a vector file in which the
short-offset blocks stand in for the 2:1 blocks. One engine then took 6.58
bytes a cycle (575.7 MB/s), against 5.90 on the 2:1 blocks. No change to the copy unit
was needed.

## Stream-FIFO stress case

The earlier record gave 777.5 MB/s over 32 blocks and 707 MB/s over 8,
against 802 MB/s in the fluid model, and left the gap open. The gap comes
from the measurement window, not from the design. The model takes its
802 MB/s from the end of each stream's second block, while the testbench
measures from the moment the blocks are queued, with empty FIFOs. The first
block then has nothing prefetched and runs its whole literal phase at a
quarter of the ingress, which takes about 412 us against 327 us for a
block in steady state. `model/rates.py` now gives the rate from empty FIFOs
as well, and the testbench prints the rate from the end of the second
block.

| Figure | Model before | Model now | Testbench before | Testbench now |
|---|---|---|---|---|
| 8 blocks a stream, from the end of the second block | 802 MB/s | 802.3 MB/s | not measured | 799.5 MB/s |
| 8 blocks a stream, from empty FIFOs | not computed | 776.8 MB/s | 777.5 MB/s | 773.3 MB/s |
| 2 blocks a stream, from empty FIFOs | not computed | 709.2 MB/s | 707 MB/s | 704.1 MB/s |

The testbench figures of the last column come from the final build, the
2-block row from a separate run of `rate_fifo_stress` on vectors written
with `--blocks 8`. An earlier build of the working tree, made before later
changes to its egress and ingress RTL, gave 805.5 MB/s after the second
block and 777.5 MB/s from empty FIFOs on the same vectors. Both builds stay
within 0.5 % of the model.

The counters of the final run agree with the model's account of the case:

```
counters: window 2711.8 us, 338930 rx_clk, 237282 dec_clk, 338975 tx_clk cycles
counters: ingress idle 20.5 %, idle with a frame held for credit 14.1 %
counters: egress data beats 77.3 % (262144), other beats 4.2 %, idle 18.5 %
counters: stream 0 FIFO full 0.0 %, credit wait 14.7 % (FIFO had room 0.3 %), FIFO empty 42.9 %, engine read 13.8 %, held 43.4 %, output full 33.7 %, 8 blocks
counters: aggregate from the second block's end to the last 799.5 MB/s
```

The ingress is idle in 20.5 % of its cycles. In the model it carries the
1,045,568 compressed bytes in 2,699.7 us at 477.5 MB/s, so it is idle for
18.9 % of the run. For 14.1 % of the cycles every stream that has a frame
waiting is out of credit, which is the prefetch phase with all four FIFOs
holding their 1,024 words. The FIFOs' write sides had room for the waiting
frame in only 0.3 % of the cycles, so the credit return costs about that
much. The full flag is never set, because the controller's credit stops it
first. The engines find their FIFOs empty in 43 % of their cycles, which
is the literal phase running at the ingress share, and their output FIFOs
are full in 34 %, which is the match draining at the egress share. The
dispatch, the FIFO read latency and the credit return therefore leave no
gap that a change in `lzd_rx_dispatch.sv` or `lzd_dcfifo.sv` could close.
The remaining 0.35 % against the model is of the size of the credit lag
and of the 32-word frames that the fluid model ignores. It was not split
further.

## Checks

Each new check was seen to fail on a planted fault in a copy of the tree,
with `rate_one_stream`, `rate_two_streams` and `rate_overlap` on 8-block
vectors. The engine back end took an operation only one cycle in four, and
the testbench put every other block of the one-stream test on stream 1 and
counted one byte too many as queued:

```
ERROR [549400000] rate: 131072 good bytes, 131073 queued
ERROR [549400000] rate: idle stream 1 carried 65536 bytes
ERROR [549400000] rate: 295.8 MB/s is below the floor of 300.0 MB/s
ERROR [993100000] rate: 295.6 MB/s is below the floor of 600.0 MB/s
ERROR [1022200000] rate: 572.4 MB/s is below the floor of 750.0 MB/s
```

The check that the counters' window has closed failed in the first run of
the new tests, because the test read it in the same 100 ns step in which
the window closed. The test now waits up to 1 us for it.

## Incompressible floor and credit waits

`rate_incompressible` printed its rate but could not fail on it. It now has
the floor of 475.1 MB/s that the specification derives in its section on
incompressible data, from the 17,226 link beats of each 65,806-byte block,
with allowances for the testbench's clock, the first frame and the egress
tail. The controller model also counts a credit wait whenever, choosing its
next frame, it comes to a stream that has a frame ready and fewer free
credits than the frame's words. The test arms this count, and any wait
fails it.

The test was built from commit 83cc3a2 with the changed testbench files and
egress scheduler, and run on the release run's 32-block rate vectors (their
generator has not changed since) with
`python3 sim/tb/run_tests.py --build <folder>/tb --set rate --only rate_incompressible --seed 1 --vectors <folder>/tb/rate/rate.vec`.
It passes, with 1.1 us of the 4,414.0 us that the floor allows to spare:

```
rate: aggregate 2097152 bytes in 4412.9 us, 475.2 MB/s
[4519200000] rate: 475.2 MB/s meets the floor of 475.1 MB/s
[4519200000] ingress: no credit wait in 8256 frames
PASS rate_incompressible (301 s, 4519 us simulated, 15.0 us/s)
```

To see both checks fail, a copy of the same tree was built in which every
engine's back end raises `op_ready` only in one cycle of eight, so an engine
writes at most one output word every eighth cycle (1 byte a cycle against the
1.36 that its quarter of the link needs). Half speed was not tried,
because 4 bytes a cycle would still keep up with four streams. The
controller first ran short of credit 242 us after the blocks were queued:

```
ERROR [348510256] ingress: stream 0 waits for credit, 32 words ready, 27 free
rate: aggregate 2097152 bytes in 6037.3 us, 347.4 MB/s
ERROR [6143600000] rate: 347.4 MB/s is below the floor of 475.1 MB/s
ERROR [6143600000] ingress: 721436 credit waits in 8256 frames
```

| Build | Aggregate | Floor | Credit waits | Result |
|---|---|---|---|---|
| Release run, commit dccbaff | 475.2 MB/s | none | not counted | pass |
| This change | 475.2 MB/s | 475.1 MB/s | 0 | pass |
| This change, engines at one word in eight cycles | 347.4 MB/s | 475.1 MB/s | 721,436 frame choices | fail |

Seed 2, whose forwarded clock runs 109 ppm fast where seed 1's runs 131 ppm
slow, gave 475.3 MB/s (4,411.9 us) and no credit wait. No other seed was
run. The floor leaves 0.03 % of the window on seed 1, and its allowance for
the last frame's way through the engine (1 us) is assumed.

With four streams loaded this test cannot see an engine that is slower than
designed but still above 1.36 bytes a cycle. No test loads one stream with
incompressible blocks, where an engine needs 5.43 bytes a cycle. The
counters' "ingress idle" figure (1.6 %) counts the cycle of every frame's
check beat as idle, because the controller's queue is already empty while
that beat is on the wire. In this test that is 8,256 of the 551,540 cycles,
and the link carried frame beats in all but 308 of them.

## Open points

- The first five rate tests print their rates but have no floor, so a
  regression below 750 MB/s in them would still pass.
- In the overlap data 99 % of the matches are 4 to 14 bytes long, and only
  the last token of a block is a run of 50 to 100 bytes. Long runs at
  offsets of 1 to 8 bytes are covered by the committed short-offset vectors,
  not at full length.
- The rate figures hold for seed 1 only. Other seeds change the lane skew
  and the forwarded clock's drift.
