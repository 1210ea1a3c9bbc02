Run 041: release 2.2
====================

One ``make signoff`` in a clean clone of commit 40d0e1c, with an empty
build folder, rebuilt both levels from the committed files and ran the
sign-off command at the release bars and every project script. It took 38
minutes with 12 sign-off jobs and ended with every step passing:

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

   SIGNOFF PASS fcp_probe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fcp_top: 31 passed; not applicable: frozen, rebuilt, faults

The final DEFs are those of the work tree's layout w (run 040): partition
``4eef72788cbe``, top ``a772959a2175``. Sign-off read setup +0.191 and
+0.344 ns and hold +0.047 and +0.063 ns at the partition and the top,
the least hold in ``shift`` at fast at both; the hold margin check passed
at 0.020 ns. The target checks read the figures of the README's table:
utilization 53.73%, spare area 1.47% and 2.39% with every register within
219 and 237 um of a cluster, no tie net over 8 pins, hold-fix shares 0.81%
and 0.97% without the spares, skew 0.363 / 0.262 / 0.240 ns, the
``clk_core`` to ``clk_link`` match 0.158 / 0.082 / 0.042 ns, 277 trunk
and balance cells, the window met in every mode with at least +0.063 ns
to spare (the ``func`` pair +0.106 ns at fast, held by the constraints),
top clock network 10.96 mW, whole block 73.78 mW, partition 10.18 mW.

The hand-off views were written and checked, ``func``'s constraints now
once a corner. The routed picture in the README and the spare pictures
were drawn from this run's layouts (``make picture-routed-top``) and the
work tree's identical ones.

Not run: the kit's extra DRC rules and the strict antenna check on the
release 2.2 GDS (outside ``make signoff``, about three hours), the clock
report (``make clock-report``, run on the work tree's identical layout
for run 040).
