Credit engine and its models
============================

The credit engine (``rtl/risk/credit_engine.v``) keeps one record per account and applies every request that touches credit through a single read-modify-write pipeline in ``core_clk``. Nine requesters share it on a 9-slot wheel: the order paths of lanes 0 to 3, their fill paths and the host. Every order gets its answer a fixed number of cycles after it was presented, whichever slot it waited for. Two Murphi models were checked before the RTL was written. The message model covers the rules by which orders, venue messages, stomps and host updates move credit between accounts and open-order entries. The pipeline model follows the engine cycle by cycle with its forwarding. This document describes the engine first and the models after it.

Credit record
-------------

The table holds 2,048 records of 144 bits in 16 EBRs configured 2K x 9. Bits 128:0 are the data that the SECDED code protects, so the lock bit is covered along with the four fields.

======= ===== ====================================================================
Bits    Width Field
======= ===== ====================================================================
31:0    32    limit, unsigned credit units
63:32   32    open notional, unsigned
95:64   32    filled notional, unsigned
127:96  32    headroom, signed two's complement
128     1     lock
136:129 8     Hamming check bits
137     1     overall parity
143:138 6     spare, written as zero and ignored on read
======= ===== ====================================================================

Data bit ``j`` takes the ``j``-th codeword position that is not a power of two (3, 5, 6, 7, 9 and so on up to 137), and check bit ``k`` stands at position :math:`2^k`. A word of all zeros is a valid codeword, so after configuration every account has limit 0 and headroom 0, and every order fails until you write the account.

Operations
~~~~~~~~~~

=============== ===================================================================================
Request         Effect on the record
=============== ===================================================================================
order N         accepted if the account is not locked, its limit is not 0 and N <= headroom,
                compared as signed 33-bit values; if accepted, headroom -= N and open += N,
                otherwise no change
check N         answered as an order N, with no change
undo N          headroom += N, open -= N
release R, F    headroom += R - F, open -= R, filled += F (fills, cancels and rejects)
host read       no change
host write      limit, open and filled as given, headroom = limit - open - filled, lock cleared
host add D      limit += D and headroom += D, with D signed
host clear lock lock cleared
=============== ===================================================================================

Every field saturates: open, filled and limit at 0 and :math:`2^{32}-1`, headroom at the signed 32-bit range. A saturated field breaks the identity headroom = limit - open - filled, which otherwise holds after every request. A notional of 0xFFFFFFFF exceeds every possible headroom, so a saturated notional never passes.

Wheel and pipeline
------------------

The wheel counts slots 0 to 8 and is at slot 0 in the first cycle after reset. Each requester has a holding register and issues only in its own slot.

====== ============================= ===================================================
Slot   Requester                     Issues
====== ============================= ===================================================
0 to 3 order path of lane 0 to 3     the waiting order, or the order presented in this
                                     cycle, or else the lane's undo request
4 to 7 fill path of lane 0 to 3      the waiting release
8      host                          the waiting host request
====== ============================= ===================================================

A request issued in the cycle ``c`` of its slot passes these stages.

===== ===================================================================================
Cycle Work
===== ===================================================================================
c     slot selects the request (stage 0 register loaded at the end of the cycle)
c+1   account drives the table's read address, operands become signed field changes
c+2   table read
c+3   stored word registered, syndrome computed
c+4   single error corrected, record chosen from an earlier result or the table
c+5   compute: 2:1 forwarding mux, headroom add, sign test and saturation of all fields
c+6   result encoded and written, accept held for the lane's result
c+7   host response and error alarms
===== ===================================================================================

The loop that closes in one cycle runs from the stage 5 result register through a 2:1 mux, the 34-bit headroom add and its sign to the result register. Open, filled and limit are added beside it and share the same mux.

Requests that meet on one account
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests are applied in slot order, and each sees the results of all requests issued before it. A request issued ``k`` cycles after another on the same account takes the earlier result from a register instead of the table.

============== ============================================================================
Distance ``k`` Source of the record
============== ============================================================================
1              stage 5 result register, through the 2:1 mux in the compute cycle
2 to 5         the stage 5 register or history registers 1 to 3, taken in cycle ``c+4``
6 or more      the table
============== ============================================================================

