=========================================
Release 1.1 ECO on the routed 1.0 database
=========================================

Release 1.1 brings the read check of the receive verdict (runs/k2_read_check_tests.rst) into
the routed and signed-off database of release 1.0 as a functional ECO, with spare cells. The
1.0 RTL and scripts are unchanged, so the 1.0 database is rebuilt by the same make rules, and
the ECO starts from it.

The 1.0 database, rebuilt
=========================

Run ``k2-signoff6``: the machine's build folder was empty at the start, so ``make eco`` rebuilt
every 1.0 stage and the 1.0 ECO in the working tree, then ``signoff run signoff/misti_fec.toml
-j 6`` judged it with the sign-off settings split into ``signoff/misti_fec.common.toml``
(commit ``70f2085``)::

    SIGNOFF PASS misti_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of ``k2-signoff5``: setup +14.3 ps at SS, hold +4.0 ps at FF, 70,137
cells, 80.49 mW, VDD drop 2.16%, clock-pin slew 43.1 ps, and the record check passes against
``runs/signoff.csv``. The stages repeated exactly at eight threads (14,699 markers after the
first detailed-routing pass, the 1.0 ECO's four hold buffers, its first attempt stopped by
``DRT-1231`` on the same scan-enable pin, and the second routed clean). The own checks on this
database also gave the figures of ``k2-signoff5`` (SLVT 3.77%, gating 93.87%, idle 16.9%,
partial 36.7%, 9 chains, four-state pass, 21 view checks).

Logic patch
===========

The patched copy of the sources is synthesised by the 1.0 synthesis script (``make
eco-synth``, variant ``read_check``). ``eco/netlist_diff.py`` compares that netlist with the 1.0
netlist input by input (register, macro and output inputs), by structure, by the algebraic
normal form of XOR cones, by simulation where no nearly constant net can hide a difference,
and by ABC for the rest. It rewires each error-pattern leaf of the residue tree with one gate
(error bit XOR the deliver decision AND the read bit) and copies the other changed logic.
``eco/logic_patch.tcl`` applies the patch to the database.

Run ``k2-rc-logic1`` (``make eco-logic`` on the database of ``k2-signoff6``)::

    Logic patch: 3386 cells added (0 ties), 0 registers removed, 2286 gates swept, 9694 pins connected, 4 already right, 5389 nets changed, 32 s

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - cells added
     - 3,386: 99 flops, 2 clock gates, 3,285 gates (1,863 XNOR2, 372 XOR2)
   * - gates swept
     - 2,286
   * - pins connected
     - 9,694, of them 1,849 rewired tree leaves and 432 register inputs
   * - nets changed
     - 5,389

Most added cells were copies of XOR trees: the record's CRC term (``eval_crc_term`` and
``staged_record_q``, 128 register inputs) was copied whole from the resynthesis instead of
being rewired at its arrival-residue leaves, because synthesis had also regrouped the leaves of
beat 7's error share, and 15 inputs that did not change (``u_tx_path.u_crc.crc_state``, the
arrival CRC's ``share_q``) were copied because ABC could not prove them equal within its limit.

The tool now handles both. For a cone that still differs after the
leaf substitutions, it solves over GF(2) which substituted leaves the cone needs and keeps the
result only if that cone then matches exactly in simulation, so each record bit now takes the
resynthesis's own select gate at its ``u_crc.residue`` leaf. Unchanged inputs that ABC leaves
open go to exact decision diagrams. Run ``k2-rc-logic2`` (``make eco-logic`` again on the same
database)::

    Logic patch: 2182 cells added (0 ties), 0 registers removed, 427 gates swept, 7171 pins connected, 0 already right, 3954 nets changed, 18 s

.. list-table::
   :header-rows: 1

   * - figure
     - ``k2-rc-logic1``
     - ``k2-rc-logic2``
   * - cells added
     - 3,386
     - 2,182
   * - gates swept
     - 2,286
     - 427
   * - pins connected
     - 9,694
     - 7,171
   * - nets changed
     - 5,389
     - 3,954
   * - register inputs fixed by rewiring leaves
     - 256
     - 365

18 of the 64 ``eval_crc_term`` inputs are still copied (about 843 cells): their resynthesised
cones hold nearly constant gates besides the deliver decision, and the simulation that chooses
the leaves then no longer matches. The register file's read multiplexer (``response_data``,
499 cells) is a real change. With ``--check`` (``make eco-logic-check``) the tool compares the
patched 1.0 netlist with the resynthesis input by input: none differs, 1,741 inputs are proved
by ABC and 234 by decision diagrams, and the 83 inputs of ``u_tx_path.u_encoder.remainder_q``,
unchanged logic on both sides whose decision diagrams outgrow the tool's limit, rest on
simulation alone. The check was seen to fail with one rewired tree input and
``staged_record_q[40]/D`` tied low.

New flops: the 64 bits of ``u_crc.beat7_share_q`` on a leaf of the existing clock gate that
also clocks ``residue_q``, the 32 bits of ``CNT_BUFFER_FAULTS`` behind a new clock gate on a
``link_clk`` leaf, and three single flops on ``link_clk`` leaves. 22 APB registers whose enable
changed moved to a new clock gate on an ``apb_clk`` leaf. None of the new flops is in a scan
chain.

Which netlist the sign-off compares with
----------------------------------------

