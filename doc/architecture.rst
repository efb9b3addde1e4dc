Architecture
============

The block is four identical slices and a small shared part. Each slice owns
one 1024-column stripe of the sensor (slice 0 is columns 0 to 1023 and lies
west) and carries it from the pixel bus to its own lane: prediction,
quantization, entropy coding, rate control, packing and a rate buffer that
crosses from the pixel clock to the link clock. The shared part parses
configuration packets, builds the stream header and runs the memory BIST.
The coding is defined in *Codec and bitstream* and the ports in *Interface*.
This chapter tells you how the hardware is divided and timed.

Units
-----

Every unit is one SystemVerilog module in one file of ``rtl/``. The SRAMs, the
clock gates and the synchronizers are used only through their wrappers.

=====================  =========  ==========  ===============================================
module                 instances  clock       job
=====================  =========  ==========  ===============================================
rawc                   1          both        top level: ports, slices, shared units and the
                                              reset synchronizers of both domains
rawc_slice             4          both        one stripe from the pixel input to the lane
rawc_pixel_in          4          clk_pix     registers the slice's 24 bits and the marks
                                              next to the south pins, counts pairs, groups
                                              and rows
rawc_row_buffer        4          clk_pix     three row-buffer macros and their rotation,
                                              read of row y-2, write of row y, neighbour
                                              alignment
rawc_predict           4          clk_pix     median edge predictor, residual, quantizer and
                                              reconstruction of both lanes
rawc_entropy           4          clk_pix     residual sizes, group size, prefix and code
                                              length
rawc_rate_control      4          clk_pix     committed bits, padding and the step of each
                                              group
rawc_packer            4          clk_pix     header, prefixes, residual bits and padding
                                              into 32-bit words
rawc_rate_buffer       4          both        two-port macro, Gray pointers and their
                                              synchronizers, link-side reader, skid buffer,
                                              lane output register
rawc_config            1          clk_pix     packet parser, shadow and active registers
rawc_status            1          clk_pix     frame count, sticky flags, header words and
                                              their CRC
rawc_mbist             1          clk_pix     March C- controller for all 16 macros
rawc_mbist_collar      4          both        expands the controller's command for one
                                              slice's macros and compares read data, and
                                              its link-side half tests the rate buffer's
                                              read port
rawc_sram_1p           12         clk_pix     wrapper of RM_IHPSG13_1P_512x32_c2_bm_bist
rawc_sram_2p           4          both        wrapper of RM_IHPSG13_2P_512x32_c2_bm_bist,
                                              port A writes on clk_pix, port B reads on clk_link
rawc_clock_gate        55         both        wrapper of sg13g2_slgcp_1 and of a register
                                              that scan reads its enable from; one per
                                              slice and one per idle unit (Clock gating)
rawc_sync              several    either      two-flop synchronizer
=====================  =========  ==========  ===============================================

The group size is the parameter ``GROUP_SIZE`` (2, 4 or 8, planned 4). It
changes the entropy coder's area and the rate-control lag, never the
throughput.

Pipeline
--------

A slice takes one pair of pixels in every active cycle, an even and an odd
column of one Bayer row. The two pixels are of two colors, so the slice runs
two prediction lanes side by side. The same-color left neighbour *a* of a
pixel is the pixel of the same lane one cycle earlier, and the above and
above-left neighbours *b* and *c* lie two rows up, in the row buffers.

=========  =====================  ============================================================
stage      module                 work
=========  =====================  ============================================================
0          rawc_pixel_in          registers the slice's 24 bits and the marks
1          rawc_row_buffer        reads word *k* of row y-2 when pair *k* arrives, registers
                                  the read data at the macro, delays *x* to meet *b* and
                                  aligns *c* (*b* one cycle later)
2          rawc_predict           prediction, residual, quantization and reconstruction of
                                  both lanes, closed in one cycle
3          rawc_row_buffer        writes the reconstructed pair and its context byte into the
                                  buffer of row y
3 to 6     rawc_entropy           sizes, group size, prefix against the previous group's
                                  size, code length
