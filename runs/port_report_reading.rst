Port registers in the flow's report and in the clock tree check
===============================================================

The tree, global-route and final-report steps end with ``report_port_skew``, one line for each clock
and corner with the spread of the port registers' clock arrivals about their mean. Until now its
figures disagreed with the clock tree check. It averaged the early and late arrival, which leaves the
derate out. Its hclk set held 679 entries, with registers behind both an input and an output counted
twice and the clock pins of the register block's gates (the search ends at their enables), which came
up to 113 ps ahead of the port registers.

The report now reads what the check reads: each register clock pin once, on the group's own clock,
and the late arrival of the rising edge of that clock in each scene, from ``report_arrival``. The
report reads the rising edge of the group's clock and never scan_clk, in the way ``late_arrival`` does
in release 1.6's tree step. It prints the worst register by name, as the check does. The arrival is
read through the timer's own string redirection, because OpenROAD's ``with_output_to_variable`` does
not capture ``report_arrival``, so the report also runs in a plain OpenROAD session.

Procedures and the steps that use them
--------------------------------------

.. table:: Procedures of the port report

   ============================== ========================================================= ===================
   procedure                      used by                                                   acts on the layout
   ============================== ========================================================= ===================
   ``port_register_clock_pins``   release 1.5.1's and release 1.6's tree steps, to pick the yes, unchanged
                                  port registers that they move to other leaves; the report
                                  through ``port_group_registers``
   ``port_group_registers`` (new) ``report_port_skew``                                      no
   ``port_clock_arrival`` (new)   ``report_port_skew``; replaces ``clock_arrival``, which   no
                                  nothing else called
   ``report_port_skew``           the tree step of every flow, global route and the final   no
                                  report, each as the last command of the step's closing
                                  hook, after which the step only writes its database
   ============================== ========================================================= ===================

``port_register_clock_pins`` is kept exactly, so the tree steps move the same registers. The
report reads timing only and leaves func as the current mode, as before. The new names do not clash
with the procedures of the tree steps (``late_arrival``, ``mean_arrival``, ``clock_source``), which
source this file after defining their own. Each flow folder still holds its own copy of the old
report, which its steps source until they take this one.

Results
-------

Each reading was run on copies of the released databases. The check ran as the make target runs it
(OpenROAD, one mode and one corner, ``scripts/check_clock_tree.tcl``) and reproduced the release's own
check lines. The new report ran in two sessions: a session set up like the check's, and a
place-and-route session set up as the step sets it up (both corners, the three sign-off modes read by
``read_signoff_modes``, then the step's parasitics). The old report ran in the second session and
reproduced the released step logs to the tenth of a picosecond.

.. table:: Release 1.6, final layout, port registers about their mean, in ps

   ========== ====== ================ ================ ================ ===========================
   clock      corner check            new report,      new report,      old report, final step
                                      check's session  step's session
   ========== ====== ================ ================ ================ ===========================
   tx_clk     SS     237, -8.3..+15.9 237, -8.3..+15.9 237, -8.3..+16.0 237, farthest 13.9
   fb_clk     SS     113, -7.8..+14.4 113, -7.8..+14.4 113, -7.9..+14.3 113, farthest 12.7
   hclk       SS     380, -5.7..+4.5  380, -5.7..+4.5  380, -5.6..+4.5  679, farthest 98.1
   tx_clk     FF     237, -5.6..+10.8 237, -5.6..+10.8 237, -5.6..+10.9 237, farthest 9.3
   fb_clk     FF     113, -5.7..+12.7 113, -5.7..+12.7 113, -5.7..+12.7 113, farthest 11.2
   hclk       FF     380, -6.7..+5.6  380, -6.7..+5.6  380, -6.7..+5.6  679, farthest 54.9
   ========== ====== ================ ================ ================ ===========================

.. table:: Release 1.6, after the tree, in ps

   ========== ====== ================= ================= ================= ========================
   clock      corner check, M5 wire    new report,       new report,       old report, tree step
                                       check's session   step's session
   ========== ====== ================= ================= ================= ========================
   tx_clk     SS     237, -8.1..+22.1  237, -8.1..+22.1  237, -7.4..+19.7  237, farthest 17.3
   fb_clk     SS     113, -8.1..+18.8  113, -8.1..+18.8  113, -6.3..+13.2  113, farthest 11.6
   hclk       SS     380, -10.3..+7.7  380, -10.3..+7.7  380, -5.5..+3.9   679, farthest 99.6
   tx_clk     FF     237, -5.1..+17.0  237, -5.1..+17.0  237, -4.5..+14.2  237, farthest 12.3
   fb_clk     FF     113, -6.5..+17.6  113, -6.5..+17.6  113, -4.7..+12.2  113, farthest 10.6
   hclk       FF     380, -11.4..+9.0  380, -11.4..+9.0  380, -6.7..+5.3   679, farthest 55.7
   ========== ====== ================= ================= ================= ========================

.. table:: Release 1.1, final layout (no clock gates), in ps

   ========== ====== ================ ================ ================ ===========================
   clock      corner check            new report,      new report,      old report, final step
                                      check's session  step's session
   ========== ====== ================ ================ ================ ===========================
   tx_clk     SS     237, -3.3..+3.5  237, -3.3..+3.5  237, -3.3..+3.5  237, farthest 3.0
   fb_clk     SS     113, -2.1..+2.5  113, -2.1..+2.5  113, -2.1..+2.5  113, farthest 2.2
   hclk       SS     378, -1.5..+1.8  378, -1.5..+1.8  378, -1.5..+1.8  669, farthest 1.6
   tx_clk     FF     237, -4.7..+4.0  237, -4.7..+4.0  237, -4.7..+4.0  237, farthest 4.2
   fb_clk     FF     113, -2.3..+3.6  113, -2.3..+3.6  113, -2.4..+3.6  113, farthest 3.2
   hclk       FF     378, -2.1..+1.5  378, -2.1..+1.5  378, -2.1..+1.5  669, farthest 1.8
   ========== ====== ================ ================ ================ ===========================

In the check's session the new report gives the check's lines exactly, counts, means, spreads and worst
registers, on all three layouts and at both corners. In the step's session the spreads agree within
0.1 ps on the routed layouts. The means there lie 4.3 ps (tx_clk), 10.5 ps (fb_clk) and 4.0 ps (hclk)
before the check's at SS on release 1.6, and 1.5 to 3.9 ps before at FF. That is the constant between
the two timers, since the step's SPEF and the check's gave the same lines. After the tree the step's
session also differs by its placement estimate, which prices the clock trunks by their routing layers
where the check prices them as M5 wire. Its lines there equal the tree step's own closing lines in the
released log:

.. code-block:: text

   cts: tx_clk port registers: 237, mean arrival 255.9 ps, spread -7.4 to +19.7 ps, late at the slow corner
   ports: tx_clk slow  237 registers, mean arrival 255.9 ps, spread -7.4 to +19.7 ps (worst u_input.sel[3]$_DFF_P_/CLK), late rising edge
   clock tree: pass  tx_clk port registers: 237, mean arrival 279.4 ps, spread -8.1 to +22.1 ps (worst u_input.sel[3]$_DFF_P_/CLK); limit 25 ps

Not checked
-----------

No flow was rerun with the new file, so the released final DEFs were not rebuilt to show them
unchanged. That rests on ``port_register_clock_pins`` being unchanged and on the report being the last
command before each step writes its database. The global-route step's lines were not reproduced. The
flow folders' own copies were left as they are. The constant between the two timers was not traced.
