clock_trunk: the planned two-branch trunk, at the frozen outline
==================================================================

This run took the frozen RTL (commit efec72f, with the integrator's program
fetch register and the port registers on enables) through ``make cts`` at
commit 72c2c59. Placement on the 2,025 x 1,350 um outline ended at +0.123 ns
of setup slack with ideal clocks (``build/flow/reports/place_func.txt``)::

    place, mode func, slow corner, placement parasitics
    wns max 0.000
    worst slack max 0.123
    Design area 1529615 um^2 60% utilization.

The clock tree stage now builds the trunk (``flow/clock_trunk.tcl``) before
OpenROAD's tree builder: sg13g2_buf_16 stages every 400 um from the
core_clk pin, north through the west channel and east along band A to the
centre of band A's sinks, and east above the point buffer row to the centre
of band B's sinks. The builder then walks down through the trunk and builds
below each root. Four things came out of the trials that led to it. Each
trial ran the stage's tree commands on the placed database in a scratch
script, without the timing repair that follows, and measured the result
with ``scripts/clock_report.tcl``.

1. Two trunk buffers at the same spot beside the pin made the builder treat
   them as one sink (``Clock net "core_clk" ... Sinks 1``). The east branch
   lost its input, and only 828 of 6,234 core_clk registers were clocked.
   The two branches now start 20 um apart.
2. The builder buffers the pin's net again (``clkbuf_0_core_clk`` and one
   buffer for each branch), which cost about 0.3 ns before the trunk. The
   stage now takes those buffers out after the tree is built
   (``trunk_bypass``) and keeps the builder's delay buffers, which balance
   one branch against the other.
3. The builder leaves up to 32 loads on some nets of the gated trees, over
   the kit's fanout limit of 8. Such a net's buffer is now copied onto the
   same input net for every further 8 loads.
4. The SRAM clock pins are taken off the tree and put back after it. They
   had been put on the leaf nets of their capture registers, which now lie
   behind clock gates, so the SRAMs would have been written only while the
   read side was enabled. Each pin now goes on a net of the same gating as
   in the RTL (none, for every SRAM here), choosing the net whose arrival
   is nearest its capture registers' mean.

.. list-table:: Trials on the placed database, slow corner, placement parasitics
   :header-rows: 1

   * - Tree
     - Buffer distance (um)
     - Insertion (ns)
     - Skew (ns)
     - Clock nets over 8 loads
   * - stock, root at the pin
     - 200
     - 3.008
     - 0.586
     - 10
   * - stock, root at the pin
     - 400
     - 2.864
     - 0.568
     - 15
   * - trunk, pin's net buffered by the builder
     - 200
     - 3.310
     - 0.456
     - not counted
   * - trunk with ``trunk_bypass``
     - 200
     - 3.039
     - 0.456
     - 11
   * - trunk with ``trunk_bypass``
     - 400
     - 2.874
     - 0.413
     - 16
   * - as above, nets split to 8 loads
     - 400
     - 3.007
     - 0.526
     - 0

Splitting the nets costs about 0.13 ns, since most of them are driven from
a clock gate, whose single drive strength (sg13g2_slgcp_1) then sees two to
four buffer inputs. The committed stage is the last row. After the tree,
setup repair and hold repair (892 hold buffers, mostly on the SRAM write
inputs at the fast corner, whose worst was -0.780 ns at
``quat_even/A_DIN[30]``) the log reads::

    Design area 1621342 um^2 63% utilization.
    wns max -0.024
    worst slack min 0.031

and ``make clock-report`` on the clock-tree database::

    FAIL core_clk insertion delay                       2.987 ns (limit 2.7)
    PASS core_clk skew                                  0.535 ns (limit 0.6)
    PASS core_clk registers at inputs, from the mean (374)   0.153 ns (limit 0.3)
    PASS core_clk registers at outputs, from the mean (100)   0.031 ns (limit 0.3)
    PASS ring_clk registers at inputs, from the mean (385)   0.074 ns (limit 0.3)
    FAIL bracket window local skew (384)                0.167 ns (limit 0.05)
    FAIL u_pose_ring/quat_odd/macro/A_CLK to its flops (64)   0.205 ns (limit 0.1)
    FAIL u_pose_ring/trans_odd/macro/A_CLK to its flops (64)   0.256 ns (limit 0.1)

The port registers now meet their 0.3 ns, which failed on the stock tree
(0.783 and 0.717 ns) while clock gates sat on the port paths. Insertion
delay still misses. The builder balances the ungated registers against the
gated ones by delay buffers at the top of each root's register tree: on
the global route, 11 to 13 sg13g2_buf_16 in a row (about 1.1 ns) follow
each trunk branch. The longest path is therefore the gated one: trunk
(0.5 to 0.9 ns), the builder's tree to the gate, the gate (0.3 to 0.5 ns,
from its weak output driving a long wire) and three to five levels below
it. The SRAM pins of the pose ring are early against their gated capture
registers by the same gate and subtree, and the bracket window's eight
entries hang under eight gates of their own. Not tried: a shallower gated
tree (larger clusters below each gate) or gates placed at their subtree's
centre.

The same database then went through the route stage. The first global
route had no overflow but read -2.750 ns, at a transform gate driving
0.36 pF with a 5.3 ns slew on a net that the route took round the middle
SRAM pair. repair_design and repair_timing on the global route's
parasitics reached -0.498 ns. Routed again from scratch, the repaired block
read -2.793 ns (hold -0.548 ns); repaired inside an incremental route, it
read -1.687 ns, TNS -137 ns, hold -0.386 ns, which stopped the stage at its
floor of -0.6 ns. The worst endpoints were all in the integrator's post
stage. Its pose registers lay by the SRAMs in band A (y = 994 to 1,145 um)
and its accumulator in band B (y about 536 um), so the sum's nets detour
through the west channel. That led to the integrator's write-back register
in the frozen RTL (5a70469).

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree (clock_tree, planning outline)
     - Trunk (this run)
   * - insertion / skew (ns)
     - 2.891 / 0.477
     - 2.987 / 0.535
   * - port registers, worst from the mean (ns)
     - 0.783
     - 0.153
   * - WNS / hold after repair (ns)
     - -0.584 / +0.081
     - -0.024 / +0.031
   * - design area (um2)
     - 1,642,485 (69%)
     - 1,621,342 (63%)
