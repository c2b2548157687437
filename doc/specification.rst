hornbeam-lzd specification
==========================

The hornbeam-lzd image decodes four independent streams of LZ-compressed
blocks on an LFE5U-85F-8BG381. Compressed data arrives over a
source-synchronous LVDS link on the left side of the device (the ingress),
is split by stream into four input FIFOs, is decoded by four identical
engines, and leaves as framed, decompressed data over a wider LVDS link on the
right side (the egress). A 25 MHz SPI port on the top bank gives the
controller's management CPU the registers, the counters and access to the
configuration flash.

Stream *n* is always decoded by engine *n*. Each stream owns its history,
its credits and, from the second release, its preset dictionary, so the
binding is static. Every stream is decoded in order, so the egress never
restores block order. It only interleaves the frames of the four engines on
one link and keeps each block's trailer behind the block's last data frame.

Byte order is little-endian everywhere. Byte *j* of a 32-bit or 64-bit
word is bits ``[8j+7:8j]``. Every CRC-32 in this document is the IEEE 802.3
CRC (reflected, polynomial 0x04C11DB7, initial value 0xFFFFFFFF, final
XOR 0xFFFFFFFF). Its check value for the ASCII string ``123456789`` is
0xCBF43926.

Block format
------------

A block is decoded on its own. A block is a 12-byte header followed by a
token stream. The end of the block is given by the link framing, never by
its tokens, so a malformed token stream cannot make an engine lose the block
boundary.

.. table:: Block header

   =======  ======  ===============================================
   Bytes    Field   Meaning
   =======  ======  ===============================================
   0 to 1   tag     block tag, returned in the trailer
   2        flags   bit 0: use the stream's preset dictionary,
                    bits 7 to 1 must be zero
   3        dict    dictionary identifier when bit 0 of byte 2 is
                    set, otherwise must be zero
   4 to 7   length  decompressed length in bytes, 1 to 65,536
   8 to 11  crc     CRC-32 of the decompressed bytes
   =======  ======  ===============================================

A token starts with a token byte. Its high nibble is the literal-length
nibble and its low nibble the match-length nibble. A literal-length nibble
of 15 is followed by extension bytes that are added to it, and each
extension byte of 255 means that another follows. The literals come next.
If the literals end exactly at the end of the block, the token is the last
one and carries no match, and its match-length nibble must be zero.
Otherwise a 16-bit offset (1 to 65,535) follows, and then, if the
match-length nibble is 15, its extension bytes in the same form. The match
length is the nibble plus its extension plus 4. A match copies ``length``
bytes starting ``offset`` bytes back from the current output position, one
byte at a time, so an offset shorter than the length repeats the last
``offset`` bytes.

A block may also end directly after a match, with no literal-only token.
A block of 65,536 incompressible bytes is one token: a token byte, 257
extension bytes, and the literals.

Status codes
~~~~~~~~~~~~

Every block that an engine starts ends with exactly one trailer that carries
one status code.

.. table:: Status codes

   ====  ========  ==========================================================
   Code  Name      Reported when
   ====  ========  ==========================================================
   0     GOOD      the block decoded to its declared length and its CRC-32
                   matched
   1     LINK      the link dropped, or a domain reset flushed the stream,
                   while the block was open, or a drop discarded some of
                   its data at the egress
   2     ABORT     the stream's soft reset was asserted while the block was
                   open
   3     PARITY    a history byte read for a match, or a dictionary byte
                   read from the shadow for the block, failed its parity
                   check
   4     HEADER    the declared length is 0 or above 65,536, a reserved bit
                   of the header is not zero, byte 3 is not zero without
                   the dictionary flag, or the dictionary flag is set and
                   the stream has no valid dictionary, its identifier
                   differs from byte 3, or an open or commit request is
                   waiting at the engine
   5     LENGTH    the block ends inside its header or inside a token, the
                   output would exceed the declared length, the last token
                   has a non-zero match nibble, the block ends with fewer
                   output bytes than declared, or a start of block arrives
                   while the block is open
   6     OFFSET    an offset is zero or larger than ``P + D``, where ``P``
                   is the bytes written so far in the block and ``D`` the
                   dictionary length (0 without the dictionary flag)
   7     CRC       the CRC-32 of the output differs from the header's
   ====  ========  ==========================================================

When several errors apply, LINK and then ABORT take precedence over any other
code, because they end the block from outside. Otherwise the first error in
stream order is reported, and the checks of one token are made in this order:
literal-length extension present, literals present, literals within the
declared length, offset present, offset valid (OFFSET), match-length extension
present, match within the declared length. A PARITY error is reported against
the token whose copy read the byte, and a parity failure of the dictionary
ahead of the block's first token. CRC is checked only when no other error
occurred.

After an error the engine writes no further data for the block, reads and
discards the block's input up to its end of block, and writes the trailer.
A block that ends inside its header is reported as LENGTH whatever its
header bytes hold, and its trailer carries the tag bytes that arrived, with
missing bytes as zero. The trailer's length field is the number of data bytes
that were written to the output for the block. For a GOOD block this is the
declared length. For an error trailer it is informative, because literals of
a run that the block end cuts short may already have been written 8 at a
time, and every byte of the block must be treated as bad. No path depends on the content of a malformed block to
terminate.

Ingress link
------------

The ingress has eight data lanes, a frame lane and a forwarded clock. Each
lane runs at 500 Mb/s, double data rate on the 250 MHz forwarded clock, and
delivers 4 bits per ``rx_clk`` cycle (125 MHz). Four bit times make one
*beat*. At bit time *t* (0 to 3) the eight data lanes carry byte *t* of the
beat, lane *k* carrying bit *k*, so a beat is 4 bytes and the raw rate is
500 MB/s. In this document a lane's 4 bits of one beat are written as a
nibble whose bit *t* is the bit of bit time *t*.

The forwarded clock is centre-aligned to the data at the transmitter. Lane
to lane skew at the pins must stay below one bit time (2 ns).

.. table:: Frame-lane codes, ingress

   ======  =====  ==========================================
   Code    Name   Beat
   ======  =====  ==========================================
   0x3     T      training; every data lane also carries 0x3
   0xD     M1     deskew marker, first beat; every data lane also carries 0xD
   0x4     M2     deskew marker, second beat; every data lane also carries 0x4
   0x5     H      frame header (two beats)
   0xA     P      frame payload
   0x6     C      frame check
   ======  =====  ==========================================

Training and lock
~~~~~~~~~~~~~~~~~

The controller sends the training sequence whenever it has no frame to
send. The sequence repeats every 16 beats. It is the two marker beats M1 and
M2 followed by 14 T beats, and all nine lanes carry the same nibble in every
beat. The controller never starts a frame between M1 and M2, and the
sequence continues where it stopped after each frame. While the link is
down the controller sends nothing else, so the sequence is then exactly
periodic.

The training nibble 0x3 has two transitions per beat and its four rotations
are all different, so it fixes a lane's bit boundary. It cannot fix the
beat. The DELAYF range (3.2 ns) is wider than a bit time, so a lane can
centre on the neighbouring eye and sample the bit before or after the one
that the other lanes sample. Where the beat boundary falls between those two
bits, the lane is one beat early or late, and 0x3 looks the same. The marker
gives every lane a common beat to align on.

After the ingress leaves reset the receiver trains the nine lanes in these
steps:

1. It sweeps each lane's DELAYF from tap 0 to tap 127. At each tap it waits
   24 beats and then watches 64 beats. A tap is good when every raw nibble
   equals the raw nibble 16 beats (one period) earlier and at least two
   consecutive raw nibbles are the same rotation of 0x3. That rotation is
   the lane's reference.
2. It sets each delay to the centre of the lane's longest run of good taps,
   watches 64 beats there again, and picks the rotation that turns the
   reference into 0x3.
