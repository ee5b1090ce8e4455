Run signoff-8: the window writer's tail rule laid out
====================================================

The window writer now takes the rest of a window cut by one early ``tlast`` as that window's tail (commit
8c14a9d), and the route gate reads the worst slack over every path group and excuses a figure only by a row of
its own check and corner (77e0a5e). The writer's change alters the partition's netlist, so both levels were laid
out again by their regular flows with the constraints of main.

Run signoff-8 is a clean clone of commit 60e40a1 with an empty build/, ``make signoff SIGNOFF_RUN=signoff-8
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` at the default 8 threads.

A new draw of the partition
---------------------------

The netlist drew a new placement. Its tree stage ended at -10.6 ps, global route at -86.9 ps (a sign register
into an engine's tree on a long route, as in run grade-5) and detailed routing at -47.7 ps. The ECO's threshold
swaps then stopped at -27.3 ps: the repair set apart the few ends far behind the rest, engine tree-to-pair paths
of full adders in LVT behind a 37 um wire.

::

    g_engine[3].u_engine.u_imag_tree.g_output[0].g_kept.kept[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   134.88
    _077031_/SN (FAx1_ASAP7_75t_L)                                                                130.10
    _096886_/SN (FAx1_ASAP7_75t_L)                                                                130.49
    ...
    -27.28   slack (VIOLATED)

Every cell on those paths had an SLVT twin of the same footprint, which keeps the wires. The ECO and final stages
now swap the slowest stage of the worst path of each end under the margin to SLVT, one at a time, and take a swap
back where it would bring FF hold through the cell under zero (60e40a1). On the same routed block the ECO swapped
662 cells and reached -2.1 ps, and the final stage swapped 2 more and ended at -0.09 ps, with only the neighbour
add's input paths left, all in SLVT. The trials below were made on the same netlist before that choice.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Partition (setup at SS, ps)
   * - tail-1
     - main before 60e40a1 (7 threads, the same draw as 8)
     - tree -10.6, global route -86.9, route -47.7, after the ECO -27.3, final -27.3 (hold +8.1)
   * - tail-2
     - tail-1's routed block with the late-path swaps in the ECO and final stages
     - after the ECO -2.1, final -0.09 (hold +5.5); taken
   * - tail-3
     - a BUFx2 in RVT before the neighbour add's clock pins on each of its 7 leaf nets
     - the buffer took 80 ps at SS; tree -9.8 with hold -23.1, and two hold buffers on the carry path of
       ``nrg_in_data[65]``; not routed
   * - tail-4
     - the same with a BUFx12f in SLVT (20 ps at SS)
     - tree -16.0, global route -57.3, route -36.0; after the ECO with the swaps -21.3, the general hold repair
       having padded ``nrg_out_data[62]`` at its flop, where the carry path ends too
   * - tail-5
     - tail-4 with the energy ports padded ahead of the general hold repair
     - tree -16.6, global route -55.5; detailed routing left 102 violations and extraction refused the layout
   * - tail-6
     - that padding order alone, with the swaps
     - tree -8.7, global route -75.8, route -28.5, final -12.4 on the neighbour add

The later leaf answers the neighbour add's real loss, since its registers sit on the ungated clock about 48 ps
before the mean arrival that the input budget counts from, but in these draws the hold that it moved onto the
energy inputs cost more than it gained, so it is not committed.

Sign-off
--------

The partition's run passed every group but slack, and slack failed only on the pending row that had listed the
neighbour add's miss since run signoff-7:

::

    FAIL  slack        36 of 37 items passed, 577 s
            fail pending/setup/func/SS: nothing fails under the pending row rach_part:slack:setup/func/SS: remove the row
    SIGNOFF FAIL rach_part (not signed off): 27 passed; failed: slack

The command read functional setup at SS at +6.8 ps (``nrg_in_data[0]`` to ``u_neighbor_add.nrg_out_data[23]``,
the flow's -0.09 ps end) and hold at FF at +4.5 ps in both modes. The row is removed (1fb1087). The flow's own
-0.09 ps, which the route gate of CI reads, is listed under the project's row ``route-rach_part-setup-SS``
(19c157b).

The top's run passed 27 groups, failed levels on the partition's verdict and left IR open, with the same figures
as before at the partitions' centers (2.33% VDD at ``u_part_sw``, 3.06% VSS at ``u_part_nw``; the 'tool:' row):

::

    PASS  slack        48 of 48 items passed, 912 s
    OPEN  ir           0 of 2 items passed, 1266 s
            fail drop/VDD: 2.3264 % (at most 2), 16.3 mV at u_part_sw (89.022, 93.42)
            fail drop/VSS: 3.0633 % (at most 2), 21.4 mV at u_part_nw (88.83, 268.38)
    SIGNOFF FAIL rach_top (not signed off): 27 passed; failed: levels; open: ir

It read setup at +0.6 ps at SS and hold at +9.1 ps at FF. Every own check passed but flat timing, which failed
on one stream path:

::

    func SS  FAIL  setup SS                   worst -9.0 ps; asynchronous 126.2, path delay 262.7, clk -9.0, reg_clk 2235.2

``ant2_tdata[101]`` to ``u_slice2.skid_data[101]`` runs up the spine to the north pair's slices. The top's ECO had
brought it to +7.0 ps, and its hold repair then put two hold buffers on it (the flow's final timing read -3.1 ps,
through a BUFx2 rebuffer of 73.5 ps and an AO32x1 in RVT of 92.3 ps). Flat timing counts the port budget from the
mean clock arrival of both levels and read the path 6 ps worse again.

The late-path swaps now live in the common flow for both levels (``flow/common/late_paths.tcl``). The top's ECO
runs them after its hold repair, and its final stage runs them on the ECO's extraction with a 20 ps aim, both
keeping half the hold margin (5 ps). On signoff-8's routed top (trial top-swap) the ECO's swaps took the port
paths to +12.2 ps, its reroute back to +1.0 ps, and the final stage's 194 swaps to +20.0 ps with hold at +10.0 ps.
Flat timing on the flow's own parasitics then read +5.0 ps setup at SS and +4.8 ps hold at FF, against -12.1 and
+5.0 ps for signoff-8's top on the same files.

Run signoff-9
-------------

Run signoff-9 is a clean clone of commit b7d215c with an empty build/, ``make signoff SIGNOFF_RUN=signoff-9
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` (1 h 23 min, exit 0). The partition was rebuilt exactly as in signoff-8
(the same slack at every stage), and the top exactly as in trial top-swap.

