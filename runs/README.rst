.. ======================================================================
.. README.rst                   Implementation runs of both levels
.. ======================================================================

==========================
Implementation runs
==========================

1 Conditions
============

Every timing figure below is at SS (0.63 V, 100 C) for setup and FF for
hold, with 5% OCV on cells and nets, 10% on the SRAM arcs, 30 ps of setup
and 10 ps of hold uncertainty, in the functional mode. Placed rows use
ideal clocks and placement parasitics. Rows after the clock tree use
propagated clocks, and routed rows give the figures of the whole
sign-off run, which extracts the layout itself. The top is timed with
the bank's views, so its figures are estimates that rest on an abstract
and on typical-only SRAM models. Area is the area of standard cells and
taps. DRC is the count of sign-off's deck, or of the router where the
deck was not run.

2 Run table
===========

The runs that decided something are listed below.

===  ==========  ====================  ========  =====  ======  ========  ======  =======  =========================================
Run  Level       Stage reached         WNS (ps)  TNS    Hold    Overflow  DRC     Area     Record
                                                 (ps)   (ps)                      (um2)
===  ==========  ====================  ========  =====  ======  ========  ======  =======  =========================================
1    mib_bank    synthesis             -         -      -       -         -       -        First synthesis: cell counts
2    mib_bank    grid, failed          -         -      -       -         -       -        Bank grid: rail on the die edge
3    mib_bank    global place, failed  -         -      -       -         -       -        Bank placement: buffers off the supplies
4    mib_bank    detailed placement    +156.5    0      -9.6    -         -       -        Bank placement: unbuffered scan enable
5    mib_bank    detailed placement    +132.9    0      +9.9    -         -       -        Bank placement: unbuffered scan enable
6    mib_bank    detailed placement    +140.4    0      +11.4   0         -       3,416    Counter bank placed
7    mib_engine  synthesis, failed     -         -      -       -         -       -        Engine synthesis with the bank as a block
8    mib_engine  grid, failed          -         -      -       -         -       -        Engine grid over banks and spine
9    mib_engine  global place, failed  -         -      -       -         -       -        Engine placed with the bank abstracts
10   mib_engine  detailed placement    +0.8      0      +9.4    -         -       4,920    Engine placed with the bank abstracts
11   mib_engine  detailed placement    +49.4     0      +9.4    1         -       4,921    Engine placed with the bank abstracts
12   mib_engine  detailed placement    +49.4     0      +9.4    -         -       4,921    Bank timing view before the clock tree
13   mib_engine  detailed placement    +53.3     0      +9.5    -         -       4,918    Engine placed with the bank abstracts
14   mib_bank    clock tree repair     +16.2     0      +14.7   -         -       -        Counter bank clock tree and hold repair
15   mib_bank    clock tree repair     +39.6     0      +9.3    -         -       -        Counter bank clock tree and hold repair
16   mib_bank    detailed route,       -         -      -       0         -       -        Bank routing, SRAM pins off the tracks
                 failed
17   mib_bank    detailed route        +46.6     0      +2.8    0         2       -        Bank routing, SRAM pins off the tracks
18   mib_bank    routed, signed off    +14.9     0      +11.2   0         0       3,745    Counter bank routed and signed off
19   mib_engine  detailed placement,   -         -      -       -         -       -        Engine placed with blocked channels
                 failed
20   mib_engine  detailed placement,   -         -      -       -         -       -        Engine placed with blocked channels
                 failed
21   mib_engine  detailed placement    +17.4     0      -       -         -       5,087    Engine placed with blocked channels
22   mib_engine  clock tree repair,    +21.2     0      -34.5   -         -       -        Engine placed with blocked channels
                 failed
23   mib_engine  clock tree repair     -55.9     -281   +12.8   -         -       6,036    Engine placed with blocked channels
24   mib_engine  global route,         -         -      -       not       -       -        Engine placed with blocked channels
                 stopped                                        settled
25   mib_bank    routed, signed off    +22.5     0      +2.3    0         0       3,794    Second floorplan from the first full pass
26   mib_engine  global route,         +49.8     0      -       8         -       5,087    Second floorplan from the first full pass
                 stopped
27   mib_engine  global route repair,  -53.3     -3003  -16.8   0         -       -        Second floorplan from the first full pass
                 failed
28   mib_engine  detailed route,       +9.8      0      +5.0    0         -       -        Second floorplan from the first full pass
                 failed
29   mib_engine  routed, GDS, whole    -31.9     -70    -5.1    0         24086   5,496    Second floorplan from the first full pass
                 sign-off run
30   mib_engine  detailed route, out   +10.3     0      +2.4    0         -       -        Second floorplan from the first full pass
                 of memory
31   mib_engine  detailed route, out   +10.0     0      -0.02   0         -       -        Second floorplan from the first full pass
                 of memory
