.. ======================================================================
.. second_floorplan.rst         Second floorplan from the first full pass
.. ======================================================================

=========================================
Second floorplan from the first full pass
=========================================

1 Cause
=======

The first full pass left two misses that both come from the outline.
The routed bank of run 18 filled 55.04% of its 140 x 130 um outline,
against the design value of 53%, and the top's cells filled 89% of the
spine's rows after the clock tree and hold repair (run 23), so that
legalising the hold buffers cost 77 ps of setup and the global route
did not converge (run 24). The square die leaves the spine only what the
banks' heights leave, since 2 x bank width + 12 = 2 x bank height +
spine.

2 Outline
=========

The bank outline was set for 53% at the routed area of run 18 (3,745 um2
of cells, 48 um2 of taps and 6,224 um2 of SRAM, 10,017 um2 in all), and
made wider than high by as much as the spine needs. The figures are
listed below.

===========================  ================  ================
Figure                       First floorplan   Second floorplan
===========================  ================  ================
Bank outline                 140 x 130 um      145.8 x 129.6 um
Bank area                    18,200 um2        18,896 um2
Die                          292 x 292 um      303.6 x 303.6 um
Spine height                 32 um             44.4 um
Channels                     12 um             12 um
Spine rows beside the FIFOs  6,773 um2         about 11,000 um2
===========================  ================  ================

The bank's height is a whole number of rows (480), and its width a whole
number of sites. The spine follows from 2 x (145.8 - 129.6) + 12 = 44.4
um.

3 Bank (run 25)
===============

The bank was taken again from its floorplan to GDS and views with
unchanged RTL and settings. Its first whole sign-off run passed every
check except ``mutants``, which stopped because the bench was being
extended in the same working tree at the time. Run again on the same
layout with the finished bench (commit dc68cca), it gave SIGNOFF PASS
with 27 checks, recorded in runs/signoff.csv. The figures are listed
below.

===========================  ==============  ==============
Figure                       Run 18          Run 25
===========================  ==============  ==============
Setup WNS, SS (sign-off)     +14.9 ps        +22.5 ps
Hold WNS, FF (sign-off)      +11.2 ps        +2.3 ps
Router violations            0               0
DRC violations               0               0
Cells (taps and fill out)    27,276          27,749
Hold cells (HB)              3,240           3,695
Cell area                    3,745 um2       3,794 um2
Utilization (own script)     55.04%          53.30%
Static IR drop               0.12%           0.15%
Clock latency, SS            285 ps          282 ps
===========================  ==============  ==============

Utilization now meets the design value within its point. The worst hold
path is a scan shift hop, from ``deltas[94]`` on the read clock gate's
branch to the SI pin of ``sweep_row[5]`` on the register branch.

.. code-block:: text

   deltas[94]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)        154.9
   deltas[94]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)         201.9
   sweep_row[5]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)  202.4
   sweep_row[5]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L) 188.4
                                         2.2674   slack (MET)

The ECO stage reported +9.1 ps for hold after its own extraction, while
OpenSTA on the written SPEF, in a session of one corner or of two, gives
+2.27 ps on this path, as sign-off does. The ECO's closing figure is
therefore not trusted, and the bank keeps less hold margin than the 4
to 6 ps that flat timing may take from it.

4 Top on the new die
====================

The top was then taken through placement, the clock tree, global and
detailed routing on the new die. Each run below fixed what stopped the
one before it, and all of them use the bank views of run 25.

===  =========================================  ==========================================
Run  Stopped at                                 Fix that followed
===  =========================================  ==========================================
26   global route, 8 overflows at the side      pins keep a routing cell (0.6 um) clear of
     pins, 50 extra iterations                  straps, east straps found a few nm short of
                                                the edge, status pins only in the spine
                                                mouth (M4 and M6, every third track)
