diff -ru a/doc/codec.rst b/doc/codec.rst
--- a/doc/codec.rst	2026-12-24 21:09:36.783895208 +0000
+++ b/doc/codec.rst	2026-12-24 21:09:36.792629727 +0000
@@ -182,7 +182,8 @@
 8        first header since a pixel reset
 9        a link reset happened since the last header
 10       a configuration packet was refused since the last header
-11       reserved, 0
+11       the accepted frame before this one broke the row rules (release
+         1.3.1, 0 up to 1.3)
 15:12    slice enables in force
 27:16    rows of the accepted frame before this one (release 1.1, 0 in 1.0)
 31:28    reserved, 0
@@ -197,6 +198,12 @@
 ignores the reserved bits reads a 1.1 stream unchanged. *Interface* gives the
 rule by which the block counts the rows.
 
+Bit 11 is new in release 1.3.1, where every enabled slice carries the same
+value. Up to release 1.3 it is reserved and 0. The CRC in H5 covers bit 11 as
+it covers the rest of H4, so a receiver of 1.0 to 1.3 that checks the CRC and
+ignores reserved bits reads a 1.3.1 stream unchanged. *Interface*, section Row
+rules, defines when the block sets the bit.
+
 Lane words
 ----------
 
diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-24 21:09:36.785087109 +0000
+++ b/doc/interface.rst	2026-12-24 21:12:20.284827657 +0000
@@ -63,7 +63,8 @@
 ``pix_valid`` cycle with ``pix_frame`` high that does not belong to an
 accepted frame is ignored. The bus never stalls: a row that breaks the row
 rules is coded as if its missing cycles were valid, and its result is not
-specified.
+specified. From release 1.3.1 such a row is still coded in the same way, and
+H4 bit 11 of a later header reports it (*Row rules*).
 
 Configuration packets
 ---------------------
@@ -131,16 +132,17 @@
 ==============  ==============================================================
 
 While either reset or its synchronized copy is active, ``link_valid`` is
-low and the pixel bus is ignored. The only exception is the row count of
+low and the pixel bus is ignored. The only exceptions are the row count of
 a frame accepted before a link reset, which goes on during it (*Rows of the
-last frame*). A packet or frame start in the first two
+last frame*), and the rows that the slices still follow when a link reset
+comes, whose breaks count (*Row rules*). A packet or frame start in the first two
 ``clk_pix`` cycles after either reset rises is ignored, and one from the
 fifth cycle on is accepted. An ignored packet sets no flag. After any reset
 the lanes restart with a header, and the words received before it are a
 prefix of the frame that was cut.
 
-A pixel reset clears H4 bits 6, 7, 9 and 10 and the rows of the last frame
-(bits 27:16, release 1.1), but a link reset that is active
+A pixel reset clears H4 bits 6, 7, 9 and 10, the rows of the last frame
+(bits 27:16, release 1.1) and the row rules bit (bit 11, release 1.3.1), but a link reset that is active
 at the same time still sets bit 9, so the first header after both resets
 together carries bits 8 and 9.
 
@@ -190,6 +192,87 @@
 BIST in the blanking                   no effect on the count
 =====================================  =========================================================
 
