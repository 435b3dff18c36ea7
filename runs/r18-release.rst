R18: release 1.0, one make signoff from a clean checkout
========================================================

R18 is the release run. We cloned commit e974fe5 into an empty folder, linked
an empty build folder to it, and started ``make NUM_CORES=12 signoff`` once at
17:15 UTC. Nothing was run by hand in that folder until it ended. The run
built both A0 levels from synthesis, ECO and wire stages included, signed off
both, ran every own check and flat timing, built and signed off B0 at both
levels with its own checks, and wrote the hand-off views.

Stages and times
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - ended (UTC)
     - note
   * - partition synthesis to detailed route
     - 17:55
     - 40 minutes
   * - partition ECO stage
     - 18:29
     - two rounds, then "round 3: not needed"
   * - partition final stage and views
     - 18:42
     - views byte for byte R17's
   * - partition sign-off
     - 18:42
     - 12 minutes at ``-j 12``
   * - top synthesis to detailed route
     - 19:14
     - against the final partition views
   * - top ECO stage
     - 19:27
     - one round, then "round 2: not needed"
   * - top wire stage and final stage
     - 19:30
     - no pin over its slew limit, so no buffer and no route
   * - top sign-off
     - 19:45
     - 15 minutes at ``-j 12``
   * - own checks, flat timing and its bad inputs
     - 19:57
     -
   * - B0 ECO of the partition, its final stage and views
     - 20:19
     - 51 nets routed again, 0 routing violations
   * - B0 partition sign-off
     - 20:34
     -
   * - B0 top sign-off, B0 checks and their bad inputs
     - 20:49
     -
   * - top views of both revisions and the hand-off
     - 20:54
     - the run ends


A0
--

The partition came out as R17's. Its sign-off figures agree to the
femtosecond and its three timing views and LEF are the same files, so the
flow repeats exactly from the committed scripts at 12 threads. The top
differs from R17's, because its tree stage read the final partition views
this time (R17's read those of the partition's first ECO), and its ECO stage
met after one round.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``ldb_nibble``
     - ``ldb_core``
   * - sign-off
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - setup at SS
     - +5.0 ps
     - +4.9 ps (R17: +5.3 ps)
   * - hold at FF
     - +3.6 ps
     - +4.8 ps (R17: +6.0 ps)
   * - static IR drop, VDD / VSS
     - 0.339% / 0.373%
     - 1.955% / 2.354%
   * - worst slew at SS
     - 301.2 ps at ``u_training/_2164_/A2``
     - 317.9 ps at ``ctl_repeater_1_u_nibble_1_ctl_train_vref_3_/A``
   * - power at the workload, TT
     - 16.14 mW
     - 102.09 mW
   * - cell area
     - 2,999.1 um2
     - 1,186.4 um2

The chip's worst rail is VSS at 0.373% + 2.354% = 2.73% against 3%.

Own checks
----------

``make -k checks CHECK_STAGE=6_final`` passed every check on both final
databases:

- floorplan of the partition (utilization 56.6%, both maps in place, 3,415
  scan flops on three chains),
- reset (every output of ``ldb_core`` known and 0 from the third edge of
  reset through 64 idle cycles),
- scan shift through every chain of both levels,
- SLVT share 3.40% (partition) and 2.84% (top) against 25%,
- cell counts within 1.5 times their estimates,
- spares: partition 1.16% of its own cell area, farthest logic cell 13.0 um
  from a complete group; whole core 1.61% of 19,180.9 um2, farthest 15.4 um at
  the top,
- the B0 registers of the partition in place,
- clock trees: the SRAM clocks 50.5 ps (DRAM map) and 45.0 ps (host map)
  ahead of the registers at SS, and at the top every partition's registers
  within 25 ps of the top's mean, ``u_nibble_0`` the farthest at +19.7 ps at
  SS (-9.6 ps at FF).

R17's top missed the last of these by 2.6 ps (``u_nibble_0`` at +27.6 ps)
after its wire stage had routed one buffer and reworked a trunk wire (design
review row 5.8). In R18 the wire stage found no pin over its limit and
routed nothing, and the pending row ``clocks`` goes.

``make flat-timing`` passed in both modes at SS and FF: setup +10.4 ps at SS,
hold +4.8 ps at FF, every loaded net annotated, and 2,045 drivers without a
load (713 clock-tree dummy loads, 1,332 spare-cell outputs).
``make check-cases-flat`` rejected both bad inputs, a cut net and a
tightened clock. ``make signoff`` does not run ``make check-cases``; we ran
it after the run on the same final databases (``CHECK_STAGE=6_final``), and
it rejected every bad input: floorplan, spares (a missing group, over the
cap, at the partition), B0 registers, clocks, SLVT share and cell counts.

