Herringbone gateway specification
=================================

The gateway sits between up to four client trading servers and the venue handoff. Each lane pairs a client-facing and a venue-facing gigabit RGMII port. Order frames from the client leave the venue port a fixed time after they arrived, byte for byte, except that the quantity of every failing order is set to zero and the FCS is regenerated. Venue frames return to the client unchanged, while an execution parser moves notional from open to filled. A ninth port receives the top-of-book feed. You reach the registers over the 32-bit USB FIFO bridge described in the interface document.

The device is the LFE5U-85F, speed grade 8, in the CABGA756 package.

Order path
----------

Fixed latency
~~~~~~~~~~~~~

Latency is measured pin to pin, from the rising edge of the client port's RX_CTL to the rising edge of the venue port's TX_CTL. It is fixed at

.. math:: L = 584\ \mathrm{ns} = 73\ t_{tx}

where :math:`t_{tx}` is the 8 ns period of ``tx_clk``. The receive MAC toggles a start-of-frame bit in its own receive domain when it samples RX_CTL high after idle, and numbers the frame. The toggle crosses into ``tx_clk`` through a two-flop synchronizer, and the playout unit launches the first preamble byte of that frame a fixed count ``L_TX`` of ``tx_clk`` cycles after the synchronized edge. ``L_TX`` is chosen so that the nominal pin-to-pin figure is :math:`L`. Every other crossing on the path (receive FIFO, core pipeline, transmit FIFO) is hidden inside this constant.

The transmitter always sends seven 0x55 bytes and an SFD, then the received frame from its first destination address byte. A client preamble of one to seven bytes is accepted. The bytes after the SFD are launched at a fixed offset from TX_CTL rise, so a frame whose bytes are not yet in the transmit FIFO when they are due underruns and is stomped.

Venue frames return to the client through a playout of the same kind with ``L_TX`` of 66, so the return path has its own fixed latency of 568 ns (71 :math:`t_{tx}`). The short top-level set (``make -C tests/top tb`` at d7927f8) gives 561.3 to 570.7 ns pin to pin on the four lanes, from the venue port's RX_CTL rise to the client port's TX_CTL rise, and at most 8.0 ns on one lane.

Frame spacing
~~~~~~~~~~~~~

Each frame leaves ``L`` after its own RX_CTL rise with a preamble of seven bytes, so the gap that follows it on the venue port is its client preamble plus the gap after it on the client port, less 7 bytes. The start-of-frame synchronizer can round the next frame's anchor one ``tx_clk`` cycle early, which takes one byte more off the gap. With both receive and transmit clocks within 100 ppm, a frame of up to 2,047 bytes moves the next anchor by less than half a byte time, so the rounding never costs more than that one byte.

The least input spacing that the gateway takes is 9 byte times of preamble and gap together, which is a one-byte preamble and the 8-byte gap that an Ethernet receiver must accept. The least gap on the venue port is then 1 byte time (8 ns), and a frame that follows such a spacing leaves whole at ``L``. The playout keeps at least one idle byte between frames, because TX_EN must fall between them and the FCS generator restarts in that byte.

A frame whose launch time falls before the frame ahead of it has ended and left its idle byte does not leave at all. After a legal spacing this happens only when an underrun has stretched the frame ahead. It is suppressed whole and reported stomped, so its orders are undone like those of any frame stomped at playout. It is counted in the lane's ``COUNT_SUPPRESSED``. The return path follows the same rules on the client port, and a suppressed venue frame is counted in the same register. Its execution effects still apply, because they are taken from the received frame.

Latency variation
~~~~~~~~~~~~~~~~~

The customer allows 16 ns of variation pin to pin. It is shared out as follows.

=========================================== ======== ==========
Contribution                                ns       Status
=========================================== ======== ==========
``tx_clk`` quantization of the SOF toggle   8.0      by design
Synchronizer aperture and routing skew      1.0      from the routed delays
FPGA total                                  9.0
Client PHY receive path                     3.0      assumed
Venue PHY transmit path (1000BASE-T master) 4.0      assumed
Total                                       16.0
=========================================== ======== ==========

The synchronizer row is restated from the routed design by ``flow/crossing_check.py``. The start-of-frame toggle of each port is launched from one register in its receive domain and captured by the first stage of ``sof_sync`` in ``tx_clk``, so a port's routed delay is a constant and only its spread over the ports and the aperture of the first stage move the anchor. The check prints both: the routed delays of all eight toggles, and the aperture as the setup plus hold time of the first stage from the Trellis timing database for speed grade 8 (0.232 ns). Their sum must stay within the 1.0 ns of the row. The receive-path development design (``tests/cases/flow/receive_paths``, seed 1) gave toggle delays of 1.051 to 1.277 ns, a spread of 0.226 ns, and 0.458 ns in all. The figure for the gateway comes from the routed run of the full design and is not yet available. nextpnr gives the global clock nets no delay, so the skew of ``tx_clk`` between the eight first stages is not in the figure.

The venue PHYs must run as 1000BASE-T master from the oscillator that feeds PLL A. A slave PHY retimes transmit data onto its recovered clock and can add one 8 ns symbol, which the budget cannot absorb. The PHY figures are assumed until a PHY is chosen.

Decision deadline
~~~~~~~~~~~~~~~~~

The decision for an order must reach the rewrite register before the first byte of its quantity leaves. With the checked fields ending ``G`` bytes after the quantity starts, the requirement is

.. math:: L \ge 8\,\mathrm{ns} \cdot G + T_{dec} + 50\ \mathrm{ns}

The deadline path runs from the quantity at the receive pins to the rewrite register. Every ``core_clk`` connection between units on it leaves a register in the sending unit and is taken into a register in the receiving unit before any logic. No lane has a transport stage, so the four lanes have the same count.

=============================================== ====== ====== ====== ====== ===
Stage                                           Lane 0 Lane 1 Lane 2 Lane 3 ns
=============================================== ====== ====== ====== ====== ===
RX pins to core word (rx + core cycles)         4 + 3  4 + 3  4 + 3  4 + 3  65
Quantity capture (core)                         2      2      2      2      22
Notional (core)                                 5      5      5      5      56
Credit (core)                                   17     17     17     17     189
Decision merge (core)                           2      2      2      2      22
Crossing to ``tx_clk`` (core + tx)              1 + 4  1 + 4  1 + 4  1 + 4  43
Rewrite register, ODDR and output buffer (tx)   2      2      2      2      20
:math:`T_{dec}`                                                             417
=============================================== ====== ====== ====== ====== ===

The boundary registers on the path are counted in these stages as follows.

====================================================== =============== ======
Boundary register                                      Stage           Cycles
====================================================== =============== ======
Check fields into the risk lane's operand registers    notional        0
Credit order valid register in the risk lane           notional        0
Order register at the credit engine's input            credit          1
Result register at the risk lane's input               credit          1
Decision register at the playout's input               decision merge  1
====================================================== =============== ======

The check fields go straight into the risk lane's operand registers and the multiplier's input registers, so they add no cycle. The credit order is decided a cycle before the notional is ready, so that its valid register and the notional register leave the risk lane together in the cycle the notional is ready (``ISSUE``, 5 cycles after the check request), and the decision leaves the risk lane 23 cycles after the check request. ``ORDER_LATENCY`` of 16 counts from the credit engine's port and includes its input register. The table is an estimate of 417 ns, the same as before the boundary registers, because the open-order lookup left the path.

The open-order lookup is off this path. It starts from the parser's token request, which leads its check request by at least 8 ``core_clk`` cycles. The request register in the risk lane, the 9 cycles of the open-order table and the answer register in the risk lane bring the answer into the lane's per-slot store 11 cycles after the token request, which is the cycle in which the credit order is decided. A duplicate or a full table is therefore known before any charge, and an answer that is not back by then counts as a full table (code 10). The instrument lookup also starts early, when the instrument field is complete, and its answer must be in the per-slot store 2 cycles after the check request, when the instrument checks read it. The loader therefore requires the instrument field to end at least 8 bytes, and the token at least 16 bytes, before the quantity starts.

