# Whole netlist in the gateway testbench

The netlist of commit 97e5eb6 was synthesized with the project flow and run in the pin-level testbench with the same harness and reference model as the RTL. Verilator builds the netlist written out by yosys, the ECP5 cell library of the installed yosys 0.69 read where it lies (`cells_sim.v` and `simcells.v` from `yosys-config --datdir`), the block RAM and multiplier models of `tests/sim/netlist` and the clock and I/O models of `tests/sim`. Verilator is 5.046.

```
bash flow/synth.sh                          # 5 min 48 s, one core
make -C tests/top netlist-tb-build          # writes the netlist and builds it, 4 jobs
make -C tests/top netlist-tb                # runs three scenarios on that build
make -C tests/top netlist-tb-planted        # one LUT inverted, netlist_orders must fail
timeout 3600 make -C tests/top netlist-smoke   # four-state reset check in Icarus
```

## Netlist and build

The netlist holds 56,660 TRELLIS_FF, 49,190 LUT4, 6,826 CCU2C, 1,204 TRELLIS_DPR16X4, 198 DP16KD, 44 MULT18X18D, 68 `$_TBUF_` and the clock and I/O primitives (3 EHXPLLL, 14 DCCA, 45 IDDRX1F, 49 ODDRX1F, 45 DELAYG). Written as Verilog it is 75 MB.

The cell library stops on an unknown `TRELLIS_COMB` mode with `$error` inside a generate block, which Verilator refuses in Verilog-2005. The target therefore writes a wrapper into the build folder that includes `cells_sim.v` between `begin_keywords "1800-2017"` and `end_keywords`. `fifo_watch.v` is read as well, because the harness includes the DPI header it creates. It binds to `async_fifo`, which the netlist does not have, so no FIFO reset watch runs.

| Step | Wall time | Memory |
|---|---|---|
| yosys `write_verilog` | 16 s | |
| Verilator, elaboration and conversion | 589 s | 5,982 MB allocated |
| C++ compile, 4 jobs, `-O2` fast and `-O1` slow code | 1,876 s | about 1 GB per compiler |
| Whole build | 2,511 s (42 min) | |

The build went on while other jobs shared the machine, so the compile time moves with the load.

## Scenarios

`netlist_orders` was written for this run and is in its own group (`netlist`), so the short RTL set is unchanged. It brings the gateway up through the bridge, sends 100 orders a lane in segments of 10, of which 12 fail the account, instrument, collar and side checks (codes 1, 2, 5 and 6) and are neutered, fills the first order of each lane in full, drains the journal and compares every counter, credit record and journal record with the model. `make netlist-tb` runs it with `journal_drain` and `registers`.

| Scenario | RTL | Netlist | Simulated | RTL wall | Netlist wall |
|---|---|---|---|---|---|
| `netlist_orders` | pass | pass | 259.2 us | 5.4 s | 74.3 s |
| `journal_drain` | pass | pass | 304.0 us | 7.4 s | 88.3 s |
| `registers` | pass | pass | 122.8 us | 2.6 s | 36.0 s |

```
netlist-tb: netlist_orders, time limit 5400 s, log in .../build/tb/netlist_tb/netlist_orders.log
PASS netlist_orders (259.2 us simulated, 74.3 s)
netlist-tb: journal_drain, time limit 5400 s, log in .../build/tb/netlist_tb/journal_drain.log
PASS journal_drain (304.0 us simulated, 88.3 s)
netlist-tb: registers, time limit 5400 s, log in .../build/tb/netlist_tb/registers.log
PASS registers (122.8 us simulated, 36.0 s)
3 passed, 0 failed
```

With the build up to date, the target took 3 min 19 s, and 2 min 56 s when run again after the other runs had ended. The netlist runs 12 to 14 times slower than the RTL on these three scenarios. The latencies, frame and record counts and SDRAM command counts that the netlist run prints are the same as the RTL run's, to the last digit:

```
  journal: 420 records drained (400 orders, 4 fills, 0 cancelled, 0 rejected, 0 undo, 16 host)
  lane 1: 10 order frames, latency 561.615 to 569.121 ns (spread 7.506 ns)
  SDRAM: 1200 commands, 1680 words written, 168 read bursts, 22 refreshes, longest refresh gap 7768 ns
```

Because the binary was already built, the other 36 scenarios of the short set that need no hierarchy taps and no test ring were run on it as well, two at a time (21 min 16 s). The RTL ran the same list on the same commit for comparison.

