# Reference model notes

The reference model computes, for every frame a lane receives, the bytes that leave the other port, the decisions, the journal records and the state of the credit, instrument and open-order tables. It works one whole frame at a time and takes the arrival time of the frame in nanoseconds. Effects that depend on cycle timing inside the gateway (underrun, a lane fault in mid-frame, a late decision) are reported to the model by the testbench through `playout_outcome`, which undoes a stomped frame and counts late decisions.

The public interface is `refmodel.h`. Build the model from `gateway.cpp` and `frames.cpp` with `g++ -std=c++17 -O2`. `run.sh` builds `build/refmodel/librefmodel.a` (or into the folder named by `REFMODEL_BUILD`), runs the unit tests and then checks that the checksum tests fail on a planted fault.

## Use

| Call | Purpose |
|---|---|
| `write_register`, `read_register` | the register map of the interface document, so every bridge write can be mirrored |
| `load_own_layout`, `own_layout` | FRAMING and the layout words of the own order-entry protocol |
| `order_frame` | client to venue frame: output bytes, byte roles and slots, decisions, stomp and scrub |
| `venue_frame` | venue to client frame: bytes unchanged, execution effects |
| `feed_frame` | datagram on the feed port |
| `playout_outcome` | a frame the playout unit stomped, and its late decisions |
| `core_reset`, `transmit_reset` | PLL B or PLL A losing lock, as the specification's reset table says; after a `tx_clk` reset every frame whose outcome is not yet reported keeps its charges and entries |
| `OutFrame::render_late` | the bytes when some decisions were late and neutered at playout |
| `make_tcp_frame`, `make_order`, `make_executed`, `make_feed_payload` and others | stimulus with correct IPv4 and TCP checksums and FCS |

Compare journal records with `same_except_time`, because the time stamp depends on cycle timing. `OpenOrder::sticky` is set once the duplicate count has reached `duplicate_limit` (15).

## Choices where the specification is silent

Each item reads "the specification does not say X; the model does Y". Every choice errs towards neutering.

### Framing and segments

1. Which fields are checked. The model treats token, account, instrument, side, price and quantity as the checked fields, because the duplicate check needs the token. `G` and field completeness cover all six.
2. When a compensation word counts as being in the segment. Only a whole word does, so a trailing word cut by the segment end lies in the next segment and forces code 13. The model stomps whenever a neutered order has quantity bytes and no whole word in the segment, even if those bytes are already zero, except for a word in the FCS of a frame cut inside its datagram (item 42).
3. How a split quantity is counted. Each decision of a message with quantity bytes in two frames (the second marked as a continuation) is counted in COUNT_NEUTERED, and the slot is given once per message.
4. When a code 13 neuter is entered or counted. The open-order rules run in the frame in which the token becomes complete, and that frame's undo list takes the item. Since the loader requires the token to end 16 bytes before the quantity, no valid layout completes the token later than the decision. The decision of the continuation (quantity bytes in a later frame) neither enters nor counts, as the specification states.
5. A disabled lane. It gives code 14 like a lane fault, as an ordinary check that counts in the rate slices.
6. Retransmitted orders. Every checked message that begins before the old next sequence number and has quantity bytes in the segment is neutered with code 12, including one that passed in its original frame and one that runs past the old next sequence number.
7. What the message log holds. The model logs a message start once its header is complete. A header that straddles the old next sequence number is framed from the straddle state.
8. Where a scrub starts when the unaccounted message began in an earlier segment. The model scrubs from the first payload byte of the current segment.
9. Scrubs that mark no direction lost. An IP fragment, a short TCP header and an unknown session are scrubbed without a lost mark, because no session direction is framed for them and no sequence number advances.
10. Checksums and tags on the order path. The IPv4 header checksum, the received TCP checksum and the VLAN ID are not checked.
11. Classes in the wrong direction. Execution classes (acknowledge, fill, cancelled, rejected) on the order path are scrubbed. Client classes on the return path are framed and ignored.

### Layout loader

12. Field widths and the token lead. The loader checks the widths (reason 11) of the fields each class uses, as the specification lists them for the length rule. A token that ends less than 16 bytes before the quantity start gives reason 12, which the reason table of the specification does not list yet, and it is checked after reason 10.
13. Equal buy and sell values. They are not rejected, and the side byte is taken as buy.

### Checks and tables

