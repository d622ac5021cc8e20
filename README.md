# herringbone-ptr

The shipping image of a four-lane inline pre-trade risk gateway on the LFE5U-85F, speed grade 8, CABGA756. Each lane joins a client gigabit RGMII port to a venue port. Orders pass cut-through at a fixed latency, and a failing order leaves with quantity zero and a valid TCP checksum and FCS.

The design is described in `doc/specification.rst`, the pins and registers in `doc/interface.rst`, and the review findings in `doc/design_review.rst`.

## Test command

```
make ci
```

`.ci/run` installs what the checks need and runs this command.

## Status

The status below is filled in from the runs recorded in `runs/`.

## Known issues

- The journal, the SDRAM controller and the journal drain are not built. No journal reservation is made, so DR-07 is not covered.
