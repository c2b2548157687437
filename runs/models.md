# Protocol model runs

The two Murphi models were checked with rumur v2025.02.02-1, each verifier
compiled with `gcc -O2 -mcx16` and run with two threads under a limit of
300 s. The figures below come from one `protocol/run_models.sh all` on the
committed models, which runs the set that `make model` runs and the findings
set. An earlier `sh protocol/run_models.sh build/protocol/final`, the call
that `make model` makes, also passed, before the copy model was brought up to
the revised copy pipeline text.

## Final runs

| Run | Expected | Result | States | Rules fired | Time |
|---|---|---|---|---|---|
| credit_epoch | no error | no error | 7,934,434 | 34,831,659 | 162 s |
| credit_epoch_two_streams | no error | no error | 12,909,995 | 60,943,435 | 116 s |
| copy_pipeline | no error | no error | 1,663,013 | 18,255,589 | 130 s |

```
Status:

	No error found.

State Space Explored:

	7934434 states, 34831659 rules fired in 162s.
```

About 50 s of the `credit_epoch` run is exploration, and the rest is the
liveness search. The two-stream run has no liveness search, because with it
the run did not finish within the limit (11.9 million states explored in
116 s, then about 5 million liveness constraints still open when it was
stopped at 300 s).

## Mutation runs

| Run | Fault planted | Counterexample | States | Time |
|---|---|---|---|---|
| credit_epoch_stale_accepted | receiver accepts stale frames | invariant "outstanding credits within the FIFO" | 413,653 | 2.0 s |
| credit_epoch_last_word_not_held | last word written before the check | GOOD trailer after lost, stale or corrupt data | 219,770 | 1.2 s |
| copy_pipeline_short_window | window one word short | source byte not in the bypass window | 1,524,214 | 107 s |
| copy_pipeline_early_ram_data | C4 takes the RAM data one stage early | history byte read before it was written | 1,402,406 | 98 s |
| copy_pipeline_lanes_in_c5 | lane registers loaded in C5 | source byte never assembled | 22,936 | 0.2 s |

```
The following is the error trace for the error:

	Assertion failed: ...credit_epoch_last_word_not_held.m:346.5-347.54: GOOD trailer after lost, stale or corrupt data
```

The state counts of failing runs differ between runs, because two threads
race to the first counterexample (413,653, 512,068 and 515,626 states for
the stale-frame mutation in three runs).

## Findings runs

Each of these runs puts back one rule of the link protocol as it was first
written. Every one of them fails, and every one passes with the fix.

| Rule put back | Counterexample | States | Time |
|---|---|---|---|
| `EOE_SCOPE=0` | trailer of a block that is not outstanding | 28,367 | 0.2 s |
| `HEADER_VIEW=0` | block sent in an epoch already ended | 74,788 | 0.3 s |
| `EPOCH_ORDER=0` | block sent in an epoch already ended | 17,372 | 0.1 s |
| `REPEAT_ABORT=0` | liveness "every block resolved" violated | 6,666,759 | 169 s |
| `FLUSH_LINK=0` | GOOD trailer after flushed output data | 285,803 | 1.3 s |

Before the assertion "block sent in an epoch already ended" was added,
`HEADER_VIEW=0` failed only through the liveness search (8,971,496 states,
232 s) and `EPOCH_ORDER=0` through the invariant "credits return at idle".

The window size was checked at the model's word of 2 bytes, where the
derivation asks for at least 6 words ahead of the history read.

| Window | Result | States | Time |
|---|---|---|---|
| 16 bytes (8 words, as in the image) | no error | 1,663,013 | 130 s |
| 12 bytes (6 words) | no error | 1,301,091 | 90 s |
| 11 bytes | history byte read before it was written | 1,244,129 | 83 s |

## Cut-downs on the way

The first credit model had three blocks and an output FIFO of three markers.
It explored 19.6 million states in 181 s, and its liveness search still had
17 million constraints open at 300 s, so it was cut to two blocks and two
markers. Packing of states was then turned off, which took the run from
186 s to 152 s for about 630 MB of memory.

