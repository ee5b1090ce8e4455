Pinfish-RACH integration notes
==============================

Pinfish-RACH is placed in the SoC as one hard block (``rach_top``), an L of 394.848 x 514.080 um with four copies
of its partition (``rach_part``) inside. The four antenna streams, ``clk`` and ``rst_n`` enter on the south edge at
the spine, and the descriptor, result, register and scan ports sit on the west edge of the arm. The ports, their
formats and the registers are given in the Pinfish-RACH interface specification, and the design behind them in the
Pinfish-RACH specification.

The figures below come from the run of record of release 1.3, release-1.3, a clean ``make signoff`` run of
commit 1aeb358 under the release bars. It rebuilt the partition and the top at 625 ps from the committed scripts,
wrote the hand-off views from the two layouts, ran the sign-off command on each level, and ran flat timing and the
flat IR check on the sign-off runs' files. Release 1.3 is the 1.6 GHz grade, which also serves the 1.47 GHz part,
with release 1.2's pins, pin order and outline (section Changes from release 1.2 to 1.3). Releases 1.1 and 1.2, at
680 ps, have their figures in their release records.

Outline and notch
-----------------

The block is an L. The outline is 1.3 times as tall as it is wide, and the north-east corner (0.45 of the width,
0.3 of the height) belongs to the fronthaul receiver. The origin is the south-west corner of the bounding box.

The top's floorplan script derives the outline from the partition's size. It stands two partitions and the
40.176 um spine across the body with margins of 4.32 um and snaps the die to the site and row grid (the
Pinfish-RACH specification, sections Floorplan and RTL freeze).

.. list-table::
   :header-rows: 1

   * - Item
     - As built in release-1.3
   * - partition (each of four)
     - 173.016 x 165.240 um
   * - bounding box
     - 394.848 x 514.080 um (202,983 um2)
   * - notch, from its south-west corner to the box's north-east corner
     - 177.660 x 153.360 um from (217.188, 360.720)
   * - block area without the notch
     - 175,738 um2
   * - spine
     - x = 177.336 to 217.512 um, center 197.424 um
   * - partition rows (south edges)
     - y = 10.80 and 185.76 um
   * - body channels, south to north
     - 10.80, 9.72 and 9.72 um, with margins of 4.32 um at the west and east edges

The notch starts 0.324 um west of the spine's east edge, so the spine's rows end at the notch edge. No cell, wire or
supply strap of the block lies in the notch.

The block's LEF (``rach_top.lef``) has the bounding box as its SIZE, which is always a rectangle. Its obstructions
close M1 to M9 and the threshold-voltage layers over the L only, and leave the notch open on every layer, so the
receiver can be placed and routed there. The kit's technology LEF defines no OVERLAP layer, so the LEF carries no
outline polygon. A floorplanner that keeps macros apart by their SIZE must therefore be allowed to place the
receiver inside the block's bounding box, in the notch.

Pins
----

