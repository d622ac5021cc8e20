# Router choice on one placed seed

The shipping netlist of commit db6b264 (journal wired, 74,165 logic cells after packing, 88%) was placed with seed 3 and routed once with each router. The static placer gives the same placement at one and at four threads (HPWL 859,658 after strict legalisation and the same estimate, `core_clk` 52.49 MHz and `tx_clk` 62.59 MHz, in both runs), so the two routings start from one placement. Both runs had a routing cap of 9,000 s and ran side by side with other jobs on the machine.

```
NETLIST=... PNR_MODE=full SEEDS=3 PNR_REGIONS= PNR_ROUTER=router1 PNR_THREADS=1 bash flow/pnr.sh
NETLIST=... PNR_MODE=full SEEDS=3 PNR_REGIONS= PNR_ROUTER=router2 PNR_THREADS=4 bash flow/pnr.sh
```

## router2, 4 threads

Its overuse fell for six iterations and then rose again, so it was stopped after iteration 11, about 42 minutes into routing:

```
Info:     iter=1 wires=1500545 overused=120309 overuse=142449 archfail=NA
Info:     iter=4 wires=1593006 overused=50143 overuse=51704 archfail=NA
Info:     iter=7 wires=1637443 overused=43213 overuse=44268 archfail=NA
Info:     iter=9 wires=1660900 overused=47615 overuse=48752 archfail=NA
Info:     iter=11 wires=1685885 overused=54691 overuse=56202 archfail=NA
```

## router1, 1 thread

It routed 341,796 arcs and made steady but slowing progress; it was stopped by its 9,000 s cap with 74,796 arcs still to route:

```
Info:       1000 |      185        814 |  185   814 |    341218|      16.92      16.92|
Info:     300000 |    55476     243310 |  326   672 |    163589|       4.39    1521.24|
Info:     600000 |   169779     426177 |  318   677 |     96549|       6.00    5013.83|
Info:     841000 |   279895     556310 |  483   517 |     74796|      12.04    8991.58|
```

The arcs left fell by about 20,000 in the last hour, against 240,000 in the first. The netlist of 7483640 without the journal (82% of the logic cells) finished in 7,389 s in router1 (`runs/full-pnr`).

## Choice

`make pnr` keeps router1 at one thread (`PNR_ROUTER` and `PNR_THREADS` default to it), because router2 did not converge on this placement while router1 kept reducing the arcs left. Neither routed this placement within 9,000 s. At 88% of the logic cells both are slow, which is why every seed runs under a cap (`PNR_PLACE_CAP`, `PNR_ROUTE_CAP`). The comparison was made once, on one seed; router2 with other settings (`--router2-alt-weights`, more threads) was not tried.
