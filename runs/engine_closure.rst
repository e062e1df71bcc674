.. ======================================================================
.. engine_closure.rst           Closure of the top's timing and tree
.. ======================================================================

=====================================
Closure of the top's timing and tree
=====================================

1 Starting point
================

Run 35 was routed and signed off with four open classes: setup -4.4 ps
at SS, clock-pin slew 86.3 ps at TT, port-register skew 66.6 ps at SS
and 18 pins over the 320 ps slew limit. Its flow had read +10.0 ps of
setup after the ECO, because the flow's reports after extraction did not
read the SPEF back (runs/flow_correlation.rst). Run 36 rebuilt the top
from its floorplan with the fixes below, on the bank of run 32 with its
timing views written again from the extracted bank.

2 Fixes in run 36
=================

Each class was traced to its cause on the database of run 35 before
the run.

- Setup. The worst path (combiner 1 to crossbar output 1) launched at
  458.9 ps and captured at 385.6 ps, so 73 ps of clock skew took most of
  a ten-level path's margin. The ECO had stopped repairing at +10 ps by
  its stale figures. With the SPEF read back, the ECO sees the real
  miss and repairs it.
- Clock-pin slew. Four leaves of the tree, 60 to 105 um long along the
  spine's edges, carried the 70 pins over 60 ps. The tree stage now
  cuts any leaf longer than 40 um in two, with a second buffer of the
  same size at the centre of the far half (25 leaves in run 36), and
  sizes up every tree driver whose loads see more than 70 ps at SS
  (25 drivers in two rounds, 4 nets left at the largest size).
- Slew. The scan chains are stitched after the electrical repair of
  placement, so the wire from chain 16's last register to the
  ``scan_out[16]`` buffer (442 ps at the tree stage) was never buffered.
  ``repair_design`` now runs after the tree and at global route, and in
  the ECO where any pin is over its limit.
- Bank balance. With the new views a whole BUFx12f stage turned the
  banks from 37 ps early into 32 ps late. Each stage now takes the
  delay cell (BUFx12f, BUFx8 or BUFx6f) that leaves the two sides
  nearest, and the trunk from the clock pin is repaired afterwards:
  +4.1 ps in run 36.
- Design review R15. Hold repair at the top keeps 40 ps of setup on
  every path that it delays, so no hold cell goes on the valid wire that
  a status input gate shares with its ready and held registers.

3 ECO
=====

In run 35 the ECO locked every cell before its repairs, yet the
legalisation moved 5,524 cells for 22 edits and 11,008 nets were routed
again in three rounds. The cells are now locked after the repairs, and
only the nets of edited cells lose their wires. The first ECO of run 36
then asked hold repair for 16 ps wherever an endpoint was under 12 ps,
as the bank's rule did, and put 5,748 hold buffers on scan hops that
were met. It was stopped. With the flow reading sign-off's hold, the
top's ECO now mends only endpoints that miss, to the 5 ps of the earlier
repairs. The figures are listed below.

=============================  ===============  ===============
ECO                            Run 35           Run 36
=============================  ===============  ===============
setup before (flow, SS)        -0.6 ps, stale   -19.2 ps
hold before (flow, FF)         -4.9 ps, stale   -4.2 ps
pins over the slew limit       not read         69
edits                          22               121
locked cells moved             5,524            0
nets routed again              11,008           253
routing rounds                 3                1
detailed route                 about 55 min     942 s
setup after (flow)             +10.0 ps         +12.5 ps
hold after (flow)              +14.2 ps         +5.0 ps
setup at sign-off              -4.4 ps          +12.5 ps
hold at sign-off               +13.6 ps         +5.0 ps
=============================  ===============  ===============

The router still runs its full passes on the whole top for a handful of
nets, so a metal-only change costs about 15 minutes.

4 Run 36 at sign-off
====================

The timing group of sign-off (``signoff run --only timing``) on run 36
gave the results listed below.

=======================  ===========================  ===============
Item                     Run 36                       Limit
=======================  ===========================  ===============
setup at SS              +12.5 ps                     0
hold at FF               +5.0 ps                      0
slew, capacitance        met at SS and FF             Liberty, SDC
clock-pin slew at TT     67.8 ps, 5 of 7,235 pins     60 ps
port-register skew, SS   62.3 ps, 98 of 806           50 ps
=======================  ===========================  ===============

The clock-pin slew fell from 86.3 ps. The port registers over the
window are the input registers of intake 1 streams 2 and 3, whose gated
trees arrive 49 to 52 ps after the mean at SS, and two combiner slot
registers at 60 ps. The sixteen status input gates hang at different
depths of the tree, so their register groups spread from -25 to +52 ps
around the mean while each gate's own subtree spreads by 2 ps.

The project's check of the slew at every tree pin (``make
targets-clock-slew-engine``) failed at SS: 210.8 ps at the input of the
first ``mgmt_clk`` trunk buffer, and 74 of 9,811 tree pins over the
flow's 70 ps. The trunk buffers of both clocks sit at the foot of the
spine, 130 um from their pins, since the south channel between the banks
has no rows. The other pins are leaf buffer inputs of the combiners'
gated trees, behind gates already at their largest size.

5 Hold cells
============

The top took 2,258 hold cells at its tree repair in run 35. Each was
traced to the endpoints it serves, and they are classed below.

==============================================  =====
Endpoints served                                Cells
==============================================  =====
status inputs, data and valid (787 registers)   1,720
scan inputs                                     2
FIFO SRAM pins                                  181
scan hops between clock leaves                  173
return data out of the banks                    78
other register to register                      104
==============================================  =====

