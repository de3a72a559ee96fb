.. ============================================================================
.. release_1.0.rst : release runs of Marietta-DMX 1.0 on clean clones
.. ============================================================================

==============================
Release 1.0 Runs
==============================

1. Result
=========

Release 1.0 is commit ``1234884``. ``make release THREADS=8`` on a fresh
clone of that commit, with an empty build folder, an empty HOME and the
locked limits beside the clone, rebuilt the layout from the RTL, wrote the
hand-off views, ran the whole sign-off with ``--release`` and then the own
checks in 39 minutes 1 second, with exit status 0. The sign-off ended as below.

.. code-block:: text

   signoff 1.6d: marietta_dmx (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed, 426 s
   PASS  clocks       19 of 19 items passed, 926 s
   PASS  drc          3 of 3 items passed, 1449 s
   PASS  mutants      2 of 2 items passed, 1524 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   ...
   SIGNOFF PASS marietta_dmx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout is byte for byte that of run full5 (final DEF SHA-256
``b926355d4190``, netlist ``097ed0e33ca3``, the same in both builds). Every
figure of the run equals runs/signoff.csv, so the record check passed with
no difference, and the figures of runs/signoff_full5.rst stand for the
release. The own checks
(``make checks``) passed: crossing mismatch within 21.2 ps at SS and
10.5 ps at FF against the 40 ps aim, insertion delay and skew within their
targets, SLVT share 2.9%, utilization 52.4%, scan shift on all eight chains,
resets from X and the ``workload`` run from X on both netlists.

2. First Release Run
====================

The same target on a clean clone of commit ``ce327f5`` ended SIGNOFF PASS
with 29 checks passed and every own check passed, in 38 minutes 38 seconds,
with the same figures. Its hand-off step wrote the run-time copies of the
kit libraries to a fixed folder of the machine, which existed only because
an earlier build had made it, so a fresh machine would have stopped there.
Commit ``1234884`` moved those copies into the build folder and creates the
folder it needs, and the release was run again on it, as section 1 gives.

3. Not Covered
==============

``make release`` does not run ``make handoff-check``, which fails on 12
port checks of the models against the netlist, as the record Hand-off
Models Against the Netlist lists. The deck ran on 98 of the die's 486
windows, and the figures through the macros are estimates, as the release
page gives.
