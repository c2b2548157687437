hornbeam-lzd clocking
=====================

The image runs from two sources: the 100 MHz board oscillator on
``osc_clk`` and the 250 MHz clock that the controller forwards with the
ingress data on ``rx_clk_in``. Two EHXPLLL make the decode, management and
egress clocks from the oscillator. Three edge clocks drive the DDR cells of
the two links, and two CLKDIVF divide them into the fabric clocks
``rx_clk`` and ``tx_clk``. The frequencies and the users of every clock are
in the Clocks section of the specification. This document tells you how
each one is built, where it sits on the device and what you can rely on at
its boundaries.

All of it is in ``hornbeam_top``. The core receives finished clocks and the
two lock signals, and never sees an edge clock.

.. table:: Clock sources

   ================  ==================================  =====================  ===============================
   Clock             Built by                            Site                   Drives
   ================  ==================================  =====================  ===============================
   ``osc_clk``       pin A19 (URC_GPLL1T_IN)             primary clock network  both PLLs, link supervisor,
                                                                                edge clock start logic
   ``dec_clk``       core PLL, CLKOP                     EHXPLL_UL              engines, feedback of its PLL
   ``mgmt_clk``      core PLL, CLKOS                     EHXPLL_UL              register file, image control
   ``tx_eclk``       egress PLL CLKOP, ECLKBRIDGECS,     BRGECLKSYNC0, ECLK0    ODDRX2F of the 16 data lanes
                     ECLKSYNCB                           of banks 2 and 3       and the frame lane
   ``tx_eclk90``     egress PLL CLKOS, ECLKSYNCB         ECLKSYNC1_BK2, ECLK1   ODDRX2F of ``tx_clk_out``
                                                         of bank 2
   ``tx_clk``        CLKDIVF of ``tx_eclk``, 2.0         CLKDIV0, right side    ODDRX2F SCLK, egress logic
   ``rx_eclk``       pin F2 (PCLKT7_0), ECLKSYNCB        ECLKSYNC0_BK7, ECLK0   IDDRX2F of the nine ingress
                                                         of bank 7              lanes
   ``rx_clk``        CLKDIVF of ``rx_eclk``, 2.0         CLKDIV0, left side     IDDRX2F SCLK, ingress logic
   ``spi_sck``       pin B12 (PCLKT1_0)                  primary clock network  SPI shift register
   ================  ==================================  =====================  ===============================

PLLs
----

Both PLLs take their feedback from CLKOP, so the output frequencies follow
from the dividers like this:

* CLKOP = f\ :sub:`in` x CLKFB_DIV / CLKI_DIV, with the phase detector at
  f\ :sub:`in` / CLKI_DIV,
* VCO = CLKOP x CLKOP_DIV, which must lie between 400 and 800 MHz,
* every other output = VCO / its own divider.

A coarse phase of CPHASE = DIV - 1 is zero degrees. FPHASE adds eighths of a
VCO period on top of it.

Core PLL
~~~~~~~~

The decode clock and the management clock must come from one VCO. Its
frequency has to be a common multiple of 87.5 MHz and 50 MHz, that is a
multiple of 350 MHz, and 700 MHz is the only such value inside the VCO
range.

.. table:: Core PLL (``core_pll``)

   =============  =====  =========================================
   Parameter      Value  Result
   =============  =====  =========================================
   CLKI_DIV       8      phase detector at 100 / 8 = 12.5 MHz
   CLKFB_DIV      7      CLKOP = 12.5 x 7 = 87.5 MHz (``dec_clk``)
   CLKOP_DIV      8      VCO = 87.5 x 8 = 700 MHz
   CLKOP_CPHASE   7      0 degrees
   CLKOS_DIV      14     CLKOS = 700 / 14 = 50 MHz (``mgmt_clk``)
   CLKOS_CPHASE   13     0 degrees
   =============  =====  =========================================

The two outputs are treated as unrelated clocks by the design, so their
phase relation does not matter.

Egress PLL
~~~~~~~~~~

