Spare cells and the metal-only ECO
==================================

Release 1.1 left no way to land a change after the base layers are committed. Release 1.2 adds
spare cells to both levels of both revisions (specification, section Spare cells) and a stage
that changes only the routing of a final lane (section Metal-only ECO), and proves the stage on a
trial change of the range lane that no release carries. Figures are from the flow on the layouts
that the release run rebuilds, unless a sign-off run is named.

Spare cells
-----------

The placement stage of each level puts a group of 15 spare cells and two tie cells at every
point of a grid over the logic region, after the chains are stitched and before legal placement,
on free sites and FIXED. The lane's grid has a 20 um pitch (6 by 7 points); the points inside a
macro column are moved to its edge when it lies within a third of the pitch and dropped
otherwise, and three dense points lie at the centres of the frame, configuration and result
units. The top has one line of groups along the strip and one along the horizontal channel, 38
um apart, and dense points at the boundary flags and at each lane's result slice.

==============================  ================  ================  ================  ================
Figure (``make check-spares``)  Base lane         Base top          Range lane        Range top
==============================  ================  ================  ================  ================
Groups                          39                35                39                35
Spare cells, ties aside         585               512               585               512
One percent of synthesis        260               168               312               168
Farthest logic cell             13.5 um           23.9 um           13.4 um           23.9 um
Bound                           15 um             25 um             15 um             25 um
==============================  ================  ================  ================  ================

The first lane run put the spare flops on the clock net ahead of the tree builder. The 39 ungated
flops spread over the core gave the tree a level of their own, and the lane's hold delay cells
rose from 1,966 to 2,128. With their clock pins off the net during the tree and hung on the
nearest leaf afterwards, the first attempt hung some of them on the macros' trunk buffers, which
made the macro clock later and took the count to 3,203; the flops now hang on the tree builder's
leaf buffers alone. The count was then 2,423, and the rest came from the repair on global routes:
with no end under its margin, the router's hold repair pads every end that meets hold narrowly
(526 cells), where release 1.1's layout happened to have six failing ends and was
repaired without padding. The lane's repairs on routes now mend only the ends under their margin,
and the hold repair after the tree keeps the setup margin of 100 ps that the setup repair leaves:

=================================================================  ============  ============
Lane run (flow figures, base revision)                             Hold cells    Setup at SS
=================================================================  ============  ============
Release 1.1                                                        1,966         +98.0 ps
Spare flops on the clock net during the tree                       2,128         +106.0 ps
Hung after the tree, the macros' trunks among the drivers          3,203         not kept
Hung on the tree builder's leaf buffers alone                      2,423         not kept
Repairs on routes mend only the ends under their margin            1,775         +76.3 ps
Hold repair after the tree keeps the setup margin (release 1.2)    1,610         +94.4 ps
=================================================================  ============  ============

With the padding gone, a hold buffer no longer sits on the end of the lane's worst setup path
(``part_start5`` into ``u_scan.running6``), which had cost 25 ps. The range lane has 1,880 hold
delay cells (1,916 in release 1.1), setup +96.2 ps and 54.50% utilization in the flow. With the
setup margin below, the top has 1,579 (1,950) and the range top 1,588 (2,039).

The spares need no entry in the sign-off configurations, whose equivalence, structure, placement
and clock checks take them as they are. The first release run (a fresh clone of 1fe9930) passed
both lanes, and its tops failed the clocks check at TT in both modes::

    FAIL  clocks       8 of 10 items passed, 491 s
            fail slew/func/TT: 151.97 ps (at most 60), spare_g20_flop_0/CLK; 13 of 6494 pins over

The 13 pins were the spare flops of the groups in the top's horizontal channel. Every clock leaf of
the top lies in the strip, so each of them took its clock over 150 um of wire. Those groups now hold
no flop (512 spare cells at the top in place of 525). The run was stopped before its drop and rule
checks.

With the spares in, the top's setup at SS read +76.8 ps in sign-off (``--only clocks,slack,electrical``
on the flow's layout) against release 1.1's +101.4 ps, on broadcast paths into lane 1 through chains
of BUFx2 repeaters in the channel; the flow read +82.8 ps. The top's repair on extracted wires kept a
setup margin of 40 ps, which covered sign-off's slower reading of these wires but nothing more. At a
margin of 100 ps the flow reads +108.2 ps and sign-off +104.4 ps, with 1,579 hold delay cells. The
range top's repair may only add and size cells of its own, so the broadcast repeaters of the frozen
base top stay as they are. At a margin of 100 ps it spent its cells and read +28.2 ps in the flow;
at 40 it reads +51.7 ps in the flow and +48.3 ps in sign-off (``--only slack``), 14.8 ps below
release 1.1's +63.1 ps. The range lane's inputs ask for 27 to 30 ps of setup at its worst pins, as in
release 1.1, but ``bc_key[58]``, whose repeater chain from the broadcast register to lane 1 is the
longest, asks for 35 ps more than it did there, because the range lane's hold repair put three hold
buffers on that input where release 1.1's layout had one.

