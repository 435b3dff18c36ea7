Laufwerk-DB core specification
==============================

Laufwerk-DB is the core logic of a DDR4-2400 LRDIMM data buffer. One chip sits
between six DRAM nibbles and the host data bus, and three chips serve a 72-bit
module where nine two-nibble buffers would otherwise be needed. The core runs
at 1.2 GHz (833 ps). Each DQ moves two bits per core cycle, so a nibble moves
8 bits per cycle in each direction, which is 9.6 Gb/s per nibble and 57.6 Gb/s
per chip. The DQ PHYs, delay lines and Vref DACs are outside the core. We treat
them as black boxes and write their views ourselves.

The core is built in ASAP7 with OpenROAD-flow-scripts and our own Tcl steps for
the floorplan, power grid, clock tree and repair. It is closed at the slow
corner (SS, 0.63 V, 100 °C), and hold is met at SS and FF. What is seen at the
ports and registers, cycle by cycle, is given in *Laufwerk-DB core interface*,
which is binding. This document does not repeat its tables.

Levels
------

=========  ==============  ===========================  =====================
level      module          instances                    planned cells
=========  ==============  ===========================  =====================
top        ``ldb_core``    one                          about 12,000 of its
                                                        own (estimate)
partition  ``ldb_nibble``  six, ``u_nibble_0`` to       about 20,000 each
                           ``u_nibble_5`` west to east  (estimate)
=========  ==============  ===========================  =====================

The whole core comes to about 132,000 placed cells, spare cells included, and
12 SRAM macros. The partition is hardened once and placed six times.

The first routed pass (R13) corrected these estimates. The partition placed
20,283 cells with ``EYE_LANES`` = 4, close to its plan. The top placed 7,077
cells of its own, well under 12,000, since its column holds only the BCOM
decoder, the control-word file, the command pipe and the training sequencer,
and the whole core came to 128,775 cells. These figures are the design's
size. Nothing is added to reach the estimate.

The partition's size is set by its eye-analysis lanes, the parameter
``EYE_LANES`` in ``ldb_pkg``. Four lanes are planned and two to four are
accepted. The hardened block is instantiated without parameters, so
``EYE_LANES`` is a package default and never an instance override. We count
cells at the first synthesis, project them to placed cells, and then set
``EYE_LANES`` to the value that comes nearest 20,000.

Structure
---------

====================  ========================================================
top unit              function
====================  ========================================================
``ldb_bcom_decoder``  registers BCOM, BODT and BCKE at the west edge and
                      decodes WR, RD, MPR RD and control-word frames
``ldb_cw_file``       global control words (latencies, training mode, seed,
                      rank delays) and forwarding of partition registers on
                      the ``ctl_cw_*`` bus
``ldb_cmd_pipe``      opens each write and read window at the programmed
                      latency and issues the two rank selects
``ldb_train_seq``     runs MREP, MRD, MWD, DWL and HWL sweeps, steps the
                      nibbles through them and collects their status
====================  ========================================================

=====================  =======================================================
nibble unit            function
=====================  =======================================================
``ldb_retime_fifo``    two 8-entry FIFOs with Gray pointers, from ``dqs_clk``
                       (host write data) and from ``mdqs_clk`` (DRAM read
                       data) into ``clk``
``ldb_write_path``     rank-aligned write data to the DRAM PHY, with MDQS
                       preamble and postamble
``ldb_read_path``      rank-aligned read data and MPR data to the host PHY,
                       with host DQS preamble and postamble
``ldb_rank_settings``  stored delay, deskew and VrefDQ codes for four ranks,
                       and the two active-setting registers that the rank
                       selects load
``ldb_pattern_gen``    training pattern words from the seed
``ldb_compare``        per-DQ pass flags of each training burst
``ldb_sweep_ctrl``     the walk over 64 phase steps and up to 64 Vref steps,
                       the map row buffer and the order of map accesses
``ldb_eye_map_ram``    two, ``u_host_eye_map`` and ``u_dram_eye_map``, each
                       one ``fakeram7_64x256`` (64 words of 256 bits, one word
                       per Vref step)
``ldb_eye_analysis``   ``EYE_LANES`` lanes that reduce map rows to eye edges,
                       width and center
``ldb_mpr_readback``   status, eye results and map words onto the read data
                       for MPR reads
=====================  =======================================================

SRAMs, clock gates and synchronizers are reached only through their wrappers
(``ldb_eye_map_ram``, ``ldb_clock_gate`` and ``ldb_sync2``).

Command path
------------

BCOM, BODT and BCKE are registered next to their receiver at the west end,
which is why BCOM has a larger input budget than the other core-clock ports.
``ldb_bcom_decoder`` assembles each frame and passes the command on in the
frame's last cycle *C*. Control-word writes go to ``ldb_cw_file``, which keeps
the global words and forwards partition registers, and the global words that
the nibbles use, on the ``ctl_cw_*`` bus.

``ldb_cmd_pipe`` turns each WR, RD and MPR RD into events on the ``ctl_`` bus.
It keeps timelines that shift one slot a cycle, long enough for the largest
latency plus the largest rank delay, and writes each command into the slot
given by its latency. Any number of commands can therefore be in flight, and a latency
written by a control word only affects frames that start after it, as the
interface requires. The events leave the top three cycles ahead of their
window (``CTL_LEAD`` in ``ldb_pkg``).

