Release sign-off
================

Release 1.2
-----------

Release 1.2 was built and signed off from a fresh clone of 5845731 with an empty ``build/`` folder,
by ``make signoff SIGNOFF_FLAGS=--record`` followed by ``make handoff``, in 85 minutes on 15 cores.
The base top's sign-off in that run was killed by the kernel for lack of memory while both tops
and a sign-off run of the trial change shared the machine, so its drop share and the hand-off
failed with it. It was run again alone on the same layout (``make signoff-top
SIGNOFF_FLAGS=--record``, 41 minutes), followed by ``make check-ir-share`` and ``make
handoff``. The commits after 5845731 change only documents, run records and the trial's and
checks' scripts, which the release run does not use. The verdicts::

    SIGNOFF PASS wfe_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wfe_lane-range: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wfe_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS wfe_top-range: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals check of each level passed, the power goals among them. Every own check passed for
both revisions: scan shift through all 106 chains (the spare flops counted off the chains), the
reset check (51 items), flat timing in both modes, the SLVT share, the drop shares, the hold delay
cells against each level's goal, the spare cells and the comparison of the range revision's rows,
macros, pins and grid with the base's. One goal of this release is missed: the range top's setup
at SS, +48.3 ps, is 14.8 ps below release 1.1's +63.1 ps, where 10 were allowed (``signoff/pending``,
run record Spare cells and the metal-only ECO).

=====================================  ===========  ===========  ===========  ===========
Figure                                 Base lane    Base top     Range lane   Range top
=====================================  ===========  ===========  ===========  ===========
Setup at SS                            +94.0 ps     +104.4 ps  +97.5 ps     +48.3 ps
Hold at FF                             +8.7 ps      +9.2 ps   +10.9 ps     +9.2 ps
Flat timing, setup and hold                         +107.0,                   +51.0,
(``make check-flat-timing``, func)                  +10.1 ps                  +10.1 ps
Flat timing in shift mode                           +6,771.1,                 +6,750.4,
                                                    +10.1 ps                  +10.1 ps
Power (workload run)                   26.3 mW      228.7 mW  27.9 mW      241.3 mW
Power (every lane kind 1 SUM)          66.6 mW      557.2 mW      68.4 mW     572.4 mW
Static drop, worst rail                0.27%        1.21%        0.31%        1.22%
Drop of lane and top together                       1.49%                    1.54%
SLVT share (``make check-vt-share``)   4.5%         1.0%         11.2%        1.0%
Utilization                            49.90%                    54.50%
Cells at synthesis                     26,013       16,800       31,233       16,800
Scan chains                            564 to 699   645 to 646   532 to 668   645 to 646
Hold delay cells                       1,610        1,579        1,880        1,588
Spare cells (ties aside), groups       585, 39      512, 35      585, 39      512, 35
Farthest logic cell from a group       13.5 um      23.9 um      13.4 um      23.9 um
Clock latency at SS and FF             218, 130 ps  372, 238 ps       229, 136 ps  372, 238 ps
ROWS workload, beats/cycle, latency    1.0, 11      1.0, 11      1.0, 11      1.0, 11
RANGE rate case                                                  0.339        0.339
Coverage, lines and branches           100%, 100%   100%, 99.3%       100%, 100%   100%, 99.5%
Mutants caught, all and control        90%, 95%     97%, 100%       90%, 95%     97%, 100%
=====================================  ===========  ===========  ===========  ===========

The power of the load in which every lane runs kind 1 SUM comes from ``make power-sum`` on the
release layouts after the run (35 minutes). Its summary stopped at first, because it reads the
workload figure of the base top's report, which the killed run had not written; the four figures
are those of the power check's reports, and they are 66.6, 68.4, 557.2 and 572.4 mW. The mutant survivors are those listed for release 1.1 below; the
release changes no RTL.

Release 1.1
-----------

Release 1.1 was built and signed off from a fresh clone of 21516b7 with an empty ``build/``
folder, by ``make signoff SIGNOFF_FLAGS=--record`` followed by ``make handoff``, in 90 minutes on
15 cores. The commits after 21516b7 change only documents and run records. The verdicts::

    SIGNOFF PASS wfe_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wfe_lane-range: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wfe_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS wfe_top-range: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals check of each level passed, the power goals among them. Every own check passed for
both revisions: scan shift through all 106 chains, the reset check (51 items), flat timing in
both modes, the SLVT share, the drop shares, the hold delay cells against each level's goal and
the comparison of the range revision's rows, macros, pins and grid with the base's.

=====================================  ===========  ===========  ===========  ===========
Figure                                 Base lane    Base top     Range lane   Range top
=====================================  ===========  ===========  ===========  ===========
Setup at SS                            +96.1 ps     +101.4 ps    +86.8 ps     +63.1 ps
Hold at FF                             +10.9 ps     +9.4 ps      +9.5 ps      +9.4 ps
Flat timing, setup and hold                         +86.4,                    +50.8,
(``make check-flat-timing``, func)                  +10.0 ps                  +10.1 ps
Flat timing in shift mode                           +6,796.4,                 +6,783.4,
                                                    +10.0 ps                  +10.1 ps
