# Misti-FEC

Misti-FEC is one link port of an accelerator's scale-up fabric. It moves 256 bits a cycle in
each direction at 1.0 GHz: it frames fabric data into 256-byte flits with a header, a CRC-64 and
four interleaved RS(64,60) codewords, keeps the last 64 flits in a replay buffer, corrects up to
two symbols per codeword on the receive side in a fixed 10-cycle pipeline, and recovers lost or
bad flits by go-back-N replay. It is implemented as one flat block, `misti_fec`, in the ASAP7
kit, with eight 256x64 replay macros and four 64x64 receive-buffer macros.

![Placed misti_fec](doc/images/misti_fec_placed.png)

Placed block, run `k2-place` (commit `8ad18b3`): replay macros in the north-west, receive macros
under the fabric receive pins in the north-east, the reserved third of M7 hatched.

**Status: not signed off.** The design is placed with scan stitched, its clock tree is built
and global routing has no overflow, with setup and hold met on estimated parasitics. Detailed
routing, GDS and the full sign-off run are the next work (see [Open items](#open-items)).

**RTL freeze** at commit `f02dcc3` (RTL, testbench and `design.json`). A later RTL change needs
a reason from a report, a review or a failing test, named in its commit.

## Targets

| target | limit | measured | from |
|---|---|---|---|
| link clock | 1.0 GHz at SS, all modes and corners | +1.5 ps worst setup and +9.9 ps hold in func and bist after the tree, placement parasitics; not yet routed | run `k2-cts-skew`, `59c617f` |
| receive latency | at most 11 cycles | 10 cycles | bench `workload`, `6e44ec0` |
| throughput | one flit per 8 cycles each way, two errors per codeword | 8.00 cycles per flit | bench `workload`, `6e44ec0` |
| bench | twelve runs pass; mutants 29 of 30 and 18 of 20 caught | 100% of lines, 99.7% of branches covered, held in CI | `signoff run --only lock,design,bench,mutants,coverage`, `f02dcc3` |
| cells | planned size, ceiling 120,000 | 63,772 synthesized (66,433 with four solvers) | runs `k2-synth`, `k4-synth` |
| SLVT share | at most 32% of instances | 8.64% (5,506 of 63,760) on the synthesized netlist | `scripts/check_slvt.tcl`, netlist of `06b6c95` |
| clock gating | at least 90% of flops | 94.1% (8,622 of 9,165) on the synthesized netlist | `scripts/check_clock_gating.tcl`, netlist of `06b6c95` |
| idle power | at most 18% of full load | 16.0% (4.47 of 28.0 mW standard-cell power), on the placed database with estimated parasitics; 17.7% on the synthesized netlist without wires | `scripts/check_power_ratio`, run `k2-place` |
| partial-load power | at most 45% of full load | 36.4% (10.19 of 28.0 mW), same run; 37.4% without wires | `scripts/check_power_ratio`, run `k2-place` |
| SRAM enables | none at idle; at partial load only when writing or replaying | 0 replay-macro enables at idle; at partial load 1,256 enable cycles, each in a write or replay cycle | `scripts/check_sram_enables`, RTL of `6e44ec0` |
| static IR drop | 2.4% at full load | not measured (not routed) | |
| die area | 50% starting utilization | 219.56 x 158.22 um die, 51% utilization after placement with scan | run `k2-place` |

## Building and testing

The project needs these tools, all installed on the build machine: the `signoff` command
(the project's sign-off), Verilator 5, Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), KLayout, Python 3, and Debian's
`rumur` for the protocol models.

The test command, which CI runs through `.ci/run`:

    signoff run signoff/misti_fec.toml --only lock,design,bench,mutants,coverage

`.ci/run` then runs the flow through global placement with its checks (`make ci-flow`): an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply fails it, then `signoff run --early` on the placed database, and
`scripts/check_floorplan` holds the placed design to the floorplan and scan targets.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts` | flow stages, results in `build/flow` |
| `make ci-flow` | placement and its checks, as in CI |
| `make image` | layout picture of the placed block |
| `make model` | the Murphi models of the link protocol and the two pipelines (outside CI) |
| `make signoff` | every stage to GDS, the full sign-off and the project's own checks |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `misti_fec.sv` is the top |
| `tb/` | the self-checking testbench (twelve runs) and the SRAM simulation models |
| `model/` | Python reference model and vector generator; Murphi models in `model/murphi/` |
| `tests/cases/` | vectors written by `model/gen_vectors.py`, and inputs of the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`) and by clock and interface |
| `flow/` | ORFS configuration and the block's floorplan, pin, macro, power-grid, scan and clock-tree scripts |
| `signoff/` | sign-off configuration and the specification's limits |
| `scripts/`, `mk/` | the project's own checks |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | run table and records |

## Open items

Nothing below is signed off; `signoff run` in full has not been run.

- Clock tree: built on the two-solver netlist with the scan chains reordered by clock arrival
  and the late fabric gates moved up (run `k2-cts-skew`): setup +1.5 ps and hold +9.9 ps in func
  with placement parasitics, 3,968 hold buffers, every PHY, fabric and scan port register within
  30 ps of the mean at both corners. Global route and extraction of this tree have not been run.
- Detailed routing was tried on the earlier tree (run `k2-drt`, from `k2-grt`, which had no
  overflow): its first pass ended with 15,866 markers, mostly end-of-line and spacing on M2 and
  M3, and the run had not converged when this was written.
- Routing, fill, GDS, IR drop, DRC and LVS have not been run to completion.
- Power of the three workloads is measured on the placed database (99.8% of pins take their
  activity from the gate-level simulation), not yet on the routed netlist with extracted
  parasitics. Idle sits close to its limit (16.0% against 18%).
- Gate-level simulation, equivalence, crossings and the scan shift simulation through every chain
  are not run yet; the four-state Icarus run of the synthesized netlist passes.
- Mutants: 29 of 30 and 18 of 20 caught. Three survivors have no port-level test: the receive
  framing's beat count reloading outside a flit, extra writes to unused spare words of replay
  macros 5 to 7, and a receive macro read enable stuck on (power only).
- A fault in a receive-buffer macro reaches the fabric as good data, because the verdict uses the
  arrival CRC and the error pattern, never the buffer read; only memory BIST finds it.
- The block is one flat level, so flat timing across a hierarchy does not apply.
