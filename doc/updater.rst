Kalman updater
==============

The updater takes one fit state and one stub each fit72 cycle and returns the
updated state 12 cycles later. The state follows the five-parameter layout
(1/R, phi0, d0, tan(lambda), z0) with d0 and its row and column of the
covariance held at zero. The remaining 4x4 covariance then falls apart into two
independent 2x2 planes, and every update is the same scalar Kalman step applied
to each plane:

========= ======================== =================== ===================
Plane     Slope                    Intercept           H
========= ======================== =================== ===================
r-phi     kappa = 64 rho (rad)     phi0 (rad)          [-r/128, 1]
r-z       w = 128 tanl (cm)        z0 (cm)             [s/128, 1]
========= ======================== =================== ===================

The slopes are scaled by 64 and 128 so that both entries of H lie in (-1, 1)
and the covariance of a plane holds a single unit (rad^2 or cm^2). The
measurement of the r-phi plane is the stub phi, corrected for the bend of the
track, and the measurement of the r-z plane is the stub z at the arc length s
of its radius r. A disk stub measures r at a known z. It is treated as a z
measurement at the measured r, with the variance of z taken as
tanl^2 sigma_r^2 of the module type.

The arithmetic below is bit exact. The C++ model (``model/src/updater.cpp``)
implements it, and every ROM image in ``rtl/worker/tables/`` is written by
``model/tools/mktables.cpp`` from the same table functions
(``model/src/fx_tables.cpp``).

Notation
--------

All quantities are two's complement integers. ``x >> k`` is an arithmetic
right shift (floor), ``sat(x)`` clamps x to the signed 18-bit range
[-131072, 131071] and counts a saturation, and ``abs(x)`` is the magnitude. Every
rounding in the updater is either floor (a plain shift) or round half up,
written ``(X * 2^k + 2^(k-1) + P) >> k``. Because the low k bits of
``X * 2^k`` are zero, the rounding constant is placed there without a carry,
so each rounded sum is one carry chain.

State
-----

================== ====== ======================================================
Field              Bits   Format
================== ====== ======================================================
kappa              18     signed, LSB 2^-18 rad (rho LSB 2^-24 cm^-1)
phi0               18     signed, LSB 2^-18 rad
C_phi aa, ab, bb   3x18   signed, LSB 2^(e_phi - 52) rad^2
e_phi              6      unsigned covariance exponent
w                  18     signed, LSB 2^-7 cm (tanl LSB 2^-14)
z0                 18     signed, LSB 2^-10 cm
C_z aa, ab, bb     3x18   signed, LSB 2^(e_z - 34) cm^2
e_z                6      unsigned covariance exponent
chi2               24     unsigned, LSB 2^-8, saturating at 2^24 - 1
depth              3      stubs fitted beyond the seed, 0 to 4
hits               11     bit k set when layer k holds a seed or fitted stub
seed type          3      from the candidate
seed rho, tanl     2x14   raw candidate fields, used by the stub preparation
================== ====== ======================================================

The state is 261 bits. The covariance of each plane carries its own exponent,
which follows the covariance as it shrinks (see Renormalization), so that the
larger diagonal entry stays between 2^14 and 2^15 while the exponent allows.

Plane constants
---------------

============================= =============== ===============
Constant                      r-phi           r-z
============================= =============== ===============
Lr (residual and intercept)   18              10
La (slope)                    18              7
Lc (covariance)               52              34
k1 = 16 + La - Lr             16              13
ka = 11 + Lr - La             11              14
kb                            11              11
Y (chi-square shift)          6               9
qc (chi-square weight shift)  lz - e - 14     lz - e - 13
============================= =============== ===============

Seed
----

The seed state is built from the raw candidate fields of the Data formats
document (rho, phi0, tanl, z0, seed):

============ ============================ =======================
Field        Value                        Note
============ ============================ =======================
kappa        16 rho                       exact
phi0         sat(32 phi0)                 phi0 range is +-0.5 rad
w            16 tanl                      exact
z0           2 z0                         exact
chi2, depth  0
hits         bits of the two seed layers
============ ============================ =======================

