# Out-of-context timing of the credit engine

The credit engine was synthesized and placed and routed alone. The clock target is 120 MHz, a third above the 90 MHz `core_clk`. It is met on the default seed and on seeds 2 and 3.

```
flow/ooc_unit.sh credit_engine 120 rtl/risk/credit_engine.v
```

The script runs `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120`. Seeds 2 and 3 were run by hand with `--seed` on the same netlist. Hold was not looked at.

## Results

| LUT4 | CCU2C | Logic cells (TRELLIS_COMB) | FF | EBR (DP16KD) | MULT18X18D | Fmax |
|---|---|---|---|---|---|---|
| 2,753 | 123 | 3,033 | 2,610 | 16 | 0 | 141.50 MHz |

All 16 DP16KD are in 2K x 9 mode on both ports, without output registers. The customer's estimate for this row is 3,000 LUTs and 16 block RAMs. The engine uses 3,033 logic cells, about 1% over.

```
Info: Max frequency for clock 'clk': 141.50 MHz (PASS at 120.00 MHz)     default seed
Info: Max frequency for clock 'clk': 140.98 MHz (PASS at 120.00 MHz)     seed 2
Info: Max frequency for clock 'clk': 144.09 MHz (PASS at 120.00 MHz)     seed 3
```

The slowest path (7.07 ns) now runs from the syndrome register through the single-error correction into the register that holds the chosen record (`s3_syndrome` to `s4_record`).

## Cause and fix

The first engine chose among six sources (the stage 5 result, four history registers and the table) with a registered one-hot select inside the compute cycle. That put two LUT levels and a select net with a fanout of 129 ahead of the 34-bit adder, and the saturation and write selects after it. It reached 115.57 MHz, with the worst path from `s4_source` through the filled adder into `s5_record` (8.65 ns, 1.50 ns of it on the select net).

Every source but the result computed in the same cycle is already in a register one cycle earlier, so the engine now chooses among them in cycle `c+4` and registers the record. The loop keeps a 2:1 mux. A host write takes a zero record and carries its values as changes, which removed the write mux, and filled and limit lost the refused-order select because an order never changes them. The history shrank from four registers to three.

| Run | Change | Fmax | LUT4 | FF |
|---|---|---|---|---|
| 1 | six-way forwarding mux in the compute cycle | 115.57 MHz | 2,682 | 2,744 |
| 2 | record chosen a cycle ahead, 2:1 mux in the loop | 141.50 MHz | 2,753 | 2,610 |

A first attempt did not finish synthesis: the Verilog frontend spent minutes on a constant function that searched the codeword positions once per data bit. The positions are now built once into one table.

## Not met or not checked

- Hold was not checked.
- The engine is not yet placed in the full design, where the table's EBRs sit in the middle band.
