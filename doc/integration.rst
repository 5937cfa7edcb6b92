===============================
AREZZO-WFE integration notes
===============================

``wfe_top`` is delivered as one hardened block that holds eight hardened lanes.
The die carries eight such engines, one for each pair of HBM3 channels. The
column scanner abuts the block's south edge at the ingress pins and feeds it
one 512-bit stream, and the result writer, across the spine, takes eight
256-bit result streams. Both revisions of the block have the same outline,
pins and views, so either can be placed in the same spot. The ports are
described in the interface specification and the design in the specification.

Result writer
=============

The result writer must eventually accept every beat that each result stream
offers, without waiting for any beat of another stream. The streams carry no
ordering relation between them and can drift apart by any number of beats,
because a lane that holds results for an open peer group keeps accepting input
while the other lanes return theirs. A writer that holds one stream until the
others catch up (for example to write the results of one input beat together,
matched by tag) can stop the engine for good. The held stream fills its lane,
the lane stops the whole engine, and the beat that would close the open group
never arrives. Matching by tag is done behind storage that the writer drains
independently for each stream. Streams can drift by 2^16 beats or more, so a
writer that matches by tag extends each stream's tag by counting its wraps.

Any stream held at ``tready`` = 0 stops every stream and the ingress, because
every hold in the engine is global. The number of beats that the ingress takes
before it stops is free (interface specification, section Handshakes).

Pins and edges
==============

Every wide interface sits on the south edge. From the west the pin groups are
``m0_axis`` to ``m3_axis``, then ``s_axis``, then ``m4_axis`` to ``m7_axis``,
each bus with its bits ascending from west to east, 2,792 pins on M3 and M5.
The ingress group lies at the middle of the edge. Lanes 2c and 2c + 1 stand in
column c from the west, and their result groups lie under that column.

Clock, reset, mode and scan pins (``clk``, ``scan_clk``, ``rst_n``,
``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``) enter on the west edge,
near its south end. The north and east edges carry no pins. The outline is
478.872 x 319.14 um, a 3:2 rectangle with its long edge south, fixed with the
lane outline of 110.808 x 137.97 um at RTL freeze. The pin order and shapes
are those of the LEF view, and both revisions have the same ones.

Port timing budgets
===================

Budgets are counted from the mean arrival of the clock at the block's
registers, which its Liberty view carries. Minimum delays are 0 ps. At SS the
clock reaches the top's registers 383 ps after the ``clk`` pin on average
(241 ps at FF), with 12 ps of skew, and the registers at the ports lie within
10 ps of that mean. The lanes' registers close later than the top's, on a clock
branch of their own, which the block's timing views include.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 32

   * - Ports
     - Mode
     - Outside the block, inputs
     - Outside the block, outputs
     - Drive and load
   * - ``s_axis_*``
     - ``func``
     - 400 ps
     - 400 ps
     - BUFx4_ASAP7_75t_L, 4 fF
   * - ``mN_axis_*``
     - ``func``
     - 450 ps
     - 450 ps
     - BUFx4_ASAP7_75t_L, 10 fF
   * - every port
     - ``shift``
     - 2.0 ns against ``scan_clk``
     - 2.0 ns against ``scan_clk``
     - BUFx4_ASAP7_75t_L, 4 fF

Note that ``mN_axis_tready`` drives the result slice's output register with no
register in between and has about 520 ps inside the block, so the writer
should drive it straight from a register.

Clocks and the clock mux
========================

``clk`` is the core clock at 1.000 ns, and ``scan_clk`` is the scan shift clock
at 10.0 ns, asynchronous to ``clk``. A clock mux inside the block, at its west
edge, selects ``scan_clk`` when ``scan_mode`` is 1 and ``clk`` otherwise, and
drives the block's one clock tree and every lane. The mux is a plain
multiplexer, laid out without a consensus term so that each clock passes it by
one arc, so ``scan_mode`` must change only while both clocks are stopped, or a
short clock pulse can reach the flops. The clock that is not selected may
run or be held.

