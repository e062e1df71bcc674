# Zincite-MIB statistics engine

Zincite-MIB is the port MIB statistics engine of a 12.8 Tb/s Ethernet
switch, in ASAP7 at 1.0 GHz. Sixteen status streams (RX and TX of eight
100GbE ports) enter four intake FIFOs. Four combiners merge up to eight
vectors per stream into delta vectors, and a 4x4 crossbar sends them to
four hardened `mib_bank` partitions, one per quadrant, which add them to
56-bit SEC-DED counters in SRAM. A register port on a 250 MHz management
clock reads and clears the counters.

<img src="runs/images/mib_engine_routed.png" width="280" alt="mib_engine routed (run 38): four banks around the routed spine, M4 to M7">

The design is not signed off. The partition `mib_bank` is routed to GDS
and passes its whole sign-off run (`SIGNOFF PASS`, 28 checks, runs 38
and 41). The top `mib_engine` is routed to GDS through its ECO. Run 41,
one `make signoff` from a clean checkout of 2f0d87e, met the clock
checks at the top for the first time (clock-pin slew 36.6 ps at TT,
port-register skew 28.4 ps at SS) and balanced the banks to within 8.4
ps of the top's registers, but its top fails sign-off (`SIGNOFF FAIL`,
22 checks passed): setup misses by 0.1 ps on one endpoint, and the tree
stage moved one clock gate below another, so the final netlist differs
from the RTL in 18 registers and the checks that simulate it fail. Both
causes are mended in the flow (2ff3079) and the mends were tried on run
41's databases, but no whole run has followed. Run 38's top passed every
check but the clocks. Among the project's own checks, the top misses
the idle-power target (25.2% for the engine against 15%, run 38) and
the flow's own limit on the slew at every clock tree pin (the two trunk
inputs). RTL is frozen (see below).

## Targets and results

The targets are the specification's. Each figure names the run that made
it (the table in runs/README.rst, or a sign-off run) and the commit whose
files made it, where the run was made from committed files.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| mib_bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | run 41, `make signoff` from a clean checkout of 2f0d87e (runs/engine_closure.rst, section 13); the same in run 38 |
| Setup at SS, mib_bank routed | 1.0 ns, 5% OCV, 30 ps | +12.6 ps | runs 38 and 41 |
| Hold at FF, mib_bank routed | 10 ps uncertainty | +14.7 ps | runs 38 and 41 |
| Static IR drop, mib_bank | 0.4% | 0.12% (pin-fed) | run 38 |
| Partition utilization | 53% | 53.36% of 145.8 x 129.6 um | make targets-utilization on run 38 |
| Die area, mib_bank | 18,900 um2 | 18,895.7 um2 | run 38 |
| mib_engine sign-off | SIGNOFF PASS | run 41: SIGNOFF FAIL, 22 checks passed; slack (-0.1 ps) and the checks on the final netlist's function (rtl, equiv, gatesim, power, ir) fail, all from two causes mended in 2ff3079 but not yet run; run 38: SIGNOFF OPEN, 28 passed, clocks open | run 41, the same `make signoff`; run 38 with three commits pulled while it ran |
| Setup at SS, mib_engine routed | 1.0 ns | -0.1 ps on one endpoint (run 41); +10.1 ps (run 38) | runs 41 and 38 |
| Hold at FF, mib_engine routed | 10 ps uncertainty | +5.2 ps (run 41); +4.6 ps (run 38) | runs 41 and 38 |
| Slew, capacitance, fanout, both levels | Liberty and SDC | met at every corner | runs 38 and 41 |
| Flat timing across both levels | 0 ps | run 41: setup -0.1 ps in the functional mode at SS (the top's own endpoint), every bank hop met; run 38: met in both modes at SS, TT and FF (setup at least +10.1 ps, hold at least +4.6 ps) | make targets-flat on runs 41 and 38 |
| Static IR drop, mib_engine | 1.6% | 1.31% (VDD), 1.29% (VSS), bump-fed (run 38); not measured in run 41, whose workload run failed | run 38 |
| Die area, mib_engine | 92,200 um2 | 92,173.0 um2 | run 38 |
| Clock-pin slew at TT | 60 ps | mib_bank 34.4 ps, mib_engine 36.6 ps (0 of 7,235 pins over; 64.8 ps in run 38) | run 41 |
| Port-register skew | 50 ps | mib_bank 38.3 ps, mib_engine 28.4 ps at SS, 23.5 ps at TT, 20.7 ps at FF (0 of 806 over; 56.5 ps at SS in run 38) | run 41 |
| Slew at every clock tree pin, flow limit | 70 ps at each corner and mode | mib_engine 9 of 9,989 pins over at SS (63 of 9,811 in run 38), worst 198.8 ps at the mgmt_clk trunk input; mib_bank has no flow limit (159.6 ps at SS at its SRAM gates) | make targets-clock-slew-* on run 41 |
| DRC | no class beyond a stock block | 0 at both levels | runs 38 and 41 |
| Cells, mib_bank | about 24,000 (limit 48,000) | 23,188 synthesized, 27,892 routed | run 38 |
| Cells, mib_engine | about 17,000 (limit 34,000) | 34,656 synthesized, 37,160 routed | run 41 |
| Sustained workload | 2,380 vectors per 1,000 cycles | 2,380 | bench workload, both levels |
| Stall cycles under the workload | 0 | 0 | bench workload, both levels |
| Coverage, both levels | 90% of lines and branches | 100% and 100% | run 38 |
| Mutants caught, mib_bank | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | run 38 |
| Mutants caught, mib_engine | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | run 38 |
| Register read latency | 7 core cycles | 6 from every bank, 336 reads each, routed bank netlist | make targets-power-bank on run 38 |
| Idle power, mib_bank | 15% of the workload's | 12.5% (idle 0.308 mW, workload 2.468 mW, TT) | make targets-power-bank on run 38 |
| Idle power, mib_engine | 15% of the workload's | 25.2% for the engine (idle 5.018 mW, workload 19.894 mW, TT), 37.8% for the top alone | make targets-power-engine on run 38 |
| SLVT share | 25% of cells | mib_bank 0.08%, mib_engine 1.16% | make targets-slvt-* on run 41 |
| Plain channels | 12 um | 11.976 um | make targets-channels on run 38 |
| Scan shift through every chain | every chain | 4 of 782 (bank), 16 of 782, 3 of 2,386 and 1 of 77 (top) | make targets-scan-* on run 38 |

SRAM-based figures rest on the kit's typical-only SRAM views and are
estimates.

## What is closed and what is open

Closed: the specification, interface, design-review and integration
documents, the reference model and its generated cases, the RTL of both
levels, the testbench and the four-state run, coverage and mutants at
both levels, the constraints by mode, the bank from RTL to signed-off
GDS and views (runs 38 and 41), the top from RTL to routed GDS through
its ECO, the top's clock checks at sign-off and its balance to the banks
(design review R16; run 41), and the hand-off views (run 38).

Open: the top's sign-off. Run 41's top misses setup by 0.1 ps on one
endpoint, and its tree stage moved one clock gate below another, which
breaks the function of 18 registers on the final netlist (sign-off's
rtl, equiv and gatesim checks, and power and ir, which need the workload
run). The flow now moves such gates only between ungated nets of their
own clock, checks the gates above every clock pin, and runs the timing
ECO twice (2ff3079); a whole run with these is next. Also open: the
flow's own clock tree slew limit at the two trunk inputs (the port
driver and the 130 um wire up the plain south channel bound them), and
the idle power of the top and of the engine, which needs RTL changes
(runs/engine_idle_power.rst, section 9). Release 1.0 is not made, since
the top is not signed off. signoff/pending lists each open item with its
figure and cause, and runs/mutants.rst the surviving mutants.

