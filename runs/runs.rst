.. ==========================================================================
.. runs.rst
.. Table of flow, bench and sign-off runs
.. ==========================================================================

==============
Runs
==============

Table 1 lists the runs. Timing is setup at the slow corner with 5% derates,
the 10% macro derate and 33 ps of uncertainty, against ideal clocks before
the clock tree and propagated clocks after it. Area is the placed design
area reported by OpenROAD. A record is named where a run decided something.
Every flow run used 8 threads (``NUM_CORES=8``).

.. table:: Table 1. Runs

   ====  ========  =======  ==============  ========  =========  =========  ========  ======  ==========  ==============================
   Run   Level     Commit   Stage reached   WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC     Area (um2)  Record
   ====  ========  =======  ==============  ========  =========  =========  ========  ======  ==========  ==============================
   P1    ppe_tile  none *   placement       +0.1      0          n/a        n/a       n/a     2,414
   P2    ppe_top   none *   placement       -810.2    -93,611.6  n/a        n/a       n/a     54,185      2026-12-24-top-first-placement
   P3    ppe_top   none *   placement       -14.9     -40.8      n/a        0 (1)     n/a     54,185      2026-12-24-top-first-placement
   S1    ppe_tile  c912b79  synthesis       n/a       n/a        n/a        n/a       n/a     n/a         THREADS 3, 5, 6 (2)
   P5    ppe_top   0f1e76d  placement       +4.1      0          n/a        n/a       n/a     55,972      2026-12-24-top-first-placement
   P6    ppe_tile  0f1e76d  placement       -0.4      -3.9       n/a        n/a       n/a     2,823       2026-12-25-tile-state-response
   C1    ppe_tile  0f1e76d  clock tree      -45.8     -53,990.8  +8.4       n/a       n/a     n/a         2026-12-25-tile-state-response
   G1    ppe_tile  0f1e76d  global route    -69.0     -48,304.7  -37.6      0         n/a     n/a         2026-12-25-tile-state-response
   M1    both      fd82e97  bench, mutants  n/a       n/a        n/a        n/a       n/a     n/a         2026-12-24-bench-mutants
   M2    both      6582a42  bench, mutants  n/a       n/a        n/a        n/a       n/a     n/a         2026-12-24-bench-mutants
   M3    both      dd3037b  bench, mutants  n/a       n/a        n/a        n/a       n/a     n/a         2026-12-24-bench-mutants
   P7    ppe_tile  dd3037b  placement       +67.6     0          n/a        n/a       n/a     n/a         2026-12-25-tile-state-response
   P7    ppe_top   dd3037b  placement       +2.1      0          n/a        n/a       n/a     n/a         2026-12-25-tile-state-response
   P8    ppe_tile  7370e10  placement       +47.6     0          n/a        n/a       n/a     2,811
   P8    ppe_top   7370e10  placement       +5.6      0          n/a        n/a       n/a     55,845
   CI1   both      7370e10  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a
   T1    ppe_top   7370e10  global route    n/a       n/a        n/a        0         n/a     n/a         2026-12-25-top-route-trial
   C2    ppe_tile  e0d51f7  clock tree      +25.2     0          +6.5       n/a       n/a     3,454       2026-12-25-tile-state-response
   G2    ppe_tile  e0d51f7  global route    -64.7     -217.9     -13.6      0         n/a     3,486       2026-12-25-tile-state-response
   G3    ppe_tile  b710acc  global route    -29.7     -46.9      -8.7       0         n/a     3,475       2026-12-25-tile-hold-guard
   M4    both      7035968  bench, mutants  n/a       n/a        n/a        n/a       n/a     n/a         (4)
   L1    ppe_top   ba96312  bench (5)       n/a       n/a        n/a        n/a       n/a     n/a
   P9    ppe_top   7035968  placement       +3.0      0          n/a        n/a       n/a     55,858
   T2    ppe_top   7035968  global route    n/a       n/a        n/a        0         n/a     n/a         (6)
   G4a   ppe_tile  none *   global route    n/a       n/a        n/a        yes       n/a     3,684       2026-12-25-tile-slew-trials
   G4b   ppe_tile  none *   global route    -66.7     -189.1     -10.7      0         n/a     3,485       2026-12-25-tile-slew-trials
   C3    ppe_top   ec4b757  clock tree      -191.2    -7,959.5   -128.2     n/a       n/a     57,554      2026-12-25-top-clock-tree
   R2    ppe_top   2689a39  detailed route  n/a       n/a        n/a        0         2,731   57,554      (12)
   R1    ppe_tile  312d7d0  detailed route  -58.0     -75.4      +2.4       0         0       3,475       2026-12-25-tile-first-route
   S2    ppe_tile  312d7d0  sign-off        -58.0     -75.4      +7.7       n/a       0       3,098 (7)   2026-12-25-tile-first-route
   S3    ppe_tile  05a8c47  sign-off        -58.0     -75.4      +7.7       n/a       0       3,098 (7)   (8)
   K1    ppe_tile  05a8c47  own checks      n/a       n/a        n/a        n/a       n/a     n/a         (9)
   CI2   both      05a8c47  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a         (10)
   K2    both      fc7a67b  own checks      n/a       n/a        n/a        n/a       n/a     n/a         (11)
   E1    ppe_tile  415c77f  ECO, route      +6.1      0          +9.0       n/a       0       3,479       2026-12-25-tile-eco
   S4    ppe_tile  415c77f  sign-off        +6.3      0          +9.0       n/a       0       n/a         (13)
   R3    ppe_top   415c77f  detailed route  -552.3    -405,306   -176.4     0         5       57,554      2026-12-25-top-first-route
   S5    ppe_top   415c77f  sign-off        -552.3    n/a        -169.9     n/a       5       n/a         2026-12-25-top-first-route
   K3    both      415c77f  own checks      n/a       n/a        n/a        n/a       n/a     n/a         2026-12-25-top-first-route
   K4    both      62562b4  own checks      n/a       n/a        n/a        n/a       n/a     n/a         (14)
   P10   ppe_top   none *   placement       +4.1      0          n/a        n/a       n/a     56,099      2026-12-25-top-chain-ports
   C4    ppe_top   none *   clock tree      -14.3     -45.6      -242.6     n/a       n/a     57,695      2026-12-25-top-chain-ports
   G5    ppe_top   none *   global route    -212.5    -95,843.7  +10.0      0         n/a     58,292      2026-12-25-top-chain-ports
   H1    ppe_top   89eda14  global route    n/a       n/a        -3.9       0         n/a     58,423      2026-12-25-top-chain-ports
   CI3   both      c960a27  CI (15)         n/a       n/a        n/a        n/a       n/a     n/a
   R4    ppe_tile  none *   detailed route  -53.3     -71.4      +4.9       0         0       3,475       2026-12-25-tile-route-time
   E2    ppe_tile  none *   ECO, route      +5.4      0          +7.2       n/a       0       3,479       2026-12-25-tile-route-time
   E3    ppe_tile  none *   ECO, route      +3.1      0          +8.5       n/a       0       3,478       2026-12-25-tile-route-time
   I1    ppe_top   none *   IR study        n/a       n/a        n/a        n/a       n/a     n/a         2026-12-25-top-ir-drop
   M5    ppe_top   5841f96  bench, mutants  n/a       n/a        n/a        n/a       n/a     n/a         (16)
   F1    ppe_top   5841f96  mutant proofs   n/a       n/a        n/a        n/a       n/a     n/a         2026-12-24-bench-mutants
   CI4   both      6bfecba  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a         (17)
   P11   ppe_top   none *   placement       +7.6      0          n/a        n/a       n/a     56,212      2026-12-25-top-clock-gates
   C5    ppe_top   none *   clock tree      +0.7      0          +9.5       n/a       n/a     58,249      2026-12-25-top-clock-gates
   P12   ppe_top   none *   placement       +2.6      0          n/a        n/a       n/a     56,199      2026-12-25-top-clock-gates
   C6    ppe_top   none *   clock tree      -15.3     -24.0      +8.9       n/a       n/a     58,247      2026-12-25-top-clock-gates
   G6    ppe_top   none *   global route    -168.7    -20,392.4  -151.1     0         n/a     n/a         2026-12-25-top-clock-gates
   B1    ppe_tile  5c2bcc8  final, views    +11.7     0          +3.7       0         0       3,482       2026-12-25-tile-route-time
   S6    ppe_tile  5c2bcc8  sign-off        +10.9     0          +9.3       n/a       0       n/a         (18)
   S7    ppe_tile  9488da4  sign-off        -4.9      -4.9       n/a        n/a       0       n/a         (19)
   CI5   both      648c821  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a         (20)
   C7    ppe_top   none *   clock tree      n/a       n/a        n/a        n/a       n/a     n/a         2026-12-25-top-clock-gates
   C8    ppe_top   none *   clock tree      n/a       n/a        n/a        n/a       n/a     n/a         2026-12-25-top-clock-gates
   P13   ppe_top   af88932  placement       +0.8      0          n/a        n/a       n/a     56,123      (21)
   T3    ppe_top   none *   tree trial      -427.1    -40,869.4  n/a        n/a       n/a     n/a         2026-12-25-top-clock-gates
   T4    ppe_top   none *   tree trial      n/a       n/a        n/a        n/a       n/a     n/a         2026-12-25-top-clock-gates
   T5    ppe_top   none *   tree trial      n/a       n/a        n/a        n/a       n/a     n/a         2026-12-25-top-clock-gates
   T6    ppe_top   none *   tree trial      -448.6    -82,261.5  n/a        n/a       n/a     n/a         2026-12-25-top-clock-gates
   C9    ppe_top   af88932  clock tree      -28.8     -53.5      +9.9       n/a       n/a     58,151      (21)
   G7    ppe_top   d886879  global route    -238.5    -17,573.3  -59.8      0         n/a     58,771      (21)
   E4    ppe_tile  none *   ECO, final      -193.9    -48,421.5  +2.0       n/a       0       n/a         2026-12-25-tile-clean-eco
   E5    ppe_tile  none *   ECO             n/a       n/a        n/a        n/a       n/a     n/a         2026-12-25-tile-clean-eco
   E6    ppe_tile  none *   ECO, final      +14.4     0          +2.3       n/a       0       3,484       2026-12-25-tile-clean-eco
   E7    ppe_tile  d886879  ECO, final      +10.3     0          +2.2       n/a       0       3,484       2026-12-25-tile-clean-eco
   S8    ppe_tile  d886879  sign-off        +9.0      0          +2.2       n/a       0       n/a         2026-12-25-tile-clean-eco
   S9    ppe_tile  d886879  sign-off        +9.0      0          +2.2       n/a       0       n/a         (22)
   K5    ppe_tile  d886879  own checks      n/a       n/a        n/a        n/a       n/a     n/a         (22)
   R5    ppe_top   d886879  detailed route  n/a       n/a        n/a        n/a       0       58,771      2026-12-25-top-clean-route
   F3    ppe_top   d886879  final (no ECO)  -594.8    -67,244.1  -64.0      n/a       0       58,771      2026-12-25-top-clean-route
   S10   ppe_top   362113b  sign-off, part  -594.8    n/a        -228.9     n/a       0       n/a         (23)
   CI6   both      362113b  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a         (24)
   E8    ppe_top   d886879  ECO             n/a       n/a        n/a        n/a       n/a     n/a         (25)
   E9    ppe_top   d886879  ECO, route      -330.6    -13,198.4  -21.9      n/a       0       n/a         2026-12-25-top-clean-route
   F4    ppe_top   d886879  final           -516.8    -19,695.5  -46.4      n/a       0       58,899      2026-12-25-top-clean-route
   S11   ppe_top   362113b  sign-off        -516.8    n/a        n/a        n/a       n/a     n/a         (26)
   K6    both      362113b  own checks      n/a       n/a        n/a        n/a       n/a     n/a         (26)
   S12   ppe_top   362113b  sign-off, rtl   n/a       n/a        n/a        n/a       n/a     n/a         2026-12-25-top-clean-route
   Q1    ppe_top   e37fda4  slice proof     n/a       n/a        n/a        n/a       n/a     n/a         (27)
   M6    both      e37fda4  bench, mutants  n/a       n/a        n/a        n/a       n/a     n/a         (27)
   F2    ppe_top   e37fda4  mutant proofs   n/a       n/a        n/a        n/a       n/a     n/a         (27)
   CI7   both      e37fda4  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a         (27)
   CI8   both      fab47f8  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a         (28)
   P14   ppe_top   07bd0a1  placement       +5.5      0          n/a        n/a       n/a     56,123      2026-12-25-top-clock-gates
   C10   ppe_top   07bd0a1  clock tree      -11.3     -13.0      +9.1       n/a       n/a     58,230      2026-12-25-top-clock-gates
   G8    ppe_top   07bd0a1  global route    -182.8    -8,972.7   n/a        0         n/a     58,650      2026-12-25-top-clock-gates
   P15   ppe_top   none *   placement       +5.5      0          n/a        n/a       n/a     56,123      2026-12-25-top-clock-gates
   C11   ppe_top   none *   clock tree      +0.1      0          +9.9       n/a       n/a     57,753      2026-12-25-top-clock-gates
   G9    ppe_top   none *   global route    -110.4    -4,365.9   n/a        0         n/a     58,152      2026-12-25-top-clock-gates
   Q2    ppe_top   c7e298f  scan shift      n/a       n/a        n/a        n/a       n/a     n/a         (29)
   C12   ppe_top   none *   clock tree      -1.4      -1.4       -54.6      n/a       n/a     57,687      2026-12-26-top-clock-skew
   G10   ppe_top   none *   global route    -144.4    n/a        n/a        n/a       n/a     n/a         2026-12-26-top-clock-skew
   C13   ppe_top   none *   clock tree      -2.2      -2.2       +9.9       n/a       n/a     57,672      2026-12-26-top-clock-skew
   G11   ppe_top   none *   global route    -191.7    -13,109.6  -107.0     0         n/a     58,354      2026-12-26-top-clock-skew
   C14   ppe_top   none *   clock tree      -3.9      -3.9       +8.0       n/a       n/a     57,680      2026-12-26-top-clock-skew
   R6    ppe_top   none *   detailed route  -472.9    n/a        n/a        n/a       1       n/a         2026-12-26-top-clock-skew
   CI9   both      c3085e1  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a         (30)
   C15   ppe_top   c3085e1  clock tree      +0.3      0          +9.8       n/a       n/a     57,652      2026-12-26-top-clock-skew
   G12   ppe_top   none *   global route    -111.2    -2,266.3   -7.3       0         n/a     58,271      2026-12-26-top-clock-skew
   CI10  both      4655c6e  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a         (31)
   C16   ppe_top   none *   clock tree      -1.7      -1.7       +8.5       n/a       n/a     57,641      2026-12-26-top-clock-skew
   G13   ppe_top   05b496a  global route    -105.1    -5,689.9   -34.0      0         n/a     58,235      2026-12-26-top-clock-skew
   R7    ppe_top   none *   detailed route  -359.9    -45,873.0  -12.9      n/a       1       n/a         2026-12-26-top-clock-skew
   E10   ppe_top   none *   ECO             -234.2    n/a        -6.8       n/a       1       n/a         2026-12-26-top-clock-skew
   F5    ppe_top   none *   final           -162.3    -15,391.3  -26.6      n/a       1       58,338      2026-12-26-top-clock-skew
   K7    ppe_top   05b496a  flat timing     -162.3    -16,192.8  -140.7     n/a       n/a     n/a         (32)
   CI11  both      05b496a  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a         (31)
   S14   ppe_top   bc8bec7  sign-off, part  -162.3    -15,390    -26.6      n/a       n/a     n/a         (33)
   R8    ppe_top   05b496a  detailed route  -293.2    -38,790.4  -48.6      n/a       1       n/a         2026-12-26-top-state-arbiter
   E11   ppe_top   05b496a  ECO (round 1)   -294.6    n/a        n/a        n/a       0       n/a         2026-12-26-top-state-arbiter
   Q3    ppe_top   d740474  arbiter proof   n/a       n/a        n/a        n/a       n/a     n/a         (34)
   M7    ppe_top   d740474  bench, mutants  n/a       n/a        n/a        n/a       n/a     n/a         (34)
   CI13  both      d740474  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a         (35)
   P16   ppe_top   none *   placement       +2.6      0          n/a        n/a       n/a     56,137      2026-12-26-top-state-arbiter
   C17   ppe_top   none *   clock tree      -3.8      -3.8       +9.8       n/a       n/a     57,665      2026-12-26-top-state-arbiter
   G14   ppe_top   none *   global route    -523.3    -184,172   -231.4     0         n/a     n/a         2026-12-26-top-state-arbiter
   C18   ppe_top   ec011af  clock tree      -39.3     -43.8      +9.8       n/a       n/a     57,659      2026-12-26-top-state-arbiter
   G15   ppe_top   ec011af  global route    -345.4    -192,425   -303.7     0         n/a     n/a         2026-12-26-top-state-arbiter
   P17   ppe_top   0d218bf  placement       -103.4    -2,584.8   n/a        n/a       n/a     56,275      2026-12-26-top-state-arbiter
   C19   ppe_top   0d218bf  clock tree      -133.5    -40,672.9  +1.5       n/a       n/a     57,831      2026-12-26-top-state-arbiter
   G16   ppe_top   0d218bf  global route    -312.6    -158,223   -94.3      0         n/a     58,310      2026-12-26-top-state-arbiter
   CI14  both      05893dd  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a         (36)
   P18   ppe_top   3355e23  placement       +4.5      0          n/a        n/a       n/a     56,133      2026-12-26-top-dispatcher-anchor
   C20   ppe_top   3355e23  clock tree      -5.2      -5.2       +9.3       n/a       n/a     57,678      2026-12-26-top-dispatcher-anchor
   G17   ppe_top   3355e23  global route    -170.0    -1,188.1   -179.6     0         n/a     58,579      2026-12-26-top-dispatcher-anchor
   CI15  both      3355e23  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a         (37)
   B2    ppe_tile  3355e23  sign-off        +9.0      n/a        +2.2       n/a       0       n/a         (38)
   R9    ppe_top   3355e23  detailed route  -819.1    -51,668.6  -215.2     n/a       0       n/a         2026-12-26-top-dispatcher-anchor
   E12   ppe_top   3355e23  ECO (round 1)   -53.3     -398.4     n/a        n/a       0       n/a         2026-12-26-top-dispatcher-anchor
   F6    ppe_top   3355e23  final           -194.2    -4,219.2   -102.8     n/a       0       58,660      2026-12-26-top-dispatcher-anchor
   S15   ppe_tile  3355e23  sign-off        +9.0      n/a        +2.2       n/a       0       n/a         (39)
   S16   ppe_top   3355e23  sign-off        -194.2    -3,343     -102.8     n/a       0       n/a         (39)
   P19   ppe_top   e32621c  placement       +4.5      0          n/a        n/a       n/a     56,143      2026-12-26-top-dispatcher-anchor
   C21   ppe_top   e32621c  clock tree      -9.3      -9.3       +9.4       n/a       n/a     57,669      2026-12-26-top-dispatcher-anchor
   G18   ppe_top   e32621c  global route    -25.3     -380.6     n/a        0         n/a     58,305      2026-12-26-top-dispatcher-anchor
   K8    ppe_top   3355e23  flat timing     -216.5    -19,445.3  -103.3     n/a       n/a     n/a         (40)
   CI16  both      e32621c  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a         (40)
   K9    both      3355e23  own power, IR   n/a       n/a        n/a        n/a       n/a     n/a         (41)
   I2    ppe_top   e32621c  clock study     n/a       n/a        n/a        n/a       n/a     n/a         2026-12-26-top-spine-balance
   I3    ppe_top   e32621c  hold trial      n/a       n/a        -134.9     n/a       n/a     n/a         2026-12-26-top-spine-balance
   I4    ppe_top   3355e23  ECO trial       n/a       n/a        n/a        n/a       n/a     n/a         2026-12-26-top-spine-balance
   I5    ppe_tile  3355e23  slew study      n/a       n/a        n/a        n/a       n/a     n/a         2026-12-26-top-spine-balance
   G19   ppe_top   none *   global route    -187.7    n/a        n/a        n/a       n/a     n/a         2026-12-26-top-spine-balance
   CI17  both      b8a9280  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a         (42)
   G20   ppe_top   1723179  global route    -241.2    -12,536.7  -79.0      0         n/a     58,861      2026-12-26-top-spine-balance
   I6    ppe_top   0ed9a31  setup study     -474.7    -58,883.4  n/a        n/a       n/a     n/a         2026-12-26-top-spine-balance
   C22   ppe_top   none *   clock tree      -14.2     -14.2      +9.4       n/a       n/a     57,814      2026-12-26-top-spine-balance
   G21   ppe_top   none *   global route    n/a       n/a        n/a        7         n/a     n/a         2026-12-26-top-spine-balance
   P20   ppe_top   4edc23a  placement       +3.0      0          n/a        n/a       n/a     56,070      2026-12-26-top-spine-balance
   C23   ppe_top   4edc23a  clock tree      -13.2     -13.2      +8.5       n/a       n/a     57,619      2026-12-26-top-spine-balance
   G22   ppe_top   4edc23a  global route    -68.7     -3,040.9   +3.8       0         n/a     58,223      2026-12-26-top-spine-balance
   I7    ppe_top   4edc23a  hold trial      -117.3    -3,410.8   -53.4      n/a       n/a     n/a         2026-12-26-top-spine-balance
   I8    ppe_top   3cf7f67  hold trial      -117.3    -3,957.3   +10.1      n/a       n/a     n/a         2026-12-26-top-spine-balance
   R10   ppe_top   1723179  detailed route  -520.7    n/a        -37.2      n/a       0       n/a         2026-12-26-top-spine-balance
   E13   ppe_top   1723179  ECO (stopped)   n/a       n/a        n/a        n/a       n/a     n/a         2026-12-26-top-spine-balance
   CI18  both      3cf7f67  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a         (43)
   G24   ppe_top   b7f36f4  GRT (stopped)   n/a       n/a        n/a        n/a       n/a     n/a         2026-12-27-top-corner-tracking
   E14   ppe_top   b7f36f4  ECO trial       +5.1      n/a        -49.9      83        n/a     n/a         2026-12-27-top-corner-tracking
   S17   ppe_tile  b7f36f4  sign-off        +9.0      n/a        +2.2       n/a       0       n/a         (44)
   P21   ppe_top   b7f36f4  placement       +3.0      0          n/a        n/a       n/a     56,070      (44)
   C24   ppe_top   b7f36f4  clock tree      -13.2     -13.2      +8.5       n/a       n/a     57,619      (44)
   G25   ppe_top   b7f36f4  global route    -496.5    -14,336.9  -75.9      0         n/a     58,169      2026-12-27-top-corner-tracking
   B3    both      b7f36f4  make (stopped)  n/a       n/a        n/a        n/a       n/a     n/a         2026-12-27-top-corner-tracking
   I9    ppe_top   4edc23a  clock study     n/a       n/a        -53.4      n/a       n/a     n/a         2026-12-27-top-corner-tracking
   CI19  both      934870c  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a         (44)
   C25   ppe_top   5c9cf20  clock tree      +3.2      0          +9.2       n/a       n/a     57,627      2026-12-27-top-corner-tracking
   G26   ppe_top   5c9cf20  global route    -44.2     -975.2     -24.6      0         n/a     58,204      2026-12-27-top-corner-tracking
   I10   ppe_top   5c9cf20  clock study     n/a       n/a        n/a        n/a       n/a     n/a         2026-12-27-top-corner-tracking
   R11   ppe_top   5c9cf20  detailed route  -70.4     -3,059.5   -4.6       n/a       0       n/a         2026-12-27-top-corner-tracking
   E15   ppe_top   5c9cf20  ECO             -28.8     n/a        +5.0       0         0       n/a         2026-12-27-top-corner-tracking
   F7    ppe_top   5c9cf20  final           -85.4     -1,516.1   -33.1      n/a       0       n/a         2026-12-27-top-corner-tracking
   I11   ppe_top   5c9cf20  gate study      -46.8     n/a        n/a        n/a       n/a     n/a         2026-12-27-top-corner-tracking
   S18   ppe_top   5c9cf20  sign-off        -85.4     n/a        -43.6      n/a       0       n/a         2026-12-27-top-corner-tracking
   K10   both      5c9cf20  own checks      -105.3    n/a        -43.6      n/a       n/a     n/a         2026-12-27-top-corner-tracking
   B4    both      21efd87  make (stopped)  n/a       n/a        n/a        n/a       n/a     n/a         (45)
   S19   ppe_tile  21efd87  sign-off        +11.0     n/a        +2.3       n/a       0       n/a         2026-12-27-top-egress-registers
   E16   ppe_top   21efd87  ECO (killed)    -29.4     n/a        +5.2       0         n/a     n/a         2026-12-27-top-egress-registers
   I12   ppe_top   5c9cf20  slew study      n/a       n/a        n/a        n/a       n/a     n/a         2026-12-27-top-egress-registers
   E17   ppe_top   21efd87  ECO trial       -28.8     n/a        n/a        n/a       0       n/a         2026-12-27-top-egress-registers
   F9    ppe_top   21efd87  final (trial)   -120.7    -4,394.9   -336.5     n/a       0       n/a         2026-12-27-top-egress-registers
   P22   ppe_top   453aaf3  placement       +0.5      0          n/a        n/a       n/a     56,002      2026-12-27-top-egress-registers
   C26   ppe_top   453aaf3  clock tree      +2.6      0          +8.5       n/a       n/a     57,542      2026-12-27-top-egress-registers
   G27   ppe_top   453aaf3  global route    +0.1      0          -16.2      0         n/a     57,942      2026-12-27-top-egress-registers
   P23   ppe_top   9b544bc  placement       +4.4      0          n/a        n/a       n/a     55,991      2026-12-27-top-egress-registers
   C27   ppe_top   9b544bc  clock tree      -2.9      -2.9       +9.4       n/a       n/a     57,491      2026-12-27-top-egress-registers
   G28   ppe_top   9b544bc  global route    +0.3      0          -10.7      0         n/a     57,898      2026-12-27-top-egress-registers
   E18   ppe_tile  3bd513d  ECO trial       +15.2     n/a        +2.7       n/a       0       n/a         2026-12-27-top-egress-registers
   F10   ppe_tile  3bd513d  final (trial)   +10.7     0          +4.0       n/a       0       n/a         2026-12-27-top-egress-registers
   S20   ppe_tile  3bd513d  sign-off        +9.9      n/a        +8.5       n/a       0       n/a         2026-12-27-top-egress-registers
   CI20  both      3bd513d  CI (3)          n/a       n/a        n/a        n/a       n/a     n/a         (45)
   R12   ppe_top   3bd513d  detailed route  -85.0     -832.5     -9.3       n/a       0       n/a         2026-12-27-top-egress-registers
   I13   ppe_top   3bd513d  gate study      -83.9     n/a        n/a        n/a       n/a     n/a         2026-12-27-top-egress-registers
   E19   ppe_top   3bd513d  ECO             -27.4     n/a        +5.0       0         0       n/a         2026-12-27-top-egress-registers
   F11   ppe_top   3bd513d  final           -105.4    -2,376.4   -46.9      n/a       0       57,972      2026-12-27-top-egress-registers
   I14   ppe_top   3bd513d  clock study     n/a       n/a        -42.2      n/a       n/a     n/a         2026-12-27-top-egress-registers
   S21   ppe_top   3bd513d  sign-off        -105.4    n/a        -46.9      n/a       0       n/a         2026-12-27-top-egress-registers
   K11   both      3bd513d  own checks      -97.8     n/a        -42.2      n/a       n/a     n/a         2026-12-27-top-egress-registers
   ====  ========  =======  ==============  ========  =========  =========  ========  ======  ==========  ==============================

