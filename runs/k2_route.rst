Routing, the first full sign-off and the ECO
=============================================

These runs take the two-solver netlist of the frozen RTL (``f02dcc3``) from synthesis to GDS on
eight threads, run the whole sign-off on the routed block, and repair its misses by ECO. Slack
is in ps, setup at the slow corner and hold at the fast one, in func mode.

Flow from a clean build
-----------------------

Run ``k2-flow``: ``make synth`` to ``make cts`` on commit ``f719b9a`` in an empty build folder.
Synthesis took 4 minutes, placement and the tree 12. The tree step gave exactly the figures of
``k2-cts-skew`` (3,968 hold buffers, +1.5 ps setup and +9.9 ps hold with placement parasitics),
so the flow repeats from committed files.

Global route with less room on the pin layers
---------------------------------------------

Run ``k2-grt2`` (commit ``6afe273``). With the platform's flat adjustment of 0.25 (run
``k2-grt``, repeated here on the new tree) M2 and M3 carried 36% of their tracks, while M5 to M7
carried at most 13%. The last detailed route of such guides left 15,866 markers after its first
pass, almost all on M2 and M3. ``flow/grt_pre.tcl`` now sets 0.5 on M2, 0.4 on M3 and 0.15 on
M4 to M7:

.. list-table::
   :header-rows: 1

   * - layer
     - demand, flat 0.25
     - usage
     - demand, new setting
     - usage
   * - M2
     - 260,295
     - 35.9%
     - 196,434
     - 40.9%
   * - M3
     - 345,491
     - 35.6%
     - 298,423
     - 40.1%
   * - M4
     - 146,209
     - 19.5%
     - 196,551
     - 23.6%
   * - M5
     - 99,328
     - 12.7%
     - 140,838
     - 16.0%
   * - M6 and M7
     - 71,769
     - 10.2% and 3.6%
     - 90,721
     - 10.9% and 4.5%

Wire length stayed at 650 mm with no overflow on any layer. The worst setup slack on global-route
parasitics was -42.6 ps before repair (-46.3 with the flat setting) and +0.08 ps after, with
154 hold buffers (206 with the flat setting).

Detailed route
--------------

Run ``k2-drt2``: the flow's detailed route of ``k2-grt2`` on eight threads, 56.5 minutes and
27.0 GB at the peak::

    pass      0       1      2     3     4     5     6
    markers   14,035  1,337  567   17    11    5     0

The first pass took 17 minutes, against 37 for the flat guides of ``k2-drt``, and left 14,035
markers, mostly M2 end-of-line keep-outs and rechecks. Every later pass was shorter, and the
route ended clean. Fill and the final report took 5 minutes more.

First full sign-off
-------------------

Run ``k2-signoff1``: ``signoff run signoff/misti_fec.toml`` on ``k2-drt2`` (commit ``ecca803``,
before the ECO and with the first grid), eight cores, 23 minutes. Verdict SIGNOFF FAIL with 25
checks passed, among them bench, gate-level simulation of every run on both netlists (BIST
included), equivalence, the RTL match, crossings, structure, placement, routing, DRC, LVS,
clocks (every port register within 30 ps of the mean), constraints, mutants and coverage. The
misses::

    FAIL  electrical   slew/func/SS: 9 pins over; worst u_rx_path.u_correct.roots_q[1]$_DFFE_PP_/SI
                       0.3338 ns (at most 0.32), _081326_/A 0.3311 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.006124 ns, u_tx_path.u_control.stage_kind_q[2] to
                       u_tx_path.u_encoder.remainder_q[23]; 1 of 19263 endpoints miss
    FAIL  ir           drop/VDD: 18.015 % (at most 2.4), 126 mV at u_rx_path.u_buffer.g_macro[3]
                       drop/VSS: 13.136 % (at most 2.4), 92 mV at u_tx_path.u_buffer.g_macro[0]
    ERROR record       runs/signoff.csv has no row for misti_fec

Hold was met everywhere (+1.3 ps worst, fast corner). The slew and setup misses come from wires
that the flow had only estimated: the worst slews are on long scan-chain and correction nets,
and the setup miss is a single encoder endpoint. Both are repaired by the ECO below.

Power grid judged on the routed block
-------------------------------------

Run ``k2-grid``: the supply straps of the ``k2-signoff1`` database replaced by each candidate
grid (the signal routing left as it was, so only drop is meaningful), then ``signoff run --only
power,ir``. The first grid dropped most along the 1.6 um M8 and M9 straps, 50 um apart for each
net and fed at three points beside each bump, and through the single M7 pair of each period.
Worst drop at full load, in %:

.. list-table::
   :header-rows: 1

   * - grid
     - power (mW)
     - VDD
     - VSS
   * - first grid (one M8 and M9 pair a bump row, one M7 pair a period, 36 feed points)
     - 108.3
     - 18.02
     - 13.14
   * - M8 and M9 mesh of 1.6 um pairs every 6.25 um, four M7 pairs a period, 16 um pads (90 points)
     - 108.3
     - 3.68
     - 2.64
   * - the same with 2 um mesh straps and M6 every 2.7 um
     - 108.3
     - 2.82
     - 2.32
   * - the same, macro power as Liberty gives it
     - 80.3
     - 2.17
     - 2.24

The first three rows count each macro's Liberty power and the specification's estimate on top of
it, since ``macro_mw`` adds to Liberty. The macros' Liberty power at full load (2.85 mW for a
replay macro, 5.54 mW for a receive macro) is already above the specification's estimates (2.5
and 2.0 mW), so the configuration now takes Liberty alone, which still counts more macro power
than the specification assumes. The worst VDD point stays at receive macro 3 in the north-east
corner, 65 to 80 um from the nearest VDD bumps; the worst VSS point moved into the logic. The
2 um straps are the widest that the M8 and M9 rules allow.

Idle power on the routed netlist
--------------------------------

``scripts/check_power_ratio`` on the final netlist of ``k2-drt2`` with its extracted SPEF
(typical corner, activity of 99.9% of pins from gate-level simulation)::

    FIGURE idle_cell_power_mw 7.777
    FIGURE partial_cell_power_mw 14.257
    FIGURE full_cell_power_mw 35.476
    FIGURE idle_power_pct 21.9
    FIGURE partial_power_pct 40.2
    FAIL idle power is 21.9% of full load, above 18%

On the placed database, with ideal clocks, idle was 16.0%. The difference is the clock tree,
which the placed database did not have. Standard-cell power by kind, in mW:

.. list-table::
   :header-rows: 1

   * - kind
     - idle
     - full load
   * - clock tree and clock gates (1,173 cells, 825 of them BUFx16f)
     - 3.18
     - 5.67
   * - XOR and XNOR gates (CRC, syndrome and encoder trees)
     - 1.35
     - 11.70
   * - flops
     - 2.46
     - 9.92
   * - other logic, hold and repair buffers
     - 0.78
     - 8.19

At idle the tree's ungated part (trunk 0.76 mW, ungated register tree 0.63 mW) runs every cycle,
and the gated subtrees of the four 256-bit beat registers that load every beat, null flits
included (receive framing ``beat_data``, transmit ``phy_tx_data``, receive CRC ``share_q`` and
the syndrome accumulators), take another 2.1 mW with their flops. The tree builder used BUFx16f
for every level and every leaf. Two changes were worked out but not run. A smaller sink and
tree buffer (BUFx8 and BUFx4) would save an estimated 1.2 mW at idle and 2 mW at full load,
which alone brings idle to about 19.7%, still over the limit. Loading each 32-bit lane of those
registers only when its value changes keeps their clocks still during the zero beats of null
flits, an estimated 2 mW at idle, and needs an RTL change with a reason from this report. The
miss stands in ``signoff/pending``.

Second build with the new grid
------------------------------

Run ``k2-flow2``: floorplan to GDS with the grid of commit ``211aa9c``, from the same synthesized
netlist, eight threads. The new M6 and M7 straps changed the routing estimate that placement
reads, so the placement and tree differ from ``k2-flow``: the tree needed 2,224 hold buffers
(3,968 before) and no late clock gate had to be moved up. Global route again had no overflow;
worst setup +0.4 ps after repair, 135 more hold buffers. Detailed route took 62 minutes::

    pass      0       1      2     3     4
    markers   14,300  1,307  639   19    0

Sign-off of this database (run ``k2-signoff2``, the sign-off configuration with the file paths
of this build, three cores, 61 minutes) passed 25 checks, DRC and LVS of the new grid, clocks,
gate-level simulation and mutants among them, with hold at +4.3 ps. It failed on the same kinds
of miss as ``k2-signoff1``, now much smaller, and the drop of VDD passed::

    FAIL  slack        setup/func/SS: -0.001409 ns, u_tx_path.u_control.stage_kind_q[2] to
                       u_tx_path.u_encoder.remainder_q[12]; 1 of 19263 endpoints miss
    FAIL  electrical   slew/func/SS: 8 pins over, worst 0.3289 ns (at most 0.32);
                       slew/func/FF: 28 pins over, worst prdata[7]/SE 0.3292 ns
    FAIL  ir           drop/VSS: 2.5436 % (at most 2.4), 17.8 mV at clkbuf_leaf_4_link_clk (43.3, 70.7)

