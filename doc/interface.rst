hornbeam-lzd interface
======================

This document gives what you see at the pins and in the registers of the
image. The link formats are in the specification.

Pins
----

The board fixes every pin, so the plan below never changes with the logic.
The constraints file (``constraints/hornbeam.lpf``) and this table are both
written by ``scripts/pin_plan.py`` from the Trellis package data, and
``scripts/check_pins.py`` fails if they disagree with each other or with the
ports of ``hornbeam_top``. You change a pin only for a board change, and
then in the generator.

A differential port is one signal in the design, placed on the true pin of
its pair. The complementary pin belongs to the I/O standard and carries
nothing else. Every LVDS input has its 100-ohm on-die termination enabled.
The egress data lanes and ``tx_clk_out`` use the true LVDS drivers, which
exist only on the A/B pairs of the left and right banks. ``tx_frame`` sits
on a C/D pair and is an emulated output (LVDS25E), so it needs the board's
resistor network to reach LVDS levels.

Each egress lane sends the four bit times of a beat in every ``tx_clk``
cycle. ``tx_clk_out`` lags the data by 90 degrees, so its rising edge falls
in the middle of bit times 0 and 2 and its falling edge in the middle of
bit times 1 and 3. The ingress receiver finds the word boundary of every
lane itself, so bit time 0 may arrive on either edge of ``rx_clk_in``. It
also delays each lane by 0 to 2 beats to align all nine on the deskew
marker of the training sequence, and it refuses to lock on a lane whose
bit order is reversed. ``LINK_STATUS`` and the ``LANE_n`` registers show
the result.

An idle beat (frame lane 0x3) carries 0xD on every egress data lane, and
the next idle beat carries 0x4. The two alternate over the idle beats,
whether or not units come between them, and the first idle beat after a
reset of the ``tx_clk`` domain carries 0xD. No bit phase or beat offset of
this pair read with the four bits of each nibble reversed gives the pair
again, so a controller that aligns on the idle beats can tell a reversed
serializer bit order from a good link. A reversed serializer shows the pair
as 0xB and 0x2 at one bit phase. The egress edge clocks stop while
``board_reset_n`` is low or the egress PLL is unlocked, so ``tx_clk_out``
stops too, and it can restart with one pulse short or missing. Align on the
idle beats again whenever ``tx_clk_out`` has stopped.

.. table:: Pins

   =================  ===  ==========  ====  ========  ===  =========================
   Port               Pin  Complement  Bank  Standard  Dir  Clock
   =================  ===  ==========  ====  ========  ===  =========================
   ``osc_clk``        A19  --          1     LVCMOS33  in   100 MHz clock
   ``board_reset_n``  C13  --          1     LVCMOS33  in   async
   ``rx_clk_in``      F2   E2          7     LVDS      in   250 MHz clock
   ``rx_data[0]``     F4   E3          7     LVDS      in   rx_clk_in, both edges
   ``rx_data[1]``     E5   F5          7     LVDS      in   rx_clk_in, both edges
   ``rx_data[2]``     A2   B1          7     LVDS      in   rx_clk_in, both edges
   ``rx_data[3]``     B2   C2          7     LVDS      in   rx_clk_in, both edges
   ``rx_data[4]``     C1   D1          7     LVDS      in   rx_clk_in, both edges
   ``rx_data[5]``     D2   E1          7     LVDS      in   rx_clk_in, both edges
   ``rx_data[6]``     H4   G5          7     LVDS      in   rx_clk_in, both edges
   ``rx_data[7]``     H5   H3          7     LVDS      in   rx_clk_in, both edges
   ``rx_frame``       G3   F3          7     LVDS      in   rx_clk_in, both edges
   ``tx_clk_out``     J19  K19         2     LVDS      out  250 MHz clock, 90 degrees
   ``tx_data[0]``     C18  D17         2     LVDS      out  tx_clk_out, both edges
   ``tx_data[1]``     D18  E17         2     LVDS      out  tx_clk_out, both edges
   ``tx_data[2]``     F17  G18         2     LVDS      out  tx_clk_out, both edges
   ``tx_data[3]``     H18  H17         2     LVDS      out  tx_clk_out, both edges
   ``tx_data[4]``     K16  K17         2     LVDS      out  tx_clk_out, both edges
   ``tx_data[5]``     C20  D19         2     LVDS      out  tx_clk_out, both edges
   ``tx_data[6]``     E20  F19         2     LVDS      out  tx_clk_out, both edges
   ``tx_data[7]``     G19  H20         2     LVDS      out  tx_clk_out, both edges
   ``tx_data[8]``     L20  M20         3     LVDS      out  tx_clk_out, both edges
   ``tx_data[9]``     L16  L17         3     LVDS      out  tx_clk_out, both edges
   ``tx_data[10]``    N16  M17         3     LVDS      out  tx_clk_out, both edges
   ``tx_data[11]``    N17  P16         3     LVDS      out  tx_clk_out, both edges
   ``tx_data[12]``    N19  N20         3     LVDS      out  tx_clk_out, both edges
   ``tx_data[13]``    P20  R20         3     LVDS      out  tx_clk_out, both edges
   ``tx_data[14]``    T19  R18         3     LVDS      out  tx_clk_out, both edges
   ``tx_data[15]``    U18  U17         3     LVDS      out  tx_clk_out, both edges
   ``tx_frame``       J20  K20         2     LVDS25E   out  tx_clk_out, both edges
   ``credit``         L19  M19         3     LVDS      in   async
   ``spi_sck``        B12  --          1     LVCMOS33  in   25 MHz clock
   ``spi_cs_n``       A12  --          1     LVCMOS33  in   async
   ``spi_mosi``       A13  --          1     LVCMOS33  in   spi_sck rising
   ``spi_miso``       B13  --          1     LVCMOS33  out  spi_sck falling
   ``flash_cs_n``     T2   --          8     LVCMOS33  out  mgmt_clk
   ``flash_mosi``     W2   --          8     LVCMOS33  out  mgmt_clk
   ``flash_miso``     V2   --          8     LVCMOS33  in   mgmt_clk
   ``flash_wp_n``     Y2   --          8     LVCMOS33  out  static high
   ``flash_hold_n``   W1   --          8     LVCMOS33  out  static high
   ``led[0]``         E6   --          0     LVCMOS33  out  mgmt_clk
   ``led[1]``         D6   --          0     LVCMOS33  out  mgmt_clk
   ``led[2]``         E7   --          0     LVCMOS33  out  mgmt_clk
   ``led[3]``         D7   --          0     LVCMOS33  out  mgmt_clk
   ``led[4]``         C6   --          0     LVCMOS33  out  mgmt_clk
   ``led[5]``         C7   --          0     LVCMOS33  out  mgmt_clk
   ``led[6]``         E8   --          0     LVCMOS33  out  mgmt_clk
   ``led[7]``         D8   --          0     LVCMOS33  out  mgmt_clk
   =================  ===  ==========  ====  ========  ===  =========================

