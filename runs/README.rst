.. ======================================================================
.. README.rst                   Implementation runs of both levels
.. ======================================================================

==========================
Implementation runs
==========================

1 Conditions
============

Every timing figure below is at SS (0.63 V, 100 C) with 5% OCV on cells
and nets, 10% on the SRAM arcs, 30 ps of setup and 10 ps of hold
uncertainty, ideal clocks and placement parasitics, in the functional
mode. The top is timed with the bank's views written from its placed
database, so its figures are estimates that rest on an abstract and on
typical-only SRAM models. Area is the area of standard cells and taps.
No run has been routed yet, so the overflow column gives the trial global
routes and DRC was not run.

2 Run table
===========

The runs that decided something are listed below.

===  ==========  ====================  ========  =====  ======  ========  ====  =======  =========================================
Run  Level       Stage reached         WNS (ps)  TNS    Hold    Overflow  DRC   Area     Record
                                                 (ps)   (ps)                    (um2)
===  ==========  ====================  ========  =====  ======  ========  ====  =======  =========================================
1    mib_bank    synthesis             -         -      -       -         -     -        First synthesis: cell counts
2    mib_bank    grid, failed          -         -      -       -         -     -        Bank grid: rail on the die edge
3    mib_bank    global place, failed  -         -      -       -         -     -        Bank placement: buffers off the supplies
4    mib_bank    detailed placement    +156.5    0      -9.6    -         -     -        Bank placement: unbuffered scan enable
5    mib_bank    detailed placement    +132.9    0      +9.9    -         -     -        Bank placement: unbuffered scan enable
6    mib_bank    detailed placement    +140.4    0      +11.4   0         -     3,416    Counter bank placed
7    mib_engine  synthesis, failed     -         -      -       -         -     -        Engine synthesis with the bank as a block
8    mib_engine  grid, failed          -         -      -       -         -     -        Engine grid over banks and spine
9    mib_engine  global place, failed  -         -      -       -         -     -        Engine placed with the bank abstracts
10   mib_engine  detailed placement    +0.8      0      +9.4    -         -     4,920    Engine placed with the bank abstracts
11   mib_engine  detailed placement    +49.4     0      +9.4    1         -     4,921    Engine placed with the bank abstracts
12   mib_engine  detailed placement    +49.4     0      +9.4    -         -     4,921    Bank timing view before the clock tree
13   mib_engine  detailed placement    +53.3     0      +9.5    -         -     4,918    Engine placed with the bank abstracts
===  ==========  ====================  ========  =====  ======  ========  ====  =======  =========================================

Run 12 repeated run 11 with the corrected bank views, which changed the
paths into and out of the banks and none of the top's worst paths. Run
13 moved the status pins off the M6 straps of the banks. The
checks of the flow were each seen to fail once on a bad input, as the
record "Stage gates and target check on bad input" shows.

3 Current state
===============

The placed levels are listed below.

===========  ========  ======  ===========  =====  ===========================
Level        WNS (ps)  TNS     Cells        SLVT   Utilization
===========  ========  ======  ===========  =====  ===========================
mib_bank     +140.4    0       23,805       0      53.0% of the partition
mib_engine   +53.3     0       31,954       118    42.7% outside the macros
===========  ========  ======  ===========  =====  ===========================

The pictures of both levels are in images/.
