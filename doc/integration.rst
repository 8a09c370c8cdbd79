Integration notes
=================

Toubkal-DDC is one flat chip in IHP SG13G2: a 2,639 um square die with 86 pads, 68 of
them signal pads, on a 100 MHz core clock and a 77.76 MHz line clock. It sits on the
line card between the SDH framer (west pads) and the Ethernet-over-SDH mapper (north
pads), with one 64 Mbit x16 SDR SDRAM on its east and south pads. These notes are for
chip integration and for the board. Ports and registers are specified in
:doc:`interface`, and the pad order and bond pad centres are in :doc:`pinout`.

Unless a figure says otherwise, it comes from the clean build (``make signoff`` in a clean
checkout with an empty build folder, every flow stage built from the committed files of
commit a04bbf2 and judged at 6d714ac; run record *Clean build*), either from our own timing of
its final database or from its whole sign-off run. Figures that still come from the closure
rebuild (commit cb5f6eb) or the closure build (commit 7b4e6bf) say so. Our own timing is
OpenSTA on the final database with the functional constraints of this repository and the
extracted parasitics of sign-off or of the hand-off views, one corner a session (the slow
corner with the max extraction, the fast corner with the min extraction), both with the 5%
derates of the constraints. Figures marked *estimate* are derived here from the measured ones,
and the way is given beside each.

Release 1.0 is the clean build. It is not signed off: its whole sign-off run ended SIGNOFF OPEN on
two pending items, the sd_dq pad pins' capacitance and sign-off's top signal layer item (see Known
limits).

Pads
----

Every signal pad is a 3.3 V pad cell of the kit on IOVDD/IOVSS. Outputs and the
bidirectional sd_dq use the 30 mA driver, the strongest of the kit. The board edge at
every input pin is taken as 0.5 ns at the least and 2.0 ns at the most (board
constraints), and every output is timed into 10 pF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pad cell
     - Dir
     - Side
     - Use on the board
   * - clk
     - sg13g2_IOPadIn
     - in
     - north
     - 100 MHz core clock
   * - rst_n
     - sg13g2_IOPadIn
     - in
     - north
     - chip reset, active low, asynchronous
   * - test_mode, scan_en
     - sg13g2_IOPadIn
     - in
     - north
     - tie low; tester only
   * - spi_sck, spi_cs_n, spi_mosi
     - sg13g2_IOPadIn
     - in
     - north
     - SPI mode 0, spi_sck at most 12.5 MHz
   * - spi_miso
     - sg13g2_IOPadOut30mA
     - out
     - north
     - SPI read data
   * - lin_clk, lin_data[7:0], lin_spe, lin_c1j1
     - sg13g2_IOPadIn
     - in
     - west
     - telecom bus from the framer
   * - lout_clk, lout_data[7:0], lout_spe, lout_c1j1
     - sg13g2_IOPadOut30mA
     - out
     - north
     - telecom bus to the mapper, lout_clk forwarded from lin_clk
   * - sd_clk
     - sg13g2_IOPadOut30mA
     - out
     - east, southernmost
     - SDRAM clock, forwarded from clk
   * - sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba[1:0], sd_addr[11:0]
     - sg13g2_IOPadOut30mA
     - out
     - south
     - SDRAM command and address
   * - sd_dqm[1:0]
     - sg13g2_IOPadOut30mA
     - out
     - east
     - SDRAM byte masks, 0 after initialization
   * - sd_dq[15:0]
     - sg13g2_IOPadInOut30mA
     - inout
     - east
     - SDRAM data

The pads sit in the order of :doc:`pinout`, which is written from the database by
``make pinout`` and fails if a pad stands on another side than the floorplan plans.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Voltage
     - Pads
     - Sides
   * - VDD, VSS
     - 1.2 V (1.08 V to 1.32 V)
     - 5 each
     - one pair on the north, east and south, two on the west
   * - IOVDD, IOVSS
     - 3.3 V (3.0 V to 3.6 V in the pad Liberty corners)
     - 4 each
     - one pair on every side

