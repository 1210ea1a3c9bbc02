Run 043: revision 2 in metal only on release 2.2
================================================

Revision 2 (specification, Unwrap, Revision 2) is made on release 2.2's
final databases by moving pins only. Each level has a table in
``eco/revision2/`` that names, for every cell that changes, the pins that
move and the net each goes to; ``flow/revision2.tcl`` applies it, reroutes
the touched nets and checks that every cell is where it was
(``make revision2-probe``, ``revision2-top``). The patched RTL is
synthesized as release 2.2's was, for the equivalence check
(``revision2-synth-probe``, ``revision2-synth-top``).

Mapping
-------

The change was mapped onto the spare mix by hand and checked by a script
of the run's own that evaluated the table's gates against the patch's
next-state equations on 100,000 random states (0 mismatches; a swapped
probe bit and a wrong clear each gave thousands). The sign-off's
equivalence with the patched RTL's synthesis is the proof of record.

Each probe's 2-bit count lives in one cluster's two spare flops, with the
cluster's two multiplexers as load enables (an a21oi gives the enable from
the stream, the probe's decode and the clear), two nand2 that gate the
count onto a select bus, and an o21ai wired as a nand2 that joins the bus
of two probes. The hub, cluster 10 beside the unwrap, takes every existing
net, joins the buses into the selected count, computes ``stage_subst``'s
new input (substitution or a count not zero) and holds the full-gain flop.
Cluster 5 computes the next count (3 or 0 on a substitution by the
full-gain flag, otherwise the count less one), since the hub has no cells
left. ``stage_subst``'s D pin moves from the substitution multiplexer to
the hub; nothing is left dead.

.. list-table:: Spares used (``make revision2-spares``)
   :header-rows: 1

   * - level
     - used
     - left
     - clusters
     - farthest served pin
   * - partition
     - 62: 9 flops, 10 mux2, 11 nand2, 8 nor2, 8 inv, 2 xor2, 6 a21oi,
       6 o21ai, 2 buf_4
     - 218 (19 flops, 18 mux2, every delay cell and tie)
     - 4, 5, 8, 10, 12, 13
     - 380.6 um (cluster 12's a21oi to ``stage_valid``'s D, on the
       shared valid net)
   * - top
     - none; two pins of the revision field move between its kept ties
     - 940
     - none
     - none

.. code-block:: text

   kind   cell                  spares  used  left
   flop   sg13g2_sdfrbpq_1          28     9    19
   mux    sg13g2_mux2_1             28    10    18
   nand   sg13g2_nand2_1            28    11    17
   nor    sg13g2_nor2_1             28     8    20
   inv    sg13g2_inv_1              28     8    20
   xor    sg13g2_xor2_1             14     2    12
   aoi    sg13g2_a21oi_1            14     6     8
   oai    sg13g2_o21ai_1            14     6     8
   buf    sg13g2_buf_4              14     2    12
   delay  sg13g2_dlygate4sd3_1      14     0    14
   total (ties included)           280    62   218

Distance from each used spare to the farthest existing cell pin on its
nets (``build/revision2/spares/fcp_probe.txt`` lists every spare): cluster
10, the hub, at most 155 um; cluster 5 at most 215 um; the probe clusters
8, 13, 4 and 12 at most 235, 365, 368 and 381 um, each from its a21oi to
``stage_valid``'s D or the clear's other loads, the nets the hub shares
with the unwrap. Links inside a cluster are under 20 um.

The plan's estimate was 8 flops and about 30 gates in four to six
clusters. The mix has one o21ai and one a21oi a cluster, so the
four-input select and the shared next-count logic took one and a half
clusters more than the per-probe logic, and two o21ai serve as nand2 and
one a21oi as a nor2.

Routing
-------

The first attempt loaded the database without libraries or constraints.
Detailed routing of the 91 touched nets started at 1,538 violations
(mostly Metal2 shorts round the clusters and the unwrap) and stopped at
1,154 after every further call, with the level's own global routing
reserves or larger ones; a full reroute in the same session left 164,567.
With the three corners' libraries and the constraints loaded, the same
edit routed in one call to 0 violations. The stage now loads them, times
the nine scenes before and after with the 5% late derate, and bridges
antennas in metal only (``-bridge_antennas``, ``repair_antennas
-jumper_only``); none was needed.

Timing
------

The first routed table took the probe bits and the decode from the
existing nets in four clusters up to 430 um away. The flow's worst slow
setup fell from +0.258 to -0.011 ns, at ``stage_correction[15]``, since
the probe bits also select the unwrap's data. The hub now buffers the
probe bits (an xor2 with a tie and an inverter) and each probe cluster
decodes its own probe from them. The next run had +0.131 ns at a spare
flop: the clear went through the hub's delay cell (1.40 ns into 146 fF)
and the next count's bit 0 left an o21ai_1 for four clusters (1.42 ns).
The clear now takes the hub's buf_4 and the next count's bit 0 cluster
5's, and the full-gain clear moved into the hub. The paths through new
nets then had at least +0.972 ns at slow with the derate, and the flow's
worst path stayed the ADC reset input (+0.258 ns).

