Toubkal-DDC specification
=========================

Toubkal-DDC realigns up to twelve VC-3 members of high-order virtual concatenation
groups. It takes an STM-4 telecom bus from the framer at 77.76 MHz, stores the C-3
payload of each provisioned member in one 64 Mbit x16 SDR SDRAM, and reads every group
back at the position of its slowest member. The mapper then receives the members of
each group on a second telecom bus, aligned and in sequence order. The chip is one flat
level with its pad ring in IHP SG13G2, with a 100 MHz core clock.

The ports and registers, and every outcome that a user can observe, are given in
:doc:`interface`. This document gives the structure behind them, the sizes and margins,
the floorplan and the clocking.

Data flow
---------

We follow one payload byte through the chip.

#. The line receiver counts the bytes of each bus row, so that the byte at position
   ``p`` after C1 belongs to AU-3 slot ``p mod 12``. Member ``m`` is input slot ``m``.
#. For each enabled slot the receiver follows J1 (``lin_c1j1`` with ``lin_spe`` high)
   and counts that slot's SPE bytes into VC-3 columns 0 to 86 and rows 0 to 8. Column 0
   is the path overhead, columns 29 and 58 are fixed stuff, and the other 756 bytes of
   each VC-3 are C-3 payload. Pointer justifications need no handling because the bus
   marks every SPE byte.
#. H4 (row 5 of column 0) gives MFI1 in bits 3:0 every frame, MFI2 in bits 7:4 of
   frames 0 (high nibble) and 1 (low nibble), and SQ in bits 7:4 of frames 14 (high)
   and 15 (low). The full multiframe indicator is ``MFI = {MFI2, MFI1}`` (12 bits,
   512 ms).
#. Payload bytes, multiframe marks and loss events cross to the core clock in a
   16-entry asynchronous FIFO.
#. The burst packer assembles 32-bit words per member and writes them into the member's
   region of a staging SRAM. Every 16 bytes close a burst, which becomes a write request.
   At each multiframe mark the packer pads and closes the open burst, and records the
   SDRAM offset of the multiframe's first burst in the MFI table.
#. The scheduler writes the burst to the SDRAM. The alignment monitor reads the same
   burst index of every member of a group together, at the slowest member's position,
   into the group's reorder buffer.
#. The output stage walks the output bus in bus order and places the VC-3s of each group
   at the group's own AU-3 pointer. It sends every byte from H1 on, with regenerated
   path overhead, across a second asynchronous FIFO to the output frame generator on the
   line clock. A group's pointer moves by a justification when the payload buffered for
   it runs low or high.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Payload of one member
     - 6.048 MB/s
     - 756 bytes x 8,000 frames/s
   * - Payload of twelve members
     - 72.576 MB/s, 4.536 M bursts/s
     - one write burst every 22.05 core cycles, one read burst at the same rate
   * - Bursts per multiframe
     - 756
     - 16 frames x 756 bytes / 16 bytes; every burst index holds the same payload bytes
       in every member
   * - Member region in SDRAM
     - 32,768 bursts (512 KiB, 86.7 ms)
     - 64 ms tolerance (24,192 bursts) plus read guard and bursts in flight
   * - MFI table span
     - 64 multiframes, 128 ms
     - the 2-bit tag MFI[11:10] resolves any delay inside 512 ms
   * - Staging region
     - 40 bursts (160 words) per member
     - six regions in each staging SRAM; even members in staging 0, odd in staging 1
   * - Reorder slice
     - 16 bursts (64 words) per member
     - 16 slices per reorder SRAM, slice index = member

Words and beats
~~~~~~~~~~~~~~~

Byte ``i`` (arrival order 0 to 3) of a staging or reorder word is bits ``8i+7:8i``.
Word ``w`` of a burst leaves on the SDRAM bus as beat ``2w`` (bits 15:0) and then beat
``2w+1`` (bits 31:16), so the SDRAM holds the payload in arrival order.

SDRAM map
~~~~~~~~~

A burst address ``A[18:0] = {member[3:0], offset[14:0]}`` maps to bank
``offset[1:0] XOR member[1:0]``, row ``A[18:7]`` and column ``{A[6:2], 000}``.
Consecutive bursts of a member rotate over the four banks. Without the XOR, members that
start together would send all twelve reads of one burst index to one bank (design review
R5).

Multiframe lock and marks
-------------------------

* A member gains multiframe lock on a pair of consecutive frames with MFI1 values 0 and
  1, which give both nibbles of MFI2. It loses lock after three consecutive frames with an
  unexpected MFI1, at once on an MFI2 nibble that differs from the expected value in a
  frame with the expected MFI1, and after three whole bus frames without a J1 of that
  member. Only the SQ nibbles of frames 14 and 15 are read, and data is stored only in
  lock.
* While in lock, the receiver sends a mark at the J1 of every frame whose expected MFI1
  is 0. The mark carries the multiframe number ``MFI[11:4]`` and the SQ received in the
  previous multiframe. The first payload byte after the mark is byte 0 of burst 0 of that
  multiframe.
* A loss of lock, or the member being disabled, sends a loss event. The packer closes
  the open burst and stores nothing more for that member until its next mark.
* A newly enabled member, and a member after a loss, starts at its first mark. Before
  that mark is accepted, the packer invalidates the member's 64 MFI table entries, so that
  entries of an earlier MFI cycle are never read as valid.
* After a core reset the packer invalidates the table entries of each enabled member in
  turn, 65 cycles each (about 7.8 us for twelve). A mark that arrives before its member's
  entries are invalidated is not taken, and the member starts at its next mark.

Short and missing multiframes
-----------------------------

* A pointer move, a lost frame or a reset can make a multiframe shorter than 756
  bursts. The packer pads the open burst with zero bytes at the next mark, and the
  remaining bursts of that multiframe are never written. The read side always takes
  756 bursts from each table entry, so a short multiframe costs that member one
  multiframe of data and no lasting shift (design review R2).
* A member whose table entry for the group's read multiframe is missing (not valid, or
  with another tag) while its write position has passed that multiframe gets 756 filler
  bursts in its reorder slice. Filler bytes are zero. The group does not stop.
* A member that is not in lock is left out of the slowest-member search and gets filler
  until it writes the group's read multiframe again.

Groups and output order
-----------------------

* A group has 1 to 12 members, and there are at most four groups. Member ``m`` joins
  group ``MEMBER_CFG[m].GROUP`` when enabled, and moves to another group by a disable and
  an enable (:doc:`interface`, Provisioning). The output slot of a member is its group's
  base slot plus its received SQ.
* A group starts reading at the first multiframe that every locked member of the group
  has stored in the current MFI cycle, at burst 0.
* The read pointer of a group (multiframe, burst) advances when every locked member has
  queued the burst to the SDRAM, or gets filler for it, and every member's reorder slice
  has a free burst slot. A member that owns no output slot takes part in this test, but
  its bursts are not read. Its slice gets filler instead and is emptied at the pace of
  the group's output, so that a member that gains a slot while the group runs carries
  its own bursts from the first one read after the join.