The top drives one copy of the ``ctl_`` bus along the row. Only ``ctl_cw_we``
is separate for each nibble, because the top decodes which partition a
control word is for. Every ``ctl_`` signal is registered on both
sides of the partition boundary, so each crossing of the row has a full cycle.

``ldb_train_seq`` starts a sweep when a non-zero mode is written to ``TRAIN``.
It marks each burst on the trained side as a training burst when its frame is
decoded, until the sweep's steps are used up, and drives the current step on
``ctl_train_phase`` and ``ctl_train_vref``. The top marks every WR whose frame
is decoded while MWD or DWL is written with ``ctl_wr_pattern``, and the first
such WR of a sweep with ``ctl_wr_train`` as well. When it decodes the frame
of that first WR it also sends every partition a ``ctl_seed_keep`` pulse. At a
``TRAIN`` write the top
clears the training marks of the bursts still in its timelines, so a burst
belongs to the sweep in which its frame was decoded. The sequencer does not
wait for the nibbles. Each nibble keeps its own training state in status bits 3 (busy)
and 4 (done), which the host reads with an MPR read, so the partition has no
status ports to the top.

Data paths
----------

Writes and reads take mirrored paths through a nibble. A host write beat is
captured on the south side in the host strobe domain, crosses into ``clk``,
travels north and leaves on ``dphy_wdata``. A DRAM read beat is captured on the
north side in the DRAM strobe domain, crosses into ``clk``, travels south and
leaves on ``hphy_rdata``. The stages below are fixed, which is what gives the
latencies in *Latencies and windows* of the interface. The table follows beat
0 of a write whose first data cycle is *W*. Reads are the same with *R* and the
opposite bands.

========================  =============================  =====================
register loaded at        stage                          place
========================  =============================  =====================
strobe edge in cycle *W*  beat written into its FIFO     strobe domain, south
                          entry, Gray write pointer      band
                          advanced
*W+1*, *W+2*              write pointer through the two  south band
                          flops of ``ldb_sync2``
*W+3*                     synchronized pointer shows     south band
                          the entry as written, at the
                          latest
*W+4*                     read data register loads the   south band
                          entry, enabled by the
                          synchronized pointer
*W+5*                     transport register across the  middle
                          partition
*W+6* to *W+6+rd(r)*      alignment stage, delayed by    north band
                          the rank delay of the burst's
                          rank tag
*W+7+rd(r)*               output register drives         beside the north pins
                          ``dphy_wdata``
========================  =============================  =====================

The strobe edge falls between 0.15 and 0.85 of a cycle after ``clk`` edge *W*.
In the worst case it lands 125 ps before edge *W+1*, the first synchronizer
flop resolves late, and the pointer shows at *W+3*. The read at *W+4*
(``FIFO_READ_OFFSET``) therefore always finds the beat written, and a beat
stays in the FIFO for at most four core cycles. The output register is loaded
at *W+7* (``OUT_OFFSET``), so the data leaves at most eight core cycles plus
the rank delay after the strobe edge that captured it. This is the limit that
the host's latency adder assumes, and the stages above have no slack cycle.

The rank delay is not part of the active settings. A 2-bit rank tag travels
with each burst from ``ctl_wr_rank`` or ``ctl_rd_rank``, and the alignment
stage uses it to pick the delay. Two bursts to different ranks can then be in
the nibble at once without either taking the other's delay.

MPR reads bypass the FIFOs. ``ldb_mpr_readback`` places the 32-bit word on the
read path's output stage so that beat *k* leaves in cycle *R+7+k*, with no rank
delay.

Retiming FIFOs
~~~~~~~~~~~~~~

Each FIFO has eight entries of one beat, and the entry itself is the capture
register. The write side runs on the strobe alone and has no reset. A 4-bit
write pointer, held as a Gray count (``write_gray``), advances on every valid
beat and runs on across gaps and resets, and the beat goes into the entry
given by the low three bits of its binary value. Every step of the pointer
changes exactly one bit, so the two-flop synchronizer into ``clk`` returns
either the old or the new count, never a mix. A strobe that stops between
bursts, or through a reset, leaves nothing behind that needs an edge to
recover.

The ``clk`` side keeps a 4-bit read pointer, which every beat read advances.
At the read, the synchronized count is decoded to binary, and its lead over
the read pointer is the number of beats written that the read can see. The
read data register loads the entry only when the lead is 1 to 4. Otherwise it
holds its value and the beat is a slip. The load enable thus follows from the
synchronizer, which is the structure the clock-domain crossing check expects,
and the logic from the synchronizer output to the enable is a 3-level XOR
decode, a 4-bit subtraction and a compare.

The bound of 4 comes from the age of the count. The count seen in the read
cycle was sampled by the first synchronizer flop one edge earlier, so at the
edge that loads the data it is two to three core cycles old. The strobe runs at
the core clock's rate, so up to four more beats can be written in that time.
Beat *b* shares its entry with beat *b+8*, so a lead of *l* leaves the entry
clear of a rewrite when *l + 4* is at most 8. In normal operation the lead is 2
(1 for the last beat before a gap, or when the strobe edge lies close to a
``clk`` edge), which leaves two beats of margin for strobe drift.

