========================
AREZZO-WFE design review
========================

The plan was reviewed before design work by reviewers who had no part in it and
who read only the requirements and the plan. They worked concrete cases through
it, recomputed its budgets and reported only faults that they could show. The
DR findings come from that review. A second review of the fixed plan, with the
range revision, gave the SR findings. A review of the landed base revision gave
the LR findings, and a review of the range revision's specification before its
RTL, by a reviewer who read only the requirements and the specification, gave
the RR findings. A review of release 1.1 before the base layers are committed gave
the ER findings. The plan and the specification carry the fixes.

Testbench runs are named by their plusargs. Every testbench run passes on the
design as it stands, the range runs on the range revision's patched copy, in
the release sign-off (runs, Release sign-off). A run that has not been made
yet, or has not passed, is marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 20 22 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - SUM over ROWS 3 PRECEDING of ones gives 0 instead of 4, because a
       stall lets the macro read the next beat's address under a beat that
       still needs its data.
     - high
     - Read enables drop during a stall and the macro holds its read data.
     - ``+test=stalls``, stalls of 1, 3 and more cycles at n = 3 and 499
     - passes
   * - DR-2
     - Two queries back to back with equal partition ids continue one
       partition, and a stale slot of a partial beat can hide a boundary.
     - high
     - Forced starts after reset, ``tlast`` and a configuration beat, and
       comparison with the last valid row only.
     - ``+test=boundaries``
     - passes
   * - DR-3
     - RANGE offset heads meet in one bank, move 21 rows in a beat or reach
       past the 512 buffered rows.
     - high
     - Own key read address, head walk under ``hold_req``, input skid and the
       inexact bit (range revision).
     - ``+suite=range +test=banks``: heads in one bank, heads moving 18 to
       about 106 rows in a beat, frames past 512 rows
     - passes on the range RTL (run record Range lane)
   * - DR-4
     - A configuration change between queries computes the last rows of the
       first query under the new word.
     - medium
     - Decoded controls travel with each beat.
     - ``+test=queries``
     - passes
   * - DR-5
     - Waiting beats that raise ``hold_req`` keep the closing beat out, and a
       ROWS beat after a long group is lost or overtakes the held beats.
     - high
     - ``hold_req`` only for closed groups and result space, and a parking
       queue.
     - ``+test=peers``
     - passes
   * - DR-6
     - A registered ``tready`` repeats a beat and limits the slice to two
       beats in three cycles.
     - high
     - The slice advances on the pin's ``tready``.
     - ``+test=backpressure`` with seeds 1 and 2
     - passes
   * - DR-7
     - Gated registers see no edge in reset, stay unknown from power-up and
       let stale beats out after a reset.
     - high
     - Clock gates of reset state are enabled during reset.
     - ``+test=reset``, also from random start states in the four-state
       simulator
     - passes
   * - DR-8
     - A lane outline sized on the synthesized netlist reaches about 61% once
       scan flops and hold buffers are placed.
     - high
     - Outline sized from the placed lane with the range logic.
     - Floorplan check, item ``lane-utilization`` (run record Lane outline)
     - passes, 51.96% base and 54.88% with the range logic after hold
       repair
   * - DR-9
     - The rows of the vertical channels between lanes get no tap.
     - medium
     - Hard placement blockages over the channels.
     - Tap check of ``signoff run --early`` on the placed top, floorplan
       check item ``top-blockages``
     - passes
   * - DR-10
     - A 14 um strip has too few horizontal tracks for the nets beside the
       broadcast register.
     - medium
     - A strip of about 30 um.
     - Global route of the top with its congestion map
       (``doc/figures/top_congestion.png``)
     - passes, no overflow (commit b0ad742)
   * - DR-11
     - The range revision's extra flops could need one more chain per lane,
       which would change the lane's pins.
     - medium
     - Chains set from the range estimate with 10% spare, ports in both
       revisions.
     - Floorplan check items ``lane-chains`` and ``top-chains``, scan shift
       simulation
     - passes, 12 chains of 651 or 652 flops in each lane and 10 of 645 or
       646 at the top, each shifted through in the routed netlists
       (``make check-scan``); the range revision's 12 chains hold at most 753
       flops and are shifted through in the same check
   * - SR-1
     - A head walk raises ``hold_req`` and the stall it causes stops the walk,
       so the engine hangs.
     - high
     - Walk and pipeline behind the range skid advance on a lane enable;
       the walk itself never waits (specification, section Range revision).
     - ``+suite=range +test=walks``: walks of 40 rows and more under a held
       stall, long walks back to back
     - passes on the range RTL (run record Range lane)
   * - SR-2
     - A partly valid beat in mid-query shifts the row positions of ROWS
       frames.
     - medium
     - Invalid rows only in a query's last beat, packed from slot 0, and
       four row positions for every beat.
     - ``+test=boundaries``, every mask of the last beat, with ROWS 1
       PRECEDING into the next query
     - passes
   * - SR-3
     - MIN over ROWS 20 PRECEDING with a 16-entry deque, or SUM over ROWS 600
       PRECEDING, returns a wrong value marked exact.
     - high
     - Configuration error for ROWS frames past 500 rows or past
       DEQUE_DEPTH for MIN and MAX; the inexact bit for RANGE frames past
       the buffer or past DEQUE_DEPTH rows.
     - ``+test=limits``, n = 499 and 500, n = 10 and 11, and n ignored under
       kinds 0 and 2; ``+suite=range +test=deque``, MAX and MIN with offset
       100 over keys 1 to 17 and values 17 down to 1
     - passes (RANGE on the range RTL)
   * - SR-4
     - Partitions 0, -2^63, 0 and 0, 2^63 - 1, 1 store the same 64-bit
       running sums, so ROWS 1 PRECEDING cannot tell exact from inexact.
     - high
     - 73-bit running sums, with the high bits in the key macro.
     - ``+test=overflow``, with the second partition going on with 5, 5 and
       a three-row frame over 2^63 - 1, 1, 0
     - passes
   * - SR-5
     - A result writer that waits for matching tags refuses a ROWS lane
       while a RANGE lane holds a long group, and the engine stops.
     - high
     - Rule for the writer in the interface specification and the
       integration notes. No RTL change.
     - ``+test=backpressure``, which holds one stream while the others run
     - passes
   * - LR-1
     - The outline fixed at RTL freeze (lane 15,290 um^2, top 152,830 um^2)
       is not held by any check, so a later layout could grow it.
     - medium
     - Die area goals in both locked limits files.
     - Goals check of both levels' whole sign-off (runs, Closure sign-off)
     - passes, 15,288 and 152,827 um^2
   * - LR-2
     - The locked cell ceilings, twice each level's planned size, were listed
       as limits that misstate the specification.
     - low
     - Rows removed; the specification states the counts as estimates and
       the README compares them with the synthesized counts.
     - Size check of both levels' whole sign-off
     - passes, 26,055 and 16,814 cells
   * - LR-3
     - The top's drc finds 6,295 M4.W.3 markers on the frame-buffer macros'
       supply rails, where the lane's two-cut vias land 96 nm of M4, an even
       multiple of its width, once the macro's pin is not drawn.
     - medium
     - One row of three square cuts with a 24 nm landing inside the rail.
     - drc and grid checks of both levels' whole sign-off
     - see runs, Closure sign-off
   * - LR-4
     - Entries 2 and 3 of the four-entry parking queue are never used, 574
       flops and their gates in each lane.
     - medium
     - Two entries, from the stall loop's bound, with a bound assertion in
       the testbench; DEQUE_DEPTH moved to 11 for the cell estimate.
     - Every testbench run (``make sim``), and ``make sim-park-bound-fault``,
       which fails with a bound of one
     - passes
   * - LR-5
     - The top carries 10,130 hold delay cells in 16,810 cells, from a tree
       that waits for the lanes' insertion delay, scan hops between gated
       branches and lane pins off the registers' branches.
     - medium
     - Tree for the strip alone, lanes on a branch of their own set 60 ps
       behind the strip, chains walked by gated branch.
     - Run record Top hold repair and the top's whole sign-off
     - passes, 4,554 hold cells in the routed top
   * - LR-6
     - The range lane reaches 61.77% utilization against 55%. Its result
       side keeps the base revision's eight-entry FIFO and two-entry parking
       queue, sized for three beats in flight behind ``hold_req``, although
       in the range revision those beats wait in the input skid, and the lane
       enable stops stage 8 in the cycle after the result side fills. Scan
       shift paths take 5,272 of the lane's 6,035 hold buffers.
     - high
     - Range revision only: a four-entry FIFO that is full at four, no
       parking queue (1,702 flops fewer), and the kit's hold buffer cells
       allowed in the range lane's layout.
     - Every range testbench run with the assertion that the result side
       takes each arriving beat (``make sim-range``), ``make
       sim-range-take-fault``, and the range lane's utilization goal (run
       record Range lane area)
     - passes, 54.26% (run record Range lane area)
   * - LR-7
     - The macros' clock pins toggle at every edge whatever the enables, 44.1
       mW of the base lane's 66.1 mW in the workload run. The key macros are
       clocked at every edge in the base revision, where only moving sums read
       them (for S[72:64]).
     - medium
     - A clock gate for each macro port in the RAM wrapper, enabled only in
       the cycles that read or write data that a later stage uses;
       specification, sections Frame buffer and Range revision, Frame-buffer
       clocks.
     - Every testbench run of both revisions; the range runs with each term of
       the range enables removed in turn, which fail; lane power goals (run
       record Power and area recovery)
     - passes, 26.4 and 27.5 mW a lane
   * - LR-8
     - Lane chains stitched by location cross between gated clock branches at
       most hops: 4,057 of the base lane's 5,753 hold cells end at a scan
       input.
     - medium
     - Flops grouped by the net at their clock pin, each group walked whole,
       and the chains split at group ends.
     - ``make check-scan`` and ``make check-hold-cells`` (run record Power and
       area recovery)
     - passes, 287 scan-hop cells of 1,966 in the base lane, 242 of 1,916 in the range lane
   * - LR-9
     - A fixed 25 ps hold margin on paths into the lanes stands in for the
       correlation of the flow's extraction with sign-off's.
     - medium
     - Sign-off's extraction lumps each straight wire into one resistor with
       its coupling at the far end. The lanes' clock branch takes triple
       spacing, which halves the gap at the lanes' pins (33 to 17 ps), and
       paths into the lanes are held to that 17 ps residual.
     - Comparison of both extractions on one routed top, per layer and per
       branch net, and the top's whole sign-off (run record Power and area
       recovery)
     - passes, broadcast-into-lane hold cells 565 to 18 (base top)
   * - LR-10
     - The strip's tree is 404 ps deep at SS and 253 ps at FF, and the
       ingress inputs, whose port budget earns no credit for the common clock
       path, pay for its derate with 1,588 hold cells.
     - medium
     - The clock mux loses the consensus term that gave each clock a second,
       slower arc; leaf clusters of up to 64 registers within 60 um. A spine
       of the gates' nets was tried and dropped.
     - The top's whole sign-off, clocks check and ``make check-hold-cells``
       (run record Power and area recovery)
     - passes, insertion 415 to 383 ps at SS and 260 to 241 ps at FF; ingress hold cells 1,883 to 1,750, still the largest class
   * - LR-11
     - The base lane's surviving mutant ``toggle[109]`` (the middle-beat
       counter's prefix term of bit 17 stuck at 1) was listed without
       analysis.
     - low
     - None needed: the mutant's count steps up and down by inverse
       permutations and is 1 only after the first beat, so it sends the same
       beats as the RTL. No run can reach a difference, so no case was added.
     - ``tests/analysis/middle_count_toggle.py``, which also fails on the
       term forced at one level more
     - equal in every group of up to 600,000 middle beats (shown by
       simulation of the counter, not proved for larger groups)
   * - ER-1
     - Neither level carries spare cells and the flow has no stage that
       changes only routing on a final database, so any change after the base
       layers are committed needs new base layers.
     - high
     - Groups of spare cells on a grid over both levels of both revisions
       (specification, section Spare cells) and a scripted metal-only ECO
       stage with its own checks (section Metal-only ECO).
     - ``make check-spares`` and ``make check-spares-range``, which fail on a
       loaded output, an untied input, a spare in a chain or a missing group;
       the whole sign-off of all four levels (run record Release sign-off,
       Release 1.2)
     - passes, 585 spare cells a lane within 13.5 um, 512 at the top within
       23.9 um; every level SIGNOFF PASS with them
   * - ER-2
     - The metal-only stage is unproven until a change has been made with it.
     - medium
     - A trial change of the range revision's rules (specification, section
       Metal-only ECO), which belongs to neither revision, made on the range
       lane's final layout with spare cells alone.
     - Base layers unchanged (``make check-eco-base``), abstract unchanged
       (``make check-eco-abstract``), equivalence of the changed netlist with
       the trial's RTL (``make trial-equiv``), flat timing of the range top
       with the changed lane (``make trial-flat-timing``) and the range lane's
       sign-off configuration on the changed layout (run record Metal-only
       ECO trial)
     - passes, base layers and abstract unchanged, equivalent, flat +51.0 ps
       setup and +10.1 ps hold; the range configuration fails only its
       gate-level runs, equiv and rtl where the rule acts (8 runs, 22
       registers)
   * - ER-3
     - Release 1.1's review found three faults in the documents: the range
       column of the lane's hold cells gave 1,896 (a dropped variant) for the
       release's 1,916; the specification said that the range revision reads
       all eight macros at every enabled edge, which the macro clock gates
       replaced; and the die's power budget rests on a workload whose share of
       kind 1 SUM rows sets the macros' clock activity.
     - low
     - The classes counted on the release layout; the paragraph brought in
       line with section Frame-buffer clocks; the power of a run in which
       every lane runs kind 1 SUM at one beat per cycle given at both levels
       of both revisions (integration notes, Power).
     - ``make check-hold-cells`` on release 1.1's range lane, ``make
       power-sum``
     - passes, 1,916 by class; 66.7 and 558.1 mW (base), 68.1 and 569.9 mW
       (range) on release 1.1's layouts
   * - GR-1
     - The 1.1 GHz grade takes 91 ps from every path. Read at 909 ps, release
       1.2's layouts keep +2.4 to +96 ps in every group of the lanes and the
       base top (ports, frame-boundary loop, frame-buffer read, scan carry,
       deque, broadcast, result spine), but the range top misses by 42.7 ps
       on broadcast paths into the lanes, through the frozen base top's
       repeaters.
     - high
     - Release 1.2's RTL for both grades; the grade's constraints and
       configurations; the range top of the grade places, sizes and routes
       its own standard cells on the base top's floorplan and grid with the
       range lanes' views (specification, section 1.1 GHz grade).
     - ``make paths-g1100-before`` and ``make paths-g1100``; the grade's whole
       sign-off and own checks (run record 1.1 GHz grade)
     - passes: SIGNOFF PASS at all four levels of the grade, setup +8.9,
       +64.0, +25.3 and +78.7 ps at SS, flat timing +46.2 and +19.7 ps
   * - GR-2
     - The lanes' port budgets give the top 0.6 ns of 1.0, and at 0.909 ns
       must be split again from the top's measured delays.
     - medium
     - Flat timing of release 1.2's top with its lanes measured up to 711 ps
       ahead of an input and 636 ps after an output; the top keeps 600 ps
       ahead of an input and gets 620 ps after an output, and inputs that the
       top delays by more than 5 ps at FF get that as their hold budget.
     - ``make lane-boundary``; the grade's lane and top sign-off and flat
       timing (run record 1.1 GHz grade)
     - passes: the first lane sign-off failed hold in scan shift, where the
       budgets had not been given; with them the lanes read +10.9 and
       +1.7 ps hold, and flat timing +10.1 ps hold in both modes
   * - GR-3
     - Release 1.2's range lane put three hold buffers on ``bc_key[58]``, the
       longest broadcast into lane 1, which the range top paid in setup
       (+48.3 ps, 14.8 below release 1.1's, pending row
       ``range-top-setup``).
     - medium
     - Each lane input counts on the least delay that the top gives it, where
       that is above 0. ``bc_key`` is not such an input: it reaches the lanes
       up to 7.5 ps ahead of their mean clock, so its padding stays in the
       lane. The cost is removed in the 1.1 GHz grade by letting the range
       top size its own repeaters. The 1.0 GHz grade keeps release 1.2's
       inputs, so the row stays listed there with its figure.
     - The lanes' input hold cells per revision and grade
       (scripts/hold_ports.py, run record 1.1 GHz grade)
     - open at 1.0 GHz (+48.3 ps, pending row kept); at 1.1 GHz the range
       top signs off at +78.7 ps. Input hold cells fell to 0 or 1 on the
       budgeted inputs but rose on ``bc_key`` and ``bc_value`` (range lane
       1,209 against 802)
   * - GR-4
     - Release 1.2's run lost the base top's sign-off to memory while another
       sign-off shared the machine.
     - medium
     - Each sign-off run reserves its peak memory before it starts and waits
       until the machine holds it beside the runs already started
       (scripts/memory.py, flow/memory.cfg); its own peak is measured from
       beside it.
     - ``make check-faults-quick`` (a second run that would not fit waits and
       times out); the release run (run record 1.1 GHz grade)
     - passes: the release run's lanes peaked at 15.9 and 16.4 GB and its
       tops at 22.9 and 22.6 GB, now reserved, so two tops run one after
       the other
   * - GR-5
     - Release 1.3's 1.1 GHz range lane signs off hold at FF by +1.7 ps
       (``bc_value[102]`` into ``g_skid[2].entry[102]``), where the flow
       repairs to 11.5 ps: the route stage reads the inputs against the
       reference register that the constraints chose from estimated clock
       wires, 9.6 ps after the fast mean of the routed tree, while sign-off
       chooses the register nearest each corner's mean.
     - medium
     - The ports' hold pass measures its register's offset from the fast mean
       of the extracted tree and adds it to its margin where positive
       (``LANE_PORT_HOLD_REFERENCE = mean`` in the 1.1 GHz grade).
     - The grade's range lane and range top sign-off and flat timing (run
       record Release 1.4)
     - passes: hold at FF +8.7 ps in the range lane's sign-off (267 port
       hold buffers for 55), setup +25.3 ps and 54.81% unchanged in effect;
       the range top SIGNOFF PASS at +72.1 and +8.1 ps, flat hold +10.1 ps;
       the base lane and base top unchanged by checksum
   * - GR-6
     - The 1.0 GHz range top repairs the frozen base top's final layout and
       cannot size the broadcast repeaters, so it signs off at +48.3 ps, 14.8
       ps below release 1.1 (pending row ``range-top-setup``).
     - medium
     - Both grades build the range top one way: from the base top after the
       power grid, placing, sizing and routing its own cells with the range
       lanes' views (specification, section Grades of the 1.1 GHz grade); the
       configuration freezes the base top's pins, pin order and outline.
     - The range top's sign-off, flat timing, hold cells, SLVT share, drop,
       spares and floorplan comparison in make signoff (run record Release
       1.4)
     - passes: +93.1 ps setup and +9.5 ps hold at SS and FF, 241.4 mW,
       1,681 hold cells, flat +96.3 and +10.3 ps, drop 1.56% together, SLVT
       1.1%, spares and floorplan equal; the release run failed only its
       record of release 1.2's slack, and the range top's sign-off again
       after the record gave SIGNOFF PASS; row ``range-top-setup`` closed
   * - GR-7
     - Release 1.4's evidence is stitched: the 1.0 GHz base lane, base top and
       range lane rest on release 1.2's run at 5845731 with their layouts shown
       equal by checksum, the 1.0 GHz range top on a second run at 055f5a2
       after a fix of the record, and the 1.1 GHz grade on release 1.4's run.
     - medium
     - ``make signoff`` signs off all eight configurations and runs every own
       check and the all-lanes power of both grades in one run; the layouts
       are still shown equal by checksum to their recorded files (release
       1.2's and release 1.4's), as a check that they are the released ones.
     - The release run, ``make signoff`` in a fresh clone at 3084c1b (run
       record Release 1.5)
     - passes for sign-off: all eight configurations SIGNOFF PASS in the one
       run at 3084c1b, every layout equal to its record (20 of 20, 28 of
       28); one own check failed in it, the 1.1 GHz base top's scan shift,
       whose bench did not build (a race in the simulator's parallel
       build, fixed at 7ba7ecd), and the own checks of both grades ran
       again in the same clone and build at 7ba7ecd and passed, 54 of 54
       summaries; the hand-off came from the run's build (256 files)
   * - GR-8
     - No run had used sign-off's release bars, under which nothing may be
       open and the benches of ``[[extra_bench]]`` do not count.
     - medium
     - Every configuration runs with ``--release`` in ``make signoff``, and
       the run's table fails a report that did not apply the release bars
       (scripts/levels_summary.py).
     - The release run; ``make check-faults-quick`` (exit status 1, a report
       without the release flag)
     - passes: all eight reports carry the release flag, and the run's table
       gave 8 of 8; the quick faults fail on exit status 1 and on a report
       without the flag
   * - GR-9
     - The range tops and the 1.1 GHz base top keep only pins, pin order and
       outline in sign-off's ``[frozen]`` table, so the grid's equality with
       the 1.0 GHz base top rests on the project's floorplan comparison alone.
     - low
     - Their ``[frozen]`` tables also name V7, M8, V8 and M9, which carry only
       the grid and its bump feeds above the top's signal routing (M7 at
       most); M7 and below carry signal wires as well and stay with the
       project's comparison.
     - Sign-off's frozen check of the three configurations on release 1.4's
       layouts (7 of 7 items, 0 changes on each layer) and in the release
       run; ``make check-floorplan-range`` and ``check-floorplan-g1100``
     - passes: sign-off's frozen check 7 of 7 items on ``wfe_top-range``,
       ``wfe_top_g1100-base`` and ``wfe_top_g1100-range`` in the release
       run, 0 changes on V7, M8, V8 and M9; the floorplan comparison 4 of 4
       items on each range and 1.1 GHz level
   * - GR-10
     - A top's sign-off peaked at 23.98 GB against the 23 GB it reserved, and
       two tops' reservations (46 GB) forced every top to run alone, about 45
       minutes each.
     - medium
     - Each configuration reserves its highest measured peak with about 15%
       (lanes 19 GB, tops 27 GB), falling after the peak phase to its
       measured tail with the same margin (lanes 10 GB after 14 minutes, tops
       14 GB after 20 minutes), so a top's check of the drawing runs beside
       the next top's peak (flow/memory.cfg, scripts/memory.py).
     - ``make check-faults-quick`` (a second run waits during the first one's
       peak and starts beside its tail); the release run's peaks and run
       times
     - passes: lanes peaked at 14.15 to 15.31 GB against 19, tops at 20.67
       to 24.48 GB against 27; each top started beside the previous one's
       tail, and the four took 1 h 41 min, against about 3 h one after the
       other
   * - GR-11
     - The README had grown to 198 lines with four releases' tables and
       history, where integration reads one table.
     - low
     - The README keeps one table of both grades and all four levels from the
       run of record, the tools, commands, status and a short list of
       weaknesses; the earlier tables and history moved, unchanged, to the run
       records.
     - Reading the README against the requirements' list of its contents
     - done: the README, 119 lines, read in full against that list: it
       opens with what the design is, one layout picture (600 x 399
       pixels) and one table of 14 targets for both grades and all four
       levels, each figure from release 1.5's run at 3084c1b or its own
       checks again at 7ba7ecd; then the tools, commands, status and 11
       weaknesses; release 1.4's README tables and status are kept
       unchanged in the run records
   * - GR-12
     - The scan shift check builds the top's bench hierarchically with four
       jobs, and the simulator's generated makefile names the lane block's
       two outputs in one rule, so the build ran that rule twice at once; in
       release 1.5's run one compile read a half-written header and the
       1.1 GHz base top's bench did not build.
     - low
     - The block and the top are translated in one serial step, and only the
       compile runs with four jobs (scripts/scan_shift.py, 7ba7ecd).
     - The 1.1 GHz base top's check on the run's netlists; the own checks of
       both grades again at 7ba7ecd (run record Release 1.5)
     - passes: 117 of 117 items on the 1.1 GHz base top, and 54 of 54
       summaries of both grades' own checks, the scan shift of all eight
       levels among them
   * - GR-13
     - Every release rested on sign-off's default draw of its sampled checks:
       the check of the drawing runs the kit's deck on 36 of 168 windows of a
       lane and 308 of 1,536 of a top, and the mutant check on one draw of 50
       mutants.
     - medium
     - Second draws: the check of the drawing with seeds 1 and 2 on all eight
       layouts, the mutant check with seed 7 on the four RTL configurations
       (``make draws``), each window placed and each die's coverage recorded;
       a new survivor gets a test where an unlocked file can take one, or is
       listed with its reason.
     - ``make draws`` beside the run of record; ``make check-draws-faults``
       (run record Release 1.6)
     - passes: 0 markers in the 16 new draws; with the default draw, 76 to
       79 of a lane's 168 windows and 560 to 566 of a top's 1,536 checked;
       mutants 29, 30, 27 and 28 of 30 and 20 of 20 caught; new survivors
       listed with their reasons; the project's window placement failed on
       one window in three draws (listed miss, placed in the record by the
       extent of the upper vias)
   * - GR-14
     - The README's picture of the top draws the channels and the south strip
       solid black, so the top's own cells, the spine and the pin strip cannot
       be seen.
     - low
     - ``make picture-top`` draws the top's cells by kind, as the lane's and
       the range top's pictures do.
     - The picture from the run of record's base top (run record Release 1.6)
     - done: lanes, the channels' and the pin strip's cells, spares and pins
       at 2 pixels a micron
   * - GR-15
     - The ``[frozen]`` comment of ``wfe_top_range_g1100`` says that its grid
       layers are held to the 1.0 GHz base top's, while the table starts from
       the 1.1 GHz base top's final DEF.
     - low
     - The comment and the reason say that it compares with the 1.1 GHz base
       top, whose own table compares the same layers with the 1.0 GHz base
       top's, and that both pass in the same sign-off.
     - Sign-off's frozen check in the run of record (run record Release 1.6)
     - passes: 7 of 7 items on each of the three tops, 0 changes on V7, M8,
       V8 and M9
   * - GR-16
     - Release 1.5's run of record was not one clean pass (one own check
       passed only after a fix and a second run), and the hand-off commit was
       not the run's commit.
     - medium
     - One ``make signoff`` at the release commit in a fresh clone with an
       empty build folder, with nothing run again; the hand-off from that run's
       build at the same commit; later commits change only records and
       documents.
     - ``make signoff``, ``make handoff``, ``make handoff-check`` at a734e03
       (run record Release 1.6)
     - passes: SIGNOFF PASS for all eight with the release bars, layouts 20 of
       20 and 28 of 28, own checks 54 of 54, both sum powers, in one run
       (08:56 to 13:10); hand-off 256 of 256 files; figures equal to release
       1.5's
   * - GR-17
     - ``s_axis_tready`` and every ``mN_axis_tvalid`` were gated at the pins
       by the reset synchronizer's output, which ``rst_n`` clears
       asynchronously, so they fell between clock edges when ``rst_n`` fell
       in mid-cycle, though the ports are budgeted as register outputs.
     - high
     - The reset registers ``rst_core_n`` and ``rst_lane_n[N]`` gate them
       (34da3b4); the four tops laid out again.
     - The own reset check's items ``pins-between-edges`` and
       ``reset-window``, three falls of ``rst_n`` in full-rate traffic on both
       revisions' RTL, and its bad input, the old gating (``make
       check-reset-x-ci``, in CI); ``make signoff`` at 83e87fc (run record
       Release 1.7)
     - passes: 53 of 53 items on both revisions; the old gating fails
       ``pins-between-edges``; SIGNOFF PASS for all eight with the release
       bars, the new tops equal to their records
   * - ER-4
     - A change of the top after the base layers are committed has no stage:
       its 512 spare cells a revision cannot be used.
     - medium
     - The metal-only stage's steps are shared by both levels, and the top
       has its own script, checks and a trial change (each result stream's
       ``tlast`` held low while ``tvalid`` is low) made on the base top of
       both grades (specification, section Metal-only ECO).
     - Base layers, equivalence with the trial RTL, flat timing and the top's
       configuration on each grade's changed top; the trial's bench; each
       check on a bad input (``make trial-top-faults``, ``make
       equiv-top-fault``; run record Release 1.4)
     - passes on both grades: 8 spare AO22, 32 nets, base layers and
       placement unchanged, equivalent to the trial RTL, flat +107.0 and
       +22.1 ps setup, +10.1 ps hold; the configurations fail only where the
       trial changes the netlist (the eight ``tlast`` outputs, equiv and
       rtl); each check fails on its bad input; at 1.1 GHz the change costs
       14.7 ps of setup at sign-off (+49.3 ps)
   * - RR-1
     - A walking kind 3 beat waits for the lane enable, which waits for the
       walk to end, so every walk hangs the engine.
     - high
     - A walking beat's compare, address and reads step every cycle; the lane
       enable moves beats between stages only.
     - ``+suite=range +test=walks``, ``+test=banks``
     - passes on the range RTL (run record Range lane)
   * - RR-2
     - With DEQUE_DEPTH 8, keys 1 to 17 and values 18 - key, MAX for key 10
       reads 16 where the rule gives 15, because the deque still holds rows
       before e - DEQUE_DEPTH + 1.
     - high
     - The select of each row drops candidates before max(h, e - DEQUE_DEPTH
       + 1).
     - ``+suite=range +test=deque``
     - passes on the range RTL (run record Range lane)
   * - RR-3
     - If the held-beat sequencer stopped on the lane enable, a peer group's
       middle beats would never be sent and the engine would hang.
     - medium
     - Sequencer, parking queue and FIFO read side never stop on the lane
       enable.
     - ``+suite=range +test=mixed`` with seeds 1 and 2, ``+test=stalls``
     - passes on the range RTL (run record Range lane)
   * - RR-4
     - A partition starting inside a beat leaves the next beat's first window
       in the previous partition (COUNT 5 for 1).
     - medium
     - Stage-7 cycles from the last continuing row; the next window starts at
       the new partition.
     - ``+suite=range +test=banks``, ``+suite=range +test=mixed``
     - passes on the range RTL (run record Range lane)
   * - RR-5
     - The three-beat skid takes 1,197 flops, the whole 8% allowance, and the
       flop estimate of 8,000 is low.
     - medium
     - Skid kept (SR-1), with the result side cut back (LR-6); 7,319 flops
       measured in 12 chains of at most 610; utilization measured against
       55%.
     - Range lane's floorplan check, scan shift and utilization goal (run
       records Range lane and Range lane area)
     - passes, 54.26%
   * - RR-6
     - The high sum bits of a row of the beat itself are read from the key
       macro before that row is written, which sets the inexact bit on an
       exact sum.
     - medium
     - Rows of the beat never walk (their heads come from stage 5), so the
       register only takes rows before the beat.
     - ``+suite=range +test=keys``, ``+suite=range +test=banks``
     - passes on the range RTL (run record Range lane)
   * - RR-7
     - Keys rising by one with an offset of 507 or more take two cycles a
       beat, not three.
     - low
     - Rates stated for both cases.
     - ``+suite=range +test=rate``
     - passes on the range RTL (run record Range lane)
   * - RR-8
     - The 129-cycle bound on a beat's stay in stage 7 contradicts waiting
       for the result side.
     - low
     - The bound covers the walk only.
     - ``+suite=range +test=walks``
     - passes on the range RTL (run record Range lane)
   * - RR-9
     - A kind 3 lane slows every lane, so ROWS lanes keep one beat a cycle
       only when no lane runs a peer-bounded frame.
     - low
     - Condition stated in the specification.
     - ``+test=workload`` on the range RTL
     - passes on the range RTL (run record Range lane)
   * - RR-10
     - The list of changed units leaves out the configuration decoder and the
       result unit.
     - low
     - Both listed.
     - Range RTL patch
     - passes on the range RTL (run record Range lane)
   * - RR-11
     - ROW_NUMBER with kind 3 in the base revision is both ignored and an
       error.
     - low
     - Kind 3 is an error with every function in the base revision.
     - ``+test=queries`` (base)
     - passes
   * - RR-12
     - The interface's inexact bit omits kind 3 SUM past signed 64 bits.
     - low
     - Cause added.
     - ``+suite=range +test=keys``
     - passes on the range RTL (run record Range lane)
