003: top placement
==================

``make place-top`` placed ``fcp_top`` at ``MAC_COLUMNS`` = 6 with four
copies of the partition's abstract (run 002's views: LEF and one Liberty
view a corner, each written in a session of its own). Timing is at the slow
corner, with ideal clocks, the constraints' 5% derate and uncertainties, on
placement parasitics. The partitions count by their timing models, so paths
inside them are left out.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - cells
     - scan flops
     - buffers
     - cell area (um2)
   * - global placement
     - -0.269
     - -0.477
     - 36,677
     - 4,635
     - 3,938
     - 579,681
   * - detailed placement
     - -0.832
     - -1.360
     - 37,180
     - 4,635
     - 4,443
     - 584,280

Global placement ended at an overflow of 0.0996, and is within the target of
-0.36 ns. Detailed placement is not. The cells fill 43.5% of the free core.
``make check-floorplan-top`` passed all 66 checks.

Worst paths
-----------

All three are for the RTL, not the flow.

* ``u_reset_core.stage2`` through the ``test_mode`` bypass mux and about 20
  buffers across the die to ``u_probe3/rst_core_n``: arrival 5.21 ns against
  4.38 ns required, -0.832 ns. The partition's view asks for the pin 2.55 ns
  before the edge, and the one core reset synchronizer sits in the fit
  region, up to 2 mm from a partition. A retiming flop for each partition,
  placed beside it, would give the wire a whole cycle.
* ``u_reset_adc.stage2`` to ``u_probe0/rst_adc_n`` under the crossing's
  ``set_max_delay`` of 7.142 ns: -0.282 ns, for the same reason.
* ``u_fit.operand[29]`` through the 18 x 26 multiply of the MAC array to
  ``u_fit.u_mac.product[67]``: about 30 cell levels, -0.125 ns. A second
  pipeline stage in the product would fix it.

An earlier run on older RTL had the history SRAM's
``A_DOUT`` going through three levels of logic to ``u_stream.send_buffer``
and ``u_history.history_word`` (-0.209 ns). The budget for an SRAM read is
about 1.0 ns with no logic, so those words should come from a flop right
behind ``A_DOUT``. That run's RTL and this one's differ, and the cause of
the change was not isolated.

Floorplan
---------

See ``doc/img/fcp_top_placed.png`` for this run. The placer put 246 of the
260 cells of the falling-edge ADC capture ranks (``g_group[*].u_rank``) into
the north band, each rank above its partition, and 14 into the fit region.
Nothing holds them there yet: a region for each rank is still to be
written.

Checks
------

``tools/check_flow.py`` on the top's logs and reports (the CI target runs it
on the partition only) finds three unconstrained endpoints, the first stages
of reset synchronizers whose D pins the reset ports reach with no input
delay: ``u_reset_core.stage1``, ``u_reset_link.stage1`` and
``u_bridge.u_core_reset_sync.stage1``. The constraints bound the first two
by a ``set_max_delay`` from the ports, which leaves them untimed as ends; the
third is in no exception. Macro places and both supply nets passed.

Not done: clock trunks, tree, routing, hold, scan stitching, and the
antenna cells that the partitions' inputs need on this kit.
