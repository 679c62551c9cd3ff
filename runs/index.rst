====================
Kerikeri-ILB Runs
====================

1 Run table
===========

Each implementation run that decided something is listed below with the
stage it reached. Slacks are at the SS corner in ``func`` with the clocks as
they stood at that stage (ideal before the clock tree). A dash marks a figure
that the stage does not give. The DRC column of P3 is the detailed router's
own count when the run was stopped, not a DRC deck result. T10's is the
detailed router's own count after its two passes. T23's is the router's count after its first
pass, T25's after its last, T26's after its third (the run was ended in its fourth), T27's after its seventh (stopped in its eighth), whose slacks are the round's own before its route, T29's, T34's and T36's after their last, whose slacks are those of their global routes after repair, T31's and T35's before repair, T37's the router's count after its last repair round with the final stage's flow slacks, S18's on the first func round, S20's and S21's the routing check's count and their worst hold in ``shift`` at SS, P15's the partition's hold round (``func`` setup and ``shift`` hold at FF after it), S22's and S23's the routing check's count and the worst ``shift`` hold (FF), T40's its first round's report in its own session, T41's the full route's count with the final stage's flow slacks, S24's and S25's the routing check's count and the worst ``shift`` hold at SS, S26's and S27's the routing check's count and the worst ``shift`` hold (FF), T42's the full route's count with the final stage's flow slacks, S28's and S29's the routing check's count and the worst ``shift`` hold at SS, and P9's that of its repair round. The figures of S1 and S2 are sign-off's own: their DRC column counts
the rule violations of the routing check, and their hold is the worst in
``shift`` at SS. ``runs/signoff.csv`` holds the figures of the recorded
sign-off runs.

