Laufwerk-DB design review
=========================

The architecture went through three independent reviews before any design
work. Each had only the requirements and the architecture as then written,
hunted one kind of failure (ordinary operation, limits and mode changes,
budgets) and reported only faults shown with a concrete case. Findings shown
in more than one review were merged. *Laufwerk-DB core specification* carries
every fix below. A covering test or run that does not exist yet is marked as
planned.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 31 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Reads to ranks 0 and 1 one cycle apart. The second select switches the
       only active set while the first read is still inside, so it leaves
       with rank 1's delay and codes. Writes fail alike.
     - high
     - Separate DRAM-side and host-side active sets, each loaded for its own
       window in the gap cycle, and the rank delay taken from a rank tag.
     - ``rank_switch``, unequal rank delays and codes
   * - 2
     - Changing rank on every burst needs an idle cycle each time, which
       caps throughput at 46.1 Gb/s against 57.6 Gb/s.
     - medium
     - Throughput over seamless same-rank streams to all six nibbles, at
       least 48 data bits per cycle. Rank switches checked apart.
     - ``workload`` figures against the top's goals, ``rank_switch``
   * - 3
     - A B0 slip flag built from the raw Gray pointers needs about 30 gates
       with XORs, against about 12 gates and spares without an XOR.
     - high
     - A0 reports a live slip bit per FIFO. B0 adds only the OR, the sticky
       flop and the clear on read.
     - ``slip`` on A0 (live bit); on B0 (sticky, cleared on read) planned
   * - 4
     - A last-read rank loaded at command time is overwritten by the next
       read before the first one's host window, so B0's compare never fires.
     - high
     - A0 loads the rank and last data cycle of a read at its host-side
       window, beside the host DQS logic.
     - ``rank_switch`` on B0, reads to two ranks one cycle apart (planned)
   * - 5
     - On a 24 µm grid one or two groups lie within 20 µm of the host DQS
       logic, the change needs four, and each used group opens a hole.
     - medium
     - A 20 µm grid plus dedicated clusters (four groups at the host DQS
       logic, three at the status word), from which alone B0 draws.
     - spare script on A0 and on B0 (planned)
   * - 6
     - A DRAM strobe that stops between bursts lets a free-running pointer
       drift, and after a three-cycle gap an entry is read while written.
     - high
     - FIFOs framed by bursts with a valid, the pointer restarting after a
       gap, and a fixed-time read qualified by the synchronized pointer.
     - ``strobe``, ``strobe_reset``, ``chip_reset``
   * - 7
     - A register behind a gate whose enable is low in reset is never reset,
       so rank codes are unknown after power-up.
     - medium
     - ``ldb_clock_gate`` forces its clock on while its domain's reset is
       asserted.
     - four-state reset simulation with every enable low, ``chip_reset``
   * - 8
     - Counting the SRAMs, as signoff's ``utilisation_pct`` does, the
       62 x 125 µm nibble is at about 74% against 56%.
     - not adopted
     - None. The 56% includes spares and is tied to die cost, so we exclude
       the SRAM footprints, which gives the smaller die.
     - utilization in our floorplan check; signoff's figure in the README
       (planned, needs a whole run)
   * - 9
     - Scan, tree and repair add 8 to 24% to the synthesized area, and the
       SRAM's 50 ps input hold would take over 1,000 delay cells.
     - medium
     - Trial floorplan at synthesis plus 15%, outline from the first full
       pass, and the SRAMs clocked about 50 ps early.
     - cell and area counts in the run table; signoff hold at FF (planned)
   * - 10
     - ``rst_n`` to the last nibble's 2,000 flops in one cycle takes about
       855 to 905 ps at SS against 833 ps.
     - medium
     - Registered again at each nibble's west edge and distributed through
       one more stage, two cycles stated in the specification.
     - ``chip_reset``, access in the first cycle after reset
   * - 11
     - With one source point per bump, the top's drop was estimated at about
       2.7% at 1.6 W/mm² against a 2.0% share.
     - medium
     - Shares of 0.5% for the nibble and 2.5% for the top, each bump given
       to signoff as several points across its pad.
     - signoff ``ir`` at both levels (planned)

Second review
-------------

