032 and 033: release 2.0, sign-off and the clean make signoff
=============================================================

032: recording runs of both levels
----------------------------------

The final layouts of both levels (partition 788.16 x 994.14 um, top
4,823.04 x 1,205.82 um) were signed off in the work tree with ``--record``,
the partition first, which wrote their figures into ``runs/signoff.csv``.
The top's first run failed two items, fixed at cause before the run below:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_trunk_core_fit_4/X 50 (at most 8)
   fail setup/func/slow_1p08V_125C: -0.097735 ns, u_bridge.access_address[1] to u_bridge.response_data[20]
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer2977/X 305.3 fF (at most 300)

* The gates lifted onto the fit region's trunk net gave it 50 loads. The
  lifted gates are now fed by trunk-cell buffers, eight to a buffer.
* The bridge's response path ran through the register read multiplexer
  with two weak drivers on 153 and 108 fF, which sign-off's slow corner
  (1.12 times the extracted capacitance) read 0.6 ns later than the flow.
  The top's ECO now repairs setup to the flow's own margin of 0.7 ns and
  keeps 15% of the capacitance and slew limits in hand.

.. code-block:: text

   SIGNOFF PASS fcp_probe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fcp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Release 1.1 (runs 022, 023) against release 2.0 (run 032)
   :header-rows: 1

   * - figure
     - ``fcp_probe`` 1.1
     - ``fcp_probe`` 2.0
     - ``fcp_top`` 1.1
     - ``fcp_top`` 2.0
   * - workload power, mW
     - 23.44
     - 10.02
     - 143.22
     - 74.82
   * - clock network, registers, combinational, SRAMs, mW
     - 4.96, 16.39, 1.72, 0.36
     - 2.43, 5.97, 1.25, 0.37
     - 14.06, 25.48, 4.31, 5.62
     - 12.75, 11.80, 4.57, 5.62
   * - clock gates, gated flops
     - 0, 0
     - 37, 2,594
     - 0, 0
     - 52, 2,976
   * - synthesized cells
     - 14,336
     - 10,470
     - 29,447
     - 25,120
   * - routed cells, cell area um2
     - 17,407, 324,117
     - 13,892, 288,827
     - 38,919, 616,143
     - 39,158, 637,381
   * - clock tree cells below the taps, trunk and balance cells
     - 573, 0
     - 761, 0
     - 1,351, 250
     - 1,856, 487
   * - hold-fix share
     - 0.77%
     - 1.44%
     - 1.00%
     - 4.25%
   * - sign-off setup, hold, ns
     - +0.332, +0.033
     - +0.271, +0.062
     - +0.424, +0.029
     - +0.259, +0.059
   * - die area, um2
     - 844,371
     - 783,541
     - 6,036,555
     - 5,815,718

The project's own checks on run 032 (``make check-targets``): flat setup
+0.259 ns and hold +0.054 ns at worst, with the window in the test modes;
window met with at least +0.136 ns to spare; ``clk_core`` insertion 3.501
ns at slow, skew 0.526, 0.375 and 0.295 ns, ``clk_core`` to ``clk_link``
latest 0.384, 0.212 and 0.089 ns, mean 0.001, 0.051 and 0.100 ns; lag
0.113 to 0.224 ns at slow, 0.053 to 0.095 ns at fast; every gate drives
one clock tree cell; IR drop VDD 0.093%, VSS 0.097%; partition 53.75%;
power 10.02 and 74.82 mW against 17.5 and 107 mW. The lockstep runs passed
all 12 bench runs with no mismatch.

The latest ``clk_core`` sinks are gated phase bank registers of the top
(3.501 ns), 0.384 ns after the latest ``clk_link`` sink, so the match and
the skew meet their targets but not their aims.

Mutant survivors (sign-off's lists): in the top mutants 8, 14, 18 and 26
(all) and 99, 105 and 108 (control), among them the collector's timeout and
sample mismatch, which need the partitions out of step and are reached only
by the injection runs; in the partition mutants 5, 11 and 23 (all) and 97,
98, 101 and 104 (control).

033: make signoff in a clean clone
----------------------------------

``make signoff`` ran in a clean clone of commit 13b64dc with an empty build
folder, on 12 threads, in 44 minutes (2,645 s), beside a CI run of the same
commit and the extra DRC rules below. It rebuilt both levels to final DEFs
equal to run 032's (partition ``0faddcd008c6``, top ``4b2487a5286e``) and
signed them off at the release bars, the record check comparing with run
032's figures:

.. code-block:: text

   SIGNOFF PASS fcp_probe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fcp_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS equivalence, targets, lockstep, scan_shift, cell_counts, reset_x, handoff

Every own figure equals run 032's (the flat timing table is the same file).
The top's equivalence fault test ended with exit 2 (no relation between
the registers found), which it counts as refused; the scan shift runs left
out three recovery checks before the first test clock edge; the lockup
latch and closed-gate tests refused their faulty copies.

The kit's extra DRC rules (``make drc-extra-top DRC_EXTRA_JOBS=6``) ran on
the work tree's top GDS, streamed from the same final DEF: extra decks 1,
2, 3 and 5 ended with no marker within 40 minutes, and decks 0 and 4,
which took most of three hours in earlier releases, had not ended when the
release was made. Release 2.0 has no verdict of them yet.

Not run: a CI run of the tagged commit itself (the CI dry run was of
13b64dc, 878 s, exit 0).
