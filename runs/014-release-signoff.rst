014: make signoff from main, beside the locked limits
=====================================================

After the routed equivalence joined ``make signoff``, we ran it once more
from a clean clone of commit 92981b4, placed beside the locked limits so
that the lock check compares them, with an empty build folder. It took 30
minutes on 12 threads.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS fcp_probe: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS fcp_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS fcp_probe (build/signoff/step_fcp_probe.log)
   PASS fcp_top (build/signoff/step_fcp_top.log)
   PASS equivalence (build/signoff/step_equivalence.log)
   PASS targets (build/signoff/step_targets.log)
   PASS scan_shift (build/signoff/step_scan_shift.log)
   PASS reset_x (build/signoff/step_reset_x.log)
   PASS handoff (build/signoff/step_handoff.log)

The final DEFs are again ``2e0956c31c08`` (top) and ``02f0e22bac5e``
(partition), flat timing gave the same table as runs 011 and 012, and the
record check passed against the figures renewed in run 012. Every figure
of the README's table stands for this run. The top's and the partition's
routed netlists were proved equal to the RTL by the equivalence checker,
and the top's copy with one gate changed was refused.