RTL freeze: the RTL is frozen at this commit. Later changes come as ECOs
with a patch in eco/, and coverage is part of `make ci`.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD and
OpenROAD-flow-scripts (ASAP7 platform), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command (16 to 22 minutes on 15 cores in a clean clone with an empty HOME: 963 s on 6f39497 alone, 1,335 s on 2ff3079 beside a sign-off run): model tests, case check, four-state run, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the bank flow through global placement with its target checks, and `signoff run --early` at both levels |
| `make bench` | all bench runs on the RTL with Verilator |
| `make bank-place engine-place` | synthesis and the own stages through detailed placement |
| `make bank-gds bank-abstract` | the bank through routing, GDS and its per-corner views |
| `make signoff` | rebuilds both levels to GDS, runs the whole sign-off of each level on its own with `--record` (runs/signoff.csv), then the project's own target checks; fails if any part fails (hours; run it with `-j2`, so that the bank's sign-off runs beside the top's flow) |
| `make targets` | the project's own checks: SLVT share, utilization, channels, idle power and read latency, scan shift, slew at every clock tree pin, flat timing |
| `make handoff` | the hand-off views of both levels (below), from the final databases |
| `make handoff-risks` | the figures of the four known risks and of the port budgets at each bank placement |
| `make cases` | regenerates tests/cases/ from the reference model |

## Hand-off views

`make handoff` writes the views that chip integration receives into
build/handoff/mib_bank/ and build/handoff/mib_engine/, each folder with a
MANIFEST that names every file with the run and commit that made it:
GDS, LEF abstract, Liberty at SS, TT and FF, the final netlist with and
without physical cells, SPEF (the kit has one extraction corner), the SDC
of modes `func` and `shift` as one self-contained file each, and the pin
order. The bank's LEF and Liberty are the views that the top's flow and
sign-off read. Arcs and power of the SRAMs rest on the kit's typical-only
models and are marked as estimates in each view. doc/integration.rst
gives the integration notes.

## Contents

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog of both levels |
| tb/ | testbench, SRAM models with bit-flip injection, four-state run |
| model/ | reference model and case generator |
| tests/cases/ | generated stimulus and expected counters |
| constraints/ | SDC by level and mode |
| flow/ | synthesis settings and the own OpenROAD stages |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table, run records, layout pictures |
