015: the strip outline, built clock trunks and no global overflow
==================================================================

This run closed both levels again at the outline of the specification
(Floorplan): the partition at 277 rows for 54% after routing, and the top
as a 4:1 strip with the fit region 1,492.32 um wide. It also replaced the
tree builder's clock trees at the top by scripted trunks, and made
detailed routing wait for a global route with no overflow. The RTL is
unchanged (090e553). Each variant below ran to global route or to the
final DEF in a copy of the work tree on 8 threads, so its figures repeat.

Partition outline
-----------------

The partition at 277 rows first routed to 331,774 um2 of cells, 55.1% of
its free core, against 324,221 um2 at the first outline. The placed area
was the same (315,198 against 315,098 um2); the tree builder had taken 200
leaf buffers up to ``sg13g2_buf_16`` for its own slew aim of 84 ps, 7,700
um2 more than the first outline's tree of ``sg13g2_buf_4`` leaves.

.. list-table:: partition at 277 rows, final figures
   :header-rows: 1

   * - variant
     - cell area, um2
     - utilization
     - global overflow
   * - tree builder's own slew aim
     - 331,774
     - 55.1%
     - 2
   * - buffer list without ``sg13g2_buf_16``
     - 332,273
     - 55.2%
     - 0
   * - slew aim 100 ps
     - 324,175
     - 53.82%
     - 2
   * - slew aim 100 ps, 278 rows
     - 323,540
     - 53.45%
     - 8
   * - slew aim 100 ps, Metal2 reserve 0.45
     - 324,317
     - 53.85%
     - 0

