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

The run was stopped in the wire stage's routing, at 02:30 UTC, so that this
session could land its work: the top's final stage, its sign-off, our own
checks on the top (the east strip's spare reach among them), flat timing,
B0 and the hand-off views did not run in R22. The top stays open until a run
signs it off. R22's top figures above are the flow's own, on extracted
wires for the ECO rounds, and are not sign-off figures.

Beside R22, ``.ci/run`` passed on a clean clone of commit 66ac3aa with an
empty HOME.
