# Out-of-context timing of every unit

Every unit of the design is synthesized and placed and routed alone, together with the units it is timed with, at a third above each of its clocks. The flow is `synth_ecp5 -nowidelut` followed by `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1`, on seeds 1, 2 and 3. A unit is met when one seed meets every clock of the unit.

You run all of it with one command from the top of the repository:

```
runs/ooc-units/run.sh            # every unit in units.txt
runs/ooc-units/run.sh feed sdram # only these units
```

The script runs at most four nextpnr jobs at once (`JOBS`), and stops a run after 5,400 s (`TIME_LIMIT`). Its outputs go to `build/ooc-units/<unit>/`, and the table is written to `build/ooc-units/summary.txt`. A unit whose sources have not changed is not synthesized again, and a seed whose netlist and constraints have not changed is not run again, so a second call after a change in one unit only redoes that unit. A seed that crashed or reached the time limit is run again on the next call. `SEEDS`, `UNIT_TABLE` and `OOC_DIR` select other seeds, another unit table and another output folder.

The script exits with 1 when a unit misses on every seed, when a run fails, or when the report of a run lacks a clock of the unit. A run fails when synthesis fails, when nextpnr stops for any reason other than a missed clock, when it reaches the time limit, or when its report holds a clock that the table does not list or a constraint other than the table's. For every clock that misses, the summary prints the start, each routed hop and the end of its critical path.

## Units and clocks

`units.txt` lists the units. Wrappers for combined units are in this folder, and every one of them connects every port of the units it holds. Before synthesis, `check_ports.py` reads the elaborated hierarchy and fails when a wrapper leaves a port open. Otherwise synthesis would remove the logic behind a port that another change added, and the unit would be timed smaller than it is. When a unit gains a port, you connect it in the wrapper to a new wrapper port of the same name.

| Name | Top | Contains | Clocks and targets (MHz) |
|---|---|---|---|
| `parser` | `order_parser` | the order parser and its submodules | `clk` 120 |
| `exec` | `exec_ooc` | execution parser and open-order table of one lane | `core_clk` 120 |
| `risk` | `risk_ooc` | risk lane (`JOURNAL` 1, with rate buckets and notional) and the instrument table, lane 0 of the table connected | `core_clk` 120 |
| `credit` | `credit_engine` | credit engine | `clk` 120 |
| `journal` | `journal_ooc` | journal with its SDRAM controller and FIFOs | `core_clk` 120, `sdram_clock` 167, `bridge_clk` 133 |
| `playout` | `playout_ooc` | order playout, venue `rgmii_tx` and the watchdog that drives `tx_hold` | `tx_clk` 167, `core_clk` 120 |
| `receive` | `receive_ooc` | client `rgmii_rx` and `mac_rx` with its crossing FIFO | `rx_clk` 167, `core_clk` 120 |
| `feed` | `feed_ooc` | feed `rgmii_rx`, `mac_rx`, the link synchronizer and the feed decoder | `feed_clk` 167, `core_clk` 120 |
| `sdram` | `sdram_ooc` | SDRAM controller | `sdram_clock` 167 |
| `bridge` | `bridge_ooc` | host bridge and register block | `bridge_clk` 133, `core_clk` 120 |

The feed decoder itself runs only on `core_clk`, so the `feed` row takes its `feed_clk` side from the feed receive path that feeds it in `herringbone_top`. `tx_clk90` drives only the TXC output cell, so nextpnr reports no path on it, and the table gives it no target.

Each clock gets its own constraint from a `--pre-pack` script of `ctx.addClock` lines, which the script writes from the table. nextpnr-ecp5 0.11.1 also accepts `create_clock -period` on a net through `--sdc` for an out-of-context design. It accepts `FREQUENCY NET` lines in an LPF only with `--lpf-allow-unconstrained`, because it checks every port of the design against the LPF even out of context, so the LPF route is not used.