\* Run on RTL and flow scripts that were not yet committed (the units landed
in 19b4556 to 44b6793 and the flow in 0ef129f). The figures were read from
the stage logs. P5 to G1 ran on the working tree that became commit
0f1e76d. P10 to G5 ran on the working tree that became commit c960a27,
with 3 threads, E1 with 6 and H1 with 4. H1 ran flow/hold.tcl as
committed in 89eda14. R4 to E3 ran with 6 threads on the working tree that
became commit 289cc99 (route stage with extraction after it, ECO of the
changed nets only, since replaced by a full route in 5c2bcc8). I1 was an
analysis on copies of the top's final database with 1 to 3 threads. P11 to
G6 ran on working trees that became commits 9b0ca90 to d1dfcb8, P11 and C5
with the earlier tile abstract and grid, and C5 with the lite_clk gate fix
of d1dfcb8. B1 built the tile in a clean folder with make and 6 threads, and
S6 signed it off with 4 jobs.
P5 to P8 were placed with the scan flops
stitched.

(1) A trial global route of the placed top, outside the flow's stages.

(2) Cell counts 11,683, 16,902 and 18,456 against 13,999 at THREADS 4
(P6's synthesis). The choice is recorded in the specification, section 1.2.

(3) ``.ci/run`` in a fresh clone with an empty ``HOME``: bench and mutants,
the tile's flow through placement, both early sign-off runs and the
floorplan and scan check all passed in 11 minutes 27 seconds.

(4) Design, bench, mutants and coverage after the egress frame controls
were given a reset: all passed, lines 99.6% and branches 99.1%, survivor
111 remains.
(5) ``scripts/completion_loop.sh``: 1,402 uncontended releases in 11 runs,
every one 8 cycles (limit 8).
(6) Route trial of P9 with the bus-strip guidance: no overflow on any
layer (M5 25.2%, M7 14.6% of capacity), and no map cell over capacity in
the strip (doc/images/ppe_top_congestion.png).

R1 was routed from G3's database; its final stage, GDS and views ran on
commit 312d7d0, with the ECO stage left out.
(7) Sign-off's cell area; the OpenROAD design area of the same database
is 3,475 um2. DRC is the count of router markers; the kit's deck passed.

(8) The same database with test_mode's allow row, run with ``--record``,
which wrote runs/signoff.csv: structure passed, and slack, clocks and
electrical failed as in S2. With signoff/pending in place the three are
open (``--only slack,clocks,electrical,structure``: SIGNOFF PARTIAL, open
slack, clocks, electrical).

(9) The project's own checks on the routed tile (R1): scan shift through
the chain of 4,022 flops, the four-state reset simulation (4 control
outputs known for 64 cycles), clock trees in func and shift at the slow
and fast corners (slow: register latency 244.8 to 310.6 ps, skew 65.7 ps;
fast: 122.3 to 169.0 ps, skew 46.7 ps), SLVT 0.4% and the floorplan
figures all passed. ``ir_drop.tcl`` failed to run, because the power of
the final netlist had not been computed (no routed top for the gate-level
workload).

(10) As CI1, with coverage and the completion-loop script added: passed in
12 minutes 6 seconds.

(11) The power and reset checks on the routed tile under the top's clock
tree database (C3), with the clock-gate models extended to the ICGx4 tile
gates: idle 12.2% and quarter load
33.8% of full load (5.264 and 14.621 of 43.320 mW; limits 15% and 40%), no
SRAM enable on an idle tile or in the idle window, IR drop 0.33% (tile)
and 0.68% (top) of 0.7 V, estimates. The top's reset simulation failed on
lite_phase alone; m_axis_tlast is now known after reset. The idle ratio
rose from 1.7% on the placed top, because the top's own clock tree runs
in idle.

(12) Detailed route of the top from C3's database after a global route
without repair (a script outside the flow, because the global-route
stage's repair was stopped at -368 ps after 30 minutes; that unrepaired
global route read -784.4 ps setup, TNS -451,677 ps, hold -160.7 ps). The
router left 30,969 markers after iteration 0 (39 minutes) and 2,731 after
iteration 1 (62 minutes), with a peak of 31 GB, and stopped with the
session. Run R3 repeated it to the end.

(13) ``signoff run signoff/ppe_tile.toml`` in full, func and shift, on
E1's final database, 4 jobs, 17 minutes: ``SIGNOFF PASS ppe_tile`` with 28
checks passed. Setup +6.3 ps and hold +9.0 ps (FF), clock-pin slew 36.6 ps
at TT (limit 60). The run before it (same database, with ``--record``)
failed only on the four tile rows of signoff/pending, under which nothing
failed any more, and they were removed.

(14) The power-ratio script on a bad input: every tile clock gate and
code store enable tied high. It failed with idle at 22.6% and quarter load
at 41.6% of full load (record 2026-12-25-top-first-route, section 4).

(15) ``.ci/run`` in a fresh clone with an empty ``HOME``, now with the
tile's mutants: every step passed in 15 minutes 30 seconds.

(16) ``signoff run signoff/ppe_top.toml --only bench,coverage,mutants``
with 3 jobs on the RTL of commit 5841f96 (divider held during the core
reset): bench 15 of 15, lines 99.64% and branches 99.06%, mutants pass with
survivors 111 and 26 listed, both proven equivalent in run F1.

(17) ``.ci/run`` in a fresh clone with an empty ``HOME``: every step
passed in 14 minutes.

(18) ``signoff run signoff/ppe_tile.toml`` in full on B1's final database,
4 jobs, with ``--record``: ``SIGNOFF FAIL ppe_tile``, 27 checks
passed and electrical failed alone (22 pins over the 320 ps slew limit at
SS, worst ``u_regfile.registers[406]$_DFF_P_/SI`` at 367 ps, on the scan
enable and behind hold cells). The ECO stage then keeps a slew margin
(commit 9488da4).

(19) The ECO, final, GDS and views of B1 run again on commit 9488da4 by
stage commands, then ``signoff run signoff/ppe_tile.toml`` in full with 6
jobs and ``--record``: ``SIGNOFF FAIL ppe_tile``, 26 checks passed, slack
failed on one endpoint (-4.9 ps at SS, ``code_we`` to the clock gate
``_23372_``) and electrical on 16 scan-enable pins (up to 354 ps). A
further trial with a wire-length limit of 40 um in the ECO's repair
inserted 541 buffers and stopped in the ECO's global route with GRT-0232,
and was taken back (commit 60b7dc4). runs/signoff.csv holds S7's figures.

(20) ``.ci/run`` in a fresh clone with an empty ``HOME``: every step
passed in 12 minutes.

(21) The top built again from synthesis in the clean build folder
(``build/clean``, 6 threads, stage by stage), with the tile of B1: P13 in
16 minutes, C9 in 15 minutes with the tree script of af88932, G7 in 53
minutes with the global-route stage of d886879. C9's hold is that of the
fast-corner session and G7's that of the fast-corner session after global
route; C7, C8 and T3 to T6 were trials of the clock tree on P12's and
P13's placements, with 2 to 4 threads, and T3 to T6 stopped after the
tree and its balance, before any repair.

(22) E7's database in the clean build folder, ``signoff run
signoff/ppe_tile.toml`` in full with 4 jobs and ``--record``: ``SIGNOFF
PASS ppe_tile``, 28 checks passed. K5: ``make check-scan-tile
check-reset-tile`` on the same database, both passed. E4 to E7 ran with 4
threads on copies of B1's route; E7 ran on the working tree that became
commit d886879, which differs from it in comments.

(23) ``signoff run signoff/ppe_top.toml`` with 3 jobs on F3's database,
without the bench, coverage, mutants, gate-level and DRC checks (they
shared the memory with the ECO stage): rtl, lvs, macros and routing passed
and asked for their pending rows to be removed; crossings failed on the
scan data inputs (since listed) and levels on the place of the tile's
report (since named); slack, clocks, electrical and ir failed. Hold is the
worst of both modes (shift, SS, ``s_axil_araddr[13]``). It ran on the
configuration of the working tree that became commit 362113b.

(24) ``.ci/run`` in a fresh clone with an empty ``HOME``, 4 threads: every
step passed in 11 minutes 29 seconds.

(25) Killed by the kernel for memory in its detailed route (26.7 GB), while
S10 ran beside it. E9 repeated it alone.

(26) S11: ``signoff run signoff/ppe_top.toml`` in full with 5 jobs on F4's
database. K6: ``make -k checks`` on F4 and the tile of E7, beside S11, and
``scripts/ir_drop.tcl`` by hand, because make skips it after a failed
power-ratio check. The results are in record 2026-12-25-top-clean-route.

(27) On the register slice of commit e37fda4, in a separate working copy:
Q1 is ``make prove-slice`` (widths 3 and 1 proved, the broken copy
refuted, 1 s); M6 is ``signoff run`` with ``--only
lock,design,bench,mutants,coverage`` at the top and ``--only
lock,design,bench,mutants`` at the tile, 3 jobs, all passed (lines
99.64%, branches 99.06%, survivors the two earlier ones); F2 is ``make
prove-mutants`` (both proofs passed in 21 s, and each failed on its bad
copy); CI7 is ``.ci/run`` in a fresh clone, passed in 12 minutes 15
seconds. The top has not been built on this RTL.

(28) ``.ci/run`` in a fresh clone with an empty ``HOME``, 6 threads: every
step passed in 11 minutes 25 seconds.

(29) ``scripts/scan_shift.sh ppe_top`` on the clean top's final database
(F4) with every functional input random during shift: passed, 9 chains,
41,610 flops. A copy whose ``scan_en`` followed a random input failed 9 of
9 chains.

(30) Failed in the top's early sign-off run (``sdc`` and ``exceptions``):
the shift-mode exception of commit c7e298f matched no cell of the
synthesized netlist. It was withdrawn in commit 4655c6e (record
2026-12-26-top-clock-skew, section 7).

(31) ``.ci/run`` in a fresh clone with an empty ``HOME``: every step
passed, in 13 minutes 46 seconds with 4 threads (CI10) and in 13 minutes
12 seconds with 2 (CI11).

(33) ``signoff run signoff/ppe_top.toml --only
slack,clocks,electrical,ir,routing`` with 8 jobs on F5, with the clean
tile's report: slack open (setup -162.3 ps at SS on 408 endpoints, hold
-26.6 ps at FF on 40, shift hold -205.8 ps at SS at the AXI4-Lite
inputs), electrical open (2 pins over the slew limit, none over
capacitance), IR passes on the values (VSS 0.99%, VDD 0.84%) and asks for
the pending row's removal, clocks open (port-register skew 77.7 ps,
2 clock pins at 104.7 ps at TT), routing fails on the router's one Metal
Spacing marker on M4 at tile 5's west edge. A run with ``--only`` is no
sign-off. CI12, ``.ci/run`` on commit 00e7daf in a fresh clone with 4
threads, passed in 11 minutes 9 seconds.

