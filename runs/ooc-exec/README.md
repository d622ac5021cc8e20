# Out-of-context timing of the execution units

Each unit of one lane was synthesized and placed and routed alone. The clock target is 120 MHz, a third above the 90 MHz `core_clk`. Neither unit reaches 120 MHz. Both close at 90 MHz.

```
flow/ooc_unit.sh open_order_table 120 rtl/exec/open_order_table.v
flow/ooc_unit.sh exec_parser 120 rtl/exec/exec_parser.v
```

The script runs `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120` on the default seed, so nextpnr exits with an error when the target is missed. The final figures are from one run per unit on the final sources. No other seed was tried, and hold was not looked at.

## Results

| Unit | LUT4 | CCU2C | LUT RAM (DPR16X4) | FF | EBR (DP16KD) | MULT18X18D | Fmax |
|---|---|---|---|---|---|---|---|
| `open_order_table` | 1,558 | 104 | 4 | 1,690 | 16 | 0 | 112.98 MHz |
| `exec_parser` | 3,573 | 410 | 152 | 2,504 | 1 | 6 | 99.74 MHz |

nextpnr counts 1,836 and 5,601 `TRELLIS_COMB` cells for the two units. Together they hold about 7,400 logic cells per lane, against the 1,500 LUTs a lane gets from the customer's estimate for this row. The row is therefore exceeded by about five times.

```
open_order_table: ERROR: Max frequency for clock 'clk': 112.98 MHz (FAIL at 120.00 MHz)
exec_parser:      ERROR: Max frequency for clock 'clk': 99.74 MHz (FAIL at 120.00 MHz)
```

## Cause and fix

The first table spent a whole cycle on the unregistered block RAM output (4.1 to 4.3 ns clock to out) followed by the 36-bit key compare, and another on the payload output followed by the fill arithmetic. Both RAM outputs are now registered. The first hash round moved into the request cycle, so the lookup still answers in exactly eight cycles. The write stage moved from 6 to 7, and the snoop keeps a two-deep write history. The decision reads registered hit and occupancy vectors, and non-lookup ops stay off the three issue slots before a lookup so that no write lands while a lookup decides. What remains is the stage 4 way choice that drives the payload RAM address (8.9 ns).

The parser lost most of its time in the two byte lanes. The low lane waited for the high lane's completion compare, and every field test was a subtract followed by a compare. The low lane now takes its count from the registers. A fresh lane covers a message that ends on the high byte. Field end positions are stored with the message state. Resolution of a message header takes one more cycle (hit register, encoded entry, layout read). The sequence arithmetic of the segment class runs through registers, and the skip count has registered zero and one flags. What remains is the lane path from `message_count` through the field compares into the token capture (10.0 ns).

| Run | Change | `open_order_table` | `exec_parser` |
|---|---|---|---|
| 1 | first complete design | 82.94 MHz | 64.27 MHz |
| 2 | table decides on registered summaries, parser commit check pipelined | 96.66 MHz | 77.21 MHz |
| 3 | fill compare and subtract merged, registered head word | 78.54 MHz | 75.38 MHz |
| 4 | payload read a stage earlier and registered, low lane on its own count | 104.53 MHz | 84.15 MHz |
| 5 | one compare per field test | not run | 75.92 MHz |
| 6 | tag RAM output registered, header resolution split | 112.32 MHz | 88.50 MHz |
| 7 | hit vectors registered, class arithmetic registered | 113.39 MHz | 92.86 MHz |
| 8 | second-read flip-flop, field ends stored with the state | 112.98 MHz | 95.36 MHz |
| 9 | registered skip flags (final sources) | 112.98 MHz | 99.74 MHz |

Run 3 kept the table's path from the payload RAM through the fill arithmetic and placed it worse, which run 4 removed. In run 5 the parser's critical path moved to header resolution, which run 6 split.

## Not met or not checked

- 120 MHz is met by neither unit.
- Only the default seed was run.
- The logic count is far over the per-lane budget.