With ``files.synth`` the fresh resynthesis of the patched RTL, signoff's equiv leaves 977
registers undecided and finds none that differs. They lie mostly in logic that neither the RTL
patch nor the logic patch touches (the transmit CRC and encoder, the syndromes, the arrival
CRC): ABC regroups the XOR trees of the whole block when any RTL changes, and the equivalence
check cannot prove differently grouped XOR trees. An undecided point fails, so no patched 1.0
database can pass against the resynthesis. ``files.synth`` of the ECO level is therefore the
1.0 netlist with the same logic patch (``1_2_yosys_patched.v``, written by
``eco/netlist_diff.py --netlist``), and the rtl check ties the result to the patched RTL.

On the database of ``k2-rc-logic2`` (unplaced new cells, read as the ECO level's database)::

    signoff run signoff/misti_fec_eco.toml -D results=... --only equiv,rtl,structure -j 4

    PASS  structure    7 of 7 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 32 s
    PASS  rtl          7 of 7 items passed, 314 s
            note: not a full proof: 668 of 30076 compare points rest on 20000 random cycles (u_rx_path.u_control.eval_crc_term[0], ...)

The rtl check of the 1.0 database in ``k2-signoff6`` leaves 662 of 29,779 points to random runs,
the record's term among them, so the patch adds six such points.

Placement and spare cells
=========================

Run ``k2-rc-place2`` (``make eco-place`` on the database of ``k2-rc-logic2``)::

    Spares: 76 groups, table in build/flow/reports/asap7/misti_fec/read_check/eco_spares.rpt
    ECO place: 2942 cells added, 0 resized, 0 moved
    ECO place: 4031 nets to route

The 2,182 cells of the patch and 76 spare groups (684 spares and 76 tie cells) went into free
sites, and no 1.0 cell moved. The 64 new flops of ``beat7_share_q`` were spread over the leaves
of their clock gate's subtree that had room (at most 26 sinks a leaf), since the logic stage
had hung them all on one leaf. ``doc/images/k2_rc_place2_spares.png`` (``make
eco-spares-image``) shows the spares in red over the cells, with the link control, the
register file and the receive verdict and control logic in blue.

.. list-table:: Spare cells
   :header-rows: 1

   * - place
     - groups
     - NAND2
     - NOR2
     - INV
     - AO22
     - BUF
     - DFF
   * - spread on a 24 um grid
     - 40
     - 80
     - 80
     - 80
     - 40
     - 40
     - 40
   * - link control
     - 9
     - 18
     - 18
     - 18
     - 9
     - 9
     - 9
   * - register file
     - 9
     - 18
     - 18
     - 18
     - 9
     - 9
     - 9
   * - receive correction and verdict
     - 8
     - 16
     - 16
     - 16
     - 8
     - 8
     - 8
   * - receive control
     - 10
     - 20
     - 20
     - 20
     - 10
     - 10
     - 10

Beside the four named blocks there are 4.1 spares in each 10 um square, against 0.9
elsewhere. On a placed trial database with the spares, signoff's structure, equiv, crossings
and placement checks passed, so no spare kind was rejected by them; the timing, clock and
electrical checks have not judged a database with spares yet.

Routing with the other wires held
=================================

The 1.0 ECO's detailed route reran the whole block's first passes for four hold buffers (106
minutes in ``k2-signoff5`` and ``k2-signoff6``). ``eco/route.tcl`` of commit ``939e18f`` (replaced since, see below) instead routes only the
patch's nets: each window of the die is written as a DEF in which every other net is special
wiring, the router runs on it in a session of its own, and the new wires are copied back into
the database. Nets of the start database are taken up only where a marker leaves no other way,
and clock nets never. A trial on a copy of the routed base database (eight buffers and two
flops added by ``eco/route_trial.tcl`` of that commit, and the 76 spare groups) routed 103 nets in 738 s with no marker left by
the router: 10 reconnected nets of the start and 9 neighbours taken up at markers, of them two
clock leaves, which led to the rule that clock nets are held. The DRC of that trial was not
checked.

Frozen items on the placed ECO
==============================

A trial of signoff's frozen check on the placed database of ``k2-rc-place2`` against the
signed-off 1.0 database (a scratch configuration adding ``[frozen]`` with keep = ports,
placement, clock_tree, pins, pin_order and outline; not committed)::

    FAIL  frozen       4 of 6 items passed, 82 s
            fail placement: 427 changes: _075867_ (removed), _075868_ (removed), _075930_ (removed), _075931_ (removed), _075980_ (removed) and 422 more
            fail clock_tree: 203 changes: _114981_ (was ICGx1_ASAP7_75t_R on clkbuf_1_0__f_apb_clk.Y at 5.076 24.84 R0, is on clkbuf_1_0__f_apb_clk.Y at 5.076 24.84 R0), clkbuf_0__059767_ (removed), clkbuf_1_0__f__059767_ (removed), clkbuf_1_1__f__059767_ (removed), eco_cell_116383 (added) and 198 more

Figures: 2,942 cells added, 427 removed, none resized or moved. Ports, pins, pin order and the
outline are kept. The placement item fails on exactly the 427 swept gates, which the ECO's
``[frozen]`` table must list under ``except``. The clock-tree item fails on more than the new
flops: the 22 APB registers whose enable the patch changes were moved to a new clock gate, so
the 1.0 gate that clocked them lost its sinks and its subtree was swept. The plan keeps the
clock tree except for new flops, so the logic stage must keep such a gate and rewire its enable
instead. The logic stage now does so. When a clock gate of the resynthesis clocks the registers of one
1.0 gate (new registers may join them), the 1.0 gate and its subtree stay, and only its enable
pin is rewired to the new enable logic. Run ``k2-rc-place3``, the logic stage and placement
again with that change, on scratch copies of the same databases:

.. list-table::
   :header-rows: 1

   * - figure
     - ``k2-rc-place2``
     - ``k2-rc-place3``
   * - cells added (with spares)
     - 2,942
     - 2,941
   * - cells removed (swept)
     - 427
     - 443
   * - cells moved or resized
     - 0
     - 0
   * - nets to route
     - 4,031
     - 4,023
   * - clock-tree changes
     - 203
     - 176

The 176 clock-tree changes are the new flops (32 of ``CNT_BUFFER_FAULTS`` with their new gate,
64 of ``beat7_share_q`` on leaves of the existing gate, three single flops) and the 76 spare
flops, whose clock is tied. The 16 further swept gates are the old enable logic of the kept
gate. equiv, rtl (658 of 30,076 points on random runs) and structure pass, and ``--check``
gives the figures above. The ``[frozen]`` table with its except lists and the goals are still
to come.

Routing of the full patch (stopped)
===================================

Run ``k2-rc-route1`` (``make eco-read-check`` on the placement of ``k2-rc-place2``, four router
sessions at a time with three threads each) was stopped in its fourth attempt, since it did not
converge::

    ECO route, attempt 1: 4031 nets to route in 11 windows, wires of 1773 taken up
    ECO route, attempt 1, window 1 of 11: 1624 nets, (91.8, 50.4) to (219.6, 138.9), routed in 2119 s, 2091 markers left
    ECO route, attempt 1, window 3 of 11: 557 nets, (161.9, 50.4) to (214.7, 131.6), routed in 853 s, 586 markers left
    ECO route, attempt 1: 1148 nets at markers to route again, 517 of them held so far
    ECO route, attempt 2, window 2 of 8: 826 nets, (100.6, 16.6) to (214.8, 152.9), routed in 1788 s, 1357 markers left
    ECO route, attempt 2: 687 nets at markers to route again, 125 of them held so far
    ECO route, attempt 3, window 2 of 5: 520 nets, (100.6, 16.6) to (214.8, 152.9), routed in 1908 s, 2498 markers left
    ECO route, attempt 3, window 3 of 5: 63 nets, (148.7, 63.3) to (219.6, 129.5), routed in 935 s, 772 markers left
    ECO route, attempt 3: 984 nets at markers to route again, 205 of them held so far

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed
     - windows
     - nets at markers after it
     - start nets taken up so far
   * - 1
     - 4,031
     - 11
     - 1,148
     - 517
   * - 2
     - 1,148
     - 8
     - 687
     - 642
   * - 3
     - 687
     - 5
     - 984
     - 847

Outside the receive side every window ended with at most 172 markers. The receive side (x
from about 92 to 220 um) held most of the patch's nets, because the new leaf gates of the
residue tree and the record term sit there among the 1.0 logic that is densest, and its windows
ended each attempt with 1,357 to 2,498 markers. Two causes are visible in the log. The windows
of one attempt overlap (window 3 of attempts 1 and 3 lies inside window 1 or 2), and windows
that run side by side from the same DEF do not see each other's new wires, so they clash where
they overlap and the next attempt has to route those nets again. And the held wires leave too
little room on the receive side, so each attempt took up more start nets and made new markers.
Next: windows of one attempt that do not overlap (or overlapping windows in sequence), the
start nets of the receive side's densest region taken up from the first attempt, and fewer
cells in the patch (the 18 copied record-term inputs). No DRC, timing or nets-rerouted figure
of the routed ECO exists yet.

Routing by the detailed router's own incremental mode
=====================================================

The detailed router of the installed OpenROAD keeps every net that already has wires in its
first passes (ripup mode INCR while any net has initial routing) and routes only the nets
without wires among them. Later passes mend markers and may reroute the nets at them. That is
what the ECO needs, so ``eco/route.tcl`` now takes up the wires of the patch's nets, routes the
block globally (the global router routes only the nets without wires, 4,023 here, in 9 s, and
takes the other wires as blockages), and runs ``detailed_route`` on the whole block with
eight threads. A pin without access point would stop it, and ``make`` then runs the stage again
with the wires around that pin taken up, as in the release 1.0 ECO. The windowed route with
held wires and its helper scripts are removed.

Run ``k2-rc-route2`` (``make eco-read-check`` on the placement of the logic stage with the
clock-gate fix, 2,941 cells added, 443 swept, 4,023 nets to route):

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
     - time
   * - 0 (new nets only)
     - 10,436
     - 17 min
   * - 1
     - 1,454
     - 19 min
   * - 2
     - 1,025
     - 9 min
   * - 3
     - 113
     - 6 min
   * - 4
     - 5
     - 1 min
   * - 5
     - 0
     - 12 s

Detailed routing took 53 minutes (3,352 s with the pin access), peak memory 32.6 GB, no
antenna violation. Against the signed-off 1.0 database (``eco/compare.py``): 2,941 cells
added, 443 removed, none resized or moved, 2,257 new nets, 1,766 reconnected nets and 2,516
nets of the 1.0 database whose wires changed (the reconnected ones and 750 neighbours), 207
of them clock nets.

Timing on the flow's extraction (``eco/timing.tcl``) failed badly: setup at the slow corner
-3,587 ps on ``u_rx_path.u_correct.share_q``, hold at the fast corner -1.6 ps on
``response_data[21]`` of the link registers (the new status bit), and slews up to 6.4 ns.
The worst path, read on the placed patch with placement estimates::

    u_tx_path.u_link_state.link_state[1]$_SDFF_PN0_/QN   511.7
    ... seven gates of the forwarding decision ...
    _094914_/Y (OA21x2)                                  936.9
    _094916_/Y (INVx1, fanout 259, 297 fF)              2458.2
    eco_cell_098832/Y (AND2x2)                          3816.0
    eco_cell_098833_complement/Y (XOR2x2)               3874.0
    six XNOR2 levels of the residue tree                4274.2  share_q[191]/D, required 1247.3

Two causes. The logic patch comes from the synthesis netlist, which has no buffering, so the
delivery decision drives 259 gates from one INVx1: the ECO needs a repair of slew, capacitance
and timing on the patch before it is routed, which ``eco/repair.tcl`` now does on the placed
patch with every other cell and net of the block held. And even with that fanout buffered the
path cannot meet 1 GHz: the decision of a bypass start is ready only at about 940 ps (the
specification already notes that it is too late in the cycle for the macro read), and the
design put it at the tree's input, with the whole tree behind it, about 200 ps short on this
estimate. The plan's fallback for this case is a second tree for the read data. The tree is
linear, so the share of the corrected beat is the share of the error pattern plus the share of
the read data, and the decision then gates only the read tree's 64-bit slice shares, one AND
and one XOR ahead of the share registers. The RTL patch is changed so, and the 1.0 tree stays
on the error pattern as it was. This routed database was kept aside and is not released.

Repair before the route, and the read share registered
======================================================

``eco/repair.tcl`` runs on the placed patch with placement estimates. Every net of the block
that the patch does not change is dont_touch, so the resizer buffers and sizes only the patch's
nets and gates. The block's cells on those nets stay free, because the resizer cannot buffer a
net with a dont_touch load (RSZ-3006 in the first trial). A block cell that it resizes keeps the
new size only if it is a threshold-voltage swap (same footprint, pins and wires) or if the
larger cell fits at its own origin into free sites, in which case its nets are routed again;
every other resize is set back. After that, gates on paths under the flow's setup margin, of the
block or of the patch, move to the super-low threshold of the same footprint, and hold is
repaired last.

With the read tree's shares gated just ahead of the share registers (commit ``52e039f``), the
logic stage added 6,882 cells and swept 2,190, because the resynthesis folds the gating into the
error pattern's tree, so the logic stage found no old net for the sum and copied the tree anew.
Its repair trials, worst setup slack on placement estimates at the slow corner:

.. list-table::
   :header-rows: 1

   * - run
     - block cells on patch nets
     - worst setup
   * - ``k2-rc-repair1``
     - held (dont_touch)
     - -63 ps
   * - ``k2-rc-repair2``
     - free, threshold swaps kept, other resizes set back
     - -87 ps
   * - ``k2-rc-repair3``
     - free, swaps and resizes in place kept (2 of 6)
     - -78 ps

The path was the decision of a bypass start (``expected_spec_q`` through seven 1.0 gates to
``_094916_``, an INVx1 of the block at about 990 ps) and then a chain of eight buffers to the
256 gates at the share registers, spread over the receive side (about 250 ps). The resizer
needed larger 1.0 gates on the decision, which have no room. So the read tree's summed share
is now registered (``read_share_q``, 64 flops, with ``read_deliver_q``), and the registered
decision gates it into the sum that the residue register takes, one cycle later and with no
change of latency. The share registers and their tree stay exactly as in 1.0.

Run ``k2-rc-repair4`` (that patch, ``k2-rc-bench13`` on the RTL): the logic stage added 6,012
cells and swept 1,132 (164 new registers), placement added 6,772 cells with the spares, and the
repair left -10.6 ps on placement estimates, on the record's CRC term: the logic stage puts the
forwarding decision's multiplexer at the leaf of the 1.0 term tree where the arrival residue
entered, six XNOR levels ahead of ``staged_record_q``. The threshold-voltage pass above was added
for that path.

With the threshold pass (commit ``79c9165``) the repaired patch read +21.4 ps setup and +6.0 ps
hold on placement estimates (run ``k2-rc-repair5``), with 160 threshold swaps by the resizer
and 174 by the pass, four block cells grown in place and 8,167 nets to route.

Run ``k2-rc-route3`` routed that patch and was stopped in the global route. The global router
needed its extra rounds against overflow (2,471 overflowing edges after ten, though it sees only
the patch's nets), and the patch's nets took 370 mm of global wire, against 101 mm for the 4,023
nets of ``k2-rc-route2`` and 598 mm for the whole 1.0 block. The placement was the cause:
``eco/place.tcl`` put each new cell at the mean of its placed neighbours and legalised it, which
spread the read tree's gates over the receive side (178 mm of half-perimeter wire on the changed
nets). A global placement of the new cells alone, with every block cell locked and the seeds as
its start, gave 99 mm at a target density of 0.95 and 81 mm at 0.5, with a 0% rise at
legalisation (scratch trials on the same logic stage). ``eco/place.tcl`` now places so at 0.5.

The first complete ECO database (run k2-rc-route4)
==================================================

``make eco-read-check`` at commit ``8784a41`` rebuilt the chain from the logic stage: logic
patch (6,012 cells, 1,132 swept), placement with the global placement of the new cells
(``k2-rc-place5``: 6,772 cells with the spares, 7,995 nets), repair (``k2-rc-repair6``: 90
buffers for slew, 11 for hold, 161 threshold swaps by the resizer and 136 by the pass, no block
cell grown or moved; +32.4 ps setup and +7.4 ps hold on placement estimates) and the route of
8,109 nets. The first routing attempt stopped in pass 2 on a pin without access point
(``u_rx_path.u_correct.corrected_q[14]/SI``, DRT-1231); the second, with the wires around that
pin taken up too (8,153 nets), routed to zero markers:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
   * - 0 (new nets only)
     - 9,990
   * - 1
     - 1,343
   * - 2
     - 1,023
   * - 4
     - 5
   * - 5
     - 0

Detailed routing took 64 minutes in the second attempt (3,843 s), after 35 in the first. Against
the signed-off 1.0 database (``eco/compare.py``): 6,886 cells added, 1,132 removed, 286 resized
(threshold swaps), none moved; 6,202 new nets, 1,907 reconnected, and 2,707 nets of the 1.0
database whose wires changed, 218 of them clock nets. The frozen check of the sign-off
(``signoff run signoff/misti_fec_eco.toml --only frozen``) passed ports, netlist-free items,
placement (with the 1,132 swept gates excepted), pins, pin order and outline, and failed the
clock tree on 21 changes: clock buffers of the 1.0 tree (``clkbuf_0_link_clk`` among them) moved
from the low to the super-low threshold. The threshold pass of ``eco/repair.tcl`` takes every
gate on a path under the margin, and a path's clock network is part of it. Its figures:
cells_added 6,886, cells_removed 1,132, cells_resized 286, cells_moved 0, nets_rerouted 10,025
(new nets included).

Timing on the flow's extraction (``eco/timing.tcl``) misses:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - where
   * - setup, slow corner
     - -131.2 ps (link_clk), +4,524 ps (apb_clk)
     - ``read_share_q``, the new read tree
   * - hold, fast corner
     - -2.5 ps (link_clk), +9.0 ps (apb_clk)
     - ``u_rx_path.u_correct.roots_q[3]/SI``, a scan path of the block
   * - slew
     - 416 ps against 320 ps
     - the 32 clock pins of ``CNT_BUFFER_FAULTS`` behind their new clock gate, and 17 pins of
       the read tree

The worst path runs from the clock of receive macro 0 (read data at 477 ps) through eight
XNOR2x2 gates of the read tree to ``read_share_q[19]`` at 1,365 ps. The first three gates drive
22 to 34 fF with slews of 190 to 213 ps, so the tree's wires are long for their regular-threshold
drivers; placement estimates had read +32 ps for it. The new clock gate of ``CNT_BUFFER_FAULTS``
drives its 32 registers with no tree, since the repair leaves clock nets alone.

Next, on this database: a repair on its own extraction that sizes and buffers the read tree and
gives the new clock gate's net a buffer (``eco/repair.tcl`` read placement estimates only), with
the threshold pass kept off the clock network, then the route of the changed nets and the whole
sign-off. The [frozen] table and the goals are to be set again from that patch.

Sign-off's timing and electrical checks on that database (run ``k2-rc-signoff1``,
``signoff run signoff/misti_fec_eco.toml --only slack,clocks,electrical -j 6`` at commit
``12b7f1a`` on the build of ``k2-rc-route4``)::

    FAIL  electrical   16 of 19 items passed, 213 s
            fail slew/func/SS: 44 pins over; worst u_regfile.u_link_registers.counter_q[10][6]$_SDFFCE_PN0P_/CLK 0.4165 ns (at most 0.32)
    FAIL  slack        58 of 63 items passed, 214 s
            fail setup/func/SS: -0.13115 ns (at least 0), u_rx_path.u_buffer.g_macro[0].u_ram.u_macro/rdata_out[58] to u_rx_path.u_correct.read_share_q[19]$_DFFE_PP_/D; 17 of 19493 endpoints miss, by 0.7785 ns in all
            fail hold/func/FF: -0.009081 ns (at least 0), scan_in[5] to u_rx_path.u_correct.roots_q[3]$_DFFE_PP_/SI; 1 of 19465 endpoints miss, by 0.009081 ns in all

