Scan swap time at the floorplan
===============================

The scan script runs twice in each placement. After the floorplan it swaps every DFFHQN flop behind a
controller mux for its SDFH twin, and after global placement it stitches the chains by location. The
landing check gave 733 s of release 1.1's 786 s placement to the first pass. The flow logs of the
layouts on disk show the same pass taking most of each floorplan stage:

.. code-block:: text

   scan: 6933 flops swapped for scan flops
   Took 272 seconds: source flow/scan.tcl                 (release 1.1, 8 threads)
   scan: 6905 flops swapped for scan flops
   Took 408 seconds: source flow/lp/scan.tcl              (release 1.5, 8 threads)
   Took 360 seconds: source flow/lp1400/scan.tcl          (release 1.6, 8 threads)

The second pass is short. Global placement and the stitching together took 16.6 s in release 1.5's
3_3_place_gp step.

Cause
-----

The first pass was timed piece by piece on release 1.5's synthesized database. The floorplan stage
was rerun in a separate work folder with 4 threads, and a copy of the pass, with a timer around each
step, was used as the hook. The swap itself costs almost nothing. Each flop's clock query, which
decides whether it takes a twin, costs about 50 ms once the previous flop has been swapped, against
0.007 ms while the netlist is unedited:

.. code-block:: text

   profile: first clock query (clock search)                  0.076 s total     76.489 ms each (n=1)
   profile: clock query, all flops, no edits (6905 kept)      0.049 s total      0.007 ms each (n=6928)
   profile: old loop: clock query after edits                 9.507 s total     47.536 ms each (n=200)
   profile: old loop: collect connections                     0.003 s total      0.015 ms each (n=200)
   profile: old loop: dbInst_destroy                          0.001 s total      0.007 ms each (n=200)
   profile: old loop: dbInst_create                           0.002 s total      0.012 ms each (n=200)
   profile: old loop: connect pins and SE                     0.002 s total      0.009 ms each (n=200)

A swap removes a clock sink, creates a register and reconnects its CLK pin, and each of these makes
the timer propagate every clock again at the next query. Edits away from the clock network don't:

.. code-block:: text

   profile: query after CLK disconnect                        0.052 s total     52.047 ms each (n=1)
   profile: query after CLK connect                           0.052 s total     51.981 ms each (n=1)
   profile: query after destroying that flop                  0.049 s total     49.133 ms each (n=1)
   profile: query after D disconnect and connect              0.000 s total      0.161 ms each (n=1)
   profile: query after QN disconnect and connect             0.000 s total      0.418 ms each (n=1)
   profile: query after connecting a new load                 0.000 s total      0.172 ms each (n=1)

The pass therefore propagates every clock once for each of the 6,905 swapped flops. At about 50 ms
each that is about 345 s on an idle machine with 4 threads, and more under load. There is no
parasitics estimate or timing update in the pass.

Fix
---

The clocks only decide which flops are swapped. A swap keeps every connection of the flop, and no
clock is defined on a flop pin (the generated clocks sit on the controller and hclk mux outputs), so
no swap changes the clocks that another flop sees. The first pass now reads the clocks of every
flop before the first swap and then swaps the flops it kept, in the same order and with the same
database calls. Only release 1.6's copy (flow/lp1400/scan.tcl) was changed. The copies in flow/,
flow/g1400/, flow/g1400_slot/ and flow/lp/ are unchanged.

Same result
-----------

The floorplan and placement stages were rerun with the new script on release 1.5's and release
1.6's synthesized databases, and the floorplan stage with the old script on release 1.5's. The DEF
written by the hook right after the first pass, the saved floorplan and the placed layout are
identical to those of the old script, and to the layouts that the flow built with it
(build/lp/layout and build/lp1400/layout, whose release 1.6 stages ran the old script). The files
named ``lp1400_`` and ``own_`` come from runs that sourced flow/lp1400/scan.tcl as installed, and the build
files were compared from copies taken before the change:

.. code-block:: text

   67e41b6cb565b86380906e4bdea6ce1c79f1bd3be832380c0c12e30cc197e6c1  after_old.def
   67e41b6cb565b86380906e4bdea6ce1c79f1bd3be832380c0c12e30cc197e6c1  after_new.def
   bf663ca8382bbc6cebba4884eaf54965b398171553abb1f8d0f96e14de2e3c4f  old_floorplan.def
   bf663ca8382bbc6cebba4884eaf54965b398171553abb1f8d0f96e14de2e3c4f  new_floorplan.def
   bf663ca8382bbc6cebba4884eaf54965b398171553abb1f8d0f96e14de2e3c4f  build/lp/layout/floorplan.def
   1a7a93f814fe3c02400dd994253e56e410f2298a98ff54aeb7f826a329860389  lp1400_place.def
   1a7a93f814fe3c02400dd994253e56e410f2298a98ff54aeb7f826a329860389  build/lp/layout/place.def
   176e311dc3731f3e71d7c4fe7a5b9f030e795f01d97fea68e68556d5ec858193  own_floorplan.def
   176e311dc3731f3e71d7c4fe7a5b9f030e795f01d97fea68e68556d5ec858193  build/lp1400/layout/floorplan.def
   5f1fd3fc4d1c76c18d41ddb9e78d5c233bc8955f13ee73501afb244a335eddda  own_place.def
   5f1fd3fc4d1c76c18d41ddb9e78d5c233bc8955f13ee73501afb244a335eddda  build/lp1400/layout/place.def

The databases are equal byte for byte as well. The flow's own sha1 of each step's database is the
same at every step from 2_1_floorplan to 3_5_place_dp (2_1_floorplan 9ef4d3791421f833ea7c for
release 1.5 and 53abe8f4dceca0393a3b for release 1.6), and the sha256 of floorplan.odb and
place.odb equals the built ones. Both passes swapped 6,905 flops and stitched the same eight chains
(623 on hclk, 3 x 769 on fb_clk, 993 and 3 x 994 on tx_clk).

Times
-----

.. list-table::
   :header-rows: 1

   * - Step, release 1.5's input, 4 threads
     - Old script (s)
     - New script (s)
   * - first pass of the scan script
     - 472.2
     - 0.2
   * - floorplan step 2_1_floorplan
     - 474
     - 3
   * - whole floorplan stage (2_1 to 2_4)
     - 475
     - 6

The new script also took 0.2 s on release 1.6's own input. The old script's 360 s there is the
flow's log line above, not a measurement of this run.

Not checked
-----------

The old script was timed once, while release 1.6's first floorplan and a sign-off run shared the
machine (load average 5 to 9 on 15 cores), so its 472 s is inflated. The 50 ms query cost is from 200
flops of one run. Release 1.1's placement lane of the landing check keeps the old script, and its time.
Release 1.6's lane, which takes release 1.5.1's place, runs the new one (runs/ci_times.rst). The stages after placement were not rerun, but their
input is the same database byte for byte.
