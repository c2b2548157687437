hornbeam-lzd verification
=========================

The design is verified at its pins. A self-checking testbench in Verilator
drives ``hornbeam_top`` through the project's own behavioural models of the
ECP5 primitives: it sends the ingress lanes bit by bit from a drifting
forwarded clock, plays the controller on both links, reads the registers over
SPI, and checks every egress unit against the Python reference model. Each
test is a named scenario, selected at run time, and one build serves them
all. A second, smaller testbench runs in Icarus Verilog for the four-state
check after reset.

Running the tests
-----------------

You run the short set, which is the one in continuous integration, with
``make tb``. It prepares the vectors, builds the Verilator model, elaborates
the design with Yosys for the four-state run, and runs as many tests at a
time as the machine has cores (``JOBS``, ``nproc`` by default). Each test
reports its result as it ends, and the run ends with the line
``N passed, N failed``. The make target fails if any test fails.

The testbench class is compiled at ``-O0`` and the RTL at Verilator's own
optimization. The largest C++ unit of the testbench class takes about eight
minutes at ``-Os`` and under a minute at ``-O0``, and the simulation speed
is the same within a few percent, because the RTL classes set it. The model
then builds in about 90 s on three cores.

.. table:: Make targets of ``sim/tb/tb.mk``

   ==============  ============================================================
   Target          Runs
   ==============  ============================================================
   ``short``       the short set (``make tb`` at the top)
   ``long``        the short set and the full vector run
   ``rate``        the rate set on full-length vectors (``make rate``)
   ``coverage``    the short set on a model with line coverage, then the RTL
                   line coverage per file against 90%
   ``build``       only the Verilator model
   ``xcheck``      only the Yosys elaboration and the Icarus build
   ==============  ============================================================

To run one test, build once and call the model with its name::

    make -f sim/tb/tb.mk build vectors
    build/tb/obj/tb +test=review4_clock_loss +seed=3 +limit_us=1500

.. table:: Plusargs of the testbench

   ===================  =========================================================
   Plusarg              Meaning
   ===================  =========================================================
   ``+test=NAME``       the scenario to run (``smoke`` when absent)
   ``+seed=N``          seed for lane skews, drift, frame sizes and drain times
   ``+limit_us=N``      simulated time after which the test fails
   ``+vectors=FILE``    merged vector file (``build/tb/vectors/all.vec``)
   ``+selfcheck=FILE``  framing and CRC-8 examples from the reference model
   ``+pll_lock_ns=N``   PLL lock delay of the primitive model (5,000 ns)
   ``+trace_link``      print every change of the link supervisor's signals
   ``+trace_units``     print every egress unit as it is checked
   ``+swap_lanes=A,B``  test-mode receiver: lanes *A* and *B* (0 to 16) swapped
   ``+reverse_lane=K``  test-mode receiver: lane *K* with its bit order reversed
   ``+pattern_dump=F``  test-mode receiver: the first PRBS-7 run's first 64
                        beats and its lane results written to file *F*
   ``+trace_markers``   print the engines' marker counts (trailers and
                        end-of-epoch words written) as they change
   ===================  =========================================================

``sim/tb/run_tests.py`` runs a set from ``sim/tb/tests.list`` and every
``sim/tb/tests_*.list``, in which each test has its sets and its simulated
time limit. A name listed twice is an error. The Icarus runs start first and
then the tests with the longest limits, so that no long test starts last. You can pass ``--only NAME``
to run part of a set and ``--seed N`` to change the seed, which it also
passes as ``+verilator+seed+N`` so that every process of the testbench draws
from it. Logs go to ``build/tb/logs``.

Testbench
---------

Vectors
~~~~~~~

``sim/tb/prepare.py`` reads every file of ``tests/cases`` with the reference
model's strict reader and merges them into one file, each case named by its
file and case name (for example ``malformed/offset_zero``). It also writes
frames and egress header CRC-8 values computed by the reference model. At
the start of every test the testbench builds the same frames and headers
with its own code and fails on any difference, so the link formats of the
testbench are tied to the model.

The controller gives every block its own tag by rewriting the two tag bytes
of the header. The tag is not covered by the block CRC, so the expected
result is unchanged.

Ingress
~~~~~~~

The lane driver sends one beat every four bit times. Each of the nine lanes
has its own offset from the bit boundary, drawn from the seed between 0 and
1.5 ns, so lane-to-lane skew stays below one bit time. The forwarded clock
is centre-aligned to a lane of offset 0. Its frequency departs from
250 MHz by an offset drawn between -150 and +150 ppm, plus a 50 ppm sine
wander with a 40 us period, so rx_clk drifts against the 100 MHz
oscillator by up to 200 ppm.

A test can also send one lane whole beats late (``lane_lag``) or hold the
data for one extra bit time (``slip_bits``), which moves the beat boundary
one bit against the receiver's divided clock.

The controller model follows the ingress link section of the specification.

* It sends the training sequence (M1, M2 and 14 T beats) whenever it has no
  frame to send, and never starts a frame between M1 and M2.
* Frames take the streams in round robin. A frame carries at most 256 bytes,
  and every frame but a block's last carries a multiple of 8.
* A frame is charged ``ceil(length / 8)`` credits and is sent only while the
  stream's free credits, ``1024 - (sent - read) mod 65536``, cover it.
* Every frame carries the epoch of the last credit unit, and frames are sent
  only while that unit says the link is up.
* A credit unit that says link-down or carries a new epoch zeroes the sent
  and read counts. A block that was partly sent is abandoned, and every
  block that the design failed from outside (LINK, ABORT, PARITY or an
  end-of-epoch record) is sent again under a new tag.

Egress
~~~~~~

The receiver samples the sixteen data lanes and the frame lane on both
edges of the forwarded clock. It aligns on eight consecutive idle beats and
then splits the beats into units. It aligns again after the forwarded clock
has stopped for more than 20 ns, as in a board reset, because the clock can
restart with one pulse short or missing. A unit opens at an H beat and
closes at the next H, T or 0x0 beat, and its last P beat is its check beat.
In every test the receiver applies the rules of the specification's
section Receiving units to every unit: the header's CRC-8, the CRC-32 of
the check beat over header, payload and end word (computed in the
testbench, and checked against 0xCBF43926 for ``123456789``), the payload
beat count, the type's length and bit 39. It takes the data, trailers
(riding or alone), credit counts, grant count, link state, epoch,
end-of-epoch records and resyncs of a unit only once its check has passed.
A failure in a test that declares no fault is an error, so the whole short
set shows that a clean link never fails a unit.

