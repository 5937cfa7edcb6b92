Release 1.7
===========

Release 1.7 mends the reset of the top's handshakes and lays out the four tops again. Up to release 1.6,
``s_axis_tready`` and every ``mN_axis_tvalid`` were gated at the pins by ``rst_sync_n``, the output of the
reset synchronizer, which ``rst_n`` clears asynchronously: when ``rst_n`` fell between two edges of
``clk``, the nine handshake outputs fell at once, between edges. The interface and the integration notes
budget these ports as register outputs (400 ps and 450 ps outside the block), so the scanner's and the
writer's flops could see them change inside their setup window. Sign-off did not show it: the constraints
give ``rst_n`` a maximum delay and a hold false path, and the reset crossing names only the synchronizer's
flops, so the route from ``rst_n`` through their clear to the pins was timed against no receiving clock.

The lanes and the range patch are unchanged; the lanes' layouts are release 1.2's and 1.4's, equal by
checksum.

What changed
------------

RTL (34da3b4). ``rtl/wfe_top.sv`` gates ``s_axis_tready`` with ``rst_core_n`` and each ``mN_axis_tvalid``
with ``rst_lane_n[N]``, the reset registers of ``u_reset`` on the muxed clock. They fall at the first edge
after ``rst_n`` falls, a cycle ahead of the synchronous reset of the skids' registers, so the handshakes
are 0 from the first edge (within the three that the interface allows) and change only at rising edges.
On the release they rise as before: ``rst_core_n`` after the third edge, the skid's ready register after
the fourth. No port now follows ``rst_n`` or ``rst_sync_n`` without a register: ``rst_n`` reaches only the
clear pins of the synchronizer's two flops, and through their clear arc only the D pins of the reset
registers. The constraints' reset section (both grades) and the comment of the reset crossing in the four
top configurations say so. Synthesis of the lane gives the same netlist, byte for byte, from the changed
sources.

Test. The case goes into the project's own reset check (``scripts/reset_x.sv``, ``make check-reset-x``),
not into the bench's reset run: the bench (``tb/``) and its list of runs are locked files, which the project
may not change. After the check's existing run (reset from an unknown state and 400 cycles of random
traffic), the check sends a configuration beat that sets COUNT over a running frame in every lane, holds
every ``mN_axis_tready`` at 1 and offers a beat in every cycle, and drops ``rst_n`` three times in that
traffic, 185, 500 and 930 ps after a rising edge, each for 16 edges, with 60 cycles of traffic before each
fall and after the last release. Two new items:

* ``pins-between-edges``: no output (``s_axis_tready``, each stream's ``tvalid``, ``tdata``, ``tuser`` and
  ``tlast``) changes at a time other than a rising edge of ``clk``, from the first release on;
* ``reset-window``: at each fall, ``s_axis_tready`` and every ``tvalid`` are 1 just before it, 0 after the
  third edge and at every edge to the release, and 1 again after the last stretch of traffic.

On the RTL before the change the check failed ``pins-between-edges`` ("27 output changes between rising
edges of clk, the first s_axis_tready at 479.685 ns, 0.185 ns after the edge at 479.500 ns") and passed the
rest (52 of 53 items); on the changed RTL it passes 53 of 53 in both revisions. That old gating is the
check's bad input (``tests/cases/own_checks/reset_x_async_pins.patch``), and ``make check-reset-x-ci``,
which CI runs, runs the check on both revisions' RTL and on that input, which must fail
``pins-between-edges``. The locked bench's runs pass unchanged on the new RTL (``make sim``, and sign-off's
bench, gate-level and mutant checks below).

Not tested by the project: resets during a release, from a random start and after scan shift; the own
check runs on the RTL only, and sign-off's gate-level runs use the locked bench, whose reset run drops
``rst_n`` at its own time.

Documents. The interface specification says when the handshakes rise after a release (after the fourth
edge, with its parts) and what the reset window means at power-up; the specification's section Reset and
the integration notes' section Reset say that every output changes only at rising edges. The commit
e120a37 also states seven other sentences at the ports: a protocol error's defined fields, the full beat
before a configuration beat, the free count of beats before a held stream stops the ingress, the empty
cycle after a hold in the range revision, tags across a drift of 2^16 beats, and the fields and lanes that
falling keys under kind 3 leave specified.