32   mib_bank    routed, signed off    +12.6     0      +14.7   0         0       3,806    Sign-off of both levels from a clean
                                                                                           checkout
33   mib_engine  detailed route, out   +9.99     0      -3.36   0         62      -        Sign-off of both levels from a clean
                 of memory                                                router           checkout
34   mib_engine  global route          +9.99     0      -3.36   0         -       -        Sign-off of both levels from a clean
                                                                                           checkout
35   mib_engine  routed, ECO, GDS,     -4.4      -25    +13.6   0         0       6,104    Sign-off of both levels from a clean
                 whole sign-off run                                                        checkout
36   mib_engine  routed, ECO, GDS,     +12.5     0      +5.0    0         -       -        Closure of the top's timing and tree
                 timing sign-off
37   mib_bank    ECO, stopped          +11.7     0      +8.2    0         -       -        Closure of the top's timing and tree
38   mib_bank    routed, signed off    +12.6     0      +14.7   0         0       3,806    Closure of the top's timing and tree
38   mib_engine  routed, ECO, GDS,     +10.1     0      +4.6    0         0       5,532    Closure of the top's timing and tree
                 whole sign-off run
39   mib_engine  detailed route, out   +6.0      0      +2.7    0         -       -        Closure of the top's timing and tree
                 of memory
40   mib_engine  global route, five    +9.6      0      +4.0    0         -       -        Closure of the top's timing and tree
                 tree trials
41   mib_bank    routed, signed off    +12.6     0      +14.7   0         0       3,806    Closure of the top's timing and tree
41   mib_engine  routed, ECO, GDS,     -0.1      -0.1   +5.2    0         0       5,551    Closure of the top's timing and tree
                 whole sign-off run
42   mib_bank    routed, signed off    +12.6     0      +14.7   0         0       3,806    Closure of the top's timing and tree
42   mib_engine  routed, ECO, GDS,     +8.5      0      +5.0    0         0       5,562    Closure of the top's timing and tree
                 signed off
43   mib_engine  wire rule ECO on run  -         -      -       0         12      -        Closure of the top's timing and tree
                 41's routed top
44   mib_engine  global route, unit    +2.4      -      -38.5   0         -       -        Idle power of the engine from sign-off
                 gates, two levels                                                         runs
45   mib_engine  global route, unit    +7.1      -      +5.0    0         -       -        Idle power of the engine from sign-off
                 gates, one level                                                          runs
46   mib_bank    routed, signed off    +12.6     0      +14.7   0         0       3,806    Closure of the top's timing and tree
46   mib_engine  routed, ECO, GDS,     +2.1      0      +5.1    0         0       5,643    Closure of the top's timing and tree;
                 sign-off fails                                                            Idle power of the engine from sign-off
                 clocks and                                                                runs
                 electrical
47   mib_engine  global route, clock   +5.4      -      +5.1    0         -       -        Closure of the top's timing and tree
                 repeater sites
48   mib_engine  global route, no      +0.04     -      -7.0    0         -       -        Closure of the top's timing and tree
                 latency balancing
49   mib_engine  global route, ready   +10.0     -      +5.1    0         -       -        Closure of the top's timing and tree
                 registers moved
50   mib_engine  global route, port    +8.7      -      +3.0    0         -       -        Closure of the top's timing and tree
                 leaves before the
                 last sizing
51   mib_engine  global route, port    +4.7      -      +4.1    0         -       -        Closure of the top's timing and tree
                 leaves after the
                 last sizing
52   mib_bank    routed, signed off    +12.6     0      +14.7   0         0       3,806    Closure of the top's timing and tree
52   mib_engine  routed, ECO, GDS,     -3.2      -9.4   +1.2    0         0       5,706    Closure of the top's timing and tree
                 sign-off fails
                 setup only
53   mib_bank    routed, signed off    +12.6     0      +14.7   0         0       3,806    Closure of the top's timing and tree
53   mib_engine  routed, ECO, GDS,     +11.2     0      +4.9    0         0, 1    5,706    Closure of the top's timing and tree
                 sign-off fails shift                                     router
                 setup and one router
                 marker
54   mib_engine  routed ECO from run   +9.8      -      -119.4  0         0       -        Closure of the top's timing and tree
                 53's route, twins of
                 twins, stopped in
                 sign-off
55   mib_bank    routed, signed off    +12.6     0      +14.7   0         0       3,806    Closure of the top's timing and tree
55   mib_engine  routed ECO from run   +6.0      0      +4.6    0         0       5,712    Closure of the top's timing and tree
                 53's route, GDS,
                 sign-off open on
                 shift setup only
56   mib_engine  second ECO pass on    +3.2      -      +5.1    0         0       -        Closure of the top's timing and tree
                 run 55's first, not
                 signed off
