Run 046: release 2.4
====================

One ``make signoff SIGNOFF_RUN_JOBS=10`` in a clean clone of commit
9ffcd77, with an empty build folder, built release 2.2, revision 2 and the
crossing mend and ran every step in 91 minutes. All six configurations
gave SIGNOFF PASS at the release bars and every project step passed.

.. code-block:: text

   SIGNOFF PASS fcp_probe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fcp_probe_crossings: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fcp_probe_revision2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fcp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fcp_top_crossings: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS fcp_top_revision2: 32 passed; not applicable: rebuilt, faults
   PASS crossings_bench
   PASS fcp_probe_crossings
   PASS fcp_top_crossings
   PASS crossings_layout
   PASS crossings_checks

The final DEFs equal the work tree's of run 045 and, for releases 2.2 and
2.3, those of runs 041 and 044 (MD5):

.. list-table::
   :header-rows: 1

   * - level
     - release 2.2
     - release 2.3
     - release 2.4
   * - partition
     - ``4eef72788cbe``
     - ``be1d1b75bd73``
     - ``04141426ca08``
   * - top
     - ``a772959a2175``
     - ``18dadf0b2834``
     - ``de7c6c490ac2``

The figures of the mend are run 045's: setup and hold +0.191 and +0.047 ns
at the partition, +0.343 and +0.064 ns at the top; workload power 73.79
mW for the block and 10.18 mW a partition, the top's clock network 10.96
mW; ``clk_core`` skew 0.363 ns at slow, window at least +0.064 ns,
hold-fix share 0.81% and 0.97%. The crossing bench ran 19 of 19 on the
mended RTL and 17 of 19 on revision 2's, the two new tests failing
there; the held data check passed on the mended synthesis and both ECO
netlists and failed on revision 2's synthesis at both levels; spares 63
and 18 in use; masks Metal2 to Metal5 and Via1 to Via4 only; scan shift
over 8 chains of 16,276 flops and the reset check passed on the ECO
netlists; the hand-off views in ``build/crossings/handoff/`` had 0 misses.
Mutant survivors at both levels are those of run 044.

Outside ``make signoff``, on the work tree's GDS of run 045 (the same
DEFs):

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - the kit's extra DRC rules (``make drc-extra-top``, 3 jobs)
     - PASS, 3 of 3 items, 525 s
     - PASS, 3 of 3 items, 4,047 s, partitions as black boxes
   * - strict antenna check (``make antenna-strict-probe``, ``-top``)
     - PASS, 31 rules, no marker
     - PASS, 31 rules, no marker
