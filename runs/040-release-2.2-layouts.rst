Run 040: spare cells, shared ties and the window in func (layouts u to w)
=========================================================================

Release 2.2 puts spare cell clusters and shared ties into both levels'
base layers, gives ``func`` the clock-pin window between ``clk_core`` and
``clk_link``, takes the revision field from kept tie cells, and asks for
0.02 ns of sign-off hold slack after the last repair. The RTL change is
the revision wrapper alone; the bench is release 2.1's. This record covers
the layouts that the changes went through in the work tree, from the
survey of run 039 to the layout that the release run (041) rebuilt.

The window in func
------------------

The top's constraints now carry the window on the ``clk_core`` and
``clk_link`` pair in ``func``, both ways, read under each corner's role
as the test modes are. The routed ECOs of both levels read the libraries
without corners and time ``func`` a corner a scene, so their ordinary hold
repair sees the window of each corner, and the top ECO's own window
handling (the window taken off those paths in its hold recovery, and the
delay cells on the scan hops from ``clk_link`` lockup latches) went. Tried
first on release 2.1's routed top, the new ECO read -0.140 ns of ``func``
hold at slow before repair and left +0.065 ns at fast on sign-off's view.
The partition has no ``clk_link``, so its ``func`` constraints carry no
window.

The project's window check took the ``func`` pair's flat slack, which now
holds the window already, against the window once more and refused +0.106
ns at fast (layout w). It now names the pair as held by the constraints
(``--included func:clk_core:clk_link func:clk_link:clk_core``), as it does
the test modes, and is seen to refuse a pair's slack under the window it
holds (``make test-targets``).

The partition
-------------

Layout u put 16 clusters on the registers' k-medians after global
placement, wherever those fell, and shared the ties. Detailed placement
then moved the cells under the clusters, and the clock tree stage's setup
repair started from -0.296 ns. Two ends were the cause: the ring's word
gate enable, and the scan hop from the ``clk_core`` lockup latch into the
ADC side's ``start_address[5]``, which ``func`` timed between the nearest
edges of the two clocks (3.2 ns apart) with no exception. The repair spent
+0.7% of area on it, and the partition came to 54.41%.

* The lockup latch hops of the partition now have the crossings' bound in
  ``func`` (one ``clk_core`` period, no hold), as the top's have had since
  release 1.0. The hop carries no data with ``scan_en`` at 0.
* Each cluster takes the emptiest rows within 40 um of its place, on legal
  sites, fixed from the start; the count of clusters follows the cover of
  the registers and a share of the area (1.45% at placement).
* The placement repair gave every shared tie back its own cell (RSZ-9912:
  417 added). Shared ties and their nets are now kept.
* Every hold repair of the partition keeps to the ends under its margin,
  as the top's has since release 2.1. At the old margin of 0.15 ns the
  clock tree stage found 512 ends under it (360 in release 2.1), and the
  partition came to 54.14% (layout u2); at 0.12 ns it found 115 and came
  to 53.55%, with the ADC reset synchronizer's input from ``rst_adc_n``
  left at +0.005 ns in ``shift`` at fast after the routed ECO (its func
  setup of +0.19 ns stopped the repair). That input now gets a delay cell
  like the ring's pointer synchronizers, and the margin is 0.13 ns.

Layout w of the partition: 53.73%, 14 clusters, sign-off hold +0.047 ns
and setup +0.191 ns.

The top
-------

* Layout u stopped in the stitch: a shared tie held a partition's
  ``scan_in``, which the stitch takes off, under dont_touch. Ties on scan
  inputs keep their own cells.
* Four clusters in the north band stood on the row that the partitions'
  tops cut off (DPL-0004). Clusters now take only places that rows cover.
* The revision field's open tie cells were gone after the floorplan: its
  dead logic removal runs before the project's first hook there, and the
  tie repair gave the connected pins new cells. The cells and nets are
  now kept from the floorplan's first hook on, released for the grid, and
  fixed once placed side by side.
