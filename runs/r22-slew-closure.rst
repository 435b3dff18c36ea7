R22: the 160 ps data-slew limit at both levels
==============================================

R22 is one ``make -j2 NUM_CORES=12 signoff`` from a clean clone of commit
b614263 into an empty build folder, started at 21:40 UTC. Nothing was pulled
into the clone while it ran. It carries the 160 ps data-slew limit of design
review row 6.2 and the fixes for what R21 left open.

What changed since R21
----------------------

R21's partition was first rebuilt from commit 0678c23 (same partition
scripts as R21) to read its trees and paths; it gave R21's routed figures
again (setup +8.8 ps, hold -16.1 ps, 49 pins over 160 ps before the ECO),
and that run was stopped once R22 started. Read on its clock-tree database
(``4_cts.odb``, wires estimated from placement):

- **Setup from** ``hstb_valid`` **at the top.** Repair had put a hold cell
  (``HB4xp67``) right at the partition's ``hstb_valid`` pin. It takes
  102.6 ps behind the sign-off constraints' driver (an 11 ps edge) and
  133.3 ps at the 100 ps edge at which the views take their check arcs.
  The strobe, behind the same driver, reaches the registers 11 ps later
  than in the view, which has no driver. The flow therefore read the path
  at +116.6 ps where the view gave +76.9 ps, and the routed partition's
  view left the top 9.9 ps short. The flow's constraints
  (``flow/ldb_nibble/flow.sdc``) now time the strobe data with no driver,
  at 100 ps for setup and an ideal edge for hold, as the views give them
  to the top, and with 12 ps more input delay for the strobes' driver. On
  the same database the flow then read +76.0 ps. Sign-off's constraints
  keep the driver.
- **The host map's early clock.** The SRAM clock buffer's feed was chosen
  out of eight nets ranked with a flat 25 ps for the buffer and its wire,
  where buffer and pin take about 45 ps. The host map got a leaf net whose
  driver stood 119 um away: 36.6 ps ahead of the registers on the tree's
  database, and 7.8 ps at R21's sign-off. ``flow/ldb_nibble/cts_post.tcl``
  now ranks the free tree's nets that drive no buffer by a predicted
  arrival (the net's arrival, 43 ps for buffer and pin, 0.25 ps a um of
  wire), measures the best twelve, and keeps the nearest of those within
  10 ps of the wanted arrival. On the same database the host map moved to
  a net 31 um away, 57.1 ps ahead.
- **The top's east strip.** Its rows and tap cells come out after global
  placement (``flow/ldb_core/place_post.tcl``: 476 row segments and 952
  tap cells in R22), so that repair cannot put a cell where no spare group
  reaches.
- Commit 6729ecd (an output port's buffer counts only within 50 um of the
  pin at the top) runs in a flow for the first time.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - result
   * - routed, before the ECO
     - setup +17.7 ps, hold -3.5 ps, 49 pins over 160 ps
   * - ECO round 1
     - 337 nets changed; one net re-routed after DRT-1231; setup +17.4 ps,
       hold -8.5 ps, 0 pins over
   * - ECO round 2
     - 92 nets changed; setup +17.3 ps, hold +4.6 ps, 0 pins over; round 3
       not needed. The stage took 82 minutes (R21: one round)
   * - sign-off under ``--release``
     - 28 checks passed; ``record`` failed on the wire length alone
       (134,400 um against R21's 142,450 um)

The partition's sign-off figures: setup +17.321 ps at SS, hold +4.619 ps
at FF, power 15.967 mW, cell area 3,003.7 um2, wire length 134,396 um.
``signoff run --record`` on these databases (placement, routing, power,
slack) then renewed the partition's rows of runs/signoff.csv (commit
025052a).

