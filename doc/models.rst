Scheduler models
================

The ordering rules of the SDRAM scheduler are checked with two Murphi models
before its RTL. ``message.m`` follows bursts as messages between the packer,
staging, the bank queues, the SDRAM, the read return and the reorder buffers.
``picker.m`` follows the command picker cycle by cycle, with its registered
flags, its stalls and the SDRAM timers. Both are run by ``make model`` with
rumur (outside CI). The verifier's C code is compiled with ``-O2 -mcx16``.

Message model
-------------

The packer fills staging slots and requests the writes in order. A write
request at a queue head fetches its burst into the bank's write-data buffer,
one fetch at a time, and the staging slot is freed after its last word. The
picker serves any queue head (ACT, PRE, READ or WRITE), and the SDRAM checks
every command against its row state and stores the burst number as data. The
alignment monitor reads burst *j* of multiframe *M* from the member's table
entry with a reorder credit. The read return writes the reserved reorder slot,
and the output reader takes the slots of one burst index in SQ order and
returns the credits. The refresh sequencer raises its request, the picker
yields, and a precharge-all and REF follow.

Every receiver checks the message against its state and raises an error on an
unexpected one: a word for a buffer that is not filling, a command to a bank in
the wrong row state, read data for a reorder slot that is not reserved.

=================  ==========================================================
Property           How it is checked
=================  ==========================================================
Ownership          a staging slot is filled only when free and fetched only
                   when it holds the burst; a WRITE takes a full buffer that
                   holds its own burst; a reorder slot is reserved only when
                   free and written only when reserved
Data               every read returns the burst number of the request
                   (the SDRAM stores burst numbers, one per address)
Order              no read is queued ahead of its write in a bank queue;
                   the picker's row table matches the SDRAM
Deadlock           stuttering deadlock check; a run ends by starting again,
                   and with one refresh per run every cycle of the state
                   graph passes through that restart, so a state that cannot
                   finish its run is reported as a deadlock
=================  ==========================================================

Size: two members in one group, two banks, queue depth 2, two staging slots
per member, two reorder slots per slice, two words per burst, a return pipe of
two bursts. A member's region holds two bursts, so its second lap overwrites
the first. Each member writes two multiframes of two bursts, and multiframe 0
may be closed early at its mark after one burst (the short multiframe). Bank
and row follow the address map of the specification at this size (bank =
offset[0] XOR member[0], one row per member and bank), so the two members
collide in each bank with a row miss.

It leaves out cycle timing (see the picker model), more than one group, the
alarm on a write that would overtake an unread burst (assumed here as a wait
of the write request), the table tag and wrap, provisioning and resets, and
word order beyond two words.

Picker model
------------

Each cycle has two steps. The first chooses the inputs: a request that may
enter a queue, whether the buffer being filled takes its last word, and
whether the refresh timer expires. The second chooses the picker's or the
sequencer's command and applies everything at the clock edge.

* Four queue heads are cut to two. Every timing rule between banks (tRRD and
  the data bus) and every class stall concerns two consecutive commands,
  SDR SDRAM has no four-activate window, and the precharge-all check covers
  each open bank. Two banks give every such pair.
* Flags are registered one cycle ahead with no bypass. A flag registered at
  edge *e* is computed from the state after edge *e*-1 and means the command
  is legal at edge *e*+1 if no other command came at edge *e*. Timers are
  down-counters to the first legal edge, so a flag compares with 1 and the
  check at the command compares with 0.
* Stalls are the plan's: the bank that took a command is masked in the next
  cycle, no ACT after ACT, no READ or WRITE after READ or WRITE, nothing after
  REF or precharge-all, and a new head in an empty queue waits a cycle (the
  flags of an empty queue are false). WRITE is eligible only with a full
  write-data buffer.
* The sequencer raises its request, waits one cycle, issues the precharge-all
  once the registered quiet flag says every open bank may take a precharge,
  and the REF after tRP. Both commands go straight to the command register.
  The picker issues nothing while the request stands.
* Timing: tRCD 2, tRP 2, tRAS 5, tRC 7, tRRD 2, tWR 2, tRFC 7, CAS latency 2,
  burst of 8 bus cycles. A separate owner table of the data bus checks that
  read data never meets write data or the turnaround cycle. The chip holds
  the last write beat for one cycle after the burst, and that cycle must not
  fall in the cycle before read data or in the read data.
* Idle fields (inputs between cycles, empty queue entries, the bank of a
  sequencer command, the row of a closed bank) are undefined.

Size: two banks, two rows, queue depth 2, one request arriving per cycle.
The model's picker chooses any eligible command, so the check covers every
arbitration order. The deadlock check is an invariant: no state with queued
work may repeat itself with no input while neither the picker nor the
sequencer can issue.

