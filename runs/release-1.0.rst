Release 1.0
===========

The release run of the block: a clean clone of commit c9126b9 with an empty build/, ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` (run signoff-3, runs/signoff-3.rst), then ``signoff run signoff/NAME.toml
--release -j 8`` at each level on that build, each into a folder of its own. The release bars allow no open item.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``make signoff`` (both levels rebuilt, both whole runs, own checks, hand-off)
     - exit 0; partition SIGNOFF PASS, top SIGNOFF OPEN (ir)
     - 1 h 49 min
   * - ``signoff run signoff/rach_part.toml --release``
     - SIGNOFF PASS, 29 groups passed
     - 26 min
   * - ``signoff run signoff/rach_top.toml --release``
     - SIGNOFF FAIL, 29 groups passed, ir failed
     - 51 min

Partition::

    PASS  lock, size, placement, structure, design, grid, crossings, lvs, electrical, parasitics, corners,
          slack, bench, equiv, coverage, macros, rtl, routing, power, gatesim, drc, ir, mutants, exceptions,
          clocks, constrained, sdc, goals, record
    figures: setup_slack_ns=0.002376 hold_slack_ns=0.006314 power_mw=98.315 die_area_um2=28589
    SIGNOFF PASS rach_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    PASS  lock, size, design, structure, equiv, bench, coverage, crossings, rtl, grid, gatesim, parasitics,
          electrical, corners, slack, power, placement, mutants, lvs, macros, exceptions, constrained, clocks,
          sdc, routing, drc, levels, goals, record
    FAIL  ir     drop/VDD: 2.7987 % (at most 2), 19.6 mV at u_part_sw (89.022, 93.42)
                 drop/VSS: 3.6789 % (at most 2), 25.8 mV at u_part_nw (88.83, 268.38)
    figures: setup_slack_ns=0.019796 power_mw=461.57 die_area_um2=2.0298e+05
    SIGNOFF FAIL rach_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The own checks of the same build all passed: flat timing on the sign-off parasitics, the flat IR check (in the
layout tool, and once more in OpenROAD's solver after the run), make targets, the scan shift simulations, equivalence
at both levels, the four-state check and the hand-off folder (runs/signoff-3.rst).

What failed or went unchecked
-----------------------------

- The top's IR group fails the release bars. The command puts each partition's whole power on the partition's
  pin nodes at its center and reads 2.80% (VDD) and 3.68% (VSS) there, against the top's 2%. The row stands in
  signoff/pending as a limit of the command ('tool:'), and the flat IR check, which draws each partition's
  current over its own grid, reads the top's share at 1.29% and 1.51% (1.20% and 1.72% in OpenROAD's solver). The
  block is therefore not signed off, and release 1.0 is a release with that one listed miss.
- DRC runs on a fifth of each die's windows, as the command draws them.
- The planted-fault test of the flat IR check joined ``make signoff`` after commit c9126b9, and ran by hand on the
  layouts of signoff-2.
- The commits after c9126b9 change documents, comments in three flow scripts, CI tests, the text of the pending row
  and the wording of two hand-off messages. A clean clone of commit 0b12411 passed CI (``.ci/run``) in 41 minutes
  with an empty HOME, while the top's release run shared the machine. The commits after 0b12411 change documents
  only.
