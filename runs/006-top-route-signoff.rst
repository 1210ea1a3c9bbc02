006: top scan, clock tree, routing and first sign-off
=====================================================

We took ``fcp_top`` from synthesis through scan stitching, the clock tree,
global and detailed routing and the GDS, with the routed partition's views
and GDS in its four instances, and ran the whole sign-off once on the
result. ``make final-top`` runs every stage (``place-top``, ``cts-top``,
``groute-top``, ``route-top``, ``final-top``), and ``make
picture-routed-top`` draws ``doc/img/fcp_top_routed.png`` (this run). On 8
threads each stage after placement took 10 s to 1.5 min, and the top from
synthesis to GDS about 4 minutes.

Scan chains
-----------

``make place-top`` stopped in the stitch after global placement, because
the ADC capture ranks are rising-edge flops behind one inverter of
``clk_adc`` and the stitch knew only flops on a clock port. It now sorts
every flop by the port that clocks it, directly (rising edge) or through
one inverter (falling edge). At the top each of the eight chains runs:

#. ``scan_in[i]``, ``u_probe0``, ``u_probe1``, entering each partition at
   its ``scan_in[i]`` and leaving at ``scan_out[i]``;
#. the top's own flops, its share of each domain in turn: the falling-edge
   ranks, the rising ``clk_adc`` flops, ``clk_apb``, ``clk_link`` and last
   ``clk_core``;
#. ``u_probe2``, ``u_probe3``, ``scan_out[i]``.

A lockup latch (``sg13g2_dllrq_1``, reset tied high) stands at both ends of
every partition, at the chain's port ends and at every change of clock. It
is clocked by the launching clock and placed beside the cell that it feeds,
so the long hops between columns have the whole cycle up to the latch.
From the falling-edge ranks to the rising ``clk_adc`` flops no latch is
needed. The latches at the partitions' ends are the ones that the
specification's Test section asks for and that the partition left to the
top. Their hops met setup and hold in every mode, except the latch behind
``u_probe1``, which hands on to the capture ranks (see Sign-off).

Each domain is cut along a snake over 50 um columns, and no stretch ends
on a synchronizer's first stage. The scan_en tree is built by the placer's
repair, within the fanout limit of 8.

.. list-table:: top chains, from ``reports/fcp_scan_chains.rpt``
   :header-rows: 1

   * - domain
     - flops
     - per chain
   * - ``clk_adc`` falling edge (ranks)
     - 260
     - 32 or 33
   * - ``clk_adc`` rising edge
     - 80
     - 10
   * - ``clk_apb``
     - 88
     - 11
   * - ``clk_link``
     - 41
     - 5 or 6
   * - ``clk_core``
     - 4,089
     - 511 or 512
   * - lockup latches
     - 72
     - 9

Every chain holds 578 to 581 of the top's cells and changes clock five
times. With the partitions' 355 to 388 cells it is about 2,000 long.

In func the timer checked a hop from a ``clk_apb`` latch to a
``clk_link`` flop at 4 ps between edges (-1.10 ns at detailed placement).
With scan_en at 0 such a hop carries no data, so the constraints now give
each latch's hop into another asynchronous clock one ``clk_core`` period
and no hold check, as they do for the other crossings. The latches do not
exist until the chains are stitched, so the placement figures below still
hold those hops. The bound applies from the clock tree on.

The partition takes the same script. Its rerun gave the same DEF and
views, and a GDS that differs only in its time stamps. ``make
equiv-probe`` still proves the stitched netlist equal to the RTL.

Clock tree
----------

The tree is built with the partition's settings: clusters of 8, buffers at
most 160 um apart and a skew bound of 0.2 ns. The partitions' and SRAMs'
clock pins go on the macro tree, which the tree builder balances with the
insertion that the partition's views state. The tree builder balanced each
clock on its own and left ``clk_apb`` 2.6 ns and ``clk_link`` 1.7 ns ahead
of ``clk_core`` at slow. One test clock drives all four pins in shift and
capture, so the first layout missed hold there by up to 2.31 ns at 76
endpoints, the worst from ``u_bridge.request`` into its synchronizer in
``clk_core``.

