===========================
Misti-FEC integration notes
===========================

``misti_fec`` is one link port of the scale-up fabric, a flat ASAP7 block with twelve SRAM
macros that moves 256 bits a cycle each way at 1.0 GHz. The PHY abuts its south edge and the
fabric its north edge. Transmit logic and the eight replay macros fill the west half, and
receive logic and the four receive macros the east half. What the block does at its ports and
registers is specified in the Misti-FEC interface document, and how it is built in the Misti-FEC
specification. These notes give what the chip needs to place, supply, clock, test and budget
the block, and where the block is weak.

The figures here come from the database after the ECO of run ``k2-eco4`` and its sign-off (run
``k2-signoff3``) unless a sentence or table names another run. The last full run, a
clean-checkout ``make signoff`` of commit ``e64798f`` (run ``k2-signoff5``), rebuilt the block
with a new clock tree, supply grid and clock-slew repair, and is the database that the release
hands over; where its figures differ they are named with it.

Release 1.2 is the newest build: the same block with a read check of every delivered flit and
spare cells (release 1.1) and a repair of the receive side's replay requests (release 1.2),
both added as a functional ECO on the release 1.0 database (level ``misti_fec_eco``), and the
signed-off release to integrate (run ``k2-rcc-signoff2``). The ECO
moves no cell and keeps the outline, pins, supply grid and clock tree, so the sections on
outline, pins, supply, clocks, budgets, BIST and scan hold for every release. `Release 1.1`_
gives the new registers, the spare cells and the figures of release 1.1, and `Release 1.2`_
what changed after it and the figures of the current release.

Outline and pins
================

The die is 219.564 by 158.220 um (34,739 um2) with its origin at the lower left corner, and the
core sits 2.16 um inside it on every side. The long edges face north and south. Signals use M1
to M7, and M8 and M9 carry only the supply.

Every pin is a 0.024 by 0.240 um shape on a routing track, at the die edge, with its long side
across the edge. Pins are spread evenly over their span, and every bus runs in bit order from
bit 0, so each slice of the datapath sits under its own pins. The spans below are pin centres
from the lower left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 12 28 8 26 10 16

   * - edge
     - pins, in order
     - layer
     - span (um)
     - count
     - pitch
   * - south
     - ``phy_tx_data[0]`` to ``[255]``, ``phy_tx_valid``, ``phy_tx_start``, ``phy_tx_ready``
     - M5
     - x 4.188 to 103.548
     - 259
     - about 0.385 um
   * - south
     - ``link_clk``, ``link_rst_n``
     - M5
     - x 109.260 and 110.268
     - 2
     -
   * - south
     - ``phy_rx_valid``, ``phy_rx_start``, ``phy_rx_data[0]`` to ``[255]``
     - M5
     - x 115.932 to 215.340
     - 258
     - about 0.385 um
   * - north
     - ``fab_tx_data[0]`` to ``[255]``, ``fab_tx_valid``, ``fab_tx_ready``
     - M5
     - x 4.188 to 103.548
     - 258
     - about 0.385 um
   * - north
     - ``fab_rx_ready``, ``fab_rx_valid``, ``fab_rx_start``, ``fab_rx_last``, ``fab_rx_bad``,
       ``fab_rx_data[0]`` to ``[255]``
     - M5
     - x 115.932 to 215.340
     - 261
     - about 0.38 um
   * - west
     - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to
       ``[31]``, ``apb_pready``, ``apb_pslverr``, from south to north
     - M4
     - y 4.332 to 62.892
     - 83
     - about 0.71 um
   * - east
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[8]``, ``scan_out[0]`` to ``[8]``,
       from south to north
     - M4
     - y 64.044 to 94.140
     - 20
     - 1.584 um
   * - M9 straps
     - ``VDD`` (35 straps) and ``VSS`` (34 straps)
     - M9
     - y 2.151 to 156.069
     - 69
     - 6.25 um for each net

The APB pins keep to the lower 40% of the west edge, below the replay rows, and the test pins
to the middle fifth of the east edge. ``make views`` checks every pin of the LEF against the
DEF of the same database, name, direction, layer, shape and edge, so the table can be read from
either.

Reserved M7 tracks
==================

