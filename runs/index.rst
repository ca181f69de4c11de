Runs
====

Each row is one run that decided something, and the last column names the record that
describes it. Slack is at SS in ``func`` with 5% derates
and 33 ps of setup uncertainty; before the clock tree the clocks are ideal. Overflow and
DRC counts come from global and detailed routing, and the DRC column counts the router's
violations.

==  =========================  ===================  ========  =======  =========  ========  =====  ==============  ==========================
#   run                        stage reached        WNS ps    TNS ps   hold ps    overflow  DRC    area µm²        record
==  =========================  ===================  ========  =======  =========  ========  =====  ==============  ==========================
1   calibration rule, model    model study          n/a       n/a      n/a        n/a       n/a    n/a             calibration rule     
2   tile synthesis             synthesis            n/a       n/a      n/a        n/a       n/a    4,489 (cells)   first synthesis     
3   top synthesis              synthesis            n/a       n/a      n/a        n/a       n/a    2,265 (cells)   first synthesis     
4   tile, aspect 2.6           detailed placement   +76.3     0        not run    not run   n/a    4,766 (cells)   placement     
5   top, placeholder tile      detailed placement   +54.2     0        not run    not run   n/a    2,662 (cells)   placement     
6   top on the tile of run 4   floorplan (stopped)  n/a       n/a      n/a        n/a       n/a    n/a             placement     
7   tile, aspect 2.8           detailed placement   +66.6     0        not run    not run   n/a    4,766 (cells)   placement     
8   top on the tile of run 7   detailed placement   +30.9     0        not run    not run   n/a    76,899 (die     placement     
                                                                                                   content)
9   tile clock tree            clock tree           +11.1     0        +9.8 (FF)  not run   n/a    36,249 cells    clock tree
10  top on the views of run 9  detailed placement   +57.4     0        +12.1      not run   n/a    76,901 (die     clock tree
                                                                                                   content)
11  tile, first routing        GDS, sign-off run    +49.0     0        +3.5 (FF)  0         0      34,028 (synth)  routing
12  top on run 11's views      global route         +0.1      0        −10.3 FF   0         n/a    n/a             routing
13  review cases, model        model study          n/a       n/a      n/a        n/a       n/a    n/a             review cases
14  own checks                 placed netlists      +232      n/a      +2.8 (FF)  n/a       n/a    n/a             own checks
15  tile, frozen RTL           GDS, views           +48.6     0        +9.3 (FF)  0         0      8,190 (die)     full pass
16  tile sign-off, whole       sign-off run         +48.6     0        +9.3 (FF)  n/a       0      4,732 (cells)   full pass
17  tile sign-off, recorded    SIGNOFF PASS         +48.6     0        +9.3 (FF)  n/a       0      4,732 (cells)   full pass
18  top on run 15's views      global route         +0.1      0        −4.7 (SS)  0         n/a    93,709 (die)    full pass
19  tile sign-off, RTL of      SIGNOFF PASS and     +48.6     0        +9.3 (FF)  n/a       0      4,732 (cells)   top route
    514b946                    release bars
20  top detailed route         detailed route       n/a       n/a      n/a        0         102    93,709 (die)    top route
                               (stopped)
21  top checks at global       netlist checks       n/a       n/a      n/a        n/a       n/a    n/a             top route
    route
22  tile tree, runs A to C     clock tree, global   +53.5     0        +15.8 FF   0         n/a    4,759 (cells)   tile clock tree
                               route
23  top strip stacks           global route         +0.1      0        −4.7 (SS)  0         n/a    93,709 (die)    top strip
24  tile tree, flow threads    clock tree, global   +53.5     0        +15.8 FF   0         n/a    n/a             tile clock tree
                               route
25  tile on its new tree       GDS, SIGNOFF PASS    +84.7     0        +7.9 (FF)  0         0      4,711 (cells)   tile clock tree
26  top on run 25's views      global route         +1.5      0        −0.8 (SS)  0         n/a    93,709 (die)    port edges
27  top detailed route         detailed route       +25.8     0        −21.2      n/a       0      93,709 (die)    port edges
                               (extracted, before
                               ECO)
28  top ECO, final, GDS        GDS, whole sign-off  +27.6     0        +0.8 (FF)  n/a       0      93,709 (die)    routed top
                               run (FAIL: routing,
                               ir, lvs; open:
                               clocks, electrical)
29  top ECO with edge rows,    GDS, sign-off run    −6.9      −6.9     −31.2 FF   n/a       0      93,709 (die)    routed top
    clock repeaters            without DRC (IR
                               passes; slack,
                               electrical fail)
