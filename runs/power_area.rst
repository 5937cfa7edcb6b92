Power and area recovery
=======================

Release 1.0 met every target, but each lane drew 66.1 mW in the workload run, of which the
eight frame-buffer macros took 44.1 mW of Liberty power, and hold repair was the largest group
of cells with no function: 5,753 cells in the base lane, 5,101 in the range lane and 4,554 in
the base top. This record covers release 1.1, which recovers both on the same floorplan, pins,
macro placement and power grid. Figures marked release 1.0 are from a clean rebuild of
18aee47 in a fresh clone, whose four sign-off runs gave SIGNOFF PASS with the README's
figures.

Frame-buffer macro clocks
-------------------------

Each macro's Liberty charges 1.345 pJ for every rising and every falling edge at ``rclk`` and
at ``wclk``, whatever its enables, so a macro on the free-running clock drew 2.69 mW at each
clock pin, 5.38 mW in all, and the sign-off power check adds the 1.2 mW per macro that the
requirements fix. The RAM wrapper now clocks each port through a clock gate of its own,
enabled by the port's enable (specification, sections Frame buffer and Range revision,
Frame-buffer clocks).

The key macros are not idle in the base revision of this design: besides the keys and peer
indexes that only the range revision reads, they hold bits 64 to 72 of each running sum, which
every moving sum reads. The base revision therefore gates all eight macros with one enable
register, which is 1 only in the cycles that write a kind 1 SUM beat's rows and read its heads.
No other function reads the buffer, and a configuration beat starts a partition, so rows
written under other words were never read. In the range revision the key macros are written
for kind 1 SUM and kind 3 rows and the sum macros only for kind 1 SUM and kind 3 SUM rows. Each
term of the range enables was removed in turn on a copy of the range RTL, and each copy failed
range testbench runs (rate, banks, walks, keys and mixed) with 44 to 195 errors:

==============================================  =============================
Term removed                                    Range runs failing
==============================================  =============================
sum read during a walk                          rate, banks, walks, keys, mixed
key read during a walk                          rate, banks, walks, keys, mixed
key write of kind 3 rows                        rate, banks, walks, keys, mixed
sum write of kind 3 SUM rows                    rate, banks, walks, keys, mixed
key read as a kind 3 beat enters stage 7        rate, banks, keys, mixed
==============================================  =============================

In the workload run lane 0's read and write clocks now toggle at 8.6% of the clock's edges
(activity of ``u_buffer.g_bank[0].u_key.u_read_gate``), which is 0.23 mW at each clock pin
in place of 2.69 mW.

==========================  ===========  ===========  ===========  ===========
Power, workload run (mW)    Base 1.0     Base 1.1     Range 1.0    Range 1.1
==========================  ===========  ===========  ===========  ===========
Total                       66.12        26.39        67.17        27.54
Macros, with 1.2 each       53.70        14.35        54.02        14.36
Sequential                  5.40         5.28         5.59         5.57
Combinational               4.64         4.41         5.05         5.06
Clock network               2.37         2.35         2.51         2.55
Leakage (in the above)      1.49         1.52         1.60         1.66
==========================  ===========  ===========  ===========  ===========

Lane figures are from the lanes' sign-off power check at SS. The 16 clock gates take a
lane's macro clock pins off the tree. They leave the tree while it is built and hang on two
trunk buffers, west and east, fed from the tree's first-level net, which brings the macros
closest to 40 ps ahead of the registers' mean arrival. A gate of the wrapper's size (ICGx2)
took 66 ps to drive the macro pin's 25 fF, so the flow sizes the 16 macro gates to ICGx5. One
trunk for all 16 gates left the macros 9 ps later, and one trunk for each of the four
channels 21 ps later, than the two trunks. The macro clock report (``make
macro-clocks-lane``, FF, final layout) gives, for the base lane, macro clock arrivals of 97.6
to 102.8 ps (early) against a mean register arrival of 124.3 ps, 13 to 34 ps of skew to the
registers that drive each macro's inputs, and a worst hold slack of +16.4 ps at a macro input.
For the range lane it gives 26 to 31 ps of skew and +21.1 ps.

Lane hold delay cells
---------------------

Every cell that hold repair added (named ``hold``, whatever its later size) is counted, and
each is traced to its worst fast-corner hold path by ``flow/hold_classes.tcl``. Counted so,
release 1.0's base lane held 5,753 such cells: 4,191 BUFx2 and 1,562 that setup repair had
sized up to BUFx4, of which the earlier records counted only the first. Release 1.1's columns are
counted on the layouts of the release run (21516b7).

==================  ===========  ===========  ===========  ===========
Class               Base 1.0     Base 1.1     Range 1.0    Range 1.1
==================  ===========  ===========  ===========  ===========
Scan hops           4,057        287          3,580        242
Ports               1,259        759          1,026        782
Other stages        298          591          444          691
Macro inputs        139          329          51           201
Total               5,753        1,966        5,101        1,916
Goal                2,095                     2,552
==================  ===========  ===========  ===========  ===========

