The project's own checks on bad inputs
======================================

Every check that the project writes was run once on an input that must fail, and did. The
inputs that are small enough are kept in ``tests/cases/``; the others were made by a script on a
copy of a database and are described here.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``scripts/check_flow.tcl``
     - a copy of ``ports.sdc`` with one budget on a port that does not exist
     - ``port 'no_such_port' not found``, exit 1
   * - ``scripts/check_flow.tcl``
     - a copy of ``ports.sdc`` without the ``fab_rx`` output delays
     - 260 unconstrained endpoints, exit 1
   * - ``scripts/check_flow.tcl`` and ``scripts/check_floorplan``
     - a placed database with one MY replay macro turned to R0 and ``fab_rx_data[7]`` moved to
       the west edge
     - ``orientations R0 R0 MY R0, MY R0 MY R0 expected``, ``pin fab_rx_data[7]: on the west
       edge``, ``overlaps g_macro[0]``, exit 1
   * - ``scripts/check_floorplan``
     - the SI pin of chain 3's 500th flop disconnected
     - ``scan chain 3: breaks after 499 flops``, ``632 of 9161 SDFH flops on no chain``, exit 1
   * - ``scripts/check_floorplan``
     - one clock gate's SE tied low by a new TIELO cell
     - ``SE of 1 of 71 clock gates off scan_en``, exit 1
   * - ``scripts/check_floorplan``
     - one inverter moved 0.54 um west of a receive macro, into its halo
     - ``keep-out of cells: _059246_ ... within the halo of u_rx_path.u_buffer.g_macro[0]``,
       exit 1
   * - ``scripts/check_floorplan``
     - the database before scan stitching
     - ``NOT CHECKED scan chains: not stitched``, counted as a failure, exit 1
   * - ``scripts/scan_shift_sim``
     - SE of chain 3's 500th flop tied low by a new TIELO cell (``tests/cases/scan_fault.py
       --fault enable``)
     - ``chain 3: 612 of 1197 bits wrong``, exit 1
   * - ``scripts/scan_shift_sim``
     - SI of chain 3's 500th flop moved to the scan net of chain 4's 500th flop
       (``tests/cases/scan_fault.py --fault input``)
     - ``chain 3 breaks after 499 flops``, ``chain 4 forks after 499 flops into 2 stages``,
       ``1265 of 9161 scan flops on no chain``, exit 1
   * - ``scripts/check_views``
     - ``tests/cases/bad_views/`` (a LEF of another macro, an empty slow Liberty)
     - ``misti_fec.lef ... no line matches '^MACRO misti_fec$'``, ``misti_fec_slow.lib empty``,
       ``views: 13 of 13 missing or wrong``, exit 1
   * - ``scripts/check_views``
     - ``make views VIEWS_STAGE=4_cts``, a database with no GDS and no detailed routing
     - GDS and the three SPEF files missing, ``views: 4 of 13 missing or wrong``, exit 1. With
       the comparisons (run ``k2-views`` on the ``4_cts`` database of ``k2-flow2``) also ``no
       DEF at .../4_cts.def`` for the LEF and M7 checks and the three Liberty models off by
       the OCV, ``views: 9 of 21 checks failed``, exit 1
   * - ``scripts/check_views``
     - copies of the LEF, the DEF, the slow Liberty and the func SDC made by the sed scripts in
       ``tests/cases/bad_views/``
     - a pin on the wrong layer and edge, an M7 stripe closed, an M7 wire in a stripe, a changed
       setup arc, an output pin without its capacitance and a changed period, budget and case,
       each by name, exit 1 each (the lines are in ``runs/k2_views.rst``)
   * - ``scripts/check_slvt.tcl``, ``scripts/check_clock_gating.tcl``, ``scripts/four_state_sim``
     - ``tests/cases/bad_netlist.v``
     - 100% SLVT, 0% gated flops, ``phy_tx_valid`` unknown in 200 of 200 cycles, exit 1 each
   * - ``scripts/check_sram_enables``
     - ``tests/cases/replay_read_at_idle.vcd`` as both traces
     - ``idle_replay_enables 1`` and one enable outside a write or replay cycle, exit 1
   * - ``scripts/check_power_ratio``
     - ``tests/cases/clock_only.saif`` for all three workloads
     - 0% of pins with simulated activity, ``no activity for 16 macro enable pins`` for each
       workload and both ratios at 100%, exit 1
   * - ``scripts/check_power_ratio``
     - the idle SAIF of ``k2-flow2`` with every ``ce_in`` line deleted (``sed '/^    (ce_in /d'``)
     - ``no activity for 8 macro enable pins, u_tx_path.u_buffer.g_macro[0].u_ram.u_macro/ce_in
       the first``, exit 1
   * - ``scripts/ir_report``
     - a folder with no sign-off output
     - ``FAIL no build/no_such_run/report.json``, exit 1
   * - ``scripts/ir_report``
     - a copy of the ``k2-signoff2`` ir output with the voltage of line 1000 of
       ``VSS.voltage.csv`` deleted
     - ``VSS.voltage.csv line 1000 cannot be read``, exit 1
   * - ``scripts/ir_report``
     - the same copy with ``VSS.voltage.csv`` of run ``k2-grid`` beside the ``k2-signoff2`` log
     - ``worst node of ... VSS.voltage.csv drops 15.652 mV, its log 17.800 mV``, exit 1
   * - ``scripts/ir_report``
     - the same copy with every voltage of ``VDD.voltage.csv`` set to 0.7 V and the log's worst
       drop to 0
     - ``VDD: no node of ... drops, so the analysis did not load the rail``, exit 1
   * - ``scripts/ir_report``
     - the same copy without ``VDD.log``
     - ``FAIL no .../ir/VDD.log``, exit 1

