Clocks and resets
=================

The gateway runs on fourteen clocks. Three PLLs make the transmit, SDRAM and core clocks from the 25 MHz oscillator and regenerate the feed receive clock. The eight lane receive clocks and the bridge clock come straight from their pins. Every clock is buffered by a ``DCCA`` that ``rtl/top/clocks.v`` instantiates by name, and every clock domain has its own reset, made in the same file.

Clocks
------

================ ==================== ========= ====================================== ===============================================
Clock            Net                  Frequency Source                                 Logic
================ ==================== ========= ====================================== ===============================================
``core_clk``     ``core_clk``         90 MHz    PLL B ``CLKOP``                        parsers, risk, tables, register block
``tx_clk``       ``tx_clk``           125 MHz   PLL A ``CLKOP``                        playout, transmit output registers, watchdog
``tx_clk90``     ``tx_clk90``         125 MHz   PLL A ``CLKOS``, 90 degrees            TXC output registers, SDRAM read data input registers
``sdram_clk``    ``sdram_clock``      125 MHz   PLL A ``CLKOS2``                       SDRAM controller, journal FIFO sides, SDRAM clock output register
``bridge_clk``   ``bridge_clk``       100 MHz   pin ``usb_clk`` (A18, PCLKT1_0)        bridge pins, command assembly, response output
``rx_feed``      ``feed_clk``         125 MHz   PLL C ``CLKOP`` from ``feed_rxc``      feed receive MAC
``rx_client[i]`` ``client_rx_clk[i]`` 125 MHz   pin ``client_rxc[i]`` (PCLKT6, PCLKT7) client receive MAC, flip-flops and LUT RAM only
``rx_venue[i]``  ``venue_rx_clk[i]``  125 MHz   pin ``venue_rxc[i]`` (PCLKT2, PCLKT3)  venue receive MAC, flip-flops and LUT RAM only
================ ==================== ========= ====================================== ===============================================

The SDRAM clock net is called ``sdram_clock`` because ``sdram_clk`` is the name of the output pin that it drives through an ``ODDRX1F``. The LPF gives every clock one ``FREQUENCY`` constraint, on its pin or on its net.

PLL settings
~~~~~~~~~~~~

Each PLL feeds back from ``CLKOP``. The VCO must stay between 400 and 800 MHz.

===== ===================== ========= ========= ========= ======== ======================== =========================
PLL   Site                  Reference CLKI_DIV  CLKFB_DIV PFD      VCO                      Outputs
===== ===================== ========= ========= ========= ======== ======================== =========================
A     ``EHXPLL_UL``         25 MHz    1         5         25 MHz   625 MHz                  ``CLKOP``, ``CLKOS``, ``CLKOS2`` each divide by 5: 125.000 MHz
B     ``EHXPLL_UR``         25 MHz    5         18        5 MHz    630 MHz                  ``CLKOP`` divides by 7: 90.000 MHz
C     ``EHXPLL_LR``         125 MHz   1         1         125 MHz  625 MHz                  ``CLKOP`` divides by 5: 125.000 MHz
===== ===================== ========= ========= ========= ======== ======================== =========================

The core frequency is exact: 25 MHz / 5 x 18 = 90 MHz, with the VCO at 630 MHz = 7 x 90 MHz. At 625 MHz one VCO cycle is 72 degrees of a 125 MHz clock and one fine phase step is a quarter of that, 9 degrees. ``CLKOS`` sits one coarse step and two fine steps after ``CLKOP`` (``CPHASE`` 3 against 2, ``FPHASE`` 2 against 0), which is 2.0 ns or 90 degrees. PLL A sits at the upper-left corner, where the oscillator pin B3 (``ULC_GPLL1T_IN``) reaches it without fabric routing. PLL B takes the oscillator through the fabric. PLL C sits at the lower-right corner, whose input pin AD32 (``LRC_GPLL0T_IN``) carries the feed receive clock, because the right edge has only four primary clock pins for five receive clocks.

