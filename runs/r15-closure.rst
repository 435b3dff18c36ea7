R15: ECO stage in the chain, partition tree and repair, top repeaters
=====================================================================

R15 put the timing ECO into the chain to GDS at both levels and rebuilt the
partition from synthesis with a new clock-tree clustering, a slew margin,
a flow-only margin on the MPR read-word paths and freed hold buffers. The
top's ``ctl_`` repeaters became larger and free for repair. Each change was
first judged at global route in side folders, on R14's placement (partition)
or R14's views (top). The partition was built by ``make abstract-nibble`` on
commits a379c87 to 3fb248f (8 threads to detailed routing, 12 for the ECO
and after).

ECO stage on R14's routed partition
-----------------------------------

The stage (``flow/common/eco.tcl``) extracts the routed wires in a session of
its own, repairs slew, setup and hold on them with small margins (5 ps setup,
6 ps hold), legalizes with every untouched cell locked, and routes only the
nets whose pins changed. R13's trial had used the flow's own margins (20 ps
setup, 15 ps hold) and changed 1,085 nets, whose route left 4,003 markers
after the first pass. With the small margins, on a copy of R14's routed
partition at 4 threads:

.. list-table::
   :header-rows: 1

   * - stage extraction
     - setup at SS
     - hold
     - slew
     - routing markers
   * - R14 routed (sign-off read the same: -24.0, -14.4, 15)
     - -24.0 ps
     - -14.4 ps
     - 15 pins
     - 0
   * - after one ECO round (76 nets changed, 3 port buffers)
     - +18.6 ps
     - +6.1 ps
     - 0
     - 0 after 7 passes

The route took 61 minutes of the stage's 63: its first pass alone, over the
whole block, took 22 minutes and left 769 markers, which the repair passes
cleared (289, 283, 19, 7, 7, 0). That copy was not taken on to sign-off,
because R15's own partition was already being built with the stage in the
chain.

A side trial routed the changed nets in a scratch session in which every
other net was held as special wiring. On 85 changed nets it took 11 minutes
against more than 20 for the plain router's first pass, changed no other
net's wires, but left 6 markers against held neighbours that it cannot move.
It is not in the chain.

Partition changes, judged at global route on R14's placement
------------------------------------------------------------

R14's two worst paths both had leaf buffers driving long wires at one end:
the MPR setup path's launch leaf took 67 ps for 17.5 fF, and the worst scan
hold path's capture leaf had 14 ps of wire to its sink. The tree builder had
chosen clusters of up to 30 registers within 50 um. The trial set clusters of
20 within 20 um (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``), a slew
margin of 20% for repair (R14 kept 15 pins over the limit after routing), and
40 ps of extra setup uncertainty at the 32 MPR map-word registers' clock pins
in the flow's constraints until the wires are routed (R13 and R14 lost 46 ps
on that path between global routing and sign-off). The platform bars every
cell of fractional drive, which left hold repair with BUFx2 alone; the trial
freed HB1xp67 to HB4xp67.

.. list-table::
   :header-rows: 1

   * - global route
     - R14
     - trial
   * - hold buffers at the tree (functional + scan)
     - 1,423 + 2,210
     - 449 + 1,919 (HB4xp67)
   * - setup after repair (20 ps margin)
     - +22.1 ps
     - +20.2 ps (MPR paths 40 ps more)
   * - overflow
     - 0
     - 0
   * - design area
     - 6,287 um2
     - 6,279 um2

HB4xp67 is 40% larger than BUFx2, so the area hardly moved. The build then
also lowered the scan-input hold margin from 15 to 8 ps, leaving the rest to
the ECO stage.

Partition build
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - R15
   * - synthesis to global route
     - 25 minutes at 8 threads; tree 5.6 minutes
   * - hold repair at the tree
     - stopped 1.3 ps above zero (RSZ-0064), short of the 15 and 8 ps
       margins; about 0.9% and 1.2% of area added
   * - SRAM clocks at the tree
     - 46.2 ps ahead of the registers' mean, both maps
   * - global route
     - no overflow, setup +14.0 ps, design area 6,145 um2
   * - detailed route (7 passes)
     - 6 markers, all on one read-data net at the DRAM map's pins
       (``macro_data[229]``, 3 shorts and 3 end-of-line keep-outs on M4)

