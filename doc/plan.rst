========================
Misti-FEC specification
========================

Misti-FEC is one link port of an accelerator's scale-up fabric. In the transmit direction it
takes seven 256-bit beats from the fabric, adds a header, a CRC-64 and Reed-Solomon check bytes,
and sends the resulting 256-byte flit to the PHY in eight beats. It keeps the last 64 flits in a
replay buffer. In the receive direction it corrects up to two symbols in each of the four
codewords of a flit, checks the CRC and hands the seven payload beats to the fabric. Lost and bad
flits are recovered by go-back-N replay. The block is laid out flat in ASAP7 as one level,
``misti_fec``, at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with twelve SRAM macros.

The ports and registers, and what happens when requests meet, are specified in the Misti-FEC
interface document. This document describes how the block works and how it is built.

The RTL is frozen at commit ``f02dcc3``, together with the testbench and ``design.json``. The
gate-level runs of the bench, equivalence, the RTL match, structure and crossings passed on the
globally routed netlist of that RTL before the freeze. From here on an RTL change needs a reason
from a report, a review or a failing test, and its commit names that reason.

Release 1.1 changes the receive verdict (see `Read check`_), adds one counter and one status
bit, and adds spare cells. Release 1.2 changes when the receive side asks for replay and which
records a rollback marks (see `Receive side, speculation and commit`_). Both are applied as one
functional ECO to the routed database of release 1.0, whose RTL and scripts stay as they are.
Each change is a pair of patches that the build applies to a copy of the sources, and this
document describes the design with every patch applied.

Flit format and codes
=====================

Byte ``b`` of a beat is bits ``[8b+7:8b]``, and byte 0 of beat 0 is sent first. Beats 0 to 6
carry the payload, and beat 7 carries the header, the CRC and the check bytes.

.. list-table::
   :header-rows: 1

   * - flit bytes
     - beat 7 bits
     - content
   * - 0 to 223
     -
     - payload, the seven fabric beats in order
   * - 224 to 231
     - [63:0]
     - header
   * - 232 to 239
     - [127:64]
     - CRC-64 over bytes 0 to 231, byte 232 holds crc[63:56]
   * - 240 to 255
     - [255:128]
     - RS check bytes, byte 240+4k+c is check symbol 60+k of codeword c

.. list-table:: Header
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 224
     - [1:0]
     - type (0 null, 1 payload, 2 init request, 3 init response)
   * - 224
     - [2]
     - replay request
   * - 224
     - [7:3]
     - zero
   * - 225
     - [7:0]
     - sequence number (payload flits, zero otherwise)
   * - 226
     - [7:0]
     - acknowledge, the sender's committed receive-side expected number (zero in init flits)
   * - 227
     - [7:0]
     - link tag of the sender
   * - 228
     - [7:0]
     - partner tag, the link tag that the sender last took from the partner
   * - 229 to 231
     -
     - zero when sent, ignored when received

Bytes 227 and 228 carry the link tags that the protocol model showed to be necessary (see
`Initialization and link tags`_). Null and init flits have an all-zero payload.

The CRC is CRC-64/ECMA-182 (polynomial 0x42F0E1EBA9EA3693, initial value and final XOR all
ones, not reflected, most significant bit of each byte first). The CRC of the ASCII string
"123456789" is 0x62EC59E3F1A4F00A.

Each flit holds four interleaved RS(64,60) codewords over GF(2^8) (field polynomial 0x11D, alpha =
2). Byte ``b`` is symbol ``b / 4`` of codeword ``b mod 4``, symbol 0 is the coefficient of x^63,
and symbols 60 to 63 are the check symbols. The generator is (x+a)(x+a^2)(x+a^3)(x+a^4), the code
is systematic, and the syndromes are S_j = r(alpha^j) for j = 1 to 4. Beat ``k`` holds symbols
``8k`` to ``8k+7`` of every codeword, so every beat feeds all four codewords equally. An error at
symbol ``i`` has the locator alpha^(63-i).

Decoding is closed-form for each codeword. With det = S1 S3 + S2^2, num1 = S1 S4 + S2 S3 and
num2 = S2 S4 + S3^2, a nonzero det means two errors, with Lambda1 = num1/det and Lambda2 =
num2/det, and 1/Lambda1 = det/num1, so no inverse waits on another. The magnitude at locator X is
A + B/X with A = S1/Lambda1 and B = S2/Lambda1 + S1. A zero det with S1 and S2 nonzero and num1
zero means one error at X = S2/S1, with A = S1^2/S2 and B = 0. The root search must find exactly
as many positions in 0 to 63 as the degree of Lambda. Any other syndrome set, or num1 = 0 or
num2 = 0 with two errors, is uncorrectable. The solve finds a zero det without the one-error form
(all syndromes zero is clean), and num1 = 0; num2 = 0 with two errors is found by the root search,
which expects two roots. A flit is bad when a codeword is uncorrectable or the CRC of the
corrected bytes 0 to 231 differs from the corrected CRC field.

Transmit pipeline
=================

The transmit control decides every slot of eight cycles what the PHY will get: a replayed flit,
a new payload flit, a null flit, or an init flit. A new flit is written to the replay buffer as
it passes, at slot ``seq mod 64``. Beat ``k`` of slot ``s`` lives in bank ``k mod 2`` at
address ``{s, k/2}``, so consecutive beats alternate banks. Bank 0 is replay macros 0 to 3 and
bank 1 is macros 4 to 7, each macro holding 64 bits of the beat. Beat 7 is never stored. The CRC
state after beat 6 goes to the slot's spare word ``{s, 3}`` in the first macro of bank 1. A
replay reads beats 0 to 6 and that state, and finishes the CRC over the fresh header. A fault in
a stored beat therefore fails the partner's CRC check instead of being covered by a new CRC.

Cycle 0 of a slot is the cycle in which ``fab_tx_ready`` is high. Edge ``n`` loads registers at
the end of cycle ``n-1``. The slot is decided in cycle -2 from the ``phy_tx_ready`` sample of
cycle -3, which sits in its own input register. The beat register behind the payload
multiplexer is also the replay write register. The multiplexer's select has a flop of its own for
every 32-bit lane, and the RS encoder's valid and first-beat decode one for every codeword, all
loaded from the payload stage's next state. A single flop would otherwise drive the whole beat
and the encoder remainder through a long buffer tree. The table gives the transmit edges of one
slot.

.. list-table:: Transmit edges of one slot
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - new, null or init flit
     - replayed flit
   * - -1
     - slot decision register
     - slot decision register, read command for beat 0
   * - 0
     - ``fab_tx_ready`` register, high in cycle 0 (offered slots only)
     - bank 0 samples the read of beat 0
   * - j (1 to 6)
     -
     - bank ``j mod 2`` samples the read of beat ``j``
   * - 7
     -
     - bank 1 samples the read of the stored CRC state
   * - k+1 (k = 0 to 6)
     - fabric input register holds beat ``k``, ``fab_tx_valid`` is sampled at edge 1
     - read data register holds beat ``k``
   * - k+2
     - beat register, CRC slice register, RS remainder after beat ``k``
     - beat register, RS remainder after beat ``k``
   * - k+3
     - bank ``k mod 2`` samples the write of beat ``k``, CRC state after beat ``k``
     -
   * - 9
     - header register (acknowledge, request, tags). CRC state after beat 6, or the constant
       state of an all-zero payload for null and init flits
     - header register, stored CRC state from the read data register (loaded at edge 8)
   * - 10
     - CRC field register, RS remainder over the header. Bank 1 samples the CRC state word
       straight from the CRC state register (new flits only)
     - CRC field register, RS remainder over the header
   * - 11
     - RS check bytes
     - RS check bytes
   * - k+5 (k = 0 to 7)
     - PHY output register holds beat ``k``, beat 7 at edge 12
     - same

Payload beats reach the PHY output register through two delay registers behind the beat
register, so that they leave back to back with beat 7. ``phy_tx_start`` is high in cycle 5, and
beat 7 leaves in cycle 12. The transmit latency is 5 cycles from the fabric grant cycle to
``phy_tx_start``, and the PHY grant lead is 8 cycles (``phy_tx_ready`` sampled in cycle -3 starts
the flit in cycle 5).

Slots are decided at least 8 cycles apart. A write and a read can meet only when a replay
follows a new flit. The writes of a new flit fall on edges 3 to 10 of its slot, and the reads of
a replay decided 8 cycles later fall on edges 8 to 15 of the same count. On every edge the
beat written is then 5 beats after the beat read (the CRC state word counts as beat 7), an odd
distance, so the banks always differ.

