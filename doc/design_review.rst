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
while the specification was written, and were fixed in it. Later changes
to the architecture were reviewed in the same way (sections 2 and 3).
Each finding is listed below with the failing case that shows it and the
test or run that covers it. Bench runs are named as in the top-level
testbench.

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

3 Unit clock gates and status data masks
========================================

A later change puts the control state of each top unit behind a clock
gate of its own and ANDs every status data bit with its stream's valid
at the intake (section 8 of the specification). It answers the idle
power of run 38, 25.2% of the workload's for the engine against 15%. The
change was reviewed in the same way, against the requirements, the
clocking rules of section 8 and the routed tops of runs 38 and 41. Power
figures are estimates from run 38's power of each cell at TT in the
engine's idle power check, and cell delays are read from the kit's
Liberty at SS. The findings are listed below.

===  ======================================  ========  ==================================  ========================
ID   Failing case                            Severity  Fix, or reason for none             Covered by
===  ======================================  ========  ==================================  ========================
R19  In the routed tops of runs 38 and 41    serious   The flow marks the nets from each   a new check of the
     every status data bit runs from its               status data pin to its mask gate    placed top, status data
     pin through an HB4 hold cell, the                 as not to be touched before every   paths at idle in make
     input BUFx2 and, on most bits, a                  hold repair, the ECO's included,    targets-power-engine
     second HB4 to its register. Hold                  so that all hold cells lie behind
     repair inserts its cells from the                 the mask, and a check of the
     start of each failing path, so the new            placed top counts the cells on
     AND in the intake would lie behind all            those nets. The 768 input buffers
     of them. At idle in run 38 these 2,544            stay, so section 13.4 of the
     cells drew 0.848 mW (0.328 in the                 specification must count them. No
     buffers, 0.520 in the HB4), and the               RTL change.
     mask quiets only the registers' data
     pins (0.210 mW).
R20  The target is recomputed from the       serious   R19 must be fixed for the target    make
     cells of run 38 at TT. Its workload of            to be met. The margin left is then  targets-power-engine on
     19.894 mW allows 2.984 mW at idle.                about 0.23 mW (1.2 points), which   the first routed top
     After the change the top keeps about              must also hold the 13 unit gates    with the change
     0.98 mW of clock nets (1.806 less                 and the delay stages of R21.
     0.781 for the 90 tree cells whose
     every sink moves behind a unit gate
     and 0.046 for the combiners' 136
     gates), 0.07 mW of registers, 0.04 mW
     of other logic and 0.85 mW of status
     data paths, or 0.33 mW once R19 is
     fixed. With the banks' 1.232 mW, and
     the workload lowered by the masks to
     about 19.7 or 19.2 mW, the engine
     comes to about 16.1%, or 13.8% with
     R19 fixed.
R21  An ICGx5 takes 47 to 63 ps at SS into   serious   Fixed. Run 44 placed the            tree stage reports of
     11.5 to 23 fF at 20 ps of input slew,             combiner's vector, move and slot    runs 44 and 45, sign-off
     where a BUFx12f takes 24 to 30 ps, and            gates below the unit gate: 274      slack and clocks on the
     the unit gates add such a stage above             delay buffers, port registers 81    first routed top with
     5,366 of the top's 7,158 core                     ps after the top's mean at SS and   the change
     registers (75%, run 38). The tree                 hold -43.3 ps after the tree
     either adds that delay to every                   repair. They take the free clock
     shallower branch or leaves it as skew.            again, since each enable implies
     Stages on the free clock (the four                an open unit gate, and run 45
     bank pins, 43 gates and 37 registers)             balanced as run 42 did (94 delay
     run at idle, at 6.2 uW per BUFx6f in              buffers, +21.6 ps and +5.1 ps).
     run 38, so about 37 of them take R20's            The tree to those 136 gates runs
     margin. As skew, the mean of the top's            at idle.
     registers, which is the reference of
     every port delay, moves about 20 to 45
     ps later, where the status input gate
     of ``tx_status_valid[1]`` had +30.6 ps
     at SS in run 41. Paths that gain the
     stage at one end only had +9.6 ps
     (``buffer_step`` to the crossbar's
     ``delta_data``), +28.8 ps
     (``send_valid`` to ``row_held``) and
     +53.9 ps (``vector`` to
     ``status_ready``) at SS in run 41.