On a failure the receiver follows the specification's recovery. It takes
no trailer as GOOD until a resync passes, sets and clears CONTROL bit 2
over SPI (the SPI tasks of the test and of the recovery take turns),
ignores failures in units whose header arrived before the clear, and
resets again if no resync passes within 10 us. In a test mode it leaves
the mode and recovers if EGRESS_MODE bit 8 does not show within 20 us. The
controller sends every failed block again exactly once, and a block taken
GOOD twice is an error. A test that runs to completion fails if any block
whose reference outcome is GOOD was never taken GOOD.

The fault hooks of ``sim/tb/tb_egress.svh`` flip one bit on the lanes as
the controller sees them, chosen by unit type (data, data with its
trailer, trailer alone, credit, end-of-epoch, resync), beat (header, a
payload beat, the riding trailer or the check beat) and bit (a data-lane
bit or the frame lane at one bit time). A test that uses them or
EGRESS_INJECT declares its faults first. The receiver
also measures how close any data edge comes to a forwarded-clock edge, and
the test fails below 400 ps (the ideal is 1,000 ps).

The credit line model owns a configurable number of 512-byte buffers. It
toggles the line once per free buffer, at least 40 ns (5 tx_clk cycles)
apart, and a data unit fills a granted buffer that drains after a random
time. A data unit that arrives with no granted buffer is an overflow and an
error. On a resync unit the model stops toggling at once, waits 40 us and
then grants every buffer that holds no data. The grant count in every
header may never run ahead of the grants sent since that wait ended.

While a test mode is selected, the receiver also looks for the patterns at
its aligned beat phase. A beat that matches the clock pattern or one PRBS-7
beat in at least 12 of its 17 lane nibbles is a pattern beat. It is kept
from the unit decoder, and the first one ends any open unit. The clock
pattern is taken as started only on its own frame nibble (0xA), which no
unit beat has, because payload can look like its data lanes. Each lane's bit
errors are counted against the pattern that the run started with, and
PRBS-7 must start at beat 0. A run ends at the first beat that neither
continues it nor starts the other pattern, and that beat goes to the unit
decoder. A run that ends while a mode is still selected fails the test,
unless the test resets the egress. After the mode is cleared, beats of
either pattern are still taken until the first other beat, because the
egress can send a beat of the clock pattern when the PRBS bit falls before
the test bit. The plusargs ``+swap_lanes`` and ``+reverse_lane`` apply only
to the beats that this receiver takes.

At the end of a PRBS-7 run the receiver names every faulty lane from the
run's first 64 beats in the same way as ``lzdmodel.prbs`` of the reference
model. Lane 0's position is the one that most lanes with an exact phase
agree on. Each lane is then good, has the phase of another lane (a swapped
lane), matches the sequence once the four bits of each beat are reversed,
or has bit errors. ``python3 -m lzdmodel.prbs F`` classifies a capture
written with ``+pattern_dump=F`` again and fails if any lane's result
differs from the testbench's.

Checks
~~~~~~

The checker keeps, per stream, the blocks whose first frame was sent and
that have not ended. Each check below fails the test.

* Trailers come in block order, and the trailer's tag is that of the oldest
  open block.
* A GOOD trailer needs a GOOD reference result, the declared length, and
  exactly the reference's bytes in exactly ``ceil(length / 8)`` data beats.
* Any other trailer carries the reference's status code. LINK and ABORT are
  accepted only for a block that was open across a drop, a domain reset or
  its stream's soft reset, and PARITY only while parity inject was set. A
  block whose first frame is sent between the start of a write to CONTROL
  that sets its stream's soft reset and the end of the write that clears it
  counts as open across the soft reset.
* In the tests that set a stream soft reset, a probe of each engine's
  sequencer lists the blocks that are open after a ``dec_clk`` edge at which
  the sequencer sampled the soft reset. Exactly these blocks must end ABORT,
  in the same order.
* An end-of-epoch record ends every open block of its stream from that
  epoch or earlier. It may only end blocks that were open across a drop. A
  trailer of an ended epoch is an error.
* A data unit that continues no block is an error, unless the stream's
  oldest open block was open across a drop. An output FIFO flush can remove
  the head of such a block while its tail still arrives ahead of a LINK
  trailer.
* At idle, every block has ended and every stream's words read equal its
  words sent.
* At the end of every test, a block with neither a trailer nor an
  end-of-epoch record is an error, because the controller would wait for it
  for ever.
* After the egress receiver has aligned on eight alternating idle beats, every
  idle beat carries 0xD or 0x4 on all sixteen data lanes. Eight alternating
  beats of 0xB and 0x2 at any bit phase before alignment are reported as a
  reversed serializer bit order.
* Every idle beat continues the alternation of 0xD and 0x4 from the idle beat
  before it, whatever units or test-pattern beats come between them. The
  test-mode receiver takes the pattern beats first, so a pattern beat whose
  frame code reads 0x3 is no idle beat. A reset beat (frame code 0x0)
  carries no data, the first idle beat after a run of reset beats carries
  0xD, and a reset beat after an idle beat is an error unless the ``tx_clk``
  reset has been asserted since.
* The testbench records the ``tx_clk`` reset from a probe of the design.
  Every beat that the receiver completes while the reset has been asserted
  for 24 ns or more must have the frame lane and all data lanes at 0. The
  24 ns (3 ``tx_clk`` cycles) cover the output register, the serializer's
  word register and the beat's four bit times. Each reset reports its first
  bad beat only. A board reset also resets the serializers and can cut the
  beat on the lanes short, so a reset beat completed within 24 ns of the
  rise may carry data.
* The receiver keeps the beats from the start of the forwarded clock to its
  alignment and checks them by the two rules above once it knows the beat
  phase, so the first idle beat after a board reset or an egress PLL relock
  is checked too. The first two of these beats are left out, because they
  can hold bits from before the clock stopped.
* Within an epoch, the count that a credit unit with the link up carries
  for a stream never moves back, so a count from after a reset of the
  stream FIFO fails the test. It never passes the words sent either, except
  while a disturbance is open, because a corrupted frame can put words on
  another stream before its check drops the link.
* Stream units follow the rotation of the specification. A data unit of
  fewer than 64 beats that ends a GOOD block can only have started with the
  block's trailer in the FIFO, so the stream has a unit waiting from the end
  of that unit on. No later stream may be served before it once it has
  waited 64 ns (8 beats). The testbench cannot see data that waits for a
  grant or for 64 words, or an end-of-epoch marker, so the order is checked
  only against waiting trailers, and not while a disturbance is open.
* An egress header reports the link up in a new epoch only while the
  receiver is locked, and an end-of-epoch header never reports the link up
  in the epoch that it ends. A second end-of-epoch record for one epoch is
  accepted only after a resync unit, because an egress reset during a drop
  repeats the abort.
* Register reads return what the specification gives, and a read without
  READY returns zero.

Every test has a time limit, and a wait that does not finish is an error.

