=========================
AREZZO-WFE specification
=========================

AREZZO-WFE evaluates SQL window functions over a stream of rows that arrive
sorted by partition and order key. One pass evaluates eight window expressions,
one in each of eight lanes, and every lane returns its results on its own
stream. One engine serves a pair of HBM3 channels. It takes one 512-bit beat of
four rows in every cycle at 1.0 GHz for frames of the ROWS kind.

The engine is built as a top level, ``wfe_top``, that holds eight copies of one
hardened lane partition, ``wfe_lane``. The top registers the input stream,
marks partition and peer-group boundaries and broadcasts every beat to all
lanes. Each lane evaluates its expression with a four-row segmented prefix scan
for running aggregates and ranks, keeps the running sums and keys of its last
512 rows in a frame buffer of eight SRAM macros, and computes moving SUM and
COUNT by subtracting the running sum read back at the frame head. Moving MIN
and MAX use a monotonic deque in flops.

The design is built in ASAP7 for 1.0 GHz at SS, 0.63 V and 100 C with 5% OCV,
with hold also met at FF. Two revisions share one floorplan and
one set of pins. The base revision is described throughout. The range
revision adds RANGE frames with a value offset and is described in section
Range revision.

Streams
=======

Row beats
---------

Rows enter on one AXI4-Stream of 512 bits (``s_axis``). A beat carries four
rows in slots 0 to 3, and each slot holds the three fields below. Bit positions
are given in the interface specification, section Ingress stream.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Field
     - Width
     - Use
   * - partition id
     - 32
     - Compared for equality with the previous valid row. Never sent to the
       lanes.
   * - order key
     - 32
     - Signed. Compared for equality in the base revision, so the direction of
       the sort does not matter there. Kind 3 frames of the range revision
       compare keys by value and need them ascending within a partition.
   * - value
     - 64
     - Signed two's complement, the argument of SUM, MIN and MAX.

The engine does not check the sort. Rows of one partition must be contiguous,
and rows with equal order keys within a partition must be contiguous, because
boundaries are found by comparing each row with the row before it.

A query ends with a beat that has ``tlast`` set. Within a query every row beat
without ``tlast`` is full, also before a configuration beat. Only the beat with
``tlast`` may be partial, with its valid rows packed from slot 0: it holds
valid rows in slots 0 to k for some k, or no valid row at all.
Every row beat takes four row positions in each lane whatever its row-valid
bits, so each query starts at a row position that is a multiple of four.

A row beat that breaks this rule is a protocol error of the sender. The
results, inexact bits and row-valid bits of that query's result beats are then
unspecified. Each row beat still gives one result beat, with its tag,
configuration-error bit and ``tlast``. The engine keeps running, and the query
that starts after the next ``tlast`` or configuration beat is evaluated
correctly.

Boundaries
----------

The top marks two flags on every valid row. A row starts a partition when it is
the first valid row after reset, after a beat with ``tlast`` or after a
configuration beat, or when its partition id differs from that of the nearest
earlier valid row. A row starts a peer group when it starts a partition or when
its order key differs from that of the nearest earlier valid row. Only row
beats update the stored partition id and order key, so invalid slots and
configuration beats never take part in the comparison.

Configuration packets
---------------------

A configuration beat carries one 48-bit configuration word for each lane in
the order-key and value fields of its slots. Every configuration beat sets all
eight words. A packet can hold more than one configuration beat, and the last
one sets the words. The word layout and its place in the beat are given in the
interface specification, section Configuration words.

A word applies from the next row beat on. Every row beat keeps the word that
was in force when it was accepted, because the decoded controls travel with the
beat through the pipeline. A configuration beat can therefore sit directly
between the last beat of one query and the first beat of the next, with no
idle cycle.

A configuration beat produces no result beat and does not advance the result
tags. Its partition ids, row-valid bits and ``tlast`` are ignored. The first
valid row after it starts a partition. After reset every word is 0, which
selects SUM over ROWS BETWEEN UNBOUNDED PRECEDING AND CURRENT ROW.

Result streams
--------------

Each lane returns one result beat for every row beat that the engine accepts,
in the order of acceptance, on its own 256-bit AXI4-Stream (``m0_axis`` for
lane 0 to ``m7_axis`` for lane 7). A result beat holds the four 64-bit results
in the slots of the input rows, a 16-bit tag, the row-valid bits of the input
beat, an inexact bit for each row, a configuration-error bit and the input
beat's ``tlast``. The tag counts the row beats accepted since reset, modulo
2^16, and the first row beat after reset has tag 0. Results and inexact bits
of invalid rows are 0.

The eight streams are independent. A lane that holds results for an open peer
group falls behind the other lanes by any number of beats, and no order
between streams is guaranteed. Results of one input beat are matched across
lanes by their tag. Streams can drift by 2^16 beats or more, so a writer that
matches by tag extends each stream's tag by counting its wraps.

Functions and frames
====================

In the rules below, row r lies in a partition whose first row is s, and
pos = r - s is its 0-based position in the partition. A peer group is a run of
consecutive rows of one partition with equal order keys.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Function
     - Result of row r
   * - 0
     - SUM
     - Sum of the values in the frame, modulo 2^64. The inexact bit is set when
       the exact sum lies outside the signed 64-bit range (section SUM
       precision).
   * - 1
     - COUNT
     - Number of rows in the frame. No row is null.
   * - 2
     - MIN
     - Smallest value in the frame, compared as signed.
   * - 3
     - MAX
     - Largest value in the frame, compared as signed.
   * - 4
     - ROW_NUMBER
     - pos + 1.
   * - 5
     - RANK
     - Position of the first row of r's peer group, plus 1.
   * - 6
     - DENSE_RANK
     - Number of peer groups from s up to and including r's group.
   * - 7 to 15
     - none
     - Configuration error.

COUNT, ROW_NUMBER, RANK and DENSE_RANK are 48-bit counters, returned
zero-extended to 64 bits, so partitions must be shorter than 2^48 rows. The
three ranking functions ignore n and the frame kind, except that kind 3 is a
configuration error with every function in the base revision (section
Configuration errors).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Kind
     - Frame
     - Rows in the frame of row r
   * - 0
     - ROWS BETWEEN UNBOUNDED PRECEDING AND CURRENT ROW
     - s to r
   * - 1
     - ROWS BETWEEN n PRECEDING AND CURRENT ROW
     - max(s, r - n) to r
   * - 2
     - RANGE BETWEEN UNBOUNDED PRECEDING AND CURRENT ROW
     - s to the last row of r's peer group
   * - 3
     - RANGE BETWEEN offset PRECEDING AND CURRENT ROW
     - Range revision only. The first row with a key of at least
       key(r) - offset to the last row of r's peer group (section Range
       revision). A configuration error in the base revision.

Kind 0 results are the running values of the prefix scan. For kind 1, SUM is
the running sum at r minus the running sum at the row before the frame head,
or the running sum at r alone when the frame starts at s, and COUNT is
min(n, pos) + 1. Kind 1 MIN and MAX come from the deque, which holds the
candidates of the last DEQUE_DEPTH rows. Kind 2 results are the running values
at the last row of the peer group.

SUM precision
-------------

Running sums are 73 bits wide, modulo 2^73, and restart at every partition
start. A kind 1 SUM is S[r] - S[h - 1], where h is the frame head, or S[r]
when h = s, taken as a signed 73-bit number. A frame of at most 500 rows has a
sum of magnitude at most 500 x 2^63, which is below 2^72, so the signed 73-bit
difference is the exact frame sum. The result is inexact when that sum does
not fit in signed 64 bits.

For kinds 0 and 2 the result is the running sum at the frame end, taken as a
signed 73-bit number. It is inexact when it does not fit in signed 64 bits, or
when the 73-bit running sum has overflowed earlier in the partition. That
overflow flag is sticky for the rest of the partition. It can be set only
after more than 512 rows of values near the 64-bit limits, and it can then
mark a result that is in fact exact.

The result itself is always the exact sum modulo 2^64. The nine extra bits are
needed because 64-bit running sums lose the overflow of a moving sum. With
ROWS 1 PRECEDING, partition A with values 0, -2^63, 0 and partition B with
values 0, 2^63 - 1, 1 have the same 64-bit running sums (0, -2^63, -2^63).
The frame sum of B's third row is 2^63, which does not fit, while A's is
-2^63, which does. The 73-bit running sums of B are 0, 2^63 - 1 and 2^63, and
their difference at the head shows the overflow. The high bits S[72:64] are
stored beside each row's order key (section Frame buffer).

Peer-bounded results
--------------------

SUM, COUNT, MIN and MAX over kind 2 frames are peer-bounded. The result of a
row is the running value at the last row of its peer group, so it is known only
when the group closes. A group closes at the next valid row that starts a peer
group, or at the end of a beat with ``tlast``. Every partition start is also a
peer start, including the forced starts after reset, ``tlast`` and a
configuration beat. A configuration beat closes nothing by itself, so the
results of a query that ends without ``tlast`` wait for the first row of the
next query.

A result beat leaves its lane when the groups of all its valid rows have
closed, and later beats leave after it in order. While results wait, the lane
keeps accepting beats. It keeps the first waiting beat and a count of the beats
behind it, whose valid rows all lie in the open group and share its result, so
a group can span any number of beats. When the group closes, the waiting beats
are sent at one beat per cycle and the engine stalls meanwhile (section Flow
control). Peer-bounded frames have no latency or throughput target.

Configuration errors
--------------------

A word has a configuration error in these cases:

- function code 7 to 15,
- frame kind 3 in the base revision, with any function, the ranking functions
  included,
