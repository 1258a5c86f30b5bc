Layout runs 28 and 29: the 1400 grade in release 1.1's slot
============================================================

The slot grade is the 1400 grade's sources and constraints in release 1.1's die, core, pin plan,
macro row and power grid, built by ``make slot`` on 8 threads under ``build/g1400_slot``, with the
flow variant ``flow/g1400_slot``. Its RTL is the grade's (ECO 1's patched copy, no patch of its
own). Each run was judged at placement, the tree and global routing before it went further.

Area
----

The bound is the project's starting-utilization check: standard cells after scan and tie insertion,
and the macros, at most 52.5% of the core. Release 1.3's floorplan holds 7,601.5 um\ :sup:`2` by
that count (5,755.6 um\ :sup:`2` of standard cells and 1,845.9 um\ :sup:`2` of macros), which is
53.05% of release 1.1's core of 14,329.2 um\ :sup:`2`. The bound there is 7,522.8 um\ :sup:`2`, so
78.7 um\ :sup:`2` had to come back. The plan's 54.3 um\ :sup:`2` counts release 1.3's synthesis
before the floorplan adds its tie cells and its repair (52.88%).

The grade's synthesis at 714 ps is 387 cells and 42.4 um\ :sup:`2` larger than release 1.2's at
833 ps, by the cells' LEF outlines. Every datapath unit grew, most of all the equalizers, the LMS
engine, the tap loader and the prefilter. By cell type the growth is in form and drive, with the
count of registers unchanged: 651 more XNOR2x2 (104.4 um\ :sup:`2`) against 577 fewer XOR2x2, and
403 more AO222x2 (70.5 um\ :sup:`2`) against 541 fewer AO332x1 and OA332x1. The floorplan then adds
24.2 um\ :sup:`2` in release 1.3: tie cells, and a timing repair under ideal clocks whose only
failing endpoint is the tx fast leg's gating check, which it cannot close (-76.4 ps before, -35.0 ps
after, 140 buffers added and 4,582 cells sized up) and which the clock tree closes by +171.8 ps.

Four attempts were made, in this order:

1. Synthesis effort and goal (``-effort high``, ``max``, ``-goal area``, and high effort with the
   area goal). Each gave release 1.3's netlist, 33,925 cells. The synthesis rated its builds at
   higher effort 3.8% and 4.4% worse by its own estimate and kept the first. Nothing came back.
2. Constant and duplicate registers. The releases' synthesis keeps every register as written,
   constant ones too. Without that setting the registers still pair by name with the RTL, and 40
   bits go: 32 constant from reset (bits 0, 1, 16, 17, 32, 33, 48 and 49 of u_fb_ctrl.fb_hi_wdata and
   fb_lo_wdata, bits 60 to 63 of prof_wdata_a and prof_wdata_b, and u_prefilter.carry_q), two
   duplicates (u_fb_ctrl.fb_lo_we, u_lms.part_lo[25]) and six that only those bits read
   (u_prefilter.sum_q). The logic behind them becomes constant, and the synthesis builds the logic
   between the kept registers as it would with free registers: 33,089 cells, 5,140.4 um\ :sup:`2`,
   83.0 um\ :sup:`2` less. Sign-off's register and equivalence checks passed on a floorplan of that
   netlist before any layout was made (rtl 7 of 7, with the 37 u_lms compare points on random cycles
   that every release has, equiv 6 of 6).
3. Four synthesis draws, the best kept by the synthesis estimate: 33,000 cells,
   5,135.0 um\ :sup:`2`, another 5.4 um\ :sup:`2`, with the tx_clk estimate at -31 ps against
   -39 ps for the first draw.
4. No timing repair in the floorplan. The floorplan removes synthesis's 27 buffers and adds only its
   tie cells, 2.3 um\ :sup:`2` in all.

Attempts 2 to 4 together give 52.26% (7,488.5 um\ :sup:`2`), 0.24 point inside the bound. The table
is ``python3 scripts/synth_area.py $PLATFORM_DIR/lef`` on release 1.2's synthesis, release 1.3's,
the slot grade's with one draw and the slot grade's, in cells and um\ :sup:`2`, with the change from
the first to the last (units by the registers each gate feeds, the rows of more than
0.5 um\ :sup:`2`).

