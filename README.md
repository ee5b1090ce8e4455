# Pinfish-RACH

Pinfish-RACH is the access-burst detector of the pooled baseband SoC. It searches every uplink timeslot of a
1,200-carrier pool for GSM and EC-GSM-IoT access bursts on four receive antennas, correlates each window with the
three synch sequences at 1,024 lags, sets a CFAR threshold from the noise and reports up to four bursts per window
with their timing advance to 1/16 symbol. It is built in ASAP7 at 1.47 GHz (680 ps) as four copies of a hardened
partition (`rach_part`, one antenna each) and a top level (`rach_top`) with the energy store, CFAR, queues,
register port and the clock H-tree.

![Routed top level: four partitions in mirrored pairs across the spine, the arm with four SRAMs, the notch at the north-east](doc/layout.png)

The picture is release 1.2's routed top (its DEF is byte for byte run signoff-6's), drawn as `make doc/layout.png`
draws it; the routed partition, which is release 1.1's, is doc/part_layout.png.

**This design is not signed off.** Release 1.2 is commit 12112d4, with the same one listed miss as releases 1.0 and
1.1 ([runs/release-1.2.rst](runs/release-1.2.rst)): under the release bars the partition gave SIGNOFF PASS and the top
SIGNOFF FAIL on its IR group alone, which the command judges by putting each partition's whole power at the
partition's center (a 'tool:' row in [signoff/pending](signoff/pending)). The project's flat IR check, which draws
each partition's current over its own grid, stands in and passes.

Release 1.2 adds a level interrupt for bad windows: the register IRQ_ENABLE (0x04C) and the output `reg_irq` on
`reg_clk`, high while an enabled STATUS bit is set (doc/interface.rst, section Interrupt). It is a late change made
as a functional ECO on release 1.1's routed top. The partition and the rest of the top's layout are release 1.1's:
`make` rebuilds release 1.1's top from the release commit's own sources, which git archive takes from this
repository's history into build/base (its final DEF is byte for byte release 1.1's), and the stage
`flow/rach_top/irq_eco.tcl` adds the 45 cells of `flow/rach_top/irq_edits.tcl` by name, with every base cell
locked, and routes only the new and touched nets. The command's frozen group judges the ECO against release 1.1's
final DEF with only the seven new registers (new clock sinks) and the pin `reg_irq` excepted: cells_added 45,
cells_moved 0, cells_resized 0, nets_rerouted 88 ([runs/irq-eco.rst](runs/irq-eco.rst)).

