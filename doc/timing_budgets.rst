hornbeam-lzd timing budgets
===========================

The image has five external interfaces that no timer in the flow signs
off. nextpnr times every path between two registers of the fabric, but it
gives the global and edge clock networks no delay, does not time the edge
clocks into the DDR cells, and knows nothing of the board or of the device
at the other end. This document is therefore the timing sign-off of the
ingress and egress links, the credit line, the SPI register port and the
configuration flash. Each budget is a table that ends in a margin line.

Every figure has one of three kinds:

* **routed** figures come from the routed design of the committed seed and
  name their run. ``flow/io_timing.py`` prints all of them from one seed
  folder (see `Routed figures`_).
* **derived** figures are arithmetic on other figures, and the arithmetic is
  given.
* **assumed** figures come from a public document or database, cited by title
  and section, or are allowances with the reason for the value.

Two public sources are cited throughout in short form. "HSIO technical note"
is the *ECP5 and ECP5-5G High-Speed I/O Interface* technical note, section
5.13, whose examples for the centered receive and aligned transmit
interfaces give DDR figures at 400 MHz. "Trellis speed 8" is the ECP5
timing database of Project Trellis for speed grade 8, in its cell tables,
which hold the I/O buffer and I/O logic delays that nextpnr leaves out.
Where the note gives a figure at 400 MHz, it is used unchanged at
250 MHz.

All values are in ns unless the line says otherwise.

Ingress link
------------

Each of the nine ingress lanes runs at 500 Mb/s and is captured by its own
IDDRX2F on the 250 MHz edge clock ``rx_eclk``, behind its own DELAYF.
Training moves every lane's delay until the sample point sits in the middle
of that lane's eye, and the link holds the delays while it is up. Static
skew, whether from the board, the transmitter or the clock path inside the
device, therefore costs no eye. It only has to fit in the delay range. What
costs eye is everything that moves the data edges about the clock from bit
to bit, and the window that the capture cell itself needs.

The budget below is per lane, at the IDDRX2F, and is written in terms of the
bit time and the eye. It does not depend on the training sequence or on how
the lanes are aligned to a common beat.

.. table:: Ingress eye

   ==============================================  ========  ========  ==================================================
   Figure                                          Value     Kind      Source
   ==============================================  ========  ========  ==================================================
   Bit time (UI)                                   2.000     derived   1 / 500 Mb/s
   Static skew, transmitter and board              0.00      derived   taken up by each lane's own delay and bit
                                                                       rotation. The specification keeps lane to lane
                                                                       skew below 2.000.
   Transmitter data uncertainty, both sides        0.32      assumed   HSIO technical note, GDDRX2_TX.Aligned at 400 MHz,
                                                                       tDIA + tDIB = 0.16 + 0.16. It stands in for the
                                                                       controller's transmitter, whose figure the
                                                                       specification does not give.
   Channel jitter (ISI, crosstalk, reflections)    0.20      assumed   allowance, because the board channel has not been
                                                                       simulated
   IDDRX2F window (setup + hold at the pins)       0.64      assumed   HSIO technical note, GDDRX2_RX.ECLK.Centered at
                                                                       400 MHz, 0.32 + 0.32
   Centring error of training, one tap each way    0.05      derived   2 x 0.025 (DELAYF step, below)
   Eye left around the sample point                0.79      derived   2.000 - 0.32 - 0.20 - 0.64 - 0.05
   Margin, each side of the centred sample         0.39      derived   0.79 / 2
   ==============================================  ========  ========  ==================================================

The IDDRX2F window of the note is wider than the one in Trellis speed 8
(IOLOGIC IDDRX2F, DI setup 0.284 and hold 0.098 against ECLK), because the
note's figure is taken at the pins and includes the clock path. The wider
figure is used.

Delay range
~~~~~~~~~~~

Training looks for the eye across the whole delay range and centres the
sample in the widest opening it finds. A whole eye is always inside the
range when the range is at least one bit time plus the eye width, because
the eye repeats every bit time.

.. table:: Ingress delay range

   ==============================================  ========  ========  ==================================================
   Figure                                          Value     Kind      Source
   ==============================================  ========  ========  ==================================================
   DELAYF step                                     0.025     assumed   the project's DELAYF simulation model. No public
                                                                       ECP5 figure was found.
   DELAYF range, 128 taps                          3.20      derived   128 x 0.025
   Widest eye that always fits whole               1.20      derived   3.20 - 2.000
   Eye seen by the sweep                           0.84      derived   2.000 - 0.32 - 0.20 - 0.64
   Margin                                          0.36      derived   1.20 - 0.84
   ==============================================  ========  ========  ==================================================