3. It looks for M1 followed by M2 in every lane's aligned nibbles. The lane
   that shows the marker first opens a window of two more beats, and every
   lane notes the beat (0, 1 or 2) of the window in which its marker ends.
   Each lane is then delayed by the latest lane's beat minus its own, so it
   waits 0 to 2 beats for the latest lane.
4. The link is up (locked) after 256 beats in which all nine delayed lanes
   carry the same nibble, that nibble is 0x3, 0xD or 0x4, and every marker
   ends on all nine lanes in the same beat, at least once.

While the link is up the delays, rotations and beat delays are held, and
the receiver no longer looks at the marker. Any failed step restarts the
sweep.

The marker also checks the bit order of each lane. The lane's nibbles are
matched a second time with the four bits of each raw nibble reversed, as a
capture cell with the opposite data pin order would deliver them. No
rotation or beat offset of the training sequence read in reversed order
contains M1 followed by M2, and the unit tests of the reference model check
this for every case. A lane whose marker appears only in reversed order is
therefore never taken for a good lane, because 0x3 reversed is 0xC, which is
only another rotation of 0x3.

.. table:: Training faults (``LINK_STATUS`` bits 7 to 4)

   ====  =========================  ==================================================
   Code  Fault                      Lanes named (``LANE_n`` bit 12)
   ====  =========================  ==================================================
   0     none, or the link is up    none
   1     no marker                  none. No lane showed the marker within 48 beats
                                    of the search, or no marker ended on all nine
                                    lanes together while qualifying.
   2     beat skew out of range     the lanes outside the two-beat window, or the
                                    lanes inside it when they are fewer than five
   3     reversed bit order         every lane whose marker appeared in reversed
                                    order during the search
   4     lanes disagree             none. The delayed lanes differed, or a marker
                                    ended on some lanes only, while qualifying.
   ====  =========================  ==================================================

The fault is held until the next fault or until the link is up. A reset of
the ``rx_clk`` domain and a link drop clear it. The receiver keeps
retraining, so a fault that goes away ends in lock without any action from
you.

Eye report
~~~~~~~~~~

Step 1 of training judges every tap of every lane, and the receiver keeps
those judgements as the eye report, so that you can see each lane's eye on a
board without a logic analyser. Each lane has a working map of 128 bits in
the ``rx_clk`` domain, and bit *i* is set when tap *i* was good in the sweep.
At the end of every sweep the receiver copies the nine maps, each lane's
longest run of good taps (its first tap and its length) and the number of
completed sweeps into a held report. The held report has no reset, so it
survives link drops and resets of the ``rx_clk`` domain. The sweep count
counts every sweep that reached its last tap since the device was
configured, modulo 65,536.

The report is taken at the end of every sweep, not only when step 2
follows. A lane with no good tap stops training before step 2, and its
empty map is the report that bring-up needs most. Such a lane shows a run
length of 0 and a first tap of 0. When step 2 follows, each lane's chosen
tap in ``LANE_n`` equals its first tap plus half of its run length less
one, rounded down.

The register port keeps its own copy of the report in the ``mgmt_clk``
domain and serves every read from it at once, so a read never waits on
``rx_clk`` and the port keeps answering with the forwarded clock stopped.
The copy is refreshed in the background, one 32-bit word per pass of the
status snapshot, and every word carries the sweep count of the report that
it belongs to. The copy is *complete* when the last 45 words received (36
map words and 9 lane words) all carry the same sweep count. A new sweep
therefore reaches the copy within about 10 us of its end, and a read in that
time may mix two sweeps. The freeze bit stops the refresh. Set while the
copy is complete, it stops the copy at once. Set while a refresh is under
way, it lets the refresh finish and then stops the copy. To read a
consistent report you set freeze, wait until ``EYE_STATUS`` shows frozen,
read the words, check that the sweep count in ``EYE_STATUS`` has not
changed, and clear freeze.

A management reset clears the copy and the freeze bit. The map and lane
words then read 0 and ``EYE_STATUS`` shows no report until a sweep that
ends after the reset has been copied in full. Words of the sweep that was
current at the reset are not taken again. While the ingress is held in
reset (a link drop, an egress test mode) no sweep runs and the report keeps
the last one.

The tap step of DELAYF is taken as 25 ps, so the 128 taps span 3.2 ns. This
figure is assumed, not measured, so read the map in taps and convert it to
time only with a figure measured on your board.

Frames
~~~~~~

A frame is two header beats, 1 to 64 payload beats and one check beat, in
that order, with nothing between them. Frames may follow each other
directly or be separated by training beats, the marker beats included.

.. table:: Ingress frame header (8 bytes)

   =======  =================================================
   Byte     Content
   =======  =================================================
   0        frame type, 0x01 (data)
   1        bits 1 to 0: stream; bit 2: start of block (SOB);
            bit 3: end of block (EOB); bits 7 to 4 zero
   2        payload length minus one (1 to 256 bytes)
   3        link epoch
   4 to 7   zero
   =======  =================================================

The payload is ``ceil(length / 4)`` beats, and the bytes after the payload
in the last beat are zero. The check beat carries the CRC-32 of the header
and payload beats as sent, padding included.

A block starts at the first payload byte of a frame with SOB and ends at
the last payload byte of a frame with EOB. A one-frame block has both. A
frame carries bytes of one block only, and every frame without EOB carries a
multiple of 8 payload bytes.

The receiver drops the link on any of these framing errors: a frame-lane
code that is not in the table, a code out of sequence, a frame check that
fails, a frame type other than 0x01, a non-zero reserved field, a frame
without EOB whose length is not a multiple of 8, or a write into a full
stream FIFO. A frame whose epoch differs from the current link epoch is
checked as usual and then discarded without writing or counting anything,
and the stale-frame counter is incremented.

Dispatch
~~~~~~~~

Dispatch pairs the payload beats of a frame into 72-bit FIFO words and
writes them into the stream's FIFO. A frame's last word is written even when
it holds fewer than 8 bytes, so a block's end is never held back waiting for
the stream's next frame. Every word of a frame except the last is written
as it is assembled. The last word is held until the frame check has passed,
and it is discarded if the check fails. A block therefore cannot end until
every one of its frames has passed its check.

.. table:: Stream FIFO word (72 bits)

   ========  ===========================================
   Bits      Content
   ========  ===========================================
   63 to 0   up to 8 bytes, byte 0 first in stream order
   67 to 64  valid byte count, 1 to 8 (an engine takes 0 or a value
             above 8 as 8)
   68        SOB: first word of a block
   69        EOB: last word of a block
   71 to 70  zero
   ========  ===========================================

Each stream FIFO holds 1,024 words. It is four PDPW16KD in 512 by 36 mode
(two for each half of the depth), written at ``rx_clk`` and read at
``dec_clk``. The plan's 512 words fall short on legal 2:1 data (see Rates).

Ingress credits
~~~~~~~~~~~~~~~

One credit is one FIFO word. A stream has 1,024 credits. The controller
charges a frame ``ceil(length / 8)`` credits, which is exactly the number of
words that dispatch writes for it. The egress returns, in every credit word,
the absolute 16-bit count of words read from each stream FIFO in the current
epoch. The controller's free credits for stream *n* are
``1024 - (sent_n - read_n) mod 65536``. A lost or repeated credit word
therefore corrupts nothing.

The controller takes the link state and the epoch from every egress header,
not only from credit units. It sends a frame only while the last header it
received says that the link is up, with that header's epoch in the frame
header, and only while it holds enough credits. It zeroes its sent and read
counts whenever a header says that the link is down or carries a new epoch,
and it never sends the rest of a block whose epoch has ended.

Link drop and epochs
~~~~~~~~~~~~~~~~~~~~