.. code-block:: text

   revision2 before  slow   setup   0.258 hold   0.266
   revision2 after   slow   setup   0.258 hold   0.277
   revision2 after   fast   setup   1.722 hold   0.093
   revision2: 180 pins moved, 53 new nets, 94 nets rerouted
   revision2: 0 routing violations left after 1 calls
   revision2: 0 rounds of antenna repair, 0 nets over the router's ratio left

The top's edit moved two pins and rerouted four nets, with no change in
any scene's slack.

Masks
-----

``make revision2-masks`` flattens each level's GDS of release 2.2 and of
revision 2 and compares them layer by layer. The partition differs in
Metal2 to Metal5 and Via1 to Via4 and nowhere else: every front-end layer,
Cont, Metal1, TopVia1 and TopMetal1 are equal, and no instance of a cell
with base layers moved (549 router via cells did).

Sign-off
--------

Both configurations carry a ``[frozen]`` table (base layers, clock tree,
pins, pin order, outline against release 2.2's final DEF) and read the
patched copy's design files: the patched RTL, and the patched bench with
twelve runs, the revision 2 tests and seven of release 2.2's. The first
top run caught 25 of 30 mutants: the bridge's access-request mutant,
caught in release 2.2 only by the bridge resets run, survived without it.
The top's twelve now keep the bridge resets in place of the ADC reset
(the partition keeps the ADC reset), and it caught 26. The first top run
also failed levels and LVS, because the partition's run had not finished,
and its power record took the top alone; the power was recorded again
with the partition's run in place.

.. list-table:: Partition, release 2.2 against revision 2 (sign-off)
   :header-rows: 1

   * - figure
     - release 2.2
     - revision 2
   * - standard cells, cell area
     - 13,716 (280 spares), 288,740 um2
     - the same cells; 62 spares in use
   * - utilization, spares counted
     - 53.73%
     - 53.73%
   * - hold cells
     - as release 2.2
     - none added
   * - setup at slow, hold
     - +0.191, +0.047 ns
     - +0.191, +0.047 ns
   * - wire length
     - 602,704 um
     - 612,259 um
   * - workload power
     - 10.180 mW
     - 10.182 mW
   * - timed endpoints
     - 26,562
     - 26,589

The top's sign-off figures are release 2.2's: setup +0.344 ns, hold
+0.063 ns, cell area 595,880 um2, workload power 73.79 mW (73.78).

Release 2.2's checks on revision 2
----------------------------------

``make revision2-targets``, ``revision2-scan-shift`` and
``revision2-reset-x`` ran release 2.2's target checks, scan shift and
four-state reset check on the two revision 2 sign-off runs and DEFs. All
passed, with release 2.2's figures within a few picoseconds:

.. code-block:: text

   PASS slow clk_core skew aim: 0.363 ns across 5 levels (at most 0.45)
   PASS slow clk_core to clk_link insertion aim: latest arrivals 0.158 ns apart (at most 0.20)
   PASS typ clk_core skew: 0.260 ns over 15699 sinks in top u_probe0 u_probe1 u_probe2 u_probe3, ...
   PASS fast clk_core skew: 0.239 ns over 15699 sinks in top u_probe0 u_probe1 u_probe2 u_probe3, ...
   PASS window clk_core -> clk_apb: least margin +0.064 ns, shift fast
   PASS utilization: 53.73% ... within 53.5% to 54.0%
   PASS fcp_probe_revision2 hold margin: least +0.047 ns (shift fast_1p32V_m40C), at least 0.020
   PASS fcp_top_revision2 hold margin: least +0.063 ns (shift fast_1p32V_m40C), at least 0.020
   PASS whole block workload power 73.79 mW, at most 74.82
   PASS fcp_top clock network power 10.96 mW, at most 11
   SCAN SHIFT PASS: both runs, 8 chains, 16276 flops
   RESET X CHECK PASS: coef_valid, apb_pready, apb_pslverr and scan_out known in 6166 samples ...

The spare check still passes on the revision 2 DEFs (every cluster whole
and fixed, ties at most 8 pins), since the used spares stay where they
were. The lockstep comparison with release 1.1 does not apply, as
revision 2 changes the function.

Not checked here
----------------

* The gate-level runs of the five release 2.2 bench runs that the
  sign-off's twelve leave out (second start and resets seeds,
  backpressure, revision 1's substitution case, and the ADC or bridge
  resets at one level each); they pass on the patched RTL only.
* The mapping script of this run is not kept in the project.