The level above routes between neighbouring ports across the block on M7. The middle third of
every 19.2 um of M7 is kept free of signal and supply over the whole height of the block, which
is 6.4 um or exactly 100 of the 64 nm tracks. The first stripe runs from x = 6.384 to 12.784 um,
the next ones follow every 19.2 um, and the twelfth is cut by the east edge (217.584 to
219.564 um). Each stripe edge lies half a pitch before a track, so a stripe holds whole tracks.

The LEF obstructs every layer from M1 to M9 over the whole block except these twelve stripes on
M7. The chip may use M7 tracks inside the stripes and nothing else over the block, apart from
reaching the M9 supply pins.

Note that the flow's DEF (``6_final.def``) carries no M7 stripes, because the flow deletes
routing obstructions before it writes the DEF. Take the reservation from the LEF. ``make views``
checks that the LEF leaves exactly these stripes open and that no M7 wire or via of the DEF lies
in one. On ``k2-flow2`` all 3,910 M7 shapes of the DEF lie outside them.

Supply and bumps
================

The grid is built for bumps on a 50 um pitch directly over the block, VDD and VSS as a
checkerboard. Relative to the lower left corner of the die, the block expects bumps at x = 25,
75, 125 and 175 um and y = 25, 75 and 125 um, with VDD where the column and row numbers (from 0)
add up to an even number:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 25
     - x = 75
     - x = 125
     - x = 175
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS

The chip must therefore place the block with its lower left corner 25 um below and 25 um west
of a VDD bump, so that the block's origin lands on the bump grid with the same phase. A shift
by an odd number of bump pitches along one axis swaps VDD and VSS, so ports placed side by side
must sit a multiple of 100 um apart (300 um, for example).

M8 (horizontal) and M9 (vertical) form a mesh of 2 um straps, a VDD and a VSS strap every
6.25 um (an eighth of the bump pitch) on each layer. Every bump centre lies midway between a VDD
and a VSS strap, 1.5625 um from each, so a 16 um pad lands on three straps of its own net. M7
pairs in the unreserved thirds, M6 every 2.7 um, M5 every 5.4 um and the M1 and M2 rails carry
the current down to the cells, and M5 straps also cross the macros, whose supply pins are on
M4. The M9 straps are the block's supply pins in the LEF.

The sign-off drop analysis feeds each net at five points along each of the three M9 straps
under each of its bumps (``scripts/bump_sources.py`` writes them into the ``[power]`` table of
the sign-off configuration). With the full-load workload of the testbench and every macro taken
as enabled:

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - run
   * - total power
     - 80.5 mW
     - 80.5 mW
     - ``k2-signoff5``
   * - worst static drop
     - 15.1 mV (2.16%), receive macro 3
     - 11.7 mV (1.67%), a hold buffer at (20.4, 155.5) um
     - ``k2-signoff5``
   * - at 1.25 times full-load power
     - 2.70%
     - 2.08%
     - ``k2-signoff5``
   * - limit
     - 2.4% (3% at 1.25 times)
     - 2.4% (3% at 1.25 times)
     -

The limit is the specification's 3% at 1.25 times full-load power, and all of it is the
block's own, because the bumps sit directly on it. Both rails meet it, and the 2.4% at full load
as well. Maps of both rails are in ``doc/images/k2_signoff5_VDD_drop.png`` and
``k2_signoff5_VSS_drop.png``. The macro power comes from the stand-in
macros' Liberty, so the drop is an estimate.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - pin
     - edge
     - requirement
   * - ``link_clk``
     - south
     - 1.0 GHz in ``func`` and ``bist``, 100 MHz in ``shift``. Setup uncertainty 30 ps, hold
       uncertainty 8 ps.
   * - ``apb_clk``
     - west
     - 100 MHz in every mode, asynchronous to ``link_clk``. Setup uncertainty 300 ps, hold
       uncertainty 8 ps.
   * - ``link_rst_n``
     - south
     - active low, asserted asynchronously, released through a two-flop synchronizer in the
       link domain. The wire to the synchronizers is bounded at one link period.
   * - ``apb_rst_n``
     - west
     - active low, asserted asynchronously, released through a two-flop synchronizer in the
       APB domain, bounded in the same way

