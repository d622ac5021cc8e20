Journal
=======

The journal takes the 16-byte records of the specification's Journal section from ten sources in ``core_clk``, keeps them in a 64 MB ring in the SDRAM and sends them to the host as journal packets over the bridge. It is built from ``rtl/journal/journal.v`` and the units below.

=========================== =========================================================================
File                        Contents
=========================== =========================================================================
``journal_intake.v``        hold registers, reservations, time stamps and registers (``core_clk``)
``journal_count_sync.v``    gray-coded record counts between ``core_clk`` and ``sdram_clock``
``sdram_controller.v``      initialization, refresh, batched writes and drain reads, ring pointers
``journal_fifo.v``          landing buffer that takes whole read bursts (``sdram_clock``)
``journal_drain.v``         journal packets toward the bridge (``bridge_clk``)
=========================== =========================================================================

In the gateway the journal is instance ``record_journal`` of ``herringbone_top``. It drives the SDRAM pins and sends its packets through the bridge (see Journal packets below).

Records cross into ``sdram_clock`` through ``rtl/lib/async_fifo.v`` in block RAM, 512 records deep, and the drain words cross into ``bridge_clk`` through a second ``async_fifo`` of 16 words in LUT RAM. The journal uses 5 block RAMs (4 for the record FIFO, 1 for the landing buffer), which leaves 3 of the 8 in the resource budget row for the bridge.

Data path
---------

Each source has one hold register. A record enters it in the cycle its ``record_valid`` is asserted, and one held record a cycle is written to the record FIFO. Held reserved records go first, lowest source first. The others take turns. A record that arrives while its source's hold register is still occupied replaces the waiting record, which is lost, and every held record without a reservation is lost while there is no room.

The intake replaces a time stamp of zero with the value ``time_stamp`` had in the cycle the record arrived. ``time_stamp`` must be the ``TIME`` counter, which counts every ``core_clk`` cycle, because the stamp is derived from the age of the record in its hold register. A record that waited more than 31 cycles, which happens only while the record FIFO is held by a reset, is stamped as if it had waited 31. Bits 56:32 are reserved in the record format and are always written as zero.

The SDRAM controller writes records from the FIFO into the ring and reads them back for the drain. It closes the row after every batch, so every batch starts with ACTIVE, and it chooses the next batch in this order:

1. an auto refresh, when one is owed;
2. a write batch, when records wait and the last batch was a read, or 16 records wait, or there is nothing to drain;
3. a read batch for the drain.

A write batch takes up to 64 records and a read batch up to 32, and neither crosses the end of a row. The SDRAM runs full-page bursts, and a burst is ended by BURST TERMINATE (writes) or PRECHARGE (reads). The ring address of record ``r`` places word ``w`` of it at column ``4r[6:0] + w``, bank ``r[8:7]`` and row ``r[21:9]``, so a row holds 128 records.

A read batch starts only when the landing buffer has room for the whole burst. It writes the packet header first and then the words as they arrive. The drain takes a packet from the landing buffer and sends it to the bridge.

Record sources
--------------

Each lane sends its order decisions on its own reserved source, and its fills, cancels and rejects on its own execution source. The four lanes share the undo source, and the register block's credit commands use the host source.

====== =========================== ======================================================================
Source Unit                        Record
====== =========================== ======================================================================
0-3    ``risk_lane`` of lane 0-3   every decision, in the cycle it leaves for the playout unit
4-7    ``exec_parser`` of lane 0-3 every execution result but an acceptance, at the result or, when notional is released, once the open notional is computed
8      ``risk_lane`` of each lane  every undo item (charged order, neutered-only entry, counted duplicate)
9      ``herringbone_top``         every credit write, limit change and lock clear, at the credit engine's answer
====== =========================== ======================================================================

The fields follow the specification's Journal section. The notional is the amount charged or released, so it is 0 for a neutered order, and for a cancel or reject that releases nothing. An order record carries the account field's low 11 bits and, when the instrument entry was read, the instrument field's low 13 bits. A forced check (code 12 or 13) reads no instrument entry, so its record carries instrument 0, and its account only where the parser marks the account field complete (``check_account_valid``), by the rule of the specification's Journal section. Execution records carry instrument 0, because the open-order entry holds none. An unexpected execution record also carries account 0. An undo record carries the session, account and instrument of the order record it undoes, so the undo of a forced check carries instrument 0. A host record carries lane 0, session 0, the account and the new limit.

