Tridacna-DSK integration notes
==============================

``tridacna_dsk`` is one flat hard macro of 2,025 x 1,350 um with its
origin at the lower-left corner. Its signal pins are on the south, west and
east edges, its supply pins are TopMetal1 straps across its height,
and it leaves TopMetal2 to the SoC. The SoC sees it through the views that
``make eco-views`` writes into ``build/eco2/views`` (release 1.1.1; ``make
views`` writes release 1.1's into ``build/flow/views``):

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - layout
     - ``tridacna_dsk.gds``
     - the block with the kit's SRAM layouts in it
   * - abstract
     - ``tridacna_dsk.lef``
     - outline, pins with antenna figures, obstructions
   * - timing models
     - ``tridacna_dsk_slow.lib``, ``tridacna_dsk_fast.lib``
     - port timing of the extracted block, both modes in one model
   * - netlists
     - ``tridacna_dsk.v``, ``tridacna_dsk_power.v``
     - for timing, and for LVS with VDD and VSS ports
   * - parasitics
     - ``tridacna_dsk_slow.spef``, ``tridacna_dsk_fast.spef``
     - sign-off's extraction, with capacitance scaled by 1.12 and 0.88
   * - constraints
     - ``tridacna_dsk_func.sdc``, ``tridacna_dsk_shift.sdc``
     - each mode's constraints as the timer holds them on the routed block

The figures below come from the routed block of run r8 (release 1.1) at
commit 322bbb9, from its sign-off run and from the hand-off trial on its
views, and name it as run r8. The block includes the clock ECO. Release
1.1.1 is release 1.1 with ECO 2, which changes only the logic of the pose
ring's pose_rebase register (runs/eco2.rst). The release 1.1.1 block
handed over comes from run r13, which adds antenna diodes at the SRAM pins
to both blocks (runs/sram_antenna.rst). Its clock arrivals, scan chains and
scan_en arrival were measured on the ECO 2 block of run r13 and name that
run. The other r8 figures were not measured again on the ECO block.

ECO 2 mends the bracket search of release 1.1. There, once the ring held
512 poses and the point stream had been idle for 512 samples or more, the
next group's search could start far from the oldest pose. A group near the
oldest pose then came out up to about 500 cycles late, and, with IMU
samples arriving meanwhile, could be clamped (status 0x02) to a newer pose.
In release 1.1.1 the search starts at the oldest pose in that case, as the
Tridacna-DSK specification (Bracket search) gives. Both releases read ID
0x44534B01.

Supplies
--------

The block has one supply domain, VDD and VSS. Its pins are the TopMetal1
straps of its own grid, 2.2 um wide, running from y = 9.96 to 1339.5 um:

.. list-table:: Supply pins in the LEF (run r8)
   :header-rows: 1

   * - Pin
     - Full-height straps
     - First strap (x, um)
     - Pitch (um)
     - Further shapes
   * - VDD
     - 26
     - 75.26 to 77.46
     - 75.6
     - 1 short strap over an SRAM
   * - VSS
     - 26
     - 37.46 to 39.66
     - 75.6
     - 3 short straps over the SRAMs

The SoC's grid runs horizontal TopMetal2 stripes across the block, and a
TopVia2 array joins each stripe to every strap of its net that it crosses.
The LEF obstructs TopMetal1 over the whole block, so the SoC reaches the
straps only through these vias. In the trial a grid of 10 um stripes at a
100 um pitch, built by pdngen, landed on the block through 339 via arrays
on VDD and 342 on VSS (run r8).

Static IR drop within the block, with ideal supplies on every pin shape, is
1.05 mV (0.088%) on VDD and 1.07 mV (0.089%) on VSS (run r8).
The limit of 3% of the 1.2 V supply per rail holds from the SoC's supply to
the block's cells, so the drop of the SoC's grid down to these pins counts
against the same limit. The specification shares it out: the block's grid
takes at most 0.5% (6 mV) from its pins, and the SoC's grid may drop at most
2.5% (30 mV) on each rail down to the block's pins.

Clocks
------

core_clk enters on the south edge at x = 30 um, the south-west corner, on
Metal4, and ring_clk at x = 87.4 um on Metal2, next to the register ring
(LEF of run r8). A trunk of sg13g2_buf_16 takes core_clk north
and east to the roots of the block's trees (Tridacna-DSK specification,
Clock distribution), and ring_clk has a small tree of its own. The two
clocks are asynchronous.

