=============
Layout runs
=============

Each layout run of the block from the clock tree on, in order. WNS and TNS are setup at
SS in the worst mode, and hold is the worst at FF, all from the flow's own timing on the
extracted routes (on placement estimates where the run stopped at the clock tree).
Figures in parentheses are those of the sign-off timing groups (``--only
slack,electrical,clocks,constrained,sdc``) on the same layout. Overflow is that of the
final global route, and DRC the router's violations after detailed routing. Area is the
design area without fill, and cells count every instance but the fill, taps and macros
included. n/r marks a figure that was not recorded.

=====================  ==========  =====================  ========  ===================  ========  ===  ==========  ======
run                    stage       WNS (ps)               TNS (ps)  hold FF (ps)         overflow  DRC  area (um2)  cells
=====================  ==========  =====================  ========  ===================  ========  ===  ==========  ======
S = 4, ten scenes      clock tree  +3.9                   0         +10.0                               n/r         n/r
S = 4, tap and shift   clock tree  +14.1                  0         +10.0                               n/r         n/r
S = 4, first route     GDS         +15.4                  0         +3.5                 0         0    n/r         n/r
S = 8, chains          GDS         +21.4 (+25.1)          0         +4.4 (+6.0)          0         0    19,164      61,199
tie net, port buffers  GDS         -13.6                  -13.6     +0.4                 0         0    n/r         n/r
inputs one by one      GDS         +20.7 (+26.1)          0         +9.5 (+9.4)          0         0    19,201      61,759
bump-grid mesh         GDS         +10.0 (+16.4)          0         +6.7 (+6.5)          0         0    19,215      61,832
setup margin           GDS         +30.7 (n/r)            0         +9.6 (n/r)           0         0    19,206      61,793
whole sign-off         GDS         +33.6 (+42.1)          0         +8.7 (+8.6)          0         0    19,211      61,776
macro clocks           GDS         +30.5 (+39.1)          0         +6.6 (+7.5)          0         0    19,016      59,645
fenced corridor        GDS         +36.2 (+41.0)          0         +10.2 (+9.9)         1         0    19,209      61,736
release 1.0            GDS         +39.2 (+47.7)          0         +9.1 (+9.1)          0         0    19,017      59,743
ECO 1.1                GDS         +39.2 (+47.7)          0         +8.5 (+9.1)          n/r       0    19,055      60,065
1.1 function, new      route       +50.0                  0         +10.2                n/r       n/r  n/r         n/r
gated, skew bound 20   route       +32.9                  0         +8.1                 n/r       n/r  n/r         n/r
pads missed ends only  GDS         +34.8 (+39.2)          0         +4.1 (+4.5)          n/r       n/r  18,700      n/r
pins of release 1.1    GDS         +40.0 (+44.0)          0         +7.3 (+5.4)          n/r       n/r  n/r         51,601
release 1.2            GDS         +26.7 (+33.8)          0         +5.9 (+5.9)          0         0    18,655      51,585
release 1.3 base       GDS         +34.7 (+41.9)          0         +3.4 (+3.6)          4         0    18,680      51,633
ECO 1.3                GDS         +37.3 (+41.9)          0         +5.2 (+3.6)          -         0    18,680      51,633
1.4 RTL synth. 943 ps  GDS         +13.9                  0         +7.8                 n/r       n/r  18,720      n/r
release 1.4            GDS         +19.3 (+22.0)          0         +6.0 (+6.1)          6         0    18,819      53,067
2K first form          GDS         +40.6 (+43.1)          0         +7.2 (+6.3)          40        0    30,155      65,795
2K final form          GDS         +26.9 (+31.2)          0         +9.3 (+2.2)          19        0    30,109      65,124
release 1.5, 2K        GDS         +26.9 (+31.2)          0         +9.3 (+2.2)          19        0    30,109      65,124
2K 833, first place    placement   -16.0                  -44.1                                         29,892      n/r
2K 833, speed price    GDS         +35.4                  0         +2.5                 n/r       0    n/r         n/r
2K 833, place margin   GDS         +17.4                  0         +7.2                 35        0    30,390      n/r
2K 833, alpha slice    GDS         +41.9 (+41.9)          0         +6.9 (+7.0)          36        0    30,331      n/r
release 1.6, 2K        GDS         +41.9 (+41.9)          0         +6.9 (+7.0)          36        0    30,331      n/r
=====================  ==========  =====================  ========  ===================  ========  ===  ==========  ======