The lanes take turns on the undo source. After every transfer the turn passes to the next lane after the one served that has a record waiting, and a lane that holds the turn without a record gives it up in the next cycle. A waiting undo record therefore has at most three others ahead of it. A lane's record enters when the undo source's hold register is empty (``record_waiting[8]`` low) or is taken in the same cycle (``record_taken[8]``), and the lane's undo item is not finished before its record has gone. The intake takes a record from one source at most every second cycle, and the next undo record enters in the cycle the one before it is taken, so the undo source carries one record every 2 cycles. Four lanes undoing one item a wheel turn each send 4 records in 9 cycles, which fits within the 4.5 the source can carry. The figure holds while the other sources are quiet, because reserved records go first and the sources without a reservation share the turns.

The lane keeps offering its undo record in the cycle after the transfer. The intake picks a record without a reservation a cycle ahead, so it never takes one in the cycle after it arrived, and the hold register is then still occupied. An undo record is therefore never sent twice and never replaced in the hold register. In simulation, ``herringbone_top`` stops with a ``FATAL`` message if the undo source is free in the cycle after an undo record arrived.

An execution source sends a record only while its hold register is empty (``record_waiting[4+i]`` low). The flag reaches the execution parser through a register in the lane, and the record leaves through one, so the parser reads the flag again only from the fourth cycle after a record went out, when the flag shows that record. Records wait in a queue of four in the parser, and the parser starts an open-order lookup only while the queue has room for a record from every lookup in flight and every record on its way to the queue. A result that meets a release record waits one cycle before it enters the queue. The credit engine takes a host command only while the host source's hold register is empty (``record_waiting[9]`` low). The register block issues one credit command at a time, so the record of the next command finds the register empty.

Reservations
------------

An order may pass only if its record is sure to reach the ring (specification, Journal). The lane asks for a reservation when it issues the check and neuters the order with code 15 if none is granted.

The risk lane asks with ``check_valid`` and keeps the grant from stage 2 until the next check reaches stage 2, which is at least 9 cycles later. At the credit issue (stage 8) a refused reservation gives code 15 when no other code is known there, and the order goes to the credit engine only for a check without a charge. The decision still leaves 24 cycles after the check. A refused order whose credit check fails is recorded with code 11. Every check asks, forced neuters included, so every decision record has a grant while there is room.

- ``reserve_request[k]`` is a one-cycle request from order source ``k``.
- ``reserve_grant[k]`` is asserted exactly 2 cycles later (request in cycle ``t``, grant in cycle ``t+2``) if the reservation was granted. No grant in cycle ``t+2`` means the request was refused.
- The record of a granted order is sent with ``record_reserved[k]`` set. It is then always written, even when the FIFO or the ring is otherwise full.
- Every grant must be followed by exactly one record with ``record_reserved[k]`` set, and grants are consumed in order. A source may hold up to 15 grants.
- An order source sends at most one record every 9 cycles.

A grant counts one record against both the record FIFO and the ring until the record has been drained. Requests are granted while the FIFO and the ring each have at least 16 free records beyond all records and reservations already counted. The 16 cover the three cycles by which the count trails the decisions, at up to four grants and one other record a cycle. Records without a reservation (fills, cancels, rejects, undo, host, and neutered orders without a grant) are written only under the same condition and counted in ``JOURNAL_LOST`` otherwise.

Ports
-----

