Release 1.6
===========

Release 1.6 changes no RTL, constraint, testbench, case or layout. It draws sign-off's sampled checks
again with other seeds, and makes the run of record in one pass at the commit that is handed over. Release
1.5's run at 3084c1b was not one clean pass: the 1.1 GHz base top's scan shift check failed there on its
bench's build and passed only when the own checks ran again at 7ba7ecd after the fix, and the hand-off
commit (97e441f) was not the run's commit. Every release up to 1.5 also rested on sign-off's default draw
alone: its check of the drawing runs the kit's deck on a sampled fifth of each die's 10 um windows (36 of
168 a lane, 308 of 1,536 a top), and its mutant check on one draw of 30 mutants over all logic and 20
in control logic.

What changed
------------

Second draws. ``make draws`` (``scripts/draws.mk``) runs sign-off's check of the drawing
(``signoff run --only drc --seed N``) with seeds 1 and 2 on all eight layouts, and its mutant check
(``--only mutants --seed 7``) on ``wfe_lane``, ``wfe_lane_range``, ``wfe_top`` and ``wfe_top_range``; the
1.1 GHz grade's RTL is the 1.0 GHz grade's, so its mutants are the same. Each run has its own folder under
``build/draws/`` and is kept only when its verdict is SIGNOFF PARTIAL with its check passed. The layouts
are first shown equal to their release records (``check-layouts``). ``make signoff`` does not run the
draws; they are a review beside it.

Windows. Sign-off names how many windows it checked, not which. Each window that it checks it cuts into
``drc/windowN.gds``: wires and cells that touch the window are kept whole, so they reach past it, while
the vias are short. ``scripts/draws.py windows`` places each cut in the die's grid by the window that holds
most of its vias' centres (64% to 80% of them on the runs tried, against at most a third in any other), and
fails when no window holds most or a window is cut twice. ``make draws`` keeps each run's list as
``RUN.windows`` and then removes the window files (2.5 GB a top). ``scripts/draws.py summary`` writes the
record: verdict, windows, markers, mutants caught and survivors, run time and peak of each run, and each
die's windows covered by the default draw and the new ones together. It fails on a missing run or figure,
on a check that did not pass and on a new draw whose windows equal the default draw's. Its faults
(``make check-draws-faults``, in CI) show it failing on a window whose vias two windows share evenly, on a
new draw equal to the default and on a run without its verdict.

Memory. The draws reserve memory in the same folder as the whole sign-off (``MEMORY_RESERVED``, given to
both makes) and are polite (``scripts/memory.py reserve --polite``): a polite run does not start while any
sign-off run waits for memory, and it needs 10 GB free beside its own for the sign-off's steps that reserve
nothing (own checks, power sums). They run at the lowest CPU priority. Their reservations are their
measured peaks with a margin: 4 GB for a lane's check of the drawing, 8 for a top's, 3 and 5 GB for the
mutant checks. The quick faults show a polite run yielding to a waiting one and starting once none waits.

Picture. ``make picture-top`` draws the top as the lane and the range top are drawn (``flow/lane/picture.tcl``
and ``flow/lane/picture.py``, 2 pixels a micron): lanes and macros, the channels' and the pin strip's cells
by kind, spares, pins and the M5 and M6 straps. The earlier picture showed the channels and the south strip
solid black.

Frozen table. The comment and reason of ``wfe_top_range_g1100``'s ``[frozen]`` table now say what it
compares: V7, M8, V8 and M9 against the 1.1 GHz base top's final DEF, from which it starts. The 1.1 GHz
base top's own table compares the same layers with the 1.0 GHz base top's, and the whole sign-off passes
only when both pass, so the grid is held to the 1.0 GHz base top's through the 1.1 GHz base top's.

Run of record
-------------

``make signoff MEMORY_RESERVED=/var/cache/memory-reserved`` ran in a fresh clone with an empty build
folder at a734e03 on 15 cores, from 08:56 to 13:10 (4 h 14 min). ``MEMORY_RESERVED`` names the
reservation folder that the draws beside it shared; it changes no input of any stage or check. The layouts
of both grades took 30 minutes, and the checksum check found every file equal to its record: 20 of 20
against release 1.2's, 28 of 28 against release 1.4's. The eight sign-off runs, each with ``--release``,
then gave:

