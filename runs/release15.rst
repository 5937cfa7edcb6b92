Release 1.5
===========

Release 1.5 changes no RTL, constraint or layout. It signs off all eight configurations of both grades
and both revisions in one run of record with sign-off's release bars, runs every own check of both
grades in it (one of them passed only when run again after a fix, below), and hands off all eight from
that run's build. Up to release 1.4 the evidence was stitched: the
1.0 GHz base lane, base top and range lane rested on release 1.2's run at 5845731 with their layouts
shown equal by checksum, the 1.0 GHz range top on a second run at 055f5a2 after a fix of the record,
and the 1.1 GHz grade on release 1.4's run at d40f166.

What changed
------------

``make signoff`` now runs, in this order, with every part run even after a failed one and the whole
failing if any part did:

1. the layouts of both grades (the 1.0 GHz grade's, then the 1.1 GHz grade's, in two makes one after the
   other, since no make may run beside another on the same stages);
2. the checksum check of every layout against the files recorded when it was released: the 1.0 GHz base
   lane, base top and range lane against release 1.2's (``release12_layouts.sha256``, 20 files), the
   1.0 GHz range top and the 1.1 GHz grade's four levels against release 1.4's
   (``release14_layouts.sha256``, 28 files, written by ``scripts/layout_hashes.py`` from release 1.4's
   run folder at d40f166);
3. ``signoff run --release`` on the eight configurations, lanes first and each top after its own lane,
   since a top's check of levels reads its lane's report; each run waits for its memory reservation, and
   ``scripts/levels_summary.py`` judges every run's exit status, verdict and release flag and tabulates
   its figures, peak memory and run time;
