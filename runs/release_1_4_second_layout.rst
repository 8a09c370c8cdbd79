Release 1.4 second layout
=========================

The first layout of the release 1.4 RTL (record *Release 1.4 build*) failed two sign-off
checks that release 1.3 passed: setup in the scan mode (-0.296 ns at slow) and rtl, the
final netlist against the RTL. This record gives the cause of each, the trials that found
it, and the second layout, built from an empty folder with both mended. The RTL is the
same (REVISION 0x0003).

The final netlist against the RTL
---------------------------------

First the check was run on the 1.4 build's synthesised netlist alone, linked into a
database by OpenROAD with no layout (a scratch configuration naming that database as the
final one, ``--only rtl``). It failed as the layout did, on the same points (16 outputs,
213 next states, 30 resets, 12 macro inputs), in 393 s. So the cause lies in synthesis, not
in the layout; the sd_dq enable gates copied at the pads and the scan insertion play no part.

The synthesis log shows Yosys's opt_mem_widen widening three memories of the packer by a
factor of four, word_data (twelve words of 24 bits), return_word and return_limit (three
words each), into wide words that memory_map then turned into registers named by the wide
word: the netlist's ``u_core.u_packer.word_data[1][0]`` holds element 4's bit 0, where the
RTL's register of that name is element 1's bit 0. The check pairs registers by name, so it
paired elements 1 and 2 with elements 4 and 8 ("differs" on word_data[1] and word_data[2],
"only in the final netlist" on word_data[0][24] to [71]), and its proof failed from there
on through the packer, the SDRAM queues, the reorder unit and the pad registers.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Netlist checked (``--only rtl``)
     - Result
     - Time
   * - 1.4 build's synthesised netlist
     - fails: the same points as the layout
     - 393 s
   * - 1.4 RTL, memories at their declared width (``memory -nomap -nowiden``)
     - every point proved: outputs 50 of 50, next states 9,511 of 9,511, clocks and resets
       9,473, macro inputs 1,106
     - 224 s
   * - the same, every register also kept from merging (keep attribute, no wreduce on
       registers, memories mapped in the coarse steps)
     - every point proved (9,523 next states); clock gates 912 against 839, not used
     - 60 s
   * - 1.3 RTL (09ff384) by the synthesis script of the 1.4 build, which widens the same
       three memories
     - every point proved (9,357 next states)
     - 319 s

The widened names were in release 1.3 too, and there the check's own pairing of renamed
registers closed. On the 1.4 RTL it did not; 1.4 adds registers that synthesis merges (the
member index held twice in each SDRAM queue entry, the member index in each reorder
slice's SRAM address), and which of them kept
the pairing from closing was not isolated. With the memories at their declared width every
register keeps the RTL's element and bit, and every point of the check is proved, the
merged registers among them. No point of the netlist differs from the RTL in a reachable
state. The synthesis script now lists the coarse steps of Yosys's synth with
``memory -nomap -nowiden`` (commit 24f6160); cell area at synthesis is 923,275 um2
against 921,207 (+0.2%).

Setup in the scan mode
----------------------

The path of the 1.4 sign-off: lin_data[0], changed by the tester 4.15 ns after the shift
edge, through its pad (2.02 ns at slow), four delay cells, the fork to the scan pin (SCD)
of the chain head u_core.u_receiver.u_framer.data_q[0], a buffer and a fifth delay cell to
its D pin, under the 10 ns bound between clk and lin_clk. All five cells were put there by
the hold repair after the tree (they are in the tree stage's database). Our timing of the
1.4 final database with sign-off's parasitics (``make scan-window``, flow's Liberty) read:

* scan mode at slow: setup at the line input registers' D pins -0.302 to +0.818 ns,
  hold at the chain heads +0.053 ns at worst; no tester edge fits (4.10 to 3.85 ns);
* func mode: hold at the line input registers +0.45 ns at worst at slow, +0.86 at fast.

So the D pins carried up to about a nanosecond more delay than their functional hold
needed. The tree stage's hold repair saw lin_clk at data_q[5] 3.54 ns after its pad at slow,
0.50 ns later than the final database with sign-off's parasitics (3.04 ns, after the clock
ECO), and it did not time the scan mode's bound at all: the flow's constraints time
the line inputs against lin_clk alone, and the ECO gave the tester's change against clk
only as an earliest change, for hold at the chain heads.

The tester's latest change now stands beside its earliest (flow/constraints/
toubkal_eco_scan.sdc), and the hold repair after the tree reads it as the ECO does, so both
keep their setup margin against the bound (0.3 ns after the tree, 0.1 ns in the ECO,
commit 53fe135). A trial of the tree's hold repair alone on the 1.4 build's 5_2_cts.odb,
THREADS=4, left the line input registers' functional hold to the ECO (-1.27 ns at
data_q[5], TNS -4.39 ns, at the tree's latency) and put 1,987 hold cells elsewhere
against 2,000.

The first build of the mend (53fe135) stopped at global placement: timing-driven
placement had put two buffers after the inverter between u_core.u_registers.u_cs_n_sync
.stage_1 and its second stage, one level past the three that the scan chain script
followed. b8dbf9d follows up to eight, and the build below started again from an empty
folder.

Build
-----

``make signoff THREADS=8 SIGNOFF_JOBS=12`` from an empty build folder in a clean checkout of
b8dbf9d.

