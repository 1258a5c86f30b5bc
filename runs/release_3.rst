Release 1.2: release 1.1 with ECO 1, the clean rebuild and the release run
==========================================================================

Release 1.2 is commit 79a0f9e. It holds release 1.1's files unchanged and adds ECO 1
(runs/eco1.rst): the patches in ``eco/``, the netlist patch program, the ECO's layout stage and its
sign-off configuration ``signoff/txeq_eco1.toml``. The clean rebuild ran at commit ec483bf. The
commits between the two change records and documents, a comment of ``flow/eco1.tcl`` (the stage,
run again on the later commit, wrote the same DEF), the picture target, and the hand-off read, which
failed in the rebuild as described below.

Layout run 21 (the clean rebuild)
---------------------------------

``make signoff`` ran on a fresh clone of commit ec483bf with an empty build folder, on 8 threads,
in 95 min 4 s. It built release 1.1 from its own files and then the ECO on that database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layout
     - Final DEF (sha256)
   * - release 1.1
     - 4a97b16a2d00dae9ab22e1f56f13047ae591834819bbf0ad383b58882c4479a0, the same file as layout runs
       16 to 18
   * - release 1.2 (ECO 1)
     - ef0ffcf3ef6a03fafabea5fa52dc459ee9ebb33c8d4c43be7dd47e5f3f3d83d4, the same file as layout run
       20

Release 1.1's sign-off (sign-off run 20) gave SIGNOFF PASS with the figures of sign-off run 15, and
every project check on it passed, the reading of the hand-off with the chip's lines included. The
clone has no lock folder beside it, so sign-off's lock check was not applicable there. It passed in
every run in the working tree.

.. code-block:: text

   SIGNOFF PASS txeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

ECO 1's sign-off (sign-off run 21) and its checks:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  slack        78 of 78 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       36 of 36 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       18 of 18 items passed
   figures: synth_cells=33532 cell_area_um2=6088.8 wire_length_um=2.8977e+05 power_mw=61.661
            setup_slack_ns=0.033277 hold_slack_ns=0.009857
   SIGNOFF PASS txeq_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

=================================  ======================================================  =======
Check on the ECO layout            Result                                                  Verdict
=================================  ======================================================  =======
equivalence                        patched RTL to its synthesis, then to the ECO's DEF     pass
clock tree, SS                     tx_clk 246.6 ps, skew 34.8 ps; fb 218.0 ps, 32.0 ps     pass
port registers from their mean     at most 3.9 ps                                          pass
gating, func/shift/capture, SS/FF  every gating pin of both controllers timed              pass
SLVT                               2.0% of 38,310 cells                                    pass
starting utilization               52.52% against 52% within 0.5 point                     FAIL
floorplan, pins, chains, layers    0 failed                                                pass
controller simulation              28 of 28                                                pass
four-state reset check             8 of 8 on the patched RTL                               pass
scan flush                         8 chains, 6,943 scan flops                              pass
netlist run, routed and zero       2 pulses at 8 far flops in every window, narrowest      pass
                                   phase 411 ps (tx_clk), as in release 1.1
reading of the hand-off            failed on one item in the rebuild, then passed          pass
=================================  ======================================================  =======

The reading of the ECO's hand-off failed in the rebuild on one item. The script looked for the
signed-off GDS under release 1.1's path in the sign-off report, found none and reported a
disagreement, while every slack agreed. Commit 79a0f9e makes it take the GDS that the report names,
and ``make eco1-handoff-check`` then passed on the rebuild's ECO views, with every mode and corner
within 2.7 ps of sign-off's slack and, with the chip's lines, every reset, select and scan_out path
timed as the block times it. With the starting utilization, ``make signoff`` therefore exited 1 at
ec483bf.

The release runs (sign-off runs 19 and 22)
------------------------------------------

``signoff run signoff/txeq_eco1.toml --release`` ran first on the files of commit ec483bf in the
working tree (sign-off run 19, about 28 minutes while other runs shared the machine), and again on
the release commit 79a0f9e (sign-off run 22, 16 min 30 s), both on layout run 20. Both gave SIGNOFF
PASS with the same figures. At a release only the design's own bench counts, so the mutant check
reads 29 of 30 there (survivor 18, as in release 1.1), and coverage reads 98.8% of lines and 98.2%
of branches:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       18 of 18 items passed
   figures: synth_cells=33532 cell_area_um2=6088.8 power_mw=61.661 setup_slack_ns=0.033277
            hold_slack_ns=0.009857 timed_endpoints=30486
   SIGNOFF PASS txeq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

One own check of release 1.2 fails and is listed in ``signoff/pending``: its starting utilization
is 52.52% against 52% within 0.5 point (runs/eco1.rst). The landing check on a fresh clone of
commit 9dd6877 with an empty HOME passed 16 of 16 steps in 15 min 36 s, the ECO's lock, design and
bench groups among them.