4 to 8     rawc_rate_control      committed bits, budget line, reserve, padding and the step
                                  of a later group
7 to 9     rawc_packer            prefix, residual bits and padding into 32-bit words
10         rawc_rate_buffer       write into the two-port macro and advance the write pointer
=========  =====================  ============================================================

Because the read of word *k* starts only when pair *k* arrives, the first pairs
of a row see the row written two rows earlier, never a stale one. The price is
one cycle of delay on *x*, which costs only registers.

The step of a group is decided from the committed bits of a group that is
*L* groups older (*Codec and bitstream*, section Rate control). For
``GROUP_SIZE`` 4 the lag is three groups, or six cycles, and rate control has
the five cycles after the last pair of the older group leaves the predictor to
deliver the new step. Rate control counts every committed bit, padding
included, and computes the padding once for itself and the packer. It never
looks at the physical rate-buffer level, so the stream does not depend on
``link_hold`` and a decoder can replay every decision.

Tail of a row
~~~~~~~~~~~~~

A new frame start flushes the slice pipeline, so the last row of a frame must
have left it before the flush arrives. Count the cycles from bus cycle *L*,
which carries the row's 512th pair, with *G* the group size:

=================  ==========================================================
cycle              event
=================  ==========================================================
L + 2              pair 511 is in stage 1, behind the pin register
L + 7              its reconstructed residuals reach the entropy coder and
                   the packer
L + 8              the last group's code is registered
L + 9              the row's padding, which takes it to exactly 8Q words, is
                   registered
L + 9 + G/2        the pair's chunk, after the packer's delay line, is
                   appended with the padding and finishes the row's words
L + 9 + G          the last of them leaves the queue, which holds at most
                   G/2 words and gives one a cycle
L + 10 + G         the last write enable reaches the rate buffer
=================  ==========================================================

The content and the budget change only how many words the last chunk
finishes, never when, and the queue bound holds at every budget from 4 to
8 bpp. A frame start on the bus in cycle *T* gives ``frame_start`` in *T* + 1,
and in *T* + 2 the flush, the new configuration and the new frame's first
header word, which blocks the queue, all arrive. Every word of the old row
must therefore leave the queue by *T* + 1 and reach the rate buffer's write
enable by *T* + 2. After a vertical blanking of 64 cycles, *T* is at least
*L* + 65, which leaves 57 - G cycles of margin: 55 for the RTL's ``GROUP_SIZE``
of 2, 53 for 4 and 49 for 8. In the bench's virus, budgets and flatnoise
runs the last write came exactly at *L* + 10 + G for each group size.

This holds for a row that keeps the row rules. When ``pix_frame`` falls inside
the last row, that row still runs for 512 cycles, and a start 64 cycles after
the fall can end it early (*Interface*, section Row rules).

Reconstruct loop
----------------

Each prediction uses the pixel of the same lane reconstructed in the cycle
before, so prediction, quantization and reconstruction must close in one
``clk_pix`` cycle. The loop is kept short by two facts:

* The prediction is one of *a*, *b* or *a + (b - c)*. The terms *b - c*,
  *x - b* and *x - (b - c)* do not depend on *a*, so they are computed a cycle
  ahead, and only *a* arrives late.
* The reconstruction ``pred + (v << q)`` equals ``pred`` plus ``e + h`` with its
  low *q* bits cleared. A mask replaces the shifter.

What remains in the loop is one comparison on *a*, one subtraction, the
rounding add of *h*, the mask, one add and the clamp to 0 to 4095. The
quantized residual ``v = (e + h) >> q`` is formed beside the loop for the
coder. The step changes only at group boundaries, so *q*, *h* and the mask are
registers when the loop uses them. Step 13, which rate control alone selects,
has *h* = 4096 and clears every bit of ``e + h``, so it needs no special path.

At the slow corner the loop has about 6.9 ns for its logic in the 120 MHz
grade and 5.6 ns in the 144 MHz grade, before clock skew. This follows from the period (8.333
or 6.944 ns) less 0.25 ns of setup uncertainty, 0.34 ns of setup and 0.47 ns
of clock-to-output of sg13g2_sdfrbpq_1 (scan multiplexer included), and the
5% late derate on what is left. The flop figures are from
``sg13g2_stdcell_slow_1p08V_125C.lib`` at 0.1 ns clock slew and 30 fF.