Scan hops. The chains are stitched by clock-gate branch (specification, section Scan and
clock gating): the 32 groups of the base lane (38 of the range lane) are walked whole, and
the twelve chains (564 to 699 flops in the base lane, 532 to 668 in the range lane) pass from one branch to the next only
where a group ends. The partition first gave a longest chain of 834 flops, over the limit of
800, until groups over a quarter of the mean chain were cut into pieces.

Ports. The broadcast inputs are budgeted from the registers' mean arrival, and the input
registers sat on a gated branch 22 ps after it, so each input bit took two or three cells.
That branch's gate is now fed from the tree's first-level net, 14 ps ahead of the mean at FF.
Fed from the clock pin itself (40 ps ahead), the ports' class fell to 67 cells but the copies
of the input registers into stage 5 took 1,668, and setup lost 47 ps. The flow also gave port
paths 2.5 ps of extra hold margin on the belief that they read worse with both corners loaded;
their slacks read the same with one corner and with both (value4, key4 and a macro input were
compared), so that allowance was dropped, which took 188 cells.

Other stages and macro inputs rose. The macros now come about 24 ps ahead of the registers'
mean arrival in the final layout (97.6 to 102.8 ps against 124.3 ps at FF), where release 1.0's
came about 44 ps ahead (84 to 85 ps against 129.2 ps), since the clock gate adds its delay to
a path that was already fed from the first level of the tree. The skew from the macros to
the registers that drive them fell from 30 to 42 ps to 13 to 34 ps, and the macro inputs took
329 cells against 139. The input registers also launch earlier into stage 5. A skew bound of
15 ps in place of 30 took 606 cells out of these two classes (3,082 to 2,452 in all, before the
input branch moved), and a bound of 10 gave the same tree.

Setup. Release 1.0's lane came out at +104.7 ps at sign-off with repair to a 20 ps margin.
The new trees left it at +54 ps in the flow, because repair had nothing to do above 20 ps; a
100 ps margin at the tree stage brings it to +98.0 ps in the flow and +96.1 ps at sign-off. The
worst path is now the port ``bc_valid`` into the input registers' clock gate, which the early
branch shortens.

Top: correlation with sign-off
------------------------------

Release 1.0 held paths into the lanes to 25 ps over the specification's 8 ps, because sign-off's
extraction read the lanes' clock branch up to 33 ps slower than the flow's. Both extractions were
compared on the release top: sign-off's was repeated with its own settings from the flow's DEF (the
same R, C and Elmore delay on every branch net as its parasitics file), and resistance and
capacitance per layer were fitted over 3,000 nets of the branch and the broadcast wires.

=====  ===========  ===========  ===========  ===========
Layer  R flow       R sign-off   C flow       C sign-off
       (ohm/um)     (ohm/um)     (fF/um)      (fF/um)
=====  ===========  ===========  ===========  ===========
M2     29.71        29.71        0.210        0.174
M4     18.03        18.04        0.201        0.194
M5     18.98        18.99        0.217        0.202
M6     11.88        11.88        0.207        0.207
M7     12.51        12.51        0.142        0.139
=====  ===========  ===========  ===========  ===========

Vias read about 0.6 ohm more at sign-off (3 to 7%), and both timers agree within 1.7 ps when given
the same parasitics. The difference lies in how a long straight wire is cut: the flow's extraction
splits it into pieces of about 49 ohm and spreads its coupling along them, while sign-off's takes each
straight shape as one resistor with all of its coupling on the far node. On the 142 um M7 run of lane
1's branch the totals agree (2,119 against 2,128 ohm, 30.0 against 30.6 fF) but the Elmore delay
does not (31.0 against 51.8 ps). The flow's extraction has no setting that lumps a wire so (its
resistance bound and its older engine versions were tried), so the layout was changed instead: every
net of the lanes' branch takes a rule of triple spacing, which cuts the coupling that the lumping
misplaces (30.0 to 20.1 fF on that net). A double-width rule was dropped, because the router tapers
it to the default width while the estimates before routing take the full width.

=========  ============  ============  ============  ============
Lane pin   Gap at SS,    Gap at SS,    Gap at FF,    Gap at FF,
           release 1.0   new branch    release 1.0   new branch
=========  ============  ============  ============  ============
u_lane0    +6.3          +3.9          +7.2          +4.4
u_lane1    +22.2         +6.4          +22.0         +6.7
u_lane3    +20.6         +10.4         +20.1         +10.6
u_lane5    +23.1         +10.2         +22.1         +10.0
u_lane7    +33.4         +15.8         +31.6         +15.0
=========  ============  ============  ============  ============

Gaps are sign-off's arrival less the flow's, in ps, on layouts of the top built on release 1.0's
lanes (lanes 2, 4 and 6 lie between). Paths into the lanes are now held to 17 ps, the largest gap at
FF measured with the new branch (17.1 ps on the first such layout), in place of 33
(``flow/top/lane_hold.tcl``, both revisions).