Global lines
~~~~~~~~~~~~

nextpnr serves a clock that reaches a block RAM, a multiplier or a logic input from global lines 0 to 7 only, and only while one of them is free. A clock that reaches only flip-flop, LUT RAM write and I/O register clock pins may take any of the sixteen lines. nextpnr hands out the lines in the order in which it visits the buffers, from the end of its cell list to the start. The list starts in cell-name order, and packing reshuffles its tail when it deletes cells. A buffer whose name sorts ahead of every cell that packing can delete keeps its place, so it is visited after every cell behind it.

The ten buffers of the receive and quadrature clocks therefore have names that start with a capital letter (``Receive_buffers``, ``Receive_buffer_feed``, ``Quadrature_buffer``), inside an instance that is also named with a capital (``Clocks``). Every other cell name in the design starts with a lower-case letter. The four fabric buffers (``buffer_core``, ``buffer_transmit``, ``buffer_sdram``, ``buffer_bridge``) follow them, are visited first and take lines 0 to 3. Names that sort the other way round leave ``core_clk``, ``tx_clk`` and ``sdram_clock`` without any global line, and nextpnr still exits without an error (the log excerpt in ``tests/cases/flow/globals_fabric_skipped.txt``).

``tx_clk90`` reaches only I/O cell clock pins: the TXC ``ODDRX1F`` cells and the SDRAM read data input registers. nextpnr counts an I/O cell clock as a clock pin, so ``tx_clk90`` may take any of the sixteen lines and does not need one of lines 0 to 7. If its input registers ever fell out of the I/O cells they would still be flip-flops, which keeps the same rule.

``flow/check_globals.py`` reads the ``routing clock net ... using global N`` lines of every placement and routing log and fails unless ``core_clk``, ``tx_clk``, ``sdram_clock`` and ``bridge_clk`` are on lines 0 to 7. ``make flow-selftest`` runs it on the excerpt above and expects it to fail.

Clock crossings
---------------

Every receive clock is asynchronous to every other clock. ``tx_clk``, ``sdram_clk`` and ``core_clk`` share the oscillator, but they are crossed as if they were asynchronous. A multi-bit value crosses through a gray-pointer FIFO (``rtl/lib/async_fifo.v``) or is held stable while a synchronized strobe announces it. A single bit crosses through a two-flop synchronizer (``sync_bit``), and an event crosses as a toggle (``toggle_sync``).

The SDRAM read data are the one crossing without a synchronizer. ``tx_clk90`` and ``sdram_clock`` are two outputs of PLL A, ``CLKOS`` 2.0 ns after ``CLKOS2``, so their phase is fixed while the PLL is locked. Each word that an input register takes at a ``tx_clk90`` edge is taken by a register on ``sdram_clock`` at the next ``sdram_clock`` edge, 6.0 ns later, with no logic in between. The routed delay of that connection must stay under the 6.0 ns phase distance, not under the 8 ns period. Hold needs no bound, because the previous ``sdram_clock`` edge comes 2.0 ns before the launch. When PLL A loses lock the phase is lost too, but ``sdram_rst`` then holds everything behind the transfer until the PLL locks again, and the input registers themselves carry only data and have no reset.

The latency bound below is counted in cycles of the destination clock from the source register to the first destination register that may use the value. The routing bounds are given under Routed bounds.

