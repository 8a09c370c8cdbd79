64 ms differential delay
========================

The delay64 run holds one group at the specification's 64 ms limit with its payload checked. Member 1
trails member 0 by 512 frames, 32 multiframes or 24,192 bursts, and member 2 trails it by 200 frames.
Member 1's pointer is two below member 0's, so its bytes reach the chip 23 or more bus bytes ahead of
member 0's bytes of the same index and the delay never rises above 24,192. The group starts in bus
frame 531, once member 1 has stored member 0's first multiframe, and runs to bus frame 724. The writes
of members 0 and 1 wrap their 32,768-burst regions in bus frame 712 and member 2's in frame 720 (model).
The group's reads of member 1 wrap less than a frame after its writes, and member 0 writes 8,576 bursts
behind its own reads for the last 12 frames. The run takes longer than a run of signoff's bench may, so
it is run by hand at each release::

  make bench-build BENCH_JOBS=3
  make bench-delay64

Release 1.3 RTL
---------------

We ran it on the RTL of release 1.3 (commit 3a72c4d, whose RTL is that of e773fce) with Verilator 5.046.
It passed in 142 s of wall time beside one other job (131 s in a first run of the same binary)
for 90.5 ms of simulated time. The log (build/tb/delay64.log) gives::

  67751619 ns: register 30 reads 24192, expected 24191 to 24192
  67826619 ns: ALARM reads 0080, expected 0080 under mask 07ff
  89501480 ns: register 30 reads 24192, expected 24191 to 24192
  89576480 ns: ALARM reads 0080, expected 0080 under mask 07ff
  90501474 ns: ALARM reads 0080, expected 0000 under mask 007f
    slot  3: 145647 /      0 /      0 /   0 /      0
    slot  4: 145632 /      0 /      0 /   0 /      0
    slot  5: 145632 /      0 /      0 /   0 /      0
  SDRAM commands: ACT 127648, READ 27355, WRITE 99638, PRE 111014, REF 5789, reads of unwritten bursts 0
  written bursts checked against the payload and their multiframe's offset: 99638
  BENCH PASS

ALARM holds DELAY_WARN alone, and the delay alarm of group 0 was never set in the run, since the bit is
sticky and no write cleared it. Each slot carried more exact payload bytes than the model's 145,297 from
the latest start, which reach about 8,000 bytes past the wrap of member 1's reads.

.. list-table::
   :header-rows: 1

   * - Run
     - Delay of the slowest member
     - Simulated
     - Exact bytes per slot
     - Region wrap
     - Wall time
   * - earlier scenario (63 ms)
     - 504 frames, GROUP_DELAY 23,835
     - 66.8 ms
     - 8,040 to 8,055
     - none
     - 96 s, passed
   * - present scenario (64 ms)
     - 512 frames, GROUP_DELAY 24,192
     - 90.5 ms
     - 145,632 to 145,647
     - writes of every member, reads of member 1
     - 131 s, passed

Both rows are runs on the same RTL. The earlier scenario had no run record on any release before.

Bad input
---------

On a copy of the alignment monitor whose alarm compare takes 24,192 or more instead of more than 24,192,
the run stopped at bus frame 542.6 with::

  67826619 ns: ALARM reads 0081, expected 0080 under mask 07ff

Not covered
-----------

The group's reads of member 0 wrap its region only near bus frame 1,225 (153 ms), beyond the run. The run
was not repeated on a netlist.

Release 1.4 RTL
---------------

On the RTL of release 1.4 (commit 52aba8d) the run passed in 146 s of wall time beside a
layout build. Its figures are those of the 1.3 run line for line: GROUP_DELAY 24,192 at
67.75 and 89.50 ms, ALARM 0080, slots 3 to 5 with 145,647, 145,632 and 145,632 exact bytes,
99,638 writes and 27,355 reads with no read of an unwritten burst, BENCH PASS.
