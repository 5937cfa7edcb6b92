Top hold repair
===============

The top's hold repair took 9,852 delay cells at the repair stage and 10,130 in the routed
top, in a netlist of 16,810 cells. Each cell was traced to the worst fast-corner path through
it and counted by that path's start and end. The layout was rerun from placement with the
lane's frozen views at SS and FF and the same netlist, floorplan and grid.

Causes
------

The tree had the lanes' clock pins among its sinks. It spanned the whole die as an H-tree and
reached the strip's registers through 14 to 16 buffers and a clock gate, because every
register had to wait for the pins of the north lanes plus the lane's own insertion delay of
214 ps at SS. The registers' mean arrival was 641 ps at SS and 415 ps at FF. On a path from a
port, the clock arrives at the reference pin of the port budget, which earns no credit for the
common path, so the derates of the whole tree counted (launch 404 ps early, capture 473 ps
late, at FF)::

    Startpoint: s_axis_tdata[100] (input port clocked by clk)
    Endpoint: u_ingress.skid_beat[100]$_DFF_P_
      404.2 ^ g_result[6].u_slice.skid_beat[123]$_DFF_P_/CLK (reference pin)
      427.7   data arrival time
      473.2 ^ u_ingress.skid_beat[100]$_DFF_P_/CLK
        0.0   clock reconvergence pessimism
      -57.7   slack (VIOLATED)

The scan chains were cut into ten vertical strips and walked across the strip, so most hops
joined flops of different clock gates, whose branches part well above the gate. The lanes'
results reached their slices through the lanes' clock pins, which branched off the tree at
its third level and arrived from 28 ps early to 6 ps late.

Fix
---

The scan flops are now grouped by the net at their clock pin (one group for each clock gate,
22 in all). Each group is walked whole in bands of ten rows, and the chains are cut from that
one order, so a chain crosses from one gated branch to the next only at a group's end.

The tree is built for the strip alone, with the lanes' clock pins taken off the net. The lanes
then get a tree of their own from the clock mux: a root buffer beside the mux, buffers at a
quarter and half of the strip's width, and one buffer at the strip's top edge under each
lane's pin, with a repeater in the horizontal channel for each north lane. The last buffer's
size is chosen so that the lane lands nearest 60 ps behind the strip's mean arrival. The
lanes cannot come earlier, since the far ones lie 420 um east of the mux, and lanes that are late
move hold from the lanes' results onto the broadcast into the lanes, where the longer wires
pay for most of it.

Classes
-------

=================================  ===========  ===========  ===========  ===========
Class (end of the path)            Base, repair Base, routed New, repair New, routed
=================================  ===========  ===========  ===========  ===========
Ingress inputs (``s_axis``)        2,133        2,133        1,588        1,588
Broadcast into the lanes           0            0            192          194
Lane outputs into the slices       1,987        2,211        0            0
Scan hops                          4,472        4,484        380          1,080
Stages of the strip (other)        932          969          875          911
Result outputs and ``tready``      310          313          22           87
Scan, enable and reset ports       18           20           19           39
Total                              9,852        10,130       3,076        3,899
=================================  ===========  ===========  ===========  ===========

The routed columns include the cells of global routing and of the repair on extracted wires.
Global routing pads the slices' scan inputs to a 15 ps margin for flat timing, which took 791
cells on the new chain order against 73 before.

Figures
-------

The base is the committed top (``build/top``). Routed figures are from the flow's extraction
of the detailed route, before the repair on extracted wires, and after it where marked.

===================================  ==================  ==================
Figure                               Base                New
===================================  ==================  ==================
Hold cells at repair                 9,852               3,076
Hold cells after routing             10,130              3,899
Setup WNS at SS, repair              +14.1 ps            +4.3 ps
Hold WNS at FF, repair               +15.7 ps            +11.8 ps
Setup WNS at SS, routed              +37.4 ps            +62.7 ps
Hold WNS at FF, routed               +11.3 ps            -7.4 ps (4 ends)
Hold WNS at FF, extracted repair     +11.1 ps            +10.4 ps
Registers' mean arrival, SS and FF   641 and 415 ps      404 and 253 ps
Register spread at SS (skew)         25.0 ps             13.4 ps
Port registers from the mean, SS     -18.6 ps            -8.2 ps
Lanes from the mean, SS              -28 to +6 ps        +77 to +186 ps
Worst clock pin slew at SS           35 ps               42 ps (a lane pin)
Global route overflow                0                   0
Router violations                    0                   0
===================================  ==================  ==================

The four ends under 0 at routing are the scan inputs that run straight from the ports into
``u_lane0`` and ``u_lane1``, later by the lanes' lateness; the repair on extracted wires
mends them with 24 cells.

Sign-off
--------

The layout was then rebuilt in the project's build with the lane's new views (the halved parking
queue) and signed off (run record Closure sign-off). Sign-off's extraction read the long wires of
the lanes' branch slower than the flow's and found 12 hold misses into the far lanes, so the
repair on extracted wires now holds paths into the lanes to 25 ps more, and the routed top
carries 4,554 delay cells, 55% fewer than the 10,130 before. Sign-off then passed with setup at
SS +72.1 ps, hold at FF +10.1 ps, clock skew 14.4 ps and port skew 9.6 ps.

The first clean build from a fresh checkout carried 5,498 delay cells. The top's lane views
were then found by wildcard and exported to the sub-makes of the whole run before the lane
existed, so that build used the placed lane's abstract and the slow view in place of the fast
one. Its classes::

    ingress inputs 1,875   broadcast into the lanes 1,414   scan hops 1,163
    stages of the strip 896   scan ports 125   result ready inputs 21   scan enable 4

With the views named by fixed paths (02e53d1) the release build reproduces this layout's 4,554
cells, setup and hold (run record Release sign-off). The broadcast class is the one that the
25 ps kept on paths into the lanes enlarges. A lane branch whose wires sign-off and the flow read
alike (more repeaters, shorter segments) would give most of it back, and has not been tried.

The largest class left is the ingress inputs. Their port budgets are measured from a reference
pin, which earns no credit for the common path, so each input still sees the derates of a 253 ps
tree at FF and the two arcs of the clock mux (17 and 33 ps), and most take two or three cells.

Reproduce
---------

``make gds-top`` builds the top from its synthesis with these scripts; the clock tree stage
prints each lane's buffer and its distance from the strip's mean arrival into its log.
