R25: the seed slots and a partition clock tree of BUFx8
======================================================

R25 lays out main with every mend since R22: the training mends of commit
19244af, the 10 um channels of commit cea0d7b, and the seed slots of commits
ab26526 and 263e231, with which a sweep's first pattern write restarts the
pattern from its own sweep's seed. It is one ``make -j3 NUM_CORES=12
signoff`` from a clean clone of commit bc8eb04 into an empty build folder,
started at 23:40 UTC. Later commits change only documents and the bench's
list of known misses.

The seed slots
--------------

The partition keeps five 32-bit slots for the seed (``ldb_pattern_gen``),
kept by a new input ``ctl_seed_keep``. With the builder's own tree the slots
would have taken the partition to 58.1% by our floorplan check at global
route (3,113.6 um2 of cells), over our 57% bound and the requirement's 56%.

The test before and after the mend: the directed run ``pattern_seed`` fails
on the RTL of 20f3197 (47 of its 89 checked writes in nibble 0; the first,
``dphy_wdata bc68c1dd in cycles 812 to 815, expected bc68c18e``) and passes
on main's RTL at A0 and at B0, with the 21 other runs and ``random`` at seed
7. ``pattern_order`` fails on both RTLs; its input is ruled out by the
interface since commit df4a1e1 and it stays outside CI. Sign-off's lock,
design, bench, coverage and mutant checks pass on main's sources at both
levels (partition coverage 99.4% of lines and 98.9% of branches); no mutant
of the seed slots survives.

Why R24's route did not converge
--------------------------------

Read on R24's routed partition (``5_3_fillcell.odb``), 1,000 of the 1,164
violations that its route left lay in one 8 um square (x 8 to 16 um, y 112
to 120 um) of 71 um2 of cells, among them 31 ``BUFx24``. The clock tree
builder had chosen ``BUFx24`` as its only buffer (``CTS-0050``, ``CTS-0051``)
and gave every code gate of ``ldb_rank_settings``, which clocks eight
registers, two of them. Across the partition the ``BUFx24`` came to about
360 cells and 157 um2, 5% of its cell area.

Three placements of main's RTL were taken to global route side by side,
differing only in the tree's buffers:

.. list-table::
   :header-rows: 1

   * - buffers
     - cells at global route
     - utilization (our check)
     - hold buffers after the tree
     - insertion at SS (mean)
   * - builder's choice (``BUFx24``)
     - 3,113.6 um2
     - 58.1%
     - 580
     - 283.5 ps
   * - ``BUFx4``, ``BUFx8``, ``BUFx12f``
     - 2,939.5 um2 (at the tree)
     -
     - 468
     -
   * - ``BUFx8``
     - 2,962.1 um2
     - 55.3%
     - 393
     - 276.0 ps

``BUFx8`` alone is taken (commit ebe1276). With it no leaf net of the code
gates' tree brought an SRAM clock within 10 ps of 50 ps ahead of the
registers (the nearest were 22 and 29 ps late), so the SRAM clock search
now also measures the tree's inner nets and, for nets that come early, a
``BUFx4`` in place of the ``BUFx6f``. In R25 both SRAMs are clocked from the
register tree's root net through a ``BUFx4``: 243.2 and 254.7 ps against a
wanted 244.1 ps, with a 64.9 ps edge at the pin.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - result
   * - synthesis to global route
     - 23:40 to 23:57; no overflow; worst slack +21.0 ps on estimated
       wires; 2,961.1 um2 of cells, 55.2% by our floorplan check
   * - detailed route
     - violations after each pass: 7,687, 1,354, 1,078, 50, 18, 18
       (R24: 11,101, 3,888 and 1,164 after the seventh)
   * - routed, before the ECO
     - setup +15.2 ps, hold +4.5 ps, 16 pins over 160 ps; 00:10 UTC
   * - ECO round 1
     - 0 routing violations after its route; setup +3.4 ps, hold -0.9 ps,
       one pin over 160 ps
   * - ECO round 2
     - 11 nets changed, 68 routed with no violation; setup +1.7 ps, hold
       +6.1 ps, no pin over; round 3 not needed. The stage took 20 minutes
       (R24: 117 minutes for its first round alone)
   * - sign-off under ``--release``
     - 28 checks passed; ``record`` failed on cell area (2,930 against
       R22's 3,003.7 um2), power (14.835 against 15.967 mW), synthesized
       cells (18,773 against 18,122), timed endpoints (15,563 against
       14,873) and wire length (130,422 against 134,400 um)

The partition's sign-off figures: setup +7.1 ps at SS, hold +24.6 ps at SS
and +6.1 ps at FF, cell area 2,930.0 um2, power 14.84 mW, static IR drop
0.21%, clock edges 38.7 ps at the registers, no DRC. Our clock-tree check on
the final database and SPEF: the SRAM clocks stand 47.5 ps (DRAM map) and
45.0 ps (host map) ahead of the registers' mean of 275.7 ps at SS (R22: 37.7
and 37.4 ps).

The B0 partition
----------------