============================= =============== =============== =================================================== ====================================================
Crossing                      From            To              Method                                              Latency bound
============================= =============== =============== =================================================== ====================================================
Receive words                 receive         ``core_clk``    gray-pointer FIFO, 16 words of LUT RAM              3 core cycles after the write
Link status                   receive         ``core_clk``    ``sync_bit`` (lane faults, port status, feed)       3 core cycles
Receive clock watch           receive         ``core_clk``    divider bit through ``sync_bit``, 15 quiet cycles   clock loss seen within 18 core cycles
Start-of-frame toggle         receive         ``tx_clk``      ``toggle_sync``, frame number held with the toggle  3 tx cycles, fixed by ``L_TX``
Transmit words                ``core_clk``    ``tx_clk``      gray-pointer FIFO in block RAM                      3 tx cycles, hidden in ``L_TX``
Decisions                     ``core_clk``    ``tx_clk``      gray-pointer FIFO, 16 entries of LUT RAM            3 tx cycles
Outcomes                      ``tx_clk``      ``core_clk``    gray-pointer FIFO, 16 entries of LUT RAM            3 core cycles
Sent and stomped frame events ``tx_clk``      ``core_clk``    ``toggle_sync`` per event (port counters)           3 core cycles
Suppressed frame events       ``tx_clk``      ``core_clk``    ``toggle_sync`` per playout (lane)                  3 core cycles
Lane faults                   ``core_clk``    ``tx_clk``      ``sync_bit`` per lane, faulted during reset         3 tx cycles
Heartbeat and watchdog rearm  ``core_clk``    ``tx_clk``      ``toggle_sync`` per event                           3 tx cycles
Watchdog timeout value        ``core_clk``    ``tx_clk``      32-bit value held under a request and acknowledge   4 tx cycles, value stable 2 tx cycles before capture
Watchdog lapse                ``tx_clk``      ``core_clk``    ``sync_bit``                                        3 core cycles
Bridge commands               ``bridge_clk``  ``core_clk``    gray-pointer FIFO, 16 whole commands of LUT RAM     3 core cycles
Bridge responses              ``core_clk``    ``bridge_clk``  gray-pointer FIFO, 16 whole responses of LUT RAM    3 bridge cycles
Bridge clock watch            ``bridge_clk``  ``core_clk``    divider bit through ``sync_bit``, 24 quiet cycles   clock loss seen within 27 core cycles
Journal records               ``core_clk``    ``sdram_clock`` gray-pointer FIFO, 512 records of block RAM         3 SDRAM cycles
Journal record counts         ``core_clk``    ``sdram_clock`` gray-coded counts in ``journal_count_sync``         3 cycles of the destination
Journal drain words           ``sdram_clock`` ``bridge_clk``  gray-pointer FIFO, 16 words of LUT RAM              3 bridge cycles
SDRAM ready                   ``sdram_clock`` ``core_clk``    ``sync_bit``                                        3 core cycles
Drain enable                  ``core_clk``    ``sdram_clock`` ``sync_bit``, reads 1 during reset                  3 SDRAM cycles
SDRAM read data               ``tx_clk90``    ``sdram_clock`` input registers in the I/O cells, fixed phase       1 SDRAM cycle after the capture, 6.0 ns
PLL lock                      PLL             ``core_clk``    ``sync_bit`` for ``STATUS``                         3 core cycles
Domain resets                 any             each domain     ``reset_sync``, asserted at once, released in sync  released 2 cycles after the cause ends
FIFO reset handshake          each FIFO side  the other side  ``sync_bit`` request and echo                       each side held until both are held
============================= =============== =============== =================================================== ====================================================

The SOF toggle is the only crossing on the order path whose delay shows in the latency. Its synchronizer quantizes the arrival to one ``tx_clk`` period (8 ns), which the specification's latency budget carries. Every other crossing on the path is hidden inside ``L_TX``.

Routed bounds
~~~~~~~~~~~~~

``flow/crossing_check.py`` checks every crossing on the routed design. It runs twice. Inside nextpnr, after routing, it follows every connection that ends at a register, a LUT RAM write port or a block RAM port back through the logic to the registers that launch it, and writes each connection whose launch clock differs from its capture clock to a dump. From the shell it reads the dump and the two tables of this section, and fails when a connection matches no register row, when a register row matches no connection, when a crossing of the list above has no register row, or when a bound is broken.

A delay is counted from the launching clock edge to the capturing edge: the clock-to-output time of the launching cell, the routed delay of every net, the largest LUT delay for every LUT on the way and the setup time of the capturing cell, all from the Trellis timing database for speed grade 8. nextpnr gives the global clock nets no delay, so the clock skew between the two ends is not in the figure.

