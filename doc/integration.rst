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

The block and partition GDS, LEF, Liberty per corner, netlist, SPEF and the
SDC of the three modes are built by ``make`` into ``build/``. Only the
partition's placed views exist so far (``make abstract-probe``); the routed
views come with the first full pass, and their Liberty will be written one
corner per session so that the fast view carries the fast clock-to-output.