The first copy model chose every offset, from 1 to the block length, when
its word entered C0, and had not finished after 19.5 million states. With
offsets at the edges of each path, chosen when the word reaches C4, it passed
with 1,146,464 states in 128 s. The specification then moved the window read
to C3 and added the lane registers. The model followed, and the offset of a
window copy is now chosen in C3. With offsets 1, 2, 3, 5, 14, 15, 16, 17 and
19 it passed in 285 s (2,769,056 states), and with 1, 2, 3, 14, 15, 16 and 17
in 235 s, both too close to the limit. The committed set is 1, 2, 3, 15 and
16.

## Not checked

Four streams, two streams with liveness, the stream soft reset, egress grants
and the resync window, the epoch wrap, a garbled Gray read count after a
`dec_clk` reset, parity, the history banks and rotator, offsets between the
edges of each copy path, and any stall of the copy pipeline other than a
sequencer bubble. The document on the protocol models gives the reasons.

## Second release: the dictionary in the copy pipeline model

The copy pipeline model now has the dictionary region of the history, the
shadow, the copy and bypass words and the history flag, in the run
`copy_pipeline_dictionary` (`DICTIONARY=1`). The run without a dictionary
keeps the first release's blocks at the new block base. The figures below
come from one `sh protocol/run_models.sh <folder>`, the call that
`make model` makes, on the models as they stand after this change. It used
rumur v2025.02.02-1 with two threads, `gcc -O2 -mcx16` and the limit of
300 s, on a machine shared with other jobs (load average 7 to 10).

| Run | Expected | Result | States | Rules fired | Time |
|---|---|---|---|---|---|
| credit_epoch | no error | no error | 9,165,430 | 39,233,636 | 148.5 s |
| credit_epoch_two_streams | no error | no error | 14,316,796 | 67,913,713 | 123.1 s |
| credit_epoch_stale_accepted | counterexample | invariant "outstanding credits within the FIFO" | 483,496 | 1,974,024 | 2.2 s |
| credit_epoch_last_word_not_held | counterexample | GOOD trailer after lost, stale or corrupt data | 282,908 | 1,115,192 | 1.6 s |
| credit_epoch_early_flush | counterexample | credit count moved back or past the words sent | 42,535 | 158,232 | 0.2 s |
| copy_pipeline | no error | no error | 1,663,013 | 18,255,589 | 148.8 s |
| copy_pipeline_short_window | counterexample | source byte not in the bypass window | 1,549,634 | 16,818,639 | 146.1 s |
| copy_pipeline_early_ram_data | counterexample | history byte read before it was written | 1,322,692 | 13,914,244 | 124.0 s |
| copy_pipeline_lanes_in_c5 | counterexample | source byte never assembled | 21,082 | 22,423 | 0.2 s |
| copy_pipeline_dictionary | no error | no error | 952,276 | 2,341,065 | 47.7 s |
| copy_pipeline_dict_flag | counterexample | invariant "history flag set only over the dictionary" | 2,774 | 2,930 | 0.1 s |
| copy_pipeline_dict_flag_bytes | counterexample | dictionary byte missing from the history | 626,076 | 1,163,461 | 15.1 s |
| copy_pipeline_dict_layout | counterexample | invariant "history flag set only over the dictionary" | 800 | 441 | 0.0 s |
| copy_pipeline_dict_layout_bytes | counterexample | source byte never assembled | 179,944 | 225,917 | 2.9 s |

```
== summary
copy_pipeline ok 148.8 s; 1663013 states, 18255589 rules fired in 149s.
copy_pipeline_dictionary ok 47.7 s; 952276 states, 2341065 rules fired in 47s.
copy_pipeline_dict_flag_bytes ok 15.1 s; 626076 states, 1163461 rules fired in 15s.
all runs as expected
```

The credit model was not changed here. Its two passing runs explore more
states than in the first table of this record, which was taken before a
later change to `credit_epoch.m`.

The run without a dictionary explores exactly the first release's
1,663,013 states, so moving the base and adding the dictionary constants
changed nothing there. It is slower per state. It took 149 s in the run
above and 168 s to 205 s in earlier runs of nearly the same text, against
123 s for the first release's model run once under the same load. Each word
now carries its history address and each byte its owner.

`sh protocol/run_models.sh findings <folder>` on the same models also ran
as expected. The window runs give the first release's figures again: a
12-byte window passes with 1,301,091 states in 118 s, and an 11-byte window
fails with a history byte read before it was written (1,237,302 states,
102 s).

