==============================
1.1 GHz grade (release 1.3)
==============================

The 1.1 GHz grade builds both revisions at both levels with the functional clock at 909 ps on the 1.0 GHz
grade's outlines, pins, lane and macro places and power grid (specification, section 1.1 GHz grade). This
record holds the reading of release 1.2's layouts at 909 ps, the lane boundary measurement that set the lane
budgets, the grade's flow and sign-off, and what the grade costs against the 1.0 GHz grade.

Release 1.2 at 909 ps
=====================

Sign-off's slack check alone (``signoff run ... --only slack``) on release 1.2's layouts, made in a clean
clone of 5845731, with configurations that differ from release 1.2's only in the grade's limits and
constraints (the lanes' budgets then still 600 ps and a hold budget of 0):

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Level
     - Setup at SS
     - Hold at FF
     - Peak of one process
   * - Base lane
     - +3.0 ps
     - +8.7 ps
     - 1.7 GB
   * - Range lane
     - +6.5 ps
     - +10.9 ps
     - 1.7 GB
   * - Base top
     - +13.4 ps
     - +9.2 ps
     - 2.3 GB
   * - Range top
     - -42.7 ps
     - +9.2 ps
     - 2.3 GB

The worst endpoints of each level in the functional mode at SS, grouped by cause (``make paths-g1100-before``:
scripts/path_list.tcl lists the 3,000 worst endpoints from the flow's timing of the final database and its
parasitics, scripts/path_groups.py groups them). Figures are the flow's reading, which lies within a few ps of
sign-off's:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Group
     - Base revision
     - Range revision
   * - Lane ports
     - +2.4 ps (724 endpoints), ``bc_valid`` to ``u_input_gate.u_icg/ENA``
     - +5.9 ps (1,899), ``bc_valid`` to ``g_skid[0].u_gate.u_icg/ENA``
   * - Frame-boundary loop
     - +81.0 ps (8), ``control5[2]`` to ``u_frame.read_address6[6]``
     - +5.2 ps (206), ``key6[32]`` to ``u_frame.threshold7[63]``
   * - Frame-buffer read
     - +20.8 ps (166), ``u_buffer.g_bank[0].u_sum.u_macro/rdata_out[2]`` to ``u_moving.result8[235]``
     - +36.9 ps (194), ``u_buffer.g_bank[1].u_key.u_macro/rdata_out[1]`` to ``u_moving.g_head[1].subtrahend_held[70]``
   * - Cross-beat scan carry
     - +16.0 ps (589), ``part_start5[0]`` to ``u_scan.running6[53]``
     - +11.4 ps (414), ``beat4[77]`` to ``u_scan.prefix5[224]``
   * - Deque
     - +19.0 ps (13), ``u_deque.value6[130]`` to ``u_deque.member[9]``
     - +40.9 ps (6), ``control6[50]`` to ``u_deque.member[8]``
   * - Moving window
     - +22.8 ps (492), ``u_moving.read_bank7[9]`` to ``u_moving.result8[187]``
     - +10.6 ps (279), ``control6[39]`` to ``u_moving.result8[243]``
   * - Result
     - +96.4 ps (1,008), ``u_result.flushing`` to ``u_result.middle_count[45]``
     - +100.1 ps (2), the same path
   * - Top ports
     - +39.2 ps (2,612), ``m2_axis_tready`` to the slice's skid gate
     - +39.1 ps (2,338), the same path
   * - Broadcast into the lanes
     - +17.5 ps (293), ``u_broadcast.bc_key[115]`` to ``u_lane5/bc_key[115]``
     - -38.9 ps (545), ``u_broadcast.bc_part_start[2]`` to ``u_lane3/bc_part_start[2]``
   * - Result spine
     - +54.0 ps (12), ``u_lane7/hold_req`` to ``stall``
     - +24.1 ps (36), ``u_lane5/res_data[54]`` to ``g_result[5].u_slice.out_beat[54]``
   * - Top's own logic
     - +86.8 ps (85), ``u_ingress.skid_select`` to ``u_ingress.out_beat[58]``
     - +86.8 ps (83), the same path

Scan shift runs at 10 ns in both grades and was not listed by path; sign-off's slack check in the shift mode
passed on every level above.

Lane boundary
=============

Flat timing of release 1.2's base top with its eight lanes (``make lane-boundary`` after ``make
check-flat-timing``, scripts/lane_boundary.tcl, period 1000 ps) measured, for each lane port bit, the data's
arrival at the lane's pin less the mean clock arrival at that lane's registers (inputs: the largest at SS and
the least at FF over the eight lanes) and the top's time after an output pin (at SS). By port, the worst bit:

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22

   * - Port
     - Bits
     - Top's share at SS (setup)
     - Least delay at FF (hold)
   * - ``bc_key``
     - 128
     - 711.3 ps (lane 5)
     - -7.5 ps (lane 5)
   * - ``bc_part_start``
     - 4
     - 680.5 ps (lane 3)
     - +32.8 ps (lane 4)
   * - ``bc_row_valid``
     - 4
     - 677.4 ps (lane 3)
     - +18.2 ps (lane 4)
   * - ``bc_value``
     - 256
     - 657.9 ps (lane 1)
     - -16.9 ps (lane 5)
   * - ``bc_peer_start``
     - 4
     - 632.8 ps (lane 1)
     - +13.5 ps (lane 6)
   * - ``bc_valid``
     - 1
     - 588.4 ps (lane 1)
     - +15.8 ps (lane 4)
   * - ``stall``
     - 1
     - 569.8 ps (lane 1)
     - +36.4 ps (lane 5)
   * - ``bc_last``
     - 1
     - 431.8 ps (lane 1)
     - +1.9 ps (lane 5)
   * - ``bc_config``
     - 1
     - 411.2 ps (lane 1)
     - +11.3 ps (lane 4)
   * - ``rst_n``
     - 1
     - 280.0 ps (lane 5)
     - -13.4 ps (lane 1)
   * - ``res_ready``
     - 1
     - 182.0 ps (lane 7)
     - -6.9 ps (lane 5)
   * - ``hold_req`` (output)
     - 1
     - 636.3 ps (lane 7)
     -
   * - ``res_data`` (output)
     - 256
     - 576.0 ps (lane 5)
     -
   * - ``res_valid`` (output)
     - 1
     - 504.4 ps (lane 7)
     -
   * - ``res_user`` (output)
     - 25
     - 446.2 ps (lane 7)
     -
   * - ``res_last`` (output)
     - 1
     - 377.2 ps (lane 5)
     -