Release 1.1 was the power recovery: clock gates in front of the twenty SRAMs, on the memories' write-data and
read-word registers and on the sign registers cut the partition's power on the bench's workload from 98.3 mW to
77.4 mW and the block's from 461.6 mW to 366.2 mW at the typical corner, against targets of 88.5 and 415 mW
([runs/power.rst](runs/power.rst), the specification's section Power).

| Release | Commit | What changed | Partition | Top |
|---|---|---|---|---|
| 1.0 | c9126b9 | first hand-off ([runs/release-1.0.rst](runs/release-1.0.rst)) | SIGNOFF PASS | SIGNOFF FAIL on ir alone ('tool:' row) |
| 1.1 | a580145 | clock gates for power: partition 98.3 to 77.4 mW, block 461.6 to 366.2 mW ([runs/release-1.1.rst](runs/release-1.1.rst)) | SIGNOFF PASS | SIGNOFF FAIL on ir alone ('tool:' row) |
| 1.2 | 12112d4 | IRQ_ENABLE and `reg_irq` by a functional ECO on release 1.1's routed top ([runs/release-1.2.rst](runs/release-1.2.rst)) | SIGNOFF PASS | SIGNOFF FAIL on ir alone ('tool:' row) |

Release 1.0 is rebuilt from its own commit: `git checkout c9126b9`, then `make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8` from an empty build/ (that commit's `make signoff` takes no run name), then `signoff run
signoff/NAME.toml --release -j 8` at each level into a folder of its own. Release 1.1 is rebuilt the same way from
commit a580145 with `make signoff SIGNOFF_RUN=NAME SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`, and release 1.2 from
commit 12112d4 with `make signoff SIGNOFF_RUN=NAME SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`, whose two sign-off runs
then apply the release bars. At that commit runs/signoff.csv still holds release 1.1's figures, so the top's run
also fails its record group on the four new timing exceptions; commit 3cfe9f1 renews the record. Release 1.2's build
needs the repository's history, since it takes release 1.1's sources from commit a580145 (CI fetches the full history
where its clone is shallow).

## Targets and results

Figures come from run signoff-6 ([runs/release-1.2.rst](runs/release-1.2.rst)), release 1.2's build: both levels
built by the committed scripts of commit 12112d4 from an empty build/, the partition and the base top as release
1.1's with the interrupt's ECO on the top. The RTL was frozen at commit 7ab07ee, with three changes after the freeze
(commits c2c08a1, b469196 and b89f096). "Partition run" and "top run" are the whole sign-off runs, here under the
release bars, "flat timing" is `make flat-timing` on both levels' netlists with the sign-off runs' parasitics, and
"flat IR" is `make ir-flat`. Every figure that rests on the SRAM, whose kit view is typical only (derated by 10%), is
an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Window time at six lag engines | at most 560 cycles | 533 cycles | bench `+test=workload`, both runs |
| Bench, twelve runs | all pass | all pass on RTL and, in the gate simulation, on both levels' netlists from random starts | partition run, top run |
| Mutants | the command's bars | partition 100% (control 90%), top 96.7% (control 95%) | partition run, top run |
| Coverage | 90% of lines and branches | partition 97.8% and 95.0%, top 99.4% and 98.6% | partition run, top run |
| Equivalence, final netlist against RTL | proved | proved at both levels by `make eq-part eq-top` (proof checked), the top's ECO netlist against the present RTL; the command's equiv group proves the ECO netlist against the present RTL's synthesis | partition run, top run, make signoff |
| Partition setup at SS, 5% OCV | slack at least 0 | +9.1 ps | partition run |
| Partition hold at FF | slack at least 0 | +1.6 ps | partition run |
| Top setup at SS | slack at least 0 | +9.5 ps (by the partitions' views) | top run |
| Top hold at FF | slack at least 0 | +9.6 ps | top run |
| Flat setup and hold across both levels | slack at least 0 | +8.9 ps at SS, +9.6 ps at FF, both modes, every corner | flat timing |
| Cross-spine neighbour add | slack at least 0 | +45.6 ps setup at SS, +70.0 ps hold at FF | flat timing |
| Slew, capacitance, fanout | Liberty's limits | clean at SS, TT and FF in both modes at both levels | partition run, top run |
| Insertion delay over both levels | at most 646 ps | 414.7 ps at SS, registers and SRAM clock pins | flat timing |
| Skew over both levels | at most 120 ps | 26.5 ps at SS, registers and SRAM clock pins | flat timing |
| Tap-to-tap spread | at most 15 ps | 7.1 ps at SS | flat timing |
| Port registers from the mean arrival | within 30 ps | 12.5 ps at SS | flat timing |
| Static IR drop, block | 3% per rail | 1.08% VDD, 1.22% VSS | flat IR |
| Static IR drop, partition's share | 1% | 0.56% VDD, 0.59% VSS (0.48% in the partition's own run) | flat IR, partition run |
| Static IR drop, top's share | 2% | 1.02% VDD, 1.14% VSS; the command reads 2.20% and 2.90% at the partitions' centers (open, a limit of the command) | flat IR, top run |
| DRC | no class beyond a stock block's | clean at both levels (partition 62 of 306 windows, top 416 of 2,080) | partition run, top run |
| LVS | clean | clean at both levels | partition run, top run |
| Router DRC | none | 0 at both levels | partition run, top run |
| ECO on release 1.1's top (frozen group) | only the ECO's cells, pin and new sinks change | placement, clock tree, pins, pin order and outline kept; cells_added 45, cells_moved 0, cells_resized 0, nets_rerouted 88 | top run |
| `reg_irq` port budget | 2.2 ns output delay on `reg_clk` | met: `reg_clk` paths +2,307.9 ps setup at SS, +18.0 ps hold at FF | top run, flat timing |
| Partition die | at most 28,600 um2 | 173.016 x 165.24 um, 28,589 um2 | partition run |
| Block die | at most 203,000 um2 | 394.848 x 514.080 um, 202,983 um2 | top run |
| Partition utilization | 62% | 61.9% | partition run, make targets |
| Channels between partitions | at most 12 um | 9.72 to 10.8 um | make targets |
| Hold buffers | under 7% of cell area | partition 1.9%, top 3.6%, block 2.1% | make targets |
| SLVT share | at most 32% of cells | partition 14.8%, top 11.5%, block 14.4% | make targets |
| Scan | 36 chains, every register | 36 chains, 8 of 1,677 per partition, 2,810, 2,815, 2,810 and 91 at the top, 592 bits each shifted without error | make scan-part scan-top |
| Partition cells (plan 68,000) | 1.5 times 136,000 | 57,309 synthesized, 66,689 placed | partition run |
| Top cells (plan 30,000) | 1.5 times 60,000 | 29,974 synthesized from the present RTL, 37,901 placed (release 1.1's 37,856 and the ECO's 45) | top run |
| Power on the workload, typical corner (release 1.1 target) | partition at most 88.5 mW, block at most 415 mW | partition 77.4 mW (98.3 in release 1.0), block 366.2 mW (461.6 in release 1.0) | partition run, top run |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table (doc/); the reference model and its
generated cases; the RTL of both levels, frozen at commit 7ab07ee with the outline in the specification (section RTL
freeze) and three changes after it; the bench with twelve runs, including a check of when each search or skip starts,
mutants and coverage; constraints for both modes at both levels; both levels placed, routed with no router DRC
violation and streamed to GDS; the partition signed off (SIGNOFF PASS); partition views per corner, each in a
session of its own; the scripted H-tree; 36 scan chains that hold every register, with a shift simulation through
all of them; flat timing across both levels in both modes at every corner; the flat IR check of the assembled
block; the hand-off folder with its manifest (`make handoff`); equivalence, the scan shift simulations, the
floorplan check, the four-state check, the route gate and the planted-fault tests in CI, with both levels built
through detailed routing. Since release 1.0: the fixed planted-fault test of the flat IR check, a hand-off manifest
written before the sign-off runs with the run named, flat timing's skew and insertion over the twenty SRAM clock
pins, the power table by unit and kind (`make power-units`), the clock gates of release 1.1 and the final stage's
resizing of slew drivers. Since release 1.1: the interrupt (IRQ_ENABLE and `reg_irq`) in the specification, the
interface, the integration notes, the RTL and constraints, the bench's checks of it in the existing runs (the
bench's diff against release 1.1 only adds lines), the rebuild of release 1.1's top from its commit and the
ECO on it, judged by the command's frozen group with a planted fault, and the top's equivalence planted fault
that the run from the resets rejects, in CI on both release 1.1's and the present netlist.

Open (in signoff/pending):

- the top's static IR drop as the command judges it: 2.20% and 2.90% at the partitions' centers (release 1.2),
  where the command puts each partition's whole power. The flat IR check reads 1.02% and 1.14% for the top's share
  and 1.08% and 1.22% for the block. The row is a limit of the command ('tool:'), so the block is not signed off.

Met but thin: the partition's hold slack is +1.6 ps at FF since release 1.1 (release 1.0: +6.3 ps). Its worst path
runs from the port `nrg_in_data[51]` into the neighbour add, whose capture register sits on the ungated clock late
in the tree that was rebuilt around the clock gates' sinks (runs/signoff-4.rst); flat timing, which times the
partitions inside the top, reads +9.6 ps. Not met: CI takes about 46 minutes, above its 30-minute aim, most of
it the partition's ECO.

The top's own equivalence run (`make eq-top`) starts from both resets, held for 8 ticks, since commit 8beaa01,
because the search of the equivalence tool from any power-up did not give the same answer on the same inputs.
Started from the resets, the run sees only what the reset state reaches within its search, so the top's planted
fault (`make eq-top-bad`, also part of `make checks-bad`) inverts the XOR2 that compares the register bridge's
answer and request toggles, which the first register access after reset exercises. It is rejected in about 30 s
on release 1.1's top and in 30 to 40 s on release 1.2's (reg_ack differs 35 frames after the reset starts). The
earlier fault, the netlist's first XOR2, sat in the result formatter's timing advance, which no beat carries before
a whole window is searched; its run ended without an answer after 651 s. CI runs both targets on release 1.1's
rebuilt base and on the present netlist.

Known weaknesses are listed in doc/design_review.rst, tb/README.rst and the run records. The flat IR check runs in
the layout tool by default. OpenROAD's solver reads more on the same files (release 1.1: VSS top share 1.27% against
1.14%, block 1.39% against 1.22%) and passes too (runs/signoff-4.rst). The H-tree's wires
have double spacing but not double width, since the kit's M6 and M7 width table has no such entry. The hand-off
SDC resolves the port budgets from a mean clock arrival and reads a little tighter than the sign-off form.

## Use

```
make                 # both levels to GDS and the hand-off folder build/handoff with its MANIFEST.rst
make ci              # the test command: what CI runs
make signoff SIGNOFF_RUN=signoff-7   # every level to GDS, the hand-off folder, both sign-off runs, the own checks
make top-base        # release 1.1's top, rebuilt from its commit under build/base (make top-final adds the ECO)
make flat-timing     # both levels flat, both modes, every corner (FLAT_SOURCE=signoff reads the sign-off runs' files)
make targets         # the targets that the sign-off command does not measure
make ir-flat         # static IR drop of the assembled block, split between the levels
make scan-part scan-top eq-part eq-top eq-top-bad   # scan shift simulations, equivalence and its planted fault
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
| doc/ | specification, interface, integration notes, review table, layout pictures |
| runs/ | run table, run records and the recorded sign-off figures |
