Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second review of the
same kind followed later. Each finding below gives the failing case, its
severity, the change to the plan, and the bench run or flow run that covers
it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The raw phase of sample 0 waited for a prediction that needs c[0],
       which needs sample 0, so every start and break deadlocked.
     - high
     - Sample 0 is unwrapped against a zero prediction, and the
       extrapolation restarts with c[n-1] = c[n].
     - bench ``start``: first three vectors from reset and after a restart
       against the model, loop latency of sample 0
   * - DR-2
     - Each partition's pointer synchronizer can deliver a word a cycle
       apart, so a start in that cycle made partitions decimate from
       different words, 1 us apart, for the whole acquisition.
     - high
     - The start is crossed into ``clk_adc`` once, in the top, and travels
       with the words as a marker. The partition records the marked word's
       ring address and starts reading there. Sample numbers ride on
       ``phs_`` and ``prd_`` and the top compares them.
     - bench ``start`` (starts at many ``clk_core`` phases) and
       ``valid_mismatch``; with ``FCP_INJECT``, ``dr2_sweep`` (one
       partition a cycle behind, 21 start phases, all in step) and
       ``sample_mismatch`` (break raised), run 013
   * - DR-3
     - Two ``clk_adc`` cycles of ``rst_adc_n`` lost about four words while
       the NCO, CIC and unwrap ran on, stepping every phase with no status.
     - high
     - An ADC-side reset, a ring overflow or a sample-number mismatch is an
       acquisition break: flush, sticky cause, wait for a new start, first
       vector tagged.
     - bench ``adc_reset``; from release 2.4 ``start_adc_reset`` (a
       ``START`` across an ADC reset, run 045)
   * - DR-4
     - A host access pending in the core completed after ``rst_apb_n``, and
       its acknowledge was taken for the next access.
     - high
     - The core side drops an access whose request falls before its
       acknowledge; after reset the APB side waits for the core side to be
       idle.
     - bench ``apb_reset``; from release 2.4 ``core_reset_read`` and the
       held data check (``make crossings-held-resets``, run 045)
   * - DR-5
     - With a registered ``coef_ready`` a one-cycle drop lost a word; a
       70 us stall wrapped the 64-vector queue and full read as empty.
     - high
     - ``coef_ready`` acts directly on the output register (see R2-3);
       whole vectors are dropped, counted and tagged; the loop never waits
       for the stream.
     - bench ``backpressure``
   * - DR-6
     - ``clk_adc`` is forwarded with the data, so the 1.0 ns minimum input
       delay is at the pin; timed from the capture rank's own clock the
       hold check hid a -3.0 ns slack.
     - high
     - Inputs timed at the pin; each group captured on the falling edge of
       ``clk_adc`` in a rank in the top's north band.
     - min and max delay reports from the ADC ports at slow and fast in
       ``func`` and ``capture`` (``make port-reports``, run 011): worst
       setup +3.911 ns at slow and +2.563 ns at fast in ``func`` (the plan
       had 4.7 and 3.1 ns for a 3.8 ns tree; the ranks' tree is 3.0 ns), hold
       +22.985 ns or more, every one of the 260 inputs captured on the
       falling edge; 17 hold-fix cells in the north band (0.57% of its
       cell area)
   * - DR-7
     - A 0.8 ns early SRAM clock broke the skew and ``clk_link`` match
       targets, and DIN hold still failed.
     - medium
     - SRAM clock pins balanced with the flops, any offset within 0.3 ns;
       SRAM input hold repaired with delay cells.
     - skew over all ``clk_core`` sinks with SRAM pins at three corners:
       0.549 ns at slow, 0.325 typical, 0.206 fast (run 011); the
       partition's SRAM clock pins sit within 0.12 ns of their flops' mean
       (run 005); min-delay reports to every SRAM's DIN and ADDR at slow
       (run 011): top SRAMs A_DIN +0.344 ns and A_ADDR +0.599 ns,
       partition SRAMs A_ADDR +0.207 ns and B_ADDR +0.441 ns (+0.029 ns on
       A_ADDR at fast)
   * - DR-8
     - 775 x 1,010 um partitions reached 58 to 61% routed, and the stack of
       band, partitions and spine filled the die height with no margin.
     - medium
     - Floorplan re-derived from the first synthesis count and from routed
       cell area.
     - floorplan check in CI (``scripts/check_floorplan.py``); routed
       partition utilization 52.0% (run 007); the top's spine needed 34
       rows, so the die is 1,254.96 um high (run 006)
   * - DR-9
     - A swap in mid-acquisition mixed the new P with the old fit, leaving
       0.58 turn on the worst probe, past the unwrap limit, for good.
     - medium
     - The first vector fitted with a new set restarts the extrapolation;
       a margin alarm flags large corrections.
     - bench ``swap``
   * - DR-10
     - Writes to the next set issued while a swap was pending landed in the
       set about to go active; with no acquisition no swap ever happened.
     - medium
     - A pending swap holds shadow-set accesses with ``apb_pready`` low;
       with no pass in progress the swap is immediate.
     - bench ``swap``
   * - DR-11
     - With ``clk_adc`` at 50 ns the vector interval reads 140.017 cycles
       whatever the design does.
     - low
     - The constraints and the workload run ``clk_adc`` at 49.99 ns, so the
       interval is 139.99 cycles and a late vector shows.
     - bench ``workload`` (``FIGURE vector_cycles``)
   * - DR-12
     - W and P shared a matrix word at C = 6, so the P pass took 44 reads.
     - low
     - W and P each start on a word boundary; two sets fit in 208 words at
       C = 5.
     - bench ``workload`` (``FIGURE loop_cycles``)
   * - DR-13
     - With a square full-rank P, a probe on its prediction follows its own
       straight line, and a later field step leaves it many turns wrong.
     - noted
     - No change to the rule. The probe is flagged in status and in the
       stream tag; for a lasting decay the host swaps to a set that weights
       it zero.
     - bench ``subst``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A probe substituted in sample 0 returns in sample 1 with a 0.45 turn
       correction. The extrapolation reads that step as a slope, and the
       loop then locks one turn per sample too high.
     - high
     - In the sample after a probe returns, its last correction is taken
       off the new prediction before unwrapping, unless the extrapolation
       was restarted (specification, Arithmetic, Unwrap).
     - bench ``subst``; model unit test of the 0.45, 0.35, 0.25 turn case
   * - R2-2
     - The 64-bit ring word has no bit for the start marker, and a separate
       synchronizer can resolve a cycle apart from the pointer in different
       partitions.
     - high
     - The marked word's ring address and a toggle are held in ``clk_adc``
       flops, updated with the pointer; the core side starts at that
       address.
     - bench ``start``
   * - R2-3
     - A registered ``coef_ready`` cannot tell the output register whether
       the word on it was taken, so words are lost or repeated at stalls.
     - high
     - ``coef_ready`` feeds the output register's next-state logic
       directly; about 7 ns of the ``clk_link`` period remain after the
       6.4 ns input delay.
     - bench ``backpressure``
   * - R2-4
     - A stall in the middle of a vector, longer than 64 samples, mixes two
       vectors or loses history.
     - high
     - A vector is copied whole into a send buffer before its first word is
       offered; only uncopied vectors are dropped; the history is always
       written.
     - bench ``backpressure``
   * - R2-5
     - The asynchronous assertion of ``rst_core_n`` alone clears core flops
       in the setup window of ``clk_link`` flops that read them.
     - high
     - Both edges of ``rst_core_n`` and ``rst_link_n`` are synchronized, so
       every change is a timed path; each side clears its crossing state
       when it sees the other's synchronized reset.
     - bench ``resets``; setup and recovery timing between ``clk_core`` and
       ``clk_link``
   * - R2-6
     - A missing valid in one ADC group delays that partition by a word with
       no break, a lasting 0.25 turn error at 5 MHz.
     - high
     - The top's capture ranks compare the four valids during an
       acquisition and raise a break on a difference; the start marker goes
       only with a word where all four are valid.
     - bench ``valid_mismatch``

Review of the revision after the first full pass
------------------------------------------------

The revision of the outline, the size and the clock structure after the
first layouts was reviewed in the same way, with the layouts as they stood.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - The partitions' ``clk_adc`` pins are at their west corners (local x
       44.16 um) and their ``clk_core`` pins at their south centres (400.32
       um). A ``clk_adc`` trunk of the ``clk_core`` trunk's shape gives two
       partitions about 356 um less trunk and two about 356 um more, so the
       lag lands near -0.2 and +0.2 ns and the ring pointer path in capture
       misses hold again.
     - high
     - The ``clk_adc`` trunk taps each partition where the band passes its
       pin, and the nearer pins get stages of their own, stated per
       partition in the clock tree log (``flow/top/clock_trunk.tcl``).
     - own clock check: lag per partition at slow, typical and fast;
       flat capture-mode hold of each partition's ring crossing (run 019:
       lag 0.142 to 0.195 ns at slow, hold +0.026 ns at fast)
   * - DR-15
     - A lag of 0.10 ns set on placement estimates loses up to 0.15 ns in
       routing, which leaves the pointer path inside the partition short of
       hold where the top's repair cannot reach it. One buffer stage (0.094
       ns) is wider than the 0.10 to 0.12 ns window.
     - high
     - The lag is a routed bound at every corner: at least 0.10 ns at slow
       and 0.05 ns at typical and fast, at most 0.30 ns at slow. The clock
       tree aims at 0.15 to 0.25 ns, and the routed ECO measures it on the
       extracted wires at all three corners and adds a stage where it is
       short.
     - own clock check, seen to fail on a lag of 0.06 ns at slow; flat
       timing of both ring crossings in ``shift`` and ``capture`` (run
       019: lag at least 0.088 ns at typical and 0.064 ns at fast)
   * - DR-16
     - At 4:1 the fit region is 476.6 + 4 x (partition height - partition
       width) um wide, so a wider and lower partition narrows it below the
       1,300 um that already overflowed.
     - medium
     - The partition keeps its width; the floorplan generator refuses a fit
       region under 1,300 um and a die more than 1% off 4:1.
     - floorplan check on the ratio, seen to fail on the 3.76:1 first
       outline; top global route with no overflow (run 019: 4.000:1, fit
       region 1,492.32 um, overflow 0)
   * - DR-17
     - The plan's loop budget said 135 cycles at C = 5, over the 128 that
       the loop is held to, while the frozen C = 5 design measures 118.
     - low
     - The budget row gives 118 cycles at C = 5 (5 + 113).
     - bench ``workload`` (``FIGURE loop_cycles``)
   * - DR-18
     - The ``clk_core`` to ``clk_link`` match was measured on mean
       arrivals, while insertion is the latest arrival. The means can agree
       while the latest sinks are 0.45 ns apart.
     - medium
     - The match is measured on both, the latest arrival at a flop or SRAM
       clock pin of each clock and the mean, each within 0.4 ns at every
       corner.
     - own clock check at three corners, seen to fail on a 0.45 ns gap of
       the latest arrivals (run 019: 0.202, 0.072 and 0.019 ns latest,
       0.013, 0.013 and 0.051 ns mean)

