R19: release 1.1
================

R19 is the release run of 1.1. It carries the fixes of the reading of
release 1.0 (design review, rows 6.1 to 6.6): timing views with early arcs
and their own check, the release bars in ``make signoff``, and the two ECO
steps that never acted. We cloned commit 37d8038 into an empty folder,
linked an empty build folder to it and started ``make NUM_CORES=12 signoff``
at 03:29 UTC.

The run did not go through in one piece. Its first sign-off, the
partition's, stopped at once with "SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own", because the
Makefile asked for ``--release`` and ``--record`` together. Commit 6b95da4
takes ``--record`` out of those four runs and changes nothing else. We
stopped the run at 04:35, during the top's detailed route, pulled 6b95da4
into the same folder and started ``make -j2 NUM_CORES=12 signoff`` there,
which went on from the top's route stage. Every stage before it had been
built from the same scripts. With ``-j2`` the partition's sign-off ran
beside the top's route, as the Makefile intends. The figures below are from
that folder at 6b95da4.

Stages and times
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - ended (UTC)
     - note
   * - partition synthesis to detailed route
     - 03:56
     - 27 minutes
   * - partition ECO stage
     - 04:19
     - two rounds, then "round 3: not needed", as in R18
   * - partition final stage and views
     - 04:22
     - 81 early arcs in each Liberty view
   * - top synthesis to the tree
     - 04:29
     - run stopped at 04:35 in the top's route, and started again
   * - partition sign-off under the release bars
     - 04:45
     - beside the top's route
   * - top detailed route
     - 04:49
     - started again at 04:35
   * - top ECO, wire and final stages
     - 04:59
     - one ECO round; the wire stage found no pin over its limit and
       every partition within 19.2 ps, so it routed nothing
   * - top sign-off under the release bars
     - 05:12
     -
   * - own checks, views' check, bad inputs, flat timing
     - 05:21
     - the views' check failed on the top (see below)
   * - B0 and the hand-off
     - 05:52
     - the B0 ECO, both B0 sign-offs, the B0 checks and the hand-off

A0
--

The partition came out as R18's to the femtosecond, from synthesis to its
sign-off figures, so the flow still repeats exactly at 12 threads and the
ECO changes leave the partition as it was. The top's layout is R18's up to
its ECO stage. There the new views moved the repair a little: 217 nets
changed in R19 against 236 in R18.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``ldb_nibble``
     - ``ldb_core``
   * - sign-off under ``--release``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - setup at SS
     - +5.0 ps
     - +6.0 ps (R18: +4.9 ps)
   * - hold at FF
     - +3.6 ps
     - +2.7 ps (R18: +4.8 ps)
   * - hold at the ports behind the partitions, SS / FF
     -
     - +101.2 / +33.0 ps (R18: +134.8 / +49.4 ps)
   * - static IR drop, VDD / VSS
     - 0.339% / 0.373%
     - 1.955% / 2.354%
   * - worst slew at SS
     - 301.2 ps at ``u_training/_2164_/A2``
     - 318.0 ps at ``ctl_repeater_1_u_nibble_1_ctl_mpr_addr_0_/A``
   * - power at the workload, TT
     - 16.14 mW
     - 102.09 mW
   * - cell area
     - 2,999.1 um2
     - 1,194.9 um2

The release bars count no extra bench, so the partition's coverage reads
98.97% of lines and 98.78% of branches (R18, with the extra benches: 99.7%
and 99.6%). The top's hold now reads the partitions' early arcs. Its worst
hold is +2.7 ps at FF on a scan path of the command pipe
(``u_cmd_pipe/g_start[11].next_mpr_addr[3]`` to ``g_start[4]``'s scan
input), inside the top.

Views and flat timing
---------------------

Flat timing passed in both modes at SS and FF (setup +10.4 ps at SS, hold
+2.7 ps at FF, every loaded net annotated, 2,045 drivers without a load).
Its reports give hold to the same port twice, once through the partitions'
netlists and once through their views, so the early arcs can be compared
directly:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - worst hold to the ports behind a partition
     - flat
     - top on the views
     - difference
   * - ``u_nibble_2``, ``dphy_vref[17]``, SS
     - 102.6 ps
     - 101.2 ps
     - -1.4 ps
   * - ``u_nibble_3``, ``dphy_vref[25]``, SS
     - 104.7 ps
     - 103.6 ps
     - -1.1 ps
   * - ``u_nibble_2``, ``hphy_vref[17]``, FF
     - 30.3 ps
     - 33.0 ps
     - +2.7 ps
   * - ``u_nibble_4``, ``hphy_vref[33]``, FF
     - 33.6 ps
     - 36.3 ps
     - +2.7 ps