The covariances come from two ROMs. Let tb = min(31, abs(tanl) >> 8) and
rb = min(3, abs(rho) >> 11). The r-phi ROM is addressed by {seed, tb, rb} (1024
entries) and the r-z ROM by {seed, tb} (256 entries). Each entry is 60 bits,
{e[5:0], aa[17:0], ab[17:0], bb[17:0]}, and gives e and the covariance of the
plane directly.

A ROM entry is the covariance of the two-point solution through the two seed
stubs, computed at the centre of its tanl bin (tanl = (tb + 0.5)/4) with rho
the root mean square of its rho bin. The layer radii and disk positions are
those of the geometry table of the generator chapter, with PS modules below
60 cm. A disk seed layer sits at r = abs(z_disk) / tanl, clamped to the disk
radii. When the two radii are closer than 5 cm, the first seed layer's radius
is set 5 cm below the second's if that layer is a disk, and otherwise the
second's is set 5 cm above the first's. The r-z two-point solution uses
h = r/128. The stub variances are those of Measurement variances below,
including the scattering term for the r-phi plane. The quantization of the
candidate fields adds LSB^2/12 of each field in plane units to the diagonal
(2^-28/12 and 2^-26/12 rad^2, 2^-6/12 and 2^-18/12 cm^2). The exponent e is the
smallest value for which every entry is below 2^15, and each entry is rounded
to nearest at LSB 2^(e - Lc). Seed type 7 never reaches a worker, and its
entries repeat those of seed type 0.

Stub preparation
----------------

A stub is prepared for its state outside the state loop, from the stub and the
seed fields only, while the state is in flight.

========= ============================================================== =====================
Quantity  Definition                                                     Format
========= ============================================================== =====================
r         barrel coord1, disk 4 coord2                                   12 bits, LSB 2^-5 cm
z         256 coord2 (barrel), 256 coord1 (disk)                         20 bits, LSB 2^-10 cm
ps        r < 1920 (60 cm)
u         r * abs(seed rho)                                              26 bits unsigned
i         u >> 15                                                        bend table index
bend      (BP[i] + 8) >> 4, negated when seed rho < 0                    LSB 2^-18 rad
m_phi     32 phi + bend                                                  20 bits, LSB 2^-18 rad
h_phi     -16 r                                                          17 bits, LSB 2^-16
s         16 r + ((r * BS[i] + 2^16) >> 17)                              17 bits, LSB 2^-9 cm
h_z       s                                                              18 bits, LSB 2^-16
V_phi     2^8 PV[r >> 4] + 2^12 MS[j] + 2^20 DP[64 ps + j] (disk)        LSB 2^-56 rad^2
V_z       2^21 ZV[n]                                                     LSB 2^-38 cm^2
========= ============================================================== =====================

Here j = min(63, abs(seed rho) >> 7), and the DP term is added for disk stubs
only. For ZV, n = 128 ps + min(127, abs(seed tanl) >> 6) for a disk stub and
n = 256 + ps for a barrel stub. The bend corrects phi to the linear model
phi0 - r rho/2, and s is the transverse arc length, both from the seed's
curvature. u and the product in s are the two products of the stub
preparation.

Measurement variances
---------------------

The tables hold the following variances, evaluated at the centre of each bin:

* phi of a stub at radius r: p^2 / (12 r^2) + (2^-13)^2 / 12, with pitch p of
  100 um for PS and 90 um for 2S modules,
* multiple scattering: (0.75 mrad / pT)^2 = (0.0658 rho)^2, from the seed's
  rho, added to every phi variance,
* r error of a disk stub seen in phi: (rho/2)^2 (l^2/12 + 0.125^2/12), from the
  seed's rho, with l = 0.15 cm (PS) or 5 cm (2S),
* barrel z: l^2/12 + 0.25^2/12, same l,
* disk z: tanl^2 (l^2/12 + 0.125^2/12), from the seed's tanl.

A disk stub's phi is measured at its true radius, while the fit evaluates
phi0 - r rho/2 at the measured one, hence the third term. Without it the 2S
disk stubs give a mean chi-square of about 60 per update.

Update
------

Each plane computes the following from its state (a, b, aa, ab, bb, e) and its
prepared measurement (m, h, V). Pn is product n of the table in Products.