* A member enabled into a running group, or moved into it, joins at the group's next
  burst slot but one. Its slice slots from the group's read position up to that slot
  take filler, and its first own burst lands in the group's slot, so it leaves aligned
  with the group. A member's reorder slice is addressed by its index, so a new SQ or
  BASE while the group runs moves neither its bursts nor its reads in flight.
* The differential delay of a group is the distance in bursts between its fastest and
  slowest locked members' write positions. Above 24,192 bursts (64 ms) the group's delay
  alarm is raised, and the group restarts at the first multiframe that all its locked
  members hold.
* A delay above 18,144 bursts (48 ms, 24 multiframes) raises the group's delay warning,
  ALARM.DELAY_WARN, which restarts nothing (:doc:`interface`, Delay warning). The
  warning is part of the release 1.3 RTL and was first added to the release 1.2 part by
  a metal change.
* The output stage starts a group at pointer 0 at the H1 of an output frame, once the
  group is running and burst slots 0 to 7 are complete for every member that owns an
  output slot, and sends unequipped VC-3s in the group's slots until then. The read side
  follows the slowest member's writes, so the slices fill no faster than the output
  empties them once it runs: the eight bursts (21 us of payload) are the margin against
  the SDRAM's latency and the refresh, and a start at slot 0 alone would underflow one
  burst later. One read position serves the whole group, so an underflow puts a zero
  byte into every member of the group in that column and the members stay aligned.
* A member whose base plus SQ lies past slot 11, or whose slot is taken by a member of
  lower index, owns no output slot and does not hold its group back. A member enabled
  while its group runs keeps the SQ of its last mark (0 after a chip or core reset) until
  its next mark, so it can be such a member for a while. Releases 1.0 to 1.2 get this
  wrong (design review E5): the member's slice is never emptied, the group's reads stop
  after 16 bursts, and its slots carry zero bytes from then on. Where the member has the
  SQ of the slot's owner in the same group, its reads also overwrite the owner's slice.
  Release 1.3 fixes both.
* Once it runs, a group's output follows its members' rate by pointer justifications
  (Output pointer justification below).

Output frame
------------

Every AU-3 slot of the output bus carries its own pointer. A member slot carries its
group's pointer, so all member slots of a group show one value and move together. A slot
that carries no member shows pointer 0 and an unequipped VC-3 (all zero, C2 = 0x00, B3
and H4 included), with J1 as the first SPE byte after H3 in row 3. The pointer bytes,
the bytes that a justification moves and the position of J1 are given in
:doc:`interface` (Output pointers). For a member slot:

.. list-table::
   :header-rows: 1

   * - POH byte
     - Content
   * - J1
     - 0x00
   * - B3
     - BIP-8 over the VC-3 bytes that the slot sent from its previous J1 up to this J1
   * - C2
     - 0x1B (GFP)
   * - H4
     - bits 3:0 MFI1 of the group's output counter; bits 7:4 MFI2 high nibble in frame 0,
       low nibble in frame 1, SQ high nibble in frame 14, low nibble in frame 15, else 0
   * - G1, F2, F3, K3, N1
     - 0x00

* The output MFI is one 12-bit counter per group. It advances by one at every J1 of the
  group's VC-3s, so all members of a group leave aligned. While a group is idle its VC-3
  position is that of pointer 0, so its counter advances once per bus frame, and a start
  goes on from that count. A single counter for the bus no longer fits, because each
  justification slips a group's VC-3s by one byte against the bus frame and against the
  other groups. A negative justification at pointer 0 puts two J1s of the group into one
  bus frame, and a positive one at pointer 782 leaves a bus frame without one.
* A slot carries a member VC-3 only while its member is enabled and its group is
  running, and an unequipped VC-3 otherwise. It changes between the two in two steps. Its
  pointer changes at its H1, and its content changes at the first J1 of the new pointer.
  The bytes in between are zero, so every VC-3 is wholly a member or an unequipped VC-3,
  and the first member VC-3 after an unequipped one carries B3 = 0x00.
* The transport overhead carries H1 and H2 of every slot, a VC-3 byte in H3 at a negative
  justification, and zero in every other byte.

Output pointer justification
----------------------------

A group's VC-3s reach the chip at their source's rate, which differs from lin_clk by a
few ppm, while the output sends 783 VC-3 bytes per slot in every lin_clk frame. Without
justification a group that runs slower than lin_clk empties its reorder slices, and one
that runs faster leaves its surplus in the SDRAM until it overruns the read guard. The
output stage therefore justifies each group's pointer, driven by the group's fill.

Fill and decision
~~~~~~~~~~~~~~~~~

* The fill of a group counts, in bursts, the payload of its slowest locked member that
  is buffered ahead of the output. It is the sum of that member's burst slots in use
  (read requested, returned or filler, until the output has sent byte 15 of the slot)
  and the bursts that it has closed into the staging SRAM beyond the group's read pointer
  (none where it is behind the read pointer). The fill therefore sees payload that waits
  in staging or the SDRAM behind full slices, and a burst counts from the moment the
  packer closes it. It saturates at 127.
* The decision for bus frame ``n`` is taken when the output walk reaches H1 of slot 0 in
  that frame, from a fill at most 64 core cycles old.

.. list-table::
   :header-rows: 1

   * - Fill
     - Justification in frame ``n``
     - Effect
   * - 0 to 7
     - positive
     - the group sends one VC-3 byte less
   * - 8 to 63
     - none
     -
   * - 64 to 127
     - negative
     - the group sends one VC-3 byte more

* A group justifies only if its pointer did not change in frames ``n-3`` to ``n-1``. The
  frame in which the group started counts as a change, so the first justification comes
  four frames after the start at the earliest. So does a frame in which a slot joins the
  group or moves into it with NDF, and such a frame carries no justification of the
  group, because the slot's NDF must also be followed by three frames without a pointer
  operation.
* A stop of the group and a slot's join, leave or move take effect at the group's frame
  boundary (H1 of slot 0) for all the slots concerned, never between the H1s of two
  slots.
* The core makes no justification in the first eight frames of its walk after
  CONTROL.LINE_RESET is cleared (Resets).
* Only a group that runs in frame ``n`` justifies, and all its member slots justify in
  that frame with the same sign.

Thresholds
~~~~~~~~~~

