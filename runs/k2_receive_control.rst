==========================================
Release 1.2: receive-control repair as ECO
==========================================

Release 1.2 mends three faults of the receive side's replay requests and rollback marks in
releases 1.0 and 1.1, and moves the bench's full-load window to a phase in which the
transmitter replays throughout. The RTL and bench changes are a second pair of patches
(``eco/receive_control_rtl.patch`` and ``eco/receive_control_bench.patch``), applied after
those of release 1.1, and the ECO of release 1.1 is built again from the routed 1.0 database
with both. The 1.0 RTL, bench and scripts are unchanged.

The faults
==========

1. A flit that failed, or a gap in the sequence, while an older replay episode was open got no
   request, because an episode opened only when none was open and closed only at a commit. An
   episode thus outlived a request that replayed nothing (a bad null flit on an idle link), a
   request whose replayed copies arrived as duplicates while the failing flit waited for
   ``fab_rx_ready``, and a request sent from INIT_RESP.
2. ``tx_request_sent`` is registered from the header load, so it came one cycle after the load
   and cleared a request set in the load cycle.
3. A rollback marked every staged and queued record, forwarded or not, and a marked record is
   not counted as a duplicate, so a duplicate with symbol errors behind a rollback was lost from
   ``CNT_DUPLICATES``.

The first rule tried (every failure of a flit that holds a slot asks, dropped flits only with
no episode open) passed the new cases, but failed four existing runs: a stored bit flip in the
``errors``, ``rollback`` and ``link_reset`` runs asked three times (the rollback and each flit
already on the wire that then arrived ahead), and a stuck column in ``bist`` asked 68 times in
900 cycles. The flits on the wire restart the partner's replay before it can deliver anything,
which is a replay restarted without progress. The rule of the release therefore asks again
inside an open episode only once the partner has answered the last request: a payload flit
numbered ``expected`` arrives, or a good null flit, after the flag was sent. The two bench
expectations of the stuck-column test that encoded the 1.1 rule were changed: the retries now
come from the port's requests, at most one for each failed retry, and the partner's flits are
dropped while the buffer-fault count is compared, so that the count holds still.

Tests on release 1.1
====================

Run ``k2-rcc-bench1``: the bench patch on the release 1.1 RTL (``make repair-bench-source``,
then ``signoff run signoff/misti_fec_eco.toml --only bench -D source=build/eco/bench_on_1.1``).
Every new case fails as the faults predict (``rollback``, 17 failures, the last the ID)::

    uncorrectable flit in an open episode: no replay request from 20 after flit 20 failed in cycle 9976
    miscorrected flit in an open episode: no replay request from 22 after flit 22 failed in cycle 15320
    lost flit in an open episode: no replay request from 24 after flit 25 arrived ahead in cycle 20672
    rollback of held flits: no replay request from 26 after flit 26 left marked bad in cycle 25829
    bad flit in RUN after one in INIT_RESP: no replay request from 0 after flit 0 failed in cycle 30936
    episode 2 from a rollback, header offset 0: episode 2 opened in cycle 36991 and the first
      header was loaded in cycle 36991, but no later header carries a replay request from 25
    episode 2 from a flit ahead, header offset 0: ... no later header carries a replay request from 43
    episode 2 from a arrival CRC failure, header offset 0: ... no later header carries a replay request from 60
    copy of g with symbol errors behind a held rollback: counter 0x044 moved by 0, expected 1
    copy of g+1 with symbol errors decided on the rollback edge: counter 0x044 moved by 0, expected 1
    copy of g with symbol errors decided on the rollback edge: counter 0x044 moved by 0, expected 1

Each of the first five also reports that the flits were not delivered good within 3,000
cycles with the partner's timer off. The race cases sweep the header load from 4 cycles before
to 2 cycles after the opening, and fail only at offset 0. ``bist`` fails on the stuck-column
expectation of release 1.2 (2 partner timeouts and no request from the port), and
``registers`` and ``protocol`` on the ID.

Tests on release 1.2
====================

Run ``k2-rcc-bench2``: ``signoff run signoff/misti_fec_eco.toml --only
design,bench,coverage,mutants`` on the patched copy of commit ``0b3b961``'s sources. Design 14
of 14, bench 16 of 16 items, coverage 3 of 3 (100% of lines), mutants 27 of 30 and 20 of 20
with one proved equivalent. The three survivors are those of release 1.0 (the replay RAM's
check bit, the DOWN decode of ``take_tag_d`` and the framing count), which the specification
argues cannot change a port.

