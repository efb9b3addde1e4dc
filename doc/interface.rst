Interface
=========

The block has two clock domains that share nothing but the four rate
buffers. The pixel side takes a 96-bit pixel bus and configuration packets
from the south edge at 120 MHz, and the link side sends four 16-bit lanes
north at 125 MHz. This chapter gives what you see at the ports and how the
block answers every order of events. The coding itself is in *Codec and
bitstream*.

Ports
-----

=============  =====  ===  ========  ==============================================
port           width  dir  clock     function
=============  =====  ===  ========  ==============================================
clk_pix        1      in             pixel clock, 120 MHz
rst_pix_n      1      in   async     pixel-domain reset, active low
pix_data       96     in   clk_pix   pixel pairs, slice *s* on bits ``24s+23:24s``
pix_valid      1      in   clk_pix   ``pix_data`` holds a pair or a packet
pix_line       1      in   clk_pix   first pair of a row
pix_frame      1      in   clk_pix   high from the first pair of row 0 to the end of the frame
clk_link       1      in             link clock, 125 MHz
rst_link_n     1      in   async     link-domain reset, active low
link_data      64     out  clk_link  lane *s* on bits ``16s+15:16s``
link_valid     4      out  clk_link  lane *s* presents a word
link_hold      1      in   clk_link  the receiver takes no word in this cycle
test_mode      1      in             scan test; 0 in functional use
scan_en        1      in             scan shift enable
scan_in        8      in             scan chain inputs
scan_out       8      out            scan chain outputs
=============  =====  ===  ========  ==============================================

The scan ports stand in the RTL, where ``scan_out`` is tied low. Scan chains
are inserted in the layout. In functional use each ``scan_out`` bit then shows
the last flop of its chain, which may be unknown for some cycles after a reset
(it is not reset by every flop), so you must ignore ``scan_out`` while
``test_mode`` is low.

Pixel bus
---------

A row is 512 consecutive cycles with ``pix_valid`` and ``pix_frame`` high.
``pix_line`` is high in its first cycle only. A frame starts with the first
pair of row 0, in the cycle where ``pix_frame`` rises together with
``pix_valid`` and ``pix_line``. ``pix_frame`` then stays high until the last
pair of the last row has passed, and falls in the blanking after it.

========================================  ===========================================
timing rule                               least value
========================================  ===========================================
row blanking (``pix_valid`` low)          16 cycles
vertical blanking (``pix_frame`` low)     64 cycles
rows per frame                            no limit (2,160 for the sensor)
========================================  ===========================================

A frame that starts after a vertical blanking of 64 cycles or more leaves
the lane frame before it whole, unless a row of that frame is still running
(its ``pix_frame`` fell inside the row, which breaks the row rules), because
the start ends that row. The block counts the cycles with ``pix_frame`` low
since it was last high, and a frame start that is accepted after fewer than
64 such cycles (just before the cycle of the start, in which ``pix_frame``
is high) may cut the lane frame before it on every lane. Each slice notes
such a start and sets H4 bit 28 in its next header, and the note is cleared
once a header that carries it has left whole, as for bits 6 to 10 (*Lanes*,
from release 1.4, 0 up to 1.3.2). A slice that is disabled in the frame of
that start therefore reports it in its first header after it. On a lane
whose header carries bit 28, the words of the lane frame before it are a
prefix of that frame. The bit does not tell whether words were lost, only
that the blanking broke the rule.

A cycle with ``pix_frame`` high clears the count at any time, also during a
pixel reset, and a pixel reset sets the count to 64 in every cycle in which
``pix_frame`` is low. The synchronized reset reaches the count up to the
fourth cycle after ``rst_pix_n`` rises, so a start whose blanking began with
a low cycle among those four is flagged or not as the synchronizer falls. A
pixel reset clears the notes. The count follows
``pix_frame`` during a link reset as at any other time.

The block accepts a frame start unless a reset is in progress (*Resets*
gives the cycles around it) or a BIST has been requested and has not ended.
The test counts as requested from the cycle after its accepted packet,
also while it waits for the rate buffers to empty. A refused frame is
ignored up to the next frame start, and the next header carries the
refusal (H4 bit 6) when BIST refused it. A
``pix_valid`` cycle with ``pix_frame`` high that does not belong to an
accepted frame is ignored. The bus never stalls: a row that breaks the row
rules is coded as if its missing cycles were valid, and its result is not
specified. From release 1.3.1 such a row is still coded in the same way, and
H4 bit 11 of a later header reports it (*Row rules*).

