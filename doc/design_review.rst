Design review
=============

The plan was reviewed against the statement of work before design work started, by
working concrete cases through it. Each row gives the failing case, its severity, the fix
that the specification now carries, and the test or run that covers it. Bench runs are
named by their ``+test`` argument. A second review of the plan added rows S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Flags one cycle old and only the commanded bank masked: after a REF, ACT to bank 0
       and then bank 1 on the next cycle breaks tRRD; a WRITE then a READ to another bank
       cuts the write burst and both sides drive sd_dq.
     - high
     - Class stalls for the cycle after a command (no ACT after ACT, no READ or WRITE
       after READ or WRITE, nothing after REF or precharge-all), a new head waits a cycle
     - Murphi picker model; SDRAM model assertions in every run; ``capacity``
   * - R2
     - Every multiframe assumed 12,096 bytes: a pointer move two rows early gives a
       multiframe of 745.5 bursts and shifts every later burst of that member.
     - high
     - Packer pads and closes the open burst at each mark, new members start at a mark,
       the reader takes 756 bursts per table entry
     - ``pointer``; Murphi message model (short multiframe)
   * - R3
     - Read capture counted from the root and the fastest edge: with a 2.4 ns edge at
       sd_dq the input pad takes 1.8 ns at the slow corner and the capture misses setup.
     - high
     - Windows per corner from the sd_clk pad input, falling-edge pad delays for hold,
       5% pad derates, input edges 0.5 to 2.0 ns; pad registers at about 3.5 ns
     - signoff slack at every corner on the final database (runs/signoff_pass.rst): the sd_*
       command and data outputs meet setup and hold; the SDRAM pad registers sit 3.22 to 3.61 ns
       slow and 1.45 to 1.61 ns fast after the sd_clk pad input (extracted, after the ECO). The
       read capture is judged against the locked sd_dq driver, which misstates the SDRAM
       (signoff/pending)
   * - R4
     - Read timeline put beat 0 in the pad register one cycle late; a tag pipe built to
       it pairs beat 1 with beat 0.
     - medium
     - Timeline restated: READ at the SDRAM at 1, beat 0 at 3, beat 1 at 4, word 5,
       reorder write 6
     - data check through the SDRAM model in every run
   * - R5
     - Bank = A[1:0] puts burst k of every member in one bank when members start
       together; about 25 cycles a pair against 22.05.
     - medium
     - Bank = A[1:0] XOR member[1:0]
     - ``capacity`` (twelve members, one group, zero delay)
   * - R6
     - Staging DOUT takes 7.25 ns, so write data must leave three cycles before the
       WRITE; a write that becomes head with its row open goes out with a wrong beat.
     - medium
     - One-burst write-data buffer per bank, WRITE eligible only when full
     - Murphi picker model; data check in every run; ``capacity``
   * - R7
     - In idle the line tree is gated, so the configuration that provisions the first
       member can never cross, or the gate enable is an unsynchronized crossing.
     - medium
     - Gate enable synchronizer and line reset synchronizer on the ungated lin_clk trunk;
       configuration sent after the gate reports open
     - ``idle``; crossings check
   * - R8
     - Refresh came from the gated picker, so no REF reaches the SDRAM in idle.
     - medium
     - Sequencer commands go straight to the command pad register; the picker gives NOP
       while gated; the gate closes only with empty queues and precharged banks
     - ``idle`` with the SDRAM model checking refresh
   * - R9
     - A soft reset empties the output FIFO while the generator keeps counting slots, so
       every byte lands six slots off until rst_n.
     - medium
     - Entries carry slot and row start; generator in the line reset; filler until an
       entry matches its position
     - ``line_reset``, ``core_reset``, ``chip_reset``
   * - R10
     - Line output registers 1 ns behind lout_clk fail hold at the fast corner by
       0.36 ns; the command hold bound was 0.9 ns instead of 1.2 ns.
     - medium
     - Line output registers at least 1.5 ns after the lout_clk pad input at the fast
       corner; command window restated
     - signoff output_hold at fast on lout_* and sd_* on the final database: lout_* met, line
       output registers at 1.52 to 1.54 ns fast (runs/signoff_pass.rst); the sd_dq output
       enable misses by 0.164 ns at fast and is open
   * - R11
     - sd_clk on the south side gives 24 south pads, a 2,560 um die and 47.6%
       utilization.
     - medium
     - sd_clk is the southernmost east pad; 23, 23, 23 and 17 pads
     - floorplan check in CI
   * - R12
     - Raising REQ_DEPTH to reach the planned cell count looked like logic added to reach
       a size.
     - medium
     - None: the statement of work names REQ_DEPTH as the sizing parameter, with its
       range and the rate unchanged
     - ``capacity`` at the chosen depth; cell count in the run record
   * - S1
     - The output generator makes no pointer justification, so a group a few ppm off
       lin_clk runs its reorder slice dry (slow) or fills the SDRAM guard (fast) within
       seconds to hours.
     - high
     - Not built: the output generator will make justifications for all members of a
       group together, driven by the group's buffer fill
     - open; listed in the README
   * - S2
     - A member that misses whole multiframes leaves no table entries, so a reader that
       waits for them stops its group.
     - high
     - A missing entry for a multiframe that the member has passed gives 756 filler
       bursts; unlocked members are left out of the slowest-member search
     - ``stale``
   * - S3
     - Table entries from an earlier MFI cycle stay valid, so a re-provisioned group
       sends old payload as good data.
     - high
     - The packer invalidates a member's 64 entries before its first mark; a group starts
       at a multiframe that every member has stored
     - ``stale``
   * - S4
     - The scheduler's gate could close with the last read words still in the return
       pipe.
     - medium
     - The gate also waits for an empty read-return and tag pipe
     - ``idle``; data check in every run
