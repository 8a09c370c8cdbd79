Alignment monitor
=================

The monitor follows the write position of every member, finds each group's slowest and
fastest locked members, and walks each group's read pointer through the aligned bursts.
For every burst index it sends one read request or one filler burst per member, each
against a reorder credit. It owns the MFI table SRAM, which the packer writes.

Member state
------------

.. list-table::
   :header-rows: 1

   * - State
     - Bits
     - Use
   * - locked
     - 1
     - set by a mark, cleared by ``lost_valid`` or ``member_enable`` low
   * - write multiframe, burst count
     - 8, 10
     - multiframe of the last mark and ``burst_valid`` pulses since it (saturating)
   * - held
     - 6
     - marks since the first one after lock, saturating at 63
   * - SQ
     - 4
     - from the last mark, on ``member_sq``
   * - queued position
     - 15
     - ``queued_offset + 1`` of the last write taken into a bank queue
   * - credit, slice slot
     - 5, 5
     - free reorder slots (0 to 16), and the burst count of the next slot modulo 32, whose
       low four bits are the slot
   * - cache
     - 17
     - lookup done, hit, and the SDRAM offset of the next burst to read
   * - outstanding reads, read group
     - 6, 2
     - reads taken by the scheduler and not yet returned (``rtn_done``), and the group of
       the member's latest read

A disabled member is held at 16 credits, and extra ``free_valid`` pulses never raise a
credit past 16.

Members without a slot
----------------------

``member_mapped`` comes from the output stage's slot map and marks the members that own
an output slot. From release 1.3 the engine treats a member without one (an unsent
member) as follows.

* The decision is made as for any member, so the read pointer still waits for its
  queued writes and its lookups. Where the decision is a read request, the member gets
  ``fill_valid`` instead, because its bursts are not sent, so no SDRAM read is spent on
  them.
* The output steps an unsent member's slice with its group's slice pointer and frees
  its slots as it does a sent member's. ``shadow_free[g]`` returns a credit to every
  member of group ``g`` outside ``member_consumed``, the map of the output's current
  column. The unsent member's credit therefore follows the group's slots in use, and so
  does the fill where it is the slowest member.
* A member that gains a slot while its group runs has filler in the slots that were in
  use at the join, and its own bursts from the first read after it.
* ``member_mapped`` follows ``group_running`` by two cycles, and the engine loads the
  flag three cycles after a start at the earliest, so the first burst of a group is
  judged on the new map.

Releases 1.0 to 1.2 read and filled every member alike. An unsent member's slice then
filled after 16 bursts, its credit stayed at 0, and the group's reads stopped (design
review E5).

Group state
-----------

Members of group ``g`` are those with ``member_enable`` and ``member_group`` equal to
``g`` that do not wait to join it (``member_pending``), registered once a cycle. Each
group has a started flag (``group_running``), a read pointer (multiframe, burst 0 to
755), a count of its burst indices (5 bits), a served and a tried mask, and start and
restart requests from the status scan.

Request engine
--------------

One engine serves the four groups in turn. On a started group it picks the unserved,
untried member with the lowest SQ (lowest index on equal SQ), loads that member's
state, then decides:

.. list-table::
   :header-rows: 1

   * - Condition, in order
     - Action
   * - no credit
     - wait
   * - not locked
     - filler
   * - no lookup yet for the read multiframe
     - wait if the write multiframe is before the read multiframe, else look up
   * - entry missing (not valid, or another tag)
     - filler
   * - queued position 1 to 30,719 bursts past the offset (modulo 2^15)
     - read request
   * - otherwise
     - wait

* A member that joined a running group is first checked against the group's burst count
  (Members that join a running group below): a slice slot ahead of it marks the member
  served with no credit and no slot, and one behind it takes filler without serving the
  member, once it has a credit.
* A read request or filler takes a credit, advances the slice slot and the cached
  offset, and marks the member served. A wait marks it tried. When every member is
  served, the burst index advances (after 755, the next multiframe, and every member's
  lookup is redone). When every unserved member has been tried, the tried mask is
  cleared and the engine moves to the next group.
* A lookup reads ``{member, read multiframe[5:0]}`` and stores the hit flag and
  ``offset + burst index``, so a member that locks in mid-multiframe starts at the right
  burst. A lookup is made only once the member's write multiframe has reached the read
  multiframe, so an entry not yet written is never cached as missing. Each lookup is
  made once per member and multiframe, and again after a loss.
* The queued test splits the 2^15 offsets unevenly. Once its lookup is made, a member is
  at most 755 bursts of the multiframe plus its 40 staging slots short of a burst that it
  is asked for, which the 2,048 leads from 30,720 up cover. The fastest member can be
  24,192 bursts (64 ms) and the alarm's latency ahead of the read pointer before the
  group restarts, which the leads up to 30,719 cover. A split in half would never read a
  member that is more than 16,383 bursts (43 ms) ahead. The test is made in the load
  step, so the 15-bit subtraction is off the decision path.
* One decision takes five cycles (group, pick, load, decide, act), plus the handshake
  or the four-cycle lookup. A group of 12 members needs about 60 cycles per burst index
  against the 264 cycles in which its members write one burst each.

Status scan
-----------

The scan reads one member a cycle into running registers, group after group, so every
group is evaluated once per 48 cycles with four cycles of latency.

* Fastest and slowest positions compare (multiframe, burst count), with multiframes
  modulo 256 within half the range. The delay is
  ``(fastest - slowest multiframe) x 756 + (fastest - slowest count)``, computed over
  three pipeline stages with 756 = 768 - 12, and saturates at 65,535 on
  ``group_delay``. A group with no locked member shows 0.
