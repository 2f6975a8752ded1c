..
   ==========================================================================
   design_review.rst
   Findings of the plan review and their fixes
   ==========================================================================

=========================
Geoduck-RES design review
=========================

Each finding is stated as a failing case of the plan. Findings DR-1 to
DR-10 came from a check of the plan against the requirements before any
design work, and the plan was fixed before the specification was written.
Findings DR-11 to DR-13 were found while the interface specification was
written, and were fixed in the specification and the plan. Findings from
DR-14 on came from a second check of the plan against the requirements
after the design was built. Each of them was tested on the design by the
check that its last column names, and fixed in the specification, the plan
or the RTL as the table states. Findings from DR-19 on came from a review
of the revised plan against the requirements and the first full pass
(run 11). Their last column names the run that covers each, and says so
where that run has not been made yet. DR-36 to DR-40 concern release 1.0
and were fixed after it, and DR-41 a failure of run 26, the first build
of those fixes. P-1 to P-4 came from a review of the power recovery of
release 1.1 (plan, section Power) before its RTL was written.

The findings are listed in the following table. Runs are the testbench runs
of ``tb/README.rst``, named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Without a halo, core block rows 6 and 7 become codable only when
       block row 7 arrives, so the first L-2 beat leaves 36 cycles after the
       last source beat at 8 lanes (57 at 4 lanes), before any added
       register.
     - high
     - Tiles carry a one-block halo on the right and at the bottom (9 by 9
       blocks, 162 source beats), so the last core block waits only for
       halo block (8,8). The pipeline is budgeted at 19 cycles in the front
       end and 13 in the back end.
     - ``FIGURE decision_latency_cycles`` in every run, checked against 34;
       the latency table of the plan.
   * - DR-2
     - Extending tile edges like picture edges predicts column 32c + 31 from
       a repeated column 16c + 15, a value the decoder never forms (100
       instead of 219 at a step edge), and the temporal buffer keeps the
       error.
     - high
     - The halo supplies the right and bottom context, the line buffer the
       rows above and registers the left columns. Only picture edges are
       extended.
     - runs ``short`` and ``narrow`` (step edges at tile boundaries), model
       against RTL on planes of several tiles.
   * - DR-3
     - Temporal tile n arrives 40 cycles late and block (0,0) is coded
       against a stale word, with nothing to report it. Base has the same
       fault at the L-1 stage.
     - high
     - A source beat is accepted only with its base block staged and with
       the temporal beats of every core block that it completes staged.
     - run ``throttle`` (base and temporal delayed and throttled at random).
   * - DR-4
     - Back-pressure on an output lets a later tile overwrite TOUT, CAND or
       the L-1 buffer before the earlier tile has left, and the latency
       bound fails under back-pressure.
     - high
     - Credits at the source gate for the L-1 buffer, the source ring, CAND
       and TOUT. The bound is stated with ``l2_ready`` high, and a tile's
       last source beat waits until earlier L-2 beats are accepted.
     - runs ``l2_backpressure``, ``l1_backpressure``,
       ``temporal_backpressure`` and ``throttle``.
   * - DR-5
     - 8K chroma is 67.5 tiles high. A plane size in tiles pads 16 lines,
       moves the edge and emits their coefficients.
     - medium
     - Plane heights in blocks of 4 lines. The last tile row codes only its
       real block rows, and the edge is repeated at the true picture edge.
     - run ``short``.
   * - DR-6
     - One plane-size register serves luma and chroma, and a write either
       wraps the last luma row or stretches the first chroma row.
     - high
     - Separate luma and chroma sizes. Each plane latches sizes and
       quantizer settings at its first tile.
     - run ``registers``.
   * - DR-7
     - On a plane one tile wide, tile (r,0) reads the rows above before
       tile (r-1,0) has written them.
     - medium
     - Rows above are read within the tile, block by block, as block row 1
       is reconstructed. The tile above writes them within its block row
       7, and since nothing stalls after acceptance, a bank's write and the
       next tile's read of it are at least 36 cycles apart.
     - run ``narrow`` (planes 1, 2 and 3 tiles wide).
   * - DR-8
     - A one-cycle 15x16 multiply with dead zone needs about 0.9 ns in RVT
       against about 690 ps of logic time, and 20 to 24 such multipliers
       in SLVT break the 25% SLVT cap.
     - medium
     - Every multiply is two stages: partial products with carry-save
       reduction, then the final add, dead zone and sign.
     - placed timing at SS (``runs/``), the SLVT share script.
   * - DR-9
     - A buffered clock spine from the west puts 200 ps between port
       registers at the two ends, against 44 ps allowed, and the ECO
       freezes the tree. The stock tree builder's tree of runs 08 to 11
       ran its east branch 70 ps behind its west branch and left 77 ps of
       port-register skew at SS.
     - medium
     - A designed distribution: a spine from the west pin to the middle, a
       symmetric binary tree along the length to 16 taps with equal
       buffers and wire on each level, local trees from the builder below
       the taps, and the early taps padded to the mean arrival.
     - the port-register spread script at the tree step (run 13) and the
       sign-off clocks check of run 21, the first routed run with that
       tree: 19.7, 14.5 and 13.2 ps at SS, TT and FF.
   * - DR-10
     - Two single-port 64-bit banks written at one 128-bit beat per cycle
       have no read slot for the L-2 residual.
     - high
     - Source samples packed to 10 bits. Beats alternate between SRC0 and
       SRC1, and 16 bits of each beat wait in a register ring.
     - runs ``throttle`` and ``workload`` (reads and writes meet on one
       bank), mutants on the ring pointers.
   * - DR-11
     - The temporal stream may run a tile ahead, and at a plane start its
       tile boundaries depend on the plane's height, which is known only
       from the first source tile of the plane. Per-tile TIN banks can then
       not be assigned.
     - high
     - TIN0 and TIN1 form one circular buffer of 256 beats in coded order.
       ``temporal_in_tlast`` is not read, and credits count beats.
     - runs ``throttle``, ``short`` and ``registers`` (temporal beats ahead
       of a plane change).
   * - DR-12
     - A register access in progress when ``rst_n`` falls can be
       acknowledged from a handshake that started before the reset, after
       which the reset undoes a write that the requester saw completed.
     - medium
     - The specification states the outcome by the time of the
       acknowledge: after ``rst_n`` rises the access was carried out after
       the reset, earlier it may have been undone. The read-data hold
       register has no reset, so a read crossing during the reset is
       stable.
     - runs ``core_reset`` and ``reset_sweep``.
   * - DR-13
     - The plan's line buffer ring of three rows serves a read of the rows
       above one tile ahead. Read within the tile instead, two rows written
       in place are enough, and the third row would only add a slot to
       track.
     - low
     - Two rows of 480 words each, written in place by each tile's core
       columns after its own read. The left context of the rows above is
       kept in registers.
     - runs ``narrow`` and ``workload``.
   * - DR-14
     - The architecture plan (section 4) stalls the whole pipeline as one
       unit. The L-1 stage, 180 to 485 um west of the L-2 stage, must then
       stop in the cycle in which the L-2 stage does, on a signal with a
       fanout of thousands of flops. A register on it lets one or two
       beats run into the stopped stage, and without one it misses timing.
     - high
     - Nothing stalls after the source gate. Every wait is tested there, a
       source ring write that meets a read waits in a hold register, and
       each output ready acts only on its own output buffer. Only the
       credit pulses cross the block, each from a register to a counter at
       the gate.
     - The placed database of the current RTL, read at SS with ideal
       clocks: the gate's take reaches 1,178 endpoints within x = 24 to
       124 um, the output readies reach only the east 130 um, and the
       credits cross 241 to 411 um with 63 to 178 ps of slack. Runs
       ``l2_backpressure``, ``l1_backpressure``, ``temporal_backpressure``
       and the pacing check of every run.
   * - DR-15
     - The credits of a source beat leave out the temporal stream. When a
       tile's last temporal beat arrives 100 cycles after its last source
       beat, the L-2 stage waits at block (7,7) and the first L-2 beat
       leaves about 100 cycles after the last source beat, against 34. A
       bench that keeps the temporal stream ahead of the source misses it.
     - high
     - The source beat that completes a core block is taken only with that
       block's temporal beats staged (DR-3), and the last beat of a tile is
       accepted at the port only when it can be taken, so the wait falls
       before the latency interval. The specification says so in its
       latency section.
     - Run ``late_temporal``: the source beat that completes each tile's
       last block waits 106 cycles, and the worst latency is 28 cycles.
       The pacing check of every run.
   * - DR-16
     - At 8 lanes a tile's 128 L-2 beats fill 128 of its 162 input cycles.
       With the latency at its limit of 34 cycles, the temporal out link
       and the credit return start tile n + 2 near cycle 333 instead of
       324, which gives a lane efficiency of 0.973 against 0.985, and the
       last-beat rule binds as well.
     - medium
     - ``LANES`` is 4 and the back end sends one L-2 beat every two cycles,
       so a tile's L-2 beats fill 256 of its 324 input cycles. The tile
       credits keep 36 cycles of margin at full rate, against the 4 cycles
       that the latency can still grow and 4 for registers on the credit
       returns.
     - Run ``held_outputs``: the last output beats of tile k are held 2k
       cycles, and the margin is 36 cycles, with 8 needed.
   * - DR-17
     - The plan gives only a minimum length for ``rst_n``. After ``rst_n``
       alone the engine has dropped every staged beat, but a fabric that
       carries on where it stopped (source in mid-tile, base and temporal
       in a tile or more ahead) has its next beats taken as the start of a
       tile, and the three streams are paired from different tiles. Only
       the source stream has a plane mark to realign by.
     - medium
     - The specification requires ``rst_n`` alone to go with a restart of
       the fabric and the output receivers. All three input streams start
       again at the first tile of one plane once the registers are written
       again, and partial output tiles are discarded. The reference model
       codes from that plane as from a fresh start. The RTL was not changed.
     - run ``core_reset`` (reset with the source at beat 57 of tile 4 and
       base and temporal in at the end of the case, then a restart at the
       Cb plane); the model test of a restart.
   * - DR-18
     - The plan gives every flop outside the synchronizers a synchronous
       reset. A ``reg_rst_n`` that takes effect while the clk side holds
       the synchronized request of a write would clear the address and
       data under it, so that zero is written to address 0, or a mixture of
       old and cleared bits to some register.
     - medium
     - The hold registers of the crossing have no reset and are loaded only
       for a new request, after the clk side has dropped the acknowledge of
       the last one, which the RTL already did. The specification states
       that such an access is carried out whole or not at all, and that
       both clocks run while either reset is low.
     - run ``reset_sweep`` (``reg_rst_n`` in 0.25 ns steps across the rise
       of ``rst_n`` with a write waiting); an assertion in the register
       file that the access does not change while the synchronized request
       is high.
   * - DR-19
     - The plan ran the clock spine east-west on M7. M7 is vertical in this
       kit and carries a strap pair every 10.8 um, so the spine has no
       track to run on.
     - medium
     - East-west runs of the top part use M6 between its strap pairs, and
       north-south drops use M7.
     - the tree-step run (run 13) and run 21, whose detailed route ended
       with no marker and whose sign-off drc and clocks checks passed.
   * - DR-20
     - With the macro power taken from the SRAM views alone, run 11 scales
       to 2.1% to 2.8% of drop on VDD, above the 2% target, and the grid's
       own estimate was 2.7 times below the 28.7 mV measured.
     - high
     - The grid is strengthened where the drop builds up, around the CAND
       macros and the east zone, and its model is calibrated against the
       measured drop.
     - sign-off ir: run 12 measures the corrected basis on the old grid,
       the grid run (run 14) the new grid on a placed database, and run 21
       the new grid routed: 1.66% on VDD and 1.50% on VSS.
   * - DR-21
     - The plan held 52% utilization without saying of what. Run 11 routed
       at 53.9%, and a check that held the routed figure to 52% would fail
       a design whose outline was sized correctly.
     - low
     - The 52% is the synthesized netlist's share of the fixed core, held by
       the floorplan step. The floorplan check reports the placed and
       routed figure without holding it.
     - the floorplan step and the floorplan check of run 12.
   * - DR-22
     - The plan gave no insertion-delay aim for the designed tree, and
       argued for a short tree from the skew window, which sign-off does
       not spend on the derate because it takes each register at the
       midpoint of its early and late arrival.
     - medium
     - The aim follows from the timed top part (about ten stages, about
       500 ps). A shorter tree is wanted for port-path slack (the 5% derate
       on a 770 ps capture path costs about 38 ps) and for the spread
       between corners.
     - the tree-step run record (run 13): east and west tap arrivals and
       the spread at SS and FF.
   * - DR-23
     - The tree builder has no latency target across roots, and the taps'
       loads differ by zone, so nothing balances the local trees against
       each other.
     - medium
     - Each tap's mean register arrival is measured at SS and FF after the
       local trees are built, and the early taps are padded at their
       inputs.
     - the tree-step run record (run 13) and the sign-off clocks check of
       run 21.
   * - DR-24
     - The die was 3.91:1, and its area moved with each synthesis because
       the floorplan step derived the outline again from the netlist.
     - medium
     - The outline is fixed as constants: core 559.44 by 136.62 um, die
       563.76 by 140.94 um (4:1, 79,456 um\ :sup:`2`).
     - the floorplan check (die aspect and die area) and the sign-off goal
       on the die area, run 12.
   * - DR-25
     - The coefficient outputs were held to 355 ps only, while the ECO
       raises their output delay to 470 ps and its frozen tree leaves only
       resizing and buffering to meet it.
     - medium
     - The flow repairs the coefficient outputs against 470 ps. The base's
       sign-off and hand-off constraints keep 355 ps.
     - their slack at 470 ps in the record of run 12.
   * - DR-26
     - Moving the temporal out registers 125 um down the east edge in the
       ECO would stretch their frozen clock leaves by about 116 ps of RC.
     - medium
     - The base keeps those registers in the north-east corner. The
       revision leaves the registers and their leaves in place and puts
       the 131 pins at the north end of the east edge (y 139.4 to 102.0
       um), each driven or received by a BUFx4f beside it, with the
       base's port buffer driving the wire of up to about 80 um.
     - run 16 (estimate): temporal outputs 138.7 ps at SS against 400 ps,
       frozen clock_tree and logic unchanged. Run 24's revision: the edit
       session's estimate gave the temporal outputs 122.2 ps of setup
       slack at SS, and the routed sign-off passed (29 passed, ``frozen``
       included, worst setup +5.9 ps at SS). Run 25's revision is
       byte-identical and gave the same figures.
   * - DR-27
     - With the pins on the east edge, ``temporal_out_tready`` reaches the
       write-back port's skid and output register enables through a pin
       buffer and about 40 um more wire, and its setup slack at SS falls
       from 25.9 ps to -10.2 ps.
     - medium
     - The revision repairs setup after the pin buffers with the clock
       tree under dont_touch (one buffer removed, 29 cells to SLVT, one
       sized up), which gives 55.7 ps.
     - run 16 (estimate). Run 24's revision: 36.1 ps at SS in the edit
       session's estimate, and the routed sign-off passed with every path
       at +5.9 ps or more at SS (29 passed). Run 25's revision is
       byte-identical and gave the same figures. Run 26's revision missed:
       the repair stopped at +6.2 ps by estimate, and sign-off read
       -11.8 ps at SS on ``temporal_out_tready`` (22 endpoints), because
       of the repair's view (DR-41). Run 27, with the repair on the base's
       extraction: +18.2 ps there, and the revision's sign-off passed.
   * - DR-28
     - The dead-zone quantizer and the dequantizer had an ``enable`` input
       that all twelve instances tied high, since their clocks are gated
       instead. Hierarchical synthesis keeps both modules, so each kept a
       hold multiplexer ahead of every flop, fed by one tie cell of up to
       142 loads (run 12: 596 pins over the slew limit at SS, up to
       0.56 ns).
     - medium
     - The input and its multiplexers are removed from the RTL. The
       registers load on every edge of their gated clocks, as before, and
       the RTL freeze moves to the commit that makes the change.
     - the testbench, equiv and the four-state check on the new RTL, and
       the sign-off electrical check of run 18.
   * - DR-29
     - Repair buffers that the global-route step places on long wires can
       land over a macro block or in a full channel between macros, beyond
       the legalizer's default reach of 27 um (run 17 stopped with
       DPL-0036).
     - medium
     - The step's legalizations reach 60 um, past the middle of the widest
       macro block (66.5 um), and list the cells over macros first.
     - the global-route step of run 18.
   * - DR-30
     - The top part of the ``clk`` tree is routed at double width on M2 to
       M7, and the kit marks those layers ``RECTONLY``. Run 18's detailed
       route ended on 18 to 26 ``Rect Only`` markers on three of its nets,
       where the wide wires come down to the buffers on M4 and M5.
     - high
     - Double spacing on every layer, and double width on M6 and M7 only,
       which carry the top part's long runs, in ``flow/clock_top.tcl``.
     - run 21: its detailed route ended with no marker in seven passes.
   * - DR-31
     - The revision's own ``[[timing.port]]`` entry of 470 ps for the
       coefficient outputs does not bind in sign-off, which takes the
       included catch-all of 355 ps first, although its help says that an
       entry after the catch-all can tighten it (run 19).
     - medium
     - ``eco/port_budget.tcl`` holds every coefficient output to at least
       470 ps of output delay in ``make check-revision``. It fails on a
       copy of the SDC at 355 ps.
     - run 19, on the edited database and the 355 ps copy. Tried again
       with sign-off 1.6d on run 21's database and on run 24's: the sdc
       check passed with the SDC at 355 ps as at 470 ps, so the fault
       stands. The port budget check passed on run 24's revision.
   * - DR-32
     - The clock-gate step hung the L-2 output's engine gate (1,531
       registers) 88 um from a level-2 buffer of the top part, and its
       clock pin read 68.9 ps of slew at TT with global-route parasitics,
       against 60 ps (run 20).
     - medium
     - Gates hang on a net within 60 um of its driver
       (``flow/clock_gates.tcl``). The engine gate's registers are then
       clocked about 16 ps later, which costs about 4,600 hold buffers at
       the tree step.
     - runs 20 to 22 at global route, and the sign-off clocks check of
       run 21: 46.3 ps worst at TT.
   * - DR-33
     - Both modes hold ``scan_en`` constant, so design repair leaves the
       scan-enable tree alone, and its upper levels drive buffers 100 um
       and more from one ``BUFx12f``: 13 of its inputs were over the
       0.32 ns slew limit after routing, up to 0.53 ns (run 21).
     - medium
     - The tree step lifts the scan enable's case for one design repair
       with a 15% margin (``flow/cts_post.tcl``), the global-route step's
       design repair keeps a 10% margin (``flow/global_route_pre.tcl``),
       and the timing ECO repairs slew with the case lifted on the routed
       database (``flow/eco.tcl``).
     - run 24: the tree step's repair left the tree's upper nets
       unbuffered (0.565 ns at SS, cause not found); the timing ECO's
       repair with the case lifted buffered them, and sign-off's electrical
       check passed after it.
   * - DR-34
     - Port budgets refer to the register nearest the mean clock arrival,
       which the flow fixes on the tree step's estimate and sign-off
       chooses again on the extracted wires. Hold on a port input whose
       capture register sits on a late leaf then loses the difference: on
       run 21, ``scan_in[0]`` to ``u_front/u_l1_output/entry[209]`` SI read
       +2.8 ps at FF with the flow's reference (295.4 ps) and -0.5 ps with
       sign-off's (292.1 ps), after the flow's 10 ps hold margin at global
       route.
     - medium
     - After the global-route step's timing repair, each input port with
       a hold path under 20 ps at either corner of the step gets a delay
       cell behind its buffer, in up to four rounds
       (``flow/port_hold.tcl``).
     - run 24: 243 delay cells on 243 ports in three rounds, every port
       at 20.0 ps or more at global route, and every port path passed hold
       at sign-off; five SRAM inputs, which the ECO then delayed, missed.
   * - DR-35
     - The revision's first route held every other net as special wiring
       to route only the touched nets in a few GB. The router does not
       judge new wires against special wiring as it does against routed
       nets, and sign-off found 29 corner-spacing markers in the routing
       check and 14 in the DRC deck on M2 and M3 that the router had not
       reported (run 21's revision).
     - high
     - The revision is routed by one plain detailed route over the base's
       wires (``eco/revision_route.tcl``), alone after the base's
       sign-off: about 40 GB and three passes.
     - a trial on run 21's revision (751, 331 and 0 markers, 3,333 s on
       eight threads); run 24's timing ECO with the same route: 0 markers,
       sign-off ``drc`` and ``routing`` pass.
   * - DR-36
     - The revision's sign-off configuration fed the rails at landings
       copied from the base's configuration before the outline was fixed
       and before the grid of run 14 (rows at 23.76, 71.28 and 118.80 um,
       VDD columns from 29.66 um), while its comment called them generated
       from the floorplan. Its drop on run 25 (1.43% on VDD, 1.36% on VSS)
       and the base's (1.66%, 1.50%) therefore described two landing
       patterns on one grid, and nothing compared either list with the
       floorplan.
     - medium
     - One list, ``signoff/power_sources.toml``, written by
       ``scripts/power_sources.tcl`` from the floorplan database and
       included by both sign-off configurations. The floorplan stage
       generates it again and fails on any difference, and ``make
       check-revision`` compares the revision's grid with it.
     - ``make check-power-sources-stale``: the old revision list under the
       committed header fails the comparison, every one of its 66 landings
       differing;
       sign-off ``ir`` of run 25's revision database with the one list at
       commit ``c8de836``: 1.66% on VDD and 1.50% on VSS, as the base.
   * - DR-37
     - The timing ECO's route stopped with DRT-1231 on two cell pins of
       nets that no edit had touched (run 24). Each net's old wire ended
       exactly on a gcell line over its own pin, with the pin's access
       point across the line, and both lines bounded the router's boxes
       in the pass that stopped. A list of those two pins then served as
       a flow step.
     - medium
     - Before routing, the route session reroutes every net with such an
       end on a cell pin (``flow/eco_route.tcl``), in place of the list.
       The cause rests on the geometry of the two stops and on the
       router's log, and is not proved. The retry of a stopped route stays
       (``flow/eco_step.tcl``), and ``tests/eco_retry`` replays run 24's
       stop to exercise it.
     - a dry run of the route session on run 25's edits: 68 nets, both of
       run 24's pins among them. Run 26's ECO: 82 such nets rerouted with the
       137 that the edits opened, 0 markers after four passes, no stop.
       ``tests/eco_retry`` on run 25's edits with the check off: attempt 1
       stopped with DRT-1231 on run 24's two pins, and the retry routed
       with 0 markers (``ECO RETRY PASS``, 4,058 s).
   * - DR-38
     - The top part's rule drew M6 at double width (64 nm), an even
       multiple of the 32 nm width, which the deck forbids (M6.W.3). Only
       the timing ECO removed the two markers on ``clock_level_3_6_net``,
       by routing the net again without the rule (run 24).
     - medium
     - The rule keeps double spacing at the default width. The router runs
       these nets on M4 and M5 (run 25: 4,003 of 4,135 um), and the next
       width that the technology's width table allows on M6 and M7 is
       160 nm, so a wider rule buys nothing there. The ECO no longer
       reroutes clock nets.
     - ``make check-route`` (sign-off's routing and drc items on the
       routed database before the ECO): run 25's database fails on the two
       M6.W.3 markers, and run 26's passes both items. Run 26's sign-off
       after the ECO: clock-pin slew 44.0 ps at TT, port-register skew
       22.6 ps at SS (run 25: 45.1 and 19.0 ps).
   * - DR-39
     - The tree step's design repair, with the scan enable's case lifted,
       left the upper nets of the scan-enable tree over the slew limit
       (run 25's tree-step database: 1.22 ns at ``scan_en_tree_2_1/A`` by
       placement estimate, 14 inputs over), and only the timing ECO
       buffered them (four buffers). Why that repair left them is not
       known.
     - medium
     - The tree meets the limit by construction, with groups of 4 above
       the leaf buffers and BUFx12f repeaters at most 120 um apart on
       longer branches (``flow/scan_enable_tree.tcl``, derived in the plan,
       section Test). The tree step reports the tree's worst slew before
       and after its repair, and the ECO counts its cells on the tree.
     - run 26: 6 repeaters, worst 211.9 ps before and 212.2 ps after the
       tree step's repair by placement estimate, none added by that
       repair. The timing ECO's slew repair added no cell on the tree
       (run 25: four), and sign-off's electrical check passed.
   * - DR-40
     - Three mutants survived the mutant check, and the documents argued
       in words only that they change no output.
     - low
     - ``make check-function`` proves two of them equivalent at their
       unit's outputs (``tests/formal/``): the upsampler's carry bit by
       EQY, and the L-1 tag gate stuck at 1 by k-induction on a miter of
       the L-1 stage and line buffer, with stated assumptions and the
       level and reconstruction datapath compared only through ``step``
       and ``late_base``. The third
       (``room`` of the source ring stuck at 1) changes an output of its
       own unit, and no proof was written for it.
     - ``make check-function`` of ``46b4dc0``: both proofs pass and both
       harnesses refute a fault (carry cleared, tag enable late).
   * - DR-41
     - The I/O revision's setup repair timed every net that it changed,
       and the nets around each cell that it swapped, from their
       placement in place of the base's extraction. On run 26 its view of
       the 262 endpoints behind ``temporal_out_tready`` differed from
       sign-off's on the routed revision by -29 to +21 ps, so that the
       repair stopped at +6.2 ps while sign-off read -11.8 ps at SS.
     - high
     - A VT swap keeps its cell's place and wires, since the kit's VT
       variants differ only in their VT layers. The setup repair runs in
       rounds, and after each the view reads the base's extraction again
       for every net whose pins are the base's, with placement estimates
       for the nets that the edits rewired or added, carried in the same
       copy, and coupling capacitances to dropped nets grounded
       (``eco/revision.tcl``). On run 26's edits the view then read
       -15.4 ps after the first round, and the second round removed the
       port-hold buffer on ``temporal_out_tready`` and swapped one OA211
       to SLVT.
     - run 27: the revision's view +9.8 ps on ``temporal_out_tready``,
       sign-off +18.2 ps there; SIGNOFF PASS (29 passed), worst setup
       +8.1 ps at SS on a base path (``runs/27_revision_view.rst``).
   * - P-1
     - The wrapper's ICGx1 driving a 25 fF fakeram clock pin gives about
       228 ps of slew at TT (limit 60 ps) and 371 ps at SS, over the gate's
       320 ps and the macro's 227 ps limits, with 190 ps of delay at SS. The
       macro enable would then lose about 205 ps against the ``ce_in`` path
       of release 1.0.1, whose worst slack is +8.4 ps.
     - high
     - The tree step makes each SRAM gate an ICGx8DC beside the pin, which
       by its Liberty tables drives 25 fF in 48 ps with 49 ps of slew at
       SS, against 82 ps and 75 ps for the ICGx1 and a BUFx4f. The worst
       macro enable of run 28 had +54.9 ps at SS (line buffer banks, read
       in a session of its own on run 28's final database with sign-off's
       extraction), so
       the line buffer registers each bank's enable beside its gate from
       the same terms as its read, write and words (assertion in
       ``rtl/line_buffer.sv``).
     - run 30: SRAM clock-pin slew 40.5 to 41.5 ps at SS by the tree step's
       estimate, sign-off's worst clock-pin slew 54.6 ps at TT, worst setup
       +10.4 ps at SS on CAND3's gate enable (``runs/30_clock_gates.rst``)
   * - P-2
     - The clock step disconnects every SRAM clock pin before the tree
       builder and hangs it again by walking buffer drivers of the
       recorded net. With a gate in the wrapper that net is the gate's
       output, the walk finds no buffer and the step stops, and the gates
       stay on the builder's own gate tree about 300 ps ahead of the
       registers.
     - high
     - ``flow/cts_pre.tcl`` takes each SRAM gate's clock pin off the tree
       and leaves the macro on the gate's output. ``flow/cts_post.tcl``
       places the gate beside the pin and hangs it on the tree net whose
       arrival plus the gate's delay meets the register target, measured
       and corrected twice, with the taps' pad chains left out. The tree
       builder is not given the SRAM gates.
     - run 30: SRAM clock pins 14 ps before to 30 ps after the register
       target at SS by the tree step's estimate, and at most 48.3 ps (SS)
       and 28.8 ps (FF) from the register mean on the final database
       (``make check-routed``)
   * - P-3
     - The chain trace requires the SE pin of every ICG to come from
       ``scan_en``. Twenty macro gates with SE tied low fail it, so the
       scan shift check fails on both revisions.
     - medium
     - Every SRAM gate has its test enable on ``scan_en``, as every other
       clock gate, so the macros are clocked in shift as in release 1.0.
     - run 30: chain trace and shift simulation of the placed and final
       netlists (``tests/scan/``)
   * - P-4
     - ``ctrl_enable`` and the quantizer registers load only on a register
       write. With the write strobe alone as a gate's enable they see no
       clock edge while reset is asserted, so after a core reset in mid
       traffic ``ctrl_enable`` stays 1, and from power-up the registers
       stay unknown.
     - medium
     - Each register group of ``register_file`` with a synchronous reset is
       gated on its write or reset. The other gated groups have no reset.
     - the locked reset cases (``core_reset``, ``reset_sweep``) in run 30's
       sign-off ``bench``, and the four-state check (``tests/xcheck/``) on
       run 30's RTL