Power (workload run)                   26.4 mW      229.5 mW     27.6 mW      239.4 mW
Static drop, worst rail                0.29%        1.20%        0.31%        1.21%
Drop of lane and top together                       1.50%                     1.52%
SLVT share (``make check-vt-share``)   5.3%         1.2%         8.6%         1.2%
Utilization                            49.63%                    53.78%
Cells at synthesis                     26,013       16,800       31,233       16,800
Flops                                  7,432        6,459        7,320        6,459
Scan chains                            564 to 699   645 to 646   532 to 668   645 to 646
Hold delay cells                       1,966        1,950        1,916        2,039
Clock latency at SS and FF             208, 124 ps  383, 241 ps  234, 140 ps  383, 241 ps
Clock skew, port skew at SS            55, 33 ps    12, 6 ps     26, 16 ps    12, 6 ps
ROWS workload, beats/cycle, latency    1.0, 11      1.0, 11      1.0, 11      1.0, 11
RANGE rate case                                                  0.339        0.339
Coverage, lines and branches           100%, 100%   100%, 99.3%  100%, 100%   100%, 99.5%
Mutants caught, all and control        90%, 95%     97%, 100%    90%, 95%     97%, 100%
=====================================  ===========  ===========  ===========  ===========

Hold delay cells are counted by ``make check-hold-cells``: every cell that hold repair added,
whatever its later size, which is more than release 1.0's figures below counted in the lanes
(run record Power and area recovery). The base lane's clock skew includes the macros, which
close about 24 ps ahead of the registers on purpose, and the input registers' branch.

These mutants survived, and none has a test that kills it:

* Both lanes: bit 33 of the middle-beat counter stuck at 0 needs a peer group of 2^33 beats.
* Both lanes: a macro's write enable stuck at 1 at its ``wen_in`` pin. The macro samples
  ``wen_in`` only at ``wclk`` edges, and its clock gate passes an edge only while the same
  enable is 1, so the pin reads 1 at every edge that reaches it.
* Base lane: ``toggle[109]`` of the counter's prefix network stuck at 1 sends the same beats
  as the RTL in every group of up to 600,000 middle beats (``tests/analysis/middle_count_toggle.py``,
  review finding LR-11). Shown by simulation of the counter, not proved for larger groups.
* Base lane (control): the inverted shift condition of parking-queue entry 1 changes only an
  entry beyond the queue's count, since the queue never holds more than two beats (the bound
  assertion). Reasoned, not proved.
* Range lane: ``relative != 0`` in the walk's buffered rows is redundant (run record Range lane
  area). Reasoned, not proved.
* Range lane (control): the key macros written for every beat, not only for moving sums and
  kind 3 beats. Rows written under other words are never read, since a configuration beat starts
  a partition and reads stay within it. Reasoned, not proved.
* Both tops: ``scan_mode`` stuck at 0 at the clock mux changes only scan mode, and the
  testbench runs the functional mode, where ``scan_mode`` is 0. The scan shift check runs on the
  netlist, not on mutants.

Release 1.0
-----------

Release 1.0 was built and signed off from a fresh clone of d0e282b with an empty ``build/``
folder, by ``make signoff SIGNOFF_FLAGS=--record`` followed by ``make handoff``, in 78 minutes
on 15 cores. The run rebuilt every level of both revisions from the RTL, the range revision
from its patch, ran the project's own checks on the same layouts and wrote the hand-off
folders of both revisions without building any layout again. The commits after d0e282b
change only documents and run records. The verdicts::

    SIGNOFF PASS wfe_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wfe_lane-range: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wfe_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS wfe_top-range: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check is not applicable because ``--record`` writes ``runs/signoff.csv`` from this
run. The range lane meets its utilization goal::

    goals utilisation_pct pass 54.255 (at most 55)
    levels wfe_lane pass build/signoff/wfe_lane-range/report.json says PASS

Every own check passed for both revisions: scan shift through all 106 chains, the four-state
reset check (51 items), flat timing of the top with eight lanes in both modes, the SLVT share,
the drop shares, and the comparison of the range revision's rows, macros, pins and grid with
the base's. A clean run from f48aa6d, before the last two test changes, gave the same
verdicts and the same figures for every level except the mutant counts, so the flow repeats
exactly from a clean clone, and the base revision's figures also equal those of the first
release run below.

First release run
~~~~~~~~~~~~~~~~~

A first clean run, from 912f53f, passed the base revision and left the range revision open.
The range lane filled 61.77% of its outline against 55% (``fail utilisation_pct: 61.769 (at
most 55)``), and the range top failed only the check that reads the lane's verdict. The run
record Range lane area gives the cause and the fix. An earlier clean run, from 72f3638, had
built its top on the placed lane's abstract, because the top's lane views were found by
wildcard before the lane existed. The views are named by fixed paths since 02e53d1.