.. table:: Egress PLL (``egress_pll``)

   =============  =====  ==================================================
   Parameter      Value  Result
   =============  =====  ==================================================
   CLKI_DIV       2      phase detector at 100 / 2 = 50 MHz
   CLKFB_DIV      5      CLKOP = 50 x 5 = 250 MHz (``tx_eclk``)
   CLKOP_DIV      2      VCO = 250 x 2 = 500 MHz
   CLKOP_CPHASE   1      0 degrees
   CLKOS_DIV      2      CLKOS = 500 / 2 = 250 MHz (``tx_eclk90``)
   CLKOS_CPHASE   1      0 degrees
   CLKOS_FPHASE   4      4 / 8 of the 2 ns VCO period = 1 ns = 90 degrees
   =============  =====  ==================================================

One FPHASE step is 0.25 ns, or 22.5 degrees of the 250 MHz clock. If a
board measurement shows that the forwarded egress clock is not centred in
the data eye, you can move it in these steps by changing CLKOS_FPHASE and
CLKOS_CPHASE alone.

Both PLLs carry the loop filter settings that ecppll writes (ICP_CURRENT
12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1, MFG_GMCREF_SEL 2) as instance
attributes. Without them nextpnr writes zero into these fields of the
bitstream.

PLL sites
~~~~~~~~~

The LFE5U-85F has four PLLs, one in each corner. Only the two right-corner
PLLs (EHXPLL_UR and EHXPLL_LR) have dedicated paths to the edge clocks of
banks 2 and 3, so the egress PLL must be one of them. It is placed at
EHXPLL_UR because ``osc_clk`` enters on A19, the URC_GPLL1T_IN pin, which is
a dedicated reference input of that PLL. The egress reference therefore
never passes through the fabric.

The core PLL drives only primary clocks, so any corner would do. It is
placed at EHXPLL_UL and takes ``osc_clk`` from the primary clock network,
which ``osc_clk`` uses anyway for the link supervisor. EHXPLL_LR stays free
as the only spare PLL that can reach the egress banks. Both sites are fixed
by ``BEL`` attributes on the instances, because nextpnr would otherwise put
the core PLL on the first free site, which is EHXPLL_LR.

Neither PLL uses its reset input. The core gets both LOCK outputs and holds
the dependent domains in reset while a PLL is unlocked. ``tx_pll_lock``
reaches the core only after the egress edge clock has been started (see
below), so the ``tx_clk`` domain leaves reset on a running clock.

Edge clocks
-----------

Ingress
~~~~~~~

The forwarded clock enters on PCLKT7_0 (F2, with E2 as its complement) and
drives ECLKSYNC0 of bank 7 over its dedicated path. The edge clock runs the
IDDRX2F of all nine lanes, and CLKDIV0 of the left side divides it by 2 into
``rx_clk`` (125 MHz), which nextpnr puts on a primary clock.

The data lanes do not pass through the clock's path. Each lane has its own
DELAYF ahead of its IDDRX2F, and the receiver moves every lane into the
centre of its eye during training, so the clock insertion delay and the lane
to lane skew are taken up by the delay lines.

Egress
~~~~~~

The sixteen data lanes and the frame lane are spread over banks 2 and 3.
The ECLKSYNCB of one bank reaches only that bank's cells, and nextpnr
refuses an edge clock that crosses to the next bank without a bridge. The
egress PLL's CLKOP therefore goes through ECLKBRIDGECS0 and the bridge's own
ECLKSYNCB (BRGECLKSYNC0), which drives ECLK0 of both banks. CLKDIV0 of the
right side divides that edge clock by 2 into ``tx_clk``.

The 90-degree CLKOS drives ECLKSYNC1 of bank 2, which reaches only the
ODDRX2F of ``tx_clk_out`` (J19). That cell sends the constant pattern 1, 0,
1, 0 each ``tx_clk`` cycle, so ``tx_clk_out`` is the 250 MHz edge clock
delayed by a quarter period, and its edges fall in the middle of the data
bits.

