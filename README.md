# Zincite-MIB statistics engine

Zincite-MIB is the port MIB statistics engine of a 12.8 Tb/s Ethernet
switch, in ASAP7 at 1.0 GHz. Sixteen status streams (RX and TX of eight
100GbE ports) enter four intake FIFOs. Four combiners merge up to eight
vectors per stream into delta vectors, and a 4x4 crossbar sends them to
four hardened `mib_bank` partitions, one per quadrant, which add them to
56-bit SEC-DED counters in SRAM. A register port on a 250 MHz management
clock reads and clears the counters.

<img src="runs/images/mib_engine_routed.png" width="280" alt="mib_engine routed (run 42): four banks around the routed spine, M4 to M7">

Release 1.0 is signed off at both levels. Run 42, one `make signoff`
from a clean checkout of 4850835, built both levels to GDS, and every
check of both sign-off runs passed; the top's verdict read `SIGNOFF FAIL`
only because its pending rows no longer had anything under them. With
those rows removed (5ee1367), the release runs on the same databases gave
`SIGNOFF PASS` at `mib_bank` and `mib_engine` (release 1.0, c309f16,
below). Flat timing across both levels passes in both modes at SS, TT and
FF. Two of the project's own targets are missed: the idle power (25.7% of
the workload's for the engine, 38.4% for the top alone, against 15%) and
the flow's own 70 ps limit on the slew at every clock tree pin (8 of 9,989
pins at SS, worst the two trunk inputs at 162.6 and 156.5 ps). Release
1.0's shift constraints hold `scan_en` at 1 on its port, so a plain
OpenSTA session with them, such as a reader of the hand-off SDC, times
the registers behind the clock gates in the functional mode only.
Sign-off times them itself. The main branch holds the scan flops' SE
pins instead. Its latest run (run 60, `make -j2 signoff` in a clean
clone of e3d453c, restarted from run 57's databases up to the detailed
route, whose inputs are unchanged in content) gave `SIGNOFF PASS` at the
bank, and the top's sign-off, with the stale pending rows of the
clock-pin slew removed, reads `SIGNOFF OPEN` on setup in shift alone, on
the two `scan_en` paths into the management side's clock gates (section
"After release 1.0").

## Targets and results

