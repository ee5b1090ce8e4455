Run signoff-fa676a74984f
========================

A plain ``make signoff`` of commit fa676a7, without SIGNOFF_RUN, which the target named after the commit (``== run
signoff-fa676a74984f``). The run used a clean clone with an empty build/ and an empty HOME, ``make signoff
SIGNOFF_JOBS=8``, and took 1 h 31 min (19:39 to 21:11 UTC on 2026-12-28), exit 0. It is the first whole run of the
new skid bench and its planted fault as steps of ``make signoff``. Commit fa676a7 changes no RTL, constraint or
layout script from release 1.3 (commit 1aeb358), and the run read the same figures. The faults group read N/A at
this commit; the top's ``[[fault]]`` came in commit 928fbab and was run alone (below).

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``make signoff`` of commit fa676a7: both levels rebuilt, hand-off folder, both whole runs (no release
       bars), own checks
     - exit 0: partition SIGNOFF PASS, top SIGNOFF OPEN (ir, the 'tool:' row), every own check passed
     - 1 h 31 min
   * - its partition run
     - SIGNOFF PASS, 29 groups passed
     - 25 min (its last group ended at 1,522 s)
   * - its top run
     - SIGNOFF OPEN, 29 groups passed, ir open
     - 45 min (its last group ended at 2,694 s)
   * - ``signoff run signoff/rach_top.toml --only faults`` on commit 928fbab's files (a working tree equal to it)
     - faults PASS, 1 of 1: ``make bench-skid`` passed on the clean copy and printed ``SKID FAIL: result beat`` on
       the copy with the planted slice fault
     - 4 s

Partition::

    PASS  lock, size, structure, placement, grid, crossings, design, equiv, macros, lvs, parasitics, electrical,
          slack, corners, rtl, coverage, bench, routing, power, ir, gatesim, drc, mutants, exceptions, clocks,
          constrained, sdc, goals, record
    figures: synth_cells 56282, placed_cells 66706, cell_area_um2 11106.2, die_area_um2 28589.2, power_mw 81.6155,
             setup_slack_ns 0.006757, hold_slack_ns 0.004459, ir_drop_pct 0.69, utilisation_pct 61.99
    SIGNOFF PASS rach_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    PASS  lock, size, structure, design, equiv, rtl, bench, coverage, crossings, gatesim, parasitics, electrical,
          slack, corners, placement, power, mutants, lvs, grid, macros, clocks, constrained, exceptions, sdc,
          routing, drc, levels, goals, record
    FAIL  ir (open: tool:)
            fail drop/VDD: 2.3264 % (at most 2), 16.3 mV at u_part_sw (89.022, 93.42)
            fail drop/VSS: 3.0633 % (at most 2), 21.4 mV at u_part_nw (88.83, 268.38)
    figures: bench_window_cycles=533 synth_cells=28422 die_area_um2=2.0298e+05 core_area_um2=1.1063e+05
             cell_area_um2=5958.3 wire_length_um=4.6778e+05 power_mw=385.71 period_ns=0.625
             setup_slack_ns=0.010219 hold_slack_ns=0.009081 timed_endpoints=38016 exceptions=32
             excepted_endpoints=936 max_delays_ns=10.625
    SIGNOFF OPEN rach_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The IR group was tried again, as the pending row ``rach_top:ir:*`` asks, and read the same figures as runs
signoff-8, signoff-9 and release-1.3 (command version 1.6d): the command still puts each partition's whole power at
its center. The row stays open.

Own checks of the same run, lines of its log::

    func SS  PASS  setup SS                   worst 7.3 ps; asynchronous 126.2, path delay 262.7, clk 7.3, reg_clk 2235.2
    func FF  PASS  hold FF                    worst 4.5 ps; asynchronous 32.8, clk 4.5, reg_clk 19.2
    FLAT TIMING PASS
    PASS  VDD block                  1.31% (9.16 mV) at u_part_se/clkbuf_1_0__f_clk (271.03, 99.09); at most 3%
    PASS  VSS block                  1.39% (9.76 mV) at u_part_se/u_neighbor_add.nrg_out_data[32]$_DFF_P_ (220.46, 68.58); at most 3%
    ir flat: 8 passed, 0 failed in 15 s
    target check: 8 passed, 0 failed
    bench at 680 ps: PASS, 9 of 9 runs, one compile, wall 25.8 s
    bench-680-bad: PASS, the changed beat fails the regs run
    SKID PASS: 21 result beats, 5 windows searched, 1 bad, STATUS f, 7792 cycles
    skid bench: PASS, RTL rtl, 0.68 ns
    skid bench: FAIL, RTL build/bench_skid/bad_rtl: SKID FAIL: result beat 9 (window 3) is 0003...0b5f, expected 0003...0b5f ...
    bench-skid-bad: PASS, the slice without its skid tlast load fails the skid bench
    SCAN PASS 8 chains, 592 bits each
    SCAN PASS 36 chains, 592 bits each
    eq: rach_part pass in 29 s
    eq: rach_top pass in 12 s
    XCHECK PASS

Each antenna of the skid bench took 643 beats with the descriptors held back, as the case needs (tb/README.rst,
section Skid bench).

Not compared here: the layout files with release 1.3's, since that run's build is no longer on the machine. The
figures of both sign-off runs equal release-1.3's and runs/signoff.csv's, and both record groups passed.
