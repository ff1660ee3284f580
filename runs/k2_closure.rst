Closure of the sign-off misses
==============================

Run ``k2-signoff2`` left five misses: idle power, static drop on VSS, setup by 1.4 ps at one
encoder endpoint, slew on scan nets, and the record. Each class is taken here at its cause, and
every fix goes into one rebuild.

Clock tree
----------

The tree builder chose BUFx16f as its sink buffer, since none was given, so every leaf and level
of the tree of ``k2-flow2`` was a BUFx16f (825 of them)::

    [INFO CTS-0050] Root buffer is BUFx16f_ASAP7_75t_L.
    [INFO CTS-0051] Sink buffer is BUFx16f_ASAP7_75t_L.

Runs ``k2-cts-a`` to ``k2-cts-c`` (commit ``91124cc``, tree settings on the command line) built the
tree again on the placed database of ``k2-flow2``
(same netlist, same post-tree script), with the sink buffer named and smaller trunk buffers. Power
is from ``scripts/check_power_ratio`` on each tree database, with placement parasitics and the
gate-level activity of the ``k2-flow2`` final netlist, so the tree's new buffers take their
activity from the clock and gate enables. Hold buffers are those of the post-tree repair.

.. list-table::
   :header-rows: 1

   * - run
     - leaf buffer, sinks, diameter
     - trunk
     - clock group at idle
     - idle / full load
     - hold buffers
   * - ``k2-flow2``
     - BUFx16f, 30, 30 um
     - BUFx16f
     - 2.75 mW
     - 21.2%
     - 2,224
   * - ``k2-cts-a``
     - BUFx4, 16, 30 um
     - BUFx12f to BUFx4
     - 2.05 mW
     - 20.0%
     - 2,728
   * - ``k2-cts-b``
     - BUFx6f, 24, 40 um
     - BUFx12f to BUFx6f
     - 2.06 mW
     - 20.0%
     - 2,880
   * - ``k2-cts-c``
     - BUFx4, automatic
     - BUFx8, BUFx4
     - 2.74 mW
     - 20.6%
     - 3,308

The smaller trees save 0.7 mW at idle and 1.2 mW at full load. ``k2-cts-a`` and ``k2-cts-b`` are
equal on power. The BUFx4 leaves of ``k2-cts-a`` made the clock-gate enable paths 40 ps worse
before repair (-211 against -173 ps) and setup repair took three times as many moves, so the
flow takes ``k2-cts-b``. Automatic clustering (``k2-cts-c``) gave many more buffers and no saving.
The tree alone leaves idle at 20%, so the beat registers' loads are the larger share of the fix.

In ``k2-cts-b`` no gated tree of 200 registers or more lands 20 ps after the mean, so the
post-tree script of ``flow/cts_post.tcl`` moves no clock gate, and no delay buffer stands ahead of
the ungated register tree for it to take out. On the lane-wise netlist (run ``k2-flow3``) the
picture changed. The input register's lane gates have 32 registers each, and three of its lanes
landed 30 to 36 ps after the mean at the slow corner, outside the port band. A late gate whose
registers are mostly port registers now moves up a level like the large ones, and the tree step
moved seven lane gates and took out one delay buffer::

    Clock gate _115016_ (32 registers, +34.2 ps) moved from clkbuf_leaf_19_link_clk to delaynet_16_link_clk
    Delay buffer delaybuf_38_link_clk taken out ahead of clkbuf_regs_0_link_clk

With placement parasitics the PHY port registers then lie within -6.9 to +21.9 ps of the mean and
the fabric ones within -8.6 to +18.9 ps, at both corners.

The sink and trunk buffers are now sized, but each subtree's root takes the root buffer, so
357 BUFx16f remain at the roots of the gated subtrees. Naming BUFx8 as the tree buffer
(``k2-cts-d``) changed nothing there, and a BUFx12f root (``k2-cts-f``) took the clock group at
idle from 2.06 to 1.98 mW and the hold buffers from 2,880 to 2,673 on the same placement. That
came after the build below had been started, and is the next step for the tree.

Lane-wise beat registers
------------------------

The idle power of the final netlist of ``k2-flow2`` was 21.8% of full load, against a limit of
18%. About 2.1 mW of it went to four 256-bit registers that loaded on every beat, null flits
included, and to their gated clock subtrees: the receive input register (``beat_data``), the
transmit output register (``phy_tx_data``), the arrival CRC slice shares and the syndrome
accumulators. During the zero beats 0 to 6 of a null flit they loaded zeros over zeros.

Commit ``d9489d5`` gives each of them an enable per lane that is off when the lane is zero and
stays zero: ``valid && (|next_lane || |lane)``. The lanes are 32 bits for the two plain
registers, one 64-bit slice for the CRC shares and one codeword (four syndromes) for the
accumulators. This is exact for every register, because the CRC share and the Horner step are
linear, so a zero input over a zero state gives zero. The transmit enable looks at the sources
of the output multiplexer (beat 7, the delay line) rather than at its output.

