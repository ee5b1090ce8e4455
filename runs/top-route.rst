Top clock tree and routing
==========================

The top was taken through its H-tree, its own clock trees, routing, ECO and GDS on the views of the first routed
partition (the partition run that signed off at -313 ps). Three sign-off timing runs
(``signoff run signoff/rach_top.toml --only timing``) decided the changes.

Run 1 failed on slew along the ``scan_en`` tree, on 69 ports without a port buffer and on one clock pin at 60.4 ps
at TT (limit 60). The ``scan_en`` net now gets a buffer tree, ``buffer_ports`` runs in placement and the SRAM
clock buffers were upsized. Run 2 failed on parasitics: each new SRAM clock buffer had the name of its own net,
which the parasitics file could not tell apart; the buffers were renamed. Run 3 is below.

.. list-table::
   :header-rows: 1

   * - Stage (run 3)
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold FF (ps)
     - Other
   * - clock tree
     - -51.6
     - -1,387
     - +5.6
     - 466 hold buffers
   * - global route
     - -2.3
     - -4.3
     - +10.7
     - no overflow
   * - route
     - -0.37
     - -0.55
     - +9.4
     - 0 router violations
   * - ECO and final
     - -0.37
     - -0.55
     - +10.7
     - 1,207 hold buffers (1.74% of cell area), 0 router violations

Sign-off timing of run 3 passed clocks, electrical, parasitics, sdc, constrained, exceptions and corners. Slack
failed in two ways::

    setup/func/SS   -0.08 ps  u_part_nw/nrg_out_data[128] to u_part_ne/nrg_in_data[128]
    min_period      -323 / -231 / -212 ps (SS, TT, FF) at u_part_*/clk, from the partition view

The first is a cross-spine neighbour-add path at zero slack: the top's share is one buffer and 40 um of spine,
about 27 ps, and removing the buffers made it 34 ps worse, so the margin must come from the partition's
clock-to-output (401 ps) and its ``nrg_in`` setup (231 ps). The second is the partition's own setup miss, which
the view carries and which no top change can mend.

Clock figures at SS: tap spread 5.0 ps (limit 15), taps at 99.5 to 104.5 ps, top registers at 282 to 301 ps with
19.8 ps skew, ``reg_clk`` tree of 89 sinks at about 137 ps with 4.9 ps skew, insertion delay at most 402 ps by the
view (limit 646). The static IR estimate of the flow (typical corner, default activity, top cells and SRAMs only,
fed at the bump points) is 2.96% on VDD and 4.21% on VSS against the top's 2% share; the worst spot is the CFAR
cluster at the arm's west edge. It is an estimate and was not checked by sign-off.

Not done in this run: DRC and LVS of the GDS, double width on the H-tree (the kit's M6 and M7 width table has no
double width, so the tree has double spacing only).

Rebuild on the second partition's views
---------------------------------------

