# Packing back into the device

After the defect mends of this round the design no longer fitted: `bash flow/synth.sh && bash flow/pack.sh` at 8d399d1 gave

```
Info: 	        TRELLIS_COMB:   83675/  83640   100%
pack: FAIL, the design does not fit the device:
```

The packed count was not what the synthesis report suggested. Small test designs packed with nextpnr on the same device showed that a flip-flop with no LUT of its own uses the slice's bypass input and costs no logic cell, while every carry chain costs four logic cells beyond its CCU2C halves and every `TRELLIS_DPR16X4` costs six. LUT4 + 2 x CCU2C + 6 x DPR16X4 + 4 per chain came within 72 cells of the packer on three netlists. The design had 1,271 carry chains, about 5,100 cells on their own.

Two changes followed, each checked by the unit tests, the reference model and the short top-level set (84 passed, 1 known miss).

| Change | Packed logic cells |
|---|---|
| 8d399d1 | 83,675 |
| adders and comparators of up to 8 bits outside the order parser mapped into LUTs (`RIPPLE_WIDTH` in `flow/synth.sh`), lane offset decode from the address bits | 82,363 |
| order parser: delay line in flip-flops instead of LUT RAM, one span adder and one overlap check in the layout loader, two framer compares simplified | 82,055 (parser alone) |
| both, d77dcb0 (`make ci`) | 80,870 |

The LUT mapping was proved equivalent by `equiv_opt -assert` in `async_fifo`, `journal_intake`, `mac_rx`, `register_block` and `ft_bridge`; the units with memories could not be proved and rest on the RTL tests. The new layout loader was compared with the old one in Icarus over 20,000 random loads, every cycle matching. Neither change was placed or routed. Out of context the order parser fell from 101.3 to 103.2 MHz to 93.3 to 102.0 MHz on seeds 1 to 3 (`runs/ooc-units/run.sh parser`); its slowest paths are the shared span adder, the layout table's reason logic and the header parser's sequence difference. Mapping the parser's short adders into LUTs as well would save about 1,200 more cells and was left out, because the parser carries the decision path.
