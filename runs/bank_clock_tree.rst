.. ======================================================================
.. bank_clock_tree.rst          Counter bank clock tree and hold repair
.. ======================================================================

=======================================
Counter bank clock tree and hold repair
=======================================

1 Tree
======

The bank's clock reaches its registers through twelve clock gates. The
queue entries (3 x 231 flops), the current-row register (1,055), the
sum register (1,046), the read, request and response registers and the
four SRAM clocks each have their own gate, and 30 control flops stay on
the ungated clock. The tree was built on M4 and M5 with LVT buffers
(BUFx4, BUFx8, BUFx12f), clusters of up to 24 sinks within 20 um, and
the clock wires estimated on M5 (19 ohm/um in place of the platform's
51 ohm/um). The tree builder put the gates on a tree of their own and
took each gate's subtree into account, so the gates of the two large
registers are clocked about 150 ps ahead of the flops and the SRAM
clocks land within the spread of the flops.

The first tree left the four SRAM clock pins over the slew limit.

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   u_ram0/u_gate/u_icg/GCLK              320.00  431.07 -111.07 (VIOLATED)
   u_ram2/u_gate/u_icg/GCLK              320.00  428.18 -108.18 (VIOLATED)

A gate with one sink gets no tree, and the placer had put each SRAM
gate beside its enable logic, tens of um from the macro's clock pin.
The tree stage now moves each SRAM gate beside its macro's clock pin and
sizes it to ICGx2 before the tree is built. The slew violations went
away, and the SRAM clocks moved from 304 ps to within 20 ps of the mean
register arrival at SS.

2 Hold repair
=============

Hold is mended at FF with setup held at SS, both corners loaded in one
session. The first repair left ``scan_en`` free, so that the shift
paths would be repaired too, and used the platform's hold buffer.

.. code-block:: text

   [INFO RSZ-0046] Found 4393 endpoints with hold violations.
       final |       2 |       0 |            0 |    +5.5% |  14.787 |   0.000 | gen_entry[0].stored_data[90]$_DFF_P_/SE

Freeing ``scan_en`` had added a hold check on every SE pin, which no
mode of the sign-off times, since ``scan_en`` is constant in both. The
SI pins of SDFH keep an unconditional hold check with ``scan_en`` held
at 0, so the shift paths are repaired in the functional mode anyway. The
repair now keeps ``scan_en`` held and may use the HB delay cells, which
the platform bars with the other ``*xp*`` cells. The runs are listed
below (SS setup and FF hold on placement parasitics).

===========================  ==================  ==================  ==================
Figure                       scan_en free,       scan_en held,       scan_en held,
                             BUFx2, 15 ps        HB cells, 10 ps     HB cells, 15 ps
===========================  ==================  ==================  ==================
Endpoints under the margin   4,393               3,491               4,288
Cells after repair           31,370              25,622              27,276 (routed)
Setup WNS after repair       +16.2 ps            +39.6 ps            +23.8 ps
Hold WNS after repair        +14.7 ps            +9.3 ps             +14.7 ps
Hold WNS, routed, extracted  not routed          +2.8 ps             +9.1 ps
===========================  ==================  ==================  ==================

The 10 ps margin left 2.8 ps of hold once routed, against the 4 to 6 ps
by which hold inside a partition reads worse in flat timing, so the
margin of the repair stages is 15 ps. The third run holds 3,240 HB cells
and 213 clock buffers.

3 Arrivals
==========

The clock arrivals of the routed bank at sign-off (extracted, clocks
propagated, SS) are listed below.

=======================  ===========
Figure                   Value
=======================  ===========
Mean register arrival    285.4 ps
Earliest register        274.3 ps
Latest register          302.9 ps
Worst port register      ``delta_credit``, 17.6 ps from the mean
=======================  ===========

The flow's own extraction (flow/clock_report.tcl) reads these arrivals
about 90 ps lower (192 ps mean at SS), and the view written from it
gives 253 ps as the bank's greatest clock tree path at SS. Sign-off adds
the via resistance that the kit's technology LEF leaves out, which the
flow's extraction does not, so the figures of sign-off are the ones to
hold the bank to.
