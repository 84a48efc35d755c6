rtl_check: registers proved against the RTL after synthesis
============================================================

The sign-off command's ``rtl`` check compares a netlist with the RTL
register by register, each from matching start states. On the routed block
of final_signoff it failed with 101 of 6,862 registers unproved and 24 RTL
registers without a partner. Run on the synthesized database of the same
build (``signoff run ... --only rtl,equiv -D stage=synth``), it gave the
same 161 points, so the cause lay in synthesis and not in the back end::

    OPEN  rtl          5 of 6 items passed, 91 s
            fail registers: 101 of 6862 registers' next states differ from the RTL:
            u_transform.g_multiplier[0].multiplicand[0], ...
            note: 24 registers of the RTL have no partner: u_transform.g_multiplier[0].rows[32],
            u_integrator.rows_sum[65], ...

Cause
-----

No point was a real difference in how the RTL was read. Every one came from
a register that ORFS's synthesis script merged, dropped or re-encoded. The
datapath registers have no reset, so Yosys takes their start value as a
don't-care and may merge or drop them. A netlist built that way matches the
RTL only after the first load, while the check starts both designs from the
same arbitrary state. The netlist lines below are from the synthesized
netlist of final_signoff's build. The Yosys lines are from a verbose run of
ORFS's steps on the same input, since ORFS's own log leaves them out.