.. note::

   nextpnr 0.11.1 allows the right-side bridge to drive only ECLK0 of a
   bank, and it hands out ECLK0 and ECLK1 of a bank in the order of the
   instance names of the DDR cells. The instance of the forwarded clock's
   ODDRX2F is therefore named ``tx_clock_serialize``, which sorts after
   ``egress_lane`` and ``frame_serialize``. With the name
   ``clock_serialize`` nextpnr gives ECLK0 of bank 2 to ``tx_eclk90`` and
   then aborts.

Starting an edge clock
~~~~~~~~~~~~~~~~~~~~~~

A CLKDIVF and the DDR cells that share its edge clock must leave reset on
the same edge clock cycle, or the handover between ``tx_clk`` and the edge
clock inside the DDR cells can fall on the wrong edge. ``hornbeam_top``
therefore starts each edge clock with a short sequence on ``osc_clk``: it
stops the ECLKSYNCB, releases the CLKDIVF and DDR cell resets while the
edge clock is stopped, and then lets it run.

.. table:: Edge clock start sequence (``osc_clk`` cycles)

   ========  =====================  ========================
   Cycles    ECLKSYNCB STOP         CLKDIVF and DDR cell RST
   ========  =====================  ========================
   0 to 7    low                    high
   8 to 31   high                   high
   32 to 47  high                   low
   from 48   low                    low
   ========  =====================  ========================

The sequence is complete at cycle 63 (0.64 us).

The egress sequence runs after the board reset and after every loss of
lock of the egress PLL. Both egress edge clocks are stopped together.

The ingress sequence runs after the board reset and again each time the
forwarded clock comes back. ``hornbeam_top`` watches a bit of a free
running ``rx_clk`` counter that toggles every 64 ns, and counts the clock as
lost after 128 ``osc_clk`` cycles (1.28 us) without a toggle. A restart
stops ``rx_clk`` for 48 ``osc_clk`` cycles, and the toggle and its
synchronizer add about 0.1 us, so the gap seen is about 0.6 us. That is
below both this limit and the link supervisor's 1 us, so a restart never
looks like a loss of the clock.

Bit order in the DDR cells
--------------------------

The behavioural models in the testbench must follow the same conventions
as the cells. They were taken from the Lattice simulation library models of
IDDRX2F, ODDRX2F and DELAYF.

.. table:: DDR cell conventions

   =======  ==========================================================
   Cell     Convention
   =======  ==========================================================
   IDDRX2F  Q0 is the earliest of the four bits and Q3 the latest. Q0
            and Q2 are sampled on rising edges of the edge clock, Q1
            and Q3 on falling edges. ``rx_nibble`` bit *t* is Q\ *t*.
   ODDRX2F  D0 is sent first and D3 last. D0 and D2 go out while the
            edge clock is high, D1 and D3 while it is low. Lane *k*
            gets ``tx_beat`` bits ``k``, ``16 + k``, ``32 + k`` and
            ``48 + k`` on D0 to D3.
   =======  ==========================================================

The IDDRX2F word boundary depends on which edge clock cycle the CLKDIVF
starts on. ``ALIGNWD`` is tied low, and the receiver rotates each lane's
nibble itself.

The pin order in the table rests on the simulation models and on nextpnr's
cell definitions. No primary statement of it has been found. A reversed
order would still train on 0x3, because 0x3 reversed is 0xC, another
rotation of 0x3, and the link would then deliver every nibble reversed.
Both links therefore carry a pattern that no reversed lane can mistake for
the right one. The receiver checks every ingress lane on the deskew marker
and reports a reversed lane as training fault 3 instead of locking. The
egress idle beats alternate 0xD and 0x4, so the controller can make the same
check. To exercise both checks, set ``reverse_order`` in one instance of the
IDDRX2F or ODDRX2F model from the testbench.

Input delay lines
-----------------

