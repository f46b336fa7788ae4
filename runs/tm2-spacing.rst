..
   ----------------------------------------------------------------------------
   tm2-spacing.rst : TopMetal2 spacing of the trial top level
   ----------------------------------------------------------------------------

==========================================
TopMetal2 spacing of noc_strip
==========================================

The trial top level's TopMetal2 supply straps (10 um wide, the whole width
of the strip) are the project's first TopMetal2 shapes. The kit's rule
TM2.bR asks for 5 um between two TopMetal2 lines where one is wider than
5 um and they run side by side for more than 50 um, in power straps and
rings too. Sign-off's deck does not report it, so the project measures it
(``scripts/tm2_spacing.py``, ``make strip-tm2``) in the strip's checks and
so in ``make signoff``.

1 Method
========

The script reads TopMetal2 drawing and pin shapes from the final GDS,
straps, via landings and pins alike, with the layer numbers taken by name
from the kit's layer properties. The wide parts are those that survive a
shrink and grow of 2.5 um. Every TopMetal2 edge that faces a wide part
closer than 5 um over a parallel run of more than 50 um is a marker. The
check fails when it cannot run, on a missing or unreadable file, a missing
layer, or no TopMetal2 at all. KLayout's edge shielding hid every pair of
two wide lines, because a wide part's edges are the metal's own edges, so
the script turns shielding off and removes the pairs that it then finds
twice. That fault was found by the bad input below.

2 Results
=========

The release 1.6 GDS and the new layout of the strip both pass, as the
following table gives (runs 88 and 90).

.. table:: TopMetal2 spacing

   ============================  ==============  ==============
   figure                        run 88          run 90
   ============================  ==============  ==============
   TopMetal2 shapes              1,719           1,719
   merged, all wide              26              26
   smallest gap, over 4,074 um   15.000 um       15.000 um
   markers                       0               0
   time                          1.4 s           1.4 s
   ============================  ==============  ==============

The new layout's run gave::

   shapes                   1719
   merged shapes            26
   wide shapes              26
   smallest, long run       15.000 um over 4074.240 um at (11.520, 34.380; 4085.760, 49.380)
   places under rule        0
   TM2.bR PASS

The 15 um gaps lie between each band's pair of straps. The straps over the
block stand 40 um apart. The block itself draws no TopMetal2.
``make strip-tm2-fault`` writes six small layouts and passes only when each
gives its expected exit code and last line, as the following table gives
(run 88).

.. table:: Made layouts

   ========  ============================================  ===================
   case      layout                                        result
   ========  ============================================  ===================
   bad       two 10 um lines 4 um apart over 60 um         FAIL, 1 place
   beside    a 10 um line and a 3 um line 4 um apart       FAIL, 1 place
   spaced    two 10 um lines 5 um apart over 60 um         PASS
   short     two 10 um lines 4 um apart over 40 um         PASS
   narrow    two 4 um lines 4 um apart                     PASS
   empty     TopMetal1 only                                FAIL, no TopMetal2
   ========  ============================================  ===================

3 Open
======

- The run is measured one edge pair at a time, so a strap edge broken by a
  notch into two runs that together exceed 50 um would be missed. The
  strip's straps are plain rectangles.
- With shielding off, a pair can be seen through a shape between the two
  lines, so the count of places can be high. The smallest gap is not
  affected.
- TopMetal2 fill is not read, and the strip has none.
