# Zincite-MIB statistics engine

Zincite-MIB is the port MIB statistics engine of a 12.8 Tb/s Ethernet
switch, in ASAP7 at 1.0 GHz. Sixteen status streams (RX and TX of eight
100GbE ports) enter four intake FIFOs. Four combiners merge up to eight
vectors per stream into delta vectors, and a 4x4 crossbar sends them to
four hardened `mib_bank` partitions, one per quadrant, which add them to
56-bit SEC-DED counters in SRAM. A register port on a 250 MHz management
clock reads and clears the counters.

<img src="runs/images/mib_engine_placed.png" width="280" alt="mib_engine placed: four banks around the spine">

The design is not signed off. The partition `mib_bank` is routed to GDS
and passes the whole sign-off run (`SIGNOFF PASS`). The top `mib_engine`
is placed and has its clock tree, but is not routed, so it has no GDS and
no whole sign-off run yet.

## Targets and results

The targets are the specification's. Each figure names the run that made
it (the table in runs/README.rst, or a sign-off run) and the commit whose
files made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| mib_bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | `signoff run signoff/mib_bank.toml --record`, c534fba |
| Setup at SS, mib_bank routed | 1.0 ns, 5% OCV, 30 ps | +14.9 ps | run 18, c534fba |
| Hold at FF, mib_bank routed | 10 ps uncertainty | +11.2 ps | run 18, c534fba |
| Static IR drop, mib_bank | 0.4% | 0.12% (pin-fed) | run 18, c534fba |
| Setup at SS, mib_bank placed | 1.0 ns, within 50 ps | +140.4 ps | run 6, 2de802d |
| Setup at SS, mib_engine placed | 1.0 ns, within 50 ps | +53.3 ps with cells in the channels, +17.4 ps without | runs 13 and 21, 2de802d and c534fba |
| Setup and hold at SS and FF, mib_engine after the tree | 1.0 ns | setup -55.9 ps, hold +12.8 ps | run 23, c534fba |
| Cells, mib_bank | about 24,000 (limit 48,000) | 23,188 synthesized, SLOTS = 16 | run 18, c534fba |
| Cells, mib_engine | about 17,000 (limit 34,000) | 31,954 placed before the combiner change, 41,661 after the tree | runs 13 and 23 |
| Partition utilization | 53% | 53.0% placed, 55.04% routed (a miss) | run 6, and make targets-utilization on run 18 |
| Sustained workload | 2,380 vectors per 1,000 cycles | 2,380 | bench workload, c534fba |
| Stall cycles under the workload | 0 | 0 | bench workload, c534fba |
| Mutants caught, mib_engine | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `--only bench,mutants`, ef31370 |
| Mutants caught, mib_bank | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | `--only bench,mutants`, ef31370 |
| Register read latency | 7 core cycles | 6 from every bank, 336 reads each, RTL run | make targets-power-bank, f697adc |
| SLVT share | 25% of cells | mib_bank 0.05% (13 of 27,276) | make targets-slvt-bank on run 18, f697adc |
| Plain channels | 12 um | 11.96 um, placed top | make targets-channels on run 21, f697adc |
| Idle power, flat timing, top IR drop | see the specification | not run yet | |

SRAM-based figures rest on the kit's typical-only SRAM views and are
estimates.

## What is closed and what is open

Closed: the specification, interface and design-review documents, the
reference model and its generated cases, the RTL of both levels, the
testbench with twelve runs and the four-state run, mutants at both
levels, the constraints by mode, and the flow through placement of both
levels and through routing, GDS and views of `mib_bank`.

Open: the top's routing (its global route did not converge with both
channels kept free of cells, run 24), its GDS and whole sign-off run,
flat timing across both levels, the project's own checks of the targets
that the sign-off command does not measure (scripts/targets/ in
progress), the bank outline for 53% at the final cell area, and RTL
freeze. runs/mutants.rst lists the surviving mutants and why no run
catches them. signoff/pending lists each open item with its figure.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD and
OpenROAD-flow-scripts (ASAP7 platform), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command (about 20 minutes on 16 cores): model tests, case check, four-state run, `signoff run --only lock,design,bench,mutants` at both levels, the bank flow through global placement with its target checks, and `signoff run --early` at both levels |
| `make bench` | all bench runs on the RTL with Verilator |
| `make bank-place engine-place` | synthesis and the own stages through detailed placement |
| `make bank-gds bank-abstract` | the bank through routing, GDS and its per-corner views |
| `make cases` | regenerates tests/cases/ from the reference model |

## Contents

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog of both levels |
| tb/ | testbench, SRAM models with bit-flip injection, four-state run |
| model/ | reference model and case generator |
| tests/cases/ | generated stimulus and expected counters |
| constraints/ | SDC by level and mode |
| flow/ | synthesis settings and the own OpenROAD stages |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table, run records, layout pictures |
