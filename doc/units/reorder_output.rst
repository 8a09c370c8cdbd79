Reorder and output stage
========================

The reorder and output stage holds the four reorder SRAMs (one per group), brings every
member's payload back in byte order, and builds the output STM-4 bus. The core part runs
on the unit's gated core clock. The output frame generator runs on the gated line clock,
behind the egress FIFO (17-bit entries, 16 deep). Its frame position stops with the
gate, as does its egress stream, so the two stay in step across a closed gate, and the
bus carries frames again from the generator's next C1 once a member is enabled.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Work
   * - ``reorder_output``
     - core
     - root clock gate, flush decode, the four ``sram_1024x32`` instances
       (``u_reorder_0`` to ``u_reorder_3``) and their port multiplexers
   * - ``reorder_slices``
     - core
     - completion and filler bit for each of the 16 burst slots of 12 member slices, and
       the start flag of each member (slots 0 to 7 complete)
   * - ``reorder_fetch``
     - core
     - per-member fetch pointer, grant, one request register per SRAM, return pipe,
       two-word buffer per member
   * - ``output_slot_map``
     - core
     - output slot of every member (group base plus SQ) and the owner of every slot, and
       ``member_mapped``, which the alignment monitor also takes (release 1.3)
   * - ``output_sequencer``
     - core
     - bus-order walk from H1, AU-3 pointers and justifications per group, slot pointer
       sources and NDF, POH with B3 and H4, members that join a running group, egress FIFO
       writes
   * - ``output_generator``
     - line
     - frame counter, C1 and zero transport overhead, entry check, slot resume, bus
       enable, port registers

Reorder SRAMs
-------------

The address is ``{member, burst slot, word}``. A member's slice lies in the SRAM of its
group at its member index, so 12 of the 16 slice positions of each SRAM are used (768 of
the 1,024 words). The index holds while the member runs, so a new SQ or BASE moves neither
the bursts in its slice nor the reads in flight, and two members of one group never share
a slice. The read tag carries the member, group and burst slot. A read return
(``rtn_valid``) writes the SRAM
of ``rtn_group`` through one multiplexer from the scheduler's word register, because the
return path has no cycle to spare after that register. The return always wins. The
output read waits in its request register while a return writes the same SRAM. All other
SRAM inputs come from registers. The wrappers take the ungated ``clk`` and ``sys_rst_n``,
so the memory self-test runs with the core in reset.

The multiplexer and the group decode add two gate levels between the scheduler's word
register and the SRAM pins. At the slow corner the worst of these paths arrives at
1.53 ns (at ``A_WEN``) against 8.27 ns required, a slack of 6.74 ns, so the path keeps
its place in the read timeline (word register at edge 5, SRAM write at edge 6). The
figure is from the unit alone with ideal clocks and no wires (see Results). The scheduler
stands at the east end of the central band and the reorder row is in the north, so the
placed design must still show this path with its wire.

Slices and fetch
----------------

* ``rtn_done`` marks a burst slot of a member complete. ``fill_valid`` marks it complete
  as filler, and filler reads as zero bytes without an SRAM read.
* Each member has a fetch pointer (slot, word) and a buffer of two 32-bit words. A member
  is eligible while fewer than two words are buffered or in flight and the slot under its
  fetch pointer is complete. One member is granted a cycle, lowest index first, into its
  group's request register. The word reaches the buffer three cycles after the SRAM takes
  the address (address register, SRAM, DOUT register in the wrapper).
* Members of a group consume their word boundaries in the same column. With one word of
  buffering, twelve members of one group would need twelve reads of one SRAM within
  12 cycles while returns take every other cycle. Two words give each read at least
  48 cycles.
* A member without a slot in the column is stepped with its group. In the third cycle
  of a column in which the group's slice pointer leaves a word, its buffer pops that
  word (``shadow_pop``), and at byte 15 of a burst its slot is freed (``shadow_free``).
  Its slots hold filler from the alignment monitor, so a member that gains a slot finds
  its fetch pointer and buffer at the group's position.
