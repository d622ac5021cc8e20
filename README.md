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

Figures below come from commit ea1e3ce unless a run record says otherwise.

| Target | State | Figure and run |
|---|---|---|
| Fixed latency under 1 us | met in simulation | 561.3 to 570.8 ns pin to pin on all four lanes, with L = 568 ns (`make -C tests/top tb-long`, every scenario) |
| Variation at most 16 ns | FPGA share met in simulation | 8.00 ns worst spread per lane over 20,000 frames; the PHY share (7 ns) is assumed |
| Decision margin at least 50 ns | met in simulation | at least 7 `tx_clk` cycles (56 ns), reached by orders cut by a segment boundary; 17 to 19 cycles at full rate; the testbench fails any decision under 7 cycles |
| Line rate, back-to-back 112-byte frames | met in simulation | 20,000 back-to-back order frames and 20,000 return frames on every lane at once, none lost and none different from the model (`order_line_rate_full`) |
| Neuter with valid TCP checksum and FCS | met in unit and top-level tests | reference model and playout unit recompute the checksum and CRC at every cut and parity |
| Every order journaled, code 15 when the journal is full | met in simulation | every scenario drains the ring over the bridge pins and compares every record; `journal_full` fills the test ring and sees 40 orders refused with code 15 |
| Credit engine, one update per slot, fixed latency | met | 15-cycle latency, 141.5 MHz out of context (`runs/ooc-credit-engine`); both Murphi models pass (`runs/model`) |
| Top-level testbench | 34 passed, 1 known miss | `make -C tests/top tb` (`mss_cuts_client`, listed below and in `tests/top/known_misses.txt`); the full-length set (`tb-long`) gives 34 passed, 1 known miss and 1 failure, `packed_segments`, of the same cause |
| Unit tests | pass | credit 17, exec 42, MAC 19, playout 33, risk 9,979 checks, journal 16, parser 12, reference model 37 |
| Planted faults | 4 caught, 2 listed as equivalent | `tests/mutation/table.csv`, run by `make ci`; each unit's run.sh adds its own |
| Fits the LFE5U-85F | met | 74,165 logic cells of 83,640 (88%), 60,867 flip-flops, 198 of 208 block RAMs after packing (`runs/full-synth`, b3b89e7) |
| Resource budget of 55,000 LUTs | not met | 63,492 LUT4 with carry and 1,113 LUT RAM cells (`runs/full-synth`, b3b89e7) |
| Every clock met, hold too, on four seeds | not met | one seed routed, without the journal (RTL of 7483640): `core_clk` 66.60 MHz against 90, `tx_clk` 116.46 MHz against 125, every other clock met, no hold violation and a worst hold bound of 0.089 ns (`runs/full-pnr`). The seeds with the journal did not finish routing |
| Global lines for the fabric clocks | met on the full design | `tx_clk`, `sdram_clock`, `core_clk`, `bridge_clk` on lines 0 to 3 in every full-size placement (`runs/full-pnr`, `flow/check_globals.py`) |
| Bitstream | not built | the routed seed fails two clocks and nextpnr exits 1, so `make pnr` packs no bitstream |
| Every port with pin and I/O standard | met | 218 pins, `doc/pinout.rst`, checked against the Trellis database |
| 90% line coverage | met | 95.0% of RTL line points, 4,565 of 4,806 (`make -C tests/top coverage` on 8ce78b9, before the journal was wired) |
| Four-state reset check | met | `make -C tests/top reset-x` |
| Netlist smoke test | partly | passes on the netlist without the datapath; the whole netlist did not compile in Icarus within 35 minutes |

## Known issues

