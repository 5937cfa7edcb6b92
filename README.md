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

![The routed lane: four macro columns in the north half, the grid, and the logic](doc/figures/lane.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The runs are recorded in [runs/](runs/README.rst).

## Targets and results

Release 1.0 holds both revisions, and both are signed off at both levels. The base revision
supports ROWS frames and RANGE frames bounded by peers; the range revision adds RANGE frames
with a value offset and is built as a patch and an ECO on the frozen base (`eco/range/`).
Figures come from the clean whole sign-off run of release 1.0 (`runs/release_signoff.rst`,
made at d0e282b) and the project's own checks on the same layouts.

| Target | Limit | Base lane | Base top | Range lane | Range top |
|---|---|---|---|---|---|
| Sustained throughput, ROWS (`+test=workload`) | 1 beat per cycle | 1.0 | 1.0 | 1.0 | 1.0 |
| Latency, ROWS frames | at most 15 cycles | 11 | 11 | 11 | 11 |
| RANGE offset frames, rate case | none set | | | 0.339 beats per cycle | 0.339 beats per cycle |
| Setup slack at SS, both modes | at least 0 | +104.7 ps | +72.1 ps | +50.2 ps | +71.8 ps |
| Hold slack at FF, both modes | at least 0 | +10.9 ps | +10.1 ps | +9.6 ps | +10.0 ps |
| Flat timing, top with eight lanes (`make check-flat-timing`) | at least 0 | | setup +66.3 ps, hold +10.7 ps | | setup +45.8 ps, hold +10.7 ps |
| Static IR drop | lane 1.0%, top 2.0%, 3% together | 0.45% | 1.89% (2.25% together) | 0.24% | 1.92% (2.16% together) |
| SLVT share (`make check-vt-share`) | at most 28% of cells | 1.3% | 1.1% | 5.1% | 1.1% |
| Utilization at the fixed lane outline | 55% with the range logic | 51.68% | | 54.26% | |
| Outline | lane 15,290 um^2, top 152,830 um^2, 3:2 | 110.808 x 137.97 um | 478.872 x 319.14 um | same | same |
| Scan chains (`make check-scan`) | at most 800 flops | 12 x 620 | 10 x 646 | 12 x 610 | 10 x 646 |
| Cells at synthesis (estimates: about 26,000 and 17,000) | ceilings 52,000 and 34,000 | 26,055 | 16,806 | 31,161 | 16,806 |
| Hold delay cells | | 4,191 | 4,554 (10,130 before) | 5,104 | 4,787 |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |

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

Release 1.0 is the commit that records the clean run of d0e282b in `runs/release_signoff.rst`;
its build inputs are those of d0e282b. That run gives SIGNOFF PASS for the lane and the top of
both revisions, and the project's own checks pass for both revisions. `signoff/pending` is
empty. Nothing is open against the specification's targets.

The RTL of the base revision was frozen at c0a2168 and changed once after it, for a review
finding (doc/spec.rst, section RTL freeze): each lane's parking queue holds two beats, not four,
and DEQUE_DEPTH is 11. The range revision reached its 55% only after its result side was cut
back, because the input skid makes the base revision's spare FIFO entries and parking queue
redundant there, and after its layout was allowed the kit's hold buffer cells
(`runs/range_area.rst`).

Known weaknesses: results that touch the frame-buffer macros rest on their typical-only timing
view with a 10% derate and are estimates. Hold at FF is about +10 ps at every level, and the
top's repair keeps 25 ps more on paths into the lanes, because sign-off's extraction reads the
lanes' long clock branch slower than the flow's; those paths take many of the top's delay cells.
The ingress inputs take most of the rest, since a port budget's reference pin earns no credit for
the common clock path. Scan shift paths take most of each lane's hold cells, because chains
stitched by location hop between gated clock branches. The key macros are written but not
read in the base revision, and the range revision reads all eight macros at every enabled edge,
so a ROWS workload draws more power there (67.2 against 66.1 mW a lane). Under backpressure the
range revision stalls a little more often than the base (`runs/range_area.rst`). The lane's DRC
pass rests on the sign-off command's sampled windows. Eleven mutant survivors over the four
levels have no test that kills them. `runs/release_signoff.rst` lists each with its reason;
most of those reasons are argued rather than proved.
