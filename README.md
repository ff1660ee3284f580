# Misti-FEC

Misti-FEC is one link port of an accelerator's scale-up fabric. It moves 256 bits a cycle in
each direction at 1.0 GHz: it frames fabric data into 256-byte flits with a header, a CRC-64 and
four interleaved RS(64,60) codewords, keeps the last 64 flits in a replay buffer, corrects up to
two symbols per codeword on the receive side in a fixed 10-cycle pipeline, and recovers lost or
bad flits by go-back-N replay. It is implemented as one flat block, `misti_fec`, in the ASAP7
kit, with eight 256x64 replay macros and four 64x64 receive-buffer macros.

Release 1.1 added a read check of every delivered flit and spare cells for later metal-only
changes, as a functional ECO on the routed 1.0 database (level `misti_fec_eco`). Release 1.2
repairs the receive side's replay requests and rollback marks in the same ECO, which is built
again from the 1.0 database with both changes.

![Routed misti_fec_eco](doc/images/k2_rcc_signoff2_eco_routed.png)

The routed release 1.2 database of run `k2-rcc-signoff2` (flow inputs of commit `9068397`), M2 to M9 drawn from
its GDS by `scripts/routed_image.py` (`make eco-image`): replay macros in the north-west and
receive macros in the north-east (the dark areas, since the macro models have no layout), with
the M8 and M9 supply mesh drawn as outlines over the signal routing.

**Status: release 1.2 is signed off.** Run `k2-rcc-signoff2` (flow inputs of commit `9068397`)
gave SIGNOFF PASS for `misti_fec_eco` with `--record`, and the `--release` runs of both levels on
that build gave SIGNOFF PASS with the release bars (run `k2-rcc-release1`). Level `misti_fec`
(release 1.0) was rebuilt and signed off again in run `k2-rcc-signoff1` (SIGNOFF PASS).

| release | what it is | signed off by |
|---|---|---|
| 1.0 | the block as specified, verdict of read flits from the arrival CRC and the error pattern (level `misti_fec`) | clean-checkout `make signoff` of `e64798f` (run `k2-signoff5`) and the release run at `4c41cc2` (run `k2-release1`): SIGNOFF PASS with the release bars; signed off again in `k2-signoff7` and `k2-rcc-signoff1` |
| 1.1 | receive-buffer read check and spare cells, a functional ECO on the 1.0 database (`eco/read_check_*.patch`, `signoff/misti_fec_eco.toml`, level `misti_fec_eco`) | clean-checkout `make -j 2 signoff` of `d3cfe0f` with `--record` (run `k2-signoff7`) and the `--release` runs on that build (run `k2-release2`): SIGNOFF PASS with the release bars. Built at commit `d3cfe0f` |
| 1.2 | release 1.1 with the receive-control repair (`eco/receive_control_*.patch`), the same level `misti_fec_eco` | `make signoff-1.2` of `9068397` and a second sign-off with the pending list emptied, with `--record` (run `k2-rcc-signoff2`), and the `--release` runs of both levels on that build (run `k2-rcc-release1`): SIGNOFF PASS with the release bars |

## Targets of release 1.2