### Counterexamples of the two new mutations

Mutation 4 clears the flag when C5 writes a block's byte below the base,
and no longer at a long block's header. The run starts with the flag set
over a 17-byte dictionary, and the first block has 8 bytes. Its last word,
bound for addresses 0 and 1, enters C0 with the flag still set, and the
region check fails. Without the region check, the dictionary block's header
is accepted while that word is in flight. The sequencer issues the bypass
load of rows 1 to 8, the flag falls when the word reaches C5, and the first
match, one byte at offset 17, reads the first block's byte from address 1.
The top-level test `dict_after_long_block` covers this case.

Mutation 5 fills the shadow from address 0. Without the region check, a
1-byte dictionary is copied to address 16 instead of 17, and the first
match at offset 1 reads a lane register that holds no dictionary byte. With
the region check, a bypass load over a correct 15-byte region fails at its
first word. The top-level test `dict_lengths` covers this case.

### Probes

These runs used changed copies of the model. They are not part of
`run_models.sh`.

| Probe | Result | States | Time |
|---|---|---|---|
| mutation 5, even `D` only | no error | 514,142 | 26 s |
| mutation 5 without the region check, each odd `D` alone (9 runs) | source byte never assembled in each | 5,889 to 43,481 | under 1 s each |
| mutation 4 without the region check, `D` of 1 to 16 | no error | 711,078 | 24 s |
| mutation 4 without the region check, `D` of 17 alone | dictionary byte missing from the history | 103,288 | 3 s |
| a long dictionary block's copy sets the flag | invariant "history flag set only over the dictionary" | 17,925 | 0 s |
| the same, without the region check | dictionary byte missing from the history | 988,629 | 34 s |
| a reload leaves the flag set | invariant "history flag set only over the dictionary" | 368 | 0 s |
| the same, without the region check | dictionary byte missing from the history | 506,758 | 13 s |

With the code of mutation 5 switched off in a copy of the model, the
script's run `copy_pipeline_dict_layout` reported "FAIL no counterexample"
(952,276 states, 49 s), so a mutation that stops working is caught.

The probes of mutation 4 show that, at this size, only a first block whose
last word writes below the base reaches the byte checks. That is why the
first block has a class one word above the threshold (8 bytes) as well as
one byte above it (7 bytes). The 7-byte block touches address 0 alone,
which only a dictionary of 18 bytes covers.

### Cut-downs on the way

| Version | States | Time | Result |
|---|---|---|---|
| dictionary block of 6 bytes, bubbles anywhere, first block's bytes tracked | about 16 million, 2.9 million queued | 300 s | time-out |
| first block in full words back to back | about 5.7 million | 120 s | stopped |
| first block's bytes left undefined | about 7.3 million | 200 s | stopped |
| the same, `D` of 17 only, block of 2, 4 and 6 bytes | 6,529, 179,975, not finished | 1 s, 14 s, over 100 s | |
| dictionary block with bubbles only before its first word, `D` of 17 only, 4 and 6 bytes | 47,578 and 585,980 | 3 s and 48 s | no error |
| every `D`, four first-block classes, one reload, 4 and 5 bytes | 762,675 and 2,506,491 | 41 s and 140 s | no error |
| five first-block classes, 5 bytes | 3,122,521 | 185 s | no error |
| five first-block classes, 4 bytes (committed) | 952,276 | 43 s | no error |

A dictionary block of 5 bytes would fit the limit, but `make release` runs
its stages side by side, and a run of 185 s on a loaded machine could then
reach 300 s. The committed block has 4 bytes, which still gives a window
read whose two match bytes come from the dictionary and from the block.

### Not checked

The open and the commit as separate requests, the pending state and the
HEADER checks of a dictionary block, refused data writes, a commit of fewer
than `D` bytes, a reload that changes `D`, a soft reset, an abort or a
decode reset in the middle of a copy, shadow parity, matches in the first
block of the dictionary run, dictionary blocks of more than 4 bytes, and
bubbles inside the dictionary block after its first word. The document on
the protocol models gives the reasons. Neither new mutation has been
planted in the RTL, and the two top-level tests named above are written
separately and were not run here.

## Release 2.1: run times of about 100 s

