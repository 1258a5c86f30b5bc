Release 1.5: the low-power release, the rebuilds and the release run
====================================================================

Release 1.5 is release 1.2's function with clock gates on the macro clock pins and on 53 register
groups, in release 1.2's slot (runs/lp_layout_1.rst, runs/lp_power_1.rst), at the commit that adds this record; the release run follows below.

Layout run 39 (the clean rebuild of releases 1.1 to 1.4)
--------------------------------------------------------

``make signoff`` ran on a fresh clone of commit cb741c5 with an empty build folder, before release
1.5's files were added, beside release 1.5's own runs and helpers' simulations on the same machine,
in 173 min 10 s (10,390 s). It built release 1.1 and then ECO 1 on it, and beside them the 1400
grade and then the slot grade, each from its own files:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layout
     - Final DEF (sha256)
   * - release 1.1
     - 4a97b16a2d00dae9ab22e1f56f13047ae591834819bbf0ad383b58882c4479a0, as released
   * - release 1.2 (ECO 1)
     - ef0ffcf3ef6a03fafabea5fa52dc459ee9ebb33c8d4c43be7dd47e5f3f3d83d4, as released
   * - release 1.3 (1400 grade)
     - 3fbc50a97c30ee15e82b82e05c37fd91e9cfee73df1c5520fe2c0c3d2db35ab7, as released
   * - release 1.4 (slot grade)
     - 2b3a8b298b36163edb14a8236cfc385e53980dda578ae91b3ed7f132ebf76c4e, as released

The clone has no lock folder beside it, so sign-off's lock check was not applicable there. Sign-off
runs 30 to 33:

.. code-block:: text

   SIGNOFF PASS txeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txeq_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS txeq_1400: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS txeq_1400_slot: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every project check and hand-off read passed but the listed one, release 1.2's starting utilization
(52.52%, signoff/pending), so ``make signoff`` exited 2 on that miss alone.

In the working copy, release 1.1 and ECO 1 were also rebuilt from the same files at 0b82fa2 (the same
two final DEFs), and sign-off run 28 read release 1.2's power from it (runs/lp_power_1.rst). A dry
run of ``make signoff`` (``make -n``) at cb741c5 ran the recipe's sign-off lines for real, because
they stand on one shell line with the recursive make: that was sign-off run 29, a whole run of
release 1.1's configuration on the same rebuilt layout, SIGNOFF PASS, 28 passed.

Release 1.5
-----------

Layout run 38 (runs/lp_layout_1.rst) was built from the committed files in the working copy,
beside the clean rebuild's clone, at commits 4e0ceaf (flow and constraints) and 096c116 with the
far-flop list; its final DEF has sha256 3af351e59c3803a37c6ab3813a9a4eafa60313644147f21454d71eac4aeba8a8.
Sign-off run 35 (``signoff run signoff/txeq_lp.toml --record``):

.. code-block:: text

   SIGNOFF PASS txeq_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make -k lp-own-checks`` passed every check on it: the equivalence of the final netlist with
release 1.5's RTL, the proof against release 1.2's RTL and the wrappers, the clock tree, gating in
three modes at SS and FF, SLVT, starting utilization, bands, the floorplan check, the LEF comparison
with release 1.2's, the edge comparison, tests/occ, the four-state check, the scan flush and the
netlist pulses at the far flops. ``make lp-handoff-check`` read the LEF abstract and the func and
capture models in the chip's flow, but its flat timing of the netlist in shift mode, where scan_en is
now free, ran into the check's own time-out of 30 minutes for one session, so the check fails, and the
miss is listed.

The landing check (``.ci/run`` with an empty HOME on a fresh clone of 4e0ceaf, beside sign-off run
35 and the project checks): 28 passed, 0 failed, in 1,383 s.


The release run, ``signoff run signoff/txeq_lp.toml --release --out build/signoff/txeq_lp_release``
on the release commit 8859c7f, read the same layout (layout run 38):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS txeq_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The landing check on a fresh clone of 8859c7f, beside the release run and the hand-off read: 28
passed, 0 failed, in 1,572 s.
