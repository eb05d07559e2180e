Keta-PDR interface
==================

This is what the block shows at its ports and registers. The behaviour behind
it is given in the Keta-PDR specification.

Ports
-----

=====================  =====  =========  =====================================================
port                   dir    clock      description
=====================  =====  =========  =====================================================
laneN_clk (N = 0..3)   in                recovered word clock of lane N, 27.777 ns
laneN_rst_n            in     async      lane N reset, active low
laneN_data[15:0]       in     laneN_clk  lane word, valid 2.5 to 12.0 ns after the lane clock
                                         edge at the pin; one word on every edge
core_clk               in                core clock, 8.474 ns
core_rst_n             in     async      core reset, active low; low for at least 60 ns, with
                                         core_clk and pclk running
slot_strobe            out    core_clk   one-cycle pulse at the start of each pen slot
hop_sel[2:0]           out    core_clk   hop table index in use; changes only in the cycle
                                         in which slot_strobe is high
result_data[31:0]      out    core_clk   result stream word
result_valid           out    core_clk   result_data and result_last are valid
result_last            out    core_clk   last word of a packet
result_ready           in     core_clk   the receiver takes the word
pclk                   in                APB clock, 20.0 ns
presetn                in     async      APB reset, active low
paddr[11:0]            in     pclk       byte address; bits 1:0 are ignored
psel, penable, pwrite  in     pclk       APB3 control
pwdata[31:0]           in     pclk       write data
prdata[31:0]           out    pclk       read data, valid with pready in the access phase
pready                 out    pclk       transfer complete
pslverr                out    pclk       transfer failed, valid with pready
test_mode              in     static     1 in scan test; bypasses the reset synchronizers
scan_en                in     test_clk   scan shift enable; test enable of the clock gates
scan_in[7:0]           in     test_clk   scan chain inputs
scan_out[7:0]          out    test_clk   scan chain outputs (0 until the chains are stitched)
=====================  =====  =========  =====================================================

In the functional mode each scan output shows the last flip-flop of its chain.
The layout's chain 0 ends on a register of template SRAM read data, which no
reset defines, so scan_out has no defined value in the functional mode; a
simulation that starts the SRAMs unknown shows it unknown until the template
is learned.

A word that arrives while its lane is in reset is not written. The result stream
is idle (result_valid low) while the core is in reset, and APB accesses that need
the core fail with PSLVERR while it is.

Lane skew
~~~~~~~~~