Every ingress lane has a DELAYF with DEL_MODE ``USER_DEFINED`` and
DEL_VALUE 0, controlled from the ``rx_clk`` domain. The delay has 128 taps.
The simulation model uses 25 ps a tap, which gives 3.2 ns of range against
a bit time of 2 ns.

.. table:: DELAYF controls

   ===========  ========================================================
   Port         Behaviour
   ===========  ========================================================
   LOADN        low resets the delay to DEL_VALUE, which is tap 0, and
                the latched direction to "increase"
   MOVE         each high pulse moves the delay one tap, on the pulse's
                falling edge; a one-cycle pulse at ``rx_clk`` is one tap
   DIRECTION    0 increases the delay, 1 decreases it; it is sampled on
                the falling edge of MOVE
   CFLAG        high when the delay is at tap 127 moving up or at tap 0
                moving down; a further MOVE is then ignored, so the
                delay saturates and never wraps
   ===========  ========================================================

Note that in the simulation model a step uses the direction latched at the
previous falling edge of MOVE, not the one sampled with the current pulse.
The first step after a change of DIRECTION therefore goes the old way. To
avoid the question entirely, the receiver should reach a tap by asserting
LOADN and then stepping up with DIRECTION held at 0. CFLAG is not connected
in this design.

Banks and I/O standards
-----------------------

.. table:: Bank VCCIO

   ====  =======  =====  ===========================================  ==================
   Bank  Side     VCCIO  Signals                                      Standards
   ====  =======  =====  ===========================================  ==================
   0     top      3.3 V  LEDs                                         LVCMOS33
   1     top      3.3 V  oscillator, board reset, SPI register port   LVCMOS33
   2     right    2.5 V  egress lanes 0 to 7, ``tx_clk_out``,         LVDS, LVDS25E
                         ``tx_frame``
   3     right    2.5 V  egress lanes 8 to 15, ``credit``             LVDS
   6     left     2.5 V  unused                                       --
   7     left     2.5 V  ingress clock, data and frame lanes          LVDS inputs
   8     bottom   3.3 V  configuration flash (CSN, D0 to D3)          LVCMOS33
   ====  =======  =====  ===========================================  ==================

The true LVDS drivers exist only on the A/B pairs of banks 2, 3, 6 and 7 and
need a VCCIO of 2.5 V. The right side has 17 A/B pairs, which carry the 16
egress data lanes and ``tx_clk_out``. ``tx_frame`` is the 18th output pair,
so it is an emulated LVDS25E output on a C/D pair, with the complementary
pin driven inverted and the board's resistor network setting the levels.
The emulated driver is slower than the true ones, so the frame lane codes
are held over two bit times and the controller takes the second bit of each
pair, which gives the frame lane a two-bit eye. ``doc/timing_budgets.rst``
gives the margin that follows and the assumption behind it.

All LVDS inputs (the ingress clock, data and frame lanes, and ``credit``)
have the 100-ohm differential termination enabled (DIFFRESISTOR=100).
Bank 7 holds only inputs, so the bitstream carries no VCCIO setting for it
and the board supply decides. The flash clock is the dedicated configuration
clock pin, driven through USRMCLK, so it has no entry in the constraints
file. ``flash_wp_n`` and ``flash_hold_n`` are driven high.

Timing constraints
------------------

The constraints file gives three frequencies, one for each clock that
enters on a pin: ``osc_clk`` at 100 MHz, ``rx_clk_in`` at 250 MHz and
``spi_sck`` at 25 MHz. nextpnr derives the rest from the PLL dividers, the
edge clock buffers and the CLKDIVF ratios: 87.5 MHz ``dec_clk``, 50 MHz
``mgmt_clk``, 250 MHz for the three edge clocks and 125 MHz for ``rx_clk``
and ``tx_clk``.

nextpnr does not time the edge clock paths into the DDR cells, the skew
between the bridged ``tx_eclk`` and the direct ``tx_eclk90``, or any pin
to pin relation of the two links. The ingress is covered by the delay line
training. The egress clock to data skew is not analysed by any tool in the
flow, and the 22.5-degree FPHASE steps above are the means to correct it.
