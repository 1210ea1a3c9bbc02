021: the window ECO of release 1.1
===================================

Release 1.0 asked the chip to bring the scan test clock to ``clk_core`` no
more than 0.026 ns after ``clk_adc`` at fast. A chip-level test-clock tree
over pins 1.2 mm apart, behind the multiplexer that replaces the ADC's
forwarded clock, cannot promise that. The specification now gives the block
a window between any two clock pins that it times against each other: at
least 0.30 ns at slow, 0.20 ns at typical and 0.15 ns at fast, in both
directions, measured as the worst flat hold slack between the two clocks
with the 50 ps hold uncertainty kept. This run meets it by an ECO on the
release 1.0 layouts.

At the start ``make signoff`` rebuilt release 1.0 on main and passed every
step again, with the release's final DEFs (``472dcd44bfa4`` top,
``e6229a743490`` partition). Its flat timing is the "before" below.

Before
------

Flat timing of release 1.0 (``build/targets/flat/*.txt``), worst hold path
of each short pair:

.. code-block:: text

   shift_fast   clk_adc->clk_core 0.026  u_probe3/u_ring.start_toggle/Q -> u_probe3/u_ring.u_toggle_sync.stage1/D
   shift_slow   clk_adc->clk_core 0.175  u_probe3/u_ring.start_toggle/Q -> u_probe3/u_ring.u_toggle_sync.stage1/D
   shift_fast   clk_core->clk_adc 0.148  scan_lockup_5_2/Q -> g_group[2].u_rank.word_data[38]/SCD
   shift_fast   clk_apb->clk_core 0.150  u_bridge.request/Q -> u_bridge.u_request_sync.stage1/D
   shift_fast   clk_core->clk_link 0.158 u_history.send_offer/Q -> u_stream.coef_valid/D

The ECO's own timing (extracted with the flow's rules, window plus a
margin of 0.05 ns) listed the endpoints short of the window. In the
partition there are 7, all crossings from ``clk_adc`` into ``clk_core`` in
the ring: the start toggle's synchronizer (-0.157 ns at fast), five
``read_pointer`` bits loaded from the held start address (-0.071 to -0.001
ns) and the ADC reset level's synchronizer (-0.039 ns). In the top there
are 29: 21 ``u_marker.start_word`` bits from the held ``start_word_adc``
(-0.072 ns worst), the served, request and mismatch synchronizers of the
marker, the APB request synchronizer, seven scan hops from a ``clk_core``
lockup latch into the ``clk_adc`` ADC ranks' scan inputs, and
``u_stream.coef_valid`` from ``clk_core`` into ``clk_link`` (-0.019 ns,
inside the window with its margin only).

Cause
-----

Each of these paths is a flop or latch driving the next flop over a short
wire with no logic, or one or two gates. In ``func`` the crossings are freed
from hold, so the flow never padded them, and in the test modes they only
met the 50 ps uncertainty. The clocks themselves are balanced as planned
(the partitions' ``clk_adc`` pins lag their ``clk_core`` pins by 0.064 ns or
more at fast), so the fix belongs on the data paths, not in the trees.

What the ECO did
----------------

``eco/window/window.sdc``, read after each level's constraints, sets an
inter-clock hold uncertainty of 50 ps plus the window of the corner's role
on every pair of different clocks in ``shift`` and ``capture``.
``eco/window/eco.tcl`` reads the level's release 1.0 final database with a
scene for each test mode and corner, each reading the constraints with its
corner's role, extracts, and puts delay cells ahead of every endpoint short
of the window (on that pin alone), into free sites with every other cell
locked, then routes incrementally and extracts again. One round sufficed at
each level.

.. list-table:: ECO edits (frozen check of the ECO sign-off)
   :header-rows: 1

   * - level
     - cells added
     - removed, resized, moved
     - nets rerouted
     - delay cells
     - hold-fix share
   * - ``fcp_probe``
     - 7
     - 0, 0, 0
     - 15
     - 6 ``sg13g2_dlygate4sd1_1``, 1 ``sg13g2_dlygate4sd3_1``
     - 0.77% (238 cells), was 0.74%
   * - ``fcp_top``
     - 29
     - 0, 0, 0
     - 67
     - 29 ``sg13g2_dlygate4sd1_1``
     - 1.00% (528 cells), was 0.94%

The frozen check held logic, placement, clock tree, pins, pin order and
outline against release 1.0's final DEFs with no change beyond the added
cells. Detailed routing ended with 0 violations at both levels. The worst
functional setup at an edited endpoint is +0.388 ns at slow, on the
partition's ADC reset synchronizer, whose input keeps the core budget.

After
-----

Final DEFs: partition ``3181143c134d``, top ``0b63cd914493``. Window
between clock pins from the project's flat timing of the ECO'd levels
(``scripts/check_window.py`` on ``build/window/targets/flat_timing.csv``),
ns, slow / typical / fast:

.. list-table::
   :header-rows: 1

   * - pin arriving later
     - than pin
     - modes
     - release 1.0
     - release 1.1
   * - ``clk_core``
     - ``clk_adc``
     - shift, capture
     - 0.175 / 0.079 / 0.026
     - 0.520 / 0.309 / 0.180
   * - ``clk_adc``
     - ``clk_core``
     - shift, capture
     - 0.471 / 0.277 / 0.148
     - 0.624 / 0.341 / 0.184
   * - ``clk_core``
     - ``clk_apb``
     - shift, capture
     - 0.443 / 0.248 / 0.150
     - 0.670 / 0.387 / 0.241
   * - ``clk_apb``
     - ``clk_core``
     - shift, capture
     - 0.670 / 0.401 / 0.213
     - 0.670 / 0.401 / 0.213
   * - ``clk_link``
     - ``clk_core``
     - every mode
     - 0.577 / 0.328 / 0.158
     - 0.669 / 0.380 / 0.188
   * - ``clk_core``
     - ``clk_link``
     - every mode
     - 0.423 / 0.302 / 0.187
     - 0.423 / 0.302 / 0.187
   * - ``clk_apb`` / ``clk_adc``, ``clk_link`` / ``clk_apb``
     - the other
     - shift, capture
     - 19.994 or more
     - 19.994 or more

.. code-block:: text

   8 pairs of clocks, 24 rows, 0 misses

The check refuses its bad case, a table with one pair at 0.10 ns at fast
(``make test-targets``). Setup between ``clk_core`` and ``clk_link`` stays
+3.331 ns or more in ``func``, and flat setup overall +0.395 ns. The worst
flat hold of any path is +0.079 ns (was +0.026 ns). Clock insertion, skew,
the ``clk_link`` match and the partitions' pin lag read as in release 1.0
to the picosecond, apart from two lag figures that moved by 1 ps at slow
(0.195 to 0.196 and 0.176 to 0.177 ns) through the partition's own wire.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fcp_probe_window: 30 passed; not applicable: rebuilt, levels, faults, record

The first runs of both ECO configurations failed only on their record rows,
which did not exist yet, on the top's levels check, which wants a passing
run of the partition's GDS, and on a ``frozen.except`` entry for fill cells
that matched no change (the fill cells came back with their names and
places, so the entry was taken out). The partition's run with ``--record``
above wrote its row. A comment in the ECO script was then shortened, which
changed the stage's inputs, so the next make ran the ECO again: the same
final DEFs came out, but a GDS with new timestamps, on which the partition's
run no longer stood. The top's run with the partition's report named then
failed lvs and levels for that reason alone. The partition's run was
repeated on the new GDS (PASS again, same figures) before the top's
recording run. The top's record and the clean ``make signoff`` are in
run 022.

Not run here: the tests of the checks that stand on release 1.0 only (a
faulty routed netlist for equivalence, an open lockup latch for the scan
shift).
