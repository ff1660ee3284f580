=============================================
Release 1.1 tests: receive-buffer faults
=============================================

Release 1.0 judges a read flit from its arrival CRC and its error pattern, never from the beats
read back from the receive buffer. The release 1.1 bench (``eco/read_check_bench.patch``)
plants receive-buffer faults through the macro model during traffic and holds the block to the
read check of the specification (sections "Read check" and, in the interface, "Receive-buffer
faults"). The new checks were written from the specification, before the RTL change, and were
first run on the unchanged 1.0 RTL. That run is the reason for the RTL change.

Bench of release 1.1 on the 1.0 RTL
===================================

Run ``k2-rc-bench10``: the bench patch alone applied to a copy of the 1.0 sources, and the
sign-off's design and bench checks on that copy::

    make eco-bench-source
    signoff run signoff/misti_fec_eco.toml -D source=build/eco/bench_on_1.0 --only design,bench -j 3

::

    PASS  design       14 of 14 items passed, 16 s
    FAIL  bench        0 of 12 items passed, 147 s

Every run reads ID and ``CNT_BUFFER_FAULTS`` (0x048) at its end, so every run fails on two
lines that only say that this is release 1.0 (ID 32'h4D46_0100, and 0x048 answered with
``apb_pslverr``). Four runs also fail on the receive-buffer faults:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - fault
     - run
     - what the 1.0 RTL does
   * - bit flipped in a stored word of a clean flit
     - ``rollback``, ``link_reset``
     - the flit leaves good with the corrupted beat and is acknowledged at once. No replay is
       requested, ``CNT_RX_FLITS`` counts it, and the new count and status bit do not exist.
   * - bit flipped in a stored word of a corrected flit
     - ``errors``
     - as for a clean flit, and ``CNT_CRC_FAIL`` does not move
   * - stuck column (bit 21 of receive macro 3 reads 1)
     - ``bist``
     - six flits leave good with corrupted beats, delivery goes on, and nothing is counted.
       BIST names the macro.
   * - stuck word (word 0 of receive macro 2 reads inverted)
     - ``bist``
     - two flits leave good with corrupted beats. BIST names the macro.

The lines of the flip in a clean flit (``rollback``)::

    BENCH FAIL at 8153.0 ns, link cycle 8152: payload at fab_rx differs from flit 779 sent by the partner
    BENCH FAIL at 8884.0 ns, link cycle 8884: flip in a clean flit: flit 779 is never marked bad at fab_rx, and 0 flits marked bad carry corrupted beats, expected 1
    BENCH FAIL at 8884.0 ns, link cycle 8884: flip in a clean flit: 0 replay requests from the port, 0 of them from sequence number 11, and 0 partner timeouts; expected one request
    BENCH FAIL at 8884.0 ns, link cycle 8884: flip in a clean flit: 72 port flits acknowledge flit 779 before its good copy reached the fabric
    BENCH FAIL at 9190.0 ns, link cycle 9190: flip in a clean flit: CNT_BUFFER_FAULTS reads -1 after -1 (-1: apb_pslverr), LINK_STATUS.buffer_fault 0; expected a rise by 1 and 1

The flip in a corrected flit (``errors``) fails the same way and adds::

    BENCH FAIL at 17360.0 ns, link cycle 17360: flip in a corrected flit: CNT_CRC_FAIL: counter 0x030 moved by 0, expected 1

The stuck faults (``bist``)::

    BENCH FAIL at 15995.0 ns, link cycle 15994: payload at fab_rx differs from flit 752 sent by the partner
    BENCH FAIL at 17214.0 ns, link cycle 17214: stuck column: delivery does not stop: in two timer periods 0 flits delivered good, 0 marked bad, 0 partner timeouts, 0 requests from the port, after 0 requests before
    BENCH FAIL at 23171.0 ns, link cycle 23170: payload at fab_rx differs from flit 985 sent by the partner
    BENCH FAIL at 24384.0 ns, link cycle 24384: stuck word: 2 reads of the word, 0 corrupted flits marked bad and 0 requests from the port

With the fault still present, BIST reports the receive macro (``BIST_STATUS`` bits 27 and 26),
and once the bench removes the fault, BIST and a new initialization bring the traffic back in
full. Those steps pass on 1.0 as well.

.. list-table:: BENCH FAIL lines by run
   :header-rows: 1

   * - run
     - lines
     - of them ID, ``CNT_BUFFER_FAULTS`` and the status bit
   * - ``workload``, ``idle``, ``partial``, ``replay``, ``backpressure``, ``protocol``
     - 2 each
     - 2 each
   * - ``apb_reset``
     - 3
     - 3
   * - ``registers``
     - 6
     - 6
   * - ``errors``
     - 10
     - 3
   * - ``rollback``
     - 11
     - 4
   * - ``link_reset``
     - 10
     - 3
   * - ``bist``
     - 14
     - 2

Checks that pass on 1.0
-----------------------

Two groups of new checks pass on 1.0. They guard the change itself (findings E1 and E2 of the
review of release 1.1):

- ``errors``: the init exchange with two symbol errors in every codeword reaches RUN, null
  flits with errors carry every acknowledge, and duplicates with errors from the partner's
  timer are counted, with no replay request, CRC failure or timeout from the port (E1).
- ``partial``: after the measured window, 1,500 cycles of full load on a clean channel give
  8.00 cycles per flit both ways, every flit good, no flit marked bad and no replay request
  (E2).

Each group was seen to fail on a copy of the 1.1 RTL with its fault put back. With the read
data taken into the tree and the read-check term in every record (E1)::

    BENCH FAIL at 13920.0 ns, link cycle 13920: bring-up: link not in RUN after 3000 cycles (state 1, partner INIT_RESPONSE)
    BENCH FAIL at 18230.0 ns, link cycle 18230: duplicates with errors: counter 0x044 moved by 0, expected 113

With the constant left out of the term (E2), every run with traffic to the fabric fails, and the
new part of ``partial`` reports::

    BENCH FAIL at 9200.0 ns, link cycle 9200: clean channel: 13 flits marked bad at fab_rx, 1 replay requests from the port

The ``idle`` run also checks that no receive macro is read while only clean null flits arrive.
A copy of the RTL that reads them fails it.

Bench of release 1.1 on the patched RTL
=======================================

Run ``k2-rc-bench11``: both patches applied (``make eco-source``), and the design, bench,
coverage and mutant checks on the copy::

    signoff run signoff/misti_fec_eco.toml --only design,bench,coverage,mutants -j 3

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (1.0 bench)
     - release 1.1 (1.1 bench)
   * - runs passed
     - 12 of 12
     - 12 of 12
   * - receive latency
     - 10 cycles
     - 10 cycles
   * - cycles per flit at full load
     - 8.00
     - 8.00
   * - lines, branches covered
     - 100%, 99.8%
     - 100% (1,090 of 1,090), 99.8% (620 of 621)
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - run time of all runs
     - 2.40 s
     - 2.07 s

The one uncovered branch is the ``test_mode`` arm of 1.0. The only drawn mutant in the new
logic, a bit of the record's CRC term, is caught. The two survivors (``valid_q | in_flit_q``
stuck at 1 in ``misti_rx_framing`` and ``command_check_q`` stuck at 1 in ``misti_replay_ram``)
are among the four 1.0 survivors argued in the specification, section "What no test reaches".

