Keta-PDR release notes
======================

Release 2.3
-----------

Release 2.3 mends one defect of release 2.2's RTL, present since release 2.1
(review item DR-31), in the same functional ECO on release 2.0's routed
layout. The input stream, the register map, the ports and the pins are those
of release 2.2.

* A lane that holds a line marker keeps writing behind it. When the search
  let that marker go, because another lane's head carried the frame marker or
  because a lane overflowed in the wait state, it discarded the words behind
  it one a core cycle, and the lock on the next marker waited for that
  backlog. After a lane reset that left one lane's marker of a 16-word line
  ineligible, slot_strobe came 139 ns after the last lane's frame marker,
  against the bound of 123.35 ns. In the search a discard now takes the head
  word with every word behind it up to the lane's next line marker that the
  core sees, or up to the synchronized write pointer, in one cycle.

Changes from release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~

===========================  ======================================  ======================================
item                         release 2.2                             release 2.3
===========================  ======================================  ======================================
discard in the search        one word a core cycle                   the head word and every word behind
                                                                     it up to the next line marker, in one
                                                                     cycle
marker-to-strobe after held  up to 139 ns (16-word line), 227 to     within the 123.35 ns bound, as at
markers are let go           287 ns at EB_DEPTH 32                   every other lock
Gray read pointer to the     the head pointer                        the words given back, one position a
lane                                                                 core cycle behind the head at most
cells of the ECO's plan      1,073 added (157 flip-flops), 595       1,957 added (157 flip-flops),
                             release 2.0 cells removed               648 release 2.0 cells removed
sign-off configuration       ``pdr16-eco``                           ``pdr16-eco``
===========================  ======================================  ======================================

Known limitations
~~~~~~~~~~~~~~~~~

* The lane sees the words that the search discards as given back only
  through its read pointer synchronizer, about two lane cycles later, at one
  word a core cycle. A held marker with a nearly full buffer behind it can
  therefore still overflow after the frame-bit rule lets it go, and the
  search starts again, as in release 2.2. A bench geometry with lane 0 two
  words late and 12-word lines before the frame markers did so.
* The limitations of release 2.2 below still apply.

Sign-off run
~~~~~~~~~~~~

Release 2.3 is commit b3ba19c, tagged ``v2.3`` where tags are kept. Run
R2.3, ``make signoff`` in a clean clone of it, rebuilt release 2.0's DEF byte
for byte, and ended with ``SIGNOFF PASS pdr16-eco: 31 passed; not
applicable: rebuilt, levels, faults`` and every own check of the project
passing, in 102 minutes (run record "Release 2.3").

Release 2.2
-----------

Release 2.2 mends three defects of release 2.1's RTL (review items DR-28 to
DR-30) in the same functional ECO on release 2.0's routed layout. The input
stream and the register map are those of release 2.1.

* A window that a deskew search reached before its first row never closed in
  the correlator, so the next window's whole packet was dropped as cut. Every
  window now ends with a drain count of 11 core cycles from the slot timer's
  close, rows or not, and a cut window is counted at its own drain count.
* A lane reset shorter than the lane's lead left a line marker written before
  the reset in the lane's buffer, and the search could hold it, so rows mixed
  sampling instants and were learned. The deskew now discards every lane's
  head word from the first cycle in which the core sees a lane reset until
  that lane's buffer is empty after it.
* The pclk copy of the core reset cleared the access handshake and the event
  synchronizers between two pclk edges. core_rst_n now enters the pclk domain
  through a three-flop synchronizer without asynchronous assertion, as in the
  core, and the answer word of the core access has no reset.

Changes from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

===========================  ======================================  ======================================
item                         release 2.1                             release 2.2
===========================  ======================================  ======================================
window cut before its first  not closed; the next window's packet    dropped and counted as cut at its own
row                          dropped as cut                          drain count
drain count                  from the first row after the window,    11 core cycles from the slot timer's
                             4 cycles after the last read            close
short lane reset             the lane's buffered marker can be held  every word written before the reset
                                                                     ended is discarded
core reset in the pclk       asynchronous assertion                  three-flop synchronizer, level at the
domain                                                               second or third pclk edge after the
                                                                     fall
core_rst_n low time          four core cycles                        60 ns
core access in flight at a   PSLVERR at once, or a glitch            PSLVERR within four pclk cycles, or
core reset                                                           the answer if it arrived first
cells of the ECO's plan      717 added (135 flip-flops), 340         1,073 added (157 flip-flops), 595
                             release 2.0 gates removed               release 2.0 cells removed
core scan chains             1808, 1808, 1809 flip-flops             1814 each
sign-off configuration       ``pdr16-eco``                           ``pdr16-eco``
===========================  ======================================  ======================================

Known limitations
~~~~~~~~~~~~~~~~~

* An event that the core raises in the last two pclk cycles before
  core_rst_n falls can be lost from EVENTS.
* The false EVENTS bit of DR-30 was not reproduced on release 2.1's routed
  layout, whose two clears of each event synchronizer differ by about 31 ps,
  a pulse that the simulator's inertial delays swallow. The failing reads of
  DR-30 were reproduced there.
* The limitations of release 2.1 below still apply.

Release 2.1
-----------

Release 2.1 fixes review item DR-23, which release 2.0 listed as its
limitation on short lines. In release 2.0 a deskew search that started
between the lanes' line markers, after a reset, an overflow or an alignment
error, could lock the lanes one line apart on lines shorter than the spread
plus 13.22 lane cycles, which is 25 words at the full spread of the rule. On
lines of equal length no flag showed it, and every row mixed two lines. Now
each lane counts the words since its last line marker, dropped words
included, and marks a line marker as eligible when the line before it held
at least L_long = 2 x EB_DEPTH - 5 words, 27 at EB_DEPTH = 16. The deskew
holds a lane only on an eligible marker or a frame marker, held markers must
agree on the frame bit, and the locked state compares the frame bits of every
marker row as well as its line-marker bits. A locked marker row whose frame
bits differ raises the alignment error and no line-marker event, as any
misaligned row does. A lock one line off then leads by at least 13.78 lane
cycles wherever a correct lock can hold, and overflows.
The input stream must send frames of at least 27 words (Keta-PDR
specification, sections Lane receive, Deskew and Skew absorbed by the elastic
buffers; review items DR-23 to DR-27).

