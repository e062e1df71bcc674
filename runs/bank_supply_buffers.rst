.. ======================================================================
.. bank_supply_buffers.rst      Bank placement, buffers off the supplies
.. ======================================================================

========================================
Bank placement: buffers off the supplies
========================================

1 Failure
=========

The first global placement of the bank stopped at the supply check that
closes the stage. Timing-driven placement runs repair_design internally,
and the buffers that it keeps (``place*``) were created after
global_connect had run in the grid stage, so their VDD and VSS pins had no
net.

.. code-block:: text

   [INFO GPL-1014] Final placement area: 4143.34 (-2.67%)
   MIB-CHECK 4 macros legal
     place733/VDD
     place733/VSS
   MIB-CHECK FAIL: 1164 supply pins unconnected

The run was made with the stage scripts on an interim netlist, before
the bank RTL compiled.

2 Fix
=====

Every stage that adds cells (global placement, repair and detailed
placement) runs global_connect before its checks. The same check then
passed on the bank and on the top.

==================  ============  ===========
Item                Before        After
==================  ============  ===========
Unconnected pins    1,164         0
==================  ============  ===========
