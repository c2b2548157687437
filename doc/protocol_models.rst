hornbeam-lzd protocol models
============================

Two Murphi models check the protocols of the image that carry state across
clock domains and resets. ``protocol/credit_epoch.m`` models the ingress
credits and the link epochs, from the controller through the receiver, one
stream FIFO and its engine to the egress and back, and the controller's
recovery from an egress unit that fails its check. ``protocol/copy_pipeline.m``
models the copy pipeline of one engine cycle by cycle, with its history RAM,
bypass window, dictionary shadow and history flag. Both are checked with
rumur, which turns a model into a C verifier that searches every reachable
state.

The models are small on purpose. Each runs at the smallest size at which the
requests they are about can collide, and every run finishes in less than
100 s on two cores of a machine shared with other jobs (``runs/models.md``).
Where a size, a behaviour or a check was cut to get there, this document
says so.

Running the models
------------------

You run every model with ``make model`` or directly with
``protocol/run_models.sh``. The script needs ``rumur`` (Debian package
``rumur``) and ``gcc``. It copies each model into ``build/protocol/``, sets
the constants of the run, generates the verifier with two threads, compiles
it with ``gcc -O2 -mcx16`` and runs it under a limit of 300 seconds. It prints
the state count and the run time of every run and a summary at the end.
``make release`` runs the models alone as its first stage, before its other
parts start, because a run beside them can take more than twice as long.

.. table:: Runs of ``run_models.sh``

   ======================================  ========================================  ==============
   Run                                     Settings                                  Expected
   ======================================  ========================================  ==============
   ``credit_epoch``                        as committed, no liveness search          no error
   ``credit_epoch_progress``               one block, with the liveness search       no error
   ``credit_epoch_two_streams``            two streams, one block each, one fault    no error
   ``credit_epoch_grants``                 one egress buffer, one fault              no error
   ``credit_epoch_test_exit``              one egress buffer, one test mode, no      no error
                                           fault, with the liveness search
   ``credit_epoch_test_faults``            one test mode, one block, one fault,      no error
                                           with the liveness search
   ``credit_epoch_stale_accepted``         ``MUTATION=1``                            counterexample
   ``credit_epoch_last_word_not_held``     ``MUTATION=2``                            counterexample
   ``credit_epoch_early_flush``            ``MUTATION=3``                            counterexample
   ``credit_epoch_grant_count_kept``       ``MUTATION=4``, as the test exit run      counterexample
   ``credit_epoch_pattern_early``          ``MUTATION=5``, as the test exit run      counterexample
   ``credit_epoch_unit_fault``             unit check, one egress buffer, one unit   no error
                                           lost or poisoned
   ``credit_epoch_unit_fault_progress``    as the unit fault run with one block,     no error
                                           with the liveness search
   ``credit_epoch_unit_fault_drop``        unit check, one short block, one unit     no error
                                           fault and one other fault, no buffer,
                                           with the liveness search
   ``credit_epoch_lost_resync``            unit check, one buffer, one short block,  no error
                                           one unit fault, then the resync of the
                                           recovery lost, with the liveness search
   ``credit_epoch_parity``                 unit check, one short block, one output   no error
                                           FIFO word upset and one other fault,
                                           with the liveness search
   ``credit_epoch_trailer_after_failure``  ``MUTATION=6``, as the unit fault run     counterexample
                                           with one block
   ``credit_epoch_one_unit_poisoned``      ``MUTATION=7``, as the parity run         counterexample
   ``credit_epoch_no_second_reset``        ``MUTATION=8``, as the lost resync run    counterexample
   ``copy_pipeline_first_byte``            first block of 1 byte                     no error
   ``copy_pipeline_first_word``            first block of 2 bytes                    no error
   ``copy_pipeline_short_window``          ``MUTATION=1``, first block of 1 byte     counterexample
   ``copy_pipeline_early_ram_data``        ``MUTATION=2``, first block of 1 byte     counterexample
   ``copy_pipeline_lanes_in_c5``           ``MUTATION=3``                            counterexample
   ``copy_pipeline_dictionary``            ``DICTIONARY=1``                          no error
   ``copy_pipeline_dict_flag``             ``DICTIONARY=1 MUTATION=4``               counterexample
   ``copy_pipeline_dict_flag_bytes``       ``DICTIONARY=1 MUTATION=4``, without the  counterexample
                                           region check
   ``copy_pipeline_dict_layout``           ``DICTIONARY=1 MUTATION=5``               counterexample
   ``copy_pipeline_dict_layout_bytes``     ``DICTIONARY=1 MUTATION=5``, without the  counterexample
                                           region check
   ======================================  ========================================  ==============

The script exits with a non-zero status when a tool is missing, a constant
it sets does not exist, rumur or gcc fails, a run times out, a run prints no
state count, the verifier reports a runtime error of the model itself (an
undefined read, an index out of range or an overflow), a model that must pass
reports a counterexample, or a mutation does not produce one.

``run_models.sh findings`` runs instead the model with each rule of the link
protocol put back as it was first written, and the copy pipeline with a
window at and below its smallest safe size. Every one of these runs must end
as the sections on findings and on the window size below say. The run of
``REPEAT_ABORT``, which fails only in the liveness search, has one block as
``credit_epoch_progress`` does. The run of ``PATTERN_START`` has one test
mode and no fault, and the 6-word window passes in two runs split by the
first block's length.
``run_models.sh all`` runs both sets.
The logs, with the full counterexample traces, are in
``build/protocol/<run>.log``, or in the folder that you give as an argument.
The environment variable ``MODEL_TIME_LIMIT`` changes the limit.

The verifiers search with two threads, so a run that fails can stop at a
different counterexample, and with a different state count, from one run to
the next. The script accepts any counterexample of the model's own properties
for a run that must fail, and prints the one it found.

Credit and epoch model
----------------------

The model has one process for each unit below. Every unit acts in its own
steps, so every interleaving of their steps is searched. Signals that cross
between clock domains are modelled as copies that catch up with their source
in a step of their own.

