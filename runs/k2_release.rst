Release reports of the final database
=====================================

The reports of the release, on the database after the ECO (run ``k2-eco4``, commit ``9d56ccd``)
and its sign-off (run ``k2-signoff3``). Figures that rest on the stand-in macros' typical-only
Liberty are estimates.

Memory BIST on the final netlist
--------------------------------

The sign-off's ``gatesim`` check ran the testbench's ``bist`` run on the final netlist from three
random starts and from all ones (24 of 24 runs passed, every bench run included). The ``bist``
run goes through the APB registers only: a clean BIST pass over all 12 macros (status
``0x0000000a``), a start that is refused while flits are outstanding (status bits 2 to 0 ``110``), a run
with a fault planted in replay macro 5 and receive macro 2 that must report exactly those two
(status bits 3 to 0 ``0010`` and the fail mask in bits 27 to 16 ``0x420``), a clean run after the faults are gone, and traffic
after BIST. A wrong status fails the run. Lines of the first random start
(``gatesim/final/run.test=bist.seed1.log``)::

    [240.0 ns] run bist, link clock 1.000 ns
    [3100.0 ns] BIST run took about 2860 cycles, status 0x0000000a
    [4600.0 ns] disabling the link
    [4670.0 ns] link disabled
    [13310.0 ns] partner saw 87 CRC failures on replayed flits
    [14960.0 ns] flits delivered: 455 to the partner, 626 to the fabric, 0 marked bad, 14960 cycles
    BENCH PASS

The refused start and the two fault runs print nothing when they pass; their checks are the
``fail`` calls of ``run_bist`` in ``tb/misti_fec_tb.sv``.

Power by workload
-----------------

``make own-checks`` (``scripts/check_power_ratio`` on the final netlist and SPEF, typical
corner, gate-level activity simulated afresh)::

    FIGURE idle_cell_power_mw 6.025
    FIGURE idle_sequential_power_mw 1.606
    FIGURE idle_combinational_power_mw 2.163
    FIGURE idle_clock_power_mw 2.257
    FIGURE idle_macro_liberty_mw 44.600
    FIGURE idle_macro_estimate_mw 7.170
    FIGURE idle_replay_macro_enable_cycles 0
    FIGURE partial_cell_power_mw 13.146
    FIGURE partial_macro_estimate_mw 10.409
    FIGURE partial_replay_macro_enable_cycles 4536
    FIGURE full_cell_power_mw 35.814
    FIGURE full_clock_power_mw 5.721
    FIGURE full_macro_liberty_mw 44.783
    FIGURE full_macro_estimate_mw 17.150
    FIGURE idle_power_pct 16.8
    FIGURE partial_power_pct 36.7
    PASS

Static drop
-----------

``scripts/ir_report`` on the output of ``k2-signoff3``::

    rail    power (mW)  drop (mV)  drop (%)  at 1.25x (%)  limit (%)  worst node
    VDD           80.7      15.12     2.160         2.700        3.0  u_rx_path.u_buffer.g_macro[3].u_ram.u_macro (203.9, 133.8)
    VSS           80.7      17.82     2.545         3.182        3.0  clkbuf_0__059788_ (53.0, 70.7)

Maps: ``doc/images/k2_signoff3_VDD_drop.png`` and ``doc/images/k2_signoff3_VSS_drop.png``. VSS
missed the limit there.

``scripts/ir_report`` on the output of the clean-checkout run ``k2-signoff4`` (commit
``4e7fdbe``, with the VSS rail under the macros fed)::

    rail    power (mW)  drop (mV)  drop (%)  at 1.25x (%)  limit (%)  worst node
    VDD           80.4      15.10     2.157         2.696        3.0  u_rx_path.u_buffer.g_macro[3].u_ram.u_macro (203.9, 133.8)
    VSS           80.4      11.68     1.668         2.085        3.0  hold9552 (20.4, 155.5)

Both rails met the limit; the maps of that run were replaced by those of ``k2-signoff5``.

``scripts/ir_report`` on the output of the clean-checkout run ``k2-signoff5`` (commit
``e64798f``, the release's build)::

    rail    power (mW)  drop (mV)  drop (%)  at 1.25x (%)  limit (%)  worst node
    VDD           80.5      15.13     2.161         2.701        3.0  u_rx_path.u_buffer.g_macro[3].u_ram.u_macro (203.9, 133.8)
    VSS           80.5      11.67     1.668         2.084        3.0  hold9552 (20.4, 155.5)

Maps: ``doc/images/k2_signoff5_VDD_drop.png`` and ``doc/images/k2_signoff5_VSS_drop.png``. Both
rails meet the limit, and the estimate note of the report stands: 44.9 of the 80.5 mW is the
macros' power from their typical-corner Liberty.

Hand-off views
--------------

``make views VIEWS_CORES=2`` on the final database, 21 checks::

    ok   Liberty slow             port timing                  1180 arcs of 576 ports within 2 ps: setup and hold up to 0.0 ps (apb_pwdata[0]); clock to output up to 1.3 ps (fab_rx_data[235]) ...
    views: all 21 checks pass