In the release 2.0 run two copy pipeline mutations passed the 300 s limit
under the load of the other parts, and alone the slowest runs took 124 to
205 s. Every run is now cut to about 100 s alone, and `make release` runs
the models alone before its other parts. The figures below come from two
`protocol/run_models.sh all` runs, one on the models of commit b81899e
(before) and one on the changed models (after). The verifiers ran one at a
time with the two threads that the script gives them, with rumur
v2025.02.02-1 and `gcc -O2 -mcx16`. The machine was not idle. Its 15 cores
were shared with Verilator builds and testbench runs of other work, at a
load average of 2.6 to 15.6 (mean 11.3) before and 8.3 to 17.3 (mean 12.2)
after. Exploratory runs of changed copies of the models, with two threads,
ran beside most of the before measurement, and a pytest run of the flow
scripts beside the first after run.

### Cause and fix

About two thirds of the time of `credit_epoch` was its liveness search
(60 s of exploration, then about 110 s proving 8.4 million liveness
constraints). The full size now runs for safety alone, and the liveness search runs in
`credit_epoch_progress` with one block. `spec_repeat_abort`, which fails only
in the liveness search, runs with one block as well and still fails.

The two streams of `credit_epoch_two_streams` are now a scalarset. Their
block shapes are the same, so rumur's symmetry reduction keeps each state
once for both orders of the streams, and the state count halved. With a
single stream the scalarset changes nothing (9,165,430 states before and
after).

The copy pipeline model spent most of its time copying words, which were
passed to its procedures by value. Passed by reference, the run without a
dictionary took 136 s instead of 187 s for the same 1,663,013 states, in an
exploratory run under the same load. The
search is then split by the length of the first block, 1 or 2 bytes. The
two runs reach 833,021 and 846,771 states, which together cover the
unsplit run, and the mutation runs and the 11-byte window run use the
one-byte first block.

```
== copy_pipeline_first_byte: copy_pipeline.m FIRST_LIMIT=1 (expect pass)
833021 states, 9111630 rules fired in 67s.
== copy_pipeline_first_word: copy_pipeline.m FIRST_SHORTEST=2 (expect pass)
846771 states, 9189455 rules fired in 70s.
```

### Grants and the test mode

The credit model now has the controller's egress buffers, the credit line,
the resync window, data units and an egress test mode, in three new runs
and two mutations. Mutation 4 keeps the grant count through a test mode
and fails with "data unit without a granted buffer", and mutation 5 starts
the pattern without waiting for the markers and fails with "pattern started
before a block was resolved". With the code of mutation 4 switched off in a
copy of the model, the script reported
`credit_epoch_grant_count_kept FAIL no counterexample (exit 0)` (1,416,119
states, 7.7 s).

The first version of the test runs failed in 8.7 s with "pattern started
before a block was resolved", because the model let the link lock again
while an earlier drop's marker still waited in the output FIFO. That marker
cleared the owed flag of the next drop. The image sends the marker within a
few microseconds and takes 68 us to lock, so the test runs now make that a
timing assumption (finding 9 in the document on the protocol models).

| Configuration tried | States | Time | Result |
|---|---|---|---|
| one buffer, one test, one block, one fault of any kind | 23,269,974 | 179 s | no error, too slow |
| the same, only a `tx_clk` reset as fault | 16,384,541 | 131 s | no error, too slow |
| the same, only a `dec_clk` reset as fault | 8,558,464 | 62 s | no error |
| one buffer, one test, two blocks, no fault, liveness (committed) | 1,416,119 | 30 s | no error |
| no buffer, one test, one block, one fault, liveness (committed) | 2,864,804 | 41 s | no error |
| one buffer, two blocks, one fault (committed) | 3,430,559 | 25 s | no error |
| the same with liveness | 3,430,559 | 72 s | no error |
| two streams with liveness | 7,179,733 | 225 s | no error, too slow |

These tries ran two or three at a time under a load average of 10 to 15.

### Before and after

