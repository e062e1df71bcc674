# Zincite-MIB statistics engine

Zincite-MIB is the port MIB statistics engine of a 12.8 Tb/s Ethernet
switch, in ASAP7 at 1.0 GHz. Sixteen status streams (RX and TX of eight
100GbE ports) enter four intake FIFOs. Four combiners merge up to eight
vectors per stream into delta vectors, and a 4x4 crossbar sends them to
four hardened `mib_bank` partitions, one per quadrant, which add them to
56-bit SEC-DED counters in SRAM. A register port on a 250 MHz management
clock reads and clears the counters.

<img src="runs/images/mib_engine_placed.png" width="280" alt="mib_engine placed: four banks around the spine">

The design is not signed off. The trial netlist of both levels is placed
at 1.0 GHz at the SS corner. Clock trees, routing, GDS and the whole
sign-off run come next.

## Targets and results

The targets are the specification's. Each figure names the run that made
it (runs/README.rst) and the commit it was made from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, mib_bank placed | 1.0 ns, within 50 ps | WNS +140.4 ps, TNS 0 | run 6, 2de802d |
| Core clock at SS, mib_engine placed | 1.0 ns, within 50 ps | WNS +53.3 ps, TNS 0 | run 13, 2de802d |
| Cells, mib_bank | about 24,000 (limit 48,000) | 23,805 placed, SLOTS = 16 | run 6, 2de802d |
| Cells, mib_engine | about 17,000 (limit 34,000) | 31,954 placed | run 13, 2de802d |
| Partition utilization | 53% | 53.0% placed | run 6, 2de802d |
| Sustained workload | 2,380 vectors per 1,000 cycles | 2,380 | bench workload, __BENCH__ |
| Stall cycles under the workload | 0 | 0 | bench workload, __BENCH__ |
| Register read latency | 7 core cycles | 6 by design (spec 4.4) | not yet measured |
| SLVT share | 25% of cells | bank 0, engine 118 cells | runs 6 and 13, 2de802d |
| Hold at FF, IR drop, idle power, flat timing | see the specification | not run yet | |

## What is closed and what is open

Closed: the specification, interface and design-review documents, the
reference model and its generated cases, the RTL of both levels, the
testbench, and the constraints and flow through placement of both levels
at full size.

Open: scan stitching, clock trees, routing and GDS, the bank's routed
views, the whole sign-off run in both modes, flat timing, coverage, and
the project's own checks of the targets that the sign-off command does
not measure. signoff/pending lists each failing sign-off item.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD and
OpenROAD-flow-scripts (ASAP7 platform), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, four-state run, `signoff run --only lock,design,bench,mutants` at both levels, the bank flow through global placement with its target checks, and `signoff run --early` at both levels |
| `make bench` | all bench runs on the RTL with Verilator |
| `make bank-place engine-place` | synthesis and the own stages through detailed placement |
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
