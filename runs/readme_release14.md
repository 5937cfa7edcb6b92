# Release tables and status as the README held them at release 1.4

The README of release 1.4 (53f3472) carried the tables and the status of every release up to 1.4. From
release 1.5 the README holds only the run of record's table; these sections moved here unchanged, apart
from their heading levels, and the links and paths, which now count from this folder. Each figure
names its run as the README did; the runs are recorded in this folder (README.rst and each release's record).

### Targets and results

Release 1.4 holds both grades of both revisions at both levels. Its run, `make signoff` in a fresh clone
with an empty build folder at d40f166 (`release14.rst`, section Release run), signs off the 1.1 GHz
grade and the 1.0 GHz range top, whose layout is new, and rebuilds the 1.0 GHz base lane, base top and
range lane and finds them equal to release 1.2's, so release 1.2's run at 5845731 stands for them. Each
cell gives the 1.0 GHz grade, then the 1.1 GHz grade; the limits are each grade's. The 1.0 GHz base lane's
and base top's figures are release 1.2's run's, the 1.0 GHz range top's verdict comes from its sign-off run
again at 055f5a2 on the same layout (below), and every other figure is release 1.4's run's.

| Target | Limit | Base lane | Base top | Range lane | Range top |
|---|---|---|---|---|---|
| Clock | 1.0 ns / 0.909 ns | 1.0 / 0.909 ns | 1.0 / 0.909 ns | 1.0 / 0.909 ns | 1.0 / 0.909 ns |
| Throughput and latency, ROWS | 1 beat per cycle, at most 15 cycles | 1.0, 11 / 1.0, 11 | 1.0, 11 / 1.0, 11 | 1.0, 11 / 1.0, 11 | 1.0, 11 / 1.0, 11 |
| Setup slack at SS, both modes | at least 0; 1.0 GHz range top at least +53.1 ps | +94.0 / +8.9 ps | +104.4 / +64.0 ps | +97.5 / +25.3 ps | +93.1 / +72.1 ps |
| Hold slack at FF, both modes | at least 0 | +8.7 / +10.9 ps | +9.2 / +8.7 ps | +10.9 / +8.7 ps | +9.5 / +8.1 ps |
| Flat timing, top with eight lanes, both modes | at least 0 |  | setup +107.0 / +46.2 ps, hold +10.1 / +10.1 ps |  | setup +96.3 / +19.7 ps, hold +10.3 / +10.1 ps |
| Power, workload run | goals: 48, 405, 50, 421 mW (1.0 GHz); 32, 275, 34, 290 mW (1.1 GHz) | 26.3 / 28.2 mW | 228.7 / 246.0 mW | 27.9 / 29.7 mW | 241.4 / 257.0 mW |
| Static IR drop, lane and top together | 3% |  | 1.49% / 1.80% |  | 1.56% / 1.67% |
| SLVT share (`make check-vt-share`) | at most 28% of cells | 4.5% / 6.8% | 1.0% / 1.4% | 11.2% / 13.4% | 1.1% / 0.9% |
| Utilization at the fixed lane outline | 55% with the range logic | 49.90% / 50.30% |  | 54.50% / 54.81% |  |
| Hold delay cells (`make check-hold-cells`) | goals: 2,095, 2,277, 2,552, 2,393 | 1,610 / 2,078 | 1,579 / 2,049 | 1,880 / 2,191 | 1,681 / 1,665 |
| Spare cells (`make check-spares`) | a group within 15 um (lane), 25 um (top) | 585 in 39 groups, 13.5 um | 512 in 35 groups, 23.9 um | 585 in 39 groups, 13.4 um | 512 in 35 groups, 23.9 um (1.0 GHz) |
| Scan chains (`make check-scan`) | at most 800 flops | 12 x 564 to 699 | 10 x 645 to 646 | 12 x 532 to 668 | 10 chains, 6,457 flops (1.0 GHz) |
| Outline, pins, lanes and macros, grid | equal to the base top's | 110.808 x 137.97 um | 478.872 x 319.14 um | same | same (sign-off's frozen check, `make check-floorplan-range`) |
| Sign-off verdict | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / PASS | PASS / PASS |

The tables below give the earlier releases' figures; the 1.0 GHz range top's there are release 1.2's
repair of the frozen base top, which release 1.4 replaces.