- frame kind 3 in the range revision with SUM, COUNT, MIN or MAX and a
  negative offset,
- kind 1 with SUM or COUNT and n greater than 499, which is a frame of more
  than 500 rows,
- kind 1 with MIN or MAX and n at least DEQUE_DEPTH, which is a frame of more
  rows than the deque holds.

Every row beat accepted under such a word gives a result beat with all results
and inexact bits 0 and the configuration-error bit set, with its usual tag,
row-valid bits and ``tlast``. The word stays in force until the next
configuration beat. Ranking functions accept every n.

Structure
=========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Level or unit
     - Function
   * - ``wfe_top``
     - Top level. Ingress skid, boundary flags, broadcast register, stall
       register, eight result slices, clock mux and reset synchronizer with its
       distribution registers.
   * - ``wfe_lane``
     - Lane partition, hardened once and placed eight times as ``u_lane0`` to
       ``u_lane7``. Its ``lane_id`` input is tied to the lane number, and its
       parameter DEQUE_DEPTH is the same in every instance.
   * - ``lane_config``
     - Captures the lane's word from configuration beats and decodes it. The
       decoded controls travel with each row beat.
   * - ``lane_scan``
     - Four-row segmented prefix scan for running SUM (73 bits), COUNT, MIN,
       MAX, row position, RANK and DENSE_RANK. Local prefixes are formed before
       the cross-beat carry, so the carry is one add or compare and a mux.
   * - ``lane_frame``
     - Frame heads of the four rows and the next beat's head, and the frame
       buffer's read address.
   * - ``lane_buffer``
     - Frame buffer of four banks, each a running-sum macro and a key macro.
   * - ``lane_moving``
     - Moving SUM and COUNT for kind 1, with the bypass window of recent
       running sums.
   * - ``lane_deque``
     - Monotonic deque in flops for kind 1 MIN and MAX, DEQUE_DEPTH entries of
       value and row index, four pushes and expiries per cycle.
   * - ``lane_result``
     - Result select, held-beat sequencer, parking queue, result FIFO and the
       lane's output register.

DEQUE_DEPTH moves the lane's size most. It is planned at 16, and 8 to 24 are
accepted. It is set to the value that brings the lane nearest 26,000 cells at
synthesis (section Budgets), which is 11.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Clock or mode
     - Definition
   * - ``clk``
     - Core clock, period 1.000 ns, setup uncertainty 30 ps, hold uncertainty
       8 ps.
   * - ``scan_clk``
     - Scan shift clock, period 10.0 ns, asynchronous to ``clk``. A top-level
       port only.
   * - ``func``
     - Functional mode, ``scan_mode`` = 0 and ``scan_en`` = 0.
   * - ``shift``
     - Scan shift mode, ``scan_mode`` = 1 and ``scan_en`` = 1.

The clock mux (``wfe_clock_mux``) sits at the west edge of the top. It selects
``scan_clk`` when ``scan_mode`` is 1 and ``clk`` otherwise, and drives the one
clock tree of the top and the ``clk`` pin of every lane. The lane's constraints
give its ``clk`` pin a period of 1.0 ns in ``func`` and 10 ns in ``shift``.
Only one clock reaches the flops in each mode, so no path crosses between the
two clocks in operation.

Pipeline and latency
====================

A beat moves one stage in each cycle unless the engine stalls.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Stage
     - Level
     - Work
   * - 1
     - top
     - Ingress register, the output of a 2-entry skid at the pins.
       ``s_axis_tready`` is registered.
   * - 2
     - top
     - Boundary flags (each row against the previous row, row 0 against the
       last valid row of earlier beats) and configuration beat decode.
   * - 3
     - top
     - Broadcast register at the centre of the south strip.
   * - 4
     - lane
     - Lane input register at the pins.
   * - 5
     - lane
     - Local prefixes of the four rows, frame heads.
   * - 6
     - lane
     - Cross-beat carry and running values. Buffer read address registered.
   * - 7
     - lane
     - Buffer read, deque update.
   * - 8
     - lane
     - Moving SUM and COUNT, the running sum minus the value read at the head.
   * - 9
     - lane
     - Result select, FIFO write.
   * - 10
     - lane
     - Lane output register.
   * - 11
     - top
     - Result slice at the pins.

The plan has 11 stages. The limit is 15, measured as the interface
specification, section Timing, defines it, so four stages are left for
registers that timing closure may add. The limit applies to ROWS frames and
ranking functions without backpressure. Peer-bounded results wait for their
group to close and are outside it.

Two loops close within one cycle and set the pace of the lane. The
frame-boundary loop turns the current head and the boundary flags into the four
rows' heads and the next beat's head, and it feeds the buffer read address,
which must leave a register because the macro's read takes most of a cycle.
The cross-beat carry of the prefix scan is one 73-bit add or one 64-bit compare
and a mux.

Flow control
============

A beat is broadcast to all eight lanes at once, so every hold is global. Each
lane raises ``hold_req`` when it cannot take more beats, and the top forms
``stall`` as the OR of the eight ``hold_req`` outputs in one register. The
top's ingress, boundary and broadcast stages hold while ``stall`` is 1. Each
lane registers ``stall`` at its pin and holds stages 4 to 9 (up to the FIFO's
write side) while its copy is 1. A lane takes the broadcast beat when
``bc_valid`` is 1 and its copy of ``stall`` is 0. The top's broadcast register
loads at an edge only if ``stall`` was 0 in the cycle before that edge, and the
lane's copy carries the same value one cycle later. A lane therefore takes a
beat exactly in the cycle after the beat was loaded into the broadcast
register, and each beat is taken once.

Beats from stage 8 reach the held-beat sequencer, which writes at most one
result beat per cycle into the result FIFO. A beat that cannot go on at once,
because the middle beats of a closed group are being sent or the FIFO is full,
waits in the parking queue, and parked beats go on before newer ones.

``hold_req`` is a registered output computed from the state after the coming
edge. It is therefore 1 exactly in the cycles in which the result FIFO has
three or fewer free entries, a beat waits in the parking queue, or the middle
beats of a closed peer group are being sent. It is never raised for beats that
wait on an open peer group, because the beat that closes the group must still
arrive. The held-beat sequencer, the parking queue and the FIFO's read side
never stop on ``stall``, so the loop always drains.

The stall loop has three registers, ``hold_req`` in the lane, ``stall`` in the
top and the copy at the lane's pin. Every depth below follows from it.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Storage
     - Depth
     - Derivation
   * - Threshold of free entries
     - 3
     - ``hold_req`` already counts the beat written at the edge at which it
       rises. Two more beats can follow before the lane's copy of ``stall``
       stops stage 8, one for the top's register and one for the pin register.
       A threshold of three free entries covers them with one to spare.
   * - Parking queue
     - 2
     - A beat parks only while the middle beats of a closed group are sent,
       because the threshold keeps the FIFO from filling. ``hold_req`` rises at
       the edge that starts the flush, so the ``stall`` and pin registers let
       at most two beats in behind it. ``hold_req`` then stays 1 until the
       flush is over and the queue is empty, so no beat arrives while it
       drains. An assertion in every testbench run holds the queue to two
       beats, and fails when its bound is set to one.
   * - Result FIFO
     - 8
     - ``hold_req`` falls in the first cycle with four free entries. The next
       beat is written three edges later (the ``stall`` and pin registers,
       then the write), and the output register can take one beat at each of
       those edges, so at least three beats must still be queued to avoid a
       gap. Eight entries leave four queued, one spare, and the threshold
       keeps at most seven in use.
   * - Ingress skid
     - 2
     - ``s_axis_tready`` is registered, so the sender sees it fall one cycle
       late. The ingress register holds one beat and the second entry takes
       the beat that arrives in the cycle after the stop.
   * - Result slice
     - 2
     - The lane's ``res_ready`` is the slice's registered space flag, so the
       lane learns of a full slice one cycle late. The slice's output register
       holds one beat and the second entry takes the beat that the lane sends
       in that cycle. With ``tready`` high the two entries carry one beat per
       cycle.

The result slice's output register advances on the pin's ``mN_axis_tready``
itself, through the enables of the slice's clock gates, because a registered
copy of ``tready`` would repeat or drop a beat. That path has about 520 ps
after the 450 ps input budget and the 30 ps uncertainty. The slice's registered
space flag drives the lane's ``res_ready``, which the lane's output register
uses with no further register.

Reset
=====

The engine has one clock domain in each mode and one reset, ``rst_n``. The
scan clock has no reset and no state of its own.

``rst_n`` asserts asynchronously into the reset synchronizer
(``wfe_reset_sync``, two flops on the muxed clock) and is released through it,
then through distribution registers to the top's logic and to each lane's
``rst_n`` pin. Every other flop resets synchronously, because ASAP7's scan flops
have no asynchronous reset. Every clock gate that holds state with a reset
value is enabled while reset is asserted, so that reset reaches the gated
flops. Registers without reset hold data only, and the valid bit that
qualifies them is reset.

A reset in mid-traffic discards every beat in flight and every held result. The
frame buffer is not cleared, and it need not be, because the first row after
reset starts a partition and no frame reaches back past its partition start.
``s_axis_tready`` and every result ``tvalid`` stay 0 until the release has
reached every lane. The distribution registers gate them at the pins, so they
fall at the first edge after ``rst_n`` falls and, like every output, change
only at rising edges of ``clk``. In ``shift`` the synchronizer's output is held
released by ``scan_mode``, so that shifting does not clear the chains.

