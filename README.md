# hornbeam-lzd

hornbeam-lzd is the production image of an LZ decompression offload FPGA on
an LFE5U-85F-8BG381. Four decode engines take compressed blocks from a
source-synchronous LVDS ingress link on the left of the device and send the
decompressed data over a wider LVDS egress link on the right, at 750 MB/s in
aggregate. A 25 MHz SPI port gives the controller's management CPU the
registers, the counters and the configuration flash.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | block format, status codes, both links, clocks, resets, rates, floorplan |
| `doc/interface.rst` | pins, SPI transfer format, register map, outcomes when requests meet |
| `doc/microarchitecture.rst` | units, their clocks and the signals between them |
| `doc/clocking.rst` | PLLs, edge clocks, banks and I/O standards |
| `doc/clock_crossings.rst` | every clock-domain crossing and how it is synchronized |
| `doc/timing_budgets.rst` | timing budgets of the external interfaces, the sign-off for what nextpnr does not time |
| `doc/image.rst` | bitstream, dual-boot flash layout and the update procedure |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `doc/protocol_models.rst` | the Murphi models of the credit protocol and the copy pipeline |
| `doc/verification.rst` | the testbench and its named tests |
| `doc/planted_bugs.rst` | the planted-bug check of CI |
| `runs/` | records of the runs that decided something, with report excerpts |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make test

It lints the RTL, runs the unit testbenches, checks the documents' markup,
runs the reference model's unit tests and the flow scripts' tests, checks the
committed test vectors against their generator, checks the pin plan against
the interface document and the clock crossings against their list, runs the
short top-level testbench, synthesizes the whole design with Yosys and packs
it for the device with nextpnr. `.ci/run` runs it as `make -j N test`, with N
the core count, so that the stages run side by side, and each stage prints
its time (`runs/ci.md`).

Runs outside CI:

| Command | What it does |
|---|---|
| `make pnr` | synthesis, placement and routing on seeds 1 to 4, and the timing summary |
| `make bit` | bitstream of the committed seed with the image identifier as USERCODE, dual-boot flash image, and its layout check |
| `make model` | the Murphi models of the credit protocol and the copy pipeline |
| `make ooc` | out-of-context timing of each unit |
| `make rate` | full-length rate runs in Verilator |
| `make coverage` | line coverage of the RTL over the short set |
| `make gate` | `smoke`, `four_streams`, `dict_header_errors`, `egress_prbs` and `output_fifo_parity` on the synthesized netlist; `GATE_FAULT=P005` plants that row of the planted-bug table first, and the run must then fail |
| `make release` | from a clean checkout: the Murphi models alone first, then every other release run above side by side (timing on seeds 1 to 4, the committed seed placed and routed a second time and compared, bitstream, the rate runs at 32 blocks, coverage, the gate-level and four-state runs), then one summary table in `build/release/summary.txt` that fails on any miss |

Point `build/` at a folder outside the checkout if you want results to
survive a fresh checkout. Every stage is redone when the content of its
inputs changes.

## Status

Release 3.1 is commit 5849326. It mends two faults of release 3.0 and adds
nothing else. A block whose SOB reached an engine while its stream's soft
reset was set never got a trailer, because the engine dropped every word
for as long as the bit was set; now every block open while the bit is set,
one that starts then included, ends ABORT, and the discard stops at the
next SOB, whose block gets its own trailer. The egress lanes carried 0xD
idle beats through a `tx_clk` reset and two 0xD beats after it, and a
test-mode entry broke the idle alternation; now every lane is low while the
`tx_clk` domain is in reset, the first idle beat after it carries 0xD, and
the idle beats alternate across a test pattern. RELEASE reads 0x431. The
pins, I/O standards and clocks are those of release 2.1, and the unit
check, parity and recovery those of release 3.0. The whole function is
built at full size: four engines with their dictionary shadows, eight
ingress lanes, sixteen egress lanes, both PLLs, every I/O cell, the
register port and image control. Every figure below comes from the release
run, `make release` in one command from a clean checkout of commit 5849326
(`runs/release-3.1.md`), unless its row names another run. The commits
after it change only records and documents, which `make release` does not
read. The project has no ECO scripts or bitstream patches; release 3.1 is
synthesized, placed and routed anew.