Flash model
~~~~~~~~~~~

``sim/models/spi_flash.sv`` stands for the 16 MiB SPI NOR flash on the
configuration pins. Its clock is the ``mclk`` net of the USRMCLK model. It
runs the commands that image control sends (0x03, 0x02, 0x20, 0x52, 0xD8,
0x06, 0x05, 0x9F) and also 0x04. Any other opcode is an error. The array
starts erased and is stored sparsely. A page program wraps inside its page,
a program or erase without write enable is ignored, and every command but a
status read is ignored while the flash is busy. A program whose chip select
rises inside a byte is not run, and one cut between data bytes programs the
bytes received. The testbench reads and writes the array directly and sees
a log of every command that the flash ran or ignored.

Busy times are the typical figures of a 128 Mbit part divided by 1,000
(``TIME_DIVIDER``), so that a test fits in a few milliseconds:

.. table:: Flash busy times

   ====================  =========  ==========
   Operation             Typical    Simulated
   ====================  =========  ==========
   page program          0.7 ms     0.7 us
   4 KB sector erase     45 ms      45 us
   32 KB block erase     120 ms     120 us
   64 KB block erase     150 ms     150 us
   ====================  =========  ==========

The model checks mode 0 timing on every transfer, and each violation is a
testbench error. The minimums are assumed figures for such a part: clock
low at selection, 5 ns from chip select low to the first rising clock and
from the last rising clock to chip select high, 2 ns data setup and 5 ns
hold, 8 ns clock high and low, a 20 ns clock period, and chip select high
for 10 ns after a read or 50 ns after a write command. Write protect and
hold must be high at every selection. The model drives MISO 7 ns after the
falling clock.

Primitive models
~~~~~~~~~~~~~~~~

The models in ``sim/primitives`` are written from the documented behaviour
of the cells, for simulation only.

.. table:: Primitive models

   ================  ========================================================
   Cell              Model
   ================  ========================================================
   EHXPLLL           measures CLKI and runs every enabled output from
                     ``CLKI_DIV``, ``CLKFB_DIV``, the output divider of the
                     fed-back output and each output's divider and phase
                     (``CPHASE + FPHASE / 8 - (DIV - 1)`` VCO periods).
                     LOCK rises after 5 us and falls when the reference
                     stops, on RST, or while the testbench sets
                     ``force_unlock``, after which it takes 5 us again.
                     With ``stop_on_unlock`` the outputs also stop
   CLKDIVF           divides by 2, 100 ps behind its edge clock
   ECLKSYNCB         stops the edge clock low while STOP is high
   ECLKBRIDGECS      selects CLK0 or CLK1
   DELAYF            transport delay of 25 ps per tap, 128 taps. A MOVE
                     pulse moves one tap on its falling edge, DIRECTION 0
                     increases, LOADN low reloads ``DEL_VALUE``, and CFLAG
                     is high at the end of the range in the direction moved
   IDDRX2F           samples D on both ECLK edges and hands four bits to
                     SCLK, Q0 the earliest. A bit within 60 ps of a data edge
                     is random. Setting ``reverse_order`` makes Q3 the earliest
   ODDRX2F           takes D0 to D3 on SCLK and sends D0 first, or D3 first
                     with ``reverse_order`` set
   USRMCLK           exposes the flash clock as the net ``mclk``
   Others            DCCA, DCSC, DELAYG, IDDRX1F, ODDRX1F, IB, OB, OBZ, BB,
                     ILVDS, OLVDS, GSR, SGSR, PUR
   ================  ========================================================

Named tests
-----------

Every test starts from a board reset and waits for the link to train, which
takes about 105 us of simulated time. The design review's rows are those of
the design review document.