The top-level testbench measures the margin of every decision at the rewrite register. An earlier build of the order parser, with ``L_TX`` of 59, gave a pin-to-pin latency of 505 to 515 ns and a worst margin of only 2 ``tx_clk`` cycles, so :math:`L` was set to 552 ns (``L_TX`` of 64). That build gave 15 to 17 ``tx_clk`` cycles of margin for uncut orders, but an order cut by a segment boundary is decided when its last checked byte passes or its segment ends, and left only 5 cycles (40 ns). :math:`L` was therefore raised to 568 ns (``L_TX`` of 66), which kept at least 7 cycles (56 ns) for every order. The order parser now holds a check until 8 cycles after its token request, and an order cut by a segment boundary can have its token completed late, so its check leaves later. With the long packed-segment run this left 5 cycles at :math:`L` of 568 ns. :math:`L` is therefore 584 ns (``L_TX`` of 68), which keeps at least 7 cycles for every order and leaves 16 ns of the 600 ns FPGA share. The full-length testbench (``make -C tests/top tb-long`` at f52662f) gives 577.3 to 586.8 ns pin to pin on the four lanes, a spread of at most 8.0 ns per lane, 10 to 12 cycles of margin at full rate, where every check waits for the 4 bytes behind its trailing word (see below), 7 to 8 cycles for orders cut by a segment boundary and 7 for a retransmitted order framed from a long log (``retransmission_long_log``). The testbench fails any decision with less than 7 cycles of margin. ``G`` may be at most 5 bytes, and the own order-entry layout, with the quantity as the last checked field, has ``G`` = 4. Every check also waits for the 4 bytes behind its fields, because only they show that the fields are not the FCS of a frame cut inside its datagram (see Malformed and lost framing). A check therefore waits for at most the byte 11 after its quantity start, which stands for ``G`` of 12 and needs 96 + 417 + 50 = 563 ns, and the own layout's check for the byte 9, behind its trailing word. The testbench's figures rest on its assumed IDDR, ODDR and pad delays.

A decision that has not arrived when the first quantity byte is due defaults to neuter, and the testbench reports the worst margin in cycles for every lane.

Own order-entry protocol
------------------------

The first release carries the repository's own binary order-entry protocol over TCP. Every message starts with a length and a type, both big-endian 16-bit fields. The length counts the whole message, header included. All multi-byte fields are big-endian and unsigned. A TCP segment may carry several messages, and a message may straddle two segments.

Client messages
~~~~~~~~~~~~~~~

===================== ====== ======= =====================================
Message               Type   Length  Class
===================== ====== ======= =====================================
Logon                 0x0001 24      pass
Heartbeat             0x0002 8       pass
New order             0x0010 54      new order
Replace               0x0011 54      replace
Cancel                0x0012 20      cancel
===================== ====== ======= =====================================

New order and replace share one layout. Replace carries the token of the order it replaces at offset 34.

====== ===== ===================== ==============================================
Offset Bytes Field                 Notes
====== ===== ===================== ==============================================
0      2     length                54
2      2     type                  0x0010 or 0x0011
4      8     token                 client order token, unique per session
12     4     account               0 to 2,047 are valid
16     4     instrument            0 to 8,191 are valid
20     1     side                  1 buy, 2 sell
21     1     time in force         not checked
22     4     price                 in price ticks
26     2     leading compensation  sent as zero
28     4     quantity              last checked field
32     2     trailing compensation sent as zero
34     8     original token        replace only, zero in a new order
42     12    reserved              sent as zero
====== ===== ===================== ==============================================

Logon carries the session identifier in bytes 4 to 23, heartbeat a 32-bit time stamp in bytes 4 to 7, and cancel the token in bytes 4 to 11, the account in bytes 12 to 15 and a 32-bit reason in bytes 16 to 19.

A frame with one new order is 112 bytes with the FCS: 14 bytes of Ethernet header, 20 of IPv4, 20 of TCP, 54 of payload and 4 of FCS. With preamble and the inter-frame gap it occupies 132 byte times, so a lane carries 1,000,000,000 / (132 x 8) = 946,970 such orders a second in each direction.

Venue messages
~~~~~~~~~~~~~~

===================== ====== ======= ===========
Message               Type   Length  Class
===================== ====== ======= ===========
Logon accepted        0x0081 24      pass
Heartbeat             0x0082 8       pass
Accepted              0x0090 24      acknowledge
Executed              0x0091 32      fill
Cancelled             0x0092 20      cancelled
Rejected              0x0093 20      rejected
===================== ====== ======= ===========

====== ===== =================== =============== =============== ========
Offset Bytes Accepted            Executed        Cancelled       Rejected
====== ===== =================== =============== =============== ========
4      8     token               token           token           token
12     4     venue id, high half fill quantity   cancel quantity reason
16     4     venue id, low half  fill price      reason          reserved
20     4     time stamp          leaves quantity
24     8                         execution id
====== ===== =================== =============== =============== ========

The token is echoed from the order. The venue rejects every order with a zero quantity, echoing its token. A replaced order is reported as Cancelled on its original token with reason 1. Cancel quantity is the quantity that was still open.

Top-of-book feed
~~~~~~~~~~~~~~~~

The feed arrives as UDP datagrams in IPv4 on the ninth port, to a destination port you set. The payload is a 32-bit sequence number, a 16-bit entry count, two reserved bytes, and the entries. Each entry is 12 bytes: instrument, best bid and best ask, each 32 bits. A price of zero means that side has no quote. The sequence number increments by one per datagram. A datagram is dropped when its FCS is bad, its IPv4 header checksum fails, its UDP checksum is not zero and fails, or its entry count needs more bytes than its UDP length holds. Every IPv4 fragment that carries UDP is dropped as well, whatever its port, because a later fragment carries no port. A dropped datagram changes no instrument entry, is counted in ``FEED_DROPPED`` and counts as a gap. A datagram after a gap is applied, and the table goes stale. The entry count must not need more bytes than the UDP length holds, and bytes after the last entry are allowed. An entry for an instrument of 8,192 or more is ignored. Entries are applied in order, so a later entry for the same instrument stands. The feed takes at most one 802.1Q tag and any IHL, like the order parser.

Parser and layouts
------------------

Framing
~~~~~~~

The order parser reads Ethernet II with at most one 802.1Q tag, IPv4 with any IHL, and TCP with any data offset. It counts frame bytes in 11 bits, so it frames an IPv4 datagram only when the datagram ends within the first 2,047 bytes of the frame. Messages in the TCP payload are framed by a length field and a type field, whose positions are set per lane:

====================== ======================================================
Setting                Range
====================== ======================================================
length field offset    0 to 7 bytes from the message start
length field width     1 or 2 bytes, either byte order
length adjustment      signed, added to the field to give the message length
type field offset      0 to 7
type field width       1 or 2 bytes, either byte order
====================== ======================================================

Layout table
~~~~~~~~~~~~

Each lane has a layout table of 16 entries, matched on the type value. An entry gives the class, the message length and the position of each field. Offsets count from the message start, widths are in bytes, and each field has its own byte order.

=================== ================================================================
Field               Description
=================== ================================================================
type                16-bit value matched against the type field
class               pass, new order, replace, cancel, forbidden, acknowledge, fill, cancelled, rejected
length              message length in bytes, 4 to 255
account             offset, width 1 to 4
instrument          offset, width 1 to 4
side                offset, buy value, sell value (1 byte)
price               offset, width 1 to 4
quantity            offset, width 1 to 4
token               offset, width 1 to 8
leading comp        offset of a 2-byte word before the quantity, or none
trailing comp       offset of a 2-byte word after the quantity, at most 6 bytes after its start, or none
=================== ================================================================

The loader rejects an entry, leaves it invalid and sets a reason in the layout status register when any of these holds:

- a field or compensation word of its class extends past the message length;
- a checked class (new order, replace) is shorter than 13 bytes, because a lane issues at most one checked message every 9 ``core_clk`` cycles;
- a checked class has no trailing compensation word;
- the last checked byte lies more than 4 bytes after the quantity starts (``G`` greater than 5);
- the instrument field ends less than 8 bytes before the quantity starts;
- the token ends less than 16 bytes before the quantity starts, because the open-order lookup starts when the token is complete and its answer must be back before the decision;
- a compensation word overlaps a checked field, or the length or type field that ``FRAMING`` sets;
- the leading word does not end exactly at the quantity start, or the trailing word starts before the quantity end or more than 6 bytes after the quantity start, because a check held for the FCS must learn in time whether its trailing word is message data (see Malformed and lost framing);
- another valid entry has the same type value;
- the message is shorter than the framer takes back to back at line rate (see Lead of the output stage), which also refuses a checked class with a field at byte 0 while a valid entry is shorter than 9 bytes.

New order and replace use every checked field and both compensation words. A client cancel passes unchanged and changes no table. Cancel uses the token and the account, fill uses the token and its 4-byte fill quantity and fill price, and the other execution classes use the token. A compensation word over the length or type field would change the framing that the venue reads, so the loader checks the words against ``FRAMING`` as it stands at the commit. You write ``FRAMING`` before the layouts of the lane.

Sessions
~~~~~~~~