.. table:: Units of ``credit_epoch.m``

   ================  ==============================================================
   Unit              Behaviour modelled
   ================  ==============================================================
   controller        sends the frames of its blocks while its view of the link is
                     up and it holds the credits, charges each frame its word
                     count, sends training when it has nothing to send, takes
                     link state, epoch and counts from egress units, resolves
                     blocks on trailers and end-of-epoch records, grants each
                     empty egress buffer once, stops granting when a resync
                     unit arrives and grants every empty buffer again after
                     its wait, and with the unit check recovers from a unit
                     that fails its check
   credit line       the transitions on their way to the egress
   egress link       an ordered channel of up to 2 units, in which one unit
                     can be lost or poisoned with the unit check
   ingress wire      an ordered channel of frames and training beats, in which a
                     bit error can corrupt any header field and the data of a
                     frame
   receiver          trains on training beats, assembles words, writes every word
                     of a frame except the last as it arrives, holds the last
                     until the frame check, discards frames of another epoch,
                     stops at a framing error
   stream FIFO       2 words, read count since its last reset
   engine            opens a block on SOB, counts its words against the declared
                     length, ends it on EOB, ends an open block with LENGTH on a
                     new SOB, takes abort through its own synchronizer, writes
                     LINK and an end-of-epoch marker, discards up to the next SOB
   output FIFO       2 markers (trailers and end-of-epoch markers)
   egress            sends a resync unit after its reset, credit units, trailers,
                     end-of-epoch units and data units, each header with link
                     state and epoch from its synchronized copies of
                     ``locked``, ``link_flush`` and ``epoch``, counts the
                     grants outside reset, the resync window and the pattern,
                     switches to the test pattern and back, and with the unit
                     check lets a trailer ride in its block's data unit and
                     poisons every unit after a parity error until its reset
   supervisor        runs the link-drop sequence on a framing error, a loss of
                     the forwarded clock, a reset of the ``dec_clk`` or
                     ``tx_clk`` domain and a test mode, which holds the drop
                     until normal is selected
   software          selects a test mode, and selects normal again once
                     EGRESS_MODE reports the pattern
   ================  ==============================================================

Blocks have fixed shapes. Block 1 is a frame of two words followed by a short
last frame of one word, and block 2 is a frame of one word. Two faults can be
injected in a run, in any order and at any point: a bit error on a frame, a
loss of the forwarded clock, a reset of the ``dec_clk`` domain and a reset of
the ``tx_clk`` domain. Each fault and each test mode causes at most one link
drop, so epochs run from 1 to 3. A data unit carries no stream and no data.
The egress sends one whenever it holds a grant, which is the most that any
data could ask of the controller's buffers.

.. table:: Sizes of ``credit_epoch.m``

   ==================  =========  =============  ============================
   Size                Model      Image          Why it is enough
   ==================  =========  =============  ============================
   streams             2          4              streams share only the link
                                                 and the supervisor
   stream FIFO         2 words    1,024 words    a two-word frame fills it
   credit count        modulo 4   modulo 65,536  larger than the FIFO, as in
                                                 the image
   blocks per stream   2          unbounded      one long and one short block
   faults per run      2          unbounded      a fault during the recovery
                                                 from another
   frames on the wire  2          many           one frame behind another
   output FIFO         2 markers  512 words      a LINK trailer and its
                                                 end-of-epoch marker
   egress units        2          one link       a credit unit can pass a
                                                 marker
   egress buffers      1          any number     a grant held across a
                                                 resync or a test mode
   test modes          1          unbounded      a test mode that meets
                                                 traffic, grants or a fault
   egress unit faults  1          unbounded      one failure, and a recovery
                                                 that the failure starts
   lost resyncs        1          unbounded      the resync of that recovery
   output FIFO upsets  1          unbounded      one bad word, after which
                                                 every unit is poisoned
   ==================  =========  =============  ============================

The sizes above are the largest that any run has. Every run without the
unit check checks the safety properties at the sizes below, and three of
them also search for deadlock. Sizes were cut, and the search was split into runs, until every
run finished in about 100 s.

.. table:: Sizes of the runs of ``credit_epoch.m``

   ============================  =======  ======  ======  =======  =====  ========
   Run                           Streams  Blocks  Faults  Buffers  Tests  Liveness
   ============================  =======  ======  ======  =======  =====  ========
   ``credit_epoch``              1        2       2       0        0      no
   ``credit_epoch_progress``     1        1       2       0        0      yes
   ``credit_epoch_two_streams``  2        1       1       0        0      no
   ``credit_epoch_grants``       1        2       1       1        0      no
   ``credit_epoch_test_exit``    1        2       0       1        1      yes
   ``credit_epoch_test_faults``  1        1       1       0        1      yes
   ============================  =======  ======  ======  =======  =====  ========

With no buffer the model has no grants, no data units and no resync window,
and with no test the egress never sends a pattern. The two streams are a
scalarset, so the two-stream run searches each state once for both orders of
the streams.

.. table:: Properties of ``credit_epoch.m``

   ==========================================  ========================================================
   Property                                    Checked as
   ==========================================  ========================================================
   no FIFO overflow                            a frame that passes its check never writes a full stream
                                               FIFO, and no marker is written into a full output FIFO
   credits do not leak                         while the link is up and healthy with nothing in flight,
                                               the controller's outstanding credits are zero once it
                                               holds the current read count
   credits never exceed the FIFO               outstanding credits are at most the FIFO depth in the
                                               current epoch
   one result per block                        a trailer arrives only for a block that is outstanding,
                                               and every block is eventually resolved by exactly one
                                               trailer or an end-of-epoch record
   no GOOD trailer after lost or stale data    a GOOD trailer needs every word of the block, in order,
                                               from frames that passed their check, and no output
                                               flushed since the block opened
   unexpected messages                         a word without SOB outside a block, a trailer of an
                                               unknown block that is not LINK, or a block sent in an
                                               epoch whose end-of-epoch record has arrived, are errors
   no buffer overrun                           every data unit reaches the controller while it has a
                                               buffer that it granted and that is still empty
   grants within the free buffers              the grants that the egress holds, with the data units on
                                               the link, never exceed the controller's empty buffers
   no GOOD block with a lost unit              a block taken GOOD never had a data unit, a data unit
                                               with its trailer, or a trailer unit lost or poisoned
                                               (unit check runs)
   markers before the pattern                  when the egress starts a test pattern, every block that
                                               the controller still holds has its trailer or an
                                               end-of-epoch unit that covers it on the link
   no deadlock                                 from every reachable state every block can still be
                                               resolved (rumur ``liveness``), in the runs with the
                                               liveness search
   every stream returns to traffic             from every reachable state the controller can still
                                               leave every recovery and grant every buffer to the
                                               egress again (rumur ``liveness``), in the unit check
                                               runs with the liveness search
   ==========================================  ========================================================

The data of a block is represented by a block number and a word index in each
FIFO word, so the engine can tell a word of its own block from a lost, stale
or corrupt one. Without the unit check the data units of the egress carry no
data, because the order and loss of trailers and end-of-epoch markers is what
the controller acts on, and the egress sends one whenever it holds a grant.
A flush of the output FIFO while a block has output in it is recorded
against the block instead.

The model makes these timing assumptions. Each one is a guard on a step, and
each one holds in the image by a wide margin.

* The receiver locks only on training sent after the drop began, and only
  after every synchronizer of the egress and the engines has caught up. Lock
  takes at least 8,448 beats (a tap sweep of 128 taps of 64 beats and 256 good
  beats), against a few cycles for a synchronizer.
* A reset of the ``dec_clk`` or ``tx_clk`` domain lasts until the supervisor
  has started the drop it causes.
* The egress reads the stream FIFO's read count without delay. The Gray-coded
  count is a few cycles behind in the image, which only makes the controller's
  view more conservative while the epoch is unchanged.
