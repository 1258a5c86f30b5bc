Release 1.3: the 1400 grade, the clean rebuild and the release run
==================================================================

Release 1.3 is the 1400 grade of release 1.2's function (runs/g1400_layout_1.rst), at commit
c992429. The clean rebuild ran at commit c7411fc. The commits between the two change records,
documents, the README and the tool notes only, none of which a stage or a sign-off check reads.
The commit after the release adds ``-k`` to the check calls of ``make signoff`` (below).

Layout run 27 (the clean rebuild)
---------------------------------

``make signoff`` ran on a fresh clone of commit c7411fc with an empty build folder, on 8 threads a
flow, in 98 min 39 s. It built release 1.1 and then ECO 1 on it, and beside them the 1400 grade, each
from its own files:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layout
     - Final DEF (sha256)
   * - release 1.1
     - 4a97b16a2d00dae9ab22e1f56f13047ae591834819bbf0ad383b58882c4479a0, the same file as layout runs
       16 to 18 and 21
   * - release 1.2 (ECO 1)
     - ef0ffcf3ef6a03fafabea5fa52dc459ee9ebb33c8d4c43be7dd47e5f3f3d83d4, the same file as layout runs
       20 and 21
   * - 1400 grade
     - 3fbc50a97c30ee15e82b82e05c37fd91e9cfee73df1c5520fe2c0c3d2db35ab7, the same file as layout run
       26

Each configuration's sign-off gave SIGNOFF PASS, the grade's with every figure of sign-off run 25.
The clone has no lock folder beside it, so sign-off's lock check was not applicable there. It
passed in every run in the working tree.

.. code-block:: text

   SIGNOFF PASS txeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txeq_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS txeq_1400: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The project's checks and the hand-off read passed on release 1.1's layout. On release 1.2's
layout every check passed but the starting utilization, which reads 52.52%, the miss listed in
signoff/pending as eco1-utilization since release 1.2. Because ``make signoff`` ran ECO 1's checks
and its hand-off read in one make call, that miss stopped the call before the hand-off read. The
read was then run alone on the rebuild's views (``make eco1-handoff-check`` in the clone): PASS, every mode and corner within 2.7 ps of sign-off.
``make signoff`` now runs each pair with ``-k``, so a failing check no longer hides the next.

On the grade's layout every project check passed: the proof of the final netlist against the
grade's RTL, the clock tree, gating in func, shift and capture at SS and FF, SLVT (9.7%), the
starting utilization (52.30%), the band check, the floorplan check, the controller simulation at
714 and 1,071 ps, the four-state check, the scan flush of 8 chains, two pulses at the 14 far flops
with and without the routed delays, and the hand-off read with the chip's lines at the grade's
periods.

``make signoff`` therefore exited with status 1, on the listed miss alone.

Release run
-----------

``signoff run signoff/txeq_1400.toml --release`` on commit c992429, in the working tree on the
layout of run 26 (the same DEF):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       1 of 1 items passed
   PASS  slack        78 of 78 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS txeq_1400: 30 passed; not applicable: antenna, rebuilt, levels, faults

The landing check, ``.ci/run`` with an empty HOME on a fresh clone of c992429, gave 24 passed and
0 failed in 24 min 56 s, while the clean rebuild ran beside it on the same machine. On a fresh clone
of 6851409, the commit that records the release, with nothing else running, it gave 24 passed and
0 failed in 15 min 27 s.