.. table:: Short set

   ===========================  ===================================================  =====================
   Test                         Checks                                               Covers
   ===========================  ===================================================  =====================
   ``primitives``               PLL frequencies and 90-degree phase, lock and        testbench
                                forced unlock, DELAYF taps and CFLAG, serial order
                                through ODDRX2F and IDDRX2F, random samples at the
                                data edge
   ``checker_selftest``         each checker rule fails once on a bad input          testbench
   ``xcheck``                   no unknown value on an output pin, a DELAYF control  requirement: no
                                or the flash clock from 10 us after PLL lock to      unknown control
                                80 us, through training and an SPI read (Icarus)     output after reset
   ``xcheck_inject``            an unknown forced onto one DELAYF control is caught  testbench
   ``xcheck_engine``            one engine: a dictionary block before any load       requirement: no
                                ends HEADER, the same block after a load ends GOOD   unknown control
                                with the model's bytes, no unknown control output    output after reset
                                or output word after reset (Icarus)
   ``xcheck_engine_inject``     an unknown dictionary byte is caught                 testbench
   ``smoke``                    one block per stream, RELEASE, LINK_STATUS and       basic operation
                                stream counters over SPI
   ``register_identity``        IMAGE_ID, RELEASE, SCRATCH, LED and the lane         review row 10
                                registers against the receiver's taps
   ``four_streams``             committed vectors of every GOOD kind up to 4 KB on   requirement: four
                                four streams at once                                 streams
   ``short_frames``             random frame sizes of 8 to 256 bytes with gaps       framing
   ``credit_stall``             one egress buffer drained in 2 to 6 us, so the       flow control on both
                                output backs up into the engines and the ingress     links
                                credits run out
   ``frame_lane_late_*``        ``four_streams``, ``short_frames`` and               egress frame lane,
                                ``credit_stall`` with the egress frame lane read as  two-bit eye
                                a lane up to one bit late gives it: bits 0 and 2
                                random, bits 1 and 3 their own bit or the one
                                before
   ``frame_lane_reversed``      every egress serializer reversed; the receiver       bit order
                                reports the reversal from the idle beats and takes
                                no unit
   ``egress_reset_lanes``       CONTROL bit 2 held for 10 us with four streams       egress lanes in
                                running. Every beat in the reset is a reset beat,    reset, idle order
                                the run is as long as the reset plus at most 4
                                beats, and the first idle beat after it carries
                                0xD. Then a resync unit, an end-of-epoch record on
                                every stream, the link up in a new epoch and every
                                block GOOD
   ``malformed``                every malformed and precedence case, then a good     requirement:
                                block on every stream                                malformed blocks
   ``review1_short_frames``     89 blocks, most with a short last frame, credits     review row 1
                                back to zero at idle, no frame error
   ``review2_partial_tail``     a block of 20 bytes (4 mod 8) with nothing after     review row 2
                                it ends on its own
   ``review3_check_error``      frame check error with stream 0 idle and stream 1    review row 3
                                busy, one drop counted, every stream resumes
   ``review4_clock_loss``       forwarded clock stopped 3 us mid-block on every      review row 4,
                                stream with a block queued behind, one end-of-epoch  requirement: link
                                per stream, good blocks after the retrain            loss
   ``review6_credit_line``      egress reset with the line high, a 3 ns glitch, a    review row 6
                                reset with every buffer granted
   ``egress_reset_midframe``    egress reset while data units are on the wire        review row R2-1
   ``decode_reset_midtraffic``  decode-domain reset in the middle of traffic         review row R2-2
   ``stale_epoch_frame``        a frame of the previous epoch after a retrain is     review row R2-3
                                discarded and counted in STALE_FRAMES
   ``resync_grants_in_flight``  egress reset while grants stream, and a grant in     review row R2-5,
                                the first tx_clk cycle after the reset               first cycle after
                                                                                     reset
   ``clock_stop_before_check``  clock stops after the last payload beat, and the     review row R2-6
                                unchecked block never ends GOOD
   ``lane_beat_skew``           lane 3 at 1.8 ns from the other lanes centres on     ingress deskew
                                the neighbouring eye. The transmitter slips one bit
                                and retrains (at most three times) until that lane
                                is a beat off, then blocks on three streams end
                                GOOD with no frame error
   ``lane_skew_out_of_range``   lane 5 sent four beats late. No lock, training       ingress deskew
                                fault 2 with only lane 5 named, no frame sent and
                                no block GOOD
   ``reversed_lane``            the IDDRX2F of lane 2 hands its bits over in         bit order of the
                                reverse order. No lock, training fault 3 with only   DDR cells
                                lane 2 named, no block GOOD
   ``reset_rx``                 rx_clk domain reset alone in traffic, and a frame    domain reset,
                                on the lanes in the first rx_clk cycle after it      first cycle
   ``reset_core_pll``           core PLL lock loss (dec_clk and mgmt_clk resets)     domain reset,
                                in traffic, and an SPI read in the first mgmt_clk    first cycle
                                cycle after
   ``reset_egress_pll``         egress PLL lock loss in traffic, and a grant in the  domain reset,
                                first tx_clk cycle after                             first cycle
   ``mgmt_reset_spi``           a read and a write during the management reset, a    review row 5
                                read in the first cycle after, SCRATCH back to 0
   ``mgmt_reset_sweep``         a 60 ns board reset in each ``mgmt_clk`` cycle of a  review row 5,
                                read and of a write, one run per cycle, then a core  requirement: no
                                PLL unlock in each cycle, with the link down and     transfer in reset
                                the egress PLL unlocked. Every read returns the
                                RELEASE value read before the sweep or is flagged,
                                every write is applied or reported by
                                WRITE_DROPPED or RESET_SEEN, and every reset is
                                reported
   ``egress_status_counts``     EGRESS_STATUS read 3 us after the egress goes        EGRESS_STATUS
                                quiet: the data units and grants equal the
                                controller's counts since its last resync unit,
                                after the first resync, after traffic, after an
                                egress reset with the egress quiet and after one
                                in mid-traffic
   ``soft_reset``               a stream soft reset ends the open block with ABORT,  stream soft reset
                                the other streams carry on
   ``parity_inject``            a block that reads the history ends PARITY with      PARITY
                                parity inject set, and GOOD once it is cleared
   ``image_update``             over the register port: the flash identification,    image control,
                                a page read, a 4 KB erase and two page programs      requirement: golden
                                read back, 32 and 64 KB erases, every erase size     image kept
                                and a program refused on the golden image, its
                                copy and the jump sector with the array and
                                command log unchanged, a command while busy
                                rejected, and management resets inside a program
                                byte, between bytes, 6 ns after a rising flash
                                clock and during an erase
   ``credit_sob_corrupt``       SOB cleared in a first frame after its check, then   credit model 1
                                set in a frame that continues a block
   ``credit_stale_corrupt``     a frame of the previous epoch whose epoch byte is    credit model 2
                                corrupted to the current one
   ``credit_eoe_next_epoch``    an end-of-epoch record that arrives after the next   credit model 3
                                epoch's block was sent leaves that block alone
   ``credit_eoe_header_view``   clock stopped right after a credit unit, and no      credit model 4
                                frame of the ended epoch after its record
   ``credit_epoch_order``       three frame check errors at different phases, no     credit model 5
                                header says link up in a new epoch before lock
   ``credit_eoe_egress_reset``  egress reset once every engine has acknowledged a    credit model 6
                                drop, a fresh end-of-epoch record on every stream
   ``credit_flush_never_good``  egress reset swept over the end of a block of 64     credit model 7
                                bytes, never a GOOD trailer after the reset
   ``copy_hazards``             every copy hazard case on every engine, free         copy model
                                running and with the output backed up                mutations 1 to 3
   ===========================  ===================================================  =====================

The engine testbench ``sim/unit/engine_back/run_engine.sh`` runs the same
``copy_hazards`` cases on one engine, free running and with output stalls,
and compares every output word and trailer with the file's expected output.

The decode domain has no port at the pins, so its first-cycle access is the
first frame that the controller sends when the link comes back, which every
reset test checks.

.. table:: Short set, resets and drops

   ============================  ========================================================  ===============
   Test                          Checks                                                    Covers
   ============================  ========================================================  ===============
   ``decode_reset_credit_unit``  decode reset forced 12 tx_clk cycles before to 3 cycles   review row R2-2
                                 after an idle credit header, one run per offset, and
                                 every credit unit checked against the count rule
   ``drop_without_grants``       retrain with every output FIFO full and the credit line   drop sequence
                                 silent for 200 us, the drop ends within the
                                 specification's 10 us, and the link is up before grants
                                 return
   ``engine_reset_marker``       decode reset from 4 dec_clk cycles before to 6 after a    drop sequence
                                 trailer write, then with a mixed sample of the marker
                                 counts. Every outcome, equal marker counts at idle, and
                                 the next short block GOOD
   ``soft_reset_idle_block``     stream 1 idle, CONTROL bit 5 set, one block of 283 to     stream soft
                                 1,369 bytes sent as soon as the write ends, the bit       reset
                                 cleared 1 us after its last frame. The block's SOB is
                                 read under the bit and the block ends ABORT,
                                 STREAM_STATUS shows it discarding, every word is read
                                 and credited, and its retry and the next block end GOOD
   ``soft_reset_queued_block``   a two-frame block whose last frame leaves from 1.5 us     stream soft
                                 before to 1.2 us after the end of the write that sets     reset
                                 the bit, eight runs. Every block gets one trailer, ABORT
                                 exactly when the probe saw it open under the bit, and at
                                 least one SOB is read under the bit
   ``soft_reset_back_to_back``   a block of 13,116 output bytes with a short block right   stream soft
                                 behind it, the bit aimed at a third of the first block    reset
                                 and over the time from the second SOB read to the end of
                                 the first block. Both blocks end by the probe's rule,
                                 and in at least one run the second SOB has been read
                                 with the first block still open when the bit arrives
   ============================  ========================================================  ===============

