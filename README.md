# moleson-toe

FPGA image of a four-port gigabit TCP offload NIC on the LFE5U-85F, speed
grade 8, CABGA554. The card terminates TCP over IPv4 on four RGMII ports for
connections that the host hands over, keeps every unacknowledged byte in SDRAM
pages chained per connection, retransmits from there with a fresh checksum, and
talks to the host over a source-synchronous LVDS link. One SystemVerilog source
builds two variants.

| Variant | Connections | Page size | SDRAM used per channel |
|---|---|---|---|
| A (`VARIANT=A`) | 1,024 | 4 kB | 64 MB |
| B (`VARIANT=B`) | 2,048 | 1 kB | 16 MB |

The design is described in `doc/specification.rst`, the unit notes in
`doc/units/`, the host-visible behaviour in `doc/interface.rst` and the sizes
and rates in `doc/budgets.rst`. Pins are in `doc/pins.rst`, clocks, crossings
and resets in `doc/clocks.rst`, the plan review in `doc/design_review.rst`, the
Murphi models in `doc/models.rst`, and the testbenches in `doc/unit_tests.rst`
and `doc/testbench.rst`. Run records are in `runs/`.

## Test command

```
make ci
```

`.ci/run` installs the Debian packages it uses and calls `make -j3 ci`, which
runs the pin, flow and check-script tests, lint, the reference-model tests, the
unit testbenches, the top-level smoke run, synthesis and packing of both
variants with a utilisation check, and the planted faults of
`tests/faults.tsv`. A failing test passes CI only as a listed miss in
`tests/known_misses.txt`, which gives the reason for each. A listed miss that
passes again, or does not run, fails CI.

Other targets, run outside CI:

| Target | What it does |
|---|---|
| `make model` | the three Murphi models, one after another, five minutes each at most (Debian package `rumur`) |
| `make pnr VARIANT=A SEED=1` | place and route one variant and seed with the shell floorplan, timing check, bitstream |
| `make sim-cases` | every directed top-level case |
| `make -C tb long` | the long top-level rate runs |

Results go to `build/`, which may be a link to a cache folder. Synthesis is
redone when the content of the RTL changes, not its dates.

## Status

STATUS_TABLE

## Known issues

KNOWN_ISSUES