Changes from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

===========================  ======================================  ======================================
item                         release 2.0                             release 2.1
===========================  ======================================  ======================================
search on lines shorter      can lock the lanes one line apart,      locks on the next frame marker, up to
than 25 words                with no flag                            one frame after the search starts
lines of 27 words or more    a search locks on the next marker       the same, but a reset that ends fewer
                                                                     than 27 words before a lane's next
                                                                     marker costs one line
markers that a lane holds    every line marker                       eligible markers and frame markers,
                                                                     agreeing on the frame bit
locked marker comparison     four line-marker bits                   four line-marker and four frame bits;
                                                                     a frame-bit mismatch raises the
                                                                     alignment error and no line-marker
                                                                     event
buffer word                  16 bits                                 17 bits, the eligible mark in bit 16
input stream                 lines of 16 words or more               lines of 16 words or more, frames of
                                                                     27 words or more
lane1..3_data[15]            not read, no pin buffer                 read, each with a pin buffer
cells of the ECO's plan                                              717 added (135 flip-flops), 340
                                                                     release 2.0 gates removed
lane scan chains             271, 254, 254, 254 flip-flops           292 each
sign-off configuration       ``pdr16``                               ``pdr16-eco``
===========================  ======================================  ======================================

On lines of 27 words or more every line marker is eligible, and the block
behaves as release 2.0 cycle for cycle, apart from the reset case in the
table, which takes about 5% of reset times on 512-word lines. Where other
lanes hold their marker of that line meanwhile, they overflow, their
overflow bits are set in EVENTS and one more search is counted before the
lock (review item DR-25).

The change is a functional ECO on release 2.0's routed layout, which
``make`` rebuilds byte for byte from release 2.0's sources and scripts (DEF
SHA-256 f441e796..., that of run R2.0). The RTL, reference model, testbench
and test case changes stand as patches in ``eco/``, applied to a copy of the
sources. Synthesis of the patched RTL gives 28,536 cells against 28,281, with
135 registers more (commit 5292f59). The release plan estimated about 350
added cells. The ECO's plan below adds more, because it copies a gate
wherever no release 2.0 net of the same function has room for a load.

The ECO is planned on netlists. Release 2.0's routed netlist and the patched
synthesis are simulated with the same random values on every register output,
macro output and input port, and each net of the patched synthesis is matched
to a release 2.0 net of the same function. A gate is copied only where it
reads a new register or where no release 2.0 net carries its function with
room for a load. Release 2.0 gates left without loads are removed. The edited
netlist is simulated against the patched synthesis on 8 more uniform and 32
biased sets of 16,384 patterns, and a release 2.0 net that then differs from
the net it stood for is struck and the plan made again. The plan of commit
5fa1241 struck six such nets, in the deskew's row register logic. The ECO's
routed netlist is then proven equivalent to the patched RTL.

That plan changes 117 pins of release 2.0 registers and adds 717 cells: 135
flip-flops (per lane 16 eligible-mark bits and 5 line-counter bits, and in
lanes 1 to 3 also 16 frame bits and input register bit 15), 29 tie cells, 3
pin buffers and the logic. It removes 340 release 2.0 gates and moves or
resizes none. The stage places each new cell at the mean of the cells it
connects to and legalizes without moving a release 2.0 cell. Each new
flip-flop goes on the clock leaf of its word, or of its lane, with room, and
into its lane's chain right behind a release 2.0 register of the same clock
and reset. lane1_data[15] to lane3_data[15] get pin buffers at their pins
(pinbuf_lane1_data_15 to pinbuf_lane3_data_15), and new tied pins take ties
within reach. Repair runs in two rounds, before routing on estimated wires
and after a first routing on wires estimated from the global routes. The
changed nets are then routed and the rows filled. Every lane chain now holds
292 flip-flops and every lane clock tree 292 sinks. In run R2.1 the
sign-off counted 909 cells added, 340 removed, none moved or resized, and
2,094 nets rerouted.

The new test is ``test=short_lines``, eleven passes run after ``test=realign``
in the same run, since the sign-off allows twelve bench runs, or alone with
``+test=short_lines``. It fails on release 2.0's RTL with mixed rows at its
first pass (16-word lines, spread 6 words, lanes 2 and 3 latest, a search
after a core reset). It passes on the patched RTL and its synthesized netlist
(run record "Bench of release 2.1") and, in run R2.1, on the ECO's routed
netlist with the slow corner's delays. Pass 10, which reads the slot loop
after a search on short lines with the lanes together, was added after run
R2.1 for the mutant that the release run's mutant check left (run record
"Bench of release 2.1", section Mutant 111). It passed on the RTL and on the
release layout's routed netlist with the slow corner's delays. On 16-word lines in
frames of 64 words a lock came 113 to 229 core cycles after the search
started. The deskew bench adds four trials of eligible markers and the
frame-bit agreement, and a locked marker row whose frame bits differ, which
must raise the alignment error and no line-marker event. The bench-time
saving that made room for the test landed first, in commit 338527c (run
record "Bench at EB_DEPTH 16", section Bench time for release 2.1).

For the integrator
~~~~~~~~~~~~~~~~~~

