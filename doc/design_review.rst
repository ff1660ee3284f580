=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. Every finding below comes with a case that fails in the reviewed plan. Bench runs are named
as in the testbench (``+test=NAME``), the Murphi models are ``link_protocol``,
``transmit_pipeline``, ``receive_pipeline`` and ``receive_requests`` (``make model``), and flow runs are named as in
their run records.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Forwarding of flit n+1 is decided at its edge 6 (cycle 14), before flit n's verdict
       (cycle 15). With the committed expected number n+1 is refused and every second flit is
       replayed at full load. Advancing at forwarding instead passes n+1 as good after a bad n.
     - serious
     - speculative expected number, advanced at forwarding and committed by the verdict. A bad
       verdict rolls it back and marks every flit forwarded since as bad.
     - ``receive_pipeline``, bench ``rollback``, ``flit_cycles`` in ``workload``
   * - R2
     - Beat 6 leaves in cycle 15 but the verdict was complete only at edge 16, so the flags
       could not ride on beat 6 without a gap or a latency of 10 (11 with two solvers).
     - serious
     - consecutive fabric beats with the flags on beat 6. The solver has three stages, with
       1/Lambda1 taken as det/num1. Latency 9 with four solvers, 10 with two.
     - ``rx_latency_cycles`` in ``workload``, consecutive-beat assertion in every run
   * - R3
     - A decode record kept in the buffer's eighth slot is read before it is written when a flit
       is held 1 to 4 cycles, is 13 bits short, and costs an eighth read that keeps a backlog
       from draining at full load.
     - serious
     - records of about 245 bits in an 8-entry register queue. The buffer holds beats 0 to 6
       only, and a backlog drains by one flit in 56 cycles.
     - ``backpressure`` (stalls of 1 to 10 cycles with two errors in every codeword, and a
       burst that must drain)
   * - R4
     - After a timer replay the receiver treated flits it already held as errors and asked
       again, so replays repeated every round trip.
     - serious
     - a payload flit 1 to 64 behind is a duplicate, dropped without a request, and its
       acknowledge is taken. The timer restarts when a replay starts.
     - ``link_protocol``, ``replay`` (lost and damaged acknowledges, duplicates, both replay
       timers, throughput must recover)
   * - R5
     - Back-pressure at ``fab_rx`` stopped ``fab_tx``, because dropped flits lost their
       acknowledges and the partner's window filled.
     - serious
     - a clean dropped flit still gives its acknowledge and replay request
     - ``backpressure`` (long stall with drops while the transmit side is saturated),
       ``receive_pipeline``
   * - R6
     - A reset of the link domain alone lost or duplicated flits silently, the partner replayed
       forever, and an APB access to a link register during the reset hung.
     - serious
     - init flit exchange after a link reset with a restart count. During the reset link-side
       accesses complete at once with ``apb_pslverr``, and the registers are resent after it.
     - ``link_protocol``, ``link_reset`` (reset in mid-traffic, APB access during it and in the
       first cycle after it), ``apb_reset`` (the same for the APB reset)
   * - R7
     - BIST left its pattern in replay slots that could still be replayed, and a fresh CRC on a
       replay hid a fault in a stored beat.
     - serious
     - BIST refused unless the link is disabled and both buffers are empty, link initialized
       after a run. The CRC state after beat 6 is stored and a replay continues from it.
     - ``bist`` (request with flits outstanding is refused, run then traffic, stored beat
       corrupted so that the partner's CRC fails and the flit is replayed),
       ``transmit_pipeline``
   * - R8
     - The three 256-bit CRC steps are about 7,700 cells each, so the design is about 63,000
       cells and 59% utilization in the first plan's 190 by 136 um core.
     - serious
     - estimate corrected to about 66,000 cells, and the outline set from the first synthesis:
       66,433 cells, core 215.244 by 153.900 um. With two solvers 63,772 cells fill 48.9% of it
       before scan flops and taps.
     - ``k4-synth``, the two-solver synthesis, and ``k4-place`` (49.9% utilization), held by
       the CI floorplan check
   * - R9
     - With the replay rows centred, the strips left in the west half held the transmit logic
       at about 120% of their area.
     - serious
     - replay rows against the north edge with the fabric input registers in their channels,
       register file and BIST on the centre line
     - ``k4-place`` (layout picture, west half not over-full)
   * - R10
     - Fabric outputs were said to miss 500 ps by 40 ps because the clock tree to the north-east
       corner takes about 360 ps.
     - not accepted
     - port budgets count from the mean clock arrival at the registers, so insertion delay is
       not charged. What binds is port register skew within 30 ps of the mean, which the clock
       tree gives with a buffer for each SRAM clock pin.
     - ``k4-cts`` (failed, north-edge port registers up to 117 ps late), then the tree with a
       buffer for each SRAM, within 30 ps on the four-solver netlist. Sign-off port-register
       skew on the routed design is still to run.
   * - R11
     - SRAM hold was stated as 50 ps at every corner and left out the receive buffer. About
       1,160 SRAM input pins need about 25 ps at the fast corner.
     - minor
     - the macro views are typical only and give 50 ps of hold, an estimate. Each SRAM is
       clocked from a buffer of its own, about 100 ps ahead of the registers that feed it at
       the fast corner, and the remaining hold is repaired per corner at all twelve macros.
     - sign-off hold at the fast corner, still to run on the routed design

Second review
=============

The second review worked the fixed plan again. Its cases and fixes are part of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - A clean null flit is judged early (at its edge 2 in the reviewed plan) while an older
       flit with errors waits for its verdict. Taking the older flit's acknowledge and replay
       request afterwards applies an old acknowledge and a replay from a number already
       acknowledged.
     - serious
     - when a newer acknowledge is taken, older queued records lose theirs. An older request
       with the same acknowledge is carried over to the newer flit (added after model finding
       P2).
     - ``receive_pipeline``, ``backpressure`` (old acknowledge queued across the sequence
       wrap), ``replay`` (carried-over request)
   * - S2
     - A clean flit judged early commits before an older forwarded flit whose verdict turns out
       bad, so the expected number passes a flit that was never received good.
     - serious
     - commits strictly in arrival order, a verdict takes effect only after those of all older
       records
     - ``receive_pipeline``, ``rollback`` (flit bad by root count only, then a clean flit)
   * - S3
     - Both ports reset answer each other's init flits with further init flits and restart each
       other forever.
     - serious
     - separate init request and response. A port restarts at most once until an ordinary flit
       arrives. Link tags added after model findings M2 to M5.
     - ``link_protocol``, ``link_reset`` (init exchange from both ends), ``protocol`` (stale
       init response, stale payload, new partner tag in RUN)
   * - S4
     - A link reset in the middle of a flit at the fabric receive port leaves beats without a
       ``fab_rx_last``, and the fabric cannot tell where the next flit starts.
     - serious
     - ``fab_rx_start`` added on beat 0
     - ``link_reset`` (reset during delivery, next flit starts with ``fab_rx_start``)
   * - S5
     - The PHY lowers ``phy_tx_ready`` after the fabric was granted a slot, so the granted flit
       has nowhere to go.
     - serious
     - ``phy_tx_ready`` is a grant with a lead of 8 cycles, sampled before the fabric grant,
       which is given only for a slot the PHY has granted
     - ``backpressure`` (``phy_tx_ready`` pauses during saturated traffic)

The protocol and pipeline changes that the models forced (findings M1 to M5, P1 and P2) are
recorded with their failing cases in the specification, section "Model checking".

Review of the release 1.1 change
================================

The receive-buffer read check and the spare cells of release 1.1 were reviewed against the
requirements, the plan's release 1.1 section, the 1.0 specification and the receive RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - Flits that are not delivered (init, null, duplicate, out-of-order or stale flits with
       errors) are never read from the macro, so a tree fed with the read data judges stale
       words and gives them a bad verdict. Initialization with errors never completes,
       acknowledges on noisy null flits are lost, and duplicates open new replay episodes.
     - serious
     - only a delivered flit's read data reaches the residue (the read tree's registered share
       is gated by the registered forwarding decision), and only its record takes the read-check
       term. Every other flit keeps the 1.0 term and the linear verdict, selected at the
       forwarding decision.
     - ``errors`` (init exchange, null flits and duplicates, all with two symbol errors in
       every codeword), on the patched RTL and both netlists
   * - E2
     - A term of beat 7's corrected share alone leaves out the constant of the CRC's initial
       value and final XOR, so every delivered flit fails. Equivalence with the patched RTL
       cannot see it, since the RTL carries the same error.
     - serious
     - the term holds beat 7's share and the constant, computed by the reference model
     - the reference model's check of the term, ``partial`` (clean channel at full load,
       every flit delivered good)
   * - E3
     - A persistent macro fault does not lower the flit rate. Every flit passes through all
       four macros and a replay takes the lowest free slot again, so nearly every flit fails
       and delivery stops, waiting on the partner's timer. Tests written to a lower rate
       would hang.
     - serious
     - the specification states that delivery stops with no corrupted beat passed as good, a
       sticky status bit and a count show it, and software runs BIST and initializes again.
       This holds for a stuck column. A stuck word does not stop delivery, because every
       arriving flit takes the lowest free slot at its first beat and holds it until its
       forwarding decision, so a replayed flit mostly lands in another slot. Each flit that
       meets the word is marked bad, counted and replayed, and the specification leaves the
       rate open.
     - ``bist`` (stuck column and stuck word during traffic, then BIST and a new
       initialization)
   * - E4
     - Spare flops with a tied clock may be reported as unclocked registers by the sign-off's
       constraint check, and spares spread over the die widen the ECO.
     - minor
     - spares follow the sign-off's own notes, with no entry of their own. A spare kind that
       a check rejects is left out. Their count and spread are stated in the integration notes.
     - the ECO's sign-off run, spare-cell table and picture
   * - E5
     - With one residue tree, a read-check failure of a corrected flit looks exactly like a
       miscorrection, so a counter of buffer faults would count channel errors too.
     - serious
     - only a clean flit's failure is counted as a buffer fault. A corrected flit's failure
       counts as a CRC failure, and the interface says that a buffer fault can hide there.
     - ``rollback`` and ``link_reset`` (bit flipped in a clean flit), ``errors`` (bit flipped
       in a corrected flit), each checking which counter moves

