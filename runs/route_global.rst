route_global: global route of the clock-tree database, stopped before detailed routing
======================================================================================

The route stage (``flow/route.tcl``) took the database of clock_tree. It
routes signals on Metal1 to Metal5 and clocks on Metal2 to Metal5, with the
layer adjustments of the congestion runs (0.65, 0.5, 0.15 and 0.15 on
Metal2 to Metal5) and 0.9 on Metal1, which is left to pin access. The
global route met every layer without overflow in 73 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal1           14795          4154           28.08%             0 /  0 /  0
    Metal2          160012         91220           57.01%             0 /  0 /  0
    Metal3          281510        155896           55.38%             0 /  0 /  0
    Metal4          397010         81493           20.53%             0 /  0 /  0
    Metal5          478241        118142           24.70%             0 /  0 /  0
    Total          1331568        450905           33.86%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4276454 um
    [INFO GRT-0014] Routed nets: 57982

Setup on the global route's parasitics read 1.05 ns worse than on the
placement estimate of the same database (-1.637 against -0.584 ns), with
651 failing endpoints. Setup repair on those parasitics reached -1.05 ns,
and hold repair at the fast corner then added 125 buffers::

       0* |   0 |   0 |   0 |  0 |   0 |  +0.0% | -1.637 | -69.3 | -232.7 | 651 | u_integrator/operand_b\[5\]$_DFF_P_/D
    final |  36 | 313 | 216 |  0 | 128 |  +0.2% | -1.048 |  -7.4 |  -14.6 |  66 | u_integrator/operand_a\[26\]$_DFF_P_/D
    final |   1 | 125 |   0 | +0.2% |  0.051 |  0.000 | u_bracket_search/count_late[0]$_DFF_PN0_/SCD

Legalizing the repaired cells moved some of them up to 320 um. The first
version of the stage repaired inside an incremental global route, and its
closing ``global_route -end_incremental`` had not ended after 17 minutes,
so the run was stopped. The stage now routes the block again from scratch
after legalization. That route overflowed and the stage stopped::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal1           14731          4142           28.12%             1 /  0 /  1
    Metal2          160012         88314           55.19%             0 /  1 / 32
    Metal3          281510        163489           58.08%             2 /  0 / 40
    Metal4          397010         94477           23.80%             0 /  2 / 119
    Metal5          478241        145143           30.35%             2 /  0 / 80
    Total          1331504        495565           37.22%             5 /  3 / 272
    [INFO GRT-0018] Total wirelength: 4698482 um
    [ERROR GRT-0116] Global routing finished with congestion.

The wire length grew by 10% (4,276,454 to 4,698,482 um) for 341 new
buffers, so the long moves of the legalizer, not the buffers, are the
likely cause. The same moves appeared at every legalization after repair
in this block (up to 360 um after hold repair in the clock tree stage), at
69% utilization with the SRAMs. Even without the overflow, the setup floor
of -0.3 ns would have stopped the stage before detailed routing.

The binding paths are the integrator's multiplier operands
(``u_integrator/operand_a``), about 7 ns of logic from ``u_integrator/step``
through the operand select, which have held the worst slack since
placement. The transform generator no longer appears among the worst
paths.

The very first attempt of this stage compared the slack against the floor
in the timer's own units (seconds), so the check passed at -1.637 ns and
the run went on to antenna repair (134 violations, 76 jumpers, 99 diodes)
before it was stopped. The check now converts to nanoseconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (placement estimate)
     - First global route
     - After repair, routed again
   * - WNS / TNS (ns)
     - -0.584 / -5.431
     - -1.637 / -232.7
     - -1.048 / -14.6 (repair log)
   * - failing endpoints
     - not recorded
     - 651
     - 66
   * - overflow
     - not routed
     - 0
     - 272
   * - wire length (um)
     - not routed
     - 4,276,454
     - 4,698,482

Not run: detailed routing, fill, DRC, antenna check on routed wires,
extraction and the GDS. The GDS script (``scripts/stream_gds.sh``) was run
once on a DEF of the clock-tree database to check the streaming itself.
KLayout then reported eight empty cells from the SRAM GDS (for example
``RM_IHPSG13_1P_BITKIT_16x2_EDGE_TB``), which are empty in the kit's own
file and are allowed by name. The pins are streamed through the platform's
layer map, as purpose PIN on datatype 2 of each metal.