* The core supply enters only through the five core pairs, into a TopMetal1/TopMetal2
  ring and mesh. No other path feeds the core, so every pair must be bonded.
* The static IR limit is shared with the package and the board. We take the whole 2%
  at 1.25 times the full-load power inside the chip, from the pad to the farthest cell.
  Sign-off's static drop at the workload's 220.1 mW is 0.280% on VDD and 0.191% on VSS
  (release 1.4 build, whole sign-off run); the drop at 1.25 times is given below. The package
  and board must hold their own drop to the system budget.
* Every supply pad has a 5 um filler on each side, because some of the kit's supply
  pads break its rules where they abut another pad.

The currents at full load (twelve members at full rate in both directions) and in idle
come from ``make power-idle`` on the final database of the release 1.4 third layout at the
typical corner (run record *Release 1.4 third layout*). The share per pad pair is an
estimate: the total divided evenly. Sign-off's grid analysis shows the currents highest
next to the east pair, so the pairs do not share evenly.

.. list-table::
   :header-rows: 1

   * - Load
     - Core cells and SRAMs (VDD, 1.2 V)
     - Per core pad pair
     - Pads (IOVDD, 3.3 V)
     - Per I/O pad pair
   * - Workload, twelve members at full rate (gate-level run)
     - 30.6 mW, 25.5 mA
     - 5.1 mA
     - 184.0 mW, 55.8 mA
     - 13.9 mA
   * - Propagated activity (estimate)
     - 21.4 mW, 17.8 mA
     - 3.6 mA
     - 28.2 mW, 8.5 mA
     - 2.1 mA
   * - Idle
     - 3.0 mW, 2.5 mA
     - 0.5 mA
     - 28.2 mW, 8.6 mA
     - 2.1 mA

These come from ``make power-idle`` on the release 1.4 third layout at the typical corner:
29.826 mW of standard cells and 0.739 mW of SRAM on the workload run,
whose window opens once both directions run at full rate (22.11 cycles a write and read
burst pair), 3.038 and 0.003 mW in idle, and 16.521 and 4.829 mW with the activity
propagated from the ports. The propagated estimate lies below the simulated workload, so
the workload row is the full-load figure. Currents are power over the nominal supply; the
SRAM figures rest on the kit's typical SRAM model, so they are estimates. Sign-off's own
power figure on the workload run is 220.3 mW with the pads. At 1.25 times the workload's
power the static drop is 0.366% (``make power-checks``), and the worst current density is
18.3% of the DC limit.

Clocks
------

* ``clk`` is the 100 MHz core clock. It is forwarded to the SDRAM on ``sd_clk`` through
  a buffer chain from the clock pad's output, ahead of every clock gate, so sd_clk runs
  whenever clk runs, also in idle and in reset.
* ``lin_clk`` is the framer's 77.76 MHz clock and returns on ``lout_clk`` the same way.
  clk and lin_clk need no relation to each other.
* Setup uncertainty is 0.3 ns on clk and 0.4 ns on lin_clk, hold 0.05 ns on both.

