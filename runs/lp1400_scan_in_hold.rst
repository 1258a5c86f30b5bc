Hold at scan_in[3] in shift: the ECO stage against sign-off
===========================================================

Release 1.6 was signed off with its worst hold slack at +3.1 ps. The path runs from scan_in[3] into
``u_lms.latched_taps[41]``, a chain head behind the gate ``u_lms.u_gate_latched``, in shift at FF. The
ECO stage times every mode on its own extraction and repairs to a hold margin of 10 ps, but it left
this path alone. The stage's closing line (shift fast hold worst +11.13 ps) is ``u_lms.part_hi[14]``,
not the scan input. The stage read scan_in[3] at +15.48 ps before its repair and again after it. The
two readings are therefore 12.4 ps apart.

Both numbers were reproduced on copies of the release's files. Sign-off's reading was rebuilt in
OpenROAD from sign-off's own export of the final layout, its FF SPEF, the FF libraries with sign-off's
copies of the sequential views and the committed shift constraints. It gave +3.07 ps with the same
lines as the sign-off report. The stage's reading was rebuilt by running ``flow/eco.tcl`` (release 1.6's copy, unchanged) in the
place-and-route tool on a copy of ``route.odb`` (3 threads). It wrote an ``eco.odb`` identical byte for
byte to the released one, printed the same twelve timing lines and read scan_in[3] at +15.48 ps at the
repair and at the end.

Cause
-----

The scan inputs' input delays count from a reference pin, which the constraints take from
``at_mean_arrival scan_clk``: the register whose clock arrival lies nearest the registers' mean. The
two sessions picked different registers, and the flow's register was 12.2 ps later at FF.

``read_signoff_modes`` defines each mode's scenes and reads that mode's constraints straight away. The
ECO stage extracts its parasitics before it calls the procedure and again after it. Extraction
annotates only the scenes that exist, so the func scenes had their wires when func's constraints were
read, while the shift and capture scenes were timed without any wire when their constraints chose the
reference pins. On that wire-less timing ``u_lms.latched_taps[107]/CLK`` lay within 0.1 ps of the mean
at both corners. Sign-off reads on extracted wires at one corner and picked
``u_eq_a.times5_q[1][13]/CLK``:

.. code-block:: text

   scene shift_slow   7055 sinks, mean 164.43 ps, u_eq_a.times5_q[1][13]$_DFF_P_/CLK -6.48, u_lms.latched_taps[107]$_DFFE_PP_/CLK -0.08
   scene shift_fast   7055 sinks, mean 95.34 ps, u_eq_a.times5_q[1][13]$_DFF_P_/CLK -3.26, u_lms.latched_taps[107]$_DFFE_PP_/CLK -0.12

On sign-off's SPEF the mean at FF is 149.5 ps. Sign-off's pin lies on it (137.9 to 161.2 ps), and the
flow's pin lies 13.8 ps after it (150.1 to 176.5 ps). A min input delay launches at the early arrival
of its reference pin, so the data starts 12.2 ps later in the flow. The launch lines of the two reports
(sign-off in ns, the flow in ps):

