R17: supply stubs, late capture clocks, output port slew; both levels rebuilt
============================================================================

R17 read R16's final partition and routed top for the items that R16 left
open (the partition's setup at lane 2, its VDD drop, the top's slew at the
partition's output pins), tried each fix on a copy of R16's databases with
the flow's own timing and grid analysis, and put the fixes into the ECO
stage (``flow/common/eco.tcl`` and ``flow/common/eco_edits.tcl``; design
review rows 5.1 to 5.5). The machine that held R16's databases was then
replaced, so R17 rebuilt both levels from a fresh checkout of the committed
scripts, with the make targets, at 12 threads.

Findings on R16's databases
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - R16 item
     - cause, as read on the databases
     - fix, and its trial on a copy of R16's database
   * - partition: VDD drop 0.544% at ``clkbuf_2_2_0_clk_regs``
     - two BUFx24 of the register tree stand one above the other and share
       one VDD rail; the via stack at the M5 strap at x 17.0 um carries
       both; moving one apart cost setup through the rerouted clock nets
       (R16)
     - the ECO stage joins the shared rail to the same net's rails up to
       four rows above and below with M3 stubs and VIA23, on tracks whose
       vias fall between cells without M2 and three tracks apart (a first
       version put stubs over four flops, whose internal M2 the placement
       check then took for a blocked layer and stopped the stage). Trial
       with the flow's grid analysis: 3.55 to 2.26 mV at the pair, the
       placement check passes
   * - partition: setup -9.0 ps at ``g_lane[2]`` ``start8_q[0][3]``, ``[0][4]``
     - the capture leaf reaches the two registers at 273 ps, the launch
       register at 341 ps: the lane's gated branch is balanced coarsely
       against the registers' tree, and the path loses 68 ps of clock
     - a delay cell (BUFx2, then HB1 to HB4) on the clock pin of a setup
       endpoint that repair leaves short, where the register's own hold
       and its launched paths keep their margins. Trial on R16's final
       database: +6.5 and +10.2 ps
   * - top: 54 slew violations at partition output pins, up to 142.7 ps
       against the views' 100 ps
     - the partition's drivers of those pins; 137.7 ps at
       ``dphy_mdq_code[5]`` even with a buffer beside the pin at the top
     - the partition's ECO stage holds its output ports to 90 ps
   * - partition: the ECO stage stopped after round 2 at -9.0 ps
     - the round count was fixed at two, with the second round still gaining
     - rounds repeat up to three, stopping once one changes nothing or
       the routed wires meet every limit

Partition, rebuilt
------------------

``make NUM_CORES=12 final-core`` on a fresh checkout of commit 9e5c3a1
rebuilt the partition from synthesis: 65 minutes to the routed database.
Its routed figures are R16's to the tenth of a picosecond (setup -13.2 ps,
TNS -40.8 ps, hold -9.1 ps, the same two nets at the router's markers), so
the stages before the ECO repeat exactly from the committed scripts.

The first ECO run (R17a, commit 9e5c3a1, 12 threads, 45 minutes) added the
supply stubs (two, at x 18.621 and 18.729 um, joining the pair's rail to 9
rails over 4.35 um), and read on its own extraction:

.. list-table::
   :header-rows: 1

   * - stage extraction
     - setup at SS
     - hold
     - slew
   * - routed (the stage's input)
     - -13.2 ps
     - -9.1 ps
     - 102 pins (78 of them output ports over 90 ps)
   * - R17a round 1 (268 nets changed)
     - -14.9 ps
     - +2.3 ps
     - 78
   * - R17a round 2 (88 nets changed)
     - -5.3 ps
     - +2.7 ps
     - 78
   * - R17a round 3 (41 nets changed)
     - +5.7 ps
     - +5.0 ps
     - 78

Sign-off's ``ir`` check alone on R17a's final database (``signoff run
--only ir``) read VDD 0.339% (2.37 mV, at ``clkbuf_2_0_0_clk_regs``) and
VSS 0.373% (2.61 mV, at ``delaybuf_2_clk``) against 0.5%: the stubs took
the VDD drop at the stacked pair from 0.544% off the top of the list.

The delay cell on a late clock pin did not act in any round: it looks at
the endpoints that repair leaves short on its own estimate, and repair
cleared every endpoint on that estimate each time (round 2: -5.3 ps on the
routed wires, +7.1 ps after repair with the changed nets estimated). The
rounds closed setup without it.

The 78 slew violations were all output ports, up to 219 ps at
``dphy_mdq_code[5]``: its driver was an HB3xp67 27 um from the pin, put
there by hold repair before the ports had a limit. Repair mends a slew
against the driver pin's own limit (the kit's 320 ps) and not against the
tighter limit at the port, so it left them. The ECO stage now resizes the
driver of each such port itself, to the smallest buffer that brings the
edge 5 ps under the limit and keeps the port's hold and setup margins
(commit d4e95f1). On R17a's final database it took all 78 to BUFx2 or
BUFx3, at 85 ps or less, with port hold slack of 65 ps or more and setup
and hold elsewhere unchanged.

The second ECO run (R17b, commit d4e95f1, ``make NUM_CORES=12
abstract-nibble``, 36 minutes; a run at 6 threads was stopped after a
second ECO of the same database had been started beside it in the same
folder by a make of the top, and both were discarded):

.. list-table::
   :header-rows: 1

   * - stage extraction
     - setup at SS
     - hold
     - slew
   * - routed
     - -13.2 ps
     - -9.1 ps
     - 102 pins
   * - R17b round 1 (424 nets changed: 78 port drivers resized, 9 buffers
       for slew, 14 hold buffers, 79 input hold cells made faster)
     - -21.1 ps
     - +2.3 ps
     - 0
   * - R17b round 2 (139 nets changed, 298 routed)
     - +7.3 ps
     - +4.1 ps
     - 0

Round 3 was not needed.

``make abstract-nibble`` then wrote the final stage, the GDS and the
views. The views' LEF is the first ECO's to the byte, so the top, whose
stages up to routing follow the LEF by content, resumed at its ECO stage.

The partition's whole sign-off run (``signoff run
signoff/ldb_nibble.toml --record``, 3 threads, 34 minutes) says **SIGNOFF
PASS** with 28 checks passed; frozen, antenna, rebuilt, levels, faults and
record do not apply to it:

.. list-table::
   :header-rows: 1

   * - check
     - R16
     - R17
   * - setup at SS
     - -9.0 ps at 2 endpoints of lane 2
     - +5.0 ps (``ctl_mpr_rd`` to ``mpr_addr[3]``)
   * - hold at FF
     - +3.1 ps
     - +3.6 ps (``ctl_wr_rank[1]`` to ``wr_rank[1]``)
   * - VDD drop
     - 0.544% at the stacked pair
     - 0.339% (2.37 mV at ``clkbuf_2_0_0_clk_regs``)
   * - VSS drop
     - 0.373%
     - 0.373% (2.61 mV at ``delaybuf_2_clk``)
   * - clock slew
     - 42.4 ps
     - 42.2 ps
   * - power, workload at TT
     - 16.1 mW
     - 16.14 mW (11.72 mW the SRAMs' Liberty estimate)
   * - DRC, LVS, routing
     - pass
     - pass (0 violations)
   * - lines, branches, mutants
     - pass
     - 99.7%, 99.6%, 96.7% (control 95.0%)

Top
---

The top's make had built it from synthesis against R17a's views while the
partition's ECO ran again (synthesis to routing: 33 minutes; detailed
routing ended with 0 violations), and was stopped once its route stage had
finished. After global routing its repair read setup +0.1 ps (R16: -42.5
ps). A second ECO of the partition, started in the same folder by a make
of the top's ECO stage (which pulled the partition's changed ECO stage in
as a prerequisite), was stopped with the 6-thread run beside it; both were
discarded and the partition's ECO stage was run again alone.