=================================== ====== ============== ==========================================================
Port                                Width  Clock          Function
=================================== ====== ============== ==========================================================
``core_clk``, ``core_rst``          1      core           clock and synchronous reset
``time_stamp``                      32     core           the ``TIME`` counter
``reserve_request``                 4      core           order sources 0 to 3
``reserve_grant``                   4      core           2 cycles after the request
``record_valid``                    10     core           sources: 0-3 lane orders, 4-7 lane execution effects, 8 undo, 9 host
``record_reserved``                 4      core           with ``record_valid[3:0]``, the record uses a grant
``record_data``                     1280   core           record ``k`` in bits ``128k+127:128k``
``record_waiting``                  10     core           hold register ``k`` is occupied
``record_taken``                    10     core           hold register ``k`` is taken this cycle, and a record may enter it
``reg_*``                                  core           register bus, block 0x0400
``sdram_clock``, ``sdram_rst``      1      SDRAM          125 MHz clock net and its reset
``capture_clock``                   1      capture        ``tx_clk90``, 2.0 ns after ``sdram_clock``
``sdram_clk``                       1      SDRAM          clock pin through an ``ODDRX1F``, inverted
``sdram_cke`` to ``sdram_dqm``             SDRAM          command, address and mask pins, registered
``sdram_dq_out``                    32     SDRAM          data toward the top's bidirectional buffers, fabric registers
``sdram_dq_oe``                     1      SDRAM          drive ``sdram_dq``
``sdram_dq_in``                     32     capture        data in, registered in the I/O cells on ``capture_clock``
``bridge_clk``, ``bridge_rst``      1      bridge         clock and synchronous reset
``drain_ready``                     1      bridge         a new journal packet may start
``journal_word_valid``              1      bridge         word stream toward the bridge
``journal_word``                    32     bridge
``journal_word_last``               1      bridge         last word of a packet
``journal_word_ready``              1      bridge         the bridge takes the word
=================================== ====== ============== ==========================================================

A packet starts only in a cycle where ``drain_ready`` is high. Once started, it runs to its last word at the pace of ``journal_word_ready``, so the bridge lowers ``drain_ready`` while a read response waits and sends the response after the word marked ``journal_word_last``. A packet holds at most 32 records (129 words, 1.3 us at 100 MHz).

Journal packets
---------------

A packet is a header word followed by four words per record, bits 127:96 of the record first. The header holds 0xB in bits 31:28, zero in bits 27:12 and the record count (1 to 32) in bits 11:0.

A record is sent only once all four of its words have reached ``bridge_clk``. When a reset of the SDRAM side cuts a packet after its header, the rest of the packet is sent as fill records whose four words are all 0xFFFFFFFF, so the host keeps its framing. After a reset of the bridge side, words up to the next header are discarded.

Registers
---------

The journal answers addresses 0x0400 to 0x0404 of the register bus. Reads are answered in the next cycle.

======= ================= ====== ==============================================================
Address Name              Access Bits
======= ================= ====== ==============================================================
0x0400  JOURNAL_CONTROL   RW     0 drain enable (reset 1)
0x0401  JOURNAL_FILL      RO     records taken into the ring and not yet read out by the drain
0x0402  JOURNAL_LOST      RO     records not journaled: no room, replaced in the hold register, or lost to an ``sdram_clock`` reset
0x0403  JOURNAL_REFUSED   RO     reservations refused
0x0404  JOURNAL_STATUS    RO     0 SDRAM initialized, 1 record FIFO accepting
======= ================= ====== ==============================================================

``JOURNAL_FILL`` is a few ``core_clk`` cycles old. With the drain disabled it settles within 16 records of the ring size. The counters wrap at :math:`2^{32}` and are cleared by a ``core_clk`` reset.

SDRAM timing
------------

The controller was written for a 32-bit SDR SDRAM of 4 banks, 8,192 rows and 512 columns at 125 MHz with CAS latency 3. The timing figures below are assumed for a part of the 166 MHz grade until a part is chosen (specification, External interface timing). Each is rounded up to whole cycles of 8 ns.

============== ========= ======== ==================================
Parameter      Assumed   Cycles   Used for
============== ========= ======== ==================================
tRCD, tRP      18 ns     3        ACTIVE to READ or WRITE, PRECHARGE to ACTIVE or REFRESH
tRAS           42 ns     6        ACTIVE to PRECHARGE
tRFC           70 ns     9        REFRESH to the next command
tWR            2 cycles  2        last write word to PRECHARGE
tMRD           2 cycles  2        MODE to the next command
tAC, tOH       5.4, 2.5  CL 3     read data window
============== ========= ======== ==================================