The targets are the specification's. Each figure names the run that made
it (the table in runs/README.rst, or a sign-off run) and the commit whose
files made it, where the run was made from committed files.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| mib_bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; release run SIGNOFF PASS | run 42, `make signoff` from a clean checkout of 4850835 (runs/engine_closure.rst, sections 14 and 16); release run on c309f16 |
| Setup at SS, mib_bank routed | 1.0 ns, 5% OCV, 30 ps | +12.6 ps | runs 38, 41 and 42 |
| Hold at FF, mib_bank routed | 10 ps uncertainty | +14.7 ps | runs 38, 41 and 42 |
| Static IR drop, mib_bank | 0.4% | 0.12% (pin-fed) | run 42 |
| Partition utilization | 53% | 53.36% of 145.8 x 129.6 um | make targets-utilization on run 42 |
| Die area, mib_bank | 18,900 um2 | 18,895.7 um2 | run 42 |
| mib_engine sign-off | SIGNOFF PASS | every item of every check passed; verdict SIGNOFF FAIL only on six pending rows with nothing left under them; release run SIGNOFF PASS | run 42 from a clean checkout of 4850835; release run on c309f16 with the rows removed |
| Setup at SS, mib_engine routed | 1.0 ns | +8.5 ps | run 42 |
| Hold at FF, mib_engine routed | 10 ps uncertainty | +5.0 ps | run 42 |
| Slew, capacitance, fanout, both levels | Liberty and SDC | met at every corner | run 42 |
| Flat timing across both levels | 0 ps | met in both modes at SS, TT and FF (functional setup +12.4 ps and hold +8.3 ps at SS, hold +5.0 ps at FF), every bank hop met | make targets-flat on run 42 |
| Static IR drop, mib_engine | 1.6% | 1.31%, bump-fed | run 42 |
| Die area, mib_engine | 92,200 um2 | 92,173.0 um2 | run 42 |
| Clock-pin slew at TT | 60 ps | mib_bank 34.4 ps, mib_engine 36.0 ps (0 of 7,235 pins over) | run 42 |
| Port-register skew | 50 ps | mib_bank 38.3 ps, mib_engine 28.1 ps at SS, 23.7 ps at TT, 21.1 ps at FF (0 of 806 over) | run 42 |
| Slew at every clock tree pin, flow limit | 70 ps at each corner and mode | missed: mib_engine 8 of 9,989 pins over at SS, worst 162.6 ps at the clk trunk input; mib_bank has no flow limit (159.6 ps at SS at its SRAM gates) | make targets-clock-slew-* on run 42 |
| DRC | no class beyond a stock block | 0 at both levels | run 42 |
| Cells, mib_bank | about 24,000 (limit 48,000) | 23,188 synthesized, 27,892 routed | run 42 |
| Cells, mib_engine | about 17,000 (limit 34,000) | 34,656 synthesized, 37,273 routed | run 42 |
| Sustained workload | 2,380 vectors per 1,000 cycles | 2,380 | bench workload, both levels |
| Stall cycles under the workload | 0 | 0 | bench workload, both levels |
| Coverage, both levels | 90% of lines and branches | 100% and 100% | run 42 |
| Mutants caught, mib_bank | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | run 42 |
| Mutants caught, mib_engine | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | run 42 |
| Register read latency | 7 core cycles | 6 from every bank, 336 reads each, routed bank netlist | make targets-power-bank on run 42 |
| Idle power, mib_bank | 15% of the workload's | 12.5% (idle 0.308 mW, workload 2.468 mW, TT) | make targets-power-bank on run 42 |
| Idle power, mib_engine | 15% of the workload's | missed: 25.7% for the engine (idle 5.170 mW, workload 20.130 mW, TT), 38.4% for the top alone | make targets-power-engine on run 42 |
| SLVT share | 25% of cells | mib_bank 0.08%, mib_engine 1.19% | make targets-slvt-* on run 42 |
| Plain channels | 12 um | 11.976 um | make targets-channels on run 42 |
| Setup check at every register and SRAM data pin that case analysis leaves free | both modes, both levels | met on the main branch (runs 53 and 55); release 1.0's shift constraints leave 7,267 of 10,464 (bank) and 15,346 of 23,627 (top) without one in plain OpenSTA | make targets-mode-bank targets-mode-engine on runs 53 and 55 |
| Scan shift through every chain | every chain | 4 of 782 (bank), 16 of 782, 3 of 2,386 and 1 of 77 (top) | make targets-scan-* on run 42 |

SRAM-based figures rest on the kit's typical-only SRAM views and are
estimates.

## What is closed and what is open

Closed: the specification, interface, design-review and integration
documents, the reference model and its generated cases, the RTL of both
levels, the testbench and the four-state run, coverage and mutants at
both levels, the constraints by mode, both levels from RTL to signed-off
GDS (run 42), flat timing across both levels, the top's clock checks and
its balance to the banks (design review R15 and R16), and the hand-off
views (run 42).

Open, with each item's best figure and cause in signoff/pending:

- Idle power: 25.7% for the engine and 38.4% for the top alone in
  release 1.0 (run 42), 16.1% and 19.5% with the unit gates (run 46),
  16.8% and 20.8% with the clock repeaters and port leaves (run 52),
  16.8% and 20.7% in run 55, against 15%. The top's free clock tree
  draws most of what is left, the most in the delay chains that balance
  the combiners' data gates (runs/engine_idle_power.rst, section 13).
- The flow's own 70 ps limit on every clock tree pin: in release 1.0 the
  two trunk inputs (162.6 and 156.5 ps at SS), which a BUFx4 port driver
  and 130 um of M5 up the south channel bound, and six tree buffer inputs
  at 70.8 to 93.7 ps. In run 46, 24 pins, worst 122.5 ps. With the
  repeater rows and repeated branches, run 52 has one pin over, at 70.4
  ps. Run 55 meets it (66.7 ps at SS) on the main branch, which is not
  signed off.