.. code-block:: text

   sign-off   0.1379 ^ u_eq_a.times5_q[1][13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
              0.1379 v input external delay
              0.1870   data required time
              0.0031   slack (MET)
   ECO stage  148.6437 ^ u_lms.latched_taps[107]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
              148.6437 v input external delay
              183.5581   data required time
               15.4827   slack (MET)

Every scan input counts from the same pin, so all eight read 12.1 ps more slack in the stage than on
wires. With the scenes annotated before the constraints were read, the stage's session on the
released ``eco.odb`` picked ``u_fb_ctrl.prof_wdata_a[55]/CLK`` and read scan_in[3] at +3.40 ps.

The factors were changed one at a time. Each row is the hold slack of scan_in[3] into
``u_lms.latched_taps[41]/SI`` in shift at FF:

.. table:: From the ECO stage's reading to sign-off's, in ps

   ============================================= ==================== ============== ========== ========
   reading                                       reference pin        parasitics     timer      slack
   ============================================= ==================== ============== ========== ========
   ECO stage as run                              latched_taps[107]    stage's own    flow's     +15.48
   scenes annotated before the constraints       prof_wdata_a[55]     stage's own    flow's     +3.40
   sign-off's reference pin                      times5_q[1][13]      stage's own    flow's     +4.02
   sign-off's SPEF                               times5_q[1][13]      sign-off FF    flow's     +5.16
   sign-off as run                               times5_q[1][13]      sign-off FF    OpenROAD   +3.07
   sign-off with the stage's pin                 latched_taps[107]    sign-off FF    OpenROAD   +15.30
   sign-off with the kit's sequential views      times5_q[1][13]      sign-off FF    OpenROAD   +3.07
   ============================================= ==================== ============== ========== ========

The flow's timer is the place-and-route tool's. From the stage as run to sign-off, the reference pin
accounts for -11.46 ps, the parasitics for +1.14 ps and the timer for -2.09 ps (total -12.41 ps). With
one pin and one SPEF the flow's timer puts the capture clock 2.1 ps earlier (168.9 against 171.0 ps),
from the output slew of the fb controller's mux onwards.

The other factors are the same on both sides. Both sessions give scan_in[3] the outside BUFx4 driver
of the common constraints (the views step alone leaves it out), and its 18 fF net to ``hold7990``,
74 um from the pin, costs 20.7 ps in the stage and 21.7 ps in sign-off. Both derate 0.95 and 1.05,
propagate every clock and link the FF views in the fast shift scene (library hold 8.15 and 8.00 ps).
Neither gives any common-path credit between the reference pin and the capture clock, not even to the
stage's pin, which shares 119 ps of tree with it. Sign-off's copies of the sequential views, which
drop the clock gates' ``when`` conditions, change nothing in shift.

Fix
---

The constraints are right, and the stage's reading is not. Every mode's constraints must be read on
annotated scenes. For the next layout change:

- ``modes.tcl``: define the scenes of every mode first (a procedure of its own), and read the three
  modes' constraints in a second procedure.
- ``eco.tcl``: define the scenes, extract, then read the constraints. The second extraction stays for
  the drive mode.
- ``cts.tcl`` and ``global_route.tcl``: estimate the parasitics between the two procedures.
- ``final_report.tcl``: read the SPEF before the constraints, not after them.

The same reading sets the reference pin of every port group in shift and capture, so capture's port
budgets move too. The stage's session on the released ``eco.odb`` with the scenes annotated first:

.. table:: ECO stage on release 1.6's eco.odb, worst slack in ps

   ======================== =========== ==================
   scene and check          as run      scenes annotated
   ======================== =========== ==================
   func, all four           unchanged   unchanged
   shift setup, both        unchanged   unchanged
   shift slow hold          +35.50      +19.24
   shift fast hold          +11.13      +3.40 (scan_in[3])
   capture slow setup       +23.86      +23.20
   capture slow hold        +46.42      +47.33
   capture fast setup       +127.22     +128.22
   capture fast hold        +11.30      +10.85
   ======================== =========== ==================

.. table:: Hold of each scan input in shift at FF, in ps

   =========== ================ ================= ==========
   port        ECO stage as run scenes annotated  sign-off
   =========== ================ ================= ==========
   scan_in[0]  +30.20           +18.12            +16.54
   scan_in[1]  +26.26           +14.18            +11.22
   scan_in[2]  +28.78           +16.70            +15.20
   scan_in[3]  +15.48           +3.40             +3.07
   scan_in[4]  +37.12           +25.04            +26.07
   scan_in[5]  +25.12           +13.04            +12.91
   scan_in[6]  +26.12           +14.03            +12.78
   scan_in[7]  +25.23           +13.14            +12.38
   =========== ================ ================= ==========

With the fix, scan_in[3] is the one endpoint under the 10 ps margin, so the repair would have worked
on it. A session with several corners still takes the register nearest the mean at both corners, while
sign-off takes it at each corner alone. Here that leaves 0.3 ps between the two readings (+3.40
against +3.07 ps). Once the pins agree, sign-off reads this path 0.95 ps worse than the stage (+3.07
against +4.02 ps), well within the 6 ps that the stage's margin allows for its extraction.

Not checked
-----------

No layout was rebuilt and no procedure was changed. The repair was not run with the corrected
reading, so the buffer it would add at scan_in[3] and its effect on the other chains are not known. The
tree and global-route steps read shift and capture on placement estimates in the same order, and their
reference pins were not traced. Capture's port budgets were compared only by the worst slacks above.
Sign-off's slow corner was not compared for this path. The placement of ``hold7990`` at the chain head,
74 um from its port, was not studied.
