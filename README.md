# herringbone-ptr

The shipping image of a four-lane inline pre-trade risk gateway on the LFE5U-85F, speed grade 8, CABGA756. Each lane joins a client gigabit RGMII port to a venue port. Orders pass cut-through at a fixed latency, and a failing order leaves with quantity zero and a valid TCP checksum and FCS. Fills on the return path move notional from open to filled, a ninth port feeds the instrument table, and the host reaches the registers over a 32-bit USB FIFO bridge.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: latency, protocol, layouts, outcomes, checks, tables, journal, clocks, pins, budgets |
| `doc/interface.rst` | top-level ports, bridge packets, register map, requests that meet on one resource |
| `doc/design_review.rst` | review findings with their fixes and the tests that cover them |
| `doc/models.rst` | the credit engine and its two Murphi models |
| `doc/clocks_resets.rst` | clocks, PLL settings, global lines, every clock crossing, domain resets |
| `doc/journal.rst` | the journal, SDRAM ring and drain |
| `doc/pinout.rst` | the site and I/O standard of every port (generated) |
| `tests/top/README.rst` | the top-level testbench and its scenarios |
| `runs/README.md` | records of the runs that decided something |

## Commands

| Command | What it runs | Where |
|---|---|---|
| `make ci` | the test command: flow checks, documents, lint, reference model, unit tests, top-level testbench, planted faults, synthesis with utilization, packing | CI, about 20 minutes |
| `make model` | both Murphi models (needs the `rumur` package) | outside CI |
| `make pnr SEEDS="1 2 3 4"` | full placement and routing, seeds side by side | outside CI |
| `make ooc UNIT=name FREQ=MHz FILES="..."` | one unit out of context | outside CI |
| `make -C tests/top tb-long`, `coverage`, `netlist-smoke` | full-length rates, line coverage, netlist smoke test | outside CI |

`.ci/run` installs what the checks need and runs `make ci`.

## Status

Figures below come from commit 492275a unless a run record says otherwise. Since then the RTL has changed only in lint fixes and comments.

| Target | State | Figure and run |
|---|---|---|
| Fixed latency under 1 us | met in simulation | 545.3 to 554.7 ns pin to pin on all four lanes (top-level testbench, `order_line_rate_full`, `drifting_clocks`) |
| Variation at most 16 ns | FPGA share met in simulation | 8.00 ns worst spread per lane over 20,000 frames, 7.99 ns with every receive clock wandering within 100 ppm; the PHY share (7 ns) is assumed |
| Decision margin at least 50 ns | met in simulation | 15 to 17 `tx_clk` cycles (120 ns at worst), no late decision |
| Line rate, back-to-back 112-byte frames | met in simulation | 20,000 back-to-back order frames and 20,000 return frames on every lane at once, none lost and none different from the model; 939,691 orders a second per lane over the run, start-up included (`make -C tests/top tb-long`, scenario `order_line_rate_full`) |
| Neuter with valid TCP checksum and FCS | met in unit and top-level tests | reference model and playout unit recompute the checksum and CRC at every cut and parity |
| Credit engine, one update per slot, fixed latency | met | 15-cycle latency, 141.5 MHz out of context (`runs/ooc-credit-engine`); both Murphi models pass (`runs/model`) |
| Top-level testbench | 30 passed, 3 known misses | `make -C tests/top tb`; the misses are listed below and in `tests/top/known_misses.txt`. The full-length set (`tb-long`) adds one more miss, `packed_segments` |
| Unit tests | pass | credit 17, exec 42 checks, MAC 19, playout 28, risk 9,979 checks, journal 16, parser 12, reference model 37 |
| Planted faults | 4 caught, 2 listed as equivalent | `tests/mutation/table.csv`, run by `make ci` |
| Fits the LFE5U-85F | not met | 89,007 logic cells of 83,640 after packing (`runs/full-synth`) |
| Every clock met, hold too, on four seeds | not run | the design does not pack |
| Every port with pin and I/O standard | met | 218 pins, `doc/pinout.rst`, checked against the Trellis database |
| Global lines for the fabric clocks | met on a stand-in placement | `core_clk`, `tx_clk`, `sdram_clock`, `bridge_clk` on lines 0 to 3, `flow/check_globals.py` |
| 90% line coverage | met | 94.8% of RTL line points, 4,493 of 4,739 (`make -C tests/top coverage` on 2b1b544); the journal is not instantiated and not counted |
| Four-state reset check | met | `make -C tests/top reset-x` |
| Netlist smoke test | partly | passes on the netlist without the datapath; the whole netlist did not compile in Icarus within 35 minutes |
| Bitstream packs | not met | the design does not fit |

## Known issues