Each lane matches up to 16 TCP sessions on the 4-tuple that you load. The parser compares the tuple of every frame with all 16 sessions at once, one byte a ``core_clk`` cycle as the address and port words arrive, so the match is exact and takes the same time however alike the loaded tuples are. It is complete 5 cycles after the word with the venue port enters the parser. When two valid sessions hold the same tuple, the lower-numbered one is used. The parser starts to read the stored state of the lowest session whose addresses and client port match 2 cycles before the match is complete. When the complete match picks another session or none, these reads are dropped before any of their data is used, and the state of the matched session is read as it would be without the early reads. For each session and each direction the parser keeps the next expected sequence number, the state of a message that straddles the segment boundary (bytes already seen and the fields captured so far), and a log of message starts. The next sequence number is taken from a SYN (sequence plus one), or from the value you load.

Segments are classified by their first payload byte against the next sequence number:

=========================== ===================================================
Segment                     Action
=========================== ===================================================
no payload                  passes, sequence state unchanged except on SYN
starts at next sequence     framed and checked, message by message
starts before it            retransmission, framed from the message log, every
                            order neutered without a credit charge, new bytes
                            beyond the old next sequence checked as usual
starts beyond it            stomped from the word that holds the first payload
                            byte or an earlier one, so the sender repeats it
                            in order
=========================== ===================================================

The next sequence number advances at the end of a frame whose received FCS is good and which the parser did not stomp. A segment that the parser stomps leaves it where it was, like one beyond it. A frame that is stomped later at playout (underrun, lane fault, decision mismatch) is undone, and its retransmission is then neutered as a retransmission. This errs towards neutering.

The message log keeps, per session, the sequence number and class of the last 32 message starts. A retransmitted segment is framed from the newest log entry at or below its first byte. A retransmission that the log does not cover is stomped from the word that holds the first payload byte or an earlier one. The search starts as soon as the session and the sequence number of a segment are known, for every segment, because a retransmission shows only later. It reads the oldest entry as it starts and then halves the entries in at most five steps of 3 cycles, so its answer is back 16 cycles after it starts.

Straddling messages
~~~~~~~~~~~~~~~~~~~

A message that straddles two segments is framed from the straddle state in the next segment. Its checked fields may then be split over two frames. The rules are:

- An order is neutered whenever any quantity byte leaves before all its checked fields are complete.
- An order is also neutered when its quantity leaves in one segment and its trailing compensation word lies in the next. The IPv4 total length tells the parser where the segment ends before the leading word leaves, so this neuter is known in time.
- Every frame keeps a valid TCP checksum on its own. The bytes zeroed in one segment are compensated by a compensation word in the same segment. A checked decision uses the trailing word. A neuter forced by the cut (code 13) or by a retransmission (code 12) uses the leading word when the trailing word is not in the segment.
- An order whose zeroed bytes have no compensation word in the same segment is stomped instead, from the word that holds the first payload byte or an earlier one. With the own layout this happens only when a segment of a few bytes holds quantity bytes and neither whole compensation word. A compensation word in the FCS of a frame cut inside its datagram is the exception set out in Malformed and lost framing.

Token requests
~~~~~~~~~~~~~~

The parser asks for the open-order lookup of an order with a token request as soon as the order's token is complete, unless the token ends in the FCS of a frame cut inside its datagram (see Malformed and lost framing). For an order resumed from the straddle state whose token came in the earlier segment, it asks before the segment is framed, from the session state. Every token request is followed by exactly one check request with the same slot, session and token, in order and at least 8 cycles later.

When the order's own check cannot follow, the parser still issues one, forced with code 12. This happens when the frame ends or is stomped after the token request and before the last checked byte, and when the resumed segment that the session state announced does not come. The session state announces it for a cut order whose token is complete and whose quantity has not all left. A SYN, or a segment with payload that starts before or beyond the next sequence number, then takes its place, and the parser asks for the token and issues the forced check before anything else of that segment. An empty segment other than a SYN does not take its place. A retransmission therefore gives the cut order's forced check as well as the checks of its own orders, and the cut order is checked again when its resume comes. Code 12 changes no open-order entry. That is what such an order needs, because it either leaves in a stomped frame or is checked again when its bytes are sent again. The journal record of such a check carries instrument and notional 0 like every forced neuter, and its account as set out in Journal. No other message of the lane starts until this check has been issued.

Outcomes
~~~~~~~~

=========== ================================ =========================================================
Outcome     Applied to                       Action
=========== ================================ =========================================================
pass        accepted orders, other messages  bytes unchanged, FCS regenerated
neuter      failing orders                   quantity set to zero, compensation word adjusted, FCS regenerated
scrub       bytes the parser cannot account  zero fill from the first unaccounted byte to the end of the TCP payload, the last two payload bytes compensate
stomp       bad received FCS, underrun,      TX_ER asserted for the rest of the frame and the FCS inverted
            lane fault, watchdog, mismatch
=========== ================================ =========================================================

Anything the parser cannot account for is scrubbed: unknown session, unknown or forbidden type, a length that disagrees with the layout, a short or malformed header, IP fragments and TCP options it cannot skip. Frames that are not IPv4/TCP pass.

Checksum compensation
~~~~~~~~~~~~~~~~~~~~~

The TCP checksum is the ones' complement of the ones' complement sum of 16-bit words aligned to the start of the TCP header. The Ethernet header is 14 or 18 bytes and the IPv4 header a multiple of 4, so a byte at an even offset from the destination address is the high byte of a checksum word.

Let :math:`Q` be the ones' complement sum of the zeroed bytes, each placed at its own parity. Zeroing removes :math:`Q` from the sum. Adding :math:`Q` to a compensation word at an even offset, or :math:`\mathrm{swap}(Q)` to one at an odd offset, restores it:

.. math:: C' = C \oplus_1 \begin{cases} Q & \text{even offset} \\ \mathrm{swap}(Q) & \text{odd offset} \end{cases}

where :math:`\oplus_1` is the ones' complement sum. For a scrub, the last two payload bytes are zeroed with the rest and then replaced by the ones' complement sum of every original byte from the first scrubbed byte on, placed the same way. A scrub of a single byte has no room for compensation and is a stomp. A SYN whose payload is that one byte still restarts its direction and marks it lost.

Malformed and lost framing
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================== ==========================================================
Case                                            Action
=============================================== ==========================================================
IPv4 header unusable (version, IHL under 5,     stomp from the IPv4 header, because no payload boundary
total length under the header length)           is known for a scrub
IPv4 datagram ending past byte 2,047            stomp from the IPv4 header, because the parser cannot
                                                count that far
frame ending inside its IPv4 header or          framed up to the frame end as if the datagram ended
datagram                                        there, then handled as a bad FCS
other frame over 2,047 bytes, FCS included      handled as a bad FCS
stacked tags (0x88A8 or 0x9100 as the first     stomp from the tag that cannot be read, because an order
tag, any tag after 0x8100)                      may sit underneath
IP fragment or short TCP header                 scrub from the IPv4 payload start
payload before the next sequence is known       scrub, without marking the direction lost
SYN with payload                                scrub the payload and mark the direction lost
any scrub of a message                          mark the direction lost
=============================================== ==========================================================

A short TCP header is one that does not fit the IPv4 payload (fewer than 20 bytes, or a data offset past the IPv4 total length) or has a data offset under 5. Only the frame end shows that a frame ends inside its IPv4 header or datagram, or that a frame with a shorter datagram is longer than 2,047 bytes. Such a frame is therefore handled as one with a bad FCS, which means that it is stomped from its first FCS byte, its decisions are undone and the next sequence number stays where it was. Its last 4 bytes are the FCS and not message data, so an order whose last checked byte or trailing word lies in them is neutered with code 13 on its leading word, or with code 12 and nothing changed when none of its quantity bytes is message data, and an account that lies in them is journaled as 0. The parser learns that 4 bytes are the FCS only at the frame end, so it holds every check until 4 more bytes have arrived behind its last checked byte, its account and its trailing word, or the frame has ended. The loader keeps the trailing word within 6 bytes of the quantity start (reason 10), so no check waits for a byte more than 11 bytes after its quantity start. Because such a frame is stomped and its decisions undone, four cases are left as the parser finds them. An order whose checked fields or trailing word reach past its IPv4 end, and whose quantity bytes before that end all lie in the FCS, gets code 13 on its leading word, and the stomp can start at that word. A resumed order with quantity bytes of message data before the FCS can get code 12, which enters nothing. A forced neuter whose only compensation word lies in the FCS zeroes its quantity without compensation. An order whose token ends in the FCS can get a token request and a code 12 record, or neither. A short TCP header in an IPv4 payload of fewer than two bytes is stomped. A frame that ends inside its TCP header is stomped from its first FCS byte and nothing is scrubbed. A frame with RX_ER before its SFD leaves stomped from its first byte, and nothing of it is decided or applied. It counts in ``COUNT_STOMPED`` and ``PORT_FCS_ERRORS``.