(34) ``make prove-arbiter``: the state bank arbiter equals its earlier
form at its ports for 9 and 3 ports, and a copy with the hold select
inverted is refuted in one step. A copy of ppe_state whose SRAM write-back
register drops host writes fails the new assertion in all 12 bench runs.
``signoff run signoff/ppe_top.toml --only lock,design,bench,mutants`` on
the RTL of commit d740474, 1 job: all four pass, survivor 111 as before.

(35) ``.ci/run`` on commit d740474 in a fresh clone with an empty ``HOME``
and 4 threads: passed in 11 minutes 26 seconds. The top's coverage on the
new RTL: lines 99.65%, branches 99.07%, 569 cycles per 100 packets.

(36) ``.ci/run`` on commit 05893dd in a fresh clone with an empty ``HOME``
and 4 threads: passed in 11 minutes 52 seconds.

(37) ``.ci/run`` on commit 3355e23 in a fresh clone with an empty ``HOME``
and 4 threads: passed in 11 minutes 12 seconds.

(38) A fresh clone of commit 3355e23 with 4 threads: ``make ppe_tile-gds
ppe_tile-views NUM_CORES=4`` took 46 minutes 33 seconds from synthesis to
the hand-off views, and ``signoff run signoff/ppe_tile.toml -j 4`` on that
build 12 minutes 9 seconds: ``SIGNOFF PASS ppe_tile`` (28 passed; lock,
frozen, antenna, rebuilt, levels and faults not applicable), setup +9.0 ps
and hold +2.2 ps, 14,095 cells from synthesis. The anchoring step of flow/place.tcl is off
at the tile, whose settings name no anchored registers.

