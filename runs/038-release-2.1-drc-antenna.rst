Run 038: extra DRC rules and a strict antenna check on release 2.1's GDS
=========================================================================

Both checks read the release 2.1 layout itself: the GDS, DEF and views of
run 037's clean clone of commit 27cb1e6 (top final DEF ``e64d0da7f0ee``,
top GDS ``09c111097411``; partition final DEF ``0faddcd008c6``, partition
GDS ``66814707f6e7``), copied unchanged into a work tree of their own. No
layout was built or changed in this run.

The kit's extra DRC rules on the top
------------------------------------

``make drc-extra-top DRC_EXTRA_JOBS=4`` in a checkout of commit 42c202a
(the target as in release 2.1), on the release top GDS and its partition's
GDS and views, started at 21:12.

Verdict: **PASS**, 3 of 3 items, 0 violations, 10,352 s (ended 00:05).
The sign-off command ran 862 rules of the kit's decks, the extra ones
included, on the merged GDS: no shape of the database was missing from
the GDS, no cell differed, and the decks' violation count was 0. Its
notes, as in release 2.0's run (run 034): the kit's SRAM
``RM_IHPSG13_1P_256x64`` is a black box not checked inside, and density
was not checked. The decks' times: ``extra0`` 10,079 s, ``extra4`` 8,124
s, ``extra1`` 3,113 s, ``extra3`` 2,898 s, ``extra2`` 2,735 s, ``extra5``
1,653 s, the main deck's front half 1,382 s and back half 1,180 s, wells
829 s; four ran at a time, beside the strict antenna runs below and a CI
run.

Run 037 had run the same target on layout s's GDS, the layout before the
routed ECO's last step, and had no verdict when the release was made; that
run ended unfinished when its session stopped, and this run on the release
GDS itself replaces it.

A strict antenna check
----------------------

Sign-off's antenna check reads the top's routed wires with the partitions
as abstracts, and the kit's antenna deck on the merged GDS lets any
diffusion on a net, a driver's output or a diode, protect every gate on
it at every metal layer, even where that diffusion is joined only by a
higher metal. While the lower metals are etched, such a gate has no
protection. The project now has a check for that case (commit 15d8fe8):
``scripts/strict_antenna_deck.py`` writes a copy of the kit's antenna deck
into the build folder in which a layer's metal counts against a gate
wherever no diffusion is joined to it at that layer or below, and every
net is judged by the ratio without a diode (200);
``scripts/check_antenna_report.py`` passes only when the deck's log reaches
its last rule, all 31 rule categories stand in the marker database, and
none holds a marker.

``make test-antenna-strict`` (11 s) builds three small layouts from the
kit's ``sg13g2_inv_1`` with its input under a 30 x 30 um Metal2 plate
(``scripts/antenna_cases.py``) and runs the strict copy on each:

.. list-table::
   :header-rows: 1

   * - case
     - strict copy
     - the kit's deck (run by hand, for comparison)
   * - plate alone
     - refused: ``Ant.b`` from Metal2 to TopMetal2, 12 markers
     - refused, the same 12 markers
   * - plate, its driver joined on Metal3 only
     - refused: the same 12 markers
     - passed (the driver counts as protection)
   * - plate, its driver joined on Metal2
     - passed, no marker
     - passed, no marker

The check also refused a log cut before the deck's last rule. While the
check was written, the deck was once run with a relative report path: it
wrote no database and still ended with exit 0, which is why the check
reads the database and the log and never the exit code alone.

On release 2.1 (commit 15d8fe8, ``ANTENNA_THREADS=4``; the deck ran on one
core for most of its time):

.. list-table::
   :header-rows: 1

   * - level
     - GDS
     - polygons read
     - time
     - verdict
   * - ``fcp_top`` (partitions in)
     - ``09c111097411``
     - 73,383,916
     - 23 min 35 s
     - PASS, 31 rules ran, no marker (``make antenna-strict-top``)
   * - ``fcp_probe``
     - ``66814707f6e7``
     - 6,842,642
     - 4 min 26 s
     - PASS, 31 rules ran, no marker (``make antenna-strict-probe``)

So no gate of release 2.1, inside the partitions or at the top, stands
over the ratio at a layer that no driver or diode has yet joined. The
two targets are not in ``make ci`` or ``make signoff``: they need the
``klayout`` program, which CI does not install, and the top takes over
20 minutes. Release 2.0 and 1.x were not run with the strict copy.