The workload run's full-load window is now 1,345 to 7,345 ns: it opens once two replays have
started, 303 of its 750 transmit slots carry replayed flits (40.4%), and a replay starts in
every 500 cycles (18 in the window, at most 320 cycles apart). Throughput (8.00 cycles per
flit) and latency (10 cycles) are measured after it, on the same load without replay. The
``rollback`` run grew from 9,730 to 24,540 cycles and ``workload`` from 8,170 to 12,310.

Model
=====

Run ``k2-rcc-model1``: ``make eco-model`` on the patched copy of commit ``a7ee5f5`` (its model
files are those of ``bba6f40``), 4 threads, beside the ECO route::

    link_protocol: pass, 8855435 states, 141 s
    transmit_pipeline: pass, 1365 states, 0 s
    receive_pipeline: pass, 10164128 states, 203 s
    receive_requests: pass, 9601381 states, 199 s

Its checks fail once on each rule
that breaks them (specification, findings P3 to P6): the 1.1 rule at 4,003 states, the race
alone at 357,480, every failure asking at 1,340, every drop asking at 306,389, and asking on a
duplicate at 476. ``receive_pipeline`` fell from 15,529,316 states because the model now
follows the RTL in two details (a flit marked by a rollback does not roll back again, and a
dropped flit is decided at its edge 6).

Logic patch, placement and repair
=================================

Run ``k2-rcc-logic1``: ``make eco-source`` and the logic patch target on the resynthesis of
the patched copy (``--check``), 6 minutes::

    netlist_diff: 64420 cells before, 68662 after
    netlist_diff: changed inputs: 295
    netlist_diff: new gates: 5179
    netlist_diff: new registers: 166
    netlist_diff: inputs rectified: 33
    netlist_diff: patched netlist of 69523 cells in .../read_check/1_2_yosys_patched.v
    netlist_diff: check, inputs proved unchanged: 1764
    netlist_diff: check, inputs that differ or are not proved equal: 0

Release 1.1's patched netlist had 69,330 cells and 164 new registers. The two new registers are
``request_set_last_q`` and ``answer_wait_q``.

Run ``k2-rcc-repair1``: ``make eco-repair`` on the 1.0 database rebuilt by ``make eco`` in this
build (its ECO again stopped once on ``DRT-1231`` at
``u_tx_path.u_control.stage_frozen_q$_SDFFE_PN0P_/SE`` and routed clean in the second
attempt). Logic stage: 5,345 cells added, 227 gates swept, 11,335 pins connected. Placement with
the 76 spare groups: 6,105 cells added, none moved. Repair: 162 cells of the routed block
resized (158 in threshold voltage), 4 gates to the super-low threshold, 21 hold buffers; worst
setup +20.68 ps and hold +7.35 ps on placement estimates. ``eco/compare.py`` against the 1.0
database: 6,228 cells added, 227 removed, 163 resized, 0 moved, 5,544 new nets. The goals and
the frozen table of ``signoff/misti_fec_eco.toml`` were set from these figures (commit
``9d0d38a``) before the route.

Route, post-route stage and sign-off
====================================

Run ``k2-rcc-signoff1``: ``make eco-read-check`` after the repair, then ``make signoff-1.2
SIGNOFF_ARGS="--record -j 8"``, beside ``make signoff-1.0 SIGNOFF_ARGS="--record -j 7"`` on the
same build (flow inputs of commit ``9d0d38a``; the later commits change documents and records
only). The route took one attempt (the seeded pin of ``eco/route_blocked_pins.txt`` again),
6,941 nets with wires of 1,397 taken up, zero markers, 3,383 s of detailed routing. The
post-route stage::

    ECO post-route: before    worst setup -77.00 ps, hold -10.85 ps
    ECO post-route: setup round 1, 256 gates to the super-low threshold
    ECO post-route: setup round 2, 7 gates to the super-low threshold
    ECO post-route: hold round 1, 3 gates one threshold slower
    ECO post-route: slew round 1, 3 drivers to the super-low threshold
    ECO post-route: after     worst setup +20.97 ps, hold -10.85 ps

``misti_fec`` (``signoff run --record``)::

    SIGNOFF PASS misti_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the figures of ``k2-signoff7``, and its own checks, views and drop maps pass again.

``misti_fec_eco``::

    FAIL  slack        60 of 63 items passed
            fail hold/func/FF: -0.010849 ns (at least 0), u_rx_path.u_correct.share_q[138]$_DFFE_PP_/QN
                 to u_rx_path.u_correct.share_q[96]$_DFFE_PP_/SI; 1 of 19467 endpoints miss
            fail hold/shift/FF: -0.010849 ns ... 1 of 19504 endpoints miss
            fail hold/bist/FF: -0.010849 ns ... 1 of 19502 endpoints miss
    PASS  goals        8 of 8 (cells added 6,228 of 6,228, removed 227 of 227, resized 197 of 330,
                       moved 0, nets rerouted 7,962 of 9,368)
    PASS  ir           VDD 2.3071 %, VSS 1.5553 % (at most 2.4)
    PASS  power        83.51 mW, activity from 1,345 to 7,345 ns
    SIGNOFF FAIL misti_fec_eco (not signed off): 28 passed; failed: slack

