.. ======================================================================
.. engine_grid.rst              Engine grid over banks and spine
.. ======================================================================

================================
Engine grid over banks and spine
================================

1 Failures
==========

The engine grid failed three times before it connected.

The first plan ran M6 straps across the whole die, to land on the banks'
M5 straps. Over the spine those M6 straps lay directly above M2 rails, so
the stacked vias from M2 to M7 could not pass them, and pdngen gave up.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (0.0000, 132.0210) - (23.9760, 133.6590) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

With M6 moved off the spine, one channel remained, above the rows between
the two RX FIFOs. cut_rows had left those row pieces whole inside the halo
of the bank above them, up to the bank edge at y = 162 um.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (36.3960, 161.4510) - (57.9960, 162.5490) on M2 for nets: VDD

The FIFOs are 8.36 um wide, narrower than the 10.8 um pitch of the M7
straps, so their macro grid found no strap to connect to.

.. code-block:: text

   [WARNING PDN-0232] The grid "fifo - u_intake0/u_fifo/u_macro" (Instance) does not contain any shapes or vias.
   [ERROR PDN-0233] Failed to generate full power grid.

2 Fixes
=======

The fixes are listed below.

================================  ============================================
Failure                           Fix
================================  ============================================
M6 over the spine rails           M6 straps belong to the bank macro grid and
                                  cover the banks only. M7 straps reach the
                                  spine and channel rails from the M8 mesh.
rows inside a bank halo           After cut_rows the floorplan removes every
                                  row that still reaches into a macro halo.
FIFO without a strap              The FIFO macro grid has its own M7 straps
                                  at 4 um pitch, joined to M4 and to M8.
================================  ============================================

After the third fix, check_power_grid found every shape of VDD and VSS
connected, banks and FIFOs included, and the supply check passed.
