# Whole design: synthesis and packing

Commit 492275a was synthesized and packed from a clean copy of the tree with the project flow:

```
bash flow/synth.sh      # yosys synth_ecp5 -nowidelut -noflatten, utilization per unit, then flatten
bash flow/pack.sh       # nextpnr-ecp5 --85k --package CABGA756 --speed 8 --pack-only with the LPF
```

Packing fails because the design needs more logic cells than the device has. Placement and routing were therefore not run on the whole design, so there is no Fmax, hold figure, routed crossing bound, floorplan picture or bitstream for it yet.

```
Info: 	          TRELLIS_IO:     218/    365    59%
Info: 	          DP16KD:         181/    208    87%
Info: 	          MULT18X18D:      44/    156    28%
Info: 	          TRELLIS_FF:   58745/  83640    70%
Info: 	        TRELLIS_COMB:   89007/  83640   106%
pack: FAIL, the design does not fit the device:
```

## Utilization per unit

Yosys counts each CCU2C as two LUT4. nextpnr counts more logic cells than yosys counts LUT4, because every TRELLIS_DPR16X4 (LUT RAM) takes logic cells of its slices as well: the 1,555 LUT RAM cells account for most of the difference between 75,734 and 89,007.

| Unit | Count | LUT4 with carry | LUT RAM | FF | EBR | MULT | Budget (LUTs) |
|---|---|---|---|---|---|---|---|
| order_parser | 4 | 34,576 | 276 | 20,080 | 8 | 0 | 6,000 |
| exec_parser | 4 | 8,488 | 324 | 8,180 | 8 | 20 | 6,000 with the table |
| open_order_table | 4 | 5,880 | 16 | 6,884 | 64 | 0 | (above) |
| risk_lane with rate windows and notional | 4 | 8,012 | 692 | 7,248 | 4 | 24 | 8,800 with rate buckets |
| playout, both directions | 8 | 8,496 | 144 | 7,880 | 16 | 0 | 4,800 |
| mac_rx, rgmii_rx, rgmii_tx, port_counters | 9 ports | 4,235 | 63 | 3,375 | 0 | 0 | 18,000 |
| credit_engine | 1 | 3,097 | 0 | 2,610 | 16 | 0 | 3,000 |
| instrument_table and feed_decoder | 1 | 1,421 | 0 | 1,934 | 65 | 0 | 2,500 |
| ft_bridge, register_block, watchdog, clocks | 1 | 1,157 | 40 | 1,063 | 0 | 0 | 3,500 with the journal |
| Whole design | | 75,734 | 1,555 | 59,441 | 181 | 44 | 55,000 |

## Cause

The order parser is 5.8 times its row of the budget. It frames any host-loaded layout two bytes a cycle, keeps straddle state and a message log per session, tags every byte for the playout through a fixed delay line, and its timing was closed by adding pipeline registers (runs/ooc-parser). The execution parser was already cut from 4,393 to 2,094 LUT4 per lane by working on whole frames from a block RAM buffer (runs/ooc-exec). The playout is about twice its row, and the risk lane keeps its undo list and per-slot contexts in LUT RAM, which costs about 4,000 logic cells.

## What follows

The design must lose at least 5,400 logic cells to pack and about 15,000 to leave room for routing. The order parser's framing must be reworked the way the execution parser was, and the risk lane's LUT RAM moved into block RAM (23 blocks are free). The journal, built and tested on its own (runs/ooc-journal), adds about 3,400 logic cells once it is wired in.