Every result but the one being computed is already in a register in cycle ``c+4``, so the record is chosen there and registered, and the youngest matching result wins. At distance 5 the read meets the earlier write in the same cycle, so the engine never relies on the table's behaviour in a read and write collision. A host write takes no earlier record, since it replaces the whole record.

Order results
~~~~~~~~~~~~~

An order presented with ``order_valid[i]`` in cycle ``t`` gets ``result_valid[i]`` and ``result_accept[i]`` in cycle ``t + ORDER_LATENCY``, where ``ORDER_LATENCY`` is 16. The order is first taken into an input register, so the engine sees it in cycle ``t + 1``. It then waits at most 8 cycles for its slot (it issues in the same cycle when its slot is current), and its accept is ready at the end of cycle ``c + 5``, at the latest ``t + 14``. The result register is loaded at the end of ``t + 15``. The next order of the lane is seen in ``t + 10`` at the earliest and writes the accept register at the end of ``t + 15`` at the earliest, so the register serves one order at a time at exactly this latency. ``ORDER_LATENCY`` is a parameter so that you can pass the lane's own value, and elaboration fails for any value but 16.

A check (``check_valid[i]``) is an order that is never charged. It shares the lane's order port, slot and fixed latency, and its ``result_accept`` tells whether the order would have passed. The risk lane sends one for every order that it does not charge and whose account field is in range, except codes 12 and 13, because ``result_locked`` is the only source of code 1 for a locked account and the credit check outranks codes 14 and 15. A lane may present at most one order or check per 9 cycles. An order that arrives while the lane's previous order still waits for its slot breaks that bound and is refused: it is never charged, and its result at the fixed latency has ``result_accept`` low.

An undo request takes its lane's order slot only when the lane presents no order in it, and it never delays an order. It therefore waits while the lane fills consecutive order slots, and issues at the first slot the lane leaves free. The pipeline model shows that the traffic bound of one order per 9 cycles does not bound this wait (see below). What bounds it is framing. A segment holds at most 1,460 bytes, and a checked message is at least 13 bytes, so a lane presents at most 112 orders in a row. Between two segments the interframe gap, preamble, headers and FCS take at least 78 bytes, about 56 core cycles, which leaves several order slots free. An undo therefore waits at most about 113 wheel turns (1,017 cycles, 11.3 µs), and the lane's undo list holds what arrives meanwhile (specification, Outcome bus).

Error correction and lock
~~~~~~~~~~~~~~~~~~~~~~~~~

A request that uses the stored word, because no earlier result is in flight for its account, acts on what the decoder finds.

============================ ==================================================================
Decoder finds                Effect
============================ ==================================================================
no error                     none
single error                 corrected, written back by the same request, ``ecc_corrected_pulse``
                             and the corrected status bit of a host response
double error, or a syndrome  the record is used as read with its lock bit set and is written back
naming no position           with a fresh code, ``ecc_uncorrectable_pulse``, ``locked_account``
                             and the uncorrectable status bit
============================ ==================================================================

Orders on a locked account fail until you write the record or clear the lock. A request that takes a forwarded record ignores the stored word, reports nothing and overwrites the word with good data.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 8 56

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - in
     - ``core_clk`` and its synchronous reset
   * - ``order_valid[i]``
     - in
     - order of lane ``i``, one cycle
   * - ``check_valid[i]``
     - in
     - check of lane ``i``, one cycle, never with ``order_valid[i]``
   * - ``order_account[11i+10:11i]``
     - in
     - account
   * - ``order_notional[32i+31:32i]``
     - in
     - notional, saturated by the lane
   * - ``result_valid[i]``, ``result_accept[i]``
     - out
     - answer, ``ORDER_LATENCY`` cycles after the order or check
   * - ``result_locked[i]``
     - out
     - the account was locked, with ``result_valid[i]``
   * - ``release_valid[i]``, ``release_ready[i]``
     - in, out
     - release from the fill path, taken when both are high
   * - ``release_account``, ``release_open``, ``release_filled``
     - in
     - account, notional released from open and notional added to filled (11, 32 and 32 bits per lane)
   * - ``undo_valid[i]``, ``undo_ready[i]``
     - in, out
     - undo of an order of a stomped frame
   * - ``undo_account``, ``undo_notional``
     - in
     - account and notional (11 and 32 bits per lane)
   * - ``host_valid``, ``host_ready``
     - in, out
     - host request
   * - ``host_op[1:0]``
     - in
     - 0 read, 1 write, 2 add to limit, 3 clear lock
   * - ``host_account[10:0]``
     - in
     - account
   * - ``host_data[95:0]``
     - in
     - write: limit in 31:0, open in 63:32, filled in 95:64; add: signed change in 31:0
   * - ``host_rsp_valid``
     - out
     - one cycle, 7 cycles after the host slot
   * - ``host_rsp_data[127:0]``
     - out
     - record after the request, bits 127:0 of the layout
   * - ``host_rsp_status[2:0]``
     - out
     - 0 lock, 1 corrected, 2 uncorrectable
   * - ``ecc_corrected_pulse``
     - out
     - a single error was corrected
   * - ``ecc_uncorrectable_pulse``
     - out
     - an account was locked
   * - ``locked_account[10:0]``
     - out
     - account of the last uncorrectable error