=============== =================================================================
Result          Definition
=============== =================================================================
P1, P2, P3      h a, h aa, h ab
Vs              min(2^32 - 1, V >> e)
res             sat((2^k1 (m - b) + 2^(k1-1) - P1) >> k1)
g_a             sat((2^16 ab + 2^15 + P2) >> 16)
G               2^16 bb + 2^15 + P3
g_b             sat(G >> 16)
P4              h g_a
S               (G + 2^12 Vs + P4) >> 12, clamped to [1, 2^32 - 1]
lz              leading zeros of S as a 32-bit word
idx             bits 30:21 of (S << lz)
mant            RECIP[idx]
P5, P6, P12     g_a mant, g_b mant, res mant
K_a, K_b        sat(P5 >> (33 - lz)), sat(P6 >> (33 - lz)), LSB 2^-11
W               sat(P12 shifted left by qc), a right shift (floor) when qc < 0
P7, P8          K_a res, K_b res
P9, P10, P11    K_a g_a, K_a g_b, K_b g_b
P13             W res
a'              sat((2^ka a + 2^(ka-1) + P7) >> ka)
b'              sat((2^kb b + 2^(kb-1) + P8) >> kb)
aa', ab', bb'   sat((2^11 c + 2^10 - P) >> 11) for (aa, P9), (ab, P10), (bb, P11)
chi             P13 >> Y
=============== =================================================================

S is the innovation variance in units of 2^(e - Lc - 4), so it carries four
fraction bits below the covariance LSB. The shift 33 - lz of the gains lies
between 2 and 33. The weight shift qc can reach -77, and a right shift of the
36-bit P12 by 36 or more leaves its sign (0 or -1). A negative aa' or bb' is
set to zero and counted. P13 is never negative, because W has the sign of res
or is zero. The state after both planes takes chi2' = min(2^24 - 1, chi2 +
chi_phi + chi_z), depth' = depth + 1 and hits' = hits with the stub's layer bit
set.

Reciprocal
----------

S is normalized by its leading-zero count and its next 10 bits address a
1024 x 17-bit table (one DP16KD, one port per plane)::

    RECIP[i] = round(2^27 / (1024 + i + 0.5))

so that mant 2^(lz - 48) approximates 1/S within 2^-11. The gains, the
chi-square weight and their shifts follow from this scaling. The gain range is
+-64, because a weak two-point seed followed by a stub close to the seed's
pivot calls for gains above 8.

Renormalization
---------------

After the covariance update, let M be the bitwise OR of aa', bb' and the ones'
complement magnitude of ab' (ab' when it is positive, NOT ab' when it is
negative). The plane shifts all three entries left by n and sets e' = e - n,
where n is the largest value in 0 to min(7, e) for which 2^n M < 2^15, or 0 if
there is none. The OR has its leading one where the largest of the three has
it, so the test is a priority encoder and needs no carry chain. The shift keeps
the covariance near full scale as it shrinks, which holds the relative
precision of the gains.

Chi-square
----------

The chi-square of a state is the sum over both planes of every update's
res^2 / S, unsigned with LSB 2^-8, saturating at 2^24 - 1. It is the value
presented on res_chi2 and used for ranking.

Track word
----------

A state converts to the 96-bit track word of the Data formats document as
follows. A field that overflows its width is saturated.

=========== =========================================
Track field Value
=========== =========================================
valid       1
rho         (kappa + 2) >> 2, 16 bits
phi0        (phi0 + 4) >> 3, 16 bits
tanl        (w + 2) >> 2, 16 bits
z0          (z0 + 1) >> 1, 14 bits
d0          0
chi2        min(255, chi2 >> 6)
hits        hits
seed        seed type
=========== =========================================

Pipeline
--------

Each stage holds at most one multiply or one carry chain on any path, followed
at most by a saturation or shift mux. Every multiplier has registered inputs
and outputs, and the two planes run side by side in the same stages.

