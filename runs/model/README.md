# Murphi models of the credit engine

Both models were checked with Rumur v2025.02.02-1 from the Debian package. The verifiers were generated with `--threads 2 --pack-state off` and compiled with `gcc -std=c11 -O2 -mcx16`. The faulty variants run on one thread, so the search is breadth-first and each counterexample is a shortest one.

```
make -C model            # the four correct runs, each limited to 300 s
make -C model bugs       # every faulty variant must fail with its own message
make -C model cases      # bugs, then the counterexamples into tests/cases
make -C model BUG=plain_reject messages   # a faulty variant in place of the model
```

## Correct models

| Run | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| `credit_messages_1` | 2 lanes, 1 account, 2 tokens, limit and notional up to 2, 2 frames per wire, 2 replies in flight, count up to 1 | 1,063,944 | 11,278,911 | 182 s | pass |
| `credit_messages_2` | 1 lane, 3 frames and 3 replies in flight, count stops and turns sticky | 199,458 | 1,559,652 | 16 s | pass |
| `credit_pipeline_1` | order paths in slots 0 and 2, lane 0 undo, fill path in slot 5, 2 accounts | 2,771,406 | 8,286,222 | 18 s | pass |
| `credit_pipeline_2` | order path in slot 0 at its traffic bound, host in slot 8, errors in stored words, 2 accounts | 7,729,512 | 19,626,256 | 67 s | pass |

The final `make -C model` took 5 min 27 s of wall time on a shared machine. An earlier run of the same models took 174, 14, 16 and 52 s (4 min 30 s in all), so the times move with the load while the state counts do not. Every run printed `No error found.` and every cover was hit. The message model also proved its liveness property (from every state, every wire and book can empty).

```
credit_messages_1: PASS, 1063944 states, 11278911 rules fired in 182s. (wall 182 s)
credit_messages_2: PASS, 199458 states, 1559652 rules fired in 16s. (wall 16 s)
credit_pipeline_1: PASS, 2771406 states, 8286222 rules fired in 18s. (wall 18 s)
credit_pipeline_2: PASS, 7729512 states, 19626256 rules fired in 67s. (wall 67 s)
```

## Faulty variants

| Variant | States to the error | Fails with | Scenario |
|---|---|---|---|
| `plain_reject` | 984 | invariant "a live order owns a charged entry" | `tests/cases/model_plain_reject.txt` |
| `undo_without_reject` | 1,794 | invariant "open is the sum of live entries" | `tests/cases/model_undo_duplicate.txt` |
| `drop_forward_1` | 136,391 | order result differs from the sequential reference | `tests/cases/model_forward_1.txt` |
| `drop_forward_2` | 17,863 | order result differs from the sequential reference | `tests/cases/model_forward_2.txt` |
| `drop_forward_3` | 58,229 | table after a write differs from the sequential reference | `tests/cases/model_forward_3.txt` |
| `drop_forward_4` | 213,326 | table after a write differs from the sequential reference | `tests/cases/model_forward_4.txt` |
| `drop_forward_5` | 52,562 | table after a write differs from the sequential reference | `tests/cases/model_forward_5.txt` |
| `stated_bound` | 3,211,920 | undo waits longer than the traffic bound allows | `tests/cases/model_undo_starved.txt` |

The `plain_reject` trace, which is the failing case of DR-03:

```
Rule "order", l: lane_t_1, t: token_t_1, a: account_t_0, n: 1 fired.
Rule "order", l: lane_t_0, t: token_t_0, a: account_t_0, n: 2 fired.
Rule "order", l: lane_t_0, t: token_t_0, a: account_t_0, n: 1 fired.
Rule "venue rejects", l: lane_t_0 fired.
Rule "fill path", l: lane_t_0 fired.
	invariant "a live order owns a charged entry" failed
```

The `undo_without_reject` trace. The venue rejects the live order while a duplicate is outstanding, so the reject only takes the count. The duplicate's frame is then stomped and its undo freed the entry without releasing the charge:

```
Rule "order", l: lane_t_1, t: token_t_1, a: account_t_0, n: 1 fired.
Rule "order", l: lane_t_1, t: token_t_1, a: account_t_0, n: 1 fired.
Rule "venue rejects", l: lane_t_1 fired.
Rule "fill path", l: lane_t_1 fired.
Rule "stomp", l: lane_t_1 fired.
	invariant "open is the sum of live entries" failed
```

The `stated_bound` trace has lane 0 present orders 9 cycles apart, and each takes the slot its undo waits for:

```
cycle=8 lane0 undo account=0 notional=1
cycle=9 lane0 order account=0 notional=1
cycle=18 lane0 order account=0 notional=1
cycle=27 lane0 order account=0 notional=1
```

## Cause and fix

The first message model undid a stomped neutered frame by taking one duplicate off the count, or freeing a neutered-only entry. It failed with the `undo_without_reject` trace above (then as the assertion "undo of a duplicate meets a charged entry"). The undo of a neutered frame now counts as the reject the venue will never send, which releases a deferred charge when it is the last one outstanding.

The first two-lane message run kept limits up to 3 and took 1,285 s (7,491,332 states). Limits up to 2 brought it to 174 s. The specification's sticky count then pushed the two-lane run past 300 s, so the count is exercised in a second, one-lane run with deeper queues, and the two-lane run keeps duplicates within the count.

The first pipeline model with four requesters, the full record and every host operation passed 60 million states in 600 s without finishing. The record was cut to headroom modulo 4 and the lock bit, the reference became a check against the stored record at each write (no extra states), and the requesters were split into two configurations of three wheel slots each. Host add was dropped from configuration 2, where it alone raised the state count above 40 million, because it takes the release path of configuration 1.

## Not checked

- Model sizes are as listed. What each model leaves out is in `doc/models.rst`.
- `credit_messages_1` uses about 60% of its 300 s limit, so a heavily loaded machine can push it over and fail the run.
- The message scenarios in `tests/cases` are not replayed by any testbench yet. The pipeline scenarios are replayed by `tests/unit/credit/run.sh`.

## Rerun with the sticky entry freed at the end of its order

After `model/credit_messages.m` began freeing a sticky entry on a fill to zero, a cancel or an undo of its order, `make model` was run at 2ba27ef. All four runs passed, none cut down:

```
credit_messages_1: PASS, 1063944 states, 11278911 rules fired in 98s. (wall 98 s)
credit_messages_2: PASS, 241014 states, 1840332 rules fired in 9s. (wall 9 s)
credit_pipeline_1: PASS, 2771406 states, 8286222 rules fired in 8s. (wall 8 s)
credit_pipeline_2: PASS, 7729512 states, 19626256 rules fired in 29s. (wall 29 s)
```

The message model passes only because its clients do not reuse a token while rejects of a freed sticky entry's duplicates are still due. With that assumption removed it fails within six steps, since such a reject releases the new order; the specification states this under Open-order table. The faulty variants were not run again.
