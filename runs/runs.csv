run,commit_or_state,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,note
001,a9d6273,synthesis,-51.9,,,,,58927,33970.4,first synthesis; estimate of the synthesis tool
002,9652efd,place,-4.1,-5.9,,0,,62752,10496.3,first placement; no repair
003,9652efd + flow work tree,place (early check),-4.1,-5.9,,0,,62796,10496.3,scan chain ends gated by scan_en; early check SIGNOFF PARTIAL
004a,9652efd + flow work tree,cts (macros detached and hung),,,,,,75164,11762.9,macro leads -148 to 35 ps; 12064 hold buffers; dropped
004b,9652efd + flow work tree,cts (pin latency as skew),33.9,0,5.1,,,68181,11077.8,leads 34 to 43 ps; router's own option; dropped
004c,9652efd + flow work tree,cts (own branch),67.2,0,6.2,,,67156,11019.8,leads 5 to 37 ps; skew 19.8 ps at SS
005,9652efd + flow work tree,final (flow extraction),79.4,0,2.9,0,0,69777,11253.0,no port buffers
005s,9652efd + flow work tree,final (sign-off partial),88.6,,-24.5,,0,69777,11253,FAIL electrical port_buffers and hold/shift
006,9652efd + flow work tree,final (whole sign-off),88.6,,-24.5,0,169,69777,11253,SIGNOFF FAIL: rtl drc slack electrical record
007,9652efd + flow work tree,final (flow extraction),69.1,0,2.7,0,0,69447,11219.7,buffer_ports after stitching
007s,9652efd + flow work tree,final (sign-off partial),78.0,,0.4,,0,69447,11220,SIGNOFF PARTIAL: slack electrical clocks routing placement pass
007b,4041a7b,final (flow extraction; power grid changed),57.0,0,3.7,0,0,68912,11163.3,rebuild of 07:01 that build/bpm holds now; not run through sign-off here
008,4041a7b,eco (flow extraction),56.1,0,8.9,,0,70955,11322.0,hold margin round on 6_final of 007b; not signed off
009,4041a7b (RTL 3e318ad),eco (whole sign-off),94.8,0,7.7,0,0,67645,10886.5,SIGNOFF PASS
010,29775af (clean clone),eco (whole sign-off),,,-3.3,0,0,68088,10919.0,SIGNOFF FAIL: hold/shift/FF at scan_in[6]; stopped
011,7f76b6b (clean clone),eco (whole sign-off and own checks),106.8,0,7.5,0,0,69840,11078.3,SIGNOFF PASS; make signoff exit 0
012,59d1f3e (clean clone),eco (whole sign-off with --record and own checks),60.0,0,8.1,0,0,70955,11196.1,SIGNOFF PASS; runs/signoff.csv renewed; same layout as build/bpm of 16d7d76
013,babde37 (clean clone),eco (whole sign-off with --release and own checks),60.0,0,8.1,0,0,70955,11196.1,SIGNOFF PASS under the release bars; release 1.0
014,working tree of a16946e to 4ee7115 (trials A to E),eco (flow figures),100.2,0,10.3,,0,61169,10418.2,trial E chosen: clock gating; chains by clock leaf; no hold repair on global routes
015,4ee7115 (clean clone),eco (whole sign-off with --record and own checks),69.6,0,5.5,0,0,62008,10453.4,SIGNOFF PASS; runs/signoff.csv renewed; pins of release 1.0
016,e04dbc7 (clean clone),eco (whole sign-off with --release and own checks),69.6,0,5.5,0,0,62008,10453.4,SIGNOFF PASS under the release bars; release 1.1
017,babde37 and e04dbc7 (builds of releases 1.0 and 1.1),ir (sign-off --only ir),,,,,,,,IR rise 1.33 to 1.47 percent traced to two spots: ul_in_data input buffers above the last M6 strap and the combiner at the clock root
018,working tree of dbf87fb (trials A and B),eco (flow figures; partial sign-off of trial A),96.6,,9.6,,0,64345,10710.8,spare modules; trial A lost the strip modules (82 um); trial B keeps them (31.0 um)
019,working tree of 40f9aef,strobe fault change order (whole sign-off of bpm_eco),105.4,0,7.9,0,0,64345,10710.8,29 passed; rebuilt and record failed before views and record existed; frozen 0/0/0/0 and 21 nets
020,72fb8bd (clean clone),base and change order (whole sign-offs with --record and own checks),105.4,0,7.9,0,0,64345,10710.8,SIGNOFF PASS for both; records renewed; change order's own checks stopped at eco-paths (fixed in ec09d8a)
021,d3fc3a8 (clean clone),base and change order (whole sign-offs with --release and own checks),105.4,0,7.9,0,0,64345,10710.8,SIGNOFF PASS for both under the release bars; every own check passed; release 1.2
022,working tree of 0ec00f2 (logic of 3fd940b),first routed layout at 813.80 ps (slack and electrical under bpm and bpm_1228),83.4,0,8.9,0,,64000,10727.3,setup +83.4 ps at 1228.8 MHz and +173.8 ps at 1105.92 MHz; hold buffers 6372; whole sign-off not run
023,working tree of ce08a9b with the routed hold options,routed ECO stage from run 22's 6_final (slack and electrical under bpm and bpm_1228),83.4,0,4.0,0,,61423,10525.1,hold repair pads only misses under a 10 ps margin: 199 buffers instead of 2776; trial at 5 ps missed hold by 1.2 ps at an SRAM input
024,a56fa1e (clean clone),record run of release 1.3 (whole sign-offs of bpm and bpm_1228 with --record and own checks at both grades),173.8,0,4.0,0,0,61423,10525.1,both pass every check but rebuilt (release 1.2's committed views); setup +83.4 ps at 1228.8 MHz; record renewed; own checks passed
025,36c9267 (clean clone),release run of release 1.3 (whole sign-offs of bpm and bpm_1228 with --release and own checks at both grades),173.8,0,4.0,0,0,61423,10525.1,SIGNOFF PASS for both under the release bars; layout byte-equal to run 24; every own check passed; release 1.3
026,working tree of 04339e3,first floorplan of the square derivative: placement reviewed; routed trial (slack and electrical under bpm_square and bpm_square_1228),41.8,0,8.5,0,0,61020,10425.3,die 241.92 x 239.76 um at 60.2 %; placement 5.7 % of the die above 100 %; setup +132.2 ps at 1105.92 MHz
027,working tree of 04339e3 with the port buffers in the strip,derivative with the pass-through port buffers in the strip (design review F1); whole sign-off of bpm_square,42.6,0,4.4,0,0,62195,10564.7,29 checks passed; record has no row yet; placement 2.9 % of the die above 100 %; IR 1.19 %; setup +133.0 ps at 1105.92 MHz
028,8c24f28 (clean clone),record run of the square derivative (whole sign-offs of bpm_square and bpm_square_1228 with --record and own checks at both grades),42.6,0,4.4,0,0,62195,10564.7,SIGNOFF PASS for both (29 passed each); record written; own checks passed; base layout byte-equal to release 1.3; setup +133.0 ps at 1105.92 MHz
029,fb725c2 (clean clone),release run of release 1.4 (whole sign-offs of bpm_square and bpm_square_1228 with --release and own checks at both grades),42.6,0,4.4,0,0,62195,10564.7,SIGNOFF PASS for both under the release bars; layout byte-equal to run 28; every own check passed; base layout byte-equal to release 1.3; release 1.4
030,working tree of fb725c2 with the report of 34a29c4 (run 28 and run 25 layouts),clock-sink report at SS of the derivative and of release 1.3 (make clock-sinks),,,,,,,,clk_half skew 62.1 vs 53.7 ps from the grid SRAM clock lead (registers alone 23.2 vs 21.3 ps); crossing 24.7 vs 19.8 ps from a shorter clk_core tree
031,working tree of e5096ea with the report of this commit (run 25 and run 29 layouts),hold-cause report at FF and SS on the routed layouts and the tree stage of release 1.3 and the derivative (make hold-causes),,,,,,,,crossing unbuffered -9.1 / -5.4 ps at FF routed; the two-corner session loses 12.5 ps of common-path credit; weight cache skew +3.1 ps not 37
032,working trees from 6930d2c on (T15: 73167d6 but for comments; T16: the commit that records it),trial layouts of release 1.5 in both outlines to the routed ECO stage; slack and electrical of T15 under all four configurations,33.8,0,6.3,0,,,,"T15: hold buffers 1317 (base) and 2049 (square); word register 206 / 139; weight cache 4 / 57; clk_half skew 77.7 ps; base setup at 1228.8 MHz under the +40 ps target in T15 (T16: +55.7); whole sign-off of the derivative: 28 passed, rebuilt and record failed"
033,d13f609 with the flow of bb74f75 (first layouts: 3f37c78's flow),layouts of the mended RTL in both outlines to the routed ECO; slack and electrical of all four configurations; clock checks,68.9,0,3.7,0,,,,setup margin 10 ps gave +31.0 / +32.8 ps at 1228.8 MHz; 45 ps gives +82.3 (base) / +68.9 (square); a five-buffer SRAM branch put clk_half skew at 112.6 ps until branches were kept within 120 ps (73.7 / 78.0 ps); hold buffers 1811 / 3473
034,a81811a (own checks on fb1786d),record run of release 1.5's base: layout and views on a clean clone; whole sign-off of bpm and bpm_1228 with --record; own checks of both grades,82.3,0,3.7,0,0,61508,10637.4,SIGNOFF PASS for both; final DEF byte-equal to run 33's (fd0b6fcc); check-scan and check-shift-clocks lacked the SLVT ICGx2/x3 models (2e8ed55); check-lef failed on a 1 nm taller rst_n pin (mended in 8a2bcce: one DEF line differs); crossing 684 hold buffers; SRAM leads 15.9 to 39.9 ps at SS
035,a81811a layout; sign-off on 6f09d6c; own checks on fb1786d,record run of release 1.5's square derivative: layouts on a clean clone; whole sign-off of bpm_square and bpm_square_1228 at 12 cores with --record; own checks of both grades and check-base-layout,68.9,0,5.7,0,0,62993,10723.6,SIGNOFF PASS for both; final DEF byte-equal to run 33's (e2ae9740); every own check passed; crossing 1412 hold buffers (routed trim took 40 of 64 capture delays out); SRAM leads 12.1 to 52.5 ps at SS
036,06df21e layout; sign-off and own checks on 81b1568,"record run of the mended C-plane, base: layout and views on a clean clone; whole sign-off of bpm and bpm_1228 at 12 cores with --record; own checks of both grades",62.5,0,6.7,0,0,60851,10562.1,"SIGNOFF PASS for both (first try on 029136b failed design: 13 bench runs, at most 12); final DEF 30576443; hold buffers 1232, crossing 15, SRAM inputs 358; SRAM leads -12.6 to 46.1 ps at SS"
037,06df21e layout; sign-off and own checks on 81b1568,"record run of the mended C-plane, square derivative: layouts on a clean clone; own checks that read no sign-off beside run 36; whole sign-off of bpm_square and bpm_square_1228 at 12 cores with --record; then the clock, path and hold-class checks of both grades",62.0,0,6.7,0,0,62380,10680.9,"SIGNOFF PASS for both; final DEF 607ae7ad; base layout rebuilt byte for byte; hold buffers 2614, crossing 777 (routed trim took 39 of 64 capture delays out); SRAM leads -0.2 to 54.5 ps at SS; SLVT 10.76 %"
