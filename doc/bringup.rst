Bring-up
========

The gateway has no reset input and keeps no settings through a power cycle. Once the FPGA is configured, its PLLs lock, the core leaves reset and the gateway waits for the host. Every lane starts in fault and disabled, with no layout, session, instrument, account or feed port loaded, so no order can pass until you have loaded them through the bridge. The registers are those of the register map in ``doc/interface.rst``, which gives every bit. The behaviour behind them is in ``doc/specification.rst``.

A write is a command word and a data word, and a read is one command word answered by a response header (0xA) and a data word. The journal drain runs from reset, so journal packets (header 0xB) can arrive between responses from the first credit write on, and your reader must take both kinds from the start.

Power-on
--------

After configuration, PLL A and PLL B lock on the 25 MHz oscillator. The core reset is released when PLL B locks, and ``client_phy_reset_n``, ``venue_phy_reset_n`` and ``usb_reset_n`` then stay low for 2^20 ``core_clk`` cycles (11.7 ms). The bridge chip drives ``usb_clk`` only after its reset, so you cannot reach the gateway in that time. ``status_led[0]`` is high while PLL A and PLL B are locked.

The gateway does not manage the PHYs. ``client_mdc`` and ``venue_mdc`` are held low and the MDIO lines are not driven, so every PHY must come up from its straps in the mode that the specification requires: 1000BASE-T, RGMII with the receive internal delay on and the transmit internal delay off, in-band link status on, and the venue PHYs as link master. The in-band status gives link up but its speed bits are not read, so a PHY that links at 10 or 100 Mb/s is not reported as a fault. Check the speed at the PHY.

The steps
---------

Do the steps in this order. Each ends with a check, and you must not go on until it holds.

==== ================================== ================================================================
Step Registers                          Check before going on
==== ================================== ================================================================
1    ``ID``, ``VERSION``, ``STATUS``    ``ID`` is 0x48425054 and ``STATUS`` bits 2:0 read 111
2    ``JOURNAL_STATUS``                 bit 0 (SDRAM initialized) and bit 1 (record FIFO accepting) set
3    ``PORT_STATUS``, ``CONTROL``       every port reads 11 in bits 1:0, then ``STATUS`` bits 7:4 read 0
4    ``FRAMING``, ``LAYOUT``            ``LAYOUT_STATUS`` names each entry with reason 0
5    ``HASH_KEY0``, ``HASH_KEY1``,      session word 7 shows the sequence numbers you loaded as known
     ``SESSION``
6    ``INST_*``                         ``INST_STATUS`` bit 0 clear after each entry
7    ``FEED_PORT``, ``FEED_SILENCE``,   ``FEED_DATAGRAMS`` counts, ``FEED_STALE`` reads 0 after the clear
     ``CONTROL``
8    ``CREDIT_*``                       ``CREDIT_STATUS`` reads 0 after each write
9    ``WATCHDOG_TIMEOUT``,              ``STATUS`` bit 8 stays clear
     ``HEARTBEAT``
10   ``LANE_CONTROL``                   reads back 1
11   ``JOURNAL_CONTROL``                drain enabled, the first order passes and is journaled
==== ================================== ================================================================

Clocks (step 1)
~~~~~~~~~~~~~~~

Read ``ID`` (0x0000) and ``VERSION`` (0x0001), which reads 1 for this release. Then read ``STATUS`` (0x0002) until bits 0, 1 and 2 show PLL A, PLL B and PLL C locked. PLL C regenerates the feed receive clock, so it locks only once the feed PHY has left reset and drives its receive clock. ``BRIDGE_ERRORS`` (0x0008) and ``BUS_ERRORS`` (0x0009) must read 0. A count in either means that your command framing or an address is wrong.

Journal SDRAM (step 2)
~~~~~~~~~~~~~~~~~~~~~~

