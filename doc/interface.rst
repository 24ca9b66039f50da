########################
Miltenberg-MAC Interface
########################

=======
1 Ports
=======

Miltenberg-MAC connects to the NPU through a 256-bit AXI4-Stream input for
weights and activations, a 128-bit AXI4-Stream output for partial sums, a
32-bit AXI4-Lite register port with one interrupt, and clock, reset and test
pins. Every stream and AXI4-Lite port is registered next to its pin, and the
stream outputs come from a two-entry buffer through a multiplexer on its
registered read pointer. Every ready output is a flip-flop, and a ready input
feeds only the flags of one local buffer.

A budget is the delay allowed outside the block, the same in each direction.
For an input it runs from the launching clock edge to the pin, and for an
output from the pin to the capturing edge. The minimum delay outside is 0 ps,
for hold. Stream
budgets count from the clock arrival at a reference register of the block
whose arrival is the mean of the block's own registers. The array's tree
brings every register group to one latency, so the port registers arrive
with that mean, and the integrator balances the block's reported insertion
delay. AXI4-Lite and
``irq`` budgets count from the ``clk_reg_out`` pin. For timing, each input is
driven by a BUFx4_ASAP7_75t_L cell and each output drives 10 fF.

1.1 Stream in
-------------

The stream-in ports are on the west edge and are listed below.

================  =====  =====  =======  ======  ==============================
Port              Dir    Width  Clock    Budget  Description
================  =====  =====  =======  ======  ==============================
s_axis_tdata      in     256    clk      500 ps  Beat data
s_axis_tvalid     in     1      clk      500 ps  Beat offered
s_axis_tlast      in     1      clk      500 ps  Last beat of a packet
s_axis_tready     out    1      clk      500 ps  Block takes the beat
================  =====  =====  =======  ======  ==============================

1.2 Stream out
--------------

The stream-out ports are on the east edge and are listed below.

================  =====  =====  =======  ======  ==============================
Port              Dir    Width  Clock    Budget  Description
================  =====  =====  =======  ======  ==============================
m_axis_tdata      out    128    clk      550 ps  Four partial sums
m_axis_tuser      out    16     clk      550 ps  Vector, group and beat index
m_axis_tvalid     out    1      clk      550 ps  Beat offered
m_axis_tlast      out    1      clk      550 ps  Fourth beat of a packet
m_axis_tready     in     1      clk      550 ps  Sink takes the beat
================  =====  =====  =======  ======  ==============================

1.3 Register port
-----------------

The register port and the interrupt are on the west edge and are listed
below. The AXI4-Lite ports and ``irq`` are timed against ``clk_reg_out`` with
a budget of 800 ps each way. ``clk_reg_out`` rises with every second rising
edge of ``clk`` and is high for the first half of that core cycle (period
2 ns, high 0.5 ns), so the master uses its rising edge only.

================  =====  =====  ===========================================
Port              Dir    Width  Description
================  =====  =====  ===========================================
clk_reg_out       out    1      Register clock, forwarded, for the master
s_axil_awaddr     in     12     Write byte address
s_axil_awprot     in     3      Ignored
s_axil_awvalid    in     1      Write address offered
s_axil_awready    out    1      Write address taken
s_axil_wdata      in     32     Write data
s_axil_wstrb      in     4      Byte enables
s_axil_wvalid     in     1      Write data offered
s_axil_wready     out    1      Write data taken
s_axil_bresp      out    2      Write response, always OKAY
s_axil_bvalid     out    1      Write response offered
s_axil_bready     in     1      Master takes the response
s_axil_araddr     in     12     Read byte address
s_axil_arprot     in     3      Ignored
s_axil_arvalid    in     1      Read address offered
s_axil_arready    out    1      Read address taken
s_axil_rdata      out    32     Read data
s_axil_rresp      out    2      Read response, always OKAY
s_axil_rvalid     out    1      Read data offered
s_axil_rready     in     1      Master takes the data
irq               out    1      Interrupt, active high, level
================  =====  =====  ===========================================

1.4 Clocks and resets
---------------------

The clock and reset pins are listed below. Their timing is given in the
Miltenberg-MAC Specification, section 2.1, and in section 7 below.

================  =====  =====  ==============  =============================
Port              Dir    Width  Edge            Description
================  =====  =====  ==============  =============================
clk               in     1      south, centre   Core clock, 1 GHz
scan_clk          in     1      south           Scan shift clock, 100 MHz
rst_n             in     1      west            Core reset, asynchronous,
                                                active low
reg_rst_n         in     1      west            Register reset, asynchronous,
                                                active low
================  =====  =====  ==============  =============================

1.5 Test
--------

