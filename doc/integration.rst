Pinfish-RACH integration notes
==============================

Pinfish-RACH is placed in the SoC as one hard block (``rach_top``) with four copies of its partition
(``rach_part``) inside. This note gives what chip integration needs to place it, connect it and time it. The
ports, their formats and the registers are in the Pinfish-RACH interface specification, and the design behind them
is in the Pinfish-RACH specification.

Figures name the run that made them. "top-route-7" and "part-route-6" are the layouts of the run table, "signoff-2"
the whole sign-off runs on them, "flat timing" the flat run across both levels with the sign-off runs' parasitics,
and "hand-off views" the views that ``make handoff-views`` wrote from top-route-7 and part-route-6.

Outline and notch
-----------------

The block is an L. The outline is 1.3 times as tall as it is wide, and the north-east corner (0.45 of the width,
0.3 of the height) belongs to the fronthaul receiver. The origin is the south-west corner of the bounding box.

The outline follows from the partition's size through the top's floorplan script, which stands two partitions and
the 40.176 um spine across the body with margins of 4.32 um and snaps the die to the site and row grid (the
Pinfish-RACH specification, section Floorplan). The partition is about to grow to 173.016 x 165.24 um. The figures
in the first column are derived from the floorplan scripts for that partition and must be confirmed by the next
run. The second column is the frozen outline as built in top-route-7.

.. list-table::
   :header-rows: 1

   * - Item
     - Next outline, derived (to be confirmed)
     - Frozen outline, top-route-7
   * - partition (each of four)
     - 173.016 x 165.240 um
     - 169.830 x 162.270 um
   * - bounding box
     - 394.848 x 514.080 um
     - 388.476 x 505.440 um
   * - notch, from its south-west corner to the box's north-east corner
     - 177.660 x 153.360 um from (217.188, 360.720)
     - 174.798 x 151.200 um from (213.678, 354.240)
   * - block area without the notch
     - 175,738 um2
     - 169,922 um2
   * - spine
     - x = 177.336 to 217.512 um, centre 197.424 um
     - x = 174.150 to 214.326 um, centre 194.238 um
   * - partition rows (south edges)
     - y = 10.80 and 185.76 um
     - y = 10.80 and 183.60 um

The notch starts 0.324 um west of the spine's east edge (0.648 um in top-route-7), so the spine's rows end at the
notch edge. Nothing of the block lies in the notch: no cell, no wire and no supply strap.

The block's LEF (``rach_top.lef``) has the bounding box as its SIZE, which is always a rectangle. Its
obstructions close M1 to M9 and the threshold-voltage layers over the L only, and leave the notch open on every
layer, so the receiver can be placed and routed there. The kit's technology LEF defines no OVERLAP layer, so the LEF
carries no outline polygon. A floorplanner that keeps macros apart by their SIZE must therefore be allowed to place
the receiver inside the block's bounding box, in the notch.

Pins
----