The two clocks need no phase relation, and every crossing between them goes through the
block's own synchronizers. Each reset may be asserted alone at any time. While the link
domain is in reset its ports are idle, and an APB access to a link-side register completes at
once with ``apb_pslverr``. That lasts until 64 link cycles after the link reset synchronizer
releases, plus 2 to 3 APB cycles, which is about 66 ns plus 2 to 3 APB cycles at the nominal
clocks. An APB reset alone leaves the traffic running. The interface document gives the exact
outcome of each access around a reset.

After a reset of both domains together, as at power-up, the link tag restarts from zero. The
link must then be enabled only after the partner port has dropped any state from this port's
earlier life, which software meets by enabling both ends well after both resets.

The port budgets count from the mean clock arrival at the block's port registers, not from
the clock pin. At the slow corner the register nearest that mean is clocked 253 to 301 ps after
the ``link_clk`` pin (early and late, with the derates, on ``k2-flow2``), so the chip's clock
tree must deliver ``link_clk`` to the block that much ahead of the PHY and fabric registers it
talks to. Every PHY, fabric and scan port register lies within 30 ps of the mean, which
sign-off checks.

Port budgets
============

Each budget is the external delay that the outside may use, as input delay (from the clock
edge to the data at the pin) and as output delay (from the pin to the outside register's
edge), both from the mean clock arrival at the port registers. The minimum is 0 ps on every
port, so an input may change from the clock edge on, and an outside register may need no hold
time beyond the edge. Every input is driven by a BUFx2 in the constraints, and every output
sees the load below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 14 14 16

   * - interface
     - ports
     - ``func``
     - ``bist``
     - ``shift``
     - load
   * - PHY transmit and receive
     - ``phy_*``
     - 350 ps
     - 350 ps
     - 350 ps
     - 4 fF
   * - fabric transmit and receive
     - ``fab_*``
     - 500 ps
     - 500 ps
     - 500 ps
     - 8 fF
   * - APB
     - ``apb_p*``
     - 4.5 ns
     - 4.5 ns
     - 4.5 ns
     - 8 fF
   * - link scan and mode
     - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``, ``test_mode``, ``scan_en``
     - 200 ps
     - 200 ps
     - 2 ns
     - 4 fF
   * - APB scan
     - ``scan_in[8]``, ``scan_out[8]``
     - 2 ns
     - 2 ns
     - 2 ns
     - 4 fF
   * - resets
     - ``link_rst_n``, ``apb_rst_n``
     - 1 ns
     - 1 ns
     - 10 ns
     -

The scan and mode budgets are a fifth of the period of their clock, since the tester drives and
samples them. In ``func`` and ``bist`` ``test_mode`` and ``scan_en`` are held at 0 by case
analysis, so their budget there only bounds a change. The resets have no clock, and the wire
from each reset pin to its synchronizers and to the scan bypass is bounded at one link period.
Hold does not apply to the resets or to the crossings between the clocks.

Registers
=========

The APB port is 32 bits wide with word addresses, and a link-side register access crosses to
the link domain and back with wait states. The full field list is in the interface document.
The registers that the chip's software needs for bring-up and test are:

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - address
     - name
     - access
     - use
   * - 0x000
     - ID
     - RO
     - reads 32'h4D46_0100 in release 1.0, 32'h4D46_0101 in 1.1 and 32'h4D46_0102 in 1.2
   * - 0x004
     - CTRL
     - RW
     - [0] ``link_enable``, 0 after reset
   * - 0x008
     - REPLAY_TIMEOUT
     - RW
     - [15:0] cycles, 2048 after reset, 0 disables the timer. It must exceed the round trip
       of a flit and its acknowledge.
   * - 0x00C
     - LINK_STATUS
     - RO
     - [1:0] state (0 DOWN, 1 INIT_REQ, 2 INIT_RESP, 3 RUN), [14:8] flits outstanding,
       [19:16] receive buffer flits in use
   * - 0x010
     - BIST_CTRL
     - WO
     - write 1 to request a BIST run
   * - 0x014
     - BIST_STATUS
     - RO
     - [0] busy, [1] done, [2] refused, [3] pass, [27:16] fail for each macro
   * - 0x020 to 0x044
     - counters
     - RO
     - flits sent and delivered, corrections, CRC failures, replays, time-outs, drops,
       restarts and duplicates

