hornbeam-lzd clock crossings
============================

The core runs on six clocks, and the design treats every pair of them as
unrelated. ``rx_clk`` follows the controller's oscillator, ``tx_clk`` comes
from the egress PLL, and although ``dec_clk`` and ``mgmt_clk`` share the core
PLL's VCO, no logic relies on their phase. A signal that passes from one clock
to another therefore always goes through one of the structures described
here. ``flow/cdc_check.py`` checks that on the netlist of the whole image, and
``flow/timing_summary.py`` checks the routed delay of every clock pair against
the bound derived below.

.. table:: Clocks

   ============  =========  ==========
   Clock         Frequency  Period
   ============  =========  ==========
   ``osc_clk``   100 MHz    10.00 ns
   ``rx_clk``    125 MHz    8.00 ns
   ``dec_clk``   87.5 MHz   11.43 ns
   ``mgmt_clk``  50 MHz     20.00 ns
   ``tx_clk``    125 MHz    8.00 ns
   ``spi_sck``   25 MHz     40.00 ns
   ============  =========  ==========

Methods
-------

Every crossing uses one of these methods. The first five pass through two
flops of the destination clock, in ``lzd_sync`` or in the SPI port, and the
first of them carries ``async_reg`` and feeds nothing but the second.

.. table:: Crossing methods

   =====================  ===============================  ==================================================
   Method                 Structure                        Rule that makes it safe
   =====================  ===============================  ==================================================
   two-flop synchronizer  ``lzd_sync``, one bit            a register of the source domain drives the first
                                                           stage directly, with no logic in between
   Gray-coded pointer     ``lzd_sync`` in ``lzd_dcfifo``   the pointer is Gray-coded in a register, so one bit
                                                           changes per source cycle
   Gray-coded count       ``lzd_sync`` in ``lzd_tx``       as above, for the stream FIFO read counts, the
                          and ``lzd_regs``                 engines' marker counts and the egress error counts
   static by protocol     ``lzd_sync``, several bits       the bus changes only while its reader ignores it
   independent levels     ``lzd_sync``, several bits       each bit is a level or toggle that acts alone, so
                                                           a skew between bits only delays one of them
   dual-clock RAM read    ``read_data`` of ``lzd_dcfifo``  a word is read only after the Gray-coded write
                          and the shadow of ``lzd_dict``   pointer shows it written, and a shadow row only
                                                           while no load is open
   toggle handshake       ``dest_data`` of                 the source register is still while the
                          ``lzd_snapshot``, the SPI        destination copies it
                          request and answer registers,
                          the dictionary request
                          payloads, the commit CRC and
                          the flip fields of
                          EGRESS_INJECT
   reset synchronizer     ``lzd_reset_sync``               asserted asynchronously, released through two
                                                           flops of the destination clock
   asynchronous clear     SPI shift register               ``spi_cs_n`` clears it between transfers
   stopped-clock release  ``rx_activity`` in               the reset is released while the edge clock is
                          ``hornbeam_top``                 stopped, so no clock edge can meet it
   =====================  ===============================  ==================================================

Bounds
------

The routed delay of every path from one clock to another must be below the
shorter of the two clock periods. A Gray-coded bus then settles within one
source cycle, so at most one bit is in flight at any sampling edge and the
destination reads either the old or the new value. A bus that is static by
protocol settles within one destination cycle, so a mixed sample lasts one
cycle at most, and the egress epoch logic takes a value only after two equal
samples for that reason. The RAM read and the handshake load data that has
been still for at least one destination cycle plus the synchronizer delay,
so a delay below one destination period leaves them a full cycle of margin.

A path from an asynchronous input (``<async>`` in the nextpnr log) is bounded
by the destination period, and a path to an output by the source period.
These two are sanity bounds, and the interface timing budgets set the real
limits of the pins.

Running the check
-----------------

You run the structural check with::

   python3 flow/cdc_check.py --doc doc/clock_crossings.rst

It elaborates ``hornbeam_top`` from ``rtl/`` with Yosys (``read_slang``,
``proc``, ``flatten``, ``opt_clean``, no technology mapping), with the ECP5
primitives as black boxes. It takes the clock of every flip-flop from the
clock input or the PLL or CLKDIVF output that drives it, and traces the data
and asynchronous-reset inputs of every flip-flop bit back through logic to
registers, memories, primitives and ports. It writes
``build/cdc/crossings.txt`` and ``build/cdc/crossings.json`` and exits with 1
on any of these:

* a register loaded from another domain that is neither the first stage of a
  synchronizer nor a protocol-stable register listed in the script,
* logic between the source register and a synchronizer, or a first stage that
  drives anything but its second stage,
* a synchronizer that carries more than one bit from one domain and has no
  row in the script's allow table,
* an asynchronous reset from another domain that does not enter a reset
  synchronizer, except the SPI chip select,
* a memory written from another domain, or an output or ODDRX2F data input
  that depends on a domain other than its own,
* a netlist it cannot trace (a latch, a clock made in logic, an unknown cell,
  a port with no domain, a combinational loop), or a table below that differs
  from the design.

The table below is written by the same script. Rewrite it after a design
change with::

   python3 flow/cdc_check.py --update-doc doc/clock_crossings.rst

Crossings
---------

A row groups the crossings of one instance from one source domain. ``[n]``
stands for the four streams, and *Bits* counts the destination flip-flops,
or one for a reset.

.. crossing table start

.. table:: Clock crossings of hornbeam_top

   ========  ========  =======================================================  =====================================================================================================  =======  =====================  ==========
   From      To        Instance                                                 Signals                                                                                                Bits     Method                 Bound (ns)
   ========  ========  =======================================================  =====================================================================================================  =======  =====================  ==========
   async     dec_clk   ``core.dec_reset_sync``                                  board_reset_n, core_pll_lock                                                                           1        reset synchronizer     11.43
   async     mgmt_clk  ``core.mgmt_reset_sync``                                 board_reset_n, core_pll_lock                                                                           1        reset synchronizer     20.00
   async     mgmt_clk  ``core.registers.level_sync``                            core_pll_lock                                                                                          1        two-flop synchronizer  20.00
   async     osc_clk   ``core.osc_reset_sync``                                  board_reset_n                                                                                          1        reset synchronizer     10.00
   async     osc_clk   ``osc_reset_sync``                                       board_reset_n                                                                                          1        reset synchronizer     10.00
   async     osc_clk   ``rx_edge_start.hold_sync``                              board_reset_n                                                                                          1        reset synchronizer     10.00
   async     osc_clk   ``tx_edge_start.hold_sync``                              board_reset_n, tx_pll_lock                                                                             1        reset synchronizer     10.00
   async     rx_clk    ``core.rx_reset_sync``                                   board_reset_n                                                                                          1        reset synchronizer     8.00
   async     spi_sck   ``core.registers.spi``                                   spi_cs_n                                                                                               1        asynchronous clear     40.00
   async     tx_clk    ``core.transmitter.credit.line_sync``                    credit                                                                                                 1        two-flop synchronizer  8.00
   async     tx_clk    ``core.tx_board_reset_sync``                             board_reset_n                                                                                          1        reset synchronizer     8.00
   async     tx_clk    ``core.tx_reset_sync``                                   board_reset_n                                                                                          1        reset synchronizer     8.00
   dec_clk   mgmt_clk  ``core.registers.engine_snapshot``                       core.registers.engine_snapshot.holding                                                                 632      toggle handshake       11.43
   dec_clk   mgmt_clk  ``core.registers.engine_snapshot.acknowledge_sync``      core.registers.engine_snapshot.acknowledge                                                             1        two-flop synchronizer  11.43
   dec_clk   mgmt_clk  ``core.registers.g_dict[n].dict``                        core.g_stream[n].engine.dict.commit_crc                                                                4 x 32   toggle handshake       11.43
   dec_clk   mgmt_clk  ``core.registers.g_dict[n].dict.commit_ack_sync``        core.g_stream[n].engine.dict.commit_served                                                             4 x 1    two-flop synchronizer  11.43
   dec_clk   mgmt_clk  ``core.registers.g_dict[n].dict.open_ack_sync``          core.g_stream[n].engine.dict.open_served                                                               4 x 1    two-flop synchronizer  11.43
   dec_clk   osc_clk   ``core.flush_cause_sync``                                core.dec_reset_sync.reset                                                                              1        two-flop synchronizer  10.00
   dec_clk   osc_clk   ``core.supervisor.input_sync``                           core.dec_reset_sync.reset, core.g_stream[n].abort_ack_registered                                       5        independent levels     10.00
   dec_clk   rx_clk    ``core.g_stream[n].stream_fifo.read_pointer_sync``       core.g_stream[n].stream_fifo.read_pointer_gray                                                         4 x 11   Gray-coded pointer     8.00
   dec_clk   rx_clk    ``core.g_stream[n].stream_fifo.write_reset_sync``        core.g_stream[n].engine_reset                                                                          4 x 1    reset synchronizer     8.00
   dec_clk   tx_clk    ``core.g_stream[n].output_fifo``                         core.g_stream[n].output_fifo.memory                                                                    4 x 72   dual-clock RAM read    8.00
   dec_clk   tx_clk    ``core.g_stream[n].output_fifo.read_reset_sync``         core.g_stream[n].engine_reset                                                                          4 x 1    reset synchronizer     8.00
   dec_clk   tx_clk    ``core.g_stream[n].output_fifo.write_pointer_sync``      core.g_stream[n].output_fifo.write_pointer_gray                                                        4 x 10   Gray-coded pointer     8.00
   dec_clk   tx_clk    ``core.transmitter.marker_sync``                         core.g_stream[n].engine.back.retire.marker_count_gray                                                  64       Gray-coded count       8.00
   dec_clk   tx_clk    ``core.transmitter.read_sync``                           core.g_stream[n].read_total_gray                                                                       64       Gray-coded count       8.00
   mgmt_clk  dec_clk   ``core``                                                 core.registers.inject_flip_bit, core.registers.inject_flip_fifo                                        9        toggle handshake       11.43
   mgmt_clk  dec_clk   ``core.dec_control_sync``                                core.registers.control                                                                                 8        independent levels     11.43
   mgmt_clk  dec_clk   ``core.dec_reset_sync``                                  core.registers.control                                                                                 1        reset synchronizer     11.43
   mgmt_clk  dec_clk   ``core.flip_sync``                                       core.registers.inject_flip_toggle                                                                      1        two-flop synchronizer  11.43
   mgmt_clk  dec_clk   ``core.g_stream[n].engine.dict``                         core.g_stream[n].engine.dict.high_memory, core.g_stream[n].engine.dict.low_memory                      4 x 72   dual-clock RAM read    11.43
   mgmt_clk  dec_clk   ``core.g_stream[n].engine.dict``                         core.registers.g_dict[n].dict.commit_payload, core.registers.g_dict[n].dict.open_payload               4 x 21   toggle handshake       11.43
   mgmt_clk  dec_clk   ``core.g_stream[n].engine.dict.commit_sync``             core.registers.g_dict[n].dict.commit_request                                                           4 x 1    two-flop synchronizer  11.43
   mgmt_clk  dec_clk   ``core.g_stream[n].engine.dict.open_sync``               core.registers.g_dict[n].dict.open_request                                                             4 x 1    two-flop synchronizer  11.43
   mgmt_clk  dec_clk   ``core.registers.engine_snapshot.request_sync``          core.registers.engine_snapshot.request                                                                 1        two-flop synchronizer  11.43
   mgmt_clk  osc_clk   ``core.registers.supervisor_snapshot.request_sync``      core.registers.supervisor_snapshot.request                                                             1        two-flop synchronizer  10.00
   mgmt_clk  osc_clk   ``core.supervisor.input_sync``                           core.registers.control, core.registers.egress_mode                                                     2        independent levels     10.00
   mgmt_clk  rx_clk    ``core.registers.eye.transfer.request_sync``             core.registers.eye.transfer.request                                                                    1        two-flop synchronizer  8.00
   mgmt_clk  rx_clk    ``core.registers.lane_snapshot.request_sync``            core.registers.lane_snapshot.request                                                                   1        two-flop synchronizer  8.00
   mgmt_clk  rx_clk    ``core.rx_reset_sync``                                   core.registers.control                                                                                 1        reset synchronizer     8.00
   mgmt_clk  spi_sck   ``core.registers.spi``                                   core.registers.answer_data                                                                             32       toggle handshake       20.00
   mgmt_clk  spi_sck   ``core.registers.spi.flag_stage``                        core.registers.reset_flag                                                                              1        two-flop synchronizer  20.00
   mgmt_clk  spi_sck   ``core.registers.spi.sync_stage``                        core.registers.alive, core.registers.level_sync.sync_out, core.registers.request_done                  3        independent levels     20.00
   mgmt_clk  tx_clk    ``core.registers.egress_snapshot.request_sync``          core.registers.egress_snapshot.request                                                                 1        two-flop synchronizer  8.00
   mgmt_clk  tx_clk    ``core.transmitter.inject_sync``                         core.registers.inject_poison_toggle                                                                    1        two-flop synchronizer  8.00
   mgmt_clk  tx_clk    ``core.transmitter.prbs_sync``                           core.registers.egress_mode                                                                             1        two-flop synchronizer  8.00
   mgmt_clk  tx_clk    ``core.transmitter.test_sync``                           core.registers.egress_mode                                                                             1        two-flop synchronizer  8.00
   mgmt_clk  tx_clk    ``core.tx_reset_sync``                                   core.registers.control                                                                                 1        reset synchronizer     8.00
   osc_clk   dec_clk   ``core.count_reset_sync``                                core.supervisor.stream_flush                                                                           1        reset synchronizer     10.00
   osc_clk   dec_clk   ``core.dec_abort_sync``                                  core.abort_delay                                                                                       1        two-flop synchronizer  10.00
   osc_clk   dec_clk   ``core.dec_control_sync``                                core.supervisor.ended_epoch                                                                            8        static by protocol     10.00
   osc_clk   dec_clk   ``core.g_stream[n].output_fifo.write_reset_sync``        core.output_flush                                                                                      4 x 1    reset synchronizer     10.00
   osc_clk   dec_clk   ``core.g_stream[n].stream_fifo.read_reset_sync``         core.supervisor.stream_flush                                                                           4 x 1    reset synchronizer     10.00
   osc_clk   mgmt_clk  ``core.registers.level_sync``                            core.supervisor.rx_clock_present, tx_edge_start.ready                                                  2        independent levels     10.00
   osc_clk   mgmt_clk  ``core.registers.supervisor_snapshot``                   core.registers.supervisor_snapshot.holding                                                             24       toggle handshake       10.00
   osc_clk   mgmt_clk  ``core.registers.supervisor_snapshot.acknowledge_sync``  core.registers.supervisor_snapshot.acknowledge                                                         1        two-flop synchronizer  10.00
   osc_clk   rx_clk    ``core.g_stream[n].stream_fifo.write_reset_sync``        core.supervisor.stream_flush                                                                           4 x 1    reset synchronizer     8.00
   osc_clk   rx_clk    ``core.rx_epoch_sync``                                   core.supervisor.epoch                                                                                  8        static by protocol     8.00
   osc_clk   rx_clk    ``core.rx_flush_sync``                                   core.supervisor.stream_flush                                                                           1        reset synchronizer     8.00
   osc_clk   rx_clk    ``rx_activity``                                          rx_edge_start.reset                                                                                    1        stopped-clock release  8.00
   osc_clk   tx_clk    ``core.g_stream[n].output_fifo.read_reset_sync``         core.output_flush                                                                                      4 x 1    reset synchronizer     8.00
   osc_clk   tx_clk    ``core.transmitter.abort_sync``                          core.supervisor.abort                                                                                  1        two-flop synchronizer  8.00
   osc_clk   tx_clk    ``core.transmitter.link_sync``                           core.supervisor.epoch, core.supervisor.link_flush                                                      9        static by protocol     8.00
   osc_clk   tx_clk    ``core.transmitter.output_flush_sync``                   core.output_flush                                                                                      1        two-flop synchronizer  8.00
   osc_clk   tx_clk    ``core.tx_reset_sync``                                   tx_edge_start.ready                                                                                    1        reset synchronizer     8.00
   rx_clk    dec_clk   ``core.g_stream[n].stream_fifo``                         core.g_stream[n].stream_fifo.memory                                                                    4 x 72   dual-clock RAM read    8.00
   rx_clk    dec_clk   ``core.g_stream[n].stream_fifo.read_reset_sync``         core.rx_flush_sync.reset                                                                               4 x 1    reset synchronizer     8.00
   rx_clk    dec_clk   ``core.g_stream[n].stream_fifo.write_pointer_sync``      core.g_stream[n].stream_fifo.write_pointer_gray                                                        4 x 11   Gray-coded pointer     8.00
   rx_clk    mgmt_clk  ``core.registers.eye.transfer``                          core.registers.eye.transfer.holding                                                                    55       toggle handshake       8.00
   rx_clk    mgmt_clk  ``core.registers.eye.transfer.acknowledge_sync``         core.registers.eye.transfer.acknowledge                                                                1        two-flop synchronizer  8.00
   rx_clk    mgmt_clk  ``core.registers.lane_snapshot``                         core.registers.lane_snapshot.holding                                                                   112      toggle handshake       8.00
   rx_clk    mgmt_clk  ``core.registers.lane_snapshot.acknowledge_sync``        core.registers.lane_snapshot.acknowledge                                                               1        two-flop synchronizer  8.00
   rx_clk    mgmt_clk  ``core.registers.level_sync``                            core.receiver.locked                                                                                   1        two-flop synchronizer  8.00
   rx_clk    mgmt_clk  ``core.registers.toggle_sync``                           core.receiver.deframer.error_toggle, core.receiver.deframer.stale_toggle                               2        independent levels     8.00
   rx_clk    osc_clk   ``core.supervisor.input_sync``                           core.receiver.deframer.error_toggle, core.rx_activity_count, core.rx_reset_sync.reset                  3        independent levels     8.00
   rx_clk    osc_clk   ``rx_activity_sync``                                     rx_activity                                                                                            1        two-flop synchronizer  8.00
   rx_clk    tx_clk    ``core.transmitter.link_sync``                           core.receiver.locked                                                                                   1        two-flop synchronizer  8.00
   spi_sck   mgmt_clk  ``core.registers``                                       core.registers.spi.request_address, core.registers.spi.request_data, core.registers.spi.request_write  125      toggle handshake       20.00
   spi_sck   mgmt_clk  ``core.registers.eye``                                   core.registers.spi.request_address, core.registers.spi.request_data, core.registers.spi.request_write  1        toggle handshake       20.00
   spi_sck   mgmt_clk  ``core.registers.flash``                                 core.registers.spi.request_address, core.registers.spi.request_data, core.registers.spi.request_write  148      toggle handshake       20.00
   spi_sck   mgmt_clk  ``core.registers.g_dict[n].dict``                        core.registers.spi.request_address, core.registers.spi.request_data, core.registers.spi.request_write  4 x 117  toggle handshake       20.00
   spi_sck   mgmt_clk  ``core.registers.request_sync``                          core.registers.spi.request_pending_toggle                                                              1        two-flop synchronizer  20.00
   spi_sck   mgmt_clk  ``core.registers.reset_clear_sync``                      core.registers.spi.clear_toggle                                                                        1        two-flop synchronizer  20.00
   tx_clk    dec_clk   ``core.g_stream[n].output_fifo.read_pointer_sync``       core.g_stream[n].output_fifo.read_pointer_gray                                                         4 x 10   Gray-coded pointer     8.00
   tx_clk    dec_clk   ``core.g_stream[n].output_fifo.write_reset_sync``        core.tx_reset_sync.reset                                                                               4 x 1    reset synchronizer     8.00
   tx_clk    mgmt_clk  ``core.registers.egress_error_sync``                     core.transmitter.parity_errors_gray[n], core.transmitter.poisoned_units_gray                           48       Gray-coded count       8.00
   tx_clk    mgmt_clk  ``core.registers.egress_snapshot``                       core.registers.egress_snapshot.holding                                                                 33       toggle handshake       8.00
   tx_clk    mgmt_clk  ``core.registers.egress_snapshot.acknowledge_sync``      core.registers.egress_snapshot.acknowledge                                                             1        two-flop synchronizer  8.00
   tx_clk    osc_clk   ``core.flush_cause_sync``                                core.tx_reset_sync.reset                                                                               1        two-flop synchronizer  8.00
   tx_clk    osc_clk   ``core.supervisor.input_sync``                           core.transmitter.flush_seen, core.tx_reset_sync.reset                                                  2        independent levels     8.00
   ========  ========  =======================================================  =====================================================================================================  =======  =====================  ==========