.. code-block:: text

   unit                     release 1.2       release 1.3    slot, 1 draw        slot grade  change
   u_fb_ctrl                 2202     338.7    2163     338.7    2034     326.0    2008     325.1   -13.6
   u_prefilter               1667     257.0    1700     260.8    1601     247.5    1596     247.5    -9.6
   u_eq_a                    8085    1265.8    8162    1272.0    8091    1257.5    8059    1259.4    -6.4
   u_lms                     4850     721.2    4939     730.5    4802     720.1    4775     716.4    -4.8
   u_eq_b                    8100    1263.1    8199    1274.6    8060    1254.4    8041    1258.5    -4.5
   u_taps                    1214     196.9    1336     201.5    1216     196.8    1220     193.0    -3.9
   u_fmt_a                    661      83.1     663      86.0     616      82.5     600      81.2    -1.9
   u_ref_done_cdc             868     132.6     868     132.6     781     130.1     812     130.9    -1.6
   u_fmt_b                    663      83.0     654      85.8     620      83.1     606      81.9    -1.1
   u_regs                     757     141.3     759     141.0     756     141.1     743     140.3    -1.0
   (output ports)             720      48.3     718      48.3     725      48.7     742      49.3     1.0
   u_commit_cdc               580     101.2     604     102.3     613     102.7     610     102.6     1.3
   total                    33532    5181.0   33919    5223.4   33089    5140.4   33000    5135.0   -46.0

   cell type
   AO222x2                    640     112.0    1043     182.5     237      41.5     173      30.3   -81.7
   XOR2x2                    1510     242.2     933     149.6     928     148.8    1245     199.7   -42.5
   OA222x2                    905     158.3     912     159.6     678     118.6     708     123.9   -34.5
   AO32x1                    3391     395.5    3385     394.8    3336     389.1    3114     363.2   -32.3
   OR3x1                      902      78.9    1034      90.5    1059      92.6     626      54.8   -24.1
   OR2x2                      875      76.5     939      82.1     733      64.1     645      56.4   -20.1
   DFFHQNx1                  6940    2023.7    6933    2021.7    6878    2005.6    6874    2004.5   -19.2
   XNOR2x2                    542      86.9    1193     191.3    1145     183.6     805     129.1    42.2
   OA22x2                     561      81.8     466      67.9     434      63.3     869     126.7    44.9
   OA332x1                   1437     230.5    1157     185.6    1399     224.4    2149     344.7   114.2

The slot grade's synthesis is 46.0 um\ :sup:`2` below release 1.2's. Most of that, and of the 88.4
um\ :sup:`2` below release 1.3's, is in the feedback controller and the prefilter, where the
constant bits were, and in the datapath, which the synthesis builds anew around fewer registers.

Starting and final utilization
------------------------------