Commit ``1a2510b`` answers the setup miss of ``k2-signoff2`` (-1.4 ps, ``stage_kind_q[2]`` to
``remainder_q[12]``). The payload stage's next state is now computed on its own, and the same
logic loads a copy of the replay select for each 32-bit lane of the payload multiplexer and of
the encoder's valid and first-beat decode for each codeword. Yosys merges identical flops, so
each copy is an ``always_ff`` of its own with the ``keep`` attribute. A ``keep`` on the signal
alone did not stop the merge in a trial synthesis.

Run ``k2-lanes``: ``make synth`` at ``1a2510b`` with the flow's own script, against the netlist of
``k2-flow2``::

    64420 1.61E+04 cells
     9181  2677.18   DFFHQNx1_ASAP7_75t_L
       95   24.932   ICGx1_ASAP7_75t_R
    Chip area for module '\misti_fec': 16107.009980

.. list-table::
   :header-rows: 1

   * - quantity
     - k2-flow2
     - 1a2510b
   * - cells (with the 12 macros)
     - 63,772
     - 64,420
   * - flops
     - 9,165
     - 9,185
   * - clock gates
     - 71
     - 95
   * - flops behind a clock gate
     - 8,622 (94.1%)
     - 8,622 (93.9%)
   * - chip area (um2, with the macros)
     - 16,056.9
     - 16,107.0
   * - gates on the four beat registers
     - 4 (three of 256 flops, one of 128)
     - 24 (8 + 8 lanes of 32, 4 slices of 64, 4 codewords of 32)
   * - gates on the encoder remainder
     - 1 (shared with the transmit beat register, 384 flops)
     - 4 (one per codeword) and one of 256 for the beat register
   * - worst path into ``remainder_q`` (ideal clocks, no wires)
     - 658 ps from ``stage_kind_q[2]``
     - 609 ps from ``beat_replay[2]``

The 20 new flops are the copies (8 select, 3 x 4 encoder), and each lane enable became a clock gate
of its own. ``clockgate`` needed no change. In OpenSTA on the synthesized netlist, with ideal
clocks at the slow corner, the new gate enables arrive at 100 ps (encoder codewords), 247 to 305 ps
(transmit output), 392 ps (syndromes), 313 to 458 ps (CRC slices, the latest through the
``beat_last`` decode) and 500 to 559 ps (receive input, of which 350 ps is the input delay). The
latest gate enable of the old netlist arrives at 588 ps, so none of the new ones is the worst.

The functional checks on ``1a2510b``, ``signoff run --only lock,design,bench,mutants,coverage``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        16 of 16 items passed, 176 s
    PASS  coverage     3 of 3 items passed, 190 s
    PASS  mutants      2 of 2 items passed, 608 s

The unchanged RTL (``91124cc``) was run the same way for comparison and gave the same figures as
``k2-signoff2``. Its lock check was not applicable in the exported tree::

    PASS  design       14 of 14 items passed, 17 s
    PASS  bench        16 of 16 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 181 s
    PASS  mutants      2 of 2 items passed, 531 s

.. list-table::
   :header-rows: 1

   * - figure
     - 91124cc
     - 1a2510b
   * - line coverage
     - 1,051 of 1,051
     - 1,077 of 1,077
   * - branch coverage
     - 602 of 604
     - 610 of 612
   * - mutants caught, all modules
     - 29 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 17 of 20

The two branches not reached are the same in both. Both new mutants in the changed logic were
caught (``!beat_first[c]`` inverted in the encoder, and ``stage_kind_d[0]`` stuck at 0 in the
encoder's offer copy). The survivors lie outside it. The replay RAM's ``command_check_q`` stuck
at 1 and the link state's ``state_q[1]`` inverted in ``take_tag_d`` were proved equivalent on
``91124cc``, and on the new RTL their proofs did not finish within the prover's limit. The
transmit CRC's ``slice_valid_q`` stuck at 1 as the load condition of ``state_q`` is new to the
draw, and its proof did not finish either. A second mutants run on ``1a2510b`` left the same six
survivors. The framing counter survivor (``in_flit_q`` stuck at 1) and the two RAM enable
survivors are as before.

The RTL was also compared with that of ``91124cc`` in Yosys (``equiv_make``, ``equiv_simple -seq
2``, ``equiv_induct``, with the replay macros cut out). ``misti_tx_path`` proves equivalent with
10,824 of 10,824 signals, and the receive framing, arrival CRC and syndrome modules prove with
1,037, 837 and 1,665. The same script finds 512 unproven signals when the framing enable drops
its register term, and 768 when the select copy is loaded from ``stage_kind_q`` instead of its
next state.

Not checked yet: idle power and timing need a new build from floorplan to GDS, and gate-level
simulation and the sign-off equivalence check were not part of this run. The enable arrival
times above have no clock tree, and an ICG's clock arrives earlier than its flops' clock, so the
enables must be checked again after the tree.

Setup margin
------------

The flow repaired setup to zero slack on estimated parasitics (``SETUP_SLACK_MARGIN = 0``), so
the routed block landed on either side of zero: +0.4 ps after global route in ``k2-grt2`` and
-1.4 ps at the same kind of endpoint in ``k2-signoff2``. The margin is now 20 ps at the tree and
at global route, which covers that gap with room for the router's detours, and the ECO repairs
on the routed block's extraction with 15 ps. The endpoint itself is fixed in the RTL (section
"Lane-wise beat registers" below): no single control flop drives the 256-bit select and the
whole remainder any more.

