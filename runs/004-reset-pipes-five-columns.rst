004: reset flops beside the partitions, five MAC columns
========================================================

Run 003 placed the top at six MAC columns and missed by 0.832 ns after
detailed placement. The worst paths were not logic:

.. code-block:: text

   u_reset_core.stage2 -> test-mode mux -> ~20 buffers across the die -> u_probe3/rst_core_n   -0.832 ns
   u_reset_adc.stage2  -> ... -> u_probe0/rst_adc_n                                          -0.282 ns
   u_fit.operand[29]   -> 18 x 26 multiply -> u_fit.u_mac.product[67]                         -0.125 ns

One synchronizer at the die's centre drove the reset port of every
partition, and the partitions' port budget gives that wire 4.3 ns. From the
centre to ``u_probe3`` the wire alone took most of it.

Changes
-------

* The core reset now reaches each partition through a pipeline flop
  (``fcp_reset_pipe``) in the top, so the long wire is a one-cycle path to a
  single flop and the partition's own reset tree starts beside it. The flop
  has no reset of its own: an asynchronous clear there would put the whole
  wire back on the timed path. The partitions enter and leave reset one
  ``clk_core`` cycle after the top's own logic.
* Each partition's ADC reset comes from its own synchronizer, released by
  its own two ``clk_adc`` flops. The ranks keep the central one.
* ``MAC_COLUMNS`` is 5. Run 001 counted 29,628 cells for the top at five
  columns, 32,153 at six and 34,369 at seven, against four partitions of
  14,509; five comes nearest the planned 75,000 placed cells, although no
  choice reaches it (see Size below). The loop latency at five columns is
  118 cycles in the bench's workload, within the 140-cycle goal.

Result
------

.. list-table:: top, slow corner, ideal clocks, scan flops in
   :header-rows: 1

   * - run
     - columns
     - stage
     - WNS (ns)
     - TNS (ns)
     - cells
   * - 003
     - 6
     - detailed placement
     - -0.832
     - -1.360
     - 37,180
   * - 004
     - 5
     - global placement
     - -0.771
     - -1.211
     - 33,791
   * - 004
     - 5
     - detailed placement
     - -0.004
     - -0.004
     - 34,266

The worst path is now inside the fit engine's host port: the matrix slot
index selects 18 of 128 read-data bits on the way to the bridge's response
register (``u_fit.u_host.access_slot`` to ``u_bridge.response_data``).
``prd_phase`` and ``host_rdata`` leave the fit from a multiplexer after flops;
registering the selected slot would give this path a cycle. The multiplier
path is no longer among the worst at five columns.

Size
----

Placed cells are 16,565 per partition and 34,266 for the top, 100,526 in
all, a third over the planned 75,000. The partition carries about 5,300
hold multiplexers on its rotating per-probe state; synthesis with clock
gates in their place gave 11,197 cells in a trial, which is the largest
saving in sight. The fit engine alone is 20,385 cells at five columns.

Unchecked
---------

Hold, routing overflow and DRC are not measured at placement. The early
sign-off check passed at both levels on these layouts (lock, sdc,
constrained, exceptions).
