Release 1.2
===========

Release 1.2 adds a level interrupt for bad windows, IRQ_ENABLE (0x04C) and the output ``reg_irq`` on ``reg_clk``
(doc/interface.rst, section Interrupt), as a late change after release 1.1's hand-off. The change is in the
specification, the RTL, the constraints and the bench. In the layout it is a functional ECO on release 1.1's
routed top, and the partition and the rest of the top's layout are release 1.1's.

The release run: a clean clone of commit 12112d4 with an empty build/, ``make signoff SIGNOFF_RUN=signoff-6
SIGNOFF_ARGS=--release SIGNOFF_JOBS=8``, so that both whole sign-off runs of the build apply the release bars, then
``signoff run signoff/rach_top.toml --release -j 8 --out build/signoff/release_rach_top`` once more on that build.
The release bars allow no open item. The bars were put into ``make signoff`` itself, not into a second pair of whole
runs as for release 1.1, because the first release run (signoff-5, below) had to be repeated and the time left
allowed only one more whole run. The top's run in ``make signoff`` failed its record group, since the change adds
four timing exceptions to the top's constraints (two in each mode) and 22 excepted endpoints with them, against
release 1.1's record::

    FAIL  record       14 of 16 items passed
            fail excepted_endpoints: 864, recorded as 842 (within 0.02)
            fail exceptions: 30, recorded as 26 (within 0.02)

The record was renewed from run signoff-5 (commit 3cfe9f1, see below) and the top's release run repeated on the
same build with it, into a folder of its own.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``make signoff`` of commit 12112d4 (run signoff-6): both levels rebuilt, hand-off folder, both whole
       runs under the release bars, own checks
     - exit 2: partition SIGNOFF PASS, top SIGNOFF FAIL (ir, record); every own check passed
     - 1 h 46 min
   * - its partition run, ``--release``
     - SIGNOFF PASS, 29 groups passed
     - 23 min
   * - its top run, ``--release``
     - SIGNOFF FAIL, 30 groups passed, ir and record failed
     - 54 min
   * - ``signoff run signoff/rach_top.toml --release`` with the renewed record
     - SIGNOFF FAIL, 31 groups passed, ir failed
     - 48 min

Partition::

    PASS  lock, size, placement, structure, design, grid, crossings, macros, lvs, electrical, parasitics, equiv,
          corners, slack, bench, rtl, coverage, exceptions, constrained, clocks, sdc, routing, gatesim, drc, power,
          ir, mutants, goals, record
    figures: synth_cells=57309 die_area_um2=28589 cell_area_um2=11093 power_mw=77.359 setup_slack_ns=0.00914
             hold_slack_ns=0.001648
    SIGNOFF PASS rach_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, the repeated run::

    PASS  lock, size, structure, design, equiv, bench, coverage, rtl, frozen, gatesim, placement, crossings, grid,
          power, macros, lvs, mutants, parasitics, electrical, slack, corners, exceptions, clocks, constrained,
          sdc, routing, drc, levels, goals, faults, record
    FAIL  ir           0 of 2 items passed
                 drop/VDD: 2.2049 % (at most 2), 15.4 mV at u_part_sw (89.022, 93.42)
                 drop/VSS: 2.9014 % (at most 2), 20.3 mV at u_part_nw (88.83, 268.38)
    figures: synth_cells=29974 die_area_um2=2.0298e+05 cell_area_um2=5942.3 power_mw=366.25
             setup_slack_ns=0.009471 hold_slack_ns=0.00962
    SIGNOFF FAIL rach_top (not signed off): 31 passed; failed: ir; not applicable: antenna, rebuilt

Run signoff-5
-------------

