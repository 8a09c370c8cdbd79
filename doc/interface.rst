Toubkal-DDC interface
=====================

This document gives what is seen at the ports and registers of ``toubkal_chip``,
fully enough to verify the chip from. Structure and sizes are in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - clk
     - in
     - 
     - core clock, 100 MHz
   * - rst_n
     - in
     - async
     - chip reset, active low; at least 4 cycles of clk and lin_clk
   * - test_mode, scan_en
     - in
     - static
     - 0 in use; scan and test only
   * - lin_clk
     - in
     - 
     - line clock from the framer, 77.76 MHz
   * - lin_data[7:0], lin_spe, lin_c1j1
     - in
     - lin_clk
     - STM-4 telecom bus: byte, SPE flag, C1 (with SPE low) or J1 (with SPE high)
   * - lout_clk
     - out
     - 
     - lin_clk forwarded
   * - lout_data[7:0], lout_spe, lout_c1j1
     - out
     - lout_clk
     - output telecom bus, same conventions
   * - spi_sck, spi_cs_n, spi_mosi
     - in
     - async
     - SPI slave, mode 0, sampled by clk; spi_sck at most 12.5 MHz
   * - spi_miso
     - out
     - spi_sck
     - read data, changes after the falling edge of spi_sck
   * - sd_clk
     - out
     - 
     - clk forwarded to the SDRAM
   * - sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba[1:0], sd_addr[11:0], sd_dqm[1:0]
     - out
     - sd_clk
     - SDRAM command, address and mask
   * - sd_dq[15:0]
     - inout
     - sd_clk
     - SDRAM data

Line bus format
---------------

* A frame is 9 rows of 1,080 bytes. The first 36 bytes of a row are transport overhead
  of the 12 AU-3 slots, byte-interleaved, and the other 1,044 are SPE bytes. The byte at
  position ``p`` of a row belongs to slot ``p mod 12``.
* ``lin_c1j1`` high with ``lin_spe`` low marks C1, the first byte of the frame.
  ``lin_c1j1`` high with ``lin_spe`` high marks the J1 byte of one slot.
* ``lin_spe`` is high on every VC-3 byte. A negative justification shows as an SPE byte
  in the H3 position, a positive one as a non-SPE byte after H3.
* The output bus follows the same conventions, with the pointers given below.

Output pointers
---------------

Each output slot carries its own AU-3 pointer in H1 and H2 of row 3. Byte ``s`` of row 3
is H1 of slot ``s``, byte ``12 + s`` is H2 and byte ``24 + s`` is H3. Offset ``o`` (0 to
782) of the area that follows H3 of frame ``n`` is the SPE byte of slot ``s`` in row
``3 + o / 87`` and SPE column ``o mod 87``, that is byte ``36 + 12 (o mod 87) + s`` of
that row. Rows 9 to 11 of the area are rows 0 to 2 of frame ``n + 1``.

H1 is ``{NDF[3:0], 10, P[9:8]}`` and H2 is ``P[7:0]``, where ``P`` is the pointer word.
The I bits are ``P[9,7,5,3,1]`` and the D bits ``P[8,6,4,2,0]``. Every slot of a frame is
of one of these kinds:

.. list-table::
   :header-rows: 1

   * - Frame of slot ``s``
     - NDF
     - ``P``
     - H3
     - Offset 0
     - Pointer from frame ``n + 1``
   * - normal, pointer ``p``
     - 0110
     - ``p``
     - 0x00, ``lout_spe`` low
     - VC-3 byte
     - ``p``
   * - positive justification
     - 0110
     - ``p`` XOR 0x2AA (I bits inverted)
     - 0x00, ``lout_spe`` low
     - stuff byte 0x00, ``lout_spe`` and ``lout_c1j1`` low
     - ``p + 1`` (782 wraps to 0)
   * - negative justification
     - 0110
     - ``p`` XOR 0x155 (D bits inverted)
     - VC-3 byte, ``lout_spe`` high
     - VC-3 byte
     - ``p - 1`` (0 wraps to 782)
   * - new data
     - 1001
     - new value ``q``
     - 0x00, ``lout_spe`` low
     - VC-3 byte
     - ``q``