The top's own post-tree script now puts ``sg13g2_buf_8`` stages at the root
of each other clock until its mean arrival at the registers at slow is
within half a stage of ``clk_core``'s:

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival before (ns, slow)
     - root stages
     - after
   * - ``clk_core``
     - 3.001
     - 0
     - 3.001
   * - ``clk_link``
     - 1.243
     - 19
     - 3.028
   * - ``clk_apb``
     - 0.285
     - 29
     - 3.007
   * - ``clk_adc``
     - 2.284
     - 7
     - 2.991

Arrivals after routing, from ``reports/fcp_final.rpt`` (extracted, mean of
early and late at the clock pins, ns). The partitions' arrivals are at their
``clk_core`` pins. Their own insertion, from the views of the partition's
routing record, is 1.133 ns at slow and 0.490 ns at fast.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - mean
     - spread
     - SRAM pins
     - partition pins
   * - ``clk_core``
     - slow
     - 4,137
     - 2.925
     - 2.787 to 3.339
     - 2.796 to 2.874
     - 1.813 to 1.994
   * - ``clk_core``
     - fast
     - 4,137
     - 1.276
     - 1.223 to 1.429
     - 1.229 to 1.257
     - 0.810 to 0.884
   * - ``clk_link``
     - slow
     - 49
     - 3.020
     - 3.003 to 3.107
     -
     -
   * - ``clk_link``
     - fast
     - 49
     - 1.324
     - 1.320 to 1.351
     -
     -
   * - ``clk_adc`` rising
     - slow
     - 88
     - 2.847
     - 2.814 to 2.990
     -
     -
   * - ``clk_adc`` rising
     - fast
     - 88
     - 1.253
     - 1.239 to 1.304
     -
     -
   * - ``clk_adc`` falling (ranks)
     - slow
     - 260
     - 2.995
     - 2.954 to 3.049
     -
     -
   * - ``clk_adc`` falling (ranks)
     - fast
     - 260
     - 1.305
     - 1.278 to 1.316
     -
     -
   * - ``clk_apb``
     - slow
     - 96
     - 3.046
     - 3.035 to 3.053
     -
     -
   * - ``clk_apb``
     - fast
     - 96
     - 1.332
     - 1.328 to 1.335
     -
     -

With the partitions' own insertion added, their flops see ``clk_core`` at
2.95 to 3.13 ns at slow and 1.30 to 1.37 ns at fast, inside the spread of
the top's own flops. ``clk_link`` lies 0.10 ns after ``clk_core`` at slow
and 0.05 ns at fast, within the 0.4 ns of the clock plan. The plan's
common target of about 3.8 ns at slow was not built: the tree builder
gives no target, and the roots were matched to ``clk_core`` as it came out.
The ``clk_core`` spread grew from 0.15 ns after the tree to 0.55 ns after
routing. These figures are the flow's own. Flat timing through the
partitions was not run.

Floorplan and routing
---------------------

The partitions block Metal1 to Metal5, so every net between the fit
region and ``u_probe2`` or ``u_probe3`` runs east through the south spine
or the north band. The first global route needed 417 horizontal tracks
across the west edge of ``u_probe2`` where the spine of 18 rows gave 342,
and stopped with 4,680 tracks of overflow. We raised the spine
to 34 rows. The north band of 5 rows then overflowed above ``u_probe2``,
where the third capture rank had spilled west, so the band has 10. The die
is now 4,721.76 x 1,254.96 um (1,175.58 um high before). ``make
check-floorplan-top`` passed all 66 checks.

The rest of the overflow lay on Metal2 and Metal4 in the columns beside
the SRAMs and on Metal3 and Metal5 in the spine, so the top routes with
less reserve than the partition:

.. list-table:: global route of the top, overflow after the first routes (tracks)
   :header-rows: 1

   * - spine, band (rows)
     - Metal2, Metal3, Metal4, Metal5 adjustment
     - overflow
   * - 18, 5
     - 0.55, 0.15, 0.15, 0.15
     - 4,680
   * - 34, 5
     - 0.55, 0.15, 0.15, 0.15
     - 344
   * - 34, 10
     - 0.55, 0.15, 0.15, 0.15
     - 1,150
   * - 34, 10
     - 0.40, 0.15, 0.05, 0.15
     - 68
   * - 34, 10
     - 0.40, 0.05, 0.05, 0.05
     - 22
   * - 34, 10
     - 0.30, 0.05, 0.05, 0.05
     - 16

