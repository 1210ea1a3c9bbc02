005: partition scan, clock tree, routing and first sign-off
===========================================================

We took ``fcp_probe`` from its placed database through scan stitching, the
clock tree, global and detailed routing and the GDS, wrote its views for the
top, and ran the whole sign-off once on the result. ``make views-probe``
runs every stage (``cts-probe``, ``groute-probe``, ``route-probe``,
``final-probe``, then the views). Each stage after placement took a few
seconds on 8 threads, and the whole partition from floorplan to views took
under a minute.

Scan chains
-----------

The chains are stitched by place in the global placement's hook, so
``make equiv-probe`` proves the stitched netlist. The clk_core flops are
taken in a snake over 50 um columns and cut into eight chains. The 30
clk_adc flops of the ring's write side form one stretch in chain 4, between
two lockup latches (``sg13g2_dllrq_1``, reset tied high): ``scan_lockup_core``
on clk_core ahead of the stretch and ``scan_lockup_adc`` on clk_adc behind
it. Every chain starts and ends on a clk_core flop, and no synchronizer's
first stage drives a port or a latch. Each scan port has a buffer beside its
chain's end. The scan_en tree stands from placement, within the fanout
limit of 8.

.. list-table::
   :header-rows: 1

   * - chain
     - cells
     - clock changes
   * - 0 to 3, 5 to 7
     - 355 or 356
     - none
   * - 4
     - 388
     - clk_core to clk_adc after place 166, back to clk_core 32 places on

``make equiv-probe`` passed on the stitched netlist (``Verdict:
EQUIVALENT (exit 0)``, with scan_en held at 0), and ``make
test-equiv-fault`` still refused its changed and2.

The specification's Test section asks for a lockup latch at each instance's
chain ends. We left those out. Both neighbours of a chain end are clk_core
flops, and the port budgets (0 ns least delay at the mean clock arrival, in
and out) carry the boundary's hold to the top, which times it against the
partition's views. A latch at ``scan_out`` would launch on the falling edge
and, by hand estimate, miss the 4.3 ns output budget in func by about
1.3 ns. This is a departure from the specification and stays open until the
top has timed its chain hops.

Clock tree
----------

The tree is built with clusters of 8, buffers at most 160 um apart and a
skew bound of 0.2 ns. Behind it the constraints are read again, so that
the port budgets follow the tree, and setup and hold are repaired at slow
and fast. The clk_core tree took 549 buffers in 15 levels, the clk_adc tree
47 in 12 levels, which brings clk_adc to within 0.1 ns of clk_core. Arrivals
after routing, from ``reports/fcp_final.rpt`` (extracted, mean of early and
late, ns):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - flops and latch
     - mean
     - spread
     - SRAM clock pins
   * - clk_core
     - slow
     - 2,848
     - 1.133
     - 1.105 to 1.265
     - 1.250
   * - clk_core
     - fast
     - 2,848
     - 0.490
     - 0.480 to 0.539
     - 0.528
   * - clk_adc
     - slow
     - 31
     - 1.050
     - 1.023 to 1.076
     - 1.064
   * - clk_adc
     - fast
     - 31
     - 0.460
     - 0.447 to 0.470
     - 0.467

Sign-off read a clock latency of 1.183 ns (clk_core at slow), 0.178 ns of
clock skew, 0.151 ns of port skew and 50.6 ps of clock slew.

Routing
-------

The first global route, with the layer adjustments of 0.65 on Metal2 and
0.5 on Metal3, overflowed by 78 tracks on 60 gcell edges. They lay on
Metal3 at the west mouth of the channel between the two SRAMs (x 88 to
120 um, y 880 to 913 um), where the ring's words enter. Lowering Metal3 to
0.3 left 10, and Metal2 at 0.55 with Metal3 at 0.15 left none. The first
try gave the adjustments at the floorplan, where the placer reads them too
and a later change reaches the router only through a new floorplan. They
now stand in the global route's own hook.