.. table:: Short set, eye report

   =======================  =======================================================  ===============
   Test                     Checks                                                   Covers
   =======================  =======================================================  ===============
   ``eye_report_basic``     lanes about 175 ps apart, the report read after lock     eye report
                            by the procedure of the interface document. Every
                            lane's map matches the channel with each edge within
                            one tap, the lane word gives the map's longest run, and
                            ``LANE_n`` holds its centre. A retrain advances the
                            sweep count and the new map matches as well
   ``eye_report_no_lock``   lane 2 captured in reverse bit order, so the link never  review row L4
                            locks. Freeze set while the refresh of a new sweep is
                            under way lets it finish and then holds it, with a run
                            on every lane and a map that matches the channel. A
                            later sweep is read the same way, and training fault 3
                            is shown
   ``eye_report_frozen``    a frozen report keeps every word and its sweep count     review row L4,
                            across a retrain with every lane moved by 300 ps, while  management
                            the receiver's held report takes the new sweep.          reset, first
                            Clearing freeze brings in the new map. A core PLL        cycle
                            unlock with freeze set clears freeze, an EYE_STATUS
                            read in the first ``mgmt_clk`` cycle after it is
                            answered, and the report reads 0 until a sweep that
                            ended after the reset is copied in full
   ``eye_report_no_clock``  forwarded clock stopped. EYE_STATUS bit 2 reads 0, the   review row L3
                            report reads as before, CONTROL and SCRATCH are written
                            and read back, and every transfer is answered with
                            READY. A new sweep is copied once the clock returns.
                            With the ingress held in reset by CONTROL bit 0, bit 2
                            reads 0 again and the report keeps every word
   =======================  =======================================================  ===============

The eye tests predict each lane's map from the channel model. A tap is bad
when the lane's delayed data edge falls within 60 ps of an edge of the
forwarded clock, where the IDDRX2F model draws the sample at random, so
about 5 taps in every 80 are bad. The forwarded clock's offset and wander
move a data edge against its sampling edge by less than 1 ps over the whole
delay line, so the prediction ignores them and the tests keep the drifting
clock. A reported tap may differ from the prediction only where the edge
lies within 2 ps of the random window's boundary, because event times are
rounded to 1 ps. Such a tap always borders an edge of the map, so every
edge is within one tap, and a map shifted by one tap fails.

.. table:: Short set, egress test patterns

   ===========================  ========================================================  ===============
   Test                         Checks                                                    Covers
   ===========================  ========================================================  ===============
   ``egress_clock_pattern``     clock pattern, PRBS-7 and the clock pattern again, 10 us  egress test
                                each, with no error on any of the 17 lanes and no normal  modes
                                beat between two patterns. Every stream's end-of-epoch
                                marker before the first pattern beat, EGRESS_MODE with
                                bit 8 set, a resync unit first after the test, and
                                blocks GOOD in a new epoch
   ``egress_prbs``              the same from PRBS-7. It fails with ``+swap_lanes=3,4``   egress test
                                and with ``+reverse_lane=5``                              modes
   ``egress_test_in_flight``    clock pattern selected with every stream mid-block.       review row L1
                                Every open block ends LINK and every stream's marker
                                arrives before the first pattern beat. After the test
                                every resent block ends GOOD in the new epoch
   ``egress_test_no_clock``     forwarded clock stopped and the link down, then PRBS-7    review row L1
                                and the clock pattern start with no further marker, and
                                EGRESS_MODE reads bit 8 set
   ``egress_test_grants_held``  four grants held across a PRBS-7 test. The controller     review row L2
                                grants its four buffers again after the resync, twelve
                                data units pass through them with drains of 20 to 25 us,
                                and EGRESS_STATUS counts only the grants since the
                                resync
   ``egress_test_resets``       during PRBS-7, each alone: a ``tx_clk`` reset (resync     domain reset,
                                unit, markers, then PRBS-7 from beat 0), a ``dec_clk``    first cycle
                                and an ``rx_clk`` reset (the pattern goes on), then a
                                change to the clock pattern and a management reset (the
                                test ends, a resync unit, then the markers of the
                                ``dec_clk`` reset). An EGRESS_MODE read in the first
                                cycle after each reset, a grant after the ``tx_clk``
                                reset and a frame after the ``rx_clk`` reset
   ``egress_mode_alternation``  the clock pattern, then PRBS-7, each selected with four   idle order
                                streams running and left after 3 us. The idle beat ahead  across a test
                                of the pattern continues the alternation of the one       mode
                                before it, the first idle beat after the pattern
                                continues it too, and the blocks cut by the drop end
                                GOOD in a new epoch
   ===========================  ========================================================  ===============

.. table:: Short set, egress unit check, parity and recovery

   ===============================  ======================================================  ===============
   Test                             Checks                                                  Covers
   ===============================  ======================================================  ===============
   ``egress_bit_error``             four streams running, one data-lane bit flipped in      review row E2,
                                    each of a data unit, bit 39 of a data unit that         recovery
                                    carries its trailer, a trailer alone, a credit count,
                                    an end-of-epoch marker's ended epoch and a resync's
                                    check beat. Each failure is seen, no trailer is taken
                                    GOOD between it and the resync, no buffer overflows,
                                    and every block ends GOOD exactly once
   ``egress_bit_error_frame``       the same six unit kinds with frame-lane flips (P read   recovery
                                    as H, a riding trailer or check beat read as T, a
                                    header read as P or as 0x0)
   ``egress_lost_resync``           a data-lane flip, then the resync after the             review row E1
                                    controller's reset fails (a check bit, then its
                                    header's frame bit). Each lost resync costs one more
                                    reset through the 10 us time-out, and traffic returns.
                                    A poison request written while the recovery holds the
                                    egress in reset is dropped
   ``egress_poison_inject``         EGRESS_INJECT bit 0 mid-traffic: one poisoned unit,     poison control
                                    the recovery, EGRESS_ERRORS bits 31:16 at 1, then 0
                                    after a write, EGRESS_INJECT reading 0
   ``output_fifo_parity``           EGRESS_INJECT bit 1 flips a data word (FIFO 2), a       review row E4,
                                    trailer (FIFO 1) and an end-of-epoch marker (FIFO 3)    parity
                                    with four streams running. No unit passes from the
                                    first poisoned one to the resync, no block with the
                                    flipped word is taken GOOD, and after the recovery
                                    EGRESS_ERRORS shows the sticky bit, the FIFO and
                                    counts equal to the poisoned units seen; a write
                                    clears it. Pins and registers only, so it also runs
                                    on the netlist
   ``egress_test_entry_markers``    clock pattern selected with four streams mid-block:     review row E3
                                    every end-of-epoch marker passes its check before the
                                    first pattern beat, with an idle beat between. Then
                                    FIFO 2's owed marker is flipped to data before a
                                    PRBS-7 entry, and the link returns through the
                                    recovery or the test-mode time-out (the run prints
                                    which)
   ``egress_reset_in_recovery``     ``rx_clk``, ``dec_clk`` and ``mgmt_clk`` resets while   domain reset,
                                    a recovery holds the egress in reset, a ``tx_clk``      first cycle
                                    reset right after its release, and an EGRESS_MODE read
                                    in the first cycle after each reset ends; every block
                                    GOOD exactly once
   ===============================  ======================================================  ===============