27   repair after the global route, GRT-0229    the tree's root nets go back to the
     (an edge's usage at 65535)                 default rule before the global route
28   detailed route, DRT-0255 on FIFO pins      the FIFO row sits on the 48 nm M4 pitch
29   ECO, RSZ-0074 in setup repair              repairs run only where their check fails
===  =========================================  ==========================================

Run 26 placed the top at +49.8 ps (SS, ideal clocks) with the spine 50%
full, against +17.4 ps at 75% in run 21. With the margin of hold repair
cut from 15 to 5 ps, the tree stage inserted 2,244 hold buffers instead
of 6,894, since 4,616 of the endpoints under 15 ps had been scan shift
hops (QN to SI) with 5 to 15 ps of slack at FF. Runs 27 and 28 reached
0 overflow, +9.8 ps of setup and +5.0 ps of hold after the repair on the
global route.

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (301, 231) usage=65535 limit=3400
   [ERROR DRT-0255] Maze Route cannot find path of net u_intake3/u_fifo/net2828 in worker of routeBox ( 231420 135660 ) ( 235410 139650 ).
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_crossbar/g_output\[1\].u_output/place2547/Y' and net 'u_crossbar/g_output\[1\].u_output/net2547' at grid (187245, 147915): found route to 1 pins, expected 37

A FIFO's M4 pins are 7.5 um above its origin, so they lie on the M4
tracks only when the origin is on the 48 nm pitch. The first floorplan
had put the FIFO row at 132.0 um by chance, and the new one at 131.6 um.

5 First whole sign-off of the top
=================================

Run 29 routed with 0 violations after 55 iterations of the detailed
router, and its database before the ECO was taken to GDS and through a
whole ``signoff run`` (no ``--only``), so that every miss of the top
would show at once. The failures are listed below with what each calls
for.

======================  ================================================  =========================================
Check                   Figure                                            Fix
======================  ================================================  =========================================
crossings               85 crossings of the register port unlisted        [[crossing]] entries: the request and
                                                                          done synchronizers, the held address,
                                                                          clear and response as qualified data
electrical              5 pins over the 320 ps slew limit, worst          port buffers of the south pins moved
                        ``input412/A`` 344 ps (the wire of                above their pins, so that the port's
                        ``scan_in[11]`` up the south channel and 31 um    wire is the 130 um of the channel only
                        along the spine)
slack, setup            -31.9 ps, ``scan_in[7]`` to ``u_bank1/scan_in[3]``  functional-mode budget of the scan ports
                        (9 endpoints, all scan inputs of the banks)       set to the share that the shift mode
                                                                          gives them (200 ps)
slack, hold             -5.1 ps, ``rx_status_valid[1]`` to                the ECO's hold repair
                        ``u_intake0/status_ready[1]`` (11 endpoints)
clocks                  79 clock pins over 60 ps at TT, worst 93 ps,      a 70 ps limit on clock paths while the
                        under five leaf buffers of the free branch        tree is built and repaired (SS)
ir                      2.43% on VDD and 2.36% on VSS, at the point      M8 and M9 straps of 2 um on a 6.4 um
                        where each bank's 15 mW enter                     pitch, M6 straps over the banks 0.544 um
drc                     24,086 markers of V6.S.1-2-3 (V6 cuts 34 nm       -cut_pitch 0.078 on the grid's M2 to
                        apart, 45 required) in the M2 to M7 via stacks    M7 stacks
                        of the grid, on 193 of 961 windows
======================  ================================================  =========================================

The other checks passed: lock, placement, grid, size, structure,
design, equiv, lvs, parasitics, corners, rtl, routing, exceptions,
constrained, sdc, macros, power (73.3 mW), coverage (100% of lines and
branches), bench, gatesim and mutants. ``levels`` failed because the
bank's last whole run had failed on mutants, and ``record`` because
runs/signoff.csv has no row of the top yet. The run took 55 minutes on
four jobs, 37 of them in the deck.

The delay stage in front of the four bank clock pins was a BUFx4, which
gave them 105 ps of slew at SS. It is now a BUFx12f, and the balancing
loop puts three of them in to bring the banks within 0.2 ps of the top's
registers.

6 Flat timing and own checks on run 29
======================================

Flat timing (``make targets-flat``) read the top's routed netlist and
SPEF of run 29 with the bank's routed netlist and SPEF at each of the
four instances, in every mode and corner. Its first run took the port
budgets' reference from the mean clock arrival of all 19,690 registers,
the banks' included, which lay 48 ps later than that of the top's own
7,162 registers and made the status inputs read 13.0 ps short. The
check now names the register nearest the mean of the top's own
registers, as sign-off does with the banks as views, and the same run
with the banks left in the mean (``MIB_FLAT_ALL_REGISTERS``) fails as
before. The results are listed below.

.. code-block:: text

   NOTE  port reference clk                 u_intake1/g_input[0].vector[21]$_DFF_P_/CLK, 7162 registers, mean 386.7 ps
   NOTE  port reference clk                 u_combiner3/u_delta/g_code[5].g_present.u_queue/frames[1]$_SDFFCE_PP0P_/CLK, 19690 registers, mean 434.7 ps
   FAIL  flat_timing func ss setup          WNS -13.0 ps, target at least 0

===========  ===========  ===========  ==================================================
Mode         Corner       WNS          Worst path
===========  ===========  ===========  ==================================================
func         SS, setup    -8.0 ps      combiner 1 to crossbar output 1, as in the top's
                                       own routed timing
func         TT, hold     -1.4 ps      crossbar output 2 to ``u_bank2`` input queue
func         FF, hold     -11.7 ps     crossbar output 2 to ``u_bank2`` input queue
shift        SS, TT, FF   +0.8 ps      hold at FF, every setup over 800 ps
===========  ===========  ===========  ==================================================

The means above also show the banks' registers about 75 ps later than
the top's at SS, against the 20 ps that the hop budget leaves (section
13.1 of the specification).

