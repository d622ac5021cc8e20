# Out-of-context timing of every unit

Every unit of the design is synthesized and placed and routed alone, together with the units it is timed with, at a third above each of its clocks. The flow is `synth_ecp5 -nowidelut` followed by `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1`, on seeds 1, 2 and 3. A unit is met when one seed meets every clock of the unit.

You run all of it with one command from the top of the repository:

```
runs/ooc-units/run.sh            # every unit in units.txt
runs/ooc-units/run.sh feed sdram # only these units
JOBS=2 runs/ooc-units/run.sh     # two nextpnr jobs at once
```

The script runs at most four nextpnr jobs at once (`JOBS`), and stops a run after 5,400 s (`TIME_LIMIT`). Its outputs go to `build/ooc-units/<unit>/`, and the table is written to `build/ooc-units/summary.txt`. A unit whose sources have not changed is not synthesized again, and a seed whose netlist and constraints have not changed is not run again, so a second call after a change in one unit only redoes that unit. A seed that crashed or reached the time limit is run again on the next call. `SEEDS`, `UNIT_TABLE` and `OOC_DIR` select other seeds, another unit table and another output folder.

The script exits with 1 when a unit misses on every seed, when a run fails, or when the report of a run lacks a clock of the unit. A run fails when synthesis fails, when nextpnr stops for any reason other than a missed clock, when it reaches the time limit, or when its report holds a clock that the table does not list or a constraint other than the table's. For every clock that misses, the summary prints the start, each routed hop and the end of its critical path.

A clock that only launches or captures transfers to other clocks has no Fmax in the report, and nextpnr logs `Clock 'capture_clk' has no interior paths` instead. Such a clock counts as present when the log also shows it constrained at the table's target. The summary then gives `none` as its Fmax and lists the longest transfer from or to it, which is not judged.

## Units and clocks

`units.txt` lists the units. Wrappers for combined units are in this folder, and every one of them connects every port of the units it holds. Before synthesis, `check_ports.py` reads the elaborated hierarchy and fails when a wrapper leaves a port open. Otherwise synthesis would remove the logic behind a port that another change added, and the unit would be timed smaller than it is. When a unit gains a port, you connect it in the wrapper to a new wrapper port of the same name.

| Name | Top | Contains | Clocks and targets (MHz) |
|---|---|---|---|
| `parser` | `order_parser` | the order parser and its submodules | `clk` 120 |
| `exec` | `exec_ooc` | execution parser and open-order table of one lane | `core_clk` 120 |
| `risk` | `risk_ooc` | risk lane (`JOURNAL` 1, with rate buckets and notional) and the instrument table, lane 0 of the table connected | `core_clk` 120 |
| `credit` | `credit_engine` | credit engine | `clk` 120 |
| `journal` | `journal_ooc` | journal with its SDRAM controller and FIFOs, every SDRAM pin placed | `core_clk` 120, `sdram_clock` 167, `capture_clock` 167, `bridge_clk` 133 |
| `playout` | `playout_ooc` | order playout, venue `rgmii_tx` and the watchdog that drives `tx_hold` | `tx_clk` 167, `core_clk` 120 |
| `receive` | `receive_ooc` | client `rgmii_rx` and `mac_rx` with its crossing FIFO | `rx_clk` 167, `core_clk` 120 |
| `feed` | `feed_ooc` | feed `rgmii_rx`, `mac_rx`, the link synchronizer and the feed decoder | `feed_clk` 167, `core_clk` 120 |
| `sdram` | `sdram_ooc` | SDRAM controller, every SDRAM pin placed | `sdram_clock` 167, `capture_clk` 167 |
| `bridge` | `bridge_ooc` | host bridge and register block, every bridge chip pin placed except the clock | `bridge_clk` 133, `core_clk` 120 |

The feed decoder itself runs only on `core_clk`, so the `feed` row takes its `feed_clk` side from the feed receive path that feeds it in `herringbone_top`. `tx_clk90` drives only the TXC output cell in `playout`, so nextpnr reports no path on it, and the table gives it no target. In `journal` and `sdram` the same clock captures the SDRAM read data (`capture_clock` and `capture_clk`). It clocks only the 32 input registers in the I/O cells, whose words go to `sdram_clock` without logic, so it has no interior paths either. It keeps its 167 MHz row so that the run fails if the constraint goes missing.

Each clock gets its own constraint from a `--pre-pack` script of `ctx.addClock` lines, which the script writes from the table. nextpnr-ecp5 0.11.1 also accepts `create_clock -period` on a net through `--sdc` for an out-of-context design. It accepts `FREQUENCY NET` lines in an LPF only with `--lpf-allow-unconstrained`, because it checks every port of the design against the LPF even out of context, so the LPF route is not used.