.. list-table:: Bank use where a replay is decided 8 cycles after a new flit (edges of the new flit's slot)
   :header-rows: 1

   * - edge
     - new flit writes
     - replay reads
   * - 8
     - bank 1, beat 5
     - bank 0, beat 0
   * - 9
     - bank 0, beat 6
     - bank 1, beat 1
   * - 10
     - bank 1, CRC state word
     - bank 0, beat 2

A replay decided 9 cycles after a new flit would read beat 0 from bank 0 at edge 9, where beat 6
is written. The control holds such a replay for one more cycle and leaves that ``phy_tx_ready``
sample unused, which the grant rule allows. Decided 10 cycles after, its read of beat 0 (bank 0)
meets only the CRC state word (bank 1) at edge 10, and from 11 cycles on nothing meets.

Edge 10 is the only edge after the CRC state is ready on which bank 1 is free whether the next
slot is a replay (bank 1 reads on edges 9, 11, 13, 15, or later when it is decided later) or a
new flit (bank 1 writes on edges 12, 14, 16 at the earliest). The CRC state word therefore
bypasses the replay write register, unlike the beats. The pipeline model found the collision
that the write register would cause (see `Model checking`_). The replay buffer asserts that no
bank is written and read on one edge.

The header is loaded at edge 9, so a replayed flit carries the current acknowledge. A replay
request taken from the receive side is acted on at the next slot decision. The decision reads
the replay state and the window from registers, so a received header that reaches the link
control in the cycle of a decision is not seen by it. No new flit is offered while a replay is
pending or running, so replayed slots cannot be overwritten. The fabric grant of cycle 0 is
computed in cycle -1, and it is withdrawn when a replay is pending then or becomes due in that
cycle. The slot then carries a null flit. A replay that becomes due in the grant cycle itself
leaves the grant alone, and the new flit goes out ahead of the replay, which starts at the next
decision. The replay position follows the acknowledges up to the decision. A replay decided in
the same cycle as an acknowledge that frees its number is sent as a null flit, after its first
beat read has already been issued.

A restart of the numbering, or DOWN, is decided in one cycle and takes effect at the next edge,
and the receive side clears its acknowledge one edge later. Slots decided up to and including
that cycle belong to the old numbering. They run to the end, because a decided slot is never
cut, but one whose fabric grant is still to come gets none and becomes a null flit. Their header
keeps the acknowledge and both tags of that cycle and carries no replay request. No slot is
decided once DOWN is decided, so the last flit starts at most 6 cycles later and
``phy_tx_valid`` can stay high for up to 13 cycles of DOWN. In the first cycle of a new
numbering a pending replay is not decided either, because the replay state is being cleared.

Receive pipeline
================

Cycle 0 is the cycle in which beat 7 of a flit is on ``phy_rx_data``. The framing writes beats 0
to 6 into the receive buffer (four 64x64 two-port macros, 8 flit slots of 8 beat words) as they
arrive. The table is for four key-equation solvers. With two solvers each solver takes two
codewords one cycle apart, so the solve result comes one edge later and every step that follows
it (the start of the read in cycle 5 and every edge from 6 on) moves one later too.

.. list-table:: Receive edges of one flit (four solvers)
   :header-rows: 1
   :widths: 10 90

   * - edge
     - work
   * - 1
     - input register holds beat 7
   * - 2
     - syndromes, arrival CRC slice shares of beat 7, beat 7 copied to its own register
   * - 3
     - arrival CRC residue and beat 7 share, clean flag (all syndromes zero), solver stage 1:
       S1 S3, S1 S4, S2 S3, S2 S4 and the squares of S1, S2 and S3
   * - 4
     - CRC match flag of the residue, solver stage 2: det, num1, num2, inverses of det, num1, S1
       and S2 in parallel
   * - 5
     - solver stage 3: Lambda1, Lambda2, A and B, or the single-error terms. In cycle 5 the read
       of beat 0 is issued when the read engine is free, nothing waits in the queue and the
       fabric grant sample is high.
   * - 6
     - early bank searches beat 7 (header and CRC field corrected), tag match register (bytes
       227 and 228 corrected from the solve result), main bank loaded, buffer read of beat 0
       sampled. The forwarding decision is taken in cycle 6 against ``expected_spec``, and it
       selects the record's CRC term.
   * - 7
     - ``expected_spec`` advanced, header of a clean good flit to the link control
       (``peer_valid`` in cycle 7), decode record registered, corrected beat 0 (read data XOR
       error pattern), check shares of beat 0
   * - 8
     - decode record in the queue when it has to wait, fabric output stage, check residue after
       beat 0
   * - 9
     - fabric output register, beat 0 on ``fab_rx_data`` in cycle 9, beat 6 in cycle 15
   * - 14
     - check residue after beat 6, verdict in cycle 14
   * - 15
     - ``fab_rx_bad`` loaded with beat 6, commit or rollback of ``expected`` and
       ``expected_spec``, header of a flit with errors to the link control (``peer_valid`` in
       cycle 15)

The receive latency is 9 cycles with four solvers and 10 with two, inside the limit of 11. The
verdict of a delivered flit is the CRC of its corrected beats as read from the receive buffer,
and that of a flit that is not delivered uses linearity (see `Read check`_).

Each flit's decode record (locator and Forney terms, the header fields and tags in use, the
combined 64-bit CRC term, the uncorrectable flags and the beat 7 root counts, about 245 bits) is
registered after the decision and, when the read engine is busy or the fabric grant is low,
waits in an 8-entry register queue whose head is a register of its own. A record that has to
wait can therefore start its read in cycle 8 at the earliest. A held flit needs only its seven
beat reads, so a backlog drains by one flit in 56 cycles at full load. A flit that is not
forwarded but is not clean (a null, init, duplicate, out-of-order or stale flit with errors) is
evaluated in its turn to obtain its verdict. Its beats are not read from the buffer, except
beats 0 and 1 of a record that starts straight from the solve, whose reads are issued before the
decision and whose data is then not used. The fabric grant lead is 5 cycles: the read of
beat 0 at edge ``e`` is enabled from the ``fab_rx_ready`` sample of cycle ``e-2``, and beat 0
leaves in cycle ``e+3``. A flit that arrives with no free buffer slot is not written and not
delivered (``CNT_DROPPED``). If it is clean its header is still used.

The tag bytes 227 and 228 are corrected a cycle ahead of the early bank by the same locator and
Forney evaluation at their two positions, so that the forwarding decision sees the tag match as
a register.

Read check
----------

A flit delivered to the fabric is judged by the CRC of its corrected beats as they were read
from the receive buffer. For each beat of a delivered flit the residue takes the share of the
corrected word (read data XOR error pattern), which is the word that goes on into the
corrected-beat register, so after beat 6 the residue holds the CRC share of the corrected beats 0
to 6 as read. For a flit that is not delivered it takes the share of the error pattern alone and
the verdict is the linear one of release 1.0. The forwarding decision in cycle 6 chooses between
the two. It gates the read beat's share into the residue for the record's beats and selects the
record's CRC term, and a record that waits in the queue carries the choice as its ``deliver``
flag.

The share is linear, so the share of the corrected word is the share of the error pattern plus
the share of the read data. The release 1.0 tree and its slice share registers keep the error
pattern as their input. A second tree of the same kind takes the read data, and the sum of its
four slice shares is registered beside them (``read_share_q``, 64 bits), together with the
decision (``read_deliver_q``). The registered decision gates the read share into the sum that
the residue register takes. Gating the read data at the first tree's input would need one tree
only, but the decision of a bypass start arrives late in its cycle and would have the whole
tree and its fanout of 256 gates behind it. The routed database of that design missed setup by
about 3.6 ns, and with its fanout buffered on the placed patch about 70 ps would have remained
(``runs/k2_read_check_eco.rst``).

The algebra is as follows. Let L(x) be the CRC register reached from zero by feeding a flit x
whole, with the check bytes 240 to 255 taken as zero. L is linear, and L = L06 + L7, the shares
of beats 0 to 6 and of beat 7 (header and CRC field). Let A^n(v) be the register v advanced over
n zero bits. The arrival CRC starts from all ones, so after a received flit r it holds
A^2048(INIT) + L(r). A correct flit ends at A^192(XOROUT), because its CRC field feeds the final
XOR back into the register and 128 zero check bits follow, so the arrival residue is
R = A^2048(INIT) + L(r) + A^192(XOROUT), zero exactly when r passes. With e the error pattern
and e7 its beat 7 part, the two verdicts compare the tree against the record's term:

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 30

   * - flit
     - residue after beat 6
     - record term
     - residue + term
   * - not delivered
     - L06(e)
     - R + L7(e7)
     - R + L(e), the residue of r + e
   * - delivered
     - L06(d + e), d the beats as read
     - K + L7(r7) + L7(e7)
     - K + L(c), c the corrected flit as read

Here K = A^2048(INIT) + A^192(XOROUT) = 64'h0DBD_FA85_0575_C266, and the corrected flit c has
beats 0 to 6 as read and the corrected beat 7. Both sums are zero exactly when the CRC of the
corrected bytes 0 to 231 matches the corrected CRC field. L7(r7) is the sum of the arrival CRC's
slice shares of beat 7, which the arrival CRC already computes, so it is registered beside the
arrival residue in cycle 3 and no CRC multiply is added. L7(e7) is the same in both terms, so
the term is (delivered ? K + L7(r7) : R) + L7(e7), a multiplexer in front of the existing sum.
Leaving out K would fail every delivered flit, and no equivalence check against the RTL would
notice, so the reference model checks the term against a plain CRC of the corrected bytes.

