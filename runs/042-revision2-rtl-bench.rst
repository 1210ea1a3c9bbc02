Run 042: revision 2 in RTL and bench, on a copy
===============================================

Release 2.3 is to make revision 2 (specification, Unwrap, Revision 2) in
metal only on release 2.2's layouts. This run covers its first steps,
taken after release 2.2 was tagged: the model's revision option and
revision 2's cases, the RTL change and the bench change as patches in
``eco/revision2/``, and a bench run of both on a patched copy. Release
2.2's RTL, bench and cases are unchanged, and ``make signoff`` still
builds and tests release 2.2.

Model and cases
---------------

The model takes ``revision=2`` as it takes its other behaviour switches.
``model/make_cases.py --revision 2`` writes six cases into
``eco/revision2/cases`` (``subst``, ``hover``, ``hold_start``,
``hold_break``, ``hold_reset``, ``swap_return``), and the model's tests
regenerate revision 1's committed cases and revision 2's and compare both
(94 tests). A flipped ``SUBST_NOW`` bit in a revision 2 case file failed
one test, and six mutants of the model's hold count (a hold started in
samples 0 and 1, a hold of 2, held probes not counted for the return step,
no clear at ``STOP``, no clear at ``START``, the restart term dropped) were
each caught.

RTL
---

``eco/revision2/rtl.patch`` adds to each partition's unwrap a 2-bit hold
count a probe and a bit that marks sample 2 and later, 9 flops on the
ungated ``clk_core`` with no reset pin, cleared while the partition is
stopped, which a core reset and every start, stop and break ensure. A held
probe leaves the unwrap as substituted, so the correction, the margin
alarm, the return step, ``phs_subst``, the status registers and the stream
tag follow through existing logic. The top changes only in ``ID``
(``REVISION`` 2 in ``fcp_revision``). About 35 cells a partition besides
the flops: 16 mux2, about 8 nor2, 7 inverters, 3 nand2 and an a21oi, within
the 14 clusters of spares (28 mux2, 28 flops).

Bench
-----

``eco/revision2/tb.patch`` was written from the specification without the
RTL change. It expects ``ID`` revision 2, reads cases from a folder given
by a plusarg, steps the substitution case over samples 0 to 5 checking
``SUBST_NOW``, ``SUBST_SEEN`` (cleared and set again by a held probe) and
the tag, runs the hovering case, ends a hold by ``STOP`` and ``START`` in
one write, by a break and by a core reset, replays each case and requires
no hold left over, and runs the re-timed swap return. On release 2.2's RTL
it fails exactly where revision 1 differs: ``ID``, and 3 to 49 errors in
each hold case.

Result
------

``make revision2-rtl`` copies ``rtl/``, ``tb/`` and ``designs/``, applies
both patches without fuzz and runs the bench there:

.. code-block:: text

   test=subst,case_folder=revision2_cases,seed=12,...       PASS, 3.5 s, exit 0
   test=hover,case_folder=revision2_cases,seed=13,...       PASS, 2.1 s, exit 0
   test=hold_start,case_folder=revision2_cases,seed=14,...  PASS, 1.6 s, exit 0
   test=hold_break,case_folder=revision2_cases,seed=15,...  PASS, 1.6 s, exit 0
   test=hold_reset,case_folder=revision2_cases,seed=16,...  PASS, 1.8 s, exit 0
   bench: 17 passed, 0 failed

The twelve runs of release 2.2's cases pass on the patched RTL too. With
the restart term taken out of the return step in the copy's unwrap (by
hand, not by a target), the revision 2 ``subst`` run failed: vectors 7 to
9 of ``swap_return`` came out a turn off.

Not done
--------

* The ECO stage that maps the change onto the spare cells of release
  2.2's routed databases in metal and via layers only, its sign-off
  configurations ``signoff/fcp_probe_revision2.toml`` and
  ``signoff/fcp_top_revision2.toml`` with their ``[frozen]`` tables, the
  patched RTL's synthesis and equivalence, the hand-off, the mask
  comparison, and release 2.3 itself.
* Mutants of the patched RTL other than the four above, coverage and the
  lockstep runs on the patched copy.
* The specification's rules that no case drives: a hold started in
  samples 16 or 17, a ``THRESHOLD`` write during a hold, a break from the
  partition's side or ``STOP`` alone in mid-hold.
