..
   ----------------------------------------------------------------------------
   README.rst : run table of noc_router
   ----------------------------------------------------------------------------

==========================================
Runs of noc_router
==========================================

1 Run table
===========

Every run that decided something is listed below, with the stage it reached
and its figures. Slack is the worst setup (WNS, TNS) and hold slack in
function at the slow corner, or at both corners where the stage has a clock
tree. Placement and global-route figures rest on wire estimates. Overflow is
the global router's count of overflowed gcell edges. DRC counts the router's
own violations up to sign-off, where the kit's deck is run. Area is the
standard-cell area, or the placed area over the core where a utilisation is
given.

.. table:: Runs

   =====  ==========================  =========  ========  ========  ========  ========  ========  ====================  =======================
   no.    stage reached               commit     WNS ns    TNS ns    hold ns   overflow  DRC       area um2              record
   =====  ==========================  =========  ========  ========  ========  ========  ========  ====================  =======================
   1      synthesis, NUM_CONN 8       9c663c6    -1.19     ..        ..        ..        ..        955,770               ``synth-size.rst``
   2      synthesis, NUM_CONN 6       9c663c6    -1.00     ..        ..        ..        ..        795,198               ``synth-size.rst``
   3      placement, NUM_CONN 8       209ad6b    -0.065    -0.156    ..        384 trk   ..        50%                   ``place-first.rst``
   4      placement, no setup repair  f41043e    -0.379    -0.641    ..        75 trk    ..        2,262,584             ``place-first.rst``
   5      placement, setup repair     f41043e    +0.843    0.000     ..        60 trk    ..        2,255,338             ``place-first.rst``
   6      placement, spread, spares   c57e997    +0.662    0.000     ..        0         ..        2,266,941 (50.7%)     ``route-first.rst``
   7      detailed route, extracted   09bf599    +0.528    0.000     +0.079    0         0         2,299,437 (51.4%)     ``route-first.rst``
   8      sign-off, whole             85fc266    +0.635    0.000     +0.099    0         0         1,049,168 cells       ``signoff-first.rst``
   9      sign-off, whole, recorded   1b7c588    +0.635    0.000     +0.099    0         0         1,049,168 cells       ``signoff-first.rst``
   10     ``make signoff``, clean     e6fecb6    +0.635    0.000     +0.099    0         0         1,049,168 cells       ``signoff-first.rst``
   11     ECO 1 trial synthesis       39c5e68    ..        ..        ..        ..        ..        +1,137                ``eco1-trial.rst``
   12     ECO 1, whole sign-off       ee1a90f    +0.525    0.000     +0.099    0         0         1,049,610 cells       ``eco1.rst``
   13     ECO 2 trial synthesis       abaf2a8    ..        ..        ..        ..        ..        ..                    ``eco2-trial.rst``
   14     ECO 2, whole sign-off       e461925    +0.205    0.000     +0.103    0         0         1,050,810 cells       ``eco2.rst``
   15     early, corrected limits     59ef5eb    ..        ..        ..        ..        ..        ..                    ``signoff-pass.rst``
   16     sign-off, whole, base       59ef5eb    +0.635    0.000     +0.099    0         0         1,049,168 cells       ``signoff-pass.rst``
   17     ECO 1, whole sign-off       59ef5eb    +0.525    0.000     +0.099    0         0         1,049,610 cells       ``signoff-pass.rst``
   18     ECO 2, project checks       d302875    ..        ..        ..        ..        ..        scan 6 of 8 chains    ``signoff-pass.rst``
   19     ECO 2 made again            a54139a    +0.318    ..        +0.083    0         0         scan 8 of 8 chains    ``signoff-pass.rst``
   20     ECO 2, whole sign-off       a54139a    +0.263    0.000     +0.103    0         0         1,050,813 cells       ``signoff-pass.rst``
   21     hand-off views, both        74fafa6    +0.419    ..        +0.088    ..        ..        ..                    ``handoff.rst``
   22     sign-off, base, recorded    f21767c    +0.635    0.000     +0.099    0         0         1,049,168 cells       ``signoff-pass.rst``
   23     ECO 1, recorded             f21767c    +0.525    0.000     +0.099    0         0         1,049,610 cells       ``signoff-pass.rst``
   24     ECO 2, recorded             f21767c    +0.263    0.000     +0.103    0         0         1,050,813 cells       ``signoff-pass.rst``
   25     release 1.0, clean rebuild  4374658    +0.635    0.000     +0.099    0         0         1,049,168 cells       ``release.rst``
          (base, ECO 1, ECO 2)                   +0.525              +0.099                        1,049,610 cells
                                                 +0.263              +0.103                        1,050,813 cells
   26     synthesis, c8               a6ca0cf    -1.41     ..        ..        ..        ..        970,657               ``c8-layout.rst``
   27     placement, c8               0331288    +0.706    0.000     ..        8 trk     ..        2,453,548 (50.8%)     ``c8-layout.rst``
   28     detailed route, c8          0331288    +0.734    0.000     +0.103    0         0         2,508,122 (52%)       ``c8-layout.rst``
   29     sign-off, c8, recorded      0331288    +0.658    0.000     +0.091    0         0         1,257,853 cells       ``c8-signoff.rst``
   30     c8 limits on the base       5d40199    ..        ..        ..        ..        ..        4.591 mm2, fails      ``c8-signoff.rst``
   31     hand-off views, c8          09220f5    +0.502    ..        +0.066    ..        ..        ..                    ``c8-layout.rst``
   32     release 1.1, clean rebuild  0f9726e    +0.635    0.000     +0.099    0         0         1,049,168 cells       ``release-1.1.rst``
          (base, ECO 1, ECO 2, c8)               +0.525              +0.099                        1,049,610 cells
                                                 +0.263              +0.103                        1,050,813 cells
                                                 +0.658              +0.091                        1,257,853 cells
   33     metal-only, attempt 1       draft      -0.351    ..        +0.098    0         0         40 spares             ``eco1-metal.rst``
   34     metal-only, attempt 2       draft      +0.615    ..        +0.099    0         0         40 spares             ``eco1-metal.rst``
   35     metal-only, attempt 3       draft      +0.615    ..        +0.099    0         0         40 spares             ``eco1-metal.rst``
   36     metal-only, attempt 4       3cf4ba5    +0.643    ..        +0.100    0         0         40 spares             ``eco1-metal.rst``
   37     metal-only, recorded        f3143b4    +0.643    0.000     +0.100    0         0         1,049,168 cells       ``eco1-metal.rst``
   38     metal-only, clock guards    draft      ..        ..        ..        ..        7,005     ..                    ``eco1-metal.rst``
   39     release 1.2, clean rebuild  49b9bf5    +0.635    0.000     +0.099    0         0         1,049,168 cells       ``release-1.2.rst``
          (base, ECO 1, ECO 2,                   +0.525              +0.099                        1,049,610 cells
          metal, c8)                             +0.263              +0.103                        1,050,813 cells
                                                 +0.643              +0.100                        1,049,168 cells
                                                 +0.658              +0.091                        1,257,853 cells
   40     synthesis, f150             4d6e0ab    -0.67     ..        ..        ..        ..        808,287               ``f150.rst``
   41     f150 attempt 1, timing      draft      +0.261    0.000     +0.060    0         0         65,000 cells          ``f150.rst``
   42     f150 attempt 2, timing      draft      +0.465    0.000     +0.062    0         0         63,778 cells          ``f150.rst``
   43     f150 attempt 3, whole       4d6e0ab    +0.216    0.000     +0.061    0         0         64,353 cells          ``f150.rst``
   44     f150 attempt 4, timing      draft      -0.050    -0.088    +0.070    0         0         ..                    ``f150.rst``
   45     f150 attempt 5, recorded    e5c0246    +0.302    0.000     +0.074    0         0         65,808 cells          ``f150.rst``
   46     f150 attempt 6, recorded    15fd8ec    +0.308    0.000     +0.063    0         0         64,470 cells          ``f150.rst``
   47     hand-off views, f150        15fd8ec    +0.101    ..        +0.073    ..        ..        ..                    ``handoff.rst``
   48     release 1.3, clean rebuild  2f28d32    +0.635    0.000     +0.099    0         0         1,049,168 cells       ``release-1.3.rst``
          (base, ECO 1, ECO 2,                   +0.525              +0.099                        1,049,610 cells
          metal, c8, f150)                       +0.263              +0.103                        1,050,813 cells
                                                 +0.643              +0.100                        1,049,168 cells
                                                 +0.658              +0.091                        1,257,853 cells
                                                 +0.308              +0.063                        1,064,115 cells
   49     synthesis, lp               752caed    -0.94     ..        ..        ..        ..        787,798               ``lp.rst``
   50     lp attempt 1, power         draft      +0.830    0.000     +0.066    0         0         62,972 cells          ``lp.rst``
   51     lp attempt 2, power         draft      +0.605    0.000     +0.060    0         0         63,586 cells          ``lp.rst``
   52     lp attempt 3, global route  draft      ..        ..        ..        2         ..        ..                    ``lp.rst``
   53     lp attempt 4, route         draft      +0.878    0.000     +0.100    0         0         63,593 cells          ``lp.rst``
   54     lp attempt 5, global route  draft      ..        ..        ..        1         ..        ..                    ``lp.rst``
   55     lp attempt 6, global route  draft      ..        ..        ..        1         ..        ..                    ``lp.rst``
   56     lp attempt 7, global route  draft      ..        ..        ..        1         ..        ..                    ``lp.rst``
   57     lp attempt 8, global route  draft      ..        ..        ..        1         ..        ..                    ``lp.rst``
   58     lp attempt 9, power         draft      +0.639    0.000     +0.062    0         0         63,593 cells          ``lp.rst``
   59     lp attempt 10, power        draft      +0.606    0.000     +0.061    0         0         63,574 cells          ``lp.rst``
   60     lp bench and mutants        draft      ..        ..        ..        ..        ..        ..                    ``lp.rst``
   61     lp attempt 10, whole        5d28742    +0.606    0.000     +0.061    0         0         ..                    ``lp.rst``
   62     lp attempt 11, overflow     draft      ..        ..        ..        3         ..        ..                    ``lp.rst``
   63     lp recorded, whole          8bd1075    +0.639    0.000     +0.062    0         0         1,053,791 cells       ``lp.rst``
   64     hand-off views, lp          8bd1075    +0.403    ..        +0.038    ..        ..        ..                    ``handoff.rst``
   65     release 1.4, clean rebuild  57bd81f    +0.635    0.000     +0.099    0         0         1,049,168 cells       ``release-1.4.rst``
          (base, ECO 1, ECO 2,                   +0.525              +0.099                        1,049,610 cells
          metal, c8, f150, lp)                   +0.263              +0.103                        1,050,813 cells
                                                 +0.643              +0.100                        1,049,168 cells
                                                 +0.658              +0.091                        1,257,853 cells
                                                 +0.308              +0.063                        1,064,115 cells
                                                 +0.639              +0.062                        1,053,791 cells
   66     ts synthesis, six default   b877a98    -0.046    ..        ..        ..        ..        1,220,402             ``ts.rst``
          netlists unchanged
   67     ts stamp placements at      cb18c17    +0.521    0.000     ..        1 / 0     ..        ..                    ``ts.rst``
          global route (centre;                  +0.559                        1 / 5
          edge)
   68     ts first layout, partial    61dc86c    +0.981    0.000     +0.072    0         0         ..                    ``ts.rst``
          sign-off
   69     ts whole sign-off, routing  711ce90    +0.981    0.000     +0.072    0         2         1,546,498 cells       ``ts.rst``
          failed
   70     ts net routed again,        draft      ..        ..        ..        ..        0         ..                    ``ts.rst``
          routing check
   71     ts recorded, whole          0cea33e    +0.981    0.000     +0.072    0         0         1,546,498 cells       ``ts.rst``
   72     hand-off views, ts          11bc04c    +0.778    ..        +0.037    ..        ..        ..                    ``handoff.rst``
   73     release 1.5, clean rebuild  06d0e05    +0.635    0.000     +0.099    0         0         1,049,168 cells       ``release-1.5.rst``
          (base, ECO 1, ECO 2,                   +0.525              +0.099                        1,049,614 cells
          metal, c8, f150, lp, ts)               +0.263              +0.103                        1,050,813 cells
                                                 +0.643              +0.100                        1,049,168 cells
                                                 +0.658              +0.091                        1,257,853 cells
                                                 +0.308              +0.063                        1,064,115 cells
                                                 +0.639              +0.062                        1,053,791 cells
                                                 +0.981              +0.072                        1,546,498 cells
   74     CI, ``.ci/run``, clean      d9aa13b    ..        ..        ..        ..        ..        ..                    ``release-1.5.rst``
          clone, 13 minutes
   75     base whole sign-off again,  1bb547d    +0.635    0.000     +0.099    0         0         1,049,168 cells       ``strip.rst``
          for the views
   76     strip bench, coverage,      6223d42    ..        ..        ..        ..        ..        ..                    ``strip.rst``
          mutants
   77     strip whole sign-off,       3028231    +1.410    0.000     +0.075    0         0         94,897                ``strip.rst``
          trial, antenna failed
   78     strip flat, views from own  7cdafbf    ..        ..        ..        ..        ..        ..                    ``strip.rst``
          extraction
   79     strip flat, views from      e3b6d38    +1.758    0.000     +0.073    ..        ..        ..                    ``strip.rst``
          sign-off's extraction
   80     strip, clock aim and        4da0818    +1.668    0.000     +0.073    0         ..        ..                    ``strip.rst``
          bridge drivers, flat
   81     strip recorded, whole,      f64ac56    +1.668    0.000     +0.073    0         0         92,482                ``strip.rst``
          checks, flat, drop
   82     strip pins along bands and  8dddd73    ..        ..        ..        0 / 184   ..        ..                    ``strip.rst``
          straight, placement
   83     release 1.6, clean rebuild  8dddd73    +0.635    0.000     +0.099    0         0         1,049,168 cells       ``release-1.6.rst``
          (base, ECO 1, ECO 2,                   +0.525              +0.099                        1,049,614 cells
          metal, c8, f150, lp, ts,               +0.263              +0.103                        1,050,813 cells
          strip)                                 +0.643              +0.100                        1,049,168 cells
                                                 +0.658              +0.091                        1,257,853 cells
                                                 +0.308              +0.063                        1,064,115 cells
                                                 +0.639              +0.062                        1,053,791 cells
                                                 +0.981              +0.072                        1,546,498 cells
                                                 +1.668              +0.073                        92,482
   84     hand-off views, seven       8dddd73    +0.263    ..        +0.036    ..        ..        ..                    ``release-1.6.rst``,
          databases, new method                                                                                          ``handoff.rst``
   85     CI, ``.ci/run``, clean      add1099    ..        ..        ..        ..        ..        ..                    ``release-1.6.rst``
          clone, 12 minutes
   86     whole DRC deck, release     e1596fa    ..        ..        ..        ..        0         ..                    ``full-deck.rst``
          1.6 GDS, base and strip
   87     ECC flag proof, eight       d1bb506    ..        ..        ..        ..        ..        ..                    ``flag-proof.rst``
          databases
   88     TopMetal2 spacing, release  3494f79    ..        ..        ..        ..        ..        ..                    ``tm2-spacing.rst``
          1.6 strip GDS
   89     strip wrapper and straps    draft      +1.331    0.000     +0.058    0         0         ..                    ``strip-wrapper.rst``
          from views, layout
   90     strip recorded, second      3494f79    +1.709    0.000     +0.065    0         0         97,911                ``strip-wrapper.rst``
          layout, whole
   91     release 1.7, clean rebuild  8d53cdf    +0.635    0.000     +0.099    0         0         1,049,168 cells       ``release-1.7.rst``
          (base, ECO 1, ECO 2,                   +0.525              +0.099                        1,049,614 cells
          metal, c8, f150, lp, ts,               +0.263              +0.103                        1,050,813 cells
          strip)                                 +0.643              +0.100                        1,049,168 cells
                                                 +0.658              +0.091                        1,257,853 cells
                                                 +0.308              +0.063                        1,064,115 cells
                                                 +0.639              +0.062                        1,053,791 cells
                                                 +0.981              +0.072                        1,546,498 cells
                                                 +1.709              +0.065                        97,911
   92     whole DRC deck, release     8d53cdf    ..        ..        ..        ..        0         ..                    ``release-1.7.rst``,
          1.7 GDS, nine databases                                                                                        ``full-deck.rst``
   93     bench with                  3fc5aa2    ..        ..        ..        ..        ..        ..                    ``arrival-order.rst``
          ``review_arrival_order``,
          seven RTL builds
   94     whole sign-off, current     3fc5aa2    +0.635    0.000     +0.099    0         0         1,049,168 cells       ``arrival-order.rst``
          testbench, nine databases
   95     CI, ``.ci/run``, clean      220b0de    ..        ..        ..        ..        ..        ..                    ``arrival-order.rst``
          clone, 9 minutes
   =====  ==========================  =========  ========  ========  ========  ========  ========  ====================  =======================

