handoff_trial: the views of final_signoff's block, used as the SoC uses them
=============================================================================

The views came from the routed block of final_signoff (commit c843019):
its final database, DEF and GDS, and the timing of its sign-off run. The
flow of that commit writes one SPEF at nominal capacitance, while the views
now take the final stage's two sign-off SPEFs. These were made from the
same final database the way sign-off makes them: one extraction with the
kit's OpenRCX rules and per-cut via resistances, written with ``*C_UNIT
1.12 PF`` for the slow corner and ``*C_UNIT 0.88 PF`` for the fast one. The
total wire capacitance came out at 506.061 pF, the same as sign-off's
typical extraction, and every net name matches the database. The body of
that SPEF is byte for byte the one the flow extracts at nominal, because
the kit's rules file is the flow's and the per-cut resistances changed no
value. ``make handoff-trial NUM_CORES=4`` then built the views and ran the
trial in 2.5 minutes, with the final database marked as up to date (``-o``).

The views before and after
--------------------------

``scripts/check_views.py`` checks each view against what the SoC needs. On
the views of final_signoff it failed seven of ten checks (this is its
bad-input test too)::

    FAIL netlists: 2 faults, such as the timing netlist holds filler cells
    FAIL lef: 770 faults, such as core_clk has no ANTENNAPARTIALMETALAREA
    FAIL liberty slow: 5 faults, such as the cell area is not the outline
    FAIL spef slow: 1 faults, such as *C_UNIT is 1 PF, not 1.12 PF
    FAIL sdc func: 4 faults, such as the SDC sources another file
    check_views: failed: netlists, lef, liberty slow, liberty fast, spef slow, sdc func, sdc shift

On the views rebuilt by ``flow/views.tcl`` every check passes. With the
new LEF damaged, ring_clk moved 5 um in from the edge and the Metal5
obstruction cut at y = 1000 um, the check failed as it must::

    FAIL lef: 2 faults, such as ring_clk is not on the south edge within 36 to 420 um on Metal2/Metal4
         no obstruction over the core on Metal5
    FAIL gds: 1 faults, such as Metal5 shapes reach (1.295,14.6;1998.385,1323.31), beyond the LEF's obstructions and pins

.. list-table::
   :header-rows: 1

   * - View
     - final_signoff
     - Now
   * - GDS
     - the eight SRAMs with the kit's layout, nothing on TopMetal2 or
       TopVia2, outline 2,025 x 1,350 um; not among the views
     - the same, copied into the views
   * - LEF
     - outline, 385 signal pins on their edges and layers, VDD (27 shapes)
       and VSS (29) on TopMetal1, obstructions on Metal1 to TopMetal1; no
       antenna figures
     - partial metal area per layer on every signal pin, gate area on the
       244 inputs and diffusion area on the 141 outputs
   * - Liberty
     - timed on an extraction made in the same run: clock tree paths
       1.627 to 2.364 ns at slow, pt_tvalid setup -0.590 ns; no arcs on
       scan_en and scan_mode; VDD and VSS as signal inputs; area 2,281,916
       um2 (the cells)
     - timed on the corner's sign-off SPEF: clock tree paths 2.504 to 3.562
       ns at slow, pt_tvalid setup 0.893 ns; scan and reset-bypass arcs
       too; VDD and VSS as supply pins; area of the outline
   * - Netlists
     - 185,594 filler instances in both
     - no fillers; the LVS netlist has VDD and VSS ports, the timing netlist
       none
   * - SPEF
     - one, at nominal capacitance
     - the final stage's slow and fast SPEF, as sign-off extracts them
   * - SDC
     - copies of the constraint files, which source each other by
       repository path and the sign-off tool's SDC procedures by an absolute path
     - each mode as the timer holds it on the routed block, with the port
       budgets counting from the register nearest the mean at both corners
       (sign-off, timing one corner at a time, picks one for each)

