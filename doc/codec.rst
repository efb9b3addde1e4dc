Codec and bitstream
===================

Each slice codes its 1024-column stripe of every row into exactly its row
budget, in 32-bit words. This chapter defines the coding exactly enough for
you to write a decoder, and the reference model in ``model/`` follows it bit
for bit. Every quantity here is an integer, and ``>>`` is an arithmetic shift
that rounds towards minus infinity.

Pairs, lanes and neighbours
---------------------------

Slice *s* receives ``pix_data[24s+23:24s]`` in every active cycle. Bits
``24s+11:24s`` are the even column (lane 0) and bits ``24s+23:24s+12`` the odd
column (lane 1). Pair *k* (0 to 511) of row *y* holds columns ``1024s + 2k``
and ``1024s + 2k + 1``. Rows are counted from 0 at each accepted frame start.

Each lane is predicted from reconstructed pixels *R* of its own lane. For pair
*k* of row *y* and lane *l*:

============================  ==================  ==================  ====================
case                          a                   b                   c
============================  ==================  ==================  ====================
y >= 2, k >= 1                R[y][k-1][l]        R[y-2][k][l]        R[y-2][k-1][l]
y >= 2, k = 0                 R[y-2][0][l]        R[y-2][0][l]        R[y-2][0][l]
y < 2, k >= 1                 R[y][k-1][l]        a                   a
y < 2, k = 0                  2048                2048                2048
============================  ==================  ==================  ====================

The substitutes make rows 0 and 1 and pair 0 independent of anything coded
before the frame, of BIST and of the memories' power-up contents.

Prediction, quantization and reconstruction
-------------------------------------------

The median edge predictor gives::

    if c >= max(a, b):   pred = min(a, b)
    elif c <= min(a, b): pred = max(a, b)
    else:                pred = a + b - c

With the residual ``e = x - pred`` (-4095 to 4095) and the group's step *q*
(0 to 13), where ``h = 0`` for ``q = 0`` and ``h = 2^(q-1)`` otherwise::

    v = (e + h) >> q                       quantized residual, sent
    r = clamp(pred + (v << q), 0, 4095)    reconstructed pixel, R[y][k][l]

``v << q`` equals ``e + h`` with its low *q* bits cleared, so the hardware
needs no shifter in the reconstruct loop. Every reconstructed pixel lies
within *h* of the original. Step 13 is the zero step: ``e + 4096`` lies in 1
to 8191, so *v* is 0 for every residual and *r* is the prediction. Rate
control selects it when the row's reserve binds, and the quantizer table may
select it too.

Groups and code
---------------

A group is ``G`` consecutive residuals of the slice's pair stream
(``GROUP_SIZE``, one of 2, 4 or 8). It holds pairs ``gG/2`` to ``gG/2 + G/2 - 1``
of the row, lane 0 before lane 1 in each pair, so a row has ``N = 1024/G``
groups. All residuals of a group share one step.

The size of a value is 0 for 0, and otherwise the least *n* with
``-2^(n-1) <= v <= 2^(n-1) - 1``. The group size *S* is the largest size in
the group (0 to 13). A group is coded as a prefix, then its *G* residuals as
*S*-bit two's complement numbers, most significant bit first, then its
padding of zero bits. The prefix codes *S* against the previous size *P*:

==========  ============================  ======
condition   prefix                        bits
==========  ============================  ======
S = P       ``0``                         1
S = P + 1   ``100``                       3
S = P - 1   ``101``                       3
otherwise   ``11`` then S in 4 bits       6
==========  ============================  ======

*P* is the size of the previous group of the row. For group 0 it is the size
field of the context of pair 0 two rows up (0 in rows 0 and 1). A group's code
length is ``prefix + G*S``, at most ``Cmax = 6 + 13G``. One cycle of pixels,
two residuals, adds at most 26 residual bits, and the prefix at most 6, so the
packer never has to take more than 32 bits in a cycle at any group size.

Context byte
------------

Each row-buffer word holds the two reconstructed pixels of a pair (lane 0 in
bits 11:0, lane 1 in bits 23:12) and a context byte in bits 31:24. Bits 27:24
are the larger size of the pair's two quantized residuals, and bits 31:28 the
step of the pair's group. Two rows later the coder reads the size field of
pair 0 as *P* for group 0, and rate control reads the step field of the first
pair of each group. Rows 0 and 1 read a zero context.

Rate control
------------

The budget register gives the row budget in quarter bits per pixel, *Q*
from 16 to 32, so a slice row holds ``B = 256Q`` bits (4,096 to 8,192), that is
``8Q`` words. Rate control models the row's committed bits *W*: every coded bit
and every padding bit, never the rate buffer's level. With the lag
``L = 1 + 8/G`` (5, 3 or 2 groups) and the packer's capacity ``cap = 16G`` bits
per group, for groups ``g = -1`` to ``N - 1``::

    line(g)   = floor(B * (g + 1) / N)
    keep(g)   = min(L, N-1-g) * Cmax + 6 * max(0, N-1-g-L)
    target(g) = min(line(g), B - keep(g))

