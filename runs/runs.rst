Runs
====

One row per flow run that decided something. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 25 ps setup uncertainty, from the
flow's own timing at the stage reached; none is a sign-off figure yet. Hold at
placement is with ideal clocks. Area is standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - R1
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 2,379 (partition)
   * - R2
     - ``ldb_nibble``
     - placement
     - -13.8
     - -59.0
     - +9.4
     - not run
     - not run
     - 2,603
   * - R3
     - ``ldb_core``
     - placement, no fence
     - -364
     -
     -
     - not run
     - not run
     -
   * - R4
     - ``ldb_core``
     - placement, fenced column
     - +163.3
     - 0
     - +33.4
     - not run
     - not run
     - 754 (own cells)
   * - R8e
     - ``ldb_nibble``
     - clock tree, SS and FF
     - +10.8
     -
     - +15.0
     - not run
     - not run
     - 2,970
   * - R8f
     - ``ldb_nibble``
     - global route
     - +9.98
     - 0
     - +15.1
     - 0
     - not run
     - 2,970
   * - R7b
     - ``ldb_core``
     - detailed route (stopped), stand-in partition views
     - +1.7
     - 0
     - +9.5
     - 0
     - 3,128 at 50% of pass 4
     -
   * - R7d
     - ``ldb_core``
     - global route, stand-in partition views
     - +7.0
     -
     - -45.1
     - 0
     - not run
     -
   * - R9
     - ``ldb_nibble``
     - global route, failed (overflow)
     - +12.0 (tree)
     -
     - +15.0 (tree)
     - 29
     - not run
     - about 3,090
   * - R10
     - ``ldb_nibble``
     - global route
     - +10.84
     - 0
     - +15.06
     - 0
     - not run
     - 3,010
   * - R11c
     - ``ldb_core``
     - global route, trial views
     - -1.13
     -
     - +15.0
     - 0
     - not run
     -
   * - R11d
     - ``ldb_core``
     - global route, partition's global-route views
     - -87.75
     - -347.5
     - +13.5
     - 0
     - not run
     -
   * - R10
     - ``ldb_nibble``
     - detailed route and GDS, seven passes
     - -25.1 (sign-off, SS)
     -
     - -27.5 (sign-off, FF)
     - 0
     - 28 after routing; 4 in sign-off's deck
     - 2,974
   * - R11d
     - ``ldb_core``
     - detailed route and GDS
     - -8.35 (flow), -8.3 (sign-off, SS)
     - -8.35
     - -72.9 (sign-off, FF)
     - 0
     - 0 after routing
     - 935 (own cells)
   * - R13
     - ``ldb_nibble``
     - detailed route and GDS by ``make signoff``
     - -25.1 (sign-off, SS)
     - -68.6
     - -27.5 (sign-off, FF)
     - 0
     - 28 after routing; 4 in sign-off's deck
     - 2,974
   * - R13
     - ``ldb_nibble``
     - ECO and full reroute, side folder
     - -26.8 (own extraction, SS)
     - -141.0
     - +4.2 (own extraction)
     - not read
     - 2 after routing
     - not read
   * - R13
     - ``ldb_core``
     - global route, chain behind ``u_nibble_5``
     - -322.4
     - -700.4
     -
     - 0
     - not run
     -
   * - R13
     - ``ldb_core``
     - global route, 20 um clusters
     - -145.3
     - -2,260.3
     -
     - 0
     - not run
     -
   * - R13
     - ``ldb_core``
     - global route
     - -268.5
     - -913.2
     -
     - 0
     - not run
     -
   * - R13
     - ``ldb_core``
     - detailed route and GDS by ``make final-core``
     - -39.4 (flow)
     - -103.4 (flow)
     - see R13
     - 0
     - 0 after routing
     - see R13
   * - R14
     - ``ldb_nibble``
     - placement, gap with a hard blockage
     - stopped
     -
     -
     -
     - DPL-0036 on 2 buffers
     -
   * - R14
     - ``ldb_nibble``
     - placement, rows trimmed, blockages kept
     - stopped
     -
     -
     -
     - DPL-0033 on 172 taps and end caps
     -
   * - R14
     - ``ldb_nibble``
     - global route
     - +22.1 (20 ps margin)
     - 0
     - +15.0
     - 0
     - not run
     -
   * - R14
     - ``ldb_nibble``
     - detailed route and GDS
     - -24.0 (sign-off, SS)
     - -73.2
     - -14.4 (sign-off, FF)
     - 0
     - 0 after routing; 0 in sign-off's deck
     - 3,139
   * - R14
     - ``ldb_core``
     - global route, R13 placement with ``ctl_`` repeaters, stock tree, side folder
     - -125.2
     - -181.0
     - +15.0
     - 0
     - not run
     -
   * - R14
     - ``ldb_core``
     - global route, the same with the designed tree, side folder
     - -24.6
     - -50.3
     - +15.0
     - 0
     - not run
     -
   * - R14
     - ``ldb_core``
     - global route against R14's views
     - -81.3
     - -276.9
     -
     - 0
     - not run
     -
   * - R14
     - ``ldb_core``
     - detailed route and GDS by ``make final-core``, sign-off
     - -31.6 (sign-off, SS)
     - -31.6
     - -17.4 (sign-off, FF)
     - 0
     - 0 after routing
     - 1,038
   * - R14
     - ``ldb_nibble`` B0
     - ECO on R14's A0 by ``make b0-nibble``, sign-off
     - -24.7 (sign-off, SS)
     - -79.7
     - -14.4 (sign-off, FF)
     -
     - 18 router markers; none in sign-off's routing check
     - 3,139
   * - R15
     - ``ldb_nibble``
     - global route, R14 placement, new tree clusters and hold buffers, side folder
     - +20.2 (20 ps margin)
     - 0
     - +15.1
     - 0
     - not run
     -
   * - R15
     - ``ldb_nibble``
     - ECO stage on R14's routed partition, side folder
     - +18.6 (stage extraction)
     - 0
     - +6.1
     -
     - 0 after routing
     -
   * - R15
     - ``ldb_nibble``
     - global route by ``make abstract-nibble``
     - +14.0 (20 ps margin)
     - 0
     - +10.8
     - 0
     - not run
     -
   * - R15
     - ``ldb_nibble``
     - detailed route (7 passes)
     - -13.2 (stage extraction)
     - -40.8
     - -9.1
     -
     - 6 markers on one net
     -
   * - R15
     - ``ldb_nibble``
     - ECO stage (two rounds), GDS, sign-off
     - met (sign-off, SS)
     - 0
     - -4.2 (sign-off, FF)
     -
     - 1 short and 5 markers on one net in sign-off; deck passes
     - 3,037
   * - R15
     - ``ldb_core``
     - global route, R14 views, BUFx12f repeaters also in the column's channel, scan hold margin 15 ps, side folder
     -
     -
     -
     - 172
     - not run
     -
   * - R15
     - ``ldb_core``
     - global route, R14 views, repeaters held on free nets, side folder
     - stopped (RSZ-3006)
     -
     -
     - 0
     - not run
     -
   * - R15
     - ``ldb_core``
     - global route, R14 views, repeaters and nets free, side folder
     - +0.3
     - 0
     - +15.1
     - 0
     - not run
     -
   * - R15
     - ``ldb_core``
     - placement against R15's views
     - stopped (FLW-0020)
     -
     -
     -
     -
     -
   * - R15
     - ``ldb_core``
     - global route against R15's views, by ``make final-core``
     - -57.3
     - -316.2
     - +15.0
     - 0
     - not run
     -
   * - R15
     - ``ldb_core``
     - detailed route by ``make final-core``
     -
     -
     -
     -
     - 0 after 5 passes
     -
   * - R16
     - ``ldb_nibble``
     - ECO stage with the new edits and the move of two stacked clock buffers, on R15's routed partition (stopped in round 2)
     - -56.2 (round 1, stage extraction)
     - -4031.2
     - -28.5
     -
     - 0 after round 1
     -
   * - R16
     - ``ldb_nibble``
     - ECO stage (two rounds) without the move, ``make eco-nibble`` at 8 threads, then ``make abstract-nibble``
     - -9.0 (stage extraction)
     - -12.7
     - +2.7
     -
     - 0 after routing
     -
   * - R16
     - ``ldb_nibble``
     - sign-off (whole run): SIGNOFF OPEN, 26 passed, open: slack, ir
     - -9.0 (sign-off, SS, 2 endpoints)
     - -12.7
     - +3.1
     -
     - 0 (routing, LVS and DRC pass)
     - 3,000.1
   * - R16
     - ``ldb_core``
     - ECO stage on R15's routed top, side run with make's command (stopped in round 2)
     - -19.8 routed, +8.8 after round 1 (stage extraction)
     -
     - +2.8 after round 1
     -
     - 0 after round 1
     -
   * - R16
     - ``ldb_core``
     - global route against R16's partition views, by ``make final-core`` at 8 threads
     - -42.5
     - -74.5
     -
     - 0
     - not run
     -
   * - R16
     - ``ldb_core``
     - detailed route by ``make final-core`` (6 passes)
     - +3.6 (ECO stage extraction)
     - 0
     - -3.0
     -
     - 0
     -
   * - R16
     - ``ldb_core``
     - ECO stage, round 1 (partition branches padded, 230 nets changed, one DRT-1231 retry); round 2 still routing at landing
     - +9.1 (stage extraction)
     - 0
     - +4.1
     -
     - 0 after round 1
     -
   * - R17
     - ``ldb_nibble``
     - rebuilt from synthesis to routing on a fresh checkout (commit 9e5c3a1), ``make final-core`` at 12 threads: R16's routed figures to the tenth
     - -13.2
     - -40.8
     - -9.1
     - 0
     - 2 nets at markers
     -
   * - R17
     - ``ldb_nibble``
     - ECO stage R17a (commit 9e5c3a1, supply stubs, three rounds), 12 threads
     - +5.7 (stage extraction)
     - 0
     - +5.0
     -
     - 0
     -
   * - R17
     - ``ldb_nibble``
     - sign-off ``ir`` alone on R17a's final database: VDD 0.339%, VSS 0.373% (R16: 0.544% VDD)
     -
     -
     -
     -
     -
     -
   * - R17
     - ``ldb_nibble``
     - ECO stage R17b (commit d4e95f1, output port drivers resized), ``make abstract-nibble`` at 12 threads, two rounds
     - +7.3 (stage extraction)
     - 0
     - +4.1
     -
     - 0
     -
   * - R17
     - ``ldb_nibble``
     - whole sign-off on R17b's final database, 3 threads: SIGNOFF PASS, 28 checks passed
     - +5.0
     - 0
     - +3.6 (FF)
     -
     - 0
     - 2,999.1
   * - R17
     - ``ldb_core``
     - global route against R17a's partition views (the LEF is R17b's to the byte), ``make final-core`` at 12 threads
     - +0.1 (repair's estimate)
     - 0
     - +15.5
     - 0
     - not run
     -
   * - R17
     - ``ldb_core``
     - ECO stage on R17b's partition views (three rounds), ``make final-core`` at 12 threads
     - +5.0 (stage extraction)
     - 0
     - +6.0
     -
     - 0
     -
   * - R17
     - ``ldb_core``
     - whole sign-off on the ECO stage's database, 12 threads: SIGNOFF OPEN, 28 checks passed, electrical open (one pin 326.6 ps at SS)
     - +5.0
     - 0
     - +6.0 (FF)
     -
     - 0
     -
   * - R17
     - ``ldb_core``
     - wire stage (commit 04e808e), ``make final-core`` at 12 threads: one buffer on a long wire
     - +5.3 (stage extraction)
     - 0
     - +13.2 (scan inputs left out)
     -
     - 0
     -
   * - R17
     - ``ldb_core``
     - whole sign-off on the wire stage's database, 8 threads: SIGNOFF PASS, 29 checks passed
     - +5.3
     - 0
     - +6.0 (FF)
     -
     - 0
     - 1,181.3
   * - R17
     - ``ldb_nibble`` B0
     - B0 ECO on R17's A0 with ten routing passes (commit f143898), 7 threads; sign-off SIGNOFF PASS, 30 checks passed
     - +5.1
     - 0
     - +3.8 (FF)
     -
     - 0
     -
   * - R17
     - ``ldb_core`` B0
     - B0 top on the B0 partition's views; sign-off fails slack (one endpoint into ``u_nibble_5``)
     - -0.3
     - -0.3
     -
     -
     -
     -
   * - R18
     - ``ldb_nibble``
     - release run: ``make NUM_CORES=12 signoff`` on a fresh clone of commit e974fe5, unattended; routed, ECO (two rounds) and final stages; views R17's to the byte
     - +7.3 (stage extraction)
     - 0
     - +4.1
     -
     - 0
     -
   * - R18
     - ``ldb_nibble``
     - whole sign-off in the release run, 12 threads: SIGNOFF PASS, 28 checks passed
     - +5.0
     - 0
     - +3.6 (FF)
     -
     - 0
     - 2,999.1
   * - R18
     - ``ldb_core``
     - release run: ECO stage (one round) and wire stage (no pin over its limit, no route)
     - +4.9 (stage extraction)
     - 0
     - +4.8
     -
     - 0
     -
   * - R18
     - ``ldb_core``
     - whole sign-off in the release run, 12 threads: SIGNOFF PASS, 29 checks passed; own checks and flat timing pass
     - +4.9
     - 0
     - +4.8 (FF)
     -
     - 0
     - 1,186.4
   * - R18
     - ``ldb_nibble`` B0
     - B0 ECO and sign-off in the release run: SIGNOFF PASS, 30 checks passed; B0 checks pass
     - +5.1
     - 0
     - +3.8 (FF)
     -
     - 0
     -
   * - R18
     - ``ldb_core`` B0
     - B0 top in the release run: timing met, sign-off FAIL on a pending row with nothing under it; sign-off alone again with the row removed (commit aff4c86): SIGNOFF PASS, 30 checks passed
     - +4.7
     - 0
     - +4.8 (FF)
     -
     - 0
     -
   * - R18
     - ``ldb_core``
     - wire stage of commit 295c8d3 on copies of R17's and R18's ECO-stage tops, 3 threads: R17's ``u_nibble_0`` +27.6 to +14.1 ps at SS, setup +5.3 ps; R18's unchanged (19.7 ps)
     - +5.3 (R17 copy)
     - 0
     - +13.2
     -
     - 0
     -
   * - R19
     - ``ldb_core``
     - views with early arcs written from R18's databases, 4 threads: the top's hold to the ports behind each partition within 2.8 ps of flat timing at SS and FF (before: 31.7 to 32.5 ps better at SS), setup unchanged; sign-off's slack and corners checks on R18's top with these views pass
     - +4.9
     - 0
     - +4.8 (FF)
     -
     -
     -
   * - R19
     - ``ldb_core``
     - wire stage with the branch check on copies of R17's ECO-stage top, 4 threads: at 20 ps ``u_nibble_0`` moved (+27.6 to +14.1 ps), setup +5.3 ps; at 10 ps ``u_nibble_5`` refused, setup +5.2 ps
     - +5.2 (R17 copy)
     - 0
     - +13.2
     -
     - 0
     -
   * - R19 trial
     - ``ldb_nibble``
     - data slew limit of 160 ps, 8 threads: routed, ECO (three rounds) and final stages; 19 pins over 160 ps after the ECO (worst 198 ps), on a lane of the eye analysis across the SRAM stack and two leaf nets of the row buffer's clock; the limit is taken out again
     - -27.1 (stage extraction)
     - -174.7
     - +6.0
     -
     - 0
     -
   * - R19 trial
     - ``ldb_nibble``
     - halfway buffers on the trial's routed wires over 160 ps (the top's wire stage on the partition), 4 threads: the buffer on the lane's wire legalized 29 um away
     - -102.1 (stage extraction)
     -
     - +5.3
     -
     - 0
     -
   * - R19
     - ``ldb_nibble``
     - release run of 1.1: ``make NUM_CORES=12 signoff`` on a fresh clone of commit 37d8038, continued at 6b95da4 from the top's route; routed, ECO (two rounds) and final stages as R18's
     - +7.3 (stage extraction)
     - 0
     - +4.1
     -
     - 0
     -
   * - R19
     - ``ldb_nibble``
     - sign-off under ``--release`` in the release run, 12 threads: SIGNOFF PASS, 29 checks passed; views' check passes at SS, TT and FF
     - +5.0
     - 0
     - +3.6 (FF)
     -
     - 0
     - 2,999.1
   * - R19
     - ``ldb_core``
     - release run: ECO stage on the views with early arcs (one round, 217 nets), wire stage (no pin over its limit, partitions within 19.2 ps, no route)
     - +6.0 (stage extraction)
     - 0
     - +2.7
     -
     - 0
     -
   * - R19
     - ``ldb_core``
     - sign-off under ``--release`` in the release run: SIGNOFF PASS, 30 checks passed; own checks, bad inputs and flat timing pass; the views' check failed in the run (top views not yet written) and passed after it
     - +6.0
     - 0
     - +2.7 (FF)
     -
     - 0
     - 1,194.9
   * - R19
     - ``ldb_nibble`` B0
     - B0 ECO and sign-off under ``--release`` in the release run: SIGNOFF PASS, 31 checks passed; B0 checks pass
     - +5.1
     - 0
     - +3.8 (FF)
     -
     - 0
     -
   * - R19
     - ``ldb_core`` B0
     - B0 top under ``--release`` in the release run: SIGNOFF PASS, 31 checks passed
     - +5.8
     - 0
     - +2.7 (FF)
     -
     - 0
     -
   * - R20
     - both
     - release run of 1.1: ``make -j2 NUM_CORES=12 signoff`` on a fresh clone of commit b06bb53 in one piece, 2 h 40 min; both levels' layouts as R19's to the femtosecond (top ECO one round, 217 nets; wire stage did not route)
     - +5.0 / +6.0
     - 0
     - +3.6 / +2.7 (FF)
     -
     - 0
     -
   * - R20
     - both, A0 and B0
     - sign-off under ``--release`` in the release run: SIGNOFF PASS for ``ldb_nibble`` (29 checks), ``ldb_core`` (30), ``ldb_nibble_b0`` (31) and ``ldb_core_b0`` (31); own checks, every bad input, flat timing and the B0 checks pass; the views' check passes on all six views, the top's written without the port driving cell
     - +5.0 / +6.0
     - 0
     - +3.6 / +2.7 (FF)
     -
     - 0
     - 2,999.1 / 1,194.9
   * - R21
     - ``ldb_nibble``
     - trial of the 160 ps data-slew limit (no rows east of the SRAMs' halo, ECO resizing for slew): ``make -j2 NUM_CORES=12 signoff`` from a clone of cb86681, brought to 88315c3 before the stages that read it; one ECO round, 0 pins over 160 ps; sign-off under ``--release``: 28 checks passed, ``record`` failed on the wire length (142,450 um against 169,059), then renewed
     - +7.2
     - 0
     - +1.2 (FF)
     - 0
     - 0
     - 3,016.0
   * - R21
     - ``ldb_core``
     - same run, on R21's partition views: three ECO rounds left setup at -9.9 ps and 9 pins over 160 ps, the wire stage 3 (``scan_out[0..2]``); sign-off under ``--release``: 26 checks passed, failed on slack (``hstb_valid[4]`` into ``u_nibble_4``), electrical (``scan_out[0..1]`` at 275 and 270 ps), levels and record; see runs/r21-slew-trial.rst
     - -9.9
     - -27.9
     - +5.9 (FF)
     -
     - 0
     - 1,430.6
   * - R22
     - ``ldb_nibble``
     - the 160 ps limit with the strobe data timed in the flow as the views give them and the SRAM clock feed chosen by measure and distance: ``make -j2 NUM_CORES=12 signoff`` from a clean clone of b614263; two ECO rounds, 0 pins over 160 ps; sign-off under ``--release``: 28 checks passed, ``record`` failed on the wire length (134,396 um against 142,450), then renewed, and in the next session SIGNOFF PASS under ``--release``, 29 checks, on the same databases; SRAM clocks 37.7 and 37.4 ps ahead; see runs/r22-slew-closure.rst
     - +17.3
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 3,003.7
   * - R22
     - ``ldb_core``
     - same run, on R22's partition views: global route +0.7 ps; routed -21.1 ps at one ``ctl_`` input, then three ECO rounds to +22.2 ps, hold +5.7 ps, two ``ctl_`` repeater inputs at 160.0 ps, which the wire stage's halfway buffers took to 22 ps; port buffers at ``scan_out[0..2]``; stopped in the wire stage's routing, taken on from that stage in the next session (clock step moved ``u_nibble_0``'s branch); after the record's renewal SIGNOFF PASS under ``--release``, 30 checks; worst data edge 154.5 ps; own checks, views' check and flat timing (+25.6 ps, hold +4.6 ps) pass
     - +34.1
     - 0
     - +6.1 (FF)
     -
     - 0
     - 1,278.9
   * - R22
     - ``ldb_nibble`` B0
     - B0 metal change on R22's A0 partition: at b614263 sign-off failed electrical only (15 pins over 160 ps, up to 266.7 ps); redone at 6e419e7 (27 spares, 53 nets routed again): SIGNOFF PASS under ``--release``, 31 checks; worst data edge 151.2 ps; B0 checks and their bad inputs pass
     - +17.1
     - 0
     - +4.6 (FF)
     -
     - 0
     - 3,003.7
   * - R22
     - ``ldb_core`` B0
     - B0 top on the redone B0 partition's views: SIGNOFF PASS under ``--release``, 31 checks; worst data edge 154.5 ps; hand-off views of both revisions rebuilt
     - +34.1
     - 0
     - +6.1 (FF)
     -
     - 0
     - 1,278.9
   * - R24
     - ``ldb_nibble``
     - training mends (19244af) and the 10 um channels: ``make -j3 NUM_CORES=12 signoff`` from a clean clone of c7a459d; detailed route 85 min with 1,164 violations left, nearly all in the north-west corner; ECO round 1 (117 min, a DRT-1231 retry) left 525 routing violations; round 2 stalled at about 1,520 and the run was stopped; see runs/r24-training-mends.rst
     - -21.3
     - -141.7
     - -1.0
     - 0
     - 525
     - 3,018.8
   * - R25
     - ``ldb_nibble``
     - seed slots (263e231) and a clock tree of ``BUFx8`` (ebe1276): ``make -j3 NUM_CORES=12 signoff`` from a clean clone of bc8eb04; route in 14 min to one violation, ECO in 20 min; sign-off passes all but ``record`` (setup +7.1 ps there); see runs/r25-seed-slots-clock-tree.rst
     - +1.7
     - 0
     - +6.1
     - 0
     - 0
     - 2,930.0
   * - R25
     - ``ldb_core``
     - the same run: ECO in 33 min, wire stage left one pin at 168.9 ps; partition clocks +22.8 to +41.7 ps (SS) and -17.4 to -41.1 ps (FF) from the top's mean; sign-off fails ``electrical``, ``levels`` and ``record``
     - +17.7
     - 0
     - +12.3
     - 0
     - 0
     - 1,397.5
   * - R26
     - ``ldb_core``
     - R25's top from its wire stage with commit 639f6e4 (wide M6 and M7 on five ``ctl_`` segments over partitions, one driver to ``BUFx24_ASAP7_75t_SL``); sign-off by ``make -j3 NUM_CORES=12 signoff`` from a clean clone of 15eef61: PASS for ``ldb_nibble``, ``ldb_core`` and ``ldb_nibble_b0``, ``ldb_core_b0`` failed ``record`` only; clock report at the top fails; see runs/r26-wide-ctl-wires.rst
     - +17.7
     - 0
     - +12.3
     - 0
     - 0
     - 1,397.3
   * - R27
     - ``ldb_core``
     - the top's clock of commits 2254efa to 5da243f (trunk turned at ``u_nibble_3``, column pads in R, branch buffers after the feed) on R25's partition, laid out again from committed files; final database: partition clocks 11 of 12 within 25 ps (``u_nibble_0`` +28.9 ps at SS), three pins over 160 ps, setup missed at one ``ctl_`` input of ``u_nibble_5``; final report stopped on a clock buffer in R0 on an MX row; see runs/r27-turned-trunk.rst
     - -63.6
     - -63.6
     - +7.7
     - 0
     - 0
     -
   * - R28
     - ``ldb_core``
     - main laid out again into an empty build folder; the ten ``ctl_`` copies with least setup slack on wide M6 and M7 from global routing (commit 63efbdc); partition and B0 partition SIGNOFF PASS under ``--release``; the top's figures are the ECO stage's first round on routed wires (its second round was running when recorded); see runs/r28-critical-ctl-wires.rst
     - +11.9
     - 0
     - +2.8
     - 0
     - 0
     -

Each run has a short record beside this table, under its run number. R5
records the bench and mutant runs that changed the design or the tests, and
R6 the FIFO slip finding.
