Partition routing
=================

The first routed partition placed at +9 ps but routed at -344 ps and signed off at -313 ps setup at SS.
Every net between an SRAM pin and the logic near the spine edge left its escape channel at the north
mouth and detoured, which the placement estimates did not see. The RTL then registered every SRAM pin
beside its SRAM. These runs take that RTL (55,407 cells and 13,154 registers from synthesis) through
routing and judge each change at global route first, with a trial route that accepts overflow and times
the unrepaired design on its global routes.

Routing layers are M2 to M5. M3 and M5 run north, M2 and M4 east, and M2 also carries the rails, so M4
is the only clean horizontal layer. The SRAMs block M1 to M4.

Flow as it stood
----------------

With the new RTL and the committed scripts, the partition placed at 0 ps and left the clock tree stage at
+2.2 ps setup and -13 ps hold. The trial global route timed -1,343 ps and overflowed by 8,197 tracks,
with the tightest place (141%) at the north-east corner of the row. Most overflow lay in the 2.16 um die
margin under the row between x = 96 and 113 um, which the router took as the only way from the channels
east past the last SRAM. The worst paths ran from the read-word registers to the staging feed
(1,238 ps of wire) and from the writer to the memory data registers (routes 3 to 130 times their
distance), because the placer had put the read words up to 98 um from their SRAM.

Fixes, in the order they were judged
------------------------------------

- A corridor of 4.32 um (16 rows) between the core's south edge and the row, with a placement blockage
  and no taps, so that wires can pass under the row. The row stays within the floorplan check's 5 um of
  the edge.
- The SRAM input registers, their inverters and the read-word registers are put beside their SRAM and
  held there through global placement. Placed level with their pins (run 2), the read words sat at the
  foot of the channels and their nets overfilled the corridor on the way east (141% at x = 105 um), and
  the route stopped on overflow. Packed into the top of each channel in pin order (run 3), the channel
  nets run north inside the channel and the placer pulls the staging and the writer to the mouths. The
  SRAM side of each register had 366 to 376 ps of slack after the tree, so the pin nets can run the
  length of the channel.
- Global-route reserves of 0.25 on M2, 0.2 on M3 and M5 and 0.1 on M4, since the channel nets turn onto
  M4 at the mouths, and a route that accepts the overflow that is left against the reserve (every such
  gcell edge still had free tracks). With 0.25 on every layer the route stopped on overflow.
- Each SRAM clock pin hangs on a buffer of its own fed from the net ahead of the nearest register leaf,
  as before. After the tree its clock came 15 ps after its registers at FF and 36 ps after them at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ps)
     - After tree, setup / hold (ps)
     - Trial global route WNS (ps)
     - Overflow (tracks)
   * - part-route-1
     - scripts as committed
     - 0
     - +2.2 / -13.0
     - -1,343
     - 8,197
   * - part-route-2
     - corridor, registers level with their pins
     - -89.8
     - -33.1 / +1.7
     - -681
     - 7,511
   * - part-route-3
     - registers at the channel mouths
     - -24.3
     - -41.1 / +3.5
     - -409
     - 2,557
   * - part-route-3
     - same, reserves 0.25, 0.2, 0.1, 0.2
     - -24.3
     - -41.1 / +3.5
     - -279
     - 516

Routing and ECO
---------------

Run 3 routed with 709 tracks of overflow against the reserve. Repair on the global routes took it from
-103 ps to -1.5 ps, and after hold padding and a new global route the stage read -76.9 ps. Detailed
routing closed with no violations in five minutes. On extracted wires the routed block read -20.6 ps
setup (TNS -116 ps) at SS, +5.9 ps hold at FF and 37 pins over the 320 ps slew limit. The worst paths
were inside the lag engines, from the tree adders to the pair adders.

The ECO then buffered the one port left without a buffer (``scan_en``, which ``buffer_ports`` passes
over because the functional mode holds it), repaired slew with 32 buffers and swapped thresholds, which
alone took setup to -0.005 ps. Three ways of rerouting the changed nets failed at the channel mouths:

- Hold padded to 10 ps took 300 buffers and left the incremental route 55 violations, all "more nets
  than tracks" at the top corners of the SRAMs beside the channels.
- Padding only ends under 5 ps took 44 buffers and still left 49.
- Two further rounds that took up every net named by a violation left 37 and then 25 (ten minutes).

Taking up every signal wire and routing the block again on the kept global routes closed clean in five
minutes, but the new wires left setup at -71.8 ps (TNS -1,229 ps) and 68 slew misses, mostly on the
writer's data nets into the channel mouths. A route with a quarter of each slew limit kept in hand during
repair on global routes made things worse (-137.7 ps and 41 slew misses after routing) and was dropped.
The final stage now swaps thresholds once more on the ECO's own extraction, which keeps every wire.

Final run
---------

The committed scripts were run once more from the floorplan (``make part-final part-abstract``, 11
minutes on 8 threads) and gave the same figures up to the ECO. The final threshold swap took setup from
-71.8 ps to -15.5 ps with 12 cells.

.. list-table::
   :header-rows: 1

   * - Stage (run 3)
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Router violations
     - Slew misses
     - Cell area (um2)
   * - placement (estimate)
     - -24.3
     - -63
     - not timed
     - not run
     - not kept
     - 10,722 with taps
   * - clock tree (estimate)
     - -41.1
     - -2,525
     - +3.5
     - not run
     - 0
     - 10,936
   * - global route, after repair
     - -76.9
     - -1,569
     - +7.7
     - not run
     - not kept
     - 11,160
   * - detailed route (extracted)
     - -20.6
     - -116
     - +5.9
     - 0
     - 37
     - 11,160
   * - ECO, whole reroute (extracted)
     - -71.8
     - -1,229
     - +7.9
     - 0
     - 68
     - 11,165
   * - final (extracted)
     - -15.5
     - -41
     - +7.9
     - 0
     - 67
     - 11,165

The worst final paths run from ``u_writer.hold_valid`` to the memory data registers of SRAMs 0 and 1
(-15.5 and -12.1 ps), then one staging to engine path (-2.9 ps). The 67 slew misses (up to 564 ps against
320) are on the writer's data nets and other long nets that the whole reroute made longer after the
ECO's slew repair had run. SLVT cells are 14.3% of 65,833. Hold buffers take 2.2% of the cell area.
The core holds 63% at placement and 65% after routing (cells, taps and SRAMs, by the flow's area report).

Sign-off (``signoff run ... --only timing,layout``, once, on this final layout) reported:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 43 pins over; worst _065907_/Y 0.5464 ns (at most 0.32), _101568_/C2 0.5166 ns
           fail slew/func/TT: 18 pins over; ...   fail slew/func/FF: 15 pins over; ...
           (the same three in the shift mode)
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   figures: ... cell_area_um2=11166 wire_length_um=5.8783e+05 power_mw=96.197 period_ns=0.68
            setup_slack_ns=0.002202 hold_slack_ns=0.006057 timed_endpoints=54052
   SIGNOFF FAIL rach_part (not signed off): 13 passed; failed: electrical; ...

Setup at SS is met by 2.2 ps and hold at FF by 6.1 ps in both modes (the SRAM paths rest on its typical
view, so they are estimates). Against the previous sign-off (-313 ps setup, 1,921 failing endpoints,
hold +4.5 ps, 139 pins over the slew limit, 198 ports without a buffer), the electrical group no longer
reports a port without a buffer (its six failing items are all slew), and 43 pins remain over the slew
limit at SS. Sign-off also read 64.6% utilization, 0.67% static IR drop, 243 ps clock latency, 43 ps
clock skew, 29 ps port skew and 36 ps clock slew. The groups outside timing and layout (function,
equivalence, DRC, LVS and the rest) were not run on this layout.

Open points
-----------

- 43 pins at SS (18 at TT, 15 at FF) stay over the 320 ps slew limit, so the electrical group fails. They
  sit on the writer's data nets into the channel mouths and on other long nets, and were made by the
  whole reroute after the ECO's slew repair. A repair after that reroute needs another route that closes
  at the mouths, which the incremental router did not manage here. Wider channels or mouths, or the
  memory data registers spread further north, are the next things to try.
- Setup at SS meets by 2.2 ps and hold at FF by 6.1 ps at sign-off; the flow's own extracted report reads
  -15.5 ps setup on the same layout. Both rest on the SRAM's typical view.

- The channel mouths are the tightest places of the block: the route closes there only when it starts
  from nothing, so every ECO reroutes the whole block.
- The writer's data select (``u_writer.hold_valid``) fans out to 128 data bits whose nets reach both
  channels, and these are the worst setup paths after a reroute.
- Hold is padded to 10 ps before the ECO and to 5 ps in it. Flat timing has read hold inside a block 4 to
  6 ps worse than the block alone.

Third routed partition
======================

The sign-off of the second layout left 43 slew misses, dead nets under the scan output names, and a scan output
budget of 10 ps that let the partition spend the whole cycle between a chain's last register and ``scan_out``;
the top's tree stage then missed by up to 212 ps on those paths and gave up its setup repair. These runs (flow of
commits 5189e5d to 44fdc3b, partition RTL of commit 362e1bb) take the partition through the whole flow again.