Once a direction is lost, the whole payload of every later segment is scrubbed until a SYN or a write of its next sequence number (session word 4). A retransmission of bytes before the loss point is still framed from the log. FIN and RST never advance the sequence number.

On the return path, execution effects are applied only for a frame with a good FCS and a known session, so a retransmission can never release twice. A return frame with a bad FCS or RX_ER leaves stomped like an order frame, with TX_ER from its first FCS byte and the regenerated FCS inverted. A segment beyond the next sequence number is stomped from its payload, so the venue repeats it in order. An unknown type, a length mismatch, an IP fragment or a message of a client class marks the return path unframed (session word 7 bit 2), and no effects are applied until a SYN or a write of session word 5. Fills missed there leave notional open. A segment with a TCP data offset under 5 applies nothing and changes no state. A SYN with payload applies nothing of the payload, takes the next sequence number after it and frames the path again.

Lead of the output stage
~~~~~~~~~~~~~~~~~~~~~~~~

The order parser holds every word for ``DELAY`` (24) ``core_clk`` cycles and classes its bytes 22 cycles after the word entered its input register, against the position that the framer had reached a cycle earlier. A payload byte that the framer has not yet passed, in a frame whose framing is not yet done, is stomped there. The framer therefore has a lead of 21 cycles (233 ns) on every payload word, counted from the cycle in which the word enters the parser. The lead cannot grow without moving the transmit side: in the top-level testbench a ``DELAY`` of 32 still passes ``order_line_rate``, ``packed_segments`` and ``drifting_clocks``, while 33 makes the order frames underrun at playout.

The session lookup, the log search and the message starts must all fit this lead. The first payload word of a segment with a 20-byte TCP header enters 9 words (13 cycles) after the word with the venue port, so its lead ends 34 cycles after that word. A message of :math:`n` bytes arrives in :math:`0.72\,n` cycles, because the receive side delivers a 16-bit word every 1.44 cycles at line rate.

The framer spends one cycle on each message start and then passes two bytes a cycle. A message that ends on the high byte of a word passes the low byte as well, as the first byte of the next message, so a message costs at most :math:`\lceil n/2 \rceil + 1` cycles. This first byte may not carry a field, so a checked layout with a field at byte 0 stops it, and a message then costs up to :math:`\lfloor n/2 \rfloor + 2` cycles. The lookahead fills the header of the next message from the decode of the one before it, in at most :math:`\lfloor h/2 \rfloor + 1` cycles for a header of :math:`h` bytes (up to the end of the later of the length and type fields), and matches and decodes it in two more. A start therefore comes at most every :math:`\lfloor h/2 \rfloor + 3` cycles, and never more often than every 4. The loader refuses a message shorter than the length at which both costs stay within :math:`0.72\,n` (reason 13):

================================= ============================
Header (bytes)                    Shortest message (bytes)
================================= ============================
1 to 3                            6
4 or 5                            7
6 or 7                            9
8 or 9                            10
================================= ============================

Once a checked layout with a field at byte 0 has been accepted, every message also needs 9 bytes until the next reset. The own layout has a 4-byte header and no field at byte 0, so its 8-byte heartbeat passes in any number. A checked message needs 13 bytes in any case (reason 2).

The margins below were measured in the parser's unit testbench (``tests/unit/parser``) as the cycles by which ``DELAY`` can be lowered before the case stomps a byte. Each case sends its frames at line rate.

================================== ============================================================= ======
Case                               Frames sent at line rate                                      Margin
================================== ============================================================= ======
``one_order_per_frame``            one order a frame                                             14
``shared_signature``               16 sessions whose addresses and ports differ by the same      14
                                   amount, each changed again just before its frame
``log_search_depth``               retransmissions from the newest to the oldest start of a full 4
                                   log of 32
``heartbeats_at_line_rate``        240 heartbeats in one segment, then 236 at odd starts         13
``shortest_length_at_line_rate``   280 messages of 7 bytes in one segment                        13
``cuts_at_every_byte``             an order cut at every byte, then resumed                      9
================================== ============================================================= ======

Layout loader reasons
~~~~~~~~~~~~~~~~~~~~~

====== ====================================================================
Reason Rule broken
====== ====================================================================
0      accepted
1      a field or word extends past the message length
2      a checked class is shorter than 13 bytes
3      a checked class has no trailing compensation word
4      ``G`` is more than 5
5      the instrument field ends less than 8 bytes before the quantity
6      a compensation word overlaps a checked field, or the length or type field
7      another valid entry has the same type value
8      message length under 4
9      class above 8
10     the leading word does not end exactly at the quantity start, or the trailing word starts before the quantity end or more than 6 bytes after the quantity start
11     a field width over 4 bytes (8 for the token)
12     the token ends less than 16 bytes before the quantity
13     the message is shorter than the framer takes at line rate, or a checked field at byte 0 meets a valid entry shorter than 9 bytes
====== ====================================================================

When several rules fail, reasons 9, 8 and 11 come first, then the others in numerical order. The value 0xFF means no compensation word.

Risk checks
-----------

A checked message (new order or replace) passes only if every check below passes. The checks follow the Inline FPGA Pre-Trade Risk Gateways & FCS Stomping Guide (sections "Parallel RTL Clock-Cycle Pipeline: Checking 14 Rules in 48 Clock Ticks" and "The TCP Sequence Gap Problem After an FCS Stomp"), which describes restricted and clip lookups, collars around the best bid and ask, notional against credit, and the 100 ms and 1 s message-rate throttles, and prefers payload neutering that keeps the TCP stream intact.

============ ==== ======================================================================
Check        Code Fails when
============ ==== ======================================================================
account      1    the account field is 2,048 or more, or the account is locked
instrument   2    the instrument field is 8,192 or more
restricted   3    the instrument's restricted flag is set
clip         4    the quantity exceeds the instrument's clip limit
collar       5    a buy is priced above ask plus collar, a sell below bid less collar, the needed side has no quote, or the table or the instrument is stale
side         6    the side byte matches neither the buy nor the sell value
rate 100 ms  7    the session's 100 ms count would exceed its limit
rate 1 s     8    the session's 1 s count would exceed its limit
duplicate    9    the token matches a live open-order entry of the session
table full   10   all eight candidate open-order ways are live
credit       11   notional exceeds the account's headroom
retransmit   12   the order lies in retransmitted bytes
straddle     13   a quantity byte leaves before the checked fields are complete, or the trailing compensation word lies in the next segment
lane fault   14   the lane is in fault or the watchdog has lapsed
journal      15   no journal reservation could be made
late         16   the decision was not at the rewrite unit in time (set at playout)
crowded      17   the check request came less than 9 cycles after the one before (a parser fault)
============ ==== ======================================================================

When several checks fail, the journal records the lowest code. A side byte that matches neither value fails with code 6 only, and the collar then fails only for a stale table or instrument. The rule also holds where the hardware learns a failure late. A locked account fails with code 1, although its lock is read with the credit record. An order refused a journal reservation still has its credit checked, without a charge, and is recorded with code 11 when that check fails, so code 15 means that every other check passed. An account whose limit is 0 fails the credit check for every order, a zero notional included. Codes 12 and 13 are recorded without running the other checks and are not counted in the rate slices. A late decision (code 16) keeps its charge and entry, because the venue rejects the zero-quantity order and the reject releases it. The credit engine charges an order only when every other check has passed, so a neutered order never holds credit.

Notional is price times quantity times the instrument's contract multiplier, computed exactly and saturated to :math:`2^{32}-1` credit units. A saturated notional fails the credit check for every account.

Rate limits
~~~~~~~~~~~

Each session has a 100 ms and a 1 s limit on checked messages. Each window is divided into 8 slices. A counter per slice counts the checked messages of the session that the window let through, whether or not another check neutered them. A message in slice :math:`k` is neutered if the counts of slices :math:`k-8` to :math:`k`, plus one, exceed the limit, and it is then not counted. A message that a window refused never keeps that window closed, so a client sending steadily at the limit has about one message in nine neutered and is never locked out. The oldest slice is only partly inside the window but is counted in full, so no interval of one window ever holds more than the limit of passed messages. Fixed windows are not used, because they pass twice the limit across a window edge, and neither is a plain GCRA bucket, which passes the limit in a burst and then one message per interval, nearly twice the limit in one window. A limit of zero disables the bucket, and a window whose limit is 0 still counts the messages it lets through. The slice length is a register in ``core_clk`` cycles (1,125,000 for 100 ms and 11,250,000 for 1 s at 90 MHz). ``SLICE_100MS`` and ``SLICE_1S`` must be at least 64 cycles.