.. crossing table end

Protocol conditions
-------------------

These are the conditions behind the rows that are static by protocol or rely
on a handshake. A change to the supervisor, the receiver or the egress must
keep them.

.. table:: Conditions

   ==================================  ============================================================
   Crossing                            Condition
   ==================================  ============================================================
   epoch into ``rx_clk``               The supervisor changes the epoch only while ``link_flush``
                                       is high, and lowers ``link_flush`` at least 64 ``osc_clk``
                                       cycles later. The receiver is held in reset until two
                                       ``rx_clk`` cycles after that.
   epoch into ``dec_clk``              The supervisor changes the epoch on the fifth ``osc_clk``
                                       edge after the stream flush, which never comes before
                                       abort, so at least 50 ns after abort. Abort is registered by
                                       the engines' sequencers within the routed delay (below
                                       10 ns) and three ``dec_clk`` cycles (34.3 ns), and the new
                                       epoch reaches ``dec_epoch`` no sooner than 61.4 ns. An
                                       engine must take the epoch for its end-of-epoch word when
                                       it registers abort.
   epoch and ``link_flush`` into       The egress takes the epoch only while it is in reset, sees
   ``tx_clk``                          ``link_flush`` or sees the link down, and only when two
                                       consecutive samples agree.
   abort and ``link_flush`` into       The supervisor raises abort and ``link_flush`` in the same
   ``tx_clk`` for a test mode          ``osc_clk`` cycle, and each crosses through two flops. The
                                       egress starts a pattern only after it has seen
                                       ``link_flush`` for 8 consecutive cycles together with the
                                       test bit, so by then it has seen the rise of abort as well
                                       and owes the end-of-epoch markers that abort asks for.
   test mode into ``tx_clk`` and       The test and PRBS bits cross one flop pair each. A change
   ``osc_clk``                         between the two patterns moves only the PRBS bit, so it
                                       never reads as normal. When both bits change together,
                                       one may be seen a cycle before the other. On entry this
                                       has no effect, because the pattern starts at least 8
                                       cycles after the test bit is seen. On leaving PRBS-7, one
                                       beat of the clock pattern may go out last. The
                                       supervisor treats the test bit like the retrain bit.
   read counts into ``tx_clk``         The counts restart only with the stream flush, which the
                                       supervisor raises after the egress has acknowledged
                                       ``link_flush`` in the cycle in which it stops reporting
                                       the link up. A ``dec_clk`` or ``rx_clk`` reset leaves them.
   marker counts into ``tx_clk``       The counts restart on a ``dec_clk`` reset, while the output
                                       FIFOs are flushed. The egress takes the engine's count as
                                       its count read for as long as it sees the flush, and when
                                       its own count runs more than 1,024 ahead. The first marker
                                       after the flush is written two ``dec_clk`` flops after the
                                       write side leaves reset, and reaches the egress through
                                       two more flops, after the egress has seen the flush end.
   FIFO RAM read                       The read side loads a word only when the decoded write
                                       pointer, two flops and one register after the Gray pointer,
                                       has passed it. In the device the memory is block RAM with
                                       a clock on each port, so no fabric path crosses.
   snapshot                            ``holding`` is loaded with ``acknowledge`` and stays still
                                       until the next request, which the destination raises only
                                       after it has copied ``holding``. When a source reset meets
                                       a capture, ``holding`` is loaded again within two source
                                       cycles (23 ns at most), while the destination copies it no
                                       earlier than 40 ns after the toggle. Neither side resets
                                       the handshake or ``holding``.
   eye report words into               Each word carries its index and sweep count and comes from a
   ``mgmt_clk``                        register that the ``rx_clk`` side loads every cycle from one
                                       state of the held report, so no word mixes two sweeps. The
                                       index steps only on a capture, and the snapshot copies every
                                       capture once, so 45 consecutive words cover every index. The
                                       ``rx_clk`` side has no reset and passes no source reset to
                                       the snapshot, so ``holding`` is loaded only at a capture.
   SPI request into ``mgmt_clk``       The SPI port changes ``request_write``, ``request_address``
                                       and ``request_data`` only when it toggles its request, and
                                       only after the previous request was answered. The register
                                       file and image control act on them two ``mgmt_clk`` flops
                                       after the toggle. The page buffer of image control reads
                                       them every cycle, but its output is used only at that
                                       point.
   read answer into ``spi_sck``        ``answer_data`` is written in the ``mgmt_clk`` cycle that
                                       toggles the answer. The port loads it into the shift
                                       register only when the toggle has passed both of its
                                       synchronizer flops, at least 1.5 ``spi_sck`` periods
                                       (60 ns) after the write. ``answer_data`` has no reset, so
                                       a management reset cannot change it during the load.
   ``rx_edge_reset`` into ``rx_clk``   The edge clock start sequence releases the reset at step
                                       32, while ``ECLKSYNCB`` holds the ingress edge clock
                                       stopped (steps 8 to 47), so ``rx_clk`` has no edge near the
                                       release.
   SPI chip select                     ``spi_cs_n`` clears the shift register between transfers.
                                       The port assumes that the SPI master leaves at least half
                                       an ``spi_sck`` period (20 ns) between its fall and the
                                       first edge.
   dictionary shadow into ``dec_clk``  The register port writes the shadow only while a load is
                                       open and its open has been acknowledged. The engine
                                       acknowledges an open only when no copy or bypass load
                                       runs, and it starts none until the commit is served. The
                                       commit's read-back starts two ``dec_clk`` flops after the
                                       commit toggle, and the register port raises that toggle
                                       only with the commit, an SPI write that ends at least
                                       56 ``spi_sck`` periods (2.2 us) after the last data word.
                                       No shadow row is therefore read near its write, and the
                                       shadow has no collision logic.
   dictionary open and commit into     The register port loads the length or identifier into its
   ``dec_clk``                         payload register no later than the cycle in which it
                                       toggles the request, and holds it until the engine
                                       acknowledges, because every open and commit is refused
                                       while a request is pending. The engine takes the payload
                                       only after the toggle has passed two ``dec_clk`` flops.
   commit CRC into ``mgmt_clk``        The engine writes the CRC one ``dec_clk`` cycle before it
                                       toggles the commit acknowledge, and changes it only at the
                                       next commit, which cannot be requested before this
                                       acknowledge is seen. The register port takes the CRC after
                                       the acknowledge has passed two ``mgmt_clk`` flops.
   dictionary handshake resets         Neither side resets the request and acknowledge toggles,
                                       the payload registers or the CRC. A request that meets a
                                       reset on either side is therefore served once, and the
                                       engine serves it only while ``dec_clk`` is out of reset.
   injection requests into ``tx_clk``  The register file flips one toggle for each poison or flip
   and ``dec_clk``                     request and resets neither, so a management reset makes no
                                       edge. On the receiving side the last-seen flop follows the
                                       synchronized toggle in every cycle, and a change is taken
                                       only out of reset, so a request that arrives during a
                                       reset is dropped.
   flip fields into ``dec_clk``        The register file writes the FIFO and bit fields only in
                                       the cycle that flips the flip toggle, and the next write
                                       ends at least 56 ``spi_sck`` periods (2.2 us) later. The
                                       core samples the fields when the toggle has passed two
                                       ``dec_clk`` flops, within four ``dec_clk`` cycles (46 ns)
                                       of the write.
   egress error counts into            The egress changes each count by at most one a ``tx_clk``
   ``mgmt_clk``                        cycle, from a register, and clears the counts only with
                                       the board reset. The register file adds the difference
                                       between the converted count and its value one cycle
                                       earlier, and that copy follows in reset too, so nothing
                                       from before a management reset is added. The zero that a
                                       board reset loads reaches the copy within five
                                       ``mgmt_clk`` cycles of the reset, and the board reset
                                       holds ``mgmt_clk`` in reset for longer than that as long
                                       as ``board_reset_n`` stays low for at least 80 ns.
   ==================================  ============================================================

