Design review
=============

The plan was reviewed against the statement of work before design work started, by
working concrete cases through it. Each row gives the failing case, its severity, the fix
that the specification now carries, and the test or run that covers it. Bench runs are
named by their ``+test`` argument. A second review of the plan added rows S1 to S4, and a
review of the output pointer justification before its RTL added rows S5 to S10, and a review
of the release 1.1 clock tree, port register placement and ECO, on the first trials of the
tree stage and before the rebuild, added rows C1 to C12, and the faults that the later 1.1
builds found added rows C13 to C19. A review of the release 1.2 metal change and its plan,
before the change was written, added rows E1 to E4, and its testbench found row E5. Builds of the change found rows E6 and E7. A review of the release 1.3 plan (the 1.2
change in the RTL, the fix of E5, the transition bound, the clock tree mend and the spares)
added rows F1 to F7, and a bench case that the review asked for found row F8. Faults
found in the release 1.3 RTL by cases at the ports and by reading it added rows G1 to G3, and
the sign-off of the first release 1.4 layout found rows G4 and G5, a case at the
ports on the release 1.4 RTL found row G6, and the first build of its mend found row G7. Faults
in the release 1.4 third layout's GDS that sign-off did not show, found by the kit's decks and a stricter
antenna count, added rows H1 to H3. Every bench
run named below passed on the final design, on the RTL and on the synthesised and final
netlists (bench and gatesim in the clean build's sign-off run, record clean_build), and
every sign-off check named passed there unless the row says otherwise.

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
     - signoff slack at every corner in the clean build: the sd_* command and data outputs
       meet setup and hold (output setup +0.124 ns at slow on sd_addr[0], the whole run's worst
       setup); read capture at the read registers +0.374 / +1.752 ns setup and +2.776 /
       +2.572 ns hold, slow / fast (own timing on the same database with sign-off's
       parasitics); SDRAM pad registers 3.393 to 3.571 ns slow and 1.488 to 1.578 ns fast
       after the sd_clk pad input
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
     - signoff output hold at fast on lout_* and sd_* in the clean build: both met; the
       line output registers sit 1.564 to 1.634 ns after the lout_clk pad input at fast (own
       timing with the views' parasitics; 1.386 to 1.433 ns on the closure build, before the
       clock ECO aimed them later at slow, now 3.90 ns), and lout_c1j1's output hold reads
       +0.151 ns in our timing. The sd_dq output enable is held one cycle past the last write
       beat under a multicycle hold exception, which matches its paths in the clean build
       (sign-off's exceptions check), and the bench checks that rule at the pads in every run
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
     - One AU-3 pointer per group, justified for all its member slots together at most
       once every fourth frame (+/-319 ppm), positive at a fill of 7 bursts or less and
       negative at 64 or more (S5); start at pointer 0, NDF at a stop, a join and a resume
       after filler; one output MFI counter per group (output_sequencer, output_generator,
       alignment_monitor)
     - ``+test=pointer`` on RTL (a group whose input pointers rise every fourth frame,
       brought to the low threshold by one frame of silence on its slowest member, makes at
       least the model's count of positive justifications, 11 in each slot; a group whose
       slowest member leaves makes the full-rate negative ones; every payload byte and pointer rule checked by
       the line sink); ``make bench-justify`` outside signoff's runs (drift alone, 123
       positive and 26 negative); ``pointer`` passed on the final netlist in the clean build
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
   * - S5
     - A group starts at the first H1 after slots 0 to 7 are complete, so up to 47 more
       bursts are written by then: full slices and up to 39 bursts in the SDRAM. A fill of
       the slices alone cannot see them and reads 14 to 16, so every start and restart
       is followed by up to 2,800 frames (0.35 s) of negative justifications at the full
       rate, an apparent +319 ppm on every member, and without end for a group that runs
       fast at +319 ppm. That fill also misses payload waiting in the SDRAM once a read
       takes more than two burst times (64 requests ahead at REQ_DEPTH 16, about 7 us),
       and a fast group's surplus then grows as in S1.
     - medium
     - The fill is the lead of the slowest locked member's write position over the burst
       being sent (slots in use plus SDRAM backlog), from the alignment monitor's status
       scan; positive at 7 or less, negative at 64 or more, above the start level of at
       most 58, so a start makes no justification. Specification (Output pointer
       justification, Output pointer design, Unit interfaces) and interface (Output
       pointers) amended
     - ``pointer``: group 1 starts at a line lead of 54.6 bursts (model fill 53 to 54) and
       groups 0 and 1 make no justification by frame 65.5, group 2 only positive ones
       (11) and group 3 only negative ones (9), one in every due frame, also where its
       fill is taken from the next multiframe. ``make bench-justify``
       (outside signoff's runs): group 0 (slow) makes 123 positive justifications from bus
       frame 155, group 1 (fast) 26 negative ones from frame 571, none of the other sign
   * - S6
     - Slot 5 joins group 1 at pointer 300 with NDF in frame n. The quiet count knows only
       the group's own changes, so the group justifies in frame n+1 and slot 5 shows an
       increment one frame after its NDF, which a receiver may ignore and then take J1 one
       byte off. A stop or join that arrives between the H1s of slots 0 and 11 splits the
       group's slots over two frames, and a join in a justification frame has no defined
       NDF value.
     - medium
     - Stops, joins, leaves and moves take effect at the group's frame boundary (H1 of
       slot 0); a frame in which a slot joins or moves in with NDF carries no
       justification of the group and counts as its pointer change. Specification (Fill
       and decision, Output pointer design) and interface (start, stop and reset,
       outcomes) amended
     - ``pointer``: slot 11 joins group 3 with NDF at pointer 779 in bus frame 43, a
       frame in which the group is due (four frames after its last justification); the other slots show no
       justification in that frame and the next one comes four frames later in every slot
   * - S7
     - After a line reset the generator resumes a slot with NDF at an H1 without pointer
       change, while the core's groups go on justifying; a justification one to three
       frames later breaks the spacing after the NDF that the interface itself states.
     - medium
     - No justification in the first eight frames of the core's walk after
       CONTROL.LINE_RESET is cleared (in step within two frames, resume at the next quiet
       H1, three frames after it). Specification (Fill and decision, Resets, state table)
       and interface amended
     - Not covered, because it cannot be reached from the ports. At the rise of
       CONTROL.LINE_RESET the packer sends a loss for every enabled member, so every group
       stops at its next frame boundary and starts again only after a relock and a new
       mark, at pointer 0 and at least 16 frames later. No group runs in the eight frames,
       and no slot resumes at a pointer other than 0. The hold logic (its counter, the
       eight-frame value and the line-reset term of the justification condition) therefore
       changes no output, and its mutants cannot be caught by any test
   * - S8
     - The resume after filler sends NDF 1001 in every slot, also at pointer 0 in a slot
       without a member, which the interface says carries a normal pointer 0; the model's
       checker refuses that bus.
     - low
     - NDF only where the resumed slot's pointer is not 0, as at a stop. Interface
       (start, stop and reset) and specification (Resets) amended
     - ``pointer`` (line reset with groups 2 and 3 at pointers other than 0): rows 0 to 2
       of the first frame on the bus after the reset are filler in every slot (3,240
       bytes), and the H1s of the two frames after it (24 H1 and H2 pairs) are judged for
       NDF, so every slot resumes at pointer 0 without NDF. ``line_reset`` checks the filler (3,240 bytes) but judges no H1, and
       ``core_reset`` is not judged this way. A resume at a pointer other than 0 cannot be
       reached (S7)
   * - S9
     - A group stops and starts again: the output MFI is per group and advances at the
       group's J1s, but whether it counts the frames in which the group is idle is not
       said, so an RTL that holds it and a bench that counts idle frames (as the bench
       does today) disagree at every restart.
     - low
     - While idle, the group's VC-3 position is that of pointer 0 and the counter
       advances once per bus frame. Specification (Output frame) and interface (Output
       pointers) amended
     - Not covered. A group stops only when it has no locked member or raises its delay
       alarm, and a restart then waits for a relock and a new mark (two multiframes); no run
       has that time, and the stop after the line reset of the pointer run falls under the
       generator's filler
   * - S10
     - The reference model's pointer checker passes a member whose payload is one byte or
       one multiframe behind the rest of its group (same pointer and H4), an NDF with an
       unchanged value in any frame, a justification one frame after a group start, and a
       member slot that sends whole unequipped VC-3s while its group runs. It refuses a
       slot that joins or leaves a running group, since its slot-to-group map is fixed for
       a capture, and it holds no justification to a sign.
     - medium
     - The checker compares the payload of all member slots of a group at one position,
       takes membership and starts per frame, allows NDF only at a stop, join, leave, move
       or resume, refuses a justification in the three frames after a start or a join,
       and returns events per group with their sign; each case is a bus of the self-test
       that must be refused
     - ``python3 model/reference.py --selftest`` (run by ``make vectors`` and
       ``bench-selftest``): 16 faults, each refused for its own reason, and the join/leave
       and line-reset buses accepted; the line sink's own ten corruptions in
       ``bench-selftest``
   * - C1
     - The working copy's ECO script was corrupted by a text substitution: 242,443 lines
       holding 8,972 copies of the new routed-wire procedure, so Tcl stopped at line 28
       before loading a database.
     - high
     - The script was restored from the release and the new procedures put in once, in a
       file of their own (flow/eco_routed.tcl) that the ECO sources
     - The ECO stage of the 1.1 clean build ran the script to its closing report
       (runs/clean_build_1_1.rst)
   * - C2
     - The repair on the rerouted wires could not finish clean and could break routing: its
       miss count took in the pad pins, whose limits lie under the 10 pF board load, so
       both rounds always ran; repair_design may resize cells that keep their wires, while
       only new cells' nets were routed again; hold buffers went in with no setup margin.
     - high
     - Misses on pad cells are not counted; the nets of every new or resized cell lose
       their wires and are routed again; hold repair keeps 0.02 ns of setup. Misses left
       after the last round stay for sign-off to judge
     - The 1.1 clean build's first ECO stopped in the round with EST-0104 on 11 fanout
       misses that were antenna diodes, and the fix build's on one hold miss (C13); the
       round now mends by hand, and its trial on the fix build's routed database mended
       that miss and found none after (runs/second_build_1_1.rst). The save ahead of the
       extraction left no Min_Area marker in the second 1.1 build's routing check. The
       round first ran inside a whole build in the release 1.1 build: five hold misses
       mended in one round, none after, and sign-off's routing check passed but for the
       top_layer tool row (record release_1_1)
   * - C3
     - The sd_dq enable register, which synthesis merged for all 16 pads, was moved to the
       south end of the sd_dq pads in the first trial and reached sd_dq[15] 0.10 ns late at
       slow. Its tree stage report hides forwarded ports, so the miss did not show there.
     - high
     - A register that serves several pads stays where global placement balanced it
       between them (sd_dq enable and sd_dqm); the RTL is unchanged
     - Sign-off slack on the 1.1 clean build: sd_dq setup at slow +0.346 ns at the least
       (sd_dq[14]), passing, under the +0.35 ns aimed at
   * - C4
     - The SDRAM pad registers spread 0.600 ns at slow in the first trial (3.458 to
       4.058 ns after the sd_clk pad input) against the specification's 300 ps: the merged
       registers had moved, and one branch's delay cells were legalized far from it after
       the offsets were set.
     - high
     - The merged registers stay in place (C3); the offset branches split a leaf's port
       registers by load; ``make offsets`` reads the spread after the tree and the clock
       ECO re-aims the branches after routing
     - 1.1 clean build: 220 ps at slow after the tree, 291 ps (3.356 to 3.647 ns) and 130
       ps at fast on the final database (own timing); sign-off clocks passed
   * - C5
     - Clock pin slew over 150 ps at typical: branches clustered by count alone reached
       1,539 um, and 348 clock pins of the first trial were over 150 ps on the placement
       estimate (the worst 0.66 ns behind a gate driving two buffers, 0.79 ns on the
       lin_clk pad's net, 0.36 ns at a register).
     - high
     - Clusters split by load with their wires, each cell within about 110 ps at typical;
       a gate drives 25 fF at most; an sg13g2_buf_16 beside each clock pad; the builder's
       sinks sg13g2_buf_8 and a buffer every 100 um. The last trial had 4 clock pins over
       150 ps on the estimate, the worst 0.176 ns on a trunk register of the builder's tree
     - Sign-off clocks on the 1.1 clean build passed, clock pin slew at typical in every
       mode
   * - C6
     - Balancing only delays early branches, so late ones stay late: in the first trial
       the clk registers arrived 3.51 to 5.34 ns at slow and 1.66 to 2.50 ns at fast, a
       spread no smaller than release 1.0's 0.8 ns between units.
     - high
     - Open in part. Branches are now built to their load, which removed the longest and
       latest ones, but no band is imposed and late branches keep their lateness
     - 1.1 clean build: 1,742 delay cells in the final netlist against 6,507, hold +0.040 ns
       at fast in sign-off; runs/hold_delay.rst
   * - C7
     - Balancing cells on the ungated trunk toggle in idle: 156 of them in the first
       trial, 0.60 mW at typical with the clock's own activity, against 2.69 mW of idle
       power in release 1.0, while the new tree also lowers the full-load power that the
       15% is taken from.
     - medium
     - No change; the idle share is measured
     - 1.1 clean build, ``make power-idle``: idle 3.090 mW, 8.8% of the workload's
       35.251 mW of standard-cell power (15% allowed)
   * - C8
     - At 0.05 ns of hold margin the scan shift paths are left to the ECO: 671 scan
       inputs had under 0.10 ns of hold slack at fast on the estimate in the first trial,
       and release 1.0 lost up to 0.21 ns from estimate to extraction between branches
       0.8 ns apart.
     - medium
     - The ECO repairs hold at 0.05 ns on extracted wires and checks the rerouted wires
       again (C2)
     - 1.1 clean build: sign-off hold in scan mode at fast +0.040 ns, the worst of the
       chip; ``make scan-shift`` passed (8 chains, 2,300 bits)
   * - C9
     - The builder's register trees are found by their names (clkbuf_regs_*); with other
       names they would drop out of the balance without a word.
     - medium
     - The tree stage fails when it finds no register tree of the builder's below a root
     - The tree stage of the 1.1 clean build found the register trees (its ``cts:``
       lines); the failing case of a missing tree was not run
   * - C10
     - The port register search sorted OpenDB handles, whose names hold addresses, so the
       order of offset branches and of the registers stacked at one pad could change
       between runs.
     - low
     - Registers and gates are sorted by name wherever the flow builds a list of them
     - Fixed in f346c9e: the SDRAM group of ``port_register_groups`` was still sorted by
       handle. Two builds of f346c9e from empty folders at 8 threads gave byte-equal
       databases at every stage, the final one included, and ``make repeat-check`` found
       every DEF section equal (record base_repeatability). Before the fix, trial E5 of
       runs/clock_power.rst and the 1.1 builds had differed from the tree stage on
   * - C11
     - Port registers were moved to their pads after the scan chains had been stitched by
       place, so the scan wires into and out of them grew from 19.6 to 30.4 mm.
     - low
     - The port registers are placed at global placement, before the chains are stitched
     - The floorplan check and ``make scan-shift`` passed in the 1.1 clean build
   * - C12
     - The SRAM clock pins stay on the root's tree and are not balanced: about 2 ns ahead
       of the register target at slow. The specification did not state it.
     - low
     - The specification states the offset and the slack that the SRAM paths keep
     - Sign-off slack of the 1.1 clean build: no SRAM path among its misses
   * - C13
     - The ECO's repair round on the rerouted wires cannot use the resizer: in the fix
       build it stopped with EST-0104 on one hold miss, after the global-route estimate
       meant to prevent it; and the extraction in the same session rewrites wires, so
       that the round's detailed route stopped with DRT-1010 on nets nothing had touched.
     - high
     - Each extraction runs on a saved database in a session of its own
       (flow/eco_extract.tcl); a slew or capacitance miss sizes its driver up and a hold
       miss gets the smallest delay cell that covers it at fast where setup allows, and
       only those cells' nets are routed again
     - Trial on the fix build's routed database: one hold miss (sd_addr_core[0], -0.005
       ns) mended by one delay cell, 0 markers, no miss after (runs/second_build_1_1.rst); in a whole ECO stage the
       round stopped again with EST-0104, since nets edited since the session's last
       estimate stayed marked; a placement estimate of every net now goes ahead of its
       edits, and the release 1.1 build's round mended five hold misses with five delay
       cells and found none after (record release_1_1)
   * - C14
     - The tree builder put sg13g2_buf_8 at every leaf, root and trunk buffer of the
       unit gates' nets, a buffer every 100 um: 1,222 cells and 15.2 mW of the 1.1 build's
       18.6 mW clock network, where a leaf of 8 registers within 60 um is about 17 fF.
     - high
     - Leaves sg13g2_buf_2, roots and trunk sg13g2_buf_4, a buffer every 200 um; the
       clock ECO sizes a leaf up where clock pin slew at slow passes 0.2 ns
     - Six tree-stage trials (runs/clock_power.rst); the second 1.1 build's sign-off: clock
       network 11.84 mW, clocks passed
   * - C15
     - The scan tester's input change is timed against the chain heads only in sign-off's
       scan mode: the flow times the line inputs against lin_clk and holds no hold
       relation between lin_clk and clk. With the lighter tree the chain heads are clocked
       later at slow, and the second 1.1 build missed scan hold at three of them (-0.335 ns
       at worst).
     - high
     - The ECO reads the tester's change against clk (toubkal_eco_scan.sdc, the figures
       shared with the scan mode), so its hold repair reaches the chain heads
     - Release build's sign-off: scan hold at slow at the chain heads +0.838 ns at worst,
       slack passed in every mode and corner
   * - C16
     - Global Activ density 34.95% against AFil.g's 35% in the 1.1 build: the new tree
       does without 2,245 sg13g2_buf_16, and the fill put its dummy devices on one grid for
       the whole die.
     - medium
     - Each free area takes its own grid origin, with every device in the middle of its
       step box so that the clearances stay as before: 15,901 devices for 13,395 on the
       1.1 build's layout
     - Sign-off drc passed on the second 1.1 build and the release build
   * - C17
     - The spares' supply pins were on no net in the 1.1 build (1,980 pins; grid and ir
       failed), and ``make spare-cells`` did not look at them.
     - medium
     - global_connect runs before the spares are made dont_touch; ``make spare-cells``
       checks every spare's supply pins, and ``make spare-cells-bad`` takes one ground
       pin off its net
     - ``make spare-cells`` failed on the 1.1 build's final database (1,980 pins) and
       passed on the second build's; ``make spare-cells-bad`` failed on both copies, as it
       must; sign-off grid and ir passed on the second build
   * - C18
     - The pad of sd_dq[14] faces the SRAM u_core.u_reorder.u_reorder_3, which fills the
       core's east edge from y = 1,900 to 2,237 um, so its register cannot stand at the
       pad: detailed placement moved it 183 um to the row above the SRAM while the
       resizer's buffer for its net went below, and its output setup at slow came out
       between -0.002 and +0.157 ns in three builds of one flow. The scan chain's next
       flop, up to 333 um along the pad ring, loaded the Q of sd_addr_core[8] to 102 fF
       (+0.28 ns).
     - high
     - A register spot on an SRAM or its halo moves to the macro's nearer end along the
       pad's side; the chain goes on from an output port register's Q through a buffer of
       its own (scan_link_*). The SRAM placement stays
     - Sign-off of the release 1.1 build (record release_1_1): every SDRAM output +0.497
       ns or more at slow (sd_dq[14]); own timing with sign-off's parasitics: sd_addr[8]
       +0.607, sd_addr[0] +0.671, sd_cke +0.781 ns; output hold at fast +0.080 ns at worst
   * - C19
     - The ECO routes every signal net again, and its check on the rerouted wires looks
       at slew, capacitance and hold only. A setup miss that the reroute makes stays: in
       the ECO test of record release_1_1 the clock gating check from
       u_core.restart_group[1] to the reorder unit's gate _96818_ read -0.169 ns in the
       closing report, where the same path had +0.40 ns in the clean build of 83abbad.
     - medium
     - Open: no change. The round mends no setup
     - Release 1.1 build: the same check read -0.025 ns in the ECO's closing report and
       +0.154 ns in sign-off, its worst setup. A mend by sizing up the drivers on such a
       path is not built
   * - E1
     - The plan's rule for a new flop's clock, the nearest leaf with fewer than eight sinks,
       accepts leaves behind clock gates that the RTL register does not have. Of the 1,954
       clock nets that drive flops in the 1.1 database, 29 are ungated leaves of clk and 82
       sit under the alignment gate alone. For spare_r6_c3 the nearest such leaf is the
       MBIST sequencer's, which never clocks in functional mode, so DELAY_WARN would never
       set; the ALARM bits' own leaf is gated by the alarm enable, so a warning alone would
       never be taken.
     - high
     - A leaf qualifies only where the first cell above it that is not a buffer is the
       reference register's own clock gate (the alignment gate for the warnings). DELAY_WARN
       sits behind the ALARM gate, whose enable gains the warnings (row E2)
     - Equivalence of the ECO's netlist with the patched RTL in the ECO's sign-off (clock
       gates proved as enables); the ECO record names each new flop's leaf
   * - E2
     - Ungated clk leaves come 1.8 ns ahead of the register file's gated leaves at the slow
       corner (2.74 to 2.87 against 4.55 to 4.59 ns; 0.96 to 1.13 against 1.83 to 1.86 ns
       fast). A DELAY_WARN flop on one, through one inverter into read_shift[7], missed hold
       by 1.487 ns at slow and 0.637 ns at fast; tapping address_complete ahead of its hold
       chain for the 0x07 read missed by 1.340 and 0.586 ns. A spare inv_2 adds 0.014 ns
       at fast.
     - high
     - DELAY_WARN is clocked behind the ALARM register's clock gate through a spare buf_2
       for each flop, and the gate's enable gains the OR of the four warnings. A register
       output that feeds only a hold chain is taken after the chain
     - ``make eco-timing`` on the ECO's database with sign-off's parasitics (setup and hold
       of every new path, clock pin slew at typical), and sign-off hold at slow and fast.
       Second build of the change (record release_1_2): every new path +0.147 ns of hold
       or more at fast, but a base path into ALARM -0.018 ns, since the gate's output now
       drives a wire to a spare buffer 300 um away. From the fifth build each of the seven
       ALARM bits' D takes a hold delay; sixth build: hold +0.053 ns over the chip, new
       paths +0.036 ns at fast, the ALARM branch's buffer still 570 um from the gate
       (closed)
   * - E3
     - The plan limits sinks on clock leaves only. Net18169, the delay alarm's reset, and
       the register file's reset nets at read_shift, ALARM and address_complete each have 8
       sinks; 359 of 743 core reset nets and 44 of 96 chip reset nets of the register file
       have 8. A ninth breaks the kit's fanout limit.
     - medium
     - RESET_B joins the nearest net of the unit's reset tree with fewer than eight sinks
     - Sign-off's fanout check on the ECO's database; the ECO script stops on any net it
       joins that would pass eight
   * - E4
     - The natural taps of the clearing decode are full: shift[16] and the base's own
       write-to-ALARM term each drive 8 pins.
     - low
     - Every tapped net is checked for room; a register output is taken from its unused
       Q_N through a spare inverter, which also keeps the base's Q net and its wires
     - The ECO script's fanout check; sign-off fanout
   * - E5
     - Found by the release 1.2 testbench, in the base RTL of releases 1.0 and 1.1: a
       member of a running group that owns no output slot (base + SQ past slot 11, a slot
       taken by a member of lower index, or a member enabled late whose SQ is still 0) stops
       the group's reads after 16 bursts, and the group's slots carry zeros from byte 272.
       The specification says that such a member does not hold its group back.
     - medium
     - Fixed in release 1.3 (present in 1.0 to 1.2). The read engine read or filled every
       enabled member alike, and the output frees slice slots only for members that own a
       slot, so such a member's credit ran out after 16 bursts. A member without a slot now
       takes fills in place of its reads (no SDRAM read or reorder write), and the output
       steps its slice with its group's slice pointer each column and frees its slots (row
       F8)
     - Bench cases, each seen to fail on the 1.2 RTL and passing on 1.3: the known case
       (group 3 = members 8 and 9, member 9 300 bursts behind) in ``delay``, base + SQ past
       slot 11 in ``pointer``, a slot taken by a lower member in ``chip_reset``, a member
       enabled late in ``core_reset``, a warning on a group with a slotless member in
       ``groups`` (closed)
   * - E6
     - Found by the third build of the change: the routing session holds every base net as
       special wiring, and the router keeps only the layer's spacing from special wiring.
       The clock trunks lose the double spacing of their non-default rule, and the base's
       weak nets on its slowest paths take coupling from new wires: +26 fF on the clock
       root's trunk (two new nets 174 and 168 um beside it), 3.4 fF on a nor3_1's 75 fF net
       with a 1.5 ns edge on the worst path, 60 and 50 ps of setup.
     - high
     - Obstructions along the base's clock wires with a non-default rule, as wide as its
       extra spacing, and 0.84 um more beside the wires of the 193 nets on the base's paths
       under 0.6 ns (flow/metal_eco_critical.tcl), on Metal3 to Metal5
     - Sign-off setup on the ECO's database with its parasitics, against the goal of the
       base's slack less 0.02 ns: third build +0.033 ns, fourth +0.079, fifth +0.017, sixth
       +0.063 (record release_1_2). Open: 10 ps short of the goal, on the pending list
   * - E7
     - Found by the third build: global routing's jumpers mend every antenna ratio, and the
       detailed router's wires then break it on a small gate (200.30 against 200 at an
       a21oi_1 input; later builds at buf_2 inputs). repair_antennas -jumper_only after
       detailed routing inserted nothing in a trial.
     - medium
     - A spare whose input breaks an antenna rule after detailed routing is left out of the
       next routing round, as one with a blocked pin is; up to eight rounds
     - check_antennas in the routing session and sign-off's antenna check: sixth build, one
       spare left out in round 2 and one in round 3, 0 violations after round 4, antenna
       passed
   * - F1
     - The reorder SRAM address is {SQ, slot, word}. Group 3 at base 8 with members 8 and 9
       both at SQ 0: member 9 owns no slot, and a fix that only lets its reads go on writes
       its returns into member 8's slice, so slot 8 carries member 9's bytes. The 1.2 RTL
       already does so for the first 16 bursts.
     - high
     - A member without a slot takes fills in place of its reads, with no SDRAM read or
       reorder write (rows E5, F8)
     - ``chip_reset`` (member 9 joins group 0 at SQ 0; on the 1.2 RTL slot 0 fails with
       "byte 32 of multiframe 204 is dc, expected d7"); ``delay`` (member 9 at SQ 0)
   * - F2
     - The slot map counts a member as owning a slot only while its group runs, so the
       group's primed and ready flags read 1 while it is idle and for the first cycles
       after it starts. A frame boundary in those cycles could start the group on empty
       slices.
     - medium
     - No change: member_mapped follows group_running by two cycles, and the read engine's
       first LOAD for a group comes three cycles after its start, so no burst is judged
       before the map has settled. Stated beside the fix in the RTL
     - Every bench start (each run starts groups); no run places a start 0 to 2 cycles
       before the first slot of a frame on purpose
   * - F3
     - set_max_transition applies to the design, ports or clocks only, so a bound in the
       sign-off modes' constraints reaches the pads' outside pins, whose edges at 10 pF and
       slow are 2.44 to 2.55 ns, and the input ports' 2.0 ns board edge: any bound below
       about 2.6 ns fails sign-off's slew check on every signal pad, beyond repair.
     - high
     - The data transition bound stands in the flow's own constraints, which repair reads,
       and not in the sign-off modes
     - The release build's repair reports and sign-off's electrical check (record
       release_1_3)
   * - F4
     - With slack moving one for one with the SDRAM pad registers' offset, the 1.1 figures
       give +0.35 ns output setup only up to an offset of 3.54 to 3.72 ns at slow, read
       capture needs about 3.2 ns or more, and +0.04 ns output hold at fast needs 1.45 to
       1.54 ns or more. The 3.0 to 4.5 ns window allows offsets that miss the targets.
     - medium
     - No change to the window, which stays that of release 1.1; the targets themselves
       (SDRAM outputs +0.35 ns at slow, hold at fast) are judged at sign-off
     - Sign-off's port slacks and ``make offsets`` on the release build (record
       release_1_3)
   * - F5
     - The settings already hold one buf_2 in every spare group, the state that left the
       1.2 change's ALARM branch buffer 570 um from its gate. Reset nets at eight sinks
       (row E3), hold delays, diodes (row E7) and scan of spare flops are not in the plan.
     - medium
     - Partly: a group with 8 or more registers of the register file or the alignment unit
       within 150 um gets placement blockages, 4.8 um at each end and a row above and
       below, so that no logic pin stands beside its spares (specification, Spare cells).
       Every group keeps its buf_2. Not done: groups of their own by the ALARM and
       alignment gates, delay cells, diodes, scanned spare flops and a cap on reset sinks
     - ``make spare-cells`` on the release build
   * - F6
     - The fetch address takes the member's live SQ, while the bursts already in the slice
       and the reads in flight were written at the old one. A member of a running group
       whose SQ moves from 1 to 3 at a mark reads up to 16 bursts from slice 3, which the
       memory self-test left at 0x55 or another member of the group owns.
     - high
     - Fixed in release 1.4 (present in 1.0 to 1.3). The reorder SRAM address is
       {member, slot, word} at the fetch and at the read return, and the read tag carries
       no SQ
     - ``groups`` (member 1 moves from slot 1 to slot 3 at its mark of multiframe 203; on
       the 1.3 RTL slot 3 fails with "byte 11388 of multiframe 202 is 00, expected cc")
   * - F7
     - The hold target is set at the fast corner alone, while releases 1.1 (row C15) and
       1.2 (row E2) met their worst hold misses at slow.
     - low
     - Sign-off's hold_slack_ns goal is the worst hold over every corner and mode
     - Sign-off slack and goals (record release_1_3)
   * - F8
     - Found by a bench case of the 1.3 review, on the first fix of E5 and on 1.2 alike:
       members 8 and 9 of group 3 at SQ 0, member 9 without a slot, then member 8 is
       disabled so that member 9 gains slot 8 in the running group. Slot 8 never carries
       member 9 and underflows ("output slot 8 made 0 positive and 1 negative
       justifications"). The skipped bursts moved the monitor's slice pointer of member 9
       while the output's fetch pointer of member 9 stayed, and its credit stuck at 0.
     - high
     - The output latches the slot map at each column end and consumes by that copy; in the
       column's third cycle it pops and frees, for each group, the slice of every member
       without a slot at the group's slice pointer, which also returns that member's credit
     - ``delay`` (member 9 gains slot 8 at frame 31.7; slot 8 carries 4,375 checked bytes
       of member 9 with no justification). A member enabled while its group runs started
       its slice at slot 0 on the 1.3 RTL and came out up to 16 bursts ahead ("byte 11856
       of multiframe 203 is dc where filler is required" in ``h4``, member 9 moved from
       group 3 to group 2 and back). Release 1.4 joins it at the group's next burst slot
       but one, with filler for the slots in use, and ``h4`` passes. The join in which the
       output has caught up with the reads (the skipped slot) ran in no run
   * - G1
     - Found in the release 1.3 RTL by a case at the ports: the output takes the H4 SQ
       nibble from the live slot map, which drops a slot's owner once its group stops or
       its member leaves, while the slot carries the member VC-3 up to the frame
       boundary. The frame-15 H4 of such a VC-3 carries SQ 0.
     - medium
     - Fixed in release 1.4: each slot latches its SQ with its pointer source at the frame
       boundary, and H4 takes it from there
     - ``h4`` (member 8, SQ 3, disabled as the last member of group 2 just after the J1 of
       the VC-3 with MFI1 15; on the 1.3 RTL "output slot 8: SQ low nibble 0, expected
       3"). A restart after a delay alarm at that place is not run
   * - G2
     - Found in the release 1.3 RTL by reading it: the core reset cleared the egress FIFO's
       read half through a reset synchronizer that it reset asynchronously, so its head
       changed at an instant set by clk while the output generator loaded lout_* from it.
       The ingress FIFO's full flag changed the same way under the receiver's overflow
       flop. The sign-off crossing entry gave one reason for reset and status bits alike.
     - high
     - Fixed in release 1.4: both line-side halves take the core reset as a level through
       two-flop synchronizers on lin_clk, and the line gate opens while the core is in
       reset. The crossing entries are split by what each signal is
     - ``make unit-core-reset-line`` (the head must change only at lin_clk edges, at two
       core clock phases; on the 1.3 RTL "egress head at the generator changed 0.105 ns
       after the rising lin_clk edge"); sign-off crossings
   * - G3
     - Found in the release 1.3 RTL by reading it: the 16 sd_dq pad enables come from the
       enable register, which is on a scan chain, so in shift the 30 mA drivers take the
       chain's bits and drive against the tester in about half the cycles.
     - high
     - Fixed in release 1.4: a gate at each pad holds the enable off while scan_en is 1,
       and in the scan mode sd_dq is the tester's input alone
     - ``make unit-scan-pads`` (on the 1.3 RTL the pins were driven in 60 of 64 shift
       cycles) and ``make scan-shift`` on the final netlist (on a 1.3 netlist "sd_dq
       driven in 1068 of 1450 shift cycles")
   * - G4
     - Found by sign-off on the first 1.4 layout: the scan mode bounds each line input's
       path to its line input register by the 10 ns crossing bound from the tester's change
       at 4.15 ns, but the flow timed the line inputs against lin_clk alone, so the hold
       repair after the tree, at the tree's clock latency, put more delay on them than
       their functional hold needed. lin_data[0] reached the D pin of data_q[0] at -0.296 ns
       in the scan mode at slow.
     - medium
     - Fixed in the release 1.4 second layout: the tester's latest change stands in the
       constraints of both hold repairs, which keep setup margin against the bound
     - Sign-off slack, scan mode (release 1.4 second layout); ``make scan-window`` gives
       every line input's setup and hold and the tester's window
   * - G5
     - Found by sign-off on the first 1.4 layout: synthesis widened the packer's word_data,
       return_word and return_limit memories and named their registers by the wide word,
       so the check of the final netlist against the RTL paired registers of different
       elements by name and failed to prove 16 outputs, 213 next states, 30 resets and 12
       SRAM address bits. The names were widened in release 1.3 as well, where the check's
       own pairing closed.
     - medium
     - Fixed in the release 1.4 second layout: synthesis keeps each memory at its declared
       word width, and every register keeps the RTL's element and bit
     - Sign-off rtl (every point proved on the release 1.4 second layout)
   * - G6
     - Found in the release 1.4 RTL by reading it, then by a case at the ports: the line
       receiver's framer (port registers, slot counter and bus frame counter) ran on the
       gated line clock, so its counters stopped while the line gate was closed and came
       back off by the closed cycles modulo 12 until the next C1. A member enabled from
       idle a few microseconds before the J1 of its frame 0 took its candidate from
       another slot's H4, locked at frame 1 with that slot's MFI2 nibble and lost lock at
       its next frame 0.
     - high
     - Fixed in the release 1.4 third layout: the framer runs on the ungated lin_clk, so
       the slot and bus frame counters keep the bus position across a closed gate; the
       member state and the stages after it stay on the gated clock. The output frame
       generator's position counter stays on the gated clock: it places the output bus
       from its own egress stream, which stops with it, and it resumes frames at its own
       C1
     - ``idle`` (its second part: every member disabled, the gate closed for about 3.2
       frames, group 1 enabled again just after the C1 of its frame 0 with the other slots'
       frame 0 in the same bus frame under another MFI2; on the unmended RTL "register 05
       reads 0030, expected 00f0"). The output generator after a resume: ``idle`` checks
       group 1's output from its restart
   * - G7
     - Found by sign-off on the first build of the G6 mend: the line input registers, now
       on the ungated lin_clk trunk with the framer, hung on the tree builder's trunk
       leaves beside the west pads and reached lin_clk's edge 2.0 ns before the clock's
       mean at slow, over the port skew limit. The gated tree had brought them to the mean
       before, and the flow gave offsets to the SDRAM and line output registers alone.
     - medium
     - Fixed in the release 1.4 third layout: the line input registers are a port register
       group with clock branches of their own, aimed at the mean arrival of lin_clk's other
       registers, which the tree stage and the clock ECO each read
     - Sign-off clocks (port skew) on the release 1.4 third layout; the flow's offset report
       (line_input group)
   * - H1
     - The core ring's two 10 um nets stood 3 um apart on TopMetal2 over the north and south
       runs (about 1,970 um each), under the 5 um that the kit's TM2.bR asks beside a line
       over 5 um wide on a parallel run of over 50 um. The kit's deck as run by sign-off
       did not mark it.
     - medium
     - The rings stand 5 um apart, the inner one 2 um inside the core's edge, so that the
       outer ring and the pads' joins keep their places (Power grid)
     - ``make tm2-space`` on the final GDS (space under 5 um beside the parts over 5 um
       wide, over runs of more than 50 um, without shielding; ``tm2-space-bad`` fails on
       two lines 3 um apart): two places at 3.0 um on the third layout's flow, none on the
       fourth layout (record release_1_4_fourth_layout)
   * - H2
     - The SRAMs' abstracts hold no macro metal or gates, and an SRAM output joins its net
       only on Metal2 at the macro's edge, so nets at the SRAM pins passed the database's
       antenna check while their ratios on the GDS, with the macro's metal and gates and a
       diode counted only from the metal that joins it, stood over 200 (two SRAM address
       inputs, 234 and 236).
     - medium
     - A diode beside every SRAM input and beside every gate that an SRAM output drives,
       placed ahead of the first global route and again after each ECO repair that puts a
       new net on a macro pin (Antennas and fill)
     - ``make antenna-gds`` on the final GDS (the kit's antenna deck, made stricter at run
       time; ``antenna-gds-bad`` fails on an 83 um2 plate); record release_1_4_fourth_layout
   * - H3
     - Metal fill: a patch's pieces, left overlapping by the opening, were checked merged
       but kept or dropped one by one in a tile's thinning, so two Metal2 fill shapes could
       stand 0.09 um apart where the third piece that joined them was dropped, under the
       0.42 um of M2Fil.b. Only the kit's extra rules check fill against fill, and sign-off
       left them out at this size.
     - low
     - Each tile takes its pieces merged before it owns and thins them; sign-off runs the
       kit's extra rules (Antennas and fill)
     - The kit's extra rules on the fill of the final GDS, and sign-off's drc with the extra
       rules (record release_1_4_fourth_layout)

