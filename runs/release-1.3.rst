Release 1.3
===========

Release 1.3 is the 1.6 GHz grade: both levels built at 625 ps by their regular flows, with release 1.2's function,
pins, pin order and outline, the split of the chains' combined add and the window writer's tail rule (the
specification, section Timing at 625 ps; the interface specification, Sample streams). It also serves the 1.47 GHz
part. The work that led to it is in runs/grade-625.rst and runs/signoff-8.rst.

The release run, release-1.3: a clean clone of commit 1aeb358 with an empty build/ and an empty HOME, ``make
signoff SIGNOFF_RUN=release-1.3 SIGNOFF_ARGS=--release SIGNOFF_JOBS=8``. It rebuilt both levels from the committed
scripts, wrote the hand-off folder, ran the sign-off command on each level under the release bars (no open item
allowed) and then every own check. The record (runs/signoff.csv) is the one that run signoff-9 wrote, and both
record groups passed against it.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``make signoff`` of commit 1aeb358 (run release-1.3): both levels rebuilt, hand-off folder, both whole
       runs under the release bars, own checks
     - exit 2, from the top's verdict alone: partition SIGNOFF PASS, top SIGNOFF FAIL (ir); every own check passed
     - 1 h 31 min
   * - its partition run, ``--release``
     - SIGNOFF PASS, 29 groups passed
     - 26 min
   * - its top run, ``--release``
     - SIGNOFF FAIL, 29 groups passed, ir failed
     - 43 min
   * - ``make pins-1.2`` on this build's top against release 1.2's final top DEF
     - frozen group PASS: 0 changes in pins, pin order and outline
     - 3 min

Partition::

    PASS  lock, size, placement, structure, design, grid, crossings, equiv, lvs, macros, electrical, parasitics,
          slack, corners, coverage, bench, rtl, exceptions, constrained, clocks, sdc, routing, gatesim, drc, power,
          mutants, ir, goals, record
    figures: synth_cells=56282 die_area_um2=28589 cell_area_um2=11106 power_mw=81.616 period_ns=0.625
             setup_slack_ns=0.006757 hold_slack_ns=0.004459
    SIGNOFF PASS rach_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    PASS  lock, size, structure, design, equiv, rtl, bench, coverage, placement, crossings, gatesim, power, grid,
          parasitics, electrical, lvs, slack, corners, macros, mutants, constrained, clocks, exceptions, sdc,
          routing, drc, levels, goals, record
    FAIL  ir           0 of 2 items passed, 1110 s
            fail drop/VDD: 2.3264 % (at most 2), 16.3 mV at u_part_sw (89.022, 93.42)
            fail drop/VSS: 3.0633 % (at most 2), 21.4 mV at u_part_nw (88.83, 268.38)
    figures: synth_cells=28422 cell_area_um2=5958.3 power_mw=385.71 period_ns=0.625 setup_slack_ns=0.0102
    SIGNOFF FAIL rach_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The IR group is the pending row ``rach_top:ir:*`` ('tool:'): the command puts each partition's whole power at its
center, and the release bars excuse no pending row. It was tried again in this run and read the same figures as in
runs signoff-8 and signoff-9. The project's flat IR check, which draws each partition's current over its own grid,
stands in and passed (below). Releases 1.0 to 1.2 were released with the same one listed miss.

Own checks of the same run, lines of its log (... marks where a line is cut short)::

    func SS  PASS  setup SS                   worst 7.3 ps; asynchronous 126.2, path delay 262.7, clk 7.3, reg_clk 2235.2
    func FF  PASS  hold FF                    worst 4.5 ps; asynchronous 32.8, clk 4.5, reg_clk 19.2
    func SS  PASS  cross-spine u_part_nw      -> u_part_ne: setup 51.3 ps over 192 ends; hold 105.6 ps over 192 ends
    func FF  PASS  cross-spine u_part_sw      -> u_part_se: setup 293.1 ps over 192 ends; hold 45.4 ps over 192 ends
    func SS  PASS  insertion delay            late 429.5 ps at u_part_nw/g_memory[3].memory_data[33]$_DFF_P_/CLK (at most 646) ...
    func SS  PASS  clock skew                 32.2 ps over registers and SRAM clock pins of both levels (at most 120); ...
    func SS  PASS  tap spread                 8.7 ps (at most 15); ...
    func SS  PASS  port registers             1219 on clk ports, farthest -7.8 ps from the mean 382.7 at ... (within 30)
    FLAT TIMING PASS
    PASS  VDD block                  1.31% (9.16 mV) at u_part_se/clkbuf_1_0__f_clk (271.03, 99.09); at most 3%
    PASS  VDD top share              1.03% (7.19 mV) at clkbuf_leaf_140_htree_top_tree (211.68, 248.67); at most 2%
    PASS  VDD partition share        0.65% (4.58 mV) at u_part_ne/clkbuf_1_0__f_clk (271.03, 274.05); at most 1%
    PASS  VSS block                  1.39% (9.76 mV) at u_part_se/u_neighbor_add.nrg_out_data[32]$_DFF_P_ (220.46, 68.58); at most 3%
    PASS  VSS top share              1.16% (8.10 mV) at clkbuf_leaf_155_htree_top_tree (214.11, 278.64); at most 2%
    PASS  VSS partition share        0.74% (5.16 mV) at u_part_ne/u_neighbor_add.nrg_out_data[32]$_DFF_P_ (220.46, 243.54); at most 1%
    ir flat: 8 passed, 0 failed in 15 s
    target check: 8 passed, 0 failed
    bench at 680 ps: PASS, 9 of 9 runs, one compile, wall 23.4 s
    SCAN PASS 8 chains, 592 bits each
    SCAN PASS 36 chains, 592 bits each
    eq: rach_part pass in 30 s
    eq: rach_top pass in 14 s
    PASS  rach_top fault rejected in 33 s: reg_ack differs in frame 35
    XCHECK PASS