Reset
=====

``rst_n`` is active low. It asserts asynchronously into the block's reset
synchronizer and is released in step with the muxed clock, so the integrator
may drive it from any source. Every output changes only at rising edges of the
muxed clock, also when ``rst_n`` falls between them. It must stay low for at
least the minimum length of the specification, section Reset, with ``clk``
running, and that applies to the first reset after power-up too. The block has one clock domain in each
mode and this one reset. While ``scan_mode`` is 1 the synchronizer is held
released, so a reset has no effect in ``shift``. After shifting, a reset is
needed before functional traffic, because shifting leaves every flop in an
arbitrary state.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Settings
   * - ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0, ``clk`` running.
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1, ``scan_clk`` at up to 100 MHz.

The block has 106 chains of at most 800 flops, each from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 95 run through the lanes, twelve for each lane in
lane order, and chains 96 to 105 through the top. Chains in the base revision
are shorter than in the range revision, and both have the same ports. The
shift path through ASAP7's scan flops inverts, so the tester's patterns follow
the block's scan definition rather than assume a plain shift register.
``scan_en`` also enables every clock gate. Only shift is timed. A capture
cycle at speed is not part of the block's modes.

Power
=====

The block's supply pins are its M9 straps (vertical) over M8 straps
(horizontal). It is designed to be fed from the die's power bumps, microbumps
on a 40 um grid with VDD and VSS in a checkerboard, taken as its feed points.
The feed points used for the block's drop analysis are listed in
``flow/top/bump_sources.toml``, 48 for each supply, one for each M9 strap under
a bump's 16 um pad. Static IR drop at SS is at most 3% of the supply in total. The top level takes
2.0% (12.6 mV) from the bumps to the lanes' pins and its own cells, and each
lane 1.0% (6.3 mV) from its M6 pins. The die's grid above the bumps is outside
this share. Each of the 64 frame-buffer macros is taken at 1.2 mW, 76.8 mW in
all, and the logic's power comes from the sustained workload run of the
testbench. In that run the block draws 228.7 mW (base revision) and 241.3 mW
(range revision) at SS in release 1.2, because the macros' clocks run only in the cycles that
read or write them.

Power at full moving-sum load
-----------------------------

The workload run clocks the frame-buffer macros only for its kind 1 SUM rows,
in 8.6% of the clock edges in lane 0. The die's power budget also needs the
highest load of a ROWS query, in which every lane evaluates a moving SUM
(function 0 with frame kind 1, specification, section Functions and frames)
and a full beat enters in every cycle. Both ports of all 64 macros are then
clocked in every cycle that moves a beat into stage 7.

The testbench case ``sum_load`` is that load. All eight lanes take SUM over
ROWS BETWEEN 499 PRECEDING AND CURRENT ROW, and 4,000 full row beats follow in
consecutive cycles with every result port ready. Partitions are 1,500 to 4,000
rows long, so 75% of the rows read their frame head from the buffer. Both
revisions accept one beat per cycle throughout. The run lasts 4,133 cycles with
reset and drain, and lane 0's macro clocks toggle at 96.8% of the clock edges.

The power below is the sign-off power check on each level's final netlist and
parasitics at SS, as for the workload run (``make power-sum``). Every lane runs
the same word, so the top counts each of its eight lanes at the power of the
lane's own run on this load.

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 26 26

   * - Level
     - Revision
     - Workload run, release 1.1 / 1.2 (mW)
     - All lanes kind 1 SUM, release 1.1 / 1.2 (mW)
     - Source
   * - Lane
     - Base
     - 26.4 / 26.3
     - 66.7 / 66.6
     - Release layouts of 21516b7 and 5845731
   * - Lane
     - Range
     - 27.6 / 27.9
     - 68.1 / 68.4
     - Release layouts of 21516b7 and 5845731
   * - Top
     - Base
     - 229.5 / 228.7
     - 558.1 / 557.2
     - Release layouts of 21516b7 and 5845731
   * - Top
     - Range
     - 239.4 / 241.3
     - 569.9 / 572.4
     - Release layouts of 21516b7 and 5845731