The buffer list alone made the tree 0.8 ns deeper, and setup repair then
took the area back. The slew aim of 100 ps at slow (about 60 ps at
typical, under the 150 ps limit) kept the leaves small. The two overflowed
gcells lay in the ADC column west of the SRAMs, on Metal2, with Metal4 at
15%. Later runs moved single-track overflows to the FIFO channel's west
mouth (Metal3, under the upper SRAM's pins) and to the west edge; 14 rows
of FIFO channel and reserves of 0.35 on Metal2 and 0.05 above cleared them
for good.

Top outline and global route
----------------------------

The strip is 4,913.76 x 1,228.50 um. Its first global route overflowed by
7 tracks, then 1 to 3 after each change, always at single gcells on Metal2
and Metal4: in the spine where it meets the channels beside ``u_probe1``
and ``u_probe2``, and beside the fit SRAMs. The congestion reports placed
most of them on the columns of the TopMetal1 straps, whose via stacks down
to the Metal1 rails close Metal2 to Metal5 in every row; the router's
derated Metal2 capacity rose from 575,615 to 624,180 tracks once the straps
stood 100.8 um apart instead of 50.4. The spine under the fit region had
been packed to 59% by the placer, where the fit region held 46%.

.. list-table:: top global route, overflow in tracks
   :header-rows: 1

   * - change
     - overflow
   * - strip outline, reserves 0.30 / 0.05 / 0.05 / 0.05
     - 7
   * - SRAM end halos of 25 um
     - 3
   * - Metal2 reserve 0.25
     - 2
   * - Metal4 and Metal5 reserves 0
     - 1
   * - Metal2 reserve 0.20
     - 1
   * - soft keep-outs at the channel mouths
     - 2 (moved west)
   * - placement density 0.50, no soft keep-outs
     - 0
   * - TopMetal1 straps 100.8 um apart
     - 0

The soft keep-outs only moved the hot spot and were dropped. The top's IR
drop share had read 0.04% against 2.0% before the strap change.

The flow log check now stops the route stage on a non-zero overflow in the
last congestion report, and on a reroute after repair that left its
congestion report behind (the router writes one only where overflow is
left). It stopped three runs of this work before detailed routing.

Clock trunks
------------

``flow/top/clock_trunk.tcl`` builds the trunks of the clock plan ahead of
the tree builder and hands it only the taps' nets. Three layouts of the top
group were tried, measured as the mean late arrival at the registers of
each tap at slow, against the partitions' flops (the ``clk_core`` pins'
arrival plus the internal insertion of the partition's view):

* One branch for all the top's ``clk_core`` sinks: the tree below it spanned
  the die and came out 3.7 ns late, 1.2 ns after the partitions' flops.
* Branches by side and by region: with the tree builder balancing trees to
  one another, the groups spread from 1.96 to 2.80 ns. Without that
  balance (``-no_tree_balance``) each tree ends at its own depth, and the
  balance script adds stages ahead of each group's branch buffer.
* One tree over the fit region was 1.5 ns deep below its branch; four
  quarter branches bring it to about 1.0 ns, within reach of the balance.

The routed ECO runs the balance again on the extracted wires, because
routing moved the groups apart by up to 0.3 ns. In the final layout the
clock stage added 83 balance stages and the ECO 15. The partition pins'
``clk_adc`` lag came out 0.089 to 0.202 ns at slow before the ECO, which
added one stage at ``u_probe2``'s pin.

Two faults of the first attempts are worth noting. The flow clones the
falling-edge ranks' clock inverter after its pre-tree hook, so the trunk
script does that itself, or the nets it listed for the tree builder were
gone (CTS-0056). And laypnr's ``insert_buffer`` appends a number to a name
that is taken, so the ECO names its stages ``eco_clock_balance_*``, the
only ones its legalization moves.

What sign-off and the flow found on the new layouts
---------------------------------------------------

* Partition, hold in ``shift`` and ``capture``: the ring's Gray pointer
  paths into their ``clk_core`` synchronizers read -0.058 ns at fast. At
  277 rows the partition's ``clk_adc`` tree ends about 0.4 ns before its
  ``clk_core`` tree at slow. A general hold repair in the test modes at the
  clock stage fixed nothing there and cost 2,200 um2: the functional
  constraints stay loaded under the test modes' own and free every
  crossing from hold, so the repair cannot see these paths. Each
  synchronizer input now takes one ``sg13g2_dlygate4sd3_1``, kept from
  later repair, which had first taken eight of the nine out again.

  .. code-block:: text

     fail hold/shift/fast_1p32V_m40C: -0.058137 ns (at least 0),
       u_ring.write_gray[5]$_DFFE_PP0P_/Q to u_ring.g_pointer_sync[5].u_sync.stage1$_DFF_PN0_/D

* Top, recovery in ``shift`` and ``capture``: ``rst_adc_n`` reached the
  band's falling-edge ranks through a chain of about 50 small repeaters
  from the synchronizer's test bypass (east along the spine, north up the
  channel beside ``u_probe2``, west along the band): 11.4 ns, 1.2 ns late
  at the falling edge of the 40 ns test clock, and the ECO's repair could
  win back only 0.14 ns. Placement had buffered the net for slew alone. The
  clock stage now takes the chain out and builds a trunk of
  ``sg13g2_buf_8`` stages (``flow/top/reset_trunk.tcl``) with a tap at each
  rank; test-mode setup before the ECO went from -1.156 to +3.683 ns.
* Top, port buffers: repair had taken out or rebuilt the input buffers of
  the scan inputs, and the ADC valid bits reach their rank flop directly,
  so the ECO puts 9 to 12 back in each run. Keeping the buffers from
  repair after placement did not hold for the scan inputs and was dropped;
  the ECO's input step stays, and it now passes over the router's antenna
  diodes on a port net, which it had taken for a bare load.

Sign-off and the project's scripts
----------------------------------

Both levels were run in the work tree with ``--record``, which renewed
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS fcp_probe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL fcp_top (not signed off): 28 passed; failed: lvs, levels; not applicable: frozen, rebuilt, faults, record
           error inside/fcp_probe: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
           fail fcp_probe: no run of its own has judged this GDS; see 'signoff help levels'

