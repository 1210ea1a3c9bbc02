Run 036: the top's rebuilt clock closed on sign-off's view
==========================================================

Run 035 left layout l with three aims missed: ``clk_core`` skew 0.516 ns
at slow (aim 0.45), the ``clk_core`` to ``clk_link`` latest arrival
0.318 ns at slow (aim 0.20) and the top's hold-fix share 3.79% (aim 1.5%).
This run follows the causes found there through six more layouts of the
top, m to t, each taken to GDS on 8 threads and judged with the sign-off's
parasitics, electrical, slack, clocks and power checks (antenna too from
r) and the project's target checks. The RTL, the partition (final DEF
``0faddcd008c6``), the outline, pins, grid, macros and trunks are release
2.0's; only ``flow/top/clock_balance.tcl``, ``flow/top/eco.tcl``,
``flow/top/post_cts.tcl``, ``flow/top/pre_global_route.tcl`` and the make
include changed.

Causes and fixes
----------------

* The routed ECO timed the top on its own extraction: the platform's RC
  script gives each cut 2 ohms, against 20 to 22 ohms in the kit's
  technology LEF, and sign-off takes 1.12 and 0.88 times the capacitance
  at slow and fast. On layout l sign-off read the groups 0.07 to 0.24 ns
  later than the ECO, the partitions' pins only 0.06 ns later. The ECO now
  restores the LEF's cut resistances and times every scene on its
  corner's copy of the extraction before it balances.
* The ECO lifted late gates onto routed trunk nets, where the new pin has
  no wire yet. On the first try of layout m it read the 20 gates so lifted
  0.1 to 0.7 ns later. Gates are now lifted only in the clock tree stage;
  the ECO moves a late group to an earlier net of its delay line instead,
  by a new tap buffer beside the old one, where a line net has room (two
  groups on layout r).
* Most hold cells were padding. The placer's hold repair also pads ends
  that already meet its margin: on layout m the ECO found 18 ends under
  its margin and put in 1,044 cells. On layout l sign-off read the worst
  hold path through 1,800 of the 2,086 hold cells at least 0.1 ns above
  zero in every mode and corner. Every hold repair at the top now keeps to
  the ends under its margin, and the ECO takes out, twice, the hold cells
  that the routed balance left with slack: before routing its edits, with
  the margin plus 0.06 ns, and once more on the routed wires, with the
  margin plus 0.02 ns. A cell goes only if every hold path through its
  loads, moved onto its input net, keeps that margin in all nine scenes.
* On layout n the ECO's repair stopped 0.024 ns above zero at an SRAM data
  input, where more hold would have cost its setup margin, and sign-off
  read -0.032 ns there. A last hold repair now runs on sign-off's view
  with setup held at zero, and its cells are routed.
* The clock check takes the ``clk_adc`` lag at the partition's first clock
  cells, 0.016 ns behind the pins at slow. On layout o it read u_probe1 at
  0.091 ns (limit 0.10) where the ECO had read 0.107 ns at the pins. The
  ECO now holds the lag 0.02 ns inside its bounds.
* On layout o the vector group's eight subtrees below its tree root spread
  over 0.31 ns, and its early half (2.65 ns at slow, mean of early and
  late) set the skew against an SRAM of the fit region at 3.14 ns. The ECO
  now fills each subtree of a gate tree that lies more than the window
  below the group's latest, which leaves the group's latest where it was
  (32 stages on layouts p to r).
* The hold recovery judged every path on its scene's constraints, which
  in ``func`` hold ``clk_link`` and ``clk_core`` as one clock tree with no
  window. On layout r it took out the cells that kept that pair's hold
  above the window, and the clean ``make signoff`` of that layout failed
  its targets step on the window check (0.108 ns at fast against 0.15).
  The recovery now takes the corner's window off the slack of every
  ``func`` path between two clocks. That was not enough on layout s: the
  worst such paths are the scan hops from ``clk_link`` lockup latches into
  ``clk_core`` flops' scan inputs, which had no hold cell (0.253 ns at
  slow, 0.145 ns at fast). The ECO now puts a delay cell at each such end
  until it keeps the window plus its margin (5 cells on layout t).