The link epoch is an 8-bit number held by the link supervisor. It is 1 after
power-up and is incremented at every link drop, skipping 0, which the
controller uses for "no epoch known".

The link drops on a framing error, on loss of the forwarded clock (no
``rx_clk`` activity for 1 us), on a reset of the ``rx_clk``, ``dec_clk`` or
``tx_clk`` domain, and on the retrain bit of the control register. A drop
runs this sequence:

1. The supervisor asserts ``link_flush`` and abort. The egress marks the
   link down as soon as it sees ``link_flush`` and acknowledges it in the
   same cycle. Abort reaches the engines four ``osc_clk`` cycles later.
2. Once the egress acknowledge has passed two ``osc_clk`` flops, the
   supervisor holds the ingress domain and the four stream FIFOs in reset,
   with their words-read counts, and five cycles after that the epoch is
   incremented. The egress therefore never reports the link up with a count
   from after the flush, nor with the new epoch while the receiver is in
   reset.
3. Each engine that has a block open ends it with a LINK trailer at once,
   writes an end-of-epoch marker behind its last trailer, and acknowledges
   once the marker is in its output FIFO. From the first cycle in which the
   egress sees abort until it sends a stream's end-of-epoch marker, it
   discards the data word at the head of that stream's output FIFO in every
   cycle in which it holds no grant and no unit of the stream is chosen or
   being sent. It still sends every trailer, as LINK for a block that lost
   data words this way, and then the marker as usual.
4. Once every engine has acknowledged and every domain is out of reset, the
   supervisor releases the ingress and the FIFOs. Each engine then discards
   input until a word with SOB.
5. The receiver trains, and the link comes up in the new epoch.

The discard makes a drop independent of the credit line, because trailer
and end-of-epoch units need no grant. An end-of-epoch marker needs room for
the engine's retire queue (32 words) and the marker in its output FIFO, and
in every ``tx_clk`` cycle each stream either sends a data word on a grant
or can discard one, so a drop
ends (``link_flush`` released) within 10 us of its cause whatever the
controller does with the credit line, provided that the cause has gone and
every domain is out of reset. The data words that are still ahead of the
marker when the drop ends are sent or discarded after it by the same rule.
A block whose data units all went out keeps the status of its trailer.

An end-of-epoch record for epoch *E* tells the controller to fail every block
of that stream that it sent in epoch *E* or earlier and that has no trailer.
Epochs are compared in serial-number order (modulo 255, skipping 0), so a
record that arrives late never fails a block of the next epoch. If a
``dec_clk`` or ``tx_clk`` reset starts while a drop is in progress, it flushes
the output FIFOs and the end-of-epoch markers already written. The supervisor
then withdraws abort, waits for every acknowledge to fall and asserts abort
again once the reset is over, so every stream gets one fresh marker. For a
``dec_clk`` reset abort is withdrawn as soon as the supervisor sees the
reset, while the engines are still held in it: an engine leaves its reset
with its abort synchronizer cleared, so an abort still high then would read
as a rise and the engine would write a marker for it and another for the
repeat. For a ``tx_clk`` reset abort is withdrawn once the reset is over, so
that the egress finds abort high when it leaves the reset and counts the
markers as owed (section Egress test patterns). Every source of a domain
reset holds it for far longer than the 3 ``osc_clk`` cycles that the
supervisor takes to see it.

Credit words keep flowing while the link is down. They carry link-down, the
new epoch and zero counts, and the controller ignores their counts. The
counts restart from zero only with the stream flush of step 2, and the link
is reported up only after the FIFOs have left reset, so the Gray-coded count
never jumps across the crossing while it is in use. A ``dec_clk`` or
``rx_clk`` reset clears the stream FIFOs at once but leaves their counts,
which the drop that the reset causes then restarts. The words lost in such a
reset stay charged to the controller until its counts are zeroed by the
link-down header.

A reset of the ``dec_clk`` or ``tx_clk`` domain also flushes the four output
FIFOs. Trailers waiting in them are lost, and the end-of-epoch records that
follow tell the controller to fail every block of the stream that has no
trailer. The output FIFOs stay in reset, refusing every word, until both
domains are out of reset and the engines have had abort for 15 ``osc_clk``
cycles. An engine turns every trailer that it has not yet written into LINK
while abort is high, so no block that lost words in the flush is reported
GOOD.

A board reset sends no end-of-epoch record. Every block that has no trailer
when the resync unit after an egress reset arrives ends failed, so the
controller fails such blocks at that resync and takes no later trailer for
them.

After a framing error the receiver writes nothing more until the link has
been flushed. With no block open, an engine discards every word without SOB.

Decode engine
-------------

An engine reads its stream FIFO, checks each block's header, decodes the
tokens, writes the output into its history and its output FIFO, computes
the CRC-32 and writes the trailer.

The parser holds a 32-byte input window of four 8-byte slots, refilled 8
bytes a cycle. It decodes every byte position of the window in parallel as a
possible token start (token length, whether the token fits one cycle, where
the next token starts), so the token-boundary loop is a selection of a
precomputed next position, and the parser takes one token a cycle. The
position is kept one-hot, so the loop never decodes a binary value. The
per-position decode may lag the window by up to three cycles. That is safe
because the pointer cannot come back to a refilled slot in fewer than four
one-cycle tokens.

The sequencer issues one output word of at most 8 bytes each cycle from one
token, its remaining literals first and then its match bytes. A token whose
literals and match total 8 bytes or fewer takes one cycle. It checks every
offset against the bytes written so far and every length against the
declared length.

Copy pipeline
~~~~~~~~~~~~~

The history holds the block's output in 8 banks, one per byte lane
(position modulo 8). Each bank is four DP16KD of 2,048 by 9 bits, a byte
and its even parity bit. Port A writes each output word at its unaligned
position with per-lane enables. Port B reads 8 consecutive bytes from any
position, each bank reading its own row, and a rotator restores the byte
order. Every byte read from the history is parity checked.

The copy pipeline has these stages. An output word with *c* bytes is at
positions ``P`` to ``P + c - 1`` of the block.

.. table:: Copy pipeline

   =====  ==================================================================
   Stage  Action
   =====  ==================================================================
   C0     accept the word from the sequencer, compute ``P`` and the source
          position ``P + lits - offset`` of its first match byte, issue the
          history read when the offset is 64 or more. A shadow word issues
          the read of its shadow row instead
   C1     RAM address registered. A shadow word takes its row from the
          shadow and checks the parity of its dictionary bytes
   C2     RAM data out, parity check
   C3     RAM data rotated into source order
   C4     assemble the word: literals, then match bytes from the rotated RAM
          data (offset 64 or more), from the 64-byte bypass window read in C3
          (offset 9 to 63), or from the last byte assembled in each lane
          (offset 1 to 8, replicated within the word), then shift the word
          into the bypass window and load the lane registers. A shadow word
          is shifted in and loaded as it came from the shadow
   C5     write the word into the history (port A), feed the packer. A
          shadow word is written with the parity bits read from the shadow
          and does not reach the packer
   =====  ==================================================================

The bypass window is read in C3 for sources 9 to 63 bytes back. The word
that is in C4 is not in the window yet, so sources 1 to 8 bytes back are
taken in C4 from a register that holds the last byte written to each lane.

