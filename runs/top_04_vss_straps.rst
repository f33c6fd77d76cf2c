.. ---------------------------------------------------------------------------
.. top_04_vss_straps.rst
.. VSS straps centred on the bumps
.. ---------------------------------------------------------------------------

===============================
VSS Straps Centred on the Bumps
===============================

1. Change
=========

The mesh pairs were shifted so that every VSS strap is centred on a multiple
of 6.25 um from the die origin and its VDD partner lies 3 um further on.
Each VSS pad now covers three straps and each VDD pad two. Global routing
ended without overflow and detailed routing closed with no fault. The final
stage met setup (+53.4 ps at the slow corner) and hold (+6.8 ps at the fast
corner).

2. Figures
==========

The following table gives the drop at the typical corner for each mesh,
with the same power and the same feed points (three points 6 um apart on
every strap under a pad).

.. table:: Static drop of the top mesh

   ============================== ======== ======== ========== ========
   Mesh                           VDD (%)  VSS (%)  GRT        DRC
                                                    overflow
   ============================== ======== ======== ========== ========
   1.6 um at 21.6 um              13.3     19.9     0          0
   2.0 um at 6.25 um, full stacks not read not read 3          0
   2.0 um, stacks of four         1.21     3.33     0          0
   2.0 um, VSS straps centred     1.11     1.35     0          0
   ============================== ======== ======== ========== ========

The first row was read on banks of the earlier outline. The drop of the
last row does not depend on the bank power within the estimate's range (26
to 41 mW a bank gives the same VSS figure), because it is set at the apply
engine. These figures rest on the power estimate and the typical-only SRAM
library, so they are estimates. The sign-off command's IR check was not run,
because it needs the power run on the final netlist.
