# Windows of the reload and soft-reset tests

`dict_reload_in_flight` and `dict_soft_reset` used to meet their windows
through the SPI timing of the run. The reload was written after the first
old block had ended, and the test needed at least one old block to end GOOD
and one HEADER, which held only while later blocks were still arriving when
the open reached the engine. The soft reset was written at the first shadow
word, and the test saw where it landed only afterwards, from a first copy
shorter than 512 words. Neither test looked at the engine when the request
arrived.

Both tests now build their window and check with a probe that it was hit.
`dict_reload_in_flight` holds back the frames of the second old block after
its first frame, so the engine starts that block and then waits for data
with the block open, while six later blocks wait in the controller. The
open is written once the sequencer has started the second block. The
soft-reset test writes CONTROL at the first shadow word of a 512-word copy.
Probes in `sim/tb/tb_probes.svh` (`dict_probe`) note what the engine holds
in the `dec_clk` cycle in which the open toggle or the soft reset arrives.
The test fails unless a dictionary block is open and a later one has not
started (reload), or the copy is still running (soft reset). The reload
test also expects the exact outcome of each old block from the probe's
header count: GOOD for the blocks started before the open arrived, HEADER
for the rest.

## Runs

The model was built from a `git archive` copy of commit b81899e with the
testbench changes of this record, and each seed ran the four changed tests:

    make -f sim/tb/tb.mk BUILD=<folder> JOBS=2 vectors build
    python3 sim/tb/run_tests.py --build <folder>/tb --set short \
      --only dict_reload_in_flight dict_soft_reset egress_status_counts dict_parity --jobs 2 --seed N

| Seed | Reload: headers before the open, block open, blocks waiting | Reload outcome | Soft reset: copy running, shadow words taken | Soft-reset outcome |
|---|---|---|---|---|
| 1 | 2, yes, 6 | PASS. `a_0` and `a_1` GOOD, `a_2` to `a_7` HEADER, runs `256 8 8 8` for reload_b | yes, 203 of 512 | PASS. ABORT, runs `205 512 8` |
| 2 | 2, yes, 6 | PASS, as seed 1 | yes, 203 of 512 | PASS. ABORT, runs `205 512 8` |
| 3 | 2, yes, 6 | PASS, as seed 1 | yes, 202 of 512 | PASS. ABORT, runs `204 512 8` |
| 4 | 2, yes, 6 | PASS, as seed 1 | yes, 203 of 512 | PASS. ABORT, runs `205 512 8` |

```
seed 1, dict_reload_in_flight
[846196797] scenario: stream 0 held after 256 of 1648 bytes of dict_reload/a_1
[852896797] scenario: reload with reload_b while dict_reload/a_1 decodes and 6 reload_a blocks wait
[855199286] probe: open reaches engine 0 after 2 dictionary headers, dictionary block open 1
[1590256797] dict: reload_a blocks 2 GOOD, 6 HEADER of 8
seed 1, dict_soft_reset
[1535313571] probe: soft reset reaches engine 2, copy running 1 after 203 shadow words
[1590905000] dict: stream 2 shadow runs 205 512 8
```

The open reaches the engine 2.3 us after its write starts, and the held
block cannot end before the frames are released, so the reload window does
not depend on the seed. The soft reset reaches the engine 2.3 us after the
first shadow word, about 200 words into a copy of 512, which leaves about
3.5 us of the copy's 5.9 us. The lane skews and the clock drift change with
the seed but move neither arrival by more than a word.

`egress_status_counts` and `dict_parity` passed on the same four seeds.
EGRESS_STATUS matched the controller's counts at every read, with 65 data
units after the reset in mid-traffic on seeds 1, 2 and 4 and 66 on seed 3.

## Core PLL sweep of `mgmt_reset_sweep`

The sweep through the core PLL now takes every `mgmt_clk` cycle of a read
and of a write, as the board-reset sweep does, rather than every fourth.
Both runs used seed 1, the first on a model built before these changes and the
second on the model above, on a machine with a load average of about 14 on
15 cores:

| Sweep step through the PLL | Simulated | Wall time | Read outcomes | Write outcomes |
|---|---|---|---|---|
| 4 cycles (before) | 1,891 us | 24 s | 0 served, 31 flagged, 4 not READY | 0 applied, 5 flagged, 26 dropped |
| 1 cycle | 3,063 us | 40 s | 0 served, 124 flagged, 15 not READY | 0 applied, 23 flagged, 100 dropped |

The 16 s added are far below the few minutes that the longest short-set
tests take, so the test's limit was raised from 2,500 to 4,000 us of
simulated time. With either step, every transfer through the PLL was
flagged by RESET_SEEN, not READY or dropped, and none was served or applied
without RESET_SEEN in the next status byte.

## Checks seen to fail

A second copy of the same tree took five planted faults, one per new
check, and was built and run on seed 1 in the same way. Every changed test
failed on it, and each line below is the first error of the check.

| Planted fault | Test | Result |
|---|---|---|
| the reload test releases the stream and waits for every old block to end before it writes the open | `dict_reload_in_flight` | FAIL, 2 errors. `window missed: the open reached the engine after 8 of 8 headers with a dictionary block open 0` |
| the soft-reset test waits 8 us after the first shadow word before it writes CONTROL | `dict_soft_reset` | FAIL, 5 errors. `window missed: the soft reset reached engine 2 with the copy running 0 after 0 shadow words` |
| `lzd_dict.sv` never sets `readback_parity_bad` | `dict_parity` | FAIL. `stream 3: DICT_STATUS 10005101, expected valid 1 parity failure 1 ...` and `1 commits, 0 read-back failures and 0 copy failures, expected 1, 1 and 0` right after the commit |
| `lzd_copy.sv` ties `shadow_parity_error` to 0, while the block still ends PARITY through its own path | `dict_parity` | FAIL. `the copy found 0 parity failures and the read-back 0, expected one and none` and `DICT_STATUS 00645205, expected ... parity failure 1` after the spoiled copy |
| `lzd_tx_scheduler.sv` leaves `data_unit_count` out of its reset | `egress_status_counts` | FAIL, 3 errors. `after an egress reset with no traffic: EGRESS_STATUS counts 48 data units sent, the controller received 0 since its last resync` |

The copy-side fault leaves the PARITY trailers in place, so only the probe
count and DICT_STATUS bit 1 after the block show it. The two parity faults
were planted together, so on that copy the tail blocks of the first step
also report no copy failure.

## Not checked

The reload window holds the open block in the engine by starving it of
data. An open that arrives while a block streams at full rate, or while a
copy (rather than a bypass load) is running, is not constructed by this
test. The soft reset always lands in the first half of the copy, and a
reset that meets the copy's last words is not tried.

The egress reset in mid-traffic of `egress_status_counts` meets 4 KB blocks
only. A first version also sent blocks of 273 to 275 bytes, and on seed 1
the reset lost a GOOD trailer that was already queued, then sent the next
block's LINK trailer before the end-of-epoch record that covers the lost
one. The specification allows this order, but the checker takes trailers
strictly in block order and reported `stream 3: trailer tag 16395, expected
tag 16394 (basic/match_275)` on three streams.
