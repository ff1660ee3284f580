=========================
Misti-FEC interface
=========================

This is what a testbench sees of ``misti_fec``: its ports, their protocols, its registers, and
the outcome wherever two requests meet on one address or resource. The flit format, the codes
and the link protocol are in the Misti-FEC specification, sections "Flit format and codes" and
"Link protocol". Cycle numbers count ``link_clk`` cycles unless an APB clock is named.

Ports
=====

Parameter ``KEY_SOLVERS`` (2 or 4) sets the number of key-equation solvers. It changes only the
receive latency.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - port
     - dir
     - width
     - clock
     - function
   * - ``link_clk``
     - in
     - 1
     -
     - link clock, 1.0 GHz
   * - ``link_rst_n``
     - in
     - 1
     -
     - link domain reset, active low, asserted asynchronously, released through a synchronizer
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``link_clk``
   * - ``apb_rst_n``
     - in
     - 1
     -
     - APB domain reset, active low, asserted asynchronously, released through a synchronizer
   * - ``phy_tx_data``
     - out
     - 256
     - link
     - transmit beat
   * - ``phy_tx_valid``
     - out
     - 1
     - link
     - beat valid
   * - ``phy_tx_start``
     - out
     - 1
     - link
     - beat 0 of a flit
   * - ``phy_tx_ready``
     - in
     - 1
     - link
     - flit grant from the PHY
   * - ``phy_rx_data``
     - in
     - 256
     - link
     - receive beat
   * - ``phy_rx_valid``
     - in
     - 1
     - link
     - beat valid
   * - ``phy_rx_start``
     - in
     - 1
     - link
     - beat 0 of a flit
   * - ``fab_tx_data``
     - in
     - 256
     - link
     - payload beat from the fabric
   * - ``fab_tx_valid``
     - in
     - 1
     - link
     - fabric has a flit, sampled in the grant cycle
   * - ``fab_tx_ready``
     - out
     - 1
     - link
     - one-cycle grant of a flit slot
   * - ``fab_rx_data``
     - out
     - 256
     - link
     - payload beat to the fabric
   * - ``fab_rx_valid``
     - out
     - 1
     - link
     - beat valid
   * - ``fab_rx_start``
     - out
     - 1
     - link
     - beat 0 of a flit
   * - ``fab_rx_last``
     - out
     - 1
     - link
     - beat 6 of a flit
   * - ``fab_rx_bad``
     - out
     - 1
     - link
     - flit must be discarded, meaningful on beat 6 only
   * - ``fab_rx_ready``
     - in
     - 1
     - link
     - flit grant from the fabric
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - read data
   * - ``apb_pready``
     - out
     - 1
     - apb
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - transfer error, valid with ``apb_pready``
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan shift and capture, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 9
     -
     - chains 0 to 7 in the link domain, chain 8 in the APB domain
   * - ``scan_out``
     - out
     - 9
     -
     - chain outputs, tied to 0 in RTL and connected when the chains are stitched

Every output except ``scan_out`` comes straight from a register, and every data and control
input goes straight into one. ``test_mode`` and ``scan_en`` are 0 in functional use.

PHY transmit
============

A flit is 8 consecutive cycles with ``phy_tx_valid`` high and ``phy_tx_start`` high on beat 0
only. ``phy_tx_valid`` may be low for any number of cycles between flits.

``phy_tx_ready`` is a flit grant with a lead of exactly 8 cycles. A flit starts in cycle ``c``
only if ``phy_tx_ready`` was high in cycle ``c-8``. A ready sample starts at most one flit, and
flits start at least 8 cycles apart, so a sample that falls within 7 cycles after the sample
used by the previous flit is not used. With ready held high and the link in any state other than
DOWN, a flit starts every 8 cycles and ``phy_tx_valid`` stays high (null flits fill slots with
nothing else to send). The last flit starts at the latest in the 6th cycle of DOWN, so
``phy_tx_valid`` is low from the 14th cycle of DOWN on (see `Where requests meet`_ for the
flits that are still sent).

Once started, all 8 beats follow on consecutive cycles whatever ``phy_tx_ready`` does. A PHY that
lowers ready in cycle ``x`` can still receive flits starting up to cycle ``x+7``, from samples
taken before ``x``, and none after that until it raises ready again.

