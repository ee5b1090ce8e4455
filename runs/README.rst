Runs
====

One row for each run that decided something. Timing is at SS (setup) and FF (hold) with the flow's own
estimates unless the row says sign-off; area is standard-cell area without the memories.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - part-place-1
     - rach_part
     - detailed placement
     - -240
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - `part-place <part-place.rst>`_
   * - part-place-2
     - rach_part
     - detailed placement
     - +9.5
     - 0
     - not run
     - not run
     - not run
     - not kept
     - `part-place <part-place.rst>`_
   * - part-route-1
     - rach_part
     - trial global route
     - -1,343
     - -357,246
     - -13.0 (tree stage)
     - 8,197
     - not run
     - 10,972 (tree stage)
     - `part-route <part-route.rst>`_
   * - part-route-2
     - rach_part
     - trial global route
     - -681
     - -101,757
     - +1.7 (tree stage)
     - 7,511
     - not run
     - 10,874 (tree stage)
     - `part-route <part-route.rst>`_
   * - part-route-3
     - rach_part
     - detailed route, extracted
     - -20.6
     - -116
     - +5.9
     - 709 (against the reserve)
     - 0
     - 11,160
     - `part-route <part-route.rst>`_
   * - part-final-1
     - rach_part
     - final, sign-off timing and layout
     - +2.2 (sign-off); -15.5 (flow)
     - -41 (flow)
     - +6.1 (sign-off); +7.9 (flow)
     - 709 (against the reserve)
     - 0
     - 11,165
     - `part-route <part-route.rst>`_
   * - part-route-4
     - rach_part
     - final, views
     - -48.8 (flow, final)
     - not kept
     - +5.4
     - 626 gcell tracks over the adjusted capacity
     - 0
     - 11,193
     - `part-route <part-route.rst>`_
   * - part-route-5
     - rach_part
     - final, views
     - -44.3 (flow, final)
     - not kept
     - +3.1
     - not kept
     - 0
     - not kept
     - `part-route <part-route.rst>`_
   * - part-route-6
     - rach_part
     - final, views, GDS, sign-off
     - +1.7 (flow); +2.1 (sign-off)
     - 0
     - +4.3 (flow); +5.0 (sign-off)
     - 217 gcell tracks over the adjusted capacity
     - 0
     - 11,108
     - `part-route <part-route.rst>`_
   * - part-eco-trial
     - rach_part
     - ECO rounds on part-route-6 (stopped)
     - -55.6 (flow, one new buffer's detoured wire)
     - not kept
     - +4.3
     - not kept
     - 0 after round 1; 13 to 27 in round 2, not converging
     - not kept
     - `part-route <part-route.rst>`_
   * - part-route-margin
     - rach_part
     - global route with a 40% slew margin (stopped)
     - -51.0 (global-route estimate)
     - not kept
     - +3.3 (global-route estimate)
     - 211 gcell tracks over the adjusted capacity
     - not run
     - not kept
     - `part-route <part-route.rst>`_
   * - top-place-1
     - rach_top
     - detailed placement
     - -139
     - -4,390
     - not run
     - not run
     - not run
     - not kept
     - `top-place <top-place.rst>`_
   * - top-place-2
     - rach_top
     - detailed placement
     - -30.5
     - -241
     - not run
     - 18,327 (trial route)
     - not run
     - not kept
     - `top-place <top-place.rst>`_
   * - top-place-3
     - rach_top
     - detailed placement, trial global route
     - +4.8
     - 0
     - not run
     - 0 (trial route)
     - not run
     - not kept
     - `top-place <top-place.rst>`_
   * - top-route-3
     - rach_top
     - final, GDS, sign-off timing
     - -0.08 (sign-off)
     - -0.55 (flow)
     - +10.4 (sign-off)
     - 0
     - 0
     - 5,851
     - `top-route <top-route.rst>`_
   * - top-route-4
     - rach_top
     - global route (stopped by the route guard)
     - -115.3 (global-route estimate)
     - not kept
     - not kept
     - not kept
     - not run
     - not kept
     - `top-route <top-route.rst>`_
   * - top-route-5
     - rach_top
     - global route (stopped by the route guard)
     - -116.8 (global-route estimate)
     - not kept
     - not kept
     - not kept
     - not run
     - not kept
     - `top-route <top-route.rst>`_
   * - top-route-6
     - rach_top
     - final, GDS, sign-off
     - +16.8 (flow, final); +14.6 (sign-off)
     - 0
     - +11.6 (flow); +11.0 (sign-off)
     - not kept
     - 0
     - 5,949
     - `top-route <top-route.rst>`_
   * - top-route-7
     - rach_top
     - final, GDS, sign-off
     - +11.7 (flow, final)
     - 0
     - +10.7 (flow)
     - 0
     - 0
     - not kept
     - `top-route <top-route.rst>`_
   * - part-route-7
     - rach_part
     - final, views, GDS
     - +2.8 (flow); +2.4 (sign-off timing groups)
     - 0
     - +3.5 (flow); +6.3 (sign-off timing groups)
     - 612 gcell tracks over the adjusted capacity
     - 0
     - 11,315
     - `part-route <part-route.rst>`_
   * - top-route-8
     - rach_top
     - final, GDS
     - +17.2 (flow, final)
     - 0
     - +10.7 (flow)
     - 0
     - 0
     - 5,891
     - `top-route <top-route.rst>`_
   * - signoff-1
     - both
     - whole sign-off runs
     - partition +2.2; top -0.08
     - 
     - partition +6.1; top +10.4
     - 
     - partition 0 router violations, DRC clean; top DRC not finished
     - partition 11,166
     - `signoff-1 <signoff-1.rst>`_
   * - signoff-2
     - both
     - whole sign-off runs (the top's first run on top-route-6 failed on 8 slew pins and two exceptions)
     - partition +2.1; top +16.4
     - 
     - partition +5.0; top +10.4
     - 
     - partition and top: 0 router violations, DRC clean
     - partition 11,108
     - `signoff-2 <signoff-2.rst>`_
   * - signoff-3
     - both
     - clean make signoff of commit c9126b9: both levels rebuilt, whole sign-off runs, own checks, hand-off
     - partition +2.4; top +19.8; flat +5.5
     - 
     - partition +6.3; top +10.1; flat +7.0
     - 
     - partition and top: 0 router violations, DRC clean; partition SIGNOFF PASS, top OPEN on IR (tool)
     - partition 11,317; top 5,910
     - `signoff-3 <signoff-3.rst>`_
   * - release-1.0
     - both
     - the release bars on the build of signoff-3
     - partition +2.4; top +19.8
     - 
     - partition +6.3; top +10.1
     - 
     - partition SIGNOFF PASS; top SIGNOFF FAIL on IR (the command's point loads, a 'tool:' row)
     - 
     - `release-1.0 <release-1.0.rst>`_
   * - flat-timing
     - both, flat
     - final netlists with the flow's and with the sign-off runs' parasitics
     - +1.7 (flow); +7.8 (sign-off parasitics)
     - 
     - +8.6 (flow); +8.2 (sign-off parasitics)
     - 
     - 
     - 
     - `flat-timing <flat-timing.rst>`_
   * - power-0
     - both
     - make signoff of commit 3b50626 in the working build: the release layout rebuilt, whole sign-off runs, own checks
     - partition +2.4; top +19.8 (sign-off)
     - 
     - partition +6.3; top +10.1 (sign-off)
     - 
     - partition SIGNOFF PASS, top OPEN on IR (tool); the flat IR check's planted-fault test failed
     - partition 11,317; top 5,910
     - `power <power.rst>`_
   * - power-1
     - both
     - clock gates, SRAM gates hung beside a leaf; partition signed off for slack and power only
     - partition -0.04; top -62.1 at global route
     - 
     - partition +4.1
     - 
     - partition 0 router violations; partition power 76.5 mW
     - partition 11,050
     - `power <power.rst>`_
   * - power-2
     - both
     - clock gates as sinks of the register trees
     - partition +7.7; top +17.7
     - 0
     - partition +0.5; top +9.8
     - 
     - 0 router violations at both levels; sign-off slew failed on 2 partition nets
     - partition 11,091
     - `power <power.rst>`_
   * - power-3
     - both
     - final stage swaps slew drivers to SLVT on its extraction (8 threads)
     - partition +7.7; top +13.6
     - 0
     - partition +0.5; top +10.1
     - 
     - 0 router violations; sign-off slew still over on one partition net (322 ps); flat timing passed
     - partition 11,091
     - `power <power.rst>`_
   * - power-4
     - rach_part
     - final stage also repairs slew and routes again
     - -47.0
     - -47.0
     - +0.5
     - 
     - router closed after 28 minutes; a read-word path missed setup
     - partition 11,091
     - `power <power.rst>`_
   * - power-5
     - rach_part
     - slew repair inside the ECO's marker rounds (also the first release clone run, stopped when its ECO failed)
     - 
     - 
     - 
     - 
     - 3 shorts after the fifth round; the stage's extraction stopped
     - 
     - `power <power.rst>`_
   * - power-6
     - both
     - power-3's ECO and final stage again (commit d27761c); whole sign-off run of the partition, groups of the top
     - partition +9.2 (sign-off); top +13.6
     - 0
     - partition +1.5 (sign-off); top +10.1
     - 
     - 0 router violations; partition DRC and LVS clean, one slew pin over; partition 77.4 mW, block 366.0 mW
     - partition 11,091
     - `power <power.rst>`_
   * - power-7
     - rach_part
     - final stage of commit 6dbd4ee on power-6's ECO database: SLVT slew drivers resized, their nets routed again
       (6 threads)
     - +7.7
     - 0
     - +0.5
     - 
     - 0 router violations after 8 minutes; no pin over 288 ps at SS
     - partition 11,093
     - `power <power.rst>`_
   * - signoff-4
     - both
     - clean make signoff of commit a580145: both levels rebuilt, whole sign-off runs, own checks, hand-off
     - partition +9.1; top +9.5; flat +8.9
     - 
     - partition +1.6; top +9.6; flat +9.6
     - 
     - partition and top: 0 router violations, DRC clean; partition SIGNOFF PASS, top OPEN on IR (tool);
       partition 77.4 mW, block 366.2 mW
     - partition 11,093; top 5,936
     - `signoff-4 <signoff-4.rst>`_
   * - release-1.1
     - both
     - the release bars on the build of signoff-4
     - partition +9.1; top +9.5
     - 
     - partition +1.6; top +9.6
     - 
     - partition SIGNOFF PASS; top SIGNOFF FAIL on IR (the command's point loads, a 'tool:' row)
     - 
     - `release-1.1 <release-1.1.rst>`_
   * - ci-30f5e12
     - rach_top
     - CI in a clean clone of commit 30f5e12 (documents after release 1.1): both levels to route, then the
       netlist checks
     - 
     - 
     - 
     - 
     - the top's equivalence run ended without an answer (exit 2 after 683 s) on the netlist that CI had proved
       on a580145; from both resets (commit 8beaa01) it proves it in about 20 s
     - 
     - `release-1.1 <release-1.1.rst>`_
   * - eco-1
     - rach_top
     - interrupt ECO on release 1.1's rebuilt top, cells at the mean of their pins
     - -5.3
     - -5.3
     - +9.8
     - 
     - 0 router violations
     - 5,923
     - `irq-eco <irq-eco.rst>`_
   * - eco-2
     - rach_top
     - the same with the read path's OR gates in SLVT by their registers, the synchronizer on its clock leaf;
       frozen group and its planted fault pass
     - +6.5
     - 0
     - +9.8
     - 
     - 0 router violations
     - 5,923
     - `irq-eco <irq-eco.rst>`_
   * - signoff-5
     - both
     - clean make signoff of commit d6433b8 with --record: base and ECO rebuilt, whole runs, own checks
     - partition +9.1; top +9.5; flat +8.9
     - 
     - partition +1.6; top +9.6; flat +9.6
     - 
     - partition SIGNOFF PASS; top: size, equiv and gatesim could not run (no synthesis of the present RTL was
       made), IR open (tool); frozen passed
     - partition 11,093; top 5,942
     - `release-1.2 <release-1.2.rst>`_
   * - ci-d6433b8
     - both
     - .ci/run on a clean clone with an empty HOME, 47 min 51 s
     - 
     - 
     - 
     - 
     - passed; the top's equivalence fault rejected on release 1.1's and 1.2's netlists
     - 
     - `release-1.2 <release-1.2.rst>`_
   * - signoff-6
     - both
     - clean make signoff of commit 12112d4 with --release: the release 1.2 run
     - partition +9.1; top +9.5; flat +8.9
     - 
     - partition +1.6; top +9.6; flat +9.6
     - 
     - partition SIGNOFF PASS under the release bars; top FAIL on IR (tool) and on record (four new exceptions
       against release 1.1's record); frozen passed; own checks passed
     - partition 11,093; top 5,942
     - `release-1.2 <release-1.2.rst>`_
   * - ci-12112d4
     - both
     - .ci/run on a clean clone of the release commit with an empty HOME, 45 min 39 s
     - 
     - 
     - 
     - 
     - passed; the top's equivalence fault rejected in 32 s (release 1.2) and 31 s (release 1.1)
     - 
     - `release-1.2 <release-1.2.rst>`_
   * - release-1.2
     - rach_top
     - the top's run with the release bars repeated on signoff-6's build with the renewed record
     - +9.5
     - 
     - +9.6
     - 
     - SIGNOFF FAIL on IR alone (the command's point loads, a 'tool:' row), 31 groups passed, frozen and faults
       among them
     - 5,942
     - `release-1.2 <release-1.2.rst>`_
   * - grade-0
     - rach_part
     - tree (present RTL, period 625 ps only)
     - -39.3
     - -2,919.8
     - not judged
     - not run
     - not run
     - 11,050 (tree)
     - `grade-625 <grade-625.rst>`_
   * - grade-0
     - rach_top
     - placement on the partition's placed views
     - -55.3
     - -2,358.1
     - not run
     - not run
     - not run
     - 5,753
     - `grade-625 <grade-625.rst>`_
   * - grade-1
     - rach_part
     - final (synthesis at high effort, ``nrg_in`` minimum 30 ps)
     - +0.11
     - 0
     - +9.8
     - left to the detailed router
     - 0
     - 11,057
     - `grade-625 <grade-625.rst>`_
   * - grade-2
     - rach_part
     - ECO (grade-1 at high layout effort); stopped
     - -18.9 (extracted, after routing)
     - -428.8
     - +6.7
     - left to the detailed router
     - not run
     - 11,417
     - `grade-625 <grade-625.rst>`_
   * - grade-3a
     - rach_top
     - global route on grade-1's views; stopped at the route gate
     - -54.8
     - -5,762.3
     - +3.1
     - none
     - not run
     - not kept
     - `grade-625 <grade-625.rst>`_
   * - grade-3b
     - rach_top
     - final (control region, scan false paths)
     - +7.0
     - 0
     - +9.9
     - none
     - 0
     - not kept
     - `grade-625 <grade-625.rst>`_
   * - grade-3c
     - rach_top
     - final (aim at the partition's mean, finer trim)
     - +6.8
     - 0
     - +9.7
     - none
     - 0
     - not kept
     - `grade-625 <grade-625.rst>`_
   * - grade-3d
     - rach_top
     - final (ECO 12 ps in hand); flat with grade-1 +0.1 ps setup at SS, +7.8 ps hold at FF
     - +7.4
     - 0
     - +9.6
     - none
     - 0
     - 5,920
     - `grade-625 <grade-625.rst>`_
   * - signoff-7
     - rach_part
     - sign-off (clean make signoff of 5b0e352, 625 ps)
     - -2.5 (sign-off; flow +0.40)
     - -4.2
     - +9.7 (func), -12.4 (shift)
     - none
     - 0
     - 11,059
     - `grade-625 <grade-625.rst>`_
   * - signoff-7
     - rach_top
     - sign-off, same run; SIGNOFF FAIL on crossings and levels, IR open
     - +9.1
     - 0
     - +8.6
     - none
     - 0
     - 6,001
     - `grade-625 <grade-625.rst>`_
   * - grade-5
     - rach_part
     - ECO with a 190 ps ``nrg_in`` budget; stopped
     - -12.6 (after the ECO)
     - -454.3
     - +9.3
     - left to the detailed router
     - not run
     - not kept
     - `grade-625 <grade-625.rst>`_
   * - grade-6
     - rach_part
     - the slack group alone on signoff-7's layout with the present constraints
     - -2.5
     - -4.2
     - +9.7
     - not run
     - not run
     - 11,059
     - `grade-625 <grade-625.rst>`_
   * - ci-fb39667
     - both
     - CI, clean clone with an empty HOME, beside run signoff-7: passed in 47 min
     - +0.40 (partition final)
     - 0
     - +9.8
     - none
     - 0
     - not kept
     - `grade-625 <grade-625.rst>`_
   * - ci-e4ecbb0
     - both
     - CI, clean clone with an empty HOME: passed in 35 min; partition final +0.40 ps, top route +3.1 ps
     - +0.40 (partition final)
     - 0
     - +9.5 (top route)
     - none
     - 0
     - not kept
     - `grade-625 <grade-625.rst>`_
   * - grade-7
     - rach_part
     - final, trial of a later leaf for the neighbour add (not committed); slack group alone: -0.7 ps setup at SS, +3.9 ps hold at FF
     - +0.45 (flow)
     - 0
     - +6.25 (flow)
     - left to the detailed router
     - 0
     - not kept
     - `grade-625 <grade-625.rst>`_
   * - grade-8
     - rach_part
     - both sign-off runs again on signoff-7's build with the configuration of f7eff43: SIGNOFF OPEN, only the listed setup row
     - -2.5 (listed)
     - -4.2
     - +9.7
     - none
     - 0
     - 11,059
     - `grade-625 <grade-625.rst>`_
   * - grade-8
     - rach_top
     - same run: SIGNOFF OPEN, 27 groups passed, IR and levels open
     - +9.1
     - 0
     - +8.6
     - none
     - 0
     - 6,001
     - `grade-625 <grade-625.rst>`_
   * - tail-1
     - rach_part
     - final, present RTL with the tail rule, ECO by the repair's threshold swaps alone
     - -27.3
     - -366.3
     - +8.1
     - left to the detailed router
     - 0
     - 11,104
     - `signoff-8 <signoff-8.rst>`_
   * - tail-2
     - rach_part
     - tail-1's routed block with the late-path swaps in the ECO and final stages (taken)
     - -0.09
     - -0.09
     - +5.5
     - left to the detailed router
     - 0
     - 11,104
     - `signoff-8 <signoff-8.rst>`_
   * - tail-3
     - rach_part
     - tree, a BUFx2 leaf before the neighbour add's clock pins (80 ps at SS); hold buffers on its carry paths
     - -9.8
     - -38.9
     - -23.1
     - not run
     - not run
     - not kept
     - `signoff-8 <signoff-8.rst>`_
   * - tail-4
     - rach_part
     - route, a BUFx12f leaf before the neighbour add's clock pins; -21.3 after the ECO's swaps
     - -36.0
     - not kept
     - +8.1
     - left to the detailed router
     - not kept
     - not kept
     - `signoff-8 <signoff-8.rst>`_
   * - tail-5
     - rach_part
     - detailed route, tail-4 with the energy ports padded first: 102 router violations, extraction refused
     - -55.5 (global route)
     - not kept
     - +1.7 (global route)
     - left to the detailed router
     - 102
     - not kept
     - `signoff-8 <signoff-8.rst>`_
   * - tail-6
     - rach_part
     - final, the energy ports padded first alone
     - -12.4
     - not kept
     - +4.6
     - left to the detailed router
     - 0
     - not kept
     - `signoff-8 <signoff-8.rst>`_
   * - signoff-8
     - rach_part
     - sign-off: 27 groups passed, slack failed only on the stale setup row
     - +6.8
     - 0
     - +4.5
     - none
     - 0
     - 11,106
     - `signoff-8 <signoff-8.rst>`_
   * - signoff-8
     - rach_top
     - sign-off: 27 groups passed, levels failed, IR open; flat timing -9.0 ps on a stream port
     - +0.6
     - 0
     - +9.1
     - none
     - 0
     - 5,958
     - `signoff-8 <signoff-8.rst>`_
   * - top-swap
     - rach_top
     - final, signoff-8's routed top with the late-path swaps after the hold buffers; flat +5.0 ps
     - +20.0
     - 0
     - +10.0
     - none
     - not run
     - not kept
     - `signoff-8 <signoff-8.rst>`_
   * - signoff-9
     - rach_part
     - sign-off: SIGNOFF PASS, 28 groups
     - +6.8
     - 0
     - +4.5
     - none
     - 0
     - 11,106
     - `signoff-8 <signoff-8.rst>`_
   * - signoff-9
     - rach_top
     - sign-off: SIGNOFF OPEN, 28 groups passed, IR open ('tool:' row); flat +7.3 ps setup, +4.5 ps hold
     - +10.2
     - 0
     - +9.1
     - none
     - 0
     - 5,958
     - `signoff-8 <signoff-8.rst>`_
   * - release-1.3
     - rach_part
     - sign-off under the release bars (clean clone of 1aeb358): SIGNOFF PASS, 29 groups; the same layout as
       signoff-9
     - +6.8
     - 0
     - +4.5
     - none
     - 0
     - 11,106
     - `release-1.3 <release-1.3.rst>`_
   * - release-1.3
     - rach_top
     - sign-off under the release bars: SIGNOFF FAIL on IR alone ('tool:' row), 29 groups passed; flat +7.3 ps
       setup, +4.5 ps hold; every own check passed
     - +10.2
     - 0
     - +9.1
     - none
     - 0
     - 5,958
     - `release-1.3 <release-1.3.rst>`_
   * - pins-1.2
     - rach_top
     - release 1.3's top against release 1.2's final top DEF (rebuilt from 12112d4): 0 changes in pins, pin order
       and outline
     - 
     - 
     - 
     - 
     - 
     - 
     - `release-1.3 <release-1.3.rst>`_
   * - signoff-fa676a74984f
     - rach_part
     - a plain make signoff of fa676a7, named after the commit: SIGNOFF PASS, 29 groups; figures equal to
       release-1.3's
     - +6.8
     - 0
     - +4.5
     - none
     - 0
     - 11,106
     - `signoff-fa676a74984f <signoff-fa676a74984f.rst>`_
   * - signoff-fa676a74984f
     - rach_top
     - the same run: SIGNOFF OPEN on IR alone ('tool:' row, tried again, same figures), 29 groups passed; flat
       +7.3 ps setup, +4.5 ps hold; skid bench and its planted fault; every own check passed
     - +10.2
     - 0
     - +9.1
     - none
     - 0
     - 5,958
     - `signoff-fa676a74984f <signoff-fa676a74984f.rst>`_
