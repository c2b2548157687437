hornbeam-lzd microarchitecture
==============================

This document gives the units of the RTL, their clocks and the signals
between them. The formats on these signals are those of the specification.
Every reset named here is active high, asserted asynchronously and released
synchronously to the unit's clock.

Source tree
-----------

.. table:: Source folders

   ==================  =========================================================
   Folder              Content
   ==================  =========================================================
   ``rtl/common``      package ``lzd_pkg``, synchronizers, reset synchronizer,
                       dual-clock FIFO, snapshot handshake, CRC functions
   ``rtl/ingress``     ``lzd_rx`` (training, deframer, dispatch)
   ``rtl/engine``      ``lzd_engine`` and its parts (parser, sequencer, copy
                       unit, history, packer, CRC, retire)
   ``rtl/egress``      ``lzd_tx`` (scheduler, framer, credit line)
   ``rtl/mgmt``        ``lzd_regs`` (SPI port, register file, counters, image
                       control) and ``lzd_supervisor``
   ``rtl/top``         ``hornbeam_top`` (pins, PLLs, I/O cells, edge clocks)
                       and ``lzd_core`` (everything behind the I/O cells)
   ``sim/primitives``  behavioural models of the ECP5 primitives, for
                       simulation only
   ==================  =========================================================

Top level
---------

``hornbeam_top`` holds every I/O cell, both EHXPLLL, the edge clocks and
their dividers, USRMCLK, and one instance of ``lzd_core``. The core sees
only fabric signals.

.. table:: ``lzd_core`` ports

   =======================  =====  ============  ============================================
   Port                     Dir    Clock         Meaning
   =======================  =====  ============  ============================================
   ``osc_clk``              in     --            100 MHz board oscillator
   ``rx_clk``               in     --            125 MHz, CLKDIVF of the ingress edge clock
   ``dec_clk``              in     --            87.5 MHz, core PLL
   ``mgmt_clk``             in     --            50 MHz, core PLL
   ``tx_clk``               in     --            125 MHz, CLKDIVF of the egress edge clock
   ``core_pll_lock``        in     async         core PLL lock
   ``tx_pll_lock``          in     async         egress PLL lock, held low until the egress
                                                 edge clock has been started
   ``board_reset_n``        in     async         board reset pin
   ``rx_nibble[8:0][3:0]``  in     ``rx_clk``    IDDRX2F output per lane, lane 8 is the frame
                                                 lane, bit *t* is bit time *t*
   ``rx_delay_loadn[8:0]``  out    ``rx_clk``    DELAYF LOADN, low resets the delay to tap 0
   ``rx_delay_move[8:0]``   out    ``rx_clk``    DELAYF MOVE, a high pulse of one cycle moves
                                                 the delay one tap; pulses are at least two
                                                 cycles apart
   ``rx_delay_dir[8:0]``    out    ``rx_clk``    DELAYF DIRECTION, 0 increases the delay;
                                                 held at 0 after LOADN, because the first
                                                 step after a change of direction may go
                                                 the old way
   ``tx_beat[63:0]``        out    ``tx_clk``    egress beat to the ODDRX2F cells, lane *k*
                                                 sends bit ``16t + k`` at bit time *t*
   ``tx_frame[3:0]``        out    ``tx_clk``    egress frame-lane nibble
   ``credit_in``            in     async         egress credit line, after its input buffer
   ``spi_sck``              in     --            SPI clock
   ``spi_cs_n``             in     async         SPI chip select
   ``spi_mosi``             in     ``spi_sck``
   ``spi_miso``             out    ``spi_sck``
   ``flash_sck``            out    ``mgmt_clk``  to USRMCLK
   ``flash_cs_n``           out    ``mgmt_clk``
   ``flash_mosi``           out    ``mgmt_clk``  flash D0
   ``flash_miso``           in     ``mgmt_clk``  flash D1
   ``led[7:0]``             out    ``mgmt_clk``
   =======================  =====  ============  ============================================

Link supervisor
---------------

``lzd_supervisor`` runs on ``osc_clk`` and is reset by the board reset
alone. It holds the epoch, watches the ``rx_clk`` activity toggle (bit 3 of
a free-running ``rx_clk`` counter) and runs the link-drop sequence.