The check covers the receive macros with their read data and the error pattern, which the two
trees take. It does not cover the correction XOR, whose output goes to the corrected-beat
register and not to the trees, nor the corrected-beat register, the fabric
output stage or the fabric output register, which follow it. Any corruption confined to one
64-bit word of one beat is detected, because it is a burst of at most 64 bits, and so is any
corruption confined to one bit position of one macro over any of the seven beats, which the
reference model checks for all 127 sets of beats. Other corruptions pass with a chance of about
2^-64.

Every delivered flit is judged this way, clean payload flits included. The arrival CRC still
judges a clean flit's header in cycle 6, so its acknowledge and replay request are taken then,
but its payload commits only with its read verdict. The acknowledge sent to the partner is the
committed number, so no flit is acknowledged before its read verdict is good. A clean flit that
is not forwarded gets no record and is never read, so the tree stands still at idle.

A read-check failure is a bad verdict like a CRC failure. The flit leaves with ``fab_rx_bad``
on beat 6, ``expected_spec`` rolls back, every flit forwarded since is marked bad, and the flit asks
for replay. The failure is counted once, by what the flit needed:

- a clean flit (all syndromes zero, arrival CRC good, nothing corrected) is a receive-buffer
  fault for certain. It counts in ``CNT_BUFFER_FAULTS`` and sets the sticky status bit
  ``LINK_STATUS.buffer_fault``.
- a flit with corrected codewords counts in ``CNT_CRC_FAIL``. The residue sums both shares, so
  a buffer fault cannot be told from a miscorrection here, and it can hide in this counter while
  the channel has errors.
- a flit with an uncorrectable codeword counts in ``CNT_UNCORRECTABLE`` only, as in release 1.0.

A flit that was already marked bad by a rollback is counted in the same way when its own check
fails.

A transient fault, such as one flipped stored bit, is repaired by one replay, because the
replayed copy is written afresh. A persistent fault that reaches every word of a macro, such as
a stuck bit column, fails nearly every flit, because every flit passes through all four receive
macros. A flit passes only when its stored bits already agree with the fault, which for one
stuck bit over seven beats of random data is a chance of 1 in 128. Delivery then stops. No
corrupted beat leaves inside a flit marked good. Each retry arrives, fails and asks again, so
the partner replays about once a round trip until software disables the link. The
transmit direction keeps running, since clean headers are still taken. Software sees the status
bit and the counter, disables the link, runs memory BIST, which reports the failing macro, and
enables the link again.

A persistent fault confined to one word, or to a few, fails only the flits with a beat stored
there. A flit takes the lowest free slot at its beat 0 and holds it at least until its
forwarding decision, 13 cycles later (14 with two solvers), so two consecutive flits never
share a slot. On a busy link the replay of a failed flit therefore often lands in another slot
and passes, and the next failure asks for its own replay. Delivery then goes on more slowly, with a replay for each failure. It stops only while
the retries keep landing in the faulty slot. In both cases every flit that reads the faulty word
is marked bad and counted.

Release 1.0 judged every flit by the linear verdict, with the record term R + L7(e7) and the
tree fed the error pattern alone. A receive-macro fault then corrupted the delivered beats
without touching the verdict, reached the fabric inside a flit marked good, and was found only
by memory BIST. Release 1.0 had neither ``CNT_BUFFER_FAULTS`` nor the status bit, and its
``CNT_CRC_FAIL`` counted only failures of the linear verdict.

Link protocol
=============

States and initialization
-------------------------

The link state machine has four states. Only flits whose verdict is good are taken.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - state
     - sends
     - on a good received flit
   * - DOWN
     - nothing once the slots decided before DOWN are sent (``phy_tx_valid`` low)
     - nothing is taken. DOWN holds while ``link_enable`` is 0 and after a link reset until
       enable is seen. Entering DOWN drops the replay state and the receive buffer.
   * - INIT_REQ
     - init requests
     - an init response whose partner tag equals our tag goes to RUN. An init request goes to
       INIT_RESP without a second restart. Both take the flit's sender tag as partner tag.
   * - INIT_RESP
     - init responses, no payload
     - an init response whose partner tag equals our tag takes its sender tag and goes to RUN. An
       ordinary flit whose tags match goes to RUN and is then processed as in RUN. A payload
       flit whose tags match is forwarded as in RUN, before its verdict. An init request only
       takes its sender tag as partner tag, because our numbering is still fresh.
   * - RUN
     - null, payload and replayed flits
     - an init request restarts the numbering with a new tag, takes its sender tag, counts
       ``CNT_LINK_RESTARTS`` and goes to INIT_RESP. An init response whose partner tag equals our
       tag but whose sender tag differs from the one taken restarts the numbering without a new
       tag, takes the new sender tag, counts ``CNT_LINK_RESTARTS`` and stays in RUN. An ordinary
       flit whose tags match is processed.

A restart of the numbering sets the next sequence number, the acknowledged number and both
expected numbers to 0, empties the replay buffer, closes any replay episode and clears the request flag. On the receive
side it drops, uncounted, every flit whose forwarding decision is still to come and every record
that waits for the read engine, including a flit whose beat 0 came before the restart. The
record being read finishes, and its corrections and failures are counted. Leaving DOWN (enable
seen) restarts with a new tag and goes to INIT_REQ.

Initialization and link tags
----------------------------

Each port keeps an 8-bit link tag that is incremented at every restart that is marked "with a
new tag" above. Every flit carries the sender's tag (byte 227) and the partner tag that the
sender last took (byte 228). An init request or response sets the receiver's partner tag to the
flit's sender tag where the table says so. An ordinary flit (null or payload) matches when its
sender tag equals our partner tag and its partner tag equals our own tag. A flit that does not
match is dropped as stale, and neither its acknowledge nor its payload is taken.

The link tag is cleared only while both resets are asserted together. Its synchronous reset is
the link reset qualified by the APB domain's reset state, which is brought into the link domain
by a synchronizer. A reset of the link domain alone keeps the tag, so the restart that follows
uses a tag that the partner has never seen. The tag
cannot wrap within the lifetime of a flit in flight, because every restart costs at least one
round trip.

The tags are the fix for two faults that the protocol model found in the initialization with
separate request and response (see `Model checking`_). Without them a port that is reset right
after an exchange takes an init response that was sent to its previous life, or takes a payload
flit that the partner sent before the partner restarted, and a flit is lost while the sender
frees its slot.

Note that after a reset of both domains (as at power-up) the tag restarts from zero. The link
must then not be enabled while the partner still holds state from this port's previous life,
which in practice is met because software enables the link long after both resets.

Acknowledges and replay
-----------------------

The transmitter keeps ``next_seq`` and ``acked``. The outstanding count is ``next_seq - acked``
(mod 256), at most 64. A new flit counts in ``next_seq`` and in the outstanding count from edge 2
of its slot. At each slot decision a pending or running replay wins. Otherwise, in RUN
with room in the window, the slot is offered to the fabric, and it carries a new payload flit if
``fab_tx_valid`` is high in the grant cycle and a null flit if not. INIT_REQ and INIT_RESP send
init flits.

A received acknowledge ``a`` is accepted when ``(a - acked) mod 256`` is at most the outstanding
count, and then ``acked`` becomes ``a``. A replay never resends an acknowledged flit: when
``acked`` passes the replay position the replay continues from ``acked``, and it ends when nothing
is outstanding. A replay request (flag set) is taken after its acknowledge and replays from ``a``
when ``a`` differs from ``next_seq``. A request while a replay runs restarts the replay from ``a``
at the next slot decision. The replay timer counts ``REPLAY_TIMEOUT`` cycles while flits are
outstanding, restarts when a replay becomes due (by request or expiry) and whenever ``acked``
advances, and on expiry replays from ``acked`` and counts ``CNT_TIMEOUTS``. An acknowledge that
advances ``acked`` in the cycle of an expiry restarts it, and no replay starts. A value of 0
disables it and is meant for tests. Without the timer a loss is recovered only by a later flit
that asks for replay, so a request lost on the wire, a replayed flit lost again, or a flit
dropped while an episode is open can stay lost when no later flit asks. The timeout must exceed
the round trip of a flit and its acknowledge.

Every header carries the committed expected number as acknowledge. The replay request flag is
sent in exactly one flit when the receive side has a request pending, and then cleared. The
transmit side reports the flag sent one cycle after the header load that took it, and the
report does not clear a request set in the cycle of that load, even one that joins a request
already pending, so that request goes out in a later flit.

Receive side, speculation and commit
------------------------------------