``rst_n`` must be held low for at least 16 cycles of ``clk``, with ``clk``
running. The minimum is the depth that the reset and the beats it discards
pass through:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Part
     - Cycles
     - Reason
   * - Reset synchronizer
     - 2
     - Two flops on the muxed clock.
   * - Distribution registers
     - 3
     - Planned at most three from the synchronizer to the farthest lane flop
       (the top's reset register in the strip, a register for each lane
       column, and one in the lane).
   * - Pipeline flush
     - 11
     - One full pass of the pipeline, so that every beat in flight at the
       assertion has been discarded in a stage held in reset, whichever stage
       held it and whichever level the reset reached first.
   * - Total
     - 16
     -

Frame buffer
============

Each lane's frame buffer has four banks. Row position p lives in bank p mod 4
at address (p / 4) mod 128, so the buffer holds the last 512 row positions.
Each bank holds two macros with one shared write address. The sum macro holds
S[63:0] of each row. The key macro holds the word below, and has a read
address of its own, which the base revision drives with the sum macro's
address. The range revision's head walk drives the two addresses apart
(section Range revision).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Key macro bits
     - Content
   * - [31:0]
     - Order key.
   * - [47:32]
     - Peer-group index, DENSE_RANK - 1 modulo 2^16.
   * - [56:48]
     - Running-sum high bits S[72:64].
   * - [63:57]
     - 0.

The four heads of one beat in a kind 1 frame are consecutive rows, so their
reads fall in four different banks. A head at the partition start needs no
read. A kind 1 SUM reads at most 500 rows back, which stays within the 512
buffered rows with three beats to spare. A head whose row has not yet been
written, which happens when n is smaller than the write latency in rows, takes
its running sum from the bypass window of recent running sums in
``lane_moving``. A read of an address written in the same cycle returns the
old word.

Read enables drop while the lane's copy of ``stall`` is 1, and the macro holds
its read data while its read enable is low, so a stalled beat keeps the value
it read. Write enables are active only when the stage advances.

The macro is ``fakeregfile_128x64``, reached only through the wrapper
``wfe_ram_128x64``. It measures 8.36 x 33.6 um, has one read and one write
port, all signal pins on its west edge in M4 and obstructions on M1 to M4. Its
write mask is tied high. The simulation model is the project's own.

The macro draws most of its power at ``rclk`` and ``wclk``, at every edge
that reaches them, whatever its enables. The wrapper therefore clocks each
port through a clock gate of its own (``wfe_clock_gate``), enabled by the
port's enable, so a macro's clock pin toggles only in the cycles in which the
port reads or writes. In scan shift the gates pass every edge, as every other
gate does.

In the base revision only kind 1 SUM frames read the buffer, and a
configuration beat starts a partition, so no read reaches a row written under
another word. All eight macros of a lane share one enable register,
``buffer_access``, which is 1 in exactly the cycles that write a kind 1 SUM
beat's rows, and in those the beat's heads are read. The key macros take part
because they hold S[72:64]. Under every other word the buffer's clocks stop.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Macro port
     - Clocked at the edge where (base revision)
   * - Sum and key, write
     - A kind 1 SUM beat without a configuration error moves from stage 6 to
       stage 7.
   * - Sum and key, read
     - The same edge: the beat's heads are read as its rows are written.

The range revision's enables are given in section Range revision, Frame-buffer
clocks.

Its Liberty is a typical view only, with a clock-to-output time of 218 ps and
setup and hold of 50 ps. It is derated by 10% at every corner, to 240 ps and
55 ps. Timing figures that involve the macro rest on this typical view and are
estimates. Each macro input needs about 55 ps of hold, which takes several
hold buffers on every input, so room for them is planned beside the pins.

Floorplan
=========

Top
---

The top is a 3:2 rectangle with its long edge south, routed on M1 to M7, with
M8 and M9 for power. The eight lanes stand in two rows of four, all in R0, with
channels of 12 um between them. Column c, counted from the west, holds lane 2c
in the south row and lane 2c + 1 in the north row. A strip about 30 um tall
along the south edge holds the top's logic. The ingress registers and boundary
flags sit at its centre under the ``s_axis`` pins, the broadcast register
beside them, and each result slice under its own pin group.

The strip's height is set by its horizontal wiring rather than its cells.
About 450 nets cross it beside the broadcast register, in rows that also hold
cells. At 30 um the strip has about 1,900 horizontal tracks on M2, M4 and M6,
against about 900 at 14 um.

The vertical channels carry a hard placement blockage, because their rows are
only 12 um long and get no taps. The horizontal channel between the lane rows
runs the full width and keeps its rows. The south lanes meet the strip
directly. The north lanes' broadcast inputs and results cross the south lane
below them on M7, which the lanes leave free.

The outline follows from the lane's die of w x h. The top is W = 4w + 3c wide
and H = 2h + c + s tall, with channels c of at most 12 um and the strip s.
W = 1.5 H then fixes the lane's aspect ratio for a given lane area, as the
section Lane below derives. The lanes repeat at a column pitch that is a
multiple of 0.432 um, so that every lane's pins stay on the M3 and M5 tracks.
With the lane die of 110.808 x 137.97 um, the column pitch is 122.688 um, the
channels are 11.88 um both ways and the strip is 31.32 um, and the top is
478.872 x 319.14 um (W / H = 1.5005).

Lane
----

The lane is a rectangle routed on M1 to M6, with every pin on its south edge,
the clock included. The broadcast enters at the south edge and the datapath
runs north to the frame buffer. Results return south to the FIFO and the
output register beside the pins.

The eight macros stand in four columns in the north part of the lane, one
column for each bank with its sum and key macro stacked (67.2 um). Each
column's pins face a logic channel at least 14 um wide, so that the rows there
get taps and room for the hold buffers. Four columns with their channels take
4 x (8.36 + 14) = 89.4 um of the lane's width.

The lane outline is sized at RTL freeze from the placed base lane, with scan
flops, taps and macro hold buffers, plus the range revision's logic, to 55%
utilization as the layout reports it (cells, taps and macros over the core
area). The areas are measured after the clock tree and hold repair of the
base revision with DEQUE_DEPTH = 8 (26,562 cells at synthesis, 7,813 scan
flops), in the summary of the clock-tree stage (``make cts-lane``,
``build/lane/cts_summary.txt``). The range revision's logic is taken as 8% of
the standard-cell area. Taps grow with the core and are counted as the share
of it that they take.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um^2)
   * - Eight macros, 8 x 8.36 x 33.6
     - 2,247.2
   * - Standard cells of the base revision, with the clock tree, repair and
       hold buffers
     - 5,478.1
   * - Range revision's logic, 8% of the standard cells
     - 438.2
   * - Taps, 0.52% of the core
     - 78.0

The core area A then follows from

   A = (2,247.2 + 1.08 x 5,478.1) / (0.55 - 0.0052) = 14,984 um^2.

The aspect ratio comes from the top's outline. With a lane die of w x h
(the core and a margin of 0.54 um on every side), vertical channels c_v, a
horizontal channel c_h and a strip s, the top is W = 4w + 3c_v wide and
H = 2h + c_h + s tall, and W = 1.5 H gives

   4w = 3h + 1.5 (s + c_h) - 3 c_v.

The top repeats its lane columns at the largest multiple of 0.432 um that is
at most w + 12 um, so c_v lies between 11.57 and 12 um. It rounds its height
to the 0.27 um row, and the strip takes what is left below the south lanes,
so c_h lies between 11.73 and 12 um. A core of 2,032 sites by 507 rows,
109.728 x 136.89 um or 15,020.7 um^2, meets both rules with 0.2% to spare.
Its die of 110.808 x 137.97 um gives channels of 11.88 um both ways and a
strip of 31.32 um, so 4w = 3h + 29.2 um, and a top of 478.872 x 319.14 um
(W / H = 1.5005).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Result at this outline
     - Value
   * - Utilization of the base revision after hold repair
     - 51.95%
   * - Utilization with the 8% allowance for the range revision
     - 54.87%
   * - Edge channels, west and east
     - 19.06 and 19.99 um
   * - Middle channel between the macro columns
     - 37.24 um

The 8% allowance was the estimate at RTL freeze. The range revision as built
has 34,379 cells at synthesis, 32% more than the base lane. Its largest parts
are the lane input skid of 1,194 flops (section Scan and clock gating), the 16
threshold compares of the head walk and the kind 3 selects. The skid alone
takes at least 435 um^2 at 0.3645 um^2 for the smallest scan flop, which is
the whole allowance. The outline stays as fixed at RTL freeze. The range lane's
layout starts from the base lane's database after the power grid (outline,
rows, tracks, pins, the eight macros, taps and grid), because nothing in that
database is placed from the netlist. The range lane measures 61.77% at this
outline, against the 55% it was sized for.

The macro columns are first set 18 um from the core edges. Each back-to-back
pair is then moved by up to half the M5 strap pitch, so that its pin edges lie
at least 2 um from the M5 straps. A strap pair 0.8 um from a column's pins left
551 routing violations on M4 beside them.

Pins
----

Every wide interface sits on the top's south edge. From the west, the pin
groups are ``m0_axis`` to ``m3_axis``, then ``s_axis``, then ``m4_axis`` to
``m7_axis``, with each bus's bits ascending from west to east. That is 2,792
pins, 520 for the ingress stream and 284 for each result stream. Clock, reset,
scan and mode pins enter on the west edge within the strip's height, because
the lanes reach the west edge everywhere else.

Pins alternate between M3 and M5 in bit order, with the two layers
interleaved. Pins on one layer are placed at a step that is a multiple of
0.144 um, the least common multiple of the M3 and M5 track pitches (36 and
48 nm), so that one pattern suits both layers.

