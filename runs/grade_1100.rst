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
