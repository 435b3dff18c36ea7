R20: release 1.1
================

R20 is the release run of 1.1 at commit b06bb53, which writes the top's
hand-off views without the port driving cell (design review row 6.7). The
commit was cloned into an empty folder, an empty build folder was linked to
it, and ``make -j2 NUM_CORES=12 signoff`` ran in one piece from 08:30 to
11:10 UTC and exited 0.

Stages and times
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - stage
     - ended (UTC)
     - note
   * - partition synthesis to detailed route
     - 08:59
     -
   * - partition ECO, final stage and views
     - 09:31
     -
   * - partition sign-off under the release bars
     - 09:40
     - SIGNOFF PASS, 29 checks
   * - top synthesis to the final stage
     - 10:17
     - ECO one round, 217 nets; round 2 not needed
   * - top sign-off under the release bars
     - 10:27
     - SIGNOFF PASS, 30 checks
   * - own checks, views' check, bad inputs, flat timing
     - 10:34
     - all pass
   * - B0 ECO, B0 sign-offs and checks, hand-off
     - 11:10
     - SIGNOFF PASS, 31 and 31 checks

Figures
-------

Every sign-off figure of both levels and revisions equals R19's
(runs/r19-release.rst): setup +4.978 ps and hold +3.577 ps (FF) in the
partition, setup +5.999 ps and hold +2.74 ps (FF) at the top, B0 +5.07 and
+5.81 ps of setup, VSS drop 0.373% and 2.354%, power 16.14 and 102.09 mW,
cell area 2,999.1 and 1,194.9 um2. Flat timing passed in both modes at SS and
FF (setup +10.4 ps at SS, hold +2.7 ps at FF). The worst data slew at SS is
still 318.0 ps, at ``ctl_repeater_1_u_nibble_1_ctl_mpr_addr_0_/A``, against
the kit's 320 ps.

Views
-----

``make check-views`` passed on all six views in the run: 644 figures for
each of the partition's and 2,354 for each of the top's, no failure, with
the reference timed without a driving cell. ``make check-cases-views``
rejected both bad inputs: the partition's slow view with one early arc
removed, and the partition's constraints with a driving cell added on
``clk``. The top's views lost the driving cell's delay: in
doc/integration_figures.rst the clock-tree arcs at ``clk`` read 348.0 to
744.9 ps in the slow view (R19: 372.3 to 771.7) and 215.6 to 475.5 ps in the
fast view (R19: 226.1 to 486.8), and at ``dqs_clk_`` 0.3 to 0.6 ps (R19:
26.0 to 26.5).

Record
------

The record check passed on R19's record in all four sign-offs, since no
figure moved. ``make signoff-record`` was started on R20's databases after
the run and did not finish inside the session; runs/signoff.csv stays as
renewed from R19, whose figures R20 repeats.
