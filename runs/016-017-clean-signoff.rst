016 and 017: make signoff in clean clones at the strip outline
==============================================================

Run 016 cloned commit 382dc67 beside the locked limits, linked its
``build/`` to an empty cache folder and ran ``make signoff``. It rebuilt
both levels from synthesis to GDS, the top's ECO included, in about five
minutes, and the whole target took 30 minutes on 12 threads. The final DEFs
equal the work tree's of run 015 byte for byte (SHA-256 ``f390f7ae2458``
for the top, ``e6229a743490`` for the partition), so every figure of run
015 stands for these runs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS fcp_probe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF FAIL fcp_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
           fail power_mw: 144.78, recorded as 51.02 (within 1.02)
   PASS equivalence (build/signoff/step_equivalence.log)
   PASS targets (build/signoff/step_targets.log)
   PASS scan_shift (build/signoff/step_scan_shift.log)
   PASS cell_counts (build/signoff/step_cell_counts.log)
   PASS reset_x (build/signoff/step_reset_x.log)
   PASS handoff (build/signoff/step_handoff.log)

The record check held the top's power to the figure that run 015 had
written before its levels check could count the partitions (runs/015).
With the record renewed (commit b10dcd5), run 017 repeated the same steps
in a new clean clone of that commit.

Run 017 took 27 minutes and passed every step, with the same final DEFs:

.. code-block:: text

   SIGNOFF PASS fcp_probe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fcp_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS fcp_probe (build/signoff/step_fcp_probe.log)
   PASS fcp_top (build/signoff/step_fcp_top.log)
   PASS equivalence (build/signoff/step_equivalence.log)
   PASS targets (build/signoff/step_targets.log)
   PASS scan_shift (build/signoff/step_scan_shift.log)
   PASS cell_counts (build/signoff/step_cell_counts.log)
   PASS reset_x (build/signoff/step_reset_x.log)
   PASS handoff (build/signoff/step_handoff.log)

The lock check passed at both levels (both clones stood beside the locked
limits). Not run in either: the top's DRC with the kit's extra rules, which
the top's configuration leaves out (run 018, started in the work tree on
the same GDS, had not finished when this was written).