The retiming FIFOs, the strobes and the resets were reviewed again in the same
way, with the PHY's launch timing and the reset cases worked through cycle by
cycle. The covering runs that are not in sign-off's bench list run in CI as
directed runs, in a bench build that binds a check of the Gray write pointer
into every retiming FIFO.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 31 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 2.1
     - The PHY launches a beat up to 330 ps after its launching edge, and a
       strobe may stop right after the edge that captures a burst's last beat.
       A FIFO that needs one more edge to store that beat loses it.
     - high
     - Already handled. Every valid beat is written into its entry on its own
       capture edge. The interface now states the launch window and that the
       strobe may stop after the last capture edge.
     - ``stream_end``, and every run with beats launched 0 to 330 ps after
       the edge
   * - 2.2
     - A write count that restarts after a gap changes several bits of its
       Gray code at once (0110 to 0001), so the synchronizer can show a count
       that was never written. A burst whose strobe comes a cycle late after
       such a restart could then be read as the previous burst's data.
     - high
     - Fixed. The write count runs on across gaps and resets, and the core
       side realigns its read count while no window is near. A late burst is
       read correctly or reported as a slip. Before the fix, the pointer
       check failed in every bench run but ``workload``.
     - ``late_restart``, Gray pointer check in every retiming FIFO
   * - 2.3
     - A reset in mid-burst, after which the strobe gives two more edges and
       stops, or a strobe that runs on through the reset's release, leaves the
       FIFO's pointers apart. Power-up with idle strobes never resets the
       strobe side.
     - medium
     - Already handled. The directed run passed on the earlier FIFO, whose
       write side restarted on the interface's two preamble edges. The fix
       of 2.2 then removed the strobe-side reset altogether, so no strobe
       edge is needed, and the interface states the realignment rule (a
       window that opens at least 12 cycles after the previous burst's last
       data cycle is read correctly).
     - ``reset_strobe`` (chip and strobe-domain resets at every cycle of a
       burst, strobes running through the release, power-up from random
       register values)
   * - 2.4
     - One broadcast rank select against rank delays that differ between
       partitions.
     - does not apply
     - None. Rank delays are global control words, so every partition has
       the same delay for a rank and one select timed with it fits all.
     - ``rank_switch`` checks the codes of every partition in the gap cycle
       of switches at the minimum gap, with unequal rank delays
   * - 2.5
     - Registers that only B0 reads (rank and end of the last read at its
       host-side window) have no load in A0, so synthesis can remove them and
       B0 would need new flops.
     - medium
     - Already handled in the RTL, where these registers and the status
       word's spare tie cell carry a keep attribute.
     - ``scripts/check_b0_keep.tcl`` on the placed and final partition: the
       three registers present and within 20 um of the DQS enable register,
       the tie cell present with its load

Review of the first full pass
-----------------------------