The VSS hot spot sits on a cluster of BUFx16f leaf buffers of the clock tree, 18 um from the
nearest VSS bump; the same spot read 2.24% on the first placement. The tree's buffer size is
the next change for both this and idle power.

ECO
---

``flow/eco.tcl`` reads the routed block with its extracted parasitics, repairs slew and
capacitance with a 10% margin, setup with a 10 ps margin and hold with 5 ps, legalizes only the
new and resized cells, takes up the wires of their nets and of every cell within 1 um, and
routes again. On ``k2-flow2`` it changed 24 cells (19 slew buffers on 11 nets, 2 hold buffers,
sizing and threshold swaps) and took up the wires of 902 nets.

Two tool traps were met. The first ECO run, on ``k2-drt2``, was killed by the kernel when a
second detailed route ran beside it (two routers need about 55 GB). The router then stopped
twice with DRT-1231 on a scan-enable pin that no changed net reached
(``staged_record_q[150]/SE`` and ``eval_crc_term[7]/SE``). Computing access points afresh did
not help. The script now reads the pin from its log, takes up the wires of every net within
1 um of that flop and routes again, which got past it on the second attempt.

The retried route then ran its first pass over the whole block and ended it with 13,985 markers,
about as many as the first pass of a full route (14,300), although only the wires of about 1,000
nets had been taken up. Why the router treated the block as new was not found; computing all
access points afresh before the route, which this run did for the first time, is the first
suspect. The run was stopped there, 25 minutes in, so that the work could land, and the ECO has
not produced a database yet. The sign-off figures in the README are therefore those of
``k2-signoff2``, before the ECO.

Report excerpts
---------------

Power of the three workloads on the final netlist of ``k2-flow2`` with its extracted SPEF, at
the typical corner, from ``scripts/check_power_ratio`` (OpenROAD ``report_power``, W). The
macros' power is their Liberty's and is left out of the ratios::

    WORKLOAD idle
    Sequential           2.275541e-03 1.620101e-04 2.570198e-05 2.463253e-03   4.7%
    Combinational        9.855527e-04 1.060261e-03 5.557916e-05 2.101393e-03   4.0%
    Clock                1.685045e-03 1.492053e-03 9.883896e-06 3.186982e-03   6.1%
    Macro                4.305301e-02 0.000000e+00 1.546800e-03 4.459981e-02  85.2%
    WORKLOAD partial
    Sequential           3.678440e-03 5.045017e-04 2.571167e-05 4.208654e-03   7.1%
    Combinational        2.857220e-03 3.316866e-03 4.952303e-05 6.223609e-03  10.6%
    Clock                1.989713e-03 1.837583e-03 9.483996e-06 3.836780e-03   6.5%
    Macro                4.310340e-02 0.000000e+00 1.546800e-03 4.465020e-02  75.8%
    WORKLOAD full
    Sequential           8.078146e-03 1.837507e-03 2.507627e-05 9.940729e-03  12.4%
    Combinational        9.391533e-03 1.043352e-02 4.107652e-05 1.986613e-02  24.7%
    Clock                2.874671e-03 2.857621e-03 8.812254e-06 5.741104e-03   7.1%
    Macro                4.323574e-02 0.000000e+00 1.546800e-03 4.478254e-02  55.7%
    FIGURE idle_power_pct 21.8
    FIGURE partial_power_pct 40.1

Static drop of ``k2-signoff2`` (sign-off's ``ir`` check, full-load window of the workload run,
fed at the 90 bump points of each net)::

    Net              : VDD                        Net              : VSS
    Total power      : 8.04e-02 W                 Total power      : 8.04e-02 W
    Supply voltage   : 7.00e-01 V                 Supply voltage   : 0.00e+00 V
    Average IR drop  : 3.25e-03 V                 Average IR drop  : 2.40e-03 V
    Worstcase IR drop: 1.52e-02 V                 Worstcase IR drop: 1.78e-02 V
    Percentage drop  : 2.17 %                     Percentage drop  : 2.54 %
