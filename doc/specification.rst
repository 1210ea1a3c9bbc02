Dongola-FCP specification
=========================

Dongola-FCP is the probe processor of an MRI field-camera receiver. It takes
16 NMR field probes, digitized at 20 MS/s, and gives 16 spherical-harmonic
field coefficients, up to third order, every microsecond. It is closed in IHP
SG13G2 at 140 MHz at the slow corner (1.08 V, 125 C), with hold met at the
slow, typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners.

Ports and registers are in the interface note (``doc/interface.rst``). This
document gives the data flow and its arithmetic, which the reference model in
``model/`` follows bit for bit, then the floorplan, clocking and budgets.

Structure
---------

The design has two levels. The partition ``fcp_probe`` serves four probes and
is hardened once. The top ``fcp_top`` places four instances of it,
``u_probe0`` to ``u_probe3`` from west to east, all R0, and holds the fit
engine, four single-port SRAMs, the host bus and the output stream.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - clock
     - job
   * - raw-sample ring
     - partition
     - ``clk_adc`` / ``clk_core``
     - 256 words of 64 bits in two ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - NCO and mixer
     - partition
     - ``clk_core``
     - one datapath serves the four probes in turn
   * - CIC
     - partition
     - ``clk_core``
     - third order, decimation 20, I and Q lanes
   * - CORDIC
     - partition
     - ``clk_core``
     - iterative, vectoring: phase and magnitude
   * - unwrap
     - partition
     - ``clk_core``
     - against the predicted phase, with substitution and margin alarm
   * - ADC capture ranks
     - top
     - ``clk_adc`` falling edge
     - one per group, beside its partition, with the start marker
   * - fit engine
     - top
     - ``clk_core``
     - ``MAC_COLUMNS`` multiply-accumulate columns: fit, extrapolation, prediction
   * - matrix memory
     - top
     - ``clk_core``
     - two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` read together, two sets
   * - history and stream
     - top
     - ``clk_core`` / ``clk_link``
     - two ``RM_IHPSG13_1P_256x64_c2_bm_bist``, send buffer, output register
   * - host bridge and registers
     - top
     - ``clk_apb`` / ``clk_core``
     - APB3, four-phase crossing

``MAC_COLUMNS`` (C) may be 5, 6 or 7. It changes the schedule, not the
results.

Arithmetic
----------

All values are two's complement integers. ``x >> k`` is an arithmetic shift
(floor division by 2^k). "mod 2^w" keeps the low w bits and reads them as
signed unless said otherwise. The model in ``model/`` is the reference for
every case below.

Sample words
~~~~~~~~~~~~

Sample word k of an acquisition is the k-th word written to the ring from the
marked word on (k = 0 for the marked word). It holds x_p(k), a 16-bit signed
sample of each of the partition's probes p = 0 to 3.

NCO and mixer
~~~~~~~~~~~~~

Each probe has a 32-bit phase a_p, zero at the start. For word k the mixer
uses a_p(k) = k f_p mod 2^32 (unsigned), where f_p is the probe's ``FREQ``
register, and the NCO then adds f_p.

The quarter-wave table has 256 entries,
Q(i) = round(32767 sin(2 pi (i + 0.5) / 1024)), i = 0 to 255, rounded half
away from zero. For a 10-bit phase index m = a >> 22 (unsigned), with
quadrant q = m >> 8 and index i = m mod 256:

.. list-table::
   :header-rows: 1

   * - q
     - S(m)
   * - 0
     - Q(i)
   * - 1
     - Q(255 - i)
   * - 2
     - -Q(i)
   * - 3
     - -Q(255 - i)

sin = S(m) and cos = S((m + 256) mod 1024). The mixer gives
I = (x cos) >> 15 and Q = (-(x sin)) >> 15, both 16-bit signed (the range
cannot be exceeded).

CIC
~~~

For each probe and each lane (I and Q separately), with 32-bit state that
wraps mod 2^32 and starts at zero:

* integrators, for every word k: i1 = i1 + v(k), i2 = i2 + i1, i3 = i3 + i2,
  each using the value just computed by the stage before;
* at each k with (k + 1) mod 20 = 0, decimated sample n = (k + 1)/20 - 1 takes
  d = i3, and the combs give c1 = d - d', c2 = c1 - c1', c3 = c2 - c2', where
  the primed values are those of sample n - 1 (zero for n = 0).

The CIC output of sample n is c3, with a gain of 8000.

CORDIC
~~~~~~

The inputs are X = c3_I >> 5 and Y = c3_Q >> 5, which fit in 24 bits. Working
registers x and y are 26-bit signed, z is 16-bit unsigned (turns mod 1):

#. z = 0; if X < 0 then x = -X, y = -Y, z = 0x8000, else x = X, y = Y.
#. For i = 0 to 15: if y >= 0 then (x, y, z) = (x + (y >> i), y - (x >> i),
   z + A(i)), else (x, y, z) = (x - (y >> i), y + (x >> i), z - A(i)), with z
   mod 2^16 and A(i) = round(65536 atan(2^-i) / (2 pi)).
#. The raw phase r is z (a fraction of a turn in 16 bits). The magnitude is
   M = x >> 9, 16 bits unsigned.

Unwrap
~~~~~~

Phases are 24-bit signed, 8 integer and 16 fractional bits of a turn, and wrap
mod 2^24. For probe p and sample n, with raw phase r, magnitude M and
prediction e (from ``prd_``; zero for n = 0):

#. If the probe was substituted in sample n-2, was not substituted in sample
   n-1, and the prediction for sample n was not restarted
   (``prd_restart`` = 0), then e = e - d(n-1) mod 2^24, where d(n-1) is the
   probe's correction in sample n-1. This removes the step that the return
   from substitution would otherwise feed into the slope of the
   extrapolation. Before sample 0 every probe counts as not substituted.
#. d = (r - e) mod 2^16, read as a signed 16-bit correction.
#. If M < ``THRESHOLD`` the probe is substituted: u = e and d = 0. Otherwise
   u = e + d mod 2^24. In revision 2 a held probe is substituted as well
   (Revision 2, below).
#. The margin flag is set when the probe is not substituted, n > 0 and
   abs(d) > ``MARGIN_LIMIT``. Sample 0 has no real prediction, so its
   correction raises no alarm. Samples after a swap restart are checked.

Note that the CIC has reached only 1540/8000 of its gain in sample 0, so a
``THRESHOLD`` above a fifth of a probe's steady magnitude substitutes it in
sample 0.

Revision 2
~~~~~~~~~~

The unwrap above is revision 1, the released behaviour of release 2.2,
whose ``ID`` reads revision 1. Release 2.3 makes revision 2 by an ECO on
release 2.2's layouts, in the metal and via layers only, with the spare
cells of both levels (Spare cells and ties). ``ID`` bits 3:0 then read 2.
Revision 2 changes only the samples in which a probe takes its prediction.

A probe whose magnitude falls below ``THRESHOLD`` from sample 2 on keeps
taking its prediction until its magnitude has been at or above
``THRESHOLD`` in four consecutive samples, and takes its own phase again in
the fourth of them. Each probe has a hold count h of samples still to hold,
0 to 3, where 0 means released. With M the probe's magnitude in sample n
and h the count that sample n-1 left:

.. list-table:: Hold count in sample n (revision 2)
   :header-rows: 1

   * - magnitude
     - h
     - the probe in sample n
     - h after sample n
   * - M < ``THRESHOLD``, n >= 2
     - any
     - substituted
     - 3
   * - M < ``THRESHOLD``, n = 0 or 1
     - 0
     - substituted
     - 0
   * - M >= ``THRESHOLD``
     - 1 to 3
     - substituted (held)
     - h - 1
   * - M >= ``THRESHOLD``
     - 0
     - takes its own phase
     - 0

"Substituted" in steps 1 to 4 of the unwrap then means below
``THRESHOLD`` or held. A held probe has u = e and d = 0, raises no margin
alarm and counts as substituted for the return step. It leaves the
partition with ``phs_subst`` high, so the top takes it as any substituted
probe. It sets the probe's bits in ``SUBST_NOW`` and ``SUBST_SEEN`` and the
``SUBST`` tag of the vector. A probe held after the host has cleared its
``SUBST_SEEN`` bit sets it again. The count is kept in the partition's
unwrap, and the top changes only in ``ID``.

A sample below ``THRESHOLD`` during a hold sets the count to 3 again. A
probe that reads below, three times above, below and four times above from
sample 2 on therefore takes its prediction in samples 2 to 9 and its own
phase from sample 10. Revision 1 gives it its own phase in samples 3 to 5
and from sample 7 on.

Sample numbers
^^^^^^^^^^^^^^

n counts the samples of the acquisition from sample word 0, as the CIC
does, whose state starts from zero in each acquisition. Samples 0 and 1
have 1,540 and 6,860 of the CIC's gain of 8,000, so a probe below
``THRESHOLD`` there takes its prediction in that sample only and starts
no hold, as in revision 1. A swap restarts the extrapolation but not n,
so a sample below ``THRESHOLD`` starts a hold from sample 2 on whether or
not its prediction was restarted. Only the start of the next acquisition
takes n back to 0. Note that n is the whole count. Samples 16 and 17 start
holds, although the partition's 4-bit sample number reads 0 and 1 there,
so the condition n >= 2 needs a state bit of its own.

Starts, breaks and resets
^^^^^^^^^^^^^^^^^^^^^^^^^

Every hold ends with its acquisition.

* The start of an acquisition in the partition sets every count to 0. Its
  sample 0 finds every probe released and, as in revision 1, not
  substituted before it. This holds for ``START`` after a break and for
  ``STOP`` and ``START`` in one write alike.
* ``STOP`` and every break, of any cause and from the top or the
  partition, set every count to 0 with the flush. The block then waits
  for the next ``START``, which clears the counts again.
* ``rst_core_n`` clears the counts with the partition's other flops. The
  kit's flops reset to 0, which is why 0 means released.
* When one of these falls in the cycle of a count change, the count is 0
  afterwards.
* A write to ``THRESHOLD`` leaves the counts as they are. Later samples
  count down, or set the count to 3, against the new value.

Return from a hold
^^^^^^^^^^^^^^^^^^

The probe returns in the sample r in which it takes its own phase again,
the fourth at or above ``THRESHOLD``. It was substituted in sample r-1 and
not in r, so step 1 takes the return step in sample r+1 with d(r), as
after a substitution by magnitude in revision 1. Sample r itself never
takes a step.

* If the prediction for sample r+1 is restarted, because a swap fitted
  sample r, the step is left out, as in revision 1.
* If the probe is below ``THRESHOLD`` again in sample r+1, the step is
  still taken on e, the probe takes u = e and a new hold starts.
* If the acquisition ends before sample r+1, no step is taken, because
  the next acquisition counts every probe as not substituted before its
  sample 0.

An acquisition in which no probe is held gives the same results in both
revisions. Every case of release 2.2's bench is such an acquisition, so
revision 2 must still pass them, and the model writes the cases of either
revision.

Fit, extrapolation and prediction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Matrix coefficients W(i, j) and P(j, i) are 18-bit signed, 2 integer and 15
fractional bits. For the 16 unwrapped phases u(j) of sample n, ordered as
probe 4g + p for group g and probe p:

* c(i) = sat24((sum over j of W(i, j) u(j)) >> 15), where sat24 limits to
  -2^23 to 2^23 - 1. The sum is exact.
* The extrapolation gives q(i) = 2 c(i) - c_prev(i), a 26-bit value, where
  c_prev is the previous vector of the acquisition. On the first vector of an
  acquisition, and on the first vector fitted after a swap, q(i) = c(i) and
  the prediction is marked restarted.
* The prediction for sample n+1 is e(j) = (sum over i of P(j, i) q(i)) >> 15
  mod 2^24.

Stream
~~~~~~

Vector n gives 16 stream words, word i = {tag, c(i)}, with the tag of the
interface note.

Data flow and schedule
----------------------

Partition
~~~~~~~~~

1. The raw-sample ring writes each valid word on ``clk_adc`` and is read on
   ``clk_core``. Pointers cross as Gray code through two-flop synchronizers.
2. The NCO and mixer take one word at a time and serve its four probes in
   four consecutive cycles. A word arrives about every 7 ``clk_core``
   cycles.
3. The CIC integrators update in the probe's slot; the combs run once every
   20 words.
4. The CORDIC takes the four probes of a decimated sample in turn, 16
   iterations each, in about 72 cycles. It lies outside the feedback loop.
5. The unwrap holds the four raw phases until the prediction for their sample
   has arrived (not for sample 0), then sends the four unwrapped phases on
   ``phs_`` in four cycles.

Details of the partition:

* ``adc_start`` counts only with ``adc_valid``. A marker that arrives while
  the partition runs is ignored.
* The write side of the ring is reset by ``rst_core_n`` and ``rst_adc_n``
  together, through a synchronizer on ``clk_adc``. The read side is never
  cleared asynchronously by the ADC reset: it sees it through a
  synchronizer, then follows the write pointer and takes its toggle copy
  again. The Gray pointer and the toggle pass one flop more than that reset,
  so a write side cleared in mid-count is always seen as a reset first.
* The start address gets its wrap bit from the newest address at or behind
  the synchronized write pointer. The ring is read at most once every four
  cycles.
* The substitution threshold is compared as the CORDIC finishes each probe,
  17 cycles a probe and 69 a sample.
* While running, a prediction is taken only when sample n > 0 is next, none
  is held yet, and ``prd_sample`` is n mod 16. Anything else is cause 3,
  including a prediction before sample 0 has left. A new raw phase 0 while
  the previous set waits, including in the launch cycle, is cause 2.
* A prediction at the port reaches ``phs_valid`` at the port in 4 cycles. A
  raw set that finds its prediction already held leaves in 3.
* Breaks are raised only while running, one pulse each. Causes in one cycle
  are ranked ADC reset, overflow, overrun, mismatch. ``cfg_break`` raises no
  ``sts_break`` and wins over a start in the same cycle.
* The loop monitor restarts at each sample's first ``phs_valid`` and stops at
  the next first ``prd_valid``. A flush stops it. A clear in the same cycle
  as a new latency keeps the new latency.

Top
~~~

1. The fit waits for ``phs_`` from all four partitions with one sample number
   and stores the 16 phases.
2. W pass: the 256 products W(i, j) u(j), in row-major order (k = 16 i + j),
   are issued C a cycle, which takes ceil(256/C) matrix words.
3. Extrapolation: q = 2 c - c_prev (or c after a restart).
4. P pass: the 256 products P(j, i) q(i), row-major in j, C a cycle, from the
   next word boundary.
5. The 16 predictions return to the partitions on ``prd_``, four each.
6. c is written to the history, which queues it for the stream.

The engine's pipeline has one cycle each for word issue, SRAM access, read
data and operands into flops, the 18 x 26 multiply, row reduction with
accumulation, and finalization (sat24, q or e). With W = ceil(256/C) and step
0 two cycles after the last phase arrives, the W words issue at steps 0 to
W-1, P word 0 at step W+3 (the step that finalizes c(15)), ``vec_valid``
comes at step W+4, and ``prd_valid`` covers steps 2W+7 to 2W+10. The
operand banks rotate by C a word, so column s always reads entry s. A swap
requested during a pass waits until e(15) is final; the host waits at most
W+2 cycles for a free matrix cycle. A swap that reaches the engine in the
cycle in which a fit would start is done in that cycle and delays that fit
by one cycle (114 cycles to the first ``prd_valid`` at C = 5, so the loop
monitors read 119).

.. list-table:: Fit latency from the last phase in
   :header-rows: 1

   * - C
     - to ``vec_valid``
     - to the first ``prd_valid``
   * - 5
     - 58
     - 113
   * - 6
     - 49
     - 95
   * - 7
     - 43
     - 83

Matrix words
~~~~~~~~~~~~

A 128-bit matrix word holds C coefficients, coefficient c of a word in bits
18c + 17 to 18c. Set s starts at word 128 s. In a set, W takes words 0 to
ceil(256/C) - 1 and P the next ceil(256/C) words; coefficient k of a matrix
(k = 16 row + column) is in word k div C, slot k mod C. At C = 6 a set takes
86 words, and two sets at C = 5 take 208.

History words
~~~~~~~~~~~~~

Vector n takes slot s = n mod 64, which is the four 128-bit words 4s to
4s + 3. Stream word i of the vector lies in word 4s + i div 4, bits
32 (i mod 4) + 31 to 32 (i mod 4).

Loop budget
~~~~~~~~~~~

``MAC_COLUMNS`` is 5. It was chosen from the first synthesis: the top came to
29,628 cells at C = 5, 32,153 at C = 6 and 34,369 at C = 7, beside four
partitions of 14,509, and C = 5 comes nearest the planned 75,000 placed
cells. The loop from the first ``phs_valid`` of sample n to the first
``prd_valid`` for sample n+1, at C = 5:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - four phases out of the partition, boundary flops in the top
     - 5
   * - fit from the last phase to the first prediction (table above)
     - 113
   * - total, as measured by the partitions' loop monitors in the workload
     - 118

The goal is 140 cycles. The sample interval moves by the pointer
synchronizer and by the ADC's frequency offset, so the loop is held below
about 128 cycles. At C = 5 it leaves 22 cycles. A move back to C = 6 would
take the loop to about 100 cycles.

Floorplan
---------

Both outlines are computed by ``flow/floorplan.py`` from the routed layouts
of the frozen RTL, and the flow and the floorplan check read its numbers.
Sizes are on the site grid (0.48 um) and the row grid (3.78 um).

Partition
~~~~~~~~~

Release 2.0 gates most of the partition's registers, which takes their
hold multiplexers away: the gated RTL routed to 286,661 um2 of standard
cells in the release 1.1 outline (run 024), against 324,221 um2 before, and the first
outline derived from that ended at 288,872 um2 with the routed ECO's hold
cells for the clock-pin window and the gates' reset term, 54.18% (run 031).
The outline is derived from that final area.
Keeping the width and taking rows off would narrow the top's fit region,
which is 476.6 + 4 x (height - width) um wide at 4:1, under its 1,300 um
floor after about 12 rows. Width and height are therefore derived
together: the height stays at least 205.9 um more than the width. Of the
outlines that keep this, the partition takes the fewest rows at which the
widest width keeps the routed cells at or below 54% of the core less the
SRAMs and their halos, and then the width in sites that brings them
nearest 53.75%, the middle of the 53.5% to 54.0% band that the
utilization check holds:

.. list-table::
   :header-rows: 1

   * - rows
     - die, um
     - core less SRAMs and halos, um2
     - utilization of 286,661 um2
   * - 260
     - 784.32 x 990.36
     - 530,679
     - 54.43%
   * - 261
     - 788.16 x 994.14
     - 537,396
     - 53.75%

At 261 rows the widest width is 788.16 um, and no narrower one comes
nearer 53.75%. The core is 778.56 x 986.58 um and the die 788.16 x 994.14
um (783,546 um2), 205.98 um taller than wide. The routed partition holds
@PROBE_AREA@ um2 of cells, @PROBE_UTIL@ (run @RUN@).

The two SRAMs sit flush with the core's north-east corner and face each
other across a FIFO channel of 14 rows (upper R0 with its pins south, lower
MX with its pins north). Halos are 10 um where an SRAM backs onto logic,
15 um on its pin edge and 25 um at the west ends, where the ADC bus and
the read data turn round the SRAMs. With 10 um the gcell at the lower
SRAM's south-west corner overflowed Metal4 by a track in the narrower
outline (run 025). The ADC column west of the SRAMs, 50.4 um of cells
beside 25 um of halo, takes the ring's write side, with ``adc_*`` and
``clk_adc`` on the north edge at x = 8.16 to 80.16 um. The logic below
follows the data flow south to the ``cfg_``, ``prd_``, ``phs_``, ``sts_``
and scan pins on the south edge, with ``clk_core`` at the south edge centre.

Top
~~~

From south to north the strip holds a margin of one row, the south spine
(44 rows, 166.32 um), the partitions (994.14 um), the north band (10 rows,
37.80 um) and a margin of one row: 1,205.82 um. The spine carries the
partition buses and the ``clk_core`` trunk. Release 1.0 gave it 34 rows,
about 560 tracks on Metal3 and Metal5 after the router's reserve, against
417 needed at ``u_probe2``'s west edge in the first global route. With the
lower partitions of release 2.0 the fit region shrank, its logic spilled
into the spine, and single gcells there stayed a track or two over (runs
026 to 029), so the spine has 44 rows, about 100 tracks more. The band
holds the ADC capture ranks and the ``clk_adc`` trunk.

The width is four times the height within 1%. Four partitions, four
channels of 24.96 um and two margins of 59.52 um take 3,371.52 um, and the
fit region takes the rest, 1,451.52 um on the site grid. The die is
4,823.04 x 1,205.82 um (3.9998:1, 5,815,718 um2). A fit region narrower than
1,300 um is refused: the region of the first outline was 1,300.32 um wide
and overflowed in global routing beside its SRAMs.

.. list-table:: Regions of the top, um
   :header-rows: 1

   * - region
     - x
     - y
   * - ``u_probe0``
     - 59.52 to 847.68
     - 170.10 to 1,164.24
   * - ``u_probe1``
     - 872.64 to 1,660.80
     - 170.10 to 1,164.24
   * - fit region
     - 1,685.76 to 3,137.28
     - 170.10 to 1,164.24
   * - ``u_probe2``
     - 3,162.24 to 3,950.40
     - 170.10 to 1,164.24
   * - ``u_probe3``
     - 3,975.36 to 4,763.52
     - 170.10 to 1,164.24
   * - south spine
     - 59.52 to 4,763.52
     - 3.78 to 170.10
   * - north band
     - 59.52 to 4,763.52
     - 1,164.24 to 1,202.04

The channels between the partitions hold no cells, and the spine below
each channel and 40 um either side of it takes cells at 30% density at
most, because the buses turn out of the spine there. In the fit region the
four SRAMs stand in one column at its centre, from north to south: matrix
A (R0, pins south), the MAC array, matrix B (MX), the fit control, history
C (R0), the history logic, history D (MX), then the stream logic and the
south pins. The SRAMs' ends get 35 um halos, because the nets from the
history and matrix SRAMs turn round their ends: the gcells at those
corners overflowed with 10 um in release 1.0, and with 25 um in release
2.0 (run 031). The ``clk_core``, ``clk_link`` and ``clk_apb`` pins are at
the south centre, ``clk_adc`` at the north centre, the ``apb_`` and
``coef_`` pins either side of them, and each ADC group on the north edge
above its partition.

Global route runs with no overflow at either level before detailed routing
starts, and the flow refuses to route otherwise. What it took, from the
congestion reports:

* Partition: one Metal2 track over in two gcells of the ADC column, with
  Metal4 at 15%. Metal2 keeps 35% of its tracks in reserve, Metal3 and
  Metal5 5% and Metal4 none (release 2.0: one Metal4 gcell of the ADC
  column stayed over at 5%, run 025).
* Top: Metal2 and Metal4 one track over at the via stacks of the TopMetal1
  straps, in the spine where it meets the channels and beside the fit
  SRAMs. The TopMetal1 straps stand 100.8 um apart, not 50.4 (the top's IR
  drop share had read 0.04% against 2.0%), and the placement density is
  0.50, which keeps the fit region's logic from packing the spine. In
  release 2.0 single gcells stayed a track over, each with free tracks
  left, until the top kept no reserve on any layer (runs 027 to 031),
  where Metal2 is 10% and Metal3 21% used.

Size
----

The plan put the block at about 75,000 placed cells: 14,000 in each
partition and 19,000 in the top's own logic. The partition meets its
estimate (14,336 synthesized cells). The top's own logic came to 29,447
synthesized cells at ``MAC_COLUMNS`` = 5, the smallest allowed, about 55%
over its estimate, so the planned size is corrected to the measured one
below. No function is cut and no logic is added to reach a count. The
tables come from ``make cell-counts`` (``scripts/cell_counts.py``) on the
synthesized netlist and the routed layouts of run 019, the release run.

.. list-table:: The top's synthesized cells by unit
   :header-rows: 1

   * - unit
     - cells
     - area, um2
   * - MAC columns
     - 12,779
     - 134,732
   * - fit collection, operand banks and schedule
     - 7,637
     - 147,382
   * - registers
     - 2,580
     - 50,159
   * - stream and send buffer
     - 2,341
     - 43,281
   * - host bridge
     - 1,460
     - 20,920
   * - history access
     - 1,078
     - 16,976
   * - partition ports
     - 644
     - 17,491
   * - start marker
     - 374
     - 7,933
   * - ADC capture ranks
     - 266
     - 12,790
   * - matrix access
     - 206
     - 2,498
   * - reset synchronizers, synchronizers, acquisition control, scan
     - 82
     - 2,577
   * - all
     - 29,447
     - 456,737

Only the 4,558 registers keep their RTL names in the flat netlist. The
other cells are given to the unit that takes their output.

.. list-table:: Routed cells by cause (run 019)
   :header-rows: 1

   * - cause
     - ``fcp_probe``
     - ``fcp_top``
   * - logic from synthesis, kept or rebuilt by setup repair
     - 13,543
     - 27,725
   * - clock tree below the taps
     - 573
     - 1,351
   * - clock trunks, balance stages and lag buffers
     - 0
     - 250
   * - ADC reset trunk
     - 0
     - 20
   * - repeaters of placement repair
     - 2,155
     - 5,826
   * - setup repair buffers
     - 187
     - 1,317
   * - hold repair
     - 229
     - 439
   * - port buffers, scan port buffers, removal delay cells
     - 195
     - 397
   * - lockup latches
     - 3
     - 108
   * - ties
     - 509
     - 662
   * - antenna diodes
     - 6
     - 795
   * - all
     - 17,400
     - 38,890

Buffers are 19% of the partition's routed cells and 25% of the top's. In
the top the placement and setup repair buffers sit mostly inside the fit
region (5,469 of 7,143), where they serve fanout: the fit collection and
operand banks (2,074), the MAC columns (837), ``scan_en`` to the top's
4,558 scan flops at the fanout limit of 8 (802) and the 128-bit matrix
word to the columns (460). The one bus that crosses the die, ``cfg_data``
to all four partitions, takes 122. The partitions' ``phs_`` and ``prd_``
buses are a one-cycle path between flops at both ends, so their wire is as
long wherever the top's port flops stand. No pin or macro move shortens
any of them, so the floorplan keeps them and the planned size stands as
measured: 4 x 17,400 + 38,890 = 108,490 routed cells, 82,796 without
buffers and ties.

Release 2.0 takes the hold multiplexers of the gated registers away:
synthesis gives 10,470 cells for the partition and 25,120 for the top, and
the routed layouts of run 032 hold 13,892 and 39,158 cells, 4 x 13,892 +
39,158 = 94,726 in all. The top's routed count barely falls, because its
clock now takes 1,856 tree cells below the taps, 387 balance stages and 8
gate feeders (1,351 and 250 before), and hold repair 2,288 cells (439),
most of them for the window in the test modes.

Release 2.1 keeps the partition and rebuilds the top's clock below the
taps. The routed top holds 34,819 cells (run 037): 553 in the trees below
the gates and 740 in the other trees, 118 trunk cells and 171 balance
stages, 537 hold cells and 5 delay cells for the window between
``clk_link`` and ``clk_core``, on 592,307 um2 of cell area (release 2.0:
637,381). The whole block holds 4 x 13,892 + 34,819 = 90,387 cells.

Power
-----

Release 1.1 clocked every one of its 16,066 flops in every cycle, and
every register enable was a hold multiplexer ahead of a scan flop. The
sign-off's power check, on the routed netlists with the workload run's
activity at typical in ``func``, split its 143.2 mW as below (run 023,
release 1.1 rebuilt from its tag). The partition's split is per instance.

.. list-table:: Workload power of release 1.1
   :header-rows: 1

   * - group
     - ``fcp_probe``, mW
     - share
     - ``fcp_top``, mW
     - share
   * - clock network
     - 4.96
     - 21.2%
     - 14.06
     - 9.8%
   * - registers
     - 16.39
     - 69.9%
     - 25.48
     - 17.8%
   * - combinational logic
     - 1.72
     - 7.4%
     - 4.31
     - 3.0%
   * - SRAMs
     - 0.36
     - 1.6%
     - 5.62
     - 3.9%
   * - partitions
     -
     -
     - 93.76
     - 65.5%
   * - all
     - 23.44
     -
     - 143.22
     -

Nine tenths of it is clock: the clock network and the registers' internal
power, which a flop draws on each clock edge whether it loads or not. The
combinational logic and the SRAMs are under a tenth. We therefore gate
clocks, and hold operands only where that costs no output.

Gating rule
~~~~~~~~~~~

A group of registers is gated when all of these hold:

* it is clocked by ``clk_core``, has at least 8 flops and shares one load
  condition (the select of its release 1.1 hold multiplexer), and that
  condition is set in well under all cycles of the workload;
* it is no synchronizer, reset synchronizer, lockup latch, falling-edge
  ADC rank, or ``clk_adc``, ``clk_link`` or ``clk_apb`` register;
* its enable is the whole select: every load, clear, set, flush, start,
  swap and synchronous reset term. Bits the host writes and bits the
  hardware changes never share a group.

Registers that release 1.1 loaded in every cycle stay on the free clock,
apart from operands whose value is used only in the cycle after their
valid: the mixer's table and product stages, the CORDIC's result, the
ring's word, and in the top the MAC operands, matrix word, products and
row sums. These hold their value between loads (kind ``operand`` below),
so that the multipliers and adders behind them stop toggling. No port of
either level changes in any cycle.

Each gate is the ``fcp_clock_gate`` wrapper around the kit's
``sg13g2_slgcp_1``. Its test enable is ``scan_en``, and it also opens while
its registers are held in reset (see the wrapper). The gate tables
``rtl/clock_gates_probe.csv`` and ``rtl/clock_gates_top.csv`` list every
gate with its registers, flop count and kind. The lockstep runs compare
each gated register with release 1.1's in every bench run (``make
lockstep``), and the workload run counts each gate's enable, which gives
the duty below: the cycles in which the group may load, over all 30,645
cycles of the workload run, set-up included.

.. list-table:: Gated groups
   :header-rows: 1

   * - unit
     - group
     - gates
     - flops
     - enable
     - duty
   * - partition: control and ports
     - four frequency words, threshold, margin limit
     - 6
     - 160
     - configuration write to the word's address
     - 0.000
   * - partition: ring read side
     - word (operand)
     - 1
     - 64
     - a read in the last cycle
     - 0.067
   * - partition: NCO and mixer
     - phases; table, product and output stages (operand)
     - 3
     - 326
     - probe slot active, then the stage valid
     - 0.266
   * - partition: CIC integrators
     - one ring per stage and lane
     - 6
     - 768
     - the stage's sample flag
     - 0.266
   * - partition: CIC combs
     - one delay ring per stage and lane
     - 6
     - 768
     - the comb stage's flag, once a decimated sample
     - 0.013
   * - partition: CORDIC
     - input buffer; vector; phase result (operand)
     - 3
     - 276
     - write or load; load or step outside a flush; finish
     - 0.013 to 0.226
   * - partition: unwrap
     - raw phases, predictions and corrections, per entry
     - 12
     - 232
     - the write of that entry; a correction outside a start
     - 0.003
   * - top: MAC columns
     - matrix word, operands, products, sums (operand); accumulators
     - 5
     - 520
     - next multiply valid (or a host read); product valid; row close
     - 0.106 to 0.346
   * - top: fit collection and operand banks
     - 16 phase bank entries, extrapolation and coefficient banks, vector
     - 19
     - 1,602
     - rotation, prediction row or that entry's phase write; fit row; vector done
     - 0.003 to 0.230
   * - top: schedule
     - word first product
     - 1
     - 9
     - abort or engine read
     - 0.346
   * - top: registers
     - 16 frequency words, threshold, margin limit, sticky flags, counts, configuration data
     - 23
     - 656
     - the register write at its address, a vector or a start where the hardware sets it
     - 0.000 to 0.003
   * - top: history access
     - vector slot and tags; host word
     - 2
     - 143
     - vector valid; host read landing
     - 0.000 to 0.003
   * - top: matrix access
     - host request
     - 1
     - 14
     - a request not refused
     - 0.017
   * - top: start marker
     - start word
     - 1
     - 32
     - armed marker event
     - 0.000

The partition gates 2,594 of its 2,878 flops with 37 gates, the top 2,976
of its 4,558 with 52. On the free clock stay the partitions' port
registers, which load every cycle, the ring's pointers and write side, the
mixer's and CIC's stage flags and counters (under 8 flops a condition),
the CIC's two comb adders, whose result the CORDIC buffer shifts in
between samples, the unwrap stream and output stages, whose every cycle
reaches the partition's ports, the loop monitor and the control; in the
top the partition ports, the fit collection's counters, the schedule's
step and flags, the swap and active-set bits, the ADC ranks, the stream
and send buffer (``clk_link``), the host bridge (``clk_apb``), the
synchronizers and the lockup latches.

The SRAMs are enabled only on the cycles that read or write them: the
rings on each write and read, the matrix memories on an engine read or a
host access, the history memories on a write, a copy or a host access.

As built
~~~~~~~~

The release 2.0 layouts draw 74.82 mW in the same workload (run 032),
48% under release 1.1, against the release's targets of at most 107 mW
for the whole block and 17.5 mW a partition:

.. list-table:: Workload power of release 2.0
   :header-rows: 1

   * - group
     - ``fcp_probe``, mW
     - share
     - ``fcp_top``, mW
     - share
   * - clock network
     - 2.43
     - 24.3%
     - 12.75
     - 17.0%
   * - registers
     - 5.97
     - 59.6%
     - 11.80
     - 15.8%
   * - combinational logic
     - 1.25
     - 12.5%
     - 4.57
     - 6.1%
   * - SRAMs
     - 0.37
     - 3.6%
     - 5.62
     - 7.5%
   * - partitions
     -
     -
     - 40.08
     - 53.6%
   * - all
     - 10.02
     -
     - 74.82
     -

The partition's registers fell by 64% and its clock network by half. The
top's registers fell by 54%, but its clock network only from 14.06 to
12.75 mW: its trunks carry about 400 balance stages, many ahead of the
gates, which toggle in every cycle, and the trees below the gates are up
to 17 levels deep.

Release 2.1 rebuilt the top's clock below the taps (Clock plan) and draws
72.24 mW in the same workload (run 037). The partitions are unchanged. The
top's own clock network fell from 12.75 to 10.42 mW: its trunks and
delay lines carry 292 cells, and the trees below the gates 553 cells in
one to three levels. By part (``make clock-report``), the ``clk_core``
trunk draws 1.78 mW, the balance stages and lines ahead of the gates and
taps 0.82 mW, the gates 0.16 mW, the trees below them 1.83 mW and the free
trees 4.46 mW; ``clk_adc``, ``clk_link`` and ``clk_apb`` draw 1.37 mW
together. The top's registers draw 11.82 mW, its logic 4.31 mW and its
SRAMs 5.61 mW (release 2.0: 11.80, 4.57 and 5.62 mW).

Clocks and modes
----------------

``clk_core`` and ``clk_link`` are synchronous: ``clk_link`` is created on its
own port at twice the period, with its rising edge on a ``clk_core`` rising
edge, and paths between them are timed both ways. ``clk_adc`` and
``clk_apb`` are asynchronous to the rest and to each other. Their crossings
are:

* the raw-sample rings (Gray pointers through two-flop synchronizers, the
  start address as held data behind a synchronized toggle);
* the start request and the valid-mismatch event (toggles through
  synchronizers), and the start word index (held data);
* the host bridge (a four-phase request and acknowledge, with held address,
  data and response);
* the resets of the other side (two-flop synchronizers).

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` and freed
from hold by ``set_false_path -hold``. There is no clock group in ``func``.

