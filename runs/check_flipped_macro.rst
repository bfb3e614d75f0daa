Floorplan check: a flipped RAM
==============================

``flow/check_floorplan.tcl`` holds a placed database to the floorplan and scan
targets. To see it fail, a copy of the stitched database was made with the slot
RAM P3 (``u_slot3/u_slot_ram/u_macro``) mirrored in place, so that its pins face
east, away from unit 0:

.. code-block:: tcl

   set inst [[ord::get_db_block] findInst {u_slot3\/u_slot_ram\/u_macro}]
   set box [$inst getBBox]
   $inst setPlacementStatus PLACED
   $inst setOrient MY
   $inst setLocation [$box xMin] [$box yMin]
   $inst setPlacementStatus FIRM
   write_db /tmp/flipped.odb

The check on the copy exits with status 1:

.. code-block:: text

   check: FAIL u_slot3/u_slot_ram/u_macro column 1 south, MY, pins face east, channel 12.01 um: pins must face west
   check: 1 failed

On the unchanged database every item passes (``check: all passed``). The check
finds the pin edge from the position of the RAM's ``rd_out[0]`` pin, not from the
orientation, so a RAM placed with the right orientation but the wrong origin
fails too.

A first version of the check found the columns by exact x position. The flipped
copy, then made with ``setOrient`` alone, moved the RAM by its own width and the
check reported nine RAMs in the wrong column. Columns are now found by their
centres within half a RAM width.
