.. ======================================================================
.. design_review.rst            Design review findings and their fixes
.. ======================================================================

=====================================
Zincite-MIB Design Review
=====================================

1 Findings
==========

The plan was reviewed against the requirements before design work and
fixed before the RTL was written. Findings R12 to R14 were made later,
while the specification was written, and were fixed in it. Each finding
is listed below with the failing case that shows it and the test or run
that covers it. Bench runs are named as in the top-level testbench.

===  ======================================  ========  ==================================  ========================
ID   Failing case                            Severity  Fix, or reason for none             Covered by
===  ======================================  ========  ==================================  ========================
R1   Two bits of bank 1, row 3, slot 0 are   serious   B2 poisons a slot with an           ecc_double
     flipped. The next update of row 3, or             uncorrectable syndrome. It skips
     a read of another slot of the row,                its add and is written back as
     re-encodes the bad value with fresh               read. The mark travels with a
     check bits, so a later read returns a             forwarded row, and only a read
     wrong count with ``reg_error`` low.               with clear removes it.
R2   Control state behind a closed clock     serious   Control state stays on the          tb/xcheck, reset_core
     gate misses the synchronous reset,                ungated clock, or has the           and reset_both at
     since no traffic opens the gate. A                synchronized reset and the sweep    minimum length from a
     random credit count overruns a bank               in its gate enable.                 random state
     queue, and the four-state run shows X
     on ``rx_status_ready``.
R3   ``reg_req`` held across a core reset    serious   The core side takes no request      reset_core
     reaches a bank in cycle 3 of its                  until every bank has returned its
     sweep, which has no read cycle. The               first credits.
     fixed-latency capture returns a stale
     count.
R4   550 ps top, 420 ps bank and 30 ps       serious   Split as 520 ps top, 400 ps bank,   flat timing at SS with
     uncertainty fill the hop period. OCV              30 ps uncertainty and 50 ps skew    OCV, crossbar to
     on the two branches below the common              and OCV, each share counted from    u_bank0 to u_bank3 and
     root (about 30 ps) and the residual               the mean clock arrival at its own   back
     skew between the trees are left out,              registers.
     so flat timing fails in every
     placement.
R5   The ready output fails its 420 ps once  minor     Partly rejected, since port         sign-off clocks and
     the insertion delay of 300 to 380 ps              budgets count from the mean         slack on the port paths
     is charged to it. What remains is that            arrival. RX and TX port registers   at SS and FF
     port registers must lie close to their            share one branch of the tree, with
     mean arrival.                                     little logic behind the ready
                                                       register.
R6   Register requests were taken as under   minor     Figure corrected.                   workload with one bank
     4% of a bank's read cycles. One                                                       polled, no stall
     request in 30 cycles, all to one bank,
     takes 1/15 (6.7%), for a load of 0.33.
R7   A 64-cycle sweep does not fit a frame   minor     The sweep writes one row per        reset_core, release to
     that writes only every other cycle.               cycle, since nothing is read        first credits and first
                                                       during it.                          transfer at R+71
R8   After an update corrects a single       minor     A forwarded slot without the        ecc_forward
     flip, a read forwarded from that                  poison mark reports a zero
     update's sum reports the stale word's             syndrome.
     syndrome, which depends on timing.
R9   With two credits and a five- or         minor     Three-entry queue and three         spaced6 with one bank
     six-cycle loop a bank takes only 0.33             credits, an entry freed at its      polled, inphase, no
     to 0.4 delta vectors per cycle,                   read, and the credit pin straight   stall and peak FIFO
     against 0.33 needed while polled.                 into the crossbar counter.          occupancy reported
R10  With slot s in SRAM s div 4, ``SLOTS``  minor     Slot s lies in SRAM s mod 4.        bank synthesis at the
     of 12 leaves one SRAM of every bank                                                   chosen ``SLOTS`` with
     without a slot.                                                                       every SRAM data pin
                                                                                           connected
R11  The 400 RX or TX pins do not fit the    minor     Pins on M4 and M6 (583 sites),      pin placement on the
     32 um spine mouth on M4 alone at                  spread on M6 over the banks' side   first floorplan,
     two-track spacing (333 sites).                    edges where needed.                 sign-off placement
