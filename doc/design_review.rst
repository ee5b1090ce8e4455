Design review
=============

The architecture plan was reviewed before any design work by reviewers who had no part in it and who read only the
requirements and the plan. They worked concrete cases through it and reported the faults they could show. The plan
was then fixed. A second review of the settled interfaces found five more cases (rows A to E), and a review of the
layouts of the first whole sign-off runs found four more (rows F to I). The trial layouts of the clock gates added
for power showed two more (rows J and K). The plan of the interrupt added in release 1.2 by a functional ECO was
reviewed in the same way and gave five serious cases (rows R1 to R5). The plan of the 1.6 GHz grade (release 1.3)
gave five more, four of them serious (rows S1 to S5). The specification and the interface specification carry every
fix below.

The last column names the testbench run (``+test=NAME``), the reference model self-check (``model/test_model.py``)
or the layout run that covers the case. Pass or fail of each run is recorded with the runs, not here.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Taps were signed by the differentially encoded bits, but derotation already removes the encoding. An ideal
       TS0 burst at its own lag correlates to 5 instead of 41 (TS1 to 3, TS2 to 7), 15 to 23 dB lost.
     - serious
     - Tap i has sign 1 - 2b(i) of the sequence bits as listed in the standard.
     - ``+test=bursts`` with TS0, TS1 and TS2 bursts modulated per the standard, peak at the known lag with gain 41.
       Model self-checks.
   * - 2
     - Head and tail started together, so each add in the tail met the head's output register one cycle late and
       summed lanes that carry different lags.
     - serious
     - The tails get ``search_start`` one cycle after the heads.
     - ``+test=energy``, its first case (a burst on antenna 0 only, then on antenna 2 only). RTL assertion that both
       inputs of every neighbour add carry the same lag.
   * - 3
     - A misplaced ``tlast`` on one antenna dropped a window there. From then on that antenna's banks held a later
       window than the others and every search mixed windows under the wrong descriptor.
     - serious
     - A window ends at ``tlast`` or beat 320, is bad unless both coincide and keeps its bank turn. After a missing
       ``tlast`` the writer drops beats to the next ``tlast``. After an early ``tlast`` on beat k, a piece whose
       ``tlast`` falls on its beat 318 - k is the rest of that window and takes no turn, so a single misplaced
       ``tlast`` costs its own window alone. The top skips a bad window, uses its descriptor and returns an error
       beat.
     - ``+test=tlast`` (early and missing ``tlast`` on antenna 1, then on all four, ten good windows after each,
       tags checked against the model, and the ``tail`` case: ``tlast`` on beats 150 and 319 of window 2 on antenna
       0, windows 3 to 7 checked against the model). Model self-checks.
   * - 4
     - With ``rst_n`` alone the ``clk`` half of the register bridge cleared while the ``reg_clk`` half kept its
       toggles. A spurious ``reg_ack`` rose, the last write repeated after the release and a write made during the
       reset was acknowledged and lost.
     - serious
     - Both halves of the crossing are held in reset while either reset is asserted, and no request is taken until
       the ``clk`` domain has left reset as seen in ``reg_clk``. The port is four-phase, so a request held high never
       starts an access twice. Row E refines this for ``rst_n`` alone.
     - ``+test=reset_main``, ``+test=reset_reg`` and ``+test=reset_both`` (each reset alone and both at the minimum
       length, writes during the reset and in the first cycle after, each landing once with one ``reg_ack``).
       ``+test=regs +reg_period_ns=2``.
   * - 5
     - With ``res_ready`` registered, a beat shown in cycle 0 with ``res_ready`` high in cycles 0 and 1 was shown
       again in cycle 1.
     - serious
     - ``res_ready`` drives the output register's load enable directly, within the 340 ps left after its input
       delay.
     - ``+test=traffic`` with random ``res_ready`` and a scoreboard that counts each beat once.
   * - 6
     - A 41-bit sequence spans two registers, so a search could start between the two writes with half an old
       sequence.
     - serious
     - Software writes a shadow set and a commit bit, and the shadow set is copied at the next search start.
     - ``+test=seqcommit``, a commit between two writes in mid-traffic, every window matching the old set or the
       new one.
   * - 7
     - A burst of amplitude 32,767 on all four antennas gave (41 x 32,767)^2 >> 10 = 1.76e9 per antenna and 7.05e9
       combined, beyond 32 bits. Three lags saturated, so the peak was lost or reported three times and the parabola
       divided by zero.
     - serious
     - The energy is shifted by 11, so a pair fits 32 bits, and the top adds the chains to 33 bits before the code.
     - ``+test=energy``, its second case (amplitude 32,767 and I = Q = -32,768), one peak at the right timing
       advance. Model self-checks.
   * - 8
     - The far edge of a 178 x 169 um partition is 169 um long and the SRAM is 84 um tall in every allowed
       orientation. It blocks M1 to M4, which a partition limited to M5 cannot cross, and a second column would face
       the back of the first.
     - serious
     - One row of four SRAMs along a horizontal edge at the corner away from the spine, two mirrored pairs facing
       20 um escape channels, about 115 x 88 um, with the outline derived around it.
     - Partition floorplan runs with global route, macro legality and M2 to M5 overflow at the pin edges, and the
       routed partition (runs part-place and part-route).
   * - 9
     - A strongest lag at 3 put the CFAR exclusion at lags -5 to 11, so the divisor was wrong and reads fell into
       the previous sequence or into unwritten entries.
     - minor
     - The 17 excluded lags start at max(0, min(L - 8, 1,007)). The rules for a peak at lag 0 or 1,023 are stated.
     - ``+test=bursts`` with peaks at lags 0, 3, 1,020 and 1,023 of each sequence. Model self-checks.
   * - 10
     - The kit's SRAM model ORs a write into the old word and reads X when not enabled, so a bank's second window
       would read wrong data in simulation.
     - minor
     - The project's own overwrite model of the macro sits behind the wrapper.
     - ``+test=traffic`` and ``+test=workload`` pass many windows through each bank in RTL, and in the sign-off
       command's gate simulation on both levels' netlists (run signoff-2).
   * - 11
     - The cross-spine budget assumed SLVT. In RVT at SS clock to output is 101 to 122 ps, not 60, and a 5% data
       derate adds more.
     - minor
     - The budget is taken in RVT with the data derate and still closes, as the specification's cross-spine
       budget shows.
     - Flat timing of the routed block through ``nrg_in_data`` of both pairs at every corner (run flat-timing).
   * - not taken
     - The port budgets were said to lose the full partition insertion delay of about 350 ps, more than the 340 ps
       output budget.
     - none
     - No fault. Port budgets count from the mean clock arrival at the port registers, so the insertion delay
       cancels. What remains is that port registers sit within 30 ps of that mean, which is now stated.
     - Port register arrivals against the mean in flat timing at every corner (run flat-timing), and the port
       budgets in the sign-off command's timing at both levels (run signoff-2).
   * - A
     - A window without its ``tlast`` followed by a good window of 320 beats. The writer dropped the second window
       to its ``tlast`` without a bank turn, so that antenna fell a window behind the others.
     - serious
     - In drop mode every 320 dropped beats use one bank turn as a bad window. A lost ``tlast`` followed by a short
       window still loses that window's turn. It is left as a stated limit, because the writer cannot tell a short
       window from the tail of an overlong one and the case needs two faults in a row.
     - ``+test=tlast`` (a missing ``tlast`` followed by a 320-beat window, on antenna 1 and then on all four, and the
       ``drop`` case: a ``tlast`` on the 320th dropped beat and dropped turns that wait for a busy bank).
       Model self-checks.
   * - B
     - A sequence commit at the search start of window n+1 changed ``seq_coef`` while the engines still took signs
       for the last lags of window n, so those lags were correlated with the new set.
     - serious
     - Each partition loads ``seq_coef`` into its own sign register at a fixed cycle of the fill, after the previous
       search's last correlation has taken its signs.
     - ``+test=seqcommit``, which commits while window 4, with a burst at lag 1,020, still drains, and checks that
       window 4 matches the old set exactly and window 5 the new one. RTL assertion on the sign load cycle.
   * - C
     - A bad window was skipped, but the partitions had no input that freed its bank without a search. The bank
       stayed full and the streams stalled for good.
     - serious
     - A new partition input, ``bank_release``, frees the bank given by ``search_bank`` at once.
     - ``+test=tlast``, whose ten good windows after each fault reuse both banks.
   * - D
     - A burst midway between two lags gave two equal stored codes. With a strict comparison on both sides neither
       lag was a peak and the burst was lost.
     - serious
     - A peak is strictly above its left neighbour and at least equal to its right one. Among the four strongest,
       equal codes are ordered by scan order (sequence, then lag).
     - ``+test=bursts`` with a burst midway between two samples. Model self-checks.
   * - E
     - ``rst_n`` alone while ``reg_ack`` was high reset the port with both halves of the crossing. ``reg_req`` was
       still high, so the access was taken again after the reset.
     - serious
     - The port's four-phase state in ``reg_clk`` is kept over ``rst_n`` alone. ``reg_ack`` stays high until
       ``reg_req`` falls, and a request taken and not yet answered is sent again once the ``clk`` domain has left
       reset, so it completes once.
     - ``+test=reset_main`` (``rst_n`` in each phase of a transfer) and ``+test=reset_both``.
   * - F
     - Each of the writer's 128 data nets ran from one register to the memory registers of both escape channels.
       At the channel mouths the nets needed more tracks than there were (26 wires on 21 tracks), the router
       detoured about 300 of them, and the routed partition kept 8 slew pins over 320 ps, a setup margin of 2 ps
       and an ECO that routed only by taking up every wire (runs part-route-6 and signoff-2).
     - serious
     - The writer keeps its data registers and hold select once for each bank, the channels are 21.6 um wide
       within the outline at which the partition reads 62%, and the ECO routes again the nets that a marker names.
     - Run part-route-7 (30 nets detoured by over 50 um at the mouths against 101, no slew miss) and the partition
       run of signoff-3.
   * - G
     - The sign-off command's IR check puts a hardened partition's whole power on its pin nodes at its center line.
       The top read 8.4% there, and no check measured the top grid's share of carrying the partitions' current.
     - serious
     - The flat IR check draws each partition's current over its own grid from its own run's cell powers. It read
       the top's share at 2.45% on VSS under the west SRAM rows, so M6 and M7 over the partitions take the SRAM
       grid's pitches and M8 runs every 6.4 um.
     - ``make ir-flat`` in run signoff-3, and ``tests/ir_flat_bad.sh`` (via stacks removed over one partition).
   * - H
     - The functional constraints hold ``scan_en`` low, so the timer left the scan enable's buffer tree out of
       every slew repair. Sign-off checks it, and an INVx1 of the tree drove eleven loads at 339 ps.
     - minor
     - The partition's ECO repairs slew with ``scan_en`` free of its case analysis, as the top's repairs do.
     - Run part-route-7 and the partition run of signoff-3 (electrical group at SS, TT and FF in both modes).
   * - I
     - The bench checked results but not when a search or a skip starts, so a start rule that counted an empty
       result queue as two beats, and held back a skip that followed a skip, survived as a mutant.
     - minor
     - The bench compares each start, seen through ``desc_ready``, with the start rule's schedule.
     - ``+test=tlast`` (the mutant starts a window 313 cycles late), and the mutants check of the top run of
       signoff-3.
   * - J
     - A clock gate in front of each SRAM, hung after the tree beside the branch of the nearest register leaf as
       the SRAM clock pins had been, put all four of the top's gates on one branch. The macros were clocked about
       100 ps after the top's registers, and the top missed setup by 62 ps at global route.
     - serious
     - Every clock gate, the SRAM gates included, is a sink of its level's register tree, and the tree builder
       places it so that the registers or the macro behind it meet the tree's latency.
     - The trial layouts of the clock gate change (SRAM pins at 275 to 282 ps against registers at 268 to 288 ps in
       the partition at SS), and flat timing's skew and insertion, which count the twenty SRAM clock pins.
   * - K
     - The ECO's reroute can lengthen a repair buffer's net through the channel mouths after every repair has
       run: with the clock gates, two nets of 32 fF from BUFx2 repair buffers read 371 and 362 ps against 320 ps,
       and after the final stage had swapped their drivers to SLVT one still read 322 ps. Repairing slew again
       with buffers on the routed block slowed a read-word path by 47 ps, and repairing inside the ECO's marker
       rounds brought new nets near the limit in every round.
     - serious
     - The final stage swaps the drivers of nets within a tenth of the limit to SLVT and gives a buffer or
       inverter that is SLVT already the smallest size of at least twice its drive. Only those cells move, with
       every other cell locked, and only their nets are routed again.
     - Trial power-7 and the partition run of signoff-4 (three drivers resized, electrical group at SS, TT and FF
       in both modes).
   * - R1
     - With the interrupt in the RTL, constraints and bench, the top's stages would be rebuilt from the new RTL, so
       no release 1.1 layout would be left to change. A compare check of the project's own would duplicate the
       sign-off command's frozen group.
     - serious
     - The base is rebuilt from the release commit's sources, taken from the repository's history, and the RTL
       holds the design as it now is. The command's frozen group, whose start is the base's final DEF, judges
       the ECO.
     - The frozen group of the top run with its planted fault (one base cell moved by ten sites fails
       frozen:placement); ``make signoff`` and CI rebuild base and ECO from a clean clone.
   * - R2
     - The existing timing ECO stage trims the H-tree's delay chain again and repairs the whole top, so base
       cells and wires would move.
     - serious
     - The interrupt's stage sizes and buffers only its own cells, with every base cell locked. It never runs
       a repair of the whole top and never touches the H-tree.
     - The frozen group passes with only the seven new registers (new clock sinks) and the pin excepted:
       cells_moved 0 and cells_resized 0.
   * - R3
     - A path from ``clk`` into a new synchronizer outside the bridge is timed as synchronous, since the 680 ps
       and 5,000 ps edges come within 40 ps of each other, and is not a listed crossing. A combinational OR of
       STATUS and IRQ_ENABLE could glitch into it when one bit clears as another sets.
     - serious
     - The level is registered in ``clk``. The first stage gets the bridge's maximum delay of one ``clk``
       period without clock latency and no hold check, and a crossing row lists it.
     - The crossings, timing and exceptions groups of the top run in both modes; flat timing.
   * - R4
     - The kit's scan flops have no asynchronous clear, so converting the synchronizer's stages would lose it.
       Stitching the ``clk`` flops as ``reg_clk`` flops would mix clocks in a chain that the shift bench cannot
       see.
     - serious
     - Both stages keep their clear behind kept scan multiplexers. Every new register joins a chain of its own
       clock (the first stage ahead of the second inside chain 35), so no chain ends on a first stage.
     - The floorplan script's scan items on the ECO's layout (``make ci-floorplan``) and ``make scan-top``
       through all 36 chains.
   * - R5
     - The bench already had twelve runs, the command's maximum, and may not look inside the block, so "a bad
       close sets the bit" cannot be observed.
     - serious
     - The checks go into the existing runs, and the rise is stated from the port event that closes a window
       bad, as a window of ``reg_clk`` edges.
     - The ``reg_irq`` monitor in every run, with each reset alone and both together while the interrupt is high
       (``+test=reset_main``, ``+test=reset_reg``, ``+test=reset_both``).
   * - S1
     - The grade had no need behind it: at 1,733.3 windows per second for each carrier, the 680 ps part already
       serves 1,514 carriers at the 560-cycle bound, so a 1,300-carrier pool needed no faster clock, and a
       fallback to "the shortest period that signs off" was tied to nothing.
     - minor
     - The grade serves a 1,600-carrier pool, which needs at most 644 ps at the bound. 625 ps keeps 3% in hand,
       and a fallback above 644 ps is stated as not serving that pool.
     - The specification's throughput table at both clocks (section Sizing and throughput), from the bench's
       window time (533 cycles, the sign-off bench's figure at 625 ps).
   * - S2
     - The neighbour add's capture register ends both the cross-spine setup path (about -10 ps at 625 ps) and the
       partition's worst hold path (+1.6 ps at FF). Moving its leaf earlier for hold costs about 11 ps of setup,
       and the hold figure comes from a 0 ps minimum input budget while flat timing reads +70 ps.
     - serious
     - The leaf stays. The minimum input budget of ``nrg_in`` is derived from the head's earliest output at FF
       less the spread of the pair's taps (30 ps, constraint budgets note), and both checks of the path are
       judged together in flat timing.
     - Flat timing's cross-spine rows at SS and FF (runs grade-1 with grade-3d: +54.3 ps setup at SS, +46.5 ps
       hold at FF; run signoff-9: +51.3 and +45.4 ps) and the partition's hold with the derived budget (+9.8 ps at
       FF, run grade-1; +4.5 ps at sign-off in run signoff-9).
   * - S3
     - No room for the candidate fixes: about 290 um2 before the partition passes 63% utilization and about
       6.4 mW before its 88.5 mW cap. A staging copy per engine group costs about 2,100 um2 and 14 mW.
     - serious
     - The table of failing ends by unit gives area and power beside slack. Synthesis, thresholds, constraints
       and placement come first, no unit is copied, and the outline stays.
     - The specification's section Timing at 625 ps (runs grade-0, grade-1, grade-3d), with the partition at
       62% utilization and the power of the sign-off run on the workload at 625 ps.
   * - S4
     - The sign-off command allows twelve bench runs and both designs list twelve, so the register, interrupt and
       reset runs cannot be added again at 680 ps, and the power dump fixed its period at 680 ps.
     - serious
     - The command's runs take 625 ps from the designs' clock entry. ``make bench-680`` runs the locked bench's
       register, interrupt and reset runs (nine of the twelve) again at 680 ps in the project's simulator, in
       ``make signoff``. The power dump takes its period from the same entry.
     - ``make bench-680`` and its failing input ``make bench-680-bad``; ``make power-units`` prints the 625 ps
       period.
   * - S5
     - The regular top flow would lose ``reg_irq``'s place: the floorplan's register pin group listed 81 pins
       without it, and the ``[frozen]`` table, its planted fault and CI's route and early targets read the ECO's
       files.
     - serious
     - The west-edge pins are placed at release 1.1's heights, four M4 tracks apart, with ``reg_irq`` after
       ``reg_rdata[31]``. The ECO's stage, table, fault and CI targets leave main's build.
     - ``make pins-1.2``: the sign-off command's frozen group with pins, pin order and outline kept, against
       release 1.2's final top DEF. A placed top at 625 ps also had all 878 signal pins equal in layer, shape,
       place and status to release 1.2's DEF.
