Clock power: the builder's cells
================================

The 1.1 clean build (runs/clean_build_1_1.rst) spent 18.58 mW in its clock network at the workload
(sign-off's power check, typical corner; ``make power-groups``), against an aim of 11.5 mW. Of that, the
tree builder's 1,222 sg13g2_buf_8 took 15.2 mW: 8.4 mW inside the cells and 6.8 mW in the nets they drive.
Read on the routed layout (``flow/clock_cells.tcl`` and a per-net count of the final database):

- 547 of them were leaf buffers, driving 3,416 register and gate clock pins, 6.2 each. A leaf is a cluster
  of up to 8 sinks within 60 um: about 17 fF of pins and wire on average (11.7 pF over 674 leaf nets in
  the typical extraction), which sg13g2_buf_2 drives at about 110 ps of slew (settings, TREE: 45 fF).
- 534 were trunk buffers, one every 100 um, driving 1,520 buffer inputs; 141 drove gates and buffers.
  Each sg13g2_buf_8 input is 8.6 fF, against 2.6 fF for sg13g2_buf_2 and 3.7 fF for sg13g2_buf_4.

The builder's cells were set by four settings only: -sink_clustering_buffer, -root_buf, -tree_buf (left
unset, so the root's cell) and -distance_between_buffers.

Trials
------

Each trial reran the tree stage (``make cts THREADS=3``) from the placement of the 1.1 flow with the
fixes after the 1.1 build (the databases of its place trial), and was read by ``make clock-power``: the
1.1 build's workload activity by pin name, typical Liberty, placement estimate. On the 1.1 build's own
tree stage that estimate read internal power 10.38 mW where sign-off read 10.47 on the routed layout,
and switching 4.20 mW where sign-off read 8.11; sign-off's figure is therefore taken as about internal plus
twice the estimated switching. Setup and hold buffers are the tree stage's own report (slow corner,
placement estimate); spreads are the port register offsets at slow.

=====  ==========================================  =======  =========  =========  =====  =====  ======  ======
Trial  Leaves, roots and trunk, buffer distance     Clock    Internal   Switching  Setup  Hold   SDRAM   Line
                                                    network  (mW)       (mW)       clk    cells  spread  input
                                                    (mW)                                          (ns)    spread
=====  ==========================================  =======  =========  =========  =====  =====  ======  ======
1.1    buf_8, buf_8, buf_8, 100 um                  14.58    10.38      4.20       0.496  1,279  0.220   0.078
E1     buf_2 leaves                                 10.40    6.82       3.58       0.478  1,420  not     not
                                                                                                  read    read
E2     buf_2 leaves, buf_2 in the list, 200 um      9.31     5.91       3.41       0.518  1,567  0.329   0.125
E3     E2 and buf_4 trunk                           8.54     5.25       3.29       0.404  1,478  0.229   0.217
E4     E3 and two levels of sink clustering         8.54     5.25       3.29       0.404  1,478  0.229   0.217
E5     E3 and buf_4 roots                           7.76     4.63       3.13       0.315  1,447  0.196   0.217
E6     E5 and buf_2 trunk                           7.44     4.36       3.09       0.275  1,536  0.102   0.358
=====  ==========================================  =======  =========  =========  =====  =====  ======  ======

- E4 equalled E3 in every figure: -sink_clustering_levels 2 changed nothing here.
- In E2 the builder still put sg13g2_buf_8 on its trunk (507), whatever the list; -tree_buf set it (E3),
  and -root_buf set the first buffer of each net and the last level before the leaves (clkbuf_*__f_*),
  which still were sg13g2_buf_8 in E3 (217).
- Setup at the tree stage fell with each weaker trunk, on the same path in every trial
  (u_core.rd_req_member[1] to u_core.u_alignment.outstanding[59]): its launch register hangs below a unit
  gate, the builder's tree on that gate's net, a bank gate and three levels of bank buffers, and its capture
  register on a balanced register tree of the same unit gate.
- Clock pin slew at typical on the estimate stayed at 63 ps at worst in every trial (a bank leaf); the
  SRAM clock pins, now on sg13g2_buf_2 leaves, read 40 to 59 ps in E5.

E5 was taken: about 4.6 + 2 x 3.1 = 10.9 mW expected at sign-off, against the aim of 11.5, for 0.18 ns of
setup at the tree stage. E6 saved another 0.3 mW for 0.04 ns more setup, 89 more hold cells and a line
input spread of 0.358 ns.

Build
-----

The second 1.1 build (runs/second_build_1_1.rst) built E5 from an empty folder at commit 29b9c09; its
tree stage repeated E5's figures exactly (clk setup +0.315 ns, 1,447 hold buffers, the same offsets).
After routing the clock ECO sized 11 of the builder's cells up to sg13g2_buf_8 for clock pin slew at
slow (0.2 ns): the leaves of the seven SRAM clock pins and four last-level trunk buffers.
Sign-off's power check on its final database, summed by ``make power-groups``:

=========================================  ====================  ====================
Clock network, typical, workload run       1.1 build             second 1.1 build
=========================================  ====================  ====================
every cell reached from the clock pads     18.58 mW (3,754)      11.84 mW (3,566)
internal / switching                       10.47 / 8.11 mW       4.77 / 7.07 mW
sg13g2_buf_8                               15.58 mW (1,311)      0.62 mW (85)
sg13g2_buf_4                               (in the rest)         4.15 mW (960)
sg13g2_buf_2                               (in the rest)         4.84 mW (1,081)
sg13g2_buf_1, bank leaves and balancing    (in the rest)         1.05 mW (1,137)
delay cells of the offset branches         (in the rest)         1.14 mW (301)
whole chip                                 214.83 mW             207.84 mW
=========================================  ====================  ====================

The clock network took 11.84 mW: 59.5% of release 1.0's 19.90 mW read the same way (the walk from the
pads), and 0.34 mW over the 11.5 mW aimed at, which is 60% of 1.0's 19.10 mW for the cells named
clkbuf and clkload alone. The estimate had put it at about 10.9 mW: switching came out 2.26 times the
placement estimate, not the 1.93 of the 1.1 build's calibration. Clock pin slew at typical passed
sign-off's clocks check. Most of what is left is the switching of the leaf nets into 9,180 register
clock pins (3.4 mW on sg13g2_buf_2 outputs) and of the trunk (2.6 mW on sg13g2_buf_4 outputs).
