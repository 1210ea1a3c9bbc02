Interface of Dongola-FCP
========================

Dongola-FCP takes 64 ADC samples a ``clk_adc`` cycle from four sample groups
and gives 16 field coefficients a microsecond on a valid/ready stream. A host
loads its matrices and reads its status on an APB3 port. This note gives what
is seen at the ports and registers of the top ``fcp_top`` and of the
partition ``fcp_probe``. The arithmetic behind the numbers is in the
specification (``doc/specification.rst``, section Arithmetic).

Revisions
---------

Release 2.2 is revision 1 of the function. Release 2.3 is revision 2, made
by an ECO on release 2.2's layouts. In revision 2 a probe that falls below
``THRESHOLD`` from sample 2 on is held on its prediction for some samples
after its magnitude has come back (specification, section Revision 2).
Every hold ends with its acquisition, whether by ``STOP`` or a break, and
a core reset ends it as well.

Release 2.4 is revision 2 with three reset crossings mended by an ECO on
release 2.3's layouts; this note gives its behaviour (Control, and the
reset table). ``ID`` reads revision 2 in it too.

Ports, registers and fields are the same in both revisions, and so is
``STATUS``. The hold count cannot be read. Wherever this note says that a
probe took its prediction, a held probe counts as well in revision 2, and
the rows below mark where that is seen. ``ID`` bits 3:0 give the revision.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - relation
   * - ``clk_core``
     - 140 MHz (7.142 ns)
     - main clock, from a pad
   * - ``clk_link``
     - 70 MHz (14.284 ns)
     - ``clk_core`` divided by two at chip level, rising edges on ``clk_core`` rising edges
   * - ``clk_adc``
     - 20 MHz (49.99 ns timed)
     - forwarded by the ADC front end, asynchronous
   * - ``clk_apb``
     - 50 MHz (20 ns)
     - chip control bus, asynchronous

Every reset is active low and belongs to one clock domain. The reset
synchronizers are in the top, one per domain.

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
     - through two ``clk_adc`` flops, and for the start marker 8 to 11 ``clk_adc`` cycles (see Control)
     - 4 ``clk_adc`` cycles and 8 ``clk_core`` cycles (0.26 us)
   * - ``rst_apb_n``
     - asynchronous
     - through two ``clk_apb`` flops
     - 4 ``clk_apb`` cycles and 8 ``clk_core`` cycles (0.14 us)

The core and link resets are synchronous in both edges because the two
domains exchange signals without synchronizers. An asynchronous clear of one
side would change its flops at an arbitrary point of the other side's clock
period. With both edges synchronized, every change is a timed path.

What a reset of one domain alone does:

* ``rst_core_n``: the fit engine, the registers, the matrix swap state, the
  partitions' core side and the send buffer clear. The active set returns to
  0 and every configuration register to 0. SRAM contents are kept. The ADC
  side of each raw-sample ring clears too, through a synchronizer, so that no
  stale pointer survives. The link side drops ``coef_valid`` in the first
  ``clk_link`` cycle in which it sees the synchronized core reset, which
  abandons a vector that was being sent. Vectors queued in the history and
  not yet sent are lost, uncounted, though the history SRAM still holds
  them, and the next vector sent, the first of a new acquisition, carries no
  ``DROP`` for them or for drops before the reset. APB accesses during the
  reset complete with ``apb_pslverr`` high.
* ``rst_link_n``: the output register and the link side of the send buffer
  clear, and ``coef_valid`` is low. A whole vector in the send buffer is
  abandoned, and the next vector sent carries the drop tag. A copy in
  progress is made again, with no drop tag. The core side
  keeps fitting and counts any vector that cannot be copied as dropped.
* ``rst_adc_n``: the ADC capture ranks, the start marker and the write side
  of each raw-sample ring clear. Samples presented during the reset are
  lost. The core side of each ring sees the reset through a synchronizer,
  clears its read side and, during an acquisition, raises an acquisition
  break (cause ``ADC_RESET``).
* ``rst_apb_n``: the APB side of the host bridge clears, and an access in
  progress is abandoned without a response. The core side drops a pending
  access whose request falls before it was acknowledged. After the release,
  the APB side holds ``apb_pready`` low until it sees the core side idle, so
  that a late acknowledgement cannot complete the next access.

