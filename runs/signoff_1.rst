Sign-off run 1 and the layouts after it
=======================================

The whole sign-off ran once on layout run 3 (routed, no router marker, GDS merged). It ended
``SIGNOFF FAIL`` with 15 checks passed. The layout and logic checks that judge the database passed
(placement, grid, macros, routing, DRC, LVS, equivalence, RTL match, parasitics, corners,
electrical, constrained, exceptions). The failures fall in three groups.

.. code-block:: text

   FAIL  slack        76 of 78 items passed
           fail hold/shift/FF: -0.004477 ns (at least 0), scan_in[5] to u_eq_b.times7_q[3][8]$_DFF_P_/SI
           fail hold/shift/TT: -0.000211 ns (at least 0), scan_in[5] to u_eq_b.times7_q[3][8]$_DFF_P_/SI
   FAIL  clocks       30 of 33 items passed
           fail slew/func/TT: 100.05 ps (at most 60), u_ref_capture.count[5]$_DFFE_PP_/CLK; 73 of 7069 pins over
   FAIL  sdc          31 of 32 items passed
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: [-0.1561, 2.844] ns
           against the mean clock arrival at SS (min at most 0, max at least 3)
   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
   FAIL  crossings    2 of 4 items passed
           fail unlisted/func: 625 crossings with no [[crossing]] entry
   ERROR bench, coverage, mutants, gatesim, power, ir, goals: the design's bench needs "top" and "files"
   ERROR record: runs/signoff.csv has no row for txeq

Layout faults and their fixes
-----------------------------

Hold in shift mode at FF missed by 4.5 ps on the path from scan_in[5] into the first flop of its
chain. The flow's own extraction had read that end at +1.2 ps, against a flow margin of 10 ps that
the repair before routing had met on estimates. Sign-off's extraction reads hold 4 to 6 ps worse
than the flow's. The ECO stage (``flow/eco.tcl``) now repairs the routed database whenever a scene's
hold slack is under 10 ps, not only when it is negative. On layout run 3 that added 199 hold
buffers and routed them clean in one round.

73 register clock pins had a 100 ps edge at TT against the kit's limit of 60 ps. They are exactly
the registers of the three leaf nets that each carried two macro clock pins (the write clocks of
the reference pair, the read clocks of the reference pair and of the profile pair): both macros of a
pair had joined the same leaf, since it was the nearest to both. The clock tree script now gives a
leaf one macro clock pin at most, so the second macro takes the next nearest leaf of its tree. This
was layout run 5, which went through every stage again from the clock tree.

Configuration faults and their fixes
------------------------------------

htrans[0] is unread by design: an AHB-Lite slave needs only htrans[1] to tell a transfer from IDLE
and BUSY. It is now listed under ``[[allow]]`` with that reason. The crossings are now listed by
scheme: the handshake toggles as synchronizers, the held bundles as qualified by them, the three
resets into their synchronizers, the chain ends into scan_out as taken on reason in func and
capture, and the capture selects as static in capture. hresetn needed an entry of its own for its
use inside the register block, where it is a synchronous reset on hclk.

The scan inputs in func are timed against scan_clk, which reaches no register in that mode, so
their delay counts from its ideal edge. Sign-off compares it with the nearest mean arrival of the
clocks that the scan ports meet (hclk, 156 ps), and the 3.0 ns budget reads as 2.844 ns.

The leaf rule cut the slow edges from 73 pins to 7 but did not clear them: the second macro of a
pair then took a leaf further away, and its wire still slowed that leaf (64.3 ps at
u_ref_capture.count[4]). Layout run 7 gives each macro clock pin a buffer of its own, the size of the
nearest leaf buffer, driven from the net above that leaf buffer so the macro keeps the registers'
depth; it is recorded in ``signoff_2.rst``.

In func, the scan inputs now count from tx_clk's mean arrival, since no register takes scan_clk in
that mode and scan_en keeps them off every flop (``constraints/txeq_common.sdc``). Layout run 6 is
layout run 5 rebuilt with that constraint; every stage from synthesis to the GDS gave the same
database, so only the constraints differ.

Figures
-------

Slack and skew are sign-off's, on its own extraction. Runs 4 to 6 ran only the timing and layout
groups (``--only``). The clocks check of run 4 was stopped when run 5 replaced its layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (whole run)
     - Run 4 (hold ECO)
     - Run 5 (one macro pin a leaf)
   * - Worst setup, SS, func and capture (ps)
     - +20.9
     - met
     - +35.8
   * - Worst hold, FF (ps)
     - -4.5 (shift)
     - met
     - +9.6 (shift)
   * - Worst clock pin slew at TT (ps, limit 60)
     - 100.0, 73 pins over
     - not run
     - 64.3, 7 pins over
   * - Port registers from their mean, worst (ps)
     - 34.3
     - not run
     - 21.2 (fb_clk, SS)
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
   * - Crossings
     - 625 unlisted
     - 284 unlisted (hresetn)
     - pass