The clocks check of the same run::

    FAIL  clocks       21 of 24 items passed, 967 s
            fail slew/func/TT: 267.39 ps (at most 60), u_regfile.u_link_registers.counter_q[10][6]$_SDFFCE_PN0P_/CLK; 76 of 9332 pins over

The same setup miss holds in bist and the same hold miss in shift and bist, and the same clock
slew miss in all three modes. Sign-off reads the
hold miss at -9.1 ps, against -2.5 ps on the flow's extraction; the path starts at the port
``scan_in[5]``. The other slack items (apb_clk, the shift mode's setup, the typical corner)
pass.

Clock leaves and the post-route threshold stage
-----------------------------------------------

The clock misses of ``k2-rc-signoff1`` were read on the database of ``k2-rc-route4`` with the
timer (``report_checks -path_delay min`` through the late capture clocks, net loads of the leaf
buffers). The logic stage hangs each new register on the nearest leaf of the 1.0 tree at its
seed point, and global placement then takes the registers away from it:

.. list-table::
   :header-rows: 1

   * - leaf
     - new sinks
     - what it does
   * - ``clkbuf_grt_5``
     - 14
     - 123 ps slew at the slow corner, 83 ps at the fast corner; the capture clock of the hold
       miss at ``roots_q[3]/SI`` comes through it late
   * - ``leaf_10`` of one counter gate
     - 14
     - 113 ps slew
   * - ``leaf_9`` of the same gate
     - 19 (43 sinks in all)
     - 83 ps slew
   * - the new gate of ``CNT_BUFFER_FAULTS``
     - 32 registers, no buffer
     - 416 ps slew

So the hold miss on the scan path is a clock miss and not a data miss. ``eco/clock_leaves.tcl``
(sourced by ``eco/repair.tcl``) now moves the new registers of a 1.0 leaf, unless there are two
or fewer and they lie inside the box of the leaf's 1.0 sinks, onto copies of that leaf's buffer
(same cell, fed from the same net, groups of at most 12 sinks within 30 um half-perimeter, split
at the median), and gives a new clock gate with more than ten sinks a root buffer and leaves of
at most ten, the shape of the 1.0 counter gates. The 1.0 leaves keep their cells, places and
1.0 sinks. The new buffers are listed as new clocked cells in the ``[frozen]`` table
(``eco/frozen_except.tcl`` regenerates it).

The setup miss on the read tree comes from routed wire that placement estimates cannot see.
``eco/post_route.tcl`` is a new stage after the route: it extracts the routed database, then
moves the regular- and low-threshold data gates of every path under the 20 ps margin to the
super-low threshold of the same footprint, round by round, and then slows data gates on paths
under 5 ps of hold by one step where setup keeps its floor. A threshold swap keeps the
footprint, pins and wires, so nothing is routed again. Clock-network cells, registers, macros
and spares are never swapped.

Tried on the database of ``k2-rc-route4`` (variant ``rc_post_test``, working tree of
``76e0d3f``): the setup part took the slow corner from -131.15 ps to +24.12 ps with 161 swaps,
TNS 0. Its first hold part took the flavours in the wrong order (regular to low is a faster cell)
and judged clock cells only by the nets' signal type: nine swaps, among them cells of the
test-mode clock path whose nets are not typed clock, left setup at -433 ps and hold at -8.2 ps.
The hold part now takes the flavours super-low to low to regular, keeps a swap only if the block's
worst setup stays at its floor and its worst hold slack does not fall, and leaves out every
instance on a net of the timer's clock network (``sta::find_all_clk_nets``). The corrected
stage has not been run on ``k2-rc-route4``.

Repair of the patch with the clock leaves (``make eco-repair``, 2 minutes 45 seconds): 26 leaf
copies and 5 buffers under new gates (31 clock buffers), 161 threshold swaps in the block pass
(none of a clock buffer) and 110 in the second, 5 hold buffers, no cell moved; worst setup on
placement estimates -5.5 ps at ``eval_crc_term[26]`` (every gate of the path already super-low;
launch clock 377 ps against 287 ps capture), hold +7.35 ps; 8,139 nets to route.

Run k2-rc-route5
----------------

``make eco-read-check`` at commit ``377ec1c`` (working tree equal to it), on a build folder
rebuilt from empty this session with ``make eco`` (release 1.0 and its ECO): logic, placement,
repair with the clock leaves, route, the post-route stage, report and GDS. The first route
attempt stopped after 45 minutes on ``DRT-1231`` at ``u_rx_path.u_correct.corrected_q[14]/SI``;
the second took the wires around that pin up too (8,183 nets, wires of 1,956 taken up) and
ended with zero markers, detailed route 3,520 s.

The post-route stage on the routed extraction::

    ECO post-route: before                      worst setup -163.26 ps, hold +4.04 ps, TNS -1,689.72 ps
    ECO post-route: setup round 1, 272 gates to the super-low threshold
    ECO post-route: after the setup swaps       worst setup -11.12 ps, TNS -28.27 ps
    ECO post-route: hold round 1, 2 gates one threshold slower
    ECO post-route: after                       worst setup -11.12 ps, hold +4.04 ps

The worst hold path is that of release 1.0 (``beat_q[216]`` to replay macro 7's write data,
+4.04 ps at the fast corner with the 8 ps uncertainty), so the scan-path hold miss of
``k2-rc-route4`` is gone with the clock leaves. Setup misses at ``eval_crc_term[26]`` (-11.12 ps;
``eval_crc_term[55]`` next). The path, read with ``report_checks -format full_clock_expanded``
on the repaired database: its launch clock comes through the seven delay buffers of the 1.0
tree (340.6 ps against 254.1 ps at the capture register), every data gate is super-low, and the
new delivery select ``eco_cell_064251`` drives its 41 loads through a serial chain of five
buffers (``load_slew13010`` to ``load_slew13006``, about 100 ps) that the repair's slew pass
built. A fanout tree in place of that chain is the next change; not made in this run.

Against the signed-off 1.0 database (``eco/compare.py`` on ``6_final.odb``): cells_added 6,911,
cells_removed 1,132, cells_resized 290, cells_moved 0, 6,227 new nets, 1,891 reconnected, and
70,007 nets of the 1.0 database whose wires changed (1,107 of them clock nets), against 2,707
in ``k2-rc-route4``. The route was given 8,183 nets; why the detailed router's later passes
changed the wires of so many more has not been read yet.

Sign-off's frozen check (``signoff run signoff/misti_fec_eco.toml --only frozen``, own output
folder)::

    PASS  frozen       7 of 7 items passed, 99 s
            note: placement: frozen.except allows 1132 changes
            note: clock_tree: frozen.except allows 272 changes

