.. ======================================================================
.. bank_scan_enable.rst         Bank placement, unbuffered scan enable
.. ======================================================================

=======================================
Bank placement: unbuffered scan enable
=======================================

1 Failure
=========

The first complete placement of the bank met setup, but its report of
electrical limits listed the SE pin of every scan flop. The scan swap at
the floorplan ties all 3,128 SE pins to the ``scan_en`` port, and nothing
buffered that net.

.. code-block:: text

   max slew
   Pin                                                     Limit     Slew      Slack
   gen_slot[12].gen_used.u_slot/current_word[40]$_DFF_P_/SE  320.00 21367.41 -21047.41 (VIOLATED)
   gen_slot[12].gen_used.u_slot/current_word[39]$_DFF_P_/SE  320.00 21367.39 -21047.39 (VIOLATED)

``scan_en`` is held by case analysis in both modes, 0 in func and 1 in
shift. buffer_ports leaves inputs under case analysis alone, and
repair_design does not repair a net whose value is constant, so neither
step saw the 3,128-pin net.

2 Fix
=====

The case analysis on ``scan_en`` is lifted while buffer_ports runs in the
global placement stage and while repair_design runs in the repair stage,
and set back to the functional value before timing is judged. The
constraints themselves are unchanged. repair_design then built a tree of
62 buffers on the net.

The figures before and after are listed below (SS, ideal clocks, placement
parasitics).

=========================  ===========  ===========
Figure                     Before       After
=========================  ===========  ===========
Setup WNS                  +156.5 ps    +132.9 ps
Hold WNS                   -9.6 ps      +9.9 ps
Max slew violations        3,128        0
Port buffers               0            311
Buffers on ``scan_en``     0            62
=========================  ===========  ===========

The setup figure moved with the port buffers and a new placement, and both
runs were limited by the same response path. Hold is listed for reference
only, since the clocks are ideal until the tree is built.