On a quiet board the eye seen by the sweep can be wider than 1.20 ns. The
widest opening can then be cut by the end of the range, and the sample
point lands off the true centre. It still lies at least
(3.20 - 2.000 + W) / 4 from the nearer edge of an eye of width W, which is
0.60 ns or more, so the case costs no margin against the budget above. Note
that a tap counts as good after a few hundred error-free bits, so the sweep
measures the eye at a high error rate. The centre it finds is right for
symmetric jitter, but the width it sees is larger than the eye at a low
error rate.

Drift while the link is up
~~~~~~~~~~~~~~~~~~~~~~~~~~

The delays are held while the link is up. Temperature and supply drift then
move the sample point against the eye. The delay line changes in proportion
to its tap, the clock path and the data path inside the device change by
different amounts, and the transmitter's clock to data offset moves. The
centred sample tolerates the sum of these up to the margin of the eye
budget. No public figure for the drift of DELAYF or of the edge clock
network was found, so the budget states the limit and not the drift itself.

.. table:: Ingress drift

   ==============================================  ========  ========  ==================================================
   Figure                                          Value     Kind      Source
   ==============================================  ========  ========  ==================================================
   Drift the centred sample tolerates, either way  0.39      derived   eye margin, above (0.20 UI)
   Delay line at the last tap                      3.20      derived   range, above
   Tolerated change of the delay line, last tap    12 %      derived   0.39 / 3.20
   Tolerated change of the delay line, tap 64      24 %      derived   0.39 / 1.60
   Margin                                          0.39      derived   either way, before any drift is spent
   ==============================================  ========  ========  ==================================================

If the drift exceeds this, the sample point leaves the eye and bits are
captured wrongly. A wrong bit in a data lane corrupts a frame, and its frame
check fails. A wrong bit in the frame lane gives a code that is not in the
table or is out of sequence, or shifts the frame so that its check fails.
Either is a framing error, and the receiver drops the link. The epoch
advances, every open block ends with LINK, and the end-of-epoch records tell
the controller which blocks to resend. The receiver then sweeps the delays
again and comes up centred on the drifted eye. No corrupt byte is marked good, because the last word of a frame is written
only after its check has passed and a block cannot end before all of its
frames have. While the link is idle between frames, errors on the data lanes
are not seen until the next frame arrives.

Egress link
-----------

The sixteen data lanes, the frame lane and ``tx_clk_out`` leave through
ODDRX2F cells. The data and frame lanes run on ``tx_eclk``, which reaches
banks 2 and 3 through ECLKBRIDGECS. ``tx_clk_out`` sends 1, 0, 1, 0 on
``tx_eclk90``, the 90-degree output of the same PLL, which drives
ECLKSYNC1 of bank 2 directly. The clock edge should therefore sit half a
bit time from every data edge at the controller's pins. The budget is per
side of that edge.

.. table:: Egress centring

   ==============================================  ========  ========  ==================================================
   Figure                                          Value     Kind      Source
   ==============================================  ========  ========  ==================================================
   Half bit time                                   1.000     derived   2.000 / 2
   Error of the 90-degree setting                  0.000     derived   CLKOS_FPHASE 4 of 8 on the 2 ns VCO period is
                                                                       1.000 ns, exactly a quarter of 4 ns
   ODDRX2F output uncertainty, each side           0.16      assumed   HSIO technical note, GDDRX2_TX.Aligned at 400 MHz,
                                                                       tDIA = tDIB
   tx_eclk (bridged) against tx_eclk90 path        0.10      routed    run 9, seed 1: 4 pips (0.20) against 2 pips
                                                                       (0.10). nextpnr gives every such pip 0.05, which
                                                                       is not a characterised figure.
   Bank 2 to bank 3 edge clock skew                0.10      assumed   nextpnr gives both banks the same 4 pips. No
                                                                       public figure for the bridge was found.
   PLL CLKOS to CLKOP static phase error           0.10      assumed   no public figure was found
   Output buffer, data lane against clock          0.00      assumed   Trellis speed 8, PIO LVDS, PADDO to PAD 0.957 to
                                                                       0.959 for every lane and the clock
   Board mismatch, clock against data              0.05      assumed   allowance, because the board's figure is not in
                                                                       the specification
   Controller setup (or hold)                      0.32      assumed   HSIO technical note, GDDRX2_RX.ECLK.Centered,
                                                                       standing in for the controller
   Margin, data lanes                              0.17      derived   1.000 - 0.16 - 0.10 - 0.10 - 0.10 - 0.05 - 0.32
   ==============================================  ========  ========  ==================================================

