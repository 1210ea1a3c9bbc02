022: release 1.1, clean make signoff and the extra DRC rules
============================================================

``make signoff`` ran in a clean clone of commit 851d0e9 with an empty build
folder, on 12 threads, in 53 minutes. It rebuilt release 1.0 (final DEFs
partition ``e6229a743490``, top ``472dcd44bfa4``, as released), then the
window ECO (partition ``3181143c134d``, top ``0b63cd914493``, as in run
021), and signed off all four configurations at the release bars:

.. code-block:: text

   SIGNOFF PASS fcp_probe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fcp_probe_window: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fcp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fcp_top_window: 32 passed; not applicable: rebuilt, faults

Every own step passed on each release: equivalence, targets (the window
check on the ECO), scan shift, cell counts, reset x and the hand-off views
with their check, the LVS netlists among them. The figures equal run 021's.

The kit's extra DRC rules (``make drc-extra-top
DRC_EXTRA_CONFIG=signoff/fcp_top_window.toml DRC_EXTRA_JOBS=8``) ran on
the release 1.1 top GDS of run 021, streamed from the same final DEF:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11761 s

Extra decks 1, 2, 3 and 5 took 368 to 1,012 s; decks 0 and 4 ran on one
core each for most of the 3 hours 16 minutes, beside the sign-off runs of
run 021. No marker was found, so nothing was changed. The GDS of the clean
run was not run through the extra rules again; its final DEF is the same.

Not run: the tests of the checks on release 1.1 (faulty netlist, open
lockup latch), which stand on release 1.0.