The block is built with elastic buffers of EB_DEPTH = 16 words. The spread of
the lanes is counted at the pins, from the lane clock edge that launches the
earliest lane's line-marker word to the edge that launches the latest lane's.
While the spread is under 11 lane cycles, which is 10 words and any fraction of
a word (plus or minus 5 words about the lanes' mean), the deskew locks with no
overflow and no new search, and every row then holds one sampling instant of
all four lanes. At a wider spread each lock either gives such rows or ends in
an overflow of the earliest lane, which sets its EVENTS bit and counts one
search in CORE_STATUS.search_count. From 13.22 lane cycles on, every lock ends
in that overflow. The derivation and the figures in nanoseconds are given in
the specification, section Skew absorbed by the elastic buffers.

In release 2.0 a search that started between the lanes' line markers, after
a reset or an overflow, reached the same line on all four lanes only if a
line lasted at least the spread plus 13.22 lane cycles, which is 25 words at
the full spread of the rule. On shorter lines the lanes could lock one line
apart, and on lines of equal length no EVENTS bit showed it (design review,
row DR-23). Release 2.1 removes that case with the rules of the next section.

Lines and frames (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane must send frames of at least L_long = 2 x EB_DEPTH - 5 words,
which is 27 words at EB_DEPTH = 16, counted from one frame marker to the
next. Two lines of 16 words make such a frame. Lines keep their minimum of 16
words.

A deskew search, after a lane or core reset, an overflow or an alignment
error, locks only on line markers that follow a line of at least 27 words, or
on frame markers. A lane counts its words from the end of its last reset, so
its first line marker after the reset qualifies only once 27 words have come
since then. The words that a lane received before its reset ended are
discarded, together with the other lanes' words, until that lane's buffer is
empty, so a search after a lane reset never holds one of them, however short
the reset. What the ports and registers show:

* Lines of 27 words or more. Locks, rows, line-marker events, strobes and
  EVENTS are those of release 2.0. The exception is a reset that ends fewer
  than 27 words before a lane's next line marker, about 5% of reset times on
  lines of 512 words. Unless that marker is a frame marker the lock comes one
  line later. If other lanes meanwhile hold their own marker of that line,
  they wait a line for that lane and overflow, so their overflow bits are set
  in EVENTS and CORE_STATUS.search_count counts one more search before the
  lock.
* Lines shorter than 27 words. A search locks on the next frame marker, so a
  lock can take up to one frame, after an alignment error too. The lines that
  pass during the search raise no line-marker event, so the slot loop takes
  the frame event of the lock with those lines missing from its line count.
  Where this description says that the deskew locks again on the next line
  marker, on such lines it locks on the next frame marker.
* Frame-bit mismatch. In the locked state a marker row whose four line
  markers agree but whose four frame markers differ is misaligned. It sets
  EVENTS bit 8 (alignment error) and counts one search in
  CORE_STATUS.search_count, as a row whose line markers differ does. The row
  is not taken and raises no line-marker event, so it adds nothing to the
  slot timer's line count or to CORE_STATUS.frame_count, and no strobe comes
  from it. The search that follows is that of any alignment error.

With frames shorter than 27 words two lanes can again lock one frame apart,
and no EVENTS bit shows it.

Result stream
~~~~~~~~~~~~~

A packet has 67 words (header, 64 pen magnitudes, two noise totals), as given in
the specification, section Result unit. A packet enters the stream only when all of its words are in the FIFO, so
result_valid stays high from the first to the last word of a packet, and the
first word follows the window's end by about 200 core cycles plus the drain
count of 11 core cycles. result_data and result_last hold their value while result_valid is high
and result_ready low. Bursts whose packet could not be taken whole, and from
release 1.1 bursts whose window was cut by a deskew search, are missing from
the stream, and their burst numbers are skipped.

APB transfers
-------------

Every transfer that needs only the pclk domain completes in its first access
cycle (no wait state) with PSLVERR low. A transfer that needs the core (a
template window access through WIN_DATA, or a read of CORE_STATUS,
RESULT_STATUS or LOOP_STATUS) holds PREADY low until the core has answered.
A status read takes five wait states (100 ns) and a template access seven to
nine (140 to 180 ns), as the core clock's phase and the template memory's row
slots fall. A synchronizer that takes a handshake toggle one cycle late adds a
cycle on its side, so a transfer that needs the core holds PREADY low for at
most ten pclk cycles (200 ns). A core access that starts after presetn while
an access launched before presetn is still in flight waits for that access's
answer first, and can then take up to 400 ns. If the core is in reset when the access phase starts,
or enters reset before the core's answer has reached the pclk side, the
transfer completes with PSLVERR high and PRDATA zero. The pclk side sees the
core reset at the second or third pclk edge after core_rst_n falls, the third
when the fall meets the first edge's setup time, and a transfer that starts or
waits until then ends with PSLVERR at the next edge, within four pclk cycles
(80 ns) of the fall. It sees the core leave reset up to four pclk cycles (80 ns) after
core_rst_n rises, and a core access that starts in that time also fails at
once with PSLVERR. A transfer whose setup
phase overlaps presetn, or follows its release within two pclk cycles, takes up
to three wait states, because the APB logic leaves reset two cycles after the
pin and starts transfers one cycle after that. Unmapped addresses read zero and ignore
writes, with PSLVERR low. Writes to read-only registers are ignored.

Registers
---------

=======  =============  ======  ==========  ==================================================
offset   name           access  reset       fields
=======  =============  ======  ==========  ==================================================
0x000    ID             RO      0x50445231  block identifier
0x004    CTRL           RW      0x0         0: learn_en, 1: slot_en, 2: hop_en
0x008    LEARN          RW      0x4         3:0 leak_shift (0 acts as 1, 9 to 15 act as 8)
0x00C    FRAME          RW      0x100       11:0 frame_lines, initial loop period in lines
0x010    SLOT           RW      0x0102      7:0 slot_lead (lines), 15:8 slot_lines (lines)
0x014    LOOP           RW      0x42        2:0 kp_shift, 6:4 ki_shift
0x018    HOP            RW      0x0         2:0 fixed hop index, used while hop_en is 0
0x020    HOP_FREQ0..7   RW      0x0         23:0 NCO frequency word of hop entry i, at
                                            0x020 + 4 i
0x040    CORE_STATUS    RO      core        1:0 deskew state (0 search, 1 wait, 2 locked),
                                            7:4 laneN_rst_n as the core sees it (1 means
                                            the lane is out of reset),
                                            15:8 search count, 31:16 frame count
0x044    RESULT_STATUS  RO      core        15:0 overrun count, 23:16 window count,
                                            26:24 hop_sel, 31:27 cut count (release
                                            1.1; reads zero in release 1.0)
0x048    LOOP_STATUS    RO      core        19:0 loop period estimate P (12.8 lines)
0x050    EVENTS         W1C     0x0         3:0 overflow of lanes 0 to 3, 7:4 tag error of
                                            lanes 0 to 3, 8 alignment error
0x060    WIN_ADDR       RW      0x0         8:0 template word, 10:9 lane
0x064    WIN_DATA       RW      core        15:0 template word at WIN_ADDR; after each access
                                            that completes without PSLVERR, WIN_ADDR[8:0]
                                            increments (wrapping within the lane)
=======  =============  ======  ==========  ==================================================

"core" in the reset column means that the value lives in the core and is read
through the core access handshake. The status registers are reset by the core
reset, and the template words keep their values through it. Counters wrap.
Bits outside the listed fields read 0 and ignore writes. EVENTS is cleared by
presetn alone and keeps its bits through a core reset, which never sets one.
An event that the core raises in the last two pclk cycles before core_rst_n
falls can be lost.

Configuration registers (CTRL to HOP_FREQ7) reach the core as one set through
the configuration handshake after every write, after presetn is released and
after the core leaves reset, within about 250 ns. A write during a transfer is
sent in the next transfer. The core never sees a mix of two sets. The hop table
and hop_sel are latched at the start of each window, so a change takes effect
at the next window.

Where requests meet
-------------------

APB template write and the learning update of the same word (DR-3)
  An APB write to a word whose learning update is in flight (read by the
  pipeline and not yet written back) cancels that write-back, and the APB value
  stands. An APB write that reaches the SRAM before the pipeline reads the word
  is updated by that row like any template value. After the write the word
  therefore holds the APB value, or the APB value with exactly one update, and
  never a value derived from the template that the write replaced. Which of the
  two depends on the phase of the APB access against the row slots and is free.

APB template read and a pending update of the same word
  The read returns the word as the SRAM holds it when the access is made, before
  or after the pending write-back. The order is free.

Result reads and pending write-backs at a window end (DR-1)
  The result unit's first read of a closed bank waits until every accumulation
  of that window has been written back, whatever the channel on which the window
  ends. Packets always equal the sums of whole windows.

APB accesses while the core is in reset (DR-8)
  An access to WIN_DATA, CORE_STATUS, RESULT_STATUS or LOOP_STATUS that starts
  while the core is in reset completes at once with PSLVERR, and no memory word
  changes. Configuration registers, WIN_ADDR and EVENTS stay accessible and keep
  their values. A core access that is in flight when the core reset begins
  completes with PSLVERR and PRDATA zero within four pclk cycles (80 ns) after
  core_rst_n falls, or with its answer if the answer reached the pclk side
  before the core reset did. PREADY is then high for one cycle, and PRDATA never carries
  part of an answer. For a template write that ends with PSLVERR the word holds
  the old or the new value, and the write is never repeated after the reset.

presetn in mid-transfer (DR-8, R2-6)
  presetn ends the APB transfer (PREADY and PSLVERR return to their idle values
  and the registers to their defaults), but does not clear the held request of
  either handshake. A configuration transfer in flight completes with the old or
  the new set and never a mix, and the defaults follow once presetn is released.
  A set is loaded one pclk edge before its request moves, and presetn holds the
  request still, so a presetn edge near a launch gives the core the whole old set
  or nothing before the defaults, never a mix (design review, row DR-8).
  A core access is passed to the core one pclk cycle after it is launched. It is
  launched at the rising pclk edge that ends the setup phase, or, while an
  earlier access is in flight, at the edge after that access's answer has
  returned, so it is passed at the end of the first cycle of the access phase
  when it need not wait. If presetn is asserted before the access is passed, the
  access is dropped and no memory word changes. If presetn is asserted after it,
  the access is in flight and completes in the core exactly as requested (a
  template write writes the requested word with the requested data, or nothing
  if the core reset intervenes), and its answer is discarded. If presetn is
  asserted within the setup and hold time of the edge at which the access is
  passed, the access is either made as requested or dropped, so a template write
  then leaves the old or the new word. presetn never causes a partial access,
  such as a write of the new data to the old address. A core access started
  after presetn is released waits until the answer of any access in flight has
  returned.

Result overrun (DR-9)
  When a window closes while the output FIFO still holds words of an earlier
  packet, the new packet is dropped whole and RESULT_STATUS.overrun counts it.
  A packet in the stream is never a mix of two bursts, and every packet that
  appears is complete. In release 1.0 a window cut short by new deskew searches
  was the exception; release 1.1 drops its packet (next entry).

Deskew search during a window (DR-15, release 1.1)
  A window in which the deskew searches (after an overflow or an alignment
  error, which EVENTS shows, or a lane reset) sends no packet. Its packet is
  dropped whole at the end of the window's drain count, 11 core cycles after
  the window closes, also when the search began before the window's first row
  was taken. Its burst number is skipped, and RESULT_STATUS.cut advances by one (5 bits, wrapping). Such a
  window does not count as an overrun, even when the FIFO is busy. A search
  that starts after the window's closing line marker, during the drain count,
  or between windows while the previous packet is being read or waits in the
  FIFO, drops nothing; that packet is sent whole. The first whole window after
  a cut gives a packet that holds its own burst alone. The cycle-exact rule is
  given in the specification, section Result unit. A core reset clears both
  counts and loses the window in progress and any packet not yet taken.

Line-marker events after an overflow at a lock (DR-16, release 1.3)
  Each marker row counts once in the slot timer's line count, and a
  frame-marker row advances CORE_STATUS.frame_count by one, also when a lane's
  overflow reaches the deskew between the lock on that row and the row's pop
  (spreads beyond the skew rule). The overflow sets its EVENTS bit and counts
  one search in CORE_STATUS.search_count. The row and the rest of its line are
  dropped, the deskew locks again on the next line marker, and no alignment
  error follows. The strobes and windows follow the lines that the slot timer
  counts, and a window open at the time is cut (previous entry). An overflow
  in the cycle in which a marker row reaches the deskew while locked drops
  that line without counting it, as an overflow before a lock does. In
  release 1.2 such a row was counted twice, so the frame count ran one ahead
  of the frames received and the strobes and windows moved by a line. The
  deskew then locked on that row again, and the rows from EB_DEPTH rows past
  it to the end of its line mixed two sampling instants, until the next line
  marker set the alignment error in EVENTS and counted one more search
  (design review, row DR-17).

Lane errors and the alignment error (DR-2)
  Each event sets its bit in EVENTS, which stays set until software writes one
  to it. An event that arrives in the same pclk cycle as the clearing write sets
  the bit again, so no event is lost. Each overflow in the wait or locked state
  and each alignment error also restarts the deskew search, which
  CORE_STATUS.search_count counts. From release 2.1 the alignment error is
  also set by a locked marker row whose line markers agree and whose frame
  markers differ. Like every misaligned row, such a row raises no line-marker
  event and advances neither the line count nor CORE_STATUS.frame_count.
