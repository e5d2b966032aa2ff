.. ============================================================================
.. index.rst: table of implementation runs
.. ============================================================================

=================
Moat-Egret runs
=================

Every run that decided something is listed below, failed ones too. The WNS
column gives the worst slack, positive where timing is met. Timing is
at the slow corner (ASAP7 SS) with 5% OCV, in the functional mode, with ideal
clocks before the clock tree. From run 7 on, clocks are propagated through the
built tree, and from the ECO on, timing is on extracted wires at every corner,
the worst of them given. Overflow and DRC count are given once a run has reached
global and detailed routing. Area is standard-cell
area, with the utilization of the core less macros.

=====  ===========  ============  ========  =========  ========  =========  ========  =====  ==========================  ==========================
Run    Level        Stage         WNS (ps)  TNS (ps)   Hold(ps)  Overflow   DRC       LANES  Area (um2), utilization     Record
=====  ===========  ============  ========  =========  ========  =========  ========  =====  ==========================  ==========================
1      match_slice  synthesis     \         \          \         \          \         4      3,388                       first_synthesis.rst
1      match_slice  synthesis     \         \          \         \          \         3      3,140                       first_synthesis.rst
1      delivery     synthesis     \         \          \         \          \         \      \                           first_synthesis.rst
2      match_slice  placement     -15.1     -2,347     \         \          \         4      57.9%                       placement.rst
2      delivery     placement     +4.5      0          \         \          \         4      53.9%                       placement.rst
2      moat_egret   placement     +143.6    0          -6.0      \          \         4      estimate on abstracts       placement.rst
3      match_slice  placement     -2.6      -9.6       \         \          \         3      55.7%                       placement.rst
4      match_slice  placement     -2.0      -2.0       -6.5      \          \         3      3,958, 58.6%                placement.rst
4      delivery     placement     +82.9     0          -6.9      \          \         3      1,819, 53.8%                placement.rst
4      moat_egret   placement     -104.6    -104.6     -5.9      \          \         3      1,408, on abstracts         placement.rst
6      match_slice  placement     +0.7      0          -6.5      \          \         3      3,958, 58.6%                placement.rst
6      delivery     placement     +82.9     0          -6.9      \          \         3      1,819, 53.8%                placement.rst
6      moat_egret   placement     +6.6      0          -5.9      \          \         3      1,411, on abstracts         placement.rst
5      match_slice  clock tree    -208      \          \         \          \         3      stopped in repair           slice_clock_tree_trial.rst
7      match_slice  clock tree    -0.7      -1.1       +6.0      \          \         3      4,504, 66.7%                clock_trees.rst
7      delivery     clock tree    0         0          +6.1      \          \         3      \                           clock_trees.rst
8      delivery     global route  0         0          +6.3      0          \         3      \                           routing.rst
8      match_slice  global route  -14.3     -726       stopped    4          \         3      \                           routing.rst
8      match_slice  global route  -91.8     -1,466     \         165        \         3      30 iterations, stopped      routing.rst
8      match_slice  global route  -1.1      -2.0       +6.0      1          \         3      no repair, placement RC     routing.rst
8      delivery     sign-off      +7.6      0          +6.6      \          0         3      2,071, 79.6%                signoff_delivery.rst
8      match_slice  ECO           +5.3      \          -100.4    \          \         3      DRT-1231, stopped           routing.rst
9      moat_egret   clock tree    -175.1    -301       +0.2      \          \         3      on the slice's tree views   top_level.rst
9      moat_egret   detailed rte  +1.9      0          -62.3     132        14        3      32,359, placement RC        top_level.rst
10     delivery     detailed rte  +66.6     0          -30.7     0          0         3      extracted, before the ECO   second_pass.rst
10     delivery     sign-off      +31.7     0          +4.4      \          0         3      SIGNOFF PASS                second_pass.rst
10     match_slice  global route  -1.1      -2.0       +6.0      31         \         3      clocks on M4 to M6          second_pass.rst
10     match_slice  detailed rte  -145.2    -34,710    -53.2     \          0         3      extracted, before the ECO   second_pass.rst
10     match_slice  ECO           -293.8    -37,095    +21.7     \          0         3      final report, SS            second_pass.rst
11     moat_egret   global route  \         \          \         39,564     \         3      logic in channels, stopped  second_pass.rst
11     moat_egret   detailed rte  0.0       0          -26.2     0          0         3      channels blocked (soft)     second_pass.rst
11     moat_egret   ECO           -7.1      -7.1       +23.2     \          213       3      final report SS, 526c79d    third_pass.rst
12     moat_egret   global route  0.0       0          +4.4      0          \         3      register regions            third_pass.rst
12     moat_egret   detailed rte  \         \          \         \          0         3      before the ECO              third_pass.rst
12     moat_egret   ECO           -167.5    -4,726     +9.9      \          170       3      final report SS             third_pass.rst
12     moat_egret   sign-off      -167.5    -4,726     -0.8      \          \         3      SIGNOFF FAIL                third_pass.rst
13     moat_egret   ECO           -152.1    -2,697     +10.8     \          185       3      balance on mean views       third_pass.rst
13     moat_egret   sign-off      -152.1    -2,697     -11.0     \          \         3      SIGNOFF FAIL                third_pass.rst
12     delivery     sign-off      +31.7     0          +4.4      \          0         3      run 10, SIGNOFF PASS        third_pass.rst
12     match_slice  sign-off      -279.1    \          -4.5      \          0         3      run 10, SIGNOFF OPEN        third_pass.rst
14     match_slice  global route  -0.6      -0.6       +4.3      30         \         3      next build, placement RC    third_pass.rst
15     match_slice  global route  -1.3      -5.5       +15.6     154        \         3      centred banks, tree hold    fourth_pass.rst
15     match_slice  global route  -0.8      -1.8       +19.9     79         \         3      banks between columns       fourth_pass.rst
15     match_slice  global route  -0.8      -0.8       -7.5      0          \         3      banks at the band's ends    fourth_pass.rst
15     match_slice  detailed rte  -64.1     -4,246     -26.3     \          0         3      extracted, before the ECO   fourth_pass.rst
15     match_slice  sign-off      -1.0      -1.0       met       \          0         3      27,363 cells, SIGNOFF OPEN  fourth_pass.rst
15     delivery     global route  0.0       0          +21.4     0          \         3      hold at the tree stage      fourth_pass.rst
15     delivery     detailed rte  +12.9     0          -16.8     \          0         3      extracted, before the ECO   fourth_pass.rst
15     delivery     sign-off      +16.7     0          +2.0      \          0         3      2,009.8, SIGNOFF PASS       fourth_pass.rst
15     moat_egret   placement     \         \          \         \          \         3      2,334 broadcast repeaters   fourth_pass.rst
15     moat_egret   global route  0.0       0          +8.2      0          \         3      on the early views          fourth_pass.rst
15     moat_egret   detailed rte  -240.0    -2,335     -40.2     \          0         3      extracted, final views      fourth_pass.rst
15     moat_egret   ECO           -85.4     -325       -9.7      \          87        3      round 1, stopped in 2       fourth_pass.rst
16     match_slice  global route  0.0       0          -7.3      0          \         3      placement RC, new RTL       fifth_pass.rst
16     match_slice  detailed rte  -13.9     -399       -22.8     \          0         3      extracted, before the ECO   fifth_pass.rst
16     match_slice  ECO           \         \          \         \          132       3      round 1, 24 and 64 iter.    fifth_pass.rst
16     match_slice  ECO           \         \          \         \          65        3      tie nets fixed, stopped     fifth_pass.rst
16     delivery     sign-off      +21.6     0          +2.9      \          0         3      2,009.3, SIGNOFF PASS       fifth_pass.rst
16     moat_egret   global route  0.0       0          +7.7      0          \         3      relay ends held             fifth_pass.rst
16     moat_egret   detailed rte  +15.6     0          -42.9     \          0         3      extracted, run 15 slice     fifth_pass.rst
16     moat_egret   ECO           \         \          \         \          1,740     3      trial, round 1, stopped     fifth_pass.rst
17     match_slice  global route  0.0       0          +22.7     0          \         3      port buffers placed         sixth_pass.rst
17     match_slice  detailed rte  -16.3     -204       -35.1     \          0         3      extracted, before the ECO   sixth_pass.rst
17     match_slice  ECO           +10.7     0          +8.0      \          0         3      both rounds routed clean    sixth_pass.rst
17     match_slice  sign-off      +10.7     0          +8.0      \          0         3      27,592 cells, SIGNOFF PASS  sixth_pass.rst
17     delivery     sign-off      +17.2     0          -4.9      \          0         3      SDC before RC, FAIL         sixth_pass.rst
17     delivery     sign-off      +16.0     0          +2.1      \          0         3      2,013.7, SIGNOFF PASS       sixth_pass.rst
17     moat_egret   global route  0.0       0          -2.5      0          \         3      409 hold buffers placed     sixth_pass.rst
17     moat_egret   detailed rte  +64.1     0          -21.6     \          0         3      extracted, run 17 slice     sixth_pass.rst
17     moat_egret   ECO           +29.2     0          +1.8      \          0         3      round 1, routed clean       sixth_pass.rst
17     moat_egret   sign-off      +28.5     0          +7.9      \          0         3      SIGNOFF FAIL: ir, slew      sixth_pass.rst
17     moat_egret   flat timing   met       0          -11.3     \          \         3      flat skew 126.9 ps at SS    sixth_pass.rst
18     match_slice  sign-off      +10.7     0          +8.0      \          0         3      27,590 cells, SIGNOFF PASS  seventh_pass.rst
18     delivery     sign-off      +16.0     0          +2.1      \          0         3      2,013.7, SIGNOFF PASS       seventh_pass.rst
18     moat_egret   global route  -22.7     -22.7      +2.5      0          \         3      699 hold buffers placed     seventh_pass.rst
18     moat_egret   detailed rte  +33.3     0          -0.6      \          0         3      extracted, clock groups     seventh_pass.rst
18     moat_egret   ECO           +73.1     0          -1.4      \          0         3      round 1, routed clean       seventh_pass.rst
18     moat_egret   sign-off      +78.2     0          +8.1      \          0         3      SIGNOFF FAIL: slew          seventh_pass.rst
18     moat_egret   flat timing   +13.9     0          +1.4      \          \         3      flat skew 81.6 ps at FF     seventh_pass.rst
18b    moat_egret   global route  -22.7     -22.7      +2.5      0          \         3      699 hold buffers placed     seventh_pass.rst
18b    moat_egret   ECO           +63.9     0          -8.8      \          0         3      round 1, routed clean       seventh_pass.rst
18b    moat_egret   sign-off      +63.5     0          +8.2      \          0         3      SIGNOFF FAIL: slew, 4 pins  seventh_pass.rst
18b    moat_egret   flat timing   +6.6      0          +7.6      \          \         3      flat skew 77.3 ps at SS     seventh_pass.rst
18     match_slice  masked ECO    +7.2      0          +7.3      \          fail      3      SIGNOFF FAIL: routing, drc  seventh_pass.rst
19     match_slice  masked ECO    +7.2      0          +7.3      \          0         3      3.27%, SIGNOFF PASS         eighth_pass.rst
19     moat_egret   flat timing   +3.2      0          +7.6      \          \         3      ECO slices, run 18b top     eighth_pass.rst
19     moat_egret   sign-off      +63.5     0          +8.2      \          0         3      ECO slices, 18b: slew       eighth_pass.rst
19c    delivery     sign-off      +16.0     0          +2.1      \          0         3      clean build, SIGNOFF PASS   eighth_pass.rst
19c    match_slice  sign-off      +10.7     0          +8.0      \          0         3      clean build, SIGNOFF PASS   eighth_pass.rst
19c    match_slice  masked ECO    +7.2      0          +7.3      \          0         3      clean build, SIGNOFF PASS   eighth_pass.rst
19c    moat_egret   sign-off      +75.3     0          +8.0      \          0         3      clean build, FAIL: slew     eighth_pass.rst
19c    moat_egret   flat timing   +13.9     0          +0.5      \          \         3      flat skew 79.1 ps at FF     eighth_pass.rst
20     moat_egret   placement     \         \          \         \          \         3      19 hops, 103 repeaters      ninth_pass.rst
20     moat_egret   global route  -26.2     -26.2      +2.5      0          \         3      on the early views          ninth_pass.rst
20     moat_egret   ECO           +28.7     0          -12.7     \          0         3      round 1, routed clean       ninth_pass.rst
20     delivery     sign-off      +16.0     0          +2.1      \          0         3      clean build, SIGNOFF PASS   ninth_pass.rst
20     match_slice  sign-off      +10.7     0          +8.0      \          0         3      clean build, SIGNOFF PASS   ninth_pass.rst
20     match_slice  masked ECO    +7.2      0          +7.3      \          0         3      clean build, SIGNOFF PASS   ninth_pass.rst
20     moat_egret   sign-off      +30.8     0          +8.3      \          0         3      clean build, FAIL: record   ninth_pass.rst
20     moat_egret   flat timing   +13.9     0          +8.0      \          \         3      flat skew 84.2 ps at SS     ninth_pass.rst
21     delivery     sign-off      +16.0     0          +2.1      \          0         3      clean build, SIGNOFF PASS   tenth_pass.rst
21     match_slice  sign-off      +10.7     0          +8.0      \          0         3      clean build, SIGNOFF PASS   tenth_pass.rst
21     match_slice  masked ECO    +7.2      0          +7.3      \          0         3      clean build, SIGNOFF PASS   tenth_pass.rst
21     moat_egret   sign-off      +30.8     0          +8.3      \          0         3      clean build, SIGNOFF PASS   tenth_pass.rst
21     moat_egret   flat timing   +13.9     0          +8.0      \          \         3      flat skew 84.2 ps at SS     tenth_pass.rst
22     moat_egret   placement     \         \          \         \          \         3      repair held to chain nets   eleventh_pass.rst
22     moat_egret   global route  -6.3      -6.3       +8.0      0          \         3      on the early views          eleventh_pass.rst
22     moat_egret   ECO           +45.3     0          -8.0      \          0         3      round 1, routed clean       eleventh_pass.rst
23     delivery     sign-off      +16.0     0          +2.1      \          0         3      clean build, SIGNOFF PASS   eleventh_pass.rst
23     match_slice  sign-off      +10.7     0          +8.0      \          0         3      clean build, SIGNOFF PASS   eleventh_pass.rst
23     match_slice  masked ECO    +7.2      0          +7.3      \          0         3      clean build, SIGNOFF PASS   eleventh_pass.rst
23     moat_egret   sign-off      +48.7     0          +1.5      \          0         3      clean build, SIGNOFF PASS   eleventh_pass.rst
23     moat_egret   flat timing   +13.9     0          +1.5      \          \         3      flat skew 74.5 ps at SS     eleventh_pass.rst
24     moat_egret   ECO           \         \          +8.1      \          \         3      trial 1, patches dropped    twelfth_pass.rst
24     moat_egret   sign-off      +48.1     0          +8.1      \          0         3      trial 2, SIGNOFF PASS       twelfth_pass.rst
24     delivery     ECO           +16.0     0          +2.1      \          0         3      trial 2, five checks        twelfth_pass.rst
25     delivery     sign-off      +16.0     0          +2.1      \          0         3      SIGNOFF PASS                thirteenth_pass.rst
25     match_slice  sign-off      +10.7     0          +8.0      \          0         3      SIGNOFF PASS                thirteenth_pass.rst
25     match_slice  masked ECO    +7.4      0          +7.3      \          0         3      3.68% touched, PASS         thirteenth_pass.rst
25     moat_egret   placement     \         \          \         \          \         3      stopped, RSZ-3006           thirteenth_pass.rst
25     moat_egret   global route  0         0          +0.8      0          \         3      root delay 6 steps          thirteenth_pass.rst
25     moat_egret   ECO           +24.3     0          +8.1      \          1         3      M3 spacing at a VSS stack   thirteenth_pass.rst
25     moat_egret   sign-off      +22.2     0          +8.1      \          0         3      route fix, SIGNOFF PASS     thirteenth_pass.rst
25     moat_egret   flat timing   -27.0     -432.2     -0.8      \          \         3      FAIL, ports at 595 ps       thirteenth_pass.rst
26     delivery     ECO           -164.6    \          +4.2      \          0         3      trial, -60 ps desc_ready    fourteenth_pass.rst
26     delivery     ECO           +12.1     0          +4.9      \          0         3      545 / -45 ps, cone held     fourteenth_pass.rst
26     delivery     sign-off      +11.6     0          +3.6      \          0         3      SIGNOFF PASS                fourteenth_pass.rst
26     match_slice  sign-off      +10.7     0          +8.0      \          0         3      run 25's layout, PASS       fourteenth_pass.rst
26     match_slice  masked ECO    +7.4      0          +7.3      \          0         3      3.68% touched, PASS         fourteenth_pass.rst
26     moat_egret   global route  -24.6     -58.7      +7.9      0          \         3      core_rst_n at 280 um        fourteenth_pass.rst
26     moat_egret   ECO           +28.7     0          +15.2     \          0         3      hold margin 16 ps           fourteenth_pass.rst
26     moat_egret   sign-off      +29.4     0          +15.2     \          0         3      SIGNOFF PASS                fourteenth_pass.rst
26     moat_egret   flat timing   -8.2      -8.2       +3.1      \          \         3      FAIL, scan_in[2]            fourteenth_pass.rst
27     delivery     sign-off      +14.2     0          +2.1      \          0         3      58.0% start, SIGNOFF PASS   fifteenth_pass.rst
27     moat_egret   global route  -25.4     -43.1      -26.8     0          \         3      hold repair at 8 ps margin  fifteenth_pass.rst
27     moat_egret   ECO           \         \          \         \          153       3      stopped, 1,027 hold bufs    fifteenth_pass.rst
28     delivery     global route  -1.3      -1.3       +22.7     0          \         3      50.99% start                sixteenth_pass.rst
28     delivery     ECO           +13.2     0          +1.1      \          0         3      round 3 stopped, RSZ-0074   sixteenth_pass.rst
28     delivery     sign-off      +14.6     0          +1.6      \          0         3      SIGNOFF PASS                sixteenth_pass.rst
28     match_slice  sign-off      +10.7     0          +8.0      \          0         3      run 25's layout, PASS       sixteenth_pass.rst
28     moat_egret   global route  -172.8    -172.8     +15.8     0          \         3      desc_valid chain detoured   sixteenth_pass.rst
28     moat_egret   global route  0.0       0          +15.8     0          \         3      hold margin 16 ps           sixteenth_pass.rst
28     moat_egret   ECO           +41.6     0          +16.0     \          0         3      180 hold buffers            sixteenth_pass.rst
28     moat_egret   flat timing   +3.0      0          -3.8      \          \         3      FAIL, cfg_rdata hold at FF  sixteenth_pass.rst
28     moat_egret   hold fix      \         \          \         \          0         3      18 delay cells, 28 ps       sixteenth_pass.rst
28     moat_egret   sign-off      +40.8     0          +16.0     \          0         3      SIGNOFF PASS                sixteenth_pass.rst
28     moat_egret   flat timing   +3.9      0          -0.1      \          \         3      FAIL, far_credit at FF      sixteenth_pass.rst
29     moat_egret   hold fix      \         \          \         \          0         3      24 delay cells, 6 on gates  seventeenth_pass.rst
29     moat_egret   sign-off      +40.8     0          +16.0     \          0         3      SIGNOFF PASS                seventeenth_pass.rst
29     moat_egret   flat timing   +3.3      0          +7.0      \          \         3      pass, both corners          seventeenth_pass.rst
30     delivery     sign-off      +11.1     0          +0.4      \          0         3      52.2% start, SIGNOFF PASS   eighteenth_pass.rst
30     moat_egret   measure       \         \          \         \          \         3      FAIL, FF skew 112.8 ps      eighteenth_pass.rst
31     moat_egret   ECO           +43.0     0          +16.0     \          0         3      region repeaters at 55 um   eighteenth_pass.rst
31     moat_egret   sign-off      +45.9     0          +16.0     \          0         3      SIGNOFF PASS, --record      eighteenth_pass.rst
31     moat_egret   flat timing   +6.6      0          +8.0      \          \         3      pass, FF skew 70.5 ps       eighteenth_pass.rst
=====  ===========  ============  ========  =========  ========  =========  ========  =====  ==========================  ==========================

Hold is not repaired before the clock tree, so the placed hold figures are
the port-to-register paths that the tree stage will repair.