The delay from a clock pin to its forwarded copy, earliest and latest rising edge with the
derates (our own timing of the closure build; not taken again since, as the later clock ECOs
changed only the port registers' branches):

.. list-table::
   :header-rows: 1

   * - Forwarded clock
     - Slow corner
     - Fast corner
   * - clk pin to sd_clk pin
     - 5.30 to 5.89 ns
     - 2.28 to 2.55 ns
   * - lin_clk pin to lout_clk pin
     - 5.25 to 5.83 ns
     - 2.25 to 2.51 ns

Most of it is the output pad into 10 pF (3.9 to 4.3 ns at the slow corner). The port
registers are delayed on their clock branches to match it, so the board sees the data
windows below relative to the forwarded clock, not to clk or lin_clk.

Board timing
------------

The budgets at the pins are the specification's, and sign-off times them at the slow
and fast corners into 10 pF:

.. list-table::
   :header-rows: 1

   * - Interface
     - Reference
     - Input delay (min, max)
     - Output delay (min, max)
   * - lin_data, lin_spe, lin_c1j1
     - lin_clk at its pin
     - 1.0, 5.1 ns
     -
   * - lout_data, lout_spe, lout_c1j1
     - lout_clk at its pin
     -
     - -1.0, 4.5 ns
   * - sd_dq
     - sd_clk at its pin
     - 2.5, 5.5 ns
     - -0.8, 4.0 ns
   * - sd_dqm, sd_addr, sd_ba, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_cke
     - sd_clk at its pin
     -
     - -0.8, 4.0 ns

What the chip does inside these budgets comes from our own timing of the clean build's
final database with sign-off's parasitics (flow/timing_table.tcl's method, the flow's Liberty),
worst port of each group. An output changes, after the rising edge of its forwarded clock
at the pins, no earlier than the hold budget, the 0.05 ns hold uncertainty and the hold
slack together, and no later than the period less the setup uncertainty, the output
budget and the setup slack. The margin is what the board may add as skew between the
forwarded clock and the line: a line longer than the clock uses the setup margin, a
shorter one the hold margin. The windows carry the 5% derates, so the true ones are a
little narrower.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Reference
     - Change, slow
     - Change, fast
     - Margin, setup (slow) and hold (fast)
   * - sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_addr
     - sd_clk
     - 2.92 to 5.62 ns
     - 1.05 to 2.35 ns
     - 0.09 ns, 0.20 ns
   * - sd_dq (write data)
     - sd_clk
     - 3.07 to 5.30 ns
     - 1.06 to 2.33 ns
     - 0.40 ns, 0.21 ns
   * - sd_dqm
     - sd_clk
     - 3.07 to 5.13 ns
     - 1.06 to 2.29 ns
     - 0.57 ns, 0.24 ns
   * - lout_data, lout_spe, lout_c1j1
     - lout_clk
     - 3.57 to 6.92 ns
     - 1.20 to 2.77 ns
     - 1.04 ns, 0.15 ns

The command setup slack at the slow corner is +0.085 ns in our timing (sd_addr[0]) and
+0.124 ns in sign-off, whose Liberty is an older release of the kit's (Known limits); on the
closure rebuild, with the SDRAM pad registers 0.1 ns later, it was -0.037 and +0.004 ns. The
earliest change of sd_dq at slow is taken over sd_dq and sd_dqm together. The line output
hold margin at the fast corner is +0.151 ns (lout_c1j1), with the line output registers 1.56
to 1.63 ns after the lout_clk pad input there.

For the inputs, the chip's window at the pins is given against the edge that takes the
data. The read data figures come from the sd_dq paths (setup +0.374 and +1.752 ns, hold
+2.776 and +2.572 ns at slow and fast), the line input figures from the paths to the
receiver's input registers (setup +4.405 and +5.288 ns, hold +0.475 and +0.739 ns).

.. list-table::
   :header-rows: 1

   * - Inputs
     - Reference
     - Valid from, before the capture edge (slow, fast)
     - Held until, from the capture edge (slow, fast)
     - Margin, late and early
   * - sd_dq (read data)
     - sd_clk edge after the SDRAM's launch edge
     - 4.13 ns, 2.75 ns
     - -0.28 ns, -0.07 ns
     - 0.37 ns, 2.57 ns
   * - lin_data, lin_spe, lin_c1j1
     - lin_clk edge after the framer's launch edge
     - 3.36 ns, 2.47 ns
     - 0.53 ns, 0.26 ns
     - 4.41 ns, 0.48 ns

lin_data[1] to lin_data[7] are also the scan inputs, and the functional constraints time
their paths to the chain heads as well (setup +1.453 ns at slow). Those paths carry data
only in scan mode, so they are left out of the line input window.

* The read data is the tightest budget of the board. The SDRAM's own delay (5.5 ns at
  CAS latency 2) and the round trip on the board (sd_clk out to the SDRAM, the data
  back) must together stay within 5.87 ns of the sd_clk edge at the chip's pin at the
  slow corner. An SDRAM that uses its whole 5.5 ns leaves 0.37 ns for the round trip.