The status inputs take two HB4 cells a bit. Their minimum input delay is
0 ps from the register nearest the mean, and OpenSTA gives an input
delay no reconvergence credit, so a register clocked at the reference
still misses hold at FF by about 42 ps (40 ps of early and late spread
on the tree, 10 ps of uncertainty and the hold time, less the input
buffer). The locked port budget leaves this in place. Ordering the
chains by clock leaf after the tree removes the scan hop class: on run
35's placement the count fell from 2,374 to 2,209 (scan hops 203 to 25)
with setup unchanged.

6 Run 38 from a clean checkout
==============================

Run 38 is ``make -j2 JOBS=6 signoff`` in a clean clone of 3fb0159,
taking 13,021 s. Three later commits were pulled into the clone while it
ran, each before the first stage that reads it: f91b583 (the top's ECO
hold rule) before the top's floorplan, fab85e4 (the scan order by clock
leaf) before the top's clock tree, and bd6b98a (signoff/pending only)
before the top's sign-off. Nothing that the bank read changed, and the
bank's figures equal run 32's. The results are listed below.

=========================  ===========================  =============================
Item                       mib_bank                     mib_engine
=========================  ===========================  =============================
verdict                    SIGNOFF PASS, 28 checks      SIGNOFF OPEN, 28 passed,
                                                        clocks open
setup at SS                +12.6 ps                     +10.1 ps
hold at FF                 +14.7 ps                     +4.6 ps
clock-pin slew at TT       34.4 ps                      64.8 ps, 4 pins over 60
port-register skew, SS     38.3 ps                      56.5 ps, 96 of 806 over 50
IR drop                    0.12%                        1.31%
placed cells               27,892                       37,113 (42,741 in run 35)
cell area                  3,806 um2                    5,532 um2
die area                   18,895.7 um2                 92,173.0 um2
=========================  ===========================  =============================

The top's ECO found setup -3.0 ps, hold -3.2 ps and 16 pins over the
slew limit, edited 100 cells, routed 205 nets again in one round (955 s)
and left +10.1 ps and +4.6 ps, which sign-off read to 0.1 ps. The top's
detailed route took 51.8 minutes and peaked at 43.5 GB, against 29.3 GB
in run 36.

The project's checks passed except two. Flat timing met in both modes at
SS, TT and FF (setup at least +10.1 ps, hold at least +4.6 ps), as did
the SLVT shares (0.08% and 1.37%), the bank's utilization (53.36%), the
channels (11.976 um), the read latency (6 cycles) and the scan shift
through all 4 and 20 chains. The slew at every clock tree pin of the top
failed at every corner (130.6 ps at SS at the input of the first
``mgmt_clk`` trunk buffer, 63 of 9,811 pins over 70 ps), and the idle
power failed at 25.2% for the engine and 37.8% for the top alone.

7 Run 39
========

Run 39 moved the port register gates that lie over 25 ps after the
mean to earlier tree nets (seven gates, among them intake 0 and 1
streams 2 and 3), cut leaves over 30 um (42), and let the tree drivers
grow to ICGx5. At the tree stage the port registers lay from -15.8 to
+25.5 ps around their mean at SS (estimated), and global route gave
+6.0 ps of setup and +2.7 ps of hold. Its detailed route ran beside run
38's sign-off and targets, with the lower priority, and was stopped by
the kernel's out-of-memory killer twice, at 37.6 GB and 40.0 GB. A
third detailed route, alone, was still in its stubborn-tile passes with
4 violations at about 38 GB after an hour. Run 39 is not routed. The
top's detailed route must run alone.

8 Bank balance after run 38
===========================

Flat timing of run 38 put the banks' registers 42.0 to 46.4 ps before
the top's at SS, against the 20 ps of design review R16, and 15.3 to
19.2 ps before them at FF. The tree stage balanced the bank pins with
the greatest clock tree path of the bank's view (298.9 ps at SS), which
ends at the bank's latest register. The view stage now also writes the
mean arrival at the bank's registers from its pin (253.2 ps at SS), and
the tree stage balances to that. On run 36's placement the stage then
ended with the banks +6.6 ps from the top, with one BUFx12f stage. This
has not been routed.

9 Open
======

The top's idle power is 37.8% of its workload power and the engine's
25.2% in run 38 (36.7% and 24.7% in run 35, runs/engine_idle_power.rst).
The status data paths and their hold cells draw 1.035 mW of the top's
3.683 mW at idle in run 35 under the bench's random idle data, and the
tree 1.716 mW. The clock trunks cross the south channel, which has no
rows, so their first buffers sit 130 um from the clock pins; a buffer
near each pin needs rows or a placement site in that channel, which is
a floorplan change. The port register skew and the clock-pin slew at TT
wait for a routed run of the changes of run 39.

10 Weaknesses
=============

- Run 38 is one ``make signoff`` in one clone, but not of one commit:
  three commits were pulled while it ran (section 6). A clean checkout
  of the last of them would rebuild the top with the changes of run 39,
  which are not yet routed.
- After run 38's sign-off, a ``make handoff`` in its clone ran the
  bank's finishing and view stages again, since their inputs looked
  newer. The same scripts wrote them from the same database, but the
  files that sign-off read were not kept for comparison.
- The top's detailed route peaked at 43.5 GB in run 38 (29.3 GB in run
  36) on a 47 GB machine. The cause is not known.
- ``abstract.tcl`` and the report stages read the SDC before the SPEF,
  so the register that the port budgets take as reference is chosen from
  arrivals without wire delay. Sign-off chooses it from the extracted
  layout.
- The bank's SRAM clock gates (ICGx2) drive the macro clock pins at 158
  to 160 ps of slew at SS; the bank sets no flow limit on clock paths,
  and sign-off does not hold macro clock pins to its 60 ps.
