# Line coverage of the RTL

The gateway was built with Verilator line coverage and run through the short scenario set of the top-level testbench, journal included. The run was made on commit 97e5eb6 with an unchanged tree:

```
make -C tests/top coverage
```

47 of the 48 scenarios wrote coverage data. `clock_loss_receive` stopped at the order parser's assertion (`FATAL: order_parser: token request for slot 3 without its check`, a listed known miss) and wrote no result and no data, so the target stopped with `Error 123` before merging. The last three steps of the target were then run by hand with the same commands, and the figure below comes from them. The target has since been changed to merge and report whatever data there is and then fail, naming every scenario that gave no result.

```
verilator_coverage --write-info build/tb/coverage/merged.info build/tb/coverage/run.*.dat
python3 tests/top/coverage_report.py build/tb/coverage/merged.info rtl 90
total                                              5547   5323   96.0
coverage: 96.0% of RTL lines, target 90%
```

The target was run again after that change, with `JOBS=1`, on the same RTL with the testbench changes of `runs/journal-rate`, which add `order_fill_rate` to the short set. It gave the same counts of lines and hits in every file and ended as intended:

```
total                                              5547   5323   96.0
coverage: 96.0% of RTL lines, target 90%
coverage: clock_loss_receive gave no result and its lines are not counted, see /work/wt/reltest/build/tb/coverage/clock_loss_receive.log
make: *** [Makefile:156: coverage] Error 1
```

The RTL line figure is 96.0% (5,323 of 5,547 lines) against the 90% target, so the target is met. Every unit is above 90%, and one file is below it, `rtl/parser/header_parser.v` at 89.4% (43 of 407 lines uncovered). `rtl/mac/rgmii_tx.v` and `rtl/top/lane.v` have no coverage points, because they only instantiate other modules and primitives.

| Unit | Lines | Hit | Uncovered | Figure |
|---|---|---|---|---|
| exec | 1,217 | 1,179 | 38 | 96.9% |
| feed | 258 | 244 | 14 | 94.6% |
| journal | 458 | 448 | 10 | 97.8% |
| lib | 76 | 76 | 0 | 100.0% |
| mac | 219 | 200 | 19 | 91.3% |
| parser | 1,654 | 1,568 | 86 | 94.8% |
| playout | 433 | 425 | 8 | 98.2% |
| risk | 818 | 782 | 36 | 95.6% |
| top | 414 | 401 | 13 | 96.9% |

Note that 28 of the uncovered lines are in constant functions that are evaluated only during elaboration (`receive_delay_steps` in `rgmii_rx.v`, `position_table`, `check_mask` and the two saturation functions in `credit_engine.v`). Verilator counts them but never hits them, so they cannot be covered by any scenario. Leaving them out would give 96.5%. The lines of `clock_loss_receive` are missing from the figure, because that scenario wrote no data.

## Uncovered lines by unit

The line numbers are those of commit 97e5eb6. The descriptions come from reading the source around each line.

### exec

| File | Lines | What they are |
|---|---|---|
| `rtl/exec/exec_parser.v` | 19 | check aborted while loading (338-341), 802.1Q tag and non-IPv4 or non-TCP venue frames (531-587), payload lost (603), payload pointer rewind (801), message count cleared on an unresolved message (1314-1315), session marked unframed (1422), saturated open or filled release (1740-1745), deferred record of an unexpected report (1780-1781) |
| `rtl/exec/open_order_table.v` | 19 | pending entries 1 to 3 (244-253), second slot of the commit queue (342-376), claim dropped for a swept entry (692-693), entry freed by a modify (873) |

### feed

| File | Lines | What they are |
|---|---|---|
| `rtl/feed/feed_decoder.v` | 14 | long datagram flags (133-134), 802.1Q tagged feed frame (281-292), non-IPv4 frame skipped (302), datagram marked bad (352), default arms of the register decode (498, 511) |

### journal

| File | Lines | What they are |
|---|---|---|
| `rtl/journal/journal_drain.v` | 3 | packet cut by an SDRAM-side reset and completed with fill records (89, 103-104) |
| `rtl/journal/journal_intake.v` | 2 | read of `JOURNAL_CONTROL`, read of an unused address (330, 335) |
| `rtl/journal/sdram_controller.v` | 5 | write batch chosen from the branch after a read (365-368), default state (406) |

### mac

| File | Lines | What they are |
|---|---|---|
| `rtl/mac/mac_rx.v` | 4 | error or missing byte inside the preamble (143-150) |
| `rtl/mac/port_counters.v` | 2 | read of the link status word, read of an unused address (175, 182) |
| `rtl/mac/rgmii_rx.v` | 13 | constant function `receive_delay_steps`, elaboration only (20-33) |

### parser