========================  =========  ======  =====  ========  =====  =======  =======  ========
Configuration             Verdict    Setup   Hold   Power     Drop   Started  Minutes  Peak
========================  =========  ======  =====  ========  =====  =======  =======  ========
``wfe_lane_range``        PASS (30)  +97.5   +10.9  27.86 mW  0.31%  09:27    15       16.32 GB
``wfe_lane_g1100``        PASS (30)  +8.9    +10.9  28.16     0.39%  09:42    14       13.04
``wfe_lane_range_g1100``  PASS (30)  +25.3   +8.7   29.66     0.29%  09:43    14       15.49
``wfe_lane``              PASS (29)  +94.0   +8.7   26.32     0.27%  09:56    15       11.82
``wfe_top_range``         PASS (31)  +93.1   +9.5   241.36    1.25%  10:09    44       23.06
``wfe_top_range_g1100``   PASS (31)  +72.1   +8.1   256.96    1.38%  10:30    45       24.66
``wfe_top``               PASS (30)  +104.4  +9.2   228.69    1.21%  10:53    45       20.39
``wfe_top_g1100``         PASS (31)  +64.0   +8.7   246.02    1.47%  11:15    46       20.32
========================  =========  ======  =====  ========  =====  =======  =======  ========

Setup at SS and hold at FF are in ps, the worse of both modes; the count is the checks passed. Every
figure equals release 1.5's, as the layouts do. The run's verdict lines and its table
(``build/levels/summary.txt``), as printed::

    wfe_lane_range: SIGNOFF PASS wfe_lane-range: 30 passed; not applicable: antenna, rebuilt, levels, faults (exit 0, 09:41:33)
    wfe_lane_g1100: SIGNOFF PASS wfe_lane_g1100-base: 30 passed; not applicable: antenna, rebuilt, levels, faults (exit 0, 09:55:45)
    wfe_lane_range_g1100: SIGNOFF PASS wfe_lane_g1100-range: 30 passed; not applicable: antenna, rebuilt, levels, faults (exit 0, 09:57:04)
    wfe_lane: SIGNOFF PASS wfe_lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0, 10:10:57)
    wfe_top_range: SIGNOFF PASS wfe_top-range: 31 passed; not applicable: antenna, rebuilt, faults (exit 0, 10:53:48)
    wfe_top_range_g1100: SIGNOFF PASS wfe_top_g1100-range: 31 passed; not applicable: antenna, rebuilt, faults (exit 0, 11:15:08)
    wfe_top: SIGNOFF PASS wfe_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults (exit 0, 11:38:25)
    wfe_top_g1100: SIGNOFF PASS wfe_top_g1100-base: 31 passed; not applicable: antenna, rebuilt, faults (exit 0, 12:00:52)

    Configuration         Run                   Verdict Setup ps Hold ps Power mW Drop % Peak GB Minutes
    wfe_lane              wfe_lane-base         PASS    +94.0    +8.7    26.32    0.27   11.82   15
    wfe_lane_range        wfe_lane-range        PASS    +97.5    +10.9   27.86    0.31   16.32   15
    wfe_lane_g1100        wfe_lane_g1100-base   PASS    +8.9     +10.9   28.16    0.39   13.04   14
    wfe_lane_range_g1100  wfe_lane_g1100-range  PASS    +25.3    +8.7    29.66    0.29   15.49   14
    wfe_top               wfe_top-base          PASS    +104.4   +9.2    228.69   1.21   20.39   45
    wfe_top_range         wfe_top-range         PASS    +93.1    +9.5    241.36   1.25   23.06   44
    wfe_top_g1100         wfe_top_g1100-base    PASS    +64.0    +8.7    246.02   1.47   20.32   46
    wfe_top_range_g1100   wfe_top_g1100-range   PASS    +72.1    +8.1    256.96   1.38   24.66   45
    bars: release
    levels: 8 of 8 items pass