#### Releases 1.1 and 1.2 (1.0 GHz)

Both revisions are signed off at both levels in releases 1.1 and 1.2, and release 1.2 leaves one
goal of its own open. The base revision supports ROWS frames and RANGE frames bounded by peers; the
range revision adds RANGE frames with a value offset and is built as a patch and an ECO on the
frozen base (`eco/range/`). Release 1.1 clocks the frame-buffer macros only when they are used and
recovers most of the hold repair (`power_area.rst`). Release 1.2 adds spare cells to every
level and a metal-only ECO stage, proven on a trial change of the range lane that no release
carries (`spares_eco.rst`). Release 1.1's figures come from its clean whole sign-off made at
21516b7, release 1.2's from the clean whole sign-off made at 5845731 (`release_signoff.rst`,
sections Release 1.1 and Release 1.2), with the project's own checks on the same layouts. Each cell
gives release 1.1, then release 1.2; release 1.0's figures are in the run record.

| Target | Limit | Base lane | Base top | Range lane | Range top |
|---|---|---|---|---|---|
| Sustained throughput, ROWS (`+test=workload`) | 1 beat per cycle | 1.0 / 1.0 | 1.0 / 1.0 | 1.0 / 1.0 | 1.0 / 1.0 |
| Latency, ROWS frames | at most 15 cycles | 11 / 11 | 11 / 11 | 11 / 11 | 11 / 11 |
| RANGE offset frames, rate case | none set |  |  | 0.339 / 0.339 beats per cycle | 0.339 / 0.339 beats per cycle |
| Setup slack at SS, both modes | at least 0; release 1.2: at most 10 ps below release 1.1 | +96.1 / +94.0 ps | +101.4 / +104.4 ps | +86.8 / +97.5 ps | +63.1 / +48.3 ps (open, 14.8 ps below) |
| Hold slack at FF, both modes | at least 0 | +10.9 / +8.7 ps | +9.4 / +9.2 ps | +9.5 / +10.9 ps | +9.4 / +9.2 ps |
| Flat timing, top with eight lanes (`make check-flat-timing`) | at least 0 |  | setup +86.4 / +107.0 ps, hold +10.0 / +10.1 ps |  | setup +50.8 / +51.0 ps, hold +10.1 / +10.1 ps |
| Power, workload run | goals: lane 48 and 50 mW, top 405 and 421 mW | 26.4 / 26.3 mW | 229.5 / 228.7 mW | 27.6 / 27.9 mW | 239.4 / 241.3 mW |
| Power, every lane kind 1 SUM at one beat per cycle (`make power-sum`) | none set (die budget) | 66.7 / 66.6 mW | 558.1 / 557.2 mW | 68.1 / 68.4 mW | 569.9 / 572.4 mW |
| Static IR drop | lane 1.0%, top 2.0%, 3% together | 0.29% / 0.27% | 1.20% / 1.21% (1.50% / 1.49% together) | 0.31% / 0.31% | 1.21% / 1.22% (1.52% / 1.54% together) |
| SLVT share (`make check-vt-share`) | at most 28% of cells | 5.3% / 4.5% | 1.2% / 1.0% | 8.6% / 11.2% | 1.2% / 1.0% |
| Utilization at the fixed lane outline | 55% with the range logic | 49.63% / 49.90% |  | 53.78% / 54.50% |  |
| Outline | lane 15,290 um^2, top 152,830 um^2, 3:2 | 110.808 x 137.97 um | 478.872 x 319.14 um | same | same |
| Scan chains (`make check-scan`) | at most 800 flops | 12 x 564 to 699 / same | 10 x 645 to 646 / same | 12 x 532 to 668 / same | 10 x 645 to 646 / same |
| Cells at synthesis (estimates: about 26,000 and 17,000) | ceilings 52,000 and 34,000 | 26,013 / 26,013 | 16,800 / 16,800 | 31,233 / 31,233 | 16,800 / 16,800 |
| Hold delay cells (`make check-hold-cells`) | goals: 2,095, 2,277, 2,552, 2,393 | 1,966 / 1,610 | 1,950 / 1,579 | 1,916 / 1,880 | 2,039 / 1,588 |
| Spare cells (`make check-spares`) | at least 1% of synthesized cells; a group within 15 um (lane), 25 um (top) | none / 585 in 39 groups, 13.5 um | none / 512 in 35 groups, 23.9 um | none / 585 in 39 groups, 13.4 um | none / 512 in 35 groups, 23.9 um |
| Sign-off verdict | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / PASS | PASS / PASS |