The views of release 2.1 replace those of release 2.0 file for file, with
the same outline, pins and pin order. The inputs lane1_data[15] to
lane3_data[15] are now read through pin buffers, so the abstract gives them a
gate area and the models give them setup and hold arcs. The arcs that moved
are listed in the integration notes (Keta-PDR integration, section Changes
in release 2.1). Each model gains the 12 arcs of lane1_data[15] to
lane3_data[15], and on the development layout about 330 to 360 arcs changed
at each corner, the largest lane2_clk's minimum period at the slow corner,
+224.3 ps in run R2.1, whose views change report counts 361, 354 and 341
changed arcs at the slow, typical and fast corners. Top timing and the top's antenna check must be run again with the
new views, and test patterns generated again, since the lane chains now hold
292 flip-flops each. The AFE side must send frames of at least 27 words.
Software sees two changes: on lines shorter than 27 words a new lock can take
up to one frame, and a locked marker row whose frame markers differ sets the
alignment error and raises no line-marker event (Keta-PDR interface, section
Lines and frames).

Limits
~~~~~~

The limits are release 2.0's, in ``signoff/pdr16.limits.toml``, which the
configuration ``pdr16-eco`` includes. Its frozen table, taken from release
2.0's DEF, holds the ports, pins, pin order, outline, the placement of every
release 2.0 cell and the clock tree. Its exceptions are the release 2.0
gates that the ECO removes and the new flip-flops, which join the lane clock
trees. Its goals allow no cell moved or resized, at most 340 release 2.0
cells removed, at most 1,000 cells added and at most 2,400 nets routed
again. The bench must take 34 s or less in the release run's bench check,
against the 40 s that the sign-off allows (review item DR-27).

Known limitations of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 2.0 below stand, except the one on short lines, which this
release fixes, and the one on the bench's run times, since commit 338527c
changed the bench. In addition:

* On lines shorter than 27 words a new lock comes at the next frame marker,
  up to one frame after the search starts, after an alignment error too. The
  lines that pass meanwhile raise no line-marker event, so the slot loop
  takes the frame event of that lock with those lines missing from its count.
* A lane or core reset that ends fewer than 27 words before a lane's next
  line marker delays the lock by one line, on lines of any length, unless
  that marker is a frame marker.
* Frames of fewer than 27 words are outside the specification. On them two
  lanes can lock a frame apart with no flag.
* That a lock one line off always overflows rests on the specification's
  certain-overflow spread. ``test=short_lines`` shows it at the spreads and
  line lengths that decide, in eleven passes, and not as a sweep.
* Both DR-26 passes (lines of 26 and 27 words, 13.15 words of spread) ended
  in a flagged overflow at their phases, so no lock that held at 13.15 words
  was observed.
* ``test=short_lines`` compares two template addresses of each lane
  (channels 3 and 12, bin 0). Every mixed row changes both, but no other
  address is read.
* The DR-25 pass counts words from the second lane edge after the reset pin
  rises, so its boundary of 27 words rests on the two-flop lane reset
  synchronizer.
* The bench's lane clocks are no longer exactly 50% duty, since the
  bench-time change puts each fall on a core edge (high for 11.8 to 16.0 ns
  of 27.777 ns). The block uses only rising edges apart from the clock
  gates' latches, whose low phase stays 11.8 ns or longer.
* Only EB_DEPTH = 16 is simulated. L_long at depths 8 and 32 is checked in
  the reference model alone.
* The release run's bench check measured 22.7 s against 34 s. Against
  release 2.0 the worst setup slack fell from +1.286 to +0.956 ns (a path
  from lane 2's line-marker bit through the new deskew logic, under the
  6.0 ns crossing bound), and the Gray buses' worst delay rose from 1.330 to
  1.344 ns; every other figure of the layout is release 2.0's or better.
* Mutant 111 of the control logic (the deskew's event term with the locked
  state stuck true) survived the release run's mutant check: its event comes
  only on lines shorter than 27 words with the lanes less than a word apart,
  which no pass of the release run's bench had. Pass 10 of the new test,
  added after the release run (commit 15ae9aa), catches it; the sign-off's
  bench, coverage and mutant checks on that commit caught 29 of 30 mutants
  and 19 of 20 of the control logic (run record "Bench of release 2.1",
  section Mutant 111).

Releases 2.0 and 1.0 to 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Main builds release 2.1. Release 2.0 is commit a46a996, tagged ``v2.0``;
main's ``make`` rebuilds its routed database byte for byte as the base of the
ECO, and its own sign-off under ``pdr16`` and its views come from a checkout
of that commit. Releases 1.3 (commit 2151cc6), 1.2 (fce172d), 1.1 (a9bf0d2)
and 1.0 (9a2b26d), at EB_DEPTH = 8, rebuild from a checkout of their commits,
tagged ``v1.3`` to ``v1.0``, with ``make signoff``, as their release runs
did.

Sign-off run
~~~~~~~~~~~~

The release run R2.1 is ``make signoff`` from a clean checkout of the
release commit. It rebuilds release 2.0's layout, whose DEF must match the
SHA-256 of run R2.0, applies the ECO, runs the sign-off command with
``pdr16-eco`` and ``--release`` and then every own check of the project on
the ECO's layout. Run R2.1 was ``make signoff`` in a clean clone of
commit a1a05fd (tag ``v2.1`` where tags are kept): release 2.0's DEF came out
byte for byte, the ECO's DEF has the SHA-256 23f07e69..., and the sign-off
command ended with ``SIGNOFF PASS pdr16-eco: 31 passed; not applicable:
rebuilt, levels, faults``, with every own check passing, in 84 minutes (5,047 s). An
earlier attempt, R2.1a at commit 02f9800, failed the structure check alone,
on release 2.0's allowance for the three lane inputs as unread (run record
"Release 2.1").

Release 2.0
-----------

Release 2.0 is release 1.3's function at the planned elastic buffer depth,
EB_DEPTH = 16, for panels whose AFE clusters deliver their line markers up to
10 words apart, plus or minus 5 words about their mean. Release 1.x, at depth
8, absorbed 2 words. Release 1.3's deskew change, a patch on release 1.2's
frozen RTL, now stands in the sources themselves. The ports, registers,
clocks, modes, port budgets and every target of the specification are those of
release 1.3. The block is laid out anew in an outline of its own, and its
sign-off configuration is ``pdr16`` (Keta-PDR specification, sections Skew
absorbed by the elastic buffers, Floorplan and Sign-off).

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

