002: partition placement
========================

``make place-probe`` took ``fcp_probe`` through synthesis, floorplan, scan
swap, power grid, global placement, repair and detailed placement. Timing
is at the slow corner (1.08 V, 125 C) with ideal clocks, the constraints'
5% late derate and their 0.2143 ns ``clk_core`` uncertainty, on
placement parasitics.

Exceptions lost in the scan swap
--------------------------------

The first run with the project's constraints missed by 2.195 ns. The worst
path ran from ``u_ring.start_address[1]`` (``clk_adc``) to
``u_ring.read_pointer[8]`` (``clk_core``) and was timed against 4 ps between
the two clocks' edges, although the constraints bound that crossing with a
``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period. The
floorplan's log gave the reason: the router dropped that exception, and the
five others on the ring's synchronizers and write reset, because the
instances that they named were gone.

The scan swap makes each twin a new instance, so every exception that named
a flop was dropped. The swap now reads the constraints again once all twins
stand under their flops' names, and ``tools/check_flow.py`` fails on such a
warning anywhere else.

.. list-table::
   :header-rows: 1

   * - detailed placement
     - WNS (ns)
     - TNS (ns)
     - cells
   * - exceptions dropped
     - -2.195
     - -19.731
     - 16,951
   * - constraints read again
     - +0.022
     - 0.000
     - 16,565

Result
------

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
     - +0.491
     - 0.000
     - 16,430
     - 2,877
     - 1,752
     - 313,917
   * - detailed placement
     - +0.022
     - 0.000
     - 16,565
     - 2,877
     - 1,887
     - 314,909

From ``reports/fcp_detail_place.rpt``::

    stage detail_place
    cells 16565
    scan_flops 2877
    buffers 1887
    cell_area_um2 314909
    wns_ns 0.022
    tns_ns 0.000

Global placement ended at an overflow of 0.0995. The placed cells fill
50.5% of the free core (623,234 um2 outside the SRAM halos), against 54%
planned after routing. ``make check-floorplan-probe`` passed all 25 checks
and ``make ci-flow`` passed.

Worst paths
-----------

* ``rst_core_n`` to the reset pins of 2,877 flops (recovery), +0.022 ns. The
  port arrives 4.3 ns into the cycle by the constraints, and the reset tree
  of 12 buffers takes the rest. It is met, with nothing to spare: a local
  reset stage in the partition would leave the tree a whole cycle.
* SRAM ``B_DOUT`` of ``u_ring.u_ram_low`` to ``u_ring.word[15]``, +0.314 ns.
  The access takes 5.53 ns, and two buffers carry the bit to its flop.
* ``u_cordic.buffer`` and ``u_cic`` integrator flops, +0.54 ns and more.

See ``doc/img/fcp_probe_placed.png`` for the placed partition (this run).

Not done: clock tree, routing and hold. The chains are not stitched; the
swap drives SCD from each flop's own Q until then, and
``reports/fcp_scan_plan.rpt`` lists the eight chains by place.
