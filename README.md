# AREZZO-WFE

AREZZO-WFE is the SQL window-function engine of an analytics accelerator. It takes rows sorted
by partition and order key on one 512-bit AXI4-Stream, four rows a beat, and evaluates eight
window expressions at once, one in each of eight lanes: running and moving SUM, COUNT, MIN and
MAX, ROW_NUMBER, RANK and DENSE_RANK over ROWS frames and RANGE frames bounded by peers. Each
lane returns its results on its own 256-bit stream. The design is one top level, `wfe_top`,
with eight copies of one hardened lane partition, `wfe_lane`, and 64 frame-buffer macros,
built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C.

![The routed lane: four macro columns in the north half, the grid, and the logic](doc/figures/lane.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The runs are recorded in [runs/](runs/README.rst).

## Targets and results

Figures of the base revision, from the whole sign-off runs of both levels
(`runs/closure_signoff.rst`: the lane on the layout of e55d063, the top on that of 190eeb2)
and the project's own checks on the same layouts.

| Target | Limit | Lane | Top |
|---|---|---|---|
| Sustained throughput (`+test=workload`) | 1 beat per cycle | 1.0 | 1.0 |
| Latency, ROWS frames | at most 15 cycles | 11 | 11 |
| Setup slack at SS, both modes | at least 0 | +104.7 ps | +72.1 ps |
| Hold slack at FF, both modes | at least 0 | +10.9 ps | +10.1 ps |
| Flat timing of the top with eight lanes (`make check-flat-timing`) | at least 0 | | setup +66.3 ps, hold +10.7 ps |
| Static IR drop | lane 1.0%, top 2.0%, 3% together | 0.45% | 1.89% (2.25% with the lane's) |
| SLVT share (`make check-vt-share`) | at most 28% of cells | 1.3% | 1.1% |
| Utilization | 55% with the range logic | 51.68% base | |
| Outline | lane 15,290 um^2, top 152,830 um^2, 3:2 | 110.808 x 137.97 um | 478.872 x 319.14 um, channels 11.88 um |
| Scan chains (`make check-scan`) | at most 800 flops | 12 x 620 | 10 x 646 |
| Cells at synthesis | estimates of about 26,000 and 17,000 | 26,055 | 16,806 |
| Hold delay cells in the routed top | | | 4,554 (10,130 before) |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS |

## Required tools

The sign-off is the installed command `signoff`, which must be on the PATH; only its
SIGNOFF PASS counts as signed off. The flow also needs the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout
for pictures and the GDS merge, Verilator, Python 3 and GNU make. Everything that names the
four main tools is kept in `tools/`.

## Build and test

    make ci          # the test command: functional checks, flows through placement, early checks
    make signoff     # every level from a clean checkout to GDS, the whole sign-off and the own checks
    make handoff     # GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels
    make sim         # every testbench run in Verilator
    make cases       # regenerate the test vectors from the reference model

`build/` holds every result and may be a link to a folder elsewhere.

## Status

The RTL of the base revision was frozen at c0a2168 and changed once after it, for a review
finding (doc/spec.rst, section RTL freeze): the parking queue of each lane holds two beats, not
four, and DEQUE_DEPTH is 11. Both levels of the base revision are signed off (SIGNOFF PASS) and
the project's own checks pass on the same layouts (`runs/closure_signoff.rst`). The range
revision is being built as a patch on the frozen design (`eco/range/`).

Known weaknesses: results that touch the frame-buffer macros rest on its typical-only timing
view with a 10% derate and are estimates. Hold at FF is about +10 ps at both levels, and the
top's repair keeps 25 ps more on paths into the lanes because sign-off's extraction reads the
lanes' clock wires slower than the flow's. The ingress inputs still take about 1,600 of the
top's hold cells, since a port budget's reference pin earns no credit for the common clock path.
The key macros are written but not read in the base revision. The lane's DRC pass rests on the
sign-off command's sampled windows.
