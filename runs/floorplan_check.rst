.. ----------------------------------------------------------------------------
.. floorplan_check.rst
.. The floorplan check on a good and a damaged placement
.. ----------------------------------------------------------------------------

=====================================
Floorplan Check on a Damaged Layout
=====================================

1 Run
=====

``scripts/check_floorplan.py`` was run on the detailed placement of run 3
and on a copy of it in which glyph bank 0 was turned to R0, its
orientation in the kit's view, instead of R180. The copy was written by a
short OpenDB script that set the instance's orientation and saved the
database. Nothing else was changed.

2 Result
========

The good placement passed and the damaged one failed with six faults, of
which the lines below are the check's own.

.. code-block:: text

   check_floorplan: FAIL u_cache.g_bank\[0\].u_bank.u_sram is not flush with the top of the core
   check_floorplan: FAIL u_cache.g_bank\[0\].u_bank.u_sram turns its read port away from the channel
   check_floorplan: FAIL u_cache.g_bank\[0\].u_bank.u_sram turns its read address away from the west
   check_floorplan: FAIL north and south banks of a column are not aligned
   check_floorplan: 6 faults in /tmp/dp_bad.odb

   check_floorplan: fetch region 8656 walker and fetch cells, 21.2% full, densest 50 um window 78.4%
   check_floorplan: PASS /tmp/dp_probe.odb

3 Notes
=======

The check holds the fetch region's overall density below 60%, which the
placement meets at 21%. The densest 50 um window in the region reached 78%,
so the region is not yet below 60% everywhere, and the ECO room that the plan
asks for is open until the window figure is held too.

Global placement fences a region by its bounding box, so a region drawn as
several boxes leaves cells between them. Run 5 placed the region as three
boxes, and the check failed it with 699 walker and fetch cells outside them.
The region is one box again.
