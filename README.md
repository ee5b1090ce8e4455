# Pinfish-RACH

Pinfish-RACH is the access-burst detector of the pooled baseband SoC. It searches every uplink timeslot of a
1,200-carrier pool for GSM and EC-GSM-IoT access bursts on four receive antennas, correlates each window with the
three synch sequences at 1,024 lags, sets a CFAR threshold from the noise and reports up to four bursts per window
with their timing advance to 1/16 symbol. It is built in ASAP7 at 1.47 GHz (680 ps) as four copies of a hardened
partition (`rach_part`, one antenna each) and a top level (`rach_top`) with the energy store, CFAR, queues,
register port and the clock H-tree.

![Routed top level: four partitions in mirrored pairs across the spine, the arm with four SRAMs, the notch at the north-east](doc/layout.png)

The picture is the routed top (`make doc/layout.png`).

**This design is not signed off.** Both levels have been routed to GDS and have had whole runs of the sign-off
command (`signoff`, the project's sign-off) on the frozen RTL. The partition gave SIGNOFF OPEN with 26 groups
passed and slew open on 8 pins; the top gave SIGNOFF OPEN with 27 groups passed, its IR drop open as a limit of
the command and its levels check open behind the partition. The open items stand in
[signoff/pending](signoff/pending) and are summarized below.

## Targets and results

Figures come from the runs named in the last column; their records are in [runs/](runs/README.rst). "Partition run"
and "top run" are the whole sign-off runs of runs/signoff-2.rst: the partition's layout of commit 44fdc3b's flow
(part-route-6) and the top's layout of commit 9036a6b's flow (top-route-7), both on the RTL frozen at commit 7ab07ee.
"Flat timing" is scripts/flat_timing.tcl on both levels' netlists with the sign-off runs' parasitics (runs/flat-timing.rst). Every figure that rests on
the SRAM, whose kit view is typical only (derated by 10%), is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Window time at six lag engines | at most 560 cycles | 533 cycles | bench `+test=workload`, both runs |
| Bench, twelve runs | all pass | all pass on RTL and, in the gate simulation, on both levels' netlists from random starts | partition run, top run |
| Mutants | the command's bars | partition 96.7% (control 90%), top 93.3% (control 95%) | partition run, top run |
| Coverage | 90% of lines and branches | partition 97.7% and 94.8%, top 99.4% and 98.5% | partition run, top run |
| Equivalence, final netlist against RTL | proved | passed at both levels, also in CI; 179 of the partition's 40,217 points by simulation | partition run, top run |
| Partition setup at SS, 5% OCV | slack at least 0 | +2.1 ps | partition run |
| Partition hold at FF | slack at least 0 | +5.0 ps | partition run |
| Top setup at SS | slack at least 0 | +16.4 ps (by the partitions' views) | top run |
| Top hold at FF | slack at least 0 | +10.4 ps | top run |
| Flat setup and hold across both levels | slack at least 0 | +7.8 ps at SS, +8.2 ps at FF, both modes, every corner | flat timing (sign-off parasitics) |
| Cross-spine neighbour add | slack at least 0 | +62.8 ps setup at SS, +57.8 ps hold at FF | flat timing |
| Slew at every pin | Liberty's 320 ps | partition: 8 pins over at SS (worst 391 ps); top: clean | partition run, top run |
| Insertion delay over both levels | at most 646 ps | 374.7 ps at SS | flat timing |
| Skew over both levels | at most 120 ps | 26.4 ps at SS | flat timing |
| Tap-to-tap spread | at most 15 ps | 6.8 ps at SS | flat timing |
| Port registers from the mean arrival | within 30 ps | 7.8 ps at SS | flat timing |
| Static IR drop, partition | 1% (share of 3%) | 0.81% | partition run |
| Static IR drop, top | 2% (share of 3%) | 8.44% VDD, 8.55% VSS where the check puts each partition's power at its centre (a limit of the command); 1.40% and 1.47% without the partitions' power | top run; make top-ir |
| DRC | no class beyond a stock block's | clean at both levels (partition 58 of 289 windows, top 398 of 1,989) | partition run, top run |
| LVS | clean | clean at both levels | partition run, top run |
| Router DRC | none | 0 at both levels | partition run, top run |
| Partition utilization | 62% | 64.4% | partition run, make targets |
| Channels between partitions | at most 12 um | 8.4 to 10.8 um | make targets |
| Hold buffers | under 7% of cell area | partition 1.7%, top 3.2%, block 1.9% | make targets |
| SLVT share | at most 32% of cells | partition 11.7%, top 11.1%, block 11.6% | make targets |
| Scan | 36 chains, every register | 36 chains, 8 of 1,644 or 1,645 per partition, 2,810 x 3 and 89 at the top, 592 bits each shifted without error | make scan-part scan-top |
| Partition cells (plan 68,000) | 1.5 times 136,000 | 55,403 synthesized, 65,657 placed | partition run |
| Top cells (plan 30,000) | 1.5 times 60,000 | 30,236 synthesized, 37,721 placed | top run |

## What is closed and what is open

Closed: the specification, interface and review table (doc/); the reference model and its generated cases; the
RTL of both levels, frozen at commit 7ab07ee with the outline in the specification (section RTL freeze); the bench
with twelve runs, mutants and coverage; constraints for both modes at both levels; both levels placed, routed
with no router DRC violation and streamed to GDS; partition views per corner, each in a session of its own; the
scripted H-tree; 36 scan chains that hold every register, with a shift simulation through all of them; flat timing
across both levels in both modes at every corner; equivalence, the scan shift simulations, the floorplan check,
the four-state check and the route gate in CI, with both levels built through detailed routing. A clean clone of
commit bf2370d passed CI (`.ci/run`, which calls `make ci`) in 32 minutes with an empty HOME.

Open (each in signoff/pending with its figure):

- partition slew: 8 pins over 320 ps at SS (worst 391 ps) on nets that the router detoured at the memory channel
  mouths; an ECO that buffered them made a setup miss and did not close its second route (runs/part-route.rst);
- the top's static IR drop: the check puts each partition's whole power on a few pin nodes at its centre line and
  reads 8.4% and 8.6% there (a 'tool:' row). The partition's own drop is 0.81% and the top's without the
  partitions' power is estimated at 1.4% and 1.5%, but the top grid's share in carrying the partitions' current is
  measured by no check;
- the top's levels check, which needs a partition run that passes;
- the IR split of `make targets`, which reads the top's 8.55% from that check.

Known weaknesses are listed in doc/design_review.rst, tb/README.rst and the run records. Equivalence of the
partition rests for 179 of its 40,217 compare points on 20,000 random cycles rather than a proof. The H-tree's
wires have double spacing but not double width, since the kit's M6 and M7 width table has no such entry.

## Use

```
make                 # hand-off views: the partition to GDS, LEF, Liberty per corner, netlist, SPEF and SDC, then the top
make ci              # the test command: what CI runs
make signoff         # every level to GDS, both sign-off runs and the own checks (outside CI)
make flat-timing     # both levels flat, both modes, every corner (FLAT_SOURCE=signoff reads the sign-off runs' files)
make targets         # the targets that the sign-off command does not measure
make scan-part scan-top eq-part eq-top   # scan shift simulations and equivalence on the newest netlists
```

The project needs the installed tools listed in tools/README.rst, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, Verilator, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off.
`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/, sim/ | RTL, one module per file, and the simulation model of the memory macro |
| tb/ | the block testbench, the scan shift bench and the X check |
| model/, tests/cases/ | reference model, case generator and generated cases |
| constraints/ | SDC by level and mode, and the derivation of the partition's port budgets |
| flow/, Makefile | layout scripts by level and stage |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/, designs/ | sign-off configurations, locked limits, open items and design descriptions |
| scripts/, tests/ | own checks (floorplan and scan targets, flat timing, targets, route gate, netlist scripts) and their planted-fault tests |
| doc/ | specification, interface, review table |
| runs/ | run table, run records and the recorded sign-off figures |