* The controller's round trip is below the resync window of 32.8 us. Every
  credit line transition that the controller sent before it took a resync
  unit therefore reaches the egress inside the window, and the controller's
  wait of 40 us outlasts the window of the last resync unit it took.
* The egress starts a pattern only after it has seen the abort of the drop,
  because abort and ``link_flush`` cross with the same depth and the egress
  waits for 8 cycles of ``link_flush``.
* In the runs with a test mode, every end-of-epoch marker of a drop has been
  sent before the link locks again. The egress sends or discards everything
  ahead of a marker within a few microseconds of the drop, and lock takes
  68 us.

Unit check and recovery
~~~~~~~~~~~~~~~~~~~~~~~

With ``CHECK=1`` the model follows the egress unit format of release 3.0 and
the controller's recovery from a unit that fails its check. The runs with
``CHECK=0`` explore the same states as before the unit check was added.

Each trailer in the output FIFO stands for its block's output words followed
by the trailer. With a buffer, the egress sends all of a block's output in
one data unit on a grant, and the trailer either rides in that unit or
follows in a trailer unit of its own, as it does when the prefetch is dry
while the data unit stops. A trailer with output still ahead of it waits
for its data unit, and the abort discard drops that output and turns the
trailer into LINK. Without a buffer the units carry no data, as in the runs
without the unit check.

Three kinds of fault are added, each with its own budget:

* ``UNIT_FAULTS``: one unit on the egress link, of any type (data, data with
  its trailer, trailer, credit, end-of-epoch or resync), fails its check at
  the controller. A unit whose header is lost can also merge into the unit
  ahead of it, which then fails and takes the lost unit with it.
* ``RESYNC_LOSS``: the resync unit sent after the controller's own reset
  fails its check, or vanishes without any failure at the controller.
* ``PARITY``: a word in an output FIFO is upset. The egress finds the upset
  when it reads the word, and from then on poisons every unit that it sends
  until its next reset. Because an upset can change a word's kind, the word
  goes out in a poisoned unit as its own kind, or, while its stream discards
  after an abort, it reads as a data word and is dropped without a unit.

The controller takes nothing from a unit that fails. Its recovery has these
steps, which are the states of ``recovery``:

1. On a failure it takes no trailer as GOOD from then on. Every block sent in
   the epoch of its view or earlier will fail, whatever trailer it gets.
2. It sets CONTROL bit 2. This resets the ``tx_clk`` domain exactly as a
   reset fault does, so the output FIFOs are flushed, the link drops, and
   after the release the egress sends a resync unit and opens the resync
   window.
3. It clears bit 2. Until then it ignores every failure, because each one is
   in a unit that began before the release.
4. It waits for a resync unit that passes its check, then stops toggling,
   waits and grants its free buffers again as after any resync, and the
   recovery ends. A failure after the release starts a new recovery. So does
   the time-out, which the model takes once the resync has been sent and has
   gone.

The end-of-epoch records of the drop then fail every block that had no
trailer taken before the failure.

The unit check adds three timing assumptions to those listed above.

* CONTROL bit 2 stays set for a whole SPI write (about 2.3 us), so every unit
  that the egress sent before its reset has reached the controller when the
  bit is cleared. The controller clears it only with no unit on the link.
* The resync time-out (10 us) is far longer than the egress takes to send
  its resync after the release, so the time-out expires only once the resync
  has been sent and has gone.
* The link locks at least 68 us after the release of the egress reset, so it
  never locks while the controller still waits for the resync of that
  reset.

.. table:: Sizes of the unit check runs

   ====================================  =======  ======  =====  ======  ======  =======  ========
   Run                                   Blocks   Faults  Unit   Resync  Upsets  Buffers  Liveness
                                                          fault  lost
   ====================================  =======  ======  =====  ======  ======  =======  ========
   ``credit_epoch_unit_fault``           2        0       1      0       0       1        no
   ``credit_epoch_unit_fault_progress``  1        0       1      0       0       1        yes
   ``credit_epoch_unit_fault_drop``      1 short  1       1      0       0       0        yes
   ``credit_epoch_lost_resync``          1 short  0       1      1       0       1        yes
   ``credit_epoch_parity``               1 short  1       0      0       1       0        yes
   ====================================  =======  ======  =====  ======  ======  =======  ========

Every unit check run has one stream. A run with one block has block 1, the
long block of two frames, unless it is marked short, where ``LONG_BLOCK=0``
makes it one frame of one word. The faults column counts the faults of the
runs without the unit check (a bit error on a frame, a loss of the forwarded
clock, or a reset of the ``dec_clk`` or ``tx_clk`` domain). Such a fault
drops the link, so it is also what gives the unit fault an end-of-epoch unit
to hit. Each cut leaves out the following.

* ``credit_epoch_unit_fault`` searches both blocks for the safety properties
  only. With the liveness search it took 89.5 s on the loaded machine, too
  close to the limit. Without another fault, the only end-of-epoch units are
  those of the recovery's own drop, so the fault never hits one.
* ``credit_epoch_unit_fault_progress`` searches for deadlock with the long
  block alone, so a block that follows another on the same stream is
  checked for safety only.
* ``credit_epoch_unit_fault_drop`` has no buffer, so no grant, data unit or
  riding trailer meets the other fault, and it has the short block only.
* ``credit_epoch_lost_resync`` has the short block and no other fault. An
  earlier version with the long block explored 8.7 million states in 213 s.
* ``credit_epoch_parity`` has no buffer and no unit fault, so a bad trailer
  never rides in a data unit. With a buffer and another fault it explored
  3.7 million states in 79 s, and with a buffer and a unit fault 3.5 million
  states in 105 s, both on the loaded machine.

No run found a counterexample with the recovery as specified, and each of
the three mutations below gives one. With the epoch rule of step 1 left
out, so that only the trailers taken during the recovery fail, the unit
fault run still passed. The rule is therefore a margin at model size, and
it is what the specification asks of the end-of-epoch records.

What the unit check leaves out
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* A block whose output is split over several data units, and output sent
  before the block's trailer is written. The controller acts on a failure,
  not on the unit that failed, so a lost first data unit of two is the same
  case as a lost data unit followed by the trailer in a unit of its own.
* Errors that no check finds. Every unit hit by a fault is taken to fail its
  check (the CRC-32 of the unit and the frame-lane rules), except the
  resync that vanishes in ``credit_epoch_lost_resync``. This holds only if
  the controller counts a P beat after a 0x0 beat as a failure (see the
  decisions below).
* Two streams, the long block beside a lost resync, and grants beside a
  parity error, for the run times given above.
* A unit fault during a test mode, and the test-mode time-out.
* A time-out that expires while the resync is still on its way. It would
  cost one more reset, and it would let the model reset without bound.
* Kinds that an upset word can take other than its own and a discarded data
  word. Any such word goes out in a unit that the egress poisons.
* Resubmission of failed blocks. A block ends at its first result.

