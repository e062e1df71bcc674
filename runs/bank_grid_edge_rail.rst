.. ======================================================================
.. bank_grid_edge_rail.rst      Bank grid stage, rail on the die edge
.. ======================================================================

=====================================
Bank grid: rail on the die edge
=====================================

1 Failure
=========

The first run of the grid stage stopped at its own supply check. The bank
outline was its own core, so the lowest VSS rail was centred on the die
edge at y = 0 and half of it lay outside the die. pdngen dropped every via
stack under that rail, and the check that follows pdngen found the rail
and the cells on row 0 cut off from the straps.

.. code-block:: text

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (54.3000 um, 0.0010 um) for VSS
   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (139.968um, 0.009um), layer: M1.
   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_Left_0/VSS at location (0.054um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.
   MIB-CHECK FAIL: VSS grid: PSM-0069

The run was made with the stage scripts on an interim netlist, before
the bank RTL compiled. The fault lies in the floorplan alone.

2 Fix
=====

The rows now start one row (0.27 um) above the die edge, so that the
lowest rail lies inside the die and gets its vias. The top takes the same
offset for the rails at the foot of its south channel. The bank loses one
row of 2,592 sites along its south edge, where the pin edge is.

The result is listed below.

=============  ======================  ======================
Item           Before                  After
=============  ======================  ======================
Rows           481 from y = 0          480 from y = 0.27 um
VDD grid       connected               connected
VSS grid       PSM-0069, 7 instances   connected
=============  ======================  ======================
