# Out-of-context run: playout and receive MAC

The playout unit (`rtl/playout/playout.v` with its crossing FIFOs) was synthesized alone and placed and routed out of context, with `tx_clk` constrained to 167 MHz (a third above 125 MHz) and `core_clk` to 120 MHz. The receive cells and MAC (`rgmii_rx` with `mac_rx`) were synthesized only. Commands, run from a build directory:

```
yosys -p "read_verilog -defer rtl/lib/sync_bit.v rtl/lib/toggle_sync.v rtl/lib/async_fifo.v \
          rtl/mac/crc32.v rtl/playout/playout.v; hierarchy -top playout; \
          synth_ecp5 -nowidelut -top playout -json playout.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json playout.json \
    --lpf ooc_playout.lpf --lpf-allow-unconstrained --seed N --threads 1
```

`ooc_playout.lpf` holds `FREQUENCY NET "tx_clk" 167 MHZ;` and `FREQUENCY NET "core_clk" 120 MHZ;`. The `--lpf-allow-unconstrained` option is needed because nextpnr checks the unit's ports against the LPF even out of context (without it the run stops at `IO 'txd[7]' is unconstrained in LPF`). No port becomes a pin in this run, and no timing check is relaxed by it. The start-of-frame inputs come from another clock and are not timed here.

## Resources

| Unit | LUT4 | CCU2C | LUT RAM (DPR16X4) | FF | EBR |
|---|---|---|---|---|---|
| playout, with its three FIFOs | 860 | 92 | 18 | 982 | 2 |
| rgmii_rx + mac_rx | 183 | 13 | 7 | 204 | 0 |

nextpnr counts the playout as 1,218 TRELLIS_COMB, 982 TRELLIS_FF, 18 TRELLIS_RAMW and 2 DP16KD. The receive side holds no block RAM and no multiplier, as the receive domains must. Its five DELAYG and five IDDRX1F cells sit in the I/O logic.

The playout is about twice its row in the resource budget (4,800 LUTs for eight units, 600 each). The excess is the look-ahead window, the five-stage rewrite pipeline and the decision table with its per-frame bookkeeping.

## Timing

| Seed | tx_clk Fmax | core_clk Fmax |
|---|---|---|
| 1 | 165.45 MHz (fail at 167) | 186.95 MHz |
| 2 | 147.43 MHz (fail at 167) | 173.82 MHz |
| 3 | 167.87 MHz (pass at 167) | 189.25 MHz |

```
ERROR: Max frequency for clock   'tx_clk': 165.45 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 186.95 MHz (PASS at 120.00 MHz)
```

Every seed meets 125 MHz and `core_clk` meets 120 MHz with margin. The 167 MHz target is met on one seed of three. The remaining critical paths differ from seed to seed (decision arrival into the slot table, the owed-decision counters, the W0 pop decision), each five to seven LUT levels with about two thirds of the delay in routing.

## Runs that decided something

| Run | tx_clk Fmax | Cause | Fix |
|---|---|---|---|
| first | 79 MHz | Block RAM read (4.3 ns clock to output) fed the quantity-run sum directly | fabric register after the block RAM latch |
| second | 103 MHz | LUT RAM anchor read and compare fed the launch and decision logic | anchor due flag registered a cycle ahead |
| third | 110 to 147 MHz | checksum adders with end-around carry in one cycle, pop logic on the window shift enables | sums kept with a deferred carry over four pipeline stages ahead of the rewrite register, W0 popped a cycle after the decision |
| fourth | 159 to 161 MHz | decision arrival compared against the frame being launched in the same cycle | arrivals held one cycle and never processed in a launch or lookup cycle |
| final | 147 to 168 MHz | spread over several paths | none yet |

The stages added ahead of the rewrite register do not move the decision deadline, which is set by the table lookup in the rewrite stage. The decision crossing grew by one `tx_clk` cycle (the arrival register), which costs 8 ns of the specification's 72 ns margin.

## Not run

The receive side was not timed out of context, because its I/O-logic cells need pin-constrained PIOs. A separate placement with the bank 6 pins of client lane 0 placed it and reported 186 MHz for the receive clock at 125 MHz, and showed in the text configuration that nextpnr writes `DEL_VALUE` but no `DEL_MODE`, so `rgmii_rx` takes a step count. No routed clock insertion delay was extracted, so the step count is not yet set.

## After the area rework

With the checksum sums kept as byte lanes (49df314), `make ooc` of the playout at 167 MHz gave 172.98 MHz on the default seed (166.56 MHz before), and 166.9, 173.4, 150.2 and 163.3 MHz on seeds 1 to 4 (145.4, 157.0, 150.3 and 155.1 MHz before). The return build (`REWRITE` 0) reached 192 to 196 MHz. The logs were not kept.
