..
   ----------------------------------------------------------------------------
   full-deck.rst : the kit's whole DRC deck on every database
   ----------------------------------------------------------------------------

==========================================
Whole DRC deck of every database
==========================================

Sign-off's ``drc`` check runs the kit's main rules and, where
``[decks] extra_rules`` is true, its extra rules (latch-up, wide-metal
spacing, slits, the remaining front-end rules). Every configuration of the
project sets the switch to false, and a ``--release`` of over 10,000 cells
leaves the extra rules out, so they had never run on a database. The block
is delivered without fill, which the chip adds, so the density rules are
not run. Runs are those of the run table.

1 Method
========

``scripts/full_deck_config.py`` writes, for each database, a configuration
that is the database's own with ``extra_rules = true`` and ``patience = 4``
and nothing else changed: the same locked limits, files and macros. The
trial top level's configuration has no ``[decks]`` table, so one is added.
Each is run as ``signoff run CONFIG --only drc --out DIR``, and ``make
drc-full`` does this for every database after its GDS and sums the runs
(``scripts/drc_full_summary.py``), failing unless every run read the extra
rules and found no marker. The summary was seen failing on a missing run
and on a report with a marker and without the extra rules. A run that
passed is redone only when its configuration, GDS or DEF changes.

A run holds the GDS to the database first (about 10 to 15 minutes on one
core for a block, in a process of about 3 to 4 GB), then runs the main
rules in tiles and the extra rules. With sign-off's default worker count
the extra rules are split into six scripts, of which the largest (the
remaining front-end rules) takes about 35 to 50 minutes of one core on a
block and each of the others 10 to 30. With ``-j 2`` they run as one
script of about 5 GB. The SRAM macros are black boxes to the check, as in
every sign-off run, and the trial top level takes the block as a black box
that passed in the block's own run, so the block's interior inside the
strip is covered by the block's own run.

Memory set the pace. Five runs side by side with six extra scripts each
came down to 0.4 GB free, and runs were stopped and restarted to keep the
machine alive. Beside the release build, a run of the same kind pushed the
machine into its out-of-memory killer, which took the release build's
sign-off of the first late change (run 91 records it) and, after the DRC
runs were marked as the first to be taken, one DRC run, the base's, which
was run again. After that, one or two runs went beside the release build
and up to four after it, with ``-j 2`` to ``-j 4``, and three started runs
were stopped by hand for memory and run again.

2 Results
=========

No rule failed on any database, so there is no finding to fix and no
marker inside a kit cell to list. The runs on release 1.6's own GDS (run
86) are given in the following table.

.. table:: Whole deck on release 1.6's GDS (run 86)

   ==============  =====  =========  =======  =======  ==========
   database        drc    rules run  markers  minutes  max RSS GB
   ==============  =====  =========  =======  =======  ==========
   ``noc_router``  PASS   862        0        62       4.3
   ``noc_strip``   PASS   862        0        10       3.9
   ==============  =====  =========  =======  =======  ==========

The runs of the other seven databases on release 1.6's files were stopped
for memory before they ended (run 86). Their layouts were then checked in
release 1.7's rebuild, whose routed netlists and DEFs are identical to
release 1.6's and whose GDS equal release 1.6's in every record but the
dates of the library and cell headers, as ``scripts/gds_same.py`` gave::

   noc_router/flow: gds_same: PASS 11236422 records equal, 345 differing only in their dates
   noc_router/eco1: gds_same: PASS 11246143 records equal, 345 differing only in their dates
   noc_router/eco2: gds_same: PASS 11276035 records equal, 345 differing only in their dates
   noc_router/eco1_metal: gds_same: PASS 11260827 records equal, 345 differing only in their dates
   noc_router_c8/flow: gds_same: PASS 13604437 records equal, 350 differing only in their dates
   noc_router_f150/flow: gds_same: PASS 11386077 records equal, 346 differing only in their dates
   noc_router_lp/flow: gds_same: PASS 11098696 records equal, 342 differing only in their dates
   noc_router_ts/flow: gds_same: PASS 16660800 records equal, 345 differing only in their dates

The comparison fails on two different layouts and on a cut stream. The
whole deck on every GDS of release 1.7 (``make drc-full`` in the release
clone, run 92) gave the summary below, written by
``scripts/drc_full_summary.py``. Minutes are wall time beside other runs,
and the memory column is the largest single process of each run (the
machine's total ran to over 40 GB with four runs side by side).

.. table:: Whole deck on release 1.7's GDS (run 92)

   =====================  ====  =========  =======  =======  ==========
   Database               drc   Rules run  Markers  Minutes  Max RSS GB
   =====================  ====  =========  =======  =======  ==========
   noc_router             PASS  862        0        140      8.0
   noc_router_eco1        PASS  862        0        59       4.2
   noc_router_eco2        PASS  862        0        62       4.2
   noc_router_eco1_metal  PASS  862        0        66       4.2
   noc_router_c8          PASS  862        0        165      9.1
   noc_router_f150        PASS  862        0        64       4.2
   noc_router_lp          PASS  862        0        67       4.2
   noc_router_ts          PASS  862        0        76       5.7
   noc_strip              PASS  862        0        10       3.9
   =====================  ====  =========  =======  =======  ==========

Each run read 862 rules (590 without the extra rules), held the GDS to the
database with no missing shape and no differing cell, and wrote no marker.
The worker count differed by run as the memory allowed: the derivative and
the base ran their extra rules as one script (``-j 2``), the others split
into six (``-j 3`` or ``-j 4``). The derivative's and the base's single
scripts took most of their 165 and 140 minutes. ``make drc-full`` found
every run passed and unchanged and ended with::

   drc-full: PASS 9 databases, the kit's main and extra rules, no marker

3 Not run
=========

- Density, since the block is delivered without fill.
- The inside of the SRAM macros, which are black boxes to the check as in
  every sign-off run, and the block's interior at the trial top level,
  taken as passed in the block's own run.
- The whole deck on release 1.6's own files for seven of the nine
  databases, covered by release 1.7's identical layouts as above.