Every other check passed: placement, size, structure, grid, equiv, design, frozen (7 of 7), lvs,
crossings, parasitics, electrical, corners, bench, macros, coverage, power, clocks, constrained,
exceptions, sdc, routing, gatesim (24 of 24), ir, drc, mutants and rtl (711 of 30,277 points on
random runs). Setup is +20.97 ps at SS in func and bist.

The hold miss is a direct scan wire from ``share_q[138]`` to ``share_q[96]``, which had +19.6 ps
in the 1.0 database. Timed the same way on both databases (fast corner, propagated clocks)::

                                        1.0 database   1.2 database
    clkbuf_leaf_4__059784_ (launch)       16.45 ps       19.11 ps
    clkbuf_leaf_2__059784_ (capture)      20.21 ps       57.66 ps
    slack                                +19.59 ps      -10.85 ps

The figure on each buffer includes the wire delay of the net ahead of it. ``report_dcalc`` and
``report_net`` on both databases (flow extraction, fast corner) place the delay on that net,
``clknet_1_0__leaf__059784_``, not on the leaf: the capture leaf net has the same 25 pins and
4.2 against 3.7 fF of wire, and its buffer's own arc takes 23 ps. The ECO gave each 1.0 leaf
that lost new registers copies of its own buffer on the leaf's feed, and this feed went from 7
to 15 loads (eight ``clkbuf_eco`` buffers), out to 32 um past its 1.0 loads. Routed again, it
brought the input slew at ``clkbuf_leaf_2__059784_/A`` from 17 to 102 ps, and the leaf's
registers were clocked 42 ps late. The post-route stage swaps only data gates, and the path has
none. Trials on the database (``replace_cell``, not committed): the launch register at the
regular threshold gives -0.70 ps, and a faster flavour of the capture register raises its hold
time. The miss stands in ``signoff/pending``, and release 1.2 is not signed off by this run.

Own checks and views on the 1.2 database (same run): SLVT 4.28%, gating 93.17%, SRAM enables
pass, idle 17.4% and partial 38.4% of full load (6.119, 13.513 and 35.221 mW standard-cell
power), four-state pass, 9 chains of 9,181 flops shift 2,332 cycles without a miss (170 flops
outside the chains: the 166 new ones and the four synchronizer flops), views 21 of 21 checks pass, drop maps ``doc/images/k2_rcc_signoff1_eco_VDD_drop.png`` and
``doc/images/k2_rcc_signoff1_eco_VSS_drop.png``.
Full-load standard-cell power fell from 36.262 mW (release 1.1, the window half without replay)
to 35.221 mW, and the idle and partial ratios rose from 16.9% and 37.2% to 17.4% and 38.4%.
The drop at 1.25 times full load stays under its limit (VDD 2.31%).

The sign-off was run again with the miss in ``signoff/pending`` (``signoff run
signoff/misti_fec_eco.toml --record -j 8``, its own output folder, the same build)::

    SIGNOFF OPEN misti_fec_eco (not signed off): 28 passed; open: slack; not applicable: antenna,
    rebuilt, levels, faults, record

It wrote the same figures to ``runs/signoff.csv``.

Clock feeds of the new registers
================================

``eco/clock_leaves.tcl`` (commit ``9068397``) now gathers the registers that leave their 1.0
leaves by the net that feeds the leaf buffers, groups them once (at most 12 a group, 30 um of
half-perimeter), and hangs a feed's copies on copies of the feed's own buffer when the feed
would take more than two. Such a copy is fed by the input net of the feed's buffer, and only
where a clock buffer drives that net: a clock gate's output would slow its whole subtree with
the copy's load, as the ICGx1 above ``clknet_0__059806_`` would. The new registers stay at the
depth of their 1.0 leaves, and a 1.0 feed keeps its 1.0 loads.

