=====================
Misti-FEC release 1.0
=====================

Release 1.0 hands ``misti_fec`` to chip integration as a routed block with its views, the
documents that specify it and the scripts that check it. Every file of the release is built
from one commit of this repository with the installed tools, and none of the views is
committed.

Contents
========

The views are written by ``make views`` into ``build/views/`` from the database after the ECO
(``build/flow/results/asap7/misti_fec/eco/6_final.odb``).

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - file
     - contents
     - corner or mode
   * - ``misti_fec.gds``
     - layout, the flow's ``6_final.gds`` (the SRAMs are black boxes)
     - all
   * - ``misti_fec.lef``
     - abstract, every layer obstructed except the reserved M7 stripes
     - all
   * - ``misti_fec.v``
     - netlist without taps, fill and decaps
     - all
   * - ``misti_fec_pg.v``
     - netlist with supplies and every cell, for LVS
     - all
   * - ``misti_fec_slow.lib``, ``misti_fec_fast.lib``, ``misti_fec_typical.lib``
     - timing models of the functional mode, one session for each corner
     - SS 0.63 V 100 C, FF 0.77 V 0 C, TT 0.70 V 25 C
   * - ``misti_fec_slow.spef``, ``misti_fec_fast.spef``, ``misti_fec_typical.spef``
     - extracted parasitics, one set of extraction rules for all three
     - SS, FF, TT
   * - ``misti_fec_func.sdc``, ``misti_fec_shift.sdc``, ``misti_fec_bist.sdc``
     - constraints of each mode with their sources inlined and the port budgets resolved
     - ``func``, ``shift``, ``bist``

The documents are the Misti-FEC specification, the interface document, the design review, the
integration notes and this page, with the run records in ``runs/`` and the README.

The scripts that check the block beyond the sign-off command are:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - script
     - what it checks
   * - ``scripts/check_views``
     - every view present and of the block; LEF pins, edges and M7 openings against the DEF;
       Liberty port timing against a timing run of each corner; each SDC against its mode's
       constraints
   * - ``scripts/scan_shift_sim``
     - every scan chain of the final netlist shifts without a miss
   * - ``scripts/four_state_sim``
     - no control output is unknown after reset
   * - ``scripts/check_power_ratio``
     - idle and partial-load standard-cell power against full load
   * - ``scripts/check_slvt.tcl``, ``scripts/check_clock_gating.tcl``
     - SLVT share and clock gating of the final database
   * - ``scripts/check_sram_enables``
     - replay macro enables at idle and partial load
   * - ``scripts/check_floorplan``, ``scripts/check_flow.tcl``
     - floorplan, pins, keep-outs and scan chains of the placed design, and the flow's
       constraints

How it is built
===============

The release is built by ``make signoff`` from a clean checkout of the release commit, with an
empty ``build/`` folder. The target runs synthesis, floorplan, placement with scan, the clock
tree, routing, fill and GDS, then the ECO on the routed block (``make eco``), the whole sign-off
(``signoff run signoff/misti_fec.toml``), the project's own checks (``make own-checks``) and the
views (``make views``). A sign-off miss that stands in ``signoff/pending`` gives the verdict
SIGNOFF OPEN, which the target lets pass, but a failing own check or view check fails it.

The release is signed off only when that run gives SIGNOFF PASS, the own checks and the view
checks pass, and ``signoff run signoff/misti_fec.toml --release`` passes with nothing open.
Otherwise it goes out from the best routed database with each miss listed below, and the README
says that the block is not signed off.

Figures of the release
======================