Figures
~~~~~~~

Sign-off figures, and own-check figures where a make target is named:

=====================================  ===========  ===========  ===========  ===========
Figure                                 Base lane    Base top     Range lane   Range top
=====================================  ===========  ===========  ===========  ===========
Setup at SS                            +104.7 ps    +72.1 ps     +50.2 ps     +71.8 ps
Hold at FF                             +10.9 ps     +10.1 ps     +9.6 ps      +10.0 ps
Flat timing, setup and hold                         +66.3,                    +45.8,
(``make check-flat-timing``, func)                  +10.7 ps                  +10.7 ps
Flat timing in shift mode                           +6,785.2,                 +6,714.6,
                                                    +10.7 ps                  +10.7 ps
Static drop, worst rail                0.45%        1.89%        0.24%        1.92%
Drop of lane and top together                       2.25%                     2.16%
SLVT share (``make check-vt-share``)   1.3%         1.1%         5.1%         1.1%
Utilization                            51.68%                    54.26%
Cells at synthesis                     26,055       16,806       31,161       16,806
Flops                                  7,433        6,459        7,319        6,459
Scan chains                            12 x 620     10 x 646     12 x 610     10 x 646
Hold delay cells                       4,191        4,554        5,104        4,787
Clock latency, skew at SS              217, 20 ps   415, 14 ps   222, 25 ps   415, 14 ps
Port skew                              8 ps         10 ps        11 ps        10 ps
Power (workload run)                   66.1 mW      547.8 mW     67.2 mW      556.5 mW
ROWS workload, beats/cycle, latency    1.0, 11      1.0, 11      1.0, 11      1.0, 11
RANGE rate case                                                  0.339        0.339
Coverage, lines and branches           100%, 100%   100%, 99.3%  100%, 100%   100%, 99.5%
Mutants caught, all and control        90%, 95%     93%, 100%    90%, 100%    97%, 95%
Cells of every level                                225,122                   265,970
=====================================  ===========  ===========  ===========  ===========

Hold delay cells are the cells that hold repair added, counted in the final DEF. The figures
of ``runs/signoff.csv`` are this run's. The hand-off folders are ``build/handoff/lane``,
``top``, ``lane_range`` and ``top_range`` of that clone.

Mutant survivors
~~~~~~~~~~~~~~~~

Each sign-off run draws 30 mutants from all the logic and 20 from control logic. These eleven
survived, and none has a test that kills it:

* Both lanes: bit 33 of the middle-beat counter stuck at 0 needs a peer group of 2^33 beats.
* Both lanes: the key macro's write enable stuck at 1 writes the beat in stage 6 early, at an
  address that no read of the following cycles uses. Reasoned, not proved.
* Base lane: ``toggle[109]`` of the same counter's prefix network stuck at 1. By its place in
  that network it shows only in a group far longer than the bench's runs. Not analysed further.
* Base lane (control): the inverted shift condition of parking-queue entry 1 changes only an
  entry beyond the queue's count, since the queue never holds more than two beats (the bound
  assertion). Reasoned, not proved.
* Range lane: ``relative != 0`` in the walk's buffered rows is redundant (run record Range lane
  area). Reasoned, not proved.
* Both tops: the write clock of one sum macro inverted writes half a cycle early, with the same
  address and data, which the zero-delay bench cannot tell apart.
* Base top: ``stall`` stuck at 0 in lane 4's buffer write enable writes a stalled beat twice,
  with the same address and data. Reasoned, not proved.
* Range top (control): the walk's sum address taking the next window also in the walk's last
  cycle. That register then feeds only the sum read at the next beat's entry edge, which
  belongs to no resolving cycle, since the high bits of a walk come from the key macros and its
  register of high bits. Reasoned, not proved.

Two survivors of earlier runs got tests in the range cases, and neither survives now: the
moving-sum error check stuck at 1 for every function, and the held-beat state of lane 0 stuck
open, which fails only where a stream ends on a peer group that an empty last beat closes. A
third test, running sums that pass 2^64 every few rows under walks of four rows a beat, was
added for the walk's sum address and does not kill it.

Release 1.3
===========

Release 1.3 adds the 1.1 GHz grade; its run is recorded in the run record 1.1 GHz grade (section Release 1.3
run). ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder, finished at 792ec2a
in the same clone after two stops that the record explains, rebuilt the 1.0 GHz grade's four layouts and found
them equal to release 1.2's (24 of 24 files), and gave SIGNOFF PASS for ``wfe_lane_g1100-base``,
``wfe_lane_g1100-range``, ``wfe_top_g1100-base`` and ``wfe_top_g1100-range``, with every own check of both
revisions passing. The 1.0 GHz grade was not signed off again: its build inputs are release 1.2's, so release
1.2's verdicts above stand for it, with its pending row.

