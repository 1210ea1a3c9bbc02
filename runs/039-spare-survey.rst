Run 039: spare cells and shared ties, measured on release 2.1
=============================================================

The next release is to add spare cell clusters and to let constant pins
share tie cells. This run measures release 2.1 as built by run 037, before
any flow change, to decide how: how many ties there are and how far they
reach, how many ties sharing would leave at a given distance, how many
spare clusters put every register within 250 um of one and where, and how
much room the partition has within its utilization bounds. It also counts
how many of the partition's hold cells pad ends that already met the
flow's margin. Nothing in the design, flow or checks changed; the two new
scripts only read the release's build folder (final DEFs ``0faddcd008c6``
and ``e64d0da7f0ee``). They ran in a copy of the ``scripts/``, ``flow/``
and ``constraints/`` of commit 27cb1e6 (``git archive``) with the two
scripts added, so that the release's constraints, scenes and utilization
check were read:

.. code-block:: sh

   make spare-survey SURVEY_BUILD=<release 2.1 build folder>
   make hold-survey SURVEY_DB=<release 2.1 build folder>/fcp_probe/orfs/results/ihp-sg13g2/fcp_probe/eco/6_final.odb

``scripts/spare_survey.py`` (9 s for both levels) reads the routed DEFs,
the kit's LEFs, the partition's LEF and the slow Liberty file, which names
the registers: every cell with a flip-flop or latch group, the clock gates
``sg13g2_lgcp_1`` and ``sg13g2_slgcp_1`` left out. Pin places are the
centres of the LEF pin shapes after each instance's orientation, distances
Manhattan. ``flow/hold_survey.tcl`` (20 s a database) was run on the
partition's ``6_final.odb``, and on ``4_1_cts.odb`` and ``5_1_grt.odb``
to tell which repair put each cell in.

Tie cells
---------

The kit's ties are ``sg13g2_tiehi`` and ``sg13g2_tielo`` (7.26 um2 each).
Nearly every tie drives one pin, most of them SRAM inputs that are held
constant: the BIST inputs, the byte masks, the delay pins and the unused
data inputs. No partition pin at the top is tied.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - ties (high / low), area
     - 512 (72 / 440), 3,715.9 um2
     - 700 (55 / 645), 5,080.3 um2
   * - load pins per tie
     - 1 at all 512
     - 1 at 684; 2 at 10; 3 or 4 at 1; 5 to 8 at 5
   * - loads
     - 508 SRAM pins, 4 cell pins (2 lockup latch resets, 2 flop data)
     - 652 SRAM pins, 88 cell pins (72 lockup latch resets, 8 flop resets, 8 flop data)
   * - tie to load, <5 / 5-10 / 10-20 / 20-50 / over 50 um
     - 2 / 1 / 392 / 117 / 0
     - 36 / 17 / 532 / 155 / 0
   * - median / longest
     - 19.1 / 27.9 um
     - 18.4 / 39.4 um
   * - ties left if shared, D = 20 / 40 / 60 um
     - 100 / 87 / 77
     - 200 / 137 / 131
   * - area given back, D = 20 / 40 / 60 um
     - 2,990.1 / 3,084.5 / 3,157.1 um2
     - 3,628.8 / 4,086.0 / 4,129.6 um2
   * - fewest ties at 8 pins a tie, at any distance
     - 64
     - 93

Sharing was grouped greedily, per polarity: from the south-western pin not
yet served, a tie at that pin takes up to seven more of the nearest pins
within D, so every pin lies within D of its tie and no tie drives more than
eight. The SRAM pins stand close along the macros' edges, so most of the
gain comes at 20 um already; beyond 40 um little is left (87 against a
bound of 64, 137 against 93). At 20 um the top would need more high ties
than today (63 against 55): its lockup latch resets already share ties
whose loads lie up to 38.6 um away.

Registers and spare clusters
----------------------------

A cluster of 303 um2 is to stand within 250 um (Manhattan) of every
register. The centres were chosen by a greedy set cover over a 10 um
lattice in the core, at least 10 um from the SRAMs, the partitions, their
halos and the keep-outs (the channels at the top), and a centre that later
ones made redundant was dropped. The bound counts registers that lie
pairwise more than 500 um apart, which no one centre can serve together.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - registers
     - 2,880 (2,878 flops, 2 latches)
     - 4,630 (4,558 flops, 72 latches): fit region 2,584, south spine 1,757, north band 289
   * - register box (cell centres)
     - x 20.9 to 775.0, y 5.7 to 844.8 um
     - x 68.6 to 4,729.4, y 5.7 to 1,200.2 um
   * - clusters, greedy cover / bound
     - 11 / 6
     - 34 / 23
   * - clusters, regular grid over the register box
     - 3 x 4 = 12, 3 centres on the SRAMs or their halos
     - 18 x 5 = 90, 60 centres on partitions, SRAMs or keep-outs
   * - standard-cell area (no fill; the kit has no tap cells)
     - 288,827.1 um2
     - 592,307.3 um2
   * - 1% / 2.5% of it, in clusters of 303 um2
     - 2,888.3 / 7,220.7 um2, 9 to 23 clusters
     - 5,923.1 / 14,807.7 um2, 19 to 48 clusters
   * - the cover's clusters
     - 3,333 um2, 1.15%
     - 10,302 um2, 1.74%

