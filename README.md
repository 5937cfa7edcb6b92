# AREZZO-WFE

AREZZO-WFE is the SQL window-function engine of an analytics accelerator. It takes rows sorted by partition
and order key on one 512-bit AXI4-Stream, four rows a beat, and evaluates eight window expressions at once,
one in each of eight lanes: running and moving SUM, COUNT, MIN and MAX, ROW_NUMBER, RANK and DENSE_RANK over
ROWS frames and RANGE frames bounded by peers; the range revision adds RANGE frames with a value offset. Each
lane returns its results on its own 256-bit stream. The design is one top level, `wfe_top`, with eight copies
of one hardened lane partition, `wfe_lane`, and 64 frame-buffer macros, built in ASAP7 in two grades, 1.0 GHz
and 1.1 GHz at SS, 0.63 V, 100 C, each in both revisions on the same outlines, pins, macro places and power
grid.

![The 1.0 GHz base top of release 1.7's run of record at 83e87fc, drawn by make picture-top with its cells by kind: the eight lanes (green) in two rows, the channels between them with the spine's cells, and the pin strip along the south edge with its logic (grey), flops (blue), hold cells (orange), clock cells (red), spare groups (teal) and the pins (purple)](doc/figures/top.png)

## Targets and results

Every figure comes from release 1.7's run of record, `make signoff` in a fresh clone with an empty build
folder at 83e87fc (run record [Release 1.7](runs/release17.rst)), which signs off all eight configurations
with sign-off's release bars and runs every own check and both all-lanes powers of both grades in one pass.
Each cell gives the 1.0 GHz grade, then the 1.1 GHz grade; limits and goals are each grade's. Slack is in
ps, the worse of both modes.

| Target | Limit | Base lane | Base top | Range lane | Range top |
|---|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 1.0 ns / 0.909 ns | 1.0 / 0.909 ns | 1.0 / 0.909 ns | 1.0 / 0.909 ns | 1.0 / 0.909 ns |
| Throughput and latency, ROWS frames | 1 beat per cycle, at most 15 cycles | 1.0, 11 / 1.0, 11 | 1.0, 11 / 1.0, 11 | 1.0, 11 / 1.0, 11 | 1.0, 11 / 1.0, 11 |
| Setup slack at SS, both modes | at least 0 | +94.0 / +8.9 | +123.9 / +55.3 | +97.5 / +25.3 | +81.8 / +48.8 |
| Hold slack at FF, both modes | at least 0 | +8.7 / +10.9 | +9.5 / +8.9 | +10.9 / +8.7 | +9.1 / +9.6 |
| Flat timing, top with its eight lanes, both modes | at least 0 |  | setup +107.1 / +46.2, hold +10.1 / +10.1 |  | setup +96.3 / +19.7, hold +10.1 / +10.1 |
| Power, workload run | goals: 48, 405, 50, 421 mW (1.0 GHz); 32, 275, 34, 290 mW (1.1 GHz) | 26.3 / 28.2 mW | 229.2 / 245.5 mW | 27.9 / 29.7 mW | 241.3 / 257.8 mW |
| Power, every lane kind 1 SUM at one beat per cycle | none set (die budget) | 66.6 / 72.5 mW | 557.8 / 607.0 mW | 68.4 / 74.3 mW | 572.4 / 621.6 mW |
| Static IR drop | lane 1.0%, top 2.0%, 3% together | 0.27% / 0.39% | 1.21% / 1.40% (together 1.48% / 1.72%) | 0.31% / 0.29% | 1.26% / 1.36% (together 1.58% / 1.66%) |
| SLVT share | at most 28% of cells | 4.5% / 6.8% | 1.2% / 1.1% | 11.2% / 13.4% | 1.1% / 0.9% |
| Utilization at the fixed lane outline | 55% with the range logic | 49.90% / 50.30% |  | 54.50% / 54.81% |  |
| Hold delay cells | goals: 2,095, 2,277, 2,552, 2,393 | 1,610 / 2,078 | 1,769 / 1,660 | 1,880 / 2,191 | 2,097 / 1,957 |
| Spare cells, farthest logic cell from a group | 15 um (lane), 25 um (top) | 585 in 39 groups, 13.5 / 13.5 um | 512 in 35 groups, 23.9 / 23.9 um | 585 in 39 groups, 13.4 / 13.6 um | 512 in 35 groups, 23.9 / 23.9 um |
| Scan chains | at most 800 flops a chain | 12 of 564 to 699 / 564 to 701 | 10 of 645 to 646 / same | 12 of 532 to 668 / 559 to 676 | 10 of 645 to 646 / same |
| Outline, pins, lane and macro places, grid | equal to the 1.0 GHz base level's | 110.808 x 137.97 um / equal | 478.872 x 319.14 um / equal | equal / equal | equal / equal |
| Sign-off verdict with the release bars | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / PASS | PASS / PASS |