The test ports are on the south edge and are listed below.

================  =====  =====  ==========  ======  ===========================
Port              Dir    Width  Clock       Budget  Description
================  =====  =====  ==========  ======  ===========================
test_mode         in     1      static      none    Selects scan_clk
scan_en           in     1      static      none    Scan enable, clock-gate
                                                    test enable
scan_in           in     16     scan_clk    5 ns    Chain inputs
scan_out          out    16     scan_clk    5 ns    Chain outputs
mbist_en          in     1      async       none    Runs MBIST while high
mbist_done        out    1      clk         100 ps  MBIST run finished
mbist_fail        out    1      clk         100 ps  Some SRAM failed
================  =====  =====  ==========  ======  ===========================

In ``func`` and ``mbist`` the scan ports and the MBIST results are timed
against ``clk`` with an outside budget of 100 ps. The results are levels
that the tester reads after the run, so the small budget leaves the chain
links into and out of the tiles most of the cycle.


===================
2 Stream-in packets
===================

2.1 Framing
-----------

Every packet starts with a header beat whose bits [3:0] give its type, and
``s_axis_tlast`` marks its last beat. A job is a job header packet, G group
packets in table order and then V vector packets. After power-on and after
every core reset the first job header must follow a closing beat with
``s_axis_tlast`` high (section 7.5). The packet types are listed below.

=====  ===========  =========================  ================================
Type   Packet       Beats                      Content
=====  ===========  =========================  ================================
1      Job header   1 + G                      Sizes and group table
2      Group        1 + B_g                    Weights of group g
3      Vector       1 + ceil(N/32)             Activations of one vector
other  none                                    Error (section 6)
=====  ===========  =========================  ================================

2.2 Job header packet
---------------------

Beat 0 of a job header carries the job's sizes, as listed below. Other bits
are zero and are not checked.

=========  ======  =========================================  ==============
Bits       Name    Meaning                                    Valid
=========  ======  =========================================  ==============
[3:0]      type    1                                          1
[14:8]     G       Group count                                1 to 32
[27:16]    N       Vector length in activations               1 to 2,048
[47:32]    V       Vector count                               1 to 65,535
=========  ======  =========================================  ==============

Beats 1 to G carry the group table, one beat for each group in group order
g = 0 to G - 1, with ``s_axis_tlast`` on beat G. The fields of a table beat
are listed below.

==============  ======  =======================================  ===========
Bits            Name    Meaning                                  Valid
==============  ======  =======================================  ===========
[8l+7:8l]       words   Words of lane l (l = 0 to 15)            1 to 255
[143:128]       E_g     Entries of the group, for planning       any
==============  ======  =======================================  ===========

Other bits of a table beat are ignored.

The words of group g in weight SRAM s (s = 0 to 3) are W_gs, the sum of the
word counts of lanes 4s to 4s+3. A group fits a tile only if W_gs is at most
256 less the words already planned there, for every s, so a group with some
W_gs over 256 fits no tile. The segment length P is N rounded up to a multiple
of 8.

2.3 Group packet
----------------

A group packet carries the weights of one group in B_g data beats after its
header beat, where B_g is the largest W_gs of the group, with
``s_axis_tlast`` on the last data beat. The fields are listed below.

===============  ============  =============================================
Beat             Bits          Meaning
===============  ============  =============================================
0 (header)       [3:0]         type 2
0 (header)       [13:8]        g, the next group in table order
1 + k            [64s+63:64s]  Word k of SRAM s for this group
===============  ============  =============================================

Other bits of the header beat are ignored. Within SRAM s the group's words
are those of lane 4s, then lanes 4s+1, 4s+2 and 4s+3, each lane's region
exactly its word count long. Word slots k >= W_gs of SRAM s are ignored.

The tile finds the lane regions from the row ends. SRAM s takes the group's
words until it has seen four entries with the last flag set, and lane 4s+i
starts after the word that holds the i-th of them. The host must therefore
place exactly one row end in each lane's region, in its last word, so that
the first W_gs words of SRAM s hold the four row ends of lanes 4s to 4s+3.

The parser checks this on every data beat of a group packet. For each SRAM s
it counts the entries with the last flag set in word slots k < W_gs, and the
group's row ends are wrong (``ERROR.ROW_ENDS``) when some word holds more than
one row end, when word W_gs - 1 holds none, or when the count over the W_gs
words is other than four. A group whose row ends are wrong has already been
passed to its tile, which may wait for words that never come or compute with
wrong lane regions. The block therefore sets ``STATUS.ROW_FAULT``, which stays
set until a core reset, and raises ``IRQ_STATUS.ERROR``. Recovery is a core
reset. Word slots k >= W_gs are not checked.

