Layout runs 13 and 14: the new controllers and register block
=============================================================

Layout run 13 is the first with the two RTL changes made after the freeze, each with its reason:
the controller mux with each leg's enable retimed on its own clock (the gating checks of both
controllers could not be timed in capture), and the register block that answers no transfer with
an OKAY that a reset then undoes. It also has the fixed outline and pin plan of run 12. It was built
by ``make`` from commit 5c60b6c on 8 threads, in 11 min 34 s.

Sign-off run 8 (whole, run 13)
------------------------------

.. code-block:: text

   PASS  placement, grid, size, structure, design, equiv, coverage, lvs, bench, macros, electrical,
         parasitics, corners, slack (78 of 78), crossings, routing, drc, rtl, power, mutants, ir,
         gatesim (22 of 22), clocks, constrained, exceptions, goals
   FAIL  sdc          input_delay/capture: test_fb_capture, test_tx_capture: [-0.2036, 2.796] ns
                      against the mean clock arrival at SS (min at most 0, max at least 3)
   FAIL  record       excepted_endpoints: 9839, recorded as 9829; exceptions: 20, recorded as 21;
                      wire_length_um: 2.981e+05, recorded as 2.8807e+05
   SIGNOFF FAIL txeq (not signed off): 26 passed; failed: sdc, record

The capture selects now reach a register on scan_clk, each controller's scan_select, which takes
them on scan_clk's falling edge. Their 3.0 ns tester budget still counted from scan_clk's ideal
edge, so against that register's clock arrival of about 204 ps it read 2.796 ns. The record item
failed because runs/signoff.csv still held layout run 11's figures.

Fix: after the tree, each capture select's input delay counts from its scan_select register's
clock pin (``-reference_pin``, commit 541810e). A first version read 2.987 ns, 13 to 15 ps short,
because sign-off counts from the register's mean falling-edge arrival, which lies that far after
the reference pin's arrival, so both bounds carry 20 ps more than the tester's 3.0 ns and 0.

Sign-off run 9 (whole, ``--record``, run 14)
--------------------------------------------

Layout run 14 is run 13 with that constraint, built by ``make`` from commit 541810e in 9 min 30 s.

.. code-block:: text

   PASS  every group; slack 78 of 78, gatesim 22 of 22, sdc 32 of 32
   PASS  slack        gating_setup/capture/SS 0.094639 ns, u_tx_occ.fast_select$_DFF_N_/QN to
                      u_tx_occ.u_mux.u_leg_a/B; gating_hold/capture/FF 0.11209 ns, the same pins
   PASS  ir           drop/VDD: 1.9821 %, drop/VSS: 2.2059 % (at most 3)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txeq: 27 passed

=========================================  ===============  ===============  ===============
Figure                                     Run 11           Run 13           Run 14
=========================================  ===============  ===============  ===============
Setup, SS (func and capture)               +23.5 ps         +34.4 ps         +37.8 ps
Hold, FF                                   +13.2 ps         +12.9 ps         +13.0 ps
Fast leg gating setup, capture, SS         not timed        +93.3 ps (own)   +94.6 ps
Static IR drop, VDD and VSS                1.97%, 2.20%     2.34%, 2.43%     1.98%, 2.21%
Power at the workload, TT                  61.8 mW          61.5 mW          61.5 mW
Cells after synthesis                      32,975           33,260           33,260
Placed cells                               38,510           38,360           38,425
Wire length                                288,069 um       298,105 um       296,392 um
Design area                                8,004 um2        7,989 um2        7,993 um2
Mutants caught, all and control            30/30, 19/20     29/30, 20/20     30/30, 20/20
=========================================  ===============  ===============  ===============

The one mutant that run 13 left alive (``rtl/txeq_occ.sv:83``, fast_select's load stuck at 1)
keeps both leg enables of the tx controller at 1 in a capture with test_tx_capture at 0, while the
closed gate keeps any wrong edge from the pins. A check of the controller's leg rules at the mux
leg pins, in an extra bench run of test=scan_capture, now catches it. Sign-off counts that run in
its mutant check, but not at a release, where the design's own bench alone gives 29 of 30.

Mutant survivor 97 of the frozen RTL (``rtl/txeq_regs.sv:378``) no longer exists: the register
block's change replaced the line, and sign-off's draw of mutants of the new RTL leaves no survivor
in the register block. A model check of survivor 97 on the frozen RTL (ABC's ``dprove`` on the RTL with a
shadow of the mutated register) had shown it unreachable from the ports, where the equivalence
tool gave no answer three times; it was not kept, because the line it proves is gone.

The project's own checks on run 13, with the layout of the same RTL: clock tree insertion tx_clk
227.0 ps and fb_clk 217.5 ps with skew 37.2 ps and 31.4 ps over all sinks (the controllers'
leg registers, clocked at the root, are the earliest), 21.0 ps and 19.4 ps behind the controllers;
port registers within 8.6 ps of their mean; the gating check passes in func, shift and capture at SS
and FF with every gating pin of both controllers timed; the controller simulation (28 of 28), the
four-state check (8 of 8), the scan flush of all 8 chains (6,933 flops) and the equivalence proof
pass. The starting utilization check fails:

.. code-block:: text

   utilization: 33809 standard cells 5680.3 um2, macros 1845.9 um2, taps and other physical cells 68.9 um2 (not counted)
   utilization: FAIL  starting utilization 52.52% in build/flow/floorplan.def (52%, within 0.5 point)

The two RTL changes added 285 cells after synthesis (33,266 against 32,981), and the outline is
frozen, so the fixed core now holds 52.52% at the start against the specification's 52%, 0.02 point
outside the check's half point. The miss stands in signoff/pending (check-utilization). Runs 13 and
14 read the same figure, since their netlists differ only in the constraints' budget of two ports.
