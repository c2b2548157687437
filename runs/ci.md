# CI run time

`.ci/run` took 34.7 minutes on commit 51a613b, with every stage of
`make test` one after the other. The aim is 20 minutes in a fresh clone with
an empty HOME.

## Cause

Each stage was timed alone in a fresh clone of commit 4114975, the short
ones on one core and the long ones on four (`taskset -c 11-14`), on a
machine that other runs shared.

| Stage | Alone |
|---|---|
| lint | 7 s |
| docs | 2 s |
| model-test | 10 s |
| flow-test | 63 s |
| cases | 5 s |
| pins | 2 s |
| cdc | 15 s |
| unit | 286 s |
| tb, model build | 792 s |
| tb, short set | 534 s of test time at two at a time (per-test times of the 51a613b run) |
| synth | 676 s |
| pack | 19 s |
| planted | 510 s (51a613b run) |

Two things set the time. First, the stages ran one after the other, though
no stage reads another's files. Second, the testbench build waited on one C++
unit. All of the model's objects but `Vtb_tb__0.o`, the testbench class
(5 MB of C++), were compiled in the first two minutes, and that one file
took the rest at `-Os` on one core.

```
20:16:59 verilated.o
20:18:33 Vtb_vm_classes_Slow_1.o
tb-build-old 792.41 s
```

On an earlier build of the model, the same file took 46 s at `-O0`. The
RTL classes set the simulation speed, so `four_streams` took 11.2 s of CPU
time with the testbench class at `-O0` and 11.0 s with everything at `-Os`
(the two models otherwise the same, run side by side).

## Fix

* `.ci/run` runs `make -j N test` with N from `nproc`, so every stage
  starts at once. `--output-sync=target` keeps each stage's output together,
  and each stage prints `NAME: passed in N s`.
* `sim/tb/tb.mk` verilates without building and then compiles the
  testbench class at `-O0` and the RTL at Verilator's optimization. The
  model built in 94 s on three cores, against 792 s on two before.
* The testbench runs as many tests at a time as there are cores, the Icarus
  runs and the longest limits first.
* `scripts/plant_bugs.py` builds each mutant as `tb.mk` does, runs only the
  unit benches whose script names the mutated file, stops at the first
  failing test, and checks the unmutated copy beside the rows, each check
  only once it has caught a row.

## Result

CI of commit 49c60d4 with these changes, in a fresh clone with an empty
HOME, confined to four shared cores (`taskset -c 11-14`, so `nproc` gave 4):

| Stage | Before, alone | After, side by side on 4 cores |
|---|---|---|
| lint | 7 s | 18 s |
| docs | 2 s | 4 s |
| model-test | 10 s | 21 s |
| flow-test | 63 s | 286 s |
| cases | 5 s | 11 s |
| pins | 2 s | 3 s |
| cdc | 15 s | 41 s |
| unit | 286 s | 543 s |
| tb | 792 s build, then the tests | 1044 s |
| synth | 676 s | 1001 s |
| pack | 19 s | 18 s |
| planted | 510 s | 344 s |
| `.ci/run` | 34.7 min | 18.3 min |

```
planted: passed in 344 s
tb: passed in 1044 s
synth: passed in 1001 s
pack: passed in 18 s
ci: passed in 1097 s
```

In this run the planted-bug stage still ran every check of the unmutated
copy before its rows. It now runs each check there only once that check has
caught a row, which the last measurement used.

The last measurement copied the working tree, with the uncommitted work of
other areas, into a fresh repository and ran
`env -i PATH="$PATH" HOME= CI=true bash .ci/run` on all 15 cores of the
machine, which other runs were loading at the same time (load average 15 to
25). It ran for 13 minutes 25 seconds and failed, on work in progress that
is not part of these changes: the Pins section of `doc/interface.rst` and
the table of `doc/clock_crossings.rst` no longer matched their generators,
the egress unit bench failed 14 of 14, and the new test
`credit_sob_corrupt` failed. The planted-bug stage reported that `pins`
and `unit:egress` fail on the unmutated copy, so it counted P003 and P004 as
errors. After the first failure make started no new job, so `pack` did not
run (19 s alone). A failed stage prints no time, so those times below come
from the last file that the stage wrote.