Ready is low while ``rst`` is high and while the holding register is full, and never depends on valid. A host request is answered within 16 cycles of being taken.

Reset
~~~~~

``rst`` empties the holding registers, the pipeline and the result delay lines and puts the wheel at slot 0. The table keeps its contents. A request taken before the reset and not yet written is lost, and an order presented before or during the reset gets no result. Every port takes requests in the first cycle after ``rst`` falls.

Size and timing
~~~~~~~~~~~~~~~

Synthesized and placed alone on three seeds (``runs/ooc-units/run.sh credit``), the engine of 55af931, with its input register and the 16-cycle latency, reaches 133.3 to 145.0 MHz against the 120 MHz target, and with the uncharged check and the lock result 130.2 to 136.3 MHz. It takes 16 DP16KD in 2K x 9 mode and about 2,700 LUT4 and 2,800 flip-flops. The slowest path is the single-error correction and the record write data, not the loop. The two Murphi models do not yet hold the uncharged check request or the rule that an account with limit 0 refuses every order.

Unit tests
~~~~~~~~~~

``tests/unit/credit/run.sh`` lints the engine and runs ``credit_engine_tb.v`` in Icarus. The testbench mirrors the wheel and the holding registers, applies every request to its own sequential reference in slot order, and checks every table write (account, record and check bits), every order result at its fixed latency, every host response, the error alarms and the ready outputs. At the end it compares the whole stored table with the reference.

============ ==========================================================================================
Test         Traffic
============ ==========================================================================================
``random``   all nine requesters on a few accounts with some spread, random amounts including 0 and
             0xFFFFFFFF, single and double errors in quiet words (two seeds, 30,000 cycles each)
``collide``  every requester on one account in consecutive slots, orders presented at every phase
``ecc``      single and double errors read by a host read, an order, two releases in consecutive
             slots and a clear lock
``refuse``   orders closer than 9 cycles on one lane
``saturate`` fields driven past both ends of their ranges
``reset``    reset in mid-traffic, then requests on every port in the first cycle after it
scenarios    the pipeline model's counterexamples from ``tests/cases``
============ ==========================================================================================

The script also builds the engine with ``CREDIT_ENGINE_DROP_FORWARD``, which removes the forwarding path of distance 3, and ``random``, ``collide`` and the ``model_forward_3`` scenario must each fail on it.

Message model
-------------

``model/credit_messages.m`` holds the credit record of each account and the open-order entries of each lane, keyed by session and token. Two lanes with one session each send orders with two tokens against one account. Decided frames wait on the wire to the venue, where the head frame can be stomped. The venue answers every frame in the order it arrived, rejects every zero-quantity order, and for a live order either rejects it or acknowledges it and later fills it in part or in full, at or below the order price, or cancels it. The host changes the limit, and an uncorrectable error can lock the account until the host clears it. A message that meets a state it does not expect is an error.

The rules below are the ones the model checks. They match the specification's open-order table.

============================ ============================================================================
Event                        Rule
============================ ============================================================================
order passes                 account not locked, notional <= headroom and no live entry for the token;
                             charged and entered with acknowledged 0 and count 0
