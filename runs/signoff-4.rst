Fourth sign-off run
===================

``make signoff SIGNOFF_RUN=signoff-4 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in a clean clone of commit a580145 with
an empty build/: both levels rebuilt from the committed scripts, the hand-off folder with its manifest, a whole run
of the sign-off command at each level, then the own checks. The RTL is the frozen RTL of commit 7ab07ee with its two
changes after the freeze (commit c2c08a1, and the clock gates of commit b469196). The run took 2 hours 11 minutes
(exit 0); a CI run of the same commit in another clone shared the machine for its first 53 minutes.

Layouts
-------

The partition's flow took 36 minutes from synthesis to its views at 8 threads, the top's 3 minutes on those views.
The partition's ECO repeated power-6's exactly (93 nets routed again, two marker rounds). Its final stage then
swapped six slew drivers to SLVT and resized the three that were SLVT already (load_slew35317 and load_slew35318
from BUFx2 to BUFx4, load_slew35310 from BUFx3 to BUFx6f), routed their six nets again in 8 minutes with no marker
left, and left no pin over 288 ps at SS on its own extraction, as in trial power-7 (runs/power.rst).

The hand-off manifest was written before either sign-off run and reads: "Collected at commit ``a580145`` ... The
working tree was clean", with both layouts of run signoff-4.

Partition (``signoff run signoff/rach_part.toml -j 8 --record``, 26 minutes)
----------------------------------------------------------------------------

::

    PASS  size, design, placement, structure, grid, equiv, crossings, lvs, macros, bench, coverage, parasitics,
          electrical, slack, corners, routing, rtl, power, gatesim, drc, ir, mutants, exceptions, clocks,
          constrained, sdc, goals
    figures: power_mw=77.359 setup_slack_ns=0.00914 hold_slack_ns=0.001648 synth_cells=57309
             die_area_um2=28589 cell_area_um2=11093 utilisation_pct=61.94 ir_drop_pct=0.480
    SIGNOFF PASS rach_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The electrical group is clean at SS, TT and FF in both modes. Sign-off read setup +9.1 ps at SS and hold +1.6 ps at
FF, 61.9% utilization on a die of 28,589 um2, 0.48% static IR drop, 274 ps clock latency, 21 ps clock skew, 14 ps
port skew and 31 ps clock slew. Coverage is 97.8% of lines and 95.0% of branches, mutants 100% (control 90%, the
two survivors of release 1.0). DRC ran on 62 of the die's 306 windows and found no marker outside the 9 rules that
stock blocks also break. The register-level equivalence check notes 403 of 41,007 compare points on 20,000 random
cycles, the squaring stage's cross products as before; the project's own equivalence step proves them.

The lock group was not applicable in this run (the command found no locked files beside the clone). The top's
recording run and both release runs of the same build (runs/release-1.1.rst) compared them and passed.

Partition hold at FF
--------------------

The partition's hold slack fell from +6.3 ps in release 1.0 (run signoff-3) to +1.6 ps here. We timed the release
database again at FF alone (OpenROAD, the sign-off's own database, parasitics and constraints) and got the same
+1.65 ps. The four worst hold endpoints are all inputs of the neighbor add (``nrg_out_data`` bits 51, 110, 115 and
179 at +1.6, +4.9, +6.1 and +7.5 ps). The first path that does not start at ``nrg_in_data`` is a scan input at
+10.0 ps. The worst path::

    Startpoint: nrg_in_data[51] (input port clocked by clk)
    Endpoint: u_neighbor_add.nrg_out_data[51]$_DFF_P_
      83.49 ^ u_datapath_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
     169.35 ^ u_staging.samples[4046]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)      reference pin, early
     181.17 v input25853/Y (BUFx2_ASAP7_75t_SL)
     188.65 ^ _081503_/Y (INVx2_ASAP7_75t_SL)
     196.78 v _106933_/SN (FAx1_ASAP7_75t_SL)
     210.35 v hold32160/Y (BUFx2_ASAP7_75t_R)                              data arrival
     195.23 ^ u_neighbor_add.nrg_out_data[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L) clkbuf_leaf_61_clk, late
       8.00   clock uncertainty, 5.48 library hold time
       1.65   slack (MET)

The port's minimum input delay of 0 counts from the register nearest the mean clock arrival, which is a staging
register behind the datapath gate. The capture register is on the ungated clock, 12 buffers from the root, and
the two clock paths share only the first three. Sign-off takes the full 5% derate on both latencies with no common
path credit, so the launch clock arrives 8.9 ps early and the capture clock 9.3 ps late. Without the derates the
same path has +22.0 ps, with the capture clock 7.7 ps after the reference. The data path itself is the shortest
the adder allows (input buffer, inverter, full-adder sum and one hold buffer, 41 ps).

The RTL of the capture register and of the reference register is the same in release 1.0 (commit c9126b9) and
release 1.1, and so are their clocks. The only clock change is the set of new gates of commit b469196 (write data
and read word of each SRAM, the sign registers), which commit db5ed0b hangs on the register tree together with the
SRAMs' own gates. That took 1,879 registers off the ungated clock, which now serves 1,009 registers and 14 gates
instead of about 2,900 registers and one gate, and the tree was built again around the gated branches. The
registers behind the new gates arrive 2.7 to 2.9 ps after the rest (mean of the midway arrivals at FF), so they
move the mean arrival, and with it the reference, by only +0.4 ps. The slack was already +1.5 ps in run power-6,
before the final stage's resizing of commit 6dbd4ee, and none of its three resized drivers is on this path or its
clocks.