* Write data and commands are launched against sd_clk at the pins. The commands have
  0.09 ns of setup margin left, so sd_clk may reach the SDRAM at most 0.09 ns before the
  command lines do, and at most 0.20 ns after them (the hold margin of the commands).
* On the closure build's database (not taken again since), the chip's sd_dq
  drivers release the bus 1.60 to 4.39 ns (slow) and 0.66 to 1.74 ns
  (fast) after sd_clk edge 9 of a write, a cycle after the SDRAM took the last beat, and
  leave at least 5.6 ns before the SDRAM drives at edge 10 (:doc:`interface`, SDRAM data
  bus). The earliest release is taken against the latest sd_clk edge and the latest
  against the earliest, through the pad's tristate-disable arc at 10 pF (release at the
  pad 7.49 to 9.68 ns slow and 3.21 to 4.03 ns fast from the clk pin edge). The enable's
  hold against the edge that takes the last beat reads +10.779 ns slow and +9.824 ns
  fast with its multicycle exception.
* SPI inputs are sampled by clk through synchronizers, so spi_sck may run at up to
  12.5 MHz with no timing relation to clk. spi_miso changes 20 to 30 ns after the falling
  edge of spi_sck, plus the output pad, which leaves about 10 ns of pad and board delay
  at 12.5 MHz.

The forwarded clocks keep the pad delay of the figures above only into a load near the
10 pF of the budget. A much lighter load on sd_clk or lout_clk moves the clock earlier
against the data and uses the setup margin.

SDRAM
-----

One 64 Mbit x16 SDR SDRAM (4 banks, 4,096 rows, 256 columns) at 100 MHz and CAS
latency 2, with tRCD, tRP and tRRD of at most 2 cycles, tRAS 5, tRC 7, tWR 2 and tRFC 7
(:doc:`scheduler`). The chip runs the initialization after the chip reset (CKE high at
the first edge, 10,000 cycles of NOP, precharge all, two refreshes, mode register
0x023, which is burst 8, sequential, CAS latency 2) and refreshes every 1,562 cycles. The
refresh goes on while no member is provisioned and through either soft reset, and only
the chip reset stops it. DQM is high until the initialization ends and 0 after it.

Reset and bring-up
------------------

#. Hold ``rst_n`` low while the supplies come up and until clk and lin_clk run. It is
   synchronized inside for each clock and must stay low for at least four cycles of the
   slower clock. The repository states no order between VDD and IOVDD.
#. After ``rst_n`` rises the SDRAM is initialized. Poll STATUS.SDRAM_READY, which rises
   about 10,100 cycles (101 us) after the reset.
#. Optionally run the memory self-test (below).
#. Provision the groups and members (below). The output bus is all zero with
   ``lout_spe`` and ``lout_c1j1`` low until a member is enabled.
#. Poll LOCK, RUNNING, GROUP_DELAY and ALARM.

Either side can be reset alone from CONTROL: LINE_RESET holds the receiver and the
output frame generator, CORE_RESET holds the rest of the data path, while the SPI port,
the registers and the SDRAM refresh go on. A line reset also stops every group, and
where LINE_RESET is held until RUNNING reads 0 every slot comes back at pointer 0. What
the bus shows after each reset is in :doc:`interface` (Output pointers at start, stop
and reset).

Provisioning and groups
-----------------------

