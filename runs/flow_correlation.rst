.. ======================================================================
.. flow_correlation.rst         Flow timing against sign-off's
.. ======================================================================

=====================================
Flow timing against sign-off's
=====================================

1 Cause
=======

After its ECO, run 35's flow read setup +10.0 ps at SS, where the whole
sign-off run read -4.4 ps on the same database. The difference was first
put down to via resistance, since sign-off sets a resistance on each cut
layer before it extracts. Setting the same values in the flow changed
nothing: the SPEF written with and without them was the same, line for
line.

The real cause is that ``extract_parasitics`` fills the database only.
Timing keeps the wire loads it had before, so every report that followed
an extraction in the flow used stale figures. The ECO reported its
result on the routed parasitics of the database before its edits (with
estimates on the edited nets), and the clock and final reports and the
bank's timing views were computed with no wire parasitics at all.

2 Fix
=====

``extract_routed`` in ``flow/setup.tcl`` extracts, writes the SPEF and
reads it back at every loaded corner. The routing, ECO, finishing,
report and view stages all call it. ``flow/correlation.tcl`` reports the
worst slack of mode ``func`` on one database three ways. The table below
gives it for the final database of run 35, one corner a session.

======  ==========================  ==========  =========  ==========
Corner  Parasitics                  Setup (ps)  TNS (ps)   Hold (ps)
======  ==========================  ==========  =========  ==========
SS      extracted, not read back    +91.3       0          -67.3
SS      ``extract_routed``          -4.4        -24.1      +22.5
SS      sign-off's SPEF             -4.4        -24.1      +22.5
FF      extracted, not read back    +276.2      0          -39.5
FF      ``extract_routed``          +233.7      0          +13.6
FF      sign-off's SPEF             +233.7      0          +13.6
======  ==========================  ==========  =========  ==========

With the SPEF read back, the flow gives sign-off's figures to 0.1 ps
at both corners, setup and hold. The first rows are what the flow's own
reports after extraction showed up to run 35.

3 Bank views
============

The bank's timing views of run 32 were written in sessions that had
extracted without reading back, so they carry no wire delay. Written
again from the same database with ``extract_routed``, the clock tree
paths of the view change as listed below.

======  ===========================  ==========  =========
Corner  Clock tree path              Run 32      Read back
======  ===========================  ==========  =========
SS      greatest (latest register)   250.5 ps    298.9 ps
SS      least (clock gates)          154.5 ps    230.0 ps
FF      greatest                     144.3 ps    175.8 ps
FF      least                        89.8 ps     141.3 ps
======  ===========================  ==========  =========

The top's tree in run 35 balanced the banks to the view's 250.5 ps, so
the banks' registers came about 48 ps later at SS than the top assumed.
The flat check, which reads both layouts with their own SPEF, was not
affected, and it found every hop met in run 35. The top is built again
from its floorplan on the new views.