The receive side keeps the committed expected number ``expected`` and a speculative number
``expected_spec``. A payload flit whose sequence number equals ``expected_spec`` at its edge 6 is
forwarded to the fabric and ``expected_spec`` advances, unless the flit is already known bad there
(all syndromes zero with a failed arrival CRC, or a codeword that the key-equation solve finds
uncorrectable). It is then judged like a flit that is not delivered. A flit that only the root
search finds uncorrectable is forwarded and delivered bad. Records commit strictly in arrival
order, so a verdict takes effect only after those of all older records.

- A good forwarded flit advances ``expected`` (``CNT_RX_FLITS``) and closes the replay episode.
- A bad forwarded flit returns ``expected_spec`` to ``expected``, marks every flit forwarded since
  as bad on its last beat, and asks for replay.
- A flit already marked bad by a rollback neither commits nor rolls back again.
- A payload flit 1 to 64 behind ``expected_spec`` is a duplicate, dropped without a request
  (``CNT_DUPLICATES``).
- A bad flit that is not forwarded, and a payload flit ahead of ``expected_spec``, ask for replay.

A flit that asks for replay sets the request flag, whose header carries ``expected`` as
acknowledge, and opens a replay episode if none is open. The episode closes when a good
forwarded flit commits. A commit and an opening on the same edge leave it open, and the opening
flit still asks. Within an open episode a flit asks again only once the partner has answered the
last request: after the header that carried it, a payload flit numbered ``expected`` has arrived
(the first flit of the replay), or a good null flit (the partner has nothing to replay). Both
are judged at the flit's forwarding decision on its corrected header. On a saturated link the
flits that were already on the wire when a flit failed arrive before the answer, so a burst of
failures asks once. On a partly loaded link a null flit sent before the partner took the request
also counts as the answer, so each payload flit still on the wire behind it can ask once more
and restart the partner's replay from the same number. A failure
after the answer asks again. That covers a request that replayed nothing, and a rollback whose
replayed copies arrived as duplicates while the bad flit still waited for delivery.

A clean flit dropped for lack of a slot that would ask (a payload flit that is not a duplicate,
the next in sequence included, or a flit whose arrival CRC failed) asks only when no episode is
open, so dropped flits ask at most once between two commits. During a long stall of
``fab_rx_ready`` the partner's replayed copies are dropped again, and without this limit each of
them would restart its replay. A flit with errors that finds no slot is not decoded further, and
it neither asks nor opens an episode.

Flits ask for replay only in INIT_RESP and RUN. A bad flit in INIT_RESP asks and opens an
episode, and the flag waits for the first null or payload header, since init flits carry no
request. In DOWN and INIT_REQ no received flit asks or opens an episode.

Acknowledges and replay requests are taken from flits whose own verdict is good, including
duplicates and flits marked bad only by a rollback. A clean flit is judged by the arrival CRC
and its header is taken with its forwarding decision in cycle 6 (7 with two solvers), so it
reaches the link control in cycle 7 (8), while older records may still wait for their verdicts.
A clean flit that is forwarded still commits, or rolls back, with its read verdict.
When a newer flit's acknowledge is taken, the acknowledge of every older queued record is
cancelled. An older record's replay request is carried over to the newer flit when both carry
the same acknowledge, and cancelled otherwise, because a newer acknowledge means that the
partner has since taken the flit it asked for. The comparison uses the corrected headers. Without the carry-over a request on a flit with
errors, followed by a clean flit, would be lost and the replay would wait for the timer. The
carry-over does not wait for the older record's verdict, and a record whose header reads stale
carries no request over.

An ordinary flit whose tags do not match is stale. It is not forwarded, and it gives no
acknowledge or request and opens no episode. A stale flit with errors is still read for its
verdict, and a bad verdict asks for replay like that of any other bad flit, because the tags of
a bad flit cannot be trusted.

A rollback and a forwarding decision can fall on the same edge. The forwarding decision then
uses the speculative number from before the rollback, and the flit forwarded on that edge is
marked bad by the rollback like every other flit forwarded since the bad one. Flits classified
on later edges use the restored number. A rollback marks only flits that were forwarded. A
record behind it that is not delivered (a duplicate, a flit ahead, a null or stale flit with
errors) keeps its own verdict, so a duplicate whose verdict is good counts in
``CNT_DUPLICATES``. A restart marks the record being read, which then neither commits nor asks
for replay, nor counts as a duplicate.

Reset of each domain
====================

Each clock domain has its own reset, asserted asynchronously and released synchronously by a
reset synchronizer that ``test_mode`` bypasses. Logic behind the synchronizer uses synchronous
reset or none, because ASAP7 scan flops have no asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - link domain
     - APB domain
   * - ``link_rst_n`` alone
     - everything cleared except the link tag. The link is DOWN, ``fab_tx_ready`` and
       ``phy_tx_valid`` are low, received flits are ignored, counters are cleared. After release
       the APB side resends CTRL and REPLAY_TIMEOUT, and the link initializes again.
     - keeps running. Accesses to link-side registers complete at once with ``apb_pslverr``
       until the APB side sees the link side ready, 64 link cycles after the link reset
       synchronizer releases plus 2 to 3 APB cycles.
   * - ``apb_rst_n`` alone
     - keeps running with the values last written, traffic is not disturbed
     - shadow registers return to their reset values, ``apb_pready`` is low while in reset.
       After release the APB side reads CTRL and REPLAY_TIMEOUT back from the link side into
       the shadows before it completes the first access (about 20 wait states).

Flits in flight at a link reset are lost (the fabric receive port may end with a flit without
``fab_rx_last``), both ends restart their numbering, and the partner counts the restart.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - ``link_clk``
     - ``apb_clk``
     - held
   * - ``func``
     - 1.0 ns
     - 10 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``bist``
     - 1.0 ns
     - 10 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 1

Capture in test mode runs at the shift frequency and needs no constraint of its own. In
``bist`` the BIST controller drives every macro wrapper, and the paths from the wrappers'
registered BIST stage to the macros are the ones that matter.

Clocks and constraints
======================

``link_clk`` runs at 1.0 GHz at SS 0.63 V 100 C and ``apb_clk`` at 100 MHz, asynchronous to it
(the two clocks are declared as asynchronous groups). Scan shift runs both at 100 MHz. Setup
uncertainty is 30 ps on ``link_clk`` and 300 ps on ``apb_clk``, hold uncertainty 8 ps on both.
Timing uses 5% OCV on cells and nets and 10% on the SRAM macros, whose Liberty views are typical
only, so every SRAM figure is an estimate.

.. list-table:: Port budgets
   :header-rows: 1

   * - interface
     - edge
     - input and output delay
   * - PHY (``phy_*``)
     - south
     - 350 ps
   * - fabric (``fab_*``)
     - north
     - 500 ps
   * - APB (``apb_p*``)
     - west
     - 4.5 ns

Budgets count from the mean clock arrival at the port registers, so the port registers must sit
within 30 ps of that mean. Every data and control input goes straight into a register, and every
output except ``scan_out`` comes straight from one. The crossings between the domains are
single-bit synchronizers (``misti_sync_bit``) on the request and acknowledge of the register
handshake, and the data bus beside them is held stable while it is sampled. The data bus paths
are bounded with a maximum delay of one link clock period, data path only, to keep them shorter
than the synchronizer's two cycles.

Floorplan
=========

The outline is a 1.4:1 rectangle with the long edges north and south, sized for 50% utilization
of cells and macros at the first synthesis. Transmit takes the west half and receive the east
half, since both flows run between the fabric (north) and the PHY (south).

::

   north:  fab_tx pins                        fab_rx pins
          +--------------------------------+--------------------------------+
          | [MY][ch][R0]   [MY][ch][R0]    | [RX0][RX1][RX2][RX3]           |
          | [MY][ch][R0]   [MY][ch][R0]    |  output stage, correction      |
   west   |  fabric input registers in ch  |  root search, decode records   |  east
   APB    |  CRC slices, RS encoder    reg |  key-equation solvers          |  test
          |  output stage             BIST |  syndromes, arrival CRC        |
          |                                |  input stage                   |
          +--------------------------------+--------------------------------+
   south:  phy_tx pins    link_clk, link_rst_n    phy_rx pins

The replay buffer is two rows of four 256x64 macros against the north edge of the west half. In
each row the macros are mirrored in pairs (MY beside R0), so that their pin edges face a shared
channel that holds the wrapper registers and the fabric input registers. The receive buffer is
one row of four 64x64 macros under the ``fab_rx`` pins, each beneath the 64 data bits it feeds.
The register file and the BIST controller sit on the centre line, where the paths to all twelve
macros are shortest. Macros keep a 2 um halo. The floorplan script finds macros and pins by query.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north, west half
     - ``fab_tx_*``, ``fab_tx_data`` bit order west to east
     - M5
   * - north, east half
     - ``fab_rx_*``, ``fab_rx_data`` bit order west to east
     - M5
   * - south, west half
     - ``phy_tx_*``
     - M5
   * - south, centre
     - ``link_clk``, ``link_rst_n``
     - M5
   * - south, east half
     - ``phy_rx_*``
     - M5
   * - west
     - ``apb_*``
     - M4
   * - east
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - M4

Routing and power grid
======================