| Stage | Before, alone | After, 15 cores, working tree |
|---|---|---|
| lint | 7 s | 61 s |
| docs | 2 s | 13 s |
| model-test | 10 s | 69 s |
| flow-test | 63 s | 286 s |
| cases | 5 s | 41 s |
| pins | 2 s | failed at once |
| cdc | 15 s | failed |
| unit | 286 s | 284 s, failed |
| tb | 792 s build, then the tests | model at 388 s, Icarus model at 413 s, 42 tests done at 758 s, one failed |
| synth | 676 s | 803 s |
| pack | 19 s | not run |
| planted | 510 s | 167 s, failed on the unmutated copy |
| `.ci/run` | 34.7 min | 13.4 min, failed |

```
run_tests: 42 tests in set short, 15 at a time, seed 1
PASS image_update (345 s, 2608 us simulated, 7.6 us/s)
41 passed, 1 failed
synth: passed in 803 s
real	13m25.495s
```

Synthesis set the time. The testbench came second, held up by its longest
test, `image_update`, which simulated at 7.6 us/s against 14.5 us/s in the
four-core `make tb` run below.

## What is not settled

* Synthesis is one Yosys process and is now the longest stage. It took
  676 s alone, 1001 s beside the other stages on four shared cores and
  803 s on 15.
* The four-core run had the 26 tests of commit 49c60d4. The working tree
  has 42, which took 1,364 s of test time on four cores alone
  (`make tb`, 12 min 55 s with the builds one after the other). Beside
  the other stages on four cores they would put CI past 20 minutes, so CI
  needs more than four cores to stay within its aim.
* No passing run of the whole CI with the 42 tests was made, because the
  working tree failed other checks at the time.
* ccache was not tried. Debian's package is not installed on this machine,
  and every CI clone starts with an empty cache, so it could only share
  objects between the mutant builds of one run.
* The times depend on how many other runs share the machine, and no two
  runs above had the same load.

## Release commit

`.ci/run` in a fresh clone of commit dccbaff (release 1.0) with an empty HOME,
`env -i PATH="$PATH" HOME= CI=true bash .ci/run`, on the 15-core machine
while the release run's place and route of seed 3 and its gate-level build
used two cores:

```
docs: passed in 2 s
lint: passed in 17 s
cdc: passed in 42 s
unit: passed in 185 s
flow-test: passed in 191 s
planted: passed in 213 s
run_tests: 42 tests in set short, 15 at a time, seed 1
42 passed, 0 failed
tb: passed in 556 s
synth: passed in 614 s
pack: passed in 17 s
ci: passed in 631 s
```

CI passed in 10 min 31 s, within the 20-minute aim, with every check that it
ran before: lint, the unit benches, the 42 short-set tests, synthesis,
packing and the eight planted rows that are not equivalent. Synthesis and packing remain the
critical path (631 s of the 631). On four cores the figure would be longer,
as the earlier runs above show; it was not measured on the release commit.

## Release 2.0

`.ci/run` ran in a fresh clone of commit b6e8c2f (release 2.0) with an empty
HOME, `env -i PATH="$PATH" HOME= CI=true bash .ci/run`, on the 15-core
machine. For its first six minutes two place-and-route seeds of the release
run were still routing, and a 2.5-minute `flow/io_timing.py` run shared the
machine later.

```
lint: passed in 24 s
cdc: passed in 82 s
unit: passed in 292 s
flow-test: passed in 292 s
synth: passed in 941 s
pack: passed in 28 s
planted: passed in 1120 s
run_tests: 58 tests in set short, 15 at a time, seed 1
58 passed, 0 failed
tb: passed in 1392 s
ci: passed in 1392 s
```

CI passed in 23 min 12 s, over the 20-minute aim. The testbench set the
time. Its model was built 7 minutes after the start, and `dict_basic` then
ran for 947 s (5,952 us simulated at 6.3 us/s), because it loads a 4 KB
dictionary on each of the four streams over the 25 MHz SPI port, which is
5.2 ms of simulated time whatever the design does. The planted-bug stage
(1,120 s) came second. Every check was kept: lint, the unit benches, the 58
short-set tests, synthesis, packing and the eleven planted rows that are not
equivalent.