| Run before | States | Time | Run after | States | Time |
|---|---|---|---|---|---|
| credit_epoch | 9,165,430 | 172.2 s | credit_epoch (safety) | 9,165,430 | 60.5 s |
| | | | credit_epoch_progress (liveness, one block) | 3,025,476 | 46.8 s |
| credit_epoch_two_streams | 14,316,796 | 132.9 s | credit_epoch_two_streams | 7,179,733 | 83.3 s |
| | | | credit_epoch_grants | 3,430,559 | 25.0 s |
| | | | credit_epoch_test_exit | 1,416,119 | 29.1 s |
| | | | credit_epoch_test_faults | 2,864,804 | 41.5 s |
| credit_epoch_stale_accepted | 69,752 | 0.3 s | credit_epoch_stale_accepted | 556,184 | 3.1 s |
| credit_epoch_last_word_not_held | 230,407 | 1.3 s | credit_epoch_last_word_not_held | 211,930 | 1.0 s |
| credit_epoch_early_flush | 45,405 | 0.2 s | credit_epoch_early_flush | 54,124 | 0.3 s |
| | | | credit_epoch_grant_count_kept | 39,115 | 0.3 s |
| | | | credit_epoch_pattern_early | 2,195 | 0.0 s |
| copy_pipeline | 1,663,013 | 186.7 s | copy_pipeline_first_byte | 833,021 | 67.0 s |
| | | | copy_pipeline_first_word | 846,771 | 69.7 s |
| copy_pipeline_short_window | 1,549,634 | 157.1 s | copy_pipeline_short_window | 362,173 | 15.6 s |
| copy_pipeline_early_ram_data | 1,109,098 | 92.2 s | copy_pipeline_early_ram_data | 826,000 | 53.6 s |
| copy_pipeline_lanes_in_c5 | 24,904 | 0.3 s | copy_pipeline_lanes_in_c5 | 25,546 | 0.2 s |
| copy_pipeline_dictionary | 952,276 | 53.3 s | copy_pipeline_dictionary | 952,276 | 42.6 s |
| copy_pipeline_dict_flag | 2,611 | 0.1 s | copy_pipeline_dict_flag | 2,617 | 0.1 s |
| copy_pipeline_dict_flag_bytes | 631,386 | 17.8 s | copy_pipeline_dict_flag_bytes | 623,577 | 12.2 s |
| copy_pipeline_dict_layout | 719 | 0.0 s | copy_pipeline_dict_layout | 773 | 0.0 s |
| copy_pipeline_dict_layout_bytes | 154,545 | 3.1 s | copy_pipeline_dict_layout_bytes | 183,801 | 2.3 s |
| spec_eoe_scope | 279,019 | 1.3 s | spec_eoe_scope | 869,066 | 5.2 s |
| spec_header_view | 73,061 | 0.3 s | spec_header_view | 48,454 | 0.2 s |
| spec_epoch_order | 23,394 | 0.1 s | spec_epoch_order | 5,407 | 0.0 s |
| spec_repeat_abort | 8,270,772 | 179.5 s | spec_repeat_abort (one block) | 2,736,208 | 47.9 s |
| spec_flush_link | 312,076 | 1.5 s | spec_flush_link | 250,379 | 1.2 s |
| | | | spec_pattern_start | 1,545 | 0.0 s |
| window_six_words | 1,301,091 | 130.8 s | window_six_words_first_byte | 652,116 | 46.4 s |
| | | | window_six_words_first_word | 665,866 | 46.8 s |
| window_under_six_words | 1,244,339 | 108.2 s | window_under_six_words | 518,368 | 28.9 s |

`make model` then ran its 21 runs as expected on the same models, at a load
average of 8.8 to 14.8. Its five longest runs:

```
credit_epoch ok 57.4 s; 9165430 states, 39233636 rules fired in 57s.
credit_epoch_progress ok 43.3 s; 3025476 states, 13038189 rules fired in 44s.
credit_epoch_two_streams ok 77.3 s; 7179733 states, 34069842 rules fired in 77s.
copy_pipeline_first_byte ok 60.5 s; 833021 states, 9111630 rules fired in 60s.
copy_pipeline_first_word ok 59.6 s; 846771 states, 9189455 rules fired in 60s.
all runs as expected
```

The runs that must fail stop at the first counterexample that one of the
two threads finds, so their state counts and times change from run to
run. `copy_pipeline_short_window` found its counterexample after 59 s and
811,130 states in an earlier try with the same settings.

### Not checked

