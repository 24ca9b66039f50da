############################
Miltenberg-MAC Specification
############################

========
1 Design
========

Miltenberg-MAC is the sparse-weight multiply-accumulate array of an
automotive vision NPU, built in ASAP7 for a 1.0 GHz core clock. The NPU
carries 16 of these arrays. A job loads the compressed weights of one layer
into the array once and then streams activation vectors past them. Each tile
multiplies the rows it holds with every vector and returns one 32-bit partial
sum for each row and vector.

The array holds eight copies of one hardened tile (``mac_tile``) under one
top (``mac_array``). Tiles 0 to 3 stand north of a central spine and
tiles 4 to 7 south of it, each row numbered from west to east. The top holds
the stream-in parser, the row scheduler, the load bus, the result bus with
its arbiter and output FIFO, the stream-out buffer, the register block, and
the clock, reset and test control.
The ports, packets and registers are specified in the Miltenberg-MAC
Interface.

The sizes of the design are listed below.

=============================  ================================================
Item                           Value
=============================  ================================================
Tiles                          8
MAC lanes per tile             16 (parameter ``LANES``, section 5.2)
Weight SRAMs per tile          4, each 256 words of four 16-bit entries
Activation SRAMs per tile      2, each 256 words of eight INT8 activations
SRAMs in the array             48
Window                         32 slots of 8 bits
Groups of 16 rows              at most 4 a tile and 32 a job
Vector length                  1 to 2,048 activations
Accumulator                    32 bits, signed, wrapping
Cells, synthesized             48,500 a tile, 23,000 at the top
Cells, placed                  47,000 a tile
Tile outline                   199.26 x 99.63 um (section 8.1)
Die                            837.648 x 247.320 um (section 8.2)
=============================  ================================================

Every SRAM is the kit's ``fakeram_256x64``: 16.72 x 42.00 um, one read/write
port, every signal pin on one 42 um edge on M4, and timing at the typical
corner only (218 ps from clock to output, 50 ps setup).


==================
2 Clocks and modes
==================

2.1 Clocks
----------

The block runs on a core clock and a register clock divided from it. The
clocks are listed below.

============  ==========  =====================================================
Clock         Period      Source
============  ==========  =====================================================
clk           1.000 ns    pin, core clock
clk_reg       2.000 ns    ``clk`` divided by 2 in the top, synchronous to it
clk_reg_out   2.000 ns    ``clk_reg`` forwarded on an output pin
scan_clk      10.000 ns   pin, scan shift
============  ==========  =====================================================

Inside the top a clock multiplexer selects ``scan_clk`` under ``test_mode``
and ``clk`` otherwise. Its output, the core clock, feeds the top's registers
and the eight tile clock pins. The register clock is the core clock through a
clock gate that passes every second pulse, under the enable of a toggle flop
(the divider), so its rising edges are core clock edges and its high phase
lasts half a core cycle. Under ``test_mode`` a second multiplexer replaces it
with the core clock, so every register shifts on ``scan_clk``. The register clock
leaves the block on ``clk_reg_out`` as a generated clock. The AXI4-Lite master
is clocked from that pin, so it sees the register clock with the block's own
phase. ``clk_reg`` exists only in ``func`` and ``mbist``. In ``shift`` the
register clock mux passes ``scan_clk`` on, and ``clk_reg_out`` stays a
forwarded clock under the name ``scan_clk_out``, which no transfer uses. The
clock at a tile's ``clk`` pin is named ``scan_clk`` in the tile's shift
constraints.

The divider is held, with ``clk_reg`` low, only while the resets of both
domains are asserted. A reset of one domain alone leaves ``clk_reg`` running
with its phase unchanged.

Every clock has a setup uncertainty of 30 ps and a hold uncertainty of 8 ps.
OCV is 5%, early and late, on cells and nets, and 10% on the SRAMs, which
have typical timing only. Setup and hold are signed off at SS, 0.63 V and
100 C, and hold also at FF.

2.2 Modes
---------

The three modes and the static pins that select them are listed below. Each
mode has its own constraints.

======  ===========  =========  ==========  ===================================
Mode    test_mode    scan_en    mbist_en    Clocks
======  ===========  =========  ==========  ===================================
func    0            0          0           clk, clk_reg, clk_reg_out
shift   1            1          0           scan_clk, scan_clk_out
mbist   0            0          1           clk, clk_reg, clk_reg_out
======  ===========  =========  ==========  ===================================

2.3 Clock gates
---------------

Each tile has a root clock gate (``u_root_gate``) at its clock input and,
below it, a gate for each unit: the window, each quad of lanes, the activation
buffer and the result path, one for each group of 8 window slots, and one for
each lane's start address in each group slot of the group table. The port
registers of a tile stay on the ungated clock, and the register that takes
the load data has a gate of its own, open only for beats addressed to the
tile. A tile has 77 gates in all. The top gates its stream units in the same
way. Every gate is a ``clock_gate`` wrapper around the kit's ICG cell with its
test enable on ``scan_en``.