After its reset the controller holds CKE high and sends no command for 12,500 cycles (100 us), then PRECHARGE ALL, two AUTO REFRESH and MODE (full page, sequential, CAS latency 3). It owes one AUTO REFRESH every 960 cycles (7.68 us, 8,333 every 64 ms against the 8,192 required) and sends it at the next batch boundary. The longest batch is 263 cycles, so a refresh is at most 2.1 us late and never skipped.

The SDRAM clock leaves inverted (``ODDRX1F`` with D0 low and D1 high), so the chip samples commands and write data in the middle of the FPGA cycle. The input registers of the data pins run on ``capture_clock`` and take word 0 of a burst at the ``capture_clock`` edge after ``sdram_clock`` edge ``READ_CAPTURE`` = 4, counted from the edge at which the READ leaves its register. The word moves to a register on ``sdram_clock`` at the next edge, 6.0 ns later, and the landing buffer takes it one cycle after that. Each I/O cell has a single clock, so the write data registers are in the fabric.

The read window at the input register follows from the assumed chip and board figures and the FPGA's own cells (specification, External interface timing):

=========================================== ============ ===================================================
Step                                        Time         Made of
=========================================== ============ ===================================================
READ leaves its register                    0
Chip clock edge that takes it               7.56-7.94 ns 4.0 ns inversion, ``ODDRX1F`` and output buffer 2.56-2.94 ns, 1.0 ns of board
Word 0 valid at the input register          31.81 ns     two edges later (16 ns), tAC 5.4 ns, 1.5 ns of board, input buffer 0.97 ns
Word 0 gone from the input register         36.48 ns     three edges later (24 ns), tOH 2.5 ns, 1.5 ns of board, input buffer 0.92 ns
Capture edge                                34.0 ns      ``sdram_clock`` edge 4 and 2.0 ns
=========================================== ============ ===================================================

The capture edge leaves 1.87 ns of setup and 2.22 ns of hold beyond the input register's own 0.317 ns and 0.258 ns. Edge 4 of ``sdram_clock`` itself (32 ns) would miss setup by 0.13 ns. The delays must be confirmed on the board and in the routed design before ``READ_CAPTURE`` is final.

Rates and sizes
---------------

A busy controller moves 4N words in 4N + 7 cycles for a write batch of N records and in 4N + 6 cycles for a read batch, and spends 12 cycles in 960 on refresh. With full batches (64 written, 32 read) that is 95.5% of the 500 MB/s of the bus. The unit testbench measures 93.4% (467 MB/s) at the packed-segment rate with the drain running, because batches end at row boundaries and write batches are not always full.

====================================== ========== ========== ===================================
Traffic (four lanes)                   Records/s  Write      Write and drain together
====================================== ========== ========== ===================================
one order and one fill per frame       7.58 M     121 MB/s   242 MB/s, 52% of 467 MB/s
packed segments, orders only           8.78 M     140 MB/s   281 MB/s, 60%
packed segments with fills             17.6 M     281 MB/s   562 MB/s, 120%
====================================== ========== ========== ===================================

Writes take priority, so packed segments with fills are written in full while the drain gets the remaining 186 MB/s and the ring grows by 95 MB/s. The ring then fills in 0.7 s, after which new orders are neutered with code 15 and other records are lost. At one order and one fill per frame with the drain stopped, the 64 MB ring lasts 64 MB / 121 MB/s = 0.55 s. The bridge carries at most 400 MB/s, and a packet header costs one word in 129.

The record FIFO holds 512 records (8 KB). Reservations keep it from overflowing at any rate. It only needs to bridge the time in which the SDRAM takes no writes, which is at most one read batch of 32 records and one refresh, 146 cycles or 1.2 us. At 17.6 M records/s that is 21 records, and a write batch of up to 64 records then empties it at 31 M records/s, so the FIFO stays far below its depth while the ring has room. The unit testbench sees at most 51 records in the FIFO or reserved at the packed-segment rate. The rest of its depth covers the SDRAM initialization after a reset, 100 us, during which orders keep getting reservations for 65 us at one order and one fill per frame (492 records at 7.58 M/s) and are then neutered until the SDRAM is ready.

Resets
------

Each side of both crossing FIFOs is held until the other side has been released, as everywhere in the design.

