R28: the critical ctl_ copies on wide wires, and swaps on the final wires
=========================================================================

R28 lays out main again from committed files into an empty build folder
(the machine's build cache was empty at the start of the run). The RTL,
the constraints and the partition's flow are R25's to R27's; the top
changes from its route stage on:

- ``flow/ldb_core/route_pre.tcl`` (commit 63efbdc), the route stage's
  ``PRE_GLOBAL_ROUTE_TCL``: the ``ctl_`` copies with the least setup slack
  at their partition's pin on the tree stage's database get the rule
  ``ldb_wide`` (M6 and M7 at 0.16 um) on every segment, before global
  routing and its repair;
- the wire stage (commit 3b23841) ends, after its route and extraction,
  with threshold swaps alone for a partition branch still outside 20 ps.

The partition
-------------

``make -j2 NUM_CORES=12`` from 06:25 UTC: route violations 7,687, 1,354,
1,078 and 50 in the first passes, ECO rounds of 223 and 11 changed nets, as R27's (54 minutes for the ECO stage).
``signoff run signoff/ldb_nibble.toml --release`` (three threads, 09:16 to
10:17 UTC) gave::

  SIGNOFF PASS ldb_nibble: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +7.1 ps, hold +6.1 ps, 2,930 um2 of cells and 14.835 mW, the
figures of its row in runs/signoff.csv. The B0 partition came out of
``make b0-nibble`` and the frozen table that ``make`` writes from it
equals the committed one; ``signoff run signoff/ldb_nibble_b0.toml
--release`` (10:18 to 11:10 UTC) gave::

  SIGNOFF PASS ldb_nibble_b0: 31 passed; not applicable: antenna, levels, faults

The top up to global routing
----------------------------

Synthesis to the tree stage gave R27's figures: the partitions +3.6 to
+11.4 ps (SS) and -3.0 to -10.1 ps (FF) from the top's mean on placement
estimates, 915 ``ctl_`` repeaters.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - trial of the route stage
     - result
   * - every ``ctl_`` net wide (1,220 nets; commits 3b23841 and 0542e65)
     - global routing disabled the rule on 130 nets (``GRT-0273``) to reduce
       congestion and ran a second round of overflow iterations; stopped
       after 13 minutes. R21's trial of the same had stopped the same way.
       Over ``u_nibble_0`` only M6 runs east to west, and the bus alone has
       some 300 copies there.
   * - the copies into ``u_nibble_4`` and ``u_nibble_5`` wide (649 nets;
       commit f0542b7)
     - a second round of overflow iterations, the rule disabled on one net;
       stopped after 16 minutes.
   * - the copies under 120 ps of setup slack on the tree stage's
       database, at most 40 (commit 63efbdc)
     - ten copies, 57 nets: ``ctl_mpr_rd`` into ``u_nibble_5`` (+36.3 ps)
       and ``u_nibble_4`` (+46.3 ps), then eight at +93.3 to +117.4 ps
       (``ctl_cw_data``, ``ctl_mpr_addr[11]``, ``ctl_cw_addr`` into
       ``u_nibble_5``, ``ctl_mpr_rd`` into ``u_nibble_3``). Global routing
       converged with no overflow in 2 min 28 s; repair put 296 buffers on
       173 nets for slew (R27: 297) and left setup at -49.5 ps on
       global routing's estimate, at ``u_nibble_5/ctl_mpr_rd`` (R27:
       -139.9 ps), with 1,763 hold buffers (R27: 1,765).

Routing and the ECO stage
-------------------------

Detailed routing: violations 2,280, 292, 188 and 0 after its passes
(R27: 2,009, 267, 102, 1, 0), about 50 minutes at twelve threads beside a
sign-off run of three.

On the routed database, before the ECO stage's changes, its report reads
setup -6.9 ps (R27: -95.6 ps), hold -1.5 ps and 19 slew violations. The
top registers' mean stood at 729.5 / 469.2 ps (SS / FF). The stage put 7
of the 8 column pads in R (mean 770.7 / 482.1 ps) and then predicted the
partition branches, on routed wires, at:

.. list-table::
   :header-rows: 1

   * - partition
     - before (SS / FF, ps)
     - after its steps (SS / FF, ps)
     - steps
   * - ``u_nibble_0``
     - -98.1 / -83.3
     - +17.7 / -19.3
     - 6 buffers, 6 swaps
   * - ``u_nibble_1``
     - -67.4 / -61.5
     - +12.4 / -13.9
     - 5 buffers
   * - ``u_nibble_2``
     - -51.8 / -40.3
     - +7.9 / -7.1
     - 3 buffers, 1 swap
   * - ``u_nibble_3``
     - -75.3 / -57.3
     - +6.2 / -8.6
     - 5 buffers, 4 swaps
   * - ``u_nibble_4``
     - -79.8 / -62.6
     - +13.9 / -14.9
     - 4 buffers, 2 swaps
   * - ``u_nibble_5``
     - -83.9 / -59.9
     - +2.8 / -9.3
     - 5 buffers, 1 swap

(the "before" figures are against the mean after the column's pads). Its
first repair round changed 269 nets and routed 334.

After the first round, on its routed and extracted wires, the stage read
setup +11.9 ps, hold +2.8 ps and 8 slew violations; its second round
changed 36 nets and was routing 119 when this record was written.

What this record does not hold
------------------------------

Not on record from R28: the rest of the top's ECO stage, its wire stage
(with the threshold swaps of commit 3b23841), the final report, GDS and
views, the clock report and the edges on the final database, the B0 top,
the sign-off of either top, their rows of runs/signoff.csv,
``make check-cases-signoff`` and the same case against the flow before
commit c2a6c81 (a copy of that Makefile that takes the case's folder of
configurations and ``--only`` was prepared outside the tree and not run),
and ``make signoff``. The partition clocks above are the ECO stage's
predictions on routed wires, not a clock report.
