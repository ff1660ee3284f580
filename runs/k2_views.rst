Hand-off views of the second build, checked against their sources
==================================================================

Run ``k2-views``: ``make views VIEWS_CORES=2`` on commit ``2835d0d``, with ``VIEWS_RESULTS``
naming the results of run ``k2-flow2`` (the routed database before the ECO), two threads for
every session, 15 minutes. ``scripts/check_views`` now compares the views with what they were
made from, and not only whether they exist. A second run, ``k2-views2``, changed how the
Liberty models are compared (see `The models compared like for like`_).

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

The second run found that most of both gaps lay in the comparison, not in the models, and
that a smaller wire error remains on three outputs.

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

The models compared like for like
---------------------------------

Run ``k2-views2``: the same target on the same database with ``VIEWS_CORES=2``, on commit
``29d6194`` with the check of commit ``6c5f8bc``, 14 minutes.

Both gaps of the first run came from comparing the models with something they were never meant
to hold. ``write_timing_model`` sets the derates, port delays and loads of the constraints aside
while it times the block (OpenROAD change 2701, "write_timing_model ignore derating"), so a
model holds the nominal timing of its corner and on-chip variation is added at the chip. The
check now compares with the timing run without derates, still to 2 ps, and setup and hold agree
to 0.0 ps at every corner.

The model gives each output pin a capacitance, the block's own wire and pins on that net with
the outside load removed, and builds the clock-to-output table so that it is right at that
capacitance plus whatever the chip hangs on the pin. The check had read the table at the
outside load alone. A chip netlist with the slow model as its only cell, the outputs loaded
with 8 fF and propagated clocks, shows where OpenSTA reads it:

::

    report_checks -rise_to fab_tx_ready -fields {cap slew}
      18.466  110.869  479.444  479.444 ^ block/fab_tx_ready (misti_fec)

That is 10.466 fF of pin capacitance plus 8 fF, and 479.444 ps is also what the check now
interpolates (it had read 452.7 ps at 8 fF, 27 of the 32.4 ps of the first run). The same
session gave 268.144 ps on ``apb_pready`` and 250.208 ps on ``apb_pslverr``, again equal to
the check's figures. The SPEF was read for the corner in every session, and of the 323 drivers
that it leaves unannotated, 18 are unused APB inputs (``apb_paddr[0]``, ``apb_paddr[1]`` and
``apb_pwdata[16]`` to ``[31]``) and the rest clock-tree load cells. No output net is among them.

What is left is the wire's resistance. The table puts the outside load at the driver, while in
the block the load sits behind the wire to the pin and adds its delay through it. The timing
run now times all 562 outputs and records the arrival at the driver, so the check reports that
wire beside each miss:

::

    FAIL Liberty slow             port timing                  6 of 1180 arcs differ by more than
         2 ps: setup and hold up to 0.0 ps (apb_penable); clock to output up to 5.6 ps
         (fab_tx_ready); 113 of 562 outputs have more than 2 ps of wire from the driver to the
         pin, up to 25.0 ps (fab_tx_ready); the derates of the constraints add up to 35.0 ps to
         setup and hold
         apb_pready clock_to_output rise: 268.1 ps in the model, 271.6 ps in the timing run,
         11.7 ps of it the wire from the driver to the pin
         apb_pslverr clock_to_output rise: 250.2 ps in the model, 253.8 ps in the timing run,
         11.5 ps of it the wire from the driver to the pin
         fab_tx_ready clock_to_output rise: 479.4 ps in the model, 485.1 ps in the timing run,
         25.0 ps of it the wire from the driver to the pin
         (and the three fall arcs)

.. list-table::
   :header-rows: 1

   * - corner
     - setup and hold, first run
     - setup and hold, now
     - clock-to-output, first run
     - clock-to-output, now
     - arcs over 2 ps, now
   * - slow
     - 35.0 ps
     - 0.0 ps
     - 56.6 ps
     - 5.6 ps (``fab_tx_ready``)
     - 6 of 1180
   * - fast
     - 19.1 ps
     - 0.0 ps
     - 33.3 ps
     - 7.1 ps (``fab_tx_ready``)
     - 6 of 1180
   * - typical
     - 24.8 ps
     - 0.0 ps
     - 41.2 ps
     - 6.2 ps (``fab_tx_ready``)
     - 6 of 1180

