# Out-of-context Fmax of the order parser

At 3af1ecd the order parser alone (`runs/ooc-units/run.sh parser`, `clk` at 120 MHz) reached 96.70, 102.00 and 93.26 MHz on seeds 1, 2 and 3, against 99.8 to 105.1 MHz at 55af931. The mends of this round and the area work (`runs/area-fit`) had lengthened paths in the layout loader, the header parser and the framer's lookahead.

## Cause

Over seeds 1 to 18 of 3af1ecd the critical path ended in these places:

| Critical path | Seeds |
|---|---|
| `span` through the span adder to the enable of `last_field` (layout loader) | 6 |
| `class_one` through the reason choice to the enables of `type_value` (layout loader) | 5 |
| `compare_own` or the type bytes through the type match to `look_index` (framer) | 3 |
| `state` through the row index and the layout row read to `look_bad` (framer) | 2 |
| `next_sequence` through the sequence difference to the lookup's decisions (header parser) | 1 |
| the side byte through the side compares to `check_side` (framer) | 1 |

Every path had 2.2 to 3.1 ns of logic and 6.7 to 8.4 ns of routing. The loader chose the start and width of each span from the span count with an 8-way multiplexer, ran them through the shared span adder and compared the result with `last_field`, all in one cycle (seed 2):

```
Info:    routing  1.13  1.52 Net layouts.span[1] (36,55) -> (39,56)
Info:    routing  0.83  6.78 Net layouts.span_last[2] (36,60) -> (36,62)
Info:      setup  0.00  9.80 Source layouts.last_field_TRELLIS_FF_Q_6.CE
Info: 3.13 ns logic, 6.67 ns routing
```

The account span took its operands from the session table's read register as the word came in, so the same adder and compare also started from the word bus. The loader's acceptance was the 13-way reason choice compared with zero, and it fed the write enables of all 256 type bits, the 16 valid bits and the row store (seed 3, 10.72 ns). The header parser subtracted the stored next sequence from the segment's sequence number and tested the 32-bit result for zero in the cycle of each decision (seed 1, 10.34 ns). In the framer, the row index was decoded from `state` in five LUT levels ahead of the row read in LUT RAM, the type value passed the FRAMING byte order and the loader's own type through two multiplexers ahead of the 16 comparators, and the side byte was chosen before it was compared with the buy and sell values.

## Fix

No output of the parser moves by a cycle. Each new register holds what the expression it replaces would give in the same cycle.

Layout loader (`layout_table.v`):
- The start and width of the next span are registered from the next span count and the field values after this cycle's word. A span is entered only once the words before its own are in, so only spans 2, 3 and 5 and the fill quantity of span 7 take their field from the word in the cycle it comes in.
- The account is checked from its own registers with an adder and overlap check of its own, in the cycles after word 2. Its last byte joins `last_checked` in span 7, its overlap joins `overlap_seen` in span 8 and its past-the-end flag joins the decision in span 9.
- Every refusal that is final by span 8 is collected in `refused_early`, so that the acceptance in span 9 reads six registers.
- The type value is written at the decision whether or not the entry is accepted. A refused entry is left invalid, and every use of a type value is gated by its valid bit.

Header parser (`header_parser.v`): the difference and the equality of the two sequence numbers are kept in registers, loaded from the values that `look_sequence` and `next_sequence` take in the same cycle.

Framer (`message_framer.v`, none of the lines that feed `account_whole`, `account_before_fcs` or `context_data_end`):
- A registered copy of `state == IDLE` selects the row index. It repeats the transitions into and out of IDLE.
- The type bytes are caught straight into the low and high byte of the type value, at places registered from FRAMING as the header length already is. FRAMING changes only while the parser is idle, so the cycle of delay is never seen.
- Both bytes of the buffer word and of the input word are coded against the buy and sell values before the byte is chosen.