- Clock-pin slew at TT at the top, a sign-off item (limit 60 ps): met
  in run 60 (50.302 ps at TT, 0 of 7,235 pins over), which reproduced
  run 57's route on this machine. A clean checkout of 158bb90 built on
  two other machines read 67.468 ps, 15 pins over, on a different
  layout, and no run of the current flow has been made there. The ECO
  sizes a tree driver one step a pass and gives a leaf buffer a twin
  only at the top of its ladder, so a leaf that starts two or more
  sizes below the top with its register clock pins over 55 ps at SS can
  still be over after the two passes (a weakness by reasoning, not seen
  in a run). The item has left signoff/pending.
- Setup in shift at the top: -1.877 ns at SS on the two `scan_en`
  paths into the management side's request and response clock gates
  (runs 53 and 55). Timed against clk with its 2 ns budget, `scan_en`
  crosses into mgmt_clk there under the 1 ns bound that the crossings
  take.
  Sign-off refuses false paths on them, and a 1 ns bound from the pin
  misses by 0.576 ns on 75 gates behind the chain of repeaters that
  carries `scan_en`.
- Flat timing across both levels: the shift setup miss above. Every
  other item is met in run 55 (hold at FF +4.3 ps; run 53: -1.6 ps on
  the hop from bank 3's credit into the crossbar).
- Functional setup and hold at the top are met in run 55 but with less
  slack than in run 53: +6.0 ps at SS against +11.2, and +4.6 ps at FF
  against +4.9. None of the ECO's edits lies on the worst setup path,
  and a second pass that mended to the margins read +3.2 ps (run 56).

runs/mutants.rst lists the surviving mutants.

## Release 1.0

Release 1.0 is commit c309f16: the design files of 4850835, from which
run 42 built both levels in one `make signoff` from a clean checkout,
with the top's stale pending rows removed and run 42's records. `signoff
run signoff/NAME.toml --release` in a clone of c309f16, on run 42's
databases, gave the verdicts below (runs/engine_closure.rst, section
16).

| Level | Release run |
|---|---|
| mib_bank | SIGNOFF PASS, 29 checks passed (1,792 s) |
| mib_engine | SIGNOFF PASS, 30 checks passed (2,469 s) |

Both levels are signed off by the `signoff` command. The design still
misses two of the project's own targets, the idle power and the flow's
clock tree slew limit, listed above with their figures and causes.

## After release 1.0

The RTL of release 1.0 was frozen, and a change to it needs a failing
check or a review finding that asks for it. The missed idle-power target
asked for one: every top unit now gates its control state and every
status data bit is masked by its valid (specification, section 8; design
review R19 to R26), and the flow holds the status data nets through its
repairs (571a08b).

Run 46, one `make signoff` from a clean checkout of e537564, is the first
whole run with that change (runs/engine_closure.rst, section 17). The
bank gave `SIGNOFF PASS` again. The top met setup (+2.1 ps) and hold
(+5.1 ps) but gave `SIGNOFF FAIL` on two items: the clock-pin slew at
TT (62.0 ps against 60, on the free clock's tree, which the unit gates
leave with 37 registers spread over the spine) and the slew of one
south output's port buffer (329 ps against 320). Idle power fell to
16.1% for the engine and 19.5% for the top alone, still over 15%
(runs/engine_idle_power.rst, section 13). Its flat timing check in
shift found no path into the banks, because OpenSTA passes no clock
through a clock gate whose test enable is held at 1. The corrected
check passes on run 46's layout in shift at SS, TT and FF.

The commits after run 46 answer the two sign-off items and the clock
tree slew target: rows in the south channel for three repeaters of each
clock, repeaters on every tree branch longer than 60 um, BUFx4 port
buffers on the south outputs, and a tree repair on the routed layout
(design review R27 to R34). Run 47 took them to global route with no
overflow, +5.4 ps of setup and +5.1 ps of hold, the trunk ends at 26.5
and 27.9 ps and the worst tree pin at 54.9 ps at SS on the estimate
(runs/engine_closure.rst, section 18); run 52, below, is the first
whole run with them. They add about 0.25 mW to the idle power, so the idle target needs
the combiners' data gates off the free clock as well, and they delay the
ready registers to 62.8 ps from the port registers' mean on the
global-route estimate, over sign-off's 50 ps, until the ready registers'
leaves are balanced as the status input gates are. Run 48 built the tree
without its latency balancing, which took the free tree from 195
drivers to 84 at the cost of 108 ps of port-register spread
(runs/engine_closure.rst, section 19).

The ready, held and reset registers on port paths now get leaves of
their own, and the flow's walk to the port registers stops at the banks,
whose crossbar registers had pulled its mean 19 ps early (design review
R35; runs/engine_closure.rst, section 21). Run 51 took this to global
route with the 807 port registers within -33.0 and +25.3 ps of their
mean on the estimate at SS.

Run 52, one `make -j2 JOBS=6 signoff` from a clean clone of 97043ba,
is the first whole run with the repeaters and the port leaves
(runs/engine_closure.rst, section 22). The bank gave `SIGNOFF PASS`
again. At the top every sign-off check passed but slack: the clock-pin
slew, the port-register skew and the south output buffers that failed
run 46 all pass. Setup at SS missed by 3.2 ps on 5 of 15,487 endpoints,
on a path of 933 ps from combiner 2's vector register into its class 12
slot, whose register is clocked 42 ps before the vector register. The
ECO's setup repair stopped there with RSZ-0075, and the flow read the
same -3.2 ps. Of the project's own checks, flat timing missed hold at FF
by 0.2 ps on one bank hop, and the slew at every clock tree pin missed
70 ps at SS on one pin of 10,433, by 0.4 ps. Idle power reads 16.8% for
the engine and 20.8% for the top alone, the repeaters and port leaves
adding about 0.19 mW at idle.

Run 53, one `make -j2 JOBS=6 signoff` from a clean clone of 2028b41, is
the first whole run with shift constraints that hold the scan flops' SE
pins and leave the clock gates' test enables free, so that a plain
OpenSTA session times every register behind a gate in shift
(runs/engine_closure.rst, section 23). The bank gave `SIGNOFF PASS`
again, with +6,485.7 ps of setup and +14.7 ps of hold in shift. The
top met functional setup at SS (+11.2 ps, where run 52 missed by 3.2
ps) and hold at FF (+4.9 ps) in both modes, and failed sign-off on two
items: setup in shift on the two `scan_en` paths into the management
side's clock gates (-1.877 ns at SS) and one router marker, an M3
spacing to a VSS bar of the grid, which the KLayout deck passes. The
hand-off views of run 53 read back as their sources, and every register
and SRAM data pin has a setup check in both modes at both levels.

Run 55 is `make -j2 JOBS=6 signoff` in a clean clone of 10f5c14 with run
53's databases up to the route, since the stages before the ECO are
unchanged (runs/engine_closure.rst, section 24). Its ECO moves the two
scan flops whose SE via the router had put 14 nm from an M3 bar of a
grid via stack, gives the registers that capture from the banks'
outputs the banks' extra hold margin, and hands the loads of a tree net
over its 65 ps slew limit that lie nearer the driver's twin to that
twin. The bank gave `SIGNOFF
PASS` again. The top has no router marker, meets functional setup (+6.0
ps) and hold (+4.6 ps), flat timing in the functional mode (hold at FF
+4.3 ps) and the flow's clock tree slew limit (66.7 ps at SS), and its
sign-off is open only on the listed setup miss in shift. Run 54, with
twins of twins in the ECO, broke the move tree's gate (hold -119.4 ps)
and was stopped. Run 55's routed top is pictured in
runs/images/mib_engine_routed_run55.png (flow/image.tcl on its final
database, cut to 32 colours). The figures in the table above remain
release 1.0's, which is the signed-off state; the open items stand in
signoff/pending.

Run 57 is one `make -j2 signoff` from a clean clone of 158bb90
(runs/engine_closure.rst, section 25). The bank gave `SIGNOFF PASS`
again. The top met functional setup (+5.5 ps at SS) and hold (+3.4 ps
at FF), and failed sign-off on the clock-pin slew at TT: 62.175 ps at
one leaf of combiner 3's unit clock, whose BUFx16f the ECO could not
size further. The ECO now holds register clock pins to 55 ps at SS and
gives such a leaf buffer a twin (3f1a79b, bb0c15b). Run 58, the second
ECO pass of 3f1a79b on run 57's first, made no twin, since the leaf's
dummy load failed the leaf test. Run 59 ran that pass with bb0c15b: it
split the leaf, kept setup at +5.5 ps and hold at +3.4 ps, and on its
routed extraction no register clock pin reads over 60 ps at TT (worst
50.3 ps); `signoff run --only clocks,slack,electrical` on it passed
clocks (50.302 ps at TT) and electrical. Run 60 is `make -j2 signoff` in a
clean clone of e3d453c, with the bank and the top's stages up to the
detailed route taken from run 57: the commits since 158bb90 change only
the top's ECO and the records (the changed procedures of
clock_tree.tcl act only with a register limit, which only the ECO
gives), so those stages' inputs are the same in content. Its ECO repeated run 57's first pass (206 cells edited) and run
59's second (the leaf twinned, 17 cells), and left setup at +5.5 ps and
hold at +3.4 ps. The bank gave `SIGNOFF PASS` (27 checks). The top
passed clocks (50.302 ps at TT, 0 of 7,235 pins over; port skew 45.1 ps
at SS), and failed only on the two pending rows of that item, which had
nothing under them any more. With those rows removed, `signoff run
signoff/mib_engine.toml` on the same databases gave `SIGNOFF OPEN`, 28
checks passed, open on slack for the listed shift miss alone. The
project's targets in run 60 miss only the idle power (16.8% for the
engine, 20.8% for the top alone) and flat timing in shift, as listed;
the flow's clock tree slew limit is met (62.1 ps at SS). Run 60's routed top is pictured in
runs/images/mib_engine_routed_run60.png (`make build/mib_engine/routed.png`,
flow/image.tcl on its final database, cut to 32 colours).