## Pins

nextpnr packs `DELAYG`, `IDDRX1F` and `ODDRX1F` only next to a pin-constrained PIO, and stops with `DELAYG 'pins.lane[4].input_delay' must be connected directly to top level input or output` otherwise. The same holds for a flip-flop marked `syn_useioff`, which the SDRAM controller uses for its command, address, bank, CKE and read capture registers and the bridge for every pin register:

```
ERROR: Failed to pack flipflop 'sdram_we_n_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
```

The wrappers therefore instantiate `TRELLIS_IO` buffers with `LOC` attributes on the sites that `constraints/herringbone.lpf` gives the pins:

| Wrapper | Pins | I/O logic cells packed |
|---|---|---|
| `receive_ooc` | client lane 0 receive (5) | 5 |
| `feed_ooc` | feed receive (5) | 5 |
| `playout_ooc` | venue lane 0 transmit (6) | 6 |
| `journal_ooc`, `sdram_ooc` | every SDRAM pin (57), `sdram_dq` bidirectional | 53 |
| `bridge_ooc` | bridge data, byte enables and strobes (41), data and byte enables bidirectional | 41 |

The bidirectional buffers are driven as in `herringbone_top`, with the output enable inverted onto `T`. The other ports have no pins, and no cell is removed from the netlist.

The `syn_useioff` attribute is kept and the pins are placed, instead of removing the attribute after synthesis as `runs/sdram-capture` does. Without the attribute the pin registers become fabric flip-flops that the placer puts next to the logic, and the paths between them and the logic are timed shorter than in the design, where these registers sit at the pins. The pinned runs time those paths from the pin sites. As a comparison, the `journal` netlist with the attribute removed and only `sdram_clk` placed (not kept in the repository) reached 179.95, 175.75 and 175.47 MHz on `sdram_clock` on seeds 1, 2 and 3.

## Results at 55af931

The runs were made on the RTL of commit 55af931 with the wrappers and tables of this folder, using `JOBS=2 runs/ooc-units/run.sh`. Fmax is the figure after routing, in MHz, on seeds 1, 2 and 3. The b299e4b column gives the figures of the previous run on seeds 1, 2 and 3. `none` marks a clock without interior paths.

| Unit | Clock | Target | b299e4b | Seed 1 | Seed 2 | Seed 3 | Met |
|---|---|---|---|---|---|---|---|
| `parser` | `clk` | 120 | 97.42, 84.97, 95.50 | 105.12 | 101.25 | 99.75 | no |
| `exec` | `core_clk` | 120 | 103.69, 102.56, 103.35 | 98.66 | 105.10 | 92.83 | no |
| `risk` | `core_clk` | 120 | 102.51, 85.32, 107.89 | 123.75 | 133.21 | 126.36 | seeds 1, 2, 3 |
| `credit` | `clk` | 120 | 140.90, 140.98, 144.09 | 133.26 | 142.51 | 145.01 | seeds 1, 2, 3 |
| `journal` | `core_clk` | 120 | 134.61, 130.60, 135.81 | 134.39 | 123.14 | 126.12 | no |
| | `sdram_clock` | 167 | 180.47, 184.77, 169.66 | 158.30 | 158.86 | 155.74 | |
| | `capture_clock` | 167 | | none | none | none | |
| | `bridge_clk` | 133 | 154.20, 161.03, 156.59 | 167.70 | 166.69 | 167.98 | |
| `playout` | `tx_clk` | 167 | 169.12, 173.28, 162.92 | 167.03 | 174.37 | 163.77 | seeds 1, 2 |
| | `core_clk` | 120 | 189.36, 204.62, 206.14 | 196.77 | 204.37 | 194.70 | |
| `receive` | `rx_clk` | 167 | 240.50, 225.33, 192.83 | 243.01 | 232.72 | 235.63 | seeds 1, 2, 3 |
| | `core_clk` | 120 | 236.80, 236.07, 241.66 | 225.58 | 226.24 | 213.08 | |
| `feed` | `feed_clk` | 167 | 149.34, 149.68, 142.41 | 183.05 | 196.58 | 178.22 | seeds 1, 2, 3 |
| | `core_clk` | 120 | 122.70, 120.44, 130.02 | 177.27 | 167.48 | 177.05 | |
| `sdram` | `sdram_clock` | 167 | 219.49, 221.88, 214.92 | 195.31 | 203.05 | 199.80 | seeds 1, 2, 3 |
| | `capture_clk` | 167 | | none | none | none | |
| `bridge` | `bridge_clk` | 133 | 183.96, 197.51, 201.37 | 161.37 | 143.76 | 164.96 | seeds 1, 2, 3 |
| | `core_clk` | 120 | 172.18, 171.91, 170.07 | 147.34 | 146.22 | 160.51 | |