A justification moves one VC-3 byte, which holds 756/783 of a payload byte on average, so
the fill changes by one burst in 16.6 justifications, 66 frames at the full rate. The
fill rises by one as the slowest member queues a burst and falls by one as the output
finishes one, so a sample lies within one burst of the level.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Burst time of one member
     - 2.65 us
     - 16 payload bytes at 6.048 MB/s
   * - Range of the loop
     - +/-319 ppm
     - one VC-3 byte in every fourth frame, 1 / (4 x 783)
   * - Range of a legal input
     - +/-319 ppm at most
     - the input VC-3's own AU-3 pointer changes at most once every fourth frame, so the
       loop follows every input that the framer can deliver
   * - Justifications at 20 ppm
     - one per 64 frames (8 ms)
     - 783 x 8,000 bytes/s x 20 ppm = 125 VC-3 bytes/s
   * - Justifications at 4.6 ppm
     - one per 278 frames (35 ms)
     - 28.8 VC-3 bytes/s
   * - Without the loop, 20 ppm slow
     - slices dry after 2.1 s
     - 256 bytes at 121 payload bytes/s
   * - Without the loop, 20 ppm fast
     - read guard gone after 19 min
     - 32,768 - 24,192 = 8,576 bursts at 7.56 bursts/s
   * - Read time of one burst
     - about 3.7 us (1.4 bursts)
     - from its queued write: the write and the read wait behind at most 32 requests
       (8 per bank queue, above the chosen depth of 4) at about 11 cycles each (3.5 us),
       a refresh (0.1 us), the return (12 cycles)
   * - Low threshold
     - positive at a fill of 7 or less
     - the loop holds the fill at 7 or more against any legal input. At most two bursts
       of it are still being read, so 4 whole bursts (10.6 us) lie ahead of the byte being
       sent, more than twice the read time. The start margin of 8 complete bursts stays
       above it
   * - Start level
     - 8 to 58 bursts
     - for a start at the slowest member's mark. The output waits for the first H1
       after slots 0 to 7 are complete: less than 10 bursts (8 complete, 2 being read) at
       the H1 before, 47.25 written in one frame, 0.3 from H1 to the first payload byte
   * - High threshold
     - negative at a fill of 64 or more
     - a full slice and one frame of payload (16 + 47.25), above the start level, so a
       start makes no justification. The fill counts the bursts waiting in the SDRAM, so
       this needs no bound on the read time
   * - Dead band
     - 8 to 63
     - far wider than the one burst by which a sample can differ from the level, so the
       loop never alternates sign
   * - Fill of a group that runs fast
     - about 64, 48 bursts of it in the SDRAM
     - held at the high threshold; a group that runs slow is held at about 7

The loop thus keeps the drift surplus of a group to about one frame of payload in the
SDRAM, and the read guard of the member regions covers that and the bursts in flight. A
start at the slowest member's mark leaves the fill inside the dead band, so a group makes
no justification after its start until its drift has moved the fill to a threshold. A
start that something else releases (:doc:`interface`, Output pointers) comes at burst 0
of the slowest member's current multiframe, which that member may have largely written.
That is up to 14.4 frames of it (680 bursts) where a member with lock and no mark yet
held the start, from H4 of frame 1 to J1 of the next frame 0, and up to all 756 bursts
where the delay alarm held it. With up to one frame more (47 bursts) before the start's
H1, the fill starts at up to about 800 bursts. Negative justifications in every fourth
frame take it down by one burst in 66 frames, so it reaches 63 within about 6 s.

The cost of the loop is a delay through the chip that depends on the direction of the
drift, by up to 57 bursts (150 us). The alternative, a fill of the slices alone, cannot
see the up to 39 bursts that a start leaves in the SDRAM, and would drain them by up to
2,800 frames (0.35 s) of negative justifications at the full rate after every start.

What the bus shows at a group's start and stop and after each reset is given in
:doc:`interface` (Output pointers). In the core, a core reset clears every group's
pointer, justification history and output MFI counter, and a line reset stops every
group (Resets) and holds the justifications for eight frames after it.

Output pointer design
~~~~~~~~~~~~~~~~~~~~~

The output sequencer (core clock) takes every decision and writes every pointer byte.
The generator on lin_clk only places the egress entries, so it holds no pointer value and
the decision needs no crossing of its own.

* The walk follows the bus: rows 0 to 8, columns 0 to 89 of row 3 (H1, H2, H3, then the
  SPE) and columns 3 to 89 of every other row, slots 0 to 11 in each column. That is
  9,432 entries per frame, 75.5% of the core cycles against 75.2% before. A core reset
  restarts the walk at H1 of slot 0 in row 3.
* Each group keeps its own VC-3 position. It advances after every column that carries
  the group's VC-3 byte: every SPE column, except column 3 of row 3 in a positive
  justification frame, plus column 2 (H3) of row 3 in a negative one. The position
  decides POH, fixed stuff, payload, J1, the slice consumption and the group's MFI.
* Group state is updated when the walk reaches H1 of slot 0. The pointer takes the
  previous frame's justification, stops, joins, leaves and moves are taken, then the
  decision for this frame is made from the fill. The H1 and H2 entries of a
  justification frame carry the old value with its I or D bits inverted.
* The fill comes from the alignment monitor (``group_fill``, 7 bits per group). Its
  status scan already has each group's slowest locked write position and read pointer,
  and it adds their distance, saturated, to the group's slots in use (16 less its
  reorder credits) once per scan of 48 cycles.
* Each slot latches at its H1, from the group state taken at H1 of slot 0, whether it
  carries a group's pointer, and which group, and sets NDF where that changes the
  value. It latches at its J1 whether it carries member content, as before.

.. list-table::
   :header-rows: 1

   * - State
     - Bits
     - Use
   * - pointer, per group
     - 10
     - value carried in this frame's H1 and H2, 0 to 782
   * - justification, per group
     - 2
     - none, positive or negative in this frame
   * - quiet frames, per group
     - 2
     - frames since the last pointer change, saturating at 3
   * - output state, per group
     - 2
     - idle, running, or stopping (from a stop to the second frame boundary after it);
       replaces the start flag
   * - VC-3 row and column, per group
     - 4 + 7
     - position of the group's next VC-3 byte
   * - output MFI, per group
     - 12
     - replaces the one counter of the walk
   * - fill, per group
     - 7
     - ``group_fill`` of the last scan, 0 to 127
   * - justification hold
     - 3
     - frames left without justification after a line reset
   * - pointer group, per slot
     - 1 + 2
     - the slot carries this group's pointer, latched at H1
   * - resumed, per slot, in the generator
     - 1
     - the slot takes entries again after filler

The egress entry grows from 14 to 17 bits:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - data
     - 8
     - byte for ``lout_data``
   * - spe
     - 1
     - value of ``lout_spe``: high on every VC-3 byte, H3 of a negative justification
       included; low on H1, H2, H3 otherwise and the stuff byte of a positive one
   * - j1
     - 1
     - value of ``lout_c1j1`` with ``spe``
   * - slot
     - 4
     - AU-3 slot
   * - row start
     - 1
     - first entry of the slot's row (H1 in row 3, column 3 in the others)
   * - frame start
     - 1
     - H1 entry
   * - pointer change
     - 1
     - on an H1 entry: this frame justifies or carries NDF

The generator pops one entry at every byte from H1 to the end of row 3 and at every SPE
column of the other rows, and drives the three port registers from it. It makes C1 and
the zero transport overhead itself, as before. The entry check and the early-H1 hold
keep the form of the line reset rule (Resets), with H1 in place of J1.

The state adds about 300 flip-flops: 170 in the sequencer, 36 for the slots, 12 in the
generator and 48 in the egress FIFO. With the per-group position counters, the pointer
byte multiplexers and the fill adder in the alignment monitor we estimate about 1,500
cells (0.05 mm2, 5% of the logic), from these counts and not from synthesis. The die is
fixed, so the start utilization of the core rises from 52% to about 53%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
   * - clk
     - pad ``clk``
     - 10 ns
     - 0.3 / 0.05 ns
   * - sd_clk
     - ``clk`` forwarded to port ``sd_clk``
     - 10 ns
     - 0.3 / 0.05 ns
   * - lin_clk
     - pad ``lin_clk``
     - 12.86 ns
     - 0.4 / 0.05 ns
   * - lout_clk
     - ``lin_clk`` forwarded to port ``lout_clk``
     - 12.86 ns
     - 0.4 / 0.05 ns