What ``credit_epoch.m`` leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The stream soft reset and the ABORT code, the retrain bit and a reset of the
  ``rx_clk`` domain. The last two take the same path as a framing error.
* Grants and a test mode with a fault in the same run. The test exit run has
  grants and no fault, the test faults run has faults and no grants, and the
  grants run has a fault and no test mode. A run with all three explored
  23 million states in 179 s, and with the short block it had explored
  9.8 million states and was still going when it was stopped at 76 s.
* More than one egress buffer, the stream and length of a data unit, the
  order of data units between streams, and the egress discard of data words,
  which the model represents by turning a GOOD trailer into LINK.
* Software selecting normal before the pattern has started, a change between
  the two patterns and a management reset during a test mode. The model has
  one test bit and no pattern content.
* The packer, CRC and error codes of the engine other than LINK and LENGTH.
* The epoch's wrap from 255 to 1. The model has at most three drops, so epochs
  never wrap, and the comparison in the end-of-epoch rule is a plain one.
* A garbled read count. A reset of the ``dec_clk`` domain clears the read
  count at once, while the egress can still report the link up for a few
  cycles, so it can sample the Gray code in mid-jump. Those credit words
  belong to an epoch that is being flushed, but what a garbled count does to
  the controller in that window is not checked.
* Four streams, and two streams with liveness. The two-stream run checks the
  safety properties only, with one block on each stream and one fault. With
  the liveness search it took 225 s.
* Liveness with both blocks. ``credit_epoch`` searches the full size for the
  safety properties only, and ``credit_epoch_progress`` searches for deadlock
  with the long block alone, so the short block and a block that follows
  another on the same stream are checked for safety only. The liveness
  search took two thirds of the time of the full-size run.

Copy pipeline model
-------------------

The model runs the stages C0 to C5 of the specification's copy pipeline table
once per clock. In every cycle the sequencer offers a bubble or a word of up
to two bytes, with any number of literals followed by any number of match
bytes, and a legal offset for the match bytes. The history RAM holds bytes by
history address, and block position ``P`` is at address ``BASE + P`` modulo
the history size, as in the image. The RAM takes the read address at the end
of C0 and returns the data in C2, and the read misses the C5 write of the same
edge. In C3 the RAM data is rotated, and the bypass window is read for every
source more than a word before ``P``. The word in C4 is not in the window yet.
In C4 a source one word or less before ``P`` is taken from the lane registers,
which hold the last byte assembled in each lane, and a match shorter than the
word follows the replication rule, with a negative window position read from
the lane registers. The assembled word is then shifted into the window and
loaded into the lane registers, and C5 writes it into the RAM.

The model has two configurations. With ``DICTIONARY=0`` it runs the first
release's two blocks without a dictionary, and its state space is the same
as before the base moved. With ``DICTIONARY=1`` the second block is a
dictionary block, and the model adds the dictionary region of the history,
the shadow, the copy and bypass words and the history flag.

The search without a dictionary is split by the length of the first block
into two runs, ``copy_pipeline_first_byte`` (``FIRST_LIMIT=1``) and
``copy_pipeline_first_word`` (``FIRST_SHORTEST=2``). Between them they
reach every state of the search with both lengths, so the split leaves
nothing out, and each takes about half the time. The mutation runs 1 and 2 and the
11-byte window run search with the one-byte first block only, which is
enough for each to find its counterexample. Words are passed to the model's
procedures by reference, which took about a quarter off the time of a run and
left every state count as it was.

.. table:: Sizes of ``copy_pipeline.m``

   ======================  ========  ==========  =====================================
   Size                    Model     Image       Ratio kept
   ======================  ========  ==========  =====================================
   word (``WIDTH``)        2 bytes   8 bytes
   window and RAM
   threshold (``WINDOW``)  16 bytes  64 bytes    8 words
   stages                  C0 to C5  C0 to C5    5 words in flight ahead of C0
   block                   20 bytes  65,536      long enough for 4 bytes of RAM
                                                 copies
   blocks                  2         unbounded   a short first block of up to 2
                                                 bytes, then the long one
   block base and largest  18 bytes  4,096       one shadow row more than the
   dictionary (``BASE``)                         bypass load
   shadow                  9 rows    512 rows
   bypass load             8 rows    8 rows      the whole window
   history                 24 bytes  65,536      the base and the threshold
   long block, above       6 bytes   61,440      the history less the base
   (``THRESHOLD``)
   dictionary length       1 to 18   1 to 4,096  every length
   first block of the      2, 6, 7,  any         short, the threshold, a byte
   dictionary run          8, 24                 and a word above it, the longest
   dictionary block        4 bytes   any
   (``DICT_LIMIT``)
   reloads                 1         unbounded
   ======================  ========  ==========  =====================================

The block and blocks rows are those of the runs without a dictionary. Every
size of the dictionary run follows from the word, the window and the base.
The base must exceed the window by at least one row, or a copy would be no
longer than a bypass load, and the history must exceed the base, or no block
could be long.

A byte is represented by the position whose value it carries. A literal
carries its own position, and a match byte must carry the position ``offset``
bytes behind it, or, for a match shorter than the word, an earlier byte of the
same copy that holds the same value. This stands in for a reference array of
the block with every literal distinct, and it is exact because the pipeline
never looks at byte values. Each byte also carries its block, so a byte left
in the RAM or the window by the previous block is caught.

.. table:: Properties of ``copy_pipeline.m``

   ===================================  =====================================================
   Property                             Checked as
   ===================================  =====================================================
   every output byte is right           each match byte assembled in C4 carries the value of
                                        the byte ``offset`` positions back in its block
   no read of an unwritten byte         every RAM byte used by a match was written by its
                                        block before the read
   the window covers its offsets        every window or lane byte used lies within the
                                        window and was assembled
   every dictionary byte is right       each match byte of a dictionary block whose source
                                        lies before the block carries the dictionary byte
                                        that the format places there, from the RAM, the
                                        window or the lane registers
   history flag only over the           while the flag is set, the dictionary region of the
   dictionary                           history, with the writes of the words in C0 to C5
                                        applied in order, holds the dictionary as the shadow
                                        does (``REGION_CHECK=1``)
   ===================================  =====================================================

Offsets are drawn from 1 (replication), 2 (the lane registers alone), 3 (the
nearest window byte and the lane registers in one word), 15 (the oldest
window byte) and 16 (the nearest history read). In the image these are 1, 8,
9, 63 and 64. They are the edges of each path, where the index arithmetic can
first go wrong, and the pipeline treats every offset between two of them
alike. The offset of a window or replication copy is chosen when its word
reaches C3, because no stage before C3 looks at it. An earlier version that
chose every offset at C0 had not finished after 10 million states, and one
that also drew 5, 14, 17 and 19 passed but took 285 s, too close to the
limit.

The dictionary run
~~~~~~~~~~~~~~~~~~