No run was timed on an idle machine, so the figures above are upper
figures for a run alone. The script keeps its limit of 300 s and does not
fail a run that takes longer than 100 s. The release summary prints the
longest run, which is where a slower run shows. The document on the protocol
models lists what each cut leaves out, among them liveness with both blocks,
two streams with liveness, and a fault during a test mode with grants held.

### The decode reset order of the supervisor

After the runs above, the supervisor was changed to withdraw abort as soon
as it sees a decode reset during a drop (the specification, section on
end-of-epoch records), and the credit model with it: a decode reset in a
drop sets `repeat_abort`, the withdrawal may fire during a decode reset
but not during an egress reset, and the decode domain leaves its reset
only after the withdrawal. A first version that withdrew abort at once for
the egress reset as well failed `credit_epoch_test_faults` with "pattern
started before a block was resolved", so the egress reset keeps its order.
`make model` then ran the 21 runs of the models set on the changed model,
all as expected, under a load average of about 15 (the slowest,
`credit_epoch_two_streams`, in 78.8 s). The run times of the release record
were measured alone.

## Release 3.0: unit check and recovery

The credit model now has the egress unit check of release 3.0 and the
controller's recovery (`CHECK=1`), with five new runs and three mutations.
Data units carry their block's output, a trailer rides in its data unit or
follows alone, any one egress unit can be lost or poisoned, the resync of
the controller's own reset can be lost as well, and an output FIFO word can
be upset. The figures below come from one
`protocol/run_models.sh all <folder>` on the changed models, with rumur
v2025.02.02-1, two threads, `gcc -O2 -mcx16` and the limit of 300 s. The
verifiers ran one at a time, but the machine was not idle: other work kept
its load average at 13.9 to 22.2 (mean 17.9) on 15 cores through the whole
run. The times are therefore upper figures for a run alone. Two comments of
`credit_epoch.m` were reworded after this run, and nothing else changed.

| Run | Expected | Result | States | Time |
|---|---|---|---|---|
| credit_epoch | no error | no error | 9,209,389 | 67.9 s |
| credit_epoch_progress | no error | no error | 3,041,108 | 45.6 s |
| credit_epoch_two_streams | no error | no error | 7,179,733 | 75.1 s |
| credit_epoch_grants | no error | no error | 3,430,559 | 30.2 s |
| credit_epoch_test_exit | no error | no error | 1,416,119 | 29.5 s |
| credit_epoch_test_faults | no error | no error | 2,886,329 | 38.9 s |
| credit_epoch_stale_accepted | counterexample | invariant "outstanding credits within the FIFO" failed | 554,646 | 2.9 s |
| credit_epoch_last_word_not_held | counterexample | GOOD trailer after lost, stale or corrupt data | 172,735 | 1.1 s |
| credit_epoch_early_flush | counterexample | credit count moved back or past the words sent | 54,923 | 0.4 s |
| credit_epoch_grant_count_kept | counterexample | invariant "egress grants within the free buffers" failed | 19,451 | 0.2 s |
| credit_epoch_pattern_early | counterexample | pattern started before a block was resolved | 1,571 | 0.0 s |
| credit_epoch_unit_fault | no error | no error | 3,702,172 | 29.4 s |
| credit_epoch_unit_fault_progress | no error | no error | 915,419 | 19.4 s |
| credit_epoch_unit_fault_drop | no error | no error | 2,615,796 | 44.3 s |
| credit_epoch_lost_resync | no error | no error | 4,616,948 | 92.2 s |
| credit_epoch_parity | no error | no error | 450,647 | 6.9 s |
| credit_epoch_trailer_after_failure | counterexample | GOOD trailer for a block with a lost or poisoned unit | 99,678 | 0.7 s |
| credit_epoch_one_unit_poisoned | counterexample | liveness property "every block resolved" violated | 502,287 | 8.6 s |
| credit_epoch_no_second_reset | counterexample | liveness property "every stream returns to traffic" violated | 851,310 | 50.2 s |
| copy_pipeline_first_byte | no error | no error | 833,021 | 57.6 s |
| copy_pipeline_first_word | no error | no error | 846,771 | 59.8 s |
| copy_pipeline_short_window | counterexample | source byte not in the bypass window | 811,130 | 51.8 s |
| copy_pipeline_early_ram_data | counterexample | history byte read before it was written | 826,000 | 45.0 s |
| copy_pipeline_lanes_in_c5 | counterexample | source byte never assembled | 22,702 | 0.3 s |
| copy_pipeline_dictionary | no error | no error | 952,276 | 38.8 s |
| copy_pipeline_dict_flag | counterexample | invariant "history flag set only over the dictionary" failed | 2,664 | 0.1 s |
| copy_pipeline_dict_flag_bytes | counterexample | dictionary byte missing from the history | 615,366 | 11.9 s |
| copy_pipeline_dict_layout | counterexample | invariant "history flag set only over the dictionary" failed | 711 | 0.0 s |
| copy_pipeline_dict_layout_bytes | counterexample | source byte never assembled | 187,790 | 2.4 s |
| spec_eoe_scope | counterexample | trailer of a block that is not outstanding | 9,301 | 0.1 s |
| spec_header_view | counterexample | block sent in an epoch already ended | 45,239 | 0.2 s |
| spec_epoch_order | counterexample | block sent in an epoch already ended | 6,683 | 0.0 s |
| spec_repeat_abort | counterexample | liveness property "every block resolved" violated | 2,736,208 | 48.0 s |
| spec_flush_link | counterexample | GOOD trailer after flushed output data | 311,689 | 1.8 s |
| spec_pattern_start | counterexample | pattern started before a block was resolved | 2,156 | 0.0 s |
| window_six_words_first_byte | no error | no error | 652,116 | 38.7 s |
| window_six_words_first_word | no error | no error | 665,866 | 36.2 s |
| window_under_six_words | counterexample | history byte read before it was written | 330,338 | 11.9 s |

