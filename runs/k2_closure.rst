Closure of the sign-off misses
==============================

Run ``k2-signoff2`` left five misses: idle power, static drop on VSS, setup by 1.4 ps at one
encoder endpoint, slew on scan nets, and the record. Each class is taken here at its cause, and
every fix goes into one rebuild.

Clock tree
----------

The tree builder chose BUFx16f as its sink buffer, since none was given, so every leaf and level
of the tree of ``k2-flow2`` was a BUFx16f (825 of them)::

    [INFO CTS-0050] Root buffer is BUFx16f_ASAP7_75t_L.
    [INFO CTS-0051] Sink buffer is BUFx16f_ASAP7_75t_L.

Runs ``k2-cts-a`` to ``k2-cts-c`` built the tree again on the placed database of ``k2-flow2``
(same netlist, same post-tree script), with the sink buffer named and smaller trunk buffers. Power
is from ``scripts/check_power_ratio`` on each tree database, with placement parasitics and the
gate-level activity of the ``k2-flow2`` final netlist, so the tree's new buffers take their
activity from the clock and gate enables. Hold buffers are those of the post-tree repair.

.. list-table::
   :header-rows: 1

   * - run
     - leaf buffer, sinks, diameter
     - trunk
     - clock group at idle
     - idle / full load
     - hold buffers
   * - ``k2-flow2``
     - BUFx16f, 30, 30 um
     - BUFx16f
     - 2.75 mW
     - 21.2%
     - 2,224
   * - ``k2-cts-a``
     - BUFx4, 16, 30 um
     - BUFx12f to BUFx4
     - 2.05 mW
     - 20.0%
     - 2,728
   * - ``k2-cts-b``
     - BUFx6f, 24, 40 um
     - BUFx12f to BUFx6f
     - 2.06 mW
     - 20.0%
     - 2,880
   * - ``k2-cts-c``
     - BUFx4, automatic
     - BUFx8, BUFx4
     - 2.74 mW
     - 20.6%
     - 3,308

The smaller trees save 0.7 mW at idle and 1.2 mW at full load. ``k2-cts-a`` and ``k2-cts-b`` are
equal on power. The BUFx4 leaves of ``k2-cts-a`` made the clock-gate enable paths 40 ps worse
before repair (-211 against -173 ps) and setup repair took three times as many moves, so the
flow takes ``k2-cts-b``. Automatic clustering (``k2-cts-c``) gave many more buffers and no saving.
The tree alone leaves idle at 20%, so the beat registers' loads are the larger share of the fix.

In ``k2-cts-b`` no gated tree of 200 registers or more lands 20 ps after the mean, so the
post-tree script of ``flow/cts_post.tcl`` moves no clock gate, and no delay buffer stands ahead of
the ungated register tree for it to take out. Both moves stay in the script, since they depend on
the netlist and placement, and the tree step's log says whether either was made.