.. table:: ``lzd_supervisor`` ports (all ``osc_clk`` unless marked)

   ======================  ===  ==========================================================
   Port                    Dir  Meaning
   ======================  ===  ==========================================================
   ``rx_activity``         in   async: toggles every 8 ``rx_clk`` cycles
   ``framing_error``       in   async toggle from ``lzd_rx``: each change is one error
   ``retrain``             in   async level from the control register
   ``test_mode``           in   async level from EGRESS_MODE bit 0, held like ``retrain``
   ``rx_in_reset``         in   async level: the ``rx_clk`` domain is in reset
   ``dec_in_reset``        in   async level: the ``dec_clk`` domain is in reset
   ``tx_in_reset``         in   async level: the ``tx_clk`` domain is in reset
   ``abort_ack[3:0]``      in   async levels from the engines
   ``link_flush``          out  level: holds ``lzd_rx`` and the stream FIFOs in reset
   ``abort``               out  level to the engines
   ``epoch[7:0]``          out  changes 5 cycles after ``link_flush`` rises, and only
                                while it is high
   ``ended_epoch[7:0]``    out  the epoch that the last drop ended, set as
                                ``link_flush`` rises
   ``rx_clock_present``    out  level
   ``drop_count[15:0]``    out  link drops since power-up
   ======================  ===  ==========================================================

The sequence: on a drop cause, assert ``link_flush`` and ``abort`` and
increment the epoch 5 cycles later; wait until every ``abort_ack`` is high,
every domain is out of reset, the forwarded clock is present and 64 cycles
have passed with all of this true; deassert both; wait until every
``abort_ack`` is low. A cause that appears while the acknowledges fall is
remembered and drops the link again. A ``dec_clk`` or ``tx_clk`` reset that
starts during a drop sends the supervisor through a re-arm state: abort falls,
every acknowledge falls, and abort rises again once the reset is over. After power-up the supervisor starts
with ``link_flush`` high and ``abort`` low, so no end-of-epoch word is
written for epoch 1. Both modules have ``clk`` and an active-high ``reset``.

``lzd_core`` delays ``abort`` by 4 ``osc_clk`` cycles on its way to the
engines, so ``ended_epoch`` has settled in ``dec_clk`` before an engine can
write an end-of-epoch word. It also holds the output FIFOs in reset
(``output_flush``) from a ``dec_clk`` or ``tx_clk`` reset until both domains
are out of reset and the engines have had abort for 15 cycles. The engines
then turn every unwritten trailer into LINK before a word can be written.

The ``rx_activity`` counter is reset only by the ``rx_clk`` domain reset,
never by ``link_flush``, so the forwarded clock does not look lost during a
flush. ``rx_in_reset`` does not include ``link_flush``.

Ingress
-------

``lzd_rx`` runs on ``rx_clk``. Its reset is the ``rx_clk`` domain reset
OR ``link_flush``.

.. table:: ``lzd_rx`` ports (all ``rx_clk``)

   =================================  ===  ===============================================
   Port                               Dir  Meaning
   =================================  ===  ===============================================
   ``rx_nibble[8:0][3:0]``            in   raw lane nibbles
   ``delay_loadn/move/dir[8:0]``      out  DELAYF control
   ``epoch[7:0]``                     in   static while out of reset
   ``locked``                         out  link up
   ``framing_error_toggle``           out  toggles once per framing error, never reset
   ``stale_frame_toggle``             out  toggles once per discarded stale frame, never
                                           reset
   ``fifo_write[3:0]``                out  write strobe per stream FIFO
   ``fifo_data[3:0][71:0]``           out  stream FIFO word
   ``fifo_full[3:0]``                 in   a write while full is a framing error
   ``lane_tap[8:0][6:0]``             out  chosen DELAYF tap per lane
   ``lane_rotation[8:0][1:0]``        out  chosen rotation per lane
   ``lane_delay[8:0][1:0]``           out  chosen beat delay per lane
   ``lane_fault[8:0]``                out  lanes named by the training fault
   ``training_fault[3:0]``            out  last training fault, 0 once locked
   ``eye_map[8:0][127:0]``            out  held report: bit *i* set when tap *i* was good
   ``eye_first[8:0][6:0]``            out  held report: first tap of the longest run
   ``eye_length[8:0][7:0]``           out  held report: length of that run, 0 to 128
   ``eye_sweeps[15:0]``               out  sweeps completed since configuration
   =================================  ===  ===============================================

Stream and output FIFOs
-----------------------