``line`` is the budget line, and ``keep`` the bits that must stay free for the
groups not yet coded: ``Cmax`` for each group whose step may already be
decided, and 6 bits for each later group, the most that a group at the zero
step can cost. With ``W(-1) = 0``, each group ``g`` is coded and padded as::

    W'(g)  = W(g-1) + code(g)
    pad(g) = min(max(target(g) - W'(g), 0), cap - code(g))
    W(g)   = W'(g) + pad(g)

The padding follows the group's code in the stream, in the same cycles.

The step of group *g* is decided from the state after group ``m = g - L``.
Groups 0 to ``L - 1`` take table entry 0. For ``g >= L``::

    index = ((W(m) - line(m)) >> 5) + ((context step of group m two rows up + 2) >> 2)
    if W(m) + keep(m) <= B and index <= 15:
        q(g) = min(table[max(index, 0)], 13)
    else:
        q(g) = 13

Table entries 14 and 15 act as 13, and so does an index above 15. Every row
ends exactly on its budget, ``W(N-1) = B``, with any legal table and any
image, and with no padding left for the row blanking:

* Rate control keeps enough room for every group already decided at ``Cmax``
  and for every later group at the zero step, which costs at most 6 bits, so
  ``W`` never passes ``B``.
* ``target`` rises by at most ``max(8G, Cmax) <= cap`` bits per group, so the
  padding always reaches it, and ``target(N-1) = B``.

The zero step above index 15 also bounds how far a row can run ahead of its
budget line. A group after which ``W`` leads the line by 512 bits or more
has an index above 15, so only the *L* groups already decided can add to the
lead, and ``W(g) - line(g)`` never exceeds ``511 + L (Cmax - B/N)`` bits. That
is at most 603 bits (under 19 words) at *Q* = 32 and 667 bits at *Q* = 16, which
holds the rate buffer within its size during a long ``link_hold``
(*Integration*, section Link hold).

For ``G = 4`` the lag is 3 groups (6 cycles). Rate control has the five cycles
after the last pair of group *m* leaves the predictor to deliver ``q(m + 3)``.

Packing
-------

The coded and padding bits of a row form one bit string, most significant bit
first, cut into ``B/32`` words. Bit 31 of the first word is the first bit of
the row. Rows follow one another with no gap or marker.

Stream header
-------------

Every enabled slice starts each accepted frame with six header words, then
its rows:

====  ===================================================================
word  contents
====  ===================================================================
H0    sync word ``0x52415743``
H1    bits 31:16 frame count, 15:8 budget *Q*, 7:4 ``GROUP_SIZE``, 1:0 slice
H2    quantizer table entries 0 to 7, entry *i* in bits ``4i+3:4i``
H3    quantizer table entries 8 to 15, entry ``8+i`` in bits ``4i+3:4i``
H4    status, below
H5    CRC-32 of H0 to H4
====  ===================================================================

The frame count is the number of frames accepted since the last pixel
reset, modulo 65,536, so the first frame after a reset has count 0. H1 to H4
show the configuration in force for the frame. The CRC has polynomial
``0x04C11DB7``, initial value ``0xFFFFFFFF``, no reflection and no final
inversion, and takes the words most significant bit first.

H4, the status word:

=======  ==================================================================
bits     meaning
=======  ==================================================================
2:0      BIST failed, row buffers 0 to 2 of this slice
3        BIST failed, rate buffer write port
4        BIST failed, rate buffer read port
5        a BIST has completed since the last pixel reset
6        a frame start was refused during BIST since the last header
7        this slice's rate buffer overflowed since the last header
8        no header has left whole since a pixel reset
9        a link reset happened since the last header
10       a configuration packet was refused since the last header
11       the accepted frame before this one broke the row rules (release
         1.3.1, 0 up to 1.3)
15:12    slice enables in force
27:16    rows of the accepted frame before this one (release 1.1, 0 in 1.0)
28       a frame start after a vertical blanking under 64 cycles since the
         last header, so the lane frame before this one may end early
         (release 1.4, 0 up to 1.3.2)
31:29    reserved, 0
=======  ==================================================================

Bits 4:0 hold the result of the latest BIST until the next one ends. Bits 6
to 10 and 28 are cleared once a header that carries them has left whole, and
a header cut before then leaves them to the next one (*Interface*, section
Lanes). The last header of bits 6, 7, 9, 10 and 28 is therefore the last one
of the lane that left whole, and bit 8 can come with a frame count other
than 0 when the first header after a pixel reset was cut.

Bits 27:16 are new in release 1.1, where every enabled slice carries the same
value. In release 1.0 bits 31:16 are reserved and 0. The CRC in H5 covers the
field as it covers the rest of H4, so a 1.0 receiver that checks the CRC and
ignores the reserved bits reads a 1.1 stream unchanged. *Interface* gives the
rule by which the block counts the rows.

Bit 11 is new in release 1.3.1, where every enabled slice carries the same
value. Up to release 1.3 it is reserved and 0. The CRC in H5 covers bit 11 as
it covers the rest of H4, so a receiver of 1.0 to 1.3 that checks the CRC and
ignores reserved bits reads a 1.3.1 stream unchanged. *Interface*, section Row
rules, defines when the block sets the bit.

Bit 28 is new in release 1.4 and is covered by the CRC in the same way.
*Interface*, section Pixel bus, defines when the block sets it.

Lane words
----------

Each 32-bit word leaves on its lane as two 16-bit link words, bits 31:16
first. In normal operation a lane carries exactly the six header words and
``8Q`` words for every row of the frame, so a receiver can frame by counting.
