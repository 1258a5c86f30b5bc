Layout runs 7 and 8, and sign-off run 2
=======================================

The testbench and two RTL changes landed while layout run 6 was being checked, so layout run 7 went
through every stage again from synthesis (32,981 cells against 33,125 before). It also carried the
clock fix of ``signoff_1.rst``: each macro clock pin now has a buffer of its own, the size of the
nearest leaf buffer and driven from the net above it. The whole sign-off then ran a second time, now
with the bench in place.

.. code-block:: text

   PASS  bench        (10 runs, BENCH PASS each)
   PASS  coverage     lines 98.4 %, branches 97.8 %
   PASS  mutants      all 86.7 % (26 of 30), control 75 % (15 of 20)
   PASS  gatesim, slack 78 of 78, crossings, routing, drc, lvs, equiv, rtl
   PASS  power        61.78 mW on the run test=workload, mode func, corner TT
   FAIL  electrical   slew/func/SS: 15 pins over; worst u_prefilter.path_b[34]$_DFF_P_/SE 0.3952 ns (at most 0.32)
   OPEN  ir           drop/VDD: 2.4324 % (at most 3); drop/VSS: 3.2323 % (at most 3), 22.6 mV at u_prof_a_ram.u_macro
   (the function and power checks also failed on rows of the pending list, written before the
   bench landed, that no longer had a failure under them; those rows are gone)

Slew on scan_en
---------------

scan_en is held by case analysis in every sign-off mode (0 in func and capture, 1 in shift), so no
repair after the placement sees its buffer tree, while sign-off still holds that net to the library's
320 ps. After detailed routing its leaves reached 395 ps. The ECO stage now adds a timing mode with
the outside drivers and loads alone and no clock, at the slow corner, in which the tree is judged for
slew without any new timing check, and repairs the routed database when a slew or capacitance limit
is broken. On layout run 8 it resized two drivers and added one buffer, and routed them with the hold
buffers of the same round; the repair reported no pin at or over a limit afterwards.

Static drop on VSS
------------------

With the feed points of the integration notes' assumption (every M9 strap fed at its ends and
middle, 47 um apart), VDD drops 2.43% and VSS 3.23% at the profile register file u_prof_a_ram, over
the 3% limit. The flow's own analysis, which feeds every M9 strap along its whole length, reads
about 1.2%. The macro grids reach the register files' M4 rails through 0.12 um M5 straps joined to
the core grid's M6, and the drop is at the macro, so wider macro straps or more M6 straps over the
macro row are the likely cure. It is listed in ``signoff/pending`` and was not attempted in this run.

Figures
-------

Slack, skew and slew are sign-off's, on its own extraction, at SS, TT and FF in each of the three
modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout run 7 (whole run)
     - Layout run 8 (timing, layout and decks)
   * - Worst setup, SS, func and capture (ps)
     - +37.8
     - +37.8
   * - Worst setup, SS, shift (ps)
     - +383
     - +383
   * - Worst hold, FF, func and capture (ps)
     - +15.9
     - +15.9
   * - Worst hold, FF, shift (ps)
     - +12.2
     - +12.2
   * - Worst signal slew at SS (ps, limit 320)
     - 395 on scan_en, 15 pins over
     - 286
   * - Clock latency, skew, clock pin slew at TT
     - 222 ps, 17 ps, 28.6 ps
     - 222 ps, 17 ps, 28.6 ps
   * - Port registers from their mean, worst
     - 8.5 ps
     - 8.5 ps
   * - Static drop VDD, VSS
     - 2.43%, 3.23%
     - 2.43%, 3.23%
   * - Power on the workload (TT)
     - 61.8 mW (37.4 mW counted in the six macros)
     - 61.8 mW
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

Run 8 passed every check of the timing, layout and decks groups but the static drop on VSS (the
power check failed only on the stale pending row). Its layout is the one handed off.