Figures of release 2.0 are those of its first layout, L1, which the RTL freeze
kept byte for byte (run record "Release 2.0").

=========================  ======================================  ======================================
item                       release 1.3                             release 2.0
=========================  ======================================  ======================================
EB_DEPTH                   8                                       16
skew absorbed              2 words, plus or minus 1                10 words, plus or minus 5
lane-domain storage        512 flip-flops                          1,024 flip-flops, and a 16-word head
                                                                   multiplexer on each read side
pointers                   4 bits, 32 Gray bits over 8 buses       5 bits, 40 Gray bits over 8 buses
registers, shift cycles    6,605, 3,734                            7,061, 3,746
outline                    1903.68 x 1281.42 um                    1934.4 x 1300.32 um
spare cells                43 groups, 344 cells, 11 in use         61 groups, 488 cells, all free
cell-area goal             681,668 um2 (release 1.1's area)        none
sign-off configuration     ``pdr-eco``                             ``pdr16``
=========================  ======================================  ======================================

* Outline. The core is sized from the synthesized area at 52% with an aspect
  of 1.5, the keep-out left out, as for release 1.0, and was fixed at the RTL
  freeze of release 2.0 at 1914.24 x 1277.64 um (die 1934.4 x 1300.32 um,
  2,515,340 um2). Release 1.x's fixed core would have taken the deeper design
  within the utilization tolerance, so it was removed until then and the
  floorplan check now compares the core with the outline computed from the
  area (review row DR-22).
* Floorplan and pins. The topology is release 1.x's, computed again by the
  floorplan scripts. The lane band is 215.46 um deep against 181.44 um, and
  the template row and the middle band move north. Every pin keeps its edge
  and its order along it, and the groups are spaced again along the longer
  edges. The lane groups move east by 3.8 to 26.9 um, slot_strobe and hop_sel
  by 30.7 um, and the scan and test pins 30.2 um north (Keta-PDR integration,
  section Changes in release 2.0).
* Spare cells by kind. A group holds one cell of each of eight kinds, and a
  rule that counts groups can be met while neighbouring units share two
  multiplexers, as release 1.3's change found. Each read side (u_ebr0 to
  u_ebr3), the deskew, the slot timer and the APB registers now has two free
  cells of every kind within 150 um that no other of these units counts, from
  two groups placed beside it after global placement, and every other cell has
  a group within 200 um (review row DR-21).
* No cell-area goal. Release 1.2's goal on the standard cell area belongs to
  releases 1.0 to 1.3 and is not in ``pdr16`` (review row DR-18). The standard
  cells of release 2.0 take 722,550 um2.
* Bench. The skew sweep steps in whole words up to 10 words and in quarter
  words within the last word, 61 passes in all, and measures the
  marker-to-strobe latency in every pass. Its decisive step, (EB_DEPTH - 5) x
  27.777 - 2 ns = 303.55 ns, lies 2 ns inside the rule and 18.7 ns inside the
  specification's bound, and the rule's end keeps 16.7 ns at every depth
  (review rows DR-19 and DR-20). On the routed netlist of layout L1 with the
  slow corner's delays the full sweep passed, marker to strobe at most 90.584
  ns with the output path (run record "Bench at EB_DEPTH 16").

For the integrator
~~~~~~~~~~~~~~~~~~

The views of release 2.0 replace those of release 1.x and are not
interchangeable with them. The outline, the position of every signal pin, the
supply pins and nearly every timing arc differ. The ports, the lane pin order,
the edges and order of all pins, the constraints and the port budgets are
unchanged. Each model holds the same 804 arcs, and the largest change is
core_rst_n's setup at the slow corner, +904.4 ps (Keta-PDR integration,
section Changes in release 2.0).

The top must place the new abstract, connect its pins and supply anew, and run
timing again with the new models, or the new netlist and SPEF. The scan chains
hold 1,808, 1,808, 1,809, 271, 254, 254, 254 and 603 flip-flops, so test
patterns of release 1.x do not fit. Software sees no change in the registers.
The lanes may arrive up to 10 words apart without an overflow.

Limits
~~~~~~

The limits are those of release 1.0 below, now in
``signoff/pdr16.limits.toml``, with two changes. The die area is at most
2,540,000 um2, the lock's ceiling for the deeper design (the outline gives
2,515,340 um2), and there is no goal on the standard cell area. The Gray bus
report covers all 40 bits against the same 6.0 ns delay and 2.0 ns bit skew.
Every other limit is unchanged.

Known limitations of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of releases 1.0 to 1.3 below stand, except release 1.3's setup slack and
its spare groups without free multiplexers, which belong to its ECO on release
1.2's layout. Release 1.1's bench time and the figures at depth 8 in the first
item of release 1.0 are replaced by items here. In addition:

* Short lines. A search that starts between the lanes' line markers (after a
  lane reset, a core reset or an overflow) can lock with the lanes one line
  apart on lines shorter than the spread plus 13.22 lane cycles, which is 25
  words at the full spread of the rule. On lines of equal length neither the
  marker comparison nor the tag check sees it. At depth 16 the shortest line
  that the specification allows, 16 words, is safe only for spreads below 2.78
  lane cycles (Keta-PDR specification, section Skew absorbed by the elastic
  buffers). At depth 8 every line of 16 words was safe within the rule. This
  was found by reasoning and is not simulated. The display's lines (512 words
  nominal) and the bench's (64 words) are far longer.
* Skew beyond the rule. Beyond EB_DEPTH - 6 = 10 words the outcome is free,
  aligned rows or a flagged overflow and a new search, and from 13.22 lane
  cycles of spread the overflow comes at every lock (review row DR-14).
