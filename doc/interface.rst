Tridacna-DSK interface
======================

``tridacna_dsk`` has three streams on core_clk (points in, IMU samples in,
world points out), a register ring on ring_clk, and scan ports. Every output
comes straight from a flop, and every input reaches its first flop through at
most a load-enable mux.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - core_clk
     - in
     - 1
     -
     - south, southwest corner
     - core clock, any frequency from 25 to 140 MHz (25 MHz in scan shift)
   * - core_rst_n
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ring_clk
     - in
     - 1
     -
     - south
     - register-ring clock, 25 MHz, asynchronous to core_clk
   * - ring_rst_n
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - pt_tvalid, pt_tready
     - in, out
     - 1, 1
     - core_clk
     - west
     - point stream handshake
   * - pt_tdata
     - in
     - 64
     - core_clk
     - west
     - header or point beat
   * - pt_tuser
     - in
     - 1
     - core_clk
     - west
     - 1 marks a header beat
   * - pt_tlast
     - in
     - 1
     - core_clk
     - west
     - last beat of a group
   * - imu_valid, imu_ready
     - in, out
     - 1, 1
     - core_clk
     - south
     - IMU link handshake
   * - imu_data
     - in
     - 128
     - core_clk
     - south
     - one IMU sample
   * - ring_in_valid, ring_in_data
     - in
     - 1, 32
     - ring_clk
     - south
     - register ring from the previous node
   * - ring_out_valid, ring_out_data
     - out
     - 1, 32
     - ring_clk
     - south
     - register ring to the next node
   * - pc_tvalid, pc_tready
     - out, in
     - 1, 1
     - core_clk
     - east
     - point-cloud handshake
   * - pc_tdata
     - out
     - 96
     - core_clk
     - east
     - one world point
   * - pc_tlast
     - out
     - 1
     - core_clk
     - east
     - last point of a group
   * - scan_en, scan_mode
     - in
     - 1, 1
     -
     - south
     - shift enable, static test mode
   * - scan_in, scan_out
     - in, out
     - 8, 8
     -
     - south
     - chains 0 to 6 on core_clk, chain 7 on ring_clk

Both AXI4-Stream links transfer a beat in a cycle where valid and ready are
both high. A source never lowers valid before its beat is taken.

Beat formats
------------

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - header (pt_tuser = 1)
     - [31:0]
     - group timestamp; [63:32] are ignored
   * - point (pt_tuser = 0)
     - [15:0], [31:16], [47:32]
     - x, y, z, signed, 2^-8 m
   * -
     - [63:48]
     - intensity
   * - IMU sample
     - [31:0]
     - timestamp
   * -
     - [47:32], [63:48], [79:64]
     - gyro x, y, z, signed, 2^-12 rad/s
   * -
     - [95:80], [111:96], [127:112]
     - acceleration x, y, z, signed, 2^-10 m/s^2
   * - output (pc_tdata)
     - [23:0], [47:24], [71:48]
     - world x, y, z, signed, 2^-11 m
   * -
     - [87:72]
     - intensity
   * -
     - [95:88]
     - status (Tridacna-DSK specification, Status bits)

Register ring
-------------

The ring passes frames of two beats from node to node. A frame's beats come
in consecutive cycles, and at least one cycle with ring_in_valid low separates
two frames. The first valid beat after an idle cycle is a command, the next is
its data, and any further beats up to the next idle cycle are forwarded and
not served.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - command
     - [31:24]
     - node address; this node is 0x44
   * -
     - [23]
     - 1 for a write, 0 for a read
   * -
     - [22]
     - done: set by the node that served the frame
   * -
     - [21:8]
     - reserved, forwarded as received
   * -
     - [7:0]
     - register address (word)
   * - data
     - [31:0]
     - write data, or read data once served

Every beat is forwarded one ring_clk cycle after it arrives. A command for
node 0x44 with done clear is served: done is set on the forwarded command, a
write lands when its data beat arrives, and for a read the forwarded data
beat carries the register's value as it stood before the ring_clk edge that
takes the data beat. A frame with done set, or for another node, passes
unchanged. A command with no data beat (a one-beat frame) is forwarded but
not served, so every node ignores it. The node cannot yet know that the data
beat is missing when it forwards the command, so a one-beat frame for this
node leaves with done set. After a ring reset the node serves nothing until
it has seen ring_in_valid low.

