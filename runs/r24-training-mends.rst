R24: the training mends and the 10 um channels
==============================================

R24 lays out the RTL of commit 19244af, in which training bursts keep their
sweep and step across a restart and a strobe-domain drop, and the top's
floorplan of commit cea0d7b, whose partition origins are rounded down so
that every channel is at most 10 um. It is one ``make -j3 NUM_CORES=12
signoff`` from a clean clone of commit c7a459d into an empty build folder,
started at 16:56 UTC and stopped at 21:51 UTC in the partition's ECO,
whose routing no longer converged. Nothing was pulled into the clone while it
ran. No top, B0 or sign-off stage of the new layout was reached. The
testbench's new directed runs and the interface's new wording (commits up to
f2465dd) came later and change no stage of the flow, only what sign-off's
bench reads.

What changed since R22
----------------------

- RTL (19244af): the top marks pattern writes by their frame (new partition
  input ``ctl_wr_pattern``) and clears the training marks in its timeline at
  a ``TRAIN`` write, and the partition clears its own at the start pulse.
  Dropped training bursts reach the compare as failing bursts, the sweep
  control writes rows and ends the sweep on the step that each burst
  carries, the write pattern restarts at the sweep's first pattern write, and
  the swept codes give way to the active set once the step leaves the last
  training window.
- Top floorplan (cea0d7b): origins x = 30.672, 109.728, 188.784, 267.84,
  346.896 and 425.952 um, channels 9.592 um after the column and 9.99 um
  between partitions (10.024 and 10.422 um before). The floorplan check
  measures them on the placed top (c7a459d).
- Makefile (c7a459d): the B0 partition's metal change and sign-off run
  beside the top's flow under ``make -j3``, and the B0 top's sign-off beside
  the A0 top's.

The tests before and after the mend
-----------------------------------

The five new directed runs of the testbench (``train_drop``,
``train_restart``, ``pattern_restart``, ``pattern_start``, ``sweep_end``)
were built with Verilator against the RTL of b6f5901 and against 19244af,
at A0 and, with both patches of eco/ applied and ``+stepping=b0``, at B0.

.. list-table::
   :header-rows: 1

   * - run
     - RTL of b6f5901
     - RTL of 19244af, A0 and B0
   * - ``train_drop``
     - BENCH FAIL: partition 0 returns status 0x08 (busy, not done) after the sweep with step 43 dropped
     - BENCH PASS
   * - ``train_restart``
     - BENCH FAIL: ``dphy_mdqs_code`` 0x01 in the window where step 0 is due
     - BENCH PASS
   * - ``pattern_restart``
     - BENCH FAIL: ``dphy_wdata`` 0xe9 where the old sweep's word 4 (0x9b in its low byte) is due
     - BENCH PASS
   * - ``pattern_start``
     - BENCH FAIL: pattern word 0 on a WR framed before the ``TRAIN`` write
     - BENCH PASS
   * - ``sweep_end``
     - BENCH FAIL: ``dphy_mdqs_code`` 0x00 at L+2 where the active code 0x2e is due
     - BENCH PASS

The fifteen older runs pass on both RTLs at both steppings. Sign-off's
function checks on main (lock, design, bench, coverage, mutants) passed at
both levels; coverage by the design's own bench is 99.3% of lines and
98.9% of branches in the partition. Among the survivors of the mutant draw
three sit in the new logic: a bit of the failing flags of a dropped burst
(``ldb_compare``, which only ``train_drop`` exercises, a run outside
sign-off's twelve; it was not run against that mutant) and the reset of the
dropped-burst delay in ``ldb_read_path`` at both levels.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - result
   * - synthesis to global route
     - 16:56 to 17:06; global route with no overflow
   * - detailed route
     - 85 min, seven passes, 1,164 violations left, 1,225 of them in the
       block's north-west corner (x 0 to 20 um, y 110 to 130 um) on M2 to M4,
       among the DRAM side's stored codes and their clock gates
   * - routed, before the ECO
     - setup +5.8 ps, hold -13.2 ps, 159 pins over 160 ps; 3,018.8 um2 of
       cells, utilization 56.3% by our floorplan check
   * - ECO round 1
     - 382 nets changed, 743 to route; DRT-1231 on one lane net, routed
       again from the first pass; 525 routing violations after ten passes;
       setup -21.3 ps (TNS -141.7 ps), hold -1.0 ps, 34 pins over 160 ps;
       117 min into the stage
   * - ECO round 2
     - 93 nets changed, 493 to route; the route stalled at 1,529 and 1,522
       violations in its sixth and seventh passes (round 1 stood at 855 after
       its fifth), and the run was stopped there at 21:51 UTC

The long route is not a matter of the placer's target. A second clone of
f2465dd with the partition's ``PLACE_DENSITY`` at 0.60 instead of 0.66, run
beside R24 and stopped in its detailed route, placed exactly as R24 and gave
the same violation counts in the first two passes (11,101 and 3,888): at both
settings global placement reports that the target is too low for the free
area and places at a uniform 0.72. The logic strip west of the SRAMs has no
room to spread, so the corner's congestion comes with the partition's
utilization (56.3% by our floorplan check after routing).

What the north-west corner holds, read on the routed database before the
ECO (``5_3_fillcell.odb``, x below 20 um, y above 110 um): 469 cells of the
rank settings (the DRAM side's stored codes and their 14 clock gates in the
corner), 678 of the training block, among them the pattern generator with
the new 32-bit sweep seed, and the write path's alignment stage, which feeds
the north pins. 224 of the partition's 1,083 hold cells (``HB4xp67``) stand
there, most of them on scan-in pins of the write path's alignment registers
and the pattern generator's words, so shift-mode hold repair crowds the same
corner that the router cannot finish. The ECO's first round left its 525
violations in the same corner, again among the stored codes' clock nets and
the supply rails. A remedy has not been tried: scan order, or room for these
units elsewhere in the strip, are the candidates.
