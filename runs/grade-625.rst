Speed grade at 625 ps
=====================

The 1.6 GHz grade takes both levels from 680 ps to 625 ps on release 1.2's outline, pins and function. These runs
found where the 55 ps went and closed it. Each was built by the committed flow of its commit, or by that flow with
the one change that the run names, in a build folder of its own. All timing below is the flow's own (SS setup, FF
hold), and flat timing is ``tools/flat_timing.sh`` on the two levels' final netlists and parasitics.

Where the time went (grade-0)
-----------------------------

Run grade-0 is the present RTL of commit 2eee401 with only the period changed, at the default efforts of synthesis
and layout, stopped after the tree. ``make timing-units`` gives the failing endpoints by unit and kind; the full
tables are in the specification (section Timing at 625 ps).

- Partition: placed at -10.5 ps with 10 failing ends (the writer, the staging fan-out into the tap adders), but the
  tree stage ended at -39.3 ps over 352 ends. The worst 53 were the neighbour add from ``nrg_in_data``: the hold
  repair against the 0 ps minimum input budget had padded those paths, and the capture register on the ungated
  clock stood 35 ps before the gated registers that set the mean arrival. Engine energy, final add, squarers and
  tap adders followed at -22 to -26 ps.
- Top, placed on the partition's placed views: -55.3 ps over 149 ends, led by the CFAR's peak count and peak scan
  (depth 13 to 20), the chains' 33-bit combined add (-39.2 ps, depth 16) and the scheduler's control outputs to the
  south pair (-33.2 ps, 300 um of wire).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition
     - Top
   * - grade-0
     - period 625 ps only
     - placed -10.5, tree -39.3
     - placed -55.3
   * - grade-1
     - synthesis at high effort (commit f7d81c0); ``nrg_in`` minimum budget 30 ps
     - placed -2.1, tree -35.7, global route -26.1, extracted -12.2, after the ECO -0.08, final +0.11 (hold +9.8,
       62%, SLVT 19.1%)
     - placed -21.4 on placed views
   * - grade-2
     - grade-1 with the layout at high effort
     - tree +10.5, global route -49.6, extracted -18.9 over 428.8 ps TNS, 63% (+363 um2); not taken
     -
   * - grade-3a
     - top at high effort, split combined add (7e41332), on grade-1's routed views
     -
     - placed +2.5, tree -100.0, global route -54.8; the route stage stopped at its 20 ps gate
   * - grade-3b
     - grade-3a with the scheduler's control registers in the spine (f7f6295) and the scan ports' functional
       setup false paths (7948bd0)
     -
     - tree +2.1, global route +2.7, route +7.9, final +7.0 (hold +9.9); flat setup -8.2 ps
   * - grade-3c
     - grade-3b with the top's tree aimed at the partition's mean latency and the head of the delay chain sized
     -
     - final +6.8; flat setup -1.1 ps
   * - grade-3d
     - grade-3c with the top's ECO aiming 12 ps past zero
     -
     - final +7.4 (hold +9.6, 63% of the die, SLVT 12.5%, hold buffers 4.0% of cell area); flat setup +0.1 ps,
       hold +7.8 ps at FF, cross-spine +54.3 ps setup and +46.5 ps hold at FF

   * - signoff-7
     - clean ``make signoff`` of commit 5b0e352 with ``--record`` (the committed flow of grade-1 and grade-3d,
       with the partition's final threshold swaps aimed 5 ps past zero)
     - flow final +0.40 (hold +9.8); sign-off: every group but slack, which read -2.5 ps at SS on three
       neighbour add ends and -12.4 ps of shift-mode hold on five ``nrg_in`` ends
     - flow final +11.5 (hold +9.5); sign-off setup +9.1 ps, hold +8.6 ps, failed crossings and levels, IR
       open; flat on the sign-off parasitics +5.8 ps setup at SS, +8.6 ps hold at FF, cross-spine +59.8 ps setup
       and +45.6 ps hold
   * - grade-5
     - signoff-7's commit with a 190 ps maximum budget for ``nrg_in`` (5d4b9f2)
     - a new draw: tree +1.2, global route -87.7, extracted -43.6 (a sign register into an engine's tree
       through an INVx1 on a long route), -15.3 after the ECO's threshold swaps, -12.6 with sizes and buffers
       added to the ECO; stopped, and the budget went back to 200 ps (52e5b53)
     -

Grade-1's neighbour add closed once the minimum budget of ``nrg_in`` stood above zero: on grade-1's own placement
the tree stage ended at -13.1 ps setup and +10.0 ps hold with 30 ps, against -29.0 and -17.1 ps with 0 ps. The
budget is derived in the constraint budgets note; grade-1's layout gives 27.4 ps, so the committed figure is 25 ps.

Synthesis at high effort took the placed partition from -10.5 to -2.8 ps with 3,244 fewer cells and the placed top
from -55.3 to -21.4 ps. The layout tool's high effort closed the partition's tree stage (-0.4 ps on grade-1's
placement, against -13.1 ps) but came out worse after routing in grade-2, with more area, so only the top takes it.

At the top, two structures had set the pace. The scheduler's four control registers, placed in the arm, had
300 um to the south pair's pins within the partition's 180 ps budget: a region at the mean height of the four
partitions' control pins holds them (``flow/rach_top/place.tcl``). The scan ports' paths from the arm's west edge
to the partitions cannot be shorter, and they carry no data in functional mode, so their setup checks are false
there (``make scan-ports`` proves the structure). The route stage then met 625 ps.

Flat timing read the top's port paths worse than the top did: ``ant3_tdata[22]`` into ``u_slice3`` at -8.2 ps and,
after the next fix, ``res_ready`` into the result queue at -1.1 ps. After routing, the top's registers stood 9.5 ps
before the partition's aim, and the ECO's trim moves in steps of a whole buffer (16 to 19 ps), so it had left them
there. The trim now sizes the head of the chain as well (1.6 ps off at the end), the aim is the partition's mean
register latency that its abstract session writes, and the ECO keeps 12 ps in hand for the port paths.

Sign-off at 625 ps (signoff-7)
------------------------------

Run signoff-7 is a clean clone of commit 5b0e352 with an empty build/, ``make signoff SIGNOFF_RUN=signoff-7
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``. It rebuilt the grade-1 partition exactly (the same slack at every stage),
and the partition's sign-off run passed 27 groups and failed slack on two items:

::

    FAIL  slack        32 of 36 items passed, 327 s
    setup/func/SS   -2.5 ps  nrg_in_data[96] -> u_neighbor_add.nrg_out_data[126]
    hold/shift/FF  -12.4 ps  nrg_in_data[97] -> u_neighbor_add.nrg_out_data[97]
    SIGNOFF FAIL rach_part (not signed off): 27 passed; failed: slack

The shift mode's SDC had kept a 0 ps minimum on ``nrg_in`` while the flow repairs hold in the functional mode
against 30 ps; it now takes 30 ps too (5d4b9f2). The partition's slack group alone on signoff-7's layout with the
constraints of commit 43287b2 (run grade-6) then read hold at +9.7 ps (func, FF) as the worst over both modes,
and setup still at -2.5 ps at SS on three ends:

::

    setup/func/SS: -0.002496 ns (at least 0), nrg_in_data[96] to u_neighbor_add.nrg_out_data[126]$_DFF_P_/D;
    3 of 27356 endpoints miss, by 0.004176 ns in all
    figures: period_ns=0.625 setup_slack_ns=-0.002496 hold_slack_ns=0.009654

The setup miss is against the plan's 200 ps budget, which the
layout's own head does not need (184 ps, constraint budgets note), and flat timing reads +59.8 ps on those
paths; the 190 ps budget drew a worse partition (grade-5), so the miss is listed in signoff/pending. The top's run
found the scan input's functional-mode paths into the partitions unlisted as a crossing, since the setup false
paths make scan_in an asynchronous input; a crossing row of scheme other lists them (43287b2).

::

    SIGNOFF FAIL rach_top (not signed off): 26 passed; failed: crossings, levels; open: ir

The top's run read setup +9.1 ps at SS and hold +8.6 ps at FF, the block's power on the workload at 625 ps at
386.3 mW (partition 81.7 mW), and its IR group 2.33% and 3.07% at the partitions' centers (the 'tool:' row).
Its levels group failed on the partition's verdict. Every own check of ``make signoff`` passed: flat timing on
the sign-off parasitics (+5.8 ps setup at SS, +8.6 ps hold at FF, both modes), the flat IR check (block 1.28% and
1.29%, top share 1.13% and 1.28%, partition share 0.73% and 0.69%) and its planted faults, the targets, the power
table by unit and its failing inputs, the bench's nine register, interrupt and reset runs at 680 ps and its
failing input, scan through all 36 chains, the scan ports' structure and its failing inputs, equivalence at both
levels with the top's planted fault rejected in 33 s, and the X check. ``make pins-1.2`` on signoff-7's final top
DEF found 0 changes in pins, pin order and outline against release 1.2's (run signoff-6). The run took 1 h 55 min
and exited 2, from the two sign-off verdicts.

Run grade-8 repeated both sign-off runs on signoff-7's build with the constraints, configurations and pending
list of commit f7eff43, whose layouts are signoff-7's (no change after 5b0e352 reaches the flow), with
``--record`` as in signoff-7 (1 h 7 min):

::

    SIGNOFF OPEN rach_part (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    PASS  crossings    9 of 9 items passed, 111 s
    SIGNOFF OPEN rach_top (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt,
    faults, record

Commit b78f538 shares the top tap's load lookup in the latency trim and sizes the chain's head only when it is a
delay buffer. Its top ECO stage, run alone on signoff-7's routed top, made the same choice and wrote a
byte-identical DEF.

The record that signoff-7 wrote (runs/signoff.csv) is not committed: the partition's figures move again once its
setup miss is closed, and the record is renewed when the layouts of release 1.3 are final.

A later leaf (grade-7)
----------------------

The setup miss loses 39 ps to the clock: the reference register behind the datapath gate is late-derated at
293.4 ps and the capture register on the ungated clock early-derated at 254.6 ps. Trial run grade-7 put a
BUFx2 in SLVT in front of the neighbour add's capture clock pins on each of their 12 leaf nets, after the tree,
on signoff-7's placement (the change is not committed). The flow ended at +0.45 ps setup and +6.25 ps hold, and
the partition's slack group alone read setup -0.7 ps at SS on one end (``nrg_in_data[32]`` to
``u_neighbor_add.nrg_out_data[61]``) and hold +3.9 ps at FF, against -2.5 and +9.7 ps without it. The worst
``nrg_in`` hold at FF on signoff-7's final partition had been +14.3 ps in the flow's timing, so a slightly larger
delay there is the next candidate, judged with the flat timing of both checks.

The window writer's tail rule then drew a new partition, and runs signoff-8 and signoff-9 (runs/signoff-8.rst)
closed the grade with threshold swaps on the late paths of both routed levels: the partition signed off at +6.8 ps
setup at SS, and flat timing passed at +7.3 ps.

Unchecked or open
-----------------

- Flat setup at +0.1 ps on grade-1 with grade-3d is the partition's own worst path (+0.11 ps). The committed flow
  aims the partition's last threshold swaps 5 ps past zero.
- Single draws: every run above is one placement. Runs repeat exactly at a fixed thread count, but another netlist
  draws the placement anew, so a change that gains a few picoseconds in one run may not in another.