Both are ``lzd_dcfifo``: a dual-clock FIFO with Gray-coded pointers,
two-flop synchronizers and an inferred block RAM, with a first-word
fall-through read side. Either side's reset clears both pointers, and
each side reports full or empty until its partner is out of reset.

.. table:: ``lzd_dcfifo`` ports

   ==========================  ===  =========  ==========================================
   Port                        Dir  Clock      Meaning
   ==========================  ===  =========  ==========================================
   ``write_clk, write_reset``  in   --
   ``write``                   in   write      accepted only when ``full`` is low
   ``write_data[W-1:0]``       in   write
   ``full``                    out  write
   ``read_clk, read_reset``    in   --
   ``read``                    in   read       accepted only when ``valid`` is high
   ``read_data[W-1:0]``        out  read       the head word, valid while ``valid``
   ``valid``                   out  read
   ``read_count[15:0]``        out  read       words read since reset, binary
   ``read_count_gray[15:0]``   out  read       the same, Gray-coded, from a register
   ``write_level[A:0]``        out  write      words in the FIFO as seen by the writer
   ``read_level[A:0]``         out  read       words in the FIFO as seen by the reader
   ==========================  ===  =========  ==========================================

The stream FIFOs are 1,024 by 72 and the output FIFOs 512 by 72. The egress
keeps a second Gray-coded count per output FIFO, the number of trailer and
end-of-epoch words written, from ``lzd_engine``'s ``marker_count_gray``.

Decode engine
-------------

``lzd_engine`` runs on ``dec_clk``. Its reset is the ``dec_clk`` domain
reset.

.. table:: ``lzd_engine`` ports (``dec_clk`` unless noted)

   ============================  ===  ===================================================
   Port                          Dir  Meaning
   ============================  ===  ===================================================
   ``in_valid``                  in   stream FIFO head word valid
   ``in_data[71:0]``             in   stream FIFO head word
   ``in_read``                   out  consume the head word
   ``out_ready``                 in   output FIFO not full
   ``out_write``                 out  write an output FIFO word
   ``out_data[71:0]``            out  output FIFO word
   ``marker_count_gray[15:0]``   out  trailers and end-of-epoch words written, Gray
   ``abort``                     in   synchronized abort from the supervisor
   ``abort_ack``                 out  the front end has issued its OP_END (LINK) and
                                      OP_EOE, and every word of the back end, the
                                      end-of-epoch word included, is in the output
                                      FIFO; falls when abort falls
   ``epoch[7:0]``                in   the ended epoch, written in end-of-epoch words
   ``soft_reset``                in   synchronized stream soft reset
   ``parity_inject``             in   write history bytes with inverted parity
   ``shadow_write_clk``          in   ``mgmt_clk``, the clock of the shadow write port
   ``shadow_write_enable``       in   ``mgmt_clk``: write one 4-byte shadow word
   ``shadow_write_word[9:0]``    in   ``mgmt_clk``: word w holds shadow bytes 4w to 4w + 3
   ``shadow_write_data[35:0]``   in   ``mgmt_clk``: byte j in bits 8j + 7 to 8j, its
                                      parity in bit 32 + j
   ``dict_open_toggle``          in   ``mgmt_clk``: open request, with
                                      ``dict_open_length[12:0]`` (D) stable while pending
   ``dict_commit_toggle``        in   ``mgmt_clk``: commit request, with
                                      ``dict_commit_id[7:0]`` stable while pending
   ``dict_open_ack``             out  toggles when the engine has served the open
   ``dict_commit_ack``           out  toggles when the engine has served the commit;
                                      ``dict_commit_crc[31:0]`` is stable before it
   ``status``                    out  ``lzd_pkg::engine_status_t``: block open,
                                      discarding, counts of good and failed blocks,
                                      last tag and code, bytes written, and the
                                      dictionary's valid bit, length, identifier,
                                      shadow parity failure and history flag
   ============================  ===  ===================================================

Inside the engine the parser and sequencer pass the copy unit one
*operation* a cycle (``lzd_pkg::copy_op_t``).