Signals use M1 to M7. A third of the M7 tracks is reserved for routes between neighbouring ports
as vertical blockages, 6.4 um (100 tracks at the 64 nm pitch) of every 19.2 um, aligned to the
track grid. They carry neither signal nor supply. M8 and M9 carry only power.

Global routing gives M2 and M3 less room than the layers above (a capacity adjustment of 0.5 on
M2, 0.4 on M3 and 0.15 on M4 to M7, against the platform's 0.25 everywhere). With the flat
setting the two pin layers carried 36% of their tracks and M5 to M7 at most 13%, and the detailed
router's first pass left almost all of its markers on M2 and M3. The new setting moves about a
quarter of the M2 demand and a seventh of the M3 demand to M4 and M5, at the same wire length.

The grid has M1 and M2 rails on every row, M5 straps on a 5.4 um pitch and M6 straps on a
2.7 um pitch across the core (M5 also over the macros, whose supply pins are on M4), four pairs
of M7 straps in every 19.2 um period, two in each third that is not reserved, and a mesh of 2 um
M8 and M9 straps. The mesh has a VDD and a VSS strap every 6.25 um (an eighth of the bump pitch)
on both layers, placed so that every bump centre lies between a VDD and a VSS strap. Bumps sit
on a 50 um pitch from (25, 25) um as a VDD and VSS checkerboard. Each is taken as a 16 um pad
that lands on the three M9 straps of its own net under it, and the drop analysis is fed at five
points along each of those straps (``scripts/bump_sources.py`` writes them into the sign-off
configuration).

The limit is 3% per rail at 1.25 times full-load power. Drop is linear in current, so the limit
at full-load power is 3% / 1.25 = 2.4%. The block has no level above it inside this limit (the
bumps sit directly on it), so all 2.4% is its own. Full load is both directions saturated with
two symbol errors in every codeword and the transmitter replaying, which is the window of the
bench's workload run between its full-load figures. The window opens once replays run and has a
replay start in every 500 cycles. The release 1.0 bench, which stays as it was, opens it 3,000
cycles before the replay starts, so half of that release's full-load window has no replay. Every macro counts as enabled with its
Liberty power, which at full load is 2.85 mW for a replay macro and 5.54 mW for a receive macro.
Both are above the specification's estimates (2.5 and 2.0 mW), so the analysis takes the larger
figures and adds nothing on top. The macro models are stand-ins, so the drop is an estimate.

The first grid had one pair of 1.6 um M8 and M9 straps under each bump row and column, one M7
pair in each period and M6 on a 5.4 um pitch, fed at three points beside each bump. It dropped
18.0% on VDD and 13.1% on VSS (run ``k2-signoff1``), far over the limit. Most of the drop was
lateral, in the long M8 and M9 straps and in the sparse M7, with the worst points at the receive
macros in the north-east corner, 65 to 80 um from the nearest VDD bump. The present grid was
judged on the routed database of that run, with its straps replaced (run ``k2-grid``), before
the block was built again with it.

ECO
===

Misses that only extracted parasitics show are repaired on the routed block by
``flow/eco.tcl`` (``make eco``), as a flow variant of its own whose ``6_final`` database and GDS
are the ones signed off. It reads the extraction of the routed block at both corners, repairs
slew and capacitance with a 10% margin, setup with a 10 ps margin and hold with 5 ps, legalizes
only the new and resized cells, takes up the wires of their nets and of the cells within 1 um of
them, and routes again with the flow's settings. Where the router stops on a pin without an
access point (DRT-1231), the script takes up the wires around that pin's flop and routes again.

Clock tree
==========

``link_clk`` enters at the south centre. The tree is built with a BUFx16f at the root, BUFx12f
to BUFx6f on the trunk, and BUFx6f leaves that each drive at most 24 sinks within 40 um, so that
the delay of a leaf hardly depends on where it sits. An earlier tree left the sink buffer to the
builder, which then made every leaf a BUFx16f and spent 2.7 mW at idle in the tree alone. The
builder still gives the root of every gated subtree the root buffer. The clock gates are fed from leaves of the ungated tree, and the gated
trees are built below them. The port registers along the north and south edges must sit within
30 ps of the mean arrival. On the two-solver netlist two things broke that band at the slow
corner. All 256 fabric transmit input registers sit behind one clock gate at the north edge,
fed from a leaf that adds 39 ps, and two such gates of 256 registers arrived 26 and 29 ps late.
And the tree builder delays the ungated register tree with a chain of delay buffers to match its
latest gated tree, which left every ungated register, the fabric receive outputs among them,
about 30 ps late. After the tree, ``flow/cts_post.tcl`` therefore moves each gate that averages more than 20 ps
late onto the net that feeds its leaf, if it has at least 200 registers or mostly port registers
(the 32-register lanes of the PHY input register), and removes the last delay buffer ahead of
the ungated register tree. It also puts every output buffer more than 10 um from its pin beside
the pin, so that the block's Liberty view can carry the output timing. Every PHY, fabric and scan port
register then lies within -27 and +18 ps of the mean at the slow corner, and within 16 ps at the
fast corner.

The twelve SRAMs (16 clock pins) are taken off the clock net before the tree is built, because
the tree builder would otherwise give them a macro tree of their own. Afterwards each SRAM gets
a clock buffer of its own, placed beside the driver of the nearest leaf that feeds clock gates,
so that the leaf sees only one more input pin and the long wire to the macro hangs behind the
new buffer. The first tree hung the SRAM pins straight on those leaves. The extra load slowed
the gates behind them and put the north-edge port registers up to 117 ps late, and hold repair
then inserted 7,764 buffers. With a buffer for each SRAM the same netlist needs 3,592.

The macros are therefore clocked about a gate and a subtree ahead of the registers around
them, about 100 ps at the fast corner. This is intended. Their inputs need 50 ps of hold and
come straight from registers, so the early clock saves a string of hold buffers on each of
them. Setup at the macro inputs and the read paths out of the macros have hundreds of
picoseconds to spare. Timing is repaired against the built tree, with the port budgets taken
from the propagated clocks, and hold is repaired with a 10 ps margin.

``apb_clk`` enters on the west edge and drives only the register file's APB side and scan chain
8. The planned insertion delay on ``link_clk`` is about 350 ps, an estimate.

Scan, clock gating and memory BIST
==================================

Scan is inserted during placement. After floorplan every DFFHQN flop is replaced by the SDFH
scan flop of the same drive and threshold, and the test enable of every clock gate is tied to
``scan_en``. Both cells have only an inverted output, and SDFH gives QN = !D with SE low, so
the function is unchanged. The swap adds about 0.073 um2 to each flop. The flops of the two
reset synchronizers have an asynchronous reset and no scan twin, so they stay out of the chains
(``test_mode`` bypasses them).

The chains are stitched by location after global placement. There are nine: chains 0 to 7 in
the link domain and chain 8 in the APB domain. The link-domain flops are cut into eight
horizontal bands of equal length, the lowest band going to the lowest ``scan_in`` pin. Within a
band the chain runs west through the upper half and back east through the lower half, in 3 um
columns walked up and down, so that both of its ends lie at the east edge with the test pins.
The first stage of each synchronizer is stitched directly before its second stage, so that no
chain ends on a first stage. ``scan_out`` is tied to 0 in RTL, and the stitching removes the
tie cells and drives each ``scan_out`` and takes each ``scan_in`` through a buffer at the pin.
Because SDFH has only QN, every flop inverts from SI to QN, and a chain of odd length returns
its bits inverted.

``scan_en`` then gets a buffer tree of its own. The buffers that timing-driven placement put on
it are taken out, and the 9,276 enable pins hang on BUFx4f leaves of at most 24 pins within an
18 um bin, the leaves on 24 BUFx8 region buffers, one for each 40 um square, and those on the
port's own buffer. Left to placement, the enable ran on nets of up to 70 pins, which the router
stretched just past the slew limit.

Once the clock tree is built, each chain is reordered before hold repair, keeping its flops, its
ends and its clock. Chains stitched by location crossed gated subtrees with up to about 90 ps of
skew, and hold repair then put about 5,800 buffers on shift paths. The reorder takes the gated
subtrees latest first, so that a shift step goes from a later clock to an earlier one, cuts the
leaves of each gate into 5 ps arrival tiers, and walks each leaf's flops in columns. Both chain
ends sit on leaves near the mean arrival, since the scan ports count as port registers in shift
mode. On the two-solver netlist this cut hold buffers from 9,336 to 4,135 (73 of them on shift
paths), at the cost of about 2.7 times the chain wire (``flow/scan_reorder.tcl``).

.. list-table:: Scan chains on the four-solver netlist
   :header-rows: 1

   * - chain
     - clock
     - flops
     - inverted
   * - 0, 2, 4, 5, 7
     - ``link_clk``
     - 1,084
     - no
   * - 1, 3, 6
     - ``link_clk``
     - 1,085
     - yes
   * - 8
     - ``apb_clk``
     - 109
     - yes

A link chain of 1,085 flops takes about 11 us to load at 100 MHz. The two-solver netlist has
9,161 flops, so its link chains will be about 1,130 flops long (an estimate until it is
placed).

Clock gates are the kit's ICG cell behind ``misti_clock_gate``, with ``scan_en`` as test enable.
Pipeline registers are written with valid-qualified enables, which synthesis turns into gates,
and at least 90% of flops must end up behind one. Coarse gates close whole stages that idle (the
decoder datapath while no flit is in it, the CRC slices during a replay). The gate enables
derived from the syndrome result come from a register, so they meet setup at the gate. No
replay macro is enabled at idle, and at partial load only in cycles that write or replay a beat.

The four 256-bit registers that see every beat, null flits included, are gated by lane. They are
the receive input register and the transmit output register (a gate for each 32-bit lane), the
arrival CRC slice shares (one for each 64-bit slice) and the syndrome accumulators (one for each
codeword). A lane is loaded only when its new value or its present value is nonzero, which is
exact for the plain registers and, because the CRC step and the Horner step are linear, for the
other two as well. During the all-zero beats 0 to 6 of a null flit their clocks and the XOR trees
behind them therefore stand still. Each enable is an OR tree over register outputs (the PHY
inputs for the receive register), a few gate levels deep.

The BIST controller runs March C- with a final read on all twelve macros in parallel on
``link_clk``: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with all-zero and
all-one words. That is 10 operations for each address, 2,560 cycles for the 256x64 macros and
640 for the 64x64 macros. Each wrapper registers the broadcast BIST bus once (edge 1), the macro
samples at edge 2, and the read data is compared and the sticky fail updated at edge 3. A run is
refused unless ``link_enable`` is 0, the link is DOWN, nothing is outstanding and the receive
buffer is empty. After a run the macros hold junk, which is why the link initializes again when
enabled.

Spare cells
===========

Release 1.1 places spare cells in the free sites of the routed block, for later metal-only
changes. They go in groups of ten: a TIELOx1 cell whose output holds every input of the group
low, and nine spares with open outputs (two NAND2x1, two NOR2x1, one AO22x1, two INVx1, one
BUFx2 and one DFFHQNx1). The kit has no multiplexer cell, so an AO22 with a spare inverter
stands in for one. The spare flop's clock and data are tied like the other inputs, so it is in
neither the clock tree nor the scan chains, and a change that uses it must connect its clock to
a leaf of the tree. The gates and the tie cell are marked dont_touch; the flop is not, because
a dont_touch flop stops the clock-tree builder.

There are 76 groups (684 spares and 76 tie cells, about 1% of the block's cells). 40 groups
lie on a 24 um grid over the free rows, and 36 more at the centres of the registers of the link
control (9 groups), the register file (9), the receive verdict logic in ``misti_rx_correct``
(8) and the receive control (10), where a later fix is most likely.

The own checks find a spare by its name (``spare_<group>_<kind>_<index>``, the tie cell
``spare_<group>_tie``) and by every input being on the net that its group's tie cell drives. A
spare that a later change connects to the logic counts as an ordinary cell from then on.

.. list-table:: How the own checks count spares
   :header-rows: 1
   :widths: 22 78

   * - check
     - spares
   * - SLVT share
     - counted as instances, and the share without them must meet the limit too. No spare is
       SLVT.
   * - clock gating
     - a spare flop counts as a flop without a clock gate, since a metal-only change can hang
       it on any branch. The share without spare flops is printed as well.
   * - scan shift
     - the chains are traced and shifted as before, and the flops without a scan input are
       listed apart, spares separately from the ECO's own flops
   * - four-state reset
     - simulated with the rest. A spare flop is never clocked and stays unknown, which no port
       can see, because its output is open.
   * - power ratios
     - in the netlist of every workload. With their inputs tied they only leak, which adds the
       same small power to idle, partial and full load.
   * - SRAM enables
     - not seen, since the check simulates the RTL
   * - hand-off views
     - the netlists hold the spares and their tie cells. The abstract, the timing models and
       the constraints do not change.

The ECO's own flops (``beat7_share_q``, ``CNT_BUFFER_FAULTS``, the buffer-fault event and the
status bit) come from the synthesis of the patched RTL, which has no scan flops, and the ECO
adds none of them to the chains. They are not tested by scan.

Hand-off views
==============

The level above takes the block as the views below. ``make views`` writes them into
``build/views/`` from the routed database (``6_final.odb``), with every openroad session on at
most four threads (``VIEWS_CORES``), and fails if any view is missing or empty, or differs from
what it was made from. The LEF must agree with the DEF of the same database in every pin and
leave exactly the reserved M7 stripes open. Each Liberty model must agree within 2 ps with a
timing run of its own corner at 14 input and 14 output ports, and each SDC must set exactly
what its mode's constraints set. ``VIEWS_STAGE`` names an earlier database for trying the
scripts (``make views VIEWS_STAGE=4_cts``). The target then fails on GDS, SPEF and the LEF
comparison, since the flow writes those files only once the block is routed.

.. list-table::
   :header-rows: 1
   :widths: 14 28 43 15

   * - view
     - file
     - how it is made
     - corner
   * - layout
     - ``misti_fec.gds``
     - the flow's ``6_final.gds``, copied
     - all
   * - abstract
     - ``misti_fec.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the M7 obstruction cut around the
       reserved stripes
     - all
   * - netlist
     - ``misti_fec.v``
     - ``write_verilog`` without taps, fill and decaps
     - all
   * - netlist with supplies
     - ``misti_fec_pg.v``
     - ``write_verilog -include_pwr_gnd`` with every cell, for LVS
     - all
   * - timing model
     - ``misti_fec_slow.lib``, ``misti_fec_fast.lib``, ``misti_fec_typical.lib``
     - ``write_timing_model``, one session for each corner, from the ``func`` constraints
       without ``set_driving_cell``
     - SS 0.63 V 100 C, FF 0.77 V 0 C, TT 0.70 V 25 C
   * - parasitics
     - ``misti_fec_slow.spef``, ``misti_fec_fast.spef``, ``misti_fec_typical.spef``
     - OpenRCX with the kit's extraction rules, in the same sessions
     - one RC for all three
   * - constraints
     - ``misti_fec_func.sdc``, ``misti_fec_shift.sdc``, ``misti_fec_bist.sdc``
     - ``write_sdc`` after the mode's constraints are read with the slow and fast corners
       loaded
     - all

The abstract obstructs every layer that the block uses over its whole area, except the reserved
M7 stripes (see `Routing and power grid`_), which stay open so that routes between neighbouring
ports can cross the block. The signal pins are on M4 and M5 at the edges and the supplies on the
M9 straps.

Each timing model is written with only its own corner loaded, because with several corners in
one session the fast model takes the slow clock-to-output and would hide hold misses at the
level above. The models describe the functional mode, and they are written without driving
cells because ``write_timing_model`` adds the clock port's driving cell to every arc. On the
database after the clock tree, the BUFx2 drivers of the constraints lengthened the slow model's
clock-to-output arcs on the link ports by 82 to 87 ps and their hold constraints by up to 80 ps.
The models carry no on-chip variation, because ``write_timing_model`` sets the constraints'
derates aside, and the chip adds it (run ``k2-views2``). The integration notes give the
figures and the three outputs on which the models are early.

The kit has a single set of extraction rules, so the three SPEF files carry the same RC and the
corners differ only in their cell libraries. The SDC files are the mode constraints as the tool
read them, with the sources inlined and the port budgets resolved. Each budget names the clock
pin of the register nearest the mean clock arrival as ``-reference_pin`` (see
`Clocks and constraints`_), so a file fits only the netlist it was written with. Times are in ps
and loads in fF.

Sizes and margins
=================

The figures below are measured unless marked as estimates. The four-solver figures come from
the first synthesis (run ``k4-synth``, commit ``2acadbe``), which also fixed the outline. The
two-solver figures come from the synthesis of the RTL of commit ``06b6c95``, where
``KEY_SOLVERS`` became 2. The outline was frozen at the first synthesis and is not resized.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - quantity
     - figure
     - derivation
   * - synthesized cells
     - 63,772 (66,433 with four solvers)
     - synthesis report, including the 12 macros
   * - flops and clock gates
     - 9,161 flops, 71 clock gates
     - two-solver synthesis, before the scan swap
   * - standard-cell area
     - 9,636 um2 (9,812 with four solvers)
     - synthesis area less the macros' Liberty area, before scan flops and taps. The scan swap
       adds about 670 um2.
   * - macro area
     - 6,554 um2
     - 8 x 16.72 x 42.0 um plus 4 x 8.36 x 28.0 um
   * - core
     - 215.244 x 153.900 um
     - (9,812 + 6,554) um2 / 0.5 = 32,700 um2 at 1.4:1, from the first synthesis
   * - die
     - 219.564 x 158.220 um
     - core with a 2.16 um margin on each side
   * - utilization
     - 48.9% with two solvers
     - (9,636 + 6,554) um2 over 33,126 um2 of core, before scan flops and taps
   * - receive latency
     - 10 cycles (9 with four solvers)
     - edge table above, limit 11
   * - transmit latency
     - 5 cycles
     - edge table above
   * - IR drop at full load
     - 2.4%
     - 3% / 1.25
   * - replay buffer
     - 64 flits
     - window of 64, 8 macros of 256 words, beats 0 to 6 and the CRC state word

``KEY_SOLVERS`` is 2, the accepted count nearest the 50,000 placed instances. Receive latency
rises from 9 to 10 cycles with it, inside the limit. The cell count falls by 2,661 although the
link tags and the staged decode record were added to the RTL at the same time.

Model checking
==============

The message protocol and the two pipelines that read and write its state were model-checked in
Murphi (``make model`` runs ``model/murphi/run.sh``, which generates the verifiers with Rumur,
compiles them with ``-O2 -mcx16`` and fails on any error). Idle fields are undefined, and
sequence numbers, acknowledges and data values are kept relative wherever the model has no
absolute anchor, so that states that differ only by an offset merge.

.. list-table:: Model runs (4 threads, run k2-rcc-model1)
   :header-rows: 1

   * - model
     - size
     - states
     - time
     - result
   * - ``link_protocol``
     - window 2, sequence modulo 6, one flit on each wire, one link reset after power-up
     - 8,855,435
     - 141 s
     - no error, liveness proved
   * - ``transmit_pipeline``
     - window 2, sequence modulo 4, two replay slots
     - 1,365
     - under 1 s
     - no error
   * - ``receive_pipeline``
     - two flit records and a dropped header, current and stale flits, faulty reads, sequence
       modulo 8
     - 10,164,128
     - 203 s
     - no error
   * - ``receive_requests``
     - ``receive_pipeline`` with replay episodes, the request flag and its answer wait, and free
       header loads, current flits only
     - 9,601,381
     - 199 s
     - no error

Message model
-------------

The model has two ports, one wire in each direction that loses flits and delivers them bad
(the receiver judges them bad), cumulative acknowledges, one replay request for each episode
(the receive side's later requests replay from the acknowledge of their own header, which the
free timer below already covers),
duplicates, a replay timer that may expire whenever flits are outstanding, and link resets of
either port followed by initialization with separate request and response. It checks that a slot
is freed only after the partner delivered its flit, that delivered data equals sent data, in
order and at most once (a gap is allowed only for flits sent before a restart), that
acknowledges and sequence numbers always fall in the window (a message that a state does not
expect is an error), and that from every state the link can return to RUN with nothing
outstanding. Deadlock shows up as a failure of that last property.

The model found the following in the protocol as first written. Each is fixed in this
specification as described in `Link protocol`_.

.. list-table::
   :header-rows: 1
   :widths: 8 20 44 28

   * - finding
     - found at
     - failing case
     - decision
   * - M1
     - two flits on each wire
     - A timer replay is pending from sequence 0 when an acknowledge of 1 arrives, so the
       replay would resend a freed slot.
     - a replay skips acknowledged flits and ends when nothing is outstanding
   * - M2
     - one flit on each wire, one reset
     - Port A reaches RUN on B's init response and sends payload 0, and is reset. B's second
       init response is still on the wire, A's new life takes it and runs while B never
       restarted, and B takes A's old payload 0. A's next payload 0 is then a duplicate at B
       and is lost, while B's acknowledge 1 frees it at A.
     - link tags, an init response is taken only if it carries our tag
   * - M3
     - two flits on each wire, one reset
     - Both ports initialize, B is reset in the middle and then takes A's second init request.
       A restarts on B's new request after sending payload 0, and B takes that payload as the
       first of the new numbering. A's next payload 0 is lost in the same way.
     - link tags, an ordinary flit is taken only with matching tags
   * - M4
     - two flits on each wire, two resets
     - With tags cleared by the link reset, a port's new life has the tag of its old one and M2
       comes back.
     - the tag survives a reset of the link domain alone
   * - M5
     - one flit on each wire, one reset (liveness)
     - A port that reached RUN on its partner's response from before the partner's reset never
       learns the partner's new tag, ignores the new responses, and the link hangs.
     - an init response in RUN with our tag and a new partner tag renumbers the link

Pipeline model
--------------

The transmit half steps every link clock edge, register by register, over slots chosen freely
among new, null and replay (from any outstanding sequence number, by request or timer), with
acknowledges arriving at any time. It holds the fabric input register, the replay write
register, the CRC slice and state registers, the read command and read data registers, and the
replay buffer contents. It checks that no bank is used twice on one edge, that no replay reads a
word before it is written, and that every replayed beat and stored CRC state is the one written
for that sequence number.

The receive half steps every edge from a flit's arrival to its verdict, with flits at least 8
cycles apart, null or payload, current or stale, clean or not, good or bad, with or without a
replay request and a new acknowledge, a partner that loses flits or replays from the committed
number or one before it, and ``fab_rx_ready`` low for any number of cycles. It follows the
edges of four solvers. It models edge 6 (forwarding against the speculative number, and the
verdict and header of a clean flit), reads in arrival order at most one every 7 edges with the
verdict 9 edges after beat 0, commit in arrival order with rollback and marking, acknowledge
cancellation with the request carried over, stale flits, and flits dropped for lack of a slot.
The read of any forwarded flit may be faulty, chosen on the edge where the read ends, and then
fails its verdict. A forwarded flit commits with its read verdict, a clean one included.
A stale flit carries an acknowledge half the sequence space away from the current one and, as a
payload flit, the number that would be forwarded next. It checks that good flits reach the
fabric in sequence order and each exactly once, that no stale flit is delivered, that every
commit is in order, that acknowledges taken never go back, and that the speculative number
returns to the committed one when the queue empties. Removing the rollback marking, letting a
younger record commit first, cancelling an older request outright or taking stale flits like
current ones makes it fail, which shows that its checks can fire. So does leaving a faulty read
out of the verdict (a flit is delivered good after a faulty read) or committing a clean flit at
its decision (the flit is committed, then fails its read and is lost, so the fabric's sequence
and the committed number part).

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - finding
     - failing case
     - decision
   * - P1
     - With the CRC state word written through the replay write register like the beats (edge
       11), a replay in the next slot reads beat 3 from bank 1 on the same edge.
     - the CRC state word is written at edge 10 straight from the CRC state register
   * - P2
     - A null flit with errors carries the replay request and acknowledge a. Eight cycles later a
       clean flit with the same acknowledge is judged at its edge 2 (edge 6 in the design as
       built), before the first flit's verdict, and cancels the request, so the partner replays
       only on its timer.
     - an older request is carried over to a newer flit with the same acknowledge

The receive model also settled two points that the earlier documents left open: a flit marked
bad only by a rollback still gives its acknowledge, and a flit forwarded on the edge of a
rollback is marked by it. For release 1.1 it also shows that a clean forwarded flit must commit
with its read verdict and not at its decision, where the release 1.0 model committed it.

The receive model runs a second time with ``REPLAY_REQUESTS`` set, as ``receive_requests``,
with the replay episode, the request flag and its answer wait, and a header load of the
transmit side that may fall on any edge. It checks that a set request stays in the flag until a
header loaded after it carries it, that every failure is asked for unless a header carrying the
flag is loaded on its edge or an earlier carried request still waits for its answer, that a
duplicate never sets the flag, that dropped flits ask at most once between two commits, and that
no request is set inside an episode while a carried one waits for its answer. The rules that
failed these checks are kept behind constants of the model:

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - finding
     - failing case
     - decision
   * - P3
     - A clean payload flit with a failed arrival CRC asks for replay and a header carries the
       flag. The replayed copy fails its CRC again, and with one request for each episode
       nothing is asked (release 1.1, ``EPISODE_REQUEST``).
     - a flit with a slot asks again once the partner has answered the last request
   * - P4
     - On the edge of a commit a clean null flit fails and asks while a header takes the older
       flag, and the sent report on the next edge clears the new request (release 1.1,
       ``CLEAR_ON_SENT``).
     - the sent report does not clear a request set in the cycle of the load
   * - P5
     - With both slots held, two clean null flits with failed CRCs are dropped and both ask, so
       every dropped replayed copy would restart the partner's replay (``DROP_ALWAYS_REQUESTS``).
     - a dropped flit asks only while no episode is open
   * - P6
     - After the flag is carried, a clean null flit with a failed CRC asks again before any
       answer, so a burst of failures restarts the partner's replay without progress
       (``EVERY_FAILURE_REQUESTS``).
     - inside an episode a failure asks only after an answer

Asking on a duplicate (``DUPLICATE_REQUESTS``) fails the duplicate check on the first flit.

What the models leave out
-------------------------

The message model keeps one flit in flight on each wire and one link reset after power-up. Two
flits on each wire and two resets take tens of millions of states and more than the five
minutes allowed, so findings M1, M3 and M4 were found at that size during development, and their
fixes are checked only at the smaller size. The model treats the receive pipeline as atomic, so
speculation and commit order are checked only in the pipeline model. The timer may expire at
any time, which includes timeouts shorter than a round trip and only adds behaviours. Link
disable and enable take the same path as a link reset. A reset of both domains (power-up) is
modelled only at the start.

The receive half of the pipeline model has two flit records instead of eight, because two
already take about 16 million states. It does not model the decoder's arithmetic and chooses
each flit's verdict freely, it keeps the partner at most two flits ahead of the committed
number, and it does not model the header corruption of a bad flit beyond its verdict. It gives
the tag match as a flag of each flit and leaves out link restarts and DOWN, which flush the
pipeline and are covered by the message model. The run with replay requests leaves out stale
flits, restarts, the partner's acknowledges and requests, and the header of an uncorrectable
flit, which it always reads with its true number. It checks no progress: a request whose answer
is lost is recovered only by the partner's replay timer, because the flits that arrive ahead of
the lost answer do not ask again. A stale flit with a bad verdict asks like a bad null flit,
which at worst costs the partner one needless replay whose flits arrive here as duplicates. A faulty read is a free
choice for each forwarded flit, so the model does not tell a transient fault from a persistent
one or say which counter moves, and the partner's timer replays that retry under a persistent
fault are among its free replays. With two solvers every step
after the solve moves one edge later, which keeps the order of events between flits, so the
model runs at the four-solver edges. The transmit half uses two replay slots and does not model
init flits, which never touch the replay buffer.
Verification
============

The testbench checks the block at its ports against this specification and the interface
document. A behavioural partner port exchanges flits with the block over a channel that can
lose, damage and cut them, a fabric source and sink drive the fabric ports, and an APB master
drives the registers. Every flit delivered in either direction is checked against a scoreboard
of what was sent, a port monitor holds the PHY, fabric and APB ports to their rules, and the
vectors in ``tests/cases/`` come from the reference model. Each run ends with the counters and
registers compared against the events that the bench caused.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it covers
   * - ``workload``
     - full load in both directions with two errors in every codeword and the transmitter
       replaying throughout, which is the window of the full-load power, then the same load
       without replay for the latency and throughput figures
   * - ``idle``, ``partial``
     - null flits only, with no receive macro read, and one payload flit in four, on a clean
       channel. ``partial`` then runs full load on a clean channel, in which every flit must be
       delivered good with no replay.
   * - ``errors``
     - the framing rules at ``phy_rx``, every stored error pattern, damage beyond correction,
       miscorrection, CRC-only damage, lost and cut flits, init, null and duplicate flits with
       two errors in every codeword, and a stored bit flipped in a corrected flit
   * - ``rollback``
     - a bad flit followed by good ones, errors that only the root count finds, a stored bit
       flipped in a clean flit, replay requests after an earlier request (a request that
       replayed nothing, a rollback behind duplicates of its replay, a request from INIT_RESP,
       a request set in the cycle of a header load), and duplicates behind a rollback
   * - ``replay``
     - lost and damaged acknowledges, requests, duplicates, both replay timers, a replay right
       after a new flit (P1), a carried-over request (P2), a late acknowledge (M1), acknowledges
       that pass a running replay
   * - ``backpressure``
     - ``fab_rx_ready`` stalls, a long stall with drops, old acknowledges across the sequence
       wrap, pauses of ``phy_tx_ready``
   * - ``link_reset``
     - link resets in mid-traffic, APB accesses during and right after them and inside a waiting
       access, the init exchange from both ends, short resets with the APB clock at 20 MHz, and
       ``CNT_BUFFER_FAULTS`` and ``LINK_STATUS.buffer_fault`` cleared by the link reset
   * - ``apb_reset``
     - an APB reset in mid-traffic and an access right after it
   * - ``bist``
     - a passing run, a refused start, traffic after BIST, faults in the replay and receive
       macros, a faulty replayed beat, and a stuck column and a stuck word in a receive macro
       during traffic, followed by BIST and a new initialization
   * - ``registers``
     - reset values, access rules and every counter
   * - ``protocol``
     - the link tags (M2, M3, M5)

Macro access checks
-------------------

Some mistakes change no port and show only in how the macros are used, so the SRAM simulation
models check their own accesses. The checks start once the first reset has acted and pause
while the bench runs BIST, whose March passes touch every word. A failed check fails the run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - macros
     - rule
   * - replay 5 to 7
     - no read or write of a spare word ``{s, 3}``, since the CRC state word lives in macro 4 only
   * - receive 0 to 3
     - a word is read only if it was written since its last read. Every stored beat is read once,
       to deliver its flit or to judge it, and beat 7 is never stored.

Register handshake at a slow APB clock
--------------------------------------

The link side of the register file becomes ready 64 cycles after its reset ends, and only once
no request from the APB side is up. At 100 MHz the APB side always withdraws the request of an
access that a link reset cut before those 64 cycles are over, so this wait is never reached.
The ``link_reset`` run therefore slows ``apb_clk`` to 20 MHz and gives three link resets of 5
cycles inside a BIST_CTRL write, 45, 95 and 145 ns after the access starts. The request is then
still up when the count ends. The run expects ``apb_pslverr`` unless ``apb_pready`` rose on one
of the two APB edges after the reset, BIST_STATUS at 0 afterwards, and CTRL and REPLAY_TIMEOUT
sent again. A link side that took the stale write after its reset would start a BIST run,
because the reset has taken the link DOWN.

Note that after a short link reset the link side is unready for only about 66 cycles. With an
APB period longer than that (below about 15 MHz) such a reset with no access in flight can fall
between two APB samples, and the APB side then never sends CTRL again. A trial at 8 MHz showed
exactly that. The run keeps to 20 MHz, and the interface specifies 100 MHz.

What no test reaches
--------------------

Four mutants survive. None of them can change a port, a register or a macro access, for the
reasons below, so no test can catch them and they stay listed as survivors.

The first sets the enable of the receive framing's beat count to 1, so that the count also loads
outside a flit (``valid_q | in_flit_q`` stuck at 1 in ``misti_rx_framing``). Outside a flit the
count is read only through the beat index, and the index matters only while a beat is valid.
There the only valid beat is a start beat, which forces index 0 and reloads the count to 0, so a
start from any ``phy_rx`` pattern erases what the count did before. The count's value between
flits therefore reaches no port, no register and no macro access. It shows only on the receive
macros' write address pins while their write enable is low, which the specification leaves free.

The second lets the BIST compare of a replay macro wrapper also judge reads whose check bit is
low (``command_check_q`` stuck at 1 in ``misti_replay_ram``). The BIST controller drives the
enable, the write enable and the check bit from registers of one process with one reset, and in
every cycle the check bit equals enable and not write (``replay_ce_q`` is ``running``, ``we_q``
is ``running && !reading`` and ``check_q`` is ``running && reading``). The wrapper's command
stage takes all three on the same edges, so every read command already carries its check bit
and the mutant adds no compare. Before the first run the stage may hold any value, but every
run clears the fail flags for four cycles before its first read, and the flags are taken into
BIST_STATUS only when the run ends.

The third lets the link state machine take a partner tag in the cycle in which it leaves DOWN,
as it would in RUN (``state_q[1]`` inverted in the DOWN item of the ``take_tag_d`` logic in
``misti_link_state``). A tag is taken only with a received header (``peer_valid``). The receive
control reports no header while the link state is DOWN, and ``peer_valid`` is the registered
report, so it can be high in the cycle that leaves DOWN only if the state was not DOWN one cycle
earlier. The state would then have entered DOWN and left it on consecutive edges, which needs
``link_enable`` low for exactly one cycle. That cannot happen, because ``link_enable`` is the
CTRL enable bit masked by BIST busy. The enable bit changes only when a CTRL write is applied,
and the link side applies one write per request and acknowledge handshake. A BIST run holds busy
for about 2,570 cycles and starts only with the link disabled. A link reset clears
``peer_valid`` together with the state. The changed arm therefore never sees a header.

The fourth lets the transmit CRC state step in every cycle, also without a beat
(``slice_valid_q`` stuck at 1 as the enable of ``state_q`` in ``misti_tx_crc``). The state is
read in three places: by the next beat of the same new flit, by the field stage in the cycle
after beat slot 7, and as the spare word that the replay buffer writes in that same cycle. A
flit's stage runs its eight beat slots on consecutive cycles, and whether the flit is new is
fixed at its grant, because the next grant comes no earlier than slot 7. So the slices of a new
flit are valid without a gap, and in every cycle that reads the state it was written on the edge
before, by a valid slice or, for a null or replayed flit, by the load in slot 7. The extra steps
change the state only after it has been read, and the first beat of the next new flit starts
from the initial value instead of the state. A link reset clears the stage, the header valid and
the write counter together, so no read follows a step that the reset cut short.

The test-mode arm of the reset synchronizer's output multiplexer is not covered, because the
bench holds ``test_mode`` at 0 as functional use requires. The scan shift simulation of the
final netlist runs with ``test_mode`` at 1.
