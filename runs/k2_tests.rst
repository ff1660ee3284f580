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