These rules hold on every captured output bus and can be checked exactly:

* The VC-3 bytes of a slot fill its SPE bytes in bus order, less the stuff byte of a
  positive justification, plus H3 of a negative one. ``lout_spe`` is high on exactly
  these bytes.
* ``lout_c1j1`` with ``lout_spe`` high marks J1, every 783rd VC-3 byte of the slot,
  counted anew from the J1 of a new-data frame. In a normal or new-data frame with value ``p`` the J1 of that frame's area is at offset
  ``p``, and the area holds no other J1. In a justification frame J1 falls where the byte
  order puts it: at offset ``p + 1`` after a positive justification (none in the area
  when ``p`` is 782), at ``p - 1`` after a negative one (in H3 when ``p`` is 0, and then
  a second J1 at offset 782).
* A justification comes at least four frames after the slot's previous pointer change
  (a justification, a new-data frame or the start of its group). The pointer value
  changes only by a justification or in a new-data frame.
* All member slots of one group carry the same pointer and justify in the same frames
  with the same sign. Groups justify independently of one another.
* A slot without a member carries a normal pointer 0 (H1 0x68, H2 0x00), zero in every
  VC-3 byte, and never justifies.
* In a member VC-3, H4 carries the group's output MFI, which rises by one from each VC-3
  of the slot to the next, with C2, B3 and the zero POH bytes of :doc:`specification`
  (Output frame). While the group is idle its count goes on by one per bus frame, so a
  restart continues it. Columns 29 and 58 of the VC-3 are zero, and every other byte is the
  member's next payload byte in order, or zero in a column where the group underflows.

The frame of a justification cannot be predicted exactly. It depends on the group's fill
(:doc:`specification`, Output pointer justification), and so on the SDRAM's timing. What
is fixed is the direction over a long run. A group whose members run slower than lin_clk
makes positive justifications once its fill has fallen to 7, and one that runs faster
makes negative justifications once its fill has risen to 64. A group that starts at its
slowest member's mark starts with a fill between 8 and 58, so it makes no justification
after its start until its drift has moved the fill that far. A group whose start is
released by anything else, such as a member that loses lock before its first mark or the
loss or disable of a member whose delay kept the group above the alarm limit, starts at
burst 0 of a multiframe that its slowest member has largely written. Its fill is then up
to about 800 bursts, and it justifies negatively from the fourth frame after the start,
in every fourth frame, until the fill is down to 63 (up to about 6 s). A group whose
members drift by no more than one VC-3 byte in four frames (every legal input) never
underflows in steady traffic, so ALARM bit 6 stays 0.

Output pointers at start, stop and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A group starts at pointer 0 at the H1 of the frame in which it starts. Its slots
  carried pointer 0 while unequipped, so a start carries no NDF.
* A group that stops (a restart after an alarm, or no member of it left enabled and in
  lock) sends no more payload from that moment. Its member slots keep the group's
  pointer up to the group's next frame boundary (H1 of slot 0). From that H1 on
  they take pointer 0, with NDF where the group's pointer for that frame (after a
  justification in the frame before) is not 0, and carry unequipped VC-3s from that
  frame's J1 at pointer 0. The VC-3 that was under way is cut short. The group's next
  start is again at pointer 0.
* A slot that joins a running group (a member enabled or locked late, a new SQ or base)
  takes the group's pointer at the group's next frame boundary (H1 of slot 0), with NDF
  where that pointer is not 0, and carries member VC-3s from the group's next J1. Its
  bytes before that J1 are zero. A slot that leaves a running group takes pointer 0 in
  the same way, and a slot that moves between two running groups at one H1 carries NDF.
  A frame in which a slot joins a group or moves into it with NDF carries no
  justification of that group, and the group's next justification comes four frames
  later at the earliest, as for any pointer change of the slot.
* A core reset sets every group's pointer and output MFI to 0. The output generator sends
  filler while the egress stream is empty, and every slot carries pointer 0 until its
  group starts again.
* A line reset takes every member out of lock, so every group stops, and each starts
  again at pointer 0 at its members' next common mark. The bus is all zero while the
  line side is in reset and up to the generator's next C1, one frame after the reset
  ends. Each slot carries filler at pointer 0 until the stream is back in step. No group
  justifies in the first eight frames after CONTROL.LINE_RESET is cleared.