The three counterexamples of the credit model map onto these tests. A
trailer taken after a failure is caught by the watcher of
``egress_bit_error``, a single poisoned unit after a parity error by the
check of ``output_fifo_parity`` that no unit passes until the resync, and
a missing second reset by ``egress_lost_resync``. Trailers go alone only
when they reach the egress after their block's last data unit, which the
engine's timing never gives, so the bit-error tests hold stream 0's
trailers at the output FIFO for 2 us to make such units.

The unit benches ``sim/unit/check`` and ``sim/unit/parity`` test the check
generator and the parity logic alone. The first feeds ``lzd_tx`` random
blocks, trailers, markers, grants and drops and checks every captured beat
with ``model/check_units.py``. The second checks bit 71 of every word that
``lzd_retire`` writes, including CRC and LINK rewrites, and that a bad word
read by the egress poisons every later check beat until reset while the
error counters survive the ``tx_clk`` reset.

.. table:: Short set, preset dictionary

   ===========================  =======================================================  ================
   Test                         Checks                                                   Covers
   ===========================  =======================================================  ================
   ``dict_basic``,              a 4 KB dictionary on streams 0 and 1, and on streams 2   preset
   ``dict_basic_upper``         and 3, each loaded while the previous stream decodes,    dictionary
                                RELEASE of a 2.x image with four engines, every
                                block as its vector says, DICT_STATUS at the end.
                                The two tests together cover every stream and run
                                side by side, because four loads take 5.2 ms of
                                SPI time
   ``dict_lengths``             *D* of 1, 8, 4,092 and 4,096 on streams 0 to 3, and a    review row D2
                                first match at every offset from 1 to 63 for each
   ``dict_after_long_block``    a block of 61,448 bytes clears the history flag and the  review row D1
                                next dictionary block copies, alone and back to back.
                                One of 61,440 bytes keeps it, so the next block only
                                loads the bypass
   ``dict_header_errors``       no valid dictionary, a wrong identifier and byte 3       HEADER
                                without the flag end HEADER with no shadow read
   ``dict_reload_in_flight``    a reload while one block of the old dictionary decodes   reload
                                and six wait. The second old block is held open by
                                holding back its frames after the first, and the open
                                is written once the engine has started it. The test
                                fails unless a probe sees a dictionary block open and
                                a later one not yet started when the open reaches the
                                engine. Every block started before then ends GOOD,
                                every later one HEADER, then the new blocks end GOOD
   ``dict_decode_reset``        an open during a decode reset stays pending, and a       review row D3,
                                commit and data writes are refused until it is served.   first cycle
                                The reset released in the first and second
                                ``mgmt_clk`` cycle after an open and after a commit.
                                A decode reset after 64 words of a copy, then a whole
                                copy again
   ``dict_mgmt_reset``          a management reset alone in mid-load leaves no valid     management
                                dictionary, so dictionary blocks end HEADER. A core      reset, first
                                PLL unlock keeps a committed one. A read in the first    cycle
                                ``mgmt_clk`` cycle after each reset
   ``dict_soft_reset``          a stream soft reset during a copy ends the block ABORT,  stream soft
                                keeps the dictionary, and the retried block copies       reset
                                again. The write to CONTROL starts at the first shadow
                                word, and the test fails unless a probe sees the copy
                                running when the soft reset reaches the engine
   ``dict_parity``              one word written with parity inject near the end. The    review row D4,
                                commit's read-back finds it, so DICT_STATUS bit 1 is     shadow parity
                                set before any block, and every tail block ends PARITY
                                by the copy and by the bypass load. Then a clean
                                commit with one parity bit of the shadow inverted by
                                the testbench afterwards: bit 1 stays clear until the
                                next block's copy finds the byte and the block ends
                                PARITY. Probes count the read-back and copy failures
                                and tell the two checks apart
   ``dict_load_crc``            refused opens and commit, the commit CRC against the     review row D5
                                testbench's CRC-32, a word past *D* refused, and a
                                short load whose count and CRC match the testbench's
                                image of the shadow
   ===========================  =======================================================  ================

.. table:: Rate set, preset dictionary

   ===========================  =======================================================  ================
   Test                         Checks                                                   Covers
   ===========================  =======================================================  ================
   ``rate_dictionary``          four streams of dictionary blocks of 1 KB to 64 KB at    750 MB/s with
                                2:1 with 4 KB dictionaries, at least 750 MB/s            dictionaries
   ``rate_dictionary_copy``     every dictionary block follows a block longer than       750 MB/s with
                                61,440 bytes and copies, at least 750 MB/s               copies
   ``rate_dictionary_small``    96-byte dictionary blocks, each after the first only     review row D1
                                loads the bypass, at least 750 MB/s
   ===========================  =======================================================  ================

The dictionaries of a rate test are loaded before its first frame, which
starts the timed window.

