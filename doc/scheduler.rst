SDRAM scheduler
===============

The scheduler turns burst requests into SDRAM commands. Write requests come
from the packer and read requests from the alignment monitor. Each request
enters the queue of its bank, and a picker issues one command per cycle from
the four queue heads. A sequencer on the ungated clock initializes the SDRAM,
refreshes it and restores it after a core reset. Write data is copied from
staging into a per-bank buffer before its WRITE, and read data goes down a
fixed pipeline into the reorder buffers.

The modules are ``sdram_scheduler`` (ports, queue entries, root gate, pad
registers), ``bank_queue``, ``sdram_picker``, ``sdram_write_data``,
``read_return`` and ``sdram_sequencer``.

Address map
-----------

A burst address is A[18:0] = {member[3:0], offset[14:0]}. A burst is 16 bytes,
one burst of 8 beats on the x16 bus.

=========  ============================  =====================================
Field      Bits                          Reason
=========  ============================  =====================================
bank       offset[1:0] XOR member[1:0]   consecutive bursts rotate over the
                                         banks, and the aligned bursts of 12
                                         members fall three to a bank
row        A[18:7]                       4096 rows, one member per 256 rows
column     {A[6:2], 000}                 32 bursts of 8 beats per 256-column
                                         row
=========  ============================  =====================================

Word *w* of a burst (``stg_word_data``, ``rtn_data``) is beat 2\ *w* (bits
15:0) followed by beat 2\ *w*\ +1 (bits 31:16). The burst is sequential and
DQM is 0 on every beat after initialization.

Requests
--------

* ``wr_req_ready`` is high when ``init_done`` has been seen, the datapath is
  out of reset and the bank queue of the offered request has space. It
  depends on ``wr_req_member`` and ``wr_req_offset`` in the same cycle.
* ``rd_req_ready`` is the same for the read's bank, and is low while a write
  request is offered to the same bank: the write enters first and the read
  waits a cycle.
* Both readies are low before ``init_done``, while ``core_rst_n`` is asserted
  and in the first cycle after it ends.
* A read must be requested only after the write request of the same burst
  was taken. The two then sit in one FIFO, so the read returns that write's
  data. Across banks the order is free.

A queue entry holds {write, row, column, member} and the staging slot of a
write or {group, slot} of a read. ``REQ_DEPTH`` entries per bank are
kept in flops.

Picker
------

The picker issues at most one of ACT, PRE, READ or WRITE per cycle. It sees
only the queue heads and a set of per-bank flags registered one cycle ahead,
with no bypass.

* A flag registered at edge *e* is computed from the state after edge *e*-1
  and means the command would be legal at edge *e*\ +1. The command decided
  in the cycle before edge *e* is therefore not seen, and these stalls cover
  it: its bank is masked, no ACT follows an ACT, and no READ or WRITE follows
  a READ or WRITE. A new head in an empty queue waits one cycle, because the
  flags of an empty queue are clear.
* The flags are ACT (head present, bank closed, ACT timer run out), PRE (head
  wants another row, PRE timer run out), READ and WRITE (row hit, data bus
  timer run out, and for WRITE a full write-data buffer).
* READ and WRITE go first, then ACT, then PRE. Within a class the banks are
  served round robin from the bank after the last READ or WRITE.
* Open-page policy: a row stays open until a head needs another row or the
  sequencer closes all banks.
* While the sequencer holds the command register the picker issues nothing.

Timers count the cycles left before a command may go. A command loads its
spacing less one, and the larger of the loaded and the running value is
kept. Spacings, between command-register edges:

==================  ======  ==================================================
From, to            Cycles  Derivation
==================  ======  ==================================================
ACT, ACT same bank  7       tRC
PRE, ACT            2       tRP
ACT, PRE            5       tRAS
READ, PRE           8       burst 8; a PRE any earlier cuts the burst
WRITE, PRE          9       last beat 7 cycles after the WRITE, then tWR 2
READ, READ          8       burst 8
WRITE, READ         8       a READ inside the write burst would cut it; the
                            chip lets go at edge 9, the SDRAM drives from
                            edge 10
WRITE, WRITE        8       burst 8
READ, WRITE         11      CL 2 and 8 beats, then one idle cycle before the
                            chip drives
ACT, READ or WRITE  2       tRCD; no timer, the bank mask gives it
ACT, ACT            2       tRRD; no timer, the ACT stall gives it
==================  ======  ==================================================

Write data
----------

* When a write reaches a queue head and its bank's buffer is empty, the
  scheduler raises ``stg_fetch_valid`` with the head's member and slot. One
  fetch is outstanding at a time. The next one is raised at the earliest in
  the cycle after the fourth word of the previous one.
* Words come on ``stg_word_valid``, in order, any number of cycles apart,
  starting in the cycle after the fetch was accepted. The fourth word makes
  the buffer full.
* The WRITE takes the whole buffer into a beat shifter, so the buffer is
  free from the next cycle. Beat 0 leaves ``sd_dq_out`` at the WRITE's edge,
  beats 1 to 7 at the seven edges after it, and ``sd_dq_oe`` is high for
  those 8 cycles and one more. Beat 7 stays on the bus in that cycle, so the
  pads let go of it one edge after the SDRAM has taken it. A register on
  ``clk`` beside the pad registers remembers that a beat left at the last
  edge.

Read return
-----------

Edges are counted from the READ in the command register (edge 0).