Every enable is the unit's work OR reset OR BIST active, computed on the
ungated side, so that gated registers receive edges during reset and MBIST
reaches idle tiles. The top's stream gate (``u_stream_gate``) is the one exception in
form: its loads span the spine and the gate stands high in the tree, so its
enable comes from registers on the core clock. They take the stream work of
the cycle, the core-clock flags one cycle ahead (a beat accepted at the input
port, the tiles' status and the result beat one stage before the east end),
BIST, the register reset and both taps of the core reset (3.1). The sources
are split by place over four registers whose outputs are ORed at the gate:
accepted beats at the valid input, the busy flags of the west end, those of
the east end, and the spine's flags with BIST and the resets at the centre.
Their OR therefore holds at least the work of every cycle, and the gate
stays open for one edge after the work ends, on which the idle stream logic
holds its state. The early tap opens the gate one edge before the core logic
enters reset, so the stream logic takes its reset values on the same edge as
the rest of the core (Miltenberg-MAC Interface, section 7.1). The root gate of
a tile is open while the tile is busy, in every cycle in which it sends a
result beat or an activation credit or takes a load beat, while the tile's
reset is asserted, and while BIST is active. Result credits reach only a tile
that requests a packet, which is busy.

2.4 Skew
--------

The skew limits are 80 ps between any two registers of a tile and 100 ps
between any two registers of the array. A tile's registers are clocked its
insertion delay after its clock pin, spread over at most 80 ps. The array is
clocked as one distribution: a spine H-tree carries the clock to one tap
under each tile pair, and every sink group hangs off a tap through a buffer
of its own at one target latency. The groups are the two tile clock pins of
each pair, whose latency counts the tile's own insertion from its routed
timing view, the top's registers nearest each pair with their gates, and any
group buffer that the tree builder clones (section 8.3). The register domain
behind the register clock gate is a group as well; its buffer hangs off the
tap of pair 0, beside the register block. The budget is set at SS without derates and
is listed below.

==========================  ===================================================
Part                        Budget
==========================  ===================================================
Root to each pair tap       Same H-tree length to every tap, taps within 25 ps
Tap to tile clock pin       Tile buffer and delay buffers, 20 um of wire
Tile insertion              Mean clock arrival of the tile's registers after
                            its pin, from the tile's routed timing view
Tap to top leaf             Group buffer, delay buffers and the tree builder's
                            tree below it
Group means                 Within half a delay buffer (12.5 ps) of the target,
                            which is the latest group's mean before delays
Top registers               Within 50 ps of the target
Tile registers              Within 40 ps of their mean (80 ps tile skew)
==========================  ===================================================

Two registers of the array are then at most 100 ps apart. Skew is read from
the rising clock arrival at every register and SRAM clock pin without
derates, within the late analysis and within the early analysis apart, and
the larger spread counts. A pin's own early and late arrivals differ by the
range of the kit's pin capacitances (about 24 ps at SS through a tile), which
is no skew between two registers. The register clock gate is clocked
early by its own delay, the mux and the register domain's tree, and it
stands beside the register reset synchronizer with the gates that form its
enable, so that the enable's paths from the divider and the resets stay
short. The divider is a top register like the others. A register that takes a port's signal through logic, such as the
stream enable register and the test controller, is a top register like the
others, at the port registers' arrival. The root gate of a tile adds one level to every tile
register's clock path, which counts in the tile's insertion. The tree is
placed as described in section 8.3, and the budget is checked on the placed
array before routing (``make check-clock-budget``).

The target latency is met on estimated parasitics, and the groups drift
apart once routed. The array's skew stage, after the ECO stage, sets them
again on the routed database: from the clock arrivals of flat sessions on
that database (every register and tile clock pin with its group and leaf,
at SS, TT and FF), a plan adds or takes out delay buffers ahead of group
buffers and changes single leaves whose registers stand apart from their
group, keeping 5 ps of setup and 3 ps of hold margin on every path between
two groups, and the changed clock nets are routed incrementally. The plan
aims at 90 ps, which leaves 10 ps of the limit for that route.

========
3 Resets
========

3.1 Synchronizers
-----------------

The block has two asynchronous, active-low reset pins: ``rst_n`` for the core
domain and ``reg_rst_n`` for the register domain. The kit's scan flip-flops
have no asynchronous reset, so every register but the register port's
outputs (section 3.4) uses a synchronous reset, and each pin is synchronized
in the top by a three-stage ``reset_sync`` on the core clock. The register reset is synchronized on the core clock as well,
because ``clk_reg`` stops while both resets are asserted.

The first stage may be metastable and drives nothing but the second. The
second stage (the early tap) clears the port-ready registers of its domain,
and the third stage resets the logic behind them one edge later. A ready
stays cleared until the logic behind it is out of reset. A port therefore
closes on the edge before its logic enters reset, and no port accepts a
transfer while the logic behind it is in reset.

In the register domain one core edge is not enough, because ``clk_reg`` rises
only on every second core edge. The register logic therefore takes its reset
from the third stage registered once more on the core clock, two core cycles
(one ``clk_reg`` period) behind the early tap. At least one ``clk_reg`` edge
then clears the register port's readies before the register logic enters
reset.

The tiles receive the core domain's third stage pipelined by one register at
each tile pair, in step with the load bus, so a tile sees its reset and the
load beats in the order in which the top produced them. Each reset pin must be
held low for at least 3 core-clock cycles with the clock running. The top
holds both taps of the core reset asserted for at least 5 core cycles,
because result beats already on the spine reach the east end up to 4 edges
after the core logic of the top enters reset. A shorter pulse on ``rst_n``
therefore acts as a pulse of exactly 5 cycles. The latencies from the pins
are given in the Miltenberg-MAC Interface, section 7.1.

3.2 Reset of the core domain alone
----------------------------------

A core reset stops both streams. ``s_axis_tready`` falls from the early tap
and ``m_axis_tvalid`` falls with the logic. The job in progress and a queued
job are aborted, and the tiles are reset and forget their groups. The register
block keeps its stored registers and counters, and sets ``IRQ_STATUS.ABORT``
when the core leaves reset, whether or not a job was active. STATUS and the
BIST fail bits show the live state of the core. After the reset the stream-in
parser resynchronizes as described in the Miltenberg-MAC Interface, section
7.5. It does so after every core reset, power-on included, so the host sends
one beat with ``s_axis_tlast`` high before its first job header. The register
port and ``clk_reg`` run on through a core reset.

3.3 Reset of the register domain alone
--------------------------------------

A register reset returns every stored register and counter to its reset value
and holds the AXI4-Lite ready and response-valid signals and ``irq`` low. The
core finishes its jobs. Hardware events that occur while the register domain
is in reset are not recorded, STATUS still shows the live state, and ``irq``
stays low until the domain is out of reset.

3.4 Reset of both domains
-------------------------

With both resets asserted the divider stops and ``clk_reg`` stays low. The
register domain is still reset, because its synchronizer runs on the core
clock. Its reset is stretched on the core clock so that it stays asserted for
8 core cycles after the divider restarts, and the register logic then sees its
reset on at least four ``clk_reg`` edges. After a reset of both domains every
register holds its reset value.

Without a ``clk_reg`` edge the register port's outputs would keep their
power-up values through such a reset. The flip-flops of the readies, the
response valids and ``irq`` therefore also take an asynchronous clear from the
register domain's early tap, which is low from the second core edge of the
reset, so these outputs are low and known from that edge, power-up included.
There are five of them, because ``s_axil_awready`` and ``s_axil_wready`` share
one, and they keep their synchronous resets as well. The clear is released on
a core edge and ``clk_reg`` is divided from the core clock, so its recovery and
removal are timed like any other path. The kit's scan flip-flops have no
asynchronous reset, so these five are the block's only flip-flops without
scan. The ABORT event of the core reset is recorded
only if the register domain is already out of reset when the core leaves
reset, so it is not recorded when both pins are released together.


=========================
4 Jobs and row scheduling
=========================

4.1 Jobs
--------

A job is a header packet, one packet for each row group, and then one packet
for each activation vector. A row group is 16 rows, one for each lane of a
tile, packed by weight SRAM. SRAM s holds the rows of lanes 4s to 4s+3 one
after the other, and one 256-bit stream beat carries one word for each of the
four SRAMs. The header carries the group table, which gives each group's entry
count and its words for each lane. The host sorts the rows by entry count,
largest first, before grouping them, so that the rows of one group end close
together and the plan, which takes the groups in table order, places the
largest groups first.

A weight entry holds a signed INT8 value, a 4-bit gap and two flags. The
column of an entry is the previous column plus the gap plus one, counting
from -1 before a row's first entry. A gap over 15 is carried by filler entries
of value 0, each advancing the column by 16. The last flag marks the row's
final entry, after which its partial sum is complete, and pad entries fill
the rest of the row's final word. An empty row is a single entry of value 0
and gap 0 with the last flag set. Every column is below the vector length N,
and a segment of the stream is N rounded up to a multiple of 8 positions (P).
The bit formats are given in the Miltenberg-MAC Interface, section 2.

4.2 Planning
------------

The row scheduler plans the job from the group table as it arrives. Each
group joins the queue of the tile with the least load that has room for it,
and a tie goes to the lower tile index.

A tile has room for group g when the tile holds fewer than four groups of the
job and, in each weight SRAM s, the words of g fit in the 256 words less those
of the job's groups already planned for the tile, loaded or not. The words of
g in SRAM s (W_gs) are the sum of the word counts of lanes 4s to 4s+3, which
the parser forms as the table beat passes. The plan keeps for each group only
its four W_gs (9 bits each), its entry count E_g and its planned tile. A group
that finds no tile with room drops the job.

A tile's load is its planned entries of the new job plus its work figure,
the work that it had left on the previous job when the scheduler last visited
it. The scheduler visits the tiles in turn on the stream clock, one every 17
cycles, starting with tile 0 in the first cycle after a core reset and
returning to tile 0 after tile 7. A visit takes the tile's entries of its
running job and the vectors of that job that the tile has not yet swept, and
their product becomes the tile's figure 16 cycles later. The product is formed
one bit of the vector count a cycle, so that the scan needs no multiplier.

A figure is therefore up to 152 stream-clock cycles old when a plan reads it,
and the stream clock runs only while the stream logic has work (2.3). Groups
loaded and vectors swept since the tile's last visit are not yet counted, so a
tile that took its groups shortly before the next job is planned can still
count the figure from before them. A tile that has drained, or that already
holds a group of the new job, counts no work whatever its figure, and so does
a tile whose figure has not been written since the last core reset. An MBIST
run leaves every figure undefined until the tile's next visit. With a single
job every tile has drained, and the load is the planned entry count.

4.3 Loading and the steal
-------------------------

Group packets follow in table order. The group at the head of the stream is
loaded into its planned tile once that tile has drained the previous job. A
tile has drained a job when the top has received every result beat that the
tile owes to it, and a tile with no group of the previous job has drained it.
A tile that receives its first group of a job forgets the groups of the
previous job.

When the planned tile has not drained and no other tile has a greater load, a
drained tile with room takes the group instead. This is the steal. Of several
such tiles, the one with the least load takes the group, and a tie goes to the
lower index. The group's words, entries and group count then move from the
planned tile to the new one, and the STEALS counter adds one. Otherwise the
stream waits until one of the two cases holds.

The room test for the steal counts the new tile's planned groups that are not
yet loaded, so that a stolen group cannot take space that the tile's own
groups need. With a single job every tile has drained when its groups load, so
the steal acts only between jobs that follow each other, where a tile still
busy with an unbalanced previous job would otherwise hold the stream.

4.4 Tile mask and vectors
-------------------------

The tiles that hold at least one group of a job form its tile mask. Each
vector is broadcast to the tiles in the mask only, 8 activations a cycle into
each tile's free activation buffer, and only those tiles can hold up the
stream. A tile outside the mask receives no vectors of the job.

4.5 Jobs back to back
---------------------

A job header can follow the last vector packet of the previous job without a
gap. At most two jobs are planned at any time, and the group table of a job
waits until the older of the two jobs before it is done. The new job is
planned against the loads of section 4.2 as its table arrives, its groups load
as their tiles drain or by a steal, and its vectors go to its own mask. A job
is done when all G x V of its packets, one for each of its G groups and V
vectors, have been accepted and the parser has finished its last vector
packet. The results of two jobs can interleave by packet, and the two jobs can
finish in either order.


======
5 Tile
======

5.1 Units
---------

The units of a tile are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Contents
   * - Weight SRAMs (``u_wsram_0`` to ``u_wsram_3``)
     - 256 words of four 16-bit entries each. Each SRAM feeds its four lanes
       in turn, one word a cycle. The BIST multiplexer sits in the wrapper.
   * - Landing and current-word registers (16)
     - A landing register of one decoded word ahead of the current word, from
       which the lane takes one entry a cycle.
   * - Decoders (4)
     - One for each weight SRAM, shared by its four lanes. The column of a
       word's first entry and the column steps of the other three, computed
       as the word lands.
   * - Activation buffer (``u_asram_0``, ``u_asram_1``)
     - Two SRAMs used in turn by vector. One is written while the other feeds
       the window.
   * - Window
     - 32 x 8-bit circular register array, filled 8 slots a cycle.
   * - Window-advance control
     - Slide and stall decisions, made in one cycle, and the fetch of the
       block that enters the window next.
   * - Select crossbar
     - One 32:1 x 8-bit select for each lane, indexed by the low 5 bits of the
       lane's position.
   * - MAC lanes (16)
     - Signed INT8 x INT8 into a 32-bit accumulator, with a result register
       that takes the sum at each row end.
   * - Tile control
     - Group descriptors, lane regions found from the row ends, job state and
       the ``busy`` output.
   * - Group table
     - Start address of each lane's row in each of the four group slots.
   * - Result packer
     - Result packets, ``result_request`` and the result credits.
   * - MBIST controller
     - March C- over the six SRAMs at 1 GHz.
   * - Clock gates
     - The root gate and the unit gates of section 2.3.

5.2 Lane supply
---------------

Weight SRAM s serves lanes 4s to 4s+3 in fixed rotation, one word a cycle, so
each lane owns one read slot in every four cycles. A word holds four entries,
so the slots deliver up to one entry a cycle to each lane, which is the rate
at which a lane consumes them. A lane reads its region of the SRAM word by
word for its row of each segment, and reads it again for every vector. When a
word with the row end lands, the lane's read pointer moves to its row in the
next segment's group, so no word count is kept.

The tile finds the lane regions itself as a group loads. Weight SRAM s writes
the group's words at its running address until it has seen four row ends
(entries with the last flag set) in them, and any further words for SRAM s in
that group packet are not written. Lane 4s starts at the group's first word
in SRAM s, and lane 4s+i (i = 1 to 3) starts after the word that holds the
i-th row end. Placing exactly one row end in each lane's last word is
therefore an obligation of the host (Miltenberg-MAC Interface, section 2.3).
A group whose words for some SRAM hold fewer than four row ends leaves the
tile in loading if it is the last group that the tile receives for the job.
The tile then releases no activation buffer and stops the input stream until
a core reset. If another group follows in the same tile, the tile computes
with wrong lane regions. The parser detects such a group (section 6.2), but
only after the group has reached its tile.

The word read in a slot lands one cycle later. The lane's decoder adds the
first entry's gap to the lowest column that the entry can have and gives the
column steps (gap plus one) of the other three entries. A lane holds two
words: the current word, from which it takes one entry a cycle, and a landing
register ahead of it. A word that lands while the current word is used up
becomes the current word at once, and otherwise waits in the landing register.
A lane reads in its slot only when its landing register is empty or hands its
word on in that cycle, so the register is free when the word arrives. A lane
held by the window thus skips a slot instead of losing a word, and the landing
register keeps the lane supplied when it resumes.

The lanes start computing in the cycle after the tile's last weight beat and
read their first words while the first vector is still on its way, so they are
ready when vector 0 arrives.

The number of lanes is the parameter ``LANES``, with 16 planned and 12 to 20
accepted after trial synthesis. Four SRAMs deliver at most 16 entries a cycle,
so lanes beyond 16 add area without throughput. With 12 lanes a tile would
need three groups of the benchmark layer, and its ideal alone would be
32,768 cycles. ``LANES`` therefore stays at 16, each SRAM feeding
``LANES/4`` lanes. The tile synthesized at about 48,500 cells, far from the
first estimate of 26,000, so the planned size was corrected (section 8.1) and
the lane count kept.

5.3 Entry latency
-----------------

A weight entry reaches its accumulator at most 8 cycles after its read if its
lane has not stalled since the lane's buffer was last empty. The stages of
the last entry of a word are listed below, counting the cycle in which the
read address is presented to the SRAM as cycle 1.

=======  =================  ===================================================
Cycle    Stage              Action
=======  =================  ===================================================
1        Address            Word address and read enable presented to the SRAM
2        Land and decode    Word decoded and taken as the current word
3 to 5   Wait               Entry waits behind the three entries before it
6        Select             Crossbar picks the activation at the position
7        Multiply           Signed INT8 x INT8 product
8        Accumulate         Product added to the 32-bit accumulator
=======  =================  ===================================================

Entry e of a word (e = 0 to 3) waits e cycles and is accumulated in cycle
5 + e. There is no spare stage. Stage 2 carries the SRAM's time from clock to
output, so its slack is an estimate. An assertion in each lane checks the
limit in every simulation.

A lane that stalls with a word in its landing register keeps that backlog
after the stall, because its reads then supply four entries in four cycles,
exactly what it consumes. The backlog lasts until the lane runs out of
entries, and while it lasts a word waits in the landing register for the
current word to be used up. An entry can then reach its accumulator up to
three cycles later than the table shows, 11 cycles after its read.

5.4 Window and continuous sweep
-------------------------------

A tile sweeps its window over a stream of segments, one segment for each pair
of vector and group that the tile holds. Segments follow in vector-major
order, the segments of one vector taking the tile's groups in the order in
which the tile received them. Each
segment is the vector padded to P positions. Lanes and window count stream
positions (the segment index times P, plus the column), not bare columns. A
lane that finishes its row of one segment moves on to its row of the next
segment without waiting for the other lanes, and every compare stays right
across a segment boundary.

The window holds the 32 positions from its base b, a multiple of 8, with
position p in slot p mod 32. It slides by 8 when every lane's next position is
at least b + 8 and the block of positions b + 32 to b + 39 is at hand, and the
slots of b to b + 7 are refilled with that block. A lane whose next
position is b + 32 or more stalls until the window reaches it. A lane whose
next entry has not yet arrived counts at the lowest position that entry can
have, which is one past its last entry within a row or the start of the next
segment after a row end. A lane with no further segment counts as passed.
Assertions in each lane check in every simulation that no slide refills a slot
that the lane still needs and that every entry is taken from inside the
window.

The block at b + 32 is read from the activation buffer ahead of the slide and
held in a register until the window takes it, so each block is read from the
SRAM once and later load writes to that SRAM do not hold the window back. When
the load writes the block that the window needs in that cycle, the window
takes it from the load data (write-through). A job starts with the base 32
below position 0, so four slides fill the window as the first words of vector
0 are written.

The activation buffer that holds a vector is released, with a pulse on
``act_credit``, once the window has taken its last block for that vector's
last segment. A release in the cycle in which that block is written takes
precedence over the write. When every lane ends its rows of the job's last
segment before the window reaches that block, the tile's last packet leaves
first and the window stops. The buffer of the job's last vector is then
released as that packet leaves, and the vector's remaining words are written
into it and dropped with the tile's next job.

5.5 Window-advance timing
-------------------------

The slide and the stall it returns are decided in one cycle. Each lane
registers its passed flag for the state after this cycle's advance, computed
against both b + 8 and b + 16, and its stall compare against both b + 32 and
b + 40. The slide then selects one of each pair, so a flag always refers to the
base that the window will have. The slide is a 16-input AND of the passed flags
and fans out from the window's centre to the 32 slots in four groups and to
the 16 lanes.

5.6 Accumulation and result registers
-------------------------------------

Each lane multiplies signed INT8 values into a 32-bit accumulator that wraps.
A filler entry multiplies zero, and a pad entry neither multiplies nor moves
the column. When a row's last entry is accumulated, the sum moves to the
lane's result register and the accumulator starts the next row.

A result register holds its sum until the segment's result packet takes it.
A lane is therefore held before a row-end entry while its result register is
occupied or another of its row-end entries is in flight between the current
word and the result register. Without this hold a short or empty row, or a
long stall at the result port, would let a lane overwrite a sum that is still
waiting.
The hold stops the window and, through the activation buffers, the input
stream, so back-pressure at the output reaches the input without loss.

5.7 Result packing
------------------

Each segment gives one result packet of four 128-bit beats. Beat q carries
lanes 4q to 4q+3, and the user bits give the vector, the group and q. The
result port is pull based. When all 16 lanes hold their sums of the oldest
unsent segment, the tile raises ``result_request``, from the cycle in which
the last sum lands until the packet's fourth credit arrives. The tile holds
no credit after reset. Each ``result_credit`` pulse sends the next beat of the
requested packet, q = 0 to 3 in order, in the cycle of the pulse. The credit
input therefore feeds the send logic directly, while every other tile input
is registered on arrival. The packer computes every next value for both
outcomes of the credit, and the credit selects between them at the flops. The result registers of lanes 4q to 4q+3 are freed
as beat q leaves. Between beats ``result_data``, ``result_user`` and
``result_last`` are zero, so that the top can OR the beats of two tiles. The
beat format is given in the Miltenberg-MAC Interface, section 3.


=====
6 Top
=====

6.1 Units
---------

The units of the top are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Contents
   * - Stream-in port and parser
     - Pin register with ready, packet types job header, group and vector,
       error checks including the row ends of group packets, and
       resynchronization after reset.
   * - Row scheduler
     - Planning, tile queues, the steal and the tile mask (section 4).
   * - Load bus
     - 256-bit broadcast along the spine with one register stage at each tile
       pair and a valid for each tile. It has no back-pressure, and the top
       sends only what a tile can take.
   * - Result bus
     - One shared bus along the spine towards the east edge, with a register
       stage at each tile pair that takes the OR of the pair's beats and
       registers each tile's ``busy``, ``result_request``, ``act_credit``
       and ``result_valid``.
   * - Result arbiter
     - Round-robin packet grants of four credits to requesting tiles, into
       fixed arrival slots and only while the output FIFO has room.
   * - Output FIFO
     - 13 result beats at the east end.
   * - Stream-out buffer
     - Two entries at the east pins, read through a multiplexer on a
       registered pointer.
   * - Register block
     - AXI4-Lite slave on ``clk_reg`` with control, status, interrupt,
       counters, BIST status and identification.
   * - Clock and reset
     - Clock multiplexers, divider, forwarding, reset synchronizers and the
       register-reset stretch.
   * - Test control
     - ``mbist_en`` synchronizer, collection of BIST done and fail, scan
       ports.

6.2 Data flow
-------------

The parser turns the input stream into load beats. A group descriptor and the
group's weight beats go to the tile chosen by the scheduler, one 256-bit beat
a cycle. A vector goes to every tile in the mask as 64-bit activation words,
one a cycle, so one 32-activation stream beat takes four load-bus cycles. A
tile takes a vector only while it has a free activation buffer. It has two
after reset and regains one with each ``act_credit`` pulse.

The parser also checks the row ends of every group packet as its weight beats
pass. When the group is placed it takes the group's words W_gs in each weight
SRAM from the scheduler, and it keeps a row-end count for each SRAM that stops
at four. Word k of SRAM s is checked while k < W_gs, from the beat register
and not from the pins. More than one row end in a word, none in word
W_gs - 1, or other than three row ends before that word sets
``ERROR.ROW_ENDS`` and ``STATUS.ROW_FAULT``. The job is not dropped, because
the group has already been sent to its tile, and ``STATUS.ROW_FAULT`` stays
set until a core reset.

Results travel on one shared bus. A tile's ``result_request`` passes east
through one register at each tile pair, as the beats do, to the arbiter at the
east end. The arbiter grants one requesting tile at a time in round robin and
sends it four ``result_credit`` pulses on consecutive cycles, each passing
one register for every pair that it crosses westwards. The tile sends one beat
for each credit, and the beats pass the pair stages east into the output FIFO
and the stream-out buffer. A tile is granted again only after its packet's
last beat has reached the east end, where its request, which took the same
stages, is current again.

Nothing on the spine can wait, so every grant fixes the cycles in which its
beats will arrive at the east end. Those cycles depend only on the tile's
pair. A grant reserves four consecutive arrival slots, and a tile is granted
only while its slots are free, so packets reach the FIFO whole and a pair
stage never holds two beats. The arbiter also grants only while the FIFO has
room for every beat granted and not yet sent plus the four of the new packet.
A beat reaches the east end 3 cycles after its grant from the eastern pair
and 9 cycles from the western pair (the credit register, one stage for each
pair westwards, the tile's send, its pair stage and one stage for each pair
eastwards). At most 9 beats are then in flight at one beat a cycle, and the
next packet needs 4 more entries, so the FIFO holds 13.

The top counts each tile's last beats at its pair stage to know when the tile
has drained a job. The tile's status outputs (``busy``, ``result_request``,
``act_credit`` and ``result_valid``) are registered at the tile pair before
they travel to the trackers and to the clock-gate enable of the stream units.
The tile's ports are given in the Miltenberg-MAC Interface, section 9.3.


