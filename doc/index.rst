Houilles-RAWC
=============

Houilles-RAWC compresses the raw Bayer output of a 4096 x 2160 image sensor
at a fixed rate. It takes eight 12-bit pixels in every cycle of the 120 MHz
pixel clock from the column readout multiplexer on its south edge, codes them
in four independent slices, and sends four 16-bit lanes on the 125 MHz link
clock to the lane merger on its north edge. Every slice row of 1024 pixels
leaves as exactly its budget of 4 to 8 bits per pixel, so a receiver can frame
the stream by counting words.

The block is one flat level, ``rawc``, in IHP SG13G2. It contains about 30,000
standard cells and 16 SRAM macros, and its static IR drop is signed off under
a power-virus load.

==========================  ==================================================
item                        value
==========================  ==================================================
pixel rate                  8 pixels per ``clk_pix`` cycle, 960 Mpixel/s
frame                       4096 x 2160 at up to 96 frames per second
clocks                      ``clk_pix`` 120 MHz, ``clk_link`` 125 MHz,
                            asynchronous
row budget                  4 to 8 bits per pixel in quarter steps
memories                    12 single-port and 4 two-port 512 x 32 SRAMs
level                       ``rawc``, flat
==========================  ==================================================

.. toctree::
   :maxdepth: 2

   codec
   interface
   architecture
   floorplan
   verification
   design_review
   integration
   release_notes
