.. ==========================================================================
.. route_05.rst : router markers at the framer pins, runs route-05 and 06
.. ==========================================================================

####################################################
Runs route-05 and route-06: the framer pins' markers
####################################################

1. Markers of release 1.0
=========================

In the layout of release 1.0 (run signoff-09) the router ended with 138
markers, two on each of the 69 framer pins on the notch's vertical edge:
an end-of-line spacing fault and a short, each between the pin and an
obstruction with no name, on M6, in a box on the line x = 129.762 um. The
route stage counted markers with these left out, so no marker failed it.
The router's own log lines are kept with the tools' log excerpts.

The cause is in the representation of the notch. The die is an L polygon,
and the database stands for it by its bounding box with a system
obstruction on every layer over the notch's rectangle. The framer pins are
M6 stubs 100 nm deep whose line ends lie on the notch edge, so each line end
abuts the M6 obstruction: the router reads the contact as a short and the
missing end-of-line spacing as a second fault. Sign-off's routing and DRC
checks read the drawn layout, where the notch is empty, and found neither.

2. Runs
=======

Both runs keep the pins where they were and change only the M6 obstruction,
in the pin stage (flow/pins.tcl): it is split so that a pocket stands open
in front of the pins, from a pocket's depth below the lowest pin to the
same above the highest, and as deep from the notch edge. The other layers
keep the obstruction over the whole notch. Both ran the layout from the pin
stage with 4 threads for placement, tree, repair, recovery and final stages
and 8 for routing.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Run
     - Pocket
     - Router
     - Result
   * - route-05
     - 64 nm
     - 71 markers, all metal spacing on M6: one between each pin's line end
       and the obstruction 64 nm beyond it, and one between the lowest pin
       and the obstruction under the pocket. The router reported that no
       wire could mend them.
     - failed. M6 keeps 72 nm from a shape wider than 33 nm (the layer's
       spacing table), and the obstruction is such a shape; 64 nm, one M6
       pitch, covered the end-of-line rules only.
   * - route-06
     - 72 nm
     - no marker at detailed routing, no reroute in the ECO stage
     - passed. Routed DEF, netlist and GDS byte for byte those of release
       1.0.

A wire in the pocket would need 32 nm of width, 32 nm to a pin and 72 nm to
the obstruction, 136 nm in all, so the pocket holds none, and the notch
stays empty in the GDS (the views' readback item gds_notch, and the project's
floorplan check on the final DEF, both in the release run).

With the pocket in place the filter was dropped: the route stage and the
ECO stage now fail on any router marker, wherever it stands, and a stage
that fails removes its database so that a later make does not take it up.
Run route-05 stopped so at detailed routing.

3. Figures of run route-06
==========================

The table below gives the flow's figures of each stage, the worst over
modes ``func`` and ``shift`` at SS and FF; setup at SS and hold at FF. Run
route-05 had the same figures up to detailed routing (+27.3 ps, +9.2 ps,
27,704 cells), where it stopped.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 12 12 12 13

   * - Stage
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - markers
     - cells
     - area um2
   * - 9_cts
     - -10.4
     - -54.4
     - -30.0
     -
     -
     - 26,571
     - 4,126.4
   * - 10_repair
     - 26.0
     - 0
     - 10.0
     -
     -
     - 27,408
     - 4,197.6
   * - 11_groute
     - 20.1
     - 0
     - 10.0
     - 0
     -
     - 27,704
     - 4,224.0
   * - 12_droute
     - 27.3
     - 0
     - 9.2
     -
     - 0
     - 27,704
     - 4,224.0
   * - 14_eco
     - 27.3
     - 0
     - 9.2
     -
     -
     - 27,704
     - 4,224.0
   * - 15_vt_recover
     - 15.0
     - 0
     - 9.2
     -
     -
     - 27,704
     - 4,224.0
   * - final
     - 15.0
     - 0
     - 9.2
     -
     - 0
     - 27,704
     - 4,224.0

The layout is release 1.0's, so sign-off's figures stay those of run
signoff-09; release 1.1 signs it off again from a clean checkout.