14. Credit after a host write (the specification refers to a credit model document that does not exist yet). Headroom becomes limit minus open minus filled, saturated. A zero notional fails the credit check on negative headroom, and, as the specification requires, on an account whose limit is 0.
15. A neutered order whose candidate sets are full. It is not entered, so its reject is counted as unexpected.
16. How a kept entry ends. A Cancelled, or a fill that leaves zero open quantity, with n duplicates outstanding turns the entry into a neutered-only entry that is not acknowledged and counts n - 1. The ordinary reject rule then frees it at the n-th reject. A sticky entry is freed by its cancel or fill to zero, as the specification states, and later rejects of its token count as unexpected.
17. Undo of a counted duplicate. It decrements the count, except on a sticky entry. A neutered-only entry whose count is already 0 stands for that duplicate alone, and its undo frees it as the duplicate's reject would. An accepted entry whose count is already 0 is left as it is. The undo of an order keeps its entry for outstanding duplicates like a reject, and frees a sticky entry.
18. Way within a set. A new entry takes the lowest free way.
19. COUNT_REFUSED counts orders whose recorded code is 10.
20. Rate slice timing. A message is timed at the arrival of its last checked byte (arrival plus 8 ns per byte), and its slice is the `core_clk` cycle count from reset (0.09 cycles per ns) divided by the slice length. A slice length of 0 is taken as 1.
21. Late decisions (code 16). No journal record is written, and COUNT_LATE counts each late decision.

### Journal

22. Bit 127 is the first byte of `encode`.
23. Fill, cancel and reject records carry the released notional, the entry's account and instrument 0 (the entry holds no instrument). Accepted writes no record, and an Accepted that finds no entry is counted as unexpected like any other execution message. An unexpected fill, cancel or reject writes a record with account and notional 0.
24. Undo writes one record per undo item (charged order, neutered-only entry, counted duplicate), with the released notional.
25. The open-order rules of a code 13 neuter use every field that is complete. The record of a code 12 neuter of retransmitted bytes carries account 0, because the parser captures no fields from them. The code 12 record of a cut order whose resumed segment does not come carries the account when that field was complete in the earlier segments.
26. A host record is written for every credit write, limit add and lock clear, with the new limit as notional, lane 0 and session 0.

### Return path

27. A return frame with a bad FCS or RX_ER counts in PORT_TX_STOMPED of the client port. Bytes before the next sequence number are ignored, and bytes beyond it are framed from the straddle state, so the return path needs no message log. A SYN with payload and a forbidden type also mark the return path unframed.

### Order path outcomes

28. Bad received FCS. The decisions are taken and then undone, and the sequence state (next sequence number, straddle state, log) stays as it was. Rate counts stay.
29. A stomp for a missing compensation word or a single-byte scrub still advances the sequence number (the FCS was good) and undoes the frame at once, so its retransmission is neutered.
30. A stomp beyond the next sequence number or for an uncovered retransmission makes no decision and changes no sequence state.
31. Frames that arrive while the watchdog has lapsed are not sent, and their undo lists are applied. They are counted in COUNT_STOMPED, because a suppressed frame is reported stomped so that its undo runs, but not in PORT_TX_STOMPED, which counts frames sent. An order whose check comes after the lapse is neutered with code 14 even when its frame arrived before it. The check is taken 160 ns after the arrival plus 8 ns per byte up to the last checked byte (preamble, RX pins to core word and field capture).

### Feed, faults and registers

32. On the feed port, any frame with a bad FCS or RX_ER is dropped and counted as a gap whatever it carries, and so is an IPv4 frame with a bad header checksum. The entry count fits when 8 + 12 x count is at most the UDP length less 8. A UDP length beyond the IPv4 payload is dropped. Entries with an instrument of 8,192 or more are skipped.
33. A taken datagram whose sequence number is not the last plus one (a repeat included) sets the gap, and its entries are still written. The first datagram after reset sets the sequence, and a clear keeps it (specification, reset of `feed_clk` alone).
34. Silence is measured from the last taken datagram, the FEED_SILENCE write or a clear, and the table goes stale when it is strictly longer. A clear while the link is down sets "link lost" again. FEED_STALE bit 0 is set with any cause.
35. The watchdog lapses when the time since the last heartbeat, rearm or WATCHDOG_TIMEOUT write reaches the timeout, and stays lapsed until rearmed.
36. A lane fault stays until rearmed, and a rearm is ignored while the cause is present.
37. Reset values: lane disabled, layouts and sessions invalid, watchdog, feed silence and feed port 0, credit records and instrument entries zero.
38. A write of session word 4 or 5 loads the next sequence number and clears the straddle state, log and lost flag of that direction. Other session writes keep the sequence state. Writes take effect before the next frame.
39. INST_COMMAND bit 0 writes the host columns and bit 1 reads the entry. CREDIT_STATUS shows only bit 1 (lock of CREDIT_ACCOUNT after the last command).

### Domain resets

40. A core reset keeps the credit records, the instrument entries, the open-order tables, the journal written so far and a watchdog lapse, and starts every other state from its reset value with every lane in fault. Undo lists are cleared, so an order charged before the reset keeps its notional. The feed link stays as the testbench last set it.
41. A transmit reset only restarts the watchdog count from the time the testbench gives, which is when PLL A locks again. Frames lost to the reset and code 15 neuters while the journal is held are the testbench's to report (`playout_outcome`, `set_journal_full`).