clk and lin_clk are asynchronous. The crossings are the ingress and egress FIFOs (Gray
pointers), the line configuration (request and acknowledge), the line gate enable, the
output enable bit and the status bits (two-flop synchronizers). Every crossing has a maximum delay of 10 ns.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - line_receiver
     - lin_clk
     - slot counter (on the ungated lin_clk), J1 and POH tracking, H4 extraction, lock,
       ingress entries
   * - burst_packer
     - clk
     - word assembly, staging SRAMs 0 and 1, write requests, marks, MFI table writes
       and invalidation, staging fetch for the scheduler
   * - sdram_scheduler
     - clk
     - bank queues, write-data buffers, command picker, refresh and initialization,
       SDRAM pad registers, read return
   * - alignment_monitor
     - clk
     - write positions, slowest member, delay and alarm, MFI table SRAM and lookup, read
       pointers, read requests, filler, reorder credits
   * - reorder_output
     - clk and lin_clk
     - reorder SRAMs 0 to 3, output sequencer with POH, egress FIFO, output frame
       generator
   * - spi_registers
     - clk
     - SPI slave, register file, soft resets, line configuration, MBIST control
   * - mbist
     - clk
     - shared sequencer of the seven March engines

Each SRAM is wrapped with its output register and its March engine (``sram_1024x32``),
so the engine and the DOUT register sit at the SRAM's pin edge.

Unit interfaces
~~~~~~~~~~~~~~~

The connections are those of ``toubkal_core``. A valid and ready pair transfers in a
cycle where both are high. Event outputs (``*_valid`` with no ready) are one-cycle
pulses. Every unit takes the ungated ``clk`` and places its own root clock gate.

.. list-table::
   :header-rows: 1

   * - Path
     - Signals
     - Rule
   * - receiver to packer
     - ingress FIFO, 18-bit entries (kind, member, SQ, data)
     - the packer pops one entry a cycle at most and never stalls longer than the FIFO
       depth allows
   * - packer to scheduler
     - ``wr_req_*`` (member, offset, staging slot)
     - per member in burst order; taken only into a bank queue with space
   * - scheduler to packer
     - ``stg_fetch_*``, then four ``stg_word_*`` pulses
     - the packer frees the staging slot after the fourth word
   * - packer to alignment
     - ``table_write*``, ``mark_*``, ``burst_*``, ``lost_*``
     - the table write has priority over lookups on the MFI table SRAM
   * - alignment to scheduler
     - ``rd_req_*`` (member, offset, group, slice slot)
     - a read is requested only for a burst whose write was taken into its bank queue
       (same bank queue, so no read passes its write)
   * - scheduler to reorder
     - ``rtn_*`` word writes and ``rtn_done_*``
     - never stalled; the output reader yields the reorder SRAM to them
   * - alignment to reorder
     - ``fill_*``, ``restart_*``, ``member_sq``, ``group_running``, ``group_fill``
     - a filler burst marks a slice slot complete without an SDRAM read; ``group_fill``
       is each group's fill for the justification decision
   * - reorder to alignment
     - ``free_*``, ``member_mapped``
     - one pulse per burst slot that the output reader has emptied; ``member_mapped``
       marks the members that own an output slot (release 1.3)

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Scope
   * - chip reset
     - ``rst_n`` pad, synchronized on each clock
     - everything
   * - core soft reset
     - CONTROL.CORE_RESET
     - packer, staging, alignment, MFI table state, queues, picker, read return, reorder
       and output sequencer, core halves of both FIFOs
   * - line soft reset
     - CONTROL.LINE_RESET
     - receiver, output frame generator, line halves of both FIFOs

* The SPI port, the register file, the refresh and initialization sequencer and the SDRAM
  pad registers keep running through a soft reset.
* The ALARM bits, DELAY_WARN included, are cleared by a chip reset alone.
  A core reset drops the delay results and warnings in flight in the alignment monitor,
  and a line reset leaves both.
* A reset of either side empties both halves of every FIFO between them. The core reset
  reaches the two line-side halves (the egress read half and the ingress write half) as a
  level through two-flop synchronizers on lin_clk, so that their heads and flags change
  only at a line clock edge. It must last more than one line clock period, and up to
  five while the line gate is closed; an SPI write lasts far longer. The line gate
  opens while the core is in reset, so that those halves see a core reset in idle too.
* No port accepts a transfer while the logic behind it is in reset: the receiver drops
  the line input, and the output generator sends an all-zero bus with ``lout_spe`` and
  ``lout_c1j1`` low.
* A core reset sets every group's output MFI counter and pointer to 0 and stops every
  group until its locked members' next common mark. Every slot carries pointer 0 and
  unequipped VC-3s until its group starts again, at pointer 0, so each group's output MFI
  restarts once at a core reset and is continuous from its first member VC-3 after it.
* After a line reset, the output generator sends filler until the egress stream is back
  in step with its own position (design review R9). It holds a frame-start entry (an H1)
  that arrives early until its own H1 position of that slot, and drops other entries
  whose slot or row-start flag does not match. The stream is in step again within two
  frames.
* A line reset takes every member out of lock, because the packer gives every enabled
  member a loss at it. Every group therefore stops and starts again at pointer 0 at its
  members' next common mark. What the bus shows meanwhile is in :doc:`interface` (Output
  pointers at start, stop and reset). The core makes no justification in the first eight
  frames of its walk after CONTROL.LINE_RESET is cleared.

Clock gating and idle
---------------------

Idle means no member enabled and the SDRAM refreshing. Standard-cell power in idle must
stay under 15% of the full-load figure.

* Each unit has a clock gate at the root of its tree. Register banks with a common enable
  get their own gates in synthesis.
* The line root gate opens while any member is enabled, while a line configuration
  transfer is pending or in flight, and for 32 core cycles after it, so that the mask
  that disables the last member still reaches the line domain. Its enable crosses in a two-flop
  synchronizer on the ungated lin_clk trunk, and the line configuration is sent only
  after that synchronizer reports the gate open (design review R7).
* The scheduler's gate closes only with every queue empty, every bank precharged, no
  staging fetch and the read-return pipe empty. The refresh sequencer and the pad
  registers stay on the ungated clock, and its commands reach the command pad register
  directly (design review R8).
* While no member is enabled, the output generator sends an all-zero bus with
  ``lout_spe`` and ``lout_c1j1`` low, before its gate closes. It resumes the frame
  structure at a C1 once a member is enabled. The "any member enabled" bit crosses to the
  generator in a two-flop synchronizer.
* In idle only the SPI front end, the refresh and initialization sequencer, the SDRAM pad
  registers, the line reset synchronizer, the line-gate synchronizer and the core reset
  synchronizer on the ungated lin_clk, the line receiver's framer (line input registers,
  slot counter and bus frame counter) on the ungated lin_clk, and the clock trunks are
  clocked. The framer keeps the bus position through idle, so the receiver applies a
  member's enable at that member's next bus byte however long the gate was closed.
