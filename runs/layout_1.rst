Layout run 1: global routing stopped on macro pins off the tracks
=================================================================

The first run of the stages after the clock tree reached global routing and stopped there. The
router's pin access found no access point for 1,031 macro pins, every signal pin of all six macros:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_ref_a_ram.u_macro/rdata_out[0] (fakeregfile_128x64).
   1031 pins have none (fakeram7_128x64/addr_in[0] FN: 1, ...). 1031 pins of blocks lie on no
   track of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

Cause
-----

The floorplan script placed each macro with ``place_macro -exact`` at a row boundary. That keeps
the lower edge on the row grid, but the pins of both macro kinds are on M4, whose track pitch is
48 nm, and the row pitch of 270 nm is not a multiple of it. The pin centres then fell between M4
tracks on every macro.

Fix
---

``flow/floorplan.tcl`` now calls ``place_macro`` without ``-exact``, so that the macro is moved
onto the routing tracks, and reads each macro's position back from the database before it
checks the channel widths. The macros moved up by 36 nm. Timing after the tree was unchanged
within a few picoseconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (``-exact``)
     - Run 2 (on tracks)
   * - Macro row lower edge (um)
     - 63.180
     - 63.216
   * - Macro pins without access
     - 1,031
     - 0
   * - Worst setup after the tree, all modes, SS (ps)
     - +22.3
     - +25.3
   * - Worst hold after the tree, all modes, FF (ps)
     - +10.0
     - +9.9
   * - Path A band density
     - 55.8%
     - 55.7%