The partition's GDS had been written again (the global route hook
changed, the DEF stayed the same byte for byte, the GDS did not), so the
partition's passing run no longer stood for it. The partition was run
again on that GDS and passed, and the top's two checks then passed in a run
of their own (``--only lvs,levels``). ``make signoff`` runs the partition
first and cannot meet this. The top's full run before that had failed
``electrical`` on two pins, which the clock stage and the ECO now avoid:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst eco_input_338538/X 309.9 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_branch_adc_top_u_probe3/X 9 (at most 8)

.. list-table::
   :header-rows: 1

   * - figure
     - ``fcp_probe``
     - ``fcp_top``
   * - worst setup, sign-off
     - +0.396 ns
     - +0.279 ns
   * - worst hold, sign-off
     - +0.023 ns
     - +0.089 ns
   * - routed cells
     - 17,400
     - 38,523
   * - cell area
     - 324,014 um2
     - 616,372 um2 (sign-off 626,720 with fill)
   * - workload power
     - 23.4 mW
     - 51.0 mW of its own, 144.8 mW with the four partitions
   * - mutants caught, all / control
     - 26 of 30 / 15 of 20
     - 26 of 30 / 17 of 20

Flat timing had no miss in 16 clock pairs, three modes and three corners:
worst setup +0.282 ns (``clk_core``, slow), worst hold +0.040 ns (the ring
pointer crossing from ``clk_adc`` to ``clk_core`` in ``shift``, fast). The
clock check, against run 012 on the first outline:

.. list-table::
   :header-rows: 1

   * - figure
     - run 012, slow / typical / fast
     - run 015, slow / typical / fast
   * - ``clk_core`` insertion, latest
     - 3.638 / 2.294 / -
     - 2.945 / 1.819 / 1.200 ns
   * - ``clk_adc`` insertion, latest
     - 3.525 / 2.277 / -
     - 2.760 / 1.718 / 1.153 ns
   * - ``clk_core`` skew, five instances
     - 0.549 / 0.325 / 0.206
     - 0.352 / 0.197 / 0.118 ns
   * - ``clk_core`` to ``clk_link``, latest arrival
     - 0.417 / 0.242 / 0.123
     - 0.211 / 0.082 / 0.009 ns
   * - ``clk_core`` to ``clk_link``, mean arrival
     - 0.106 / 0.068 / 0.026
     - 0.018 / 0.007 / 0.044 ns
   * - ``clk_adc`` lag at the partitions' pins
     - 0.049 to 0.122 at slow (flat, first cells)
     - 0.152 to 0.236 / 0.096 to 0.148 / 0.073 to 0.108 ns
   * - hold-fix share, partition / top
     - 0.54% / 0.99%
     - 0.74% / 0.75%

The latest-arrival match of run 012 was measured again with the revised
check on that run's sign-off netlists; the fast insertions of run 012 were
not kept in its record. The top's hold-fix share fell from 0.99% to 0.75%, so
capture-mode hold between domains is met with fewer of them.

The other scripts passed: utilization 53.80%, channels 24.96 um, strip
4.000:1 with a fit region of 1,492.32 um, IR drop VDD 0.106% and VSS
0.127% summed over both levels, ADC port and SRAM input reports, 13
hold-fix cells in the north band, routed equivalence of both levels (and
the faulty copy refused), the reset x check on the routed netlists, the
cell counts and the hand-off views. The scan shift check passed both its
runs on 8 chains of 1,989 to 2,114 flops (16,066 in all) in 82 s, and
refused ``scan_lockup_3_1`` held open (chain 3 one bit short in run
``lag``) in 87 s.

The top's recorded power was 51.0 mW, its own alone, because its levels
check had not yet seen the partition's run on the same GDS; with it the
figure counts the four partitions too. A run of ``power`` and ``levels``
with ``--record`` renewed it to 144.8 mW.

Not run here: the kit's extra DRC rules on the top (run 018), and the whole
``make signoff`` in a clean clone (runs 016 and 017).
