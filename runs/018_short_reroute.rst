Reroute of the last short (failed)
==================================

The ECO of run 017 ended with two router markers, both a short of one net to VSS:

.. code-block:: text

   violation type: Short
       srcs: net:VSS net:u_ring_manager/g_macro\[1\].u_ring_controller/net12757
       bbox = (914.3000, 1307.7350) - (914.5000, 1308.0250) on Layer Metal2
       (and the same net at 915.26 to 915.46 um on Metal4)

A scripted stage on run 017's final database took every wire off that net, gave it a new
global route and ran the detailed router again (20 passes at most, 8 threads). The router
went from 18 markers to 1 in two passes and then held at 1, a Metal2 short, for every later
pass; the run was stopped after 8 minutes and its database was not written, so the final
views of run 017 stand.

Diagnosis: the marker lies on the VSS rail at y = 1307.88 um under the TopMetal1 VSS stripe
at x = 912 to 918 um, where the grid's via stack from Metal1 to TopMetal1 fills Metal2 to
Metal4. The net's driver, ``fanout12758`` (``sg13g2_buf_1``), is placed at x = 913.44 um,
under that stripe, one row below the marker, and its scan enable loads lie to the north, so
the router has no free Metal2 track to leave the pin northwards. Rerouting alone does not help;
the next step is to move that buffer clear of the stripe in the ECO (or keep repair buffers'
output pins out from under the stripes' via stacks), then route the net again.
