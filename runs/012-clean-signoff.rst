012: make signoff in a clean clone, both levels SIGNOFF PASS
============================================================

We cloned commit 36de010 into an empty folder, linked its ``build/`` to an
empty cache folder and ran ``make signoff``. It rebuilt both levels from
synthesis to GDS, the top's ECO included, ran the sign-off command on each
level on 12 threads, then the project's own scripts and the hand-off views.
It took 33 minutes, of which the two sign-off runs took about 13 and 15.

.. code-block:: text

   SIGNOFF PASS fcp_probe: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS fcp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS fcp_probe (build/signoff/step_fcp_probe.log)
   PASS fcp_top (build/signoff/step_fcp_top.log)
   PASS targets (build/signoff/step_targets.log)
   PASS scan_shift (build/signoff/step_scan_shift.log)
   PASS reset_x (build/signoff/step_reset_x.log)
   PASS handoff (build/signoff/step_handoff.log)

The final DEF of each level equals the work tree's of run 011 byte for byte
(SHA-256 ``2e0956c31c08`` for the top, ``02f0e22bac5e`` for the partition),
and flat timing gave the same table, so every figure of run 011 stands for
this run too. The main ones:

.. list-table::
   :header-rows: 1

   * - figure
     - ``fcp_probe``
     - ``fcp_top``
   * - worst setup, sign-off
     - +0.167 ns
     - +0.178 ns (``func``, slow)
   * - worst hold, sign-off
     - +0.030 ns
     - +0.066 ns (``shift`` and ``capture``, fast)
   * - routed cells
     - 17,201
     - 39,708
   * - cell area
     - 324,221 um2
     - 615,374 um2
   * - lines / branches covered
     - 100% / 99.6%
     - 98.7% / 98.4%
   * - mutants caught, all / control
     - 26 of 30 / 15 of 20
     - 26 of 30 / 17 of 20
   * - workload power
     - 24.3 mW
     - 145.2 mW, the four partitions included

Flat timing had no miss in any mode or corner (worst hold +0.029 ns, on
``clk_adc`` within a partition at fast). Every target check passed, as in
the README's table.

Not checked in this run: the lock check reported itself not applicable,
because the clone had no locked limits beside it to compare with. Run alone
in the work tree on the same sign-off files (``--only lock``), it passed at
both levels. The partition's ``levels`` and ``goals`` have nothing to judge
at that level.

Recorded figures
----------------

The two levels were then run whole once more on the same build, from a
clone of b19c9c4 beside the locked limits, with ``--record``. Both gave
SIGNOFF PASS again, the lock check passing at each level, and the top's
figures in ``runs/signoff.csv`` were renewed: setup +0.178 ns, hold
+0.066 ns, cell area 615,374 um2. The partition's did not move.
