IMPOST-KVA runs
===============

This table holds every flow run that decided something. Setup slack is at the slow corner and hold
slack at the fast corner, both with 5% OCV, the 50% SRAM derates and the clock uncertainty. Runs
before the clock tree have ideal clocks. Figures of the top level are timed by the partition's
placed views, so they leave out the paths inside the partitions. The DRC column is the detailed
router's marker count.

=============  ========  =====================  =========  ============  =========  ==========  ======  ===========  ============================
run            level     stage reached          WNS, ps    TNS, ps       hold, ps   overflow    DRC     cell area    record
=============  ========  =====================  =========  ============  =========  ==========  ======  ===========  ============================
stub-gpl-1     stand-in  global placement       n/a        n/a           n/a        n/a         n/a     n/a          Flow checks
stub-gpl-3     stand-in  global placement       n/a        n/a           n/a        n/a         n/a     n/a          Flow checks
part-place-1   kva_part  detailed placement     -231.4     -66,462       -7.6       n/a         n/a     5,915 um2    kva_part placement
part-place-2   kva_part  detailed placement     +38.4      0             -8.0       n/a         n/a     6,080 um2    kva_part placement
part-place-3   kva_part  detailed placement     +20.9      0             -8.2       n/a         n/a     6,259 um2    kva_part placement
part-repair-1  kva_part  placement repair       +16.8      0             -0.5       n/a         n/a     n/a          kva_part placement
top-gpl-1      kva_top   global placement       -456.3     -1,996,465    +1.2       n/a         n/a     7,133 um2    kva_top global placement
top-gpl-2      kva_top   global placement       +4.8       0             +1.2       n/a         n/a     6,908 um2    kva_top global placement
top-gpl-3      kva_top   global placement       -41.4      -865          +1.1       n/a         n/a     7,055 um2    kva_top global placement
top-gpl-4      kva_top   global placement       -2,254.4   -68,112       +1.2       n/a         n/a     7,125 um2    kva_top global placement
top-gpl-5      kva_top   floorplan (failed)     n/a        n/a           n/a        n/a         n/a     n/a          kva_top global placement
top-gpl-6      kva_top   global placement       -233.5     -16,533       +1.9       n/a         n/a     7,265 um2    kva_top global placement
part-cts-1     kva_part  clock tree             -44.8      -301          +19.2      n/a         n/a     6,809 um2    kva_part clock tree and routing
part-cts-2     kva_part  clock tree             +0.1       0             +19.2      n/a         n/a     6,809 um2    kva_part clock tree and routing
part-grt-1     kva_part  global routing         n/a        n/a           n/a        7,108       n/a     6,809 um2    kva_part clock tree and routing
part-cts-3     kva_part  clock tree             -3.5       -4            +19.6      n/a         n/a     6,868 um2    kva_part clock tree and routing
part-grt-2     kva_part  global routing         n/a        n/a           n/a        163         n/a     6,868 um2    kva_part clock tree and routing
part-grt-3     kva_part  global routing         n/a        n/a           n/a        0           n/a     6,868 um2    kva_part clock tree and routing
part-grt-4     kva_part  global routing         -472.7     -24,283       -39.8      0           n/a     6,868 um2    kva_part clock tree and routing
part-grt-5     kva_part  global routing         -1,402.3   -11,418       -4.7       1,601       n/a     6,929 um2    kva_part clock tree and routing
part-grt-6     kva_part  global routing         -197.5     -438          -24.9      0           n/a     6,891 um2    kva_part clock tree and routing
part-fp-4      kva_part  floorplan (failed)     n/a        n/a           n/a        n/a         n/a     n/a          kva_part floorplan redraw
part-route-1   kva_part  detailed routing (a)   +1.0 (b)   0 (b)         +4.7 (b)   0           n/a     6,720 um2    kva_part floorplan redraw
part-route-2   kva_part  detailed routing (c)   +1.1 (b)   0 (b)         +7.3 (b)   0           2,178   6,723 um2    kva_part floorplan redraw
part-route-3   kva_part  detailed routing (c)   -1.6 (b)   -2.5 (b)      -16.2 (b)  0           7,627   6,834 um2    kva_part floorplan redraw
part-route-4   kva_part  final, GDS, views      -18.7      -86.2         -0.3       0           4,744   6,834 um2    kva_part floorplan redraw
top-place-3    kva_top   placement (failed)     -56.5 (d)  -524.5 (d)    +1.1 (d)   n/a         n/a     7,226 um2    kva_top placement
top-place-4    kva_top   placement (failed)     n/a        n/a           n/a        n/a         n/a     n/a          kva_top placement
part-route-5   kva_part  detailed routing (e)   -5.6 (b)   -15.4 (b)     -1.1 (b)   0           1,980   6,647 um2    SRAM data pins
part-route-6   kva_part  clock tree (e)         +0.8       0             +19.7      n/a         n/a     6,660 um2    SRAM data pins
part-route-7   kva_part  detailed routing (e)   -0.5 (b)   -0.9 (b)      +7.9 (b)   0           3,843   6,685 um2    SRAM data pins
part-route-8   kva_part  final, GDS, views      -46.2      -120.8        +9.4       0           242     6,685 um2    SRAM data pins
top-place-5    kva_top   global placement (e)   +23.0 (d)  0 (d)         +1.1 (d)   n/a         n/a     6,908 um2    kva_top placement
top-place-6    kva_top   global placement (f)   n/a        n/a           n/a        n/a         n/a     n/a          kva_top placement
top-place-7    kva_top   global placement (f)   n/a        n/a           n/a        n/a         n/a     n/a          kva_top placement
top-place-8    kva_top   global placement (f)   n/a        n/a           n/a        n/a         n/a     n/a          kva_top placement
top-place-9    kva_top   placement (e)          +2.7 (d)   0 (d)         +1.6 (d)   n/a         n/a     8,003 um2    kva_top placement
top-place-10   kva_top   placement (e)          n/a        n/a           n/a        n/a         n/a     n/a          kva_top placement
top-place-11   kva_top   detailed placement     -364.9     -5,844        +1.6       n/a         n/a     7,577 um2    kva_top placement
top-cts-1      kva_top   clock tree             -350.3     -7,504        -71.7      n/a         n/a     8,778 um2    kva_top clock tree
top-grt-1      kva_top   global routing (e)     n/a        n/a           n/a        10,372      n/a     8,778 um2    kva_top clock tree
top-place-12   kva_top   detailed placement     -181.7     -7,991        +1.7       n/a         n/a     7,559 um2    kva_top channels
top-place-13   kva_top   detailed placement     -1,764.9   -300,928      -8.4       n/a         n/a     7,535 um2    kva_top channels
top-place-14   kva_top   detailed placement     -180.5     -8,204        +1.7       n/a         n/a     7,703 um2    kva_top channels
part-route-9   kva_part  detailed routing (g)   +10.5      0             -5.4       0           10      n/a          kva_top channels
top-cts-2      kva_top   clock tree             -134.9     -2,402        -49.3      n/a         n/a     8,925 um2    kva_top channels
top-cts-3      kva_top   clock tree (failed)    n/a        n/a           n/a        n/a         n/a     n/a          kva_top channels
top-grt-2      kva_top   global routing         -84.0      -220          -64.9      0           n/a     9,040 um2    kva_top channels
part-route-10  kva_part  detailed routing (e)   n/a        n/a           n/a        0           92      n/a          kva_top channels
top-route-1    kva_top   final, GDS (h)         -139.3     -3,056        -48.0      0           26,479  9,040 um2    kva_top channels
part-place-4   kva_part  detailed placement     +18.2      0             -8.2       n/a         n/a     6,190 um2    kva full pass
part-route-11  kva_part  final, GDS, views      +10.5      0             -5.4       0           10      6,706 um2    kva full pass
part-eco-1     kva_part  timing ECO (failed)    n/a        n/a           n/a        n/a         n/a     n/a          kva full pass
top-place-15   kva_top   detailed placement     -128.3     -5,096        +1.7       n/a         n/a     7,612 um2    kva full pass
top-cts-4      kva_top   clock tree             -215.7     -2,553        -46.9      n/a         n/a     8,825 um2    kva full pass
top-grt-3      kva_top   global route (failed)  n/a        n/a           n/a        n/a         n/a     n/a          kva full pass
top-grt-4      kva_top   global routing         -296.6     -989          -57.8      0           n/a     8,825 um2    kva full pass
top-route-2    kva_top   detailed routing (e)   n/a        n/a           n/a        0           52,830  n/a          kva full pass
top-cts-5      kva_top   clock tree             -142.5     -2,305        -61.7      n/a         n/a     8,825 um2    kva full pass
top-cts-6      kva_top   clock tree             -144.1     -2,480        -60.1      n/a         n/a     8,827 um2    kva full pass
part-eco-2     kva_part  timing ECO, final (i)  +12.0      0             +0.3       n/a         7       6,717 um2    kva ECO and routed top
top-route-3    kva_top   final, GDS (j)         -287.4     -3,217        -32.7      0           52,830  8,825 um2    kva ECO and routed top
top-place-16   kva_top   detailed placement     -10.3      -38.6         +1.4       n/a         n/a     7,635 um2    kva_top strip clock
top-cts-7      kva_top   clock tree (e)         n/a        n/a           n/a        n/a         n/a     n/a          kva_top strip clock
top-cts-8      kva_top   clock tree (e)         n/a        n/a           n/a        n/a         n/a     8,709 um2    kva_top strip clock
top-cts-9      kva_top   clock tree             -14.2      -39.5         -1.6       n/a         n/a     8,330 um2    kva_top strip clock
top-grt-5      kva_top   global route (failed)  n/a        n/a           n/a        25          n/a     n/a          kva_top strip clock
top-place-17   kva_top   detailed placement     -128.3     -4,856        +1.7       n/a         n/a     7,661 um2    kva_top strip clock
top-cts-10     kva_top   clock tree             -1.3       -1.3          -2.1       n/a         n/a     8,354 um2    kva_top strip clock
top-grt-6      kva_top   global routing (e)     n/a        n/a           n/a        n/a         n/a     n/a          kva_top strip clock
top-place-18   kva_top   global placement (k)   n/a        n/a           n/a        n/a         n/a     n/a          kva_top strip density
top-place-19   kva_top   global placement (f)   n/a        n/a           n/a        n/a         n/a     n/a          kva_top strip density
top-place-20   kva_top   global placement (f)   n/a        n/a           n/a        n/a         n/a     n/a          kva_top strip density
top-place-21   kva_top   global placement (f)   n/a        n/a           n/a        n/a         n/a     n/a          kva_top strip density
top-place-22   kva_top   global placement (f)   n/a        n/a           n/a        n/a         n/a     n/a          kva_top strip density
top-place-23   kva_top   global placement (f)   n/a        n/a           n/a        n/a         n/a     n/a          kva_top strip density
top-place-24   kva_top   detailed placement     -3,094.2   -975,086      -8.5       n/a         n/a     n/a          kva_top strip density
top-place-25   kva_top   detailed placement     -160.4     -7,533        +1.7       n/a         n/a     n/a          kva_top strip density
top-cts-11     kva_top   clock tree             -1.9       -3.4          +1.8       n/a         n/a     8,355 um2    kva_top strip density
top-grt-7      kva_top   global routing (e)     n/a        n/a           n/a        1,076 (l)   n/a     n/a          kva_top strip density
top-ir-1       kva_top   static drop (m)        n/a        n/a           n/a        n/a         n/a     n/a          kva_top static IR drop
top-ir-2       kva_top   static drop (m)        n/a        n/a           n/a        n/a         n/a     n/a          kva_top static IR drop
top-ir-3       kva_top   static drop (m)        n/a        n/a           n/a        n/a         n/a     n/a          kva_top static IR drop
top-ir-4       kva_top   static drop (m)        n/a        n/a           n/a        n/a         n/a     n/a          kva_top static IR drop
part-place-5   kva_part  detailed placement     +7.9       0             -8.4       n/a         n/a     6,205 um2    kva_part pin access
part-cts-4     kva_part  clock tree             +4.0       0             -31.0      n/a         n/a     6,636 um2    kva_part pin access
part-grt-7     kva_part  global routing         +0.4       0             -34.9      0           n/a     6,637 um2    kva_part pin access
part-route-12  kva_part  detailed routing (n)   +4.4       0             -33.8      0           0       6,637 um2    kva_part pin access
part-eco-3     kva_part  timing ECO, final (i)  -83.2      -5,234        +5.7       n/a         0       6,659 um2    kva_part pin access
top-spread-1   kva_top   strip spread (o)       -264.0     -43,204       +1.5       n/a         n/a     7,511 um2    kva_top strip density
top-spread-2   kva_top   strip spread (o)       -129.6     -4,350        +1.8       n/a         n/a     7,511 um2    kva_top strip density
top-spread-3   kva_top   strip spread (o)       -194.6     -7,651        +1.8       n/a         n/a     7,511 um2    kva_top strip density
top-spread-4   kva_top   strip spread (o)       -127.1     -5,271        +1.8       n/a         n/a     7,511 um2    kva_top strip density
top-spread-5   kva_top   strip spread (o)       -109.7     -4,380        +1.8       n/a         n/a     7,511 um2    kva_top strip density
top-spread-6   kva_top   strip spread (o)       -120.4     -5,531        +1.8       n/a         n/a     7,511 um2    kva_top strip density
part-place-6   kva_part  detailed placement     +24.7      0             -8.4       n/a         n/a     6,205 um2    kva_part pin access
part-cts-5     kva_part  clock tree             +6.9       0             -3.3       n/a         n/a     6,668 um2    kva_part pin access
part-grt-8     kva_part  global routing         -0.3       -0.6          -8.5       0           n/a     6,669 um2    kva_part pin access
part-route-13  kva_part  detailed routing (n)   -70.6      -2,204        -6.9       0           0       6,669 um2    kva_part ECO parasitics
part-eco-4     kva_part  timing ECO (r)         n/a        n/a           n/a        n/a         148     n/a          kva_part ECO parasitics
part-final-5   kva_part  final, GDS (r)         -70.6      -2,235        -4.7       n/a         0       6,669 um2    kva_part ECO parasitics
part-place-7   kva_part  detailed placement     +23.3      0             -8.5       n/a         n/a     6,220 um2    kva_part fan-out limit
part-cts-6     kva_part  clock tree             +0.3       0             +0.3       n/a         n/a     6,677 um2    kva_part fan-out limit
part-grt-9     kva_part  global routing         0.0        0             -2.1       0           n/a     6,676 um2    kva_part fan-out limit
part-route-14  kva_part  detailed routing (n)   +1.2       0             +0.2       0           0       6,676 um2    kva_part fan-out limit
part-eco-5     kva_part  timing ECO, final (i)  -2.7       -3.1          +5.3       n/a         0       6,677 um2    kva_part fan-out limit
part-eco-6     kva_part  timing ECO, final (i)  +5.3       0             +0.0       n/a         0       6,676 um2    kva_part fan-out limit
part-eco-7     kva_part  timing ECO (w)         n/a        n/a           -9.8       n/a         n/a     n/a          kva_part shift hold
part-eco-8     kva_part  timing ECO, final (x)  +0.9       0             +1.3       n/a         0       6,679 um2    kva_part shift hold
part-eco-9     kva_part  timing ECO, final (z)  +0.9       0             +5.3       n/a         0       6,679 um2    kva_part shift hold
part-eco-10    kva_part  ECO and final (ac)     +0.9       0             +1.3       n/a         0       6,679 um2    kva_top ECO on the routed top
top-place-26   kva_top   detailed placement     -205.1     -23,600       +1.5       n/a         n/a     7,567 um2    kva_top strip density
top-cts-12     kva_top   clock tree             -12.2      -16.6         +9.3       n/a         n/a     8,431 um2    kva_top strip density
top-grt-8      kva_top   global routing (p)     n/a        n/a           n/a        7           n/a     n/a          kva_top strip density
top-grt-9      kva_top   global routing (e)     n/a        n/a           n/a        224 (l)     n/a     n/a          kva_top strip density
top-grt-10     kva_top   global routing (e)     -1,297.2   n/a           n/a        n/a         n/a     n/a          kva_top strip density
top-grt-11     kva_top   global routing (s)     -1,475.6   n/a           n/a        7           n/a     n/a          kva_top channel detours
top-grt-12     kva_top   global routing (e)     n/a        n/a           n/a        10,260 (t)  n/a     n/a          kva_top channel detours
top-grt-13     kva_top   global routing (u)     n/a        n/a           n/a        2,425       n/a     n/a          kva_top channel detours
top-grt-14     kva_top   global routing (u)     n/a        n/a           n/a        589         n/a     n/a          kva_top channel detours
top-grt-15     kva_top   global routing (u)     n/a        n/a           n/a        465         n/a     n/a          kva_top channel detours
top-grt-16     kva_top   global routing         -0.3       -0.6          -21.6      504         n/a     8,441 um2    kva_top channel detours
top-route-4    kva_top   detailed routing (v)   n/a        n/a           n/a        n/a         1,816   8,441 um2    kva_top channel detours
top-place-27   kva_top   detailed placement     -174.0     -14,726       +1.3       n/a         n/a     7,562 um2    kva_top routed to completion
top-cts-13     kva_top   clock tree             -35.4      -137.5        +9.2       n/a         n/a     8,433 um2    kva_top routed to completion
top-grt-17     kva_top   global routing         -117.0     -197.4        -3.1       468         n/a     8,456 um2    kva_top routed to completion
top-route-5    kva_top   detailed routing (y)   -73.9      -1,308        -13.5      n/a         0       8,456 um2    kva_top routed to completion
top-eco-1      kva_top   timing ECO (aa)        -73.9      n/a           n/a        n/a         n/a     n/a          kva_top ECO on the routed top
top-eco-2      kva_top   timing ECO (aa)        -36.0      n/a           n/a        n/a         n/a     n/a          kva_top ECO on the routed top
top-eco-3      kva_top   timing ECO (ab)        n/a        n/a           n/a        n/a         16,758  n/a          kva_top ECO on the routed top
top-cts-14     kva_top   clock tree             -34.2      -132.9        +8.4       n/a         n/a     8,432 um2    kva_top ECO on the routed top
top-grt-18     kva_top   global routing         -3.8       -16.5         +4.3       477         n/a     8,613 um2    kva_top ECO on the routed top
top-route-6    kva_top   detailed routing (ad)  n/a        n/a           n/a        n/a         14,839  8,613 um2    kva_top ECO on the routed top
top-route-7    kva_top   detailed routing (ae)  -54.2      -622.4        -3.6       n/a         0       8,613 um2    kva_top routed on the slew repair
top-eco-4      kva_top   timing ECO (af)        -39.3      n/a           n/a        n/a         7,357   n/a          kva_top routed on the slew repair
top-final-7    kva_top   final, GDS (ag)        -38.9      n/a           -4.1       n/a         0       8,613 um2    kva_top routed on the slew repair
top-place-28   kva_top   global placement (ah)  n/a        n/a           n/a        n/a         n/a     n/a          kva_top spine broadcast stations
top-place-29   kva_top   detailed placement     -166.8     -7,896        +1.2       n/a         n/a     7,892 um2    kva_top spine broadcast stations
top-cts-15     kva_top   clock tree             -39.5      -102.5        -0.2       n/a         n/a     8,761 um2    kva_top spine broadcast stations
top-grt-19     kva_top   global routing         +0.1       0             +4.6       65 (ai)     n/a     9,063 um2    kva_top spine broadcast stations
top-route-8    kva_top   detailed routing (aj)  -48.8      -446.0        -39.6      n/a         0       9,063 um2    kva_top spine broadcast stations
top-final-8    kva_top   final, GDS (ak)        -48.8      n/a           -39.6      n/a         0       9,063 um2    kva_top spine broadcast stations
part-place-8   kva_part  placement (al)         +23.3      0             -8.5       n/a         n/a     6,220 um2    kva_top register port repair
part-cts-7     kva_part  clock tree (al)        +0.3       0             +0.3       n/a         n/a     6,677 um2    kva_top register port repair
part-grt-10    kva_part  global routing (al)    0.0        0             -2.1       0           n/a     6,676 um2    kva_top register port repair
part-route-15  kva_part  detailed routing (al)  n/a        n/a           n/a        n/a         0       n/a          kva_top register port repair
part-eco-11    kva_part  ECO and final (al)     +0.9       0             +1.3       n/a         0       6,679 um2    kva_top register port repair
top-place-30   kva_top   detailed placement     -130.8     -6,940        +1.2       n/a         n/a     8,125 um2    kva_top register port repair
top-cts-16     kva_top   clock tree             -48.8      -190.7        +0.5       n/a         n/a     9,090 um2    kva_top register port repair
top-grt-20     kva_top   global routing         -17.6      -49.2         +0.6       294 (am)    n/a     9,575 um2    kva_top register port repair
top-route-9    kva_top   detailed routing (an)  -21.3      -248.7        -10.2      n/a         5       9,575 um2    kva_top register port repair
top-final-9    kva_top   final, GDS (ao)        -21.3      n/a           -10.2      n/a         5       9,575 um2    kva_top register port repair
top-place-31   kva_top   detailed placement     -106.5     -2,088        +1.3       n/a         n/a     8,229 um2    kva_top register port repair
top-place-32   kva_top   placement (ap)         -106.5     -2,088        +1.3       n/a         n/a     8,229 um2    kva_top snapshot in the strip
top-cts-17     kva_top   clock tree             -39.5      -75.7         +2.3       n/a         n/a     9,133 um2    kva_top snapshot in the strip
top-grt-21     kva_top   global routing         +1.8       0             +1.9       82 (aq)     n/a     9,484 um2    kva_top snapshot in the strip
top-route-10   kva_top   detailed routing (ar)  -20.9      -144.0        -10.5      n/a         0       9,484 um2    kva_top snapshot in the strip
top-final-10   kva_top   final, GDS (as)        -20.9      n/a           -10.5      n/a         0       9,484 um2    kva_top snapshot in the strip
top-eco-5      kva_top   timing ECO (at)        +5.4       n/a           +5.1       n/a         20,335  n/a          kva_top snapshot in the strip
top-grt-22     kva_top   global routing (au)    -44.4      -241.9        +2.1       70          n/a     10,357 um2   kva_top slew on the bus tail and the snapshot
top-route-11   kva_top   detailed routing (av)  -56.5      -854.2        -0.2       n/a         0       10,357 um2   kva_top slew on the bus tail and the snapshot
top-final-11   kva_top   final, GDS (aw)        -56.5      n/a           -0.2       n/a         0       10,357 um2   kva_top slew on the bus tail and the snapshot
top-place-33   kva_top   placement (ax)         -129.0     -5,815        +1.2       n/a         n/a     8,170 um2    kva_top slew on the bus tail and the snapshot
top-cts-18     kva_top   clock tree (ax)        -34.3      -355          +3.8       n/a         n/a     9,084 um2    kva_top slew on the bus tail and the snapshot
top-grt-23     kva_top   global routing (ay)    +5.8       0             +1.9       82          n/a     10,231 um2   kva_top slew repair by net class
top-route-12   kva_top   detailed routing (az)  -33.9      -85.5         +1.2       n/a         0       10,231 um2   kva_top slew repair by net class
top-final-12   kva_top   final, GDS (ba)        -33.9      n/a           +1.2       n/a         0       10,231 um2   kva_top slew repair by net class
=============  ========  =====================  =========  ============  =========  ==========  ======  ===========  ============================