The changes were checked as follows:
- A copy of the RTL with assertions (not committed) compared every new register with the expression it replaces in the 24 parser unit cases: the span operands in every checked span, the acceptance at every decision, both sequence registers and the row index copy in every cycle, the type value in every cycle of `LOOK_MATCH` and the side code at every side capture. Nothing differed. The same was run with FRAMING set to little-endian, one-byte and moved type fields (seven settings), where most cases fail on the framing but the assertions still compare. A planted error in the high byte's place was caught.
- The old and new layout loader were run side by side in Icarus on 80,000 random loads over 20 seeds, half of them the own order layout with one or two fields moved, with random gaps between the words, type matches, invalidations and FRAMING changes. Every output was compared in every cycle and none differed. Reasons 0, 1 and 3 to 13 occurred. Removing any one of the four word bypasses, the account overlap, the account's last byte, the account's past-the-end flag, or the late token or too-fast rule from the acceptance made the comparison fail. A bypass of the price span, which the word order never needs, made no difference and was left out.

## Results

Out of context, `OOC_DIR=build/ooc JOBS=3 bash runs/ooc-units/run.sh parser`, then `SEEDS="4 5 ... 18"` into the same folder:

| | Seed 1 | Seed 2 | Seed 3 | Seeds 4 to 9, median and range | Seeds 1 to 18, median and range |
|---|---|---|---|---|---|
| 3af1ecd | 96.70 | 102.00 | 93.26 | 99.82, 96.46 to 102.68 | 98.44, 93.26 to 102.93 |
| After | 110.68 | 109.47 | 108.13 | 102.62, 96.88 to 109.85 | 106.50, 96.88 to 112.04 |

All figures are in MHz. Seeds 1 to 3 of 3af1ecd were run again here and gave the same figures as before. The steps were timed one after the other on seeds 1 to 9 and some on seeds 1 to 18:

| Step | Seeds 1, 2, 3 | Median (seeds) | TRELLIS_COMB |
|---|---|---|---|
| 3af1ecd | 96.70, 102.00, 93.26 | 98.44 (18) | 7,764 |
| loader span operands and acceptance, sequence registers | 101.01, 98.35, 96.74 | 98.35 (9) | 7,972 |
| and the account's own checks, the row index copy | 100.63, 105.27, 107.70 | 103.65 (9) | 7,989 |
| and the type bytes in place | 105.23, 107.77, 104.53 | 103.96 (18) | 8,003 |
| and the side codes, as left | 110.68, 109.47, 108.13 | 106.50 (18) | 8,095 |

Two other forms were timed and not kept. Loading the framer's stomp and scrub positions in every cycle instead of with their pulses, on top of the type bytes, gave 103.01, 107.14 and 106.07 MHz and a median of 104.64 MHz over 18 seeds with 8,001 cells. The same together with the side codes gave 100.21, 101.77 and 99.62 MHz and a median of 102.66 MHz with 8,085 cells. The spread between such forms is of the order of the spread between seeds, so the choice rests on seeds 1 to 3 and the 18-seed median.

Over the 18 seeds of the design as left, the critical path ends in the framer's capture enables of `account`, `price` and `window`, from the input register through the input word compare (10 seeds), in the header parser's `word_range_start` from `header_length` (4 seeds), and once each in the blind byte count, the lookahead position, the tail's class and the loader's new span width register (seed 10, 107.30 MHz). The worst (seed 8, 96.88 MHz) runs from `in_valid` to the enable of `account`, with 2.0 ns of logic and 8.3 ns of routing.

## Other checks

| Command | 3af1ecd | After |
|---|---|---|
| `bash tests/unit/parser/run.sh` | 24 passed | 24 passed, and the planted fault of `--mutant` caught |
| `PARSER_DELAY=N bash tests/unit/parser/run.sh`, N from 24 down to 6 | see below | the same margin for every case |
| `TB_JOBS=3 make -C tests/top tb` | 84 passed, known miss `clock_loss_pll_a`, least margin 7 | 84 passed, known miss `clock_loss_pll_a`, least margin 7 |
| `bash tests/refmodel/run.sh` | not run | 45 passed, 5 planted faults caught |
| `bash flow/lint.sh` | not run | no findings |
| `bash flow/synth.sh && bash flow/pack.sh`, TRELLIS_COMB | 80,870 (d77dcb0, same RTL) | 82,079 of 83,640 (98.1%) |

