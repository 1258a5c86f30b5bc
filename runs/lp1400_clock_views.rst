Clock tree step and clock tree check on one reading
====================================================

Release 1.5.1's tree step (``flow/lp/cts.tcl``) places the macro gates, raises the group gates and
moves port registers by the clock arrival that it reads in the flow session. The clock tree check
(``scripts/check_clock_tree.tcl``) reads one mode and one corner in its own session. Both readings
were rebuilt on release 1.5.1's layout after the tree: the step's in the place-and-route session on ``cts.odb`` with both
corners and the three sign-off modes loaded as the step loads them, and the check's in OpenROAD on
``cts.def`` with placement estimates and on ``final.def`` with ``views/txeq.spef``. The check's lines
on ``final.def`` match those of the release's own check run to the tenth of a picosecond. The figures
below are for the sinks behind each controller at the slow corner, in func.

Cause
-----

Both sides read the late arrival of the rising edge, and both carry the same 5% derate, because the
flow constraints and the func constraints source the same common file. Four things differ.

The step reads ``get_property arrival_max_rise``. With the func, shift and capture scenes at both
corners loaded, that property is the latest arrival over every scene of every mode and every clock at
the pin. Behind the controllers this is scan_clk through the mux leg in capture at the slow corner
(``scan_clk_tx``, ``scan_clk_fb``), not tx_clk or fb_clk in func. The offset is the same at every sink
behind a mux (28.3 ps on tx_clk, 32.4 ps on fb_clk), so it moves the insertion but no spread. Before
the modes are read, in the flow's own mode, the same property also returns scan_clk (326.8 ps against
302.1 ps for tx_clk at ``u_input.sel[1]``), so the macro gates were placed by the scan clock too.

The parasitics differ. The step's estimate prices the clock trunks by the layers on which they will be
routed and leaves ``set_wire_rc -clock -layer M5``, out of them. The check prices every
clock net as M5 wire. On the same layout this adds 27.8 ps (tx_clk) and 14.1 ps (fb_clk) of insertion
and 13.1 ps and 2.7 ps of skew in the check. The routed SPEF lies nearer the step's estimate, so the
check on ``cts.def`` is the pessimistic reading of the three.

The two timers differ by a constant on the same parasitics: the check's arrivals are 3.7 ps (tx_clk)
and 8.3 ps (fb_clk) later at every sink, and the lateness of each sink against its clock's free
registers agrees within 0.2 ps.

The aggregates differ. The step judges a group gate by the mean of its registers against the mean of
its clock's free registers, while the check's skew is the latest sink less the earliest one. Within
one gate the latest register lies up to 11.9 ps after the mean (``u_ref_capture.u_gate_taps``) and
8.8 ps (``u_lms.u_gate_latched``). The port register sets of tx_clk and fb_clk are the same both ways
(237 and 113). The step's hclk set held 679 entries, with registers behind both an input and an output
twice and the clock pins of six register block gates, which came up to 113 ps ahead of the hclk port
registers. The check takes 380, and the released tree log's hclk line (679 registers, farthest
105.3 ps) reads the step's set. ``report_port_skew`` prints the mean of the early and late arrival,
which leaves the derate out (18.4 ps against 19.8 ps on tx_clk). The step also took the registers'
target for a macro gate before it estimated the nets again with the gate connected.

.. table:: Step as run against the check, release 1.5.1 after the tree, slow corner, in ps

   ================================== ============ ============ ================
   figure                             step as run  check,       check,
                                                   cts.def      final.def, SPEF
   ================================== ============ ============ ================
   tx_clk insertion                   339.8        343.0        312.3
   tx_clk skew, gated sinks included  71.8         85.0 (FAIL)  67.6
   tx_clk worst group gate, mean      +14.9        +15.6        +17.0
   tx_clk worst group gate, latest    +16.5        +20.8        +20.8
   tx_clk macro gates                 +16.1..+17.0 +20.0..+22.1 +13.4..+16.3
   tx_clk port registers              -8.5..+19.8  -11.7..+21.4 -9.3..+12.3
   fb_clk insertion                   330.8        320.8        308.2
   fb_clk skew, gated sinks included  41.3         44.1         49.1
   fb_clk worst group gate, mean      +19.8        +21.0        +26.2
   fb_clk worst group gate, latest    +21.0        +22.0        +27.0
   fb_clk macro gates                 +8.5..+19.0  +4.5..+22.1  +4.8..+19.0
   fb_clk port registers              -6.5..+8.9   -9.3..+15.1  -5.5..+9.3
   ================================== ============ ============ ================

Gate figures are against the mean of the clock's free registers, and port registers against their
own mean.

.. table:: Terms from the step as run to the check on cts.def, tx_clk / fb_clk, in ps

   ===================================== ============= ============ ============
   term                                  insertion     skew         port spread
   ===================================== ============= ============ ============
   scene, mode and clock of the property -28.3 / -32.4 0.0 / 0.0    0.0 / 0.0
   timer, same parasitics                +3.7 / +8.3   +0.1 / +0.1  0.0 / -0.1
   parasitics, trunk pricing against M5  +27.8 / +14.1 +13.1 / +2.7 +1.6 / +6.3
   total                                 +3.2 / -10.0  +13.2 / +2.8 +1.6 / +6.2
   ===================================== ============= ============ ============