The first release run, ``make signoff SIGNOFF_RUN=signoff-5 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` on a clean clone
of commit d6433b8, took 1 h 43 min. The partition gave SIGNOFF PASS with 28 groups. The top's run could not run
three groups::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/rach_top/1_synth.v
    ERROR equiv        0 of 1 items passed, 46 s
    ERROR gatesim      12 of 13 items passed, 394 s
    SIGNOFF FAIL rach_top (not signed off): 27 passed; failed: gatesim, size, equiv; open: ir

The ECO stage reads only release 1.1's base, so nothing in ``make signoff`` made the synthesis of the present RTL,
which is the command's files.synth. The working build had made it by hand. Commit 12112d4 makes ``top-final``
synthesize it too. In signoff-5's build, ``make top-synth`` and a run of the size, equiv and gatesim groups then
passed. Every other figure of signoff-5 equals signoff-6's, since the layouts are the same files.

What was built
--------------

- The partition's RTL, constraints and flow are release 1.1's: ``git diff a580145`` of the partition's RTL files,
  its two SDC files, flow/rach_part, flow/common, tools/synth.tcl, tools/flow.mk and signoff/rach_part.toml is
  empty, and its final DEF is byte for byte release 1.1's.
- The base top is built by release 1.1's own Makefile and scripts from a git archive of commit a580145 under
  build/base, on this build's partition views. Its final DEF and netlist are byte for byte release 1.1's.
- The ECO (``flow/rach_top/irq_edits.tcl`` and ``flow/rach_top/irq_eco.tcl``, runs/irq-eco.rst) adds 45 cells: the
  seven registers (IRQ_ENABLE's four bits, the registered level, two synchronizer stages behind kept scan
  multiplexers), the word decode, the enable and level logic, four SLVT OR gates into the read holding registers,
  the output repeater and buffer. 223 fillers under them were taken out and 4,412 others put back under their own
  names; 78 nets were routed again, with 0 router violations. The new registers join chains of their own clocks
  (five after STATUS bit 3 in chain 33, the two stages inside chain 35).
- The bench: ``git diff a580145 -- tb`` adds 938 lines and removes none (tb/rach_tb.sv 826, tb/README.rst 93,
  tb/rach_tb_pkg.sv 16, tb/rach_xcheck_tb.sv 3).

The frozen group
----------------

Start: release 1.1's final DEF, rebuilt (build/base/rach_top/6_final.def). Kept: placement, clock tree, pins, pin
order and outline. Excepted: the seven new registers, which are new clock sinks, and the pin ``reg_irq``::

    PASS  frozen       6 of 6 items passed
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass listed: 0 frozen.except names that match no change
    figures: cells_added=45 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=88
    PASS  faults       1 of 1 items passed
            pass moved_base_cell: caught by frozen:placement: 1 changes: u_regfile.status[0]$_DFF_P_

The command counts 88 nets rerouted where the ECO destroyed the wires of 78: the router also changed the wiring of
ten neighbouring nets.

Own checks
----------

All passed in the same build:

- Flat timing on the sign-off parasitics, both modes, every corner: setup +8.9 ps at SS, hold +9.6 ps at FF,
  cross-spine +45.6 ps setup and +70.0 ps hold, insertion 414.7 ps, skew 26.5 ps over 62,099 registers and the
  twenty SRAM clock pins, tap spread 7.1 ps, port registers within 12.5 ps of the mean. The ``reg_clk`` paths,
  ``reg_irq``'s included, read +2,307.9 ps setup and +18.0 ps hold at their worst.
- The flat IR check: block 1.08% VDD and 1.22% VSS, top's share 1.02% and 1.14%, partition's 0.56% and 0.59%, and
  its three planted faults rejected.
- ``make targets``: 8 of 8 (hold buffers 2.12% of the block, SLVT 14.4% of the block, channels 9.72 to 10.8 um,
  partition utilization 61.9%, layers, IR split).
- ``make power-units`` and its planted faults.
- ``make scan-part scan-top``: 36 chains of 592 bits without error (top chains of 2,810, 2,815, 2,810 and 91 flops).
- ``make eq-part eq-top eq-top-bad``: both levels proved, and the top's planted fault rejected in 30 s.
- ``scripts/xcheck.sh``, with ``reg_irq`` among the control outputs.
- The hand-off folder (32 files, the top's LEF with ``reg_irq``), whose manifest names commit 12112d4, a clean
  tree and run signoff-6 for both layouts.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-4)
     - Release 1.2 (signoff-6)
   * - Top setup at SS
     - +9.5 ps
     - +9.5 ps
   * - Top hold at FF
     - +9.6 ps
     - +9.6 ps
   * - Top placed cells
     - 37,856
     - 37,901
   * - Top cell area
     - 5,936 um2
     - 5,942 um2
   * - Top synthesized cells
     - 30,103
     - 29,974 (the present RTL)
   * - Block power on the workload, typical corner
     - 366.23 mW
     - 366.25 mW
   * - Command's IR drop at the partitions' centers
     - 2.20% / 2.90%
     - 2.20% / 2.90%
   * - Die
     - 202,983 um2
     - 202,983 um2

CI
--

A clean clone of commit d6433b8 passed ``.ci/run`` with an empty HOME in 47 min 51 s, beside the first release run
on the same machine. It rebuilt the base and the ECO, checked both routes, ran the early check on the ECO's placed
DEF and the floorplan check on the base's placement and the ECO's final DEF, and ran the top's equivalence and its
planted fault on both netlists (release 1.1's fault rejected in 35 s, release 1.2's in 34 s). A clean clone of the release commit 12112d4 then passed it in 45 min 39 s, beside the release run (the top's
planted fault rejected in 32 s on release 1.2's netlist and 31 s on release 1.1's).

Not checked, or open
--------------------

- The top's IR group as the command judges it stays the 'tool:' row (2.20% and 2.90% at the partitions' centers),
  so the block is not signed off. The flat IR check stands in.
- The partition's hold slack stays thin at +1.6 ps at FF (runs/signoff-4.rst names its path).
- The bench cannot aim at the same-cycle meeting of a clear or an IRQ_ENABLE write with a bad close, since the cycle
  in which a write lands is not seen at the ports, and no RTL simulation shows the later edges of the windows, which
  need a metastable first stage (tb/README.rst).
- A fault that no port can show: the interrupt level register without its reset (tb/README.rst).
