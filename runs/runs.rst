=============
Run table
=============

Each row is one flow run that decided something. Timing is at the SS corner
with 5% derate and 30 ps uncertainty, from the flow's own report at the
stage given. Overflow and DRC columns stay empty until routing.

===  ========  ==========================  =========  ===========  ========  =======  ==  ===  ============================
Run  Level     Change                      Stage      WNS (ps)     TNS (ps)  Hold FF  OF  DRC  Cells / area
===  ========  ==========================  =========  ===========  ========  =======  ==  ===  ============================
T1   pcu_tile  first RTL, 7 stages         3_place    -323.7       -6,739    n/a      -   -    36,524 synth
T2   pcu_tile  9-stage RTL                 3_place    +11.6        0         -2.6     -   -    27,922 / 3,945 um2
T2   pcu_tile  same run, clock tree        4_cts      -6.4         -9.9      +9.8     -   -    31,627 / 4,327 um2
P1   top       first top placement         3_3 gp     failed       -         -        -   -    GPL-0305
P2   pcu_top   12 tiles, 4 x 3 array       3_place    -59.9        -1,145    -2.6     -   -    48,687 / 6,824 um2
T3   pcu_tile  T2 routed                   6_final    -11.9        -18.2     +3.6     0   0    31,831 / 4,343 um2
T3   pcu_tile  same, after ECO round 1     6_final    +4.9         0         +3.8     0   0    31,831 / 4,343 um2
S1   pcu_tile  sign-off run on T3          signoff    +10.1        0         +5.5     -   0    31,832 placed
S2   pcu_tile  S1 with mutant tests        signoff    +10.1        0         +5.5     -   0    31,832 placed
S3   pcu_tile  full run, SIGNOFF PASS      signoff    +10.1        0         +5.5     -   0    31,832 placed
S4   pcu_tile  S3 again, same inputs       signoff    +10.1        0         +5.5     -   0    SIGNOFF PASS
P3   pcu_top   reset register per tile     3_place    -535.7       -14,323   -2.5     -   -    49,524 / 6,903 um2
P4   pcu_top   west strip 45%, dens. 0.65  3_place    -89.9        -760      -2.5     -   -    48,640 / 6,821 um2
P5   pcu_top   key_pop fixed in east       3_place    -64.5 (a)    -5,083    -2.5     -   -    48,144 / 6,778 um2
C1   pcu_top   clock tree on P5            4_cts      -16.7        -18.8     +7.3     -   -    61,734 / 8,178 um2
R1   pcu_top   global route of C1          5_1_grt    +0.5 (grt)   -         -54.2    0   -    stopped in hold repair
C2   pcu_top   hand-built tree on P5       4_cts      -53.6        -160.8    +6.7     -   -    61,926 / 8,185 um2
C3   pcu_top   C2, copied gates balanced   4_cts      -19.2        -20.5     +6.7     -   -    61,807 / 8,176 um2
R3   pcu_top   global route of C3          5_1_grt    +0.1 (grt)   -         -23.8    0   -    stopped in hold repair
R7   pcu_top   C3, chains in incremental   5_1_grt    -73.2 (grt)  -         +8.9     0   -    chains on key data paths
C4   pcu_top   channel taps, copies' own   4_cts      -35.6        -59.2     +1.8     -   -    61,423 / 8,158 um2
R8   pcu_top   global route of C4          5_1_grt    -44.0 (grt)  -337.2    -18.7    0   -    chains moved by legalisation
R8   pcu_top   detailed route of R8        5_2_route  -            -         -        0   19   stopped in iteration 7
C5   pcu_top   east taps from level 1      4_cts      -            -         -        -   -    5,072 hold buffers
R9   pcu_top   GR of C5, second balance    5_1_grt    -46.3 (grt)  -         +5.6     0   -    clock spread 55 ps (est.)
R10  pcu_top   R9, pins moved, GR again    drt_pre    -80.8 (grt)  -         -37.6    0   -    19 pins moved, setup repair
R10  pcu_top   detailed route of R10       5_2_route  -            -         -        0   0    9 iterations, 2 h 36 min
R10  pcu_top   same, final report          6_final    -12.9        -83.6     -25.9    0   0    63,654 cells, IR 1.70/1.91%
S5   pcu_top   first full run of the top   signoff    -12.9        -         -27.2    -   (b)  SIGNOFF FAIL (b)
E1   pcu_top   ECO on R10, cells released  6_eco      -12.9 (c)    -74.5     -39.3    -   -    stopped in global routing
E2   pcu_top   E1, cells locked            6_eco      -12.9 (c)    -74.5     -39.3    -   -    DRT-1231 in iteration 2
E3   pcu_top   E2, neighbours rerouted     6_eco      -12.9 (c)    -74.5     -39.3    -   -    router killed, memory
E3   pcu_top   E3 again, alone             6_eco      -12.9 (c)    -74.5     -39.3    -   -    DRT-1231 in iteration 2
G1   pcu_top   R10, denser M8/M9 straps    6_final    -12.9        -85.9     -25.7    0   -    IR 1.63/1.48% (sign-off)
S6   pcu_top   full run on G1 (d)          signoff    -12.9        -         -27.0    -   (b)  see record "Top ECO"
E4   pcu_top   E3, one flop mirrored       6_eco      -12.9 (c)    -74.5     -39.3    -   -    DRT-1231 in iteration 2
E5   pcu_top   E4, window-edge pins freed  6_final    -34.0        -175.9    -19.9    -   0    64,693 cells, 7 DR iterations
S7   pcu_top   full run on E5              signoff    -34.0        -         -20.1    -   0    SIGNOFF OPEN (3 groups)
E6   pcu_top   E5 on own SPEF, 1st try     6_eco      -34.0 (c)    -180.7    -20.1    -   -    setup repair diverged, stopped
E6   pcu_top   2nd try, slew repair last   6_eco      -34.0 (c)    -180.7    -20.1    -   0    routed, lost at fill check
E7   pcu_top   E6, tiles' input slew       6_eco      -34.0 (c)    -180.7    -20.1    -   -    GR overflow, route stopped
E8   pcu_top   E7 without port clock pads  6_eco      -34.0 (c)    -180.7    -20.1    -   -    1,053 cells, 2,508 nets, no OF
E8   pcu_top   detailed route of E8        6_final    -96.6        -542.9    0 viol.  -   0    7 DR iterations, 1 h 47 min
S8   pcu_top   full run on E8              signoff    -96.6        -         +3.8     -   (b)  SIGNOFF OPEN (3 groups)
E9   pcu_top   E8, clock moves, Vt trade   6_eco      -96.6 (c)    -683.5    +3.8     -   -    43 cells, 210 nets, no OF
E9   pcu_top   detailed route of E9        6_final    +5.2         0         0 viol.  -   0    9 DR iterations, 2 h 23 min
S9   pcu_top   full run on E9              signoff    +3.3         -         +3.6     -   (b)  2 open, slack row stale
E10  pcu_top   E9, slew nets, port skew    6_eco      +6.7 (c)     0         -3.4     -   -    231 cells, 1,511 nets, no OF
E10  pcu_top   detailed route of E10       6_final    +4.4         0         1 viol.  -   0    7 DR iterations, 2 h 18 min
S10  pcu_top   full run on E10             signoff    -13.7        -         -2.7     -   (b)  FAIL (slack), 2 open
E11  pcu_top   E10, fresh SDC, detours     6_eco      -19.0 (c)    -1,374.8  -2.7     -   -    160 cells, 820 nets, no OF
E11  pcu_top   detailed route of E11       6_final    -61.9        -205.3    0 viol.  -   0    7 DR iterations, 2 h 25 min
E11  pcu_top   Vt stage on routed E11      6_final    +4.2         0         0 viol.  -   0    10 cells to a faster Vt
S11  pcu_top   full run on E11             signoff    +4.2         -         +7.7     -   (b)  SIGNOFF PASS
T4   pcu_tile  12-key queue, 84.24 um      6_final    +11.7        0         +5.4     0   0    32,738 / 4,498 um2
T4   pcu_tile  same, ECO round             6_final    +11.7        0         +5.4     0   0    no cell changed, 1 net
S12  pcu_tile  full run on T4              signoff    +10.2        -         +5.4     -   0    record failed (T3's figures)
S13  pcu_tile  S12 with --record           signoff    +10.2        -         +5.4     -   0    SIGNOFF PASS
P6   pcu_top   12-key tile, CTS views      3_place    -76.1        -1,170.9  -2.5     -   -    49,968 / 6,936 um2
C6   pcu_top   clock tree on P6            4_cts      -93.7        -219.7    +5.3     -   -    64,733, 12,765 hold buffers
C6   pcu_top   again, routed tile views    4_cts      -56.3 (e)    -         -        -   -    843 hold buffers
R11  pcu_top   global route of C6          5_1_grt    -67.4 (grt)  -         -1.8     0   -    3,512 hold delay buffers
P7   pcu_top   chains after placement      3_place    -78.1        -3,631.7  -4.9     -   -    48,756 / 6,813 um2
C7   pcu_top   clock tree on P7            4_cts      -8.8         -8.8      +6.0     -   -    62,744, no gate copies
R12  pcu_top   global route of C7          5_1_grt    -35.2 (grt)  -         +1.4     0   -    2,304 hold delay buffers
R13  pcu_top   C7, H-tree on M6 and M7     5_1_grt    -21.9 (grt)  -         +8.6     0   -    1,813 hold delay buffers
R13  pcu_top   detailed route of R13       5_2_route  -9.4 (grt)   -         -5.0     0   0    9 iterations, 1 h 16 min
R13  pcu_top   same, final report          6_final    -24.7        -90.8     -34.1    0   0    before any ECO, 198 slew pins
E13  pcu_top   ECO on R13, drive, gather   6_eco      -24.7 (c)    -90.8     -21.4    -   -    1,915 cells, 6,036 nets, no OF
E13  pcu_top   detailed route of E13       6_final    -167.6       -         -        -   0    7 DR iterations, 1 h 50 min
E13  pcu_top   Vt stage on routed E13      6_final    -10.3        -10.3     -20.2    -   0    66,097 cells, 84 to faster Vt
S14  pcu_top   full run on E13             signoff    +2.2         -         -2.8     -   0    FAIL (4 groups), see (f)
S15  pcu_tile  T4, drains, full scan       signoff    +10.2        -         +5.4     -   0    SIGNOFF PASS
P8   pcu_top   drains, full scan           3_place    -26.7        -430.6    -5.5     -   -    48,528 / 6,788 um2
C8   pcu_top   clock tree on P8            4_cts      -4.6         -4.6      +5.6     -   -    62,812, no gate copies
R14  pcu_top   global route of C8          5_1_grt    -61.9 (grt)  -         +0.4     0   -    1,753 hold delay buffers
R14  pcu_top   detailed route of R14       5_2_route  -49.9 (grt)  -         -43.4    0   81   20 iterations, 3 h 34 min
R14  pcu_top   same, final report          6_final    -110.6       -724.8    -30.2    0   81   65,193 cells, 260 slew pins
E14  pcu_top   ECO on R14, drive, gather   6_eco      -110.6 (c)   -801.4    -31.4    -   -    repaired +5.7 ps on estimate
E14  pcu_top   detailed route of E14       6_eco      -            -         -        -   -    stopped at 2,922 violations
S16  pcu_top   full run on R14 (d)         signoff    -110.6       -         -31.4    -   65   FAIL (7 groups), see (f)
P9   pcu_top   east edge off M5 straps     3_place    -18.8        -158.8    -6.2     -   -    48,496 / 6,784 um2
C9   pcu_top   clock tree on P9            4_cts      +1.9         0         +0.6     -   -    62,774, die 433.296 um
R15  pcu_top   global route of C9          5_1_grt    -143 (grt)   -         -16.3    0   -    stopped in drt_pre (g)
P10  pcu_top   reset-overlap RTL           3_place    -66.1        -1,300.6  -6.0     -   -    48,418 / 6,785 um2
C10  pcu_top   clock tree on P10           4_cts      -6.3         -6.3      +0.6     -   -    62,910 / 8,250 um2
R16  pcu_top   global route of C10         5_1_grt    -109 (grt)   -         +9.5     0   -    1,258 hold delay buffers
R16  pcu_top   detailed route of R16       5_2_route  -192 (grt)   -         -        -   -    GRT-0228 in drt_pre (h)
P11  pcu_top   west strip at 36% fill      3_place    -24.5        -134.8    -3.0     -   -    48,561, die 442.368 um
C11  pcu_top   clock tree on P11           4_cts      -4.1         -4.1      -3.5     -   -    63,110 / 8,282 um2
R17  pcu_top   global route of C11         5_1_grt    -264 (grt)   -         +6.3     0   -    not routed further (i)
S17  pcu_tile  T4, overlapping resets      signoff    +10.2        -         +5.4     -   0    SIGNOFF PASS
R16  pcu_top   drt_pre without removal     5_2_route  -39.3 (grt)  -         -105.8   0   0    8 iterations, 1 h 41 min
R16  pcu_top   same, final report          6_final    -103.1       -3,098.2  -95.8    0   0    64,886 cells, 368 slew pins
T5   pcu_tile  T4 rebuilt, empty folder    6_final    +11.7        0         +5.4     0   0    T4's figures, ECO round
S18  pcu_tile  T5, sign-off again          signoff    +10.2        -         +5.4     -   0    SIGNOFF PASS, S17's figures
P12  pcu_top   P10 rebuilt, empty folder   3_place    -66.1        -1,300.6  -6.0     -   -    same as P10
C12  pcu_top   clock tree on P12           4_cts      -6.3         -6.3      +0.6     -   -    62,910, same as C10
R18  pcu_top   global route of C12         5_1_grt    -109 (grt)   -         +9.5     0   -    1,258 hold delay buffers
R18  pcu_top   guides kept, pins rerouted  5_2_route  -            -         -        0   0    8 iterations, 1 h 28 min
R18  pcu_top   same, final report          6_final    -52.8        -490.0    -6.8     0   0    64,797 cells, 77 slew pins
T6   pcu_tile  T5 rebuilt, new machine     6_final    +11.7        0         +5.4     0   0    T5's figures, ECO round
S19  pcu_tile  T6, sign-off again          signoff    +10.2        -         +5.4     -   0    SIGNOFF PASS, S17's figures
P13  pcu_top   P12 rebuilt, new machine    3_place    -66.1        -1,300.6  -6.0     -   -    same as P12
C13  pcu_top   clock tree on P13           4_cts      -6.3         -6.3      +0.6     -   -    62,910, same as C12
R19  pcu_top   global route of C13         5_1_grt    -109 (grt)   -         +9.5     0   -    1,258 hold delay buffers
T7   pcu_tile  T6 rebuilt, new machine     6_final    +11.7        0         +5.4     0   0    T6's figures, ECO round
S20  pcu_tile  T7, views at 100 ps slew    signoff    +10.2        -         +5.4     -   0    SIGNOFF PASS, S17's figures
P14  pcu_top   tile views at 100 ps slew   3_place    -105.6       -2,976.3  -9.0     -   -    50,920 / 6,986 um2
C14  pcu_top   clock tree on P14           4_cts      -13.5        -52.5     +7.7     -   -    65,723 / 8,468 um2
R20  pcu_top   global route of C14         5_1_grt    -74 (grt)    -399.2    +8.6     0   -    1,294 hold delay buffers
===  ========  ==========================  =========  ===========  ========  =======  ==  ===  ============================

(a) All from ``scan_en``, which the flow leaves free and sign-off holds by
case analysis. The worst functional path is -0.2 ps.

(b) See the record "Top sign-off" for each group's verdict.

(c) The ECO rounds' figures are those read before the repair.

(d) Through a scratch copy of the top's configuration that pointed at that
layout, without ``--record``.

(e) The repair's last line in the stage's log; no report was run on it.

(f) See the record "Crossing drains and full scan".

(g) Stopped for the RTL of commit ``a614ae0``; see the record "Overlapping
resets".

(h) The setup repair before detailed routing stopped on a router error;
see the record "Overlapping resets".

(i) A trial of a wider west strip, judged at global routing against R16;
see the record "Overlapping resets".

Records: ``tile-placement.rst``, ``top-placement.rst``, ``sizing.rst``,
``projection-timing.rst``, ``tile-route.rst``, ``tile-signoff.rst``,
``top-clock.rst``, ``top-route.rst``, ``top-signoff.rst``, ``top-eco.rst``,
``mended-rtl.rst``, ``crossing-drains.rst``, ``overlapping-resets.rst``,
``tile-input-slew.rst``.