In ``shift`` and ``capture`` one 25 MHz test clock drives all four clock
pins, so capture times every crossing as a synchronous path. ``test_mode``
bypasses the reset synchronizers.

The chip's test clock reaches the four pins through its own tree, over
pins up to 1.2 mm apart and through the multiplexer that puts it in place
of the ADC's forwarded ``clk_adc``. The block therefore tolerates a skew
between any two of its clock pins that it times against each other, in
either direction, of at least 0.30 ns at slow, 0.20 ns at typical and
0.15 ns at fast. This is the block's window. It is the worst flat hold
slack between the two clocks with the 50 ps hold uncertainty kept, and it
holds in every mode. The constraints of both levels carry it as an
inter-clock hold uncertainty of 50 ps plus the window of the corner, read
under each corner's role: in ``shift`` and ``capture`` between any two
clocks, and in ``func`` between ``clk_core`` and ``clk_link``, the one
synchronous pair (the partition has no ``clk_link``, so its ``func``
constraints carry no window). The layout's hold repair and sign-off both
see it, each corner with its own window, and the hand-off writes each
mode's constraints once a corner. Release 1.0 left 0.026 ns at fast on the
ring pointer crossing inside each partition, which release 1.1 mended by
an ECO. Up to release 2.1 the ``func`` constraints had no window, and the
routed ECO of the top held the pair to it by a script of its own.