The top has 1,396 pins on each layer along 478.9 um, which allows 0.34 um per
pin on a layer. It places the pins of one layer 0.288 um apart (8 tracks on
M3, 6 on M5), so the pins take 402 um and leave 77 um for gaps between groups.
A result group is 40.9 um wide and the ingress group 74.9 um. Each column's two
result groups lie under that column as far as the ingress group at the centre
allows.

The lane has 715 pins in one row along its 110.8 um south edge, spread evenly
from 2 um inside each corner and alternating between M3 and M5, so that
neighbouring pins stand about 0.150 um apart and pins on one layer about
0.300 um apart. The result pins sit at the west end, then the flow-control
pins, then the broadcast pins with clock and reset at the middle of the edge,
and the static and scan pins at the east end.

Scan and clock gating
=====================

Flops are replaced by scan flops after the floorplan and stitched after global
placement, in chains of at most 800 flops. A hop between flops of two clock
gates sees the skew of the two branches and the derates below their last
common buffer, which costs a hold buffer on most such hops. The flops are
therefore grouped by the net at their clock pin (one group for each clock gate
and one for the free-running clock), and each group is walked whole, north
along its west half and back south along its east half. In the lane the groups,
taken west to east, are split among the chains at group ends, so that a chain
passes from one gated branch to the next only where a group ends and both ends
of every chain lie near the south edge. A group larger than a quarter of the
mean chain is cut into pieces first, which gives the split room to balance the
chains. Each lane has L chains
and the top T, all brought to top-level ports, so the top has 8L + T scan
inputs and outputs. L was set at RTL freeze from the range revision's flop
estimate with 10% spare, and the scan ports stand in the RTL of both revisions,
so the base revision's chains run shorter and neither revision changes a lane
pin. The lane's flops are synthesis figures and the top's are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lane
     - Top
   * - Flops
     - 7,433 base, 9,027 range
     - about 6,500
   * - With 10% spare
     - 8,180 base, 9,930 range
     - 7,150
   * - Chains of 800 needed with the spare
     - 11 base, 13 range
     - 9
   * - Chains in the RTL
     - LANE_SCAN_CHAINS = 12
     - TOP_SCAN_CHAINS = 10
   * - Flops per chain
     - about 620 base, at most 753 range
     - about 650

The top's flops are the ingress skid (about 1,040), the boundary stage with
the stored row (about 460), the broadcast register (about 400), the eight
result slices (about 4,510) and control. The top takes one chain more than it
needs, so that a second copy of the broadcast register (about 400 flops) fits
should the drive to the north lanes need one. The top has 8 x 12 + 10 = 106
chains. Both figures are checked against the measured flop counts at first
synthesis.

The base lane has 7,433 flops at synthesis with DEQUE_DEPTH = 11 and the
two-entry parking queue. The range lane has 9,027, so the range revision adds
1,594:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Range revision's registers
     - Flops
   * - Lane input skid, 3 beats of 398 bits
     - 1,194
   * - Offset and kind 3 flags, from the decoded word to stage 7
     - 103
   * - Heads inside the beat, stages 5 and 6
     - 32
   * - Thresholds of the walking beat and its last partition start
     - 135
   * - Walk's address registers, window, high-bit register and resolved heads
     - 117
   * - Deque flags of a kind 3 beat held to the end of stage 7
     - 8
   * - Skid pointers and ``hold_req``, less the base revision's registered
       frame-buffer enables
     - 5

The running sums S[h - 1] of the resolved heads take the subtrahend registers
that kind 1 already has, and the order values of a kind 3 MIN or MAX beat wait
for the deque in its stage 7 operand registers (section Head walk), so neither
adds flops.

The lane's chain count was set when the range revision was estimated at 8,000
flops, and the skid and the walk raise that to 9,027. With 12 chains that is at
most 753 flops a chain, within the limit of 800, so the lane's pins stay as
they are. The range lane's spare is 573 flops, or 6%, which falls short of the
planned 10%. The skid cannot be left out, because without it the walk would
stop on the stall that it raises (section Skid and lane enable).

These were the figures at RTL freeze. The range revision's result side was cut
back later (section Skid and lane enable), and the frame-buffer enables share
one register in the base revision, so release 1.1 has 7,432 flops in the base
lane and 7,320 in the range lane. The chains split at clock-group ends and run
from 564 to 699 flops in the base lane and from 532 to 668 in the range lane.

Clock gates come only from the wrapper ``wfe_clock_gate``, an integrated clock
gate whose test enable is ``scan_en``. There is one gate for each pipeline
stage or register bank, enabled by the stage's valid and advance, and one for
each frame-buffer macro port (section Frame buffer). Gates of
banks that hold state with a reset value are also enabled while reset is
asserted.

Power
=====

Each lane has M1 rails, M2 follow pins, M5 straps and M6 straps, and its
supply pins are on M6. Every macro has five M5 strap pairs of its own (0.216 um
wide at a 1.2 um pitch, 2.3 um clear of its pin edge), joined to its M4 rails
and to the M6 straps, because a single core strap pair across a macro carried
its whole current through 44 vias and gave 1.03% of drop. The top carries M8 (horizontal) and
M9 (vertical) straps and reaches each lane's M6 pins through M7 vias. Its M7
straps over the lanes are sparse, because the north lanes' signals use M7
there. The top is fed from the die's power bumps, microbumps on a 40 um grid
with VDD and VSS in a checkerboard.

Static IR drop is at most 3% of the supply, taken at SS and shared between
the levels because their drops add. The lane is allowed 1.0% (6.3 mV) from its
M6 pins and the top 2.0% (12.6 mV) from the bumps to the lane pins and its own
cells. Each macro is taken at 1.2 mW, which is 9.6 mW per lane and 76.8 mW
for the engine's 64 macros. The drop analysis adds this to the 5.5 mW that the
macro's typical-only Liberty states itself, so it counts 6.7 mW per macro, and
its figures for the macros are estimates on the safe side. The logic's power comes from the activity of the
sustained workload run of the testbench.

Spare cells
===========

Both levels carry groups of spare cells, so that a late change can be made in
the metal layers alone once the base layers are committed. The layout adds
them in the placement stage, after synthesis, so synthesis never sees them.
Each group holds the cells below. The mix follows what the netlists use most
(inverters, NAND, NOR and the AO and OA families, buffers and scan flops) and
what a control change needs: two-input NAND and NOR, an AOI22 and an OAI22, a
2:1 mux (AO22 with both select phases at hand) and an XOR, buffers of two
drives, a hold buffer and a scan flop of the kind the logic uses.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 40

   * - Kind
     - Cell
     - Count
     - Pins
   * - nand2
     - NAND2x1_ASAP7_75t_L
     - 2
     - A, B to Y
   * - nor2
     - NOR2x1_ASAP7_75t_L
     - 2
     - A, B to Y
   * - inv
     - INVx1_ASAP7_75t_L
     - 2
     - A to Y
   * - aoi22
     - AOI22x1_ASAP7_75t_L
     - 1
     - A1, A2, B1, B2 to Y
   * - oai22
     - OAI22x1_ASAP7_75t_L
     - 1
     - A1, A2, B1, B2 to Y
   * - ao22
     - AO22x1_ASAP7_75t_L
     - 1
     - A1, A2, B1, B2 to Y (mux)
   * - xor2
     - XOR2x2_ASAP7_75t_L
     - 1
     - A, B to Y
   * - ao32
     - AO32x1_ASAP7_75t_L
     - 1
     - A1, A2, A3, B1, B2 to Y
   * - buf2, buf4
     - BUFx2_ASAP7_75t_L, BUFx4_ASAP7_75t_L
     - 1 each
     - A to Y
   * - hold
     - HB1xp67_ASAP7_75t_L
     - 1
     - A to Y
   * - flop
     - SDFHx1_ASAP7_75t_L
     - 1
     - D, SE, SI, CLK to QN
   * - tielo, tiehi
     - TIELOx1_ASAP7_75t_L, TIEHIx1_ASAP7_75t_L
     - 1 each
     - L, H

A group is 6.75 um of cells on two neighbouring rows (1.82 um\ :sup:`2`). Every
input is tied to the group's TIELO cell and every output is left open. The
TIEHI cell gives a change its constant 1. The cells are placed on free sites
with the status FIXED before legal placement, so the logic is legalized around
them, and they are marked dont_touch, so no repair resizes, moves or removes
them and the fill is placed around them. They are added after the scan chains
are stitched and stay outside them. Instances are named
``spare_<group>_<kind>_<n>``. The placement stage writes the list of groups and
cells (``spares.txt`` in the build folder, and in the hand-off views). The
equivalence check leaves the free spares out of the netlist by that list.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Lane
     - Top
   * - Grid
     - 20 um pitch over the core (6 by 7 points), points inside a macro
       column moved to its edge when within 6.7 um and dropped otherwise
     - 38 um pitch along the strip and along the horizontal channel, one line
       each
   * - Dense points
     - centres of the registers of ``u_frame`` (frame-boundary loop),
       ``u_config`` (configuration decode) and ``u_result`` (result side)
     - centres of ``u_boundary`` (boundary flags) and of each lane's result
       slice
   * - Groups
     - 39
     - 35
   * - Spare cells, ties aside
     - 585 (2.2% of the 26,013 synthesized cells)
     - 512 (3.0% of 16,814): the channel's groups hold no flop
   * - Largest distance from a logic cell to a group
     - 13.6 um (base), 13.5 um (range)
     - 23.9 um

