Runs
====

One row per run that reached a stage and decided something. Setup is the
worst slack at the slow corner (SS, 0.63 V, 100 C) with 5 % OCV and 25 ps of
setup uncertainty, hold the worst at the fast corner. Figures before routing
rest on estimated wires. The SRAM Liberty views are typical only, so every
figure that includes them is an estimate.

=== ========= ================================== ============ ============= ========== ========== ========== ==============
#   level     stage reached                      WNS (ps)     TNS (ps)      hold (ps)  overflow   markers    cell area (um2)
=== ========= ================================== ============ ============= ========== ========== ========== ==============
1   slice     placement, 64 entries, no repair   -400.8       -761,103      n/a        n/a        n/a        13,967
2   slice     placement, 44 entries, repair      +23.9        0             n/a        n/a        n/a        11,079
3   top       placement, bounding-box slices     -1,077       -1,361,655    n/a        0          n/a        n/a
4   top       placement, notches, repair         -884         -452,000      n/a        n/a        n/a        9,799
5   top       placement, edge registers          -43          -1,100        n/a        n/a        n/a        n/a
6   slice     final (routed, extracted)          +40.5        0             +2.1       9 tracks   949        11,957
7   top       global route, slice views          -27.7        -108.7        +1.1       27 tracks  n/a        13,840
8   slice     final, 170.64 um outline           +26.2        0             +17.8      0          870 / 605  12,170
9   top       global route on the 170.64 slice   -189.9       -1,655.7      +3.4       n/a        n/a        13,534
10  top       global route, last register stages -625.3       -153,824      -1.7       313 tracks n/a        13,541
11  top       routed, finishing repair (run 4)   +0.6         0             +2.7       50 tracks  0          15,587
12  slice     final, e6663c6                     +21.9        0             +17.5      0          870 / 622  12,200
13  slice     sign-off run, e6663c6, four modes  +3.3         0             +15.6      n/a        n/a        12,200
14  top       routed, 8ac9b83                    -32.9        -846          +2.0       21 tracks  0          15,297
15  top       sign-off run, 8ac9b83, four modes  -34.1        -1,180        >= 0       n/a        n/a        15,297
16  top       routed, M6 bands (grid branch)     -87.4        -5,662        +4.8       21 tracks  0          n/a
17  slice     final, a54fcbb                     +26.7        0             +12.4      0          874        12,120
18  slice     sign-off run, a54fcbb, four modes  +22.2        0             +11.8      n/a        n/a        12,120
19  top       placed, a54fcbb slice, 3c648cd     -43.0        -1,871        n/a        n/a        n/a        13,453
20  top       routed, 3c648cd                    -43.7        -5,702        +4.2       67 tracks  0          15,584
21  slice     sign-off run, 562f530, four modes  +22.2        0             +11.8      n/a        n/a        12,120
22  top       placed, copy loads (xbar branch)   -297.3       -63,571       n/a        n/a        n/a        13,669
23  top       sign-off runs, 6fcf76d, four modes -44.5        -5,552        >= 0       n/a        n/a        15,584
24  top       routed, useful skew, 877bcbc       +5.6         0             +2.1       67 tracks  0          15,630
25  top       sign-off runs, 877bcbc, four modes +7.2         0             +1.8       n/a        n/a        15,630
26  top       routed, clock leaf, 20b5b36        +5.5         0             +2.1       67 tracks  0          15,631
27  top       sign-off runs, 20b5b36, four modes +7.2         0             +1.7       n/a        n/a        15,631
28  slice     final, overflow lines, 174.96 um   +24.9        0             +14.3      0          870 / 427  12,640
29  top       placed, M6 pairs moved, aaae7d4    -46.1        -2,806        n/a        n/a        n/a        13,445
30  top       final, M6 pairs moved, aaae7d4     +6.1         0             -19.4      23 tracks  387        15,613
31  top       placed, bands left out, 645cba3    -99.1        -8,232        n/a        n/a        n/a        13,490
32  top       final, bands left out, 645cba3     +6.1         0             +2.2       11 tracks  0          15,430
33  top       placed, bands moved, 9e91ba6       -44.3        -1,914        n/a        n/a        n/a        n/a
34  top       global route, bands moved, 9e91ba6 n/a          n/a           n/a        347 tracks n/a        n/a
35  top       placed, off the arms, cdf3af5      -29.7        -1,269        n/a        n/a        n/a        13,494
36  top       final, cdf3af5                     +5.8         0             +2.1       19 tracks  0          15,886
37  slice     sign-off run, 3feed37, four modes  +25.0        0             +13.7      n/a        n/a        12,640
38  top       ECO round, 8fd1b14                 +5.5         0             +3.5       n/a        0          15,887
39  top       sign-off runs, 8fd1b14, four modes +8.1         0             +1.2       n/a        n/a        15,887
40  slice     sign-off run, 373163f, PASS        +25.0        0             +13.7      n/a        n/a        12,640
41  top       placed, repaired RTL, ff35d89      -139.4       -20,509       n/a        n/a        n/a        n/a
42  top       placed, 0c4581b                    -376.7       -138,271      n/a        n/a        n/a        n/a
43  top       placed, 02e29d0                    -328.6       -163,335      n/a        n/a        n/a        n/a
44  top       placed, late-pop beat buffer       -255.7       -67,290       n/a        n/a        n/a        n/a
45  top       placed, 2e21e73                    -245.9       -56,350       n/a        n/a        n/a        n/a
46  top       placed, reachable ends, c4e61a5    -51.3        -51.3         n/a        n/a        n/a        n/a
47  top       detailed route stopped, c4e61a5    -149.1 (GR)  -5,698 (GR)   +4.6 (GR)  29 tracks  1,440      15,820
48  top       placed, wready trial (reverted)    -81.1        -899          n/a        n/a        n/a        n/a
49  slice     final, shift hold, 1a07f20         +21.5        0             +15.5      0          870 / 538  12,763
50  top       placed, queues padded, 1104345     -100.1       -8,685        n/a        n/a        n/a        n/a
51  top       final, 1104345                     +5.9         0             +2.4       20 tracks  0          15,765
52  top       ECO trial, capture setup (dropped) -15.2        -15.2         +2.7       n/a        0          15,791
53  top       sign-off timing run, 1104345       -26.9        -75.4         +1.7       n/a        n/a        15,765
54  slice     sign-off run, 395673d, PASS        +23.4        0             +15.0      n/a        n/a        12,763
55  top       global route, 395673d (stopped)    -132.4 (GR)  -49,607 (GR)  -0.8 (GR)  378 tracks n/a        17,118
56  top       placed, effort high (trial)        -337.8       -113,648      n/a        n/a        n/a        n/a
57  top       placed, no register spreading      -155.1       -34,442       n/a        n/a        n/a        13,954
58  top       clock tree, b147661 (stopped)      -91.4        -15,510       +1.9       411 tracks n/a        14,938
59  top       placed by change on 3937bf5        -4.1         -4.1          n/a        n/a        n/a        13,871
60  top       final, a2a1ea9                     +1.9         0             +3.7       30 tracks  0          16,262
61  top       sign-off timing run, a2a1ea9       +6.4         0             +2.9       n/a        n/a        16,262
62  top       final, stronger leaves, e5cf3c1    +5.3         0             +3.7       30 tracks  0          16,262
63  top       sign-off runs, e5cf3c1             +7.2         0             +1.9       n/a        n/a        16,262
64  slice     rebuilt from the checkout, 4b3b3cc +21.5        0             +15.5      0          870        12,763
65  top       rebuilt from the checkout, 4b3b3cc +5.3         0             +3.7       30 tracks  0          16,262
66  top       final, typical-corner leaves,      +5.5         0             +3.5       30 tracks  0          16,263
              dd19167
