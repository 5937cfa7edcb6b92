====================
AREZZO-WFE interface
====================

The engine is seen through one input stream of rows and configuration beats,
eight result streams, a clock, a reset, and the scan ports. The only
software-visible state is one configuration word for each lane, which is
written through the input stream and cannot be read back. This document gives
what is seen at the ports of ``wfe_top`` and of the hardened lane ``wfe_lane``.
The values of the results follow the rules of the specification, section
Functions and frames.

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.000 ns.
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 10.0 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Reset, active low. Asserts asynchronously, released through a
       synchronizer.
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` for every flop and holds the reset
       synchronizer released.
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 shifts the scan chains and enables every clock gate.
   * - ``scan_in``
     - in
     - 106
     - ``scan_clk``
     - Chain inputs. Lane i owns bits [12i+11:12i], the top owns [105:96].
   * - ``scan_out``
     - out
     - 106
     - ``scan_clk``
     - Chain outputs, numbered like ``scan_in``. The RTL drives 0 because the
       chains are stitched in layout.
   * - ``s_axis_tdata``
     - in
     - 512
     - ``clk``
     - Four rows, or eight configuration words (section Ingress stream).
   * - ``s_axis_tuser``
     - in
     - 5
     - ``clk``
     - Bit 0 is 1 for a configuration beat. Bit 1 + r is the row-valid bit of
       slot r.
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - The sender offers a beat.
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Ends a query. Ignored on configuration beats.
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - The engine takes the beat. Driven from a register.
   * - ``mN_axis_tdata``
     - out
     - 256
     - ``clk``
     - Four results of lane N, N = 0 to 7 (section Result streams).
   * - ``mN_axis_tuser``
     - out
     - 25
     - ``clk``
     - Tag, row-valid, inexact and configuration-error bits.
   * - ``mN_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Lane N offers a result beat.
   * - ``mN_axis_tlast``
     - out
     - 1
     - ``clk``
     - ``tlast`` of the input beat.
   * - ``mN_axis_tready``
     - in
     - 1
     - ``clk``
     - The result writer takes the beat.

In ``shift`` every port is timed against ``scan_clk``.

Ingress stream
==============

Slot r (0 to 3) of ``s_axis_tdata`` holds one row.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Bits of ``s_axis_tdata``
     - Field
     - Format
   * - [128r+31:128r]
     - partition id
     - 32 bits, compared for equality
   * - [128r+63:128r+32]
     - order key
     - 32-bit signed
   * - [128r+127:128r+64]
     - value
     - 64-bit signed

Within a query every row beat has all four row-valid bits set, except the beat
with ``tlast``, whose valid rows are packed from slot 0. Its row-valid bits
(``s_axis_tuser[4:1]``) are therefore 1111, 0111, 0011, 0001 or 0000. A beat
that breaks this rule is a protocol error of the sender, with the outcome given
in the specification, section Row beats.

Configuration words
===================

Each lane has one 48-bit configuration word. It is written by every
configuration beat, cannot be read, and is 0 after reset.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Values
   * - [3:0]
     - function
     - Function code (specification, section Functions and frames).
   * - [5:4]
     - frame kind
     - Frame kind code (same section).
   * - [15:6]
     - n
     - Preceding rows of a kind 1 frame, 0 to 1023. Values above the limits
       of the specification, section Configuration errors, give a
       configuration error.
   * - [47:16]
     - offset
     - Signed 32-bit range offset. Stored in both revisions and used only by
       the range revision's kind 3 frames, for which a negative offset with
       SUM, COUNT, MIN or MAX gives a configuration error.

A configuration beat carries the eight words in the order-key and value fields
of its slots. Slot r carries the words of lanes 2r and 2r + 1. The word of
lane 2r is {value[15:0], key[31:0]} of the slot and the word of lane 2r + 1 is
value[63:16] of the slot. Partition ids are not used.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Lane
     - Word [31:0] from ``s_axis_tdata``
     - Word [47:32] from ``s_axis_tdata``
   * - 0
     - [63:32]
     - [79:64]
   * - 1
     - [111:80]
     - [127:112]
   * - 2
     - [191:160]
     - [207:192]
   * - 3
     - [239:208]
     - [255:240]
   * - 4
     - [319:288]
     - [335:320]
   * - 5
     - [367:336]
     - [383:368]
   * - 6
     - [447:416]
     - [463:448]
   * - 7
     - [495:464]
     - [511:496]

Result streams
==============

Lane N returns its results on ``mN_axis``, one result beat for every accepted
row beat, in the order of acceptance. No result beat is given for a
configuration beat.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Bits
     - Content
   * - ``tdata[64r+63:64r]``
     - Result of slot r. 0 for an invalid row and under a configuration error.
   * - ``tuser[15:0]``
     - Tag, the number of row beats accepted since reset, modulo 2^16. The
       first row beat after reset has tag 0, and each stream's tags rise by 1
       from beat to beat.
   * - ``tuser[19:16]``
     - Row-valid bits of the input beat, bit 16 + r for slot r.
   * - ``tuser[23:20]``
     - Inexact bit of each row, bit 20 + r for slot r.
   * - ``tuser[24]``
     - Configuration error of the word that the input beat was accepted under.
   * - ``tlast``
     - ``tlast`` of the input beat.

Status bits
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bit
     - Set when
   * - Inexact (one per row)
     - In the base revision, only for SUM, when the exact frame sum does not
       fit in signed 64 bits, or for kinds 0 and 2 when the partition's 73-bit
       running sum has overflowed before (specification, section SUM
       precision). 0 for invalid rows and under a configuration error. The
       range revision also sets it for kind 3 frames that reach past the
       frame buffer, for kind 3 SUM when the exact frame sum does not fit in
       signed 64 bits, and for kind 3 MIN or MAX when the frame holds more
       than DEQUE_DEPTH rows (specification, section Range revision).
   * - Configuration error (one per beat)
     - The beat was accepted under a word listed in the specification,
       section Configuration errors. The results and inexact bits of the beat
       are then 0.

Handshakes
==========

Both stream directions follow AXI4-Stream on the rising edge of ``clk``. A
beat transfers at an edge at which ``tvalid`` and ``tready`` are both 1.

On ``s_axis`` the sender may leave gaps with ``tvalid`` at 0 in any cycle.
``s_axis_tready`` is driven from a register and may fall in any cycle. The
engine takes every beat that transfers.

On ``mN_axis`` the engine keeps ``tvalid``, ``tdata``, ``tuser`` and ``tlast``
unchanged from the cycle in which it offers a beat until the beat transfers.
``mN_axis_tready`` may be 0 for any number of cycles and may change in any
cycle. Every beat transfers exactly once and in order, whatever the pattern of
``tready``.

The result writer must eventually accept every beat that each stream offers,
without waiting for any beat of another stream. The streams can drift apart by
any number of beats, because a lane that holds results for an open peer group
goes on accepting beats while other lanes return theirs. If the writer held
one stream back until another stream caught up, the held stream would fill its
lane, stop the engine, and the beat that closes the open group would never
arrive. A stream held at ``tready`` = 0 stops every stream and ``s_axis``,
because every hold is global. The number of beats that ``s_axis`` takes before
it stops is free: it depends on the held lane's frames and is not bounded while
that lane's beats wait on an open peer group.

After a hold a stream can leave empty cycles while the engine restarts (one in
the range revision). No rate is promised under backpressure.

Timing
======

Edges below are rising edges of ``clk``, and a beat is accepted at edge e when
it transfers at e.

The latency L is the number of register stages from the input pins to the
result pins. The result beat of a beat accepted at edge e is offered at the
pins from edge e + L - 1 on. L is at most 15 for ROWS frames (kinds 0 and 1),
ranking functions and beats under a configuration error, when every
``mN_axis_tready`` is 1 and no lane runs a peer-bounded frame. The plan's
stages give L = 11, so the result is offered from edge e + 10.

Under the same conditions ``s_axis_tready`` stays 1 and a beat is accepted at
every edge at which ``s_axis_tvalid`` is 1.

Results of peer-bounded frames (kind 2, and in the range revision kind 3, with
SUM, COUNT, MIN or MAX) are offered only after the beat that closes the last
open group of the result beat has been accepted, and have no latency bound.
In the range revision a kind 3 beat with these functions holds its lane for
two cycles or more while its heads are found, so ``s_axis_tready`` can fall
while such a lane runs. The rate is given in the specification, section Range
revision, and has no target.

Reset
=====

``rst_n`` must stay 0 for at least the minimum length given in the
specification, section Reset, with ``clk`` running.

Within three edges after ``rst_n`` falls, ``s_axis_tready`` and every
``mN_axis_tvalid`` are 0. A beat that transfers on ``s_axis`` in that time is
discarded. A result beat that transfers in that time is a correct result of a
beat accepted before the reset. At power-up the three edges count from the
first edge of ``clk``, and a result beat that transfers in them carries no
meaning. After that, ``s_axis_tready`` and every
``mN_axis_tvalid`` stay 0 while ``rst_n`` is 0 and until the release has
reached every lane. ``tdata``, ``tuser`` and ``tlast`` of a result stream carry
no meaning while its ``tvalid`` is 0.

``s_axis_tready`` rises within 8 edges after ``rst_n`` rises. It rises after
the fourth edge: two synchronizer flops, the top's reset register and the
ingress skid's ready register, at the edge at which each lane's own reset
register releases. A beat
offered in the first cycle in which ``s_axis_tready`` is 1 is accepted at the
end of that cycle.

After reset every configuration word is 0, the next row beat gets tag 0, and
its first valid row starts a partition. Every beat in flight and every held
result of the time before the reset are discarded.

Lane ports
==========

The lane's ports are seen only inside the top, and every one of them is on the
lane's south edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - The top's muxed clock, ``clk`` in ``func`` and ``scan_clk`` in
       ``shift``.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Reset, active low, synchronous, from the top's distribution
       registers.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Shift enable of the lane's chains and test enable of its clock gates.
   * - ``scan_in``
     - in
     - 12
     - ``clk``
     - Chain inputs.
   * - ``scan_out``
     - out
     - 12
     - ``clk``
     - Chain outputs, 0 in the RTL.
   * - ``lane_id``
     - in
     - 3
     - static
     - Lane number, tied at the top. Selects the lane's configuration word.
   * - ``bc_valid``
     - in
     - 1
     - ``clk``
     - A broadcast beat is present.
   * - ``bc_config``
     - in
     - 1
     - ``clk``
     - The beat is a configuration beat.
   * - ``bc_last``
     - in
     - 1
     - ``clk``
     - ``tlast`` of a row beat.
   * - ``bc_row_valid``
     - in
     - 4
     - ``clk``
     - Bit r is 1 when slot r holds a valid row.
   * - ``bc_part_start``
     - in
     - 4
     - ``clk``
     - Bit r is 1 when the row in slot r starts a partition.
   * - ``bc_peer_start``
     - in
     - 4
     - ``clk``
     - Bit r is 1 when the row in slot r starts a peer group.
   * - ``bc_key``
     - in
     - 128
     - ``clk``
     - Order key of slot r in [32r+31:32r].
   * - ``bc_value``
     - in
     - 256
     - ``clk``
     - Value of slot r in [64r+63:64r].
   * - ``stall``
     - in
     - 1
     - ``clk``
     - Global hold from the top, registered at the lane's pin.
   * - ``hold_req``
     - out
     - 1
     - ``clk``
     - The lane asks the top to hold. Driven from a register.
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - The lane offers a result beat.
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - As ``mN_axis_tlast``.
   * - ``res_user``
     - out
     - 25
     - ``clk``
     - As ``mN_axis_tuser``.
   * - ``res_data``
     - out
     - 256
     - ``clk``
     - As ``mN_axis_tdata``.
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - The top's result slice has space. Driven from a register in the
       slice.

On a configuration beat, slot r carries the words of lanes 2r and 2r + 1. The
word of lane 2r is {``bc_value[64r+15:64r]``, ``bc_key[32r+31:32r]``} and the
word of lane 2r + 1 is ``bc_value[64r+63:64r+16]``. The lane ignores
``bc_last``, ``bc_row_valid`` and the start flags of a configuration beat.

The lane takes the beat on the ``bc_`` ports at the end of a cycle in which
``bc_valid`` is 1 and ``stall`` was 0 in the cycle before. The top loads its
broadcast register at the end of a cycle only when ``stall`` is 0 in that
cycle, so the lane takes every beat exactly once, in the cycle after it was
loaded.

``hold_req`` is 1 in the cycles in which the lane's result FIFO has three or
fewer free entries, a beat waits in its parking queue, or the middle beats of
a closed peer group are being sent. It is never 1 for beats that wait on an
open peer group. The top forms ``stall`` as the OR of the eight ``hold_req``
outputs in one register. The lane still takes beats at the edge at which
``hold_req`` rises and at the two edges after it. It takes none while its copy
of ``stall`` is 1, which is the time that ``hold_req`` is 1, delayed by two
cycles. The specification, section Flow control, gives the depths.

In the range revision ``hold_req`` has one cause, the lane's input skid of
three beats. It is 1 in the cycles after an edge after which the skid holds a
beat. A full result FIFO of four entries and the sending of middle beats, as
the specification gives in section Range revision, drop the lane's own enable
instead, which holds the input register and the stages after it. The range
revision's lane has no parking queue. The lane still takes beats
at the edge at which ``hold_req`` rises and at the two edges after it, and the
skid and the input register hold them.

The lane offers results from its output register. A result transfers at an
edge at which ``res_valid`` and ``res_ready`` are both 1, and the output
register loads the next beat when ``res_valid`` is 0 or ``res_ready`` is 1.
``res_ready`` may be 1 while ``res_valid`` is 0.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Frame-buffer read and write in one bank in one cycle
     - Both take place. A read of the address being written returns the old
       word. A head whose row has not been written yet is served from the
       bypass window, so no result depends on this order.
   * - Two frame-buffer reads for one bank in one cycle
     - Never arise. The heads of a kind 1 beat are consecutive rows in four
       banks. The range revision's head walk reads the keys of four
       consecutive rows and, one cycle later, the running sums of the four
       rows from the row before them, each set in four banks, however far
       apart the beat's heads are.
   * - Frame-buffer read during a stall
     - The read enable is 0 and the macro holds its read data, so the stalled
       beat keeps the value it read. In the range revision the read enables
       do not follow ``stall``. They are 1 when the lane's own enable is 1 or
       a beat is walking.
   * - Head walk read and the walking beat's own write (range revision)
     - Both take place at the edge at which the beat enters stage 7, and the
       read returns the old words. Window rows of the beat itself count as
       not below, so no result uses those words.
   * - Head walk against ``stall`` (range revision)
     - The walk never stops on ``stall`` or on the lane's own enable. It ends
       within 128 cycles of the beat entering stage 7, whatever the other
       lanes and the top do.
   * - Head walk against a full result side (range revision)
     - The walk goes on. The beat keeps its resolved heads and waits in its
       last cycle in stage 7 until the result side has room. The held-beat
       sequencer and the FIFO's read side drain meanwhile, and the skid
       raises ``hold_req``.
   * - Kind 1 read and kind 3 walk in one cycle (range revision)
     - Never arise. The read at an edge belongs to the beat that is in stage
       7 after that edge.
   * - Beat in the lane input register with the skid full (range revision)
     - The input register keeps the oldest beat while the lane's own enable
       is 0, and the skid keeps the three behind it. No beat arrives then,
       because the skid fills at one beat per edge from the edge at which
       ``hold_req`` rose, and the lane's copy of ``stall`` is 1 from the edge
       at which the skid fills.
   * - Reset during a head walk (range revision)
     - The walk is abandoned with its beat. The first valid row after reset
       starts a partition, so no stale head or window is used.
   * - Configuration beat behind row beats in flight
     - Every row beat keeps the word that was in force when it was accepted.
       The new words apply from the next row beat, with no idle cycle needed.
   * - Two configuration beats in a row
     - The later beat sets all eight words.
   * - Configuration beat within a query, without ``tlast`` before it
     - The next valid row starts a partition, which also closes the open peer
       group.
   * - ``stall`` against the broadcast register
     - Every beat reaches every lane exactly once.
   * - ``hold_req`` from several lanes in one cycle
     - One ``stall`` holds the whole engine.
   * - ``stall`` against held beats and the result FIFO
     - The held-beat sequencer, the parking queue (base revision) and the
       FIFO's read side never stop on ``stall``. Only the stages up to the FIFO's write side
       hold. In the range revision they never stop on the lane's own enable
       either, which stops only the transfer of a new beat into the
       sequencer.
   * - ``hold_req`` against an open peer group
     - Never raised for it. The lane keeps accepting beats while the group is
       open.
   * - A group closes while held beats are being sent
     - Result beats leave in the order of acceptance. Arriving beats wait in
       the parking queue. In the range revision the lane's own enable holds
       them in stage 8 and before.
   * - ``mN_axis_tready`` against the result slice
     - The slice's output register advances on the pin's ``tready``, so every
       beat transfers once, in order, for any pattern of ``tready``.
   * - ``mN_axis_tready`` at 0 on one stream while the others run
     - The other streams go on offering beats until the engine stalls. No
       stream waits on another inside the engine.
   * - ``s_axis`` beat at the edge after which ``s_axis_tready`` falls
     - Accepted into the second entry of the ingress skid.
   * - ``tlast`` or row-valid bits on a configuration beat
     - Ignored.
   * - Tag counter reaching 2^16
     - Wraps to 0.
   * - Reset against traffic
     - Beats in flight and held results are discarded, as in section Reset.
       No port transfers while the logic behind it is held in reset.