4. the own checks of the 1.0 GHz grade (both revisions: scan shift, reset from X, flat timing of each top
   with its eight lanes in both modes, SLVT share, drop of lane and top together, hold cells, spares and
   the range top's floorplan against the base top's) and of the 1.1 GHz grade (the same, and every level's
   floorplan against the 1.0 GHz grade's);
5. the all-lanes SUM power of both grades (``make power-sum``, ``make power-sum-g1100``).

Memory. Release 1.4's tops peaked at 21.75 to 23.98 GB and reserved 23; each top had to run alone, since
two reservations did not fit. The measured series (``scripts/memory.py watch``, every 2 s) show the peak
early: a top held 18 to 24 GB for its first 14 minutes and at most 12.0 GB from its 16th minute to its
end, most of it sign-off's check of the drawing; a lane at most 8.4 GB from its 12th minute. A
reservation now names its peak and its tail, each with about 15% on the highest measured figure: lanes
19 GB, falling to 10 GB after 14 minutes, tops 27 GB, falling to 14 GB after 20 minutes
(``flow/memory.cfg``). One top's peak and another's tail (41 GB) fit the 43 GB that the machine holds
beside its 4 GB reserve, so each top starts beside the previous one's check of the drawing.

Grid comparison by sign-off. The range tops and the 1.1 GHz base top place their own cells on the
1.0 GHz base top's floorplan, and their ``[frozen]`` tables kept pins, pin order and outline. They now
also name V7, M8, V8 and M9: the top routes signals on M2 to M7, so these layers carry only the grid's
straps, the vias between them and the bump feeds. M7 and the layers below carry the top's signal wires
as well, which each of these tops routes anew, and stay out; the grid there and the lanes' places stay
with the project's floorplan comparison. Sign-off's frozen check was first run on release 1.4's layouts
(``--only frozen``): 7 of 7 items on each of the three configurations, 0 changes on each of the four
layers.

Hand-off. ``make handoff`` writes the folders of all eight configurations, each with its sign-off report
beside the views and reports of before, and ``scripts/handoff_sums.py`` lists every file of them with its
SHA-256 (``release15_handoff.sha256``).

Release run
-----------

``make signoff`` ran in a fresh clone with an empty build folder at 3084c1b on 15 cores, from 03:08 to
06:45 (3 h 37 min). The layouts of both grades took 27 minutes, and the checksum check found every file
equal to its record: 20 of 20 against release 1.2's, 28 of 28 against release 1.4's. The eight sign-off
runs, each with ``--release``, then gave:

========================  =========  ======  =====  ========  =====  =======  =======  ========
Configuration             Verdict    Setup   Hold   Power     Drop   Started  Minutes  Peak
========================  =========  ======  =====  ========  =====  =======  =======  ========
``wfe_lane``              PASS (29)  +94.0   +8.7   26.32 mW  0.27%  03:35    15       14.15 GB
``wfe_lane_range``        PASS (30)  +97.5   +10.9  27.86     0.31%  03:35    15       14.61
``wfe_lane_g1100``        PASS (30)  +8.9    +10.9  28.16     0.39%  03:49    14       15.31
``wfe_lane_range_g1100``  PASS (30)  +25.3   +8.7   29.66     0.29%  03:50    16       14.78
``wfe_top_range``         PASS (31)  +93.1   +9.5   241.36    1.25%  04:05    41       24.48
``wfe_top_g1100``         PASS (31)  +64.0   +8.7   246.02    1.47%  04:25    40       22.08
``wfe_top``               PASS (30)  +104.4  +9.2   228.69    1.21%  04:46    39       20.67
``wfe_top_range_g1100``   PASS (31)  +72.1   +8.1   256.96    1.38%  05:06    40       23.09
========================  =========  ======  =====  ========  =====  =======  =======  ========

Setup at SS and hold at FF are in ps, the worse of both modes; the count is the checks passed. The run's
verdict lines and its table (``build/levels/summary.txt``), as printed::

    wfe_lane: SIGNOFF PASS wfe_lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0, 03:50:34)
    wfe_lane_range: SIGNOFF PASS wfe_lane-range: 30 passed; not applicable: antenna, rebuilt, levels, faults (exit 0, 03:50:48)
    wfe_lane_g1100: SIGNOFF PASS wfe_lane_g1100-base: 30 passed; not applicable: antenna, rebuilt, levels, faults (exit 0, 04:04:14)
    wfe_lane_range_g1100: SIGNOFF PASS wfe_lane_g1100-range: 30 passed; not applicable: antenna, rebuilt, levels, faults (exit 0, 04:06:57)
    wfe_top_range: SIGNOFF PASS wfe_top-range: 31 passed; not applicable: antenna, rebuilt, faults (exit 0, 04:46:20)
    wfe_top_g1100: SIGNOFF PASS wfe_top_g1100-base: 31 passed; not applicable: antenna, rebuilt, faults (exit 0, 05:04:52)
    wfe_top: SIGNOFF PASS wfe_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults (exit 0, 05:25:46)
    wfe_top_range_g1100: SIGNOFF PASS wfe_top_g1100-range: 31 passed; not applicable: antenna, rebuilt, faults (exit 0, 05:46:53)

    Configuration         Run                   Verdict Setup ps Hold ps Power mW Drop % Peak GB Minutes
    wfe_lane              wfe_lane-base         PASS    +94.0    +8.7    26.32    0.27   14.15   15
    wfe_lane_range        wfe_lane-range        PASS    +97.5    +10.9   27.86    0.31   14.61   15
    wfe_lane_g1100        wfe_lane_g1100-base   PASS    +8.9     +10.9   28.16    0.39   15.31   14
    wfe_lane_range_g1100  wfe_lane_g1100-range  PASS    +25.3    +8.7    29.66    0.29   14.78   16
    wfe_top               wfe_top-base          PASS    +104.4   +9.2    228.69   1.21   20.67   39
    wfe_top_range         wfe_top-range         PASS    +93.1    +9.5    241.36   1.25   24.48   41
    wfe_top_g1100         wfe_top_g1100-base    PASS    +64.0    +8.7    246.02   1.47   22.08   40
    wfe_top_range_g1100   wfe_top_g1100-range   PASS    +72.1    +8.1    256.96   1.38   23.09   40
    bars: release
    levels: 8 of 8 items pass

Every report says that the run applied the release bars, and the run's table (``scripts/levels_summary.py``)
gave "levels: 8 of 8 items pass". Sign-off called three checks not applicable on every run (antenna:
the kit has no antenna rules; rebuilt: no rebuilt view is listed; faults: no fault is listed), levels on
the lanes, which hold no hardened block, and frozen on the 1.0 GHz base lane and base top, which freeze
nothing. Sign-off's frozen check of the range tops and the 1.1 GHz
base top passed 7 of 7 items each: pins, pin order, outline and 0 changes on V7, M8, V8 and M9 against
the 1.0 GHz base top, and for the 1.1 GHz range top against the 1.1 GHz base top, which is itself held to
the 1.0 GHz one. Its check of the drawing ran the kit's deck on 36 of 168 windows of each lane and
308 of 1,536 of each top, as it does without ``--seed``.

Memory. No run exceeded its reservation: lanes peaked at 14.15 to 15.31 GB against 19, tops at 20.67
to 24.48 GB against 27. Two lanes ran side by side, and each later pair started as the first pair fell to
its tail; each top started as the one before fell to its tail, 20 minutes after its start, and ran its
peak beside that top's check of the drawing. The tops queued in the order in which their reservations
fell free, not in the order of the list, so the 1.0 GHz base top, whose lane finished first, started
third; the runs' total is the same. The four tops took 1 h 41 min from the first top's start to the
last one's end, against about 3 h for four tops one after the other in release 1.4.