67  top       sign-off runs, dd19167             +6.3         0             +1.9       n/a        n/a        16,263
68  slice     sign-off run, 0342963, PASS        +23.4        0             +15.0      n/a        n/a        12,763
69  slice     final, merge line repair, 74f2c4c  +26.9        0             +16.0      0          870 / 513  12,715
70  top       placed by change on 3937bf5        -67.6        -1,172        n/a        n/a        n/a        13,757
71  top       final, 74f2c4c (capture -7.9 flat) +9.8         0             +2.4       22 tracks  0          16,083
72  top       final, capture cells SLVT, aa7cb6a +9.8         0             +2.4       22 tracks  0          16,083
73  slice     sign-off run, aa7cb6a, PASS        +28.9        0             +14.7      n/a        n/a        12,715
74  top       sign-off runs, aa7cb6a             +8.9         0             +0.2       n/a        n/a        16,083
75  top       final, side straps, fe7ba0d        +2.0         0             +3.9       18 tracks  0          16,008
76  top       sign-off runs, fe7ba0d             +2.2         0             +3.6       n/a        n/a        16,008
77  slice     final, queue repair, 0152780       +24.2        0             +16.5      0          870 / 464  13,035
78  slice     sign-off run, 0152780, PASS        +22.7        0             +16.0      n/a        n/a        13,035
79  top       global route, 0152780              -114.5       -2,778        +3.4       122 tracks n/a        15,998
80  top       final, port buffers, 787b809       +5.9         0             +3.2       122 tracks 0          16,002
              flat -12.8 and hold -15.7