The clock tree paths of the new models agree with the registers' clock
arrivals on the sign-off SPEF: 2.504 to 3.562 ns with a mean of 2.818 ns
at slow, the mean that sign-off reports. The old models' paths were 0.9 to
1.2 ns shorter. The clock report, which also times on an extraction made
in its own run, gave a mean of 2.197 ns for the same block. We did not
trace why timing on an extraction made in the run differs from timing on
its SPEF.

The trial
---------

``flow/handoff_trial.tcl`` reads the kit's technology and cell LEF, the
block's LEF, the cell Liberty and the block's model of one corner, and
links ``flow/handoff_wrapper.v``. It places the block 100 um inside a
2,225 x 1,550 um wrapper and lays a TopMetal2 grid of 10 um stripes at a
100 um pitch over it, which pdngen joins to the block's TopMetal1 pins::

    trial: u_block placed at 100 100, 2025 x 1350 um
    trial: VDD lands on the block through 339 TopVia2 via arrays
    trial: VSS lands on the block through 342 TopVia2 via arrays
    trial: 385 nets routed to the block's pins, 0 unrouted, 0 routing violations

The routes run on Metal2 to Metal5 from pins that place_pins put on the
wrapper's edges, so every signal pin can be reached through the LEF's
obstructions from outside the outline. The router cleared its 26 first
violations in its second iteration.

The ports are timed with the specification's budgets, counted from a
virtual clock that arrives with the block's reference register: 2.818 ns
(core_clk) and 0.890 ns (ring_clk) after the block's pin at slow, 1.222 and
0.390 ns at fast, as sign-off reported. There is no derate on the SoC side.
Every port that sign-off times is timed in the trial.

Sign-off's timing file lists one path per endpoint, so an input that is not
the worst start of some register has no figure there. For those ports the
table uses a flat OpenROAD run of the routed block with the sign-off SPEF and
SDC, which gave every figure that sign-off lists (pt_tvalid 0.286 ns,
imu_valid 0.107 ns, pc_tdata 2.935 ns). The same run with the derates
at 1.0 gives the nominal column.

.. list-table:: Worst port slack in ns, functional mode
   :header-rows: 1

   * - Ports
     - Setup, slow: sign-off
     - nominal
     - trial
     - Hold, slow: sign-off
     - nominal
     - trial
     - Hold, fast: sign-off
     - trial
   * - pt_tvalid
     - 0.286
     - 0.731
     - 0.773
     - 1.042
     - 1.382
     - 1.338
     - 0.262
     - 0.386
   * - pt_tdata
     - 1.736
     - 2.113
     - 2.157
     - 0.536
     - 0.844
     - 0.795
     - 0.125
     - 0.235
   * - imu_valid
     - 0.107
     - 0.498
     - 0.543
     - 0.573
     - 0.890
     - 0.845
     - 0.141
     - 0.257
   * - pc_tready
     - 0.355
     - 0.764
     - 0.815
     - 0.658
     - 0.976
     - 0.926
     - 0.174
     - 0.289
   * - pc_tdata
     - 2.935
     - 2.973
     - 2.844
     - 0.406
     - 0.430
     - 0.550
     - 0.174
     - 0.237
   * - ring_in_data
     - 17.399
     - 17.675
     - 17.770
     - 0.407
     - 0.511
     - 0.413
     - 0.138
     - 0.144
   * - ring_out_data
     - 21.048
     - 21.084
     - 20.905
     - 0.471
     - 0.498
     - 0.668
     - 0.152
     - 0.230
   * - scan_in
     - 2.771
     - 3.124
     - 3.170
     - 0.323
     - 0.420
     - 0.320
     - 0.055
     - 0.096
   * - scan_out
     - 1.959
     - 2.101
     - 1.976
     - 0.799
     - 0.844
     - 1.009
     - 0.258
     - 0.340

``build/handoff/comparison.txt`` holds every port group in both modes and
at both corners against sign-off's own figures.

