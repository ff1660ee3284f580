==================
Misti-FEC releases
==================

Two releases are signed off. Release 1.1 (the last section) is the current one: the receive-buffer
read check and spare cells, built as a functional ECO on the routed release 1.0 database, with
its own level ``misti_fec_eco``. The sections before it describe release 1.0, which release 1.1
keeps except where its section says otherwise.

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

Release 1.1 is signed off. It is the receive-buffer read check and the spare cells, built as a
functional ECO on the routed release 1.0 database. Its figures come from a clean-checkout
``make -j 2 signoff`` of commit ``d3cfe0f`` with an empty build folder (run ``k2-signoff7``),
which rebuilt and signed off both levels, and from ``--release`` runs of both levels on that
build (run ``k2-release2``).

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

Sign-off
--------

Run ``k2-signoff7``: ``make -j 2 signoff SIGNOFF_ARGS="--record -j 7"`` on a clean clone of
``d3cfe0f`` with an empty build folder, 256 minutes. It built every 1.0 stage, the 1.0 ECO, the
1.1 logic patch, placement with spares, repair, route and post-route stage, ran both sign-offs
with ``--record`` and the own checks, views and drop maps of both databases. Both gave SIGNOFF
PASS: ``misti_fec`` with 27 checks passing, ``misti_fec_eco`` with 28 (goals 8 of 8), and the
own checks and view checks of both passed. The figures written to ``runs/signoff.csv`` were
those already committed, so the file did not change. Every database of the run has the same MD5
sum as the working-tree builds (``k2-signoff6`` for 1.0, ``k2-rc-route9`` for 1.1).

Run ``k2-release2``: in the same clone, with nothing rebuilt, ``make signoff-1.0`` and ``make
signoff-1.1`` with ``SIGNOFF_ARGS="--release -j 7"``. Both gave SIGNOFF PASS with the release bars:
``misti_fec`` with 28 checks passing (record 19 of 19) and ``misti_fec_eco`` with 29 (record 19
of 19, goals 8 of 8), and the own checks, the 21 view checks and the drop maps passed again for
both; both targets exited 0. ``lock`` is not applicable in the clone, which has no locked limits
beside it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - ``misti_fec_eco``
     - limit or goal
   * - commit
     - ``d3cfe0f``
     -
   * - sign-off verdict
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS
   * - setup slack, slow corner
     - +20.2 ps (func and bist), +4,558 ps (shift)
     - +10 ps in func and bist (release 1.0: +14.3 ps)
   * - hold slack, fast corner, 8 ps uncertainty
     - +4.0 ps
     - positive
   * - clock pins at TT; port registers from the mean arrival
     - 43.1 ps; 30.1 ps
     - 60 ps; 50 ps
   * - static drop VDD and VSS
     - 2.31% and 1.67%
     - 2.4%
   * - power at full load (cells and macros)
     - 84.5 mW, of which 45.7 mW macros (typical-corner Liberty, an estimate)
     -
   * - idle and partial load against full load
     - 16.9% and 37.2%
     - 18% and 45%
   * - clock gating; SLVT share
     - 93.19%; 4.52%
     - at least 90%; at most 32%
   * - receive latency; cycles per flit with two errors per codeword
     - 10; 8.00
     - 11; 8
   * - coverage; mutants
     - 100% of lines, 99.84% of branches; 28 of 30 and 20 of 20
     - at least 1.0's (100%, 99.8%)
   * - cells added, removed, resized, moved; nets rerouted
     - 6,653, 824, 277, 0; 9,010
     - at most 6,911, 1,132, 290, 0; 10,051
   * - spare cells
     - 684 in 76 groups, with 76 tie cells
     - about 1% of the cells
   * - DRC and LVS; view checks
     - clean; all 21 pass
     - clean; all pass
   * - open items in ``signoff/pending``
     - none
     - none

What stays open
---------------

- The check does not cover the correction XOR, the corrected-beat register, the fabric output
  stage or the output register (specification, Read check).
- A fault in one stored word does not stop delivery, as the plan expected: each flit that meets
  the word is marked bad, counted and replayed, and delivery goes on.
- The 164 new flops are not in the scan chains.
- ``files.synth`` of ``misti_fec_eco`` is the 1.0 netlist with the logic patch, not the
  resynthesis of the patched RTL, since equiv cannot decide the XOR trees that the resynthesis
  regroups; the flow's own check proves every register, macro and port input of the patched
  netlist equal to the resynthesis.
- The RTL check's proof of the 718 record-term compare points (``eval_crc_term``) is undecided
  and rests on 64 random runs of 20,000 cycles.
- The goals on cells resized and nets rerouted come from earlier routes of the same patch.
- What release 1.0 left open stays open (above), except its weakness on receive-buffer faults.

The records are ``runs/k2_read_check_tests.rst`` and ``runs/k2_read_check_eco.rst``, and the
README lists every open item.
