023: release 1.1 rebuilt from its tag, the power split before gating
=====================================================================

Release 1.1 was checked out at its tag (``release-1.1``, commit 219dfd0)
into a clone of its own with an empty build folder, and ``make signoff``
rebuilt both releases of that tree to GDS, signed them off at the release
bars and ran every own step: all 16 steps passed, as in run 022, with the
same final DEFs. Its sign-off runs give the power split that decided the
gated groups of release 2.0.

.. code-block:: text

   fcp_probe workload power 23.44 mW
     clock network          4.96 mW   21.2%
     registers             16.39 mW   69.9%
     combinational          1.72 mW    7.4%
     SRAMs (2)              0.36 mW    1.6%
   fcp_top workload power 143.22 mW
     clock network         14.06 mW    9.8%
     registers             25.48 mW   17.8%
     combinational          4.31 mW    3.0%
     SRAMs (4)              5.62 mW    3.9%
     partitions (4)        93.76 mW   65.5%

The lines are ``scripts/check_power.py`` on the window sign-off runs of
both levels. The tool's ``sequential`` group is the registers' own power,
most of it drawn by their clock pins on every edge. The clock network and
the registers take 91% of the partition and 80% of the top's own logic, so
release 2.0 gates clocks first and holds operands only where no port moves.
The same script refused both figures against release 2.0's targets (17.5
and 107 mW), which is its test on a real bad input.

Not rerun: the extra DRC rules of the release 1.1 top (run 022).
