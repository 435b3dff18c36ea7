R8: partition through clock tree and global route
=================================================

The partition was taken through spare insertion, clock-tree synthesis at the
slow and fast corners and global routing, on the RTL with the FIFO slip fix.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - result
     - cause and fix
   * - R8a
     - global placement
     - RSZ-3006 on ``scan_en``
     - the B0 hook registers (``last_read_*``, the read path's rank tags),
       which the floorplan's dead-logic removal had deleted, were kept by
       dont_touch; releasing it after the floorplan cleared the error
   * - R8b
     - clock tree
     - SRAM clocks only 32 and 35 ps ahead of the 302 ps mean
     - the buffer beside each SRAM is now chosen from measured arrivals in
       two rounds
   * - R8c
     - clock tree
     - RSZ-0060 after 4,067 hold buffers, hold -32.3 ps at 2,997 endpoints
     - scan chains ordered by location hop between gated and free clock
       branches that arrive about 80 ps apart at the fast corner; the flow
       now leaves the shift-mode hold at scan inputs out of its repair
       (``set_false_path -hold -to */SI`` in the flow's own hook only), so
       sign-off will show it
   * - R8d
     - detailed placement
     - WNS +13.5 ps, 18,555 cells, 2,690 um2, 55.0%
     - spares: 1.29% of cell area, farthest logic cell 12.3 um from a group
   * - R8e
     - clock tree
     - setup +10.8 ps, hold +15.0 ps, 1,330 hold buffers
     - cell area 2,969.5 um2, 60.7% of the core less the SRAMs; SRAMs clocked
       60.8 and 60.7 ps ahead of the registers at SS, 43.5 ps at FF; clk
       insertion 280 to 372 ps at SS (skew 91 ps)
   * - R8f
     - global route
     - overflow 0, 159.0 mm of wire, WNS +9.98 ps, TNS 0, hold +15.1 ps
     - no antenna violation (the kit's LEF carries no antenna rules)

Detailed routing had 2,931 violations at 60% of its first pass when this
record was written, and its result, the GDS and the whole sign-off run are
not in it.

Found on the way: the utilization after the clock tree (60.7%) is over the
56% target, because of the tree and hold buffers; the chains need ordering by
clock leaf, or the gated branches need balancing, before shift-mode hold can
pass; and sign-off's crossing check does not accept the FIFO's read register,
which loads at a fixed time and is checked against the synchronized count
afterwards, as a qualified crossing. The read enable has to follow from the
synchronized count for that, which is an RTL change.