R22  ``tx_status_valid[1]`` reaches the      serious   The mask inputs of each stream are  sign-off slack at SS on
     clock gate of its input register                  driven from a buffer of their own   the 16 status input gate
     through an HB4, the input BUFx2 and               off the valid's input buffer,       enables and their data
     another HB4, with +30.6 ps of setup at            ahead of the hold cells of the      pins
     SS in run 41, the least of the sixteen            enable path. The hold cells of the
     status gates. The mask hangs 48 more              valid's paths through the mask lie
     AND2 inputs (0.46 fF each at SS, 22 fF            behind the mask with those of R19.
     before the wire) on that input BUFx2,             No RTL change.
     which takes 27.6 ps at SS into 2.9 fF
     and 79.4 ps into 23 fF at 20 ps of
     input slew. A buffer that repair adds
     for the new loads lies on the enable
     path too, unless the mask takes a
     branch of its own.
R23  A unit gate's enable is set up against  minor     None expected, since no unit        sign-off slack at SS on
     a clock that arrives one gate stage               enable carries the credit check or  the 13 unit gate enables
     and a subtree before the registers                the arbitration of the output
     that drive it, and an ICGx5 needs 60              gate's enable. Any miss is mended
     to 70 ps of setup at SS. The longest              in the ECO.
     enable wires are ``engine_up``, from
     the crossbar outputs beside the bank
     pins to the intakes at the die edges
     (about 150 um), and the request term
     of a crossbar output from the
     combiners' ``buffer_step``, whose path
     to the output gate's enable had +39.6
     ps at SS in run 41.
R24  The credit counters move behind the     minor     Hold repair of the top mends it on  flat timing at FF,
     crossbar's unit gates. The credit                 the ``delta_credit`` path, which    credit return of every
     return of u_bank2 held by 13.7 ps in              has 676 ps of setup.                bank
     flat timing at FF in run 38, 2.6 ps of
     it in the top's share, and the
     counter's clock now passes one gate
     stage more than the banks' reference,
     so part of that margin goes unless the
     tree balances it.
R25  In the intake, the combiner and the     minor     None in the RTL, since section 8    sign-off mutants at the
     register port the reset and                       of the specification asks for both  top (29 of 30 and 18 of
     engine-not-up terms cover each other,             terms. Such survivors are recorded  20 in run 38, bars 26
     since ``bank_up`` falls at the first              as equivalent, and only the idle    and 14), make
     reset edge, every reset lasts at least            power check holds the gates shut.   targets-power-engine
     four edges, and no register of these
     units changes during the sweep. A
     mutant that drops either term survives
     every bench run. A term forced high
     changes no output and is set aside by
     the proof, so no bench run sees a unit
     gate that never closes.
R26  Drop the reset term from a crossbar     minor     The clock gate model of the         tb/xcheck with that
     output's unit enable. From an unknown             four-state run passes the clock     model, on the changed
     start that enable is X during the                 only while its latch holds a known  RTL and on the mutant
     reset, and Icarus takes the gated                 1, so an unknown enable gives no    above
     clock's change from 0 to X as a rising            edge and the registers behind it
     edge, so the counter still takes its              stay unknown. The RTL enables need
     reset and the four-state run passes.              no change.
     In silicon a start with three credits
     and no request keeps the gate closed
     through the reset, and ``delta_valid``
     keeps its power-up value. The run
     cannot see a missing reset term in any
     of the 13 unit enables.
===  ======================================  ========  ==================================  ========================

The following cases were worked through without a fault. Every unit gate
is open in each cycle in which a register behind it can change. An
arriving vector sets its held flag on the free clock, which opens the
intake's gate for the write. A popped vector is still counted in its
fill. An age timer counts only while its fill is nonzero, and the pop
that empties a stream closes a batch, so ``complete`` holds the gate
open for the timer's clear. A flush waits with a nonzero fill. No credit
returns to a full counter, and the counter stays below three from reset
until the last credit of the sweep. A register access holds its gate
open through ``request_seen``, through ``busy`` when a management reset
drops the level in flight, and through ``done`` until the level falls.
Each enable is 1 while the synchronized core reset is, so resets of
either domain alone and together reach every gated register at their
minimum lengths, from a random or an unknown start. No enable takes a
signal of the ``mgmt_clk`` domain, since ``request_seen`` is the
synchronizer's output. The masks change no function, because an input
register loads only on a transfer. ``scan_en`` drives the test enable of
both gate levels, so every gated leaf shifts. The tree stage records the
gates above every clock pin after the tree builder, so its check keeps
the two levels as designed. The 37 registers left on the free clock are
the held and ready flags (32), the core reset synchronizer and its
register (3) and the request synchronizer (2).
