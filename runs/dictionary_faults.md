# Dictionary review faults put back

Each of the five faults that the design review found in the preset
dictionary (rows D1 to D5 of `doc/design_review.rst`) was put back into its
own `git archive` copy of commit b6e8c2f, with the smallest RTL edit that
gives the faulty behaviour again. The row's covering test was then run on
that copy, and a sixth copy without a fault ran all five tests. Every test
must fail on its faulty copy and pass on the clean one.

The clean copy was built with the usual command. The faulty copies were
built on one core each, three side by side, with every generated C++ file
compiled on its own (see Build setting below):

    make -f sim/tb/tb.mk BUILD=<copy>/build JOBS=3 vectors build
    make -f sim/tb/tb.mk BUILD=<copy>/build JOBS=1 VERILATOR="verilator --output-groups 0" vectors build
    python3 sim/tb/run_tests.py --build <copy>/build/tb --set short --only <test> --jobs 1

The copies for D4 and D1b took the object files of the D3 and D1 copies
wherever the generated source and every header that it includes were
byte-identical, so only the engine classes were compiled again.

## Faults and results

| Row | Fault put back | Test | Faulty copy | Clean copy |
|---|---|---|---|---|
| D1 | `lzd_copy.sv` gains a signal that is set by any C5 history write below address 4,096 (row below 512), copy words included. `lzd_sequencer.sv` clears `history_flag` on that signal in place of `do_start && start_long` | `dict_after_long_block` | FAIL, 5 errors. `ERROR [1547140000] stream 0: DICT_STATUS 10002101, expected valid 1 parity failure 0 flag 1 identifier 33 length 4096` | PASS, runs `512 512 512 8 8` |
| D2 | `lzd_regs_dict.sv` writes each data word at `address - (4096 - D) / 4`, so the dictionary starts at shadow word 0. The copy and the bypass load still read their usual rows up to 511 | `dict_lengths` | FAIL, 192 errors. `ERROR [144440000] dict: stream 0 len_1 returned CRC d202ef8d, the testbench computes dbb4a3a6` | PASS, 252 blocks GOOD |
| D3 | `lzd_dict.sv` copies `open_seen` to `open_served` and `commit_seen` to `commit_served` while `reset` is asserted, so the reset acknowledges a pending request and nothing acts on it | `dict_decode_reset` | FAIL, 21 errors. `ERROR [128520000] DICT_CONTROL 00000003 during the decode reset, expected load open and request pending` | PASS |
| D4 | `lzd_sequencer.sv` loads `op.shadow_check` with zero while `history_flag` is set, so bypass words are not parity checked. Copy words still are | `dict_parity` | FAIL, 4 errors. `ERROR [1559488000] stream 3: dict_resets/tail_1 tag 16385 ended GOOD, the reference says PARITY` | PASS |
| D5 | `lzd_regs_dict.sv` keeps a CRC-32 of the dictionary bytes of each accepted data write in the order they arrive, and DICT_CRC takes it at the commit acknowledge in place of `commit_crc` | `dict_load_crc` | FAIL, 1 error. `ERROR [2032400000] short load returned CRC 70b0633f, the shadow image gives 6d86f489` | PASS |
| D1b | as D1, but copy and bypass words do not clear the flag, which leaves only the late clear by a long block's last word | `dict_after_long_block` | FAIL, 4 errors. `ERROR [1799960000] stream 0: dict_after_long_block/after_61448 tag 4100 ended CRC, the reference says GOOD` | PASS, runs `512 512 512 8 8` |

## What the failures show

With D1 every dictionary block copied, because its own copy words cleared
the flag a few cycles after the last one had set it. All nine blocks ended
GOOD, and the test failed on DICT_STATUS bit 2 and on the shadow word runs
(`512 512 512 512 512` against `512 512 512 8 8`). The data fault of the
review, a dictionary block that skips its copy after a block of 61,448 bytes
and ends CRC, cannot happen while copy words clear the flag, so row D1b puts
back the late clear alone. With D1b the dictionary block sent straight
after a block of 61,448 bytes found the flag still set, loaded only the
bypass and ended CRC, as in the review. The late clear then left the flag
clear for the next block, which copied again (runs `512 512 8 512 8`
against `512 512 512 8 8`).

With D2 the first error is the commit CRC, which the engine reads back from
the shadow. Every block of the streams with *D* of 1, 8 and 4,092 (189
blocks) ended CRC, and the 63 blocks with *D* of 4,096 ended GOOD. The fault
as put back misplaces every dictionary shorter than 4,096 bytes, *D* of 8
included. The review's case was narrower (only *D* that is not a multiple
of 8), because its copy read other rows, and that layout could not be
restored without rewriting the copy. The test holds *D* of 1 and 4,092, so
it would also see the narrower fault, but that was not run.

With D3 the open was acknowledged while `dec_clk` was held in reset, and
the commit that the test sends next was taken and acknowledged the same
way. The engine never took the new length or set its valid bit (DICT_STATUS
00000000), so the data words were refused, the returned CRC was zero and
every later dictionary block ended HEADER. The test then ran to its
simulated limit of 3,500 us, because its mid-copy reset step found no copy
to cut.

With D4 the first tail block, which copies, ended PARITY, and the three that
only load the bypass ended GOOD. DICT_STATUS bit 1 was already set by the
commit read-back, so the status bit alone would not have shown the fault.

With D5 the whole 4 KB load and the one-byte load returned the right CRC,
because every byte in the shadow had also passed the data port. Only the
short load over stale bytes differed (70b0633f against the shadow image's
6d86f489), so that step alone covers the finding.

## Build setting

With `JOBS=3` Verilator concatenates its output into three files, and the
`-O0` rule of `sim/tb/tb.mk`, which names `Vtb_tb__*.o`, misses
`Vtb_tb__5` to `Vtb_tb__8` inside the second of them. That file was
compiled at `-Os` and took about 12 minutes of the clean build. With
`JOBS=1` every class lands in one file at `-Os`. `--output-groups 0` keeps
the files apart, so the rule applies as intended, and the testbench then
runs slower because its classes are compiled at `-O0`.

| Build | Setting | Build time | Simulation speed |
|---|---|---|---|
| clean copy | `JOBS=3` | 12 min 59 s | 10.9 to 11.2 us/s |
| D1, D2, D3, D5 | `JOBS=1`, `--output-groups 0` | 9 min 31 s to 10 min 36 s | 6.2 to 7.2 us/s |
| D4, D1b | as above, objects reused | 2 min 10 s to 2 min 20 s | 6.9 and 7.6 us/s |

## Not shown

The rate test `rate_dictionary_small`, which the review row D1 also names,
was not run on any copy. The faulty copies were not built with the usual
`JOBS=3` command. The D2 fault is an approximation of the review's layout,
as described above. The D1 and D1b edits reach from the sequencer into the
copy unit by a hierarchical name, which Verilator accepts, and were only
simulated.