It leaves out initialization and mode-register set, the read-return pipe and
the root clock gate, data values (see the message model), two requests in one
cycle (the queues are independent), and fairness: the invariant finds a
picker that can never move, not one that starves a bank.

Runs
----

``make model MODEL_THREADS=3`` on the development machine, rumur 2025.02.02
(6 min 46 s with generation and compilation), with the write burst's release
cycle in the picker model:

=========  ============  ===============  ========  ========
Model      States        Rules fired      Time      Result
=========  ============  ===============  ========  ========
message    20,729,297    101,968,596      208 s     no error
picker     20,896,457    36,105,812       185 s     no error
=========  ============  ===============  ========  ========

The release cycle left the picker's state count unchanged, since it always
follows its burst.

Each model has a ``FAULT`` constant. ``make model-faults`` sets it to each
value in turn, which removes one rule, and expects an error. Each fault was
seen to fail:

=======  =====  ==========================================  ========================================
Model    Fault  Rule removed                                Error found
=======  =====  ==========================================  ========================================
message  1      slot freed at fetch acceptance              staging slot overwritten before its fetch
message  2      WRITE eligible with a filling buffer        WRITE with its data buffer not full
message  3      precharge-all leaves the row table          row table does not match the SDRAM
message  4      read on the member's multiframe progress    read queued ahead of its write
message  5      read without a reorder credit               reorder slot taken while it is held
message  6      sequencer waits for empty queues            deadlock
picker   1      ACT after ACT                               ACT breaks tRRD
picker   2      bank mask                                   PRE to a closed bank
picker   3      READ or WRITE after READ or WRITE           READ during a write burst, or read data
                                                            over a read burst (the trace depends on
                                                            the thread schedule)
picker   4      nothing after REF or precharge-all          ACT breaks tRFC
picker   5      sequencer's wait after its request          precharge-all breaks tRAS
picker   6      WRITE only with a full buffer               WRITE with its data buffer not full
picker   7      sequencer waits for precharged banks        no deadlock invariant fails
=======  =====  ==========================================  ========================================

The release check has no fault value, since it removes no rule of the
design. A copy of the picker model that holds the last beat for two cycles
fails it (chip still drives in the cycle before read data).

The liveness property of rumur was tried first and dropped: on the picker
model it proved about 15 states per second after the safety search, which
would take days.

Findings
--------

* The first message run failed with a staging slot overwritten before its
  fetch. The packer counted free slots, but fetches of one member come back
  out of slot order because the bank queues are independent. The packer keeps
  a free bit per slot, set by the fetch of that slot.
* A staging slot is free after its last word has been read, not when the
  fetch is accepted (message fault 1).
* The scheduler keeps one staging fetch outstanding. The next fetch is raised
  after the fourth word of the previous one, so the words need no tag.
* The alignment monitor may queue the read of a burst only after the write
  request of that burst has been accepted. The packer closes a multiframe and
  writes its table entry before the request of its last burst is taken, and
  burst 1 of a short multiframe is burst 0 of the next one (message fault 4).
* A read of the missing burst of a short multiframe returns the next
  multiframe's first burst, which is the write of that address. The
  multiframe is lost for that member, as planned, and the order rule holds.
* A write that would overwrite a burst whose reads are not all queued must
  not be accepted. In the model it waits; the chip's read guard and delay
  alarm must keep it from happening.
* The sequencer's precharge-all closes the picker's row table (message
  fault 3).
* The picker yields to a pending refresh, so the sequencer must not wait for
  empty queues or precharged banks (message fault 6, picker fault 7). It
  precharges every bank itself.
* The sequencer needs its own one-cycle wait. The refresh request and a
  picker command can come at the same edge, and the registered quiet flag
  does not see that command (picker fault 5).
* The bank mask also covers PRE (picker fault 2).
* The reorder credit is taken when the read request is queued and returned by
  the output reader (message fault 5).

Decisions for the specification
-------------------------------

* A flag registered at edge *e* predicts edge *e*+1 from the state after
  edge *e*-1, and the stalls cover the command at edge *e*.
* Command spacing on the data bus, in cycles between command-register edges:
  READ after WRITE 8, READ after READ 8, WRITE after WRITE 8, WRITE after
  READ 11 (CAS latency, burst and one turnaround cycle). PRE after WRITE 9
  (burst less one, plus tWR), PRE after READ 8. READ after WRITE 8 still
  leaves one cycle with no driver after the chip's release cycle.
* The sequencer holds the picker until its first command can come tRFC after
  the REF, because the picker's timers do not see the REF and its clock may
  be gated.
* tRCD 2 and tRRD 2 need no timer in the RTL. The bank mask and the ACT
  stall already keep a READ, WRITE or ACT from the cycle after an ACT.
* Staging space is returned per slot after its last word, one fetch is
  outstanding at a time, a read is requested only after its write request was
  accepted, and the reorder credit is held from the read request until the
  output reader has read the slot.