The specification is [doc/spec.rst](doc/spec.rst), the ports in [doc/interface.rst](doc/interface.rst), the
notes for chip integration, hand-off folders among them, in [doc/integration.rst](doc/integration.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst), and the runs in [runs/](runs/README.rst).

## Required tools

The sign-off is the installed command `signoff`, which must be on the PATH; only its SIGNOFF PASS counts as
signed off. The flow also needs the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which says which tool runs each step, OpenROAD and KLayout for pictures
and the GDS merge, Verilator, Python 3 and GNU make.

## Build and test

    make ci              # the test command: functional checks of both revisions, flows through placement, early checks
    make signoff         # from a clean checkout: every layout of both grades, shown equal to the released files by
                         # checksum, all eight configurations signed off with the release bars, every own check and
                         # the all-lanes power of both grades
    make handoff         # after make signoff: the eight hand-off folders and the checksum list of every file in them
    make signoff-g1000   # one grade alone (signoff-g1100), with the ordinary bars
    make sim             # every testbench run of the base revision in Verilator (sim-range: the range revision)
    make cases           # regenerate the test vectors from the reference model (cases-range for the range revision)
    make metal-eco       # a metal-only change: ECO_FROM (a final lane, or a top with ECO_LEVEL=top), ECO_EDIT, ECO_TO
    make trial           # the lane's trial change on spares, with its checks (trial-top, the top's: at c3e5ab8)
    make power-sum       # all-lanes SUM power of the 1.0 GHz grade (power-sum-g1100: the 1.1 GHz grade)

`build/` holds every result and may be a link to a folder elsewhere. The range revision's RTL and testbench
changes are patches in `eco/range/`, applied by make to a copy under `build/range/`.

## Status

Closed: both revisions of both grades at both levels. Release 1.7 gates `s_axis_tready` and every
`mN_axis_tvalid` with the reset registers in place of the reset synchronizer's output, so that no output
changes between clock edges when `rst_n` falls (design review GR-17), and lays out the four tops again;
the lanes are unchanged. Its run of record, `make signoff` in a fresh clone with an empty build folder at
83e87fc (21:12 to 00:58), was one clean pass: SIGNOFF PASS with the release bars for all eight
configurations, every layout equal by checksum to its record (release 1.2's for the 1.0 GHz lanes, release
1.4's for the 1.1 GHz lanes, release 1.7's for the four tops), every own check of both grades (54 of 54
summaries) and both all-lanes SUM powers, with nothing run again. `make handoff` and `make handoff-check`
ran at the same commit from that run's build (256 of 256 files, `runs/release17_handoff.sha256`). The
commits after 83e87fc change only run records, this README, the design review, the integration notes and
the top's picture. `signoff/pending` is empty.

The project's own reset check drops `rst_n` at three points of the cycle in full-rate traffic and fails
on any output change between edges; it fails on the old gating and passes on both revisions' RTL, and CI
runs it. It lives in the own checks, since the bench and its list of runs are locked files.