The cell area leaves out the macros, taps and, at the top, the partitions. Run *part-repair-1*
repaired the placed database of run *part-place-3* for setup and hold (332 hold buffers) and was
not carried on. The runs from *part-cts-1* on start from the placed database of run *part-place-3*.
Runs *part-grt-1* and *part-grt-2* were stopped while the router still overflowed, and run
*part-grt-3* stopped in the stage's own repair, so they have no timing. Timing of runs
*part-grt-4* to *part-grt-6* uses global-route parasitics.

(a) Stopped in the first pass on SRAM pins off their tracks (DRT-0255). (b) At global route.
(c) Stopped while the router's markers no longer fell. (d) At global placement; in run *top-place-3* legalization then
failed (DPL-0036). (e) Stopped by hand, see the record. (f) Global placement diverged (GPL-0305 or
GPL-0307). (k) Global placement went back to a snapshot at 24.9% overflow (GPL-0999) and was
stopped. (l) Congested global-route cells at the 20th extra iteration, when the run was stopped.
Run *part-route-4* is timed on extracted parasitics; its DRC count is after the
fifth and last pass allowed to it. Run *part-route-8* is timed on extracted parasitics and its DRC
count is after its sixth and last pass; it reuses the clock tree and global route of run
*part-route-7*. The top's cell area at global placement includes the placer's inflation.
(g) Timed on extracted parasitics after the 20th pass; its timing ECO crashed, see the record.
(h) Three passes only, then the final database and GDS; timed on extracted parasitics.
(i) Timed on extracted parasitics after the ECO's route. (j) One detailed-route pass only, then
the final database and GDS; timed on extracted parasitics. (n) Timed on the extracted parasitics
of the router's database, ahead of the timing ECO; clean after its seventh pass. Runs
*part-place-5* to *part-route-12* are one build from synthesis, with the broadcast inputs' 840 ps
budget, whose hold misses set the hold column up to run *part-route-12* and whose setup misses set
the WNS of run *part-eco-3*.
(m) psm on a copy of the final database of run *top-route-3*, with the grid rebuilt from the
script of its row's change, not a flow stage.
(o) Global placement again on a copy of the global-placement database of run *top-place-25*, the
strip logic alone moving; ideal clocks, before repair. Runs *part-place-6* on are one build from
synthesis with the broadcast inputs' 800 ps budget and 10 ps minimum. Runs *top-place-26* on are
one build with 10.8 um channels, a 12 um station band and the strip spread, on the views of the
routed partition of run *part-eco-3*. (p) Stopped in the stage's incremental route after the
global route (GRT-0116), with no database. (r) The router's database without the ECO
(``KVA_PART_ECO=0``), timed by the sign-off command on its extraction; its routing, DRC and LVS
pass there. Run *part-eco-4* stopped on DRT-1231 in its route's third pass with 148 markers.
(s) The global route alone, in a session of its own on the tree-stage database of run
*top-cts-12*, timed on its parasitics before any repair.
(t) Congested global-route cells at the fifth extra iteration, when the run was stopped.
(u) The global route alone on one thread, on the tree-stage database of run *top-cts-12*, with
no Liberty loaded, so no timing: 0, 5 and 10 extra iterations.
(v) Two passes only (15,355 markers after the first), stopped there by its setting; no timing.
(w) Stopped during its route: the resizer added no hold buffer under shift's 0 ps arrival (hold
-9.8 ps on estimated wires). (x) Setup and hold from the full sign-off run (SIGNOFF PASS), hold
in mode shift.
(y) Timed on the flow's extraction of the router's database in the final stage, with the top's
ECO left out (``KVA_TOP_ECO=0``).
(z) Run *part-eco-8* again after a change to the ECO script that the partition does not use (the
top's hold cells); the flow's timing, with hold in mode func, and the final netlist are the same.
(aa) Stopped in the ECO's incremental global route, after its repair, on the router's database
of run *top-route-5*; setup after the repair on estimated wires. (ab) The same repair as run
*top-eco-2*, stopped halfway through the router's first pass; the DRC column is the markers at
that point. (ac) Run *part-eco-8* again after the top's ECO settings were added to the ECO
script; setup and hold from its full sign-off run (SIGNOFF PASS), the same as run *part-eco-8*.
(ad) One detailed-route pass only (``KVA_TOP_ROUTE_ITERATIONS=0``), on 7 threads; no timing.
(ae) Full route on 12 threads; timed by the flow's extraction in the final stage, as (y).
(af) Stopped 14 minutes into the ECO router's first pass, at 30%; setup after the repair on
estimated wires, and the DRC column is the markers at that point. (ag) The final stage with
``KVA_TOP_ECO=0`` on the router's database of run *top-route-7*; setup and hold from the sign-off
command's whole run (35 and 8 endpoints).
(ah) Global placement without pins diverged (GPL-0305) on the netlist with the broadcast
stations free. (ai) The first routing, before the repair. (aj) Full route on 14 threads; timed by
the flow's extraction in the final stage, as (y). (ak) The final stage with ``KVA_TOP_ECO=0`` on
the router's database of run *top-route-8*; setup and hold from the sign-off command's timing
checks (25 and 457 endpoints). (al) The partition built again from synthesis on a new
build machine by the flow of runs *part-place-7* to *part-eco-10*, on 7 threads, with their
figures; its full sign-off run passes (SIGNOFF PASS, 29 checks). (am) Left after the five extra
iterations, 173 of it on M6, mostly in the spine beside PC0 and PC1 where the placer put the
broadcast unit's configuration snapshot. (an) Route on 12 threads, 20 passes; timed by the flow's
extraction in the final stage, as (y). (ao) The final stage with ``KVA_TOP_ECO=0`` on the
router's database of run *top-route-9*; setup and hold from the sign-off command's timing checks
(38 and 22 endpoints), the same in its whole run. (ap) The same placement as run *top-place-31*,
in the build tree. (aq) Left after the five extra iterations, before the repair, in single global
cells spread over the channels and the spine. (ar) Route on 12 threads, 8 passes; timed by the
flow's extraction in the final stage, as (y). (as) The final stage with ``KVA_TOP_ECO=0`` on the
router's database of run *top-route-10*; setup and hold from the sign-off command's whole run
(15 and 27 endpoints). (at) Stopped in its route's retry after DRT-1231, at 20% of the first pass, on
the router's database of run *top-route-10*; setup and hold after the repair on estimated wires,
and the DRC column is the markers at that point.
(au) Left after the five extra iterations, before the repair; setup and hold from the stage's
report on the platform's layer values, as for run *top-grt-21*, where the repair's own estimate
with the new bus layer values read -90.1 ps and +2.5 ps. (av) Route on 12 threads, 9 passes; timed
by the flow's extraction in the final stage, as (y). (aw) The final stage with ``KVA_TOP_ECO=0`` on
the router's database of run *top-route-11*; setup and hold from the sign-off command's whole run
(34 endpoints and 1). (ax) A trial outside the flow: the configuration snapshot's banks held in a
region 40 um wide at the foot of the spine, inside the strip, built from synthesis on 3 threads in
a build tree of its own, with the routed partition's views at every stage.
(ay) Left after the five extra iterations, before the repair; setup and hold from the stage's
report on the platform's layer values, as for run *top-grt-21*, where the repair's own estimate
read +1.1 ps and +9.5 ps on its general values and -40.7 ps and +10.0 ps on its dense ones.
(az) Route on 12 threads, 8 passes; timed by the flow's extraction in the final stage, as (y).
(ba) The final stage with ``KVA_TOP_ECO=0`` on the router's database of run *top-route-12*;
setup from the sign-off command's whole run (14 endpoints), where hold meets.

Cell counts at synthesis
------------------------

The plan estimated 26,000 cells for a partition and 17,000 at the top. The flow's synthesis
(speed-mapped ABC, RVT and LVT) gave these counts:

========  ============  ======  =========================================================
level     run           cells   note
========  ============  ======  =========================================================
kva_part  part-place-2  47,677  9,054 um2 with the SRAMs, which sized the core at 53%
kva_part  part-place-3  49,209  9,223 um2 with the SRAMs, 53.9% of that core
kva_top   top-gpl-3     41,836  besides the partitions
========  ============  ======  =========================================================

A Yosys mapping for area alone gave 27,091 cells for the partition and 28,577 for the top, so
about half of the flow's count is the speed mapping's buffering and duplication. The lanes and
the aligned adder tree are 12,300 of the partition's cells in that mapping. ``LANES`` stays at
32. At 16 lanes the lanes and the tree would halve, but the read port would need a FIFO of about
23 beats of 262 bits (about 6,000 flops) for the longest round trip, which would take back more
than the saving. No 16-lane trial was synthesized.

The command of that area-only mapping was not recorded. A recorded one, which keeps the flow's
hierarchy, gives 35,228 cells for the partition and 35,342 for the top (document *IMPOST-KVA
specification*, section Size). By that mapping the speed mapping makes up 28% of the flow's count
in the partition and 17% at the top, not about half, and ``LANES`` still stays at 32.