The area that placement, the tree and repair add came to less in the slot grade than in release
1.3, so no area moved from synthesis into repair.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3, layout run 26
     - Slot grade, layout run 29
   * - Core
     - 152.496 x 95.310 um, 14,534.4 um\ :sup:`2`
     - 151.200 x 94.770 um, 14,329.2 um\ :sup:`2`
   * - Synthesized cells
     - 33,919, 5,223.4 um\ :sup:`2`
     - 33,000, 5,135.0 um\ :sup:`2`
   * - Standard cells at the start (project check)
     - 5,755.6 um\ :sup:`2`
     - 5,642.6 um\ :sup:`2`
   * - Starting utilization (project check)
     - 52.30% (53.05% in release 1.1's core)
     - 52.26%
   * - Standard cells after placement (density report)
     - 6,063 um\ :sup:`2`, 54.4%
     - 5,957 um\ :sup:`2`, 54.5%
   * - Standard cells at sign-off
     - 6,338.2 um\ :sup:`2`, 56.78% with the macros
     - 6,164.9 um\ :sup:`2`, 56.39% with the macros
   * - Added after the floorplan
     - 582.6 um\ :sup:`2`
     - 522.3 um\ :sup:`2`

Run 28: release 1.3's bands in release 1.1's core
--------------------------------------------------

The bands of release 1.3 were placed by the same script in the smaller core, at half density with a
channel of ten rows. After the tree setup stood at +14.4 ps (func, SS) and hold at +0.67 ps (FF),
short of the flow's 10 ps margin, where hold buffers for the reference macros' 50 ps write-data hold
found the rows packed. Global routing repaired hold to +10.0 ps. Its congestion map was read before
detailed routing:

.. code-block:: text

   [INFO GRT-9038] Overflow: 59 tracks on 58 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 17 gcell edges exceed the adjusted capacity by 17 tracks; all have free tracks.
   overflow by area (20 um by 10 um): x 120 to 140, y 60 to 90 (the profile macros' pin
   channel) 30 tracks; x 80 to 100, y 10 to 30 (path B's band) 13; x 40 to 60, y 40 (path A's band) 8

That is fewer tracks than release 1.3's 103, spread over the profile macros' pin channel and the
middle of both bands, so the band density and the channel were kept. The detailed router finished
with no violation, and setup stood at +6.4 ps after the ECO stage. Sign-off run 26 failed two items:

.. code-block:: text

   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: tx_rst_n
   FAIL  ir           drop/VDD: 3.0879 % (at most 3), 21.6 mV at clkbuf_leaf_58__07463_ (99.468, 74.25)

The repair after the tree had hung two of the tx reset synchronizer's pins straight on the tx_rst_n
port net, beside a new buffer, to shorten the reset's recovery path. In release 1.3 the port buffer
had kept the net. The repair now keeps off every net between an input port and its only buffer
(``flow/g1400_slot/cts.tcl``).

The drop map showed one row band at y 74.25 um, rising from 11.6 mV at x 80 to 21.6 mV at x 100,
while the rest of the core stayed under 17 mV. The VDD rail there, below the low feedback macro,
has vias to the M5 straps at x 72.85 and 78.25 um and none from there to its end at 100.49 um,
because the straps stop at the macro's halo. The grid is release 1.1's, with the same gap, but in
this layout a leaf buffer of the tree (clkbuf_leaf_58, BUFx12) sat at the rail's far end, among
the row's other cells. The same rail has an
11 um span below the high feedback macro. ``flow/g1400_slot/rail_rows.tcl`` finds every rail span
farther than 5.4 um (half a strap pitch) from a via once the grid is built, and blocks the rows
beside it: these two spans, 27.6 um of two rows. The grid, the straps and the feed points are not
changed.

Everything else passed in sign-off run 26: setup +6.2 ps, hold +12.1 ps, VSS drop 2.55%, power
73.6 mW. Three restarts of run 29 were stopped or failed before routing. The first blocked nothing,
because its script ran before the stock flow builds the grid. The second made a blockage for each
row segment, 18 where 4 were meant. In the third, detailed placement rejected the tap and end cells
that the blockages covered:

.. code-block:: text

   [WARNING DPL-9532] 4 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_266_3_Right_302.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The blockages now leave out the fixed cells in their rows.

Run 29: rail rows blocked, port nets kept
-----------------------------------------

.. code-block:: text

   pdn: VDD rail at y 74.250 has no via in x 56.65 to 67.45; its rows are blocked
   pdn: VDD rail at y 74.250 has no via in x 83.65 to 100.49; its rows are blocked
   timing: func    slow setup worst 15.51 ps          (after the tree)
   timing: shift   fast hold  worst 9.99 ps
   [INFO GRT-9038] Overflow: 59 tracks on 58 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
   timing: func    slow setup worst 22.36 ps          (after the ECO stage)

The scripted ECO stage on the routed database found hold in capture at FF at 9.61 ps, under its
margin of 10 ps, and ran one repair round (222 hold buffers, 266 cells resized, the touched nets
routed again), after which every mode met its margins by the flow's extraction. The final DEF has sha256 2b3a8b298b36163edb14a8236cfc385e53980dda578ae91b3ed7f132ebf76c4e.
Sign-off run 27 (``--record``) gave SIGNOFF PASS, 29 passed:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        78 of 78 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       36 of 36 items passed
   PASS  goals        4 of 4 items passed
   figures: synth_cells=33000 die_area_um2=15410 cell_area_um2=6164.9 power_mw=73.397
            setup_slack_ns=0.020104 hold_slack_ns=0.009642
   SIGNOFF PASS txeq_1400_slot: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Sign-off run 27
     - Project check
   * - Setup, SS
     - +20.1 ps (func), +27.2 ps (capture), +183.5 ps (shift)
     -
   * - Hold, FF
     - +9.6 ps (func), +12.4 ps (shift), +15.7 ps (capture)
     -
   * - Static IR drop
     - VDD 2.29%, VSS 2.55%, both worst at the profile macro A
     -
   * - Power at the workload, TT
     - 73.4 mW, 43.5 mW of it in the macros
     -
   * - Clock insertion, SS
     - worst mean arrival 217.6 ps
     - tx_clk 260.7 ps, fb_clk 234.9 ps at the latest sink
   * - Clock skew
     - 166.7 ps over all pins of a clock, from the controllers' own registers at the root
     - 41.7 ps (tx_clk) and 19.7 ps (fb_clk) behind the controllers, 0.9 and 0.7 ps among their own
       registers
   * - Port registers from their mean
     - 14.9 ps
     - 7.3 ps
   * - Clock slew at TT
     - 35.5 ps
     -
   * - tx fast leg gating in capture
     - in slack
     - setup +172.1 ps at SS, hold +43.0 ps at FF
   * - SLVT share
     -
     - 7.4% of 39,413 cells
   * - Bands
     -
     - equalizers 100% and 100% in their bands, formatters 8.5 and 8.1 um from their pins
   * - DRC, LVS, router markers
     - pass, pass, 0
     -

``make slot-own-checks`` passed every target: the proof of the final netlist against the RTL through
the slot grade's synthesis, the clock tree, gating in func, shift and capture at SS and FF, SLVT, the
starting utilization (52.26%), the bands, the floorplan check (release 1.1's die and core, 467 pins
at their planned places, eight chains, M2 to M7), the LEF comparison with release 1.2's and its
failing run on release 1.3's LEF (963 differences), the controller simulation at 714 and 1,071 ps,
the four-state check, the scan flush (6,905 of 6,905 scan flops on 8 chains) and two pulses at the
11 far flops with and without the routed delays (narrowest phases 355 ps on tx_clk and 531 ps on
fb_clk). ``make slot-handoff-check`` read the views as the chip's flow would: every mode and corner
within 4.9 ps of sign-off run 27, the chip's lines at the grade's periods timing all 42 reset,
select and scan_out paths as the block does, and release 1.1's pin table made from this LEF.

Not checked: a second placement seed; the DRC deck's 27,787 stock markers are not judged; asap7 has
no LVS deck.