| File | Lines | What they are |
|---|---|---|
| `rtl/parser/header_parser.v` | 43 | stomp of a missed frame (298-302), IP phase restarted (347-349), header scrub paths (389, 410, 438-440), search started from a state row (536-537), TCP lookup from other states (663, 682), commit of a client SYN (734-744), instrument preallocation (756-759), search start (772-773), lookup stomp (787-791), commit wait and default (801-808) |
| `rtl/parser/message_framer.v` | 33 | early token flag (607-608), stomp seen at resume (824-825), resume at exactly the segment end and past it (840-853), stomps of a bad, single or stomped look (878-898), default state (974-975) |
| `rtl/parser/message_log.v` | 2 | default state (102-103) |
| `rtl/parser/order_parser.v` | 1 | read of the framing register (894) |
| `rtl/parser/session_table.v` | 7 | commit taken with no framer commit (271-273), default states (328-329, 588-589) |

### playout

| File | Lines | What they are |
|---|---|---|
| `rtl/playout/playout.v` | 8 | default state (684-685), skip counter steps (919-922), late frame flag (1064), outcome of a frame cut in the playout (1080-1081) |

### risk

| File | Lines | What they are |
|---|---|---|
| `rtl/risk/credit_engine.v` | 21 | constant functions `position_table` and `check_mask`, elaboration only (63-86), saturation of signed and unsigned sums (113-126) |
| `rtl/risk/instrument_table.v` | 5 | default arm (234), host reads of the index, low and high words (252-260) |
| `rtl/risk/notional.v` | 2 | notional saturated (54-55) |
| `rtl/risk/risk_lane.v` | 8 | restricted and clip codes at stage 3 (418-419), open-order hold cleared (491), credit code for a saturated notional (520), late decision count (612), commit owner shift with three commits (681-683) |

### top

| File | Lines | What they are |
|---|---|---|
| `rtl/top/ft_bridge.v` | 5 | incomplete data word at the end of a write (153-156), default state (352) |
| `rtl/top/register_block.v` | 8 | retry after a credit stall (279-280), port register write (287), default arms (299, 311), unanswered read counted as a bus error (337-339) |

## What the figure does not say

Line coverage counts a line as hit when any scenario executed it, whether or not a check looked at its result. It says nothing about toggle, branch or condition coverage, and the testbench compares with the reference model only at the pins and through the bridge. In both runs `session_status` and eleven listed known misses failed, and `clock_loss_receive` stopped without a result. A failing scenario still adds its lines. `session_status` fails in the plain build too and is now listed in `tests/top/known_misses.txt`.

## Rerun at ab36b66

After the defect mends, the parser's FCS hold and the undo source changes since 97e5eb6, the target was run on ab36b66 with an unchanged tree (`make -C tests/top coverage JOBS=8`). Every one of the 81 scenarios of the short set wrote data, `clock_loss_pll_a` among them as its listed known miss, so its lines count as the Known issues of the README say. The figure is 96.7%, 5,952 of 6,152 RTL line points, and the target ended with exit 0.

```
file                                              lines    hit      %
rtl/exec/exec_parser.v                              823    806   97.9
rtl/exec/open_order_table.v                         492    479   97.4
rtl/feed/feed_decoder.v                             258    244   94.6
rtl/journal/journal.v                                11     11  100.0
rtl/journal/journal_count_sync.v                     17     17  100.0
rtl/journal/journal_drain.v                          50     47   94.0
rtl/journal/journal_fifo.v                           28     28  100.0
rtl/journal/journal_intake.v                        132    131   99.2
rtl/journal/sdram_controller.v                      230    225   97.8
rtl/lib/async_fifo.v                                 65     65  100.0
rtl/lib/reset_sync.v                                  4      4  100.0
rtl/lib/sync_bit.v                                    4      4  100.0
rtl/lib/toggle_sync.v                                 3      3  100.0
rtl/mac/crc32.v                                       8      8  100.0
rtl/mac/mac_rx.v                                    136    132   97.1
rtl/mac/port_counters.v                              62     60   96.8
rtl/mac/rgmii_rx.v                                   13      0    0.0
rtl/parser/header_parser.v                          418    389   93.1
rtl/parser/layout_table.v                           194    194  100.0
rtl/parser/message_framer.v                         591    557   94.2
rtl/parser/message_log.v                             66     65   98.5
rtl/parser/order_parser.v                           346    345   99.7
rtl/parser/part_planner.v                            37     37  100.0
rtl/parser/session_table.v                          279    275   98.6
rtl/playout/playout.v                               445    437   98.2
rtl/risk/credit_engine.v                            263    244   92.8
rtl/risk/instrument_table.v                         124    119   96.0
rtl/risk/notional.v                                  22     22  100.0
rtl/risk/rate_buckets.v                             126    126  100.0
rtl/risk/risk_lane.v                                402    390   97.0
rtl/top/clocks.v                                     15     15  100.0
rtl/top/ft_bridge.v                                 133    128   96.2
rtl/top/herringbone_top.v                            33     33  100.0
rtl/top/lane.v                                       70     68   97.1
rtl/top/lane_fault.v                                  4      4  100.0
rtl/top/register_block.v                            204    196   96.1
rtl/top/watchdog.v                                   44     44  100.0
rtl/mac/rgmii_tx.v                               no coverage points: structural, or not elaborated
total                                              6152   5952   96.7
```

The lowest files are `credit_engine.v` (92.8%) and `header_parser.v` (93.1%), and `rgmii_rx.v` keeps its 13 points in the constant function `receive_delay_steps`, which only elaboration evaluates. The uncovered lines were not listed again line by line.