Open: the frame-buffer macros' own characterisation (their timing view is typical-only), and approval of
the range revision's null and overflow rules. The trial changes of the metal-only stage belong to neither
revision and are not delivered; the top's trial change runs at c3e5ab8, on release 1.6's tops, since its
patch does not apply to the new gating. Releases 1.0 (d0e282b), 1.1 (21516b7), 1.2 (5845731), 1.3
(792ec2a), 1.4 (d40f166), 1.5 (3084c1b, run of record; 97e441f, hand-off) and 1.6 (a734e03, run of record
and hand-off; c3e5ab8, its record) stay at their commits; they were not rebuilt from their commits here.
Their tables and status up to release 1.4 are kept in [Release tables and status as the README held them
at release 1.4](runs/readme_release14.md), and those of releases 1.5 and 1.6 in their run records.

## Known weaknesses

Each is listed with its reason; the run records give the detail.

- Timing that involves the 64 frame-buffer macros rests on their typical-only view with a 10% derate, so
  those figures are estimates until the macros' own characterisation is signed off.
- Hold at FF is +8 to +11 ps at every level. Paths into the lanes keep 17 ps of hold margin in the flow,
  because sign-off's extraction lumps each straight wire of the lanes' clock branch into one resistor and
  the flow's extraction cannot be set to read alike.
- The ingress inputs take most of the top's hold cells, since a port budget's reference pin earns no
  credit for the common clock path.
- The clock mux has no consensus term: `scan_mode` must change only while both clocks are stopped, a rule
  that chip integration must keep and that nothing in the block guards.
- The top's equivalence check in the metal-only stage runs with the checker's clock rule off, since with
  `scan_mode` held the scan clock's term of the clock mux cancels; glitches on clocks and resets are not
  looked for there.
- A lane's spare flops hang on free-running clock leaves about 100 ps ahead of the registers behind the
  clock gates. At 1.1 GHz the top's trial change cost 14.7 ps of setup at sign-off on release 1.4's top
  (+49.3 ps), so a real change of the result pins is timed at that grade first; the trial runs at c3e5ab8
  and has not been made on the current tops. The lane trial's edit names loads by the
  release layout's net names. The flow places no metal fill. The trial changes' sign-off runs of release
  1.4 ran in the working build, not in a release clone.
- Sign-off's check of the drawing runs the kit's deck on sampled windows of each die, not on the whole
  GDS. On the lanes the default draw and two more (seeds 1 and 2, release 1.6) together checked 45 to 47%
  of each lane's windows with no marker. The tops laid out in release 1.7 were checked by the default draw
  alone (308 of 1,536 windows each, no marker); the second draws of release 1.6 (about 37% of each top)
  were made on release 1.6's tops and have not been made on these. The rest of each die has not been
  checked by the deck.
- `make draws` fails: the project's placement of a sampled window (`scripts/draws.py windows`, by the
  window that holds most of the cut's vias) could not place one window in each of three lanes' seed-2
  draws, where a column of cells at the window's edge holds more vias than the window. The record places
  those three by the extent of their upper vias (`runs/release16_draws.py`); the script's rule is not yet
  fixed, since commits after the run of record change only records and documents.
- Sign-off's frozen check holds only the grid's layers above the top's signal routing (V7 to M9); the
  grid on M7 and below and the lanes' places rest on the project's floorplan comparison.
- Memory reservations fall to their tails on a measured time profile; a run whose later phase grew past
  its tail would take the machine's 4 GB reserve.
- Under backpressure the range revision stalls a little more often than the base.
- Mutant survivors without a test that kills them are listed with their reasons in the run records
  Release sign-off and Release 1.6; most reasons are argued rather than proved. The seed-7 draw was made on
  release 1.6's RTL; on the top's new RTL only the default draw has run (passed in the run of record).
  Seed 7 left new survivors
  that no unlocked file can test: a key bit that only range frames read (base lane), the scan clock in the
  clock mux (a bench run in scan mode needs an entry in the locked design description), bit 27 of the
  middle-beat counter (a group of 2^27 beats), and lane 4's key-slot shift pushed past the key, which is
  listed without analysis.
- The reset case with `rst_n` falling between edges runs only in the own reset check, on the RTL: the
  bench's reset run is in a locked file and could not take it, so sign-off's gate-level runs do not drop
  `rst_n` in mid-cycle, and resets during a release, from a random start and after scan shift have no
  test of the project's.