57   mib_bank    routed, signed off    +12.6     0      +14.7   0         0       3,806    Closure of the top's timing and tree
57   mib_engine  routed, ECO, GDS,     +5.5      0      +3.4    0         0       -        Closure of the top's timing and tree
                 sign-off fails
                 clock-pin slew at TT
58   mib_engine  second ECO pass with  +5.5      -      +3.4    0         0       -        Closure of the top's timing and tree
                 3f1a79b on run 57's
                 first, no twin made
59   mib_engine  second ECO pass with  +5.5      -      +3.4    0         -       -        Closure of the top's timing and tree
                 bb0c15b on run 57's
                 first, leaf twinned
60   mib_bank    run 57's, signed off  +12.6     0      +14.7   0         0       3,806    Closure of the top's timing and tree
60   mib_engine  ECO from run 57's     +5.5      0      +3.4    0         0       -        Closure of the top's timing and tree
                 route, GDS, sign-off
                 open on shift setup
                 only
===  ==========  ====================  ========  =====  ======  ========  ======  =======  =========================================

Run 12 repeated run 11 with the corrected bank views, which changed the
paths into and out of the banks and none of the top's worst paths. Run
13 moved the status pins off the M6 straps of the banks. Runs 14 and 15
differ in the hold repair (section 2 of their record), and run 17 gives
the flow's own extraction. The
checks of the flow were each seen to fail once on a bad input, as the
records "Stage gates and target check on bad input" and "Counter bank
routed and signed off" show.

3 Current state
===============

The latest database of each level is listed below, both built by one
``make signoff`` from a clean checkout of 4850835 (run 42), with the
figures of their whole sign-off runs. Every check of both levels passed
in run 42. Its top's verdict was SIGNOFF FAIL only on pending rows under
which nothing failed any more; with those removed (5ee1367), the release
runs on the same databases gave SIGNOFF PASS at both levels
(engine_closure.rst, sections 14 and 16).

===========  ===================  ========  ======  ======  =======  =====  ================================
Level        Stage                WNS (ps)  TNS     Hold    Cells    SLVT   Utilization
===========  ===================  ========  ======  ======  =======  =====  ================================
mib_bank     routed, GDS, views   +12.6     0       +14.7   27,892   21     53.36% of the partition
mib_engine   routed, ECO, GDS     +8.5      0       +5.0    37,273   445    -
===========  ===================  ========  ======  ======  =======  =====  ================================

Run 60, ``make -j2 signoff`` in a clean clone of e3d453c, is the latest
run (engine_closure.rst, section 25). It took the bank and the top's
stages up to the detailed route from run 57, whose inputs are unchanged
in content, and ran the ECO, the finish stage, both sign-off runs and
the targets. Its bank passed sign-off. Its top passed the clock-pin slew
at TT (50.302 ps, 0 of 7,235 pins over) and, with that item's stale
pending rows removed, read SIGNOFF OPEN on the listed shift miss alone.
Run 57, ``make -j2 signoff`` from a clean clone of 158bb90, is the
latest whole run. Its top failed the clock-pin slew at TT: 62.175 ps
against 60 at ``u_combiner3/u_delta/enable[3]``, 7 of 7,235 pins over,
in both modes. Runs 58 and 59 ran the ECO's second pass alone on run
57's first (section 25). Run 55, ``make -j2 JOBS=6 signoff`` in a clean
clone of 10f5c14 with run 53's databases up to the route, was the run
before. Its bank passed
sign-off again. Its top has no router marker, meets functional setup
(+6.0 ps) and hold (+4.6 ps), flat timing in the functional mode and the
flow's clock tree slew limit, and is open in sign-off only on setup in
shift (-1.877 ns on the two scan_en paths into the management side's
clock gates) (engine_closure.rst, section 24). Rows 54 and 56 give the
flow's figures after the ECO, since neither was signed off. Run 53, one
``make signoff`` from a clean checkout of 2028b41, is the latest whole
run, the first with shift constraints that time the registers behind
the clock gates in plain OpenSTA. Its bank passed sign-off. Its top met
functional setup (+11.2 ps) and hold (+4.9 ps) but failed sign-off on
setup in shift and on one router marker (engine_closure.rst, section
23). Run 46, one ``make signoff`` from a
clean checkout of e537564, was the first whole run with the unit clock
gates. It built the design with the unit clock gates, whose
bank passed again and whose top failed two sign-off items and three own
targets (engine_closure.rst, section 17). The table above keeps run 42,
the signed-off state. Run 47 took the later flow changes to global route
(engine_closure.rst, section 18), run 48 tried the tree without its
latency balancing (section 19) and run 49 a balance of the ready
registers (section 20).

The pictures of both levels are in images/.
