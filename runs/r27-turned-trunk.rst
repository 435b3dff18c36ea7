R27: a turned clock trunk at the top, and the list of failed targets
===================================================================

R27 lays out main again from committed files into an empty build folder,
with one change of layout: the top's clock (design review row 6.8). The
RTL, the constraints and the partition's flow are those of R25 and R26, and
the partition came out of ``make abstract-nibble NUM_CORES=12`` (started
17:27 UTC) as R25's did, to the same figures: route violations 7,687,
1,354, 1,078 in the first passes, ECO rounds of 223 and 11 nets, the same
insertion in its views (284.2 ps at SS, 168.4 ps at FF). Under
``signoff run --release`` (three threads) that partition gives SIGNOFF PASS
(29 checks) with every figure equal to its row of runs/signoff.csv. The B0
partition came out of ``make b0-nibble`` at twelve threads, and its frozen
table equals the committed one.

The top: stages and causes
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - tree stage (commit 2254efa)
     - the trunk turns back at the channel west of ``u_nibble_3``, both
       trunks midway between the grid's M6 strap pairs. Measured pads:
       ``BUFx2_ASAP7_75t_R`` 47.0 / 20.7 ps at SS / FF (2.27 times), hop of
       a ``BUFx12f`` and 60 um 30.8 to 36.7 / 21.8 to 24.5 ps (1.5 times),
       column ``BUFx2_ASAP7_75t_L`` 36.7 / 17.6 ps. The solve took 8 column
       pads and 1 to 7 hops a branch; after the repairs (39 hold buffers)
       and a second padding the partitions stood +3.6 to +11.4 ps from the
       top's mean at SS and -3.0 to -10.1 ps at FF, on placement estimates.
       The first run of the stage stopped there (``invalid command name
       NULL``): the second padding named its pads as the first had, and the
       names now skip those taken.
   * - global route
     - repair: 297 buffers for slew, 284 cells resized, 1,765 hold buffers
       (R25: 1,284), one endpoint left at -139.9 ps
       (``u_nibble_5/ctl_mpr_rd``). Global routing's estimate put the
       column's mean at 780.2 / 507.9 ps against 674.8 / 418.3 ps at the
       tree stage, and every partition 67 to 122 ps early: one late-trunk
       hop (``clock_late_u_nibble_1``) read 105.0 ps against 46.0 ps, and
       the guides of ``clock_late_u_nibble_2`` took 47 um of M2 and 37 um of
       M3.
   * - detailed route
     - violations after each pass: 2,009, 267, 102, 1, 0
   * - routed, before the ECO
     - setup -95.6 ps (``u_cmd_pipe/ctl_mpr_rd[5]`` to
       ``u_nibble_5/ctl_mpr_rd``), hold +0.3 ps. The column's mean 724.5 /
       466.8 ps, about 50 ps later than the tree stage's estimate: the
       late trunk's hops routed 125 to 149 um for spans of 83 um. Every
       partition early: -8.9 to -53.4 ps at SS, -25.9 to -68.1 ps at FF.
   * - ECO, first try (stopped)
     - the old step put ``BUFx4f_SL`` ahead of each feed and left
       ``u_nibble_1`` at -27.0 ps at FF and ``u_nibble_2`` and
       ``u_nibble_3`` unmoved. Read in a session of its own on the same
       database: a buffer put ahead of the feed takes the routed
       parasitics off the feed's input net, so the step misread its trials
       (one trial moved ``u_nibble_1``'s own figures from -16.9 / -46.0 to
       -26.4 / -52.9 ps). A threshold swap keeps the wires: all eight
       column pads from L to R moved the mean by +46.5 / +14.7 ps, from L
       to SL by -25.7 / -8.1 ps.
   * - ECO (commit 4a897b6)
     - all eight column pads in R, then 31 buffers between feeds and pins
       and 6 swaps: +3.1 to +15.4 ps at SS, -4.8 to -15.4 ps at FF on the
       routed wires. Rounds of 293, 44 and 3 nets, no routing violation;
       after the stage setup -68.3 ps at one endpoint, hold +6.0 ps, 4 pins
       over 160 ps; 33 minutes
   * - wire stage (commit d5381ac)
     - four ``ctl_`` nets widened on M6 and M7; three pins stayed over
       160 ps and no larger driver met them. The drivers step tried
       drivers, put them back and ran no route, and the stage stopped with
       ``the stage left nets unrouted``; each step now routes again when its
       global route left the design unrouted. Late launchers:
       ``u_cmd_pipe/ctl_mpr_rd[5]`` to ``clknet_leaf_13_clock_column_net``
       (772.9 to 765.2 ps at SS), setup -62.5 to -53.0 ps before the route
       and -61.4 ps after it. Partition clocks: ``u_nibble_0`` and
       ``u_nibble_1`` stood +28.9 and +30.6 ps at SS; one pad of each swapped
       (+11.3 and +12.4 ps predicted).
   * - final stage
     - stopped on ``PSM-0069``: ``clock_delay_eco_u_nibble_0_6`` and
       ``clock_delay_eco_u_nibble_1_4`` stood in R0 on MX rows with their
       supply pins off the rails. The wire stage's branch step had tried
       taking the last buffer out by destroying it and making it again, and
       the stage then held every cell with a name it had seen, the new one
       among them, while it legalized. Commit 5da243f mends both; the ECO
       and later stages are laid out again with it.

Figures on the wire-stage database
----------------------------------

