018: the kit's extra rules on the top, and timing views on their corners
========================================================================

Two things were done on the closed layouts of runs 015 to 017.

DRC with the kit's extra rules
------------------------------

The top's sign-off leaves the kit's extra rules out, as the decks allow
above 10,000 cells. ``make drc-extra-top`` ran the sign-off command's drc
check once with them, from a copy of the top's configuration with
``extra_rules = true``, on the final top GDS of runs 015 to 017 (DEF
SHA-256 ``f390f7ae2458``), with ``-j 4``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8933 s
   SIGNOFF PARTIAL fcp_top (not signed off): 1 passed; not run: lock, design, ...

It took 2 hours 29 minutes, set by two decks that run on one core:

.. list-table::
   :header-rows: 1

   * - deck
     - time, s
     - markers
   * - main rules (front, wells, back)
     - 244, 334, 219
     - 0
   * - extra rules, decks 0 to 5
     - 6,801, 996, 440, 447, 8,720, 311
     - 0, 0, 0, 0, 0, 1 (M3.d)

The one M3.d marker (Metal3 area under 0.144 um2) lies inside ``u_probe0``
at (304.865, 134.12) to (305.155, 134.32), 0.058 um2. It is the Metal3
enclosure of a Via2 at the end of a 32 um Metal3 wire of the partition's
own routing, 1.8 um above its south edge. In the GDS that the sign-off
command checks, a hardened partition is a black box: its via cells stay and
its wires do not, so the enclosure stands alone there. In the partition's
own GDS the enclosure joins the wire, and the partition's sign-off runs the
same deck with ``Rule M3.d: 0 error(s)``. The command counts no marker
inside a black box (``drc_violations`` 0), and none lies in the top's own
shapes, so nothing was changed.

This run checked the GDS of runs 015 to 017. The release layout of run 019
has a new top (below); its extra-rule run is recorded in runs/019.

Timing views on their extraction corners
----------------------------------------

The partition's timing views had been written one corner a session, but
all three on the flow's one nominal extraction. Sign-off times the slow
corner on the capacitance 12% above nominal and the fast corner 12% below
it. ``scripts/spef_corners.py`` now writes those three corners from the
extraction, and each view is written on its own corner's parasitics. The
partition's slow view moved by about +0.05 ns on an output arc and the fast
view by about -0.02 ns:

.. code-block:: text

   fcp_probe_slow.lib phs_valid  before 1.84113,1.9399,2.62118,3.14284
                                 after  1.89053,2.05643,2.6696,3.19125
   fcp_probe_fast.lib phs_valid  before 0.79414,0.83503,1.11341,1.32662
                                 after  0.77574,0.81703,1.09544,1.30863

The top reads those views, so it was placed and routed again from its
floorplan, in a copy of the work tree's build, and signed off there. The
global route hook's reroute cleared an incremental overflow of 75, and the
route gate passed on a final overflow of 0. Every check passed but the
record, which held setup to the old figure:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.42421, recorded as 0.2788 (within 0.143)
   SIGNOFF FAIL fcp_top (not signed off): 30 passed; failed: record; ...

The top's slack was renewed with ``--only slack --record`` (commit
cec3be7). The project's own target checks and the hand-off views passed on
the same build.

.. list-table:: the top before and after
   :header-rows: 1

   * - figure
     - run 015
     - run 018
   * - sign-off setup, hold
     - +0.279, +0.089 ns
     - +0.424, +0.081 ns
   * - flat setup, hold
     - +0.282, +0.040 ns
     - +0.395, +0.026 ns
   * - routed cells
     - 38,523
     - 38,890
   * - hold-fix share
     - 0.75% (430 cells)
     - 0.94% (499 cells)
   * - ``clk_core`` skew, slow / typical / fast
     - 0.352 / 0.197 / 0.118 ns
     - 0.308 / 0.171 / 0.098 ns
   * - ``clk_core`` to ``clk_link``, latest, slow
     - 0.211 ns
     - 0.202 ns
   * - insertion, ``clk_core`` and ``clk_adc``, slow
     - 2.945, 2.760 ns
     - 3.050, 2.830 ns
   * - power (partitions counted)
     - 144.8 mW
     - 143.2 mW

The fast views are now earlier by the smaller capacitance, so the top's
hold repair works from the honest figure, and took 69 more cells. The flat
hold of +0.026 ns is on the ring pointer crossing from ``clk_adc`` to
``clk_core`` inside a partition in ``shift`` and ``capture`` at fast, out
of the top's reach, where run 015 read +0.040 ns.