Synthesis slack is the synthesis tool's own, with ideal clocks and wires by
fan-out.

2 Records
=========

.. table:: Run records

   ============================  ==================================================
   record                        subject
   ============================  ==================================================
   ``synth-size.rst``            first synthesis at four sizes, choice of NUM_CONN
   ``eco1-trial.rst``            trial cell count of backlog promotion
   ``place-first.rst``           first floorplans and placements
   ``route-first.rst``           first clock tree, route and GDS
   ``netlist-checks.rst``        scan shift and reset checks of the routed netlist
   ``signoff-first.rst``         first whole sign-off runs
   ``eco1.rst``                  backlog promotion on the routed database
   ``eco2-trial.rst``            trial cell count of the credit reserve
   ``eco2.rst``                  credit reserve on the database of backlog promotion
   ``mutants.rst``               survivors of the mutant draws and their tests
   ``handoff.rst``               hand-off views of both databases
   ``signoff-pass.rst``          corrected limits, project checks, sign-off of every
                                 database
   ``signoff-summary.rst``       sign-off figures of each database, generated by
                                 ``scripts/signoff_summary.py``
   ``release.rst``               release 1.0 from one clean rebuild
   ``release-summary.rst``       sign-off figures of the release runs, generated by
                                 ``scripts/signoff_summary.py``
   ``c8-layout.rst``             synthesis, outline and layout of the
                                 eight-connection derivative
   ``c8-signoff.rst``            sign-off and project checks of the derivative
   ``release-1.1.rst``           release 1.1 from one clean rebuild
   ``release-1.1-summary.rst``   sign-off figures of the release 1.1 runs,
                                 generated by ``scripts/signoff_summary.py``
   ``bench-c8.rst``              testbench, patched copies and mutant draws at
                                 eight connections
   ``eco1-metal.rst``            backlog promotion as a metal-only change on the
                                 base's spares
   ``release-1.2.rst``           release 1.2 from one clean rebuild
   ``release-1.2-summary.rst``   sign-off figures of the release 1.2 runs,
                                 generated by ``scripts/signoff_summary.py``
   ``f150.rst``                  closure and sign-off of the 150 MHz grade
   ``release-1.3.rst``           release 1.3 from one clean rebuild
   ``release-1.3-summary.rst``   sign-off figures of the release 1.3 runs,
                                 generated by ``scripts/signoff_summary.py``
   ``lp.rst``                    power by group, attempts, clock tree and
                                 sign-off of the power recovery revision
   ``release-1.4.rst``           release 1.4 from one clean rebuild
   ``release-1.4-summary.rst``   sign-off figures of the release 1.4 runs,
                                 generated by ``scripts/signoff_summary.py``
   ``release-1.5.rst``           release 1.5 from one clean rebuild
   ``release-1.5-summary.rst``   sign-off figures of the release 1.5 runs,
                                 generated by ``scripts/signoff_summary.py``
   ``release-1.6.rst``           release 1.6 from one clean rebuild
   ``release-1.6-summary.rst``   sign-off figures of the release 1.6 runs,
                                 generated by ``scripts/signoff_summary.py``
   ``strip.rst``                 views of the base, bench, layout, sign-off, flat
                                 timing and drop of the integration trial
                                 ``noc_strip``; pictures ``layout_strip.png``
                                 and ``strip_congestion_*.png``
   ``full-deck.rst``             the kit's whole DRC deck on every database
   ``flag-proof.rst``            proof of the ten ECC flag points against the RTL
   ``tm2-spacing.rst``           TopMetal2 spacing of the trial top level
   ``strip-wrapper.rst``         the trial's synchroniser wrapper, strap places
                                 from the views, second layout and sign-off
   ``release-1.7.rst``           release 1.7 from one clean rebuild
   ``release-1.7-summary.rst``   sign-off figures of the release 1.7 runs,
                                 generated by ``scripts/signoff_summary.py``
   ``ts.rst``                    RTL, model, testbench copy, stamp placements,
                                 attempts and sign-off of the revision with
                                 deadlines from arrival
   ============================  ==================================================