(39) ``signoff run`` in the clone of R9 to F6 (commit 3355e23), whose
``build/ppe_tile`` is the clean tile of runs B1 and E7. S15, 2 jobs, 22
minutes 47 seconds: ``SIGNOFF PASS ppe_tile``, the same figures as S9 and
B2. S16 on F6, 8 jobs, 54 minutes 14 seconds: ``SIGNOFF OPEN ppe_top``,
25 checks pass, among them LVS, DRC, routing, macros, rtl, IR, power,
crossings and levels; slack, clocks, electrical and record are open (the
pending rows). Setup at SS -194.2 ps on 75 endpoints (TNS -3,343 ps),
hold at FF -102.8 ps on 78 endpoints, 11 pins over the slew limit at SS
(681.7 ps at worst), port-register skew 56.2 ps against 55.6 ps at 6 of
314 registers, clock-pin slew 71.0 ps at TT at 12 of 9,468 pins. The
clone has no ``../shared/lock``, so the lock check read N/A there.

(40) K8: ``make check-flat-timing`` in the clone of F6 (7 minutes 52
seconds): func SS setup -216.5 ps on 338 endpoints, func FF hold -103.3
ps on 87 endpoints, shift FF hold -103.3 ps on 73 endpoints, shift SS
passes. Its worst setup path (``column_disp_header[177]`` into tile 7's
``disp_header_q[177]``) is not among sign-off's 15 worst paths of S16,
whose last reads -194.2 ps or better, so flat and hierarchical timing
differ on it by more than 20 ps; the cause is not yet found. CI16:
``.ci/run`` on commit e32621c in a fresh clone with an empty ``HOME`` and
4 threads, passed in 11 minutes 16 seconds.

