# Out-of-context run: journal and SDRAM controller

The journal (`rtl/journal/*.v` with `rtl/lib/async_fifo.v` and `rtl/lib/sync_bit.v`, top module `journal`, full 64 MB ring) was synthesized alone and placed and routed out of context with `sdram_clock` constrained to 167 MHz, `core_clk` to 120 MHz and `bridge_clk` to 133 MHz. Commands, run from a build directory:

```
yosys -p "read_verilog -defer rtl/lib/sync_bit.v rtl/lib/async_fifo.v rtl/journal/journal_count_sync.v \
          rtl/journal/journal_intake.v rtl/journal/journal_fifo.v rtl/journal/sdram_controller.v \
          rtl/journal/journal_drain.v rtl/journal/journal.v; hierarchy -top journal; \
          synth_ecp5 -nowidelut -top journal; delete t:ODDRX1F; write_json journal.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --json journal.json \
    --lpf journal.lpf --lpf-allow-unconstrained --seed N --threads 1
```

`journal.lpf` holds `FREQUENCY NET "core_clk" 120 MHZ;`, `FREQUENCY NET "sdram_clock" 167 MHZ;` and `FREQUENCY NET "bridge_clk" 133 MHZ;`. The `ODDRX1F` that drives `sdram_clk` is deleted after synthesis, because nextpnr refuses an `ODDRX1F` whose output is not a top-level pin (`ODDRX1F 'controller.clock_out' Q output must be connected only to a top level output`), and out of context no port is a pin. Nothing else is removed. The static placer is the one `flow/ooc_unit.sh` uses.

## Resources

| Unit | LUT4 | CCU2C | LUT RAM (DPR16X4) | FF | EBR |
|---|---|---|---|---|---|
| `journal_intake` (hold registers, reservations, registers) | 1,506 | 164 | 0 | 1,574 | 0 |
| `sdram_controller` | 394 | 107 | 0 | 460 | 0 |
| record FIFO (`async_fifo`, block RAM) | 58 | 10 | 0 | 212 | 4 |
| landing buffer (`journal_fifo`) | 76 | 15 | 0 | 142 | 1 |
| drain word FIFO (`async_fifo`, LUT RAM) | 34 | 6 | 9 | 42 | 0 |
| `journal_drain` | 122 | 14 | 8 | 83 | 0 |
| three `journal_count_sync` | 183 | 0 | 0 | 360 | 0 |
| skid register and flag synchronizers | 9 | 0 | 9 | 8 | 0 |
| whole unit, flattened | 2,366 | 321 | 26 | 2,897 | 5 |

The per-unit rows come from a `-noflatten` synthesis. nextpnr counts the flattened unit as 3,358 TRELLIS_COMB, 2,897 TRELLIS_FF, 26 TRELLIS_RAMW and 5 DP16KD.

The resource budget gives 3,500 LUTs and 8 block RAMs to the journal, SDRAM controller, bridge and registers together. The journal alone takes 3,358 TRELLIS_COMB, so the row is exceeded once the bridge and register block are added. Two thirds of it is the intake, whose ten 103-bit hold registers feed a ten-way select into the record FIFO. The block RAMs fit (5 of 8).

## Timing

| Seed | core_clk Fmax | sdram_clock Fmax | bridge_clk Fmax |
|---|---|---|---|
| 1 | 132.47 MHz | 181.49 MHz | 166.81 MHz |
| 2 | 135.01 MHz | 170.79 MHz | 163.99 MHz |
| 3 | 135.45 MHz | 181.92 MHz | 164.23 MHz |

```
Info: Max frequency for clock  'bridge_clk': 164.23 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'sdram_clock': 181.92 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock    'core_clk': 135.45 MHz (PASS at 120.00 MHz)
Info: Max delay posedge core_clk    -> posedge sdram_clock: 1.21 ns
Info: Max delay posedge sdram_clock -> posedge core_clk   : 1.14 ns
```

Every seed meets every target, with no hold violation. With the default HeAP placer the same netlist gives 132.77 MHz, 164.85 MHz (failing 167 MHz) and 170.65 MHz on seed 1, so `sdram_clock` has little margin left at the 167 MHz target. The longest path between two clocks is 1.21 ns, well inside the 6.0 ns period of the fastest clock. Routing is about two thirds of every critical path. The remaining critical paths are the intake's choice of record into the select and the round-robin pick (`core_clk`), the command sequencer's next wait count (`sdram_clock`) and the landing buffer's block RAM output into its head register.

## Runs that decided something

Runs before the last used the default HeAP placer with one or two seeds.

| Run | core_clk | sdram_clock | Cause | Fix |
|---|---|---|---|---|
| first | 50 MHz | 130 MHz | grants counted one by one against the exact room, then the loss counter, all in one cycle; the record FIFO's valid flag fed the write sequencer | room flag registered with a 16-record margin; record popped with its first word and the rest kept in a register |
| second | 93 to 107 MHz | 130 to 146 MHz | loss popcount behind the take decision; read burst length computed inside the batch choice | losses counted a cycle later; wait, tRAS and record-count flags registered; burst length computed during tRCD |
| third | 110 to 124 MHz | 148 to 169 MHz | take decision in front of 1,030 hold enables; landing free count from pointers; round-robin mask by subtraction | an arrival always loads its hold register (the waiting record is the one lost); free count kept as a counter; mask by prefix OR; batch choice registered |
| fourth | 105 to 120 MHz | 142 to 169 MHz | pick computed from the next hold state; gray decode as one XOR chain; the drain FIFO's full flag reaching the block RAM enables | pick from the current state; decode in two registered steps; two-word skid register |
| fifth | 116 MHz | 162 to 169 MHz | the pick still waited for this cycle's take | pick moves on every cycle unless a reserved record kept it |
| final (static placer) | 132 to 135 MHz | 171 to 182 MHz | | |

## Not run

No pin was placed, so the I/O timing of the SDRAM (clock output, command and data registers, the read capture edge `READ_CAPTURE` = 4) and of the bridge side was not checked. The sampling window in `doc/journal.rst` rests on assumed chip and board delays. The `ODDRX1F` was not placed. The unit was not placed inside the full design, where its record inputs come from the four lanes.