* ``test_mode`` opens every gate.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup
     - Clocks
   * - func
     - test_mode = 0, scan_en = 0
     - clk, sd_clk, lin_clk, lout_clk as above
   * - scan
     - test_mode = 1, scan_en = 1, shift at 20 MHz
     - clk and lin_clk at 50 ns
   * - mbist
     - test_mode = 0, scan_en = 0, the March engines running
     - as func

Scan is full scan in eight chains, one clock per chain, with ``scan_in`` on
``lin_data[7:0]`` and ``scan_out`` on ``lout_data[7:0]`` while test_mode is 1. No chain
ends on the first stage of a synchronizer. One chain holds the lin_clk registers and
seven the clk registers, stitched by location after global placement.

While test_mode is 1, every clock gate is open and every asynchronous reset comes from
the ``rst_n`` pad, not from a register or from logic, so that shifting never resets a
chain. The flow adds these reset multiplexers; functional mode is unchanged.

Shift runs at 20 MHz. The tester changes the scan inputs (the line inputs) 4.15 ns after
the shift clock's edge at the pads and strobes the outputs at the end of the period. Each
line input is both a chain head's scan_in on clk and the data of a line input register
on lin_clk, held to the 10 ns bound between the two clocks behind the line inputs' hold
delay. The flow's hold repair keeps that bound, at the D pins of the line input registers
as at the chain heads, so the delay that a line input register's functional hold takes is
capped by it. On the release 1.4 second layout the window at the slow corner is 4.07 to
4.51 ns after the edge (1.58 to 6.88 ns at fast; ``make scan-window``, run record *Release
1.4 second layout*).

The memory test runs in the functional setup at 100 MHz, so the mbist mode reads the
functional constraints unchanged. Nothing in the func mode holds an engine idle, so the
engines, the BIST port of every SRAM and the compare paths are already timed there at
speed, beside the functional port. The SRAM's Liberty has no timing arc on A_BIST_EN,
the select between the two ports. Each engine raises it at least one cycle before its
first access and drops it one cycle after its last compare, so the select never changes
in a cycle in which the macro is accessed.

Floorplan
---------

The die is square, and its size is the larger of what the pad ring and a 52% start
utilization need.

* Pad ring: 23 pads of 80 um on the north, east and south sides, two 180 um corner cells,
  a 70 um bond pad and a 70 um seal-ring offset give 2,480 um, and the 5 um fillers on both
  sides of every supply pad (some of the kit's supply pads break its rules where they abut
  another pad) make 2,510 um.
