Release 1.1: the clean rebuild and the release run
==================================================

Release 1.1 follows release 1.0 (runs/release_1.rst), which went out with two of the project's own
checks failing. Both are closed by the changes of layout run 16 (runs/layout_5.rst): shared tie
cells on the register files' write-mask pins, and the DAC pins sampled within the outside delay's
window. The testbench also gained reset trials aimed at the CAPTURE acknowledge edge and at an
update's write-back (doc/design_review.rst, T2 and T5).

Layout run 17 was the first clean rebuild, by ``make signoff`` on a fresh clone of commit be72fca
with an empty build folder, on 8 threads, in 33 min 43 s. Everything passed (sign-off run 14), and
the final DEF was the same file as layout run 16's. The bench changes for T2 and T5 followed, so the
rebuild was repeated for the release.

Layout run 18 is the rebuild of the release: ``make signoff`` on a fresh clone of commit 2c751b7
with an empty build folder, on 8 threads, in 32 min 59 s. Its final DEF is again the same file as
layout run 16's (the same sha256), so the flow repeats exactly.

Sign-off run 15 (whole, in ``make signoff``)
--------------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  slack        78 of 78 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       36 of 36 items passed
   PASS  sdc          32 of 32 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   figures: synth_cells=33260 die_area_um2=15410 core_area_um2=14329 cell_area_um2=6078.5
            wire_length_um=2.8874e+05 power_mw=61.57 period_ns=0.83333 setup_slack_ns=0.03302
            hold_slack_ns=0.011377 timed_endpoints=30425 exceptions=20 excepted_endpoints=9839
   SIGNOFF PASS txeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks
------------------------

=================================  ======================================================  =======
Check                              Result                                                  Verdict
=================================  ======================================================  =======
equivalence                        RTL to synthesized netlist, then to the placed layout   pass
clock tree, SS                     tx_clk 246.6 ps, skew 34.8 ps; fb 218.0 ps, 32.0 ps     pass
port registers from their mean     at most 3.5 ps (tx_clk, SS)                             pass
gating, func/shift/capture, SS/FF  every gating pin of both controllers timed; capture SS   pass
                                   tx fast leg +37.4 ps, fb fast leg +225.8 ps
SLVT                               2.0% of 38,239 cells                                    pass
starting utilization               52.45% against 52% within 0.5 point                     pass
floorplan and pins                 outline, macros, 467 pins at their planned places        pass
controller simulation              28 of 28                                                pass
four-state reset check             8 of 8                                                  pass
scan flush                         8 chains, 6,933 of 6,933 scan flops                     pass
netlist run, routed delays         edge counts right at 8 far flops, no error              pass
netlist run, zero delay            edge counts right at 8 far flops, no error              pass
reading of the hand-off            every mode and corner within 2.4 ps of sign-off          pass
=================================  ======================================================  =======

Sign-off's logic check proves all but 36 of 22,159 compare points (registers of u_lms), which rest
on 20,000 random cycles without a difference. The project's equivalence proof of the placed
netlist against the RTL covers those registers too and passes.

The release run (sign-off run 16)
---------------------------------

``signoff run signoff/txeq.toml --release`` ran on the same build, at commit b98526c, which adds
only records and documents to 2c751b7. It took 14 min 59 s and gave the same figures as sign-off
run 15. At a release only the design's own bench counts, so the mutant check reads 29 of 30 there,
with survivor 18 named, and coverage reads 98.8% of lines and 98.2% of branches from that bench:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 18 (all): rtl/txeq_occ.sv:83: '!test_mode_sync || capture_sync' stuck at
         1, in the logic of u_tx_occ.fast_select
   PASS  record       18 of 18 items passed
   SIGNOFF PASS txeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release. No own-check row is pending, so release 1.1 goes out from
layout run 18 with no known miss. The weaknesses that the README lists fail no check.