========= ==================================================================================================
Kind      Bound
========= ==================================================================================================
gray      Every bit within the period of the faster clock, and the skew among the bits within the same period
bus       The same as gray, for a value that is held while a synchronized strobe announces it
bit       Within the period of the faster clock
memory    Within two periods of the reading clock, from the write edge of the LUT RAM to every reading register
phase     Within the figure in the row's Bound column, the distance from the launching edge to the capturing edge of two clocks of one PLL
reset     Reported only, because the reset asserts asynchronously and releases in its own domain
========= ==================================================================================================

The period of the faster clock is the bound for a gray pointer because a pointer changes one bit per source cycle. If every bit arrives within one period of the faster clock, and so within one source period, two successive changes cannot overtake each other, and the destination samples either the old or the new value. The same bound keeps the latency of the table above, because the value is at the first destination register within one destination cycle. A held value is stable for at least two destination cycles before its strobe arrives, so the bound leaves margin for it. A word in a LUT RAM is read only after its write pointer has passed both synchronizer stages, which is at least two periods of the reading clock after the write.

The register table names the registers of each crossing by their RTL names in the flattened netlist, with ``*`` matching any text. A trailing bit index is dropped before the match, and a capture register may name the pin (``/LSR``). The first matching row is used. A block RAM FIFO crosses inside the block RAM, so only its pointers are listed. Only a phase row has a bound of its own, in the Bound column. The SDRAM read data row names the launching registers by their I/O cells (``sdram_dq*``), so an input register that is not placed in its I/O cell fails the check as an unlisted crossing.

============================= ====== ============================================= ================================================== ========
Crossing                      Kind   Launch register                               Capture register                                   Bound
============================= ====== ============================================= ================================================== ========
Receive words                 gray   ``*``                                         ``*_mac.crossing.*_gray_meta``
Receive words                 memory ``*_mac.crossing.memory*``                    ``*``
Link status                   bit    ``*``                                         ``*link_sync*.stage``
Receive clock watch           bit    ``*``                                         ``*_mac.divider_sync.stage``
Start-of-frame toggle         bit    ``*sof_toggle``                               ``*.sof_sync.stage``
Start-of-frame toggle         bus    ``*sof_frame``                                ``*_playout.*``
Transmit words                gray   ``*``                                         ``*_playout.word_fifo.*_gray_meta``
Decisions                     gray   ``*``                                         ``*_playout.decisions.decision_fifo.*_gray_meta``
Decisions                     memory ``*_playout.decisions.decision_fifo.memory*`` ``*``
Outcomes                      gray   ``*``                                         ``*_playout.decisions.outcome_fifo.*_gray_meta``
Outcomes                      memory ``*_playout.decisions.outcome_fifo.memory*``  ``*``
Sent and stomped frame events bit    ``*``                                         ``*.sent_sync.stage``
Sent and stomped frame events bit    ``*``                                         ``*.stomped_sync.stage``
Suppressed frame events       bit    ``*``                                         ``*.*_suppressed_sync.stage``
Lane faults                   bit    ``*``                                         ``lane_faults.transmit_sync*.fault.stage``
Heartbeat and watchdog rearm  bit    ``*``                                         ``watchdog.heartbeat_sync.stage``
Heartbeat and watchdog rearm  bit    ``*``                                         ``watchdog.rearm_sync.stage``
Watchdog timeout value        bit    ``*``                                         ``watchdog.request_sync.stage``
Watchdog timeout value        bit    ``*``                                         ``watchdog.acknowledge_sync.stage``
Watchdog timeout value        bus    ``watchdog.*``                                ``watchdog.limit*``
Watchdog lapse                bit    ``*``                                         ``watchdog.lapsed_sync.stage``
Bridge commands               gray   ``*``                                         ``host_bridge.command_fifo.*_gray_meta``
Bridge commands               memory ``host_bridge.command_fifo.memory*``          ``*``
Bridge responses              gray   ``*``                                         ``host_bridge.response_fifo.*_gray_meta``
Bridge responses              memory ``host_bridge.response_fifo.memory*``         ``*``
Bridge clock watch            bit    ``*``                                         ``Clocks.bridge_divider_sync.stage``
Journal records               gray   ``*``                                         ``record_journal.record_fifo.*_gray_meta``
Journal record counts         gray   ``*``                                         ``record_journal.*_sync.gray_meta``
Journal drain words           gray   ``*``                                         ``record_journal.drain_fifo.*_gray_meta``
Journal drain words           memory ``record_journal.drain_fifo.memory*``         ``*``
SDRAM ready                   bit    ``*``                                         ``record_journal.ready_sync.stage``
Drain enable                  bit    ``*``                                         ``record_journal.drain_enable_sync.stage``
SDRAM read data               phase  ``sdram_dq*``                                 ``record_journal.controller.dq_read``              6.0 ns
PLL lock                      bit    ``Clocks.pll_*``                              ``Clocks.pll_*_sync.stage``
Domain resets                 reset  ``*``                                         ``*_reset.stage/LSR``
Domain resets                 reset  ``*``                                         ``*_rst/LSR``
FIFO reset handshake          bit    ``*``                                         ``*_request_sync.stage``
FIFO reset handshake          bit    ``*``                                         ``*_echo_sync.stage``
============================= ====== ============================================= ================================================== ========