Transmit latency is 5 cycles: beat 0 accepted at the fabric port in cycle 0 leaves as
``phy_tx_start`` in cycle 5, and beat 7 of that flit leaves in cycle 12.

PHY receive
===========

A flit is 8 consecutive cycles with ``phy_rx_valid`` high and ``phy_rx_start`` on beat 0. There
is no ready, and the port takes a flit every 8 cycles indefinitely.

- A ``phy_rx_start`` while a flit is incomplete abandons the incomplete flit, as if it were lost
  on the wire, and starts a new one with that beat.
- A cycle with ``phy_rx_valid`` low inside a flit abandons the flit.
- A valid beat that is not part of a started flit is ignored.
- While the link domain is in reset, and in state DOWN, received flits are ignored.

An abandoned flit has no effect: no counter moves and no acknowledge is taken from it.

Fabric transmit
===============

``fab_tx_ready`` is high for exactly one cycle for each offered flit slot (the grant cycle).
Beat 0 moves in the grant cycle if ``fab_tx_valid`` is high then, and beats 1 to 6 are taken on
the 6 following cycles whatever ``fab_tx_valid`` is. The fabric must hold its beats for those
cycles. If ``fab_tx_valid`` is low in the grant cycle, the slot carries a null flit and nothing is
taken.

``fab_tx_ready`` is low while the link domain is in reset, while the link is not in RUN, while
64 flits are outstanding, and while a replay is pending or running. A slot is offered to the
fabric only after the PHY granted it (the ``phy_tx_ready`` sample of cycle -3 for a grant in
cycle 0), so a granted fabric flit is never refused by the PHY. Grants are at least 8 cycles
apart.

The slot of a grant in cycle 0 is decided in cycle -2, and the grant itself is computed in
cycle -1. A replay becomes due in the cycle in which the header carrying its request reaches the
link control (see `Fabric receive`_) or the replay timer expires, and it is pending from the next
cycle. A received header that reaches the link control in the cycle of a slot decision is not
seen by that decision. A replay already pending in cycle -2 makes the slot a replay, and no
grant is given. A replay that becomes due in cycle -2 or -1 withdraws the grant, and the slot
carries a null flit. A replay that becomes due in the grant cycle or later leaves the grant in
place, so the fabric's flit is sent as a new payload flit and the replay starts at the next
slot decision.

Fabric receive
==============

A flit is 7 consecutive cycles with ``fab_rx_valid`` high, ``fab_rx_start`` on beat 0 and
``fab_rx_last`` on beat 6. ``fab_rx_bad`` is meaningful on beat 6 only, and a flit with
``fab_rx_bad`` high must be discarded. Its sequence number is replayed and delivered again later.

``fab_rx_ready`` is a grant with a lead of exactly 5 cycles. A flit starts in cycle ``c`` only if
``fab_rx_ready`` was high in cycle ``c-5``. A fabric that lowers ready in cycle ``x`` can still
receive flits starting up to cycle ``x+4``. Once a flit has started, its 7 beats follow on
consecutive cycles whatever ``fab_rx_ready`` does. With ready held high there is no stall.

Receive latency, with ready held high, is 9 cycles with four solvers and 10 with two: beat 7 of a
flit on ``phy_rx_data`` in cycle 0 gives its beat 0 on ``fab_rx_data`` in cycle 9 (10). Payload
flits are delivered in sequence order, and each sequence number is delivered good at most once.
Flits that are not payload, duplicates and stale flits are never delivered.

The header of a received flit (acknowledge, replay request and tags) reaches the link control
and the transmit side at one of two times. A clean flit is judged by its arrival CRC, and its
header arrives with its forwarding decision, in cycle 7 with four solvers and 8 with two. The
header of a flit with errors arrives with its verdict, in cycle 15 (16) when it is read without
waiting, and later when it waits in the receive buffer. A stale flit gives no header.

