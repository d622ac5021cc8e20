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

## Closure runs (55af931 and earlier netlists)

`make pnr` now runs every seed under a placement cap and a routing cap and reports a capped seed as failed (`PNR_PLACE_CAP`, `PNR_ROUTE_CAP`), and the crossing check (`flow/crossing_check.py`) runs after routing beside the hold bound. The router is router1 at one thread (`runs/router-compare`).

### Regions

The region plan of the specification's Floorplan section stops at once on every netlist placed here, because its parser region needs 2.5 times its sites. Two looser sets were placed, each on one seed, to see whether a partial floorplan helps:

| Netlist | Regions | Seed | Result |
|---|---|---|---|
| 2d13639 | none | 3 | legalised, SA 1,514 s, estimate `core_clk` 49.54 MHz, `tx_clk` 90.67 MHz |
| 2d13639 | overlapping: parsers in the left third, risk and credit in the middle, playouts at the right, storage in the top and bottom bands (`regions_coarse`) | 3 | capped at 4,000 s in strict legalisation of 84,746 cells |
| db6b264 | none | 3 | legalised, SA 1,136 s, estimate `core_clk` 52.49 MHz, `tx_clk` 62.59 MHz |
| db6b264 | storage only: execution parsers and open-order tables in the top and bottom bands, credit engine in the middle (`regions_storage`) | 3 | capped at 3,600 s in strict legalisation of 89,810 cells |

Both tables are kept here (`regions_coarse.txt`, `regions_storage.txt`, in the format of `flow/regions.txt`); neither legalised, so neither went into the flow. The region tables and their counts are in `flow/regions.txt`.

### Four seeds of the shipping netlist

Commit 55af931, 79,337 logic cells after packing (94%), no regions, router1, caps 3,000 s for placement and 5,400 s for routing, four seeds side by side:

| Seed | Placement | Estimate after placement, `core_clk` / `tx_clk` (MHz) | Routing |
|---|---|---|---|
| 1 | stopped by the 3,000 s cap in strict legalisation of 91,948 cells | | |
| 2 | stopped by the 3,000 s cap in strict legalisation of 91,948 cells | | |
| 3 | stopped by the 3,000 s cap in strict legalisation of 91,948 cells | | |
| 4 | legalised (HPWL 1,123,230), SA refinement 1,491 s | 58.27 / 80.76 | stopped by the 5,400 s cap with 280,431 of 357,367 arcs left |

Seed 4's estimate for the other clocks: `sdram_clock` 102.09, `bridge_clk` 70.25, `feed_clk` 97.70, receive clocks 75.41 (`venue_rx_clk[3]`) to 153.49 MHz. Its globals put `tx_clk`, `sdram_clock`, `core_clk` and `bridge_clk` on lines 0 to 3 and the receive clocks, `feed_clk` and `tx_clk90` on 4 to 13. The summary of `make pnr`:

```
seconds           3022                    3022                    3022                    8084
seed 1: FAIL, not routed
seed 2: FAIL, not routed
seed 3: FAIL, not routed
seed 4: FAIL, no clock report after routing; no hold report; nextpnr exit capped; crossing check exit 1
pnr: FAIL, committed seed 1 fails, 0 other seeds pass
```

No seed routed, so the run gives no Fmax, hold or crossing figure after routing and no bitstream. At 94% of the logic cells the static placer's strict legalisation is the first wall, and router1 the second: in the last stretch before its cap it took minutes per thousand arcs. The placement dump that `make pnr` now writes before routing (`flow/placement_dump.py`) came after this run started, so its placement has no picture. `placement_2d13639.png` is the placement of seed 3 of commit 2d13639 without regions (first table above): the four order parsers (red) spread over more than half the die, which leaves every lane's risk lane (orange) and open-order table (light blue) far from its parser.

### One seed before the boundary registers

Commit 2d13639 (parser rework, without the registered boundaries and the early lookup), 78,083 logic cells (93%), seed 1, router1, caps 3,600 s and 9,000 s:

| Seed | Placement | Estimate after placement, `core_clk` / `tx_clk` (MHz) | Routing |
|---|---|---|---|
| 1 | legalised (HPWL 850,011), SA refinement 943 s | 50.50 / 86.30 | stopped by hand at 6,998 s of routing, before its 9,000 s cap, with 104,642 of 348,701 arcs left |

Its other estimates: `sdram_clock` 89.50, `bridge_clk` 114.80, `feed_clk` 175.16, every receive clock 131.27 MHz or more. The registered boundaries of 55af931 go with a `core_clk` estimate of 58.27 MHz against 50.50 here, on a netlist 1,250 logic cells fuller. The other clocks move either way between seeds (`bridge_clk` 114.80 here against 70.25 on seed 4 of 55af931), so this rests on one seed of each netlist.