.. list-table:: global route, probe partition
   :header-rows: 1

   * - Metal2
     - Metal3
     - overflow (tracks)
   * - 0.65
     - 0.5
     - 78
   * - 0.65
     - 0.3
     - 10
   * - 0.65
     - 0.15
     - 1
   * - 0.55
     - 0.15
     - 0

Fill cells (``sg13g2_fill_1`` and ``_2``, no decap) went in ahead of
detailed routing. The router began with 392 violations and ended at 0 in
its sixth pass. Antenna repair added 7 diodes in all, and check_antennas
then found nothing.

Hold into the SRAMs' address pins lost about 0.1 ns from the global route's
estimate to the extracted routing. With the platform's margin of 0.1 ns the
final fast hold was +0.043 ns, and with 0.15 ns (now the partition's
setting) +0.050 ns, for 68 more cells.

Result
------

.. list-table:: probe partition, run 005; setup and hold WNS in ns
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
     - 16,442
     - 1,768
     - 314,076
     - +0.470
     -
     -
     -
     - 0.0995
   * - detailed placement
     - 16,580
     - 1,907
     - 315,098
     - +0.036
     -
     -
     -
     -
   * - clock tree
     - 17,129
     - 2,178
     - 324,192
     - +0.048
     - +1.277
     - +0.366
     - +0.150
     -
   * - global route
     - 17,197
     - 2,234
     - 324,199
     - +0.196
     - +1.274
     - +0.340
     - +0.150
     - 0 tracks
   * - final (extracted)
     - 17,201
     - 2,234
     - 324,221
     - +0.242
     - +1.279
     - +0.175
     - +0.050
     - 0
   * - sign-off
     - 17,201
     -
     - 324,221
     - +0.167
     - +1.293
     - +0.207
     - +0.030
     - 0

TNS was 0 at every stage and corner. Placement timing is at slow with ideal
clocks. Cells leave out fill, and buffers count every ``*buf*`` cell, the
596 clock buffers among them. Cells and SRAMs fill 60.9% of the core. See
``doc/img/fcp_probe_routed.png`` for the routed partition (this run).

Sign-off
--------

We ran ``signoff run signoff/fcp_probe.toml -j 8`` once, with the IHP
decks' extra rules in (``extra_rules`` was not set). The verdict is FAIL:
27 checks passed, ``record`` failed and ``mutants`` is open::

    PASS  slack        63 of 63 items passed, 136 s
    OPEN  mutants      1 of 2 items passed, 524 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (3 others proved equivalent)
    PASS  drc          3 of 3 items passed, 847 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fcp_probe: run once with --record, and commit it
    SIGNOFF FAIL fcp_probe (not signed off): 27 passed; failed: record; open: mutants

.. list-table::
   :header-rows: 1

   * - check
     - item
     - figure
     - cause
   * - record
     - run
     - no row
     - this run was made without ``--record``, so ``runs/signoff.csv`` has
       no figures for the partition to compare against
   * - mutants
     - all
     - 20 of 30 caught (67%, bar 85%)
     - the bench misses the threshold's top bit, a flush in mid-word,
       unreset frequency words, the reset bypass in test mode and the
       return from substitution at probes 2 and 3

Both stand in ``signoff/pending``. Timing, electrical, clocks, crossings,
equiv, rtl, gatesim, antenna, routing, drc, lvs, power (24.3 mW) and IR
drop (0.03%) passed.

Unchecked
---------

* The chains were not flushed in simulation, and sign-off does not trace
  them. The equivalence checks compare functional mode only.
* In func the scan hops between clk_core and clk_adc are timed at the
  nearest edges that the timer finds (STA-1010, no common period). They
  carry no data there and met, but the figure depends on that choice of
  edges.
* Hold at fast is +0.030 ns at sign-off, on SRAM address pins.
* The views in ``build/fcp_probe/views/`` come from the final database, one
  session a corner, but the top has not been run against them.
* Sign-off checked no density rules, and did not search the shift mode for
  crossings.