* Outline margin. The floorplan check holds the core to the outline that it
  computes from the area, 1920.14 x 1280.09 um, within 0.5% on each side. The
  fixed core is 0.31% narrower and 0.19% lower than that. Width follows the
  square root of the area, so a change of the RTL or synthesis that adds about
  0.4% of cell and macro area fails the check until the core is fixed again.
* ``test=skew_over``, its marker passes and the late marker of ``test=errors``
  run at zero delay only. The skew runs' steps are points of the
  specification's edge count, and spreads between them are not run (run record
  "Bench at EB_DEPTH 16").
* The marker passes of ``test=skew_over`` place the overflow in a core cycle
  by the zero-delay edge count, which a probe confirmed, but the bench sees
  only the outcome at the ports. Where several cycles give the same outcome, a
  change that moved the overflow between them would not show.
* A marker row that waits for a busy row slot meets an overflow only in the
  deskew bench, whose buffers are abstract and drop no word. From the ports no
  timing at zero delay brings it, because the specification allows no line
  shorter than 16 words. In silicon a metastable first stage, or the 2.0 ns
  bit skew at the capacity run's lane cycle, can bring two words of a lane two
  core cycles apart instead of three.
* The late line marker of ``test=errors`` stops a lane clock for 32 lane
  cycles, a lane fault rather than a skew that the AFE gives, and covers one
  timing.
* The bench's run times were measured on a shared machine. All twelve runs
  took 33.0 s at a load of 9 to 12 on its 15 cores, 31.9 s of processor time,
  and the sign-off's bench check read 39.5 s of simulation time with the
  coverage runs beside it, under its bar of 40 s. No run on an idle machine
  was made, so the planned 32 s is an estimate and the margin to the bar on a
  loaded machine is small.
* The tie cells' reach is held on the routed layout. In layout L1 the ECO
  stage found one tied pin beyond 70 um and gave it a tie cell of its own.

The kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's drc check without ``--release`` and with a patience of
2 (``signoff/pdr16_latchup.toml``) ran on a copy of layout L1. Every part of
the kit's main and extra rules finished and found no marker, 862 rules in all.
The latch-up rules LU.c and LU.c1 ran for 207 minutes, longer than the 180
minutes that a run without the doubled time-outs gives them, and the check
notes that density was not checked (run record "Release 2.0").

Releases 1.0 to 1.3
~~~~~~~~~~~~~~~~~~~

Main builds release 2.0 alone. Releases 1.0 to 1.3 (EB_DEPTH = 8) rebuild from
a checkout of their tags, ``v1.0`` to ``v1.3``, with ``make signoff``, as
their release runs did. Their sign-off configurations, release 1.3's patches
and ECO stage, and ``make signoff-1.2`` are on those tags only. Their views
come from such a checkout too.

Sign-off run
~~~~~~~~~~~~

The release run R2.0 is ``make signoff`` from a clean checkout of the release
commit. It builds the layout from synthesis to GDS, runs the sign-off command
with ``pdr16`` and ``--release`` and then every own check of the project.
Before it, the sign-off command without ``--release`` ran on layout L1 and
passed the 22 checks that it finished, bench, coverage, mutants and gate
simulation left out; it was stopped in its drc check, whose extra rules a
separate run covers (run record "Release 2.0").