- An ECO that edits a handful of cells still costs a full pass of the
  router over the top, about 15 minutes.

11 Hand-off views of run 38
===========================

``make -j2 handoff HANDOFF_RUN_mib_bank=38 HANDOFF_RUN_mib_engine=38``
in run 38's clone wrote every view of both levels in about six minutes.
The views and their sizes are listed below.

=====================  ============  ============
View                   mib_bank      mib_engine
=====================  ============  ============
GDS                    41,790,540    107,986,178
LEF                    72,432        173,618
Liberty SS             220,018       576,864
Liberty TT             219,661       576,583
Liberty FF             219,535       576,467
netlist                5,586,340     9,779,521
netlist, physical      7,792,036     11,733,002
SPEF                   45,832,704    67,822,596
SDC func               156,636       448,665
SDC shift              139,094       440,912
pin order              11,737        38,127
=====================  ============  ============

Each folder's MANIFEST names the run, the design commit (fab85e4, the
last change to the sources in that clone) and the commit of the view
scripts (bd6b98a), and marks the views that rest on the typical-only
SRAM models as estimates.

12 Run 40: the clock tree at global route
=========================================

Run 40 rebuilt the top from its tree stage to global route in the
working build, on run 39's placement, with the bank views written again
so that each carries the mean register latency (section 8). Each trial
below took about 13 minutes, and each was judged at global route with
the routes' own estimate at SS and TT, from the tree's clock ports down
(the same walk as ``make targets-clock-slew-engine``).

In run 38's routed top the four bank clock pins read 118 to 126 ps at
SS. One balance stage (BUFx12f) drove the four pins, 13.8 fF each in the
bank's view, over wires up to 44 um long: 67.5 fF in all, 84.8 ps at the
stage's output and 34.8 ps of wire delay to ``u_bank2/clk``. The other
misses were leaf-buffer inputs of the combiners' gated trees (a BUFx16f
driving 16 leaf buffers over 29 fF of wire, 92 ps), and the two trunk
inputs.

===  ================================================  =========  ==========  ===============  ===============  ===========
Try  Change                                            Setup       Hold (ps)  Pins over 70 ps  Register clock   Port
                                                       (ps)                   at SS            pins at TT       registers
===  ================================================  =========  ==========  ===============  ===============  ===========
a    a buffer beside each bank clock pin; a twin for   +11.8      +3.2        49               4 over 60        25.8 ps
     a buffer at the top of its ladder (limit 70 ps)                                           (85 ps at SS)
b    leaves split until under 30 um; drivers sized     +10.1      +5.0        19               -                37.2 ps
     to 55 ps on the placement estimate
c    b, and the tree read again after the balance,     +10.6      +5.0        19, up to        4 over 60        -
     with twins                                                               139.3 ps         (64.4 ps)
d    twins halfway between driver and far half,        -          -           -                -                -
     gated leaves split too
e    b, gated leaves split, one twin for each driver   +9.6       +4.0        12               none over 50     34.9 ps
     of the tree builder, second reading sizes only
===  ================================================  =========  ==========  ===============  ===============  ===========

Setup and hold are the stage's own estimate after its repair. The port
registers column gives the largest distance of a port register from the
mean of all the clock's registers at SS, on the placement estimate.

- Try a: the bank pins fell to 31.2 ps at the tree stage. The placement
  estimate read 4 tree pins over 70 ps where the global route's read 49,
  since the routes detour and climb through vias, so the tree was sized
  against too light a load.
- Try c: a second reading of the tree after the balance and the gate
  moves put twins beside the root buffers of gated trees, which stretched
  the clock gates' output nets to 139.3 ps. A 62-um leaf of combiner 0's
  gated vector tree (``clknet_2_1__leaf_*``) was not cut, since only
  ``clknet_leaf_*`` nets were, and fed its registers at 64.4 ps at TT.
  Sizing the tree again inside the global route stage, after its repair,
  grew from 7 to 13 nets over 60 ps in four rounds and left setup at
  +1.5 ps and hold at -5.6 ps, so it was dropped. Before the repair it
  stopped the repair with EST-0104 (inconsistent parasitics state).
- Try d: twins of twins did not converge (12, 23 and 46 twins in the
  second to fourth rounds) and the try was stopped at the tree stage.