order fails, new token       neutered and entered as neutered-only with zero notional
order fails, token in use    neutered, and the live entry of either kind counts one more duplicate
reject                       count > 0: count - 1, nothing released; otherwise, if not acknowledged,
                             open released and entry freed; otherwise unexpected
fill                         open -= released, filled += filled notional, entry closed at zero open
cancel                       remaining open released, entry closed
entry closed                 count 0: freed; count > 0: kept as neutered-only with zero open,
                             acknowledged 0 and the count reduced by one
stomp of a charged frame     notional released, entry closed as above
stomp of a neutered frame    counts as the reject that the venue will now never send
host limit change            limit and headroom change by the same amount
count at its maximum         a further duplicate makes the entry sticky; rejects no longer touch it
sticky entry closed          freed, also by the stomp of its own neutered frame; the rejects and stomps
                             still due to its duplicates meet no entry
============================ ============================================================================

The model checks these properties in every reachable state.

============================================ =====================================================
Property                                     Meaning
============================================ =====================================================
headroom is limit less open less filled      per account
open is the sum of live entries              per account
no release without a charge                  open and every entry's notional never negative
one live order per token                     per session, on the wire and in the venue's book
a live order owns a charged entry            the entry holds exactly what the venue can still
                                             release for that token
an entry has an outstanding order            no entry outlives its orders, except a sticky one
every message can be consumed                from every state, all wires and books can empty
(liveness)
passing order leaves headroom non-negative   checked in the order rule
============================================ =====================================================

Decisions
~~~~~~~~~

Rejects carry only the token, so they are counted, not matched to orders. When the venue rejects the live order itself while duplicates are outstanding, the reject takes one count and the live order's notional stays charged until the last outstanding reject arrives. This errs towards holding credit, and the model confirms that the credit is released in the end.

An order that ends while duplicates are outstanding hands its entry to one of them, as the specification states. The model shows that the duplicates' rejects then still find the entry and that nothing is released twice.

A sticky entry no longer knows how many duplicates are outstanding, so the end of its order frees it. The model keeps the number of rejects and stomps still due to the duplicates as a ghost count, lets them meet no entry, and lets no client reuse the token while the count is above zero. Without that restriction a stray stomp meets the entry of the reused token, which the model finds in six steps.

The stomp of a neutered frame must act as that frame's reject. The model found this. Without it, a stomped duplicate that was the last outstanding message left the entry of a rejected live order charged, or freed an entry without releasing its notional.

A late decision leaves a charged order on the wire with quantity zero. The venue then rejects an unacknowledged live order, which the model already covers.

Pipeline model
--------------

``model/credit_pipeline.m`` follows the engine edge by edge: the wheel, the holding registers, stage registers 0 to 5, the history of the last four results, the table with its read one cycle after issue and its write in the cycle after compute, the forwarding choice one stage ahead, and the per-lane accept register with the fixed result time. At each write the model applies the same request to the stored record, as a sequential machine in slot order would, and compares. Because the table always equals that reference in a correct run, this costs no states. The model picks the record in the compute cycle with a select registered a cycle ahead, while the engine takes the same values a cycle earlier from the registers that hold them then.

The model runs in two configurations. Each keeps three wheel slots busy on two accounts, which together reach all five forwarding distances.

============= ========================================================================================
Configuration Requesters and checks
============= ========================================================================================
1             order paths in slots 0 and 2, lane 0's undo requests, a fill path in slot 5, all
              presented at any time; forwarding distances 2 to 5, undo progress
2             the order path in slot 0 presented at its traffic bound, the host in slot 8 with read,
              write and clear lock, single and double errors in stored words; forwarding distance 1,
              fixed latency and order of results
============= ========================================================================================

The checks are these.

============================================== ==============================================================
Check                                          Meaning
============================================== ==============================================================
table after a write equals the reference       data and no lost update
order result equals the reference              the accept of every order
order result at its fixed latency              ready one cycle before it is due, from the right order
undo waits at most ``RUN_MAX`` order slots     no starvation while orders leave a slot free (``RUN_MAX`` 2)
an order waits at most one turn of the wheel   holding registers never overflow
covers                                         every forwarding source, accept and refuse, corrected and
                                               locking errors, an undo that waited, a result while the next
                                               order waits and an order that waited 8 cycles are reached
============================================== ==============================================================