Every report says that the run applied the release bars. Sign-off called the same checks not applicable
as in release 1.5 (antenna, rebuilt and faults on every run, levels on the lanes, frozen on the 1.0 GHz
base lane and base top). Its frozen check passed 7 of 7 items on each range top and the 1.1 GHz base top,
with 0 changes on V7, M8, V8 and M9; the 1.1 GHz range top's configuration now says what its table
compares with (its report does not carry the table's reason, and is equal in that check).

Memory and order. No run exceeded its reservation: lanes peaked at 11.82 to 16.32 GB against 19, tops
at 20.32 to 24.66 GB against 27. The draws beside the run cost it time: at 09:27 six draws of the top's
check of the drawing were running, three of them holding 24 GB of reservations, so only one lane could
start. At 09:42 those three were stopped, their reservations freed and their runs made again later; the
lanes then ran two at a time. The first top started 1 h 13 min after the run's start, against 57 minutes in release
1.5's run, and the four tops took 1 h 52 min from the first one's start to the last one's end (1 h 41 min in release
1.5), beside the draws at the lowest CPU priority. The draws' reservation rule was polite from the start
of this run, but a polite run yields only before it starts; runs that had started before the sign-off's
runs queued kept their memory to their end.

Own checks. The project's own checks of both grades ran in the run itself, from 12:01 to 12:33, and
every one of their 54 summaries passed in full, the scan shift of all eight levels among them (the
1.1 GHz base top's bench, whose build failed in release 1.5's run, built and shifted its ten chains).
Each of the 28 report files of the own checks equals, byte for byte, the one in release 1.5's build (as
its own checks wrote them at 7ba7ecd), as the layouts do:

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
Scan, top: 10 own chains of            645 to 646      645 to 646      645 to 646      645 to 646
Floorplan against the base             --              equal           equal           equal
=====================================  ==============  ==============  ==============  ==============

Flat timing is in ps, at SS for setup and FF for hold. A top's scan check shifts its own ten chains and
the 96 of its eight lanes. The floorplan comparison finds outline, rows, macros, pins and grid of each
range level and each 1.1 GHz level equal to its base (4 of 4 items each).

All-lanes SUM power (``make power-sum``, ``make power-sum-g1100``), in the run from 12:33 to 13:09, every
lane kind 1 SUM at one beat a cycle:

======================  ==================  ==================  ==================  ==================
Grade                   Base lane           Base top            Range lane          Range top
======================  ==================  ==================  ==================  ==================
1.0 GHz (4,133.5 ns)    66.63 mW            557.19 mW           68.44 mW            572.48 mW
1.1 GHz (3,761.5 ns)    72.51               607.77              74.25               620.74
======================  ==================  ==================  ==================  ==================

The figures equal release 1.5's. The run printed "make signoff: passed at 13:09:47" after 4 h 14 min,
37 minutes longer than release 1.5's run, which had the machine to itself; nothing in it was run again,
and no part of it failed.

Hand-off. ``make handoff`` ran next at the same commit in the same clone and build (13:10 to 13:13),
and ``make handoff-check`` gave "handoff: 256 of 256 items pass". The eight folders hold 256 files,
4.41 GB, listed with their SHA-256 in ``release16_handoff.sha256``. Against release 1.5's list, 232 files
are equal byte for byte and 24 differ:

* the eight GDS files, whose library and structure headers carry the time at which each was written; with
  those dates set to zero (as ``scripts/layout_hashes.py`` reads a GDS) each equals release 1.5's;
* the eight sign-off reports (``*_signoff.json``), in the checks' run times, the bench's simulation time,
  the build folder's path in a few notes, and the checksums of the GDS files and, for a top, of its
  lane's report among the inputs; every verdict, item and other figure is equal;
* the eight ``SHA256SUMS`` lists of the folders, which list those GDS files.

The picture of the top in the README was drawn after the run from its build (``make picture-top`` in
the same clone; no stage ran again).

Second draws
------------

The draws ran from the working checkout (at a734e03 from 08:56), whose build holds release 1.5's run (its
layouts are equal to the records by the checksum check, as the run of record's are), beside the run of
record, from 08:43 to 13:18, by make with the draws' own targets (``build/draws/drc/CONFIG-seedN.log`` and
``build/draws/mutants/CONFIG-seed7.log``, the list that ``make draws-runs`` makes) and
``DRAWS_MEMORY_FOLDER=/var/cache/memory-reserved``. They did not run as one ``make draws``:

* the first three draws of the tops (seed 1 of ``wfe_top``, ``wfe_top_g1100`` and ``wfe_top_range``)
  started at 08:43, before the reservations were polite; their make was stopped at 08:54 to start the
  polite one, the three runs went on to their end (10:11 to 10:13), and their last steps (window list,
  removal of the window files, keeping the log) were made with the recipe's own commands;