- Try e is the flow of run 41 (2f0d87e): 97 leaves cut in three passes,
  35 drivers sized and 14 twins, one BUFx6f balance stage (banks -2.1
  ps from the top's registers at SS), six port register gates moved.

The two trunk inputs stay over the limit in every try: ``wire3867/A``
(``mgmt_clk``) at 144.0 ps and ``wire3868/A`` (``clk``) at 131.7 ps at
SS on the routes' estimate (130.6 and 70.0 ps routed in run 38). The
constraints drive every input, the clocks too, with a BUFx4 RVT cell.
Its table gives 50.5 ps of output slew into 11.5 fF at SS, and the port
of ``clk`` read 55.0 ps into its 11.8 fF in run 38. The clock pins sit
at the mouth of the south channel, as the specification's floorplan
places them, and the wire up the plain channel to the spine is 130 um
long and carries 10.6 to 16.5 fF whatever its layer (0.147 fF/um on M7
in the platform's figures). No cell may stand in the channel, so the
first tree pin cannot be brought under 70 ps at SS with this driver.
With other port drivers on run 38's routed top, STA gives 55.4 ps
(BUFx6f), 53.1 ps (BUFx8) and 45.8 ps (BUFx12f) for ``clk``, but 111.7,
107.1 and 98.0 ps for ``mgmt_clk``, whose wire runs beside the west
bank's edge (2.64 kOhm and 16.5 fF, against 2.58 kOhm and 10.6 fF for
``clk`` in the middle of the channel). ``mgmt_clk`` thus needs its wire
moved off the bank's edge as well, or a clock pin at the spine, which
changes the floorplan.

13 Run 41 from a clean checkout
===============================

Run 41 is ``make -j2 JOBS=6 signoff`` in a clean clone of 2f0d87e, one
invocation with nothing pulled, which took 13,626 s and ended with
status 2. The bank's stages read
no changed line against run 38, and its figures equal run 38's: SIGNOFF
PASS with 28 checks, setup +12.6 ps, hold +14.7 ps, 3,805.86 um2 of cells.

The top's tree stage cut 97 leaves in three passes (56, 25 and 16), sized
46 drivers and gave 14 buffers a twin in its first reading and sized 17
drivers in its second. One BUFx6f stage balanced the banks to -2.1 ps
from the top's registers at SS, and six port register gates moved.
Global route estimated +9.5 ps of setup and +4.1 ps of hold. Detailed
route took 53.5 minutes and peaked at 40.8 GB; it ended with no
violation in its 35th iteration, after three stubborn M3 spacing
violations to VSS beside the outputs of BUFx24 cells that drive 53 to 65
loads (run 39's four were of the same kind).

The ECO found setup -36.5 ps, hold -11.0 ps and 82 pins over their slew
limit. The worst path ran from combiner 1's vector registers, whose
gated tree hangs 76 ps later than the capturing slot's, through a BUFx10
with 80.7 fF to an OA211x2 of 206 ps. The ECO edited 135 cells, routed
269 nets again in two rounds (1,292 s) and left setup -0.1 ps, hold +5.2
ps and no slew miss.

The top's sign-off failed three checks:

- ``clocks`` passed every item: the clock-pin slew at TT and the port
  register skew are met. Only the pending row for them failed, since
  nothing failed under it.
- ``slack``: setup -0.109 ps at SS on one endpoint, the ECO's own
  figure.
- ``rtl``, ``equiv`` and ``gatesim``: 18 registers of combiner 1's code 5
  priority slot differ from the RTL, and the workload and reset tests
  read wrong counters in bank 2 on the final netlist. The tree stage had
  moved that slot's clock gate, as a port register gate 70.1 ps late, to
  a net below the clock gate of crossbar output 0, which gated the slot's
  registers by that output's enable.

Both causes are mended in the flow (2ff3079), but not yet in a whole run:

- A port gate now moves only between nets of its own clock with no clock
  gate above them. The tree stage records the clock gates above every
  clock pin after the tree builder and stops when its own edits change
  any: on run 41's placement it stopped on the old choice (19 pins) and
  passed the new one (7,435 pins unchanged), which moves the gate to an
  ungated leaf instead.
- The ECO runs a second pass on the first's database. On run 41's ECO
  database a second pass edited 2 cells, routed 6 nets again in 1,096 s
  and left setup +10.3 ps and hold +5.2 ps.

The project's checks on run 41 gave the following. Flat timing met
hold in both modes at SS, TT and FF and setup everywhere but the top's
own endpoint of the slack check (-0.1 ps, functional mode, SS); every
bank hop met, and the banks' registers lay 6.6 to 8.4 ps before the
top's at SS and 6.2 to 8.0 ps at FF (design review R16). The SLVT shares
(0.08% and 1.16%), the bank's utilization (53.36%), the channels (11.976
um) and the scan shift through all 4 and 20 chains passed. The slew at
every clock tree pin of the top failed at every corner, with 9 of 9,989
pins over 70 ps at SS against 63 of 9,811 in run 38: the two trunk
inputs, now 198.8 ps (``mgmt_clk``) and 160.3 ps (``clk``), since their
port wires carried up to 22.5 fF with the neighbours routed beside them,
and seven tree buffer inputs at 70.7 to 92.8 ps, five of them fed by the
tree stage's twins. The top's idle power could not be measured:
``make targets-power-engine`` stopped with "the idle run failed", since
the workload run fails on the final netlist. The bank's idle power
(12.5%) and read latency passed as in run 38.

14 Run 42 from a clean checkout
===============================

Run 42 is ``make -j2 JOBS=6 signoff`` in a clean clone of 4850835, one
invocation with nothing pulled, which took 14,598 s and ended with status
2. It carries the two mends of section 13. The bank's stages and figures
equal those of runs 38 and 41: SIGNOFF PASS with 28 checks, setup +12.6
ps, hold +14.7 ps.

The top's tree stage repeated run 41's steps (97 leaves cut, one BUFx6f
balance stage, the banks -2.1 ps from the top's registers at SS) up to
the port register gates. Seven gates moved, each to an ungated net of its
own clock, and the stage's check found the clock gates above all 7,435
clock pins unchanged. The combiner 1 slot gate that run 41 moved below
the crossbar's output gate went to ``clknet_leaf_2_clk``. Global route
estimated +10.1 ps of setup and +5.0 ps of hold. Detailed route took 57
minutes, peaked at 42.1 GB and ended with no violation.

The ECO ran its two passes as listed below.

=======  ======================  ======================  ======  ======  ======
Pass     Before (setup, hold,    After (setup, hold,     Cells   Nets    Route
         slew pins)              slew pins)              edited  routed  (s)
=======  ======================  ======================  ======  ======  ======
1        -16.5 ps, -11.0 ps, 2   -16.6 ps, +5.0 ps, 7    124     260     1,579
2        -16.6 ps, +5.0 ps, 7    +13.3 ps, +5.0 ps, 0    1       2       791
=======  ======================  ======================  ======  ======  ======

The first pass repaired setup on the estimate, but its 117 hold buffers
and reroutes took the margin again, as in run 41. The second pass met
both.

Sign-off of the top passed every item of every check. The run's verdict
was SIGNOFF FAIL only because the pending rows of slack, rtl, equiv,
gatesim, power and ir were still in signoff/pending, and sign-off fails a
row under which nothing fails. Those rows were removed in 5ee1367, and
the release run of section 16 gives the verdict on the same databases.
The top's figures are listed below.

==========================================  =========================
Item                                        Run 42
==========================================  =========================
Setup, SS / hold, FF (functional)           +8.5 ps / +5.0 ps
Setup, TT and FF                            +154.2 ps, +230.5 ps
Clock-pin slew, TT                          36.0 ps, 0 of 7,235 over
Port register skew, SS / TT / FF            28.1 / 23.7 / 21.1 ps
``mgmt_clk`` port register skew, SS         4.1 ps
Static IR drop                              1.31%
Power, workload (TT)                        73.09 mW
Cell area                                   5,561.7 um2
==========================================  =========================

The project's checks gave the following. Flat timing passed in both
modes at SS, TT and FF (functional setup +12.4 ps and hold +8.3 ps at SS,
hold +5.0 ps at FF), and every bank hop met. The SLVT shares (0.08% and
1.19%), the bank's utilization, the channels, the scan shift through all
chains, the bank's idle power (12.5%) and read latency (6 cycles) passed.
Two failed:

- The slew at every clock tree pin of the top: 8 of 9,989 pins over 70
  ps at SS. The trunk inputs read 162.6 ps (``clk``, ``wire3868/A``) and
  156.5 ps (``mgmt_clk``, ``wire3867/A``); the other six are tree buffer
  inputs at 70.8 to 93.7 ps, three of them fed by twins.
- Idle power: 25.7% for the engine (idle 5.170 mW, workload 20.130 mW,
  TT) and 38.4% for the top alone (idle 3.938 mW, workload 10.258 mW).
  The top's clock nets draw 2.080 mW at idle, its status data paths
  0.732 mW and its other registers 0.878 mW.

15 Run 43: a wire rule on the trunk inputs
==========================================

Run 43 tried a non-default rule on the two port wires of run 41's routed
top, as an ECO on a copy of its database: the nets ``clk`` and
``mgmt_clk`` got twice the width and twice the spacing on M4 to M7, lost
their wires and were routed again.

===========================  ===================  ===================
Item                         Run 41               Run 43
===========================  ===================  ===================
``wire3867/A`` (mgmt_clk)    198.8 ps             149.6 ps
``wire3868/A`` (clk)         160.3 ps             158.6 ps
Router violations left       0                    12 after 8 passes
===========================  ===================  ===================

The router kept both wires on M5, where the wider wire gained about as
much area capacitance as it shed in coupling, and every violation left
was "Rect Only" on M5 at the wires' jogs near the pins. A trial with
three times the width and spacing was stopped for memory beside run 42.
The rule is not in the flow. Neither input comes near 70 ps with a
driver at the port and 130 um of M5 up a channel with no rows, so the
next step is a repeater site at the mouth of the south channel, which is
a floorplan change.

16 Release 1.0
==============

Release 1.0 is c309f16, which holds the design files of 4850835, the
pending list without the top's stale rows (5ee1367) and run 42's
records, among them the figures that run 42 wrote to runs/signoff.csv.
``signoff run signoff/NAME.toml --release`` ran in a clone of c309f16
on run 42's databases. The results are listed below.

==========  ===============================  ========  ==========================
Level       Verdict                          Time (s)  Not applicable
==========  ===============================  ========  ==========================
mib_bank    SIGNOFF PASS, 29 checks passed   1,792     frozen, antenna, rebuilt,
                                                       levels, faults
mib_engine  SIGNOFF PASS, 30 checks passed   2,469     frozen, antenna, rebuilt,
                                                       faults
==========  ===============================  ========  ==========================

A first release run of the top on 5ee1367 failed only its record check,
since that commit's runs/signoff.csv did not yet hold the top's workload
power (``power_mw``), which run 42 recorded for the first time. The bank
also passed its release run on 4850835 and on 5ee1367. ``make handoff``
and ``make handoff-risks`` built the views and the risk figures of run
42 in the same checkout without error.

17 Run 46 from a clean checkout
===============================

Run 46 is ``make -j2 JOBS=6 signoff`` in a clean clone of e537564, the
release's design with the unit clock gates and status data masks
(runs/engine_idle_power.rst, section 12). It took 13,639 s and ended with
status 2. The bank gave SIGNOFF PASS with 28 checks, setup +12.6 ps and
hold +14.7 ps, as in run 42.

The top's tree stage turned 94 delay buffers of the tree builder into
BUFx6f cells, and the tree repair put in 900 hold buffers. Global route
estimated +8.4 ps of setup and +4.6 ps of hold with 317 more hold
buffers. Detailed route took 49 minutes, peaked at 32.8 GB and ended with
no violation. The ECO's first pass edited 116 cells and rerouted 231 nets
(setup +2.1 ps, hold -9.5 ps to +5.1 ps). Its second pass found only the
slew pin below, which repair_design left as it was.

The top's sign-off gave SIGNOFF FAIL with 27 checks passed and two failed.
The figures are listed below.

==========================================  =================================
Item                                        Run 46
==========================================  =================================
Setup at SS, hold at FF                     +2.1 ps, +5.1 ps
electrical: slew at SS (limit 320 ps)       329 ps at ``output885/Y``, the
                                            BUFx2 port buffer of
                                            ``scan_out[10]``, which drives
                                            130 um of channel wire
clocks: clock-pin slew at TT (limit 60 ps)  62.0 ps at
                                            ``u_regport_core/u_request_sync/
                                            first_stage``, on the free
                                            clock's tree
Port-register skew at SS                    32.4 ps (limit 50)
Static IR drop                              1.31% (limit 1.6%)
Workload power                              71.79 mW
Cells, SLVT share                           37,715, 2.50%
==========================================  =================================

The unit gates leave 37 registers on the free clock, spread over the
whole spine, and the tree builder reaches them over nets of up to 100 um.
Those nets and the gated trees of combiner 3's move registers gave the
project's clock tree slew check 24 of 10,339 pins over 70 ps at SS, worst
122.5 ps at ``clkbuf_0_mgmt_clk/A`` at the end of the ``mgmt_clk`` wire
up the channel and 103.3 ps at ``clkbuf_2_0_0_clk_regs/A``. The own
target checks otherwise passed, except the idle power
(runs/engine_idle_power.rst, section 13) and the flat timing in shift.

The flat timing check in shift mode stopped with no timed path through
the 243 input pins of ``u_bank0`` at SS, TT and FF. OpenSTA passes no
clock edge through a clock gate whose test enable is held at 1, so the
registers behind the new unit gates, among them the crossbar's outputs,
had no clock in shift. The check now moves the case from ``scan_en`` to
the scan flops' SE pins and leaves the gates' test enables free, with
paths from ``scan_en`` set false as under the case (4a22837). Run on
run 46's layout, the shift mode then passed at SS, TT and FF, setup
+723.6 ps and hold +18.7 ps at SS, hold +5.1 ps at FF, every bank hop
met. A first version without the false path read -1,831 ps from
``scan_en`` into the management clock gates, which the mode never times.
The functional mode passed in run 46 itself.

18 Run 47: clock repeater sites at global route
===============================================

Run 47 took the top of e537564 with the changes of 8524a86 and 4a22837
from the floorplan to global route, on the bank views and netlist of
run 45, with 4 and then 6 threads. Its trials are listed below, all on
the tree stage's placement estimate at SS.

==================================  ==============  ==============  ===========
Trial                               Trunk inputs    Worst tree pin  Global
                                    (ps)            (ps)            route
==================================  ==============  ==============  ===========
run 45 (no repeaters)               132.3, 173.1    -               +7.1, +5.0
one repeater at the mouth           81.9, 117.1     -               -17.3, +4.9
two rows (0.27 and 64.8 um)         49.9, 51.8      -               -
two rows (0.27 and 75.6 um)         42.2, 43.3      112.9           +0.4, +4.8
three rows, branches repeated       26.5, 27.9      54.9            +5.4, +5.1
==================================  ==============  ==============  ===========

The trunk inputs are the inputs of the first cell after the last
repeater (``clk`` and ``mgmt_clk``), where every repeater input reads
less, and global route gives setup and hold. Run 42's routed trunk read 162.6 ps where this estimate read 132 ps
on the same layout. The tree builder's option
``-distance_between_buffers 60`` left the free clock's top net 268 um
wide (132.9 ps) and was dropped. With the repeated branches the tree
stage added 42 repeaters, 22 of them on the free clock, and the tree
repair put in 1,401 hold buffers where run 46's put in 900. Global route
ended with no overflow and 41 more hold buffers, against 317 in run 46.

The stage check of the clock sites passed at the floorplan, the tree and
global route. On run 47's global-route database it also failed, as
designed, on a copy with a buffer in place of a site's decap and on one
whose second ``clk`` repeater was driven from the port net.

The change is not yet in a routed run. Its open questions are the slew
on the routed extraction (design review R29 and R30) and the idle power
of the 22 repeaters on the free clock (runs/engine_idle_power.rst,
section 13).

Port-register skew was not judged at global route in run 47. On the
global-route databases, with the placement estimate at SS, the 784
status input and ready registers spread as listed below. Sign-off read
32.4 ps on run 46's routed top.

======================================  ==========  ==========================
Database                                Worst from  Register
                                        the mean
======================================  ==========  ==========================
run 46, global route                    40.5 ps     ``u_intake1/status_ready[0]``
run 47, three rows, branches repeated   62.8 ps     ``u_intake0/status_ready[2]``
======================================  ==========  ==========================

The repeaters on the free clock's branches delay the ready registers,
which hang on that tree, against the status input registers behind
their gates. The flow moves late status input gates to earlier nets,
but nothing moves the ready registers. The change is therefore expected
to fail sign-off's 50 ps port-register skew until the ready registers'
leaves are balanced as the gates are.

19 Run 48: the tree without latency balancing
=============================================

Run 48 repeated run 47's tree stage with the tree builder's option
``-no_insertion_delay``, set by hand in a working copy and not committed,
to see what the delay chains of runs 46 and 47 cost and buy. The builder
then put in no delay buffer, where run 47's put in 88, and the drivers on
the free clock's tree fell from 216 to 84 (run 46: 195). Global route
ended with no overflow, +0.04 ps of setup and -7.0 ps of hold after its
repair, and the port registers spread to 108.4 ps from their mean on the
estimate. The run shows where the idle power of section 13 of the idle
power record can go, and what it costs in skew. It is not a candidate
as it stands.

20 Run 49: ready registers moved to nearby nets
===============================================

Run 49 took run 47's flow to global route with a trial tree stage
(branch ready-leaves, not merged): the branches are repeated before the
port registers are read, and the ready registers of a leaf more than 25
ps after the port registers' mean move one by one to the tree net within
80 um whose arrival brings them nearest it. The stage moved 11 gates and
33 ready registers. Global route ended with no overflow, +10.0 ps of
setup and +5.1 ps of hold, with 8 hold buffers at the tree repair and
53 at global route, and the status input and ready registers spread to 40.6 ps from their mean (run
47: 62.8 ps). The moved registers, however, hang on upper nets of the
free clock's tree, whose clock pins read 109.7 and 112.6 ps at SS on the
estimate, so the trial would fail sign-off's clock-pin slew instead. The
ready registers need leaves of their own near the mean's arrival rather
than a place on a long upper net.

21 Runs 50 and 51: port leaves
==============================

Runs 50 and 51 took run 47's placement (the flow of 2696a89) again
through the tree stage to global route, with the port leaves of design
review R35 in a working copy; run 51's tree stage is the one committed
in 1226801.

A probe of run 47's tree stage showed two causes. The ungated port
registers (16 ready, 16 held and the core reset synchronizer's first
stage) hang on the free clock's leaves at the die's east and west edges,
44 to 69 ps after the port registers' mean at SS. And the flow's walk
from the ports to the port registers went on through the banks, which
took in the 896 crossbar output registers ahead of them: 1,816
registers with a mean 19 ps earlier than that of the 807 that remain
once the walk stops at the banks, which is the set that sign-off counts
(806 in run 46). The intake gates had been pulled toward that early
mean, the gate of ``u_intake0`` stream 0 to 43 ps before the true mean.

The walk now stops at the banks, a gate may move when its port registers
lie more than 25 ps either side of the mean, and each free leaf whose
port registers lie more than the window from the mean gives them a
BUFx6f leaf of its own, beside the input pin of a free tree net within
50 um whose arrival, with the buffer's delay, brings them nearest the
mean (22 ps at first, then the delay that the estimate gives the
buffer).

In run 50 the leaves came before the repeated branches and the last
sizing, with a window of 25 ps: 7 leaves, at most 23.4 ps from the mean
when they were made, but the later sizing moved them to 28 to 39 ps after
it. Global route: no overflow, +8.7 ps of setup and +3.0 ps of hold.

Run 51 makes the leaves after the last sizing and before the scan order,
with a window of 15 ps. On its global-route database, with the placement
estimate at SS, the 807 port registers lie within -33.0 and +25.3 ps of
their mean of 458.8 ps (run 47: 62.8 ps), the worst being the vector gate
of combiner 1 early and the east intakes' leaves late. Near the edges
the free tree pins within 50 um arrive at about 402 to 407 ps or 450 to
459 ps and nothing between, so the leaves land 15 to 33 ps early in the
west and 20 to 25 ps late in the east. The worst tree pin reads 55.0 ps
at SS (flow limit 70). The tree repair took 1,102 hold buffers (run 46:
900) and global route 52. Global route ended with no overflow, +4.7 ps of
setup and +4.1 ps of hold.

22 Run 52 from a clean checkout
===============================

Run 52 is one ``make -j2 JOBS=6 signoff`` from a clean clone of 97043ba,
which holds the port leaves of section 21. The bank gave ``SIGNOFF
PASS`` with 28 checks, at +12.6 ps of setup and +14.7 ps of hold, as in
run 46.

The top's flow reproduced run 51's tree stage: 10 port leaves, their
registers at most 32.8 ps from the mean of 459.9 ps at SS. Global route
ended with no overflow, +10.4 ps of setup and +4.9 ps of hold after its
repair (161 hold buffers). Detailed route took 65 minutes and peaked at
42.1 GB. The routed layout read -2.0 ps of setup, -5.6 ps of hold, 60
pins over their slew limit and 2 tree nets over 65 ps. The ECO's first
pass edited 161 cells and rerouted 292 nets in three routing rounds
(2,367 s) and left -5.4 ps of setup, +4.3 ps of hold and no slew miss;
the second edited 16 cells and rerouted 2 nets in one round (1,088 s)
and left -3.2 ps of setup.

Sign-off of the top passed every check but slack (28 passed, DRC
clean, 38,168 placed cells, IR drop 1.31%, 72.0 mW). Clocks passed all
16 items: clock-pin slew 53.6 ps at TT (limit 60; run 46: 62.0) at
``u_intake1/held[1]``, and port-register skew 43.2 ps at SS, 36.3 at TT
and 32.1 at FF (limit 50), the worst at ``u_intake2/status_ready[0]``,
whose east leaf lies late. Electrical passed all 13 items, the south
output buffers among them: both of run 46's failures are gone. Hold at FF
read +1.2 ps. Setup at SS missed by 3.2 ps on 5 of
15,487 endpoints (-9.4 ps in all), the worst from
``u_combiner2/vector[3]`` to ``octets[7]`` of combiner 2's class 12
slot: 933 ps of the combiner's delta logic, with the slot register
clocked at 445 ps and the vector register at 487 ps at SS. The flow
read the same -3.2 ps after its ECO. Both ECO passes stopped their setup
repair with RSZ-0075 on the slot's ``_125_`` (an AO21x2 with a fanout of
8), and each made one pin swap that the estimate credited with the whole
miss and the routed extraction did not; it is the class of path that
missed in run 35 (class 3). The miss stands in signoff/pending.

The project's own checks in the same run: flat timing across both
levels met SS and TT in both modes, shift included, which the corrected
check timed for the first time in a whole run, and missed two items.
Setup at SS in the functional mode reads the -3.2 ps path above, and
hold at FF reads -0.2 ps in both modes on the hop from
``u_bank3/rsp_data[41]`` to ``u_regport_core/response[41]``, where the
top alone read +1.2 ps against the bank's view. The slew at every clock
tree pin missed the flow's 70 ps on one pin of 10,433: 70.4 ps at SS at
the input of a repeater in combiner 3's move gate tree (65.0 ps at TT,
64.3 ps at FF). The SLVT share of the top is 2.36%, scan shift passes on
all 20 chains, and the channels stay at 11.976 um.

