Trial change of the top's result streams
========================================

This trial change of the top's own logic holds each result stream's ``tlast`` low while its ``tvalid``
is low. It belongs to neither revision and no release carries it. It starts from the base revision and
consists of the two patches in this folder, which ``make rtl-trial-top`` applies to copies of the RTL and
the testbench in ``build/trial_top/src``, and of the gate-level edit described below.

The trial is written against release 1.6's RTL and tops, on which ``rtl.patch`` and the edit apply: it runs
at commit c3e5ab8 (``make trial-top`` there, from a build of that commit). The current RTL gates each
``mN_axis_tvalid`` with its lane's reset register in place of ``rst_sync_n``, so ``rtl.patch`` does not
apply to it, and the trial is neither run nor checked on the current tops.

Change
------

The interface leaves ``tdata``, ``tuser`` and ``tlast`` of a result stream without meaning while its
``tvalid`` is 0 (AREZZO-WFE interface, section Reset). The result slice at each stream's pins keeps its
last beat after the transfer, so ``tlast`` stays at 1 after the last beat of a query until the slice
loads the next beat. A stream monitor downstream of the engine can flag such a ``tlast`` as a protocol
fault, and a fix of this kind tends to be asked for late, once the base layers are committed. Under the
trial change, for each lane N:

.. code-block:: systemverilog

   assign mN_axis_tlast = result_last[N] & mN_axis_tvalid;

where ``result_last[N]`` is the ``tlast`` bit of the slice's beat and ``mN_axis_tvalid`` already includes
``rst_sync_n``. The pins therefore also hold ``tlast`` low in reset. ``tvalid``, ``tdata``, ``tuser`` and
every transfer stay as they are.

Why it is a metal-only fix
--------------------------

The change adds no register and touches no lane. Each stream needs one AND of two nets that already
exist at the slice, and the output buffer of ``mN_axis_tlast`` then takes its input from that gate. The
spare groups hold no AND2, but an AO22 with one input pair tied low is one. The top's groups lie along
the strip and the horizontal channel with no cell more than 25 um from a group, so each slice has a spare
AO22 close by (AREZZO-WFE integration notes, section Spare cells and metal-only changes). Only the
connections of the spare and of the buffer's input change, so the base layers stay as released.

Patches
-------

``rtl.patch`` splits the slice's ``tlast`` bit off as ``result_last`` in ``wfe_top.sv`` and drives each
``mN_axis_tlast`` from it and the stream's ``tvalid``. Nothing else in the RTL changes.

``tb.patch`` adds a check to the testbench's result sink. Outside reset, a cycle in which ``tvalid`` is
0 and ``tlast`` is not 0 counts as an error of the run, reported as ``tlast 1 while tvalid is low``. An
unknown ``tlast`` counts as well, which matters in the four-state runs, where the slice's beat is unknown
until its first load.

Gate-level edit
---------------

The edit uses one AO22 per stream, eight in all, each from the spare group nearest the stream's result
slice (``g_result[N].u_slice``).

===  =========================================================================================
Pin  Net
===  =========================================================================================
A1   the slice's ``tlast``, which feeds the output buffer of ``mN_axis_tlast`` today
A2   the stream's ``tvalid``, which feeds the output buffer of ``mN_axis_tvalid``
B1   the group's tie-low net
B2   the group's tie-low net
Y    the input of the output buffer of ``mN_axis_tlast``
===  =========================================================================================

The slice's register for bit 281 of ``out_beat`` drives its complement alone, so the ``tlast`` net is
the output of the inverter behind it, and that inverter keeps the AO22 as its only load. The inverters
and output buffers carry names that the layout gives them, so they must be read again from the layout
that the edit is made on. Each ``tlast`` output path gains the AO22 behind the ``tvalid`` AND, so the
output budget of the ``mN_axis`` ports must cover one more gate.

Runs whose results change
-------------------------

``make bench-trial-top`` builds the testbench with ``tb.patch`` twice, once on the trial RTL and once on
the released RTL, and runs the base runs (``BENCH_RUNS``) on both. On the trial RTL every run must pass.
On the released RTL the runs listed below must fail on the new check, which shows that it sees the
change at the pins, and every other run must pass. The target reads the list from the table below, one
run a row, each written as a literal at the start of its row in the form that ``BENCH_RUNS`` uses
(``NAME`` or ``NAME:SEED``). It fails when the table lists no run or a run that it does not run, and
when a listed run fails on another check.

Every case ends its stream with a ``tlast`` beat, after which the released slices hold ``tlast`` at 1
through the drain and the tail of the run, so every base run changes. The reasons name what also leaves
the streams idle after ``tlast`` beats within each run.

====================  =================================================================================
Run                   Why its results change
====================  =================================================================================
``workload``          A configuration beat, which returns no result, follows most ROWS queries.
``backpressure:1``    A configuration beat leads every query, and the input has random gaps.
``backpressure:2``    The case of backpressure:1 under another seed of the ready pattern.
``queries``           Most of the 70 short queries are followed at once by a configuration beat.
``boundaries``        Peer-bounded lanes hold back the next short query's first group.
``limits``            Most queries are followed at once by a configuration beat with new words.
``stalls``            Each of the eight long queries but the last is followed by a configuration beat.
``peers``             Queries end on long peer groups, and the next query's first group is held.
``overflow``          A configuration beat follows each turn's SUM queries, and peer lanes hold groups.
``reset``             Complete queries end before configuration beats and before resets.
``mixed:3``           Random words lead one to three queries, with input gaps and empty last beats.
====================  =================================================================================