2.4 Weight word and entry
-------------------------

A 64-bit weight word holds four entries, entry e at bits [16e+15:16e], with
entry 0 first in row order. The fields of an entry are listed below.

=========  ======  ==========================================================
Bits       Name    Meaning
=========  ======  ==========================================================
[7:0]      value   Weight, signed INT8
[11:8]     gap     0 to 15
[12]       last    Final entry of the row, the partial sum is complete after
                   it
[13]       pad     Empty slot after the row's last entry in the row's final
                   word, with no multiply and no column advance
[15:14]    zero
=========  ======  ==========================================================

The column of an entry is the previous column plus the gap plus one, with -1
before the row's first entry, so the first entry's column is its gap. A gap
over 15 is carried by filler entries (value 0, gap 15), each advancing the
column by 16. An empty row is one entry of value 0, gap 0 and last 1. A
lane's last word holds its row's last entry followed only by pads, and every
column is below N. For example, a row with nonzeros at columns 2, 3 and 40
is encoded in two words as gap 2, gap 0, two fillers (columns 19 and 35),
gap 4 with last set, and three pads.

2.5 Vector packet
-----------------

A vector packet carries one vector after its header beat, with
``s_axis_tlast`` on beat ceil(N/32). The fields are listed below.

===============  ============  ==============================================
Beat             Bits          Meaning
===============  ============  ==============================================
0 (header)       [3:0]         type 3
0 (header)       [31:16]       Vector index, 0 to V - 1, the next one
1 + k            [8i+7:8i]     Activation 32k + i, signed INT8
===============  ============  ==============================================

Other bits of the header beat are ignored. Activations at index N and above
are ignored and reach the tiles as zero.


=========
3 Results
=========

Each segment (one group on one vector) returns one result packet of four
128-bit beats, with ``m_axis_tlast`` on the fourth. Beat q (q = 0 to 3)
carries the sums of lanes 4q to 4q+3, lane 4q+i at bits [32i+31:32i], as
32-bit signed two's complement values that wrap. Lane l of group g is row
16g + l of the job's row order, as the host packed it. The user bits are
listed below.

=========  ===================================================
Bits       Meaning
=========  ===================================================
[15:8]     Vector index, low 8 bits
[7:2]      Group index g
[1:0]      Beat index q
=========  ===================================================

Packets of one tile come in its segment order, which is vector-major, with the
groups of each vector in the order in which the tile received them. Packets of
different tiles interleave in any order, and a packet is never split by
another. A job is done when all G x V of its packets have been accepted and the
parser has finished its last vector packet. It then sets ``IRQ_STATUS.DONE``
(section 5.4).


=====================
4 Stream flow control
=====================

4.1 Stream in
-------------

The block takes a beat on each clock edge at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high, and the source may drop ``s_axis_tvalid``
between any two beats. ``s_axis_tready`` is low in the following cases:

* from the early tap of a core reset until the core is out of reset
  (section 7),
* while ``mbist_en`` is high,
* after the first table beat of a job header while the older of the two jobs
  before it is unfinished (section 4.3),
* on a group packet's header beat until its tile has drained the previous job
  or a steal takes the group (Miltenberg-MAC Specification, section 4.3),
* after the first data beat of a vector packet while some tile of the job's
  mask has no free activation buffer,
* while the parser cannot pass on the beat it holds.

``mbist_en`` reaches the ready through its two-flop synchronizer. Counting
edges from a change of ``mbist_en`` as in section 7.1, ``s_axis_tready`` is
low after edge 3 once ``mbist_en`` has risen, so the last beat can be taken
at edge 3. Once ``mbist_en`` has fallen, the ready can rise after edge 3.
Where the first stage resolves late, each figure moves one edge later.

Vector data enter the tiles at 8 activations a cycle, so the block takes at
most one vector data beat in four cycles. Group data beats can be taken one a
cycle.

4.2 Stream out
--------------

The block holds ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast``
steady while ``m_axis_tvalid`` is high and ``m_axis_tready`` is low, and keeps
``m_axis_tvalid`` high until the beat is taken, except in a core reset. The
sink may hold ``m_axis_tready`` low for any time without loss of results. The
output FIFO in the top then fills, the top grants no more result credits, the
tiles keep their complete packets, their lanes hold at their next row end,
the windows stop, no activation buffer is freed and ``s_axis_tready`` falls.
To avoid a deadlock the sink must take results without waiting for the input
stream to progress.

4.3 Jobs back to back
---------------------

