Second sign-off runs
====================

Whole runs of the sign-off command on the third routed partition (runs/part-route.rst, part-route-6) and on the top
built on that partition's views, with the RTL frozen at commit 7ab07ee. Each level's layout is rebuilt by
``make signoff`` from the committed scripts. The partition was run twice on the same layout: the first run (before
the register bridge's test-mode clear) failed only on two pending rows that no longer failed, and the top's levels
check then asked for a run on the frozen RTL.

Partition (``signoff run signoff/rach_part.toml -j 6 --record``, 24 minutes)
----------------------------------------------------------------------------

::

    PASS  lock, size, placement, structure, design, grid, crossings, lvs, macros, equiv, bench, coverage, rtl,
          routing, parasitics, slack, corners, power, ir, gatesim, drc, exceptions, clocks, constrained, sdc,
          mutants
    OPEN  electrical   slew/func/SS: 8 pins over; worst _088868_/A2 0.3913 ns (at most 0.32),
                       g_memory[0].memory_data[83]$_DFF_P_/D 0.3828 ns
                       slew/func/TT: 5 pins over; slew/func/FF: 4 pins over (the same in shift)
    figures: setup_slack_ns=0.002059 hold_slack_ns=0.005016 power_mw=95.333 synth_cells=55403
    SIGNOFF OPEN rach_part (not signed off): 26 passed; open: electrical

Sign-off also read 64.4% utilization, 0.81% static IR drop (VSS; 0.60% on VDD), 237 ps clock latency, 24 ps clock
skew, 16 ps port skew and 33 ps clock slew. Coverage is 97.7% of lines and 94.8% of branches, mutants 96.7%
(control 90%). DRC ran on 58 of the die's 289 windows and found no marker outside the 11 rules that stock blocks
also break. Equivalence passed, but 179 of its 40,217 compare points (the squaring stage's high_low registers)
rest on 20,000 random cycles rather than a proof, which the command notes.

The gate simulation now passes from every random start: the bench starts both resets high and holds the design's
assertions off until both clocks have had an edge in reset (the CFAR window queue's count had been random until
then from seed 2). The structure group passes since the scan stitching removes the tie cell and buffers behind
each ``scan_out``.

The eight slew misses are the router's detours at the memory channel mouths (for example the writer's data net into
``g_memory[*].memory_data[83]``). Their drivers are SLVT already. Buffering them in an ECO routed clean in one round
and left 2 misses, but made a -55.6 ps setup path through a new buffer's detoured wire, and the next round's route
did not converge (runs/part-route.rst). They stay open.

Top (``signoff run signoff/rach_top.toml -j 8 --record``, 45 minutes)
---------------------------------------------------------------------

::

    PASS  lock, size, structure, design, equiv, bench, coverage, rtl, placement, gatesim, crossings, grid, lvs,
          macros, electrical, parasitics, slack, corners, power, mutants, exceptions, clocks, constrained, sdc,
          routing, drc, goals
    OPEN  ir           drop/VDD: 8.4381 % (at most 2), 59.1 mV at u_part_ne (299.454, 264.742)
                       drop/VSS: 8.5511 % (at most 2), 59.9 mV at u_part_sw (88.83, 91.928)
    OPEN  levels       rach_part: build/signoff/rach_part/report.json says OPEN
    figures: setup_slack_ns=0.016434 hold_slack_ns=0.010357 power_mw=449.73 synth_cells=30236
    SIGNOFF OPEN rach_top (not signed off): 27 passed; open: ir, levels

Setup at SS is met by 16.4 ps and hold at FF by 10.4 ps in both modes, by the partitions' Liberty views (the
levels' flat timing is in runs/flat-timing.rst). The top's own registers have 332 ps of clock latency, 17 ps of
skew, 8 ps of port skew and 28 ps of clock slew. Coverage is 99.4% of lines and 98.5% of branches, mutants 93.3%
(control 95%). DRC ran on 398 of the die's 1,989 windows and found no marker outside the 17 rules that stock blocks
also break. LVS traced every pin, and the 124 crossings are all listed and passed.

The first whole run of the top on this flow (before the slew repair freed ``scan_mode``) failed on 8 slew pins of
376 ps on the reset multiplexers' select and on two shift-mode exceptions toward the request synchronizer's first
stage that matched no path once it had a scan multiplexer; both were fixed for this run.

IR drop
~~~~~~~

The check takes each partition's power from its own run (95.3 mW) and puts it on the partition's pin nodes near its
center line: the largest currents inside ``u_part_ne`` in ir/VDD.current.csv leave M5 nodes at y = 264.7 um, and the
voltage file gives each partition one node at its center. A partition draws that current over its whole area
through its 31 M5 pin straps on each net. With the partitions at 136 mA each in four points, the check reads 8.44%
and 8.55% at those points and up to 3.06% (VDD) and 2.69% (VSS) at top cells beside them. The item is listed as a
limit of the command ('tool:'). What stands in is the partition's own run (0.81%, its pins ideal) and the flow's
estimate of the top with the partitions' power left out (1.40% VDD, 1.47% VSS, make top-ir, 101 mW of top cells
and SRAMs at default activity). The top grid's share in carrying the partitions' 381 mW is measured by no check,
so the top's 2% share is not shown to hold.
