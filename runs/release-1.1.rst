Release 1.1
===========

Release 1.1 is the power recovery of release 1.0 on the same workload, function, targets and outline, with the
bench locked. The release run: a clean clone of commit a580145 with an empty build/, ``make signoff
SIGNOFF_RUN=signoff-4 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` (run signoff-4, runs/signoff-4.rst), then ``signoff
run signoff/NAME.toml --release -j 8`` at each level on that build, each into a folder of its own. The release bars
allow no open item. The recorded figures are committed after the release commit (runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``make signoff`` (both levels rebuilt, hand-off folder, both whole runs, own checks)
     - exit 0; partition SIGNOFF PASS, top SIGNOFF OPEN (ir)
     - 2 h 11 min
   * - ``signoff run signoff/rach_part.toml --release``
     - SIGNOFF PASS, 29 groups passed
     - 30 min
   * - ``signoff run signoff/rach_top.toml --release``
     - SIGNOFF FAIL, 29 groups passed, ir failed
     - 52 min

Partition::

    PASS  lock, placement, size, design, structure, grid, crossings, bench, lvs, equiv, electrical, parasitics,
          corners, slack, coverage, macros, rtl, exceptions, clocks, constrained, sdc, power, routing, gatesim, drc,
          ir, mutants, goals, record
    figures: setup_slack_ns=0.00914 hold_slack_ns=0.001648 power_mw=77.359 die_area_um2=28589
    SIGNOFF PASS rach_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    PASS  lock, size, design, structure, bench, equiv, coverage, rtl, placement, crossings, gatesim, grid, power,
          electrical, parasitics, slack, corners, mutants, macros, lvs, exceptions, clocks, constrained, sdc,
          routing, drc, levels, goals, record
    FAIL  ir     drop/VDD: 2.2049 % (at most 2), 15.4 mV at u_part_sw (89.022, 93.42)
                 drop/VSS: 2.9014 % (at most 2), 20.3 mV at u_part_nw (88.83, 268.38)
    figures: setup_slack_ns=0.009461 hold_slack_ns=0.00962 power_mw=366.23 die_area_um2=2.0298e+05
    SIGNOFF FAIL rach_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The own checks of the same build all passed: flat timing on the sign-off parasitics (setup +8.9 ps at SS, hold
+9.6 ps at FF, insertion 414.7 ps and skew 26.5 ps over the registers and the twenty SRAM clock pins), the flat IR
check (block 1.08% VDD and 1.22% VSS) and its planted faults, make targets, the power table by unit and its planted
faults, the scan shift simulations, equivalence at both levels, the four-state check and the hand-off folder, whose
manifest names commit a580145, a clean tree and run signoff-4 for both layouts (runs/signoff-4.rst).

Power before and after
----------------------

Typical corner, bench case ``workload`` (6,904 ns at 680 ps), the command's power group; release 1.0 from run
power-0, its rebuild, whose figures equal signoff-3's. The tables by unit are in the specification's section Power.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0 (mW)
     - Release 1.1 (mW)
     - Target (mW)
   * - ``rach_part``, each
     - 98.31
     - 77.36
     - at most 88.5
   * - ``rach_top``, own cells and SRAMs
     - 68.3
     - 56.8
     -
   * - block (top run, partitions at their own run's figure)
     - 461.57
     - 366.23
     - at most 415
   * - SRAM Liberty power, partition (four SRAMs)
     - 16.56
     - 3.60
     -
   * - clock tree, partition
     - 8.22
     - 7.03
     -

The 6 mW taken for each SRAM (24 mW a level, 120 mW of the block) stays in every figure. The gain is the clock
gates in front of every SRAM and on the memories' write-data and read-word registers and the sign registers
(commit b469196), with every gate a sink of its level's register tree (commit db5ed0b).

What failed or went unchecked
-----------------------------

- The top's IR group fails the release bars, as in release 1.0. The command puts each partition's whole power on
  the partition's pin nodes at its center and reads 2.20% (VDD) and 2.90% (VSS) there, against the top's 2%. The
  row stands in signoff/pending as a limit of the command ('tool:'), and the flat IR check, which draws each
  partition's current over its own grid, reads the top's share at 1.02% and 1.14%. The block is therefore not
  signed off, and release 1.1 is a release with that one listed miss.
- The partition's hold slack is +1.6 ps at FF (release 1.0: +6.3 ps). Flat timing, with the partitions inside the
  top, reads +9.6 ps.
- The lock group of the partition's recording run was not applicable (the command found no locked files beside
  the clone); the top's recording run and both release runs compared them and passed.
- DRC runs on a fifth of each die's windows, as the command draws them.
- The flat IR check ran in the layout tool within ``make signoff``; once more afterwards with OpenROAD's solver on
  the same files it passed too (VSS 1.39% for the block, top's share 1.27%; runs/signoff-4.rst).
- A clean clone of the release commit passed CI (``.ci/run``) with an empty HOME in 53 minutes, while the recording
  run shared the machine; the 30-minute aim is not met.
- The commits after a580145 add the recorded figures, the layout pictures and documents, and bring the text of
  the top's IR row in signoff/pending to release 1.1's figures; none changes RTL, constraints, scripts or flow.
- After the release, a CI run of a later commit (documents only) in a clean clone saw the top's equivalence run end
  without an answer on the same netlist and reference that CI had proved on the release commit (exit 2 after
  683 s, no relation between the registers found from any power-up), and four more runs did the same. Since
  commit 8beaa01 the top's run starts from both resets, held for 8 ticks, and proves that netlist in about 20 s.
  The release's own ``make eq-top`` passed from any power-up (30 s). The planted fault of the top's run, the
  netlist's first XOR2 in the result formatter's timing advance, is out of reach of a run from the resets: on this
  release's top it ended without an answer (exit 2 after 651 s of a 900 s budget, no trace found). Since commit
  e453347 the fault inverts the XOR2 that compares the register bridge's answer and request toggles, and the run
  from the resets rejects it on this release's top in 28 to 37 s (exit 1, reg_ack differs in frame 35), within a
  budget of 300 s. The run of the good netlist took 12 to 21 s. The partition's planted fault was rejected (exit 1,
  81 s at the release, 44 s again).