A spare flop is clocked by the tree. Its clock pin leaves the clock net while
the tree is built, because ungated flops spread over the core would otherwise
get a tree level of their own and shift every branch. Once the tree stands,
each spare flop joins the leaf net of the nearest leaf buffer: in the lane on
the free-running tree, so it is clocked at every edge; at the top, whose
free-running net drives only clock gates, on the nearest gated branch. The
top's groups in the horizontal channel hold no flop, because every clock leaf
of the top lies in the strip and such a flop took its clock over 150 um of wire
(a slew of 152 ps at its pin against a limit of 60). Each costs
one clock pin (about 0.6 fF) and a few microns of wire on a leaf net, a shift of
under a picosecond at that leaf, and the clock power of one flop. Its D, SE and
SI pins are tied low and its output is open. A change that needs another
gating moves the clock pin to another leaf in metal. The lane's free-running
leaves run about 100 ps ahead of the registers behind the clock gates, so a
change moves a used spare flop's clock pin onto the leaf of a register beside
it, as the trial below does. A spare flop can join a
chain by a metal change that cuts the chain between two neighbours (SI from the
first one's QN, QN to the second one's SI, SE to ``scan_en``), which lengthens
that chain by one. Spare flops are kept out of the chains, so that the chain
lengths and the scan shift check stay those of the logic.

Metal-only ECO
==============

A late change of a final lane or top is made on the spare cells alone by the
stage ``make metal-eco`` (``ECO_LEVEL=top`` for the top). It takes the released
level's folder (``ECO_FROM``: final database, parasitics and spare list), a
gate-level edit (``ECO_EDIT``) and a folder for the result (``ECO_TO``). Both
levels run the same steps; each reads its own views and constraints, those of
the grade named by the grade's settings. The edit realizes a patch of the RTL, and
the equivalence check below proves that the two agree. No instance is added,
removed, moved or resized, so timing after the change can be mended only by the
edit itself, with spare buffers or hold buffers, and by the routing.