A slip, a burst with missing or extra valid beats, or a burst that a reset
dropped leaves the two pointers apart. So the read pointer is realigned while
the FIFO is quiet. Quiet means that no beat has been read and no window has
been announced for at least five cycles, and that no beat is read in this
cycle. In every quiet cycle the read pointer loads the decoded synchronized
count. The write and read paths give the FIFO an ``open`` pulse from the
window's start event in cycle *W-3*, so that the loads stop before any beat of
the announced window can reach the synchronizer, and the window has the cycles
up to its first read at *W+3* to pass the synchronizer before the next load.
Five cycles is the smallest count that keeps the loads off that window: the
counter reaches 5 at *W+3*, where the read takes precedence, and a load at
*W+2* could already take in beat 0, which the synchronizer samples from edge
*W+1* on. After a read burst the loads start at the ninth cycle after the
last data cycle, when the last beat has long passed the synchronizer, and the
last load before a new window falls in its cycle *W-3*. This gives the
interface's idle time of 12 cycles from the previous burst's last data cycle
to the next window's first. The chip reset sets the counter to quiet, so the
FIFO loads in every cycle of the reset and after it until a window is
announced.

The slip bit follows each burst. A 2-bit beat count, cleared while the FIFO is
quiet, marks a burst's four reads, and the bit is updated after the fourth
with the OR of the four beats' slips. Beats of WR bursts that carry the
pattern are not checked, because the host's data is not used. The nibble
reports the bit live for each FIFO in its status word (bit 0 for the host
FIFO, bit 1 for the DRAM FIFO). The per-domain reset holds it at 0.

Strobes and enables
~~~~~~~~~~~~~~~~~~~

The host DQS on reads and the MDQS on writes are generated at the output stage
from the data cycles of the bursts, following *Strobes and enables* in the
interface. The enable and toggle registers sit next to the output data
register, so that preamble, data and postamble leave together. For the rule on
a single cycle between two bursts, the read path keeps the rank and last data
cycle of the read now leaving the core next to its host DQS logic. A0 uses the
last data cycle for that rule and the rank as the burst's tag, and B0 builds
on both (see `B0 respin`_).

``dphy_rcv_en`` is driven from the read window at the capture side. After the
BCOM input register, ``bcom_odt`` passes through the ``ctl_odt`` register, the
west-edge register, one transport register and the output register, so it
shows on ``hphy_odt`` four cycles later.

Rank selects
------------

Two commands to different ranks can be in flight at once, because a burst
spends about eight cycles inside a nibble. Each nibble therefore has two
active-setting registers. The DRAM-side set holds the MDQS and MDQ codes,
DRAM deskew and DRAM Vref (32 bits), and the host-side set holds the host
receiver code, deskew and Vref (24 bits). ``ldb_cmd_pipe`` issues a rank select
for each set (``ctl_dram_sel`` and ``ctl_host_sel`` with their ranks), timed to
that side's window.

A select leaves its register in ``ldb_cmd_pipe`` three cycles before the
window's first data cycle *t*. The nibble registers it at its west edge in the
next cycle, with the register cloned to limit fan-out, and the active-setting
registers load in the cycle after that. The new codes therefore reach the PHY
in cycle *t-1*, which is the gap cycle between two bursts, and the PHYs must
settle on a new code within that one cycle. A window that follows another
directly loads nothing, and MPR reads load nothing.

Each active code bit comes from a four-to-one mux over the stored ranks with a
2-bit select, so a nibble has 56 mux bits and 112 select pins, and the row has
672. The path from the top's decode to all of them takes two cycles (the
specification's limit).

==============  =================================  ===========================
cycle           path                               budget (estimate, SS)
==============  =================================  ===========================
*t-3* to *t-2*  ``ldb_cmd_pipe`` register in the   833 ps less 25 ps of
                top column to the cloned           uncertainty and about 350
                west-edge register of              ps of wire and repeaters
                ``u_nibble_5``, about 416 µm on    leaves about 450 ps, and
                M6 with one repeater in each of    about 400 ps once the two
                the six channels                   registers are paid, for the
                                                   skew between column and
                                                   nibble
*t-2* to *t-1*  west-edge clones to the 112        a fan-out tree, one
                selects and the active-setting     four-to-one mux and a
                registers beside the PHY pins, at  register, well inside one
                most about 120 µm inside the       cycle
                nibble
==============  =================================  ===========================

During a sweep the swept code's output register loads the step number in
place of the active code, so the code ports are always driven straight from a
register.

Training and eye maps
---------------------

A sweep is started by a non-zero mode in ``TRAIN`` and walks 64 phase steps,
and 64 Vref steps where the mode sweeps Vref. The modes, the swept codes and
the step that each training burst tests are listed in *Training sweeps* in the
interface.

Each training window takes the step on ``ctl_train_phase`` and
``ctl_train_vref`` in the cycle of its start as its step tag, and the tag
travels with the burst to the compare. ``ldb_sweep_ctrl`` writes a map row
when the burst tagged with the row's last phase step has been tested, and it
ends the sweep on the tag of the sweep's last step, so rows and the sweep's end
follow the tags rather than a count of its own. A training burst that a strobe-domain reset
drops still reaches the sweep control with its tag and every flag at fail. At
its start pulse the partition clears the training marks in its own window
pipes, so bursts of the earlier sweep run on as ordinary bursts. The write path
takes the pattern for each write from ``ctl_wr_pattern``.