Memories
--------

=====================  ================================  =========  ===========  ==============================
instance               macro                             per slice  clock        accesses per cycle
=====================  ================================  =========  ===========  ==============================
row buffers 0 to 2     RM_IHPSG13_1P_512x32_c2_bm_bist   3          clk_pix      one read of row y-2 and one
                                                                                 write of row y, on two
                                                                                 different macros
rate buffer            RM_IHPSG13_2P_512x32_c2_bm_bist   1          A: clk_pix,  one 32-bit word per two cycles
                                                                    B: clk_link  at 8 bpp on each port
=====================  ================================  =========  ===========  ==============================

The row buffers rotate by row. Row y is written into buffer y mod 3, while
buffer (y + 1) mod 3, which holds row y - 2, is read. Rows are counted from 0
at each accepted frame start. A word holds the two reconstructed pixels of a
pair (lane 0 in bits 11:0, lane 1 in bits 23:12) and the context byte in bits
31:24, and every bit is read back two rows later. Rows 0 and 1 and pair 0 use
the substitute neighbours of *Codec and bitstream*, so nothing coded depends
on the previous frame, on BIST or on the macros' power-up contents.

The rate buffer holds 512 words (16,384 bits), two slice rows at 8 bpp. Port A
writes on ``clk_pix`` and port B reads on ``clk_link``. At 8 bpp a lane needs
1.92 Gb/s during active rows and the link gives 2.00 Gb/s, so the buffer runs
near empty in normal operation.

The link side reads a word only when the output stage has an entry free for
it. The output stage is a skid buffer of four words, one for every word that
can be on its way from a read enable to the pins, so the read enables depend
on registers only (the registered ``link_hold``) and no word is lost however
``link_hold`` toggles. The port ``link_hold`` itself reaches only the lane's
output register, which holds its word while ``link_hold`` is high.

The macros give their read data 6.27 to 6.86 ns after the clock at the slow
corner and need up to 1.03 ns of input hold there. Every read-data pin is
therefore registered next to its macro, and every macro input comes straight
from a register. The macro clock pins hang on short branches that leave above
a chain of buffers on the registers' side, so they are clocked ahead of the
registers by at least 0.91 ns on the row buffers and 1.07 ns on the rate
buffers at the slow corner. *Floorplan*, sections Clock structure and Early
macro clock, describe the branches and derive that lead. In
functional use ``A_DLY`` and ``B_DLY`` are tied high and the bit masks are tied
high.

Clocks and the crossing
-----------------------

==========  =========  ===========  ===========  ==============  ==============================================
clock       port       period,      period,      uncertainty     domain
                       120 MHz      144 MHz      setup / hold
                       grade        grade
==========  =========  ===========  ===========  ==============  ==============================================
clk_pix     clk_pix    8.333 ns     6.944 ns     0.25 / 0.05 ns  slices, configuration, status, BIST
                                                                 controller, rate buffer write side
clk_link    clk_link   8.0 ns       6.667 ns     0.24 / 0.05 ns  rate buffer read side, lane outputs,
                                                                 read-port BIST engines
==========  =========  ===========  ===========  ==============  ==============================================

The two clocks are asynchronous. In functional operation the only crossing is
inside ``rawc_rate_buffer``. Two pointers cross, each as a 10-bit Gray code
(nine address bits and a wrap bit) through a two-flop synchronizer. The write
pointer goes to the link side. The sent pointer, which counts the words that
have left the lane, goes back to the pixel side, so the fill level seen there
includes the words waiting in the output stage.