.. table:: Copy operation

   ==================  =========================================================
   Field               Meaning
   ==================  =========================================================
   ``kind``            ``OP_WORD`` (output bytes), ``OP_START`` (block start,
                       carries tag, declared length and CRC), ``OP_END`` (block
                       end, carries the status found by the front end),
                       ``OP_EOE`` (write an end-of-epoch word)
   ``lits``            literal bytes in the word, 0 to 8
   ``literal[63:0]``   the literals, byte 0 first
   ``match_bytes``     match bytes after the literals, 0 to ``8 - lits``
   ``offset[15:0]``    the match offset
   ``tag, length``     block start only
   ``crc[31:0]``       block start only
   ``status[3:0]``     block end only: GOOD, or the error found by the parser
                       or sequencer
   ``shadow``          the word is a shadow word (``OP_WORD`` only)
   ``shadow_row``      shadow row to read, 0 to 511
   ``shadow_check``    lanes of the row that hold dictionary bytes
   ==================  =========================================================

The front end (``lzd_engine_front``: parser, literal aligner, sequencer)
handles abort and soft reset. On abort it ends an open block with ``OP_END``
(LINK), issues ``OP_EOE``, raises ``abort_ack`` and discards input until a
word with SOB arrives after abort falls. ``abort_ack`` falls when abort
falls. While a soft reset is set the sequencer ends every block that is
open, or that starts, with ``OP_END`` (ABORT), and then drops that block's
records up to the next start record. The parser keeps reading, so the start
of the next block is never lost. The back end (copy unit, history, packer,
CRC, retire) turns a trailer that it has not yet written into LINK while
abort is high.

The back end accepts one operation a cycle and never stalls inside its
pipeline. A 32-word queue sits ahead of the output FIFO, and ``op_ready``
falls only when the words that operations already in flight can produce
would not fit. An operation reaches the output FIFO 12 cycles after it is
accepted. The final status of a block is taken in this order: LINK or ABORT,
PARITY, any other status from the front end, LENGTH, CRC, GOOD.

The copy unit adds PARITY, the retire stage adds CRC and LENGTH for a short
block, and the first error in operation order is the one reported.

Preset dictionary in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every block starts at history address 4,096, with or without a dictionary.
Block position P is then at address (4,096 + P) modulo 65,536, and a match
that reaches back past the block's first byte reads the dictionary with no
special case in the copy unit's address path. The parser accepts header byte
2 bit 0 (DICT) and refuses a non-zero byte 3 only when DICT is clear. The
aligner passes header bytes 2 and 3 to the sequencer in bits 47:32 of the
START entry's literal, so DICT is bit 32 and the identifier is in bits 47:40.

The sequencer checks a DICT header when it accepts it. The block ends HEADER
when ``lzd_dict`` has no valid dictionary, when the identifier differs from
the loaded one or when an open or commit request is pending. Otherwise the
running byte count that the offset check compares against starts at D
instead of 0, so the offset limit becomes P + D without another adder in the
token loop.

Before the block's first token the sequencer issues *shadow words*, one a
cycle, while the token loop holds:

.. table:: Shadow words of a dictionary block

   ==================  =======================================  ========
   History flag        Rows                                     Words
   ==================  =======================================  ========
   clear (copy)        min(floor((4,096 - D) / 8), 504) to 511  8 to 512
   set (bypass load)   504 to 511                               8
   ==================  =======================================  ========

A shadow word is an ``OP_WORD`` with eight literals, ``shadow`` set and
``shadow_check`` marking the lanes at or above address 4,096 - D. The
history flag says that the history holds the current dictionary.

.. table:: History flag

   ================================================================  =========
   Event                                                             Flag
   ================================================================  =========
   ``dec_clk`` reset, or a commit served (``dict_flag_clear``)        cleared
   header of any block declared longer than 61,440 bytes             cleared
   last word of a copy issued, block not longer than 61,440 bytes    set
   bypass words, or a soft reset or abort that stops a copy          unchanged
   ================================================================  =========

A DICT block longer than 61,440 bytes takes its copy or bypass decision
from the flag as it was, and its copy does not set the flag, because the
block itself overwrites the region. ``shadow_busy`` is high from the copy
decision until the copy unit has accepted the last shadow word, and
``lzd_dict`` serves an open only while it is low.

The copy unit reads the shadow row when it accepts a shadow word and takes
the row into C1 in place of the literal. The word then passes C1 to C4 at
position 8 x row like any output word, so it loads the bypass window and the
lane registers, and C5 writes it into the history. It does not move the
block's position and reserves no queue entry. C5 writes the parity bits as
read from the shadow, XORed with the inject bit, so a bad dictionary byte
also fails a later far match. A checked lane with bad parity pulses
``shadow_parity_error`` to ``lzd_dict`` and marks the block failed in the
packer, which then writes none of its bytes and ends it PARITY. Otherwise
the packer ignores shadow words: they make no event, release no queue entry
and leave the accumulator alone. A copy with a parity failure still runs to
its end and sets the flag. A later dictionary block then ends PARITY
whenever its bypass load or one of its matches reads the bad byte, until a
new commit clears the flag.