nextpnr packs `DELAYG`, `IDDRX1F` and `ODDRX1F` only next to a pin-constrained PIO, and stops with `DELAYG 'pins.lane[4].input_delay' must be connected directly to top level input or output` otherwise. The wrappers for `receive`, `feed`, `playout`, `journal` and `sdram` therefore instantiate `TRELLIS_IO` buffers with `LOC` attributes on the pins that `constraints/herringbone.lpf` gives them: client lane 0 receive pins, feed receive pins, venue lane 0 transmit pins and `sdram_clk`. These are the only pins of the runs, and no cell is removed from the netlist.

## Results at b299e4b

The runs were made on a worktree of commit b299e4b with `runs/ooc-units/run.sh`. Fmax is the figure after routing, in MHz, on seeds 1, 2 and 3.

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Met |
|---|---|---|---|---|---|---|
| `parser` | `clk` | 120 | 97.42 | 84.97 | 95.50 | no |
| `exec` | `core_clk` | 120 | 103.69 | 102.56 | 103.35 | no |
| `risk` | `core_clk` | 120 | 102.51 | 85.32 | 107.89 | no |
| `credit` | `clk` | 120 | 140.90 | 140.98 | 144.09 | seeds 1, 2, 3 |
| `journal` | `core_clk` | 120 | 134.61 | 130.60 | 135.81 | seeds 1, 2, 3 |
| | `sdram_clock` | 167 | 180.47 | 184.77 | 169.66 | |
| | `bridge_clk` | 133 | 154.20 | 161.03 | 156.59 | |
| `playout` | `tx_clk` | 167 | 169.12 | 173.28 | 162.92 | seeds 1, 2 |
| | `core_clk` | 120 | 189.36 | 204.62 | 206.14 | |
| `receive` | `rx_clk` | 167 | 240.50 | 225.33 | 192.83 | seeds 1, 2, 3 |
| | `core_clk` | 120 | 236.80 | 236.07 | 241.66 | |
| `feed` | `feed_clk` | 167 | 149.34 | 149.68 | 142.41 | no |
| | `core_clk` | 120 | 122.70 | 120.44 | 130.02 | |
| `sdram` | `sdram_clock` | 167 | 219.49 | 221.88 | 214.92 | seeds 1, 2, 3 |
| `bridge` | `bridge_clk` | 133 | 183.96 | 197.51 | 201.37 | seeds 1, 2, 3 |
| | `core_clk` | 120 | 172.18 | 171.91 | 170.07 | |

At b299e4b the script exited with `ooc: FAIL, not met on any seed: parser, exec, risk, feed`. No run failed and no clock was missing. With the receive MAC change below, `feed` is met on all three seeds and the script reports `not met on any seed: parser, exec, risk`. The other rows do not change, because their sources are the same. A second full run with the script as it stands gave the same figures to the last digit.

## Misses and their causes

**Order parser.** Every path is mostly wire. On seed 1 (97.42 MHz) the path starts at `look_sequence` in the header parser, runs through the 32-bit sequence subtraction (`header_parser.v` line 471) and the framer's `segment_delta` carry chains, and ends at the part planner's `quantity_relative` (`part_planner.v` line 64), with 4.01 ns of logic and 6.25 ns of routing. On seeds 2 and 3 it starts at the layout table's `quantity_offset` and passes the loader's field rules (`layout_table.v` lines 292 to 295) into the `blind_limit` enable or the layout LUT RAM write enable.

```
Info:   clk-to-q  0.40  0.40 Source layouts.quantity_offset_TRELLIS_FF_Q_7.Q
Info:      setup  0.00  11.77 Source layouts.blind_limit_TRELLIS_FF_Q_5.CE
Info: 2.75 ns logic, 9.02 ns routing
```

**Execution parser and open-order table.** All three seeds end in the execution parser. The byte count `message_count` feeds the field positions relative to it (`exec_parser.v` lines 1035 and 1036), the choice of one or two bytes, and the count's own increment (line 1251), in one cycle. That takes 3.3 ns of logic and 6.4 ns of routing on seeds 1 and 2. On seed 3 the path runs from `message_price_offset` through the same decision to the enable of `payload_spare`. The table does not appear in any critical path.