Shared tables
-------------

Instrument table
~~~~~~~~~~~~~~~~

The instrument table holds 8,192 entries of 128 bits in 64 EBRs configured 8K x 2. Each column of EBRs has one writer, so no writer needs a read-modify-write.

======== ====== ============= ========================================
Bits     Width  Writer        Field
======== ====== ============= ========================================
127:96   32     feed          best bid, zero for no quote
95:64    32     feed          best ask, zero for no quote
63       1      host          restricted
62       1      host          instrument stale
61:56    6      host          reserved, zero
55:32    24     host          clip limit (quantity)
31:16    16     host          collar width (price ticks)
15:0     16     host          contract multiplier
======== ====== ============= ========================================

Port A serves the four lanes on a 4-slot wheel with a fixed latency. Port B takes feed writes first, then host writes and reads. A lane read sees every write that reached port B in the same or an earlier cycle, because a read that meets a write to the same entry in the same cycle takes the write data from a bypass.

The table-wide stale flag is set by a lost feed link, a sequence gap, or a silence longer than the silence time you set. While it is set every collar check fails. Only you can clear it.

Credit engine
~~~~~~~~~~~~~

The credit table holds 2,048 accounts in 16 EBRs configured 2K x 9, 144 bits each. Limit, open, filled and headroom are 32-bit credit units, headroom signed. SECDED check bits cover the 128 data bits and the lock bit. The rest of this section, the fixed latency and the order of requests that meet on one account are set out with the credit pipeline model in ``doc/models.rst``.

Open-order table
~~~~~~~~~~~~~~~~

Each lane has 2,048 open-order entries in 512 sets of 4 ways, read in one access. The set and the tag come from a keyed hash of the session number and the order token, with two keys ``K0`` and ``K1`` per lane that you set:

.. code-block:: text

   v0 = token[63:32] ^ K0 ^ session      (token zero-extended to 64 bits)
   v1 = token[31:0]  ^ K1
   twice:
     v0 = v0 + v1;  v1 = rotl(v1, 5) ^ v0;  v0 = rotl(v0, 16)
     v0 = v0 + v1;  v1 = rotl(v1, 8) ^ v0
   set_a     = v0[8:0]
   set_b     = set_a ^ {v0[17:10], 1}
   signature = v1

Additions are modulo :math:`2^{32}`. Because ``set_b`` differs from ``set_a`` in its low bit, the two candidate sets are always distinct. A new entry goes into the set with fewer live ways, ``set_a`` on a tie.

Each entry holds the signature, session, account, order price, open quantity, contract multiplier, an acknowledged bit, a neutered-only bit and a count of neutered duplicates. An accepted order is entered with its open quantity. A neutered order whose token matches no live entry is entered with zero open quantity and the neutered-only bit, until the venue rejects it. A new order whose token matches a live entry of either kind is neutered and counted as a duplicate there. These rules hold for every neutered order once its token is complete, forced neuters with codes 13 and 14 included, because the venue rejects each of them and echoes the token. A retransmitted order (code 12) is neither entered nor counted, because the venue either discards bytes it already holds or never saw the original, and in the second case the reject rightly releases the original. An order whose quantity bytes lie in two segments is decided in each, but the venue sees one order and sends one reject. Only its first decision enters or counts, and the decision resumed in the next segment neither enters nor counts.

An entry kept for outstanding duplicates (after a cancel, a fill to zero or an undo of its order) becomes a neutered-only entry with zero open quantity, its acknowledged bit cleared and its count reduced by one, so the ordinary reject rule frees it at the last duplicate's reject, and the undo of that duplicate frees it as well.

The hardware counts a duplicate at the order's lookup and takes the count back at its commit when the order is not counted after all (code 12, or a resumed decision). The table must then end as if the order had never been counted. An entry that a cancel or a fill closed between the lookup and the commit, with no other duplicate outstanding, is therefore freed by that commit.

A neutered-only entry whose reject never comes (the venue lost the order, or never saw it) holds its way. Only the undo of its frame, or a Rejected or Cancelled message that echoes its token, frees it. You can bring about the second by sending a cancel of that token, which the venue answers with one of the two.

The duplicate count is 4 bits wide. At 15 it stops counting and the entry becomes sticky, and a reject never releases it, which errs towards holding credit. A fill to zero, a cancel or an undo of its order frees a sticky entry. The rejects still due to its duplicates then find no entry and count as unexpected. Note that an order which reuses the token before they have come can be released by one of them, as by any stray reject.

A valid order can first be refused for space when eight entries are live, if all eight happen to sit in its two candidate sets. An order refused for space (code 10) is not entered.

Execution messages look up the entry and move notional:

============= ====================================================================================
Message       Effect
============= ====================================================================================
Accepted      sets the acknowledged bit
Executed      releases fill qty x order price x multiplier from open, adds fill qty x fill price x multiplier to filled, reduces open quantity, frees the entry at zero open quantity with no duplicate outstanding
Cancelled     releases the open quantity at the order price, frees the entry, or keeps it as neutered-only with zero open quantity while a duplicate is outstanding (see below)
Rejected      with a duplicate outstanding, decrements the count and releases nothing; otherwise, if not acknowledged, releases the open quantity and frees the entry
============= ====================================================================================

A fill releases the smaller of the fill quantity and the open quantity at the order price. Credit fields saturate: open, filled and limit at 0 and :math:`2^{32}-1`, headroom at the signed 32-bit range.

An execution message whose token finds no entry, or a reject of an acknowledged entry with no duplicate outstanding, is counted as unexpected and changes nothing.

Journal
-------

Every order decision, fill, cancel, reject and undo produces a 16-byte record.

======== ====== ===============================================
Bits     Width  Field
======== ====== ===============================================
127:96   32     ``core_clk`` time stamp
95:92    4      kind: 0 order, 1 fill, 2 cancelled, 3 rejected, 4 undo, 5 host
91:90    2      lane
89:86    4      session
85:81    5      check code of the decision, 0 for pass
80:70    11     account
69:57    13     instrument
56:32    25     reserved
31:0     32     notional charged or released
======== ====== ===============================================

A forced neuter (code 12 or 13) reads no instrument entry, so its record carries instrument 0 and notional 0. A code 12 or 13 record carries the account field when that field was complete in bytes the parser framed as message data, and 0 when it was not. A code 12 record of a retransmission carries account 0, because the parser captures no fields from retransmitted bytes. The forced check that follows a token request left without its own check (see Token requests) carries the account captured up to that point. Its field counts as complete when it was complete in the session state of an earlier segment, or when its last byte lies at least 4 bytes before the last byte of the frame. Those 4 bytes are the FCS, which a frame that ends inside its datagram puts, with the rest of its last word, where the parser takes message bytes. A code 2 record carries the instrument field's low 13 bits. An order whose quantity bytes lie in two segments is decided in each, and each decision writes its own code 13 record. Both records stand for one order, so only the first decision enters or counts in the open-order table.

At one order per frame, 946,970 orders and as many fills a second per lane write :math:`8 \times 946{,}970 \times 16` = 121 MB/s. Segments packed with 27 own-layout orders occupy 1,538 byte times, 12.3 us, so a lane can send 2.19 million orders a second, and four lanes write 140 MB/s of order records alone and 280 MB/s with fills. That exceeds what the SDRAM can take together with the drain, so every order must hold a reservation in the on-chip FIFO and the ring before it may pass. A full FIFO or ring neuters new orders with code 15.

Internal buses
--------------

The units of a lane talk over the buses below. Signals are in ``core_clk`` unless stated.

Receive word bus
~~~~~~~~~~~~~~~~

The receive MAC pairs bytes into 16-bit words and crosses them into ``core_clk`` through a gray-pointer FIFO in LUT RAM.

============ ===== ========================================================
Signal       Width Meaning
============ ===== ========================================================
valid        1     a word is present this cycle
data         16    first byte on the wire in bits 15:8
first        1     word holds the first two bytes after the SFD
last         1     last word of the frame, FCS included
odd          1     with last, only bits 15:8 hold a byte
frame        8     frame number, the same for every word of a frame
fcs_ok       1     with last, the received FCS was good and RX_ER never asserted
============ ===== ========================================================

The FCS bytes stay in the stream. A word is never presented to a unit in reset.

Transmit word bus
~~~~~~~~~~~~~~~~~

The order parser writes every word of the frame, tagged, into the transmit FIFO that crosses into ``tx_clk``. Each byte carries a role and a message slot. Slots number the checked messages of a lane modulo 8.

