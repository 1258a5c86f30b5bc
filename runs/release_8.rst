Release 1.6: the clean rebuild and the release run
==================================================

Release 1.6 is the low-power 1400 grade in release 1.2's slot (runs/lp1400_layout_1.rst). Its
release commit is 06ba69d.

Layout run 43 (the clean rebuild of releases 1.1 to 1.6)
--------------------------------------------------------

``make signoff`` ran on a fresh clone of 06ba69d with an empty build folder, beside the release run
and the hand-off reads of release 1.6 in the working copy, in 172 min 34 s (10,354 s). It built release 1.1 and
then ECO 1 on it and release 1.5.1, and beside them the 1400 grade, the slot grade and release 1.6,
each from its own files, in 44 minutes:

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
   * - release 1.5.1
     - a702e5abb12146a34f97b808e7c24a97a76485a6db9a03e58d43f5832dcf6d84, as released
   * - release 1.6
     - f116fc7b770d1c083ca305cfea5c34e11132f03169c18d6caf32761f2cb63f41, the file of layout run 42

The released scan scripts are unchanged, and release 1.6's own copy (which reads the clocks before
it swaps) built the same final DEF as layout run 42. The clone has no lock folder beside it, so
sign-off's lock check was not applicable there. Sign-off ran on each layout in turn, from the
clone's own files:

.. code-block:: text

   SIGNOFF PASS txeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults        (run 46)
   SIGNOFF PASS txeq_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults          (run 47)
   SIGNOFF PASS txeq_1400: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults          (run 48)
   SIGNOFF PASS txeq_1400_slot: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults     (run 49)
   SIGNOFF PASS txeq_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults            (run 50)
   SIGNOFF PASS txeq_1400_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults       (run 51)
   figures: power_mw=38.836 setup_slack_ns=0.023891 hold_slack_ns=0.003066 cell_area_um2=6332.1
            wire_length_um=3.8865e+05 synth_cells=33110 timed_endpoints=23619

Release 1.6's figures equal those of sign-off run 44 on layout run 42, and release 1.5.1's those of
sign-off runs 36 and 42.

Every project check and hand-off read ran on each layout, and all passed but release 1.2's listed
starting-utilization miss (52.52%, signoff/pending), so ``make signoff`` exited on that listed miss
alone. All six hand-off reads passed. On release 1.6 ``make lp1400-own-checks`` passed the
equivalence of the final netlist with its RTL, the proofs against release 1.2's RTL and wrappers,
the clock tree, gating, SLVT, utilization (52.50%), bands, the floorplan check, the LEF comparison,
tests/occ at the grade's periods, the four-state check (8 of 8), the scan flush (8 of 8 chains), the
netlist pulses, the shift clock check (7,082 of 7,082) and its twin, and the gate enable report (63
gates, 968 checks, 0 violated) and its twin. Its power table was written from sign-off run 51, with
the figures of runs/lp1400_power_2.rst.

The release run
---------------

``signoff run signoff/txeq_1400_lp.toml --release --out build/signoff/txeq_1400_lp_release`` on
06ba69d in the working copy (sign-off run 45) read layout run 42, the same final DEF:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 188 s
   PASS  mutants      2 of 2 items passed, 1109 s
           note: survivor 10 (all): .../rtl/txeq_regfile_128x64.sv:16: u_cap_done_cdc.u_ack_sync.clk inverted at pin CLK of u_prof_a_ram.u_wclk_icg
           note: survivor 20 (all): .../rtl/txeq_occ.sv:83: '!test_mode_sync || capture_sync' stuck at 1, in the logic of u_tx_occ.fast_select
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txeq_1400_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both survivors are those of release 1.5.1's release run: the inverted macro gate clock is caught by
the edge comparison (case macro_clock_inverted of ``make lp-edge-check-fails``), and the
controller's stuck term is release 1.2's listed survivor, caught only by the extra bench that checks
the leg rules at the mux pins. No mutant of a gate's enable survived.

The landing check (``.ci/run`` with an empty HOME on a fresh clone of 8500f23, whose files differ
from 06ba69d only in records and documents): 30 passed, 0 failed, in 897 s (runs/ci_times.rst).
The same check on a fresh clone of 2ea9ccb (this record's commit before this paragraph), with no
other run on the machine: 30 passed, 0 failed, in 582 s.
