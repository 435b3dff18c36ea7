R5: first bench runs and mutants
================================

The first run of ``ldb_core_tb`` on the complete RTL failed all twelve runs.
Every window came out one cycle late, for example a WR frame ending in cycle
383 with WL 12 and rank delay 2 gave ``dphy_wdata`` beats in 405 to 408
instead of 404 to 407. The command pipe launched each ``ctl_*_start`` and rank
select one cycle after the cycle at which the partition samples it. With the
pipe one cycle earlier, ``signoff run signoff/ldb_core.toml --only
lock,design,bench`` passed 12 of 12 runs::

    PASS  bench        27 of 27 items passed, 58 s
    figures: bench_cycles=2906 bench_write_bits_per_cycle=48 bench_read_bits_per_cycle=48

The same runs showed that a rank delay written while a burst of that rank was
in flight could change the burst. The partitions apply the delay when the
window opens, so the interface now says that such a word is written only while
its rank is idle.

Mutants, before and after stronger tests (codes in both polarities, a warm
reset after a finished sweep, MPR reads during the analysis, 22 more
one-dimensional sweeps with runs on segment boundaries):

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - first
     - now
     - bar
   * - ``ldb_core``
     - all
     - 24/30
     - 25/30
     - 26
   * - ``ldb_core``
     - control
     - 17/20
     - 17/20
     - 14
   * - ``ldb_nibble``
     - all
     - 26/30
     - 28/30
     - 26
   * - ``ldb_nibble``
     - control
     - 16/20
     - 17/20
     - 14

The top still misses its bar by one. Its survivors are listed with their
causes in the README's open items.