Read on ``5_5_wire.odb`` with its extraction (``5_5_wire.spef``), before
commit 5da243f, by OpenSTA in a session of its own and by our clock report
(``scripts/clock_report.tcl`` with the partition's slow and fast views):

- setup -61.4 ps at SS at one endpoint (``u_nibble_5/ctl_mpr_rd``), hold
  +8.7 ps;
- data edges over 160 ps: ``wire6563/A`` 203.0 ps,
  ``ctl_repeater_3_u_nibble_3_ctl_rd_train/A`` 167.2 ps,
  ``ctl_repeater_2_u_nibble_2_ctl_dram_rank_0_/A`` 163.8 ps;
- the top's registers 649.8 / 764.3 / 781.6 ps at SS (min / mean / max),
  397.0 / 477.7 / 492.4 ps at FF;
- the partitions' registers from the top's mean:

.. list-table::
   :header-rows: 1

   * - partition
     - SS (ps)
     - FF (ps)
   * - ``u_nibble_0``
     - +31.8 (fails)
     - -2.8
   * - ``u_nibble_1``
     - +12.0
     - -9.5
   * - ``u_nibble_2``
     - +16.0
     - +2.2
   * - ``u_nibble_3``
     - +17.3
     - -5.9
   * - ``u_nibble_4``
     - +19.1
     - -6.3
   * - ``u_nibble_5``
     - +11.0
     - +0.5

Against R26 (5 of 12 figures outside 25 ps, up to +41.5 ps, and 58 to 63 ps
between the corners), the gap between the corners is now 10 to 35 ps, and
one figure misses. The setup miss and the three edges are new: R26's top
met setup by +17.7 ps and held every edge to 158.3 ps.

Causes read so far
------------------

- The late trunk's hops routed 125 to 149 um for spans of 83 um (read by
  ``report_wire_length`` on the routed database), and global routing's
  guides took 47 um of M2 and 37 um of M3 on one of them, although the
  trunks stand between the M6 strap pairs. Neither the tree stage's
  placement estimate nor the balance on it sees that, so the ECO stage had
  to move every branch by 9 to 68 ps, and global routing's repair acted on
  a column read about 100 ps late (1,765 hold buffers, two wire buffers on
  the path that now misses setup).
- On routed wires a buffer put ahead of a branch's feed takes the routed
  parasitics off the feed's input net, so a trial there misreads the step;
  a threshold swap keeps the wires, and a buffer after the feed disturbs
  only the short net to the partition's pin.

The list of failed targets
--------------------------

Commit c2a6c81 signs each level off once in ``make signoff`` and names
every level whose report.json does not read PASS. R26's list lost
``ldb_core_b0``: its run signed the B0 levels off twice, and each sign-off
first deleted its own mark, so the list kept the second outcome; the
second sign-off's result is not on record, so this is the lead. A release
run of ``ldb_nibble`` in a scratch checkout whose ``power_mw`` row was set
to 20.0 (measured 14.835) gave ``SIGNOFF FAIL ldb_nibble (not signed off):
27 passed; failed: record`` and exit status 1, so a record failure alone
leaves a mark. The summary was tried on stand-in report files (a FAIL, a
missing report, all PASS). ``make check-cases-signoff`` and the same case
against the flow before the mend have not run: both need all four levels
built.

The stages again with commit 5da243f
------------------------------------

The ECO, wire and final stages ran again from the routed database with
the mended scripts (``make NUM_CORES=12 abstract-core``, 21:38 UTC). The ECO
stage put all eight column pads in R and gave the branches 3 to 7 buffers
and 0 to 5 swaps (+0.0 to +15.4 ps at SS, -6.8 to -15.7 ps at FF); after
it setup -69.5 ps, hold +6.0 ps. The wire stage: setup -63.7 ps after its
wires, -63.6 ps after the late launcher, three pins over 160 ps, and the
partition step balanced ``u_nibble_0`` and ``u_nibble_1`` (+27.6 and
+28.5 ps at SS) to +10.3 and +11.2 ps, after which its route put
``u_nibble_0`` at +28.9 ps again.

The final stage wrote 6_final.odb and its extraction and then stopped in
its report on ``PSM-0069`` once more: ``clock_delay_eco_u_nibble_0_6``, a
``BUFx12f_ASAP7_75t_SL``, stood in R0 on an MX row (read by a script on
6_final.odb: the only ``clock_delay_`` cell whose orientation differs from
its row's). The ECO stage makes each buffer four rows above its driver in
R0; legalization moves, and so orients, a buffer only where it overlaps
another cell. The buffer now takes its driver's orientation (commit
2f19e03, not yet laid out).

Our clock report on 6_final.odb with 6_final.spef: the top's registers
651.8 / 766.4 / 784.2 ps at SS and 397.6 / 478.4 / 493.9 ps at FF (min /
mean / max); the partitions' registers from the top's mean:

.. list-table::
   :header-rows: 1

   * - partition
     - SS (ps)
     - FF (ps)
   * - ``u_nibble_0``
     - +28.9 (fails)
     - -4.0
   * - ``u_nibble_1``
     - +10.0
     - -10.3
   * - ``u_nibble_2``
     - +14.7
     - -0.7
   * - ``u_nibble_3``
     - +18.6
     - -2.0
   * - ``u_nibble_4``
     - +19.1
     - -6.3
   * - ``u_nibble_5``
     - +9.0
     - -3.5

Not run in this session: the top's final report, GDS and views, the B0
top, the sign-off of either top, the records of both tops,
``make check-cases-signoff`` and the same case against the flow before
the mend, and ``make signoff``.
