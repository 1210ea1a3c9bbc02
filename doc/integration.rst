Integration notes
=================

Dongola-FCP sits in a 4:1 strip between the ADC front end to the north and
the link framer to the south. These notes say what the chip around it must
provide. Ports and registers are in the interface note, and the timing
budgets in the specification.

Outline, pins and supplies
--------------------------

.. list-table::
   :header-rows: 1

   * - level
     - die, um
     - core, um
     - pins
     - supply pins
     - IR-drop share
   * - ``fcp_top``
     - 4,823.04 x 1,205.82
     - 4,704.00 x 1,198.26 from (59.52, 3.78)
     - 261 north, 142 south, Metal2
     - ``VDD``, ``VSS``: TopMetal2 straps over the whole die
     - 2.0%
   * - ``fcp_probe``
     - 788.16 x 994.14
     - 778.56 x 986.58 from (4.80, 3.78)
     - 68 north, 131 south, Metal2
     - ``VDD``, ``VSS``: TopMetal1 straps over the whole die
     - 1.0%

* The ADC groups enter on the north edge, ``adc0_`` to ``adc3_`` each above
  its own partition (``u_probe0`` to ``u_probe3`` from west to east), with
  ``clk_adc`` at the north centre.
* ``clk_core``, ``clk_link``, ``clk_apb``, the ``coef_`` stream, the ``apb_``
  bus, the resets and the scan ports are at the south centre, between x =
  1,852 and 2,972 um.
* Signals use Metal1 to Metal5. The top's supply pins are horizontal
  TopMetal2 straps 5 um wide over the core (x = 59.52 to 4,763.52 um),
  ``VDD`` and ``VSS`` interleaved, each net's straps 50.4 um apart.
  TopMetal2 is the kit's top metal, so the chip's
  supply reaches these straps by pads or bumps on them or by TopMetal2
  wires at the die's edge; the abstract blocks every layer over the whole
  die, and no chip wire may cross it. The top joins each partition's
  TopMetal1 straps from its own TopMetal2.
* The static IR drop of each rail is shared between the levels, because
  their drops add: 1.0% of the supply in a partition and 2.0% in the top.
  Release 2.1 measured 0.118% on ``VDD`` (0.017% in the partition, 0.101%
  in the top) and 0.121% on ``VSS`` (0.014% and 0.106%) (run 037).

Clocks
------

* ``clk_core`` (140 MHz) comes from a pad. ``clk_link`` must be that clock
  divided by two at chip level, with its rising edges on ``clk_core`` rising
  edges, because the block times paths between them both ways and has no
  synchronizer there. Inside the block the latest ``clk_link`` sink is
  0.172 ns earlier than the latest ``clk_core`` sink at slow, 0.103 ns
  earlier at typical and 0.041 ns earlier at fast, and the mean arrivals
  lie within 0.140 ns, against the block's own target of 0.4 ns. That target
  is spent inside the block: the chip must bring the two pins' rising edges
  together within the window of the table below, which is the block's
  worst hold slack between the two clocks (flat, every mode).
* ``clk_adc`` (20 MHz) is the ADC front end's forwarded clock. The ADC
  inputs are budgeted at the pin: 22 ns after the rising edge at most,
  1.0 ns at least. The block captures them on the falling edge, so the
  front end needs no delay matching beyond these figures.
* ``clk_apb`` (50 MHz) is asynchronous to the others.
* In the scan modes one 25 MHz test clock must drive all four clock pins,
  with ``test_mode`` high. Capture then times every crossing, so the
  chip's test-clock tree must bring any two pins within the block's
  window: 0.30 ns at slow, 0.20 ns at typical and 0.15 ns at fast, in
  either direction (specification, Clocks and modes). The table below
  gives what the routed block allows, every pair at least that. Both
  levels' constraints carry the window as an inter-clock hold uncertainty
  in ``shift`` and ``capture``, 50 ps plus the window of the corner, and
  the hand-off writes those modes' SDCs once a corner.

