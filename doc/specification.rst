Keta-PDR specification
======================

Keta-PDR is the digital receive block of an in-cell touch and pen controller.
Four AFE clusters each send one 16-bit word per cycle of their own recovered
36 MHz clock. The block buffers each lane in its own clock domain, aligns the
four lanes on the display line marker and processes one aligned four-lane row
every three cycles of the 118 MHz core clock. The learned display noise is
subtracted from every sample, and the result is correlated against the pen
frequency and two scan frequencies. Burst magnitudes and noise totals leave on
a 32-bit valid/ready stream. A slot timer drives the pen-slot strobe and the
hop select back to the AFE. Registers sit on APB3 in their own clock domain.

The block is implemented flat as one level, ``pdr``, in IHP SG13G2. Ports and
registers are listed in the interface description (Keta-PDR interface). This
document gives the behaviour behind them, the clocking and floorplan, and the
derivation of the main sizes and margins.

This edition describes release 2.3. Release 2.0 builds the block with
elastic buffers of EB_DEPTH = 16 words for panels whose lanes arrive up to 10
words apart. Its function is that of release 1.3, whose deskew change is now
part of the sources, and its ports, clocks, modes and port budgets are
unchanged. Release 2.1 is a functional ECO on release 2.0's layout. It lets
the deskew hold a lane only on an eligible line marker, one that follows a
line of at least L_long words or starts a frame, so that a search can no
longer lock the lanes one line apart on short lines (section Skew absorbed by
the elastic buffers). Releases 2.2 and 2.3 mend defects of release 2.1's RTL
in the same ECO (Keta-PDR design review, rows DR-28 to DR-31); in release 2.3
a discard in the search takes every word behind the head up to the next line
marker (sections Elastic buffer and Deskew). Releases 1.0 to 1.3 were built
at EB_DEPTH = 8 and are rebuilt from their own tags. Every figure below that depends on the depth is
given for 16, and a figure at depth 8 is marked as such.

Data path
---------

Lane word
~~~~~~~~~

=======  ===========================================================
bits     field
=======  ===========================================================
11:0     sample, unsigned ADC code
13:12    channel tag, the low two bits of the channel number
14       line marker, set on the first word of each display line
15       frame marker, set together with the line marker on the first
         line of a frame
=======  ===========================================================

Each lane carries channels 0 to 15 in order and repeats. A display line is
nominally 512 words, which is 32 samples of each channel, and starts with
channel 0. Lines may be shorter or longer, but not shorter than 16 words, the
length for which the slot timer's loop and the window rules are specified.
From release 2.1 a frame, counted from one frame marker to the next, must hold
at least L_long = 2 x EB_DEPTH - 5 words, which is 27 words or two lines of 16
words at EB_DEPTH = 16. On lines shorter than L_long a search locks only on a
frame marker (section Skew absorbed by the elastic buffers). The template and
accumulator pipelines still keep their memories consistent on shorter lines,
because a row that meets the pending write-back of its own word in the next
slot takes the new value through a bypass. The word index of a word is its
distance from the last line marker (0 for the marker word itself), its
channel is the word index modulo 16, and its phase bin is the word index
divided by 16, held at 31 for longer lines.