Each dictionary test counts the shadow words that the copy unit takes
(``shadow_probe`` in ``sim/tb/tb_probes.svh``). A copy is one run of
``512 - min(floor((4096 - D) / 8), 504)`` words and a bypass load a run of 8.
The tests without a reset predict every run from the history flag rules of
the specification and fail on any difference (``dict_reload_in_flight``
those of the new dictionary's blocks). The reset tests expect a copy
cut short, a whole copy, then bypass loads only, and ``dict_parity`` does
not count runs. A 4 KB load takes 1.3 ms of simulated time, so each test
loads only the dictionaries that it needs.

.. table:: Long and rate sets

   =======================  =========================================================  ==================
   Test                     Checks                                                     Covers
   =======================  =========================================================  ==================
   ``all_vectors``          every committed vector, the 64 KB blocks included, on      requirement: four
                            four streams                                               streams
   ``rate_2to1``            four streams of 64 KB blocks at 2:1                        750 MB/s
   ``rate_short_tokens``    four streams of 64 KB blocks of short tokens               750 MB/s
   ``rate_incompressible``  four streams of incompressible 64 KB blocks                keeping up with
                                                                                       the ingress
   ``rate_fifo_stress``     the stream FIFO depth case of the specification            review row R2-4
   ``rate_small_blocks``    2,000 blocks of 96 bytes at 2:1                            review row 9
   ``rate_one_stream``      the 2:1 blocks of one stream, the other three idle,        300 MB/s floor
                            at least 300 MB/s
   ``rate_two_streams``     the 2:1 blocks of two streams, the other two idle, at      600 MB/s floor
                            least 600 MB/s
   ``rate_overlap``         four streams of 64 KB blocks at 2:1 whose matches all      750 MB/s, copy
                            reach back 1 to 8 bytes, at least 750 MB/s                 replication
   =======================  =========================================================  ==================

A rate test prints the decompressed MB/s of each stream, from its first data
unit to its last trailer, the bytes per ``dec_clk`` cycle of each engine,
and the aggregate from the moment the blocks are queued to the last trailer.
The egress buffers are plentiful and drain within 100 ns in these tests, so
the controller never limits the rate. ``make rate`` writes ``RATE_BLOCKS``
blocks per kind (32 by default, as a release runs it) and deals them round
robin to the four streams, so each stream gets 8 blocks.
``rate_one_stream`` and ``rate_two_streams`` load each of their streams with
the same number of blocks as the four-stream tests do.

The last three tests fail when the aggregate is below the floor in the
specification's table of rate floors by streams loaded, when the good bytes
differ from the bytes queued, or when an idle stream carries data. The first
five check every byte, and all but ``rate_incompressible`` fail below the
required 750 MB/s. Incompressible data is limited by the ingress payload, so
``rate_incompressible`` fails below the floor that the specification derives
from its frames (475.1 MB/s), and also whenever the controller model holds a
ready frame back for want of credits, which only an engine that falls behind
can cause.
The stress case reaches 750 MB/s only with 8 blocks a stream, because its
first block starts from empty FIFOs (see the specification's stream FIFO
depth section), so a run with fewer blocks fails it.

Every rate test also prints counters over the time from its first frame
until every block has ended:

.. table:: Rate counters

   ======================  ===========  ===================================================
   Counter                 Clock        Counts
   ======================  ===========  ===================================================
   ingress idle            ``rx_clk``   cycles with no frame on the link
   held for credit         ``rx_clk``   idle cycles in which a stream holds a frame back
                                        for lack of credit
   FIFO full               ``rx_clk``   cycles with the stream FIFO's full flag set
   credit wait             ``rx_clk``   cycles in which the stream's next frame lacks
                                        credit, and of them the cycles in which the FIFO's
                                        write side already has room for it
   FIFO empty              ``dec_clk``  cycles with no word for the engine
   engine read, held       ``dec_clk``  cycles in which the engine takes a word, or leaves
                                        a waiting word
   output full             ``dec_clk``  cycles with the output FIFO full
   egress beats            ``tx_clk``   data beats, other unit beats and idle beats
   ======================  ===========  ===================================================

They end with the aggregate from the end of each stream's second block to
the end of its last, which is the steady-state figure of the specification's
stream FIFO case. A run of fewer than three blocks a stream prints no such
figure.

Four-state run
--------------

Icarus Verilog does not read every construct of the RTL, so the four-state
run uses the design as Yosys elaborates it (``read_slang``, ``proc``, no
optimization) with the primitive cells left as instances of the behavioural
models. ``sim/tb/tb_xcheck.sv`` releases the board reset, sends training
beats and a few grants, reads one register over SPI, and checks every
output pin, the DELAYF controls and the flash clock into USRMCLK on every
rx_clk, tx_clk and oscillator edge. Checking starts 10 us after both PLLs
lock, when every domain reset has ended. The probes name only cells and
nets of ``hornbeam_top``, because the net names inside the flattened core
are not stable. Between the register reads it reads EGRESS_ERRORS after
reset (it must read 0), asks EGRESS_INJECT to flip bit 5 of the next word
into output FIFO 1, which the test mode's drop then writes as an
end-of-epoch marker, enters and leaves the test modes, poisons one more
unit, and reads EGRESS_ERRORS again. The record must show the parity error
in FIFO 1 and both counts above zero, with no unknown bit. A copy of the
testbench that expects FIFO 2 fails.

``sim/tb/tb_xcheck_engine.sv`` does the same for one engine with its
dictionary, elaborated alone from ``lzd_engine``. It resets the engine with
its clocks running, sends the ``good`` block of
``tests/cases/dict_header_errors.vec`` before any load (HEADER), then opens,
loads and commits ``hdr_dict`` through the engine's handshake ports, checks
the returned CRC, and sends the block again (GOOD, every output word against
the model). It checks the engine's control outputs and status in every
``dec_clk`` cycle from the first cycle after reset, and every word written
to the output. The registers that hold the engine's own view of the
dictionary have no reset, so this run shows that their configuration values
leave no unknown behind. ``sim/tb/xcheck_engine_inputs.py`` writes its
inputs from the vector file.

Coverage
--------

``coverage`` builds a second model with Verilator line coverage, runs the
short set on it and merges the results with ``verilator_coverage``. Only
the files under ``rtl`` count. A line that ran but holds a branch that never
ran counts as run, and the report gives how many such lines there are. A constant
function, which runs only at elaboration, would count as not run, so each
of them (the CRC masks of the framer and the deframer, the CRC matrices of
the block CRC, the copy unit's modulo table and the PRBS-7 lane starts) is
marked ``coverage_off`` in the RTL; the tests check their results through
the logic that uses them. A file of wiring alone has no coverage points.

Limits of the testbench
-----------------------

* The models assume that every cell that gears data gets its divided clock
  from a CLKDIVF. A cell clocked from a PLL output of the same frequency
  would race its edge clock in simulation.
* The flash time-out of image control (about 3.3 s of polling) is not
  reached in simulation.
* A reset that lands less than 5 ns after a rising flash clock breaks the
  flash's chip select hold time whatever the design does, so the tests
  place their resets outside that window.
* Line coverage is not part of the short set, because the coverage model
  takes a second build.

Equivalence of the training controller
--------------------------------------

The ingress training controller keeps its state one-hot and registers its
count compares a cycle ahead, which shortened its paths without changing
its behaviour. A sequential equivalence check shows that every port of
``lzd_rx_train``, with its nine lanes, is equal cycle by cycle to that of
commit 6d3c592, for any lane input and any reset::

    sh flow/train_equiv.sh 6d3c592

The script builds a miter of both versions with Yosys and proves it with
ABC's ``dprove`` (register correspondence, induction and a bounded search).
It exits non-zero unless ABC reports the networks equivalent, so an
undecided run also fails. It needs the checkout's history and is not part
of ``make test``. A copy whose LOAD state ends a cycle early fails in
frame 5 (``runs/ooc.md``).

Gate-level smoke test
---------------------

The smoke tests also run on the synthesized netlist, with the same
testbench. ``sim/gate/run.sh`` synthesizes the design with the ``synth``
target into ``build/gate/synth``, writes the netlist with
``write_verilog -noattr``, builds the top-level testbench on it with
Verilator and runs ``smoke``, ``four_streams``, ``dict_header_errors``,
``egress_prbs`` and ``output_fifo_parity`` through
``sim/tb/run_tests.py``. ``output_fifo_parity`` uses only the pins and the
registers, so the poisoning and the error record are seen on the netlist
too. It exits non-zero unless every named test passed.
You run it from the top of the checkout::

    make gate

To see the run fail, you plant one row of ``verif/planted_bugs.tsv`` into a
copy of the working tree, which is then synthesized and tested in place of
the checkout::

    make gate GATE_FAULT=P005

The copy and its results go to ``build/gate/fault``. Choose a row whose
fault synthesis keeps, because the run only fails if the netlist differs.
With P005, which inverts the beat on which the ingress dispatch starts a FIFO
word, both tests fail because no block ends (``runs/gate.md``).

.. table:: Variables of ``sim/gate/run.sh``

   ===============  ============================================================
   Variable         Meaning
   ===============  ============================================================
   ``SYNTH_JSON``   a synthesized JSON to read instead of synthesizing again
   ``GATE_FAULT``   a row of the planted-bug table to plant before synthesis
   ``TESTS``        tests to run (``smoke four_streams``)
   ``JOBS``         build and run jobs (4)
   ``SEED``         seed of the tests (1)
   ``CELLS``        Yosys's ECP5 models (``/usr/local/share/yosys/ecp5``)
   ===============  ============================================================

The netlist module is renamed ``hornbeam_top_netlist``, and
``sim/gate/hornbeam_top.sv`` instantiates it under the RTL name. The wrapper
also gives the testbench's probes the flattened nets of the core (for
example ``core.dec_reset``), gives the flash model the clock of the
``flash_clock`` USRMCLK model and passes the PLL loss-of-lock controls on to
the PLL models. The image ID is fixed at synthesis. The run reads
``sim/models`` as the RTL build does.

Many nets inside the core lose their names in synthesis. The gate-level build
defines ``NO_INCLUDES``, and the testbench code that probes or forces such a
net is left out of it. A test that needs that code reports an error on the
netlist instead of running, so it can never pass there by mistake. None of it
is used by ``smoke`` or ``four_streams``, whose credit checks read only the
egress beats.

.. table:: Tests that the gate-level build leaves out

   ============================  ===============================================
   Test                          Probes that the gate-level build lacks
   ============================  ===============================================
   every ``rate_`` test          ``stream_fifo.full``, ``stream_fifo.write_level``,
                                 ``in_valid``, ``in_read`` and ``out_full`` of
                                 ``core.g_stream[*]``,
                                 ``core.transmitter.send_payload``
   ``decode_reset_credit_unit``  ``core.control_dec_reset`` (forced)
   ``engine_reset_marker``       ``core.control_dec_reset`` (forced)
   ``drop_without_grants``       ``core.g_stream[*].out_full``, and
                                 ``core.control_retrain`` is forced, which
                                 only acts on the RTL
   ``reversed_lane``             ``ingress_lane[2].capture.reverse_order``,
                                 which the netlist keeps only under an
                                 escaped instance name
   ``soft_reset``,               ``engine.front.sequencer``, ``in_valid``,
   ``soft_reset_idle_block``,    ``in_read`` and ``in_data`` of
   ``soft_reset_queued_block``,  ``core.g_stream[*]``
   ``soft_reset_back_to_back``
   ``dict_reload_in_flight``,    ``engine.dict`` and ``engine.front.sequencer``
   ``dict_soft_reset``,          of ``core.g_stream[*]``, and ``dict_parity``
   ``dict_parity``               writes the shadow memory of engine 3
   ============================  ===============================================

The reset tests are left out whole, so their probes of nets that the netlist
does keep (``core.transmitter.scheduler.markers_read``,
``core.transmitter.marker_sync.sync_out`` and others) are not read on it
either.

``mgmt_reset_sweep`` sets ``lock_delay`` of the core PLL model inside the
netlist, because that model keeps its instance name.

.. table:: Cell models of the gate-level run

   ========================================  ==================================
   Cell                                      Model
   ========================================  ==================================
   LUT4, CCU2C, TRELLIS_FF,                  Yosys's ``common_sim.vh`` and
   TRELLIS_DPR16X4                           ``ccu2c_sim.vh``, read in place
                                             with ``NO_INCLUDES``
   DP16KD                                    ``sim/gate/DP16KD.sv``
   I/O, clock and flash primitives           ``sim/primitives``
   ========================================  ==================================

Yosys installs DP16KD only as an empty black box, so ``sim/gate`` has its own
model. It covers the 9-bit and 18-bit dual-port modes and the 36-bit
pseudo dual-port mode without output registers, which are the modes that
synthesis uses, and stops the simulation on any other. ``NO_INCLUDES`` keeps
Yosys's I/O cells out, because they would take the place of the project's
models. Every cell of the netlist has GSR disabled, and each flip-flop
starts at its set or reset value, as it does after configuration.

The flattened netlist makes a large model. The build takes 13 to 16 minutes
on four cores, of which Verilator itself takes about 5 and the C++ compile
at ``-O1`` the rest. With three jobs on four cores that other runs shared,
it took 20 to 22 minutes (``runs/gate.md``). The smoke test then runs in 25 s (146 us simulated),
against 9 s on the RTL, and ``four_streams`` in 36 s. Synthesis adds about
8 minutes unless you give ``SYNTH_JSON``.

Note that the tests added since have grown the testbench class, which in
the gate-level build also holds the flattened netlist. ``run.sh`` therefore
compiles it at ``-O0``, as the RTL build does. The release netlist then builds
in about 13 minutes on six cores and simulates at about 5 us/s
(``runs/gate.md``).

The run shows that the synthesized logic, with its RAM and carry mapping,
does at the pins what the RTL does for one block per stream, the link
training and the SPI reads of the smoke test. It does not show the
following.

* Timing. The simulation has zero delay, so setup, hold and the clock
  crossings are covered only by nextpnr and ``flow/cdc_check.py``.
* The placed and routed netlist. nextpnr packs and routes the same cells, but
  its output is not simulated.
* The rest of the short set. ``four_streams``, ``register_identity``,
  ``malformed``, ``reset_core_pll`` and ``review4_clock_loss`` also pass on
  the netlist when you name them in ``TESTS``, but the other tests have not
  been run on it.

The gate-level run is not part of ``make test``, because its build alone
takes 13 minutes or more.