.. list-table:: Clock arrival after the block's pin, in ns
   :header-rows: 1

   * - Figure
     - core_clk, slow
     - core_clk, fast
     - ring_clk, slow
     - ring_clk, fast
     - Run
   * - mean of every register
     - 2.033
     - 0.902
     - 1.043
     - 0.447
     - r13
   * - register the port budgets count from
     - 2.033
     - 0.902
     - 1.043
     - 0.447
     - r13
   * - earliest and latest register
     - 1.782, 2.283
     - 0.782, 1.034
     - 1.004, 1.132
     - 0.416, 0.504
     - r13
   * - registers on port paths
     - 1.997 to 2.173
     - 0.885 to 0.971
     - 1.004 to 1.045
     - 0.416 to 0.454
     - r13

The timing models give the earliest and latest register as the rising
edge of their min_clock_tree_path and max_clock_tree_path arcs. The
registers on port paths are those whose data input an input port reaches,
or that drive an output port, through combinational logic only: the pt_*,
imu_* and pc_* ports for core_clk, ring_in_* and ring_out_* for ring_clk.
Their figures come from ``scripts/port_arrivals.tcl``, which times the
routed block on its extraction at both corners and takes each register's
arrival midway between early and late. In run r13 (release 1.1.1) they
are 372 registers on core_clk and 385 on ring_clk. ECO 2 added no flop and
no clock buffer, and the sign-off's frozen check found the clock tree of
release 1.1 unchanged in it.

The port budgets count from the clock arrival at the register nearest the
block's mean. The SoC's clock spine must therefore clock the SoC registers
on the block's core_clk ports 2.033 ns (slow) and 0.902 ns (fast) after it
clocks the block's core_clk pin, and those on the ring ports 1.043 ns and
0.447 ns after the ring_clk pin. SoC registers clocked later than that take
the difference from the setup budget of the block's inputs and the hold
margin of its outputs, and add it to the others. Registers clocked earlier
do the reverse. For example, SoC registers clocked together with the
block's core_clk pin, as an unbalanced spine would give them, come 2.033 ns
early at slow. The SoC's paths to the pc_* capture registers would then
have 1.167 ns of their 3.2 ns, and every core_clk input would need 2.033 ns
of hold delay on the SoC side.

Resets
------

core_rst_n and ring_rst_n are active low, asserted asynchronously and
released through a two-flop synchronizer in their own domain, so the SoC
may release them at any time. Each must stay low for at least 200 ns
(Tridacna-DSK specification, Resets).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - At the ports
     - Kept
   * - core_rst_n
     - pt_tready, imu_ready and pc_tvalid are low from the reset until its
       synchronized release
     - the ring domain keeps its shadow registers and forwards ring frames
   * - ring_rst_n
     - ring_out_valid is low and frames are dropped, and after the release
       the node ignores ring_in_data until ring_in_valid has been low
     - the core keeps running with its applied configuration

A reset of one domain during an apply or snapshot never leaves mixed values
in the other (Tridacna-DSK specification, Resets). Both resets together
return every register to its reset value.

In timing the SoC should treat both resets as asynchronous inputs. The
models carry a setup arc on each reset, but it counts from the clock pin
with the insertion delay inside, while sign-off bounds the resets to 7.0 ns
without clock latency. In shift mode the model's arc read 5.238 ns of slack
for core_rst_n where sign-off has 3.260 ns (slow, run r8). In
test mode the resets drive every register directly, so they must be held
high while the chains shift and capture.