====== ================================================================
Role   Byte action at playout
====== ================================================================
0      keep
1      quantity: zeroed when the slot's decision is neuter or missing
2      compensation high byte of the slot's word
3      compensation low byte of the slot's word
4      scrub: zeroed
5      scrub compensation high byte
6      scrub compensation low byte
7      FCS byte: replaced by the regenerated FCS
====== ================================================================

The FIFO word is data (16), role and slot per byte (12), first, last, odd, fcs_ok (4), a stomp bit (1) and the frame number (8), 41 bits. A word with the stomp bit set stomps the frame from that word on, which is how the parser stomps a segment that starts beyond the next sequence number, an uncovered retransmission or a segment with a missing compensation word, from the word that holds the first payload byte or an earlier one.

Decision bus
~~~~~~~~~~~~

Each checked message gets one decision: frame number, slot, neuter bit and check code. Decisions cross into ``tx_clk`` through a small FIFO and are written into an 8-entry table by slot. At playout, a quantity byte whose slot holds no decision for this frame is neutered (code 16). A decision whose frame number differs from the frame being played stomps the frame.

Outcome bus
~~~~~~~~~~~

At the end of each frame the playout unit reports, in ``core_clk``, the frame number, whether the frame left stomped and whether any decision of the frame was late. The core keeps an undo list per frame of the orders it charged or entered. When the frame left stomped, each charged order is released through the lane's idle credit slots and an undo record is journaled. For the open-order table, undoing an order counts as the venue's reject of it, because the venue never saw it. An accepted or neutered-only entry is freed, or kept for its outstanding duplicates as described under Open-order table, and a counted duplicate takes one off the count. When that count is already 0, a neutered-only entry stands for the duplicate alone and is freed as the Rejected rule would free it, and an accepted entry is left as it is, which errs towards holding credit.

The undo lists of a lane share a pool of 512 items. Every check that may enter or count takes an item when the risk lane issues it, and gives it back at its commit when nothing was entered or counted, or once its frame's outcome has been handled. A check that finds no free item is neutered with code 10. The items leave in order, so the backlog of a stomped frame also holds the items of the frames behind it. An undo item waits for an idle order slot of its lane, one in each wheel turn of 9 ``core_clk`` cycles (100 ns) that the lane leaves free. The shortest checked message that the loader accepts is 20 bytes: a 1-byte token, the 16 bytes by which the token must lead the quantity, a 1-byte quantity and the trailing word. The pool is sized for the backlog of one stomped frame of such messages while the next frames arrive back to back.

============================================================== ==================================
Figure                                                         Value
============================================================== ==================================
checked messages in a 1,460-byte segment                       73
frame time with headers, FCS, preamble and gap                 1,538 byte times, 123 wheel turns
idle order slots of the lane in one frame time                 at least 50
items of the stomped frame                                     73
items decided before its outcome arrives, L after its end      5
frame times to undo 73 items                                   2
items of the next two frames                                   146
pool needed                                                    224
============================================================== ==================================

The pool of 512 also holds the backlog of a second stomped frame behind the first, or that of a frame of 2,047 bytes with 99 checked messages. The length rule alone would allow 112 checked messages of 13 bytes in a segment, which leave only 11 idle slots a frame time, but the token lead keeps every loadable layout at 20 bytes or more.

After a ``tx_clk`` reset, a frame whose first word had entered the transmit FIFO is reported stomped and also of unknown fate, and the core keeps it like a frame that left intact: nothing is undone and ``COUNT_STOMPED`` does not count it. A frame refused at the transmit FIFO during the reset never left and is undone.

Register bus
~~~~~~~~~~~~

The register block decodes the bridge's requests in ``core_clk`` and drives one register bus per unit. A unit answers every read, decoded or not, with ``read_valid`` within 16 cycles. An unanswered read returns 0xDEADBEEF and counts as a bus error.

============= ===== ======================================================
Signal        Width Meaning
============= ===== ======================================================
write         1     one-cycle write strobe
read          1     one-cycle read strobe, never together with write
address       12    word address inside the unit's block
write_data    32
read_data     32    from the unit, valid with read_valid
read_valid    1     from the unit, one cycle
============= ===== ======================================================

Order parser to risk lane
~~~~~~~~~~~~~~~~~~~~~~~~~

The parser issues the instrument lookup as soon as the instrument field is complete, the token request as soon as the token is complete (see Token requests), and the check request when the last checked field is complete, all tagged with the message slot. A lane issues at most one check request every 9 cycles, and its token request at least 8 cycles before it. The risk lane starts the open-order lookup from the token request. A check that arrives less than 9 cycles after the last one is neutered with code 17 and counted in ``COUNT_CROWDED``, so a broken rule never corrupts the pipeline.

======================== ===== =====================================================
Signal                   Width Meaning
======================== ===== =====================================================
instrument_valid         1     instrument field complete
instrument_slot          3
instrument_index         32    raw field value
check_valid              1     last checked field complete
check_slot               3
check_frame              8
check_session            4
check_account            32    raw field value
check_side               2     01 buy, 10 sell, other values fail the side check
check_price              32
check_quantity           32
check_token              64    zero-extended
check_force              5     0, or the check code that forces a neuter (12, 13)
check_resumed            1     a decision of an order whose quantity began in an earlier segment
check_account_valid      1     the account field counts as complete for the journal record (see Journal)
token_valid              1     token complete, or forced with the check (see Token requests)
token_slot               3
token_session            4
token_value              64    the token that check_token will carry
======================== ===== =====================================================

A forced neuter goes through the pipeline for the journal and is never charged. Codes 13 and 14 follow the open-order rules for neutered orders (neutered-only entry or duplicate count), except a resumed decision, and code 12 changes no entry. A code 12 or 13 check journals its account only with ``check_account_valid``.

Session kill upgrade
--------------------

The field upgrade adds session kill on the same pins and clocks. A pending TCP reset takes the transmitter only at a frame boundary. Any order frame whose anchored launch time falls inside the reset is suppressed completely and reported as stomped, so its undo runs and the client resends it. No frame ever leaves late. Waiting for a gap cannot work, because a reset occupies 84 byte times (672 ns) and ``L`` gives at most 600 ns of warning.

Clocks and resets
-----------------

================ ========= ============================ ========================================
Clock            Frequency Source                       Logic
================ ========= ============================ ========================================
``rx_client[i]`` 125 MHz   client PHY RXC on a PCLK pin receive MAC, flip-flops and LUT RAM only
``rx_venue[i]``  125 MHz   venue PHY RXC on a PCLK pin  receive MAC, flip-flops and LUT RAM only
``rx_feed``      125 MHz   feed PHY RXC through PLL C   feed receive MAC
``tx_clk``       125 MHz   PLL A                        playout, transmit MACs, watchdog
``tx_clk90``     125 MHz   PLL A, 90 degrees            TXC output cells, SDRAM read data input cells
``sdram_clk``    125 MHz   PLL A                        journal SDRAM controller
``core_clk``     90 MHz    PLL B                        parsers, risk, tables, registers
``bridge_clk``   100 MHz   bridge chip CLK on PCLKT1_0  bridge FIFO interface
================ ========= ============================ ========================================

Every receive clock is asynchronous to every other clock. ``tx_clk``, ``sdram_clk`` and ``core_clk`` share the oscillator but are crossed as if asynchronous. Multi-bit data cross through gray-pointer FIFOs, single bits through two-flop synchronizers, and the start-of-frame toggle as described under Fixed latency. The one exception is the SDRAM read data, which pass from ``tx_clk90`` to ``sdram_clk`` at the fixed phase of PLL A. ``doc/clocks_resets.rst`` lists every crossing.

Each domain has its own reset, asserted asynchronously and released synchronously. A reset of one domain alone does the following.