Earlier releases: release 3.0 is commit 87ab3cb (`runs/release-3.0.md`),
release 2.1 commit 38b74bf (`runs/release-2.1.md`), release 2.0 commit
b6e8c2f (`runs/release-2.0.md`) and release 1.0 commit dccbaff
(`runs/release-1.0.md`). The repository holds no release tags, so each
release is named by its commit. Release 2.1's recorded committed-seed
figures did not reproduce; four reruns of its seed 1 give `dec_clk`,
`rx_clk` and `tx_clk` slack of 1.49, 0.96 and 1.53 ns (`runs/pnr.md`, "Run
11, seed 1 placed and routed again").

| Item | Result | Run |
|---|---|---|
| Release run | 10 of 10 parts met in one command, 47 min 14 s, the Murphi models alone first | release run |
| Size | 52,373 LUT4, 4,222 CCU2C, 317 TRELLIS_DPR16X4, 39,259 flops, 162 of 208 DP16KD (unchanged), 48 I/O, 2 PLLs; 67,041 of 83,640 TRELLIS_COMB placed. Against release 3.0 +54 LUT4 and +4 flops, by unit in `runs/release-3.1.md` | release run |
| Timing, every clock and hold | met on all four seeds with no hold violation; `dec_clk` slack 1.64, 1.32, 1.18 and 1.23 ns on seeds 1 to 4, `tx_clk` 0.68, 0.76, 0.84 and 1.24 ns, `rx_clk` 1.86, 1.63, 1.68 and 0.83 ns; no worst path through the changed logic | release run, `runs/pnr.md` (runs 14 and 15) |
| Committed seed reproduced | seed 1 placed and routed twice in the release run and once before it, the same configuration each time (sha256 bb9c54016270); seeds 2 to 4 also repeat run 14 | release run, `runs/pnr.md` (run 15) |
| Clock crossings | every crossing synchronized or listed; every routed crossing within its bound on every seed (128 rows) | release run, `make cdc` |
| Out-of-context timing | egress 184.23, 181.98, 173.88 and 181.88 MHz on seeds 1 to 4 against 167; one engine with its dictionary 118.81 MHz on seed 1 against 116 (108.20, 104.16 and 107.01 on seeds 2 to 4, listed below) | `runs/ooc.md`, on the RTL of the release commit |
| Top-level testbench | 82 passed, 0 failed (short set, the three soft-reset tests and the two egress reset and alternation tests of release 3.1 among them, each failing on release 3.0's RTL); every unit's check beat, the framing rules, the idle order and the reset beats checked in every test, and every block must end with a trailer or an end-of-epoch record | CI of the release commit |
| Review findings E1 to E4 | each covering test fails on a copy with that finding's fault put back; the three credit-model counterexamples each fail their test (release 3.0, unchanged since) | `runs/integrity.md` |
| Line coverage of the RTL | 97.9 percent over the short set (2,992 of 3,055 lines); `lzd_sequencer.sv`, `lzd_tx.sv`, `lzd_tx_check.sv` and `lzd_tx_framer.sv` at 100 percent | release run |
| Rates, four streams | 947.1 MB/s on 2:1 data, 946.9 on the shortest-token mix and on offsets 1 to 8, 840.7 on the stream-FIFO stress case, 775.5 on 96-byte blocks, 475.2 on incompressible data (floor 475.1), each as in release 3.0 | release run, 32 blocks |
| Rates, preset dictionary | 909.6 MB/s with 4 KB dictionaries, 932.7 when every dictionary block copies, 757.6 on 96-byte dictionary blocks (floor 750 each) | release run |
| Rates, fewer streams | 515.0 MB/s with one stream loaded (floor 300), 946.4 with two (floor 600) | release run |
| Gate-level run | `smoke`, `four_streams`, `dict_header_errors`, `egress_prbs` and `output_fifo_parity` pass on the synthesized netlist | release run |
| Four-state runs | no unknown value on any output after reset, with both injection controls used and EGRESS_ERRORS read after reset (0) and after them (0x00210103), and none on one engine's control outputs through a dictionary block (Icarus) | release run |
| Murphi models | 29 runs as expected, alone, the longest 62 s; the models leave out the stream soft reset and the idle beats, so release 3.1 changes none of them | release run, `runs/models.md` |
| Bitstream and flash image | the committed seed's configuration packs with USERCODE 0x4C5A0001; the dual-boot layout passes its 9 layout checks | release run |
| Pin plan | 48 ports, frozen and checked against the interface document | `make pins` |
| Planted bugs | 17 rows caught, 1 shown equivalent, in CI of the release commit; no row was drawn for release 3.1. Of the files that it changes only `lzd_regs.sv` holds a row (P017), away from the changed RELEASE constant | `runs/planted.md`, CI |
| Continuous integration | `.ci/run` passes in a fresh clone of the release commit 5849326 with an empty HOME in 11 min 14 s on 15 otherwise idle cores (82 short-set tests, 17 planted rows caught, synthesis and packing side by side); every stage ran faster on this host than release 3.0's CI did, so the time is not comparable with its 18 min 37 s | `runs/ci.md`, commit 5849326 |

## Hand-off

| Item | Where |
|---|---|
| Pin and bank plan | `doc/interface.rst`, section Pins, and `doc/clocking.rst`, section Banks and I/O standards; `constraints/hornbeam.lpf` is generated from them by `scripts/pin_plan.py` |
| Clock and reset plan | `doc/clocking.rst` (PLLs, edge clocks, bit order, input delay lines), `doc/specification.rst`, sections Clocks and Resets, and `doc/clock_crossings.rst` |
| Floorplan | `doc/specification.rst`, section Floorplan, with `runs/placement-release3.1-seed1.png` |
| Interface | `doc/interface.rst`: pins, SPI transfer format, register map, and the outcome wherever requests meet |
| Timing budgets | `doc/timing_budgets.rst`, every figure marked routed, derived or assumed |
| Controller receiver | `doc/interface.rst`, section Egress errors and injection, and `doc/specification.rst`, sections Unit check, Receiving units and Recovery |
| Link bring-up | below |
| Known issues | the list below |

Link bring-up on a board, with the release 3.1 image:

1. Train the ingress and read its eye report by the procedure *Reading the
   eye report* of `doc/interface.rst`. Each lane's run of good taps and its
   chosen tap show the ingress margin; the tap step of 25 ps is assumed.
   A lane captured in reverse bit order never locks, and training fault 3
   with a complete map says so.
2. Select the clock pattern (EGRESS_MODE 0x1) and measure each data lane
   and the frame lane against `tx_clk_out` by the procedure *Measuring the
   egress on a board* of `doc/timing_budgets.rst`. The frame lane passes
   between 0.17 ns before and 2.17 ns after the data lanes.
3. Select PRBS-7 (0x3) and check every lane's bit order and its phase of
   8*k* steps ahead of lane 0 (frame lane 1 step): a lane at another lane's
   phase is swapped, and a lane that matches only with its four bits
   reversed has the opposite serializer order.
4. Write 0x0 and take units again from the resync unit on, as *Egress test
   modes* of `doc/interface.rst` describes.
5. With traffic on every stream, show the recovery with the two injection
   controls, as *Egress errors and injection* of
   `doc/interface.rst` describes: EGRESS_INJECT 0x1 poisons one unit, and
   0x2 with a FIFO and a bit flips one output FIFO word, which poisons every
   unit until the controller resets the egress. After each, the controller
   must reset the egress through CONTROL bit 2, take a resync, send the
   failed blocks again and find each block GOOD exactly once, and
   EGRESS_ERRORS must show the poisoned units and, for the flip, the parity
   error and its FIFO. No board has been measured with these steps yet.

Met in release 3.1: both faults mended at their cause, each with a
top-level test that fails on release 3.0's RTL and passes on release 3.1,
and the idle order, the reset beats and the trailer-or-record rule checked
in every test; `make release` in one command with the models alone first,
the committed seed placed and routed twice with one result, every clock and
hold on all four seeds, the same block RAM count and the same rates as
release 3.0 on every rate test, 90 percent line coverage overall and 100
percent of every changed RTL file that Verilator annotates, the gate-level
and four-state runs, the Murphi models, the bitstream and flash image, every
pin with its I/O standard, the egress above 167 MHz out of context on seeds
1 to 4, and CI of the release commit in 11 min 14 s. Not met or not shown: one engine with its
dictionary reaches 116 MHz out of context on one seed of four; the frame
lane's margin and the serializer bit order rest on assumed figures that a
board must confirm; nothing has been run on a board.

## Known issues

- Release 3.1:
  - Out of context one engine with its dictionary reaches 116 MHz on one
    seed of four (118.81 MHz on seed 1; 108.20, 104.16 and 107.01 MHz on
    seeds 2 to 4), against 116 MHz aimed at for a third of margin. Release
    3.0 gave 116.00, 106.73, 110.80 and 119.76 MHz and release 2.1's engine
    115.17, 115.81 and 113.52 MHz on seeds 1 to 3. The worst path on every
    seed is in the parser's token-boundary logic, not in the sequencer that
    release 3.1 changes (`runs/ooc.md`). The full device meets `dec_clk`
    with 1.18 ns or more on every seed.
  - Seed 1's `tx_clk` slack is 0.68 ns, below release 3.0's worst of 0.92
    ns, on the Gray-to-binary conversion of a synchronized count that
    release 3.1 did not change (70 percent of the path is routing).
  - ABORT follows the sequencer's view of the block: a block whose SOB
    word the engine reads while the soft-reset bit is set but which opens
    only after the bit has cleared ends with its own status. That is the
    specification's rule (open while the bit is set), and
    `soft_reset_queued_block` checks it against a probe of when the block
    opened, not of when its SOB word was read.
  - After an ABORT the engine drops the rest of the block at the parser's
    token rate, not a word a cycle, so the stream's next block starts only
    once the parser has worked through the rest of the aborted one (in
    `soft_reset_back_to_back` the next SOB was read 3.7 us after the bit
    rose a third of the way into a block of 13,116 output bytes).
    STREAM_STATUS bit 1 stays set from the ABORT until the next SOB, also
    on a stream that goes idle, as in release 3.0.
  - The second form of the soft-reset fault ("last frame 100 ns before the
    write") could not be made to lose a block here: at 100 ns the block's
    SOB is read about 0.87 us before the bit reaches the engine, so it
    ends ABORT on both RTLs. Release 3.0 loses the block when the last
    frame leaves 0.7 us or more after the write's transfer, so
    `soft_reset_queued_block` sweeps from 1.5 us before to 1.2 us after.
  - The soft-reset tests need probes of the sequencer, so they do not run
    on the netlist; the gate-level set is unchanged.
  - `make docs` fails only on docutils errors. A warning in the Clocks
    table of `doc/specification.rst` (one cell out of line) passes it.
  - A refused flash command leaves FLASH_STATUS bits 2 and 3 as they were,
    so an earlier time-out still shows after it; the interface does not
    say so.
  - The release 3.0 testbench model runs `four_streams` about 20 percent
    slower than release 2.1's, and release 3.1 adds five tests and the
    receiver's standing checks, so CI keeps less room under its 20-minute
    aim. CI of the release commit took 11 min 14 s on a host on which every stage ran faster than in release 3.0's 18 min 37 s (`runs/ci.md`).

- Release 3.0:
  - Planted row P016 survived every check of the first cut d635594 and
    showed a gap: nothing checked the egress grant flag except through its
    effect at the pins, which a drop's discard hides. The egress bench now
    checks it.
  - nextpnr's static placer once gave a result that four reruns from the
    same inputs did not give (release 2.1's seed 1). The release run now
    places and routes the committed seed twice and requires one
    configuration, but a seed that parts at random can still pass that
    check by chance.
  - Trailers go alone at the top level only when a test holds them back,
    because the engine always writes a trailer before its block's last
    data unit ends. The testbench forces stream 0's output FIFO full for
    that, so the bit-error tests use a probe that the netlist lacks.
  - The test-mode time-out and a recovery during the same entry are close
    in time (the pattern showed 19.00 us after the selection in
    `egress_test_entry_markers`), so that test accepts either path.
  - The credit model leaves out two streams, a block split over two data
    units, a unit fault during a test mode, the test-mode time-out, the
    stream soft reset and the idle beats (`doc/protocol_models.rst`).
  - The retire stage writes a trailer's status byte from its low four bits,
    while its parity covers the byte as the engine made it. Status codes
    are 0 to 7, so the two never differ.

- The order of the IDDRX2F and ODDRX2F data pins (Q0 and D0 earliest) is taken
  from simulation models and nextpnr. No primary document stating it was
  found. If it were reversed, the receiver would not lock and would report
  training fault 3, and the egress idle beats let the controller see the
  reversal (`doc/clocking.rst`). Release 2.1's eye report and PRBS-7 mode
  let a board show it; no board has been measured.
- nextpnr does not time the edge clocks into the DDR cells, the skew between
  the bridged egress data clock and its 90-degree clock, or the centring of
  the egress forwarded clock. `doc/timing_budgets.rst` budgets these paths on
  partly assumed figures. The emulated `tx_frame` lane now closes with a
  two-bit eye (1.36 ns early, 0.98 ns late), but its 0.81 ns lag behind the
  data lanes rests on an LVCMOS25 figure standing in for LVDS25E, so a board
  measurement must find the frame lane between 0.17 ns before and 2.17 ns
  after the data lanes at the controller. The clock pattern of release 2.1
  and the procedure in `doc/timing_budgets.rst` are the means to measure
  it; it has not been measured.
- Link diagnostics (release 2.1):
  - When PRBS-7 is left, one beat of the clock pattern can come before the
    resync unit, because the two mode bits cross on their own. The
    interface tells the controller to take units only from the resync unit
    on.
  - A decode reset while the egress waits for the markers of a test mode
    withdraws abort for a few cycles. If every marker had already been sent,
    the pattern can start in that gap; the repeated markers then follow the
    resync unit at the end of the test, which the specification allows.
  - The egress counts abort high in the first cycle after its own reset as
    a rise. That rests on the supervisor keeping abort high until it has
    seen an egress reset end, about 40 ns later than the egress does; no
    timing run checks that margin.
  - On every seed of the release 3.0 and 3.1 runs the worst `rx_clk` path
    is the eye report's word select (one of 45 words into a register),
    with 0.83 to 1.86 ns of slack in release 3.1 against 1.40 to 2.43 ns in
    release 2.0 (`runs/pnr.md`, run 14).
  - Not checked by a test: that a change between the patterns takes effect
    at the very next beat (the tests allow 5 us), the clock pattern's start
    with a faulty frame lane, and a dictionary request during a test mode.
  - The credit model leaves the owed markers of one drop to be cleared by an
    earlier drop's marker only if the link locks again within the few
    microseconds the marker takes; it makes that a timing assumption
    (finding 9 of `doc/protocol_models.rst`).
- The ingress receiver stops watching the deskew marker once the link is up,
  so a lane that slips later shows as frame check errors, which drop the link.
  A lane named in an out-of-range skew fault is chosen by majority.
- The gate-level run has zero delay and runs `smoke`, `four_streams`,
  `dict_header_errors`, `egress_prbs` and `output_fifo_parity`. The netlist keeps no copy-unit operations, so on it
  `dict_header_errors` checks trailers, output and registers but not the
  shadow-word runs, and says so. The rate, decode-reset and drop tests need
  probes that the netlist does not keep, and report so if run on it. The
  block RAM model it uses is the project's own, because Yosys ships DP16KD as
  an empty black box.
- The four-state runs use the design as Yosys elaborates it, not the RTL,
  because Icarus 13 does not read every construct of the RTL. The whole-image
  run sends no block; the dictionary path is checked by the engine's own
  four-state run, elaborated from `lzd_engine` alone.
- Preset dictionary:
  - The commit reads the dictionary back one byte a cycle, up to 5,120
    `dec_clk` cycles (59 us) for 4 KB, rather than the 512 cycles that
    8 bytes a cycle would take. Eight bytes a cycle would cost about 1,050
    LUT4 an engine against 224. The specification gives the 5,120 bound.
  - No test reaches the HEADER check of a dictionary block whose header meets
    a request that the engine has not yet served, because that window is the
    few synchronizer cycles between a request and its service.
  - `dict_reload_in_flight` holds its open block by starving it of data, so
    an open that meets a block streaming at full rate or a copy is not
    built; the soft reset of `dict_soft_reset` always lands in the first
    half of the copy (`runs/test_windows.md`).
  - The copy-pipeline model scales the dictionary block to 4 bytes and leaves
    out the open and commit as separate steps, resets and aborts during a
    copy, and shadow parity (`doc/protocol_models.rst`). Its search is split
    by the first block's length to keep each run near 70 s.
  - Each engine's registered decode reset has no placement constraint.
- Register port: the device does not repeat a transfer that meets a
  management reset. It reports the reset with RESET_SEEN in the next status
  byte, and software must confirm each transfer with that byte
  (`doc/interface.rst`). A snapshot capture that meets a source reset is
  taken again at most 23 ns after the acknowledge, against 40 ns before the
  copy; no timing run checks this margin.
- Image control: the flash model's timing figures are assumed typical values,
  its busy times are scaled down 1,000 times, and a reset within 5 ns of a
  rising flash clock breaks the flash's chip-select hold time whatever the
  design does. The poll time-out (2^21 polls) is not reached by any test.
- The egress order check sees only trailers known to wait (after a short
  final data unit), and `credit_flush_never_good` cannot open the race that
  the credit model found, because a reset through CONTROL lasts longer than
  the abort takes. Neither has been seen to fail on that race.
- The drop bound of 10 us without egress grants is checked on one seed. The
  resync rule assumes a controller round trip below 32.8 us.
- The Murphi credit model checks liveness for one stream only and leaves out
  soft reset and epoch wrap; it does not count markers, so a repeated
  end-of-epoch record is checked by the testbench only. The copy
  model's first mutation (the bypass window a word short) cannot be planted in
  the RTL in one line, so the engine bench shows `copy_hazards` catching the
  other two only.
- ecpmulti needs a third, alternate image in the flash to build the golden
  layout. The golden fallback and the configuration time were not tried on a
  board.
- Two floorplan constraints (engine bands, block RAMs in rows) made timing
  worse in release 1.0, so placement is left to nextpnr (`runs/pnr.md`).
- The rate tests run on seed 1 only. `rate_incompressible` clears its
  475.1 MB/s floor by about 0.1 MB/s, and the floor holds an assumed 1 us for
  the last frame's trip through the receiver and engine. With four streams
  loaded it cannot see an engine that is slower than designed but above
  1.36 bytes a cycle. `rate_dictionary_small` clears 750 MB/s by about 7 MB/s.
