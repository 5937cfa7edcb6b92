# AREZZO-WFE

AREZZO-WFE is the SQL window-function engine of an analytics accelerator. It takes rows sorted
by partition and order key on one 512-bit AXI4-Stream, four rows a beat, and evaluates eight
window expressions at once, one in each of eight lanes: running and moving SUM, COUNT, MIN and
MAX, ROW_NUMBER, RANK and DENSE_RANK over ROWS frames and RANGE frames bounded by peers. Each
lane returns its results on its own 256-bit stream. The design is one top level, `wfe_top`,
with eight copies of one hardened lane partition, `wfe_lane`, and 64 frame-buffer macros,
built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C. It comes in two revisions with identical
outlines, pins and macro placement: the base revision, and the range revision, which adds RANGE
frames with a value offset.

![The routed base lane of release 1.1: the eight frame-buffer macros in four columns (green), registers (blue), logic (grey), clock buffers and gates (red), hold delay cells (orange), the M5 and M6 straps (light) and the pin strip on the south edge (purple)](doc/figures/lane.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The runs are recorded in [runs/](runs/README.rst).

## Targets and results

Both releases hold both revisions, and both are signed off at both levels. The base revision
supports ROWS frames and RANGE frames bounded by peers; the range revision adds RANGE frames
with a value offset and is built as a patch and an ECO on the frozen base (`eco/range/`).
Release 1.1 clocks the frame-buffer macros only when they are used and recovers most of the
hold repair (`runs/power_area.rst`). Release 1.0's figures come from its clean whole sign-off
(`runs/release_signoff.rst`, made at d0e282b); release 1.1's from the clean whole sign-off made
at 21516b7 (`runs/release_signoff.rst`, section Release 1.1), with the project's own checks on
the same layouts. Each cell gives release 1.0, then release 1.1.

| Target | Limit | Base lane | Base top | Range lane | Range top |
|---|---|---|---|---|---|
| Sustained throughput, ROWS (`+test=workload`) | 1 beat per cycle | 1.0 / 1.0 | 1.0 / 1.0 | 1.0 / 1.0 | 1.0 / 1.0 |
| Latency, ROWS frames | at most 15 cycles | 11 / 11 | 11 / 11 | 11 / 11 | 11 / 11 |
| RANGE offset frames, rate case | none set |  |  | 0.339 / 0.339 beats per cycle | 0.339 / 0.339 beats per cycle |
| Setup slack at SS, both modes | at least 0 | +104.7 / +96.1 ps | +72.1 / +101.4 ps | +50.2 / +86.8 ps | +71.8 / +63.1 ps |
| Hold slack at FF, both modes | at least 0 | +10.9 / +10.9 ps | +10.1 / +9.4 ps | +9.6 / +9.5 ps | +10.0 / +9.4 ps |
| Flat timing, top with eight lanes (`make check-flat-timing`) | at least 0 |  | setup +66.3 / +86.4 ps, hold +10.7 / +10.0 ps |  | setup +45.8 / +50.8 ps, hold +10.7 / +10.1 ps |
| Power, workload run | release 1.1 goals: lane 48 and 50 mW, top 405 and 421 mW | 66.1 / 26.4 mW | 547.8 / 229.5 mW | 67.2 / 27.6 mW | 556.5 / 239.4 mW |
| Static IR drop | lane 1.0%, top 2.0%, 3% together | 0.45% / 0.29% | 1.89% / 1.20% (2.25% / 1.50% together) | 0.24% / 0.31% | 1.92% / 1.21% (2.16% / 1.52% together) |
| SLVT share (`make check-vt-share`) | at most 28% of cells | 1.3% / 5.3% | 1.1% / 1.2% | 5.1% / 8.6% | 1.1% / 1.2% |
| Utilization at the fixed lane outline | 55% with the range logic | 51.68% / 49.63% |  | 54.26% / 53.78% |  |
| Outline | lane 15,290 um^2, top 152,830 um^2, 3:2 | 110.808 x 137.97 um | 478.872 x 319.14 um | same | same |
| Scan chains (`make check-scan`) | at most 800 flops | 12 x 620 / 12 x 564 to 699 | 10 x 646 / 10 x 645 to 646 | 12 x 610 / 12 x 532 to 668 | 10 x 646 / 10 x 645 to 646 |
| Cells at synthesis (estimates: about 26,000 and 17,000) | ceilings 52,000 and 34,000 | 26,055 / 26,013 | 16,806 / 16,800 | 31,161 / 31,233 | 16,806 / 16,800 |
| Hold delay cells (`make check-hold-cells`) | release 1.1 goals: 2,095, 2,277, 2,552, 2,393 | 5,753 / 1,966 | 4,554 / 1,950 | 5,101 / 1,916 | 4,787 / 2,039 |
| Sign-off verdict | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / PASS | PASS / PASS |

## Required tools

The sign-off is the installed command `signoff`, which must be on the PATH; only its
SIGNOFF PASS counts as signed off. The flow also needs the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout
for pictures and the GDS merge, Verilator, Python 3 and GNU make. Everything that names the
four main tools is kept in `tools/`.

## Build and test

    make ci              # the test command: functional checks of both revisions' lanes, flows through placement, early checks
    make signoff         # every level of both revisions from a clean checkout to GDS, the whole sign-off and the own checks
    make handoff         # databases, GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC and sign-off reports of both revisions
    make sim             # every testbench run of the base revision in Verilator
    make sim-range       # the range revision's runs on its patched copy
    make cases           # regenerate the test vectors from the reference model (cases-range for the range revision)

`build/` holds every result and may be a link to a folder elsewhere. The range revision's RTL and
testbench changes are patches in `eco/range/`, applied by make to a copy under `build/range/`.

## Status

Release 1.1 is the commit that records the clean run of 21516b7 in `runs/release_signoff.rst`;
its build inputs are those of 21516b7. That run gives SIGNOFF PASS for the lane and the top of
both revisions, and the project's own checks pass for both revisions, including the count of
hold delay cells against each level's goal. `signoff/pending` is empty. Release 1.0 remains
buildable from d0e282b.

The RTL of the base revision was frozen at c0a2168 and changed twice after it (doc/spec.rst,
section RTL freeze): each lane's parking queue holds two beats, not four, and each frame-buffer
macro port now has a clock gate, so the macros are clocked only in the cycles that use them.
The lane's chains are stitched by clock-gate branch, and the top's tree, its lane branch and its
hold repair were reworked (`runs/power_area.rst`).

Known weaknesses: results that touch the frame-buffer macros rest on their typical-only timing
view with a 10% derate and are estimates. Hold at FF is about +10 ps at every level. Paths into
the lanes keep 17 ps of hold margin, because sign-off's extraction lumps each straight wire of
the lanes' clock branch into one resistor and reads the lanes' pins up to 17 ps late; the flow's
extraction cannot be set to read alike. The ingress inputs take 1,750 of the top's 1,950 hold
cells, since a port budget's reference pin earns no credit for the common clock path. The clock
mux has lost its consensus term and may glitch if `scan_mode` changes while both clocks are
high, which the integration notes forbid. The range top's setup slack, +63.1 ps, is 8.7 ps below
release 1.0's. Under backpressure the range revision stalls a little more often than the base
(`runs/range_area.rst`). The lane's DRC pass rests on the sign-off command's sampled windows.
Mutant survivors without a test that kills them are listed with their reasons in
`runs/release_signoff.rst`; most reasons are argued rather than proved.