Own checks. The project's own checks of the 1.0 GHz grade passed on both revisions. Those of the 1.1 GHz
grade passed but for one: the scan shift check of the 1.1 GHz base top failed with "can't run: the bench
did not build". The simulator's hierarchical build had translated the lane block twice at once, because
its generated makefile names the block's two outputs in one rule and the bench is built with four jobs,
and one compile read a header that the other translation was rewriting. The 1.0 GHz tops' and the
1.1 GHz range top's benches had built the same way without meeting the race. The fix (7ba7ecd) translates
the block and the top in one serial step and compiles in parallel after it; on the run's netlists the
1.1 GHz base top's check then passed 117 of 117 items in 3 min 52 s. The own checks of both grades then
ran again in the same clone and build at 7ba7ecd (``make own-checks-g1000`` and ``make own-checks-g1100``,
06:46 to 07:11): every one of their 54 summaries passed in full, the scan shift of all eight levels among
them, and each item printed the same text as in the run but the one that had failed. So the target of one run in which every own check passes is not met to the letter: every own check but
the 1.1 GHz base top's scan shift passed in the run itself, and that one at 7ba7ecd, after a fix of the
bench's build that changes no input of any layout, sign-off run or hand-off file.

=====================================  ==============  ==============  ==============  ==============
Own check                              1.0 GHz base    1.0 GHz range   1.1 GHz base    1.1 GHz range
=====================================  ==============  ==============  ==============  ==============
Flat timing, func, setup and hold      +107.0, +10.1   +96.3, +10.3    +46.2, +10.1    +19.7, +10.1
Flat timing, shift, hold               +10.1           +10.3           +10.1           +10.1
Drop of lane and top together          1.49%           1.56%           1.80%           1.67%
SLVT, lane and top                     4.5%, 1.0%      11.2%, 1.1%     6.8%, 1.4%      13.4%, 0.9%
Hold cells, lane and top               1,610, 1,579    1,880, 1,681    2,078, 2,049    2,191, 1,665
Spares, farthest cell, lane and top    13.5, 23.9 um   13.4, 23.9 um   13.5, 23.9 um   13.6, 23.9 um
Scan, lane: 12 chains of               564 to 699      532 to 668      564 to 701      559 to 676
Scan, top: 10 own chains of            645 to 646      645 to 646      (1)             645 to 646
Floorplan against the base             --              equal           equal           equal
=====================================  ==============  ==============  ==============  ==============

Flat timing is in ps, at SS for setup and FF for hold. A top's scan check shifts its own ten chains and
the 96 of its eight lanes. (1) The bench did not build in the run; at 7ba7ecd on the run's netlists, 645
to 646. The floorplan comparison finds outline, rows, macros, pins and grid of each range level and
each 1.1 GHz level equal to its base (4 of 4 items each).

All-lanes SUM power (``make power-sum``, ``make power-sum-g1100``), every lane kind 1 SUM at one beat a
cycle for the same number of cycles in each grade:

======================  ==================  ==================  ==================  ==================
Grade                   Base lane           Base top            Range lane          Range top
======================  ==================  ==================  ==================  ==================
1.0 GHz (4,133.5 ns)    66.63 mW            557.19 mW           68.44 mW            572.48 mW
1.1 GHz (3,761.5 ns)    72.51               607.77              74.25               620.74
======================  ==================  ==================  ==================  ==================

The workload power of each configuration is its sign-off run's, as above; a top counts each lane copy at
its lane's sum power. The frame-buffer macros' clock of lane 0 runs 8.6% of the workload's cycles and
96.8% of the sum load's. These are the first sum powers of the range tops on their own cells; release
1.2's 1.0 GHz figure, 572.4 mW, was of the repaired base top's cells.

Hand-off. ``make handoff`` ran next, in the same clone and build at 7ba7ecd (07:11 to 07:14; each top's
timing views at SS, TT and FF written each in a session with only that corner loaded), and wrote the
eight folders from the run's layouts and sign-off reports: 256 files, 4.41 GB, listed with their SHA-256
in ``release15_handoff.sha256`` (``make handoff-check``: 256 of 256 items pass).

A first start of this run at the same commit was ended by a shutdown of the machine during the tops'
sign-off, after the four lanes had given SIGNOFF PASS with the figures above; its build was lost with
the machine, and the run was made again from a fresh clone and an empty build folder.

CI, ``.ci/run`` in a clean clone at 7ba7ecd with an empty home folder, passed in 13 min 22 s.
