First sign-off runs
===================

Two whole runs of the sign-off command were made: the partition on its second routed layout (commit 3afbb06's
flow, RTL of commit 362e1bb), and a trial of the top on its first routed layout, which still held the views of the
first routed partition (the one that missed setup by 313 ps). The top trial was stopped during DRC, after every
other group had reported, so that the partition's run could have the machine alone.

Partition (``signoff run signoff/rach_part.toml -j 6 --record``, 27 minutes)
-----------------------------------------------------------------------------

::

    PASS  size, design, placement, grid, lvs, macros, equiv, crossings, routing, drc, parasitics, corners,
          slack, bench, rtl, power, ir, coverage, exceptions, clocks, constrained, sdc, mutants, lock
    FAIL  structure    unread_input: nrg_in_valid, scan_mode
                       drivers: 8 nets with drivers that can fight: scan_out[0] ... scan_out[7]
    FAIL  electrical   slew/func/SS: 43 pins over; worst _065907_/Y 0.5464 ns (at most 0.32)
    FAIL  gatesim      synth/test=bursts: fails from seed2: Assertion failed in
                       rach_tb.dut.u_cfar.u_window_queue.a_count_range
    figures: setup_slack_ns=0.002202 hold_slack_ns=0.006057 power_mw=96.197 synth_cells=55403

DRC ran on 58 of the die's 289 windows and found no marker outside the rules that stock blocks also break (23,913
such markers in 10 rules). LVS traced every pin. The IR drop is 0.67% against the partition's 1% share.

Diagnosis and what followed:

* ``structure``: the two unread inputs are unread by design (the neighbour valid is read only by the lane
  assertions, and the partition has no test multiplexer for ``scan_mode``); they are now listed under
  ``[[allow]]`` with that reason. The eight fighting drivers are dead nets: the scan stitching hands each
  ``scan_out`` port to its chain's last flop but leaves the buffer that synthesis put behind the port's tie cell
  driving a net that keeps the port's name. The fix is to remove that dead driver chain in the stitching; it
  needs a full rebuild and is open.
* ``electrical``: the slew misses sit on the writer's data nets into the memory channel mouths. The ECO repairs
  slew and then reroutes the whole block, which undoes part of that repair. Open.
* ``gatesim``: from one of the random starts (seed 2) the simulator sees a rising clock edge at time zero, before
  either reset has acted, and the top RTL's assertion on the CFAR window queue's count fails on its random value.
  Every RTL bench run passes, and the top's own gate simulation (trial below) passes 24 of 24. Moving the check into
  a clocked block did not change it, and neither did starting the bench's clock low by declaration. Open.

Top trial (``signoff run signoff/rach_top.toml -j 4``, stopped after 53 minutes in DRC)
---------------------------------------------------------------------------------------

::

    PASS  size, design, equiv, rtl, bench, coverage, grid, placement, lvs, parasitics, electrical, corners,
          power, macros, gatesim, exceptions, clocks, constrained, sdc, routing, mutants
    FAIL  structure    unread_input: desc_data[35] ... (31); drivers: scan_out[32] ... scan_out[35]
    FAIL  crossings    115 crossings with no [[crossing]] entry (register bridge toggles, holding registers,
                       reset synchronizers)
    FAIL  slack        setup/func/SS: -8e-05 ns, u_part_nw/nrg_out_data[128] to u_part_ne/nrg_in_data[128]
                       min_period/func/SS: -0.32307 ns at u_part_ne/clk (from the first partition's view)
    FAIL  ir           drop/VDD: 5.128 % (at most 2) at u_cfar.u_store.g_sram[1].u_sram.u_ram
                       drop/VSS: 5.6867 % (at most 2) at u_cfar.u_store.g_sram[0].u_sram.u_ram
    not reported: drc (stopped), levels, goals, faults, record

What followed: the unread inputs and the crossings are now listed in the configuration with their reasons; the
scan outputs share the partition's stitching fault; the grid over the arm's memories was strengthened (estimated
1.06% and 1.12% on the same placement); the top was rebuilt on the second partition's views, whose setup passes.
The top's figures in the README come from the run after that rebuild.