Flat timing passed in both modes at every corner; the flat IR check's, the power grouping's, the 680 ps bench's and
the scan port check's planted faults were each refused as expected.

Layouts
-------

The run rebuilt the layouts of run signoff-9 exactly: both levels' final DEF, synthesized netlists and every
hand-off view are the same files, byte for byte, as in signoff-9 (commit b7d215c), apart from the run's name in
the constraints' header comments and the date stamps in the GDS files' structure headers (the GDS files have the
same sizes). The commits between b7d215c and 1aeb358 change documents, run records, the pending texts and the
record. Every figure of signoff-9 (runs/signoff-8.rst) therefore holds for release 1.3, and the integration notes
now give this run's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - worst setup slack at SS, sign-off
     - +6.8 ps
     - +10.2 ps (by the partitions' views)
   * - worst hold slack at FF, sign-off
     - +4.5 ps
     - +9.1 ps
   * - power on the workload at 625 ps, TT
     - 81.6 mW (limit 88.5)
     - block 385.7 mW (limit 415)
   * - cells, synthesized and placed
     - 56,282 and 66,706
     - 28,422 and 37,739
   * - utilization
     - 62.0%
     -
   * - flat timing across both levels
     - setup +7.3 ps at SS, hold +4.5 ps at FF, both modes
     -

The hand-off folder holds 32 files. Its manifest begins::

    Collected at commit ``1aeb358`` (``1aeb3583bee801a8958b99df702ac6f722a43c92``) on 2026-12-28 09:09 UTC. The
    working tree was clean.
    rach_part   release-1.3   build/rach_part/6_final.odb   2026-12-28 09:04 UTC   c95f5da711336407
    rach_top    release-1.3   build/rach_top/6_final.odb    2026-12-28 09:07 UTC   bd74f12b6969190e

and gives the mean clock arrivals that the plain constraints take, at SS: ``rach_part`` clk 287.50 ps (early
265.77, late 309.23); ``rach_top`` clk 375.99 ps (early 349.30, late 402.68), reg_clk 143.40 ps (early 132.87,
late 153.92).

Pins
----

``make pins-1.2`` compared this build's top with release 1.2's final top DEF. That DEF was rebuilt for the purpose
in a clean clone of commit 12112d4 by ``make top-final`` (release 1.1's base and the interrupt's ECO, 8 threads as
in release 1.2's run, 31 minutes). The sign-off command's frozen group kept pins, pin order and outline: 0 changes
in each.

Rebuilding
----------

Release 1.3 is rebuilt from commit 1aeb358 (or any later commit whose flow files are the same) by ``make signoff
SIGNOFF_RUN=NAME SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` from an empty build/, about 1.5 hours with 8 threads. The
layouts repeat exactly at the default of 8 threads (``THREADS``).

Unchecked or open
-----------------

- The top's IR group, a limit of the command ('tool:' row); the flat IR check stands in.
- The flow's own final setup of the partition reads -0.09 ps where sign-off reads +6.8 ps; the project row
  ``route-rach_part-setup-SS`` covers it for CI's route gate.
- The OpenROAD solver's second reading of the flat IR, made for release 1.1 (runs/signoff-4.rst), was not repeated
  on this layout.
- Each layout is one placement draw at 625 ps, and the top's setup (+10.2 ps) and flat setup (+7.3 ps) rest on
  the late-path threshold swaps of the top's final stage (runs/signoff-8.rst).