=============== ===================================================================================
Domain          Effect of its reset alone
=============== ===================================================================================
receive         Comes from power-on or loss of that receive clock. The MAC and both ends of its receive FIFO are cleared. The lane goes into fault, so its frame in flight is stomped and every later order is neutered until you rearm the lane. A frame whose receive clock stops within 8 byte times after its end may be taken as received or as cut.
``tx_clk``      Comes from PLL A losing lock. Every playout unit and both ends of its FIFOs are cleared and the transmitters stay idle. A frame on the wire when the reset asserts ends at once without TX_ER, and the venue drops it for its FCS or as a fragment. The core cannot tell whether a frame whose outcome was not yet reported left intact, so such a frame is not undone and not counted in ``COUNT_STOMPED``. Its orders keep their charges and entries until the venue's reply, or its reply to a cancel of the token, releases them. A host write of the credit record can release the charge sooner. Its sequence advance stands, so a resend is neutered as a retransmission, and the reject of the resend releases an order the venue never saw. The watchdog count starts again from its timeout when the reset ends, and a lapse stays until you rearm it.
``sdram_clk``   Comes from PLL A losing lock, together with the ``tx_clk`` reset. Both ends of the journal record and drain FIFOs are cleared and the controller initializes the SDRAM again (about 100 us), so the ring starts empty. Orders decided while the record FIFO is held are neutered with code 15. Their records, and every other record that is written or waiting while the FIFO is held, are lost and counted in ``JOURNAL_LOST``. Once the FIFO runs again, new records wait in it until the SDRAM is ready. The read data input registers on ``tx_clk90`` hold only data and have no reset.
``core_clk``    Comes from PLL B losing lock. Parsers, risk pipelines, undo lists and the register block are cleared, and every lane goes into fault. The lanes come back disabled with no valid layout or session, so you must load them again. Table contents in block RAM are kept, the open-order entries included, so a fill or cancel of an order that rested before the reset still finds its entry. Nothing holds a way that no entry uses: an open-order operation already issued runs to its end, and after the reset the table closes every lookup whose commit the reset dropped, which frees the way it reserved and takes back the count it made. Frames in flight lose their decisions and leave neutered or stomped. Notional of orders in flight stays reserved, which errs towards refusing.
``bridge_clk``  Comes from the bridge clock stopping. WR_N, RD_N and OE_N go high and the data bus is released as soon as the reset asserts, without waiting for a clock edge, so the chip neither takes nor gives a word at the first edge of the returning clock, and a response or journal packet cut by the reset is not continued. Both ends of the command and response FIFOs are cleared, so a partly received command is never executed and no old command is replayed.
``feed_clk``    Comes from PLL C losing lock, which also follows the feed clock stopping. The feed MAC and both ends of its receive FIFO are cleared, and the feed decoder sees the link drop, so the instrument table goes stale until you clear it. The decoder runs in ``core_clk`` and keeps the sequence number of the last datagram it took, through this reset and through a clear. The first datagram after the reset therefore counts as a gap unless it follows that number, so clear the table after it.
=============== ===================================================================================

No port accepts a transfer while the logic behind it is in reset. Each side of a crossing FIFO is held in reset until the other side has been released.

Lane fault, feed stale and watchdog
-----------------------------------

A lane goes into fault when either of its ports loses its link (in-band status) or its receive clock. The frame in flight on its venue transmitter is stomped and every later order is neutered with code 14 until you rearm the lane in ``CONTROL``. Other lanes are not affected.

The feed table goes stale on a lost feed link, a sequence gap, or when no datagram has been taken for longer than ``FEED_SILENCE``. While stale, every collar check fails. Only a write to ``CONTROL`` clears it.

The watchdog counts in ``tx_clk``. When no write to ``HEARTBEAT`` arrives within ``WATCHDOG_TIMEOUT``, every venue transmitter stomps its frame in flight and then stays idle until you rearm the watchdog. A lapse is a fault of every lane, so the undo of every stomped frame runs. Frames that arrive while the transmitters are held never leave. They count in ``COUNT_STOMPED``, and their orders are undone.

Pins and banks
--------------

===== ====== ===== =================================================================================== ==========
Banks Edge   VCCIO Contents                                                                            Pins
===== ====== ===== =================================================================================== ==========
6, 7  left   2.5 V client RGMII lanes 0 to 3 (48), MDC, MDIO, PHY reset and interrupt                  52 of 112
2, 3  right  2.5 V venue RGMII lanes 0 to 3 (48), feed receive (6), MDC, MDIO, PHY reset and interrupt 58 of 112
0, 1  top    3.3 V SDRAM (57), bridge data, byte enables, strobes and clock (42), oscillator (1)       100 of 104
4     bottom 3.3 V bridge reset and wake-up, two GPIO, four status outputs                             8 of 24
===== ====== ===== =================================================================================== ==========

The board asks for the SDRAM and the bridge on the top and bottom. The bottom edge has one user bank of 24 pins, and the bridge alone needs 42, so both go on the top banks. They need 99 of its 104 pins. The SDRAM needs 32 data, 13 address, 2 bank, 4 mask and 6 control pins including its clock. The bridge needs 32 data, 4 byte enables, 5 strobes and its clock. The site of every port is in ``doc/pinout.rst``, generated with the constraints from the Trellis database of the device.

External interface timing
-------------------------

Figures marked (a) are assumed until a PHY, SDRAM or bridge chip is chosen. Delays of the FPGA's own cells are the largest of the Trellis timing database for speed grade 8. Clock insertion delays are the routed delays that ``flow/crossing_check.py`` reads from nextpnr, from the input buffer of the clock pin to the I/O cell. nextpnr models the primary clock network with a fixed delay per routing hop, so these figures (0.35 ns from a PCLK pin, 0.50 ns from a PLL) are smaller than the silicon will show, and every margin below that depends on them must be confirmed against the device data sheet before release.

RGMII receive
~~~~~~~~~~~~~

The PHY delays its receive clock internally (RGMII-ID). The timing table of the Reduced Gigabit Media Independent Interface (RGMII) specification, version 2.0 of 1 April 2002, then gives at least 1.0 ns of setup (TsetupR) and 1.0 ns of hold (TholdR) of RXD and RX_CTL around each RXC edge at the receiver, with RXC between 7.2 and 8.8 ns and a duty cycle of 45 to 55%. RXC reaches the ``IDDRX1F`` cells through the primary clock network, and each data input passes a ``DELAYG`` that adds the same delay, so the sampling point stays where the PHY centred it.

``flow/crossing_check.py --write-delays`` measures each port's clock insertion delay and writes the ``DELAYG`` step count per port into the table in ``rtl/mac/rgmii_rx.v``, at 25 ps a step (a). The step size could not be taken from a Lattice document and is the figure the primitive models of the testbench use. The setup margin at each edge is TsetupR less the ``IDDRX1F`` setup time (0.305 ns) plus the part of the insertion delay that the steps leave uncovered, and the hold margin is TholdR less the ``IDDRX1F`` hold time (0.197 ns) less that part. Both edges have the same margins, because the data sheet figure holds for each edge and the ``IDDRX1F`` samples both edges of the same clock.

==================================== ============ ====== ======== =======
Ports (run)                          Insertion    Steps  Setup    Hold
==================================== ============ ====== ======== =======
Clients and venues, 0 steps          0.350 ns     0      1.045 ns 0.453 ns
Clients and venues, steps written    0.350 ns     14     0.695 ns 0.803 ns
Feed (through PLL C), 0 steps        0.500 ns     0      1.195 ns 0.303 ns
Feed (through PLL C), steps written  0.500 ns     20     0.695 ns 0.803 ns
==================================== ============ ====== ======== =======

The figures come from the receive-path development design (``tests/cases/flow/receive_paths``, seed 1). The feed clock passes PLL C, whose static phase error is taken as zero (a). The table must be written again from the routed run of the full design.

RGMII transmit
~~~~~~~~~~~~~~

TXD and TX_CTL leave through ``ODDRX1F`` cells on ``tx_clk`` and TXC through an ``ODDRX1F`` on ``tx_clk90``, so each TXC edge lies 2.0 ns after the data edge it belongs to. Both clocks come from PLL A through the same kind of global line, and every output cell adds the same ``ODDRX1F`` delay (0.739 to 0.743 ns) and the same LVCMOS25 output buffer (1.736 to 1.766 ns), so the cells add at most 34 ps of skew. With the PHY's transmit delay off, the PHY needs 1.0 ns of setup and 0.8 ns of hold (a). Allowing 0.5 ns of board and clock skew (a), the PHY sees 1.47 ns of setup and 1.47 ns of hold, which leaves 0.47 ns of setup margin and 0.67 ns of hold margin.

SDRAM
~~~~~

The SDRAM runs at 125 MHz with CAS latency 3. A 32-bit part gives 500 MB/s raw, and 350 MB/s at 70% efficiency (a). The controller, its batching and its read capture are described in ``doc/journal.rst``. Commands, addresses, bank and CKE are registered in their I/O cells on ``sdram_clock``, and read data in theirs on ``tx_clk90``. The I/O cell of a pin has a single clock for its input and output registers, and nextpnr puts a second register into a cell only if it runs on the same clock. The write data registers are therefore fabric registers on ``sdram_clock``, as are the merged ``sdram_dqm`` register and the output enable of the data pins.

