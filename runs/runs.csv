run,design,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,record
slice-place-1,vlsu_slice,placement,0.00,0.00,-47.35,,,4625.1,2026-12-20-slice-place-1.rst
slice-place-2,vlsu_slice,placement and trial global route,-1.26,-1.26,-47.35,1519,,4628.5,2026-12-20-slice-place-2.rst
top-place-1,pulpit_vlsu,placement,0.00,0.00,,,,,
top-place-2,pulpit_vlsu,placement,0.00,0.00,,,,,2026-12-20-top-place-2.rst
top-place-3,pulpit_vlsu,placement,0.00,0.00,-21.91,16,,1899.1,2026-12-20-top-place-3.rst
slice-place-3,vlsu_slice,placement and trial global route,0.00,0.00,-47.30,1449,,4698.9,2026-12-20-slice-place-3.rst
top-place-4,pulpit_vlsu,placement,0.00,0.00,,,,2528.4,2026-12-20-top-place-4.rst
top-route-1,pulpit_vlsu,detailed route and extraction,-20.24,-69.24,-7.78,34,0,2772.8,2026-12-20-top-route-1.rst
top-cts-1,pulpit_vlsu,clock tree and hold repair,-20.24,-69.24,-7.78,34,0,2772.8,2026-12-20-top-cts-1.rst
top-eco-1,pulpit_vlsu,ECO on the routed top,7.72,0.00,6.83,,0,2796.6,2026-12-20-top-eco-1.rst
slice-route-1,vlsu_slice,global route after the clock tree,0.00,0.00,5.17,76,,,2026-12-20-slice-route-1.rst
slice-cts-1,vlsu_slice,clock tree and hold repair,0.00,0.00,4.30,,,5297.1,2026-12-20-slice-cts-1.rst
slice-route-2,vlsu_slice,detailed route and ECO,0.00,0.00,2.91,76,0,5426.8,2026-12-20-slice-route-2.rst
slice-signoff-3,vlsu_slice,whole sign-off (SIGNOFF PASS),29.81,0.00,2.86,,0,5426.8,2026-12-20-slice-signoff-1.rst
top-signoff-1,pulpit_vlsu,whole sign-off after the ECO,25.42,0.00,6.63,39,0,2811.0,2026-12-20-top-signoff-1.rst
top-outline-2-place,pulpit_vlsu,placement on the second slice outline,-6.13,-8.57,4.63,,,2526.9,2026-12-20-top-outline-2.rst
top-outline-2-grt,pulpit_vlsu,clock tree and global route on the second slice outline (timing one corner a session),1.48,0.00,-43.44,4,,2719.7,2026-12-20-top-outline-2.rst
slice-tall-place-1,vlsu_slice,placement and trial global route (second outline),0.00,0.00,-45.56,9,,4999.6,2026-12-20-slice-outline-2.rst
slice-tall-route-1,vlsu_slice,detailed route and ECO (second outline; hold margin 10 ps at the tree),0.00,0.00,8.97,12,0,5550.7,2026-12-20-slice-outline-2.rst
slice-tall-cts-2,vlsu_slice,clock tree and hold repair (second outline),0.00,0.00,6.47,,,5370.7,2026-12-20-slice-outline-2.rst
slice-tall-route-2,vlsu_slice,detailed route and ECO (second outline),0.00,0.00,7.91,10,0,5489.1,2026-12-20-slice-outline-2.rst
slice-tall-signoff-1,vlsu_slice,whole sign-off of the second outline (SIGNOFF PASS),7.61,0.00,6.81,,0,5489.1,2026-12-20-slice-outline-2.rst
own-checks-1,pulpit_vlsu,flat timing and own targets on the final layout,13.92,0.00,2.86,,,,2026-12-21-own-checks-1.rst
top-outline-2-bias,pulpit_vlsu,ECO on the second outline with a 30 ps bias on the ring-stop branches (taken back) timed one corner a session,10.72,0.00,5.65,4,0,2731.2,2026-12-20-top-outline-2-signoff.rst
top-outline-2-nobias,pulpit_vlsu,ECO on the second outline without that bias and before the LVT slice-input buffers timed one corner a session,2.11,0.00,5.79,5,0,2789.5,2026-12-20-top-outline-2-signoff.rst
top-outline-2-grt-2,pulpit_vlsu,global route on the second outline with the port reference read after the wires,-14.34,-1504.52,7.12,8,,2786.0,2026-12-20-top-outline-2-signoff.rst
top-outline-2-eco,pulpit_vlsu,detailed route and ECO on the second outline timed one corner a session,4.35,0.00,6.72,8,0,2808.3,2026-12-20-top-outline-2-signoff.rst
top-outline-2-signoff-1,pulpit_vlsu,whole sign-off on the second outline (SIGNOFF FAIL on the record check alone),10.40,0.00,6.88,8,0,2808.3,2026-12-20-top-outline-2-signoff.rst
top-outline-2-signoff-2,pulpit_vlsu,whole sign-off with --record of the clean rebuild on the second outline (SIGNOFF OPEN on the rate goals),7.08,0.00,7.76,6,0,2726.3,2026-12-20-top-outline-2-signoff.rst
own-checks-2,pulpit_vlsu,flat timing and own targets on the 5:1 outline,7.92,0.00,6.81,,,,2026-12-21-own-checks-2.rst
top-full-height-flush,pulpit_vlsu,detailed route with the slices on both die edges and the ports drawn on their pins (slice_id ties not reachable),,,,1401,138,,2026-12-21-top-full-height.rst
top-full-height-grt-1,pulpit_vlsu,global route with the edge gaps before the grid change (rail stacks seven cuts wide),,,,10,,,2026-12-21-top-full-height.rst
top-full-height-grt,pulpit_vlsu,global route judged before detailed routing (one corner a session),31.52,0.00,7.95,0,,,2026-12-21-top-full-height.rst
top-full-height,pulpit_vlsu,detailed route and ECO with the slices on the full height (one corner a session),35.37,0.00,8.58,0,0,2461.0,2026-12-21-top-full-height.rst
top-full-height-signoff,pulpit_vlsu,sign-off by groups on a scratch configuration (timing and layout and lvs and drc; electrical fails on the ports' buffers),35.57,0.00,8.53,,0,2461.0,2026-12-21-top-full-height.rst
slice-budgets-check,vlsu_slice,sign-off slack and sdc of the layout of slice-tall-signoff-1 on the re-derived lane and bank budgets,2.61,0.00,4.04,,,5489.1,2026-12-21-top-full-height.rst
slice-clock-route,vlsu_slice,detailed route and ECO with the SRAM clock pins in the tree and no global-route overflow (router's extraction),0.00,0.00,7.81,0,0,5461.1,2026-12-21-slice-clock-route.rst
slice-clock-route-signoff,vlsu_slice,whole sign-off of slice-clock-route on the tree of its netlist (SIGNOFF FAIL on the record check alone),4.15,0.00,4.31,0,0,5461.1,2026-12-21-slice-clock-route.rst
rate-layout-probe,vlsu_slice,sign-off slack of the response-buffer slice routed with the gate at one track for the probe alone,1.70,0.00,-45.06,1,0,,2026-12-21-rate-layout-probe.rst
rate-layout-probe-top,pulpit_vlsu,final stage on the probe slice without the ECO (router's extraction),24.72,0.00,,0,0,2448.1,2026-12-21-rate-layout-probe.rst
function-due-left,vlsu_slice,bench coverage and mutants with the due_left change (15 of 15 runs; mutants 29 of 30 and control 18 of 20),,,,,,,2026-12-21-bench-update.rst
function-due-left-top,pulpit_vlsu,bench coverage and mutants with the due_left change (16 of 16 runs; control mutants 12 of 20 under the bar),,,,,,,2026-12-21-bench-update.rst
function-survivors,vlsu_slice,bench coverage and mutants with the directed cases for the survivors (mutants 29 of 30 and control 19 of 20),,,,,,,2026-12-21-bench-update.rst
function-survivors-top,pulpit_vlsu,bench coverage and mutants with the directed cases for the survivors (mutants 28 of 30 and control 16 of 20),,,,,,,2026-12-21-bench-update.rst
slice-closure-1,vlsu_slice,detailed route and ECO of the response-buffer RTL by the committed flow (router extraction; global route gate at two tracks),5.35,0.00,-12.70,1,0,7848.2,2026-12-21-slice-closure.rst
slice-closure-signoff-1,vlsu_slice,whole sign-off of slice-closure-1 (SIGNOFF FAIL: hold open and the constraint audit timed out),6.2,0.00,-11.69,1,0,7848.2,2026-12-21-slice-closure.rst
top-closure-1,pulpit_vlsu,detailed route and ECO on the slice of slice-closure-1 (router extraction),20.03,0.00,0.97,0,0,2478.9,2026-12-21-slice-closure.rst
top-closure-groups,pulpit_vlsu,sign-off layout and timing groups of top-closure-1 (hold fails at the slices bank_rsp_data pins),25.9,0.00,-7.92,0,,2478.9,2026-12-21-slice-closure.rst
slice-hold-branch-1,vlsu_slice,global route with the early-branch hold step fixed (stopped at the gate: 3 tracks over),,,,3,,,2026-12-21-slice-hold-branch.rst
slice-hold-branch-gate3,vlsu_slice,detailed route and ECO (trial gate at three tracks; branch step after the ECO's hold repair on extracted wires),-4.86,-6.79,-3.36,3,0,7863.9,2026-12-21-slice-hold-branch.rst
slice-hold-branch-pad,vlsu_slice,detailed route and ECO with the multiplexer cells padded (the ECO's branch pass taken back),6.05,0.00,-11.80,1,0,7814.4,2026-12-21-slice-hold-branch.rst
slice-hold-branch-pad2,vlsu_slice,ECO with the branch step on estimated wires after the hold repair (floor 60 ps),-4.94,-8.77,-5.64,1,0,7802.7,2026-12-21-slice-hold-branch.rst
slice-hold-branch-pad3,vlsu_slice,global route with the branch step ahead of the hold repair at the clock tree (stopped at the gate: 14 tracks over),,,,14,,,2026-12-21-slice-hold-branch.rst
slice-hold-branch-pad4,vlsu_slice,ECO with the branch step ahead of the hold repair (floor 60 ps; commit e868c24),-0.92,-0.92,-3.89,1,0,7816.5,2026-12-21-slice-hold-branch.rst
slice-hold-branch-e60,vlsu_slice,as pad4 with a branch margin of 30 ps,-0.92,-0.92,-3.89,1,0,7816.5,2026-12-21-slice-hold-branch.rst
slice-hold-branch-e80,vlsu_slice,as e60 with a floor of 80 ps,4.39,0.00,-10.11,1,0,7815.4,2026-12-21-slice-hold-branch.rst
slice-hold-branch-f45,vlsu_slice,as pad4 with a floor of 45 ps (commit 891d946; the committed flow repeats it),-0.71,-0.71,-0.54,1,0,7818.7,2026-12-21-slice-hold-branch.rst
slice-hold-branch-f35,vlsu_slice,as pad4 with a floor of 35 ps,-27.35,-52.76,3.31,1,0,7820.7,2026-12-21-slice-hold-branch.rst
slice-hold-branch-m0,vlsu_slice,as f45 with the ECO's setup margin at 0 ps,-0.71,-0.71,-0.55,1,0,7818.8,2026-12-21-slice-hold-branch.rst
slice-hold-branch-signoff,vlsu_slice,whole sign-off of slice-hold-branch-f45 (SIGNOFF OPEN: hold at FF on five check-term registers),3.8,0.00,-2.73,1,0,7818.7,2026-12-21-slice-hold-branch.rst
top-hold-branch,pulpit_vlsu,detailed route and ECO on the slice of slice-hold-branch-f45 (router extraction),24.98,0.00,6.79,0,0,2460.3,2026-12-21-slice-hold-branch.rst
top-hold-branch-signoff,pulpit_vlsu,whole sign-off of top-hold-branch (SIGNOFF OPEN: hold at FF at 197 slice pins, port buffers as a fault of the check, the slice's verdict and the die area),24.1,0.00,-9.04,0,0,2460.3,2026-12-21-slice-hold-branch.rst
own-checks-hold-branch,pulpit_vlsu,own scripts on slice-hold-branch-signoff and top-hold-branch-signoff (flat timing met: setup +19.99 ps and hold +6.09 ps; clock pins and ring-stop window and slice-pin IR and pin budgets missed),19.99,0.00,6.09,,,,2026-12-21-slice-hold-branch.rst
slice-threshold-hold,vlsu_slice,ECO with threshold swaps on the database of slice-hold-branch-f45 (router extraction),-0.71,-0.71,5.43,1,0,7818.7,2026-12-22-slice-threshold-hold.rst
slice-threshold-hold-slack,vlsu_slice,sign-off slack group alone on slice-threshold-hold (passes),3.76,0.00,2.27,,,,2026-12-22-slice-threshold-hold.rst
top-threshold-hold,pulpit_vlsu,detailed route and ECO on the slice of slice-threshold-hold (router extraction),13.98,0.00,6.56,0,0,2475.0,2026-12-22-slice-threshold-hold.rst
top-threshold-hold-slack,pulpit_vlsu,sign-off slack group alone on top-threshold-hold (passes),33.56,0.00,6.23,,,,2026-12-22-slice-threshold-hold.rst
mutant-survivors-base,vlsu_slice,bench coverage and mutants on c80842f before the new cases (15 of 15 runs; mutants 29 of 30 and control 19 of 20; survivors 10 and 90),,,,,,,2026-12-22-mutant-survivors.rst
mutant-survivors-base-top,pulpit_vlsu,bench coverage and mutants on c80842f before the new cases (16 of 16 runs; mutants 28 of 30 and control 16 of 20; survivors 13 20 92 104 108 109),,,,,,,2026-12-22-mutant-survivors.rst
mutant-survivors,vlsu_slice,bench coverage and mutants with the directed cases for the survivors (15 of 15 runs; mutants 29 of 30 and control 20 of 20; survivor 10),,,,,,,2026-12-22-mutant-survivors.rst
mutant-survivors-top,pulpit_vlsu,bench coverage and mutants with the directed cases for the survivors (16 of 16 runs; mutants 29 of 30 and control 18 of 20; survivors 13 92 109),,,,,,,2026-12-22-mutant-survivors.rst
top-trunk-repeater,pulpit_vlsu,trial: a repeater on each root wire of the trunk (slack group alone; clock script fails at both corners; not taken),24.29,0.00,8.96,0,0,,2026-12-22-top-clock-trials.rst
top-trunk-slvt,pulpit_vlsu,trial: trunk buffers of the SLVT threshold (slack group alone; clock script fails at both corners; not taken),31.87,0.00,0.84,0,0,,2026-12-22-top-clock-trials.rst
release-1.0-signoff,vlsu_slice,make signoff of commit 3c6d950 from an empty build folder: whole sign-off (SIGNOFF PASS),3.76,0.00,2.27,1,0,7818.7,2026-12-22-release-1.0.rst
release-1.0-signoff,pulpit_vlsu,make signoff of commit 3c6d950 from an empty build folder: whole sign-off (SIGNOFF OPEN: port buffers as a fault of the check and the die area),33.56,0.00,6.23,0,0,2475.0,2026-12-22-release-1.0.rst
release-1.0-signoff,pulpit_vlsu,own scripts in the same make signoff (flat timing met: setup +19.99 ps and hold +6.23 ps; clock budget at FF and slice-pin IR missed; the target stopped there),19.99,0.00,6.23,,,,2026-12-22-release-1.0.rst
release-1.0-own-rest,pulpit_vlsu,slice pin budget check (fails on rst_n and two ring edges and scan_in) and four-state check and scan shift (pass) on the release build,,,,,,,2026-12-22-release-1.0.rst
release-1.0-views,pulpit_vlsu,make views on the release (every view written; fails on the clock and budget reports and the SS view's hold figure at bank_req_addr[13]),,,,,,,2026-12-22-release-1.0.rst
release-1.0-release,vlsu_slice,whole sign-off with the release bars (SIGNOFF PASS),3.76,0.00,2.27,1,0,7818.7,2026-12-22-release-1.0.rst
release-1.0-release,pulpit_vlsu,whole sign-off with the release bars (SIGNOFF FAIL on the port buffers and the die area),33.56,0.00,6.23,0,0,2475.0,2026-12-22-release-1.0.rst
top-exact-range-d60,pulpit_vlsu,trial: exact-range RTL at placement density 0.60 to global route (one edge one track over; not taken),24.58,0.00,7.41,1,,,2026-12-22-exact-range.rst
top-exact-range-d55,pulpit_vlsu,trial: placement density 0.55 to global route (one edge over; not taken),25.36,0.00,6.33,1,,,2026-12-22-exact-range.rst
top-exact-range-d50,pulpit_vlsu,trial: placement density 0.50 to global route (no overflow; setup and hold short; not taken),-5.06,-34.30,-2.16,0,,,2026-12-22-exact-range.rst
top-exact-range-v1,pulpit_vlsu,trial: product formed after the queue head to global route (one edge over after the first route; not taken),26.22,0.00,5.27,1,,,2026-12-22-exact-range.rst
top-exact-range-c1,pulpit_vlsu,trial: rail stacks one cut wide to global route (one edge over; not taken),36.55,0.00,5.92,1,,,2026-12-22-exact-range.rst
top-exact-range,pulpit_vlsu,layout with no cells under the spine straps: global route 93% at the tightest; routed and ECO (router setup +20.87 ps and hold -0.10 ps; sign-off slack group +31.7 and +4.0 ps),31.70,0.00,4.03,0,,2616.1,2026-12-22-exact-range.rst
exact-range-slice,vlsu_slice,whole sign-off with --record on the rebuilt slice (SIGNOFF PASS),3.76,0.00,2.27,1,0,7818.7,2026-12-22-exact-range.rst
exact-range-top,pulpit_vlsu,whole sign-off with --record (SIGNOFF OPEN: port buffers as a fault of the check and the die area),31.70,0.00,4.03,0,0,2616.1,2026-12-22-exact-range.rst
exact-range-signoff,vlsu_slice,make signoff of commit 2a8174c from an empty build folder: whole sign-off (SIGNOFF PASS; same DEF),3.76,0.00,2.27,1,0,7818.7,2026-12-22-exact-range.rst
exact-range-signoff,pulpit_vlsu,same make signoff: whole sign-off (SIGNOFF OPEN on the same two items; same DEF); own scripts stopped,31.70,0.00,4.03,0,0,2616.1,2026-12-22-exact-range.rst
exact-range-own,pulpit_vlsu,own scripts on the exact-range runs (flat timing met: setup +19.99 and hold +6.29 ps; IR share at the slice pins met; clock script fails),19.99,0.00,6.29,,,,2026-12-22-exact-range.rst
exact-range-rebuild,vlsu_slice,make signoff of commit 55d1436 from an empty build folder on another machine: whole sign-off (SIGNOFF PASS; same DEF),3.76,0.00,2.27,1,0,7818.7,2026-12-22-exact-range.rst
exact-range-rebuild,pulpit_vlsu,same make signoff: whole sign-off (SIGNOFF OPEN on the same two items; same DEF; port buffers tried again); own scripts: flat timing met (setup +19.99 and hold +6.29 ps); clock script and slice pin budget check fail; four-state check and scan shift pass,31.70,0.00,4.03,0,0,2616.1,2026-12-22-exact-range.rst
ack-turns-before,pulpit_vlsu,bench on de8b0f0 with the acknowledge-turn fault in every slice (12 of 12 runs pass: the fault survives),,,,,,,2026-12-23-acknowledge-turns.rst
ack-turns-fault,pulpit_vlsu,bench with the acknowledge-turn case and the fault in every slice and in slice 0 alone (backpressure fails in both),,,,,,,2026-12-23-acknowledge-turns.rst
ack-turns-premise,pulpit_vlsu,bench with the case's wait_limit left at 8 (backpressure fails on the case's own check in all four rounds),,,,,,,2026-12-23-acknowledge-turns.rst
ack-turns-bench,pulpit_vlsu,bench with the acknowledge-turn case (12 of 12 runs pass; 78848 cycles),,,,,,,2026-12-23-acknowledge-turns.rst
ack-turns-ci,vlsu_slice,bench coverage and mutants with the acknowledge-turn case (15 of 15 runs; mutants 29 of 30 and control 20 of 20; survivor 10),,,,,,,2026-12-23-acknowledge-turns.rst
ack-turns-ci-top,pulpit_vlsu,bench coverage and mutants with the acknowledge-turn case (16 of 16 runs; mutants 29 of 30 and control 18 of 20; survivors 13 92 109),,,,,,,2026-12-23-acknowledge-turns.rst
