Run 044: release 2.3, and the extra DRC rules on releases 2.2 and 2.3
======================================================================

One ``make signoff SIGNOFF_RUN_JOBS=10`` in a clean clone of commit
2d8fb7c (build folder empty) built release 2.2 from its sources, then
revision 2 on it, and passed every step in 64 minutes:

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
   PASS revision2_bench (build/signoff/step_revision2_bench.log)
   PASS fcp_probe_revision2 (build/signoff/step_fcp_probe_revision2.log)
   PASS fcp_top_revision2 (build/signoff/step_fcp_top_revision2.log)
   PASS revision2_layout (build/signoff/step_revision2_layout.log)
   PASS revision2_checks (build/signoff/step_revision2_checks.log)

   SIGNOFF PASS fcp_probe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fcp_probe_revision2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fcp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fcp_top_revision2: 32 passed; not applicable: rebuilt, faults

All four at the release bars. Release 2.2's final DEFs came out as in run
041 (MD5 partition ``4eef72788cbe``, top ``a772959a2175``), and revision
2's as in the work tree of run 043 (partition ``be1d1b75bd73``, top
``18dadf0b2834``); the revision 2 GDS differ from the work tree's only in
the stream's dates. The revision 2 steps:

.. code-block:: text

   bench: 17 passed, 0 failed
   SPARE USE fcp_probe: PASS, 62 used of 280
   SPARE USE fcp_top: PASS, 0 used of 940
   layers differing: Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Via3.drawing (49/0), Metal4.drawing (50/0), Via4.drawing (66/0), Metal5.drawing (67/0)
   base layers differing: 0
   gds_compare: PASS, 34 layers compared in 33 s
   gds_compare: PASS, 38 layers compared in 247 s
   SCAN SHIFT PASS: both runs, 8 chains, 16276 flops
   RESET X CHECK PASS: coef_valid, apb_pready, apb_pslverr and scan_out known in 6166 samples over 1116 clk_core cycles after the last release, 29 registers read

The first line of figures is the partition's comparison, the second the
top's, with the same eight layers differing. The hand-off views of both
levels were written and checked (0 misses each), and release 2.2's
target checks passed on revision 2 with the figures of run 043.

Mutants
-------

At the partition the revision 2 draw caught 27 of 30 mutants (at least
85% needed) and 16 of 20 in control logic (70%); at the top 26 of 30 and
17 of 20. The one mutant drawn in the new logic, ``held`` stuck at 1, was
caught by ``hold_start`` in run 043's draw. Survivors
at the partition: ``sts_running`` stuck at 1, the write-side reset
synchronizer's pin term in test mode, ``~flush`` in ``stage_valid``,
``running`` in ``start``, ``write_enable`` in the ring's start address,
``cfg_arm_q`` without reset, and the loop monitor's ``phs_first``. At the
top: the MAC's ``abort``, ``stage_first`` without reset in one CIC, the
collect's ``wrong_sample || timeout`` and ``all_delivered && mismatch``,
its timer condition, one ADC rank's ``word_valid`` without reset, and
the bridge's ``access_abandon`` match. None lies in the logic that
revision 2 adds or changes, and none has a new test.

Extra DRC rules
---------------

A release sign-off leaves the kit's extra rules out above 10,000 cells, at
both levels. ``make drc-extra-top`` ran them with 3 jobs on each GDS:

.. list-table::
   :header-rows: 1

   * - GDS
     - result
     - time
   * - release 2.2 top (clean clone of run 041)
     - PASS, 3 of 3 items
     - 4,746 s
   * - release 2.2 partition
     - PASS, 3 of 3 items
     - 578 s
   * - release 2.3 top (work tree of run 043)
     - PASS, 3 of 3 items
     - 4,419 s
   * - release 2.3 partition (work tree)
     - PASS, 3 of 3 items
     - 560 s

The top's runs take the partitions as black boxes judged by the
partition's own run (``fcp_probe (passed in .../report.json)``), so each
partition GDS had a run of its own. The target now takes any level's
configuration. Density was not checked, and the kit's SRAMs are black
boxes, as in every DRC run of the project.

The strict antenna check (``make antenna-strict-probe``,
``antenna-strict-top``, with ``ANTENNA_GDS_DIR=build/revision2`` for
release 2.3) passed on all four GDS, every one of the 31 rules run and no
marker; the tops took about 20 minutes each on 4 threads.

Not run
-------

* Gate-level runs of the five release 2.2 bench runs that the revision 2
  configurations leave out (run 043).