An earlier run on commit 2dfadb7 took 22 min 36 s, of which 8 minutes went
into compiling one 415,000-line C++ function of the testbench class, which
Verilator had built by inlining every test into one process. Running each
test area in its own process (b6e8c2f) cut that compile to about 2 minutes
but left `dict_basic` as the long pole.

The record commit c8afc6c, which changes no RTL or test, was then measured
the same way with nothing else running on the machine:

```
unit: passed in 275 s
synth: passed in 947 s
planted: passed in 1174 s
58 passed, 0 failed
tb: passed in 1380 s
ci: passed in 1380 s
real    23m3.465s
user    245m57.407s
```

CI took 23 min 3 s, so the earlier run's neighbours cost it only about
9 s. The stages used 246 minutes of CPU time, so 15 cores need at least
16.4 minutes even if the work were spread perfectly. The long poles are
`dict_basic` (940 s after a 7-minute model build), the planted-bug stage
(1,174 s, which builds two testbench models for its testbench rows) and
synthesis (947 s on one core). A split of `dict_basic` into two tests of two
streams each was tried in the working tree. It would shorten the testbench
stage, but the planted-bug stage alone ends after about 20 minutes, so it
would not bring CI within the aim by itself, and it was not committed
then.

## Within the aim again

The planted-bug log of that run showed the cause of its length: its three
testbench models (the unmutated copy and the rows P006 and P007) were each
built on two cores and took 1,068 to 1,100 s. With two build jobs Verilator
groups the testbench classes with RTL classes, and the group misses the
`-O0` rule of `sim/tb/tb.mk`, so the testbench compiled at `-Os`. Commit
fe5d211 builds each mutant's testbench on five cores and splits
`dict_basic` into `dict_basic` (streams 0 and 1) and `dict_basic_upper`
(streams 2 and 3), which run side by side. Measured the same way, with
nothing else on the machine:

```
unit: passed in 198 s
planted: passed in 552 s
synth: passed in 717 s
pack: passed in 23 s
run_tests: 59 tests in set short, 15 at a time, seed 1
59 passed, 0 failed
tb: passed in 851 s
ci: passed in 851 s
real    14m14.070s
user    183m53.889s
```

| Stage | c8afc6c | fe5d211 |
|---|---|---|
| planted, testbench models | 1,068 to 1,100 s | 181 to 209 s |
| planted | 1,174 s | 552 s |
| `dict_basic` | 940 s | 450 s, `dict_basic_upper` 456 s |
| tb | 1,380 s | 851 s |
| `.ci/run` | 23 min 3 s | 14 min 14 s |

CI passes in 14 min 14 s, within the 20-minute aim, with every check kept
and one more short-set test. The testbench stage is again the longest, set
by `image_update` (517 s).

## Release 2.1 candidate, over the aim

`.ci/run` ran in a fresh clone of commit c253798 with an empty HOME on 15
otherwise idle cores, with the 70 tests of the release 2.1 short set and
the 15 planted rows:

```
unit: passed in 329 s
synth: passed in 1121 s
pack: passed in 25 s
run_tests: 70 tests in set short, 15 at a time, seed 1
70 passed, 0 failed
tb: passed in 1407 s
plant_bugs: P006: testbench built in 867 s
plant_bugs: P007: testbench built in 868 s
plant_bugs: baseline: testbench built (820 s)
14 passed, 0 failed
planted: passed in 1744 s
ci: passed in 1744 s
real    29m6.815s
user    329m22.357s
```

Every check passed, in 29 min 7 s against the 20-minute aim. The planted
stage was the long pole again: its three testbench models took 820 to
868 s each on five cores. The testbench class has grown with the release
2.1 tests, and with five build jobs Verilator joins its files with RTL
classes into a few large units, which miss the `-O0` rule of
`sim/tb/tb.mk` and compile at `-Os`. With `--output-groups 0` the same
build on five cores took 3 min 59 s (13 min of CPU) instead of about
14 minutes, and the main testbench build, on 15 cores, was not grouped
before either. The 70 tests ran at 3 to 4 us/s in CI against 6 to 9 alone,
because the stages together ask for about twice the cores.

