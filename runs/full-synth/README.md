# Whole design: synthesis and packing

Commit e27bc5e was synthesized and packed from a clean build folder with the project flow, and commit b3b89e7 again with the journal wired in and small synchronous clears mapped into logic (last section):

```
bash flow/synth.sh      # yosys synth_ecp5 -nowidelut -noflatten, utilization per unit, then flatten
bash flow/pack.sh       # nextpnr-ecp5 --85k --package CABGA756 --speed 8 --pack-only with the LPF
```

The design now fits. Packing needs 67,579 of the 83,640 logic cells (80%), down from 89,007 (106%) at commit 492275a.

```
Info: 	              DP16KD:     193/    208    92%
Info: 	          MULT18X18D:      44/    156    28%
Info: 	          TRELLIS_FF:   56996/  83640    68%
Info: 	        TRELLIS_COMB:   67579/  83640    80%
Info: 	        TRELLIS_RAMW:     962/  10455     9%
pack: done
```

## Utilization per unit

Yosys counts each CCU2C as two LUT4. nextpnr counts more logic cells than yosys counts LUT4, because every TRELLIS_DPR16X4 (LUT RAM) takes four LUTs of its slices and two more for its write port, and because some flip-flops need a LUT to pass their data.

| Unit | Count | LUT4 with carry, 492275a | LUT4 with carry, e27bc5e | LUT RAM, 492275a | LUT RAM, e27bc5e | FF | EBR | MULT | Budget (LUTs) |
|---|---|---|---|---|---|---|---|---|---|
| order_parser | 4 | 34,576 | 23,460 | 276 | 256 | 19,208 | 8 | 0 | 6,000 |
| exec_parser | 4 | 8,488 | 8,412 | 324 | 276 | 8,556 | 12 | 20 | 6,000 with the table |
| open_order_table | 4 | 5,880 | 5,664 | 16 | 0 | 7,480 | 64 | 0 | (above) |
| risk_lane with rate windows and notional | 4 | 8,012 | 6,880 | 692 | 264 | 6,972 | 12 | 24 | 8,800 with rate buckets |
| playout, both directions | 8 | 8,496 | 5,216 | 144 | 88 | 5,584 | 16 | 0 | 4,800 |
| mac_rx, rgmii_rx, rgmii_tx, port_counters | 9 ports | 4,235 | 2,148 | 63 | 63 | 3,654 | 0 | 0 | 18,000 |
| credit_engine | 1 | 3,097 | 3,097 | 0 | 0 | 2,610 | 16 | 0 | 3,000 |
| instrument_table and feed_decoder | 1 | 1,421 | 1,421 | 0 | 0 | 1,934 | 65 | 0 | 2,500 |
| ft_bridge, register_block, watchdog, clocks | 1 | 1,157 | 1,157 | 40 | 40 | 1,063 | 0 | 0 | 3,500 with the journal |
| Whole design | | 75,734 | 57,826 | 1,555 | 987 | 57,248 | 193 | 44 | 55,000 |

## What changed

Every unit with LUT RAM or wide multiplexers was reworked without changing its ports or its timing at the ports, and each passed its unit tests and the top-level testbench (30 passed, 3 listed misses) before it was merged.

- The message framer derives field distances from the message offset, catches the header bytes when the window is preloaded and snapshots the commit rows, so it fell from 3,641 to 2,391 LUT4 per lane. The header parser shares its comparators, the layout loader checks two spans a cycle, and the session table updates one pending entry a cycle.
- The return playout is built without the rewrite path (`REWRITE` 0), because venue frames return unchanged.
- The risk lane keeps its undo list in two block RAMs and its per-slot contexts in held registers, which relies on the 9 cycles between checks that the parser guarantees (checked by a simulation stop).
- Port counters share one adder, so a counter read answers in 2 to 5 cycles.

## What is still over

The order parser is still about four times its row of the budget and the whole design is 57,826 LUT4 against the budget of 55,000. Block RAM is at 193 of 208, and the journal, which is not yet wired, needs 5 more. The instrument entry in the risk lane (28 LUT RAM cells a lane), the execution parser's session search (24 a lane) and the layout row store (33 a lane) remain in LUT RAM because their single-cycle reads are wider than a block RAM port.

## With the journal and the reset grouping (b3b89e7)