``ldb_pattern_gen`` produces the 32-bit pattern words from the seed. It keeps
two copies of the generator. The compare copy restarts from the seed at the
start pulse and steps with each training burst of the sweep, compared or
dropped. The write copy steps with each WR burst that carries the pattern, and
it restarts at the sweep's first pattern write (``ctl_wr_pattern`` with
``ctl_wr_train``) from the seed taken at that sweep's start pulse. Each start
pulse writes the seed into one of five slots, and the ``ctl_seed_keep`` pulse
of the sweep's first pattern write keeps that slot for the write's window, so
a later start writes the next slot. A kept slot is taken at most 35 cycles
after the write's frame ends (``WL`` 31), the frames of two first pattern
writes are at least seven cycles apart, and a start comes at least ten cycles
after the frame of the write before it, so a start reaches a slot again only
38 cycles after the write five sweeps earlier, which has taken it by then.
``ldb_compare`` compares each training burst after the FIFO read, and a DQ
passes when all eight of its bits match.

The flags of one Vref step collect in a single 256-bit row buffer at bits
``64d + p``. The SRAM has no write mask, so the row is written whole once its
last phase step has been tested. One row buffer serves both maps because
only one side is trained at a time. The host map takes HWL sweeps and the DRAM
map takes the other four modes.

Eye analysis
~~~~~~~~~~~~

When the last row is written, ``ldb_eye_analysis`` reads every row of the sweep
back. The SRAM's read data is registered right at the macro pins before any
lane logic, so the 256-bit read is a short path of its own. Each lane reduces
the 64 phase flags of one DQ in one row per cycle. With four lanes a row takes
one cycle. With two lanes the rows are read twice, once for DQs 0 and 1 and
once for DQs 2 and 3, which also comes to two cycles a row.

A longest-run search over 64 flags does not fit in one cycle, so a lane is a
tree of pairwise merges. Each segment carries its leading run, its trailing
run, and its longest inner run with that run's start. Merging two segments adds
the left one's trailing run to the right one's leading run and keeps the
longest of the three candidates, preferring the leftmost on a tie, which gives
the interface's rule of the lowest phase step. Six merge levels reduce 64 flags
to one segment. The first three work on counts of at most four bits and share
one stage, and each later level, a 5- to 7-bit add and compare, gets a stage of
its own. A further stage forms the edges and center. The best row is kept per
DQ behind the lanes, and it is replaced only on a strictly larger width, so
that the lowest row wins a tie.

Map access order
~~~~~~~~~~~~~~~~

Each map is a single-port SRAM used by three requesters. An MPR read of a map
word has a fixed return cycle, so it always takes the port. A row write waits
for it in the row buffer, which is safe because the next training burst is at
least ten cycles away. An analysis read waits too, since the analysis has no
deadline. MPR frames are at least four cycles apart, so they take the port for
at most one cycle in four. As the interface states, an MPR read of a row being
written by a sweep may return the row before or after the write.

Clocks and modes
----------------

=================  ==========================  ======  =======================
clock              source port (top / nibble)  period  relation
=================  ==========================  ======  =======================
``clk``            ``clk`` / ``clk``           833 ps  core clock
host write strobe  ``dqs_clk_0`` ..            833 ps  asynchronous to ``clk``
                   ``dqs_clk_5`` /                     and to each other
                   ``dqs_clk``
DRAM read strobe   ``mdqs_clk_0`` ..           833 ps  asynchronous to ``clk``
                   ``mdqs_clk_5`` /                    and to each other
                   ``mdqs_clk``
=================  ==========================  ======  =======================

SDC clock names equal their source port names. A strobe clock may stop between
bursts, so no strobe-domain logic may depend on its clock outside a burst.

Two modes are signed off. In ``func`` the clocks run as above. In ``shift``
every clock runs at 10 ns from its own port with ``scan_en`` at 1, and there is
no clock mux. Uncertainty is 25 ps for setup and 10 ps for hold in both modes.

Clock trees
~~~~~~~~~~~

``clk`` enters on the west die edge. The top's tree runs along the row and is
balanced to the column's registers and the six nibbles' ``clk`` pins, using
each nibble's insertion delay from its timing model, so that the registers on
both sides of every ``ctl_`` crossing are close in skew. Each
nibble's own tree starts at its west-edge pin and is built of ``BUFx8``. With
the builder's own choice of ``BUFx24`` the tree took 5% of the nibble's cell
area, two of them on each eight-register code gate.

The SRAM clock pins are taken off the nibble's tree before CTS and hung on it
about 50 ps early afterwards. The macro needs 50 ps of hold on every input, and
clocking it early meets that on all 528 inputs of the two macros without delay
buffers in the pin fields. It also gives the 256-bit read path the same 50 ps.
The macro model has a single typical Liberty view, so its timing carries a 10%
derate and every figure that rests on it is an estimate.

Each strobe enters on the die edge directly below or above its nibble and goes
straight to the nibble's pin. The beat inputs have a minimum delay of 0 ps
against the strobe at the pin, so every picosecond of strobe insertion delay
has to be matched by delay on the data. To avoid hold buffers we keep the FIFO
entries within a few microns of the pins and the strobe tree to one or two
levels.