The data lanes keep 0.17 ns each side, most of which rests on assumed clock
network figures. The CLKOS_FPHASE steps of 0.25 ns (``doc/clocking.rst``)
can correct a measured offset of all lanes, but not the offset of one lane
against the others.

Frame lane
~~~~~~~~~~

``tx_frame`` is the 18th output pair of the right side, so it leaves through
an emulated LVDS25E driver on a C/D pair, which is two LVCMOS25 outputs. Its
ODDRX2F runs on the bank 2 ``tx_eclk`` buffer together with 8 data lanes
(routed, run 9, seed 1), so its output buffer is the only part of its path
that differs from a data lane. If that buffer is about as slow as LVCMOS25,
the frame bits reach the pins about 0.8 ns after the data bits. The
frame-lane codes therefore hold their value over bit times 0 and 1 and over
bit times 2 and 3, and the controller decodes them from bits 1 and 3, which
it samples on the falling edges of ``tx_clk_out``. Each bit pair of a code
lasts two bit times, and its sample sits 3.000 ns after the pair opens and
1.000 ns before it closes. A late frame lane moves the pair later against
the sample, so it costs margin on the opening side and adds it on the
closing side.

.. table:: Egress frame lane, two-bit eye

   ==============================================  ========  ========  ==================================================
   Figure                                          Value     Kind      Source
   ==============================================  ========  ========  ==================================================
   Bit pair, bit times 0 and 1 or 2 and 3          4.000     derived   2 x 2.000
   Sample after the pair opens                     3.000     derived   2.000 + 1.000, the middle of bit time 1 or 3
   Sample before the pair closes                   1.000     derived   4.000 - 3.000
   Losses each side, as for a data lane            0.83      derived   0.16 + 0.10 + 0.10 + 0.10 + 0.00 + 0.05 + 0.32
                                                                       from the table above. The bank 2 to bank 3 term
                                                                       is kept although ``tx_frame`` and ``tx_clk_out``
                                                                       share bank 2.
   tx_frame LVDS25E output, later than LVDS        0.81      assumed   Trellis speed 8, PIO LVCMOS25 PADDO to PAD 1.766
                                                                       as a stand-in for LVDS25E, which the database does
                                                                       not list, less LVDS 0.959
   Margin, opening side                            1.36      derived   3.000 - 0.81 - 0.83
   Margin, closing side                            0.98      derived   1.000 + 0.81 - 0.83
   ==============================================  ========  ========  ==================================================

The frame lane closes on the same assumed figures as the data lanes, with
0.98 ns on its worse side. In release 1.0 every bit of a code could change,
the frame lane needed the eye of a data lane, and the same figures left it
0.64 ns short (0.17 - 0.81).

Both margins rest on the assumed LVDS25E delay. Setting each margin line to
zero gives the range of frame-lane delay that closes. ``tx_frame`` may reach
the controller's pins from 0.17 ns before to 2.17 ns after the data lanes
(0.83 - 1.000 and 3.000 - 0.83). A board measurement of ``tx_frame``
against the data lanes at the controller must show its offset inside that
range, and the margin is the distance to the nearer end. The early limit is
the tight one, although an emulated driver is not expected to be faster
than a true LVDS driver. A frame lane more than 0.17 ns early would let bit
2 of a code reach the sample of bit 1.

The controller must not use bits 0 and 2 of the frame lane, because they
are sampled close to the lane's transitions. The top-level tests
``frame_lane_late_four_streams``, ``frame_lane_late_short_frames`` and
``frame_lane_late_credit_stall`` read the frame lane as a lane up to one bit
time late gives it. Bits 0 and 2 are random, bits 1 and 3 are each their
own bit or the bit before it, and every unit must still arrive and check.
The three tests fail from the first units after reset (first error at
5.8 us simulated, seed 1) with the codes of release 1.0, and also with H
and P set to 0x9 and 0xA, which read right on bits 1 and 3 but change
inside a bit pair. In the second case bits 1 and 3 come from a neighbouring
bit of a different value. Every test that reads the lane without the delay,
such as ``four_streams``, reports each beat whose code changes inside a bit
pair.