Review of the release 1.2 change
================================

The replay-request rule of release 1.2 (requests after an answer, the limit on dropped flits,
the sent report and the rollback mark) was reviewed against the requirements and the
specification's link protocol and read check sections, before its layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Q1
     - Under back-pressure a and a+1 wait forwarded, a+2 is uncorrectable and asks with
       acknowledge a, and a+3 arrives ahead inside the episode. The header with the request
       reaches the partner with errors and waits there. a and a+1 commit, and the next clean
       header carries acknowledge a+2 and cancels the waiting request, because the
       acknowledges differ. Nothing asks again, so a+2 and a+3 return only on the partner's
       timer.
     - moderate
     - none in release 1.2: the carry-over rule is that of release 1.0, and the partner's
       timer recovers the loss. Listed as a weakness in the integration notes.
     - not tested
   * - Q2
     - On a partly loaded link a null flit sent before the partner took the request arrives
       after it and counts as the answer, so a payload flit still on the wire behind it asks
       again and the partner restarts its replay from the same number.
     - moderate
     - the specification states it. A null flit carries no field that tells when it was sent,
       so the restarts are bounded by the payload flits on the wire within a round trip.
     - ``receive_requests`` (a null flit may answer at any time); not tested at the ports
   * - Q3
     - The carry-over and the answer compare header fields of records whose verdict is still
       to come, and the plan did not say whether raw or corrected fields are used.
     - minor
     - the specification says that corrected headers are used, as the RTL does
     - ``receive_pipeline`` (carry-over), bench ``replay`` (P2)
   * - Q4
     - A request set in the cycle of a header load while another one is pending could be read
       as merged into the loaded flag.
     - minor
     - the specification says that it stays pending and goes out in a later flit
     - ``receive_requests`` (P4), bench ``rollback`` (header loads from 4 cycles before to 2
       after the opening)
   * - Q5
     - The plan did not say whether a restart clears a pending request flag, which would
       otherwise go out with acknowledge 0.
     - minor
     - the specification says that the restart clears it, as the RTL does
     - not tested on its own
