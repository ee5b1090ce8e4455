Power recovery
==============

Release 1.0 drew 98.3 mW in each partition and 461.6 mW in the block on the bench case ``workload`` at the typical
corner. The aim of this work was at least a tenth less on the same workload (at most 88.5 mW a partition and
415 mW for the block, with the 6 mW taken for each SRAM kept), with every other target of release 1.0 held.

Starting point (run power-0)
----------------------------

``make signoff SIGNOFF_JOBS=8`` of commit 3b50626 in the working build rebuilt both levels and reproduced run
signoff-3's figures exactly (partition SIGNOFF PASS at 98.315 mW, setup +2.4 ps, hold +6.3 ps; top SIGNOFF OPEN on
the 'tool:' IR row, 461.57 mW). It took 1 h 33 min and exited 2 on one own check: the planted-fault test of the flat
IR check expected its upper-via fault to fail 'VSS top share', while on these layouts the fault cuts the
partition's VSS off altogether and fails 'VDD block' and 'VDD top share' (12.69% and 11.93%). The specification's
section Power now states why, the test expects what the fault does, and it passes on power-0's layouts::

    FAIL  VDD block                  12.69% (88.81 mV) at u_part_ne/clkbuf_sram_230429 (309.53, 275.67); at most 3%
    FAIL  VDD top share              11.93% (83.53 mV) at u_part_ne/g_memory[1].u_sram.u_ram (341.69, 234.14); at most 2%
    FAIL  VSS grid                   cannot be solved: PSM-0069, cut off: u_part_ne (70168 of 70168 cells)
    the flat IR check rejects every bad input as expected

``make power-units`` grouped power-0's power tables by unit and kind (the specification's section Power holds
the table). The four SRAMs' Liberty power was 16.56 mW of the partition's 74.3 mW of cell power, and 15.8 mW of
it was the clock pin, which the macro's view charges 1.345 pJ on every edge whatever the chip enable. The staging
register (15.6 mW) and the engines' tap adders (16.1 mW) came next, but both sit behind the datapath gate and
load in nearly every cycle of a search. The memory and sign registers (1,900 flops) sat on the free-running clock
and load in a few cycles of a window. At the top the energy store's SRAMs took 16.5 of its 44.3 mW of cell power.

Change
------

Each SRAM's clock is gated with its chip enable, and each memory's write-data and read-word registers and the
sign registers have gates of their own (commit b469196, the specification's sections Clock gates and RTL
freeze). Every gate's clock pin is a sink of its level's register tree (commit db5ed0b), and the partition's
final stage swaps the drivers of nets near the slew limit to SLVT once more on its own extraction (commit
8a6fe2a) and gives a buffer or inverter that is SLVT already a larger size, routing only its nets again (commit
6dbd4ee).

Trials
------

Each trial ran both levels' flows in a worktree of its own; power is the command's power group on the trial's
partition layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Result
   * - power-1 (6 threads)
     - gates in the RTL; each SRAM gate hung after the tree beside the branch of its nearest leaf, as the SRAM
       clock pins had been
     - partition 76.5 mW (SRAM Liberty power 16.6 to 3.6 mW, memory registers 2.2 to 0.5 mW), slack group
       passed; the top's four SRAM gates found one branch, the SRAMs stood 100 ps after the registers and the
       top missed setup by 62 ps at global route
   * - power-2 (6 threads)
     - every gate a sink of the register tree
     - partition SRAM pins at 275 to 282 ps against registers at 268 to 288 ps (SS); flows closed at setup
       +7.7/+17.7 ps and hold +0.5/+9.8 ps (partition/top); sign-off's slew failed on two nets of 32 fF that
       the ECO's reroute had lengthened (371 and 362 ps against 320)
   * - power-3 (8 threads)
     - the final stage swaps the drivers of nets within a tenth of the slew limit to SLVT on its extraction
     - flat timing on the flow's parasitics passed (setup +7.7 ps at SS, hold +10.1 ps at FF, skew 23.1 ps and
       insertion 412.1 ps over registers and SRAM clock pins); sign-off's slew still failed on one net (322 ps)
   * - power-4 (8 threads)
     - the final stage also repairs the nets still near the limit and routes them again
     - the router closed the route after 28 minutes of passes between 2 and 45 violations, but the buffers of
       the repair slowed a path from a read word through the feed select to the staging register, which missed
       setup by 47 ps
   * - power-5 (8 threads)
     - the slew repair moves into the ECO's marker rounds, in the first round without markers, with threshold
       swaps after it; the final stage keeps the swap alone (a first version extracted in every round and
       stopped at once, since the block cannot be extracted while markers stand)
     - rounds 1 and 2 routed 8 and 5 marker nets again, round 3 repaired 3 slew pins, round 4 routed 3 marker
       nets, round 5 repaired 2 more slew pins and its route ended with 3 shorts, on which the stage's
       extraction stopped (RCX-0577); each repair routed through the channel mouths again and brought new nets
       near the limit
   * - power-6 (8 threads)
     - the ECO and final stage of power-3 again (commit d27761c)
     - the same layout as power-3; sign-off's whole partition run below, and groups of the top
   * - power-7 (6 threads)
     - the final stage of commit 6dbd4ee alone on power-6's ECO database: a buffer or inverter that is SLVT
       already and still drives a net within a tenth of the slew limit goes to the smallest SLVT size of at least
       twice its drive; only those cells are legalized, with every other cell locked, and only their nets are
       routed again, through the ECO's marker rounds
     - three drivers resized (load_slew35317 and load_slew35318 BUFx2 to BUFx4, load_slew35310 BUFx3 to BUFx6f),
       six nets routed again with no marker left after 8 minutes, no pin over 288 ps at SS; the flow's setup
       figure +7.7 ps as before. The release run signoff-4 repeated the same three resizings from an empty build