Memory BIST
===========

The BIST controller runs March C- with a final read on all twelve macros in parallel at
``link_clk``, and the timing mode ``bist`` covers its paths. A run may start only while the link
is idle, because the macros hold junk afterwards and no test pattern may ever be replayed as
payload. The procedure is:

#. Write CTRL = 0 and wait until LINK_STATUS reads state 0 (DOWN) with no flit outstanding
   and an empty receive buffer.
#. Write BIST_CTRL = 1.
#. Poll BIST_STATUS until busy is 0. A run takes 2,560 command cycles plus a few cycles of
   pipeline, about 2.6 us at 1 GHz.
#. Read the result. Bits [3:0] of 4'b1010 (done and pass) with bits [27:16] all 0 mean that
   every macro passed. A failing run reads done without pass, and bits 16 to 23 name the
   failing replay macros 0 to 7 and bits 24 to 27 the receive macros 0 to 3.
#. Write CTRL = 1. The link initializes again with its partner.

A request while the link is enabled, or with flits outstanding, is refused (refused set, no
run), and a request during a run is ignored. The testbench's ``bist`` run covers a passing run,
a refused request during traffic, a run with a stuck bit in replay macro 5 and receive macro 2
(fail bits 12'h420), a clean run after it, and traffic after BIST. The same run passes on both
netlists in sign-off.

Scan
====

The block has nine scan chains of SDFH flops, stitched by location after placement and
reordered after the clock tree. Chains 0 to 7 are clocked by ``link_clk`` and chain 8 by
``apb_clk``.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - returns bits
   * - 0 to 7
     - ``link_clk``
     - 1,134
     - as shifted in
   * - 8
     - ``apb_clk``
     - 109
     - inverted

The kit's scan flop has only an inverted output, so every flop inverts from SI to QN and a chain
of odd length returns its bits inverted. The order of the flops on each chain is listed in the
flow's ``scan_chains.rpt``, which belongs to the database it was written for.

To shift, hold ``test_mode`` at 1 and ``scan_en`` at 1 and run both clocks at 100 MHz. The
tester may take up to 2 ns after the clock edge to drive each ``scan_in``, and it must sample
each ``scan_out`` no later than 2 ns before the next edge. ``test_mode`` bypasses both reset
synchronizers, so the resets act directly from their pins. Loading the longest chain takes
1,134 cycles, about 11.3 us. Capture runs with ``scan_en`` at 0 and ``test_mode`` at 1, at the
shift frequency. The clock gates take ``scan_en`` as their test enable, so every gate is open
during shift.

``scripts/scan_shift_sim`` traces every chain of the final netlist from its pins and shifts all
nine together for 2,332 cycles in simulation. On the final netlist of ``k2-eco4`` it found all
9,181 scan flops on the nine chains, in the flow's order, with no bit wrong. The two flops of
each reset synchronizer have no scan twin and are on no chain.

Power by workload
=================

Standard-cell power comes from ``scripts/check_power_ratio`` on the final netlist with its
extracted parasitics, at the typical corner, with the activity of the testbench's three
workloads. Full load is both directions saturated with two symbol errors in every codeword and
the transmitter replaying, idle is null flits both ways on a clean channel, and partial load is
one payload flit in four on a clean channel.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 16 14 12

   * - workload
     - standard cells (mW)
     - of which clock (mW)
     - macros (mW)
     - cells against full load
     - limit
     - run
   * - full load
     - 35.81
     - 5.72
     - 44.78
     - 100%
     -
     - ``k2-eco4``
   * - partial load
     - 13.15
     - 3.14
     - 44.65
     - 36.7%
     - 45%
     - ``k2-eco4``
   * - idle
     - 6.03
     - 2.26
     - 44.60
     - 16.8%
     - 18%
     - ``k2-eco4``

The macro figures come from the stand-in macros' Liberty and are estimates. They hardly change
between workloads, so that Liberty does not follow the macro enables. The specification's own
estimate is 2.5 mW for each enabled replay macro, 2.0 mW for each enabled receive macro and
0.02 mW in standby, which counted from the enable cycles of each workload gives 17.15 mW at full
load, 10.41 mW at partial load and 7.17 mW at idle. At idle no replay macro is enabled, and at
partial load the replay macros are enabled for 4,536 macro cycles (summed over the eight) in a
window of 5,000 cycles.

Views
=====

``make views`` writes the views into ``build/views/`` and checks each against what it was made
from (the release notes list them). The LEF is the block for placement and routing at the chip,
and the GDS is merged in its place. For timing sign-off at the chip, read the netlist with the
SPEF of each corner and the block's own mode constraints, which name the block's registers and
so fit only that netlist.

The Liberty model of each corner can stand in for the block while the chip is planned and
closed. It holds the nominal timing of its corner, the block timed on its own SPEF with the
``func`` clocks, because ``write_timing_model`` sets aside the derates, port delays and loads of
the constraints. ``make views`` compares each model with the block timed the same way, on 14
sampled inputs and all 562 outputs, and on the final database they agree to 2 ps on every arc.

On-chip variation is the chip's to add. Apply the specification's 5% to the block as to any
cell (``set_timing_derate -early 0.95`` and ``-late 1.05`` on cell delays). Each clock-to-output
arc holds the whole path from ``link_clk`` or ``apb_clk`` through the block's clock tree to the
pin, so the derate scales it as the block's own derated timing does (``fab_tx_ready`` at the
slow corner goes from 479.4 to 503.4 ps). A setup or hold arc is a constraint, which a cell
delay derate leaves alone, and must not be derated with ``-cell_check`` either, because that
makes the block's negative setup values more negative and its hold values smaller. Add the
block's own share of the variation to the setup and hold of every input instead. The figures
below are the largest that the derates add in the block's own timing at the 14 sampled inputs:

.. list-table::
   :header-rows: 1

   * - corner
     - PHY and fabric inputs
     - APB inputs
   * - slow
     - 25.1 ps
     - 35.0 ps
   * - fast
     - 14.4 ps
     - 19.1 ps
   * - typical
     - 18.2 ps
     - 24.8 ps

A clock-to-output table puts the whole load at the block's output driver. The chip's timer
reads it at the model pin's capacitance, which is the block's own wire and pins, plus the load
outside, so the wire's own delay is in the model. What the model misses is the extra delay of
the outside load behind the wire's resistance, which grows with the length of the wire from
the driver to the pin. On the views of the previous build (run ``k2-views2``) three outputs
whose drivers sat 11 to 25 ps of wire from their pins (``fab_tx_ready``, ``apb_pslverr`` and
``apb_pready``) came out 3 to 7 ps early in the model. The flow now places every output buffer
beside its pin, and on the final database no arc is off by more than 2 ps.

Release 1.1
===========

Release 1.1 changes the receive verdict as a functional ECO on the routed release 1.0 database
(Misti-FEC specification, Read check and Spare cells). It is signed off: a clean-checkout ``make
-j 2 signoff`` of commit ``d3cfe0f`` (run ``k2-signoff7``) gave SIGNOFF PASS for both levels, and
the ``--release`` runs on that build (run ``k2-release2``) passed the release bars. The views of
release 1.1 are built from the ECO database by ``make views-eco`` into
``build/views/read_check/``, under the same names and with the same checks as those of 1.0.

A delivered flit is judged by the CRC of its corrected beats as read from the receive buffer,
so a fault in a receive macro can no longer reach the fabric inside a flit marked good. The
register changes are:

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - address
     - register
     - change
   * - 0x000
     - ID
     - reads 32'h4D46_0101
   * - 0x00C
     - LINK_STATUS
     - [21] ``buffer_fault``, sticky: a clean flit failed its read check. A link reset or an
       accepted BIST request clears it.
   * - 0x030
     - CNT_CRC_FAIL
     - also counts a corrected flit whose read check failed
   * - 0x048
     - CNT_BUFFER_FAULTS
     - new, read-only: clean flits that failed their read check

