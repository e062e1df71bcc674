.. ======================================================================
.. bank_sram_pin_access.rst     Bank routing, SRAM pins off the tracks
.. ======================================================================

======================================
Bank routing: SRAM pins off the tracks
======================================

1 First failure
===============

The first detailed route of the bank stopped in its first iteration.
Every signal pin of the four SRAMs was reported off the routing grid,
and the router could not reach the clock pin of ``u_ram1``.

.. code-block:: text

   [WARNING DRT-0418] Term u_ram0/u_macro/rd_out[0] has no pins on routing grid
   [ERROR DRT-0255] Maze Route cannot find path of net u_ram1/ram_clk in worker
     of routeBox ( 31920 79800 ) ( 35910 83790 ).

The SRAM pins are horizontal M4 shapes whose centres lie 12 nm above a
multiple of 48 nm in the macro, which matches the M4 tracks (offset
12 nm, pitch 48 nm) only when the macro's origin is itself on the 48 nm
pitch. The floorplan had hung the upper SRAMs from the north edge at
y = 83.2 um, which is 16 nm off that pitch, so every pin sat 16 nm off
its track.

The floorplan now places the upper SRAMs at y = 83.184 um, the nearest
multiple of 48 nm below the north edge, and stacks the lower ones from
there.

2 Second failure
================

With the pins on the tracks the route converged, but two violations
stayed through every iteration of the router.

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:ram_read\[768\] inst:u_ram1/u_macro
       bbox = (33.2140, 83.1840) - (33.2500, 83.2320) on Layer M4

The lowest pin of each upper SRAM (``rd_out[0]``) lies 48 nm above the
macro's edge, and the M4 obstruction of the abutting lower SRAM reaches
up to that edge. The pin itself is closer to that obstruction than the
M4 spacing allows, whatever the router does. The two SRAMs of each
column are now kept two M4 pitches (96 nm) apart, which keeps the lower
SRAM on the 48 nm pitch as well.

3 Results
=========

The routes of the bank are listed below. Timing and cells are those of
the routed database.

=====================  ================  ================  ================
Figure                 SRAMs off grid    Abutting SRAMs    96 nm gap
=====================  ================  ================  ================
Upper SRAMs (y, um)    83.200            83.184            83.184
Lower SRAMs (y, um)    36.400            36.384            36.288
Router result          stopped, DRT-0255 2 violations      see the record
                                                           of the routed
                                                           bank
Route time             2 min             18 min
=====================  ================  ================  ================

The target check of the flow holds the new stack (within two M4 pitches
of the north edge and of the SRAM above).
