Trial change of the metal-only ECO
==================================

The trial change proves the metal-only ECO stage on the range lane. It belongs to neither revision and no
release carries it, so the range revision's rules stay as the specification gives them. It consists of
the patches in this folder, which ``make rtl-trial`` applies to copies in ``build/trial/src`` after the
range patches, and of the gate-level edit ``edit.txt``, which realizes ``rtl.patch`` on the range lane's
routed netlist with spare cells.

Rule
----

Under the range rule the inexact bit of a kind 3 COUNT, MIN or MAX row describes that row's frame alone.
Under the trial rule, once the range rule sets the bit of a valid row, every later valid row of the same
query under kind 3 COUNT, MIN or MAX has it set as well, up to and including the beat with ``tlast``.
Results, tags and every other field keep the range rule, and so do the inexact bits of kind 3 SUM.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Row under kind 3 COUNT, MIN or MAX
     - Inexact bit, range rule
     - Inexact bit, trial rule
   * - COUNT, frame past the buffer
     - 1, result 0
     - 1, result 0
   * - MIN or MAX, frame longer than DEQUE_DEPTH rows
     - 1
     - 1
   * - Any other valid row
     - 0
     - 1 when the range rule sets the bit of an earlier valid row of the query or of a row of its own
       peer group

The mark passes from row to row within a beat and from beat to beat, across partition starts. It ends
with the beat that has ``tlast``, with a beat under any other word (a configuration error included) and
with reset. A query that ends without ``tlast`` passes the mark on to the next query when that query runs
kind 3 COUNT, MIN or MAX as well. Rows of one peer group share their bit, as they share their result.

The lane applies the mark to the inexact bits of stage 8 as they enter the result side. Each row's bit
there is still that of its own frame from the head to the row itself. For COUNT, MIN and MAX such a bit
is set only when the result of the row's peer group is inexact too, so the mark never starts ahead of the
first inexact result. This does not hold for SUM, whose partial sums can overflow where the group's sum
fits, which is one reason why SUM keeps the range rule. The result side then gives each row the bit of the
last row of its peer group, as it does under the range rule.

Two registers hold the rule's state:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Register
     - Clock
     - Holds
   * - ``u_moving.query_rows8``
     - stage 8 of ``u_moving``
     - The beat in stage 8 runs kind 3 COUNT, MIN or MAX.
   * - ``query_marked``
     - ``clk``, reset by ``rst_n``
     - A beat of the query that has left stage 8 passed the mark on. It loads when a beat leaves stage 8
       (``valid8`` and the lane enable), with the mark of row 3 under such a beat without ``tlast``, and
       0 otherwise.

Every input of the mark is a register output, so the edit adds no logic to the paths of stage 7.

Why the rule could follow approval
----------------------------------

The range revision awaits approval of its null and overflow rules, and the result writer is the party
that acts on them. A writer that falls back to software for a query with any inexact kind 3 result must
inspect the inexact bits of every beat, and it learns the outcome only when the whole stream has passed.
A sticky bit puts the verdict on the whole query into the last valid row of the ``tlast`` beat, and it
marks every result from the first lost frame on, which is where a fallback that resumes in mid-stream
starts. Kinds 0 and 2 already keep their overflow flag sticky in the same way. A review of the null rule
could ask for exactly this, and since it changes status bits alone, it is the kind of change that a
metal-only ECO would be asked to make after tape-out.

Runs whose results change
-------------------------

The trial rule changes the inexact bits of every range case that holds an inexact kind 3 COUNT, MIN or
MAX row with a row after it in the same query that the range rule leaves exact. ``make bench-trial``
expects exactly the runs below to fail against the range cases, and every other run to pass. It also
runs each range case with the trial rule's results (``trial/range/NAME``) and the trial case
(``trial/sticky``), which must pass.

=============  =======================================================================================
Run            Why its results change
=============  =======================================================================================
range/rate     MAX over offsets 7 and 50 and MIN over offset 2^31 - 1 give frames longer than the
               deque, and later rows of the same query have shorter frames.
range/banks    COUNT over offsets 510 and 511 reaches past the buffer in a partition of 700 rows, and
               the 300-row partition behind it in the same query stays within it. MIN and MAX frames
               longer than the deque are followed by short frames after a key jump.