Clock gates are ``ICGx*_ASAP7_75t_R`` cells behind ``ldb_clock_gate``, with the
test enable driven by ``scan_en``. They sit on register groups that load
rarely, such as the stored rank codes, the control-word file, the row buffer
and the analysis lanes. Spare flops hang on ungated leaves.

Crossings
~~~~~~~~~

Only two things cross between ``clk`` and a strobe domain. The Gray write
pointer goes through ``ldb_sync2`` into ``clk``, and the FIFO entries are
loaded into the read data register under an enable that follows from the
synchronized pointer. No reset crosses into a strobe domain. The pointer bits
and the entry reads are held to one core period in the constraints, with that
reason written beside them, so that the pointer bits reach the synchronizer
within one cycle of each other.

Port budgets
~~~~~~~~~~~~

=========  ==============  ================================  ========
ports      clock           budget at the top (``func``)      die edge
=========  ==============  ================================  ========
``bcom_``  ``clk``         input 375 ps                      west
``rst_n``  ``clk``         input 300 ps                      west
``hphy_``  ``clk``         output 300 ps                     south
``dphy_``  ``clk``         output 300 ps                     north
``hstb_``  ``dqs_clk_n``   input 330 ps at the strobe's pin  south
``dstb_``  ``mdqs_clk_n``  input 330 ps at the strobe's pin  north
``scan_``  all             3 ns in ``shift``                 west
=========  ==============  ================================  ========

Minimum input and output delays are 0 ps. Every port is driven by
``BUFx2_ASAP7_75t_R`` and loaded with 5 fF, and in ``shift`` every port has
3 ns. Core-clock ports count from the mean clock arrival at their registers.
Strobe-domain inputs count from their strobe at the pin, because the PHY
launches each beat with the strobe edge before the one that captures it.

The partition's budgets are derived from the top's and checked by the flat
timing across the hierarchy. Its PHY ports get the top's budget plus the delay
of the top's port buffer and the short wire below the nibble. Its ``ctl_``
inputs arrive about 400 ps after the clock (estimate, from the longest leg),
and its west-edge registers sit at the pins so that they need little of the
rest.

Resets
------

``rst_n`` is the chip reset, active low and synchronous to ``clk``. The top
registers it at the west edge and sends it along the row like a ``ctl_``
signal. Each nibble registers it again at its west edge, cloned, and
distributes it through one more register. The nibbles therefore enter and
leave reset exactly two cycles after the top. No reset reaches the strobe
domains, whose only state is the FIFO entries and write pointers. All resets
are synchronous, because the ASAP7 scan flops have no asynchronous reset.

Two further resets act on one strobe domain of one nibble alone, for
retraining. They are bits 0 and 1 of partition register 7.

==================  ==========================================================
reset               what it does in the design
==================  ==========================================================
chip reset          Sampled low at edge *N*. Top registers are reset from
                    cycle *N+1* and nibble registers from cycle *N+3*, when
                    every output is at 0. Control words, codes, status,
                    results and training return to their reset values, and the
                    command timelines are cleared, which drops every burst
                    in flight. The map contents are kept. ``ldb_bcom_decoder``
                    ignores every frame that starts while the registered reset
                    is low, and it clears its frame count in reset, which drops
                    a frame in progress. The FIFOs' read sides realign in and
                    after the reset, and their write sides are not reset.
host strobe domain  While bit 0 is set, ``ldb_write_path`` drops every write
                    whose host window opens and the host FIFO's slip bit is
                    held at 0. The bit acts on the ``clk`` side alone. Beats
                    that the strobe still writes are never read, and the FIFO
                    realigns once it is quiet. Reads, MPR reads and the DRAM
                    side run on.
DRAM strobe domain  The same for bit 1, read bursts and the DRAM FIFO.
                    ``dphy_rcv_en`` still follows the reads. Writes and MPR
                    reads run on.
==================  ==========================================================

No port accepts a transfer while the logic behind it is in reset, so BCOM
frames are ignored during the chip reset and no FIFO beat is read from a window
that opens while its strobe domain is in reset.

The first access after a reset needs no hold-off. A frame whose first cycle is
sampled with ``rst_n`` at 1 is taken by the top. Every frame is at least two
cycles long, and the earliest one to reach a partition, a control-word write,
gets there no sooner than five cycles after its first cycle. The nibbles have
left reset two cycles before that. A FIFO needs no strobe edge to leave reset.
Its read pointer loads the synchronized write count in every cycle of the
reset and afterwards until a window is announced, so a burst is read correctly
once its window keeps the idle time of 12 cycles to any burst dropped by the
reset (see *Retiming FIFOs*).

Every synchronous reset must reach gated registers, so ``ldb_clock_gate``
forces its clock on while its domain's reset is asserted. Without this, codes
behind a gate whose enable is low would stay unknown after power-up.

Floorplan
---------

Partition
~~~~~~~~~

Utilization is standard-cell area (logic, spares, taps, clock and repair
buffers, but not filler or decap) over the core area less the SRAM footprints,
and the specification's limit is 56% including spares. The limit is tied to die
cost, and this reading gives the smaller die. Signoff's ``utilisation_pct``
counts the SRAMs as well, and the README quotes it beside ours.