The macros take 52.6 mW of the base lane's 66.7 mW at this load, against
14.3 mW in the workload run, and the top's own cells take 24.5 mW in place of
18.4 mW. The figures exceed release 1.1's power goals (lane 48 and 50 mW, top
405 and 421 mW), which apply to the workload run. A budget for a die that can
run moving sums on every lane without pause takes the figures of this load.

Hardened lane views
===================

The lane ``wfe_lane`` is hardened once and placed eight times in R0 inside the
top. Its views are used by the top's flow and are delivered with it, for both
revisions.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - LEF
     - Outline 110.808 x 137.97 um, signal pins on the south
       edge on M3 and M5, supply pins on M6, routing obstruction on M1 to M6.
       M7 is left free for the top's wires to the north lanes.
   * - Liberty
     - Timing of the lane's ports at SS and FF, in ``func`` and ``shift``.
   * - Netlist
     - Placed and routed netlist with scan chains stitched.
   * - SPEF
     - Extracted parasitics, for flat timing of the top with its lanes.
   * - GDS
     - Layout, merged into the top's GDS.

The block itself is delivered with GDS, LEF, Liberty, netlist, SPEF and its
SDC for each mode. The frame-buffer macros have a typical timing view only,
which the block's timing derates by 10%, so timing figures that involve them
are estimates.

Ties and drives
===============

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - What the integrator drives
   * - ``clk``
     - The core clock in ``func``. May be held low in ``shift``.
   * - ``scan_clk``
     - The tester's clock in ``shift``. May be held low in ``func``.
   * - ``scan_mode``, ``scan_en``
     - 0 in ``func`` and 1 in ``shift``, changed only while both clocks are
       stopped.
   * - ``scan_in``
     - Tester data in ``shift``, tied to 0 in ``func``.
   * - ``scan_out``
     - To the tester. Carries no function in ``func``.
   * - ``rst_n``
     - Driven low at power-up and after shifting, for at least the minimum
       length.
   * - ``s_axis_tvalid``
     - 0 when the scanner has no beat.
   * - ``mN_axis_tready``
     - Driven for every stream. A stream whose results are not used must
       still be accepted, so its ``tready`` is tied to 1.

Revisions and deliverables
==========================

Two revisions are delivered side by side, because the range revision awaits
approval of its null and overflow rules. The base revision supports ROWS
frames and RANGE frames bounded by peers (frame kinds 0 to 2) and reports a
configuration error for kind 3. The range revision adds kind 3, RANGE BETWEEN
offset PRECEDING AND CURRENT ROW (specification, section Range revision). Its
RTL is the base RTL with the patch in ``eco/range/``, and its layouts are built
on the base revision's databases, so outlines, pins, pin order, macro
placement and power grid are identical (``make check-floorplan-range``
compares them). A ROWS workload runs at the same rate in both revisions; a
kind 3 lane slows every lane while its heads walk.

Hand-off
========

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 8 24 18

   * - Folder
     - Grade
     - Revision
     - Level
     - Sign-off run
     - Commit
   * - ``build/handoff/lane``
     - 1.0 GHz
     - base
     - lane
     - ``wfe_lane-base``
     - 83e87fc
   * - ``build/handoff/top``
     - 1.0 GHz
     - base
     - top
     - ``wfe_top-base``
     - 83e87fc
   * - ``build/handoff/lane_range``
     - 1.0 GHz
     - range
     - lane
     - ``wfe_lane-range``
     - 83e87fc
   * - ``build/handoff/top_range``
     - 1.0 GHz
     - range
     - top
     - ``wfe_top-range``
     - 83e87fc
   * - ``build/handoff/lane_g1100``
     - 1.1 GHz
     - base
     - lane
     - ``wfe_lane_g1100-base``
     - 83e87fc
   * - ``build/handoff/top_g1100``
     - 1.1 GHz
     - base
     - top
     - ``wfe_top_g1100-base``
     - 83e87fc
   * - ``build/handoff/lane_range_g1100``
     - 1.1 GHz
     - range
     - lane
     - ``wfe_lane_g1100-range``
     - 83e87fc
   * - ``build/handoff/top_range_g1100``
     - 1.1 GHz
     - range
     - top
     - ``wfe_top_g1100-range``
     - 83e87fc