``signoff.csv`` holds the main figures of the last recorded sign-off run of
each configuration, written by the sign-off command. Runs 16 to 20 were
trials that were not recorded: 17 and 20 failed only their ``design`` check,
on patched testbench copies older than the testbench. Row 19 gives the
change script's own figures at extraction, and row 21 the slow and fast view
sessions of the base. ``layout.png`` is the routed block and ``layout_c8.png`` the
routed derivative, each drawn by ``scripts/picture.tcl`` and reduced by
make. ``layout_eco1_metal.png`` is the metal-only change with its patch
nets highlighted, drawn by ``scripts/patch_picture.tcl``. Row 30 is the derivative's limits held against the base's routed
database, which must fail its outline goal. Rows 33 to 36 are sign-off's
slack check alone (``--only slack,electrical``) on each attempt of the
metal-only change, run from scripts that were not yet committed (draft)
until attempt 4, and row 38 the three routes with blockages beside the
clock wires, which did not close (7,005 violations left at best). Rows 41 to 44
are sign-off's timing alone (``--only timing``) on attempts of the 150 MHz
grade, two of them from settings that were not committed (draft) and one
with the register bus stage, which was taken out again. Row 43 is a whole
run that failed its bench, coverage, mutant and gate-level runs of
``test=resets`` on the period that sign-off passes, rounded to 6.66667 ns; a
whole run of attempt 2 before it failed ``frozen`` on the pins and was
stopped. ``layout_f150.png`` is the routed grade.

