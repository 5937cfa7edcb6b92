Release 1.4
===========

Release 1.4 lays out the 1.0 GHz grade's range top on its own cells, adds a metal-only ECO stage
for the top, and repairs the 1.1 GHz range lane's input hold as sign-off reads it. The 1.0 GHz
base lane, base top and range lane keep release 1.2's build inputs, and the 1.1 GHz base lane and
base top keep release 1.3's.

Range top on its own cells
--------------------------

Release 1.2's range top repaired the frozen base top's final layout with the range lanes' views:
every base cell stayed in place, and the repair could only add buffers and size its own cells.
Its worst path, ``bc_key[58]`` into lane 1, ran through the base top's broadcast repeaters, which
it could not size, and signed off at +48.3 ps at SS, 14.8 ps below release 1.1
(``range-top-setup`` in the pending list). The 1.1 GHz grade had already dropped that choice.
Both grades now build the range top one way: from the base top's database after the power grid
(the same netlist, outline, lanes, pins and grid), the range top places, sizes, clocks and routes
its own cells by the base top's scripts, with the range lanes' views. The repair script and the
setting that chose between the two starts are gone.

The spare groups are placed by the base top's rule. The 26 groups on the strip and channel grids
stand where the base top's stand, since only fixed cells and the lanes decide them, and the nine
dense groups stand at the centres of the range top's own boundary flags and result slices, up to
16.2 um from the base top's. A run that put the dense groups at the base top's points as well
gave 2,630 hold cells after recovery, against the goal of 2,393, and its detailed route stood at
650 shorts on M7 (two pairs of nets on one track over the lanes) for twenty iterations, 6.5
minutes against 38 s, before it closed. That variant was dropped; the check of spares
(``make check-spares-range``) judges the groups where they stand.

The 1.0 GHz range top's sign-off configuration freezes the base top's pins, pin order and outline,
as the 1.1 GHz grade's does. Release 1.2's also froze the base top's placement, clock tree and
logic, which a top that places its own cells cannot keep, so those three entries were dropped;
the lanes, macros and grid are compared by ``make check-floorplan-range``. Its limits, constraints
and the rest of its configuration are release 1.2's.

A sign-off run of the new range top without the rule deck, on the main build's layout (the same
files as the release run's), read +93.1 ps setup at SS, +9.5 ps hold at FF and 241.4 mW, and failed
only the frozen placement, clock tree and logic named above; the release run below is the one of
record.

Range lane hold at FF (1.1 GHz)
-------------------------------

Release 1.3's 1.1 GHz range lane signed off with +1.7 ps of hold at FF, where the flow repairs to
11.5 ps. Sign-off's path::

    Startpoint: bc_value[102] (input port clocked by clk)
    Endpoint: g_skid[2].entry[102]$_DFF_P_
      0.1248 ^ u_moving.result8[103]$_DFF_P_/CLK    reference pin of the input delay
      0.1552   data arrival time
      0.1535   data required time
      0.0017   slack (MET)

The flow's own report of the same path read its input against 134.1 ps, not 124.8 ps. The lane's
port budgets are set against the register nearest the mean clock arrival (the sign-off helper's
``at_mean_arrival``). The route stage reads the constraints once, at its start, with both corners
loaded and the clock wires still estimated, and there it chose ``control5[0]``, then 0.05 ps from
both means. On the routed tree that register lies 9.6 ps after the fast mean (14.8 ps after the slow
one), while sign-off chooses its reference in each corner's session on the extracted tree, nearest
that corner's mean. The corner, mode, budget and extraction agree; the reference register differs,
by 9.3 ps at FF with the early derate.

The route stage's pass over the ports now finds the reference in the constraints it applied,
measures its offset from the fast mean of the extracted tree, and, with
``LANE_PORT_HOLD_REFERENCE = mean`` (the 1.1 GHz grade), adds a positive offset to the ports'
margin. The 1.0 GHz grade keeps ``sdc``, which leaves its layouts as released.

====================================  ==================  ==================
Figure (1.1 GHz range lane)           Release 1.3         Release 1.4
====================================  ==================  ==================
Reference register, fast offset       +9.6 ps (not read)  +9.6 ps
Ports' margin in the route stage      11.5 ps             21.1 ps
Port ends under it, buffers added     143, 55             897, 267 (117 resized)
Hold at FF, sign-off                  +1.7 ps             +8.7 ps
Worst hold path                       ``bc_value[102]``   ``bc_value[38]``
Setup at SS, sign-off                 +25.3 ps            +25.3 ps
Utilization                           54.74%              54.81%
Workload power                        29.6 mW             29.7 mW
====================================  ==================  ==================