In the top-level set, the number of decisions and the least and greatest margin of every lane are the same in all 80 scenario logs, and the least margin is 7 `tx_clk` cycles in `retransmission_long_log`, as before. The parser takes 331 more cells alone (8,095 against 7,764 out of context), 92 of them for the side codes, and the packed design 1,209 more, which leaves 1,561 logic cells free.

Lead margins, 24 less the lowest `PARSER_DELAY` from which the case passes at every higher value, the same on 3af1ecd and after. A margin of 18 means that the case passes down to 6, the lowest value tried.

| Case | Margin |
|---|---|
| `layout_load`, `loader_token_lead`, `registers`, `single_byte_scrub`, `fragments_counted` | 18 |
| `loader_rejections`, `session_after_reset` | 15 |
| `one_order_per_frame`, `gap_stomp`, `unknown_type_scrub`, `lane_disabled_and_fault`, `other_frames`, `forced_account_frame_end`, `shared_signature` | 14 |
| `packed_segments`, `vlan_tag`, `heartbeats_at_line_rate`, `shortest_length_at_line_rate` | 13 |
| `venue_port_sessions` | 11 |
| `cuts_at_every_byte` | 9 |
| `retransmission`, `fresh_after_resume`, `resume_replaced` | 6 |
| `log_search_depth` | 4 |

## Not checked

Hold was not checked, and neither the whole-design placement nor the full-length testbench was run. The planted-fault table (`tests/mutation/run.py`) was not run, since none of its rows is in the parser. The assertion copy and the side-by-side loader bench were not added to the repository. The row index copy repeats the framer's transitions into and out of IDLE, and only the assertion run shows that the two agree. The resources table in `doc/resources.rst` and the figures of the README still give the parser as it was at d77dcb0.

# Input word compare a cycle early