A word that reads the history in C0 sees only words that finished C5
before that cycle, so the five words in C1 to C5 (up to 40 bytes) are not
yet readable. Every source byte of an offset of 64 or more lies at least 57
positions back, which is behind them. The bypass window holds the last 64
bytes assembled in C4, so it serves every offset from 1 to 63 without a
stall. For offsets below 8, match byte *j* of the word (counting from 0
after the literals) is the byte at word position ``lits - offset +
(j mod offset)``, where a negative position is read from the lane registers
and a non-negative one from the literals or earlier match bytes of the same
word. The lane registers must be loaded in C4. Loading them in C5 gives
wrong bytes for back-to-back words (the copy-pipeline model's mutation).

Output
~~~~~~

The packer collects output words into full 8-byte words, so only a block's
last data word can be partial. The CRC-32 runs on the packed words, 8 bytes
a cycle, with a byte-count-aware last word. At the end of the block the
retire stage compares the CRC and the length and writes the trailer behind
the last data word.

.. table:: Output FIFO word (72 bits)

   ========  ======================================================
   Bits      Content
   ========  ======================================================
   63 to 0   data word: up to 8 bytes, byte 0 first;
             trailer: see the trailer payload;
             end-of-epoch: bits 7 to 0 are the epoch that ended
   65 to 64  kind: 0 data, 1 trailer, 2 end-of-epoch
   66        first data word of a block
   70 to 67  byte count of a data word, 1 to 8
   71        parity: the XOR of bits 70 to 0 (section Output FIFO parity)
   ========  ======================================================

Each output FIFO holds 512 words (4 KB), two PDPW16KD written at
``dec_clk`` and read at ``tx_clk``.

Preset dictionary
-----------------

Each stream can hold a preset dictionary of 1 to 4,096 bytes, which you load
over the register port (*hornbeam-lzd interface*, section *Loading a
dictionary*). A block with bit 0 of header byte 2 set is decoded as if the
dictionary's bytes had been written just before its first byte. Its CRC-32
and its trailer length cover the block's own output only.

Each engine keeps its stream's dictionary in a shadow of 4 KB with byte
parity. The shadow is two PDPW16KD of 512 by 36 bits, written 4 bytes at a
time from ``mgmt_clk`` and read 72 bits wide at ``dec_clk``. Row *r* holds
history addresses ``8r`` to ``8r + 7``, with byte *j* in bits ``8j+7:8j`` and
its even parity bit in bit ``64 + j``.

History layout
~~~~~~~~~~~~~~

Every block starts at history address 4,096, whether or not it uses the
dictionary, and block position ``P`` is at history address
``(4096 + P) mod 65536``. A dictionary of *D* bytes is placed right-aligned
at shadow and history addresses ``4096 - D`` to 4,095. The base is a multiple
of 8, so the lane of a byte is still ``P mod 8``, and a match that reaches
back past the block's first byte reads the dictionary through the copy
unit's usual address path. In a dictionary block the sequencer's count of
bytes written starts at *D*, so an offset is valid up to ``P + D``.

A block declared longer than 61,440 bytes writes its positions from 61,440
on into addresses 0 to 4,095, over the dictionary. Inside that block the
overwritten bytes are already out of reach. The dictionary byte at address
*a* is overwritten at position ``a + 61440``, and reading it from there would
take an offset of 65,536, one more than the largest. The region is lost for
the blocks that follow, though, and the history flag records that.

History flag
~~~~~~~~~~~~

The sequencer of each engine keeps a flag that says that the history holds
the current dictionary.

.. table:: History flag

   ==================================================  ==========
   Event                                               Flag
   ==================================================  ==========
   header of any block declared longer than 61,440     cleared
   bytes accepted
   commit served by the engine                         cleared
   ``dec_clk`` reset                                   cleared
   last copy word issued                               set
   copy or bypass word written into the history        unchanged
   copy stopped by a soft reset or a link drop         unchanged
   ==================================================  ==========

Only a block declared longer than 61,440 bytes can write below address 4,096,
because the length check ends every shorter block first. The flag is cleared
when such a header is accepted, not when the history is written there. The
last word of a 61,448-byte block is still in C1 to C4 when the next header is
accepted, and the copy words are themselves writes below 4,096. A dictionary
block declared longer than 61,440 bytes takes its copy decision from the flag
as it was before its own header, and its copy leaves the flag clear.

Copy and bypass load
~~~~~~~~~~~~~~~~~~~~

When the sequencer accepts the header of a dictionary block that passes its
checks, it issues shadow words, one a cycle, ahead of the block's first
token. With the flag clear it copies the whole dictionary into the history.
With the flag set it issues only the last 8 rows, which load the bypass
window and the lane registers.

.. table:: Shadow words of a dictionary block

   ===========  ===========  ==========================================  ===================
   History      Operation    Shadow rows                                 Words
   flag
   ===========  ===========  ==========================================  ===================
   clear        copy         ``min(floor((4096 - D) / 8), 504)`` to 511  ``ceil(D / 8)``,
                                                                         at least 8
   set          bypass load  504 to 511                                  8
   ===========  ===========  ==========================================  ===================

A shadow word enters the copy pipeline at C0 as an 8-byte literal word at
history address ``8r`` and passes C1 to C5 as the copy pipeline table
describes. It does not count toward ``P`` or move the block position, and it
gives the packer, the CRC, the output FIFO and the retire queue nothing.
Because rows 504 to 511 are always the last shadow words, the bypass window
and the lane registers hold history addresses 4,032 to 4,095 when the block's
first token reaches them. A first match with an offset of 1 to 63 therefore
takes dictionary bytes and never bytes of the previous block.

A soft reset or a link drop stops a copy. The block ends ABORT or LINK as
usual, and the flag stays clear, so the next dictionary block copies again.

Shadow parity
~~~~~~~~~~~~~

Every shadow byte at address ``4096 - D`` or above is parity checked when it
is read, whether for a copy, a bypass load or the read-back of a commit. A
failure in a copy or a bypass load ends the block PARITY before its first
token, so no byte of the block reaches the output. Any failure sets the
engine's shadow parity failure bit, which stays set until the engine serves
the next open. The bytes below ``4096 - D`` in the first row of a copy are
not checked, because no offset reaches them.

The parity bits are written into the history as read from the shadow, so a
later history read checks the dictionary bytes again. The parity inject bit
of CONTROL inverts them there as it does for every history write.

Loading
~~~~~~~

The engine holds its own view of the dictionary (valid, length *D*,
identifier and the parity failure bit) in registers that have no reset, so
only a new configuration clears it, and then to no valid dictionary. It
serves two requests from the register port, which cross to ``dec_clk`` by
toggle handshakes (*hornbeam-lzd clock crossings*).

An open is served only when no copy or bypass load is running. It makes the
dictionary invalid, clears the parity failure bit and takes the new *D*.
A commit makes the engine read the dictionary back from the shadow, compute
its CRC-32 in address order and check its parity. It then makes the
dictionary valid with the new identifier, clears the history flag and
returns the CRC with its acknowledge. While either request waits, every
dictionary header ends HEADER and no copy starts. The register port writes
the shadow only while a load is open, and the engine never reads it for a
copy then.

A request is served only while ``dec_clk`` is out of reset. One that arrives
during the reset waits and is served after it, and a read-back that the
reset interrupts starts again.

Dictionary across resets
~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Dictionary after a reset of one domain

   =================  ==============================================================
   Reset alone        Dictionary
   =================  ==============================================================
   management         kept, unless a load was open. The open was then served, and
                      with no commit to follow the stream has no valid dictionary
   ``dec_clk``        shadow, valid bit, length and identifier kept. The history
                      flag is cleared, so the next dictionary block copies. A
                      waiting request is served after the reset
   ``rx_clk``         kept. Open blocks end LINK as for any drop
   ``tx_clk``         kept. The drop runs as usual
   stream soft reset  kept. A copy in progress stops, the open block ends ABORT and
                      the history flag is not set
   board              every domain at once, so kept unless a load was open
   =================  ==============================================================

Copy cost
~~~~~~~~~

Every dictionary block costs 8 ``dec_clk`` cycles for its bypass load or up
to 512 for a copy. A copy runs only after a block declared longer than
61,440 bytes, a ``dec_clk`` reset or a commit. Resets and commits are rare,
so in traffic the engine pays at most one 512-cycle copy per long block,
which is at least 61,441 bytes of output. The table sets these cycles
against the decode cycles of the output, at the engine's measured 5.9 bytes
a cycle with one stream loaded and at its 2:1 floor of 24/7 (3.43) bytes a
cycle.

.. table:: Cost of shadow words

   ==============================  ==========  ===============  =====  ===========
   Case                            Rate        Decode cycles    Added  Cost
                                   (bytes a
                                   cycle)
   ==============================  ==========  ===============  =====  ===========
   copy after a 65,536-byte block  5.9         11,108           512    4.6 percent
   copy after a 65,536-byte block  3.43        19,115           512    2.7 percent
   copy after a 61,441-byte block  5.9         10,414           512    4.9 percent
   copy after a 61,441-byte block  3.43        17,920           512    2.9 percent
   bypass load, 1,024-byte block   3.43        299              8      2.7 percent
   bypass load, 96-byte block      3.43        28               8      29 percent
   ==============================  ==========  ===============  =====  ===========

With a copy after every shortest long block, the engine floor on 2:1 data
falls to 61,441 bytes in 18,432 cycles, which is 3.33 bytes a cycle. A
96-byte dictionary block takes at most 36 cycles, which is 2.67 bytes a
cycle. Both stay above the 2.14 bytes a cycle of the aggregate target, and
the second also above the 2.22 that each engine must deliver to keep up with
the egress on 96-byte blocks (775.8 MB/s over four engines). The 750 MB/s on
2:1 data therefore holds for dictionary blocks.

Egress link
-----------

The egress has sixteen data lanes, a frame lane and a forwarded clock, each
at 500 Mb/s, so a beat is 64 bits per ``tx_clk`` cycle and the raw rate is
1,000 MB/s. At bit time *t* the data lanes carry bits ``16t + 15`` to ``16t``
of the beat, lane *k* carrying bit ``16t + k``. The forwarded clock is
centre-aligned to the data using the egress PLL's 90-degree output.

.. table:: Frame-lane codes, egress

   ======  =====  ===========================================
   Code    Name   Beat
   ======  =====  ===========================================
   0x3     T      idle; the data lanes alternate 0xD and 0x4
   0xC     H      header of a unit
   0xF     P      payload of a unit
   ======  =====  ===========================================

Every egress frame-lane code holds its value over bit times 0 and 1 and over
bit times 2 and 3, and the controller must decode it from bits 1 and 3 only.
The frame lane is an emulated LVDS25E output that reaches the pins later
than the data lanes, and holding each bit for two bit times keeps bits 1 and
3 clear of its transitions (``doc/timing_budgets.rst``). The value 0x0 is
not a code. Every egress lane is low while the ``tx_clk`` domain is in
reset, whatever the source of the reset, and for two beats after it, and the
controller must not take such beats for units. A serializer with reversed
bit order swaps T and H and leaves P unchanged, and its idle beats then show
0xB and 0x2 on the data lanes at one bit phase.

Everything on the egress is sent as a *unit*: one header beat, its payload
beats and a check beat. The check beat is the unit's last P beat, so a unit
ends at the next H or T beat, and the beat before that is its check beat.

.. table:: Egress header beat (64 bits)

   ==========  ====================================================
   Bits        Content
   ==========  ====================================================
   3 to 0      unit type: 1 data, 2 trailer, 3 credit,
               4 end-of-epoch, 5 resync
   5 to 4      stream (data, trailer and end-of-epoch units)
   6           first data unit of a block
   7           ingress link up
   15 to 8     current link epoch
   31 to 16    absolute count of grants received since the egress left
               reset, modulo 65,536
   39 to 32    end-of-epoch: the epoch that ended; otherwise zero
   55 to 40    zero
   63 to 56    CRC-8 (polynomial 0x07, initial value 0) of bytes 0 to 6
   ==========  ====================================================

.. table:: Egress units

   ============  ==========================================  ===========
   Unit          Payload beats ahead of the check beat       Beats sent
   ============  ==========================================  ===========
   data          1 to 64 beats of block data, 8 bytes a      3 to 67
                 beat, then the block's trailer beat when
                 it rides in the unit; only the block's
                 last data beat can be partial, and the
                 trailer's length says how much of it is
                 valid
   trailer       one trailer beat                            3
   credit        one beat: bits ``16n + 15`` to ``16n`` are  3
                 the words read from stream FIFO *n* in the
                 current epoch
   end-of-epoch  none                                        2
   resync        none                                        2
   ============  ==========================================  ===========

.. table:: Trailer beat (64 bits)

   ==========  ====================================================
   Bits        Content
   ==========  ====================================================
   15 to 0     tag
   23 to 16    status code
   31 to 24    zero
   63 to 32    bytes written for the block
   ==========  ====================================================

The scheduler takes the four output FIFOs in round robin. A data unit for
stream *n* is started only when the egress holds a grant and either 64 data
words of the stream are in its FIFO or a trailer or end-of-epoch marker is
there. It carries up to 64 data words and stops at a trailer or
end-of-epoch marker, at the first word of another block, when the prefetch
runs dry or after 64 words. If the stream's next word is the block's trailer
when the unit stops, the trailer rides in the unit as its last payload beat.
A trailer therefore goes in a unit of its own only when the block's last
data word had gone out and the trailer had not yet reached the egress.
Trailer, credit, end-of-epoch and resync units need no grant. A credit unit
is sent at the first unit boundary 96 or more beats after the previous
credit header, and the longest unit is 67 beats, so credit words are at
most 162 beats apart (section Rates and margins gives the reason for 96).

After a data, trailer or end-of-epoch unit of stream *n*, the next unit of
these three types goes to the first of streams *n* + 1, *n* + 2, *n* + 3 and
*n* (modulo 4) that can start one. Credit and resync units leave the rotation
where it is, and after a reset it starts at stream 0. A trailer or
end-of-epoch marker takes part in every choice made 8 beats or more after it
reached the head of its FIFO.

Unit check
~~~~~~~~~~

Every unit's check beat lets the controller find a corrupt unit before it
takes anything from it. The header's CRC-8 stays, so a unit can be routed as
it arrives, but nothing in a unit is used until its check beat has passed.

.. table:: Check beat (64 bits)

   ==========  ====================================================
   Bits        Content
   ==========  ====================================================
   31 to 0     CRC-32 of the header beat's 8 bytes, each payload beat's
               8 bytes and then bytes 4 to 7 of this beat, in that order
   38 to 32    payload beats ahead of the check beat (0 to 65)
   39          trailer rides: the last payload beat is the block's trailer
               (data units only)
   63 to 40    zero
   ==========  ====================================================

Bits 63 to 32 are covered by the CRC in bits 31 to 0, so a single bit error
can neither turn a data beat into a trailer nor hide a trailer that rides
in a unit. A *poisoned* check beat carries the CRC in bits 31 to 0
inverted, so the unit always fails its check. The egress poisons units on
request (``EGRESS_INJECT``) and after an output FIFO parity error.

The check is computed behind the framer and ahead of the test-pattern
multiplexer and the output registers, so the path from the framer to the
ODDRX2F inputs gains no logic level. It adds one beat of egress latency.

A 96-byte block takes a header, 12 data beats, its trailer and the check
beat, 15 beats as in release 2.1. A 512-byte data unit takes 66 beats and
67 when the block's trailer rides in it.

Output FIFO parity
~~~~~~~~~~~~~~~~~~

Bit 71 of every output FIFO word is its parity bit, the XOR of bits 70 to
0. Every writer sets it: the packer for data words, the retire stage for
trailers (after it has set their final status) and for the end-of-epoch
markers of the abort path. The egress checks the parity of every word that
it reads from an output FIFO, whether the word is then sent or discarded.

A parity error can have changed the word's kind, its first-word flag or its
byte count, so nothing that the egress reads afterwards can be trusted. From
the error on, the egress poisons the check beat of every unit that it sends
until the ``tx_clk`` domain is next reset. The unit that carries the bad word
goes after the read, so it is poisoned too. The egress changes nothing else,
and the engines, the drop sequence and the credit rules do not see the
error. The controller recovers as it does from a link error, and its reset
of the egress flushes the output FIFOs and ends the poisoning.

``EGRESS_ERRORS`` records the first failing FIFO, the number of parity errors
and the number of poisoned units. The record is kept in the ``mgmt_clk``
domain and is cleared only by a management reset or a write to the
register, so that the egress reset of the recovery keeps the record of what
caused it.

Receiving units
~~~~~~~~~~~~~~~

The controller's receiver must follow these rules. A unit *fails* when any
of the following holds:

* its check beat's CRC differs from the CRC of what was received,
* its header's CRC-8 fails, or its type is not one of the five types,
* its payload beat count differs from bits 38 to 32 of its check beat, or
  lies outside the type's range (data 1 to 65, trailer and credit 1,
  end-of-epoch and resync 0),