The clock leaves inverted through an ``ODDRX1F``, so its rising edge is at the pin 4.0 ns plus 2.56 to 2.94 ns (``ODDRX1F`` and LVCMOS33 output buffer) after the launching edge. With no skew between the board traces (a), every output is measured against that edge at the pin. The chip needs 1.5 ns of setup and 0.8 ns of hold, the figures of a part of the 166 MHz grade (a). A fabric register reaches its pin 2.21 to 2.59 ns after the edge (clock to output 0.395 ns, output buffer 1.82 to 2.19 ns) plus its routed delay, so setup holds while that delay stays under 2.47 ns. The flow does not measure it yet, and it must be taken from the routed run of the full design. The output enable of the data pins also passes a LUT and is not in the table.

========================================== ======================== ==========================================
Path, from the launching edge              Figure                   Margin at the chip
========================================== ======================== ==========================================
Clock rising edge at the pin               6.56 to 6.94 ns
Command, address, bank and CKE at the pin  2.84 to 3.21 ns          1.85 ns of setup, 3.10 ns of hold
Write data and mask at the pin             2.21 to 2.59 ns + route  2.47 ns less the route of setup, 2.48 ns plus the route of hold
========================================== ======================== ==========================================

Read data are captured in the input registers at the ``tx_clk90`` edge that follows ``sdram_clock`` edge ``READ_CAPTURE`` = 4 after the READ leaves its register, 34 ns after the READ. ``tx_clk90`` is PLL A ``CLKOS``, 2.0 ns after ``sdram_clock`` (``CLKOS2``). Both reach the I/O cells through a global line from the same PLL, with the same modelled insertion delay, so the insertion cancels out, and the phase between the two outputs is taken as exact (a). With 1.0 ns of board delay to the chip's clock pin, tAC of 5.4 ns, tOH of 2.5 ns and 1.5 ns back to the FPGA (all (a)), word 0 is valid at the input register from 31.81 to 36.48 ns after the READ.

========================================== ======================== ==========================================
Path, from the READ leaving its register   Figure                   Note
========================================== ======================== ==========================================
Chip clock edge that takes the READ        7.56 to 7.94 ns          clock output and 1.0 ns of board
Word 0 valid from                          31.81 ns                 edge 2 later, tAC, 1.5 ns of board, input buffer 0.97 ns
Word 0 valid until                         36.48 ns                 edge 3 later, tOH, 1.5 ns of board, input buffer 0.92 ns
Capture on ``tx_clk90``                    34.0 ns                  1.87 ns of setup beyond 0.317 ns, 2.22 ns of hold beyond 0.258 ns
Capture on ``sdram_clock``, edge 4         32.0 ns                  0.13 ns short of setup, not used
========================================== ======================== ==========================================

Each word passes from its input register to a fabric register on ``sdram_clock`` at the next edge, 6.0 ns after the capture. ``doc/clocks_resets.rst`` lists this transfer with its routed bound.

USB bridge
~~~~~~~~~~

Every bridge pin is registered in its I/O cell on ``bridge_clk``: the data and byte enables in both directions, TXE_N and RXF_N on the way in, and WR_N, RD_N and OE_N on the way out. The output enable of the data and byte enable pins is a fabric register, which is switched on one cycle before the first word and off one cycle after the last, so its delay has a whole cycle. The chip sees each pin one cycle later than the sequencer decides it, and the sequencer sees TXE_N and RXF_N one cycle after the chip drove them. A word is therefore offered every second cycle, so that the answer on TXE_N arrives before the next word is offered, and a word that was refused is offered again. The drain then moves at most 200 MB/s, against the 121 MB/s the journal needs. After a read the bus waits one more cycle before the FPGA drives it, because the chip sees OE_N high only at the next edge.

The bridge chip drives its 100 MHz clock and samples the FPGA's outputs on the rising edge with 1.0 ns of setup and 0 ns of hold (a). Its outputs are valid from 1.0 ns (a) to 7.0 ns (a) after its clock edge, and each board trace delays by 0.5 ns (a). The FPGA's clock reaches its I/O registers 1.32 ns after the clock pin (input buffer 0.97 ns and insertion 0.35 ns).

============================================== =========== ========
Path                                           Figure      Margin
============================================== =========== ========
Output at the chip, after the chip's clock     5.53 ns     3.47 ns of setup against 10 ns less 1.0 ns
Output at the chip, earliest change            5.11 ns     5.11 ns of hold
Input at the FPGA's register, latest           8.47 ns     3.03 ns of setup beyond 0.317 ns, edge at 11.82 ns
Input at the FPGA's register, earliest         2.42 ns     0.34 ns of hold beyond 0.258 ns, edge at 1.82 ns
============================================== =========== ========

The input hold margin is the smallest figure of the interface, and it shrinks one for one with a clock insertion delay larger than the routed figure. If the silicon insertion delay is more than about 0.3 ns above it, the bridge inputs need a ``DELAYG`` each.

Resource budget
---------------

============================================= ===== ====== ============ ============
Unit                                          Count LUTs   Block RAMs   Multipliers
============================================= ===== ====== ============ ============
Gigabit MAC, RGMII I/O, FIFOs, counters       9     18,000 0            0
Offset-table order parser                     4     6,000  4            0
Risk pipeline with notional and rate buckets  4     8,800  4            32
Playout and rewrite, both directions          8     4,800  12           0
Execution parser, open-order table            4     6,000  64           32
Credit engine                                 1     3,000  16           0
Instrument table and feed decoder             1     2,500  64           0
Journal, SDRAM controller, bridge, registers  1     3,500  8            0
Total                                               52,600 172          64
Device                                              83,640 208          156
============================================= ===== ====== ============ ============

The open-order tables need 64 block RAMs, not the 32 of the customer's table, because a 2,048-entry set-associative table needs about 128 bits an entry. The receive domains may hold no block RAM, so the receive FIFOs are in LUT RAM and the MAC row holds none. The table is the budget. The built units are larger: ``doc/resources.rst`` gives the measured count of every unit against its row, and the whole design needs 202 of the 208 block RAMs. The session-kill upgrade grows the parsers and rewrite units by a tenth of what is built, not of their rows, and needs no block RAM beyond the sequence numbers already tracked.

Floorplan
---------

The tile grid holds rows 0 to 95 and columns 0 to 126, the I/O ring included. Logic tiles lie in rows 2 to 93 and columns 2 to 124, 8 logic cells and 8 flip-flops a tile, except in the block RAM rows 22, 46, 70 and 82 and the multiplier rows 10, 34 and 58, which hold 52 sites each. Every lane's RGMII pins lie in rows 26 to 65 on both edges, lanes 0 and 1 above lanes 2 and 3. The feed pins are at the bottom right, and the SDRAM and bridge pins along the top.

The plan keeps the deadline path in rows 24 to 71: the client receive side, the order parsers and the return playouts at the left, the risk lanes and the credit engine in the middle, and the order playouts and venue MACs at the right. The execution parsers and open-order tables of lanes 0 and 1 go to the top band with the bridge, registers and journal, and those of lanes 2 and 3 to the bottom band with the instrument table and the feed decoder. ``flow/regions.txt`` holds the regions and ``flow/regions.py`` applies them before placement (nextpnr ``--pre-place``). The script counts each region's cells against its sites, with a tenth added to the parsers and playouts for the upgrade, and stops the run when a region holds more logic cells than 85% of its sites.

The counts below are from the packed netlist of commit 2d13639 (78,083 of 83,640 logic cells, 93%).

========= ================== ====================================================== ============== ============== ======
Region    Tiles (x, y)       Units                                                  Logic cells    Sites          Fill
========= ================== ====================================================== ============== ============== ======
client    2-40, 24-71        order parsers, client MACs, return playouts            33,898         13,728         247%
centre    41-84, 24-71       risk lanes, credit engine                              12,701         15,488         82%
venue     85-124, 24-71      order playouts, venue MACs                             6,384          14,080         45%
top       2-124, 2-23        execution parsers and open-order tables 0 and 1, host  13,430         19,680         68%
bottom    2-124, 72-93       execution parsers and open-order tables 2 and 3, feed  10,506         20,664         51%
========= ================== ====================================================== ============== ============== ======

Logic cells include the upgrade's tenth. 5,590 logic cells, mostly flip-flop feed-through cells that packing names apart from their unit, are left free. The client region needs 2.5 times its sites, because the four order parsers are about four times their budget row, so the plan cannot be placed until the parsers come near their row. The flow therefore places without regions by default (``PNR_REGIONS`` empty); ``make pnr PNR_REGIONS=flow/regions.py`` applies them and stops at once on this netlist. A looser set of overlapping regions, which gave the parsers the whole left third, stopped the static placer's strict legalisation for more than 4,000 s (``runs/full-pnr``).

With the upgrade's tenth the design needs about 82,500 of the 83,640 logic cells, 99%, against the aim of at most 80% at release.