``test_mode`` high bypasses the reset synchronizers, so that each reset pin
clears its domain directly during scan.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``, ``clk_link``, ``clk_adc``, ``clk_apb``
     - in
     - 1
     -
     - clocks
   * - ``rst_core_n``, ``rst_link_n``, ``rst_adc_n``, ``rst_apb_n``
     - in
     - 1
     -
     - resets, active low
   * - ``adc0_data`` to ``adc3_data``
     - in
     - 64
     - ``clk_adc``
     - four 16-bit two's complement samples, probe 4g+0 in bits 15:0 to probe 4g+3 in bits 63:48
   * - ``adc0_valid`` to ``adc3_valid``
     - in
     - 1
     - ``clk_adc``
     - the group's word is valid in this cycle
   * - ``coef_data``
     - out
     - 32
     - ``clk_link``
     - stream word: tag in 31:24, coefficient in 23:0
   * - ``coef_valid``
     - out
     - 1
     - ``clk_link``
     - a word is offered
   * - ``coef_ready``
     - in
     - 1
     - ``clk_link``
     - the framer takes the word at this edge
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``clk_apb``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 14
     - ``clk_apb``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - read data, from a flop
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``clk_apb``
     - from flops
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - test clock
     - scan chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode

ADC groups
~~~~~~~~~~

Group g (``adcg_``) carries probes 4g to 4g+3 and feeds partition
``u_probeg``. The inputs are captured on the falling edge of ``clk_adc`` in a
rank in the top, beside the partition. A word counts when its group's valid is
high. During an acquisition the four valids must be equal in every cycle; a
cycle in which they differ raises an acquisition break (cause
``VALID_MISMATCH``), because one group would otherwise lag the others by a
sample for the rest of the acquisition.

The ADC side keeps a 32-bit word index, cleared by ``rst_adc_n``, which counts
the cycles in which all four valids are high. The first such word after
``rst_adc_n`` has index 0. The index of the word that
starts an acquisition is readable in ``START_WORD``.

Coefficient stream
~~~~~~~~~~~~~~~~~~

A word moves at a rising ``clk_link`` edge where ``coef_valid`` and
``coef_ready`` are both high. ``coef_valid`` and ``coef_data`` come from
flops, and ``coef_ready`` is used directly in their next-state logic, so a
word offered is held until taken, and no word is lost or repeated whatever
the pattern of ``coef_ready``. The framer may hold ``coef_ready`` low for any
time. ``coef_valid`` falls without a transfer only in a core or link reset.

A vector is 16 words, coefficient 0 first. All 16 words of a vector are
copied into a send buffer before the first is offered, so a vector is always
sent whole and in order. The stream never holds up the fit.

.. list-table:: Stream word tag (bits 31:24)
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 31
     - ``FIRST``
     - the vector is the first of an acquisition
   * - 30
     - ``DROP``
     - one or more vectors were dropped between the previous vector sent and this one
   * - 29
     - ``SUBST``
     - at least one probe took its prediction in this sample, a held probe included (revision 2)
   * - 28
     - ``SET``
     - the matrix set that fitted this vector (0 or 1)
   * - 27:24
     - ``INDEX``
     - coefficient number, 0 to 15

Bits 23:0 hold the coefficient in two's complement, 8 integer and 16
fractional bits of a turn.

A ``rst_link_n`` abandons the vector in the send buffer. When the reset finds
a whole vector there, the next vector sent carries ``DROP``, but ``DROPS``
does not count the abandoned one. When the stream is idle, or a copy is in
progress, no ``DROP`` is set, and the copy is made again. If
the last word is taken on the very edge where the link reset acts, the
``DROP`` tag is set although nothing was lost.

The history holds the last 64 vectors and is also the stream's queue. Vector
n is written to slot n mod 64 whatever the stream does. When vector n is
written while the oldest vector not yet copied to the send buffer is n-64 or
older, that vector and every older uncopied one are dropped. A vector
counts as copied once all 16 words are in the send buffer, so a copy in
progress can still be dropped, which aborts it. The drop count
rises by the number of vectors dropped, and the next vector sent carries
``DROP``. A vector already in the send buffer is never dropped.

Host bus
~~~~~~~~

APB3 with wait states. An access is taken when ``apb_psel`` and
``apb_penable`` are high and completes in the cycle where ``apb_pready`` is
high. Every access crosses into ``clk_core`` by a four-phase request and
acknowledge, so the shortest access takes about 8 ``clk_apb`` cycles.
``apb_pslverr`` is high with ``apb_pready`` for an undefined address, a write
to the active matrix set, and any access during a core reset. A read with
``apb_pslverr`` returns 0. A write with ``apb_pslverr`` has no effect, except
that a write cut by a core reset may have been carried out. Only a matrix
write can show it, since the reset clears the registers.

