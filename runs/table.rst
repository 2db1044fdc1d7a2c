Runs
====

Setup figures are at SS with 5% derates. Up to placement they rest on ideal
clocks and estimated wires, and hold is the worst hold slack at SS. From the
clock tree on, clocks are propagated, hold is the worst at FF, and the figures
of a routed stage come from the flow's own extraction, which from run 64 on is
sign-off's extractor. Overflow counts the gcell
edges that the global router left short of tracks. DRC counts the detailed
router's violations. Area is what the placer reports for the placed cells (the
top's with its tiles), or the synthesized area with the SRAM. Runs 2 to 4 used
a throwaway top of the same floorplan while the top's RTL was being written.
Runs up to 14 are of the 16-slot tile, runs from 15 on of the 11-slot tile.

===  =========  ============  ========  ========  =========  ========  =====  ==========  ========================
run  level      stage         WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    area (um2)  record
===  =========  ============  ========  ========  =========  ========  =====  ==========  ========================
1    dtf_tile   synthesis     -2 (est)  --        --         --        --     7,396       01-tile-outline.rst
2    rainy_dtf  floorplan     --        --        --         --        --     --          02-top-grid.rst
3    rainy_dtf  placement     -93.1     -538.6    +11.0      --        --     --          03-scan-ports.rst
4    rainy_dtf  stitching     --        --        --         --        --     --          04-synchronizers.rst
5    dtf_tile   placement     +20.3     0         +7.2       --        --     8,295       05-first-placement.rst
6    rainy_dtf  placement     +42.0     0         +10.9      --        --     105,273     05-first-placement.rst
7    dtf_tile   placement     +28.0     0         +9.0       --        --     8,250       05-first-placement.rst
8    rainy_dtf  placement     +47.2     0         +9.7       8         --     105,240     05-first-placement.rst
9    both       early         --        --        --         --        --     --          06-early-constraints.rst
10   dtf_tile   placement     +28.0     0         +9.0       0         --     8,250       05-first-placement.rst
11   rainy_dtf  placement     +46.9     0         +11.0      5         --     105,343     05-first-placement.rst
12   rainy_dtf  placement     +45.0     0         +11.0      9         --     105,337     05-first-placement.rst
13   dtf_tile   clock tree    +5.4      0         +7.6       --        --     8,681       07-clock-trees.rst
14   dtf_tile   final         +24.5     0         +7.3       0         0      8,764       08-tile-to-gds.rst
15   dtf_tile   final         +15.3     0         +9.1       0         0      7,056       08-tile-to-gds.rst
16   rainy_dtf  route         -363.2    -179,369  -4.5       0         1,270  85,838      09-top-to-gds.rst
17   rainy_dtf  global route  -110.6    -8,893    -9.7       0         --     --          09-top-to-gds.rst
18   rainy_dtf  final         -11.9     -67.5     -0.4       0         0      --          09-top-to-gds.rst
19   rainy_dtf  final         +11.0     0         +11.0      0         0      85,870      09-top-to-gds.rst
20   both       sign-off      +4.5      0         +9.0       --        0      --          10-signoff-layout.rst
21   dtf_tile   sign-off      +21.5     0         +9.0       0         0      6,787       signoff-dtf_tile.rst
22   rainy_dtf  sign-off      +5.9      0         +10.3      0         fail   5,448       signoff-rainy_dtf.rst
23   rainy_dtf  GDS merge     --        --        --         --        0      --          gds-merge.rst
24   dtf_tile   sign-off      +21.5     0         +9.0       0         0      6,787       signoff-dtf_tile.rst
25   dtf_tile   sign-off      +21.5     0         +9.0       0         0      6,787       signoff-dtf_tile.rst
26   rainy_dtf  sign-off      +5.9      0         +10.3      0         0      5,448       signoff-rainy_dtf.rst
27   both       power         --        --        --         --        --     --          11-power-loads.rst
28   both       power         --        --        --         --        --     --          11-power-loads.rst
29   dtf_tile   final         +18.4     0         +9.6       0         0      7,070       12-outline-and-strip.rst
30   rainy_dtf  global route  +11.7     0         +3.5       0         --     --          12-outline-and-strip.rst
31   rainy_dtf  final         +12.6     0         +8.2       0         0      85,455      12-outline-and-strip.rst
32   dtf_tile   sign-off      +24.1     0         +9.5       --        0      6,799       signoff-dtf_tile.rst
33   rainy_dtf  sign-off      +19.6     0         +4.4       --        0      5,290       signoff-rainy_dtf.rst
34   dtf_tile   sign-off      +22.0     0         +8.9       --        0      6,832       13-signoff-closure.rst
34   rainy_dtf  sign-off      +16.8     0         +8.3       --        0      5,227       13-signoff-closure.rst
35   dtf_tile   release       +22.0     0         +8.9       --        0      6,832       signoff-dtf_tile.rst
36   rainy_dtf  release       +16.8     0         +8.3       --        0      5,227       signoff-rainy_dtf.rst
37   both       power         --        --        --         --        --     --          14-power-at-ss.rst
38   dtf_tile   final         +14.8     0         +10.4      --        0      7,060       14-power-at-ss.rst
38   rainy_dtf  final         +13.1     0         +10.1      --        0      --          14-power-at-ss.rst
39   dtf_tile   route         +17.6     0         +8.5       --        0      7,234       14-power-at-ss.rst
39   dtf_tile   recovery      +14.2     0         +7.4       --        --     --          14-power-at-ss.rst
39   rainy_dtf  recovery      +10.7     0         +9.3       --        --     --          14-power-at-ss.rst
40   dtf_tile   final         +14.5     0         +12.2      --        0      --          14-power-at-ss.rst
40   rainy_dtf  final         +11.8     0         +9.0       --        0      --          14-power-at-ss.rst
41   dtf_tile   final         +10.2     0         +8.7       --        0      7,292       14-power-at-ss.rst
41   rainy_dtf  final         +9.3      0         +8.1       --        0      85,393      14-power-at-ss.rst
42   dtf_tile   sign-off      +12.1     0         +7.4       --        0      --          15-release-1.1.rst
42   rainy_dtf  sign-off      +2.7      0         +7.2       --        0      --          15-release-1.1.rst
43   dtf_tile   final         +15.0     0         +12.1      --        0      --          14-power-at-ss.rst
43   rainy_dtf  final         +12.6     0         +8.3       --        0      --          14-power-at-ss.rst
44   dtf_tile   sign-off      +12.1     0         +11.4      --        0      --          15-release-1.1.rst
44   rainy_dtf  sign-off      -0.5      -0.5      --         --        --     --          15-release-1.1.rst
45   rainy_dtf  sign-off      +6.7      0         +8.6       --        --     --          15-release-1.1.rst
46   dtf_tile   sign-off      +12.1     0         +11.4      --        0      --          15-release-1.1.rst
46   rainy_dtf  sign-off      +6.7      0         +8.6       --        0      --          15-release-1.1.rst
47   dtf_tile   release       +12.1     0         +11.4      --        0      --          signoff-dtf_tile.rst
48   rainy_dtf  release       +6.7      0         +8.6       --        0      --          signoff-rainy_dtf.rst
49   dtf_tile   mutants       --        --        --         --        --     --          16-release-1.2.rst
50   rainy_dtf  mutants       --        --        --         --        --     --          16-release-1.2.rst
51   dtf_tile   bench         --        --        --         --        --     --          16-release-1.2.rst
52   both       bench         --        --        --         --        --     --          16-release-1.2.rst
53   rainy_dtf  bench         --        --        --         --        --     --          16-release-1.2.rst
54   both       proofs        --        --        --         --        --     --          16-release-1.2.rst
55   dtf_tile   sign-off      +12.1     0         +11.4      --        0      --          16-release-1.2.rst
55   rainy_dtf  sign-off      +6.7      0         +8.6       --        0      --          16-release-1.2.rst
56   dtf_tile   release       +12.1     0         +11.4      --        0      --          signoff-dtf_tile.rst
57   rainy_dtf  release       +6.7      0         +8.6       --        0      --          signoff-rainy_dtf.rst
58   rainy_dtf  trace         --        --        --         --        --     --          16-release-1.2.rst
59   dtf_tile   trace         --        --        --         --        --     --          16-release-1.2.rst
60   both       study         --        --        --         --        --     --          17-clock-structure.rst
61   rainy_dtf  extraction    --        --        --         --        --     --          17-clock-structure.rst
62   dtf_tile   tree trials   --        --        --         --        --     --          17-clock-structure.rst
63   rainy_dtf  tree trials   --        --        --         --        --     --          17-clock-structure.rst
64   dtf_tile   final         +11.0     0         +7.7       --        0      --          17-clock-structure.rst
64   rainy_dtf  final         +16.1     0         +10.8      --        0      --          17-clock-structure.rst
65   dtf_tile   sign-off      +11.0     0         +7.6       --        --     --          17-clock-structure.rst
65   rainy_dtf  sign-off      +16.2     0         +10.7      --        --     --          17-clock-structure.rst
66   rainy_dtf  final         -12.3     -12.3     +7.7       --        0      --          17-clock-structure.rst
67   rainy_dtf  final         +16.7     0         +10.8      --        0      --          17-clock-structure.rst
67   rainy_dtf  sign-off      +18.3     0         +10.8      --        --     --          17-clock-structure.rst
68   rainy_dtf  final         +12.5     0         +7.6       --        0      --          17-clock-structure.rst
69   dtf_tile   final         +11.0     0         +7.7       --        0      --          17-clock-structure.rst
69   rainy_dtf  final         +17.0     0         +10.8      --        0      --          17-clock-structure.rst
70   dtf_tile   mutant equiv  --        --        --         --        --     --          17-clock-structure.rst
71   dtf_tile   sign-off      +11.0     0         +7.6       --        0      --          17-clock-structure.rst
71   rainy_dtf  sign-off      +15.7     0         +10.8      --        0      --          17-clock-structure.rst
71   both       flat timing   -2.2      -2.2      +7.6       --        --     --          17-clock-structure.rst
72   rainy_dtf  final         +7.9      0         +9.1       --        0      --          17-clock-structure.rst
73   both       power         --        --        --         --        --     --          17-clock-structure.rst
74   rainy_dtf  final         +17.0     0         +10.3      --        0      --          17-clock-structure.rst
74   both       flat timing   +11.0     0         +7.6       --        --     --          17-clock-structure.rst
75   dtf_tile   sign-off      +11.0     0         +7.6       --        0      --          17-clock-structure.rst
75   rainy_dtf  sign-off      +16.9     0         +10.2      --        0      --          17-clock-structure.rst
75   both       flat timing   +11.0     0         +7.6       --        --     --          17-clock-structure.rst
76   dtf_tile   release       +11.0     0         +7.6       --        0      --          signoff-dtf_tile.rst
77   rainy_dtf  release       +16.9     0         +10.2      --        0      --          signoff-rainy_dtf.rst
78   rainy_dtf  study         --        --        --         --        --     --          17-clock-structure.rst
79   both       input limit   --        --        --         --        --     --          18-input-transition.rst
80   rainy_dtf  final         +14.9     0         +5.9       --        0      --          18-input-transition.rst
81   dtf_tile   final         +11.0     0         +7.7       --        0      7,217       19-spare-cells.rst
81   rainy_dtf  final         +17.0     0         +10.3      --        0      85,462      19-spare-cells.rst
82   dtf_tile   final         +15.0     0         +9.0       --        0      7,193       19-spare-cells.rst
82   rainy_dtf  final         +12.3     0         +8.0       --        0      85,531      19-spare-cells.rst
83   rainy_dtf  study         +12.5     0         +9.6       --        0      85,440      19-spare-cells.rst
84   rainy_dtf  study         -2.3      -4.8      +9.0       --        0      85,518      19-spare-cells.rst
85   rainy_dtf  recovery      +25.2     0         +8.4       --        --     --          20-release-1.4.rst
86   dtf_tile   final         +15.0     0         +9.0       --        0      --          20-release-1.4.rst
86   rainy_dtf  final         +16.0     0         +8.0       --        0      --          20-release-1.4.rst
87   dtf_tile   final         +14.5     0         +12.6      --        0      --          20-release-1.4.rst
87   rainy_dtf  final         +17.0     0         +9.0       --        0      --          20-release-1.4.rst
88   dtf_tile   final         +14.7     0         +7.4       --        0      --          20-release-1.4.rst
88   rainy_dtf  final         +17.0     0         +8.7       --        0      --          20-release-1.4.rst
89   dtf_tile   sign-off      +14.8     0         +9.0       --        0      6,922       20-release-1.4.rst
89   rainy_dtf  sign-off      +15.8     0         +7.5       --        0      5,366       20-release-1.4.rst
90   dtf_tile   release       +14.8     0         +9.0       --        0      --          signoff-dtf_tile.rst
91   rainy_dtf  release       +15.8     0         +7.5       --        0      --          signoff-rainy_dtf.rst
92   dtf_tile   final         +15.0     0         +9.0       --        0      --          21-release-1.5.rst
92   rainy_dtf  global route  -11.9     -57.3     -0.9       1         --     --          21-release-1.5.rst
92   rainy_dtf  route         +9.6      0         +8.5       --        0      --          21-release-1.5.rst
92   rainy_dtf  final         +16.0     0         +8.0       --        0      --          21-release-1.5.rst
93   dtf_tile   final         +15.0     0         +11.8      --        0      --          21-release-1.5.rst
93   rainy_dtf  global route  -4.5      -4.5      +1.1       24        --     --          21-release-1.5.rst
93   rainy_dtf  route         -95.6     -2,933.0  +5.2       --        0      --          21-release-1.5.rst
93   rainy_dtf  final         +7.6      0         +7.9       --        0      --          21-release-1.5.rst
94   rainy_dtf  route         -12.1     -105.8    +6.1       25        --     --          21-release-1.5.rst
95   rainy_dtf  final         -21.8     --        +8.1       --        --     --          21-release-1.5.rst
96   rainy_dtf  route         -95.6     -2,933.0  +5.2       24        --     --          21-release-1.5.rst
97   rainy_dtf  global route  --        --        --         failed    --     --          21-release-1.5.rst
98   rainy_dtf  route         -95.6     -2,905.4  +5.8       24        --     --          21-release-1.5.rst
99   dtf_tile   sign-off      +15.0     0         +11.7      --        0      --          21-release-1.5.rst
99   rainy_dtf  sign-off      +7.7      0         +8.0       --        0      --          21-release-1.5.rst
100  dtf_tile   sign-off      +15.0     0         +11.7      --        0      7,000       21-release-1.5.rst
100  rainy_dtf  sign-off      +7.7      0         +8.0       --        0      5,355       21-release-1.5.rst
101  dtf_tile   release       +15.0     0         +11.7      --        0      --          signoff-dtf_tile.rst
102  rainy_dtf  release       +7.7      0         +8.0       --        0      --          21-release-1.5.rst
===  =========  ============  ========  ========  =========  ========  =====  ==========  ========================
