Runs
====

One row a flow run, newest last. WNS and TNS are setup figures at the slow
corner in ns (sys_clk unless the note says otherwise), hold is analysed only
after the clock tree, and area is the standard-cell area after the stage.
Route rows give the sign-off's figures on the routed layout (hold at the fast
corner, func mode). The kit's DRC deck did not finish on routes 1 and 4
(n/f) and was not run on routes 5 to 9 (n/r), whose sign-off covered slack,
clocks and electrical only; on routes 6 eco, 7 eco, 9 eco1, 9 eco2, 9
patch and 9 eco3 patch its main rules found nothing. The router reported no violation on
every route. Routes 6 to 9 and their ECO and patch variants have the RTL of
4107b9b, the earlier routes that of a67cf66. Trial 9m was the route 9 flow
with the slew margin of the repairs taken off (not committed); it was
stopped after placement.

================== ======= ========= ======== ======== ====== ======== ===== ========= ============================
run                commit  stage     WNS      TNS      hold   overflow DRC   area mm2  record
================== ======= ========= ======== ======== ====== ======== ===== ========= ============================
synthesis 1        972eac5 synthesis n/a      n/a      n/a    n/a      n/a   n/a       first-synthesis.rst
trial 1            972eac5 placement -3.446   -65.1    n/a    n/a      n/a   0.864     trial-placement-1.rst
trial 2            479bce4 placement -0.022   -0.054   n/a    n/a      n/a   0.866     trial-placement-2.rst
tree 1             d31eb35 clock     -0.749   -9.0     n/a    n/a      n/a   n/a       trial-placement-3.rst
groute 1           d31eb35 glob. rt. -0.386   n/a      -0.201 0        n/a   n/a       trial-placement-3.rst
trial 3            251c43d placement -0.002   -0.005   n/a    n/a      n/a   0.869     trial-placement-3.rst
tree 2             251c43d clock     -1.001   -12.2    +0.04  n/a      n/a   n/a       trial-placement-3.rst
trial 4            1bb2770 placement -0.042   -0.103   n/a    n/a      n/a   0.888     trial-placement-4.rst
trial 5            dc34a83 placement -0.042   -0.144   n/a    n/a      n/a   0.889     trial-placement-5.rst
route 1            72753bb sign-off  -1.171   -51.25   -0.104 0        n/f   n/a       route-1.rst
route 4            a67cf66 sign-off  -1.512   -69.36   -0.084 0        n/f   1.061     route-4.rst
route 5            1fd6307 sign-off  -0.400   -2.145   -0.060 0        n/r   n/a       route-5.rst
route 6            3094047 sign-off  -0.444   -1.947   +0.009 0        n/r   n/a       route-6.rst
route 7            037b068 sign-off  -0.216   -0.660   +0.010 0        n/r   n/a       route-7.rst
route 6 eco        7d39b4b sign-off  -0.112   -0.204   +0.030 0        0     1.183     route-6-eco.rst
route 7 eco        7d39b4b sign-off  +0.041   0        +0.039 0        0     1.193     route-7.rst
route 8            223c408 sign-off  -0.484   -3.510   -0.014 0        n/r   n/a       route-8.rst
route 8 eco        223c408 sign-off  +0.017   0        +0.039 0        n/r   n/a       route-8.rst
trial 9m           5a24da8 placement n/a      n/a      n/a    n/a      n/a   0.947     route-9.rst
route 9            5a24da8 sign-off  -0.424   -2.489   +0.039 0        n/r   n/a       route-9.rst
route 9 eco1       2076cda sign-off  -0.031   -0.031   +0.053 0        0     1.180     route-9.rst
route 9 eco2       5b70d97 sign-off  -0.036   -0.045   +0.062 0        0     1.180     route-9.rst
route 9 patch      9ecbcb9 sign-off  +0.019   0        +0.062 0        0     1.180     route-9-patch.rst
route 9 eco3       b1caf4a routed    -0.13    -0.20    n/a    0        n/r   n/a       route-9-eco3.rst
route 9 eco3 patch 9ecbcb9 sign-off  +0.019   0        +0.058 0        0     1.190     signoff-route9eco3.rst
trial 6            c06e65e placement +0.180   0        n/a    n/a      n/a   0.972     trial-placement-6.rst
route 10           d965b40 placement +0.115   0        n/a    n/a      n/a   0.970     trial-placement-6.rst
route 11           2d78402 glob. rt. -0.089   -0.7     +0.10  0        n/a   n/a       route-11.rst
route 12           9a53a1a clock     n/a      n/a      n/a    n/a      n/a   n/a       route-11.rst
route 13           26b4885 clock     0        0        +0.05  n/a      n/a   n/a       route-11.rst
route 14           a8322e2 placement +0.090   0        n/a    n/a      n/a   0.986     route-14.rst
route 14           a21e0b6 clock     -0.14    -0.14    +0.07  n/a      n/a   n/a       route-14.rst
route 14           a21e0b6 glob. rt. 0        0        +0.10  0        n/a   n/a       route-14.rst
route 15           56437a0 clock     -0.08    n/a      +0.07  n/a      n/a   n/a       route-14.rst
route 15           56437a0 glob. rt. 0        0        n/a    GRT-0232 n/a   n/a       route-14.rst
route 16           4eb61d3 placement n/a      n/a      n/a    n/a      n/a   0.986     route-16.rst
route 16           4eb61d3 clock     n/a      n/a      n/a    n/a      n/a   n/a       route-16.rst
route 16           4eb61d3 glob. rt. n/a      n/a      n/a    GRT-0183 n/a   n/a       route-16.rst
route 16b          a7b3f09 glob. rt. 0        0        +0.10  0        n/a   n/a       route-16.rst
route 17           65264ce routing   n/a      n/a      n/a    0        0     n/a       route-17.rst
route 17 patch     65264ce sign-off  +0.174   0        +0.048 0        0     1.175     signoff-route17.rst
route 18           4f7a05f routing   n/a      n/a      n/a    0        0     n/a       route-18.rst
route 18 patch     4f7a05f sign-off  +0.014   0        +0.049 0        0     1.174     signoff-route18.rst
route 18 eco2 p1   d312fad sign-off  -0.022   -0.033   +0.045 0        0     n/a       route-18-eco2.rst
route 18 eco2 p3   e973a99 sign-off  +0.064   0        +0.025 0        0     1.155     route-18-eco2.rst
release 1.0        c695d90 sign-off  +0.064   0        +0.025 0        0     1.155     release-1.0.rst
route 19           3376e7e placement +0.209   0        n/a    n/a      n/a   1.024     route-19.rst
route 19           3376e7e glob. rt. +0.166   0        +0.100 0        n/a   n/a       route-19.rst
route 19 patch     3376e7e sign-off  -0.396   -0.396   n/a    0        0     n/a       route-19.rst
route 20           bba8763 placement +0.185   0        n/a    n/a      n/a   1.027     route-20.rst
route 20           aeded08 glob. rt. +0.201   0        +0.10  0        n/a   n/a       route-20.rst
route 20           aeded08 routing   n/a      n/a      n/a    0        0     n/a       route-20.rst
route 20 eco       aeded08 sign-off  -0.401   -3.053   -0.047 0        n/a   n/a       route-20.rst
route 20 patch     aeded08 sign-off  -0.090   -0.090   -0.007 0        n/a   n/a       route-21.rst
route 21           f63f2a1 routing   n/a      n/a      n/a    0        0     n/a       route-21.rst
route 21 patch     0157a4d sign-off  -0.161   -0.161   +0.068 0        0     1.212     route-21.rst
route 22 patch     fc3f72e sign-off  +0.112   0        +0.068 0        0     1.212     route-22.rst
================== ======= ========= ======== ======== ====== ======== ===== ========= ============================

