# Whole design: placement and routing

`make pnr` places and routes the whole design with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static`, one frequency constraint per clock from `constraints/herringbone.lpf`, no allow-fail or allow-unconstrained option, one seed per process side by side (`flow/pnr.sh`). `flow/hold_check.py` runs as the post-route script and `flow/check_globals.py` reads every log.

Two netlists were run from the same flow (`flow/synth.sh` of b3b89e7, with small synchronous clears mapped into logic):

| Netlist | RTL | Logic cells after packing | Seeds |
|---|---|---|---|
| with the journal | b3b89e7 | 74,165 (88%) | 1, 2, 3, 4 |
| without the journal | 7483640 | 69,211 (82%) | 1, 2 |

Commit ea1e3ce, which raised `L_TX` from 64 to 66, came after both netlists and was not placed.

## Placement

Before the reset grouping, every seed of commit e27bc5e spent more than 40 minutes in the static placer's strict legalisation without finishing, and HeAP stopped on a port counter's read register after 10,000 attempts. Every flip-flop of a logic tile shares one clock and one LSR net, and 858 LSR groups, many of a few flip-flops, left the legaliser too few tiles. With 348 groups (journal) and 322 (no journal), three seeds of four legalised in about 15 minutes.

| Run | Legalised | SA refinement | Estimated Fmax after placement, `core_clk` / `tx_clk` (MHz) |
|---|---|---|---|
| journal, seed 3 | yes | 1,031 s | 57.34 / 83.97 |
| journal, seeds 1, 2, 4 | no, still legalising after more than two hours | | |
| no journal, seed 1 | yes | 920 s | 56.12 / 74.26 |
| no journal, seed 2 | yes | 859 s | 48.39 / 89.61 |

The targets are 90 MHz for `core_clk` and 125 MHz for `tx_clk`, so the placer's estimates miss them by a third or more. Every receive clock, the feed clock, `sdram_clock` and `bridge_clk` were estimated too; the lowest was `venue_rx_clk[3]` at 71.66 MHz (journal, seed 3).

## Global lines

Every placed seed routed `tx_clk`, `sdram_clock`, `core_clk` and `bridge_clk` on global lines 0 to 3, then the eight receive clocks, `feed_clk` and `tx_clk90` on lines 4 to 13 (`flow/check_globals.py`: PASS on all three logs).

The routed seed (no journal, seed 2) gave:

| Global line | Clock |
|---|---|
| 0 | `tx_clk` |
| 1 | `sdram_clock` |
| 2 | `core_clk` |
| 3 | `bridge_clk` |
| 4 | `venue_rx_clk[3]` |
| 5 | `client_rx_clk[3]` |
| 6 | `venue_rx_clk[2]` |
| 7 | `client_rx_clk[2]` |
| 8 | `venue_rx_clk[1]` |
| 9 | `client_rx_clk[1]` |
| 10 | `venue_rx_clk[0]` |
| 11 | `client_rx_clk[0]` |
| 12 | `feed_clk` |
| 13 | `tx_clk90` |

## Routing

One seed finished routing: seed 2 without the journal, after 7,389 s in router1. The other placed seeds were still routing when the session ended, so `make pnr` gave no timing summary of its own. The summary below is `flow/timing_report.py --committed 2` on that seed's folder.

| Run | Arcs to route | Arcs left in the queue at the end | Router time (s) | Finished |
|---|---|---|---|---|
| journal, seed 3 | 341,693 | 99,518 | 6,066 | no |
| no journal, seed 1 | 318,792 | 54,711 | 6,545 | no |
| no journal, seed 2 | 319,011 | 0 | 7,389 | yes |

| Clock | Constraint (MHz) | Fmax after routing (MHz) | Worst hold slack bound (ns) |
|---|---|---|---|
| `core_clk` | 90 | 66.60, FAIL | 0.089 |
| `tx_clk` | 125 | 116.46, FAIL | 0.406 |
| `sdram_clock` | 125 | 482.86 | 0.409 |
| `bridge_clk` | 100 | 189.68 | 0.409 |
| `feed_clk` | 125 | 176.12 | 0.406 |
| `client_rx_clk[0..3]` | 125 | 165.73, 200.16, 209.73, 178.60 | 0.406 |
| `venue_rx_clk[0..3]` | 125 | 135.17, 132.21, 215.70, 152.58 | 0.406 to 0.409 |

nextpnr reported no hold violation. The hold bound comes from `flow/hold_check.py` over 53,716 register-to-register connections and takes no clock skew into account. Every cross-domain path is below the period of the faster clock except `core_clk` to the asynchronous pins (7.64 ns), which holds no crossing. nextpnr exited 1 because two clocks failed, so no bitstream was packed.

The `core_clk` critical path runs from lane 1's order parser (`check_gap`, `check_pending`, `check_valid`) through the open-order table's hash to a tag memory address: 2.37 ns of logic and 12.65 ns of routing. The `tx_clk` path starts at the watchdog's `tx_hold` register and fans out to the playouts: 1.12 ns of logic and 7.47 ns of routing. Both are wire-bound.

## Utilization per unit

The per-unit LUT, flip-flop and block RAM counts of both netlists are in `runs/full-synth`. As placed, the routed seed holds these cells (logic, flip-flop, LUT RAM, block RAM and multiplier cells together, counted by `flow/placement_picture.py` from the hierarchical names):

| Unit | Placed cells |
|---|---|
| order parser, 4 | 44,656 |
| execution parser, 4 | 18,776 |
| risk lane, 4 | 16,084 |
| open-order table, 4 | 13,308 |
| playout, 8 | 11,344 |
| MACs and port counters, 9 | 6,798 |
| credit engine | 5,763 |
| instrument table and feed decoder | 3,365 |
| bridge, registers, watchdog | 2,523 |
| other | 5,090 |

## Placement picture

`placement.png` (`flow/placement_picture.py`, 4 pixels a tile) is seed 2 without the journal. Each tile takes the colour of the unit that owns most of its cells: order parser red, execution parser dark blue, open-order table light blue, risk lane orange, playout green, MACs and counters grey, credit engine purple, instrument table and feed brown, bridge, registers and watchdog black.

The four order parsers fill the left half of the device and the execution parsers, open-order tables and risk lanes the right half, so every lane's check request crosses the die to its open-order table. That is the `core_clk` critical path above. Regions that keep each lane in its own band (DR-11) and a register stage on the parser's check request are the next fixes to try, with the watchdog's `tx_hold` replicated per lane for `tx_clk`.

## Not checked

The run with the journal did not finish routing, so the shipping netlist has no routed figures. No seed reached four clean runs, and the routed bound of each clock crossing was read only for the seed that finished. The `DELAYG` value was not set from the routed insertion delay.