Measuring the egress on a board
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two test modes of ``EGRESS_MODE`` let you check the assumed figures of
the egress budgets on a board with the image that ships. You select and
leave a mode as described in *hornbeam-lzd interface*, section *Egress test
modes*. Measure at the controller's receiver pins with deskewed
differential probes, triggered on ``tx_clk_out``, and use the mean edge
position of each lane, because the ODDRX2F uncertainty in the budget
already covers the jitter about it.

In the clock pattern (``EGRESS_MODE`` 0x1) every data lane and the frame
lane send 0, 1, 0, 1 in every beat, a 250 MHz square wave at the frequency
of ``tx_clk_out``. Each lane should rise at the start of bit times 1 and 3,
halfway between a rising and the next falling edge of ``tx_clk_out``.

1. For each data lane, measure the time from a ``tx_clk_out`` edge to the
   next edge of the lane. It is 1.000 ns on a perfect board.
2. The lane passes when that time is within 0.52 ns of 1.000 ns. This is
   the half bit time less the ODDRX2F uncertainty and the controller's
   window (1.000 - 0.16 - 0.32). The centring table budgets 0.35 ns of it
   to static offsets, so a lane beyond 0.35 ns uses up the 0.17 ns margin.
3. If every lane is off by about the same amount, move the 90-degree
   clock in CLKOS_FPHASE steps of 0.25 ns (``doc/clocking.rst``). A single
   lane that is off cannot be corrected in the device.
4. Measure the frame lane's rising edge against the rising edge of the data
   lanes in the same bit time. The offset passes when the frame lane is
   between 0.17 ns before and 2.17 ns after the data lanes, the range
   derived in *Frame lane* above, and its margin is the distance to the
   nearer end. Check it against the earliest and the latest data lane.

The clock pattern repeats every two bit times, so an offset near 2 ns can
be taken for one of the wrong sign. To settle which bit time a frame edge
belongs to, repeat step 4 in PRBS-7. There the frame lane carries the bit
that lane 0 carries one bit time later, and no two bit times look alike.

In PRBS-7 (``EGRESS_MODE`` 0x3) you confirm the serializer bit order and
the lane order. Capture every lane with the controller's receiver, which
deserializes each lane as in normal operation, and run two checks on each
lane:

* Bit order. Every bit must equal the XOR of the bits 6 and 7 bit times
  before it. A lane with a reversed serializer bit order fails this on
  most bits, and a lane that fails it only now and then has bit errors.
* Lane order. Find the lane's position in the sequence from any seven
  consecutive bits, and compare it with lane 0's position at the same bit
  time. The lanes share one edge clock, so the difference must be exactly
  the phase in the table below. A lane at another lane's phase is swapped
  with that lane on the board or in the pin plan.

.. table:: PRBS-7 lane phases

   ===============  ==========================================
   Lane             Steps ahead of lane 0 (modulo 127)
   ===============  ==========================================
   data lane *k*    8\ *k*, so 0, 8, 16 and so on up to 120
   frame lane       1 (8 x 16 = 128)
   ===============  ==========================================

Leave the test mode by writing 0x0 to ``EGRESS_MODE``. The egress then
sends a resync unit, and the link trains again. No board has been measured
with this procedure yet, so every assumed figure of the egress tables
above still stands.

Credit line
-----------

``credit`` is an asynchronous LVDS input. Two flops synchronize it into
``tx_clk`` (125 MHz), and a new level is taken only when two consecutive
samples agree. A level is therefore certain to be seen when it lasts two
sample periods plus the sampling window of the first flop. The
specification puts transitions at least 4 ``tx_clk`` cycles apart.

.. table:: Credit pulse width

   ==============================================  ========  ========  ==================================================
   Figure                                          Value     Kind      Source
   ==============================================  ========  ========  ==================================================
   tx_clk period                                   8.00      derived   1 / 125 MHz
   Shortest level on the line                      32.00     derived   4 x 8.00, the specification's spacing
   Level needed for two equal samples              16.00     derived   2 x 8.00
   Sampling window of the first flop               0.23      assumed   Trellis speed 8, SLOGICB, M setup 0, M hold 0.232
   Route, fast to slow corner spread               0.13      routed    run 9, seed 1: 1.04 slow, 0.91 fast. This bounds
                                                                       the pulse distortion inside the device.
   LVDS input buffer, rise against fall            0.00      assumed   Trellis speed 8, PIO LVDS, PAD to PADDI 0.437 on
                                                                       both edges
   Controller and board pulse distortion           0.50      assumed   allowance, not in the specification
   Margin                                          15.14     derived   32.00 - 16.00 - 0.23 - 0.13 - 0.00 - 0.50
   ==============================================  ========  ========  ==================================================