SPI register port
-----------------

The port is SPI mode 0 (data captured on the rising edge of ``spi_sck``,
changed on the falling edge), most significant bit first, at up to 25 MHz.
A transfer starts when ``spi_cs_n`` falls and ends when it rises. Every
transfer carries a command byte and a 16-bit register address. A read then
has 8 turnaround clocks and 32 data bits from the device. A write has 32
data bits to the device. Registers are 32 bits wide, and the address counts
registers, not bytes.

.. table:: Commands

   =======  =======  ================================================
   Command  Name     Transfer
   =======  =======  ================================================
   0x02     write    command, address, 32 data bits in, repeated
                     for a burst
   0x03     read     command, address, 8 turnaround clocks, 32 data
                     bits out
   =======  =======  ================================================

A transfer with any other command is ignored, and ``spi_miso`` stays low.

A write transfer can carry a burst of data words. While ``spi_cs_n`` stays
low, every further 32 data bits are another write to the same register
address, and bits after the last complete word are ignored. Each word is
served like a single write. It takes effect only if READY was high at the
end of the address phase and again at the word's own last bit, and the
register file serves it long before the next word ends. A word that is
dropped ends the burst. Every later word of the transfer is dropped as well,
so no word lands at the wrong data address, and WRITE_DROPPED reports the
drop in the next status byte. A burst to
``DICT_DATA`` loads consecutive dictionary words, so a 4 KB dictionary takes
8 + 16 + 32 x 1,024 clocks (1.3 ms at 25 MHz).

During the 16 address clocks the device shifts out a status byte followed by
8 zero bits. The status byte tells you whether the transfer will be served.

.. table:: Status byte

   ======  =============  ==================================================
   Bit     Name           Meaning
   ======  =============  ==================================================
   7       READY          the management domain is out of reset and has
                          answered the previous request
   6       LINK_UP        the ingress link is up
   5       WRITE_DROPPED  the previous write was ignored because READY was
                          low when it completed
   4       RESET_SEEN     the management domain has been reset since the last
                          status byte that showed this bit
   3 to 0  --             0b0101, so a missing device reads as 0x00 or 0xFF
   ======  =============  ==================================================

A write takes effect when its last data bit has been received, if READY was
high at the end of the address phase and again at the last bit. Otherwise it
is ignored, and WRITE_DROPPED is set until the next write. A read returns
valid data only if READY was high in its status byte and the register was
fetched by the first data bit. Otherwise its data bits are zero. Reads have
no side effects.

