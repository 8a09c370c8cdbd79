Line receiver
=============

The line receiver's framer (stages 0 and 1 below) runs on the ungated line clock, so that
its slot and bus frame counters keep the bus position while the line gate is closed, and
a member enabled from idle is read on its own bytes from its next bus byte. The member
state file and stages 2 and 3 run on the gated line clock. The receiver registers the STM-4 bus at the port,
counts the AU-3 slots, follows J1 and the path overhead of every enabled member, checks
the H4 multiframe indicator and writes payload bytes, multiframe marks and loss events
into the ingress FIFO. Member ``m`` is input slot ``m``.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Work
   * - 0
     - ``receiver_framer``
     - port registers for ``lin_data``, ``lin_spe`` and ``lin_c1j1``
   * - 1
     - ``receiver_framer``
     - slot counter (restarted by C1, then modulo 12) and a 3-bit bus frame counter
   * - 2
     - ``line_receiver``
     - read of the slot's state from the member state file
   * - 3
     - ``receiver_member_update``
     - next state and entry, written back to the state file and the entry register

Because a row is 1,080 bytes, a multiple of 12, the slot counter needs no row byte count.
Nothing is processed before the first C1 after reset. The bus visits a slot every 12th
byte, so the single read in stage 2 and the single write in stage 3 never meet on one slot.

Member state
------------

The state file holds 35 bits for each of the 12 slots.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - enabled
     - 1
     - member was enabled at its last visit, so a disable can send its loss event
   * - row, column
     - 4, 7
     - VC-3 position of the next SPE byte; row 15 means no J1 seen yet
   * - j1_frame
     - 3
     - bus frame count at the last J1
   * - lock
     - 1
     - multiframe lock, also the ``member_lock`` output
   * - candidate
     - 1
     - the last H4 carried MFI1 = 0 while hunting
   * - mfi1, mfi2
     - 4, 8
     - expected MFI of the current frame; while hunting, the high nibble of ``mfi2``
       holds the candidate's MFI2 nibble
   * - errors
     - 2
     - consecutive frames with an unexpected MFI1
   * - sq
     - 4
     - SQ nibble of frame 15 of the last multiframe

Rules
-----

* J1 (``lin_spe`` and ``lin_c1j1`` high) sets the member to row 0, column 0. The next SPE
  bytes count through columns 0 to 86 and rows 0 to 8. Column 0 is path overhead, columns
  29 and 58 are fixed stuff, and the rest are payload. SPE bytes after row 8, column 86
  and before the next J1 are ignored.
* H4 is the overhead byte of row 5. While hunting, an H4 with MFI1 = 0 makes a candidate,
  and an H4 with MFI1 = 1 in the next frame gives lock with
  ``MFI2 = {nibble of frame 0, nibble of frame 1}``.
* In lock the expected MFI1 steps at every J1, and MFI2 steps when MFI1 wraps to 0. At
  that J1 the receiver writes a mark with ``data = MFI[11:4]`` and the SQ of frame 15.
  Payload bytes are written only while the member is in lock.
* A frame whose MFI1 differs from the expected value counts an error, and the third such
  frame in a row loses lock. A frame with the expected MFI1 whose MFI2 nibble differs
  loses lock at once. Lock is also lost when three bus frames pass without a J1 of the
  member (the bus frame count has moved on by 4 since the last J1). Each loss writes a loss
  event.
* A member that is disabled writes a loss event at its next visit and returns to its
  reset state. Nothing is written for a member that is not enabled.
* At most one entry is written per bus byte. An entry that meets ``fifo_full`` is dropped
  and sets the sticky ``overflow``, which only a line reset clears. The ingress FIFO's
  write half takes the core reset through a two-flop synchronizer on the line clock, so
  ``fifo_full`` never changes at an instant set by clk.
* A line reset returns every member to its reset state without a loss event, and the
  ingress FIFO is emptied. The packer takes the reset as a loss of every enabled member
  (see the burst packer notes), and the receiver relocks each member on its next pair
  of frames 0 and 1, as after power-up.
* The lock bits also go to the alignment monitor through synchronizers. A member that
  is locked here but has not yet sent a mark holds back the start of its group.

Decisions
---------

The specification leaves these points open, and we decided them as follows.

* The pair of frames that gives lock is (0, 1). A pair (1, 2) cannot give MFI2 unless
  frame 0 was also received, and in that case (0, 1) has already given lock.
* MFI2 is checked nibble by nibble in frames 0 and 1. A persistent MFI2 error would
  never make three consecutive bad frames, so one mismatch is enough to lose lock.
* "J1 not seen for 3 frame times" is three whole bus frames without a J1 of the member.
  A missing J1 does not advance the expected MFI1, so the next H4 also counts an error.
* Only the low nibble of SQ is used (frame 15). The high nibble in frame 14 is not checked.
* A disabled member sends its loss event even if it never had lock.

Where requests meet
-------------------

* At most one entry is produced per byte. A mark comes from J1 and a loss from H4, from
  a disable or from the J1 timeout. None of these bytes is a payload byte, so they never
  fall in one cycle.
* A C1 in a wrong position can put two visits of one slot less than 12 bytes apart. The
  second visit then reads state that is one byte old. Only a malformed bus does this.

Results
-------

We ran Verilator lint (``--lint-only -Wall``) on the unit with the package. The only
warnings are for package constants that the unit does not use. We also synthesized the
unit alone in Yosys (``read_slang``, ``synth``, mapped to the slow library with ``abc``).
These figures are estimates from before integration.

.. list-table::
   :header-rows: 1

   * - Measure
     - Value
   * - Cells
     - 2,083
   * - Flip-flops
     - 522
   * - Longest path between flops
     - 14 generic gates