A copy costs at most 512 ``dec_clk`` cycles and a bypass load 8. The token
loop's cycle counts do not change (engine front unit bench, 5.85 bytes a
cycle on 2:1 data).

Egress
------

``lzd_tx`` runs on ``tx_clk``. It reads the four output FIFOs, brings the
four stream read counts and marker counts across from ``dec_clk`` (Gray code,
two flops), and brings ``locked``, ``link_flush`` and ``epoch`` across as
static levels.

.. table:: ``lzd_tx`` ports (all ``tx_clk`` unless marked)

   ===================================  ===  =============================================
   Port                                 Dir  Meaning
   ===================================  ===  =============================================
   ``out_valid[3:0]``                   in   output FIFO head word valid
   ``out_data[3:0][71:0]``              in   output FIFO head words
   ``out_read[3:0]``                    out  consume a head word
   ``out_level[3:0][9:0]``              in   words in each output FIFO, reader's view
   ``marker_count_gray[3:0][15:0]``     in   async, from the engines
   ``read_count_gray[3:0][15:0]``       in   async, from the stream FIFOs
   ``link_up``                          in   async level
   ``link_flush``                       in   async level: counts are invalid
   ``epoch[7:0]``                       in   async, static while ``link_flush`` is low
   ``credit_in``                        in   async credit line
   ``test_mode``, ``test_prbs``         in   async levels from EGRESS_MODE bits 0 and 1
   ``beat[63:0]``                       out  beat to the ODDRX2F cells
   ``frame[3:0]``                       out  frame-lane nibble
   ``grant_count[15:0]``                out  grants received
   ``data_unit_count[15:0]``            out  data units sent since the egress left reset
   ``pattern_active``                   out  a test pattern is on the lanes
   ``board_reset``                      in   board reset alone, synchronized to ``tx_clk``
   ``inject_poison``                    in   async toggle from EGRESS_INJECT bit 0
   ``parity_errors_gray[3:0][7:0]``     out  parity errors per output FIFO, Gray code
   ``poisoned_units_gray[15:0]``        out  poisoned check beats sent, Gray code
   ===================================  ===  =============================================

Unit check
~~~~~~~~~~

The scheduler ends every unit with a check cycle and can start the next
unit in the cycle after it, so units still follow each other back to back.
A data unit stops after 64 words or when its stream's head does not continue
the block, and in that cycle it either sends the check beat or pops the
trailer at the head as one more payload beat. The framer counts payload
beats and sends the check beat with its end word filled in and bits 31 to
0 zero. The pop enables of the streams are registered, and the prefetch
decodes its head flags before the pop arrives, because the pop path was the
longest out of context once the check cycle was added.

``lzd_tx_check`` sits between the framer's register and the pattern
multiplexer. For each beat it registers four shares of the next CRC state,
the low and high words advanced by two and by three words, so that no XOR
tree of the state loop has more than 30 inputs. The state is loaded with
0xFFFFFFFF as a header leaves the framer. On a check beat the stage adds the
end word's byte 4 (bits 39 to 32, the only bits of the end word that can be
set) and writes the CRC into bits 31 to 0, leaving out the final XOR when
the unit is poisoned. The stage is reset only by the ``tx_clk`` reset, so a
poison request and a parity error outlive a test mode. Every beat leaves one
cycle later than in release 2.1, and the pattern generator starts a cycle
after ``pattern_active``, so at least one idle beat comes between the last
check beat and the first pattern beat.

The prefetch registers the XOR of every word that it reads from its output
FIFO and flags a parity error two cycles after the read. Any error sets a
flag in the check stage that poisons every check beat until the ``tx_clk``
reset. A poison request crosses as a toggle (``lzd_sync``, two flops), and
the check stage poisons the unit whose header passes next. The error
counters are binary counters reset only by ``board_reset``, copied out
through a registered binary-to-Gray stage. A poisoned unit is counted when
its check beat enters the output register.

In ``dec_clk`` the retire stage registers the block CRC unit's result
before its queue and makes the parity there, keeping the status byte's own
parity in the queue entry. A LINK rewrite at the queue head then corrects
bit 71 with one gate. The flip of EGRESS_INJECT bit 1 is an XOR of a one-hot
mask into the output FIFO's write data in ``lzd_core``. The mask is loaded
from the bundled FIFO and bit fields when the toggle arrives and cleared by
the first word that the FIFO accepts.