* three draws of the tops were stopped at 09:42 to free their reservations for the run of record's lanes,
  and three draws of the lanes at 11:47 to run the rest with five jobs; each was made again from the
  start;
* the window lists of three lanes' seed-2 draws could not be made (below), so their logs are kept as
  ``.log.part``, ``make draws`` fails on them, and ``make draws-summary`` fails too.

Trial runs made by hand before the target existed (seed 1 of the check of the drawing on the base lane,
seed 7 of the mutant check on all four RTL configurations) are not part of the record; they gave the same
windows and the same survivors as the target's runs.

The record, ``release16_draws.txt``, and the window list of every draw, default draws included,
``release16_windows.txt``, are generated by ``runs/release16_draws.py`` from the draws' folder and the run
of record's runs: ``scripts/draws.py summary`` with seed 1 on all eight layouts and the mutant draws (part
A), the same with seed 2 on the five layouts whose windows it placed (part B), and the three other seed-2
draws with their coverage (part C). The check of the drawing gave:

========================  ================  ======  ======  ===========  =======
Layout                    Windows, default  Seed 1  Seed 2  Together     Markers
========================  ================  ======  ======  ===========  =======
``wfe_lane``              36 of 168         36      36      79 (47.0%)   0, 0, 0
``wfe_lane_range``        36                36      36      77 (45.8%)   0, 0, 0
``wfe_lane_g1100``        36                36      36      76 (45.2%)   0, 0, 0
``wfe_lane_range_g1100``  36                36      36      79 (47.0%)   0, 0, 0
``wfe_top``               308 of 1,536      308     308     560 (36.5%)  0, 0, 0
``wfe_top_range``         308               308     308     566 (36.8%)  0, 0, 0
``wfe_top_g1100``         308               308     308     563 (36.7%)  0, 0, 0
``wfe_top_range_g1100``   308               308     308     565 (36.8%)  0, 0, 0
========================  ================  ======  ======  ===========  =======

Markers are those of judged rules in the default draw, seed 1 and seed 2. A lane's draw took 7 to 11
minutes with four cores and peaked at 2.80 to 2.88 GB; a top's 68 to 88 minutes, at the lowest CPU priority
beside the run of record, and peaked at 4.50 to 4.78 GB (each run's figures are in the record file).

Markers. No draw found a marker of a judged rule: 0 in each of the 16 new draws, as in the eight default
draws. The stock markers (rules that the kit's own blocks break too, which sign-off counts and does not
judge) were 15,700 to 20,477 a lane's draw and 425,321 to 456,744 a top's.

Windows. A top's draws fall where its own cells are: of the windows that the three draws of the 1.0 GHz
base top checked together, 141 of the pin strip's 144 (rows 0 to 2), 78 of the horizontal channel's 96
(rows 17 and 18) and 341 of the other 1,296, which lie mostly over the lanes, whose own layouts the lanes'
draws check. The other tops are alike (135 to 137 of 144, 78 to 80 of 96).

The project's placement of a window failed on one window in each of three lanes' seed-2 draws (window 33
of ``wfe_lane``, 35 of ``wfe_lane_range`` and of ``wfe_lane_range_g1100``), each in window 9,7 of the lane:
a column of cells just past its right edge, which the cut keeps whole, holds more of the file's vias (1,045
to 1,256, in window 10,7) than the window itself (766 to 1,096), so no window holds most of them, and
``scripts/draws.py windows`` fails as it should. The sign-off runs themselves passed. ``runs/release16_draws.py``
places these three by the extent of their V3, V4 and V5 cuts, which the cut clips: only window 9,7 holds
them within a halo of 0.65 um. On the 70 windows of two of these draws that the vias' rule placed, the
extent rule gave the same window 55 times and none 15 times (windows whose upper vias are long strap vias,
which the cut keeps whole), and never another. The fix of ``scripts/draws.py`` is left to the next change
of the flow, since this release's commits after the run of record change only records and documents; it
is listed in the README's weaknesses.

Mutants. Seed 7 drew another 30 mutants over all logic and 20 in control logic for each of the four
RTL configurations (figures as caught of drawn; "eq" counts those replaced after a proof of equivalence):