* A restart of a group, a member that is not enabled and a member that waits to join its
  group clear the member's slice bits, pointers and buffer. A restart also empties that
  group's request register and return pipe.

Output sequencer
----------------

The sequencer walks the output bus from H1 on: row 3 from column 0 (H1, H2, H3, then the
SPE) and the other rows from column 3, slots 0 to 11 in each column, which is 9,432
entries per frame. It writes one egress entry per cycle while the FIFO is not full, so it
runs ahead of the line by the FIFO depth. Its pipeline has four steps (position, slot
content, payload byte, B3), and every step holds while the FIFO is full. A core reset
restarts the walk at H1 of slot 0. The walk counts its rows from bus row 3, so that every
reset value of the sequencer is zero. The unit's root gate stays closed in reset, and a
reset that is already low when a simulation starts loads nothing else.

* Each group has its own VC-3 position (row, column), which stands on the group's next
  byte. After every column that carries a byte of the group it moves on by one: every
  SPE column, less column 3 of row 3 in a positive justification frame, plus H3 in a
  negative one. The position decides J1, POH, fixed stuff, payload and the group's output
  MFI, which moves on with the last byte of each VC-3. An idle group keeps moving as at
  pointer 0, so its MFI goes on by one per bus frame.
* The pointer is not stored. From the frame boundary to H3 the group's next byte is the
  one at offset 0, so the pointer of the frame, the last justification included, is
  ``783 - (87 row + column)`` of that position, and 0 at J1. A table of the nine row
  offsets and one subtractor serve the H1 and H2 entries.
* The group state changes at the frame boundary, the column end just before H1 of
  slot 0. There a stop sets pointer 0 and cuts the VC-3 (the position returns to J1 and
  the MFI moves on), a start is taken, and the frame's justification is decided from
  ``group_fill``: positive at 7 or less, negative at 64 or more. A group justifies only
  when it was running and stays running, its pointer has not changed in the three frames
  before (a 2-bit count of quiet frames, cleared by a start, a justification or a slot
  that joins with NDF), no slot joins or moves into it with NDF in this frame, and the
  line reset hold is 0.
* The hold is loaded with 8 while CONTROL.LINE_RESET is 1 and counts down at each frame
  boundary, so the first eight frames of the walk after the bit clears carry no
  justification. While the bit is set the groups go on justifying, because the line side
  drops the stream then.
* Each slot takes its pointer source at the frame boundary: it carries group ``g``'s
  pointer if its member is mapped there and ``g`` runs in the new frame, and pointer 0
  otherwise. NDF is set where that changes the value the slot would have shown: a join or
  a leave at a pointer other than 0, a move between groups with different pointers, and a
  stop at a pointer other than 0. The source and NDF are latched for all twelve slots at
  once, so a membership change never splits a group's slots over two frames.
* H1 is ``{NDF, 10, P[9:8]}`` and H2 is ``P[7:0]``, with the I bits (positive) or D bits
  (negative) of ``P`` inverted in a justification frame. H3 is a VC-3 byte in a negative
  frame and zero otherwise. The entry of column 3 of row 3 is the stuff byte in a
  positive frame (``spe`` low). A slot without a source shows pointer 0 and its J1 right
  after H3.
* A slot turns from unequipped to member or back only at the J1 of its pointer source,
  where it latches whether it has a source. A slot whose source changes at the boundary
  is unequipped from there, so it sends zero bytes up to the new J1. Every VC-3 is
  therefore wholly a member VC-3 or wholly unequipped, and the first member VC-3 after
  an unequipped one carries B3 = 0x00. Words are still consumed by the map taken at each
  column end, so a member that changes slot within a VC-3 stays in step with its group.
  That map also gives ``member_consumed``. A member is popped in a column either at its
  slot or by the group's step, never both, and the step comes after the pop of slot 11
  of the previous column.
