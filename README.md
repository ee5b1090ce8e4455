# Pinfish-RACH

Pinfish-RACH is the access-burst detector of the pooled baseband SoC. It searches every uplink timeslot of a
carrier pool for GSM and EC-GSM-IoT access bursts on four receive antennas, correlates each window with the three
synch sequences at 1,024 lags, sets a CFAR threshold from the noise and reports up to four bursts per window with
their timing advance to 1/16 symbol. It is built in ASAP7 as four copies of a hardened partition (`rach_part`, one
antenna each) and a top level (`rach_top`) with the energy store, CFAR, queues, register port and the clock H-tree.
Releases 1.0 to 1.2 run at 1.47 GHz (680 ps) for a 1,200-carrier pool. Release 1.3 is the 1.6 GHz grade (625 ps)
for the 1,600-carrier pool, and also serves the 1.47 GHz part.

![Routed top level: four partitions in mirrored pairs across the spine, the arm with four SRAMs, the notch at the north-east](doc/layout.png)

The picture is the top routed at 625 ps in run signoff-9, a clean `make signoff` of commit b7d215c, drawn as
`make doc/layout.png` draws it; the routed partition of the same run is doc/part_layout.png. Release 1.3's run
rebuilt both layouts as the same DEF files.

**This design is not signed off.** The latest release is 1.3 (commit 1aeb358), the 1.6 GHz grade with release
1.2's pins and the window writer's tail rule (interface specification, Sample streams). Its release run,
release-1.3 (a clean checkout, `make signoff SIGNOFF_RUN=release-1.3 SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`, 1 h
31 min), gave SIGNOFF PASS at the partition (29 groups) and SIGNOFF FAIL at the top on the command's IR group alone
(29 groups passed), which puts each partition's whole power at the partition's center (a 'tool:' row in
[signoff/pending](signoff/pending)). The project's flat IR check, which draws each partition's current over its own
grid, stands in and passes, and every own check of `make signoff` passed, flat timing across both levels among
them. Releases 1.0 to 1.2 were released with the same one miss. The record is
[runs/release-1.3.rst](runs/release-1.3.rst); the work is in [runs/grade-625.rst](runs/grade-625.rst),
[runs/signoff-8.rst](runs/signoff-8.rst) and the specification (section Timing at 625 ps).

| Release | Commit | What changed | Partition | Top |
|---|---|---|---|---|
| 1.0 | c9126b9 | first hand-off ([runs/release-1.0.rst](runs/release-1.0.rst)) | SIGNOFF PASS | SIGNOFF FAIL on ir alone ('tool:' row) |
| 1.1 | a580145 | clock gates for power: partition 98.3 to 77.4 mW, block 461.6 to 366.2 mW ([runs/release-1.1.rst](runs/release-1.1.rst)) | SIGNOFF PASS | SIGNOFF FAIL on ir alone ('tool:' row) |
| 1.2 | 12112d4 | IRQ_ENABLE and `reg_irq` by a functional ECO on release 1.1's routed top ([runs/release-1.2.rst](runs/release-1.2.rst)) | SIGNOFF PASS | SIGNOFF FAIL on ir and record at the release commit, whose record held release 1.1's figures; on ir alone with the record renewed by commit 3cfe9f1 ('tool:' row) |
| 1.3 | 1aeb358 | the 1.6 GHz grade at 625 ps, same pins; the window writer's tail rule ([runs/release-1.3.rst](runs/release-1.3.rst), [runs/grade-625.rst](runs/grade-625.rst), [runs/signoff-8.rst](runs/signoff-8.rst)) | SIGNOFF PASS | SIGNOFF FAIL on ir alone ('tool:' row) |