R12  A management reset shorter than a core  serious   Minimum management reset of 8       reset_mgmt
     access in flight lets the next                    ``mgmt_clk`` cycles, and the
     request take that access's stale done             management side starts a request
     level as its acknowledge.                         only with the synchronized done
                                                       level low.
R13  With ``reg_error`` defined as           minor     ``reg_error`` is any nonzero        ecc_single, ecc_forward
     uncorrectable only, the syndrome of a             syndrome, so a single error reads
     forwarded read (R8) and every                     1 and then 0.
     corrected single error are invisible
     at the ports.
R14  A status vector accepted at the edge    serious   Ready is reset one edge before the  reset_core, reset_both
     at which the synchronized core reset              logic behind it.
     asserts is lost while reported
     accepted.
===  ======================================  ========  ==================================  ========================

Cases worked through without a fault include the die outline, partition
utilization near 53% at about 24,000 cells, the two-register adder loop,
the 6-cycle register read in both frame phases, the bank load of 0.30
against 0.5, the FIFO peak occupancy, the Hsiao code width (56 weight-3
columns of 8 bits) and the 4-bit and 14-bit accumulator limits.

2 Second floorplan
==================

The second floorplan (bank 145.8 x 129.6 um, die 303.6 um, spine
44.4 um, status pins in the spine mouth only, denser M8 and M9 mesh,
scan ports at 200 ps in the functional mode) was reviewed in the same
way, against the requirements and the routed top of run 29. The findings
are listed below.

===  ======================================  ========  ==================================  ========================
#    Failing case                            Severity  Fix or reason for none              Covered by
===  ======================================  ========  ==================================  ========================
R15  ``tx_status_valid[1]`` feeds the clock  serious   Fixed. Hold repair keeps 40 ps of   sign-off setup on the
     gate of its input register, clocked               setup on every path it delays, so   status valid endpoints
     95 ps before the port registers' mean,            no hold cell goes on the shared     (met in runs 36, 38 and
     and the ready register on another                 valid wire. A status input gate     42); port skew at
     branch. Hold repair already put two               whose registers lie over 25 ps      sign-off (28.1 ps at SS
     HB4 cells (170 ps) on the shared                  after the port registers' mean is   in run 42)
     valid wire, leaving the gate +37.8 ps             moved to an earlier ungated net of
     of setup, and one more would break it.            its own clock. No separate port
                                                       branch is built.
R16  Flat timing takes the port budgets'     serious   Fixed. The flat check takes its     flat timing on run 41
     reference from the mean of the top's              reference from the top's own        (banks 6.6 to 8.4 ps
     and the banks' registers together,                registers. The top is balanced to   before the top's mean
     51 ps later than the sign-off's, so               the mean latency of the banks'      at SS, 6.2 to 8.0 ps at
     ``tx_status_valid[1]`` reads -13.0 ps             registers, which the view stage     FF; 42.0 to 46.4 ps at
     there and +37.8 ps at sign-off.                   writes beside each view, on views   SS in run 38)
                                                       that carry wire delay.
R17  The specification's pin plan (two-      minor     Section 11.2 now gives the          pin checks of the flow,
     track spacing, pins over the banks'               script's sites and the M7 wires     sign-off placement and
     side edges, all south pins in the                 that cross the south banks.         routing
     channel) differs from the script's.
R18  The specification promised a 30 ps      minor     Section 12.1 states sign-off's      sign-off clocks
     port-register window, while run 29                50 ps and leaves 30 ps as the aim.  (port skew)
     measured 37.7 ps at SS.
===  ======================================  ========  ==================================  ========================

Checked without a fault: the outline sums, the bank's rows and sites,
the 11.976 um channels, the bank pin sites (42% used), the spine rows
(51% used by run 29's cells), the FIFO row on the M4 pitch, the hop at
the new distances (at least 458 ps into a bank and 256 ps back at SS in
run 29), the register read path (6 cycles), the 200 ps scan budget, the
bank clock pins equidistant from the root, the drop of the new mesh in a
separate grid analysis (1.32% on VDD and 1.29% on VSS against 1.6%, an
estimate without the top's own cells), and the widths and spacings of the
new straps against the deck's rules (not yet run through the deck).