Clock plan
----------

Every sink of all four clocks is built to one insertion target at the slow
corner, under the 5.1 ns limit. One target for all keeps the ``clk_core``
skew across the five instances under 0.6 ns (we aim at 0.45), keeps
``clk_link`` within 0.4 ns of ``clk_core`` at every corner (we aim at 0.2),
and keeps capture-mode hold between domains small. Identical buffers at
equal depths scale alike with the corner ("Clock Network Synthesis",
section Clock Buffering), so the trunks are built of one cell,
``sg13g2_buf_8``, by ``flow/top/clock_trunk.tcl``, which finds the clock
ports, the partition instances and the sinks by query. The tree builder
works only below the trunks' taps, and no tree waits for another.

* ``clk_core``: a root buffer at the south centre pin, then four stages
  along the spine to a tap midway between the two partitions of each side,
  at most 400 um apart, and a branch buffer beside each partition's pin.
  The four partitions see equal trunks, as in an H tree. The fit region's
  sinks hang from the same four stages, run from the root to their
  centroid, and a branch buffer for each quarter of the region. The top's
  few sinks beside the partitions (port flops and lockup latches in the
  spine and the band) hang from a shared branch at each side tap.
* ``clk_adc``: a root buffer at the north centre pin and a trunk along the
  band that taps each partition where the band passes its ``clk_adc`` pin.
  Those pins are near the partitions' west corners and the ``clk_core``
  pins at their south centres, so the trunk reaches them at very different
  depths (2 to 7 stages). The nearer pins get stages of their own beside
  the pin until each lags its partition's ``clk_core`` pin, and where even
  the farthest lags by more than 0.21 ns every ``clk_core`` branch gets a
  stage. The ADC capture rank beside each partition hangs from the same
  tap, its falling-edge half behind a clock inverter of its own.