The top's ECO stage (``make NUM_CORES=12 final-core`` on R17b's views, 37
minutes) read on the routed wires setup -14.1 ps, hold -3.3 ps and 9 slew
violations; it padded the branches of ``u_nibble_0`` (4 buffers),
``u_nibble_3`` (3) and ``u_nibble_5`` (2), split 3 clock leaves of the
column, and its rounds read:

.. list-table::
   :header-rows: 1

   * - stage extraction
     - setup at SS
     - hold
     - slew
   * - routed
     - -14.1 ps
     - -3.3 ps
     - 9 pins
   * - round 1 (241 nets changed)
     - +5.1 ps
     - +3.9 ps
     - 1
   * - round 2 (24 nets changed)
     - +5.0 ps
     - +4.3 ps
     - 1
   * - round 3 (6 nets changed)
     - +5.0 ps
     - +6.0 ps
     - 1

No partition pin was over its limit: the output-port fix removed the 54
violations that R16's top found there. The one pin left,
``ctl_repeater_1_u_nibble_5_ctl_train_vref_5_/A``, read 326.6 ps against
320 ps at SS: an INVx4 beside the column drives 35 fF over some 100 um to
the first repeater of that copy, with a 123 ps edge of its own; the rest
is the wire's RC, which resizing the driver does not mend and which repair
buffers only when given a maximum wire length. Repair counted the pin in
every round and changed nothing.

The top's wire stage (``flow/ldb_core/eco_wire.tcl``, commit 04e808e) was
tried first on a copy of the routed top in a side folder (6 threads), then
run by ``make NUM_CORES=12 final-core``, which ran only the new stage and
the final stage. It put one BUFx2 on the wire, sized on placement
estimates at the halfway point (27.8 ps at the pin); the halfway point lies
over ``u_nibble_0``, and the legalizer put the buffer at (29.6, 78.0) um,
at the column's east edge. The touched nets routed with 0 violations, and
on the stage's own extraction the top read setup +5.3 ps, hold +13.2 ps
and no slew or capacitance violation. The stage times hold with the flow's
constraints, which leave out the scan inputs; the ECO stage's +6.0 ps
includes them.

The top's whole sign-off run (``signoff run signoff/ldb_core.toml
--record``) ran twice. On the ECO stage's database (12 threads, 14
minutes) it said SIGNOFF OPEN with 28 checks passed and ``electrical``
open under its pending row: 326.6 ps at the one pin above, in both modes at
SS. On the wire stage's database (8 threads, 20 minutes) it says
**SIGNOFF PASS** with 29 checks passed; frozen, antenna, rebuilt, faults
and record do not apply:

.. list-table::
   :header-rows: 1

   * - check
     - R14 (the top's last sign-off figures before R17)
     - R17
   * - setup at SS
     - -31.6 ps
     - +5.3 ps (``u_cw_file`` to ``u_nibble_5/ctl_cw_data[0]``)
   * - hold at FF
     - -17.4 ps
     - +6.0 ps (a scan input in the command pipe)
   * - slew at SS
     - up to 674.1 ps at 87 pins
     - at most 313.5 ps against 320 ps
   * - VDD / VSS drop
     - 1.96% / 2.36% on a copy with the repeaters connected
     - 1.95% / 2.35% against 2.5%
   * - clock slew
     -
     - 49.0 ps at TT against 60 ps
   * - power, workload at TT
     - 101.9 mW
     - 102.0 mW
   * - levels
     - the partition's run failed
     - the partition's run says PASS
   * - lines, branches, mutants
     - 99.2%, 99.1%; mutants 28 and 17 (R13)
     - 99.2%, 99.1%, 93.3% (control 85.0%)

Own checks
----------

``make -k checks CHECK_STAGE=6_final`` passed every check on the ECO
stage's top. On the wire stage's top it passes all but the top's clock
report: ``u_nibble_0``'s registers stand +27.6 ps from the top's mean at
SS against our 25 ps (+21.5 ps before the stage); the others stand within
-10.4 and +6.9 ps at SS and -10.8 and +12.3 ps at FF. The top's mean moved
from 724.9 to 716.8 ps at SS and ``u_nibble_0``'s registers from 746.3 to
744.4 ps; the wire stage's detailed route ran six passes (26 markers after
the first), whose repair passes may have rerouted clock nets of the column
beside the new buffer, but that was not read. The partition's checks pass:
SRAM clocks 50.5 and 45.0 ps ahead at SS, spares 1.16% with the farthest
cell 13.0 um from a group, SLVT 3.40%; at the top, spares 1.61% of the
whole core, farthest 15.4 um, SLVT 3.10%.

