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
to the architecture were reviewed in the same way (sections 2 to 4).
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
     0.98 mW of clock nets (1.806 less                 and the delay stages of R21. Not
     0.781 for the 90 tree cells whose                 met in run 46: 16.1% for the
     every sink moves behind a unit gate               engine and 19.5% for the top,
     and 0.046 for the combiners' 136                  since the top's clock nets kept
     gates), 0.07 mW of registers, 0.04 mW             1.685 mW at idle, most of it in
     of other logic and 0.85 mW of status              the free tree to the combiners'
     data paths, or 0.33 mW once R19 is                gates that R21 put back on the
     fixed. With the banks' 1.232 mW, and              free clock.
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

4 Clock repeater sites
======================

A later change keeps two rows in the south channel, at its mouth (y 0.27
um) and 75.6 um up, each with one place for a BUFx16f repeater of each
clock port and fixed decap in every other site, to answer the trunk
inputs of run 42 (162.6 ps for ``clk`` and 156.5 ps for ``mgmt_clk`` at
SS, against the flow's 70 ps). It was reviewed in the same way, against
the requirements, sections 11 and 12 of the specification and the
sign-off rules, on the routed top of run 42 and on builds of the change
to global route with the second row at 64.8 um and at 75.6 um. Figures
are of the 75.6 um build, on the placement estimate after the tree
stage, unless stated otherwise. After the review the lowest row moved
to 0.81 um, a third row was added (R28, R29) and the tree stage now
repeats long branches (R30). R35 was found later, on the global-route
database of that change. The findings are listed below.

===  ======================================  ========  ==================================  ========================
ID   Failing case                            Severity  Fix, or reason for none             Covered by
===  ======================================  ========  ==================================  ========================
R27  Sections 11.2 and 12.3 of the           minor     Accepted, since the requirement     make targets-channels,
     specification keep the south channel              bounds the width, which stays       and the check of the
     free of cells, and section 12.3 gives             11.976 um, and the three rows of    channel rows in R31
     that as the reason why the trunk                  the final change take 6.4 of the
     inputs miss 70 ps. The change keeps               channel's 1,555 um2 for the two
     two rows there (x 147.852 to 155.736              clocks alone. Sections 11.1, 11.2,
     um, y 0.27 and 75.6 um), each with two            12.1 and 12.3 of the specification
     repeaters, five fixed decap cells and             and the floorplan script state
     two end caps. A channel that holds                that the south channel holds these
     cells is no longer plain in the                   rows and nothing else, which the
     requirement's sense, while the channel            check of R31 holds.
     check still reports a plain channel of
     11.976 um.
R28  The mouth row's M2 to M7 stacks start   serious   The lowest row moves to 0.81 um,    detailed route and
     the VSS and VDD straps of M7 (x                   so that its stacks start 0.78 um    sign-off drc of the
     153.628 to 154.172 and 154.300 to                 from the edge, about where run      first routed run with
     154.844 um) at y 0.243 and 0.513 um,              42's nearest supply shape began     the change
     with M5 and M6 pads there, where run              (0.870 um), and the pins keep
     42's began at 0.870 and 4.070 um over             their sites. The clk wire still
     a mouth with no M5 or M6 supply shape.            passes over the place of the
     The pin script avoids only straps that            mgmt_clk repeater.
     reach within 0.1 um of the edge, and
     the pins keep the sites of run 42.
     ``reg_rdata[29]`` and ``[32]`` (M7)
     and ``reg_rdata[30]``, ``[33]`` and
     ``[34]`` (M5) end 0.115 to 0.385 um
     short of a supply shape of their own
     layer, and ``reg_rdata[28]`` and
     ``[31]`` lie 4 nm under and 32 nm
     beside one. Each of these wires must
     leave its layer within that distance
     of the edge, at the mouth where run 43
     left 12 Rect Only violations on M5.
     The ``clk`` pin (x 147.984 um) also
     lies in front of the ``mgmt_clk``
     repeater (from 147.960 um), and the
     ``clk`` wire crosses that cell to
     reach its own.
R29  The repeater inputs read 19.5 and 40.2  serious   Three rows, at 0.81, 50.22 and      make
     ps (``clk``) and 19.0 and 40.2 ps                 99.9 um, give segments of about 50  targets-clock-slew-engine
     (``mgmt_clk``) at SS, and the next                um. On the estimate at SS after     at SS, TT and FF on the
     tree inputs 42.2 ps (``clk_root/A``,              global route the repeater inputs    first whole run with the
     78 um from the second repeater) and               read 19.3 to 25.0 ps. Open until a  change
     43.3 ps (``clkbuf_0_mgmt_clk/A``, 74              routed run is extracted.
     um). Run 42's extraction gave the old
     ``clk`` wire as one M5 resistor of
     2.45 kOhm with its coupling (14.5 of
     21.5 fF, nearly all to
     ``reg_rdata[8]``) at the far node, and
     read 162.6 ps where the estimate of
     the same layout reads 131.9 ps. The
     segments modelled in that form with
     run 42's capacitance per um read 53.2
     ps at the second ``clk`` repeater and
     56.1 ps at ``clk_root/A``, 58.8 ps
     there with run 41's 22.5 fF per 130
     um, and 68.3 ps with routes 10% longer
     as well.
R30  The tree stage of the 75.6 um build     serious   The tree stage gives each group of  make
     leaves six tree inputs over 70 ps at              loads more than 60 um from its      targets-clock-slew-engine
     SS on its own estimate,                           driver a repeater, before and       on the first whole run
     ``clkbuf_2_0_0_clk_regs/A`` at 112.9              after the sizing rounds, and an     with the change
     ps, ``clkbuf_2_1_0_clk_regs/A`` at                LVT ICGx5 takes its SLVT twin as
     112.3 ps and four more of that tree               the next size. On the estimate at
     and its twins at 94.7 to 99.4 ps, and             SS after global route the worst
     the eight FIFO clock gate outputs at              tree input then reads 54.9 ps,
     69.2 to 70.6 ps. The same commit                  where it read 112.9. The ECO sizes
     without the sites gives the same pins             tree drivers to 65 ps on the
     at 95.7 to 113.4 ps and 69.3 to 70.6              routed extraction, without twins.
     ps. Routes add to these, as in run 42,            Open until a routed run is
     which left six such pins at 70.8 to               extracted.
     93.7 ps at SS and four of them over 70
     ps at FF. With both trunks mended,
     make signoff still fails on the slew
     at the tree pins.
R31  The ECO calls remove_fillers before     minor     The channel decap and the repeater  the stage check of every
     its repairs, which deletes every CORE             places are LOCKED, which            run with the change
     SPACER instance that is not LOCKED.               remove_fillers and the ECO's
     The channel decap is FIRM. Each row               locking leave alone, and the tree
     then frees 98 sites, into which the               and ECO stages skip fixed drivers.
     ECO's legaliser can put a hold or slew            A check after the floorplan, the
     buffer of a south pin whose wire runs             tree, global route and the ECO
     up the channel. The fill that the ECO             finds each site's cells and each
     puts back is not fixed, and the second            repeater chain. It failed on a
     pass can do the same. The ECO's clock             copy with a buffer in a site and
     pass in the same change gives a buffer            on one with a repeater driven out
     at the top of its ladder a twin and               of order.
     moves the buffer to the centre of its
     nearer loads. ``mgmt_clk_repeater_1``
     drives two loads, and a reading over
     65 ps on its net would take it out of
     its row.
R32  Each row is fed by one M2 to M7 stack   minor     None for the static limit, since    sign-off ir on the first
     per rail, at x 153.6 to 154.8 um on               the top's share is 11.2 mV and its  routed run, read at the
     the one M7 pair that crosses the                  worst point in run 42 was 9.18 mV   four repeaters
     channel, and from one side only, since            inside ``u_bank3``. The drop map
     the row ends at the bank halos. The               is read at the four repeaters as
     ``clk`` repeater at the mouth lies 4.6            well as at the worst point.
     um (VDD) and 3.9 um (VSS) from its
     stack, and the ``mgmt_clk`` repeater
     1.2 um further. At TT the two draw 27
     uA (15.1 and 3.8 uW), and the 18 nm
     rails of M1 and M2 (28 ohm/um
     together, from the platform's layer
     figures) drop about 3.4 mV on VDD and
     2.9 mV on VSS at the ``clk`` repeater
     (estimate). A spine row is fed from
     stacks on both sides at most 5.4 um
     away. Each clock edge draws the charge
     of about 15 fF through that rail,
     beside five decap cells, and no check
     reads that droop.
R33  At TT the four repeaters draw 38.5 uW   minor     None. Section 13.4 of the           make
     (15.1 and 15.6 uW for ``clk``, 3.8 and            specification counts the repeaters  targets-power-engine on
     4.0 uW for ``mgmt_clk``), at idle as              with the trunk that runs at idle.   the first routed run
     under the workload, where run 42's two
     trunk buffers drew 14.0 uW. The wire
     up the channel was charged by the
     outside driver and counted nowhere,
     and the repeaters now charge it. The
     24.5 uW more adds 0.09 points to run
     42's 25.7% and takes about 0.02 mW of
     the 0.23 mW left in R20 once R19 is
     fixed.
R34  Section 2.1 of the integration notes    minor     Section 2.1 gives the clock pins'   hand-off views of the
     says that each clock wire runs 130 um             load, the first cell and its        first routed run (clock
     up a channel that holds no cell, and              place, and the slew that the        pin capacitance in the
     gives the first buffer's slew for                 chip's clock must keep at the pins  Liberty views), flat
     other port drivers. With the change               (70 ps at SS). Section 2.2 is       timing
     each clock pin loads one BUFx16f input            measured again on the first routed
     (2.44 fF at TT) over 0.6 um                       run.
     (``mgmt_clk``) or 1.5 um (``clk``) of
     wire, where run 42's extraction gave
     18.6 and 21.5 fF. The first cell of
     each clock stands 0.27 um inside the
     south edge on the top's own rails, and
     the flow's 70 ps now applies at its
     input, which the modelled BUFx4 drives
     at 19.5 ps at SS. The arrivals of
     section 2.2 are run 42's.
R35  The repeaters of R30 on the free        serious   Fixed. The walk stops at the        sign-off port_skew and
     clock's branches delay the 16 ready               banks. After the last sizing, each  slew, run 52
     registers, which hang on that tree,               free leaf whose port registers lie
     and not the status input registers                over 15 ps from the mean gives
     behind their gates. On run 47's                   them a BUFx6f leaf of their own
     global-route database, with the                   beside a free tree pin within 50
     placement estimate at SS,                         um, chosen for the mean. Run 51 at
     ``u_intake0/status_ready[2]`` lies                global route: the 807 port
     62.8 ps from the mean of the 784                  registers within -33.0 and +25.3
     status input and ready registers,                 ps of their mean at SS. Run 52's
     where run 46's lay at 40.5 ps and                 sign-off: port-register skew 43.2
     sign-off read 32.4 ps. Sign-off allows            ps at SS, 36.3 at TT and 32.1 at
     50 ps. The flow's own mean also took              FF, clock-pin slew 53.6 ps at TT.
     in the 896 crossbar output registers
     ahead of the banks (its walk from the
     ports went through them), 19 ps
     earlier than the 807 port registers
     that sign-off counts, and pulled the
     intake gates toward it.
===  ======================================  ========  ==================================  ========================

The following cases were worked through without a fault. On the tree
stage's estimate at SS, the two repeaters bring the output of
``clk_root`` 7.1 ps earlier than on the same commit without the sites
(113.1 against 120.2 ps) and that of ``clkbuf_0_mgmt_clk`` 7.3 ps
earlier (112.2 against 119.5 ps), since stages of 26 and 31 ps replace
the slow edge at the end of the port wire. The second ``clk`` segment
takes 43.5 ps from the repeater's input to ``clk_root/A``, 31.1 ps of it
in the repeater. Moving the second row from 64.8 to 75.6 um evens the
segments (76 and 78 um for ``clk``) and lowers the worst next tree input
from 51.8 to 43.3 ps. Both repeaters lie on the common path of every
register pair and of the banks, so the balance of the banks stays at
-6.8 ps (-6.4 ps before the repeaters), and no setup or hold path gains
skew. Port budgets count from the mean register arrival, and the
hand-off views are written from the extracted layout with the repeaters
in it. Hold at the input registers of both clocks in both modes pays
about a tenth of the common path, because input delays get no
reconvergence credit, and a trunk 7 ps shorter lowers that by under 1
ps. The kit has no antenna rules and sign-off's antenna check judges
nothing, while each repeater input now carries at most 78 um of wire
where the old first buffer carried 130 um. The rows end in tap cells,
and the decap, tap and repeater cells are the kit's own layouts, which
the LVS check holds to the library's. The repeaters stay in the final
netlist, and the scan shift through every chain and the gate-level runs
clock through them. A repeater that failed would stop every chain of its
clock. BUFx16f and DECAPx10 are both 1.188 um wide, and the tree stage's
exchange needs no legalisation. The repeaters are LVT. The 75.6 um
build's global route estimated +0.4 ps of setup and +4.8 ps of hold,
against +8.4 ps and +4.6 ps for the same commit without the sites. Every
register pair shares both repeaters, and the difference was not traced.