Configuration packets
---------------------

A configuration packet is one cycle with ``pix_valid`` high, ``pix_frame``
low and ``pix_data[95:88] = 0xA5``. Bits 87:80 hold the register address and
bits 31:0 the value. Other valid cycles outside a frame are ignored. A packet
cannot arrive mid-frame, because the bus carries pixels while ``pix_frame``
is high.

=======  =========  ======  ==========  ==================================================
address  register   bits    reset       function
=======  =========  ======  ==========  ==================================================
0x00     BUDGET     31:0    24          row budget *Q* in quarter bits per pixel, 16 to
                                        32, any other value is refused
0x01     QTABLE0    31:0    0x43322110  quantizer table entries 0 to 7
0x02     QTABLE1    31:0    0xDB987654  quantizer table entries 8 to 15
0x03     ENABLE     3:0     0xF         slice enables
0x04     BIST       0       0           1 starts a memory BIST
=======  =========  ======  ==========  ==================================================

The other bits of ENABLE and BIST are ignored. BUDGET, QTABLE0, QTABLE1 and
ENABLE are written to shadow registers and take effect at the next accepted
frame start, together. Writing 1 to BIST starts the memory test as soon as
every rate buffer is empty, and the test then runs during the vertical
blanking. The block refuses a packet, sets H4 bit 10 of the next header and
changes no register, when the address is unknown, the budget lies outside 16
to 32, or a BIST is requested or running. Packets are taken in order, and a
later one wins.

Lanes
-----

A 16-bit word moves on lane *s* in each ``clk_link`` cycle in which
``link_valid[s]`` is high and ``link_hold`` is low. While ``link_hold`` is
high a lane keeps the word that it presents, and its valid, and a lane that
presents none may raise ``link_valid`` with a new word. ``link_hold`` may change in any
cycle, and the block loses no word however it toggles, because the output
stage holds every word already read from the rate buffer.

The rate buffer of each slice holds 512 words, two rows at 8 bpp. Once a
lane has run dry, showing ``link_valid`` low in a cycle in which
``link_hold`` is low, and ``link_hold`` has stayed low since, ``link_hold``
may stay high for 1,000 ``clk_link`` cycles (8 us in the 120 MHz grade,
6.67 us in the 144 MHz grade) at any budget without an overflow. When a slice must write a word
and its rate buffer is full, the slice sets its overflow flag and writes
nothing more until the next accepted frame start. The lane then carries the
words written before the overflow, and the next header (H4 bit 7) reports
it. A receiver finds that header by its sync word and CRC, as it does after
a reset.

A header that loses any of its six words carries nothing to a receiver. The
block therefore clears the notes of H4 (bits 6 to 10 and 28) only once the
header that carries them has left whole, with both link words of its H5
moved, and the notes of a header cut before then wait for the next header.
A header is cut when the next accepted frame start comes up to 5 cycles
after its own, when a word of it finds the rate buffer full, and when a link
reset clears the buffer before its H5 has left. When the last link word of
a header moves within 5 ``clk_link`` cycles of a fall of ``rst_link_n``,
before or after it, the next header may carry its notes again.

Resets
------

Hold ``rst_pix_n`` or ``rst_link_n`` low for at least 8 cycles of
``clk_pix`` (67 ns), which covers the two-flop reset synchronizers of both
domains, the clock gate's enable and the pipelines that the reset must
clear. Either reset may come at any time, alone or together with the other.

==============  ==============================================================
reset           effect
==============  ==============================================================
rst_pix_n       Clears the slices, configuration registers, BIST, status and
                frame count, and both pointers of every rate buffer. Words not
                yet sent are lost. The next header has H4 bit 8 set.
rst_link_n      Clears the link side and both pointers of every rate buffer.
                Every slice stops its frame and resumes at the next accepted
                frame start, whose header has H4 bit 9 set. Configuration is
                kept.
==============  ==============================================================