Idle power, from ``make targets-power-engine`` in the same run at TT:
16.8% for the engine (idle 3.499 mW, workload 20.766 mW) and 20.8% for
the top alone (idle 2.267 mW, of it 1.878 mW in clock nets; workload
10.894 mW), against 16.1% and 19.5% in run 46. The repeaters and port
leaves added about 0.19 mW at idle, near the 0.25 mW that section 13 of
the idle power record expected. The bank stays at 12.5%. The whole run
took 17,638 s and ended with ``make`` failing on the top's sign-off and
on the three own checks above.


23 Run 53: shift constraints
============================

The shift constraints held ``scan_en`` at 1 on its port. OpenSTA passes
no clock edge through an ICG whose SE pin is held at 1, so a plain
OpenSTA session with these files, as the flow's final reports and the
hand-off SDC give it, timed the registers behind the clock gates in the
functional mode only. On run 53's layout, 797b092's shift constraints
leave 7,267 of the bank's 10,464 register and SRAM data pins and 15,346
of the top's 23,627 without a setup check. Sign-off itself times the
registers behind such a gate: on the same databases its shift items with
797b092's files read the same worst hold paths, inside the combiners'
gated slots, as with the new ones, so the shift items of runs 42 to 52
covered them.

The case now holds the scan flops' SE pins, and the clock gates' test
enables are free (2028b41). An open gate delays the clock as it does in
shift, and ``scan_en`` is timed to each gate's SE pin. The hand-off
writer matches the mode's case by the variable that names its pins, and
the flat timing check reads the case from the constraints. The project's
check ``make targets-mode-bank targets-mode-engine`` counts the data
pins that case analysis leaves free and have no setup slack.