- The design does not fit the device. Packing needs 89,007 logic cells of 83,640 (`runs/full-synth`). The order parser is 34,576 LUT4 against its 6,000 row, the execution parser and open-order table 14,368 against 6,000, the playout 8,496 against 4,800, and 1,555 LUT RAM cells take about 13,000 logic cells. `pack` is a listed known miss in `flow/known_misses.txt`.
- Because of that, full placement and routing, per-clock Fmax with setup and hold on four seeds, the routed bounds of the clock crossings, the floorplan regions (DR-11), the placement picture and the bitstream are all missing.
- Out of context, three units miss the 120 MHz target (a third above `core_clk`): the order parser at 105 to 114 MHz, the execution parser at 104 MHz, and the playout misses 167 MHz for `tx_clk` on two seeds of three (`runs/ooc-*`). A placement with stand-ins for the parser and instrument table reached only 100 MHz on `tx_clk`.
- The journal, SDRAM controller and drain are built and pass their own tests (`runs/ooc-journal`) but are not wired into the top. No order holds a journal reservation, so orders pass unrecorded and DR-07 is not covered. The SDRAM pins are held idle.
- At full length, `packed_segments` fails too: a segment that ends between a quantity and its trailing word is not neutered by the code 13 rule (the same cause as `mss_cuts_client`).
- The order parser does not take frames over 2,047 bytes, does not forbid a compensation word over the length or type field, stomps every straddled message header of a layout whose quantity lies in the first 9 bytes, and can decide a straddled order late when the cut falls just before its quantity.
- LAYOUT_STATUS gives reason 8 for every malformed entry, where the specification separates reasons 8, 9 and 11. Session word 7 bit 1 shows that the host wrote word 5, not that the return sequence is known, and bit 2 always reads 0.
- Known misses of the top-level testbench, all in the order parser: `layout_loader` (LAYOUT_STATUS lags the commit and has no busy bit), `short_frames` (a malformed IPv4 header is scrubbed from byte 34 instead of stomped from byte 14), `mss_cuts_client` (cuts between the quantity and its trailing word do not follow the code 13 rule, and one lane passes one order more than the model).
- The latency and margin figures rest on the testbench's assumed IDDR, ODDR and pad delays. The `DELAYG` step count is 0 until the routed clock insertion delay is known, so the RGMII receive window is not verified. With 120 ns of margin, `L` could come down from 552 ns.
- The netlist smoke test runs only on the netlist without the datapath; the whole netlist did not compile in Icarus within 35 minutes.
- Hold slack is never printed by nextpnr unless violated, so hold figures are reported only as the absence of violations.
- `tx_clk`, `sdram_clk` and `core_clk` cannot be reset alone at the pins, so those domain resets are tested only at unit level (playout, journal).
- A `tx_clk` reset reports every frame whose outcome had not crossed as stomped, including one that had just left clean, so its credit is released while the venue holds the order.
- The risk lane reports a locked account with code 11 instead of 1, because the credit engine's result carries no lock flag.
- The risk lane keeps 64 undo entries per lane. A segment with more checked messages than that neuters the rest with code 10, which only short layouts reach. An undo can wait up to about 113 wheel turns for an idle slot.
- A rate window refuses every message for about 170 cycles after reset, and a slice shorter than about 50 cycles is stretched.
- The feed decoder does not check the UDP checksum and drops IP fragments without counting them. It adds one block RAM to its row.
- The execution parser applies credit releases after the whole frame, drops a frame's effects when session word 5 is written during it, and keeps a partial copy of the layout loader's rules. In the open-order table, a lookup that counts a duplicate for an order that is cancelled before its commit can leave a neutered-only entry with nothing to free it.
- The execution parser's session status outputs are not connected, so session word 7 bits 1 and 2 do not show the return path.
- A venue frame with a bad FCS but no RX_ER is stomped by the design and passed unchanged by the reference model; no scenario sends one.
- An order with zero notional passes at zero headroom, also on an account with limit 0.
- The reference model does not model ECC, the journal reservation or cycle timing. The message model leaves out cycle timing and the pipeline model keeps headroom modulo 4 (see `doc/models.rst`). `credit_messages_1` uses about 60% of its five-minute limit.
- The bridge I/O timing budget rests on assumed chip figures and the bridge pins are not registered in the I/O cells.
- Lanes are numbered top to bottom: lane 0 is on PCLKT7_0 and PCLKT2_0, lane 1 on PCLKT7_1 and PCLKT2_1, lane 2 on PCLKT6_0 and PCLKT3_0, lane 3 on PCLKT6_1 and PCLKT3_1.
- Session kill (DR-18) is a later upgrade. Its rule is in the specification and nothing of it is built.
