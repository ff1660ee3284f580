Hand-off views of the second build, checked against their sources
==================================================================

Run ``k2-views``: ``make views VIEWS_CORES=2`` on commit ``2835d0d``, with ``VIEWS_RESULTS``
naming the results of run ``k2-flow2`` (the routed database before the ECO), two threads for
every session, 15 minutes. ``scripts/check_views`` now compares the views with what they were
made from, and not only whether they exist.

What the checks compare
-----------------------

The LEF is compared with the flow's DEF of the same database: size against die, and each pin's
direction, use, layer, shapes and edge. The reserved M7 stripes are derived from the DEF's M7
track grid and ``M7_RESERVED_PERIOD_UM``, and the LEF must leave exactly those openings in its
M7 obstruction, each piece over the whole height, while no M7 wire or via of the DEF may lie
inside a stripe.

Each Liberty model is compared with a timing run of its own corner (``flow/views/timing.tcl``),
a session with only that corner loaded, the SPEF of the views and the constraints from which
the model was written. For 14 inputs and 14 outputs of the PHY, fabric and APB interfaces it
finds the worst path from or to the port for each transition, and the check turns the path
into the model's terms: setup and hold from the clock edge at the block's pin without the
uncertainty, and clock-to-output at the constraints' load. The tolerance is 2 ps. The session
also times the same ports with the derates removed, and the check prints that figure beside
each miss.

Each mode's SDC is run, together with the constraints file it came from, through one small Tcl
recorder that lists every clock, uncertainty, port delay (with its clock, side and whether it
has a reference pin), case analysis, load, driver, derate and path exception. The two lists
must be equal, with source patterns matched against the full names that the tool wrote.

Results
-------

::

    ok   GDS                      misti_fec.gds                93,571,236 bytes
    ok   LEF against DEF          misti_fec.lef                1143 pins agree: APB west M4 (83),
         PHY receive south M5 (258), PHY transmit south M5 (259), fabric receive north M5 (261),
         fabric transmit north M5 (258), link clock and reset south M5 (2), test east M4 (20)
    ok   reserved M7              misti_fec.lef                12 stripes open in the LEF,
         3910 M7 shapes of the DEF outside them
    FAIL Liberty slow             port timing                  84 of 84 arcs differ by more than
         2 ps: setup and hold up to 35.0 ps (0.0 ps without the derates); clock to output up to
         56.6 ps (32.4 ps without the derates)
    FAIL Liberty fast             port timing                  84 of 84 arcs differ by more than
         2 ps: setup and hold up to 19.1 ps (0.0 ps without the derates); clock to output up to
         33.3 ps (19.0 ps without the derates)
    FAIL Liberty typical          port timing                  84 of 84 arcs differ by more than
         2 ps: setup and hold up to 24.8 ps (0.0 ps without the derates); clock to output up to
         41.2 ps (23.3 ps without the derates)
    ok   SDC func                 misti_fec_func.sdc           as constraints/func.sdc: 2 clock,
         4 uncertainty, 1150 input delay, 1124 output delay, 3 case
    ok   SDC shift, SDC bist      (the same counts, 2 case in shift)

The presence checks, the LEF, the M7 stripes and all three SDC files pass. Every Liberty model
fails.

Diagnosis
---------

Without the derates the timing run gives exactly the model's setup and hold, to the Liberty's
rounding, on every sampled input at every corner. With them it gives a larger setup and a
larger hold on each, by 5% of the data path and clock latency. ``write_timing_model`` leaves the
constraints' 5% OCV out, so the models are optimistic by that much. At the slow corner, in ps:

.. list-table::
   :header-rows: 1

   * - arc
     - model
     - timing run
     - without derates
   * - ``phy_rx_data[0]`` setup, rise
     - -125.1
     - -107.0
     - -125.1
   * - ``phy_rx_data[0]`` hold, rise
     - 162.9
     - 181.9
     - 162.9
   * - ``apb_paddr[2]`` setup, rise
     - 504.4
     - 539.4
     - 504.4
   * - ``fab_rx_data[0]`` clock to output, rise
     - 398.4
     - 419.1
     - 399.2
   * - ``fab_tx_ready`` clock to output, rise
     - 452.7
     - 509.3
     - 485.1

