############################
Miltenberg-MAC Design Review
############################

==========
1 Findings
==========

Before any design work the specification was checked by working concrete
cases through it, and every fault found is listed below with its failing
case, its severity, the fix now in the specification and the testbench run
(by ``+test`` name), RTL assertion, sign-off check or flow run that covers it.
Severity is high for wrong results, a hang or a missed target, and medium for
a lost margin, a rare case or a case that only input against the
Miltenberg-MAC Interface reaches. Rows 15 to 19 come from a second reading. Row
20 was found in the design itself. Rows 21 to 25 were found by testbench
runs, the four-state simulation and gate-level simulation after the first
layouts. Rows 26 and 27 come from the first routed array, rows 28 to 37
from the reports and sign-off of runs T8 and A9, rows 38 to 59 from the
closure runs that followed, rows 60 to 64 from simulation at the block's
ports and random draws of the benchmark layer after run A19, and rows 65 to
68 from the array's ECO runs on that RTL. Section numbers refer
to the Miltenberg-MAC Specification unless the Miltenberg-MAC Interface is
named.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A lane receives one four-entry word every four cycles, which is its
       peak rate. When the window holds the lane, entries are still queued
       when the next word arrives, so the word has nowhere to go and the slot
       is lost. Models put the benchmark at 30,200 to 31,200 cycles.
     - high
     - A one-word landing register ahead of each lane's current word, and a
       read in the lane's slot only when the landing register is empty or
       hands its word on in that cycle (5.2).
     - ``workload`` (``layer_cycles`` against the model's count),
       ``groups`` with rows of unequal density that hold the window, every
       sum checked
   * - 2
     - At a group boundary the window base is 352 and a lane's next entry is
       column 3 of the next group. The window cannot slide (3 < 360) and the
       lane does not stall (3 < 384), so it reads slot 3, which holds column
       355, and every later sum of that group is wrong. Widths that are not a
       multiple of 32 break the slot mapping as well.
     - high
     - Lanes and window count stream positions (segment index times P plus
       column) and compare and select on them (5.4).
     - ``groups`` with two and more groups a tile and N = 384 and N = 100,
       every sum checked
   * - 3
     - With base 0 and every lane passed, the window slides to 8. A lane at
       column 12 registers passed (12 >= 8), the window slides again and
       refills slots 8 to 15 with columns 40 to 47, and the lane reads column
       44 for column 12.
     - high
     - Each passed flag is registered for the state after this cycle's
       advance, against both b + 8 and b + 16, and chosen by the slide (5.5).
     - Assertion in each lane that no slide refills a slot the lane still
       needs, active in every run. ``virus`` and the window-stress rows of
       ``groups`` slide on consecutive cycles.
   * - 4
     - With one column decoded at a time, the fourth entry of a word reaches
       the accumulator in cycle 9 (address 1, data 2, waiting to 5, decode
       6, select 7, multiply 8, accumulate 9), and in cycle 10 with a spare
       stage, against the 8-cycle limit.
     - high
     - The word is decoded as it lands, the first column and the column
       steps of all four entries at once, with no spare stage, so entry e is
       accumulated in cycle 5 + e (5.3).
     - Assertion in each lane of at most 8 cycles from read to accumulate
       for an entry whose lane has not stalled since its buffer was last
       empty, active in every run
   * - 5
     - Four SRAMs deliver 16 entries a cycle in all, so 20 lanes get 0.8
       entries a cycle each. With 12 lanes a tile needs three groups and the
       array misses 30,000 cycles.
     - medium
     - ``LANES`` stays at 16, and a tile far from 26,000 cells corrects the
       planned size instead (5.2).
     - Tile synthesis at about 48,500 cells against the estimate of 26,000,
       and the outline corrected to 199.26 x 99.63 um (8.1)
   * - 6
     - An AXI4-Lite master that divides ``clk`` itself is out of phase half
       the time, and data launched 800 ps after its edge then has 170 ps
       instead of 1,170 ps. If a domain's reset held the divider, that
       domain's synchronous reset would see no clock, and a core reset alone
       would stop the register port.
     - high
     - ``clk_reg`` is forwarded on ``clk_reg_out``, the AXI4-Lite and
       ``irq`` budgets count from that pin, and the divider is held only
       while both resets are asserted (2.1).
     - Sign-off timing of the AXI4-Lite and ``irq`` ports against
       ``clk_reg_out``, ``core_reset`` and ``reg_reset`` with register
       accesses continuing
   * - 7
     - At power-on the clock-gate enables are 0, so gated registers see no
       edge during reset (unknown in four-state simulation, stale flags in
       silicon, a hang). With the tiles idle, MBIST gets no clock and
       ``mbist_done`` never rises.
     - high
     - Every enable is work OR reset OR BIST active, computed on the ungated
       side, and each reset pin is held for at least 3 core cycles with the
       clock running (2.3, 3.1).
     - Sign-off gate simulation of every run from random and all-ones
       starts, ``mbist`` starting from idle tiles
   * - 8
     - A 64-row layer fills tiles 0 to 3. Tiles 4 to 7 hold no group, so
       they take the first two vectors into their buffers and release
       neither. The third vector waits for them, and ``s_axis_tready`` stays
       low for good.
     - high
     - A tile mask for each job, vectors only to the tiles of the mask, and
       only their readiness gates the stream. An empty table is an error
       (4.4, Interface 6).
     - ``groups`` with 1, 4 and 7 groups and an empty table
   * - 9
     - Planning already puts each group on the least loaded tile with room,
       so when tiles drain, a tile with room cannot lower the maximum. The
       steal then fires only where it overwrites another lane's words, or
       not at all.
     - high
     - The steal acts on what planning cannot see, jobs back to back. A
       drained tile with room takes the group at the stream head when its
       planned tile is the most loaded and has not drained, and the room test
       applies to every placement (4.3).
     - ``steal`` with an unbalanced first job showing a steal, then two
       benchmark-sized layers back to back, in which a drained tile seldom
       has room and the stream waits
   * - 10
     - ``s_axis_tready`` is still 1 in the cycle before the synchronized
       reset reaches the logic, so a beat completes at that edge and is lost.
       The same holds for ``awready``, ``wready`` and ``arready``.
     - medium
     - The port-ready registers are cleared one edge ahead of the logic
       behind them, and the latency from the pin is specified (3.1,
       Interface 7.1).
     - ``core_reset``, ``reg_reset`` and ``both_reset`` with resets in
       mid-traffic, and the testbench check in every run that no ready or
       valid is high while its domain is in reset
   * - 11
     - SRAM pairs centred at the quarters leave 8.56 um where two pin edges
       of 139 M4 pins face each other. Their 278 nets need 67% of the
       vertical tracks there, before the wrapper registers and about five
       hold buffers for each input.
     - medium
     - Gaps sized by pin edge, one sixth of the free width at each outer
       edge and twice that in each inner gap, 16.6 and 33.2 um, with pair
       centres at x = 33.3, 99.9 and 166.5 um (8.1).
     - Tile global route with no overflow near the SRAM pins, congestion map
       kept with the run
   * - 12
     - With VDD and VSS bumps alternating at 50 um pitch each rail has one
       bump per 5,000 um2. At about 1.2 to 1.5 W/mm2 the top's drop is 2.1 to
       3.3% against a share of 1.6%, while the tile's drop is nearer 0.2%
       than its share of 0.8%.
     - medium
     - Split 0.4% to the tile and 2.0% to the top, 2.4% at virus power in
       all. M8 and M9 straps and pad size come from an estimate before the
       first top floorplan, and the split may move after the first grid runs
       with the sum kept (9.2).
     - Sign-off static IR of each level on the virus activity, before and
       after each hot-spot fix
   * - 13
     - M6 and M8 both run horizontally, and with M7 used only for vias a
       stack exists only where an M8 strap lies over a tile M6 strap of its
       net. Mirroring the south tiles swaps their VDD and VSS order, so most
       M8 straps miss.
     - high
     - Vertical M7 straps over the tiles and the spine, nets alternating,
       with V6 to every M6 strap of their net that they cross and V7 to M8.
       Top signals stay in the spine and the channels (9.1).
     - Sign-off grid and macro checks at the top (every tile supply pin on
       the grid), top IR map
   * - 14
     - The layer must complete within 30,000 cycles with the weights loaded
       once, but counting the load of 1,536 beats puts even the window model
       at 29,800 to 30,700 cycles.
     - medium
     - ``layer_cycles`` counts on the ideal's basis, with the weights
       resident, and ``load_cycles`` and ``job_cycles`` are reported beside
       it (7).
     - ``workload`` prints all three figures
   * - 15
     - With both resets asserted the divider is held, so ``clk_reg`` has no
       edges and the register domain never sees its synchronous reset. After
       release its registers and AXI4-Lite readies start from unknown
       values.
     - high
     - The register reset is synchronized on the core clock and stretched
       until 8 core cycles after the divider restarts, at least four
       ``clk_reg`` edges (3.4).
     - ``both_reset`` with every register read back at its reset value,
       ``reg_reset`` with a request in the first cycle after release,
       sign-off gate simulation from random starts
   * - 16
     - A lane reaches a row end while its previous sum still waits for the
       other lanes of its segment, after a short or empty row or during a
       long stall at the output, and overwrites the waiting partial sum.
     - high
     - A lane is held before a row-end entry while its result register is
       occupied, counting row ends in flight (5.6).
     - ``backpressure`` with long output stalls, ``groups`` with short and
       empty rows, every sum checked
   * - 17
     - A drained tile has room for a stolen group only because its own
       planned groups are not loaded yet. After the steal those groups no
       longer fit and loading hangs.
     - high
     - The room test counts the planned groups that are not yet loaded,
       their words and their number (4.2, 4.3).
     - ``steal`` with jobs back to back. No run builds a taking tile with
       planned, unloaded groups on purpose.
   * - 18
     - Port-ready registers fed from the first synchronizer stage, which can
       be metastable, may resolve differently from the stage behind it, so a
       ready can still be high at the edge at which the logic enters reset.
     - medium
     - A third stage: readies from the second stage, logic from the third,
       and the first drives nothing else (3.1).
     - Sign-off clock-domain crossing check, ``core_reset`` and
       ``reg_reset``
   * - 19
     - After a core reset in mid-packet the source still holds the rest of
       the cut packet, and a parser that takes the next beat as a packet start
       reads weights or activations as a header.
     - high
     - After a core reset the parser discards beats through the first tlast
       and then packets until a job header, and the host closes a cut packet
       with a tlast beat (Interface 7.5).
     - ``core_reset`` with a reset in mid-packet, the cut packet completed
       and a stale packet after it, a closing beat after power-on in every
       run, ``malformed``
   * - 20
     - The tile finds lane regions from the row ends. A group packet whose
       words for one weight SRAM hold fewer than four row ends, because a
       lane's row end is missing, leaves the tile loading when no later
       group follows in it. No activation buffer is released, and the input
       stream stops until a core reset.
     - medium
     - The parser counts the row ends of every group from the group
       table's word counts. A group whose row ends are wrong sets
       ``ERROR.ROW_ENDS`` and ``STATUS.ROW_FAULT`` until a core reset and
       raises ``irq`` (6.2, Interface 2.3).
     - ``malformed`` with a missing row end, a second row end in one word
       and a row end before the last word, each checked in ERROR, STATUS
       and ``irq`` and recovered by a core reset
   * - 21
     - ``m_axis_tready`` also fed the enables of the stream-out clock gates,
       so the ready pin combined with more than its skid buffer and its
       550 ps budget had to cover a gate enable.
     - medium
     - The gates open on held and offered beats, which are registers, and
       the ready pin steers only the hold multiplexers (6.1).
     - ``backpressure`` with the sink stalling for thousands of cycles,
       every beat checked
   * - 22
     - After a job the scheduler's remaining-work figure of a tile stayed at
       its last value, because it is updated only while the stream clock
       runs. A one-group job after an idle array went to tile 1, not tile 0.
     - medium
     - A drained tile counts no remaining work when the next job is planned
       (4.2).
     - ``idle`` with one-group jobs after jobs of 1, 5 and 16 groups, the
       planned tile read from STATUS
   * - 23
     - A core reset of 1 to 4 cycles during result traffic let beats already
       on the spine reach the east end after the arbiter left reset. A stray
       beat entered the output FIFO and the next job hung.
     - high
     - Both core reset taps stay asserted for at least 5 cycles (3.1,
       Interface 7.1).
     - ``core_reset`` with resets of 1 to 8 cycles in result traffic, then a
       fresh job checked beat by beat
   * - 24
     - With both resets asserted from power-up the divider is held, so the
       register domain sees no clock edge in its reset. The AXI4-Lite
       readies, response valids and ``irq`` keep their power-up values
       through the reset and for 3 cycles after it, where AXI requires the
       valids low.
     - high
     - The register port's output registers (readies, valids, ``irq``) clear
       asynchronously on the register domain's early reset, so they are low
       from the first edge after reset ends. Rows 15 and 18 stand.
     - ``make check-xprop`` on the synthesized and final netlists;
       ``reg_reset`` and ``both_reset`` check the outputs low from edge 3
   * - 25
     - The RTL assertions of the result bus and the lanes are evaluated from
       the first cycle, before reset has reached their logic. From a random
       power-up state they fire at once and stop every gate-level run.
     - medium
     - Each assertion waits for 8 cycles in reset, longer than any run of
       low values that a reset pipeline can start with.
     - Sign-off gate-level simulation of the tile's netlists from random
       starts and from all ones
   * - 26
     - The stream gate's enable is the OR of about ten busy flags from both
       ends of the spine, formed in the same cycle. Its four clones are
       clocked about 350 ps ahead of the registers behind them, so the
       enable paths (13 to 24 levels and the spine's length of wire) miss
       setup by up to 404 ps at SS after routing.
     - high
     - The enable is a register on the core clock. It takes the stream
       work, the core-clock flags one cycle ahead (the accepted input beat,
       the tiles' status, the beat one stage before the east end), BIST and
       both resets, so it holds the work of every cycle and the gate stays
       open one edge after the work ends (2.3). An RTL assertion checks at
       every core edge after reset that work never meets a closed gate.
     - Run A7, setup report of the final stage. The twelve testbench runs
       pass with the assertion on; with the look-ahead flags taken out of
       the register it fires in all twelve, and with the gate held open
       all twelve pass with unchanged figures
   * - 27
     - Hold repair in the flow loads both corners in one session, where the
       divided register clock carries the slow corner's latency up to its
       divider at the fast corner too. The flow saw 300 to 670 ps of false
       hold on every path into the register domain and buffered them.
     - medium
     - The flow's constraints time no hold to or from ``clk_reg`` where
       both corners are loaded. After the tree, two sessions that each
       load one corner, slow then fast, time those paths and repair their
       hold, as sign-off times one corner a session.
     - Run A7 against A5, hold cells at the clock stage; run A7's sign-off
       hold report (up to -281.5 ps at SS on those paths)
   * - 28
     - The tile's worst path ran from the ``result_credit`` pin through 15 OR
       levels into the packer's segment vector and met setup by 0.44 ps at SS
       in run T8 (-7.9 ps in T7), held only by SLVT sizing.
     - high
     - The packer computes every next value for both outcomes of the credit,
       which selects at the flops (5.7, 11.3).
     - Tile setup report of each run from T9 on; the bench's twelve runs
   * - 29
     - The enable of each result bus stage gate was formed from the previous
       pair's valid, the core reset and BIST in one cycle. Pair 3's enable
       crossed the spine through about 580 ps of buffers, and its gate was
       clocked about 300 ps ahead of its registers (run A9).
     - high
     - Each gate takes its enable from copies of the previous pair's valid
       and of the BIST state registered beside it, so that no enable crosses
       the spine. An RTL assertion checks that a beat never meets a closed
       stage.
     - The array's setup report; the twelve bench runs with the assertion on
   * - 30
     - A tile's ``mbist_done`` left the tile 654 ps after the clock reached
       its pin (run T8), where the tile port budgets assume the clock to
       output of a register by its pin.
     - medium
     - Every tile output comes from a register, and global placement moves
       each output's register and its buffers to the pin (8.1).
     - Tile sign-off port budgets; the flow's count of moved registers
   * - 31
     - The array was clocked by two trees, the tree builder's for the top's
       registers and a hand H-tree for the tiles, aligned only in their
       means. Hierarchy skew was 464.7 ps at SS against 100 ps and port skew
       135.2 ps against 50 ps (run A9).
     - high
     - One distribution: every sink group hangs off the spine H-tree's taps
       at one target latency, with the tile's own insertion from its routed
       view (2.4, 8.3). The budget is checked on the placed array.
     - ``make check-clock-budget`` (bad case: one group 40 ps late), ``make
       check-skew``, sign-off clock checks
   * - 32
     - In shift, chains passed from register-domain flops to core flops,
       whose tree runs later, and missed hold by 256.6 ps at SS (run A9).
     - high
     - The register-domain flops end their chains after every core flop, so
       that no link runs from the register domain into the core domain
       (10.1).
     - ``make check-scan-top``; sign-off shift hold
   * - 33
     - ``clk_reg_out`` was timed as a data output in shift and missed output
       hold by 265.0 ps (run A9).
     - medium
     - It is a generated clock (``scan_clk_out``) in shift as in the other
       modes (2.1).
     - Sign-off timing of the shift mode
   * - 34
     - Hold of tile results into the result bus fell from -2.0 ps at global
       route to -24.1 ps at FF after routing, with no hold margin at the top
       (run A9).
     - high
     - The flow repairs those captures with 25 ps more hold uncertainty, and
       an ECO stage on the routed database mends the last setup, hold and
       slew misses with the extracted parasitics.
     - The ECO stage's report of each run; sign-off hold at FF
   * - 35
     - 28 pins exceeded the 320 ps slew limit at SS by up to 70 ps after
       routing (run A9), where the repairs kept a 10% margin.
     - medium
     - The array's repairs keep a 25% slew margin, and the ECO stage repairs
       slew on the routed database.
     - Sign-off electrical checks
   * - 36
     - IR drop was judged on the benchmark workload, while 9.2 measures it on
       the power virus. The sign-off power setting ``macro_mw`` adds to the
       SRAM model's own power rather than replacing it.
     - medium
     - Both levels judge IR on the virus test's window, with the SRAM model's
       own power (2.8 mW at TT, above the 1.5 mW of 9.2). The two levels'
       drops are added, scaled by 1.25 and held to 3%.
     - ``make check-ir-sum`` (bad case: over 3% on VDD); sign-off IR
   * - 37
     - Two differences between the documents and the RTL: the gated stream
       logic of an idle array took its reset values one edge after the rest
       of the core logic (Interface 7.1), and the scheduler's remaining-work
       figures stop with the stream clock, where 4.2 counted current work.
     - medium
     - The stream enable register takes the core reset, so the gate is open
       through the reset, with an RTL assertion. Section 4.2 gives the real
       refresh (figures up to 152 stream cycles old), with an RTL assertion.
     - ``core_reset``, ``groups`` and ``idle`` with the assertions on
   * - 38
     - Interface 8.1 and 4.1 hold ``s_axis_tready`` low while ``mbist_en`` is
       high, but the stream input port kept it high through a run; and a
       second MBIST run after a finished one never started with the tiles
       idle in between, because the tile's root clock gate closed as
       ``mbist_en`` fell, before the controller left its finished state
       (bench run ``mbist_repeat``).
     - high
     - The stream input port holds ready low while the test controller's
       run is active. The MBIST controller keeps the tile's clock on until it
       is back in its idle state, so a later ``mbist_en`` starts a new run
       that clears the previous result.
     - ``mbist_repeat``, ``mbist_fault`` and ``mbist``, which the array's
       sign-off runs as one bench run on the RTL and on every netlist
   * - 39
     - After the clock tree of run A10 the array missed setup by up to
       180.4 ps, all of it in clock-gating checks and at the stream ports:
       the core reset into the east end's gates, ``s_axis_tvalid`` into the
       stream input's data gate, tile 7's ``result_valid`` into the pair 3
       stage gate, and ``m_axis_tready`` into ``packet_sent``. Global
       placement had moved the result arbiter, the pipeline stages' control
       registers and the core reset synchronizer away from their seeds,
       towards the stream gate and the west pins.
     - high
     - The core reset synchronizer and test control at the spine centre,
       the registers of each pair and the arbiter are anchored at their
       seeds through global placement and legalized with the rest; the
       register reset synchronizer is anchored at the register block. The
       data gate of the stream input opens on ready alone (11.3).
     - Run A11, its clock tree and sign-off setup; all bench runs
   * - 40
     - The tile's output registers, moved to their pins after clustering,
       were left on leaf buffers up to 108 um away: clock slew 88.5 ps and
       then 67.6 ps at TT against 60 ps in T9's sign-off runs.
     - high
     - The ECO stage moves a leaf buffer whose registers all lie more than
       20 um from it to their centre, and gives a register more than 50 um
       from its leaf a buffer of its own.
     - Sign-off clock slew of T9 (45.9 ps)
   * - 41
     - The ECO stage's incremental detailed route stopped on DRT-1231 at a
       scan enable pin beside new hold buffers, on a net it had not
       touched; the router's error names only the message code.
     - medium
     - The stage reads the pins from its log, takes up their nets' wires
       and routes again, with a full reroute from the global routes as the
       last resort.
     - T9's ECO stage (one round each time)
   * - 42
     - The register clock divider, drawn to the centre by the core reset or
       anchored there, puts the register domain's tree far from its
       registers; its latency sets the array's target (1,159 to 1,182 ps in
       A11's trees) and the register domain's reads of the test controller
       miss setup. Anchored beside the register block, it stopped global
       placement's timing repair with an assertion in the timer.
     - high
     - After placement the divider moves beside the register reset
       synchronizer at the register block with the gate of its D input and
       hangs off the tap of pair 0; the register domain's latency fell to
       771.3 ps and the tiles set the target (802.1 ps). Sign-off lists the
       divider as the register clock's source for port timing.
     - Run A12's clock stage and sign-off setup and clocks
   * - 43
     - In A11's final netlist the net from tile 0's scan outputs into the
       register-domain tails of chains 0 and 1 kept the scan output ports'
       names, which joined the tile's pins to the ports: sign-off's
       structure check read drivers that can fight, and the shift
       simulation lost the tails.
     - medium
     - The scan stitching gives the link into a tail a net of its own.
     - Sign-off structure check and ``make check-scan-top`` on A12
   * - 44
     - The tree builder moves a tree's root cell to the centre of its
       sinks. It took the register clock mux away from the divider towards
       ``clk_reg_out`` (49 um in a trial), so the divider's INVx1 drove the
       wire: 0.774 ns of slew and 51.7 fF against 46.1 fF in A11.
     - medium
     - The mux is held in place while the tree builder runs.
     - Sign-off electrical check on A12
   * - 45
     - The ECO stage's incremental route on A12 ended with 107 end-of-line
       keep-out violations between rerouted nets and held ones, unchanged
       through its last 30 passes.
     - high
     - The stage takes up the nets named in the violations, both sides, and
       routes them again for up to three rounds, and routes the whole
       design again from the global routes if any violation is left.
     - A12's ECO stage and sign-off routing and DRC
   * - 46
     - With the register domain at its registers, the array's setup misses
       are at the stream ports: ``s_axis_tvalid`` into the stream enable
       register, which its other 76 sources hold at the spine centre, and
       ``m_axis_tready`` through the output port's skid logic into its 128
       data registers, with a hold delay cell on the shared ready net.
       Moving the enable register to the valid input (trial A13) moved the
       miss to the parser's state.
     - high
     - The enable register is split by the place of its sources with the
       same value: accepted beats at the valid input, the busy flags of
       each end at that end, the spine's flags, BIST and the resets at the
       centre. The stream output holds its beats in a two-entry buffer
       read through a multiplexer on a registered pointer, so the ready pin
       drives only the pointer, the entry flags and the sent flag.
     - Array sign-off setup on A14, bench run ``backpressure``
   * - 47
     - In shift, the register port and ``irq`` counted their budget from
       the mean clock arrival of every register on ``scan_clk``, mostly the
       tiles'. The register block's read data left the port 105.4 ps ahead
       of that mean at SS in A12, an output hold miss.
     - medium
     - The shift mode names the register clock at the mux's output, as the
       other modes do, and the register port counts from the register
       domain's own registers.
     - Sign-off output hold in shift on A14
   * - 48
     - Every hold miss in A12's sign-off (up to 13.6 ps at FF on 306
       endpoints) was into a scan input of a top register from its chain
       neighbour. Hold was repaired to 0 ps after the tree, and routing took
       the rest, while the functional paths kept their repair.
     - medium
     - After the tree, the scan links get a hold margin of 20 ps in a pass
       of their own, with a delay cell on each short scan input pin, so
       that no functional path takes one (row 53).
     - Sign-off hold on A14
   * - 49
     - A14's ECO stage routed clean, but its moved clock leaves and new
       cells took the worst setup slack from -22.3 to -53.1 ps and hold
       from -10.3 to -20.1 ps at FF, and the stage kept that database.
     - medium
     - The stage keeps an ECO only where it ranks above the routed
       database (fewer classes missed, then smaller misses), and otherwise
       leaves the routed database as its result; row 51 gives its rounds.
     - A14's ECO stage (runs record of 2026-12-22, stream ports)
   * - 50
     - The register clock divider's hold term, both resets asserted, is one
       gate that also feeds the stretch counter, and placement put it beside
       the core reset at the centre. In A14 the register reset ran 325 um
       from the divider to that gate and back, and missed setup into the
       divider by 17.6 ps at SS, with the divider clocked 440 ps ahead of the
       reset synchronizer.
     - medium
     - After placement the divider gets a copy of that gate beside it, whose
       inputs take the nets nearest the divider on the buffer chains of the
       original's inputs; the original keeps its other loads (2.4).
     - The tree stage of A15 (the path at +182.6 ps at SS after the tree)
   * - 51
     - The ECO stage repaired slew with the placement stages' 25% margin and
       read 79 nets as slew misses where sign-off saw one; a BUFx2 that it
       put on the register reset's way into the divider took that path from
       -17.6 to -44.0 ps (A14). A net whose cells it changed lost its
       extracted parasitics and was timed as a bare pin load, so a round's
       repair read +10.2 ps of setup where its routed result read -34.6 ps
       (A15). A second round in the same session stopped the resizer on
       nets whose global routes no longer reached their pins (RSZ-0074).
     - medium
     - The array's ECO keeps a 5% slew margin, judges hold at SS and FF with
       a 5 ps margin, estimates every net from placement before reading the
       extracted parasitics over them, and keeps a 20 ps setup margin. It
       runs in rounds, each in a session of its own from the one before,
       and the best ranked of the routed database and the rounds stands as
       the stage's result. A net named in RSZ-0074 is kept from the repair.
     - A15's ECO stage (runs record of 2026-12-23)
   * - 52
     - An incremental route of the ECO's changed nets can stall on
       violations beside the new cells: A15's first round stood at 89
       (shorts and end-of-line keep-outs on M2) from its 5th pass to its
       64th, and through three rounds on the nets in them.
     - medium
     - The array's ECO ends an incremental route after 24 passes and, where
       violations remain after the rounds on their nets, takes up every
       signal wire and routes the design again from the global routes.
     - A15's ECO stage
   * - 53
     - The scan links' hold pass of row 48 used the resizer's hold repair
       with every other endpoint cut. The resizer puts its delay cell where
       the short path's loads split off, and where a register's output
       feeds a buffer that drives both its chain neighbour and functional
       loads, that is ahead of the buffer: in A15 a 46 ps delay cell on the
       parser's ``group_count[0]`` delayed six functional loads, and that
       path missed setup by 6.7 ps at SS after routing.
     - medium
     - Each scan input short of the margin gets a delay cell of its own on
       the pin, pass after pass, so that nothing else is behind it.
     - The tree stage and sign-off setup of A16
   * - 54
     - Hold into and out of the register domain is timed only in the
       one-corner sessions after the tree, since the sessions with both
       corners loaded give the divided clock the slow latency at the fast
       corner. It was repaired there to 0 ps, and after routing A15 read
       -2.0 ps at FF on 7 AXI4-Lite inputs into the register block; the ECO
       stage, which loads both corners, does not time it.
     - low
     - Those sessions repair the domain's paths, with every other path cut,
       to a 10 ps margin for routing.
     - The tree stage and sign-off hold of A16
   * - 55
     - The ECO stage's whole-design route, its fallback where the changed
       nets' route leaves violations, started from the incremental global
       routes, whose untouched nets kept the guides planned before the new
       cells came. On A16's first round, 525 new cells in the spine (489
       hold delay cells) left 5,362 violations from the 5th pass to the
       24th, 3,357 of them within 3 um of a new cell (shorts and
       end-of-line keep-outs on M2 and M3), and the stage kept the routed database with
       setup -32.2 ps at SS and hold -27.8 ps at FF. A fresh global route
       of the same placement, with the route stage's track reserve, routed
       clean.
     - high
     - The fallback plans a fresh global route with the route stage's
       settings and routes the whole design from it.
     - A16's ECO stage, run again (runs record of 2026-12-23, A16)
   * - 56
     - The ECO stage gives a register that misses setup while its clock runs
       well ahead of the mean a later clock. The stage loads both corners
       and cuts hold in the register domain, so in A17's second round it
       delayed the register block's ``s_axil_rdata[17]`` by 32 ps at FF
       without seeing its scan input's hold, which missed by 7.9 ps at FF in
       sign-off.
     - medium
     - Registers of the clocks whose hold only the one-corner sessions time
       (``corner_domain_clocks``) are left out of that step.
     - A trial of the step on A17's database; sign-off hold of A18 and
       of the release run
   * - 57
     - The one target latency of the array's clock is set at the tree
       stage on estimated parasitics. After routing the groups drift apart:
       in A18 at SS without derates the tiles of pair 2 are clocked 29 ps
       after those of pair 1 (4 ps apart at the tree stage), the register
       domain's registers 26 ps ahead of the earliest tile register, and
       one load bus stage register 18 ps after the next latest top
       register. Skew through the hierarchy stays above 100 ps.
     - high
     - The array's skew stage, after the ECO stage, sets the groups'
       delays again on the routed database from the flat sessions' clock
       arrivals (section 2.4): in A19 one delay buffer ahead of the
       register clock divider, one ahead of pair 1's stream enable
       registers, one leaf resized and one load bus leaf fed from ahead of
       its driver. Skew through the hierarchy reads 89.9, 90.8 and 90.7 ps
       at SS, TT and FF.
     - ``make check-skew`` and its bad case in A19's ``make signoff``
       (run record of 2026-12-24)
   * - 58
     - The skew check set the latest late arrival of a scope against its
       earliest early arrival. A pin's own early and late arrivals differ by
       the range of the kit's pin capacitances (about 24 ps at SS through a
       tile), so the check counted that as skew: 79.8 ps for the tile alone
       in A17, where the late arrivals of its registers spread by 56.3 ps.
     - medium
     - The spread is read within the late analysis and within the early
       analysis apart, and the larger counts (section 2.4). The tile alone
       reads 60.8 ps at SS, and the array 127.5 ps.
     - ``make check-skew`` and its bad case on the release run
   * - 59
     - ``make signoff`` started the array's sign-off beside the tile's. The
       array's levels check wants a finished run of the tile on the same
       GDS, and in A19's run it failed although the tile's run passed
       before the array's ended.
     - medium
     - The tile's sign-off runs beside the array's flow, and the array's
       sign-off after it (Makefile, ``signoff``).
     - The array's sign-off run again by ``make signoff-top`` after the
       tile's in A19's checkout (run record of 2026-12-24)
   * - 60
     - A tile whose lanes all end their rows of the job's last segment
       before the window has taken the last block of the job's last vector
       sends its last packet first. Computing then falls, the window stops,
       and that vector's buffer is never released, so the top's credit count
       of the tile stays one short. After two such jobs the next vector for
       the tile waits for ever: a job of empty rows (N = 256, V = 1) sent
       three times hangs on its third vector with STATUS 0x0000FE01.
     - high
     - The window releases the buffer of the job's last vector as the
       tile's last packet leaves, unless it has already taken the vector's
       last block (section 5.4).
     - ``groups``: a job of empty rows and a job whose rows end at column
       900 or 1500 of 2048, each sent three times
   * - 61
     - ``clk_reg`` came from a toggle flop through the register clock mux.
       In simulation its edge followed the core registers' update at the
       same core edge, so the register domain sampled core values one
       ``clk_reg`` edge earlier than the netlist and the silicon do: after a
       register reset a waiting read was taken at edge 6 instead of 8, and
       at edge 14 instead of 16 with both pins released together.
     - medium
     - ``clk_reg`` is the core clock through a clock gate that passes every
       second pulse, under the divider's enable, so its rising edges are
       the core clock's own (section 2.1, Miltenberg-MAC Interface, section
       1.3).
     - ``reg_reset`` and ``both_reset``: the first read after each reset
       length from 3 to 9 cycles at both phases of ``clk_reg``
   * - 62
     - The ``mbist_en`` synchronizer was reset by the core reset, so after a
       core reset during a run it read low for two cycles while
       ``mbist_en`` stayed high, and ``s_axis_tready`` rose at edges 5 and 6
       as the new run began to overwrite the SRAMs.
     - high
     - The synchronizer has no reset (section 8.1 of the Miltenberg-MAC
       Interface states the restart).
     - ``mbist_repeat``: a core reset 500 cycles into a run with
       ``mbist_en`` high, a beat waiting on the stream
   * - 63
     - The benchmark target was shown on one draw of the layer (seed 1,
       29,880 cycles). Over 24 draws ``layer_cycles`` ranges from 29,238 to
       30,771, and five draws exceed 30,000. One tile paces the array at up
       to 240 cycles a vector, where its lanes wait 40 to 45 cycles a vector
       at the edge of the 32-slot window, and 233 would meet the target.
     - high
     - Not fixed. The miss is listed in the open items with the worst
       figure known, from 400 draws and one further draw.
     - ``make bench-draws`` over seeds 1 to 24
   * - 64
     - ``mbist_repeat``, the run that covers row 38, ran only in the bench
       script, which neither CI nor ``make signoff`` calls.
     - medium
     - The array's sign-off bench list runs ``mbist,mbist_fault,mbist_repeat``
       as one run.
     - The sign-off bench and gate-level runs, in CI on the RTL
   * - 65
     - The ECO stage read the constraints at its load, before any wire, so
       the port budgets' reference pin (the register clock pin nearest the
       mean arrival) was picked on unextracted arrivals. On A21's
       first-round database the stream inputs' hold at FF read -19.0 ps in
       the ECO and -11.6 ps the way sign-off reads it, and a round that
       looked nearly closed was not.
     - high
     - At the array the ECO stage reads the constraints again over the
       extracted wires, at its load and after each round's extraction.
     - A22's ECO rounds, checked one corner a session with the wires read
       first
   * - 66
     - The placer packed 112 of the 256 stream input registers within 8 um
       of the west edge, among 375 pins. The ECO's hold cells on those
       inputs had no room, and its route stood at 601 violations, 376 of
       them in that strip.
     - high
     - A strip 8 um deep of the spine along the west pins holds no cells
       (section 8.2).
     - A22: the first ECO round routed 569 new cells with no violation
   * - 67
     - The clock stage moved the register clock gate 317 um west and left
       the tie cell on its test enable behind, which gave that pin 498 ps
       of slew at SS against 320 ps.
     - medium
     - Tie cells that drive the register clock gate's inputs alone move
       with it.
     - A23's ECO rounds, which count the slew pins of every round
   * - 68
     - In the shift mode the stream and scan inputs count from the mean
       clock arrival of every register on ``scan_clk``, and their capture
       registers' clock lay 10 ps further after that reference at FF than
       in the functional mode. The flow times the functional mode alone,
       so on A23's ECO database 84 such captures met hold in it (+2.3 ps
       and up) and missed it in the shift mode (-7.7 ps).
     - high
     - At the array the ECO's hold repair gives the captures of the
       inputs that the shift mode times 10 ps more hold uncertainty.
     - The flat sessions of ``make skew-plan`` and ``check-flat-timing``,
       and sign-off's slack check, in the shift mode at FF
