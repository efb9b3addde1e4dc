Integration
===========

The block is handed over as one hard macro, ``rawc``, flat, in IHP SG13G2. It
sits between the column readout multiplexer on its south side and the long
wires to the lane merger on its north side, and it takes its supply from the
chip's TopMetal2 trunks at its west and east edges. This chapter tells you
what you receive and what the chip must provide.

Views
-----

The Makefile builds every view from a clean checkout.

==================  ==================================================================
view                contents
==================  ==================================================================
GDS                 the full layout, macros merged, Metal1 to TopMetal1
LEF                 outline, pins, obstructions up to TopMetal1, and the supply taps
                    as TopMetal1 pins
Liberty             timing of the block at ``slow_1p08V_125C`` and ``fast_1p32V_m40C``,
                    with the clock insertion delays of the final database
netlist             the final Verilog netlist, with the scan chains stitched
SPEF                parasitics of the final routed database
SDC                 one file per mode: func, shift and bist
IR map              static drop of every instance under the power virus, with the
                    virus power figure, at the typical corner
==================  ==================================================================

TopMetal2 is not used inside the block, so the chip can route it over the
block.

Edges and neighbours
--------------------

=====  ==============================  ==================================  ================================
edge   next door                       ports                               budget
=====  ==============================  ==================================  ================================
south  column readout multiplexer      ``clk_pix``, ``pix_data``,          input delay 3.75 ns (45%),
                                       ``pix_valid``, ``pix_line``,        driven by sg13g2_buf_2, the
                                       ``pix_frame``                       clock by sg13g2_buf_8
north  wires across the die to the     ``clk_link``, ``link_data``,        input and output delay 5.2 ns
       lane merger by the PHYs         ``link_valid``, ``link_hold``       (65%), 50 fF on each output
west   chip test control               ``rst_pix_n``, ``rst_link_n``,      16 ns of the 40 ns shift period,
                                       ``test_mode``, ``scan_en``,         10 fF on each output
                                       ``scan_in``, ``scan_out``
east   none                            supply taps only
=====  ==============================  ==================================  ================================

The south pins lie under the slices that they feed, slice 0 to the west. The
north pins lie over their lanes. A neighbour that drives a port harder or
loads it more than the table says must be timed again against the Liberty
view.

Supply
------

Each rail, VDD and VSS, has six taps, three on the west edge and three on the
east edge at 1/6, 1/2 and 5/6 of the core height. The taps are TopMetal1 pins,
and the chip's TopMetal2 trunks must pass over all twelve and connect to them.
The block's IR limit (1.6% of the supply per rail at the virus power, see
*Floorplan*, section IR limits) is measured from the taps. The drop in the
trunks therefore adds to it, and the chip's own share of its IR budget must
cover that drop.

Clocks
------

==========  ==================  ==========  ==========  ================
clock       root                func, bist  shift       driver assumed
==========  ==================  ==========  ==========  ================
clk_pix     south edge, centre  8.333 ns    40 ns       sg13g2_buf_8
clk_link    north edge, centre  8.0 ns      40 ns       sg13g2_buf_8
==========  ==================  ==========  ==========  ================

The two clocks are asynchronous, and the block holds its only crossing
inside. Both clocks must run during a reset, because every flop uses a
synchronous reset, and during BIST, which tests the read ports on
``clk_link``.

Link hold
---------

``link_hold`` may change in any cycle, and the block loses no word however it
toggles (*Interface*, section Lanes). With a rate buffer near empty, ``link_hold`` may stay high for 8 us
(1,000 ``clk_link`` cycles) at any budget. In that time a slice writes at most
480 words at 8 bpp (960 ``clk_pix`` cycles, a word every two cycles), and its
rate buffer holds 512. At 8 bpp with the least row blanking the buffer then
drains by only about 19 words per row, because the link gives 275 words in a
row time and the slice writes 256. After a full 8 us hold the lane therefore
needs about 25 rows (110 us) before the next one.

A longer hold overflows the rate buffer. The slice then writes nothing more
until the next accepted frame start, the lane carries the words written before
the overflow, and the next header reports it in H4 bit 7.

Finding a header
----------------

In normal operation a receiver frames each lane by counting. Every frame is
the six header words followed by ``8Q`` words per row (*Codec and bitstream*).
The header does not carry the number of rows, so the receiver takes it from
the sensor's mode (2,160 rows).

After a reset or an overflow the receiver searches for a header. It joins
each pair of consecutive 16-bit link words into a 32-bit candidate, high half
first, at every 16-bit position, because a reset can cut a word in half. A
candidate equal to the sync word ``0x52415743`` opens a header if the CRC-32
of it and the next four words equals the sixth word (polynomial
``0x04C11DB7``, initial value ``0xFFFFFFFF``, no reflection, no final
inversion). The CRC rejects a sync word that appears by chance in row data.
The receiver then reads the budget *Q* from H1 and counts again.

Resets
------

* Hold ``rst_pix_n`` or ``rst_link_n`` low for at least 8 ``clk_pix`` cycles
  (67 ns), with both clocks running. *Architecture*, section Resets, derives
  that length.
* Either reset may come at any time, alone or with the other.
* While a reset is active, ``link_valid`` is low and the pixel bus is ignored.
* A pixel reset returns the configuration registers to their reset values, so
  the sensor must send its configuration packets again before the next frame.
  A link reset keeps the configuration.
* A packet or frame start in the first two ``clk_pix`` cycles after
  ``rst_pix_n`` rises is ignored, and one from the fifth cycle on is accepted.
  The same holds after ``rst_link_n``, because the pixel side also ignores
  the bus while its copy of the link reset is active and for two cycles
  after.
* After any reset each lane restarts with a header, and the words received
  before it are a prefix of the frame that was cut.

Not yet final
-------------

* The outline, and with it the absolute tap positions, is recomputed from the
  trial netlist and fixed at RTL freeze. The tap fractions and the edges of
  every port do not change.
* The pin positions along each edge come from the first layout.
* The Liberty views, SPEF and IR map come from the final database. The
  macro power added for the rate buffers in the IR run (4.79 mW per rate
  buffer) is an estimate from the typical macro model.
* ``GROUP_SIZE`` is planned at 4. Its final value follows the trial
  synthesis, and it changes the header's H1 field, not the ports or the
  throughput.