## Release 2.1 commit 927b8ad

`.ci/run` in a fresh clone of the release commit 927b8ad with an empty HOME,
on 15 otherwise idle cores:

```
unit: passed in 357 s
planted: passed in 882 s
synth: passed in 1019 s
pack: passed in 22 s
run_tests: 70 tests in set short, 15 at a time, seed 1
70 passed, 0 failed
tb: passed in 1247 s
ci: passed in 1247 s
real    20m49.479s
user    257m56.439s
```

Every check passed, in 20 min 49 s: 49 s over the 20-minute aim. The
planted stage fell from 1,744 to 882 s (its testbench models from about
850 s to 277 to 298 s), and the CPU time from 329 to 258 minutes. The
testbench stage is now the long pole. Its tests take 10,830 s in all, so
15 at a time need at least 722 s, and the longest, `image_update`, took
678 s at 3.8 us/s, against 6 us/s alone, because the stages together still
ask for more cores than there are.

## Within the aim after the release commit

Commit 6640272 runs the planted-bug stage under `nice -n 10`, so that the
testbench stage, which sets the time, takes the cores first. It changes no
RTL, test or check. `.ci/run` in a fresh clone of that commit with an empty
HOME, on 15 otherwise idle cores:

```
unit: passed in 237 s
plant_bugs: baseline: testbench built (231 s)
planted: passed in 719 s
synth: passed in 826 s
pack: passed in 21 s
run_tests: 70 tests in set short, 15 at a time, seed 1
70 passed, 0 failed
tb: passed in 1013 s
ci: passed in 1013 s
real    16m56.212s
user    224m45.646s
```

| Stage | 927b8ad (release 2.1) | 6640272 |
|---|---|---|
| planted | 882 s | 719 s |
| synth | 1,019 s | 826 s |
| tb | 1,247 s | 1,013 s |
| `image_update` | 678 s | 582 s |
| `.ci/run` | 20 min 49 s | 16 min 56 s |

CI passes in 16 min 56 s, within the 20-minute aim, with every check kept.
The CPU time fell from 258 to 225 minutes as well, so less of it went to
contention. The release commit itself stays at 20 min 49 s, and the release
run was not repeated for this change, which touches only the CI priority
of one stage.

## Release 2.1 commit 38b74bf

Release 2.1 was cut again at commit 38b74bf, which keeps the ingress
training controller one-hot (`runs/ooc.md`) and holds the lower priority of
the planted stage. `.ci/run` in a fresh clone of that commit with an empty
HOME, on 15 otherwise idle cores:

```
unit: passed in 242 s
plant_bugs: baseline: testbench built (210 s)
planted: passed in 700 s
synth: passed in 826 s
pack: passed in 19 s
run_tests: 70 tests in set short, 15 at a time, seed 1
70 passed, 0 failed
tb: passed in 978 s
ci: passed in 978 s
```

The run took 980 s from start to end (16 min 20 s), within the 20-minute
aim, with 70 of 70 short-set tests passed and 14 planted rows caught, P006
in the new controller among them. The longest test, `image_update`, took
574 s at 4.5 us/s.

| Stage | 927b8ad | 6640272 | 38b74bf |
|---|---|---|---|
| planted | 882 s | 719 s | 700 s |
| synth | 1,019 s | 826 s | 826 s |
| tb | 1,247 s | 1,013 s | 978 s |
| `image_update` | 678 s | 582 s | 574 s |
| `.ci/run` | 20 min 49 s | 16 min 56 s | 16 min 20 s |

## Release 3.0

`.ci/run` in a fresh clone of the release 3.0 commit d635594 with an empty
HOME, on 15 otherwise idle cores, failed after 3,066 s of its planted
stage (about 52 minutes in all): planted row P016 survived every check
(`runs/planted.md`). Every other stage passed:

