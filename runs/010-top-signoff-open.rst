010: the top's second whole run, with the partition signed off
==============================================================

Run 006 failed ``lvs`` and ``levels`` at the top because the partition's own
run had judged an earlier write of its GDS. With the partition's passing run
009 on the GDS that the top reads, the top's whole run was made again, with
``--record``, on the layout of run 006:

.. code-block:: text

   PASS  levels       1 of 1 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   OPEN  slack        60 of 72 items passed
   OPEN  electrical   27 of 28 items passed
   OPEN  structure    6 of 7 items passed
   SIGNOFF OPEN fcp_top (not signed off): 27 passed; open: structure, slack, electrical

Every failing item is on the open list with its figure. Setup is met at
every mode and corner (+0.296 ns). The open slack items are all in the scan
modes: removal from ``rst_apb_n`` into its synchronizer (-0.053 ns at fast)
and hold from ``rst_core_n``, ``rst_link_n`` and five lockup latches into
the capture ranks (-0.045 ns at fast, 9 endpoints). ``adc0_valid`` has no
input buffer and ``apb_paddr[1:0]`` is read by nothing.

The top's figures (synthesized cells 29,447, cell area 617,190 um2, workload
power 145 mW with the four partitions) now stand in ``runs/signoff.csv``.
``extra_rules`` is off at the top, as allowed above 10,000 cells, so the
IHP extra DRC rules did not run there; ``patience`` is 3. The run took about
15 minutes on 12 cores.