Ports
-----

Each input is assumed to be driven by an sg13g2_buf_4 and each output to
load 15 fF. The external delays below are at most the figure given and at
least 0, counted from the mean clock arrival of the port's clock. The SoC's
path from its launching register to the block's pin must fit the input
figure, and its path from the block's pin to its capturing register, with
setup, must fit the output figure.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ns)
   * - pt_* (west)
     - core_clk
     - 2.5
   * - imu_* (south)
     - core_clk
     - 3.9
   * - pc_* (east)
     - core_clk
     - 3.2
   * - ring_in_*, ring_out_* (south)
     - ring_clk
     - 18.0
   * - scan_in, scan_out (south)
     - the chain's clock
     - 2.0
   * - scan_en, scan_mode (south)
     - both
     - 2.0

The pins sit where the placer put their logic, so the bits of a bus are not
in order along an edge and the south edge interleaves its groups. The LEF
gives each pin's place. No pin is on the north edge.

.. list-table:: Signal pins in the LEF (run r8)
   :header-rows: 1

   * - Edge
     - Span (um)
     - Layers
     - Pins
   * - south
     - x = 30
     - Metal4
     - core_clk
   * - south
     - x = 36.5 to 419.5
     - Metal2
     - 217: core_rst_n, ring_clk, ring_rst_n, imu_*, ring_in_*, ring_out_*,
       scan_*
   * - west
     - y = 171.4 to 300.7
     - Metal3
     - 68: pt_tdata, with pt_tuser at 198.2, pt_tvalid at 203.3, pt_tlast
       at 212.5 and pt_tready at 214.2
   * - east
     - y = 247.8 to 572.0
     - Metal3
     - 99: pc_tdata, with pc_tvalid at 276.4, pc_tready at 278.9 and
       pc_tlast at 348.6

In the trial a wire from the wrapper's edge reached every signal pin from
outside the outline, with two vias in all, and the router left no
violation (run r8).

The timing models hold no derate and are optimistic against sign-off (run
r8). At the inputs they read 0.29 to 0.44 ns more setup slack and, at the
core_clk inputs, 0.19 to 0.37 ns more hold slack at slow, and 0.13 to 0.18
ns and 0.08 to 0.14 ns at fast. At the outputs they read up to 0.23 ns
(slow) and 0.09 ns (fast) more hold slack. An SoC that times the block
through its models should keep that much of each budget in reserve, or
time the block flat from its netlist, SPEF and SDC.

Scan
----

Full scan has eight chains. The SRAMs are not in them.

.. list-table:: Chains of the routed netlist (run r13)
   :header-rows: 1

   * - Chain
     - Clock
     - In, out
     - Flops
   * - 0
     - core_clk
     - scan_in[0], scan_out[0]
     - 914
   * - 1
     - core_clk
     - scan_in[1], scan_out[1]
     - 914
   * - 2
     - core_clk
     - scan_in[2], scan_out[2]
     - 914
   * - 3
     - core_clk
     - scan_in[3], scan_out[3]
     - 914
   * - 4
     - core_clk
     - scan_in[4], scan_out[4]
     - 914
   * - 5
     - core_clk
     - scan_in[5], scan_out[5]
     - 914
   * - 6
     - core_clk
     - scan_in[6], scan_out[6]
     - 915
   * - 7
     - ring_clk
     - scan_in[7], scan_out[7]
     - 487

scan_mode is static and high for the whole test. It takes both resets from
their ports, past the synchronizers. scan_en high shifts the chains and low
captures, and it also opens every clock gate. Sign-off times shifting with
both clocks at 40 ns.