============
7 Throughput
============

The benchmark layer is 256 x 384 at 25% weight density over 128 vectors. It
has 24,576 nonzeros at uniformly random positions. Its rows are sorted by
entry count, largest first, and packed into 16 groups, two in each tile, which
fill 75% of the weight SRAMs. Its ideal is 24,576 cycles, which counts the
multiply-accumulates alone (24,576 nonzeros times 128 vectors over 128 lanes).
The target is 30,000 cycles.

The sustained-workload run of the testbench measures three figures, with the
source always valid and the sink always ready. The first two figures count
core cycles from the first event named below to the second. A beat counts at
the edge that accepts it, and a step of the parser at the edge that opens its
cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Figure
     - Definition
     - Held to
   * - ``layer_cycles``
     - First beat of the first vector packet accepted, to the later of the
       last result beat accepted and the end of the last vector packet in the
       parser, with the weights already loaded
     - 30,000 cycles
   * - ``load_cycles``
     - First beat of the job header taken up by the parser (the cycle after
       it is accepted, later only behind the zero padding of a short vector),
       to last beat of the last group packet accepted (1,536 beats at least
       for the benchmark)
     - reported
   * - ``job_cycles``
     - ``load_cycles`` plus ``layer_cycles``
     - reported

The last vector packet ends in the parser as the parser passes on its last
activation word. The parser passes on the words of a vector beat (8
activations each) one a cycle, the first in the cycle after the beat is
accepted, so the end comes w - 1 cycles after the packet's last beat is
accepted, where w (1 to 4) is the number of words in that beat. Only a vector
of one data beat can wait longer, for a free activation buffer.