.. list-table::
   :header-rows: 1

   * - Release
     - Hold at FF
     - Clock latency at SS
     - Registers on the ungated clock
   * - 1.0 (signoff-3)
     - +6.3 ps
     - 259 ps
     - about 2,900
   * - 1.1 (power-6, before the resizing)
     - +1.5 ps
     - not recorded
     - 1,009
   * - 1.1 (signoff-4)
     - +1.6 ps
     - 274 ps
     - 1,009

We put the loss on the clock tree rebuilt with the new gate sinks. The longer insertion delay alone explains about
1 ps of it through the derate, and the rest is where the rebuilt tree places the neighbor add's leaves against the
mean arrival. Release 1.0's path could not be timed, since its build is not kept, so that split is not measured. It
is not a fault, so the figure stays listed as thin and met. Note that the flow's ECO pads ``nrg_in_data`` only up
to 0 ps, so no stage keeps a margin on these paths once the block is routed. Flat timing, where the head's register
launches on the same H-tree, reads +9.6 ps.

Top (``signoff run signoff/rach_top.toml -j 8 --record``, 54 minutes)
---------------------------------------------------------------------

::

    PASS  lock, size, structure, design, equiv, bench, crossings, rtl, coverage, placement, gatesim, parasitics,
          grid, electrical, slack, corners, power, lvs, mutants, macros, exceptions, clocks, constrained, sdc,
          routing, drc, levels, goals
    OPEN  ir     drop/VDD: 2.2049 % (at most 2), 15.4 mV at u_part_sw (89.022, 93.42)
                 drop/VSS: 2.9014 % (at most 2), 20.3 mV at u_part_nw (88.83, 268.38)
    figures: power_mw=366.23 setup_slack_ns=0.009461 hold_slack_ns=0.00962 synth_cells=30103
             die_area_um2=2.0298e+05
    SIGNOFF OPEN rach_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults,
    record

Sign-off read setup +9.5 ps at SS and hold +9.6 ps at FF by the partitions' timing views, 366.2 mW for the block
with each partition at its own run's 77.36 mW (the top's own cells 56.8 mW), 378 ps clock latency, 16 ps skew, 7 ps
port skew and 27 ps clock slew. Coverage is 99.4% of lines and 98.5% of branches, mutants 96.7% (control 95%). DRC
ran on 416 of the die's 2,080 windows and found no marker outside the 15 rules that stock blocks also break.

The IR group stays open as a limit of the command, which puts each partition's whole power on the partition's pin
nodes at its center: both worst nodes lie at a partition's exact center, as in release 1.0. With the partitions at
77.4 mW the reading fell from 2.80% and 3.68% to 2.20% and 2.90%.

Own checks
----------

Every step after the two runs passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make flat-timing FLAT_SOURCE=signoff``
     - 12 items passed at SS, TT and FF in the functional mode and 11 in shift: setup +8.9 ps at SS, hold +9.6 ps at
       FF, cross-spine +45.6 ps setup at SS and +70.0 ps hold at FF, insertion 414.7 ps and skew 26.5 ps at SS over
       the registers and the twenty SRAM clock pins (SRAM pins 396.4 to 405.4 ps), tap spread 7.1 ps, port
       registers within 12.5 ps of the mean arrival
   * - ``make ir-flat``
     - 8 passed: VDD 1.08% for the block (top 1.02%, partition 0.56%), VSS 1.22% (top 1.14%, partition 0.59%),
       366.2 mW over 326,864 cells, 23 s
   * - ``make ir-flat-bad``
     - every planted fault rejected (no_upper_vias, no_strap_vias, missing_power)
   * - ``make targets``
     - 8 passed: hold buffers 2.12% of the block's cell area (partition 1.92%, top 3.64%), SLVT 14.4% of the
       block's cells (partition 14.8%, top 11.5%), layers, body channels 9.72 um, partition utilization 61.9%
       (62 within 1), IR split from the flat check
   * - ``make power-units power-units-bad``
     - both levels grouped, each equal to the command's six figures to 1e-6 mW; the planted faults refused
       (the specification's section Power holds the table)
   * - ``make scan-part scan-top``
     - 36 chains (eight of 1,677 flops in each partition, 2,810 x 3 and 89 at the top), 592 bits each, no error
   * - ``make eq-part eq-top``
     - equivalent at both levels, proof checked (50 s and 30 s)
   * - ``scripts/xcheck.sh``
     - pass: the control outputs on ``clk`` are known from the first cycle of ``rst_n``
   * - ``make handoff-views``
     - 32 files and the manifest in build/handoff, clean and named

What was not run
----------------

- The flat IR check ran in the layout tool within the run. After the run, the same check ran once more on this
  run's files with OpenROAD's solver (``IR_FLAT_TOOL`` set to OpenROAD with 8 threads, 32 minutes) and passed too:
  VDD 1.07% for the block (top 0.96%, partition 0.48%), VSS 1.39% (top 1.27%, partition 0.48%).
- DRC ran on a fifth of each die's windows, as the command draws them.