* POH of a member slot: J1 0x00, B3, C2 0x1B, H4, and 0x00 in G1, F2, F3, K3 and N1. H4
  takes MFI1 from the group's output MFI, with MFI2 in frames 0 and 1 and the SQ nibble in
  frame 15 (frame 14 carries 0). Each slot latches its member's SQ at the frame boundary,
  with its pointer source, because the live map drops the member at once when its group
  stops, the member leaves or its SQ or BASE changes, while the slot carries the member
  VC-3 up to the next boundary. Columns 29 and 58 are zero.
* B3 is kept per slot as a running BIP-8 of the VC-3 bytes that the sequencer sends (H1,
  H2, an empty H3 and the stuff byte are left out). It is stored at the slot's J1.
* A stop (``restart_valid`` or ``group_running`` low) ends the group's payload at once.
  The member slots keep the group's pointer and POH up to the next frame boundary, where
  they take pointer 0.

The egress entry is ``{slot, row start, frame start, pointer change, spe, j1, data}``.
Row start marks H1 in row 3 and column 3 in the other rows, and frame start marks H1.
Pointer change, on an H1 entry, marks a justification or NDF. On an H1 entry ``j1``
(which is otherwise only valid with ``spe``) tells the generator that the pointer is
not 0.

Groups and alignment
--------------------

* Every group has one slice pointer (burst slot, byte) that all its members share. The
  advance decision is taken once per column, before the column's first slot. The group
  advances when every member it owns has the word under the pointer in its buffer.
  Otherwise every member of the group sends a zero byte in that column and the unit gives
  one ``underflow`` pulse. The members therefore stay aligned through an underflow.
* A group starts only at a frame boundary (H1 of slot 0), at pointer 0, once it is
  running, burst slots 0 to 7 are complete for every member that owns an output slot, and
  word 0 of slot 0 is in every such member's buffer. Its first payload byte is then
  column 1 of row 0 of the VC-3 whose J1 follows H3 in that frame. The eight bursts are
  the margin that the specification sets (Groups and output order). The start flag of a member is registered from its
  slot bits and again per group, and both are cleared by a restart or a flush, so a
  stale flag never starts a group.
* ``free_valid`` pulses when a member sends byte 15 of a burst slot, at that member's own
  slot visit, so two pulses never fall in one cycle.
* A member joins a group when it is enabled, or its GROUP changes while it is enabled. If
  the group's output is idle it joins at once, at the group's slice pointer. If the output
  runs, the member waits (``member_pending``) until the group's slice pointer enters its
  next burst slot, then skips that slot too and starts at the slot after it. It thus has
  a whole burst time to fetch its first word. A member that still has a read of its
  former membership in flight (``member_reading``) waits until it has returned, because
  its ``rtn_done`` would mark a slot of the new slice. At the join its fetch pointer is loaded
  with that first slot (``member_join``, ``join_slot``), and until the group reaches the
  slot the member is consumed by neither its output slot nor the group's step and holds
  no group decision back. ``join_slot`` is a burst count modulo 32 (the slice pointer's
  slot with a lap bit), which the alignment monitor compares with its own count of burst
  indices to give filler in the slots in use and the member's first read at the right
  slot.
* ``restart_valid`` clears the group's slice pointer, the pipeline's consume flags for
  the group and the slices of its members, and the group stops. It waits for the frame
  boundary after the one at which the stop takes effect before it can start again.

Output frame generator
----------------------

* The frame position is row 0 to 8, column 0 to 89 and slot 0 to 11. C1 is the first byte
  of row 0, with ``lout_c1j1`` high and ``lout_spe`` low, and the other transport overhead
  outside row 3 is zero. The generator holds no pointer value.
* Each position from H1 to the end of row 3, and each SPE position of the other rows,
  takes the FIFO head if its slot, row-start and frame-start flags match the position,
  and drives ``lout_data``, ``lout_spe`` and ``lout_c1j1`` (``spe`` and ``j1``) from it. A
  head that does not match is dropped. An H1 head that does not match is kept until its
  own H1 position.
* A slot that misses an entry (no head, or one that does not match) sends filler and
  keeps sending it until an H1 entry without a pointer change matches: the unequipped
  content at pointer 0 (H1 0x68, H2 0x00, zero bytes, J1 right after H3). At that H1
  the slot takes its stream again, with NDF 1001 where the entry says the pointer is not
  0. One ``resumed`` bit per slot holds this.