======================  ===========================  ===========================
Configuration           Default draw, all, control   Seed 7, all, control
======================  ===========================  ===========================
``wfe_lane``            27 of 30, 19 of 20           29 of 30, 20 of 20
``wfe_lane_range``      27 of 30, 19 of 20           30 of 30, 20 of 20
``wfe_top``             29 of 30 (eq 1), 20 of 20    27 of 30, 20 of 20 (eq 1)
``wfe_top_range``       29 of 30, 20 of 20           28 of 30, 20 of 20 (eq 1)
======================  ===========================  ===========================

Every check passed its bars (85% and 70%). A lane's mutant draw took about 2 minutes and peaked at 1.7 GB,
a top's about 8 minutes and 4.3 to 5.6 GB. The default draws' survivors are those of release 1.5's list
(sign-off prints the same survivor lines in both runs). Two of them had not been listed in the records
and are listed here, with the new ones:

* ``wfe_lane_range`` (control, default draw): ``moving_sum6`` stuck at 1 in ``key_write``
  (``rtl/wfe_lane.sv``), so the key macros are written for every beat that enters stage 7, not only for
  moving sums and kind 3 frames. Only those two read the buffer again within their partition, and a
  configuration beat starts a partition, so the extra writes land on rows that no later read takes.
  Reasoned, not proved; no test can show it.
* ``wfe_top`` and ``wfe_top_range`` (default draw): ``scan_mode`` stuck at 0 as the clock mux's
  condition. The bench's runs hold ``scan_mode`` at 0; the test that it needs is a run in scan mode, as
  for the scan clock's survivor below.

New survivors, each with its reason and the test that it needs; none could be given a test here without
changing a locked file or the design:

* ``wfe_lane``: the key macro's write data bit 24 of bank 1 stuck at 1. Bits 0 to 47 of a key macro's
  word hold the row's key and peer index, which only range frames read: in the base revision the lane
  reads back only the sum's high bits (bits 48 to 56, ``rtl/lane_buffer.sv``), so no input can show the
  mutant, and sign-off's proof, which cuts the macro out, cannot see that. It needs no test; the range
  lane's draw with the same seed caught every mutant.
* ``wfe_top`` and ``wfe_top_range``: bit 7 of the constant shift that selects lane 4's key slot
  (``rtl/lane_config.sv``, ``key[slot*KEY_W +: KEY_W]``). At the top the lane's id is a constant, so the
  shift is 64; the mutant makes it 192, past the 128-bit key, where the slice is undefined in the RTL as
  sign-off reads it. The cases give lane 4 function words whose low half is not zero, so a defined wrong
  value would show; what the simulator makes of the undefined slice was not analysed, and no test was
  found for it. Listed without analysis.
* ``wfe_top`` and ``wfe_top_range``: the scan clock stuck at 0 in the clock mux
  (``scan_mode ? scan_clk : clk``). The bench's runs all hold ``scan_mode`` at 0, so the scan clock is
  never selected. The test that it needs is a bench run in scan mode; the project's scan shift check shifts
  every chain with the scan clock, but on the netlists, not on the RTL's mutants, and a run in scan mode
  would need a new entry in the design description's runs, which is locked.
* ``wfe_top``: lane 2's middle-beat counter's prefix term ``toggle[165]`` (entry 3, bit 27) stuck at 0.
  Bit 27 of the counter then never toggles (the term is ANDed into every later level of that bit, and no
  other bit takes it as a partner), so the count wraps at 2^27 and a peer group shows the mutant only
  past 134 million middle beats, against the bench's longest group of 64,385 beats and its budget of
  40 seconds for all runs together. Reasoned from the prefix network, as for ``toggle[109]`` (design
  review LR-11), not simulated.


Runs that failed or stopped
---------------------------

The run of record did not fail in any part, and nothing in it was run again. Outside it: the draws' stops
and the three window lists that could not be made are listed above; CI at a734e03 (``.ci/run`` in a clean
clone with an empty home folder, at the lowest CPU priority beside the run of record) passed in 29 min
40 s.

Hand-off
--------

The release is handed over at the commit that records it; every commit after a734e03 changes only run
records (this file, ``release16_draws.py`` with the two files that it generates, and
``release16_handoff.sha256``), the README, the design review and the top's picture, which the run's build
drew with a734e03's ``make picture-top``. The hand-off folders are ``build/handoff`` of the run's clone,
listed in ``release16_handoff.sha256``; what the chip must meet is in the integration notes, section
Hand-off.