=== ================ =============== ======== ========== ============== ======== ====== ========== =====================================
Run Level            Stage           WNS (ps) TNS (ps)   Hold (ps)      Overflow DRC    Area (um2) Record
=== ================ =============== ======== ========== ============== ======== ====== ========== =====================================
P1  ``ilb_link``     placement       +63.0    0          --             --       --     4,386      `P1 <p1_ilb_link_place.rst>`_
T1  ``kerikeri_ilb`` global place    -3,429.6 -3.13e6    --             --       --     --         `T1 <t1_kerikeri_ilb_place.rst>`_
P2  ``ilb_link``     global route    +0.4     0          +0.2 (FF)      0        --     6,696      `P2 <ilb_link_route.rst>`_
T2  ``kerikeri_ilb`` placement       -3,450   --         --             --       --     --         `T2 <kerikeri_ilb_t2_place.rst>`_
T3  ``kerikeri_ilb`` global route    -455.5   -8,761.7   +5.0 (FF)      243,823  --     --         `T3 <kerikeri_ilb_t3_route.rst>`_
T4  ``kerikeri_ilb`` clock tree      -112.3   -14,807.3  +2.1 (FF)      32,856   --     89,337     `T4 <kerikeri_ilb_t4_place.rst>`_
P3  ``ilb_link``     detail route    +0.4     0          +0.2 (FF)      0        1,118  6,696      `P3 <ilb_link_route.rst>`_
P4  ``ilb_link``     clock tree      +14.3    0          +9.6 (FF)      --       --     5,925      `P4 <p4_ilb_link_route.rst>`_
T5  ``kerikeri_ilb`` clock tree      --       --         --             --       --     --         `T5 <t5_kerikeri_ilb_spine.rst>`_
T6  ``kerikeri_ilb`` clock tree      -55.8    -3,819.2   -83.6 (FF)     --       --     90,486     `T6 <t5_kerikeri_ilb_spine.rst>`_
T7  ``kerikeri_ilb`` clock tree      -33.7    -770.9     -19.4 (FF)     --       --     90,531     `T7 <t5_kerikeri_ilb_spine.rst>`_
T8  ``kerikeri_ilb`` global route    -778.7   -279,986.4 --             0        --     90,607     `T8 <t8_kerikeri_ilb_route.rst>`_
P5  ``ilb_link``     final           -11.1    -32.7      +3.3 (FF)      0        14     6,002      `P5 <p4_ilb_link_route.rst>`_
S1  ``ilb_link``     sign-off on P5  -11.1    -32.7      -184.0 (shift) --       6      5,968      `S1 <s1_ilb_link_signoff.rst>`_
T9  ``kerikeri_ilb`` global route    -990.8   -282,725.0 --             0        --     90,520     `T9 <t9_kerikeri_ilb_route.rst>`_
T10 ``kerikeri_ilb`` final           -1,113.7 -352,019.2 -339.6 (FF)    0        3,180  90,520     `T10 <t10_kerikeri_ilb_route.rst>`_
T11 ``kerikeri_ilb`` global route    -1,998.8 -457,997.8 -157.1 (FF)    74       --     90,421     `T11 <t11_kerikeri_ilb_density.rst>`_
S2  ``kerikeri_ilb`` sign-off on T10 -1,113.7 --         -802.5 (shift) --       2,810  90,265     `S2 <t10_kerikeri_ilb_route.rst>`_
S3  ``kerikeri_ilb`` sign-off on T10 -1,113.7 --         -802.5 (shift) --       2,810  90,265     `S3 <t10_kerikeri_ilb_route.rst>`_
T12 ``kerikeri_ilb`` global route    -1,816.3 -567,084.2 --             14       --     90,587     `T12 <t12_kerikeri_ilb_regions.rst>`_
T13 ``kerikeri_ilb`` global route    -1,556.3 -427,860.2 --             0        --     90,242     `T13 <t12_kerikeri_ilb_regions.rst>`_
T14 ``kerikeri_ilb`` global route    -1,425.4 -220,789.9 -110.5 (FF)    0        --     90,508     `T14 <t14_kerikeri_ilb_detours.rst>`_
T15 ``kerikeri_ilb`` global route    -941.5   -661,545.9 -153.3 (FF)    47       --     90,656     `T15 <t14_kerikeri_ilb_detours.rst>`_
T16 ``kerikeri_ilb`` global route    --       --         --             --       --     --         `T16 <t14_kerikeri_ilb_detours.rst>`_
P6  ``ilb_link``     final           +1.0     0          +6.2 (FF)      0        0      5,991      `P6 <p6_ilb_link_route.rst>`_
S4  ``ilb_link``     sign-off on P6  +1.0     --         -30.1 (shift)  --       115    5,991      `S4 <p6_ilb_link_route.rst>`_
P7  ``ilb_link``     final           +1.0     0          +6.2 (FF)      0        0      6,000      `P7 <p6_ilb_link_route.rst>`_
S5  ``ilb_link``     sign-off on P7  +1.0     --         -25.5 (shift)  --       131    6,000      `S5 <p6_ilb_link_route.rst>`_
T17 ``kerikeri_ilb`` placement       -12.5    -13.7      --             --       --     90,197     `T17 <t17_kerikeri_ilb_floorplan.rst>`_
T18 ``kerikeri_ilb`` placement       -6.9     -8.1       --             --       --     90,277     `T18 <t17_kerikeri_ilb_floorplan.rst>`_
T19 ``kerikeri_ilb`` global route    -675.5   -584,576.8 -810.2 (FF)    0        --     92,251     `T19 <t17_kerikeri_ilb_floorplan.rst>`_
T20 ``kerikeri_ilb`` global route    -181.9   -14,094.4  -181.6 (FF)    0        --     90,726     `T20 <t17_kerikeri_ilb_floorplan.rst>`_
T21 ``kerikeri_ilb`` global route    -182.9   -22,750.5  -101.4 (FF)    0        --     90,646     `T21 <t17_kerikeri_ilb_floorplan.rst>`_
T22 ``kerikeri_ilb`` global route    -17.4    -17.4      -57.3 (FF)     0        --     90,745     `T22 <t17_kerikeri_ilb_floorplan.rst>`_
P8  ``ilb_link``     final           -0.1     -0.1       +6.2 (FF)      0        0      6,019      `P8 <p8_ilb_link_eco.rst>`_
S6  ``ilb_link``     sign-off on P8  -0.1     --         -1.7 (shift)   --       127    6,019      `S6 <p8_ilb_link_eco.rst>`_
P9  ``ilb_link``     repair round    --       --         -20.6 (shift)  --       0      --         `P9 <p9_ilb_link_rounds.rst>`_
P10 ``ilb_link``     final           +8.7     0          +5.8 (FF)      0        0      6,020      `P10 <p9_ilb_link_rounds.rst>`_
S9  ``ilb_link``     sign-off on P10 +8.7     --         +3.4 (shift)   --       168    6,020      `S9 <p9_ilb_link_rounds.rst>`_
T23 ``kerikeri_ilb`` detail route    --       --         --             0        18,507 --         `T23 <t23_kerikeri_ilb_route.rst>`_
T24 ``kerikeri_ilb`` placement       -320.9   -43,176.0  --             --       --     91,589     `T24 <t23_kerikeri_ilb_route.rst>`_
T25 ``kerikeri_ilb`` detail route    --       --         --             0        0      --             `T25 <t23_kerikeri_ilb_route.rst>`_
S8  ``kerikeri_ilb`` timing on T22   -101.4   --         -681.1 (shift) --       --     --         `S8 <t23_kerikeri_ilb_route.rst>`_
S10 ``kerikeri_ilb`` sign-off on T25 -101.2   --         -136.7 (FF)    --       1      --         `S10 <t23_kerikeri_ilb_route.rst>`_
T26 ``kerikeri_ilb`` detail route    --       --         --             0        1,698  --         `T26 <t26_kerikeri_ilb_scan.rst>`_
T27 ``kerikeri_ilb`` repair round    -9.9     --         -82.2 (FF)     --       334    --         `T27 <t26_kerikeri_ilb_scan.rst>`_
S13 ``ilb_link``     sign-off on P11 +8.7     --         +3.4 (shift)   --       168    --         `S13 <t26_kerikeri_ilb_scan.rst>`_
T28 ``kerikeri_ilb`` clock tree      +2.2     0          +4.2           --       --     --         `T28 <t26_kerikeri_ilb_scan.rst>`_
P11 ``ilb_link``     final           +8.7     0          +5.8 (FF)      0        0      --         `P11 <t26_kerikeri_ilb_scan.rst>`_
P12 ``ilb_link``     final           +8.7     0          +5.8 (FF)      0        0      --         `P12 <t29_kerikeri_ilb_route.rst>`_
T29 ``kerikeri_ilb`` detail route    -39.8    -782.3     -106.0 (FF)    0        0      --         `T29 <t29_kerikeri_ilb_route.rst>`_
S14 ``kerikeri_ilb`` sign-off on T29 -92.7    --         -174.5 (FF)    --       0      --         `S14 <t29_kerikeri_ilb_route.rst>`_
T30 ``kerikeri_ilb`` global route    -0.7     -1.6       -79.6 (FF)     0        --     --         `T30 <t29_kerikeri_ilb_route.rst>`_
T31 ``kerikeri_ilb`` global route    -216.7   -40,286.5  -187.5 (FF)    0        --     --         `T31 <t29_kerikeri_ilb_route.rst>`_
T32 ``kerikeri_ilb`` detail route    --       --         --             0        0      --         `T32 <t29_kerikeri_ilb_route.rst>`_
S15 ``kerikeri_ilb`` sign-off on T32 -83.3    --         -183.5 (FF)    --       0      --         `S15 <t29_kerikeri_ilb_route.rst>`_
T33 ``kerikeri_ilb`` global route    -16.5    -189.5     -35.0 (FF)     0        --     --         `T33 <t29_kerikeri_ilb_route.rst>`_
T34 ``kerikeri_ilb`` detail route    +0.2     0.0        -55.2 (FF)     0        0      --         `T34 <t34_kerikeri_ilb_route.rst>`_
S16 ``kerikeri_ilb`` sign-off on T34 -58.2    --         -137.7 (FF)    --       0      --         `S16 <t34_kerikeri_ilb_route.rst>`_
T35 ``kerikeri_ilb`` global route    -226.6   -40,724.7  -147.3 (FF)    0        --     --         `T35 <t34_kerikeri_ilb_route.rst>`_
T36 ``kerikeri_ilb`` detail route    --       --         --             0        183    --         `T36 <t34_kerikeri_ilb_route.rst>`_
S17 ``kerikeri_ilb`` sign-off on T36 -76.8    --         -88.0 (FF)     --       --     --         `S17 <t34_kerikeri_ilb_route.rst>`_
T37 ``kerikeri_ilb`` final           -60.8    -985.9     -5.2 (FF)      --       51     91,140     `T37 <t37_kerikeri_ilb_rounds.rst>`_
S18 ``kerikeri_ilb`` sign-off on T37 -54.7    --         -30.1 (FF)     --       --     --         `S18 <t37_kerikeri_ilb_rounds.rst>`_
S20 ``kerikeri_ilb`` sign-off on T37 -70.5    --         -118.5 (shift) --       1,514  --         `S20 <t37_kerikeri_ilb_rounds.rst>`_
T38 ``kerikeri_ilb`` detail route    --       --         --             --       0      --         `T38 <t37_kerikeri_ilb_rounds.rst>`_
S21 ``kerikeri_ilb`` sign-off on T38 -69.1    --         -118.0 (shift) --       0      --         `S21 <t38_kerikeri_ilb_reroute.rst>`_
P15 ``ilb_link``     repair round    -326.8   --         +10.7 (shift)  --       --     --         `P15 <t38_kerikeri_ilb_reroute.rst>`_
P14 ``ilb_link``     final           +3.4     0          +4.9 (FF)      0        0      --         `P14 <p14_ilb_link_reroute.rst>`_
S22 ``ilb_link``     sign-off on P14 +3.4     --         +2.8 (shift)   --       0      --         `S22 <p14_ilb_link_reroute.rst>`_
S23 ``ilb_link``     sign-off on P14 +3.4     --         +2.8 (shift)   --       0      --         `S23 <p14_ilb_link_reroute.rst>`_
T40 ``kerikeri_ilb`` repair round    -111.6   --         -28.9 (FF)     --       --     --         `T40 <t41_kerikeri_ilb_rebuild.rst>`_
T41 ``kerikeri_ilb`` final           -50.2    -2,297.5   -16.9 (FF)     --       0      90,949     `T41 <t41_kerikeri_ilb_rebuild.rst>`_
S24 ``kerikeri_ilb`` sign-off on T41 -50.2    --         -73.3 (shift)  --       0      --         `S24 <t41_kerikeri_ilb_rebuild.rst>`_
S25 ``kerikeri_ilb`` sign-off on T41 -50.2    --         -73.3 (shift)  --       0      --         `S25 <t41_kerikeri_ilb_rebuild.rst>`_
P16 ``ilb_link``     final           +7.0     0          +6.4 (FF)      0        0      --         `P16 <p16_ilb_link_mends.rst>`_
S26 ``ilb_link``     sign-off on P16 +7.0     --         +6.4 (shift)   --       0      --         `S26 <p16_ilb_link_mends.rst>`_
S27 ``ilb_link``     sign-off on P16 +7.0     --         +6.4 (shift)   --       0      --         `S27 <p16_ilb_link_mends.rst>`_
T42 ``kerikeri_ilb`` final           -12.7    -49.9      -3.5 (FF)      --       0      90,890     `T42 <t42_kerikeri_ilb_mends.rst>`_
S28 ``kerikeri_ilb`` sign-off on T42 -8.2     --         -136.4 (shift) --       0      --         `S28 <t42_kerikeri_ilb_mends.rst>`_
S29 ``kerikeri_ilb`` sign-off on T42 -8.2     --         -136.4 (shift) --       0      --         `S29 <t42_kerikeri_ilb_mends.rst>`_
P17 ``ilb_link``     final           +17.8    0          +4.5 (FF)      0        0      --         `P17 <p18_ilb_link_ties.rst>`_
S30 ``ilb_link``     sign-off on P17 +17.8    --         +4.5 (shift)   --       0      --         `S30 <p18_ilb_link_ties.rst>`_
P18 ``ilb_link``     final           +18.2    0          +4.9 (FF)      0        0      --         `P18 <p18_ilb_link_ties.rst>`_
S31 ``ilb_link``     sign-off on P18 +18.2    --         +4.9 (shift)   --       0      --         `S31 <p18_ilb_link_ties.rst>`_
T43 ``kerikeri_ilb`` routing (stopped) --       --         --             --       --     --         `T43 <t44_kerikeri_ilb_resets.rst>`_
T44 ``kerikeri_ilb`` final           -62.0    -7,168.1   -26.7 (FF)     --       331    91,878     `T44 <t44_kerikeri_ilb_resets.rst>`_
S32 ``kerikeri_ilb`` sign-off on T44 -62.0    --         -65.3 (shift)  --       331    --         `S32 <t44_kerikeri_ilb_resets.rst>`_
P19 ``ilb_link``     final           +4.6     0          +4.7 (FF)      0        0      --         `P19 <p19_ilb_link_settle.rst>`_
S33 ``ilb_link``     sign-off on P19 +4.6     --         +4.7 (shift)   --       0      --         `S33 <p19_ilb_link_settle.rst>`_
T45 ``kerikeri_ilb`` routing (stopped) --       --         --             --       --     --         `T45 <t46_kerikeri_ilb_balance.rst>`_
T46 ``kerikeri_ilb`` final           -50.7    -1,334.1   -11.8 (FF)     --       0      --         `T46 <t46_kerikeri_ilb_balance.rst>`_
S34 ``kerikeri_ilb`` sign-off on T46 -50.7    --         -151.3 (shift) --       0      --         `S34 <t46_kerikeri_ilb_balance.rst>`_
T47 ``kerikeri_ilb`` threshold ECO   +12.7    0          -7.6 (FF)      --       0      --         `T47 <t46_kerikeri_ilb_balance.rst>`_
S35 ``kerikeri_ilb`` sign-off on T47 -3.0     --         -151.3 (shift) --       --     --         `S35 <t46_kerikeri_ilb_balance.rst>`_
T48 ``kerikeri_ilb`` threshold ECO   +12.7    0          -7.6 (FF)      --       0      92,156     `T48 <t46_kerikeri_ilb_balance.rst>`_
S36 ``kerikeri_ilb`` sign-off on T48 -3.0     --         -151.3 (shift) --       0      --         `S36 <t46_kerikeri_ilb_balance.rst>`_
=== ================ =============== ======== ========== ============== ======== ====== ========== =====================================