A delivered flit is judged by the CRC of its corrected beats as read from the receive buffer
(the read check, described in the specification's section "Read check"). The check covers the
receive macros, their read data and the correction, so a fault there gives ``fab_rx_bad`` high
on the flit's beat 6, in the same cycle as any other bad verdict, and the flit is replayed. It
does not cover the three registers after the correction (the corrected-beat register, the
output stage and the ``fab_rx_data`` register). A corruption confined to one 64-bit word of a
beat, or to one bit position of one receive macro in any of the seven beats, is always detected.
Flits that are not delivered keep the verdict of release 1.0 (arrival CRC and error pattern),
because they are not read.

A clean flit, with all four codewords' syndromes zero and a good arrival CRC, gives its
acknowledge and replay request with its forwarding decision, but a payload flit forwarded to
the fabric commits only with its read verdict. The acknowledge sent to the partner is the
committed expected number, so no flit is acknowledged before its read verdict is good.

Every delivered flit whose read check fails, including one already marked bad by a rollback,
is counted exactly once:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - the failing flit
     - counted in
   * - clean (nothing corrected)
     - ``CNT_BUFFER_FAULTS``, and ``LINK_STATUS.buffer_fault`` is set
   * - one or more codewords corrected
     - ``CNT_CRC_FAIL``
   * - a codeword found uncorrectable by the root count
     - ``CNT_UNCORRECTABLE`` only

A buffer fault on a corrected flit looks the same as a miscorrection, so it counts in
``CNT_CRC_FAIL``, and a buffer fault can stay hidden there while the channel has errors.

After a link reset the fabric receive port starts clean. The next flit starts with
``fab_rx_start``, and a flit that was cut by the reset has no ``fab_rx_last``. The fabric
discards beats without a ``fab_rx_last`` when it sees a new ``fab_rx_start``.

Receive-buffer faults
---------------------

A transient fault, such as one stored bit flipped once, costs one replay. The flit is marked
bad, its number is requested once, and the replayed copy is written to the buffer afresh and
delivered good.

A persistent fault that reaches every word of a receive macro, such as a stuck bit column,
fails nearly every delivered flit, because every flit passes through all four receive macros.
The link then behaves as follows:

- every delivered flit whose check fails leaves with ``fab_rx_bad`` high, and no corrupted beat
  leaves inside a flit marked good. A flit whose stored bits happen to agree with the fault
  passes and is delivered good.
- ``expected`` does not advance, so the acknowledge sent to the partner stays where it is.
- the first failure asks for replay, and each retry asks again once it has arrived and failed,
  so the partner replays about once a round trip and its replay timer does not take part. Each
  retry fails again and is counted again.
- the link stays in RUN and the transmit direction keeps running, because clean headers are
  still taken. With traffic waiting, the partner's transmit window fills and its fabric
  transmit stops.

A persistent fault confined to one word, or to a few, fails only the flits with a beat stored
there. A flit takes the lowest free receive buffer slot when its beat 0 arrives and holds it at
least until its forwarding decision, 13 cycles later (14 with two solvers), so two consecutive
flits never share a slot. A flit that is not forwarded frees its slot at its decision if it is
clean, and otherwise when its record has been evaluated, in arrival order. On a busy link the
replay of a failed flit often lands in another slot and is delivered good, and the next failure
sends its own replay request. Delivery then goes on more slowly,
with a replay for each failure, and it stops only while the retries keep landing in the faulty
slot. Which of the two happens depends on the traffic and is not specified. In both cases every
delivered flit that reads the faulty word leaves with ``fab_rx_bad`` high and is counted.

Software sees ``LINK_STATUS.buffer_fault`` and ``CNT_BUFFER_FAULTS`` rise (or ``CNT_CRC_FAIL``
under channel errors), clears ``CTRL.link_enable``, runs memory BIST, which reports the failing
macro in ``BIST_STATUS``, and sets ``link_enable`` again, which initializes the link.

Registers
=========

The APB port is 32 bits wide with word addresses. A transfer to a link-side register holds wait
states (``apb_pready`` low) while a request and acknowledge handshake crosses to the link domain
and back. A write to CTRL or REPLAY_TIMEOUT takes effect in the link domain before
``apb_pready`` rises. A counter or status read returns a sample taken in the link domain during
the handshake. An unmapped address, or a write to a read-only register, completes with
``apb_pslverr`` high and changes nothing. Reads of BIST_CTRL return 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - address
     - name
     - side
     - access
     - fields (reset value)
   * - 0x000
     - ID
     - APB
     - RO
     - 32'h4D46_0102 (release 1.2; release 1.1 reads 32'h4D46_0101 and release 1.0
       32'h4D46_0100)
   * - 0x004
     - CTRL
     - link
     - RW
     - [0] ``link_enable`` (0)
   * - 0x008
     - REPLAY_TIMEOUT
     - link
     - RW
     - [15:0] cycles (2048), 0 disables the timer and is meant for tests (specification,
       "Acknowledges and replay"). Applies from the next timer restart.
   * - 0x00C
     - LINK_STATUS
     - link
     - RO
     - [1:0] state (0 DOWN, 1 INIT_REQ, 2 INIT_RESP, 3 RUN), [14:8] outstanding (0 to 64),
       [19:16] receive buffer flits in use (0 to 8), [20] replay active, [21] ``buffer_fault``
       (0): sticky, set by a receive-buffer fault, cleared by the link reset and when an
       accepted BIST request starts a run. Link restarts and DOWN leave it set.
   * - 0x010
     - BIST_CTRL
     - link
     - WO
     - [0] write 1 to request a BIST run
   * - 0x014
     - BIST_STATUS
     - link
     - RO
     - [0] busy, [1] done (a run finished since reset), [2] refused (the last request was
       refused), [3] pass (last run, all 12 macros), [27:16] fail for each macro (bits 16 to 23
       replay macros 0 to 7, bits 24 to 27 receive macros 0 to 3)
   * - 0x020
     - CNT_TX_FLITS
     - link
     - RO
     - new payload flits sent
   * - 0x024
     - CNT_RX_FLITS
     - link
     - RO
     - payload flits delivered good (committed)
   * - 0x028
     - CNT_CORRECTED
     - link
     - RO
     - codewords corrected (1 or 2 symbols), also in a flit that another codeword makes
       uncorrectable
   * - 0x02C
     - CNT_UNCORRECTABLE
     - link
     - RO
     - flits with an uncorrectable codeword
   * - 0x030
     - CNT_CRC_FAIL
     - link
     - RO
     - flits judged bad by the CRC and otherwise correctable: a clean flit whose arrival CRC
       failed, a flit with errors that is not delivered whose CRC failed after correction, and a
       corrected delivered flit whose read check failed
   * - 0x034
     - CNT_REPLAYS
     - link
     - RO
     - requests taken that start or restart a replay. A request whose acknowledge equals the
       next sequence number to be sent starts none and is not counted.
   * - 0x038
     - CNT_TIMEOUTS
     - link
     - RO
     - replays started by the timer
   * - 0x03C
     - CNT_DROPPED
     - link
     - RO
     - flits dropped for lack of a receive slot, except clean null, init and stale flits with a
       good arrival CRC
   * - 0x040
     - CNT_LINK_RESTARTS
     - link
     - RO
     - restarts of the numbering on the partner's init request or new init response in RUN
   * - 0x044
     - CNT_DUPLICATES
     - link
     - RO
     - duplicate payload flits dropped whose own verdict is good. A clean duplicate that finds
       no slot counts here and in ``CNT_DROPPED``, and one with errors counts only in
       ``CNT_DROPPED``.
   * - 0x048
     - CNT_BUFFER_FAULTS
     - link
     - RO
     - receive-buffer faults: clean delivered flits whose read check failed

Counters are 32 bits, wrap, and are cleared by the link reset. Unused bits read 0, and writes to
unused bits of RW registers are ignored.

A BIST request is refused (BIST_STATUS.refused set to 1, no run) unless ``link_enable`` is 0,
the link state is DOWN, nothing is outstanding and the receive buffer is empty. An accepted
request clears refused and pass, sets busy, clears the per-macro fail bits and clears
LINK_STATUS.buffer_fault. A refused request leaves LINK_STATUS.buffer_fault as it is. A request
while busy is ignored and leaves every status bit as it is. When the run ends, busy falls, done
and pass are set from the result, and the macros hold junk. The link initializes again when it
is next enabled.

Memory BIST runs March C- with a final read, up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0), with all-zero and all-one words, on all 12 macros in parallel at
``link_clk``. A run takes 2,560 command cycles plus a few cycles of pipeline, after which
``done`` is set.

