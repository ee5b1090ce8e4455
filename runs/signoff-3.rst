Third sign-off run
==================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in a clean clone of commit c9126b9 with an empty build/: both
levels rebuilt from the committed scripts (part-route-7 and top-route-8, runs/part-route.rst and
runs/top-route.rst), a whole run of the sign-off command at each level, then the own checks and the hand-off
folder. The RTL is the frozen RTL of commit 7ab07ee with the one change after the freeze (commit c2c08a1).

Partition (``signoff run signoff/rach_part.toml -j 8 --record``, 26 minutes)
----------------------------------------------------------------------------

The partition's flow took 25 minutes from synthesis to its views at 8 threads.

::

    PASS  lock, size, placement, structure, design, grid, crossings, electrical, parasitics, lvs, corners, slack,
          bench, equiv, coverage, macros, rtl, routing, exceptions, clocks, constrained, sdc, power, gatesim, drc,
          ir, mutants, goals
    figures: setup_slack_ns=0.002376 hold_slack_ns=0.006314 power_mw=98.315 synth_cells=56150
             die_area_um2=28589 utilisation_pct=62.77 ir_drop_pct=0.806
    SIGNOFF PASS rach_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical group is clean at SS, TT and FF in both modes. Sign-off read setup +2.4 ps at SS and hold +6.3 ps at
FF, 62.8% utilization on a die of 28,589 um2 (the goal is at most 28,600), 0.81% static IR drop, 259 ps clock
latency, 22 ps clock skew, 13 ps port skew and 38 ps clock slew. Coverage is 97.7% of lines and 94.9% of branches,
mutants 96.7% (control 90%). DRC ran on 62 of the die's 306 windows and found no marker outside the 10 rules that
stock blocks also break. The record group is not applicable because the run wrote its figures to runs/signoff.csv.

The command's register-level equivalence check (rtl) passed, but notes that 400 of its 40,991 compare points (bits
of the squaring stage's cross products) rest on 20,000 random cycles, because its solver gives up on the
synthesized radix-4 multipliers at its conflict limit. The project's own equivalence step (make eq-part) proves the
final netlist equal to the RTL at every output and memory pin with no such gap.

Top (``signoff run signoff/rach_top.toml -j 8 --record``, 50 minutes)
---------------------------------------------------------------------

The top's flow took 3 minutes on the partition's views.

::

    PASS  lock, size, design, structure, equiv, bench, coverage, crossings, rtl, grid, gatesim, parasitics,
          electrical, corners, slack, power, placement, mutants, lvs, macros, exceptions, constrained, clocks,
          sdc, routing, drc, levels, goals
    OPEN  ir     drop/VDD: 2.7987 % (at most 2), 19.6 mV at u_part_sw (89.022, 93.42)
                 drop/VSS: 3.6789 % (at most 2), 25.8 mV at u_part_nw (88.83, 268.38)
    figures: setup_slack_ns=0.019796 hold_slack_ns=0.010108 power_mw=461.566 die_area_um2=202983
    SIGNOFF OPEN rach_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults,
    record

The levels group passes, since the partition passed on the same GDS and RTL. Sign-off read setup +19.8 ps at SS and
hold +10.1 ps at FF by the partitions' timing views, 461.6 mW for the block with each partition at its own run's
98.3 mW, 367 ps clock latency, 21 ps skew, 11 ps port skew and 28 ps clock slew. Coverage is 99.4% of lines and
98.5% of branches, mutants 96.7% (control 95%). DRC ran on 416 of the die's 2,080 windows and found no marker
outside the 16 rules that stock blocks also break.

The IR group stays open as a limit of the command. It puts each partition's whole power on the partition's pin
nodes at its center, and both worst nodes lie at the exact center of a partition (x = 89.0 um is half the
partition's width from its west edge at 4.32 um, and y = 93.42 um is the south row's middle). The project's flat
IR check stands in for it below. A run of the IR group alone on this layout during the work had read 1.19%, but
it had found no partition run of the same layout and so counted no partition power. That figure is void.

Own checks
----------

Every step after the two runs passed (``make signoff`` exit 0, 1 hour 49 minutes in all).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make flat-timing FLAT_SOURCE=signoff``
     - FLAT TIMING PASS: setup +5.5 ps at SS, hold +7.0 ps at FF, cross-spine +66.6 / +72.8 ps, insertion 408.9 ps,
       skew 36.5 ps, tap spread 7.2 ps, port registers 19.2 ps (runs/flat-timing.rst)
   * - ``make ir-flat``
     - 8 passed: VDD 1.62% for the block (top 1.29%, partition 0.86%), VSS 1.62% (top 1.51%, partition 0.76%),
       461.6 mW over 326,005 cells, 17 s
   * - ``make targets``
     - 8 passed: hold buffers 1.83% of the block's cell area, SLVT 21.9% of the block's cells (partition 23.6%),
       layers, body channels 9.72 to 10.8 um, partition utilization 62.8% (62 within 1), IR split from the flat
       check
   * - ``make scan-part scan-top``
     - 36 chains (eight of 1,676 or 1,677 flops in each partition, 2,810 x 3 and 89 at the top), 592 bits each,
       no error
   * - ``make eq-part eq-top``
     - equivalent at both levels, proof checked (36 s and 21 s)
   * - ``scripts/xcheck.sh``
     - pass: the control outputs on ``clk`` are known from the first cycle of ``rst_n``
   * - ``make handoff-views``
     - 32 files and the manifest in build/handoff

What was not run
----------------

- The planted-fault test of the flat IR check (``make ir-flat-bad``) joined ``make signoff`` after this run's
  commit. It ran by hand on the kept layouts of signoff-2.
- The flat IR check ran in the layout tool, whose solver read about a third less drop than OpenROAD's on the older
  grid. After the run, the same check ran once more on this run's files with OpenROAD's solver
  (``IR_FLAT_TOOL=openroad``, 25 minutes) and passed too: VDD 1.65% for the block (top 1.20%, partition 0.81%),
  VSS 1.88% (top 1.72%, partition 0.74%).
- DRC ran on a fifth of each die's windows, as the command draws them.
