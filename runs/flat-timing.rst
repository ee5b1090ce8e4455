Flat timing
===========

``make flat-timing`` (tools/flat_timing.sh with scripts/flat_timing.tcl) times the whole block flat: the top's final
netlist and parasitics with each partition's final netlist and parasitics read under its four instances
(``read_spef -path``), with the top's constraints, in both modes at SS, TT and FF. It judges setup and hold, the
cross-spine neighbour add (the tail's ``nrg_in_data`` ends against the head's ``nrg_out_data`` registers), the
insertion delay at every register and SRAM clock pin (at most 646 ps), the skew over all of them across both levels
(at most 120 ps), the spread of the H-tree's five taps (at most 15 ps) and the port registers' distance from the
mean register arrival (at most 30 ps). The SDC sets no clock slew limit, so clock-path slew is not measured here.

Run of signoff-3
----------------

``make flat-timing FLAT_SOURCE=signoff`` in the clean ``make signoff`` run of commit c9126b9 (runs/signoff-3.rst):
the netlists and per-corner SPEF of both levels' whole sign-off runs, part-route-7 and top-route-8, 303,777
instances and 62,187 register clock pins, 18 seconds a mode and corner at 4 threads. Every item passed (FLAT
TIMING PASS). The cross-spine columns give the worse of the two pairs.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Cross-spine setup / hold (ps)
     - Insertion (ps)
     - Skew (ps)
     - Tap spread (ps)
     - Port registers from the mean (ps)
   * - func SS
     - +5.5
     - +31.1
     - +66.6 / +164.1
     - 408.9
     - 36.5
     - 7.2
     - 19.2
   * - func TT
     - +118.9
     - +18.6
     - +235.0 / +105.5
     - 323.8
     - 30.4
     - 5.9
     - 14.9
   * - func FF
     - +158.6
     - +7.0
     - +325.3 / +72.8
     - 279.7
     - 29.0
     - 5.3
     - 13.7
   * - shift SS
     - +356.5
     - +31.1
     - +9,386.6 / +164.1
     - 408.9
     - 36.5
     - 7.2
     - not judged in shift
   * - shift TT
     - +470.9
     - +18.6
     - +9,555.0 / +105.5
     - 323.8
     - 30.4
     - 5.9
     - not judged in shift
   * - shift FF
     - +529.6
     - +7.0
     - +9,645.3 / +72.8
     - 279.7
     - 29.0
     - 5.3
     - not judged in shift

Worst paths of the clock ``clk`` (func SS setup, func FF hold)::

    Startpoint: u_part_ne/g_engine[2].u_engine.u_imag_square.upper_middle[1]$_DFF_P_
    Endpoint: u_part_ne/g_engine[2].u_engine.u_imag_square.high_middle[13]$_DFF_P_
               5.47   slack (MET)
    Startpoint: u_part_ne/g_engine[1].u_engine.u_square_pair.g_output[1].g_kept.kept[32]$_DFF_P_
    Endpoint: u_part_ne/u_neighbor_add.nrg_out_data[20]$_DFF_P_
               6.97   slack (MET)

The worst setup lies inside a partition's squaring stage. The worst hold runs from an engine's output register to
the neighbour add's output register in the same partition, and reads +7.0 ps flat against +6.3 ps at the
partition's own sign-off. Taps at SS: u_part_sw 110.0, u_part_se 110.0, u_part_nw 112.3, u_part_ne 112.2 and the
top's own tree 105.0 ps. The twenty SRAM clock pins arrive at 360 to 397 ps at SS, outside the skew figure, which
counts registers.

Earlier runs
------------

Run on the final layouts of part-route-6 and top-route-7 (flow's extraction, one SPEF for every corner; 1 minute 36
seconds at 4 threads). Every item passed (FLAT TIMING PASS).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Cross-spine setup / hold (ps)
     - Insertion (ps)
     - Skew (ps)
     - Tap spread (ps)
     - Port registers from the mean (ps)
   * - func SS
     - +1.7
     - +27.1
     - +53.5 / +131.6
     - 373.2
     - 25.7
     - 6.8
     - 6.3
   * - func TT
     - +108.8
     - +17.2
     - +232.2 / +85.5
     - 294.4
     - 23.0
     - 5.5
     - 5.8
   * - func FF
     - +150.4
     - +8.6
     - +329.4 / +58.7
     - 253.5
     - 23.2
     - 4.9
     - 5.6
   * - shift SS
     - +372.3
     - +27.1
     - +9,373 / +131.6
     - 
     - 
     - 
     - not judged in shift
   * - shift FF
     - +536.9
     - +8.6
     - +9,649 / +58.7
     - 
     - 
     - 
     - not judged in shift

Excerpt (func SS)::

    func SS  PASS  setup SS                   worst 1.7 ps; asynchronous 149.8, path delay 287.3, clk 1.7, reg_clk 2261.8
    func SS  PASS  hold SS                    worst 27.1 ps; asynchronous 66.5, clk 27.1, reg_clk 54.8
    func SS  PASS  cross-spine u_part_nw      -> u_part_ne: setup 53.5 ps over 192 ends; hold 132.4 ps over 192 ends
    func SS  PASS  insertion delay            late 373.2 ps at u_part_nw/g_memory[1].memory_data[69]$_DFF_P_/CLK (at most 646), 61046 registers
    func SS  PASS  clock skew                 25.7 ps over both levels (at most 120), mean 331.7
    func SS  PASS  tap spread                 6.8 ps (at most 15)
    func SS  PASS  port registers             1219 on clk ports, farthest -6.3 ps from the mean 331.7 (within 30)

The worst setup (+1.7 ps) lies inside the partitions, from ``u_staging.samples[3591]`` into an engine's adder tree,
where the partition's own sign-off reads +2.1 ps over all its paths. The worst hold flat is +8.6 ps at FF, and the
partition's own sign-off reads +5.0 ps.

With the sign-off runs' parasitics
----------------------------------

``make flat-timing FLAT_SOURCE=signoff`` reads each level's netlist and per-corner SPEF from its whole sign-off run
(runs/signoff-2.rst) in place of the flow's files (1 minute 55 seconds at 4 threads). Every item passed.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Cross-spine setup / hold (ps)
     - Insertion (ps)
     - Skew (ps)
     - Tap spread (ps)
     - Port registers from the mean (ps)
   * - func SS
     - +7.8
     - +26.5
     - +62.8 / +129.8
     - 374.7
     - 26.4
     - 6.8
     - 7.8
   * - func TT
     - +110.7
     - +16.8
     - +238.5 / +84.2
     - 296.2
     - 24.6
     - 5.5
     - 6.0
   * - func FF
     - +152.8
     - +8.2
     - +330.9 / +57.8
     - 255.6
     - 24.7
     - 4.9
     - 5.2
   * - shift SS
     - +378.3
     - +26.5
     - +9,383 / +129.8
     - 374.7
     - 26.4
     - 6.8
     - not judged in shift
   * - shift FF
     - +539.5
     - +8.2
     - +9,651 / +57.8
     - 255.6
     - 24.7
     - 4.9
     - not judged in shift
