.. ======================================================================
.. bank_placed.rst              Counter bank placed at full size
.. ======================================================================

================================
Counter bank placed
================================

1 Result
========

The bank was placed at full size (``SLOTS`` = 16) through the stages of
flow/flow.mk: floorplan with the scan swap, grid, global placement,
repair and detailed placement. Timing is at SS (0.63 V, 100 C) with 5%
OCV on cells and nets, 10% on the SRAMs, 30 ps of setup uncertainty, ideal
clocks and placement parasitics. The figures are listed below.

=============================  =========================================
Figure                         Value
=============================  =========================================
Setup WNS, TNS                 +140.4 ps, 0
Hold WNS (ideal clocks)        +11.4 ps
Cells (taps left out)          23,805, of which 3,128 scan flops
Vt mix                         23,793 LVT, 12 RVT clock gates, 0 SLVT
Partition utilization          53.0% (3,416 um2 of cells and taps and
                               6,224 um2 of SRAMs over 18,200 um2)
Electrical violations          0
=============================  =========================================

repair_timing found no setup violation, so no SLVT cell was needed.

.. image:: images/mib_bank_placed.png
   :width: 420

2 Worst paths
=============

The worst path runs from the request slot register through the response
select and the response check bits into ``rsp_data``. Its report ends as
follows.

.. code-block:: text

   Startpoint: request_slot[1]$_DFF_P_
   Endpoint: rsp_data[58]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      115   68.0   81.8   67.4  256.1 v place2133/Y (BUFx10_ASAP7_75t_L)
                  13.8    0.1  806.6 v rsp_data[58]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              947.0   data required time
                             -806.6   data arrival time
                              140.4   slack (MET)

The main stages have the slack listed below.

============================================  ===========  =========
Path                                          Arrival      Slack
============================================  ===========  =========
SRAM read through correction (B2)             686 ps       +247 ps
current-row register through the adder (B3)   575 ps       +372 ps
sum register through encode to SRAM (B4)      389 ps       +531 ps
``delta_valid`` into the queue clock gates    683 ps       +228 ps
response register to ``rsp_data``             204 ps       +196 ps
============================================  ===========  =========

3 Routing estimate
==================

The placer's routing estimate on M2 to M5 ended with a weighted congestion
of 1.04 and 14.7% of its tiles over capacity. A trial global route of the
same placement on M2 to M5 (layer adjustment 0.25) left no overflow. Its
usage is listed below.

=====  =========
Layer  Usage
=====  =========
M2     28.8%
M3     31.5%
M4     13.3%
M5     7.3%
=====  =========

Hold is not judged until the clock tree is built.