The make run redid the B0 metal change on the new A0 partition with the
script of bc8eb04. Its sign-off failed ``electrical`` with 32 pins over
160 ps at SS (worst ``spare_dqs_3_nor2/B``, 185.5 ps), besides ``frozen``,
``rebuilt`` and ``record``, which follow from a new A0. Both clusters had
taken the reset from the first level of its buffer tree, whose net runs 56
um north of the south cluster, and the wire from the first MPR stage's QN to
the south cluster took that net from 109.0 to 165.0 ps. Commit 9ebe741 takes
the reset from the nearest copy at any depth of the tree and the MPR stage
through A0's inverter and a spare inverter of the cluster.

That script was run outside ``make`` on R25's A0 database, at three threads
instead of twelve, followed by the final report, the GDS, the four views
and the frozen table (commit e64ca3a):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - result
   * - the metal change
     - 28 spares used, 55 nets routed with no violation; setup +2.8 ps,
       hold +9.8 ps, no pin over 160 ps; layers below M1 and every
       instance's place kept, as sign-off's ``frozen`` check found
   * - sign-off under ``--release``
     - 30 checks passed, ``rebuilt``, ``frozen`` and ``electrical`` among
       them; ``record`` failed on R22's figures
   * - our B0 checks
     - layers below M1 unchanged, 0 of 37,483 instances added, changed or
       moved, the spare rule kept; ``check-cases-b0`` rejected its three bad
       inputs and passed the legal use of the south cluster

Top
---

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - result
   * - global route, after repair
     - setup -26.6 ps on the estimate
   * - detailed route
     - violations after each pass: 2,097, 289, 142, 0
   * - routed, before the ECO
     - setup +17.7 ps, hold -3.2 ps, 22 pins over 160 ps
   * - ECO rounds 1 to 3
     - 205, 36 and 4 nets changed; setup +17.7 ps, hold +6.2 ps, 5 pins
       over 160 ps; 33 minutes
   * - wire stage
     - five ``BUFx2`` put on long ``ctl_`` wires, then one pin over:
       ``eco_wire_buffer_2/A`` at 168.9 ps at SS. Its wire runs from
       ``ctl_repeater_1_u_nibble_2_ctl_cw_data_4_`` (x = 104.8 um) to the
       next repeater (x = 185.8 um) across ``u_nibble_1``, so the halfway
       point lies inside the partition and the legalizer put the buffer in
       the next channel (x = 180.0 um), beside its load
   * - partition clocks
     - the stage moved ``u_nibble_0`` by 14.2 ps; after it the partitions'
       registers stand +22.8 to +41.7 ps from the top's mean at SS and
       -17.4 to -41.1 ps at FF. Between SS and FF the offsets differ by 40
       to 73 ps (R22: about 34 ps), so no single delay puts every partition
       within 25 ps at both corners
   * - sign-off under ``--release``
     - 27 checks passed; failed ``electrical`` (the one pin above),
       ``levels`` (the partition's own report fails on its record) and
       ``record`` (cell area 1,397.5 against 1,278.9 um2, power, synthesized
       cells, timed endpoints, wire length)

The top's sign-off figures: setup +17.7 ps at SS, hold +23.0 ps at SS and
+6.2 ps at FF, cell area 1,397.5 um2, power 94.6 mW, static IR drop 2.10%.
Our floorplan check on the final top measures the channels at 9.592 um
after the column and 9.990 um between partitions, and passes with the chain
rule of commit cad432f (the run's own copy of the check, older, failed
chains 1 and 2). Our clock-tree check fails on the partition offsets above
(five of twelve figures outside 25 ps).

Records and release sign-off of the partitions
----------------------------------------------

``make record-ldb_nibble`` on R25's final partition and ``signoff run
signoff/ldb_nibble_b0.toml --record`` on the mended B0 partition renewed
their rows of runs/signoff.csv (commit abab8d5). ``signoff run --release``
on the same databases then gave::

  SIGNOFF PASS ldb_nibble: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ldb_nibble_b0: 31 passed; not applicable: antenna, levels, faults

The flow's other own checks on the final databases, from the run: reset,
SLVT share (partition 0.39%, top 1.99%), cell counts, spares of both levels,
scan shift of both levels, the partition's clock tree, the views' check on
all six views, and flat timing (setup +11.4 ps at SS, hold +23.0 ps at SS
and +6.1 ps at FF, no net unannotated) passed. The run was stopped after
flat timing and its bad inputs, in its second B0 sign-off, which read the
B0 partition that commit 9ebe741 replaces; the hand-off views were not
written.

What is open after R25
----------------------

- The top's one pin over 160 ps: a halfway buffer cannot stand halfway over
  a partition. Timed on the run's final wires with the first repeater
  swapped, a ``BUFx16f`` gives 164.9 ps and a ``BUFx24`` 161.9 ps (against
  168.9 ps with the ``BUFx12f``), so the wire itself must change: upper
  layers for the segment, or more M6 tracks for the ``ctl_`` segments.
- The partition clocks at the top: the spread between SS and FF grew by
  about 30 ps since R22, and its cause is not yet found.
- The top's records in runs/signoff.csv, still R22's.
- The B0 levels in one ``make`` run at twelve threads.