The clock tree item, which failed in ``k2-rc-route4``, passes.

Sign-off's slack and electrical checks on the same database (``signoff run
signoff/misti_fec_eco.toml --only slack,electrical -j 8``, own output folder, working tree of
``377ec1c`` with this record)::

    PASS  electrical   19 of 19 items passed, 211 s
    FAIL  slack        61 of 63 items passed, 212 s
            fail setup/func/SS: -0.011123 ns (at least 0), u_rx_path.u_control.expected_spec_q[0]$_SDFFE_PP0P_/QN to u_rx_path.u_control.eval_crc_term[26]$_DFFE_PP_/D; 3 of 19493 endpoints miss, by 0.02827 ns in all
            fail setup/bist/SS: -0.011123 ns (at least 0), u_rx_path.u_control.expected_spec_q[0]$_SDFFE_PP0P_/QN to u_rx_path.u_control.eval_crc_term[26]$_DFFE_PP_/D; 3 of 19528 endpoints miss, by 0.02827 ns in all
    figures: period_ns=1 setup_slack_ns=-0.011123 hold_slack_ns=0.004035

Hold passes in every mode (+4.0 ps, the figure of release 1.0), and the slew and capacitance
misses of ``k2-rc-signoff1`` are gone. The clocks check (clock-pin slew) was not run on this
database. The rest of the sign-off (equiv, rtl, gate-level simulation, DRC, LVS, drop, power,
goals) has not been run on it.