The edit holds one statement a line. ``cell NAME KIND PIN=SIGNAL ...`` takes
the free spare of that kind nearest the centre of the pins that it joins and
connects every pin. A flop's CLK, SE and SI stay as they are unless CLK names
the clock pin of a register, whose clock net it then joins. ``connect INSTANCE
PIN SIGNAL`` moves one input pin of a register, or of a cell of the edit, to
another net. A signal is ``pin:INSTANCE/PIN`` (the net on a pin of a register
or of a port, because only these names are stable from one layout run to the
next), ``port:NAME``, ``new:NAME`` (a net of the edit, which may be named
before the line that drives it, as a flop's loop needs) or ``const0`` and
``const1`` (the group's tie cells). An instance may also be named
``@port:NAME``, the cell that drives that output port, whose name (a port
buffer's) differs from one layout to the next.

The stage reads the final database with its parasitics, applies the edit, and
frees every cell that no longer drives a load: its inputs go to the tie-low
net of the nearest group, so it can serve as a spare itself. The router then
takes the present wires as they stand and routes again only the nets whose pins
changed, first globally and then in detail, and checks the rules. The flow
inserts no metal fill, so there is none to renew, and the filler cells stay as
they are. The stage writes the database, DEF, netlist, SDC and SPEF, and the
level's rules then stream the GDS and write the abstract and the timing views
(at the top, the hand-off views). A change of the top routes on the top's own
layers, M2 to M7 with pins on M1; the lanes stay obstructions with their
instances, GDS and views untouched, and the grid on M8 and M9 is not routed.
Its report gives the spares used by kind, the nets changed with their wire
and layers, and setup and hold before and after.

The change is accepted only when these checks pass:

* Base layers unchanged (``make check-eco-base``). Every instance has the
  released name, master, origin, orientation and status, and an XOR of the two
  GDS files, flat from the lane, is empty on every layer below M1: wells, fins,
  gate, gate cut, active, N and P select, LIG, LISD, V0, SDT, the threshold
  layers and the cell boundary (17 layers). The kit's cells keep their pins
  on M1, and the router reaches them with V1 vias whose lower enclosure lies on
  M1, so M1 is the first layer that a change may use.
* Equivalence of the changed netlist with the changed RTL, the free spares
  left out by their list (``scan_en`` held at 0, as for the lane).
* The lane's abstract (pins and obstructions) unchanged (``make
  check-eco-abstract``), so the top needs no new layout, and flat timing of the
  top with the changed lane in both modes (``make check-flat-timing`` on the
  changed lane's netlist and parasitics).

A change of the top is accepted by the same base-layer check, flat from the
top with the lanes' cells inside it (18 layers, the DEF's blockage layer among
them), by the equivalence of the changed top netlist with the changed RTL with
the eight lanes as black boxes (``make equiv-top-final``; ``scan_en`` and
``scan_mode`` held at 0), by flat timing of the changed top with its eight
lanes in both modes, and by the top's sign-off configuration run on the
changed layout (``-D layout=ECO_TO``). A metal fix goes to every grade's masks,
so the same edit is made on each grade's top and each is checked on its own.

The stage was proved with a trial change on the range lane (``eco/trial/``,
``make trial``). The trial belongs to neither revision, and no release carries
it. Its rule concerns the inexact bit of kind 3 COUNT, MIN and MAX rows. Once
the range revision's rule (section Results and the inexact bit) sets the bit
of a valid row, every later valid row of the same query under kind 3 COUNT,
MIN or MAX has it set as well, up to and including the beat with ``tlast``.
The mark also ends with a beat under another word and with reset, and a query
that ends without ``tlast`` passes it on to a next query under kind 3 COUNT,
MIN or MAX. Rows of one peer group share their bit. Results, and the inexact
bits of kind 3 SUM, keep the range revision's rule.

The lane applies the mark to the registered inexact bits of stage 8 as they
enter the result side. Two registers hold its state: whether the beat in stage
8 runs kind 3 COUNT, MIN or MAX, and whether a beat of the query that has left
stage 8 passed the mark on. Every input of the mark is a register output, so
the change adds no logic to the paths of stage 7. The trial takes two spare
flops and 22 spare gates, and its results differ from the range revision's in
inexact bits alone, from 0 to 1.

The stage was proved at the top with a trial change of the base top
(``eco/trial_top/``, ``make trial-top``), which also belongs to no revision.
Each result stream's ``tlast`` is held low while its ``tvalid`` is low, so that
a stream monitor downstream never sees ``tlast`` without a beat. One spare AO22
a stream takes the slice's ``tlast`` and the stream's ``tvalid`` and drives the
``tlast`` output buffer, with its second pair tied low. The change is seen only
at the pins, between beats, and no register changes.

The range revision awaits approval of its null and overflow rules (integration
notes, section What is not signed off). A rule of this kind could follow that
approval, because it lets the result writer judge a whole query by the last
valid row of its ``tlast`` beat and marks every result from the first lost
frame on, where a fallback to software would resume. It changes status bits
alone, which is the kind of change that a metal-only ECO can make.

Budgets
=======

The cell counts of the plan are estimates. The locked limits hold each level's
cells to twice its estimate, a ceiling that allows for the half by which
synthesis settings alone move a count, and the README's table of targets and
results compares the estimates with the synthesized counts. The measured
figures are from synthesis and from the whole sign-off runs of both levels
(runs, Closure sign-off).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Budget
   * - Lane cells
     - About 26,000 in the base revision. With the two-entry parking queue,
       DEQUE_DEPTH = 11 comes nearest 26,000: 26,063 cells at synthesis,
       against 24,820 at 8, 25,462 at 10 and 26,405 at 12. With the earlier
       four-entry queue the lane had 26,554 cells at 8 and 29,273 at 16. The
       range revision has 34,379 cells at synthesis, where 28,000 was planned
       at RTL freeze.
   * - Top cells
     - About 17,000: 16,814 at synthesis, so 225,318 for the engine.
   * - Lane utilization
     - 55% with the range revision (about 51% base), which set the lane
       outline at RTL freeze. The range lane as built measures 61.77% at that
       outline (section Floorplan, Lane).
   * - SLVT share
     - At most 28% of cells at each level: 0.9% in the lane and 0.8% at the
       top in the final layouts. Flops and clock buffers are LVT.
   * - Static IR drop
     - 1.0% lane and 2.0% top.
   * - Routing layers
     - Lane M1 to M6, top M1 to M7, M8 and M9 for power.
   * - Lane ports
     - Broadcast inputs and ``stall`` are registered at the lane's pins and
       outputs come straight from registers, which leaves about 0.6 ns of each
       cycle for the top's wires. ``res_ready`` comes from a register in the
       top and feeds the lane's output register directly.

RTL freeze
==========

The RTL of the base revision is frozen at commit c0a2168, the last change to
``rtl/`` and ``macros/``. The lane outline (section Floorplan, Lane) and the top
outline derived from it are fixed with it. After the freeze an RTL change needs
a reason from a report, a review finding or a failing test, and the range
revision keeps the outlines, pins, macro placement and power grid.

One change was made after the freeze, at commits 0a95538 and f3d68ce. A review
of the landed design found that entries 2 and 3 of each lane's four-entry
parking queue were never used, 574 flops and their clock gates a lane, because
the stall loop admits at most two beats behind a flush (section Flow control).
The queue now has two entries, an assertion in the testbench holds it to that
bound, and DEQUE_DEPTH moved from 8 to 11, the value that now comes nearest
26,000 cells (section Budgets). Ports, outline and pins are unchanged, and the
utilization at the fixed outline is given in the README.

A second change followed the power report of release 1.0. Each lane drew
66.1 mW in the workload run, of which 44.1 mW was the eight macros' clock pins,
which toggled at every edge. Each macro port now has a clock gate in the RAM
wrapper, enabled only in the cycles in which the port is used (section Frame
buffer), and in the base revision only kind 1 SUM rows are written into the
buffer. The lane's ports, outline, pins, macro placement and power grid are
unchanged.

Range revision
==============

The range revision adds frame kind 3, RANGE BETWEEN offset PRECEDING AND
CURRENT ROW. Its RTL follows the base revision's frozen RTL and changes only
the lane, in the units listed below. A row's frame head is the first row
whose order key is at least the row's key minus the offset, so the heads of
one beat need not be consecutive, and a head can move any number of rows from
one beat to the next. The lane finds the heads that lie within the beat from
the beat's own keys, and the others with a head walk over the frame buffer,
which holds the beat in stage 7 for as many cycles as it needs. The
pipeline behind a skid at the lane's input runs on an enable of the lane's own
while the walk holds it.

The lane outline, pins, macro placement, power grid, configuration words,
result beat layout, status bits and scan ports stay identical, as do the top's
floorplan and budgets. Every pin and status bit that the range revision uses
already exists in the base revision. Each range level is laid out on its base
level's database after the power grid and places, sizes and routes its own
cells, the range top with the range lanes' views, in both grades (section
Grades of the 1.1 GHz grade).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change in the range revision
   * - ``wfe_lane``
     - Lane input skid, lane enable and frame-buffer enables. ``hold_req``
       comes from the skid.
   * - ``lane_config``
     - Decodes kind 3 and its offset. Under kind 3 only a negative offset
       with SUM, COUNT, MIN or MAX is a configuration error.
   * - ``lane_scan``
     - Kind 3 MIN and MAX take the best of each row's own rows in the beat
       from its head on.
   * - ``lane_frame``
     - Heads inside the beat, thresholds, head walk, and the walk's read
       addresses of the key and sum macros.
   * - ``lane_buffer``
     - The keys that the key macros read are brought out.
   * - ``lane_moving``
     - Kind 3 SUM and COUNT from the resolved heads, the compare of kind 3
       MIN and MAX with the deque's best, and the kind 3 results and inexact
       bits.
   * - ``lane_deque``
     - Kind 3 select bound and the update at the end of stage 7.
   * - ``lane_result``
     - The result side drives the lane enable instead of ``hold_req``. The
       result FIFO has four entries and the parking queue is removed.

Kind 3 frames
-------------

Kind 3 needs the rows of each partition in ascending order of their order
keys, compared as signed 32-bit numbers as in the base revision. The engine
does not check the order. A partition whose keys fall anywhere gives
unspecified results and inexact bits, for its query, in the lanes that run
kind 3 SUM, COUNT, MIN or MAX. Every other field and lane is as specified. The
engine keeps running, and every head walk still ends within the bound of
section Head walk.

Row r lies in a partition that starts at row s, has order key k(r), and its
lane's word has offset d. The threshold of r is t(r) = k(r) - d, computed as a
33-bit signed number, so that it never wraps. The frame of r holds the rows
h(r) to e(r), where

- h(r), the head, is the first row q of the partition, s <= q, with
  k(q) >= t(r),
- e(r) is the last row of r's peer group.

Because d is never negative, h(r) lies at or before the first row of r's peer
group. The frame ends where a kind 2 frame ends, at the last peer, which is the
meaning of CURRENT ROW in a RANGE frame. Every peer of r is therefore in its
frame, those after r included, and all rows of a peer group have the same
frame. An offset of 0 gives the peer group itself.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Word bits
     - Field
     - Use under kind 3
   * - [3:0]
     - function
     - As for every kind.
   * - [5:4]
     - frame kind
     - 3.
   * - [15:6]
     - n
     - Ignored.
   * - [47:16]
     - offset
     - d, signed. 0 to 2^31 - 1 with SUM, COUNT, MIN and MAX. A negative d
       with these functions is a configuration error. The ranking functions
       ignore it.

Rows have no null. Every row carries a 32-bit key, and the keys -2^31 and
2^31 - 1 are ordinary values. Thresholds range from -2^32 + 1 (key -2^31 with
the largest offset) to 2^31 - 1 (key 2^31 - 1 with offset 0). With offset
2^31 - 1, a row with key -2^31 has threshold -2^32 + 1, so its frame starts at
the partition start. A 32-bit difference would wrap to +1 there and leave the
row out of its own frame. The largest offset does not span the whole key
range. A row with key 2^31 - 1 and offset 2^31 - 1 has threshold 0, so rows
with negative keys lie outside its frame.

SUM, COUNT, MIN and MAX over kind 3 frames are peer-bounded, like kind 2
(section Peer-bounded results). Every row of a group takes the result of the
group's last row, and a result beat leaves when the groups of all its valid
rows have closed. The ranking functions ignore the frame kind, need no head
walk and run as in the base revision.

Results and the inexact bit
---------------------------

A kind 3 result can depend on more rows than the lane holds. The frame buffer
keeps 512 row positions, and the head walk can compare keys back to 507
positions before the first row of the beat that it serves (section Head walk).
The frame of row r reaches past the buffer when

   P(e) - h(r) > 506,

where P(e) is the row position of slot 0 of the beat that holds e(r). Row
positions count four for every row beat (section Row beats), and within a
partition they rise by one from row to row. With pos the 0-based position of a
row in its partition and slot its slot, the rule reads
pos(e) - slot(e) - pos(h) > 506. A frame that starts at the partition start
reaches past the buffer by the same rule, although its sum is known.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Function
     - Result
     - Inexact bit
   * - SUM
     - Sum of the values of the frame, modulo 2^64, formed as
       S[e] - S[h - 1] (or S[e] when h = s) in 73 bits as for kind 1. 0
       when the frame reaches past the buffer.
     - Set when the frame reaches past the buffer, or when the exact sum
       does not fit in signed 64 bits. A frame that stays within the buffer
       has at most 510 rows, so the 73-bit difference is exact.
   * - COUNT
     - e - h + 1. 0 when the frame reaches past the buffer.
     - Set when the frame reaches past the buffer.
   * - MIN, MAX
     - Smallest or largest value, compared as signed, over the rows
       max(h, e - DEQUE_DEPTH + 1) to e.
     - Set when the frame holds more than DEQUE_DEPTH rows, that is
       e - h + 1 > DEQUE_DEPTH. Every frame that reaches past the buffer is
       among them.
   * - ROW_NUMBER, RANK, DENSE_RANK
     - As in section Functions and frames.
     - 0.

For kind 3 the deque holds the same candidates as for kind 1. These are the
rows of the last DEQUE_DEPTH - 1 positions before the beat that no later row
of the partition beats, together with the beat's own rows. For the row e in
slot j of a beat at position P, the deque can therefore still hold rows from
P - DEQUE_DEPTH + 1 to e - DEQUE_DEPTH, which lie outside the last
DEQUE_DEPTH rows when j is 1 or more. The select for that row removes every
candidate before max(h, e - DEQUE_DEPTH + 1), so when the frame is longer, the
result covers the last DEQUE_DEPTH rows of the frame and the inexact bit marks
it. The bit marks the length of the frame, not a wrong value.

With DEQUE_DEPTH = 11, offset 100, keys 1 to 17 in one partition and values
17 down to 1 (value 18 - k for key k), the row with key k has the frame of the
rows with keys 1 to k, and the select keeps the keys max(1, k - 10) to k. MAX
gives 17 exact for k <= 11, and 28 - k with the bit set for k >= 12. MIN gives
18 - k for every k, which is the true minimum, with the bit set for k >= 12.

Head walk
---------

A kind 3 beat with SUM, COUNT, MIN or MAX finds its heads in two steps. The
heads that lie within the beat are found in stage 5 from the beat's own keys.
Row j of the beat is below the threshold of a later row k when
key(j) + d - key(k) < 0, formed as one 34-bit sum whose sign is the compare,
and the head of row k is the first row of its partition in the beat that is
not below. This gives the head of every row in a partition that starts within
the beat, and of every continuing row (one that continues the partition of the
previous beat) whose threshold lies above the key of slot 0. These rows take
S[h - 1] from the beat's own running sums, as a kind 1 head does from the
bypass window, or S[s - 1] = 0 when the head is the partition start, and they
do not walk. The other continuing rows, whose heads lie at or before the
beat's first row, are the walking rows, and their heads are found in stage 7.

Each cycle of the walk compares the thresholds of the walking rows with one
window of four consecutive row positions w to w + 3. The key macros read the
rows w to w + 3 on their own read address at the edge before that cycle. The
sum macros read the rows w - 1 to w + 2 one cycle later, at the end of the
cycle in which the window is compared, so the running sum S[h - 1] of every
head h found in the window is read at the edge after it is found. Four
consecutive positions lie in four different banks, so no two reads meet in one
bank, however far apart the heads are. In bank j the row read from the four
positions starting at a is a + ((j - a) mod 4), at address
(that row / 4) mod 128.

For a walking row k, the count c(k) is the number of window rows whose key is
below t(k). Window rows from the beat's first row on count as not below, so no
walking head lies after that row. The beat's rows are written at the edge at
which it enters stage 7, where a read returns the old word, so the key macros
can return old words for them, and the compare does not use these. Keys rise
within the partition, so the rows below a threshold form the start of the
window. A row with c(k) < 4 is resolved with head w + c(k), and a row with
c(k) = 4 is compared again with the next window, which starts at w + 4. The
row w - 1 is below every threshold still compared. In the beat's first window
it lies before the head of the previous beat's last walking row, or it is the
row before the partition start, and in a later window it was below in the
window before. A head at the partition start takes S[s - 1] = 0 and needs no
read.

The high bits S[72:64] of row h - 1 lie in the key word of that row. For a head
after w they come from the key macros' read of the window. For a head at w,
row w - 1 was read with the window before, and the lane keeps its nine bits in
a register, loaded whenever the walk moves on from window w with the high bits
of row w + 3. That row always lies before the beat, because the walk never
moves on from a window that holds a row of the beat, so the key macros hold its
word.

When a row is resolved, the register that holds its subtrahend for kind 1
takes S[72:64] of row h - 1 at the end of that cycle, and the sum macros read
S[63:0] of that row at the same edge. The register takes the low 64 bits at the
end of the next cycle, and for a row resolved in the last window the result
cycle takes them from the read data directly. The walk therefore keeps no
running sums of its own.

The last window compared, w0 + 4m, is the window in which the last walking row
is resolved, so it holds that row's head, and m = 0 when the beat has no
walking row.

The first window of the next beat follows from this beat's last valid row.
When that row lies in a partition that started within the beat at position s,
the next beat's first window starts at s. Otherwise it is w0 + 4m or the next
beat's floor (P + 4) - 507, whichever is larger, where P is this beat's
position.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Cycle in stage 7
     - Window compared
     - Key macros read at the end of the cycle
     - Sum macros read at the end of the cycle
   * - 1
     - w0, read at the edge at which the beat entered stage 7
     - w0 + 4
     - w0 - 1 to w0 + 2
   * - i, from 2 to m + 1
     - w0 + 4(i - 1)
     - w0 + 4i
     - w0 + 4(i - 1) - 1 to w0 + 4(i - 1) + 2
   * - m + 2
     - None. The results are formed from registers and the sum macros'
       read data.
     - The next beat's first window.
     - Not used by the beat.

A beat that walks spends m + 2 cycles in stage 7 when the result side has room,
one for each window and a last one in which moving SUM and COUNT subtract and
the deque selects. The beat leaves at the end of its last cycle when the lane
enable is 1, and otherwise stays in its last cycle until the result side has
room (section Skid and lane enable). The key macros' address register holds
the window that they read at the end of the cycle. It takes w0 + 4 at the edge
at which the beat enters stage 7 and steps by 4 at the end of every cycle after
whose compare a walking row is still unresolved. At the end of the cycle in
which the last walking row is resolved it takes the next beat's first window.
The sum macros' address register follows one cycle behind and holds the rows
w - 1 to w + 2 in the cycle in which window w is compared. The step of the key
macros' address is the range revision's part of the frame-boundary loop, from
the key macros' read data through the compare to the read address register.
Both candidate addresses are formed from registers, and the compare only
selects between them. The lane enable, in turn, comes from registers, because
the last cycle of a walk is known one cycle ahead. The result cycle is needed
because the sum macros read the running sums of the heads found in the last
window at the end of that window's cycle.

When the beat at position P enters stage 7, the buffer holds the positions
P - 512 to P - 1, and the beat's own write at that edge replaces P - 512 to
P - 509. Windows therefore start at P - 507 at the earliest, which keeps the
sum read of row w - 1 at P - 508 or later. A first window that would start
earlier starts at P - 507 instead, and for it the row w - 1 is not known to
be below. A partition that continues into the next beat puts that beat at
P + 4, so its floor is known before this beat's walk ends. A row whose count
is 0 in a window that was moved up to its floor has its head at P - 507 or
before. Because P - 508 is not compared, a head at P - 507 cannot be told
from an earlier one. The lane therefore treats every head before
P - 506 as reaching past the buffer, wherever the walk found it, which gives
the rule of section Results and the inexact bit.

The walk ends at the latest in the first window that holds the beat's first
row, since rows from P on count as not below. From a first window at P - 507 or
later, that is m <= 126, so every beat reaches its last cycle in stage 7 within
128 cycles, sorted or not. The bound covers the walk, not the beat's whole stay
in stage 7, which goes on in the last cycle until the result side has room. The
beats of ranking functions and beats under a configuration error do not walk
and take one cycle, as do all beats of other kinds. Kind 3 beats with SUM,
COUNT, MIN or MAX take at least two, also when none of their rows walks.

Where keys rise by 1 from row to row, every row's head moves by one row from
beat to beat. The head of the beat's last walking row lies four rows after
that of the previous beat, which the first window holds, so it is resolved in
the second window and each beat takes three cycles. A beat whose heads all lie
at or below the floor window, or all at the partition start (rows at most d
positions after it), is resolved in the first window and takes two cycles.
Such a stream therefore runs at one beat in three cycles at best, or in two in
those cases, and the stall loop adds gaps. RANGE frames have no throughput
target. The testbench's RANGE rate case, with keys rising by one, measures
0.339 beats per cycle.

The deque of a kind 3 MIN or MAX lane takes a beat's rows at the edge at which
the beat leaves stage 7, so that the select in the beat's last cycle sees the
rows before the beat. The beat's order values wait for it in the stage 7
operand registers. For every other kind the deque updates as in the base
revision. A kind 1 MIN or MAX beat can enter stage 7 at the edge at which a
kind 3 MIN or MAX beat leaves it. The kind 1 update is then taken and the kind
3 beat's rows are dropped, which is safe because a configuration beat lies
between the two, so the kind 1 beat starts a partition. For the same reason a
kind 1 MIN or MAX beat in stage 6 behind a kind 3 MIN or MAX beat is given an
empty deque window, since the deque's select serves the kind 3 beat in that
cycle.

Frame-buffer clocks
-------------------

In the range revision kind 3 frames read the buffer too, so rows are written
under a kind 1 SUM word or a kind 3 word, the only ones whose later rows read
them within the partition. The key macros hold the keys that the walk
compares and S[72:64], and the sum macros S[63:0], which a kind 3 COUNT, MIN
or MAX beat never reads. The four enables are formed from the stage 6 beat's
decoded word, the lane enable and the walk register, so each macro port's
clock gate is driven by registers through a few gates.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Macro port
     - Clocked at the edge where (range revision)
   * - Key, write
     - A kind 1 SUM beat or a kind 3 beat moves from stage 6 to stage 7
       (``load7``), without a configuration error in the kind 1 case.
   * - Sum, write
     - A kind 1 SUM beat or a kind 3 SUM beat moves from stage 6 to stage 7.
   * - Key, read
     - Either write edge above, where a kind 1 beat's heads and a kind 3
       beat's first window are read, and every edge of a walk.
   * - Sum, read
     - A kind 1 SUM beat moves from stage 6 to stage 7, and every edge of a
       kind 3 SUM beat's walk, where a row that finds its head reads S[h - 1].

The key macros also read at the walk's last edge, whose window no row uses,
because the end of the walk is known only from that cycle's read data, which
arrives too late to drive a clock gate.

Skid and lane enable
--------------------

A broadcast beat arrives as in the base revision, when ``bc_valid`` is 1 and
the lane's copy of ``stall`` was 0. This is the only use of ``stall`` in the
range revision's lane. The lane input register (stage 4) holds the oldest beat
that has not entered stage 5, and a skid of three beats holds the beats that
arrived behind it. Both are loaded from the lane's pins.

The lane enable moves the beat in stage 4 into stage 5, moves beats from stage
to stage up to stage 8, and from stage 8 into the held-beat sequencer, and it
gates the frame-buffer writes and the deque updates. It never follows
``stall``. The lane enable is 1 in a cycle when stage 7 holds no kind 3 beat
before its last cycle, and when the result side has room. The result side is
full while the middle beats of a closed group are being sent, and when the
result FIFO would be full after the coming edge. The FIFO's read in the
current cycle is left out of that count, because it follows ``res_ready`` late
in the cycle, so the result side counts as full one cycle longer than the FIFO
is. The result side reaches ``hold_req`` only through the skid.

The full flag is a register loaded with the state after the coming edge, so a
beat that leaves stage 8 in a cycle in which the flag is 0 finds the FIFO with
at least one free entry and no flush in progress. The held-beat sequencer
therefore takes every arriving beat in its cycle, and the range revision has
no parking queue. The beats in flight that the base revision's parking queue
and spare FIFO entries absorb wait in the skid instead. An assertion in the
range revision's testbench runs checks that every arriving beat is taken, and
it fails when the full flag is held at 0.

A kind 3 beat in stage 7 before its last cycle is walking. Its compare, the
walk's address registers, the register of high bits and the frame-buffer read
enables step in every cycle of the walk, and never wait for the lane enable,
``stall`` or the result side. A walk that waited for the lane enable, which
the walk itself holds at 0, would never end.

The held-beat sequencer, its writes into the result FIFO and the FIFO's read
side never stop on the lane enable, so the result side
always drains. The lane enable stops only the transfer of a new beat from
stage 8 into the sequencer.

Stage 4 takes a beat at an edge when it is empty or the lane enable is 1. It
takes the skid's oldest beat then, or the arriving beat when the skid is empty,
and an arriving beat that stage 4 does not take enters the skid. Stage 4 keeps
its beat while the lane enable is 0. ``hold_req`` is a registered output, 1 in
the cycles after an edge after which the skid holds at least one beat, so it
stays 1 until the skid is empty.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Storage
     - Depth
     - Derivation
   * - Lane input skid
     - 3
     - ``hold_req`` rises at the edge at which a beat first enters the skid.
       Beats can arrive at that edge and at the two edges after it, so with
       the lane enable at 0 throughout, these three beats fill the skid behind
       the beat held in stage 4. After that no beat arrives until
       ``hold_req`` has fallen.
   * - Result FIFO
     - 4
     - With every result stream ready, one beat is written and one read at
       each edge, so the FIFO holds one beat, or two counted without the
       read, and the full flag stays 0. After a hold on ``res_ready`` the
       full flag falls one edge after the first read, and the next beat is
       written one edge later, while two beats are still queued, so no gap
       appears at the output. The depth is a power of two, and two entries
       would set the full flag at every other edge.
   * - Parking queue
     - none
     - Every beat that reaches the result side is taken in its cycle, as
       given above.

ROWS frames keep one beat per cycle and the latency of the base revision,
L = 11, while every result stream is ready and no lane runs a peer-bounded
frame (kind 2, or kind 3 with SUM, COUNT, MIN or MAX). A walk in one lane
slows every lane, because every hold is global. Under those conditions the
lane enable stays 1 and the skid stays empty, so every beat goes from the pins
into stage 4 and on to stage 5 at the next edge. The limit of 15 stages
applies as in section Pipeline and latency. The testbench measures one beat
per cycle and L = 11 on its ROWS workload.

The frame-buffer ports are clocked only at the edges that section
Frame-buffer clocks gives, and never follow ``stall``. A ROWS workload clocks
them for its kind 1 SUM beats alone, as in the base revision, so it draws
about the same power in both revisions. A kind 1 beat reads at the edge at
which it enters stage 7, and the macro holds its data while the beat waits. A walking
beat reads at the end of every cycle of its walk, as section Head walk gives.
The read at an edge always belongs to the beat that is in stage 7 after that
edge, so kind 1 reads and kind 3 walks never meet. Write enables are active at
the edge at which a beat enters stage 7.

Reset during a head walk
------------------------

The lane's reset clears stage 4, the skid, the walk and ``hold_req`` in the
first cycle in which it reaches the lane, like every other valid bit. A walk
in progress is abandoned with its beat, and a read that it started returns
data that nothing uses. The walk's address registers, the register of high
bits and the frame buffer keep stale contents, which no result uses, because
the first valid row after reset starts a partition and its walk begins at its
own rows.

The configuration words are 0 after reset, so a kind 3 beat follows a
configuration beat, and the configuration beat starts a partition at the next
valid row. A row beat offered in the first cycle in which ``s_axis_tready`` is
1 after reset is therefore evaluated like any first beat of a partition. The
minimum length of ``rst_n`` stays 16 cycles (section Reset), because the range
revision has the base revision's stages and its skid and walk are cleared in
one cycle.

1.1 GHz grade
=============

Parts whose HBM3 stacks run at 4.4 Gb/s per pin need the engine at 1.1 GHz to
keep pace. The 1.1 GHz grade is the same RTL of both revisions at both levels,
with the functional clock at 909 ps, on the outlines, pins, macro placement and
power grid of the 1.0 GHz grade: the die's floorplan does not change with the
grade. Everything else that the limits set stays as at 1.0 GHz: SS with
on-chip variation, setup uncertainty 30 ps and hold 8 ps, scan shift at 10 ns,
and the top's port budgets of 400 ps at ``s_axis_*`` and 450 ps at
``m*_axis_*``, since the scanner and the writer do not get faster with the
engine. Latency stays at 15 cycles and throughput at one beat per cycle.

Worst paths at 909 ps before any change
---------------------------------------

Release 1.2's layouts were timed at 909 ps with the grade's constraints, first
by sign-off's slack check alone and then by the flow's path lists grouped by
cause (make paths-g1100-before; runs, 1.1 GHz grade). Sign-off read setup at SS
of +3.0 ps (base lane), +6.5 ps (range lane), +13.4 ps (base top) and
-42.7 ps (range top), each the 1.0 GHz slack less about 91 ps; hold is
unchanged. By group, in the flow's reading at SS:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Group
     - Base revision
     - Range revision
   * - Lane ports
     - +2.4 ps, ``bc_valid`` into the early clock gate of the input stage
     - +5.9 ps, ``bc_valid`` into the skid's clock gate
   * - Frame-boundary loop
     - +81.0 ps, ``control5`` to ``u_frame.read_address6``
     - +5.2 ps, ``key6`` to ``u_frame.threshold7``
   * - Frame-buffer read (address and data)
     - +20.8 ps, sum macro's read data to ``u_moving.result8``
     - +36.9 ps, key macro's read data to the head's subtrahend
   * - Cross-beat scan carry
     - +16.0 ps, ``part_start5`` to ``u_scan.running6``
     - +11.4 ps, ``beat4`` to ``u_scan.prefix5``
   * - Deque
     - +19.0 ps, ``u_deque.value6`` to ``u_deque.member``
     - +40.9 ps, ``control6`` to ``u_deque.member``
   * - Moving window, result
     - +22.8 ps and +96.4 ps
     - +10.6 ps and +100.1 ps
   * - Broadcast into the lanes (top)
     - +17.5 ps, ``bc_key[115]`` into lane 5
     - -38.9 ps, ``bc_part_start[2]`` into lane 3
   * - Result spine (top)
     - +54.0 ps, lane 7's ``hold_req`` to ``stall``
     - +24.1 ps, lane 5's ``res_data`` to its slice
   * - Top ports
     - +39.2 ps, ``m2_axis_tready`` into the slice's skid gate
     - +39.1 ps, the same path
   * - Scan shift
     - at 10 ns, as at 1.0 GHz; no path near its bound
     - the same

Only the range top misses, on broadcast paths into the lanes, where the frozen
base top's repeaters carry the range lanes' inputs and its repair may not size
them. Every other group keeps a margin at the release 1.2 layouts themselves,
so the grade closes by implementation with release 1.2's RTL, and both grades
are built from one source.

Fixes and where they live
-------------------------

- Constraints (``constraints/wfe_lane_g1100.sdc``, ``wfe_top_g1100.sdc``): the
  functional clock at 909 ps, the top's reset bound at one cycle of 909 ps.
- Lane port budgets. Flat timing of release 1.2's top with its eight lanes
  (scripts/lane_boundary.tcl) measured what the top's registers and wires
  take: up to 711 ps ahead of a lane input (``bc_key``, lane 5) and 636 ps
  after a lane output (``hold_req``, lane 7), more than the 600 ps that the
  1.0 GHz budget gives them, while the lane's own longest input path took
  277 ps and its longest output path 193 ps. The grade's 91 ps therefore come
  out of the lane's share: the top keeps 600 ps ahead of an input and gets
  620 ps after an output; the lane keeps 279 ps after an input and 259 ps
  before an output once the 30 ps of setup uncertainty are taken. For hold, each input
  counts on the least delay that the top gave it at FF, less 5 ps and rounded
  down to 5 ps where that stays above 0: ``stall`` 30 ps, ``bc_part_start``
  25 ps, ``bc_row_valid`` and ``bc_valid`` 10 ps, ``bc_peer_start`` and
  ``bc_config`` 5 ps, every other input 0 as before. ``bc_key`` and
  ``bc_value`` reach the lanes up to 17 ps ahead of the lanes' mean clock, so
  the top's wires do not cover their hold and the lane keeps padding them.
- Lane loop, scan carry, frame-buffer read and deque: repaired by the flow's
  sizing and cell choice at 909 ps within the SLVT share, with the 1.0 GHz
  grade's placement density, tree and margins. No region or padding was
  added: the base lane's flow read -7.6 ps after the tree, -0.8 ps after global
  route and +6.4 ps in its final layout at SS, and the range lane's +19.7 ps.
- Broadcast and result wires in the top: the top's repair at 909 ps with the
  grade lanes' views sizes and buffers them; the top's tree keeps the lanes
  60 ps behind the strip's mean arrival as in the 1.0 GHz grade, and no
  useful skew beyond that is used.
- The range top. The requirements freeze the top's floorplan and budgets for
  the range revision; keeping the base top's placement and cells was the
  project's own choice in release 1.2, which left the range top no sizing
  freedom on the broadcast repeaters. The 1.1 GHz grade dropped that choice,
  and since release 1.4 both grades build the range top one way: from the
  grade's base top after the power grid (the same netlist, outline, lanes, pins
  and grid), it places, sizes and routes its own standard cells with the range
  lanes' views. At 909 ps the frozen repeaters alone
  leave 42.7 ps of setup missing, which no added cell can win back, while the
  floorplan and budgets that the requirements freeze are kept and compared
  (sign-off's frozen pins, pin order and outline; the project's comparison of
  outline, lanes and grid).