.. list-table:: skew allowed between clock pins, rising edges, ns (run 037)
   :header-rows: 1

   * - modes
     - pin arriving later
     - than pin
     - slow
     - typical
     - fast
   * - every mode
     - ``clk_link``
     - ``clk_core``
     - 0.888
     - 0.438
     - 0.192
   * - every mode
     - ``clk_core``
     - ``clk_link``
     - 0.400
     - 0.325
     - 0.198
   * - ``shift``, ``capture``
     - ``clk_core``
     - ``clk_adc``
     - 0.467
     - 0.295
     - 0.200
   * - ``shift``, ``capture``
     - ``clk_adc``
     - ``clk_core``
     - 0.715
     - 0.410
     - 0.237
   * - ``shift``, ``capture``
     - ``clk_core``
     - ``clk_apb``
     - 0.491
     - 0.300
     - 0.200
   * - ``shift``, ``capture``
     - ``clk_apb``
     - ``clk_core``
     - 0.698
     - 0.382
     - 0.192

Other pairs allow more than 19 ns. The ``func`` hold check from
``clk_adc`` to ``clk_core`` is the scan hop from a partition's ``clk_adc``
lockup latch and sets no window, because the two clocks are asynchronous in
``func``. In ``shift`` and ``capture`` each figure is the window of the
corner plus the slack left over it, since the constraints hold the window.
Setup between different clocks leaves at least 2.2 ns in every mode and
corner (run 037).

The chip's tree sees each clock pin through the insertion below. In the
first three columns each sink's arrival is the mean of its early and late
arrival on the extracted wires, and the port budgets count from the mean
column. The last column is the latest late arrival at any flop or SRAM
clock pin, on which the insertion target is judged: 3.292 ns on
``clk_core`` and 2.659 ns on ``clk_adc`` at slow, against 5.1 ns, through
the clock gates. ``clk_core`` skew over all five instances is 0.388, 0.285
and 0.246 ns at slow, typical and fast.