Changes, in the order they were judged
--------------------------------------

- ``scan_out`` gets the 300 ps output budget and ``scan_in`` the 180 ps input budget of the other spine ports in the
  functional mode (constraint budgets note).
- The scan stitching removes the tie cell and the buffers behind it that held a scan output low.
- Slew is repaired on global routes with a fifth of the limit in hand, and again after the hold buffers.
- The band of 6.48 um above the SRAM row, where every SRAM net turns east out of its channel, keeps at most half
  its area for cells during global placement. Before it, the global route had 592 gcell edges over their adjusted
  capacity (up to 26 wires on 21 tracks at the mouths) and the detailed router detoured about 300 nets by more
  than 50 um; a net of 29 um came out 115 um long.
- The ECO swaps thresholds only. Its whole reroute had moved wires everywhere: on the third layout the worst setup
  slack went from +1.7 ps after routing to -93 ps after the ECO (flow extraction) and the slew misses from 29 to
  48, on the staging block's select nets that the repair had not touched.

Results (flow extraction, SS setup and FF hold)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route setup (ps)
     - Route setup (ps)
     - Final setup (ps)
     - Final hold (ps)
     - Slew misses after ECO
     - Router DRC
   * - part-route-4
     - budgets, stitching, slew margin
     - -107
     - -63
     - -48.8
     - +5.4
     - 56
     - 0
   * - part-route-5
     - mouth band
     - -15.8
     - +1.7
     - -44.3 (whole reroute in the ECO)
     - +3.1
     - 46
     - 0
   * - part-route-6
     - ECO of threshold swaps only
     - -15.8
     - +1.7
     - +1.7
     - +4.3
     - 16
     - 0

Runs that did not serve
-----------------------

- An ECO that routed again only the 300 nets that a slew repair with a 20% margin had touched swung between 12
  and 43 router violations at the channel mouths for ten passes and was stopped.
- An ECO round that buffered the 16 nets still over the slew limit after the threshold swaps routed clean and left
  2 pins over the limit, but one of the new buffers drove a detoured wire and made a -55.6 ps setup path
  (``read_word[152]`` to ``u_staging.samples[5528]``). A second round for those 2 nets did not converge (13 to 27
  violations after seven passes) and was stopped. The committed ECO is part-route-6's.