The ``workload`` run of the testbench measures the figures below on the
benchmark case that the reference model draws (seed 1). The model's own count
for the same case is given beside them.

================  ============  ===============  ==========
Figure            ``workload``  Reference model  Target
================  ============  ===============  ==========
``layer_cycles``  29,880        29,846           30,000
``load_cycles``   1,885
``job_cycles``    31,765
================  ============  ===============  ==========

Over 400 random draws of the benchmark (``make bench-draws``, seeds 1 to
400) the testbench measures 28,737 to 30,780 cycles for ``layer_cycles``, and
the model 28,697 to 30,744; 66 draws exceed the target. One further draw of
the same layer, simulated at the block's ports outside these seeds, takes
31,291 cycles with every sum right (``load_cycles`` 1,882), the worst known,
so the target is not met for every draw. One tile paces the array, since a
vector is sent only when every tile has freed a buffer, and each vector costs
about 128 times that tile's cycles a vector: up to about 244 cycles a vector
on the worst known draw (31,291 cycles over 128 vectors), where on seed 7
(30,771 cycles) its lanes wait 40 to 45 cycles a vector at the edge of the
32-slot window. The target needs 233 or less. The model with a
64-slot window gives 26,815 cycles for seed 1. These figures supersede the first estimate of 28,300 to 28,900 cycles.
The first model also put the layer at 30,200 to 31,200 cycles without the
landing register and at about 31,000 with unsorted groups (estimates).