After release 1.0
-----------------

The first hand-off was read against what a chip-level test-clock tree can
deliver. The finding and its fix follow.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - In the scan modes the chip had to bring the test clock to
       ``clk_core`` no more than 0.026 ns after ``clk_adc`` at fast (the
       ring's start toggle synchronizer in each partition), over pins
       1.2 mm apart and behind the multiplexer that replaces the ADC's
       clock. No chip tree promises that, and two more pairs sat at 0.148
       and 0.150 ns.
     - high
     - The specification gives the block a window of 0.30, 0.20 and
       0.15 ns at slow, typical and fast between any two clock pins, carried
       in the test modes' constraints as inter-clock hold uncertainty.
       Release 1.1 meets it by delay cells on the crossing paths, as an ECO
       on the release 1.0 layouts.
     - own window check on flat timing, seen to fail on a pair at 0.10 ns
       at fast; the ECO's sign-off at both levels (run 021: at least 0.520,
       0.309 and 0.180 ns)

Review of the clock gating revision (release 2.0)
-------------------------------------------------

The plan's revision for release 2.0 (clock gates on the ``clk_core``
register groups, new layouts of both levels) was reviewed in the same way
before its RTL was written. The findings and their fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-20
     - A gate's enable taken as the data load alone. The swap-pending and
       active-set bits would fall into a group gated on host writes, so at
       a sample boundary with no write pending stays set and the next
       shadow write waits with ``apb_pready`` low for ever. A break
       flushes the CIC while its sample enable is low, so stale integrator
       state would spoil the first vectors, and the core read pointer would
       keep its value over an ADC-side reset.
     - high
     - Each gate's enable is the whole hold-multiplexer select of release
       1.1: every load, clear, set, flush, start, swap and synchronous
       reset term. Host-written and hardware-changed bits never share a
       group (the swap and active-set bits, the counters and the sticky
       status stay on the free clock or in groups of their own). Every
       gated register is compared with release 1.1's, cycle by cycle.
     - the locked bench's ``swap``, ``valid_mismatch``, ``adc_reset`` and
       ``resets`` runs on RTL and netlists; the lockstep runs of every
       bench run against release 1.1 (``make lockstep``), seen to fail on
       the CORDIC vector enable without its flush term
       (``make test-lockstep-fault``)
   * - DR-21
     - The fit region is 476.6 + 4 x (height - width) um at 4:1, so
       keeping the 791 um core width and taking rows off for 54% leaves at
       most 12 rows (fit region 1,311 um). Gating frees 24,000 to 31,000
       um2 a partition, which would narrow the fit region to 1,200 to
       1,270 um, under the 1,300 um floor.
     - medium
     - Width and height are derived together (specification, Floorplan):
       53.5% to 54.0% after routing, height at least 205.9 um over width,
       25 um halos at the SRAMs' west ends, where the ADC bus and the read
       data turn. The top's spine grows to 38 rows.
     - floorplan check (utilization, 4:1, fit width, channels); the flow's
       refusal to route after a global route with overflow, at both levels
   * - DR-22
     - Nothing in the locked bench sees a gate's test enable tied to 0 or
       an operand-hold enable stuck at 1, and nothing compared release 2.0
       with 1.1 register by register.
     - low
     - The sign-off's mutant check sets such mutants aside. Checks stand
       in bench files of their own outside the locked ones (the lockstep
       module, generated from the gate tables), and the duty is measured
       there.
     - mutant check at both levels on the new draw; the lockstep runs of
       DR-20
   * - DR-23
     - ``sg13g2_slgcp_1`` has one strength. Loaded by 32 flops and 55 fF
       it takes about 0.81 ns with a 0.92 ns slew, so two groups under one
       tap differ by 0.45 ns and clock-to-output on the slow-slew flops
       grows. The enable budget left out OCV.
     - medium
     - Each gate drives one clock tree cell, with its group's tree below
       it. Gates are placed at their registers and balanced with the free
       groups to one insertion per level. The enable budget takes the
       gate's own below-gate insertion and 5% OCV on the unshared clock
       path (specification, Timing budgets).
     - the project's clock check of insertion and skew through the gates
       at three corners; the sign-off's gating setup checks at slow and its
       slew check
   * - DR-24
     - With ``scan_en`` tied off in the RTL every test enable gets a kept
       tie cell, and in shift a gated group clocks only when its enable,
       decoded from shifting bits, happens to be set, so all eight chains
       fail.
     - medium
     - ``scan_en`` is a live port of the RTL at both levels and drives
       every gate's test enable. Only ``scan_in`` and ``scan_out`` are tied
       off until stitching.
     - the floorplan check, which holds every test enable on the
       ``scan_en`` net and is seen to fail on a tied one; the scan shift
       simulation through every chain, seen to fail with one gate's test
       enable tied low (``make test-scan-shift-gate``)