Fault injection for the testbench
---------------------------------

The macro simulation models read the bench package ``misti_tb_fault_pkg``, so a testbench
plants macro faults without reaching inside the design. A model takes its macro number from its
instance path (replay macros 0 to 7, receive macros 0 to 3). Bits are numbered 0 to 63 within
the macro word, and a receive macro word holds one 64-bit slice of one beat, so receive macro
``m`` holds bits ``64m`` to ``64m+63`` of every stored beat. Its address is ``{slot, beat}``,
so word 0 holds beat 0 of slot 0 and word 12 beat 4 of slot 1.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - variables
     - macros
     - fault
   * - ``replay_fault_enable``, ``replay_fault_macro``, ``replay_fault_bit``
     - replay
     - the bit of the read data is inverted on every read while enabled
   * - ``rx_fault_enable``, ``rx_fault_macro``, ``rx_fault_bit``
     - receive
     - the bit of the read data is inverted on every read while enabled
   * - ``rx_flip_armed``, ``rx_flip_macro``, ``rx_flip_bit``
     - receive
     - one flipped stored bit. The next word written to the macro outside a BIST run is stored
       with the bit inverted, and ``rx_flip_armed`` returns to 0. The model sets
       ``rx_flip_address`` to the word's address and counts in ``rx_flip_reads`` the read that
       returns the flipped word. A new write to the word ends the wait without a count.
   * - ``rx_column_enable``, ``rx_column_macro``, ``rx_column_bit``, ``rx_column_value``
     - receive
     - a stuck column. The bit reads ``rx_column_value`` in every word of the macro while enabled
   * - ``rx_word_enable``, ``rx_word_macro``, ``rx_word_address``, ``rx_word_mask``
     - receive
     - a stuck word. The word at ``rx_word_address`` reads with the bits of ``rx_word_mask``
       (all ones unless set) inverted while enabled. ``rx_word_reads`` counts its functional
       reads.