Cycles around a reset are counted from the cycle in which a port changes,
which is the one that the first rising edge of the clock after the change
samples, and the first cycle after it is the one that the next edge samples.
The counts in this chapter are of ``clk_pix`` cycles unless they name
``clk_link``.

While either reset is active, ``link_valid`` is low and the pixel bus is
ignored, apart from the first cycles after a port falls. ``link_valid`` can
still be high in the ``clk_link`` cycle in which either reset port falls
and in the next two, or three when the synchronizer resolves a cycle late,
and the words that move then belong to the frame that the reset cuts. A
packet or frame start in the ``clk_pix`` cycle in which either reset falls,
or in the cycle after, is taken, one in the second cycle after the fall is
free, and one from the third cycle on is ignored. Three counts also go on
through a link reset: the row count of a frame accepted before it (*Rows of
the last frame*), the rows that the slices still follow when it comes, whose
breaks count (*Row rules*), and the count of vertical blanking (*Pixel
bus*).

A packet or frame start in the cycle in which either reset rises, or in the
two cycles after it, is ignored, and one from the fifth cycle after the rise
on is accepted. An ignored packet sets no flag. After any reset the lanes
restart with a header, and the words received before it are a prefix of the
frame that was cut.

A pixel reset clears H4 bits 6, 7, 9 and 10, the rows of the last frame
(bits 27:16, release 1.1), the row rules bit (bit 11, release 1.3.1) and the
notes of bit 28 (release 1.4). When both resets are low together, bit 9 is
set when ``rst_link_n`` rises one or more ``clk_pix`` cycles after
``rst_pix_n``, is not set when it rises two or more cycles before, and is
free in between.

Rows of the last frame
----------------------

From release 1.1, H4 bits 27:16 of every header carry the number of rows of
the accepted frame before this one. Release 1.0 sends 0 in those bits. The
header of the first frame accepted after a pixel reset carries 0, and the
header of every later frame carries the rows of the frame whose count in H1
is one less. A value of 0 therefore means that no count is available. With
the field you can tell a frame that the sensor ended early from a complete
one without counting rows yourself. A frame that the block cut short is
shown by H4 bits 7 to 9 instead, because the field counts what the sensor
sent, not what the lanes delivered.

The block counts the cycles with ``pix_valid``, ``pix_line`` and
``pix_frame`` high, from the cycle of an accepted frame start to the cycle
in which ``pix_frame`` falls, both ends included. A frame with *N* line marks
therefore gives *N* (2,160 for the sensor), and the count saturates at 4,095.
A line mark counts whether or not its row keeps the row rules, so a mark
inside a running row counts too. Because a frame start needs ``pix_frame``
low in the cycle before it, every accepted frame has ended, and its count is
final, before the next one starts.

Only accepted frame starts open a count. A frame start that a reset, the
cycles after it or a BIST keep out (*Pixel bus*) is not counted, and the
next header carries the count of the accepted frame before it. Where the
*Resets* section leaves the outcome free (a start in the third or fourth
cycle after a reset rises), the field follows that outcome, together with
the frame count in H1. Once a frame is accepted, only a pixel reset stops
its count. The cases are decided as follows:

=====================================  =========================================================
case                                   field in the next header
=====================================  =========================================================
first frame after a pixel reset        0, also when both resets come together
pixel reset during a frame             0, because the next frame is the first after the reset
refused frame (BIST)                   the rows of the accepted frame before the refused one
link reset during a frame              the frame is counted in full, including the rows during
                                       and after the reset. H4 bit 9 is set, and the lanes
                                       carry a prefix of the frame.
rate buffer overflow                   the frame is counted in full. H4 bit 7 is set.
slice disabled by ENABLE               no header on that lane. A frame with every slice
                                       disabled is still accepted and counted, so the next
                                       frame carries its rows.
BIST in the blanking                   no effect on the count
=====================================  =========================================================

Row rules
---------

From release 1.3.1, H4 bit 11 of every header is set when the accepted frame
before this one broke the row rules of *Pixel bus*. Up to release 1.3 the bit
is reserved and 0. With it you can find a frame in which a row that the block
took was cut short or held a second mark, without checking the bus yourself.
It does not report every fault of the bus timing (see below). The coding of a
broken row does not change. The bit is the same on every lane that sends a
header, and the header of the first frame accepted after a pixel reset
carries 0. Like the rows field, the bit speaks only of the accepted frame
before its header. When that header is not sent, because every slice is
disabled in its frame or a link reset cuts it, the bit of the frame before
is lost, while bits 6 to 10 and 28 wait for the next header.