The model found that the bound of one order per 9 cycles alone lets an undo wait forever: a lane that presents an order every 9 cycles takes every one of its order slots. The engine keeps the stated slot use, so undo progress rests on the framing argument given under Order results.

Results
-------

Run ``make model`` (or ``make -C model``), which takes about five minutes on two threads. It fails when rumur is missing, when a model reports an error, or when the run does not print its result within five minutes. ``make -C model bugs`` runs the faulty variants, each of which must fail with its own message, and ``make -C model cases`` writes their counterexamples to ``tests/cases``. ``make -C model BUG=name`` runs a faulty variant in place of the correct model.

.. list-table::
   :header-rows: 1
   :widths: 22 48 12 9 9

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``credit_messages_1``
     - 2 lanes, 1 account, 2 tokens, limit and notional up to 2, 2 frames on each wire, 2 replies in flight, count up to 1
     - 1,063,944
     - 182 s
     - pass
   * - ``credit_messages_2``
     - 1 lane, 3 frames and 3 replies in flight, count up to 1 and then sticky
     - 241,014
     - 10 s
     - pass
   * - ``credit_pipeline_1``
     - configuration 1
     - 2,771,406
     - 18 s
     - pass
   * - ``credit_pipeline_2``
     - configuration 2
     - 7,729,512
     - 67 s
     - pass


.. list-table::
   :header-rows: 1
   :widths: 20 30 28 22

   * - Variant (``BUG=``)
     - Fault
     - Fails with
     - Scenario
   * - ``plain_reject``
     - neutered orders make no entry
     - a live order owns a charged entry
     - ``model_plain_reject.txt``
   * - ``undo_without_reject``
     - the undo of a neutered frame frees its entry without releasing
     - open is the sum of live entries
     - ``model_undo_duplicate.txt``
   * - ``drop_forward_1``, ``drop_forward_2``
     - distance 1 or 2 not forwarded
     - order result differs from the sequential reference
     - ``model_forward_1.txt``, ``model_forward_2.txt``
   * - ``drop_forward_3`` to ``drop_forward_5``
     - distance 3, 4 or 5 not forwarded
     - table after a write differs from the sequential reference
     - ``model_forward_3.txt`` to ``model_forward_5.txt``
   * - ``stated_bound``
     - lane 0 may present an order every 9 cycles
     - undo waits longer than the traffic bound allows
     - ``model_undo_starved.txt``

The ``plain_reject`` counterexample is the failing case of DR-03. With the limit at 2, lane 1 charges 1, lane 0's order T0 for 2 is neutered, and lane 0 reuses T0 for 1, which passes. The venue's reject of the neutered T0 then releases the live order's notional while it is still on the wire.

Counterexample scenarios
~~~~~~~~~~~~~~~~~~~~~~~~

``model/trace_case.py`` writes each counterexample as one event per line. The message scenarios (``lane0 order session=0 token=T0 account=0 notional=1 result=pass``, ``lane0 sent``, ``lane0 stomp``, ``lane0 venue reject``, ``host account=0 limit=1``) are meant for a testbench with the open-order table. The pipeline scenarios carry the cycle of each request, counted from a cycle in which slot 0 is current, and ``tests/unit/credit/run.sh`` replays them against the engine. A model cycle ``k`` is scenario cycle ``k + 9``. A request that a holding register takes is presented one cycle before it is held, and an order and an error in a stored word in the cycle itself.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has one session per lane and one account, at most two frames per wire and two replies in flight, limits and notionals up to 2, and a duplicate count of 1 in place of 15. A stomp undoes one order, not a segment of several. No client reuses a token while rejects or stomps of a freed sticky entry's duplicates are due. Replaces, retransmitted orders, orders cut inside their quantity, hashing and refusal for space in the open-order table, the notional arithmetic and the pipeline's timing are outside it.

The pipeline model reduces the record to headroom modulo 4 and the lock bit, because limit, open and filled pass the same mux and result register. Orders have notional 1, releases add 1, and a host write sets headroom 1. Host add is not in configuration 2, because it takes the same path as a release in configuration 1. Errors are injected only into words that no request in flight uses, and SECDED is a delay stage that passes a flag. Saturation, reset, refused orders and the ready and valid handshake are left to the unit testbench.