81  top       final, slice clock delay, 8f11e95  +6.2         0             +6.1       122 tracks 0          16,002
82  top       ECO round on 8f11e95               +6.2         0             +6.1       n/a        0          16,002
83  top       sign-off runs, 8f11e95 with ECO    +10.7        0             +2.0       n/a        n/a        16,002
=== ========= ================================== ============ ============= ========== ========== ========== ==============

Records:

- 1 and 2: slice placement timing
- 3 and 4: the L-shaped slice at the top
- 5: top placement timing
- 6: first routed slice
- 7: top clock tree and global route
- 8 and 9: routed slice at 62 %, and the top on it (markers: the router's own
  check, then OpenROAD's)
- 10: top with its last register stages
- 11 and 14: the top routed (its global-route runs are in the same record)
- 12 and 13: the slice's whole sign-off run
- 15: the top's sign-off run
- 16: the top grid against the sign-off drop model
- 17 and 18: the slice's sign-off run of the third pass (17's markers: 870
  at notch-edge pins and four VDD M3 slivers, see the record)
- 19 and 20: the top on that slice, and its sign-off runs
- 21 and 23: the sign-off runs of both levels rebuilt at 562f530
- 22: the crossbar change that gives each slice's copy its own load enable
- 24: useful skew on the late held-beat copies in the top's finishing stage
- 25: the top's sign-off runs on that layout
- 26 and 27: the stronger clock leaf in the top's finishing stage, and the
  sign-off runs on that layout
- 28 to 32: both levels rebuilt with the merge store's overflow lines, and
  the top grid's bands over the larger slice
- 33 and 34: the top grid's bands moved off the die-wide M6 pairs (trial,
  reverted)
- 41 to 53: both levels laid out for the repaired RTL, the top's placements
  on the way, and the sign-off runs (run record 32)
- 35 and 36: the top's cells kept off the slice arms before legalization
- 37 to 40: the slice's whole runs, the top's ECO round and the top's
  sign-off runs on it
- 54 to 63: the fence close ordering fix, the top placed from the placement
  of the RTL before it, and the sign-off runs of both levels (run record 33)
- 64 to 68: both levels rebuilt, the top's clock leaves judged at the
  typical corner, and the sign-off runs of both levels (run record 34)
- 69 to 74: both levels laid out for the merge line repair, the top's
  capture-mode reset path, and the sign-off runs of both levels (run
  record 35)
- 75 and 76: the top grid's left-out band drawn beside its die-wide pair
  after placement, and the top's sign-off runs (run record 36)
- 77 to 83: both levels laid out for the repair of the queue ahead of the
  tracker, the top's port buffers and slice clock delay, its ECO round, and
  the sign-off runs of both levels (run record 37)

Other records: slice sizing at first synthesis, the early static drop of the
top grid, the top's global route over the east slices, the first sign-off
run of the slice, throughput at the edge latency, the review findings
that the first full pass covers, overflow lines for the edge run, and the
bench's settled-traffic, merge-queue and BIST bit-group checks.