Run R2.0, in a clean clone of commit a46a996 (tag ``v2.0``), rebuilt L1's
DEF byte for byte and ended with ``SIGNOFF PASS pdr16: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` and every own check passing
(3,588 s, 60 minutes). An earlier run at commit dda8e71 gave the same verdict, but its cell
report refused a buffer of the design repair named ``wire<n>``, which it did
not know; the report counts it as a repair cell since commit a46a996.

Release 1.3
-----------

Release 1.3 fixes review items DR-16 and DR-17 with one change in the deskew.
An overflow event that reached the deskew after it had locked on a marker row,
but before that row was popped, sent it back to search with the row still at
the heads of the buffers. In release 1.2 the search locked on the same row
again in the next cycle: the row raised a second line-marker event, so the
slot timer counted one line too many and a frame-marker row advanced the frame
count in CORE_STATUS[31:16] twice (DR-16), and the rows from the overflowing
lane's first dropped word to the end of the line mixed two sampling instants
until the next line marker raised the alignment error (DR-17). Now an overflow
in the locked state pops the line-marker words at the heads, so the search
locks on the next line. The marker row keeps the one event that its lock
raised, the rest of its line is dropped, and no mixed row is popped. The event
still comes at the lock edge, so the marker-to-strobe latency is unchanged
(Keta-PDR specification, sections Deskew and Skew absorbed by the elastic
buffers). The case needs an overflow within a core cycle or two after a lock,
which only a lane spread beyond the skew rule brings. Nothing changes at the
ports, in the registers or in their reset values.

The change is a metal-only ECO on release 1.2's routed layout, which ``make``
rebuilds byte for byte from release 1.2's sources and scripts. The new logic
is eleven of release 1.2's spare cells, wired to existing nets: a nand2 and a
nor2 that detect the overflow in the locked state, a mux2 for each lane that
passes its non-empty flag on that overflow, and for each lane an a21o that
adds the marker pop to the lane's pop (with a second mux2 for lane 1, whose pop
synthesis made in inverted form). They are the nearest free spares of their kinds
to the logic that they join, in groups g01, g02, g03, g07 and g08, 72 to 290
um from it. No cell is added, moved, removed or resized, fill and tie cells
included. 37 nets are routed again: the spare
cells' inputs and outputs, the pop nets whose loads moved to them, and the
eleven tie nets that the spare inputs left. The layers below Metal1 (wells,
active, implants, poly and contacts), Metal1 itself and the top metals are
identical to release 1.2's (``make report-mask-layers``), so eight masks
change: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 (Keta-PDR
integration, section Changes in release 1.3).

For the integrator
~~~~~~~~~~~~~~~~~~

The views of release 1.3 replace those of release 1.2 file for file. The
outline, pins, scan chains and chain lengths are those of release 1.2. Top
timing must be run again with the new models or netlist and SPEF, and test
patterns must be generated again, since the captured values of the elastic
buffers' read pointers follow the new logic. Software sees one change: a
frame-marker row that meets an overflow at its lock advances the frame count
once, and no alignment error follows.

Known limitations of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.2 below stand, but the first, on the setup slack, which the
first item here replaces. In addition:

* The setup slack at the slow corner is +1.160 ns, 0.116 ns below release
  1.2's +1.276 ns. The worst path is now the crossing from lane 2's buffer
  words into the deskew's search count (``u_lane2.g_word[4].word[14]`` to
  ``u_deskew.search_count[7]``) under its 6.0 ns bound: the line-marker
  decode of lane 2 now also drives a spare a21o 120 um away (run record
  "Release 1.3").
* Zero-delay simulation reaches DR-16 from the ports only at the first lock
  of a line. The deskew bench alone covers a marker row that meets the
  overflow while it waits for a busy row slot (run record "DR-16 failing
  test").
* The groups g01, g02, g03, g07 and g08 have no free mux2 left, and g01, g02,
  g07 and g08 no free a21o. A further change by the deskew takes such spares
  from groups farther off (``scripts/spare_cells.py``).

The kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's drc check ran without ``--release`` on release 1.3's
layout, with a patience of 2 (``signoff/pdr_eco_latchup.toml``). Every part
finished and found no marker; the latch-up rules LU.c and LU.c1 ran for 191
minutes (run record "The kit's extra DRC rules").

Sign-off run
~~~~~~~~~~~~

Release 1.3 is commit 2151cc6, tagged ``v1.3``. Run R1.3, ``make signoff``
from a clean checkout of that commit, rebuilt release 1.2's layout (DEF
SHA-256 08cd71bf..., as in R1.2), applied the ECO (DEF SHA-256
d078001f...), ran the sign-off command with the ECO's configuration and
``--release``, which ended with ``SIGNOFF PASS pdr-eco: 31 passed; not
applicable: rebuilt, levels, faults``, and every own check of the project
passed on the ECO's layout (run record "Release 1.3").

Release 1.2
-----------

Release 1.2 is a new full layout of release 1.1's function: the RTL and the
testbench are those of release 1.1 (review item DR-15 included), now as the
project's sources, and nothing changes at the ports, in the registers or in
the behaviour. The outline, the pin positions and their order, the macro
placement and orientation, the clock structure and the constraints are those
of release 1.1. The layout changes in three ways (Keta-PDR specification,
section Boundary cells, tie cells and spare cells):

* Buffers at the pins. Every signal input that logic reads drives one buffer
  and nothing else, and every signal output is driven by one buffer that
  drives nothing else. Each buffer is placed by its pin and fixed before
  global placement, its centre within 50 um of the pin's centre (13.4 um at
  most in the release layout). The clock pins keep their clock tree roots.
  The block's wiring of a port now ends by its pin: the largest block-side
  antenna ratio of a signal input without a diode is 31.2 (lane0_clk, a
  clock pin; 197.3 at lane3_data[0] in release 1.0 and 1.1), and port timing
  no longer depends on a route inside the block.
* Shared tie cells. A tie cell drives at most 8 pins, all within 70 um of it:
  738 tie cells (5,356 um2) where release 1.1 had 1,767 (12,824 um2).
* Spare cells. 43 groups of eight spare cells (a flip-flop with reset, NAND,
  NOR, AND-OR, inverter, multiplexer, XOR and buffer, at the kit's small
  drives), 344 cells and 5,227 um2 in all, about 1% of the block's cells, so
  that every standard cell lies within 200 um of a group. They are fixed,
  named ``spare_gNN_CELL_K``, tied low and left out of the scan chains, for
  a later change in the metal layers alone (``scripts/spare_cells.py`` lists
  the nearest free spare cells of a kind to a point).

The standard cell area is 680,315 um2, within release 1.1's 681,668 um2 with
the spare cells included (a goal of the sign-off configuration).

For the integrator
~~~~~~~~~~~~~~~~~~

The views of release 1.2 replace those of release 1.1 file for file. The
outline and the pins of the abstract are unchanged; the port timing arcs
move, since each port now has its buffer by the pin (Keta-PDR integration,
section Changes in release 1.2). The scan chains are stitched again by
location: 1,803, 1,803, 1,803, 155, 146, 146, 146 and 603 flip-flops, so
test patterns of release 1.1 do not fit release 1.2.

Known limitations of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.1 below stand, except the input buffers far from their
pins and the tie cell for each tied load. In addition:

* The setup slack at the slow corner is +1.276 ns, 0.082 ns below release
  1.1's +1.358 ns. The worst path is no longer a template SRAM's read (+1.391
  ns now) but the NCO's sine value into correlator 2's multiplier product
  (``u_nco.sin_value[5]`` to ``u_corr2.sum_product_q[13]``, 6.55 ns from the
  clock pin through 35 cells). That path is synthesized logic alone, and its
  slack follows the placement, which the new fixed cells changed throughout;
  release 1.1's sign-off report listed no path from the NCO among its worst
  (run record "Release 1.2").
* Spare flip-flops have their clock, data and reset tied low: a change that
  uses one must also join it to a clock leaf, which needs a route to a clock
  tree net with room under the fanout limit of 8.
* The tie cells are gathered after global placement; the post-route ECO stage
  tied two pins again that legalization had moved beyond the 70 um reach
  (two new tie cells).

The kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's drc check ran without ``--release`` on release 1.2's
layout, with a patience of 2 (``signoff/pdr_latchup.toml``). Every part
finished and found no marker; the latch-up rules LU.c and LU.c1 ran for 186
minutes.
The same run on release 1.1's layout found no marker of any rule, LU.c and
LU.c1 included, so there was nothing to fix at its cause (run record "The
kit's extra DRC rules").

Sign-off run
~~~~~~~~~~~~

Release 1.2 is commit fce172d, tagged ``v1.2``. Run R1.2, ``make signoff``
from a clean checkout of that commit, built the layout (DEF SHA-256
08cd71bf...), ran the sign-off command with ``--release``, which ended with
``SIGNOFF PASS pdr: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, and every own check of the project passed on the layout (run record
"Release 1.2"). The first attempt, R1.2a (commit 2c24290), gave the same
verdict and the same layout, but the skew runs with delays failed their
annotation count on the 0.2 ps wires into the output ports; the check was
mended.

Release 1.1
-----------

Release 1.1 fixes review item DR-15: a window in which the deskew searches
(after an overflow, an alignment error or a lane reset) no longer sends a
packet that mixes its burst with an earlier one. Its packet is dropped whole,
its burst number is skipped, and a new 5-bit cut count in RESULT_STATUS bits
31:27 advances; the overrun count no longer counts such windows (Keta-PDR
specification, section Result unit, with the outcome at each edge, and the
interface description, section Where requests meet). Nothing else changes
at the ports or in the registers.

The change is a functional ECO on the routed layout of release 1.0, whose RTL
stays frozen: 29 cells are added (six scan flip-flops on core chain 1, their
logic, the changed logic and a clock leaf buffer), and no cell of release 1.0
is moved, removed or resized. Ports, pins, pin order and the outline are those
of release 1.0, as the sign-off command's frozen check shows.

For the integrator
~~~~~~~~~~~~~~~~~~

The views of release 1.1 replace those of release 1.0 file for file. The
abstract is unchanged, and every arc of the timing models moves by a few
picoseconds at most (Keta-PDR integration, section Changes in release 1.1).
Scan chain 1 holds six flip-flops more (1,807), so a scan flush of the block
takes 3,742 shift cycles.

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.0 below stand, except the one on DR-15. In addition:

* The bench checks the DR-15 edges from the ports and registers, since the
  sign-off's bench rules forbid reading inside the block: it places each
  search by the lane reset's latency and the strobe times. A copy of the bench
  that read the deskew state confirmed every class of the committed sweeps;
  that copy is not part of the project.
* A window that is open while the previous packet is still read from its bank
  is not reached by the bench (its lines of 64 words leave no such window);
  a window open while the previous packet waits in the FIFO is.
* The bench's cut-window case assumes that each lock attempt locks before it
  overflows, as zero-delay simulation gives; at real crossing delays an
  overflow first would lose a line event and move the strobes.
* Of the mutants drawn, two fell on the new logic of the result unit and both
  were caught; a cut window counted as an overrun, or a window never cut, was
  not drawn. The new bench fails on release 1.0's RTL at the first cut pass of
  each of its two runs.
* The patched bench takes about 36 s of the 40 s that the sign-off allows
  for all runs together, on a loaded machine.

The kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's drc check ran without ``--release``, so with the kit's
extra rules, on release 1.0's layout and on the ECO layout whose geometry
release 1.1 has. Every part that finished found no marker, but the
latch-up rules LU.c and LU.c1 did not finish within the 180 minutes that
those runs gave a deck. A later run on release 1.1's layout, rebuilt from
its commit, with a patience of 2 (360 minutes a deck), finished every part:
LU.c and LU.c1 ran for 211 minutes and found no marker, and no other rule
found one (run record "The kit's extra DRC rules"). Release 1.1 has no
marker of the kit's decks to list.

Sign-off run
~~~~~~~~~~~~

Release 1.1 is commit a9bf0d2, tagged ``v1.1``. Run R1.1, ``make signoff``
from a clean checkout of that commit, rebuilt release 1.0's layout (DEF
SHA-256 3981bc6b..., as in R1.0), applied the ECO, ran the sign-off command
with the ECO's configuration and ``--release``, which ended with ``SIGNOFF
PASS pdr-eco: 31 passed; not applicable: rebuilt, levels, faults``, and every
own check of the project passed on the ECO's layout (run record "Release
1.1").

Release 1.0
-----------

Release 1.0 hands Keta-PDR, the digital receive block ``pdr`` of an in-cell
touch and pen controller in IHP SG13G2, to chip integration as one hard block.
It holds four AFE lanes of 36 MHz with their elastic buffers (EB_DEPTH = 8)
and deskew, a 118 MHz core with eight SRAM macros, the 32-bit result stream
and the APB3 registers. The RTL is frozen since commit 968eb61 and changed after it only for review
items R2-6 and DR-8 (Keta-PDR specification, section RTL freeze). How the chip's top level uses the
block is given in the integration notes (Keta-PDR integration).

Views
~~~~~

``make views`` writes the views into ``build/views/`` from the routed layout
and ends with its own check of them against the netlist.

===================  ==========================================================================
view                 content
===================  ==========================================================================
GDS                  the layout, with the SRAMs and the standard cells merged
abstract LEF         outline, signal pins with their antenna values, supply pins on TopMetal2
                     and TopMetal1, obstructions on every layer over the whole outline
Liberty              timing models of the functional mode at the slow, typical and fast corners,
                     each written in a session with its own corner alone
routed netlist       the final netlist, flat
SPEF                 parasitics of the final routing for each corner
constraints          the ``func`` and ``shift`` modes as timed on the final layout, with the
                     sign-off helper's calls resolved, so the files stand alone
pin list             every signal pin with its edge, layer and position
===================  ==========================================================================

Limits
~~~~~~

The block is signed off by the sign-off command against its locked limits
(``signoff/pdr.limits.toml``), which hold the specification's targets. The
targets that the command does not measure are held by the project's own
checks, named in the last column.

===========================  ========================================================  ==========================
item                         limit                                                     judged by
===========================  ========================================================  ==========================
clocks                       core_clk 8.474 ns (118 MHz), lane0_clk to lane3_clk       sign-off
                             27.777 ns (36 MHz), pclk 20.0 ns (50 MHz); test_clk
                             40.0 ns (25 MHz) on all six clock pins in shift mode
clock uncertainty            setup 0.25 ns (core), 0.6 ns (lanes), 0.5 ns (APB and     sign-off
                             test); hold 0.05 ns
modes and corners            ``func`` and ``shift``, setup and hold at the slow        sign-off
                             (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
                             (1.32 V, -40 C) corners with extracted parasitics and
                             5% early and late derates
port budgets                 lane data valid 2.5 to 12.0 ns after the lane clock at    sign-off
                             the pin; result outputs 3.8 ns and result_ready 3.4 ns;
                             slot_strobe and hop_sel 4.2 ns; APB 9.0 ns; test ports
                             40% of their clock; sg13g2_buf_4 drivers, 20 fF loads
crossings                    a 6.0 ns bound on every crossing                          sign-off
Gray pointer buses           6.0 ns datapath and 2.0 ns bit skew, slow and fast        ``make report-gray``
clock trees, slow corner     core_clk 0.6 ns skew and 2.7 ns insertion, each lane      ``make check-clock-trees``
                             0.5 ns and 2.7 ns
marker-to-strobe latency     123.35 ns (2 x 27.777 + 8 x 8.474)                        sign-off goal, ``make
                                                                                       report-marker-strobe``
row capacity                 39.0 M rows/s or more                                     sign-off goal
die area                     2,440,000 um2 (the outline of 1903.68 x 1281.42 um,       sign-off goal
                             2,439,414 um2, fixed at RTL freeze)
utilization                  52% at the start                                          floorplan check
size                         62,000 cells at most                                      sign-off
static IR drop               2% per rail at the slow corner, with the workload's       sign-off
                             activity
layers                       signals on Metal2 to Metal5, supply pins on TopMetal2     sign-off, floorplan check
layout                       DRC with the kit's main and extra rules, LVS, antennas    sign-off
                             and routing clean, with no waiver
verification                 the bench on the RTL and on both netlists, both           sign-off, ``make
                             netlists equivalent to the RTL, 90% of lines and          equiv-final``
                             branches covered, 85% of all mutants and 70% of control
                             mutants caught
===========================  ========================================================  ==========================

Known limitations
~~~~~~~~~~~~~~~~~

Figures come from the release layout (commit 9a2b26d) and its release run
R1.0.

* Beyond the skew rule (EB_DEPTH - 6 = 2 words at depth 8) the outcome is
  free: aligned rows, or a flagged overflow of the earliest lane and a new
  search; from 5.22 lane cycles of spread the flag and the search are
  certain (Keta-PDR specification, section Skew absorbed by the elastic
  buffers; review item DR-14). The rule's worst-case margin rests on that
  section's count (16.7 ns; an earlier count gave 1.2 ns) and on the Gray
  bus report; the skew runs with the slow corner's delays annotated use one
  corner and the flow's single extraction, with timing checks off. No
  register may be added to the pop path.
* A window cut short by such searches, or by an alignment error, still sends
  its packet; the channels that its lines did not reach carry an earlier
  burst's accumulator words (review item DR-15). The flag in EVENTS marks it.
* The drain count that keeps the result unit's reads behind the last
  accumulator write-backs (review item DR-1) cannot be seen at the ports. A
  count cut from 4 to 1 gives the same packets, and the surviving mutant 22
  touches it (run record "Coverage and mutants").
* Each tied SRAM pin has a tie cell of its own, where one cell could hold many:
  1,276 of the 1,767 tie cells in the release layout (commit 9a2b26d, run
  R1.0), about 9,260 um2.
* Four branches are never reached, among them the correlator's accumulator
  bypass, which only lines shorter than 16 words need. It is not tested (run
  record "Coverage and mutants").
* A presetn edge within one pclk cycle of a core access's launch, or of a
  configuration set's, leaves it done or not done: the held words are loaded
  one edge before the request moves, so never partly (review items R2-6 and
  DR-8). A request that presetn catches in its own setup window may resolve
  either way in the core's synchronizer; a bench assertion checks the order of
  load and request, and zero-delay simulation cannot show a partial load.
* The SRAMs' BIST ports are tied inactive, so no memory test controller of the
  chip reaches them. The template memories are reached through the APB window,
  the accumulator memories only through the result packets.
* The Liberty models cover the functional mode only.
* Several inputs, the APB inputs among them, have their input buffer far from
  the pin (up to 668 um, at paddr[3]), and the block's own wire brings the
  antenna ratio of some inputs close to the kit's limit (197.3 at
  lane3_data[0] without a diode, in the release layout, commit 9a2b26d, run
  R1.0). The top must use the abstract's antenna values or add a diode at each
  input (Keta-PDR integration, section Antennas).
* The static IR drop (0.094% on VDD, 0.129% on VSS, run R1.0) was measured
  with the whole TopMetal2 stripes as the supply. Fed only at the edges, as the
  top feeds the block, it was not measured.
* The sign-off command's release mode does not run the kit's extra DRC rules
  on a block of over 10,000 cells, so run R1.0 checked the main rules only.
  The extra rules passed on the layout of RTL freeze (run E2). A later run of
  the sign-off's drc check without ``--release`` on the release layout found
  no marker in any part of the main or extra rules that finished; the
  latch-up rules LU.c and LU.c1 did not finish within the command's
  180-minute time-out and are not judged (run record "The kit's extra DRC
  rules").
* The abstract shows the PLL keep-out as occupied on every layer.

Sign-off run
~~~~~~~~~~~~

Release 1.0 is commit 9a2b26d, tagged ``v1.0``. Run R1.0, ``make signoff``
from a clean checkout of that commit, ran the sign-off command with
``--release`` and ended with ``SIGNOFF PASS pdr: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, and every own check of the project passed
(run record "Release 1.0"). The pending list is empty. The release mode of the
sign-off command does not run the kit's extra DRC rules on a block of this
size; they were last run, clean, on the layout of RTL freeze (run E2).