The figures come from the last full run, a clean-checkout ``make signoff`` of commit
``e64798f`` with an empty build folder (run ``k2-signoff5``). Every item of every check passed
there; the verdict was SIGNOFF FAIL only because the pending list still held a row under which
nothing failed. Commit ``4c41cc2`` removed the row, and ``make signoff SIGNOFF_ARGS="--release
-j 12"`` at that commit, in the same clean clone with no flow input changed (run
``k2-release1``), gave SIGNOFF PASS with the release bars and passed the own checks and the
views again. Release 1.0 is that build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - figure
     - limit
   * - full run
     - ``k2-signoff5``, clean-checkout ``make signoff`` (flow, ECO, sign-off, own checks, views)
     -
   * - commit
     - ``e64798f`` (build); ``4c41cc2`` (release run)
     -
   * - sign-off verdict
     - SIGNOFF PASS with ``--release`` (``k2-release1``): 28 checks pass; lock, frozen,
       antenna, rebuilt, levels and faults not applicable
     - SIGNOFF PASS
   * - setup slack, slow corner, all modes
     - +14.3 ps (func and bist), +4,506 ps (shift)
     - 0 ps
   * - hold slack, fast corner, all modes
     - +4.0 ps
     - 0 ps
   * - worst slew
     - within the Liberty limits at every corner; clock pins up to 43.1 ps at TT
     - 0.32 ns; clock pins 60 ps at TT
   * - port registers against their mean clock arrival
     - 32.0 ps
     - 50 ps
   * - static drop VDD and VSS
     - 2.16% and 1.67%
     - 2.4%
   * - power at full load (cells and macros)
     - 80.5 mW, of which 44.9 mW macros (typical-corner Liberty, an estimate)
     -
   * - idle power against full load
     - 16.9%
     - 18%
   * - partial-load power against full load
     - 36.7%
     - 45%
   * - DRC and LVS
     - clean
     - clean
   * - view checks
     - all 21 pass
     - all pass
   * - open items in ``signoff/pending``
     - none
     - none

What stays open is listed in the README under Open items and in the integration notes under
Known weaknesses: hold at the fast corner is met with 4.0 ps, every ECO reroutes the block's
first passes, the SRAM figures rest on stand-in macros, scan has no ATPG patterns, and four
surviving mutants and one uncovered scan-only branch are argued, not tested.

Release 1.1
===========

Release 1.1 is not released yet. It is the receive-buffer read check and the spare cells, built
as a functional ECO on the routed release 1.0 database, and release 1.0 stays the signed-off
block until a clean-checkout ``make signoff`` of a release commit gives SIGNOFF PASS for both
levels.

What changes and why
--------------------

In release 1.0 a fault in a receive macro reaches the fabric inside a flit marked good, because
the verdict of a read flit comes from its arrival CRC and error pattern and never from the beats
read back. The bench runs that plant such faults fail on the 1.0 RTL (run ``k2-rc-bench10``).
Release 1.1 judges every delivered flit by the CRC of its corrected beats as read
(specification, Read check): a second tree takes the read data, its 64-bit share is registered
beside the error pattern's shares, and the registered forwarding decision adds it into the
residue. A clean flit's failure counts in ``CNT_BUFFER_FAULTS`` (0x048) and sets the sticky
``LINK_STATUS.buffer_fault`` (bit 21); a corrected flit's failure counts in ``CNT_CRC_FAIL``. ID
reads 32'h4D46_0101. 76 groups of spare cells go in with it (specification, Spare cells).

The 1.0 RTL, bench and flow scripts stay as they are. The RTL and bench changes are the patches
``eco/read_check_rtl.patch`` and ``eco/read_check_bench.patch``, which ``make eco-source``
applies to a copy. ``make signoff`` builds and judges both levels: ``signoff-1.0`` as in release
1.0, and ``signoff-1.1``, which synthesises the patched copy, applies the logic patch to the
signed-off 1.0 database, places the new cells and the spares with every 1.0 cell locked, repairs
the patch, routes it and runs ``signoff run signoff/misti_fec_eco.toml`` with the ECO's own
checks and views.

State
-----

The last ECO database is that of run ``k2-rc-route9`` (commit ``e0873f1``): 6,653 cells added,
824 swept, none moved, routed to zero router markers. Its logic patch keeps the 1.0 cones of 33
changed APB inputs and corrects them with a few gates, which took the swept gates from 1,145 to
824 against a goal of at most 1,132 (second attempt on that goal; the goal was not widened).
Its sign-off in the working tree (run ``k2-rc-signoff6``, ``make signoff-1.1`` with
``--record``) gives SIGNOFF PASS for ``misti_fec_eco``: 29 checks pass, among them rtl,
gatesim, slack (setup +20.2 ps, hold +4.0 ps), electrical, DRC, LVS, equiv, frozen, goals,
power (84.5 mW, an estimate) and drop (VDD 2.31%, VSS 1.67%), and the own checks and views
pass. ``signoff run --release`` on the same build passes the release bars (run
``k2-rc-signoff7``, commit ``8e13d91``: 30 checks, record 19 of 19). Release 1.1 is still not
released: no clean-checkout ``make signoff`` of both levels and no release run from a clean
checkout have been made, and the figures above come from a build carried over between runs. The records are ``runs/k2_read_check_tests.rst`` and
``runs/k2_read_check_eco.rst``, and the README lists what is open.