An inverted replay bit makes the partner's CRC check fail on the replayed flit, because a
replay continues the CRC from the state stored for the original beats. A receive-macro fault is
caught by the read check of every delivered flit whose beats it changes (see `Fabric receive`_
and `Receive-buffer faults`_). The flit leaves with ``fab_rx_bad`` high and is replayed, and the
fault counts in ``CNT_BUFFER_FAULTS`` on a clean flit and in ``CNT_CRC_FAIL`` on a corrected one.
A flipped bit costs one replay, since the replayed copy is written afresh. A stuck column or a
stuck word stays until the bench clears its enable, which stands for the repair of the macro.
Memory BIST reports the macro of every read fault that is enabled during the run. The flip is
not taken by BIST writes, and a BIST run leaves no flipped word waiting.

The package also holds the state of the macro access checks (see the specification, "Macro
access checks") and ``rx_reads``, the count of functional reads of all four receive macros. The
bench sets ``bist_running`` while it runs BIST, which pauses the checks and the read counts.

Where requests meet
===================

Registers and the handshake
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - counter read while the counter counts
     - the value returned is the counter at one link edge between the start of the access and
       ``apb_pready``. The order is free, so the testbench accepts any value between the counts
       before and after the access.
   * - status read while the state changes
     - as for counters, the value of one link edge during the access
   * - CTRL or REPLAY_TIMEOUT write while the link side uses the value
     - the APB side is the only writer of these registers, so nothing competes. A CTRL write
       takes effect before ``apb_pready``. A REPLAY_TIMEOUT write leaves a running count alone
       and applies from the next timer restart.
   * - ``link_enable`` cleared during traffic
     - the link goes DOWN before ``apb_pready``. The replay state and the receive buffer are
       dropped. Slots already decided still run to the end, so ``phy_tx_valid`` can stay high
       for up to 13 cycles of DOWN. A decided slot whose fabric grant had not yet come gets
       none and goes out as a null flit. The headers of these flits carry the acknowledge and
       both tags held from the cycle in which DOWN was decided, and no replay request. A flit
       already being delivered at ``fab_rx`` also runs to its last beat, and is marked
       ``fab_rx_bad`` unless its verdict came no later than the first cycle of DOWN.
   * - BIST_CTRL write while the link side updates BIST_STATUS
     - the request is judged on the link side against the state at the edge where it arrives.
       A run that ends on that edge counts as ended, so the request starts a new run if the
       other conditions hold.
   * - BIST request during traffic
     - refused (``refused`` = 1), no run, and traffic is not disturbed
   * - BIST request while busy
     - ignored, status unchanged
   * - ``link_enable`` set while BIST is busy
     - the write completes. The link stays DOWN until the run ends and then goes to INIT_REQ.
   * - two APB transfers
     - APB carries one transfer at a time, so the second waits for the first's ``apb_pready``

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - link-side register access during the link reset
     - completes in its first access cycle with ``apb_pslverr`` = 1, read data 0, write
       dropped. The shadow copy of a dropped write is not updated.
   * - ID access during the link reset
     - normal
   * - link-side access after ``link_rst_n`` rises
     - completes at once with ``apb_pslverr`` = 1 (read data 0, write dropped) until the APB
       side sees the link side ready. The link side is ready 64 ``link_clk`` cycles after its
       reset synchronizer releases (2 cycles after ``link_rst_n`` rises), and the APB side sees
       it 2 to 3 ``apb_clk`` cycles later. At the nominal clocks the window is about 66 ns plus
       2 to 3 ``apb_clk`` cycles. An access that starts within 8 ``apb_clk`` cycles of the
       release always gets ``apb_pslverr``, and one that starts 10 or more cycles after it never
       does. An access that starts after the window waits while the APB side resends CTRL and
       REPLAY_TIMEOUT from its shadows, and then completes normally.
   * - link ports during the link reset and in its first cycle after release
     - ``fab_tx_ready``, ``phy_tx_valid``, ``phy_tx_start``, ``fab_rx_valid``, ``fab_rx_start``,
       ``fab_rx_last`` and ``fab_rx_bad`` are low. Received flits are ignored. The link stays
       DOWN until the resent ``link_enable`` is 1.
   * - any APB access while ``apb_rst_n`` is low
     - not accepted, ``apb_pready`` stays low
   * - APB access in the first APB cycle after ``apb_rst_n`` rises
     - held with ``apb_pready`` low until the APB reset synchronizer releases (2 ``apb_clk``
       cycles) and the APB side has read CTRL and REPLAY_TIMEOUT back into its shadows, about
       20 wait states in all, then completes normally
   * - traffic during an APB reset
     - not disturbed. The link side keeps running with the values last written. Because the
       shadows are read back before the first access completes, reads after the reset return
       the values in use, and a later link reset resends them.
   * - APB access during a link reset that starts inside an access
     - an access waiting on the handshake completes with ``apb_pslverr`` = 1 and read data 0.
       Whether a write that was in flight took effect before the reset is free, and the link
       reset clears it anyway.

Transfers at the link ports
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``phy_tx_ready`` falls after a grant
     - the flit granted by the earlier sample starts 8 cycles after that sample and all 8 beats
       follow. Nothing else starts until a new high sample.
   * - ``phy_tx_ready`` rises again
     - the first high sample taken 8 or more cycles after the sample that started the previous
       flit starts the next flit 8 cycles later
   * - ``fab_rx_ready`` falls with a flit already granted
     - the flit granted by a sample up to 5 cycles earlier starts and all 7 beats follow.
       Further flits wait in the receive buffer.
   * - ``fab_rx_ready`` low for long
     - flits wait in the 8-slot receive buffer. A flit that arrives with no free slot is dropped
       and replayed by the partner later. A dropped flit is not decoded further. It counts in
       ``CNT_DROPPED`` (with the exceptions given under `Registers`_), and also in
       ``CNT_CRC_FAIL`` when its syndromes are zero and its arrival CRC fails. A clean dropped
       flit still gives its acknowledge and replay request. A clean dropped flit that would ask
       for replay (a payload flit that is not a duplicate, or a flit whose arrival CRC failed)
       asks only while no replay episode is open, so dropped flits ask at most once between two
       commits.
   * - ``phy_rx_start`` inside a flit
     - the incomplete flit is abandoned and the new start begins a flit
   * - ``fab_tx_valid`` low in the grant cycle
     - the slot carries a null flit
   * - ``fab_tx_valid`` low during beats 1 to 6
     - the beats are taken anyway
   * - replay request while a replay runs
     - the replay restarts from the new request's acknowledge at the next slot decision
   * - replay read against a new write in the replay buffer
     - never on one bank on one edge. A replay that directly follows a new flit reads that
       flit's beats after they were written and returns them unchanged. New flits are not
       granted while a replay is pending or running, so a replay never reads a slot that is
       being overwritten.
   * - acknowledge passes the replay position
     - flits already acknowledged are skipped, and the replay ends when nothing is outstanding
