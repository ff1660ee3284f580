Runs
====

One line for each flow run that decided something. Slack figures are in ps at the slow corner
(setup) and fast corner (hold), in func mode, with the parasitics of the stage named. Runs
before routing have no DRC count, and runs before the clock tree have ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - k4-synth
     - 2acadbe
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,233 (9,812 cells)
     - k4_synthesis.rst
   * - k4-place
     - 6702f3f
     - global placement
     - +75.6
     - 0
     - -7.8 (ideal clock)
     - congestion 1.12
     - n/a
     - 16,524 (49.9%)
     - k4_placement.rst
   * - k4-cts
     - 6702f3f
     - clock tree (failed)
     - +9.4
     - 0
     - +5.5 after 7,764 hold buffers
     - n/a
     - n/a
     - n/a
     - k4_placement.rst
   * - k2-synth
     - 06b6c95
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,100 (63,772 cells)
     - k2_placement.rst
   * - k2-place
     - 8ad18b3
     - global placement, scan stitched
     - +37.9
     - 0
     - +0.2 (ideal clock)
     - congestion 1.21
     - n/a
     - 17,013 (51%)
     - k2_placement.rst
   * - k2-cts
     - 8ad18b3
     - clock tree and repair
     - +0.7
     - 0
     - +9.9 after 9,336 hold buffers
     - n/a
     - n/a
     - n/a
     - k2_placement.rst
   * - k2-grt
     - 8ad18b3
     - global route and repair
     - +0.1
     - 0
     - met after 470 more hold buffers
     - 0
     - n/a
     - n/a
     - k2_placement.rst
   * - k2-cts-reorder
     - bb7dc22
     - clock tree and repair, chains reordered
     - +0.7
     - 0
     - +9.9 after 4,135 hold buffers
     - n/a
     - n/a
     - n/a
     - k2_placement.rst
   * - k2-cts-skew
     - 59c617f
     - clock tree and repair, port registers balanced
     - +1.5
     - 0
     - +9.9 after 3,968 hold buffers
     - n/a
     - n/a
     - n/a
     - k2_placement.rst
   * - k2-drt
     - 8ad18b3
     - detailed route, first pass (stopped)
     - n/a
     - n/a
     - n/a
     - 0 (global)
     - 15,866 markers after pass 0
     - n/a
     - k2_placement.rst
   * - k2-flow
     - f719b9a
     - synthesis to clock tree from a clean build
     - +1.5
     - 0
     - +9.9 after 3,968 hold buffers
     - n/a
     - n/a
     - n/a
     - k2_route.rst
   * - k2-grt2
     - 6afe273
     - global route, M2 and M3 given less room
     - +0.1
     - 0
     - met after 154 more hold buffers
     - 0
     - n/a
     - n/a
     - k2_route.rst
   * - k2-drt2
     - 6afe273
     - detailed route, fill, GDS (first grid)
     - -6.1 (extracted)
     - -6.1
     - +1.3 (extracted)
     - 0
     - 0 router markers, DRC clean
     - 11,023 cells, 53.1% with macros
     - k2_route.rst
   * - k2-signoff1
     - ecca803
     - full sign-off of k2-drt2
     - -6.1
     - -6.1
     - +1.3
     - 0
     - 0
     - 11,023 cells, 53.1% with macros
     - k2_route.rst
   * - k2-grid
     - (working tree)
     - candidate grids on the k2-drt2 database, drop only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - k2_route.rst
   * - k2-flow2
     - 211aa9c
     - floorplan to GDS with the new grid
     - +0.4 (global route)
     - 0
     - +10.0 after 2,359 hold buffers
     - 0
     - 0 router markers
     - n/a
     - k2_route.rst
   * - k2-signoff2
     - 211aa9c
     - full sign-off of k2-flow2, before the ECO
     - -1.4
     - -1.4
     - met
     - 0
     - 0 (DRC and LVS clean)
     - 10,975 cells, 52.9% with macros
     - k2_route.rst
   * - k2-eco
     - (working tree)
     - ECO on k2-flow2 (not finished)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - k2_route.rst
   * - k2-lanes
     - 1a2510b
     - synthesis with lane-wise beat registers and control copies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,107 (with macros)
     - k2_closure.rst
   * - k2-views
     - 2835d0d
     - hand-off views of k2-flow2 and their checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - k2_views.rst
   * - k2-views2
     - 29d6194
     - hand-off views of k2-flow2, models compared without derates
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - k2_views.rst
   * - k2-cts-a
     - 91124cc
     - clock tree on k2-flow2's placement, BUFx4 leaves
     - +0.2
     - 0
     - +10.0 after 2,728 hold buffers
     - n/a
     - n/a
     - n/a
     - k2_closure.rst
   * - k2-cts-b
     - 91124cc
     - clock tree on k2-flow2's placement, BUFx6f leaves (taken)
     - +0.3
     - 0
     - +10.0 after 2,880 hold buffers
     - n/a
     - n/a
     - n/a
     - k2_closure.rst
   * - k2-cts-c
     - 91124cc
     - clock tree on k2-flow2's placement, automatic clusters
     - +0.1
     - 0
     - +10.0 after 3,308 hold buffers
     - n/a
     - n/a
     - n/a
     - k2_closure.rst
   * - k2-cts-f
     - 868b434
     - clock tree on k2-flow2's placement, BUFx12f roots
     - +20.3
     - 0
     - +10.0 after 2,673 hold buffers
     - n/a
     - n/a
     - n/a
     - k2_closure.rst
   * - k2-flow3
     - 868b434
     - synthesis to clock tree, lane-wise netlist
     - +21.2
     - 0
     - +10.0 after 2,866 hold buffers
     - n/a
     - n/a
     - n/a
     - k2_closure.rst
   * - k2-grt3
     - 868b434
     - global route
     - +21.5
     - 0
     - +10.0 after 95 more
     - 0
     - n/a
     - n/a
     - k2_closure.rst
   * - k2-drt3
     - 868b434
     - detailed route (81 min) to GDS, eight threads
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (15,391 after the first pass)
     - n/a
     - k2_closure.rst
   * - k2-eco3
     - b1c5191
     - ECO with 15 ps, 5 ps and 10% margins (stopped in the router)
     - +32.6 (ECO's extraction)
     - 0
     - +3.8 (both corners in one session)
     - n/a
     - 501 after the second pass
     - n/a
     - k2_closure.rst
   * - k2-eco4
     - 9d56ccd
     - ECO to the limits: nothing changed, final database
     - +32.6 (ECO's extraction)
     - 0
     - +3.8 (both corners in one session)
     - n/a
     - 0
     - n/a
     - k2_closure.rst
   * - k2-signoff3
     - 9d56ccd
     - full sign-off of k2-eco4, recorded
     - +32.6
     - 0
     - +3.8
     - n/a
     - 0 (DRC clean)
     - 10,974 cells
     - k2_closure.rst
   * - k2-clk-a
     - before 91d87ce
     - clock tree and global route on k2-flow3's placement, first clock-slew repair
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - k2_closure.rst
   * - k2-clk-c
     - before 91d87ce
     - clock tree on k2-flow3's placement, clock-slew limit 55 ps
     - n/a
     - n/a
     - +10.0 after 3,429 hold buffers
     - n/a
     - n/a
     - n/a
     - k2_closure.rst
   * - k2-clk-d
     - 91d87ce
     - clock tree and global route on k2-flow3's placement
     - +21.0
     - 0
     - +10.0
     - 0
     - n/a
     - n/a
     - k2_closure.rst
   * - k2-clk-i
     - 4e7fdbe
     - clock tree on k2-flow3's placement, second round of gate moves
     - +20.8
     - 0
     - +10.0 after 2,824 hold buffers
     - n/a
     - n/a
     - n/a
     - k2_closure.rst
   * - k2-signoff4
     - 4e7fdbe
     - clean-checkout make signoff, recorded: every stage, ECO, sign-off, own checks, views
     - +18.3
     - 0
     - +0.5
     - 0
     - 0 (DRC clean)
     - 10,977 (69,806 cells)
     - k2_closure.rst
   * - k2-grt-s2
     - before 4cf0098
     - global route of k2-signoff4's tree with the clock-slew repair on its estimate; then the repair ahead of detailed routing alone
     - +20.3
     - 0
     - +10.0 after 279 hold buffers (-0.9 before)
     - n/a
     - n/a
     - n/a
     - k2_closure.rst
   * - k2-grt-s3
     - e64798f
     - clock tree and global route on k2-signoff4's placement, shared clock-net procedures
     - +19.5
     - 0
     - -0.9 (repaired ahead of detailed routing)
     - n/a
     - n/a
     - n/a
     - k2_closure.rst
   * - k2-signoff5
     - e64798f
     - clean-checkout make signoff, recorded: every stage, ECO, sign-off, own checks, views
     - +14.3
     - 0
     - +4.0
     - 0
     - 0 (DRC clean)
     - 11,005 (70,137 cells)
     - k2_closure.rst
   * - k2-release1
     - 4c41cc2
     - make signoff --release on the build of k2-signoff5 (nothing rebuilt): sign-off, own checks, views
     - +14.3
     - 0
     - +4.0
     - 0
     - 0 (DRC clean)
     - 11,005 (70,137 cells)
     - k2_closure.rst
   * - k2-signoff6
     - 70f2085
     - every 1.0 stage, the ECO and the sign-off from an empty build folder in the working tree,
       with the sign-off settings split into a shared file: SIGNOFF PASS, 29 checks
     - +14.3
     - 0
     - +4.0
     - 0
     - 0 (DRC clean)
     - 11,005 (70,137 cells)
     - k2_read_check_eco.rst
   * - k2-rc-logic1
     - 9284634
     - release 1.1 logic patch on the signed-off 1.0 database (5_eco_logic.odb, unplaced new cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,386 cells added, 2,286 swept
     - k2_read_check_eco.rst
   * - k2-rc-logic2
     - af167b0
     - release 1.1 logic patch with the record term rewired at its leaves; equiv, rtl and
       structure pass on it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,182 cells added, 427 swept
     - k2_read_check_eco.rst
   * - k2-rc-place2
     - a1a8fb0
     - release 1.1 placement of the patch and the spare cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,942 cells added, none moved
     - k2_read_check_eco.rst
   * - k2-rc-route1
     - 1a13664
     - release 1.1 route of the patch with the other wires held, stopped in attempt 4 (984 nets at
       markers after attempt 3)
     - n/a
     - n/a
     - n/a
     - n/a
     - 984 nets at markers
     - n/a
     - k2_read_check_eco.rst
   * - k2-rc-place3
     - a9a5656
     - release 1.1 logic patch and placement with the 1.0 clock gate kept (scratch copies)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,941 cells added, 443 swept, none moved
     - k2_read_check_eco.rst
   * - k2-rc-route2
     - ea4e121
     - release 1.1 route of the placement of k2-rc-place3 by the router's incremental mode: zero
       markers in 53 minutes; timing failed (decision fanout unbuffered, tree behind a late input)
     - -3,587
     - n/a
     - -1.6
     - n/a
     - 0 router markers
     - 2,941 cells added, 2,516 start nets rerouted
     - k2_read_check_eco.rst
   * - k2-rc-route3
     - 79c9165
     - release 1.1 route of the repaired patch with the read share registered, new cells at the
       mean of their neighbours; stopped in the global route (370 mm of wire, overflow)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,772 cells added (placement)
     - k2_read_check_eco.rst
   * - k2-rc-route4
     - 8784a41
     - release 1.1 logic, placement with the new cells placed globally, repair and route: zero
       markers in the second attempt (one DRT-1231 in the first); timing and frozen clock tree
       fail
     - -131.2
     - n/a
     - -2.5
     - n/a
     - 0 router markers
     - 6,886 cells added, 1,132 removed, 286 resized, 0 moved
     - k2_read_check_eco.rst
   * - k2-rc-signoff1
     - 12b7f1a
     - sign-off's slack, clocks and electrical checks on the database of k2-rc-route4 (working
       tree): setup, hold, slew and clock-pin slew fail
     - -131.2
     - -778.5
     - -9.1
     - n/a
     - n/a
     - 6,886 cells added
     - k2_read_check_eco.rst
   * - k2-rc-route5
     - 377ec1c
     - release 1.1 rebuilt on a 1.0 database rebuilt from empty: clock leaves for the new
       registers, route (zero markers in the second attempt after a DRT-1231), post-route
       threshold swaps; frozen passes, setup misses at ``eval_crc_term[26]``
     - -11.1
     - -28.3
     - +4.0
     - n/a
     - 0 router markers
     - 6,911 cells added, 1,132 removed, 290 resized, 0 moved
     - k2_read_check_eco.rst
   * - k2-rc-route6
     - a2cd359
     - release 1.1 on a 1.0 database rebuilt from empty: fanout trees on the patch's nets of
       many loads, extraction in a session of its own, route in one attempt, post-route
       threshold swaps
     - +20.8
     - 0
     - +4.0
     - n/a
     - 0 router markers
     - 6,911 cells added, 1,132 removed, 287 resized, 0 moved
     - k2_read_check_eco.rst
   * - k2-rc-signoff2
     - a2cd359
     - full sign-off of ``misti_fec_eco`` on the database of k2-rc-route6 (working tree): 25
       checks pass; rtl fails on ``pslverr``, gatesim on every test, power and ir cannot run
     - +20.8
     - 0
     - +4.0
     - n/a
     - 0 (DRC check passes)
     - 11,880 cell area, 75,916 placed cells
     - k2_read_check_eco.rst
   * - k2-rc-route7
     - 915ae5d
     - release 1.1 with the proved logic patch (5,922 new cells, 1,145 swept): route in one
       attempt, post-route threshold swaps
     - +21.2
     - 0
     - +4.0
     - n/a
     - 0 router markers
     - 6,820 cells added, 1,145 removed, 272 resized, 0 moved
     - k2_read_check_eco.rst
   * - k2-rc-signoff3
     - e627731
     - full sign-off of ``misti_fec_eco`` with ``--record`` (working tree): 27 checks pass, rtl,
       gatesim, power and ir among them; electrical fails on one pin at 320.2 ps against 320;
       goal cells_removed open
     - +21.2
     - 0
     - +4.0
     - n/a
     - 0 (DRC check passes)
     - 11,867 cell area, 6,820 cells added
     - k2_read_check_eco.rst
   * - k2-rc-signoff4
     - baf54b8
     - post-route slew swap (1 driver), then full sign-off of ``misti_fec_eco`` with
       ``--record`` (working tree): SIGNOFF OPEN, 28 checks pass, the goal cells_removed open
       (1,145 against 1,132); own checks and views pass
     - +21.2
     - 0
     - +4.0
     - n/a
     - 0 (DRC check passes)
     - 11,867 cell area, 6,820 cells added
     - k2_read_check_eco.rst
   * - k2-rc-route8
     - 0e958aa
     - release 1.1 with the rectified logic patch (33 inputs keep their 1.0 cone with a
       correction; 5,761 new cells, 824 swept): route in one attempt, post-route threshold swaps
     - +20.4
     - 0
     - +4.0
     - n/a
     - 0 router markers
     - 6,664 cells added, 824 removed, 271 resized, 0 moved
     - k2_read_check_eco.rst
   * - k2-rc-signoff5
     - 0e958aa
     - full sign-off of ``misti_fec_eco`` on the database of k2-rc-route8 with ``--record``
       (working tree): 28 checks pass, goals 6 of 6 among them (824 cells removed); electrical
       fails on port_buffers (a patch cell on the port net of ``apb_paddr[11]``); own checks and
       views pass
     - +20.4
     - 0
     - +4.0
     - n/a
     - 0 (DRC check passes)
     - 11,881 cell area, 6,664 cells added
     - k2_read_check_eco.rst
   * - k2-rc-route9
     - e0873f1
     - release 1.1 rebuilt from the logic stage with port nets left out of the patch's
       connections: route in one attempt, post-route threshold swaps
     - +20.2
     - 0
     - +4.0
     - n/a
     - 0 router markers
     - 6,653 cells added, 824 removed, 277 resized, 0 moved
     - k2_read_check_eco.rst
   * - k2-rc-signoff6
     - e0873f1
     - full sign-off of ``misti_fec_eco`` on the database of k2-rc-route9 with ``--record``
       (working tree): SIGNOFF PASS, 29 checks pass, goals 6 of 6 (824 cells removed); own
       checks and views pass
     - +20.2
     - 0
     - +4.0
     - n/a
     - 0 (DRC check passes)
     - 11,880 cell area, 6,653 cells added
     - k2_read_check_eco.rst
   * - k2-rc-signoff7
     - 8e13d91
     - ``signoff run --release`` of ``misti_fec_eco`` on the build of k2-rc-signoff6 (working
       tree, not a clean checkout): SIGNOFF PASS, 30 checks pass, record 19 of 19
     - +20.2
     - 0
     - +4.0
     - n/a
     - 0 (DRC check passes)
     - 11,880 cell area, 6,653 cells added
     - k2_read_check_eco.rst
   * - k2-signoff7
     - d3cfe0f
     - clean-checkout ``make -j 2 signoff`` with ``--record``, both levels from an empty build
       folder (256 minutes): SIGNOFF PASS for ``misti_fec`` (27 checks) and
       ``misti_fec_eco`` (28 checks, goals 8 of 8); own checks and views of both pass; every
       database the same as in k2-signoff6 and k2-rc-route9
     - +20.2 (1.1); +14.3 (1.0)
     - 0
     - +4.0
     - n/a
     - 0 (DRC check passes)
     - 11,880 cell area (1.1); 11,005 (1.0)
     - k2_read_check_eco.rst
   * - k2-release2
     - d3cfe0f
     - ``make signoff-1.0`` and ``make signoff-1.1`` with ``--release`` on the build of
       k2-signoff7 (clean clone, nothing rebuilt): SIGNOFF PASS for ``misti_fec`` (28 checks)
       and ``misti_fec_eco`` (29 checks), record 19 of 19 each; own checks and views pass
     - +20.2 (1.1); +14.3 (1.0)
     - 0
     - +4.0
     - n/a
     - 0 (DRC check passes)
     - 11,880 cell area (1.1); 11,005 (1.0)
     - k2_read_check_eco.rst
   * - k2-rcc-bench1
     - 0b3b961
     - bench of release 1.2 on the release 1.1 RTL: 17 failures in ``rollback`` (every new case, as predicted), ``bist`` on the new stuck-column expectation, ID
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - k2_receive_control.rst
   * - k2-rcc-bench2
     - 0b3b961
     - design, bench, coverage and mutants of release 1.2 on the patched copy: 16 of 16 bench items, 100% of lines, mutants 27 of 30 and 20 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - k2_receive_control.rst
   * - k2-rcc-model1
     - a7ee5f5
     - ``make eco-model``: four models without error, ``receive_requests`` 9,601,381 states in 199 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - k2_receive_control.rst
   * - k2-rcc-repair1
     - 9d0d38a
     - 1.0 database rebuilt, logic patch (5,345 cells, 166 registers), placement with spares, repair; 6,228 added, 227 removed, 163 resized, 0 moved
     - +20.68 (placement estimate)
     - n/a
     - +7.35
     - n/a
     - n/a
     - n/a
     - k2_receive_control.rst
   * - k2-rcc-signoff1
     - 9d0d38a
     - ECO route (one attempt, 0 markers), post-route stage, both sign-offs with ``--record``: ``misti_fec`` SIGNOFF PASS; ``misti_fec_eco`` fails hold at one scan endpoint (the capture leaf's feed net took eight leaf copies), SIGNOFF OPEN with the row in ``signoff/pending``
     - +21.0 (1.2); +14.3 (1.0)
     - 0
     - -10.85 (1.2); +4.0 (1.0)
     - n/a
     - 0 (DRC check passes)
     - 11,906 cell area (1.2); 11,005 (1.0)
     - k2_receive_control.rst
   * - k2-rcc-repair2
     - 9068397
     - repair again with new registers gathered by clock feed and feed buffers copied: 18 leaf copies, 2 feed copies; 6,221 added, 227 removed, 163 resized, 0 moved
     - +20.68 (placement estimate)
     - n/a
     - +7.35
     - n/a
     - n/a
     - n/a
     - k2_receive_control.rst
   * - k2-rcc-signoff2
     - 9068397
     - ECO route after k2-rcc-repair2 (one attempt, 0 markers), post-route stage, ``make signoff-1.2`` with ``--record`` (slack fails only on the emptied pending row), then ``signoff run --record`` with the row removed: SIGNOFF PASS for ``misti_fec_eco`` (29 checks); own checks, views and drop maps pass
     - +23.2
     - 0
     - +4.0
     - n/a
     - 0 (DRC check passes)
     - 11,904 cell area
     - k2_receive_control.rst
   * - k2-rcc-release1
     - 9068397
     - ``signoff run --release -j 7`` of ``misti_fec_eco`` and ``misti_fec`` side by side on the build of k2-rcc-signoff2 (own output folders): SIGNOFF PASS for ``misti_fec_eco`` (30 checks) and ``misti_fec`` (29 checks), record 19 of 19 each
     - +23.2 (1.2); +14.3 (1.0)
     - 0
     - +4.0
     - n/a
     - 0 (DRC check passes)
     - 11,904 cell area (1.2); 11,005 (1.0)
     - k2_receive_control.rst