A job header may follow the last vector packet of the previous job directly.
The block takes its first beat once the parser has passed on the previous
job's last vector beat, which it does one activation word a cycle, so up to 4
edges after that beat is accepted, or later where that beat is the only data
beat of its vector and waits for a free activation buffer. A job is
unfinished from its header's first beat until it is done, and a dropped job is
finished when it is dropped. A job is done when all G x V of its packets have
been accepted and the parser has finished its last vector packet.

While the older of the two jobs before a header is unfinished, the block takes
the header and the first beat of its table and holds ``s_axis_tready`` low on
the rest until that job is done. A dropped job does not count as one of the
two. The parser checks the held table beat only when it takes it up, so a
TABLE_LENGTH or FIT error for that beat is flagged then.

The new job is planned as its table arrives. Its group packets are taken as
their tiles drain the previous job, so group beats of the new job can wait
while results of the previous job still flow. A tile delivers all its packets
of the older job before any of the newer one, and results of the two jobs from
different tiles can interleave by packet. Each job sets ``IRQ_STATUS.DONE``
and counts in JOBS_DONE when it is done, and the two jobs can finish in either
order. LAYER_CYCLES and LOAD_CYCLES hold the figures of the job that finished
last.


===============
5 Register port
===============

5.1 Transfers
-------------

The register port is an AXI4-Lite slave on ``clk_reg``, which the master
receives on ``clk_reg_out``. Addresses are byte addresses of 32-bit registers,
and address bits [1:0] are ignored. The block takes one write and one read at
a time, as follows:

* ``s_axil_awready`` and ``s_axil_wready`` rise together, for one cycle, only
  while ``s_axil_awvalid`` and ``s_axil_wvalid`` are both high and no write
  response is waiting. The write takes effect on the ``clk_reg`` edge after
  the one that takes it, and ``s_axil_bvalid`` rises with it and stays high
  until ``s_axil_bready``.
* ``s_axil_arready`` rises for one cycle while ``s_axil_arvalid`` is high and
  no read response is waiting. The read samples the register on the
  ``clk_reg`` edge after the one that takes it, and ``s_axil_rvalid`` and
  ``s_axil_rdata`` rise with it and stay until ``s_axil_rready``.

The readies are registers, so each rises at the earliest in the cycle after
the valid that it answers. The responses are always OKAY. Address bits 1:0
are ignored, so every access reaches the whole 32-bit register of its word.
Reads of unmapped addresses return 0, and writes to them or to read-only
registers are ignored.
On RW registers each byte is written only where its ``s_axil_wstrb`` bit is 1,
and on W1C registers a byte whose strobe is 0 clears nothing.

5.2 Register map
----------------

The registers are listed below. The reset value is the value after a reset of
both domains.

=======  ==============  ======  ============  ================================
Offset   Name            Access  Reset         Content
=======  ==============  ======  ============  ================================
0x000    ID              RO      0x4D4D4143    Identification ("MMAC")
0x004    CONFIG          RO      0x01201008    Sizes and version
0x008    STATUS          RO      0x0000FF00    Live state
0x00C    IRQ_STATUS      W1C     0x00000000    Interrupt events
0x010    IRQ_ENABLE      RW      0x00000000    Interrupt enables
0x014    ERROR           W1C     0x00000000    Stream errors (section 6)
0x018    JOBS_DONE       RO      0x00000000    Completed jobs, wraps
0x01C    LAYER_CYCLES    RO      0x00000000    ``layer_cycles`` of the last
                                               completed job
0x020    LOAD_CYCLES     RO      0x00000000    ``load_cycles`` of the last
                                               completed job
0x024    STEALS          RO      0x00000000    Groups loaded into a tile other
                                               than the planned one, wraps
0x028    BIST_FAIL_LO    RO      0x00000000    Failing SRAMs of tiles 0 to 3
0x02C    BIST_FAIL_HI    RO      0x00000000    Failing SRAMs of tiles 4 to 7
0x030    SCRATCH         RW      0x00000000    Free for software
=======  ==============  ======  ============  ================================

LAYER_CYCLES and LOAD_CYCLES count core cycles as defined in the
Miltenberg-MAC Specification, section 7.

5.3 Register fields
-------------------

The fields of CONFIG are listed below.

=========  ==========================  =======
Bits       Field                       Value
=========  ==========================  =======
[7:0]      Tiles                       8
[15:8]     Lanes per tile              16
[23:16]    Groups a job, at most       32
[31:24]    Version                     1
=========  ==========================  =======

The fields of STATUS are listed below. Other bits read 0.