**Risk lane with the instrument table.** All three seeds end in the risk lane's undo list. The head of the list is read from block RAM without an output register (4.10 ns clock to output), and its frame number goes straight into the age subtraction, the match and stomp decisions and the load of `undo_record_notional` (`risk_lane.v` line 750).

```
Info:   clk-to-q  4.10  4.10 Source risk.undo_high.0.0.DOA16
Info:    routing  0.83  4.93 Net risk.head_frame[7] (44,46) -> (44,47)
Info:      setup  0.29  9.76 Source risk.undo_record_notional_TRELLIS_FF_Q_30.LSR
Info: 5.65 ns logic, 4.11 ns routing
```

The instrument table, the rate buckets and the notional pipeline meet 120 MHz alone on every seed (`UNIT_TABLE=runs/ooc-units/parts.txt OOC_DIR=build/ooc-parts runs/ooc-units/run.sh`):

| Unit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| `instrument_table` | 193.01 | 162.63 | 193.01 |
| `rate_buckets` | 134.86 | 133.33 | 138.39 |
| `notional` | 148.10 | 141.78 | 149.84 |

**Playout.** Seed 3 misses `tx_clk` at 162.92 MHz from `stage_select` through the stomp and neuter decisions to `txd` (`playout.v` lines 808 to 994, 1.66 ns of logic and 4.48 ns of routing). The unit is met on seeds 1 and 2.

## Receive MAC

At b299e4b the feed row missed `feed_clk` on every seed in `mac_rx`. The input cells drove the frame decoder directly. Each received byte went through the preamble and SFD compares into the state register, and into the SFD restart of the CRC and error flag, whose clear was placed on the flip-flops' LSR. Out of context, the placer puts the MAC next to the feed decoder and far from the feed pins in the lower right corner, so the first hop alone took 1.5 ns and the next 2.3 ns.

```
Info:   clk-to-q  0.50  0.50 Source rxd1_buffer$IOL.RXDATA0
Info:    routing  1.52  2.02 Net rxd[1] (126,92) -> (115,89)
Info:    routing  2.28  4.48 Net mac.sfd_seen_LUT4_Z_D_LUT4_Z_D[1] (115,89) -> (88,77)
Info:      setup  0.29  6.70 Source mac.crc_TRELLIS_FF_Q_20.LSR
Info: 1.51 ns logic, 5.19 ns routing
```

The client lane's `rx_clk` met its target, but with the same path at 192.83 MHz on seed 3. In the full-size placement (`runs/full-pnr`), `venue_rx_clk[0]` and `venue_rx_clk[1]` reached only 135.17 and 132.21 MHz.

The decoder now works from a register copy of the input byte. The input cells drive nothing but this copy and two registered byte compares (preamble and SFD). The state, CRC and pairing registers run one byte behind, and the values they would hold in a decoder fed from the pins are formed from them and the copy. The FIFO words are built from those values, and the write enable and the FCS bit are worked out for both values of RX_DV ahead of it. RX_DV itself enters only the last LUT, because `keep` attributes stop synthesis from merging the decode back in front of it. The CRC and the error flag restart in every state other than data instead of at the SFD, which is the same at the one point where they are read.

With RX_DV in the last LUT, the 32-bit residue test behind the CRC step became the deepest path (6.4 to 6.7 ns). Because the 256 entries of the byte table all differ in their top byte, the residue is reached exactly when the byte before matched the low CRC byte, a 16-bit part of the CRC held a fixed value, and the last byte matches. The first half is registered a byte ahead, which leaves an 8-bit compare at the end of the frame. The constants were checked in Python against the table on 200,000 random CRC values and bytes.

The FIFO writes, `sof_toggle`, `sof_frame`, the link status and the core-side outputs keep exactly their cycle timing. No port changed. This was checked by simulating the MAC of b299e4b and the new MAC side by side in Icarus, on 150,000 receive cycles for each of 15 random stimulus seeds. The input held frames with good FCS, frames with one FCS bit flipped, short and long preambles, missing SFDs, RX_ER, cut frames, in-band status and receive resets. Every cycle compared the receive-domain outputs and FIFO writes, and every core cycle compared the core-side outputs, with no difference. That comparison bench was not added to the repository.

