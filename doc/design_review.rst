Design review
=============

The architecture was given, with the requirements, to reviewers who had no
part in it. They worked concrete cases through it and reported only faults
that they could show with a failing case. A second review of the plan added
six cases (R2-1 to R2-6), and the review of the second release, given the
requirements and the plan with its preset dictionary, added five (D1 to D5).
The review of release 2.1, given the plan with its eye report and egress
test patterns and the specification, added five more (L1 to L5), and the
review of release 3.0, given the plan with its unit check, output FIFO
parity and recovery and the specification, interface and protocol-model
documents, added five (E1 to E5).
Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. A test named here is in the test
plan (``doc/verification.rst``) or the run records in ``runs/``. A row whose
test does not exist yet says so.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 2,060-byte block sent as eight 256-byte frames and one of 12 bytes was charged 33 64-byte credits but returned 32.25, so a stream stopped for good after about 86 blocks.
     - high
     - One credit is one 72-bit FIFO word. The controller charges ``ceil(length / 8)`` per frame and dispatch writes exactly that many words.
     - Murphi credit model with short last frames. Testbench ``review1_short_frames``.
   * - 2
     - A FIFO "written 36 wide, read 72 wide" from two RAMs does not exist, and a block ending on an odd 4-byte entry waited for the next frame forever.
     - high
     - Dispatch pairs two beats into a 72-bit word and writes every frame's last word, partial or not. Each FIFO is block RAM written and read 72 bits wide.
     - Testbench ``review2_partial_tail``. Synthesis report: 4 RAMs per stream FIFO.
   * - 3
     - A frame check failure dropped the link at the receiver only. An idle stream then read a count of 0 and looked 100 credits in debt.
     - high
     - Credit words carry the link state and epoch. Link-down stops the controller, which zeroes its counts on a new epoch.
     - Murphi credit model, drop seen by one side. Testbench ``review3_check_error``.
   * - 4
     - After a drop, the discard rule waited for a block end that the FIFO reset had removed, so the next block was swallowed, and a queued block got no trailer.
     - high
     - A LINK trailer is written at once, input is discarded up to the next start of block, and an end-of-epoch record per stream covers blocks without a trailer.
     - Murphi credit model. Testbench ``review4_clock_loss``.
   * - 5
     - A read after a management reset returned a stale holding register, and the compare flop replayed the last write.
     - high
     - A status byte with a ready bit is sent in the address phase, writes are ignored while not ready, and the compare flop is loaded from the synchronized toggle in reset. A reset that meets a transfer after READY is reported by RESET_SEEN in the next status byte, the read answer has no reset, and a snapshot capture that meets a source reset is taken again.
     - Testbenches ``mgmt_reset_spi`` and ``mgmt_reset_sweep``. Register-port unit bench (reset swept across a read and a write) and snapshot unit bench.
   * - 6
     - An egress reset with the credit line high counted a phantom grant, a reset with all buffers granted deadlocked, and a one-sample glitch counted two grants.
     - medium
     - The edge history is loaded in reset, a level needs two equal samples, headers carry the absolute grant count, and a resync unit makes the controller grant its free buffers again.
     - Testbench ``review6_credit_line``.
   * - 7
     - An update could erase the jump record's sector, and a power loss during programming then left a device that did not configure.
     - medium
     - Image control refuses any erase or program that touches the golden image or the jump record's sector, at every erase size.
     - Register-port unit bench (every erase size and a page program against both ranges). ``scripts/check_flash_image.py`` on the image that ``make bit`` builds with ecpmulti.
   * - 8
     - In the second release, a 65,536-byte block overwrote the dictionary below the block base.
     - medium
     - A 4 KB dictionary shadow per engine is copied into the history before a dictionary block when the region may have been overwritten. Row D1 gives the rule.
     - Testbench ``dict_after_long_block``.
   * - 9
     - A 32-byte block takes 6 egress beats, which is only 667 MB/s.
     - low
     - The specification derives the smallest block for the rate (96 bytes).
     - Testbench ``rate_small_blocks`` (2,000 blocks of 96 bytes).
   * - 10
     - No ECP5 fabric primitive returns USERCODE.
     - low
     - The image identifier is a register constant and is passed to ``ecppack --usercode``.
     - Testbench ``register_identity``, flow ``make bit``.
   * - 11
     - The top row holds 38 RAMs, not 36, and only a right-corner PLL reaches the right side's edge clocks.
     - low
     - Both stated in the specification and the clocking document.
     - First full place and route (``runs/``).
   * - R2-1
     - An egress reset lost 3 KB queued in the output FIFO, yet the engine finished the block with a GOOD trailer because the CRC is computed before the FIFO.
     - high
     - A ``tx_clk`` reset drops the link, flushes the output FIFOs, turns unwritten trailers into LINK and sends end-of-epoch records.
     - Testbench ``egress_reset_midframe``.
   * - R2-2
     - A reset of the decode domain alone zeroed the words-read counts without a new epoch, so the controller saw 10,000 words owed and stopped every stream.
     - high
     - A ``dec_clk`` reset drops the link, so the counts restart in a new epoch. They restart only once the egress has acknowledged ``link_flush``, so no credit unit that says link up carries a count from after the reset.
     - Murphi credit model (mutation restarts the counts at the reset). Testbench ``decode_reset_midtraffic`` and ``decode_reset_credit_unit``.
   * - R2-3
     - A frame sent on old credits after a retrain was accepted in the new epoch, and the controller computed 544 credits for a 512-word FIFO.
     - high
     - Every frame header carries the epoch, and the receiver discards frames of any other epoch without writing or counting them.
     - Murphi credit model (mutation accepts stale frames). Testbench ``stale_epoch_frame``.
   * - R2-4
     - Four streams in phase on legal 2:1 blocks (32,400 literals, then one long match) ran at about 730 MB/s with 512-word FIFOs.
     - medium
     - Stream FIFOs hold 1,024 words, for 8 more block RAMs. The same case then runs at about 802 MB/s.
     - ``model/rates.py`` (726 and 802 MB/s). Testbench ``rate_fifo_stress``.
   * - R2-5
     - Grants sent while the resync unit was in flight were counted, then granted again, so the egress held 9 grants for 8 buffers.
     - medium
     - The egress ignores the credit line for 4,096 cycles after the resync header, and the controller waits 40 us before granting again.
     - Testbench ``resync_grants_in_flight``.
   * - R2-6
     - A bit error changed a one-frame block's tag and the clock stopped before the frame check, yet the block ended GOOD before the clock monitor saw the loss.
     - high
     - Each frame's last word is held until its frame check has passed, so no block can end on an unchecked frame.
     - Murphi credit model (mutation writes the last word early). Testbench ``clock_stop_before_check``.
   * - D1
     - The history flag was cleared by history writes below address 4,096. The last word of a 61,448-byte block without the dictionary, bound for addresses 0 to 7, was still in C1 to C4 when the next header was accepted. That block, a dictionary block, found the flag set and skipped the copy, and its first match at offset ``P + D`` read the previous block's byte instead of dictionary byte 0 and ended CRC. The copy words, being writes below 4,096, cleared the flag themselves, so every dictionary block copied, and four streams of 1 KB dictionary blocks at 2:1 fell to about 440 MB/s.
     - high
     - The sequencer clears the flag when it accepts the header of any block declared longer than 61,440 bytes and sets it when it issues the last copy word. Copy and bypass words never clear it.
     - Testbenches ``dict_after_long_block`` (a 61,448-byte block, then a dictionary block whose first match has offset ``P + D``) and ``rate_dictionary_small`` (small dictionary blocks that must not copy). Murphi copy-pipeline model, mutation of the flag rule.
   * - D2
     - The length was given only with the commit, so the shadow was filled from address 0, and its last 8 rows did not hold the dictionary's last 64 bytes when *D* was not a multiple of 8. With *D* = 4,092 and a first match at offset 62, two source bytes came from the previous block through the bypass window.
     - medium
     - The load is opened with *D*, the shadow is laid out by history address with the dictionary at ``4096 - D`` to 4,095, and the bypass load reads addresses 4,032 to 4,095.
     - Testbench ``dict_lengths`` (*D* of 1, 4,092 and 4,096, first matches at every offset from 1 to 63). Murphi copy-pipeline model, mutation of the shadow layout.
   * - D3
     - With CONTROL bit 1 holding ``dec_clk`` in reset, an open and a commit were acknowledged by the reset logic and never acted on. The engine kept the old identifier and later copied a shadow that held the new bytes.
     - medium
     - A request that arrives during the reset stays unacknowledged and is served after it. Data writes are refused until the open is acknowledged, and DICT_STATUS shows the engine's own valid bit, length and identifier.
     - Testbench ``dict_decode_reset`` (a load with ``dec_clk`` held in reset, and the reset released in the first cycle after each request).
   * - D4
     - The last 63 dictionary bytes reach a block's first matches through the bypass window and the lane registers, which carry no parity, so a corrupt shadow byte ended CRC instead of PARITY.
     - low
     - Every shadow byte read for a copy or a bypass load is parity checked. A failure ends the block PARITY before its first token and sets the shadow parity failure bit, and the parity bits are carried into the history.
     - Testbench ``dict_parity`` (a shadow parity error planted near the dictionary's end).
   * - D5
     - A load CRC computed over the bytes in the order they arrived could not see a write that landed on the wrong word.
     - low
     - The data port steps from the address that the open sets, its byte count is readable, and at the commit the engine reads the bytes back from the shadow and returns their CRC-32.
     - Testbench ``dict_load_crc`` (the returned CRC against the reference model's, and a short load whose count and CRC differ).
   * - L1
     - With the forwarded clock stopped, or with the test mode held like the retrain bit, ``link_flush`` never fell, so an egress that waited for the drop to end never sent the pattern. The mode also reached ``tx_clk`` about 40 ns before ``link_flush``, so an idle egress could switch before any trailer or end-of-epoch marker had been sent.
     - high
     - ``link_flush`` stays asserted for the whole test. The egress switches at a unit boundary once it has seen ``link_flush`` for 8 cycles and has sent every end-of-epoch marker that the drop asked for. The mode crosses as two independent level bits, so a change between the patterns never reads as normal.
     - Testbenches ``egress_test_in_flight`` (four streams mid-block) and ``egress_test_no_clock`` (forwarded clock stopped).
   * - L2
     - With four grants held, a test mode and back sent a resync without clearing the grant count. The controller granted its four free buffers again, as the resync rule tells it to, and the egress held eight grants for four buffers.
     - high
     - Leaving a test mode takes the egress through its reset entry: grant count, data-unit count and credit edge history as at reset, a resync unit and the resync window.
     - Testbench ``egress_test_grants_held`` (the controller model flags any data unit beyond its free buffers).
   * - L3
     - A per-word request for the eye map to the ``rx_clk`` side was never acknowledged while the forwarded clock was stopped, so the register port either stopped answering every transfer or returned zero as if the eye were closed.
     - high
     - The report is kept in the ``mgmt_clk`` domain, refreshed one word per snapshot pass and served at once, with its sweep count and an ``rx_clk`` running flag beside it.
     - Testbench ``eye_report_no_clock`` (the map read with the forwarded clock stopped, then CONTROL written and SCRATCH read).
   * - L4
     - A link that never locks showed a valid map for a few microseconds of every 90 us sweep, while reading 36 words takes about 92 us, and a drop in mid-read could mix two sweeps under a valid bit read at both ends.
     - medium
     - Every report word carries its sweep count, the copy is complete only when 45 words in a row carry the same count, and a freeze bit stops the copy once it is complete.
     - Testbenches ``eye_report_frozen`` (a frozen report read across a forced retrain, unchanged with its old sweep count) and ``eye_report_no_lock`` (a report read from a link that never locks).
   * - L5
     - The slowest Murphi runs took 98 to 205 s alone, and two passed the 300 s limit of a model run in the release 2.0 run under the load of the other parts.
     - medium
     - The models run alone as the first stage of ``make release``, and every run is cut to about 100 s alone. ``doc/protocol_models.rst`` says what each cut leaves out.
     - The release 2.1 run (``runs/release-2.1.md``) and the run times in ``runs/models.md``.
   * - E1
     - A data unit failed its check and the controller reset the egress. A second bit error, or the poison control written during the reset, failed the one resync unit. A second failure was to change nothing, so the controller waited for a resync that never came. After the 32.8 us window the egress held no grant, the controller granted only after a resync, and no data unit was ever sent again on any stream.
     - high
     - Failures in units that began before the controller released the reset are ignored. If no resync passes its check within 10 us of the release, the controller resets the egress again. The credit model gains a run in which the resync after the controller's own reset is lost.
     - Testbench ``egress_lost_resync``. Murphi credit model, lost-resync run and its mutation without the second reset.
   * - E2
     - The plan let a unit say by its end that a trailer rides in it, outside the CRC-32 of its header and payload. One bit error in that indication turned the last data beat into a trailer, whose status field could read GOOD, or hid the real trailer.
     - high
     - The indication is bit 39 of the check beat, and the CRC-32 in bits 31 to 0 covers bits 63 to 32 of the check beat after the header and payload.
     - Testbench ``egress_bit_error`` (bit 39 flipped in a data unit that carries a trailer). Reference model test of every single-bit flip.
   * - E3
     - The controller finds a check beat only as the last P beat before the next H or T beat, and both test patterns begin with P on the frame lane. The last end-of-epoch marker before a pattern therefore ran into the pattern and failed, the recovery reset the egress, and the same marker failed every time.
     - medium
     - At least one idle beat separates the last unit from the first pattern beat, and the controller takes units until that beat.
     - Testbench ``egress_test_entry_markers`` (every marker passes its check before the first pattern beat).
   * - E4
     - An upset in an output FIFO poisoned a unit and set the sticky bit and the counts, and the egress reset of the recovery cleared them. After the recovery the register read as after a lane bit error, and a stuck RAM cell would start a recovery every thousand words with no record.
     - medium
     - The sticky bit, the first failing FIFO and both counts live in the ``mgmt_clk`` domain and are cleared only by a management reset or a write.
     - Testbench ``output_fifo_parity`` (the register read after the recovery, then cleared by a write).
   * - E5
     - A 512-byte data unit grew to 66 beats and a credit unit to 3, so the egress carried about 927 MB/s against the 954 MB/s that four streams of 2:1 data get from the ingress. The stream FIFO depths had been derived at 239 MB/s a stream.
     - medium
     - The specification derives the long-block rate, the FIFO case and the smallest block again with the egress as the limit (section Rates and margins). The trailer rides in the data unit, so a 96-byte block keeps its 15 beats.
     - The rate tests of the release run, with their floors derived again.