* Tree stage's hold repair: 2,236 endpoints, 1,783 hold cells in its database (1,778 of
  them sg13g2_dlygate4sd3_1), RSZ-0064 with the line input registers at -0.73 ns (spe_q) and one
  scan link at -0.097 ns left to the ECO.
* ECO: hold repair on 218 endpoints with 224 buffers to +0.050 ns; the routed round mended
  23 hold misses on the rerouted wires (one at data_q[6]) and ended with none. Flow's timing
  after the ECO: setup +0.36 ns, hold +0.001 ns (clk), no overflow, no router markers.
* ``make scan-window`` on the final database: scan mode at slow, setup at the line input
  registers +0.362 ns at worst (data_q[3]; lin_data[0] +0.949 ns), hold at the chain heads
  +0.077 ns, so the tester's change may fall 4.07 to 4.51 ns after the shift edge at slow
  (1.58 to 6.88 ns at fast); func mode hold at the line input registers +0.143 ns at slow,
  +0.689 ns at fast (runs/scan_window.txt).
* CI (``.ci/run``, empty HOME) passed on a clean clone of b8dbf9d in 17 min 52 s beside the
  build.

Sign-off
--------

The sign-off of ``make signoff`` above, with the pending list of 8d0ae23 (the rtl, scan
setup and setup goal rows gone), ended SIGNOFF FAIL with 26 checks passed. Its only failed
check was goals: hold_slack_ns +0.036 ns against the project's goal of +0.04 ns. Open on
the two standing rows: electrical (the sd_dq pad pins at 10.36 to 10.39 pF against 10 pF)
and routing (top_layer, the 68 ports on their bond pads). runs/signoff_1_4_second.csv holds
its figures; the first layout's are kept in runs/signoff_1_4.csv.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - First layout (record *Release 1.4 build*)
     - Second layout
   * - rtl
     - fails, 2 of 6 items
     - passes, 6 of 6 items, 4,272 s
   * - Setup at slow, scan mode
     - -0.296 ns (lin_data[0] to data_q[0]/D)
     - +0.370 ns (lin_data[3] to data_q[3]/D)
   * - Setup at slow, func and mbist
     - +0.532 ns (sd_dq[0], output enable)
     - +0.327 ns (sd_dq[0], output enable)
   * - Hold, worst (func, fast)
     - +0.040 ns
     - +0.036 ns (u_core.mark_mfi[0] to u_core.u_alignment.write_mf[24]/D); +0.054 typical,
       +0.061 slow
   * - Worst clock pin at typical
     - 137.30 ps
     - 139.28 ps (u_core.u_scheduler.u_sequencer.state[10]), under the 140 ps bar
   * - Port skew
     - 0.592 ns (scan, clk)
     - 0.448 ns (scan, clk)
   * - Cells: synthesised, placed; cell area
     - 56,277, 67,411; 1.197 mm2
     - 56,181, 65,990; 1.187 mm2
   * - Power at the workload; IR drop
     - 220.08 mW; 0.280% VDD, 0.191% VSS
     - 220.12 mW; 0.279% VDD, 0.202% VSS
   * - LVS, DRC, equiv, crossings
     - 23 of 23, 3 of 3, 6 of 6, 12 of 12
     - the same
   * - Bench, gatesim, coverage
     - 16 of 16, 24 of 24, 98.66% lines, 97.61% branches
     - the same
   * - Mutants
     - 28 of 30, 19 of 20 (survivors 14, 19, 101)
     - the same

The scan-mode path that failed now leaves +0.949 ns at slow on lin_data[0] (``make
scan-window``, flow's Liberty). The functional D path of every line input register keeps its
hold: +0.143 ns at slow and +0.689 ns at fast at worst in our timing, and sign-off's hold
rows pass in every mode and corner.

The hold goal's row went onto the pending list after this run (38dbcaf), with its figure.
The ECO's hold repair works to 0.05 ns on its extraction before the reroute, and its round
on the rerouted wires mends hold under 0 only; the flow's timing read +0.001 ns at worst
after it, so nothing in the flow held the goal's 0.04 ns. The sign-off run again on the same
database with that list (``signoff run signoff/toubkal.toml -j 10 --out
build/signoff/toubkal_pending``) ended SIGNOFF OPEN with 27 checks passed (open: routing, electrical, goals; not applicable: frozen, rebuilt, levels, faults).

Own checks of the same ``make signoff``:

* layout checks pass: scan shift through 8 chains, 2,325 bits, sd_dq undriven in 1,462
  shift cycles; four-state; top layer, 64,600 routed signal nets and none above Metal5
  outside the pads; spare cells 66 groups, 1,056 cells, 1.10%; pinout, 68 ports on the
  planned sides (doc/pinout.rst unchanged); views at the three corners;
* power checks pass: idle 8.6% (2.549 of 29.696 mW of standard-cell power), IR 0.349% at
  1.25 times the workload's power, current density 15.3% of the limit;
* ``make power-groups`` fails, as on the first layout: the clock network takes 12.515 mW
  at the workload against 11.88 mW (3,700 cells; 12.409 mW on the first layout), a
  pending row.

Pictures: runs/toubkal_layout.png, runs/toubkal_placement.png and runs/toubkal_congestion.png
from this build (``make layout-picture``, ``make layout-pictures``).

Not done: a second build for byte-equality (the stopped build of 53fe135 is none). No
stuck-at fault count.