The derate is the same on both sides. It makes up 14.9 and 14.2 ps of the insertion and 3.5 and
2.0 ps of the skew. From ``cts.def`` to ``final.def`` on the same estimate the tree moved by at most
0.6 ps of insertion and 2.0 ps of skew. Routed parasitics then took 30.7 and 13.2 ps off the insertion
and changed the skew by -17.4 and +3.0 ps. On this layout the largest net difference between the step
and the check is 13.2 ps (tx_clk skew), made of terms of up to 32.4 ps that partly cancel. The step as
run reads every arrival 22 to 38 ps later than the routed check.

Fix
---

Release 1.6's copy of the step (``flow/lp1400/cts.tcl``) reads every arrival through one procedure,
``late_arrival``. It takes the late arrival of the rising edge of the pin's own functional clock in
the slow scene from ``report_arrival -scene slow``, derated by the loaded constraints, which is what
the check reads at SS. The macro gates, group gates and port registers are judged with it. The macro
gate's target is taken after the nets are estimated again. The port register lists keep each
register clock pin once and leave gate clock pins out. After the last gate pass the step prints the
check's own figures in this reading: insertion and skew over every sink behind each controller,
gated registers and macro clock pins included, and each clock's port registers about their mean.
The gates are still moved by their mean, since a gate moves its whole group.

Placement parasitics remain. The layout scripts hold to OpenROAD's commands, so the step keeps the
router's trunk pricing. With the place-and-route tool's own option for trunk estimates, which prices
trunks as OpenROAD does but is not an OpenROAD command, the same reading gives 339.3 and 84.9 ps on tx_clk and 312.6 and 44.0 ps on fb_clk,
within 0.1 ps of the check's skew. The remainder is the timers' constant 3.7 and 8.3 ps.

The check can name its reading the same way. A copy of it that reads each arrival as the rising
edge of the pin's functional clock from ``report_arrival`` and prints what it reads gave the same lines
as the check on ``cts.def`` at SS, with one line more. The check itself was left as it is, since it
judges every released layout and already reads the same figure.

.. table:: New step reading against the check, release 1.5.1 after the tree, slow corner, in ps

   ================================= ============ ============ ============ ================
   figure                            new step     check on the check,       check,
                                                  step's       cts.def      final.def, SPEF
                                                  parasitics
   ================================= ============ ============ ============ ================
   tx_clk insertion                  311.5        315.2        343.0        312.3
   tx_clk skew                       71.8         71.9         85.0         67.6
   tx_clk port registers             -8.5..+19.8  -8.5..+19.8  -11.7..+21.4 -9.3..+12.3
   fb_clk insertion                  298.4        306.7        320.8        308.2
   fb_clk skew                       41.3         41.4         44.1         49.1
   fb_clk port registers             -6.5..+8.9   -6.6..+8.8   -9.3..+15.1  -5.5..+9.3
   hclk port registers               -23.9..+18.7              -25.9..+15.6 -22.6..+18.8
   ================================= ============ ============ ============ ================

Each sink's lateness against its clock's free registers agrees with the check on the same parasitics
within 0.2 ps. Against the check on ``cts.def`` it agrees within -6.6 to +6.6 ps (tx_clk) and -5.7 to
+9.0 ps (fb_clk), and against the routed check within -10.2 to +5.9 ps and -6.9 to +6.8 ps. These
are the parasitic terms.

Lines from the runs::

   cts: tx_clk, 4017 sinks behind u_tx_occ: insertion 311.5 ps, skew 71.8 ps (239.7 to 311.5 ps), late at the slow corner
   cts: fb_clk, 2369 sinks behind u_fb_occ: insertion 298.4 ps, skew 41.3 ps (257.1 to 298.4 ps), late at the slow corner
   cts: tx_clk port registers: 237, mean arrival 285.2 ps, spread -8.5 to +19.8 ps, late at the slow corner
   clock tree: FAIL  tx_clk, 4017 sinks behind u_tx_occ: skew 85.0 ps (258.0 to 343.0 ps, latest u_handover_cdc.u_req_sync.stage[1]$_DFF_PN0_/CLK); limit 80.0 ps
   clock tree: FAIL  hclk port registers: 380, mean arrival 233.3 ps, spread -25.9 to +15.6 ps (worst u_regs.dc_a[11]$_SDFFE_PP0P_/CLK); limit 25 ps
   clock tree: pass  tx_clk, 4017 sinks behind u_tx_occ: skew 67.6 ps (244.7 to 312.3 ps, latest u_taps.load_b_q[55]$_DFF_P_/CLK); limit 80.0 ps

The check fails on ``cts.def`` with placement estimates (tx_clk skew 85.0 ps, hclk port registers
-25.9 ps) and passes on the routed layout. On this layout the check after the tree reads 13.2 ps
more tx_clk skew than the step and 17.4 ps more than the routed check.

Not checked
-----------

The changed step was not run as a whole tree step, and release 1.6 has no tree yet. Its readings
cost about 0.3 ms a pin against the property's lookup, so each pass of the group gates may take about
a minute longer at release 1.5.1's size, which was estimated and not measured. Its
``late_arrival`` procedure and its closing report were taken from the file and run on release
1.5.1's tree, and the procedure was read in the flow's own mode on two pins. The constant 3.7 and
8.3 ps between the two timers lies ahead of the trees and was not traced further. The step's state
before repair, where it first judged the gates, was not rebuilt, and the 50 ps of release 1.5 was not
reproduced on release 1.5.1. The hclk trees were compared for their port registers alone. The fast
corner was read by the check only (tx_clk skew 66.8 ps on ``cts.def``, 51.4 ps routed).
``report_port_skew.tcl`` still prints the mean of early and late and still counts gate clock pins for
hclk, and the check still reads ``get_property arrival_max_rise``. Changes to both were left as
proposals.
