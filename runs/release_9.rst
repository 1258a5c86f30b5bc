Release 1.6.1: one flow, one set of constraints and one Makefile
================================================================

Release 1.6.1 changes no design and no layout. The six configurations, which were kept as copies of
the flow scripts, constraints and make targets, are built from one flow (flow/ with a settings
folder for each configuration), one file of constraints for each mode and one Makefile whose
configuration is chosen by ``CONFIGURATION``. The test of the change is that every released final
DEF comes out byte for byte. Its release commit is accc6a6.

Checks made while the files were merged
---------------------------------------

Constraints. The four folders of constraints differed only in txeq_common.sdc: in the clock
periods, the tx_clk and fb_clk setup uncertainty, the west, east and north port budgets, and in the
shift mode of the two gated releases. The numbers now stand in constraints/txeq_configurations.sdc,
chosen by TXEQ_CONFIGURATION, and the gated releases' shift lines by a switch. Each mode's constraints
were read, old and new, on the final netlist of each configuration of the clean rebuild of release
1.6 (layout run 43) and written back with ``write_sdc``: func, shift, capture and the flow's mode,
before and after the tree, gave the same file in 48 of 48 readings. Synthesis with the new
constraints gave release 1.1's and release 1.6's synthesized netlists byte for byte. Sign-off's sdc,
exceptions and constrained checks passed on release 1.6's layout with the new constraints, which
sign-off reads with TXEQ_CONFIGURATION from each mode's ``vars``.

Flow. Each configuration's flow was run stage by stage from the merged scripts, at 8 threads, and
every stage's DEF (floorplan, place, cts, grt, route, eco, final) and synthesized netlist was compared
with ``cmp`` against layout run 43's. All were equal in all five layout configurations, and ECO 1 on
release 1.1's routed database gave ef0ffcf3.... The port report (runs/port_report_reading.rst)
was changed after that comparison, and release 1.6 was built once more with it from the tree stage
on: the same final DEF.

Scan. Every configuration's scan step now reads each flop's clock before the first swap, as release
1.6's did (runs/lp1400_scan_time.rst). The swap lines, the chains and every database were unchanged.
The floorplan step (2_1_floorplan, which runs the first pass), in layout run 43 and layout run 44:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Configuration
     - Layout run 43
     - Layout run 44
   * - txeq
     - 891 s
     - 3.2 s
   * - txeq_1400
     - 897 s
     - 3.4 s
   * - txeq_1400_slot
     - 325 s
     - 1.6 s
   * - txeq_lp
     - 319 s
     - 1.8 s
   * - txeq_1400_lp
     - 2.2 s
     - 1.8 s

The script that one configuration keeps
---------------------------------------

Release 1.5.1 (txeq_lp) keeps its own clock tree script, flow/txeq_lp/cts.tcl. The shared
flow/cts.tcl is release 1.6's, which changed after release 1.5.1 was signed off
(runs/lp1400_clock_views.rst). ``diff flow/cts.tcl flow/txeq_lp/cts.tcl`` shows four differences:

- Release 1.5.1 reads every arrival with ``get_property arrival_max_rise``, the latest over every
  scene, mode and clock, where the shared script's ``late_arrival`` reads the late rising arrival of
  the pin's own functional clock at the slow corner. This decides where the macro gates hang, which
  group gates move up the tree and which port registers move.
- For a gated macro pin, release 1.5.1 estimates the parasitics after it averages the registers beside
  the pin, and release 1.6 before.
- Release 1.5.1 takes the port registers as the port search returns them, with repeated pins and the
  register block's gate clock pins, and release 1.6 each register clock pin once.
- Release 1.5.1 prints no closing insertion and skew lines.

The first three change which sinks the step moves, so release 1.5.1's tree and its final DEF would
change, and its released layout must stay. The fourth only reports.

Layout run 44: the clean rebuild
--------------------------------

``make signoff`` ran on a fresh clone of accc6a6 with an empty build folder, beside the landing checks
below. Its two lanes built the six layouts in 17 minutes (44 minutes in layout run 43), and all six
final DEFs came out as released:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Configuration
     - Final DEF (sha256)
   * - txeq (release 1.1)
     - 4a97b16a2d00dae9ab22e1f56f13047ae591834819bbf0ad383b58882c4479a0
   * - txeq_eco1 (release 1.2)
     - ef0ffcf3ef6a03fafabea5fa52dc459ee9ebb33c8d4c43be7dd47e5f3f3d83d4
   * - txeq_1400 (release 1.3)
     - 3fbc50a97c30ee15e82b82e05c37fd91e9cfee73df1c5520fe2c0c3d2db35ab7
   * - txeq_1400_slot (release 1.4)
     - 2b3a8b298b36163edb14a8236cfc385e53980dda578ae91b3ed7f132ebf76c4e
   * - txeq_lp (release 1.5.1)
     - a702e5abb12146a34f97b808e7c24a97a76485a6db9a03e58d43f5832dcf6d84
   * - txeq_1400_lp (release 1.6)
     - f116fc7b770d1c083ca305cfea5c34e11132f03169c18d6caf32761f2cb63f41