The filter ignores a glitch shorter than one sample period (8 ns). A glitch
of 8 ns or more can give two equal samples and then counts as two
transitions, that is two grants, so the line must be free of glitches that
long. The controller counts the 4 cycles on its own 125 MHz clock, and a
frequency offset of 100 ppm shortens the spacing by 3 ps, which is ignored.

SPI register port
-----------------

The port is SPI mode 0 at 25 MHz (40 ns period). The master changes
``spi_mosi`` on the falling edge of ``spi_sck`` and samples ``spi_miso`` on
the rising edge. ``spi_sck`` enters on B12, goes to the global network
through a DCCA, and clocks the shift register. ``spi_miso`` comes from a
fabric flop on the falling edge. The clock insertion from the pin to the
flops is the one piece that neither nextpnr nor Trellis speed 8 gives, so
it is an allowance.

.. table:: SPI output, spi_sck falling to spi_miso valid

   ==============================================  ========  ========  ==================================================
   Figure                                          Value     Kind      Source
   ==============================================  ========  ========  ==================================================
   spi_sck input buffer, LVCMOS33                  0.97      assumed   Trellis speed 8, PIO LVCMOS33, PAD to PADDI 0.970
   spi_sck pad to the DCCA                         0.25      routed    run 9, seed 1, DCCA at X67/Y0/TDCC1
   Global network, DCCA to the flop                3.00      assumed   allowance. nextpnr gives the global network no
                                                                       delay and Trellis speed 8 lists none.
   spi_miso flop clock-to-q                        0.40      routed    run 9, seed 1
   Flop to the spi_miso pad                        2.37      routed    run 9, seed 1
   spi_miso output buffer, LVCMOS33                2.19      assumed   Trellis speed 8, PIO LVCMOS33, PADDO to PAD 2.193
   Clock-to-out at the pins                        9.18      derived   0.97 + 0.25 + 3.00 + 0.40 + 2.37 + 2.19
   Board, clock in and data out                    1.00      assumed   allowance, 0.5 each way
   Master setup                                    5.00      assumed   typical of an SPI master, as the controller's
                                                                       figure is not in the specification
   Half period                                     20.00     derived   40 / 2
   Margin                                          4.82      derived   20.00 - 9.18 - 1.00 - 5.00
   ==============================================  ========  ========  ==================================================

The master holds ``spi_mosi`` for half a period after the rising edge, and
the capture flops see the clock no later than the allowance above, so both
input checks have wide margins. The worst routed path from any pin to a
flop on the rising edge is a ``spi_mosi`` path (3.28 ns), which bounds every
other ``spi_mosi`` path and the ``spi_cs_n`` paths from above.

.. table:: SPI input, spi_mosi at the rising edge

   ==============================================  ========  ========  ==================================================
   Figure                                          Value     Kind      Source
   ==============================================  ========  ========  ==================================================
   Half period, MOSI launched on the falling edge  20.00     derived   40 / 2
   Master clock-to-out                             5.00      assumed   typical of an SPI master, as for its setup
   Board skew, clock against data                  0.50      assumed   allowance
   spi_mosi input buffer                           0.97      assumed   Trellis speed 8, PIO LVCMOS33, PAD to PADDI 0.970
   Worst pin to rising-edge flop, setup in         3.28      routed    run 9, seed 1, from spi_mosi
   Clock path credited, global network as zero     1.22      derived   0.97 + 0.25
   Setup margin                                    11.47     derived   20.00 - 5.00 - 0.50 - 0.97 - 3.28 + 1.22
   Clock path, slowest                             4.22      derived   0.97 + 0.25 + 3.00
   Flop hold at M                                  0.23      assumed   Trellis speed 8, SLOGICB, M hold 0.232
   Data path, fastest, credited                    2.81      derived   0.92 (Trellis speed 8, PAD to PADDI minimum) +
                                                                       1.89 (routed, run 9, seed 1, fast corner)
   Hold margin                                     17.86     derived   20.00 - 0.50 - 4.22 - 0.23 + 2.81
   ==============================================  ========  ========  ==================================================

