Layout run 16: shared write-mask ties and the DAC sampling fix
==============================================================

Layout run 16 closes the two own-check misses of release 1.0. It was built by ``make gds views``
on 8 threads from the RTL of layout run 15, with two changes, each with its failing check.

The starting utilization read 52.52% against the specification's 52%, held within half a point.
The floorplan after scan held 423 tie cells, 405 of them TIEHIx1, because the flow's tie repair
gives every constant input its own. 256 of those drive the write-mask pins of the four register
files, 64 adjacent pins on each macro's west edge. The floorplan script now ties eight neighbouring
bits of one bus to a shared cell and keeps each such net whole (commit 7c31850), so the four masks
take 32 tie cells where they took 256.

The test-mode run on the final netlist with the routed delays failed 541 DAC data checks. The cause
was in the bench, which sampled the DAC pins before the outside delay's budget had passed
(runs/netlist_pulses.rst). It now samples five ticks after the falling edge of tx_clk (commit
5c40681).

Sign-off runs 12 and 13
-----------------------

Sign-off run 12 (whole) passed every group but the record, whose figures were still layout run
14's:

.. code-block:: text

   FAIL  record       17 of 18 items passed
         fail wire_length_um: 2.8874e+05, recorded as 2.9639e+05 (within 5.93e+03)
   SIGNOFF FAIL txeq (not signed off): 28 passed; failed: record

Sign-off run 13 (whole, ``--record``) wrote the new figures to runs/signoff.csv (commit 344c9d9):

.. code-block:: text

   PASS  slack        78 of 78; setup/func/SS 0.03302 ns, hold/shift/FF 0.011377 ns
         gating_setup/capture/SS 0.038104 ns, u_tx_occ.fast_select$_DFF_N_/QN to
         u_tx_occ.u_mux.u_leg_a/B
   PASS  ir           drop/VDD: 1.9381 %, drop/VSS: 2.1544 % (at most 3)
   PASS  mutants      all 30 of 30, control 20 of 20 (design bench alone 96.7% and 100%)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txeq: 28 passed

The project's own checks (``make own-checks``) all pass: equivalence, clock tree, gating in func,
shift and capture, SLVT, starting utilization at 52.45%, floorplan and pins, the controller
simulation (28 of 28), the four-state check (8 of 8), the scan flush (8 chains, 6,933 flops) and the
netlist run with and without the routed delays.

=========================================  ===============  ===============
Figure                                     Run 15           Run 16
=========================================  ===============  ===============
Starting utilization                       52.52% (fail)    52.45%
Tie cells at the start                     423              199
Setup, SS (func and capture)               +37.8 ps         +33.0 ps
Hold, FF (func, shift, capture)            +14.8, +13.0,    +16.0, +11.4,
                                           +18.0 ps         +15.5 ps
Fast leg gating setup, capture, SS         +94.6 ps         +38.1 ps
tx_clk insertion and skew (own, SS)        225.5, 35.8 ps   246.6, 34.8 ps
fb_clk insertion and skew (own, SS)        220.7, 32.6 ps   218.0, 32.0 ps
Static IR drop, VDD and VSS                1.98%, 2.21%     1.94%, 2.15%
Power at the workload, TT                  61.5 mW          61.6 mW
SLVT share of cells                        3.5%             2.0%
Wire length                                296,392 um       288,737 um
Netlist run with the routed delays         541 errors       pass
=========================================  ===============  ===============

The placement changed with the netlist, and the clock tree builder gave tx_clk three top-level
branches, four buffers deep, where run 15 had seven, three deep. That adds about 21 ps of
insertion on tx_clk, well inside the 350 ps limit.

The tx fast leg's gating margin in capture fell from 94.6 to 38.1 ps. The leg register
u_tx_occ.fast_select launches on the falling edge and is clocked through eight buffers of the
balanced tree (246 ps at SS, late), while the mux leg it gates sits at the clock pin (9.5 ps), so
the check gets half a period less the whole insertion delay. Hanging both leg registers on the root of their clock would
give back most of the insertion delay. It was not done, because the check passes at every corner
and the tree would change again.
