Run 037: release 2.1, the clean make signoff
============================================

A clean clone of commit 27cb1e6 (the last commit that changes the flow;
later commits change documents only), with an empty build folder linked
as ``build/``, ran ``make signoff SIGNOFF_RUN_JOBS=10`` (41 minutes,
next to the extra DRC run below). Both levels were built from the
committed files to GDS and signed off at the release bars, and every
project step passed:

.. code-block:: text

   PASS fcp_probe (build/signoff/step_fcp_probe.log)
   PASS fcp_top (build/signoff/step_fcp_top.log)
   PASS equivalence (build/signoff/step_equivalence.log)
   PASS targets (build/signoff/step_targets.log)
   PASS lockstep (build/signoff/step_lockstep.log)
   PASS scan_shift (build/signoff/step_scan_shift.log)
   PASS cell_counts (build/signoff/step_cell_counts.log)
   PASS reset_x (build/signoff/step_reset_x.log)
   PASS handoff (build/signoff/step_handoff.log)

.. code-block:: text

   SIGNOFF PASS fcp_probe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fcp_top: 31 passed; not applicable: frozen, rebuilt, faults

The final DEFs are those of the work tree: partition ``0faddcd008c6``
(release 2.0's layout, signed off again with the same figures, since the
clean build writes a new GDS) and top ``e64d0da7f0ee`` (layout t of run
036). ``runs/signoff.csv`` holds the top's figures from a recording run
of layout r, which this run's ``record`` check found within 2%.

Before and after
----------------

.. list-table:: top, release 2.0 (runs 032, 034) and release 2.1 (this run)
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - ``clk_core`` skew, slow / typical / fast
     - 0.526 / 0.375 / 0.295 ns
     - 0.388 / 0.285 / 0.246 ns
   * - ``clk_core`` to ``clk_link``, latest, slow / typical / fast
     - 0.384 / 0.212 / 0.089 ns
     - 0.172 / 0.103 / 0.041 ns
   * - ``clk_core`` to ``clk_link``, mean, slow / typical / fast
     - 0.001 / 0.051 / 0.100 ns
     - 0.085 / 0.106 / 0.140 ns
   * - insertion (latest late), slow, ``clk_core`` / ``clk_adc``
     - 3.501 / 2.780 ns
     - 3.292 / 2.659 ns
   * - trunk and balance cells
     - 487 (98 trunk, 387 balance, 2 lag)
     - 292 (118 trunk, 171 balance, 3 lag and root)
   * - tree cells below the gates
     - 1,039
     - 553
   * - hold-fix cells, share
     - 2,343, 4.25%
     - 563, 1.29% (537 hold cells, 5 window delay cells, 21 other delay cells)
   * - routed cells, cell area
     - 39,158, 637,381 um2
     - 34,819, 592,307 um2
   * - sign-off setup / hold
     - +0.259 / +0.059 ns
     - +0.319 / +0.008 ns (flat +0.309 / +0.008 ns)
   * - workload power, whole block / top's clock network
     - 74.82 / 12.75 mW
     - 72.24 / 10.42 mW

The partition is release 2.0's: skew, insertion and hold as in run 032,
hold-fix 1.44% (443 cells), 10.02 mW.

.. list-table:: the top's clock network power by part, typical, ``func`` (``make clock-report``), mW
   :header-rows: 1

   * - part
     - release 2.0 (run 034), cells / mW
     - release 2.1, cells / mW
   * - ``clk_core`` trunk
     - 47 / 1.341
     - 67 / 1.778
   * - ``clk_core`` balance stages and lines ahead of the gates and taps
     - 310 / 3.743
     - 62 / 0.821
   * - ``clk_core`` clock gates
     - 52 / 0.147
     - 52 / 0.158
   * - ``clk_core`` trees below the gates
     - 1,039 / 1.862
     - 595 / 1.828
   * - ``clk_core`` free trees
     - 292 / 4.263
     - 205 / 4.457
   * - ``clk_adc``, ``clk_link``, ``clk_apb``
     - 655 / 1.394
     - 656 / 1.374
   * - all (the sign-off's clock power)
     - 2,395 / 12.750
     - 1,637 / 10.416

The trunk part now holds the delay lines' tap buffers, and the trees below
the gates include the stages that even out wide gate trees.

Hold cells by the binding scene of the worst path through each: 387 for
ordinary hold in ``func`` (359 ``clk_core`` to ``clk_core``, 7
``clk_link`` to ``clk_core``), 53 for same-clock hold in ``shift``, 123
for the window between clock pins in the test modes. Release 2.0 had
1,507, 526 and 310. The window table of the integration notes leaves at
least +0.042 ns over each corner's window in every mode (flat).

The kit's extra DRC rules
-------------------------

``make drc-extra-top DRC_EXTRA_JOBS=4`` was started at 18:21 on a copy of
layout s's GDS (``5844ba4ad940``, final DEF ``5387c9f0a0eb``), the last
layout before the window delay cells. Layout t (the release) differs from
it only in what the routed ECO's last step placed and routed: the five
window delay cells, five more hold cells and the wires laid anew around
them. The extra rules were not run on layout t's GDS, since a run takes
about 2.6 hours. An earlier run on layout r's GDS was stopped when layout
s replaced it.

No verdict: at 20:57, 2 hours 36 minutes in, the sign-off command was
still running the deck ``extra0``, so the release has no extra-DRC verdict
on either GDS. The report databases of the decks that had ended (the main
deck's front and back halves, wells, ``extra1`` to ``extra5``) held no
item when read by hand; that reading is not a verdict.

Run 038 later ran the same target on layout t's GDS, the release GDS of
this run: PASS, 0 violations, 10,352 s.
