.. ======================================================================
.. engine_channels.rst          Engine placed with blocked channels
.. ======================================================================

===================================
Engine placed with blocked channels
===================================

1 Decision
==========

The requirements call the two 12 um gaps between the banks of each pair
plain channels between partitions. They are read here as routing
channels that hold no logic. The floorplan keeps every standard cell out
of them, the port and repair buffers too, and the register port, clock,
reset and scan wires of the south pins run up the south channel without
repeaters. Each south pin is buffered where its wire reaches the spine.

2 First failure
===============

The floorplan first placed a hard placement blockage over each channel
and kept the rows under it. Global placement does not read blockages, so
it left 131 cells of the management side of the register port, its port
buffers and the buffers of repair_design in the south channel, next to
the south pins, and detailed placement could not move them out.

.. code-block:: text

   [INFO DPL-0035]  u_regport_mgmt/_116_
   [INFO DPL-0035]  _4_
   [ERROR DPL-0036] Detailed placement failed.

The rows in the channels are now removed as well, so that the global
placer sees no free area there. The buffers that repair_design puts on
the long wires of the south pins still start in the channel, and the
legaliser may move a cell up to 140 um vertically to bring them into the
spine (it moved one 137 um). A row that straddles the edge of a channel
goes too, since the legaliser's check took the end caps of such a row for
cells outside any row (DPL-0033 in the second run).

3 Spine density
===============

The top's cells fill 5,400 um2 after the combiner's registered gate
enables, against 1,700 to 2,040 um2 in the plan's estimate. With the
channels blocked, the global placer finds 6,733 um2 of free rows, so the
spine is filled to 80%, and the placer raised its target density from
0.60 to 0.81.

.. code-block:: text

   [INFO GPL-0018] Movable instances area:       5399.569 um^2
   [INFO GPL-0019] Utilization:                    80.191 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.

The placed top met setup at SS with ideal clocks (+17.4 ps)
and holds 33,646 cells (498 SLVT) in 5,087 um2 of the spine's 6,773
um2 of rows, a density of 75%. The bank views now carry the routed
bank's clock tree path (253 ps at SS), which ideal clocks at the top do
not offset, so before repair every path out of a bank read about 250 ps
late (-146 ps WNS after global placement).

4 Clock tree
============

The tree stage holds the four bank clock pins apart while the tree
builder runs, then ends the trunk from the south pin in one BUFx12f at
the die centre (``clk_root``), which drives the bank pins and the top's
tree. The bank pins see the arrivals listed below at SS (placement
parasitics).

==================================  ===========
Figure                              Value
==================================  ===========
Bank clk pins                       183.7 to 186.8 ps
Bank registers (pin plus view)      438.5 ps
Top registers, mean                 409.5 ps
Top register skew                   94.3 ps
mgmt_clk registers, mean and skew   219.4 ps, 22.3 ps
==================================  ===========

Without a delay stage the banks' registers were 43 ps early. One BUFx4
in front of the bank pins made them 29 ps late, which is left, since a
second stage would add another 50 ps. A balancing loop that put stages
on whichever side was early alternated between the two sides and
lengthened both, so the early side is now chosen once.

5 Hold
======

The first hold repair at FF ran out of buffers.

.. code-block:: text

   [INFO RSZ-0046] Found 7455 endpoints with hold violations.
       final |       0 |    7229 |            0 |    +0.9% | -34.539 | -1674.922 | u_combiner1/u_delta/enable[28]$_SDFFE_PP0N_/SI
   [ERROR RSZ-0060] Max buffer count reached.

At FF, 2,059 of the 3,050 failing endpoints were SI pins. The worst ran
from ``u_combiner1/vector[25]``, clocked at 218.5 ps on a gated branch,
to ``u_combiner1/u_delta/enable[28]``, clocked at 307.3 ps, a hold miss
of 69.8 ps on a shift path. The chains had been ordered by place alone,
across the gated and free branches of the tree. They are now ordered
by clock net first and by place within each net, and the top may use
up to 40% of its cells for hold buffers. The figures are listed below
(SS setup, FF hold, placement parasitics).

===========================  ==================  ==================
Figure                       Chains by place     Chains by clock net
===========================  ==================  ==================
Endpoints under 15 ps        7,455               6,326
Hold cells inserted          7,229, stopped      6,894
Hold WNS after repair        -34.5 ps            +12.8 ps
Setup WNS before hold        +21.2 ps            +21.6 ps
Setup WNS after hold         not reached         -55.9 ps
Cells                                            41,661
Cell area                                        6,036 um2 (89% of the rows)
===========================  ==================  ==================

The hold cells filled the spine to 89%, and legalising them moved cells
by up to 34 um, which cost 77 ps of setup. The top's hold buffers come
from the skew between gated and free branches (94 ps at SS), and a tree
that balances them, or room for the buffers in the channels, would
remove most of them.

6 Global route
==============

The global route of that database (M2 to M7, adjustment 0.25) still
needed extra iterations to remove overflow after 18 of them and 13
minutes, with each iteration taking longer, and was stopped. A second
attempt limited to five iterations per pass, with congestion allowed,
was started to measure the overflow and had not ended when this record
was written. Detailed routing was not started. What failed or was not
checked at the top is listed below.

- The top was not routed, so it has no GDS and no sign-off run.
- Flat timing across both levels was not run.
- The residual of 29 ps between the banks' and the top's registers rests
  on the bank's view and placement parasitics.