Freed, the hold buffers also served the port buffering: the partition's
inputs got HB3xp67 as port buffers (82 ps a stage at SS), and hold repair put
HB cells at 158 ports. The top bars them again (``flow/ldb_core/dont_use.mk``).

The first ECO run on R15's routed partition added 161 port buffers, in front
of those HB cells, which the port check did not take for buffers, and was
stopped. The second one read its setup as -34.8 ps and after its first round
as -33.5 ps, though sign-off's constraints gave -13.2 ps: the stage's
database carries the constraints written at global routing, with the flow's
extra 40 ps on the MPR paths, which reading the flow's constraints again
does not take off. It was stopped in its second round. Both are fixed in the
stage: a hold buffer at a port stands for its port buffer, and the flow's
constraints take the extra uncertainty off explicitly on routed wires. The
stage also routes the nets at the route stage's own markers afresh.
Changing the flow's constraints made make redo the partition from
synthesis, since they are hashed with it. Synthesis and floorplan ran again
before that run was stopped (the new netlist equals CI's synthesis of
4f801db apart from source paths), and the later stages, whose constraints
are unchanged until the wires are routed, were marked current by hand. The
branch for routed wires would better have gone into the ECO script, which
only the ECO stage hashes.

The third ECO run, with both fixes, on R15's routed partition at 12 threads:

.. list-table::
   :header-rows: 1

   * - stage extraction
     - setup at SS
     - hold
     - slew
     - routing markers
   * - routed (7 passes)
     - -13.2 ps
     - -9.1 ps
     - 21 pins
     - 6
   * - round 1 (79 nets changed, 3 port buffers, 2 marker nets)
     - -17.0 ps (TNS -214.8 ps)
     - -1.5 ps
     - 0
     - 6 after 10 passes
   * - round 2 (68 nets changed, 137 routed)
     - +6.0 ps
     - -3.4 ps
     - 0
     - 12 after 10 passes

The stage took 51 minutes. Its first round fixed hold and slew but lost setup
on the new wires (the repair estimates new nets from placement), which the
second round won back. Every marker is on the DRAM map's read-data net
``macro_data[229]``: its route jogs along the map's west edge on M4 between
y = 77.6 and 86.4 um and touches the map's own pin shapes (shorts with the
instance) and a neighbouring net. Routing the net afresh, before and in both
rounds, gave the same result, so the cause lies in the access to that pin,
which R14's placement did not meet. It is open.

Partition sign-off
------------------

The first sign-off run on R15's final partition (``signoff run
signoff/ldb_nibble.toml``, 7 threads) passed setup at every corner, slew,
DRC, gate simulation, power and coverage, and failed structure, equivalence
and the RTL check on combinational loops through ``scan_out[0..2]``: the ECO
stage had moved each scan-out port to the new net of its port buffer and left
the old net, still named after the port, on the lockup latch, so the written
netlist drove each ``scan_out`` from two cells. The run was stopped during its
mutant check. The ECO script now keeps the port on its own net. On R15's
database the three nets were renamed instead (the buffered net takes the
port's name, the latch's net a new one), which gives the same netlist and
keeps the routed wires; fill, GDS and the views were then made again from it
by the final stage's commands, by hand, and the stamps of the partition's
stages were marked current.

The second run, on that database, at 12 threads:

.. list-table::
   :header-rows: 1

   * - check
     - R14
     - R15
   * - setup at SS
     - -24.0 ps, 6 MPR endpoints
     - met
   * - hold at FF
     - -14.4 ps, 6 scan inputs
     - -4.2 ps, 4 endpoints from the ``ctl_mpr_rd`` input
   * - slew (electrical)
     - 15 pins, up to 422.8 ps
     - met; the three scan-out ports have buffers
   * - clock slew at TT
     - 79.0 ps at 4 pins
     - 87.1 ps at 13 pins
   * - routing and LVS
     - pass
     - one short and 5 more markers on ``macro_data[229]``
   * - DRC
     - pass
     - pass
   * - IR (VDD / VSS, against 0.5%)
     - 0.31% / 0.40%
     - 0.544% on VDD at the leaf buffer ``clkbuf_2_2_0_clk_regs`` at
       (18.1, 82.9) um
   * - structure, equivalence
     - pass
     - pass