Registers
---------

All registers are 32 bits wide and live in the ring domain. Unused bits read
0, writes to read-only registers and to unused addresses are ignored, and
unused addresses read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x44534B01
     - block identifier and version
   * - 0x01
     - CONTROL
     - RW
     - 0
     - write bit 0 = 1: APPLY; write bit 1 = 1: SNAPSHOT; other bits are
       ignored. Reads bit 0 apply in progress or pending, bit 1 snapshot in
       progress or pending
   * - 0x02, 0x03, 0x04
     - GYRO_BIAS_X, _Y, _Z
     - RW
     - 0
     - [15:0] signed, 2^-12 rad/s
   * - 0x05, 0x06, 0x07
     - ACCEL_BIAS_X, _Y, _Z
     - RW
     - 0
     - [15:0] signed, 2^-10 m/s^2
   * - 0x08, 0x09, 0x0A
     - GRAVITY_X, _Y, _Z
     - RW
     - 0, 0, 10042
     - [15:0] signed, 2^-10 m/s^2, specific force at rest
   * - 0x0B
     - TIMEOUT
     - RW
     - 168000
     - [23:0] core cycles a group waits for a newer pose
   * - 0x10
     - POINTS_DROPPED
     - RO
     - 0
     - [15:0], snapshot
   * - 0x11
     - SAMPLES_DROPPED
     - RO
     - 0
     - [15:0], snapshot
   * - 0x12
     - IMU_GAPS
     - RO
     - 0
     - [15:0], snapshot
   * - 0x13
     - GROUPS_CLAMPED
     - RO
     - 0
     - [15:0], snapshot
   * - 0x14
     - GROUPS_EXTRAPOLATED
     - RO
     - 0
     - [15:0], snapshot
   * - 0x15
     - TIME_REBASES
     - RO
     - 0
     - [15:0], snapshot

Shadow registers (0x02 to 0x0B) read back what was written, not what the core
uses. The core's copies start at the same reset values and change only by an
apply. Counters are 16 bits, saturate at 0xFFFF, and are read through a
snapshot: write SNAPSHOT, wait until CONTROL bit 1 reads 0, then read 0x10 to
0x15. Only a core reset clears them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - pose ring bank
     - pose write and a search refill or transform read in one cycle
     - the write goes first; the read is retried in a later cycle
   * - pose ring
     - pose write that would drop a pose still in use
     - the write waits, with imu_ready low, until the pose is released
   * - pose ring
     - a new pose and a search that is waiting for it
     - the search compares the new pose three cycles after it is written
   * - shadow register
     - ring write while an apply is in progress
     - the shadow changes at once; the apply carries the values of its start
   * - CONTROL
     - APPLY while an apply is in progress
     - kept one deep; starts when the first ends, with the shadows of that moment
   * - CONTROL
     - SNAPSHOT while a snapshot is in progress
     - kept one deep; starts when the first ends
   * - CONTROL
     - SNAPSHOT in the ring cycle in which a kept snapshot starts
     - merged into the kept one
   * - counters
     - an event in the cycle the core loads a snapshot
     - the snapshot holds the counter before the event; the event is counted
   * - snapshot registers
     - a read of 0x10 to 0x15 while a snapshot is in progress
     - returns the previous or the new snapshot's value
   * - point buffer
     - full buffer and a new point
     - pt_tready is low until the array frees an entry
   * - header FIFO
     - 16 entries waiting and a new header
     - pt_tready is low until the array finishes a group
   * - core configuration
     - apply arriving while a sample is integrated
     - biases and gravity wait for the sample to finish; the timeout applies at once

Integration notes
-----------------

The rate rule of the specification (Tridacna-DSK specification, Rate rule)
binds the SoC: a point rate R points per second with an IMU period P seconds
needs R x (P + 160 core cycles) to stay within 256 points, or the point
stream will see pt_tready low. Program TIMEOUT to the IMU period plus a
margin, in core cycles. Both figures scale with the core_clk period. The
160 cycles take 1.14 us at 140 MHz and 6.4 us at 25 MHz, and the TIMEOUT
reset value of 168,000 cycles lasts 1.2 ms and 6.72 ms. Hold each reset low
for at least 200 ns.