+Row rules
+---------
+
+From release 1.3.1, H4 bit 11 of every header is set when the accepted frame
+before this one broke the row rules of *Pixel bus*. Up to release 1.3 the bit
+is reserved and 0. With it you can find a frame in which a row that the block
+took was cut short or held a second mark, without checking the bus yourself.
+It does not report every fault of the bus timing (see below). The coding of a
+broken row does not change. The bit is the same on every lane that sends a
+header, and the header of the first frame accepted after a pixel reset
+carries 0. Like the rows field, the bit speaks only of the accepted frame
+before its header. When that header is not sent, because every slice is
+disabled in its frame or a link reset cuts it, the bit of the frame before
+is lost, while bits 6 to 10 wait for the next header.
+
+Each slice follows the rows of an accepted frame from its start, whose cycle
+is the first cycle of row 0. While the slice follows, a line mark (``pix_valid``,
+``pix_line`` and ``pix_frame`` high) starts a row when no row is running. The
+row then runs for 512 cycles whatever the bus does, also after ``pix_frame``
+falls, and only the next accepted frame start ends it sooner. The slice stops
+following in the first cycle after the start in which ``pix_frame`` is low, and
+when it stops its frame for a link reset or for its own rate buffer overflow.
+No later mark then starts a row until the next accepted frame start, but the
+row that is running goes on to its end. A disabled slice follows rows as an
+enabled one does, and it never overflows because it writes nothing.
+
+A row breaks the rules in any cycle from its second to its 512th in which:
+
+* ``pix_valid`` or ``pix_frame`` is low, or
+* a line mark arrives, which the block ignores because the row is still
+  running.
+
+Bit 11 is set when any slice finds such a cycle in a row that it follows. The
+first cycle of a row holds its own mark, so it cannot break, and a mark in the
+cycle after the 512th starts the next row. Cycles between rows are never
+checked. A row blanking under 16 cycles or a vertical blanking under 64 cycles
+therefore does not set the bit, and neither do the cycles of a line whose mark
+is missing or has ``pix_valid`` low, because the block does not take them as a
+row.
+
+A break belongs to the frame in which its row started, and the header of the
+next accepted frame reports it. This also holds for a break in the last cycle
+of a frame (the 512th cycle of its last row, or the cycle in which ``pix_frame``
+falls inside the last row) when the next frame starts in the cycle after.
+Note that a row that a frame start ends has always broken in the cycle before
+the start, because ``pix_frame`` must be low there.
+
+A link reset reaches the slices through a synchronizer. A row that starts in
+the cycle in which ``rst_link_n`` falls, or in the cycle after, is followed, and
+one that starts in the third cycle after the fall or later is not. Whether a
+row that starts in the second cycle after the fall is followed is not
+specified. A frame start in the first or second cycle after the fall can be
+accepted while the slices already stop, and bit 11 of the next header is then
+not specified. For each case of the rows field's table, and for a break in
+the last cycle of a frame, the bit is decided as follows:
+
+=====================================  =========================================================
+case                                   bit 11 in the next header
+=====================================  =========================================================
+first frame after a pixel reset        0, also when both resets come together
+pixel reset during a frame             0, because the next frame is the first after the reset.
+                                       The reset ends the running row and clears the breaks
+                                       noted so far.
+refused frame (BIST)                   the bit of the accepted frame before the refused one. No
+                                       row of the refused frame is followed, so its breaks are
+                                       not reported.
+link reset during a frame              set by the rows that started before the slices stopped,
+                                       the running row included up to its end. Later rows of
+                                       the frame are not checked. H4 bit 9 is set.
+rate buffer overflow                   the slice that overflows stops following and the others
+                                       go on, so a break is missed only in a row that starts
+                                       after every slice has overflowed in that frame. That
+                                       needs all four slices enabled. H4 bit 7 is set.
+slice disabled by ENABLE               no header on that lane. A frame with every slice
+                                       disabled is still accepted and followed, so the next
+                                       frame carries its bit.
+BIST in the blanking                   no effect on the bit
+break in the last cycle of a frame     set for that frame, also when the next frame starts in
+                                       the cycle after
+=====================================  =========================================================
+
 Memory BIST
 -----------
 
diff -ru a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst	2026-12-24 21:09:36.785137713 +0000
+++ b/doc/verification.rst	2026-12-24 21:12:23.183680149 +0000
@@ -112,11 +112,21 @@
                    across a line mark mid-frame, a pixel reset mid-frame whose
                    frame goes on, a frame start ignored after a link reset, and a
                    pixel reset in blanking
-test=rowlimit      marks inside a running row, marks without ``pix_valid`` and a
+test=rowlimit      up to release 1.3, and from 1.3.1 played by rowrules: marks
+                   inside a running row, marks without ``pix_valid`` and a
                    mark as ``pix_frame`` falls, in a frame with every slice
                    disabled; a disabled frame of 4,608 marks that saturates the
                    rows field; a frame of one cycle; a frame refused by BIST
                    between two accepted ones
+test=rowrules      from release 1.3.1, in place of rowlimit, whose script it plays
+                   at its end: ``pix_valid`` low, ``pix_frame`` low and a mark in
+                   the second and the 512th cycle of a row, a mark in the cycle
+                   after the 512th, short row and vertical blanking, a break in
+                   the last cycle of a frame with the next frame in the cycle
+                   after, a break with some and with every slice disabled, after
+                   the overflow of three slices, around a link reset and a pixel
+                   reset and in a frame refused by BIST, each checked in H4 bit
+                   11 of the header that follows
 test=longidle      five frames of two rows, each after the first following an idle
                    of 11 us (1,320 cycles) with both clocks running, in which every
                    clock gate closes; the idles keep ``link_hold`` low, raise it on