Clock-to-output has a second cause. The model takes the arrival at the pin and adds the
driver's table along the load axis, which treats the load as lumped at the driver. On outputs
whose last buffer sits near the pin this costs 0.7 to 1.7 ps, within the tolerance. Where a
long wire runs from the driver to the pin it misses the wire's share of the delay: 32.4 ps on
``fab_tx_ready``, 11.2 ps on ``apb_pready``, 10.7 ps on ``apb_pslverr`` and 5.2 ps on
``fab_rx_data[255]`` at the slow corner, before the derates.

Neither cause is in the flow's hands. The integration notes state both, with the advice to time
the block at the chip from its netlist and SPEF, and the miss stands in ``signoff/pending``.

The flow's ``6_final.def`` has no M7 stripes, because the flow deletes routing obstructions
before it writes the final DEF, so the check derives the stripes from the track grid instead of
reading them. The stripes of the LEF and the absence of M7 routing in them are both checked.

Bad inputs
----------

Each comparison was seen to fail on a copy of one view made by a sed script in
``tests/cases/bad_views/``, with ``scripts/check_views --only`` on the copy:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - script
     - change
     - what the check printed
   * - ``lef_pins.sed``
     - ``phy_tx_data[0]`` on M4, ``fab_rx_valid`` moved to the east edge
     - ``fab_rx_valid: side east in the LEF, north in the DEF``, ``phy_tx_data[0]: layer M4 in
       the LEF, M5 in the DEF``, exit 1
   * - ``lef_m7.sed``
     - the M7 obstruction widened over the first stripe, and its third piece cut short at
       100 um
     - ``1 pieces of the LEF's M7 obstruction stop short of the block's height``, ``LEF leaves
       11 M7 openings (25.584-31.984, ...), 12 reserved stripes expected``, exit 1
   * - ``def_m7.sed``
     - one M7 signal wire at x = 9 um added to a copy of the DEF
     - ``2 points of M7 wires or vias in the DEF lie in the stripes, the first at x = 8.984
       um``, exit 1
   * - ``lib_slow.sed``
     - setup of ``phy_rx_data[0]`` set to 0 in the slow model
     - ``phy_rx_data[0] setup rise: 0.0 ps in the model, -107.0 ps in the timing run (-125.1
       ps without its derates)``, and setup and hold now up to 125.1 ps apart without the
       derates instead of 0.0, exit 1
   * - ``sdc_func.sed``
     - ``link_clk`` at 1.1 ns, 300 ps on ``phy_rx_data[5]``, the BIST select case removed
     - ``clock link_clk 1000.000 ...: set in constraints/func.sdc, not in the written SDC``,
       ``case pin:u_bist.bist_mode$*/QN 1: set in ..., not in the written SDC``,
       ``input_delay port:phy_rx_data[5] link_clk max 350.000 reference: ...``, and the two
       written values as extra, exit 1

The Liberty comparison fails on the good views too, so on its bad input it is the figure
without derates that tells the corrupted arc from the OCV gap.

The constraints recorder later moved from Python's Tcl module to ``tclsh`` (commits
``cc1f919`` and ``bf9de7b``). The checks were run again on the same views and bad copies with
that version and printed the same lines.

The same target on the ``4_cts`` database of ``k2-flow2`` (``VIEWS_STAGE=4_cts``, 7 minutes)
ran every session, the timing runs on estimated parasitics, and failed where the Makefile says
it must: no GDS, no SPEF, and no DEF for the LEF and M7 checks. Its three SDC files passed, and
its models again matched the timing run to 0.0 ps on setup and hold without the derates.

Not checked
-----------

The Liberty models are compared on 28 sampled ports, not on all 1,141. Input capacitance,
output slew, the clock tree arcs and the combinational arcs are not compared. The GDS is only
read for its top cell, and the netlists and SPEF only for their headers.
