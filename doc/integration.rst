Integration notes
=================

Dongola-FCP sits in a 4:1 strip between the ADC front end to the north and
the link framer to the south. These notes say what the chip around it must
provide. Ports and registers are in the interface note, and the timing
budgets in the specification.

Placement and pins
------------------

* The ADC groups enter on the north edge, ``adc0_`` to ``adc3_`` each above
  its own partition (``u_probe0`` to ``u_probe3`` from west to east), with
  ``clk_adc`` at the north centre.
* ``clk_core``, ``clk_link``, ``clk_apb``, the ``coef_`` stream, the ``apb_``
  bus, the resets and the scan ports are at the south centre.
* Signals use Metal1 to Metal5. The block's supply pins are TopMetal2 straps
  over the whole die, so the chip grid joins it from above.

Clocks
------

* ``clk_core`` (140 MHz) comes from a pad. ``clk_link`` must be that clock
  divided by two at chip level, with its rising edges on ``clk_core`` rising
  edges, because the block times paths between them both ways and has no
  synchronizer there. The chip's divider output and the ``clk_core`` pad
  path must match within the block's 0.4 ns insertion budget between the two.
* ``clk_adc`` is the ADC front end's forwarded clock. The ADC inputs are
  budgeted at the pin: 22 ns after the rising edge at most, 1.0 ns at least.
  The block captures them on the falling edge, so the front end needs no
  delay matching beyond these figures.
* ``clk_apb`` (50 MHz) is asynchronous to the others.
* In the scan modes one 25 MHz test clock must drive all four clock pins.

Resets
------

Each domain has its own active-low reset pin, and the block synchronizes
each one. The minimum lengths are in the interface note. ``rst_core_n`` and
``rst_link_n`` are sampled like data, so their pins need a clock running
while they are asserted. ``test_mode`` must be low in operation: it bypasses
the synchronizers.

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

The stream's ``coef_ready`` is used directly by the output register, so the
framer may drive it from logic. ``coef_valid``, ``coef_data``,
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from flops.

Hand-off views
--------------

``make handoff`` writes the views of each level from its final database
into ``build/handoff/fcp_probe/`` and ``build/handoff/fcp_top/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the merged GDS; the top's holds the partition's four times
   * - ``LEVEL.lef``
     - the abstract, with pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models on the routed tree and its extracted wires, each corner
       written in a session of its own, from constraints without the
       driving cells, so that the fast view carries the fast clock-to-output
   * - ``LEVEL.v``, ``LEVEL.spef``
     - the routed netlist and the flow's extraction (one RC corner)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - the constraints of each mode, with the port budgets resolved on the
       routed tree at the slow corner
   * - ``LEVEL_pins.csv``
     - the pin order, side by side, with layer and position

Hold by clock pair
------------------

Flat timing of both levels' routed netlists and parasitics, with the
partition in its four instances, gives the worst hold slack of each clock
pair, mode and corner below. Pairs without a hold check (the ``func``
crossings, which are freed from hold) and pairs without paths are left
out. Setup is in ``build/targets/flat_timing.csv``.

.. list-table:: worst hold slack by launch and capture clock, flat, ns (run 015)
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
     - +0.429
     - +0.257
     - +0.146
   * - ``clk_adc``
     - ``clk_apb``
     - shift, capture
     - +20.167
     - +20.102
     - +20.012
   * - ``clk_adc``
     - ``clk_core``
     - func
     - +3.720
     - +3.434
     - +3.250
   * - ``clk_adc``
     - ``clk_core``
     - shift, capture
     - +0.194
     - +0.093
     - +0.040
   * - ``clk_apb``
     - ``clk_apb``
     - func
     - +0.427
     - +0.237
     - +0.136
   * - ``clk_apb``
     - ``clk_apb``
     - shift, capture
     - +0.365
     - +0.193
     - +0.102
   * - ``clk_apb``
     - ``clk_core``
     - shift, capture
     - +0.421
     - +0.240
     - +0.164
   * - ``clk_apb``
     - ``clk_link``
     - shift, capture
     - +20.282
     - +20.179
     - +20.053
   * - ``clk_core``
     - ``clk_adc``
     - shift, capture
     - +0.404
     - +0.222
     - +0.114
   * - ``clk_core``
     - ``clk_apb``
     - shift
     - +0.665
     - +0.372
     - +0.180
   * - ``clk_core``
     - ``clk_apb``
     - capture
     - +0.658
     - +0.369
     - +0.178
   * - ``clk_core``
     - ``clk_core``
     - func, shift, capture
     - +0.370
     - +0.202
     - +0.113
   * - ``clk_core``
     - ``clk_link``
     - func, shift, capture
     - +0.606
     - +0.345
     - +0.164
   * - ``clk_link``
     - ``clk_core``
     - func
     - +0.477
     - +0.325
     - +0.203
   * - ``clk_link``
     - ``clk_core``
     - shift, capture
     - +0.629
     - +0.374
     - +0.249
   * - ``clk_link``
     - ``clk_link``
     - func
     - +0.462
     - +0.267
     - +0.150
   * - ``clk_link``
     - ``clk_link``
     - shift, capture
     - +0.294
     - +0.162
     - +0.080

The hold-fix cells take 0.74% of the partition's standard-cell area (231
cells) and 0.75% of the top's (430 cells), against a limit of 8% at each
level (run 015). The top's north band, which holds the ADC capture ranks,
has 13 of them. Each level's own sign-off, the top on the partition's
views, reads its worst hold as +0.023 ns (partition) and +0.089 ns (top,
run 015).
