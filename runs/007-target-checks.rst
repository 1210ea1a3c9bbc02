007: target checks of the routed levels
=======================================

We added the checks of the specification's targets that sign-off does not
make, and ran them on the routed partition of run 005 and on the routed
top. Flow tools, section Target checks, lists the targets and what each
reads. Every check also refuses its bad input in ``make test-targets``.

The layouts and files read:

* partition: ``build/fcp_probe/final.def`` (SHA-256 ``02f0e22bac5e``), and
  the netlist, parasitics and ``report.json`` of its whole sign-off run of
  run 005;
* top: ``build/fcp_top/final.def`` (SHA-256 ``4fad03f66275``), and the
  netlist and parasitics of the top's whole sign-off run on that DEF, in
  ``build/signoff/fcp_top/``.

Flat timing links both levels' final netlists at the top and reads the top's
parasitics, then the partition's under each of ``u_probe0`` to ``u_probe3``,
in one session a mode and corner. All nine sessions took under 30 s, four
at a time. Every driver with loads had parasitics. The 298 without them
drive nothing (unused SRAM outputs, ``apb_paddr[1:0]`` and two cell
outputs).

Results
-------

.. list-table:: targets against results, run 007
   :header-rows: 1

   * - target
     - limit
     - partition
     - top or flat
   * - insertion, ``clk_core``, slow
     - under 5.1 ns
     - 1.401 ns
     - 3.687 ns
   * - insertion, ``clk_adc``, slow
     - under 5.1 ns
     - 1.160 ns
     - 3.297 ns
   * - ``clk_core`` skew across five instances
     - 0.6 ns
     - 0.178 ns (one instance)
     - 0.589 ns slow, 0.333 typical, 0.209 fast
   * - ``clk_core`` to ``clk_link`` insertion
     - within 0.4 ns
     -
     - 0.107 ns slow, 0.067 typical, 0.024 fast
   * - flat setup, every mode and corner
     - 0 ns or more
     - +0.167 ns (own constraints)
     - +0.167 ns
   * - flat hold, every mode and corner
     - 0 ns or more
     - +0.029 ns (own constraints)
     - -0.208 ns, 18 misses in shift and capture: **miss**
   * - hold-fix cells per level
     - under 8% of cell area
     - 0.54% (159 cells)
     - 0.79% (462 cells)
   * - partition utilization after routing
     - 54%
     - 52.0%
     -
   * - channels between partitions
     - 25 um at most
     -
     - 24.96 um, all six
   * - static IR drop per rail, summed
     - 3%
     - 0.022% VDD, 0.030% VSS
     - 0.043% VDD, 0.034% VSS; sums 0.064% and 0.064%

Insertion is the late arrival at a flop or SRAM clock pin. Skew and the
match take the mean of early and late. Lockup latches are listed apart. The
partition's figures come from its own sessions (``check-clocks-probe``),
which agree with sign-off's clock latency (1.183 ns) and skew (0.178 ns) of
run 005.

The ``clk_core`` skew of 0.589 ns at slow leaves 11 ps. It runs from the
fit engine's ``u_fit.matrix_word[12]`` (2.923 ns) to the boundary flop
``g_group[2].u_port.sts_loop_max[4]`` of group 2 (3.512 ns).

Clocks
------

.. list-table:: mean insertion of flops and SRAM pins by level, flat, ns
   :header-rows: 1

   * - clock
     - corner
     - top
     - ``u_probe0`` to ``u_probe3``
     - latest sink
   * - ``clk_core``
     - slow
     - 3.070
     - 3.114 to 3.333
     - 3.512
   * - ``clk_core``
     - typical
     - 1.951
     - 1.989 to 2.117
     - 2.194
   * - ``clk_core``
     - fast
     - 1.333
     - 1.369 to 1.447
     - 1.483
   * - ``clk_adc``
     - slow
     - 3.054
     - 2.929 to 3.035
     - 3.140
   * - ``clk_link``
     - slow
     - 3.064
     -
     - 3.066
   * - ``clk_apb``
     - slow
     - 3.084
     -
     - 3.087

The four clocks now have about the same mean insertion, 3.03 to 3.17 ns at
slow, below the plan's target of about 3.8 ns. ``u_probe2`` sits behind
``u_probe0`` and ``u_probe1`` on ``clk_core`` by 0.20 ns at slow, 0.13 ns
at typical and 0.08 ns at fast.

Flat timing
-----------

Setup includes recovery and hold includes removal. The worst of each mode
and corner over all clock pairs:

.. list-table:: worst slack, flat, ns
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.167
     - +0.926
     - +1.302
     - +0.207
     - +0.092
     - +0.030
   * - shift, capture
     - +3.490
     - +6.288
     - +7.796
     - -0.208
     - -0.112
     - -0.059

The worst setup at slow is the partition's SRAM read path into
``u_ring.word``, as in the partition's own sign-off.

The worst hold slack by clock pair, for the hand-off. Shift and capture gave
the same figures. Pairs with no hold check (the ``func`` crossings, which
are freed from hold) and pairs with no paths are left out.