In run r8 scan_en reaches the scan flops and the clock gates through a
tree of 1,279 buffers, at most ten of them in series. Its latest arrival
at a scan flop and at a clock gate, from the port with no input delay in
shift mode, comes from ``scripts/port_arrivals.tcl``. In run r13 it
reaches its last scan flop 5.119 ns (slow) and 1.891 ns (fast) after the
pin, through ten buffers, and its last clock gate 4.185 ns and 1.614 ns
after it, through nine and eight. The models of run r9 give it a setup of 3.48 ns
(slow) and 1.15 ns (fast) to core_clk, and 4.30 ns and 1.54 ns to
ring_clk. With its 2.0 ns budget it met the 40 ns shift cycle by 32.176 ns
at slow in the hand-off trial of run r13. Only the shift cycle was timed, so the SoC must change scan_en at least one 40 ns cycle ahead of
the next clock edge, also before a capture. Sign-off never times scan_en,
since both of its modes hold it constant.

What the SoC must add
---------------------

The block carries no metal fill. The kit's DRC deck passed the block with
its density rules not checked (run r8). The SoC's fill must
bring every layer over the block to the kit's densities, and the fill adds
capacitance that the block's SPEF does not hold.

TopMetal2 is empty over the whole block (run r8), so the SoC may
run its grid and its signals over it there. The LEF obstructs Metal1 to
Metal5 and TopMetal1 from the origin to y = 1339.5 um.

The block needs no keep-out beyond its outline, since its supply ring and
every shape lie inside it. The SoC's own cells should leave room in front
of the south, west and east pin spans for the wires to reach the pins. The
block keeps a 40 um hard placement blockage in front of its own SRAMs' pin
edges, and the same depth is a reasonable start here.

The LEF gives each signal pin its partial metal area per layer, and the gate
area of an input or the diffusion area of an output, for the SoC's antenna
check.

SRAM test and delay pins
------------------------

The eight SRAMs are tied inside the block by tie cells, and none of their
test pins reaches a port:

.. list-table::
   :header-rows: 1

   * - Pins
     - Tied to
   * - A_DLY, B_DLY
     - 1
   * - A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, and on
       the two-port SRAMs B_BIST_EN, B_BIST_CLK, B_BIST_MEN, B_BIST_WEN,
       B_BIST_REN
     - 0
   * - A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, and on the two-port SRAMs
       B_BIST_ADDR, B_BIST_DIN, B_BIST_BM
     - 0

The SRAMs can therefore not be tested through their BIST port from the SoC.
No SRAM pin, tied or driven, is over its slew limit at any corner (run
r8). The worst at the typical corner is an address pin of trans_even at
0.345 ns against the 0.476 ns limit.

Point-stream rate
-----------------

A group waits in the point buffer for the pose that follows its timestamp,
so the buffer's 256 points must hold every point that arrives in the
meantime (Tridacna-DSK specification, Rate rule, and Design review,
DR-03). The points that arrive in one IMU period plus the sample
latency, less the point latency, must stay within 256, or pt_tready falls.
No point is lost either way. The sample latency is at most 160 core cycles
(1.14 us at 140 MHz) unless the pose write waits for a pose in use. With a
1 kHz IMU and a 140 MHz core clock the stream may therefore bring at most
about 255,700 points per second without being held back, and at 640,000
points per second 640 points would wait for one pose. TIMEOUT must cover the
IMU period with a margin. Its reset value of 168,000 cycles (1.2 ms at
140 MHz) suits a 1 kHz IMU.

Event counters
--------------

The six event counters are read through a snapshot (Tridacna-DSK interface,
Registers). They run from the last core reset and stop at 0xFFFF, and
nothing else clears them, so software takes the events between two
snapshots as the difference of their readings while neither has saturated. Every snapshot overwrites the
snapshot registers, so software should give snapshots one owner or not
write SNAPSHOT between another agent's write and its reads. The snapshot
registers read 0 after a ring reset, while the counters in the core keep
their counts. After a core reset they start again from 0, and the counts
since the last snapshot are lost.

Release 1.2, not built, is planned to add a snapshot with clear, which
restarts the counters from 0 (Tridacna-DSK specification, Release 1.2:
snapshot with clear). Software can tell it by its ID of 0x44534B02.
