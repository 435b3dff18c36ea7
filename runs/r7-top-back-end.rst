R7: first clock tree and routing attempts at the top
====================================================

These runs took the top through its clock tree and global routing against
stand-in partition views, written from a scratch clock-tree database of the
partition, because the partition's final views did not exist yet. None of
the figures is a sign-off figure, and the partition views they rest on are
not the final ones.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - result
   * - R7a
     - clock tree, failed
     - -3,927
     - -2,230
     -
     - the placed-stage view gave the partition's clock pin 2,959 ps of
       tree delay; the tree added 177 delay buffers and hold repair ran out
       of buffers (RSZ-0060)
   * - R7b
     - detailed routing, stopped in its fourth pass
     - +1.7
     - +9.5
     - 0
     - 3,128 routing violations left at 50% of the fourth pass; the first two
       passes took 32 and 36 minutes at 4 threads (9.9 GB)
   * - R7c
     - global route
     - -104
     - -234
     - 0
     - the 150 um clock net to ``u_nibble_0`` and ``u_nibble_1`` was routed on
       M2/M3, so their clock arrived at 501 ps at the fast corner instead of
       228 ps
   * - R7d
     - global route
     - +7.0
     - -45.1
     - 0
     - a BUFx12f beside each partition's clock pin keeps the long nets on
       M5/M6, but the partitions' clocks still spread by about 70 ps, and
       hold repair cannot fix ``ctl_`` nets that feed all six partitions

What we took from them: the top's tree must be built against partition views
with propagated clocks, and the partitions' clock pins need buffers that the
tree itself balances, not buffers added after it. The port registers were
moved to the leaf nearest the mean arrival, which brought the worst of them
from 47.4 ps to within 5 ps of the mean at the slow corner. The supply pins
of hold buffers were left unconnected after routing (3,040 pins in the grid
check), so a post-global-route hook now joins them.
