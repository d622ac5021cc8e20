# Order parser out of context

One lane's order parser (`order_parser`, default `DELAY` of 24) was synthesized with `synth_ecp5 -nowidelut` and placed and routed alone on the LFE5U-85F-8BG756 with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120`. You repeat the run with `runs/ooc-parser/run.sh` (seeds in `SEEDS`, default 1 2 3). Its outputs go to `build/parser/ooc`.

## Result

The 120 MHz target is not met. The parser closes at 105 to 114 MHz depending on the seed, which is above the 90 MHz `core_clk` but leaves less headroom for the full-chip placement than the target asks.

| Seed | Fmax (MHz) | 120 MHz |
|---|---|---|
| 1 | 110.52 | not met |
| 2 | 104.71 | not met |
| 3 | 114.22 | not met |

The unit is far above its row of the customer table (1,500 LUTs and 1 block RAM per parser), so it is reported here and not trimmed.

| Resource | Used | Budget | Ratio |
|---|---|---|---|
| LUT4 after synthesis | 5,877 | 1,500 | 3.9 |
| CCU2C carry cells (two LUT positions each) | 971 | | |
| LUT RAM (TRELLIS_DPR16X4) | 69 | | |
| LUT positions after packing (TRELLIS_COMB) | 9,015 | 1,500 | 6.0 |
| Flip-flops | 4,937 | | |
| DP16KD | 2 | 1 | 2.0 |

The two block RAMs hold the message-start log (16 sessions of 32 entries of 36 bits, a full block) and the host copy of the layout and session words with the live session state (512 words of 32 bits). The log alone fills the budgeted block.

## What limited the clock

The first routed run reached 45 MHz. Its critical path went from the segment start state through the layout LUT RAM into the part planner's adders and on into the field-capture registers (22 ns). The loader rules, the log search comparison behind the block RAM output (4.1 ns clock to output) and the session RAM output behind the lookup decisions followed at 55 to 80 MHz.

Each was cut by registers: the planner got two stages, the loader four, both block RAM outputs are registered before any comparison, field capture works from per-field distance registers instead of subtracting offsets every byte, and the position, offset and framing comparisons are kept as registered flags. The tail of the fixed delay line takes its frame context one stage early so that its byte roles are ready without lengthening the delay.

| Run | Fmax (MHz) | Critical path |
|---|---|---|
| first routed run | 45.5 | segment start, layout row, planner, field capture |
| planner and loader pipelined | 81 | field capture after the offset adder |
| distance registers, RAM outputs registered | 93 | header word decisions, log search |
| final, seed 1 | 110.5 | lookahead position multiplexer (9.05 ns) |

The remaining paths, at 8.8 to 9.6 ns, run through the lookahead's position and state multiplexers (seeds 1 and 2) and the planner's second stage (seed 3). No run was made with the other lanes present.