Hand-off views. Each configuration's 16 views (GDS, LEF, netlist, SPEF, three SDC and nine Liberty
models) were compared with layout run 43's. 90 of the 96 files are equal byte for byte. The six GDS
files have the same size and the same records but for the date stamps of the library and structure
headers (BGNLIB and BGNSTR), which the GDS merge writes at each run: read record by record with those
stamps left out, 0 records differ in each (6,403,396 records for release 1.1 to 7,305,602 for release
1.3). The same record comparison of release 1.1's GDS with release 1.2's finds 6,097,348 differing
records, so the comparison does see a changed layout. No view differs in more than its date stamps.

Sign-off ran on each layout in turn, from the clone's own files. The clone has no lock folder beside
it, so sign-off's lock check was not applicable there:

.. code-block:: text

   SIGNOFF PASS txeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults        (run 52)
   SIGNOFF PASS txeq_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults          (run 53)
   SIGNOFF PASS txeq_1400: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults          (run 54)
   SIGNOFF PASS txeq_1400_slot: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults     (run 55)
   SIGNOFF PASS txeq_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults            (run 56)
   SIGNOFF PASS txeq_1400_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults       (run 57)

Every figure of each report (report.json) equals that of the same configuration in sign-off runs 46
to 51 but the bench's wall time (rtl_simulation_s).

Every project check and hand-off read ran on each layout, and all passed but release 1.2's listed
starting-utilization miss (52.52%, signoff/pending), so ``make signoff`` exited non-zero on that
miss alone, as it did for layout run 43. All six hand-off reads passed, each failing twin failed as it
must (the LEF comparison on release 1.3's LEF with 963 differences, the shift clock check with scan_en
held on 3,196 pins, the gate enable read on a missing gate), and the gate enable reads of releases
1.5.1 and 1.6 gave 63 gates, 968 checks, 0 violated. The power tables were written from sign-off runs
56 and 57.

``make signoff`` took 186 min 48 s (11,208 s) against layout run 43's 172 min 34 s. Its layouts took
17 minutes where layout run 43's took 44, since no placement spends time in the scan swap. Its six
sign-off runs took longer, because the two landing checks and the two release runs below ran beside
them, where layout run 43 had one release run and hand-off reads beside it.

The release runs
----------------

``signoff run signoff/txeq_1400_lp.toml --release`` ran twice on the clean rebuild's files. In the
clone (sign-off run 58, ``--out build/signoff/txeq_1400_lp_release``) it passed with the lock check
not applicable, 29 passed, in 1,371 s. In a work tree of accc6a6 beside the lock folder whose build
folder is the clone's (sign-off run 59, ``--out build/signoff/txeq_1400_lp_release_lock``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 164 s
   PASS  mutants      2 of 2 items passed, 1084 s
           note: survivor 10 (all): .../rtl/txeq_regfile_128x64.sv:16: u_cap_done_cdc.u_ack_sync.clk inverted at pin CLK of u_prof_a_ram.u_wclk_icg
           note: survivor 20 (all): .../rtl/txeq_occ.sv:83: '!test_mode_sync || capture_sync' stuck at 1, in the logic of u_tx_occ.fast_select
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txeq_1400_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The survivors are those of release 1.6's release run (runs/release_8.rst), caught by the edge
comparison and by the leg-rule bench.

The landing checks
------------------

``.ci/run`` with an empty HOME on a fresh clone of accc6a6, beside the sign-off runs above: 30
passed, 0 failed, in 924 s. The same check on a fresh clone of 416be5e, the commit before the
change, under the same load: 30 passed, 0 failed, in 1,093 s (runs/ci_times.rst). The same check on a
fresh clone of b399fc8 (this record's commit before this sentence), with no other run on the machine:
30 passed, 0 failed, in 768 s.

What was not run
----------------

The hand-off read in shift was not timed again (``make CONFIGURATION=txeq_1400_lp handoff-times``),
since the views are equal. No layout was changed, so the scan_in[3] hold stays at +3.1 ps
(runs/lp1400_scan_in_hold.rst) and the fix of the flow's reading waits for the next layout change.
