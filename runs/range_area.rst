Range lane area
===============

The release 1.0 run left the range lane at 61.77% utilization against the 55% for which its
outline was sized (run record Range lane). The range logic had come to 32% more cells than the
base lane where the plan took 8%. Two causes were found by comparing the two lanes' netlists
and layouts cell class by cell class, and both were removed. The range lane now reaches 54.26%.

Result side
-----------

A synthesis of both lanes with their hierarchy kept (an open synthesis tool, relative areas
only) showed the skid and its read select at about 570 um^2 and ``lane_frame`` at about
500 um^2 over the base. The skid is what review case SR-1 and the plan require, so the
search turned to what the skid makes redundant. The base lane's result FIFO has eight entries
of 282 bits and its parking queue two of 287 bits, both sized for the three beats that can
arrive behind ``hold_req``. In the range revision these beats wait in the input skid. The
result side's full flag is a register loaded with the state after the coming edge, and the
lane enable stops stage 8 in the next cycle, so a beat that reaches the result side always
finds room and never parks. The range patch now gives the FIFO four entries, full when the
FIFO would hold four, and removes the parking queue. That is 1,702 flops fewer, more than
the skid's 1,194.

A testbench assertion checks in every range run that the result side takes each arriving
beat, and ``make sim-range-take-fault`` sees it fail when the full flag is held at 0. The
ROWS workload still runs at one beat per cycle with a latency of 11 cycles, and the RANGE rate
case at 0.339 beats per cycle. Under backpressure the engine now stalls a little more often,
since the skid fills sooner than the larger FIFO did:

================  ==========  ==========
Run (cycles)      Before      After
================  ==========  ==========
stalls            9,403       9,754
backpressure:1    4,400       4,474
backpressure:2    3,174       3,232
peers             132,269     132,269
================  ==========  ==========

RANGE frames and backpressured streams have no throughput target.

Hold buffers
------------

Of the range lane's 6,035 hold buffers (BUFx2, 440 um^2), 5,272 ended at a scan input. Chains
are stitched by location, and a hop between two gated clock branches often has the capture
flop's clock 20 ps after the launch flop's, which a hop of one QN-to-SI wire does not cover. The
base lane bars every xp cell, the kit's hold buffers (HB1xp67 to HB4xp67) among them. The range
lane's layout now allows these in LVT. The hold repair then takes HB1xp67, the smallest: 5,007
of them and about 100 cells of other sizes, for 20% less area than the BUFx2 they replace.
Barring HB1xp67 and HB2xp67 as well, to push the repair towards HB4xp67, made it go back to
BUFx2 (54.71%), so that setting was dropped.

Figures
-------

Flow figures, from the stage summaries of each run (setup at SS and hold at FF as the flow
reads them):

=====================================  ==============  ==============  ==============
Figure                                 Release 1.0     Result side     Hold buffers
=====================================  ==============  ==============  ==============
Commit                                 912f53f         9af9c52         8ec3193
Cells at synthesis                     34,379          31,169          31,169
Flops                                  9,027           7,319           7,319
Hold cells                             6,035           not counted     5,104
Utilization, placed                    57.3%           51.8%           51.7%
Utilization, routed                    61.77%          55.09%          54.26%
Setup at SS, routed                    +43.9 ps        +27.1 ps        +45.8 ps
Hold at FF, routed                     not read        +11.5 ps        +11.5 ps
=====================================  ==============  ==============  ==============

The whole sign-off of the range lane at 8ec3193 passed every check but two: the goals
check, because the pending row for utilization no longer had anything under it, and the
record check, whose figures were those of the release 1.0 run. The row was removed
(f48aa6d). Sign-off read setup +50.2 ps at SS, hold +9.6 ps at FF and 67.2 mW in the
workload run. The clean runs from f48aa6d and d0e282b gave the same figures and SIGNOFF PASS for the
range lane and the range top (run record Release sign-off). In that run the range top needed 4,787
hold delay cells, 371 fewer than with the old range lane, and flat timing of the top with
eight range lanes reads setup +45.8 ps and hold +10.7 ps.

Mutants
-------

The range lane's mutant run left four survivors of 50, and two of them got new parts in the
range cases. Ranking functions under kind 1 with n over 499 kill the moving-sum error check stuck
at 1 for every function. Walks that end on the beat's own first row, after a partition longer
than the buffer, did not kill the term ``relative != 0`` in the walk's buffered rows. That term
is redundant, because a window reaches the beat's own rows only after the beat has been
written, and a walking row's threshold is never above the beat's first key. A stuck bit 33 of
the middle-beat counter needs a peer group of 2^33 beats. The key macro's write enable stuck
at 1 only writes the beat in stage 6 early, at an address that no later window of a walk
reads. That equivalence and the redundant term were reasoned, not proved.