* ``lout_data``, ``lout_spe`` and ``lout_c1j1`` come from port registers. They are zero
  in line reset.
* The bus carries frames only while a member is enabled. The core registers "any member
  enabled" and sends it to the generator through its own two-flop synchronizer. The
  generator starts the frame structure at the next C1 after the bit is set, so the first
  frame is whole, and drives an all-zero bus with ``lout_spe`` and ``lout_c1j1`` low from
  the cycle after it clears. A core reset leaves the member enables as they are, so the
  frame structure goes on with filler through it. The first entry after the release is
  the H1 of slot 0, which waits for that slot's H1, and every slot resumes there at
  pointer 0.
* The egress FIFO's read half takes the core reset through a two-flop synchronizer on
  the line clock, so its head register clears at a line clock edge and the generator
  never loads a head that changes at an instant set by clk. While the line gate is open
  the read half enters reset within three line cycles of the core reset, and an entry
  that reaches the head before then goes out as usual. The line gate opens while
  the core is in reset, so that the synchronizer sees a core reset in idle too. A read
  half that is still in reset when the gate closes again stays there until it reopens,
  with both pointers at 0.
* The line reset reaches the egress FIFO's write half through a reset synchronizer on
  clk. It clears the write half at once, so the sequencer finds the FIFO not full from the
  first clk edge of a line reset and its writes are dropped, and it releases the write
  half two clk edges after the line reset ends.

Decisions
---------

The specification leaves these points open, and we decided them as follows.

* Dropping entries until one matches never converges alone. The generator
  pops one entry per entry position, so the offset between the stream and the position
  never changes. The generator therefore keeps an early frame-start entry until its H1.
  This resynchronizes within two output frames after a reset of either side. While the
  head waits, the FIFO stays full and the sequencer stops.
* The resumed slot's NDF needs to know whether its pointer is 0, and H1 carries only
  ``P[9:8]``. The H1 entry therefore uses its ``j1`` bit, which has no meaning without
  ``spe``, for "pointer not 0", and the entry keeps the 17 bits of the specification.
* The line reset hold counts eight frame boundaries, so it has 4 bits and not 3: a 3-bit
  count that starts when the bit clears covers only seven frames.
* A stop holds the group in the stopping state up to the next frame boundary, where the
  slots take pointer 0 and the group is idle. A start is taken only from idle, so the
  earliest start is at the second boundary after the stop.
* NDF is computed for all twelve slots at the frame boundary and kept per slot (12
  flip-flops beside the 36 of the slot sources), because a stopping group's pointer is
  already 0 when the later slots' H1 entries are written.
* The fill is taken from the alignment monitor as it is, without a copy in the sequencer.
* The read pointer is kept per group and not per member, so that an underflow delays
  every member of the group by the same column.
* A group starts at an output frame boundary and not at the first cycle in which slot 0
  is complete. If it started mid-column, the members before the start slot would begin
  a column later than the rest.
* Readiness counts only the members that own an output slot. A member whose slot is
  beyond 11, or is taken by a lower member index, is not sent and does not hold its group
  back. From release 1.3 the alignment monitor sends it no read and no filler, so
  nothing is written into its slice (design review E5).
* Slices are flushed on ``restart_valid``, while the member is not enabled and while it
  waits to join, and not when ``group_running`` falls. The alignment monitor issues a
  restart before it reads a group again.
* The root gate is open while any member is enabled, any group is running, a return,
  fill or restart arrives, or a request, return or output pulse is pending. Keeping the
  sequencer running while members are provisioned keeps the egress stream in step with
  the generator. It stays open one cycle more after the last member is disabled, so
  that the "any member enabled" register clears.
