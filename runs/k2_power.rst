Power by workload and static drop, development figures
======================================================

The release reports power for the three bench workloads and the static drop of each rail, both
from the final routed database with extracted parasitics. ``make power-report`` runs
``scripts/check_power_ratio`` and ``make ir-report`` runs ``scripts/ir_report`` on the output of
the sign-off run. The figures below were taken on data of run ``k2-flow2`` (routed, before the
ECO) and of the sign-off runs of that period, ``k2-signoff2`` and ``k2-grid``. They only show
what the reports give, and they are to be replaced by the figures of the final run.

Power by workload
-----------------

``scripts/check_power_ratio`` on the final netlist and SPEF of ``k2-flow2``, with the gate-level
activity that the same script had written for that netlist (``--saif``, so nothing was
simulated again), typical corner, two threads, 70 s::

    scripts/check_power_ratio build/flow2/results/asap7/misti_fec/base/6_final.v \
      --spef build/flow2/results/asap7/misti_fec/base/6_final.spef \
      --saif build/checks/power_ratio/idle.saif build/checks/power_ratio/partial.saif \
             build/checks/power_ratio/workload.saif --threads 2

.. list-table::
   :header-rows: 1

   * - mW
     - idle
     - partial
     - full
   * - sequential
     - 2.463
     - 4.209
     - 9.941
   * - combinational
     - 2.101
     - 6.224
     - 19.866
   * - clock
     - 3.187
     - 3.837
     - 5.741
   * - standard cells
     - 7.751
     - 14.269
     - 35.548
   * - against full load (limit)
     - 21.8% (18%)
     - 40.1% (45%)
     -
   * - macros, Liberty (estimate)
     - 44.600
     - 44.650
     - 44.783
   * - macros, specification (estimate)
     - 7.170
     - 10.409
     - 17.150
   * - replay macro enable cycles
     - 0
     - 4,536
     - 21,750
   * - link clock cycles in the window
     - 5,000
     - 5,000
     - 6,000

The two macro figures differ because they count different things. The Liberty models charge
1.345 pJ on every clock edge, enabled or not, and the macro clocks run in every cycle, so their
power hardly moves with the workload. The specification's estimate (2.5 mW for each enabled
256x64 macro, 2.0 mW for each enabled 64x64 macro and 0.02 mW in standby) follows the enables.
Each macro's enabled fraction is the high time (T1) of its enable pins over the window: ``ce_in``
for a replay macro, ``wen_in`` and ``ren_in`` for a receive macro. The SAIF does not say how
often a receive macro's two enables overlap, so their sum, capped at the whole window, is used.
That is an upper bound. At full load the sum exceeds the window, and each receive macro counts at
the full 2.0 mW.

Almost all of the idle estimate comes from the receive buffer. Its write enable is high in 7 of
every 8 cycles at idle (T1 of 4,375 of 5,000 ns), because the beats of every arriving null flit
are written. The replay macros are never enabled at idle, as the specification requires.

The replay enable cycles are summed over the eight macros, from the gate-level activity. Four
macros take each 256-bit beat, so the 4,536 macro cycles at partial load are about 1,134 cycles
with a bank enabled, 22.7% of the window. ``scripts/check_sram_enables`` counts cycles with any
replay macro enabled in an RTL simulation, from link initialization to the end of the run, and
gave 0 at idle and 1,256 of 6,446 cycles (19.5%) at partial load. The windows differ, so the
two figures are not expected to agree exactly. The check of which cycles may enable a macro
remains with ``scripts/check_sram_enables``.

Static drop
-----------

``scripts/ir_report`` reads the ``ir`` folder of a sign-off run (``VDD.log``, ``VSS.log``,
``VDD.voltage.csv`` and ``VSS.voltage.csv``) and its ``report.json``. It takes the worst node of
each voltage file, checks it against the log's worst drop, and scales the drop by 1.25, since
static drop is linear in current. On the output folders of the two runs, with ``make ir-report
SIGNOFF_OUT=...``, 2 s each:

.. list-table::
   :header-rows: 1

   * - run
     - rail
     - power (mW)
     - drop (mV)
     - drop (%)
     - at 1.25 times (%)
     - limit (%)
     - worst node
   * - ``k2-signoff2``
     - VDD
     - 80.4
     - 15.17
     - 2.167
     - 2.709
     - 3.0
     - receive macro 3 (203.9, 133.8)
   * - ``k2-signoff2``
     - VSS
     - 80.4
     - 17.80
     - 2.544
     - **3.179**
     - 3.0
     - ``clkbuf_leaf_4_link_clk`` (43.3, 70.7)
   * - ``k2-grid``, last grid
     - VDD
     - 80.3
     - 15.16
     - 2.166
     - 2.708
     - 3.0
     - receive macro 3 (203.9, 133.8)
   * - ``k2-grid``, last grid
     - VSS
     - 80.3
     - 15.65
     - 2.236
     - 2.795
     - 3.0
     - ``clkbuf_leaf_4_link_clk`` (43.9, 70.7)

Every figure of this table is an estimate. Of the 80.4 mW, 44.9 mW is the macros' power from
their typical-only Liberty models, which is more than the specification's 28.0 mW for all twelve
macros enabled, and the report says so under its table. The VSS miss of ``k2-signoff2`` is the
one that sign-off reported (2.54% against its limit of 2.4% at full load).

The maps (``VDD_drop.png`` and ``VSS_drop.png`` in ``build/flow/reports/asap7/misti_fec/eco/``
for the final run) show the worst drop in each 1 um bin, the feed points from
``signoff/misti_fec.toml`` as white crosses and the worst node circled. The VDD drop rises
towards the north-east corner, where the receive macros are furthest from the VDD feed points.
The VSS drop is highest along one cell row just below the west replay macros, where the leaf
buffers of the clock tree sit.

Open
----

The final run's database and sign-off output did not exist yet, so neither report has run on
them. Glitch power is left out because the activity comes from a simulation without cell delays.
``scripts/ir_report`` does not judge the limit, which the sign-off ``ir`` check does at 2.4% of
full-load power.
