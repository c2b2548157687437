# Egress test patterns in the top-level testbench

The six tests of the egress test modes (`sim/tb/tb_tests_pattern.svh`) were
run on a copy of the working tree on top of commit b81899e, with the first
working release 2.1 RTL of the egress, the register port and the
supervisor. In that copy the dictionary tests were taken from commit
b81899e, because their working version did not yet build, and no RTL was
changed. The model was built and run with

    make -f sim/tb/tb.mk BUILD=<folder> JOBS=3 vectors build
    python3 sim/tb/run_tests.py --build <folder>/tb --set short --only egress_clock_pattern egress_prbs egress_test_in_flight egress_test_no_clock egress_test_grants_held egress_test_resets --jobs 1 --seed <n>

## Results

| Test | Seed 1 | Seed 2 |
|---|---|---|
| `egress_clock_pattern` | PASS, 325 us | PASS, 325 us |
| `egress_prbs` | PASS, 325 us | PASS, 325 us |
| `egress_test_in_flight` | PASS, 384 us | PASS |
| `egress_test_no_clock` | PASS, 316 us | PASS |
| `egress_test_grants_held` | PASS, 380 us | PASS, 377 us |
| `egress_test_resets` | FAIL, 4 errors | FAIL, 4 errors |

Every pattern run of the passing tests ended with 0 bit errors on all 17
lanes, and PRBS-7 started at beat 0 at every entry. In
`egress_test_grants_held` the controller granted its 4 buffers again 40 us
after the resync, 12 data units passed through them with drains of 20 to
25 us, and EGRESS_STATUS then counted only the grants sent since the resync:

```
[164740000] scenario: the controller granted its 4 free buffers again
[279340000] scenario: 12 data units through 4 buffers, 0 of them without a grant, header count 12, 12 grants since the resync
[319860000] registers: EGRESS_STATUS 00200023, the controller sent 35 grants since the resync
```

## Two end-of-epoch markers after a decode reset

`egress_test_resets` failed on both seeds in that first run. After the
management reset ends the test mode, the egress sent its resync unit and
then two end-of-epoch markers for epoch 1 on every stream, where the
specification gives one fresh record for the `dec_clk` reset during the
drop. The controller model takes a repeated record only once per resync
unit, so it failed the second:

```
[158192000] controller: resync unit, holding grants for 40 us
[158216000] checker: stream 0 end-of-epoch 1 repeated after an egress reset
...
ERROR [158280000] stream 0: second end-of-epoch for epoch 1
...
[161745000] scenario: markers 2 2 2 2 after the resync unit
```

The `tx_clk` reset earlier in the same test gave one marker on every stream,
as specified. With `+trace_link +trace_markers` the decode reset shows
abort high through the whole reset and withdrawn for one `osc_clk` cycle
after it, and each engine's marker count stepping twice:

```
[129457100] trace: flush 1 abort 1 ack 0000 output_flush 0 locked 0 epoch 2 resets rx 0 dec 1 tx 0 mgmt 0
[130479286] trace: flush 1 abort 1 ack 0000 output_flush 1 locked 0 epoch 2 resets rx 0 dec 0 tx 0 mgmt 0
[130505000] trace: flush 1 abort 0 ack 0000 output_flush 0 locked 0 epoch 2 resets rx 0 dec 0 tx 0 mgmt 0
[130515000] trace: flush 1 abort 1 ack 0000 output_flush 0 locked 0 epoch 2 resets rx 0 dec 0 tx 0 mgmt 0
[130696429] trace: marker counts 1 1 1 1
[130765000] trace: marker counts 2 2 2 2
```

The engines' abort synchronizer is reset with `dec_clk`, so at the end of
the reset an abort that is still high reads as a rise and each engine
writes a marker; the supervisor's re-arm, which withdrew abort only once the
reset was over, then gave a second. The same path exists outside a test
mode, where no resync unit comes between the records. No test of release
2.0 resets `dec_clk` during a drop.

The supervisor now withdraws abort as soon as it sees a decode reset during
a drop, and raises it again once the reset is over and every acknowledge
has fallen. For an egress reset it keeps the old order, so that the egress
leaves its reset with abort high and waits for the markers before a test
pattern. A first version withdrew abort at once for both resets: the credit
model then found, in `credit_epoch_test_faults`, an egress that left its
reset with abort low and started the pattern before the repeated abort had
asked for the markers (`pattern started before a block was resolved`),
which is why the egress reset keeps its order. The supervisor unit bench
has a new test, `decode_reset_in_a_drop`, that fails when abort is still
high as the decode reset ends; on a copy with the old supervisor it fails
with `abort still high as the decode reset ends`. With the fix,
`egress_test_resets` passes on seed 1 with one repeated marker per stream
after each resync unit:

```
[158216000] checker: stream 0 end-of-epoch 1 repeated after an egress reset
...
[161745000] scenario: markers 1 1 1 1 after the resync unit
PASS egress_test_resets
```

## Lane faults in the receiver

`egress_prbs` was run once with two data lanes swapped and once with one
lane's bit order reversed in the test-mode receiver, each with a capture of
the first PRBS-7 run:

    <folder>/tb/obj/tb +test=egress_prbs +seed=1 +limit_us=1000 +swap_lanes=3,4 +pattern_dump=swap.txt ...
    <folder>/tb/obj/tb +test=egress_prbs +seed=1 +limit_us=1000 +reverse_lane=5 +pattern_dump=reverse.txt ...