### Frames cut inside their datagram

42. Which orders of such a frame had their token request. The model gives a code 12 record, counted in COUNT_NEUTERED, to the order open at the data end when its token ends within the frame's last word, at least one of its quantity bytes lies before the IPv4 end, and none of the quantity bytes left in the frame is data. The last word counts because the parser takes the FCS and the rest of that word as message bytes. This covers an order resumed from the session state and the second decision of an order cut inside its quantity. An order whose quantity starts beyond the IPv4 end asks for its token with its resume, so the cut frame gives it nothing. The record carries the account when that field is complete in the data or in the session state, and the check changes no entry. The model takes no slot for an order cut before its token, while the parser numbers it at its start. The parser takes the FCS bytes only as far as its framer has got when the frame end reaches it, so a token that ends in them can go without its request. The model follows the specification there. An order cut by its IPv4 end (one with a checked field or its trailing word reaching past that end) whose quantity bytes before the IPv4 end all lie in the FCS gets code 13 instead, as the parser decides it at the segment end. Its record carries the account when that field is complete in the data, its entry is entered and undone with the frame, and its leading word is the compensation word. Only the leading-word bytes ahead of the FCS take the compensation roles, and they stay unchanged because no quantity byte is zeroed. The frame is stomped from the high byte of that word when the byte is data, because playout stomps a leading word whose quantity sum never completes, and otherwise from its first FCS byte. When some of those quantity bytes lie beyond the frame end, the order keeps the code 12 record above. A forced neuter whose trailing word lies past the data and within the FCS, with no other word in the segment, has its quantity zeroed without compensation, and the frame is stomped from its first FCS byte only. A trailing word that reaches beyond the frame end leaves the stomp for a missing word of item 2.

## Tests changed with the specification

Two expectations changed when the straddle rule gained the trailing word. In `compensation_segment_cuts`, cuts 32 and 33 of the own order (quantity in the first segment, trailing word not whole in it) now give code 13 on the leading word and are never stomped, where the failing order used to be stomped and the passing one passed. In `compensation_three_segments`, code 13 is now expected for any cut from 29 to 33.

The tests `straddle_trailing_word_next_segment`, `forced_neuter_open_order_rules`, `duplicate_count_saturates` and `cancel_with_duplicate_then_token_reuse`, and the new cases of `layout_rejections`, were built once against the previous model (its `gateway.cpp` with the current header) and each failed, with 171, 21, 14, 33 and 5 failed checks. On that model the reused token passed and the stale reject released it, the 17th reject released a live order, and a code 13 order with no live entry entered nothing.

The frame rules for stacked tags, IPv4 headers, short TCP headers and frames over 2,047 bytes, the stomp of a bad return frame and the code 13 record of a split quantity later went into the specification. Three tests changed with them. `venue_frame_split_and_bad_fcs` now expects the bad return frame stomped at its FCS with the regenerated FCS inverted. `compensation_field_positions` uses a 3-byte token, because the 8-byte one ended less than 16 bytes before the quantity. The part of `forced_neuter_open_order_rules` that completed the token after a code 13 decision now expects its layout refused, because the token lead rule no longer lets such a layout load. Built against the previous `gateway.cpp` with the current header, the new tests failed with these counts of failed checks: `venue_bad_fcs_stomped` 9, `continuation_record_account` 6, `unusable_headers` 6, `oversized_frames` 7, and `layout_rejections` with its new cases 7. Of the changed tests, `venue_frame_split_and_bad_fcs` and `forced_neuter_open_order_rules` failed with 2 each, while `compensation_field_positions` passed there.

`cut_frame_forced_record` was built against the previous `gateway.cpp`, which wrote no record for the check left by a frame cut inside its datagram, and failed with 99 failed checks. There, every frame cut 7 to 28 bytes into an order and every resumed order cut before its quantity gave no code 12 decision, record or count.

## Planted fault

The checksum tests were seen to fail on a bad compensation. Built with `-DREFMODEL_PLANTED_FAULT`, the model adds Q unswapped to a word at an odd offset and writes the scrub sum unswapped. `run.sh` builds that variant and requires each of `compensation_field_positions`, `compensation_segment_cuts`, `compensation_three_segments`, `scrub_compensation` and `straddle_trailing_word_next_segment` to fail, and it fails itself if any of them passes. On the last run they failed with 1,536, 183, 723, 12 and 24 failed checks, and every failure printed was a frame whose TCP checksum did not match (the runner prints the first eight of each test).

The three-segment test was also seen to fail (1,482 checks) on a copy of the model that wrongly marked a message continuing from an earlier frame as retransmitted.
