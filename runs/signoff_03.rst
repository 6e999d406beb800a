.. ==========================================================================
.. signoff_03.rst : sign-off after the reset fix, one electrical failure
.. ==========================================================================

##############################################
Run signoff-03: port buffers after the reset fix
##############################################

1. Run
======

After the RTL change of commit 1017205 (``lm_ready`` and ``fh_valid`` fall at
the first reset edge, output flags reset), the layout was rebuilt with the
stages of that commit and the whole sign-off ran with ``--record``. The
routed layout had 27,662 cells, setup +15.7 ps at SS and hold +5.3 ps at FF
in the flow. The sign-off failed one item:

::

    FAIL  electrical   12 of 13 items passed, 244 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: fh_ready, lm_valid, scan_out[0], scan_out[1]
    SIGNOFF FAIL fhtx (not signed off): 27 passed; failed: electrical

2. Cause and fix
================

No stage of the flow put a buffer on the ports. In runs signoff-01 and
signoff-02 every port had one only because repair had buffered each of
them for its own limits; after the small change of the netlist, repair left
``fh_ready`` and ``lm_valid`` on their loads and the last flops of chains 0
and 1 on ``scan_out``. The detailed placement stage now runs
``buffer_ports`` before repair, so that every switching port gets a buffer
of its own (``scan_en``, held by case analysis in ``func``, keeps its tree).
The placed layout then had 26,796 cells, with setup WNS -54.1 ps at SS
before the tree, and the chains still traced through the scan-out buffers
(``check-scan``, 37 passed).

3. Not checked
==============

The other 27 checks passed in this run; its figures were written to
``runs/signoff.csv`` and are replaced by the next recorded run.
