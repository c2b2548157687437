# Planted bugs

`scripts/plant_bugs.py run --jobs 4` on commit 9ede42c, with the table of
`verif/planted_bugs.tsv` as it is committed. The rows were drawn with the
seeds in the table and first run before the table's first commit, so the
statuses of that first run were entered in the table when it was
committed. Every later run, CI's included, runs the committed table.

| Row | File | Operator | Check | Result |
|---|---|---|---|---|
| P001 | `rtl/engine/lzd_copy.sv` | constant by one | lint, unit, tb | caught by lint (width warning) |
| P002 | `rtl/ingress/lzd_rx_deframer.sv` | constant by one | lint, unit, tb | equivalent, reason in the table |
| P003 | `rtl/egress/lzd_tx_scheduler.sv` | swap comparison operands | lint, unit, tb | caught by the egress unit bench |
| P004 | `constraints/hornbeam.lpf` | move a pin | pins | caught by the pin check |
| P005 | `rtl/ingress/lzd_rx_dispatch.sv` | invert a condition | lint, unit, tb | caught by the ingress unit bench |

```
4 passed, 0 failed
```

The run took 552 s on four cores. Before the unit benches were part of
`make unit`, P003 survived the whole short set of the top-level testbench
(1,405 s), because the testbench did not check the round-robin order of
egress units then.

The checker now checks the rotation that the specification states for the
egress, against every trailer that is known to wait. P003 was applied
to a `git archive` copy of commit 49c60d4 that carries the new
`sim/tb/tb_checker.svh` and its one-line hook in `sim/tb/tb_egress.svh`, and a
second copy without the fault was built the same way:

    make -f sim/tb/tb.mk BUILD=<copy>/build JOBS=1 VERILATOR="verilator -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0" vectors build
    python3 sim/tb/run_tests.py --build <copy>/build/tb --set short --only four_streams short_frames --jobs 1

With P003, `four_streams` fails on its first waiting trailer, 4 us after the
link comes up:

```
FAIL four_streams (82 s, 214 us simulated, 2.6 us/s
    ERROR [93376000] egress order: stream 0 unit after stream 0, while the trailer of stream 3 has waited 304 ns
    ERROR [93696000] egress order: stream 1 unit after stream 1, while the trailer of stream 3 has waited 624 ns
    ERROR [99064000] egress order: stream 0 unit after stream 1, while the trailer of stream 3 has waited 536 ns
```

`short_frames` passes with P003, because no trailer there waited while another
stream was served. Without the fault both tests pass (`four_streams` checked
169 stream units, 30 of them with another trailer waiting). The planted-bug
script was not rerun, so the table above still shows the stage that catches
P003 first.

Two constraint and flow operators were caught by no CI stage when they were
tried outside the script: a changed FREQUENCY line and a changed speed grade. `make pins`
now also runs `scripts/pin_plan.py --check`, which regenerates the
constraints and fails on the changed frequency, and
`scripts/check_flow_settings.py`, which requires the specification's device on
every place-and-route call and fails on speed grade 6 in its self-test.

## Rows P006 to P009

Four rows were drawn on the release RTL and flow with
`scripts/plant_bugs.py draw --seed 6 --classes rtl=tb rtl=tb lpf flow` and
committed (f1265cc) before their first run. The first run took a fresh clone
of that commit:

    python3 scripts/plant_bugs.py run --jobs 4 --build <clone>/build/planted

| Row | File | Operator | Check | Result |
|---|---|---|---|---|
| P006 | `rtl/ingress/lzd_rx_train.sv` | invert a condition (`marker_joint`) | tb | caught by `register_identity` |
| P007 | `rtl/engine/lzd_parser.sv` | constant by one (slot limit) | tb | caught by `short_frames` |
| P008 | `constraints/hornbeam.lpf` | move a pin (`led[1]`) | pins | caught by the pin check |
| P009 | `flow/ooc.sh` | change the speed grade | pins | caught by the flow-settings check |

```
CAUGHT P001 rtl/engine/lzd_copy.sv constant-by-one by lint
CAUGHT P003 rtl/egress/lzd_tx_scheduler.sv swap-comparison-operands by unit:egress
CAUGHT P004 constraints/hornbeam.lpf move-pin by pins
CAUGHT P005 rtl/ingress/lzd_rx_dispatch.sv invert-condition by unit:ingress
CAUGHT P006 rtl/ingress/lzd_rx_train.sv invert-condition by tb:register_identity
CAUGHT P007 rtl/engine/lzd_parser.sv constant-by-one by tb:short_frames
CAUGHT P008 constraints/hornbeam.lpf move-pin by pins
CAUGHT P009 flow/ooc.sh change-speed by pins
plant_bugs: 547 s in all
8 passed, 0 failed
```

P006 and P007 are checked by the behavioural testbench alone, so no lint or
unit-bench warning stands in for it. P008 is a pin location, and P009 is a
flow setting other than a pin location.

## Rows P010 to P012

Three rows were drawn on the dictionary RTL and the place-and-route
settings, one from each file, and committed (2dfadb7) before their first
run:

    python3 scripts/plant_bugs.py draw --seed 12 --count 1 --pool rtl --unit engine/lzd_dict.sv
    python3 scripts/plant_bugs.py draw --seed 12 --count 1 --pool rtl --unit mgmt/lzd_regs_dict.sv
    python3 scripts/plant_bugs.py draw --seed 12 --classes flow