A crossing added to the RTL without a row here fails the check as an unlisted crossing, and a row whose registers are gone fails it as not found.

nextpnr runs the first half with ``--post-route flow/crossing_check.py`` and writes the dump to ``CROSSING_DUMP``. The second half is

.. code-block:: sh

   python3 flow/crossing_check.py --dump build/pnr/seed1/crossings.json

and ``--not-built NAME`` reports the rows of a crossing that a reduced build leaves out (the lane crossings for ``BUILD_DATAPATH=0``) as not checked instead of failing them. ``make flow-selftest`` runs the second half on a dump excerpt of the routed top without the lanes (``tests/cases/flow/crossing_dump_good.txt``), which must pass with the lane rows and the SDRAM read data reported as not built, because the excerpt was taken before the read data moved to ``tx_clk90``, and on the same excerpt without the watchdog lapse synchronizer and with an unlisted one, which must fail.

``flow/timing_report.py`` also fails a seed whose log reports a cross-domain path longer than the period of the faster clock. The routed cross-domain delays of each seed are in ``build/pnr/timing_summary.txt`` after ``make pnr``.

Resets
------

Every domain has one ``reset_sync`` that asserts its reset at once, even without a clock, and releases it on the second edge of its own clock after the cause has gone. Power-on is covered by the PLL lock, which is low from configuration until the PLL has locked.

==================== =================================================================== ====================
Reset                Asserted while                                                      Synchronizer clock
==================== =================================================================== ====================
``core_rst``         PLL B is not locked                                                 ``core_clk``
``tx_rst``           PLL A is not locked                                                 ``tx_clk``
``sdram_rst``        PLL A is not locked                                                 ``sdram_clock``
``feed_rst``         PLL C or PLL B is not locked                                        ``feed_clk``
``bridge_rst``       PLL B is not locked, or the core sees no bridge clock               ``bridge_clk``
``client_rx_rst[i]`` PLL B is not locked, or the core sees no receive clock on that port ``client_rx_clk[i]``
``venue_rx_rst[i]``  PLL B is not locked, or the core sees no receive clock on that port ``venue_rx_clk[i]``
==================== =================================================================== ====================

The roots of ``core_rst`` and ``tx_rst`` drive only further ``reset_sync`` copies: one for each unit of a lane and one for the shared logic at the top. A copy asserts together with its root and releases two cycles after it. The root is already synchronous to the same clock, so every copy of a domain releases in the same cycle, and the reset nets stay local to each unit instead of spanning the die.