``lane_id``, ``scan_en``, ``scan_in`` and ``scan_out`` carry no timed path in the functional mode. The top
already takes more than the 1.0 GHz budget of 600 ps on several inputs and one output, where the lane's side of
those paths is short, so the grade keeps the top's 600 ps ahead of an input, gives it 620 ps after an output,
and takes the 91 ps from the lane's share. Where the top's least delay is above 0, the lane's input hold
budget is that delay less 5 ps, rounded down to 5 ps (specification, section 1.1 GHz grade). The
measurement is of the 1.0 GHz top; the grade's top is held to the budgets by its own hold repair against the
lanes' timing views, and flat timing checks the two together.

Weakness: the lane's sign-off reads its input budgets against one mean arrival for all eight copies, while the
measured least delays vary by lane; the budget is the least over the lanes.

The grade's flow
================

Each stage's reading at SS, from the flow (commit 8862188, main build; make g1100). The base lane read
-7.6 ps after the tree, -0.8 ps after global route and +6.4 ps in its final layout; the range lane +19.7 ps;
the base top +3.2 ps after repair, +32.9 ps after global route and +60.6 ps in its final layout, with 2,049
hold cells; the range top, placed on the base top's floorplan with the range lanes' views, +78.7 ps with
2,123 hold cells. Sign-off's slack check on these layouts read +8.9 ps setup and +10.9 ps hold (base lane),
+25.3 ps and +1.7 ps (range lane), +64.0 ps and +8.7 ps (base top), +78.7 ps and +9.5 ps (range top).

The first reading of the lanes failed hold in scan shift (-7.8 ps from ``stall``, -16.1 ps from
``bc_part_start``): the lanes' input hold budgets had been given to the functional mode only, though the top's
wires are the same in both modes. They now hold in both (commit 8862188).