Each start state of the dictionary run fixes the dictionary length ``D``
and the history flag. With the flag set, the dictionary region holds the
dictionary as a copy leaves it. With the flag clear, the history holds no
byte of the run, which is the state after a decode reset. The header of the
first block has then been accepted. That block is a block without the
dictionary or a dictionary block, of 2, 6, 7, 8 or 24 bytes, and it carries
only literals. In any cycle after its last word, the sequencer accepts the
header of the dictionary block.

A dictionary block's header starts a copy when the flag is clear and a
bypass load when it is set. The sequencer takes this decision with the flag
as it was, then clears the flag if the block is longer than the threshold.
It issues the shadow words one a cycle with no bubble between them, the copy
from row ``min(floor((18 - D) / 2), 1)`` and the bypass load from row 1,
both up to row 8. Each shadow word reads its row at accept and carries the
bytes down the pipeline. It shifts into the window and loads the lane
registers in C4, and C5 writes it at history address ``2 * row``. It is not
assembled and does not move ``P``. The flag is set when the last copy word
is issued, unless the block is longer than the threshold. A reload stands
for an open and its commit. It is served in any cycle in which no shadow
word is left to issue, gives the shadow the next dictionary of the same
length and clears the flag. A block that is past its shadow words keeps the
dictionary that it was accepted with.

The bytes of the first block are left undefined wherever they land, in the
RAM, the window or the lane registers. Every check fails on an undefined
byte as it does on a wrong one, and the first blocks of different lengths
then differ only in the addresses below the base that they overwrite. The
first block issues full words back to back, and the dictionary block leaves
bubbles only before its first word. The shadow words replace the whole
window and both lane registers before the dictionary block's first word is
assembled, and a bubble later in the block only makes every source older.
The run without a dictionary covers bubbles between the words of a block.

The dictionary block draws the first release's edge offsets (1, 2, 3, 15
and 16) where they are legal, and the deepest legal offset ``P + lits + D``,
which reaches dictionary byte 0 through the window below 16 and through the
RAM from 16 on.

Dictionary counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two mutations put back the faults of review rows D1 and D2. Each is run
twice, with the region check and without it, so that the byte checks alone
are seen to catch the fault. The traces below are those of the run recorded
in ``runs/models.md``.

**History flag cleared by writes below the base (mutation 4, row D1).** The
flag is cleared when C5 writes a block's byte below the base, and a long
block's header no longer clears it. The run starts with the flag set over a
dictionary of 17 bytes, and the first block has 8 bytes and no dictionary.
Its last word, bound for addresses 0 and 1, enters C0 while the flag is
still set, which the region check reports. Without the region check, the
sequencer accepts the dictionary block's header in the next cycle, finds the
flag set and issues the 8 bypass words, so row 0 is never copied. The flag
falls only when that last word reaches C5. The dictionary block's first
word, one match byte at offset 17 (``P + D``), reads address 1 in C0 and
gets the first block's byte (dictionary byte missing from the history). In
the image this is a block of 61,448 bytes followed by a dictionary block
whose first match has offset ``P + D``, which the top-level test
``dict_after_long_block`` runs. Without the region check the fault shows
only at ``D`` of 17 and 18,
where a copy has one row more than a bypass load. A probe restricted to
``D`` of 1 to 16 passed, because the bypass load then rewrites the whole
region.

**Shadow filled from address 0 (mutation 5, row D2).** The shadow holds
dictionary byte ``i`` at address ``i``, and a copy or bypass load takes the
rows that hold the dictionary's last words and writes the last of them at
row 8. Without the region check, the run stops at a dictionary of 1 byte
after a first block of 2 bytes. The copy of 8 words writes dictionary byte 0
at address 16 instead of 17, and the dictionary block's first match at
offset 1 takes the lane register of address 17, which holds no dictionary
byte (source byte never assembled). With the region check, the first block
is a dictionary block of 6 bytes, and its bypass load over a correct region
of 15 bytes fails as the first bypass word enters C0. A probe with only
even lengths passed, and a probe of each odd length alone failed, as a
``D`` that is not a multiple of 8 does in the image. The top-level test
``dict_lengths`` runs ``D`` of 1, 8, 4,092 and 4,096 with a first match at
every offset from 1 to 63.

What ``copy_pipeline.m`` leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Byte parity and the PARITY code.
* The eight banks and the rotator. The RAM is one array indexed by address,
  and the data arrives in source order in C3.
* Any stall of the pipeline itself. The back end never stalls inside its
  pipeline, and back-pressure from the output FIFO reaches it only as
  bubbles from the sequencer, which the model has.
* The open and the commit as two requests, the pending state in which a
  dictionary header ends HEADER, refused data writes, a commit of fewer than
  ``D`` bytes and a reload that changes ``D``. A reload is one step that
  changes the dictionary's content.
* A soft reset, an abort or a decode reset in the middle of a copy. Each
  stops the copy with the flag clear, and the next dictionary block then
  copies over a region that the start state with the flag clear already
  treats as holding no byte of the dictionary.
* Matches in the first block of the dictionary run, so a long dictionary
  block is checked for its flag and its region but not for its own reads,
  and dictionary blocks of more than 4 bytes. RAM reads of a dictionary
  block's own bytes are covered only by the run without a dictionary.
* Bubbles inside the first block of the dictionary run and after the first
  word of the dictionary block.
* The packer, the CRC and the sequencer's offset and length checks. Every
  offset offered is legal.
* Offsets between the edges listed above, and history offsets above the
  smallest other than the dictionary block's deepest offset.

The window size
~~~~~~~~~~~~~~~

A word at position ``P`` that reads the RAM in C0 sees every byte before the
five words in C1 to C5, so every byte before ``P - 5W`` for a word of ``W``
bytes. Its last match byte lies at most at ``P + W - 1`` and reads ``offset``
bytes behind that. Every history read is therefore safe when the threshold is
at least ``6W``, which is 48 bytes in the image. The threshold and the window
are 64 bytes, so the margin is two words. The ``findings`` runs confirm this
at model size. A 12-byte window (6 words) passes, and an 11-byte window fails
with a read of an unwritten byte.

The window is read in C3, and its newest byte is then at best ``P - 1``, when
the stage ahead is a bubble. An offset of 63 with no literals reaches back to
``P - 63``, so the window needs 63 bytes and has one byte of margin. The
mutation that makes it a word shorter fails.

Findings
--------

Every counterexample met while the models were written is listed here, with
its cause, the rule that fixes it and the testbench case that covers it. The
rules marked as a change have since been added to the specification. The
image meets rule 5 by delaying the FIFO flush and abort 4 ``osc_clk`` cycles
and the epoch change 5 cycles after ``link_flush``, and rule 7 by holding the
output FIFOs in reset until the engines have had abort for 15 cycles, instead
of a flush signal from the FIFO. The committed
``credit_epoch.m`` has every fix. Setting the named constant to 0 puts back
the rule as it was first written, and ``run_models.sh findings`` shows that
each such run fails.