* bit 39 of the check beat is set in a unit other than a data unit, or a
  data unit carries 65 payload beats without it,
* a P beat follows a T beat or a 0x0 beat, or an H beat follows another H
  beat.

A beat whose frame code reads 0x0 is the egress in reset and ends a unit
like a T beat. One bit error on the frame lane turns H into 0x0, which is
why a P beat after 0x0 is a failure. The receiver takes the data, a trailer, the credit counts,
the grant count, the link state and the epoch of a unit only once the
unit's check beat has passed.

Recovery
~~~~~~~~

A failed unit can be any unit: data, a trailer, a credit unit, an
end-of-epoch marker or a resync, and the controller cannot trust the stream
or the type that it claims. It therefore recovers in one way from every
failure:

1. From the beat at which the unit fails it takes no trailer as GOOD. Every
   block that it has sent and whose trailer it has not taken by then is
   failed, and a trailer of such a block that arrives later is not taken.
2. It sets bit 2 of ``CONTROL`` and clears it again. The ``tx_clk`` reset
   flushes the output FIFOs, drops the link, clears the poisoning, and makes
   the egress send a resync unit and open the resync window.
3. It ignores failures in units whose header arrived before it had cleared
   the bit, because the reset cuts those units short. A failure in a later
   unit starts a new recovery at once.