Run ``k2-rcc-repair2``: ``make eco-repair`` on the same 1.0 database::

    ECO clock: 64 new registers on 8 copies of BUFx12f_ASAP7_75t_L on clknet_0__059806_
    ECO clock: 36 new registers on 4 copies of BUFx6f_ASAP7_75t_L under 1 copies of clkbuf_1_0__f__059784_ on clknet_0__059784_
    ECO clock: 1 new registers on 1 copies of BUFx6f_ASAP7_75t_L on clknet_1_0_0_link_clk_regs
    ECO clock: 2 new registers on 1 copies of BUFx6f_ASAP7_75t_L on delaynet_45_link_clk
    ECO clock: 29 new registers on 4 copies of BUFx6f_ASAP7_75t_L under 1 copies of clkbuf_1_1__f__059784_ on clknet_0__059784_
    ECO clock: 18 copies of 1.0 leaves, 2 copies of their feeds, 5 buffers under new clock gates

against 27 leaf copies in ``k2-rcc-repair1``. Repair as before: 162 cells of the routed block
resized, 21 hold buffers, setup +20.68 ps and hold +7.35 ps on placement estimates.
``eco/compare.py``: 6,221 cells added, 227 removed, 163 resized, 0 moved, 5,537 new nets, and
the goals (cells added at most 6,221, nets rerouted at most 9,361) and the frozen table (268 new
clocked cells, 25 of them clock buffers) were set from it before the route.

Run ``k2-rcc-signoff2``: ``make eco-read-check`` after ``k2-rcc-repair2``, then ``make
signoff-1.2 SIGNOFF_ARGS="--record -j 8"`` (flow inputs of commit ``9068397``). The route took
one attempt (the seeded pin again), 6,933 nets with wires of 1,396 taken up, zero markers,
3,352 s of detailed routing. The post-route stage::

    ECO post-route: before    worst setup -92.49 ps, hold +4.04 ps
    ECO post-route: setup round 1, 327 gates to the super-low threshold
    ECO post-route: hold round 1, 2 gates one threshold slower
    ECO post-route: slew round 1, 1 drivers to the super-low threshold
    ECO post-route: after     worst setup +23.19 ps, hold +4.04 ps

The path of the miss, timed as before on the flow's extraction (fast corner)::

                                        1.0 database   k2-rcc-signoff1   k2-rcc-signoff2
    clkbuf_leaf_4__059784_ (launch)       16.45 ps        19.11 ps          16.65 ps
    clkbuf_leaf_2__059784_ (capture)      20.21 ps        57.66 ps          20.54 ps
    slack                                +19.59 ps       -10.85 ps         +23.37 ps

The sign-off in the target passed every check but slack, which failed only on the pending row:
``nothing fails under the pending row misti_fec_eco:slack:hold/*/FF: remove the row``. The own
checks, views and drop maps of the target passed: SLVT 4.37%, gating 93.17%, SRAM enables,
idle 17.4% and partial 38.4% of full load (6.117, 13.506 and 35.201 mW standard-cell power),
four-state, 9 chains of 9,181 flops shifted 2,332 cycles without a miss, views 21 of 21 checks.
With the row removed, ``signoff run signoff/misti_fec_eco.toml --record -j 8`` (its own output
folder)::

    PASS  slack        63 of 63 items passed
    PASS  goals        8 of 8 (cells added 6,221 of 6,221, removed 227 of 227, resized 191 of 330,
                       moved 0, nets rerouted 7,962 of 9,361)
    PASS  ir           VDD 2.306 %, VSS 1.555 % (at most 2.4)
    PASS  power        83.48 mW, activity from 1,345 to 7,345 ns
    SIGNOFF PASS misti_fec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +23.2 ps at SS in func and bist; hold +4.04 ps at FF in func and shift (+5.22 in bist),
whose worst path is the 1.0 one from ``u_tx_path.beat_q[216]`` to a replay macro's ``wd_in[24]``.
Drop maps from this run: ``doc/images/k2_rcc_signoff2_eco_VDD_drop.png`` and
``doc/images/k2_rcc_signoff2_eco_VSS_drop.png``; the routed picture
``doc/images/k2_rcc_signoff2_eco_routed.png`` (``make eco-image``).

Release runs
============

Run ``k2-rcc-release1``: ``signoff run signoff/misti_fec_eco.toml --release -j 7`` and
``signoff run signoff/misti_fec.toml --release -j 7`` side by side on the build of
``k2-rcc-signoff2``, each with its own output folder::

    SIGNOFF PASS misti_fec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS misti_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 19 of 19 figures on each level against ``runs/signoff.csv``.

Landing checks
==============

``.ci/run`` on a clean clone of commit ``00037ed`` with an empty HOME passed in 1,022 s (the
bench, coverage and mutants of both levels, the flow through global placement, the early
sign-off and the floorplan check). ``signoff lock`` passes in the working tree.

``.ci/run`` on a clean clone of commit ``097738d`` (release 1.2 signed off) with an empty HOME
passed in 1,022 s. ``signoff lock`` passes in the working tree.
