019: release 1.0
================

Run 019 cloned commit bc54eaf beside the locked limits, linked its
``build/`` to an empty cache folder and ran ``make signoff``, which since
that commit runs the sign-off command at the release bars (``--release``).
It rebuilt both levels from synthesis to GDS, the top's ECO included, ran
the sign-off command on each level, the project's own scripts and the
hand-off views with their check. It took 26 minutes on 12 threads, and
every step passed. The final DEFs equal those of run 018 byte for byte
(SHA-256 ``472dcd44bfa4`` for the top, ``e6229a743490`` for the partition,
which is unchanged since run 015).

Sign-off
--------

.. code-block:: text

   signoff 1.6d: fcp_probe (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fcp_probe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff 1.6d: fcp_top (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fcp_top: 31 passed; not applicable: frozen, rebuilt, faults

``signoff/pending`` is empty, so nothing stood open.

Own scripts
-----------

.. code-block:: text

   PASS fcp_probe (build/signoff/step_fcp_probe.log)
   PASS fcp_top (build/signoff/step_fcp_top.log)
   PASS equivalence (build/signoff/step_equivalence.log)
   PASS targets (build/signoff/step_targets.log)
   PASS scan_shift (build/signoff/step_scan_shift.log)
   PASS cell_counts (build/signoff/step_cell_counts.log)
   PASS reset_x (build/signoff/step_reset_x.log)
   PASS handoff (build/signoff/step_handoff.log)

* Equivalence: both routed netlists proved equal to the RTL, the top with
  its partitions compared at their pins, and the faulty top netlist
  refused.
* Targets: flat timing in 16 clock pairs, 3 modes and 3 corners with no
  miss; clocks; hold-fix share; utilization and channels; summed IR drop;
  ADC port and SRAM input reports; hold-fix cells in the north band.
* Scan shift: 8 chains, 16,066 flops, both runs (fast-corner delays, and
  the lag behind each lockup latch), and the open lockup latch refused.
* Reset: ``coef_valid``, ``apb_pready``, ``apb_pslverr`` and ``scan_out``
  known in 6,166 samples over 1,116 ``clk_core`` cycles after the last
  release, on the routed netlists.
* Hand-off: 13 views a level, each checked with no miss.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``fcp_probe``
     - ``fcp_top``
   * - sign-off setup, hold
     - +0.396, +0.023 ns
     - +0.424, +0.081 ns
   * - flat setup, hold (whole block)
     - 
     - +0.395, +0.026 ns
   * - routed cells, cell area
     - 17,400, 324,014 um2
     - 38,890, 615,722 um2
   * - die
     - 800.64 x 1,054.62 um, 844,370 um2
     - 4,913.76 x 1,228.50 um, 6,036,555 um2
   * - utilization after routing
     - 53.80%
     - 
   * - hold-fix share
     - 0.74%
     - 0.94%
   * - workload power
     - 23.4 mW
     - 143.2 mW, partitions included
   * - IR drop, VDD and VSS
     - 0.023%, 0.029%
     - 0.084%, 0.084%
   * - mutants, all and control
     - 26 of 30, 15 of 20
     - 26 of 30, 17 of 20
   * - coverage, lines and branches
     - 100%, 99.6%
     - 98.7%, 98.4%

Clocks (flat): insertion 3.050 ns on ``clk_core`` and 2.830 ns on
``clk_adc`` at slow; ``clk_core`` skew 0.308, 0.171 and 0.098 ns; the
latest ``clk_link`` sink 0.202, 0.072 and 0.019 ns from the latest
``clk_core`` sink, the means 0.013, 0.013 and 0.051 ns apart; the
partitions' ``clk_adc`` lag 0.142 to 0.195 ns at slow, 0.088 to 0.123 ns
at typical, 0.064 to 0.092 ns at fast. The integration notes carry the
tables of this run.

Not run or left out
-------------------

* The release bars leave the kit's extra DRC rules out above 10,000 cells.
  They ran on the top of runs 015 to 017 (runs/018). On this release GDS
  they were started after the run (``make drc-extra-top``). When the
  release was landed, the main decks and extra decks 1, 2, 3 and 5 had
  ended with no marker (deck logs and marker files read directly), and
  extra decks 0 and 4, which took 1 h 53 min and 2 h 25 min on the earlier
  GDS, were still running after 2 h 13 min. So the release GDS has no
  verdict of the extra rules.
* The sign-off command checks no density (the block has no fill of its
  own) and no glitch power, and its equivalence check settles 253 of the
  top's 15,461 compare points by random simulation. The project's own
  equivalence proves both routed netlists in full.
* The mutants that survive in sign-off are those judged in runs/008: at
  the top 9, 13, 19, 25, 99, 104 and 106, in the partition 5, 11, 24, 25,
  95, 96, 99, 101 and 107. Of these, 19, 104 and 106 need the partitions
  out of step, which the ports cannot make. The injection runs that reach
  them (``make bench-inject``, run 013) are not part of ``make signoff``.

As a new user
-------------

After the release run, a clean clone of commit 0b0f0cb was taken through
the README alone, as an integrator would: link ``build/``, run
``make handoff``, read the views and the integration notes. The build took
4 minutes 54 s on 8 threads and gave the same final DEFs (``472dcd44bfa4``,
``e6229a743490``), and the views' check passed at both levels with 13
files each. What was missing or unclear, and what followed (commit
12c02c3 unless stated):

.. list-table::
   :header-rows: 1

   * - finding
     - done
   * - The 0.4 ns ``clk_core`` to ``clk_link`` budget read as a window for
       the chip, while the block's hold between them is +0.158 and +0.187
       ns at fast.
     - The notes give the skew allowed between clock pins by mode and
       corner, from the flat hold table; the 0.4 ns is the block's own.
   * - No skew limit for the one test clock on four pins in the scan modes.
     - Same table: ``clk_core`` may trail ``clk_adc`` by 0.026 ns at fast.
       Listed in the README as a weakness for the chip.
   * - Insertion in the text (late arrival) and in the tables (mean of
       early and late) disagreed, and the Liberty clock-tree arcs differ
       again.
     - Each figure now says which arrival it is, and that the port budgets
       count from the mean. No late-arrival column was added.
   * - Tables without a source in runs/.
     - The notes say which tables the script writes and which were copied
       from which step of this run.
   * - The power split did not add up (49.5 mW for the top's own logic).
     - Corrected to 43.8 mW (clock, sequential and combinational groups
       of the power check); the recorded power was renewed (below).
   * - A ``func`` hold row between asynchronous clocks.
     - Explained: a scan hop through a lockup latch inside a partition.
   * - Port budgets of the scan ports and of the scan modes were missing.
     - Added.
   * - tools/README.rst gave the scan chains of run 012.
     - Renewed from this run (commit e0158d5).
   * - The hand-off netlist has no antenna diodes (795 in the top).
     - Stated in the notes and the README. Not changed: an LVS netlist
       must add them from the DEF.
   * - The README assumed the sign-off command's SDC helper, ``python3``,
       the thread count and the build link without saying so, and gave 15
       minutes for ``make handoff``.
     - A quick start and these needs are in the README, with the measured
       five minutes.
   * - Supply straps described as "over the whole die", and nothing on
       the abstract's blockage.
     - Straps, direction, pitch, the split strap and the blockage of every
       layer are described.
   * - Terms before their definitions ("flat", "release bars").
     - Defined in the README.
   * - Liberty ``area``, SPEF corners by ``*C_UNIT`` and SDC reference pins.
     - Each stated under the hand-off views.

One more fault was found in this run's own log: the scan shift summary
line listed the chain order lines among the chain lengths. Its verdict did
not read them. Commit e0158d5 prints the lengths alone, a change to a
tool script after the release commit that alters no result.

The recorded power of the top still held run 015's 144.78 mW, within the
record check's 2% of this run's 143.22 mW. It was renewed from this run's
build with ``signoff run signoff/fcp_top.toml --only power --record``.

Run 020: the tagged commit
--------------------------

Run 020 repeated ``make signoff`` in a clean clone of commit 1a724d3, which
is tagged ``release-1.0`` and differs from bc54eaf only in documents, run
records, the renewed recorded power and the scan shift summary line. It
took 25 minutes, every step passed, and the final DEFs are again
``472dcd44bfa4`` and ``e6229a743490``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fcp_probe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fcp_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS fcp_probe (build/signoff/step_fcp_probe.log)
   PASS fcp_top (build/signoff/step_fcp_top.log)
   PASS equivalence (build/signoff/step_equivalence.log)
   PASS targets (build/signoff/step_targets.log)
   PASS scan_shift (build/signoff/step_scan_shift.log)
   PASS cell_counts (build/signoff/step_cell_counts.log)
   PASS reset_x (build/signoff/step_reset_x.log)
   PASS handoff (build/signoff/step_handoff.log)
   scan_shift: 8 chains of 1989, 1994, 1993, 2114, 1993, 1994, 1993, 1996 flops, 16066 scan flops