The hop's hold miss comes from the bank's clock, not from the data. In
flat timing the bank's first clock buffer took 92.6 ps at FF, behind the
BUFx4 delay stage that drove all four bank clock pins with a slow edge,
while the bank's view, written with a sharp clock edge, gave the top
+61 ps of hold on the same pin. The delay stages are now BUFx12f, and
the top's repairs keep 10 ps more hold on paths into a bank (a hold
uncertainty of 20 ps at the bank clock pins, in the flow only).

.. code-block:: text

   27.8   93.8 ^ clk_balance_1/Y (BUFx4_ASAP7_75t_L)
   92.6  186.4 ^ u_bank2/clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
        -11.7   slack (VIOLATED)

The project's own checks on run 29 are listed below.

=====================  ==========================================  ======
Check                  Figure                                      Result
=====================  ==========================================  ======
SLVT share             1.81% (666 of 36,719 cells)                 PASS
Plain channels         11.976 um                                   PASS
Scan shift, top        20 chains (16 of 782, 3 of 2,386, 1 of 77)  PASS
Scan shift, bank       4 chains of 782 (run 25)                    PASS
=====================  ==========================================  ======

7 Run 31
========

Run 31 took the top again from its floorplan with every fix of section 5
but the grid's V6 cut pitch, and with 10 ps of extra hold margin on the
paths into the banks (a hold uncertainty of 20 ps at the bank clock pins
in the repair stages). Its figures are listed below against run 29.

=============================  ==============  ==============
Figure                         Run 29          Run 31
=============================  ==============  ==============
South port buffers moved       0               111
Bank registers from the top's  +4.9 ps         -0.2 ps
Hold buffers, tree stage       2,244           607
Hold buffers, global route     77              135
Setup after global route       -21.5 ps        +10.0 ps
Hold after global route        +5.1 ps         -0.02 ps
Overflow                       0               0
Router violations              0               5 when stopped
=============================  ==============  ==============

The detailed route of run 31 was stopped by the kernel in its stubborn
tile iterations, at 33 GB, with 5 violations left, while a bench build
and a sign-off run shared the machine. Run 30 had stopped the same way
at 36 GB. The top's detailed route must run alone.

.. code-block:: text

   Out of memory: Killed process 19132 (openroad.bin) total-vm:33853444kB, anon-rss:33211336kB

8 What was not checked
======================

Run 29 is the database before its ECO, since the ECO stopped, and it was
routed with the flow as it stood before the fixes of section 5. No run
with those fixes reached detailed routing's end, so they are unproven on
a routed top: the slew of the south ports, the clock slew limit, the
denser mesh, the V6 cut pitch, the ECO's repair of hold, and the hop's
hold in flat timing. The idle power of the top was not measured.