* The line gate stops the generator's clock when no member is enabled. A frozen port
  register would hold the last byte, which may be H1 or an SPE byte with ``lout_spe`` or
  ``lout_c1j1`` high. We therefore blank the bus from the enable bit, which crosses
  within three line cycles. The mask that disables the last member crosses in the line
  configuration transfer, and the gate closes only 32 core cycles after that transfer
  has arrived, so the bus is all zero well before the clock stops. A rule taken from the
  egress stream (for example "no slot equipped") was rejected. An entry that marks the
  change waits behind up to 16 entries and a transport overhead block, up to about
  53 line cycles, which is longer than the gate's hold. It would also blank the bus
  during a core reset, when the stream is empty.
* In idle and while no member is enabled, the output bus is all zero and carries no
  frame structure.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Return write and output read on one reorder SRAM
     - the return writes, and the read stays in its request register until a cycle
       without a return
   * - ``rtn_done`` or ``fill_valid`` and a free of the same slot in one cycle
     - the set wins, because it belongs to the slot's next burst
   * - ``restart_valid`` and a consume of the group in one cycle
     - the consume is cancelled and no free pulse follows
   * - ``restart_valid`` and a ``free_valid`` already on the port
     - the pulse concerns the flushed contents. The alignment monitor has already reset
       its credits, which saturate at full.

Results
-------

We ran Verilator lint (``--lint-only -Wall``) on the unit with the wrappers, the SRAM
model (``FUNCTIONAL``), the self-test engine and the asynchronous FIFO. No warning names a
file of this unit. We also synthesized the unit alone in Yosys (``read_slang``,
``synth``, mapped to the slow library with ``abc``), with ``sram_1024x32`` and
``clock_gate`` as black boxes. These figures are estimates from before integration.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
   * - ``reorder_fetch``
     - 5,253
   * - ``output_sequencer``
     - 2,288
   * - ``output_slot_map``
     - 1,956
   * - ``reorder_slices``
     - 1,665
   * - ``output_generator``
     - 107
   * - ``reorder_output`` (own logic)
     - 97
   * - egress FIFO (``async_fifo`` with its synchronizers)
     - 917
   * - Total, hierarchical
     - 12,283
   * - Total, flattened
     - 12,692, of which 2,371 flip-flops

The longest path between flops is 19 generic gates. It runs from the configuration
(``member_group``) through the fetch grant into a request register.

After the start margin, the J1 latch of the slot state and the bus enable were added, we
synthesized the unit again with the same Yosys steps, this time with the SRAM wrappers,
their self-test engines and the clock gates included and the SRAM macro read from its
own slow-corner Liberty. That gives 14,056 cells, of which 2,695 are flip-flops (the
figure includes the four self-test engines, which the table above leaves out). OpenSTA
then checked the netlist at the slow corner (1.08 V, 125 C) with ideal clocks, no wires,
10 ns on ``clk`` with 0.3 ns uncertainty, and every input (``rtn_*`` included) 0.6 ns
after the clock edge, as if from a flop.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - worst path in ``clk``, flop to flop
     - 2.01 ns
   * - ``rtn_valid`` to ``A_WEN`` of reorder SRAM 0 (worst return path)
     - 6.74 ns
   * - worst path in ``lin_clk``
     - 7.08 ns

These are estimates before placement. Wires and the clock tree are not in them.


Output pointer justification adds 273 flip-flops to the chip after ``make synth`` (9,180
against 8,907), most of them in the sequencer and the egress FIFO entries (48). Synthesized
alone with Yosys (``read_slang``, ``synth``, ``abc`` on the slow library, no clock gating),
the sequencer grows from 2,402 to 4,033 cells (396 to 561 flip-flops) and the generator from
117 to 170 cells. The chip figures of the change are in the README
(RTL freeze). OpenSTA on the chip netlist of that ``make synth`` run, at the slow corner with
ideal clocks and no wires, gives these worst setup slacks, against the same tree with the
units at their committed version:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack
     - Before the change
   * - ``output_sequencer`` (``clk``)
     - 4.84 ns
     - 6.05 ns
   * - ``output_generator`` (``lin_clk``)
     - 10.00 ns
     - 10.68 ns
   * - egress FIFO write side (``clk``)
     - 7.51 ns
     - 7.48 ns

These too are estimates before placement.