range/walks    MIN over offset 9990 takes the whole partition as its frame, and the rows after the
               key jump to 10499 have short frames again.
range/deque    MIN and MAX over frames longer than the deque are followed in the same query by peer
               groups and partitions whose frames the deque holds in full.
range/keys     MAX over offsets 2^30, 2^31 - 2 and 2^31 - 1 and MIN over offset 2 leave exact rows
               after long frames in the same query.
range/mixed:1  Random kind 3 MIN and MAX words mark the rest of their queries.
range/mixed:2  The case of range/mixed:1 under another seed of the ready pattern.
range/reset    MIN over offset 10000 and MAX over offset 9950 take the whole partition as their frame
               in the last segment, and the rows after its key jump have short frames.
=============  =======================================================================================

The base cases that the range bench runs (workload, backpressure, stalls, peers, boundaries and
overflow) hold no kind 3 word and pass unchanged.

Trial case
----------

``cases.py`` writes the trial case ``sticky`` and the range cases with the trial rule's results into
``build/trial/cases`` (``make cases-trial``), from the model with ``model.patch``. The patch adds the
switch ``Engine(revision="range", trial=True)`` and leaves every other result of the model as it is.
The script holds the trial case to what it covers: rows marked from an earlier row of the same beat, of
an earlier beat, of an earlier partition and of a query before a configuration beat, and marks ended by
``tlast``, by another word and by reset. It also checks that the trial rule changes inexact bits alone,
and only from 0 to 1. The testbench reads a case from ``tests/cases/SUITE/NAME`` below the repository
root, so the runs give a suite that climbs out to the build folder, and the testbench is used unchanged.

Gate-level edit
---------------

``edit.txt`` realizes ``rtl.patch`` on the routed range lane with 2 spare flops and 22 spare gates. The
registers drive their complement alone, so the chain carries the exact bit of each row (the complement of
its mark) to the loads that read the ``QN`` pins of ``u_moving.inexact8``. The scan inputs stay on those
pins.

=======  =====  =======================================================================================
Kind     Count  Use
=======  =====  =======================================================================================
flop     2      ``u_moving.query_rows8``, its clock moved to the stage 8 leaf of ``u_moving`` at the result
                side, and ``query_marked``, moved to the free-running leaf of ``u_result.held_valid``
oai22    2      the beat in stage 7 runs kind 3 COUNT, MIN or MAX, the mark of row 3
nor2     8      valid rows of a kind 3 COUNT, MIN or MAX beat (4), the beat leaves stage 8, leaves out of
                reset, stays out of reset, the flag loads a mark
inv      6      row 0 inexact, rows 1 to 3 passing no mark, the beat stays, exact bit of row 3
nand2    2      the lane enable is low, the flag's load without ``tlast``
aoi22    2      the exact bit of row 0 from the flag, the flag's next value
ao22     2      the exact bits of rows 1 and 2
=======  =====  =======================================================================================

The longest path holds six spare gates in series, from ``u_moving.query_rows8`` through the marks of rows
0 to 3 to the result side. ``query_marked`` feeds its own next value, so the edit reads its ``QN`` net in
the line ahead of the flop's own line. The spare flops leave the scan chains alone. The spares hang on a
leaf that runs about 100 ps ahead of the lane's registers, so both flops take the clock of a register next
to the result side, and the RTL places each on that register's clock.

The edit names the loads of ``u_moving.inexact8`` as the release layout has them (``_36681_``,
``_36682_``, ``_36689_``, ``_36694_`` and the hold buffers ``rebuffer2492`` and ``rebuffer2493``). These
are not stable names, so they must be read again from any other layout.

On the range lane of the release, the metal-only stage gives:

=====================  ==========  =========
Check                  Before      After
=====================  ==========  =========
setup, SS              +96.2 ps    +96.2 ps
hold, FF               +10.3 ps    +9.3 ps
=====================  ==========  =========

Both worst paths lie outside the edit. The edit's own worst paths have +137.8 ps of setup slack at SS and
+41.8 ps of hold slack at FF. The equivalence checker proves the stage's netlist against the trial RTL
with the free spares left out. The tie cells of the groups with used spares stay in that netlist, because
the scan inputs and constant pins of the used spares are tied to them.