| Result | Scenarios |
|---|---|
| pass on both | 29, among them `order_line_rate`, `drifting_clocks`, `packed_segments`, `bad_fcs_undo`, `rate_limit_burst`, `model_counterexamples`, the four `reset_*` and `heartbeat_hold` |
| fail on both with the same messages, listed misses | `open_order_leak`, `zero_notional_limit_zero`, `short_ipv4_header`, `oversized_frame`, `compensation_over_header` |
| fail on both with the same messages, not listed | `session_status`: session word 7 reads 0 under mask 6, model 2 after the venue SYN and 6 after a message of unknown type |
| fail on the RTL only | `mss_cuts_client`, a listed miss that fails only on the decision margin, which the netlist cannot observe |

Apart from the wall times and the decision margin lines, every line of these logs is the same for the RTL and the netlist.

## Left out

| Scenario | Why it cannot run on the netlist |
|---|---|
| `transmit_reset_fate` | forces the `tx_clk` domain reset and watches the outcome write through `observe.vh` |
| `locked_account_code` | flips check bits of a credit record through `TB_CREDIT_RECORDS` |
| `clock_loss_pll_a`, `clock_loss_pll_b`, `clock_loss_pll_c`, `heartbeat_hold_pll_a` | the reference glitch reaches the PLL models through `TB_PLL_A` to `TB_PLL_C`, and the FIFO reset episodes need the watch on `async_fifo` |
| `clock_loss_receive`, `clock_loss_bridge` | the FIFO reset episodes need the watch on `async_fifo` |
| `journal_full`, `journal_refusal_code` | fill the 2,048-record test ring, while the netlist has the shipping ring of 2^22 records |

The decision margin at playout is read through the `TB_PLAYOUT` tap, so no netlist run checks it.

## Bad netlist

`netlist-tb-planted` copies the netlist with one LUT4 inverted, the one that feeds lane 1's `decision_neuter` register (`datapath.lanes[1].lane.risk.decision_neuter_TRELLIS_FF_Q_DI_LUT4_Z`, INIT `1111110011111111` set to `0000001100000000` by yosys `setparam`), builds it in its own folder and passes only when `netlist_orders` fails.

The run took 38 min, of which 2,180 s were the build. `netlist_orders` failed on the copy and the target passed:

```
FAIL netlist_orders (259.2 us simulated, 64.5 s)
netlist-tb: netlist_orders failed (exit 1)
  FAIL at 162337.0 ns: venue1 frame 1 [orders 0 to 9]: first difference at byte 85: expected 0A, got 00; ...
  FAIL at 218779.4 ns: register lane 1 COUNT_PASSED (0x2011) reads 0x0000000C, model 0x00000058
  FAIL at 219009.4 ns: register lane 1 COUNT_NEUTERED (0x2012) reads 0x00000058, model 0x0000000C
netlist-tb-planted: caught
1 passed, 0 failed
```

Every order frame of lane 1 left with the passing orders neutered and the failing ones passed, and the lane's counters swapped. The journal records and the credit records still matched the model, so the check code and the credit charge do not depend on this LUT. Only the frame and counter comparisons caught the fault, and the harness printed its first 12 mismatches and counted the rest.

## Four-state reset check

`reset_x` needs four-state values, so it stays in Icarus. `make netlist-smoke` on the whole netlist was stopped after 3,600 s in the Icarus compiler (`ivl`), which ran on one core with up to 1.8 GB and had written no `netlist.vvp`. An earlier attempt, recorded in `README.md`, did not finish in 35 minutes. On the netlist without the datapath (`make synth-top`, 4,054 TRELLIS_FF) the whole target, compile and run, passes in 95 s. The target now runs the compile and the simulation each under `NETLIST_SMOKE_TIMEOUT` (3,600 s by default) and fails with `Icarus did not finish compiling` when the limit is reached. A run with a limit of 1 s was seen to fail that way. The four-state check of the whole netlist therefore did not run.

## Not checked

- The netlist carries no cell or wire delays, so this run checks the logic of synthesis and the cell models, not timing.
- The primitive models of `tests/sim` are shared with the RTL run, so a fault in them would not be seen here.
- `netlist-tb` is not in CI, because the build alone takes about 42 minutes.

## Rerun at 1254794

The target was run again on 1254794, after the parser's FCS hold, the loader's trailing word reach and the undo source changes, with `bash flow/synth.sh` and then `make -C tests/top netlist-tb` (about 40 minutes, nearly all of it the Verilator build). It gave 3 passed, 0 failed:

```
PASS netlist_orders (260.8 us simulated, 56.6 s)
PASS journal_drain (305.8 us simulated, 109.1 s)
PASS registers (123.0 us simulated, 44.9 s)
```

The other scenarios of the short set and the four-state check of the netlist were not run on it.