The release run at 5845731 gives SIGNOFF PASS at all four levels, with setup at SS of +94.0, +104.4,
+97.5 and +48.3 ps and hold at FF of +8.7, +9.2, +10.9 and +9.2 ps (run record Release sign-off,
Release 1.2). The range top's setup stays open in ``signoff/pending``.

Trial change
------------

The trial (``eco/trial/``) makes the inexact bit of kind 3 COUNT, MIN and MAX sticky through a
query (specification, section Metal-only ECO). Its first edit marked the rows on the stage 7
values that feed ``inexact8``, and after the stage setup at SS fell from +96.2 to -459.6 ps and
hold at FF to -10.4 ps: the mark ran through five AO32 spares, one a group and 15 to 20 um
apart, behind logic that already ended about 1,061 ps into the cycle, into a spare flop whose
leaf runs about 180 ps ahead of the registers behind the clock gates. The trial now applies the
mark on stage 8's registered values as they enter the result side, so every input of the mark
is a register output, and both spare flops take the clock of a register beside them.

The stage ran on the range lane's final layout of the release flow (``make metal-eco``: 18 s for the
stage, of which 12 s from the edit to the extraction, and 33 s with the GDS, abstract and timing
views):

=================================  ==========================================================
Figure                             Trial change
=================================  ==========================================================
Spare cells used                   24: 8 nor2, 6 inv, 2 nand2, 2 aoi22, 2 ao22, 2 oai22, 2 flop
Nets changed                       53 (the edit's 13, the loads moved off ``inexact8``, the tie
                                   nets of the groups used)
Wire of those nets                 266.6 um before, 647.1 um after (+380.5 um)
Routing layers used                M2 to M6 with their vias, M1 only in the cells' pins
Router rule markers                0
Setup at SS, flow                  +96.2 ps before, +96.2 ps after
Hold at FF, flow                   +10.3 ps before, +9.3 ps after
The edit's own paths               +137.8 ps setup at SS, +41.8 ps hold at FF
=================================  ==========================================================

The checks of the change (``make trial-checks``) all pass::

    PASS base-components: 259,468 components with the same names, masters, origins, orientations and status
    PASS base-layers: 17 layers below M1 equal, flat from wfe_lane in 44 s
    PASS abstract-pins: 717 pins with 767 port shapes equal in direction, use and shape
    equivalence exit 0: equivalent with scan_en held at 0 (96 s)
    PASS func-ss-setup: WNS 51.0 ps, TNS 0.0 ps
    PASS func-ff-hold: WNS 10.1 ps, TNS 0.0 ps

The flat timing is the range top with the changed lane in all eight places, in both modes (shift:
+6,750.3 ps setup, +10.1 ps hold). A first flat run read 8,665 drivers without parasitics, because it
took a stale copy of the range top's netlist against new parasitics; the target now makes its copies
again each time.

Its testbench runs (``make bench-trial``) pass the trial case and every range case with the
trial rule's results, and fail, as listed in the trial's README, the eight range runs whose inexact
bits the rule changes (rate, banks, walks, deque, keys, mixed under both seeds, reset). The base
cases that the range bench runs pass unchanged.

Sign-off of the changed layout
------------------------------

``make trial-signoff`` runs the range lane's configuration on the changed layout with its own
folder (``-D layout=build/trial/lane --out build/trial/signoff``). Its RTL, testbench and
synthesized netlist are the range revision's, so the checks that compare the changed netlist with
them fail, and fail only where the trial rule acts::

    FAIL  equiv        5 of 6 items passed
            fail registers: 22 of 7336 registers' next states differ from the synthesised netlist:
            u_result.carry_inexact, u_result.flush_inexact, u_result.held_inexact[0] ... and 17 more
    FAIL  gatesim      16 of 24 items passed
            fail final/suite=range,test=rate ... banks, walks, deque, keys, mixed (both seeds), reset
    FAIL  rtl          5 of 6 items passed
            fail registers: 22 of 7336 registers' next states differ from the RTL
    SIGNOFF FAIL wfe_lane-range (not signed off): 27 passed; failed: gatesim, equiv, rtl

The 22 registers are the result side's inexact bits, which the mark reaches. The eight gate-level
runs are exactly those that the trial's README lists as changed by the rule, and their errors are
inexact bits. Every other check passes on the changed layout: setup +98.5 ps at SS, hold +10.6 ps at
FF, power 27.86 mW in the workload run, 54.50% utilization, 0.31% drop, routing, placement, grid,
DRC, LVS, clocks and the frozen outline and pins. The trial's own RTL and model are checked by its
testbench runs and the equivalence above; the sign-off command was not given a configuration of
their own, since the trial belongs to neither revision.