The sent pointer also tells the pixel side when a header has left whole, so
that the status notes of H4 are cleared only then (*Interface*, section
Lanes). ``rawc_status`` clears its sticky flags when it loads H4 and passes
H4's notes to the slice with H5, and takes them back when a frame start cuts
the header before H5. The packer writes them beside H5. At H5's write the
rate buffer records, for each of the six notes, the write pointer just past
H5, and drops the note once the synchronized sent pointer has reached or
passed it (a distance under 512 words), so that a copy which skips a step
with its bits skewed up to the crossing's bound still lets the note go. It
hands the notes back to the status unit, through one register on the way,
when H5 is not written (the slice has stopped, or the buffer is full) and
when a reset comes while a note is in flight. A pointer per note keeps
several headers in one buffer apart. At a link reset the cleared sent
pointer reaches the pixel side no earlier than the pixel side's own copy of
the reset, which takes precedence in the same cycle, so a note in flight is
always handed back.

In BIST the start, done and fail of each read-port test cross in the
collar. Start, done and fail each pass through a two-flop synchronizer, and
the synchronized fail is taken only when the synchronized done rises (see
Memory BIST below). These signals are
static outside BIST. No other signal crosses between the clocks.

The constraints of every mode bound only the first stages of these
synchronizers: the 40 write-pointer and 4 start flops on ``clk_link``, and the
40 sent-pointer, 4 done and 4 fail flops on ``clk_pix``, 92 in all. Each path
into them takes ``set_max_delay -ignore_clock_latency`` of the shorter
functional period of the grade (8.0 ns at 120 MHz, 6.667 ns at 144 MHz), and
has no hold check. A longer path would let the bits of
one pointer arrive in different destination cycles, and the synchronized
pointer could then be more than one step off (design review R13). The
constraints find the first stages by their instance names (such as
``u_write_sync.stage1``), which synthesis and the layout keep. The clocks are
not declared as clock groups, so every other path between them is timed as a
synchronous path. A path added later that skips a synchronizer therefore fails
setup in func and bist, where the periods differ, as well as the crossing
check. In shift the west inputs are given against both clocks, and each
register is held only to the delay against its own clock, so hold is not
checked between a west input's delay on one clock and the registers of the
other.

Speed grades
------------

The block comes in two speed grades. They share the RTL, the outline, the
pins, the supply taps and one layout, and differ only in the pair of clocks
that you run them at.

=========  ==========  ===========  ===============  =====================
grade      clk_pix     clk_link     pixel rate       4096 x 2160 frames
=========  ==========  ===========  ===============  =====================
120 MHz    8.333 ns    8.0 ns       960 Mpixel/s     96 fps
144 MHz    6.944 ns    6.667 ns     1,152 Mpixel/s   about 115 fps
=========  ==========  ===========  ===============  =====================

Both pairs keep the ratio of 120 to 125. At 8 bpp a lane then needs 96% of
what the link gives during active rows in either grade, and the rate buffers
fill and drain at the same rate per ``clk_pix`` cycle. Every limit of the RTL
is counted in cycles, none in time. The lanes carry the same words, headers
and flags in both grades, and a word's cycle can move by one or two where it
crosses between the clocks, as it does between two runs at one pair. The
bench runs every case at both pairs (*Verification*). A time that the
documents give in microseconds belongs to the 120 MHz grade, and the
144 MHz grade takes 5/6 of it.

The layout is built at the 144 MHz grade's periods. Synthesis, placement,
the clock trees and routing all read the constraints at 6.944 and 6.667 ns.
The one final database is then signed off twice, with each grade's own
configuration. Setup only gains at the longer periods, by at least 0.47 ns on
the north ports, while hold, the gating hold checks and the port windows do
not depend on the period, and the RTL has no falling-edge or multicycle
path. A layout that meets the faster grade therefore meets the slower one,
and both sign-offs report hold as well. The power bars of the 144 MHz grade
are those of the 120 MHz grade scaled by 144 / 120, the same energy per
pixel. The dynamic power scales with the clocks, and the block leaks about
0.015 mW at the typical corner, so a layout meets the power bars of both
grades or of neither. A second layout for the 120 MHz grade would therefore
only give back the cells that closing at 144 MHz adds. The placed and signed
off figures behind this choice are in the grade's record, *The 144 MHz
grade*, and its timing in *Floorplan*, section Speed grade timing.

