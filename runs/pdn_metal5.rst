pdn_metal5: Metal5 straps over the rows
=======================================

The first power grid had Metal5 straps (1.6 um every 75.6 um) over the
standard-cell rows besides the TopMetal1 straps, with the Metal1 rails joined
to TopMetal1. pdngen could not join the rails within about two rows of each
Metal5 strap and stopped::

    [WARNING PDN-0178] Remaining channel (24.9600, 207.6800) - (1924.8000, 227.0200) on Metal1 for nets: VSS, VDD
    [WARNING PDN-0178] Remaining channel (24.9600, 283.2800) - (1924.8000, 302.6200) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

Centring the straps on rails of their own net, moving them half a row, and
narrowing them to 0.8 um each left the same channels (25 to 48 of them) around
every strap. Without the Metal5 straps over the rows the grid was built and
both nets passed ``check_power_grid``::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

We therefore keep Metal5 for the ring and for the macro grids that cross the
SRAMs' Metal4 supply pins, and the rows take their supply from TopMetal1
alone.

The grid check then failed once more on small Metal1 shapes of VDD over the
point buffer (PSM-0038, then PSM-0069). Before global placement the only cells
that stand there are the tie cells that ``repair_tie_fanout`` puts next to
the SRAM pins. With every standard cell left unplaced at the end of the
floorplan, the check passes at the power-grid stage.

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - Metal1, Metal5 and TopMetal1 straps in the core
     - PDN-0179, 25 to 48 channels
   * - Metal1 and TopMetal1 in the core, Metal5 over the SRAMs and in the ring
     - built, both nets connected

Not checked yet: static IR drop of this grid, which needs the routed block
and the workload's power.