```
credit_epoch_lost_resync ok 92.2 s; 4616948 states, 22410021 rules fired in 92s.
credit_epoch_trailer_after_failure ok 0.7 s; 99678 states, 411428 rules fired in 1s.
credit_epoch_one_unit_poisoned ok 8.6 s; 502287 states, 2020803 rules fired in 9s.
credit_epoch_no_second_reset ok 50.2 s; 851310 states, 4114235 rules fired in 50s.
all runs as expected
```

The six passing runs without the unit check explore exactly the states of
the model before the change. Each was run on that model, from the previous
commit, with one thread beside the run above.

| Run | States before | Time before (one thread) | States after | Time after |
|---|---|---|---|---|
| credit_epoch | 9,209,389 | 97.4 s | 9,209,389 | 67.9 s |
| credit_epoch_progress | 3,041,108 | 52.0 s | 3,041,108 | 45.6 s |
| credit_epoch_two_streams | 7,179,733 | 131.6 s | 7,179,733 | 75.1 s |
| credit_epoch_grants | 3,430,559 | 42.4 s | 3,430,559 | 30.2 s |
| credit_epoch_test_exit | 1,416,119 | 30.7 s | 1,416,119 | 29.5 s |
| credit_epoch_test_faults | 2,886,329 | 47.9 s | 2,886,329 | 38.9 s |

Mutation 4 now stops at the new invariant "egress grants within the free
buffers", as the egress counts the second grant for one buffer, one step
before the assertion "data unit without a granted buffer" that it reached
before. That is how the invariant was seen to fail. The new assertion was
seen to fail in `credit_epoch_trailer_after_failure`, and each new liveness
property in one of the other two mutation runs.