The first build of both levels to GDS (R13) was reviewed against its run
records, its sign-off reports and the routed databases. Each case below is a
miss or an anomaly that R13 shows, traced back to its cause. Figures are at SS
unless another corner is named. A fix that has not been through a run yet is
marked as planned for R14.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 31 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 3.1
     - No script placed the channel repeaters of the plan, so each broadcast
       ``ctl_`` net was driven from the column by one small buffer over some
       350 µm. Setup into ``u_nibble_4`` read -268.5 ps at global routing,
       -39.4 ps in sign-off and -244.6 ps flat. Flat, the rank-select legs
       into ``u_nibble_3`` to ``u_nibble_5`` missed by up to 63.2 ps.
     - high
     - One repeater on every ``ctl_`` net in each channel, beside the next
       partition's ``ctl_`` pins and sized for its segment, with the wires on
       M6 and M7. Every partition then sees its ``ctl_`` inputs well inside
       the 450 ps that its constraints assume, and the rank select keeps its
       two cycles.
     - the top's sign-off ``slack``: -31.6 ps at one endpoint, the
       ``ctl_rd_rank`` copy into ``u_nibble_5``, against views that now take
       setup at a 100 ps edge; the first segment's edge from the column's
       inverters is over the slew limit; open (R14). With BUFx12f
       repeaters that repair may size, global routing against R14's views
       read +0.3 ps (R15, side folder); against R15's partition views
       -57.3 ps, since the partition's HB4xp67 hold buffers at its ``ctl_``
       pins grew their setup arcs by up to 40 ps; open (R15)
   * - 3.2
     - The top's clock tree was built by the stock clustering. It spread the
       top's registers over 210 ps (insertion 574 to 784 ps) and clocked the
       partitions' registers 13 to 97 ps ahead of the top's mean. Twelve
       spare flops saw a clock slew of 178.9 ps at TT against 60 ps.
     - high
     - A designed trunk from the ``clk`` pin on the west edge, with branches
       matched to each partition's ``clk`` pin (allowing for the insertion
       delay in the partition's view) and to the column. Our clock report
       holds every partition's registers within 25 ps of the top's mean.
     - sign-off ``clocks`` at the top passes; our clock report after
       routing: -0.4 to +21.6 ps at SS, -6.4 to -35.6 ps at FF, top skew
       130.8 ps; ``u_nibble_0`` at FF open (R14)
   * - 3.3
     - Flat timing and the top's sign-off run disagree on the same path
       (``ctl_cw_data[32]`` into ``u_nibble_4``), at -244.6 ps against
       -39.4 ps. The flat run also left 2,266 drivers not fully annotated
       (the tree's dummy loads ``clkload*`` among them), so it failed and its
       figures are estimates.
     - high
     - The same boundary paths are compared stage by stage in both runs to
       find which figure is wrong, and its script is fixed. Every net with a
       load is annotated, and a driver without a load is listed by name
       instead of counted as unannotated. The check prints flat and level
       figures side by side for the ``ctl_`` legs into each partition and the
       partitions' outputs.
     - ``make flat-timing`` in both modes at SS and FF: every loaded net
       annotated, boundary paths within 9 to 30 ps of the views (the views
       the more pessimistic), setup -24.0 ps (the partition's MPR path) and
       hold -17.4 ps (the top's spare flops) open; its bad-input cases (R14)
   * - 3.4
     - Both SRAMs' read-data pin fields, one M4 track a pin, met in one 6 µm
       band at the maps' junction. The partition kept 28 routing violations
       after seven passes (5 shorts, and 4 M4.S.1 in sign-off's deck), in
       that band and at a VDD via stack on the M5 strap at x = 33.9 µm above
       the DRAM map. Global routing showed no overflow at either place.
     - high
     - A gap of 16 rows between the maps with no cells in it, half placement
       density beside both read fields, and an M5 strap pitch of 5.04 µm,
       which puts a strap pair at the east ends of the rows beside the maps.
     - sign-off ``routing``, ``lvs`` and ``drc`` of the partition: no
       violation, no short, no deck marker (R14); R15 keeps one short at a
       read-data pin of the DRAM map (``macro_data[229]``), open
   * - 3.5
     - Static drop reached 0.63% on VSS (0.52% on VDD) against the
       partition's 0.5% share, at a clock delay buffer at the east end of the
       rows beside the DRAM map, 4 µm past the last strap. The strap in the
       maps' halo had no rails under it.
     - medium
     - The strap pitch of row 3.4, which puts a strap pair at the east end
       of those rows.
     - sign-off ``ir`` of the partition: 0.31% VDD, 0.40% VSS (R14); R15
       reads 0.544% on VDD at a leaf clock buffer of its new tree, open
   * - 3.6
     - After routing, setup missed by 25.1 ps at 6 MPR read-word endpoints,
       behind a select of 150 loads driven from one flop through a chain of
       three BUFx5. Hold missed by 27.5 ps at FF at 49 scan inputs, which the
       flow had repaired with 5 ps of margin on placement estimates. Slew
       missed at 60 pins, and four scan ports had no buffer.
     - high
     - A setup margin of 20 ps, a hold margin of 15 ps at scan inputs, and
       clock wires estimated as M3. On R13's routed partition an M3 estimate
       put the registers' mean clock arrival within 1 ps of the extracted
       one, where M5 put it 11 ps early. The ECO stage on extracted
       parasitics joins the chain (3.7).
     - sign-off ``slack`` and ``electrical`` of the partition: hold -14.4 ps
       at FF at 6 scan inputs and slew at 15 pins, but setup still -24.0 ps
       on the same MPR path, which global routing had left at +22.1 ps; open
       (R14). After the ECO stage (3.7) setup and slew are met in sign-off,
       and hold misses by 4.2 ps at FF on the ``ctl_mpr_rd`` input path,
       open (R15)
   * - 3.7
     - The timing ECO stage is not in the chain to GDS. After its repairs on
       R13's extracted wires and a full reroute, hold came to +4.2 ps and
       routing to 2 violations, but setup fell back to -26.8 ps (TNS
       -141.0 ps, against -25.1 and -68.6 ps before).
     - high
     - The stage reroutes only the nets that it changed, repairs once more on
       the new wires, and then joins the chain between routing and the final
       stage at both levels.
     - ``make eco-nibble``: extraction moved to a session of its own, since
       OpenRCX rewrote the kept wires; neither round finished in time, so the
       stage is still outside the chain; open (R14). In the chain at both
       levels since R15, with margins of 5 and 6 ps: on the partition two
       rounds took setup from -13.2 ps to met and slew from 21 pins to none
       in sign-off (R15)
   * - 3.8
     - The SRAM clocks came out 78.0 and 84.7 ps ahead of the registers after
       routing, against 50 ± 15 ps. The clock-tree hook aimed 50 ps ahead of
       ``mean_clock_arrival``, which averages the tree's sinks (a clock gate
       standing for the registers behind it) and read 26 ps earlier than the
       registers' mean that our clock report and sign-off use.
     - medium
     - The hook computes the registers' mean arrival itself.
     - our clock report on the partition: 44.0 ps (host map) and 25.3 ps
       (DRAM map) ahead at SS, the latter open (R14); 44.9 and 49.9 ps
       (R15)
   * - 3.9
     - The top's own scan chain runs into ``u_nibble_0/scan_in[0]``, which
       sign-off's [[inserted]] cannot declare since it takes only ports, so
       equivalence and the RTL check stop at that pin. Moved behind
       ``u_nibble_5`` in a trial, the chain read -322.4 ps at global routing,
       because the flow's constraints timed that hop as a functional path.
     - high
     - The chain runs behind ``u_nibble_5`` onto ``scan_out[0]``, which
       [[inserted]] covers. The functional constraints carry a setup false
       path from ``u_nibble_5/scan_out[0]`` to the top's first scan input,
       with its reason.
     - sign-off ``equiv`` and ``rtl`` at the top pass, and our scan-shift
       simulation shifts every chain of the top (R14)
   * - 3.10
     - The top's spares came to 3.59% of its own 1,002.6 µm² of cells, and
       1,209 of its 6,817 logic cells stood beyond 20 µm of a complete group.
       The cells left out are port buffers and repeaters, which the flow adds
       after the groups are placed.
     - medium
     - The cap is read as one for the design, 3% of the whole core's cell
       area, and each level's share is reported beside it. The top gets
       groups of its own in the channels and in the port-buffer rows.
     - our spare check at both levels: 1.55% of the whole core, no logic
       cell beyond 20 µm, farthest 16.1 µm; its bad-input cases (R14)
   * - 3.11
     - ``sts_train_busy`` and ``sts_train_done`` left every partition and
       were loaded by nothing at the top, so only the partition's extra
       bench, which does not count at a release, checked them.
     - low
     - The ports are removed. Each partition keeps its training state in
       status bits 3 (busy) and 4 (done), which the host reads with an MPR
       read, and the training sequencer does not wait for the partitions.
     - the partition's ``training_status`` run through MPR reads, in
       sign-off's coverage and mutant checks (R14)
   * - 3.12
     - The top holds 7,077 cells of its own against the estimate of 12,000,
       and the design 128,775 against 132,000 (``EYE_LANES`` = 4).
     - low
     - None. The counts were estimates, and no logic is added to reach them.
     - our cell-count check, which prints each count against its estimate
       (R13)

Review of R15's databases
-------------------------

R15's routed partition and top were read again against their sign-off
reports and the ECO stage's own timing, each miss traced to its cause on the
database. The fixes are in the ECO stage (``flow/common/eco_edits.tcl``) and
the top's tree scripts; runs/r16-closure.rst has the figures.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 31 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 4.1
     - 154 clock nets of the top shared their driving cell's name. SPEF
       names a net's inner nodes ``NET:N``, which the reader takes for a pin
       of the cell ``NET``, so every such net was read with no wire (a trunk
       hop of 29.4 fF read 2.8 fF), and the top's routed timing read
       -60.0 ps setup and -66.7 ps hold where the wires give -19.8 and
       +12.3 ps. Any run that reads the top's SPEF is touched, which
       accounts for at least part of row 3.1's gap between flat timing and
       the top's own run.
     - high
     - Every net that the tree scripts create is named ``<cell>_net``; the
       ECO stage renames any net that still shares a cell's name before it
       extracts.
     - the ECO stage's note of renamed nets; the reader's annotation report
       (0 partially annotated drivers on the renamed R15 top, R16)
   * - 4.2
     - With the wires read, the routed partitions' registers stood 36.5 to
       67.5 ps ahead of the top's mean at SS: the tree stage balances the
       branches on placement estimates, and the routed column came out some
       120 ps later than estimated, the partitions' clk pins 30 to 60 ps.
     - high
     - The ECO stage pads each partition's branch on the routed wires.
     - our clock report at the top (R16)
   * - 4.3
     - The partition's hold repair put HB4xp67 at 57 of its 58 ``ctl_``
       pins, whose delay at SS stood in every instance's setup arc; the
       top's paths into ``u_nibble_5`` missed setup by 57.3 ps at global
       routing.
     - medium
     - The ECO stage gives each hold cell on a net from an input port the
       fastest HB cell that keeps the hold margin on routed wires.
     - the partition's views and the top's sign-off (R16)
   * - 4.4
     - Hold repair left four ``mpr_addr`` endpoints short, since their delay
       would have gone on a net that sixteen endpoints share.
     - medium
     - A delay cell at the data pin of each endpoint still under the margin.
     - the partition's sign-off (R16)
   * - 4.5
     - One clock leaf drove nine registers 10 to 16 um north of it and four
       33 um south: 87.1 ps of slew at 13 clock pins at TT.
     - medium
     - The ECO stage splits a leaf whose registers reach past 30 um.
     - sign-off ``clocks`` (R16)
   * - 4.6
     - The ECO stage's marker step looked the report's escaped net names up
       unescaped and found none, so the one marked read-data net of the DRAM
       map kept its shorted wires; its register stood 8 um from its pin.
     - medium
     - Marked nets are found by their escaped names, and a cell alone on a
       net with one macro pin moves level with that pin.
     - sign-off ``routing`` and ``lvs`` (R16)
   * - 4.7
     - The VDD drop of 0.544% sits where two BUFx24 of the register tree
       stand one above the other on one rail. Moved apart by the ECO stage,
       the first round read -56.2 ps of setup against -14.8 ps without the
       move, through the rerouted clock nets.
     - medium
     - Open: the grid beside the maps (strap pitch or M3 straps), in a new
       floorplan.
     - planned

Review of R16's databases
-------------------------

R16's final partition and routed top were read again against the
partition's sign-off report and the top's ECO stage, and each miss traced to
its cause on the databases. Each fix was tried on a copy of R16's final
partition with the flow's own timing and grid analysis before it went into
the ECO stage (``flow/common/eco.tcl`` and ``flow/common/eco_edits.tcl``);
runs/r17-closure.rst has the figures of the run that carries them.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 31 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 5.1
     - The top's ECO stage found 54 slew violations at partition output
       pins (``dphy_mdq_code``, ``dphy_deskew``, ``dphy_mdqs_code``,
       ``hphy_vref``), up to 142.7 ps against the views' 100 ps, and 137.7 ps
       at ``dphy_mdq_code[5]`` even with a buffer beside the pin: the
       transition is the partition's own driver into its output pin, which
       the views carry and the top cannot repair.
     - medium
     - The partition's ECO stage holds every output port to 90 ps, under
       the views' 100 ps limit, and each round resizes the drivers of the
       ports that still miss it (row 5.6).
     - the top's ECO stage and sign-off (R17): no slew violation at a
       partition pin
   * - 5.2
     - Row 4.7's VDD drop, 0.544% (3.81 mV) in sign-off, at two BUFx16 or
       BUFx24 of the register tree that stand one above the other on a
       shared rail; the via stack at the M5 strap at x 17.0 um carries the
       pair's current.
     - medium
     - Where two clock buffers with a heavy load share a rail, the ECO
       stage joins that rail to the same net's rails up to four rows away
       with M3 stubs and VIA23, only on tracks whose vias fall between cells
       without M2, three tracks apart. Trial with the flow's grid analysis:
       3.55 to 2.26 mV at the pair, and the placement check passes.
     - sign-off ``ir`` on the partition (R17): VDD 0.339%, VSS 0.373%
   * - 5.3
     - Setup -9.0 ps at SS at two endpoints of eye-analysis lane 2
       (``start8_q[0][3]`` and ``[0][4]``, from ``sweep_host``): their
       capture leaf reaches them at 273 ps against 341 ps at the launch
       register, so the path loses 68 ps of clock; the gated branch of the
       lane clock is balanced coarsely against the registers' tree.
     - medium
     - A delay cell (BUFx2 or HB1 to HB4) on the clock pin of each setup
       endpoint that repair leaves short, when its hold keeps the margin.
       Trial on R16's final database: +6.5 and +10.2 ps.
     - not exercised in R17: the step looks at the endpoints that repair
       leaves short on its own estimate, and repair cleared them all on
       that estimate in every round; the routed rounds closed setup (+5.0
       ps in the partition's sign-off, R17)
   * - 5.4
     - The ECO stage stopped after its second round at -9.0 ps, with the
       round still gaining (-14.8 to -9.0 ps).
     - low
     - Repair rounds repeat up to three, and stop once a round changes
       nothing.
     - the ECO stage's log (R17: the partition met after two rounds, the
       first R17 ECO after three)
   * - 5.5
     - The top's synthesis hash held the hash of the partition's timing
       views, so an ECO of the partition that changed only its timing and
       kept its pins and blockages rebuilt the top from synthesis (about an
       hour to routing at 8 threads, R16).
     - low
     - The top's stages up to routing hash the content of the partition's
       LEF, and its ECO stage the three timing views.
     - make's hash files (R17: after the partition's second ECO, the top
       resumed at its ECO stage with the LEF unchanged to the byte)
   * - 5.6
     - R17's first partition ECO left 78 output ports over the 90 ps of
       row 5.1, up to 219 ps at ``dphy_mdq_code[5]``, each driven by an
       HB3xp67 that hold repair had put up to 27 um from the pin: repair
       mends a slew against the driver pin's own limit (the kit's 320 ps),
       not against a tighter limit at the port.
     - medium
     - Each ECO round resizes the driver of a port that misses the limit to
       the smallest buffer that brings its edge 5 ps under it and keeps the
       port's hold and setup margins (BUFx2 or BUFx3, hold slack 65 ps or
       more).
     - the partition's sign-off and the top's ECO stage (R17)
   * - 5.7
     - The top's sign-off finds one slew of 326.6 ps against 320 ps at SS,
       at the input of ``ctl_repeater_1_u_nibble_5_ctl_train_vref_5_``: an
       INVx4 beside the column drives 35 fF over some 100 um to the first
       repeater of that copy. The inverter's own edge is 123 ps; the rest
       is the wire's RC, which a larger driver does not mend, and repair
       buffers a long wire only when given a maximum wire length. It
       counted the pin in each ECO round and changed nothing.
     - low
     - A stage after the top's ECO puts a buffer halfway along the wire to
       each pin that the ECO leaves over its limit, legalized with every
       other cell held (``flow/ldb_core/eco_wire.tcl``); on R17's top it
       landed at the column's edge and took the pin under the limit.
     - sign-off ``electrical`` on the top (R17)
   * - 5.8
     - After the top's wire stage, our clock report reads ``u_nibble_0``'s
       registers +27.6 ps from the top's mean at SS against 25 ps (+21.5 ps
       on the ECO stage's database). Traced on R17's databases at SS: the
       trunk wire from ``clock_early_u_nibble_0`` to ``clock_early_u_nibble_1``
       came out of the stage's route 6.3 ps faster (33.3 to 27.1 ps), and
       ``clock_early_u_nibble_1`` 1.7 ps faster with it. Every branch behind
       that segment, the column's and ``u_nibble_1`` to ``u_nibble_5``'s,
       moved about 8.1 ps earlier, while ``u_nibble_0``'s branch, which leaves
       the trunk ahead of it, kept its arrival within 2 ps. The wire is not
       one of the nets that the stage touches: the router's repair passes
       (26 markers after the first pass) reworked it. The ECO stage had
       padded the branches against the longer route.
     - low
     - The wire stage measures the partitions' offsets after its route and,
       where one stands more than 20 ps from the mean, runs the ECO stage's
       branch padding at 20 ps and routes the changed nets. Trial on R17's
       top: ``u_nibble_0`` +14.1 / -13.1 ps at SS / FF, setup +5.3 ps as
       before. At the ECO stage's 10 ps it also took ``u_nibble_5``'s pad
       out and cost 12.7 ps of setup on a ``ctl_`` input (-7.4 ps).
     - our clock report: R18's wire stage routed nothing and every
       partition stood within 19.7 ps (passes); the padding is tried on
       R17's top only and has not been through a whole ``make signoff``
   * - 5.9
     - The B0 top's sign-off misses setup by 0.31 ps at SS at
       ``u_nibble_5/ctl_cw_data[0]``, which A0 meets by 5.3 ps. Traced on
       R17's partition databases at SS: the net from the input buffer
       ``input10`` to ``cw_data[0]``'s D pin has 5.44 fF in A0's extraction
       and 6.12 fF in B0's, so the buffer's edge goes from 118 to 131 ps and
       the path from 165.4 to 171.2 ps. The net is not one of the 51 that the
       B0 script routes again: the router's repair passes reworked it beside
       the changed nets. The view's setup arc for the pin moves from -60.7
       to -55.1 ps with it.
     - low
     - Open: more setup margin on the ``ctl_`` inputs in A0, or a B0 route
       that leaves untouched nets alone. The B0 top may not resize.
     - the B0 top's sign-off: R17 -0.31 ps; R18, with the same B0 views on
       R18's A0 top, met (+4.7 ps, worst at ``u_nibble_4/ctl_mpr_rd``), so
       the row left the pending list; the rework itself stays
   * - 5.10
     - Flat timing reads hold from the partitions' registers to the top's
       ports about 31 ps lower at SS (19 ps at FF) than the top does against
       the views. Read on one path at SS, ``u_nibble_0`` to ``hphy_vref[1]``:
       the view has one clock-to-output arc a pin and edge, 441 ps at that
       load, which is the late (setup) path without derates, and the top
       applies its 0.95 early derate to it (419 ps). The partition alone
       gives 397 ps for the early path with derates, and flat timing 388 ps
       from the partition's ``clk`` pin. So the view carries no early arc,
       and the top's hold at these ports rests on the late one.
     - low
     - Open: write the views' early arcs separately (a second model from
       the early path, merged as ``min_delay`` arcs), as the check arcs are
       measured again with derates. Until then, hold at the partitions'
       outputs is judged by flat timing, which passes (+6.0 ps at FF, R17).
       Done in release 1.1 (row 6.1).
     - flat timing (R17; R18 +4.8 ps at FF, the views 31.7 to 32.5 ps
       better than flat on hold to the ports at SS)