Every signal pin sits on the south edge at the spine or on the west edge of the arm, as in the port list of the
Pinfish-RACH interface specification (section Ports). The south pins stand on M5 and M7 within 39 um either side of
the spine's center, where the streams enter their partitions. The west pins stand on M4, each group packed from the
south end of its window at four M4 tracks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Pitch
     - Place in release-1.3 (um)
   * - ``ant0_*``, ``ant1_*``, ``rst_n`` (263 pins)
     - south, M5
     - 0.288 um (every sixth track)
     - x = 158.5 to 236.4
   * - ``ant2_*``, ``ant3_*``, ``clk`` (263 pins)
     - south, M7
     - 0.256 um (every fourth track)
     - x = 162.4 to 232.2
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` (74 pins)
     - west, M4
     - 0.192 um
     - y = 365.3 to 379.4
   * - ``res_*`` (130 pins)
     - west, M4
     - 0.192 um
     - y = 397.4 to 422.2
   * - ``desc_*`` (66 pins)
     - west, M4
     - 0.192 um
     - y = 447.7 to 460.2
   * - ``reg_*`` (82 pins)
     - west, M4
     - 0.192 um
     - y = 473.4 to 489.0

Antennas 0 and 2 stand west of the spine's center and antennas 1 and 3 east of it, so each stream reaches its side
of the spine without crossing the others. ``clk`` stands on M7 at the spine's center (x = 197.456 um) and ``rst_n``
on M5 just east of it (x = 197.916 um). ``reg_clk`` and ``reg_rst_n`` open the register group at its south end
(y = 473.436 and 473.628 um), and ``reg_irq`` closes it, in the next place after ``reg_rdata[31]`` at the same
0.192 um pitch (y = 488.988 um at its center), as in release 1.2.

Power
-----

The block's supply pins are its M9 straps, one VDD and one VSS strap in every 7.2 um. They run north to south over
the body, and over the arm west of the notch up to the north edge. The straps centered east of x = 214.5 um end
1 um below the notch. M8 carries straps of the same width east to west beneath them. The SoC lands its grid on the
M9 straps only, since M1 to M9 are closed elsewhere in the LEF.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each net
     - Place in release-1.3
   * - M9 (supply pins)
     - north to south
     - 2 um
     - 7.2 um
     - VSS centered at x = 4.68 + 7.2k um, VDD at x = 7.88 + 7.2k um
   * - M8
     - east to west
     - 2 um
     - 6.4 um
     - VSS centered at y = 2.52 + 6.4k um, VDD at y = 5.72 + 6.4k um
   * - M7 over each partition
     - north to south
     - 0.544 um
     - 4.32 um
     - with via stacks down to the partition's M5 straps
   * - M6 over each partition
     - east to west
     - 0.288 um
     - 2.7 um
     - with via stacks down to the partition's M5 straps

The grid was designed and checked for the SoC's bumps on a 50 um array for each net, VDD and VSS offset by 25 um
(the Pinfish-RACH specification, section Power), each bump on the nearest M9 strap of its net. On this outline that
gives 71 VDD and 61 VSS points, at which the sign-off configuration and the flat IR check feed the block. A coarser
landing raises the drop.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - block power
     - 385.7 mW
     - release-1.3, top
   * - partition power, each of four
     - 81.6 mW
     - release-1.3, partition
   * - top cells and SRAMs
     - 59.2 mW
     - flat IR check in release-1.3
   * - each SRAM, added to its own view's power
     - 6 mW
     - the Pinfish-RACH specification, section Power

The limit of static IR drop is 3% per rail for both levels together, shared out as 1% inside a partition and 2% at
the top. The flat IR check (``make ir-flat``, described in the Pinfish-RACH specification, section Power) splits the
block's drop between the two levels.

.. list-table::
   :header-rows: 1

   * - Static IR drop
     - VDD
     - VSS
     - Limit
     - Run
   * - block, both levels
     - 1.31%
     - 1.39%
     - 3%
     - flat IR check in release-1.3
   * - top's share
     - 1.03%
     - 1.16%
     - 2%
     - flat IR check in release-1.3
   * - partitions' share
     - 0.65%
     - 0.74%
     - 1%
     - flat IR check in release-1.3
   * - partition on its own pins
     - 0.55%
     - 0.69%
     - 1%
     - release-1.3, partition

The sign-off command's own IR check of the top reads higher, because it puts each partition's power on a few nodes
at its center. That is a limit of the check (see Open items).

Clocks
------

``clk`` (625 ps in release 1.3, 680 ps in releases 1.0 to 1.2) enters on M7 at the south edge at the spine. A scripted H-tree (``htree.tcl`` of the hand-off
views) takes it up the spine on M7 to a split midway between the two pairs' clock pins, out on two arms of equal
length, and over M6 stubs of equal length to the four partition clock pins, which face each other across the spine.
A fifth tap of the same length feeds the top's own tree for the spine and the arm. The tree's buffers are placed by
the script. Its wires have double spacing but the least width, because the kit's width table for M6 and M7 has no
double width.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``u_part_sw`` (ps)
     - ``u_part_se`` (ps)
     - ``u_part_nw`` (ps)
     - ``u_part_ne`` (ps)
     - Top's tap (ps)
     - Tap spread (ps)
   * - SS
     - 114.2
     - 114.1
     - 115.9
     - 115.8
     - 107.2
     - 8.7
   * - TT
     - 92.1
     - 92.0
     - 93.9
     - 93.8
     - 86.8
     - 7.1
   * - FF
     - 80.5
     - 80.4
     - 82.6
     - 82.5
     - 76.2
     - 6.4

The taps and their spread come from flat timing on the parasitics of release-1.3 (spread at most 15 ps).

The port budgets count from the mean clock arrival at the block's registers, so the SoC must balance the clock of
the registers that face the block's ports against that mean, measured from the block's ``clk`` pin. The block's
Liberty views give the earliest and latest clock tree paths as tables by the slew at ``clk``, for the SoC's tree
builder.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the top's registers (ps)
     - Early and late mean (ps)
     - Latest clock pin over both levels (ps)
     - Skew over both levels (ps)
   * - SS
     - 375.99
     - 349.30 and 402.68
     - 429.5
     - 32.2
   * - TT
     - 294.02
     - 273.78 and 314.27
     - 340.2
     - 27.2
   * - FF
     - 251.36
     - 234.40 and 268.33
     - 294.1
     - 28.5

The means are those of the hand-off views, which the plain constraints take. The latest clock pin and the skew come
from flat timing in release-1.3 (limits 646 ps and 120 ps), over every register and the 20 SRAM clock pins of both
levels. Each SRAM's clock passes a clock gate that is a sink of its level's register tree, and the skew with the
SRAM clock pins equals that of the registers alone. Flat timing also puts every port register on ``clk`` within
7.8 ps of the mean arrival over both levels at SS, 10.8 ps at TT and 12.6 ps at FF (limit 30 ps).

``reg_clk`` (5 ns, asynchronous to ``clk``) enters on M4 on the arm's west edge among the register pins and has a
small tree of its own for the 91 registers of scan chain 35 in the arm, with a mean arrival of 143.40 ps at SS
(hand-off views). It needs
no balancing against ``clk``.

Port timing
-----------

The budgets hold in ``func`` mode. Each is the time that the outside takes of the cycle, counted from the mean clock
arrival, with 0 ps as the minimum.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``antN_tdata``, ``antN_tvalid``, ``antN_tlast``, ``antN_tready``
     - ``clk``
     - 270 ps
     - 270 ps
   * - ``desc_*``, ``res_*``
     - ``clk``
     - 340 ps
     - 340 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2.2 ns
     - 2.2 ns
   * - ``reg_irq`` (release 1.2)
     - ``reg_clk``
     -
     - 2.2 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chain 35 ``reg_clk``)
     - 10 ps
     - 10 ps

Every output leaves a flip-flop, and every input is registered at the boundary except ``res_ready``, which drives
the load enable of the result output register. ``rst_n`` and ``reg_rst_n`` are asserted asynchronously. Their paths
inside are bounded to one ``clk`` period (625 ps) for skew and have no hold check, so the SoC's route to them is free.

The block's constraints in the hand-off views are plain SDC, with the budgets resolved to numbers for each corner.
An input delay adds the late mean under ``-max`` and the early mean under ``-min``, and an output delay subtracts
the early mean under ``-max`` and the late mean under ``-min``. At SS the stream inputs therefore read 672.68 ps and
349.30 ps against the ideal ``clk`` edge at the pin, and ``antN_tready`` reads -79.30 ps and -402.68 ps (hand-off
views of release-1.3). The sign-off constraints name a register near the mean instead, and on outputs the timer then
credits the clock path that it shares with the launching register. The plain constraints take no such credit,
because the SoC's register shares no clock path inside the block, so they read tighter on outputs.

The register port is a four-phase handshake with one access at a time. ``reg_we``, ``reg_addr`` and ``reg_wdata``
are stable while ``reg_req`` is high. ``reg_ack`` rises when a write has landed or the read data is valid, and falls
after ``reg_req`` has fallen (the Pinfish-RACH interface specification, section Register port). Its crossing to
``clk`` takes a few cycles of each clock, and its latency is not specified.

Interrupt
~~~~~~~~~

``reg_irq`` is an active-high level on ``reg_clk``. It is high while a STATUS bit is set whose enable bit in
IRQ_ENABLE is set, that is while an enabled antenna has closed a window bad and software has not yet cleared it. It
leaves the second flop of a synchronizer in ``reg_clk`` and has the register port's 2.2 ns output budget, so the SoC
samples it with ``reg_clk`` like ``reg_ack``.

The SoC connects it to a level-sensitive interrupt input of its interrupt controller on the ``reg_clk`` side. An
edge-triggered input would miss a second antenna's error that comes while the first one's is still pending, because
the level then stays high. The handler reads STATUS, writes the bits that it found set back to STATUS to clear
them, and may write IRQ_ENABLE to mask antennas. ``reg_irq`` is low by the ``reg_ack`` of the write that leaves no
enabled bit set, so the controller can take its level as soon as the handler's last access has been acknowledged.
The rise after a bad close and the fall after a clear are given in ``reg_clk`` edges in the Pinfish-RACH interface
specification, section Interrupt.

Resets
------

Both resets are active low, asserted asynchronously and released through synchronizers inside the block. The SoC
needs no synchronizer of its own, but must hold each reset for its minimum length (the Pinfish-RACH specification,
section Reset structure).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What the length covers
   * - ``rst_n``
     - 32 ``clk`` cycles (21.8 ns)
     - synchronizer, reset pipeline and the view of the ``clk`` reset in ``reg_clk``
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (20 ns)
     - its own release and the view of ``reg_rst_n`` in ``clk``

Either reset may be asserted alone. ``rst_n`` alone resets all of the ``clk`` domain: the partitions' banks, the
stream slices, the queues, the search control, the CFAR and the register file, and both halves of the register
bridge. It keeps the register port's state in ``reg_clk``. ``reg_rst_n`` alone resets both halves of the bridge and
returns the register port to idle, and leaves the register file and all traffic untouched. The Pinfish-RACH
specification, section Reset structure, lists this unit by unit.

While ``rst_n`` is asserted, ``antN_tready``, ``desc_ready`` and ``res_valid`` are low, and a source restarts its
stream at a window boundary after it. ``reg_irq`` falls as soon as either reset is asserted, without a clock edge.
After ``rst_n`` the register file is reset, IRQ_ENABLE included, so ``reg_irq`` stays low until software enables it
again and a new bad close comes. After ``reg_rst_n`` alone the register file is kept, and ``reg_irq`` comes back high
a few ``reg_clk`` edges after the release if an enabled STATUS bit is still set. The minimum lengths above cover the
interrupt. A register access that meets either reset has the outcome given in the Pinfish-RACH interface
specification, section Register port. No request is taken while either domain is in reset,
and a request taken before ``rst_n`` alone completes once after it.

Scan
----

The block has 36 scan chains behind ``scan_in[35:0]`` and ``scan_out[35:0]``. In shift mode the tester holds
``scan_en`` and ``scan_mode`` at 1 and runs both clocks at 10 ns. ``scan_en`` is also the test enable of the clock
gates, and ``scan_mode`` takes both resets straight from their pins past the synchronizers. In function the SoC
holds both at 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Length (registers)
   * - 0 to 7
     - ``u_part_sw``
     - ``clk``
     - 1,678, and 1,679 in chains 3 and 7
   * - 8 to 15
     - ``u_part_se``
     - ``clk``
     - 1,678, and 1,679 in chains 11 and 15
   * - 16 to 23
     - ``u_part_nw``
     - ``clk``
     - 1,678, and 1,679 in chains 19 and 23
   * - 24 to 31
     - ``u_part_ne``
     - ``clk``
     - 1,678, and 1,679 in chains 27 and 31
   * - 32 to 34
     - top
     - ``clk``
     - 2,781, 2,782 and 2,782
   * - 35
     - top
     - ``reg_clk``
     - 91

The lengths are those of the scan shift simulation in release-1.3 (``make scan-part scan-top``), which shifted
592 bits through every chain at both levels without error. The kit's scan flop has only an inverted
output, so a chain may invert its data, and the test patterns must follow each chain's polarity in the netlist. In
shift mode every scan port has 2 ns of the 10 ns cycle outside the block.

Views
-----

``make handoff-views`` collects the views into ``build/handoff`` from each level's final database and writes
``MANIFEST.rst`` beside them, with the commit and the run that made each file. It never starts a flow stage.
``make signoff SIGNOFF_RUN=NAME`` collects the views as soon as both layouts are built, before either sign-off run
can record its figures in the checkout, and in that step the manifest refuses a tree that differs from its commit
or a run without a name. Release 1.3's manifest gives commit 1aeb358 with a clean working tree and names release-1.3
as the run of both layouts, from which every view comes.

.. list-table::
   :header-rows: 1

   * - Files
     - Contents
     - Corners and modes
   * - ``rach_top.gds``, ``rach_part.gds``
     - merged block GDS with the partitions in it, and the partition's own GDS
     - all
   * - ``rach_top.lef``
     - block abstract with pins, M9 supply straps and obstructions over the L
     - all
   * - ``rach_top_{ss,tt,ff}.lib``
     - block timing views, each written in a session of its own with the partitions as their timing views
     - SS, TT, FF
   * - ``rach_top_{func,shift}_{ss,tt,ff}.sdc``
     - block constraints in plain SDC, budgets resolved with each corner's mean arrival
     - both modes, each corner
   * - ``rach_top.v``, ``rach_top_hier.v``
     - top-level netlist, and the same with the partition's module in one file
     - all
   * - ``rach_top_{ss,tt,ff}.spef``
     - top-level parasitics, one extraction a session
     - SS, TT, FF
   * - ``rach_part.lef``, ``rach_part_{ss,tt,ff}.lib``, ``rach_part.v``, ``rach_part_{ss,tt,ff}.spef``
     - partition abstract, timing views, netlist and parasitics
     - SS, TT, FF
   * - ``rach_part_{func,shift}_{ss,tt,ff}.sdc``
     - partition constraints with its port budgets, in plain SDC
     - both modes, each corner
   * - ``htree.tcl``
     - the H-tree script as committed
     - all

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The kit's extraction rules hold one
model, so the three SPEF files of a level are the same extraction under three names. The SRAM cells in both GDS
files are empty, because the kit has no layout of ``fakeram_256x128``, and the SoC merges the memory's layout
itself.

Flat timing of the block at the SoC reads ``rach_top_hier.v`` with the top's parasitics and the partition's
parasitics under each of its four instances. The block's own views serve timing of the SoC around it.

Changes from release 1.1 to 1.2
-------------------------------

Release 1.2 is a functional change at the register port. Nothing else changes at the ports, in the port budgets or
in the reset lengths.

.. list-table::
   :header-rows: 1

   * - Change
     - Release 1.2
   * - new output pin
     - ``reg_irq``, level interrupt on ``reg_clk``, 2.2 ns output budget, on the west edge of the arm among the
       register port's pins
   * - new register
     - IRQ_ENABLE, bits [3:0], reset 0, one enable bit for each STATUS bit (address in the interface
       specification's register table)
   * - STATUS
     - unchanged, and its enabled bits now drive ``reg_irq``

The partitions keep their release 1.1 layout, and the top takes the change by an ECO on its release 1.1 layout.
The views of release 1.2 carry the new pin.

Changes from release 1.2 to 1.3
-------------------------------

Release 1.3 is the 1.6 GHz grade: one layout of both levels closed at 625 ps, which also serves the 1.47 GHz part.
The pins, the pin order and the outline are release 1.2's, so the SoC's floorplan does not move: ``make pins-1.2``
(the sign-off command's frozen group) found 0 changes in each on release 1.3's top against release 1.2's final top
DEF, rebuilt from commit 12112d4.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - ``clk`` period in the SoC's constraints
     - 680 ps
     - 625 ps, or 680 ps for the 1.47 GHz part
   * - bound on the ``rst_n`` and ``reg_rst_n`` paths inside
     - 680 ps
     - one ``clk`` period
   * - port budgets (ps)
     - streams 270, descriptors and results 340, registers 2,200 on ``reg_clk``
     - unchanged; the SoC keeps its 270 ps of a stream port, and the block has 625 - 20 - 270 = 335 ps
   * - scan ports in functional mode
     - 10 ps budget, setup and hold checked
     - hold checked; no setup check, since ``scan_en`` at 0 keeps every chain out of the logic
   * - ``reg_clk`` and the scan shift clock
     - 5 ns and 10 ns
     - unchanged

The layouts inside are new: both levels are built again at 625 ps by their regular flows, the top with the
interrupt's logic in it. Two changes in the RTL: the chains' combined add,
with the same six edges from a tail's output to the combined register, and the window writer, which takes the rest
of a window cut by one early ``tlast`` as that window's tail (interface specification, Sample streams). A source
that sends a window in two pieces therefore loses that window alone, where release 1.2 also shifted the antenna
by a window until the next ``rst_n``.

Sign-off results
----------------

In release-1.3 the sign-off command ran on each level under the release bars, and the project's flat timing ran
across both levels on the sign-off runs' netlists and parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (release-1.3)
     - Top (release-1.3)
   * - verdict
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF FAIL, 29 checks passed and the IR check failed, since the release bars excuse no
       pending row (see Open items)
   * - worst setup slack, SS
     - +6.8 ps
     - +10.2 ps
   * - worst hold slack, FF
     - +4.5 ps
     - +9.1 ps
   * - mean clock latency, SS
     - 288 ps
     - 381 ps
   * - clock skew
     - 30 ps
     - 17 ps
   * - port register skew, worst of both modes
     - 13.6 ps
     - 8.9 ps

.. list-table::
   :header-rows: 1

   * - Flat timing (release-1.3)
     - Worst slack
     - Corner
   * - setup
     - +7.3 ps
     - SS
   * - hold
     - +4.5 ps
     - FF
   * - cross-spine neighbour add, setup
     - +51.3 ps
     - SS
   * - cross-spine neighbour add, hold
     - +45.4 ps
     - FF

Flat timing passes in both modes at every corner.

Estimates
---------

The kit's SRAM has a typical view only, which every corner takes under a derate of 10%. The following rest on it and
are estimates:

* every timing figure on a path into or out of an SRAM, at both levels and in flat timing, and the arcs of the
  partition's and the block's Liberty views that such paths set
* the hold margin of about 50 ps that the SRAM asks on every input, taken at every corner
* the SRAMs' power, and so the block's power and every IR-drop figure above, which take 6 mW for each SRAM on top
  of its view's power

Open items
----------

The block is not signed off, because the top's IR check in the sign-off command stays open. Every other check of
both levels passes in release-1.3, and so does the flat IR check.

* The top's static IR drop as the sign-off command judges it reads 2.33% VDD and 3.06% VSS against the top's
  2% (release-1.3). The command puts each partition's whole power on the partition's pin nodes along its center
  line, while a partition draws its current over its whole area through its M5 straps. The row is therefore
  recorded as a limit of the command, and the flat IR check stands in for it (see Power). That check solves in the
  layout tool. OpenROAD's solver, which reads more, passed on the files of release 1.1 too (1.39% for the block and
  1.27% for the top's share on VSS, run signoff-4).

Under the release bars, which allow no open item, the partition gave SIGNOFF PASS and the top SIGNOFF FAIL on this
IR row alone (runs/release-1.3.rst), so the block is released with that one listed miss, as releases 1.0 to 1.2
were.
