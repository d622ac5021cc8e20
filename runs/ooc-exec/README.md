# Out-of-context timing of the execution units

Each unit of one lane was synthesized and placed and routed alone. The clock target is 120 MHz, a third above the 90 MHz `core_clk`.

```
flow/ooc_unit.sh open_order_table 120 rtl/exec/open_order_table.v
flow/ooc_unit.sh exec_parser 120 rtl/exec/exec_parser.v
```

The script runs `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120` on the default seed, so nextpnr exits with an error when the target is missed. The figures before the change come from the same commands on the previous sources, and they match the earlier runs of this record exactly. LUT4 with carry counts each CCU2C as two LUT4.

## Results

| Unit | Sources | LUT4 | CCU2C | LUT4 with carry | LUT RAM (DPR16X4) | FF | EBR (DP16KD) | MULT18X18D | TRELLIS_COMB | Fmax |
|---|---|---|---|---|---|---|---|---|---|---|
| `open_order_table` | before | 1,558 | 104 | 1,766 | 4 | 1,690 | 16 | 0 | 1,836 | 112.98 MHz |
| `open_order_table` | after | 1,315 | 86 | 1,487 | 4 | 1,721 | 16 | 0 | 1,537 | 123.85 MHz |
| `exec_parser` | before | 3,573 | 410 | 4,393 | 152 | 2,504 | 1 | 6 | 5,601 | 99.74 MHz |
| `exec_parser` | after | 1,684 | 205 | 2,094 | 81 | 2,045 | 2 | 5 | 2,718 | 104.17 MHz |

```
open_order_table: Info: Max frequency for clock 'clk': 123.85 MHz (PASS at 120.00 MHz)
exec_parser:      ERROR: Max frequency for clock 'clk': 104.17 MHz (FAIL at 120.00 MHz)
```

In the whole-design synthesis, which keeps the hierarchy, the parser counted 4,994 LUT4 with carry, because its byte step was a submodule placed three times (511 each). The new parser has no submodule, so its figure there should equal the one above. Note that nextpnr places every DPR16X4 as six `TRELLIS_COMB` and one `TRELLIS_RAMW`, so LUT RAM takes logic cells too. The parser's 71 fewer DPR16X4 free about 430 cells of a lane beyond the LUT4 count.

## Cause of the size

The parser extracted fields byte-parallel. Each of its three byte-step copies (high lane, low lane, and a fresh low lane for a message that ends on the high byte) wrote any of 128 field bits, and the engine then chose between the copies and the straddle state with wide multiplexers. A 198-bit straddle state per session, two-deep queues of 66 and 75 bits and the layout fields took 152 DPR16X4. The layout type compare ran on 16 entries in flip-flops, and the commit check read the type of its entry through a 16-way multiplexer.

The table spent most of its logic keeping four 9-bit status bytes of both candidate sets up to date with every write that landed during an operation, in seven places.

## Fix

The parser now works on complete frames. Payload words go into a 1,024-word block RAM and are kept only when the frame ends with a good FCS and is processed, so no state is ever rolled back. The engine still takes two bytes a cycle. Each field byte is written straight into a work block RAM, eight four-row message slots per session, with byte enables, so there are no field registers, merge logic or row multiplexers. A message that straddles two segments simply stays in its slot, and the straddle state per session is 48 bits. A four-slot cache of recent types with a one-entry-a-cycle search replaces the 16-way compare, and the same search makes the uniqueness test of a commit. The layout flags sit in LUT RAM and are cleared by a 16-cycle sweep after reset. The notional pipeline keeps only the low 32 bits of the first product with an overflow flag and saturates through the flip-flop set input.

The table now keeps only the occupied and match bits of each way up to date for the decision. The status byte of the chosen entry is brought up to date in stage 5 from a history of the last five writes. The lookup answer still leaves exactly eight cycles after the request.

The parser's critical path (9.60 ns) runs from the byte count through the field tests to the choice of one or two bytes and back into the count. The table's (8.07 ns) runs from the registered occupancy through the way choice to the payload RAM address.

## Specification alignment

The table follows the open-order rules of the specification: a 4-bit duplicate count that stops at 15 and makes the entry sticky, and an entry kept as neutered-only, with its acknowledged bit cleared and one duplicate fewer, when its order ends by a cancel, a fill to zero or an undo while duplicates are outstanding. The unit cases `sticky` and `kept` cover these. On the previous table they fail, as does `collision`, whose model follows the same rules:

```
RESULT sticky FAIL (17 of 4251 checks failed)
RESULT kept FAIL (10 of 8230 checks failed)
RESULT collision FAIL (402 of 3051 checks failed)
```

`tests/unit/exec/run.sh` passes all 42 checks: 2 lint runs, 8 table cases, 7 parser cases and 25 planted faults, each caught by its case. Of the new parser cases, `formats` covers other framing, a little-endian token, odd offsets and lengths, eight types, the rejection of a field past the message end and of a type already valid, a retransmission with an odd skip, and a type taken out of a layout right after use. `sessions` interleaves two sessions whose messages straddle their segments, with a damaged copy of one segment in between.

## Not met or not checked

- `exec_parser` misses 120 MHz by 13 %, and is 16 % above `core_clk`.
- `exec_parser` is above the 1,500 LUT4 with carry asked for a lane's execution parser.
- Only the default seed was run, and hold was not looked at.
- The throughput of the new parser was worked out, not simulated.
- The top-level testbench was not run with these units.

## Earlier timing runs

These runs were made on the previous design.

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
| 9 | registered skip flags | 112.98 MHz | 99.74 MHz |

## After the area rework

With the straddle state in block RAM and the pending lookups in flip-flops (f009ee3), `flow/ooc_unit.sh` at 90 MHz gave 110 MHz for the execution parser (104 MHz before) and 122 MHz for the open-order table (124 MHz before), one seed each. The logs were not kept.