| Run | `feed_clk` seeds 1, 2, 3 | `rx_clk` seeds 1, 2, 3 |
|---|---|---|
| b299e4b | 149.34, 149.68, 142.41 | 240.50, 225.33, 192.83 |
| registered byte copy, CRC restart outside data | 168.98, 155.09, 152.46 | 209.21, 212.95, 196.97 |
| RX_DV in the last LUT, error flag a byte behind | 156.05, 152.49, 149.25 | 205.09, 204.33, 198.81 |
| residue test a byte ahead | 163.96, 169.98, 161.11 | 237.53, 222.32, 225.73 |
| registered byte compares | 197.55, 199.00, 180.83 | 245.40, 232.29, 239.29 |
| the same, comments rewrapped (the sources as they stand) | 200.72, 192.72, 193.84 | 243.01, 232.72, 235.63 |

The last two rows differ only in source line numbers, which reach the netlist as attributes and change the placement. That gives an idea of the spread between placements.

The remaining `feed_clk` paths take 5.0 to 5.2 ns, with 1.48 ns of logic. They run from the byte copy, or from the FIFO's reset handshake, through the state decode into the FIFO write enable. The feed decoder's `core_clk` side moved between 114.84 and 140.69 MHz over the runs in the table, although its own logic did not change. Its path runs from `rx_first` through the decoder's header checks to the enable of `commit_pointer`.

These tests were run on the changed MAC:

| Command | Result |
|---|---|
| `bash tests/unit/mac/run.sh` | 19 passed, 0 failed (11 tests, 8 planted faults caught) |
| `make -C tests/top tb JOBS=2` | 34 passed, 0 failed, known miss `mss_cuts_client` |
| `make lint` | PASS, no findings |
| `make -C tests/top reset-x` | 1 passed, 0 unknown control values |

Two planted faults in `tests/unit/mac/mutants.py` name text in `mac_rx.v`. Their patterns follow the new text, and they plant the same faults as before: the preamble length limit removed, and RX_ER ignored in the FCS status.

## Checks seen to fail

The script was given a table of bad units (`build/ooc-bad/units.txt`, not committed) on seeds 1 and 2:

| Row | What is wrong | Reported |
|---|---|---|
| `toofast` | `receive` at `rx_clk=400` | `toofast MISSED on every seed`, with both critical paths |
| `unlisted` | `receive` with `core_clk` only | `clock rx_clk is not in the table` |
| `nonet` | `sdram` with a second clock `memory_clock` that is not in the design | `clock memory_clock missing from the report` |
| `openport` | `receive` wrapper without its `link_duplex` connection | `synthesis failed, ports: FAIL, receive_open leaves open mac.link_duplex` |

The script exited with 1 and printed `ooc: FAIL, not met on any seed: toofast, unlisted, nonet, openport; 6 runs failed or lacked a clock`. A run with `TIME_LIMIT=5` on `sdram` ended with `stopped at the time limit; routing not complete; no report` and exit 1.

## Not checked

- Hold was not checked. The script does not run `flow/hold_check.py`. nextpnr prints a hold violation count only when it is not zero, and printed none in these runs.
- Paths between clocks were not judged. nextpnr prints their longest delay, which the summary does not read.
- Out of context, the ports have no pins and no input or output delays, except for the pins of the I/O cells. The pins of those cells are not timed against any external interface, and no clock sits on a global line.
- Each unit is placed alone, so its logic spreads around the middle of the die or is pulled toward its few pins. The figures show how much logic and routing each unit needs, not how it closes in the floorplan.
- Only three seeds were run. The feed decoder's `core_clk` path moved between 114.84 and 140.69 MHz over runs in which only the MAC or its source line numbers changed.
- The stamps that skip unchanged units cover the sources and the script, not the tool versions. After a tool update you delete `build/ooc-units`.
- The `risk` wrapper leaves three lanes of the instrument table on wrapper ports, and the `playout` wrapper holds only the order playout (`REWRITE` 1), not the return playout.