Each slice follows the rows of an accepted frame from its start, whose cycle
is the first cycle of row 0. While the slice follows, a line mark (``pix_valid``,
``pix_line`` and ``pix_frame`` high) starts a row when no row is running. The
row then runs for 512 cycles whatever the bus does, also after ``pix_frame``
falls, and only the next accepted frame start ends it sooner. The slice stops
following in the first cycle after the start in which ``pix_frame`` is low, and
when it stops its frame for a link reset or for its own rate buffer overflow.
No later mark then starts a row until the next accepted frame start, but the
row that is running goes on to its end. A disabled slice follows rows as an
enabled one does, and it never overflows because it writes nothing.

A row breaks the rules in any cycle from its second to its 512th in which:

* ``pix_valid`` or ``pix_frame`` is low, or
* a line mark arrives, which the block ignores because the row is still
  running.

Bit 11 is set when any slice finds such a cycle in a row that it follows. The
first cycle of a row holds its own mark, so it cannot break, and a mark in the
cycle after the 512th starts the next row. Cycles between rows are never
checked. A row blanking under 16 cycles or a vertical blanking under 64 cycles
therefore does not set the bit, and neither do the cycles of a line whose mark
is missing or has ``pix_valid`` low, because the block does not take them as a
row.

A break belongs to the frame in which its row started, and the header of the
next accepted frame reports it. This also holds for a break in the last cycle
of a frame (the 512th cycle of its last row, or the cycle in which ``pix_frame``
falls inside the last row) when the next frame starts in the cycle after.
Note that a row that a frame start ends has always broken in the cycle before
the start, because ``pix_frame`` must be low there.

A link reset reaches the slices through a synchronizer. A row that starts in
the cycle in which ``rst_link_n`` falls, or in the cycle after, is followed, and
one that starts in the third cycle after the fall or later is not. Whether a
row that starts in the second cycle after the fall is followed is not
specified. A frame start in the cycle of the fall or in the cycle after is
accepted, and one in the second cycle after may be (*Resets*), but the
slices stop within those cycles, so bit 11 of the next header is then not
specified. For each case of the rows field's table, and for a break in
the last cycle of a frame, the bit is decided as follows:

=====================================  =========================================================
case                                   bit 11 in the next header
=====================================  =========================================================
first frame after a pixel reset        0, also when both resets come together
pixel reset during a frame             0, because the next frame is the first after the reset.
                                       The reset ends the running row and clears the breaks
                                       noted so far.
refused frame (BIST)                   the bit of the accepted frame before the refused one. No
                                       row of the refused frame is followed, so its breaks are
                                       not reported.
link reset during a frame              set by the rows that started before the slices stopped,
                                       the running row included up to its end. Later rows of
                                       the frame are not checked. H4 bit 9 is set.
rate buffer overflow                   the slice that overflows stops following and the others
                                       go on, so a break is missed only in a row that starts
                                       after every slice has overflowed in that frame. That
                                       needs all four slices enabled. H4 bit 7 is set.
slice disabled by ENABLE               no header on that lane. A frame with every slice
                                       disabled is still accepted and followed, so the next
                                       frame carries its bit.
BIST in the blanking                   no effect on the bit
break in the last cycle of a frame     set for that frame, also when the next frame starts in
                                       the cycle after
=====================================  =========================================================

Memory BIST
-----------

The test runs March C- on all 16 memories at the functional clocks: the row
buffers and the rate buffers' write ports from ``clk_pix``, and the rate
buffers' read ports from ``clk_link``. Counted from the packet that starts it
with every rate buffer empty, the test takes at least 10,240 ``clk_pix``
cycles (March C- on a solid and a checkerboard background, ten operations on
each of 512 words) and at most 20,000. A frame start during the test is
refused. A link reset gives up a test that is running, and the headers keep
the result of the last completed test. A test that still waits for the rate
buffers to empty stays requested and starts once the reset has emptied them. The result stands in H4 bits 5:0 of every later header until the
next test. Because rows 0 and 1 use substitute neighbours, the first frame
after a test codes exactly as it would without one.