=============================================  ===============================
item                                           value
=============================================  ===============================
standard-cell area of the first full pass      about 3,000 µm²
area for it at 56%                             5,360 µm²
two SRAMs, 33.25 x 46.8 µm each                3,112 µm²
core area                                      8,472 µm², 66.906 x 126.63 µm
die                                            69.066 x 128.79 µm
signoff's ``utilisation_pct`` on this outline  about 72% (estimate)
=============================================  ===============================

The outline is sized from the first full pass (R8), whose cells came to about
3,000 µm² with the clock tree, the hold buffers and routing repair. The core is
1,239 sites wide and 469 rows tall, about 1:1.9, which meets the required
aspect of about 1:2, and it lies 1.08 µm inside each die edge to leave room
for the pins.

The two SRAMs stand against the east edge, one above the other, with a gap of
16 rows (4.32 µm) between them that parts the two pin fields. This leaves about
14 µm of logic above and below them. All 521 signal pins of each macro are on
M4 along its west edge, so both pin fields face the logic.
``u_host_eye_map`` is the lower one, in MX, and ``u_dram_eye_map`` the upper
one, in R0. The read registers, the row buffer and the lanes sit in front of
the pin fields, west of the macros, in a strip about 26 µm wide. A placement
keep-out a few microns deep in front of each pin field leaves room for the M4
wires to leave the macro and change layer.

The host side (write FIFO, read data out, host-side settings) fills the south
band, and the DRAM side (read FIFO, write data out, DRAM-side settings) the
north band. The stored and active codes sit beside the PHY ports that they
drive.

=====  =========================================================  =====  =====
edge   pins                                                       count  layer
=====  =========================================================  =====  =====
south  ``hphy_``, ``hstb_``, ``dqs_clk``                          45     M5
north  ``dphy_``, ``dstb_``, ``mdqs_clk``                         53     M5
west   ``ctl_``, ``clk``, ``rst_n``, ``scan_``, in one band       70     M4
       near mid-height
=====  =========================================================  =====  =====

Signals and supplies stay on M1 to M5.

Top
~~~

The six nibbles stand in one row with ``u_nibble_0`` at the west. The top's own
logic sits in a column at the west end, next to the BCOM receiver, with BCOM,
``clk``, ``rst_n`` and scan on the west die edge.

=============================================  ==========
across the row                                 width (µm)
=============================================  ==========
top column                                     20
channel between the column and ``u_nibble_0``  9.592
six nibbles at 69.066 µm                       414.396
five channels between nibbles at 9.99 µm       49.95
east strip                                     4.806
core width                                     498.744
=============================================  ==========

The die is 500.904 x 135.27 µm, and the core lies 1.08 µm inside each edge
(x = 1.08 to 499.824 µm, y = 1.08 to 134.19 µm). The column takes x = 1.08 to
21.08 µm. Each nibble's origin is 10 µm east of the column or of the previous
nibble, rounded down to the 0.432 µm grid of the M4 and M5 tracks so that the
nibbles' pins sit on the top's tracks. This puts the origins at x = 30.672,
109.728, 188.784, 267.84, 346.896 and 425.952 µm, and the row ends at
495.018 µm.

The core is 133.11 µm tall, the nibbles' 128.79 µm plus a thin row of about
2.2 µm north and south for the port buffers, which are clustered under each
nibble's pins. The column of 20 µm x 133.11 µm gives 2,662 µm² for the top's
estimated 1,560 µm² of cells (12,000 cells at about 0.13 µm²), about the same
density as a nibble.