===========
8 Floorplan
===========

8.1 Tile
--------

The tile is a 2:1 rectangle at 54% starting utilization, where utilization is
the area of the standard cells after scan replacement plus the six SRAMs, over
the core area. The outline was derived from the first scan netlist and has
been fixed in the tile's floorplan script since the RTL freeze. The floorplan
stage reports the utilization that each new scan netlist gives in it. The core
leaves a strip of four rows (1.08 um) below it for the south pins and one row
(0.27 um) above it. The width was solved for the core area, and the height was
rounded to whole rows. The figures are listed below. The cell counts come from
the synthesis, scan and placement stages of the tile flow. Every tile output
comes from a register, and global placement moves each output's register, with
any buffer between it and the pin, to within 10 um of the pin, as the tile
port budgets assume.

========================================  =====================================
Item                                      Value
========================================  =====================================
Cells after synthesis                     48,527, with 5,960 flops and 77
                                          clock gates, and about 4,000
                                          buffers that the flow removes
Cells after placement                     46,704
Standard cells after scan replacement     6,349 um2
SRAMs                                     6 x 16.72 x 42.00 um = 4,213 um2
Core area at 54%                          (6,349 + 4,213) / 0.54 = 19,559 um2
2:1 outline                               199.26 x 99.63 um (53.9% of the
                                          core, rows and sites rounded)