Each step stops on a bad input. The model's run stopped on the SPEF of
sign-off's own run, which is written from sign-off's copy of the database
and does not name every net as the final database does: 1,490 driven nets
were left without parasitics (``FLW-0065``). The trial stopped when ring_clk
was moved 5 um inside the outline (``DRT-0073 No access point for
u_block/ring_clk``) and when the LEF's VDD shapes were moved to Metal5
(``PDN-0006 VDD on Metal5 is blocked by obstructions on TopMetal1``), and the comparison failed when one port's
slack was removed from the trial's table (``the model leaves 1 checks of
sign-off untimed, such as func slow setup pc_tdata[3]``).

Why they differ
---------------

The model holds no derate. A model written with the four 5% derates set to
1.0 came out identical, so ``write_timing_model`` times at nominal delay.
Sign-off also counts an input budget from its reference register's late
arrival for setup and its early arrival for hold, 0.141 ns either side of
the mid arrival of 2.818 ns at slow, and the trial counts from the mid
arrival. Both make the trial optimistic at the inputs: by 0.37 to 0.49 ns
for setup and, at the core_clk inputs, 0.27 to 0.32 ns for hold at slow,
and by 0.15 to 0.20 and 0.12 to 0.13 ns at fast. At the ring inputs the
hold figures differ by less than 0.05 ns. Against the flat timing at
nominal delay the model is within 0.05 ns at the core_clk inputs and
0.10 ns at the ring inputs.

At the outputs the model's clock-to-output delay lies 0.13 to 0.18 ns
(slow) and 0.06 to 0.07 ns (fast) above the same path timed flat at nominal
delay, at the same 15 fF load. We did not trace where it comes from. With
the missing derates it leaves output setup 0.05 to 0.15 ns pessimistic and
output hold 0.16 to 0.26 ns optimistic at slow (0.07 to 0.11 ns at fast),
because a model has one clock-to-output table for both checks.

The reset ports' arcs are not usable. Sign-off bounds core_rst_n and
ring_rst_n to 7.0 ns without clock latency, while the model's constraint
counts from the clock pin with the insertion delay inside it. In shift
mode, where the resets reach every register through the bypass, the trial
reads 5.271 ns for core_rst_n against 2.312 ns at sign-off (slow). In
functional mode, where the model still carries the bypass arcs, it reads
1.258 ns less than sign-off.

scan_en reaches the scan flops through a chain of 74 sg13g2_buf_1 from the
placement repair, each driving up to 8 loads. Its last flop sees scan_en
31.9 ns after the pin at slow. Its model arc is a 28.06 ns setup to
core_clk at slow. Sign-off never times it, since both of its modes hold
scan_en constant. In shift mode with a 2.0 ns budget it meets the 40 ns
cycle by 6.974 ns (slow) and 25.254 ns (fast).

For the integration notes the same flat run measured the clock arrival
at every register and at the 386 core_clk and 385 ring_clk registers on
port paths, midway between early and late:

.. list-table:: Clock arrival after the pin, in ns
   :header-rows: 1

   * - Clock, corner
     - Mean
     - Earliest, latest
     - Port registers
   * - core_clk, slow
     - 2.818
     - 2.504, 3.562
     - 2.635 to 2.951
   * - core_clk, fast
     - 1.222
     - 1.077, 1.464
     - 1.153 to 1.281
   * - ring_clk, slow
     - 0.910
     - 0.863, 1.065
     - 0.863 to 0.890
   * - ring_clk, fast
     - 0.390
     - 0.366, 0.452
     - 0.366 to 0.390

The flat runs came from scripts kept outside the repository, since they
need the routed database, which the SoC does not get.

Not checked
-----------

The routed wrapper was not checked by the kit's DRC deck, and the antenna
figures did not go through an SoC-level antenna check. The two netlists
are byte for byte the ones sign-off exported from the same database for its
own checks, but no LVS was run at SoC level. Metal fill was not tried.
The SPEFs were made outside the flow, as above. Once the final stage writes
them, ``make signoff`` and then ``make handoff-trial`` rebuild the views and
repeat this trial on the new block. Until then ``make views`` stops at the
missing ``build/flow/final_slow.spef``.