On the final layout the global route ended with 14 tracks over the
reserved capacity on 11 gcell edges, and no edge short of physical
tracks. We started detailed routing on that, and it went from 1,324
violations in its first pass to 0.

Before global routing an ``sg13g2_antennanp`` was put beside each of the
592 partition inputs and each of the 200 gates that the partitions drive.
The router's antenna repair then found 85 violations, 2 after one round,
and 0 after the next. The GDS merges the four partitions' GDS
(``build/fcp_probe/final.gds``) and the SRAMs', with no orphan cell.

Timing repair
-------------

After the tree the constraints are read again and repaired as in the
partition (``HOLD_SLACK_MARGIN`` 0.15 ns for the SRAM inputs). Two
additions came from the timing-only sign-off runs between layouts:

* The flow's own final figure read 0.6 ns better than sign-off on the
  bridge's response path (``u_bridge.access_address`` to
  ``u_bridge.response_data``), whose long wires the router lengthened and
  whose extraction at slow takes the maximum RC. ``SETUP_SLACK_MARGIN`` is
  0.7 ns at the top.
* Hold in shift and capture is repaired before the functional repair, with
  each test mode's constraints read in turn and the reset pins' test
  budgets dropped afterwards. This placed 223 hold buffers for 299
  endpoints in shift, and capture found none left.

.. list-table:: sign-off slack between layouts (ns; timing checks alone)
   :header-rows: 1

   * - layout
     - setup, func, slow
     - worst hold or removal, shift and capture
   * - first
     - -0.100 (1 endpoint)
     - -2.313 (76 endpoints)
   * - clock roots matched
     - -0.501 (9 endpoints)
     - -0.076 (lockup latch into a rank)
   * - setup margin 0.7, test-mode hold repair
     - +0.296
     - -0.053 (``rst_apb_n`` removal)

Result
------

.. list-table:: top, run 006; setup and hold WNS in ns
   :header-rows: 1

   * - stage
     - cells
     - buffers
     - cell area (um2)
     - setup slow
     - setup fast
     - hold slow
     - hold fast
     - overflow or DRC
   * - global placement
     - 33,808
     - 3,726
     - 555,332
     - -1.469
     -
     -
     -
     - 0.0985
   * - detailed placement
     - 34,433
     - 4,393
     - 561,510
     - -2.466
     -
     -
     -
     -
   * - clock tree
     - 37,909
     - 6,353
     - 598,828
     - +0.234
     - +1.193
     - +0.272
     - +0.150
     -
   * - global route
     - 39,818
     - 6,697
     - 617,165
     - +0.555
     - +1.378
     - +0.357
     - +0.150
     - 14 tracks
   * - final (extracted)
     - 39,822
     - 6,697
     - 617,186
     - +0.497
     - +1.340
     - +0.147
     - +0.077
     - 0

TNS was 0 from the tree on. Placement timing is at slow with ideal clocks,
and its worst paths are the scan hops between asynchronous clocks that the
constraints bound only once the latches exist. Buffers count every
``*buf*`` cell, the clock tree's and the 55 root stages among them. Cells
leave out fill and include the 797 antenna diodes and 4,558 scan flops.

Sign-off
--------