``scripts/check_power_ratio`` first failed on the real design too: only 13.9% of pins took
their activity from the gate-level simulation, because Verilator's trace left out Yosys's
internal nets. With the netlist's own nets traced (``--trace-underscore``) and the activity of
each net written onto every cell pin on it, 99.8% of the placed database's pins are annotated
(the rest are tie nets), and on the placed database of run ``k2-place`` with estimated
parasitics::

    idle     4.474 mW   16.0% of full load   (limit 18%)
    partial 10.188 mW   36.4% of full load   (limit 45%)
    full    28.009 mW

On the synthesized netlist alone, without wires, the same runs give 17.7% and 37.4%. These are
not sign-off figures. On the final netlist of run ``k2-flow2`` with its extracted SPEF, idle is
21.8% and partial load 40.1% of full load (7.75, 14.27 and 35.55 mW), so idle misses its limit
there; ``runs/k2_route.rst`` gives the breakdown.

Scan shift simulation
---------------------

``scripts/scan_shift_sim`` traces every chain of a netlist from its ``scan_in`` pin, through
buffers and inverters, from SI to QN of each scan flop, to its ``scan_out`` pin. Every SDFH flop
must be on exactly one chain, every chain must have one clock, and the trace must agree with the
flow's chain list in clock, length, polarity and order. The netlist is then simulated in
Verilator with ``test_mode`` and ``scan_en`` high and both clocks at the 100 MHz shift period of
``constraints/shift.sdc``. All nine chains are shifted together with a pseudo-random sequence of
twice the longest chain plus 64 bits, and ``scan_out`` must repeat ``scan_in`` exactly one chain
length later, inverted when the chain has an odd number of inversions.

The netlist written from the global-route database (``5_1_grt.odb``, clock tree built, chains
reordered and timing repaired) passes in 93 s, 87 s of which is the Verilator build::

    chain  ports                   clock     length  buffers  inversions  cycles  compared  mismatches
        0  scan_in[0]>scan_out[0]  link_clk    1132       23    1132 even    2328      1196           0
        1  scan_in[1]>scan_out[1]  link_clk    1131       34    1131 odd     2328      1197           0
      ...
        8  scan_in[8]>scan_out[8]  apb_clk      109       10     109 odd     2328      2219           0
    PASS 9 chains, 9161 scan flops, each shifted 2328 cycles without a miss

The same netlist with about 130,000 filler and decap cells placed in a copy of the database also
passes, as does the netlist of the clock-tree database. The final netlist of run ``k2-flow2``
(routed, filled, before the ECO) passes in 96 s.

With the SE of one flop tied low, that flop loads its functional input instead of its scan
input. Here the input is the bit of ``staged_record_q[36]``, 60 places earlier on chain 3, so
``scan_out`` follows ``scan_in`` exactly but 59 cycles early::

    3  scan_in[3]>scan_out[3]  link_clk    1131       38    1131 odd     2328      1197         612
    FAIL chain 3: 612 of 1197 bits wrong, the first on cycle 1131; scan_out agrees best with
    scan_in 1072 cycles earlier, inverted (1256 of 1256 bits)

Two other ways of simulating were tried first and dropped. Icarus with the kit's cell models
took 9.4 minutes for 2,500 shift cycles. Verilator with the kit's sequential UDP tables ran in
2 s, but with zero delays a flop behind a clock gate then saw the new value of its neighbour on
the ungated clock, and a bit crossed chain 0 (1,132 flops) in 26 edges. The check therefore
takes its flops and clock gates from the project's two-state models, as the power check does,
whose nonblocking updates are safe for a clock tree of any depth, and the combinational cells
from the kit.
