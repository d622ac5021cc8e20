# Checked fields in the FCS of a frame cut inside its datagram

A frame whose IPv4 total length runs past its data puts its FCS, and the rest of its last word, where the order parser takes message bytes. The parser learned that those bytes were the FCS only at the frame's last word, so a checked field that ended there completed as message data. With a 36-byte layout whose one-byte account and trailing word are the last message bytes, a frame sent without its last four message bytes had its order checked in full with the first FCS byte as its account, charged to that account until the undo, and neutered without the leading word being adjusted. The same held for the account of a forced code 13 check, and for the account of a stray code 12 check in a frame stomped before its last word arrived.

## Fix

Every check now watches its frame until the fields it needs are known to lie before the FCS: the last checked byte and the trailing word of a checked order, and the account the check carries. The order parser keeps the last byte known to be message data: while the frame arrives, every byte more than 4 before the end of its words, and at the frame end the byte before the FCS. A check leaves at once when that bound was 8 bytes ahead of the framer a cycle earlier. Otherwise it waits until the bound passes its fields or the frame ends. A checked order with its last checked byte or trailing word in the FCS is neutered with code 13. An account there is dropped, and a trailing word there hands the compensation to the leading word, which the framer stores as a spare role that the tail turns into the compensation word of a marked slot.

A first form bounded every check by the input alone. It moved every decision at the input edge by about 7 `core_clk` cycles, which cut the margin of orders at line rate from 19 to 10 `tx_clk` cycles and lost `bad_fcs_undo`, whose resend of the same tokens right after a stomped frame then met the undo backlog (the specification allows two frame times for it). The kept form counts, for a checked part, every byte up to 5 before the IPv4 end as data, so only fields in the last 4 bytes of the datagram wait, and a trailing word only when it ends at most 5 bytes after the quantity start. No check then waits for a byte more than 9 after the quantity start, as the own layout's trailing word already did. A stray check keeps the exact bound.

## Results

| | 3af1ecd | After |
|---|---|---|
| Parser unit cases (`bash tests/unit/parser/run.sh`) | 24 passed | 26 passed, 1 known miss |
| Reference model tests (`bash tests/refmodel/run.sh`) | 45 passed | 46 passed |
| Top-level short set (`TB_JOBS=3 make -C tests/top tb`) | 84 passed, 1 known miss | 84 passed, 1 known miss |
| Worst decision margin of the short set (`tx_clk` cycles) | 7 (`retransmission_long_log`) | 7 (`retransmission_long_log`) |
| Packed logic cells (`bash flow/synth.sh && bash flow/pack.sh`) | 80,870 | 81,673 |
| Flip-flops after packing | 65,930 | 66,202 |

`frame_end_in_fields` and `datagram_end_in_fcs` fail on 3af1ecd and pass after the fix. On 3af1ecd the first gives `check 4 force 0, expected 13` and the second `check 1 force 0, expected 13`, each with the leading word left at role 0 (`frame 1 byte 80 role (0, 0), expected (2, 1)`). `datagram_end_in_fcs` in the reference model passes on the model as it stands and fails on a copy that frames up to 4 bytes past the data end (code 11 with account 196). The model already frames a cut frame up to its data end, so it needed no change.

The short set's worst margin per scenario changed only where a field lies in the last 4 bytes of its datagram:

| Scenario | 3af1ecd | After |
|---|---|---|
| `mss_cuts_client` | 9 | 8 (the order cut 36 bytes in, whose trailing word waits for the FCS) |
| `undo_room_segment`, `undo_room_backlog` | 20 | 14 (the last order of each segment, trailing word at its end) |

In the parser unit bench, a one-order frame of the 36-byte layout has its check 8 to 9 cycles after the word with the first quantity byte, against 5 before. The own layout stays at 3 to 4. Lead margins (24 less the lowest `PARSER_DELAY` from which the case passes at every higher value, 24 down to 8) are the same as at 3af1ecd for every earlier case. The new cases `frame_end_in_fields` and `datagram_end_in_fcs` have 13 and 14.

The parser grew by about 200 logic cells a lane. Forms of one five-bit compare that differ only in how they are written packed at 81,585, 81,673 and 81,725 cells, so the figure carries about 100 cells of mapping spread.

## Not covered and not run

`frame_end_early_in_datagram` is listed as a known miss. A frame that ends more than 4 bytes before its IPv4 end still completes a checked order whose last checked byte or trailing word lies in its FCS. An order whose FCS covers every quantity byte is neutered with code 13 on its leading word where the specification gives code 12. Also uncovered: a trailing word that ends more than 5 bytes after the quantity start and is alone in the FCS (the order is decided as checked), and the spare of a forced neuter (its trailing word in the FCS leaves the zeroed quantity without compensation). The order parser's out-of-context Fmax, the full-length testbench and placement were not run.