A master that asserts ``spi_cs_n`` half a period before the first rising
edge has at least the same setup margin for it, because its paths to the
rising-edge flops are within the 3.28 ns bound.

Configuration flash
-------------------

``lzd_regs_flash`` drives the flash from ``mgmt_clk`` (50 MHz) flops, and
the flash clock leaves through USRMCLK on the dedicated configuration clock
pin. Every bit takes four ``mgmt_clk`` cycles (80 ns, 12.5 MHz), and after
the last bit of each byte the clock stays low for five more cycles, so a
byte takes 37 cycles (740 ns). ``flash_mosi`` and the falling flash clock
leave on the same ``mgmt_clk`` edge, the clock rises two cycles (40 ns)
later, and ``flash_miso`` is registered on that edge. Reads use command
0x03, whose clock limit on a typical 16 MiB quad-SPI NOR part is 50 MHz,
four times the rate used.

The part's figures are assumed typical of the W25Q128 family data sheet
(section AC Electrical Characteristics), whose JEDEC identification the
testbench flash model reports. The stored copy found by search showed only
its contents, so the values are those of the testbench flash model
(``sim/models/spi_flash.sv``) and were not checked against the table.
USRMCLK and the configuration clock pin are not in Trellis speed 8, so
their delay is an allowance.

.. table:: Flash, flash_mosi at the flash

   ==============================================  ========  ========  ==================================================
   Figure                                          Value     Kind      Source
   ==============================================  ========  ========  ==================================================
   Clock rise after the MOSI change                40.00     derived   2 x 20.00
   MOSI path, slow                                 8.33      derived   0.40 clock-to-q + 5.74 route (run 9, seed 1) +
                                                                       2.19 LVCMOS33 output (Trellis speed 8)
   Clock path, fast, credited                      5.72      derived   0.40 + 5.32 route to USRMCLK (run 9, seed 1) + 0
                                                                       for USRMCLK and the pin
   Board skew                                      0.50      assumed   allowance
   Flash data setup (tDVCH)                        2.00      assumed   typical part, as above
   Setup margin                                    34.89     derived   40.00 - 8.33 + 5.72 - 0.50 - 2.00
   Clock path, slow                                9.42      derived   0.40 + 6.02 route (run 9, seed 1) + 3.00 allowance
                                                                       for USRMCLK and the pin
   MOSI path, fast, credited                       7.24      derived   0.40 + 5.02 route (run 9, seed 1) + 1.82 LVCMOS33
                                                                       output minimum (Trellis speed 8)
   Flash data hold (tCHDX)                         5.00      assumed   typical part, as above
   Hold margin                                     32.32     derived   40.00 - 9.42 + 7.24 - 0.50 - 5.00
   ==============================================  ========  ========  ==================================================

.. table:: Flash, flash_miso at the device

   ==============================================  ========  ========  ==================================================
   Figure                                          Value     Kind      Source
   ==============================================  ========  ========  ==================================================
   Falling clock to the capture edge               40.00     derived   2 x 20.00
   Clock path, slow                                9.42      derived   as above
   Board, clock out and data back                  1.00      assumed   allowance, 0.5 each way
   Flash clock low to output valid (tCLQV)         7.00      assumed   typical part, as above
   flash_miso input buffer                         0.97      assumed   Trellis speed 8, PIO LVCMOS33, PAD to PADDI 0.970
   flash_miso route, slow                          5.44      routed    run 9, seed 1
   Capture flop setup at M                         0.00      assumed   Trellis speed 8, SLOGICB, M setup 0
   Margin                                          16.17     derived   40.00 - 9.42 - 1.00 - 7.00 - 0.97 - 5.44 - 0.00
   ==============================================  ========  ========  ==================================================

The flash changes ``flash_miso`` only after the next falling clock, 40 ns
after the capture edge, so the read hold has about 40 ns of margin. Chip
select falls six ``mgmt_clk`` cycles (120 ns) before the first rising clock
and rises three cycles (60 ns) after the last one, against a typical 5 ns
each. Between transfers it stays high for five cycles (100 ns), against a
typical 50 ns after a write. A status poll (0x05 and the status byte)
therefore takes 2 x 37 + 5 = 79 cycles (1.58 us), and image control stops
waiting for the flash and sets FLASH_STATUS bit 3 after 2^21 polls
(2^21 x 1.58 us = 3.31 s).