.. table:: Counterexamples

   ===  ==================================================  =================  ================================
   No.  Counterexample                                      Constant           Result with the constant at 0
   ===  ==================================================  =================  ================================
   1    word without SOB outside a block                    none (model)       assertion
   2    credits above the FIFO depth after a stale frame    none (model)       invariant
        with a corrupt epoch field
   3    end-of-epoch record fails a block of the next       ``EOE_SCOPE``      trailer of a block that is not
        epoch                                                                  outstanding
   4    block sent after its epoch's end-of-epoch record    ``HEADER_VIEW``    block sent in an epoch already
                                                                               ended
   5    credit word with link up and the new epoch while    ``EPOCH_ORDER``    block sent in an epoch already
        the receiver is in reset                                               ended, or credits return at idle
   6    end-of-epoch marker lost in an egress reset during  ``REPEAT_ABORT``   every block resolved (liveness)
        the drop
   7    GOOD trailer after the output FIFO was flushed      ``FLUSH_LINK``     GOOD trailer after flushed
                                                                               output data
   8    test pattern started before the drop of the test    ``PATTERN_START``  pattern started before a block
        mode                                                                   was resolved
   9    owed marker cleared by the marker of an earlier     none (model)       assertion
        drop
   ===  ==================================================  =================  ================================

**1. A word without SOB outside a block.** A bit error cleared the SOB bit of
a two-word frame that starts a block. The first word is written before the
frame check, so the engine, with no block open, read a word without SOB. The
specification does not say what an engine does then. Rule: an engine with no
block open discards every word until one with SOB, exactly as after an abort.
A corrupt frame can also set SOB, and then the engine opens a block whose tag
comes from corrupt data and ends it with LINK at the abort. The controller
must ignore a LINK trailer whose tag matches no outstanding block. The model
checks both. Testbench case (``credit_sob_corrupt``): on an idle stream, send
a block whose first frame carries 16 payload bytes, with the SOB bit of its
header inverted after the frame check was computed. Expect one framing error,
no trailer for the block except through the end-of-epoch record, and a GOOD
result for the next block after the retrain. Repeat with SOB set in a frame
that continues an open block, and expect a LENGTH trailer for the open block
and then at most one LINK trailer with an unknown tag. The test builds both
frames of that block itself. The first leaves the block open inside a token
with 3 literals, so little data waits ahead of its LENGTH trailer. The second
carries 256 payload bytes that begin with a valid header and a literal length
that never ends. With 16 bytes the link drops before the engine has read the
false start, and the false block never opens. The false block's LINK trailer
is written at the abort, and the egress discards it while it is still ahead
of the end-of-epoch marker, so the test accepts none or one.

**2. A stale frame that looks current.** After a retrain in epoch 2, a frame
that the controller sent in epoch 1 arrived with its epoch field corrupted to
2. Its first word was written and read before the frame check failed, so the
egress returned one more word read than the controller had sent in epoch 2.
The frame check always fails on such a frame and drops the link, which zeroes
the counts, so nothing overflows. This is not a fault of the protocol. The
model judges the credit invariants only while no corrupt frame is in flight.
The first version of the model also let the receiver lock on training sent
before the drop, which cannot happen in the image, and the lock guard now
counts only training sent after it. Testbench case (``credit_stale_corrupt``):
after a drop and retrain, send a frame with the old epoch whose epoch byte is
changed to the new epoch after the frame check was computed. Expect the link
to drop again, no FIFO overflow and no GOOD trailer.

**3. The end-of-epoch record fails a block of the next epoch.** After a drop,
the engine's end-of-epoch marker for epoch 1 waited in the output FIFO. The
link came up in epoch 2 and the controller sent block 1. The end-of-epoch
record then arrived and, under the rule "fail every block of that stream that
has no trailer", failed block 1, whose LINK trailer came later for a block that
was no longer outstanding. In the image the marker waits behind data units
that need grants, so this case is ordinary. Rule (change): an end-of-epoch
record for epoch *E* fails only the blocks without a trailer that were sent in
epoch *E* or earlier, with epochs compared in serial-number order. Testbench
case (``credit_eoe_next_epoch``): with the controller model granting no
egress buffers, leave data of stream 0 in its output FIFO, stop the forwarded
clock, let the link retrain, send a block on stream 0 in the new epoch, then
grant. Expect the end-of-epoch record to leave the new block outstanding and
its GOOD trailer to follow.

**4. A block sent in an epoch that has already ended.** The end-of-epoch
record of epoch 1 reached the controller before any credit unit that said the
link was down. The controller's view came only from credit units, so it still
saw the link up in epoch 1 and sent a block with epoch 1. The receiver
discarded it while the link was down, and no record would ever resolve it. Rule (change):
every egress header carries the link state and the epoch, and the controller
takes them from every unit, not only from credit units. The end-of-epoch
marker is written after the epoch has moved, so its header never says that
the link is up in the epoch it ends. Testbench case
(``credit_eoe_header_view``): stop the forwarded clock right after a credit
unit, with stream 0 idle. Check in every end-of-epoch unit that the header's
link-up bit is clear or its epoch is newer than the ended one, and that the
controller model sends no frame with the old epoch after the record.

**5. Link up in the new epoch while the receiver is in reset.** The supervisor
changed the epoch and asserted ``link_flush`` in the same step. The egress
synchronizes ``locked``, ``link_flush`` and ``epoch`` separately, so it built a
credit unit with the new epoch and the old link-up state. The controller took
it as the link being up in the new epoch and sent a frame, which the
receiver discarded while training. When the link really came up in that
epoch, the controller's counts were not zeroed, so the credits of that frame
were lost for good, and its block was never resolved. The same race lets an
end-of-epoch unit say that the link is up in the epoch it ends, which defeats
rule 4. The committed runs find this second form first. Rule (change): the
supervisor first asserts ``link_flush`` (which resets the receiver and so
clears ``locked``), waits 8 ``osc_clk`` cycles (80 ns, more than three
times the 3 ``tx_clk`` cycles that the egress needs to see the change), and
only then increments the epoch and asserts abort. The engines then see a
stable epoch while abort is high. Testbench case (``credit_epoch_order``):
drop the link with a frame check error at several phases of ``tx_clk`` against
``osc_clk``. Check that no credit unit says link up with an epoch other than
the one before the drop until the receiver has locked again.

**6. An end-of-epoch marker lost in an egress reset.** During a drop the
engine wrote its LINK trailer and end-of-epoch marker and acknowledged.
The ``tx_clk`` domain was then reset, which flushed the output FIFO with the
marker in it. The supervisor had its acknowledgements and released the link,
so the block sent before the drop was never resolved. Rule (change): a reset
of the ``tx_clk`` domain during a drop makes the supervisor deassert abort,
wait until every acknowledgement has fallen, and assert abort again once the
egress has left reset. Every engine then writes its marker again. A repeated
marker is harmless under rule 3. Testbench case (``credit_eoe_egress_reset``):
stop the forwarded clock with a block open on stream 0, wait until every
``abort_ack`` is high, then hold the ``tx_clk`` domain in reset through the
CONTROL register for 2 us. Expect the resync unit and then an end-of-epoch
record on every stream, and the open block failed.