=====  ======================================================================
Edge   Event
=====  ======================================================================
1      the SDRAM registers the READ
3      beat 0 in the pad input register
4      beat 1 in the pad input register, beat 0 in the low-beat register
5      word 0 in the word register: ``rtn_valid`` high until edge 6
6      word 0 written into the reorder SRAM
8, 10  words 1 and 2 written
12     word 3 written; ``rtn_done`` high until edge 13
=====  ======================================================================

``rtn_addr`` is {member, slot, word}. The read's tag is taken at edge 0 and moved
to the return stage at edge 4. Reads are at least 8 cycles apart, so these
two stages hold every tag in flight. The return port is never stalled.

Refresh and initialization
--------------------------

The sequencer runs on the ungated clock and is reset by ``sys_rst_n`` only.
Its commands go straight to the command pad register.

* After ``sys_rst_n``: CKE rises at the first edge, then 10,000 cycles of
  NOP, precharge-all, two AUTO REFRESH 7 cycles apart, MODE REGISTER SET
  0x023 (CAS latency 2, burst 8, sequential) 7 cycles after the second one.
  ``init_done`` rises at the mode-set edge and the picker may issue 2 cycles
  later. DQM is high until ``init_done``.
* A refresh falls due every 1,562 cycles. The sequencer holds the picker,
  waits one cycle so that the registered quiet flag includes the picker's
  last command, waits for every open bank to accept a precharge (the PRE
  timers above), issues precharge-all, REF 2 cycles later, and releases the
  picker so that its first command comes 7 cycles after the REF. The
  interval counter runs on while a refresh waits, so the rate holds.
* The precharge-all also closes the picker's row table.
* After a core reset the picker has lost its open rows and timers, while the
  SDRAM may still have rows open. The sequencer holds the picker, waits
  10 cycles after ``core_rst_n`` ends (longer than any spacing from a command
  before the reset), issues precharge-all and releases the picker 2 cycles
  later. A write burst cut by the reset leaves part of its burst unwritten;
  read data in flight is dropped with the return pipeline.

Clocking and reset
------------------

* The root clock gate (``clock_gate``) clocks the queues, picker, write
  buffers and read return. It closes after two consecutive cycles in which
  every queue is empty, every bank is precharged, no fetch or write beat is
  in progress and the read-return pipe, ``rtn_valid`` and ``rtn_done`` are
  clear. Because of the two cycles, the frozen flags are all clear and the
  picker gives NOP while the gate is closed.
* With the open-page policy, rows stay open when the traffic stops, so in
  idle the gate closes two cycles after the next refresh's precharge-all.
* A request opens the gate in the cycle it is offered. ``test_mode`` opens it.
* The sequencer, the command, address and data pad registers, the ``sd_dq``
  input register, the beat register of the enable, ``busy`` and the request
  enable stay on ``clk``.
* ``sys_rst_n`` resets the sequencer and pad registers. ``core_rst_n``
  resets the queues, picker, buffers and read return.

Results
-------

Run on the development machine, with Verilator 5.046, Yosys with
``read_slang``, Icarus 13, OpenSTA and OpenROAD as installed:

====================================  =========================================
Check                                 Result
====================================  =========================================
``verilator --lint-only -Wall``       clean at REQ_DEPTH 4, 5, 8 and 16 (only
                                      the kit gate's simulation model is
                                      waived, for its latch)
Yosys ``synth -top sdram_scheduler``  6,015 generic cells, 1,902 of them flops
Mapped to the slow SG13G2 Liberty     7,361 cells, 0.150 mm2
(``dfflibmap``, ``abc -D 10000``)
REQ_DEPTH 4 and 16                    4,133 and 8,569 generic cells (5,021
                                      and 11,240 mapped)
Setup at 10 ns, slow corner           +2.03 ns worst slack after fanout
                                      repair, ideal clocks and no wires
                                      (estimate)
Icarus, after reset                   no control output unknown up to and
                                      past ``init_done``
Unit bench (``make unit-scheduler``)  pass
====================================  =========================================

The timing figure is from a netlist without placement, so the flow's own
timing replaces it. The worst path runs from the picker's last-command
register through the round robin to ``pick_bank``, whose fanout (about 150
loads of the beat shifter and timers) needs a buffer tree.

The unit bench is a debugging aid and not the chip testbench. Its SDRAM
model checks every spacing above, the initialization sequence, the refresh
interval, bus ownership and the release cycle after each write burst, and
the bench checks every returned word. It runs 480 write and 480 read bursts
of 12 members (8,898 cycles, 18.5 cycles a pair, with requests offered as
fast as the ports take them), a run with slow staging, one read at each of
24 phases of the refresh interval, 3,200 idle cycles in which the gate stays
closed across two refreshes, and a core reset at 20 points of the traffic. A
core reset may cut a write burst, which the bench allows for 8 cycles after
it. The bench was seen to fail on each of these changes to the RTL:

======================================  =======================================
Change                                  First error
======================================  =======================================
no READ or WRITE stall                  READ interrupts a write burst
no ACT stall                            tRRD
no bank mask                            tRP
precharge-all in the sequencer's wait   tWR
cycle
word register one cycle late            wrong return data
WRITE without a full buffer             wrong return data
gate ignores the read-return pipe       return word out of order
no recovery wait after a core reset     tWR
no turnaround cycle (READ to WRITE 10)  chip and SDRAM drive sd_dq together
enable falls at the edge that takes     chip lets go of sd_dq in the cycle
the last beat                           after the last write beat
precharge-all leaves the row table      READ or WRITE to a closed bank
======================================  =======================================