Result (run power-6)
--------------------

``signoff run signoff/rach_part.toml -j 8`` on power-6's partition (31 minutes)::

    PASS  lock, size, placement, design, structure, grid, crossings, parasitics, equiv, corners, slack, lvs,
          bench, rtl, coverage, macros, routing, exceptions, clocks, constrained, sdc, power, gatesim, drc,
          mutants, ir, goals
    FAIL  electrical   slew/func/SS: 1 pins over; worst _108136_/C2 0.3221 ns (at most 0.32)
                       slew/shift/SS: 1 pins over; worst _108136_/C2 0.3221 ns (at most 0.32)
    FAIL  record       power_mw: 77.359, recorded as 98.314; synth_cells: 57309, recorded as 56150;
                       wire_length_um: 5.5915e+05, recorded as 5.848e+05
    figures: power_mw=77.359 setup_slack_ns=0.009154 hold_slack_ns=0.001457 utilisation_pct=61.94
             ir_drop_pct=0.480 mutants_percent=100 lines_percent=97.76 branches_percent=95.05
    SIGNOFF FAIL rach_part (not signed off): 27 passed; failed: electrical, record

The partition draws 77.4 mW against 98.3 mW (21% less, the target was 88.5 mW) at 61.9% utilization on the same
outline. Setup is +9.2 ps at SS and hold +1.5 ps at FF, thinner than release 1.0's +6.3 ps. The record group fails
because runs/signoff.csv holds release 1.0's figures, which only a recording run replaces. The one slew miss is
listed in signoff/pending. The top's groups on power-6 (``--only slack,electrical,clocks,drc`` and ``--only
power,ir``) passed slack (48 items), electrical (13) and clocks (16), and power: the top's own cells draw
56.6 mW against 68.3 mW, its four SRAMs' Liberty power falling from 16.47 to 4.73 mW, so the block draws 366.0 mW
against 461.6 mW (21% less, the target was 415 mW). The flat IR check on these power tables passes with margin to
spare (block 1.08% VDD and 1.22% VSS, top's share 0.83% and 1.05%, partition's 0.56% and 0.59%), as do its
planted-fault test and ``make targets`` (hold buffers 2.16% of the block's cell area, SLVT 14.5% of its cells,
partition utilization 61.9%). The command's own IR group of the top read 2.20% on VDD and 2.90% on VSS at the partitions' centers (1.0: 2.80% and
3.68%), still the 'tool:' row. The top's DRC group had not ended when this record was written.

Flat timing on power-6's netlists with the flow's parasitics (``make flat-timing``) passed every item in both
modes at SS, TT and FF: setup +7.7 ps at SS, hold +10.1 ps at FF, cross-spine setup +39.9 ps, insertion 412.1 ps
and skew 23.1 ps over the registers and the twenty SRAM clock pins, tap spread 7.2 ps.

Not run on power-6: a whole sign-off run of the top, flat timing on the sign-off runs' parasitics, the scan shift
and equivalence steps of ``make signoff`` (CI ran both on the same commit's flow and passed). The release run
signoff-4 below ran them all.


Release run (signoff-4)
-----------------------

The clean ``make signoff`` of commit a580145 (runs/signoff-4.rst) built the same partition as power-6 up to its
ECO, and its final stage resized the same three drivers as power-7. The partition gave SIGNOFF PASS at 77.36 mW,
the same figure as power-6 and the same table by unit to 0.01 mW (the specification's section Power), with setup
+9.1 ps at SS and hold +1.6 ps at FF. The top's run gave 366.2 mW for the block, its own cells 56.8 mW, and
SIGNOFF OPEN on the 'tool:' IR row alone (2.20% and 2.90%). Flat timing on the sign-off parasitics, the flat IR
check (block 1.08% and 1.22%), the targets, the scan shift simulations and equivalence passed on it.
