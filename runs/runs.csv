run,level,stage,setup_wns_ps,setup_tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
001,bin_slice,place,-155.2,-48683.8,18.7,,,3852.1,58.1,slice_id budgeted as a broadcast input; synthesis relaxed the clock
002,bin_slice,place,1.4,0,17.8,,,3843.4,58.0,slice_id tied; floorplan resizing still used the platform's barred cells
003,bin_slice,place,-10.7,-22.6,17.1,,,3845.0,58.0,floorplan resizing bars the same cells as later steps
004,bin_slice,place,8.6,0,15.9,,,3850.0,58.1,slice_id with a 10 ps token delay; early sign-off PARTIAL with every check passed
005,bin_slice,global route,15.5,0,10.0,0,,4178.7,63.1,after the tree and repair; hold at FF; 4570 hold buffers; IR 0.79% at TT
006,bin_slice,detailed route,,,,0,0,4178.7,63.1,router clean in 6 s; no signal wire or via on a reserved M6 track (2083 M6 segments)
007,bin_slice,final (sign-off slack),23.7,0,5.1,0,0,4178.7,63.1,sign-off slack/electrical/clocks PASS in both modes and corners on extracted parasitics
008,faaborg_bin,place,-1400.8,-666113.5,19.7,,,14565.8,55.5,first top placement; drains and setup spread into both columns; 10325 repair buffers
009,faaborg_bin,place,-626.9,-276205.2,16.2,22489,,13828.7,51.8,list band 28 um and macro halo 1.08 um; overflow from a global route of the placed design
010,faaborg_bin,place,,,,,,,,stopped at pin placement: scan ports changed in the package during the run
011,faaborg_bin,place,-1621.2,-990010.2,25.0,,,11824.2,49.8,broadcast registers fixed in the south-west corner and the band blocked; repair_design only
012,faaborg_bin,place,-324.1,-40638.8,,,,,,setup repair after detailed placement; scan_en still timed at the core period
013,faaborg_bin,place,-135.4,-24723.3,,9647,,,,scan_en at shift-mode timing in the flow; overflow in the north-east corner
014,faaborg_bin,place,-53.2,-3529.5,24.1,245,,10686.0,48.7,offset table in the south-east corner and AXI pins above it
015,bin_slice,final (sign-off),29.4,0,5.9,0,0,4276.8,64.6,16 chains of 383; sign-off FAIL: electrical (slice_id ports lost their buffers in placement repair); gatesim; mutants
016,bin_slice,final (sign-off),39.8,0,5.5,0,0,4245.0,64.1,port nets kept untouched after buffering; sign-off FAIL on gatesim and mutants only; LVS and IR (0.32%) pass
015,faaborg_bin,global route,-267.2,,1.4,577,,,,run 014 with the SRAM clock pins left on the tree as sinks; 4567 hold buffers; 53 at SRAM pins
016,faaborg_bin,global route,-115.3,-14392.9,4.2,4229,,10950.6,49.0,registered writer and drain_idle RTL; AXI port registers fixed at the pins; placed WNS -176.6
017,faaborg_bin,global route,-15.6,,10.0,4238,,10938.7,48.1,die 4.32 um taller; AXI pins in the north-east; placed WNS +29.0; 9262 hold buffers; 78 at SRAM pins
018,faaborg_bin,detailed route,-52.0,-3675.7,1.6,2254,0,12144.1,49.2,M6 straps clear of the reserved tracks; placed WNS +5.4; slack on the flow's SPEF; 8560 hold buffers; 70 at SRAM pins; GDS written
019,faaborg_bin,place,,,,,,,,run 018 netlist with single-track M6 supply wires over the row in both columns (536 wires); static drop estimate 5.4% VDD and 4.6% VSS against 103.7% and 103.6% on run 018
020,bin_slice,final (sign-off),35.7,0,4.4,0,0,4267.8,58.1,list writer's queue read for every pointer code; whole sign-off SIGNOFF PASS (record 008)
020,faaborg_bin,detailed route,-54.4,-5008,1.4,,0,,,line offset in two partial products; tree repair aims 40 ps high; sign-off slack and electrical only: setup misses 193 endpoints in setup (area and cross products)
021,faaborg_bin,detailed route,-90.6,-1052,-0.1,,0,,,forward sum on entry to stage 3; threshold-swap ECO in the finish stage; sign-off slack only: 35 misses on the AXI base-to-beat-address adder that crossed the die twice
022,faaborg_bin,detailed route,-99.5,,,,0,,,AXI address registers fixed in the east column; flow timing after the ECO: list macro write masks behind chains of up to 20 placer buffers
023,faaborg_bin,detailed route,-39.9,,-15.4,,0,,,placer repairs kept virtual (GPL_KEEP_OVERFLOW 0); flow timing after the ECO: scan_out (14) and write masks (-8.3); hold at the drains
024,faaborg_bin,detailed route,-116.2,-7716,1.4,,0,,,list macro clocks delayed to 50 ps early; top scan ports 300 ps in func mode; flow timing after the ECO: the beat queue followed the AXI anchors east
025,faaborg_bin,detailed route,26.4,0,-12.2,9083,0,,,AXI anchors in the middle of the north band; tree +33 ps; sign-off slack: setup +26.4 ps, hold misses by 12.2 ps on 71 scan and drain inputs
026,faaborg_bin,detailed route,7.6,0,,,0,,,hold buffers after routing on scan and data inputs (268 on 212); flow timing only
027,faaborg_bin,global route,,,,,,,,SRAM M5 straps every 0.54 um, M6 0.576 um in the list band, M8 and M9 at 10.8 um; stopped in global routing (GRT-0232), M6 at 151% in the north band
028,faaborg_bin,final (sign-off),10.1,0,-1.2,,24,,48.2,list band M6 back to 0.288 um; hold buffers 520 on 425 inputs; whole sign-off (record 010): setup met, hold -1.2 ps at SS on one input path, slew and clock slew misses, IR 2.24% VDD, DRC and LVS pass
029,faaborg_bin,global route,,,,75721,,,,die 449.28 x 224.64 um with the north band at 20.6 um; global routing stopped (GRT-0116)
030,faaborg_bin,global route,-227.5,,,17649,,,,die 449.28 x 224.64 um with slices at y 8.64; broadcast bus on M2 in the 7.56 um band; stopped in repair
031,faaborg_bin,global route,,,,37883,,,,die 432.0 x 233.28 um; overflow at the AXI address registers; repair with ideal clocks; stopped
032,faaborg_bin,detailed route,,,,34742,93,,,die 436.32 x 233.28 um; 93 router violations left (24 rect-only at the offset table); extraction refused the shorts
033,faaborg_bin,detailed route,,,,11186,1607,,,run 028's die with run 032's flow changes; 2323 hold buffers at global route; 1607 router violations
034,faaborg_bin,global route,-135.7,-21014.9,-97.3,6588,,,,mended RTL on run 028's die with run 028's global-route repair; stopped at the end of the session
035,faaborg_bin,global route,-346.2,-86728.3,,56655,,,,mended RTL on 436.32 x 233.28 um with lower capacity over the hotspot; repair taken back; stopped at the end of the session
036,faaborg_bin,place,,,,,,,,main's flow and RTL on 436.32 x 233.28 um; global route of the placed top found 7328 nets in a 50 x 37 um box of the north band; the drains' slot registers stood in the middle of the band
037,faaborg_bin,final,-40.8,-1504.0,5.0,888,40,,51.4,beat chain and AXI address registers at the east end; global-route overflow 888; 40 router markers left (24 rect-only on VSS M5 at the offset table; 16 at the slices' north pins); flow figures at SS without derates after the threshold swap
038,faaborg_bin,post-route,-29.4,-2240.1,5.2,888,40,,,run 037's routed database through the new post-route step: hold buffers on 8 inputs then the router's repair on extracted wires; round 2 kept -29.4 ps; round 1's routing cut short by the shared time limit and round 3 (slew) undone; 48 minutes; not finished to GDS
039,faaborg_bin,final,-21.2,-78.5,5.0,2170,40,,51.5,prim_ready gated by the link's reset; no port-hold pass at global route; routed -33.5 ps; hold step legalized 299 buffers up to 425 um away (-812 ps) and left a short until far buffers were taken out and shorted nets routed again; routed repair to -21.4 ps; threshold swap 1074 cells; flow figures at SS
040,faaborg_bin,cts,-70.5,-7201.9,,,,,,list band M6 pairs start over the list macros; synthesis with 60 ps port margin; placed repair 10% slew margin; clock tree bounded at 40 ps skew reached the clock gates 326 ps before their registers; stopped after the tree's repair; the bound was not kept
041,faaborg_bin,final,-6.6,-27.8,-4.5,1002,24,,51.5,run 040's changes without the skew bound; the 20 M4 markers gone (24 rect-only at the offset table left); routed -60.3 ps; post-route repair round 2 kept -12.0 ps; threshold swap 1937 cells; flow figures at SS and FF; sign-off -10.5 ps setup and -4.7 ps hold
042,faaborg_bin,grt,-123.1,-11591.8,-30.6,,,,,run 041's placement with repair prices (1% of period at 10% of area) and close-reachable repair; the tree's repair reached -17.5 ps; at global route the setup repair grew area 24.1% and was taken back; stopped; not kept
043,faaborg_bin,final,-19.8,-112.7,-0.2,1002,24,,51.5,run 041's routed database with five rounds of routed repair aiming at 10 ps; rounds 1 2 and 5 undone; worse than run 041 on setup; not kept and not signed off
044,faaborg_bin,final,-6.6,-26.0,5.0,1002,24,,51.5,run 041's finish step with the last-violations ECO: one hold buffer out of the axi_wready path and 11 endpoints padded for hold; sign-off -4.1 ps setup on three setup-unit endpoints and hold met
045,faaborg_bin,final,-133.5,-2074.1,5.1,1002,24,,51.5,run 041's finish step with clock leaves of late launch registers to LVT or SLVT (14 leaves) where hold misses could be padded; 45 endpoints padded and 48 buffers placed up to 153 um away in the packed setup column; not kept and not signed off
046,faaborg_bin,final,1.2,0.0,5.0,1002,24,,51.5,as run 045 but a swap may leave hold misses only at up to 10 scan inputs in all and its gain counts up to 30 ps; 17 endpoints padded up to 21.3 um away; not kept and not signed off
047,faaborg_bin,final,8.8,0.0,5.0,1002,24,11808.9,51.5,as run 046 with the gain counted up to 20 ps; 8 leaves swapped (6 LVT and 2 SLVT); 15 endpoints padded up to 17.7 um away; sign-off +1.0 ps setup (axi_wready) and +2.8 ps hold; a clean clone of commit 08a9bcc rebuilt the same database bit for bit
048,faaborg_bin,final,-6.8,-14.1,5.1,1053,24,,,prim_ready from a port register fixed beside its pin (+348.9 ps at placement); top from synthesis in 23 minutes; the beat chain from u_list_0.u_drain.sent_q[0] into the writer's queues ends at -6.8 ps after the threshold ECO's hold restores; sign-off +1.5 ps setup and +3.9 ps hold; flat -6.8 ps setup and -11.8 ps hold on the link's inputs against the flat mean; not kept
049,faaborg_bin,route,,,,2044,195,,,run 048's netlist with row pieces down to 9 um beside the FIFO data macro (216 more rows); the stage-5 fan-in in one group at placement; global-route overflow 18485 (incremental) tightest at 29.6 175.6 um; detailed route at 195 markers (109 M6 shorts) after 18 minutes; stopped; not kept
050,faaborg_bin,final,1.4,0.0,5.1,1053,24,,,run 048's routed database through the finish step whose hold restores may not take setup under zero (3 cells kept); sign-off +9.5 ps setup; flat against the top's mean +1.4 ps and +5.1 ps; filled -6.8 ps on the beat chain; not kept
051,faaborg_bin,final,13.9,0.0,5.0,1053,24,11589.4,51.5,as run 050 with slower twins for six early capture leaves (four RVT at the writer's queues and two LVT in the setup unit); sign-off +20.3 ps setup and +3.9 ps hold; flat +13.9 ps and +5.0 ps; filled +5.1 ps and +3.6 ps
052,faaborg_bin,final,13.8,0.0,5.0,1053,0,11591.0,51.5,run 051's flow with no supply-column cut whose enclosure leaves its strap (10680 cuts for 10704); the router's 24 rect-only VSS M5 markers gone; built by make signoff on a clean clone; sign-off +20.5 ps setup and +3.9 ps hold; flat +13.8 ps and +5.0 ps; filled +5.0 ps and +4.1 ps; filled copy passes the sign-off's drc, lvs and routing; release 1.2
021,bin_slice,final,,,,0,0,,,scan chains stitched again after the clock tree leaf by leaf (4591 to 285 links between leaves); 673 hold buffers after the tree (3566 on run 020); superseded by run 022
022,bin_slice,final (sign-off slack),35.3,0,6.4,0,0,,,and minimum input budgets of 45 ps (broadcast and reset) and 60 ps (drain notices) from the row's flat FF arrivals; 42 hold buffers after the tree and 340 in all; 1.753 mW at the workload
023,bin_slice,final (sign-off),36.0,0,10.4,0,0,3959.6,58.1,and the clock tree's slew aim at 70 ps at SS (203 clock buffers for 373); 24 hold buffers after the tree and 332 in all; 1.684 mW; SLVT 7.2%; make signoff in the working build: SIGNOFF PASS (record 023)
053,faaborg_bin,final,-0.9,-0.9,5.1,,,,,scan chains stitched again after the tree (8879 to 587 links between leaves) on slice run 022; 1871 hold buffers; sign-off +12.3 ps setup (s3 to s4 in the setup unit) and +0.2 ps hold at FF; flat -0.9 ps; not kept
054,faaborg_bin,final,-22.9,-116.3,6.4,243,,,,slice run 023 and the threshold recovery stage; setup -22.9 ps in the flow (s4 to s5); the stage stopped the finish step on a 0.06 ps loss; not kept
055,faaborg_bin,final,9.6,0,5.6,252,,,,the top tree's slew aim at 70 ps (519 clock buffers for 1062) and the recovery stage with its restore (9560 cells to LVT; SLVT 27.1% to 15.0%); 6 threads; sign-off +13.2 ps setup (stage gate 6 enable) and +5.5 ps hold; own cells 14.92 mW
056,faaborg_bin,final,9.6,0,5.6,252,,,,run 055's commit at 8 threads; its final DEF equals run 055's byte for byte; make signoff in the working build (record 023)
024,bin_slice,final (sign-off),36.0,0,10.4,12,0,3959.6,58.1,clean build of commit f02a186 with run 023's flow (the re-stitch's port option is off in the slice); every sign-off figure equals run 023's; SIGNOFF PASS (record 025)
057,faaborg_bin,final,-55.4,-994.9,3.5,242,,,,first AXI writer mend on run 056's flow; the first scan stitch pulled s3_b[59] and s4_box[13] to the east edge and the tree moved stage gates 3 and 4 to the die's middle; sign-off -39.1 ps setup (s1 to s3 in the setup unit) and +2.3 ps hold; not kept
058,faaborg_bin,final,-46.6,-401.6,5.0,339,,,,and each re-stitched part to the chain whose scan ports lie nearest its ends; the strays stay; a list macro's write mask and the setup unit miss; not kept
059,faaborg_bin,final,3.3,0,5.5,358,,,,and the first stitch after the main global placement; 7 threads; no setup register east of 132 um; sign-off +4.6 ps setup (s4 to s5) and +5.0 ps hold; flat +3.3 ps and +5.1 ps; filled -14.1 ps and +2.7 ps
060,faaborg_bin,final,3.3,0,5.5,358,,,,clean clone of commit adf9540 at 8 threads; final DEF equals run 059's byte for byte; shift views of axi_bvalid fail their read-back; stopped when the second mend was made
061,faaborg_bin,final,-0.4,-0.5,5.4,246,,,,second AXI writer mend (the window writes' ID taken at the reset); sign-off +2.9 ps setup and +5.1 ps hold; flat +1.0 ps and +5.4 ps; filled -3.8 ps and +5.1 ps; 3432 hold buffers
062,faaborg_bin,final (sign-off),-0.4,-0.5,5.4,246,0,11133,51.5,make signoff on a clean clone of commit f02a186; final DEF equals run 061's byte for byte; SIGNOFF PASS with +2.9 ps setup and +5.1 ps hold; all six Liberty views read back (record 025)
025,bin_slice,final (sign-off),38.9,0,9.4,2,0,3959.8,58.1,run 024's flow with minimum input delays of 35 ps on core_rst_n and 50 ps on da_*; 338 hold buffers; 1.688 mW; SIGNOFF PASS in the working build; not kept (record 025)
063,faaborg_bin,final,32.9,0,8.5,190,,11360.5,51.5,on slice run 025; sign-off +32.4 ps setup and +7.5 ps hold but electrical fails on four pins of slice 2's perf_stall net (338 ps slew for 320); flat +29.3 ps and +8.5 ps; filled +4.5 ps and +8.0 ps; 362.5 mW; not kept (record 025)
026,bin_slice,final (sign-off),36.0,0,10.4,12,0,3959.6,58.1,clean build of commit 79f68f2; final DEF equals run 024's byte for byte; 1.684 mW; SIGNOFF PASS (record 026)
064,faaborg_bin,final,-29.7,-59.5,5.2,195,,,,AXI writer mended for a pair split across a fabric reset; flow of run 062; sign-off -22.0 ps on slice 2's lw_mask[2] through a 16-buffer chain and 2 pins over slew on slice 6's flush_done (326 ps); not kept (record 026)
065,faaborg_bin,final,17.1,0,7.2,269,,,,one BUFx16f per list mask net and buffers beside weak slice pins; the repairs rebuilt the chains and removed the pin buffers; recovery stopped on a 0.42 ps loss until its restore took side inputs; not signed off (record 026)
066,faaborg_bin,final,13.0,0,5.1,231,,,,and the buffers and their nets dont_touch; the setup repair moved the slice-pin buffers to x 27 um and 8 pins missed slew in the flow; not signed off (record 026)
067,faaborg_bin,final,16.2,0,5.5,193,,,,and the kept buffers fixed once legalized; every mask net one buffer deep; sign-off slack and electrical pass (+35.7 ps setup and +5.4 ps hold); flat +16.2 ps and +5.5 ps; filled +12.2 ps and +4.6 ps (record 026)
068,faaborg_bin,final (sign-off),16.2,0,5.5,193,0,11161,51.2,make signoff on a clean clone of commit 79f68f2; final DEF equals run 067's byte for byte; SIGNOFF PASS with +35.7 ps setup and +5.4 ps hold; 1355 hold buffers (record 026)