The first run's figures include the derates, and it compared 28 sampled ports. The misses now
are the six arcs of ``fab_tx_ready`` (5.3 to 7.1 ps), ``apb_pslverr`` (3.0 to 3.6 ps) and
``apb_pready`` (2.8 to 3.4 ps), whose drivers sit 11 to 25 ps of wire from their pins. Where
the driver sits within 2 ps of wire of its pin the model is within 0.9 ps at every corner, and
the other 110 outputs, with up to 5.4 ps of wire, are within 2 ps, the closest being
``fab_rx_data[193]`` at 1.95 ps (slow, 5.2 ps of wire). The presence checks, the LEF, the M7 stripes and the SDC files
pass as before, ``views: 3 of 21 checks failed``.

Comparing at the driver pin, with the wire reported on the side, was considered and not done.
The model holds the wire's own delay, so that comparison would have to take the wire out of the
timing run, and it would hide that the model is early by up to 7.1 ps on these three outputs.
No setting of ``write_timing_model`` carries the wire's resistance, because a Liberty output
table has one load axis at the driver. The miss stays in ``signoff/pending`` with its figures,
and the fix is in the block: a driver at each of the three pins. At the slow corner, the outputs
with more than 2 ps of wire from driver to pin are:

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - bus or port
     - bits
     - wire, at most
   * - ``fab_rx_data``
     - 8, 15, 17, 25, 27, 31, 33, 37, 39, 43, 45, 46, 47, 50 to 56, 58, 60, 61, 63, 66, 69, 76,
       95, 98, 99, 103, 105 to 108, 111, 115, 116, 117, 119, 120, 122, 124, 125, 126, 148, 153,
       156, 169, 177, 181, 185, 186, 191 to 198, 200 to 203, 205 to 209, 213, 218, 219, 227,
       228, 237, 239 to 245, 247, 249, 252, 255 (87 bits)
     - 5.2 ps
   * - ``phy_tx_data``
     - 3 to 7, 58, 59, 217
     - 5.4 ps
   * - ``apb_prdata``
     - 1 to 7, 19, 25, 26, 27, 30
     - 4.6 ps
   * - ``fab_rx_valid``, ``fab_rx_bad``, ``fab_rx_last``
     -
     - 3.5, 2.6 and 2.3 ps
   * - ``apb_pready``, ``apb_pslverr``
     -
     - 11.7 and 11.5 ps
   * - ``fab_tx_ready``
     -
     - 25.0 ps

The derates themselves were tried on the model in the same chip netlist. A cell delay derate
of 0.95 and 1.05 moves the clock-to-output of ``fab_tx_ready`` from 479.4 to 503.4 ps, against
509.3 ps in the block's own derated timing (the 5.9 ps left is the wire above). It leaves the
setup and hold arcs unchanged, and a check derate (``-cell_check``) moves them the wrong way:
the setup of ``phy_rx_start`` from -125.1 to -131.3 ps and its hold from 154.5 to 146.8 ps.
The integration notes therefore give the setup and hold share of the variation as a figure,
the largest change that the derates make at the sampled inputs (at the slow corner 25.1 ps on
the PHY and fabric inputs and 35.0 ps on the APB inputs), instead of a derate.

The changed comparison was seen to fail on bad copies of the slow model, with the timing run
of ``k2-views2``:

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - script
     - change
     - what the check printed
   * - ``lib_slow.sed``
     - setup of ``phy_rx_data[0]`` set to 0
     - ``phy_rx_data[0] setup rise: 0.0 ps in the model, -125.1 ps in the timing run``, the
       fall arc likewise, ``8 of 1180 arcs differ``, setup and hold up to 125.1 ps, exit 1
   * - ``lib_pin_capacitance.sed``
     - pin capacitance of ``fab_rx_data[244]`` (2.90 fF) set to 0
     - ``fab_rx_data[244] clock_to_output rise: 397.5 ps in the model, 406.4 ps in the timing
       run, 4.7 ps of it the wire from the driver to the pin``, the fall arc likewise,
       ``8 of 1180 arcs differ``, exit 1

Not checked
-----------

The setup and hold arcs are compared on 14 sampled inputs, not on every input. Input capacitance,
output slew, the clock tree arcs and the combinational arcs are not compared, and the check
reads the model as OpenSTA does, which was confirmed on four outputs of the slow model only.
The GDS is only read for its top cell, and the netlists and SPEF only for their headers.
