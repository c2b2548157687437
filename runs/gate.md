# Gate-level smoke test

The gate-level run (`make gate`, `sim/gate/run.sh`) builds the top-level
testbench on the synthesized netlist and runs `smoke` and `four_streams`
with zero delay. It had passed on the netlist of commit 51a613b but had not
been seen to fail, so a run that passes could have meant a testbench that
never looked at the netlist. Two runs were made, both with `JOBS=3` on
four shared cores.

## Current netlist

The netlist of run 6 (commit eebc3bb, whose RTL is unchanged at commit
49c60d4) was given with `SYNTH_JSON`, and the testbench was that of the
working tree at commit 49c60d4. Both tests pass.

```
gate: netlist 9 s, build 1317 s
PASS smoke (42 s, 146 us simulated, 3.5 us/s)
PASS four_streams (65 s, 214 us simulated, 3.3 us/s)
2 passed, 0 failed
gate: PASS
```

## Planted fault

`make gate GATE_FAULT=P005` plants row P005 of `verif/planted_bugs.tsv` into
a copy of the working tree (commit 49c60d4 with the gate and planted-bug
changes) and synthesizes that copy. P005 inverts the condition that decides
which half of a 64-bit FIFO word the ingress dispatch fills from each
payload beat, and with it the beat on which the word's count and block
flags are written. Synthesis keeps it, because the condition selects what
the word register loads. Both tests fail: no block ends, and every stream
still reports an open block at idle.

```
synth: passed in 676 s
gate: netlist 687 s, build 1188 s
FAIL smoke (85 s, 345 us simulated, 4.0 us/s
    ERROR [294540000] timed out after 200 us waiting for every block to end and every credit to return
    ERROR [308020000] stream 0 status 00000002: a block open or discarding at idle
FAIL four_streams (959 s, 1640 us simulated, 1.7 us/s
    ERROR [1589300000] timed out after 1500 us waiting for every block to end and every credit to return
0 passed, 2 failed
gate: FAIL
```

The whole run took 47 minutes, of which the simulation of `four_streams`
up to its own time-out took 16. The unit bench of the ingress catches the
same row in about a minute, which is why CI relies on it.

## Testbench with the flash model and the new probes

After the run above the testbench gained a flash model (`sim/models/spi_flash.sv`,
clocked by `dut.flash_clock.mclk`) and the reset, rate, management and link
tests, which probe or force nets deep inside the core. The gate-level build
could no longer elaborate, which was found by reading the netlist and not by
running the old build. `run.sh` did not read `sim/models`, the wrapper had no
`flash_clock` scope, and many of the new probes have no net of that name in
the netlist. The netlist keeps `\core.transmitter.send_header` and
`\core.transmitter.scheduler.markers_read`, for example, but has no
`send_payload`, no `in_valid`, `in_read` or `out_full` of a stream, no
`stream_fifo.full` or `write_level`, and no `control_dec_reset`.

The fix adds `-y sim/models` to the Verilator command and a `flash_clock`
scope with `mclk` to the wrapper. The wrapper now reads `\core.output_flush`,
which this netlist keeps, in place of the constant 0. With `NO_INCLUDES`
defined the testbench leaves out the per-stream and egress rate counters and
the whole of the three reset tests, and those tests report an error on the
netlist instead. `mgmt_reset_sweep` sets `lock_delay` on the core PLL model
inside the netlist. Without `NO_INCLUDES` the preprocessed testbench
contains none of the gate-level alternatives.

The netlist was synthesized from the working tree before its latest changes
to ingress training and one register field, and given with `SYNTH_JSON`. It
was built in a folder of its own with `JOBS=3` on four cores. A lint
pass of the same files and defines (`verilator --lint-only`) found no error
in 7 minutes before the full build was started.

`sim/gate/run.sh` itself did not finish in time. Verilator took about 7
minutes, and every C++ unit compiled within 9 minutes except
`Vtb_vm_classes_0.cpp`, which holds the testbench class. Its compile at
`-O1` was stopped after 43 minutes without an end, probably because the new tests have
grown that class. A
copy of the same Verilator output was therefore finished outside `run.sh`: the 22
files of that unit were compiled at `-O0` (10 minutes on three cores),
combined with `ld -r` into the unit's object and linked by `Vtb.mk`. The
tests were then run with the same runner, `--model obj_gate_b`.