Release 1.1
-----------

The trial was run again on the views of run r8 (release 1.1) at commit
322bbb9 (runs/release_1_1.rst), which has the new integrator, the clock
tree without useful skew and two ECO rounds. The block includes the clock
ECO of ``flow/clock_eco.tcl``. The final stage now writes
the slow and fast SPEFs itself, and the views take them as they are, so no
view was made outside the flow. ``scripts/check_views.py`` passed all ten
of its checks on these views. The wrapper was routed as before, and the
router again cleared its 26 first violations in its second iteration.

.. list-table:: The trial on the block of final_signoff and of run r8
   :header-rows: 1

   * - Figure
     - final_signoff's block
     - Run r8
   * - views check
     - seven of ten checks failed on the views as exported, none on the
       views rebuilt by ``flow/views.tcl``
     - none of ten failed
   * - TopVia2 via arrays, VDD and VSS
     - 339 and 342
     - 339 and 342
   * - wrapper routing
     - 385 nets, 0 unrouted, 0 violations, six vias
     - 385 nets, 0 unrouted, 0 violations, two vias
   * - virtual clock, core_clk, slow and fast (ns)
     - 2.818 and 1.222
     - 2.029 and 0.901
   * - virtual clock, ring_clk, slow and fast (ns)
     - 0.890 and 0.390
     - 1.043 and 0.447
   * - scan_en in shift mode, setup slack at slow and fast (ns)
     - 6.974 and 25.254
     - 32.191 and 35.727

The virtual clocks arrive with the reference registers of sign-off's
timing files at each corner, as before. The port slack below is the
trial's worst of each group in functional mode. The difference is the
largest trial-minus-sign-off figure of one port in the group, as
``build/handoff/compare.log`` gives it, and sign-off lists no setup path
from pt_tdata or ring_in_data.

.. list-table:: Worst port slack in ns, functional mode
   :header-rows: 1

   * - Ports
     - Setup, slow: before
     - r8
     - r8 difference
     - Hold, slow: before
     - r8
     - r8 difference
     - Hold, fast: before
     - r8
     - r8 difference
   * - pt_tvalid
     - 0.773
     - 1.719
     - +0.362
     - 1.338
     - 0.744
     - +0.195
     - 0.386
     - 0.257
     - +0.084
   * - pt_tdata
     - 2.157
     - 3.145
     - not listed
     - 0.795
     - 0.501
     - +0.366
     - 0.235
     - 0.143
     - +0.141
   * - imu_valid
     - 0.543
     - 0.865
     - +0.348
     - 0.845
     - 0.648
     - +0.196
     - 0.257
     - 0.214
     - +0.084
   * - pc_tready
     - 0.815
     - 1.256
     - +0.369
     - 0.926
     - 0.709
     - +0.190
     - 0.289
     - 0.232
     - +0.082
   * - pc_tdata
     - 2.844
     - 2.825
     - -0.097
     - 0.550
     - 0.664
     - +0.159
     - 0.237
     - 0.243
     - +0.067
   * - ring_in_data
     - 17.770
     - 17.049
     - not listed
     - 0.413
     - 0.422
     - +0.033
     - 0.144
     - 0.132
     - +0.016
   * - ring_out_data
     - 20.905
     - 20.836
     - -0.169
     - 0.668
     - 0.653
     - +0.222
     - 0.230
     - 0.226
     - +0.088
   * - scan_in
     - 3.170
     - 3.741
     - +0.292
     - 0.320
     - 0.238
     - +0.213
     - 0.096
     - 0.058
     - +0.091
   * - scan_out
     - 1.976
     - 3.354
     - -0.142
     - 1.009
     - 0.753
     - +0.234
     - 0.340
     - 0.231
     - +0.092