Release 2.1 rebuilt the top's ``clk_core`` network below the trunks' taps
(specification, Clock plan). Each of the top's 52 clock gates drives one
buffer, with a tree of buffers only below it (one to three levels by the
group's size, 553 cells in all), and the fit region's four free quarters
have trees of the same kind. The fit region's trunk and each side's
branch end in a delay line of trunk-cell stages, and every group joins
its line through a tap buffer at the stage that brings its latest flop to
the partitions' latest flop; only what differs between groups is added
below a gate or ahead of a free branch. The top has 292 trunk and balance
cells (release 2.0: 487). The chip sees the same pins, trunks and
``clk_adc`` lag steps as in release 2.0. The timing views carry the
insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs,
which also depend on the slew at the pin.

.. list-table:: clock insertion from the top's pins, flat, ns (run 037)
   :header-rows: 1

   * - pin
     - corner
     - sinks
     - earliest mean
     - mean
     - latest mean
     - latest late
   * - ``clk_adc``
     - slow
     - 468
     - 2.282
     - 2.406
     - 2.533
     - 2.659
   * - ``clk_adc``
     - typ
     - 468
     - 1.436
     - 1.528
     - 1.584
     - 1.663
   * - ``clk_adc``
     - fast
     - 468
     - 0.980
     - 1.035
     - 1.086
     - 1.140
   * - ``clk_apb``
     - slow
     - 88
     - 2.976
     - 2.981
     - 2.986
     - 3.135
   * - ``clk_apb``
     - typ
     - 88
     - 1.889
     - 1.896
     - 1.902
     - 1.997
   * - ``clk_apb``
     - fast
     - 88
     - 1.319
     - 1.327
     - 1.333
     - 1.399
   * - ``clk_core``
     - slow
     - 15493
     - 2.748
     - 2.877
     - 3.135
     - 3.292
   * - ``clk_core``
     - typ
     - 15493
     - 1.724
     - 1.801
     - 2.009
     - 2.109
   * - ``clk_core``
     - fast
     - 15493
     - 1.146
     - 1.207
     - 1.392
     - 1.462
   * - ``clk_link``
     - slow
     - 41
     - 2.957
     - 2.962
     - 2.971
     - 3.120
   * - ``clk_link``
     - typ
     - 41
     - 1.902
     - 1.907
     - 1.910
     - 2.006
   * - ``clk_link``
     - fast
     - 41
     - 1.343
     - 1.348
     - 1.353
     - 1.421

The partition's own tree, from its clock pins, alone:

.. list-table:: clock insertion from the partition's pins, alone, ns (run 037)
   :header-rows: 1

   * - pin
     - corner
     - sinks
     - earliest mean
     - mean
     - latest mean
     - latest late
   * - ``clk_adc``
     - slow
     - 32
     - 1.077
     - 1.097
     - 1.133
     - 1.190
   * - ``clk_adc``
     - typ
     - 32
     - 0.692
     - 0.705
     - 0.711
     - 0.747
   * - ``clk_adc``
     - fast
     - 32
     - 0.484
     - 0.496
     - 0.500
     - 0.525
   * - ``clk_core``
     - slow
     - 2850
     - 1.572
     - 1.638
     - 1.828
     - 1.920
   * - ``clk_core``
     - typ
     - 2850
     - 0.978
     - 1.028
     - 1.120
     - 1.176
   * - ``clk_core``
     - fast
     - 2850
     - 0.655
     - 0.693
     - 0.733
     - 0.770

Resets
------

Each domain has its own active-low reset pin, and the block synchronizes
each one. Each reset must stay low for at least the length below, which
clears every clock, pipeline and handshake that it owns.

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - minimum length
   * - ``rst_core_n``
     - through two ``clk_core`` flops
     - through two ``clk_core`` flops
     - 16 ``clk_core`` cycles and 4 ``clk_adc`` cycles (0.32 us)
   * - ``rst_link_n``
     - through two ``clk_link`` flops
     - through two ``clk_link`` flops
     - 8 ``clk_link`` cycles (0.12 us)
   * - ``rst_adc_n``
     - asynchronous
     - through two ``clk_adc`` flops
     - 4 ``clk_adc`` cycles and 8 ``clk_core`` cycles (0.26 us)
   * - ``rst_apb_n``
     - asynchronous
     - through two ``clk_apb`` flops
     - 4 ``clk_apb`` cycles and 8 ``clk_core`` cycles (0.14 us)

``rst_core_n`` and ``rst_link_n`` are sampled like data, so their clocks
must run while they are low. A reset of one domain alone does this at the
ports (the interface note gives the full behaviour):

* ``rst_core_n``: ``coef_valid`` falls in the first ``clk_link`` cycle that
  sees the core reset, and a vector being sent is abandoned. APB accesses
  during the reset end with ``apb_pslverr`` high. ADC samples presented
  during the reset are lost, since the ADC side of each ring is held clear.
* ``rst_link_n``: ``coef_valid`` is low. The vector being sent is
  abandoned, and the next one carries the drop tag. The APB bus and the ADC
  inputs keep working.
* ``rst_adc_n``: samples presented during the reset are lost, and an
  acquisition in progress breaks with cause ``ADC_RESET``, which the host
  reads over APB.
* ``rst_apb_n``: an access in progress is abandoned without a response.
  After the release ``apb_pready`` stays low until the core side is idle.

``test_mode`` must be low in operation: it bypasses the synchronizers.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``adc*_data``, ``adc*_valid``
     - ``clk_adc``, at the pin
     - 1.0 ns min, 22 ns max
   * - ``coef_data``, ``coef_valid``, ``coef_ready``
     - ``clk_link``
     - 6.4 ns in and out, from the mean clock arrival
   * - ``apb_*``
     - ``clk_apb``
     - 9 ns in and out, from the mean clock arrival

In ``func`` the scan ports ``scan_in`` and ``scan_out`` take 1.43 ns
against ``clk_core``. In ``shift`` and ``capture`` every port, the resets
and the ADC inputs included, takes 8.0 ns in and out against its own
clock's mean arrival (20% of the 40 ns test clock), and the ADC inputs are
no longer taken at the pin.

The stream's ``coef_ready`` is used directly by the output register, so the
framer may drive it from logic. ``coef_valid``, ``coef_data``,
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from flops.

Scan
----

Eight mux-D scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``,
each through all five instances in floorplan order, with a lockup latch at
every instance's chain ends. They hold 16,276 scan flops in all, the 206
spare flops of release 2.2 among them (28 in each partition, 94 in the
top). The clock gates' test enables are on ``scan_en``, so every gated
flop shifts.

.. list-table:: scan chains, in shift order from ``scan_in`` (release 2.2, runs 040 and 041)
   :header-rows: 1

   * - chain
     - flops
     - ``u_probe0``
     - ``u_probe1``
     - top
     - ``u_probe2``
     - ``u_probe3``
     - lockup latches
   * - 0
     - 2,016
     - 359
     - 359
     - 580
     - 359
     - 359
     - 9
   * - 1
     - 2,022
     - 360
     - 360
     - 582
     - 360
     - 360
     - 9
   * - 2
     - 2,017
     - 359
     - 359
     - 581
     - 359
     - 359
     - 9
   * - 3
     - 2,022
     - 360
     - 360
     - 582
     - 360
     - 360
     - 9
   * - 4
     - 2,137
     - 389
     - 389
     - 581
     - 389
     - 389
     - 17
   * - 5
     - 2,022
     - 360
     - 360
     - 582
     - 360
     - 360
     - 9
   * - 6
     - 2,017
     - 359
     - 359
     - 581
     - 359
     - 359
     - 9
   * - 7
     - 2,023
     - 360
     - 360
     - 583
     - 360
     - 360
     - 9

.. list-table:: settings by mode
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - the functional clocks
   * - ``shift``
     - 1
     - 1
     - one 25 MHz test clock on all four clock pins
   * - ``capture``
     - 1
     - 0
     - one 25 MHz test clock on all four clock pins

A chain returns its pattern after exactly as many test-clock cycles as it
holds flops. The falling-edge ADC capture ranks sit ahead of rising-edge
flops in their chains.

Power
-----

The sign-off command's power check runs the sustained workload of the
testbench (the stated 140-cycle vector interval, ``test=workload``) on the
routed netlists at the typical corner in ``func``, with every pin's
activity from that simulation and no glitch power.

.. list-table:: workload power (release 2.1, run 037; release 2.0, run 032; release 1.1, run 023)
   :header-rows: 1

   * - level
     - release 2.1
     - release 2.0
     - release 1.1
     - of which, release 2.1
   * - ``fcp_probe``, each
     - 10.02 mW
     - 10.02 mW
     - 23.44 mW
     - clock network 2.43, registers 5.97, combinational 1.25, SRAMs 0.37 mW
   * - ``fcp_top``, whole
     - 72.24 mW
     - 74.82 mW
     - 143.22 mW
     - 40.08 mW in the four partitions, 5.61 mW in the top's four SRAMs,
       26.55 mW in the top's own logic (clock network 10.42, registers
       11.82, combinational 4.31 mW; release 2.0: 12.75, 11.80 and
       4.57 mW)