Flat timing
-----------

``make flat-timing`` (sta across the hierarchy with each level's final
netlist and the SPEF of its sign-off run) passes in both modes at SS and
FF, on the ECO stage's top and again on the wire stage's top: setup +10.4
ps at SS and hold +6.0 ps at FF, with every loaded net annotated; 2,043
drivers have no load (711 clock-tree dummy loads, 1,332 spare-cell
outputs). ``make check-cases-flat`` rejected both bad inputs (a cut net
as unannotated, a tightened clock on slack) on both pairs of runs.

On the boundary paths, flat timing reads up to 33.4 ps more setup slack
than the top against the partition's views (most on the ``ctl_`` paths
into the partitions, 27.6 to 33.4 ps), and on hold from the partitions to
the top's ports 30.5 to 32.9 ps less at SS and about 19 ps less at FF. The
views took setup at a 100 ps edge since R14, which accounts for pessimism
of this kind on setup; the hold difference at the ports, where the views
are the optimistic side, was not traced. Both are within the levels'
margins here, and stay open in the README.

B0 on R17's A0
--------------

``make NUM_CORES=3 b0-nibble b0-frozen`` ran the B0 ECO script on R17's
final partition: 25 spares of the B0 clusters used, 51 nets routed again.
With the script's three routing passes it kept 15 markers, among them a
short of ``u_training/_0134_`` to VSS on M4 at (11.79, 37.25) um, and the
B0 partition's sign-off failed LVS on it (the run was stopped after LVS
and before its end). The script now allows ten passes, as the A0 ECO stage
does (commit f143898); run again at 7 threads, the route ended with 0
violations. The except list of the B0 ``[frozen]`` table came out as
committed. ``make b0`` built the B0 top from the A0 top's final database;
our B0 checks pass on both levels (nothing below M1 differs, none of 42,578
partition or 55,824 top instances added, removed, moved or changed master,
and the spare rule still holds).

The B0 partition's sign-off (``signoff run signoff/ldb_nibble_b0.toml
--record``, 8 threads, 17 minutes) says **SIGNOFF PASS** with 30 checks
passed; its ``[frozen]`` table finds no change to the netlist outside the
listed spares, the placement, the base layers, the clock tree, the pins,
the ports or the outline. Setup +5.1 ps at SS, hold +3.8 ps at FF, VSS
drop 0.373%, power 16.14 mW.

Reproducing R17
---------------

The A0 databases come from the scripts of commit 04e808e and the B0
partition from those of commit f143898, at 12 threads (the B0 ECO at 7).
Two steps did not run in the order that a clean ``make signoff`` takes:
the top's tree stage read the views of the partition's first R17 ECO
(R17a), whose clock insertion (the views' clock-tree path values) differs
from the final views' by at most 0.17 ps at SS and FF, and the partition's
sign-off ran on the database that a clean make gives, since the partition's
ECO stage ran last with the committed scripts. A clean checkout reads the
final views at the tree stage, so its top may differ.

``make NUM_CORES=3 b0`` built the B0 top from the A0 top's final database
with the B0 partition's views and layout. Its sign-off run (``signoff run
signoff/ldb_core_b0.toml --record``, 12 threads) fails ``slack``: setup
-0.31 ps at SS at one endpoint, ``u_cw_file`` to
``u_nibble_5/ctl_cw_data[0]``, the path that the A0 top meets by +5.3 ps.
The top's database is A0's, so the B0 partition's views take 5.6 ps more
on that input; which B0 wire does it was not read, and the B0 top may not
resize. The run says SIGNOFF FAIL with 29 checks passed and ``slack`` failed; the row now stands in ``signoff/pending``.
