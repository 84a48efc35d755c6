channel_blockages: density-limited channels
===========================================

The row-end channels (80 um on the west, about 210 um on the east) first had
placement blockages with a 40% density limit. Global placement put cells of
the transform generator into the east channel, and the detailed placer then
failed::

    [INFO DPL-0034] Detailed placement failed on the following 343 instances:
    [ERROR DPL-0036] Detailed placement failed.

Of those instances, the 342 that already stood in the globally placed
database all lay between x = 1750 and 1950 um and y = 950 and 1200 um,
inside the east channel. With soft blockages over both channels the
same netlist placed legally. Global placement then leaves the channels to
the wires, and legalization may still put cells there.

.. list-table::
   :header-rows: 1

   * - Channel blockage
     - Legal placement
   * - 40% density limit
     - failed, 343 cells
   * - soft
     - passed

The run used stand-ins for the units that were not written yet, so its
timing and area are not recorded.
