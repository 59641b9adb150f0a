=============
Run table
=============

Each row is one flow run that decided something. Timing is at the SS corner
with 5% derate and 30 ps uncertainty, from the flow's own report at the
stage given. Overflow and DRC columns stay empty until routing.

=====  ========  ==========================  =========  ==========  =========  ========  ===  ======  ==============
Run    Level     Change                      Stage      WNS (ps)    TNS (ps)   Hold FF   OF   DRC     Cells / area
=====  ========  ==========================  =========  ==========  =========  ========  ===  ======  ==============
T1     pcu_tile  first RTL, 7 stages         3_place    -323.7      -6,739     n/a       -    -       36,524 synth
T2     pcu_tile  9-stage RTL                 3_place    +11.6       0          -2.6      -    -       27,922 / 3,945 um2
T2     pcu_tile  same run, clock tree        4_cts      -6.4        -9.9       +9.8      -    -       31,627 / 4,327 um2
P1     top       first top placement         3_3 gp     failed      -          -         -    -       GPL-0305
P2     pcu_top   12 tiles, 4 x 3 array       3_place    -59.9       -1,145     -2.6      -    -       48,687 / 6,824 um2
=====  ========  ==========================  =========  ==========  =========  ========  ===  ======  ==============

Records: ``tile-placement.rst``, ``top-placement.rst``, ``sizing.rst``,
``projection-timing.rst``.
