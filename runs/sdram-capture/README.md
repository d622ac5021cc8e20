# SDRAM read capture on `tx_clk90`

`run.sh` places the SDRAM controller twice: alone and out of context at 167 MHz (three seeds), and with the gateway's clocks and SDRAM pins (`sdram_paths.v`, seed 1) so that its I/O cells are used. The RTL is the working tree on top of 1f32834 with the read data captured on `tx_clk90`. The 1f32834 figures below come from the same commands run on that commit's `sdram_controller.v`, with the `capture_clk` connection taken out of `sdram_paths.v`.

## Cause and fix

The specification's SDRAM budget put word 0 of a read burst at the input register from 31.81 to 36.48 ns after the READ, so `sdram_clock` edge 4 (32 ns) missed setup by 0.13 ns. The input registers now run on `tx_clk90`, 2.0 ns later, and pass each word to `sdram_clock` 6.0 ns after that.

The I/O cell of a data pin has one clock for its input and output registers. On 1f32834 both sat in the cell on `sdram_clock` (604 flip-flops before packing, 520 after, so 84 packed: 20 command, address, bank and CKE, 32 write data, 32 read data). With the input registers on `tx_clk90`, the last step of `run.sh` marks the write data registers for the I/O cells as well, and nextpnr packs the 32 input registers and leaves all 32 write data registers in the fabric without a message (637 before packing, 585 after in both runs). The write data registers are therefore plain fabric registers, as the mask and output enable registers already were, and the clock enable that the shared cell used to forbid is back.

`flow/ooc_unit.sh` cannot place this unit, because nextpnr out of context has no pins for the I/O cell registers (`ERROR: Failed to pack flipflop 'sdram_we_n_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.`), which happens on 1f32834 as well. `run.sh` removes the `syn_useioff` attributes and the `ODDRX1F` after synthesis. The out-of-context run places the input registers in the fabric.

## Figures

| Run | 1f32834 | with the capture on `tx_clk90` |
|---|---|---|
| controller at 167 MHz, `clk` Fmax, seeds 1, 2, 3 | 210.57, 214.32, 218.34 MHz | 206.31, 216.59, 222.17 MHz |
| controller, TRELLIS_FF and TRELLIS_COMB, seed 1 | 460, 638 | 493, 633 |
| `capture_clk` to `clk`, routed, out of context | | 0.96 to 1.11 ns, bound 4.5 ns at 167 MHz |
| read data registers in I/O cells, pins placed | | 32 of 32, `tx_clk90` on global 1 |
| `tx_clk90` to `sdram_clock`, `flow/crossing_check.py` | | 1.347 to 1.422 ns, bound 6.0 ns |
| write data register to pin, routed | 0 (I/O cell) | 0.769 to 2.236 ns, bound 2.47 ns |
| mask register to pin, routed | not measured | 1.318 to 2.720 ns, bound 2.47 ns |

`make pack` on the whole design (same working tree) packed the 32 read data registers into I/O cells as well, left the write data registers in the fabric and used 14 DCCA, as before.

Both clocks were set with `--freq 167` and nextpnr does not time the path between them, so the out-of-context transfer was compared by hand with the phase distance at 167 MHz (6.0 ns times 125/167). The clock insertion to the I/O registers is 0.500 ns for `tx_clk90` and `sdram_clock` alike.

## Not checked

The pins were placed in a design that holds the controller alone, so the routed delays of the full design can differ. The mask register misses the 2.47 ns bound by 0.25 ns in this run, and nothing in the flow measures the delay from a fabric register to its pin yet. The output enable was not measured, because a LUT inverts it on its way to the pins.