With the FCS field hold merged (0f0bda9), the order parser reached 98.49, 107.72 and 103.31 MHz on seeds 1, 2 and 3. Seed 1 missed the 99.8 MHz of 55af931. Its critical path ran from the input register's valid bit to the enable of the framer's `token`, with 2.2 ns of logic and 8.0 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source in_valid_TRELLIS_FF_Q.Q
Info:    routing  0.99  1.38 Net delay_in[21] (49,59) -> (46,56)
Info:    routing  0.59 10.15 Net framer.token_write[5] (58,38) -> (58,37)
Info:      setup  0.00 10.15 Source framer.token_TRELLIS_FF_Q_8.CE
```

## Cause

The framer takes the word at its position from the input register when that register holds it (`word_current`), so `word_ready`, `advance` and every capture enable wait for the input register's valid bit. In the same cycle, `word_current` also compared the write pointer with `word_address`. That 5-bit compare lay between the input register and the capture enables of `token`, `account`, `price` and `window`.

## Fix

`word_here` is a new register that holds `tag_here` and the address compare. It is loaded with the compare of the next write pointer (a new framer input, `current_address_next`) with the next word address, which is either the segment's start word, the same word or the next word. `word_current` is now `current_valid && word_here`, so the compare no longer adds to the path from the valid bit. No output moves by a cycle.

A copy of the RTL with an assertion (not committed) compared `word_here` with `tag_here && current_address == word_address` in every cycle of the 27 parser unit cases at `PARSER_DELAY` 24, 12 and 8, and the two never differed. The pass list at 12 and 8 matched the margins above. The assertion fired 2,614 times in `packed_segments` on a planted error that steps the word address by 2.

## Results

Out of context, `OOC_DIR=build/ooc JOBS=3 bash runs/ooc-units/run.sh parser`, then `SEEDS="4 5 6 7 8 9"` into the same folder, in MHz:

| | Seed 1 | Seed 2 | Seed 3 | Seeds 4 to 9 | Seeds 1 to 9, median and range |
|---|---|---|---|---|---|
| 0f0bda9 | 98.49 | 107.72 | 103.31 | 100.18, 103.46, 98.42, 104.10, 104.24, 101.50 | 103.31, 98.42 to 107.72 |
| After | 109.48 | 100.78 | 106.34 | 103.07, 101.73, 101.09, 104.07, 103.83, 105.82 | 103.83, 100.78 to 109.48 |

Seed 2 fell by 6.9 MHz and stays above 99.8 MHz, a change of the order of the spread between seeds. No critical path of seeds 1 to 9 now starts at the input register's valid bit. Four seeds (2, 6, 7, 9) end at the reset of `check_gap` in the order parser, from `account_distance` through `account_whole` and the check wait. Two (4, 8) end at the reset of the framer's `appended`, from the layout loader's `blind_limit`. The others end at the side code (seed 1, from `word_here`), at the low type byte (seed 3, from the write pointer) and at `spare_marked` (seed 5). The parser takes 8,245 logic cells out of context against 8,222.

| Command | 0f0bda9 | After |
|---|---|---|
| `bash tests/unit/parser/run.sh` | 26 passed, 1 known miss | 26 passed, 1 known miss |
| `TB_JOBS=4 make -C tests/top tb` | 84 passed, 2 known misses | 84 passed, 2 known misses |
| `bash flow/synth.sh && bash flow/pack.sh`, TRELLIS_COMB | 83,275 | 83,298 of 83,640 |

The top-level set was run here on 0f0bda9 and on the change. In the 67 scenario logs that report decisions, the number of decisions and the least and greatest margin of every lane are the same on both, and the least margin is 7 `tx_clk` cycles in `retransmission_long_log`. The known misses are `clock_loss_pll_a` and `checked_fields_in_fcs` on both. `bash flow/lint.sh` reports no findings after the change. The figure of 83,275 packed cells for 0f0bda9 is taken from its own run and was not repeated here. The lookahead's `look_current` still compares its address in the cycle of use and was left as it was. Hold, seeds 10 to 18, the whole-design placement, the full-length testbench and the execution parser were not run.

## Shared write pointer sum and simulation checks (f08fd59)

The write pointer's next value, which the register and the framer's early word compare each formed, became one wire, and the account span's end is formed once. The simulation checks added beside `row_idle`, `word_here` and the early acceptance are not synthesized. The whole design packs into 83,311 logic cells (83,298 at 208e2b3). `OOC_DIR=build/ooc JOBS=3 bash runs/ooc-units/run.sh parser` at f08fd59:

| Commit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 208e2b3 | 109.48 | 100.78 | 106.34 |
| f08fd59 | 104.80 | 104.71 | 105.66 |

Seeds 4 to 9 were not run at f08fd59.


# Framer enables and the stomp position (93e72f9)

Holding every check for the exact bound of message data (6fdcd15) left the order parser at 105.39, 104.23 and 98.39 MHz on seeds 1, 2 and 3 (471cb2f, same parser RTL as 5ac1f22). Seed 3 fell below the 99.75 MHz of 55af931.

## Cause

Over seeds 1 to 17 of 5ac1f22 the critical path ended in these places:

| Critical path | Seeds |
|---|---|
| `look_state` through the lookahead branches of the framer to the synchronous reset of `context_stomp_position` | 6, 7, 8, 9, 12, 15 |
| the input register, `word_here` or `account_distance` through `advance` to the enables of `account` and `token` | 3, 11, 17 |
| `header_length` through the payload difference to the enable of `word_range_start` | 1, 2 |
| the blind byte count's clear, `appended`, `spare_marked`, the lookahead's length and the tail's class | one each |

The stomp position was loaded in four branches of the framer's state machine, so its enable, which the mapper turned into the flip-flops' reset, took the whole branch priority of the lookahead. Seed 3's path had 9 LUT levels from `word_here` to the enable of `account`, 2.02 ns of logic and 8.15 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source framer.word_here_TRELLIS_FF_Q.Q
Info:    routing  1.32  5.39 Net framer.blind_offset_TRELLIS_FF_Q_1_DI_LUT4_Z_D_CCU2C_S0_A0_LUT4_Z_D_LUT4_D_Z[3] (79,72) -> (66,67)
Info:    routing  1.58  8.76 Net framer.account_whole_LUT4_B_Z_LUT4_Z_D_LUT4_C_Z_LUT4_D_Z[1] (65,71) -> (61,61)
Info:      setup  0.00 10.16 Source framer.account_TRELLIS_FF_Q.CE
```