Once the partition met setup at sign-off, the top was rebuilt on its new views and on the strengthened grid over
the arm's memories. Both rebuilds stopped at the route stage's guard, which starts detailed routing only when
setup by global-route estimates is within 20 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup by global-route estimates
     - Worst path
   * - top-route-4
     - -115.3 ps
     - ``u_reset_sync.stage2`` to the recovery check of ``u_result_queue.res_valid`` (about 270 um, through 8
       buffers)
   * - top-route-5
     - -116.8 ps
     - ``u_part_se`` to ``scan_out[9]`` in the functional mode; CFAR paths (chain sum into the statistics, the peak
       scan's group maximum) at -50 to -65 ps

In top-route-4 the spine's reset synchronizer, placed at mid-height in the spine, cleared the arm's port flops
with a release that missed recovery by 115 ps; the first top layout had met it by 40 ps only because its result
flop sat 70 um closer. The arm's port flops now take their clear from a synchronizer of their own, placed beside
the result port's flop (top-route-5), and the recovery path no longer shows among the misses.

top-route-5 is left open. The scan outputs' functional-mode paths run from each partition's last chain flop
across the spine and the arm to the west edge, which the first top layout met by 1 ps after its ECO; on the new
views they miss before any ECO. The CFAR paths missed by 2.3 ps at the same stage of the first layout and by
50 to 65 ps here, which points at the denser grid over the arm taking routing tracks there (the new M7 straps use
about a quarter of M7 over the memories). Neither has been diagnosed further.

Top on the third partition's views
==================================

The guard's misses at top-route-5 had one cause. The partition's functional budget for ``scan_out`` was a nominal
10 ps, so the partition's view gave 746 to 764 ps from its clock pin to ``scan_out`` (the chain's last flop could
sit anywhere), and the top's tree stage judged the target out of reach (RSZ-9960) and took back its whole setup
repair, the CFAR paths with it. With the spine ports' budgets on the scan ports (300 ps out, 180 ps in), the top
routed in the first attempt.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Router DRC
   * - top-route-6
     - scan port budgets in the partition; scan multiplexers for the 38 registers with an asynchronous clear;
       the register bridge's main-clock clear taken from the pin in test mode (RTL)
     - +16.8 after the ECO (flow); +14.6 at sign-off
     - +11.6 (flow); +11.0 at sign-off
     - 0
   * - top-route-7
     - slew repair with ``scan_mode`` free
     - +11.7 after the ECO (flow)
     - +10.7 (flow)
     - 0

A first build with the new budgets and the scan multiplexers, before the RTL change, read +20.0 ps setup and
+10.5 ps hold after routing; its whole run was stopped once the top's scan shift simulation had found the bridge's
clear (runs/signoff-2.rst).

The whole run on top-route-6 (runs/signoff-2.rst) read 8 slew misses of 376 ps on the reset multiplexers'
select. The functional constraints hold ``scan_mode`` low, so the flow's slew repair had left the INVx1 that drives
that select over 150 um to seven loads. The repair now frees ``scan_mode`` as it already freed ``scan_en``.

The top's whole flow from floorplan to GDS takes under five minutes at 8 threads, most of it in detailed routing.

Top on the grown partition
==========================

Top-route-8 (flow of commit 766fd0c) places the partitions of part-route-7 (173.016 x 165.24 um). The floorplan
script derives the block from them: a die of 394.848 x 514.080 um (202,983 um2, within the 203,000 um2 of the
limits), the arm from y = 360.72 um, the notch from x = 217.188 um and the spine from x = 177.336 to 217.512 um.
The body's channels are 10.8, 9.72 and 9.72 um from south to north.

The grid over the partitions changed too. The flat IR check (scripts/ir_flat.tcl) on the kept layouts of
signoff-2 read the top's share of the VSS drop at 2.45% under the west partitions' SRAM rows, where 17 mA went from
M7 down to M6 through 72 cuts, since M7 stood every 21.6 um. Trials with ideal layers showed the drop in the M8
spreading from the bumps and in the M6 and M7 funnel, not in the vias to M5 (2.37% with V5 to V7 ideal). M6 and M7
over each partition now take the SRAM grid's pitches of 2.7 and 4.32 um, and M8 runs every 6.4 um instead of
7.2 um. A trial of that grid on the kept layouts read 1.52% VSS and 1.24% VDD as the top's share.

.. list-table::
   :header-rows: 1

   * - Stage (top-route-8, flow)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Router DRC
     - Cell area (um2)
   * - clock tree
     - -8.7
     - +10.1
     - not run
     - 5,737
   * - global route, after repair
     - +15.0
     - +10.6
     - not run
     - 5,881
   * - detailed route
     - +17.2
     - +7.4
     - 0
     - 5,881
   * - ECO and final
     - +17.2
     - +10.7
     - 0
     - 5,891

Two earlier builds of this outline, with the old grid, served only as checks of the partition views on the way. On
the views of part-route-7's first and second ECO the top read +11.8 and +7.9 ps setup and +10.8 and +11.5 ps hold
after its own ECO, with no router violation.