========================  ===================  ===================
Data pins without setup   797b092's files      2028b41's files
check, run 53's layout
========================  ===================  ===================
mib_bank, func            0 of 10,464          0 of 10,464
mib_bank, shift           7,267 of 10,464      0 of 10,464
mib_engine, func          0 of 23,627          0 of 23,627
mib_engine, shift         15,346 of 23,627     0 of 23,627
========================  ===================  ===================

The hand-off views of run 53 (``make handoff-bank handoff-engine`` with
``HANDOFF_RUN_*=53``) read back as their sources at every corner and
port (648 slacks for the bank's shift file, 1,842 for the top's), and
the same check passes on the written ``func`` and ``shift`` files of
both levels.

Run 53 is one ``make -j2 JOBS=6 signoff`` from a clean clone of
2028b41 (14,158 s). The bank gave ``SIGNOFF PASS`` with 27 checks, at
+12.6 ps of setup and +14.7 ps of hold in the functional mode and
+6,485.7 ps and +14.7 ps in shift. The top's flow read +9.0 ps of setup
and +5.0 ps of hold at global route. Detailed route took 51 minutes,
peaked at 39.9 GB and ended with two router markers, M3 spacing from
``net3805`` and ``net3720``, repeater nets of ``scan_en``, to VSS bars of
the grid. The ECO's first pass edited 159 cells and rerouted 286 nets
(1,506 s) and left +11.2 ps of setup and -0.5 ps of hold; the second
edited 21 cells and rerouted 12 nets (1,193 s) and left +11.2 ps and
+4.9 ps. The first pass cleared ``net3805``; ``net3720`` stayed.