4. If no resync unit whose header arrived after the clear passes its check
   within 10 us of clearing the bit, it sets and clears the bit again, since
   the resync itself can be lost or poisoned.
5. After the resync it grants its free buffers again, as after any resync.
   The end-of-epoch records of the drop fail every block that has no
   trailer taken before the failure, and the controller sends those blocks
   again.

A resync follows the end of the reset within well under 1 us: the write
reaches the ``tx_clk`` reset within 4 ``mgmt_clk`` and 3 ``tx_clk`` cycles,
the scheduler settles for 8 cycles, and the resync's two beats pass the
framer, the check stage and the output registers in 5 more. The 10 us
time-out is therefore over ten times the egress's own delay and leaves room
for the controller's receive pipeline. While the egress PLL is unlocked the
egress stays in reset and the time-out repeats the reset until lock
returns, which is harmless. Grants stay equal to free buffers across a
recovery because the resync makes the controller count them again, and the
resync window drops the grants that were in flight.

The same time-out guards a test mode. A parity error during the entry to a
test mode can turn an owed end-of-epoch marker into data, and the pattern
then never starts. If ``EGRESS_MODE`` bit 8 does not read 1 within 20 us
of selecting a test mode, or of the end of the controller's last reset of
the egress after that, the controller writes ``EGRESS_MODE`` to 0 and then
recovers as above. The 20 us cover the 10 us within which a drop ends
(section Link drop and epochs), the up to 2 us age of the mode bit at the
register port and the time of the register read itself. A recovery during
the entry resets the egress, which asks for the markers again, so the time
is counted again from the end of that reset.

Egress flow control
~~~~~~~~~~~~~~~~~~~

The controller paces data units with one credit line, an LVDS input on the
right side. Each transition of the line grants one 512-byte frame buffer,
and each data unit uses one grant. Transitions are at least 4 ``tx_clk``
cycles apart. The line is synchronized into ``tx_clk`` by two flops, and a
new level is accepted only after two equal samples, so a glitch shorter than
one sample counts nothing. While the egress is in reset the edge detector's
history flop is loaded from the synchronized level, so leaving reset never
counts a phantom grant.

After a reset the egress sends a resync unit before anything else and then
ignores the credit line for 4,096 ``tx_clk`` cycles (32.8 us) from the
resync header beat. Through that window the edge history follows the
filtered level, so no transition inside it is counted. When the controller receives a resync unit it stops
toggling at once, waits at least 40 us, and then grants each of its free
buffers again. Grants that were in flight when the resync was sent arrive
inside the window and are ignored, so no buffer is granted twice, provided
that the controller's round trip is below 32.8 us.

Egress test patterns
~~~~~~~~~~~~~~~~~~~~

``EGRESS_MODE`` selects one of three egress modes: normal, clock pattern
and PRBS-7. The two test modes carry no traffic. They let the controller
measure each lane's edges against ``tx_clk_out``, the offset of the frame
lane from the data lanes, and the data pin order of the serializers.
``tx_clk_out`` is the same in every mode.

.. table:: Test patterns

   =============  ==========================================================
   Mode           Every data lane and the frame lane
   =============  ==========================================================
   clock pattern  bit times 0, 1, 2 and 3 of every beat carry 0, 1, 0 and 1
                  (beat 0xFFFF_0000_FFFF_0000, frame nibble 0xA)
   PRBS-7         lane *k* (0 to 15 the data lanes, 16 the frame lane)
                  carries ``s[(4m + t + 8k) mod 127]`` at bit time *t* of
                  the *m*-th beat since PRBS-7 was entered
   =============  ==========================================================

The sequence ``s`` is PRBS-7 (x^7 + x^6 + 1) with ``s[0]`` to ``s[6]``
equal to 1 and ``s[n] = s[n - 6] XOR s[n - 7]``. Its period is 127 bits.
The lanes share one edge clock, so their skew at the controller is a small
part of a bit time, and the controller must find lane *k* exactly 8\ *k*
steps ahead of lane 0. A lane at another phase is a swapped lane, and a
lane whose bits break the recurrence has a reversed bit order or bit
errors. While a test mode is selected the controller must ignore the frame
lane's codes and every apparent unit, because the clock pattern reads as a
unit that never ends and PRBS-7 can read as a header.

A test mode is a link drop cause, held for as long as the mode is selected
in the same way as the retrain bit. The ingress is therefore held in reset
and no block can open. The egress goes on sending units until every stream
has sent its end-of-epoch marker of that drop, and switches to the pattern
only then, at a unit boundary. It switches once all of these hold:

* the test bit has been seen in ``tx_clk``,
* ``link_flush`` has been seen asserted for 8 consecutive ``tx_clk``
  cycles while the test bit was seen,
* every stream has sent the end-of-epoch marker that the last rise of abort
  seen by the egress asks for. Abort seen in the first cycle after a
  ``tx_clk`` reset counts as a rise.

At least one idle beat separates the last unit's check beat from the first
pattern beat. The controller finds a check beat only at the next H or T
beat, and both patterns begin with P codes on the frame lane, so without
the idle beat the last end-of-epoch marker before a pattern could not be
delimited and would fail. The controller therefore takes units until the
first idle beat after the mode change.