* A chip reset does both, and the bus is all zero until a member is enabled.
* The bus starts at a C1, and its first frame is whole. Rows 0 to 2 of that frame carry
  every slot's SPE bytes as at pointer 0 (zero, ``lout_spe`` high) after a chip reset,
  and after a line reset during which RUNNING has read 0. Otherwise they carry the core's
  stream, so a group that still ran can show its pointer there (its J1 and POH bytes, no
  payload) and take pointer 0 at that frame's H1, as at a stop. That can happen after a
  shorter line reset, and when a member is enabled after a time without one if a group
  still ran at the disable of its last member.
* Filler is the unequipped content at pointer 0 (H1 0x68, H2 0x00, zero bytes, J1 at
  offset 0). After filler in a slot, the generator takes that slot's stream again at an
  H1 of a frame without a pointer change, and sends that H1 with NDF 1001 where its
  pointer is not 0. A slot at pointer 0 resumes without NDF. The change into filler from
  a pointer other than 0 carries no NDF, because the stream that held the pointer is
  gone.

SDRAM data bus
--------------

``sd_dq`` is driven by the chip for write data and by the SDRAM for read data. Edges are
the clk edges at the chip's pad registers, counted from the WRITE or READ in the command
register (edge 0). The SDRAM takes that command at the next ``sd_clk`` edge (edge 1). Cycle
*n* is the time between edges *n* and *n*\ +1.

.. list-table::
   :header-rows: 1

   * - Command at edge 0
     - Bus
   * - WRITE
     - the chip drives beat *k* (k = 0 to 7) from edge *k*, and the SDRAM takes it at edge
       *k*\ +1. The chip keeps beat 7 on the bus in cycle 8 and releases it at edge 9, one
       cycle after the SDRAM has taken it.
   * - READ
     - the SDRAM drives beat *k* in cycle 2+\ *k* (CAS latency 2), and the chip's input
       register takes it at edge 3+\ *k*.

The command spacing keeps one cycle with no driver between the two sides:

* After a WRITE at edge 0 a READ comes at edge 8 at the earliest. The chip releases the
  bus at edge 9 and the SDRAM drives from edge 10, so cycle 9 has no driver.
* After a READ at edge 0 a WRITE comes at edge 11 at the earliest. The SDRAM's last beat
  is in cycle 9 and cycle 10 has no driver.
* A WRITE at edge 8 or 9 after a WRITE at edge 0 keeps the chip driving without a break
  (at edge 9 beat 7 is simply held one cycle). A WRITE at edge 10 or later leaves the bus
  released in cycle 9 at least.

The output enable of the pads therefore changes only at edges at which the SDRAM takes no
write beat: it falls exactly one cycle after the last beat of a burst was launched, and it
rises at a WRITE only when no beat was launched in the two cycles before. The hold of
``sd_dq`` from the enable is timed against the edge that takes the last beat, and the
testbench must check this rule. At the board the chip's release comes 0.6 to 1.4 ns after
``sd_clk`` edge 9 at the fast corner and 1.5 to 3.7 ns after it at the slow corner. That
leaves at least 8.6 ns (fast) and 6.3 ns (slow) before the SDRAM can drive at edge 10, and
about 9.8 ns over the SDRAM's 0.8 ns hold of beat 7 at edge 8 (the derivation is in
:doc:`specification`, Clock tree and port registers).

SPI transactions
----------------

A transaction is 24 bits, most significant bit first, framed by ``spi_cs_n`` low:
bit 23 is 1 for a read, bits 22:16 are the register address, and bits 15:0 are the
write data. On a read, ``spi_miso`` carries the register's value in the last 16 bits,
captured when the address is complete. A transaction cut short is ignored. A write takes
effect on the clk edge after the 24th rising edge of ``spi_sck`` is seen.

Registers
---------