* Layout v: sign-off failed the clock slew at typical on
  ``scan_lockup_2_6/GATE_N`` (161 ps): the stitch clocks a lockup latch from
  its launching flop's net, here a gated coefficient bank group in the fit
  region, and puts it beside the next partition's scan pin 800 um away.
  Lockup latches now take the clock ahead of the gate (in shift the gates
  are open, so both edges are the same). The project's spare reach check
  also failed: the stitch puts the lockup latches beside the scan pins
  after the spares are placed, so those places now count as registers.
  The clock aims missed on layout v (``clk_core`` to ``clk_link`` latest
  0.268 ns at slow, trunk and balance 320 cells): the ``u_regs`` frequency
  gate groups came 0.17 ns late after routing, where the routed ECO's
  advance along the delay line estimated them on time. Layout w met both
  (0.158 ns, 277 cells) without a change aimed at them.
* The sign-off record moved with the change: the partition's exceptions
  (12 and 48 ends, with the lockup hops) and the top's workload power
  (73.78 mW) were recorded again with ``--record``.

Before and after
----------------

Release 2.1 is run 037; release 2.2 is layout w, which the clean clone of
run 041 rebuilt.

.. list-table:: partition
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - standard cells, area
     - 13,892, 288,827 um2
     - 13,716, 288,740 um2
   * - utilization (53.5 to 54.0%)
     - 53.75%
     - 53.73%
   * - ties
     - 510 cells, 3,701 um2
     - 93 cells, 675 um2, at most 8 pins a tie
   * - spare cells
     - none
     - 14 clusters, 280 cells, 4,242 um2 (1.47%); every register within 219 um
   * - hold repair (hold-fix share)
     - 441 cells, 4,140 um2 (1.44%)
     - 215 cells, 2,312 um2 (0.81% with the delay cells)
   * - setup repair and placement repeaters
     - 1,798 cells, 14,894 um2
     - 2,046 cells, 15,881 um2
   * - sign-off setup / hold
     - +0.271 / +0.062 ns
     - +0.191 / +0.047 ns
   * - workload power
     - 10.02 mW
     - 10.18 mW

.. list-table:: top
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - standard cells, area (at most 616,143 um2)
     - 34,819, 592,307 um2
     - 34,896, 595,880 um2
   * - ties
     - 664 cells, 4,819 um2
     - 128 cells, 929 um2
   * - spare cells
     - none
     - 47 clusters, 940 cells, 14,241 um2 (2.39%); every register within 237 um
   * - hold repair (hold-fix share, at most 1.5%)
     - 537 cells, 7,252 um2, and 5 window delay cells (1.29%)
     - 419 cells, 5,617 um2, no window cells (0.97%)
   * - hold cells by cause (clock report)
     - func hold 387, test-mode hold 53, window 123
     - func hold 275 (40 of them on the ``clk_core``/``clk_link`` pair), test-mode hold 29, window 126
   * - sign-off setup / hold
     - +0.319 / +0.008 ns
     - +0.344 / +0.063 ns
   * - ``clk_core`` skew, slow / typical / fast
     - 0.388 / 0.285 / 0.246 ns
     - 0.363 / 0.262 / 0.240 ns
   * - ``clk_core`` to ``clk_link`` latest, slow / typical / fast
     - 0.172 / 0.103 / 0.041 ns
     - 0.158 / 0.082 / 0.042 ns
   * - trunk and balance cells (at most 300)
     - 292
     - 277 (120 trunk, 154 balance, 3 root and lag)
   * - clock network power (at most 11.0 mW)
     - 10.42 mW
     - 10.96 mW
   * - whole block workload power (at most 74.82 mW)
     - 72.24 mW
     - 73.78 mW
   * - static IR drop, VDD / VSS, both levels
     - 0.118% / 0.121%
     - 0.157% / 0.155%

The revision field's response path: with sign-off's parasitics at slow in
``func``, the bridge's response data bits had at least +1.086 ns of setup
(bit 26), bits 3:0 +1.117 to +1.360 ns, timed in one session of the routed
top with the partitions' slow views, not by the sign-off command.

Not checked here: the kit's extra DRC rules and the strict antenna check
on the release 2.2 GDS (outside ``make signoff``); whether a fix can be
built from the clusters, which release 2.3 is to show.