We ran ``signoff run signoff/fcp_top.toml -j 8`` once on this layout, with
``patience = 3`` and the IHP decks' extra rules left out
(``[decks] extra_rules = false``, which the decks allow above 10,000
cells). It took about 30 minutes, most of it in drc (1,570 s). The verdict is
FAIL: 22 checks passed and 9 failed::

    FAIL  slack        60 of 72 items passed, 278 s
            fail removal/shift/fast_1p32V_m40C: -0.052646 ns (at least 0), rst_apb_n to u_reset_apb.stage1$_DFF_PN0_/RESET_B; 2 of 4550 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.044571 ns (at least 0), rst_core_n to u_reset_core.stage1$_DFF_P_/D; 9 of 10228 endpoints miss, by 0.2123 ns in all
    FAIL  electrical   27 of 28 items passed, 275 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: adc0_valid
    FAIL  equiv        5 of 6 items passed, 489 s
            fail macros: 32 of 1720 macro inputs differ from the synthesised netlist: u_probe3/scan_in[0], ...
    ERROR lvs          11 of 12 items passed, 591 s
            error inside/fcp_probe: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    FAIL  levels       0 of 1 items passed, 0 s
            fail fcp_probe: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL fcp_top (not signed off): 22 passed; failed: mutants, equiv, rtl, structure, lvs, slack, electrical, levels, record; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - item
     - figure
     - cause
   * - slack
     - removal in shift and capture, every corner
     - -0.020 ns slow, -0.043 ns typical, -0.053 ns fast, 2 endpoints
     - ``rst_apb_n`` into ``u_reset_apb``; hold repair leaves removal
       alone, and the hook's own search for reset pins under the margin
       found none on placement parasitics
   * - slack
     - hold in shift and capture, every corner
     - -0.027 ns slow, -0.035 ns typical, -0.045 ns fast, 9 endpoints at
       fast
     - reset pins into their first synchronizer stages and five lockup
       latches into the capture ranks; the test modes are repaired once,
       after the tree, and routing took more than the 0.15 ns margin
   * - electrical
     - port_buffers
     - ``adc0_valid``
     - the port buffering gave the other 311 inputs a buffer and this one
       none; cause not found
   * - structure
     - unread_input
     - ``apb_paddr[1:0]``
     - the bridge decodes word addresses, and no entry lists the two bits
   * - equiv, rtl
     - macros (rtl also registers, an error)
     - 32 partition scan inputs, 266 undecided registers
     - the RTL ties the partitions' ``scan_in`` low and the chains drive
       them; mended, see below
   * - lvs
     - inside/fcp_probe (an error)
     - no clean run on this GDS
     - the partition's own run judged an earlier write of
       ``build/fcp_probe/final.gds``
   * - levels
     - fcp_probe
     - no run on this GDS
     - as for lvs, and that run ended FAIL with mutants open
   * - mutants
     - pending/all
     - 26 of 30 caught (87%, bar 85%)
     - the bench now passes, so its pending row was removed
   * - record
     - run
     - no row
     - this run was made without ``--record``

Setup met in every mode (worst +0.296 ns, func at slow). Clocks, sdc,
constrained, exceptions, crossings, bench, gatesim, coverage, size,
placement, macros, grid, routing (0 violations, 3.0 m of wire), antenna,
drc (590 rules, 0 markers), power (48.0 mW), IR drop (0.043%), corners,
parasitics and goals passed. Sign-off read a clock latency of 3.105 ns,
0.589 ns of clock skew, 0.440 ns of port skew and 56 ps of clock slew.

The scan inputs of the partitions now stand under ``[[inserted]]`` as held
at 0, since the partitions' own scan multiplexers ignore them while
``scan_en`` is 0. ``signoff run ... --only equiv,rtl`` then passed both
(rtl with 252 of 15,461 compare points on 20,000 random cycles, the MAC
accumulators among them). Every other miss stands in ``signoff/pending``.

The partition's run that sign-off looks for judged a write of
``build/fcp_probe/final.gds`` with sha256 ``0708563...``. This run read a
later write of the partition's final stage (``95e22547...``). Our reruns
of the partition gave the same DEF and views and a GDS that differed from
that file only in time stamps, so we put the file back before the run. The partition's whole run must be made again on the GDS and RTL that
the top reads before lvs and levels of the top can pass.

``make picture-routed-top`` ran the top's final stage once more after the
run, because the partition's GDS file had been put back to its earlier
bytes. The database and the DEF are the ones that sign-off read (same
sha256); the top's GDS was written again from them and its sha256 now
differs from the one in the run's report.

Unchecked
---------

* The chains were not flushed in simulation, and sign-off does not trace
  them. The equivalence checks compare functional mode only.
* Flat timing through the partitions was not run. The insertion and skew
  figures above are the flow's, with the partitions' own insertion taken
  from their views.
* The clock plan's common insertion target of about 3.8 ns at slow was not
  built; the clocks were matched to ``clk_core`` at about 3.0 ns.
* The kit's stricter antenna deck was not run on the merged GDS, the
  extra DRC rules were left out, and no density rules were checked.
* The global route ended with 14 tracks over the router's reserved
  capacity, none over the physical tracks, and detailed routing was clean.