The base lane's reference lies 1.2 ps before the fast mean, so it gets no allowance; its layout,
and with it the 1.1 GHz base top's, is release 1.3's by checksum (runs/release13_layouts.sha256,
written from release 1.3's run). The 1.1 GHz range top was laid out again with the new lane's views
and signed off (SIGNOFF PASS, +72.1 ps setup at SS, +8.1 ps hold at FF, 257.0 mW, 1,665 hold cells).

Metal-only change of the top
----------------------------

``make metal-eco ECO_LEVEL=top`` takes a final top of either grade and revision (``ECO_FROM``), the
edit (``ECO_EDIT``) and a result folder (``ECO_TO``), with the grade's constraints and lane views
from the grade's settings. The steps that the lane's stage had are shared by both levels
(``flow/eco/``); each level's script reads its own views and writes its own outputs. The lane's
trial run again through the shared steps gave the same DEF and netlist byte for byte, and ``make
trial`` passes.

The trial change (``eco/trial_top/``) holds each result stream's ``tlast`` low while its ``tvalid``
is low, with one spare AO22 per stream. The same edit was made on the base top of both grades:

======================================  ======================  ======================
Figure                                  1.0 GHz base top        1.1 GHz base top
======================================  ======================  ======================
Spares used                             8 ao22                  8 ao22
Distance of a spare from its pins       10.7 to 29.5 um         12.2 to 30.7 um
Nets changed                            32                      32
Wire of those nets                      196.6 to 335.6 um       173.3 to 378.0 um
Layers of the changed nets              M2 to M7                M2 to M7
Router rule markers                     0                       0
Setup at SS, flow, before and after     +108.2, +108.2 ps       +60.6, +16.4 ps
Hold at FF, flow, before and after      +10.1, +10.1 ps         +10.1, +10.1 ps
Stage run time (edit to extraction)     27 s                    18 s of routing
Base components and layers below M1     unchanged (561,475)     unchanged (558,954)
Equivalence with the trial RTL          equivalent (4 s)        equivalent
Flat timing, func, setup and hold       +107.0, +10.1 ps        +22.1, +10.1 ps
Flat timing, shift, hold                +10.1 ps                +10.1 ps
======================================  ======================  ======================

At 1.1 GHz the change costs setup: the worst path now runs from the reset synchronizer through the
``tvalid`` AND and its buffers into the new AO22 of stream 7, 19.9 um from its pins, and out through
``m7_axis_tlast`` against the port's 450 ps outside budget (+16.4 ps in the flow, +22.1 ps flat).

Each check of a changed top fails on a bad input (``make trial-top-faults``): lane 3 moved one site
in the changed DEF fails ``base-components``, the changed netlist against the released RTL is not
equivalent (the eight ``tlast`` outputs differ), and flat timing at 500 ps fails ``func-ss-setup``
at -393.0 ps. The top's equivalence alone fails on its own bad input too (``make equiv-top-fault``,
5 minutes): with ``start_pending`` reset to 0 the checker finds the difference at
``u_lane0.bc_part_start[0]``. The quick cases that CI runs include a lane of the small top DEF moved
one site.

The trial's bench (``make bench-trial-top``) runs the base top's eleven runs twice with a sink that
also fails on ``tlast`` high while ``tvalid`` is low: on the trial RTL all eleven pass; on the
released RTL all eleven fail on that check alone, as the trial's README lists, since every case
ends its streams on a ``tlast`` beat that the slices then hold.

The grade's top configuration was run on each changed layout (``make trial-top-signoff-g1000`` and
``-g1100``, with ``-D layout``). Its RTL, bench and synthesized netlist are the released ones, so the
checks that compare the changed netlist with them fail, and fail only at the eight ``tlast``
outputs::

    FAIL  equiv        5 of 6 items passed
            fail outputs: 8 of 2265 outputs differ from the synthesised netlist: m0_axis_tlast, ...
    FAIL  rtl          5 of 6 items passed
            fail outputs: 8 of 2265 outputs differ from the RTL: m0_axis_tlast, ...
    SIGNOFF FAIL wfe_top_g1100-base (not signed off): 29 passed; failed: equiv, rtl

Every other check passes on the changed layouts, DRC, LVS, routing, placement, grid, bench and gate-level
runs among them. The 1.1 GHz top reads +49.3 ps setup at SS (+64.0 ps released), +8.7 ps hold at FF
and 246.0 mW. The 1.0 GHz top reads +104.4 ps setup and +9.2 ps hold; its first run also failed the
check of levels and the record of power, because the working build's base lane report predated that
lane's GDS, and with the lane signed off again the levels, power (228.69 mW) and record checks pass
on the changed layout (``--only levels,power,goals,record``; goals is undecided in a partial run).