Abort and ``link_flush`` rise in the same ``osc_clk`` cycle and cross into
``tx_clk`` through synchronizers of equal depth, so after 8 cycles of
``link_flush`` the egress has seen abort too. Every open block therefore
ends LINK and every marker reaches the controller before the first pattern
beat. When the link was already down before the mode was selected, the
markers of that drop have been sent and the pattern starts within a few
cycles. When the link has not come up since a reset of the ``osc_clk``
domain, no block can be open and no marker is owed.

The mode crosses from ``mgmt_clk`` into ``tx_clk`` as two independent level
bits, test and PRBS, each through two flops. A change from one pattern to
the other therefore never reads as normal, and it takes effect at the next
beat. PRBS-7 restarts at *m* = 0 each time it is entered.

While the pattern is sent the scheduler and the credit counter are held in
reset, and the idle pair keeps its place, so the idle beats on the lanes
alternate across the pattern. When the test bit falls the egress leaves that reset as
it leaves a ``tx_clk`` reset: grant count, data-unit count and credit edge
history as at reset, a resync unit first, and the credit line ignored for
the resync window. The controller then grants its free buffers once, as
after any resync. Without this, grants held from before the test would be
counted a second time. The link then trains and comes up in a new epoch.

A ``tx_clk`` reset during a test mode ends the pattern. The egress then
sends a resync unit and waits for the markers of the drop, which the reset
asks for again, before the pattern resumes. A ``dec_clk`` reset during a
test mode also asks for the markers again. They wait in the output FIFOs
while the pattern is sent and follow the resync unit when the test mode
ends. A reset of the ``rx_clk`` domain has no effect on the pattern. A
management reset selects normal, so the test ends.

The pattern leaves through a register stage ahead of the ODDRX2F inputs.
The framer's beat passes through the same stage in normal mode, so the
path from the framer to the pins gains no logic level and the egress
latency grows by one beat.

Clocks
------

.. table:: Clocks

   ============  =========  =============================================  ============================================
   Clock         Frequency  Source                                         Used by
   ============  =========  =============================================  ============================================
   ``osc_clk``   100 MHz    board oscillator                               PLL references, link supervisor
   ``rx_clk``    125 MHz    forwarded ingress clock through ECLKSYNCB       ingress PHY, deframer, dispatch, stream FIFO
                            and CLKDIVF                                    write sides
   ``dec_clk``   87.5 MHz   core PLL, VCO 700 MHz, divide 8                 engines, FIFO sides toward the engines
   ``mgmt_clk``  50 MHz     core PLL, VCO 700 MHz, divide 14                register file, counters, image control
   ``tx_clk``    125 MHz    egress PLL 250 MHz output through               egress scheduler, framer, output FIFO read
                            ECLKBRIDGECS, ECLKSYNCB and CLKDIVF            sides
   ``spi_sck``   25 MHz     management CPU                                 SPI shift register only
   ============  =========  =============================================  ============================================

The link supervisor runs on ``osc_clk`` rather than a PLL output, because it
must keep the epoch through a loss of lock of either PLL.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously to its clock. No port accepts a transfer while the logic
behind it is in reset: a FIFO whose either side is in reset reports full to
its writer and empty to its reader.

.. table:: Domain resets

   =================  ============================================  ==============================================
   Reset              Sources                                       Effect
   =================  ============================================  ==============================================
   board              ``board_reset_n`` pin                         every domain, the supervisor, epoch back to 1
   ``osc_clk``        board reset only                              link supervisor
   ``rx_clk``         board, control bit, link drop                 ingress lost, link drop, stream FIFOs flushed
   ``dec_clk``        board, control bit, core PLL unlocked         engines lost, link drop, stream and output
                                                                    FIFOs flushed, end-of-epoch on every stream
   ``tx_clk``         board, control bit, egress PLL unlocked       egress lost, link drop, output FIFOs flushed,
                                                                    resync unit, end-of-epoch on every stream
   ``mgmt_clk``       board, core PLL unlocked                      registers and counters to reset values, SPI
                                                                    transfers ignored, link unaffected
   SPI port           ``spi_cs_n`` high                             shift register cleared
   stream soft reset  control bit per stream                        every block open while the bit is set, one
                                                                    that starts then included, ends with ABORT,
                                                                    its input discarded up to the next SOB,
                                                                    credits and FIFOs unaffected
   =================  ============================================  ==============================================

The board must hold ``board_reset_n`` low for at least 1 us. The
egress error counters that ``EGRESS_ERRORS`` follows are cleared only by the
board reset, and the register port needs the reset to last at least 80 ns to
see them cleared while it is itself in reset (``doc/clock_crossings.rst``).

A loss of lock of the core PLL holds the ``dec_clk`` and ``mgmt_clk``
domains in reset, and a loss of lock of the egress PLL holds the ``tx_clk``
domain in reset, until lock returns.

Rates and margins
-----------------

A block compresses 2:1 when its bytes on the link, the 12-byte header
included, are at most half its output.

.. table:: Rates

   ===============================  =================================================  ===========================
   Figure                           Derivation                                         Value
   ===============================  =================================================  ===========================
   Aggregate target                 750 MB/s over four engines at 87.5 MHz             2.14 bytes per ``dec_clk``
                                                                                       cycle per engine
   Engine floor on 2:1 data         every token but the last has 3 or more input       3.43 bytes a cycle
                                    bytes, so 2:1 means 6 or more output bytes a
                                    token; N tokens and O bytes then take at most
                                    N + O/8 cycles, with N at most O/6
   Engine literal rate              8 bytes at 87.5 MHz                                700 MB/s
   Ingress payload                  500 MB/s raw, 8-byte header and 4-byte check on    477 MB/s
                                    256-byte frames
   Egress payload, large blocks     64 data beats per 66-beat unit, the trailer in     948.0 MB/s
                                    the last unit, a 3-beat credit unit behind every
                                    second unit (``model/rates.py``)
   ===============================  =================================================  ===========================

The smallest block at which 750 MB/s holds is set by the egress. A block of
*B* bytes up to 512 takes one unit of ``ceil(B / 8) + 3`` beats (header,
data beats, the trailer that rides in the unit and the check beat), and
credit units add 3 beats in every 96. The egress then carries
``B * 125e6 / ((ceil(B / 8) + 3) * 99 / 96)`` bytes a second, which reaches
750 MB/s at 87 bytes (753.2 MB/s, against 744.6 MB/s at 86). The rate is
claimed for blocks of 96 bytes or more (775.8 MB/s).

Credit units are 96 beats apart rather than the 64 of release 2.1. With 64,
a credit unit would follow every 66-beat data unit and the egress would
carry 927.4 MB/s on long blocks, and on 96-byte blocks 764.2 MB/s. The
96-byte dictionary rate of section Copy cost, measured from empty FIFOs,
would then fall to about 751 MB/s in the model, less than the testbench's
measured 2 MB/s below the model in release 2.1 above the floor. With 96 the
model gives 759.5 MB/s for it. A credit unit goes at the first unit boundary
96 or more beats after the previous credit header, and the longest unit is
67 beats, so credit words are at most 162 beats (1.30 us) apart. A stream
alone fills its FIFO with at most 59.7 words a microsecond, so the longer
spacing leaves at most 78 more words charged at the controller than the
counts it has seen, against 1,024 credits. The ingress credits therefore
never hold a stream back.

Streams loaded
~~~~~~~~~~~~~~

The aggregate of 750 MB/s assumes that all four streams are loaded. No engine
can serve another stream, so a stream's output is bounded by its own engine,
by its share of the ingress and by its share of the egress. An engine takes
at most 8 bytes a ``dec_clk`` cycle (700 MB/s) and at least 3.43 bytes a cycle
on 2:1 data (300 MB/s). The controller and the egress scheduler pass over
streams that have nothing to send, so *k* loaded streams share the 477 MB/s
of ingress payload and the 948 MB/s of egress between them. At 2:1 one
stream's share of the ingress then carries ``2 * 477 / k`` MB/s of output.