Registers are 16 bits. Unlisted bits read 0 and ignore writes. Unlisted addresses read 0.
CONTROL, MEMBER_CFG and GROUP_CFG reset to 0 on the chip reset alone.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x7DDC
   * - 0x01
     - CONTROL
     - RW
     - 0 LINE_RESET (line soft reset while 1), 1 CORE_RESET (core soft reset while 1),
       2 MBIST_START (write 1 starts the self-test of all seven SRAMs; reads 0)
   * - 0x02
     - STATUS
     - RO
     - 0 SDRAM_READY, 1 LINE_OPEN (line root gate open), 2 CONFIG_BUSY (line
       configuration in flight), 3 MBIST_BUSY, 4 MBIST_DONE, 5 SCHEDULER_BUSY (1 while a
       bank queue holds a request, a bank is open, or a write burst or read return is in
       progress)
   * - 0x03
     - MBIST_RESULT
     - RO
     - 6:0 pass per SRAM, 14:8 fail per SRAM (0 staging 0, 1 staging 1, 2 MFI table,
       3 to 6 reorder 0 to 3); valid with MBIST_DONE
   * - 0x04
     - ALARM
     - RW1C
     - 3:0 delay alarm per group, 4 staging overflow, 5 ingress overflow, 6 egress
       underflow, 10:7 delay warning per group (DELAY_WARN; bits 10:7 read 0 in
       releases 1.0 and 1.1); sticky, cleared by writing 1
   * - 0x05
     - LOCK
     - RO
     - 11:0 multiframe lock per member
   * - 0x06
     - RUNNING
     - RO
     - 3:0 group reading
   * - 0x07
     - REVISION
     - RO
     - 0x0002 in release 1.3 (Revision below)
   * - 0x10 + m
     - MEMBER_CFG[m], m = 0 to 11
     - RW
     - 0 ENABLE, 2:1 GROUP
   * - 0x20 + g
     - GROUP_CFG[g], g = 0 to 3
     - RW
     - 3:0 BASE (output slot of SQ 0)
   * - 0x30 + g
     - GROUP_DELAY[g]
     - RO
     - 15:0 differential delay in bursts (756 per 2 ms multiframe), saturating
   * - 0x40 + m
     - MEMBER_SQ[m]
     - RO
     - 3:0 SQ of the member's last mark since the last chip or core reset (0 before
       it), kept while the member is disabled

Delay warning
-------------

DELAY_WARN lets software move a member before a group reaches the 64 ms limit and
restarts. Release 1.3 has it in its RTL, and the release 1.2 part has it with the same
behaviour from a metal change.

* The group's differential delay is computed as for the delay alarm (GROUP_DELAY[g]).
  DELAY_WARN[g] (ALARM bit 7 + g) is set by every delay result of group g above 18,144
  bursts (48 ms, 24 multiframes of 756 bursts), while the group has a locked member. A
  result of 18,144 or less sets nothing.
* The delay alarm takes the same result above 24,192 bursts. A delay that grows through
  both limits therefore sets DELAY_WARN first and the alarm later, and a result above
  24,192 sets both bits.
* A warning restarts nothing, and the group's traffic goes on.
* The bit is sticky. A clearing write takes it to 0, and the next result above 18,144
  sets it again, so while the delay stays above the limit it comes back within one
  pass of the delay computation over the four groups.
* ALARM takes DELAY_WARN at the same clk edge at which it takes the delay alarm of the
  same result.

.. list-table::
   :header-rows: 1

   * - Reset
     - DELAY_WARN bits
     - Warning in flight
   * - chip reset
     - cleared
     - dropped
   * - core soft reset
     - kept, like the other ALARM bits; no result is computed while the core is in reset
     - dropped
   * - line soft reset
     - kept
     - kept

Revision
--------

REVISION is a constant and reads the same under every reset. Software reads it once
after reset and takes the value as follows.

.. list-table::
   :header-rows: 1

   * - REVISION
     - Part
     - Software
   * - 0x0000
     - releases 1.0 and 1.1 (address 0x07 unlisted)
     - must not rely on ALARM bits 10:7, which read 0, nor on a group going on past a
       member without an output slot (Members without an output slot)
   * - 0x0001
     - release 1.2, the metal change of 1.1
     - can use DELAY_WARN; must not rely on a group going on past a member without an
       output slot
   * - 0x0002
     - release 1.3
     - can use DELAY_WARN and rely on a group going on past a member without an output
       slot
   * - 0x0003
     - release 1.4
     - as 0x0002, and can change a member's SQ or enable a member while its group runs
       (Members without an output slot)