=========  ==================  ================================================
Bits       Field               Meaning
=========  ==================  ================================================
[0]        job active          Some job is unfinished
[1]        loading             The parser is inside a job's header or groups
[15:8]     drained             Bit 8 + t set when tile t has drained its jobs
[16]       BIST running        ``mbist_en`` high and the run not finished
[17]       BIST done           Same as ``mbist_done``
[18]       BIST fail           Same as ``mbist_fail``
[19]       row fault           A group packet's row ends were wrong (section
                               6, ``ROW_ENDS``). Cleared by a core reset only
=========  ==================  ================================================

The bits of IRQ_STATUS and IRQ_ENABLE are listed below. Other bits read 0.

=====  ==========  ============================================================
Bit    Name        Set when
=====  ==========  ============================================================
[0]    DONE        A job completed
[1]    ERROR       A bit of ERROR was set
[2]    ABORT       A core reset ended, whether or not a job was active
[3]    BIST_DONE   An MBIST run finished
=====  ==========  ============================================================

BIST_FAIL_LO holds the fail bits of tile t (t = 0 to 3) at [6t+5:6t], and
BIST_FAIL_HI those of tile t + 4 at the same place. Within a tile the bits
are, from the lowest, the weight SRAMs 0 to 3 and the activation SRAMs 0
and 1.

5.4 Register domains
--------------------

IRQ_STATUS, IRQ_ENABLE, ERROR, SCRATCH and the counters (JOBS_DONE,
LAYER_CYCLES, LOAD_CYCLES, STEALS) take their reset values on a register
reset only, and a core reset leaves them. The counters run on the core clock.
STATUS, BIST_FAIL_LO and BIST_FAIL_HI show live core-domain state. BIST_FAIL
holds the result of the last run until the next run starts or a core reset.
Core-domain values are read without a synchronizer, because ``clk_reg`` is
derived from ``clk``. A core-domain event is held for two core cycles, so
that one ``clk_reg`` edge samples it.

The registers follow an event with the latencies listed below, counted in
core edges from the event's edge n.

=============  ====================================  ========================
Event          Registers                             Change at
=============  ====================================  ========================
Job done       JOBS_DONE, LAYER_CYCLES, LOAD_CYCLES  Core edge n + 2
Job done       ``IRQ_STATUS.DONE``                   First ``clk_reg`` edge
                                                     after n + 3
Stream error   ERROR bit, ``IRQ_STATUS.ERROR``       First ``clk_reg`` edge
                                                     after n + 2
=============  ====================================  ========================

For a job, edge n is the later of the edge that accepts its last result beat
and the edge that opens the cycle in which the parser passes on its last
activation word (Miltenberg-MAC Specification, section 7). For an error, it
is the edge that opens the cycle in which the parser takes the offending beat
out of the input register. An accepted beat waits there until the parser is
ready for it, and a vector data beat leaves with its last activation word, so
an error can be flagged some cycles after its beat was accepted. A read
returns a changed value only if the ``clk_reg`` edge at which it samples
(section 5.1) comes after the change. For a core-domain value that edge is
one or two core cycles after the change at the earliest.

5.5 Requests that meet
----------------------

The outcome wherever two requests meet on one register is listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Read and write of one register taken on the same edge
     - The read returns the value from before the write.
   * - Read taken on a later edge than a write
     - The read returns the written value.
   * - W1C clear and hardware set of the same bit on one ``clk_reg`` edge
     - The set wins and the bit stays 1.
   * - W1C clear of one bit and hardware set of another
     - Both take effect.
   * - Counter or STATUS read while it changes
     - The read returns the value sampled at the ``clk_reg`` edge after the
       one that takes it.
   * - Hardware event while the register domain is in reset
     - Not recorded. STATUS shows the live state once the domain is out of
       reset.
   * - Write to IRQ_ENABLE that enables a pending bit
     - ``irq`` rises one ``clk_reg`` cycle after the write takes effect.

5.6 Interrupt
-------------

``irq`` is a register on ``clk_reg``. It is high while some bit is set in
both IRQ_STATUS and IRQ_ENABLE, following them one ``clk_reg`` cycle later,
and it is low while the register domain is in reset.


========
6 Errors
========