Accesses are carried out one at a time and in order. Each register access
happens in one ``clk_core`` cycle. An SRAM access waits for a cycle in which
the fit engine does not use that SRAM (see Shared resources).

.. list-table:: Longest access, from the setup phase to ``apb_pready``
   :header-rows: 1

   * - access
     - ``clk_apb`` cycles
   * - register
     - 7, or 8 right after another access
   * - history read
     - 8
   * - matrix read, fit engine idle
     - 8
   * - matrix access during a pass
     - up to W+2 ``clk_core`` cycles more, for the engine's next free cycle (about 20 ``clk_apb`` cycles at C = 5)

The figures are maxima, since the crossing's length depends on the phase of
``clk_apb``. An access comes right after another when its setup phase is in
the ``clk_apb`` cycle after the other's last cycle.

A write to the history region completes without error and changes nothing.
The APB side watches the ``rst_core_n`` pin itself through two ``clk_apb``
flops, so an access that starts after the core reset is released is served
and one that starts during it completes with ``apb_pslverr``. An access that
the core side has handed to the fit engine when its request falls still
completes inside the engine, and its response is discarded.

Registers
---------

All registers are 32 bits, in ``clk_core``, cleared by ``rst_core_n``. Bits
not listed read 0 and ignore writes. RW1C bits clear where a 1 is written.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 31:8 0x464350, 7:4 ``MAC_COLUMNS``, 3:0 revision: 1 in release 2.2, 2 in release 2.3
   * - 0x004
     - ``CTRL``
     - WO, reads 0
     - 0 ``START``, 1 ``STOP``, 2 ``SWAP``; each acts when written 1
   * - 0x008
     - ``STATUS``
     - RO
     - 0 ``RUNNING``, 1 ``ARMED``, 2 ``ACTIVE_SET``, 3 ``SWAP_PENDING``, 4 ``BREAK`` (``BREAK`` register non-zero), 5 ``DROPPED`` (``DROPS`` non-zero)
   * - 0x00C
     - ``BREAK``
     - RW1C
     - sticky causes: 0 ``OVERFLOW``, 1 ``ADC_RESET``, 2 ``SAMPLE_MISMATCH``, 3 ``VALID_MISMATCH``, 4 ``TIMEOUT``, 5 ``OVERRUN``
   * - 0x010
     - ``DROPS``
     - RO, any write clears
     - 15:0 dropped vectors, saturating at 0xFFFF
   * - 0x014
     - ``SUBST_NOW``
     - RO
     - 15:0 probes that took their prediction in the latest sample, held probes included (revision 2)
   * - 0x018
     - ``SUBST_SEEN``
     - RW1C
     - 15:0 probes that took their prediction in any sample, held probes included (revision 2)
   * - 0x01C
     - ``MARGIN_SEEN``
     - RW1C
     - 15:0 probes whose correction exceeded ``MARGIN_LIMIT``
   * - 0x020
     - ``THRESHOLD``
     - RW
     - 15:0 magnitude below which a probe takes its prediction, and after which it is held from sample 2 on (revision 2)
   * - 0x024
     - ``MARGIN_LIMIT``
     - RW
     - 15:0 largest correction, in 2^-16 turn, that raises no alarm
   * - 0x028
     - ``VECTORS``
     - RO
     - 31:0 vectors fitted since the last start
   * - 0x02C
     - ``START_WORD``
     - RO
     - 31:0 ADC word index of the word that started the current or last acquisition
   * - 0x030
     - ``LOOP_MAX``
     - RO, any write clears
     - longest unwrap-to-prediction latency in ``clk_core`` cycles, saturating at 255: 7:0 partition 0 to 31:24 partition 3
   * - 0x040 + 4p
     - ``FREQ0`` to ``FREQ15``
     - RW
     - 31:0 NCO frequency word of probe p, in 2^-32 of the ADC rate
   * - 0x1000 to 0x1FFC
     - matrix
     - RW
     - one coefficient, 17:0, sign-extended to 31:0 on read; address bits 11 ``ACTIVE``, 10 ``MATRIX`` (0 W, 1 P), 9:6 row, 5:2 column
   * - 0x2000 to 0x2FFC
     - history
     - RO
     - one stream word; address bits 11:6 slot, 5:2 word

Control
~~~~~~~