A ``dec_clk`` reset during a drop flushes the output FIFOs in the same way
and is repeated by the same rule. There the engines are reset too, and an
engine leaves its reset with its abort synchronizer cleared, so an abort
still high at that moment reads as a new abort: the engine writes a marker
for it and a second one for the repeat. The supervisor therefore withdraws
abort as soon as it sees a decode reset and raises it again once the reset
is over and every acknowledgement has fallen. For an egress reset abort
stays high until the reset is over, so that the egress leaves its reset
with abort high and waits for the markers before a test pattern. The model
follows both: a decode reset in a drop sets ``repeat_abort``, the
withdrawal may fire while the decode reset lasts but not while the egress
reset lasts, and the decode domain leaves its reset only once the
withdrawal has been made. The model does not count markers, so it does not
show that a marker comes once; the testbench test ``egress_test_resets``
and the supervisor unit test ``decode_reset_in_a_drop`` do.

**7. A GOOD trailer after the output FIFO was flushed.** The engine had read
the last word of a block, so its data was in the output FIFO and its trailer
was about to be written. A reset of the ``tx_clk`` domain flushed the FIFO.
The engine learns of the drop only through abort, several cycles later, so it
wrote a GOOD trailer behind data that was gone. Rule (change): the write side
of each output FIFO tells its engine when a reset of the read side has
flushed it, and the engine turns every block that has output in the FIFO at
that moment into LINK. The abort alone is too late. Testbench case
(``credit_flush_never_good``): send a block of 64 bytes on stream 0 and,
through the CONTROL register, reset the ``tx_clk`` domain in the cycle after
the engine reads the block's last word. Repeat with the reset one to eight
cycles later. Expect a LINK trailer or no trailer, never GOOD. The engine's
read cannot be seen at the pins, so the test first times a block from its
frame to its trailer and a CONTROL write to the ``tx_clk`` reset. It then
moves the reset in 14 steps of 20 ns (one ``mgmt_clk`` cycle, the resolution
of a CONTROL write) over the 280 ns before the trailer would leave, which
spans the engine's last read, its output and its trailer. A GOOD trailer is
accepted only if it left the egress before the reset. Note that a reset
through CONTROL lasts at least one SPI transfer (about 2.3 us), far longer
than abort takes to reach the engines. The test therefore checks the outcome
at every point of the sweep, but it cannot open the output FIFO to an engine
that has not yet seen abort, which is the race that the model found.

**8. A test pattern before the drop.** The egress switched to the pattern
once it had seen the test bit with ``link_flush`` low, which was meant to be
the end of the drop that the test mode causes. The test bit reaches
``tx_clk`` before ``link_flush`` rises, so with a block on its way the
egress started the pattern before any abort, and the block's trailer and
end-of-epoch marker could not be sent until the test ended. A test mode holds
the drop until normal is selected, so waiting for ``link_flush`` to fall
would also never end, which only the liveness search shows. The
``PATTERN_START=0`` run stops at the assertion first. Rule (change): the egress
starts the pattern only after 8 cycles of ``link_flush`` with the test bit
seen, and after every end-of-epoch marker that the last abort asked for has
been sent. Testbench cases ``egress_test_in_flight`` and
``egress_test_no_clock``.

**9. An owed marker cleared by an earlier drop's marker.** A drop ended with
its end-of-epoch marker still in the output FIFO, and the model let the link
lock again at once. The controller sent a block in the new epoch, and a test
mode then started the next drop. The egress sent the old marker, which
cleared the stream's owed flag, and started the pattern before the engine
had written the marker that covers the new block. In the image the old
marker leaves within a few microseconds and lock takes 68 us, so no block can
be sent in between. The model now takes it that a drop's markers have left
before the link locks (a timing assumption of the test runs). The owed flag
can still be cleared by an earlier drop's marker when a test mode is
selected during training, and the pattern then starts before the new drop's
marker is sent. No block is left unresolved, because the link was never up
in the epoch that the new marker ends, and that marker follows the resync
unit after the test. No testbench case covers this, since it needs a test
mode selected within a few microseconds of the end of a drop.

The copy pipeline model found no counterexample with the stages as specified,
including the window read in C3 and the lane registers added to the
specification while the model was written. It shows that the lane registers
must be loaded when a word is assembled in C4. Loading them with the history
write in C5 misses the word directly ahead. Its mutations became these
testbench cases. A match of offset 1 to 8 whose source lies in the word
directly ahead, with no stall between the two words, reads the lane registers
just after they were loaded. A match of offset 63 with no literals, in the
word directly behind a sequencer stall and after at least 64 output bytes,
reads the oldest byte of the window. A history copy (offset 64 or more)
followed by a sequencer stall, and a history copy followed directly by another
history copy with a different offset, catch RAM data used one stage early. A
word of 8 match bytes at offset 64 directly after five full words with no
stall is the closest history read, 16 bytes older than the newest byte in the
RAM.

These cases are the vector file ``tests/cases/copy_hazards.vec``, written by
``model/gen_cases.py``. Each case repeats its pattern at every lane and with
literal runs between the copies, because whether two words meet without a
stall depends on the input and output flow of the moment. The top-level test
``copy_hazards`` runs every case on every engine, first free running, where
the shared ingress starves the engines and a bubble comes before most tokens,
and then with one slow egress buffer, so that each engine stops on a full
output FIFO and resumes from a full stream FIFO with words back to back. With
the lane registers loaded in C5 in a copy of ``rtl/engine/lzd_copy.sv``, the
test fails with CRC trailers for the lane register, window edge and offset 64
cases. The engine testbench ``sim/unit/engine_back/run_engine.sh`` runs the
same cases in its ``copy_hazards`` test, which fails the same three cases with
that fault and the three history cases when C4 takes the RAM data one stage
late.

Decisions
---------

The specification leaves these points open. The models use the rule given
here, and the specification should state it.

.. table:: Decisions

   ========================================  ==================================================
   Point                                     Rule used
   ========================================  ==================================================
   word without SOB and no block open        discarded (finding 1)
   LINK trailer with an unknown tag          ignored by the controller (finding 1)
   receiver after a framing error            writes nothing more until ``link_flush`` resets it
   epoch in an end-of-epoch marker           the epoch that ended, the current epoch less one
                                             (skipping 0), taken while abort is high
   block end read before abort is seen       either its own status or LINK, both are safe
   rest of a block whose epoch has ended     never sent, the block waits for its trailer or
                                             its end-of-epoch record
   a drop cause during a drop                no new epoch, but an egress reset repeats the
                                             abort (finding 6), and the next drop waits until
                                             every acknowledgement has fallen
   epoch comparison at the controller        serial-number order modulo 255 over 1 to 255
   read of the history RAM                   the RAM takes the address at the end of C0 and
                                             misses the C5 write of the same edge
   lane registers                            loaded in C4 as each word is assembled
   shadow words                              issued one a cycle with no bubble, each read at
                                             accept and written in C5 at ``8 * row``
   history flag and words in flight          set when the last copy word is issued, up to five
                                             cycles before the last copy words are written,
                                             which is safe because no history read reaches the
                                             five words in C1 to C5
   P beat after a 0x0 beat                   a failure, as a P beat after T is, because one bit
                                             error turns the H code into 0x0 and the unit would
                                             otherwise be lost without a failure
   GOOD trailer after a failure              the block fails, and so does every block sent in
                                             the epoch of the controller's view at the failure
                                             or earlier, whatever trailer it gets later
   failure after the release, before a       a new recovery at once, without waiting for the
   resync has passed                         time-out
   resync that passes before the release     taken for the grants, but it does not end the
                                             recovery
   ========================================  ==================================================

