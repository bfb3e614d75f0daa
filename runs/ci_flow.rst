CI flow
=======

``make ci-flow`` builds the cell list, synthesis, floorplan, scan flops, power
grid, global placement and scan chains in ``build/ci``, runs the floorplan and
scan check on the stitched database, and then ``signoff run --early`` on it. The
first run from an empty folder took 5 min 37 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Cell list
     - 1 s
   * - Synthesis
     - 74 s
   * - Floorplan
     - 16 s
   * - Scan flop swap
     - 10 s
   * - Power grid
     - 80 s
   * - Global placement for wirelength
     - 41 s
   * - Scan stitching
     - 15 s
   * - Floorplan and scan check
     - 3 s
   * - Early sign-off
     - about 95 s

The early sign-off ended with:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 9 s
   PASS  exceptions   3 of 3 items passed, 90 s
   PASS  constrained  19 of 19 items passed, 90 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  sdc          20 of 20 items passed, 92 s
   SIGNOFF PARTIAL mds (not signed off): 5 passed; ...

Gates
-----

Each stage stops the build on the faults that CI must catch:

.. list-table::
   :header-rows: 1

   * - Fault
     - Where it stops
     - Seen to fail
   * - A constraint that matches nothing
     - every stage reads the SDC through ``read_constraints``, which stops on
       any warning
     - the functional SDC with a false path to
       ``u_unit0/no_such_register/D``:
       ``constraints: /tmp/unmatched.sdc does not read cleanly``
   * - An unconstrained endpoint or a port without a delay
     - ``check_setup`` in the floorplan and after scan stitching
     - the functional SDC without the engine input delays:
       ``There are 728 input ports missing set_input_delay``,
       ``There are 704 unconstrained endpoints``
   * - An illegal RAM (outside the core, off the site grid, overlapping)
     - ``flow/check_floorplan.tcl``
     - see `check_flipped_macro.rst <check_flipped_macro.rst>`_ for the
       orientation; placement faults were not planted
   * - An unconnected supply pin
     - the power grid stage, by ``check_power_grid`` on each net and a
       search for supply pins on no net
     - `pdn_stacked_vias.rst <pdn_stacked_vias.rst>`_ (PSM-0069)

Global placement for wirelength alone keeps CI short. The timing-driven
placement of ``make place`` takes about a quarter hour on the same design and
is left to the full flow.