Reset and LEDs
--------------

These signals are static. No budget applies beyond a clean edge.

.. table:: Static signals

   ==============================================  ========  ========  ==================================================
   Figure                                          Value     Kind      Source
   ==============================================  ========  ========  ==================================================
   board_reset_n                                   none      static    asynchronous. Every domain asserts its reset at
                                                                       once and releases it through its own synchronizer,
                                                                       so the pin has no timing relation to any clock.
   led[7:0]                                        none      static    mgmt_clk flops driving indicators. No timing is
                                                                       required at the pins.
   flash_wp_n, flash_hold_n                        none      static    tied high
   Margin                                          none      static    not applicable
   ==============================================  ========  ========  ==================================================

Routed figures
--------------

The routed figures above come from ``flow/io_timing.py``, run on the seed
folder of run 9, seed 1 (release 2.0, commit b6e8c2f). The script reads ``pnr.log`` and
``report.json`` of the seed, loads ``routed.json`` into nextpnr-ecp5 to
read the routed delays of the boundary nets, and prints one table. It fails
on a missing or unrouted seed, on a falling ``spi_sck`` path that does not
end at ``spi_miso``, on a ``spi_sck`` that does not enter a DCCA, on a
DDR cell that is not at its own pin, on an egress lane without an I/O
standard, and on a ``tx_frame`` DDR cell that is not on ``tx_eclk``. To
refresh the figures for another seed, run it on that seed's folder, for
example::

    python3 flow/io_timing.py build/pnr/seed1

Loading the routed design takes about one and a half minutes. These lines
of the run 9, seed 1 output are the ones that the budgets use. Against
run 7 (release 1.0) the SPI and flash routes changed with the placement,
and every egress figure stayed the same:

.. code-block:: text

   spi_miso flop clock-to-q (ns)                             0.40  report.json, negedge spi_sck -> <async>
   spi_miso flop to pad route (ns)                           2.37  report.json, negedge spi_sck -> <async>
   worst pad to rising spi_sck flop (ns)                     3.28  report.json, from spi_mosi, bounds spi_mosi
   spi_mosi pad route, fast corner, shortest (ns)            1.89  routed.json
   spi_sck pad to global buffer route (ns)                   0.25  routed.json, X67/Y0/TDCC1
   flash clock to USRMCLK route, slow / fast (ns)     6.02 / 5.32  routed.json
   flash_mosi route, slow / fast (ns)                 5.74 / 5.02  routed.json
   flash_cs_n route, slow / fast (ns)                 4.64 / 4.07  routed.json
   flash_miso route, slow / fast (ns)                 5.44 / 4.89  routed.json
   credit route, slow / fast (ns)                     1.04 / 0.91  routed.json
   credit route, corner spread (ns)                          0.13  routed.json
   ingress lanes with the DDR cell at the pin              9 of 9  routed.json
   egress lanes with the DDR cell at the pin             18 of 18  routed.json
   tx_frame / tx_data output standard              LVDS25E / LVDS  routed.json
   tx_frame / tx_clk_out edge clock bank                    2 / 2  routed.json, its edge clock shared by 8 data lanes
   rx_clk_in pad to ECLKSYNCB route (ns)                     0.25  routed.json, X0/Y46/ECLKSYNC0_BK7
   tx_eclk to bank 2 edge clock, pips                 4 (0.20 ns)  routed.json, nextpnr pip model
   tx_eclk to bank 3 edge clock, pips                 4 (0.20 ns)  routed.json, nextpnr pip model
   tx_eclk90 to bank 2 edge clock, pips               2 (0.10 ns)  routed.json, nextpnr pip model

The unit tests in ``flow/tests/test_io_timing.py`` run the script on small
seed folders written by the test, each with one fault, and route a small
design to check that the figures can be read back through nextpnr.

What is not covered
-------------------

No figure here was measured on a board. The budgets leave out the drift
coefficients of the delay line and of the edge clock network, PLL jitter,
simultaneous switching noise in banks 2, 3 and 7, the real channel of the
board, and the controller's own transmitter and receiver, for which the
ECP5 figures stand in. The global clock insertion of ``spi_sck``, the
USRMCLK path and the LVDS25E output delay are allowances or stand-ins, and
the frame lane's margins rest on the last of them. Metastability
of the credit and reset synchronizers is not budgeted here, and the flash
timing covers only this design's access through USRMCLK, not the device's
own configuration read at power-up.