========================================  =====================================

The outline replaces the first estimate of 168 x 84 um, which rested on
26,000 cells (3,380 um2). The tile synthesized at nearly twice that, so its
planned size was corrected rather than its lane count (section 5.2). Every
signal port is on the long south edge, which faces the spine, and routing uses
M1 to M6.

The six SRAMs stand in one row along the north edge, filling the upper 42 um
of the core, in back-to-back pairs. Weight SRAMs 0 and 1 are at the west end,
the activation pair in the middle and weight SRAMs 2 and 3 at the east end,
each with its pin edge facing the logic beside it. The gaps are sized by pin
edge, not by quarter. Each pin edge gets one sixth of the width that the SRAMs
leave free, (199.26 - 6 x 16.72) / 6 = 16.49 um, so the two inner gaps, where
two pin edges face each other, are twice as wide as the outer gaps between a
pin edge and the tile edge. The west edge of each pair is then rounded to the
nearest placement site (0.054 um). The placement that follows is listed below
(orientation R0 puts the pins on the west edge).

=============  ===========  =================  ============
Instance       Orientation  x (um)             Pin edge
=============  ===========  =================  ============
u_wsram_0      R0           16.47 to 33.19     west
u_wsram_1      MY           33.19 to 49.91     east
u_asram_0      R0           82.89 to 99.61     west
u_asram_1      MY           99.61 to 116.33    east
u_wsram_2      R0           149.31 to 166.03   west
u_wsram_3      MY           166.03 to 182.75   east
=============  ===========  =================  ============

The pair centres are at x = 33.2, 99.6 and 166.0 um, the outer gaps are
16.5 um and the inner gaps 33.0 um. Every gap then gives its pins the same
share of the vertical routing. An outer gap offers about 800 M3 and M5 tracks
to the 139 pins of one edge, and an inner gap twice as many to 278 pins,
about a sixth in each case. Each gap also holds the wrapper registers, BIST
multiplexers and hold buffers of the pins that face it.

The lanes of each weight SRAM stand in columns below it, the window and its
advance control sit in the middle below the activation pair, and the
accumulators and the result path run along the south edge to the ports.

8.2 Top
-------

The tiles stand four on each side of a horizontal spine about 40 um high. The
north row is placed as drawn and the south row mirrored about the x axis, so
that every tile's port edge faces the spine. Plain channels of about 8 um
separate the tiles of a row and the rows from the west and east edges, and
channels of about 4 um run along the north and south edges, all within the
12 um limit. Nominally the die is then 4 x 199.26 + 5 x 8 = 837.0 um wide
and 2 x 99.63 + 40 + 2 x 4 = 247.3 um high. The array's floorplan script sets
the exact die. It puts every tile origin on the M5 track grid, so the column
pitch is a multiple of 0.432 um, and it makes the spine and the north and
south channels whole rows of 0.27 um. The resulting sizes are listed below.

==============================  ==========================  ==========
Item                            Sum                         Value (um)
==============================  ==========================  ==========
West channel                    19 x 0.432                  8.208
Column pitch                    480 x 0.432                 207.360
Channel between tiles and east  207.360 - 199.26            8.100
North and south channels        15 x 0.27                   4.05
Spine                           148 x 0.27                  39.96
Width                           8.208 + 4 x 207.360         837.648
Height                          2 x (99.63 + 4.05) + 39.96  247.320
==============================  ==========================  ==========

Tile t of the north row (t = 0 to 3) has its lower left corner at
x = 8.208 + 207.360t, y = 143.64 um, and tile t + 4 lies below it, mirrored,
between y = 4.05 and 103.68 um. The spine runs from y = 103.68 to 143.64 um.
The stream-in parser, the scheduler and the register block sit at the west end
of the spine, with the register reset synchronizer beside the register block,
the core reset synchronizer and test control at its middle, and the arbiter,
the output FIFO and the stream-out buffer at the east end. Each pair's load
bus and result bus stages stand under that pair. The core reset
synchronizer, the test control, the arbiter and the pair stages are anchored
at their seeds through global placement, because placement left free drew
them towards the stream gate and the west pins (design review row 39). The
register clock divider is placed freely (design review row 42). The 375
pins of the stream input and the register port enter the spine on the west
edge, on M4 and M6, and a strip 8 um deep of the spine's rows along them
holds no cells, so that the stream input registers stand behind the pins
and the hold cells on those inputs find room (design review row 66).
Top-level
signals stay in the spine and the channels and route up to M7. Power uses M8
and M9.

The spine carries about 450 bus signals along its length (the 256-bit load bus
and the result bus of 146 bits with their controls, requests and credits),
which need about 13 um of its height on M4 and M6 (36 tracks a micrometre
together). The top's own logic (23,000 cells with 8,407 flops after the array
flow's synthesis, about 4,000 um2) would fill a band of about 9 um along the
whole spine at 54%. The remaining height leaves room for the pins of two tiles
at each pair to turn into the bus.

8.3 Clock tree
--------------

