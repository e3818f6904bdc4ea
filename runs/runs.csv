run,date,commit,stage,wns_clk_ns,tns_clk_ns,wns_hclk_ns,hold_wns_ns,overflow,drc,std_cells,util_pct,note
synth6,2026-12-20,e3e8ec3,floorplan,,,,,,,55373,51.0,NUM_MACS 6; cells after scan replacement; RTL of that commit with flow files not yet committed
synth8,2026-12-20,e3e8ec3,floorplan,,,,,,,69117,51.0,NUM_MACS 8; cells after scan replacement; not placed; RTL of that commit with flow files not yet committed
place6-first,2026-12-20,e3e8ec3,place,-0.169,-6.874,-0.400,,,,69764,54.9,first floorplan with the core at 1.6:1; RTL of that commit with flow files not yet committed
place6-abc,2026-12-20,e3e8ec3,place,-2.202,-1429.291,-1.751,,,,58996,55.2,ABC's own synthesis script; RTL of that commit with flow files not yet committed
place6-free,2026-12-20,e3e8ec3,place,-0.147,-4.866,-0.498,,,,68333,54.7,die at 1.6:1; lanes placed freely; rebuffer chains kept; RTL of that commit with flow files not yet committed
place6,2026-12-20,e3e8ec3,place,-0.147,-4.645,-0.100,,,,68302,54.7,die at 1.6:1; lanes placed freely; rebuffer chains removed; weight write -0.099 ns; weight-bank density 0.572 against 0.441; RTL of that commit with flow files not yet committed
place6-mu,2026-12-20,2fa233b,place,-0.169,-14.179,-0.001,,,,70675,50.9,mu copied into each weight bank; ABC buffering dropped from synthesis; weight write -0.149 ns; weight-bank density 0.578 against 0.441
place6-cs,2026-12-20,444bd74,place,-0.222,-23.127,-0.144,,,,70170,51.1,rounding carry selects between two sums; weight write -0.222 ns; weight-bank density 0.585 against 0.444
place6-ks,2026-12-20,2c5c836,place,-0.190,-3.938,-0.144,,,,72017,50.9,low weight add as a prefix adder with the rounding carry as carry-in; weight write -0.035 ns; weight-bank density 0.582 against 0.444
place6-ph,2026-12-20,1f0dbe7,place,-0.110,-0.932,-1.045,,,,71349,51.1,apply phases registered in each bank; weight write -0.039 ns; hclk read path -1.045 ns; reverted in 225e608
place6-scan,2026-12-20,03e341c,place,-0.177,-4.895,-0.144,,,,72184,50.9,scan chains stitched after global placement; CI run from a clean clone; weight write -0.052 ns; weight-bank density 0.582 against 0.444
place6-op,2026-12-21,86c0271,place,-0.745,-4.450,-0.213,,,,73738,51.1,weight operand registered a cycle ahead (working copy before b9bf1c4); weight write -0.086 ns; one SRAM enable left with 23.9 ns slew; weight-bank density 0.569 against 0.444
place6-oh,2026-12-21,86c0271,place,-0.262,-4.335,-0.035,,,,77478,51.0,one-hot mu and prefix form adders (working copy before b9bf1c4); weight write -0.128 ns; weight-bank density 0.574 against 0.449
base-b9,2026-12-21,b9bf1c4,place,-0.346,-9.136,-0.204,,,,77644,51.1,frozen RTL and outline 2310.24 x 1443.96 um; weight write -0.162 ns; weight-bank density 0.565 against 0.449
route-trial,2026-12-21,2c5c836,cts,-0.064,-0.300,-0.130,0.046,,,79986,50.9,netlist of place6-scan; tree with gates balanced against the registers; repair at both corners
route-trial,2026-12-21,2c5c836,groute,-1.827,-350.259,-1.098,-0.311,0,,80541,50.9,hold repair only; overflow 0 after 17 extra iterations
route-trial,2026-12-21,2c5c836,route,-2.091,-150.229,-2.192,-0.190,0,0,80541,50.9,extracted; detailed route 30 min on 8 threads; 0 antenna violations after the rounds
route-trial,2026-12-21,2c5c836,eco,-1.236,-130.737,-0.913,-0.020,0,0,80712,50.9,repair on extracted parasitics and a second full route; no antenna round; written after extraction
route-trial,2026-12-21,2c5c836,signoff,-2.025,,,-0.050,,79022,83010,50.9,signoff 1.6d whole run: FAIL; lvs ir power sdc crossings equiv pass; drc and routing mostly minimum area from dropped patches
base-b9,2026-12-21,b9bf1c4,cts,-0.636,-96.042,-0.326,0.047,,,86200,51.1,gates balanced; gated registers 0.8 ns late; 658 hold buffers; stopped for the registered gate enables
base,2026-12-21,648af46,place,-0.196,-8.276,-0.025,,,,80730,51.0,frozen RTL and outline 2328.48 x 1455.30 um; weight write -0.147 ns; weight-bank density 0.570 against 0.452; same figures as CI at 3fa7d44
base,2026-12-21,648af46,cts,-0.105,-1.615,-0.033,0.049,,,86772,51.0,gates ahead of their branches; free and gated mean arrivals 2.55 and 2.49 ns
base,2026-12-21,648af46,groute,,,,,18,,,51.0,global route left 18 gcells over capacity in the SRAM channels; hold repair on routed estimates started at -2.08 ns and was stopped
base-g2,2026-12-21,648af46,groute,-1.863,-1338.174,-0.959,-0.230,0,,87772,51.0,tree of run base; Metal3 adjustment 0.4 instead of 0.5; hold repair from -2.07 to -0.24 ns; setup left to the ECO stage
base-g2,2026-12-21,648af46,route,,,,,0,4291,87772,51.0,detailed route on 7 threads stopped for the end of the session in the third iteration; 22497 violations after the first and 4291 after the second
base-ch0,2026-12-21,ea135f3,groute,-1.344,-669.069,-0.753,-0.293,0,,88663,51.0,clock net per SRAM channel; one channel root with 16 loads (before the fanout split of the same commit); free registers' spread 0.249 ns
base-ch,2026-12-21,ea135f3,cts,-0.082,-0.500,-0.006,0.050,,,88020,51.0,clock net per SRAM channel and buffers split to a fanout of 8; free spread 0.296 ns; SRAM lead 0.24 to 0.72 ns
base-ch,2026-12-21,ea135f3,groute,-1.581,-665.919,-0.646,-0.250,0,,88641,51.0,free spread 0.254 ns against 1.503 ns in base-g2; gated ring trees of lanes 8 to 11 still cross an SRAM row
base-ch,2026-12-21,15b2a2c,route,-2.368,-614.020,-1.219,-0.692,0,0,88641,51.0,7 iterations in 42 min on 8 threads; antenna rounds 4 then 1 diode; own nominal extraction
base-ch-route,2026-12-21,15b2a2c,signoff,-3.282,,,-0.873,,0,88641,51.0,whole sign-off of the routed database before the ECO stage: FAIL; DRC LVS antenna routing pass; IR VSS 8.23 % on a rail without grid vias; 147.0 mW
base-ch,2026-12-21,15b2a2c,eco,-1.401,-76.800,-0.712,-0.219,0,0,88975,51.0,repair to -0.460 ns on its estimates then a second full route; own nominal extraction
base-ch,2026-12-21,15b2a2c,signoff,-1.885,,,-0.366,,0,88975,51.0,"whole sign-off after the ECO: FAIL; real misses slack and IR, clocks and electrical open; DRC LVS antenna routing equivalence RTL pass apart from stale pending rows; 147.0 mW; recorded in runs/signoff.csv"
base-grid,2026-12-21,0d7e37c,cts,-0.082,-0.500,-0.006,0.050,,,88020,51.0,make from an empty folder with the grid vias beside the keep-outs; tree figures equal to base-ch
base-grid,2026-12-21,0d7e37c,groute,-1.171,-627.276,-1.009,-0.341,0,,88675,51.0,no overflow; not routed further
eco2,2026-12-21,c87a2a1,eco,,,,,,,,51.0,trial on the routed database of base-ch: repair on corner-scaled extraction to -0.280 ns; incremental global routing stopped the resizer (GRT-0703); rerouting only 3992 new changed and unreadable nets stood at 325178 router violations at 60 % of the first iteration and was stopped
base-gate,2026-12-21,c87a2a1,cts,-0.030,-0.113,0.000,0.050,,,86953,51.0,placement of base-grid; 36 clock gates moved onto the register nearest the centre of their registers; free spread 0.306 ns
base-gate,2026-12-21,c87a2a1,groute,-1.357,-729.545,-0.458,0.035,0,,87210,51.0,gated spread 2.248 ns: lane 9's capture registers 1.6 ns late behind a gated tree that crosses an SRAM row
base-gate,2026-12-21,c87a2a1,route,-3.407,-1645.398,-1.255,-0.574,0,0,87210,51.0,"no router violation; 94 min on 8 threads with the antenna rounds, beside other runs; figures on corner-scaled extraction as sign-off reads them"
base-gate,2026-12-21,816d238,eco,-1.878,-195.830,-0.988,-0.033,0,0,87787,51.0,repair with 0.3 ns margin to -0.260 ns on its estimates then a second full route: -1.878 ns on corner-scaled extraction; antenna rounds 110 diodes then none
ww_final,2026-12-21,5cccbc0,place,-0.206,-6.365,-0.063,,,,81709,51.2,trial after freeze: weight-bank apply stage with kept carry selects; weight write +0.089 ns; taken out again at 4a50d68
syn_final2,2026-12-21,ff8a8d7,place,-0.166,-2.437,-0.301,,,,80507,51.2,weight accumulators' cones in their own ABC run and a second placement under partial blockages over the bank bins; density 0.410 against 0.460; weight write -0.084 ns; same figures in CI from a clean clone
base-gate,2026-12-21,816d238,signoff,-1.878,,,-0.033,,0,90190,51.0,whole sign-off: FAIL only on the stale IR pending row; open slack clocks electrical; IR 0.28 %; DRC LVS antenna routing equivalence RTL pass; removal in shift -0.381 ns; 144.1 mW; recorded in runs/signoff.csv
dup1,2026-12-21,57918c9,place,-0.571,-33.627,-0.309,,,,81990,51.4,register copies; scan enable buffered at placement (flow change committed in adfe756); first attempt without it stalled in repair at -18.6 ns on an SRAM enable; weight write -0.127 ns
dup2,2026-12-21,57918c9,place,-0.552,-23.866,-0.250,,,,81219,51.4,copies held in their channels and weight-write repair margin 0.5 ns (flow committed in adfe756); form stage rippled behind the frame start; weight write +0.197 ns
dup3,2026-12-21,57918c9,floorplan,,,,,,,66884,51.8,form-stage cones in an ABC run of their own with the main script; 13400 um2 more cells; stopped
dup4,2026-12-21,adfe756,place,-0.255,-4.204,-0.725,,,,77422,51.1,both own ABC runs with &nf; weight write +0.499 ns; density 0.399 against 0.457; AHB read path lost 0.4 ns in legalization
dup4,2026-12-21,adfe756,cts,-0.324,-6.913,-0.836,0.050,,,82550,51.1,lanes 8 to 11 ring registers all in channel C; gated spread 0.259 ns
dup4,2026-12-21,adfe756,groute,-1.011,-298.494,-1.205,0.050,0,,82719,51.1,no overflow; global-route estimates
dup4,2026-12-21,adfe756,route,-2.663,-1046.698,-1.705,-0.140,0,0,82719,51.1,no router violation; corner-scaled extraction; worst: pass-start copy into the sign queue and frame start into the form stage
dup5,2026-12-21,adfe756,place,-0.168,-3.112,-0.725,,,,77422,51.1,adfe756 with the sizing pass after legalization that 9db9ef1 commits; weight write +0.499 ns
dup6,2026-12-21,9db9ef1,place,-0.391,-14.350,-0.039,,,,79342,51.2,register port joins write data after the delay select; weight write +0.540 ns with margin 0.55 ns; density 0.402 against 0.464
dup7,2026-12-21,9db9ef1,place,-0.144,-1.544,-0.001,,,,76466,51.2,each weight bank decodes its own frame start (RTL committed with run dup8); weight write +0.496 ns; density 0.399 against 0.454
dup8,2026-12-21,5c2590b,place,-0.145,-2.537,-0.025,,,,77287,51.2,each weight bank decodes its own frame start; weight-write repair margin 0.6 ns; weight write +0.580 ns; density 0.394 against 0.457; every placement target of the specification met
ci-ebd4bb2,2026-12-21,ebd4bb2,place,-0.128,-1.914,0.016,,,,,51.2,CI from a clean clone with an empty HOME at 8 threads; weight write +0.559 ns; density 0.401 against 0.458; floorplan check and early sign-off pass; 22 min 57 s
fin1,2026-12-22,ae4ab13,cts,-0.075,-0.515,-0.004,0.050,,,82272,51.2,netlist of 5c2590b on the placement of dup8; free registers' spread 0.303 ns
fin1,2026-12-22,ae4ab13,groute,-1.038,-268.855,-0.098,0.050,0,,82390,51.2,no overflow; platform layer figures; worst valid_pin into ring counts and read pointers; stopped for fin2
fin2,2026-12-22,c0ba3f8,groute,-0.714,-45.469,0.053,0.050,0,,82594,51.2,fin1's tree database; 0.75 ns transition for repair and sizing-only setup repair; -1.310 ns and TNS -248.9 ns read again with the fitted layer figures
fin2,2026-12-22,c0ba3f8,route,-1.194,-108.774,-0.391,-0.001,0,0,82594,51.2,no router violation; corner-scaled extraction before the ECO repair
fin3,2026-12-22,ddda8fb,groute,-1.162,-122.578,-0.475,0.048,0,,82815,51.2,"fin1's tree database; fitted layer figures scaled by corner, so not comparable with fin2's own global-route figures"
ci-ddda8fb,2026-12-22,ddda8fb,place,-0.108,-1.670,0.017,,,,,51.2,CI from a clean clone with an empty HOME at 8 threads beside two flow runs; weight write +0.577 ns; density 0.399 against 0.457; floorplan check and early sign-off pass; 27 min 14 s
form1,2026-12-22,ddda8fb,floorplan,,,,,,,63895,52.1,RTL trial not committed: frame-start phase formed on its own adds; bench 13 of 13; 27700 um2 more cells puts the own utilization outside 51 +-0.5 %; stopped
fin2,2026-12-22,c0ba3f8,eco,-0.598,-16.582,-0.030,0.056,0,0,84209,51.2,ECO repair to -0.029 ns on its own figures then a second full route and three antenna rounds; corner-scaled extraction
fin2,2026-12-22,c0ba3f8,signoff,-0.598,-16.59,,0.000,,0,84209,51.2,whole sign-off: FAIL with 25 passed; slack and electrical open; crossings failed on a stale name and clocks on a stale pending row (both corrected); hold met by 0.4 ps; IR 0.15 %; 153.4 mW; recorded in runs/signoff.csv
fin3,2026-12-22,ddda8fb,route,-0.916,-54.933,-0.260,0.017,0,0,82815,51.2,no router violation; one antenna net left after three rounds; corner-scaled extraction before the ECO repair; ECO stage not ended at the time of the record
ci-6087205,2026-12-22,6087205,place,-0.102,-1.102,0.009,,,,,51.2,CI from a clean clone with an empty HOME at 8 threads; weight write +0.572 ns; density 0.393 against 0.452; floorplan check and early sign-off pass; 28 min 25 s
h1,2026-12-22,887f11b,place,-0.144,-1.544,-0.001,,,,,51.2,make signoff from an empty folder at 8 threads; weight write +0.537 ns; weight-bank density 0.399 against 0.454
h1,2026-12-22,887f11b,cts,-0.004,-0.005,0.002,,,,81441,51.2,tree and repair on placement estimates
h1,2026-12-22,887f11b,groute,-0.976,-59.078,0.030,,0,,81985,51.2,fitted layer figures; sizing and pin-swap repair
h1,2026-12-22,887f11b,route,-0.782,-21.143,0.145,,0,0,81985,51.2,corner-scaled extraction before the ECO repair
h1,2026-12-22,887f11b,eco,-0.334,-3.103,0.264,0.092,0,0,82921,51.2,ECO repair then second full route and antenna rounds; flow figures equal sign-off's
h1,2026-12-22,887f11b,signoff,-0.334,-3.102,,-0.024,,0,82921,51.2,whole sign-off: FAIL with 27 passed; slack and electrical open; record failed on the fin2 setup figure (renewed); removal in shift at fast -0.024 ns on rst_n; IR 0.24 %; 152.2 mW; DRC and LVS clean
b0,2026-12-22,83b984a,place,-0.206,-2.080,0.002,,,,77015,51.2,h1's files again on a new machine; weight write +0.524 ns; bank density 0.400 against 0.456
b0,2026-12-22,83b984a,cts,-0.341,-1.012,-0.002,,,,,51.2,
b0,2026-12-22,83b984a,groute,-0.798,-43.953,0.000,0.050,0,,82522,51.2,fitted layer figures
b0,2026-12-22,83b984a,route,-0.764,,,0.022,0,0,,51.2,extraction at the start of the ECO trials e1 (flow figure)
p1,2026-12-22,83b984a+flow,place,-0.121,-1.651,0.013,,,,77863,51.2,capture registers and data-input drivers held at SRAM pin edges; capture within 36.7 um (b0: 345 um); A_DIN drivers within 140 um (b0: 655 um); weight write +0.543 ns; bank density 0.403 against 0.460
p2,2026-12-22,83b984a+flow,place,-0.054,-0.251,-0.030,,,,77993,51.2,p1 with the flow's transition limit from placement on and SRAM pin limits at 75 % in repair; weight write +0.542 ns
p2,2026-12-22,83b984a+flow,cts,-0.023,-0.043,0.009,,,,,51.2,then shift-mode hold repair at 0.1 ns margin (819 buffers; margin set to 0.05 ns after)
p2,2026-12-22,83b984a+flow,groute,-1.328,-153.066,-0.088,0.052,0,,84324,51.2,worst valid_pin to formed_carry (frame-start class)
e1,2026-12-22,83b984a+flow,eco,,,,,,311967,,51.2,ECO trials on b0's routed database: incremental global routing stopped the resizer (RSZ-0074 with global-routing estimates; GRT-0703 with placement estimates); keeping the wires of all but 3083 nets gave 311967 router violations in the first pass; stopped
c1,2026-12-22,f7fac79,place,-0.145,-1.077,-0.021,,,,74516,51.2,registered frame start; SRAM pin edges; weight write +0.538 ns; bank density 0.386 against 0.449
c1,2026-12-22,f7fac79,cts,-0.021,-0.038,-0.001,0.050,,,,51.2,then shift-mode hold repair: 2 buffers (removal on the reset inputs -0.186 ns before)
c1,2026-12-22,f7fac79,groute,-0.249,-5.486,-0.513,0.050,0,,80017,51.2,clk worst from the sequencer's step register into the MAC operand selects; hclk from ahb_haddr through the shadow bank in the SRAM channels
c1,2026-12-22,f7fac79,route,-0.248,-3.491,-0.419,0.016,0,0,80017,51.2,extraction at the start of the ECO stage
c1,2026-12-22,f7fac79,eco,0.074,0.000,-0.955,0.111,0,0,81582,51.2,two repair and route rounds (worst -0.782 then -0.955 after each route); clk met; hclk 9 endpoints
t1,2026-12-22,bc9b297,place,-0.111,-1.840,0.016,,,,78968,51.2,shadow bank held under the register port's pins; weight write +0.634 ns; bank density 0.403 against 0.466
c1,2026-12-22,f7fac79,signoff,0.074,,-0.973,0.026,,0,81582,51.2,"whole sign-off: FAIL with 27 passed; slack open (hclk 9 endpoints); electrical failed only on its stale pending row; record failed on h1's figures (renewed); IR 0.11 %; 155.4 mW; DRC and LVS clean; scan shift, four-state and floorplan check pass"
c2,2026-12-22,bc9b297,place,-0.102,-1.427,0.040,,,,,51.2,make signoff from an empty folder with the shadow bank held under the register port; weight write +0.581 ns; stopped with the session during global route
c2,2026-12-22,bc9b297,cts,-0.390,-4.376,0.003,0.128,,,,51.2,"global route not finished at the stop: its first repair pass read -1.106 ns before repair, worst at lane 9's formed_carry"
p2,2026-12-23,e1db624,place,-0.063,-0.341,0.023,,,,76213,51.6,register port reads its own copy of the DELAY registers (156 registers); copy placed under the port; weight write +0.575 ns; bank density 0.405 against 0.458
so_slip_k2,2026-12-23,,function,,,,,,,,,final drop on the patched copy: bench 12 runs pass; lines 100 % branches 99.7 %; mutants 30 of 30 and 19 of 20; survivor lane[10].tapline.hold stuck at 0 (listed); cases steer lanes 4 and 8 for MAC groups 1 and 2
d1,2026-12-23,6a2d9a7,place,-0.175,-3.015,0.041,,,,75992,51.6,make signoff of both revisions side by side at 7 threads each; weight write +0.523 ns; bank density 0.402 against 0.457
d1,2026-12-23,6a2d9a7,cts,-0.153,-0.739,0.004,0.049,,,81105,51.6,clk arrival spread 0.330 ns; 3076 clock buffers
d1,2026-12-23,6a2d9a7,groute,-0.467,-18.869,0.010,0.051,0,,81494,51.6,no overflow; worst from combiner.antenna_done (channel-0 tree) into the LMS error stage
d1,2026-12-23,6a2d9a7,route,-0.157,-0.184,0.076,0.017,,0,81494,51.6,no router violation
d1,2026-12-23,6a2d9a7,signoff,-0.105,-0.496,0.107,0.107,,0,85542,51.6,FAIL with 28 passed: slack open (11 clk endpoints after the ECO's two whole reroutes) and record; IR 0.13 %; 156.3 mW; DRC and LVS clean; scan shift and four-state pass; floorplan check fails (utilization 51.61 % against 51 +-0.5 %; one capture register 56.1 um from its pin)
d1_slip,2026-12-23,6a2d9a7,place,-0.034,-0.135,0.009,,,,86425,54.8,final drop beside d1; weight write +0.561 ns; bank density 0.438 against 0.505
d1_slip,2026-12-23,6a2d9a7,cts,-0.103,-0.575,0.002,0.050,,,91576,54.8,clk arrival spread 0.367 ns; 3201 clock buffers
d1_slip,2026-12-23,6a2d9a7,groute,-0.660,-27.203,-0.003,0.050,0,,92020,54.8,no overflow
d1_slip,2026-12-23,6a2d9a7,route,-0.620,-17.711,0.086,0.020,,0,92020,54.8,worst from cdc.ignore_count through the slip decision into the form stage
d1_slip,2026-12-23,6a2d9a7,eco,,,,,2,,,54.8,ECO stage stopped: its new global route left 2 gcells over capacity (GRT-0116) after 950 hold buffers; sign-off then had no database
d1s,2026-12-23,b4f2de3,eco,,,,,,,,54.8,ECO stage again from d1's route with -allow_congestion: detailed routing stopped at once (DRT-0352 input route guides are congested)
d1f,2026-12-23,ffbb528,signoff,-0.066,-0.113,0.147,0.106,,0,85550,51.6,d1's ECO database through the fix stage (two sizing rounds routed along the kept guides; 23 cells resized) and the finish stage; FAIL with 28 passed: slack open (3 endpoints from combiner.antenna_done[1]) and record (renewed); IR 0.13 %; 156.3 mW; DRC and LVS clean
d1s2,2026-12-23,ffbb528,signoff,-0.591,-11.214,0.122,0.018,,0,94393,54.8,"final drop: d1's detailed route through the fix stage with ECO_ROUNDS=0 (two sizing rounds; 90 cells resized); FAIL with 28 passed: slack, electrical (2 SRAM pin slews) and record (no rows yet; recorded since); frozen, goals, DRC, LVS pass; scan shift, four-state, floorplan check (56 % cap) and pin order pass"
c2,2026-12-23,e6344a7,cts,-0.111,-0.631,0.002,0.050,,,80569,51.6,d1's placement; flow of e6344a7 with a trial exclusion not committed: every east unit (577 registers in the channels) kept off the channel clock nets; clk spread 0.447 ns; 2802 clock buffers
c2,2026-12-23,e6344a7,groute,-0.959,-49.455,0.002,0.050,0,,81094,51.6,no overflow; 189 failing against d1's 91; worst combiner.frame_step[10] into the MAC array through a sg13g2_buf_2 at 1.07 ns of slew; the exclusion was narrowed to the combiner before commit
c3,2026-12-23,0c20415,place,-0.090,-0.560,0.027,,,,77131,51.6,7 threads on d1's floorplan; capture registers held fixed through the stage; weight write +0.522 ns; bank density 0.405 against 0.460; floorplan check passes with its one listed miss (utilization 51.61 %)
s2,2026-12-23,0c20415,place,-0.112,-1.080,0.020,,,,76420,51.6,make signoff of both revisions from empty folders at 7 threads each; weight write +0.575 ns; bank density 0.406 against 0.458; floorplan check passes with its listed utilization miss
s2,2026-12-23,0c20415,cts,0.001,0.000,0.025,0.050,,,80904,51.6,combiner registers on the main tree
s2,2026-12-23,0c20415,groute,-0.299,-7.139,0.054,0.051,0,,81235,51.6,no overflow; worst from combiner.antenna_done[1] into the LMS error stage
s2,2026-12-23,0c20415,route,-0.052,-0.052,0.161,0.022,,0,81235,51.6,no router violation; one failing endpoint
s2,2026-12-23,0c20415,eco,0.055,0.000,0.214,0.065,0,0,82592,51.6,one round (552 hold buffers) then met on the extraction; fix stage made no round
s2,2026-12-23,70fed16,signoff,0.055,0.000,0.219,-0.038,,0,82592,51.6,"FAIL with 28 passed: slack (removal in shift at fast -0.038 ns on hresetn into cdc.fabric_reset_sync, 2 endpoints) and record (hold and power 146.96 mW against older figures); setup met at every corner in both modes; DRC and LVS clean; sign-off step rerun with the pending list emptied"
s2,2026-12-23,ddf58df,shift,0.036,0.000,0.219,0.033,,0,85034,51.6,shift-mode stage on s2's fix-stage database: one delay cell ahead of the two fabric reset synchronizer pins; removal +0.053 ns; routed again along the guides with no router violation
s2,2026-12-23,ddf58df,signoff,0.036,0.000,0.219,0.033,,0,85034,51.6,"SIGNOFF PASS with 29 passed (--record); IR 0.13 %; 147.0 mW; scan shift, four-state, pin order and floorplan check (one listed miss) pass"
s2_slip,2026-12-23,0c20415,eco,-0.440,,,0.095,0,0,,54.9,"final drop: two ECO rounds routed with no overflow (315 and 111 hold buffers); +0.066 ns at the first repair, -0.421 ns after its route"
s2_slip,2026-12-23,ddf58df,signoff,-0.348,-2.019,0.211,0.078,,0,94181,54.9,"final drop after two fix rounds and the shift-mode stage (nothing to repair); FAIL with 29 passed: slack (11 endpoints, frame step into lane 0's form stage); frozen, goals, electrical, DRC, LVS pass; own checks pass; 152.5 mW"
s3,2026-12-23,ba36713,place,-0.104,-0.553,0.138,,,,75422,51.6,make signoff with --record from empty folders on a new machine; weight write +0.582 ns; bank density 0.394 against 0.455; not the same placement as s2 at the same scripts
s3,2026-12-23,ba36713,cts,-0.023,-0.028,0.047,0.049,,,79753,51.6,clk arrival spread 0.357 ns; 2709 clock buffers
s3,2026-12-23,ba36713,groute,-0.459,-4.276,-0.024,0.047,0,,80136,51.6,no overflow; worst from combiner.frame_step[3] into lane 4's form stage
s3,2026-12-23,ba36713,route,-0.315,-0.981,0.130,-0.022,,0,80136,51.6,worst from combiner.frame_step[2] into lane 4's form stage (1.3 ns of buffers on the frame-step net); hold -0.022 ns at fast on lane 8's SRAM address
s3,2026-12-23,ba36713,eco,-1.398,-33.196,0.337,0.113,0,0,81724,51.6,two rounds: +0.264 ns at the first repair and -0.206 ns after its route of the whole block; +0.173 ns at the second and -1.398 ns after its route (frame step into lane 7's form stage); the stage keeps its last round even when worse; run stopped before the fix stage
s3_slip,2026-12-23,3f54a71,place,-0.140,-1.284,0.017,,,,86541,54.9,final drop with the frame-step copies; weight write +0.592 ns; bank density 0.434 against 0.505
s3_slip,2026-12-23,3f54a71,cts,-0.008,-0.010,0.007,0.050,,,91246,54.9,
s3_slip,2026-12-23,3f54a71,groute,-0.627,-18.313,0.002,0.050,0,,91671,54.9,no overflow; frame-step class gone; worst from cdc.requests_open through the slip withdrawal into lane 10's form stage
s3_slip,2026-12-23,3f54a71,route,-0.640,-11.849,0.070,0.022,,0,91671,54.9,worst from the pending commit (cdc.commit_ack_sync.d) through the slip withdrawal into lane 10's form stage; stopped here
s4,2026-12-23,02a5bb7,place,-0.166,-2.534,0.075,,,,75180,51.7,base with the frame-step copies (own figure 51.66 %); weight write +0.606 ns; bank density 0.396 against 0.456
s4,2026-12-23,02a5bb7,cts,-0.129,-1.947,-0.012,0.050,,,79586,51.7,frame-step class gone; worst from combiner.antenna_done[1] into the LMS error products
s4,2026-12-23,02a5bb7,groute,-0.424,-12.931,0.018,0.050,0,,79935,51.7,no overflow; frame-step class gone; worst from combiner.antenna_done[1] into the LMS error products and from lane 11's lane enable into channel 0's copy of the write pointer
s4_slip,2026-12-23,739e0e4,place,-0.116,-1.106,0.054,,,,85094,54.8,final drop with both form-stage fixes; weight write +0.536 ns; bank density 0.428 against 0.500
s4_slip,2026-12-23,739e0e4,cts,-0.014,-0.014,0.078,0.050,,,89605,54.8,
s4_slip,2026-12-23,739e0e4,groute,-0.152,-3.743,0.002,0.050,0,,90057,54.8,no overflow; worst from lane 5's slip stage register and from combiner.antenna_done[1] (both local)
s5,2026-12-23,760405b,place,-0.098,-2.001,0.030,,,,75619,51.7,make signoff with --record from empty folders (tree of 9b424b6 with rounds.tcl of 760405b); weight write +0.551 ns; bank density 0.394 against 0.457
s5,2026-12-23,760405b,cts,-0.033,-0.113,0.020,0.050,,,80056,51.7,
s5,2026-12-23,760405b,groute,-0.350,-7.495,-0.001,0.050,0,,80431,51.7,no overflow; worst combiner.antenna_done[1] into lms_error.alternating_product (multiplier operand select)
s5,2026-12-23,760405b,route,-0.382,-0.529,0.227,0.022,,0,80431,51.7,0 violations; worst lane[4].bank_step_copy.q[1] into formed_step[9] through seven wire buffers
s5,2026-12-23,760405b,eco,0.078,0.000,0.261,0.096,,,82029,51.7,"round 1 +0.211 ns at repair and -0.281 ns routed; round 2 +0.041 ns and +0.078 ns routed, kept"
s5,2026-12-23,760405b,fix,0.078,0.000,0.261,0.096,,,82029,51.7,nothing to repair (0 rounds)
s5,2026-12-24,760405b,signoff,0.078,0.000,0.272,0.091,,0,84521,51.7,"SIGNOFF PASS echinacea (29 passed); scan-shift, four-state, pin order and floorplan check (1 listed miss) pass; power 147.0 mW"
s5_slip,2026-12-23,760405b,place,-0.039,-0.184,0.025,,,,84622,54.8,"make signoff with --record, beside s5; weight write +0.549 ns; bank density 0.426 against 0.498"
s5_slip,2026-12-23,760405b,cts,-0.011,-0.024,0.001,0.050,,,89184,54.8,
s5_slip,2026-12-23,760405b,groute,-0.327,-7.921,0.008,0.047,0,,89653,54.8,no overflow; worst combiner.first into lms_error.alternating_product (multiplier operand select)
s5_slip,2026-12-23,760405b,route,-0.341,-3.613,-0.027,0.032,,0,89653,54.8,0 violations; worst ant_in.valid_pin[0] into lane 9's seed_planned and lane 4's slip stage into the form stage
s5_slip,2026-12-23,760405b,eco,-0.028,-0.059,0.232,0.112,,,91248,54.8,"round 1 +0.201 ns at repair and -0.280 ns routed; round 2 +0.084 ns and -0.028 ns routed, kept"
s5_slip,2026-12-23,760405b,fix,0.057,0.000,0.228,0.106,,,91248,54.8,"one round, 2 cells resized, -0.028 ns to +0.057 ns, kept"
s5_slip,2026-12-24,760405b,signoff,0.057,0.000,0.229,0.103,,0,93837,54.8,"SIGNOFF PASS echinacea_slip (30 passed); scan-shift, four-state, pin order and floorplan check with the 56 % cap pass; power 154.6 mW"
m2,,75604c0,signoff,-0.093,,,,,,,,"make signoff of a clean clone on a second machine, REVISION_THREADS 7 (figures as recorded with the release check): SIGNOFF FAIL echinacea (27 passed; failed slack, electrical, record); placed -0.092, route -0.174, ECO round 1 -0.518 (routed database kept), fix round 1 -0.000 kept, shift stage three delay cells and a new route, sign-off -0.093 ns on 1 endpoint; 5 A_BM pins over slew, worst 0.695 ns"
m2_slip,,75604c0,signoff,-0.046,,,,,,,,"same run: SIGNOFF FAIL echinacea_slip (29 passed; failed slack, electrical); placed -0.035, route -0.085, ECO round 1 -0.125 (routed database kept), fix round 1 -0.063 kept, sign-off -0.046 ns on 4 endpoints; 5 A_BM pins over slew, worst 0.653 ns"
r6,2026-12-24,01b94f1,place,-0.107,-1.717,0.000,,,,76084,51.7,"make signoff REVISION_THREADS=7 SIGNOFF_ARGS=--record from empty build folders; weight write +0.559 ns, bank density 0.395 against 0.458"
r6,2026-12-24,01b94f1,cts,-0.013,-0.028,0.015,0.049,,,80366,51.7,
r6,2026-12-24,01b94f1,groute,-0.371,-4.230,0.035,0.043,0,,80749,51.7,
r6,2026-12-24,01b94f1,route,0.033,0.000,0.350,0.020,,0,80749,51.7,0 violations and 0 antenna violations
r6,2026-12-24,01b94f1,eco,0.033,0.000,0.350,0.020,,,80749,51.7,"0 rounds: timing met, so no round ran and no slew repair was made after the route"
r6,2026-12-24,01b94f1,fix,0.033,0.000,0.350,0.020,,,80749,51.7,0 rounds
r6,2026-12-24,01b94f1,shift,,,,,,,,51.7,"29 shift-mode endpoints within 0.05 ns, a delay cell ahead of each and the block routed again along its guides; 0 within 0 ns after; func not timed by the stage"
r6,2026-12-24,01b94f1,signoff,0.068,0.000,,0.032,,0,,51.7,"SIGNOFF FAIL: electrical (31 SRAM pins over 0.595 ns at slow in both modes, worst lane[7].ring.ram.macro/A_BM[0] 0.815 ns; 5 over 0.476 ns at typical); slack passes"
r6_slip,2026-12-24,01b94f1,place,-0.143,-1.579,-0.020,,,,84265,54.9,weight write +0.558 ns; bank density 0.423 against 0.498
r6_slip,2026-12-24,01b94f1,cts,-0.053,-0.053,0.036,0.050,,,88778,54.9,
r6_slip,2026-12-24,01b94f1,groute,-0.265,-2.661,0.016,0.050,0,,89249,54.9,
r6_slip,2026-12-24,01b94f1,route,-0.346,-1.980,-0.012,0.039,,0,89249,54.9,
r6_slip,2026-12-24,01b94f1,eco,-0.330,,,0.099,,,,54.9,"round 1 -0.330 ns routed (best so far); round 2 running when these records were written"
r7,2026-12-25,aeeafa4,place,-0.163,-1.963,0.016,,,,76201,51.7,"make signoff REVISION_THREADS=7 SIGNOFF_ARGS=--record from empty build folders, started 01:22; weight write +0.586 ns, bank density 0.397 against 0.460; 471 SRAM input drivers sized to strength 4"
r7,2026-12-25,aeeafa4,cts,-0.026,-0.051,0.005,0.043,,,80461,51.7,
r7,2026-12-25,aeeafa4,groute,-0.353,-12.395,0.038,0.038,0,,80776,51.7,99 SRAM input drivers sized to strength 4 after the stage's repair
r7,2026-12-25,aeeafa4,route,-0.188,-0.487,0.139,0.024,,0,80776,51.7,"5 endpoints, lane[8] frame start into the form stage; 0 antenna violations; 0 SRAM input pins over 0.595 ns at slow on the flow's extraction"
r7,2026-12-25,aeeafa4,eco,-0.188,-0.487,0.139,0.024,,,80776,51.7,"round 1: +0.152 ns at the repair, -0.249 ns routed, worse, so the routed database was kept"
r7_slip,2026-12-25,aeeafa4,place,-0.107,-1.653,0.037,,,,84842,54.9,weight write +0.552 ns; bank density 0.429 against 0.501; 475 SRAM input drivers sized to strength 4
r7_slip,2026-12-25,aeeafa4,cts,-0.004,-0.005,0.008,0.049,,,89589,54.9,
r7_slip,2026-12-25,aeeafa4,groute,-0.234,-5.504,0.012,0.050,0,,90001,54.9,101 SRAM input drivers sized to strength 4 after the stage's repair
r7_slip,2026-12-25,aeeafa4,route,-0.165,-0.815,0.009,0.023,,0,90001,54.9,"15 endpoints; 0 SRAM input pins over 0.595 ns at slow on the flow's extraction"
r7_slip,2026-12-25,aeeafa4,eco,-0.165,-0.815,0.009,0.023,,,90001,54.9,"round 1: +0.164 ns at the repair, -0.194 ns routed, worse, so the routed database was kept; the run of this revision was stopped in the fix stage at 05:27 to free its cores"
r7,2026-12-25,aeeafa4,fix,-0.188,-0.487,0.139,0.024,,,80776,51.7,"round 1: 8 cells sized, +0.058 ns on the routed extraction, -0.247 ns routed along the kept guides, worse, so the ECO stage's database was kept; the shift-mode stage was running at landing"
r8,2026-12-25,57a93ae,place,-0.070,-0.661,0.100,,,,75492,51.7,"make signoff REVISION_THREADS=7 SIGNOFF_ARGS=--record from empty build folders, started 08:12; weight write +0.512 ns, bank density 0.397 against 0.457; 479 SRAM input drivers sized to strength 4"
r8,2026-12-25,57a93ae,cts,-0.040,-0.121,0.012,0.050,,,79905,51.7,
r8,2026-12-25,57a93ae,groute,-0.290,-3.792,0.001,0.050,0,,80216,51.7,98 SRAM input drivers sized to strength 4 after the stage's repair
r8,2026-12-25,57a93ae,route,-0.300,-1.049,0.223,0.018,,0,80216,51.7,5 endpoints; 0 antenna violations
r8,2026-12-25,57a93ae,eco,0.111,0.000,0.299,0.084,,0,81506,51.7,"round 1: +0.202 ns at the repair, +0.111 ns routed along the kept guides; fix stage 0 rounds; shift-mode stage 0 endpoints within 0.05 ns, nothing routed again"
r8_slip,2026-12-25,57a93ae,place,-0.059,-0.243,0.068,,,,85940,54.9,"weight write +0.580 ns, bank density 0.431 against 0.505; 486 SRAM input drivers sized to strength 4"
r8_slip,2026-12-25,57a93ae,cts,-0.025,-0.086,0.008,0.050,,,90471,54.9,
r8_slip,2026-12-25,57a93ae,groute,-0.251,-2.873,-0.022,0.050,0,,90867,54.9,101 SRAM input drivers sized to strength 4 after the stage's repair
r8_slip,2026-12-25,57a93ae,route,-0.246,-2.683,-0.015,0.021,,0,90867,54.9,28 endpoints of clk and 1 of hclk
r8_slip,2026-12-25,57a93ae,eco,0.083,0.000,0.184,0.106,,0,92096,54.9,"round 1: +0.279 ns at the repair, +0.083 ns routed along the kept guides; fix stage 0 rounds; shift-mode stage 0 endpoints within 0.05 ns, nothing routed again"
r9,2026-12-25,b2b4726,place,-0.066,-0.449,0.099,,,,76590,51.7,"make signoff REVISION_THREADS=7 SIGNOFF_ARGS=--record from empty build folders, started 14:32; weight write +0.561 ns, bank density 0.403 against 0.460; 478 SRAM input drivers sized to strength 4"
r9,2026-12-25,b2b4726,cts,-0.036,-0.048,0.001,0.048,,,81058,51.7,"3 register clock pins over 0.15 ns on the tree's estimate given a clock buffer each (combiner.frame_step[6] 0.218 to 0.043 ns)"
r9,2026-12-25,b2b4726,groute,-0.453,-18.213,-0.131,0.047,0,,81465,51.7,99 SRAM input drivers sized to strength 4 after the stage's repair
r9,2026-12-25,b2b4726,route,-0.373,-0.479,0.097,0.013,,0,81465,51.7,4 endpoints; stopped in the ECO stage so that run r10 had the cores
r9_slip,2026-12-25,b2b4726,place,-0.150,-1.670,0.038,,,,85428,54.9,"weight write +0.597 ns, bank density 0.429 against 0.503; 477 SRAM input drivers sized to strength 4"
r9_slip,2026-12-25,b2b4726,cts,0.004,0.000,0.030,0.050,,,90243,54.9,no register clock pin over 0.15 ns on the tree's estimate
r9_slip,2026-12-25,b2b4726,groute,,,,,1,,,54.9,"stage failed: first full route no overflow; the incremental route after repair_design (388 buffers) left one gcell one track over at x 626.4 um (a TopMetal1 strap's column), and after antenna repair estimate_parasitics found no global routes (EST-0005)"
r10,2026-12-25,5784050,place,-0.066,-0.449,0.099,,,,76590,51.7,"make signoff REVISION_THREADS=7 SIGNOFF_ARGS=--record from empty build folders, started 15:53; base the same as r9 figure for figure up to detailed routing"
r10,2026-12-25,5784050,cts,-0.036,-0.048,0.001,0.048,,,81058,51.7,same 3 clock pins buffered as in r9
r10,2026-12-25,5784050,groute,-0.453,-18.213,-0.131,0.047,0,,81465,51.7,
r10,2026-12-25,5784050,route,-0.373,-0.479,0.097,0.013,,0,81465,51.7,4 endpoints
r10_slip,2026-12-25,5784050,place,-0.116,-0.411,0.004,,,,84652,54.9,"placement not the same as r9's at the same commit and thread count; weight write +0.575 ns, bank density 0.425 against 0.500; 480 SRAM input drivers sized to strength 4"
r10_slip,2026-12-25,5784050,cts,0.001,0.000,0.010,0.050,,,89444,54.9,no register clock pin over 0.15 ns on the tree's estimate
r10_slip,2026-12-25,5784050,groute,,,,,5,,,54.9,"stage failed: incremental routes after the repairs left overflow and the full routes that followed did not clear it (Metal3 1 track over in one gcell, then 5 tracks over in five gcells, all at x 626.4 um, a TopMetal1 strap's column); stopped"
t10m3_slip,2026-12-25,5784050,groute,-0.422,-4.333,0.015,0.051,0,,89805,54.9,"trial, not make signoff: global-route stage with Metal3 adjustment 0.3 on r10's final-drop 4_cts.odb, 2 threads; no incremental route left overflow, 0 antenna violations"
t9m3_slip,2026-12-25,5784050,groute,-0.271,-3.883,0.016,0.050,0,,90635,54.9,"trial, not make signoff: global-route stage with Metal3 adjustment 0.3 on r9's final-drop 4_cts.odb, 4 threads; no incremental route left overflow, 0 antenna violations"
t10m3_base,2026-12-25,5784050,groute,-0.427,-8.491,0.001,0.050,0,,81494,51.7,"trial, not make signoff: global-route stage with Metal3 adjustment 0.3 on r10's base 4_cts.odb, 4 threads; no overflow, 0 antenna violations"
