Layout run 2: detailed routing left 639 markers at the profile macros
=====================================================================

With the macros on the tracks, global routing closed (one gcell edge over its adjusted capacity,
with free tracks) and timing held in all three modes at SS and FF. Detailed routing then stopped
after nine rounds with 639 markers, every one of them on the pin edges of the two profile macros:

.. code-block:: text

   [WARNING DRT-9910] 639 violations are left after 9 rounds; this layout does not close.
   Violations left: 272 Metal Spacing on M4, 104 Lef58SpacingEndOfLine on M4, 99 Lef58EolKeepOut
   on M4, 76 Short on M4, 53 Corner Spacing on M4, 18 Lef58EolKeepOut on M5, ...
     24 at ( 123.97 73.53 ) - ( 124.08 74.86 ): pins or wires hemmed in by obstructions or supply wires

======================================  ==========  =====================================
Macro and pin edge                      Markers     Pin edge from the core edge, modulo
                                                    0.432 um
======================================  ==========  =====================================
u_prof_a_ram (MY), x 109.934 um         313         0.206 um
u_prof_b_ram (R0), x 123.984 um         326         0.000 um
u_ref_a_ram (MY), x 10.520 um           0           0.152 um
u_ref_b_ram (R0), x 24.570 um           0           0.378 um
======================================  ==========  =====================================

Cause
-----

Both pairs use the same register file, whose signal pins are 24 nm squares at the macro edge with
the M4 supply rails 24 nm behind them. The markers lie between the router's wiring at the pins and
those rails (corner spacing at x 109.886 to 109.909 on u_prof_a_ram, shorts against VDD and VSS on
both). The two pairs differ only in where the M3 and M5 tracks cross their pins: the profile pair's
position came from the end of the feedback pair, so its offset to the tracks was arbitrary, while
the reference pair starts at the core edge.

Fix
---

The profile pair now starts on the 0.432 um grid that the sites, the M3 tracks (36 nm) and the M5
tracks (48 nm) share, counted from the core edge like the reference pair. It moved 0.378 um east.
Detailed routing then closed in six rounds with no marker.

=================================  ==========  ==========
Figure                             Run 2       Run 3
=================================  ==========  ==========
Router markers after routing       639         0
Worst setup at global route (ps)   +24.9       +15.6
Worst hold at global route (ps)    +10.2       +10.1
Global route overflow (tracks)     0           0
=================================  ==========  ==========

The extraction of run 2 also failed at the final report (``RCX-0577``, 78 faults of the layout),
because the shorts are real. No GDS was written from run 2.