Release 1.0 is rebuilt from its own commit: `git checkout c9126b9`, then `make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8` from an empty build/ (that commit's `make signoff` takes no run name), then `signoff run
signoff/NAME.toml --release -j 8` at each level into a folder of its own. Release 1.1 is rebuilt the same way from
commit a580145 with `make signoff SIGNOFF_RUN=NAME SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`, and release 1.2 from
commit 12112d4 with `make signoff SIGNOFF_RUN=NAME SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`, whose two sign-off runs
then apply the release bars. Release 1.2's build needs the repository's history, since it takes release 1.1's
sources from commit a580145. Release 1.3 is rebuilt from commit 1aeb358 with `make signoff SIGNOFF_RUN=NAME
SIGNOFF_ARGS=--release SIGNOFF_JOBS=8` from an empty build/ (about 1.5 hours); it builds both levels by their
regular flows and needs no earlier commit.

## Targets and results

Figures come from run release-1.3 ([runs/release-1.3.rst](runs/release-1.3.rst)): a clean clone of commit 1aeb358
with an empty build/, `make signoff SIGNOFF_RUN=release-1.3 SIGNOFF_ARGS=--release SIGNOFF_JOBS=8` (1 h 31 min),
both levels built at 625 ps by the committed scripts. It rebuilt the layouts of run signoff-9 (commit b7d215c,
[runs/signoff-8.rst](runs/signoff-8.rst)) as the same files and read the same figures. Commits after 1aeb358 change
documents, run records and tests (the skid bench, the sign-off target's test and its default run name), not the
RTL, the constraints or the layout scripts. Run signoff-fa676a74984f, a plain `make signoff` of commit fa676a7
from a clean clone (no run name given; [runs/signoff-fa676a74984f.rst](runs/signoff-fa676a74984f.rst)), rebuilt
both levels and read the same figures: partition SIGNOFF PASS, top SIGNOFF OPEN on the IR row alone. "Partition run" and "top run" are the whole sign-off runs, "flat
timing" is `make flat-timing` on both levels' netlists with the sign-off runs' parasitics, and "flat IR" is `make
ir-flat`. Every figure that rests on the SRAM, whose kit view is typical only (derated by 10%), is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 625 ps at SS, 0.63 V, 100 C, 5% OCV | 625 ps in both levels' constraints | partition run, top run |
| Window time at six lag engines | at most 560 cycles | 533 cycles, 1,731 carriers at 1.6 GHz (1,648 at the limit) | bench `+test=workload`, both runs |
| Bench, twelve runs at 625 ps | all pass | all pass on RTL and, in the gate simulation, on both levels' netlists from random starts | partition run, top run |
| Register, interrupt and reset runs at 680 ps | all pass | 9 of 9 | make bench-680 |
| Skid case at the top's ports (an early `tlast` in the stream slices' skid registers) | passes, and fails on the slice that loses its skid register's `tlast` | passes; that slice fails at result beat 9 (window 3), where all twelve runs of the block bench pass it | run signoff-fa676a74984f, `make signoff` of commit fa676a7 ([record](runs/signoff-fa676a74984f.rst)) |
| Mutants | the command's bars | partition 100% (control 90%), top 96.7% (control 95%) | partition run, top run |
| Coverage | 90% of lines and branches | partition 97.8% and 95.0%, top 99.4% and 98.6% | partition run, top run |
| Equivalence, final netlist against RTL | proved | proved at both levels by `make eq-part eq-top` (certificate checked), the top's planted fault rejected in 37 s; the command's equiv group passes at both levels | make signoff, partition run, top run |
| Partition setup at SS | slack at least 0 | +6.8 ps (the flow's own final timing reads -0.09 ps on the same neighbour add end, a project row in signoff/pending for CI's route gate) | partition run |
| Partition hold at FF | slack at least 0 | +4.5 ps, both modes | partition run |
| Top setup at SS | slack at least 0 | +10.2 ps (by the partitions' views) | top run |
| Top hold at FF | slack at least 0 | +9.1 ps | top run |
| Flat setup and hold across both levels | slack at least 0 | +7.3 ps at SS, +4.5 ps at FF, both modes, every corner | flat timing |
| Cross-spine neighbour add | slack at least 0 | +51.3 ps setup at SS, +45.4 ps hold at FF | flat timing |
| Slew, capacitance, fanout | Liberty's limits | clean at SS, TT and FF in both modes at both levels | partition run, top run |
| Insertion delay over both levels | at most 646 ps | 429.5 ps at SS, registers and SRAM clock pins | flat timing |
| Skew over both levels | at most 120 ps | 32.2 ps at SS, registers and SRAM clock pins | flat timing |
| Tap-to-tap spread | at most 15 ps | 8.7 ps at SS | flat timing |
| Port registers from the mean arrival | within 30 ps | 7.8 ps at SS (12.6 ps at FF) | flat timing |
| `reg_irq` and register port budgets | 2.2 ns on `reg_clk` | `reg_clk` paths +2,235.2 ps setup at SS, +19.2 ps hold at FF | top run, flat timing |
| Static IR drop, block | 3% per rail | 1.31% VDD, 1.39% VSS | flat IR |
| Static IR drop, partition's share | 1% | 0.65% VDD, 0.74% VSS (0.69% in the partition's own run) | flat IR, partition run |
| Static IR drop, top's share | 2% | 1.03% VDD, 1.16% VSS; the command reads 2.33% and 3.06% at the partitions' centers (open, a limit of the command) | flat IR, top run |
| DRC | no class beyond a stock block's | clean at both levels | partition run, top run |
| LVS | clean | clean at both levels | partition run, top run |
| Router DRC | none | 0 at both levels | partition run, top run |
| Pins, pin order and outline | release 1.2's | 0 changes in each on release 1.3's top against release 1.2's final top DEF, rebuilt from commit 12112d4 | make pins-1.2 |
| Partition die | at most 28,600 um2 | 173.016 x 165.24 um, 28,589 um2 | partition run |
| Block die | at most 203,000 um2 | 394.848 x 514.080 um, 202,983 um2 | top run |
| Partition utilization | 62% | 62.0% | partition run, make targets |
| Channels between partitions | at most 12 um | 9.72 to 10.8 um | make targets |
| Hold buffers | under 7% of cell area | partition 1.75%, top 4.07%, block 2.02% | make targets |
| SLVT share | at most 32% of cells | partition 19.8%, top 9.3%, block 18.5% | make targets |
| Scan | 36 chains, every register | 36 chains, 8 of 1,678 or 1,679 per partition, 2,781, 2,782, 2,782 and 91 at the top, 592 bits each shifted without error | make scan-part scan-top |
| Partition cells (plan 68,000) | 1.5 times 136,000 | 56,282 synthesized, 66,706 placed | partition run |
| Top cells (plan 30,000) | 1.5 times 60,000 | 28,422 synthesized, 37,739 placed | top run |
| Power on the workload at 625 ps, typical corner | partition at most 88.5 mW, block at most 415 mW | partition 81.6 mW, block 385.7 mW (release 1.2 at 680 ps: 77.4 and 366.2 mW) | partition run, top run |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table (doc/); the reference model and its
generated cases; the RTL of both levels, frozen at commit 7ab07ee with the outline in the specification (section RTL
freeze), three changes after it and, for the 1.6 GHz grade, the split of the chains' combined add and the window
writer's tail rule; the bench with twelve runs, mutants and coverage, whose tlast run now also takes the tail case;
constraints for both modes at both levels, with every figure that stands for one `clk` period written from it; both
levels placed, routed with no router DRC violation and streamed to GDS by their regular flows; partition views per
corner, each in a session of its own; the scripted H-tree; 36 scan chains that hold every register, with a shift
simulation through all of them; flat timing across both levels in both modes at every corner; the flat IR check of
the assembled block; the hand-off folder with its manifest (`make handoff`); equivalence, the scan shift
simulations, the floorplan check, the four-state check, the route gate (worst slack over every path group, each
figure excused only by a row of its own check and corner), the scan ports' structure, the skid bench, the sign-off
target's own logic and the planted-fault tests in CI, with both levels built through detailed routing. For the
grade: the partition signed off at 625 ps, the table of failing ends by unit (`make timing-units`), the register,
interrupt and reset runs of the locked bench at 680 ps (`make bench-680`), the power dump at the designs' clock, and
the top's pins, pin order and outline shown equal to release 1.2's on release 1.3's top (`make pins-1.2`); and
release 1.3 itself, made by a release run on a clean checkout (run release-1.3).

Open (in signoff/pending):

- the top's static IR drop as the command judges it, where the command puts each partition's whole power at its
  center. The flat IR check stands in. The row is a limit of the command ('tool:'), so the block is not signed off.
  Runs signoff-9, release-1.3 and signoff-fa676a74984f (a plain `make signoff` of commit fa676a7) tried it again
  and read the same figures.
- the partition flow's own final setup at SS, -0.09 ps on the neighbour add (a project row, `route-rach_part-setup-SS`,
  which CI's route gate reads), where the command reads the same layout at +6.8 ps. Every cell on the path is SLVT.

Met but thin: the top's setup at sign-off (+10.2 ps) and the flat setup (+7.3 ps), which rest on 194 threshold swaps
of the top's final stage on the stream paths up the spine (runs/signoff-8.rst), and the flat hold (+4.5 ps, inside
the partition). Each run at 625 ps is a single draw of placement, and a change to the partition's netlist or
constraints draws a new one (runs/grade-625.rst, runs/signoff-8.rst). The power dump runs at 626 ps, because the
simulator's 1 ps step takes a half period of 313 ps. CI on clean clones with an empty HOME took 26 minutes on
commit b7d215c, 35 minutes on commit 6d5bcc3 and 22 minutes on commit 928fbab (an empty environment as well), against
its 30-minute aim; most of it is the command's mutants and the partition's ECO.

The top's own equivalence run (`make eq-top`) starts from both resets, held for 8 ticks, because the search of the
equivalence tool from any power-up did not give the same answer on the same inputs. Its planted fault (`make
eq-top-bad`) inverts the XOR2 that compares the register bridge's answer and request toggles, which the first
register access after reset exercises.

Known weaknesses are listed in doc/design_review.rst, tb/README.rst and the run records. The flat IR check runs in
the layout tool by default; OpenROAD's solver reads more on the same files and passes too (runs/signoff-4.rst). The
H-tree's wires have double spacing but not double width, since the kit's M6 and M7 width table has no such entry.
The hand-off SDC resolves the port budgets from a mean clock arrival and reads a little tighter than the sign-off
form.

## Use

```
make                 # both levels to GDS and the hand-off folder build/handoff with its MANIFEST.rst
make ci              # the test command: what CI runs
make signoff         # every level to GDS, the hand-off folder, both sign-off runs, the own checks; the run is
                     # named signoff-COMMIT unless SIGNOFF_RUN names it (SIGNOFF_RUN=signoff-10)
make timing-units LEVEL=rach_part STAGE=3_place   # failing setup ends of a stage database by unit and kind
make bench-680       # the locked bench's register, interrupt and reset runs again at 680 ps
make bench-skid bench-skid-bad   # the skid case at the top's ports, and the slice fault that it must catch
make pins-1.2 RELEASE_1_2_DEF=...   # the top's pins, pin order and outline against release 1.2's final DEF
make flat-timing     # both levels flat, both modes, every corner (FLAT_SOURCE=signoff reads the sign-off runs' files)
make targets         # the targets that the sign-off command does not measure
make ir-flat         # static IR drop of the assembled block, split between the levels
make scan-part scan-top scan-ports eq-part eq-top eq-top-bad   # scan shift, scan ports, equivalence
```

The project needs the installed tools listed in tools/README.rst, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, Verilator, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off.
`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/, sim/ | RTL, one module per file, and the simulation model of the memory macro |
| tb/ | the block testbench, the skid bench, the scan shift bench and the X check |
| model/, tests/cases/ | reference model, case generator and generated cases |
| constraints/ | SDC by level and mode, and the derivation of the partition's port budgets |
| flow/, Makefile | layout scripts by level and stage |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/, designs/ | sign-off configurations, locked limits, open items and design descriptions |
| scripts/, tests/ | own checks (floorplan and scan targets, flat timing, targets, route gate, netlist scripts) and their planted-fault tests |
| doc/ | specification, interface, integration notes, review table, layout pictures |
| runs/ | run table, run records and the recorded sign-off figures |