The parser checks every packet. Each error sets its bit in ERROR and sets
``IRQ_STATUS.ERROR``. Header and group errors drop the job. Tiles that have
received groups of a dropped job discard them, and no result of it is sent.
The parser then discards beats through the next ``s_axis_tlast`` if the error
was found inside a packet, and then whole packets until one whose first beat
is a job header. Vector errors are only flagged. The bits, what sets each and
its effect are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 18 46 30

   * - Bit
     - Name
     - Set when
     - Effect
   * - 0
     - HEADER
     - G, N or V of a job header is out of range (G = 0 is an empty table).
     - Job dropped.
   * - 1
     - FIT
     - At planning, no tile has room for a group (some W_gs over 256, or the
       job's earlier groups fill every tile), or a lane's word count in the
       table is 0.
     - Job dropped.
   * - 2
     - TABLE_LENGTH
     - ``s_axis_tlast`` of a job header packet comes before beat G or is
       missing on beat G.
     - Job dropped.
   * - 3
     - GROUP_HEADER
     - A group packet's first beat is not type 2 or names another group than
       the next in table order.
     - Job dropped, the packet discarded through its tlast.
   * - 4
     - GROUP_LENGTH
     - ``s_axis_tlast`` of a group packet comes before beat B_g or is missing
       on beat B_g.
     - Job dropped.
   * - 5
     - VECTOR_HEADER
     - A vector packet's first beat is not type 3 or names another vector
       than the next.
     - Flagged only. The packet is taken as the job's next vector.
   * - 6
     - VECTOR_LENGTH
     - ``s_axis_tlast`` of a vector packet comes before beat ceil(N/32) or is
       missing on it.
     - Flagged only. A short vector is padded with zeros, and beats after the
       last expected one are discarded through tlast. The job completes.
   * - 7
     - TYPE
     - A packet whose first beat is not a job header arrives after the last
       vector packet of a job or after a packet flagged TYPE.
     - Packet discarded through its tlast. No job is affected.
   * - 8
     - ROW_ENDS
     - In a group packet's words for some weight SRAM s, a word slot k < W_gs
       holds more than one row end, word W_gs - 1 holds none, or the W_gs
       words hold other than four (section 2.3).
     - ``STATUS.ROW_FAULT`` set until a core reset. The group has reached its
       tile, whose results and loading are undefined until a core reset.

Once the last group packet is taken, the next V packets are the job's vectors
whatever their headers say. While the parser discards after a dropped job or
after a reset it flags nothing more, except HEADER or TABLE_LENGTH for a job
header that it examines. A dropped job sets no DONE and is not counted in
JOBS_DONE.


========
7 Resets
========

7.1 Latency from the pins
-------------------------

Each reset pin passes a three-stage synchronizer on the core clock. In the
table below, edge n is the n-th rising edge of the core clock after the pin
changes, edge 1 being the first to sample the new level. Where the first
stage resolves late, every figure moves one edge later. The ``clk_reg`` edges
fall on every second core edge, so a register-domain figure names two edges,
one for each phase of ``clk_reg``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Signal
     - Pin falls
     - Pin rises
   * - ``s_axis_tready``
     - Low after edge 3. The last beat can be taken at edge 3.
     - Can rise after edge 4. The first beat can be taken at edge 5.
   * - Core logic of the top
     - Takes its reset values at edge 4.
     - First update at edge 4.
   * - ``m_axis_tvalid``
     - Low after edge 4 at the latest.
     - Low until the next job has results.
   * - Tiles
     - Reset a few edges after the core logic of the top, one edge later
       for each pair to the east, in step with the load bus.
     - Same offsets.
   * - AXI4-Lite readies, response valids and ``irq``
     - Low after edge 2, cleared by the early tap without a ``clk_reg``
       edge. The last transfer can be taken at a ``clk_reg`` edge up to
       edge 2.
     - Low until the register logic's first update. A ready can rise at
       the earliest after that ``clk_reg`` edge.
   * - Register logic
     - Reset at the first ``clk_reg`` edge after edge 4 (edge 5 or 6).
     - First update at the first ``clk_reg`` edge after edge 4 (edge 5 or
       6). The first transfer can be taken one ``clk_reg`` edge later.

A pulse on ``rst_n`` shorter than 5 core cycles acts as a pulse of 5 cycles.
The figures for a rising pin then count as if the pin had risen 5 cycles
after it fell, so the core logic of the top makes its first update at edge 9
after the fall and the first stream beat can be taken at edge 10.

After a reset of both domains the core figures are unchanged. The divider is
held from edge 4 after the later of the two pins falls and restarts at edge 4
after the first of them rises. The register reset then stays asserted for 8
core cycles after the divider restarts. When both pins rise together,
``clk_reg`` rises on edges 4, 6, 8 and so on, the register logic takes its
reset on every ``clk_reg`` edge from edge 4 to edge 12, and it makes its first
update at edge 14. The readies, response valids and ``irq`` are low and
known from edge 2 after the pins fall, power-up included, although
``clk_reg`` is held.

7.2 Core reset during traffic
-----------------------------

A core reset aborts the job in progress and a queued job. On the input stream
the beat taken at edge 3 is the last. The source must then wait for
``s_axis_tready``, send the rest of the cut packet or a single closing beat
with ``s_axis_tlast`` high (its data are ignored), and then resend the job
from its header (section 7.5). On the output stream a packet cut by the reset
is incomplete, and the sink discards it. Every result of an aborted job is
void. The register port runs on, STATUS shows the live state, and
``IRQ_STATUS.ABORT`` is set when the core leaves reset.

7.3 Register reset during traffic
---------------------------------

A register reset ends every AXI4-Lite transfer in progress. A write taken
before the readies fall has taken effect, and its response is lost. A request
that was not taken is not taken until the domain is out of reset. The master
must treat every outstanding request as lost. The streams run on and the core
finishes its jobs, but DONE, ERROR and ABORT events during the reset are not
recorded, and ``irq`` stays low.

7.4 First access after each reset
---------------------------------

After a core reset the first stream beat can be taken at edge 5 after
``rst_n`` rises, and it is handled by the rule of section 7.5. After a
register reset a request offered in the first cycle after ``reg_rst_n`` rises
waits with its ready low. It is taken once the register logic is out of
reset (section 7.1) and answered with the registers at their reset values.
After a reset of both domains the two latencies apply each to its own domain,
the register domain counting from the restart of ``clk_reg``.

7.5 Parser resynchronization
----------------------------

After every core reset, power-on included, the parser discards beats up to
and including the first beat with ``s_axis_tlast`` high, and then discards
whole packets until one whose first beat is a job header. There is no
exception. A source that starts or restarts must therefore begin with the
rest of a cut packet or with a single closing beat with ``s_axis_tlast``
high, even when no packet was cut, and then send a job header. After power-on
the host sends one beat with ``s_axis_tlast`` high (its data are ignored)
before its first job header. Without that beat the parser discards the whole
first job, its header, groups and vectors, and flags nothing.


======
8 Test
======

8.1 MBIST
---------

The MBIST procedure is as follows:

#. With no job unfinished and the streams idle, drive ``mbist_en`` high in the
   ``mbist`` mode (``test_mode`` low, ``clk`` running). ``s_axis_tready``
   is held low while ``mbist_en`` is high, three core edges late
   (section 4.1).
#. STATUS shows BIST running. Every tile tests its six SRAMs, which takes
   2,560 SRAM cycles and a few cycles of pipeline, so ``mbist_done`` rises
   within 3,000 core cycles.
#. ``mbist_done`` rises when every tile has finished, and ``mbist_fail``
   shows whether any SRAM failed. ``IRQ_STATUS.BIST_DONE`` is set, and
   BIST_FAIL_LO and BIST_FAIL_HI show one bit for each failing SRAM.
#. Drive ``mbist_en`` low. ``mbist_done``, ``mbist_fail`` and the BIST fail
   bits keep the result until the next run starts or a core reset.

``mbist_en`` is synchronized in the top by a two-flop synchronizer. A later
run is started in the same way once ``mbist_en`` has been low for at least
two core cycles, and its start clears ``mbist_done``, ``mbist_fail`` and the
BIST fail bits of the previous run. A run ended early by ``mbist_en`` falling
does not raise ``mbist_done``. Counting edges from that fall as in section
7.1, a run counts as ended early only when ``mbist_done`` would have risen at
edge 5 or later (edge 6 where the first stage resolves late). A core reset
ends a run. If ``mbist_en`` is still high, a new run starts as the core leaves
reset. The test overwrites the SRAMs, and the next job loads its weights
afresh.

8.2 Scan
--------

In ``shift``, ``test_mode`` and ``scan_en`` are high and ``scan_clk`` clocks
every register through the core and register clock multiplexers. Chain c
(c = 0 to 15) runs from ``scan_in[c]`` to ``scan_out[c]``. It holds chain
c mod 2 of tile c / 2, rounded down, and a share of the top's registers.


=============
9 Integration
=============

9.1 The block in the NPU
------------------------

The block is a hard macro of 837.648 x 247.320 um. Stream in, the register
port, ``clk_reg_out``, ``irq`` and the resets are on the west edge, stream out
on the east edge, and the clock and test pins on the south edge, with ``clk``
at its centre. Signals use layers up to M7. The supply enters from a bump array
at 50 um pitch over the whole block, VDD and VSS alternating, landing on the
block's M9. The AXI4-Lite master must be clocked from ``clk_reg_out``.

9.2 The tile in the array
-------------------------

Each tile is a hard macro of 199.26 x 99.63 um with every signal port on its
long south edge and its clock pin at the middle of that edge. Tiles 0 to 3 are
placed as drawn north of the spine, and tiles 4 to 7 mirrored about the x axis
south of it, so every port edge faces the spine. Mirroring keeps each pin's
x position, so the two tiles of a pair (t and t + 4) present their pins at
the same places and share one load-bus and one result-bus register stage.
The tile's supply pins are its M6 straps, which the top reaches with M7
straps as described in the Miltenberg-MAC Specification, section 9.1. The
tile routes on M1 to M6, so top-level signals cross a tile only on M7.

9.3 Tile ports
--------------

The tile's ports are listed below. Every input except ``result_credit`` is
registered inside the tile next to its pin. ``result_credit`` feeds the send
logic of the result port directly, so that a beat leaves in the cycle of its
credit. Every output leaves a tile register. At the other end each port meets
a register of the top in the spine. A budget is the part of the period
allowed outside the tile, counted from the mean clock arrival at the tile's
port registers. It is 40% of the period for an input and 50% for an output,
which is 400 ps and 500 ps at 1 GHz and 4 ns and 5 ns in shift.

================  =====  =====  ======  =======================================
Port              Dir    Width  Budget  Description
================  =====  =====  ======  =======================================
clk               in     1      none    Core clock, ``scan_clk`` in shift
rst_n             in     1      400 ps  Synchronous, active low, from the
                                        top's third reset stage
load_valid        in     1      400 ps  One load beat this cycle
load_type         in     2      400 ps  0 descriptor, 1 weight beat,
                                        2 activation word, 3 discard
load_data         in     256    400 ps  Load beat (section 9.4)
act_credit        out    1      500 ps  One-cycle pulse, an activation buffer
                                        released
result_request    out    1      500 ps  A complete packet waits for credits
                                        (section 9.5)
result_credit     in     1      400 ps  One-cycle pulse, sends the next beat
                                        of the requested packet
result_valid      out    1      500 ps  Result beat this cycle
result_data       out    128    500 ps  As ``m_axis_tdata``, 0 while
                                        ``result_valid`` is low
result_user       out    16     500 ps  As ``m_axis_tuser``, 0 while
                                        ``result_valid`` is low
result_last       out    1      500 ps  Fourth beat of a segment, 0 while
                                        ``result_valid`` is low
busy              out    1      500 ps  Groups loaded and not all segments
                                        sent
scan_en           in     1      static  Clock-gate test enable, scan enable
scan_in           in     2      4 ns    Chain inputs, on ``scan_clk``
scan_out          out    2      5 ns    Chain outputs, tied 0 in the RTL and
                                        stitched by the flow
mbist_en          in     1      400 ps  Synchronized in the top, runs while 1
mbist_done        out    1      500 ps  Level, after the run
mbist_fail        out    6      500 ps  One bit for each SRAM, weight 0 to 3,
                                        activation 0 and 1
================  =====  =====  ======  =======================================

9.4 Load beats
--------------

Load beats have no back-pressure, and the top sends only what a tile can
take. The fields of a group descriptor (type 0) are listed below. Other bits
are zero.

==============  =========================================================
Bits            Field
==============  =========================================================
[127:0]         Reserved, 0
[133:128]       Group index g
[159:144]       P, segment length in positions, a multiple of 8,
                8 to 2,048
[175:160]       V, vector count
[176]           First group of a new job in this tile, which forgets its
                old groups
==============  =========================================================

The descriptor is followed by the group's B_g weight beats (type 1), and then
by the next descriptor or by activation words. In a weight beat, bits
[64s+63:64s] are the word for SRAM s, which writes it at its own running
address until the group's words for that SRAM have shown four row ends. The
later words of SRAM s in the group are not written, and lane 4s+i starts
after the word that holds the i-th row end (section 2.3). The tile starts
computing in the cycle after the last weight beat once every SRAM has seen
its four row ends. A tile holds at most four groups, and the top plans no
more.

An activation word (type 2) carries 8 activations in bits [63:0] and, in bit
[64], the mark of the vector's last word. A vector is sent as P/8 words in
order into the tile's free activation buffer. The top sends a vector only with
a credit. A tile gives two credits after reset and one more with each
``act_credit`` pulse. A discard beat (type 3) drops every group that the tile
holds, and the top sends it only to an idle tile.

9.5 Result port
---------------

The tile's result port is pull based. ``result_request`` is high while the
tile holds a complete packet (all 16 sums of its oldest unsent segment) for
which it has received fewer than four credits. The tile holds no credit after
reset. Each ``result_credit`` pulse sends exactly one beat of the requested
packet, q = 0 to 3 in order, in the cycle of the pulse. The top sends credits
only to a requesting tile, four for one packet, and grants that tile again
only after the packet's last beat has reached the top's output FIFO. A credit
to a tile that has no complete packet, or a fifth credit for one packet, is a
fault of the top, which assertions in the tile check in simulation. A tile has
drained a job when it has delivered 4 x V beats for each of its groups of
that job.
