Hand-off reading 1, on layout run 11
====================================

The views of layout run 11, the layout of sign-off runs 6 and 7, were cut again by ``make views``
with the view scripts of this change, from the signed-off database (the GDS's sha256 matches the
one that sign-off judged), and read by ``make handoff-check`` against the report of sign-off run 6.

Before the change the hand-off held a func model at SS and at FF only. The SDC of each mode named
library cells through the SS libraries (``get_lib_cells {asap7sc7p5t_SEQ_LVT_SS_nldm_220123/...}``),
which match nothing at TT or FF, so a timer reading the SDC at another corner would lose the
constraint on the scan inputs. The models gave the sum of the cells (7,877.71 um2) as the block's
area, and the pin spans written by hand in the integration notes had drifted from the layout
(wave_data over y 24.9 to 37.1 in the notes, 25.45 to 37.64 in the LEF). Now there are nine models,
one SDC per mode that names cells as ``*/CELL``, the die area in every model and pin tables
generated from the LEF.

The read found every pin, direction, layer and shape alike in the LEF, the GDS, the nine models and
the netlist, one top cell ``txeq``, no SDC warning in any mode or corner, and these slacks:

.. code-block:: text

   handoff: func at SS: ... setup +19.4 ps against sign-off's +23.5 ps (-4.1), hold +43.9 ps against sign-off's +42.6 ps (+1.3)
   handoff: capture at SS: ... setup +19.4 ps against sign-off's +23.5 ps (-4.1), hold +39.8 ps against sign-off's +39.0 ps (+0.8)
   handoff-check: PASS

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
   * - func, SS
     - +19.4 ps
     - +23.5 ps
     - +43.9 ps
     - +42.6 ps
   * - func, FF
     - +158.8 ps
     - +159.8 ps
     - +13.6 ps
     - +15.6 ps
   * - shift, FF
     - +597.1 ps
     - +598.2 ps
     - +13.3 ps
     - +13.2 ps
   * - capture, SS
     - +19.4 ps
     - +23.5 ps
     - +39.8 ps
     - +39.0 ps

The 4.1 ps at SS come from the extraction. The worst path ends at the same register in both
(``u_eq_a.times7_q[0][17]``), and the same read on sign-off's own SPEF of that run gives
+23.48 ps, sign-off's figure. The flow's final report gave +19.33 ps, as the
hand-off does. The check's tolerance is therefore 6 ps. Every other figure lies within 2.0 ps.

With the LEF's wave_valid renamed wave_vld, ``make handoff-check-fails`` saw 23 disagreements: the
pin missing from the GDS labels, from each of the nine models and from the netlist, wave_valid
missing from the LEF, and the pin tables differing from the LEF.

Not run: the views were cut with ``make -o build/flow/final.odb -o build/flow/final.gds``, because
moving the view recipes out of ``tools/flow.mk`` changes an input of every stage, and the layout was
not rebuilt for this reading. No chip-level timing run with the models was made, and the LEF's
obstructions, which cover the pin shapes on M4 and M5, were not tried against a chip router.
