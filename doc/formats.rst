Data formats
============

All multi-bit fields are two's complement where marked signed and plain binary
otherwise. Bit 0 is the least significant bit. A field that would overflow its
range is saturated to the nearest representable value, never wrapped.

Coordinates
-----------

The lane serves one azimuthal sector. Every angle is measured from the sector
centre. The solenoid field is 3.8 T, so a track of transverse momentum pT (GeV)
has radius R = pT / 0.0114 cm and curvature rho = 1/R, signed so that the
azimuth at radius r is

    phi(r) = phi0 - asin(r rho / 2)

The polar direction is given as tan(lambda) = cot(theta), so that
z(r) = z0 + r tan(lambda) to first order in r rho. The transverse impact
parameter d0 is fixed at zero in the present fit.

Layers and disks are numbered 0 to 10: barrel layers L1 to L6 are 0 to 5 and
disks D1 to D5 are 6 to 10. In this numbering a track meets its layers in order
of increasing radius, because every disk lies beyond the barrel's half-length.

Stub
----

A stub is 40 bits.

============ ======== ============================================== =================
Bits         Field    Barrel layer (0 to 5)                          Disk (6 to 10)
============ ======== ============================================== =================
39:36        layer    layer number                                   layer number
35:24        coord1   r, unsigned, LSB 2^-5 cm                       z, signed, LSB 2^-2 cm
23:10        phi      phi, signed, LSB 2^-13 rad                     same
9:0          coord2   z, signed, LSB 2^-2 cm                         r, unsigned, LSB 2^-3 cm
============ ======== ============================================== =================

Layer values 11 to 15 are never sent. A stub is addressed inside its event by
its stub number, which is twice its input link number plus its slot (0 or 1) in
that link's frame, so stub numbers run from 0 to 47.

Candidate
---------

A tracklet candidate is 128 bits.

============ =========== ======================================================
Bits         Field       Contents
============ =========== ======================================================
127:114      rho         signed, LSB 2^-20 cm^-1
113:100      phi0        signed, LSB 2^-13 rad
99:86        tanl        signed, LSB 2^-10
85:72        z0          signed, LSB 2^-9 cm
71:69        seed        seed type, see below
68:3         stubs       11 stub numbers of 6 bits, layer k in bits 68-6k to 63-6k
2:0          spare       zero
============ =========== ======================================================

A stub number of 63 means that the layer has no stub. Values 48 to 62 are
treated as 63. The two seed layers hold the seed stubs.

========= =========== =============
Seed      Layers      Layer numbers
========= =========== =============
0         L1 L2       0, 1
1         L3 L4       2, 3
2         L5 L6       4, 5
3         L1 D1       0, 6
4         L2 D1       1, 6
5         D1 D2       6, 7
6         D3 D4       8, 9
7         reserved    (candidate treated as empty)
========= =========== =============

Merged candidate
----------------

The merger turns each kept candidate into a merged candidate: the seed
parameters, seed type and candidate number (0 to 23, its input link) of the
kept candidate, and for each of the 11 layers an ordered list of at most 4 stub
numbers. The list of a layer is the kept candidate's own stub first, followed by
the stubs of the merged duplicates in the order they were merged, without
repeats. The lists of the two seed layers are not used by the fit.

Input link frame
----------------

Each input pair carries one frame per event: 36 words of 7 bits at 80 MHz, 252
bits in all. The frame is written F[251:0]. Word k (0 to 35) is
F[251-7k : 245-7k], and bit 6 of each word is the first on the wire.

============ =========== ======================================================
Bits         Field       Contents
============ =========== ======================================================
251:238      sync        14'b11111110000000 (word 0 = 7'h7F, word 1 = 7'h00)
237:230      tag         event number modulo 256
229          cvalid      candidate present
228          svalid0     stub 0 present
227          svalid1     stub 1 present
226:99       candidate   128 bits
98:91        ccrc        CRC-8 of F[237:99] (tag, valid bits and candidate)
90:51        stub0       40 bits
50:11        stub1       40 bits
10:3         scrc        CRC-8 of F[237:227] followed by F[90:11]
2:0          spare       zero
============ =========== ======================================================

The candidate section (words 0 to 22) ends with the last bit of word 22. The
stub section fills words 23 to 35 and carries its own copy of the tag through
its CRC, so each section can be judged alone.

The CRC is CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial value 0xFF,
no reflection and no final inversion. Bits enter most significant first in
descending index order. For the stub section the 11 bits F[237:227] enter first,
then the 80 bits F[90:11].

A frame whose valid bit is clear carries zeros in that field. A link with no
data still sends a frame with all three valid bits clear.

Track
-----

A fitted track is 96 bits.

============ =========== ======================================================
Bits         Field       Contents
============ =========== ======================================================
95           valid       track present
94:79        rho         signed, LSB 2^-22 cm^-1
78:63        phi0        signed, LSB 2^-15 rad
62:47        tanl        signed, LSB 2^-12
46:33        z0          signed, LSB 2^-9 cm
32:23        d0          signed, LSB 2^-6 cm, zero in the present fit
22:15        chi2        unsigned, LSB 2^-2, saturating at 255
14:4         hits        bit 4+k set when layer k holds a fitted or seed stub
3:1          seed        seed type
0            spare       zero
============ =========== ======================================================

An absent track is 96 zero bits.

Output link frame
-----------------

Each of the 4 output pairs carries one frame per event period, in the same
36-word, 7-bit framing as the input, word 0 first and bit 6 first.

============ =========== ======================================================
Bits         Field       Contents
============ =========== ======================================================
251:238      sync        14'b11111110000000
237          event       1 for an event frame, 0 for an idle frame
236:229      tag         event number modulo 256
228:227      pair        output pair number p (0 to 3)
226:221      truncated   candidates of the event dropped at the cut-off, saturating at 63
220:215      dead        dead-link flags of input links 6p to 6p+5 (bit 215+i is link 6p+i)
214:119      track_a     track 2p
118:23       track_b     track 2p+1
22:15        crc         CRC-8 of F[237:23]
14:0         spare       zero
============ =========== ======================================================

The tracks of an event are numbered 0 to 7 in ranking order, best first. An idle
frame has bit 237 clear and every field other than sync, pair and crc zero.

Event numbers
-------------

Event numbers count frame periods, and tags compare modulo 256. The lane takes
its expected event number whenever the frame timer aligns, at start-up and
after every link80 reset, from the good candidate sections of the links that
its survey recorded. It is the number that the most links carry, each counted in the frame
of its own section, and a tie goes to the number of the lowest link among the
tied ones (Timing and clock crossings, Frame timer). The number is incremented
once per frame period and kept until the next link80 reset, and a link whose
good section carries another number is marked dead.
