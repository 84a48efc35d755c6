sram_antenna: antenna diodes at the SRAM pins
=============================================

The kit's antenna deck, made strict so that a diode or driver counts only
from the layer on which metal joins it to the gate, found two nets over the
limit in the GDS of both blocks of run r12, where the sign-off command's
antenna check had passed them::

    u_point_buffer.points_lo/macro/B_ADDR[4] (net net22145): 267 on Metal4, against 200
    u_point_buffer.points_lo/macro/B_ADDR[7] (net net22139): 239 on Metal4, against 200

The sign-off command's check is OpenROAD's ``check_antennas``, which knows
an SRAM pin only from its LEF figures. The LEF gives each address pin of
the 2P macro 14.73 um2 of Metal2 over 0.20 um2 of gate inside the macro, a
ratio of about 73 that ``check_antennas`` does not add to the routed wire.
The strict deck reads the wire inside the macro from its layout.

Fix
---

``flow/sram_diodes.tcl`` gives every SRAM input net an sg13g2_antennanp
just outside the pin halo, in line with its pin, and every gate that an
SRAM output drives one beside it, wherever the net has no diode within
50 um. Each round of the timing ECO (``flow/eco.tcl``) and the functional
ECO call it after their repairs, so that a net that a round makes gets its
diode too. Nets from the SRAMs' own tie cells get none, since their wires
run only from the first rows outside the halo. ``scripts/antenna_strict.sh``
writes the strict copy of the kit's deck at run time, runs it on a GDS and
fails on any item over the limits, with cumulative metal ratios up to 220
listed as standing (verification plan, Own checks).

Run r13
-------

Run r13 started from an empty build folder with ``NUM_CORES=8``: ``make
cts`` and ``make route`` on the flow of commit 6ed4351 (76 minutes from
synthesis to the final database), ``make eco-route`` on the ECO script of
commit 7d25613, the GDS and views of both blocks, every own check of ``make
signoff`` on both, and both sign-off configurations with ``--record``,
started by hand beside the strict antenna checks. The stamps of the build
match the files of the latest commit, so ``make`` rebuilds these databases
from it. The placement, clock tree and routing up to the
routed stage repeated r12 to the last digit (routed -0.068 ns, r7's and
r8's figure), since they did not change.

The timing ECO placed 941 diodes in its first round, 10 in the second (for
the nets of SRAM pins that the round buffered) and 4 in the last, 955 in
all. The first round routed 1,369 nets again and ended at -0.049 ns,
against -0.050 ns in r8. The later rounds ended at +0.065 ns and hold
+0.050 ns on the flow's extraction.

The strict check on the routed stage, before the timing ECO, is the check's
bad-input run (``make antenna-strict-bad``). It failed there, as it must::

    antenna: fails: Ant.b_Metal4 gate at (902.3, 110.92) ratio 265.6
    antenna: fails: Ant.b_Metal4 gate at (878.33, 109.32) ratio 238.0
    FAIL antenna: 18 items over the limits in 5 rules

The gates lie inside points_lo under B_ADDR[4] and B_ADDR[7], four gates
counted at each layer from Metal4 up, and B_ADDR[4] is also over on Metal3
(243.0). It also listed 60 items up to 220: gates inside trans_even,
trans_odd, stamp_even and points_lo, and the two standard cells named
below. On the final GDS of release 1.1 it passed::

    PASS antenna: no item over the limits in 47 rules, 16 up to 220

The 16 items are two gates, read from Metal4 up: the input of
``u_integrator/place21312`` (buf_1 on ``operand_a[12]``) at 200.1 and one
input of ``u_integrator/_16835_`` (nor2_1) at 200.2. Both nets are routed
as before the fix and pass ``check_antennas``.

The first ECO block missed setup
--------------------------------

With the diodes, the functional ECO's first block ended at -0.040 ns on the
flow's extraction, on ``u_pose_ring/quat_even/macro/A_MEN``, and
``u_transform/step[2]`` at -0.016 ns. Both had lost 0.8 ns to the ECO, as
in r12, but started 0.115 ns lower in the new release 1.1 block (+0.819
against +0.934 ns). The copied compare gates sit at the mean of what they
connect, about 590 um from the point ingress. ``search_ptr[0]``, an
sg13g2_sdfrbpq_1, drove one of them directly::

    3    0.129    0.817    0.886    3.122 ^ u_point_ingress/search_ptr[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)

against 0.009 pF and 0.341 ns in release 1.1. Repair could not help, since
the start cells and start nets are held. The ECO script now puts every new
load that lies over 100 um from its start driver behind an sg13g2_buf_4
placed beside that driver (commit 7d25613). It added 39 such buffers, and
the second block ended at +0.046 ns and hold +0.044 ns on the flow's
extraction after one routing round.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, r12
     - Release 1.1, r13
     - ECO block, r12
     - ECO block, r13
   * - setup, slow corner (sign-off)
     - +0.075 ns
     - +0.065 ns
     - +0.075 ns
     - +0.046 ns
   * - hold, fast corner (sign-off)
     - +0.024 ns
     - +0.025 ns
     - +0.024 ns
     - +0.018 ns
   * - cells added by the ECO (sign-off ``frozen``)
     -
     -
     - 159
     - 198
   * - cell area without macros (sign-off)
     - 959,980 um2
     - 965,901 um2
     - 961,400 um2
     - 967,881 um2
   * - power, workload (sign-off)
     - 32.51 mW
     - 32.59 mW
     - 32.52 mW
     - 32.61 mW
   * - clock insertion and skew (clock report)
     - 2.383, 0.512 ns
     - 2.397, 0.526 ns
     - 2.383, 0.512 ns
     - 2.397, 0.526 ns
   * - strict antenna check
     - not run here; two nets over (above)
     - pass, 16 items up to 220
     - not run here; two nets over (above)
     - pass, 16 items up to 220

Sign-off::

    SIGNOFF PASS tridacna_dsk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tridacna_dsk_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed on both blocks: clock report, floorplan and scan
check, four-state run, point latency, scan shift simulation and its
bad-input run, and on the ECO block the port arrivals and the picture.

The ECO block's worst setup path is release 1.1's integrator path
``instruction[22]`` to ``operand_a[6]``, which no new cell touches, at
+0.046 ns (+0.067 ns in release 1.1 on the flow's extraction). Its worst
hold is the same port path as release 1.1's, ``imu_data[105]`` to
``u_integrator/sample[105]``, at +0.018 ns against +0.025 ns. Neither loss
was traced further.

The first sign-off of the second ECO block was started by hand before
``make eco-sources`` had copied the patched bench, and its bench, design,
coverage, mutants, gatesim, power, IR and goals checks stopped on ``there
is no file build/eco2/src/tb/tridacna_tb.sv``. Its other 22 checks passed.
``make signoff`` runs the own checks, which make the copy, before the
sign-off command. The run above was started again once the copy existed.

Hand-off and what was not run
-----------------------------

``make handoff-trial`` ran on the ECO block's views after its sign-off
(runs/handoff_trial.rst, Run r13). ``signoff run
signoff/tridacna_dsk_eco2.toml -j 14 --release`` then read::

    SIGNOFF PASS tridacna_dsk_eco2: 31 passed; not applicable: rebuilt, levels, faults

with its record check matching the ``runs/signoff.csv`` that r13 wrote. Its
DRC left out the kit's extra rules, as a release run of this size does;
the full sign-off above ran them. ``make signoff`` was not run as one
command; its parts ran as above. No run checked the two standard-cell
gates that stand at 200.1 and 200.2 any further than the strict check.