Each sign-off configuration hands its periods to the constraints as mode
variables (``PIX_PERIOD_NS`` and ``LINK_PERIOD_NS``), and the build exports
the 144 MHz grade's periods to every stage. Constraints read without them
stop with an error, so no run can fall back to a period silently.

Resets
------

``rst_pix_n`` and ``rst_link_n`` are asynchronous active-low ports. Each domain
synchronizes both of them through two-flop synchronizers, and every flip-flop
uses the result as a synchronous reset. The clocks must therefore run while a
reset is held.

=========================  ===================================================================
reset                      what it clears
=========================  ===================================================================
``rst_pix_n`` alone        The slices (pipeline, rate control, packer), the configuration
                           registers (to their reset values), the BIST controller and collars,
                           the status flags and frame count, and both pointers of every rate
                           buffer. Words not yet sent are lost.
``rst_link_n`` alone       The link side (reader, skid buffer, lane output registers) and both
                           pointers of every rate buffer. Each slice stops its frame and
                           resumes at the next accepted frame start. The configuration is
                           kept.
both together              The union of the two. The next header has H4 bit 8 set, and
                           bit 9 as well when the link reset is released after the pixel
                           reset (*Interface*, section Resets, gives the margin).
=========================  ===================================================================

Either reset clears the pointers on both sides, because a pointer pair cleared
on one side only would show the other side a false fill level. After any
reset the slices resume at the next frame start, so a lane always restarts
with a header. While a reset's synchronized copy is active the pixel bus is
ignored, and ``link_valid`` falls in the cycle after the link side's copy
rises. *Interface*, section Resets, gives the cycles around a fall and a
release in which a packet or frame start is taken or ignored.

The minimum reset length of 8 ``clk_pix`` cycles (67 ns) is the sum of the
steps that a reset must pass before everything it clears is clear. It is
counted in cycles of the slower clock, ``clk_pix``, so every step on the link
side fits as well.

===================================================================  ==========
step                                                                 clk_pix
                                                                     cycles
===================================================================  ==========
asynchronous edge to the first synchronizer flop, worst sampling     1
two-flop reset synchronizer                                          2
clock-gate enable to the first edge of the gated slice clock         1
reset pipeline register to the slice's flops                         1
other domain's reset synchronizer, up to one cycle behind            1
other domain's two-flop pointer synchronizer, showing the cleared    2
pointer
total                                                                8
===================================================================  ==========

Clock gating
------------

Each slice's pixel-side pipeline, from stage 1 to the packer, sits behind one
``rawc_clock_gate`` (sg13g2_slgcp_1). The gate's enable is the OR of:

* the slice's busy flag, which is high while any pipeline stage holds a valid
  pair or the packer holds bits or padding not yet written
* the synchronized ``rst_pix_n``
* the synchronized ``rst_link_n`` (its ``clk_pix`` copy)
* the slice's BIST activity

The gate therefore closes in row and frame blanking once the pipeline and
packer have drained, and opens for every reset and every BIST. Its test
enable is tied to ``test_mode``, so the gate is open in scan shift and
capture.

Since release 1.2, the units that idle in functional use sit behind gates of
their own, each a ``rawc_clock_gate`` with its test enable on ``test_mode``.
Each gate's registers hold their values whenever it is closed, so closing a
gate never changes what the block does. The terms of each enable follow from
what its registers load.

====================  ==============================  ==========  ====================================================  ========================================
gate                  unit                            clock       enable, the OR of                                     registers behind it
====================  ==============================  ==========  ====================================================  ========================================
``u_collar_gate``     ``rawc_mbist_collar``           clk_pix     the collar's pixel-side reset (pixel or link reset),  the collar's pixel side: command copies,
                                                                  the controller's busy flag, and the collar's own      read capture, compare, fail flags, done
                                                                  ``bist_active``                                       and fail seen
``u_engine_gate``     ``rawc_mbist_collar``           clk_link    the collar's link-side reset, the synchronized        the port B engine: state, address, port
                                                                  start, and an engine state other than LINK_IDLE       B registers, capture, fail
