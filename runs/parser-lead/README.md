# Order parser against the lead of its output stage

The order parser stomps a payload byte that its framer has not passed 21 `core_clk` cycles after the byte's word entered the parser (specification, Lead of the output stage). Three parts could outlast that lead: the session lookup, which verified candidates of an 8-bit signature one after another at about six cycles each; the log search, a binary search at four cycles a probe that started once the session was verified; and the framer, which spent six cycles on each message start while an 8-byte message arrives every 5.76.

The session table now keeps the active tuple of each session in a byte RAM of its own and compares every session with each tuple byte as it arrives, so the match is exact and its time does not depend on the tuples. The log search takes three cycles a probe, reads the oldest entry as it starts, starts as soon as the session and the sequence number are known, and hands its answer straight to the descriptor. The framer fills the next header from the decode of the one before, and passes the first byte of a message together with the last byte of the one before when they share a word. The loader refuses messages shorter than the framer takes at line rate (reason 13).

## Margins

Each unit case was run with `PARSER_DELAY` lowered one cycle at a time (`PARSER_DELAY=N PARSER_CASES=name bash tests/unit/parser/run.sh`). The margin is 24 less the lowest `DELAY` at which the case still passes. The four new cases fail at `DELAY` 24 on d7927f8, so they have no margin there.

| Case | d7927f8 | After |
|---|---|---|
| `one_order_per_frame` | 14 | 14 |
| `shared_signature` (16 sessions, one signature) | fails | 14 |
| `log_search_depth` (32 starts, the oldest answer) | fails | 4 |
| `heartbeats_at_line_rate` (240 and 236 heartbeats) | fails | 11 |
| `shortest_length_at_line_rate` (280 messages of 7 bytes) | fails | 13 |
| `cuts_at_every_byte` | 8 | 7 |
| `packed_segments` | 12 | 11 |
| `retransmission` | 6 | 10 |

The cut orders lost a cycle because the state rows of a session are now read after the byte compare ends, about 5 cycles after the venue port, where the old lookup read them behind its first candidate's tuple rows.

## A longer lead

The lead was not raised. In the top-level testbench (`order_parser` with a larger default `DELAY`, d7927f8 RTL otherwise):

| `DELAY` | `order_line_rate` | `packed_segments` | `drifting_clocks` |
|---|---|---|---|
| 26, 28, 30 | pass | pass | not run |
| 32 | pass | pass | pass |
| 33 | fail, order frames underrun from byte 6 | fail | not run |

```
  FAIL at 159073.0 ns: venue0 frame 1 [line-rate order 0]: TX_ER 1 from byte 6, model stomp 0 from byte 0
```

## Timing and size out of context

`SEEDS="1 2 3" JOBS=3 OOC_DIR=build/ooc-units bash runs/ooc-units/run.sh parser`, the same command on both RTL versions:

| | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|---|
| d7927f8 | 105.31 | 104.14 | 107.32 | 7,593 | 3,926 | 92 |
| after | 102.72 | 103.05 | 104.12 | 7,926 | 3,717 | 124 |

The critical paths are the ones of d7927f8: the layout row read into `look_bad` (seed 1), the loader's span checks into the type store (seed 2) and the loader's own type compare into `look_index` (seed 3), each with about 7 ns of routing. A first form, which loaded the fill position from the layout row in the decode, reached only 90.3 to 97.5 MHz; the position now comes from the registered length field. The 16 tuple RAMs add 32 LUT RAM cells a lane, and the signature registers they replace free about 200 flip-flops.

## Not checked

The full-length testbench and the whole-design synthesis and placement were not run on this RTL, and `doc/resources.rst` was not regenerated.