runs/eco/ keeps two scripts of run 53's layout that the flow no longer
runs, outside the build and CI: route_clean.tcl, the route clean-up
stage of the flow at 5ff8b7b, runs only with that commit's flow files;
move_se_flop.tcl, the probe that moved the flop of run 53's marker in a
fresh session, runs with the flow files of 2028b41 on run 53's ECO
database.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD and
OpenROAD-flow-scripts (ASAP7 platform), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command (16 to 32 minutes on 15 cores in a clean clone with an empty HOME: 963 s on 6f39497 alone, 1,335 s on 2ff3079 beside a sign-off run, 1,082 s on 571a08b beside two release runs, 1,281 s on 8e135b4 alone, 1,364 s on e0a8185 beside a global-route run, 1,211 s on 97043ba beside a sign-off run, 1,004 s on df5c027 beside a testbench build, 1,491 s on e970f71 beside a sign-off run, 1,923 s on 04a7a28 beside a sign-off run, 1,639 s on faeda9a alone): model tests, case check, four-state run, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the bank flow through global placement with its target checks, and `signoff run --early` at both levels |
| `make bench` | all bench runs on the RTL with Verilator |
| `make bank-place engine-place` | synthesis and the own stages through detailed placement |
| `make bank-gds bank-abstract` | the bank through routing, GDS and its per-corner views |
| `make signoff` | rebuilds both levels to GDS, runs the whole sign-off of each level on its own with `--record` (runs/signoff.csv), then the project's own target checks; fails if any part fails (hours; run it with `-j2`, so that the bank's sign-off runs beside the top's flow) |
| `make targets` | the project's own checks: SLVT share, utilization, channels, idle power and read latency, scan shift, slew at every clock tree pin, flat timing, a setup check at every register and SRAM data pin in each mode |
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
| runs/ | run table, run records, layout pictures, ECO scripts of earlier layouts |