The top's equivalence check runs with the checker's clock rule off: with ``scan_mode`` held at 0
the scan clock's term in the clock mux cancels, which the rule refuses, so glitches on clocks and
resets are not looked for there. Turning on other options (reset sequence, crossings) left the
check undecided after 4 to 8 minutes.

.. figure:: ../doc/figures/trial_top_eco.png

   The 1.0 GHz trial around ``spare_g01_ao22_0`` (magenta), the AO22 of stream 0, in its spare group
   (teal), with the wires of the changed nets (black) down to the output buffers at the die's south
   edge; registers blue, logic grey, clock cells red, hold cells orange.

Release run
-----------

``make signoff`` ran in a fresh clone with an empty build folder at d40f166, in 4 h 19 min on 15 cores.
The trial's sign-off runs shared the machine and its memory reservations, which delayed the release's
tops by about 45 minutes. It built the layouts of both grades first, showed the 1.0 GHz base lane, base
top and range lane equal to release 1.2's by checksum, and then signed off:

======================================  ======  ========  ========  ========  =========  ========
Configuration                           Setup   Hold      Power     Drop      Verdict    Peak
======================================  ======  ========  ========  ========  =========  ========
``wfe_lane_range`` (1.0 GHz)            +97.5   +10.9     27.86 mW  0.31%     PASS       15.7 GB
``wfe_top_range`` (1.0 GHz)             +93.1   +9.5      241.36    1.25%     FAIL (1)   21.6 GB
``wfe_lane_g1100``                      +8.9    +10.9     28.16     0.39%     PASS       (2)
``wfe_lane_range_g1100``                +25.3   +8.7      29.66     0.29%     PASS       14.3 GB
``wfe_top_g1100``                       +64.0   +8.7      246.02    1.47%     PASS       21.8 GB
``wfe_top_range_g1100``                 +72.1   +8.1      256.96    1.38%     PASS       22.8 GB
======================================  ======  ========  ========  ========  =========  ========

Setup at SS and hold at FF are in ps, the worse of both modes. (1) 30 checks passed and the record check
failed on one item::

    FAIL  record       18 of 19 items passed
            fail setup_slack_ns: 0.09312, recorded as 0.048325 (within 0.02)

The recorded figure was release 1.2's repaired top. The record was updated from this run (055f5a2), and
the range top's configuration ran again alone at 055f5a2 in the same clone and build folder, on the same
layout, and gave SIGNOFF PASS (31 checks passed, +93.1 ps setup, +9.5 ps hold, 241.36 mW, 43 minutes); the
failed run's folder is kept beside it as ``wfe_top-range-release``. (2) The working
build's run of the same configuration wrote its peak (15.3 GB) over this run's, so the run's own was not
kept.

The project's own checks pass on both grades: flat timing of each top with its eight lanes in both modes,
scan shift of every chain, reset from X, SLVT share, the drop of lane and top together, hold cells, spares
and the floorplan comparison. One own item failed on its own summary: the checksum check printed "20 of 20
items pass, 4 not checked" on one line, which the judge's pattern refuses; with the count on a line of its
own (13831f0) it passes on the run's build, and a quick case now covers a partial table.

======================================  =================  =================  =================
Own check                               1.0 GHz range      1.1 GHz base       1.1 GHz range
======================================  =================  =================  =================
Flat timing, func, setup and hold       +96.3, +10.3 ps    +46.2, +10.1 ps    +19.7, +10.1 ps
Flat timing, shift, hold                +10.3 ps           +10.1 ps           +10.1 ps
Drop of lane and top together           1.56%              1.80%              1.67%
SLVT, lane and top                      11.2%, 1.1%        6.8%, 1.4%         13.4%, 0.9%
Hold cells, lane and top                1,880, 1,681       2,078, 2,049       2,191, 1,665
======================================  =================  =================  =================

``make handoff`` then wrote the folders of the 1.1 GHz grade's four levels and of the 1.0 GHz range
revision's two in the same build: ``build/handoff/lane_g1100``, ``top_g1100``, ``lane_range_g1100``, ``top_range_g1100``, ``lane_range`` and ``top_range``, each with its database, DEF, GDS, abstract, timing views at SS, TT and FF, netlist, SPEF, constraints, spare list, the sign-off reports of setup, hold and drop and a SHA256SUMS file (42 minutes, the views of the 1.1 GHz grade while the range top ran again).

.. figure:: ../doc/figures/top_range.png

   The 1.0 GHz range top of release 1.4: the eight lanes (green), and in the strip and channel the top's
   own registers (blue), logic (grey), clock cells (red), hold cells (orange) and spare groups (teal).