The 1.2 column is from run `k2-rcc-signoff2` (flow inputs of commit `9068397`, working tree, on
the build of `k2-rcc-signoff1` with the ECO repaired and routed again): `make signoff-1.2` with
`--record`, then `signoff run signoff/misti_fec_eco.toml --record` with the pending list emptied.
The 1.0 column is from run `k2-rcc-signoff1` (`make signoff-1.0` with `--record` on a build
folder emptied at the start), and equals `k2-signoff5` and `k2-signoff7`. The power ratios,
SLVT share, gating, SRAM enables, scan and four-state rows are the project's own checks (`make
own-checks`, `make own-checks-eco`) in the same runs. Release 1.1's figures are in
`doc/release.rst`.

| target | limit | 1.2 (`misti_fec_eco`) | 1.0 (`misti_fec`) |
|---|---|---|---|
| link clock | 1.0 GHz at SS in all modes, slow and fast corners; the ECO keeps setup at least +10 ps at SS in func and bist and hold positive at FF | setup +23.2 ps (SS, func and bist); hold +4.0 ps at FF (func and shift; +5.2 ps in bist), +20.9 ps at SS, +13.2 ps at TT | setup +14.3 ps, hold +4.0 ps |
| slew and capacitance | Liberty limits | met at every corner | met at every corner |
| clock-pin slew | at most 60 ps at TT | 43.3 ps | 43.1 ps |
| port registers | within 50 ps of the mean arrival | 30.1 ps | 32.0 ps |
| receive latency | at most 11 cycles | 10 cycles | 10 cycles |
| throughput | one flit per 8 cycles each way, two errors per codeword | 8.00 cycles per flit | 8.00 cycles per flit |
| bench | every run passes on RTL and both netlists; coverage at least 1.0's | 12 runs (16 items) pass, the new request and duplicate cases among them; 100% of lines, 99.84% of branches; mutants 27 of 30 and 20 of 20 | 12 runs pass; 100% of lines, 99.84% of branches; mutants 27 of 30 and 19 of 20 |
| equivalence | final netlist equal to the synthesis netlist and to the RTL | equiv and rtl pass (rtl: 711 record-term points on random runs) | equiv and rtl pass (662 points on random runs) |
| cells | ceiling 120,000 | 69,511 in the patched netlist, 76,131 in the final database without fill | 64,408 synthesized, 70,137 placed without fill |
| die | at most 34,740 um2 | 219.56 x 158.22 um, 34,739 um2 (kept) | 219.56 x 158.22 um, 34,739 um2 |
| ECO changes | goals of the ECO, set from the repaired patch before the route: cells added at most 6,221, removed at most 227, resized at most 330, moved 0, nets rerouted at most 9,361; pins, outline and 1.0 clock tree kept | 6,221 added, 227 removed, 191 resized, 0 moved, 7,962 nets rerouted (new nets included); frozen 7 of 7 | n/a |
| spare cells | about 1% of the cells, inputs tied | 684 spares in 76 groups with 76 tie cells | none |
| SLVT share | at most 32% of instances | 4.37% | 3.77% |
| clock gating | at least 90% of flops | 93.17% | 93.87% |
| idle power | at most 18% of full load | 17.4% (6.117 of 35.201 mW standard-cell power) | 16.9% (6.015 of 35.576 mW) |
| partial-load power | at most 45% of full load | 38.4% (13.506 of 35.201 mW) | 36.7% (13.061 of 35.576 mW) |
| SRAM enables | none at idle; at partial load only when writing or replaying | pass | pass |
| static IR drop | 2.4% at full load (3% at 1.25 times) | VDD 2.31%, VSS 1.56% at 83.5 mW | VDD 2.16%, VSS 1.67% at 80.5 mW |
| scan | every chain shifts | 9 chains, 9,181 flops, 2,332 cycles without a miss; the 166 new flops are outside the chains | 9 chains, 9,181 flops, 2,332 cycles without a miss |
| four-state reset | no control output unknown after reset | pass | pass |
| DRC and LVS | no marker beyond a stock block's; every pin on its net | DRC clean, LVS clean | DRC clean, LVS clean |
| hand-off views | each checked against its database or constraints | 21 of 21 checks pass | 21 of 21 checks pass |

Full load is the window of the workload run in which both directions are saturated with two
symbol errors in every codeword and the transmitter replays. In release 1.2 the window holds
replays throughout (40.4% of transmit slots replayed). Release 1.0 keeps its frozen bench, whose
window also holds 3,000 cycles without replay, so its full-load figures include a phase without
replay.

**RTL freeze** at commit `f02dcc3` (RTL, testbench and `design.json`). A later RTL change needs
a reason from a report, a review or a failing test, named in its commit. The lane-wise beat
registers and the per-lane control copies (commits `d9489d5` and `1a2510b`) are such changes,
for the idle power of `k2-flow2` and the setup miss of `k2-signoff2`.

## Release 1.2

Release 1.2 mends three faults of the receive control that releases 1.0 and 1.1 share
(specification, "Receive side, speculation and commit"): a flit that failed, or a gap in the
sequence, while an older replay episode was open got no replay request, so it waited for the
partner's timer and was never recovered with the timer off; a request set in the cycle in which
a header took the flag was cleared by that header's sent report; and a rollback marked
duplicates too, so a duplicate with symbol errors behind it was not counted. Inside an open
episode a failure now asks again once the partner has answered the last request, and flits
dropped for lack of a slot ask at most once between two commits. ID reads 32'h4D46_0102. The
bench's full-load window now covers only cycles in which the transmitter replays (release 1.0's
frozen bench opens it 3,000 cycles before the replay starts, so half of 1.0's full-load window
has no replay). The RTL and bench changes are the patches `eco/receive_control_rtl.patch` and
`eco/receive_control_bench.patch`, applied after those of release 1.1, and the ECO is built
again from the signed-off 1.0 database.

| step | result | run |
|---|---|---|
| new bench cases on the 1.1 RTL | fail as expected: no request after a failure in an open episode (three variants, held rollback, INIT_RESP), none after a request set in the load cycle (only at offset 0 of the sweep), duplicates with errors behind a rollback not counted; 17 failures in `rollback` | `k2-rcc-bench1`, `0b3b961` |
| first rule (every failure of a flit with a slot asks) | new cases pass, but a stored bit flip asks three times and a stuck column 68 times in 900 cycles: flits already on the wire restart the partner's replay before it delivers anything | working copy, not committed |
| bench on the release 1.2 RTL (requests after an answer) | 12 runs (16 items) pass, latency 10 cycles, 8.00 cycles per flit; coverage 3 of 3; mutants 27 of 30 and 20 of 20 (the three survivors of release 1.0) | `k2-rcc-bench2`, `0b3b961` |
| Murphi request configuration (`make eco-model`) | no error, 9,601,381 states in 199 s; fails on the 1.1 rule, its race, every failure asking, every drop asking and asking on duplicates | `k2-rcc-model1`, `a7ee5f5` |
| review of the rule | five findings: two stated in the specification, two clarified, one open (a carried request cancelled by a newer acknowledge, below) | `690dbad` |
| logic patch, placement with spares, repair | 5,345 cells added by the logic stage, 227 gates swept, 166 new registers; 6,228 cells added in all, 163 resized, 0 moved; setup +20.68 ps and hold +7.35 ps on placement estimates | `k2-rcc-logic1`, `k2-rcc-repair1` |
| route and post-route stage | one attempt, zero markers, 3,383 s of detailed routing; post-route swaps took setup from -77.0 to +21.0 ps; hold -10.85 ps at the fast corner on the scan wire `share_q[138]` to `share_q[96]`: the feed of the capture leaf had taken eight copies of leaf buffers, out to 32 um past its 1.0 loads, and its routed wire brought the leaf buffer's input slew from 17 to 102 ps | `k2-rcc-signoff1`, `9d0d38a` |
| sign-off of `misti_fec_eco` with `--record` | SIGNOFF FAIL on slack alone (3 items, the one path in func, shift and bist); 28 checks pass, goals 8 of 8 (6,228 added, 227 removed, 197 resized, 0 moved, 7,962 nets rerouted); power 83.5 mW, drop VDD 2.31% and VSS 1.56% | `k2-rcc-signoff1` |
| own checks and views | SLVT 4.28%, gating 93.17%, idle 17.4% and partial 38.4% of full load, SRAM enables, four-state and scan pass; views 21 of 21 checks pass | `k2-rcc-signoff1` |
| sign-off with the miss in `signoff/pending` | SIGNOFF OPEN | `k2-rcc-signoff1` |
| clock leaves of the new registers gathered by feed; a feed that would take more than two copies keeps its 1.0 loads, and the copies hang on copies of the feed's buffer; repair again | 18 leaf copies and 2 feed copies (27 leaf copies before); 6,221 cells added, 163 resized, 0 moved; setup +20.68 ps and hold +7.35 ps on placement estimates; goals set from it | `k2-rcc-repair2`, `9068397` |
| route and post-route stage | one attempt, zero markers, 3,352 s of detailed routing; post-route swaps took setup from -92.5 to +23.2 ps, hold +4.04 ps on the flow's extraction; the scan wire `share_q[138]` to `share_q[96]` has +23.4 ps (1.0: +19.6) and its capture leaf buffer 20.5 ps (1.0: 20.2) | `k2-rcc-signoff2`, `9068397` |
| `make signoff-1.2` with `--record` | every check passes; slack fails only because nothing fails under the pending row, which is then removed; own checks pass (SLVT 4.37%, gating 93.17%, idle 17.4% and partial 38.4%, SRAM enables, four-state, scan), views 21 of 21 | `k2-rcc-signoff2` |
| sign-off of `misti_fec_eco` with the pending list empty, `--record` | SIGNOFF PASS, 29 checks; setup +23.2 ps, hold +4.0 ps; goals 8 of 8 (6,221 added, 227 removed, 191 resized, 0 moved, 7,962 nets rerouted); power 83.5 mW, drop VDD 2.31% and VSS 1.56% | `k2-rcc-signoff2` |
| `--release` runs of `misti_fec_eco` and `misti_fec` on that build | SIGNOFF PASS with the release bars, both levels | `k2-rcc-release1` |

![Spare cells and patch](doc/images/k2_rcc_signoff1_spares.png)

Spare cells (red) and the cells of the patch (blue) on the placed release 1.2 ECO of run
`k2-rcc-signoff1`, drawn by `eco/spares_image.tcl` (`make eco-spares-image`).

Records: `runs/k2_receive_control.rst`. What stays open or weak in 1.2:

- The ECO route still takes up and reroutes the 1.0 leaf nets that only lost the new registers
  hung on them by the logic stage, although their pins are those of 1.0 again; their timing is
  judged by the sign-off, not kept by construction.
- Inside an open episode a good null flit that the partner sent before it took the request
  counts as its answer, so on a partly loaded link each payload flit then on the wire can ask
  once more and restart the partner's replay from the same number (review finding Q2).
- A carried-over request is cancelled when a newer flit's acknowledge differs, although the
  acknowledge is the committed number and may have advanced past flits that still need the
  replay; such a loss waits for the partner's timer (review finding Q1, the rule of release 1.0).
- A replayed flit lost again, or a request lost on the wire, is recovered only by the partner's
  timer when no answer arrives, so `REPLAY_TIMEOUT` 0 is for tests.
- Under a persistent fault in every word of a receive macro the partner now replays about once a
  round trip, on the port's requests, until software disables the link.
- The goals on cells resized and nets rerouted keep release 1.1's allowances over the repaired
  patch; they are not estimated from this patch's own route.
- The 166 new flops (the 164 of 1.1, `request_set_last_q` and `answer_wait_q`) are not in the
  scan chains.
- The open items of release 1.1 (`doc/release.rst`) stay open in 1.2, apart from its goals.

## Release 1.1

Release 1.1 closes the worst weakness of 1.0: a fault in a receive-buffer macro reached the
fabric inside a flit marked good, because the verdict never read the delivered beats. A
delivered flit is now judged by the CRC of its corrected beats as read (specification, "Read
check"). A clean flit's failure counts in the new `CNT_BUFFER_FAULTS` (0x048) and sets the
sticky `LINK_STATUS.buffer_fault` (bit 21), and a corrected flit's failure counts in
`CNT_CRC_FAIL`. ID reads 32'h4D46_0101. The change is a functional ECO on the routed 1.0
database: the 1.0 RTL, bench and flow scripts stay as they are, the RTL and bench changes are
the patches `eco/read_check_*.patch`, which `make eco-source` applies to a copy, and the ECO has
its own sign-off configuration, `signoff/misti_fec_eco.toml` (level `misti_fec_eco`). Spare
cells for later metal-only changes go in with it (specification, "Spare cells"). Release 1.1
has the receive-control faults that release 1.2 mends. Its steps, figures and open items are in
`doc/release.rst` and `runs/k2_read_check_eco.rst`; it is built at commit `d3cfe0f`.

## Release 1.0

A clean-checkout `make signoff` of commit `e64798f` (run `k2-signoff5`:
every stage to GDS, the ECO, `signoff run --record`, the own checks and the views, on an empty
`build/` folder) passed every item of every check; its verdict was SIGNOFF FAIL only because
`signoff/pending` still held the clock-slew row of `k2-signoff4`, under which nothing failed
any more ("remove the row"). Commit `4c41cc2` removed the row and committed that run's
`runs/signoff.csv`. `make signoff SIGNOFF_ARGS="--release -j 12"` at `4c41cc2` in the same
clean clone (run `k2-release1`; no flow input had changed, so make rebuilt nothing) gave
**SIGNOFF PASS** with the release bars: 28 checks pass, and lock, frozen, antenna, rebuilt,
levels and faults are not applicable (lock, which needs the locked limits beside the clone,
passes in the working tree). The own checks and the views passed again in that run. The
figures of this section are those of `k2-signoff5`; `k2-release1` read the same build, and
`k2-signoff7` rebuilt it with the same figures.

![Routed misti_fec](doc/images/misti_fec_routed.png)

The routed release 1.0 block after its ECO, run `k2-signoff5` (clean-checkout `make signoff`
of commit `e64798f`), M2 to M9 drawn from its GDS by `scripts/routed_image.py` (`make
image-routed`).

| target | limit | measured | from |
|---|---|---|---|
| link clock | 1.0 GHz at SS, all modes, slow and fast corners | met in func, bist and shift at SS, TT and FF with 30 ps uncertainty and 5% OCV: setup +14.3 ps (SS), hold +4.0 ps (FF) | run `k2-signoff5`, `e64798f` |
| slew and capacitance | Liberty limits | met at every corner | run `k2-signoff5` |
| clock-pin slew | at most 60 ps at TT | 43.1 ps, none of 9,168 pins over | run `k2-signoff5` |
| port registers | within the clock check's band of the mean arrival | met: 32.0 ps at most, against 50 ps | run `k2-signoff5` |
| receive latency | at most 11 cycles | 10 cycles | bench `workload`, run `k2-signoff5` |
| throughput | one flit per 8 cycles each way, two errors per codeword | 8.00 cycles per flit | bench `workload`, run `k2-signoff5` |
| bench | twelve runs pass on RTL and on both netlists; 90% coverage | all pass, also from random and all-ones starts; 100% of lines and 99.8% of branches; mutants 27 of 30 and 19 of 20 | run `k2-signoff5` |
| cells | ceiling 120,000 | 64,408 synthesized, 70,137 placed without fill | run `k2-signoff5` |
| die | at most 34,740 um2 | 219.56 x 158.22 um, 34,739 um2 | run `k2-signoff5` |
| SLVT share | at most 32% of instances | 3.77% | `scripts/check_slvt.tcl`, final database of `k2-signoff5` |
| clock gating | at least 90% of flops | 93.87% | `scripts/check_clock_gating.tcl`, final database of `k2-signoff5` |
| idle power | at most 18% of full load | 16.9% (6.02 of 35.58 mW standard-cell power, extracted parasitics) | `scripts/check_power_ratio`, final netlist of `k2-signoff5` |
| partial-load power | at most 45% of full load | 36.7% (13.06 of 35.58 mW) | `scripts/check_power_ratio`, final netlist of `k2-signoff5` |
| SRAM enables | none at idle; at partial load only when writing or replaying | 0 replay-macro enables at idle; at partial load 1,256 enable cycles, each in a write or replay cycle | `scripts/check_sram_enables`, run `k2-signoff5` |
| static IR drop | 2.4% at full load (3% at 1.25 times) | VDD 2.16% at receive macro 3, VSS 1.67% at 80.5 mW (macro power from their Liberty, an estimate) | run `k2-signoff5` |
| scan | every chain shifts | 9 chains, 9,181 flops, 2,332 cycles without a miss | `scripts/scan_shift_sim`, final netlist of `k2-signoff5` |
| four-state reset | no control output unknown after reset | pass | `scripts/four_state_sim`, final netlist of `k2-signoff5` |
| DRC and LVS | no marker beyond a stock block's; every pin on its net | DRC clean, LVS clean (metal and vias traced to every pin; the macros are black boxes) | run `k2-signoff5` |
| hand-off views | 13 views, each checked against its database or constraints | all 21 checks pass | `make views` in run `k2-signoff5` |

## Building and testing

The project needs these tools, all installed on the build machine: the `signoff` command
(the project's sign-off), Verilator 5, Icarus Verilog, Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), KLayout with its Python module,
Python 3, and Debian's `rumur` for the protocol models.

The test command, which CI runs through `.ci/run`:

    make -j 2 test

It runs `signoff run signoff/misti_fec.toml --only lock,design,bench,mutants,coverage` on
release 1.0 and, beside it, `signoff run signoff/misti_fec_eco.toml --only
design,bench,mutants,coverage` on the patched copy of release 1.2 (`make eco-source`), and
`eco/test_netlist_diff.py` (`make test-eco-scripts`), which holds the rectification helpers of
the logic patch to their definitions on random functions: each variable's truth table, covers
between their bounds and irredundant, and mapped corrections equal to the 1.0 function combined
with the cover. Its comparisons fail on a cover with a cube dropped and on a mapping with the
wrong combining rows.

`.ci/run` then runs the flow through global placement with its checks (`make ci-flow`): an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply fails it, then `signoff run --early` on the placed database, and
`scripts/check_floorplan` holds the placed design to the floorplan and scan targets.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | flow stages, results in `build/flow` |
| `make eco` | the ECO on the routed block (`flow/eco.tcl`), results in `build/flow/results/asap7/misti_fec/eco` |
| `make signoff` | both levels: every stage to GDS, the 1.0 ECO, sign-off, own checks and views of release 1.0 (`signoff-1.0`), and the ECO of release 1.2 with its sign-off, own checks and views (`signoff-1.2`) |
| `make own-checks` | SLVT share, clock gating, SRAM enables, power ratios, four-state simulation and scan shift simulation on the final netlist |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlists and SDC for each mode, in `build/views`, each checked against the database or constraints it came from |
| `make ci-flow` | placement and its checks, as in CI |
| `make image`, `make image-routed` | layout pictures of the placed and the routed block |
| `make model` | the Murphi models of the link protocol and the two pipelines (outside CI) |
| `make eco-source`, `make eco-bench-source`, `make repair-bench-source` | the patched copy of the sources for release 1.2, the 1.0 sources with the 1.1 bench, and the 1.1 sources with the 1.2 bench |
| `make eco-synth`, `make eco-logic`, `make eco-place`, `make eco-repair`, `make eco-read-check` | ECO stages: synthesis of the patched copy, logic patch on the 1.0 database, placement with spares, repair of the patch, routing and GDS (variant `read_check`) |
| `make eco-figures`, `make eco-frozen-table`, `make eco-image` | changes and slack of the ECO database against 1.0, the frozen table of the sign-off configuration, and the picture of the routed ECO |
| `make eco-logic-check` | the patched 1.0 netlist proved equal to the resynthesis, input by input (the logic rule runs the same check and deletes a patch that fails it) |
| `make own-checks-eco`, `make views-eco`, `make ir-report-eco` | own checks, hand-off views and drop maps of the ECO database |
| `make eco-model` | the Murphi models of the patched copy |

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
| `eco/` | releases 1.1 and 1.2: the bench and RTL patches, the copy script, and the ECO's logic, placement, spare-cell and routing scripts |
| `signoff/` | sign-off configurations of both levels and the specification's limits (a `pending` list stands there only while a miss is open) |
| `scripts/`, `mk/` | the project's own checks |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, releases (`release.rst`) |
| `runs/` | run table, run records and the sign-off figures (`signoff.csv`) |

## Open items

Releases 1.0, 1.1 and 1.2 are signed off, with nothing in `signoff/pending`. Releases 1.0 and
1.1 have the receive-control faults that 1.2 mends. What stays open or weak in 1.0, and in the
later releases where they keep the 1.0 logic (the items of 1.2 are listed under Release 1.2,
those of 1.1 in `doc/release.rst`):

- Hold at the fast corner is met with +4.0 ps in func and shift. The flow aims at 10 ps on its
  own estimate, and its ECO repairs to 3 ps on its own extraction, which differs from
  sign-off's.
- An ECO that changes cells reroutes the whole block's first passes. In `k2-signoff5` four hold
  buffers took two attempts and 106 minutes: the first stopped on a pin without access point
  (DRT-1231, on a scan-enable pin of a cell it had not changed) after two passes, the second,
  with that pin's neighbourhood taken up too, routed clean.
- Clock-pin slew is held twice in the flow: on placement parasitics in the tree step and on the
  global route's estimate after global routing (`flow/grt_post.tcl`). One leaf read 56.0 ps in
  the global route's session through every round of the repair and about 25 ps in a fresh
  session on the same database; the stale figure is not explained (runs/k2_closure.rst).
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
- In release 1.0 a fault in a receive-buffer macro reaches the fabric as good data, because the
  verdict uses the arrival CRC and the error pattern, never the buffer read; only memory BIST
  finds it. Release 1.1 fixes it (see Release 1.1 above for what stays open there).
- After a reset of both domains the link tag restarts at zero, which the specification states as
  an assumption.
- The block is one flat level, so flat timing across a hierarchy does not apply.