* ``START`` while idle sets ``ARMED``, clears ``VECTORS``, restarts the
  history at slot 0, and sends a start request into ``clk_adc``. The first ADC word after the request arrives in
  which all four valids are high is marked and becomes sample word 0 of the
  acquisition in every partition. ``RUNNING`` rises when the first sample is
  fitted, and ``ARMED`` falls. ``START`` while armed or running is ignored.
* ``STOP`` ends an armed or running acquisition at once: the partitions and
  the fit engine are flushed and no cause is recorded. A vector already in
  the history is still sent, unless a new ``START`` comes first: the first
  vector of the new acquisition then drops the uncopied ones, which are
  counted in ``DROPS`` and tagged ``DROP`` as any other drop.
* Break causes are recorded only while armed or running. ``ADC_RESET`` is
  raised by the top itself while armed, and by the partitions while running.
* The start request is a level with a four-phase return through the
  synchronizers. A new request waits 31 ``clk_core`` cycles after the last
  one has ended, so that a late marker for an ended request reaches the
  partitions before they are armed again.
* The request also waits 31 ``clk_core`` cycles after the core side has seen
  the release of ``rst_adc_n`` (through two ``clk_adc`` and then two
  ``clk_core`` flops), so that every raw-sample ring takes words when the
  marked one comes. The first word that
  can be marked after the release therefore comes 8 to 11 ``clk_adc`` cycles
  after it, whenever ``START`` was written.
* ``SWAP`` sets ``SWAP_PENDING``. The swap happens between two samples, never
  inside a pass: before the fit of the next sample, or at once when no
  acquisition runs. The first vector fitted with the new set restarts the
  extrapolation (c[n-1] is taken equal to c[n]). ``SWAP`` while
  ``SWAP_PENDING`` is set has no further effect.

Matrix access
~~~~~~~~~~~~~

The matrix region addresses the shadow set (``ACTIVE`` = 0) or the active set
(``ACTIVE`` = 1). Both can be read. A write with ``ACTIVE`` = 1 completes with
``apb_pslverr`` and has no effect. While ``SWAP_PENDING`` is set, an access to
the shadow set waits with ``apb_pready`` low until the swap is done, and then
goes to the new shadow set (the old active one). Coefficients are 18-bit two's
complement with 2 integer and 15 fractional bits. Writes of bits 31:18 are
ignored.

History access
~~~~~~~~~~~~~~

Slot s holds the latest vector n with n mod 64 = s, as the 16 stream words
that were or will be sent, tags included. ``DROP`` is written clear and is
set in the slot when the vector is copied to the send buffer with ``DROP``. A slot that no vector has reached
since the core reset reads as the SRAM holds it. ``VECTORS`` gives the count.

Shared resources
~~~~~~~~~~~~~~~~

Where requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - fit engine and host on the matrix SRAMs
     - the engine goes first; the host access waits with ``apb_pready`` low for a cycle the engine leaves free (at least one in every sample)
   * - history writer, stream copy and host on the history SRAMs
     - writer first, then stream copy, then host; the host waits with ``apb_pready`` low
   * - host write to the shadow set and a pending swap
     - the write waits for the swap and lands in the new shadow set
   * - host write to the active set
     - refused with ``apb_pslverr``
   * - ``START`` and ``STOP`` in one write
     - ``STOP`` acts, then ``START``: an acquisition is armed
   * - ``SWAP`` with ``START`` or ``STOP`` in one write
     - ``SWAP`` acts first; with no acquisition running it completes at once
   * - host write to ``FREQ``, ``THRESHOLD`` or ``MARGIN_LIMIT`` during an acquisition
     - takes effect in the partitions within 4 ``clk_core`` cycles; which sample, and which probe of that sample, first uses it is free
   * - RW1C write and a new event on the same bit in one cycle
     - the bit stays set
   * - write to ``DROPS`` and a drop in one cycle
     - the count is 1
   * - host read of a history slot while that slot is written
     - the order is free: the read returns the old or the new vector's word
   * - break causes in one cycle
     - every cause is recorded

Acquisition break
~~~~~~~~~~~~~~~~~

A break ends the acquisition as ``STOP`` does, sets its cause in ``BREAK``,
and leaves the block idle until the next ``START``. Causes:

.. list-table::
   :header-rows: 1

   * - cause
     - raised when
   * - ``OVERFLOW``
     - a raw-sample ring holds more than 192 unread words
   * - ``ADC_RESET``
     - ``rst_adc_n`` was asserted while armed or running (a ``START`` written during the reset arms the block without a break)
   * - ``SAMPLE_MISMATCH``
     - the four partitions deliver different sample numbers, or a prediction arrives for another sample than the waiting one
   * - ``VALID_MISMATCH``
     - the four ADC valids differ in a cycle while armed or running
   * - ``TIMEOUT``
     - one partition delivers a sample and another has not delivered it 32 ``clk_core`` cycles later
   * - ``OVERRUN``
     - a partition has a new raw phase while the previous one still waits for its prediction

Partition ports
---------------

``fcp_probe`` serves four probes. The top drives its ADC inputs from the
falling-edge rank and its core inputs from flops, and takes its outputs into
flops.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``, ``clk_adc``
     - in
     - 1
     -
     - clocks
   * - ``rst_core_n``, ``rst_adc_n``
     - in
     - 1
     -
     - synchronized resets from the top
   * - ``adc_data``
     - in
     - 64
     - ``clk_adc``
     - four samples, probe 0 in bits 15:0
   * - ``adc_valid``
     - in
     - 1
     - ``clk_adc``
     - word valid
   * - ``adc_start``
     - in
     - 1
     - ``clk_adc``
     - this word starts an acquisition
   * - ``phs_valid``
     - out
     - 1
     - ``clk_core``
     - high for four consecutive cycles, probe 0 to 3
   * - ``phs_phase``
     - out
     - 24
     - ``clk_core``
     - unwrapped phase, 8 integer and 16 fractional bits of a turn
   * - ``phs_sample``
     - out
     - 4
     - ``clk_core``
     - sample number mod 16
   * - ``phs_subst``
     - out
     - 1
     - ``clk_core``
     - the probe took its prediction, also while held (revision 2)
   * - ``phs_margin``
     - out
     - 1
     - ``clk_core``
     - the probe's correction exceeded the margin limit
   * - ``prd_valid``
     - in
     - 1
     - ``clk_core``
     - high for four consecutive cycles, probe 0 to 3
   * - ``prd_phase``
     - in
     - 24
     - ``clk_core``
     - predicted phase
   * - ``prd_sample``
     - in
     - 4
     - ``clk_core``
     - the sample number the prediction is for
   * - ``prd_restart``
     - in
     - 1
     - ``clk_core``
     - the prediction came from a restarted extrapolation
   * - ``cfg_valid``
     - in
     - 1
     - ``clk_core``
     - write strobe
   * - ``cfg_addr``
     - in
     - 3
     - ``clk_core``
     - 0 to 3 frequency of probe 0 to 3, 4 threshold, 5 margin limit, 6 clear the loop maximum
   * - ``cfg_data``
     - in
     - 32
     - ``clk_core``
     - write data
   * - ``cfg_arm``
     - in
     - 1
     - ``clk_core``
     - a start has been requested; the next start marker begins an acquisition
   * - ``cfg_break``
     - in
     - 1
     - ``clk_core``
     - one-cycle pulse: flush and go idle
   * - ``sts_running``
     - out
     - 1
     - ``clk_core``
     - the partition is in an acquisition
   * - ``sts_break``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse: the partition found a break
   * - ``sts_cause``
     - out
     - 2
     - ``clk_core``
     - with ``sts_break``: 0 overflow, 1 ADC reset, 2 overrun, 3 prediction for another sample
   * - ``sts_loop_max``
     - out
     - 8
     - ``clk_core``
     - longest loop latency seen
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - test clock
     - chain segments through the partition
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan controls

Partition sequence
~~~~~~~~~~~~~~~~~~

Each word with ``adc_valid`` is written to the raw-sample ring. A word with
``adc_start`` also records its ring address and flips a toggle, both in
``clk_adc`` flops, in the same edge that advances the write pointer past it.
While idle, the core side discards words. When ``cfg_arm`` is high and the
synchronized toggle has changed, it sets its read address to the recorded
start address, zeroes its NCO phases, CIC state and sample number, and runs.
Every partition so starts at the same word however its synchronizers resolve.

A decimated sample n of the four probes leaves on ``phs_`` once its raw
phases exist and, for n > 0, once the prediction for sample n has arrived on
``prd_``. The top returns the prediction for sample n+1 on ``prd_`` after it
has all 16 phases of sample n. The loop latency is counted from the first
``phs_valid`` cycle of sample n to the first ``prd_valid`` cycle for sample
n+1.
