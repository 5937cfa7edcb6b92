Range lane
==========

The range revision's lane was built from the patch in ``eco/range/`` (72f3638) on the frozen
base lane and taken through its whole sign-off with ``--record``. Every check passes but the
utilization goal::

    FAIL  goals        5 of 6 items passed, 0 s
            fail utilisation_pct: 61.769 (at most 55)
    SIGNOFF FAIL wfe_lane-range (not signed off): 28 passed; failed: goals

Start
-----

The layout starts from the base lane's database after its power grid (``build/lane/pdn.odb``).
It is the last stage that holds only what must stay fixed: outline, rows, tracks, pins, the
eight macros, the taps and the grid. Nothing in it is placed from the netlist, so the range
netlist is linked and the base's floorplan read onto it, and the base stage scripts then run
unchanged from placement on. A later start would bring the base netlist's placement, which
synthesis names do not carry over; an earlier one would draw the grid again. With an empty
patch the placed range lane was identical to the base's. The frozen check passes on pins, pin
order and outline, and ``make check-floorplan-range`` finds rows, macros, pins and grid equal
to the base revision's at both levels.

Timing
------

The frame-boundary loop was pipelined until placed setup at SS matched the base: +84.1 ps
against +82.0 ps. The worst paths after placement were ``count6`` at +84 ps, the walk loop
(key macros, compare, address registers) at +92 ps and ``result8`` at +100 ps. Reading the sum
macros one cycle after the key macros gained about 60 ps on the walk loop. After the tree and
hold repair the margin fell to +43.9 ps, and sign-off reads +42.3 ps.

Area
----

The range logic came to 34,371 cells at synthesis, 32% over the base lane's 26,055, where the
plan took 8%. Most of it is the three-beat skid of 1,194 flops that review case SR-1 requires,
the 16 compares of the walk and the kind 3 selects. At the fixed outline the lane fills 61.77%,
against the 55% it was sized for at RTL freeze. It routes with no violation at this density.
The miss stood in the pending list and left the range top's check of levels open, until the
changes in the run record Range lane area brought the lane to 54.26%.

=====================================  ===============  ===============
Figure                                 Base lane        Range lane
=====================================  ===============  ===============
Cells at synthesis (sign-off count)    26,055           34,371
Flops (scan)                           7,433            9,027
Scan chains                            12 x 620         12 x 753
Cell area                              5,438 um^2       6,953 um^2
Utilization                            51.68%           61.77%
Setup at SS (sign-off)                 +104.7 ps        +42.3 ps
Hold at FF (sign-off)                  +10.9 ps         +10.1 ps
Clock latency, skew at SS              217, 20 ps       239, 33 ps
Static drop                            0.45%            0.27%
Power (workload run)                   66.1 mW          68.6 mW
Coverage, lines and branches           100%, 100%       99.5%, 98.9%
Mutants caught, all and control        90%, 95%         90%, 95%
ROWS workload                          1.0, 11 cycles   1.0, 11 cycles
RANGE rate case                        not supported    0.339 beats/cycle
=====================================  ===============  ===============