::

    SIGNOFF PASS rach_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  ir           0 of 2 items passed, 1398 s
            fail drop/VDD: 2.3264 % (at most 2), 16.3 mV at u_part_sw (89.022, 93.42)
            fail drop/VSS: 3.0633 % (at most 2), 21.4 mV at u_part_nw (88.83, 268.38)
    SIGNOFF OPEN rach_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    func SS  PASS  setup SS                   worst 7.3 ps; asynchronous 126.2, path delay 262.7, clk 7.3, reg_clk 2235.2
    func FF  PASS  hold FF                    worst 4.5 ps; asynchronous 32.8, clk 4.5, reg_clk 19.2
    FLAT TIMING PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (before the tail rule)
     - signoff-8
     - signoff-9
   * - partition setup at SS, sign-off
     - -2.5 ps (listed)
     - +6.8 ps
     - +6.8 ps
   * - partition hold at FF, sign-off
     - +9.7 ps (grade-6)
     - +4.5 ps
     - +4.5 ps
   * - top setup at SS / hold at FF, sign-off
     - +9.1 / +8.6 ps
     - +0.6 / +9.1 ps
     - +10.2 / +9.1 ps
   * - flat setup at SS / hold at FF
     - +5.8 / +8.6 ps
     - -9.0 / +4.5 ps
     - +7.3 / +4.5 ps
   * - cross-spine setup at SS / hold at FF, flat
     - +59.8 / +45.6 ps
     - +51.3 / +45.4 ps
     - +51.3 / +45.4 ps
   * - partition power, block power (workload, 625 ps)
     - 81.7, 386.3 mW
     - 81.6, 385.7 mW
     - 81.6, 385.7 mW
   * - SLVT share: partition, top
     - 19.2%, 11.8%
     - 19.8%, 8.6%
     - 19.8%, 9.3%
   * - hold buffers: partition, top (cell area)
     - 1.45%, 4.55%
     - 1.75%, 4.07%
     - 1.75%, 4.07%
   * - flat IR, block VDD / VSS
     - 1.28% / 1.29%
     - 1.31% / 1.39%
     - 1.31% / 1.39%

Every own check of ``make signoff`` passed: flat timing in both modes at every corner, the flat IR check and its
planted faults, the targets, the power table by unit and its failing inputs, the bench's nine register, interrupt
and reset runs at 680 ps and its failing input, scan through all 36 chains, the scan ports' structure and its
failing inputs, equivalence at both levels with the top's planted fault rejected in 37 s, and the X check. The
record that signoff-9 wrote (runs/signoff.csv) is committed; ``make pins-1.2`` was not run on signoff-9's top,
since release 1.2's build was not made again. CI passed on a clean clone of b7d215c with an empty HOME in 26
minutes, beside the sign-off run.

Unchecked or open
-----------------

- The top's IR group, a limit of the command ('tool:' row), read the same figures as in signoff-7.
- The flow's own final setup of the partition reads -0.09 ps where sign-off reads +6.8 ps; the project row
  ``route-rach_part-setup-SS`` covers it for CI's route gate.
- Release 1.3's run (``--release`` on a clean checkout) has not been made.
- Each result is one placement draw. The late-path swaps close what the draw leaves; the later leaf for the
  neighbour add, which answers its 48 ps loss to the clock at the cause, is not in the flow.