A transient fault, such as one flipped stored bit, costs one replay. A persistent fault in every
word of a receive macro, such as a stuck bit column, fails nearly every delivered flit: each
leaves with ``fab_rx_bad`` high, the acknowledge stays where it is, and delivery stops while the
partner retries (in release 1.1 on its replay timer, in release 1.2 about once a round trip on
the port's requests). A persistent fault in one word fails only the flits stored there,
each marked bad, counted and replayed, and delivery goes on at a rate that the traffic decides.
Software that sees ``buffer_fault`` or a rising ``CNT_BUFFER_FAULTS`` clears ``link_enable``,
runs memory BIST (see `Memory BIST`_), which names the failing macro, and enables the link again.
The interface document gives the full behaviour under "Receive-buffer faults". Under channel
errors a buffer fault counts in ``CNT_CRC_FAIL`` and cannot be told from a miscorrection. The
check does not cover the correction XOR, the corrected-beat register, the fabric output stage or
the output register.

The ECO also places 76 groups of spare cells for later metal-only changes, about 1% of the
block's cells. Each group has a TIELOx1 that holds every input of the group low and nine spares
with open outputs:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - kind
     - cell
     - count
   * - NAND
     - NAND2x1
     - 152 (2 a group)
   * - NOR
     - NOR2x1
     - 152 (2 a group)
   * - inverter
     - INVx1
     - 152 (2 a group)
   * - AND-OR, a multiplexer with a spare inverter
     - AO22x1
     - 76
   * - buffer
     - BUFx2
     - 76
   * - flop, clock and data tied, in no tree and no chain
     - DFFHQNx1
     - 76
   * - tie cell
     - TIELOx1
     - 76

40 groups lie on a 24 um grid over the free rows, and 36 more at the centres of the link
control (9 groups), the register file (9), the receive verdict logic (8) and the receive control
(10). A change that uses a spare flop must join its clock to a leaf of the tree.

.. figure:: images/k2_signoff7_spares.png

   Spare cells (red) and the cells of the patch (blue) on the placed ECO of run
   ``k2-rc-route9`` (commit ``e0873f1``), over the block's cells (grey) and macros.

.. list-table:: Figures of release 1.1 that differ from 1.0 (run ``k2-signoff7``)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.0
   * - setup slack, slow corner, func and bist
     - +20.2 ps
     - +14.3 ps
   * - port registers from their mean clock arrival
     - within 30.1 ps
     - within 32.0 ps
   * - power at full load, cells and macros (macros from typical Liberty)
     - 84.5 mW
     - 80.5 mW
   * - standard-cell power at idle, partial and full load
     - 6.117, 13.495 and 36.262 mW (16.9% and 37.2%)
     - 6.015, 13.061 and 35.576 mW (16.9% and 36.7%)
   * - static drop VDD and VSS at full load
     - 2.31% and 1.67%
     - 2.16% and 1.67%
   * - cells placed without fill; cell area
     - 75,966; 11,880 um2
     - 70,137; 11,005 um2
   * - SLVT share; flops behind a clock gate
     - 4.52%; 93.19%
     - 3.77%; 93.87%
   * - flops outside the scan chains
     - 168 (the 164 new ones among them) and 76 spare flops
     - 4

Hold (+4.0 ps at the fast corner), clock-pin slew (43.1 ps at TT), receive latency (10 cycles)
and throughput (8 cycles per flit) are the same in both releases.

Release 1.2
===========

Release 1.2 repairs three faults of the receive side's replay requests in releases 1.0 and 1.1
(Misti-FEC specification, Receive side, speculation and commit). It is built, like release 1.1,
as a functional ECO on the routed release 1.0 database: the patches of release 1.1 and of the
repair are applied together, so the ECO database holds both. ID reads 32'h4D46_0102, and no
other register or port changes. The changes that software or a partner port can see are:

- A flit that fails, or a gap in the sequence, now asks for replay also while an earlier episode
  is open, once the partner has answered the earlier request (Misti-FEC specification, Receive
  side, speculation and commit). A failure before that answer, and a clean flit dropped for lack
  of a slot while an episode is open, set no request of their own. In releases 1.0 and 1.1 a
  failure in an open episode could wait for the partner's replay timer, and with the timer at 0
  it was never recovered.
- A request set in the cycle in which a header takes the flag is no longer lost.
- A duplicate with symbol errors that arrives behind a rollback now counts in
  ``CNT_DUPLICATES``.
- Under a persistent fault in every word of a receive macro the partner replays about once a
  round trip on the port's requests instead of once a timer period.
- ``REPLAY_TIMEOUT`` 0 is meant for tests. With the timer off, a request lost on the wire or a
  replayed flit lost again can stay lost.

The bench's full-load window now covers only cycles in which the transmitter replays (the
release 1.0 bench opens it 3,000 cycles before the replay starts), so the power figures of
release 1.2 are not measured on the same window as those of earlier releases.

