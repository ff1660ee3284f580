# Misti-FEC

Misti-FEC is one link port of an accelerator's scale-up fabric. It moves 256 bits a cycle in
each direction at 1.0 GHz: it frames fabric data into 256-byte flits with a header, a CRC-64 and
four interleaved RS(64,60) codewords, keeps the last 64 flits in a replay buffer, corrects up to
two symbols per codeword on the receive side in a fixed 10-cycle pipeline, and recovers lost or
bad flits by go-back-N replay. It is implemented as one flat block, `misti_fec`, in the ASAP7
kit, with eight 256x64 replay macros and four 64x64 receive-buffer macros.

![Routed misti_fec](doc/images/misti_fec_routed.png)

Routed block after the ECO, run `k2-signoff4` (clean-checkout `make signoff` of commit `4e7fdbe`),
M2 to M9 drawn from its GDS by
`scripts/routed_image.py` (`make image-routed`): replay macros in the north-west and receive
macros in the north-east (the dark areas, since the macro models have no layout), with the M8
and M9 supply mesh drawn as outlines over the signal routing.

**Status: not signed off.** The last full sign-off is a clean-checkout `make signoff` of commit
`4e7fdbe` (run `k2-signoff4`: every stage to GDS, the ECO, `signoff run --record`, the own checks
and the views, on an empty `build/` folder). Its verdict is SIGNOFF FAIL on one check: the
clock-pin slew at the typical corner is 63.4 ps against 60 ps on 2 of 9,168 clock pins (37 pins
and 94.1 ps in `k2-signoff3`). The other 26 checks pass, the goals and the static drop among them
(VDD 2.16%, VSS 1.67% against 2.4%; VSS was 2.55%). Setup and hold are met in every mode and
corner, hold with only +0.5 ps at the fast corner. Every own check passes, and the views pass
their 21 checks. The clock-slew miss stands in `signoff/pending` with its cause and next fix.

**RTL freeze** at commit `f02dcc3` (RTL, testbench and `design.json`). A later RTL change needs
a reason from a report, a review or a failing test, named in its commit. The lane-wise beat
registers and the per-lane control copies (commits `d9489d5` and `1a2510b`) are such changes,
for the idle power of `k2-flow2` and the setup miss of `k2-signoff2`.

## Targets

| target | limit | measured | from |
|---|---|---|---|
| link clock | 1.0 GHz at SS, all modes, slow and fast corners | met in func, bist and shift at SS, TT and FF with 30 ps uncertainty and 5% OCV: setup +18.3 ps (SS), hold +0.5 ps (FF) | run `k2-signoff4`, `4e7fdbe` |
| slew and capacitance | Liberty limits | met at every corner | run `k2-signoff4` |
| clock-pin slew | at most 60 ps at TT | **63.4 ps** on 2 of 9,168 pins | run `k2-signoff4` |
| port registers | within the clock check's band of the mean arrival | met: 33.5 ps at most, against 50 ps | run `k2-signoff4` |
| receive latency | at most 11 cycles | 10 cycles | bench `workload`, run `k2-signoff4` |
| throughput | one flit per 8 cycles each way, two errors per codeword | 8.00 cycles per flit | bench `workload`, run `k2-signoff4` |
| bench | twelve runs pass on RTL and on both netlists; 90% coverage | all pass, also from random and all-ones starts; 100% of lines and 99.8% of branches; mutants 27 of 30 and 19 of 20 | run `k2-signoff4` |
| cells | ceiling 120,000 | 64,408 synthesized, 69,806 placed without fill | run `k2-signoff4` |
| die | at most 34,740 um2 | 219.56 x 158.22 um, 34,739 um2 | run `k2-signoff4` |
| SLVT share | at most 32% of instances | 3.79% | `scripts/check_slvt.tcl`, final database of `k2-signoff4` |
| clock gating | at least 90% of flops | 93.87% | `scripts/check_clock_gating.tcl`, final database of `k2-signoff4` |
| idle power | at most 18% of full load | 16.9% (6.00 of 35.46 mW standard-cell power, extracted parasitics) | `scripts/check_power_ratio`, final netlist of `k2-signoff4` |
| partial-load power | at most 45% of full load | 36.7% (13.02 of 35.46 mW) | `scripts/check_power_ratio`, final netlist of `k2-signoff4` |
| SRAM enables | none at idle; at partial load only when writing or replaying | 0 replay-macro enables at idle; at partial load 1,256 enable cycles, each in a write or replay cycle | `scripts/check_sram_enables`, run `k2-signoff4` |
| static IR drop | 2.4% at full load (3% at 1.25 times) | VDD 2.16% at receive macro 3, VSS 1.67% at 80.4 mW (macro power from their Liberty, an estimate) | run `k2-signoff4` |
| scan | every chain shifts | 9 chains, 9,181 flops, 2,332 cycles without a miss | `scripts/scan_shift_sim`, final netlist of `k2-signoff4` |
| four-state reset | no control output unknown after reset | pass | `scripts/four_state_sim`, final netlist of `k2-signoff4` |
| DRC and LVS | no marker beyond a stock block's; every pin on its net | DRC clean, LVS clean (metal and vias traced to every pin; the macros are black boxes) | run `k2-signoff4` |
| hand-off views | 13 views, each checked against its database or constraints | all 21 checks pass | `make views` in run `k2-signoff4` |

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

The block is not signed off. `signoff/pending` lists the miss of the last full run
(`k2-signoff4`), and `runs/k2_closure.rst` has its diagnosis:

- Clock-pin slew at the typical corner is 63.4 ps against 60 ps on 2 of 9,168 clock pins, two
  registers of `u_tx_path.beat_q` on one BUFx6f leaf of 24 registers (37.2 ps at the
  buffer's output, the rest in the leaf's wire). The tree step's clock-slew repair works on
  placement parasitics, which put this leaf under its limit; the global route's estimate
  already showed it over 50 ps at TT. The next fix repeats the repair on that estimate.
- Hold at the fast corner is met with only +0.5 ps in func and shift (the flow aims at 10 ps on
  its own estimate and its ECO repairs to 0 on its own extraction, which differs from
  sign-off's).
- An ECO that changes cells reroutes the whole block's first passes. In `k2-signoff4` one hold
  buffer took two attempts and 113 minutes: the first stopped on a pin without access point
  (DRT-1231) after 51 minutes, the second routed clean in 55 minutes.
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
- The Liberty timing models carry no on-chip variation, which the chip adds as the integration
  notes describe. On `k2-views2` three outputs whose drivers sat 11 to 25 ps of wire from their
  pins came out up to 7.1 ps early in the models; the flow now puts every output buffer beside
  its pin, and on the final database every arc agrees with the block's timing to 2 ps.
- A fault in a receive-buffer macro reaches the fabric as good data, because the verdict uses the
  arrival CRC and the error pattern, never the buffer read; only memory BIST finds it.
- After a reset of both domains the link tag restarts at zero, which the specification states as
  an assumption.
- The block is one flat level, so flat timing across a hierarchy does not apply.