Lane receive (lane_rx, one per lane, laneN_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input register captures ``laneN_data`` at every rising edge of
``laneN_clk``. The registered word is written into the elastic buffer at the
next edge, so a word launched at lane edge 0 is captured at edge 1 and written
at edge 2. The binary and Gray write pointers are both registered at the write
edge (the next Gray value is computed from the next binary value), because a
Gray register behind the binary one would add a lane cycle to the
marker-to-strobe path.

The channel counter is 0 for a word with the line marker and otherwise
increments modulo 16. The tag check compares bits 13:12 of every word with the
low two bits of the channel counter. It is armed by the first line marker after
a lane or core reset and is silent before that. A mismatch sends one tag-error
event.

A word is written when the lane is out of reset and the buffer is not full. At
a lane reset the word already in the input register is still written and
checked at the next lane edge; no later word is written until the reset ends.
The
write side sees the buffer as full when the write pointer is EB_DEPTH ahead of
its synchronized copy of the read pointer. A word that arrives at a full buffer
is dropped. The first dropped word of a run of drops sends one overflow event.

Events cross to the core as toggles (one flip-flop per event kind that changes
state once per event), so that no event is lost and none is repeated.

Line counter (release 2.1). Each lane counts the words that it receives since
its last line marker, dropped words included. A word with the line marker sets
the count to 1, and every other word adds 1 until the count reaches L_long,
where it stays. A line-marker word is eligible when the count before it has
reached L_long, that is when the line before it held at least L_long words.
The eligible mark is registered with its word at the write edge and stored
with it in the elastic buffer. A lane or core reset clears the count, which
starts again with the first word after the reset ends. Because of the lane's
two-flop reset synchronizer, that is the word launched at the second lane edge
after laneN_rst_n rises. After a core reset it is the word launched at the
second lane edge after the core's own release, the third core edge after
core_rst_n rises. At the first marker
after a reset the count is therefore a lower bound on the line before, and
that marker is eligible only once L_long words have come since the reset
(DR-25). L_long = 2 x EB_DEPTH - 5 words (27 at EB_DEPTH = 16) is derived in
section Skew absorbed by the elastic buffers. The counter has 5 bits at
EB_DEPTH = 16, 4 at 8 and 6 at 32.

Elastic buffer
~~~~~~~~~~~~~~

Each lane has EB_DEPTH words, written in the lane domain and read by the core
through a multiplexer. A buffer word holds the 16 bits of the lane word and,
from release 2.1, the eligible mark in bit 16. ``EB_DEPTH`` is a parameter of
``pdr`` and takes 8, 16 or 32. An elaboration assertion rejects any other value,
because a Gray pointer that wraps at a count other than a power of two changes
more than one bit at the wrap. Pointers have log2(EB_DEPTH) + 1 bits. The Gray
write pointer is synchronized into the core by a two-flop synchronizer, and the
core's Gray read pointer into the lane domain alike. An RTL assertion at each of
the eight synchronizer outputs checks that the synchronized pointer only moves
forward, by at most one position (one bit) a cycle for the write pointer in the
core, and by at most four positions a cycle for the read pointer in a lane,
because up to four pops fit in one lane cycle. Each position is one bit of Gray
change, the wrap included, so a code that is not one of the pointer's recent
values fails the check (DR-7). The words
themselves are read by the core only below the synchronized write pointer, so
they are stable whenever they are used.

The buffer pointers are reset only by the core reset, which reaches each lane
domain through a reset synchronizer. Both pointers of a buffer therefore clear
together, and no Gray bus is followed across a jump.

The core side (eb_read) keeps two read pointers. The binary head pointer
selects the head word, and the empty flag compares its Gray code with the
synchronized write pointer. The Gray read pointer that crosses to the lane
counts the words given back to the lane. Outside the
search a pop advances the head pointer by one at the pop edge. In the search a
pop moves it past the popped word and every word behind it up to the next
line marker among the words below the synchronized write pointer, or to that
pointer where no marker follows (release 2.3, DR-31). The Gray read pointer
follows the head pointer by one position a core cycle, and moves at the pop
edge itself when it is level with the head, so it still changes one bit at a
core edge, and the lane sees words given back no later than one pop a core
cycle would give them. Release 2.3 adds no register to the read side.

At EB_DEPTH = 16 the buffers hold 4 x 16 x 16 = 1,024 flip-flops in the lane
domains, 512 more than in release 1.x. Pointers have 5 bits, four index bits
and one wrap bit, and the write side sees the buffer as full when its Gray
write pointer equals the synchronized read pointer with the two upper bits
inverted. Each of the eight Gray buses therefore carries 5 bits, 40 bits in
all, and every bit is held to the 6.0 ns delay bound and the 2.0 ns bit skew
at both corners (section Crossings).

The head word is chosen from the 16 words by a 16-to-1 multiplexer on each
read side, selected by the four low bits of the binary read pointer.
Its paths from the buffer words are crossings under the 6.0 ns bound, and its
paths from the read pointer are core paths of one core cycle. Both are one
multiplexer level longer than at depth 8. In release 1.3 the worst setup path
at the slow corner was such a crossing, from lane 2's buffer words through the
multiplexer into the deskew, with +1.160 ns of slack against its bound (run
record "Release 1.3"). The routed figure of release 2.0 is to come from its
first full layout.

Release 2.0's core read the sample and the line marker of every lane and the
frame marker of lane 0 alone, so synthesis removed the stored tag bits, the
stored frame bits of lanes 1 to 3 and their input register bits. Release 2.1
also reads the frame bits of lanes 1 to 3 and the eligible mark of every lane.
That adds 112 stored bits at EB_DEPTH = 16 (64 eligible marks and 48 frame
bits), their head multiplexer bits and three input register bits. Each such
bit is written at the same edge as its word and read under the same
synchronized write pointer, so no crossing and no Gray bus is added (section
Crossings).

Deskew (deskew, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~

The deskew has three states: search, wait and locked. It keeps a held flag for
each lane.

* Search and wait. A lane that is not held and not empty either pops its head
  word (discarding it) or, if the head word is a line marker that is eligible
  or carries the frame marker, becomes held and keeps the word. Release 2.0
  held every line marker. Held markers must agree on the frame bit (release
  2.1, DR-24). While any held marker carries the frame marker, every held lane
  whose marker does not is released, its marker is popped in the same cycle,
  and the lane searches on. The state is wait while at least one lane is held.
  When all four lanes are held the state becomes locked. Discards do not wait
  for row slots. A discard takes with the head word every word behind it up
  to the lane's next line marker that the core sees, or every word that the
  core sees where no marker follows (release 2.3, DR-31), so a lane's head in
  the search is always its oldest marker not yet judged, or its buffer is
  empty.
* Locked. A row is popped from all four buffers together when all four are
  non-empty and the previous row slot has ended. The first row popped is the
  row of the four held markers.

The deskew returns to search, clearing every held flag, in these cases:

* any lane is in reset (the synchronized lane reset level), or has left reset
  and still holds words that it wrote before its reset ended. Such a lane is
  clearing from the first cycle in which the core sees its reset until its
  buffer is empty. While any lane is clearing the deskew stays in search and
  discards one word of each of the four lanes in every cycle, markers
  included, so no buffer fills, no overflow is raised (DR-6), and the search
  that follows holds no marker written before the reset ended. The reset level
  and the write pointer cross in synchronizers of equal length, and the lane's
  synchronized reset is low for at least a lane cycle, so every word written
  before the reset ended is counted in the synchronized pointer before the
  core sees the reset end;
* an overflow event from any lane while in wait or locked. On the way from
  wait to search the held marker words are popped, so the next search starts
  past them. Without this a search that starts between the lanes' markers can
  lock one line off again and again (the lane holding the older marker
  overflows while the others wait for the next one). On the way from locked
  to search every head word that carries the line marker is popped in the
  overflow's cycle, so the search does not lock again on the marker row at
  the heads and locks on the next line marker (DR-16 and DR-17, from release
  1.3);
* a head row whose four line-marker bits differ while locked, or from release
  2.1 whose four frame bits differ. This means a lane lost or gained a word,
  or that the lanes hold words of different lines, which no buffer flag shows.
  The row is not popped, an alignment-error event is sent and no line-marker
  event is raised for the row. The search that
  follows holds the lanes whose head word is already a marker that it may
  hold. On lines of L_long words or more a lane that lost or gained a word
  therefore locks again on that same line, and no healthy lane overflows. On
  shorter lines the search discards those markers and locks on the next frame
  marker.

Where this specification says that a search locks on the next line marker,
from release 2.1 it locks on the next marker that it may hold, which on lines
shorter than L_long is the next frame marker.

Overflow events in search and all tag-error events change no state. Every event
sets its sticky bit in the APB registers (DR-2). Each entry into search from
wait or locked increments the search counter, which reads in the core status.

Each popped row carries the four 12-bit samples, the row's channel and phase
bin, the line marker and the frame marker of lane 0. The deskew's row counter
is 0 at a row with the line marker. The channel is the counter modulo 16 and
cycles for as long as the line lasts, and the phase bin is the counter divided
by 16, held at 31.

The line-marker event for the slot timer does not wait for a row slot. It is
registered at the lock edge for the row on which the deskew locks, and in the
locked state in the first cycle in which all four lanes are non-empty and the
head row is an aligned marker row. From release 2.1 an aligned marker row has
the line marker in all four head words and the same frame bit in all four.
The event carries the frame marker of lane 0. A locked marker row whose four
line-marker bits agree but whose four frame bits differ is misaligned. It
raises the alignment error, stays in the buffers and raises no line-marker
event, and the search follows, so neither the line count nor the frame count
of the slot timer advances for it. The event is raised at most once for each
marker row, and exactly once for each marker row that is popped. An overflow
in the locked state while a marker row is at the heads, before its pop, pops
the row's marker words (DR-16):

* An overflow in the first locked cycle, or while the row waits for its slot,
  leaves the row's event standing. The row and the rest of its line are
  dropped, and the search locks on the next line marker.
* An overflow in the cycle in which the row reaches the heads in the locked
  state stops that cycle's event. The line is dropped with no event, as at an
  overflow before a lock.

Because the event stays at the lock edge, the marker-to-strobe path keeps its
cycles. In release 1.2 the locked state's overflow left the marker row at the
heads, and the search locked on it again in the next cycle. That lock raised
the row's event a second time, so the line count ran one line ahead and a
frame-marker row advanced the frame count twice. The second lock also popped
mixed rows (section Skew absorbed by the elastic buffers).

Row slots
~~~~~~~~~

The core works in row slots of three cycles. A slot starts with the pop of a
row, at the earliest in the cycle after the previous slot's last cycle, so the
core accepts at most 118 / 3 = 39.33 M rows/s against the 36 M rows/s that the
lanes deliver. Between slots the core can be idle. A row popped at edge P is
held in the deskew's row register from P. The template SRAM's input registers
take its read address at P + 1, and its slot cycles 0, 1 and 2 start at edges
P + 2, P + 3 and P + 4. The next pop can be at P + 3 at the earliest, so
back-to-back slots follow each other without a gap.

Noise template (noise_template, one per lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a 512x16 single-port SRAM holding its template in 12.4 fixed
point (a template word of 16 x c equals an ADC code c). The word address is
{channel, phase bin}, channel in bits 8:5.

For a row with sample ``s`` (12 bits) and template word ``t`` read at the row's
address:

* ``d = 16 s - t`` (signed),
* the corrected sample ``x = d >>> 4`` (arithmetic shift, 13 bits signed, from
  -4096 to 4095), passed to the correlator,
* with learning enabled and the row outside a pen-slot window, the template is
  updated to ``t + ((d + r) >>> L)``, where ``L`` is LEAK_SHIFT (1 to 8) and
  ``r`` is the dither (DR-4).

The dither ``r`` is bits L-1:0 of a 16-bit Fibonacci LFSR with the taps of
x^16 + x^14 + x^13 + x^11 + 1 (the new bit 0 is bit 15 ^ bit 13 ^ bit 12 ^ bit
10, shifted in from the right), seeded to 0xACE1 by the core reset. It steps
once for every row popped in the locked state, and a row uses the value before
its step. All four lanes use the same dither. Because ``r`` is uniform over the
2^L values below 2^L, the expected step is exactly d / 2^L and truncation leaves
no dead band. The new value always lies between ``t`` and ``16 s``, so it needs
no clamp.

SRAM port schedule. The SRAM inputs are driven by registers with no logic
behind them, and the read data is registered at the macro pins (DR-13). The
macro samples the row's read at the edge that starts slot cycle 0 of its slot
and an APB window access at the edge that starts slot cycle 1. The read data is
registered at the edge starting cycle 1, and the update is computed in cycle 1.
The write-back therefore cannot use cycle 2 of its own slot. It is sampled at
the edge starting cycle 2 of the next slot, or, when no slot follows, at the
first idle edge after the update is ready. An idle edge with no pending
write-back serves a waiting APB access.

APB collision rule (DR-3). The pipeline's write-back of a word is cancelled when
an APB write to the same word was sampled by the SRAM at any edge between the
row's read and its write-back, in the same slot or the next. The APB value then
stands. An APB write sampled before the row's read is seen by the read, and the
row's update applies to it. So after an APB write to a word under learning, the
word holds either the APB value or the APB value with one update, and never a
value derived from the template that the APB write replaced. An APB read
returns the word as the SRAM holds it at the read's edge, which can be before or
after a pending write-back; the order is free.

A channel's rows are at least 16 rows apart on lines of the specified length,
so a row's read never meets a pending write-back to its own address there.

NCO (nco)
~~~~~~~~~

Three 24-bit phase accumulators serve the pen frequency and scan frequencies A
and B. Their frequency words are HOP_FREQ[hop_sel], HOP_FREQ[scan A] and
HOP_FREQ[scan B], latched at the start of each pen-slot window. The phase of the
k-th row of a window (k = 0 for the window's first row) is k x FREQ modulo
2^24. The sine and cosine come from one shared quarter-wave table of 32 entries,
indexed by the top seven phase bits ``p``:

* ``T[i] = round(511 sin(2 pi (i + 0.5) / 128))`` for i = 0 to 31, which is 13,
  38, 63, 87, 112, 136, 160, 184, 207, 230, 252, 273, 294, 314, 334, 352, 370,
  387, 403, 418, 432, 445, 456, 467, 477, 485, 492, 499, 503, 507, 510, 511;
* ``sin(p)`` is T[i], T[31 - i], -T[i] and -T[31 - i] for quadrants p[6:5] = 0
  to 3, with i = p[4:0];
* ``cos(p) = sin((p + 32) mod 128)``.

Values are 10-bit signed. The table has no zero, so no frequency loses a sample.

Correlator (correlator, one per lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The correlator runs one slot behind the template. In its slot cycles 0, 1 and 2
it handles the pen frequency (f = 0), scan A (f = 1) and scan B (f = 2), one
complex multiply per lane per cycle, but only for rows inside a pen-slot window.
For the corrected sample ``x`` and the table values of frequency f:

* ``I += (x cos) >>> 8`` and ``Q += (x sin) >>> 8``, each saturated to 16-bit
  signed (-32768 to 32767);
* the first row of each channel in a window starts from zero rather than from
  the stored word, so the banks need no clearing.

The accumulators of the current and the previous burst sit in two banks of a
256x32 two-port SRAM per lane, I in bits 31:16 and Q in bits 15:0, at address
{0, bank, f[1:0], channel[3:0]}, so 96 of the 256 words are used. Each word is
read on port A and written back on port B a fixed number of cycles later. Rows
of one channel are 16 rows apart, so no read meets a pending write to its
address, and the SRAM wrapper stops simulation if a port A read and a port B
write ever address one word in the same cycle.

Every window, with rows or without, ends with a drain count of 11 core cycles
from the edge at which the slot timer closes it, one edge after its closing
line-marker event. The bank swap and the result unit's first read follow the
drain count. The last row of a window is popped two edges before the close at
the latest, and its last write-back lands in the cycle before the drain count
ends, so every write-back has landed (DR-1). The correlator clears its window
state three cycles after the close, where the first row outside the window can
arrive, so a window whose rows stop at a search still ends on time.

Slot timer (slot_timer)
~~~~~~~~~~~~~~~~~~~~~~~

The slot timer counts line-marker events in a 16-bit line count ``n`` (the
count after the event) and frame events in a 16-bit frame count. It runs a
second-order loop that predicts the line count of the next frame marker, and
it opens the pen-slot window SLOT_LEAD lines ahead of that prediction, in the
display blanking before the frame starts.

Loop state: the period estimate ``P`` (20 bits, 12.8 fixed point, in lines)
and the prediction ``F`` (24 bits, 16.8 fixed point, modulo 2^24). While
CTRL.slot_en is 0 the loop is not started, and until it starts ``P`` follows
FRAME_LINES x 256, so a configuration that arrives after a core reset sets the
period it starts from. With slot_en set, at each frame event with line count
``n``:

* if the loop is not started: ``F = 256 n + P``, and it is started;
* otherwise: ``e = 256 n - F`` as a 24-bit signed value, then
  ``P = P + (e >>> KI)`` saturated to 0 to 2^20 - 1, then
  ``F = F + (e >>> KP) + P`` (with the new P), modulo 2^24.

Strobe. At each line-marker event with line count ``n``, while the loop is
started and before that event's own loop update, a strobe is due when
``(N - n) mod 2^16`` equals SLOT_LEAD, where ``N = ((F + 128) mod 2^24) >> 8``
is the prediction rounded to the nearest line. Rounding matters because the loop
settles with F a fraction of a line below the true frame start whenever
FRAME_LINES differs from the frame length, and truncation would then strobe one
line early. ``slot_strobe`` is then high for
exactly one core cycle, registered in the cycle after the line-marker event.
The strobe opens a window of SLOT_LINES lines: the rows from the strobe line's
marker row up to, not including, the marker row SLOT_LINES lines later. With
SLOT_LINES = 0 no window opens. A strobe that falls inside an open window, or on
the line that closes one, is still sent but does not extend or open a window.
A row takes the window state of its line, as the slot timer holds it two edges
after the row's pop edge.

Each window is one burst. The window count (8 bits) increments when a window
closes. The burst number of a window's packet is the count before that
increment, so the first window after a core reset is burst 0.

Hop control (hop_control)
~~~~~~~~~~~~~~~~~~~~~~~~~

The hop table has eight frequency words (HOP_FREQ0 to HOP_FREQ7). The window
with burst number w scans entries ``scan A = 2w mod 8`` and
``scan B = (2w + 1) mod 8``. Hop control keeps a 22-bit noise record for each
entry, set to 2^22 - 1 by the core reset. As soon as both noise totals of a
packet are summed, before its pen magnitudes are read, they replace the records
of its scan entries, and the next hop is the
entry with the smallest record (the lowest index on a tie). ``hop_sel`` is
updated at each strobe: to the next hop while CTRL.hop_en is set, and to
HOP.fixed otherwise. A dropped packet updates no record. The decision of a
window is in force at the first strobe after its noise totals are summed, which with
any sensible frame takes a few hundred core cycles after the window closes.

Result unit (result_unit)
~~~~~~~~~~~~~~~~~~~~~~~~~

After the drain count the result unit reads the closed bank, one word per
cycle whenever port A is free (in idle cycles and outside windows), and builds
one packet of 67 words:

=======  ====================================================================
word     contents
=======  ====================================================================
0        header: bits 31:28 = 0xA, 27:20 burst number, 19:17 hop_sel set by
         the strobe that opened the window, 16:14 scan A index, 13:11 scan B
         index, 10:0 zero
1-64     pen magnitude of lane l, channel c at word 1 + 16 l + c, in bits
         15:0, bits 31:16 zero
65       noise total of scan A in bits 21:0, bits 31:22 zero
66       noise total of scan B in bits 21:0, bits 31:22 zero
=======  ====================================================================

The magnitude of an I, Q pair is ``max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``
(16 bits, at most 49,152). A noise total is the sum of the 64 magnitudes of that
frequency. ``result_last`` is high with word 66.

The output FIFO holds exactly one packet (67 words), and a packet is offered to
the stream only once it is whole. A new packet is built only when every word of
the previous one has been taken by the receiver at the end of the drain count, and otherwise that
burst's packet is dropped whole and the 16-bit overrun counter advances (DR-9).
If a window closes while the previous packet is still being read from its bank,
the bank swap is skipped, the new burst's packet is dropped and counted, and
the next window accumulates into the same bank again. A stalled stream
therefore never mixes bursts.

A window during which the deskew searches is cut (DR-15, from release 1.1).
The result unit sets a cut flag in every core cycle in which the slot timer
holds the window open and the deskew state is search, so a search entered on an
overflow, an alignment error or a lane reset cuts the window whose rows it
interrupts. At the end of that window's drain count the flag drops the packet
whole, as an overrun does: no header, no bank swap, no read and no noise
totals, so its burst number is missing from the stream and the hop records
keep their values. The 5-bit cut counter advances instead (RESULT_STATUS bits
31:27), and the overrun counter counts only whole windows that find the FIFO
busy. The end of the drain count clears the flag. The next whole window
accumulates into the same bank and starts each channel from zero, so its
packet holds only its own burst. In release 1.0 the packet of a cut window was
sent, and the channels that its lines did not reach carried an earlier burst's
sums.

Because the flag follows the registered deskew state, the cut is decided edge
by edge. In the table, an edge is the core clock edge at which the deskew state
changes to search.

================================================  =============================
edge                                              outcome
================================================  =============================
the edge that opens the window, or any later      the window's packet is dropped
edge up to the one that raises the window's       and counted as cut
closing line-marker event
the edge that closes the window, one cycle after  the packet is sent; every row
the closing line-marker event                     of the window was taken
an edge during the drain count                    the packet is sent whole
an edge while the previous packet is read from    that packet is sent whole; a
its bank or waits in the FIFO                     window open at the time is
                                                  dropped and counted as cut
                                                  only
================================================  =============================

A window can be open while the previous packet waits in the FIFO. While the
previous packet is still read from its bank, a window is open only if it
opens within about 200 core cycles of the end of the previous drain count. A
window opens one line after the previous one closes at the earliest, so
only very short lines reach that case; the bench, whose lines have 64 words,
does not.

A core reset in any of these places clears the window, the cut flag and both
counters, and empties the FIFO, so the packet in the building and the window in
progress are lost. The first whole window after the deskew locks again gives a
complete packet.

The stream follows the usual valid/ready rules:
``result_data`` and ``result_last`` hold while ``result_valid`` is high and
``result_ready`` low.

APB registers (apb_regs, pclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB3 slave holds the configuration and status registers and reaches the
core through two request and acknowledge handshakes. The configuration
handshake copies every configuration register to the core as one set whenever
one of them is written, when presetn is released and when the core leaves
reset. A core access (a template window access or a core status read) has its
own handshake, and its APB transfer is held with PREADY low until the core
answers. The access is launched at the edge that ends the transfer's setup
phase, or, while an earlier access is in flight, at the edge after that
access's answer has returned. At the launch edge the held request (write flag,
operation, address and data) is loaded and a pending flag is set, and the
request toggle moves at the next edge, one pclk cycle later (R2-6, see section
Clocks, resets and modes). No other access is launched at that next edge. The
register map and every collision outcome are
given in the interface description.

Clocks, resets and modes
------------------------

=========================  =======================  ==========  =========================
clock                      source                   period, ns  pins
=========================  =======================  ==========  =========================
core_clk                   chip PLL                 8.474       east, north of the keep-out
lane0_clk to lane3_clk     AFE receivers            27.777      south, each lane's group
pclk                       MCU subsystem            20.0        north
test_clk (shift mode)      tester, on all six pins  40.0
=========================  =======================  ==========  =========================

The lane clocks are frequency-locked to each other with unknown phase. All
functional clocks are asynchronous to each other. Every domain has its own
active-low asynchronous reset pin. The lane and APB resets are synchronized in
their domain by a reset synchronizer with asynchronous assertion and
synchronous release. core_rst_n is taken as data by a three-flop synchronizer
in the core and in the pclk domain, so the core reset asserts and releases at
a clock edge in both. In shift mode ``test_mode`` bypasses every reset
synchronizer.

Lane reset. ``laneN_rst_n`` clears the lane's channel counter and tag check
and stops writes, but keeps the write pointer: the word already in the input
register is still written and checked at the next lane edge; no later word is
written until the reset ends. It never reaches
the core asynchronously. The core sees the lane's own synchronized reset, which
is low from the fall of laneN_rst_n to the second lane edge after its rise, as
a level through two core flops. The words that the lane wrote before its reset
ended stay in its buffer. While any lane is in reset, and after its reset until
that lane's buffer is empty, the deskew stays in search and discards one word
of every lane in each core cycle (DR-5, DR-6), so no word written before a lane
reset ended is held by the search that follows. After the reset ends the lane
writes again from its first word, the deskew searches all four lanes for a line
marker, and the lane's tag check restarts at its first line marker.

Core reset. ``core_rst_n`` clears every core register, the slot loop, the
result unit and the elastic buffer pointers (in every lane domain too, through
each lane's copy of the core reset). The template memories keep their words
through a core reset, and so does the answer word of the core access
handshake, which the pclk domain may still be taking when the core reset
begins. The SRAM input registers (enables, addresses and data) have no
asynchronous reset. They are cleared synchronously
by a two-flop synchronizer of core_rst_n whose assertion is also synchronous,
and the asynchronous reset of the logic that feeds them is asserted one cycle
later, from the output of that synchronizer. A reset that arrives in mid-cycle
therefore never turns a half-loaded address or data word into an access. The
core clock must run while core_rst_n is low, and core_rst_n must stay low for at
least 60 ns (three pclk cycles, and more than the four core cycles that the
core needs). In the pclk domain the second stage of the synchronizer gives the
APB registers the core reset as a level, at the second or third pclk edge after
the fall of core_rst_n (the third when the fall meets the first edge's setup
time), and the third stage clears the handshake and event synchronizers one
pclk edge later. The 60 ns make sure that the request toggles in the pclk
domain are clear before the core leaves reset. The core's copy of the
configuration resets to the register defaults, so between the end of a core reset
and the arrival of the next configuration set the core runs with the defaults.
While the core is in reset the result stream is idle, and APB accesses that
need the core complete at once with PSLVERR once the pclk domain sees the core
reset. The configuration registers survive a core reset and are sent to the
core again when it leaves reset.

A core access that is already in flight when the core reset begins ends with
PSLVERR and PRDATA zero within four pclk cycles (80 ns) after core_rst_n falls,
unless its answer has reached the pclk side before the core reset did, in which
case it ends with that answer. For a template write the word may then hold the old or the new
value, because the SRAM may have sampled the write before the reset. The access
is never repeated after the reset. PSLVERR for an access started while the core
is in reset always means that no memory word changed.

pclk reset. ``presetn`` returns the APB registers to their defaults, and the
defaults are sent to the core once presetn is released. The request toggles of
both handshakes are not cleared by presetn, only by the core reset (through the
pclk copy of the core reset). Their holding registers have no reset at all and
are loaded with every request, so a request launched just before a reset never
reaches the core half cleared. A configuration transfer in flight completes
with the old or the new configuration and never a mix, and a core access in flight completes in the core as it was requested
(DR-8). After presetn is released, a new core access waits until the
acknowledge of any access in flight has returned.

presetn clears the pending flag of a core access, and the request toggle moves
only at an edge where that flag was set, so the held request is loaded one
whole pclk cycle before the request moves (R2-6). A presetn edge in the setup
and hold window of the launch edge can leave the held request partly loaded,
but the APB reset is then still asserted at the next edge, because its
synchronizer releases only at the second edge after presetn rises. The flag is
therefore clear at that edge, the request does not move and no access is made.
A presetn edge between the two edges also clears the flag, and the access is
not made. A presetn edge in the window of the request edge finds the held
request loaded in full one cycle earlier, so the access is either made as it
was requested or not made at all. The request toggle may go metastable there
and settle either way, and the core's two-flop synchronizer gives it the time
to settle. For a template write the word then holds the old or the new value.
The held request is not loaded again at the request edge, because a second
flag, set at the launch edge like the pending flag but cleared by neither
reset, keeps the launch condition false there. presetn clears the state
machine, the running flag and the pending flag at once, and without that flag
a skew between those clears could pulse the load enable of the held request at
that edge. A core reset in the window of the launch edge holds the request toggle in reset
through the next edge in the same way. So presetn can drop a core access or
let it complete, but never make the core perform an access that was not
requested in full. An access is in flight, in the sense of the paragraph above,
once its request has moved.

The configuration handshake has the same two flags (design review, row DR-8).
presetn sets the configuration pending flag at once, and a set is launched only
while the APB reset is released, so presetn launches the defaults once it is
released. A presetn edge in the setup and hold window of the edge that launches
a set can load the held set partly, but the request then does not move, and the
defaults follow. A presetn edge in the window of the edge after it finds the
set loaded in full: the core takes the whole old set or nothing, and the
defaults follow one handshake later.

Modes. Sign-off times two modes. In ``func`` the functional clocks run and
``test_mode`` and ``scan_en`` are 0. In ``shift`` ``test_mode`` = 1 and
``scan_en`` = 1, the resets are held inactive and test_clk at 25 MHz runs on all
six clock pins. Clock gates are sg13g2_slgcp_1 cells behind a wrapper, with
their test enable on ``scan_en``.

Crossings
---------

=====================================  ==========================================  ==========
crossing                               scheme                                      bound
=====================================  ==========================================  ==========
lane write pointer to core (x4), Gray  two-flop synchronizer                       6.0 ns, bit
                                                                                   skew 2.0 ns
core read pointer to lane (x4), Gray   two-flop synchronizer                       as above
elastic buffer words read by the core  qualified by the synchronized write         6.0 ns
                                       pointer
lane overflow and tag-error events     toggle, two-flop synchronizer, edge detect  6.0 ns
lane reset level to core               two-flop synchronizer, used synchronously   6.0 ns
core events and status to pclk         toggle, two-flop synchronizer, edge detect  6.0 ns
configuration to core                  request and acknowledge toggles, data held  6.0 ns
core access (window, status)           request and acknowledge toggles, data held  6.0 ns
core reset to pclk                     three-flop synchronizer without             6.0 ns
                                       asynchronous assertion, level from its
                                       second stage
reset pins and cross-domain resets     reset synchronizer (core_rst_n: three-flop  6.0 ns
                                       synchronizer in the core)
=====================================  ==========================================  ==========

Every bound is a set_max_delay with -ignore_clock_latency and no hold check.
The first synchronizer stage of each Gray bus is placed beside the Gray register
that drives it. Eight Gray buses exist at any depth, each of 5 bits at
EB_DEPTH = 16, and the Gray bus report gives the worst delay and bit skew of
every bus at the slow and the fast corner. On release 2.0's layout (run R2.0)
the worst of the 40 bits is 1.330 ns with a bit skew of 0.279 ns (lane 0's
write pointer, slow corner), against the bounds of 6.0 and 2.0 ns.

The eligible marks and the frame bits that release 2.1 reads are buffer word
bits like the others. The bound on the buffer words names every flip-flop of
them, so it covers the new bits with the constraints unchanged. On the ECO's
layout of run R2.1 the worst path from a new bit into the deskew, lane 1's
eligible mark of word 15 into the search count, has 0.97 ns of slack against
the 6.0 ns bound at the slow corner (OpenSTA on the sign-off's parasitics).
The Gray bus report on that layout gives a worst delay of 1.344 ns and a
bit skew of 0.272 ns at the slow corner, 0.549 and 0.103 ns at the fast.

The search pop of release 2.3 reads the line-marker bit of every buffer word,
under the same bound and below the same synchronized write pointer. On the
ECO's layout of run R2.3 the worst such path, lane 3's line bit of word 1
into its head pointer, has +0.409 ns of slack against the 6.0 ns bound at the
slow corner. The worst path of the block, +0.126 ns, is a core path of the
same logic: from the wrap bit of lane 1's synchronized write pointer through
the masks and the search into lane 1's head pointer (the sign-off's timing).

Marker-to-strobe latency
------------------------

The bound from the last lane's line marker at the pins to slot_strobe is
2 x 27.777 + 8 x 8.474 = 123.35 ns. Time zero is the lane clock edge at the pin
that launches the marker word.

===============================================================  =============
step                                                             worst, ns
===============================================================  =============
input register captures the word (lane edge 1)                   27.78
buffer write and Gray pointer update (lane edge 2, plus 2.7 ns   58.26
of lane clock insertion)
Gray bits at the first synchronizer stage (6.0 ns bound)         64.26
first stage captures (up to one core cycle of phase)             72.73
second stage                                                     81.21
deskew registers the line-marker event                           89.68
slot timer registers slot_strobe                                 98.15
slot_strobe at the pin (clock-to-output and output path, about   about 100.6
2.5 ns after the core clock edge)
===============================================================  =============

A metastable first stage adds one core cycle (8.47 ns), which leaves about
14 ns of margin. At EB_DEPTH = 32 a lock on a frame marker can come one core
cycle later (below): the deskew then registers the event at 98.15 ns, and
slot_strobe reaches the pin at about 109.1 ns, 117.6 ns with a metastable
first stage, which leaves about 5.8 ns. No stage may be added on this path.
The testbench measures the time at the ports over random lane-to-core
phases, and the static part (the insertion delays and the output path) comes
from the timing reports.

The last lane's marker word is the newest word of its lane, and at the lock
that lane's buffer holds only this word. In the search a discard takes the
head word with every word behind it up to the next line marker, so no word
waits behind another that the search has let go. A lane that held a marker
and lets it go because another lane's head carries the frame marker shows its
next marker, or an empty buffer, in the next cycle, however many words came
while it held (DR-31); after an overflow in the wait state the restart pops
only the held marker, and the discard in the next cycle takes the words
behind it, so the next marker shows a cycle later. Every later word is
discarded as soon as the core sees it, one word a core cycle against one
word a lane cycle written. The marker is therefore at the head as soon as the
second synchronizer stage shows it. In the locked state the latest lane paces
the pops, and a row slot of three core cycles is shorter than a lane cycle,
so each of its words, the marker included, finds its buffer empty. Lines have
16 words or more, so a held lane's next marker is the 17th word behind its
held marker or later; at EB_DEPTH = 8 and 16 that word is never in the buffer
when the last lane's marker reaches its head, and the bound stays 123.35 ns.
At EB_DEPTH = 32 a held lane can already hold its frame marker when the last
lane's frame marker reaches its head. The lock then comes one core cycle
later, which adds 8.47 ns to the path (about 109.1 ns, 117.6 ns with a
metastable first stage). The testbench measures the path at EB_DEPTH = 16,
at 0 and at 10 words of skew (test=skew_sweep) and over every strobe of the
workload run, which goes on into test=marker_backlog: a lock on a frame
marker that lets go the markers that lanes 1 to 3 held on a 16-word line,
with the line's words behind them (DR-31). The workload run's figure is the
worst of both.

The eligible mark is registered with its word at the write edge and read by
the deskew in the lock cycle, as the line marker is. In run R2.3 the bench
figure was 88.82 ns and the report on the ECO's routed layout 92.64 ns,
101.75 ns in the worst phase with a metastable first stage, against
123.35 ns.

Skew absorbed by the elastic buffers
------------------------------------

The deskew aligns lanes whose line markers arrive up to EB_DEPTH - 6 words
apart, which is plus or minus (EB_DEPTH / 2 - 3) words about their mean: 10
words, or plus or minus 5, at EB_DEPTH = 16. In the locked state the latest
lane paces the pops, and the earliest lane holds its skew in words plus the
words that it writes while a pop travels back to it. Counted from the latest
lane's write edge of a row's word (worst case at the slow corner):

=========================================================  ==========
step                                                       ns
=========================================================  ==========
Gray write pointer at the core synchronizer (bound)        6.0
first stage captures (up to one core cycle of phase)       14.47
second stage shows the word                                22.95
the read pointer moves at the next edge (pop)              31.42
previous slot still running (at most two core cycles)      48.37
Gray read pointer at the lane synchronizer (bound)         54.37
first lane-domain stage (up to one lane cycle of phase)    82.15
second stage                                               109.93
freed word usable by the next write                        137.70
=========================================================  ==========

The spread S is counted at the pins, from the launch edge of the earliest
lane's line-marker word to that of the latest lane's. Counted edge by edge,
the earliest lane (marker written at its edge E0, word k at Ek) writes the
word EB_DEPTH rows past a row only if the first stage of its read-pointer
synchronizer has already taken the pop of that row at its own edge
E(EB_DEPTH - 2): the second stage shows it at the next edge, and the write at
the edge after that sees the freed word. The lane's wait for its first stage is
part of this count, because the stage and the writes run on the same lane
edges. The row's word is therefore freed in time exactly when

    S + loop < (EB_DEPTH - 2) x 27.777 ns,

where loop is the time from the latest lane's write edge of the row's word
to the arrival of the pop at the earliest lane's synchronizer (the table
above up to 54.37 ns), and S is taken at the registers. Clock arrival makes S
at the registers differ from S at the pins by up to 2.7 ns (two lane
insertion delays, each within 2.7 ns), and the skew of the core tree (0.6 ns)
and of the lane tree (0.5 ns) between a synchronizer stage and the registers
beside it moves each end of the loop by up to 1.1 ns more, 3.8 ns in all.

* Within the rule. The longest loop is the table's 54.37 ns, 62.84 ns with a
  metastable first stage, and 66.64 ns with the clock allowance, so no row
  overflows while S < (EB_DEPTH - 2) x 27.777 - 66.64 ns, which is 322.24 ns
  (11.60 lane cycles) at EB_DEPTH = 16. The rule, EB_DEPTH - 6 words plus any
  fraction (S < (EB_DEPTH - 5) x 27.777 = 305.55 ns), holds with 16.7 ns of
  margin. The bound and the rule both grow by one lane cycle for each word of
  depth, so the margin is 16.7 ns at every depth (100.02 against 83.33 ns at
  depth 8). An earlier count of the same table added the lane's wait for its
  first stage as one more lane cycle and gave 1.2 ns; the edge count above is
  the exact one, and zero-delay simulation agrees with it (below). A register
  added anywhere on this loop costs 8.47 ns of the margin, and none may be
  added to the pop path (DR-12).
* Beyond the rule (DR-14). The requirements fix only the skew that is
  absorbed. For a spread of (EB_DEPTH - 5) lane cycles or more (305.55 ns,
  11 lane cycles, at EB_DEPTH = 16) the outcome depends on the crossing
  delays and on the phases of the lane clocks against the core clock. Either the rows are aligned as within the rule, or the
  earliest lane overflows: its overflow bit is set in EVENTS, the deskew
  returns from wait or locked to search, counts the search and looks for the
  next line marker. A lock on rows that mix two sampling instants, and a
  packet or a strobe built from such rows, are never allowed.
* Certain overflow. From the spread given below on, every lock attempt ends
  in an overflow of the earliest lane, its flag and a new search, at every
  delay and phase, and no packet or strobe comes from mixed rows.

The margin shows only at the end of the rule. A spread of exactly 10 words
(277.77 ns) lies 44.5 ns inside the bound of 322.24 ns and shows nothing of
it. The decisive case is the last step of test=skew_sweep inside the rule,
(EB_DEPTH - 5) x 27.777 - 2 ns = 303.55 ns, with the latest lane's marker
word written just after a core edge, so that the word misses that edge. That
step lies 2 ns inside the rule and 18.7 ns inside the bound, and it runs on the
RTL and on the routed netlist with the slow corner's delays (DR-20).

At a lock attempt the earliest lane holds its marker and writes EB_DEPTH - 1
more words. The loop of the marker row has no slot wait, since no row was
popped in search, but one more core cycle: the write pointer's first
synchronizer stage captures at the first core edge after the Gray pointer
arrives (the wait phi, more than 0 and at most one core cycle), then come the
second stage, the lock edge and the pop edge. The pop reaches the earliest
lane's synchronizer at

    t_w + d_w + phi + 3 x 8.474 ns + d_r

after the latest lane's marker write edge t_w, with d_w and d_r the two Gray
bus delays (0 to 6.0 ns). Crossing delays, a longer phi, a metastable stage and,
for the rows after a lock, slot waits only lengthen the loop, so they move the
first overflow to smaller spreads: at the worst case above it can come from
322.24 ns (11.60 lane cycles) on. The shortest loop is that of zero delay with
the write edge just before a core edge, 3 x 8.474 = 25.42 ns, and zero delay is
therefore the latest case for overflow. Less the clock allowance, it sets the
spread from which the marker row overflows at every delay and phase:

    S_certain = (EB_DEPTH - 2) x 27.777 - 3 x 8.474 + 3.8 ns,

367.26 ns or 13.22 lane cycles at EB_DEPTH = 16. A spread of EB_DEPTH - 2 =
14 words plus any fraction therefore always overflows, and so does 13 words
plus more than 0.22 of a word. The free range, where either outcome is
correct, runs from (EB_DEPTH - 5) lane cycles (305.55 ns) to S_certain
(367.26 ns): 11 to 13.22 lane cycles.

With zero delay and ideal clocks the marker row overflows when
S + phi >= (EB_DEPTH - 2) x 27.777 - 3 x 8.474, which is 363.46 ns at
EB_DEPTH = 16: for some phases from 354.98 ns (12.78 lane cycles, phi a whole
core cycle) and for all from 363.46 ns (13.08), so at zero delay every phase
overflows at EB_DEPTH - 2 = 14 words. The rows after a lock have a loop one
core cycle shorter and, at zero delay, no slot wait, so there a lock that
holds at its attempt holds for the rest of the stream. test=skew_over sweeps
from EB_DEPTH - 5 = 11 words to past S_certain. At depth 8 it measured the
corresponding figures on the RTL (run record "Skew beyond the rule"). Its
figures at depth 16 are to come from the bench run of release 2.0.

At wider spreads the overflow meets the lock. The earliest lane drops the word
EB_DEPTH rows past its marker at its edge t_w - S + EB_DEPTH x 27.777 ns, and
the overflow event is at the deskew's input in the core cycle that starts one
cycle after the first core edge that follows. With the latest lane's marker
write edge t_w at a after a
core edge (0 < a <= 8.474 ns), the lock edge is three core cycles after that
core edge, so at zero delay the overflow comes

* after the marker row has popped, when S - a < EB_DEPTH x 27.777 - 2 x 8.474 ns;
* in the first locked cycle, before the marker row pops, from there up to
  S - a < EB_DEPTH x 27.777 - 8.474 ns (427.48 to 435.96 ns, 15.39 to 15.69
  lane cycles, at EB_DEPTH = 16);
* in the lock's own cycle or earlier, in the wait state, from there on.

test=skew_over sweeps S - a over this range in 1 ns steps on a frame-marker
row, from EB_DEPTH lane cycles less three core cycles to EB_DEPTH lane cycles
(419.01 to 444.43 ns at EB_DEPTH = 16; run record "DR-16 failing test" for
depth 8).

No mixed row is popped. The word that a full buffer drops is the newest of its
lane, EB_DEPTH rows past the oldest row still held, so every row before it is
whole. The row that would take the next word of that lane is popped only
after the latest lane's word of that row has been written, S after the drop,
and has crossed, while the overflow toggle leaves its lane at the drop edge and
crosses a synchronizer of the same two stages under the same 6.0 ns bound. The
deskew then neither pops a row nor locks in that cycle and returns to search.
Beyond the rule S is at least 305.5 ns at EB_DEPTH = 16, far more than the
one core cycle that the two crossings can differ by. A lock needs the line
marker at the head of all four buffers. Should a lane come out one word off,
the locked state's marker comparison raises the alignment error at the next
line marker (R2-4).

A search that starts between the lanes' line markers (after a lane reset, a
core reset, an overflow or an alignment error) can find a lane that holds the
marker of an earlier line than the others. The time from that marker to the
others' next markers is one line less the spread, and it acts as a spread of
its own. The lane overflows in the wait state before the others' markers
come, and the held markers are dropped (R2-1), at every delay and phase only
when that time is at least S_certain, so only on lines of at least
S + S_certain. At EB_DEPTH = 16 and a spread just under the rule's 11 lane
cycles, that is 24.22 lane cycles, lines of 25 words or more. On a shorter
line release 2.0 could lock with the lanes one line apart, and certainly did
when one line less the spread was within the rule. For example, a line of 16
words and a spread of 6 words give the lane a lead of 10 words. On lines of
equal length the line-marker bits and the channel tags then agree, so neither
the marker comparison nor the tag check sees it, and every row mixes two
lines with no event (DR-23). The shortest specified line of 16 words was safe
in release 2.0 only for spreads below 2.78 lane cycles. At depth 8 every line
of 16 words was safe within the rule, which needed at most 3 + 5.22 = 8.22
lane cycles.

Line markers alone cannot tell the two locks apart. On 16-word lines at a
spread of 6 words a lead of 10 words is as much within the rule as the true
alignment. Release 2.1 therefore holds a lane only on an eligible line marker,
one that follows a line of at least L_long words (section Lane receive), or on
a frame marker, because frames are long. L_long is twice the certain-overflow
spread, rounded up to whole words. S_certain is EB_DEPTH - 2 lane cycles less
(3 x 8.474 - 3.8) / 27.777 = 0.78 of a lane cycle, so

    L_long = 2 x EB_DEPTH - 5 words,

which is 27 words at EB_DEPTH = 16 (against 2 x 13.22 = 26.44 lane cycles),
11 at depth 8 and 59 at depth 32. Two held markers of different lines then
fall into one of three cases:

* Neither carries the frame marker. The newer one is then eligible, so the
  line before it held at least L_long words, and the lane that holds the
  older marker leads by at least L_long - S. Wherever a lock on the right
  line can still hold, S is below S_certain, and the lead is more than
  L_long - S_certain, which is 27 - 13.22 = 13.78 lane cycles at
  EB_DEPTH = 16 and at least S_certain at every depth. That lane overflows in
  the wait state at every delay and phase, the held markers are popped
  (R2-1), and the search goes on. At a spread of S_certain or more every lock
  attempt overflows in any case, so the outcome beyond the rule stays that of
  DR-14. An L_long of 25 words would cover the rule alone. On lines of 25
  words a spread of 12.5 words (347.2 ns, in the free range) leaves a lead of
  12.5 words, also 347.2 ns. That is below the 354.98 ns from which zero
  delay brings the overflow at any phase, so at zero delay the lock holds one
  line off at every phase (DR-26).
* One held marker carries the frame marker and another does not. The lanes
  without it are released and their markers popped (section Deskew), so such
  markers are never locked together (DR-24).
* Both carry the frame marker. They lie at least a frame apart, and a frame
  of at least L_long words gives the lead of the first case.

Frames must therefore hold at least L_long words. With frames of at least two
16-word lines, a pairing one frame off leads by at least 32 - 11 = 21 words
within the rule and overflows. The count after a reset is a lower bound on
the line before the first marker, so a mark given then is never wrong; at
worst a marker that follows a long line is taken as ineligible.

Outcomes of release 2.1:

* Lines of L_long words or more. Every marker is eligible, and the block
  behaves as release 2.0 cycle for cycle: the same locks, rows, line-marker
  events and DR-16 pops at every spread. The exception is the first marker
  after a lane or core reset that ended fewer than L_long words before it,
  about 5% of reset phases on 512-word lines. Unless that marker carries the
  frame marker it is not eligible, the lane discards it, and the lock comes
  one line later. Lanes that meanwhile hold their own marker of that line
  wait a line for the lane and overflow in the wait state, so their overflow
  bits are set and one more search is counted before that lock (R2-1).
* Lines shorter than L_long. No line marker is eligible, and a search locks
  on the next frame marker, so a new lock can take up to one frame. The lock
  after an alignment error no longer comes on the same line. The line-marker
  events of the lines that pass during the search are missing, so the slot
  timer's line count at the frame event of the lock is short by those lines,
  and the slot loop updates on that count.
* Lines of both kinds. A marker that follows a line of L_long words or more is
  eligible, and a search can lock on it.

The display's lines (512 words nominal) and the testbench's workload lines
(64 words) are longer than L_long.

Verification of release 2.1. test=short_lines runs eleven passes, each from
a core reset. Every lane sends the same stream, whose samples hold the line
number and the word, and the template learns outside any window, so the four
lanes' template words of one address drift apart by about 256 for each line
that a row mixes. After each lock the test stops learning and reads two
template words of every lane (channels 3 and 12, bin 0) through the APB
window. The passes are:

* 16-word lines in frames of four at spreads of 6, 3 and 10.93 words
  (303.55 ns), two lanes latest, each with a search that starts between the
  markers after a core reset and after an overflow (DR-23);
* DR-24's line pattern, with the lane 0 reset between the markers;
* lines of 26 and 27 words at 13.15 words of spread, the certain-overflow
  spread less 2 ns (DR-26);
* 512-word lines with a lane reset that ends 27 counted words before the next
  marker, and one that ends 26 words before it (DR-25);
* 16-word lines with the four lanes together, slot_en set, and a search
  after a lane 2 reset between two frame markers: the lines that pass during
  the search raise no line-marker event, so LOOP_STATUS after the lock's
  frame event equals the loop rule's value for the frame without them (pass
  10, added after the release run R2.1 for mutant 111).

The bench holds at most twelve runs, so test=short_lines follows test=realign
in the same run, and +test=short_lines runs it alone. It fails on release
2.0's RTL with mixed rows at its first pass (16-word lines, 6 words of spread,
lanes 2 and 3 latest, a search after a core reset). It passes on the patched
RTL and its synthesized netlist (run record "Bench of release 2.1") and, in
run R2.1, on the ECO's routed netlist with the slow corner's delays (its
first ten passes; pass 10 came after that run, and passed on the RTL and on
the same routed netlist with the slow corner's delays). The lock on 16-word lines in frames of 64 words came
113 to 229 core cycles after the search started, as CORE_STATUS reads show
it, against 210 core cycles for one frame (same run record). test=resets
expects the six lane resets that end fewer than L_long counted words before
their marker to lock a line later. The deskew bench adds four trials of
eligible markers and the frame-bit agreement, and one of a locked marker row
whose frame bits differ, which must raise the alignment error and no
line-marker event.

These points are not covered:

* Both DR-26 passes ended in a flagged overflow at their phases, so no lock
  that held at 13.15 words was observed, and the check that such a lock pops
  only aligned rows did not act.
* The test compares two template addresses of each lane. Every mixed row
  changes both, but no other address is read.
* The DR-25 passes count words from the second lane edge after the reset pin
  rises, so the boundary of 27 words rests on the two-flop lane reset
  synchronizer.
* Only EB_DEPTH = 16 is simulated. L_long at depths 8 and 32 is checked in
  the reference model alone.

The search after an overflow in the locked state starts past the line's
marker row, because the overflow pops the marker words at the heads (section
Deskew). It discards the rest of the line, in which the earliest lane's
dropped words lie, and locks on the next line marker, so the rows that follow
are whole. In release 1.2 an overflow in
the first locked cycle, or while the marker row waited for its slot, left
that row at the heads, and the search locked on it again. The earliest lane
had dropped the words from EB_DEPTH rows past the marker on (four words at
depth 8 in zero-delay simulation), and its run of drops sent no second
overflow, so the rows from the first dropped word to the end of the line
mixed two sampling instants until the next line marker raised the alignment
error (design review, row DR-17, fixed in release 1.3).

Each lock attempt that locks before its overflow raises the line-marker event
of its line once, as a lock that holds does, also when the overflow comes
before the first row is popped, and the rows popped before the overflow pass
through the template and correlator as whole rows. A lock attempt beyond the
rule therefore ends in one of four ways:

* a lock that holds;
* an overflow before the lock, with no event and no row;
* an overflow after the event and before the first row, with the event and no
  row;
* an overflow after some rows, with the event and those rows.

After an overflow the rest of the line is dropped and the search locks on the
next line marker. The reference model takes each outcome and gives the same
packets, strobes and template for the test cases. In zero-delay simulation
the lock comes first up to a spread of about EB_DEPTH lane cycles. Longer
delays or a wider spread bring the overflow first, in the wait state, which
pops the held markers (R2-1). A window whose lines are cut short by such
searches is cut and sends no packet (DR-15, section Result unit).

Memories
--------

==========================  ==================================  ==================================
instance                    macro                               use
==========================  ==================================  ==================================
4 x template SRAM           RM_IHPSG13_1P_512x16_c2_bm_bist     address {channel, phase bin}
                            (236.8 x 191.34 um)
4 x accumulator SRAM        RM_IHPSG13_2P_256x32_c2_bm_bist     address {0, bank, frequency,
                            (702.83 x 136.97 um)                channel}, 96 of 256 words used
==========================  ==================================  ==================================

Each macro sits behind a wrapper that ties the BIST inputs inactive, the bit
masks to all ones and A_DLY and B_DLY to 1. Both ports of the two-port macro are
clocked by core_clk. The read data arrive late in the cycle (6.25 to 6.39 ns
after the clock for the 512x16 and 5.25 to 5.39 ns for the 256x32 at the slow
corner), so every SRAM output is registered at the macro pins with no logic in
front of that register. The SRAM inputs need up to 1.03 ns of hold at the slow
corner, and hold repair is planned for them (DR-13).

Floorplan
---------

The die is a rectangle of about 3:2, wide east to west, sized from the
synthesized area at a starting utilization of 52%, counted as standard cells and
macros over the core area less the keep-out. The 160 x 160 um PLL keep-out at
the south-east corner carries a placement blockage, no rows, and routing and
grid obstructions on Metal1 to Metal5, so no rail, strap, via or signal wire
lies in it (DR-11).

The floorplan step computes the outline from the synthesized netlist. It
counts every flip-flop at the area of the scan flip-flop that replaces it, and
adds a tie cell for every load of a constant and one for every eight scan
flip-flops, as the flow places them. That area and the macros' area over 52%
give the core area less the keep-out. The core has an aspect of 1.5 and is
rounded up to the site and row grid, and the die adds a margin of at least
10 um on the same grid (10.08 um east and west, 11.34 um north and south), so
149.92 x 148.66 um of the keep-out lie inside the core. Where the macro rows
or the north pin group need more, they set the size instead.

For release 2.0 the step, run on the synthesis of commit 9a2f8f2, gives:

========================================  ===========================
quantity                                  value
========================================  ===========================
standard cells, as synthesized            546,982 um2 (28,273 cells)
standard cells, scan flip-flops and ties  692,103 um2
macros                                    566,304 um2
core less keep-out needed at 52%          2,420,013 um2
core needed, keep-out included            2,442,300 um2
core at aspect 1.5                        1914.01 x 1276.01 um
core on the grid                          1914.24 x 1277.64 um
die                                       1934.40 x 1300.32 um
die area                                  2,515,340 um2
utilization                               51.93%
========================================  ===========================

The die stays under the sign-off goal of at most 2,540,000 um2 on its area
(section Sign-off). No core
is fixed until the RTL of release 2.0 is frozen (DR-22). Until then the
outline follows the synthesized area, and the floorplan check compares the
core with the outline computed from it and fails if a side differs by more
than 0.5%. That comparison is needed because release 1.x's fixed core
(1883.52 x 1258.74 um) would take this netlist at 53.6%, inside the
utilization tolerance of 52 +/- 2%, and every other check would pass on the
wrong outline. The outline is fixed again at the freeze.

Data flows from south to north. The lane front ends, their elastic buffers and
read sides, the deskew and the template logic form a band along the south edge,
lane 0 to lane 3 from west to east, with no macro in it, so the Gray buses stay
short. The slot timer and hop control sit east of lane 3, between the lane band
and the keep-out. The four template SRAMs stand in a row above the lane band,
each over its lane, pins facing south. The multipliers and the NCO fill the
middle band. The four accumulator SRAMs form two rows at the north. The upper
row is flush with the north core edge with pins facing south (lane 1 west,
lane 2 east), and the lower row is flipped with pins facing north (lane 0 west,
lane 3 east), so the correlators' accumulate logic shares the channel between
the rows. The gap between the west and east macros holds the result unit, the
APB registers and their pins on the north edge. Macros keep the orientations N,
FN, S and FS only, since a rotated macro's Metal4 supply stripes would run
parallel to the Metal5 straps (DR-10). The SRAMs block Metal1 to Metal4 and
Metal5 runs east to west, so no signal crosses a macro from south to north, and
the gaps between macros carry every such route. Macros are kept at least 40 um
apart, with halos.

Pins: the lanes on the south edge in lane order, slot_strobe and hop_sel east
of lane 3, core_clk and core_rst_n on the east edge just north of the keep-out,
the result stream and APB on the north edge, and the test ports on the west
edge.

Boundary cells, tie cells and spare cells (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Buffers at the pins. Every signal input port that logic reads drives one
buffer and nothing else, and every signal output port is driven by one buffer
that drives nothing else. Each is an sg13g2_buf_1, placed at the free sites
nearest its pin and fixed before global placement, with its centre within
50 um (x plus y) of the pin's centre; the placement tool then neither moves,
sizes nor removes it, nor buffers the port's own wire. The block's wiring of a
port therefore ends within about 50 um of the pin, so the port's antenna
ratio and its timing no longer depend on the placement inside the block. The
six clock ports (core_clk, lane0_clk to lane3_clk, pclk) are left out: they
keep their clock tree roots. Inputs that no logic reads (paddr[1:0] and
pwdata[31:24], and lane1_data[15] to lane3_data[15] up to release 2.0) get no
buffer; the scan inputs get theirs, since the chains read them once stitched.
The port budgets are unchanged, and no constraint was added for these cells.

Release 2.1 reads lane1_data[15] to lane3_data[15], the frame markers of
lanes 1 to 3. Its ECO gives each of them a pin buffer by the same rule
(pinbuf_lane1_data_15 to pinbuf_lane3_data_15), at the free sites nearest the
pin, with no cell of release 2.0 moved. The floorplan check holds the 50 um
rule on the ECO's layout as on every other.

Shared tie cells. A tie cell (sg13g2_tielo or sg13g2_tiehi) drives at most
N = 8 pins, all within R = 70 um (x plus y) of its centre:

* N is the cell library's default_max_fanout of 8 (no tie cell states a limit
  of its own).
* R must take eight pins of the sparsest tied SRAM pin group. That is A_BM of
  the 512x16 macro, tied high, one pin in every 11.24 um: eight pins span
  78.7 um, so a tie at their middle lies 39.3 um from the outer two along the
  edge. The macro's 10 um halo and one row (3.78 um) lie between the pins and
  the nearest site, so the farthest pin is 53.1 um away. A margin for the
  gathering (below) and the rest of the step to a round figure give 70 um.
  A pin of a macro is measured at its centre, a standard cell at the cell's
  centre.
* Electrically such a net is small. Eight pins of at most 14.0 fF (the
  largest input capacitance of either SRAM's slow view; the tied standard
  cell inputs are smaller) and at most 8 x 70 um of wire at 0.173 fF/um come
  to at most 209 fF. That is under the library's default_max_capacitance of
  0.3 pF, and a constant net has no slew.

The floorplan step still gives every tied pin a tie cell of its own, so that
global placement sees short two-pin nets. After global placement those go,
and the tied pins of each kind are gathered again. A pin starts a group, which
takes the nearest others, up to N, within R less 5 um. The tie is placed and
fixed at the free sites nearest the middle of its pins (out of a macro's halo
for SRAM pins), and every pin is measured from there. Groups with room then
give their pins, where each can go, to other groups with room within reach,
the smallest first. The tie cells and their nets are held, so that no later
repair gathers or buffers them again. Legalization and repair still move the
standard cells among the loads. So the post-route ECO stage ties again every
pin that lies beyond R, from the nearest tie of its kind with room within
R less 10 um, or from a new tie beside it, and routes those nets again.

Spare cells. Groups of eight spare cells, one each of sg13g2_dfrbpq_1 (a
flip-flop with reset), nand2_1, nor2_1, a21o_1 (AND-OR), inv_1, mux2_1, xor2_1
and buf_1, are placed and fixed before global placement. Every standard cell
lies within 200 um (x plus y) of a group's centre (the middle of the group's
bounding box). The group centres are planned as a cover of the rows:

* Diamonds of one radius tile the plane on a staggered grid.
* Each shift of that grid, in 10 um steps on 5 um bins, is tried. Grid
  points whose diamond holds a row move to the nearest row, and any part
  left open is covered greedily.
* The shift with the fewest groups wins.

The plan uses a radius of 195 um. A check of the placed rows then samples
every 10 um of every row, and adds a group wherever a point lies over 195 um
from every centre. Rows shorter than 40 um (the stubs beside the macros,
which the supply grid does not reach) take no spare cell.

Each group's 17 inputs are tied low: the flop's D, clock and reset (the flop
is held in reset), and every gate input. Its outputs are left open. Until
global placement the inputs hang on ties of the group's own; after it they
share the tie cells of the logic round them. Spare cells are named
spare_gNN_CELL_K (for example spare_g07_nand2_1_0), so that a query by name
finds them. They are plain cells, not scan flops, so the scan insertion and
the chains never take them. The gates are held against repair; the flops are
not, since the clock tree builder stops at a held flop.

A metal-only change takes a spare cell so:

1. The nearest free cell of the kind is found with ``scripts/spare_cells.py``
   (kind, point).
2. Its inputs are taken off their tie net and joined to the new drivers, and
   its output to the new loads.
3. Every net whose pins changed is routed again with the front-end layers and
   every placement unchanged.

Spares by kind (release 2.0). A cover of groups can be met while neighbouring
units share the same few cells of one kind. Release 1.3's change took five
mux2 and four a21o round the deskew and the read sides, and lane 1's two
cells stood 234 and 290 um from their logic, which cost its read pointers
0.85 ns (run record "Release 1.3"). The units that a later change most likely
touches therefore count their own spares:

* The units are the four read sides (u_ebr0 to u_ebr3), the deskew
  (u_deskew), the slot timer (u_slot) and the APB registers (u_apb). A unit's
  centre is the mean of the centres of its placed cells.
* Each unit must have two free cells of every spare kind within 150 um
  (x plus y) of its centre, and a cell counted for one unit is not counted
  for another.
* A free cell is a spare cell that no change has taken.

The floorplan check holds this rule besides the rule that every standard cell
lies within 200 um of a group centre.

Release 1.2's layout has 43 groups, 344 spare cells of its 33,408 standard
cells (about 1%) and 5,227 um2. Release 1.3 uses eleven of them for the
deskew change of DR-16 and DR-17 (five mux2, four a21o, a nand2 and a nor2 in
groups g01, g02, g03, g07 and g08), and 333 are free. The groups and spare
cells of release 2.0 are counted on its own layout: 61 groups of eight, 488
cells (47 groups over the rows and two beside each of the seven units of the
rule by kind), all free, worst distance to a group centre 194.5 um; every unit
has its two free cells of each kind, the farthest counted 20.9 um from u_apb's
centre (run R2.0).

Clock trees, power and scan
---------------------------

The core clock runs from the east pin to the centre on a planned trunk of
buffers, and a balanced tree below the trunk reaches every core register and
all eight SRAM clock pins (0.6 ns of skew and 2.7 ns of insertion at the slow
corner). Each lane tree stays within its lane's part of the band (0.5 ns and
2.7 ns).

The grid has Metal1 followpins, horizontal Metal5 straps that also cross the
SRAMs' vertical Metal4 supply pins, vertical TopMetal1 and horizontal TopMetal2
straps, and block supply pins on TopMetal2. Nothing of the grid below TopMetal1
enters the keep-out. Signals route on Metal2 to Metal5. Static IR drop is at
most 2% on VDD and on VSS.

Scan flip-flops are sg13g2_sdfrbpq_1, swapped in after the floorplan. They are
stitched by location after a first global placement into eight chains
(scan_in[7:0] to scan_out[7:0]), each within one clock domain, so no lockup
latch is needed, and no chain ends on a synchronizer's first stage. scan_en
gets a buffer tree. Until the chains are stitched, scan_out is tied low. Each
chain starts and ends at the buffers of its scan_in and scan_out pins.

Sign-off
--------

The block is one flat level, so the sign-off command's own timing of the
routed layout is its flat timing, with extracted parasitics at the slow,
typical and fast corners, 5% derates and the constraints of both modes. Each
target that the command does not measure has a check of its own: the clock
tree skew and insertion, the Gray bus delay and bit skew, the marker-to-strobe
total, the scan shift through every chain, the four-state reset run, the SRAM
pin rule, and the floorplan and scan targets, with the rules of the pin
buffers, the tie cells and the spare cells held on the routed layout.

Release 2.0 signs off under the configuration pdr16. Its locked limits are
those of release 1.x, with the goal on the die area raised from 2,440,000 to
2,540,000 um2 for the outline at depth 16 (section Floorplan). It holds no
goal on the standard cell area (DR-18). Release 1.2's goal of at most
681,668 um2, release 1.1's routed cell area, belongs to releases 1.0 to 1.3,
and run P16 at depth 16 already placed 681,919 um2 of standard cells before
the clock tree, hold repair, pin buffers and spare cells. A goal on the cell
area of release 2.0, if it gets one, comes from its own first full layout.
The ceiling on the cell count stays 62,000, twice the requirements' estimate
of 31,000 cells.

Testbench time (DR-19). The sign-off allows 40 s for all bench runs together,
and its gate simulations and its mutant check run them again. The runs are
therefore planned to take about 32 s together on an idle machine. At depth 16
a skew sweep in quarter words over the whole rule, with each lane latest in
turn, has 4 x (EB_DEPTH - 6) + 5 = 45 spreads and 177 passes, against 49
passes at depth 8, and at commit 9a2f8f2, which still swept so, all runs
together took 57 s with a synthesis running beside them. test=skew_sweep
therefore steps in whole words from 0 to 10 words and in quarter words only
within the last word, and keeps the 303.55 ns step (section Skew absorbed by
the elastic buffers). The time of each run at depth 16 is to come from the
bench run of release 2.0.

Releases 2.1 to 2.3 sign off under the configuration pdr16-eco. It includes
release 2.0's locked limits and holds a frozen table taken from release 2.0's
DEF: the ports, pins, pin order, outline, the placement of every release 2.0
cell and the clock tree. Its exceptions are the release 2.0 cells that the
ECO removes and the new flip-flops, which join the clock trees. Goals hold
the ECO's figures, set from the plan before each release run: no cell moved
or resized, and for release 2.3 at most 648 release 2.0 cells removed, at
most 2,400 cells added and at most 4,800 nets routed again.

Release 2.0's bench took 39.5 s of the 40 s in its sign-off's bench check,
with the coverage runs beside it, and the new test needed room (DR-27). The
saving in the existing runs landed first, in commit 338527c, with the bench
alone changed: fewer simulator time steps, and shorter lead-ins and tails of
the passes. The sign-off's bench check read 23.8 s and 19.1 s for it against
31.5 s and 37.4 s for release 2.0's bench, run back to back at a load of 11
to 15 (run record "Bench at EB_DEPTH 16", section Bench time for release
2.1). test=short_lines keeps to the eleven passes that decide. The bench of
release 2.1 must stay at or below 34 s in the release run's bench check, with
no pass that decides an outcome dropped. The release run R2.1 measured
22.7 s.

The bench-time change moves each lane clock's fall to a core edge, so the
bench's lane clocks are high for 11.8 to 16.0 ns of their 27.777 ns, where the
constraints take 50%. The block uses only the rising edges, apart from the
latches of the clock gates, whose low phase stays 11.8 ns or longer.

Functional ECO of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO is planned on netlists. The plan maps the synthesis of the patched
RTL onto release 2.0's routed netlist. Both are simulated with the same
random values on every register output, macro output and input port, and a
net of the patched synthesis is matched to the release 2.0 net that carries
the same function. A gate is copied only where it reads a new register, or
where no release 2.0 net carries its function with room for one more load.
Release 2.0 gates that the change leaves without loads are removed. The
edited netlist is then simulated against the patched synthesis on 8 more
uniform and 32 biased sets of 16,384 patterns. A release 2.0 net that differs
there from the net it stood for is struck from the matches and the plan is
made again. The plan of commit 5fa1241 struck six such nets, all in the
deskew's row register logic. Equivalence of the ECO's routed netlist with the
patched RTL is proven afterwards.

=================================================  =======================
plan figure (commit 5fa1241)                       count
=================================================  =======================
changed pins of release 2.0 registers              117
new flip-flops                                     135 (21 in lane 0, 38 in
                                                   each of lanes 1 to 3)
new cells, flip-flops included                     717
of them tie cells                                  29
of them pin buffers                                3
release 2.0 gates removed                          340
release 2.0 cells moved or resized                 0
=================================================  =======================

Each lane gets 16 eligible-mark bits and 5 line-counter bits. Lanes 1 to 3
also get 16 stored frame bits and input register bit 15.

The stage then edits the routed database:

1. Each new cell is placed at the mean of the cells it connects to, and the
   new cells are legalized without moving a release 2.0 cell.
2. Each new flip-flop goes on the clock leaf of its word, or of its lane,
   with room for one more sink, and into its lane's chain right behind a
   release 2.0 register of the same clock and reset.
3. lane1_data[15] to lane3_data[15] get pin buffers at their pins
   (pinbuf_lane1_data_15 to pinbuf_lane3_data_15).
4. New tied pins are tied from tie cells within reach.
5. Repair runs in two rounds, before routing on estimated wires and after a
   first routing on wires estimated from the global routes.
6. The changed nets are routed and the rows are filled.

Every lane chain then holds 292 flip-flops (271 in lane 0 and 254 in each
of lanes 1 to 3 in release 2.0), and every lane clock tree 292 sinks. In run R2.1
the sign-off counted 909 cells added, 340 removed and 2,094 nets rerouted;
setup slack was +0.956 ns and hold slack +0.053 ns, and the lane trees'
worst skew and insertion 0.048 and 0.824 ns at the slow corner.

Sizes
-----

The plan was about 31,000 placed cells at EB_DEPTH = 16. The largest parts are
the eight multipliers of the correlators, the elastic buffer storage
(4 x EB_DEPTH x 16 flip-flops, 1,024 at depth 16) and the result packet FIFO
(67 x 32 flip-flops). The eight macros take 566,300 um2. Cells were counted at
the first synthesis and again after placement with the scan chains stitched
(every standard cell, buffers and tie cells included, macros and fill not):

========  ===========  ==========
EB_DEPTH  synthesized  placed
========  ===========  ==========
8         27,215       32,478
16        28,371       33,413
32        30,300       35,883
========  ===========  ==========

Releases 1.0 to 1.3 therefore took EB_DEPTH = 8, the depth nearest the
planned 31,000, and planned about 32,500 placed cells. The runs are recorded
with the layout runs.

Release 2.0 takes the planned depth of 16 for its wider lane spread, and plans
about 34,000 placed cells. That is run P16's 33,413 with the cells that came
after those runs, about 200 pin buffers and 350 spare cells (195 and 344 in
release 1.2's layout). The synthesis of commit 9a2f8f2 gives 28,281 cells
(28,273 standard cells and the eight macros), 26,872 of them neither buffers
nor tie cells, and 7,061 registers, against run P16's 28,371 and 27,015 on
earlier RTL. Its placed and routed counts are to come from the first full
layout of release 2.0.

Release 2.1 adds four line counters, 112 stored bits with their head
multiplexer bits, three input register bits, three pin buffers and a few gates
in the deskew. The plan put them at about 350 cells, about 1.5% of the
standard cell area. Synthesis of the patched RTL at commit 5292f59 gives
28,536 cells against release 2.0's 28,281, with 135 registers more (the 112
stored bits, 20 counter bits and the three input register bits). The ECO's
plan adds 717 cells, 135 of them flip-flops, and removes 340 release 2.0
gates (section Functional ECO of release 2.1). The routed layout counts more
added cells than the plan, since the repair adds buffers, delay cells and
ties: 909 cells added and 340 removed in the sign-off's count of run R2.1.

RTL freeze
----------

The RTL is frozen as it stands since commit 968eb61, the last change to the RTL
before the R2-6 change below, with EB_DEPTH = 8. At that RTL synthesis gives
27,138 standard cells, the placed layout 32,048 and the routed layout 34,253
(layout runs E1 and E2; the counts above came from earlier RTL). Coverage of
that RTL, measured by the sign-off command on every bench run that passes:
99.36% of lines and 99.06% of branches, against 90%; the sign-off's own
coverage check reported once test=skew_over passed (review row DR-14). From
the freeze on, CI runs the coverage check, and an RTL change needs a reason
from a report, a review or a failing test.

The RTL changed after the freeze for design review rows R2-6 and DR-8 (the
R2-6 change, in the APB logic alone). A core access, and likewise a
configuration set, now loads its held words and sets a launch flag that presetn
clears at the launch edge, and its request toggle moves one pclk edge later
from that flag; a second flag that neither reset clears keeps that next edge
free of another launch (section Clocks, resets and modes). This adds four
flip-flops, and one pclk cycle to every core access and every configuration
set. At the changed RTL synthesis gives 27,142 standard cells, the placed
layout 32,068 and the routed layout 34,068, within the outline of RTL freeze;
coverage is 99.37% of lines and 99.07% of branches and 29 of 30 and 19 of 20
mutants are caught (release run R1.0, commit 9a2b26d; run record "Release
1.0").

Release 1.1 changes the result unit for design review row DR-15 (section
Result unit) and leaves the RTL of release 1.0 in place. The change stands as
a patch to a copy of that RTL, of its testbench and of its reference model,
and the layout of release 1.0 is changed by a functional ECO: the frozen
database is rebuilt byte for byte, and the new cells are added to it without
moving a cell of release 1.0. The patched RTL adds six flip-flops (the cut flag
and the 5-bit cut counter) and synthesizes to 27,153 standard cells; the ECO
adds 29 cells to the routed layout, the six flip-flops as scan flip-flops on
core chain 1, their logic, the changed logic and a clock leaf buffer for them
(run record "Release 1.1").

Release 1.2 takes release 1.1's RTL, testbench and reference model as the
sources: the patches are folded in, and the RTL and testbench are locked as
they stand. Synthesis gives 27,153 standard cells, as for release 1.1. The new
full layout of release 1.2 changes neither (section Boundary cells, tie cells
and spare cells; run record "Release 1.2").

Release 2.0 takes release 1.3's sources with its deskew change folded in
(DR-16 and DR-17) and sets EB_DEPTH to 16 (section Sizes). Its RTL is not
frozen yet, and its coverage and mutant figures are to come from its own
sign-off runs. Until the freeze the outline follows the synthesized area, and
at the freeze the core is fixed (section Floorplan, DR-22).

Release 2.1 changes the lane receive, the elastic buffer words and the deskew
for design review rows DR-23 to DR-26, in the form of release 1.1. Release
2.0's RTL stays in the sources, and its database is rebuilt byte for byte
(DEF SHA-256 f441e796..., that of run R2.0). The changes to the RTL, the
reference model, the testbench and the test cases stand as patches applied to
a copy. A scripted ECO stage adds the new cells to the routed database beside
their logic, removes the release 2.0 gates that the change leaves without
loads, and moves or resizes no cell of release 2.0. The new flip-flops are
scan flip-flops on their lane's clock tree, stitched into the chain of their
own lane domain (section Functional ECO of release 2.1).