===== ========================================================= ==============
Cycle Operation                                                 Products
===== ========================================================= ==============
0     state mux (returning state or seed), prepared stub
1     multiply, m - b, V >> e                                   P1, P2, P3
2     res, g_a, g_b and G (one carry chain each)
3     multiply, G + 2^12 Vs                                     P4
4     S, clamp
5     leading-zero count and index, EBR address register
6     EBR read of RECIP, shift amounts from lz and e
7     multiply                                                  P5, P6, P12
8     gain and weight shifts, saturation
9     multiply                                                  P7 to P11, P13
10    state and covariance sums, chi_phi + chi_z
11    chi2 accumulation, covariance renormalization
===== ========================================================= ==============

A state issued in cycle t is back at the state mux in cycle t + 12, so the
loop is L = 12. The stub preparation runs ahead of the loop on the stub read
from the store, and the seed ROMs are read when the seed is formed.

Products
--------

============ ================== ====================== ===========
Product      Operands           Widths (signed bits)   Stage
============ ================== ====================== ===========
P1           h x slope          18 x 18                1
P2           h x aa             18 x 18                1
P3           h x ab             18 x 18                1
P4           h x g_a            18 x 18                3
P5           g_a x mant         18 x 18                7
P6           g_b x mant         18 x 18                7
P12          res x mant         18 x 18                7
P7           K_a x res          18 x 18                9
P8           K_b x res          18 x 18                9
P9           K_a x g_a          18 x 18                9
P10          K_a x g_b          18 x 18                9
P11          K_b x g_b          18 x 18                9
P13          W x res            18 x 18                9
============ ================== ====================== ===========

h is 17 bits in the r-phi plane and 18 bits in the r-z plane, and mant is a
17-bit positive value. Each plane uses 13 MULT18X18D, so the state loop uses 26
per worker.

The stub preparation adds two products per worker, u = r x abs(seed rho)
(12 x 14 unsigned) and r x BS (12 x 17 unsigned). Both fit a MULT18X18D as
positive operands, and they are placed there, which gives 28 per worker, 140 in
five workers and 16 spare of 156. As LUT multipliers they would cost about 750
LUTs per worker (see the figures below).

LUT multipliers must be written as a registered shift-and-add (one
conditional add of the shifted multiplicand per multiplier bit), which Yosys
maps onto carry chains. Yosys synth_ecp5 -nodsp gives these sizes, counting
each CCU2C as two LUTs:

=============== =============== ===================================
Multiplier      Shift-and-add   Inferred from ``*``
=============== =============== ===================================
12 x 18 signed  427 LUTs        740 LUT4 with booth, 1,060 without
10 x 18 signed  353 LUTs
12 x 17         415 LUTs
12 x 14         335 LUTs
=============== =============== ===================================

Field upgrade
-------------

Freeing d0 turns the r-phi plane into a 3x3 block with H = [h1, 1, h3],
h3 = -1/r from a table indexed by r. The innovation variance stays a scalar.

=================== ======== ============================== ============= ==========
Step                Products Operands                       Widths        Placed in
=================== ======== ============================== ============= ==========
prediction          1        h1 x kappa                     18 x 18       MULT18
prediction          1        h3 x d0                        12 x 18       LUT
C*H'                3        h1 x (c11, c12, c13)           18 x 18       MULT18
C*H'                3        h3 x (c13, c23, c33)           12 x 18       LUT
innovation variance 1        h1 x g1                        18 x 18       MULT18
innovation variance 1        h3 x g3                        12 x 18       LUT
gains               3        (g1, g2, g3) x mant            18 x 18       MULT18
state               3        (K1, K2, K3) x res             18 x 18       MULT18
covariance          6        Ki x gj for i <= j             18 x 18       MULT18
chi-square          1        res x mant                     18 x 18       MULT18
chi-square          1        W x res                        10 x 18       LUT
r-phi plane         24       18 in MULT18, 6 in LUT
r-z plane           13       unchanged                      18 x 18       MULT18
state loop          37       31 in MULT18, 6 in LUT
stub preparation    2        r x abs(seed rho), r x BS      12 x 14/17    LUT
per worker          39       31 in MULT18, 8 in LUT
=================== ======== ============================== ============= ==========