`advance` itself depends on 14 register bits. The mapper had folded it, `word_ready` and `capture_load` into each of the field enables that they feed, and stacked the levels.

## Fix

No output of the parser moves by a cycle.

- The stomp and scrub positions are loaded in every cycle (`state == PLAN` selects the payload start, otherwise the lookahead start). The order parser reads them only with their pulses.
- The blind byte count has an always block of its own. It clears at a segment start or a fresh message start, counts blind bytes and takes 1 at a merge. A fresh start never meets an incomplete or bad lookahead, which a simulation check asserts, so the branches ahead of it in the state machine are left out of the clear.
- `word_ready`, `advance` and `capture_load` carry `keep`, so they stay nets of their own.
- The header parser registers the payload difference with the data offset. It is read only in the two cycles after, which a simulation check asserts.
- The session table's applier follows its next entry, select mask and sequence flag while it is idle, instead of loading them at a start from `parser_idle`. A simulation check compares them with copies taken at each start.
- The lane register answer is loaded in every cycle and gated by its valid bit at the output register, instead of being reset when no read hits.

Each of the three simulation checks was seen to stop a parser unit case on a planted fault: the payload difference plus one (`one_order_per_frame`), a fresh start without the `look_usable` term (`unknown_type_scrub`), and the idle applier entry plus one (`layout_load`).

## Results

`OOC_DIR=... JOBS=9 bash runs/ooc-units/run.sh parser`, then `SEEDS="10 ... 17"` into the same folder, in MHz:

| | Seed 1 | Seed 2 | Seed 3 | Seeds 1 to 17, median and range | Under 99.8 |
|---|---|---|---|---|---|
| 5ac1f22 | 105.39 | 104.23 | 98.39 | 104.13, 94.89 to 112.18 | 3 |
| 93e72f9 | 112.08 | 104.61 | 112.22 | 110.64, 100.61 to 115.05 | 0 |

A working copy of 93e72f9 without the comment above the `keep` nets gave 107.14, 114.76 and 111.38 MHz on seeds 1 to 3 and 110.35 (102.05 to 115.29) over seeds 1 to 17, so the same RTL moves a few MHz per seed with the source text. Without the `keep` nets, and without the blind count, applier and register answer changes, the first two changes gave 104.43, 112.96, 104.81, 106.66, 95.14 and 106.61 MHz on seeds 1 to 6; with the `keep` nets added, 110.08, 110.06, 101.98, 106.96, 104.37 and 108.77.

Over the 17 seeds of 93e72f9 the slowest paths end at the enables of `account`, `token` and `window` from the input register through `advance` (8 seeds), at the lookahead's `look_bad` and type and length bytes (5), and once each at the header's read count, the loader's span start, the tail's class and the role RAM's write data. Seed 2's path runs from `in_valid` through `word_ready` and `advance` to the enable of `account` in 8 LUT levels, 2.02 ns of logic and 7.54 ns of routing.

The unit and top-level runs below were made on the working copy without the comment, whose simulation is that of 93e72f9.

| Command | 5ac1f22 | 93e72f9 |
|---|---|---|
| `bash tests/unit/parser/run.sh` | 28 passed, 1 known miss | 28 passed, 1 known miss |
| `TB_JOBS=4 make -C tests/top tb` | 89 passed, 1 known miss | 89 passed, 1 known miss |
| out-of-context TRELLIS_COMB, seed 1 | 8,217 | 8,218 |
| `bash flow/synth.sh && bash flow/pack.sh`, TRELLIS_COMB | 83,288 of 83,640 | 83,391 of 83,640 |

In the 73 top-level scenario logs that report decisions or latency, every line is the same on both commits. The working copy's whole design took 103 more logic cells, of which the header parser's registered difference and the framer account for about 92 LUT4 over the four lanes. `make ci` at f52662f, whose RTL is that of 93e72f9, packs it into 83,335 logic cells (47 more than 5ac1f22), so 305 are free. Hold, the whole-design placement and the execution parser were not run.