* Above 24,192 bursts, ``delay_alarm[g]`` pulses at every evaluation. A started group
  is then restarted, and a group does not start while its delay is above the limit.
* A started group with no locked member (disabled or lost) is restarted without an
  alarm.
* Start rule. Each locked member holds the multiframes from ``write multiframe - held``
  to its write multiframe. The group starts at burst 0 of the slowest member's write
  multiframe once every locked member holds it, which is the first multiframe that all
  of them hold and also the one with the least latency.
* A member of the group that has multiframe lock at the receiver (``member_lock``,
  synchronized) but no mark yet holds no multiframe, so it holds the start back. The
  group therefore starts only once every locked member has stored a multiframe. Without
  this a group started on its first marked member and had to read filler for the others,
  and a member 31 multiframes behind was started with a member that shared no multiframe
  with it.

Fill
----

The output stage justifies each group's pointer from its fill, which the scan also
gives (``group_fill``, 7 bits per group). It counts the slowest locked member's bursts
ahead of the output as the sum of:

* the slowest member's bursts past the group's read pointer. The multiframe difference is
  classed in the last scan step as the same multiframe, the next one, further ahead
  (saturating) or behind (0), together with ``burst count - read burst``. Only the same
  and the next multiframe can give less than 128, so no multiplier is needed.
* the slowest member's slice slots in use, 16 less its credit, taken in the scan with its
  position.

The sum saturates at 127 and is registered per group in the cycle after the scan's
first delay step, so each group's fill is refreshed every 48 cycles and is at most about
53 cycles old. The write position is the scan's own count of ``burst_valid`` pulses, so a
burst counts once the packer has closed it into the staging SRAM. That is up to the
member's staging backlog earlier than the moment its write is queued. We use the scan's
count because a queued count per member would add 120 flip-flops. The backlog of the
slowest member has not been measured in the bench.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Packer table write and lookup in one cycle
     - the write takes the table, the lookup is issued in the next cycle without one
   * - Start or restart from the scan and the engine working on the group
     - the scan only raises a request; the engine applies it when it next visits the
       group, never while a read request is waiting for ``rd_req_ready``
   * - ``free_valid`` and a request for one member in one cycle
     - the credit is unchanged
   * - ``shadow_free`` of a group and a burst of one of its unsent members in one cycle
     - the unsent member's credit is unchanged
   * - ``lost_valid`` and a lookup result for one member in one cycle
     - the loss wins and the lookup is redone after the next lock
   * - ``burst_valid`` and ``mark_valid`` of one member in one cycle
     - the burst belongs to the old multiframe and the count restarts at 0
   * - Restart waiting and a read return of the group
     - the restart is applied at the engine's first visit after the last return
   * - ``member_join`` and the restart of the member's group in one cycle
     - the restart wins: the member starts at slot 0 with 16 credits

Members that join a running group
---------------------------------

Each group counts its burst indices since its start, modulo 32, and every member of the
group takes its burst of an index in the slot of that count. A member joins a group when
it is enabled or its GROUP changes while it is enabled. The output stage holds it out of
the group (``member_pending``) until its join, and the engine neither serves it nor scans
it meanwhile. The output holds the join back while the member has a read that has not
returned (``member_reading``, the count of outstanding reads or a request still on
``rd_req``). At ``member_join`` the member gets 16 credits, no lookup, no served or
tried bit, and the output's ``join_slot`` of its group as its slice slot (0 if the group
has stopped since). From there:

* a slot behind the count fills the member's slots in use, one ``fill_valid`` per visit,
  each with a credit, without serving it. That is the usual case, since a group's reads
  run ahead of its output, and it also covers a join while the group waits for its
  start margin;
* a slot ahead of the count, which happens when the output has caught up with the reads,
  marks the member served for each index before it, with no credit, slot or fill, and
  moves its cached offset on with the index;
* at equal counts the member is decided as any other.

The member therefore has filler in the slots that the group had in use at the join, its
first read or filler of its own lands in the slot that the group is at, and it leaves
aligned with the group. A member that is disabled in one group and enabled in another
joins the same way.

Restart
-------

A restart pulses ``restart_valid`` with the group, clears the started flag and the
masks, and sets the group's members to 16 credits, slot 0 and no lookup, and the group's
burst count to 0. The output
stage flushes the group's slices and returns no ``free_valid`` for them.

A read that is already in a bank queue would return into the flushed slice, so the
restart waits for the group's reads. Each member counts its reads from the
``rd_req`` handshake to its ``rtn_done``. A group has reads outstanding while any
member that is in the group, or whose latest read was for the group, has a nonzero
count. The flag is registered, and the handshake of the cycle is added to it, so a read
taken just before the restart is never missed. While the flag is set the engine passes
over the group without reading or applying the restart, and applies it at its first visit
after the last return. The wait is the latency of the reads in the bank queues. The
bench has no run that restarts a group with reads in flight, so we forced a restart in a
debug build of the capacity run (twelve members, full queues): it waited 0.61 us for
six returns, and ``restart_valid`` came after the last one.

Clocking and reset
------------------

The root gate is open while any member is enabled, while any input event
(``table_write``, ``mark_valid``, ``burst_valid``, ``lost_valid``, ``queued_valid``,
``free_valid``, ``rtn_done``) is valid, and while any member is locked or has reads
outstanding, any group is started or has a start or restart waiting, the engine is busy,
a lookup is in flight, or a delay or event output is still nonzero. ``test_mode`` opens
it. It is also open while ``core_rst_n`` is low. The credits reset to 16, and a reset
that is already low when the simulation starts has no edge, so with the gate closed the
credits kept the simulator's initial zero and the first member enabled never read. The
MFI table wrapper takes the ungated ``clk`` and ``sys_rst_n``.