* ``clk_link`` and ``clk_apb``: a root buffer and four trunk stages of the
  same cell towards their sinks, then a branch buffer, as for the fit
  region's ``clk_core`` sinks.
* Balance: the target is the partitions' latest ``clk_core`` flop, the
  latest pin arrival plus the partition's own latest clock path from its
  slow view, derated by 1.05. Every group below a tap, the registers below
  each clock gate being a group of their own, is judged on its latest
  flop, which ``flow/top/clock_balance.tcl`` brings to within 0.12 ns
  below the target, by stages of the trunk cell, never at a root. Delay
  that every group under a trunk segment needs goes once on a delay line
  hanging from that segment: the fit region's trunk and each side's
  branch have a line of trunk-cell stages, and each group's input (a
  gate's clock pin or a free branch buffer) joins the line through a tap
  buffer of at most eight loads, at the stage that brings its latest flop
  nearest the target. Only what differs between groups goes ahead of a
  gate's tree or a free branch buffer, where a gate's stages toggle only
  while it is open. ``clk_link`` and ``clk_apb`` take the same target,
  and each ADC rank its partition's ``clk_adc`` flops. The clock tree
  stage aims 0.12 ns below the target on placement estimates.
* Routed balance: the ECO times the routed top as sign-off does (the
  kit's cut resistances, 1.12 and 0.88 times the extracted capacitance at
  slow and fast) and balances again on that view. It leaves the lines'
  stages in place, moves a group that came out late to an earlier line
  net by a new tap buffer beside the old one, evens out the first level
  of wide gate trees, and fills early groups in one step at 0.1 ns a
  stage. Gates are never moved along the trunk on routed wires.