The script exited with `ooc: FAIL, not met on any seed: parser, exec, journal`. No run failed and no clock was missing. The b299e4b figures of `feed` predate the receive MAC's input registers described below. The `journal`, `sdram` and `bridge` figures of b299e4b were made without pins and before the pin registers moved into the I/O cells, so they do not compare one for one. The longest transfers from the capture clocks to `sdram_clock` were 1.23 ns (`journal`, every seed) and 1.29 to 1.36 ns (`sdram`). Out of context these are not judged, because the two clocks are unrelated to nextpnr. The `bridge` paths now start and end in the I/O cells along the top edge. On seed 2 the path runs from the `usb_txe_n` input register at column 71 through the journal word handshake to the `usb_data[31]` output register at column 116 (6.96 ns, 5.46 ns of it routing).

The parts of the risk row still meet 120 MHz alone (`UNIT_TABLE=runs/ooc-units/parts.txt OOC_DIR=build/ooc-parts JOBS=2 runs/ooc-units/run.sh`, same RTL):

| Unit | b299e4b | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `instrument_table` | 193.01, 162.63, 193.01 | 193.01 | 162.63 | 193.01 |
| `rate_buckets` | 134.86, 133.33, 138.39 | 134.86 | 133.33 | 138.39 |
| `notional` | 148.10, 141.78, 149.84 | 142.67 | 152.32 | 140.43 |

## Misses and their causes

**Order parser.** Every path is mostly wire, with 2.5 to 2.8 ns of logic and 6.8 to 7.5 ns of routing. On seeds 1 and 3 the path starts at the framer's `state`, whose idle decode `segment_ready` (`message_framer.v` line 163) selects the layout table's read index. The index addresses the layout rows in LUT RAM (`order_parser.v` lines 314 and 315), and the row read goes through the header-length compare of `LOOK_DECODE` (`message_framer.v` lines 1127 to 1129) into `look_bad`.

```
Info:    routing  1.00  4.38 Net layouts.read_index_LUT4_Z_2_D[2] (50,36) -> (38,33)
Info:    routing  0.97  5.53 Net row_index[3] (38,33) -> (41,32)
Info:    routing  1.09  6.80 Net row_data[4] (41,32) -> (48,33)
Info:      setup  0.00  9.51 Source framer.look_bad_TRELLIS_FF_Q.DI
Info: 2.69 ns logic, 6.83 ns routing
```

On seed 2 the path runs in the layout loader. The session table's `staged_read_data` reaches the loader as `load_word_data`, and the default span rule works out the overlap with the leading and trailing words from that word in the same cycle (`layout_table.v` line 248, function `field_over_words`). The result sets `field_over` through its LSR (lines 291 to 299), at 9.88 ns. Spans 2 to 6 take the same answer from a register.

**Execution parser and open-order table.** All three seeds end in the execution parser, in the byte count `message_count`, as at b299e4b. The count feeds the field positions relative to it (`exec_parser.v` lines 1062 to 1064), the completion compare `count_plus_two == message_length` (line 1106), the choice of one or two bytes, and its own increment (line 1278), in one cycle. That takes 3.2 to 3.4 ns of logic in 14 to 17 LUT and carry steps, and 6.3 to 7.5 ns of routing. The open-order table does not appear in any critical path.

```
Info:   clk-to-q  0.40  0.40 Source exec.message_count_TRELLIS_FF_Q.Q
Info:      setup  0.00 10.77 Source exec.message_count_TRELLIS_FF_Q_7.DI
Info: 3.30 ns logic, 7.47 ns routing
```

**Journal.** `sdram_clock` misses on every seed by 0.3 to 0.5 ns, with under 1.6 ns of logic. The command, address and bank registers now sit in the I/O cells along the top edge, and the controller's state and `word_index` registers were placed beside them, in rows 2 and 3. The write data registers, which take their words from the record FIFO, were placed in row 44. On seeds 1 and 3 the path runs from the state or `word_index` to the write data load `dq_load` (`sdram_controller.v` line 415), which enables all 32 write data registers, and it crosses those rows on the way.

```
Info:   clk-to-q  0.40  0.40 Source record_journal.controller.state_TRELLIS_FF_Q_5.Q
Info:    routing  2.04  3.40 Net record_journal.controller.more_records_TRELLIS_FF_Q_CE_LUT4_Z_D[1] (51,3) -> (52,42)
Info:    routing  1.34  6.32 Net record_journal.controller.dq_load (53,33) -> (57,44)
Info: 0.94 ns logic, 5.38 ns routing
```