A register access is one SPI transaction of 24 bits, most significant bit first, with
``spi_cs_n`` low: bit 23 is 1 for a read, bits 22:16 the address and bits 15:0 the write
data. For example 0x800000 reads ID (0x7DDC), and 0x130003 writes MEMBER_CFG[3] with
ENABLE = 1 and GROUP = 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Use in provisioning
   * - 0x20 + g
     - GROUP_CFG[g]
     - BASE (3:0), the output slot of the member with SQ 0; a member leaves on slot
       BASE + SQ
   * - 0x10 + m
     - MEMBER_CFG[m]
     - ENABLE (0) and GROUP (2:1); member m is input slot m
   * - 0x02
     - STATUS
     - SDRAM_READY (0), LINE_OPEN (1), CONFIG_BUSY (2)
   * - 0x05
     - LOCK
     - multiframe lock per member (11:0)
   * - 0x06
     - RUNNING
     - group reading (3:0)
   * - 0x30 + g
     - GROUP_DELAY[g]
     - differential delay in bursts, 756 per 2 ms multiframe
   * - 0x40 + m
     - MEMBER_SQ[m]
     - SQ of the member's last multiframe mark
   * - 0x04
     - ALARM
     - delay alarm per group (3:0), staging (4), ingress (5) and egress underflow (6),
       delay warning per group (10:7, from release 1.2); write 1 to clear
   * - 0x07
     - REVISION
     - 0x0003 in release 1.4, 0x0002 in release 1.3, 0x0001 in release 1.2, 0 in 1.0
       and 1.1

* Write GROUP_CFG first and then MEMBER_CFG of each member. A MEMBER_CFG write sends
  the enable mask to the line side once LINE_OPEN is 1, and CONFIG_BUSY is 1 until it
  has arrived.
* A member starts at its first multiframe mark after lock, and a group starts when every
  locked member holds a common multiframe. Up to four groups of 1 to 12 members.
* A member whose BASE + SQ lies past slot 11, or whose slot a member of lower index
  already takes, gets no output slot. From release 1.3 it does not hold its group back.
  Earlier parts get this wrong (Delay warning and revision).
* GROUP of an enabled member must not change. To move a member, write its MEMBER_CFG
  with ENABLE 0 and then with ENABLE 1 and the new GROUP (:doc:`interface`,
  Provisioning).
* GROUP_DELAY above 24,192 bursts (64 ms) raises the group's delay alarm, and the group
  restarts at the first multiframe that all its locked members hold.

Delay warning and revision
--------------------------

Release 1.3 is an all-layer revision. Its RTL holds DELAY_WARN and REVISION, which
release 1.2 added to release 1.1 by a metal change, and it fixes design review E5
(:doc:`interface`, Delay warning, Revision and Members without an output slot).

* Read REVISION (0x800700) once after reset. It returns 0x0003 on release 1.4, 0x0002 on
  release 1.3, 0x0001 on release 1.2 and 0 on releases 1.0 and 1.1, where the address is
  unlisted. Software that
  finds 0 must not rely on ALARM bits 10:7, which read 0 there.
* On 0 and 0x0001, a member that owns no output slot stops its group's reads after 16
  bursts, and the group's slots then carry zero bytes (E5, present in releases 1.0 to
  1.2). Keep BASE + SQ of every member within slots 0 to 11 and unique, and enable every
  member of a group before the group starts. On 0x0002 the group's other members go on,
  and software can rely on that.
* Up to 0x0002, a member whose SQ changes while its group runs loses up to 16 bursts,
  and a member enabled into a running group comes out up to 16 bursts ahead of the
  group (design review F6 and F8). Restart the group (disable and enable its members)
  after such a change. From 0x0003 both are handled in the running group.
* ALARM.DELAY_WARN[g] (bit 7 + g) is set by each delay result of group g above 18,144
  bursts (48 ms), 16 ms before the alarm restarts the group at 24,192. The group keeps
  running. A line card can poll ALARM, or GROUP_DELAY[g] as before, and on a warning move
  the member with the largest delay to another path while traffic still flows.
* Clear a warning by writing 1 to its bit. While the delay stays above 18,144 the bit
  comes back with the group's next delay result, so a bit that
  reads 1 again after a clear means the delay is still high. A bit set in the cycle of a
  clearing write stays set.
* A chip reset clears the warnings. A core or line soft reset leaves them, as it leaves
  the other ALARM bits.

Output pointers
---------------