The channels must be 10 µm at most (the specification's limit), and the
floorplan check measures them on the placed top. Cells need far less room
there, since a channel holds about 80 repeaters at most and one spare group.
What the width buys is access to the nibbles' west-edge pins, where some 70
nets drop from M6 and M7 to M4. Control nets run over the partitions on M6 and
M7 and come down into the channels for their repeaters, in the band of the
west-edge pins.

The longest ``ctl_`` leg runs from a register near the middle of the column
(x = 10 µm) to the west edge of ``u_nibble_5`` (x = 425.952 µm), about 416 µm,
which is the length used in `Rank selects`_. Signals use M1 to M7, and M8 and M9 carry only power.

Power
-----

The specification's limit is 3% static drop per rail, with 2.5 mW for every
SRAM. The drops of the two levels add, so the budget is shared out:

======  =====  ===============================================================
level   share  why
======  =====  ===============================================================
nibble  0.5%   fed by M5 straps that are all block pins, so its own drop is a
               short run on the M1 and M2 rails
top     2.5%   carries the current from bumps 50 µm apart through M9 down to
               the nibbles' straps
======  =====  ===============================================================

In the nibble the grid is M1 and M2 rails under M5 straps, and the straps are
the block's supply pins. The SRAMs' M4 supply pins are joined to the straps
that cross them. At the top, M6 and M7 straps join the nibbles' M5 straps and
lead up to M8 and M9. Supply enters through flip-chip bumps on M9, each rail
every 50 µm. Signoff is given each bump as several points across its pad on
the M9 straps, since a single point per bump overstates the drop.

As a planning figure we take about 1.6 W/mm², which is about 106 mW for the
0.066 mm² core (estimate), of which the 12 SRAMs are 30 mW. The measured figure
comes from the activity of the workload run.

Scan
----

Scan is full scan. Flops are swapped to ``SDFHx*`` by our own script, since the
flow's scan replacement fails on ASAP7. Chains never mix clock domains inside
a nibble. Each nibble has one chain in ``clk`` and one in each strobe domain,
on ``scan_in`` and ``scan_out`` bits 0, 1 and 2, and each chain ends in a
lockup latch (``DLLx1``). The top concatenates them in row order, from the
column through ``u_nibble_0`` to ``u_nibble_5``. In ``shift`` the tester
drives the six host strobes alike, as it does the six DRAM strobes, and the
lockup latch at each nibble's chain end covers the skew between them.

Every clock gate passes its clock while ``scan_en`` is 1, so every flop shifts.
The spare flops are on clock leaves and on the chains from A0 on.

Spare cells
-----------

Every logic cell must have a complete spare group within 20 µm, and spares may
take at most 3% of cell area, per level and over the whole core.

==============  ==================================================  ==========
function        cell                                                area (µm²)
==============  ==================================================  ==========
inverter        ``INVx1_ASAP7_75t_R``                               0.044
NAND2           ``NAND2x1_ASAP7_75t_R``                             0.088
NOR2            ``NOR2x1_ASAP7_75t_R``                              0.088
AOI             ``AOI22x1_ASAP7_75t_R``                             0.146
2-to-1 mux      ``AO22x1_ASAP7_75t_R`` with its own                 0.175
                ``INVx1_ASAP7_75t_R`` on the select
buffer          ``BUFx2_ASAP7_75t_R``                               0.073
two scan flops  two ``SDFHx1_ASAP7_75t_R``                          0.729
group                                                               1.34
==============  ==================================================  ==========

The kit has no mux cell, which is why the mux is built from an AO22.

Groups are placed on a 20 µm grid over every standard-cell area. On a square
20 µm grid no point is more than 14.1 µm from a group in a straight line, or
20 µm measured along the axes, so the rule holds in either measure. A nibble
needs about 17 grid groups, most of them in the logic west of the SRAMs.

B0 draws only from dedicated clusters at its two sites, about four groups
beside the host DQS enable and toggle logic and three beside the status word,
so the grid stays complete after B0. Taking a grid group instead would leave
its neighbours more than 20 µm from a complete group.

==========  ===================  =============================
level       groups (estimate)    share of cell area (estimate)
==========  ===================  =============================
nibble      17 + 7 = 24, 32 µm²  1.2%
top         about 35, 47 µm²     about 3%
whole core  about 180            about 1.4%
==========  ===================  =============================

At the top, logic is kept to the column, the channels' repeater bands and the
port-buffer clusters, and each of them has its own groups. The top is the
tight case, because its logic is small and spread over 19 separate areas. If
the first placement puts it above 3%, the port buffers of each cluster are
drawn together under the middle of their nibble so that fewer groups reach
them.

B0 respin
---------

B0 is the next stepping at metal-mask cost. It makes two changes, both in the
nibble, and every instance keeps its place and master, so only spare cells and
routing change. The behaviour at the ports and in the status word is given in
*B0 stepping* of the interface.

====================  =================================  =====================
change                behaviour in B0                    what A0 already
                                                         provides
====================  =================================  =====================
seamless rank switch  two RD bursts to different ranks   the rank and last
                      with exactly one cycle between     data cycle of the
                      their ``hphy_rdata`` bursts get a  read leaving the
                      merged postamble and preamble in   core, held beside the
                      that cycle (``hphy_dqs_en`` at 1,  host DQS logic, and
                      ``hphy_dqs_toggle`` at 0)          four spare groups
                                                         there
sticky slip flag      status bit 2 is set by either      the live slip bits 0
                      FIFO's live slip bit and cleared   and 1, status bit 2
                      by the MPR read that returns the   driven by a kept tie
                      status word, and a slip in the     cell, and three spare
                      clearing cycle keeps it set        groups there
====================  =================================  =====================

Rank switch
~~~~~~~~~~~

The toggle register loads the gap cycle's value at the edge that ends the first
read's last data cycle *E*, so the decision is made in *E*. The registers that
A0 keeps for it give most of what is needed there: ``last_read_ended`` is 1 in
exactly the last data cycle of a burst, ``last_read_rank`` holds that burst's
rank, ``next_valid`` shows a beat for *E+2*, and the rank being loaded into
``align_rank[0]`` is that beat's rank. What A0 lacks is a mark for MPR beats.
They enter the output stage with rank 0, so ``last_read_rank`` cannot tell an
MPR burst from a read of rank 0. B0's flop, ``last_read_mpr``, records whether
the beat last loaded into the stage was the last beat of an MPR burst, which
``mpr_pipe[MPR_DEPTH]`` marks. The first beat of an MPR burst is marked by
``mpr_pipe[MPR_FIRST]`` in the cycle before it is loaded. In ``ldb_read_path``
the patch is::

   next_rank = mpr_insert ? 2'd0 : (insert[0] ? transport_rank : align_rank[1]);

   if (!rst_n)
     last_read_mpr <= 1'b0;
   else if (next_valid)
     last_read_mpr <= mpr_pipe[MPR_DEPTH];

   rank_switch = last_read_ended & next_valid & ~mpr_pipe[MPR_FIRST]
                 & ~last_read_mpr & (next_rank != last_read_rank);

   hphy_dqs_toggle <= align_valid[0] | (data_valid & next_valid & ~rank_switch);

``hphy_dqs_en`` keeps its A0 logic, because A0 already drives the gap cycle.
Every input of the change is a register output or a register's D input, so
the ECO finds it in the A0 netlist whatever synthesis has done to the logic
between: ``next_rank`` is the D input of the two ``align_rank[0]`` flops and
``next_valid`` that of ``align_valid[0]``, where it is gated by the reset as
the toggle register's own input is. The change takes about 20 cells (the 2-bit
compare, the five-input AND, the flop's hold and the toggle gating) and the
flop from the four groups beside the DQS registers, which hold 24 gates and 8
flops. Its longest path runs from the transport register's rank delay through
the ``align_rank[0]`` mux and the compare into the toggle register, about ten
cells in one cycle (estimate).

Slip flag
~~~~~~~~~

In ``ldb_mpr_readback`` the flag replaces the tie cell's net as bit 2 of the
register word::

   status_read = read_stage[4] & (space_stage[4] == SPACE_REGISTERS)
                 & (index_stage[4] == 4'd0);

   if (!rst_n)
     slip_flag <= 1'b0;
   else
     slip_flag <= (slip_flag & ~status_read) | host_slip | dram_slip;

``read_stage[4]`` marks cycle *R+4*, in which the returned word is loaded. The
word therefore takes the flag's old value, and a live bit that is 1 in the same
cycle sets the flag again, which gives the interface's rule for a slip in the
cycle of the clearing read. The reset is the partition's chip reset. The
strobe-domain resets do not reach the flag, and they only hold the live bits at
0. The decode of seven bits, the OR, the hold and the reset gating come to
about 12 cells, which with the flop come from the three groups beside the
status word (18 gates and 6 flops). The tie cell stays in place without a
load.

Flow and sign-off
~~~~~~~~~~~~~~~~~

The B0 flow starts from the A0 database. The RTL change is a patch in
``eco/`` that make applies to a copy of the RTL, and the ECO is a script on
the routed A0 database. A0's RTL and scripts stay as they are, so make still
rebuilds A0. B0 has its own sign-off configurations, ``signoff/ldb_nibble_b0.toml`` and
``signoff/ldb_core_b0.toml``, with the same limits, a ``[frozen]`` table and its own
targets. It is done when the ECO database is equivalent to the patched RTL,
signs off at both levels, the layers below M1 of A0 and B0 compare equal, and
no instance has moved.

The reference model takes the stepping as a setting, A0 unless the testbench
is started with ``+stepping=b0``, which the B0 configurations add to each of
their runs. With B0 selected, ``rank_switch`` also checks reads one cycle apart
to the same rank, to different ranks and next to an MPR read, and ``slip``
checks status reads before, in and after the cycle in which a live bit rises.

Verification
------------

A reference model in SystemVerilog is written from this document and the
interface before the RTL. One self-checking testbench, ``ldb_core_tb``, drives
BCOM, models both PHYs and serves both levels. At the partition level the
nibble is named ``dut.u_nibble_0``.

================  ============================================================
run               what it exercises
================  ============================================================
``workload``      seamless same-rank writes and then reads (tCCD of four
                  cycles) to all six nibbles, printing the figures
                  ``write_bits_per_cycle`` and ``read_bits_per_cycle`` over
                  the steady-state window and giving the activity for power
``rank_switch``   reads and writes to different ranks at the minimum gap, with
                  unequal rank delays and codes, checked beat by beat
``strobe``        strobes that stop and restart between bursts and drift in
                  phase
``chip_reset``    chip reset in mid-traffic and an access in the first cycle
                  after it
``strobe_reset``  each strobe-domain reset alone in mid-traffic, with the
                  strobe idle through it, and an access right after it is
                  cleared
``cw_traffic``    control-word writes during traffic
``train_dram``    DRAM-side sweep over phase and Vref
``train_host``    HWL sweep over phase and Vref
``train_1d``      sweeps over phase alone (MREP, MWD, DWL)
``slip``          a forced pointer slip, seen in the status word
``mpr_sweep``     MPR reads of maps and results during and after a sweep, and
                  reads of the unused address space, each right after a map
                  read
``random``        random command mix against the reference model
================  ============================================================

The top's goal is at least 48 data bits per core cycle in each direction,
which is 57.6 Gb/s at 1.2 GHz. Rank switches need an idle cycle, so they are
checked in ``rank_switch`` for data, codes and latency but not for throughput.

Signoff judges both levels. Our own scripts cover the rest: utilization,
spare area and distance, SLVT share (at most 25% of cells), skew and insertion
delay, flat timing across the hierarchy, a scan shift simulation through every
chain, a four-state reset simulation in which no control output is unknown
after reset, and the A0 to B0 layer comparison.

Risks
-----

At 56% with spare groups, the hardest paths to close are expected to be the
rank select across the row, the strobe-to-output stages, and the lanes behind
the 256-bit map reads. Pin access on M1 and M2 beside the SRAMs and the SLVT
share add to that. The top's spare share is close to its limit, as shown above.
