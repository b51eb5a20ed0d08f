run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
demod-p1,cdm_demod,global place,-1.13,-28.06,-0.66,,,602169,first RTL; 7.30 ns slow corner; ideal clock; loop filters not yet pipelined
demod-p2,cdm_demod,detailed place,0.41,0.00,-0.67,,,645299,pipelined loop filters; hold miss at SRAM data pins before the tree
demod-p3,cdm_demod,detailed place,0.41,0.00,-0.63,,,667373,core grown to 192 rows; 17 taps; abstract for the top
demod-p4,cdm_demod,detailed place,-0.08,-2.01,-0.66,,,638462,13 taps; start 51.3% without synthesis buffers; reset recovery path
top-t1,cdm_top,detailed place,-3.60,-6200.81,-1.66,,,5151131,partition abstract of demod-p3; flow SDC with test_mode free
top-t2,cdm_top,detailed place,-2.32,-71.20,-1.66,,,5152619,test_mode held in the flow; test pins 1.5 ns outside
demod-c1,cdm_demod,clock tree,0.088,0.000,0.026,,,683466,tree and repair after re-reading the SDC; 238 hold buffers; register latency 1.97 ns mean at slow
demod-c2,cdm_demod,clock tree,0.130,0.000,0.060,,,681995,SRAMs clocked about 0.7 ns early from tree taps; early registers buffered; spread 0.269 ns at slow; 120 hold buffers
top-t3,cdm_top,detailed place,-0.046,-0.080,-1.62,,,5189629,pipelined channelizer; chains stitched after global placement; reset synchroniser fixed at mid height; channels blocked; setup repair after legalization
demod-r1,cdm_demod,GDS,0.415,0.000,-0.021,0,0,685112,routed and extracted with the flow's nominal rules; hold miss at west-edge input registers (fast); 0 antenna; fill cells only
top-t3b,cdm_top,detailed place,-0.102,-0.195,-0.38,,,5188447,placed again with the routed partition's abstract
top-c1,cdm_top,global route,-0.004,-0.004,-0.096,0,,5274406,tree spread 0.93 ns at slow after padding; Metal4 and Metal5 at full capacity; 620 diodes at the partitions' pins
top-r1,cdm_top,GDS,0.063,0.000,-0.192,0,0,5275032,routed and extracted with the flow's nominal rules; hold misses at slow from the tree's spread; partition layout merged into the GDS
demod-e1,cdm_demod,GDS (ECO),0.187,0.000,0.017,0,0,,post-route ECO: 6 hold delay cells and 3 read-pin buffers; slack and electrical from sign-off; area not read
top-r2,cdm_top,GDS,-0.213,-0.416,-0.059,0,0,,rebuilt from the tree with ungated SRAM taps and pads of sg13g2_buf_4 and up; flow's nominal extraction; sign-off not run
demod-s1,cdm_demod,sign-off,0.187,0.000,0.017,0,0,492709,ECO layout adopted; SIGNOFF PASS at every check; figures from sign-off at every corner; area is the standard cells'
top-r3,cdm_top,global route (stopped),,,,1307,,,column regions in global placement; wide nets 450 to 105; tree mean 3.51 ns; global route overflow beside the channelizer in the 160 um west column
top-r4,cdm_top,global route (stopped),,,,13982,,,west column 250 um on the same die; registers 3.78 to 4.76 ns after five padding rounds; global route overflow beside the SRAMs in the narrowed east column
top-r5,cdm_top,global route (stopped),,,,13178,,,die 2130.24 um; padding chains: registers 4.65 to 4.90 ns; east column units packed beside the lower SRAM at up to 105% of the bin area; vertical overflow
top-r6,cdm_top,sign-off,-1.429,-9.78,-0.177,0,,528072,west-column regions only; routability mode on; padding chains; sign-off OPEN on setup (deskew reader) hold clock slew and electrical; DRC result not read; area is the standard cells'
top-r7,cdm_top,sign-off (ECO),-1.181,-4.138,-0.185,0,0,511040,clean build; clock wires estimated on Metal4; deskew reader's registers moved east after global placement; ECO for hold; sign-off open on setup (deskew reader) hold (1 endpoint) clock slew (4 pins) and load (3 pins); area is the standard cells'
top-r8,cdm_top,sign-off (ECO),0.031,0.000,0.004,0,0,509050,deskew reader's own logic moved east; ECO for hold load setup (17 cells resized) clock slew (4 clock buffers moved) and the merger's gate feed (6 delay buffers skipped); SIGNOFF PASS; flat skew 0.573 ns; area is the standard cells'
top-r9,cdm_top,sign-off (ECO),0.013,0.000,0.001,0,0,522368,sample link counted from the clk pin with a delay line of 8 long and 4 short delay cells per input; nets over 800 um buffered at placement; sign-off passed but record (cell area 2.6% over top-r8); smp setup +0.162 ns slow (a stray repair cell on one input) and hold +0.579 ns fast; flat skew 0.632 ns; area is the standard cells'
top-r10,cdm_top,sign-off (timing only),0.029,,-0.064,0,0,,placed clock trunk with equal arms and three tap groups; 9 padding buffers; registers within 0.248 ns; 242 ECO hold endpoints and 20 left short at fast; 195.55 mW; not adopted
top-r11,cdm_top,sign-off (ECO),-0.001,-0.001,0.002,0,0,449490,placed clock trunk with kept channel rows and padding to 0.15 ns; 212 padding buffers; 128 ECO hold cells; setup -0.001 ns on one endpoint; flat setup -0.013 and hold -0.010 ns; flat skew 0.635 ns and insertion 4.510 ns; top clock network 22.0 mW against 50.1 mW; 197.87 mW; DRC and LVS clean; not adopted; area is the standard cells'
top-r12,cdm_top,sign-off (ECO),0.042,0.000,0.003,0,0,444960,third trunk attempt: east tap fed from the trunk through kept rows between u_band0 and u_band1; SW registers on the west tap; trims and 5 arm stages sized at slow and fast; registers moved back to their logic at placement; 116 padding buffers; 77 ECO hold cells; SIGNOFF passed but for the record; flat setup +0.042 and hold +0.003 ns; flat skew 0.464 ns and insertion 4.176 ns; top clock network 20.8 mW; 196.74 mW; smp setup +0.809 ns slow and hold +0.508 ns fast; area is the standard cells'
demod-s2,cdm_demod,sign-off (release),0.187,0.000,0.017,0,0,492709,release 1.0 from a clean checkout of 779058a; SIGNOFF PASS; figures equal demod-s1's; area is the standard cells'
top-s1,cdm_top,sign-off (release),0.114,0.000,0.005,0,0,522310,release 1.0 from a clean checkout of 779058a; stock tree with the sample link's delay line (8 long and 4 short cells); SIGNOFF PASS; smp setup +0.679 ns slow and hold +0.527 ns fast; flat skew 0.625 ns and insertion 4.033 ns; area is the standard cells'
demod-s3,cdm_demod,sign-off (release),0.187,0.000,0.017,0,0,492709,release 1.1 from a clean checkout; SIGNOFF PASS with the lock check; final database equal to demod-s2's; area is the standard cells'
top-s2,cdm_top,sign-off (release),0.042,0.000,0.003,0,0,444956,release 1.1 from a clean checkout; placed clock trunk of top-r12 with equal databases; SIGNOFF PASS after the record was renewed from the first pass; smp setup +0.809 ns slow and hold +0.508 ns fast; flat skew 0.464 ns and insertion 4.176 ns; top clock network 20.8 mW; 196.74 mW; area is the standard cells'
demod-s4,cdm_demod,sign-off (rebuild),0.187,0.000,0.017,0,0,492709,release 1.1 rebuilt from a clean checkout of 1ac1e1d; SIGNOFF PASS; final database SHA-256 equal to demod-s3's; area is the standard cells'
top-s3,cdm_top,sign-off (rebuild),0.042,0.000,0.003,0,0,444956,release 1.1 rebuilt from a clean checkout of 1ac1e1d; SIGNOFF PASS; final database SHA-256 equal to top-s2's; every project check passed
demod-d1,cdm_demod,deskew ECO (development build),0.186,0.000,0.017,0,0,492798,79 cells added and 71 removed on demod-s3's database; SIGNOFF PASS on the ECO configuration with --record; area is the standard cells'
top-d1,cdm_top,deskew ECO (development build),-0.190,,,,,,attempt 3: setup miss on read-pointer paths and 66 registers failing equiv; attempt 4 failed detailed placement with 723 new cells; not closed
top-d2,cdm_top,deskew ECO (development build),0.055,0.000,0.003,0,0,444283,attempt 5: words_ok's one load behind three hand-written gates; 94 cells added and 162 removed on top-s2's database; SIGNOFF PASS on the ECO configuration with --record; area is the standard cells'
demod-s5,cdm_demod,sign-off (release),0.186,0.000,0.017,0,0,492798,release 1.2 from a clean checkout of be78a73: release 1.1 rebuilt with its SHA-256 then the deskew ECO (79 added; 71 removed); SIGNOFF PASS on the ECO configuration; database equal to demod-d1's; area is the standard cells'
top-s4,cdm_top,sign-off (release),0.055,0.000,0.003,0,0,444283,release 1.2 from a clean checkout of be78a73: deskew ECO with three hand-written gates (94 added; 162 removed); SIGNOFF PASS on the ECO configuration; database equal to top-d2's; every project check passed; flat skew 0.467 ns and insertion 4.176 ns; 196.94 mW
top-p1,cdm_top,global route (failed),-0.018,-0.018,-0.056,595,,,east column units in lanes at 40% with the merger in a lane north of the packetizer; early partition abstract; timing at the tree stage on placement parasitics; GRT-0116 after 30 extra iterations between y = 1400 and 1600 um; free trial on the same abstract: 0 overflow and east path -0.580 ns
top-p2,cdm_top,global route,0.228,0.000,-0.041,0,,,merger in the port lane; early partition abstract; timing after global routing on placement parasitics; worst path between east units +0.089 ns at the tree stage and +0.375 ns after global routing; 680 east paths with over 0.5 ns in buffers; plan kept
top-p3,cdm_top,global route (failed),-0.018,-0.031,-0.090,4019,,,east units' control in boxes at mid height on the final partition abstract; timing at the tree stage on placement parasitics; routing stopped in its fifth pass of extra iterations with 4019 overflowed gcells (total overflow 9552) across the AXI gap; worst path between east units +0.051 ns; 668 east paths with over 0.5 ns in buffers against 680 for top-p2; plan not kept
demod-s6,cdm_demod,sign-off,0.493,0.000,0.012,0,0,489230,partition rebuilt from the folded sources with release 1.1's scripts; sign-off open on clock slew at typical (166.94 ps on 3 pins behind a sg13g2_buf_2 pad) and the record
demod-s7,cdm_demod,sign-off,0.491,0.000,0.012,0,0,489230,ECO moves the pad to the middle of its loads; 160.74 ps; sign-off open on clock slew and the record
demod-s8,cdm_demod,sign-off,0.492,0.000,0.012,0,0,489280,ECO also sizes the pad up to sg13g2_buf_8; SIGNOFF PASS with --record; area is the standard cells'
top-r13,cdm_top,sign-off (ECO),-0.378,-1.736,,0,0,,first full top from the folded sources with top-p2's lanes on the final partition abstract; 2 arm stages; partition pins 2.084 to 2.123 ns at slow; sign-off open on setup (cross-band alignment paths of the deskew reader) alone
top-r14,cdm_top,sign-off (ECO),0.048,0.000,0.031,0,0,436030,setup repaired to a 0.4 ns margin after the tree and after global routing; ECO hold margin 0.04 ns at the top after one endpoint read -0.004 ns at 0.01 ns; sign-off passes every check but the record; sample link +0.424 ns setup at slow
demod-s9,cdm_demod,sign-off (release),0.492,0.000,0.012,0,0,489280,release 2.0 candidate from a clean checkout (c57b649 moved to 701d6cf before the top's ECO); SIGNOFF PASS with --record; figures equal demod-s8's; area is the standard cells'
top-s5,cdm_top,sign-off (release),0.048,0.000,0.031,0,0,436030,release 2.0 candidate from a clean checkout; east column in lanes; SIGNOFF PASS with --record; final database equal to top-r14's; not released: sample link setup +0.424 ns at slow against the 0.5 ns of releases 1.1 and 1.2
top-r15,cdm_top,sign-off (ECO),-0.158,-0.232,,0,0,,top-r14 with SAMPLE_SETUP_ALLOWANCE=0.39: worst sample inputs +0.984 ns setup and +0.588 ns hold; sign-off open on the reader's cross-band setup (ovf_armed to rd_ptr[1]); allowance kept at 0
top-r16,cdm_top,sign-off (ECO),0.193,0.000,0.039,0,0,435600,top-r15 with a second ECO round on sign-off's parasitics of the first round (setup margin 0.2 ns): SIGNOFF PASS; flat PASS; sample link +0.702 ns setup at slow and +0.546 ns hold at fast
demod-s10,cdm_demod,sign-off (release),0.492,0.000,0.012,0,0,489280,release 2.0 from a clean checkout of 1239a83; SIGNOFF PASS with --record; database equal to demod-s8's and demod-s9's; area is the standard cells'
top-s6,cdm_top,sign-off (release),0.193,0.000,0.039,0,0,435603,release 2.0 from a clean checkout of 1239a83; sample delay line with 0.39 ns setup allowance; two ECO rounds; SIGNOFF PASS with --record; database equal to top-r16's; sample link +0.702 ns setup at slow and +0.546 ns hold at fast
top-r17,cdm_top,sign-off (ECO),0.193,0.000,0.039,0,0,435603,release 2.0's flow with the east clock channel found from the partitions (E7); floorplan; tree-stage and final databases equal to top-s6's by SHA-256; figures are top-s6's
demod-s11,cdm_demod,sign-off,0.393,0.000,0.018,0,0,485160,partition with the BIST engine's reset change; sign-off open on one SRAM read pin's load (B_DOUT[6] of u_bank0 72.02 fF against 64 fF after the ECO's reroute)
demod-s12,cdm_demod,sign-off (ECO),0.393,0.000,0.018,0,0,485290,demod-s11's routed database with the ECO buffering read pins above 42 fF (17 pins); SIGNOFF PASS
top-r18,cdm_top,sign-off (ECO),0.188,0.000,0.038,0,0,436280,the four RTL mends on demod-s11's views; ECO buffers test_mode and puts a hold cell on a short branch; every top check passes but levels (demod-s11) and record (wire length); flat skew over every clock pin 1.004 ns at slow
demod-s13,cdm_demod,sign-off (release),0.393,0.000,0.018,0,0,485288,release 2.1 from a clean checkout of 742c1c9; SIGNOFF PASS with --record; figures equal demod-s12's
top-s7,cdm_top,sign-off (release),0.215,0.000,0.042,0,0,436190,release 2.1 from a clean checkout of 742c1c9; SIGNOFF PASS with --record; strict antenna deck FAIL (5 over 220, worst 649.8); flat skew over every clock pin 1.008 ns at slow (listed); sample link +1.031 / +0.554 ns
demod-s14,cdm_demod,routed (ECO),,,,0,,,release 2.2's first candidate from a clean checkout of 2fa43aa; not signed off since the run stopped at the top; databases equal demod-s15's by SHA-256
top-s8,cdm_top,global route,,,,2,,,release 2.2's first candidate of 2fa43aa; GRT-0116 with 2 gcells of overflow over u_out_buffer's SRAM after 30 extra iterations
top-r19,cdm_top,strict antenna (ECO),,,,0,,,top-s8's placed database with 0.55 of Metal2 held back: 12 extra iterations and no overflow; through both ECO rounds on 4 threads the strict antenna deck found no marker
demod-s15,cdm_demod,sign-off (release),0.401,0.000,0.018,0,0,486168,release 2.2 from a clean checkout of 09dbf5f; SIGNOFF PASS with --record; 155 port diodes
top-s9,cdm_top,sign-off (release),0.200,0.000,0.040,0,0,432537,release 2.2 from a clean checkout of 09dbf5f; SIGNOFF PASS with --record; strict antenna deck PASS with no marker; flat skew over every clock pin 1.144 ns at slow (listed); sample link +0.885 / +0.538 ns
top-r20,cdm_top,sign-off (ECO),0.200,0.000,0.041,0,0,432459,release 2.2's base layout (top-s9) through both ECO rounds with a first routed clock balance on the views' arcs (taps and pairs of arms to the top's registers' mean): SIGNOFF PASS; flat skew 1.048 / 0.656 / 0.445 ns at slow / typical / fast; flops alone 0.443 ns; insertion 3.745 ns
top-r21,cdm_top,ECO round 2 (measure),,,,,,,as top-r20 with each partition at its registers' mean at the pin's transition and the buffer at the pin sized down to sg13g2_buf_4: after rerouting u_band0's registers came 0.35 ns past the aim on the first round's sign-off extraction; stopped (top-r22 repeated it after a refactor with the same figures)
top-r23,cdm_top,ECO round 2 (measure),,,,,,,af9c447 on release 2.2's base layout: pairs no later than the top's mean and each arm trimmed by an end stage in front of its last buffer and extra loads on its long net; the first round's rerouting of the split's net and of the loaded arm nets moved the west tap 0.044 ns and two partitions 0.095 ns later than it had timed; stopped
top-r24,cdm_top,sign-off (ECO),0.208,0.000,0.042,0,0,433540,b9a5712 on release 2.2's base layout: trims beside their stages only; SIGNOFF FAIL on electrical (u_band3's end stage drove 9 loads and the pin against a fanout limit of 8); flat skew 1.045 / 0.671 / 0.443 ns; flops alone 0.469 ns; copies' means 3.572 to 3.636 ns against the top's 3.550 ns
top-r25,cdm_top,sign-off (ECO),0.208,0.000,0.042,0,0,433430,be0a238 on release 2.2's base layout: at most 7 loads on the net to a partition's pin; SIGNOFF PASS; flat skew 1.033 / 0.664 / 0.457 ns; flops alone 0.448 ns; insertion 3.790 ns; copies' means 3.572 to 3.629 ns against the top's 3.558 ns
demod-s16,cdm_demod,sign-off (release),0.401,0.000,0.018,0,0,486168,release 2.3 from a clean checkout of 00e2ec8; SIGNOFF PASS with --record; final database equal to demod-s15's by SHA-256
top-s10,cdm_top,sign-off (release),0.208,0.000,0.042,0,0,433430,release 2.3 from a clean checkout of 00e2ec8; clock balance set on the routed layout in both ECO rounds; SIGNOFF PASS with --record; strict antenna deck PASS with no marker; flat skew over every clock pin 1.033 / 0.664 / 0.457 ns (listed); flops alone 0.448 ns; sample link +0.923 / +0.511 ns; make signoff exit 0
