# Misti-FEC

Misti-FEC is one link port of an accelerator's scale-up fabric. It moves 256 bits a cycle in
each direction at 1.0 GHz: it frames fabric data into 256-byte flits with a header, a CRC-64 and
four interleaved RS(64,60) codewords, keeps the last 64 flits in a replay buffer, corrects up to
two symbols per codeword on the receive side in a fixed 10-cycle pipeline, and recovers lost or
bad flits by go-back-N replay. It is implemented as one flat block, `misti_fec`, in the ASAP7
kit, with eight 256x64 replay macros and four 64x64 receive-buffer macros.

![Routed misti_fec](doc/images/misti_fec_routed.png)

Routed block, run `k2-flow2` (commit `211aa9c`), M2 to M9 drawn from its GDS, before the ECO, by
`scripts/routed_image.py` (`make image-routed`): replay macros in the north-west and receive macros in the north-east (the
dark areas, since the macro models have no layout), with the M8 and M9 supply mesh drawn as
outlines over the signal routing.

**Status: not signed off.** The block is routed, filled and streamed to GDS, and the full sign-off
(run `k2-signoff2`, before the ECO) passes 25 checks and fails four: one setup endpoint at
-1.4 ps, slews of up to 0.329 ns against 0.32 ns on 8 pins at the slow corner and 28 at the fast
one, a VSS drop of 2.54% against 2.4%, and the record of figures, since no run has been recorded
yet. Idle power is 21.8% of full load against
18%. Each miss stands in `signoff/pending` with its figure and is diagnosed in
`runs/k2_route.rst`. The ECO that repairs the timing and slew misses (`make eco`) has not yet
completed a run.

**RTL freeze** at commit `f02dcc3` (RTL, testbench and `design.json`). A later RTL change needs
a reason from a report, a review or a failing test, named in its commit.

## Targets

| target | limit | measured | from |
|---|---|---|---|
| link clock | 1.0 GHz at SS, all modes, slow and fast corners | setup -1.4 ps at one endpoint in func and bist (19,263 endpoints, extracted parasitics); hold met; shift met | run `k2-signoff2`, `211aa9c` |
| slew | Liberty limit 0.32 ns | 8 pins at SS and 28 at FF up to 0.329 ns | run `k2-signoff2` |
| port registers | within 30 ps of the mean clock arrival | met (sign-off `clocks`) | run `k2-signoff2` |
| receive latency | at most 11 cycles | 10 cycles | bench `workload`, `f02dcc3` |
| throughput | one flit per 8 cycles each way, two errors per codeword | 8.00 cycles per flit | bench `workload`, `f02dcc3` |
| bench | twelve runs pass on RTL and on both netlists; 90% coverage | all pass, also from random and all-ones starts; 100% of lines and 99.7% of branches; mutants 29 of 30 and 18 of 20 | run `k2-signoff2` |
| cells | ceiling 120,000 | 63,760 synthesized, 74,004 placed without fill | run `k2-signoff2` |
| SLVT share | at most 32% of instances | 3.77% | `scripts/check_slvt.tcl`, final netlist of `k2-flow2` |
| clock gating | at least 90% of flops | 94.08% (8,622 of 9,165) | `scripts/check_clock_gating.tcl`, final netlist of `k2-flow2` |
| idle power | at most 18% of full load | **21.8%** (7.75 of 35.55 mW standard-cell power, extracted parasitics) | `scripts/check_power_ratio`, final netlist of `k2-flow2` |
| partial-load power | at most 45% of full load | 40.1% (14.27 of 35.55 mW) | `scripts/check_power_ratio`, final netlist of `k2-flow2` |
| SRAM enables | none at idle; at partial load only when writing or replaying | 0 replay-macro enables at idle; at partial load 1,256 enable cycles, each in a write or replay cycle | `scripts/check_sram_enables`, RTL of `f02dcc3` |
| static IR drop | 2.4% at full load (3% at 1.25 times) | VDD 2.17%, **VSS 2.54%** at 80.4 mW (macro power from their Liberty, an estimate) | run `k2-signoff2` |
| scan | every chain shifts | 9 chains, 9,161 flops, 2,328 cycles without a miss | `scripts/scan_shift_sim`, final netlist of `k2-flow2` |
| four-state reset | no control output unknown after reset | pass | `scripts/four_state_sim`, final netlist of `k2-flow2` |
| DRC and LVS | no marker beyond a stock block's; every pin on its net | DRC clean, LVS clean (metal and vias traced to every pin; the macros are black boxes) | run `k2-signoff2` |
| die | 1.4:1 at 50% starting utilization | 219.56 x 158.22 um, 53% of the core with macros after routing | run `k2-signoff2` |

## Building and testing