The top's trial change (``eco/trial_top``) is written against release 1.6's RTL, where its patch applies:
it runs at c3e5ab8, and is neither run nor checked on the new tops.

Layouts and records
-------------------

The layouts of both grades were built in a fresh clone with an empty build folder at 34da3b4 (23 minutes).
The lanes' files equal their records (16 of 16 against release 1.2's, 16 of 16 against release 1.4's). The
flow gave for the tops (setup at SS, hold at FF, in ps; hold cells after the recovery):

========================  ======  =====  ============
Top                       Setup   Hold   Hold cells
========================  ======  =====  ============
1.0 GHz base              +115.5  +10.1  1,769
1.0 GHz range             +103.2  +10.1  2,097
1.1 GHz base              +45.1   +10.1  1,660
1.1 GHz range             +50.5   +10.1  1,957
========================  ======  =====  ============

``runs/release17_layouts.sha256`` holds the checksums of the four tops' final DEF, GDS, netlist and
parasitics from that build (``scripts/layout_hashes.py write``), and ``check-layouts`` compares the tops
with it. Sign-off's record of each top (``runs/signoff.csv``) was renewed on those layouts with
``signoff run ... --only timing,layout,size --record``, since setup slack (+123.9, +81.8, +55.3 and +48.8 ps
against +104.4, +93.1, +64.0 and +72.1) and wire length (up to 3.7%) moved past the record's tolerance.
Those four runs started beside each other and beside lane runs, outside the memory reservations, and the
machine killed one router check of the 1.0 GHz range top for memory ("openroad exited with -9"); that check
alone was run again on the same layout and passed (6 of 6 items, the same wire length). The other checks of
the four runs passed.

Run of record
-------------

``make signoff MEMORY_RESERVED=/var/cache/memory-reserved`` ran in a fresh clone with an empty build
folder at 83e87fc (the records' commit) on 15 cores, from 21:12 to 00:58, alone on the machine but for a CI run at
the lowest priority in its first 16 minutes. The layouts of both grades took 28 minutes, and the checksum
check found every file equal to its record: 16 of 16 against release 1.2's, 16 of 16 against release
1.4's and 16 of 16 against release 1.7's. The eight sign-off runs, each with ``--release``, then gave:

========================  =========  ======  =====  ========  =====  =========  =======  ========
Configuration             Verdict    Setup   Hold   Power     Drop   Ended      Minutes  Peak
========================  =========  ======  =====  ========  =====  =========  =======  ========
``wfe_lane_range_g1100``  PASS (30)  +25.3   +8.7   29.66 mW  0.29%  21:55:10   15       14.92 GB
``wfe_lane_g1100``        PASS (30)  +8.9    +10.9  28.16     0.39%  21:55:30   15       13.94
``wfe_lane``              PASS (29)  +94.0   +8.7   26.32     0.27%  22:08:52   14       13.87
``wfe_lane_range``        PASS (30)  +97.5   +10.9  27.86     0.31%  22:10:38   15       15.99
``wfe_top_range_g1100``   PASS (31)  +48.8   +9.6   257.78    1.36%  22:49:02   39       23.73
``wfe_top_g1100``         PASS (31)  +55.3   +8.9   245.49    1.40%  23:07:08   37       22.34
``wfe_top``               PASS (30)  +123.9  +9.5   229.18    1.21%  23:25:27   36       20.17
``wfe_top_range``         PASS (31)  +81.8   +9.1   241.32    1.26%  23:46:31   37       24.66
========================  =========  ======  =====  ========  =====  =========  =======  ========

Setup at SS and hold at FF are in ps, the worse of both modes; the count is the checks passed. The lanes'
figures equal release 1.6's. The tops' are those recorded above, and each top's record check passed against
them. Sign-off called the same checks not applicable as in release 1.6 (antenna, rebuilt and faults on
every run, levels on the lanes, frozen on the 1.0 GHz base lane and base top); its frozen check passed 7 of
7 items on each range top and the 1.1 GHz base top, so the grid above the top's routing is unchanged. Its
crossing check passed 4 of 4 items on every top with the reset crossing as before. The run's table
(``build/levels/summary.txt``), as printed::

    Configuration         Run                   Verdict Setup ps Hold ps Power mW Drop % Peak GB Minutes
    wfe_lane              wfe_lane-base         PASS    +94.0    +8.7    26.32    0.27   13.87   14
    wfe_lane_range        wfe_lane-range        PASS    +97.5    +10.9   27.86    0.31   15.99   15
    wfe_lane_g1100        wfe_lane_g1100-base   PASS    +8.9     +10.9   28.16    0.39   13.94   15
    wfe_lane_range_g1100  wfe_lane_g1100-range  PASS    +25.3    +8.7    29.66    0.29   14.92   15
    wfe_top               wfe_top-base          PASS    +123.9   +9.5    229.18   1.21   20.17   36
    wfe_top_range         wfe_top-range         PASS    +81.8    +9.1    241.32   1.26   24.66   37
    wfe_top_g1100         wfe_top_g1100-base    PASS    +55.3    +8.9    245.49   1.40   22.34   37
    wfe_top_range_g1100   wfe_top_g1100-range   PASS    +48.8    +9.6    257.78   1.36   23.73   39
    bars: release
    levels: 8 of 8 items pass

Own checks. The project's own checks of both grades ran in the run itself, from 23:46 to 00:14, and every
one of their 54 summaries passed in full. The reset check passed 53 of 53 items on all four
configurations' RTL (both grades share each revision's RTL), its two new items among them:

=====================================  ==============  ==============  ==============  ==============
Own check                              1.0 GHz base    1.0 GHz range   1.1 GHz base    1.1 GHz range
=====================================  ==============  ==============  ==============  ==============
Reset, items                           53 of 53        53 of 53        53 of 53        53 of 53
Flat timing, func, setup and hold      +107.1, +10.1   +96.3, +10.1    +46.2, +10.1    +19.7, +10.1
Flat timing, shift, hold               +10.1           +10.1           +10.1           +10.1
Drop of lane and top together          1.48%           1.58%           1.72%           1.66%
SLVT, lane and top                     4.5%, 1.2%      11.2%, 1.1%     6.8%, 1.1%      13.4%, 0.9%
Hold cells, lane and top               1,610, 1,769    1,880, 2,097    2,078, 1,660    2,191, 1,957
Spares, farthest cell, lane and top    13.5, 23.9 um   13.4, 23.9 um   13.5, 23.9 um   13.6, 23.9 um
Scan, lane: 12 chains of               564 to 699      532 to 668      564 to 701      559 to 676
Scan, top: 10 own chains of            645 to 646      645 to 646      645 to 646      645 to 646
Floorplan against the base             --              equal           equal           equal
=====================================  ==============  ==============  ==============  ==============

Flat timing is in ps, at SS for setup and FF for hold; its worst paths lie in and into the lanes, and its
figures are within 0.2 ps of release 1.6's. The tops' hold cells stay under their goals (2,277 and 2,393).
A top's scan check shifts its own ten chains and the 96 of its eight lanes. The floorplan comparison finds
outline, rows, macros, pins and grid of each range level and each 1.1 GHz level equal to its base (4 of 4
items each).

All-lanes SUM power (``make power-sum``, ``make power-sum-g1100``), in the run from 00:14 to 00:58, every
lane kind 1 SUM at one beat a cycle:

======================  ==================  ==================  ==================  ==================
Grade                   Base lane           Base top            Range lane          Range top
======================  ==================  ==================  ==================  ==================
1.0 GHz (4,133.5 ns)    66.63 mW            557.78 mW           68.44 mW            572.40 mW
1.1 GHz (3,761.5 ns)    72.51               607.03              74.25               621.60
======================  ==================  ==================  ==================  ==================

The lanes' figures equal release 1.6's; the tops' moved by 0.15% at most (557.19, 572.48, 607.77 and
620.74 mW in release 1.6). The run printed "make signoff: passed at 00:58:06" after 3 h 46 min; nothing in
it was run again, and no part of it failed.

Hand-off. ``make handoff`` ran next at the same commit in the same clone and build (01:08 to 01:13),
and ``make handoff-check`` gave "handoff: 256 of 256 items pass". The eight folders hold 256 files,
4.42 GB, listed with their SHA-256 in ``release17_handoff.sha256``. Against release 1.6's list, 124 files
are equal byte for byte and 132 differ: 120 in the four tops' folders, whose layouts are new, and in each
lane's folder its GDS (write dates only), its sign-off report (run times, paths and input checksums) and
its ``SHA256SUMS``.

The picture of the top in the README was drawn after the run from its build (``make picture-top`` in the
same clone; no stage ran again).
