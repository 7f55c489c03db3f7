=====================================
Two reclaims ready in one cycle
=====================================

1. Fault
========

A fault that drops the line of ``rtl/pse_tracker.sv`` that queues the
second of two reclaims ready for the shootdown port in one core cycle
passed every testbench run at commit 8852682. In a copy of the RTL with a
print added (not kept), no run of the bench made the two ready in one
cycle.

2. Test
=======

``sd_pair`` (end of the ``shootdown`` run, and ``+test=sd_pair`` alone)
sends 120 pairs: a reclaim of an owned page, then, after a gap of 4 to 27
fabric cycles, a reclaim of a page left busy by owed acknowledgements, at
write channel ready of 100, 70, 50, 35 and 25%. Completions wait behind a
full completion queue in batches of 20 rounds, so each pair takes rising
tracker entries. Each round must shoot down both pages, each exactly once.

In the instrumented copy (simulator build at -O0, not kept), same-cycle
entries numbered 3 in ``sd_pair`` alone on seed 1, 6 in the ``shootdown``
run, and 5, 2, 2, 4, 5, 1, 4 on seeds 2 to 8; none had the order's old slot
equal to the lost entry. All passed on the RTL. With the fault,
``sd_pair`` failed at round 58 and the ``shootdown`` run at round 51 (a
round did not shoot down both pages within 4,000 core cycles).

3. Sign-off at commit b59ba25
=============================

Release 1.0's layout, rebuilt with ``make eco`` at b59ba25, gave the same
routed DEF as release 1.5 (SHA-256 43a9ee71...). The whole sign-off run
(``signoff run signoff/mopti_pse.toml -j 8``, 175 min) ended::

    PASS  bench        16 of 16 items passed
    PASS  coverage     5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       9 of 9 items passed
    PASS  record       45 of 45 items passed
    SIGNOFF OPEN mopti_pse (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels

The survivors are mutants 0, 5, 8 and 100, as before. Coverage now leaves
out only the excluded points; the two tracker lines that queue the second
reclaim are reached. The grade's ``--only lock,design,bench,faults`` run
at b59ba25 passed bench (16 of 16) and faults (9 of 9). Its whole sign-off,
its own checks and CI were not run at this commit.
