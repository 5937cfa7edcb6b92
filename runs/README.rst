Runs
====

One row for each run that decided something. Slack is at SS for setup and at FF for hold, in
ps, with 5% OCV and the clock uncertainty in. Before the clock tree the clocks are ideal and
the wires are estimated, so those figures only rank the RTL's paths. Area is the utilization
as the layout reports it (cells, taps and macros over the core).

The tables and the status that the top-level README held up to release 1.4 are kept as they were
in `readme_release14.md <readme_release14.md>`_; from release 1.5 the README holds only the run of
record's table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `lane_deque_depth`_ (DEQUE_DEPTH 16)
     - 2fbcd14
     - lane
     - placement
     - +54.3
     - 0
     - -9.9 (not repaired)
     - not routed
     - not routed
     - 62.5% of the first-estimate core
   * - `lane_deque_depth`_ (DEQUE_DEPTH 8)
     - c0a2168
     - lane
     - placement
     - +53.0
     - 0
     - -8.3 (not repaired)
     - not routed
     - not routed
     - 58.7% of the first-estimate core
   * - `lane_outline`_
     - 3413435
     - lane
     - clock tree, hold repair
     - +100.9
     - 0
     - +6.3
     - not routed
     - not routed
     - 52.15%
   * - `lane_routing`_ (macro columns on the strap grid)
     - 9316476
     - lane
     - detailed route
     - +73.3
     - 0
     - +5.7
     - 0
     - 0 (551 on M4 before)
     - 52.30%
   * - `lane_signoff_1`_
     - cb017aa
     - lane
     - whole sign-off
     - +79.0
     - 0
     - +5.7
     - 0
     - 0
     - 52.30%
   * - `lane_signoff_2`_
     - 5d451e2
     - lane
     - whole sign-off, SIGNOFF PASS
     - +97.9
     - 0
     - +10.4
     - 0
     - 0
     - 52.91%
   * - `top_channel`_ (logic in the horizontal channel)
     - 81712d9
     - top
     - placement, trial global route
     - not read
     - not read
     - not read
     - 22,908
     - not routed
     - strip 24.5%
   * - `top_channel`_ (channel kept free)
     - 786daed
     - top
     - placement, trial global route
     - +171 (+113 on routed estimates)
     - 0
     - not repaired
     - 511
     - not routed
     - strip 24.5%
   * - `top_routing`_
     - e3fac8e
     - top
     - detailed route, GDS
     - +71.9
     - 0
     - +11.3 (shift +8.4)
     - 0
     - 0
     - die 478.9 x 319.1 um
   * - `top_signoff_1`_
     - 1ff296e
     - top
     - whole sign-off, FAIL (ir, drc)
     - +50.3
     - 0
     - +11.3
     - 0
     - 6,295 (M4.W.3)
     - die 478.9 x 319.1 um
   * - `own_checks`_
     - 6e1be02
     - both
     - project checks on the routed layouts
     - +51.4 (flat)
     - 0
     - +8.8 (flat)
     - 0
     - not judged
     - SLVT 0.9% and 0.8%
   * - `top_signoff_2`_
     - 6e1be02
     - top
     - whole sign-off, drc open (tool row)
     - +57.6
     - 0
     - +11.4
     - 0
     - 6,295 (M4.W.3, tool row)
     - drop 1.89%

   * - `top_hold`_
     - 57229a7
     - top
     - detailed route, repair on extracted wires
     - +62.7 (flow)
     - 0
     - +10.4 (flow)
     - 0
     - 0
     - hold cells 10,130 to 3,899
   * - `closure_signoff`_ (lane)
     - e55d063
     - lane
     - whole sign-off, PASS
     - +104.7
     - 0
     - +10.9
     - 0
     - 0
     - 51.68%
   * - `closure_signoff`_ (top)
     - 190eeb2
     - top
     - whole sign-off, PASS
     - +72.1
     - 0
     - +10.1
     - 0
     - 0
     - drop 1.89%, 4,554 hold cells

   * - `range_lane`_
     - 72f3638
     - range lane
     - whole sign-off, utilization goal missed
     - +42.3
     - 0
     - +10.1
     - 0
     - 0
     - 61.77%
   * - `release_signoff`_ (first run, four levels)
     - 912f53f
     - both revisions
     - clean whole sign-off: base PASS, range OPEN
     - +104.7, +72.1, +42.3, +72.1
     - 0
     - +10.9, +10.1, +10.1, +6.1
     - 0
     - 0
     - 51.68% and 61.77%

   * - `range_area`_ (result side)
     - 9af9c52
     - range lane
     - detailed route
     - +27.1 (flow)
     - 0
     - +11.5 (flow)
     - 0
     - 0
     - 55.09%
   * - `range_area`_ (hold buffer cells)
     - 8ec3193
     - range lane
     - whole sign-off, PASS but for the stale pending row and the record
     - +50.2
     - 0
     - +9.6
     - 0
     - 0
     - 54.26%
   * - `release_signoff`_ (four levels)
     - d0e282b
     - both revisions
     - clean whole sign-off: all four PASS
     - +104.7, +72.1, +50.2, +71.8
     - 0
     - +10.9, +10.1, +9.6, +10.0
     - 0
     - 0
     - 51.68% and 54.26%
   * - `power_area`_ (base lane, macro clocks and chains by branch)
     - 37fb41c
     - lane
     - whole sign-off, PASS but for the record
     - +96.1
     - 0
     - +10.9
     - 0
     - 0
     - 49.63%
   * - `power_area`_ (top tree, branch spacing, hold cleanup)
     - 21516b7
     - both tops
     - flow, and the range top's slack and clocks checks
     - +86.6 and +52.5 (flow), +63.1 (range top, sign-off)
     - 0
     - +10.0 and +10.1 (flow), +9.4 (range top, sign-off)
     - 0
     - 0
     -
   * - `release_signoff`_ (release 1.1, four levels)
     - 21516b7
     - both revisions
     - clean whole sign-off: all four PASS
     - +96.1, +101.4, +86.8, +63.1
     - 0
     - +10.9, +9.4, +9.5, +9.4
     - 0
     - 0
     - 49.63% and 53.78%
   * - `spares_eco`_ (base lane with spare cells, hold repair on routes)
     - f2c4852
     - lane
     - final (flow)
     - +94.4
     - 0
     - +11.4
     - 0
     - 0
     - 49.90%
   * - `spares_eco`_ (first release 1.2 run, stopped)
     - 1fe9930
     - both revisions
     - lanes PASS; tops fail clocks (152 ps slew at the channel's spare flops)
     - lanes +94.0, +97.5
     - 0
     - lanes +8.7, +10.9
     - 0
     - 0
     - 49.90% and 54.50%
   * - `spares_eco`_ (top repair margin 100 ps, range top 40 ps)
     - f92104a
     - both tops
     - sign-off slack only
     - +104.4, +48.3
     - 0
     - +9.2, +9.2
     - 0
     - not run
     -
   * - `spares_eco`_ (trial change on the range lane)
     - f3dfd42
     - range lane
     - metal-only ECO and the range configuration's sign-off (gatesim, equiv, rtl fail by design)
     - +98.5
     - 0
     - +10.6
     - 0
     - 0
     - 54.50%
   * - `release_signoff`_ (release 1.2, four levels)
     - 5845731
     - both revisions
     - clean whole sign-off: all four PASS
     - +94.0, +104.4, +97.5, +48.3
     - 0
     - +8.7, +9.2, +10.9, +9.2
     - 0
     - 0
     - 49.90% and 54.50%
   * - `grade_1100`_ (release 1.2's layouts at 909 ps, slack check only)
     - 5845731
     - both revisions
     - release layouts timed by sign-off at 909 ps
     - +3.0, +13.4, +6.5, -42.7
     - 0 lanes and base top
     - +8.7, +9.2, +10.9, +9.2
     - 0
     - not run
     - 49.90% and 54.50%
   * - `grade_1100`_ (1.1 GHz grade, first flow; lanes' hold budgets in the functional mode only)
     - 6fc9565
     - both revisions
     - final layouts, sign-off's slack check: lane hold fails in scan shift
     - +8.9, +64.0, +25.3, +78.7
     - 0
     - -7.8 (base lane), -16.1 (range lane), +8.7, +9.5
     - 0
     - not run
     - 50.30% and 54.74%
   * - `grade_1100`_ (1.1 GHz grade, hold budgets in both modes)
     - 8862188
     - both revisions
     - final layouts, sign-off's slack check
     - +8.9, +64.0, +25.3, +78.7
     - 0
     - +10.9, +8.7, +1.7, +9.5
     - 0
     - not run
     - 50.30% and 54.74%
   * - `grade_1100`_ (release 1.3, the 1.1 GHz grade's whole sign-off in a fresh clone)
     - 792ec2a
     - both revisions, 1.1 GHz
     - clean whole sign-off: all four PASS; 1.0 GHz layouts equal to release 1.2's
     - +8.9, +64.0, +25.3, +78.7
     - 0
     - +10.9, +8.7, +1.7, +9.5
     - 0
     - 0
     - 50.30% and 54.74%
   * - `release14`_ (1.1 GHz range lane, port hold against the fast mean)
     - 4b49d7d
     - lane, 1.1 GHz range
     - sign-off
     - +25.3
     - 0
     - +8.7 (+1.7 before)
     - 0
     - 0
     - 54.81%
   * - `release14`_ (1.0 GHz range top on its own cells; dense spares at the base top's points, dropped)
     - 9d274cf
     - top, 1.0 GHz range
     - final layout
     - +103.7 (flow)
     - 0
     - +10.2 (flow), 2,630 hold cells
     - 0; 650 M7 shorts for 20 router passes
     - not run
     - not measured
   * - `release14`_ (release 1.4, whole sign-off in a fresh clone)
     - d40f166
     - both grades; 1.0 GHz range top, 1.1 GHz all four
     - whole sign-off: 1.0 GHz range top FAIL on its record alone, the rest PASS; 1.0 GHz layouts equal
     - +93.1 (1.0 GHz range top); +8.9, +64.0, +25.3, +72.1
     - 0
     - +9.5; +10.9, +8.7, +8.7, +8.1
     - 0
     - 0
     - 54.50% and 54.81%
   * - `release14`_ (top trial change, both grades' base tops)
     - 497866f
     - top, 1.0 and 1.1 GHz base
     - metal-only change and sign-off of the changed layouts
     - +104.4, +49.3
     - 0
     - +9.2, +8.7
     - 0
     - 0
     - not measured
   * - `release15`_ (release 1.5, run of record of all eight configurations with the release bars)
     - 3084c1b; own checks again at 7ba7ecd
     - both grades, all four levels
     - whole sign-off: SIGNOFF PASS for all eight; every layout equal to its record; one own check failed
       (bench build), passed at 7ba7ecd
     - +94.0, +104.4, +97.5, +93.1; +8.9, +64.0, +25.3, +72.1
     - 0
     - +8.7, +9.2, +10.9, +9.5; +10.9, +8.7, +8.7, +8.1
     - 0
     - 0
     - 49.90% and 54.50%; 50.30% and 54.81%

   * - `release16`_ (release 1.6, run of record in one pass; second draws of sign-off's sampled checks)
     - a734e03
     - both grades, all four levels
     - whole sign-off: SIGNOFF PASS for all eight; every layout equal to its record; every own check and
       both sum powers passed in the same run; hand-off at the same commit
     - +94.0, +104.4, +97.5, +93.1; +8.9, +64.0, +25.3, +72.1
     - 0
     - +8.7, +9.2, +10.9, +9.5; +10.9, +8.7, +8.7, +8.1
     - 0
     - 0 (default draw and seeds 1 and 2)
     - 49.90% and 54.50%; 50.30% and 54.81%
   * - `release17`_ (release 1.7, handshakes gated by the reset registers; four tops laid out again)
     - 83e87fc
     - both grades, all four levels
     - whole sign-off: SIGNOFF PASS for all eight; every layout equal to its record (the tops' new);
       every own check and both sum powers passed in the same run; hand-off at the same commit
     - +94.0, +123.9, +97.5, +81.8; +8.9, +55.3, +25.3, +48.8
     - 0
     - +8.7, +9.5, +10.9, +9.1; +10.9, +8.9, +8.7, +9.6
     - 0
     - 0 (default draw)
     - 49.90% and 54.50%; 50.30% and 54.81%

.. _lane_deque_depth: lane_deque_depth.rst
.. _lane_outline: lane_outline.rst
.. _lane_routing: lane_routing.rst
.. _lane_signoff_1: lane_signoff_1.rst
.. _lane_signoff_2: lane_signoff_2.rst
.. _top_channel: top_channel.rst
.. _top_routing: top_routing.rst
.. _top_signoff_1: top_signoff_1.rst
.. _own_checks: own_checks.rst
.. _top_signoff_2: top_signoff_2.rst
.. _top_hold: top_hold.rst
.. _closure_signoff: closure_signoff.rst
.. _range_lane: range_lane.rst
.. _release_signoff: release_signoff.rst
.. _range_area: range_area.rst
.. _power_area: power_area.rst
.. _spares_eco: spares_eco.rst
.. _grade_1100: grade_1100.rst
.. _release14: release14.rst
.. _release15: release15.rst
.. _release16: release16.rst
.. _release17: release17.rst