What the check leaves out
-------------------------

The check does not look inside the ECP5 primitives. The reset inputs of the
DDR cells and of CLKDIVF, the STOP input of ECLKSYNCB, the DELAYF controls and
the USRMCLK input are not checked, and neither is the handover between
``rx_clk`` or ``tx_clk`` and the edge clock inside the DDR cells, which the
start sequence in *hornbeam-lzd clocking*, section *Starting an edge clock*,
takes care of. The protocol conditions above are argued from the RTL, and the
script does not prove them, nor that a bus listed as Gray-coded changes one
bit at a time.

Routed delays and hold
----------------------

``flow/timing_summary.py`` reads each seed's ``pnr.log`` and ``report.json``
and takes only the figures that nextpnr prints after ``Routing complete``.
nextpnr prints one ``Max delay`` line for each pair of clocks, which is the
longest routed path between them, and the summary fails any line that is not
below the bound of its pair. With ``--crossings build/cdc/crossings.json`` it
also fails a routed clock pair that the crossing list does not contain.

nextpnr 0.11.1 checks hold after routing on every path within one clock and
between clocks that it finds related (a common driver), using the minimum
delays of its speed grade 8 model and the routing delay of the clock network
to each flip-flop. It prints nothing when hold is met. A violation is printed
as ``N Hold/min time violations`` followed by ``ERROR: Hold/min time
violation`` lines, and the run then exits with an error. It does not check
hold between unrelated clocks, where the synchronizers above take the place of
a timing relation, and it does not time the edge clocks into the DDR cells.