The device allows 31 MULT18X18D per worker (156 / 5). With the two
stub-preparation products the upgraded worker has 39 products, so 8 go to LUT
multipliers: the five products with h3, which needs only 12 bits, W x res,
where a 10-bit weight leaves the chi-square about 8 significant bits, and the
two stub-preparation products. The other 31 fill the device's 156 MULT18X18D.
The loop grows to 14 cycles, because the prediction and the innovation
variance become three-term sums.

The growth per worker is worked out below against the requirements' worker
(5,500 LUTs, 16 EBRs and 20 multipliers, a fifth of the Kalman worker row).
The LUT multipliers use the measured sizes above. The other LUT figures are
estimates.

==================================================== ======== ===== ======
Item                                                 LUTs     EBRs  MULT18
==================================================== ======== ===== ======
Products in MULT18X18D (28 to 31)                                   +3
Five 12 x 18 LUT multipliers (h3 products)           +2,135
One 10 x 18 LUT multiplier (W x res)                 +353
Stub preparation moved to LUTs (12 x 14, 12 x 17)    +750
Adders, shifts and saturation for the third state    +400
Wider state queues in LUTRAM (+72 bits)              +150
1/r table                                                     +1
Total                                                +3,788   +1    +3
One tenth of the worker                              550      1.6   2
==================================================== ======== ===== ======

The upgrade grows a worker by about 69% in LUTs and by 3 multipliers, and both
exceed the requirements' tenth. The EBR growth stays within it. If the state
queues sit in EBR instead of LUTRAM, the 261-bit state needs 8 blocks of 36
bits and the 333-bit state needs 10, so the EBR growth becomes 3 (19%). The
device limit is what governs: the upgraded lane needs about 68,600 LUTs of
83,640 (82%), 155 multipliers of 156 and at most 141 EBRs of 208.

Tables
------

Each ROM image holds one entry per line in hex, after a first comment line
that names its generator. $readmemh accepts the comment in Icarus, Verilator
and Yosys.

=============== ======= ====== =====================================================
File            Entries Bits   Contents
=============== ======= ====== =====================================================
recip.hex       1024    17     RECIP
bend.hex        1024    34     {BP, BS}: BP = asin(x) - x, LSB 2^-22 rad,
                               BS = asin(x)/x - 1, LSB 2^-21, x = (i + 0.5) 2^-11
scatter.hex     64      24     MS, LSB 2^-44 rad^2, bins of 2^-13 cm^-1
disk_phi.hex    128     24     DP, LSB 2^-36 rad^2: 2S, then PS, same bins
phi_var.hex     256     24     PV, LSB 2^-48 rad^2, bins of 0.5 cm (from 16 cm)
z_var.hex       258     24     ZV, LSB 2^-17 cm^2: 2S disk, PS disk, 2S barrel,
                               PS barrel
seed_rphi.hex   1024    60     r-phi seed entries
seed_rz.hex     256     60     r-z seed entries
=============== ======= ====== =====================================================

The reciprocal table is the only one inside the loop. The bend table takes two
DP16KD, the scattering table one, and the seed ROMs six (four and two). The
other variance tables are small enough for distributed ROM. The scattering
table was a distributed ROM too, but in an EBR it saves about 200 LUTs per
worker. The seed ROMs are read once per candidate, so a
single copy can serve every worker if the seed is formed before dispatch.

Precision limit
---------------

An update can shrink a variance by a large factor when a weak seed meets a
precise stub. The worst case is a D3D4 seed whose first walk stub is a barrel
PS stub: the r-z variances fall by 2^11 to 2^12 in one step. The new
covariance is a small difference of 18-bit terms at the scale of the old one,
so it keeps only a few significant bits, and a variance can come out negative
(it is then set to zero and counted). About one track in a thousand is
affected, mostly in tanl and z0. Limiting the r-z seed covariance to standard
deviations of 16 cm in w and 8 cm in z0 removes the negative variances, but it
widens the z0 resolution of the double-precision fit by 3.5% (RMS) and leaves
as many tracks apart, so the seed ROMs are not limited.

Checks
------

The model asserts at run time that both operands of every product fit 18
signed bits, and it counts every saturation and every clamped variance by
plane and site. The resolution study compares the fixed-point track words with
a double-precision fit of the same algorithm on the same digitized stubs, and
its record gives the figures and the saturation counts.