RESET_SEEN is set by every reset of the ``mgmt_clk`` domain, the one at
power-up included. It is cleared once a transfer has clocked in the last bit
of a status byte that showed it (the transfer's 16th clock), so a transfer
that ends earlier leaves it set. A reset that meets a transfer can drop a
write that has passed READY, or leave the data bits of a read at zero or at
the answer to an earlier read, and it also returns the registers to their
reset values. You therefore confirm each transfer with the status byte of the
next one:

* A write has taken effect if WRITE_DROPPED and RESET_SEEN are both low in
  the next status byte.
* A read has returned valid data if READY was high in its own status byte
  and RESET_SEEN is low in the next one.

Otherwise you restore the registers that software owns and repeat the
transfer. Note that RESET_SEEN in a transfer's own status byte concerns the
transfers before it. A read command that ends after the status byte
(16 clocks) requests nothing, so you can use it to poll the status byte.

Register map
------------

Reset values are those after a reset of the ``mgmt_clk`` domain. Read-only
counters and status come from their own domains and may be up to 2 us old.

.. table:: Global registers

   =======  ==============  ======  ==========  =============================================
   Address  Name            Access  Reset       Fields
   =======  ==============  ======  ==========  =============================================
   0x0000   IMAGE_ID        RO      image       image identifier, equal to the USERCODE
   0x0001   RELEASE         RO      0x00000431  3:0 minor release (1), 7:4 major release (3),
                                                15:8 engines (4)
   0x0002   SCRATCH         RW      0x00000000  31:0 free for software
   0x0003   CONTROL         RW      0x00000000  0 hold ``rx_clk`` domain in reset,
                                                1 hold ``dec_clk`` domain in reset,
                                                2 hold ``tx_clk`` domain in reset,
                                                3 retrain (the link drops while set),
                                                7:4 stream soft reset, one bit per stream,
                                                11:8 parity inject, one bit per engine
   0x0004   LINK_STATUS     RO      --          0 link up, 1 forwarded clock present,
                                                2 core PLL locked, 3 egress PLL locked,
                                                7:4 training fault (0 none, 1 no marker,
                                                2 beat skew out of range, 3 reversed bit
                                                order, 4 lanes disagree), 15:8 epoch,
                                                19:16 lowest lane at fault (0 to 7 data
                                                lanes, 8 frame lane, 0xF none), 31:20
                                                link drops since power-up, modulo 4,096
   0x0005   FRAME_ERRORS    RO      0           31:0 framing errors
   0x0006   STALE_FRAMES    RO      0           31:0 frames discarded for a stale epoch
   0x0007   EGRESS_STATUS   RO      --          15:0 grants received, 31:16 data units sent
   0x0008   LED             RW      0x00000000  7:0 LED value when bit 8 is set,
                                                8 software drives the LEDs; otherwise
                                                LED 0 shows link up, 1 the forwarded
                                                clock, 2 and 3 the core and egress PLL
                                                locks, 7:4 block open on streams 0 to 3
   0x0009   EGRESS_MODE     RW      0x00000000  0 test mode (the link drops while set),
                                                1 PRBS-7 when bit 0 is set, else clock
                                                pattern; read only: 8 pattern on the lanes
   0x000A   EGRESS_INJECT   WO      --          0 poison the next unit's check beat, 1 flip
                                                a bit of the next word written into output
                                                FIFO 5:4, 14:8 the bit to flip (0 to 71;
                                                72 to 127 flip nothing and cancel a pending
                                                flip); reads 0
   0x000B   EGRESS_ERRORS   RO      0x00000000  0 output FIFO parity error seen, 2:1 output
                                                FIFO of the first parity error, 15:8 parity
                                                errors (stops at 255), 31:16 poisoned units
                                                sent (stops at 65,535); a write of any value
                                                clears the register
   0x0010   LANE_0          RO      --          6:0 DELAYF tap, 9:8 rotation, 11:10 beat
   to                                           delay, 12 lane named by the training fault
   0x0018                                       (lanes 0 to 8 at 0x0010 to 0x0018, lane 8
                                                is the frame lane)
   =======  ==============  ======  ==========  =============================================

.. table:: Image control registers

   =============  ==============  ======  ==========  =============================================
   Address        Name            Access  Reset       Fields
   =============  ==============  ======  ==========  =============================================
   0x0040         FLASH_ADDRESS   RW      0x00000000  23:0 byte address, ignored while busy
   0x0041         FLASH_COMMAND   RW      0x00000000  3:0 written to start a command: 1 read 4
                                                      bytes, 2 program the 256-byte page, 3, 4
                                                      and 5 erase the aligned 4, 32 or 64 KB
                                                      sector or block, 6 read the JEDEC
                                                      identification, other values start
                                                      nothing and set FLASH_STATUS bit 1
   0x0042         FLASH_STATUS    RO      0x00000000  0 busy, 1 refused (protected range or an
                                                      undefined command),
                                                      2 rejected (command while busy, sticky),
                                                      3 timed out (busy for about 3.3 s),
                                                      15:8 last flash status register
   0x0043         FLASH_DATA      RO      0x00000000  last 4 bytes read, first byte in 7:0,
                                                      or after command 6 the manufacturer
                                                      in 7:0, type in 15:8, capacity in 23:16
   0x0080 to      FLASH_PAGE      RW      --          page buffer of 256 bytes, 4 bytes a register,
   0x00BF                                             ignored while busy, not cleared by reset
   =============  ==============  ======  ==========  =============================================

On the flash, every bit takes four ``mgmt_clk`` cycles (80 ns, 12.5 MHz), and
after the last bit of each byte the clock stays low for five more cycles, so a
byte takes 37 cycles (740 ns). Addresses are 3 bytes long. Every command first
polls the flash until it is idle, so an erase left running by a management
reset does not break the next command. An erase or program is refused when its
aligned range touches the golden image or the 4 KB sector that holds the jump
record in the last 256 bytes of the flash, or lies past the end of the flash.
Reads are not restricted. Before an update, read the identification and check
that the capacity code is 0x18 (2^24 bytes), the size that the image layout
assumes.

A management reset raises ``flash_cs_n`` at once and ends the command.
FLASH_ADDRESS, FLASH_COMMAND and FLASH_STATUS return to 0, and the page
buffer keeps its contents. The flash then follows its own rules for a
transfer that was cut short: a page program cut inside a byte is not run,
one cut between data bytes programs the bytes already sent and leaves the
rest of the page erased, and an erase runs once its last address bit was
taken. An erase or program that the flash had already started runs to its
end, and the next command waits for it. After a reset in the middle of an
update, repeat the update from the erase of the block that was being written.

.. table:: Eye report registers

   =============  ==============  ======  ==========  =============================================
   Address        Name            Access  Reset       Fields
   =============  ==============  ======  ==========  =============================================
   0x0200         EYE_CONTROL     RW      0x00000000  0 freeze
   0x0201         EYE_STATUS      RO      0x00000000  0 frozen (freeze set and the copy stopped
                                                      complete), 1 complete, 2 ``rx_clk`` running
                                                      (a report word arrived in the last 256
                                                      ``mgmt_clk`` cycles), 31:16 sweep count of
                                                      the report
   0x0210 to      EYE_LANE_0      RO      0x00000000  6:0 first tap of the lane's longest run of
   0x0218         to EYE_LANE_8                       good taps, 15:8 run length in taps (0 to
                                                      128, 0 when no tap was good), lane 8 is the
                                                      frame lane
   0x0220 to      EYE_MAP         RO      0x00000000  lane *L* taps ``32w`` to ``32w + 31`` at
   0x0243                                             0x0220 + 4\ *L* + *w*, tap ``32w + b`` in
                                                      bit *b*, set when the tap was good
   =============  ==============  ======  ==========  =============================================

The eye report and its copy are described in *hornbeam-lzd specification*,
section *Eye report*. The map and lane words read 0 and EYE_STATUS bit 1
reads 0 from a management reset until a sweep that ends after it has been
copied in full. While bit 1 is 0 after an earlier complete copy, a refresh
is under way and the words may belong to two sweeps.

Reading the eye report
----------------------

1. Write EYE_CONTROL with 0x1.
2. Read EYE_STATUS until bit 0 is 1, and note the sweep count.
3. Read EYE_LANE_0 to EYE_LANE_8 and the 36 EYE_MAP words.
4. Read EYE_STATUS again. The sweep count must be the one noted in step 2.
5. Write EYE_CONTROL with 0x0.

A lane's eye is the run of set bits around the lane's first tap plus half
of its run length. While the link never locks the receiver sweeps about
every 100 us, so the report changes often and freeze holds the one copied
last. Bit 2 of EYE_STATUS at 0 means that no sweep can run, because
the forwarded clock is stopped or the ingress is held in reset.

Egress test modes
-----------------

You select a test mode by writing EGRESS_MODE with 0x1 (clock pattern) or
0x3 (PRBS-7), and you leave it by writing 0x0. The patterns and the switch
over are described in *hornbeam-lzd specification*, section *Egress test
patterns*. Bit 8 reads 1 while a pattern is on the lanes. It comes from the
``tx_clk`` domain like the egress counters.

1. Stop sending blocks and wait until every stream shows no open block.
2. Write EGRESS_MODE. The link drops, every open block ends LINK, and every
   stream's end-of-epoch marker is sent before the first pattern beat. At
   least one idle beat follows the last marker, so take units until that
   idle beat. If bit 8 does not read 1 within 20 us, counted again from the
   end of each reset of the egress that you make meanwhile, write
   EGRESS_MODE with 0x0 and recover the egress as after a failed unit (next
   section).
3. Ignore the frame lane's codes and all units while the mode is selected.
   Check each lane against the pattern, lane *k* of PRBS-7 at 8\ *k* steps
   ahead of lane 0.
4. Write EGRESS_MODE with 0x0. Expect a resync unit, stop toggling the
   credit line at once, and grant your free buffers again 40 us later, as
   after any resync. The link trains and comes up in a new epoch. Take units
   again only from that resync unit on: the two mode bits cross on their
   own, so a beat of the clock pattern can follow PRBS-7 before it, and its
   frame code reads as payload. If you write 0x0 before bit 8 has read 1, a
   resync unit follows only if the pattern had begun. Without one your
   grants stand.

``doc/timing_budgets.rst`` gives how to measure the frame lane's offset and
the serializer bit order with these patterns.

Egress errors and injection
---------------------------

Every egress unit ends with a check beat, and an output FIFO parity error
poisons every unit that follows it until the egress is reset. The format,
the receiver's rules and the recovery are in *hornbeam-lzd specification*,
sections *Unit check*, *Receiving units* and *Recovery*. Compared with
release 2.1, the controller's receiver must change in four ways:

* It checks every unit's check beat and the framing rules, and takes
  nothing from a unit before its check beat has passed. End-of-epoch and
  resync units are 2 beats, trailer and credit units 3.
* It accepts a trailer as the last payload beat of a data unit when bit 39
  of the check beat says so.
* It recovers from every failed unit by setting and clearing CONTROL bit 2,
  ignoring failures in units that began before the clear, and resetting
  again if no resync passes within 10 us. It then grants its free buffers
  and sends again every block that the end-of-epoch records fail.
* In a test mode it leaves the mode and recovers if EGRESS_MODE bit 8 does
  not read 1 within 20 us.

EGRESS_INJECT lets you show the whole recovery path on a board without a
bit-error generator. Bit 0 poisons the check beat of the next unit that the
egress starts after the request reaches ``tx_clk``. Bit 1 inverts bit
14:8 of the next word that the engine of stream 5:4 writes into its output
FIFO. Both can be set in one write. A second request of one kind before
the first is served replaces it.

EGRESS_ERRORS keeps the record in the ``mgmt_clk`` domain, so the egress
reset of a recovery does not clear it. Bit 0 stays set, and bits 2:1 keep
the first failing FIFO, until a management reset or a write. When two FIFOs
fail within the same 2 us, bits 2:1 may name either of them.

To show the recovery on a board:

1. With traffic running on every stream, write EGRESS_INJECT with 0x1. One
   unit fails its check, the controller recovers, and EGRESS_ERRORS bits
   31:16 read 1 more than before.
2. Write EGRESS_INJECT with 0x2 | (*s* << 4) | (*b* << 8) for stream *s* and
   bit *b* of a data word (0 to 63). Every unit from the flipped word on is
   poisoned until the controller's reset. EGRESS_ERRORS then reads bit 0
   set, FIFO *s* in bits 2:1, at least one parity error and the poisoned
   units counted.
3. Write EGRESS_ERRORS to clear it, and check that every block sent was
   taken GOOD exactly once.

.. table:: Stream registers, stream *n* at 0x0020 + 8\ *n*

   =======  ==============  ======  ==========  =============================================
   Offset   Name            Access  Reset       Fields
   =======  ==============  ======  ==========  =============================================
   +0       STREAM_STATUS   RO      --          0 block open, 1 discarding,
                                                11:8 last status code, 31:16 last tag
   +1       BLOCKS_GOOD     RO      --          31:0 blocks ended GOOD
   +2       BLOCKS_FAILED   RO      --          31:0 blocks ended with an error
   +3       BYTES_OUT       RO      --          31:0 data bytes written, modulo 2^32
   +4       WORDS_READ      RO      --          15:0 stream FIFO words read in this epoch
   =======  ==============  ======  ==========  =============================================

BLOCKS_GOOD and BLOCKS_FAILED count the status that the engine wrote, so a
block whose trailer a drop turns into LINK at the egress still counts as good.
The engine counters are cleared by a reset of the ``dec_clk`` domain, not by
a reset of ``mgmt_clk``.

.. table:: Dictionary registers, stream *n* at 0x0100 + 8\ *n*

   =======  ==============  ======  ==========  =============================================
   Offset   Name            Access  Reset       Fields
   =======  ==============  ======  ==========  =============================================
   +0       DICT_CONTROL    RW      0x00000000  write: 0 open, 1 commit, 4 parity inject;
                                                read: 0 load open, 1 open acknowledged,
                                                2 request pending, 3 refused, 4 parity
                                                inject
   +1       DICT_LENGTH     RW      0x00000000  12:0 length *D* for the next open, 1 to 4,096
   +2       DICT_ID         RW      0x00000000  7:0 identifier for the next commit
   +3       DICT_DATA       WO      --          31:0 next 4 bytes of the load, lowest address
                                                in 7:0, reads as 0
   +4       DICT_COUNT      RO      0           12:0 dictionary bytes written since the open
   +5       DICT_CRC        RO      0           31:0 CRC-32 returned with the last commit
                                                acknowledge
   +6       DICT_STATUS     RO      --          engine's view: 0 valid, 1 shadow parity
                                                failure, 2 history flag, 15:8 identifier,
                                                28:16 length *D*
   =======  ==============  ======  ==========  =============================================

DICT_STATUS is the engine's own view of the dictionary, taken from
``dec_clk`` like the counters and up to 2 us old. The other dictionary
registers show the register port's side of a load, and a management reset
returns them to their reset values. The engine's view has no reset, and
*hornbeam-lzd specification*, section *Preset dictionary*, gives what each
reset does to the dictionary.

Writing DICT_CONTROL with bit 0 set opens a load of DICT_LENGTH bytes. The
open is refused when an open or commit request is still pending, or when
DICT_LENGTH is 0 or above 4,096. An accepted open sets bit 0, clears bit 1
and DICT_COUNT, points the data port at the 4-byte word that holds address
``4096 - D`` and sends the request to the engine. Bit 1 reads 1 once the
engine has served it, which it does only when no copy or bypass load is
running. An open while a load is open starts the load again.

A write to DICT_DATA is accepted only while a load is open, its open has
been acknowledged, no request is pending and DICT_COUNT is below *D*. It
stores its 4 bytes at the current word and moves to the next word. When *D*
is not a multiple of 4, the first word carries ``D mod 4`` dictionary bytes
in its high bytes, and its low bytes lie outside the dictionary. DICT_COUNT
grows by the dictionary bytes of each accepted word, so it reaches *D* with
the last of ``ceil(D / 4)`` words.

Writing DICT_CONTROL with bit 1 set commits the load with the identifier in
DICT_ID. The commit is refused unless a load is open, its open has been
acknowledged and no request is pending. An accepted commit clears bit 0,
which ends the load, and sends the request. The engine reads the dictionary
back from the shadow, which takes up to 5,120 ``dec_clk`` cycles (59 us) for
4 KB, and DICT_CRC takes the CRC-32 of those bytes when the acknowledge
arrives. A commit with DICT_COUNT below *D* is accepted, and the CRC then
covers whatever the unwritten part of the shadow held.

The open and the commit take DICT_LENGTH and DICT_ID when they are
accepted, so a later write to those two registers does not change a request
in flight. A write with bits 0 and 1 both set is refused whole, because a
commit can never follow an open that is not yet acknowledged.

Bit 3 of DICT_CONTROL reads 1 when the last open, commit or data write was
refused, and the next accepted open or commit clears it. A refused write
changes nothing else. The register file has taken it, so WRITE_DROPPED
stays low. Bit 4 keeps the value written. While it is 1, every data write
stores the parity of its bytes inverted, which plants a shadow parity
failure for a test.

Loading a dictionary
--------------------

You load the dictionary of stream *n* through its dictionary registers, with
*D* the length in bytes and the dictionary's bytes in address order:

1. Stop sending dictionary blocks of the stream, or give the new dictionary
   an identifier that no queued block carries (see *When requests meet*).
2. Write DICT_LENGTH with *D*, then DICT_CONTROL with 0x1 to open the load.
3. Read DICT_CONTROL until bit 1 is 1 and bit 2 is 0. Bit 3 at 1 means that
   the open was refused. The engine serves the open as soon as no copy or
   bypass load runs, which is after at most 512 shadow words (5.9 us at one
   word a cycle), unless the ``dec_clk`` domain is held in reset.
4. Write the ``ceil(D / 4)`` words of the dictionary to DICT_DATA in one
   burst. When *D* is not a multiple of 4, the first ``D mod 4`` bytes go
   into the high bytes of the first word.
5. Read DICT_COUNT, which must equal *D*, and DICT_CONTROL, whose bit 3 must
   be 0. The count also catches a word lost in the burst.
6. Write DICT_ID with the identifier, then DICT_CONTROL with 0x2 to commit.
7. Read DICT_CONTROL until bit 2 is 0, then compare DICT_CRC with the
   CRC-32 of your *D* bytes.
8. Read DICT_STATUS at least 2 us later. It must show valid, no parity
   failure, your identifier and *D*.

Confirm every transfer with the status byte of the next one, as for any
register. If a step fails or RESET_SEEN appears, repeat the load from step 2,
because a management reset ends an open load and leaves the stream with no
valid dictionary.

When requests meet
------------------

.. table:: Outcomes

   ==================================================  =====================================================
   Requests                                            Outcome
   ==================================================  =====================================================
   SPI write to CONTROL while the hardware acts on     the write wins; hardware never writes CONTROL, and
   a bit of it                                         a bit's effect follows its value
   SPI read of a counter while the counter changes     the read returns one snapshot value, consistent in
                                                       itself, no more than 2 us old
   reset of a counter's domain while the register      the read returns a value that the domain held
   copies it                                           before or during the reset, never a mix of the
                                                       two. While the domain's clock is stopped, the
                                                       register keeps its last value
   management reset between the last bit of an SPI     the write is dropped, WRITE_DROPPED stays low and
   write and its service (about 60 ns)                 the next status byte shows RESET_SEEN
   management reset after the request of an SPI        the data bits are the register value, zero or the
   read and before its last data bit                   answer to an earlier read, and the next status
                                                       byte shows RESET_SEEN
   management reset while the status byte is taken     RESET_SEEN shows it in this status byte or in the
                                                       next one, because the bit is cleared only after
                                                       a status byte has shown it
   credit word against a link drop                     a credit word is built from one epoch's values:
                                                       the epoch, link state and counts are taken in the
                                                       same ``tx_clk`` cycle, and counts of a link-down
                                                       word are zero
   start of block inside an open block                 the open block ends with LENGTH, then the new block
                                                       starts with that word
   abort against a block end in the same cycle         the block end is taken first when the engine had
                                                       finished parsing it before the abort was seen,
                                                       otherwise LINK
   stream soft reset against a link drop               LINK is reported
   start of block while the stream's soft reset is     the block ends ABORT and its input is discarded up
   set                                                 to the next SOB. A block that starts after the bit
                                                       has cleared ends with its own status
   end-of-epoch record against a block of the next     the block is not failed, because the record covers
   epoch                                               only blocks sent in its epoch or earlier
   egress or decode reset during a drop                abort is withdrawn and asserted again, so every
                                                       stream gets a fresh end-of-epoch record
   egress reset against a block end                    the block ends with LINK, never GOOD, unless its
                                                       GOOD trailer was written before the reset, in
                                                       which case the trailer is lost and the end-of-epoch
                                                       record covers the block
   flash command while a command is busy               the new command is rejected and FLASH_STATUS
                                                       bit 2 is set
   management reset during a flash command             the command ends at once and FLASH_STATUS reads 0.
                                                       A page cut between data bytes holds the bytes
                                                       sent, one cut inside a byte is not programmed, and
                                                       the next command waits for a running erase or
                                                       program
   FLASH_ADDRESS or FLASH_PAGE write while busy        ignored
   erase or program against the golden protection      refused before any flash command is sent,
                                                       FLASH_STATUS bit 1 is set
   dictionary open while a copy or bypass load runs    the engine serves the open once the last shadow
                                                       word of the block has entered the copy pipeline,
                                                       after at most 512 shadow words. Until then
                                                       the request shows as pending and data writes are
                                                       refused. The block decodes from the history as
                                                       if no open had come
   commit against the header of a dictionary block     a header accepted before the engine serves the
                                                       commit ends HEADER. One accepted after it finds
                                                       the new dictionary valid and the history flag
                                                       clear, so it copies and decodes with the new
                                                       bytes if its identifier matches, and ends HEADER
                                                       if not
   DICT_DATA write before the open is acknowledged     refused. Nothing is stored, DICT_COUNT keeps its
                                                       value, DICT_CONTROL bit 3 is set and
                                                       WRITE_DROPPED stays low
   dictionary open or commit while the ``dec_clk``     the request stays pending (DICT_CONTROL bit 2) and
   domain is held in reset                             is served after the reset ends, the commit's
                                                       read-back included. Data writes are refused until
                                                       the open is acknowledged, and DICT_STATUS shows
                                                       no effect of the request until it is served
   management reset in the middle of a load            the load ends. DICT_COUNT, DICT_CRC and every bit
                                                       of DICT_CONTROL but bit 2 read 0, and data writes
                                                       are refused. Bit 2 shows a request in flight
                                                       until the engine serves it. The open has been or
                                                       will be served, so the stream has no valid
                                                       dictionary until the next commit
   management reset between a commit and its           the commit is served and the dictionary becomes
   acknowledge                                         valid. DICT_CRC reads 0 after the reset. It takes
                                                       the CRC if the acknowledge arrives after the reset
                                                       has ended and stays 0 if it arrives during the
                                                       reset, so you then read DICT_STATUS instead
   ``dec_clk`` reset in the middle of a copy           the open block is lost with the engine and its
                                                       end-of-epoch record fails it. The dictionary is
                                                       kept, the history flag is cleared, and the next
                                                       dictionary block copies again
   stream soft reset in the middle of a copy           the copy stops and the block ends ABORT. The
                                                       history flag stays clear, so the next dictionary
                                                       block copies again
   reload while dictionary blocks of the old           a block whose header the engine accepted before
   identifier are queued                               the open reached it ends as its data says (GOOD
                                                       for a good block), because the engine acknowledges
                                                       the open only after the block's copy, and the
                                                       block then decodes from the history. Every later
                                                       block ends HEADER until the commit is served, and
                                                       after it too if the identifier changed, so none
                                                       ends CRC. A reload that keeps the identifier
                                                       decodes blocks accepted after its commit with the
                                                       new bytes
   EGRESS_MODE write while blocks are open             the link drops and every open block ends LINK.
                                                       The pattern starts once every stream's end-of-epoch
                                                       marker of the drop has been sent
   EGRESS_MODE change between the two patterns         the new pattern starts at the next beat, with no
                                                       normal beat between
   EGRESS_MODE write to 0 while grants are held        the egress sends a resync unit and counts grants
                                                       from zero, so grants held before the test are not
                                                       counted again
   ``tx_clk`` reset during a test mode                 the pattern stops. A resync unit follows the reset,
                                                       then the end-of-epoch markers, then the pattern
   ``dec_clk`` or ``rx_clk`` reset during a test mode  the pattern goes on. After a ``dec_clk`` reset the
                                                       end-of-epoch markers follow the resync unit sent
                                                       when the test mode ends
   management reset during a test mode                 EGRESS_MODE reads 0 and the test mode ends as if
                                                       0 had been written
   poison request while the ``tx_clk`` domain is in    the request is dropped. One that is pending when the
   reset, or a ``tx_clk`` reset while it is pending    reset starts is dropped as well
   poison request during a test mode                   the request waits and poisons the resync unit that
                                                       the egress sends when the test mode ends
   flip request while the ``dec_clk`` domain is in     the request is dropped. One that is pending when the
   reset, or a ``dec_clk`` reset while it is pending   reset starts is dropped as well
   flip request while the output FIFO refuses words    the request waits for the next word that the FIFO
   (a flush or a ``tx_clk`` reset)                     accepts, which can be an end-of-epoch marker
   flip request during a test mode                     the request flips the next word written, which is an
                                                       end-of-epoch marker of a later drop or a data word
                                                       after the mode, since no block can open
   management reset with a request pending             a pending flip is dropped, because every source of
                                                       a management reset also resets the ``dec_clk``
                                                       domain. A pending poison is dropped by a board
                                                       reset and served after a loss of lock of the core
                                                       PLL alone. The request registers have no reset, so
                                                       a management reset never makes a request
   parity error against a ``tx_clk`` reset             the poisoning ends with the reset. EGRESS_ERRORS
                                                       keeps the error, because the record is kept in
                                                       ``mgmt_clk``
   EGRESS_ERRORS write against a new error             a write clears the register in the cycle it is
                                                       served; an error counted in the same ``mgmt_clk``
                                                       cycle is lost, and one counted after it sets the
                                                       register again
   parity error on an owed end-of-epoch marker during  the marker may not be sent, so the pattern never
   a test-mode entry                                   starts. The 20 us time-out of the controller leaves
                                                       the mode and resets the egress, which asks for the
                                                       markers again
   dictionary request during a test mode               served as usual. No dictionary block can arrive,
                                                       because the ingress is held in reset
   end of a sweep while the eye report is frozen       the held report in ``rx_clk`` takes the sweep,
                                                       the copy does not, and EYE_STATUS keeps the old
                                                       sweep count until freeze is cleared
   EYE_CONTROL freeze during a refresh                 the refresh finishes and then stops. EYE_STATUS
                                                       bit 0 rises when the copy is complete
   eye report read with the forwarded clock stopped    answered at once from the copy, and EYE_STATUS
                                                       bit 2 reads 0 within 256 ``mgmt_clk`` cycles
   management reset while the eye report is frozen     freeze clears and the report reads 0 until a later
                                                       sweep has been copied in full
   ==================================================  =====================================================
