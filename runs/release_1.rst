Release 1.0: the clean rebuild and the release run
==================================================

Layout run 15 is the rebuild of the release. ``make signoff`` ran once on a fresh clone of commit
f5ff6c7 with an empty build folder, on 8 threads, in 33 min 32 s: every stage from synthesis to
GDS, the hand-off views, the whole sign-off (sign-off run 10), the project's own checks and the
reading of the hand-off. The final DEF is the same file as layout run 14's (the same sha256), so the
flow repeats exactly.

Sign-off run 10 (whole, in ``make signoff``)
--------------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        78 of 78 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       36 of 36 items passed
   PASS  sdc          32 of 32 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   figures: synth_cells=33260 die_area_um2=15410 core_area_um2=14329 cell_area_um2=6078
            wire_length_um=2.9639e+05 power_mw=61.48 period_ns=0.83333 setup_slack_ns=0.03777
            hold_slack_ns=0.013008 timed_endpoints=30425 exceptions=20 excepted_endpoints=9839
   SIGNOFF PASS txeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals sign-off run 9's on layout run 14, which runs/signoff.csv records.

The project's own checks
------------------------

=================================  ======================================================  =======
Check                              Result                                                  Verdict
=================================  ======================================================  =======
equivalence                        RTL to synthesized netlist, then to the placed layout   pass
clock tree, SS                     tx_clk 225.5 ps, skew 35.8 ps; fb 220.7 ps, 32.6 ps     pass
port registers from their mean     at most 7.8 ps (fb_clk, SS)                             pass
gating, func/shift/capture, SS/FF  every gating pin of both controllers timed; capture SS   pass
                                   tx fast leg +94.0 ps, fb fast leg +234.9 ps
SLVT                               3.5% of 38,425 cells                                    pass
starting utilization               52.52% against 52% within 0.5 point                     fail
floorplan and pins                 outline, macros, 467 pins at their planned places        pass
controller simulation              28 of 28                                                pass
four-state reset check             8 of 8                                                  pass
scan flush                         8 chains, 6,933 of 6,933 scan flops                     pass
netlist run, routed delays         edge counts right; 541 data errors in func              fail
netlist run, zero delay            edge counts right, no error                             pass
reading of the hand-off            no disagreement after the pin tables were regenerated   pass
=================================  ======================================================  =======

The reading of the hand-off first failed, because the integration notes' pin tables still showed
the pins of layout run 11:

.. code-block:: text

   handoff: FAIL the pin table doc/integration_pins.rst differs from the one that
            scripts/pin_table.py makes from this LEF
   handoff-check: FAIL, 1 disagreements

``make pin-table`` rewrote them from this LEF (commit 5ab49b9), and ``make handoff-check`` then
passed on the same views, every mode and corner within 3.1 ps of sign-off's slack.

The starting utilization miss is described in runs/layout_4.rst and the netlist run's in
runs/netlist_pulses.rst. Both stand in signoff/pending, so the block is not fully signed off.

The release run (sign-off run 11)
---------------------------------

``signoff run signoff/txeq.toml --release`` ran on the same build, at commit ee198b4, which adds
only records, documents and the two pending rows to f5ff6c7.

It took 12 min 43 s and gave the same figures as sign-off run 10. At a release only the design's
own bench counts, so the mutant check reads 29 of 30 there, with survivor 18 named:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 18 (all): rtl/txeq_occ.sv:83: '!test_mode_sync || capture_sync' stuck at
         1, in the logic of u_tx_occ.fast_select
   PASS  record       18 of 18 items passed
   SIGNOFF PASS txeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release. Sign-off does not run the project's own checks, so the two
rows that signoff/pending holds under the project's own keys (check-utilization and
netlist-pulses) do not enter its verdict. Release 1.0 goes out from this layout with those two
misses open, as the README states.