``u_write_gate``      ``rawc_rate_buffer``            clk_pix     the pixel-side reset, the packer's write request,     write pointer, its Gray register, macro
                                                                  the macro write of the cycle before, a Gray           write address and data, the notes in
                                                                  register that differs from the pointer's code, and    flight
                                                                  a note in flight
``u_note_gate``       ``rawc_rate_buffer``            clk_pix     a write of a word that carries notes (an H5)          the notes' pointers
``u_read_gate``       ``rawc_rate_buffer``            clk_link    the link-side reset, a synchronized write pointer     read pointer, read pipeline, read data,
                                                                  ahead of the read pointer, a read, fetch or capture   skid counts, the lane's output
                                                                  in flight, a word in the skid buffer,                 registers, sent pointer and its Gray
                                                                  ``link_valid``, a high or low half shown in the       register
                                                                  cycle before, and a sent Gray register that differs
                                                                  from the pointer's code
``u_entry_gate``      ``rawc_rate_buffer``, entry     read gate   a capture into the skid buffer whose write count      that entry of the skid buffer
                      *i*                                         selects entry *i*
``u_capture_gate``    ``rawc_row_buffer``, macro *i*  slice gate  bit *i* of the access stage's buffer select           the read data capture of macro *i*
``u_settings_gate``   ``rawc_config``                 clk_pix     the pixel reset, an accepted configuration packet     shadow and in-force budget, table and
                                                                  and ``frame_start``                                   enables
``u_header_gate``     ``rawc_status``                 clk_pix     the pixel reset, ``frame_start`` and the header       header sequence, frame count, rows, CRC
                                                                  sequence's busy flag                                  and the four slices' header words and
                                                                                                                        H4 notes
``u_test_gate``       ``rawc_mbist``                  clk_pix     the pixel reset, the link reset's ``clk_pix`` copy,   the controller's state, command and
                                                                  an accepted BIST packet and the controller's busy     results
                                                                  flag
====================  ==============================  ==========  ====================================================  ========================================

The collar, engine, rate-buffer, note, skid and capture gates are per slice,
so with the four slice gates there are 55 gates in all. The skid and capture
gates hang below the read-side gate and the slice gate. A skid entry loads
only when the write count points at it, one cycle in eight at the full rate.
A capture register used to take its macro's output in every cycle, but its
word is read out only in the cycle after the access stage has chosen that
macro, so the other cycles' loads served nothing.

``rawc_pixel_in``, every synchronizer, the sticky status flags, the packet
decoder, the row count, the vertical blanking count and ``link_hold_q`` stay
on ungated branches.
The pixel input must stay ungated because the first pair of a row arrives
without notice while the slice gate is still closed. Its registered valid
opens the gate for stage 1. The synchronizers stay ungated so that a new
word, a BIST start or a done flag is seen in the domain that it enters while
the gate there is closed: the rate buffer's write-pointer synchronizer opens
the read gate, and the engine's start synchronizer opens the engine gate, in
the cycle in which their registers must act.

Two registers behind a closed gate hold a value that the ungated design
would have replaced by one that nothing reads. The rate buffer's read data
register copies the macro's port B output in every cycle, but is read only
in the cycle after a fetch, when the read gate is open. The BIST
controller's command register keeps zero after a link reset where the
ungated design took the idle address and pattern bits, which no collar acts
on while the enable bit is low.

The enable terms for the resets and BIST are needed because the flops use a
synchronous reset (design review R3). A reset that arrived in blanking with the gate closed
would otherwise leave the slice's state uncleared, while the link side
cleared its read pointer and sent stale words. The collar cannot share the
slice gate, which is closed in blanking when a BIST starts, so it has gates
of its own that the controller's busy flag opens. Every other gate opens for
the resets of its domain for the same reason.

Memory BIST
-----------

``rawc_mbist`` runs March C- on all 16 macros at the functional clocks through
their BIST ports. The test is six march elements, with the address going
up or down::

    any (w0)   up (r0, w1)   up (r1, w0)   down (r0, w1)   down (r1, w0)   any (r0)