* Utilization: the cells at the start of placement (0.974 mm2 with scan flops, ties and
  the placer's buffers) and the seven SRAMs (0.981 mm2) fill 52% of a 1,939 um core. With
  350 um on each side for seal ring, bond pad, pad and core ring, the die is 2,639 um
  square. The utilization sets the die (run record *Die size from the measured cell area*).
* Pads follow :doc:`pinout`: line input on the west, line output, SPI, clock, reset and
  test on the north, SDRAM data on the east, SDRAM address and command on the south, and
  sd_clk as the southernmost east pad at the south-east corner. Each side has a core and
  an I/O supply pair, and the west has the fifth core pair.
* The SRAMs stand in two rows along the north and south core edges, 50 um from the edge,
  so that the west-to-east write flow never crosses them. North: reorder 0 to 3 with a
  100 um gap at the middle under the line output pads, pins facing south. South: MFI
  table, staging 0 and staging 1 from the west, pins facing north. The south-east corner
  stays free for the scheduler and the SDRAM pad registers.
* The central band holds the logic, which the placer arranges by connectivity. Each DOUT
  register and March engine is part of its SRAM's wrapper and lands at the pin edge.
* Signals use Metal1 to Metal5. The supply grid uses TopMetal1 and TopMetal2, with
  Metal5 straps over the SRAMs only.

The built floorplan, read from the final database of the closure build (commit 7b4e6bf)
with OpenDB, and the port register offsets from our own timing of the clean build's final
database (every stage from an empty build folder on the flow of commit a04bbf2, run record
*Clean build*) with the functional constraints and the hand-off views' extracted parasitics
(max at the slow corner, min at the fast one), against the first floorplan plan:

.. list-table::
   :header-rows: 1

   * - Item
     - Built
     - First plan
   * - Die
     - 2,639 um square (6,964,321 um2, the locked outline)
     - about 2,480 um, set by the pad ring and the utilization alike
   * - Core
     - (350.40, 351.54) to (2,288.64, 2,286.90) um, 1,938.24 x 1,935.36 um (3.751 mm2)
     - about 1,810 um
   * - Utilization
     - 53.1% at global placement (1.012 mm2 of cells), 53.5% after placement (1.025 mm2),
       60.2% in the clean build's final database with the tree's, the repairs' and the ECO's
       cells (1.279 mm2 and 189 antenna diodes, fill cells not counted; 191 diodes on the
       closure rebuild, 159 on the closure build)
     - 52% with about 0.72 mm2 of cells after scan and the tree
   * - SRAMs
     - 416.64 x 336.46 um each. North row 50 um below the core's top edge, from its west to
       its east edge, with gaps of 85.8, 100.0 (middle) and 85.9 um. South row 50 um above
       its bottom edge from the west edge, 20 um gaps, 648 um left free at the south-east
       corner. Central band 1,162 um high
     - 50 um edge channels, 100 um middle gap in the north row
   * - Pad ring
     - pads 80 x 180 um from 140 to 320 um in from the die edge, bond pad centres 105 um
       from it, 23, 23, 23 and 17 pads on the north, east, south and west (:doc:`pinout`)
     - 2,480 um before the fillers beside the supply pads
   * - Straps
     - TopMetal1 and TopMetal2, 10 um on a 150 um pitch, and a 10 um ring of each net on
       both layers. Metal5 3 um on a 20 um pitch over the SRAMs
     - widths from an early power estimate
   * - Port register offsets, slow / fast
     - SDRAM 3.393 to 3.571 / 1.488 to 1.578 ns (178 and 90 ps spread), line output
       3.698 to 3.932 / 1.564 to 1.634 ns (234 and 70 ps spread)
     - SDRAM 3.5 ns slow and about 1.6 ns fast, line output about 3 ns slow and at
       least 1.5 ns fast, each group within 300 ps

What changed from the first plan, and why:

* The die is 2,639 um, not the 2,480 um of the pad ring. The cells measured at RTL
  freeze (0.974 mm2 at the start of placement, against about 0.72 mm2 planned after scan
  and the tree) need a 1,939 um core for 52%, so the utilization sets the die.
* The start utilization is 53.1%, not 52%. The output pointer justification came after
  the outline was locked and adds its cells to the same core (Output pointer design).
* The line output registers aim at 3.90 ns at the slow corner once routed, not 3.5 ns. At
  3.5 ns the closure build put them 1.386 to 1.433 ns after the lout_clk pad at the fast
  corner, under the 1.5 ns minimum, and lout_c1j1's output hold passed by 0.009 ns. Our
  timing of that build's databases at fast traced the loss: 1.57 to 1.70 ns after the tree
  (placement estimate), 1.31 to 1.42 once routed, 1.46 to 1.51 after the clock branch
  stage balanced them at slow, 1.42 to 1.47 after the ECO's reroute. Routed, the branches'
  fast delay is about 2.4 times shorter than their slow delay, not 2.2. The clock branch
  stage after routing aimed the line output branches at 3.85 ns at slow, and the closure
  rebuild read 1.516 to 1.571 ns at fast and 3.59 to 3.73 ns at slow, where the line
  outputs keep over 1 ns of setup slack. A branch lands up to 0.06 ns under its aim, so
  the aim is now 3.90 ns; the clean build reads 1.564 to 1.634 ns at fast.
* The clock branch stage splits a port register leaf whose registers spread over more
  than 900 um (half-perimeter of their box) into two leaves behind a fork buffer. The
  tree clusters port registers by group, not by place: on the closure rebuild one line
  output leaf reached four registers over 711 by 488 um, and with three antenna diodes its
  far pin read 159 ps of clock slew at typical against the 150 ps limit.
* The SDRAM pad registers aim at 3.40 ns at the slow corner once routed, 3.5 ns after the
  tree. At 3.5 ns the closure rebuild's commands passed setup by 0.004 ns (sd_addr[0])
  while the group's other margins were 0.21 ns or more, so 0.1 ns moved to the commands.
  The clean build's sign-off reads +0.124 ns there, and its worst hold +0.055 ns at fast.
* The straps are 10 um wide. At 4 um, the grid analysis of the clock tree database,
  fed only at the five core pad pairs, read 2.1% and 2.2% drop, so they were widened
  (run record *Idle power, electromigration and IR at 1.25 times the workload*).
* The pad ring needs 2,510 um with the 5 um fillers beside the supply pads, still under
  the die that the utilization sets.
* The SDRAM pad registers keep within 300 ps at both corners, the sd_dq enable register
  apart (Port registers).

Spare cells
~~~~~~~~~~~

The core carries spare cells so that a logic fix can be made in metal only. They stand in
66 groups of 16 cells on a 10 x 10 grid over the core, one group at the middle of each
grid square (193.8 um by 193.5 um). The 34 points that fall on an SRAM, its 10 um halo
or 30 um round the halo are skipped: columns 0 to 6 of rows 0 and 1 over the south SRAM
row, and all of rows 8 and 9 over the north row. Each group fills two rows of at most
30 um eastward from its point, snapped to the sites, and is FIRM, so later legalization
moves other cells round it.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Inputs held
   * - sg13g2_inv_2
     - 4
     - 4
   * - sg13g2_nand2_2, sg13g2_nor2_2
     - 2 each
     - 8
   * - sg13g2_mux2_1
     - 1
     - 3
   * - sg13g2_xor2_1
     - 1
     - 2
   * - sg13g2_a21oi_1
     - 1
     - 3
   * - sg13g2_buf_2
     - 1
     - 1
   * - sg13g2_dfrbp_1
     - 1
     - 3 (D, RESET_B, CLK)
   * - sg13g2_tielo
     - 3
     - drives 8 inputs each, the kit's fanout limit

The 1,056 spare cells take 13,053 um2, 1.17% of the 1.113 mm2 of standard cells in the
final database of the 1.1 release build (1.120 mm2 in the 1.1 clean build), and 0.35 points of core utilization. In the place stage of
the run that first built them (run record *Spare cells*) they were 1.26% of the 1.038 mm2
placed.

* Names: ``spare_rROW_cCOLUMN_KIND_INDEX``, with rows counted from the south and columns
  from the west (``spare_r3_c5_nand2_0``). The tie cells are ``spare_rROW_cCOLUMN_tielo_N``
  on the nets ``spare_rROW_cCOLUMN_tie_N``.
* Every input is tied low through a tie cell of its own group, and every output is left
  open. The flop is therefore held in reset with its clock low.
* The gates, the tie cells and the tie nets are dont_touch. The flops are not, because
  the tree builder stops on a dont_touch flop. No repair or tree step reaches them, since
  their clock pins are on a tie net and their outputs drive nothing. The tree stage left
  every spare as placed in that run, and so did routing and the ECO of the 1.1 builds;
  ``make spare-cells`` on their final databases checks their places, ties, open outputs
  and supply pins.
* The place stage makes them, after the scan chains were stitched at global placement,
  so no spare flop is in a chain.
* From release 1.3, a group with 8 or more registers of the register file or the
  alignment unit within 150 um of its point (Manhattan, at global placement) is ringed by
  placement blockages, 4.8 um wide at its ends and one row high above and below, so that
  the wires of a metal change find room beside its spares. The 1.2 change drew most of
  its spares from such groups (design review E6, E7, F5).
* They are counted apart from the design's logic cells. Sign-off's cell count reads the
  synthesised netlist, which has none, and the other areas in this document come from the
  clean build, which predates them.

Release 1.4
~~~~~~~~~~~

Release 1.4 is an all-layer revision that mends five faults of the 1.3 RTL. REVISION
reads 0x0003.

* The reorder slices are addressed by member index at the fetch and at the read return
  (design review F6). The read tag no longer carries the SQ.
* A member that joins a running group starts at the group's slice position with filler
  for the slots in use (design review F8, Groups and output order).
* Each output slot latches its SQ at the frame boundary, so that the frame-15 H4 of a
  member VC-3 carries its SQ when the group stops or the member leaves inside it
  (design review G1).
* The egress FIFO's read half and the ingress FIFO's write half take the core reset as a
  level through two-flop synchronizers on lin_clk, and the line gate opens while the
  core is in reset (Resets, design review G2).
* One gate holds the sd_dq pad enables off while scan_en is 1 (design review G3).

Release 1.3
~~~~~~~~~~~

Release 1.3 is an all-layer revision. Its RTL holds DELAY_WARN and REVISION, which the
release 1.2 part had gained by a metal change (next section), and fixes design review
E5. REVISION reads 0x0002.

* ``delay_warn[g]`` of the alignment monitor and the DELAY_WARN register ``warn[g]`` of
  the register file are ordinary flops. They are in the scan chains like every other
  register, and the flow's clock gating may gate ``warn[g]``, whose enable is that of
  ALARM (a warning or a write to ALARM). The next state is as in the table below.
* E5 is fixed in the alignment monitor (Groups and output order). The output slot map's
  ``member_mapped`` goes to the monitor, which gives a member without a slot filler in
  place of its reads. The output steps that member's slice with its group's slice
  pointer and frees its slots, so that its credit follows the group and its slice is in
  place when it gains a slot. Groups whose members all own slots work as in 1.2.

Release 1.2 metal change
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds DELAY_WARN and REVISION (:doc:`interface`, Registers and Delay
warning) in metal only, on the final database of the base build. The base's RTL and
flow stay as they are, the change to the RTL, the reference model and the testbench is
kept as patches in ``eco/``, and ``make eco`` applies it to a copy of the base's
database. Cells keep their masters and places, so the front-end layers, the fill cells
and TopMetal1 and TopMetal2 with their vias are those of the base. Only spare cells are
joined, and only the nets that the change touches are routed again.

New logic, by register of the patched RTL:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock and reset
     - Next state
   * - ``u_core.delay_warn[g]`` (alignment monitor)
     - the alignment monitor's gated clock, core reset
     - ``delay_3_valid & delay_3_any & (delay_3_group == g) & (delay_3_total > 18144)``
   * - ``u_core.u_registers.warn[g]`` (DELAY_WARN)
     - clk in the RTL, behind the ALARM register's clock gate in the layout; chip reset
     - ``warn[g] & ~clear[g] | delay_warn[g]``, with ``clear[g] = write_strobe &
       (shift[22:16] == 0x04) & shift[7 + g]``
   * - ``u_core.u_registers.read_shift[7 + g]``
     - as in the base
     - the base's next state, or ``warn[g]`` where the address 0x04 of a read is complete
   * - ``u_core.u_registers.read_shift[0]``
     - as in the base
     - the base's next state, or 1 where the address 0x07 of a read is complete
   * - enable of the ALARM register's clock gate
     - 
     - the base's enable, or any of ``delay_warn[3:0]``

The base reads 0 at ALARM bits 10:7 and at address 0x07, so an OR at the D pin of those
four and one read_shift flops gives the new read value, and the base's read mux stays as
it is. The comparison with 18,144 is one gate tree on the signed 19-bit total, which
serves all four groups, since the monitor computes one group's delay at a time.

* Spares are found by query. Each gate first takes the free spare of its kind nearest
  the pins that it joins, and gates then trade places, or move to a free spare, wherever
  that shortens the wiring. Each group has one flop, one a21oi_1 and one mux2_1, so the
  change spreads over about 17 groups round the register file.
* A register output that already drives eight pins (the kit's fanout limit) is taken
  from its Q_N through a spare inverter. An output that drives only a hold buffer is taken
  after the hold chain, since the base needed that delay against the later clock of the
  register file.
* The warning registers take spare flops on leaves of the alignment monitor's gated clock,
  as the delay alarm's registers do. A leaf qualifies if the first cell above it that is
  not a buffer is that clock gate and it has fewer than eight sinks, and the nearest one
  is taken.
* The DELAY_WARN registers are clocked behind the ALARM register's clock gate, and that
  gate's enable gains the OR of the four warnings. The ungated leaves of clk come about
  1.8 ns ahead of the register file's gated leaves (4.6 ns at the slow corner), so a
  DELAY_WARN register on one of them would miss hold into read_shift by about 1.5 ns at
  the slow corner and 0.6 ns at the fast one, which spare buffers cannot make up. The
  gate is closed only where ALARM keeps its value, and DELAY_WARN keeps its value there
  too. Each DELAY_WARN register has a spare buf_2 of its own on the gate's output, so that
  the clock pin's slew stays under 150 ps at the typical corner.
* RESET_B joins the net of the unit's own reset tree nearest the flop with fewer than
  eight sinks: the core reset for the warnings, the chip reset for DELAY_WARN.
* The new flops stay out of the scan chains. Scan then neither sets nor observes them,
  and the record counts the stuck-at faults that this leaves uncovered.
* Every new register path must keep at least +1.0 ns of setup slack at the slow corner
  with sign-off's parasitics, and hold at the slow and fast corners. No cell is added,
  moved or resized.
* Routing holds every other net. In a scratch session from a DEF of the edited database,
  each held net's wiring becomes special wiring, so the router treats it as fixed metal.
  The touched nets (new nets, the base nets that gain or lose a pin, and the tie nets of
  the spares taken) are routed there, and their wiring is copied back into the ECO's
  database. Where the router's markers name a held net, no legal route exists round that
  net's metal, and the next round routes it again as well. The record lists those nets.
* Antennas are mended without diodes, by jumpers to the next layer up on the new global
  routes.
* Metal fill is removed where the new wires need room, and only those windows are
  filled again. Fill on TopMetal1 and TopMetal2 stays as it is.

Clock tree and port registers
-----------------------------

* clk and lin_clk each have one tree from their pad. The unit gates sit at the roots, and
  sd_clk and lout_clk are tapped ahead of them and sent to their pads.
* The tree is built from the registers up. Each bank gate from synthesis drives its
  registers through leaf buffers, one for each cluster of up to 8 registers split by
  place, at the cluster's centre. A cluster is split further until the load of its pins,
  with a wire from the centre to each of them at 0.145 fF/um, stays within what its
  buffer drives at about 110 ps of slew at typical: 20 fF for sg13g2_buf_1, 45 fF for
  sg13g2_buf_2 and 95 fF for sg13g2_buf_4. Levels of sg13g2_buf_4 and sg13g2_buf_8 (95
  and 190 fF) are added above the leaves until the gate, an sg13g2_slgcp_1, drives 25 fF
  or less, and the gate is placed at the centre of what it drives. Every bank has one
  leaf level at least.
* One sg13g2_buf_16 beside each clock pad drives its tree, and the forwarded clocks are
  tapped from the pad's net ahead of it. The tree builder then buffers each root buffer's
  net to the unit gates and to the registers and bank gates of the ungated trunk, and each
  unit gate's net to its registers and bank gates: leaf clusters of 8 sinks within 60 um
  driven by sg13g2_buf_2, sg13g2_buf_4 at the start of each net and along its trunk, a
  buffer every 200 um, and no dummy loads. The kit's fanout limit of 8 binds the clock
  nets too.
* The builder balances each net alone. The flow then reads every register's clock
  arrival at the slow corner, and each clock gate or register tree whose registers come
  more than 0.1 ns before the clock's target gets delay cells ahead of it, from the root
  down. The target is the latest mean arrival among the branches of 100 registers or more
  that hang from no other branch. Port registers are left out, and a branch that also
  clocks port registers gets no delay; the port registers take their own offsets after
  this (Port registers).
* A unit gate (sg13g2_slgcp_1, the kit's one clock gate size) drives its tree's root
  buffer. Where the builder places that buffer more than 200 um from the gate, at the
  centre of the tree, the buffer moves beside the gate and drives the long wire itself.
* The SRAM clock pins hang on the root's tree, about 2 ns before the register target at
  slow and 0.9 ns at fast. Data into an SRAM loses that much setup and gains it in hold,
  which the SRAM paths have to spare (tree stage of the first trial of this tree: setup
  into the SRAMs +2.99 ns at slow, hold +0.29 ns into them and +1.67 ns out of them at
  fast, on the placement estimate).
* Hold repair after the tree keeps 0.05 ns at the fast corner on the placement estimate,
  and the ECO repairs hold at 0.05 ns on extracted wires, then checks the rerouted wires
  again: a slew or capacitance miss sizes its driver up, and a hold miss gets a delay cell
  ahead of its endpoint where its setup slack allows, with the nets of those cells routed
  again, for up to two rounds. Each extraction runs in a session of its own. In the first tree, whose units came up to 0.8 ns apart at fast, a margin of 0.15
  ns put a delay cell on almost every scan shift path (runs/hold_delay.rst).
* The port registers stand beside their pads: each SDRAM, line output and line input
  register of one pad is placed inside the core edge at the core-side pin of that pad at
  global placement, before the scan chains are stitched, and is fixed once legal. The two
  registers that synthesis merged for several pads (the sd_dq enable for all 16 sd_dq
  pads, and the sd_dqm pair, whose pads stand at both ends of the east side) stay where
  global placement balanced them between their pads. The offset branches split the port
  registers of one of the builder's leaves into clusters within 95 fF.
* A pad whose core-side pin faces an SRAM or its halo (sd_dq[12] to sd_dq[15] face
  u_core.u_reorder.u_reorder_3, flush with the core's east edge) has its registers at
  the nearer end of the macro along the pad's side, ties to the south or west end, 4 um
  inside the core edge as the others.
* The scan chain goes on from an output port register's Q through a buffer of its own
  (scan_link_*, sg13g2_buf_2) beside the register, so that Q carries the pad's net and
  that buffer alone. Without it the next flop of the chain, up to 330 um along the pad
  ring, loaded the Q of sd_addr_core[8] to 102 fF.

Port registers
~~~~~~~~~~~~~~

Port registers are timed against the forwarded clock at its output pad input. Their offset
is their clock arrival minus that of the forwarded clock's pad input. The line input
registers, with the rest of the line receiver's framer on the ungated lin_clk trunk, are
measured from the lin_clk pad's output instead, and aim at the mean arrival of lin_clk's
other registers, which the tree stage and the clock ECO each read anew, so that they
stand with the gated registers that they feed. The flow places delay on each group's
clock branches after the tree and again after routing.

.. list-table::
   :header-rows: 1

   * - Registers
     - Window, slow corner
     - Window, fast corner
     - Aim
   * - SDRAM pad registers (command, address, data out and in)
     - read capture at least 3.0 ns, commands at most 4.5 ns
     - read capture at most 4.2 ns, commands at least 1.2 ns
     - 3.5 ns slow after the tree, 3.40 ns slow after routing, about 1.5 ns fast
   * - line output registers
     - about 3 ns
     - at least 1.5 ns
     - 3.5 ns slow after the tree, 3.90 ns slow after routing
   * - line input registers
     - hold closed by delay on the data path
     -
     - the mean of lin_clk's other registers after the lin_clk pad's output, read at
       each stage

Each group of port registers is balanced within 300 ps, except the sd_dq enable register.
It drives the 16 pads through a gate at each pad that scan_en holds off in shift, and
aims 0.4 ns earlier than the other SDRAM pad registers to cover that gate and its buffer.
Its hold at the pads is timed against the edge before (below), so the earlier edge costs
nothing there.

The output enable of the sd_dq pads is 0.93 ns from its pin to the pad at the fast corner,
against 1.90 ns for the sd_clk pad. Released at the edge at which the SDRAM takes the last
write beat, the bus went high-impedance inside the SDRAM's 0.8 ns hold of that beat
(-0.164 ns on 16 of 47 sd_dq outputs at the fast corner in the first whole sign-off pass).
We keep the enable high for one more cycle instead. A WRITE at edge 0 releases the bus at
edge 9, and the earliest READ after it (edge 8) has the SDRAM drive from edge 10, so the
enable's hold is timed against edge 8 by a multicycle exception (cycles in
:doc:`interface`, SDRAM data bus). The margins below take the clock, register and pad
delays of that pass (func mode, extracted, 5% derates) for the earliest release, and the
kit's tristate-disable arc at 10 pF with the latest enable clock of that pass for the
latest one (an estimate). OpenSTA with the functional constraints on that pass's final
database and fast parasitics reads +9.83 ns for the enable's hold with the exception.
The whole sign-off run of the closure trial build passes output hold at every corner with
the change (runs/sd_dq_output_enable.rst).

.. list-table::
   :header-rows: 1

   * - From the clk pin edge
     - Fast corner
     - Slow corner
   * - sd_clk at its pad, earliest
     - 2.65 ns
     - 6.16 ns
   * - sd_dq released at its pad, earliest
     - 3.30 ns
     - 7.70 ns
   * - sd_dq released at its pad, latest
     - 4.0 ns
     - 9.9 ns
   * - release after the sd_clk edge
     - 0.6 to 1.4 ns
     - 1.5 to 3.7 ns
   * - hold of beat 7 at the edge before (0.8 ns and 0.05 ns uncertainty)
     - +9.8 ns
     - +10.7 ns
   * - release ahead of the SDRAM's first drive, one edge later
     - 8.6 ns
     - 6.3 ns

The SDRAM's own delay to low impedance after that edge only adds to the last row. Before
the change the release came one cycle earlier, 10 ns closer to the beat's hold and 10 ns
further from the read data. On the closure build our own timing, with the pad's
tristate-disable arc, puts the release 1.60 to 4.39 ns (slow) and 0.66 to 1.74 ns (fast)
after the sd_clk edge, at least 5.6 ns ahead of the SDRAM's first drive, and reads
+10.779 ns (slow) and +9.824 ns (fast) for the enable's hold (:doc:`integration`, Board
timing).

Power grid
----------

* TopMetal1 (vertical) and TopMetal2 (horizontal) straps cover the core, joined to a
  TopMetal1/TopMetal2 core ring that the five core pad pairs feed. Metal1 rails carry the
  rows, and Metal5 straps over each SRAM reach its Metal4 VDD!, VDDARRAY! and VSS! pins.
  Metal2 to Metal5 carry no straps over the standard cells.
* The ring's two nets, each 10 um wide, stand 5 um apart, 2 um inside the core's edge:
  TopMetal2 needs 5 um beside a line over 5 um wide on a parallel run of over 50 um
  (TM2.bR, among the recommended rules of the kit's main deck). That deck measures the rule
  with shielding and does not mark two wide lines side by side, so ``make tm2-space`` reads
  the final GDS for it.
* The static drop may be 2% per rail at 1.25 times the full-load power, that is 1.6% at
  the workload's power. We split it into 0.4% for pads and ring, 0.8% for the top mesh
  and 0.4% for vias and rails.
* Current density stays under 70% of the DC limits of the technology at 1.25 times the
  workload's current.

Antennas and fill
-----------------

* The SRAMs' abstracts carry antenna figures, but not the macro's own metal and gates, and
  an SRAM output's driver joins its net only on Metal2 at the macro's edge. Every SRAM
  input therefore has an antenna diode beside its pin, and every standard-cell input that
  an SRAM output drives has one beside its cell, so that each diode joins the gate's metal
  on the lowest layers. They are placed ahead of the first global route and again for any
  net that a later repair puts on a macro pin. The router's antenna repair adds diodes
  on any other net where its own check asks for them.
* Antenna ratios are judged on the final GDS as well as on the database: with the macros'
  metal and gates counted, and a diode or driver counted for a layer only where that layer
  and those below it join it to the gate (``make antenna-gds``, a stricter copy of the
  kit's antenna deck made at run time). No ratio may exceed the kit's 200.
* Metal fill keeps the kit's fill rules (MFil.*, M1Fil.* to M5Fil.*, TM1Fil.*, TM2Fil.*):
  1 to 5 um shapes, 0.42 um from each other and from the layer's own shapes. Those rules
  are among the kit's extra rules, which sign-off runs on the final GDS. A tile keeps or
  drops each patch of fill whole, so that no two kept pieces of one patch stand closer
  than 0.42 um.

