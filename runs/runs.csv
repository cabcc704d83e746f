run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
lp_port-1,353d5a1,lp_port,clock,-221.3,-545695.1,10.0,,,10714,flow as received; scan_en and test_mode timed at the core period; 5687 hold buffers
lp_port-2,40235a7,lp_port,route,35.9,0.0,10.0,0,,,test pins held and chains in leaf order; 1535 hold buffers; RVT tree 287-304 ps; stopped in detailed route
lp_port-3,40235a7,lp_port,eco,,,,0,0,10111,LVT tree 229-246 ps; 1071 hold buffers at the clock stage; route and ECO timed on placement estimates
lp_port-4,,lp_port,route,,,,,,,own leaves for the rx capture flops; 470 more hold buffers behind them; stopped and dropped
lp_port-5,40235a7,lp_port,eco,39.0,0.0,5.2,0,0,10165,extracted wires timed; shift input minimum; sign-off slack pass; electrical fails 32 port buffers
lp_port-6,550f0fb,lp_port,eco,39.0,0.0,8.3,0,0,10262,34 input buffers; sign-off electrical fails scan_in[7]
lp_port-7,93ed153,lp_port,eco,46.4,0.0,8.4,0,0,10262,35 input buffers; sign-off slack and electrical pass (figures from sign-off)
dione_lp-1,353d5a1,dione_lp,place,,,,,,,flow as received on 517 x 173 um; blended utilization 56.2%
dione_lp-2,48837df,dione_lp,place,-360.0,-3976.8,,,,,532 x 177.5 um; blended 52.6%; scan pins of every port on one edge
dione_lp-3,48837df,dione_lp,clock,-23.5,,-136.0,,,70813,scan pins by port side; builder's tree: partition pins 394-416 ps and macros 749 ps at SS; 9384 hold buffers
dione_lp-4,550f0fb,dione_lp,clock,,,,,,,own trunk and partition branches; builder's tree behind the centre put the top's registers at 645 ps; stopped
dione_lp-5,550f0fb,dione_lp,route,-36.2,,,,,,balance chain on the pin: 517 against 514 ps; 7648 hold buffers; detailed route stopped on 5061 pins off the track grid
dione_lp-6,550f0fb,dione_lp,route,,,,8168,16656,,partitions on the track grid; 4370 hold buffers at global route; incremental overflow; detailed route not converging; stopped
dione_lp-7,550f0fb,dione_lp,route,,,,8154,14720,,incremental route around the repair; 4612 hold buffers for 9 endpoints; M6 shorts over the queue macros; stopped
dione_lp-8,d208b61,dione_lp,eco,22.3,0.0,8.5,0,1133,71321,70% of M6 over the strip; hold padding where it misses at route; ECO added 1393 hold buffers; 1133 router violations at the macro pin edges
dione_lp-9,28bd500,dione_lp,eco,,,,0,1146,,macro halo 4.32 um; ECO pads only missed hold endpoints (5 buffers); 1370 violations after route; halo dropped
dione_lp-10,dba6465,dione_lp,eco,55.9,0.0,-1.8,0,259,71244,third queue macro pin edge on an M5 track; 259 router violations; sign-off slack fails 3 hold endpoints by 1.8 ps and electrical fails slew and 801 PHY port buffers (figures from sign-off)
lp_port-8,26438c3,lp_port,eco,45.1,0.0,8.8,0,0,10240,clock and delay buffer nets named apart from their cells; 36 input buffers; sign-off slack and electrical pass (figures from sign-off)
dione_lp-11,,dione_lp,eco,,,5.8,,5527,71445,ECO on the route of dione_lp-10: 850 port buffers in the channels; slew repair on extracted wires; 5 ps hold margin; 5070 router violations below y = 10 um; dropped
dione_lp-12,,dione_lp,route,,,-0.9,,63,71087,M6 straps off the partitions' north edge (offset 4.16 um) on the outline of dione_lp-10; route stage 63 violations against 200; ECO stopped
dione_lp-13,52afa07,dione_lp,eco,34.1,0.0,4.1,,2,71954,band of rows below the partitions (die 179.66 um) with 1073 port buffers; M6 straps from the partition edge; slew repair on global routes; sign-off slack passes every timing item and electrical fails only 16 tx_fclk port buffers (figures from sign-off)
dione_lp-14,,dione_lp,route,,,,,115,,dione_lp-13 without slew repair on global routes; ECO had 1213 slew buffers to add and its route ran on at 3 to 18 violations; stopped
dione_lp-15,90be347,dione_lp,eco,,,5.2,,4,71956,ECO of dione_lp-13 with the 16 tx_fclk outputs buffered; 4 router violations; flow figures; sign-off not finished
lp_port-9,67994bf,lp_port,eco,96.8,0.0,8.5,0,0,10234,stitcher keeps the 344 synchronizer first stages off chain ends; whole sign-off passes every check but gatesim (router flits before the first reset); figures from sign-off
dione_lp-16,67994bf,dione_lp,eco,-23.4,-40.0,5.2,,6,72150,on lp_port-9; injection settings and the top's last reset stage cross the die; receive lane spread 150 to 193 ps at SS from hold padding inside the partition; flow figures
lp_port-10,a4b2b99,lp_port,eco,24.5,0.0,9.4,0,0,10272,RTL with the protocol models' rules; flow figures; its sign-off was stopped for lp_port-11
dione_lp-17,a2fc389,dione_lp,route,,,,,,,reset copies and registered injection settings on lp_port-10; stopped for dione_lp-18
lp_port-11,3ecca8c,lp_port,eco,17.9,0.0,9.5,0,0,10197,receive lane minimum from the registers' mean clock arrival; 2203 hold buffers at the clock stage against 2837; receive spread still 39 to 99 ps at SS
dione_lp-18,3ecca8c,dione_lp,eco,43.7,0.0,5.1,,4,72081,on lp_port-11; first whole sign-off of the top; flow figures
lp_port-12,988292d,lp_port,eco,22.4,0.0,9.3,0,0,10170,receive lane pins keep the PHY's minimum in shift; 1780 hold buffers; receive spread 19 to 38 ps and transmit skew -40.1 to +63.5 ps at SS; flow figures
lp_port-13,149a5e4,lp_port,eco,21.5,0.0,8.5,0,0,10172,forwarded clock delay chosen on both edges takes HB3; transmit skew -65.3 to +54.7 ps at SS; flow reverted
dione_lp-19,97197dd,dione_lp,eco,30.3,0.0,5.1,,0,72118,on lp_port-12; tear-up rounds end the router's violations at 0; macro clock pins on ungated leaves but two queue macros on ring_clk leaves; whole sign-off stopped after 23 checks; flow figures
dione_lp-20,04effdc,dione_lp,eco,37.4,0.0,5.3,,0,72295,on lp_port-12; macro clock pins on ungated core_clk leaves only; flow figures
dione_lp-21,0599c9a,dione_lp,eco,29.2,0.0,4.4,,2,71919,from the placement of dione_lp-20; each queue macro clock pin gets a buffer of its own; sign-off electrical: clock pins pass and u_port*/ring_out_data[18] reads 0.338 ns; flow figures
dione_lp-22,a1f14fb,dione_lp,eco,17.3,0.0,5.2,,0,71992,macro grid with M5 and M7 straps; M7 every 12.8 um and M8 and M9 every 8 um; whole sign-off: 22 pass; ir 2.03% at the partitions; hold -0.5 ps at FF on rtr1_in_flit[74]; 12 pins over slew on a test_mode net and the ring outputs; audit checks stopped at the hour; flow figures
dione_lp-23,fd8db6e,dione_lp,eco,17.1,0.0,5.2,,4,71993,ECO on the routes of dione_lp-22 with buffers at the partition outputs ahead of repair; repair put a BUFx8 before them (0.338 ns again); 4 router violations after two tear-up rounds; flow figures
dione_lp-24,fd8db6e,dione_lp,eco,,,,,,,as dione_lp-23 with a hold margin of 8 ps; stopped in detailed routing
dione_lp-25,8c9d47b,dione_lp,eco,-14.7,,8.0,,157,71973,M6 straps 0.544 um every 7.2 um over the whole die; 33 router violations over the queue macros after routing and 157 after four tear-up rounds; flow figures
dione_lp-26,e277f9f,dione_lp,eco,,,,,,,ECO on the routes of dione_lp-22 with the fixes of dione_lp-25's ECO; six violations stayed through four tear-up rounds and the stage ran past its hour
dione_lp-27,57225bf,dione_lp,eco,,,,,,,partition M6 grid of 0.544 um every 7.2 um; 6 router violations after routing, 6 left after four tear-up rounds; stopped at the hour
dione_lp-28,20d9953,dione_lp,eco,29.2,0.0,8.0,,0,71928,partition M6 grid from dione_lp-27's routes; ECO with slew repair on test_mode nets, partition output buffers after repair, 8 ps hold margin and two tear-up rounds; whole sign-off: 27 pass, electrical on u_port*/ring_out_data[18] at 0.333 ns, shift hold tool row; flow figures
lp_port-13,a46d485,lp_port,eco,33.3,0.0,8.0,0,0,10189,every output but the lane outputs gets a BUFx4 of its own at its pin (204); sign-off slack and electrical figures
dione_lp-29,c143bbd,dione_lp,eco,47.3,0.0,6.8,,0,71925,on lp_port-13; core M6 straps cut at the queue macros' pin columns; 0 router violations after routing and after the ECO's route with no tear-up; sign-off slack and electrical pass; flat func hold -11.9 ps at FF on scan_in[2]
lp_port-14,a37c40c,lp_port,eco,38.3,0.0,7.8,0,0,10183,scan inputs from 30 ps before the mean clock arrival; transmit skew up to +67.5 ps at SS in the flow; sign-off slack and electrical figures
dione_lp-30,a37c40c,dione_lp,eco,19.9,0.0,-10.4,,0,72022,on lp_port-14; router and ring input hold from 15 ps before the top's mean arrival; 0 router violations; sign-off hold -10.4 ps at TT on scan_in[6] (the flow timed SS and FF only); flat func hold -4.8 ps at FF on the top's own scan inputs
lp_port-15,84818b8,lp_port,eco,,,9.1,0,0,10202,capture leaf per receive lane and 104 delay and inverter pairs per forwarded clock; 1 fF on the transmit lane pins in the mode constraints, which the early sign-off's sdc check failed (limits ask 10 fF); flow figures
lp_port-16,6b5efc1,lp_port,eco,,,8.8,0,0,10184,10 fF in the mode constraints and 1 fF for the lane delay choice; receive spread 40.3 to 43.8 ps at SS on lanes 0 and 2 from hold buffers on the capture nets; lane skew script figures
lp_port-17,03b79de,lp_port,eco,35.8,0.0,8.6,0,0,10184,receive lane pins' and capture nets kept from repair; receive spread 13.6 to 14.6 ps and transmit -49.9 to +46.4 ps at SS; whole sign-off SIGNOFF PASS (27 checks); sign-off figures
dione_lp-31,03b79de,dione_lp,eco,38.7,0.0,7.0,,0,71930,on lp_port-17; TT timed in the flow; lane port buffers held at BUFx4; the top's scan inputs' hold from 15 ps early; 0 router violations after routing and after the ECO's route with no tear-up; flat timing passes; lane die-pin targets met on all 32 lane corners; sign-off figures
lp_port-18,294bdf4,lp_port,eco,35.8,0.0,8.6,0,0,10184,release run (clean make signoff); DEF byte for byte that of lp_port-17; whole sign-off SIGNOFF PASS (27 checks); sign-off figures
dione_lp-32,294bdf4,dione_lp,eco,26.1,0.0,7.0,,0,72005,release run on lp_port-18; the clean build synthesizes the top with the partition as a black box so the layout differs from dione_lp-31; 0 router violations with no tear-up; first top sign-off beside the partition's failed levels and record; SIGNOFF PASS (29 checks) when run after it; flat timing missed core_clk skew (106.3 ps at SS against 100); sign-off figures
dione_lp-33,25f9e46,dione_lp,eco,26.0,0.0,7.0,,0,72001,ECO stage of dione_lp-32 again with core_clk balanced on the routed wires (one balance buffer of 27.2 ps removed); a clean build of the same layout inputs gives the same DEF; SIGNOFF PASS (29 checks); flat timing passes (core_clk 579.5 and 89.7 ps at SS); lane die-pin targets met and shares missed; sign-off figures
lp_port-19,38c3145,lp_port,eco,29.7,0.0,9.3,0,0,10205,each transmit launch flop reaches its scan chain through a buffer beside it (lane 2's valid bit had left 28 ps late); partition transmit skew -33.0 to +33.2 ps at SS against its +-48 ps share; flow figures; runs/lane_shares.rst
dione_lp-34,869f6ff,dione_lp,eco,44.4,0.0,8.1,,0,72000,on lp_port-18; lane port buffers LVT BUFx3; the top's lane share -5.1 to +8.8 ps transmit and 5.4 to 5.6 ps receive at SS against +-12 and 10 ps; die-pin transmit -59.5 to +49.6 ps at SS; 0 router violations with no tear-up; flow figures; runs/lane_shares.rst
lp_port-20,869f6ff,lp_port,eco,35.9,0.0,8.9,0,0,10205,release run (clean make signoff); DEF byte for byte that of lp_port-19; lane skew passes at its pins (transmit -33.0 to +33.2 ps at SS); whole sign-off SIGNOFF PASS (27 checks); sign-off figures; release 1.0
dione_lp-35,869f6ff,dione_lp,eco,25.8,0.0,6.2,,0,72045,release run on lp_port-20; lane port buffers LVT BUFx3; 0 router violations with no tear-up; SIGNOFF PASS (29 checks) after the partition's run; flat timing passes (core_clk 587.2 and 97.5 ps at SS); every lane target and both shares met on all 32 lane corners; a second clean checkout gave the same DEF; sign-off figures; release 1.0
lp_port-21,uncommitted,lp_port,patch,-76.8,-1722.9,9.3,0,0,10250,functional ECO of release 1.1 on lp_port-20; first patch of 403 cells; the new echo registers' enable rebuilt from the leaves of the CRC compare, seven gates behind the release's CRC-good net; a trial of the sign-off's equivalence check found last_echo[2..9] different (a cone took a release net that agreed on one random pattern); flow figures; runs/eco_lp_port_1_1.rst
lp_port-22,uncommitted,lp_port,patch,-11.9,,9.3,0,0,,rare nets forced by justified patterns and matched to release nets by role; 341 cells; the release AND3 of the block-done enable took 29 loads at 74 ps; flow figures; runs/eco_lp_port_1_1.rst
lp_port-23,fb34caa,lp_port,patch,12.8,0.0,8.4,0,0,10236,release gates with four or more new loads copied (9); whole sign-off 27 checks pass and equiv fails: u_tx_link.crc_state[6] and u_tx_link.u_replay.crc_state[19] undecided within the check's 50000 conflicts (yosys-abc iprove proves the residual miter in 8.2 s with 199001); sign-off figures; runs/eco_lp_port_1_1.rst
lp_port-24,uncommitted,lp_port,patch,-44.2,,9.2,0,0,,the whole next-state cones of those two CRC registers copied from the new netlist (887 cells); the copies loaded the transmit data nets (offer_flit[96] to staged_data[23]); flow figures; not used
lp_port-25,665a785,lp_port,patch,14.2,0.0,7.9,0,0,10250,the two CRC cones copied down to nets of 20 inputs (114 cells); 455 patch cells + 9 gate copies + 2 repair buffers; 0 release cells moved or resized; LEF equal to release 1.0's; whole sign-off SIGNOFF PASS (28 checks; equiv 6 of 6; mutants 28/30 and 18/20); sign-off figures; release 1.1
dione_lp-36,665a785,dione_lp,eco,26.1,0.0,6.2,,0,72045,release 1.1: the DEF of dione_lp-35 re-signed with lp_port-25's views and GDS; frozen against release 1.0's netlist (0 cells added, removed or resized); whole sign-off SIGNOFF PASS (30 checks, levels on lp_port-25's passed run); IR 1.15% on VDD and 1.45% on VSS at u_port1; 209.3 mW; mutants 30/30 and 17/20; sign-off figures; release 1.1
lp_port-26,f9cd628,lp_port,eco,32.2,0.0,9.7,0,0,10242,release 1.1's RTL (the tree with its patch) laid out anew with the SRAM check derate; flow figures; the base before release 1.2's repairs; not signed off
dione_lp-37,f9cd628,dione_lp,eco,37.2,0.0,8.1,0,0,72009,the top of release 1.1's RTL laid out anew on lp_port-26's views with the SRAM check derate; flow figures; not signed off
lp_port-27,9bf8470,lp_port,eco,44.9,0.0,10.6,0,0,10206,release 1.2 release run (clean make signoff); sign-off figures; every design check passed and record failed (wire length 3.3% over release 1.0's recorded figure); IR 0.50%; 26.5 mW; mutants 28/30 and 18/20; receive spread of lanes 0 and 1 48.2 and 48.6 ps at SS against the partition's 30 ps (14 lane bits with a second hold buffer from the route stage)
lp_port-28,480b9b5,lp_port,eco,37.0,0.0,11.1,0,0,10208,route stage holds the receive lane nets out of hold repair; flow figures; receive spread 13.9 to 15.1 ps at SS and 5.5 to 6.4 ps at FF on all lanes; views written; not signed off
dione_lp-38,9bf8470,dione_lp,eco,24.3,0.0,6.6,0,0,71882,release 1.2 release run (clean make signoff) on lp_port-27; sign-off figures; 28 checks passed and levels failed only for the partition's record; IR 1.15% on VDD and 1.44% on VSS; 208.3 mW; mutants 27/30 and 18/20; flat timing core_clk 550.0 ps and 59.5 ps at SS
dione_lp-39,46a3841,dione_lp,eco,-0.6,-0.6,8.2,0,0,71893,the top on lp_port-28 (commit 480b9b5 route stage) in the working build; flow figures (worst setup -0.64 ps is scan_in[18] into port 2 timed at core_clk by the flow constraints, next +30.6 ps); make lane-skew PASS: receive spread 17.7 to 18.8 ps at SS and 6.8 to 7.6 ps at FF on every lane at the die pins; not signed off
lp_port-29,650e174,lp_port,eco,24.1,0.0,8.1,0,0,10189,release 1.2 release run (clean make signoff with --record); sign-off figures; SIGNOFF PASS (26 checks); IR 0.65% on VDD and 0.74% on VSS; 26.7 mW; mutants 28/30 and 18/20; coverage 99.2% of lines and 99.4% of branches; receive spread 13.9 to 15.2 ps at SS (partition share)
dione_lp-40,650e174,dione_lp,eco,9.6,0.0,6.1,0,0,71905,release 1.2 release run (clean make signoff with --record) on lp_port-29; sign-off figures; SIGNOFF PASS (28 checks); IR 1.16% on VDD and 1.46% on VSS; 209.4 mW; mutants 29/30 and 18/20; flat timing PASS (core_clk 568.4 ps and 67.0 ps at SS); lane skew PASS (receive spread 17.7 to 18.9 ps at SS); view check worst 1.5 ps at SS
lp_port-30,2a671d2,lp_port,eco,24.1,0.0,8.1,0,0,10189,release 1.2 rebuilt from a clean clone (flow inputs of 650e174); sign-off figures with signoff 1.6d; SIGNOFF PASS (27 checks); same figures as lp_port-29; mutants 28/30 and 18/20 with the extra runs (survivors 8 15 90 108); not recorded
dione_lp-41,2a671d2,dione_lp,eco,9.6,0.0,6.1,0,0,71905,release 1.2 rebuilt on lp_port-30; sign-off figures with signoff 1.6d; first run SIGNOFF FAIL on levels and record only (started before the partition's run ended); mutants 30/30 and 18/20 with the extra runs (survivor 14 caught by rx_reset_frames); second run on commit 006ba99 passed levels and record (209.37 mW) and could not run coverage and mutants (last_block_index0 fails in the harness's bench build)