The clock gates make the power depend on activity more than before: a
register group below a closed gate draws no clock power, so idle phases
(no acquisition, no host writes) draw less than the workload, and a
workload with more probes substituted or more host traffic draws more.

Spare cells
-----------

From release 2.2 both levels hold clusters of spare cells in their base
layers for a later fix in metal only (specification, Spare cells and
ties): 14 clusters in each partition and 47 in the top, 20 cells each. For
the chip they change no port, pin, pin order, outline or power grid. The
spare flops sit in the scan chains, which are longer by 206 flops, and on
the ungated ``clk_core`` trees; their data inputs are held low and their
resets high, so they load 0 in capture. A fix in metal changes the
partition's Liberty views where it changes its timing, and the metal and
via masks; the base layers stay. ``ID`` bits 3:0 come from tie cells,
revision 1 in release 2.2.

Release 2.3 is revision 2 (specification, Unwrap, Revision 2) on release
2.2's base layers. For the chip it changes:

* the partition's metal and via masks, Metal2 to Metal5 and Via1 to Via4,
  and with them the top's; every front-end layer, Cont, Metal1, TopVia1
  and TopMetal1 of the partition are as in release 2.2, and the top's
  own change is two pins of the revision field moved in its lower metals;
* the partition's Liberty views: the same 402 arcs on the same pins,
  whose table values move by at most 0.010 ns at slow (the rerouted nets
  near the ports), and its GDS, netlists and parasitics;
* ``ID``, which reads revision 2.

Pins, pin order, outline, LEF, power grid, scan chains and clock trees are
release 2.2's. The partition uses 62 of its 280 spare cells, in 6 of its
14 clusters, and 218 are left for a later fix, 19 spare flops among them;
the top uses none of its 940.

Release 2.4 mends three reset crossings of revision 2 on release 2.3's
base layers (interface note, Control and Clocks and resets). For the chip
it changes:

* the metal and via masks of both levels, again Metal2 to Metal5 and Via1
  to Via4 only;