.. list-table::
   :header-rows: 1

   * - figure
     - ``k2-flow2`` / ``k2-signoff2``
     - ``k2-flow3`` / ``k2-signoff3``
   * - setup after the tree, estimated
     - +0.7 ps
     - +21.2 ps
   * - setup after global route, estimated
     - +0.4 ps
     - +21.5 ps
   * - setup at sign-off, slow corner, func and bist
     - -1.4 ps
     - +32.6 ps


Scan-enable tree
----------------

Timing-driven placement buffered the enable's 9,200 pins itself, into nets of up to 70 pins
(``place*`` buffers up to BUFx10), and the scan reorder after the tree restitched the scan data
nets after the last slew repair. Routed, eight pins at SS and 28 at FF ended up to 0.329 ns
against 0.32 ns. Three changes:

* ``flow/scan_enable_tree.tcl``, run after the chains are stitched, takes out those buffers and
  hangs every enable pin on a BUFx4f leaf of at most 24 pins in an 18 um bin, the leaves on 24
  BUFx8 region buffers of 40 um, and those on the port's own buffer::

      Scan enable: 9276 pins on 424 leaves and 24 regional buffers

* ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20% for every repair_design of the flow (placement and
  global route).
* The reorder's nets get that repair at global route. A repair_design in the tree step itself,
  right after the reorder, stopped on a pin that the reorder had taken away (``ORD-2018``), so it
  was left out there.