.. list-table::
   :header-rows: 1

   * - Points
     - What synthesis did
     - Seen in the netlist or the Yosys log
   * - ``u_transform`` ``g_multiplier[0].multiplicand[15:0]`` and
       ``g_multiplier[1].multiplicand[16:0]``, differ (33)
     - The fsm pass took the operand source tags ``issue_a1``,
       ``issue_a2`` and ``issue_b2`` for state machines and recoded them
       one-hot. Equal one-hot bits of different tags were then merged, and
       the flops kept names of the binary bits, with other meanings.
     - ``Recoding FSM `$fsm$\issue_a1$3082' ... one-hot``, then
       ``\issue_a2[2]$_DFF_PN0_ (... .Q(\issue_a1[2] ))`` and
       ``\issue_a2[4]$_DFF_PN0_ (... .Q(\issue_a1[3] ))``, although the
       RTL's ``issue_a1`` has three bits
   * - ``g_multiplier[0].multiplier[16:0]``, unmatched (17), with
       ``issue_b1[2:0]`` only in the RTL
     - ``issue_b1`` always equals ``issue_b2``, since every step selects the
       same second operand for both multipliers. It was merged into
       ``issue_b2`` and then recoded with it.
     - no ``issue_b1`` flop, and ``\issue_b2[1]$_DFF_PN0_ (... .Q(\issue_a2[1] ))``
   * - ``u_integrator.accumulator[66:50]``, unmatched (17), with
       ``rows_sum[66:50]`` only in the RTL
     - The constant row of the Booth tree makes ``tree_sum[66:50]`` all
       ones, so these ``rows_sum`` bits were tied high in place of their
       flops.
     - ``Setting constant 1-bit at position 51 on $driver$rows_sum ($dff)``
       and so on to 66. The netlist's highest ``rows_sum`` flop is bit 49.
   * - ``g_multiplier[0].rows[31:16]`` and ``rows[66:51]`` (32),
       ``product_a[33:32]`` (2), unmatched, with
       ``g_multiplier[0].multiplicand[16]`` and ``rows[33:32]``,
       ``rows[67]`` only in the RTL
     - ``operand_a1[16]`` loads a copy of bit 15, because every source of
       the first multiplicand is sign-extended. The two flops were merged,
       and three bits of the carry-save rows were dropped with it.
     - now kept: ``\g_multiplier[0].multiplicand[16]$_DFF_P_ (.CLK(operand_clk),
       .D(\select_a1[15] ), ...)``
   * - ``u_integrator.instruction`` (13 bits),
       ``g_lane[0].u_lane.sum_rows`` (14), ``u_cloud_egress``
       ``g_store[*].entry[95:93]`` (9), undecided
     - Not traced one by one. Near them, registers were merged with a twin
       of the same reset and input, such as ``instruction[7]`` into
       ``instruction[28]`` and the rotation array's ``point_load`` into
       ``flight_valid[2]``. All 36 were proved once nothing was merged.
     - ``\instruction[7]$_DFF_PN0_ (... .Q(\instruction[28] ))``

The name of a register's output net also follows Yosys's choice among its
aliases. ``operand_a1`` leaves synthesis as ``g_multiplier[0].multiplicand``,
because the multiplier reads it through that wire. The check pairs such
registers by the same names, so this alone failed nothing.

Fix
---

Synthesis now runs our own script, ``flow/synth.tcl``, which ORFS takes as
``SYNTH_SCRIPT``. It is the sequence that ORFS runs for our configuration
(coarse synthesis by unit, hierarchy kept above 400 gate equivalents,
flattening of the rest, fine synthesis, then the kit's flip-flops, ABC and
ties), with three changes:

1. ``opt``, ``opt_expr`` and ``wreduce`` run with ``-keepdc``, so no
   register is merged with another or replaced by a constant on the
   strength of its undefined start value.
2. There is no fsm pass, so state registers keep their RTL encoding. A
   trial that kept the pass next to ``-keepdc`` crashed Yosys 0.69 in
   fsm_extract (signal 11).
3. Registers are named from the wires they drive before aliases are
   purged, as before, and then every flip-flop that is still unnamed takes
   the name of its output bit (``splitnets; rename -wire t:*DFF*``) before
   ``dfflibmap``. In a trial without this step the top bit of the
   integrator's ``inverse`` came out as ``_17608_``, driving
   ``pw_stamp[47]``.

A trial of the script without ``-keepdc`` (fsm pass still removed) cleared
82 of the 101 failing points. It left ``accumulator[66:50]`` and
``product_a[33:32]`` unmatched and the 36 undecided, from the constant and
merged bits. No ``[[retimed]]`` entry was needed, and the RTL is
unchanged.

Results
-------

``make synth`` (NUM_CORES=4) and then ``signoff run
signoff/tridacna_dsk.toml --only rtl,equiv -D stage=synth -j 4 --out
build/signoff-rtl``::

    PASS  equiv        6 of 6 items passed, 11 s
    FAIL  rtl          6 of 7 items passed, 35 s
            fail pending/*: nothing fails under the pending row tridacna_dsk:rtl: remove the row

    pass 6854 of 6854 registers' next states proved equal to the RTL
    pass 6854 of 6854 registers' clocks and edges proved equal to the RTL
    pass 6854 of 6854 registers' resets and sets proved equal to the RTL
    pass 2180 of 2180 macro inputs proved equal to the RTL

The same check on the routed database of this synthesis (``make
build/flow/routed.odb``, NUM_CORES=4, 38 minutes, then ``-D stage=routed``)
passes, with scan, the clock tree and the route stage's repairs in the
netlist::

    PASS  equiv        6 of 6 items passed, 14 s
    PASS  rtl          6 of 6 items passed, 32 s

The gate-level runs of the bench on the new synthesized netlist also pass
(``--only gatesim -D stage=synth``, 24 of 24 items, 58 s).

The pending row for ``rtl`` is removed, since nothing fails under it on
either database. The final database, after the timing ECO, was not rebuilt
and has not been checked.

.. list-table::
   :header-rows: 1

   * - Figure
     - ORFS script (final_signoff's synthesis)
     - no fsm pass, without ``-keepdc``
     - ``flow/synth.tcl``
   * - rtl points not proved
     - 101 failing, 36 undecided
     - 19 failing, 36 undecided
     - 0
   * - RTL registers without a partner
     - 24
     - 19
     - 0
   * - Cells (``synth_stat``)
     - 41,648
     - 41,705
     - 42,334
   * - Area (``synth_stat``, um2)
     - 1,356,284
     - 1,356,430
     - 1,362,760
   * - Sign-off ``size``: synth_cells, logic cells, registers
     - 41,640, 39,007, 6,799
     - not run
     - 42,326, 39,769, 6,854
   * - Worst setup slack at legal placement, func (ns)
     - 0.248
     - not run
     - 0.140
   * - Worst setup slack at legal placement, shift (ns)
     - 3.050
     - not run
     - 2.982
   * - Routed, before the ECO: WNS, TNS (ns)
     - -0.950, -7.094
     - not run
     - -0.292, -5.298
   * - Routed, before the ECO: worst hold slack (ns)
     - -0.166
     - not run
     - -0.843
   * - Routed design area (um2)
     - 1,628,059 (64%)
     - not run
     - 1,637,806 (64%)

The price is 686 cells and 6,476 um2 (0.5%), nearly all in the integrator
(+358 cells) and the transform generator (+332), where the kept
``rows_sum`` bits and the first multiplicand's sign bit now feed real
adder logic. The size check passes at 39,769 logic cells against its
96,000. At the fixed outline the synthesized block fills 53.2% of the core
instead of 53.0%, and ``make check-floorplan CHECK_STAGE=place`` passes
every target on the placed database, the starting utilization among them
(53% with a tolerance of 2 points) and 6,854 scan flops on the chains.

Both placements meet setup with placement parasitics and ideal clocks, and
their worst path is the same, ``u_integrator/instruction[27]`` to
``u_integrator/operand_a[30]``. The baseline figures come from
``flow/report.tcl`` on the placed database of final_signoff's build, whose
flow differs from this one only in synthesis. The routed figures are the
route stage's own closing report (extracted, slow corner), from
``build/flow/logs/routed.log`` of each build.

Setup after routing came out better, and hold worse. The route stage's hold
repair started at -1.468 ns on scan-data pins of the integrator's
``g_quaternion[2].attitude_value`` registers and stopped at -1.000 ns with
17 buffers (``RSZ-0064 Unable to repair all hold checks within margin``),
where final_signoff's build started at -0.151 ns and closed with 176. A
separate timing run on the routed database (extracted again, both corners)
gives -0.658 ns rather than the stage's -0.843 ns, and puts the worst hold
paths at the timestamp SRAMs' data pins, from ``u_integrator/sample``
(``u_pose_ring/stamp_even/macro/A_DIN[26]``). That is the same family as
final_signoff's remaining fast-corner miss. The timing ECO stage, which
repairs hold again, was not run, so whether it closes these is open.