* the partition's Liberty views: the same 402 arcs, whose values move by
  at most 0.002 ns, and its GDS, netlists and parasitics;
* after ``rst_adc_n`` the first word that can start an acquisition comes 8
  to 11 ``clk_adc`` cycles after the release, so an ADC front end need not
  wait before it sends words after its own reset.

``ID`` still reads revision 2. The partition uses one more spare gate (217
left) and the top 18 of its 940 (922 left), none of them flops.

Hand-off views
--------------

``make handoff`` writes the views of release 2.2 from each level's final
database into ``build/handoff/fcp_probe/`` and ``build/handoff/fcp_top/``,
then checks them (``scripts/check_handoff.py``). The check fails when a
view is missing, empty or unexpected, when a view names a clock, mode or
pin that the routed netlist does not have, when a test mode's file does
not carry its corner's window between every two clocks, or when the LVS
netlist does not hold each cell that the GDS places, as often as it is
placed. ``make signoff`` runs it. ``make handoff-revision2`` writes and
checks release 2.3's in ``build/revision2/handoff/``, ``make
handoff-crossings`` release 2.4's in ``build/crossings/handoff/``. Releases 1.0 to 2.1
write theirs from a checkout of their tags.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``LEVEL.gds``
     - the merged GDS; the top's holds the partition four times
     - the flow's final stage, copied
   * - ``LEVEL.lef``
     - the abstract, with signal pins, supply pins and obstructions
     - ``flow/abstract.tcl`` (``write_abstract_lef``), slow session
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models on the routed tree and the extracted wires, each
       corner written in a session of its own on that corner's parasitics,
       from constraints without driving cells
     - ``flow/abstract.tcl`` (``write_timing_model``)
   * - ``LEVEL.v``
     - the routed netlist for timing, without supplies and without cells
       that have no logic function
     - the flow's final stage, copied
   * - ``LEVEL_lvs.v``
     - the LVS netlist: every cell of the GDS that has devices (logic,
       ties, antenna diodes, SRAMs, the partitions) with ``VDD`` and
       ``VSS``; the fill cells, which have no devices, are left out
     - ``flow/write_lvs_netlist.tcl`` (``write_verilog -include_pwr_gnd``),
       which reads which cells have devices from the kit's CDL
   * - ``LEVEL_rcmax.spef``, ``LEVEL_rctyp.spef``, ``LEVEL_rcmin.spef``
     - the extraction corners of sign-off: maximum RC for slow, typical,
       minimum RC for fast (capacitance 1.12, 1.00 and 0.88 times the
       extracted figure, resistance as extracted)
     - ``scripts/spef_corners.py`` on the flow's final extraction
   * - ``LEVEL_func_slow.sdc``, ``_typ``, ``_fast``, and the same for
       ``shift`` and ``capture``
     - each mode's constraints once a corner, with the port budgets
       resolved on that corner's libraries and parasitics and that
       corner's clock-pin window as inter-clock hold uncertainty (0.35,
       0.25 and 0.20 ns with the 50 ps): in ``func`` between ``clk_core``
       and ``clk_link`` only (the partition has no ``clk_link`` and no
       window in ``func``), in the test modes between every two clocks
     - ``flow/write_mode_sdc.tcl`` (``write_sdc``), one session each
   * - ``LEVEL_pins.csv``
     - every pin with its side, order along the side, layer and position
     - ``scripts/pin_order.py`` on the final DEF

Notes on the views:

* The timing netlist holds every cell with a logic function. The antenna
  diodes (795 in the top, 6 in each partition) are in the LVS netlist,
  the DEF and the GDS. The kit has no tap or decap cells in these layouts.
* The timing views' ``area`` is the sum of the cells, not the die. Take the
  outline from the LEF.
* The three SPEF files hold the same resistors and capacitors and differ
  only in their ``*C_UNIT`` header line (1.12, 1 and 0.88 pF).
* Every mode's SDCs carry each corner's own clock-pin window as
  inter-clock hold uncertainty, so a chip timing the block at fast uses
  the fast file. Up to release 2.1 ``func`` had one file with no window. A chip timing the block in its context with the real
  skew of its own tree can drop those lines and hold the skew to the
  window instead. Release 1.1's files carried the slow corner's 0.30 ns at
  every corner.