The clock pin is at the centre of the south edge, in the central channel
(x = 418.86 um). The clock mux beside the pin drives one BUFx16f, and that
buffer drives the root net, so that the small mux cell sees one short wire.
The clock rises through the central channel to a trunk buffer and on to the
spine buffer at the die centre. From there each half of the spine gets a
repeater halfway and a branch buffer at x = 211.5 and 626.2 um, which drive
the pair taps at the pair centres (x = 107.8, 315.2, 522.6 and 729.9 um).
Every path from the spine centre to a tap has the same length.

Each tap drives two group buffers. The tile buffer drives the clock pins of
the pair's two tiles, 20 um to the north and to the south. The top buffer
drives the tree of the top's registers nearest that pair, which the tree
builder builds with the gates and the registers behind them. The stream gate,
the only gate on the root with 1,000 registers or more, spreads over every
pair and is cloned once for each pair. The result bus stage gates keep one
cell each, because clones would carry their enables across the spine. A gate
more than 20 um from the centre of its registers moves to that centre. Where
the tree builder clones a gate together with its group buffer, the cloned
buffer is moved to its pair's tap and balanced as a group of its own. Leaf
buffers more than 20 um from their registers move to them, and the leaves of
each group that are early by more than 30 ps get delay buffers against the
latest 97% of the group's leaves. After placement the register clock gate
moves beside the register reset synchronizer at the register block, with
the gates that form its enable and a copy of the gate that holds the
divider while both resets are asserted (the original, which also feeds the
stretch counter, stays beside the core reset at the centre). The register
clock mux stands beside the gate and is held in place while the tree
builder runs, which would otherwise move it to the centre of its sinks. The
gate hangs off the tap of pair 0 through two buffers of its own.

The groups are then brought to one target latency by delay buffers ahead of
their group buffers (section 2.4). The stream port registers that remain
more than 20 ps ahead of their mean get a delay buffer each. The tree stage
writes each group's figures to reports/clock_budget.txt, and the budget check
reads them before routing.

Inside the tile the root gate sits at the clock pin and the tree builder
clocks every register and gate below it. Each SRAM clock pin gets a buffer
of its own, fed from the tree level whose arrival fits the registers' median,
and leaves early by more than 30 ps get a BUFx4 of about 35 ps, so that the
registers and SRAMs of a tile lie within the 80 ps limit.


=======
9 Power
=======

9.1 Grid
--------

The tile has M1 and M2 rails under the cell rows and M5 and M6 straps, and
its supply pins are on M6. The M5 straps cross the SRAMs and pick up their M4
supply pins. The M5 pairs run every 2.7 um and the M6 pairs every 5.4 um.
The M5 pitch is set by the rows that end at an SRAM's halo, which are fed
from one side only. At 5.4 um they dropped 3.5 mV (0.49%, run T6) against 1.8 mV
in the open rows.

The top has a mesh of M8 and M9 straps over the whole die. Over the tiles and
the spine it also runs vertical M7 straps, VDD and VSS alternating. Each M7
strap is joined by V6 to every M6 strap of its net that it crosses and by V7
to M8. The connection therefore holds whether a tile is placed as drawn or
mirrored. Mirroring reverses the order of a tile's M6 straps, and M8 straps
alone would land on the wrong net.

The supply is modelled as pads on M9 at 50 um pitch over the whole die, VDD
and VSS alternating, so each rail has one pad for about every 5,000 um2. On
the 837.648 x 247.320 um die this is an array of 17 x 5 sites, 43 for one rail
and 42 for the other. The
M8 and M9 straps are 1.6 um wide every 10 um, and each modelled pad is a
20 um square, sizes taken from a drop estimate before the first top
floorplan (1.5 W/mm2 in the tiles drops about 0.5% between pads).

9.2 IR drop
-----------

The static drop limit is 3% per rail (VDD and VSS) at 1.25 times the power of
the virus workload. Static drop is linear in current, so the limit at virus
power is 3% / 1.25 = 2.4% per rail. The drops of the two levels add, and the
limit is split between them as follows.

==============  =====================  =======================================
Level           Drop at virus power    Reason
==============  =====================  =======================================
mac_tile        0.4%                   short paths from M1 to the M6 pins
mac_array       2.0%                   all current through the M8/M9 mesh
Sum             2.4%
==============  =====================  =======================================

The split may move after the first grid run of each level, with the sum kept
at 2.4%. Each SRAM counts as at least 1.5 mW (72 mW for the 48). The sign-off
IR runs take the SRAM model's own power on the virus window, about 2.8 mW at
TT for each SRAM, which is above that figure; the sign-off setting for a
macro's power adds to the model's power rather than replacing it, so it is
not used (design review row 36).

The virus workload has 20 vectors of 1,024 activations. Each row holds one
nonzero in every block of eight columns, at a random place, with random values
and activations, and each tile holds one group. Every lane then takes an entry
every cycle, all four weight SRAMs are read every cycle, and one activation
SRAM is read while the other is written. Loading a vector takes as long as
sweeping it (128 load-bus cycles and a header beat for 128 slides), so the
loading paces the window, which slides in about 97% of the cycles. The
``virus`` run of the testbench takes 3,814 cycles in all, and 2,628 from the
first vector beat to the last result beat, in which each window slides 2,560
times. Static IR is run with this activity on each tile and on the top.

Hot spots are cleared with added straps and vias and by spreading clock
buffers, without lowering the workload, while setup and hold stay closed in
every mode. Straps for hot spots go first over the SRAMs and along the tile's
south band, and only then between the lanes, where the crossbar needs the M2
to M6 tracks. The drop of each hot spot before and after its fix is recorded
in runs/.

9.3 Idle power
--------------

Idle power is the standard-cell power with every tile idle and the register
port polled. It must be at most 14% of the standard-cell power at full load
on the sustained workload, because the array sits idle between camera frames
and the ECU's thermal budget counts that time. Idle power comes from the idle
run of the testbench, which reads STATUS back to back with no stream traffic
after a job, and full-load power from the sustained-workload run over its
``layer_cycles``.

A tile with no work, no load beat, no credit, no reset and no BIST has its
root gate closed, and its clock tree and every register below the gate stand
still. The top's stream units are gated in the same way. In idle only the
clock trunk up to the root gates, the port and synchronizer registers, the
gate enables and the small ``clk_reg`` domain switch, and so do the stream
input's 257 data flops, whose gate opens on ``s_axis_tready``, which is high
while the input waits for a beat (11.3). Leakage is then the main
remainder, which is why the Vt mix of section 9.4 is set by slack. Gating
whole units until work arrives follows the practice described in "A
Target-Separable BWN Inspired Speech Recognition Processor with Low-power
Precision-adaptive Approximate Computing", section III.A. The approximate
adders and second supply of that design have no place in this safety part.

9.4 Vt mix
----------

