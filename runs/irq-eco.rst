Interrupt ECO trials
====================

Release 1.2 adds IRQ_ENABLE and ``reg_irq`` to release 1.1's routed top. The base is rebuilt from the release
commit (``make top-base``), and its final DEF and netlist came out byte for byte equal to release 1.1's. The stage
``flow/rach_top/irq_eco.tcl`` then adds the 45 cells of ``flow/rach_top/irq_edits.tcl`` by name, places them with
every base cell locked, puts the seven registers into chains of their own clocks and routes only the new and
touched nets. The trials below ran in a working build on the partition of release 1.1's build, at 8 threads.

First trials
------------

eco-1 placed each new cell at the mean of the pins that it connects to. Two things came out wrong:

- The read holding registers of IRQ_ENABLE's bits get an OR gate in front of D, and the base path into
  ``read_hold[0]`` had about 38 ps to spare at SS. The RVT OR2 sat 9 um from the register, pulled by the new
  read term, and took 43 ps, so the path missed by 5.3 ps::

      974.08 ^ _33033_/Y (OAI21x1_ASAP7_75t_L)
     1017.04 ^ irq_eco_read_or_0/Y (OR2x2_ASAP7_75t_R)
     1017.46 ^ u_reg_bridge.read_hold[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
               -5.27   slack (VIOLATED)

- The synchronizer's stages were pulled toward the new pin, 20 um and more from their ``reg_clk`` leaf, and the
  latest ``reg_clk`` register arrived 17 ps after the others (skew 19.9 ps at SS against 3.4 ps).

A first version also took out every filler inside the box around all targets (340,000 cells, since the output
buffer's target is at the pin), and looked names up in long lists. It was stopped.

Fixes in eco-2
--------------

- The OR gates are SLVT and aim only at their base driver and register.
- The stages, their scan multiplexers and inverters aim at the bridge's answer synchronizer, on the same leaf.
  The output goes through a repeater halfway to the pin and a buffer at the pin.
- Fillers are taken out only in a small window beside each target.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 1.1)
     - eco-1
     - eco-2
   * - Setup WNS at SS (flow's extraction)
     - +6.46 ps
     - -5.27 ps
     - +6.46 ps
   * - Hold WNS at FF
     - +9.81 ps
     - +9.81 ps
     - +9.81 ps
   * - Worst read holding path
     - about +38 ps
     - -5.27 ps
     - +24.15 ps
   * - ``reg_clk`` registers, skew at SS
     - 3.4 ps
     - 19.9 ps
     - 4.1 ps
   * - Fillers taken out / left out under new cells
     - 
     - 340,413 / 218
     - 4,635 / 223
   * - Router DRC markers
     - 0
     - 0
     - 0

eco-2 is the stage as committed. The first run of the command's frozen group on it stopped in its netlist reader,
because a new cell and a new net had the same name (``irq_eco_any_clear``); the nets were renamed. It then passed
all six items with the seven new registers and ``reg_irq`` excepted (cells_added 45, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 88), and the planted fault that moves ``u_regfile.status[0]`` by ten
sites was caught by frozen:placement. The fillers under the new cells are not counted by the command. The
floorplan check on the ECO's DEF passed its 21 items, with chains of 2,810, 2,815, 2,810 and 91 flops, and ``make
scan-top`` shifted all 36 chains without error.

A run of the top's structure, equiv, rtl, crossings, placement, electrical, slack, constrained, clocks, exceptions
and sdc groups on eco-2 passed every item.