.. list-table::
   :header-rows: 1

   * - figure
     - ``k2-signoff2``
     - ``k2-signoff3``
   * - largest scan-enable net
     - 70 pins (placement's buffers)
     - 24 pins (leaf)
   * - slew over the Liberty limit, every corner
     - 8 pins at SS, 28 at FF, up to 0.329 ns
     - none
   * - scan shift simulation, 9 chains
     - pass (9,161 flops)
     - pass (9,181 flops)

ECO stage
---------

The ECO of ``k2-flow2`` (24 to 26 cells changed, 19 slew buffers on 11 nets, setup and hold
resizes, wires of about 1,000 nets taken up) ran three ways. The router's log gives the cause of
the whole-block reroute:

.. list-table::
   :header-rows: 1

   * - attempt
     - router's first pass
     - result
   * - one session, ``pin_access`` then ``detailed_route``
     - stopped after 4 minutes with ``DRT-1231`` on ``eval_crc_term[7]/SE``
     - the retry in the same session read all 664,022 guides, assigned 520,000 tracks and
       left 13,985 markers at 20%: the whole block again, stopped
   * - fresh session (``k2-eco2``), nets around that pin taken up as well
     - 26 minutes at six threads, 31 GB, 2,923 markers
     - 433 markers at 70% of the first iteration, stopped to free the machine for the main route

After the error, the next ``detailed_route`` in the same session treated every net as new (all
guides read, a full track assignment, the marker count of a first route). The flow's own antenna repair calls the router a second time without an error
in between, so it keeps the routes. In a fresh session the routes are kept, but the first pass
still visits the whole block, as it does after each antenna repair. ``flow/eco.tcl`` therefore
writes the blocked pin to a file and ends, and the Makefile starts the next attempt afresh (up to
four). The fresh ``pin_access`` call is gone. An ECO that changes nothing keeps the routed block
as it is, and the repairs only resize or add cells, since pin swaps, clones and removed buffers
change nets on cells that the reroute would not take up.

Build with every fix
--------------------

Run ``k2-flow3``: ``make cts``, then global and detailed route, from synthesis in an empty build
folder, at commit ``868b434`` (lane-wise RTL, sized tree, scan-enable tree, margins), eight
threads. The tree step was run again twice before global route, once for the lane-gate move and
the output buffers (``8689d16``), and once from global placement after the scan-enable tree's
buffers and nets got different names (``868b434``). Placement and tree came out identical.

.. list-table::
   :header-rows: 1

   * - stage
     - ``k2-flow2``
     - ``k2-flow3``
   * - clock tree: BUFx16f / smaller tree buffers
     - 825 / 0
     - 553 / 393
   * - hold buffers after the tree, after global route
     - 2,224, 135
     - 2,866, 95
   * - setup after the tree, after global route (ps, estimated)
     - +0.7, +0.4
     - +21.2, +21.5
   * - slew repair at global route (20% margin)
     - n/a
     - 210 buffers on 77 nets
   * - global route overflow, usage
     - 0
     - 0, 24.8%
   * - detailed route
     - 62 min, 14,300 markers first
     - 81 min, 15,391 markers after the first pass, 0 after the fifth
   * - idle power on the tree database (placement parasitics)
     - 21.2%
     - 16.3% (5.64 of 34.54 mW), partial 36.2%

The first pass of the detailed router took 30 minutes against 17, with the same global-route
adjustments and a similar marker count. The cause was not looked into.

The ``ir`` check cannot judge the grid before routing: on the global-route database it stopped
with "extraction found no routed net". The grid was therefore judged on the routed block only.

ECO on the routed block
-----------------------

Run ``k2-eco3`` (commit ``b1c5191``): ``flow/eco.tcl`` on ``k2-drt3`` with its extracted SPEF,
margins of 15 ps for setup, 5 ps for hold and 10% for slew and capacitance::

    worst slack max 32.6066
    worst slack min 3.8193
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    ECO: 2 cells new or resized
    ECO: wires of 83 nets taken up

The router's first pass took 24 minutes and left 667 markers, the second 25 minutes and 501,
and the run was stopped in the third. In the meantime a trial sign-off of the same routed block
before the ECO (``k2-signoff3-trial``, the sign-off configuration with the base database's
paths, stopped after the timing checks to free memory for the router) passed setup, hold and
slew in every mode and corner. Its worst hold was +3.8 ps at the fast corner, the same endpoint
and figure that the ECO read, so the ECO's 5 ps hold margin and 10% slew margin had taken two
cells that sign-off passes, at the price of a reroute that would not have finished in time for
a full sign-off in this session. Slew, capacitance and hold are now repaired to their limits
and setup keeps 15 ps (commit ``9d56ccd``). The hold margin at the fast corner is therefore
+3.8 ps at sign-off, less than the 5 ps that the flow aims for.

Run ``k2-eco4`` (commit ``9d56ccd``): the same ECO with those margins changed nothing, kept the
routes, refilled the block and wrote its report, SPEF and GDS in 9 minutes::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    ECO: 0 cells new or resized
    ECO: nothing to reroute

The reroute of an ECO that does change cells was therefore not seen to converge on this block,
and it stays the weak point of the stage: each attempt costs at least two full-block router
passes of about 25 minutes.

Sign-off of the final database
------------------------------

Run ``k2-signoff3``: ``signoff run signoff/misti_fec.toml --record -j 10`` at commit ``9d56ccd``
on the database of ``k2-eco4``, 35 minutes::

    FAIL  electrical   19 of 20 items passed
            fail pending/slew/*: nothing fails under the pending row misti_fec:electrical:slew/*: remove the row
    FAIL  slack        63 of 64 items passed
            fail pending/setup/*/SS: nothing fails under the pending row misti_fec:slack:setup/*/SS: remove the row
    FAIL  clocks       21 of 24 items passed
            fail slew/func/TT: 94.057 ps (at most 60), u_rx_path.u_crc.share_first_q$_SDFF_PN0_/CLK; 37 of 9168 pins over
    OPEN  ir           1 of 2 items passed
            fail drop/VSS: 2.5453 % (at most 2.4), 17.8 mV at clkbuf_0__059788_ (52.974, 70.74)
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... power_mw=80.747 period_ns=1 setup_slack_ns=0.032607 hold_slack_ns=0.003819 ...
    SIGNOFF FAIL misti_fec (not signed off): 24 passed; failed: slack, clocks, electrical, record; open: ir

``slack``, ``electrical`` and ``record`` failed with "nothing fails under the pending row": the
rows for the setup and slew misses of ``k2-signoff2`` and for the missing record were still in
``signoff/pending``. They have been taken out, and the run wrote its figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``k2-signoff2``
     - ``k2-signoff3``
   * - setup, slow corner, func and bist
     - -1.4 ps
     - +32.6 ps
   * - hold, fast corner
     - +4.3 ps
     - +3.8 ps
   * - slew over the Liberty limit
     - 8 pins at SS, 28 at FF
     - none
   * - clock-pin slew at TT (limit 60 ps)
     - passed
     - 94.1 ps on 37 pins
   * - static drop VDD, VSS (limit 2.4%)
     - 2.17%, 2.54%
     - 2.16%, 2.55%
   * - power at full load (cells and macros)
     - 80.4 mW
     - 80.7 mW
   * - idle, partial load against full load (own check)
     - 21.8%, 40.1%
     - 16.8%, 36.7%
   * - cell area
     - 10,975 um2
     - 10,974 um2

The worst VSS point moved from a cluster of BUFx16f leaves to a single BUFx16f at the root of a
gated subtree, 10 um away, with the same drop: the leaves are smaller now, but the 357 subtree
roots are not. The worst VDD point stays at receive macro 3. The tree's clock-pin slew at TT
was not a figure that the flow looked at: its constraints set no clock-slew limit, and the
worst pins hang straight on a BUFx8 trunk net over 65 x 110 um. Both are for the next build:
a BUFx12f subtree root (run ``k2-cts-f``) and a clock-slew limit of 60 ps at TT, less margin,
for the tree step.

Maps of the drop, from ``scripts/ir_report`` on this run's output:
``doc/images/k2_signoff3_VDD_drop.png`` and ``doc/images/k2_signoff3_VSS_drop.png``.

Clock-pin slew and the VSS rail under the macros
------------------------------------------------

``k2-signoff3`` left two misses, each read here from the tool's lines and the layout::

    fail slew/func/TT: 94.057 ps (at most 60), u_rx_path.u_crc.share_first_q$_SDFF_PN0_/CLK; 37 of 9168 pins over
    fail drop/VSS: 2.5453 % (at most 2.4), 17.8 mV at clkbuf_0__059788_ (52.974, 70.74)

Clock-pin slew
~~~~~~~~~~~~~~

A script outside the project (OpenROAD with the typical Liberty, the sign-off database and its
TT extraction) listed every clock pin over 55 ps with its net and the buffers above it. The
misses fell into four kinds:

- H-tree leaves behind the transmit buffer's read gate: a BUFx16f with 10 ps at its output and
  16 registers in a 2 x 6 um group some 40 um away, 78 to 80 ps at the registers;
- sink-cluster leaves of 20 to 24 registers over 55 to 72 um, with 40 to 52 ps already at the
  BUFx6f's output;
- 13 sinks, one of them a register, on a BUFx8 trunk net over 65 x 110 um (70 ps at its output,
  94.1 ps at the register);
- and under all of them, clock nets routed mostly on M2 and M3 (46 and 36 ohm/um), for example
  60 M2 and 30 M3 segments against 3 on M4 on the first kind, while every stage estimates the
  clock wire at M5's 19 ohm/um.

The same listing on the tree database of ``k2-flow3`` with placement parasitics gave 56 pins
over 55 ps at TT, the count that routing gave, so the estimate shows the misses; the flow's
constraints simply set no clock-slew limit, and repair_design leaves clock nets alone.

The fix is a clock-slew repair in ``flow/cts_post.tcl`` after the tree and its moves, at a
limit of ``CLOCK_SLEW_LIMIT_PS`` = 55 ps at the slow corner (the slow corner's clock slews were
1.28 times the typical ones in ``k2-signoff3``): a far buffer moves to its sinks, a buffer is
replaced by the next size, registers on a trunk net get a buffer of their own, a leaf of
registers alone is split in two halves of equal depth, and a gate's subtree root moves beside
the gate. Late gates are then moved up once more. Global routing now keeps the clock range
M4 to M7 (``set_routing_layers -clock``), but it applies that range only to clock nets without
register sinks: the guides of ``k2-clk-a`` had 7,084 um on M2 and 8,427 um on M3 against 7,134
and 8,490 before, so leaf nets stay on the signal layers and the limit above carries the
margin for them.

Runs on the placement of ``k2-flow3`` (tree step only, or tree and global route), with the
clock-pin slew from the same listing:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clock pins over 55 ps (worst)
     - PHY, fabric port registers against the mean, slow corner
     - setup, hold after the tree; hold buffers
     - taken
   * - ``k2-flow3``
     - tree as built for ``k2-signoff3``
     - 56 at TT (107.4), placement; 123 at TT (104.0), global route
     - -6.9 to +21.9, -8.6 to +18.9 ps
     - +21.2, +10.0 ps; 2,866
     - built
   * - ``k2-clk-a``
     - limit 65 ps, trunk nets split too, clock layers M4 to M7
     - 0 over 65 at SS; 29 at TT (70.6), global route
     - -23.7 to +40.1, -7.1 to +46.4 ps
     - hold buffers 3,317
     - no: splitting trunk nets put a level under whole subtrees
   * - ``k2-clk-b``
     - trunk nets no longer split
     - n/a
     - n/a
     - n/a
     - no: stopped on a variable that the hook's procedure could not see
   * - ``k2-clk-c``
     - limit 55 ps
     - 5 at SS (81.9), placement
     - -19.3 to +36.2, +2.3 to +52.5 ps
     - hold buffers 3,429
     - no: the fabric input register ended 52.5 ps late
   * - ``k2-clk-d``
     - late gates moved again after the repair; gate's subtree root beside the gate
     - 3 at SS (74.0), placement; 22 at TT (69.1), global route
     - -15.7 to +42.5, -21.6 to +17.0 ps
     - +20.7, +10.0 ps; 2,940; global route +21.0, +10.0 ps, no overflow
     - yes
   * - ``k2-clk-e`` to ``k2-clk-g``
     - a buffer beside each clock port (``e``: ports with one sink, of which there were none;
       ``f``: all; ``g``: also eight passes)
     - n/a
     - n/a
     - setup repair stuck at -63.3 ps on a clock-gate enable after 244 iterations
     - no: stopped
   * - ``k2-clk-h``
     - limit 50 ps
     - n/a
     - n/a
     - n/a
     - no: stopped unjudged when ``k2-clk-g``'s code was withdrawn
   * - ``k2-clk-i``
     - second round of gate moves from any tree buffer
     - 6 at SS (74.0), 0 at TT (53.5), placement
     - -15.5 to +33.8, -21.5 to +17.2 ps
     - +20.8, +10.0 ps; 2,824
     - yes, built
   * - ``k2-clk-j``
     - 15 ps threshold for gates of port registers
     - n/a
     - -15.7 to +39.0, -21.6 to +17.0 ps
     - +20.9, +10.0 ps; 2,844
     - no

The six pins over 55 ps at SS in ``k2-clk-i`` are clock-gate pins on two nets that the gate moves
of the second round load after the repair (74.0 ps at SS, under 54 ps at TT); the tree step
prints them. The PHY output register's lane gates stay the latest port registers, 3.8 ps past
the 30 ps that the closure aims at and inside sign-off's 50 ps.

VSS rail under the macros
~~~~~~~~~~~~~~~~~~~~~~~~~

The drop map of ``k2-signoff3`` shows the VSS hot spot as a thin line along the lower edge of
transmit macros 5 to 7, not as a hill around a cell. The grid there: the core's VSS straps on
M5 end at y = 70.317 um, the macro grid's start at 71.856 um (the macros' lower edge), and the
last VSS rail of the rows, at y = 70.731 um, has no via to M5 from x = 29.7 to 63.2 um and from
74.0 to 90.7 um; it is fed from the channels only. The macro grid took the rows' halo of
1.08 um on all four sides, and pdngen keeps the core's straps 0.46 um clear of it. With no halo
below the macros (commit ``37f0470``) the straps reach the rail, and the floorplan has VIA23,
VIA34 and VIA45 on it at every strap. The drop can only be judged on the routed block.

Clean-checkout build
~~~~~~~~~~~~~~~~~~~~

Run ``k2-signoff4``: ``make signoff SIGNOFF_ARGS="--record -j 12"`` on a clean clone of commit
``4e7fdbe`` with an empty ``build/`` folder, at 8 flow threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 15 min
     - 64,967 cells placed
   * - clock tree
     - 5.0 min
     - slew repair: 21 buffers moved, 98 resized; 7 gates moved after it; setup +21.4 ps,
       hold +10.0 ps after 3,034 hold buffers; PHY port registers -11.0 to +27.5 ps and fabric
       ones -14.0 to +13.8 ps against the mean at the slow corner (placement parasitics);
       worst register clock pin 46.1 ps at TT
   * - global route
     - 12.1 min
     - no overflow; setup +8.6 ps at a clock-gate enable (``_114978_/ENA``), hold +10.0 ps after
       333 more hold buffers; clock pins at TT on the global route's estimate: 46 over 50 ps,
       worst 60.8 ps (123 over 55 ps and 104.0 ps for the tree of ``k2-flow3``)
   * - detailed route
     - 84.0 min
     - 14,397, 1,645, 895, 12, 0 markers
   * - final report and GDS
     - 5 min
     - setup +18.9 ps, hold -0.74 ps at ``u_tx_path.fabric_q[97]`` (flow's extraction)
   * - ECO, attempt 1
     - 51 min
     - one hold buffer, wires of 57 nets taken up; 450 and 380 markers after the router's first
       two passes over the whole block, then DRT-1231 on a pin of an untouched register
       (``u_regfile.u_link_registers.counter_q[3][24]``)
   * - ECO, attempt 2
     - 62 min
     - the blocked pin's nets taken up too (128 nets); 646, 383, 388, 11, 0 markers in 55 min of
       routing

Sign-off of the clean-checkout build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off in ``k2-signoff4`` (``signoff run signoff/misti_fec.toml --record -j 12``, 20 minutes
to its verdict)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    FAIL  clocks       21 of 24 items passed
            fail slew/func/TT: 63.39 ps (at most 60), u_tx_path.beat_q[254]$_DFFE_PP_/CLK; 2 of 9168 pins over
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL misti_fec (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    drop/VDD: 2.157 % (at most 2.4), 15.1 mV at u_rx_path.u_buffer.g_macro[3].u_ram.u_macro (203.926, 133.824)
    drop/VSS: 1.668 % (at most 2.4), 11.7 mV at hold9552 (20.385, 155.52)

.. list-table::
   :header-rows: 1

   * - figure
     - ``k2-signoff3``
     - ``k2-signoff4``
   * - setup, slow corner, func and bist
     - +32.6 ps
     - +18.3 ps
   * - hold, fast corner
     - +3.8 ps
     - +0.5 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 94.1 ps on 37 pins
     - 63.4 ps on 2 pins
   * - port registers against the mean (limit 50 ps)
     - 26.3 ps
     - 33.5 ps
   * - static drop VDD, VSS (limit 2.4%)
     - 2.16%, 2.55%
     - 2.16%, 1.67%
   * - power at full load (cells and macros); clock group
     - 80.7 mW
     - 80.4 mW; 5.46 mW
   * - idle, partial load against full load (own check)
     - 16.8%, 36.7%
     - 16.9%, 36.7%
   * - cell area; placed cells
     - 10,974 um2
     - 10,977 um2; 69,806

The VSS rail under the macros is fed, and the worst VSS point is now a hold buffer at the top
edge. Both remaining clock-slew pins hang on ``clknet_leaf_3__059788_``, a BUFx6f leaf of 24
registers over 25 x 9 um with 37.2 ps at its output (the same listing as above, on this run's
database and TT extraction). The tree step's placement estimate put the leaf under its 55 ps
limit at the slow corner; the global route's estimate at TT already listed it among 46 pins
over 50 ps. The next step is to repeat the clock-slew repair after global route on that
estimate, before detailed routing. Setup came out 14 ps lower than in ``k2-signoff3`` and hold
at the fast corner 3.3 ps lower; the global route left +8.6 ps at a clock-gate enable
(``_114978_/ENA``) against its 20 ps margin.

The own checks and the views of this run, from ``make own-checks`` and ``make views`` in the
clean clone: SLVT 3.79%, clock gating 93.87%, idle 16.9% and partial 36.7% of full load
(5.997 and 13.018 of 35.462 mW), no replay-macro enable at idle, 1,256 partial-load enable
cycles all in write or replay cycles, the four-state check passes, all 9 scan chains shift
2,332 cycles without a miss, and the views pass all 21 checks.

``make signoff`` itself ended after 292 minutes (synthesis to the end of ``ir_report``; the ECO's
two attempts took 113 of them) with exit status 2, from the sign-off's FAIL; within it the own
checks passed again, the views passed all 21 checks again, and ``scripts/ir_report`` wrote both
drop maps.

Clock-pin slew on the global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause, from the database and extraction of ``k2-signoff4`` (``6_final.odb`` and sign-off's TT
parasitics, read in one session with the typical-corner libraries). The leaf
``clknet_leaf_3__059788_`` reads, placement estimate against extraction::

    estimate  clkbuf_leaf_3__059788_ BUFx6f  in 19.0  out 30.8  worst sink 31.5  cap 19.80 fF
    routed    clkbuf_leaf_3__059788_ BUFx6f  in 18.5  out 37.2  worst sink 63.4  cap 23.43 fF

so 26 ps of the 63.4 come from the routed wire between the buffer and its farthest register,
which the placement estimate does not see. Setting the estimate's clock wire to M2 or M3 instead
of M5 moved no leaf by more than 1 ps, so the tree step cannot be taught this by its wire
setting. The global route's estimate does see it. Over the 724 clock nets, worst pin per net:

.. list-table::
   :header-rows: 1

   * - estimate against routed TT
     - ratio routed / estimate, nets over 35 ps routed
   * - placement, TT
     - 1.07 on average, up to 2.01
   * - global route, TT
     - 0.82 to 1.09
   * - global route, SS
     - 0.65 to 0.94

Fix (``flow/grt_post.tcl``, sourced after global route): every register, clock-gate and macro
clock pin is held to 56 ps at the slow corner on the global route's parasitics
(``CLOCK_SLEW_GRT_LIMIT_PS``; 0.94 x 56 = 52.6 ps routed at TT at most). A leaf over it is split
in two halves along its longer side: the driver moves to the centre of one, and a copy of it,
fed by the same net, drives the other, so that no register changes depth in the tree. Changed
nets are routed again incrementally, up to three rounds. The edits leave the timer's
parasitics marked stale, so repair_timing in that session stops (EST-0104); timing is repaired
in a fresh session before detailed routing (``flow/drt_pre.tcl``) with the flow's margins.

Global route of the ``k2-signoff4`` tree with the new hook (run ``k2-grt-s2``, from that run's
``4_cts.odb``), the flow's log::

    Clock slew on the global route, round 1: 48 nets over 56 ps at the slow corner, worst 72.1 ps
    Clock slew on the global route, round 2: 2 nets over 56 ps at the slow corner, worst 56.2 ps
    Clock slew repair on the global route: 49 leaf buffers copied, 2 resized
    Worst slack before:  max 8.555  min 8.043
    Worst slack after:   max 19.454 min -0.926

Read again in a fresh session on the saved database, the worst clock pin is 55.9 ps at SS and
46.4 ps at TT (60.8 ps at TT before). One net, ``clknet_leaf_18_link_clk_regs``, read 56.0 ps in
the repair's session through every round, and 23.7 to 25.8 ps at its driver and all 12 sinks
in a fresh session of the flow's own setup (its libraries, the saved constraints, propagated
clocks, the global route's estimate) on the saved database; it was split twice and resized
twice to no effect. The figure in the repair's session is stale for that net; why is not
known. The tree step's copy of the timer may be stale in the same way, which the fresh
session's figures above rule out for this database only. The copies moved hold at the fast corner by 9 ps, which the
repair ahead of detailed routing takes back.

The repair ahead of detailed routing, run on the database of ``k2-grt-s2`` in the detailed
router's setting (``flow/drt_pre.tcl`` alone, then the database written): one setup endpoint
resized, 279 hold buffers, legalised with at most 0.9 um of displacement::

    Worst slack before the repair ahead of detailed routing: max 19.454  min -0.926
    Worst slack after the repair ahead of detailed routing:  max 20.258  min 10.002

Not run on this database: detailed routing, extraction and sign-off; the clean-checkout build
below is the test of the change. The tree step and global route of the committed flow
(``e64798f``, with the clock-net procedures shared in ``flow/clock_nets.tcl``) on the placement
of ``k2-signoff4`` (run ``k2-grt-s3``) gave the same figures line for line: the same five
tree-step passes (1,341 pins on 81 nets to 39 pins on 6 nets over 55 ps), 48 nets over 56 ps on
the global route, 49 copies and 2 resizes, and the same worst slacks.

Sign-off of the clean-checkout build of ``e64798f``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``k2-signoff5``: ``make signoff SIGNOFF_ARGS="--record -j 12"`` on a clean clone of commit
``e64798f`` with an empty build folder, 262 minutes (15,746 s) in all. The stages were the same
as in ``k2-grt-s3`` line for line up to the global route's hook, and the repair ahead of
detailed routing gave the figures of ``k2-grt-s2`` (279 hold buffers, +20.3 and +10.0 ps).
Detailed routing took 74 minutes, from 14,699 markers after the first pass to 0.

The ECO read setup +15.4 ps and hold +0.82 ps on the flow's extraction, found no setup miss and
4 hold endpoints under its 3 ps margin, and inserted 4 hold buffers. Its first attempt stopped
after 2 passes on a pin without access point (``DRT-1231`` on
``u_tx_path.u_control.stage_frozen_q$_SDFFE_PN0P_/SE``, a cell it had not changed), as in
``k2-signoff4``; the second, with the nets around that pin taken up too (236 nets), routed clean
in five passes (848, 377, 342, 9, 0 markers). The two attempts took 106 minutes.

Clock-pin slew on the routed block before the ECO, read on the flow's extraction at TT with the
same listing as above: 9,280 clock pins, none over 48 ps, worst 42.6 ps (on the same listing
the flow's extraction of ``k2-signoff4`` read 63.39 ps, as sign-off did).

The sign-off (from the run's log)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  clocks       24 of 25 items passed
            fail pending/slew/*: nothing fails under the pending row misti_fec:clocks:slew/*: remove the row
    PASS  goals        3 of 3 items passed
    SIGNOFF FAIL misti_fec (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    slew/func/TT: 43.099 ps (at most 60), u_tx_path.u_control.read_slot[1]$_SDFFE_PN0P_/CLK; 0 of 9168 pins over
    port_skew/func/SS/link_clk: 0.031967 ns (at most 0.05), u_tx_path.phy_tx_data[47]$_SDFFCE_PP0P_/CLK; 0 of 1049 port registers over
    drop/VDD: 2.1609 % (at most 2.4), 15.1 mV at u_rx_path.u_buffer.g_macro[3].u_ram.u_macro (203.926, 133.824)
    drop/VSS: 1.6676 % (at most 2.4), 11.7 mV at hold9552 (20.385, 155.52)

Every item of every check passed; the one failing item is the pending list's own row, which
had nothing left under it. The row was removed (commit ``4c41cc2``, with this run's
``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``k2-signoff4``
     - ``k2-signoff5``
   * - setup, slow corner, func and bist
     - +18.3 ps
     - +14.3 ps
   * - hold, fast corner
     - +0.5 ps
     - +4.0 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 63.4 ps on 2 pins
     - 43.1 ps, none over
   * - port registers against the mean (limit 50 ps)
     - 33.5 ps
     - 32.0 ps
   * - static drop VDD, VSS (limit 2.4%)
     - 2.16%, 1.67%
     - 2.16%, 1.67%
   * - power at full load (cells and macros); clock group
     - 80.4 mW; 5.46 mW
     - 80.5 mW; 5.51 mW
   * - idle, partial load against full load (own check)
     - 16.9%, 36.7%
     - 16.9%, 36.7%
   * - cell area; placed cells
     - 10,977 um2; 69,806
     - 11,005 um2; 70,137

Own checks in the same run: SLVT 3.77%, clock gating 93.87%, idle 16.9% and partial 36.7% of
full load (6.015 and 13.061 of 35.576 mW), no replay-macro enable at idle, 1,256 partial-load
enable cycles all in write or replay cycles, the four-state check passes, all 9 scan chains
shift 2,332 cycles without a miss; the views pass all 21 checks; ``scripts/ir_report`` wrote
both drop maps (``doc/images/k2_signoff5_VDD_drop.png``, ``k2_signoff5_VSS_drop.png``).

Release run on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``k2-release1``: in the clean clone of ``k2-signoff5``, ``git pull`` to ``4c41cc2`` (the
pending row removed, that run's ``runs/signoff.csv`` committed; no flow input changed, and
``make -n eco scan`` listed no stage to redo), then ``make signoff SIGNOFF_ARGS="--release -j
12"``. The sign-off, from its log::

    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS misti_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in the clone, which has no locked limits beside it; in the working
tree, ``signoff run signoff/misti_fec.toml --only lock`` passes (2 of 2 items). In the same run
the own checks passed again (SLVT 3.77%, gating 93.87%, SRAM enables, power ratios, four-state,
9 scan chains shifted 2,332 cycles without a miss), the views passed all 21 checks, and
``scripts/ir_report`` wrote both maps again. ``make signoff`` ended with exit status 0 after
37 minutes (2,219 s).