Our clock-tree check on the final database and SPEF: both maps' clocks
stand 37.7 ps (DRAM map) and 37.4 ps (host map) ahead of the registers'
mean of 286.5 ps at SS, inside 50 +- 15 ps. On the tree's database the
choice read 42.1 and 58.3 ps ahead; the host map's lead shrank by 21 ps
between the tree and sign-off, the DRAM map's by 4 ps.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - result
   * - placement
     - the east strip's 476 row segments and 952 tap cells removed
   * - global route, after repair
     - setup +0.7 ps on the estimate (R21: -36.7 ps)
   * - routed, before the ECO
     - setup -21.1 ps at one endpoint (``u_nibble_4/ctl_mpr_addr[5]``,
       mended by a Vt swap in round 1), hold -7.2 ps, 44 pins over 160 ps;
       port buffers added at ``scan_out[0..2]``
   * - ECO round 1
     - 295 nets changed; setup +14.1 ps, hold +0.4 ps, 4 pins over
   * - ECO round 2
     - 60 nets changed; setup +22.2 ps, hold +5.7 ps, 2 pins over, both
       inputs of ``ctl_`` repeaters at 160.0 ps whose driver has no larger
       size
   * - ECO round 3
     - 4 nets changed, 27 routed with no violation; the stage took 77
       minutes
   * - wire stage
     - on the ECO's wires setup +22.2 ps, hold +14.7 ps, the same two pins
       at 160.0 ps; a ``BUFx2`` halfway along each of their wires (edges
       22.4 and 22.5 ps at the repeater pins), then setup +35.9 ps and no
       pin over on placement estimates for the new wires

The run was stopped in the wire stage's routing, at 02:30 UTC, at the end
of a session.

The top taken on from the wire stage
------------------------------------

In the next session the same clone, at commit b614263 with the
partition's renewed rows of runs/signoff.csv in its working tree, went on
from the stage that had been stopped: ``make NUM_CORES=12 final-core``
redid the wire stage from its start (its input, the ECO database, and its
script were unchanged) and the final stage, at the same 12 threads and
under ``nice -n 19`` beside another run, which changes the run's speed and
not its result. The rest was run target by target, not by ``make signoff``,
as listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - result
   * - wire stage, halfway buffers
     - as before the stop: two ``BUFx2``, edges 22.4 and 22.5 ps at the
       repeater pins; after its route setup +34.1 ps, hold +14.7 ps, no pin
       over 160 ps
   * - wire stage, partition clocks
     - on routed wires ``u_nibble_0`` stood +22.1 ps (SS) and -11.9 ps (FF)
       from the top's mean; one delay buffer on its branch was taken out
       (+8.1 and -20.6 ps), the move's paths having 251.5 ps of setup and
       49.9 ps of hold, and the branch was routed again; then setup
       +34.1 ps, hold +14.7 ps, no pin over. The stage took 67 minutes
   * - sign-off under ``--release``, first
     - 28 checks passed; failed ``levels``, because the partition's report
       in the clone was still that of its first sign-off (failed on the
       record), and ``record`` (cell area 1,278.9 against 1,194.9 um2,
       setup +34.1 against +6.0 ps, wire length 159,718 against
       154,418 um)
   * - our own checks on the final databases
     - all passed: floorplan, reset, scan shift, SLVT share (partition
       0.91%, top 2.03%), cell counts, spares (the top: 6,826 logic cells,
       none beyond 20 um of a complete group, farthest 15.3 um; no
       failure in the east strip), the B0 registers, the clock trees
   * - the views' check
     - passed on all six views (partition 644 figures a corner, top 2,354)
   * - flat timing
     - setup +25.6 ps at SS, hold +4.6 ps at FF, no net unannotated,
       2,043 drivers without a load (711 clock-tree dummy loads, 1,332
       spare outputs); at the ports behind the partitions the
       top's hold agrees with flat timing within 0.7 ps; into the
       ``ctl_`` inputs the views read hold at most 1.6 ps better and
       setup 19.5 to 34.8 ps worse than flat timing

Sign-off of the four configurations
-----------------------------------

On these databases, in the same clone, in this order (some steps side by
side):

- ``signoff run --record --only placement,routing,power,slack`` renewed the
  top's rows of runs/signoff.csv. Its power check needs the partition's
  sign-off report, so it erred while the partition's sign-off ran again and
  was repeated after it.
- The partition's sign-off under ``--release``, again, with its renewed
  record: SIGNOFF PASS, 29 checks.
- The top's sign-off under ``--release``: SIGNOFF PASS, 30 checks; setup
  +34.125 ps at SS, hold +6.1 ps at FF (+13.0 ps at TT), power 101.08 mW,
  cell area 1,278.9 um2, wire length 159,718 um, worst data edge 154.5 ps
  at SS (``ctl_repeater_2_u_nibble_2_ctl_cw_data_2_/A``), static IR drop
  1.92% (VDD) and 2.32% (VSS).
