Layout run 12: fixed outline and pins from the pin plan
=======================================================

Run 11 took its outline from the synthesized netlist and its pins from the pin placer. The pins
were placed twice, once in the floorplan and again by the place stage's own pin placement, which
moved every pin but tx_clk and fb_clk. The south edge came out mixed: the AHB-Lite signals
interleaved over x 0.8 to 101.4, scan_in split between the two corners, and the DAC pins out of bit
order. Any later run could move them again.

Change
------

The die and core are now fixed in the flow's settings at the frozen outline (155.52 x 99.09 um,
core 151.20 x 94.77 um), and every signal pin is placed and fixed from the pin plan, a table by
interface in the flow's scripts. The place stage's pin placement then finds nothing to place:

.. code-block:: text

   floorplan: 467 pins placed from the pin plan
   floorplan: core 151.200 x 94.770 um (351 rows of 2800 sites), starting utilization 51.98% (52% planned)
   All pins are placed. Skipping global placement without IOs
   [INFO PPL-0002] Number of I/O             0

The placed DEF holds all 467 pins exactly where the floorplan put them. The netlist, the macros and
the clock pins are unchanged from run 11. The pins that moved most are the tester pins (34 um on
average, now x 75.7 to 77.6), the AHB-Lite port (12 um, now x 78.3 to 87.0) and fb_data (5.4 um,
now x 72.3 to 83.2, over the feedback pair's channel).

Results
-------

The run went from synthesis to the final report. Sign-off's slack and clocks groups were run on
its final DEF, the other groups were not.

===========================================  ==================  ==================
Figure                                       Run 11              Run 12
===========================================  ==================  ==================
Setup, sign-off, SS                          +23.5 ps            +28.9 ps
Hold, sign-off                               +13.2 ps            +10.9 ps
Output setup to the DAC pins, SS             +246.5 ps           +245.1 ps
Port registers from their mean, tx_clk, SS   4.3 ps              5.0 ps
Setup after global routing, flow estimate    +17.2 ps            +13.7 ps
Setup after the ECO, flow extraction         +19.3 ps            +19.0 ps
Gcell edges over adjusted capacity           4 (free tracks)     1 (free tracks)
Global route wire length                     371,389 um          366,207 um
Router markers                               0                   0
Design area                                  8,004 um2           7,981 um2
===========================================  ==================  ==================

The worst setup path now runs from the input register to path B of the prefilter
(u_input.word[1] to u_prefilter.path_b[56]), and the worst hold is the input hold of wave_data[15]
at FF in shift, both at the west edge, whose pins moved by 1.15 um. Every port-budget item and
every port-skew item passes.