The route 9 eco3 row gives setup on the eco layout with sign-off's slow
extraction, as the patch stage read it; that layout had no sign-off of its
own. Other records: ``signoff-route9eco3.rst`` (the sign-off of route 9
eco3 patch), ``signoff-route9patch.rst`` (the sign-off of route 9 patch in
excerpts; ``signoff.csv`` holds route 22 patch's figures since its --record run), ``signoff-route9eco.rst`` (that
of route 9 eco2), ``signoff-route7eco.rst`` and
``signoff-route4.rst`` (those of route 7 eco and route 4), ``mutants.rst``
(the bench against mutants), ``sram-resets.rst`` (the synchronous reset at the SRAMs) and
``idle-power.rst`` (the idle power check on route 9 eco3 patch and its breakdown by clock branch) and
``route-19-mends.rst`` (dry runs of the shift repair and the ECO clock balancing on route 19's data). The route 20 eco and route 20 patch rows are sign-off's slack check alone on those variants (func setup; hold is the shift mode's).
Routes 10 to 13 have the RTL of the second freeze (004fcee); route 10 was
stopped after placement, routes 12 and 13 rebuilt only route 11's clock tree,
and the clock rows give the tree stage's setup and hold after its repair.
Routes 14 and 15 have the RTL of the third change (a8322e2); route 15 rebuilt
only route 14's clock tree. The clock rows of routes 14 and 15 give the
placement estimate after the tree stage's repair (its log's WNS), and route
14's global-route row the repair's end with no endpoint below zero. Route 16
ran the third change again from synthesis with the Metal2 adjustment at 0.6;
its placement and tree equal routes 14 and 15, and its rows give the
repair's end (no setup endpoint below the 0.2 ns margin) where the stage
printed it. Route 16b reran only its global route. Route 17 ran the same
RTL from synthesis at 12 threads through the ECO and patch stages; its
routing row is the base variant's detailed routing (no router violation). Route 18 ran
the fourth change (7badc88) the same way, with the tree and ECO stages of
d241d20 and 4f7a05f; its routing row is again the base variant's detailed
routing. Route 18 eco2 took route 18's base layout
through the ECO stage of d312fad and the patch stage three times: p1 (d312fad)
was stopped during its sign-off, after slack had failed, p2 (50e9a9a) before
sign-off, and p3 (e973a99) is the layout of record. The release run
rebuilt it from a clean checkout of c695d90. Route 19 runs the same flow
on the mended RTL after release 1.0 (3376e7e); its placement and global-route
rows give the repairs' estimates at the end of those stages, and its patch
row the checks of its sign-off that had ended (the shift-mode miss; hold
was not read out). Their WNS is the worst
setup over all modes at the slow corner and their hold the worst at the fast
corner over all modes (shift).