Test patterns
~~~~~~~~~~~~~

``lzd_tx`` ends in an output register that takes either the framer's beat or
the beat of ``lzd_tx_pattern``. Both inputs of that multiplexer are
registers, and its select (``pattern_shown``) is ``pattern_active`` one cycle
late, to line up with the generator's own register. The path from the
framer to the ODDRX2F cells therefore gains one register and no logic level,
and every beat leaves one cycle later than in release 2.0 (two with the
check stage of release 3.0).

``test_mode`` and ``test_prbs`` cross through one ``lzd_sync`` each, with no
reset. The entry logic beside them has three parts:

* ``flush_cycles`` counts the cycles in which both ``test_mode`` and
  ``link_flush`` are seen, up to 8, and clears when either is low.
* ``marker_owed[n]`` is set by every rise of the synchronized abort and
  cleared when the scheduler pops stream *n*'s end-of-epoch word
  (``marker_sent``). ``abort_before`` is cleared by a ``tx_clk`` reset, so an
  abort that is high as the reset ends counts as a rise.
* ``unit_idle`` is a scheduler register that is high in a cycle in which
  the scheduler hands the framer neither a header nor a payload beat, pops
  nothing, and has already chosen the resync unit. The last beat of the
  unit before it is then in the framer's register, and the output register
  still takes it.

``pattern_active`` and ``unit_reset`` load the same value. It is set when
all three parts agree while the test bit is seen, and it stays set until the
test bit falls. ``unit_reset`` is the asynchronous reset of the prefetch,
the credit counter and the scheduler, and a ``tx_clk`` reset sets it as
well. Because it comes from a flop, no combinational OR of two resets
reaches a reset pin, and the units leave a test mode in the state in which
they leave a ``tx_clk`` reset. After a ``tx_clk`` reset they come out one
cycle after the reset ends. The owed flags, the flush counter and the epoch
hold stay on the ``tx_clk`` reset alone, and so does the framer, which sends
idle beats while the scheduler is held and keeps its idle phase while
``pattern_active`` is set. The framer, the check stage and the output
register reset to a beat of zeros with frame code 0x0. While the prefetch is
held, its read strobe is low, so words that reach the output FIFOs during a
test wait there.

``lzd_tx_pattern`` keeps seven bits of the sequence for each of the 17
lanes, the bits from the lane's next bit time on. Bits 0 to 3 are the next
beat, and four steps of the recurrence take one XOR of two register bits
for each new bit. Each window loads its lane's start, bits 8\ *k* to
8\ *k* + 6 of the sequence, computed at elaboration, in every cycle in
which PRBS-7 is not being sent, so every entry starts at *m* = 0. The beat
register takes the clock pattern whenever ``prbs`` is low, so a change of
pattern reaches ``beat`` four cycles after ``test_prbs`` changes: two
synchronizer flops, the generator register and the output register.

Register port
-------------

``lzd_regs`` holds the SPI shift register (``spi_sck``), the register file,
the counters and image control (``mgmt_clk``). Status from the other domains
arrives through ``lzd_snapshot`` instances inside ``lzd_regs``, handshakes
that copy a bundle of signals from its source domain into ``mgmt_clk`` about
every 16 cycles. The register map is in the interface document.

