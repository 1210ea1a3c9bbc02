008: mutant score, and a START/STOP defect
==========================================

The first mutant run on the twelve-run bench (commit 38ac01c) caught 22 of
30 mutants over all modules at the top and 20 of 30 at the partition,
against a bar of 26. Control logic passed at both levels. The survivors
showed where the bench looked too little:

* The unwrap absorbs a small prediction error (u = e + wrap(r - e) does not
  depend on e), so a wrong prediction bit or margin limit shows only in the
  margin flag, and the cases had generous limits.
* No case saturated a coefficient, no run stopped an acquisition inside a
  pass or a CORDIC word, and the only probe returning from substitution sat
  at position 2 of group 1.
* Nothing ran with the configuration cleared by a core reset, with
  ``THRESHOLD`` at 0x8000 or above, or with a ring overflow.

The bench gained those checks (a START with STOP swept over 150 points of a
sample, a per-sample margin replay, the saturate, cleared and swap_return
cases, overflow from 7 ns words, and returning probes at every position).
The sweep found a real fault: a START written with STOP while the
partitions were sending phases left one stale phase in the fit's collector,
and the new acquisition broke with TIMEOUT at 3 of the 150 placements. The
collector now drops phases for 12 cycles after a flush or a start (commit
090e553).

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, after
     - lines / branches
   * - ``fcp_top``
     - 22 of 30
     - 26 of 30
     - 17 of 20
     - 99.0% / 98.6%
   * - ``fcp_probe``
     - 20 of 30
     - 26 of 30
     - 15 of 20
     - 100% / 99.6%

Survivors, each judged unreachable at the ports or a weakness we list:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why it survives
   * - top
     - 9, ``!abort`` on the product valid
     - a START clears the accumulator too; stale row sums only shift banks that the next sample refills
   * - top
     - 13, 25, lost resets of a CIC flag and a rank's valid
     - each is overwritten before anything reads it
   * - top
     - 19, 104, 106, the collector's halt, timer and sample compare
     - TIMEOUT and SAMPLE_MISMATCH need partitions out of step, which the ports cannot make: all four start on one marked word. This is a weakness of the bench, listed here
   * - top
     - 99, an abandoned history read
     - it ends one cycle later from the idle state anyway
   * - partition
     - 5, 107, ``sts_running``
     - the top leaves this output open
   * - partition
     - 11, the reset bypass of the ring's write side in test mode
     - the read side follows the write pointer, so nothing differs at the ports
   * - partition
     - 24, 25, flush terms in the CORDIC and unwrap
     - the state is reloaded before use after a flush
   * - partition
     - 95, 96, 99, 101
     - the top never arms a running partition; ``adc_start`` only comes with a valid; the flop copies one already reset; each prediction follows the phases that restart the count
