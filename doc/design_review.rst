Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it. Each row gives the failing case, its severity, the fix that went into the specification, and the test or run that covers it. Status says whether that test or run exists and passes in this tree. A later change to the architecture gets the same review and adds rows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - 30 own-layout orders cut at the 1,460-byte MSS. Order 28 starts 2 bytes before the cut and framing restarted in segment 2, so orders 29 and 30 were scrubbed or let through unchecked, and split execution reports were missed.
     - high
     - Per session and direction, the next sequence number and the straddle state resume framing at the true boundary.
     - ``tests/unit/parser`` cut sweep, ``tests/unit/exec`` cut sweep, ``tests/top`` scenario ``mss_cuts``
   * - DR-02
     - A direct-mapped open-order table with 72-bit entries had no room for a tag, and 512 resting orders made 25% of valid orders collide.
     - high
     - 512 sets of 4 ways, two keyed hash choices, 32-bit signature, 16 EBRs per lane. A valid order can first be refused at 8 live entries.
     - ``tests/unit/exec`` occupancy and refusal tests, ``tests/top`` scenario ``occupancy``
   * - DR-03
     - A venue reject of a neutered duplicate released the live order's notional, so each duplicate added a full limit.
     - high
     - Acknowledged bit and neutered-duplicate count per entry. A reject releases only an unacknowledged entry with no duplicate outstanding.
     - ``model/credit_messages.m``, ``tests/unit/exec`` duplicate tests, ``tests/top`` scenario replaying ``tests/cases/model_*.txt``
   * - DR-04
     - A reset of the bridge domain alone returned its FIFO write pointer to 0, and the core replayed up to 16 old register writes.
     - high
     - A domain reset resets both ends of every crossing FIFO it touches, and decisions carry the frame number.
     - ``tests/top`` scenarios ``reset_client_rx``, ``reset_venue_rx``, ``reset_feed``, ``reset_bridge`` and the ``clock_loss_*`` set, with the FIFO reset watch of ``tests/top/fifo_watch.v``
   * - DR-05
     - Credit was committed before the FCS was known, so a bit error left notional reserved and the resend was neutered.
     - medium
     - The rewrite unit reports each frame's outcome, and a stomped frame's undo list releases notional and frees entries.
     - ``tests/unit/risk`` undo test, ``tests/top`` scenarios ``bad_fcs_1`` and ``bad_fcs_27``
   * - DR-06
     - A silent feed never went stale, so a buy far above the real ask passed the collar.
     - medium
     - A silence timer that you set marks the table stale.
     - ``tests/unit/risk`` feed silence test, ``tests/top`` scenario ``feed_silence``
   * - DR-07
     - Packed segments wrote about 140 MB/s of order records, and the on-chip FIFO overflowed while the ring had room.
     - medium
     - Every order holds a journal reservation before it may pass.
     - ``tests/unit/journal`` case ``stall`` on the journal alone, ``tests/top`` scenario ``journal_full`` (test ring filled, code 15) and every ``tests/top`` scenario, ``packed_segments`` included, for a record of every decision
   * - DR-08
     - Fixed windows passed 2,000 orders in 2.1 ms with a limit of 1,000 per 100 ms.
     - medium
     - Sliced windows (see DR-17), which also close the GCRA case.
     - ``tests/unit/risk`` rate tests, ``tests/top`` scenario ``rate_burst``
   * - DR-09
     - A venue PHY that is link slave can add 8 ns, which leaves nothing of the 16 ns for the client PHY.
     - high
     - Venue PHYs run as 1000BASE-T master. The FPGA share is 9 ns and the PHY figures are assumed.
     - ``tests/top`` latency report with drifting clocks
   * - DR-10
     - With 14 clocks on the global network, smaller clocks could take lines 0 to 7 and leave ``core_clk`` unrouted.
     - high
     - Receive domains hold flip-flops and LUT RAM only, the four fabric clocks are buffered by name, and the flow checks the global lines.
     - ``flow/check_globals.py`` in ``make pnr``, seen failing on ``tests/cases/flow/globals_fabric_skipped.txt``. The full-size placements put ``tx_clk``, ``sdram_clock``, ``core_clk`` and ``bridge_clk`` on lines 0 to 3 (``runs/full-pnr``).
   * - DR-11
     - The middle tables need 84 EBRs, more than a third of the columns holds.
     - medium
     - Regions drawn from the tilegrid with a wider middle band and a registered read gather.
     - Regions are written (``flow/regions.txt``) and counted before placement (``flow/regions.py``, specification section Floorplan). Not covered in a placement: the parser region needs 2.5 times its sites, so the region plan cannot be placed yet (see CR-02 and CR-03).
   * - DR-12
     - The decision deadline ignored the 20 ns after the rewrite register, leaving 5 ns of margin.
     - medium
     - The instrument lookup is off the deadline path and :math:`T_{dec}` counts to the pin. :math:`L` keeps 50 ns of margin.
     - ``tests/top`` worst decision margin report, ``tests/unit/playout`` late decision test, and the testbench, which fails any decision with less than 7 ``tx_clk`` cycles (56 ns). Orders cut by a segment boundary have the least margin, 7 cycles in ``mss_cuts_client``.
   * - DR-13
     - Order 1 with token T is neutered and leaves no entry. Order 2 reuses T and is charged. The venue's reject of order 1 releases order 2's notional, so a client trades past any limit.
     - high
     - A neutered order with a new token is entered with zero notional until its reject arrives. A new order that matches it is a neutered duplicate.
     - ``model/credit_messages.m`` bug variant, ``tests/unit/exec`` token reuse test, ``tests/refmodel`` token reuse test
   * - DR-14
     - After a stomped frame the next segment lay beyond the next sequence number and was scrubbed with a valid checksum. The venue stored its zeros and lost framing, and the same happened on the return path.
     - high
     - A segment beyond the next sequence number is stomped in both directions, so the sender repeats it in order.
     - ``tests/unit/parser`` gap test, ``tests/unit/exec`` gap test, ``tests/top`` scenario ``sequence_gap``
   * - DR-15
     - With 54-byte orders in 1,460-byte segments the cut falls between a quantity and its compensation word, and both segments leave with bad TCP checksums.
     - high
     - A leading compensation word ahead of the quantity. Each segment compensates its own zeroed bytes.
     - ``tests/refmodel`` cut sweep checksum test, ``tests/unit/parser`` cut sweep, ``tests/top`` scenario ``mss_cuts``
   * - DR-16
     - A retransmitted segment that starts mid-message could not be framed, so its orders were scrubbed or passed.
     - high
     - A per-session log of message starts frames retransmissions, and one that the log does not cover is stomped.
     - ``tests/unit/parser`` retransmission test, ``tests/top`` scenario ``retransmission``
   * - DR-17
     - A GCRA bucket passes a burst of the limit and then one message per interval, 199 in one 100 ms window for a limit of 100.
     - medium
     - Eight slices per window, the oldest counted in full.
     - ``tests/unit/risk`` rate tests, ``tests/refmodel`` rate test
   * - DR-18
     - A TCP reset injected by the session-kill upgrade occupies the transmitter for 672 ns, and an order arriving just after it leaves 184 ns late.
     - high
     - A pending reset takes the transmitter at a frame boundary. An overlapping frame is suppressed completely and treated as stomped, with undo.
     - Not covered. Session kill is a later upgrade, and the rule is in the specification.
   * - DR-19
     - Buffers named to sort first, as DR-10 proposed, were routed last by this nextpnr, which left ``core_clk``, ``tx_clk`` and ``sdram_clock`` off the global network while the run still exited 0.
     - high
     - The ten receive and quadrature buffers are named to sort ahead of every other cell, so the four fabric buffers are visited first and take lines 0 to 3. The log check guards against a change of the tool's order.
     - ``flow/check_globals.py`` on every nextpnr log, seen failing on ``tests/cases/flow/globals_fabric_skipped.txt``
   * - DR-20
     - A frame with a second VLAN tag (0x88A8 or 0x9100 as the first tag, or any tag after 0x8100) was not read as IPv4 and passed unchanged, so an order underneath left unchecked.
     - high
     - The frame is stomped from the tag the parser cannot read.
     - ``tests/top`` scenario ``stacked_tags``, failed on b299e4b, passes since the header parser and loader rebuild (ede66f1). ``tests/refmodel`` test ``unusable_headers`` passes.
   * - DR-21
     - A frame that ended inside its IPv4 header passed. A total length under the header length, or past the frame end, was stomped from a later byte (60 or 82 of a 112-byte frame) after its order had been decided.
     - medium
     - A fault the IPv4 header shows is stomped from the header with nothing framed. A frame that ends inside its IPv4 header or datagram is framed up to its end and handled as a bad FCS.
     - ``tests/top`` scenario ``short_ipv4_header``, failed on b299e4b and 188b972, passes since the fix of ``short_ipv4_header`` (f7058f9). ``tests/refmodel`` test ``unusable_headers`` passes.
   * - DR-22
     - A TCP data offset past the IPv4 payload was stomped, while the model scrubbed it, and a data offset under 5 was scrubbed only from 20 bytes after the TCP header start.
     - low
     - Both are short TCP headers, scrubbed from the IPv4 payload start as the specification says.
     - ``tests/top`` scenario ``long_tcp_header``, failed on b299e4b, passes since the header parser and loader rebuild (ede66f1). ``tests/refmodel`` test ``unusable_headers`` passes.
   * - DR-23
     - A segment whose datagram ended past byte 2,047 was framed beyond the parser's 11-bit byte count and stomped only near the frame end, and a padded frame over 2,047 bytes was stomped before its FCS.
     - medium
     - A datagram that ends past byte 2,047 is stomped from the IPv4 header and nothing of it is framed. Any other frame over 2,047 bytes is handled as a bad FCS.
     - ``tests/top`` scenario ``oversized_frame``, failed on b299e4b and 188b972, passes since the fix of ``oversized_frame`` (f7058f9). ``tests/refmodel`` test ``oversized_frames`` passes.
   * - DR-24
     - The loader accepted a layout whose leading compensation word lay over the length or type field of its message, so a code 12 or 13 neuter changed the framing the venue reads.
     - high
     - Reason 6 also covers the length and type fields that ``FRAMING`` sets at the commit. The token lead rule, which needs the quantity at offset 17 or later, keeps the leading word clear of them as well.
     - ``tests/top`` scenario ``compensation_over_header``, failed on b299e4b and 188b972, passes since the fix of ``compensation_over_header`` (f7058f9). ``tests/refmodel`` test ``layout_rejections`` passes.
   * - DR-25
     - The loader accepted a cancel layout whose token or account lay past the message length.
     - low
     - Reason 1 checks the fields of every class, as the layout loader section lists them.
     - ``tests/top`` scenario ``cancel_past_length``, failed on b299e4b, passes since the header parser and loader rebuild (ede66f1). ``tests/refmodel`` test ``layout_rejections`` passes.
   * - DR-26
     - For an order cut inside its quantity, the design journaled the second code 13 record with the order's account and the reference model with account 0, which failed ``mss_cuts_client`` and the full-length ``packed_segments``.
     - low
     - A code 13 record carries the account when the account field is complete. The design already did this, and the model was corrected.
     - ``tests/top`` scenarios ``mss_cuts_client`` (passes with the corrected model; it was listed again for a decision margin of 6 cycles from the token lead until :math:`L` rose to 584 ns at 55af931) and ``packed_segments`` with ``TB_LONG=1``, ``tests/refmodel`` test ``continuation_record_account``.
   * - DR-27
     - The specification did not say how a return frame with a bad FCS and no RX_ER leaves, and the testbench failed any such frame that left with TX_ER.
     - low
     - It leaves stomped like an order frame, with TX_ER from its first FCS byte and the regenerated FCS inverted, and no execution effect.
     - ``tests/top`` scenario ``venue_bad_fcs``, passes on b299e4b, because the design already stomps such a frame at its FCS. ``tests/refmodel`` test ``venue_bad_fcs_stomped`` passes.
   * - DR-28
     - The open-order lookup now starts on a token request that leads its check request by at least 8 ``core_clk`` cycles, and no loader rule kept the token that far ahead of the quantity.
     - medium
     - The loader refuses it with a reason of its own, taken as 12 by the tests.
     - ``tests/unit/parser`` case ``loader_token_lead``, failed on b299e4b (the refused entry read back valid with reason 0), passes since the loader rule (reason 12, ede66f1). ``tests/refmodel`` test ``layout_rejections`` passes.
   * - DR-29
     - A ``tx_clk`` reset reported every frame whose outcome had not reached the core as stomped, so the core released the credit and freed the entry of an order that may have reached the venue, and a later fill found no entry.
     - high
     - A frame whose fate is unknown after a ``tx_clk`` reset keeps its charge and entry until the venue's reply, the reply to a cancel or a host credit write releases it (specification, Clocks and resets).
     - ``tests/top`` scenario ``transmit_reset_fate``, ``tests/refmodel`` test ``transmit_reset_keeps_charge``. Failed on b299e4b for a reset in mid-frame; passes since the playout reports a frame of unknown fate (19a53fe). Resets 14.5 to 22 ns after the outcome write of a frame that left intact did not fail, because the outcome is written before the last byte leaves and crosses once written.
   * - DR-30
     - A retransmitted order counts a duplicate on a live entry at its lookup, the venue's cancel closes the entry before the commit, and the commit takes the count back. The entry stays neutered-only with nothing outstanding and no reject to come. Eight such pairs fill both candidate sets of their tokens.
     - medium
     - The table ends as if the retransmitted order had never been counted, so that commit frees the closed entry. The specification also states what frees a neutered-only entry whose reject never comes.
     - ``tests/top`` scenario ``open_order_leak``. Failed on b299e4b and 188b972 (the ninth token of the pair is refused with code 10); passes since the fix of ``open_order_leak`` (2fe4a54).
   * - DR-31
     - An order on a locked account was journaled with code 11, because the lock is read with the credit record.
     - low
     - A locked account fails with code 1 (specification, Risk checks).
     - ``tests/top`` scenario ``locked_account_code``, ``tests/refmodel`` case ``locked and credit``. Failed on b299e4b and on 188b972 (code 11 journaled), passes since the fix of ``locked_account_code`` (360c68a).
   * - DR-32
     - An order of zero notional passed an account with limit 0.
     - medium
     - An account whose limit is 0 fails the credit check for every order.
     - ``tests/top`` scenario ``zero_notional_limit_zero``, ``tests/refmodel`` case ``limit zero``. Failed on b299e4b and on 188b972 (the zero notional passed), passes since the fix of ``zero_notional_limit_zero`` (360c68a).
   * - DR-33
     - An order refused a journal reservation was journaled with code 15 even when its credit check fails, against the lowest-code rule.
     - low
     - The credit is checked without a charge and code 11 is recorded. Code 15 means that every other check passed.
     - ``tests/top`` scenario ``journal_refusal_code``, ``tests/refmodel`` case ``journal and credit``. Failed on b299e4b (4 refused orders journaled with code 15) and on 188b972 (20), passes since the fix of ``journal_refusal_code`` (360c68a).
   * - DR-34
     - A feed datagram with a wrong UDP checksum updated the instrument table, and IP fragments were dropped without being counted or making the table stale.
     - medium
     - Fragments and datagrams whose non-zero UDP checksum fails are dropped, counted in ``FEED_DROPPED`` and count as a gap.
     - ``tests/unit/risk`` feed decoder cases, ``tests/top`` scenario ``feed_checks``, ``tests/refmodel`` test ``feed_fragment_and_udp_checksum``. Failed on b299e4b; passes since the feed decoder checks the UDP checksum and counts fragments (19a53fe). The IPv4 header checksum case passes on b299e4b.
   * - DR-35
     - Session word 7 bit 1 showed a host write of word 5 instead of a known return sequence, and bit 2 (return path unframed) always read 0.
     - low
     - The execution parser's session status drives both bits.
     - ``tests/top`` scenario ``session_status``. Failed on b299e4b; passes since 7366419.
   * - DR-36
     - Port counters were read only after spaced events, so a read during back-to-back frames was never checked.
     - low
     - A read during a burst must lie between the model's counts before and after it, less the frames still between the pins and the counter.
     - ``tests/top`` scenario ``port_counters_burst``. Passes on b299e4b (510 reads).
   * - DR-37
     - The risk lane relies on the parser's 9-cycle spacing of checks, and only a simulation stop guards it.
     - high
     - A hardware guard neuters and counts a check that arrives less than 9 cycles after the previous one.
     - ``tests/unit/risk`` testbench ``tb_risk_lane_close`` (``tb_risk_lane.v`` with ``CLOSE_CHECKS``). Failed on b299e4b, where the simulation stopped at the second check; passes since the guard (code 17, ``COUNT_CROWDED``, 55af931).
   * - DR-38
     - The playout skips a late decision for the frame on the wire by its owed count, but still writes the decision's frame, code and stamp into the slot. When a decision for the next frame has already made that slot valid, its frame number is overwritten, the entry is dropped at the next launch and the next frame's order is neutered as late.
     - medium
     - A skipped decision leaves the slot's fields alone.
     - ``tests/unit/playout`` case ``skip_over_next_frame_entry``. Failed on b299e4b (frame 3's order found no decision, check result 2 where 0 is due); passes since 19a53fe.
   * - DR-39
     - The watchdog lapses under traffic and the host keeps writing heartbeats. PLL A then loses lock for 2 us. The ``tx_clk`` reset clears the lapse, and 12 order frames leave the venue ports although the host never rearmed the watchdog.
     - high
     - A lapse survives a ``tx_clk`` reset and only a rearm clears it (specification, reset of ``tx_clk`` alone). The lapse register has no reset and holds its value while ``tx_rst`` is asserted.
     - ``tests/top`` scenario ``heartbeat_hold_pll_a``, failed on 188b972, passes since the fix of ``heartbeat_hold_pll_a`` (213fde6).
   * - DR-40
     - PLL B loses lock with two acknowledged orders resting on every lane. The core reset sweeps the open-order tables clear, while the credit engine keeps their notional. A duplicate of a resting token then passes and is charged again, and a later fill or cancel of the resting order finds no entry, so its notional stays reserved.
     - medium
     - The specification keeps block RAM contents, the open-order entries included, through a core reset. The table clears its tags only once after configuration, and a core reset does not start that sweep again.
     - ``tests/top`` scenario ``clock_loss_pll_b``. Failed on 188b972 (a token of a resting order sent again passed where it must be neutered as a duplicate); passes since the fix of ``clock_loss_pll_b`` (2fe4a54).
   * - DR-41
     - PLL A loses lock twice, 21 us apart. After the first loss the SDRAM is initialized again for about 100 us and records wait in the on-chip FIFO. The second loss clears that FIFO, and 56 of 332 records are neither drained nor counted in ``JOURNAL_LOST``.
     - medium
     - Every record lost to an ``sdram_clk`` reset is counted in ``JOURNAL_LOST`` (specification, reset of ``sdram_clk`` alone). When the record FIFO's write side is held without a ``core_clk`` reset, the intake adds the records pushed and not yet read out of the ring, and those it takes in the first held cycles.
     - ``tests/top`` scenario ``clock_loss_pll_a``, still a known miss, now on mismatches of the testbench and not of the design. At 188b972 its journal check reads 228 records drained and 100 counted lost against the model's 308, where it read 228 and 41 before the fix. The 20 over the model are undo records. On every lane the design undoes every frame that reaches the core while the transmit FIFO is held, because it knows that such a frame never left. The model keeps those that it decides before the relock, three a lane at each loss. The model undoes the frame that the second reset cuts on the venue port, which the specification keeps, because the testbench gives the model that frame's outcome before its transmit reset. ``COUNT_STOMPED`` therefore reads 7 a lane against the model's 2.
   * - DR-42
     - The specification did not say what a reset of ``sdram_clk`` or ``feed_clk`` alone does, nor how a frame on the wire ends at a ``tx_clk`` reset. The reference model forgot the feed sequence number on a clear, while the design keeps it, so a clear before the first datagram after a feed reset was followed by a gap.
     - low
     - Rules for both domains and for the cut frame are in the specification, and the model keeps the feed sequence through a clear.
     - ``tests/top`` scenarios ``clock_loss_pll_a`` and ``clock_loss_pll_c``
   * - DR-43
     - Venue-port frames at the least spacing: a one-byte client preamble followed by an 8-byte gap leaves 1 or 2 idle bytes on the venue port. The playout needed 2 idle cycles before a launch and dropped the next frame silently; a frame whose last bytes were still in the output stages when the next frame launched reported its outcome under the next frame's number, so its undo never ran and its resend was neutered as duplicates.
     - high
     - The playout launches after one idle byte, takes a frame's outcome from its own number and report flag captured with its last byte, and carries the transmit hold with each byte. The specification's Frame spacing section gives the least input spacing (9 byte times) and output gap (1 byte). A frame that still cannot leave is suppressed whole, reported stomped and counted in ``COUNT_SUPPRESSED``.
     - ``tests/unit/playout`` cases ``least_spacing``, ``least_spacing_outcome`` and ``least_spacing_hold``; ``tests/top`` scenarios ``short_preamble_spacing`` and ``bad_fcs_close_spacing``. All fail on d7927f8 and pass here.
   * - DR-44
     - Four lanes, a venue segment of 27 fills meeting a client segment of 27 orders: a second release result of the execution parser overwrote the first in its single hold register, so one fill released nothing, wrote no record and was not counted.
     - high
     - A second hold register keeps a release result that arrives while the first waits for the multiplier.
     - ``tests/unit/exec`` case ``release_pair``; ``tests/top`` scenario ``fill_segments_with_orders``. Both fail on d7927f8 and pass here.
   * - DR-45
     - A fill or cancel followed in its segment by unexpected rejects: the execution parser sent each record without looking at its intake hold register, so the next record replaced a waiting one and it was counted in ``JOURNAL_LOST`` while the ring had room. The host record source had the same gap.
     - high
     - Execution records wait in a 4-entry queue and leave only while the source's hold is empty, and a lookup starts only while the queue has room for every record still owed. A host credit command waits while the host record is held.
     - ``tests/unit/exec`` case ``record_hold``; ``tests/top`` scenarios ``exec_records_in_segment`` and ``exec_records_across_frames``. All fail on d7927f8 and pass here. The host source's gap was found by reading and has no test.
   * - DR-46
     - The bridge clock stops while a response goes out. The strobe registers kept WR_N low through the stop, so the chip took the header again at the first returning edge, while the same edge reset the sequencer, and the data word never followed.
     - high
     - WR_N, RD_N, OE_N and the bus enable are reset asynchronously, so they are inactive from the moment the bridge reset asserts, and a started response or packet is withheld.
     - ``tests/unit/bridge`` cases ``stop_sweep`` and ``packet_sweep``; ``tests/top`` scenario ``bridge_stop_response`` (60 stop times). All fail on d7927f8 and pass here.
   * - DR-47
     - 400 queued host commands offered back to back: the register block took a read in the cycle after it wrote a response into the last free place of the response FIFO, and the next response was dropped at the full FIFO.
     - high
     - ``command_ready`` stays low while a response is written. The FIFO watch of the testbench stops a run on any word dropped at a full FIFO outside a reset.
     - ``tests/unit/bridge`` case ``response_flood``; ``tests/top`` scenarios ``command_flood`` and ``command_flood_stalled``. All fail on d7927f8 and pass here.
   * - DR-48
     - Reads of unassigned offsets of the lane and journal blocks (0x0405, lane offset 0x007) returned 0xDEADBEEF and counted a bus error.
     - low
     - The lane answers every offset that none of its units holds, and the journal block every offset of its block, with 0.
     - ``tests/top`` scenario ``unassigned_offsets``. Fails on d7927f8 and passes here.
   * - DR-49
     - The crossing register table named the decision and outcome FIFOs without the playout's ``decisions`` generate block, so on a routed lane both rows matched nothing and the FIFOs' gray pointers and memory reads were unlisted.
     - medium
     - The rows name ``*_playout.decisions.decision_fifo`` and ``*_playout.decisions.outcome_fifo``.
     - ``flow/selftest.sh`` cases ``crossings_playout`` (an excerpt with one lane's FIFO names as yosys gives them; fails on the table of d7927f8) and ``crossings_playout_row`` (a planted wrong row, must fail).
   * - DR-50
     - The testbench allowed each lane 16 ns of latency spread and a 17 ns window, where the FPGA's share of the variation is 9 ns. ``make pnr`` packed the committed seed when nextpnr exited 0, which it does with the fabric clocks off the global lines.
     - medium
     - Each lane's spread must stay within 8.25 ns (8.0 ns of quantization and 0.25 ns of simulation tolerance), every latency within 8.25 ns of L. ``flow/bitstream.sh`` packs only when ``flow/timing_report.py`` passes the committed seed and one other seed.
     - Every top-level scenario; the spread check was seen to fail with ``TB_PLANT_EXTRA_CYCLE`` on ``drifting_clocks``. ``flow/selftest.sh`` cases ``pack_gate_globals``, ``pack_gate_alone`` and ``pack_gate_good``.
   * - DR-51
     - A segment that resumes an order cut inside its quantity (code 13) or a retransmitted order (code 12), then holds the start of a fresh order cut before its quantity: the fresh order inherited the resumed message's code and left with quantity zero, and so did every later order cut this way.
     - medium
     - Only the message resumed at a segment's start takes the carried code. A message that starts in the segment carries none.
     - ``tests/unit/parser`` case ``fresh_after_resume``; ``tests/top`` scenario ``straddle_prior_code``. Both fail on d7927f8 and pass here.
   * - DR-52
     - A one-byte payload scrubbed by the header parser (unknown session, sequence not yet known, SYN with payload, lost direction) left as 0xA3 with no TX_ER and a broken TCP checksum.
     - medium
     - The header parser stomps a one-byte payload scrub from the payload start. A SYN stomped this way still restarts its direction and marks it lost.
     - ``tests/unit/parser`` case ``single_byte_scrub``; ``tests/top`` scenario ``single_byte_scrub``. Both fail on d7927f8 and pass here.
   * - DR-53
     - An order cut after its token, then a gap, a SYN or a retransmission in place of its resume: no forced code 12 check was issued, and a retransmission gave one record where two are due.
     - medium
     - The session state marks a cut order whose token is complete and whose quantity has not all left. A SYN, or a segment with payload before or beyond the next sequence number, asks for its token and issues the forced check before its own messages. The reference model does the same.
     - ``tests/unit/parser`` cases ``resume_replaced`` and ``retransmission``; reference model test ``replaced_resume_forced``; ``tests/top`` scenario ``resume_missing_code``. All fail on d7927f8 and pass here.
   * - DR-54
     - The first, middle and last IP fragments of datagrams on a known session were all scrubbed, but ``COUNT_SCRUBBED`` counted only the first.
     - low
     - The scrub counter no longer drops a scrub that arrives in the cycle its frame's context opens.
     - ``tests/unit/parser`` case ``fragments_counted``; ``tests/top`` scenario ``fragment_scrub_count``. Both fail on d7927f8 and pass here.
   * - DR-55
     - After a core reset, session word 3 still read 1, and writing the tuple words alone made the old session valid again.
     - low
     - The valid bit is a register that the core reset clears, and both the register read and the parser take it from there.
     - ``tests/unit/parser`` case ``session_after_reset``; ``tests/top`` scenario ``session_valid_core_reset``. Both fail on d7927f8 and pass here.
   * - DR-56
     - Eight orders of one pair of candidate sets, each cut inside its quantity, so each is decided twice with code 13, and one Rejected from the venue for each: the second decision counted itself as a duplicate of the first's neutered-only entry, so the single reject left every entry live and a ninth order of the pair was refused with code 10.
     - high
     - The framer marks a decision whose quantity began in the earlier segment, and the risk lane neither enters nor counts it (specification, Open-order table and Journal).
     - ``tests/unit/risk`` bench case and planted fault ``lane_resumed_enters``; reference model test ``split_quantity_one_entry``; ``tests/top`` scenario ``straddle_reject_frees``. The scenario fails on d7927f8 and passes here.
   * - DR-57
     - Sixteen duplicates each of two orders stop the count at 15. A cancel of one and a fill to zero of the other released their notional but kept both entries live for good, so new orders with either token were neutered with code 9.
     - medium
     - A fill to zero, a cancel or an undo of its order frees a sticky entry, in the table, the reference model and the Murphi message model. The rejects still due then count as unexpected.
     - ``tests/unit/exec`` case ``sticky`` and planted fault ``sticky_kept``; reference model test ``duplicate_count_saturates``; ``model/credit_messages.m``; ``tests/top`` scenario ``sticky_entry_release``. The scenario fails on d7927f8 and passes here.
   * - DR-58
     - 66 orders of the smallest checked layout in one segment, or a frame of 62 orders with a bad FCS back to back with 62 good ones: the 64 undo entries of a lane ran out and passing orders were refused with code 10.
     - high
     - 512 undo entries a lane, derived in the specification's Outcome bus section (73 checked messages a segment at most, a stomped frame's backlog and the next two frames need 224). The undo record's session and instrument are kept in block RAM.
     - ``tests/unit/risk`` backlog and full-pool cases and planted fault ``lane_undo_64``; ``tests/top`` scenarios ``undo_room_segment`` and ``undo_room_backlog``. Both scenarios fail on d7927f8 and pass here.
   * - DR-59
     - Forced neuters journaled the instrument entry of the check, and frames cut 12 to 15 bytes into an order gave code 12 records with accounts taken from earlier messages or the FCS.
     - medium
     - Codes 12 and 13 journal instrument and notional 0. The account is journaled only when its field was complete in data the parser framed, that is before a cut frame's first FCS byte or in the committed session state of an announced resume. A retransmission's code 12 record carries account 0.
     - ``tests/unit/risk`` forced-record cases and planted faults ``lane_forced_instrument`` and ``lane_forced_account``; ``tests/unit/parser`` case ``forced_account_frame_end``; ``tests/top`` scenarios ``forced_record_fields`` and ``forced_record_frame_end``. Both scenarios fail on d7927f8 and pass here.
   * - DR-60
     - A 100 ms limit of 2: an order cut inside its quantity (two code 13 decisions) or a retransmission (code 12) counted in the rate slices, so the session's next valid order was neutered with code 7.
     - medium
     - Forced checks stay out of the rate buckets.
     - ``tests/unit/risk`` rate case and planted fault ``lane_counts_forced_rate``; ``tests/top`` scenario ``forced_rate_count``. The scenario fails on d7927f8 and passes here.
   * - DR-61
     - The oscillator stops while lane 0's orders of one pair of candidate sets are in flight. A lookup whose commit the core reset dropped kept its reserved way, so after every order was cancelled one of eight new orders of the pair was refused for space.
     - medium
     - Operations already inside the open-order table finish through the reset, and afterwards the table closes every lookup whose commit the reset dropped, freeing its way and taking back its count.
     - ``tests/unit/exec`` case ``reset`` (16 reset offsets) and planted faults ``drain_counts``, ``reset_cuts_writes`` and ``reset_cuts_commits``; ``tests/top`` scenario ``core_reset_way``, which reaches the case only while the reset falls 650 to 1,050 ns into its frame. The scenario fails on d7927f8 and passes here.
   * - DR-62
     - One segment of 64 own heartbeats, a fourth session whose tuple folds to the same 8-bit signature as three others, or a retransmission framed from a log of 18 or more starts: the framer's six cycles a message start, the one-by-one candidate check or the four-cycle log probe outlasted the 21-cycle lead of the parser's output stage, and legal segments and every resend of them were stomped.
     - high
     - The session match compares all 16 tuples byte by byte as the header arrives. The log search reads the oldest entry first and probes in 3 cycles, started once the session and sequence are known (16 cycles at most). The framer fills the next header ahead and passes a shared word in one cycle. Loader reason 13 refuses messages shorter than the framer takes at line rate. The specification derives each bound against the lead (Lead of the output stage).
     - ``tests/unit/parser`` cases ``heartbeats_at_line_rate``, ``shared_signature``, ``log_search_depth`` and ``shortest_length_at_line_rate``; ``tests/top`` scenarios ``heartbeat_runs``, ``short_message_runs``, ``shared_session_signature``, ``shared_session_signature_16`` and ``retransmission_long_log``. All fail on d7927f8 and pass here; ``runs/parser-lead`` has the margins.
   * - DR-63
     - After the exact session match went in, a resumed cut order's state rows were read only once the whole tuple had been compared, so its token request and check slipped by a cycle and left 6 ``tx_clk`` cycles of decision margin against 7.
     - high
     - The header parser reads rows 0 and 1 of the lowest session matching the first 10 tuple bytes while the rest is compared, and drops the reads in flight when the complete match differs.
     - ``tests/top`` margin check in every scenario (``straddle_prior_code`` and ``forced_rate_count`` 9 cycles, worst of the short set 7); ``tests/unit/parser`` case ``venue_port_sessions``; ``runs/parser-margin``.
   * - DR-64
     - A frame whose IPv4 end falls in its last four bytes put its FCS where the order parser takes message bytes, so an order of a 36-byte layout sent without its last four bytes was checked in full with the first FCS byte as its account, charged to that account until the undo, and neutered without its leading word adjusted. A frame that ends further before its IPv4 end did the same to any order whose fields met its FCS.
     - high
     - Every check waits until 4 bytes have arrived behind its last checked byte, its account and its trailing word, or its frame has ended. A checked order with such a field in the FCS becomes a code 13 neuter on its leading word, or code 12 when no quantity byte is message data, and an account there is journaled as 0. The loader refuses a trailing word more than 6 bytes after the quantity start (reason 10), so the wait stays within the decision deadline. A cut order whose quantity lies wholly in the FCS gets code 13 on its leading word, which Malformed and lost framing allows because the frame is stomped and its decisions undone.
     - ``tests/top`` scenarios ``checked_fields_in_fcs``, ``checked_fields_in_early_fcs`` and ``held_checks_line_rate``; ``tests/unit/parser`` cases ``datagram_end_in_fcs``, ``frame_end_in_fields``, ``loader_trailing_reach``, ``frame_end_early_in_datagram``; reference model tests ``datagram_end_in_fcs`` and ``layout_trailing_reach``; ``runs/fcs-fields``.
   * - DR-65
     - A checked layout whose last checked byte lay 5 bytes after the quantity start (``G`` of 6) was accepted by the loader, where the reason table and the reference model refuse it with reason 4.
     - low
     - The loader refuses it with reason 4.
     - ``tests/unit/parser`` case ``loader_g_boundary``, reference model test ``layout_g_boundary``.
   * - DR-66
     - Four lanes each undoing a 27-order stomped frame: lanes 0 to 2 kept the shared undo record source busy, lowest lane first at one record every third cycle, so lane 3's undo stalled for about 2 us and its resend of the same tokens was neutered as duplicates.
     - high
     - The undo source passes its turn from lane to lane and carries one record every 2 cycles.
     - ``tests/top`` scenarios ``undo_contention`` and ``bad_fcs_undo``; ``runs/undo-contention``.
   * - DR-67
     - A resend counted as a duplicate before the undo of its stomped original, in a frame stomped in turn: the original's undo kept the entry for the duplicate with count 0, and the duplicate's undo left it, so the token stayed refused for an order the venue never saw.
     - high
     - The undo of a counted duplicate frees a neutered-only entry whose count is already 0. An accepted entry at count 0 is kept, which errs towards holding credit.
     - ``tests/top`` scenario ``undo_counted_duplicate``, reference model test ``undo_of_counted_duplicate``, ``tests/unit/exec`` ``collision``; ``runs/undo-contention``.
   * - CR-01
     - With the parser at the left, the open-order table at the right and the credit engine in the middle, the farthest lane needs three transport stages (about 33 ns) on the deadline path, more than the room under 600 ns.
     - high
     - The open-order lookup starts on the parser's token request, at least 8 cycles before the check, and a layout whose token ends less than 16 bytes before the quantity is refused (reason 12). Every ``core_clk`` input from another unit is registered, and the transmit hold is registered per lane. The cut orders lost margin to the token lead, so :math:`L` rose from 568 ns to 584 ns. No transport stage was added.
     - ``tests/unit/parser`` case ``loader_token_lead`` passes; ``tests/top`` margin check (no decision under 7 ``tx_clk`` cycles) passes in the short and long sets at 55af931, worst 7 cycles; the specification's Decision deadline table lists the stages. No placed estimate has yet shown where a transport stage is needed.
   * - CR-02
     - Four full-height lane bands do not match the pins, which lie in rows 26 to 65, and put the credit engine far from the outer lanes.
     - high
     - The deadline path stays in rows 24 to 71 and the storage read off it goes to the outer block RAM rows (specification, Floorplan).
     - Region table in the specification. Not covered in a placement: the client region needs 33,898 logic cells on 13,728 sites, so ``make pnr`` places without regions by default.
   * - CR-03
     - Block RAM columns squeeze the parser logic, and nextpnr stops with no legal placement when a region is over-full.
     - medium
     - Each region's cells are counted against its sites before placement, and a run with an over-full region stops at once.
     - ``flow/regions.py``, seen failing on ``tests/cases/flow/regions_full.txt`` in ``flow/selftest.sh``. A set of overlapping regions that gave the parsers the left third stopped strict legalisation for more than 4,000 s (``runs/full-pnr``).
   * - CR-04
     - The upgrade reserve was a tenth of the budget rows (about 1,100 LUTs), not of the built units (about 3,400 logic cells).
     - medium
     - The reserve is a tenth of the built parsers and playouts, counted in their regions.
     - Region report of ``flow/regions.py`` (growth column) and the specification's Floorplan: with the reserve the design needs about 82,500 of 83,640 logic cells, 99%, against the aim of 80%. Not met.
   * - CR-05
     - A full pass does not fit a working session, and a seed stuck in legalisation holds the run with no summary.
     - medium
     - Every seed's placement and routing run under a cap in ``make pnr``, a capped seed fails and the others are still summarized; router1 and router2 were compared on one placed seed.
     - ``tests/cases/flow/timing_capped`` in ``flow/selftest.sh``; ``runs/router-compare`` (router2 diverged, router1 kept); the capped four-seed run in ``runs/full-pnr``.