=============== ====================================================================================================
Reset           Effect of this reset alone
=============== ====================================================================================================
``core_clk``    Hold registers, reservations and counters are cleared, and records in the record FIFO are lost. The ring keeps its records, and the drain goes on. The intake restarts its count of records in flight from the count the SDRAM side has taken.
``sdram_clock`` The ring is emptied and the SDRAM is initialized again (100 us). Records in the record FIFO, the ring and the landing buffer are lost. No reservation is granted while the record FIFO is held, and a packet cut after its header is completed with fill records.
``bridge_clk``  The drain and the word FIFO are cleared. The packet in flight and the words in the FIFO are lost, and the drain discards words up to the next header.
=============== ====================================================================================================

Records lost to a ``core_clk`` or ``bridge_clk`` reset are not counted in ``JOURNAL_LOST``, because a ``core_clk`` reset clears the counter and the intake cannot see the drain.

Records lost to an ``sdram_clock`` reset are counted in ``JOURNAL_LOST``. When the write side of the record FIFO is held and the intake is not in reset, the intake adds every record it has pushed and the SDRAM side has not yet read out of the ring, and every record it takes in the first two held cycles. Records already read out are not counted. Those of a packet whose header has reached the drain are sent as fill records, and those of a packet that the drain has not started are lost without a count. A read batch that the reset cuts has its unread records counted, and they are also sent as fill records when the drain has started their packet, so up to 32 records can show both ways.

Verification
------------

``tests/unit/journal/run.sh`` lints the unit at the full ring and at the test ring, runs the testbench cases below in Icarus against a behavioural SDRAM model of its own (``sdram_model.v``, which checks the initialization, every command spacing, bank states, setup and hold at the chip, bus contention and the refresh rate), and runs each case against a broken copy of the RTL that it must reject.

================ ======== ==============================================================================
Case             Ring     Checks
================ ======== ==============================================================================
``flow``         4,096    packed segments with fills on all ten sources, then every source at its highest rate; every record out intact, in source order, with its time stamp; no granted order missing; missing records equal ``JOURNAL_LOST``; efficiency
``stall``        256      drain disabled until the ring is full, then the bridge stalled, then taking words at random; reservations refused, no granted order missing, records intact after the ring has wrapped
``refresh``      4,096    400 us of traffic; at least one refresh per 7.8125 us and no gap above two intervals
``reset_core``   4,096    ``core_clk`` reset during traffic; no grant in reset, grants resume, later records intact
``reset_sdram``  4,096    ``sdram_clock`` reset in the middle of a packet; the packet ends with fill records, grants resume, later records intact
``reset_bridge``  4,096    ``bridge_clk`` reset in the middle of a packet; the host sees a header next, later records intact
``full_ring``    256      drain disabled until the ring is full, then no grant, refusals and losses counted while it stays full; drain enabled under lighter traffic until the records written after the wrap are read back; every record intact, refused orders journaled with code 15, no granted order missing, missing records equal ``JOURNAL_LOST``
================ ======== ==============================================================================

The SDRAM model holds 64 rows per bank, which covers the test rings. ``run.sh --full-ring`` runs only ``full_ring``, at the full ring of 4,194,304 records (64 MB) with a model of all 8,192 rows. Icarus would need hours for the 0.4 s of simulated time, so this run builds the testbench in Verilator and takes about 13 minutes, with its progress in ``build/journal/unit/full_ring/full_ring.log``. It then runs the same case on a copy of the RTL that ignores the ring's room (``ring_room_ignored``), which it must reject. The full ring run is not part of the default run.

In the top-level testbench every scenario drains the journal through the bridge pins and compares each record, time stamp aside, with the reference model (``tests/top/README.rst``). The gateway is built there with a ring of 2,048 records (``JOURNAL_RING_LOG2`` = 11). The RTL runs there without cell delays, so the SDRAM model adds the delays of the window above and the input register's setup and hold, and drives word 0 only from 32.12 to 36.22 ns after its READ, each later word 8 ns after the one before. Between those windows it drives the inverted word, so a capture at any other edge gives wrong records. The unit testbench sets its pin delays and the model's tOH to the same window.