With each of the three new mutations switched off (`MUTATION=0` in the
mutation runs' settings), a copy of the script reported all three as
failures, and a setting of a constant that does not exist failed as well:

```
credit_epoch_no_second_reset FAIL no counterexample (exit 0)
credit_epoch_trailer_after_failure FAIL no counterexample (exit 0)
credit_epoch_one_unit_poisoned FAIL no counterexample (exit 0)
credit_epoch_missing FAIL constant NO_SUCH_CONSTANT
4 run(s) failed
```

`make model BUILD=<folder>` then ran its 29 runs as expected on the
committed text, at a load average of 12.0 to 22.3 (mean 16.2). Its
longest runs:

```
credit_epoch ok 68.2 s; 9209389 states, 39366772 rules fired in 68s.
credit_epoch_two_streams ok 88.8 s; 7179733 states, 34069842 rules fired in 89s.
credit_epoch_lost_resync ok 101.7 s; 4616948 states, 22410021 rules fired in 102s.
copy_pipeline_first_byte ok 57.8 s; 833021 states, 9111630 rules fired in 58s.
copy_pipeline_first_word ok 57.8 s; 846771 states, 9189455 rules fired in 57s.
all runs as expected
```

`credit_epoch_lost_resync` is the longest run of the set, at 92 s and
102 s on the loaded machine. Its two threads used 133 s of processor time in
one try of nearly the same text (without the merged loss), and more than
half of its time is the liveness search.

### Cut-downs on the way

The tries below ran with copies of the model on the same loaded machine
(load average 8 to 33), two or three at a time. Times with one thread are
marked.

| Configuration tried | States | Time | Result |
|---|---|---|---|
| lost resync, long block, liveness of "traffic" with the link up in the controller's view | 8,695,614 | 229 s | no error, too slow |
| the same, traffic without the link state | 8,695,614 | 213 s | no error, too slow |
| lost resync, short block | 4,870,522 | 140 s (one thread) | no error |
| the same, time-out only while the link is not up | 4,870,522 | 115 s | liveness "every stream returns to traffic" violated |
| the same, link not locking while the controller waits for the resync (committed) | 4,616,948 | 101 s | no error |
| the same, without the merged loss | 4,616,906 | 99 s | no error |
| unit fault, both blocks, liveness | 3,702,172 | 89.5 s | no error, too close to the limit |
| unit fault, both blocks, safety (committed) | 3,702,172 | 30.5 s | no error |
| unit fault, long block, liveness, on the first version of the model | 937,259 | 23 s | no error |
| parity, one buffer, one other fault, liveness | 3,658,115 | 79 s | no error |
| parity, one buffer, one unit fault, liveness | 3,548,731 | 105 s (one thread) | no error |
| parity, no buffer, one other fault, liveness (committed) | 450,647 | 9.5 s (one thread) | no error |
| one buffer, one test mode, one other fault, short block, liveness | over 9.8 million | stopped at 76 s | not finished |

More than half of the time of the lost resync run is its liveness search,
which rumur runs after the exploration (36 s of exploration in the run
above). The first traffic property asked for the link to be up in the
controller's view as well, and the search then needed the whole retrain on
every path. The violation with the time-out guarded by the link state was
a fault of that version of the model: the resync vanished, the link locked
before the time-out, and the guard then held the time-out off for good. The
image cannot reach that state, because the link locks at least 68 us after
the release and the time-out is 10 us, so the committed model keeps the
link from locking while the controller waits for the resync instead.

The first version also let the egress leave a reset only while the
supervisor was in its drop state. A controller reset that met the
supervisor while it repeated an abort then held the egress in reset for
good, so the egress now also leaves its reset in that state. The runs
without the unit check never reach it (a probe invariant on the previous
model, 9,209,389 states, no error).

With the epoch rule of the controller left out, so that only trailers taken
during a recovery fail, the unit fault run passed with 3,722,014 states.

### Not checked

Two streams with the unit check, a block split over two data units, a unit
fault during a test mode, the test-mode time-out, a time-out that expires
while the resync is on its way, grants beside a parity error, and errors
that no check finds. The document on the protocol models gives the reasons.
The three mutations are covered by `egress_bit_error`,
`output_fifo_parity` and `egress_lost_resync`, each of which fails with
its mutation put into the testbench's controller model or the RTL
(`runs/integrity.md`).

### Release 3.0 run

The release run at commit d635594 ran every model alone as its first
stage: 29 runs as expected, the longest `credit_epoch_lost_resync` at
95.7 s (4,616,948 states), then `credit_epoch_two_streams` at 81.8 s and
`credit_epoch` at 71.7 s. The three new mutations gave their
counterexamples in 0.8 s, 7.1 s and 45.7 s.

### Release 3.1 run

Release 3.1 changes no model. The release run at commit 5849326 ran every
model alone as its first stage: 29 runs as expected, the longest
`credit_epoch_lost_resync` at 61.6 s (4,616,948 states, the same count as
in release 3.0), then `credit_epoch_two_streams` at 50.2 s and
`credit_epoch` at 38.2 s. The same runs took 95.7 to 108 s in release
3.0's runs with the same state counts, so the difference is the machine's
load, not the model. One testbench build ran beside the models in this run.