- The design is 63,492 LUT4 against the resource budget of 55,000, and packing takes 88% of the logic cells and 198 of the 208 block RAMs (`runs/full-synth`). The order parser is about four times its row. The instrument entry in the risk lane (28 LUT RAM cells a lane), the execution parser's session search (24 a lane) and the layout row store (33 a lane) stay in LUT RAM because their single-cycle reads are wider than a block RAM port.
- Timing is far from closed. After placement the static placer estimates `core_clk` at 48 to 57 MHz against 90 MHz and `tx_clk` at 74 to 90 MHz against 125 MHz, and several receive clocks below 125 MHz (`runs/full-pnr`). Three of the four seeds with the journal did not finish strict legalisation in more than two hours. Of six placed seeds only one, without the journal, finished routing (7,389 s in router1). Both failing paths are wire-bound: the four order parsers fill the left half of the device and the open-order tables the right half, and the watchdog's `tx_hold` fans out across the die. No bitstream was packed, because nextpnr exits 1 on a failed clock. No floorplan regions (DR-11) are drawn.
- Out of context, the reworked order parser reaches 93.6 to 96.2 MHz and the execution parser 110 MHz, against the 120 MHz target a third above `core_clk` (`runs/ooc-parser`, `runs/ooc-exec`, one seed each at e27bc5e, 7483640 and f009ee3).
- Known miss of the top-level testbench: `mss_cuts_client`, and in the full-length set `packed_segments` fails for the same cause. For an order cut between its quantity and its trailing word, the design journals the code 13 record with an account and the reference model with account 0. Which is right is not settled.
- The risk lane relies on the parser's rule of at least 9 cycles between checks. A simulation stop (`lane_checks_close` planted fault) guards it, but nothing checks it in hardware. A pending undo-list info write is overwritten if a new entry arrives while it waits, which cannot happen at 9-cycle spacing, and the undo list relies on a read never meeting a write to the same address, which was reasoned and simulated but not proven.
- The playout's comment on skipped decisions assumes that an owed slot never holds a valid entry. A decision for another frame can make it valid, and a later skipped decision then overwrites that entry's frame, code and stamp. This was found by reading only.
- A decision for the next frame that arrives while the previous frame plays is kept as a mismatch entry and applied at its launch, where the specification's wording would stomp the playing frame. The return direction stomps a frame with a bad received FCS and keeps the fixed latency, which the specification does not state.
- The order parser does not take frames over 2,047 bytes, does not forbid a compensation word over the length or type field, and stomps every straddled message header of a layout whose quantity lies in the first 9 bytes. It reads the flags of the next two words from its 32-word buffer, so a frame whose next word arrives more than about 22 cycles late reads flags 32 words old. A LAYOUT_STATUS read made while a commit waits for the parser to go idle is answered with the previous status. The loader does not check the account width or the fields-past-length rule for cancel layouts, stacked VLAN tags pass, an IPv4 frame too short for its header passes, and a TCP header longer than its IPv4 payload is stomped where the reference model scrubs it. The framer's type match shares its comparators with the loader's duplicate check, so a layout loaded in the same cycle as a type match can give the framer the loader's result.
- A port counter read answers in 2 to 5 cycles. The port counter unit test reads only after spaced events, not during bursts.
- A code 15 refusal is journaled with code 15 where the credit check would have given 11, which departs from the lowest-code rule. The shared undo journal source takes one record every two cycles, which passes `bad_fcs_undo` with little to spare when all four lanes undo at once. The testbench builds the journal with a ring of 2,048 records, so the full 64 MB ring runs only in the unit tests. The bridge's `usb_txe_n` and `usb_rxf_n` reach the drain's registers through logic, which may break the 3 ns input budget.
- The latency and margin figures rest on the testbench's assumed IDDR, ODDR and pad delays. The `DELAYG` step count is 0 until the routed clock insertion delay is known, so the RGMII receive window is not verified.
- The netlist smoke test runs only on the netlist without the datapath; the whole netlist did not compile in Icarus within 35 minutes.
- `tx_clk`, `sdram_clk` and `core_clk` cannot be reset alone at the pins, so those domain resets are tested only at unit level (playout, journal).
- A `tx_clk` reset reports every frame whose outcome had not crossed as stomped, including one that had just left clean, so its credit is released while the venue holds the order.
- The risk lane reports a locked account with code 11 instead of 1, because the credit engine's result carries no lock flag.
- The risk lane keeps 64 undo entries per lane. A segment with more checked messages than that neuters the rest with code 10, which only short layouts reach. An undo can wait up to about 113 wheel turns for an idle slot.
- A rate window refuses every message for about 170 cycles after reset, and a slice shorter than about 50 cycles is stretched.
- The feed decoder does not check the UDP checksum and drops IP fragments without counting them.
- The execution parser applies credit releases after the whole frame, drops a frame's effects when session word 5 is written during it, and keeps a partial copy of the layout loader's rules. In the open-order table, a lookup that counts a duplicate for an order that is cancelled before its commit can leave a neutered-only entry with nothing to free it. Its session status outputs are not connected, so session word 7 bit 1 shows that the host wrote word 5, not that the return sequence is known, and bit 2 always reads 0.
- A venue frame with a bad FCS but no RX_ER is stomped by the design and passed unchanged by the reference model; no scenario sends one.
- An order with zero notional passes at zero headroom, also on an account with limit 0.
- The reference model does not model ECC or cycle timing. The message model leaves out cycle timing and the pipeline model keeps headroom modulo 4 (see `doc/models.rst`). `credit_messages_1` uses about 60% of its five-minute limit.
- The bridge I/O timing budget rests on assumed chip figures and the bridge pins are not registered in the I/O cells.
- Lanes are numbered top to bottom: lane 0 is on PCLKT7_0 and PCLKT2_0, lane 1 on PCLKT7_1 and PCLKT2_1, lane 2 on PCLKT6_0 and PCLKT3_0, lane 3 on PCLKT6_1 and PCLKT3_1.
- Session kill (DR-18) is a later upgrade. Its rule is in the specification and nothing of it is built.
