# Undo of stomped frames under four-lane contention

The four lanes share one journal source for their undo records, and a lane's undo item is not finished before its record has gone. The source served the lowest lane first and took a record only every third cycle, because the intake picks its source a cycle ahead. Lanes 0 to 2, each undoing one item a wheel turn, kept it busy, so lane 3 got no turn while they had a backlog. In `bad_fcs_undo` lane 3's first undo record of a 27-order stomped frame waited about 188 `core_clk` cycles (2 us), and its resend of the same tokens passed only by about 2 cycles. Any shift of the checks by one wheel turn, or resends on the other lanes that came later, made the resend meet live entries and neutered it with code 9.

A second fault followed from it. When the resend was counted as a duplicate on the live entry and the undo of the original then kept the entry for that duplicate (neutered-only, count 0), the undo of the duplicate, whose frame was stomped too, only took one off a count that was already 0. The entry then stood for an order that the venue never saw, and every later send of the token was neutered as a duplicate. The reference model had the same rule and passed only because it undoes a whole frame at its end.

## Fix

The undo source now passes its turn from lane to lane, to the next lane with a record after the one just served, and takes a record while the hold register is being emptied, so it carries one record every 2 cycles (4 records in 9 cycles against 4.5). The undo of a counted duplicate frees a neutered-only entry whose count is already 0, as the Rejected rule would. An accepted entry at count 0, which the venue's reject of the original can leave before the duplicate's undo, is left as it is, because the undo path cannot release another order's notional. The reference model follows both rules.

## Results

Worst wait of an undo record at the source in `core_clk` cycles (a temporary counter in the top level):

| | Lane 0 | Lane 1 | Lane 2 | Lane 3 |
|---|---|---|---|---|
| Before, `bad_fcs_undo` | 6 | 8 | 22 | 177 |
| Before, lanes 0 to 2 resending 1,000 byte times later | 3 | 5 | 12 | 238 |
| After, `bad_fcs_undo` | 4 | 4 | 6 | 7 |
| After, lanes 0 to 2 resending 1,000 byte times later | 4 | 3 | 5 | 6 |

| | Before (11d2699) | After |
|---|---|---|
| `undo_contention` | fails: lane 3's resend 100 byte times after its stomped frame, 5 of 27 orders code 9 | passes |
| `undo_counted_duplicate` | fails: the third send of the token code 9, with the duplicate in the same frame and in the next | passes |
| `bad_fcs_undo` with every check held for the exact bound of message data (`runs/fcs-fields`) | fails on lane 3, code 9 | passes |
| Packed logic cells (`flow/synth.sh`, `flow/pack.sh`) | 83,392 | 83,436 |

`undo_contention` and `undo_counted_duplicate` were written from the specification before the fix and failed on the design as it stood. The reference model test `undo_of_counted_duplicate` covers the model's rule. The open-order table's unit bench model of the undo was changed with the fix, and its `collision` case then fails on the old table (44 of 3,051 checks). A simulation check stops the testbench when the undo source is free in the cycle after an undo record arrived, and it was seen firing on a planted intake that also took records arriving in the same cycle.

## Not covered and not run

The undo source's 2-cycle rate holds only while the other record sources are quiet, and the round turn adds a combinational path from the intake's pick through the top level to the lanes' undo hold registers, about 4 LUT levels, which no placement has timed. The table finds an entry by its handle alone, so a kept entry freed and reused by a new neutered order before the duplicate's undo would be freed by it, which needs a stray reject inside the undo window. The Murphi model's reject rule (`take_reject`) frees and releases an accepted entry in the case the design now leaves as it is, and it was not run again.