Members without an output slot
------------------------------

A member owns output slot BASE + SQ of its group while the group runs. It owns no slot
if BASE + SQ is past slot 11, or if a member of lower index owns that slot. Such a
member is not sent. A member enabled while its group runs keeps the SQ of its last mark,
0 if it has had none since the last chip or core reset, until its next mark, so it can
be such a member for a while.

* From release 1.3 the group's other members go on. The read pointer still waits for
  the member's writes, and its differential delay, DELAY_WARN and delay alarm count as
  for any member. The member's bursts are not read from the SDRAM. A group in which no
  member owns a slot sends nothing.
* Releases 1.0 to 1.2 stop the group's reads after 16 bursts, and the group's slots
  carry zero bytes from then on (design review E5). Where the member has the SQ of the
  slot's owner in the same group, the owner's bytes are also overwritten from the start.
  On these parts software keeps BASE + SQ of every member within slots 0 to 11 and
  unique, and enables every member of a group before the group starts.

Provisioning
------------

#. Wait for STATUS.SDRAM_READY (about 10,100 cycles after reset).
#. Write GROUP_CFG and then MEMBER_CFG of each member. A write to any MEMBER_CFG
   sends the enable mask to the line domain once STATUS.LINE_OPEN is 1; STATUS.CONFIG_BUSY
   is 1 until it has arrived.
#. Each member starts at its first multiframe mark after lock, and a group starts when
   every locked member holds a common multiframe (see :doc:`specification`).

MEMBER_CFG.GROUP of an enabled member must not change. A member moves by a write with
ENABLE 0 and then one with ENABLE 1 and its new GROUP, and the new group takes it as a
member enabled while the group runs.

The enable mask reaches the line domain within the bounds below, counted from the clk
edge at which the MEMBER_CFG write takes effect. The receiver applies it to each member
at that member's next bus byte, within 13 more line cycles.

.. list-table::
   :header-rows: 1

   * - At the write
     - Mask in the line domain
     - Member updated in the receiver
   * - line gate open, no transfer in flight
     - 3 core and 4 line cycles (81 ns)
     - 3 core and 17 line cycles (0.25 us)
   * - line gate open, a transfer in flight
     - 6 core and 8 line cycles (163 ns)
     - 6 core and 21 line cycles (0.33 us)
   * - line gate closed (STATUS.LINE_OPEN 0)
     - 7 core and 7 line cycles (160 ns)
     - 7 core and 20 line cycles (0.33 us)

Observable outcomes where requests meet
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Requests on one resource
     - Outcome
   * - Read and write of one SDRAM burst
     - a read is issued only after its write is in the same bank queue, so it always
       returns the written data; reads and writes of different banks are in free order
   * - Packer write and burst fetch on one staging SRAM
     - the packer write wins; the fetch waits a cycle; a slot is not rewritten before its
       fetch has read all four words
   * - Read return and output read on one reorder SRAM
     - the read return wins; the output read waits
   * - MFI table write and lookup
     - the write wins; a lookup in the same cycle is retried
   * - SPI write and hardware update of ALARM
     - a bit set by hardware in the cycle of a clearing write stays set, DELAY_WARN
       included; the other bits of that write are cleared
   * - Write of MEMBER_CFG while the line configuration is in flight
     - the newer mask is sent after the current transfer ends
   * - Justification due in the frame in which a group stops
     - a stop before the frame's decision leaves the frame without justification; a stop
       after it lets the justification of that frame complete. The slots take pointer 0
       at the group's next H1 of slot 0 either way
   * - Justification due in the frame in which a slot joins the group or moves into it
       with NDF
     - the join wins: the frame carries no justification of that group, and the next
       comes four frames later at the earliest
   * - Fill crossing a threshold within a frame
     - the decision takes the fill when the output walk reaches H1 of slot 0, once per
       frame and group
   * - Soft reset against traffic
     - the reset side drops its state; both FIFOs between the domains are emptied; the
       other side continues and restarts members at their next marks
   * - MBIST with traffic
     - MBIST is run with CONTROL.CORE_RESET at 1; functional accesses are ignored while
       an engine runs
