Design review
=============

The plan was reviewed against the requirements before design work, in three
parts: ordinary operation, limits and errors and mode changes, and budgets. A
second reading of the plan and the requirements added six cases (R2-1 to R2-6),
and a failing bench run added DR-14; a probe of that run added DR-15, which
release 1.1 fixes. A review of the released deskew after release 1.2 added
DR-16, and the port-level test of DR-16 found DR-17. Release 1.3 fixes both
with one change. The derivative at EB_DEPTH = 16 (release 2.0) was reviewed
against its budgets and limits, which added DR-18 to DR-22. Their tests and
runs passed in the release run R2.0 (commit a46a996, run record "Release
2.0"). DR-23 is the short-line case that release 2.0's specification derived
and listed as a limitation. Release 2.1 fixes it with eligible line markers,
a functional ECO on release 2.0's layout, and the review of that plan against
the released deskew, lane receive and elastic buffer added DR-24 to DR-27.
Rows DR-23 to DR-27 were closed by the release run R2.1 (commit a1a05fd, run
record "Release 2.1"). Three defects found in release 2.1's RTL after its
release are DR-28 to DR-30, which release 2.2 mends in the same functional
ECO, and were closed by its release run R2.2 (commit 623998a, run record
"Release 2.2"). DR-31 is a defect of release 2.2's deskew and read side,
present since release 2.1, which release 2.3 mends in the same functional
ECO; it was closed by the release run R2.3 (commit b3ba19c, run record
"Release 2.3").
Each row gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it. Bench runs are named as the testbench names
them (``test=workload`` and so on). Runs of the layout flow are named in the run
records.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A window that ends on channel 0 leaves three write-backs pending on port B
       while the result unit, free to use port A, reads the same word in the same
       cycle. The two-port macro has no conflict handling.
     - serious
     - The bank swap and the result unit's first read wait a drain count of the
       read-to-write-back latency plus one cycle after the last accumulating read.
     - ``test=window_end``: windows ending on each of the 16 channel positions,
       packets against the model, with the SRAM wrapper's same-address assertion
       stopping the run. A drain count cut from 4 to 1 still gives the same
       packets, because the result unit's first read reaches port A three
       register stages after the drain ends; the count itself cannot be seen
       at the ports.
   * - DR-2
     - Sticky lane flags held in the lane domain with no path back can never be
       cleared. As a level they keep the deskew searching, and on an edge a
       second overflow is missed.
     - serious
     - Lane errors cross as toggle events. Sticky bits live in the APB EVENTS
       register and are cleared by writing one. The deskew acts on each overflow
       event.
     - ``test=errors``: two overflows and two tag errors on one lane with a clear
       between, expecting two flags and two searches.
   * - DR-3
     - With learning on, an APB write to the word under update in slot cycle 1 is
       overwritten by the pipeline's write-back after PREADY and OKAY.
     - serious
     - The pipeline's write-back is cancelled and the APB value stands. R2-3
       widens the rule across slots.
     - ``test=apb``: writes of 16 C to a word whose samples are all C, at many
       phases against the row slots, read back unchanged; the lanes take turns,
       so each lane's template unit meets 28 writes over the whole sweep.
   * - DR-4
     - A truncating update with a shift of 8 and a steady sample of 1000 stops
       15.9 codes short from below.
     - minor
     - Dithered rounding from a 16-bit LFSR, LEAK_SHIFT 1 to 8.
     - Model unit checks at LEAK_SHIFT = 8 from below and from above, converging
       within one code; ``test=workload`` compares the learned template with the
       model.
   * - DR-5
     - A lane reset that reaches the deskew asynchronously 0.2 ns before a pop
       edge corrupts another lane's read pointer.
     - serious
     - A lane reset never reaches the core asynchronously. It stops writes and
       keeps the write pointer. Pointers are reset only by the core reset, on
       both sides. The core takes the lane reset as a synchronized level.
     - ``test=resets``: each lane reset alone in mid-traffic, with the other
       lanes' flags checked and a word in the first lane cycle after the reset.
   * - DR-6
     - Holding lane 1 in reset for 1 us lets the healthy lanes overflow after
       389 ns, and a tag check restarting mid-line flags an error three times in
       four.
     - serious
     - While any lane is in reset the deskew discards all four lanes' words and
       no overflow is raised. The tag check is armed again at the first line
       marker.
     - ``test=resets``: lane 1 held in reset for 2 us in mid-traffic, no flag on
       the other lanes.
   * - DR-7
     - At depth 24 the pointer wraps at 48 and Gray 47 to 0 changes three bits,
       so the core can see 16 words that do not exist.
     - serious
     - EB_DEPTH is 8, 16 or 32, checked at elaboration.
     - RTL assertions on all eight synchronized pointers (at most one bit per
       cycle, wrap included), active in every bench run.
   * - DR-8
     - presetn 15 ns after a configuration write clears the held data while the
       core loads them. A core reset cuts a template window write in its setup
       window.
     - serious
     - Handshake request toggles and holding registers are not cleared by
       presetn. SRAM input registers are cleared synchronously. PSLVERR for an
       access started in core reset means that no word changed (see R2-5). A
       presetn edge in the setup and hold window of the edge that launches a
       set could load it from registers that presetn is clearing, and the core
       could have run with a mix of the old set and the defaults until the
       defaults followed. The R2-6 change is applied to the configuration
       handshake too: the set is loaded one edge before its request moves, the
       request moves only from a flag that presetn clears, and a flag that
       neither reset clears keeps the next edge free of a launch. A bench
       assertion checks that the request moves only one edge after a launch
       and never with the set; zero-delay simulation cannot show a partial
       load itself.
     - ``test=resets``: presetn swept 0 to 60 ns after a configuration write, and
       a core reset across a window write.
   * - DR-9
     - With result_ready low across a burst, the rest of burst n's packet carries
       partial sums of burst n + 2.
     - serious
     - The output FIFO holds one whole packet. A packet that cannot be taken whole
       is dropped whole and counted.
     - ``test=backpressure``: result_ready low across two bursts, packets against
       the model by burst number, overrun count checked.
   * - DR-10
     - At R90 an accumulator SRAM's Metal4 supply stripes run parallel to the
       Metal5 straps and nothing connects them.
     - serious
     - Macros keep N, FN, S and FS. The accumulator SRAMs form two facing rows at
       the north.
     - Flow check of every macro supply pin, and the floorplan check of macro
       orientations, both in CI.
   * - DR-11
     - Rows are not cut by a placement blockage, so 43 followpins and about 86
       via stacks land in the PLL keep-out.
     - serious
     - No rows in the keep-out, and routing and grid obstructions on Metal1 to
       Metal5.
     - Floorplan check in CI that fails on any row or Metal1 to Metal5 shape in
       the keep-out.
   * - DR-12
     - The last lane's word needs time to reach the pop and come back to the
       earliest lane, which leaves little margin on the EB_DEPTH - 6 rule.
     - minor
     - The specification derives the rule from the pop timing (section Skew
       absorbed by the elastic buffers) and no register is added to the pop path.
     - ``test=skew`` at exactly EB_DEPTH - 6 words with the latest lane just
       missing a core edge, no overflow; ``test=skew_sweep`` at spreads from 0 to
       the full rule with each lane latest in turn; spreads beyond the rule in
       DR-14.
   * - DR-13
     - The 512x16 macro gives data 6.25 to 6.56 ns after its clock at the slow
       corner, and its inputs need up to 1.03 ns of hold.
     - serious
     - Every SRAM output is registered at the macro pins with no logic in front,
       and hold repair is planned on the SRAM inputs.
     - Placed and routed timing at the slow corner and hold at both corners,
       with every SRAM input pin listed (run records "First placement" and
       "Routed layout"); ``make check-sram-pins`` for the registers at the pins.
   * - R2-1
     - Depth 16, lane 3 eight words behind. A search that starts after lanes 0
       to 2 passed marker n holds lane 3's marker n while the others wait for
       n + 1. Lane 3 overflows, which only the locked state acted on, so the
       deskew locks lane 3 one line old, overflows again, and repeats every line.
     - serious
     - An overflow in the wait state also returns to search, and the held marker
       words are popped on the way, so all four lanes find the next marker.
     - ``test=realign``: traffic started and a lane 0 reset released between the
       lanes' markers with lane 3 lagging, expecting one overflow of lane 3, lock
       at the next line, packets equal to the model's and no further search.
   * - R2-2
     - The core reset asserts asynchronously in mid-cycle while the registers
       that drive the SRAM take it as a synchronous clear, so the SRAM can see an
       enable with a partly cleared address. Simulation clears all bits together
       and static timing does not check the assertion.
     - serious
     - SRAM input registers have no asynchronous reset and are cleared by a
       two-flop synchronizer that also asserts synchronously. The asynchronous
       reset of the logic that feeds them asserts one cycle later, from that
       synchronizer.
     - ``make check-sram-pins``: every register that drives an SRAM input in the
       synthesized netlist has no asynchronous reset, and every read data bit
       goes to register inputs only (shown failing on a bad netlist);
       ``test=resets`` core reset across a window write.
   * - R2-3
     - The template write-back of a row lands in cycle 2 of the next slot, so an
       APB write to that word in the row's own slot is overwritten by a value from
       the old template, and the same-slot rule cancels nothing.
     - serious
     - The write-back is cancelled when an APB write to its word is sampled at any
       edge between the row's read and its write-back.
     - ``test=apb`` collision case, swept over phases on every lane.
   * - R2-4
     - Once locked, a lane that loses a word stays one word off for good. No
       buffer overflows, and the two-bit tag soon matches again.
     - serious
     - In the locked state the four line-marker bits of every popped row are
       compared. A mismatch raises the alignment-error event and restarts the
       search.
     - ``test=errors``: one word dropped from lane 2 in the locked state,
       expecting the alignment flag, one search and aligned rows after it.
   * - R2-5
     - A template write that the SRAM has already taken when the core reset
       begins must end with PSLVERR, but PSLVERR was also to mean that no word
       changed.
     - minor
     - The interface now says that such a write ends with PSLVERR and leaves the
       old or the new word, and is never repeated. The promise stands for accesses
       started while the core is in reset.
     - ``test=resets`` core reset across a window write, accepting old or new.
   * - R2-6
     - presetn clears the memory-window request and held address and data while
       the core loads them, so the core can write a partly cleared word to an
       unrelated address, and a cleared toggle looks like a new request.
     - serious
     - The configuration handshake's rule applies to the core access handshake
       too: presetn leaves the request and held data alone until the core
       answers, and new accesses wait for that answer. That left a presetn edge
       in the setup and hold window of the launch edge: the request toggle and
       its 30 held flops load on an enable that presetn changes in that window,
       while presetn also clears WIN_ADDR, which feeds the held address. Each
       held flop could take the new value, keep the old one or, in the
       address, take the cleared bit, and the toggle could flip, so the core
       could write a mix of the old and the new address and data, a word that
       no access asked for. The held request is
       now loaded one pclk edge before the request moves, and the request moves
       only from a flag that presetn clears, which the APB reset still holds
       clear at the next edge. A second flag that neither reset clears keeps
       the held request from loading again at that edge. What remains is
       settled as R2-5 is: presetn at the request edge leaves the access made
       as requested or not made, and presetn in the first cycle after the
       launch drops it (specification, section Clocks, resets and modes;
       interface, section Where requests meet).
     - ``test=resets``: presetn at 23 phases of a window write, the word written
       as requested once its request has moved, unchanged before that, and its
       neighbours unchanged. The run found that a transfer cut by presetn and
       still on the bus was launched again while the APB logic was in reset;
       core accesses are now launched only once the APB state machine runs
       again. Twelve 3 ns presetn pulses after a launch, six of them followed
       by a core reset at swept times, make the held transfer start again: in
       the first cycle the first access is dropped, in the second it is in
       flight and the transfer waits for its answer, then writes its own word
       (or ends with PSLVERR and changes nothing). 32 presetn edges at 0.25 ns
       steps across the launch and request edges of window writes, each after
       a write or a read of another word with other data, leave the word
       written as requested or unchanged and every word that a mix of the two
       addresses can name unchanged (8 made, 24 not made). An RTL assertion,
       active in every bench run, holds that the request moves only at an edge
       after the flag was set, and never at an edge that loads the held words
       (seen failing on RTL whose request moves at the launch edge).
       Zero-delay simulation cannot load a word partly, so the sweep shows the
       outcomes on either side of each edge, and the assertion the structure
       that rules a partial load out.
   * - DR-14
     - The plan said that a spread beyond EB_DEPTH - 6 words overflows the
       earliest lane, and ``test=skew_over`` expected an overflow at
       EB_DEPTH - 5 words. The rule is derived at worst-case crossing delays and
       slot waits; zero-delay simulation has neither, and there nothing
       overflows before 4.78 lane cycles of spread at depth 8, so the run failed
       at 3.93 words (EVENTS 000). No design can promise that overflow without
       giving up the rule at worst-case delays.
     - serious (an expectation that no correct design meets)
     - Beyond the rule the outcome is free: aligned rows, or an overflow of the
       earliest lane, flagged in EVENTS, and a new search; never a lock on rows
       that mix two sampling instants, nor a packet or strobe from such rows.
       From the certain-overflow spread, (EB_DEPTH - 2) lane cycles less three
       core cycles plus 3.8 ns of clock allowance (5.22 lane cycles at depth 8),
       the flag and a new search are required at every lock attempt
       (specification, section Skew absorbed by the elastic buffers). The edge
       count there also puts the rule's worst-case margin at 16.7 ns, where the
       first count gave 1.2 ns. A window cut short by such searches still sends
       a packet, partly of an earlier burst's words; the overflow flag marks it.
     - ``test=skew_over``: spreads from EB_DEPTH - 5 words to two words past
       the certain-overflow spread, in quarter words within a word of it and
       half words elsewhere, each lane latest in turn, the latest marker's
       write edge in each third of the core cycle; the outcome
       of each pass is printed, a misaligned lock, an overflow within the rule,
       a flag without a search or the reverse, and a packet or strobe other than
       the model's fail, and from the certain-overflow spread on every lock
       attempt must overflow. The model gives the same packet and strobe for
       every outcome that the rule allows, which the case generator checks.
       The run passes on the RTL and, in the sign-off's gate simulations, on
       the synthesized and the final netlist (run record "Skew beyond the
       rule"). Copies of the RTL whose deskew ignores the overflow, or whose
       lane raises no overflow event, fail the run.
   * - DR-15
     - A window cut short by new deskew searches (spreads beyond the skew rule,
       or an alignment error) still sends its packet when it closes. The
       channels that its lines did not reach keep the accumulator words of an
       earlier burst, so the packet mixes two bursts; a probe of
       ``test=skew_over`` counted 53 of 67 words stale in one such packet.
     - moderate (software sees the overflow or alignment flag in EVENTS)
     - Release 1.0: none; the interface description stated the exception.
       Release 1.1, a functional ECO on release 1.0's layout: a window in
       which the deskew state is search is cut, its packet is dropped whole at
       the end of its drain count as an overrun's is, its burst number is
       skipped and the cut count in RESULT_STATUS bits 31:27 advances; the
       overrun count no longer counts cut windows (specification, section
       Result unit, which gives the outcome at each edge).
     - Release 1.1, on the patched RTL and, in the sign-off's gate
       simulations, on the synthesized and the ECO's netlist (run R1.1):
       ``test=skew_over`` sends the cut-window case from the certain-overflow
       spread on (no packet for the cut window, the cut count reads one, the
       next window equals the model's); ``test=window_end`` sweeps lane resets
       cycle by cycle across a window's opening and closing edges, cuts a
       window while the previous packet waits in the FIFO, and places a core
       reset at each edge, in the drain count, the build and the FIFO.
   * - DR-16
     - The lock raises the line-marker event at the lock edge, before the marker
       row pops, and marks it raised. An overflow event in the first locked
       cycle, or while the marker row waits for a busy row slot, returned the
       deskew to search and cleared the mark; the row was still at every head,
       so the next cycle locked on it again and raised a second event. The line
       count then ran one line ahead, the strobes and windows moved by a line,
       and on a frame-marker row the frame count advanced twice and the slot
       loop took a frame event at a period of zero lines. The model had no such
       outcome. It needs a spread beyond the skew rule: at zero delay the
       overflow reaches the first locked cycle for S - a from EB_DEPTH lane
       cycles less two core cycles to EB_DEPTH lane cycles less one (205.27 to
       213.74 ns at depth 8).
     - serious (beyond the rule, but against one event for each marker row,
       and it disturbs the slot loop)
     - Release 1.3, a metal-only ECO on release 1.2's layout: an overflow
       event in the locked state pops every head word that carries the line
       marker, as the wait state's overflow pops its held markers, so the
       search that follows locks on the next line marker. The marker row's
       event at the lock stays its one event, and the row and the rest of its
       line are dropped. An overflow in the cycle in which a marker row reaches
       the heads in the locked state stops that cycle's event, and the line is
       dropped with no event, as at an overflow before a lock. No register is
       added, and the event stays at the lock edge, so the marker-to-strobe
       path keeps its cycles. The model takes an overflow between the event
       and the first row as an outcome of its own, with one event and no row
       of the attempt (specification, sections Deskew and Skew absorbed by the
       elastic buffers).
     - The deskew bench (``make eco-bench-deskew``): overflow events forced in
       the lock's own cycle, in the first locked cycle of one lock and of two
       locks in turn, after the marker row's pop, in each cycle of a busy row
       slot, and with lane resets, 12 scenarios, each marker row raising at
       most one event and exactly one before its pop, and no popped row mixing
       rows. Release 1.2's deskew fails five of them with two or three events
       for one row (``make eco-bench-unfixed``), and release 1.3's patched
       deskew passes all 12. ``test=skew_over``, marker passes: a frame-marker
       row at 81 spreads, S - a from EB_DEPTH lane cycles less three core
       cycles to EB_DEPTH lane cycles in 1 ns steps, at three phases, checking
       the overflow flag, the search count, a frame count of at most one, no
       alignment error and the model's strobe, window and packet. Release
       1.2's RTL fails it with a frame count of two. Release 1.3's patched RTL
       passes all 81, with the frame counted once at 51 and lost before the
       lock at 30 (run record "DR-16 failing test"). The release run R1.3
       repeated both, and its gate simulations passed the marker passes on
       the patched synthesis and the ECO's routed netlist, from four
       start states each (run record "Release 1.3").
   * - DR-17
     - In release 1.2 an overflow in the first locked cycle, or while the
       marker row waited for its slot, found the marker row at the heads, and
       the search locked on it again. The earliest lane had dropped the words
       from EB_DEPTH rows past the marker on, and its run of drops sent no
       second overflow, so the rows from the first dropped word to the end of
       the line mixed two sampling instants until the next line marker raised
       the alignment error. The marker passes of DR-16 found it (run record
       "DR-16 failing test"). A probe in a copy of the bench that follows the
       rows (not committed, since the sign-off's bench may not reach inside
       the design) saw on release 1.2's RTL, at a spread of 210 ns with the
       latest write edge 0.5 ns after a core edge, rows 0 to 7 whole and the
       next 52 with lanes 0 to 2 four words ahead of lane 3.
     - serious (a lock on mixed rows, which the specification never allows;
       beyond the rule, flagged by the overflow and alignment bits, and with
       learning on the mixed rows update the template)
     - Release 1.3, by the change of DR-16: the search after an overflow in
       the locked state starts past the marker row and locks on the next line
       marker, so no mixed row is popped (specification, section Skew
       absorbed by the elastic buffers).
     - ``test=skew_over`` marker passes, which fail on the alignment error.
       Release 1.2's RTL fails them at the first pass in the range, on DR-16's
       frame count, which is read before the next line marker would raise the
       alignment error, and the probe above shows its mixed rows. Release 1.3's patched RTL passes all 81 with no alignment
       error (run record "DR-16 failing test").
   * - DR-18
     - Release 1.2's goal on the standard cell area (at most 681,668 um2,
       release 1.1's routed area) stood in the common sign-off settings,
       which every configuration includes and none can override. At
       EB_DEPTH = 16 run P16 placed 681,919 um2 of standard cells before the
       clock tree, hold repair, pin buffers and spare cells, so the
       derivative's sign-off would fail on a goal that was never its own.
     - serious
     - The goal leaves the common settings and stays with releases 1.0 to
       1.3, on their tags. The configuration pdr16 of release 2.0 holds no
       goal on the cell area, and one of its own can only come from its first
       full layout (specification, section Sign-off).
     - The configuration pdr16 (commit 9a2f8f2), and its sign-off figures in
       the run record of release 2.0: R2.0 gave SIGNOFF PASS pdr16 with
       722,550 um2 of standard cells and no area goal. Closed.
   * - DR-19
     - The bench outgrows its time. ``test=skew_sweep`` has
       4 x (EB_DEPTH - 6) + 5 spreads with each lane latest in turn, 49
       passes in 2.6 s at depth 8 (run record "Skew sweep") and 177 at
       depth 16. At commit 9a2f8f2 every run passed at depth 16, but all
       together took 57 s, with a synthesis running beside them, against the
       40 s that the sign-off allows, and the gate simulations and the mutant
       check run them again.
     - serious
     - ``test=skew_sweep`` steps in whole words up to EB_DEPTH - 6 = 10 words
       and in quarter words only within the last word, keeping the 303.55 ns
       step of DR-20. All runs together are planned within about 32 s on an
       idle machine (specification, section Sign-off).
     - The time of each bench run at depth 16 in its run record, and the
       sign-off's bench, gate simulation and mutant checks within their
       time-outs in the release run: 33.0 s for all runs on a shared machine
       (run record "Bench at EB_DEPTH 16"); in R2.0 the bench, gate
       simulation (24 of 24) and mutant checks passed within their time-outs.
       Closed, with a thin margin under load (the sign-off's bench check
       measured 39.5 s beside its coverage run).
   * - DR-20
     - The plan took DR-12's margin for a quarter of a word at depth 16 and
       called a run at exactly 10 words decisive. The specification's edge
       count allows spreads up to (EB_DEPTH - 2) x 27.777 - 66.64 ns =
       322.24 ns at depth 16, and the rule (below (EB_DEPTH - 5) x 27.777 =
       305.55 ns) keeps 16.7 ns of margin at every depth. A run at exactly
       10 words (277.77 ns) lies 44.5 ns inside the bound and shows nothing
       of the margin.
     - minor
     - The margin is stated as 16.7 ns. The decisive run is the sweep's last
       step inside the rule, (EB_DEPTH - 5) x 27.777 - 2 ns = 303.55 ns, with
       the latest lane's marker word written just after a core edge, 18.7 ns
       inside the bound (specification, section Skew absorbed by the elastic
       buffers).
     - ``test=skew_sweep`` at that step on the RTL, and on the routed netlist
       with the slow corner's delays (``make skew-sdf``): all 61 passes
       aligned on both in R2.0. Closed.
   * - DR-21
     - A spare rule that counts groups is met while neighbouring units share
       the same few cells of one kind. Release 1.3's change took five mux2
       and four a21o round the deskew and the read sides; lane 1's two cells
       stood 234 and 290 um from their logic, which cost its read pointers
       0.85 ns (run record "Release 1.3").
     - minor
     - The rule counts cells by kind: two free cells of every spare kind
       within 150 um (x plus y) of the centre of each read side, the deskew,
       the slot timer and the APB registers, each cell counted for one unit
       only, besides every standard cell within 200 um of a group
       (specification, section Boundary cells, tie cells and spare cells).
     - The floorplan check with this rule, and
       ``make check-floorplan-spares-bad``, which must fail on a copy of the
       placed layout without the spare cells within reach of one read side.
       In R2.0 the rule held for all seven units (worst counted cell 20.9 um,
       u_apb) and the bad input failed on the spare rules alone. Closed.
   * - DR-22
     - Release 1.x's fixed core (1883.52 x 1258.74 um) stayed in the flow
       settings and took the place of the outline computed from the area. The
       synthesis of commit 9a2f8f2 fits it at 53.6%, inside the 52 +/- 2%
       tolerance, with a die under the 2,540,000 um2 goal, so every check
       would pass while the derivative is laid out in a core 30.7 um narrower
       and 18.9 um lower than its own (1914.24 x 1277.64 um).
     - minor
     - The fixed core is removed until the RTL freeze of release 2.0, and the
       floorplan check compares the core with the outline computed from the
       area, each side within 0.5%. The outline is fixed again at the freeze
       (specification, section Floorplan).
     - The floorplan check, and ``make check-floorplan-outline-bad``, which
       must fail with release 1.x's core on the derivative's netlist. In R2.0
       the core lay within -0.31% and -0.19% of the outline from the area,
       and the bad input failed on the outline rule alone. Closed.
   * - DR-23
     - At EB_DEPTH = 16 a search that starts between the lanes' line markers
       (after a reset, an overflow or an alignment error) can lock the lanes
       one line apart on lines shorter than 25 words. With 16-word lines and a
       spread of 6 words the lane that holds the older marker leads by 10
       words and does not overflow, and every row mixes two lines, with
       matching marker bits and tags and no event. The specification allows
       16-word lines, and on them release 2.0 is safe only at spreads below
       2.78 lane cycles.
     - serious (silent misalignment inside the rule)
     - Release 2.1, a functional ECO on release 2.0's layout. Each lane counts
       the words since its last line marker and marks a marker eligible when
       the line before it held at least L_long words. The deskew holds a lane
       only on an eligible marker or a frame marker, and frames must hold at
       least L_long words (specification, sections Lane receive, Deskew and
       Skew absorbed by the elastic buffers).
     - ``test=short_lines``, run after ``test=realign`` in the same run, whose
       samples encode line and word so that a mixed row shows in the template
       words read at the ports. Passes 0 to 5: 16-word lines in frames of
       four at spreads of 6, 3 and 10.93 words with two lanes latest, each
       with a search started between the markers after a core reset and
       after an overflow. It fails on release 2.0's RTL with mixed rows at
       pass 0 (``make eco-bench-unfixed``) and passes on the patched RTL and
       its synthesized netlist (run record "Bench of release 2.1") and, in run
       R2.1, on the ECO's routed netlist with the slow corner's delays, where
       ``make eco-bench-unfixed`` also saw it fail on release 2.0's RTL. Lock
       on 16-word lines in 113 to 229 core cycles. Closed by run R2.1.
   * - DR-24
     - An eligible marker without the frame marker can be followed 16 words
       later by a frame marker. Lines of 512 words, then 16 (marker E), then
       16 (marker F, a frame marker). Lanes 0 and 1 launch at t, lanes 2 and 3
       at t + 6 words, and a lane 0 reset ends at t + 3 words, so lane 1's E
       is discarded during it. Lanes 2 and 3 hold E, lanes 0 and 1 hold F at
       t + 16, and the lock holds one line off after 10 words of wait, under
       the 322.24 ns bound below which no lane overflows.
     - serious
     - Held markers must agree on the frame bit. While one held marker carries
       it, the held lanes whose markers do not are popped and search on. The
       locked state compares the four frame bits of each marker row with the
       line-marker bits, and a mismatch raises the alignment error and no
       line-marker event. The
       frame bits of lanes 1 to 3, stored but not read in release 2.0, are
       read for it (specification, section Deskew).
     - Pass 6 of ``test=short_lines``: that line pattern with the lane 0
       reset between the markers, locking on F with one search, no flag and
       a frame count of 1 at the lock. The deskew bench's four trials of
       eligible markers and the frame-bit agreement, and its locked marker
       row whose frame bits differ, which must raise the alignment error and
       no line-marker event (``make eco-bench-deskew``). Closed by run R2.1.
   * - DR-25
     - In the plan the first marker after a lane reset was never eligible, so
       the healthy lanes overflowed at every lane reset. On 512-word lines
       with no spread and a lane 2 reset released in mid-line, lanes 0, 1 and
       3 hold marker X, lane 2 discards it, EVENTS reads an overflow and one
       more search is counted. ``test=realign``'s lane 0 reset fails this way,
       at depth 8 too.
     - serious
     - The line counter starts at the reset's end, so at the first marker it
       is a lower bound on the line before, and that marker is eligible once
       L_long words have come since the reset. A reset that ends fewer than
       L_long words before a marker still costs one line, with the overflow
       and the search, as the specification and the interface description
       state.
     - Pass 9 of ``test=short_lines``: a lane 2 reset that ends 27 counted
       words before a marker locks on it with no flag, and a lane 0 reset
       that ends 26 words before one locks a line later after the other
       lanes' overflow. Words are counted from the second lane edge after the
       reset pin rises. ``test=realign`` keeps release 2.0's expectations
       (its reset ends more than 50 counted words before the marker), and
       ``test=resets`` expects its six resets that end within L_long words
       to lock a line later. Closed by run R2.1.
   * - DR-26
     - An L_long of 25 words covers spreads inside the rule only. On lines of
       25 words at a spread of 12.5 words (347.2 ns, in the free range beyond
       the rule) the late lane holds the older marker 12.5 words ahead. That
       is below the 354.98 ns from which zero delay can bring the overflow,
       so at zero delay the lock holds one line off at every phase.
     - serious (beyond the rule the outcome must still be aligned rows or a
       flagged overflow)
     - L_long is twice the certain-overflow spread, rounded up:
       2 x EB_DEPTH - 5, which is 27 words at depth 16, 11 at depth 8 and 59
       at depth 32. A lock one line off then leads by at least 13.78 lane
       cycles at depth 16 wherever a correct lock can hold, and overflows.
       The counter's width follows from L_long (5 bits at depth 16, 6 at 32).
     - Passes 7 and 8 of ``test=short_lines``: lines of 26 and 27 words with
       lanes 1 and 2 late by 13.15 words, the certain-overflow spread less
       2 ns, which must pop no mixed row. Both ended in a flagged overflow in
       run record "Bench of release 2.1", so no lock that held there was
       observed. Closed by run R2.1, whose bench ran both passes with the same
       outcome; the weakness stays listed in the release note.
   * - DR-27
     - The bench has no room for the new test. Release 2.0's sign-off bench
       check measured 39.5 s against 40 s, and a skew pass costs about 59 ms,
       so ten new passes would break the limit.
     - serious
     - A saving measured in the existing runs lands before the new test, and
       the new test keeps to the passes that decide, about 12. The bench of
       release 2.1 stays at or below 34 s in the release run's bench check,
       and no pass that decides an outcome is dropped (specification, section
       Sign-off).
     - The saving landed first in commit 338527c: the sign-off's bench check
       read 23.8 s and 19.1 s against 31.5 s and 37.4 s for release 2.0's
       bench (run record "Bench at EB_DEPTH 16", section Bench time for
       release 2.1). ``test=short_lines`` has eleven passes, the last added after the release
       run for a surviving mutant. The release run's
       bench check measured 22.7 s against 34 s (run R2.1), and the time of
       each run is in its run record. Closed by the release run R2.1.
   * - DR-28
     - A window that the deskew search reaches before its first row never
       closes. The correlator found a window's end from the first row after
       it, so with no row no drain count ran, the cut flag stayed set until
       the next window with rows drained, and that whole window's packet was
       dropped as cut. A window whose rows stop at a search was counted only
       when a later row arrived. Seen with beyond-rule spreads where a lane's
       overflow meets the lock in the window's first locked cycle.
     - serious (a whole window's packet is lost)
     - The drain count of every window starts from the slot timer's close
       and ends 11 core cycles later, rows or not, and the correlator clears
       its window state three cycles after the close.
     - ``test=window_cut_early`` (also at the end of ``test=window_end``):
       a window cut before its first row and one cut after its marker row are
       each counted 20 core cycles after the closing line-marker event at the
       latest, and the next window sends its own packet. It fails on release
       2.1's RTL. Closed by run R2.2.
   * - DR-29
     - A lane reset shorter than the lane's lead leaves the lane's line
       marker, written before the reset, in its buffer. The deskew discarded
       one word of each lane per cycle only while it saw the reset, the
       search then held that marker although words of its line were lost, and
       each row paired the lane's word k + 2 with word k of the others until
       the next marker row. The learned templates of the lanes drifted apart.
     - serious (rows mix sampling instants and are learned)
     - A lane is clearing from the first cycle in which the core sees its
       reset until its buffer is empty after the reset, and while any lane is
       clearing the deskew discards every lane's head word each cycle. The
       reset level and the write pointer cross in synchronizers of equal
       length, so every word written before the reset ended is discarded.
     - ``test=short_lane_reset`` (also at the end of ``test=resets``): five
       short lane 0 resets with lane 0 ten lane cycles ahead and its frame
       marker waiting; the learned templates must stay equal on all lanes.
       The deskew unit bench adds four trials, one at EB_DEPTH 32. Both fail
       on release 2.1's RTL. Closed by run R2.2.
   * - DR-30
     - The pclk copy of the core reset asserted asynchronously and cleared
       the access handshake, the core-ready flag and the event synchronizers
       between two pclk edges, while the transfer state, PREADY, PSLVERR,
       PRDATA and EVENTS sampled them. A false EVENTS bit, a failed read
       reported with data, or a second PREADY could follow a core reset.
     - serious (a failed access can be taken as valid)
     - core_rst_n enters the pclk domain through a three-flop synchronizer
       without asynchronous assertion, as in the core. The presetn-domain
       registers take the core reset from its second stage, its third clears
       the synchronizers one edge later, event pulses are masked while the
       core reset is seen, and the core's answer word has no reset.
       core_rst_n must stay low for at least 60 ns.
     - ``test=reset_crossing`` (also at the end of ``test=resets``): core
       resets swept in steps down to 1 ps against pclk edges, with EVENTS
       and a waiting CORE_STATUS read checked at the ports. In zero-delay
       simulation it passes on release 2.1's RTL too; on release 2.1's
       routed netlist with the slow corner's delays it fails with a second
       PREADY and with PSLVERR and part of the answer on PRDATA. Closed by
       run R2.2; the false EVENTS bit itself was not reproduced (release
       note).
   * - DR-31
     - A lane that holds a line marker keeps writing behind it. When the
       search lets that marker go, because another lane's head carries the
       frame marker or because a lane overflowed in the wait state, the
       search discarded the words behind it one a core cycle. The lock on
       the next marker waited for the longest such backlog, not for the last
       lane's marker. After a lane 0 reset that left its marker of a 16-word
       line ineligible, slot_strobe came 139 ns after the last lane's frame
       marker at the pins, and 227 to 287 ns at EB_DEPTH 32, against the
       123.35 ns bound.
     - serious (the marker-to-strobe bound of the requirements is missed)
     - In the search a pop takes the head word with every word behind it up
       to the lane's next line marker below the synchronized write pointer,
       or up to that pointer (eb_read). A second read pointer, the one that
       crosses to the lane, follows the head by one position a core cycle,
       so the Gray bus still changes one bit at a core edge.
     - ``test=marker_backlog`` (also at the end of ``test=workload``, whose
       marker-to-strobe figure covers it): the input of the finding on lines
       of 64, 64 and 16 words in frames of three, with the strobe checked
       against the bound at the pins; it fails on release 2.2's RTL.
       ``test=marker_skip`` (after it in ``test=workload``): sixteen lane 0
       resets on 141-word frames, each letting go held markers with the
       frame markers already behind them, in all 16 buffer places. The
       deskew unit bench adds three trials, one at EB_DEPTH 32 with the
       frame markers already behind the held ones and one where the held
       lanes overflow; they fail on release 2.2's deskew. Closed by run
       R2.3.

Notes of the release 2.1 review
-------------------------------

Three minor points were taken into the plan without a row of their own:

* On 16-word lines a search waits for the next frame marker, so a lock can
  take a frame, and the slot loop takes a frame event with that frame's lines
  missing. The specification and the interface description state it, and
  ``test=short_lines`` measures it (113 to 229 core cycles in frames of 64
  words, run record "Bench of release 2.1").
* The line counter counts received words, dropped ones included, and is sized
  from L_long, since 5 bits cannot reach the 59 words of depth 32.
* The test cases start after the core reset with a short lead-in, so their
  first markers can be ineligible. The case generator writes them again, and
  ``test=skew_over`` keeps its first attempt beyond the rule.

The review also checked the following by reasoning and found them sound.
They are not tests.

* On 512-word lines every marker is eligible, and the lock, rows, events and
  DR-16 pops match release 2.0 from 0 to 10.93 words of spread.
* With frames of at least two 16-word lines a pairing one frame off leads by
  at least 21 words and overflows.
* No livelock follows an R2-1 overflow.
* The eligible mark is registered with its word at the write edge and used in
  the lock cycle, so the marker-to-strobe path keeps its cycles (93.0 ns in
  run R2.0, against 123.35 ns).
* No Gray bus is added, and the stored bits fall under the same 6.0 ns bound
  as the words.
* The added cells, about 245 before DR-24's frame bits and about 350 with
  them, can be placed beside their logic at 53% utilization. The added
  gates sit on deskew and read-pointer paths with +1.659 and +1.837 ns of
  slack in release 2.0's layout.
