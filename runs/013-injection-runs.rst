013: partitions put out of step in the RTL
==========================================

The twelve-run bench drives only the ports, and all four partitions start
on one marked word, so the fit's collector never met a wrong sample number
or a late partition. Mutants 19, 104 and 106 (the collector's halt, timer
and sample compare) survived for that reason. We built the bench a second
time with ``FCP_INJECT``, which forces partition 2's boundary signals and
its ring crossing in the RTL (``tb/fcp_inject.svh``, ``make
bench-inject``):

* ``sample_mismatch`` numbers a sample wrongly at sample 3 and at sample 0,
  and sends partition 2 a prediction for the wrong sample. Each gives
  BREAK SAMPLE_MISMATCH alone, the vectors before the faulty sample and no
  more, and after a new START the model's vectors, the first tagged FIRST.
* ``timeout`` holds one delivery back by 24 cycles (no break), by 40
  cycles, or drops it. The last two give BREAK TIMEOUT alone, with the
  same checks.
* ``dr2_sweep`` delays partition 2's pointer synchronizer, its start
  toggle, or both, by one ``clk_core`` cycle, with START at 21 points over
  the sample period. All 21 starts stayed in step with the model, with no
  break and no silent slip (``FIGURE dr2_in_step 21``).

Each check failed once on a bad input, in edited copies of the bench. A
partition started one word late gave "vector 0 word 0 is 90ffa934, expected
90ffdc21, and no later vector matches"; with the sample-number force
removed the run read BREAK 0 where it expected SAMPLE_MISMATCH.

Run as an ``[[extra_bench]]`` of the top's sign-off, coverage passed
(lines 99.2%, branches 98.9%, against 98.7% and 98.4% from the bench
alone), and the mutant check did not build the bench: "Can't find
definition of 'u_probe2' in dotted scope/variable: 'dut.u_probe2'". That
check simulates a flat netlist without the RTL's scopes, so a bench that
reaches inside the design cannot count there. The entry stays out of the
configuration, and the three runs run in ``make ci`` instead, in about
2 s.

On a scratch copy of the RTL the new runs catch mutants 104 and 106.
Mutant 19 (the collector's halt) is caught by nothing: phases taken in the
two cycles before the flush are cleared by it, and a cause raised then
arrives after the acquisition has ended. The sign-off's mutant score is
unchanged (26 of 30, control 17 of 20). Unchecked: the exact 32-cycle
timeout boundary and the latency of a break, which the interface note
does not fix.
