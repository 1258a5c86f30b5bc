Release 1.4: the slot grade, the clean rebuild and the release run
==================================================================

Release 1.4 is the 1400 grade in release 1.2's slot (runs/g1400_slot_layout_1.rst), at commit
9df90ae, which added the first part of this record. The clean rebuild ran at commit 329ed13. The commits between the two change
the tool notes, the records, the documents, the README and the early check's output folder in
CI, none of which a stage reads.

Layout run 30 (the clean rebuild)
---------------------------------

``make signoff`` ran on a fresh clone of commit 329ed13 with an empty build folder, on 8 threads a
flow, in 125 min 7 s. It built release 1.1 and then ECO 1 on it, and beside them the 1400 grade and
then the slot grade, each from its own files:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layout
     - Final DEF (sha256)
   * - release 1.1
     - 4a97b16a2d00dae9ab22e1f56f13047ae591834819bbf0ad383b58882c4479a0, the same file as layout runs
       16 to 18, 21 and 27
   * - release 1.2 (ECO 1)
     - ef0ffcf3ef6a03fafabea5fa52dc459ee9ebb33c8d4c43be7dd47e5f3f3d83d4, the same file as layout runs
       20, 21 and 27
   * - release 1.3 (1400 grade)
     - 3fbc50a97c30ee15e82b82e05c37fd91e9cfee73df1c5520fe2c0c3d2db35ab7, the same file as layout runs
       26 and 27
   * - release 1.4 (slot grade)
     - 2b3a8b298b36163edb14a8236cfc385e53980dda578ae91b3ed7f132ebf76c4e, the same file as layout run
       29

The clone has no lock folder beside it, so sign-off's lock check was not applicable there.

.. code-block:: text

   SIGNOFF PASS txeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txeq_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS txeq_1400: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for txeq_1400_slot: run once with --record, and commit it
   SIGNOFF FAIL txeq_1400_slot (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

The slot grade's sign-off passed every other group with the figures of sign-off run 27 (setup
+20.1 ps, hold +9.6 ps, power 73.4 mW, cell area 6,164.9 um\ :sup:`2`). Its record check failed
because commit 329ed13 predates the commit of the row that sign-off run 27 wrote to
runs/signoff.csv (075143b). The release run below reads the same layout with that row in place.

The project's checks and the hand-off read passed on all four layouts but one listed miss: release
1.2's starting utilization reads 52.52%, listed in signoff/pending as eco1-utilization since release
1.2. On the slot grade they passed as in layout run 29: the proof of the final netlist, the clock
tree, gating in three modes at SS and FF, SLVT, the starting utilization (52.26%), the bands, the
floorplan check, the LEF comparison with release 1.2's and its failing run on release 1.3's LEF,
the controller simulation at 714 and 1,071 ps, the four-state check, the scan flush of 8 chains,
two pulses at the 11 far flops with and without the routed delays, and the hand-off read.

``make signoff`` therefore exited with status 1, on the listed miss and on the slot grade's record
check.

Release run
-----------

``signoff run signoff/txeq_1400_slot.toml --release`` on commit 9df90ae, in the working tree on the
layout of run 29 (the same DEF as run 30):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       3 of 3 items passed
   PASS  slack        78 of 78 items passed
   PASS  clocks       36 of 36 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS txeq_1400_slot: 30 passed; not applicable: antenna, rebuilt, levels, faults

The landing check, ``.ci/run`` with an empty HOME on a fresh clone of 9df90ae, gave 26 passed and
0 failed in 23 min 26 s, while the release run ran beside it on the same machine. On a fresh clone
of 075143b, beside the clean rebuild at low priority, it gave 26 passed and 0 failed in 25 min 19 s.