Cells are LVT by default. SLVT cells are used only where timing repair needs
them for slack, and they make up at most 25% of the cells of each level. The
share is checked on the final netlist of each level.


=======
10 Test
=======

10.1 Scan
---------

Every register but the five register-port flip-flops of section 3.4 is a scan
flip-flop (the kit's SDFH cells, with an inverting output), and every clock
gate is an ICG cell whose test enable is ``scan_en``, so all gated clocks run
during shift. Every other reset is synchronous, so no reset needs control
during shift. The asynchronous clear of those five comes from a synchronizer
flop in a chain and can pulse during shift, which changes no chain. Each tile has two chains of about 3,000 flops.
The top has 16 chains, and top chain 2t + k carries chain k of tile t and a
share of the top's own flops. Shift runs at 100 MHz on ``scan_clk``, which
then clocks both the core and the register domain. The register domain's
tree runs ahead of the core's, so its flops end their chains after every
core flop, and no chain link passes from the register domain into a core
flop. The RTL ties ``scan_out``
to 0 and the flow stitches the chains. A shift simulation through every chain
checks them.

10.2 MBIST
----------

Each tile has one MBIST controller, which tests its six SRAMs in parallel
through the BIST multiplexer in each wrapper. It runs March C- with words of
all zeros and all ones in six elements: (w0) up, (r0, w1) up, (r1, w0) up,
(r0, w1) down, (r1, w0) down and (r0) up. This is 10 operations a word and
2,560 cycles for an SRAM. All 48 SRAMs are tested at once. The test is started
by ``mbist_en`` and reported on ``mbist_done`` and ``mbist_fail`` and in the
register block, with one fail bit for each SRAM. It runs at 1 GHz, which rests
on the typical-only SRAM model and is an estimate. The run is shown by
simulation of the final netlist. The procedure is given in the Miltenberg-MAC
Interface, section 8.1.


=======================
11 Sign-off and results
=======================

11.1 Levels
-----------

Each level is signed off by the installed ``signoff`` command with a
configuration of its own. The limits by level are listed below.

============  ===========================  =============  =====================
Level         Cells ceiling                IR at virus    Layers
============  ===========================  =============  =====================
mac_tile      52,000 (synthesized 48,500)  0.4%           M1 to M6
mac_array     30,000 (synthesized 23,000)  2.0%           signals to M7,
                                                          supply to M9
============  ===========================  =============  =====================

Timing is signed off in every mode at the slow and fast corners with
extracted parasitics, with the port budgets of the Miltenberg-MAC Interface,
section 1.

11.2 Estimates
--------------

Figures that rest on the typical-only SRAM model are estimates. These are
every setup and hold slack on a path to or from an SRAM pin (the land and
decode stage, the activation fill of the window and the BIST paths) and the
MBIST clock rate. The cycle counts of the reference model are estimates as
well.

11.3 RTL freeze
---------------

The RTL of both levels is frozen at commit a507a35. From there on an RTL
change needs a reason from a report, a review or a failing test, which its
commit message gives. Since the freeze the RTL assertions wait for 8 cycles
of reset before they check, because gate-level simulation from random
starts stopped at them; the change lies outside synthesis. The testbench covers 98.8% of the tile's lines and
98.5% of its branches, and 97.7% of the array's lines and 96.5% of its
branches (``signoff --only coverage`` at both levels, commit a507a35),
with no exclusion. Coverage has run in CI since the freeze.

Functional changes have followed the freeze, each for a reason from a report.
The stream gate's enable is taken from a register (2.3), because the
combinational enable missed setup by 404 ps at SS in run A7 (design review row
26). The later changes came in one batch, so that both levels were rebuilt
once, with the reasons below.

* That register also takes the early tap of the core reset. With the late
  tap alone the gate opened one edge after the reset reached it, and the
  stream logic of an idle array took its reset values at edge 5 instead of
  edge 4 (Miltenberg-MAC Interface, section 7.1).
* The register port's output flops take an asynchronous clear from the
  register reset's early tap (3.4). The four-state reset simulation
  (``make check-xprop``) found the AXI4-Lite readies, valids and ``irq``
  unknown for three cycles after a power-up reset, because the divider is
  held while both resets are asserted (design review row 24).
* The tile's result packer computes every next value for both outcomes of
  the result credit, which then selects at the flops. The tile's worst path in
  run T8 ran from the ``result_credit`` pin through 15 OR levels and met
  setup by 0.44 ps at SS.
* Each result bus stage gate takes its enable from registers and tile pins of
  its own pair. The enable of pair 3 crossed the spine through about 580 ps of
  buffers in run A9.
* The parser checks every group's row ends (6.2), which the tile relies on to
  find its lane regions (design review row 20).
* The stream input port holds ``s_axis_tready`` low while an MBIST run is
  active, and a tile's MBIST controller keeps the tile's clock on until it is
  back in its idle state, so that a second run after a finished one starts
  (Miltenberg-MAC Interface, sections 4.1 and 8.1; bench run
  ``mbist_repeat``, design review row 38).
* The stream input port's data gate opens on ``s_axis_tready`` alone. With
  ``s_axis_tvalid`` in its enable the clock-gating check missed by 137.7 ps
  at SS after the clock tree of run A10, because the gate is clocked about
  300 ps ahead of the port registers. A beat offered while ready is low is
  never captured, and the flops take the pins while ready is high whether or
  not a beat is valid, which the parser ignores (design review row 39).

Two later changes at the array's stream ports follow the sign-off of run
A12, where both ports missed their budgets at SS (design review row 46).

* The stream gate's enable register is split by the place of its sources,
  with the same value. A beat accepted at the stream input enters a
  register beside the valid input, the busy flags of each end of the spine
  a register at that end, and the spine's flags, BIST and the resets one at
  the centre. With one register, ``s_axis_tvalid`` crossed 390 um before
  five levels of logic and missed setup by 166.8 ps at SS. With only the
  valid input split off, the result arbiter's state crossed 370 um into six
  levels of logic and missed by 92.6 ps at SS at placement.
* The stream output holds its beats in a two-entry buffer, read through a
  multiplexer on a registered read pointer, in place of an output register
  with a skid entry. ``m_axis_tready`` then drives only the pointer, the
  entry flags and the sent flag, where it steered the hold multiplexers of
  all 146 output flops. The ports behave as before in every cycle (bench
  run ``backpressure``).

Section 4.2 was corrected to the scheduler's real refresh of each tile's
remaining work, with an RTL assertion, rather than changing the scheduler.

11.4 Measured results
---------------------

This specification defines each measured figure and its target. The measured
figures (cell counts, slack, skew, IR drop, the idle ratio, ``layer_cycles``,
``load_cycles`` and ``job_cycles``) are recorded in runs/ and in the results
table of the README, together with what was run and what was not.