The stuck word
--------------

The bench was first written to the plan, which expected a stuck word to stop delivery as a
stuck column does. On the patched RTL that check failed::

    BENCH FAIL at 24544.0 ns, link cycle 24544: stuck word: delivery does not stop: in two timer periods 0 flits delivered good, 0 marked bad, 0 partner timeouts, 0 requests from the port, after 4 requests before

The RTL is right and the expectation was not. Every arriving flit, a null flit included, takes
the lowest free slot at its beat 0 and holds it until its forwarding decision, so two
consecutive flits never share a slot, and the replay of a failed flit mostly lands in another
slot and passes. In the run, four flits met the stuck word, each was marked bad, counted and
requested again, and all were delivered good in the end, with no corrupted flit passed as
good. The specification (section "Read check") and the interface ("Receive-buffer faults") now
say that a fault in every word of a macro stops delivery, and that a fault in one word fails
only the flits stored there, at a rate that the traffic decides. The stuck-word check holds the
block to that: the word is read, every corrupted flit is marked bad and counted, and a replay
request follows. The stuck-column check keeps the plan's expectation and passes.

Not run here: the new runs on the synthesized and routed netlists (gate-level simulation comes
with the ECO's sign-off), and flits with errors that are out of order or stale, which no run
plants on purpose.

Second tree for the read beat
-----------------------------

The first route of the ECO showed that the delivery decision of a bypass start, which gated the
read data at the residue tree's input, comes too late for the tree behind it (run
``k2-rc-route2``, runs/k2_read_check_eco.rst). The patch now keeps the 1.0 tree on the error
pattern and adds a tree of the read data. By linearity the residue is the same for every flit,
so the bench is unchanged. Two forms were run:

- the decision gating the read tree's slice shares just ahead of the share registers (run
  ``k2-rc-bench12``, commit ``52e039f``): design 14 of 14, bench 16 of 16 items (latency 10
  cycles, 8.00 cycles per flit), 100% of lines (1,089), 99.84% of branches (618 of 619),
  mutants 28 of 30 and 20 of 20. Its placed patch still missed setup (runs/k2_read_check_eco.rst).
- the read tree's summed share registered beside the error pattern's (``read_share_q``) with
  the decision (``read_deliver_q``), which gates it into the residue's sum (run
  ``k2-rc-bench13``): design 14 of 14, bench 16 of 16 items (latency 10 cycles, 8.00 cycles per
  flit), 100% of lines (1,093), 99.84% of branches (620 of 621, the ``test_mode`` arm of 1.0),
  mutants 28 of 30 and 20 of 20 with the same two 1.0 survivors. This is the release 1.1 form.