(41) K9: ``make check-ir-drop`` (which runs the SRAM-enable and power-ratio
checks first) in the clone of F6 with the clean tile, 25 minutes 41
seconds: no SRAM enable on an idle tile or in the idle window; idle 12.5%
and quarter load 33.8% of full load (5.200 and 14.119 of 41.716 mW; the
top's own 4.924 mW of the idle figure); static IR estimate tile VDD 0.293%
and VSS 0.296% (share 0.6%), top VDD 0.846% and VSS 1.259% (share 1.8%).
All pass. K6's idle 15.6% was measured with clock gates of at most 15
sinks, which ``clock_gate_max_sinks`` 40 replaced. K6's VSS 15.7% was on
an earlier build of the top, with an earlier grid; which change removed
it was not traced.

(42) ``.ci/run`` on commit b8a9280 in a fresh clone with an empty ``HOME``
and 4 threads, passed in 14 minutes 33 seconds. I2 to I5 were sessions
outside the flow on copies of G18's global route stage database (I2, I3),
of R9 (I4, with 8 threads) and of the clean tile's final database (I5),
with 2 to 4 threads; I2 also read G17's database and F6's extraction. G19
ran C21's tree with the global route stage of commit 1723179 before its
lead setting (balance to no lead) and the tile views of E7, 8 threads; it
was stopped in its setup repair. G20 ran C21's tree with
the tile views of commit d7a9f08 (whose budget C21's tree stage had not
seen), 8 threads; its hold is the fast-corner session's, and its setup
and TNS the stage's own report, under the constraints before commit
0ed9a31. I6 read G20's and G22's databases after their fast-corner sessions
under the constraints of 0ed9a31. G22's setup and TNS are the stage's own
report before its fast-corner session, its hold that session's. I7
repaired hold on G22's database before its fast-corner session in a
session of both corners, outside the flow, with 3 threads, and I8 ran
``flow/hold.tcl`` of commit 3cf7f67 on I7's result with 4 threads; I8's
hold is that of the paths between the clocks, and its setup was read
afterwards at SS. R10 routed G20 with 8 threads; its setup and hold are
those that the ECO stage read on its extraction, under the constraints of
0ed9a31. C22 and G21 ran a trial of ``flow/cts.tcl`` (spine buffers at
x = 45 um) from P19's placement with 4 threads; G21 stopped with
GRT-0116. P20 to G22 ran with 6 threads from P17's synthesis, floorplan
and grid, with the anchor fill of commit 4edc23a and the constraints of
0ed9a31.

(43) ``.ci/run`` on commit 3cf7f67 in a fresh clone with an empty ``HOME``
and 4 threads, passed in 16 minutes 7 seconds.

(44) B3: ``make signoff NUM_CORES=8`` in a fresh clone of commit b7f36f4;
before the top's global route stage the clone took
``flow/global_route.tcl`` of commit 18fef47 and ``flow/eco.tcl`` and
``flow/settings/ppe_top.tcl`` of commit 934870c (G25 ran with them), and B3 was
stopped at the end of that stage (record). S17 is its tile sign-off with
4 jobs, P21 and C24 its top's placement and tree. G24, C25 and G26 ran
with 6 threads in a working copy on P20's placement with the tile views
of commit d7a9f08's build, G24 on C23's tree; R11, E15 and F7 followed
there with 8 threads (E15's WNS and hold are its repair's own on R11's
extraction, before its reroute), and I11 read G26's database with 2
threads; S18 (8 jobs) and K10 ran there on F7, K10's WNS and hold
being flat timing's; E14 ran the ECO's first
round on R10's database with 4 threads and stopped before the detailed
route (its WNS and hold are the repair's own on R10's extraction, its
overflow that of the fresh global route). I9 and I10 read I7's and G26's
databases with 2 threads. CI19: ``.ci/run`` on commit 934870c in a fresh
clone with an empty ``HOME`` and 4 threads, passed in 18 minutes 10
seconds.

(45) B4: ``make signoff NUM_CORES=8`` in a fresh clone of commit
21efd87, started at 06:59:43 beside the trials below. The tile's views
were written at 07:48:07 (48.4 minutes), and its sign-off S19 (4 jobs,
19 minutes) read ``SIGNOFF FAIL ppe_tile`` on electrical: 6 pins over the
320 ps slew limit at SS, up to 332.4 ps (8 at FF, up to 342.6 ps), on the
scan enable's net233 after the ECO's reroute (record, section 5). The
top's placement ended at 08:11:55 and its tree at 08:28:06; B4 was
stopped in the top's global route stage at 09:14:44, when its setup
repair stood at -71.1 ps, to give the memory of a top route to the route
of G28 (record, section 6). E16 ran with 6 threads on E15's database in
the working copy of F7 and was killed by the kernel for memory in its
detailed route; its WNS and hold are its repair's own on E15's
extraction, its overflow that of its fresh global route. I12 read F7 with
2 threads. E17 and F9 ran with 4 threads on R11's database with
``eco_global_route incremental`` (E17's WNS is its repair's own on R11's
extraction). P22 to G27 ran with 4 threads on the working tree of commit
813a163 with the change of commit 453aaf3, P23 to G28 with 4 threads on
the working tree of commit 21efd87 with the changes of commits 453aaf3 to
9b544bc, both from P20's synthesis, floorplan and supply grid with the
views of the clean tile (commit d7a9f08's build); G27's and G28's hold is
the two-corner session's, before the fast-corner session (+10.6 and +10.1
ps after it). E18, F10 and S20 ran in a clone of commit 21efd87 with the
change of commit 3bd513d on B4's routed tile: the ECO and final with 4
threads, the views with 4 and the sign-off with 4 jobs (E18's WNS and
hold are its repair's own on the route's extraction). CI20: ``.ci/run``
on commit 3bd513d in a fresh clone with an empty ``HOME`` and 4 threads,
passed in 21 minutes 3 seconds beside the runs above. R12, E19 (the ECO's
first round only) and F11 ran with 8 threads in the working copy of G28
with the ECO of commit 3bd513d; E19's WNS and hold are its repair's own on
R12's extraction. I13 and I14 read R12's and F11's databases with 2
threads, I13 at SS and I14 at FF. S21 (8 jobs) and K11 ran in the same
working copy on F11 with the clean tile's sign-off report, K11's WNS and
hold being flat timing's.

(32) ``scripts/flat_sta.tcl`` in both modes at both corners on F5 with the
clean tile (B1, E7). Setup is func at the slow corner, hold the worst of
func (-29.1 ps) and shift (-140.7 ps) at the fast corner; shift at the
slow corner passes.

R8 and E11 (8 threads) ran in a clone outside the checkout on G13's
database, E11 as the ECO stage's first round; E11's figure is the ECO
repair's own on R8's extraction, before its reroute. P16 to G15 ran in a
clone with 6 threads (C18 and G15 with 8) on the working tree that became
commits d740474 and ec011af (the RTL differed from d740474 in one comment);
C17 and G14 with the first form of the balance fix, which put its buffers
beside the shared driver. G14's and G15's hold is the two-corner session's
before the fast-corner session, which was stopped. P17 to C19 ran with
8 threads in a clone of commit ec011af with the floorplan change of commit
0d218bf. G16's hold is the two-corner session's, before the fast-corner
session. P18 to G17 ran with 8 threads in a clone of commit 3355e23
from P17's synthesis, floorplan and supply grid, whose inputs are the same
at both commits; G17's hold is the fast-corner session's, read after its
incremental route. R9 to F6 ran in the same clone with 8 threads, E12 as
the ECO stage's first round only (its second round was not run, to leave
time for sign-off), R9's figures read on its extraction in a session of
the slow corner (setup) and of both corners (hold). P19 to G18 ran with
6 threads in a clone of commit e32621c from the same synthesis,
floorplan and supply grid; G18's figures are the global route stage's own,
before its fast-corner session.

