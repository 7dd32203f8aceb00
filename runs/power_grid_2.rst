.. ==========================================================================
.. power_grid_2.rst  Engine grid and slice supply pins reworked
.. ==========================================================================

======================================
Engine grid and slice supply pins
======================================

1. Failing lines
================

engine_signoff_1 failed on static drop and on M7 width:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1076 s
         fail drop/VDD: 3.1267 % (at most 2), 21.9 mV at u_slice_3 (289.305, 182.943)
         fail drop/VSS: 8.4686 % (at most 2), 59.3 mV at u_slice_0 (66.933, 56.697)
   FAIL  drc          3 of 4 items passed, 2619 s
         fail rule/M7.W.2: 256 of 'Max. horizontal width of M7 : 640nm' at (177.60, 99.18) in pqs_engine, ...

2. Diagnosis
============

The worst point of each rail lay at a slice's centre. The drop analysis
draws a hardened block's current into one node at the centre of each of
the block's supply pin shapes, and the slice's pins were its whole M6
straps, each spanning the slice. The wire currents of that run
(``ir/VDD.current.csv``) confirm it: of the M6 current in u_slice_0,
122.9 mA flowed in the 10 um band at the slice's vertical centre line
(60 to 70 um), against at most 16 mA in any other band, and the largest via
currents into M6 stood at x = 69.1 and 69.4 um (35.7 and 21.3 mA). Each
slice's current thus left the engine's mesh through the few via stacks
beside its centre line, while the slice draws it over its whole area. On
VSS the bands at 40 to 90 um carried it, with the VSS bumps 28 to 33 um
from the slice centres.

The M7 markers lay at the stacked vias from the slices' and the spine's M6
straps to the 1.6 um M9 straps: each stack landed an M7 pad of the strap's
width, over the 0.64 um limit of M7.

3. Fix
======

Commits 18c72b2 and 9dd5df4 (specification, sections 10.4 and 10.5):

- Slice: the M6 straps stay; the supply pins become 0.544 um pin sites
  where the engine's M7 straps land, on a lattice of half-pitch steps from
  the slice's vertical centre line, VDD on even and VSS on odd steps, so
  that all four orientations land. The pitch is a 27th of the distance
  between the two columns of slice centres (8.132 um now), which keeps the
  lattice on the 1 nm grid. The same sites feed the slice's own drop
  analysis, so the two shares add up from bump to cell.
- Engine: upright M7 straps of 0.544 um on the same lattice over the whole
  die, connected to the slices' pin sites and the spine's M6 straps; level
  M8 and upright M9 straps of 1.6 um every 8 um per rail (21.6 um before),
  with 4 x 4 cuts at each crossing above M7. The power stage stops unless
  every slice pin site meets its strap (630 of 630 in each slice).
- Bumps: the 43.2 um grid per rail is kept and centred on the die, with
  the VSS grid shifted by half a pitch in x and y; each bump feeds every M9
  strap of its rail under its 16 um pad.
- ``scripts/power_sources.py`` holds the feed points of the four sign-off
  configurations to the ones that the power stages write. It failed as it
  must on the old lists (240 and 200 points against 420 and 375).

4. Figures
==========

The layout tool's own analysis of the new power stage, with each slice at
52.5 mW, each codebook SRAM at 4.5 mW and 21 mW of spine logic spread over
the spine's taps, read 1.18% on VDD and 1.20% on VSS, worst in the east
codebook channel. The following table gives sign-off's figures.

=========================  ===================  ===================  ============
Figure                     engine_signoff_1     Release run 02e97bb  release_1
=========================  ===================  ===================  ============
Slice drop, VDD / VSS      0.58% (all straps)   0.74% / 0.75%        see run
Engine drop, VDD           3.13%                1.02%                see run
Engine drop, VSS           8.47%                1.37%                see run
M7.W.2 markers             256                  not run              see run
=========================  ===================  ===================  ============

The run of commit 02e97bb had the 7.668 um lattice on the slice outline of
slice_signoff_2; it was stopped during the engine's DRC once the flow had
moved on, and its DRC figure was lost. runs/release_1.rst gives the figures
of the release run on the present lattice.
