Sign-off from a clean checkout
==============================

``make signoff`` was run in a fresh clone of commit cbaff6b, with ``build/`` empty. It
rebuilt both levels from the committed files (the partition to GDS and its hand-off views,
then the top on those views, ECO stage included), ran the sign-off command on each level,
and then the project's own checks. It ended::

   SIGNOFF PASS hrc_match: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hrc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   RESET KNOWN PASS: every output known for 400 fab_clk cycles after reset, clip_ready=1 res_valid=0
   SCAN SHIFT PASS
   CLOCK WIRES PASS        (hrc_match and hrc_top)
   FLAT TIMING PASS        (func and shift, SS and FF)
   SIGNOFF TARGET PASS

Each bad case of the own checks (the floating fabric reset pin, the two scan netlist edits
and the clock trunk moved onto M3) was rejected as expected in the same run, and the
floorplan checks of both levels passed.

The rebuilt layouts gave the recorded figures (the ``record`` check passed at both
levels): setup +35.1 ps and hold +8.2 ps in the partition, setup +68.8 ps and hold +9.7 ps
at the top, 24.3 mW and 143.6 mW on the workload.

The ``lock`` check was not applicable in the clone, because the locked limits it compares
against are not beside a fresh clone. It passed in the whole runs of both levels in the
working checkout (``match_signoff.rst``, ``top_signoff.rst``). ``antenna`` does not apply
on ASAP7, which has no antenna rules, and ``frozen``, ``rebuilt`` and ``faults`` have no
entries in the configurations.