The output stage carries an AU-3 pointer for every output slot and justifies the pointer
of each group, so that a group whose source runs a few ppm off lin_clk neither runs its
buffers dry nor fills the SDRAM. :doc:`interface` (Output pointers) gives the exact bus
rules. In short:

* All member slots of a group carry one pointer and justify in the same frames with the
  same sign. Groups justify independently, and a slot without a member carries
  pointer 0 with an unequipped VC-3 and never justifies.
* A group whose members run slower than lin_clk makes positive justifications, one that
  runs faster negative ones, at most one every fourth frame (+/-319 ppm, every input
  that the framer can deliver). At 20 ppm that is one justification in about 64
  frames. The frame of a justification depends on the group's fill and so cannot be
  predicted.
* A group starts at pointer 0 without NDF. At a stop, and when a slot joins, leaves or
  moves, the slots change pointer at the group's next frame boundary, with NDF where the
  value changes. After a join or a move with NDF the group's next justification comes
  four frames later at the earliest.
* No group justifies in the first eight frames after CONTROL.LINE_RESET is cleared.
* The mapper must therefore interpret the AU-3 pointers, NDF included, on every slot.

The closure build contains the pointer justification. The database of the first whole
sign-off pass predates it and sends every slot at pointer 0 without justification, so
there a group must be frequency-locked to lin_clk (design review, row S1).

Memory self-test
----------------

Every SRAM has its own March C- engine (two passes, solid and alternating bits) on its
BIST port, and the seven run together at 100 MHz in the functional setup.

#. Write CONTROL = 0x0002 (CORE_RESET) to hold the data path.
#. Write CONTROL = 0x0006 (CORE_RESET and MBIST_START). STATUS.MBIST_BUSY rises.
#. Poll STATUS.MBIST_DONE. The test takes 20,488 cycles, about 205 us.
#. Read MBIST_RESULT. 0x007F means every SRAM passed.
#. Write CONTROL = 0x0000. The test overwrites every word, and the core reset has
   already made the units forget the SRAM contents.

.. list-table::
   :header-rows: 1

   * - MBIST_RESULT bit
     - Pass
     - Fail
   * - staging 0
     - 0
     - 8
   * - staging 1
     - 1
     - 9
   * - MFI table
     - 2
     - 10
   * - reorder 0 to 3
     - 3 to 6
     - 11 to 14

Pass and fail read 0 from the start until MBIST_DONE. A second MBIST_START during a run
restarts it. Retention and the write mask are not tested.

