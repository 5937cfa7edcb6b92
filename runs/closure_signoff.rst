Closure sign-off
================

Both levels of the base revision were taken through the whole sign-off again after four
changes: the parking queue halved with DEQUE_DEPTH moved to 11 (f3d68ce), the lane's macro
vias (e55d063), the top's clock tree and scan order (57229a7, run record Top hold repair) and
the top's repair margin into the lanes (190eeb2). The lane was signed off on the layout of
e55d063 and the top on that of 190eeb2, each with ``--record``. Both give SIGNOFF PASS::

    SIGNOFF PASS wfe_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wfe_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Macro vias
----------

The top's drc had found 6,295 M4.W.3 markers, every one on an M4 supply rail of a frame-buffer
macro, where the lane's grid landed its M4-M5 vias with two wide cuts on 96 nm of M4. The deck
rejects an M4 edge of an even multiple of 24 nm, and only the top, which reads the macro's empty
cell, saw the landing alone. The grid now lands one row of three square cuts with 24 nm of M4
inside the rail (3,520 vias of three cuts, against 3,500 of two). The top's drc passes with no
marker, so the ``tool:`` row left the pending list and the stand-in check of the markers was
removed. The lane's drop rose from 0.28% to 0.45% with the smaller cut area, inside its 1.0%
share.

::

    PASS  drc          3 of 3 items passed, 1605 s
            note: nothing fails under the pending row wfe_top:drc:rule/M4.W.3 in signoff 1.6d: remove the row if its fault is mended

Sign-off's extraction and the lanes' clock
------------------------------------------

With the lanes on a clock branch of their own that lands 60 ps behind the strip, the first top
run failed hold at FF by 11.4 ps on 12 paths from the broadcast register into ``u_lane5`` and
``u_lane7``. The flow read +17.2 ps on the worst of them. Its clock path into ``u_lane7`` came to
315 ps against sign-off's 348 ps, the difference lying in the long wires of the lanes' branch
(``lane_clkbuf_east`` 85 ps against 100 ps). The repair on extracted wires now holds paths into
the lanes to 25 ps more than the specification's hold uncertainty, which took 504 more delay
cells.

Flat timing took its port budgets from the register nearest the mean arrival of all registers,
the lanes' included, nine in ten of them late. Its reference pin moved about 70 ps late and the
result outputs read -73.6 ps of hold and the ready inputs -48.2 ps of setup, where the top's own
sign-off passed. Flat timing now reads the constraints as written from a session of the top with
the lanes' timing views, so its reference is the top's register nearest the top's mean, as at
the top's sign-off, and it passes in both modes.

Figures
-------

=====================================  ===================  ===================
Figure                                 Before (5d451e2,     Now (e55d063,
                                       6e1be02)             190eeb2)
=====================================  ===================  ===================
Lane cells at synthesis                26,554               26,055
Lane flops (scan)                      7,813                7,433
Lane setup at SS                       +97.9 ps             +104.7 ps
Lane hold at FF                        +10.4 ps             +10.9 ps
Lane utilization                       51.96%               51.68%
Lane drop                              0.28%                0.45%
Lane power                             65.9 mW              66.1 mW
Top cells at synthesis                 16,810               16,806
Top hold delay cells                   10,130               4,554
Top clock latency at SS                641 ps               415 ps
Top setup at SS                        +57.6 ps             +72.1 ps
Top hold at FF                         +11.4 ps             +10.1 ps
Top clock skew, port skew              40, 27 ps            14.4, 9.6 ps
Top drop (bumps)                       1.89%                1.89%
Top drc                                6,295 (M4.W.3)       0
Flat timing, setup and hold            +51.4, +8.8 ps       +66.3, +10.7 ps
Drop of both levels, worst rail        2.16%                2.25%
SLVT share, lane and top               0.9%, 0.8%           1.3%, 1.1%
Scan chains, lane and top              12 x 652, 10 x 646   12 x 620, 10 x 646
=====================================  ===================  ===================

The project's own checks (``make own-checks``) pass on these layouts: scan shift through all
106 chains, the four-state reset check (51 items), flat timing in both modes, the SLVT share
and the drop shares. ``make own-faults``, ``make check-floorplan-faults`` and
``make sim-park-bound-fault`` each see their check fail on its bad input.

Not yet run: the whole ``make signoff`` from a fresh clone, which the release record covers.