The journal adds 3,042 LUT4 with carry and 5 block RAMs, and each lane's reservation and records add about 900 more. Placement of e27bc5e stalled in strict legalisation, because every flip-flop of a logic tile shares one clock and one LSR net and the design had 858 LSR groups, many of a few flip-flops. `flow/synth.sh` now maps every synchronous clear whose net drives at most 16 flip-flops, and that is not a domain reset, into the LUTs (`flow/reset_groups.py`), which leaves 348 LSR groups.

```
reset_groups: 866 of 12196 synchronous clears on 209 reset nets of at most 16 are mapped into logic
Info: 	              DP16KD:     198/    208    95%
Info: 	          TRELLIS_FF:   60867/  83640    72%
Info: 	        TRELLIS_COMB:   74165/  83640    88%
```

| Netlist | LUT4 with carry | LUT RAM | FF | EBR | Logic cells after packing | LSR groups |
|---|---|---|---|---|---|---|
| e27bc5e, no journal | 57,826 | 987 | 57,248 | 193 | 67,579 (80%) | 858 |
| 7483640 with the reset grouping, no journal | 59,443 | 987 | 57,220 | 193 | 69,211 (82%) | 322 |
| b3b89e7, journal and reset grouping | 63,492 | 1,113 | 61,119 | 198 | 74,165 (88%) | 348 |

The counts per unit cover every instance below a unit (yosys `-noflatten`); the reset grouping counts the clears per module, so a clear inside a module used four times counts once in the 866.

## Order parser rebuild and registered boundaries (55af931)

Commit 55af931 carries the order parser rework, the registered unit boundaries, the early open-order lookup and the fail-safe fixes. It was synthesized with `bash flow/synth.sh` and packed by the placement run of `runs/full-pnr`:

```
herringbone_top             1  51916   7691    1257  63245  198    44            67298
Info: 	          TRELLIS_FF:   62628/  83640    74%
Info: 	        TRELLIS_COMB:   79337/  83640    94%
```

The order parser per lane, local counts of each module (yosys `synth_ecp5 -nowidelut -noflatten`, CCU2C counted as two LUT4; b299e4b counted with `-top order_parser`, 55af931 taken from `utilization.txt` and divided by four):

| Module | LUT4 b299e4b | LUT4 55af931 | FF b299e4b | FF 55af931 | What changed |
|---|---|---|---|---|---|
| order_parser (input, word buffer, delay line, tail, check issue) | 754 | 899 | 1,423 | 724 | delay line in LUT RAM, registered tail, token request and check hold |
| message_framer with part_planner | 2,201 | 2,967 | 1,173 | 1,287 | registered field distances and flags for 120 MHz, forced checks for every token request |
| header_parser | 891 | 752 | 899 | 635 | tuple words in LUT RAM, data registers without reset |
| layout_table | 800 | 872 | 550 | 614 | one span a cycle, then per-field flags computed as words arrive, token rule |
| session_table | 863 | 870 | 491 | 491 | unchanged in size |
| message_log | 168 | 119 | 259 | 174 | distance output, one copy fewer |
| whole parser | 5,883 | 6,479 | 4,795 | 3,925 | |

LUT RAM rose from 64 to 92 cells a lane and block RAM stayed at 2. The parser is still about four times its row of 1,500 LUTs. What holds the LUTs, measured by removing each piece in a copy of the RTL: the framer's field capture, which chooses every captured bit from one of two bytes (about 460), its header window (about 140) and second-byte lookahead (about 117, which keeps checks 1 to 2 cycles earlier), the tail classification (about 235), the session table's block RAM write multiplexer (about 240) and parallel signature match (about 96), and the loader's 16 parallel type comparators (about 200), which the framer samples a cycle after the type. The timing work that took the parser from 85-91 to 100-105 MHz out of context added about 600 LUT4 a lane.

The execution parser is one module of 2,168 LUT4 and 2,241 flip-flops a lane (2,103 and 2,139 at b299e4b); its open-order table is 1,500 LUT4 and 2,255 flip-flops (registered inputs and an 8-entry pending queue). The risk lane is 2,065 LUT4 a lane, of which the rate windows are 820 and the notional 129, and 2,332 flip-flops. The whole design grew from 63,492 to 67,298 LUT4 with carry and from 61,119 to 63,245 flip-flops, and packing from 74,165 to 79,337 logic cells (94%).