The project needs these tools, all installed on the build machine: the `signoff` command
(the project's sign-off), Verilator 5, Icarus Verilog, Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), KLayout with its Python module,
Python 3, and Debian's `rumur` for the protocol models.

The test command, which CI runs through `.ci/run`:

    signoff run signoff/misti_fec.toml --only lock,design,bench,mutants,coverage

`.ci/run` then runs the flow through global placement with its checks (`make ci-flow`): an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply fails it, then `signoff run --early` on the placed database, and
`scripts/check_floorplan` holds the placed design to the floorplan and scan targets.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | flow stages, results in `build/flow` |
| `make eco` | the ECO on the routed block (`flow/eco.tcl`), results in `build/flow/results/asap7/misti_fec/eco` |
| `make signoff` | every stage to GDS, the ECO, the full sign-off, the project's own checks and the hand-off views |
| `make own-checks` | SLVT share, clock gating, SRAM enables, power ratios, four-state simulation and scan shift simulation on the final netlist |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlists and SDC for each mode, in `build/views`, each checked against the database or constraints it came from |
| `make ci-flow` | placement and its checks, as in CI |
| `make image`, `make image-routed` | layout pictures of the placed and the routed block |
| `make model` | the Murphi models of the link protocol and the two pipelines (outside CI) |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `misti_fec.sv` is the top |
| `tb/` | the self-checking testbench (twelve runs) and the SRAM simulation models |
| `model/` | Python reference model and vector generator; Murphi models in `model/murphi/` |
| `tests/` | inputs of the project's own checks; `tests/cases/` holds vectors from `model/gen_vectors.py` and the bad inputs |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`) and by clock and interface |
| `flow/` | ORFS configuration and the block's floorplan, pin, macro, power-grid, scan, clock-tree, routing, ECO and hand-off scripts |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/`, `mk/` | the project's own checks |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, release 1.0 |
| `runs/` | run table, run records and the sign-off figures (`signoff.csv`) |

## Open items

The block is not signed off. `signoff/pending` lists each miss of the last full run:

- Setup: one endpoint of the transmit encoder (`stage_kind_q[2]` to `remainder_q[12]`) misses by
  1.4 ps at the slow corner in func and bist, on extracted parasitics.
- Slew: 8 pins at the slow corner and 28 at the fast one are up to 9 ps over the 0.32 ns limit,
  on scan-enable and scan-data nets that the flow had only estimated.
- Both are what `flow/eco.tcl` repairs. Its run on this database first stopped on a pin without
  an access point (DRT-1231). With the workaround now in the script the retried route went on,
  but treated the whole block as new (13,985 markers in its first pass) and was stopped
  unfinished. No ECO database exists yet.
- Static drop on VSS is 2.54% against 2.4%, at a cluster of BUFx16f clock leaf buffers; VDD is
  2.17%. The first grid dropped 18.0% and was rebuilt (see `doc/plan.rst`, Routing and power
  grid). The macro power comes from the stand-in macros' Liberty, so the drop is an estimate.
- Idle power is 21.8% of full load against 18%. The clock tree, built of BUFx16f at every level,
  takes 3.2 mW of the 7.75 mW at idle, and the four 256-bit beat registers load on every null
  beat. Smaller tree buffers and lane-wise loading only on a change are the planned fixes; the
  second needs an RTL change.
- `runs/signoff.csv` has no recorded run yet, so the `record` check fails until a full run on
  the ECO database is recorded.
- Mutants: four survivors remain (17, 10, 11 and 110 of the current draw), and none can change a
  port, a register or a macro access (specification, Verification). They are the receive
  framing's beat count reloading outside a flit, a replay macro's BIST compare ignoring the check
  bit that every BIST read already carries, a partner tag taken when the link leaves DOWN, where
  no received header can arrive, and the transmit CRC state stepping in cycles after its last
  read.
- One branch is not covered and not excluded: the test-mode arm of the reset synchronizer's
  output mux (scan only).
- The APB side can miss a short link reset, and then not send CTRL again, if `apb_clk` runs
  below about 15 MHz. The interface specifies 100 MHz, and the bench goes down to 20 MHz.
- The Liberty timing models are early by up to 7.1 ps on the clock-to-output of `fab_tx_ready`,
  `apb_pslverr` and `apb_pready`, whose drivers sit 11 to 25 ps of wire from their pins (run
  `k2-views2`, listed in `signoff/pending` as `check_views`). Every other arc agrees with the
  block's timing to 2 ps. The models carry no on-chip variation, which the chip adds as the
  integration notes describe.
- A fault in a receive-buffer macro reaches the fabric as good data, because the verdict uses the
  arrival CRC and the error pattern, never the buffer read; only memory BIST finds it.
- After a reset of both domains the link tag restarts at zero, which the specification states as
  an assumption.
- The block is one flat level, so flat timing across a hierarchy does not apply.
