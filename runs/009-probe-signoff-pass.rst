009: the partition signs off
============================

After the bench caught 26 of 30 mutants (run 008) and the partition was
rebuilt with the top's stitch changes (the same DEF and views as run 005),
two whole runs of ``signoff run signoff/fcp_probe.toml`` were made on the
routed partition. The first, with ``--record``, passed every judged check
but failed ``record`` on the open-list row that said no figures were
recorded yet; it wrote the figures to ``runs/signoff.csv``. With the row
removed, the second run ended:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS fcp_probe: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table:: figures of the passing run (commit bae7f36)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.167 ns (func, slow)
   * - hold slack, worst mode and corner
     - +0.030 ns (fast)
   * - cell area
     - 324,221 um2
   * - power, workload
     - 24.3 mW
   * - synthesized cells
     - 14,336

``extra_rules`` stays at the kit's default here, so the IHP extra DRC
rules ran. The whole run took about 15 minutes on 8 cores.