```
ERROR [134448000] PRBS-7 lane 3: phase of lane 4
ERROR [134448000] PRBS-7 lane 4: phase of lane 3
ERROR [163768000] PRBS-7 lane 3: phase of lane 4
ERROR [163768000] PRBS-7 lane 4: phase of lane 3
FAIL egress_prbs: 4 errors
```

```
ERROR [134448000] PRBS-7 lane 5: reversed
ERROR [150768000] clock pattern lane 5: 8160 bit errors in 2040 beats
ERROR [163768000] PRBS-7 lane 5: reversed
ERROR [163776000] clock pattern lane 5: 4 bit errors in 1 beats
FAIL egress_prbs: 4 errors
```

The reference model classified the two captures and a clean one (seed 1,
no fault) again with `python3 -m lzdmodel.prbs`, and agreed with the
testbench on every lane. On the clean capture the model finds every lane of
the design's output at its own phase with lane 0 at step 0, so the design's
PRBS-7 matches the model's formula independently of the testbench's table.

```
prbs: swap.txt: 64 beats, lane 0 at step 0
prbs:   lane 3: phase of lane 4, testbench phase of lane 4
prbs:   lane 4: phase of lane 3, testbench phase of lane 3
prbs: reverse.txt: 64 beats, lane 0 at step 0
prbs:   lane 5: reversed, testbench reversed
prbs: clean.txt: 64 beats, lane 0 at step 0
prbs: PASS, every lane result agrees
```

## Planted faults

A copy of the same tree got three faults in `rtl/egress/lzd_tx.sv`, each
switched on by a plusarg so that one build serves all three. The copy was
built with `JOBS=2` and each test run alone on seed 1.

| Fault | Plusarg | Test | Result |
|---|---|---|---|
| The pattern never starts (`pattern_next` held low), as in the RTL stubs before the test modes were written | `+fault_no_pattern` | `egress_clock_pattern` | FAIL, 6 errors. `ERROR [143820000] timed out after 30 us waiting for the clock pattern on the lanes` |
| the same | `+fault_no_pattern` | `egress_prbs` | FAIL, 6 errors. `ERROR [152140000] EGRESS_MODE reads 00000003 with the pattern on the lanes, expected 00000103` |
| the same | `+fault_no_pattern` | `egress_test_no_clock` | FAIL, 4 errors. `ERROR [130420000] timed out after 10 us waiting for the PRBS-7 on the lanes` |
| the same | `+fault_no_pattern` | `egress_test_resets` | FAIL, 22 errors. `ERROR [212457100] timed out after 60 us waiting for the pattern after the tx_clk reset` |
| The pattern starts without waiting for the owed markers (`marker_owed` ignored) | `+fault_skip_markers` | `egress_test_in_flight` | FAIL, 14 errors. `ERROR [128100000] stream 0: no end-of-epoch marker between the selection and the first pattern beat` and `stream 0: 1 blocks still open with the pattern on the lanes` |
| The exit no longer clears the grants (the credit counter reset by `reset` alone, not by the hold) | `+fault_keep_grants` | `egress_test_grants_held` | FAIL, 371 errors. `ERROR [164992000] egress counts 12 grants, the controller sent 4 since resync`, and 8 of 12 data units arrived without a grant |

## Notes

When PRBS-7 is left (0x3 to 0x0), the design sends one beat of the clock
pattern before the resync unit, because the PRBS bit reaches `tx_clk` a
cycle before the test bit. Its frame nibble (0xA) reads as a payload code.
The receiver takes it as a pattern beat, but a controller that resumes unit
decoding as soon as it has written 0x0 would see a payload beat outside a
unit. The interface document's procedure for the test modes now tells the
controller to take units again only from the resync unit on.

Not checked: that a change between the patterns takes effect at the very
next beat (the tests allow 5 us from the write), the clock pattern's start
when the frame lane is faulty (the receiver needs its frame nibble to start
a clock run), and a dictionary request during a test mode.

## Eye report faults put back (review rows L3 and L4)

A copy of the working tree with the release 2.1 RTL got three faults, each
switched on by a plusarg so that one model build serves all three
(`make -f sim/tb/tb.mk BUILD=<folder> JOBS=4 vectors build`), and each test
ran alone on seed 1. The faults restore what the review found in the plan
before the fix:

| Row | Fault | Plusarg | Test | Result |
|---|---|---|---|---|
| L3 | the map reads 0 while the `rx_clk` running flag is clear, as if the eye were closed (`lzd_regs_eye.sv`) | `+fault_eye_zero_no_clock` | `eye_report_no_clock` | FAIL, 90 errors. `ERROR [317860000] register 00000220 reads 00000000 with the forwarded clock stopped, the report holds ffffffff` |
| L4 | freeze has no effect on the copy (`lzd_regs_eye.sv`) | `+fault_eye_no_freeze` | `eye_report_frozen` | FAIL, 38 errors. `ERROR [171140000] EYE_STATUS frozen: not seen in 60 us` and `frozen register 00000220 changed from ffffffff to f0ffffff` |
| L4 | the held report follows the working map through the sweep, so a report read outside the end of a sweep shows a partial map (`lzd_rx_lane.sv`) | `+fault_eye_follow_sweep` | `eye_report_no_lock` | FAIL, 148 errors. `ERROR [530140000] second report: lane 0 tap 18 reported bad, the channel makes it good` |

`eye_report_frozen` passes with `+fault_eye_follow_sweep`, because it reads
a copy that freeze holds, so only `eye_report_no_lock` shows that fault.
The L1 and L2 faults are in the section Planted faults above.
