Run 034: release 2.0's top clock, measured before the rebuild
==============================================================

We rebuilt release 2.0 from a checkout of tag ``release-2.0`` (commit
958cd1f) with an empty build folder (``make views-probe final-top``, five
minutes on 8 threads). Both final DEFs came out byte-identical to run 032's
(partition ``0faddcd008c6``, top ``4b2487a5286e``), so the sign-off run
and flat sessions of run 033, which read the same DEFs, serve as its
timing and power. The figures below are from ``make clock-report`` on that
tree (``scripts/clock_report.py``, 12 flat sessions, run before any flow
change of release 2.1).

Clock network power
-------------------

Typical corner, ``func``, the locked workload's activity, from the
sign-off's per-instance power report. The traced parts add up to the
sign-off's ``clock_power_mw`` exactly (2,395 cells, 12.750 mW).

.. list-table::
   :header-rows: 1

   * - clock
     - part
     - cells
     - mW
   * - ``clk_core``
     - trunk
     - 47
     - 1.341
   * - ``clk_core``
     - balance stages ahead of the gates and taps
     - 310
     - 3.743
   * - ``clk_core``
     - clock gates
     - 52
     - 0.147
   * - ``clk_core``
     - trees below the gates
     - 1,039
     - 1.862
   * - ``clk_core``
     - free trees
     - 292
     - 4.263
   * - ``clk_adc``
     - trunk / tree
     - 84 / 441
     - 0.175 / 0.433
   * - ``clk_apb``
     - trunk / tree
     - 26 / 25
     - 0.115 / 0.170
   * - ``clk_link``
     - trunk / tree
     - 20 / 59
     - 0.132 / 0.369

Of the 310 balance stages, 178 (2.18 mW) lie ahead of gates only, and 35
(0.37 mW) drive nothing any more: chains left behind when the routed ECO
lifted their gate along the trunk.

Gates and partitions
--------------------

The 52 gates hold 2,982 sinks (2,976 flops, 6 lockup latches) with 1,039
tree cells, from 2 to 17 levels deep (median 4). The deepest are the
vector (419 flops, 17 levels, 138 cells), the matrix word (17), the
coefficient bank (16), the operand (14) and phase bank 14 (13 levels and
27 cells for 25 flops). No sink lies behind an odd count of inverters. At
slow the gates' mean arrivals span 2.976 to 3.496 ns and the latest sink
is 3.501 ns (phase bank 14); the free groups' means span 3.068 to 3.288
ns.

.. list-table:: Partition clock pins (late arrival; latest sink = pin plus the view's latest internal path)
   :header-rows: 1

   * - corner
     - ``clk_core`` pin
     - latest ``clk_core`` sink
     - ``clk_adc`` lag
   * - slow
     - 1.352 to 1.370 ns
     - 3.159 to 3.178 ns
     - 0.129 to 0.240 ns
   * - typical
     - 0.844 to 0.854 ns
     - 1.936 to 1.946 ns
     - 0.081 to 0.149 ns
   * - fast
     - 0.563 to 0.569 ns
     - 1.265 to 1.270 ns
     - 0.060 to 0.102 ns

Hold cells
----------

Each of the 2,343 hold cells was given the scene where the worst hold path
through it has the least slack. All bind at fast. By cause: 1,507 for
ordinary hold in ``func`` (1,437 of them ``clk_core`` to ``clk_core``), 526
for same-clock hold in ``shift`` (514 ``clk_core``), and 310 for the window
between clock pins in the test modes (``clk_adc`` to ``clk_core`` 119,
``clk_core`` to ``clk_link`` 70, ``clk_apb`` to ``clk_core`` 62, ``clk_core``
to ``clk_apb`` 55). The attribution is weak where slacks tie: 1,575 cells
have the same least slack in ``func`` and a test mode and go to ``func``.

Diagnosis
---------

* The balance target was the latest gated group (3.50 ns), not the
  partitions' latest flop (3.18 ns), and every group got its own stages
  ahead of its gate or branch, so that delay common to the groups of the
  fit region was paid once per group: 310 stages in all.
* The tree builder made gate trees of up to 17 levels on registers spread
  over the fit region, which set that late target.
* The balance evened group means, so groups with a wide spread ended with
  their latest sinks well past the partitions': skew 0.526 ns and the
  ``clk_core`` to ``clk_link`` match 0.384 ns at slow.
* Most hold cells are ordinary hold at fast inside ``clk_core``, not the
  window; the flow's hold margin of 0.15 ns on placement estimates pads
  every such path.

Extra DRC rules on release 2.0's top
------------------------------------

``make drc-extra-top DRC_EXTRA_JOBS=4`` in the checkout of the tag, on the
rebuilt top GDS (final DEF ``4b2487a5286e``; GDS ``77ad6a566469``, which
differs from run 032's only in its time stamps): PASS, 3 of 3 items, no
marker, 9,511 s.