```
unit: passed in 412 s
synth: passed in 1058 s
pack: passed in 29 s
run_tests: 77 tests in set short, 15 at a time, seed 1
77 passed, 0 failed
tb: passed in 1573 s
SURVIVED P016 rtl/egress/lzd_tx_scheduler.sv swap-equality: lint+unit+tb passed with the bug in place
plant_bugs: 3066 s in all
16 passed, 1 failed
```

The planted stage, which runs at a lower priority, ran the whole short set
on P016's copy once no earlier check had caught it, which took most of its
51 minutes and loaded the machine while the testbench stage ran. That stage
took 1,573 s, with `image_update` at 802 s (3.3 us/s). The egress bench now
catches P016 (`runs/planted.md`).

`.ci/run` in a fresh clone of commit 87ab3cb, which records the release and
differs from d635594 only in records, documents, the planted table and the
egress bench's new check, with an empty HOME on 15 otherwise idle cores:

```
unit: passed in 314 s
plant_bugs: baseline: testbench built (250 s)
CAUGHT P016 rtl/egress/lzd_tx_scheduler.sv swap-equality by unit:egress
CAUGHT P017 rtl/mgmt/lzd_regs.sv invert-condition by unit:regs
CAUGHT P018 Makefile change-speed by pins
planted: passed in 794 s
synth: passed in 805 s
pack: passed in 16 s
run_tests: 77 tests in set short, 15 at a time, seed 1
77 passed, 0 failed
tb: passed in 1117 s
ci: passed in 1117 s
```

The run took 1,117 s (18 min 37 s), within the 20-minute aim, with 77 of
77 short-set tests passed and 17 planted rows caught. The longest test,
`image_update`, took 595 s at 4.4 us/s, close to release 2.1's 574 s. The
testbench stage grew by 139 s over release 2.1, which the seven new tests
account for (1,311 s of test time on 15 cores, some 90 s). Alone, the
release 3.0 model runs `four_streams` in 51.8 s against 43.2 s for release
2.1's; a profile (`perf record`) puts about 45 percent of either in
Verilator's coroutine scheduling, with no single new hot spot.

| Stage | 38b74bf | d635594 | 87ab3cb |
|---|---|---|---|
| unit | 242 s | 412 s | 314 s |
| planted | 700 s | 3,066 s (P016 survived) | 794 s |
| synth | 826 s | 1,058 s | 805 s |
| tb | 978 s | 1,573 s | 1,117 s |
| `image_update` | 574 s | 802 s | 595 s |
| `.ci/run` | 16 min 20 s | failed, about 52 min | 18 min 37 s |

## Release 3.1

`.ci/run` in a fresh clone of the release commit 5849326 with an empty HOME
on 15 otherwise idle cores:

```
unit: passed in 135 s
plant_bugs: baseline: testbench built (148 s)
CAUGHT P016 rtl/egress/lzd_tx_scheduler.sv swap-equality by unit:egress
CAUGHT P017 rtl/mgmt/lzd_regs.sv invert-condition by unit:regs
CAUGHT P018 Makefile change-speed by pins
17 passed, 0 failed
planted: passed in 423 s
synth: passed in 445 s
pack: passed in 9 s
run_tests: 82 tests in set short, 15 at a time, seed 1
82 passed, 0 failed
tb: passed in 673 s
ci: passed in 673 s
```

The run took 674 s (11 min 14 s) with 82 of 82 short-set tests passed and
17 planted rows caught (P002 still shown equivalent). The five new tests
took 17 to 38 s each. Every stage ran faster than in the run of release
3.0 on the same kind of machine: `image_update` took 378 s against 595 s
and synthesis 445 s against 805 s, with the same RTL apart from release
3.1's changes, so most of the difference is the host, not the design, and
the 11 min 14 s should not be read as room gained under the 20-minute aim.

| Stage | 87ab3cb | 5849326 |
|---|---|---|
| unit | 314 s | 135 s |
| planted | 794 s | 423 s |
| synth | 805 s | 445 s |
| tb | 1,117 s | 673 s |
| `image_update` | 595 s | 378 s |
| `.ci/run` | 18 min 37 s | 11 min 14 s |