The new registers of both releases hang on copies of 1.0 leaf buffers, fed at the depth of
their 1.0 leaves; where one 1.0 feed would take more than two such copies, they hang on copies
of the feed's buffer instead, so that the 1.0 feed keeps its loads.

.. list-table:: Figures of release 1.2 that differ from release 1.1 (run ``k2-rcc-signoff2``)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.1
   * - setup slack, slow corner, func and bist
     - +23.2 ps
     - +20.2 ps
   * - hold slack, fast corner
     - +4.0 ps
     - +4.0 ps
   * - port registers from their mean clock arrival
     - within 30.1 ps
     - within 30.1 ps
   * - power at full load, cells and macros (macros from typical Liberty)
     - 83.5 mW
     - 84.5 mW
   * - standard-cell power at idle, partial and full load
     - 6.117, 13.506 and 35.201 mW (17.4% and 38.4%)
     - 6.117, 13.495 and 36.262 mW (16.9% and 37.2%)
   * - static drop VDD and VSS at full load
     - 2.31% and 1.56%
     - 2.31% and 1.67%
   * - cells in the final database without fill; cell area
     - 76,131; 11,904 um2
     - 75,966; 11,880 um2
   * - SLVT share; flops behind a clock gate
     - 4.37%; 93.17%
     - 4.52%; 93.19%
   * - flops outside the scan chains
     - 170 (the 166 new ones among them) and 76 spare flops
     - 168 (the 164 new ones among them) and 76 spare flops

The full-load window of release 1.2 holds only replaying cycles, and that of release 1.1 also
3,000 cycles without replay, so the power rows compare different windows as well as different
databases.

Known weaknesses
================

- The read check of release 1.1 covers the receive buffer's read path up to the corrected-beat
  register; a fault in the correction XOR, the corrected-beat register, the fabric output stage
  or the output register still reaches the fabric unmarked. A fault in one stored word does not
  stop delivery: each flit stored there is marked bad, counted and replayed (see `Release
  1.1`_). A chip that integrates release 1.0 instead has no read check at all, and only memory
  BIST finds a receive-macro fault there.
- The 164 flops that release 1.1 adds, and the two that release 1.2 adds, are not in the scan
  chains, so scan tests can neither load nor unload them.
- Releases 1.0 and 1.1 can leave a failed or missing flit to the partner's replay timer, and
  lose it with the timer at 0 (see `Release 1.2`_). In release 1.2 a request is still cancelled
  when a newer flit carries a different acknowledge, so a loss behind flits that wait for the
  fabric can wait for the timer, and on a partly loaded link a failure can restart the partner's
  replay once more for each payload flit on the wire.
- After a reset of both domains the link tag restarts at zero (see `Clocks and resets`_).
- Hold inside the block and at its ports is met with +4.0 ps at the fast corner on the release
  build (run ``k2-signoff5``), and the flow's ECO keeps only 3 ps on its own extraction. Flat
  timing of a chip can read hold a few ps worse than the block alone, so the chip's hold
  margin at the block's ports matters.
- The SRAMs are stand-in macros with typical-only Liberty and no layout. Every SRAM timing and
  power figure is an estimate, and the GDS has no macro layout, so the real macros must be
  merged in.
- Only shifting is verified for scan. The project has no ATPG patterns and no fault coverage
  figure.
- Four changes in the RTL survive the testbench, and none can change a port, a register or a
  macro access (Misti-FEC specification, Verification): the receive framing's beat count
  reloading outside a flit, a replay macro's BIST compare ignoring a check bit that every BIST
  read carries, a partner tag taken when the link leaves DOWN, and the transmit CRC state
  stepping after its last read.