* Lag: each partition's ``clk_adc`` pin lags its ``clk_core`` pin. In
  ``shift`` and ``capture`` the ring's write pointer crosses into its
  ``clk_core`` synchronizer inside the partition as an ordinary path, out
  of the top's reach. The lag is a routed bound at every corner: at least
  0.10 ns at slow and 0.05 ns at typical and fast, at most 0.30 ns at slow,
  where the reverse crossing has over 1 ns inside the partition. The clock
  stage aims at 0.15 to 0.25 ns on placement estimates, and the routed ECO
  measures it on the extracted wires at all three corners and adds a stage
  at any pin that falls short. The partition also holds these paths by
  itself, with a delay cell at each synchronizer input.
* Clock gates. Each gate of the release 2.0 RTL is a node of the tree,
  placed at the centroid of its registers, and drives exactly one clock
  tree cell with its group's tree below it. In the partition the tree
  builder builds the trees below the gates and balances gated against
  free registers itself. In the top the trees below the gates are built
  by ``flow/top/gate_trees.tcl`` from the gate table and the fanout limit
  of 8, of buffers only so that every register keeps the clock's sense:
  one level up to 8 flops, two up to 64 and three up to 512. Each level
  halves its sinks along their wider side, every buffer stands at the
  centroid of what it drives and is sized by the wire it drives (drive 4
  up to 100 um, 8 up to 200 um, 16 beyond; 8 or 16 above the leaves),
  and a sink more than 300 um from every other gets a leaf of its own.
  The fit region's four free quarters get trees of the same kind. The
  tree builder works only below the sides' branches, ``clk_link``,
  ``clk_apb`` and the ADC ranks, with a sink cluster of 8, 160 um between
  buffers, 0.2 ns of skew and 0.1 ns of slew, the settings of release 2.0.
  Insertion, skew, the ``clk_core`` to ``clk_link`` match and the lag are
  measured to flop and SRAM clock pins through the gates.