Setup and slew are closed by the ECO stage (-13.2 ps and 21 pins on the
routed database). The clock slew (13 clock pins up to 87.1 ps at TT) and
the IR spot, at one of the tree's leaf buffers, are new with R15's tree;
their cause was not traced in this run. The ``ctl_mpr_rd`` hold path is an input path against the
partition's minimum input delay of 0 ps; the ECO stage's extraction read it
at -3.4 ps after its second round and could not mend it.

Top trials on R14's views
-------------------------

R14's top missed setup by 31.6 ps on the ``ctl_rd_rank`` copy into
``u_nibble_5``: 518 ps from the column's register to the pin over five BUFx4f
repeaters of 80 to 113 ps each, against the partitions' budget of 450 ps. The
repeaters and their nets were dont_touch, so repair could neither size them
nor the column's small drivers, which left edges of up to 674 ps at the
first repeaters. Each trial ran from placement to global route in a side
folder at 4 threads against R14's partition views.

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - cause and next step
   * - BUFx12f repeaters, one more in the column's channel for every copy
       (1,239), nets free, scan hold margin 15 ps
     - global route did not converge (172 overflows after 30 iterations,
       all in the column at x = 10 to 20 um)
     - 967 hold buffers in the column (96 in R14), from the larger scan hold
       margin, and 354 repeaters in it; the margin went back to 5 ps and the
       column's channel got no repeaters
   * - BUFx12f repeaters held, their nets free, scan hold margin 5 ps
     - global route converged (0 overflow); its repair stopped with
       RSZ-3006 (ODB-1211: a dont_touch load)
     - repair cannot buffer a net whose load is held; the repeaters became
       free too, and the top's repair keeps every buffer
       (``SKIP_BUFFER_REMOVAL``)
   * - repeaters and nets free, buffers kept
     - setup +0.3 ps and hold +15.1 ps after repair at global route (R14 on
       its own views: -81.3 ps), no overflow; repair buffered 106 nets with
       173 buffers
     - taken into the chain

The top also bars the hold buffers that the partition freed, since they
served as port buffers there.

Top build
---------

``make final-core`` against R15's partition views stopped in placement: the
scan-tail hook found a placement buffer between the lockup latch of the top's
chain and ``u_nibble_0/scan_in[0]`` (FLW-0020), which the trials against
R14's views had not met. The hook now walks past such buffers and removes
them once the partition takes ``scan_in[0]`` again; in a side session the
same placement passed with it. The top was started again from placement on
commit 97b544c at 8 threads. The designed tree put the partitions' registers
within -9.9 to +1.0 ps of the top's mean at SS and -10.0 to +1.9 ps at FF
(placement estimates; R14: -12.8 to +21.1 ps). Global routing had no
overflow; repair buffered 139 nets with 127 buffers and ended setup at
-57.3 ps (13 endpoints, TNS -316.2 ps, ``u_nibble_5/ctl_host_rank[0]``
worst), against +0.3 ps in the trial on R14's views. The partition's views
explain it: R15's partition repairs the hold of its ``ctl_`` inputs
(minimum input delay 0 ps) with HB4xp67 right at the pins, which took the
falling setup arc of ``ctl_host_rank[0]`` from -42.2 ps (R14, BUFx2) to
-2.0 ps, 40 ps more that the top must find. The next step is to time the
hold of those inputs against the top's real minimum arrival, or at least to
keep HB cells off the pins. Detailed routing ended with no violation after
five passes (about 30 minutes at 8 threads); the top's ECO stage, final
stage and sign-off did not finish in this session.