- RTL: unchanged. No group needed an RTL change (section Grades below).
- Lane input hold. The lanes' route stage reads the inputs' hold against the
  reference register that the constraints chose at its start, from estimated
  clock wires, while sign-off chooses the register nearest each corner's mean
  on the routed tree. In the grade the ports' hold pass adds the offset of its
  register after the fast mean to its margin (9.6 ps in the range lane, none in
  the base lane, whose register lies before the mean).

Grades
------

Both grades build each level the same way, the range top included, and
differ only in their constraints and settings. The 1.0 GHz grade's base lane,
base top and range lane keep release 1.2's build inputs, and its range top
and the 1.1 GHz grade's four levels release 1.4's. make signoff builds every
layout of both grades, shows each one equal by checksum to its recorded files
(runs/release12_layouts.sha256 and runs/release14_layouts.sha256; a GDS with
its dates set to zero), and signs off all eight configurations with
sign-off's release bars in the same run, with every own check of both grades,
so each release's verdicts come from one run at its commit. A chip that takes
the 1.0 GHz range revision gets a new top's cells, netlist, parasitics, GDS
and timing views since release 1.4, on the same floorplan, pins, lanes, grid
and bump table; the base revision's top and every 1.0 GHz lane are as in
release 1.2. The 1.1 GHz grade has its own configurations
(``signoff/*_g1100.toml``), constraints, settings (``flow/g1100.cfg``) and
build folders; make signoff-g1100 builds and signs off that grade alone.
