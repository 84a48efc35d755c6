clock_tree: stock tree under the fanout limit, repair after the tree
====================================================================

The clock tree stage (``flow/cts.tcl``) took the placed database of
place_repair and built the tree with OpenROAD's builder. The planned trunk
is not built. The plan has two branches from the core_clk pin at the
south-west corner, one north through the west channel to a root in band A
and one east to band B. This run uses the builder's own topology from the
pin instead, so the figures below belong to the stock tree.

Settings and what they gained, each on the same placed database:

.. list-table::
   :header-rows: 1

   * - Builder flags
     - Latency, both corners (ns)
     - Result
   * - clusters of 8, 60 um diameter, 100 um buffer distance
     - 0.43 to 3.69
     - kept for nothing
   * - clusters of 8, 100 um, 200 um, ``-balance_levels``
     - 0.43 to 3.09
     - kept for nothing
   * - as above with ``-buf_list {sg13g2_buf_8 sg13g2_buf_16}``
     - 1.02 to 2.66
     - committed

Dummy loads stop the builder with ``[ERROR CTS-0118] No phyiscal master
cell found for dummy cell sg13g2_inv_8``, so the tree is built with
``-dont_use_dummy_load``. The ten SRAM clock pins are taken off the net
before the tree and put back on the leaf net of the registers that capture
their read data, or for a write port, of the registers that launch its
address. Where that leaf already drives eight sinks, the pin gets a copy of
the leaf's buffer on the same parent net. Two copies were made, one each
for the write ports of the point buffer.

After the tree the SDC is read again with ``clock_tree_built`` set, so the
port budgets count from the mean arrival. The first attempt showed
WNS -2.50 ns over 3,979 endpoints, nearly all at the SCE pins of
scan_en's 6,500-flop fanout, which the flow SDC timed at 7.143 ns although
no sign-off mode does (shift runs at 40 ns, and func holds scan_en low).
The flow SDC now drops setup from scan_en and scan_mode and keeps their
hold. Setup after the tree then read::

    tns max -48.564
    wns max -0.515
    worst slack min -0.654

Setup repair brought this to -0.185 ns. Hold repair at the fast corner
then added 1,006 buffers, and legalizing them moved cells up to 360 um,
which put the integrator's ``operand_a`` paths back to -1.572 ns. A last
pass that only sizes and swaps pins ended at::

    Design area 1642485 um^2 69% utilization.
    tns max -5.431
    wns max -0.584
    worst slack max -0.584
    worst slack min 0.081

Clock figures from ``make clock-report`` (``scripts/clock_report.tcl``,
slow corner, placement parasitics, func mode):

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured (ns)
     - Limit (ns)
     - Verdict
   * - core_clk insertion delay
     - 2.891
     - 2.7
     - FAIL
   * - core_clk skew (2.414 to 2.891)
     - 0.477
     - 0.6
     - PASS
   * - ring_clk insertion delay, skew
     - 1.296, 0.077
     - 2.7, 0.6
     - PASS
   * - core_clk registers at inputs, from the mean
     - 0.783 (``u_integrator/u_sample_gate.gate``)
     - 0.3
     - FAIL
   * - core_clk registers at outputs, from the mean
     - 0.160
     - 0.3
     - PASS
   * - ring_clk registers at inputs, from the mean
     - 0.717 (``u_register_ring/u_apply_hold_gate.gate``)
     - 0.3
     - FAIL
   * - ring_clk registers at outputs, from the mean
     - 0.031
     - 0.3
     - PASS
   * - bracket window local skew (384 flops)
     - 0.180
     - 0.05
     - FAIL
   * - SRAM clock pins against their flops, worst
     - 0.131 (``points_lo`` A_CLK)
     - 0.1
     - FAIL

The 0.1 ns limit for the SRAM clock pins is the script's own, since the
specification gives none. The input-side misses are clock gates whose
enable comes from a port. A gate sits one level up the tree from its
registers and is clocked about 0.8 ns before them. The bracket window's
eight entries hang under eight clock gates, each with its own subtree, so
their flops do not share leaves. Both need the planned tree or a tree
built per gate group, and neither was tried here.

With ``CLOCK_SKEW_LIMIT=0`` the script failed core_clk and ring_clk skew
as well (``clock report: 7 FAIL``, exit 1), and with a stage that has no
database it stopped with ``[ERROR ORD-0007]`` and exit 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (ideal clocks)
     - After tree and repair
   * - WNS / TNS, slow corner (ns)
     - -0.013 / -0.013
     - -0.584 / -5.431
   * - worst hold, both corners (ns)
     - -0.389
     - 0.081
   * - design area (um2)
     - 1,546,086 (65%)
     - 1,642,485 (69%)

Not checked here: timing in the sign-off modes after the tree (the stage
times the flow SDC, with scan_en free), and clock slew.
