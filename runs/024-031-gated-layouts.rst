024 to 031: gated layouts of both levels
========================================

These runs took the gated RTL of release 2.0 from its first synthesis to
layouts of both levels with no global-route overflow. Each run is a
``make final-top`` (or ``final-probe``) in the work tree on 8 threads; the
record of the first whole sign-off of the result is run 032.

024: the gated partition in the release 1.1 outline
---------------------------------------------------

Synthesis of the gated partition gave 10,445 cells, 2,878 of them
registers, against 14,338 (release 1.1): the hold multiplexers are gone.
Placed and routed globally in the 800.64 x 1,054.62 um outline it held
286,661 um2 of cells against 323,992, and the tree builder balanced the
gated registers with the free ones by itself: ``clk_core`` mean 1.357 ns
at slow as before, skew 0.216 ns. Each of the 37 gates drives one clock
inverter of the tree. The partition's outline is derived from this area
(specification, Floorplan).

025: the partition in its derived outline
-----------------------------------------

At 782.40 x 990.36 um the global route left one Metal4 track over at the
lower SRAM's south-west corner, where the read data and the ADC bus turn
(``u_ring.word[22]`` among the nets). With 25 um halos at the SRAMs' west
ends the overflow moved to one Metal4 gcell of the ADC column, which
stayed over through the three reroutes with Metal4's 5% reserve; with no
reserve on Metal4 (12% used) the partition routed clean. The new routed
ECO repaired the test modes' hold with the clock-pin window in the
constraints:

.. code-block:: text

   eco before   shift_slow      setup   5.995 hold  -0.494
   eco before   shift_fast      setup   7.652 hold  -0.241
   eco repaired shift_slow      setup   5.995 hold   0.324
   eco repaired shift_fast      setup   7.652 hold   0.095

The partition's first whole sign-off run failed only ``gatesim``: in the
register test from a random start (seed 3) the top's gated registers read
random values after reset. Verilator starts a two-state flop at random and
sees an asynchronous reset that starts low only on a clock edge, and a
closed gate gives none. The gate wrapper now opens the gate while its
registers are held in reset, and the run passed from every start.

026: the top's clock with gates, 34 spine rows
----------------------------------------------

The top's trunks are its own, and the tree builder works below the taps
only, so the gates needed a place in the trunk plan. In order:

* Gates lifted above their branch buffer with trees of their own, and the
  balance delaying every group to the latest: one gate's registers at
  3.31 ns set the target, the partitions got 0.66 ns more, and 773 trunk
  stages went in. Global routing overflowed in 114 gcells of the spine at
  the channel mouths.
* Late gates lifted one cell at a time up their branch's tree: the tree is
  built of inverters, so a gate lifted by one came out on the inverted
  clock (its registers timed on the falling edge), groups spread from 2.4
  to 5.3 ns and insertion reached 7 ns. Dropped.
* Gates left as sinks of their branch's tree: the tree builder did not
  balance the gated registers in this mode, the side branches took 26
  stages and the insertion passed 5.1 ns. Dropped.
* Gates moved to the centroid of their registers before the trunks are
  built (the placer leaves clock nets out and had put them beside their
  enable logic), lifted above the branch buffer, late gates lifted along
  the trunk across buffers only, and the balance's first stage count held
  to 70% of the estimate, since a stage's delay depends on what it drives:
  every group within 0.25 ns of the target, 228 stages. Kept.

With this clock the top still overflowed 64 gcells of the spine where the
partition buses turn out of it, because the smaller fit region pushed its
logic into the spine.

027 to 031: routing room at the top
-----------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - gcells over after the reroutes
   * - 027
     - spine 38 rows (fit region 1,378 um)
     - 3 (Metal2, Metal3), then 2 with no Metal3 reserve
   * - 028
     - Metal2 reserve 15%, the channel mouths held to 30% density
     - 1 to 2, single Metal2 gcells
   * - 029
     - gate reset term, Metal2 reserve 5%
     - 9, each a Metal2 track over with free tracks left
   * - 030
     - the whole spine held to 35% density
     - over 1,300: the spine's cells moved into the band and round the
       partitions' corners; dropped
   * - 031
     - spine 44 rows (fit region 1,469 um), SRAM end halos 35 um, no
       Metal2 reserve
     - 0 at both levels

A whole global route after the reroutes, tried in run 031, left 4 gcells
where the incremental ones left 1, and was dropped. The partition of run
031 held 288,872 um2 of cells after its ECO, 54.18%, over the band: the
ECO's hold cells for the window and the gates' reset term were not in the
area the outline came from. The outline was derived again from that area
(788.16 x 994.14 um), and the final layouts of both levels (run 032) come
from it.

Not done: an attempt to build the top's gated trees with fewer levels
(the tree builder made up to 17 levels under a gate in run 031) and to
save the balance stages above the gates, which toggle in every cycle.
