# Out-of-context timing of the instrument table and the risk lane

The instrument table (`rtl/risk/instrument_table.v`) and one risk lane (`rtl/risk/risk_lane.v` with `rate_buckets.v` and `notional.v`) were placed and routed alone on the LFE5U-85F-8BG756 at 120 MHz, a third above the 90 MHz of `core_clk`. The feed decoder was run the same way for its resource figures. Out of context, the ports have no pins and no input or output delays, so only register-to-register paths inside the unit are timed.

The runs used the project flow:

```
flow/ooc_unit.sh instrument_table 120 rtl/risk/instrument_table.v
flow/ooc_unit.sh risk_lane 120 rtl/risk/risk_lane.v rtl/risk/rate_buckets.v rtl/risk/notional.v
flow/ooc_unit.sh feed_decoder 120 rtl/feed/feed_decoder.v
```

The flow uses the static placer. The instrument table and the lane were also run with the default placer on seeds 1 and 2 (`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120 --seed N`) to see the spread.

## Results

| Unit | DP16KD | MULT18X18D | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | Fmax, flow | Fmax, seed 1 | Fmax, seed 2 |
|---|---|---|---|---|---|---|---|---|
| instrument_table | 64 | 0 | 488 | 1,325 | 0 | 158.45 MHz | 120.16 MHz | 122.49 MHz |
| risk_lane | 1 | 6 | 3,152 | 1,568 | 174 | 133.33 MHz | 141.64 MHz | 121.95 MHz |
| feed_decoder | 1 | 0 | 1,021 | 609 | 0 | 141.44 MHz | not run | not run |

All 64 table blocks are configured 8K x 2 on both ports. The lane's block RAM is the rate bucket ring, and its six multipliers are the notional pipeline.

The critical path of the table is a block RAM output to its gather register:

```
Info:   clk-to-q  4.26  4.26 Source host_column.0.23.DOB1
Info:    routing  2.05  6.31 Net host_column_a[47] (105,46) -> (66,45)
Info: Max frequency for clock 'clk': 158.45 MHz (PASS at 120.00 MHz)
```

With the default placer the same path had 4.06 ns of routing (120.16 MHz), because the placer does not keep every gather register next to its block. The lane's critical path runs from the rate sweep counter through the head RAM read and the slice arithmetic into the head RAM write (2.04 ns logic, 5.46 ns routing).

## Fixes during the runs

The first synthesis mapped the table to 128 blocks instead of 64. Yosys duplicated each column so that a port A read meeting a port B write would return the old data. The columns now carry the `no_rw_check` attribute, because the bypass replaces the data of every such read anyway.

The first pair of runs, with the default placer on seed 1, failed at 120 MHz.

| Change | instrument_table | risk_lane |
|---|---|---|
| first run | 115.29 MHz, FAIL | 116.66 MHz, FAIL |
| port B read gathered next to the blocks, undo list head registered | 121.52 MHz | 141.64 MHz |
| port B address, data and write strobes registered | 120.16 MHz | |

In the table, host read data went from the block RAM outputs straight to the read registers on the far side of the die (4.10 ns clock-to-output, 4.57 ns routing). A gather register for port B, like the one on port A, fixed it. Port B was then registered before the blocks, because its address fans out to all 64 of them. A write now reaches port B one cycle after its request, which the bypass and the unit test follow. In the lane, the undo decision read the LUT RAM head of the undo list and fed the reservation counter in one cycle. The head is now read into registers first, and the undo engine skips one cycle after each pop.

## Not checked

These runs do not show how the units close inside the full design, where the 64 blocks are spread over the middle band and the lanes sit at the edges. The block RAM output path leaves about 2 ns of the 8.33 ns period to routing at 120 MHz on the default placer. If it fails in the full-size run, the blocks' own output registers can serve as the gather stage, which needs the DP16KD primitive instead of inference. The nextpnr logs contain no hold-time report, so hold was not checked.
