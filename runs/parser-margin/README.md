# Decision margin of resumed orders after the exact session match

At 2ba27ef the short top-level set gave decisions with 6 `tx_clk` cycles of margin, one under the 7 cycles that the testbench requires (specification, Decision deadline). `straddle_prior_code` failed on lanes 0 and 1 and `forced_rate_count` on lane 1. In both, the order with the least margin is resumed from the straddle state with its token complete and takes a forced check (code 13).

## Cause

The check of such an order leaves 8 cycles after its token request, and the token request goes out as the framer takes the last token row of the session's stored state. The state rows were read only after the byte-serial tuple match was complete, so every row, the token request and the check came one `core_clk` cycle later than at d1af5ec, where the rows followed the first candidate's tuple rows. The testbench trace of `forced_rate_count`, lane 1, frame 3 (times in ns):

| Event | d1af5ec | 2ba27ef | After |
|---|---|---|---|
| State row 0 read granted | 160663 | 160674 | 160652 |
| Token request (last token row taken) | 160763 | 160774 | 160752 |
| Check issued | 160852 | 160863 | 160841 |
| Margin at the rewrite register (`tx_clk` cycles) | 8 | 6 | 9 |

## Fix

The header parser reads the state rows of the lowest session whose first 10 tuple bytes (both addresses and the client port) match, from the cycle of the last byte compare on. In the cycle the match is complete, it compares this guess with the lowest matching session. A guess that is wrong, or a frame that matches no session, drops the two reads still in flight and starts again from row 0 in the next cycle, as without the guess. The rows of a kept guess come 2 cycles earlier than at 2ba27ef. The new parser unit case `venue_port_sessions` sends cut and resumed orders to four sessions that differ only in the venue port, highest first, so that 9 of its 12 frames take a wrong guess, and ends with a frame whose venue port no session holds. With the drop of the reads in flight removed, the case fails while `shared_signature` still passes.

## Results

The short top-level set (`TB_JOBS=4 make -C tests/top tb`) gives 82 passed and 2 failed after the change, against 80 passed and 4 failed at 2ba27ef. `resume_missing_code` and `forced_record_frame_end` fail on both, on the account of a code 12 record, and `clock_loss_pll_a` stays a known miss. The worst margin over the lanes, in `tx_clk` cycles, changed in these scenarios and is the same in the other 59:

| Scenario | 2ba27ef | After |
|---|---|---|
| `straddle_prior_code` | 6 (fails) | 9 |
| `forced_rate_count` | 6 (fails) | 9 |
| `mss_cuts_client` | 7 | 9 |
| `forced_record_fields` | 7 | 9 |
| `straddle_reject_frees` | 7 | 9 |
| `resume_missing_code` | 7 | 10 |
| `packed_segments` | 11 | 14 |

The least margin of the set is now 7 cycles, in `retransmission_long_log`. There the code 12 check of a retransmitted order leaves about 20 cycles after the log answer, and the state rows are in before the log search ends, so the session match is not on that path.

Lead margins in the parser unit testbench, 24 less the lowest `PARSER_DELAY` from which the case passes at every higher value (`PARSER_DELAY=N bash tests/unit/parser/run.sh`, N from 24 down to 8). Cases not listed have the same margin on both:

| Case | 2ba27ef | After |
|---|---|---|
| `cuts_at_every_byte` | 7 | 9 |
| `packed_segments` | 11 | 13 |
| `heartbeats_at_line_rate` | 11 | 13 |
| `retransmission`, `fresh_after_resume`, `resume_replaced` | 4 | 6 |
| `log_search_depth` | 4 | 4 |
| `venue_port_sessions` | 11 | 11 |

Out of context (`SEEDS="1 2 3" JOBS=3 bash runs/ooc-units/run.sh parser`, then seeds 4 to 18 the same way):

| | Seeds 1, 2, 3 (MHz) | 18 seeds, median and range (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|
| 2ba27ef | 103.83, 101.06, 101.17 | 102.4, 93.6 to 107.8 | 7,962 | 3,742 | 124 |
| After | 103.14, 97.12, 100.91 | 100.5, 91.4 to 103.9 | 7,989 | 3,747 | 124 |

No critical path of the 18 seeds runs through the new logic. They end in the layout loader, the framer's lookahead, role store and check fields, the header parser's range start and the session table's commit write, with 6.5 to 8.5 ns of routing, as at 2ba27ef.

## Not checked

The full-length testbench and the whole-design placement were not run. On this machine 2ba27ef gives 101.06 to 103.83 MHz on seeds 1 to 3, against 102.72 to 104.12 MHz in `runs/parser-lead`, which measured the parser branch before its merge. The median Fmax over 18 seeds is 1.9 MHz lower after the change, and no path through the new logic was found among the critical paths, so the difference was not traced to a cause. On the same 18 seeds, 2ba27ef with a read gate that never acts (15 more cells) gave a median of 101.9 MHz, and a form of the fix that keeps the guess on its own session's match flag instead of comparing it with the lowest match gave 99.8 MHz with the same cell count.