30  both levels, clean build;  global route         −102.2    −1943.7  +12.1      0         n/a    93,709 (die)    top trees
    top without edge rails,    (stopped)
    50 µm clock repeaters
31  top trees at global route  global route         +5.2      0        +9.7       0         n/a    93,709 (die)    top trees
    (tree C of eight)
32  tile sign-off on the       GDS, whole sign-off  +84.7     0        +7.9 (FF)  0         0      8,190 (die)     top routed tree c
    clean build                run: PASS
33  top detailed route and     detailed route;      +42.0     0        −11.3      n/a       0      93,709 (die)    top routed tree c
    ECO on tree C              ECO reroute stalled
                               at 1,144 (stopped)
34  top ECO, final, GDS on     GDS, whole sign-off  +38.7     0        +3.4 (FF)  n/a       0      93,709 (die)    top sign-off tree c
    tree C                     run (FAIL: three
                               stale pending rows;
                               open: clocks, lvs)
35  top ECO with clock leaf    GDS, whole sign-off  +37.3     0        +2.0 (FF)  n/a       0      93,709 (die)    top sign-off tree c
    split and tile hold        run (OPEN: clocks
    margin                     port skew, lvs)
36  tile, clean build on a     GDS, whole sign-off  +84.7     0        +7.9 (FF)  0         0      8,190 (die)     derated views
    new machine, derated       run: PASS
    views
37  top on the derated views   global route         −68.9     −1302.5  +9.1       0         n/a    93,709 (die)    derated views
                               (stopped in
                               detailed route)
38  top, hold repair           GDS, whole sign-off  +10.8     0        −22.7 FF   0         0      93,709 (die)    derated views
    functional first, ECO one  run (FAIL: slack;
    pass                       open: clocks, lvs)
39  top ECO in two passes      GDS, whole sign-off  +10.5     0        +0.6 (FF)  n/a       0      93,709 (die)    derated views
                               run (OPEN: clocks,
                               lvs)
40  top on the min views       global route         −136.3    −3928.0  +8.8       not read  n/a    93,709 (die)    min views
                               (stopped in
                               detailed route)
41  top, hold repair with      GDS, whole sign-off  +6.0      0        −5.9 FF    0         0      93,709 (die)    min views
    setup margin, port         run (FAIL: slack;
    register copies            open: clocks, lvs)
42  top ECO: last hold repair  GDS, whole sign-off  +7.1      0        +3.2 (FF)  n/a       0      93,709 (die)    min views
    with small delay cells,    run (OPEN: lvs,
    copies fed one stage up    ``tool:``)
43  make signoff on a clean    GDS, whole sign-off  +7.1      0        +3.2 (FF)  0         0      93,709 (die)    clean signoff
    checkout of ac63bc9, both  runs and release
    levels                     bars (tile PASS;
                               top OPEN: lvs,
                               ``tool:``)
44  top ECO first pass with    repair, before the   +22.6     0        +3.2 (FF)  n/a       n/a    93,709 (die)    ECO setup after hold
    setup repair after hold    reroute (scratch)
    (probe)
45  top from the ECO stage,    GDS, whole sign-off  +13.8     0        +3.5 (FF)  n/a       0      93,709 (die)    ECO setup after hold
    commit 597c018             run (OPEN: lvs,
                               ``tool:``)
46  make signoff on a clean    GDS, whole sign-off  +13.8     0        +3.5 (FF)  0         0      93,709 (die)    ECO setup after hold
    checkout of 597c018, both  runs and release
    levels                     bars (tile PASS;
                               top OPEN: lvs,
                               ``tool:``)
47  top on the mended          global route         −51.8     −777.2   +7.0       0         n/a    93,709 (die)    correlator mend
    correlator, from
    synthesis (stopped)
48  top from global route,     GDS, whole sign-off  −55.7     −275.9   −29.2 FF   n/a       0      93,709 (die)    correlator mend
    commit ddd8fc5             run (FAIL: slack,
                               electrical, clocks;
                               open: lvs)
49  top from synthesis on      GDS, whole sign-off  +42.4     0        +3.8 (FF)  0         0      93,709 (die)    correlator timing
    ec6bb53, ECO in four       run and release
    passes (68b04d1)           bars (OPEN: lvs,
                               ``tool:``)
50  top ECO stage under make   GDS, whole sign-off  +42.4     0        +3.7 (FF)  n/a       0      93,709 (die)    correlator timing
    from run 49's detailed     run and release
    route (9d6dacf)            bars (OPEN: lvs,
                               ``tool:``)
==  =========================  ===================  ========  =======  =========  ========  =====  ==============  ==========================