- A slew margin of 40% in place of 20% on global routes (from part-route-6's tree stage) left as many pins over
  the limit after the last global-route repair (28) and took setup on global routes from -15.8 to -51.0 ps. The
  misses are not short of margin: they come back with each reroute at the mouths. The trial was stopped before
  detailed routing.

Part-route-6 was signed off as run signoff-2 (runs/signoff-2.rst).

Seventh routed partition
========================

Part-route-6 left 8 slew pins at SS, a setup margin of +2.1 ps, and an ECO that could route only by taking up every
wire. All three came from the SRAM channel mouths: the nets that leave a channel need more tracks there than there
are, and each of the writer's 128 data nets ran from one register to both channels. Part-route-7 (flow of commit
47e002b) changes that cause and the ECO behind it.

Changes
-------

- The window writer keeps its data registers and its hold select once for each bank, so each copy feeds only the
  memory registers of its own channel (RTL change after the freeze, specification section RTL freeze).
- The partition grows to the outline at which the routed block reads 62% (die 173.016 x 165.24 um), and the added
  width widens both escape channels from 20 to 21.6 um. The memory registers still fill 8.8 um from each pin edge,
  so 4 um in the middle of each channel carry its wires north.
- The ECO repairs slew with a tenth of the limit in hand, with ``scan_en`` free of its case analysis. The
  functional constraints hold ``scan_en`` low, so the timer had left the scan enable's buffer tree out of every
  repair, while sign-off checks it: an INVx1 of that tree drove eleven loads at 339 ps (12 of the 13 pins that a
  first sign-off of this layout found over the limit).
- The ECO's incremental route goes on from its own wires. The nets that a marker names after a router call lose
  their wires and are routed again, up to three more times.

Mouth nets and congestion
-------------------------

``scripts/mouth_nets.tcl`` measures every signal net with a pin in a channel or in the 6.48 um band above it on the
final DEF. ``scripts/congestion_map.py`` draws the global route's congestion markers before repair for both
layouts (doc/part_congestion.png). The routed partition is in doc/part_layout.png.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-route-6
     - part-route-7
   * - nets at the mouths
     - 2,915
     - 3,147
   * - routed over half-perimeter length
     - 1.186
     - 1.093
   * - nets longer than their half-perimeter by over 50 um
     - 101
     - 30
   * - gcell edges over the adjusted capacity, before repair on global routes
     - 592
     - 514
   * - the same after repair
     - 176
     - 548
   * - congestion markers at the mouths before repair
     - 123
     - 65

The routes at the mouths are shorter, but the repair on global routes now leaves more edges over their reserve,
mostly at the west corner of the east channel's mouth and over SRAM 2. The stream inputs now reach two copies of
the input register, one at each mouth, and their repeaters stand in the mouth band. Every such edge still has free
tracks, and the detailed router closed without a violation.

Results
-------

Flow extraction, SS setup and FF hold. The sign-off row is ``signoff run --only electrical,slack,corners,parasitics``
on the final layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew pins over 320 ps
     - Router violations
   * - placement
     - -6.7
     - not timed
     - not kept
     - not run
   * - clock tree
     - -39.8
     - -4.3
     - 0
     - not run
   * - global route, after repair
     - -62.7
     - -1.4
     - not kept
     - not run
   * - detailed route
     - -3.2
     - -2.4
     - 8
     - 0
   * - ECO
     - -12.9
     - +3.5
     - 0
     - 0 (4 markers on 6 nets after the first call, 0 after one more)
   * - final (threshold swaps)
     - +2.8
     - +3.5
     - 0
     - 0
   * - sign-off
     - +2.4
     - +6.3
     - 0 at SS, TT and FF in both modes
     - 0

Runs that did not serve
-----------------------

- The first ECO of this layout (threshold swaps, then hold buffers) ended its incremental route with one short on
  M3 at the west edge of the east channel's mouth, and the extraction stopped on it. The marker rounds above
  followed.
- The next ECO repaired slew with a tenth in hand and left the flow no slew miss, but the partition's first
  sign-off of it still found 13 pins over the limit at SS (worst 339 ps), 12 of them on the scan enable's tree,
  which the functional constraints hide from the flow's repair. The ECO now frees ``scan_en`` for that repair.