The top's sign-off passed 26 checks and failed two:

- slack: setup in shift misses by 1.877 ns at SS (1.668 at TT, 1.555 at
  FF) on 2 of 15,668 endpoints, ``scan_en`` to the SE pins of the
  management side's request and response clock gates. ``scan_en`` is
  timed against clk with its 2 ns budget, so these two paths cross into
  mgmt_clk under the 1 ns bound that the crossings take. Functional setup
  is +11.2 ps at SS and hold +4.9 ps at FF in both modes, which leaves
  run 52's setup row with nothing under it.
- routing: the ``net3720`` marker. The KLayout deck passes.

Two other forms of the shift constraints were read on run 53's top with
``signoff run --only``. False paths from each clock through ``scan_en``
to the other clock's gates fail constrained (crossings/shift: no bound)
and exceptions (matched no path). ``scan_en`` without an input delay,
bounded by 1 ns from its pin as the resets are, misses by 0.576 ns at SS
on 75 gates, since it runs through a chain of 15 BUFx24 repeaters to
1.51 ns. Both stay out, and the miss stands in signoff/pending.

A route clean-up stage after the ECO (5ff8b7b, reverted in b2f97cf)
rerouted ``net3720`` afresh, then moved the nearest flop by 1.35 um, then
the driving BUFx24, each with a new route of the top (about 8 minutes
each): the marker came back at 56.529 146.094 um every time. The
marker stands in signoff/pending. With the committed rows, ``signoff
run --only slack,routing`` on run 53's top reads ``OPEN`` for both
checks, with nothing left under run 52's setup row, which is removed.

The project's own checks on run 53: flat timing meets SS and TT in the
functional mode and misses hold at FF by 1.6 ps in both modes on the hop
from ``u_bank3/delta_credit`` to ``u_crossbar/g_output[3].u_output/bank_up``;
in shift it misses setup on the two ``scan_en`` paths above. The clock
tree slew target has one pin over, 70.8 ps at SS at the same repeater
input as in run 52. Idle power reads 16.8% for the engine and 20.7% for
the top alone, the bank 12.5%. SLVT share 2.18% at the top, scan shift
passes on all 20 chains, channels 11.976 um, read latency 6 cycles.