Top: the strip's tree
---------------------

Synthesis had mapped the clock mux to a product of three sums, the third (clk + scan_clk) a
consensus term, so each clock reached the tree by two arcs, 18 and 35 ps at FF. Launch took the
fast arc and capture the slow one, and no common-path credit covered the gap, since the paths part
at the mux's inputs. The tree stage now replaces the cell by the two-term OA22x2, which relies on
``scan_mode`` changing only while both clocks are stopped, as the integration notes require. That
alone took the repair stage from 3,258 hold cells to 1,920. The tree builder also takes leaf
clusters of up to 64 registers within 60 um, which removes one level.

A spine of the mux's and the gates' nets on the upper layers was tried: the tree builder then
built each net alone and left the branches unbalanced (registers from 270 to 410 ps at SS, 4,138
hold cells), so it was dropped. Other tree settings tried at the repair stage gave 2,074 to 2,624
cells against 1,883 with the chosen clusters.

Top: scan inputs of the slices
------------------------------

Global routing gave the slices' scan inputs a 15 ps margin for flat timing, 712 cells in release
1.0. Flat timing and the top alone were compared end by end on the release layout: all 4,531 hops
into slice scan inputs read alike (0.0 ps), and only a path from a scan port read 2.4 ps worse flat.
The wider margin now applies only to slice scan inputs fed from a lane's pin, of which this netlist
has none.

Top: hold cleanup
-----------------

Hold repair works stage by stage on the parasitics of its stage. A new stage after the repair on
extracted wires takes out, along each chain of hold cells, every cell whose removal leaves the
worst fast-corner hold slack through the chain 2 ps over its margin, routes the joined nets again
and runs the repair on extracted wires once more (``flow/top/recover.tcl``). On the release 1.0 top
flow with the new lanes it took out 1,645 of 4,945 cells (3,517 in the final top against 5,125).
With the tree and branch above, the repair leaves far less to take: 145 of 2,095. The range top
keeps the base top's frozen placement and cells, so it fills the repaired database without this
stage. The kit's hold buffers have coarse delays (HB4xp67 about 34 ps at FF), so many ends keep 20
to 35 ps of slack that no removal can give back.


Top hold delay cells
--------------------

Counted as for the lanes; release 1.1's columns are the layouts that the release run rebuilds.

==============================  ===========  ===========  ===========  ===========
Class                           Base 1.0     Base 1.1     Range 1.0    Range 1.1
==============================  ===========  ===========  ===========  ===========
Ingress inputs (``s_axis``)     1,883        1,750        1,883        1,750
Scan hops                       1,144        72           1,144        73
Stages of the strip             843          88           843          88
Broadcast into the lanes        565          18           774          81
Scan, enable and reset ports    99           11           123          36
Result outputs and ``tready``   20           11           20           11
Lane outputs into the slices    0            0            0            0
Total                           4,554        1,950        4,787        2,039
Goal                                         2,277                     2,393
==============================  ===========  ===========  ===========  ===========

The ingress inputs are now nearly all that is left. Their port budget counts from the
registers' mean arrival with no credit for the common clock path, so each input pays for the
derate of the tree, and the 519 inputs take 3.4 cells each on average (881 HB3xp67 and 429
HB4xp67 among them), on their paths into both the skid and the output register of the ingress
buffer.

Sign-off
--------

The clean release run of 21516b7 (run record Release sign-off, section Release 1.1) signed off
all four levels. Against release 1.0: setup at SS +96.1 ps (104.7) in the base lane, +86.8 ps
(50.2) in the range lane, +101.4 ps (72.1) in the base top and +63.1 ps (71.8) in the range top,
which is 8.7 ps lower; hold at FF +9.4 to +10.9 ps; workload power 26.4, 27.6, 229.5 and 239.4 mW
against goals of 48, 50, 405 and 421 mW; hold delay cells 1,966, 1,916, 1,950 and 2,039 against
goals of 2,095, 2,552, 2,277 and 2,393.

What was tried and dropped
--------------------------

* The macro trunk fed from the clock pin: two trunk buffers on the pin's net came 17 ps later
  than on the first-level net.
* The input branch 20 ps ahead of the mean (the first-level net through one buffer): 2,332
  cells, setup +67.1 ps in the flow.
* Hold repair at the tree stage only below -10 or -25 ps, leaving the rest to the routed
  repair: 2,283 and 2,317 cells, since the late repair overshoots more on port paths.
* A setup margin of 115 ps: the same +98 ps as 100.
* The range lane with the input branch moved ahead of the mean: 1,896 hold cells against 1,916,
  but its input setup rose by about 43 ps in its timing view, and the frozen range top missed
  setup by 20.7 ps on the broadcast into lane 3. The range lane keeps its branch as built.
* The release 1.0 rebuild used for the "before" figures ended with its range top's scan check
  failing to build its bench: the compiler crashed with a bus error while the machine ran out
  of memory. A rerun was stopped for the same reason; its four sign-off runs passed.