* The mode SDCs count the port budgets from the clock pin of a flop inside
  the level (``-reference_pin``), so they serve with the netlist, not with
  the timing views, which carry the budgets already.

Hold by clock pair
------------------

Flat timing of both levels' routed netlists and parasitics, with the
partition in its four instances, gives the worst hold slack of each clock
pair, mode and corner below. Pairs without a hold check (the ``func``
crossings, which are freed from hold) and pairs without paths are left
out. The one ``func`` row of ``clk_adc`` to ``clk_core`` is the scan hop
from a partition's ``clk_adc`` lockup latch to the next flop's scan input,
which carries no data with ``scan_en`` low. Modes with equal figures share
a row. ``make signoff`` writes the setup and hold of every pair to
``build/targets/flat_timing.csv``.

.. list-table:: worst hold slack by launch and capture clock, flat, ns (run 037)
   :header-rows: 1

   * - launch
     - capture
     - mode
     - slow
     - typical
     - fast
   * - ``clk_adc``
     - ``clk_adc``
     - func, shift, capture
     - +0.380
     - +0.207
     - +0.109
   * - ``clk_adc``
     - ``clk_apb``
     - shift, capture
     - +19.302
     - +19.529
     - +19.589
   * - ``clk_adc``
     - ``clk_core``
     - func
     - +2.842
     - +2.920
     - +2.932
   * - ``clk_adc``
     - ``clk_core``
     - shift, capture
     - +0.167
     - +0.095
     - +0.050
   * - ``clk_apb``
     - ``clk_apb``
     - func, shift, capture
     - +0.220
     - +0.103
     - +0.040
   * - ``clk_apb``
     - ``clk_core``
     - shift, capture
     - +0.191
     - +0.100
     - +0.050
   * - ``clk_apb``
     - ``clk_link``
     - shift, capture
     - +20.077
     - +20.030
     - +19.923
   * - ``clk_core``
     - ``clk_adc``
     - shift, capture
     - +0.415
     - +0.210
     - +0.087
   * - ``clk_core``
     - ``clk_apb``
     - shift
     - +0.398
     - +0.183
     - +0.043
   * - ``clk_core``
     - ``clk_apb``
     - capture
     - +0.399
     - +0.182
     - +0.042
   * - ``clk_core``
     - ``clk_core``
     - func, shift, capture
     - +0.093
     - +0.083
     - +0.008
   * - ``clk_core``
     - ``clk_link``
     - func
     - +0.888
     - +0.438
     - +0.192
   * - ``clk_core``
     - ``clk_link``
     - shift, capture
     - +0.588
     - +0.238
     - +0.042
   * - ``clk_link``
     - ``clk_core``
     - func
     - +0.400
     - +0.325
     - +0.198
   * - ``clk_link``
     - ``clk_core``
     - shift, capture
     - +0.297
     - +0.177
     - +0.112
   * - ``clk_link``
     - ``clk_link``
     - func
     - +0.494
     - +0.271
     - +0.135
   * - ``clk_link``
     - ``clk_link``
     - shift, capture
     - +0.239
     - +0.122
     - +0.059

The hold-fix cells take 1.44% of the partition's standard-cell area (443
cells, release 2.0's layout) and 1.29% of the top's (563 cells), against a
limit of 8% at each level (run 037). Release 2.0's top had 4.25% (2,343
cells): most were padding on paths that already met their margin, which
the release 2.1 flow no longer adds and its routed ECO takes out. Of the
top's, 387 cells serve ordinary hold in ``func`` (359 within
``clk_core``, 7 from ``clk_link`` to ``clk_core``, among them the 5 delay
cells that hold the window on the scan hops between those clocks), 53
same-clock hold in ``shift`` and 123 the window between clock pins in the
test modes (``clk_adc`` to ``clk_core`` 62, ``clk_core``
to ``clk_apb`` 39, ``clk_core`` to ``clk_link`` 16), each counted at the
scene of the least slack through it (``make clock-report``). Every
test-mode figure between two clocks is taken over the window, and each
level's own sign-off includes the window in its hold figure in the scan
modes.

The hold and insertion tables of this note are written by
``make integration-tables`` (``scripts/integration_tables.py``) from the
flat timing and clock checks of ``make signoff``, the skew window table
among them. The scan chains (from the scan shift step's chain trace) and
the power split (from the sign-off command's power check of the top) were
copied by hand.
