.. ===========================================================================
.. lane_slice_01_grid.rst : run ls-01, VSS grid cut off after resizing
.. ===========================================================================

===========================================
Run ls-01: VSS grid cut off west of u_table
===========================================

1. Failure
==========

With DESKEW_DEPTH at 64 the netlist grew to 13,519 cells, and the floorplan
sized the core again to 1071.84 by 710.64 um (55.97 % utilization). The
power grid stage then stopped on the VSS net.

::

   [WARNING PSM-0039] Unconnected instance u_table.u_mem/VSS! at location (175.635um, 363.300um).
   [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with 0 cell and 1 block pins.
     The largest: (4.800, 0.000) - (279.360, 725.760) um
   [ERROR PSM-0069] Check connectivity failed on VSS.

2. Diagnosis
============

The rows west of u_table and south and north of it join the rest of the
grid only through the row channel between the table's halo and the ring
banks' halo. A Metal1 rail reaches the TopMetal1 straps only where a strap
of its own net crosses it. The new outline put the ring banks at x = 291.78
um, so the channel ran from 247.0 to 279.8 um. It held the VDD strap at
259.8 um but no VSS strap (those lie at 229.8 and 289.8 um), so the west VSS
rails and the table's VSS bars formed an island.

3. Fix
======

The table placement in ``flow/lane_slice/floorplan.tcl`` now checks the
channel and moves the table west, one strap place at a time, until the
channel holds a whole VDD strap and a whole VSS strap. The check runs in
every pass of the outline search, so a later change of the outline keeps
the grid joined.

The table below compares the floorplan before and after the fix.

.. table::

   ====================  ===========  ===========
   Figure                Before       After
   ====================  ===========  ===========
   u_table x (um)        116.245      96.965
   rail channel (um)     247.0-279.8  227.8-279.7
   straps in channel     VDD          VDD, VSS
   grid check            PSM-0069     connected
   utilization           55.97 %      55.97 %
   ====================  ===========  ===========