Fanout trees, extraction apart, run k2-rc-route6
------------------------------------------------

The machine was new again, so ``make eco`` rebuilt release 1.0 and its ECO from an empty build
folder first (about 3 hours; its ECO route stopped once on ``DRT-1231`` at
``u_tx_path.u_control.stage_frozen_q/SE`` and routed clean in the second attempt). Three
changes to the 1.1 stages, each from a cause read on ``k2-rc-route5``:

- The rerouted nets. ``eco/post_route.tcl`` extracted the routed database and then wrote it.
  A test on the rebuilt 1.0 base database, loaded, extracted and written again with nothing
  else done, gave 71,135 nets with other wire data by ``eco/compare.py`` (1,107 clock nets, the
  clock count of ``k2-rc-route5``): the extractor rewrites every routed net's wire in the
  session's database. The extraction now runs in a session of its own (``eco/extract.tcl``),
  which writes only the SPEF that the post-route stage reads.
- The setup miss. ``eco/fanout_trees.tcl``, sourced by ``eco/repair.tcl`` before its repair,
  puts every patch net of more than 24 loads on a tree of ``BUFx6f`` buffers, in as few groups
  of at most 16 loads within 40 um as the split allows, so that the repair's slew pass no
  longer builds serial chains on them. The delivery select ``eco_net_064251`` has 95 loads
  before any buffering (41 was the count behind the chain's first buffer). Trials of the
  repair on the 1.0 base database (not the ECO's start, so one more leaf copy): groups of 10
  by the clock leaves' median split gave 46 buffers on 7 nets and 6,928 cells added; groups of
  16, 22 buffers on 6 nets, 6,916; only the two nets over 48 loads, 12 buffers, 6,917 (the
  slew pass made up the difference). On the ECO's start, the median split gave 22 buffers and
  6,913 cells added, over the goal of 6,911; the split by the number of groups that each part
  needs gives 19 buffers and 6,911 (commit ``a2cd359``).
- The route's first attempt. The first attempts of ``k2-rc-route4`` and ``k2-rc-route5`` both
  stopped after 35 and 45 minutes on ``DRT-1231`` at ``u_rx_path.u_correct.corrected_q[14]/SI``.
  ``eco/route_blocked_pins.txt`` names that pin, so the wires around it are taken up from the
  first attempt.

Run ``k2-rc-route6``: ``make eco-read-check`` at commit ``a2cd359`` on the rebuilt 1.0
database. Repair (``make eco-repair``): 26 leaf copies and 5 buffers under new gates, 6 nets on
fanout trees with 19 buffers, worst setup on placement estimates +20.53 ps (``k2-rc-route5``:
-5.5 ps), hold +7.35 ps. Route in one attempt: 8,183 nets (wires of 1,956 taken up), zero
markers, detailed route 3,679 s. The post-route stage on its own extraction::

    ECO post-route: before                      worst setup -124.69 ps, hold +4.04 ps, TNS -1,463.21 ps
    ECO post-route: setup round 1, 339 gates to the super-low threshold
    ECO post-route: setup round 2, 7 gates to the super-low threshold
    ECO post-route: after the setup swaps       worst setup +20.76 ps, TNS 0
    ECO post-route: hold round 1, 2 gates one threshold slower
    ECO post-route: after                       worst setup +20.76 ps, hold +4.04 ps

Against the 1.0 database (``eco/compare.py`` on ``6_final.odb``): cells_added 6,911,
cells_removed 1,132, cells_resized 287, cells_moved 0, 6,227 new nets, 1,891 reconnected, and
2,709 nets of the 1.0 database whose wires changed (226 of them clock nets), against 70,007 in
``k2-rc-route5``.

Sign-off of the 1.1 database, run k2-rc-signoff2
------------------------------------------------

``make signoff-1.1 SIGNOFF_ARGS="-j 12"`` on the database of ``k2-rc-route6``, working tree of
``a2cd359`` (the first full sign-off run of ``misti_fec_eco``; not ``--record``, not a clean
checkout). From its log::

    PASS  lock, placement, size, structure, grid, equiv, crossings, frozen, design, parasitics,
          electrical, slack (63 of 63), corners, coverage, lvs, bench (16 of 16), routing, macros,
          clocks (24 of 24), constrained, exceptions, sdc, drc, mutants, goals (6 of 6)
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL at 1420.0 ns, link cycle 1420: APB read of 0x048 gets apb_pslverr
            (every other test fails on CNT_BUFFER_FAULTS reading -1, on both netlists)
    ERROR power        0 of 1 items passed: the workload test=workload fails on the final netlist
    ERROR ir           0 of 1 items passed: the same
    FAIL  rtl          5 of 6 items passed
            fail registers: 1 of 9514 registers' next states differ from the RTL: u_regfile.u_apb_slave.pslverr
    ERROR record       runs/signoff.csv has no row for misti_fec_eco (the run was not --record)
    SIGNOFF FAIL misti_fec_eco (not signed off): 25 passed; failed: gatesim, rtl, power, ir, record

Figures of the passing checks: setup +20.8 ps at the slow corner in func and bist (the margin
of +10 ps is met; release 1.0: +14.3 ps), hold +4.0 ps at the fast corner (as 1.0), clock-pin
slew 43.1 ps at TT (limit 60), port registers within 29.5 ps of the mean (limit 50), zero DRC
markers beyond the stock ones, LVS traced, equiv passes against ``files.synth``, frozen 7 of 7,
goals cells_added 6,911 (at most 6,911), cells_removed 1,132, cells_moved 0; sign-off's
nets_rerouted figure is 10,051 (new nets included; ``k2-rc-route4``: 10,025), cells_resized
287. Mutants: two survivors, both of release 1.0 (11 and 17).

The functional miss. The RTL check finds one register whose next state differs from the
patched RTL: the APB slave's ``pslverr``, whose read decode the RTL patch widens to word 18
(``CNT_BUFFER_FAULTS``, 0x048). The final netlist equals ``files.synth`` (equiv passes), so the
miss is in the logic patch (``eco/netlist_diff.py``), not in placement or routing: every
gate-level test of both netlists reads 0x048 with ``pslverr`` and fails. The 1.1 database is
therefore functionally wrong in one register and cannot be signed off; the power and drop
checks could not run, since their workload run fails on the netlist. The logic patch's own
input-by-input comparison (``make eco-logic-check``) did not catch it, and no gate-level run
of the 1.1 netlists had been made before this one.

Own checks in the same run, on the 1.1 database: SLVT 4.58% (4.63% without the spares; limit
32%), clock gating 93.19% (93.95% without the 76 spare flops; at least 90%), no replay-macro
enable at idle and none outside a write or replay cycle at partial load, power ratios idle
16.9% and partial load 37.2% of full load (6.118, 13.497 and 36.275 mW; limits 18% and 45%),
the four-state check passes, and all 9 scan chains shift 2,332 cycles without a miss (168
flops without a scan input and the 76 spare flops are outside the chains). The power-ratio
runs stop at the end of their steady windows, before the bench reads ``CNT_BUFFER_FAULTS``, so
they did not meet the miss. The hand-off views built from the 1.1 database (``make views-eco``)
pass all 21 of their checks. ``make ir-report-eco`` fails, as it must, with no drop report of
the sign-off run (``FAIL no build/signoff/misti_fec_eco/ir/VDD.log``), and ``make signoff-1.1``
ends with exit status 1.

Cause of the pslverr miss in the logic patch
--------------------------------------------

Read on the netlists of ``k2-rc-route6`` (not a flow run). A comparison of every register
input, macro input and output port of the patched 1.0 netlist with the resynthesis (ABC, with
registers as cut points matched by name; 20,438 pairs, one register matched by hand under its
other name ``g_solver[0].last1_q``/``g_solver[1]``) finds one pair that differs, the D input of
``u_regfile.u_apb_slave.pslverr``. Over all 2^21 values of its 21 inputs it differs on 12, every
one a read of word 18 (0x048) started while the link side is ready, where the patched D is 1.
A gate-level trace of the registers test on the sign-off's flat netlist, with a bound APB
monitor, shows the access forwarded correctly and ``pslverr_q`` set in the same cycle.

The input was correctly classed as changed; its new gates were built wrongly. ``Patch.available``
in ``eco/netlist_diff.py`` took a 1.0 net as a copy of a new net when the two agreed on the
2,048 random words of the simulation, with no proof. The copied gates of ``pslverr`` thus read
two 1.0 access-decode nets that still take words 8 to 17; they differ from the new nets on 15
of 2^18 and 3 of 2^17 input values, which random words almost never reach. The script's own
``--check`` mode does report ``pslverr`` D as not proved equal (and exits 1), but the flow's
rule runs the script without it, and ``make eco-logic-check`` had not been run on this patch.

Fix (``eco/netlist_diff.py``, in the commit that adds this section): ``Patch.available`` no longer matches a net on simulation
alone; such nets are left to ``prove_needed``, which matches them only after an ABC proof and
otherwise copies their gates. The script so changed, run with the flow's command line (3 min 42 s,
4.1 GB), gives 6,164 new gates in place of 5,848 and a patched netlist of 69,418 cells in place
of 69,268; 114 new nets proved equal to 1.0 nets in place of 2. Of the 32 nets that had matched
on simulation alone, 5 really differ (all in the APB access decode) and 27 are equal but not
proved within ``prove_needed``'s limits, so their gates are copied: most of the 316 extra gates.
The regenerated netlist is equal to the resynthesis in all 20,438 pairs by the same comparison,
and a gate-level bench of it (flattened by yosys with the SS Liberty, the clock gate and macros
as black boxes, built with sign-off's Verilator command) passes all 12 tests at seed 1; the same
flattening of the old patched netlist fails as sign-off's run did. Not run: sign-off's own
converter on the new netlist, seeds 2, 3 and all-ones, the fixed script's ``--check`` mode, and
anything after the patch (logic stage, placement, route).

Consequences for the ECO: the logic stage and everything after it must run again. The goal
``cells_added`` (at most 6,911) was set from the faulty patch and is met with no room; a patch
with 316 more gates will not meet it unless the 27 unproved nets are proved (a stronger proof
there, decision diagrams or no cap of 16 leftovers for ``iprove``, has not been tried). The goal
is not widened. The script still takes whole register inputs as unchanged on simulation alone
in ``Patch.same`` (81 inputs of ``u_tx_path.u_encoder.remainder_q`` in this patch; all of them
proved equal by the comparison above, but the path is open).