Review of the clock revision (release 2.1)
------------------------------------------

The plan's revision for release 2.1 (the top's gated clock rebuilt below
the trunks' taps, with the RTL, the partition and the trunks of release
2.0) was reviewed in the same way before the flow was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-25
     - The partitions keep their release 2.0 layout: their latest sink lies
       1.92 ns below a pin that arrives at about 1.32 ns at slow, so the
       balance target is about 3.31 ns. The pins cannot come earlier
       without the ``clk_adc`` lag passing 0.30 ns. A target taken from
       shallow top trees would break the lag or leave more than 0.45 ns of
       skew, and stages placed once per group under that target would
       leave at least 367 trunk and balance cells against 300.
     - high
     - The target is the partitions' latest flop, from their fixed views
       and the trunks. Delay that every group under a trunk segment needs
       goes once on a delay line on that segment, and only the differences
       go below the group's branch buffer or gate.
     - the ECO's log giving the target and every group's latest flop; the
       clock check with each partition's latest sink and lag at three
       corners; cell counts by cause, refused over 300 trunk and balance
       cells on a bad case (runs 036 and 037: 292 cells, lag 0.10 ns or
       more at slow)
   * - DR-26
     - The flow's hold repair in the test modes had no corner role and
       took the slow window (0.30 ns) at every corner. At fast three
       clock-pin pairs sat 0.136 to 0.156 ns over their 0.15 ns window,
       which balance cannot remove.
     - high
     - Every hold repair that sees ``shift`` or ``capture``, in the clock
       tree stage and in the routed ECO, holds each corner to its own
       window plus one stated margin (0.05 ns before routing, 0.04 ns on
       the routed wires). Hold cells are reported by clock pair and cause.
     - the clock report's hold cells by pair, mode, corner and cause; the
       window table of the integration notes; the hold-fix share check,
       refused over 1.5% on a bad case (runs 036 and 037: 1.29%)
   * - DR-27
     - The plan sized the trees below the gates for 9 to 130 flops, and
       the gate table has groups of up to 418. With fanout at most 8,
       seven groups of 90 to 418 flops need three cells in series below
       the gate, and three inverter levels from the tree builder would put
       them on the falling edge.
     - medium
     - The trees below the top's gates are built by the flow's own script
       from the gate table, of buffers only, one to three levels by the
       group's size, each gate driving exactly one tree cell.
     - the gate drive check, which counts inversions from each gate to its
       registers and the levels against the gate table and is seen to fail
       on an odd count; sign-off setup at slow (runs 036 and 037)

