R16: ECO edits on the routed partition, top clock nets and branches
===================================================================

R16 started from R15's routed databases. It read R15's open items on them
(hold at the ``ctl_mpr_rd`` endpoints, the 87 ps clock slew, the short at a
read-data pin of the DRAM map, the VDD drop spot, and the top's setup
against R15's views), found the cause of each, and put the fixes into the
ECO stage (``flow/common/eco_edits.tcl``, called by ``flow/common/eco.tcl``)
and into the top's tree scripts. The partition's ECO stage ran again on
R15's routed partition (``make eco-nibble``, 8 threads); the top was built
again from synthesis against the new partition views (``make final-core``).

Findings on R15's databases
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - R15 item
     - cause, as read on the databases
     - fix
   * - top: routed setup -60.0 ps, hold -66.7 ps in the ECO's own timing
     - 154 clock nets of the top (trunk, feeds, spare-flop branches and the
       tree scripts' delay pads) had the same name as their driving cell.
       SPEF names a net's inner nodes ``NET:N``, and the reader took
       ``clock_early_u_nibble_5:40`` for a pin of the cell
       ``clock_early_u_nibble_5``, so those nets were read with no wire:
       a trunk hop of 29.4 fF in the SPEF read 2.8 fF. With the nets renamed
       on a copy of the same database, the reader reported 0 partially
       annotated drivers (154 before) and timing read -19.8 ps setup and
       +12.3 ps hold.
     - the top's tree scripts name every net ``<cell>_net``; the ECO stage
       renames any net that shares a cell's name before it extracts
   * - top: partitions' registers against the top's mean
     - with the wires read, the routed partitions' registers stood 36.5 to
       67.5 ps ahead of the top's registers' mean at SS (28.1 to 61.4 ps at
       FF); the tree stage had put them within -9.9 to +1.9 ps on placement
       estimates. The column's registers came out about 120 ps later than
       estimated, the partitions' clk pins 30 to 60 ps later.
     - the ECO stage pads each partition's branch on the routed wires (a
       delay buffer at a time while the worst of SS and FF improves). On a
       copy of R15's routed top it added 4 to 6 buffers a branch, put every
       partition within +11.5 / -21.1 ps (SS / FF) of the mean and took
       setup from -19.8 to +3.7 ps.
   * - partition: hold -4.2 ps at FF at four ``mpr_addr`` endpoints
     - the repair kept the endpoints at -1.8 ps because their delay would
       have gone on ``ctl_mpr_rd``'s net, which sixteen endpoints share;
       each endpoint alone had 84 ps of setup slack at SS
     - a delay cell at the data pin of each endpoint still under the hold
       margin, the smallest that clears it and keeps 5 ps of setup
   * - top: setup into the far partition -57.3 ps at global routing
     - R15's partition took HB4xp67 for the hold of 57 of its 58 ``ctl_``
       inputs, right at the pins, so the cell's delay at SS stood in every
       instance's setup arc (``ctl_host_rank[0]`` fall: -42.2 to -2.0 ps)
     - each hold cell on a net from an input port takes the fastest HB cell
       with which every path through it keeps the hold margin on routed
       wires: 79 of them moved to HB1 to HB3 (for example ``ctl_host_rank[0]``
       HB4 to HB2 with 8.6 ps of hold slack left)
   * - partition: clock slew 87.1 ps at 13 pins (TT)
     - the leaf ``clkbuf_leaf_4`` of the sweep row clock drove nine
       registers 10 to 16 um north and four 33 um south of it
     - a clock leaf whose registers reach past 30 um from its driver gives
       the far ones a copy of the driver at their centre
   * - partition: one short and five markers on ``macro_data[229]``
     - the register stood 8 um north of its SRAM pin, and the router ran the
       net along the map's pin edge; the ECO's marker step had looked the
       report's escaped names up unescaped, found neither marked net and
       left their wires
     - the marked nets are found by their escaped names; a cell alone on a
       net with one macro pin moves level with that pin, just outside the
       macro (the register and a buffer on ``wd_in[7]``)
   * - partition: VDD drop 0.544% at ``clkbuf_2_2_0_clk_regs``
     - two BUFx24 of the register tree, ``clkbuf_2_2_0_clk_regs`` and
       ``clkbuf_2_3_0_clk_regs``, stand one above the other at the same x
       and share one rail and via stack
     - tried: moving one of them a strap pitch away in the ECO. The first
       round then read -56.2 ps at 156 eye-analysis endpoints (without the
       move: -14.8 ps; R15: -17.0 ps); under placement estimates alone the move changed no slack, so
       the loss came with the rerouted clock nets. The step was taken out;
       the drop stays open for the grid (strap pitch or M3 straps beside
       the maps), which needs a new floorplan.

Partition ECO and sign-off
--------------------------

The first ECO run with the new edits also moved one of the two stacked
clock buffers; its first round read -56.2 ps (TNS -4,031.2 ps, 156
endpoints, all in the eye-analysis lanes) and it was stopped in its second
round. Without the move (commit 3bf1c14's scripts, ``make eco-nibble`` at 8
threads, then ``make abstract-nibble``):

.. list-table::
   :header-rows: 1

   * - stage extraction
     - setup at SS
     - hold
     - slew
     - routing markers
   * - R15 routed (the stage's input)
     - -13.2 ps
     - -9.1 ps
     - 21 pins
     - 6 on one net (not found by the R15 ECO)
   * - round 1 (268 nets changed)
     - -14.8 ps
     - +2.3 ps
     - 0
     - 0
   * - round 2 (62 nets changed, 138 routed)
     - -9.0 ps
     - +2.7 ps
     - 0
     - 0

The stage took 74 minutes. Before its first round it split one clock leaf
(four registers of the sweep row buffer moved to a copy of the leaf
buffer), moved the register of ``macro_data[229]`` and the buffer on
``wd_in[7]`` level with their pins, added the three scan-out port buffers and
made 79 hold cells at input ports faster (HB4xp67 to HB1xp67 for the strobe
data inputs, HB2 or HB3 for most ``ctl_`` inputs). In its second round the
delay cell at the data pin went to 8 endpoints and left 2, whose setup could
not take one.

The whole sign-off run (``signoff run signoff/ldb_nibble.toml``, 6 threads)
said SIGNOFF OPEN with 26 checks passed; open are ``slack`` and ``ir``:

.. list-table::
   :header-rows: 1

   * - check
     - R15
     - R16
   * - setup at SS
     - +6.0 ps
     - -9.0 ps at 2 endpoints (``g_lane[2]`` ``start8_q[0][3]`` and
       ``[0][4]``, from ``sweep_host``)
   * - hold at FF
     - -4.2 ps at 4 endpoints
     - +3.1 ps
   * - clock slew at TT
     - 87.1 ps at 13 pins
     - 42.4 ps, none over 60 ps
   * - routing and LVS
     - one short and 5 markers on ``macro_data[229]``
     - pass
   * - VDD drop
     - 0.544%
     - 0.544% (unchanged spot)
   * - cell area
     - 3,000.99 um2
     - 3,000.05 um2

An earlier whole run of the same database (into another folder) had the
same figures and failed only on the pending rows of ``routing``, ``lvs`` and
``clocks``, under which nothing failed any more; it was stopped, the rows
were removed, and the run above was made. Our own checks on the final
database all pass: utilization 56.6%, SRAM clocks 50.4 and 45.0 ps ahead of
their registers at SS, spares 1.16% with the farthest logic cell 13.0 um
from a complete group, SLVT 3.29%, floorplan and scan chains.

The two setup endpoints lie on the block's known critical path (R15's
sign-off path ended in the same lanes at +6.0 ps). The stage ends after two
rounds; a third round on its own output is the next step.

B0 on R16's partition
---------------------

``make b0-nibble b0-frozen`` (6 threads) ran the B0 ECO script on R16's final
partition: it used 25 spares of the two clusters (15 of the DQS cluster, 10
of the status cluster), rewired 2 A0 cells, routed 51 nets again (2 router
markers, which sign-off's routing check and deck did not find) and wrote the
B0 GDS and views; ``b0-frozen`` wrote a new except list for the
``[frozen]`` table (the spares taken differ from R14's). The B0 partition's
whole sign-off run said SIGNOFF OPEN with 28 checks passed, among them
``frozen``, ``rebuilt``, equivalence to the patched RTL, routing, LVS and DRC;
open are A0's two items, setup (-9.0 ps at the same lane-2 endpoints) and
the VDD drop (0.544%). Our B0 checks on it pass: no layer below M1 differs,
no instance was added, removed, moved or changed master (42,542), only
cluster spares were used, and every logic cell stays within 13.0 um of a
complete grid group.

Top against R16's partition views
---------------------------------

``make final-core`` at 8 threads rebuilt the top from synthesis on commit
3bf1c14's scripts, once the partition's R16 views existed: floorplan and
placement took 7 minutes, the tree 8, global routing 9 and detailed routing
30 (2,014 markers after the first pass, none after six). On placement
estimates the tree put the partitions' registers within -9.8 to +1.9 ps of
the top's mean at SS and -11.4 to +2.9 ps at FF. Global routing had no
overflow; repair ended setup at -42.5 ps (4 endpoints, ``u_nibble_5/ctl_mpr_rd``
worst), against -57.3 ps (13 endpoints) on R15's views.

The ECO stage (8 threads) found no net named as a cell and, on the routed
wires, read setup +3.6 ps, hold -3.0 ps and 54 slew violations. It padded the
six partition branches with 3 to 5 buffers each, from -24.6 to -60.3 ps at SS
(-23.2 to -60.2 ps at FF) to -0.4 to +6.8 ps at SS; at FF ``u_nibble_0`` was
left at -32.0 ps, since the step stopped when SS and FF fell on both sides
of the mean (the later version of the step, commit 68aee5e, reaches
+13.5 / -23.6 ps on the same database; it was not used for this build). It
split three clock leaves of the column. Its first round's route met a pin
without an access point (DRT-1231 on the scan enable of a control-word
register), whose net lost its wires and was routed again after
``pin_access``, the first use of that path; the round ended at setup
+9.1 ps and hold +4.1 ps, with the 54 slew violations left.

The 54 violations are all at partition output pins (``dphy_mdq_code[5]``,
``dphy_mdq_code[3]``, ``dphy_deskew[4]`` and others in every instance), up to
142.7 ps at SS against the 100 ps that the partition's views give as the
pins' limit: the partition's output drivers are sized for the 5 fF of its
constraints, and the top loads them with its wire to the port buffer. Repair
at the top cannot change the driver inside the partition.

At landing the stage's second round (42 nets changed, 91 to route) had met
a second pin without an access point (``u_cmd_pipe/_0239_``) and was routing
again; its end figures, the final stage, the top's sign-off, our top checks,
flat timing and the B0 top are not in this record.

Next steps
----------

- A further ECO round on the partition's own output for the two lane-2
  setup endpoints (-9.0 ps), with the stage looping while timing misses.
- The partition's grid beside the maps for the VDD drop (a new floorplan,
  so the partition and the top are built again).
- The partition's output drivers against the top's load (the 54 slew
  violations at its output pins), either by a larger port buffer or by the
  top's port buffers at the partition's pins.
- The top's ECO with the later balance step (commit 68aee5e), then its
  sign-off, our checks, flat timing (R16's net-name fix touches every run
  that reads the top's SPEF), the B0 top and the hand-off, as one
  ``make signoff`` from a clean checkout.