That makes 10 operations per address, 5,120 accesses per port of a 512-word
macro. The pixel-side ports run the march twice, first with a solid
background and then with a checkerboard (0x55555555 and its inverse by
address). The controller on ``clk_pix`` sends one compact command to the four
collars. Each collar expands it for the three row buffers and the rate
buffer's write port of its slice, and compares the read data locally, so no
read data travels to the controller. Each macro's BIST clock pin takes the
same clock as its functional clock pin.

Each rate buffer's read port is tested at ``clk_link`` by a small engine in
the link-side half of its collar, with a solid background. The controller
starts the four engines through the start synchronizers and waits for every
synchronized done. Each engine sets its fail flag three ``clk_link`` cycles
before it raises done, and the collar takes the synchronized fail only on the
rising edge of the synchronized done, when it has settled. Taken in any other
order, a fail and a done could resolve a cycle apart and record a pass for a
failing port (design review R11).

The pixel-side ports of all 16 macros run together (10,240 ``clk_pix``
cycles for the two backgrounds), then the four read ports run together
(5,120 ``clk_link`` cycles, 4,916 ``clk_pix`` cycles). With the guard cycles
around each change of the macros' BIST enable and the handshakes through the
synchronizers, the test takes about 15,200 ``clk_pix`` cycles after the rate
buffers have drained, inside the bound of 20,000 that *Interface* gives. The
guard cycles are needed because the macros accept no access in the cycle
before or after their BIST enable changes.

A link reset during a test clears the read-port engines, so the controller
gives the test up (*Interface*, section Memory BIST).

A BIST starts only in vertical blanking and only after every rate buffer has
drained. A frame start during the test is refused, and the next header says
so. The results stand in H4 bits 5:0 of every later header until the next
test.

Scan
----

Full scan uses sg13g2_sdfrbpq_1 flip-flops. The RTL holds plain flops and the
scan ports, with ``scan_out`` tied low. The flow swaps the flops for scan flops
after the floorplan and stitches the chains by location after global
placement.

There are 8 chains, and no chain mixes clocks. Chains 0 to 5 shift on
``clk_pix`` and chains 6 and 7 on ``clk_link``, which gives the shortest
longest chain for the 6,246 and 1,313 flops of release 1.2. The chains of
each clock are balanced to within 5% among themselves (design review R10).
The split is fixed here, before stitching: the stitch step follows it and
stops if the constraints give another, and the constraints time each
``scan_in`` and ``scan_out`` bit against its chain's clock (design review
P9). The flow's scan report lists each chain's clock and length. Shift runs at 25 MHz
on both roots, with 16 ns of the 40 ns period budgeted outside the block on
the west edge.

Every register is scanned: release 1.1's row count, which its ECO left out
of the chains, and the register that each clock gate keeps of its enable
(section Clock gating) are in the chains of release 1.2. Since release 1.3
the chains also hold the 112 spare flops that the layout adds for fixes after
tapeout (*Floorplan*, section Spare cells).

No chain begins or ends on a synchronizer's first stage. That node may
settle slowly in functional use, and it must drive nothing beyond its second
stage and the next scan input placed beside it, never the long wire to a
``scan_out`` pin or to a flop at the far end of its chain. The stitch moves
a first stage at either end once, trading places with the nearest flop
inward that is not one, and stops when a chain has too few other flops for
that. The floorplan check fails a chain that still begins or ends on one.

Modes
-----

======  ======================  ===================  ============================================
mode    constraints             clocks               case analysis
======  ======================  ===================  ============================================
func    constraints/func.sdc    the grade's pair     ``test_mode`` 0, ``scan_en`` 0
shift   constraints/shift.sdc   40 ns on both roots  ``test_mode`` 1, ``scan_en`` free, so shift
                                                     and slow capture are both timed
bist    constraints/bist.sdc    the grade's pair     ``test_mode`` 0, ``scan_en`` 0, the macros'
                                                     BIST enables 1
======  ======================  ===================  ============================================

Every mode bounds the same 92 synchronizer first stages at the grade's
shorter functional period (see Clocks and the crossing). The pixel and link ports are budgeted in func and bist, the west ports
in shift, as *Floorplan*, section Port budgets, shows.