Review of the spare cell and metal-only ECO revision (releases 2.2 and 2.3)
---------------------------------------------------------------------------

The plan's revision for releases 2.2 and 2.3 (spare cells, shared ties,
the window in ``func`` and a hold margin in the base layers, then a
functional change in metal only) was reviewed in the same way before the
flow was changed. Rows DR-28 and DR-29 concern release 2.3, whose change
was designed only once release 2.2 was tagged (runs 042 to 044).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-28
     - The CIC has 1,540 and 6,860 of its 8,000 gain in samples 0 and 1,
       so with ``THRESHOLD`` at 1000 three probes of the substitution case
       read 534 in sample 0 and are substituted by magnitude. A hold that
       starts there keeps six probes on a zero prediction in samples 1 to
       3, where revision 1 lost only vector 0. A count of samples above the
       threshold that a start clears to 0 also reads as held, and the
       kit's flops reset only to 0.
     - medium
     - A substitution in samples 0 and 1 starts no hold. The hold is a
       count of samples still to hold, set to 3 below the threshold,
       counted down above it, released at 0, and set to 0 by ``START``, a
       break and a reset.
     - the model's tests of the hold count (a start in samples 0 and 1,
       hover, start, break and reset in mid-hold, the return step after a
       hold, the restart term dropped as a model mutant, all caught);
       revision 2's cases ``subst``, ``hover``, ``hold_start``,
       ``hold_break``, ``hold_reset`` and ``swap_return``, passed by the
       patched bench on the patched RTL, the restart-term mutant caught
       (run 042); the same tests on the patched RTL's synthesis and on
       both levels' ECO netlists in the sign-off's gatesim, and the
       sign-off's equivalence of the ECO netlists with the patched RTL's
       synthesis (runs 043 and 044)
   * - DR-29
     - The model's tests regenerate every committed case; five expect
       revision 1's substitution. A model changed for revision 2 fails
       ``make ci``, and regenerated cases fail the release 2.2 bench.
     - medium
     - The model takes the revision as an option, revision 1's cases stay,
       revision 2's cases live in the ECO's patch, and the model's tests
       regenerate both.
     - ``make ci`` on the commit that changes the model (the model's tests
       compare both revisions' cases with the committed ones); one ``make
       signoff`` that runs release 2.2's bench on release 2.2 and the
       patched bench on revision 2 (run 044)
   * - DR-30
     - ``ID`` was a constant inside the host read multiplexer, folded in
       by synthesis, on the path from the bridge's access address to its
       response data, the top's least setup slack. Revision 2 in metal
       only would need a spare gate on about 250 um of wire, 0.9 to 1.3 ns
       at slow.
     - medium
     - ``ID`` bits 3:0 come from ``fcp_revision``, a tiehi and a tielo a
       bit, kept through synthesis and layout; a revision moves only metal.
     - the bench's ``ID`` reads; the routed equivalence with the ties
       kept; sign-off setup at the response data bits (run 040); revision
       2 moved two pins between the ties, with no change in any scene's
       slack, the patched bench read ``ID`` revision 2 on the top's ECO
       netlist, and sign-off setup at slow stayed +0.344 ns (runs 043 and
       044)
   * - DR-31
     - A cluster's 30 held inputs on two ties would put at least 15 pins
       on a tie, against the fanout limit of 8 that the sign-off's
       electrical check holds on every net.
     - low
     - Four tielo and one tiehi a cluster, at most 8 pins a tie, 20 cells
       and 303 um2.
     - the floorplan check's tie net count, refused on a tie with nine
       (``make test-floorplan``); the sign-off's electrical check (run 040)
