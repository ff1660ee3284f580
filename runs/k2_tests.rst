Bench checks for the last survivors and the settling wait
=========================================================

Runs ``so_base`` (commit ``91124cc``) and ``so_final`` (commit ``123ecb0``) of
``signoff run signoff/misti_fec.toml --only lock,design,bench,mutants,coverage -j 4``.

Before these changes three mutants survived and two branches were not covered. Two of the
mutants changed only how the macros are used, never a port. We gave the SRAM simulation models
checks of their own accesses (Misti-FEC specification, Verification): replay macros 5 to 7 must never
touch their spare word ``{s, 3}``, and a receive macro word must be written between two reads.
The settling wait of the link registers is reached only when the APB side is slower than the
link side's 64-cycle count, so the ``link_reset`` run now slows ``apb_clk`` to 20 MHz for three
short link resets inside a BIST_CTRL write. The third mutant changes nothing that a port or a
macro access shows, and the specification gives the argument.

.. list-table::
   :header-rows: 1

   * - figure
     - ``so_base``
     - ``so_final``
   * - bench
     - 12 runs pass
     - 12 runs pass
   * - mutants, all modules
     - 29 of 30 (survivor 17)
     - 29 of 30 (survivor 17)
   * - mutants, control logic
     - 18 of 20 (survivors 97 and 104)
     - 20 of 20
   * - lines
     - 1,051 of 1,051
     - 1,051 of 1,051
   * - branches
     - 602 of 604 (99.67%)
     - 603 of 604 (99.83%)

.. list-table:: Survivors of ``so_base``
   :header-rows: 1
   :widths: 8 52 40

   * - mutant
     - change
     - in ``so_final``
   * - 17
     - ``misti_rx_framing.sv:54``, ``in_flit_q`` stuck at 1 in ``valid_q | in_flit_q`` (enable
       of ``count_q``)
     - survives, argued in the specification
   * - 97
     - ``misti_replay_buffer.sv:74``, ``write_beat != 3'd7`` stuck at 1 in ``write_enable``
     - caught by run ``apb_reset``: ``replay macro 7 writes its unused spare word 3``
   * - 104
     - ``misti_rx_ram.sv:55``, ``ren`` stuck at 1 in the macro read enable
     - caught by run ``apb_reset``: ``receive macro 2 reads word 57 that no beat was written to``

The branch that was reached is ``misti_link_registers.sv:57`` (the else of ``if (!request)``).
The one left is ``misti_reset_sync.sv:24``, the test-mode arm, which only scan uses.

Each new check was seen to fail once. The spare-word and read checks failed on mutants 97 and
104 in ``so_final`` as listed above, and in every run of a local build of those mutants that
exercises the buffers (mutant 104 from the first cycles after reset, also in ``idle``). The
settling wait was checked with a local edit of ``misti_link_registers.sv`` that raised the ready
flag when the count ends whatever the request, which was reverted and never committed. The
``link_reset`` run then failed three times with ``no BIST run from a write that a link reset
cut: register 0x014 reads 0x00000001``, since the link side had taken the stale write as a BIST
request.

A local trial at 8 MHz (not kept in the bench) gave a 5-cycle link reset with no access in
flight, 5, 25 and 45 ns after an APB edge. CTRL read 0 and LINK_STATUS 0x00000000 3,000 cycles
later in all three cases, so the APB side missed the reset and never sent CTRL again. The
interface specifies 100 MHz, where this cannot happen, and the README lists the limit.

The model checks also build in Icarus, which the four-state simulation uses, and a small Icarus
trial saw both of them fire. Not checked here are the gate-level runs of the bench with the new
checks (``gatesim``) and the four-state simulation itself, which need the synthesized and final
netlists.

Survivors of the draw after the lane-wise change
------------------------------------------------

Runs ``so_func`` (commit ``89775bb``) and ``so_mut2`` (commit ``8689d16``, with the same RTL and
bench) of the same command.

The lane-wise RTL change moved the mutant draw, and ``so_func`` left three new survivors beside
mutant 17. We read each of them against the RTL and found that none can change a port, a
register or a macro access, so each has an argument in the specification (Verification, What no
test reaches) instead of a new test, and the README lists all four. A bench check aimed at them
could never fail, so the bench is unchanged and ``so_mut2`` draws the same 50 mutants with the
same verdicts.

.. list-table::
   :header-rows: 1

   * - figure
     - ``so_func``
     - ``so_mut2``
   * - bench
     - 12 runs pass
     - 12 runs pass
   * - mutants, all modules
     - 27 of 30 (survivors 10, 11 and 17)
     - 27 of 30 (survivors 10, 11 and 17)
   * - mutants, control logic
     - 19 of 20 (survivor 110)
     - 19 of 20 (survivor 110)
   * - lines
     - 1,077 of 1,077
     - 1,077 of 1,077
   * - branches
     - 611 of 612 (99.84%)
     - 611 of 612 (99.84%)

.. list-table:: New survivors
   :header-rows: 1
   :widths: 8 44 48

   * - mutant
     - change
     - why no port or macro access shows it
   * - 10
     - ``misti_replay_ram.sv:39``, ``command_check_q`` stuck at 1 in replay wrapper 3
     - the BIST controller sets the check bit on exactly the read commands, so the compare sees
       no extra read
   * - 11
     - ``misti_link_state.sv:59``, DOWN decode of ``take_tag_d`` changed, so leaving DOWN takes
       a tag as RUN does
     - no received header can arrive in the cycle that leaves DOWN, because the receive control
       reports none while DOWN and ``link_enable`` is never low for a single cycle
   * - 110
     - ``misti_tx_crc.sv:84``, ``slice_valid_q`` stuck at 1 as the enable of ``state_q``
     - every read of the CRC state (next beat, field stage, spare word) follows a valid slice or
       a load on the edge before, so the extra steps are never read

The arguments rest on three conditions, which we asserted in a local copy of the RTL outside the
repository and ran with all twelve bench runs from the all-ones start that the sign-off uses.
The BIST check bit equals enable and not write in every cycle after reset. The link state is
never DOWN with ``link_enable`` and ``peer_valid`` both high. The CRC state is written on the
edge before each field stage cycle, each spare-word write and each chained beat. All runs passed
with no assertion failure. The counts show that the conditions were exercised: 7,705 BIST cycles
in ``bist``, 9 exits from DOWN in ``link_reset`` (none with a header even in the first INIT_REQ
cycle), and 17,190 reads of the CRC state with 2,392 spare-word writes in ``link_reset``. To see
that the assertions were live we negated the field stage condition, and ``idle`` then failed at
once with ``Assertion failed in misti_fec_tb.dut.u_tx_path.u_crc.inv_field``.

We also built the three mutants in local copies (mutant 10 in all eight replay wrappers, not
only in wrapper 3), with a hash of every top-level output on each edge of its clock and of every
macro input pin on each macro clock edge, and compared them with the unchanged RTL over all
twelve runs. All 36 hash sets matched the unchanged RTL exactly. The same hashes do see a change
that reaches only macro pins: mutant 17 built the same way changed the hashes of all four
receive macros in ``idle``, ``errors``, ``link_reset`` and ``protocol``, and nothing else, as
its argument says.

Not done: no formal proof of the three conditions. The sign-off's own equivalence proof left all
four survivors undecided, and its logs for them are empty. The gate-level runs were not repeated
either.
