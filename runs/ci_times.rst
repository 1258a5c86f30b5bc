Landing check times
===================

The landing check ran in two lanes, each placement with 8 threads. Each placement waited behind the
function steps at the head of its lane (215 s in release 1.1's lane, 123 s in release 1.5's), and
release 1.1's lane then ran eleven more steps one after another, among them release 1.5's edge
comparison and its proof against release 1.2, which need no placement. That lane set the wall time.

No step repeats another's work on the critical path. The slot grade's bench runs on the same patched
copy as the 1400 grade's, and each equivalence proof synthesizes its RTL again for the reference and
the stage hints (about 12 s), but these steps are short and now run beside the placements, so they
stay as they are.

The check now runs in three lanes. Release 1.1's lane places and then runs the early check and the
scan tests, release 1.5's lane places and runs its early check, and a third lane runs the function,
simulation and proof steps and then the other checks of both placed layouts, after each placement
ends. Those checks read the placed layout as it stands, so the placement lanes alone hash the stage
inputs. Release 1.5's patched copy is made once, before the lanes start, because its placement and
its function step would otherwise write it at the same time. The orientation test of the floorplan
check (floorplan-check-fails) was defined but in no lane, so it was added to the third lane. Every
step runs in CI, and none moved to ``make signoff``.

Each placement lane is now a placement and its early check, and the two lanes end within seconds
of each other. Most of a placement is the first pass of the scan script at the floorplan, which
swaps the flops for their scan twins (733 s of release 1.1's 786 s), and most of an early check is
its single-threaded audit of capture mode at SS (257 s of 314 s):

.. code-block:: text

   Took 733 seconds: source .../flow/scan.tcl
   2_1_floorplan                    746            798 2e126cd9827ec86e7f72
   Took 710 seconds: source .../flow/lp/scan.tcl

The run before is from a fresh clone of 8859c7f, and the run after is from a fresh clone of
9431b68 with this change. Both started from an empty build folder and an empty HOME
(``bash .ci/run``), beside other work on the same machine. The run after shared the machine with a
whole sign-off run of release 1.5 (load average 21 on 15 cores at its start), so both runs' seconds
are inflated.

.. list-table::
   :header-rows: 1

   * - Step
     - Lane before
     - Seconds before
     - Lane after
     - Seconds after
   * - place-flow
     - release
     - 828
     - release
     - 786
   * - early
     - release
     - 269
     - release
     - 314
   * - scan
     - release
     - 4
     - release
     - 5
   * - scan-fails
     - release
     - 7
     - release
     - 10
   * - lp-place-flow
     - grade
     - 897
     - grade
     - 804
   * - lp-early
     - grade
     - 272
     - grade
     - 306
   * - signoff-function
     - release
     - 171
     - function
     - 182
   * - eco1-function
     - release
     - 44
     - function
     - 34
   * - g1400-function
     - grade
     - 28
     - function
     - 31
   * - slot-function
     - grade
     - 43
     - function
     - 33
   * - lp-function
     - grade
     - 52
     - function
     - 53
   * - occ
     - grade
     - 13
     - function
     - 24
   * - xstate
     - grade
     - 2
     - function
     - 4
   * - xstate-fails
     - grade
     - 0
     - function
     - 1
   * - lp-edge-check
     - release
     - 63
     - function
     - 107
   * - lp-against-release
     - release
     - 68
     - function
     - 104
   * - placed-check
     - release
     - 2
     - function
     - 3
   * - placed-check-fails
     - release
     - 3
     - function
     - 3
   * - floorplan-check
     - release
     - 28
     - function
     - 33
   * - floorplan-check-fails
     - not run
     -
     - function
     - 28
   * - floorplan-check-pin-fails
     - release
     - 24
     - function
     - 25
   * - equivalence
     - release
     - 29
     - function
     - 29
   * - equivalence-fails
     - release
     - 31
     - function
     - 27
   * - lp-utilization
     - grade
     - 4
     - function
     - 4
   * - lp-equivalence
     - grade
     - 42
     - function
     - 43
   * - lp-equivalence-fails
     - grade
     - 41
     - function
     - 49
   * - lp-bands
     - grade
     - 4
     - function
     - 5
   * - lp-bands-fails
     - grade
     - 4
     - function
     - 4
   * - lp-floorplan-check
     - grade
     - 25
     - function
     - 29
   * - Wall time
     -
     - 1,572
     -
     - 1,116
   * - Result
     -
     - 28 passed, 0 failed
     -
     - 29 passed, 0 failed

The lanes after ended at 1,115 s (release 1.1), 1,110 s (release 1.5) and 1,068 s (the third
lane, which waited from 573 s to 786 s for release 1.1's placement).

The landing check of release 1.5.1 (fresh clone of e8bb58b, beside the sign-off runs of a clean
``make signoff``) ran the same 29 steps in 1,015 s, 29 passed, 0 failed (runs/release_7.rst).

Release 1.6 in the second lane
------------------------------

From 8500f23 the second lane places release 1.6 instead of release 1.5.1 (which ``make signoff``
builds), with release 1.6's early check, and the third lane runs release 1.6's function step and its
checks of the placed layout (utilization, placed-netlist proof and its failing twin, bands and their
failing run on release 1.1's placement, floorplan check). Release 1.5.1's function step, edge
comparison and proof against release 1.2 stay. Release 1.6's scan script reads the clocks before it
swaps (runs/lp1400_scan_time.rst), so its placement takes 159 s where release 1.5.1's took 558 to
576 s. On a fresh clone of 8500f23 with an empty build folder and an empty HOME, beside a sign-off
run and the project checks of release 1.6:

.. code-block:: text

   30 passed, 0 failed
   real    14m57.555s
   place-flow 587, lp1400-early 337, early 290, signoff-function 236, lp1400-place-flow 159,
   lp-edge-check 89, lp-against-release 85, lp1400-equivalence 46, lp1400-equivalence-fails 42

Release 1.1's lane, whose placement keeps the released scan script, now sets the wall time.

One flow for the six configurations (release 1.6.1)
----------------------------------------------------

From accc6a6 the lanes call the one set of targets, each with its configuration
(``make CONFIGURATION=NAME TARGET``), and every configuration's scan step reads the flops' clocks
before the first swap, so release 1.1's placement no longer spends 12 minutes in the swap. The same
30 steps ran on a fresh clone of 416be5e (before) and of accc6a6 (after), each with an empty build
folder and an empty HOME, each beside the sign-off runs of the clean rebuild of layout run 44
(runs/release_9.rst), so both carry the same kind of load. Step times in seconds, from
build/ci/seconds:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Lane
     - 416be5e
     - accc6a6
   * - place-flow
     - release
     - 726
     - 86
   * - lp1400-place-flow
     - grade
     - 91
     - 152
   * - signoff-function
     - function
     - 134
     - 221
   * - eco1-function
     - function
     - 24
     - 37
   * - g1400-function
     - function
     - 23
     - 32
   * - slot-function
     - function
     - 23
     - 36
   * - lp-function
     - function
     - 26
     - 34
   * - lp1400-function
     - function
     - 47
     - 43
   * - occ
     - function
     - 26
     - 18
   * - xstate
     - function
     - 4
     - 4
   * - xstate-fails
     - function
     - 2
     - 2
   * - early
     - release
     - 354
     - 418
   * - scan
     - release
     - 3
     - 8
   * - scan-fails
     - release
     - 9
     - 16
   * - lp-edge-check
     - function
     - 124
     - 104
   * - lp1400-early
     - grade
     - 390
     - 400
   * - lp-against-release
     - function
     - 136
     - 111
   * - placed-check
     - function
     - 3
     - 4
   * - placed-check-fails
     - function
     - 6
     - 3
   * - floorplan-check
     - function
     - 33
     - 29
   * - floorplan-check-fails
     - function
     - 41
     - 28
   * - floorplan-check-pin-fails
     - function
     - 40
     - 27
   * - equivalence
     - function
     - 46
     - 25
   * - equivalence-fails
     - function
     - 46
     - 28
   * - lp1400-utilization
     - function
     - 5
     - 4
   * - lp1400-equivalence
     - function
     - 60
     - 44
   * - lp1400-equivalence-fails
     - function
     - 37
     - 47
   * - lp1400-bands
     - function
     - 3
     - 4
   * - lp1400-bands-fails
     - function
     - 3
     - 5
   * - lp1400-floorplan-check
     - function
     - 25
     - 30
   * - Release 1.1's lane, summed
     -
     - 1,092
     - 528
   * - Release 1.6's lane, summed
     -
     - 481
     - 552
   * - Wall time
     -
     - 1,093
     - 924
   * - Result
     -
     - 30 passed, 0 failed
     - 30 passed, 0 failed

Release 1.1's placement fell from 726 s to 86 s, and its lane from 1,092 s to 528 s. The function lane
(about 920 s of steps, some of which wait for a placement) now sets the wall time, which is within
the 20 minutes aimed at. The two early checks (354 to 418 s each) are the longest steps left. The
steps that moved by tens of seconds in either direction ran beside different stages of the sign-off
runs, so their differences are load, not change.

The repair's tests (releases 1.1.1 to 1.6.2)
--------------------------------------------

From 4afb8e4 CI has 36 steps. The STATUS bench runs on release 1.1's, ECO 1's and release 1.5's
copies in the function lane, with its self-test, and takes 6 to 10 s a step. The link reset bench
runs on release 1.1's synthesized netlist at the end of release 1.1's lane, and its failing twin,
which synthesizes release 1.1's RTL without the repair first, at the end of release 1.6's lane.
A fresh clone of 4afb8e4 with an empty HOME, beside two sign-off runs, three own-check lanes and the
link reset bench on three other netlists (load average 15 to 38 on 15 cores):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Lane
     - Seconds
   * - place-flow
     - release 1.1
     - 89
   * - early
     - release 1.1
     - 774
   * - scan, scan-fails
     - release 1.1
     - 12, 25
   * - link-reset
     - release 1.1
     - 622
   * - lp1400-place-flow
     - release 1.6
     - 175
   * - lp1400-early
     - release 1.6
     - 754
   * - link-reset-fails
     - release 1.6
     - 602
   * - lms-status, eco1-lms-status, lp-lms-status, lms-status-fails
     - function
     - 6, 6, 7, 10
   * - signoff-function
     - function
     - 344
   * - Wall time
     -
     - 1,885
   * - Result
     -
     - 35 passed, 0 failed, 1 listed miss (lp1400-utilization)

The early checks ran at twice their quiet time (354 to 418 s in runs of release 1.6.1), so the two
placement lanes, now about 1,500 s each under this load, set the wall time. The link reset bench
took 516 to 558 s a netlist on the same machine outside CI, with four simulations at once. A
fresh clone of 453c9aa, beside one sign-off run: 35 passed, 0 failed, one listed miss, 996 s, with
early 402 s, lp1400-early 366 s, link-reset-fails 325 s and link-reset 320 s.

A fresh clone of 97c6a4e (interface document changes only) on a quiet machine, empty HOME:
35 passed, 0 failed, one listed miss (lp1400-utilization), 698 s wall time.

A fresh clone of 2315fd1 (document changes only) on a quiet machine, empty HOME: 35 passed,
0 failed, one listed miss (lp1400-utilization), 837 s wall time.
