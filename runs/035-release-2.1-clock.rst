Run 035: the top's gated clock rebuilt below the taps (work in progress)
========================================================================

The RTL, the partition (final DEF ``0faddcd008c6``), the top's outline,
pins, grid, macros and trunks are release 2.0's. Only the top's clock
below the taps and its hold repair changed (``flow/top/gate_trees.tcl``,
``flow/top/clock_balance.tcl``, ``flow/top/clock_trunk.tcl``,
``flow/top/post_cts.tcl``, ``flow/top/eco.tcl``, hold margin in
``flow/top/config.mk``). Each layout below was taken to GDS on 8 threads
(about five minutes) and judged with the sign-off's parasitics, slack,
electrical, clocks and power checks and the project's target checks.

What changed
------------

* Gate trees are built by the flow's own script from the fanout limit of
  8, buffers only: 1 level up to 8 flops, 2 up to 64, 3 up to 512. Each
  gate drives exactly one buffer. The fit region's four free quarters get
  trees of the same kind. The tree builder now works only below the sides'
  branches, ``clk_link``, ``clk_apb`` and the ADC ranks, with the settings
  of release 2.0.
* The balance target is the partitions' latest ``clk_core`` flop (pin
  arrival plus the slow view's latest internal path, derated by 1.05),
  3.127 ns at slow on placement estimates, and every group is judged on its
  latest flop.
* The fit region and each side get a delay line: stages of the trunk cell
  hang from the segment's net, and each group's input joins, through a tap
  buffer of at most 8 loads, the stage that brings its latest flop nearest
  the target. A stage serves every group after it. The line may start up to
  three trunk nets above the segment.
* Test-mode hold is repaired once per corner with that corner's window
  (0.30, 0.20, 0.15 ns) plus 0.05 ns, in scenes read under the corner's
  role, after the functional repair.
* The flow's hold margin at the top is 0.05 ns (was 0.15); the routed ECO
  repairs hold on extracted wires with 0.04 ns in all nine scenes.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
   * - a
     - own gate trees, shared stages on the fit trunk, balance on the latest flop
     - 563 balance stages: the vector group (spread over 1,400 um) came 1.1 ns late, so nothing could be shared
   * - b
     - cells by wire load in the gate trees; window of 0.12 ns; feed buffers as shared segments
     - 286 + 47 stages; gated groups 0.3 to 0.9 ns apart before balance
   * - c
     - own trees for the fit quarters
     - quarters 1.6 to 1.9 ns against gated groups 2.0 to 2.9 ns
   * - d to f
     - delay lines with tap buffers; the ECO keeps the lines and adds its stages in one step
     - 128 + 39 stages; clock slew 244 to 254 ps at typical on two lockup latches 1,900 um from their groups
   * - g, h
     - a sink far from every other gets a leaf of its own
     - slew on one operand leaf at 154 ps; hold-fix 5.38%
   * - i
     - flow hold margin 0.05 ns
     - the line could not start early enough for the slowest group; the ECO moved the partitions two stages
   * - j = l
     - leaves of six sinks; the line reaches three trunk nets up
     - the layout below
   * - k
     - the ECO aims 0.1 ns below the target
     - 27 gates lifted along the trunk, skew 1.35 ns and setup -0.11 ns: dropped

Figures
-------

Layout l (commit 3dfb61e, final DEF ``46e62cca0948``, the same figures as
layout j). A whole top sign-off run without ``--release`` passed every
check but ``record``, which holds run 032's area, power and setup; no
``--record`` run was made.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (runs 032, 034)
     - layout l
     - aim
   * - ``clk_core`` skew, slow / typ / fast
     - 0.526 / 0.375 / 0.295 ns
     - 0.516 / 0.323 / 0.263 ns
     - 0.45 at slow: missed
   * - ``clk_core`` to ``clk_link`` latest, slow / typ / fast
     - 0.384 / 0.212 / 0.089 ns
     - 0.318 / 0.140 / 0.059 ns
     - 0.20: missed at slow
   * - ``clk_core`` insertion, slow
     - 3.501 ns
     - 3.432 ns
     - under 5.1
   * - top trunk and balance cells
     - 487 (98 + 387 + 2)
     - 268 (116 + 150 + 2)
     - 300: met
   * - tree cells below the gates
     - 1,039
     - 553
     -
   * - top hold-fix share
     - 4.25% (2,343 cells)
     - 3.79% (2,086 cells)
     - 1.5%: missed
   * - top cell area
     - 637,381 um2
     - 605,505 um2
     - 616,143: met
   * - top clock network power, typ, ``func``
     - 12.75 mW
     - 10.36 mW
     - 11.0: met
   * - whole block, partition
     - 74.82, 10.02 mW
     - 72.13, 10.02 mW
     - 74.82, 17.5: met
   * - sign-off setup / hold, top
     - +0.259 / +0.059 ns
     - +0.419 / +0.060 ns
     - at least 0
   * - ``clk_adc`` lag, slow
     - 0.113 to 0.224 ns
     - 0.104 to 0.215 ns
     - 0.10 to 0.30

Cause of what is still missed
-----------------------------

* Skew and match: the latest sinks are the registers below the
  ``u_regs`` gates (``cfg_data`` 3.432 ns at slow). Their tap wires are
  long, and sign-off, whose slow corner takes 1.12 times the extracted
  capacitance, reads them 0.1 to 0.28 ns later than the routed ECO does,
  so the ECO balanced them to the target and they came out late. Aiming the
  ECO lower (layout k) made it lift 27 gates on wires not yet routed.
* Hold-fix share: most hold cells are same-clock hold inside ``clk_core`` at
  fast in ``func`` (1,764 in layout h). Groups balanced on their latest
  flop leave the early sinks of wide groups launching into the late sinks
  of others.

Not run
-------

No clean-clone ``make signoff`` at the release bars, no hand-off views,
no lockstep or scan-shift run on this layout, and no run of the kit's
extra DRC rules on its GDS. The specification's clock plan, the
integration notes and the design review have not been brought up to this
structure.

The clock report (``make clock-report``) does not yet know the names of
the new cells: on layout h it left 145 cells (the line stages and their
tap buffers, 2.74 mW) in no part and failed, so its tables for the new
layout are not used here.