B0
--

The B0 ECO took 25 spares from the two B0 clusters, as in R17, and its
views came out the same files as R17's B0 views. The B0 checks passed at
both levels: nothing below M1 differs from A0 in the GDS, no instance moved
in the DEF, and every grid group is still complete with every logic cell
within 20 um of one (the partition's farthest at 13.0 um, the top's at
15.4 um). Each B0 check rejected its bad inputs (a used grid group, a moved
cell in the GDS and in the DEF) in the same run.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``ldb_nibble`` B0
     - ``ldb_core`` B0
   * - sign-off in the run
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF FAIL, 29 checks passed, ``slack`` failed
   * - setup at SS
     - +5.1 ps
     - +4.7 ps at ``u_nibble_4/ctl_mpr_rd``
   * - hold at FF
     - +3.8 ps
     - +4.8 ps
   * - static IR drop, VDD / VSS
     - 0.340% / 0.373%
     - 1.955% / 2.354%

The B0 top met every slack item. Its ``slack`` check failed on one item
only, ``pending/*``: "nothing fails under the pending row
ldb_core_b0:slack: remove the row". That row came from R17, whose A0 top
had 5.3 ps on ``u_nibble_5/ctl_cw_data[0]`` and lost it to the B0 route
(design review row 5.9). R18's A0 top has more on that input, and the same
B0 views leave it met. We removed the row (commit aff4c86) and ran the B0
top's sign-off alone again on the same databases, with its own output
folder: SIGNOFF PASS, 30 checks passed, with the same figures (setup
+4.7 ps, hold +4.8 ps). runs/signoff.csv holds the release run's rows,
which the second run wrote again unchanged.

Hand-off
--------

``make handoff`` wrote the views of both revisions and both levels: GDS,
LEF, Liberty at SS, TT and FF, the netlist and SPEF of each sign-off run,
and the constraints of both modes. The top's views of both revisions were
written in this step, one corner a session. ``make integration-figures``
(``scripts/integration_figures.py``) then wrote the tables of
doc/integration.rst from them and from the four sign-off reports, after the
run. Between A0 and B0 the LEFs agree in size and pins at both levels, and
the Liberty arcs that move belong to a few partition pins near the B0
change (at most 7.1 ps at SS, on the setup of ``ctl_cw_data[0]``) and to the
top's ports behind them (doc/integration.rst, section A0 and B0, has the
list).

Read after the run
------------------

The causes of R17's two misses were read on R17's databases during the run
(design review rows 5.8 to 5.10). On R17's top the wire stage's route left
the trunk wire between ``clock_early_u_nibble_0`` and
``clock_early_u_nibble_1`` 6.3 ps faster, which moved every branch behind it
8 ps earlier and left ``u_nibble_0`` late. We then tried the ECO stage's
branch padding again at the end of the wire stage, on a copy of R17's top at
3 threads:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - wire stage on R17's top
     - ``u_nibble_0`` at SS / FF
     - others, worst
     - setup at SS (stage extraction)
   * - as in R17 (one buffer, one route)
     - +27.6 / -4.7 ps
     - +12.3 ps
     - +5.3 ps
   * - padding again at 10 ps
     - +13.8 / -13.3 ps
     - -9.9 ps
     - -7.4 ps at ``u_nibble_5/ctl_cw_data[0]``
   * - padding again at 20 ps, also as committed
     - +14.1 / -13.1 ps
     - +12.3 ps
     - +5.3 ps

At 10 ps the padding took ``u_nibble_5``'s pad out as well, and the
``ctl_`` path into it lost 12.7 ps. At 20 ps only ``u_nibble_0`` moved. The
wire stage now measures the partitions' offsets after its route and pads
only when one stands more than 20 ps from the mean (commit 295c8d3; the
20 ps trial ran an earlier form of it, and the committed form gave the same
figures on R17's top).
On a copy of R18's ECO-stage top it measured 19.7 ps and changed nothing.
That version has not been through a whole ``make signoff``.

Rebuilt
-------

Commit 73b32d6, the release as it landed, was rebuilt once from a clean
checkout into an empty build folder with ``make NUM_CORES=12 signoff``. It
took 2 h 44 min and exited 0. All four configurations said SIGNOFF PASS, the
B0 top included, since the pending row was gone, and every figure equalled
R18's (setup +4.978 ps and +4.936 ps, hold +3.577 ps and +4.806 ps, VSS drop
0.373% and 2.354%, power 16.136 mW and 102.09 mW). ``signoff run --release``
on the same databases then said SIGNOFF PASS for all four (29, 30, 31 and 31
checks).