Mutations
---------

Each model carries mutations that the script requires to fail, so a model
that has stopped checking anything is caught.

.. table:: Mutations

   ===================  =======  ===================================  ===============================  ===============================
   Model                Setting  Fault planted                        Counterexample                   Test
   ===================  =======  ===================================  ===============================  ===============================
   ``credit_epoch.m``   1        the receiver accepts frames of       credits above the FIFO depth     ``stale_epoch_frame``
                                 another epoch
   ``credit_epoch.m``   2        the last word of a frame is written  GOOD trailer after corrupt data  ``clock_stop_before_check``
                                 before the frame check
   ``credit_epoch.m``   3        the stream FIFOs and their read      credit unit with link up and a   ``decode_reset_credit_unit``
                                 counts are flushed with the drop,    count from after the flush
                                 before the egress has seen it
   ``credit_epoch.m``   4        the grant count is kept through a    egress grants beyond the free    ``egress_test_grants_held``
                                 test mode                            buffers
   ``credit_epoch.m``   5        the pattern starts once              pattern started before a block   ``egress_test_in_flight``
                                 ``link_flush`` is seen, without      was resolved
                                 waiting for the markers
   ``credit_epoch.m``   6        the controller takes a GOOD trailer  GOOD trailer for a block with a  ``egress_bit_error``
                                 after a failure                      lost or poisoned unit
   ``credit_epoch.m``   7        after a parity error only the unit   every block resolved (liveness)  ``output_fifo_parity``
                                 that carries the bad word is
                                 poisoned
   ``credit_epoch.m``   8        no second reset after a lost resync  every stream returns to traffic  ``egress_lost_resync``
                                                                      (liveness)
   ``copy_pipeline.m``  1        the bypass window is one word short  source byte not in the bypass    ``copy_hazards``,
                                                                      window                           ``window_edge_offsets_57_to_63``
   ``copy_pipeline.m``  2        C4 takes the RAM data of the word    history byte read before it was  ``copy_hazards``,
                                 one stage behind                     written                          ``history_back_to_back``
   ``copy_pipeline.m``  3        the lane registers are loaded in C5  source byte never assembled      ``copy_hazards``,
                                                                                                       ``lane_registers_offsets_1_to_8``
   ``copy_pipeline.m``  4        the flag is cleared by block writes  history flag set over a changed  ``dict_after_long_block``
                                 below the base, not at a long        region, or without the region
                                 block's header                       check, dictionary byte missing
                                                                      from the history
   ``copy_pipeline.m``  5        the shadow is filled from address 0  history flag set over a changed  ``dict_lengths``
                                 and its last words are loaded in     region, or without the region
                                 that order                           check, source byte never
                                                                      assembled
   ===================  =======  ===================================  ===============================  ===============================

The two credit model mutations are covered by tests that were already in the
short set, and no new test was written for them. If the receiver accepted the
frame of the previous epoch in ``stale_epoch_frame``, its words would be read
without being charged, and the credit check would fail on the next credit
unit. If the last word of a frame were written before its check, the block of
``clock_stop_before_check`` would end GOOD, which the test reports. Neither
fault has been planted in the RTL to confirm this.

Mutation 4 gives the case of the grant count at model size. After the first
resync the controller grants its one buffer, and the egress holds the grant
when a test mode starts. The egress sends the end-of-epoch marker, starts
the pattern with the grant still counted, and leaves it with a resync unit.
The controller takes the resync, waits out the window and grants its empty
buffer again, so the egress holds two grants for one buffer. The invariant
on the free buffers reports this as the second grant is counted. Before the
invariant was added the run stopped one step later, at the second data unit
sent into the one buffer. ``egress_test_grants_held`` runs the same
sequence with four buffers at the top level.

The three mutations of the unit check give the cases below. Each is covered
by a test of the short set, and each test fails when the mutation is put
into the testbench's controller model or the RTL (``runs/integrity.md``).
The tests reach the same faults by other sequences than the model's, as
each paragraph says.

**Trailer taken after a failure (mutation 6).** The long block is sent, and
the engine writes its output and a GOOD trailer. The egress sends the
block's data unit without the trailer, as it does when the prefetch is dry,
and then the trailer in a unit of its own. The data unit fails its check,
and the controller with the mutation takes the trailer that follows as
GOOD. In the image the same case is a block of 600 bytes, whose first data
unit carries 64 words and whose second carries the rest with the trailer.
``egress_bit_error`` flips one bit in a unit of each type with four
streams running, bit 39 of a data unit that carries its trailer among
them, and a watcher fails the test if any trailer is taken GOOD between a
failure and the resync that ends its recovery. With the mutation put into
the controller model, the test reports seven such trailers.

**One unit poisoned (mutation 7).** The block is sent and its GOOD trailer
waits in the output FIFO. A reset of the ``tx_clk`` domain flushes the
trailer and drops the link, and the engine writes its end-of-epoch marker at
the abort. The marker is upset, reads as a data word, and is dropped by the
abort discard, so no unit carries it. With the mutation no unit fails, no
end-of-epoch record ever arrives, and the block is never resolved. As
specified, every unit after the parity error is poisoned, so the next credit
unit fails and the controller's reset brings a new drop and its marker.
``output_fifo_parity`` flips a bit through EGRESS_INJECT in a data
word, a trailer and an end-of-epoch marker while four streams run, and
fails if any unit passes its check between the first poisoned unit and
the resync. With an egress that poisons one unit only, it reports four
such units. The model's own sequence, a marker that reads as data and is
dropped by the abort discard, is not built at the top level.

**No second reset (mutation 8).** After the first resync the controller
grants its buffer. A credit unit fails its check, the controller resets the
egress, and the resync sent after the release vanishes. The controller with
the mutation waits for it forever, never grants again, and the egress holds
no grant. ``egress_lost_resync`` fails a data unit and then the resync after the
controller's reset, once by a bit of its check beat and once by its
header's frame-lane bit, and expects one more reset through the 10 us
time-out and traffic on every stream. Without the second reset it times
out waiting for the recovery. A poison request written while the egress is
held in reset is dropped, which the test also checks.
