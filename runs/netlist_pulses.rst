Capture pulses at the far flops of layout run 11
================================================

The bench's test-mode run (test=scan_capture) now counts the clock edges at the clock pins of 15
flops of the final netlist of layout run 11, one on each top-level branch of the two trees behind
the controllers. There are 7 branches on tx_clk and 8 on fb_clk, each 3 buffers deep (root, branch
and leaf buffer), and on each the flop of latest clock arrival at SS (198.6 to 221.2 ps) is taken.
``make netlist-pulses`` writes the SDF of the routed layout from ``final.def`` and ``final.spef`` at
SS, finds the flops again on that layout and runs the bench on ``final.v`` in the four-state
simulator twice, once with the SDF (every cell and interconnect delay annotated, timing checks off)
and once without delays.

Sign-off's own gate-level runs cannot carry this count. They flatten the netlist and rename
every net and register, keeping the instance names in comments only, and they run Verilator
without cell delays. The count is therefore bound only where ``TXEQ_FAR_FLOPS`` is defined, which
sign-off never does, and its RTL and netlist runs go on as before.

.. code-block:: text

   delays: capture window with test_tx_capture 1, test_fb_capture 0, 1 scan_clk pulses in C2:
           tx far flops, edges 2 2 2 2 2 2 2 (expected 2), narrowest phase 0.415 ns
   delays: capture window with test_tx_capture 1, test_fb_capture 0, 1 scan_clk pulses in C2:
           fb far flops, edges 1 1 1 1 1 1 1 1 (expected 1), narrowest phase 5.010 ns
   delays: exit capture: tx far flops, edges 2 2 2 2 2 2 2 (expected 2), narrowest phase 0.414 ns
   delays: exit capture: fb far flops, edges 2 2 2 2 2 2 2 2 (expected 2), narrowest phase 0.622 ns
   pass: test=scan_capture on final.v with the routed delays, 15 far flops
   pass: test=scan_capture on final.v without delays
   NETLIST PASS

.. list-table::
   :header-rows: 1

   * - Window (selects tx, fb; scan_clk pulse in C2)
     - tx far flops, edges
     - fb far flops, edges
   * - 1, 1; 1 and 1, 1; 0
     - 2 at each
     - 2 at each
   * - 1, 0; 1
     - 2 at each
     - 1 at each
   * - 1, 0; 0
     - 2 at each
     - 0 at each
   * - 0, 1; 1
     - 1 at each
     - 2 at each
   * - 0, 1; 0
     - 0 at each
     - 2 at each
   * - 0, 0; 1
     - 1 at each
     - 1 at each
   * - 0, 0; 0
     - 0 at each
     - 0 at each
   * - exit capture
     - 2 at each
     - 2 at each

The narrowest phase with the routed delays is 414 ps on tx_clk and 622 ps on fb_clk, 2.7 and 3 ps
short of half the period, because the tree's buffers rise and fall at slightly different speeds.
The bench holds every phase to 48% of its clock's period. With the bench expecting three pulses at
speed (``make netlist-pulses-fails``) the same run fails with 75 errors, one at each far flop of
each selected domain in each window (5 windows select tx, 5 select fb).

.. code-block:: text

   BENCH FAIL capture window with test_tx_capture 1, test_fb_capture 1, 1 scan_clk pulses in C2:
              2 edges at the clock pin of u_eq_a.g_lane[2].u_lane.carry_q[19]$_DFF_P_, expected 3
   BENCH FAIL 75 errors in 5045 checks
   pass: a run that expects three pulses at speed fails on the count

Still left out on the stitched netlist, as before: the 107 checks of function in test mode (DAC
words after each shift and capture, the tx pipeline's advance in each window and the feedback
words recorded there) and the 438 to 442 bus protocol misses that the scrambled register block
gives, because a shift replaces every register's state with its chain neighbour's. The run
still checks entry, exit, the resets after test mode, the operation after them and, now, the
pulses at the far flops. The flop list is the committed ``tb/txeq_far_flops.svh``, written by
``make far-flops``; the run uses the list of the layout under test and says so where the two differ.

Layout run 15
-------------