On seed 2 the FIFO's read advance (`async_fifo.v` line 127) runs from its gray pointer through LUTs in rows 19 to 24 to the enable of a block RAM in row 46 (2.09 ns for the last hop). The journal with the attribute removed and without the SDRAM pins meets `sdram_clock` on every seed (see Pins), and `sdram` alone, which has no FIFO, meets it with the pins at 195 to 203 MHz. The miss is therefore the distance between the pins, which hold the controller at the top edge, and the FIFO, which the placer put near the middle of the die. It is not a logic depth.

**Playout.** Seed 3 misses `tx_clk` at 163.77 MHz, 0.13 ns short. The path starts at `entry_low_quantity` and runs through the quantity-run decision (`run_done`, `run_slot` compares and `run_restart`, `playout.v` lines 444 to 461) to the enable of `run_slot`, with 1.66 ns of logic and 4.45 ns of routing. The unit is met on seeds 1 and 2.

## Receive MAC input registers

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
| the same, comments rewrapped (the MAC as committed) | 200.72, 192.72, 193.84 | 243.01, 232.72, 235.63 |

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

The script was given a table of bad units (`build/ooc-bad/units.txt`, not committed) on seeds 1 and 2 at b299e4b:

| Row | What is wrong | Reported |
|---|---|---|
| `toofast` | `receive` at `rx_clk=400` | `toofast MISSED on every seed`, with both critical paths |
| `unlisted` | `receive` with `core_clk` only | `clock rx_clk is not in the table` |
| `nonet` | `sdram` with a second clock `memory_clock` that is not in the design | `clock memory_clock missing from the report` |
| `openport` | `receive` wrapper without its `link_duplex` connection | `synthesis failed, ports: FAIL, receive_open leaves open mac.link_duplex` |

The script exited with 1 and printed `ooc: FAIL, not met on any seed: toofast, unlisted, nonet, openport; 6 runs failed or lacked a clock`. A run with `TIME_LIMIT=5` on `sdram` ended with `stopped at the time limit; routing not complete; no report` and exit 1.

The rule for clocks without interior paths was tried on copies of the `sdram` seed 1 run of 55af931, with `summary.py` on a table of bad rows:

| Row | What is wrong | Reported |
|---|---|---|
| `wrongtarget` | `capture_clk=200` in the table | `clock capture_clk constrained at 167.00 MHz, not 200` |
| `nopathline` | the `has no interior paths` lines deleted from the log | `clock capture_clk missing from the report` |
| `nonet` | `memory_clock=167`, not in the design | `clock memory_clock missing from the report` |

It exited with 1 and printed `ooc: FAIL, not met on any seed: wrongtarget, nopathline, nonet; 3 runs failed or lacked a clock`. Before the wrappers were updated, the port check failed `risk_ooc` (open `token_valid`, `token_slot`, `token_session`, `token_value`, `outcome_unknown`), `journal_ooc` (`capture_clock`), `playout_ooc` (`outcome_unknown`) and `sdram_ooc` (`capture_clk`). A copy of the new `journal_ooc` without its `capture_clock` connection, run through the script, ended with `synthesis failed, ports: FAIL, journal_ooc leaves open record_journal.capture_clock` and exit 1.

## Not checked

- Hold was not checked. The script does not run `flow/hold_check.py`. nextpnr prints a hold violation count only when it is not zero, and printed none in these runs.
- Paths between clocks were not judged. The summary lists only the transfers of clocks without interior paths. In the design, `tx_clk90` runs 2.0 ns after `sdram_clk`, so the read data have 6 ns at 125 MHz from the capture register to `sdram_clk`. The summary does not compare the 1.23 to 1.36 ns measured with that budget.
- Apart from the pins of the I/O cells, the ports have no pins and no input or output delays. The pins that exist are not timed against any external interface (paths to them are reported as `<async>`), and no clock sits on a global line.
- Each unit is placed alone, so its logic spreads around the middle of the die or is pulled toward its pins. The `journal` miss comes from such a placement, with the controller at the top edge and the write data registers and the record FIFO near row 45. The figures show how much logic and routing each unit needs, not how it closes in the floorplan.
- Only three seeds were run. The feed decoder's `core_clk` path moved between 114.84 and 140.69 MHz over runs at b299e4b in which only the MAC or its source line numbers changed.
- The stamps that skip unchanged units cover the sources and the script, not the tool versions. After a tool update you delete `build/ooc-units`.
- The `risk` wrapper leaves three lanes of the instrument table on wrapper ports, and the `playout` wrapper holds only the order playout (`REWRITE` 1), not the return playout. The `bridge` wrapper does not place `usb_clk`, and `bridge_clk` comes in on a port.
- The comparison run of `journal` without pins was made by hand and is not part of the script.