The ``mbist`` bench run passes on the closure build's synthesised and final netlists from
four start states each (sign-off's gatesim check).

Scan test
---------

The chip is full scan in eight chains, stitched by location after global placement.
Every chain has one clock. The chain lengths below are those of the closure build, from
the list that the stitching stage writes to ``reports/scan_chains.txt`` of every build.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - scan_in
     - scan_out
   * - 0
     - lin_clk
     - 929
     - lin_data[0]
     - lout_data[0]
   * - 1 to 7
     - clk
     - 1,178 to 1,179
     - lin_data[1] to lin_data[7]
     - lout_data[1] to lout_data[7]

* ``test_mode`` = 1 opens every clock gate, takes every asynchronous reset from the
  ``rst_n`` pad and puts the scan outputs on lout_data. Hold ``rst_n`` high while
  shifting. ``scan_en`` = 1 shifts, 0 captures.
* sd_dq is an input from the tester during shift. ``scan_en`` = 1 holds the 16 sd_dq
  pad enables off through one gate between the enable register and the pads, so the
  chip never drives sd_dq while the chains shift, whatever the enable register holds.
  The scan mode is timed with the enables off, and sd_dq has no output budget there.
  In capture the enables follow the register, so the tester must stop driving sd_dq
  from the fall of ``scan_en`` until it rises again. The delay from the scan_en pin to
  the drivers off is not timed in any mode, so raise ``scan_en`` at least one period
  before the first shift edge.
* Shift runs at 20 MHz on clk and lin_clk (50 ns), so one load of the longest chain
  takes 1,179 cycles, 59.0 us. The chains hold 9,180 scan flops in all.
* The tester changes lin_data, lin_spe and lin_c1j1 4.15 ns after the shift edge at the
  pad, sd_dq 8 ns after it, and strobes the outputs at the end of the period (the scan
  constraints). The line inputs' window is narrow at the slow corner: a scan input feeds a
  chain head on clk, whose clock arrives about 4 ns after the pad, and a line input
  register on lin_clk, held to the 10 ns bound between the clocks, behind the line inputs'
  hold delay. On the release 1.4 second layout the change at 4.15 ns leaves 0.077 ns of
  hold at a chain head and 0.362 ns of setup at a line input register's D pin at slow, so
  the tester's edge must fall between 4.07 and 4.51 ns after the clock edge at the pads
  (1.58 to 6.88 ns at fast; own timing with sign-off's parasitics and the flow's Liberty,
  ``make scan-window``, runs/scan_window.txt).
* The CONTROL soft resets are held off while test_mode is 1, so a shift through the
  register file never resets the other units.
* ``make scan-shift`` shifts random bits through all eight chains of a netlist and
  compares every scan output. It passed on the routed netlist of the earlier pass with
  a stand-in scheduler (run record *Clock gates, scan and chains*). Its run on the final
  netlist of the whole design is not recorded.

Idle
----

Idle means no member enabled (every MEMBER_CFG.ENABLE at 0) while the SDRAM refreshes.
The output generator then sends an all-zero bus with ``lout_spe`` and ``lout_c1j1`` low,
and the unit clock gates close. The SPI front end, the refresh sequencer, the SDRAM pad
registers, the two line-gate and reset synchronizers, the line receiver's framer (line
input registers, slot and bus frame counters) and the clock trunks stay clocked, and
sd_clk and lout_clk keep running.

In idle the standard cells take 3.038 mW, 10.2% of the workload's 29.826 mW, against the
specification's 15% (release 1.4 third layout, ``make power-idle`` at the typical corner).
The pads take 28.2 mW in idle.

Metal-only changes
------------------

A logic fix after tape-out uses the spare cells, so that only the metal and via masks
change. The specification (Floorplan, Spare cells) gives the groups, their cells and their
names. Each group's grid point is listed in ``reports/spare_cells.txt`` of the build, and
the cells can be found in the final database by name (``get_cells spare_r3_c5_*``).

#. Pick the group nearest to the driver and loads of the logic to change, from the
   cells' places in the final database.
#. Clear dont_touch on the spare cells to be used and on their tie nets
   (``unset_dont_touch``). OpenDB refuses to move a pin of a dont_touch cell or net.
#. Take each input that the fix uses off its tie net. Inputs of a used cell that the fix
   does not need stay tied, and so does every unused cell.
#. Connect the inputs and outputs to the design's nets by new wiring only. No cell is
   added, moved or removed, and a tie cell left without loads stays in place.
#. Reroute the touched nets, the tie nets that lost a load included: ``global_route
   -start_incremental``, ``odb::dbWire_destroy`` on each of them, ``global_route
   -end_incremental``, then ``detailed_route``, as the ECO stage of the flow does. Extract
   for timing in a session of its own (``flow/eco_extract.tcl``): the extractor rewrites
   the wires it reads, and a detailed route after it in the same session stopped with
   DRT-1010 (non-orthogonal wire) on a net that no one had touched.
   Sign-off's [frozen] check with base_layers can then confirm that the base layers are
   unchanged.

The spare flop needs a clock. Connect its CLK to the net of the nearest clock tree leaf
buffer of the right clock that drives fewer than 8 sinks, since the kit's fanout limit
binds clock nets too. Connect RESET_B to a reset net of the same clock domain and D to
the new logic. The flop is in no scan chain, so scan does not test the logic that it
holds, and its timing must be judged again with the extracted parasitics of the changed
layout.

