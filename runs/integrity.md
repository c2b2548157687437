# Release 3.0: unit check, output FIFO parity and recovery

These runs show that the tests of release 3.0 fail when a finding of the
review (E1 to E4) or a counterexample of the credit model is put back. Each
fault was planted by hand in a copy of the working tree taken before the
release 3.0 commit, while the egress RTL and the controller model were still
being edited. The committed files differ from those copies by later edits
elsewhere, and every planted line is in the committed files unchanged. Each copy was built with
`make -f sim/tb/tb.mk BUILD=COPY/build JOBS=1 build` and the one test was
run as `COPY/build/tb/obj/tb +test=T +seed=1` with the test's time limit.

## Review findings put back

| Finding | Line changed | Test | What the test printed |
|---|---|---|---|
| E1 | `tb_egress.svh`: `recovery_requested = 1;` becomes `= 0;` (no second reset after a lost resync) | `egress_lost_resync` | `timed out after 200 us waiting for the recovery from resync beat -2 bit 5`, `1 egress resets for a failed unit and a lost resync`, `no resync passed after the lost one` |
| E2 | `lzd_tx_check.sv`: `in_beat[39:32] & ONE_WORD[i][7:0]` becomes `in_beat[38:32] & ONE_WORD[i][6:0]` (bit 39 left out of the CRC) | `egress_bit_error` | every unit with a riding trailer fails, recoveries repeat about every 120 us, and every block is reported `never taken GOOD` at the time limit |
| E2, as reviewed | the same RTL line, and the controller model's CRC also leaving bit 39 out | `egress_bit_error` | `fault: bit 39 of beat 4 flipped ... 3 payload beats, trailer riding`, then `trailer tag 8197, expected tag 8196` and `timed out after 20 us waiting for a failed unit after data unit with its trailer, beat -2, data lane bit 39` |
| E3 | `lzd_tx.sv`: `pattern_shown <= pattern_run;` becomes `<= pattern_next;` (no idle beat before the pattern) | `egress_test_entry_markers` | `a test pattern starts with no idle beat after the last unit`, `stream 3: no end-of-epoch marker between the selection and the first pattern beat` |
| E4 | `lzd_regs.sv`: the clear of EGRESS_ERRORS also taken from CONTROL bit 2 (the record cleared by the egress reset) | `output_fifo_parity` | `EGRESS_ERRORS 00000000 after the recovery: sticky bit or FIFO 2 missing`, `counts 0 poisoned units, the controller saw 7` |
| E4 | the same | `egress_poison_inject` | `EGRESS_ERRORS counts 0 poisoned units, expected 1` |

The first E2 run flipped bit 39 in a 65-beat unit, where the unit-length
rule caught the flip without the CRC. The data unit with its trailer is now
made from short blocks only, so only the CRC can catch the flip, and the
second E2 row, the design as reviewed, shows that the test then fails.

## Counterexamples of the credit model

| Mutation | Line changed | Test | What the test printed |
|---|---|---|---|
| the controller takes a trailer after a failure | `tb_egress.svh`: `if (integrity_lost)` becomes `if (0)` | `egress_bit_error`, `egress_bit_error_frame` | `7 trailers taken GOOD between the failure at 272536 ns and the resync` |
| the egress poisons only one unit | `lzd_tx_check.sv`: `else if (in_check) parity_failed <= 1'b0;` added | `output_fifo_parity` | `4 units passed their check between the first poisoned unit at 118712 ns and the resync` |
| no second reset after a lost resync | as E1 above | `egress_lost_resync` | as E1 above |
| failures in cut units not ignored | `tb_egress.svh`: the ignore of units cut by the controller's reset becomes `if (0)` | `egress_reset_in_recovery` | two resets a recovery, then the time limit with blocks `never taken GOOD`; this one fails only by its time limit |

## Unit benches

| Bench | Fault | Result |
|---|---|---|
| `sim/unit/check` | `high_share` advanced by two words instead of one (CRC over the wrong bytes) | 1,725 of 1,746 units fail `[crc]` in `model/check_units.py`, `2 passed, 1 failed` |
| `sim/unit/check` | bit 39 left out of the CRC | exactly the 786 units with a riding trailer fail |
| `sim/unit/parity` | LINK rewrite without the bit-71 correction | `retire wrote 8100...01 with bit 71 1, parity of bits 70 to 0 is 0` |
| `sim/unit/parity` | the egress poisons only one unit | `unit type 1 not poisoned 52 cycles after a bad word was read` |
| `sim/unit/parity` | error counters reset by the `tx_clk` reset | `counts 0 and 0 after the egress reset, expected 1 and 6` |
| `sim/unit/egress` | CRC over the wrong bytes (end-word bits 39:32 replaced by bits 7:0) | 26 of 27 tests fail, for example `check beat 00000001ed631281 of unit type 3 carries CRC ed631281, expected 55df75e4` |
| `sim/unit/egress` | `mutants.sh`, 24 earlier and 14 new faults | 38 caught, 0 missed |
| `sim/unit/regs` | `mutants.sh`, 13 new faults (RELEASE, EGRESS_INJECT, EGRESS_ERRORS) | 13 caught |
| `sim/unit/engine_back` | `mutants.sh`, 3 new parity faults | 3 caught |

Two of the new egress mutants were missed at first: the riding trailer's
status already read LINK in the bench, and the poison toggle came too early
in a reset to test the gate. The bench now uses a GOOD status and places the
toggle one cycle before the release, and both are caught.

The four-state run reads EGRESS_ERRORS after reset (0x00000000) and after a
flip of bit 5 into output FIFO 1 and one poisoned unit (0x00210103: the
sticky bit, FIFO 1, one parity error, 33 poisoned units). A copy of
`sim/tb/tb_xcheck.sv` that expects FIFO 2 fails with `FAIL xcheck: 1 errors`.

## What was not run

The fault-back runs used seed 1 only. The controller model's checks for "no
idle beat before a test pattern" (other than through E3), for the test-mode
time-out raising an error when no fault was declared, and the message
"never taken GOOD" were not shown failing on their own.
