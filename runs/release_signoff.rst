Release sign-off
================

Release 1.0 was built and signed off from a fresh clone of 912f53f with an empty ``build/``
folder, by ``make signoff SIGNOFF_FLAGS=--record`` followed by ``make handoff``. The run rebuilt
every level of both revisions from the RTL, the range revision from its patch, ran the project's
own checks on the same layouts and wrote the hand-off folders of both revisions without building
anything again. The commits after 912f53f change only documents and run records. The verdicts::

    SIGNOFF PASS wfe_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN wfe_lane-range (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wfe_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN wfe_top-range (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The range lane misses only its utilization goal, and the range top only the check that reads
the lane's verdict::

    fail utilisation_pct: 61.769 (at most 55) [open: 61.77% at the fixed outline ...]
    fail wfe_lane: build/signoff/wfe_lane-range/report.json says OPEN [open: ...]

Both rows stand in the pending list with their cause (run record Range lane). Every own check
passed for both revisions: scan shift through all 106 chains, the four-state reset check (51
items), flat timing of the top with eight lanes in both modes, the SLVT share, the drop shares,
and the comparison of the range revision's rows, macros, pins and grid with the base's.

An earlier clean run, from 72f3638, gave the same verdicts, but its top had been built on the
placed lane's abstract and with the lane's slow view in place of the fast one: the top's lane
views were found by wildcard and exported to the sub-makes of the run before the lane existed.
Its top had 5,498 delay cells and +42.5 ps of setup, and ``make handoff`` built the top again
afterwards. The views are now named by fixed paths (02e53d1), and this run's layouts equal
those of the closure runs.

Figures
-------

=====================================  ===========  ===========  ===========  ===========
Figure                                 Base lane    Base top     Range lane   Range top
=====================================  ===========  ===========  ===========  ===========
Setup at SS                            +104.7 ps    +72.1 ps     +42.3 ps     +72.1 ps
Hold at FF                             +10.9 ps     +10.1 ps     +10.1 ps     +6.1 ps
Flat timing, setup and hold                         +66.3,                    +38.8,
                                                    +10.7 ps                  +10.6 ps
Static drop, worst rail                0.45%        1.89%        0.27%        1.96%
Drop of lane and top together                       2.25%                     2.20%
SLVT share                             1.3%         1.1%         8.5%         1.1%
Utilization                            51.68%                    61.77%
Cells at synthesis                     26,055       16,806       34,371       16,806
Scan chains                            12 x 620     10 x 646     12 x 753     10 x 646
Hold delay cells in the top                         4,554                     5,158
Clock latency, skew at SS              217, 20 ps   416, 14 ps   239, 33 ps   416, 14 ps
Port skew                              8 ps         10 ps        18 ps        10 ps
Power (workload run)                   66.1 mW      547.8 mW     68.6 mW      567.9 mW
ROWS workload                          1.0, 11      1.0, 11      1.0, 11      1.0, 11
Cells of every level                                225,122                   291,650
=====================================  ===========  ===========  ===========  ===========

The figures of ``runs/signoff.csv`` are this run's. The hand-off folders are
``build/handoff/lane``, ``top``, ``lane_range`` and ``top_range`` of that clone.
