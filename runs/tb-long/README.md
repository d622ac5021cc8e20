# Full-length testbench at L of 584 ns

Commit 927336e, which carries the RTL of 55af931 (`L_TX` 68, registered unit boundaries, open-order lookup from the token request), was run with the full-length set:

```
TB_JOBS=2 make -C tests/top tb-long JOBS=3
```

It gave 50 passed, 0 failed and 10 known misses; nine of those misses were fixed afterwards (`doc/design_review.rst`). Lines from the logs:

```
  lane 0: 20000 order frames, latency 577.999 to 585.996 ns (spread 7.997 ns)
  lane 1: 20000 order frames, latency 577.253 to 585.250 ns (spread 7.997 ns)
  lane 2: 20000 order frames, latency 578.753 to 586.748 ns (spread 7.995 ns)
  lane 3: 20000 order frames, latency 577.601 to 585.601 ns (spread 8.000 ns)
  lane 0: 20000 decisions at playout, margin 19 to 21 tx_clk cycles, 0 late    (order_line_rate_full)
  lane 0: 5414 decisions at playout, margin 7 to 21 tx_clk cycles, 0 late      (packed_segments, every lane alike)
```

At `L_TX` 66 (568 ns) the full-length `packed_segments` had left 5 cycles, under the testbench's floor of 7, because the order parser holds a check until 8 cycles after its token request; that run decided the rise to 584 ns. The full-length set was not run again on f7058f9, whose later fixes the short set covers with the same margin check.

## Rerun at 01aa9cb

After the parser's exact session match, log search and framer changes, the playout spacing fix, the execution parser's record queue and the 512-entry undo pool, the full-length set was run again on 01aa9cb with the same command (5 min 36 s with `TB_JOBS=6`). It gave 86 passed, 0 failed and 1 known miss (`clock_loss_pll_a`).

```
  lane 0: 20000 order frames, latency 577.999 to 585.996 ns (spread 7.997 ns)
  lane 3: 20000 order frames, latency 577.601 to 585.601 ns (spread 8.000 ns)
  lane 0: 20000 decisions at playout, margin 19 to 21 tx_clk cycles, 0 late    (order_line_rate_full)
  lane 0: 5414 decisions at playout, margin 9 to 21 tx_clk cycles, 0 late      (packed_segments, every lane alike)
  lane 1: 20000 return frames, latency 562.749 to 570.749 ns
```

Over every scenario the order latency lay between 577.3 and 586.8 ns with at most 8.0 ns on one lane, and the return latency between 561.3 and 570.7 ns. The worst margin was 7 cycles, in `retransmission_long_log`. A run of the same set at 2ba27ef, before the state rows of a guessed session were read early, had failed `packed_segments` with 6 cycles of margin on every lane; `runs/parser-margin` has the fix.

The set was run once more on d77dcb0, after the area work of `runs/area-fit` changed the order parser's delay line and layout loader (`TB_JOBS=8`): 86 passed, 0 failed, 1 known miss, with the same latency, spread, return latency and margin figures as at 01aa9cb.

## Rerun at a59ee14

After the order and execution parsers' timing registers and the hold of checks whose fields may lie in the FCS, the full-length set was run on a59ee14 with `TB_JOBS=6 make -C tests/top tb-long JOBS=6`. It gave 86 passed, 0 failed and 2 known misses (`clock_loss_pll_a` and `checked_fields_in_fcs`). Order latency stayed at 577.3 to 586.8 ns with at most 8.0 ns a lane, and the return path at 561.3 to 570.7 ns. The cut orders of `packed_segments` lost two cycles, because the last order of each segment now waits for the frame end:

```
  lane 0: 20000 decisions at playout, margin 19 to 21 tx_clk cycles, 0 late    (order_line_rate_full)
  lane 2: 5414 decisions at playout, margin 8 to 21 tx_clk cycles, 0 late      (packed_segments)
  lane 3: 5414 decisions at playout, margin 7 to 21 tx_clk cycles, 0 late      (packed_segments)
```

The least margin of the set is 7 cycles, in `packed_segments` and `retransmission_long_log`.

## Rerun at 471cb2f

With every check held for the exact bound of message data, the trailing word reach of the loader and the undo source in turns, the full-length set was run on 471cb2f with `TB_JOBS=8 make -C tests/top tb-long`. It gave 90 passed, 0 failed and 2 known misses (`clock_loss_pll_a`, and `checked_fields_in_early_fcs`, listed for the reference model). Order latency stayed at 577.3 to 586.8 ns with at most 8.0 ns a lane, and the return path at 561.3 to 570.7 ns. Orders at full rate lost 9 cycles of margin, because every check now waits for the 4 bytes behind its trailing word, and the cut orders of `packed_segments` kept theirs:

```
  lane 0: 20000 decisions at playout, margin 10 to 12 tx_clk cycles, 0 late    (order_line_rate_full)
  lane 0: 5414 decisions at playout, margin 8 to 21 tx_clk cycles, 0 late      (packed_segments)
  lane 3: 5414 decisions at playout, margin 7 to 20 tx_clk cycles, 0 late      (packed_segments)
```

The least margin of the set is 7 cycles, in `packed_segments` and `retransmission_long_log`.

With the framer enables and stomp position of 93e72f9 and the reference model's rule for orders wholly in the FCS of a frame cut inside its datagram, the full-length set was run on f52662f with `TB_JOBS=6 make -C tests/top tb-long`. It gave 91 passed, 0 failed and the known miss `clock_loss_pll_a`. Order latency stayed at 577.3 to 586.8 ns with at most 8.0 ns a lane, and the return path at 561.3 to 570.7 ns. Margins were 10 to 12 cycles at full rate (`order_line_rate_full`), 7 to 21 in `packed_segments` and 8 to 11 in `held_checks_line_rate`, the same ranges as at 471cb2f.