.. table:: Rate floor on 2:1 data by streams loaded

   ==============  ================  ===============  ====================  ============
   Streams loaded  Engine, each      Ingress share,   Floor set by          Floor
                                     each, as output
   ==============  ================  ===============  ====================  ============
   1               300 to 700 MB/s   955 MB/s         engine floor          300 MB/s
   2               300 to 700 MB/s   477 MB/s         engine floor          600 MB/s
   4               300 to 700 MB/s   239 MB/s         requirement           750 MB/s
   ==============  ================  ===============  ====================  ============

The floor of one or two streams is the engine floor times the streams
loaded. With four streams the ingress share is below the engine floor. The
egress share, 237.0 MB/s a stream, is just below the 238.8 MB/s of output
that a stream's quarter of the ingress carries at 2:1, so the egress sets
the rate on long 2:1 blocks (948 MB/s), and the floor is the required
750 MB/s. Matches with offsets of 1 to 8 bytes take the same cycles as any
other match, because the copy unit replicates them within the word, so the
floor holds for them as well.

Incompressible data
~~~~~~~~~~~~~~~~~~~

On incompressible data the image must keep up with the ingress, so its
output rate is the ingress payload rate less the block overhead. A
65,536-byte incompressible block is 65,806 bytes on the link (a 12-byte
header, the token byte, 257 extension bytes and the literals). The
controller sends it as 257 frames of 256 bytes and one of 14 bytes. A frame
takes two header beats, a beat for every 4 payload bytes or part of them
and a check beat, so the block takes 17,226 beats of 8 ns (137.81 us) and
its output leaves at 475.56 MB/s. The streams share the link, so this
holds for any number of streams loaded. An engine needs only 1.36 bytes a
``dec_clk`` cycle for its quarter of it with four streams loaded, and 5.43
with one.

``rate_incompressible`` sends 32 such blocks, which take 4,409.86 us on the
link, and measures from the moment they are queued to the last trailer. Its
floor allows for what the testbench adds to that time:

.. table:: Allowances of the incompressible floor

   ==================================  ================================================  =========
   Allowance                           Derivation                                        Time (us)
   ==================================  ================================================  =========
   Forwarded clock of the testbench    up to 150 ppm offset and 50 ppm wander, slow      0.88
   First frame                         waits at most two beats (a training marker)       0.02
   Egress tail                         each stream may hold a 64-word unit (66 beats)    2.41
                                       with a credit unit behind it (3), a 1-word unit
                                       (3) and its trailer alone (3), so 4 times 75
                                       beats and one of check latency, 301 beats
   Last frame through the engine       receiver, stream FIFO, engine and output FIFO,    1.00
                                       assumed
   ==================================  ================================================  =========

The floor is therefore 2,097,152 bytes in 4,414.17 us, 475.0 MB/s. It is
0.1 MB/s lower than in release 2.1 only because the tail of the new unit
format is 17 beats longer in its worst case. The test keeps release 2.1's
floor of 475.1 MB/s, which is the stricter of the two. A run
that keeps up also never leaves the controller short of credit, because a
stream's 1,024 credits are far more than its share of the link (about 15
words a microsecond) fills during a credit unit's round trip. The test
therefore also fails when the controller, as it chooses its next frame,
comes to a stream that has a frame ready and too few credits for it.

Stream FIFO depth
~~~~~~~~~~~~~~~~~

Averages hide one legal case. A 65,536-byte block of about 32,400 literals
followed by one long match compresses to about 32,674 bytes, just better than
2:1. With the four streams in phase, each stream gets a quarter of the ingress
(119 MB/s) and of the egress (237 MB/s). While the match drains at the egress
rate (about 140 us), the ingress can only prefetch the next block into the
stream FIFO, and then idles. The literal phase then runs at the ingress rate
for whatever was not prefetched. With 512-word (4 KB) FIFOs the four streams
reach 724 MB/s. With 1,024 words (8 KB) they reach 800 MB/s. The figures come
from ``model/rates.py``, a fluid model that ignores frame and credit
granularity. The stream FIFOs therefore hold 1,024
words, and the image uses 154 block RAMs in the first release (16 for the
stream FIFOs, 128 for the histories, 8 for the output FIFOs and 2 for the
register port). The dictionary shadows of the second release add 8, for
162 of the device's 208 (78 percent).

The 800 MB/s is a steady-state figure, taken from the end of each stream's
second block to the end of its last. A run that starts with empty FIFOs is
slower, because its first block has nothing prefetched and runs its whole
literal phase at the ingress share (about 414 us against 328 us a block).
Measured from the first frame, the same model gives 774.7 MB/s over 8 blocks
a stream and 707.4 MB/s over 2 blocks a stream. These are the figures that a
rate test from empty FIFOs is compared with.

Floorplan
---------

The device has four rows of 52 block RAMs, at rows 22, 46, 70 and 82 of
the placement grid. An engine takes 40 of them (32 history, 4 stream FIFO,
2 output FIFO, 2 dictionary shadow), so with the register port's 2 the
image fills 162 of 208 sites, and every row could hold one engine's RAMs.
The plan put engine *n* in the horizontal band around row *n*, with its
stream FIFO at the left end of the band and its output FIFO at the right
end. The flow leaves placement to nextpnr's static placer. Two
constraints were tried and both made timing worse (``runs/pnr.md``): each
engine's cells in a band around its row (``flow/floorplan.py``), and only
each engine's block RAMs in one row with the logic free
(``flow/floorplan_rows.py``).

The floorplan of the release is the one that the committed seed's placement
gives. ``flow/floorplan_report.py`` reads it from the routed design. The
placement of release 3.1 (seed 1 of its release run at commit 5849326,
which the same run placed and routed twice with one result) is:

.. table:: Block RAM placement per engine, release 3.1, seed 1

   ======  ==============  ===============  ===================  ====================  ===================  ==================  ==================
   Engine  History rows    History columns  Stream FIFO          Output FIFO           Dictionary shadow    Longest             Longest
                                                                                                            history-copy net    shadow-copy net
   ======  ==============  ===============  ===================  ====================  ===================  ==================  ==================
   0       46, 70          X4 to X69        row 46, X31 to X42   row 22, X51 to X53    row 46, X35 to X37   62 tiles            11 tiles
   1       46, 70, 82      X80 to X120      row 46, X62 to X82   row 22, X87 to X89    row 70, X91 to X93   43 tiles            12 tiles
   2       22              X22 to X120      row 46, X51 to X75   row 22, X62 to X64    row 22, X49 to X84   97 tiles            49 tiles
   3       70, 82          X24 to X87       row 46, X78 to X89   row 22, X55 to X60    row 70, X73 to X75   54 tiles            10 tiles
   ======  ==============  ===============  ===================  ====================  ===================  ==================  ==================

On this seed the history of engine 1 spans three rows, and every shadow is
in a row of its engine's history. Engine 2 keeps its whole history in row
22 but spreads it over almost the full width, so it has the longest
history-copy net, 97 tiles, and the longest shadow-copy net, 49 tiles. The
worst ``dec_clk`` path of each seed is in the record of the release run
(``runs/release-3.1.md``); nextpnr reports one worst path per clock, so a
history-to-copy or shadow-to-copy path could still be among the next few.
The block RAM count is 162. ``runs/placement-release3.1-seed1.png`` shows
the placement (engines 0 to 3 in red, green, blue and orange, the ingress
purple, the egress cyan, the register port grey), and
``runs/placement-release3.0-seed1.png`` that of release 3.0.

The stream FIFOs and output FIFOs sit wherever the placer puts them between
their two domains. Their read sides therefore register the block RAM output
twice before the reader sees it, and the ingress reports a write into a full
FIFO a cycle late, so no path runs from a FIFO's RAM or flags across the die
in one cycle.