Every run used 8 threads but "macro clocks" and "fenced corridor", which used 4. The
two were built side by side from the same commit, each with its own change alone.
"release 1.0" joins both and is the clean-checkout ``make signoff`` of commit 2ac8c78,
whose sign-off figures are those of the whole command (SIGNOFF PASS). "ECO 1.1" is
the ECO on that database (``flow/eco.tcl``), with the figures of the whole command at
level ``mar-eco``. The five rows from "1.1 function, new" to "release 1.2" are layouts of release 1.2 (run record *Hold
buffers of release 1.2, class by class*, runs A, E, K, P and Q): the first two used 4
threads and ended after routing, "pads missed ends only" was built on 4 and 8 threads
with the same result, and the last two are clean-checkout sign-off builds on 8.
"release 1.3 base" is the clean-checkout ``make signoff`` of commit 5308833 at level
``mar`` (its global route left 4 tracks of overflow on 4 gcell edges, which detailed
routing cleared), and "ECO 1.3" the metal-only ECO on it at level ``mar-meco``, timed by
the ECO stage on its own extraction (no global route). The last two rows are timed at
the 1.2 GHz grade (833 ps): "1.4 RTL synth. 943 ps" is the release 1.4 RTL synthesized
against the 1.06 GHz constraints and laid out at 833 ps on 4 threads (run record
*Placement classes at 833 ps and RTL cuts*, run B), and "release 1.4" the
clean-checkout ``make signoff`` of commit 9431b06, whose sign-off figures are those of
level ``mar1200`` (its global route left 6 tracks of overflow, which detailed routing
cleared). All runs from "S = 8, chains" on take the S = 8 RTL with the twelve scan chains
stitched after global placement. The two "2K" rows are the derivative ``mar2k_top``
(``make BLOCK=mar2k``) at the 1.06 GHz grade on 8 threads, with the sign-off figures of
``--only slack,electrical`` at level ``mar2k`` (run record *First layouts of the 2K
block*). The first form was timed with a 5% derate on its macros, the final form with 10%.
"release 1.5, 2K" is the clean-checkout ``make signoff`` of commit 5c70d63, whose
derivative has the final form's ``final.def`` byte for byte, with the figures of the whole
command at level ``mar2k``; its base is the "release 1.4" layout, byte for byte. The four
"2K 833" rows are the derivative at the 1.2 GHz grade on 8 threads (run record *The 2K
derivative at 833 ps*); their slack is at 833 ps, the first row is placement alone
(design area placed), and the figures of the last row are on the final SPEF of
OpenROAD, with sign-off's ``--only slack,electrical`` at level ``mar2k1200``. "release
1.6, 2K" is the clean-checkout ``make signoff`` of commit 9703a46, whose derivative has
that ``final.def`` byte for byte, with the figures of the whole command at level
``mar2k1200``; its base is the "release 1.4" layout, byte for byte.

========================================  =============================================
record                                    runs
========================================  =============================================
Clock tree: which modes the repairs see   S = 4, ten scenes; S = 4, tap and shift
First routed layouts                      S = 4, first route; S = 8, chains
mbist setup and the router's timer        tie net, port buffers; inputs one by one
Bump-grid mesh and setup margin           bump-grid mesh; setup margin
Whole sign-off runs                       setup margin; whole sign-off
Hold buffers and the macro clocks         whole sign-off; macro clocks
Fenced statistics corridor                whole sign-off; fenced corridor
Release 1.0                               release 1.0
Release 1.1: the alpha coring ECO         ECO 1.1
Release 1.1                               ECO 1.1 (clean checkout, both levels)
Power and IR drop at sign-off             whole sign-off (layout), power and ir alone
Release 1.1 sources folded into the head  none (sources and bench only)
Hold buffers of release 1.2, class by     1.1 function, new; gated, skew bound 20;
class                                     pads missed ends only; pins of release 1.1
Release 1.2                               release 1.2
Power by unit and by kind on the release  1.1 function (power alone)
1.1 layout
Metal-only ECO: prototype on the release  (release 1.2 layout; no row)
1.2 layout
Release 1.3                               release 1.3 base; ECO 1.3
Metal-only ECO of release 1.3             ECO 1.3
Placement classes at 833 ps and RTL cuts  1.4 RTL synth. 943 ps (placement runs A to E)
Release 1.4                               release 1.4
First layouts of the 2K block              2K first form; 2K final form
Release 1.5                               release 1.5, 2K; release 1.4 (base)
The 2K derivative at 833 ps               2K 833 (all four rows)
Routed hold of the flow and of sign-off   2K 833, alpha slice
Release 1.6                               release 1.6, 2K; release 1.4 (base)
========================================  =============================================

The choice of S itself is recorded in "Trial synthesis and the choice of S".

Stage times
===========

For the run "setup margin" on 8 threads, with other work on the machine. Synthesis
(4 threads) takes well under a minute, and the whole flow from synthesis to the GDS and
the routed picture about three minutes.

=======================  ============  ============
stage                    wall time     peak memory
=======================  ============  ============
floorplan and grid       2 s           0.35 GB
placement and stitching  36 s          4.3 GB
clock tree and repair    44 s          5.2 GB
routing and fill         34 s          4.1 GB
slack of each mode       6 s           1.2 GB
GDS                      11 s          0.7 GB
=======================  ============  ============