Spares from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is built again from its RTL, so all 1,056 spare cells are unused. The groups
with 8 or more registers of the register file or the alignment monitor within 150 um are
ringed by placement blockages, so that no logic pin stands beside their spares. Release
1.2 used 183 spares, in 37 groups round those two units, for a change that is now in the
RTL. What the 1.2 builds taught a further change (run record *Release 1.2 metal change*,
design review E6 and E7):

* Start from the 1.3 final database. ``flow/metal_eco.py`` holds the 1.2 change's gates in
  its tables, and a new change writes its own there and its patches in ``eco/``.
* Keep buf_2 spares for clock buffers; a hold delay takes an xor2_1 with B on its tie or a
  mux2_1 with S on its tie (about 60 to 80 ps each at the fast corner).
* In the routing session every other net is special wiring, and the router keeps only the
  layer's spacing from it. Keep the new wires away from the clock trunks' double spacing
  and from the nets of the slowest paths, as ``flow/metal_eco.py`` does with obstructions;
  on the 1.2 base a nor3_1 with a 1.5 ns edge on the worst path loses 15 ps for each fF.
* A spare with a small input (a21oi_1, buf_2) at the end of a long new wire can break an
  antenna rule after detailed routing; take another spare rather than a diode, which
  would be a new cell.
* Judge each build with sign-off's parasitics (``signoff run --only
  frozen,slack,clocks,antenna`` with its own --out takes about ten minutes).

Known limits
------------

Release 1.0, the clean build, is not signed off. Its whole sign-off run ended SIGNOFF OPEN: every check
passed except electrical and routing, which stayed open on their pending rows (the sd_dq pad
capacitance below, and sign-off's top signal layer item, which counts the ports on their bond
pads). Each stands in the sign-off pending list with its figure.

* Sign-off's slack check passes every mode and corner: setup +0.124 ns at slow on the
  command output sd_addr[0] (register paths +0.396 ns), +1.346 ns at typical and +1.773 ns
  at fast; hold +0.055 ns at fast, +0.192 ns at typical, +0.371 ns at slow; scan setup
  +0.406 ns at slow with the tester's edge at 4.15 ns. Clock pin slew passes at typical.
* Our own timing reads the same database a little more pessimistically than sign-off,
  since the flow reads the kit's newer standard-cell Liberty (about 1.5% slower a stage):
  the command output sd_addr[0] at +0.085 ns of setup at slow, and hold +0.013 ns at fast.
  The board windows above are ours, so they lean to the safe side, and the commands have
  0.09 ns of setup margin on the board (Board timing).
* sd_dq: the board load of 10 pF and the pad's own 0.37 pF input give 10.36 to 10.39 pF
  on the 16 pad pins in every mode and corner (sign-off's electrical check), past the
  10 pF where the delay tables of every bidirectional pad of the kit end. The pad delays
  beyond that are extrapolated, so we advise a board load below 9.6 pF on sd_dq.
* Sign-off's DRC of the final GDS finds no marker outside the kit's cells. The kit's extra
  rules were not run (a design of over 10,000 cells), and 1,213 markers inside the kit's pad
  cells, where a bond pad meets its I/O cell, are not counted.
* The SDRAM port registers spread 178 ps at the slow corner and 90 ps at the fast one in
  our own timing, inside the 300 ps of the specification; the line output registers sit
  1.56 to 1.63 ns after the lout_clk pad at fast, over the 1.5 ns planned.
* The scan window on the line inputs is 4.07 to 4.51 ns after the shift edge at the slow
  corner on the release 1.4 second layout (Scan test above).
* The Liberty views carry the 16 sd_dq ports, the forwarded clocks and the supplies, and
  ``make views`` finds each corner's model in agreement with the database on the clean
  build. Each model holds late delays only, as the timer writes it, so hold at the board
  read from the fast model is optimistic, by an amount we have not measured. Board timing
  should be taken from these notes.
* Capture with ``test_mode`` = 1 and ``scan_en`` = 0 is not timed as a mode of its own.
  The scan mode times shift, and the functional mode the same data paths with the gates
  and reset multiplexers in their functional setting.