```
PASS smoke (114 s, 177 us simulated, 1.6 us/s)
PASS four_streams (155 s, 243 us simulated, 1.6 us/s)
2 passed, 0 failed
```

The simulation runs at 1.6 us/s, against 3.3 to 3.5 us/s for the `-O1`
model above. Two of the left-out tests were run once on this model to see
their errors.

```
ERROR [0] the netlist has no decode reset control, so decode_reset_credit_unit cannot run
FAIL decode_reset_credit_unit: 1 errors
ERROR [0] the netlist keeps no stream FIFO flags or payload strobe, so the rate counters cannot run
FAIL rate_one_stream: 2 errors
```

The RTL testbench still builds, and `smoke` passes on it (17 s, 177 us
simulated).

## What this shows and what it leaves out

| Run | Netlist | smoke | four_streams | Result |
|---|---|---|---|---|
| current | run 6, commit eebc3bb | pass | pass | PASS |
| new tests, after the fix | working tree | pass | pass | PASS, `-O0` unit built outside `run.sh` |
| P005 planted | 49c60d4 with P005 | fail | fail | FAIL |

The failure shows that the gate-level build reads the synthesized netlist
and that the testbench's checks see a data fault through it. It does not
show timing, because the simulation has zero delay, and one fault in the
ingress data path says nothing about faults elsewhere that synthesis keeps.
The other tests of the short set were not run on either netlist.

## Release netlist and the build time

The release run (`runs/release-1.0.md`) built the gate-level model of the
release netlist in 2,548 s and passed `smoke` (4.6 us/s) and `four_streams`
(4.5 us/s). Its build compiled the testbench class at -O1, because the
per-file -O0 setting lost to the `OPT_FAST` given on make's command line. With
that setting marked `override`, the same netlist (the release run's
`build/synth/hornbeam.json`) built in 769 s with `JOBS=6` and passed again:

```
gate: netlist 10 s, build 769 s
PASS smoke (37 s, 177 us simulated, 4.8 us/s)
PASS four_streams (42 s, 243 us simulated, 5.8 us/s)
2 passed, 0 failed
gate: PASS
```

## Release 2.1 netlist with `egress_prbs`

`make gate` ran with `JOBS=4` on the netlist synthesized from the working
tree of commit c12b39d (the RTL of that commit; the later coverage markers
are comments), with `egress_prbs` added to the four tests. The build took
86 minutes on a machine that was running a coverage run, a planted-bug run
and CI beside it. With `-j 4` Verilator groups the generated files into
four units, so the testbench class is compiled with the netlist at `-O1` in
one of them, not at `-O0` as the per-file rule intends. A build with
`--output-groups 0` was tried beside it and had compiled 68 of its 215
units after 36 minutes, so it was stopped and not kept.

```
gate: netlist 12 s, build 5180 s
PASS smoke (69 s, 177 us simulated, 2.6 us/s)
PASS four_streams (92 s, 243 us simulated, 2.6 us/s)
PASS dict_header_errors (93 s, 244 us simulated, 2.6 us/s)
PASS egress_prbs (127 s, 325 us simulated, 2.6 us/s)
4 passed, 0 failed
gate: PASS
```

On the netlist `egress_prbs` checks all 17 lanes of both patterns bit by
bit through the synthesized pattern generator, output register and framer.

In the release 2.1 run (`JOBS=8`, `runs/release-2.1.md`) the same build took
1,254 s and the four tests passed at 3.3 to 3.7 us/s:

```
gate: netlist 16 s, build 1254 s
PASS smoke (51 s, 177 us simulated, 3.5 us/s)
PASS dict_header_errors (67 s, 244 us simulated, 3.7 us/s)
PASS four_streams (67 s, 243 us simulated, 3.6 us/s)
PASS egress_prbs (97 s, 325 us simulated, 3.3 us/s)
4 passed, 0 failed
gate: PASS
```
