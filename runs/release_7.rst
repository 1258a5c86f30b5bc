Release 1.5.1: the clean rebuild and the release run
====================================================

Release 1.5.1 is release 1.5 with corrected shift constraints and a layout built from them
(runs/lp_shift_1.rst). Its release commit is e8bb58b.

Layout run 41 (the clean rebuild of releases 1.1 to 1.5.1)
----------------------------------------------------------

``make signoff`` ran on a fresh clone of e8bb58b with an empty build folder, beside the release run
and the landing check on the same machine, in 177 min 36 s (10,656 s). It built release 1.1 and then ECO 1 on it
and release 1.5.1, and beside them the 1400 grade and then the slot grade, each from its own files,
in 40 minutes:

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
     - a702e5abb12146a34f97b808e7c24a97a76485a6db9a03e58d43f5832dcf6d84, the file of layout run 40

The clone has no lock folder beside it, so sign-off's lock check was not applicable there. Sign-off
ran on each layout in turn, from the clone's own files:

.. code-block:: text

   SIGNOFF PASS txeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults        (run 38)
   SIGNOFF PASS txeq_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults          (run 39)
   SIGNOFF PASS txeq_1400: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults          (run 40)
   SIGNOFF PASS txeq_1400_slot: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults     (run 41)
   SIGNOFF PASS txeq_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults            (run 42)
   figures: power_mw=33.278 setup_slack_ns=0.031006 hold_slack_ns=0.009928 cell_area_um2=6444.9
            wire_length_um=3.8549e+05 synth_cells=32967 timed_endpoints=23619

Release 1.5.1's figures equal those of sign-off run 36 on layout run 40. Its exceptions group notes
that the paths through the arcs cut in the constraints (CLK to SI in func and capture, CLK to D in
shift) are not timed, as intended.

Every project check and hand-off read ran on each layout, and all passed but release 1.2's listed
starting-utilization miss (52.52%, signoff/pending), so ``make signoff`` exited 2. All five hand-off
reads passed, release 1.2's with the chip lines that now bound scan_en in shift. On release 1.5.1
``make lp-own-checks`` passed the equivalence of the final netlist with its RTL, the proofs against
release 1.2's RTL and wrappers, the clock tree, gating, SLVT, utilization (52.40%), bands, the
floorplan check, the LEF comparison, the edge comparison (12 bench runs and 3 focused runs, 63
gates), tests/occ, the four-state check (8 of 8), the scan flush (8 of 8 chains), the netlist
pulses, the shift clock check (7,082 of 7,082) and its twin, and the gate enable report (63 gates,
968 checks, 0 violated) and its twin. Its power table was written from sign-off run 42.

The release run
---------------

``signoff run signoff/txeq_lp.toml --release --out build/signoff/txeq_lp_release`` on e8bb58b in
the working copy (sign-off run 37) read layout run 40, the same final DEF:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1144 s
           note: survivor 10 (all): .../rtl/txeq_regfile_128x64.sv:16: u_cap_done_cdc.u_ack_sync.clk inverted at pin CLK of u_prof_a_ram.u_wclk_icg
           note: survivor 20 (all): .../rtl/txeq_occ.sv:83: '!test_mode_sync || capture_sync' stuck at 1, in the logic of u_tx_occ.fast_select
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txeq_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both survivors are known: the inverted macro gate clock is caught by the edge comparison (case
macro_clock_inverted of ``make lp-edge-check-fails``), and the controller's stuck term is release
1.2's listed survivor, caught only by the extra bench that checks the leg rules at the mux pins.

The hand-off read's twins ran on release 1.5.1's views in the working copy and both failed as they
must: ``make lp-handoff-check-fails`` (23 disagreements, among them ``FAIL pin wave_vld is in the
LEF but not in the netlist``) and ``make lp-handoff-check-exceptions-fails`` (42 disagreements,
among them the reset bound at tx_clk).

The landing check (``.ci/run`` with an empty HOME on a fresh clone of e8bb58b, beside the clean
rebuild's sign-off runs): 29 passed, 0 failed, in 1,015 s. Its two placements took 558 and 576 s and
its early checks 428 and 401 s; the step times are in ``build/ci/seconds`` of that run, in the
order of runs/ci_times.rst.
