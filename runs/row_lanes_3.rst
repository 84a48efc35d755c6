row_lanes_3: the first full RTL does not fit the planning core
==============================================================

The first synthesis of the complete RTL, at ROW_LANES = 3, gave 61,345 cells
and 1,560,468 um2 with the SRAMs, against about 32,000 cells planned. After
scan replacement and timing-driven global placement::

    [INFO GPL-1002] Placed Cell Area            1094825.8483
    [INFO GPL-1003] Available Free Area         1203672.9600
    [INFO GPL-1004] Minimum Feasible Density        0.9100 (cell_area / free_area)
    [INFO GPL-1014] Final placement area: 1182257.90 (+7.99%)
    [ERROR DPL-0036] Detailed placement failed.

The detailed placer named 103 cells that it could not place. The floorplan
check measured 74.8% of the core for cells and macros, against the ceiling of
70% and the starting target of 53%.

The lane count is the design's sizing parameter. The RTL was then set to
ROW_LANES = 1 (commit ac2dbe4), which the next run places.

.. list-table::
   :header-rows: 1

   * - ROW_LANES
     - Cells at synthesis
     - Area with SRAMs (um2)
     - Legal placement
   * - 3
     - 61,345
     - 1,560,468
     - failed, 103 cells
   * - 1
     - 43,128
     - 1,361,434
     - passed