- B0 at commit b614263: the metal change on R22's partition passed every
  sign-off check but ``electrical``, with 15 pins over 160 ps at SS on two
  nets that the change lengthens. The DRAM FIFO's slip register, a
  ``SDFHx1`` at (15.3, 118.9) um, drove its QN 85 um to an ``AOI22`` of the
  status cluster at (13.0, 34.2) um: 266.7 ps at that pin and 260.5 ps at
  the register's own four loads. ``mpr_last``, from an A0 inverter with
  nine loads beside the status cluster, reached the dqs cluster's mux 25 um
  away: 162.7 ps. Commit 6e419e7 takes the slip bit from the copy behind
  the buffer that A0's repair put on its way to the training logic, and
  inverts it again with a spare of the status cluster, and repeats
  ``mpr_last`` with a spare buffer of the status cluster (27 spares, two
  more than before). The change was redone on the same A0 partition with
  that script (53 nets routed again, 0 routing violations), the frozen list
  of the B0 configuration renewed (``make b0-frozen``), and the B0 rows of
  runs/signoff.csv renewed as above.
- The B0 partition's sign-off under ``--release``: SIGNOFF PASS, 31 checks;
  setup +17.081 ps, hold +4.611 ps at FF, worst data edge 151.2 ps.
- The B0 top's sign-off under ``--release``: SIGNOFF PASS, 31 checks;
  setup +34.112 ps, hold +6.1 ps at FF, worst data edge 154.5 ps.
- The B0 checks (A0 against B0 below M1 and in placement at both levels,
  the spare rule after B0 at both levels) and their bad inputs passed on
  the redone B0.
- The bad inputs of our A0 checks (``make check-cases check-cases-views
  CHECK_STAGE=6_final`` and ``make check-cases-flat``) were each rejected:
  floorplan, spares (three cases), B0 registers, clocks, SLVT share, cell
  counts, the views' check (an early arc removed, a driver added) and flat
  timing (cut parasitics, a tightened clock).
- ``make handoff`` rebuilt the hand-off of both levels and revisions from
  these sign-off folders, and ``scripts/integration_figures.py`` wrote
  doc/integration_figures.rst from it (run R22, commit b614263; the B0
  tables come from the change of 6e419e7).

The worst edge that sign-off's electrical check reports at FF in the
partition is 155.4 ps at the input of the clock-tree buffer
``clkbuf_leaf_40_clk_regs``, above the 148.1 ps it reports at TT. Read
afterwards on the final database and SPEF with OpenSTA at SS and FF: the
pin hangs on ``clknet_2_3_0_clk_regs``, one ``BUFx24`` at (13, 93) um
driving 23.4 fF of wire to nine leaf buffers from (2, 101) to (29, 124) um,
one more at (28, 63) um and a ``CKINVDCx20`` dummy load at the driver. The
far leaf inputs see 147.1 ps at SS and 155.4 ps at FF (the near one
52.3 ps): the edge is set by the wire's resistance, which one set of RC
rules gives both corners, into pin capacitances that are larger at FF
(2.1 to 2.7 fF against 1.7 to 2.3 fF). It is inside 160 ps, and the
registers' clock pins keep their 60 ps, but no limit in the constraints
holds the tree's inner nets tighter than the data.

``make check-views`` reads only the A0 views. ``scripts/check_views.tcl``
was also run outside ``make`` on the B0 partition's and the B0 top's views at the
three corners, each against its B0 database and SPEF (the B0 top's are the
A0 top's, with the B0 partition's views): all six passed with no failure
(644 figures a partition view, 2,354 a top view).

R22's figures as a whole therefore come from two commits: b614263 for both
A0 levels and 6e419e7 for the B0 metal change, whose script is the only
file between them that a stage reads, apart from scripts/core_netlist.sh,
which CI alone reads.

Beside R22, ``.ci/run`` passed on a clean clone of commit 66ac3aa with an
empty HOME. In the next session it failed on a clean clone of 6e419e7 under
``env -i`` (PATH and an empty HOME only): scripts/core_netlist.sh read
FLOW_HOME with no default, so ``netlist-core`` and ``early-core`` failed.
With the default of the other scripts (commit 936ec91) it passed: CI PASS.

R23, a ``make -j2 NUM_CORES=12 signoff`` from a clean clone of 19cb798
(the same stage inputs as b614263), was started at the session's start and
stopped in the partition's second ECO round, since the whole run could not
end within the session. Up to there it gave R22's figures exactly: routed
setup +17.7 ps, hold -3.5 ps, 49 pins over; round 1 with 337 nets, setup
+17.4 ps, hold -8.5 ps, no pin over.