`--unit` now also takes a single RTL file. The first run was the CI run of
a fresh clone of that commit (`.ci/run`, `runs/ci.md`).

| Row | File | Operator | Check | Result |
|---|---|---|---|---|
| P010 | `rtl/engine/lzd_dict.sv` | reset value (read-back state returns to idle before the acknowledge) | lint, unit, tb | caught by the engine bench (`unit:engine`) |
| P011 | `rtl/mgmt/lzd_regs_dict.sv` | reset value (data address back to 0 on every write) | lint, unit, tb | caught by the register bench (`unit:regs`) |
| P012 | `flow/pnr.sh` | drop the `--seed` option | pins | caught by the flow-settings check |

```
CAUGHT P010 rtl/engine/lzd_dict.sv reset-value by unit:engine
CAUGHT P011 rtl/mgmt/lzd_regs_dict.sv reset-value by unit:regs
CAUGHT P012 flow/pnr.sh drop-pnr-option by pins
11 passed, 0 failed
planted: passed in 685 s
```

P012 is a flow setting other than a pin location. P010 passed the
back-end bench (`unit:engine_back`, which drives the shadow port itself)
and was caught by the whole-engine bench, whose commit never completes.

## Rows P013 to P015

Three rows were drawn on the release 2.1 RTL and the flow, one from the
PRBS-7 generator, one from the eye report registers and one from the flow
pool, and committed (0b3d707) before their first run:

    python3 scripts/plant_bugs.py draw --seed 13 --count 1 --pool rtl --unit egress/lzd_tx_pattern.sv
    python3 scripts/plant_bugs.py draw --seed 13 --count 1 --pool rtl --unit mgmt/lzd_regs_eye.sv
    python3 scripts/plant_bugs.py draw --seed 13 --count 1 --pool flow

The first run was `python3 scripts/plant_bugs.py run --jobs 8 --ids P013
P014 P015` on that commit, on a machine that was also running a coverage
build; CI then runs every row.

| Row | File | Operator | Check | Result |
|---|---|---|---|---|
| P013 | `rtl/egress/lzd_tx_pattern.sv` | constant by one (one tap of the PRBS-7 step reads bit 2 twice) | lint, unit, tb | caught by the egress bench (`unit:egress`) |
| P014 | `rtl/mgmt/lzd_regs_eye.sv` | inverted condition (the copy's match state is reset outside reset) | lint, unit, tb | caught by the register bench (`unit:regs`) |
| P015 | `flow/pnr.sh` | speed grade 8 becomes 6 in the nextpnr call | pins | caught by the flow-settings check |

```
CAUGHT P013 rtl/egress/lzd_tx_pattern.sv constant-by-one by unit:egress
CAUGHT P014 rtl/mgmt/lzd_regs_eye.sv invert-condition by unit:regs
CAUGHT P015 flow/pnr.sh change-speed by pins
plant_bugs: 1015 s in all
3 passed, 0 failed
```

P015 is a flow setting other than a pin location. The baseline copy passed
both unit benches and the pin check without the faults.

## Rows P016 to P018

Three rows were drawn on the release 3.0 RTL and the flow before the
release 3.0 commit (d635594), which holds them with status `open`:

    python3 scripts/plant_bugs.py draw --seed 30 --pool rtl --unit egress --count 1
    python3 scripts/plant_bugs.py draw --seed 31 --pool rtl --unit mgmt --count 1
    python3 scripts/plant_bugs.py draw --seed 32 --classes flow

Their first run was the planted stage of CI on commit d635594.

| Row | File | Operator | Check | Result on d635594 |
|---|---|---|---|---|
| P016 | `rtl/egress/lzd_tx_scheduler.sv` | swapped equality (`held_several` reads "fewer than two grants held") | lint, unit, tb | survived lint, every unit bench and the whole short set |
| P017 | `rtl/mgmt/lzd_regs.sv` | inverted condition (a toggle counted when none arrived) | lint, unit, tb | caught by the register bench (`unit:regs`) |
| P018 | `Makefile` | speed grade 8 becomes 6 in `DEVICE` | pins | caught by the flow-settings check |

```
SURVIVED P016 rtl/egress/lzd_tx_scheduler.sv swap-equality: lint+unit+tb passed with the bug in place
CAUGHT P017 rtl/mgmt/lzd_regs.sv invert-condition by unit:regs
CAUGHT P018 Makefile change-speed by pins
plant_bugs: 3066 s in all
16 passed, 1 failed
```

P016 is not an equivalent fault. `have_grant` is registered with the
cycle's grant and unit start already applied, and the fault gets it wrong
for one cycle after every data unit start: it reads 0 while grants are
still held, or 1 when the last one was used. No unit can start in that
cycle, because the next boundary is at least two cycles away, but during a
drop the wrong 0 lets the discard drop a data word of another stream while
a grant is held. That block then ends LINK instead of GOOD, which the
controller takes as a failed block and sends again, so no test at the pins
could tell. The egress bench now checks the flag against the grants held
in every cycle, as its comment states, and with P016 planted it fails at
once (`grant flag 1 with 0 grants held`, then `grant flag 0 with 5 grants
held`); without the fault it passes 27 of 27.

## Release 3.1

CI of the release 3.1 commit 5849326 caught all 17 rows again (P002 still
skipped as equivalent), in 423 s. Of the files that release 3.1 changes
only `rtl/mgmt/lzd_regs.sv` holds a row (P017), whose line the change (the
RELEASE constant) does not touch. No row was drawn for release 3.1.