C12 to C16 and G10 to G12 ran in clones outside the checkout from P15's
placement: C12 with 8 threads (G10 with 8), C13 with 6 (G11 and R6 with
8), C14 with 6, C15 with 2 (G12 with 6), C16 with 4. C12 to C14 ran on
working trees of the changes that became commit c3085e1, with the earlier
ways of clocking the memories (record, section 1), G12 with a second
setup pass at global route that was dropped before that commit, and C16
with the divided-clock tap of section 6. G13 ran C16's tree with the
committed global route stage, 6 threads. R7, E10 and F5 (8 threads) ran
on G12, E10 as the ECO stage's first round. G10 stopped with GRT-0228 and has
no TNS or area. R6's setup is read on its extracted route in a session
of the slow corner alone.

P14 to G9 ran with 6 threads in clones of commit 07bd0a1 outside the
checkout, P15 to G9 with ``clock_gate_max_sinks`` 40 at the top. G8's and
G9's hold is left to the fast-corner session, whose figures were not read.

The clock tree and routing runs C1 and G1 were made before the state
response was registered in the tile (commit dd3037b) and have not been
repeated since. G1's overflow was 0 at 36% of routing capacity, and its
detailed routing was stopped after 47 minutes.

RTL freeze
==========

The RTL was frozen at commit 7035968, once the four-state reset simulation
had shown the egress frame controls unknown after ``rst_n`` and they were
given a reset. Runs from P9 on use the frozen RTL. At freeze the tile's
outline is 101.52 x 51.84 um (core 99.36 x 49.68 um, 54.0% utilization at
the floorplan) and the top's 219.888 x 516.240 um (core 215.568 x
511.920 um).
