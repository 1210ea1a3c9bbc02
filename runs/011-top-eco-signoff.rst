011: the top's ECO, and its whole run with only stale rows failing
==================================================================

Run 010 left the top open on test-mode hold and removal (-0.053 ns at
fast), on ``adc0_valid`` without an input buffer and on two unread
address bits. Flat timing of run 007 also read -0.208 ns in shift and
capture on ``u_probe2``'s ring write pointer into its ``clk_core``
synchronizer. We changed three things, all in the layout and its
configuration, with the RTL as it was:

* The top's clock tree stage delays each partition's ``clk_adc`` pin by
  ``sg13g2_buf_8`` stages until it lags the same partition's ``clk_core``
  pin by 0.12 ns at slow (flow/top/post_cts.tcl). The partition alone has
  +0.278 ns on the pointer path and +1.227 ns the other way, so the lag
  costs nothing that is short. The top's separate trees to the two pins,
  each derated on its own, took about 0.26 ns of the first figure.
* A new ECO stage (``eco-top``, flow/top/eco.tcl) works on the routed top
  in all nine scenes of the three modes and three corners at once, on its
  own extraction. It makes the lag good where routing moved the pins
  (placement estimates had ``u_probe2``'s ``clk_core`` pin 0.13 ns early),
  buffers every data input that drives a cell other than a buffer, puts a
  delay cell ahead of every reset pin under the hold margin for removal,
  and repairs hold (margin 0.04 ns) and setup (margin 0.3 ns) on the
  routed design. The flow's variant ``eco`` then fills, reports and merges
  the GDS.
* ``apb_paddr[1:0]`` stand under ``[[allow]]`` as unread inputs, with the
  interface note's reason.

The ECO's own timing, before and after, worst over the scenes of a mode:

.. list-table:: ECO stage, ns
   :header-rows: 1

   * - mode
     - setup slow, before
     - setup slow, after
     - hold worst corner, before
     - hold worst corner, after
   * - func
     - +0.093
     - +0.504
     - +0.058
     - +0.138
   * - shift, capture
     - +4.526
     - +4.523
     - -0.127
     - +0.065

It added 3 clock lag buffers (2 on ``u_probe2``, 1 on ``u_probe3``), 6 input
buffers (``adc0_valid`` and five ``scan_in`` bits) and 2 removal delay cells
(``u_reset_apb``), and repair added hold and sizing changes. The whole top
from the clock tree to the GDS now takes about 2 minutes on 8 threads.

Sign-off
--------

``signoff run signoff/fcp_top.toml -j 8`` on that layout took 13 minutes:

.. code-block:: text

   FAIL  structure    7 of 8 items passed
           fail pending/unread_input: nothing fails under the pending row ...: remove the row
   FAIL  electrical   28 of 29 items passed
           fail pending/port_buffers: nothing fails under the pending row ...: remove the row
   FAIL  slack        72 of 76 items passed
           fail pending/removal/shift/*: nothing fails under the pending row ...: remove the row
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       17 of 17 items passed
   figures: ... setup_slack_ns=0.17779 hold_slack_ns=0.066361 ...
   SIGNOFF FAIL fcp_top (not signed off): 28 passed; failed: structure, slack, electrical

Every failing item was a pending row with nothing left under it, so the
rows were removed. Setup at slow is +0.178 ns on the host bridge's
``access_address`` to ``response_data`` path, 0.33 ns below the ECO's own
figure. Hold is +0.066 ns at fast in the test modes on ``rst_link_n`` into
``u_reset_link.stage1``, and removal +0.082 ns on ``rst_apb_n``.

Own checks on the same layout
-----------------------------

* Flat timing, every mode and corner: no miss. ``clk_adc`` into
  ``clk_core`` in the test modes reads +0.126 ns at slow and +0.030 ns at
  fast (was -0.208 and -0.052 ns), now on ``u_probe0``.
* Clocks: ``clk_core`` skew 0.549 ns at slow (was 0.589), insertion
  ``clk_core`` 3.638 ns and ``clk_adc`` 3.525 ns at slow, ``clk_link``
  match 0.106 ns.
* Hold-fix cells: top 610 cells, 0.99% of cell area; north band 17 cells,
  0.57% of the band's cell area; partition unchanged at 0.54%.
* ADC ports and SRAM inputs: see the design review table, rows DR-6 and
  DR-7.
* Scan shift on the routed netlists: pass, 8 chains, 16,066 flops.
* Four-state reset on the routed netlists: pass, no unknown control
  output in 6,166 samples.

These ran from the work tree at commits f6775c8 to 36de010, whose layout
inputs are those of 36de010. The clean rebuild of run 012 repeats them.