The partition's eleven centres (x, y in um): (534.8, 393.8), (244.8,
183.8), (594.8, 173.8), (134.8, 493.8), (544.8, 533.8), (644.8, 363.8),
(14.8, 113.8), (124.8, 613.8), (264.8, 13.8), and two in the 25.8 um strip
between the SRAM halos, (264.8, 823.8) and (344.8, 823.8), for the 65
registers there; all 508 SRAM ties stand in the same strip. The top's 34
fall 17 in the fit region, 12 in the south spine (x from 569.5 to 4,489.5)
and 5 in the north band (x 79.5, 829.5, 1,679.5, 3,109.5, 3,989.5); the
list is in the survey's output. A regular grid does not suit the top: its
registers lie in a ring around the partitions and the SRAMs.

Room in the partition
---------------------

The utilization is that of ``scripts/check_utilization.py``: standard
cells less fill over the core less the SRAMs and their halos (537,396.1
um2).

.. list-table::
   :header-rows: 1

   * - case
     - cell area
     - utilization
   * - release 2.1
     - 288,827.1 um2
     - 53.75%: 1,366.8 um2 (4 clusters) under 54.0%, 1,320.2 um2 above 53.5%
   * - ties shared at 40 um
     - 285,742.6 um2
     - 53.17%, under the low bound
   * - ties shared at 40 um and 11 clusters added
     - 289,075.6 um2
     - 53.79%
   * - the same at 20 / 60 um
     -
     - 53.81% / 53.78%

The partition has room for four clusters as it stands. Shared ties give
back more than that room, and alone they would take the partition under
53.5%; together with the eleven clusters it stays within its bounds.

Hold cells in the partition
---------------------------

The flow names its hold cells ``hold<N>`` (``scripts/check_holdfix.py``);
the nine ``pointer_hold_<N>`` delay cells are put in by design and were
left in. The script removed the hold cells by name, estimated the wires
from placement, read ``constraints/fcp_probe.sdc`` in the nine scenes of
``flow/scenes.tcl`` with propagated clocks, and took the worst hold slack
through each cell's ends (the pins that its output reaches through other
hold cells). A cell pads when all its ends had at least the partition's
margin of 0.15 ns in every scene before repair.

.. list-table:: the 432 hold cells of release 2.1 (3,993.5 um2), placement estimates
   :header-rows: 1

   * - put in by
     - cells
     - padding over 0.15 ns in every scene
     - under the margin
     - under 0 in some scene
   * - repair behind the clock tree
     - 336
     - 17 (125.2 um2)
     - 319
     - 0
   * - repair after global routing
     - 50
     - 43 (312.2 um2)
     - 7
     - 0
   * - routed ECO, test-mode window
     - 46
     - 4 (29.0 um2)
     - 19
     - 23
   * - all
     - 432
     - 64 (466.3 um2)
     - 345
     - 23

Judged on the func scenes alone, 85 cells (769.3 um2) pad, among them 21
ECO cells that the test modes need (19 at ends under 0 there). On ``4_1_cts.odb``, the first repair's
own database and view, 16 of its 336 cells pad (117.9 um2). The repair
after global routing worked on global-route estimates: timed so, on
``5_1_grt.odb``, 17 of its 50 cells pad (123.4 um2), but the 42 nets that
the removed cells join keep routes that no longer fit their pins. With
the cells in, this session reads the worst func hold at fast 0.115 ns (on
the ``phs_phase`` outputs) where the first repair's log ends at 0.150 ns,
so its view is near that repair's, not the same. Unlike the top's before
run 036, the partition's repairs pad little: at most 64 cells, 466 um2, or
about one and a half clusters.

What follows for the plan
-------------------------

* Ties: share at D = 40 um, at most eight pins a tie. That keeps every
  load within the longest tie wire of today (39.4 um) and leaves 87 ties
  in the partition and 137 at the top (-425 and -563, 3,084.5 and 4,086.0
  um2 back). 60 um saves 10 and 6 ties more; 20 um leaves 13 more in the
  partition and 63 more at the top.
* Spare clusters: 11 in the partition at the centres above (two in the
  strip between the SRAM halos, where shared ties free most of the 3,687
  um2 that the SRAM ties take today), 34 at the top (17 fit region, 12 south
  spine, 5 north band), 1.15% and 1.74% of each level's cell area, both
  within 1% to 2.5%. A regular grid would need 12 and 90 and puts centres
  on the macros.
* The partition must take both changes in one layout: 53.79% with ties
  shared at 40 um and 11 clusters, against 53.17% with shared ties alone.
  The top's cell area would be about 598,500 um2 (592,307 + 10,302 -
  4,086), under its aim of 616,143 um2.
* ``-hold_missed_only`` at the partition would give back at most 466 um2;
  it is not needed for room.

Not measured
------------

* Hold slacks are on placement estimates, not sign-off's extraction; the
  ECO's cells were repaired on extracted wires with a margin of 0.04 ns,
  so the 0.15 ns test is not their own. The top's hold cells were not
  surveyed (run 036 counted them).
* Whether each centre has 303 um2 of free sites near it, and what clusters
  and longer tie wires cost in routing, timing and antenna ratio: that
  needs a layout with them.
* The greedy cover and grouping are not optimal: 11 and 34 clusters
  against bounds of 6 and 23, 87 and 137 ties against 64 and 93.
* The partition's registers are counted within the partition only; the
  top's clusters serve the top's own registers.
