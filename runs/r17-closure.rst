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