.. list-table:: worst hold slack by launch and capture clock, flat, ns
   :header-rows: 1

   * - launch
     - capture
     - mode
     - slow
     - typical
     - fast
   * - ``clk_adc``
     - ``clk_adc``
     - func
     - +0.207
     - +0.092
     - +0.030
   * - ``clk_adc``
     - ``clk_adc``
     - shift, capture
     - +0.207
     - +0.092
     - +0.029
   * - ``clk_adc``
     - ``clk_core``
     - func
     - +2.910
     - +2.991
     - +3.010
   * - ``clk_adc``
     - ``clk_core``
     - shift, capture
     - -0.208
     - -0.112
     - -0.052
   * - ``clk_adc``
     - ``clk_apb``
     - shift, capture
     - +20.068
     - +20.038
     - +19.965
   * - ``clk_apb``
     - ``clk_apb``
     - func
     - +0.458
     - +0.261
     - +0.142
   * - ``clk_apb``
     - ``clk_apb``
     - shift, capture
     - -0.023
     - -0.048
     - -0.059
   * - ``clk_apb``
     - ``clk_core``
     - shift, capture
     - +0.234
     - +0.121
     - +0.083
   * - ``clk_apb``
     - ``clk_link``
     - shift, capture
     - +20.386
     - +20.251
     - +20.101
   * - ``clk_core``
     - ``clk_adc``
     - shift, capture
     - +0.095
     - +0.002
     - -0.037
   * - ``clk_core``
     - ``clk_apb``
     - shift, capture
     - +0.183
     - +0.103
     - +0.024
   * - ``clk_core``
     - ``clk_core``
     - func
     - +0.226
     - +0.141
     - +0.080
   * - ``clk_core``
     - ``clk_core``
     - shift, capture
     - +0.067
     - +0.027
     - +0.003
   * - ``clk_core``
     - ``clk_link``
     - func, shift, capture
     - +0.668
     - +0.369
     - +0.190
   * - ``clk_link``
     - ``clk_core``
     - func
     - +0.602
     - +0.386
     - +0.219
   * - ``clk_link``
     - ``clk_core``
     - shift, capture
     - +0.858
     - +0.488
     - +0.299
   * - ``clk_link``
     - ``clk_link``
     - func
     - +0.429
     - +0.247
     - +0.144
   * - ``clk_link``
     - ``clk_link``
     - shift, capture
     - +0.030
     - -0.003
     - -0.031

``make flat-timing`` writes the whole table, setup included, to
``build/targets/flat_timing.csv``. The misses, with the worst path of each
(shift and capture alike):

.. code-block:: text

   hold  clk_adc  -> clk_core  slow -0.208 typ -0.112 fast -0.052  u_probe2/u_ring.write_gray[5] -> u_probe2/u_ring.g_pointer_sync[5].u_sync.stage1
   hold  clk_apb  -> clk_apb   slow -0.023 typ -0.048 fast -0.059  rst_apb_n -> u_reset_apb.stage1 RESET_B
   hold  clk_core -> clk_adc   fast -0.037                         scan_lockup_6_2 -> g_group[3].u_rank.word_data[60] SCD
   hold  clk_link -> clk_link  typ -0.003 fast -0.031              rst_link_n -> u_reset_link.stage1

The last three lie in the top, on its reset pins and a lockup latch, in
the test modes only. The top's whole sign-off run, on the partition's
views, fails on the same reset pins: removal from ``rst_apb_n`` at
-0.020, -0.043 and -0.053 ns (flat -0.023, -0.048 and -0.059), and hold
from ``rst_core_n`` into ``u_reset_core.stage1`` at -0.027, -0.035 and
-0.045 ns, where the flat run finds +0.067, +0.027 and +0.003 ns. The port
budgets follow the mean clock arrival, which the flat run takes over the
partitions' registers as well, about 0.1 ns later than over the top's
alone. Sign-off's figures are the ones that count for the top.

The ``clk_adc`` to ``clk_core`` miss lies inside the partitions, worst in
``u_probe2``, and is seen only flat. In the test modes the ring's Gray
pointer is timed into its synchronizer as an ordinary path. Timed alone
with its own constraints (``make flat-timing-probe``), where both clocks
start at its pins, the partition has +0.278 ns there at slow. At the top,
``clk_adc`` reaches ``u_probe2`` 0.39 ns ahead of its ``clk_core`` (2.943
against 3.333 ns at slow), which turns that into -0.208 ns.

Earlier layouts
---------------

The checks ran first on two earlier routed layouts of the top, with the
netlist and parasitics of sign-off runs limited to timing
(``TOP_SIGNOFF=build/signoff/fcp_top_timing``). On ``50539bf9b352`` the
``clk_link`` sinks sat 1.755 ns ahead of ``clk_core`` at slow and the
``clk_apb`` sinks 2.8 ns ahead, and flat hold in the test modes reached
-2.313 ns. On ``4a7ccc81250c``, after the top's tree was balanced, every
clock check passed and flat hold reached -0.189 ns. On the first of them,
where a worst path lay in the top, sign-off's own timing of the top on the
partition's views gave the same slack within 0.046 ns.

IR drop
-------

``make check-ir`` reads the drop of each rail from the ``ir`` check of both
whole sign-off runs:

.. code-block:: text

     rail        fcp_probe        fcp_top    sum_pct
   PASS VDD            0.0217         0.0428     0.0644 (at most 3)
   PASS VSS            0.0297         0.0338     0.0636 (at most 3)

Each level's drop is taken with ideal supplies at its own pins, so the sum
stands in for the partition's drop on top of the top's grid at the
partition's pins. The two worst points need not lie over each other, which
makes the sum an upper bound.

Unchecked
---------

* The partition's crossing exceptions are repeated in
  ``scripts/flat_timing.tcl`` under each instance path, since the top's
  constraints do not reach inside the partitions. They are not checked
  against the partition's constraints.
* Skew is the spread of all flops and SRAM pins of a clock, not the skew
  between launching and capturing registers.
* The top's layout was still being worked on. These figures hold for the
  DEF named above only.