#### 1.1 GHz grade (release 1.3)

Each cell gives the 1.0 GHz grade (release 1.2's run at 5845731, whose layouts release 1.3's run rebuilt and
found equal), then the 1.1 GHz grade (release 1.3's run, `make signoff` in a fresh clone finished at 792ec2a;
`grade_1100.rst`, which also holds the cost table). Limits and goals are the 1.1 GHz grade's.

| Target | Limit | Base lane | Base top | Range lane | Range top |
|---|---|---|---|---|---|
| Clock | 1.0 ns / 0.909 ns | 1.0 / 0.909 ns | 1.0 / 0.909 ns | 1.0 / 0.909 ns | 1.0 / 0.909 ns |
| Throughput and latency, ROWS | 1 beat per cycle, at most 15 cycles | 1.0, 11 / 1.0, 11 | 1.0, 11 / 1.0, 11 | 1.0, 11 / 1.0, 11 | 1.0, 11 / 1.0, 11 |
| Setup slack at SS, both modes | at least 0 | +94.0 / +8.9 ps | +104.4 / +64.0 ps | +97.5 / +25.3 ps | +48.3 / +78.7 ps |
| Hold slack at FF, both modes | at least 0 | +8.7 / +10.9 ps | +9.2 / +8.7 ps | +10.9 / +1.7 ps | +9.2 / +9.5 ps |
| Flat timing, top with eight lanes, func | at least 0 |  | setup +107.0 / +46.2 ps, hold +10.1 / +10.1 ps |  | setup +51.0 / +19.7 ps, hold +10.1 / +10.1 ps |
| Power, workload run | 1.1 GHz goals: 32, 275, 34, 290 mW | 26.3 / 28.2 mW | 228.7 / 246.0 mW | 27.9 / 29.6 mW | 241.3 / 257.1 mW |
| Power, every lane kind 1 SUM (`make power-sum-g1100`) | none set | 66.6 / 72.5 mW | 557.2 / 607.8 mW | 68.4 / 74.2 mW | 572.4 / 621.0 mW |
| Static IR drop, lane and top together | 3% | | 1.49% / 1.80% | | 1.54% / 1.64% |
| SLVT share | at most 28% of cells | 4.5% / 6.8% | 1.0% / 1.4% | 11.2% / 13.4% | 1.0% / 1.6% |
| Utilization at the fixed lane outline | 55% | 49.90% / 50.30% |  | 54.50% / 54.74% |  |
| Hold delay cells | goals: 2,095, 2,277, 2,552, 2,393 | 1,610 / 2,078 | 1,579 / 2,049 | 1,880 / 1,979 | 1,588 / 2,123 |
| Clock insertion at SS | none set | 218 / 224 ps | 372 / 349 ps | 229 / 228 ps | 372 / 391 ps |
| Outline, pins, lanes and macros, grid | equal to the 1.0 GHz grade | | same (`make check-floorplan-g1100`, sign-off's frozen check) | same | same |
| Spare cells, scan chains | as release 1.2, at most 800 flops | pass / pass | pass / pass | pass / pass | pass / pass |
| Sign-off verdict | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / PASS | PASS / PASS |


### Status at release 1.4

Release 1.4 builds the 1.0 GHz grade's range top as the 1.1 GHz grade builds its own: from the base top
after the power grid, with its own cells placed, sized and routed with the range lanes' views
(../doc/spec.rst, section Grades of the 1.1 GHz grade). It adds a metal-only ECO stage for the top, proved on
a trial change of both grades' base tops that no release carries (`eco/trial_top/`), and repairs the 1.1
GHz range lane's input hold as sign-off reads it (`release14.rst`). Its run, `make signoff` in a fresh
clone with an empty build folder at d40f166, gives SIGNOFF PASS for all four levels of the 1.1 GHz grade and
for the 1.0 GHz range lane, passes every own check of both grades, and finds the 1.0 GHz base lane, base top
and range lane equal to release 1.2's by checksum. Two items of that run failed on the project's own data,
not on a layout: the 1.0 GHz range top's record check, whose recorded setup slack was release 1.2's +48.3 ps
against the new +93.1 ps, and the checksum check, whose summary line the judge could not read although all
20 files matched. Both were fixed (055f5a2, 13831f0); the range top's sign-off was run again at 055f5a2 on the same layout and gave SIGNOFF PASS (31 checks, +93.1 ps setup, +9.5 ps hold, 43 minutes),
and the checksum check again on the run's build (20 of 20). The range top's setup row is closed, and
`signoff/pending` is empty.

Release 1.3 added the 1.1 GHz grade of both revisions at both levels, on the 1.0 GHz grade's outlines,
pins, lane and macro places and power grid, from the same RTL (`grade_1100.rst`); its run finished at
792ec2a. Sign-off runs reserve their measured peak memory before they start (`flow/memory.cfg`).

Release 1.2 is the commit that records the clean run of 5845731 in `release_signoff.rst`; its
build inputs are those of 5845731. That run gives SIGNOFF PASS for the lane and the top of both
revisions (the base top's sign-off, killed there for lack of memory, was run again alone on the
same layout), and the project's own checks pass for both revisions, the spare-cell check and the count
of hold delay cells among them. One goal of release 1.2 was missed and stood in `signoff/pending` until release 1.4:
the range top's setup slack at SS, +48.3 ps, was 14.8 ps below release 1.1's, where 10 were allowed.
Release 1.1 remains buildable from 21516b7 and release 1.0 from d0e282b.

The RTL of the base revision was frozen at c0a2168 and changed twice after it (../doc/spec.rst,
section RTL freeze): each lane's parking queue holds two beats, not four, and each frame-buffer
macro port has a clock gate. Release 1.2 changes no RTL. The trial change of the metal-only stage
(`eco/trial/`, `make trial`) belongs to neither revision; on the range lane's layout its base layers
and abstract are unchanged, its netlist is proved equal to its RTL, and the top times flat with it,
while the range lane's sign-off configuration fails its gate-level runs and its equivalence with
the range RTL exactly where the trial rule changes the inexact bits (`spares_eco.rst`).

Known weaknesses of release 1.4: its run is not one clean pass, since two items failed on the project's
own data and were run again after the fix (above). The all-lanes SUM power (`make power-sum`) was not run
again for the two new range tops. One top sign-off run peaked at 23.7 GB (the 1.0 GHz trial), above the
23 GB that each top reserves, and the machine's 4 GB reserve absorbed it. The trial's sign-off runs ran in
the working build beside the release run, not in its clone. Hold at FF is +8.1 to +10.9 ps at every level.

Earlier known weaknesses: results that touch the frame-buffer macros rest on their typical-only timing
view with a 10% derate and are estimates. Paths into the
lanes keep 17 ps of hold margin, because sign-off's extraction lumps each straight wire of the lanes'
clock branch into one resistor; the flow's extraction cannot be set to read alike. The ingress
inputs take 1,209 of the top's 1,579 hold cells, since a port budget's reference pin earns no credit
for the common clock path. The clock mux has lost its consensus term and may glitch if `scan_mode`
changes while both clocks are high, which the integration notes forbid. The lane's spare flops hang on
free-running leaves about 100 ps ahead of the registers behind the clock gates, so a change moves a
used spare flop's clock pin onto a register's leaf, as the trial does. The top's equivalence check
runs with the checker's clock rule off, since with `scan_mode` held the scan clock's term of the clock
mux cancels, so glitches on clocks and resets are not looked for there. At 1.1 GHz the top's trial
change costs 14.7 ps of setup at sign-off (+49.3 ps), through the reset synchronizer's path into the
`tvalid` AND, so a real change of the result pins must be timed at that grade first. The lane trial's edit names the combinational loads of `inexact8` as the release
layout has them, which another layout would rename. The flow places no metal fill, so the stage has
none to renew. Under backpressure the range revision stalls a little more often than the base
(`range_area.rst`). The lane's DRC pass rests on the sign-off command's sampled windows.
Mutant survivors without a test that kills them are listed with their reasons in
`release_signoff.rst`; most reasons are argued rather than proved.