On the release layout the same run counts 12 far flops (7 branches on tx_clk and 5 on fb_clk,
each 3 buffers deep, latest arrivals 205.7 to 220.4 ps at SS), and every count is right in all 18
windows, with narrowest phases of 412 ps on tx_clk and 624 ps on fb_clk. The run with the routed
delays nevertheless fails, on data checks in func before test mode:

.. code-block:: text

   BENCH FAIL no latency from 1 to 24 cycles gives the model's DAC words (unity taps) for words
              from edge 88 (tx edge 796, during start-up)
   BENCH FAIL dac a at edge 837 (word sampled at edge 829, row 1, 1 tap candidates, config 0 of
              0): expected 496 418 290 -402 mode 0, seen 496 416 290 -402 mode 0
   BENCH FAIL 541 errors in 5570 checks
   FAIL: test=scan_capture on final.v with the routed delays, 12 far flops
   pass: test=scan_capture on final.v without delays
   NETLIST FAIL

Every DAC word that differs differs in lane 1 of path A, in bit 1 (16 words), bit 7 (20) or both
(2), always a 1 read as a 0. Those bits come from u_fmt_a.dac_data[13] and [19], whose D inputs
are each driven by an OA331x1 cell. Static timing of the same layout and SPEF at SS gives the path
into u_fmt_a.dac_data[13] +236.3 ps of setup and +137.2 ps of hold, and the zero-delay run of the
same netlist passes, as the run with delays did on layout run 11. The annotation reports every
cell matched and no parse error. A second run with the timing checks on (``-tchk_report``)
reported 64 violations, none at the formatter and none before 1,158 ns, while the first wrong DAC
word comes at about 663 ns (tx edge 796): 32 at the feedback capture's input registers, where the
bench drives fb_data, and 10 at the tap loader's registers later in the run. The cause was not
found, and the miss stands in signoff/pending (netlist-pulses). The checks left out on the stitched netlist number 116 on this layout, with 263
to 295 bus protocol misses there.


Layout run 16: the cause, and the run passing
---------------------------------------------

The bench read the DAC pins at the falling edge of tx_clk, 417 ps after the rising edge that
launches them. The constraints give the DAC outputs an outside delay of 333 ps, so a word is only
sure to be valid 500 ps after that edge, and with the routed delays the output path of
u_fmt_a.dac_data[13] ends at about 453 ps at SS. The failing bits were those whose last transition
came after the sample. Static timing and the zero-delay run were right, and the bench was wrong.
The monitor now samples five ticks after the falling edge (764 ps after the rising edge), inside
the window between the outside delay's two bounds (commit 5c40681).

Layout run 16 (shared write-mask ties, runs/layout_5.rst) has 3 top-level branches on tx_clk, each
4 buffers deep, and 5 on fb_clk, 3 deep, so the run counts 8 far flops (latest arrivals 204.9 to
233.3 ps at SS). With the new sampling the run with the routed delays passes:

.. code-block:: text

   delays: capture window with test_tx_capture 1, test_fb_capture 0, 1 scan_clk pulses in C2:
           tx far flops, edges 2 2 2 (expected 2), narrowest phase 0.411 ns
   delays: capture window with test_tx_capture 1, test_fb_capture 0, 1 scan_clk pulses in C2:
           fb far flops, edges 1 1 1 1 1 (expected 1), narrowest phase 5.008 ns
   delays: exit capture: tx far flops, edges 2 2 2 (expected 2), narrowest phase 0.410 ns
   delays: exit capture: fb far flops, edges 2 2 2 2 2 (expected 2), narrowest phase 0.624 ns
   pass: test=scan_capture on final.v with the routed delays, 8 far flops
   pass: test=scan_capture on final.v without delays
   NETLIST PASS

``make netlist-pulses-fails`` still fails the count when three pulses at speed are expected. The
narrowest phases with the routed delays are 410 ps on tx_clk and 624 ps on fb_clk, 6.7 and 1 ps
under half a period, which the bench's bound of 48% of a period accepts. The checks left out on the
stitched netlist number 116, with 427 bus protocol misses there. The old sampling was not run
again on layout run 16.