``make handoff``, run after ``make signoff`` in the same build, writes one
folder for each of the eight configurations, from the layouts and sign-off
reports of that run. All eight come from one run of record: ``make signoff``
in a fresh clone with an empty build folder at 83e87fc (release 1.7; run
record Release 1.7), which signs off every configuration with sign-off's
release bars and runs every own check in the same pass. ``make handoff``
wrote them at the same commit in the same clone and build. The commit column
names the commit whose run built and signed off each layout; later commits
change only records and documents.

Each folder holds the final database and DEF, GDS, abstract LEF, Liberty at
SS, TT and FF (each corner's view written in a session with only that corner
loaded), the routed netlist, SPEF (a lane's at each corner), the spare-cell
list, the SDC of the flow and the constraints of each mode
and corner as the sign-off applied them, the setup and hold reports at SS and
FF in both modes, the drop report of each supply net, the sign-off report
(``*_signoff.json``: verdict, figures and every check's items) and a
SHA256SUMS file. ``build/handoff/handoff.sha256`` lists every file of the
eight folders with its SHA-256, written by ``scripts/handoff_sums.py``; the
copy of record is committed as ``runs/release16_handoff.sha256``, and
``grep -v '^#' runs/release16_handoff.sha256 | sha256sum -c``, run in the
received folder, confirms what arrived. A lane folder goes with the top folder
of the same grade and revision, never with another.

What the chip must meet at the engine's ports and supplies, for every folder:

- Port budgets, as sections Port timing budgets and Grades give them: outside
  the block, 400 ps for ``s_axis_*`` and 450 ps for ``mN_axis_*`` at SS in
  ``func`` (in ns in both grades), 2.0 ns against ``scan_clk`` for every port
  in ``shift``, counted from the mean clock arrival at the block's registers
  that its Liberty views carry, with minimum delays of 0 ps, the drives and
  loads of that table, and ``mN_axis_tready`` driven straight from a register.
- ``scan_mode`` (and ``scan_en``) static: set before the clocks start and
  changed only while both ``clk`` and ``scan_clk`` are stopped. The clock mux
  has no consensus term and relies on this rule; nothing in the block guards
  it (section Clocks and the clock mux).
- The static IR-drop share: the block's drop analysis feeds it at the bump
  points of ``flow/top/bump_sources.toml`` on its M9 straps, and the block
  keeps 3% of the supply at SS (the top 2.0%, each lane 1.0%). The die's grid
  and bumps above those points are the chip's, outside this share.

Grades
======

The engine comes in two grades, both revisions each: 1.0 GHz (its base lane,
base top and range lane laid out in release 1.2) and 1.1 GHz, for parts whose HBM3 stacks
run at 4.4 Gb/s per pin. The grades share the RTL, the outlines, pins, pin
order, lane places and power grid of both levels, the bump table, the lane
abstract and the spare-cell scheme; a chip takes the same floorplan for
either. They differ in their cells, placement, clock trees and routes, and so
in their GDS, netlists, parasitics and timing views: use each grade's hand-off
as a whole and never mix a lane of one grade with a top of the other. Since
release 1.4 the 1.0 GHz range top, like the 1.1 GHz one, has its own cells: a
chip that took release 1.2's 1.0 GHz range revision keeps its floorplan, pins,
bump table and lanes, and takes the top's new GDS, netlist, SPEF, timing views
and spare list.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - ``clk``
     - 1.0 ns
     - 0.909 ns
   * - ``s_axis_*`` budget outside the block
     - 400 ps
     - 400 ps
   * - ``mN_axis_*`` budget outside the block
     - 450 ps
     - 450 ps
   * - ``scan_clk``, every port in shift
     - 10 ns; 2.0 ns
     - 10 ns; 2.0 ns
   * - Lane inputs: the top's share ahead of the lane (setup)
     - 600 ps
     - 600 ps
   * - Lane outputs: the top's share after the lane (setup)
     - 600 ps
     - 620 ps
   * - Lane inputs: least delay the top must give (hold)
     - 0 ps
     - ``stall`` 30 ps, ``bc_part_start`` 25 ps, ``bc_row_valid`` and
       ``bc_valid`` 10 ps, ``bc_peer_start`` and ``bc_config`` 5 ps, others 0
   * - Hand-off folders (section Hand-off)
     - ``build/handoff/lane``, ``top``, ``lane_range``, ``top_range``
     - ``build/handoff/lane_g1100``, ``top_g1100``, ``lane_range_g1100``,
       ``top_range_g1100``

The chip keeps the top's port budgets in ns for both grades, since the
scanner and the writer do not get faster with the engine: at 1.1 GHz the
``s_axis_*`` ports leave the block 509 ps of each cycle and the ``mN_axis_*``
ports 459 ps. The lane budgets are internal to the engine; they are listed
because a lane's timing views hold them, and the 1.1 GHz top relies on its
own hold repair for the least delays in the table.

Spare cells and metal-only changes
==================================

Both levels of both revisions carry spare cells for a change after the base
layers are committed (specification, section Spare cells): 39 groups in each
lane (585 cells, no logic cell more than 15 um from a group) and 35 at the top
along the strip and the horizontal channel (512 cells, no cell more than 25 um
from a group). Each group holds two NAND2, two NOR2, two inverters, an AOI22,
an OAI22, an AO22, an XOR2, an AO32, two buffers, a hold buffer and a scan flop,
with its own tie cells, less the flop in the top's channel. The spares are named ``spare_*``, their inputs are tied
low and their outputs open, they sit outside the scan chains, and every hand-off
folder lists them with their placement (``wfe_lane_spares.txt``,
``wfe_top_spares.txt``). A lane's spare flop is clocked from the nearest leaf of
the free-running tree, a top's from the nearest gated leaf. An equivalence or
LVS flow of the integrator's own must take them as cells whose outputs load
nothing.

A change of a lane or of the top is made on its spares alone by ``make
metal-eco`` (specification, section Metal-only ECO). It changes no instance, so
the base layers stay as delivered. A changed lane keeps its abstract, and the
top takes the changed lane's GDS, netlist, SPEF and timing views without a new
layout of its own. A changed top may take its own free spares, move pins of its
own cells between nets, and route the touched nets on M2 to M7; the lanes'
instances, GDS and views, the grid on M8 and M9, the pins and every placed cell
stay as delivered, so the chip receives a new top GDS, netlist, SPEF and timing
views and nothing else. A metal fix goes to every grade's masks, so the same
edit is made and checked on each grade's top.

What is not signed off
======================

Both revisions of both grades are signed off at both levels, all eight configurations in release 1.5's
run of record with sign-off's release bars (run record Release 1.5). The range revision's lane fills
54.50% (1.0 GHz) and 54.81% (1.1 GHz) of the fixed outline against the 55% for which it was sized. The
trial changes of the metal-only stage belong to neither revision and are not delivered. Timing figures
that involve the frame-buffer macros rest on their typical-only view with a 10% derate and are
estimates, so the macros' own characterisation is still to be signed off. The range revision
awaits approval of its null and overflow rules.