The controller initializes the SDRAM for about 100 us after ``sdram_clk`` starts. Read ``JOURNAL_STATUS`` (0x0404) until bit 0 is set. Until then records only collect in the on-chip FIFO, and orders are neutered with code 15 once it is full (interface document, Journal block), so the lanes must not carry orders before this point. ``JOURNAL_CONTROL`` (0x0400) reads 1, because the drain is enabled at reset. Leave it enabled unless your reader is not running yet.

Links and lane faults (step 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane left reset in fault. Read ``PORT_STATUS`` of the client port ``i`` and the venue port ``4 + i`` of every lane, and of the feed port 8 (0x8000 + 0x10 * p). Bits 0 (link up) and 1 (receive clock present) must both be set. Then write ``CONTROL`` (0x0003) with bits 3:0 set for the lanes you rearm. The latch clears only for a lane whose two ports are healthy, so read ``STATUS`` and check that bits 7:4 are clear for those lanes. A fault latched later, for instance by a link that drops while you load the tables, also needs this write.

Framing and layouts (step 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Load each lane in its own block at 0x1000 + 0x1000 * i. ``LANE_CONTROL`` (offset 0x000) stays 0 from reset while you load, so the lane neuters every order.

Write ``FRAMING`` (offset 0x001) before any layout of the lane. The loader checks the compensation words of an entry against ``FRAMING`` as it stands at the commit, so if you change ``FRAMING`` later you must commit every layout of the lane again.

For each layout entry ``e``, write words 0 to 6 at offset 0x100 + 8e to 0x106 + 8e, then write any value to word 7 (0x107 + 8e), which commits the entry. Read ``LAYOUT_STATUS`` (offset 0x002). Bits 3:0 must name ``e`` and bits 7:4 must be 0. Any other reason is a rule of the specification's layout loader that the entry breaks, and the entry stays invalid. Note that the status reads entry 0 with reason 0 from reset, so for entry 0 also read word 0 back and check its valid bit 31. Load the entries while the lane carries no traffic, because a status read made while a commit waits for the parser to go idle returns the previous status.

The own order-entry protocol is loaded with ``FRAMING`` 0x00000A08 (length at offset 0 and type at offset 2, both two bytes big-endian) and the entries below, which serve both directions. They are the words that the testbench loads (``own_layout`` in ``tests/refmodel/frames.cpp``).

===== ================= ========== ========== ========== ========== ========== ========== ==========
Entry Message           Word 0     Word 1     Word 2     Word 3     Word 4     Word 5     Word 6
===== ================= ========== ========== ========== ========== ========== ========== ==========
0     New order         0x00010010 0x00000036 0x0310030C 0x0316031C 0x04020114 0x00201A07 0x00000000
1     Replace           0x00020011 0x00000036 0x0310030C 0x0316031C 0x04020114 0x00201A07 0x00000000
2     Logon             0x00000001 0x00000018 0x00000000 0x00000000 0x00000000 0x00FFFF00 0x00000000
3     Heartbeat         0x00000002 0x00000008 0x00000000 0x00000000 0x00000000 0x00FFFF00 0x00000000
4     Cancel            0x00030012 0x00000014 0x0000030C 0x00000000 0x04000000 0x00FFFF07 0x00000000
5     Logon accepted    0x00000081 0x00000018 0x00000000 0x00000000 0x00000000 0x00FFFF00 0x00000000
6     Venue heartbeat   0x00000082 0x00000008 0x00000000 0x00000000 0x00000000 0x00FFFF00 0x00000000
7     Accepted          0x00050090 0x00000018 0x00000000 0x00000000 0x04000000 0x00FFFF07 0x00000000
8     Executed          0x00060091 0x00000020 0x00000000 0x00000000 0x04000000 0x00FFFF07 0x0000100C
9     Cancelled         0x00070092 0x00000014 0x00000000 0x00000000 0x04000000 0x00FFFF07 0x00000000
10    Rejected          0x00080093 0x00000014 0x00000000 0x00000000 0x04000000 0x00FFFF07 0x00000000
===== ================= ========== ========== ========== ========== ========== ========== ==========

Hash keys and sessions (step 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Write ``HASH_KEY0`` and ``HASH_KEY1`` (offsets 0x003 and 0x004) with values the clients cannot guess. Write them before the first order and leave them, because a resting order is found again only under the keys it was entered with.

For each session ``s``, write words 0 to 6 in that order at offset 0x200 + 8s to 0x206 + 8s: the two IPv4 addresses, the two TCP ports, bit 0 of word 3 to make the session valid, and the rate limits in word 6 (0 disables a limit). Words 4 and 5 load the next sequence number of each direction. If the TCP connection is already open when you load the session, you must write both with the connection's current next sequence numbers. Otherwise leave them and the gateway takes them from the SYN, but every payload that arrives before it knows a sequence number is scrubbed. Read word 7. Bit 0 shows the client-to-venue and bit 1 the venue-to-client sequence as known. Bit 0 can show a word 4 write up to 1 us after it, so read until it is set.

``SLICE_100MS`` and ``SLICE_1S`` (offsets 0x005 and 0x006) come out of reset with the slice lengths for 90 MHz and need no write.

Instrument table (step 6)
~~~~~~~~~~~~~~~~~~~~~~~~~

For each instrument, write ``INST_INDEX`` (0x0200), then the host columns: ``INST_HOST_LOW`` (0x0201) holds the collar width in bits 31:16 and the contract multiplier in bits 15:0, and ``INST_HOST_HIGH`` (0x0202) holds the restricted flag in bit 31, the instrument stale flag in bit 30 and the clip limit in bits 23:0. Write 1 to ``INST_COMMAND`` (0x0203) and read ``INST_STATUS`` (0x0208) until bit 0 is clear. To read an entry back, write 2 to ``INST_COMMAND``, wait for bit 0 to clear and read ``INST_READ_BID`` to ``INST_READ_HIGH`` (0x0204 to 0x0207).

Feed (step 7)
~~~~~~~~~~~~~

Write the feed's UDP destination port to ``FEED_PORT`` (0x0100) and the silence time in microseconds to ``FEED_SILENCE`` (0x0101), where 0 disables the timer. The table is stale from reset, and every collar check fails while it is. Wait until ``FEED_DATAGRAMS`` (0x0104) counts the first datagram, then write ``CONTROL`` with bit 5 set (0x20) to clear the stale flag. ``FEED_STALE`` (0x0103) must then read 0 and ``STATUS`` bit 9 must be clear. If the clear comes before the first quotes, orders fail the collar because the needed side has no quote. Read back one entry as above and check its bid and ask.

Credit records (step 8)
~~~~~~~~~~~~~~~~~~~~~~~

For each account, write ``CREDIT_ACCOUNT`` (0x0300), ``CREDIT_LIMIT`` (0x0301), ``CREDIT_OPEN`` (0x0302) and ``CREDIT_FILLED`` (0x0303), normally with open and filled notional 0, then write 1 to ``CREDIT_COMMAND`` (0x0304). Read ``CREDIT_STATUS`` (0x0305) until bit 0 (busy) is clear. Bits 3:1 (locked, corrected, uncorrectable) must then be clear. To check a record, write 0 to ``CREDIT_COMMAND``, wait for bit 0 to clear, and read ``CREDIT_READ_LIMIT`` to ``CREDIT_READ_HEADROOM`` (0x0308 to 0x030B). The headroom must equal the limit less open and filled. Load every account that trades. An account left at limit 0 refuses every order, one of zero notional included. Each credit write also sends a host record (kind 5) to the journal.

Watchdog (step 9)
~~~~~~~~~~~~~~~~~

Write the lapse time in microseconds to ``WATCHDOG_TIMEOUT`` (0x0005). The count starts again at every write to ``HEARTBEAT`` (0x0004), at a rearm and at a change of the timeout, so write ``HEARTBEAT`` at intervals well inside the timeout from now on. Writing the same timeout again does not restart the count. ``STATUS`` bit 8 must stay clear. If it is set, the venue transmitters are held. Write ``CONTROL`` with bit 4 set (0x10) to rearm, then a heartbeat, and check bit 8 again. A timeout of 0 disables the watchdog, which is the state after reset.

Lane enable (step 10)
~~~~~~~~~~~~~~~~~~~~~

Write 1 to ``LANE_CONTROL`` of each loaded lane and read it back. From now on the lane checks orders.

Journal drain and the first order (step 11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Check that ``JOURNAL_CONTROL`` reads 1, and write 1 if you stopped the drain during set-up. Send one new order on a loaded session of lane ``i``, priced inside the collar on an instrument and account that you loaded. Then check the results below.

===================== ================================= ==============================================
Register              Address                           Result of one passed order
===================== ================================= ==============================================
``COUNT_FRAMES``      lane offset 0x010                 one more
``COUNT_PASSED``      lane offset 0x011                 one more
``COUNT_NEUTERED``    lane offset 0x012                 unchanged
``PORT_TX_FRAMES``    0x8000 + 0x10 * (4 + i) + 0x3     one more
``JOURNAL_LOST``      0x0402                            unchanged
``JOURNAL_REFUSED``   0x0403                            unchanged
``CREDIT_READ_OPEN``  0x0309, after a credit read       up by price x quantity x multiplier
===================== ================================= ==============================================

The journal packet that follows holds an order record (kind 0) with code 0 and the notional charged. A neutered order shows its reason as the check code of its record (specification, Risk checks).

The testbench's standard start
------------------------------

Every scenario of the top-level testbench begins with ``standard_start`` (``tests/top/scenarios/common.cpp``), which runs ``bring_up`` and ``configure_standard`` of ``tests/top/harness/gateway_bench.cpp``. It follows the steps above with these differences:

- Its PHY and bridge models ignore their resets, so it does not wait the 11.7 ms.
- It does not read ``PORT_STATUS`` before it rearms the lanes. It writes ``CONTROL`` 0x0F and compares ``STATUS`` with the reference model only at the end of the set-up.
- It enables each lane right after its layouts and hash keys, before its sessions, the instruments, the credit records and the feed. No frame is sent before the set-up ends, so this order does not matter there.
- It loads sessions 0 and 1 of every lane with both sequence numbers and no rate limit, instruments 0 to 15 (clip 1,000,000, collar 500, multiplier 1 to 4), and accounts 0 to 15 with a limit of 2,000,000,000.
- It leaves ``WATCHDOG_TIMEOUT`` and ``FEED_SILENCE`` at 0. Only the watchdog scenarios set a timeout (20 and 25 us).

After a reset
-------------

A loss of PLL B resets the core, and with it every receive domain and the bridge domain. The lanes come back in fault and disabled, with no valid layout or session, the hash keys and ``FEED_PORT`` read 0, the table is stale, and ``WATCHDOG_TIMEOUT`` returns to 0, which disables the watchdog. The instrument, credit and open-order tables in block RAM keep their contents. Repeat steps 3, 4, 5, 7, 9, 10 and 11, and write the same hash keys as before, so that resting orders are found again. A loss of the feed clock or of PLL C makes the table stale, so clear it after the next datagram. A loss of PLL A initializes the SDRAM again and starts the ring empty, so wait for ``JOURNAL_STATUS`` bit 0 as in step 2. A watchdog lapse stays through the loss until you rearm it. The ``STATUS`` lock bits are not sticky, so a short loss can pass unseen between two reads. Write a value other than 0 to ``SCRATCH`` (0x0006) at bring-up, because it reads 0 after a core reset. The specification's Clocks and resets section gives the effect of every domain reset.