* The whole top sign-off of layout q failed its antenna check on the net
  into u_probe1's ``cfg_addr[0]``: 285 um of Metal3 reach the pin and join
  its diode only on Metal4 (ratio 321.55 against 200). The partition's LEF
  gives each input's gate area on Metal4 only, so the router counted no
  lower wire towards it; the route was so since detailed routing. The ECO
  now gives the macros' input pins their gate area on every layer and runs
  up to three rounds of antenna repair. On layout r the repair laid that
  net and one more on other layers; one ADC rank output into u_probe2
  stays over the router's own ratio, and sign-off's antenna check passes.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
   * - m
     - ECO on sign-off's parasitics, late groups along the line, hold recovery
     - gates lifted on routed wires read 0.1 to 0.7 ns later, so lifting went; 773 hold cells out, 1,044 back in
   * - n
     - every hold repair only at ends under its margin
     - 605 hold cells; sign-off hold -0.032 ns at an SRAM data input at fast
   * - o
     - a last hold repair on sign-off's view
     - sign-off slack passes; skew 0.486 ns, match 0.175 ns, hold-fix 1.48%, u_probe1 lag 0.091 ns at slow (limit missed)
   * - p
     - subtrees of wide gate trees filled; lag held 0.02 ns inside
     - skew 0.384 ns, match 0.169 ns, 292 trunk and balance cells, hold-fix 1.51%
   * - q
     - hold recovery again on the routed wires
     - hold-fix 1.27%; whole sign-off: antenna on u_probe1's ``cfg_addr[0]``
   * - r
     - macro input gate areas on every layer, antenna repair
     - sign-off passes at the release bars (final DEF ``089161002db5``); the project's window check refuses ``clk_link`` to ``clk_core`` in ``func``: 0.253 / 0.196 / 0.108 ns against 0.30 / 0.20 / 0.15
   * - s
     - the hold recovery holds paths between two clocks in ``func`` to the corner's window
     - the clean ``make signoff`` still fails the window check: the scan hops from ``clk_link`` lockup latches into ``clk_core`` scan inputs, 0.253 / 0.216 / 0.145 ns, had no hold cell to keep
   * - t
     - a delay cell at each such end until it keeps the window plus the margin (5 cells)
     - the figures below (final DEF ``e64d0da7f0ee``); ``clk_link`` to ``clk_core`` 0.048 ns over the window at fast

Figures
-------

Layout t, from the clean ``make signoff`` of run 037; the hold cells by
cause are those of layout q (``make clock-report``), whose clock is the
same.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (runs 032, 034)
     - layout l (run 035)
     - layout t
     - aim
   * - ``clk_core`` skew, slow / typ / fast
     - 0.526 / 0.375 / 0.295 ns
     - 0.516 / 0.323 / 0.263 ns
     - 0.388 / 0.285 / 0.246 ns
     - 0.45 at slow: met
   * - ``clk_core`` to ``clk_link`` latest, slow / typ / fast
     - 0.384 / 0.212 / 0.089 ns
     - 0.318 / 0.140 / 0.059 ns
     - 0.172 / 0.103 / 0.041 ns
     - 0.20: met
   * - ``clk_core`` insertion (latest late), slow
     - 3.501 ns
     - 3.432 ns
     - 3.292 ns
     - under 5.1
   * - top trunk and balance cells
     - 487
     - 268
     - 292 (118 trunk, 171 balance, 3 lag)
     - 300: met
   * - tree cells below the gates
     - 1,039
     - 553
     - 553
     -
   * - top hold-fix cells and share
     - 2,343, 4.25%
     - 2,086, 3.79%
     - 563, 1.29%
     - 1.5%: met
   * - top cell area
     - 637,381 um2
     - 605,505 um2
     - 592,307 um2
     - 616,143: met
   * - sign-off setup / hold, top
     - +0.259 / +0.059 ns
     - +0.419 / +0.060 ns
     - +0.319 / +0.008 ns
     - at least 0
   * - ``clk_adc`` lag, slow
     - 0.113 to 0.224 ns
     - 0.104 to 0.215 ns
     - 0.144 to 0.203 ns
     - 0.10 to 0.30

Hold cells of layout q by the binding scene of the worst path through
each (``make clock-report``): 381 for ordinary hold in ``func`` (359 of
them ``clk_core`` to ``clk_core``), 52 for same-clock hold in ``shift``
and 123 for the window between clock pins in the test modes (``clk_adc``
to ``clk_core`` 62, ``clk_core`` to ``clk_apb`` 39, ``clk_core`` to
``clk_link`` 16). Release 2.0 had 1,507, 526 and 310.

Not run here
------------

The whole sign-off at the release bars, the hand-off views, lockstep,
scan shift and the kit's extra DRC rules are in run 037. The
router's antenna figures and sign-off's still differ: after its repair the
router holds one net over its ratio that sign-off passes, so only
sign-off's check decides.
