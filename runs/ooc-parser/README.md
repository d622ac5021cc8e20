# Order parser out of context

One lane's order parser (`order_parser`, default `DELAY` of 24) was synthesized with `synth_ecp5 -nowidelut` and placed and routed alone on the LFE5U-85F-8BG756 with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120`. You repeat the run with `runs/ooc-parser/run.sh` (seeds in `SEEDS`, default 1 2 3). Its outputs go to `build/parser/ooc`.

## Result

The 120 MHz target is not met. The parser closes at 103 to 109 MHz depending on the seed, which is above the 90 MHz `core_clk` but leaves less headroom for the full-chip placement than the target asks.

| Seed | Fmax (MHz) | 120 MHz | Critical path |
|---|---|---|---|
| 1 | 108.58 | not met | lookahead hold of the leading bytes into the position flags |
| 2 | 109.36 | not met | lookahead position into the header window enables |
| 3 | 103.52 | not met | input tag through the framer's advance into the instrument request |

The unit is far above its row of the customer table (1,500 LUTs and 1 block RAM per parser), so it is reported here and not trimmed.

| Resource | Used | Budget | Ratio |
|---|---|---|---|
| LUT4 after synthesis | 6,059 | 1,500 | 4.0 |
| CCU2C carry cells (two LUT positions each) | 1,058 | | |
| LUT RAM (TRELLIS_DPR16X4) | 69 | | |
| LUT positions after packing (TRELLIS_COMB) | 9,451 | 1,500 | 6.3 |
| Flip-flops | 5,016 | | |
| DP16KD | 2 | 1 | 2.0 |

The two block RAMs hold the message-start log (16 sessions of 32 entries of 36 bits, a full block) and the host copy of the layout and session words with the live session state (512 words of 32 bits). The log alone fills the budgeted block.

## What limited the clock

The first routed run reached 45 MHz. Its critical path went from the segment start state through the layout LUT RAM into the part planner's adders and on into the field-capture registers (22 ns). The loader rules, the log search comparison behind the block RAM output (4.1 ns clock to output) and the session RAM output behind the lookup decisions followed at 55 to 80 MHz.

Each was cut by registers: the planner got two stages, the loader four, both block RAM outputs are registered before any comparison, field capture works from per-field distance registers instead of subtracting offsets every byte, and the position, offset and framing comparisons are kept as registered flags. The tail of the fixed delay line takes its frame context one stage early so that its byte roles are ready without lengthening the delay.

A later change shortened the lookahead so that a segment's first order reaches its check request 2 cycles after the word with its last quantity byte, as the decision budget assumes. Its first form extracted the type and length through the whole header window in the cycle of the last byte and dropped the clock to 76 MHz. The type and length bytes are now caught as they are written, which brought it back.

| Run | Fmax (MHz) | Critical path |
|---|---|---|
| first routed run | 45.5 | segment start, layout row, planner, field capture |
| planner and loader pipelined | 81 | field capture after the offset adder |
| distance registers, RAM outputs registered | 93 | header word decisions, log search |
| before the lookahead change, seed 1 | 110.5 | lookahead position multiplexer |
| lookahead through the whole window, seed 1 | 75.8 | window merge, type extraction, length adjustment |
| final, seeds 1 to 3 | 103.5 to 109.4 | see the first table |

No run was made with the other lanes present.

## After the area rework

The reworked parser was placed alone with `flow/ooc_unit.sh order_parser 90` (one seed each) while the framer and the conformance fixes were made. The logs were not kept.

| RTL | Fmax (MHz) | Critical path |
|---|---|---|
| before the framer rework (1650bba) | 97.39 | message offset into the field capture enables |
| framer rework (e27bc5e) | 93.60 | message offset, field-distance subtract, lane decode, instrument and token capture enables |
| conformance fixes (7483640), same placement flow, before and after | 95.08 and 96.22 | no longer from the framer's offset register |

All three meet 90 MHz alone and miss the 120 MHz target. In the whole design the parser's check request to the open-order table is the `core_clk` critical path (`runs/full-pnr`).