The model is still optimistic at the inputs, by 0.29 to 0.44 ns for setup
and, at the core_clk inputs, 0.19 to 0.37 ns for hold at slow, and by 0.13
to 0.18 and 0.08 to 0.14 ns at fast. At the ring inputs the hold figures
differ by less than 0.04 ns. At the outputs it reads 0.07 to 0.17 ns less
setup slack and 0.16 to 0.23 ns more hold slack than sign-off at slow. The
reset arcs are still not usable. In shift mode the trial reads 5.238 ns for
core_rst_n against 3.260 ns at sign-off (slow), and in functional mode
1.190 ns less than sign-off.

scan_en now reaches the scan flops and clock gates through a tree of 1,279
buffers, at most ten in series and each driving up to 8 loads, where
final_signoff's block had a chain of 74. Its model arc is a 3.48 ns setup
to core_clk at slow, against 28.06 ns before.

The flat OpenROAD run of the routed block was not repeated, so this block
has no nominal column, no clock arrival at the registers on port paths and
no arrival of scan_en at its last flop. The other checks listed under Not
checked were not made either.

Run r12 (release 1.1.1)
-----------------------

``make handoff-trial NUM_CORES=8`` ran on the views of the ECO 2 block of
run r12 (release 1.1.1), after its sign-off. ``check_views.py`` passed every
view (``check_views: every view passed``). The trial routed 385 nets to the
block's pins with 0 routing violations, and timed the ports with SoC
registers 2.030 ns (core_clk) and 1.043 ns (ring_clk) after the block's pins
at slow, 0.901 and 0.447 ns at fast. Worst slack in the functional mode at
the slow corner, trial against sign-off (ns):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, trial
     - Setup, sign-off
     - Hold, trial
     - Hold, sign-off
   * - imu_valid
     - 0.868
     - 0.520
     - 0.645
     - 0.449
   * - pc_tready
     - 1.255
     - 0.885
     - 0.710
     - 0.520
   * - pc_tdata
     - 2.826
     - 2.915
     - 0.663
     - 0.513
   * - pt_tvalid
     - 1.723
     - 1.360
     - 0.745
     - 0.550
   * - ring_in_valid
     - 17.027
     - 16.584
     - 0.732
     - 0.711

In shift mode scan_en met the 40 ns cycle by 32.190 ns at slow, with its
2.0 ns budget. The trial reads inputs up to 0.44 ns better and outputs up to
0.17 ns worse than sign-off, as in the first trial above; the cause (the
models' clock paths against sign-off's arrivals) was not traced further.

Run r13 (release 1.1.1 with antenna diodes at the SRAM pins)
------------------------------------------------------------

``make handoff-trial NUM_CORES=4`` ran on the views of the ECO 2 block of
run r13 (runs/sram_antenna.rst), once its sign-off had written the timing
reports. ``check_views.py`` passed every view. The trial routed 385 nets to
the block's pins with 0 routing violations, and timed the ports with SoC
registers 2.034 ns (core_clk) and 1.043 ns (ring_clk) after the block's
pins at slow, 0.902 and 0.447 ns at fast. Worst slack in the functional
mode at the slow corner, trial against sign-off (ns):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, trial
     - Setup, sign-off
     - Hold, trial
     - Hold, sign-off
   * - imu_valid
     - 0.881
     - 0.532
     - 0.632
     - 0.435
   * - pc_tready
     - 1.264
     - 0.894
     - 0.703
     - 0.512
   * - pc_tdata
     - 2.819
     - 2.908
     - 0.670
     - 0.520
   * - pt_tvalid
     - 1.651
     - 1.283
     - 0.781
     - 0.583
   * - ring_in_valid
     - 17.027
     - 16.584
     - 0.732
     - 0.711

In shift mode scan_en met the 40 ns cycle by 32.176 ns at slow, with its
2.0 ns budget. The trial again reads inputs up to 0.44 ns better and
outputs up to 0.17 ns worse than sign-off.