Every signal pin sits on the south edge at the spine or on the west edge of the arm, as in the interface
specification's port list. The south pins stand on M5 and M7 within about 40 um either side of the spine's centre,
where the streams enter their partitions. The west pins stand on M4, each group packed from the south end of its
window at four M4 tracks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Pitch
     - Place in top-route-7 (um)
     - Window for the next outline, derived (um)
   * - ``ant0_*``, ``ant1_*``, ``rst_n`` (263 pins)
     - south, M5
     - 0.288 um (every sixth track)
     - x = 155.2 to 233.2
     - the same offsets from the spine centre, x = 158.4 to 236.4
   * - ``ant2_*``, ``ant3_*``, ``clk`` (263 pins)
     - south, M7
     - 0.256 um (every fourth track)
     - x = 159.2 to 229.1
     - x = 162.4 to 232.3
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` (74 pins)
     - west, M4
     - 0.192 um
     - y = 358.8 to 372.8
     - y = 365.3 to 394.2
   * - ``res_*`` (130 pins)
     - west, M4
     - 0.192 um
     - y = 390.3 to 415.1
     - y = 397.3 to 444.5
   * - ``desc_*`` (66 pins)
     - west, M4
     - 0.192 um
     - y = 439.8 to 452.3
     - y = 447.5 to 470.4
   * - ``reg_*`` (81 pins)
     - west, M4
     - 0.192 um
     - y = 465.4 to 480.7
     - y = 473.4 to 508.4

Antennas 0 and 2 stand west of the spine's centre and antennas 1 and 3 east of it, so each stream reaches its
partition pair without crossing the others. ``clk`` stands on M7 at the spine's centre (x = 194.256 um in top-route-7)
and ``rst_n`` on M5 just east of it.

Power
-----

The block's supply pins are its M9 straps. Each is 2 um wide, with one VDD and one VSS strap in every 7.2 um (in
top-route-7 the VSS straps are centred at x = 4.68 + 7.2k um and the VDD straps at x = 7.88 + 7.2k um). They run
north to south over the body, and over the arm west of the notch up to the north edge. M8 carries straps of the same
width and pitch east to west beneath them. The SoC lands its grid on the M9 straps only, since M1 to M9 are closed
elsewhere in the LEF.

The grid was designed and checked for the SoC's bumps on a 50 um array for each net, VDD and VSS offset by 25 um
(the Pinfish-RACH specification, section Power), each bump on the nearest M9 strap of its net. The sign-off
configuration and the flow's IR estimate feed the block at those points. A coarser landing raises the drop.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - block power
     - 449.7 mW
     - signoff-2, top
   * - partition power, each of four
     - 95.3 mW
     - signoff-2, partition
   * - top cells and SRAMs at TT with default activity
     - 101 mW
     - flow estimate on top-route-7 (``make top-ir``)
   * - each SRAM, added to its own view's power
     - 6 mW
     - the specification's figure
   * - static IR drop, partition
     - 0.81% (share 1%)
     - signoff-2, partition
   * - static IR drop, top without the partitions' power
     - 1.40% VDD, 1.47% VSS (share 2%)
     - flow estimate on top-route-7 (``make top-ir``)

The limit is 3% per rail for both levels together. The top's sign-off check reads 8.44% and 8.55% because it puts
each partition's power on a few points of its pins, which is a limit of that check (see Open items).

Clocks
------

``clk`` (680 ps) enters on M7 at the south edge at the spine. A scripted H-tree (``htree.tcl`` of the hand-off
folder) takes it up the spine on M7 to a split midway between the two pairs' clock pins, out on two arms of equal
length, and over M6 stubs of equal length to the four partition clock pins, which face each other across the spine.
A fifth tap of the same length feeds the top's own tree for the spine and the arm. The tree's buffers are placed by
the script. Its wires have double spacing but the least width, because the kit's width table for M6 and M7 has no
double width.

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition taps (ps)
     - Top's tap (ps)
     - Tap spread (ps)
   * - SS
     - 106.4 to 108.4
     - 102.2
     - 6.8
   * - TT
     - not reported
     - not reported
     - 5.5
   * - FF
     - 74.1 to 76.6
     - 72.3
     - 4.9

The taps come from top-route-7's final clock report and the spread from the flat timing run (at most 15 ps).

The port budgets count from the mean clock arrival at the block's registers, so the SoC must balance the clock of
the registers that face the block's ports against that mean, measured from the block's ``clk`` pin. The block's
Liberty views give the earliest and latest clock tree paths as tables by the slew at ``clk``, for the SoC's tree
builder.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the top's registers (ps)
     - Early and late mean (ps)
     - Latest register over both levels (ps)
     - Skew over both levels (ps)
   * - SS
     - 329.9
     - 305.8 and 354.0
     - 374.7
     - 26.4
   * - TT
     - 259.7
     - 241.3 and 278.0
     - 296.2
     - 24.6
   * - FF
     - 223.0
     - 207.7 and 238.4
     - 255.6
     - 24.7

The means are those of the hand-off views. The latest register and the skew come from flat timing (limits 646 ps
and 120 ps), which also puts every port register within 7.8 ps of the mean at SS (limit 30 ps).

``reg_clk`` (5 ns, asynchronous to ``clk``) enters on M4 on the arm's west edge among the register pins and has a
small tree of its own for 89 registers in the arm, with a mean arrival of 162.0 ps at SS (hand-off views). It needs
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
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chain 35 ``reg_clk``)
     - 10 ps
     - 10 ps

Every output leaves a flip-flop, and every input is registered at the boundary except ``res_ready``, which drives
the load enable of the result output register. ``rst_n`` and ``reg_rst_n`` are asserted asynchronously. Their paths
inside are bounded to 680 ps for skew and have no hold check, so the SoC's route to them is free.

The block's constraints in the hand-off folder are plain SDC, with the budgets as numbers for each corner: an input
delay adds the late mean under ``-max`` and the early mean under ``-min``, and an output delay subtracts the early
mean under ``-max`` and the late mean under ``-min``. At SS in top-route-7 the stream inputs therefore read
623.97 ps and 305.78 ps against the ideal ``clk`` edge at the pin. The sign-off constraints name a register near the
mean instead, and on outputs the timer then credits the clock path that it shares with the launching register. The
plain constraints take no such credit, because the SoC's register shares no clock path inside the block, so they
read tighter on outputs (``ant1_tready`` at SS: +22.1 ps against +56.9 ps, hand-off views of top-route-7).

The register port is a four-phase handshake with one access at a time: ``reg_we``, ``reg_addr`` and ``reg_wdata``
are stable while ``reg_req`` is high, ``reg_ack`` rises when a write has landed or the read data is valid, and falls
after ``reg_req`` has fallen (the interface specification, section Register port). Its crossing to ``clk`` takes a
few cycles of each clock, and its latency is not specified.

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
returns the register port to idle, and leaves the register file and all traffic untouched. The specification's
Reset structure section lists this unit by unit.

While ``rst_n`` is asserted, ``antN_tready``, ``desc_ready`` and ``res_valid`` are low, and a source restarts its
stream at a window boundary after it. A register access that meets either reset has the outcome given in the
interface specification, section Register port: no request is taken while either domain is in reset, and a request
taken before ``rst_n`` alone completes once after it.

Scan
----

The block has 36 scan chains behind ``scan_in[35:0]`` and ``scan_out[35:0]``. In shift mode the tester holds
``scan_en`` and ``scan_mode`` at 1 and runs both clocks at 10 ns. ``scan_en`` is also the test enable of the clock
gates, and ``scan_mode`` takes both resets straight from their pins past the synchronizers. In function the SoC holds
both at 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Length (registers)
   * - 0 to 7
     - ``u_part_sw``
     - ``clk``
     - 1,644 or 1,645
   * - 8 to 15
     - ``u_part_se``
     - ``clk``
     - 1,644 or 1,645
   * - 16 to 23
     - ``u_part_nw``
     - ``clk``
     - 1,644 or 1,645
   * - 24 to 31
     - ``u_part_ne``
     - ``clk``
     - 1,644 or 1,645
   * - 32 to 34
     - top
     - ``clk``
     - 2,810
   * - 35
     - top
     - ``reg_clk``
     - 89

The lengths are those of the scan shift simulation (``make scan-part scan-top``, in the README's table of targets),
which shifts a pattern through every chain at both levels without error. The kit's scan flop has only an inverted
output, so a chain may invert its data, and the test patterns must follow each chain's polarity in the netlist. In
shift mode every scan port has 2 ns of the 10 ns cycle outside the block.

Views
-----

``make handoff-views`` collects the views into ``build/handoff`` from each level's final database and writes
``MANIFEST.rst`` beside them, with the commit and the run that made each file. It never starts a flow stage.

.. list-table::
   :header-rows: 1

   * - Files
     - Contents
     - Corners and modes
   * - ``rach_top.gds``, ``rach_part.gds``
     - merged block GDS with the partitions in it, and the partition's own GDS
     - all
   * - ``rach_top.lef``
     - block abstract: pins, M9 supply straps, obstructions over the L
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

The block is not signed off. These are open (the project's pending list and README):

* the partition's slew, 8 pins over the 320 ps limit at SS (worst 391 ps) on nets that the router detoured at the
  memory channel mouths (signoff-2)
* the top's static IR drop as the sign-off check reads it (8.44% VDD, 8.55% VSS), because the check puts each
  partition's power on a few pin nodes. The share of the top's grid in carrying the partitions' current is
  measured by no check
* the top's levels check, which waits for a partition run that passes
* the IR split of the targets, which reads the top's 8.55% from that check
* equivalence of the partition rests for 179 of its 40,217 compare points on random simulation, not a proof
* the outline above, which the next runs of both levels must confirm, and with it every pin place, tap latency and
  power figure of this note