.. table:: ``lzd_regs`` ports

   ===================================================  =======  ============  ==========================================
   Port                                                 Dir      Clock         Meaning
   ===================================================  =======  ============  ==========================================
   ``clk``, ``reset``                                   in       --            ``mgmt_clk`` and its domain reset
   ``spi_sck``, ``spi_cs_n``, ``spi_mosi``              in       ``spi_sck``   SPI port
   ``spi_miso``                                         out      ``spi_sck``   changes on the falling edge
   ``control_rx_reset``, ``control_dec_reset``,         out      ``clk``       CONTROL bits 0 to 3
   ``control_tx_reset``, ``control_retrain``
   ``control_soft_reset[3:0]``,                         out      ``clk``       CONTROL bits 7:4 and 11:8
   ``control_parity_inject[3:0]``
   ``egress_test``, ``egress_prbs``                     out      ``clk``       EGRESS_MODE bits 0 and 1, each straight
                                                                               from its register bit
   ``core_pll_lock``, ``tx_pll_lock``, ``link_up``,     in       async         two-flop synchronized
   ``rx_clock_present``
   ``osc_clk``, ``osc_reset``, ``epoch``,               in       ``osc_clk``   snapshot
   ``drop_count``
   ``rx_clk``, ``rx_reset``, ``lane_tap``,              in       ``rx_clk``    snapshot
   ``lane_rotation``, ``lane_delay``, ``lane_fault``,
   ``training_fault``
   ``eye_map``, ``eye_first``, ``eye_length``,          in       ``rx_clk``    held eye report, sent a word at a time
   ``eye_sweeps``
   ``framing_error_toggle``, ``stale_frame_toggle``     in       async         every change is counted
   ``dec_clk``, ``dec_reset``, ``engine_status``,       in       ``dec_clk``   snapshot
   ``words_read``
   ``tx_clk``, ``tx_reset``, ``grant_count``,           in       ``tx_clk``    snapshot
   ``data_unit_count``, ``pattern_active``
   ``led[7:0]``                                         out      ``clk``       LEDs
   ``flash_sck``, ``flash_cs_n``, ``flash_mosi``        out      ``clk``       flash, all from flops
   ``flash_miso``                                       in       ``clk``       flash D1
   ===================================================  =======  ============  ==========================================

Eye report
~~~~~~~~~~

Each ``lzd_rx_lane`` shifts its registered pass flag (``good``) into a
128-bit working map on the strobe that follows every tap close of a sweep
(``sweep_move``, or ``choose`` after tap 127), so that tap *i* sits in bit
*i* once tap 127 has closed. One cycle after ``choose``, when the last
shift has landed, the lane copies the working map, ``best_start`` and
``best_length`` into its held report, and ``lzd_rx_train`` increments the
sweep count on the same edge. Each lane takes that load strobe from
``choose`` through a flop of its own, marked ``keep`` because synthesis
would otherwise merge the ten copies into one flop driving all 1,287 clock
enables. The working map, the held report and the sweep count have no
reset and power up at 0.

``lzd_regs_eye`` carries the report to ``mgmt_clk`` through its own
``lzd_snapshot``, one word per pass of the handshake. Each 55-bit word
holds a 32-bit report word, its index (0 to 35 for the map words, 36 to 44
for the lane words), the sweep count and ``rx_reset``. On the ``rx_clk``
side, which has no reset, the word of the current index is selected into a
register every cycle, and the index steps on every capture
(``source_capture`` of the snapshot). A word is therefore taken from one
state of the held report even when a sweep ends between two passes.

On the ``mgmt_clk`` side every new word (``dest_update``) is written into a
45-word copy in distributed RAM unless one of two rules refuses it. A word
is refused while the copy is frozen (freeze set and the copy complete). It
is also refused after a management reset while it carries the sweep count
of the last word received before the reset and no other count has arrived
since. That count is kept in a register without reset. A counter of
consecutive words with the same sweep count makes the copy complete at 45.
Note that it counts words, not indices, and relies on the snapshot copying
every capture exactly once, so that 45 consecutive words cover every index.
A flag set by the first complete copy after a reset lets the map and lane
words through to the read path, and they read 0 until then. The running bit
falls 255 ``mgmt_clk`` cycles after the last word that was sent outside
``rx_reset``. It therefore reads 0 both with ``rx_clk`` stopped and while
the ingress is held in reset. Every read is answered from the copy and these
flags, so no read waits on ``rx_clk``.

.. table:: Cost of the eye report (out-of-context synthesis, ``runs/ooc.md``)

   ===============================================  ======  =====  =====  ===============
   Part                                             LUT4    Flops  CCU2C  TRELLIS_DPR16X4
   ===============================================  ======  =====  =====  ===============
   working maps, held reports and sweep count in    -7      2,464  8      0
   ``lzd_rx`` (growth of the unit)
   ``lzd_regs_eye`` (word select, handshake, copy,  1,287   227    41     24
   flags)
   ===============================================  ======  =====  =====  ===============

Most of the LUT4 of ``lzd_regs_eye`` select the word, a choice among 1,440
bits that the flow maps without wide multiplexers.

EGRESS_MODE bits 0 and 1 leave ``lzd_regs`` as ``egress_test`` and
``egress_prbs`` straight from their register bits, and ``pattern_active``
returns through the egress snapshot, which grows from 32 to 33 bits.