Reading of release 1.0
----------------------

Release 1.0 (R18, main at 73b32d6) was rebuilt once from a clean checkout as
an integrator would build it, and read again against the hand-off views, the
constraints and the flow's logs. The rebuild gave every R18 figure to the
femtosecond, and ``signoff run --release`` then said SIGNOFF PASS for all four
configurations. The six findings below need no RTL change. R19 is the release
run that carries their fixes (runs/r19-release.rst). Row 6.7 was found in a
reading of R19's hand-off views, and R20 is the run that carries its fix
(runs/r20-release.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 31 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 6.1
     - The Liberty views carry only the late clock-to-output arc, so the
       level above times hold from a partition's outputs on the late path.
       At R18's top the hold slack to the ports behind the partitions read
       31.7 to 32.5 ps better at SS and 18.7 to 20.1 ps better at FF than
       flat timing. The top's own hand-off views are written by the same
       script, so a chip would time hold at ``hphy_``, ``dphy_`` and
       ``scan_out`` the same way. Row 5.10 rated this low because flat timing
       covers the paths inside the core, which does not hold for the chip.
     - high
     - ``flow/common/abstract.tcl`` gives every clock-to-output arc an
       early twin, a second timing group whose delay at the constraints'
       load equals the early arrival without derates (the level above
       applies its own). The twin carries ``sdf_cond : "early"``, because
       OpenSTA otherwise takes two groups between the same pins for one arc
       and times both with the first group's tables. A new own check,
       ``make check-views``, compares every arc of every view with the same
       figure timed on the netlist and SPEF at each corner, on both edges,
       and fails beyond 5 ps on the unsafe side. It rejects a view with one
       early arc removed (``make check-cases-views``). On R18's databases
       the top's hold to the ports behind each partition then agreed with
       flat timing within 2.8 ps at SS and FF, with setup unchanged.
     - R19: the top's hold to the ports behind the partitions agrees with
       flat timing within 1.8 ps at SS and 2.9 ps at FF, at most 2.9 ps on
       the optimistic side. The views'
       check passed on all six views, the top's after the run, since inside
       ``make signoff`` it ran before the top's views were written (the
       target now waits for them)
   * - 6.2
     - Data edges ran to the end of the kit's tables. The worst at SS were
       317.9 ps into ``ctl_repeater_1_u_nibble_1_ctl_train_vref_3_/A`` at the
       top and 301.2 ps into ``u_training/_2164_/A2`` in the partition,
       against the cells' own limit of 320 ps, which is also the tables'
       last point. Nothing in the constraints held data edges inside it.
       Timed against 160 ps, the tables' second-last point, R18 had 5,931
       pins over at SS in the partition and 2,595 at the top (836 at FF, on
       the scan enable's tree).
     - medium
     - Closed at both levels and revisions in R22. The limit of
       160 ps is set with ``set_max_transition`` in both modes' constraints
       at both levels and as ``max_slew_ns`` in the four sign-off
       configurations (commit 63b5e60). A first trial (R19's scripts) left
       19 partition pins over after three ECO rounds, up to 198 ps, on an
       eye-analysis lane whose inputs came across the SRAM stack, with
       logic on both sides of the maps. The partition now keeps no row east
       of the maps' west halo, above and below the stack as in the gap; the
       rows go after the power grid is built
       (``flow/ldb_nibble/pdn_post.tcl``), because cut before it they took
       the rails that join the straps over the maps to the grid. The ECO
       stage repairs with 5% of slew margin and resizes the driver of each
       data net still within 5 ps of the limit (``eco_slew_resize``). The
       top's spare clock nodes are ``BUFx12f``. In R21 the partition closed
       and the top did not: four ``ctl_`` segments, wire-bound on detours
       through M3 in the channels, needed the wire stage's halfway buffers;
       ``scan_out[0..1]`` stayed at 275 and 270 ps, driven from 188 to
       195 um away; setup missed by 9.9 ps from ``hstb_valid[4]``; and two
       own checks failed (the host map's clock 7.8 ps ahead of the
       registers, four repair buffers in the top's east strip beyond 20 um
       of a spare group). R22 carries a fix for each. The ECO adds a buffer
       at an output port whose buffer stands over 50 um away (top only).
       The partition's flow times the strobe data as the views give them
       to the top (no driver, 100 ps for setup, an ideal edge for hold, and
       12 ps more input delay for the strobes' driver): a hold cell at the
       ``hstb_valid`` pin took 102.6 ps behind the sign-off driver's 11 ps
       edge and 133.3 ps at the views' 100 ps, so the flow read that path
       40 ps better than the view. Each SRAM's clock feed is chosen by
       measuring the twelve best-ranked leaf nets and keeping the nearest
       within 10 ps of the wanted arrival (R21's host map hung on a net
       119 um away). The top's strip east of the last partition, too
       narrow for a spare group, keeps no row. The partition's 18 um pin
       band, which leaves about 184 M6 tracks for the 236 segments that
       cross ``u_nibble_1``, is unchanged. The B0 metal change
       (``eco/ldb_nibble_b0.tcl``, commit 6e419e7) takes the DRAM FIFO's
       slip bit from the copy behind A0's buffer toward the training logic
       and inverts it with a spare of the status cluster, where the
       register's QN drove 85 um (266.7 ps), and repeats ``mpr_last`` to
       the dqs cluster with a spare buffer of the status cluster (162.7 ps
       before). Release 1.1 (R20) keeps the kit's 320 ps.
     - R21 (runs/r21-slew-trial.rst): partition closed, top failed on
       slack, electrical (two ports), levels and record. R22
       (runs/r22-slew-closure.rst): partition sign-off under ``--release``
       passed but the record's wire length, then renewed, setup +17.3 ps,
       hold +4.6 ps, no pin over 160 ps. The run was stopped in the top's
       wire stage and taken on from it in the next session: SIGNOFF PASS
       under ``--release`` for the partition (29 checks, after the record's
       renewal) and the top (30 checks, setup +34.1 ps, hold +6.1 ps, worst
       data edge 154.5 ps); B0 at 6e419e7 on R22's A0 partition: SIGNOFF PASS for the B0 partition
       and the B0 top (31 checks each), no pin over 160 ps
   * - 6.3
     - The top's registers see a mean insertion of 711.1 ps at SS and
       468.7 ps at FF over an 833 ps cycle (R18). The clock port is at the
       west end, and the trunk runs east past all six partitions and back
       west to the column, so the top's registers pass 13 ``BUFx12f``
       (348.8 ps at SS) and 158.0 ps of trunk wire before their branch
       (29.9 ps), padding (54.7 ps) and leaf tree (102.2 ps). The partitions'
       pins arrive at 378 to 405 ps, padded by 77 to 319 ps to meet the
       top's mean, and their own trees add 325.3 ps. Every path across the
       hierarchy pays the 5% derate on this insertion.
     - medium
     - Analysis only in this release. ``scripts/clock_insertion.tcl``
       breaks the insertion down at one corner. Without the padding the
       farthest partition's registers would be at 632.7 ps at SS. An ideal
       repeated ``BUFx12f`` wire over the same 429 µm would bring them to
       about 549 ps on M5 or 512 ps on M6 (placement estimates), and a clock
       port at the row's centre to about 430 to 450 ps. A shorter trunk
       changes the clock plan of both levels and belongs to a later job.
       The breakdown is in *Laufwerk-DB core integration*, Clocks.
     - ``scripts/clock_insertion.tcl`` on R18's final top at SS and FF
   * - 6.4
     - Two ECO steps never acted. The delay cell on a late capture clock
       pin read repair's own estimate, which repair had already met, and
       did nothing in R17 and R18. The wire stage's clock step pads the
       partitions' branches without repairing afterwards, and at 10 ps on
       R17's top it cost 12.7 ps of setup.
     - low
     - The delay-cell step is taken out, which changes no result, since it
       gave no endpoint a cell in any round of R17 or R18. The wire stage's
       clock step now reads, before it moves a branch, the setup and hold
       slack of the paths launched in that partition and captured at its
       inputs on the extracted wires, and refuses a move that would take
       either below the ECO stage's margins (5 ps setup, 6 ps hold). A
       refused branch is put back as it was. On R17's top at 20 ps it
       accepted ``u_nibble_0`` (+27.6 to +14.1 ps, setup 5.3 ps as before).
       In a 10 ps trial it refused ``u_nibble_5`` (5.3 ps of captured setup
       against 18.8 ps needed) and kept setup at 5.2 ps, where the old step
       fell to -7.4 ps.
     - R19: the partition came out as R18's to the femtosecond without the
       delay-cell step. The top's wire stage measured 19.2 ps and moved no
       branch, so the branch check did not act in the run; its refusal is
       seen only on R17's top. R22: the step found ``u_nibble_0`` 22.1 ps
       from the top's mean on routed wires, read 251.5 / 286.4 ps of setup
       and 49.9 / 85.9 ps of hold on the partition's launched / captured
       paths, took one delay buffer out of its branch (+8.1 ps at SS) and
       routed again; setup stayed at +34.1 ps and hold at +14.7 ps
   * - 6.5
     - ``make signoff`` ran ``signoff run`` without ``--release``, so the
       release's verdict (nothing open, extra benches not counted) was never
       part of the release run. It did not run ``make check-cases`` either.
     - low
     - ``make signoff`` judges all four configurations with ``--release``
       (``SIGNOFF_BARS``, empty while working) and runs ``check-views``,
       ``check-cases`` and ``check-cases-views`` on the final databases.
     - R19: the four configurations signed off under ``--release`` inside
       ``make signoff``, and every own check rejected its bad input there.
       Sign-off writes no record under the release bars, so
       ``make signoff-record`` renews runs/signoff.csv afterwards
   * - 6.6
     - The README was 18,920 characters, most of it a closure diary of R14
       to R18 that the run records already hold, and its picture was
       1200 x 1592 pixels (269 KB).
     - low
     - A short README with the design, a picture 400 pixels wide, the
       targets with the run and commit of each figure, the status, what is
       open and how to build and test. The history is in runs/runs.rst.
     - README at the release commit
   * - 6.7
     - The top's hand-off views were written from its functional
       constraints, which put a ``BUFx2`` driving cell on every input, the
       clock port included, and ``write_timing_model`` counts that driver
       into every arc. Against timing with ideal drivers, R19's top views
       read early clock-to-output arcs up to 24.4 ps (SS) and 10.5 ps (FF)
       late, late arcs up to 26.8 and 11.3 ps late, setup arcs 14 to 42 ps
       (SS) and 11.5 to 25 ps (FF) short, and clock-tree arcs 18 to 27 ps
       long at SS. A late early arc reads hold at the chip's ports
       optimistic. The partition's views were already written without the
       driver. The views' check timed its reference with the same
       constraints, driver included, so it agreed with the views.
     - high
     - The top's functional constraints set the driving cell only when
       ``::ldb_ideal_drivers`` is not set, as the partition's did, and the
       view writer sets it. ``scripts/check_views.tcl`` writes its reference
       constraints back after reading them and fails if a
       ``set_driving_cell`` stands in them; ``make check-cases-views`` shows
       it rejecting the partition's constraints with a driver added on
       ``clk``. On R19's databases the check then failed R19's top fast view
       on 1,176 of 2,354 figures, and passed the rewritten view with none.
     - R20: the top's views of both revisions rebuilt in the run and the
       views' check passing on all six views
   * - 6.8
     - The partitions' registers at the top came out late at SS and early at
       FF together (R25: +22.8 to +41.7 ps and -17.4 to -41.1 ps from the
       top's mean, against 25 ps either way). The column's registers sat
       behind the whole trunk, out to the east end and back, whose hops
       (a ``BUFx12f`` driving 50 to 80 um) were 1.33 to 1.45 times slower at
       SS than at FF, while each partition's registers sit behind its own
       tree, 1.69 times slower (284.2 against 168.4 ps in its views), and
       the pads were 1.64 to 1.75. No pad met both corners.
     - medium
     - The trunk turns back at the channel west of ``u_nibble_3``
       (flow/ldb_core/cts_pre.tcl), so the column sits behind 4 early and 4
       late hops instead of 13, and the tree stage pads the column with
       stacked ``BUFx2`` and each branch with stacked ``BUFx2`` and hops of
       a ``BUFx12f`` driving 60 um, their numbers solved together, then
       pads each branch again after its repairs (cts_post.tcl). On routed
       wires the ECO stage (flow/ldb_core/eco_clocks.tcl) first moves column
       pads from L to R, which are slower by about three times as much at SS
       as at FF, then mends each branch by single steps: a buffer between
       the feed and the partition's pin, or another threshold voltage for a
       branch pad, which keeps its routed wires.
     - R27: at the end of the tree stage +3.6 to +11.4 ps (SS) and -3.0 to
       -10.1 ps (FF) on placement estimates. Routed, the column came out
       about 50 ps later than estimated (its late trunk's hops routed 125 to
       149 um for 83 um spans) and the partitions -8.9 to -53.4 ps (SS) and
       -25.9 to -68.1 ps (FF) early; the ECO stage put all eight column pads
       in R, added 31 buffers and swapped 6 pads: +3.1 to +15.4 ps (SS) and
       -4.8 to -15.4 ps (FF) on routed wires. On the final database 11 of
       12 figures meet 25 ps; ``u_nibble_0`` stands +28.9 ps at SS, moved
       by the wire stage's route after its balancing (R26: 5 of 12 missed,
       up to +41.5 ps). Still open (runs/r27-turned-trunk.rst)
   * - 6.9
     - A ``ctl_`` segment whose halfway point lies over a partition could
       not take a halfway buffer, and R25's top kept one repeater input at
       168.9 ps against 160 ps. Its wire ran 150 um for a span of 75 um: the
       repeaters of every copy of a bit stand at that bit's pin height, so
       up to five copies of each of the 61 ``ctl_`` pins, which lie within
       12 um of the partition's west edge, want the same M6 rows.
     - medium
     - The top's wire stage routes such a net again with M6 and M7 at
       0.16 um and, where its load is still over the limit, gives it the
       smallest larger driver that keeps the load and the driver's input
       under it. Spreading the copies over more rows is left to the next
       layout.
     - R26: no pin over 160 ps at the top, no routing violation. R28:
       the copies with least setup slack on the tree stage's database (ten
       copies, 57 nets) take the wide rule from global routing on
       (flow/ldb_core/route_pre.tcl); setup on routed wires -6.9 ps before
       the ECO stage against R27's -95.6 ps. Every copy wide (1,220 nets)
       did not converge in global routing. Edges on R28's final wires not
       yet read