Release 1.3 run
===============

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder, started at 8862188. Its
first pass rebuilt the 1.0 GHz grade's four layouts and found them equal to release 1.2's (24 of 24 files,
``make check-layouts-g1000``), then stopped in the 1.1 GHz grade: two makes had run side by side over the
lane's stages, and one removed the other's new stamp, so the range lane's build failed. The make rules were
mended (4775e01: each grade's layouts in one make, then the sign-off runs side by side without prerequisites),
and a second start, at 4775e01, found the sign-off of the grade's workload power on a 1 ns bench clock, which
sign-off's power check refuses for a 909 ps mode; the grade's power runs now clock the bench at 0.909 ns
(792ec2a). The run was then started again in the same clone and build folder at 792ec2a and completed in one
pass (71.7 minutes): finished stages stood by their content stamps, the 1.0 GHz layouts were checked again
(24 of 24 equal), and every sign-off run and own check ran anew.

Verdicts: SIGNOFF PASS for ``wfe_lane_g1100-base``, ``wfe_lane_g1100-range``, ``wfe_top_g1100-base`` and
``wfe_top_g1100-range``. Own checks of both revisions, all passing: scan shift (lane 14 of 14 items, top 117 of
117, each revision), reset from X (51 of 51), flat timing of each top with its eight lanes in both modes
(base: func setup +46.2 ps and hold +10.1 ps, shift +6,808 ps and +10.1 ps; range: func +19.7 ps and +10.1 ps,
shift +6,917 ps and +10.1 ps), SLVT share (6.8%, 1.4%, 13.4%, 1.6%), drop shares (base: lane 0.387%, top
1.473%, 1.795% together; range: lane 0.293%, top 1.343%, 1.636% together), hold cells (2,078, 2,049, 1,979, 2,123 against 2,095, 2,277,
2,552, 2,393), spares (7 of 7 items at each of the four levels) and the floorplan comparison of each of the
grade's four final layouts with the 1.0 GHz grade's (4 of 4 items each: outline, macros and lanes, pins, grid).

Cost of the grade
=================

Generated by ``python3 scripts/grade_cost.py`` from release 1.2's run (5845731, the 1.0 GHz grade) and this
run (the 1.1 GHz grade); the all-lanes SUM power of the grade comes from ``make power-sum-g1100`` on the main
build at 792ec2a, whose four final DEFs are byte for byte those of this run; the worst path of each group is
the flow's reading (``make paths-g1100-before``, ``make paths-g1100``), the other figures sign-off's and the
own checks'.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Figure (1.0 GHz / 1.1 GHz)
     - Base lane
     - Base top
     - Range lane
     - Range top
   * - Cells placed
     - 31,248 / 31,876
     - 31,874 / 32,781
     - 38,500 / 38,865
     - 32,397 / 33,013
   * - SLVT share
     - 4.5% / 6.8%
     - 1.0% / 1.4%
     - 11.2% / 13.4%
     - 1.0% / 1.6%
   * - Utilization
     - 49.90% / 50.30%
     - - / -
     - 54.50% / 54.74%
     - - / -
   * - Hold delay cells
     - 1,610 / 2,078
     - 1,579 / 2,049
     - 1,880 / 1,979
     - 1,588 / 2,123
   * - Clock insertion at SS
     - 218 ps / 224 ps
     - 372 ps / 349 ps
     - 229 ps / 228 ps
     - 372 ps / 391 ps
   * - Setup at SS
     - +94.0 ps / +8.9 ps
     - +104.4 ps / +64.0 ps
     - +97.5 ps / +25.3 ps
     - +48.3 ps / +78.7 ps
   * - Hold at FF
     - +8.7 ps / +10.9 ps
     - +9.2 ps / +8.7 ps
     - +10.9 ps / +1.7 ps
     - +9.2 ps / +9.5 ps
   * - Power, workload
     - 26.3 mW / 28.2 mW
     - 228.7 mW / 246.0 mW
     - 27.9 mW / 29.6 mW
     - 241.3 mW / 257.1 mW
   * - Power, all lanes kind 1 SUM
     - 66.6 mW / 72.5 mW
     - 557.2 mW / 607.8 mW
     - 68.4 mW / 74.2 mW
     - 572.4 mW / 621.0 mW
   * - Worst path of each group at 909 ps (release 1.2's layout / the grade's)
     - ports +2.4; frame-boundary loop +81.0; frame-buffer read +20.8; cross-beat scan carry +16.0; deque +19.0; moving window +22.8; result +96.4 / ports +4.7; frame-boundary loop +146.0; frame-buffer read +92.1; cross-beat scan carry +46.1; deque +48.3; moving window +88.3; result +120.1
     - ports +39.2; broadcast into the lanes +17.5; result spine +54.0; other +86.8 / ports +65.8; broadcast into the lanes +147.2; result spine +112.8; other +203.8
     - ports +5.9; frame-boundary loop +5.2; frame-buffer read +36.9; cross-beat scan carry +11.4; deque +40.9; moving window +10.6; result +100.1 / ports +39.2; frame-boundary loop +19.7; frame-buffer read +81.4; cross-beat scan carry +24.4; deque +32.7; moving window +68.6; result +125.6; other +124.8
     - ports +39.1; broadcast into the lanes -38.9; result spine +24.1; other +86.8 / ports +85.3; broadcast into the lanes +107.2; result spine +90.4; other +225.6

The grade's range top reads +78.7 ps at SS, more than its base top: it places, sizes and routes its own cells
with the range lanes' views, where the 1.0 GHz range top repairs the frozen base top's layout.

Lane input hold cells
=====================

Delay cells of hold repair on the lanes' input paths, by port (``python3 scripts/hold_ports.py`` on the hold
tables of ``make check-hold-cells``; 1.0 GHz from release 1.2's run, 1.1 GHz from this run):

::

    input                  base_1000      range_1000       base_1100      range_1100
    bc_config                      1               2               2               3
    bc_key                       110             262             136             357
    bc_last                        1               1               2               3
    bc_part_start                  1               6               0               1
    bc_peer_start                  4               8               6              12
    bc_row_valid                   4               7               4               5
    bc_valid                       1               1               1               0
    bc_value                     305             495             506             818
    lane_id                        7               4               9               3
    res_ready                      2               1               2               1
    rst_n                          2               2               3               1
    scan_en                        1               0               0               0
    scan_in                       24              11              28               5
    stall                          1               2               0               0
    all inputs                   464             802             699            1209

Where the grade's budgets let an input count on the top's delay (``stall``, ``bc_part_start``, ``bc_valid``),
its cells fell to 0 or 1. ``bc_key`` and ``bc_value``, which the top's wires do not cover, hold most of the
cells, and more of them at 1.1 GHz, where setup repair has sped up the paths from those pins: 136 and 506 in the
base lane against 110 and 305, and 357 and 818 in the range lane against 262 and 495.

Memory
======

Peak resident memory of each run's process tree, sampled every 2 s from beside the run (scripts/memory.py
watch; build/memory/ of this run): base lane 15.94 GB (866 s), range lane 16.43 GB (882 s), base top 22.92 GB
(2,543 s), range top 22.64 GB (2,599 s). Release 1.2's slack-only runs at 909 ps took 1.7 GB (lanes) and
2.3 GB (tops) in their largest process. The lanes ran side by side with 16 GB reserved each, and the tops with
20 GB each, beside 4 GB of other work and within the 47 GB machine. flow/memory.cfg now reserves the measured
peaks, rounded up (17 GB a lane, 23 GB a top), so the next whole sign-off runs the two tops one after the other:
side by side they would need 46 GB, over the 43 GB that the gate allows.

Hand-off
========

``make handoff`` in the same clone after the run wrote ``build/handoff/lane_g1100``, ``top_g1100``,
``lane_range_g1100`` and ``top_range_g1100``: database, DEF, GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, the flow's SDC and the constraints of both modes and three corners as sign-off applied them, setup and
hold reports at SS and FF, the drop reports of both supply nets, the spare list and SHA256SUMS. Its first
attempt wrote the 1.0 GHz folders instead, because a second rule for ``handoff`` in the top's rules added their
targets; that rule is gone.