* SRAM clock pins are sinks like the flops.

Insertion, skew, the ``clk_core`` to ``clk_link`` match (on the latest
arrival at a flop or SRAM clock pin and on the mean) and the lag are
measured by the project's own clock check on flat timing at all three
corners (``make check-clocks``).

As built (release 2.1, run 037), the latest sinks arrive at 3.292 ns on
``clk_core`` (an SRAM of the fit region) and 2.659 ns on ``clk_adc`` at
slow (latest late arrival). ``clk_core`` skew across the five instances
is 0.388, 0.285 and 0.246 ns at slow, typical and fast, within the
0.45 ns aim. The latest ``clk_link``
sink is 0.172, 0.103 and 0.041 ns from the latest ``clk_core`` sink,
within the 0.2 ns aim at every corner. The top has 292 trunk and balance
cells. Release 2.0 (run 032) had 0.526 ns of skew, a latest-arrival match
of 0.384 ns at slow and 487 trunk and balance cells: its groups were
balanced on their mean arrival, below trees of up to 17 levels.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget at the slow corner
   * - SRAM DOUT to flop
     - 7.14 - 0.21 uncertainty - 5.4 x 1.05 access - 0.2 setup, about 1.0 ns; no logic
   * - partition port flop to top flop, up to about 2 mm
     - one ``clk_core`` cycle, flops at both ends
   * - unwrap-to-prediction loop
     - 118 cycles measured at C = 5 (5 to leave the partition, 113 in the fit), goal 140
   * - ADC inputs
     - 22 ns max, 1.0 ns min at the pin; falling-edge capture leaves about 4.7 ns setup at slow, 3.1 ns at fast, and about 22 ns hold
   * - ``coef_`` stream
     - 6.4 ns in and out against ``clk_link``; registered outputs, ``coef_ready`` used directly
   * - ``apb_`` bus
     - 9 ns each way; ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` from flops
   * - hold between two different clocks in ``shift`` and ``capture``, and between ``clk_core`` and ``clk_link`` in ``func``
     - 50 ps uncertainty plus the window between the clock pins, 0.30 ns (0.20 ns at typical, 0.15 ns at fast), in both levels' constraints
   * - hold at sign-off after the last repair, every mode and corner
     - at least 0.02 ns over the 50 ps uncertainty; the last repair of the top keeps 0.07 ns on its own extraction, the partition's 0.04 ns
   * - clock gate enable, from a flop or a few gates behind one
     - 7.14 - 0.21 uncertainty - the gate's setup - the insertion below that gate (0.3 to 0.9 ns as built) - 5% of the clock path that the gate and the launching flop do not share, about 5.5 ns at worst; an enable later than that is registered a cycle earlier

``clk_adc`` is the ADC's forwarded clock, so its inputs are timed at the pin,
where the tree delay (about 2.4 ns at slow as built, under half that at
fast) counts in full. A rising-edge capture would need about 2 ns of delay
cells on each of the 260 inputs. The falling-edge rank needs none.

Test
----

* Mux-D scan flops, and a lockup latch at each instance's chain ends.
* Eight chains, each stitched through all five instances in floorplan order
  (``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``). The scan
  ports stand in the RTL, ``scan_in`` and ``scan_out`` tied off until
  stitching.
* ``scan_en`` is a live port of the RTL at both levels and drives the test
  enable of every clock gate, so that shift clocks every gated flop and the
  chains are those of a design without gates. In ``capture`` the gates
  follow their functional enables, and ``test_mode`` does not force them.
  Only ``scan_in`` and ``scan_out`` stay tied off until stitching. The
  floorplan check holds every gate's test enable on the ``scan_en`` net,
  and the scan shift check is seen to fail with one gate's test enable
  tied low (``make test-scan-shift-gate``).
* No chain ends on a synchronizer's first stage. The falling-edge ADC ranks
  come ahead of rising-edge flops in their chains, so shift never takes one
  value twice.
* The chains hold 1,989 to 2,113 scan flops each, 16,066 in all. The scan
  shift check simulates shift on the routed netlists with the fast corner's
  delays, and again with the clock of the flop behind each lockup latch
  held back a quarter period, so that a latch held open loses a bit. Every
  chain must return its pattern after exactly as many test-clock cycles as
  it holds flops.

Spare cells and ties
--------------------

From release 2.2 both levels carry spare cells in their base layers, so
that a fix after tape-out can be made in metal and via layers only. They
come in clusters of 20 cells and 303 um2:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use in a fix
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a state bit, of the design's own scan flop type
   * - ``sg13g2_mux2_1``
     - 2
     - load enables of the state bits
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - compares and terms
   * - ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - compares and selects
   * - ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``
     - 1 each
     - a long wire, a hold delay
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1
     - hold the 30 spare inputs, at most 8 pins a tie

The spare flops are clocked from the level's ungated ``clk_core``, take
``scan_en`` on their test enable and sit in the scan chains, with their
data input held low and their reset held high by the cluster's ties. A
fix that uses one then changes neither the clock tree nor the chains. The
other spare cells and the ties' nets are kept from every repair, and all
spare cells are fixed in place.

A flow stage after global placement (``flow/spares.tcl``,
``flow/spare_places.py``) finds the registers and the free rows by query
and places the clusters so that every register of the level lies within
250 um (Manhattan) of a cluster's middle. Their count is the larger of
what that cover needs and a share of the level's standard-cell area, and
the extra clusters go where registers are densest. The places where the
scan stitch will put its lockup latches count as registers. Each cluster
then takes the emptiest rows within 40 um of its place. Nothing of the
spread follows a known change. The spare area must stay within 1 to 2.5%
of the level's standard-cell area, and the partition within 53.5 to 54.0%
utilization with the spares counted as cells. Release 2.2 has 14 clusters
in the partition (4,242 um2, 1.47%, every register within 219 um) and 47
at the top (14,241 um2, 2.39%, within 237 um), and the partition stands at
53.73%. The room came from the shared ties (about 3,000 um2 at the
partition) and from hold repairs that keep to the ends under their margin
at both levels (0.13 ns in the partition's flow before routing).

Constant pins share tie cells. The floorplan gives each pin its own tie,
and after global placement pins of one polarity share a tie when they lie
within 30 um of the group's first pin, at most 8 to a tie, so that a tie
net spans at most 60 um and meets the fanout limit of 8. Nearly all
constant pins are SRAM pins: 510 ties in the partition became 93, and 664
at the top became 128. A tie on a partition's scan input, which the stitch
takes off, keeps its own cell.

The revision field (bits 3:0 of ``ID``) comes from ``fcp_revision``, a
wrapper of kept tie cells beside the host read multiplexer: a ``tiehi``
and a ``tielo`` for each bit, of which one is connected. Synthesis would
otherwise fold the constant into the read multiplexer, on the path from
the bridge's access address to its response data, where a change in metal
only would have to add a spare gate on a long wire. A new revision moves
the connection between the two cells of a bit. Revision 2 moves bits 0 and
1, from 0001 to 0010.

RTL freeze
----------

The RTL was frozen at commit 090e553 for releases 1.0 and 1.1, and the
layouts of run 011 to 022 are built from it. Release 2.0 changes it after
the freeze for the reason of the power split (Power): clock gates on the
``clk_core`` register groups, ``scan_en`` live at both levels, and operands
held between loads. The function at every port is unchanged, and the
lockstep runs compare every gated register with release 1.1's. A later
change to ``rtl/`` needs a reason from a report, a review or a failing
test, and an ECO patch once the layout is handed off.
Release 2.3 is such a change: revision 2 of the unwrap (Revision 2, under
Arithmetic), made by an ECO patch on release 2.2's layouts.

The outlines of release 2.0, derived from its routed layouts (Floorplan):

.. list-table::
   :header-rows: 1

   * - level
     - die, um
     - die area
     - core, um
     - core area
   * - ``fcp_top``
     - 4,823.04 x 1,205.82
     - 5.816 mm2 (goal at most 6.1)
     - 4,704.00 x 1,198.26, from (59.52, 3.78)
     - 5.637 mm2
   * - ``fcp_probe``
     - 788.16 x 994.14
     - 0.784 mm2 (goal at most 0.85)
     - 778.56 x 986.58, from (4.80, 3.78)
     - 0.768 mm2

Releases 1.0 and 1.1 had 4,913.76 x 1,228.50 um and 800.64 x 1,054.62 um.
The first outlines were 4,721.76 x 1,254.96 um (3.76:1) and 800.64 x
1,081.08 um (52.0% after routing).