Clock presence is judged in ``core_clk`` from a free-running divider in the watched domain. The divider has no reset, so the core sees the clock return while that domain is still held, and the reset can then be released on the returning clock. Because the judgment is made in the core, a core reset also resets every receive domain and the bridge domain.

The PHYs and the bridge chip are held in reset by ``client_phy_reset_n``, ``venue_phy_reset_n`` and ``usb_reset_n`` for 2^20 core cycles (11.7 ms) after the core leaves reset, so the bridge clock starts only after the core runs. A testbench can shorten the wait with the top-level parameter ``PHY_RESET_LOG2``.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

============== =============================================================================================================
Domain         Effect of its reset alone
============== =============================================================================================================
receive        The MAC and both ends of its receive FIFO are cleared, and a frame cut in half is closed with a bad FCS. The lane goes into fault through its clock watch, so its frame in flight is stomped and later orders are neutered until you rearm the lane.
``tx_clk``     Every playout unit and both ends of its FIFOs are cleared and the transmitters stay idle. The watchdog restarts, disabled, until the core sends the timeout again a few cycles after the reset, and a lapse is kept. The lane fault flags read faulted until the reset ends.
``core_clk``   The register block, parsers, risk pipelines and undo lists are cleared, and every lane goes into fault. ``WATCHDOG_TIMEOUT`` returns to 0, which disables the watchdog, but a lapse already held in ``tx_clk`` stays until you rearm it. Every receive domain and the bridge domain are reset with the core, because their clock watch runs in the core.
``bridge_clk`` The registers of WR_N, RD_N, OE_N and the data bus enable take the reset asynchronously, so the strobes are high and the bus is released from the moment the reset asserts, and the chip takes and gives no word at the first edge of a returning clock. The bridge sequencer, the receive skid buffer and both ends of the command and response FIFOs are cleared at that edge. A command whose data word had not arrived is dropped, because only whole commands enter the FIFO, and no old command is replayed.
``feed_clk``   The feed MAC and both ends of its receive FIFO are cleared. The feed decoder sees the link drop, so the instrument table goes stale until you clear it.
``sdram_clk``  The SDRAM controller and both ends of the journal record and drain FIFOs are cleared, and the controller initializes the SDRAM again. The read data input registers on ``tx_clk90`` have no reset, because they carry only data and nothing reads them while the controller is held.
============== =============================================================================================================

No port accepts a transfer while the logic behind it is in reset. The bridge reads from the chip only while the command FIFO's write side is active, the register block takes a command only while the response FIFO has room and no response is being written into it, and each side of every crossing FIFO stays held until the other side has been released.

Lane faults and the watchdog
----------------------------

``rtl/top/lane_fault.v`` keeps one fault latch per lane in ``core_clk``. A lane is healthy while both of its ports report link up (in-band status, synchronized from the receive domain) and the core sees both receive clocks. An unhealthy lane latches its fault, and the latch clears only when you write the lane's bit in ``CONTROL`` while the lane is healthy. A lane leaves reset in fault. The parser sees ``lane_fault_core``, which also carries a watchdog lapse, and the order playout sees the latch through a synchronizer as ``lane_fault_tx``.

``rtl/top/watchdog.v`` counts microseconds in ``tx_clk`` (125 cycles each) from the last write to ``HEARTBEAT``, a rearm or a change of the timeout. When the count reaches ``WATCHDOG_TIMEOUT`` it asserts ``tx_hold`` for every venue transmitter and keeps it until you write bit 4 of ``CONTROL``. A heartbeat during a lapse restarts the count but does not release the hold. A timeout of 0 disables the count.

The lapse register has no reset. It is clear after configuration and keeps its value while ``tx_rst`` is asserted, so a loss of PLL A does not release the venue transmitters. A rearm written while ``tx_rst`` is asserted is lost, because the rearm synchronizer gives no pulse during the reset. Read ``STATUS`` bit 8 after a rearm, and write the rearm again if the bit is still set.