R18's views read these paths 31.7 to 32.5 ps better than flat timing at SS.
Over the six partitions the views now agree within 1.8 ps at SS and 2.9 ps
at FF. They are optimistic by at most 1.8 ps at SS and 2.9 ps at FF, inside
the views' check's 5 ps.

``make check-views`` passed for the partition's three views (644 figures
each, no failure). For the top it failed in the run with "cannot read
.../ldb_core_slow.lib", because the top's views are written by the hand-off
step at the end of ``make signoff`` and the check ran before it. The target
now depends on both levels' views (commit e26da5a). After the run
we ran ``make check-views`` in the same folder: all six views passed, 644 figures for each of the partition's and 2,354 for each of the top's, with no failure.
``make check-cases-views`` rejected the partition's slow view with one early
arc removed, on that arc.

Own checks
----------

``make -k checks CHECK_STAGE=6_final`` passed every check: floorplan, reset,
scan shift through every chain of both levels, SLVT share (3.40% and
2.79%), cell counts, spares, B0 registers and both clock trees.
``make signoff`` now also runs ``make check-cases`` and
``make check-cases-views``, and every own check rejected its bad input:
floorplan, spares (three cases), B0 registers, the views' early arc, clocks,
SLVT share and cell counts. ``make check-cases-flat`` rejected a cut net and
a tightened clock.

B0
--

The B0 ECO of the partition came out as R18's, and so did its sign-off
figures. The B0 top reads those views on R19's A0 top. The B0 checks passed
at both levels: nothing below M1 differs from A0 in the GDS, no instance
moved in the DEF, and every spare group is complete. Each B0 check rejected
its bad inputs (a used spare group, a moved cell in the GDS and in the DEF)
in the same run. ``make handoff`` wrote the views of both revisions and
levels, and ``make integration-figures`` wrote doc/integration_figures.rst
from them after the run.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``ldb_nibble`` B0
     - ``ldb_core`` B0
   * - sign-off under ``--release``
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 31 checks passed
   * - setup at SS
     - +5.1 ps
     - +5.8 ps at ``u_nibble_4/ctl_mpr_rd``
   * - hold at FF
     - +3.8 ps
     - +2.7 ps
   * - static IR drop, VDD / VSS
     - 0.340% / 0.373%
     - 1.955% / 2.354%

``make signoff`` ended with "signoff failed: check-views" and nothing else.
The top's sign-off figures moved within the record's 2% (setup +6.0 against
+4.9 ps, hold +2.7 against +4.8 ps, cell area 1,194.9 against 1,186.4 um2),
so the release bars passed on R18's record. ``make signoff-record`` with
``RECORD_ONLY=placement,routing,power,slack`` then renewed the top's rows of
both revisions in runs/signoff.csv on the same databases. The partition's
rows did not move.

Data slew limit trial
---------------------

Before the run we built the partition to its ECO stage with a data slew
limit of 160 ps in its constraints (design review row 6.2), at 8 threads.
Up to the ECO stage it came out the same at 8 and at 12 threads. Repair met
the limit on its estimates at every stage, and the routed partition read:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - partition with the 160 ps limit
     - setup at SS
     - hold
     - pins over 160 ps
   * - routed
     - -4.8 ps
     - -15.1 ps
     - 74
   * - ECO round 1, routed
     - -28.7 ps
     - +4.1 ps
     - 35
   * - ECO round 2, routed
     - -36.6 ps
     - +6.0 ps
     - 18
   * - after the ECO (round 3)
     - -27.1 ps
     - +6.0 ps
     - 19
   * - halfway buffers on the routed wires
     - -102.1 ps
     - +5.3 ps
     - 10

The worst path runs from ``u_sweep_ctrl/sweep_host`` into a lane of the eye
analysis. Its last repair buffer stands above the SRAM stack and drives a
105 µm wire to three loads below it: 19.45 fF and 116 ps on the placement
estimate that repair reads, 25.48 fF and 198 ps extracted, so the NAND2 at
its end takes 126.7 ps. Every ECO round buffered it again on the estimate
and the route undid it. The halfway buffer of the top's wire stage, tried on
the partition, stood at x = 60 µm inside the host map's SRAM, and
legalizing moved it 29 µm west of the SRAMs. Two leaf nets of the row
buffer's clock tree also came out at 165 to 180 ps. The limit was taken out
of the constraints again before the release run (commit 37d8038).
