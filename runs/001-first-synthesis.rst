001: first synthesis and the MAC column count
=============================================

We synthesized both levels with ``tools/synth.tcl`` as soon as the RTL
elaborated, at ``MAC_COLUMNS`` = 6, and then the top at 5 and 7 with the
parameter overridden in synthesis only (``make synth-top-sweep``). The
partition and the C = 6 top ran against scratch constraints (``clk_core``
7.142 ns, ``clk_adc`` 49.99 ns, ``clk_apb`` 20 ns, ``clk_link`` 14.284 ns),
the C = 5 and C = 7 tops against the project's constraints. Counts leave
out the SRAMs and the black-box partitions. The registers are kept under
their RTL names, which costs some area against a free register policy.

.. list-table::
   :header-rows: 1

   * - level
     - C
     - cells
     - registers
     - cell area (um2)
   * - ``fcp_probe``
     - 
     - 14,509
     - 2,876
     - 254,637
   * - ``fcp_top``
     - 5
     - 29,628
     - 4,537
     - 453,380
   * - ``fcp_top``
     - 6
     - 32,153
     - 4,630
     - 481,433
   * - ``fcp_top``
     - 7
     - 34,369
     - 4,723
     - 513,230

The plan was 14,000 a partition and 19,000 for the top. The partition is
close to it, and the top is 70% over it at C = 6. Flops dominate both: they
are 55% of the partition's area and 47% of the top's.

Placed cells in all
-------------------

Placement (runs 002 and 003) added scan twins, port buffers and repair
buffers. The partition went from 14,336 to 16,565 cells and the top from
32,300 to 37,180 (a factor of 1.151). Only C = 6 was placed; the C = 5 and
C = 7 rows below take the top's factor from C = 6.

.. list-table::
   :header-rows: 1

   * - C
     - four partitions
     - top
     - in all
     - against 75,000
   * - 5
     - 66,260
     - about 34,100
     - about 100,400
     - +34%
   * - 6
     - 66,260
     - 37,180
     - 103,440
     - +38%
   * - 7
     - 66,260
     - about 39,600
     - about 105,800
     - +41%

C = 5 comes nearest, and no column count reaches the plan: the four
partitions alone take 66,260 of the 75,000. The top at C = 5 saves about
3,000 cells, and the rest has to come from the RTL (register count of the
top's send buffer and history path, and of the partition's CIC state).

Floorplan numbers
-----------------

``flow/floorplan.py`` holds the derivation. In short, the partition's
254,637 um2 plus 14.5 um2 of scan a flop, plus 15% for the tree and repair,
is 340,800 um2 after routing, and at 54% that needs 631,200 um2 of free core.
With the SRAM pair and its halos that is a die of 800.64 x 1,081.08 um, as
planned. The top's die is 4,721.76 x 1,175.58 um. Its own logic at C = 6
comes to about 631,000 um2 after routing, on 1,343,000 um2 of free core
(fit region, north band and south spine), which is 47%.

Not checked here: timing of the synthesized netlists beyond the
synthesizer's own estimate, which called the top's clock missed by 0.67 ns
on a path into a black-box partition pin whose timing it can only guess.