Row 66 is the revision's synthesis beside scratch syntheses of the six
earlier netlists at the default defines, row 67 the two stamp placements
compared at global route by ``make ts-compare`` (overflow first and final,
centre and edge), row 68 sign-off's slack, electrical and clock checks
alone on the first layout, and row 70 its routing check alone on the
layout with the faulty net routed again from settings that were not yet
committed (draft). ``layout_ts.png`` is the routed revision, and
``ts_placement_*.png`` and ``ts_congestion_*.png`` are the two stamp
placements, drawn by ``scripts/picture.tcl`` and
``scripts/congestion_picture.tcl``.

Row 86 is the whole deck on release 1.6's GDS, of which the runs of the
base and the strip finished; the runs of the other databases were stopped
to keep the machine's memory, and their GDS, equal to release 1.7's apart
from header dates, are covered by row 92. Row 89 is the strip's layout in
a build folder of its own from settings that were not yet committed
(draft), with its hold at the fast corner as the flow reports it. Row 91
is the second invocation of the release command in its clone, after the
first lost a sign-off run to the out-of-memory killer.

Row 93 is the review run on the base, both late changes, the derivative,
the grade and the power recovery revision in Verilator, the base in the
four-state simulator (all fail the new case), and the revision with
deadlines from arrival in both (passes). Row 94 is ``make -j2 signoff``
from an empty build folder, finished by the grade's and the power recovery
revision's sign-off after two pending rows were corrected; its figures are
the base's, and its routed netlists equal release 1.7's in all nine
databases.
