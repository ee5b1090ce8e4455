Pinfish-RACH specification
==========================

Pinfish-RACH finds GSM and EC-GSM-IoT access bursts for the pooled baseband SoC. It searches every uplink
timeslot of a 1,200-carrier pool on four receive antennas and reports up to four bursts per window, each with its
timing advance to 1/16 symbol. The block is built in ASAP7 for a 1.6 GHz grade (625 ps), which also serves the
1.47 GHz part (680 ps) of releases 1.0 to 1.2.

We build it as four copies of one hardened partition (``rach_part``) and a top level (``rach_top``). A partition
serves one antenna. It stores the antenna's sample windows, correlates them with the three synch sequences and
passes the squared correlations (energies) to its neighbour. The top adds the two neighbour chains, keeps the
energies of a window, sets a CFAR threshold from the noise and reports the peaks.

.. list-table::
   :header-rows: 1

   * - Instance
     - Antenna
     - Place
     - Role
   * - ``u_part_sw``
     - 0
     - south pair, west, R0
     - south head
   * - ``u_part_se``
     - 1
     - south pair, east, MY
     - south tail
   * - ``u_part_nw``
     - 2
     - north pair, west, R0
     - north head
   * - ``u_part_ne``
     - 3
     - north pair, east, MY
     - north tail

The ports, the stream and result formats and the registers are given in the Pinfish-RACH interface specification.
This document uses its sample numbering (sample n of a window, n = 0 to 1,279).

Sizing and throughput
---------------------

The number of lag engines per partition, ``LAG_ENGINES`` (E) in package ``rach_pkg``, sets the size. We plan E = 6
and accept 3 to 7. It is never overridden at an instance. A search step offers 24 correlations (8 lag offsets for
each of 3 sequences), which the engines take in ceil(24/E) cycles. A window needs 128 steps for lags 0 to 1,023,
plus 21 cycles of fill, so a window takes 128 x ceil(24/E) + 21 cycles from one search start to the next.

We count one window per uplink timeslot and carrier, which is 1,733.3 windows per second for each carrier. At
1.47 GHz the 1,200-carrier pool therefore needs 2.08 million windows per second, or at most 706 cycles per window.
The SoC's larger variant pools 1,600 carriers, 2.77 million windows per second, which at the bound of 560 cycles
needs a clock of at most 644 ps. The 1.6 GHz grade (625 ps) keeps 3% in hand there. The carriers below are
floor(f / (cycles x 1,733.3)), with the cycles at the schedule and at the limit.

.. list-table::
   :header-rows: 1

   * - E
     - Cycles per step
     - Cycles per window
     - Limit
     - Carriers at 1.47 GHz, schedule
     - Carriers at 1.47 GHz, limit
     - Carriers at 1.6 GHz, schedule
     - Carriers at 1.6 GHz, limit
   * - 3
     - 8
     - 1,045
     - 1,100
     - 811
     - 770
     - 883
     - 839
   * - 4
     - 6
     - 789
     -
     - 1,074
     -
     - 1,169
     -
   * - 5
     - 5
     - 661
     -
     - 1,283
     -
     - 1,396
     -
   * - 6
     - 4
     - 533
     - 560
     - 1,591
     - 1,514
     - 1,731
     - 1,648
   * - 7
     - 4
     - 533
     -
     - 1,591
     -
     - 1,731
     -

The limits hold at E = 6 and E = 3, and the workload run of the testbench measures the cycles between windows
at the ports. At E = 6 the schedule leaves 27 cycles for the start decision and at E = 3 it
leaves 55. E = 5 to 7 serve the full pool and E = 3 and 4 serve a smaller one. E = 7 gives no more throughput
than E = 6, because 24 correlations still take four cycles.

Partition
---------

Window writer
~~~~~~~~~~~~~

A window is 320 beats (1,280 samples at four per symbol, two timeslots). Each partition has two window banks. Bank 0
is SRAMs 0 and 1, bank 1 is SRAMs 2 and 3, and each SRAM is 256 words of 128 bits. Beat k (k = 0 to 319) of a
window goes to word k/2 (rounded down) of SRAM 2wb + (k mod 2), where wb is the write bank. A window uses words 0 to
159 of both SRAMs of its bank.

The write bank is 0 after reset and toggles every time a window, or a turn in drop mode, closes. ``smp_tready`` is
low in reset and while bank wb is not free, which means ``win_ready[wb]`` is still high. A bank stays not free until
its search has made its last SRAM read or until it is released without a search.

A window ends at its ``tlast`` or at beat 320, whichever comes first.

.. list-table::
   :header-rows: 1

   * - Case
     - Window closes
     - Bank turn
     - ``smp_error``
     - Then
   * - ``tlast`` on beat 319
     - good
     - used
     - none
     - next window
   * - ``tlast`` on beat k < 319
     - bad (early ``tlast``)
     - used
     - one pulse
     - next window, which may be the tail
   * - tail: right after an early ``tlast`` on beat k, ``tlast`` on beat 318 - k
     - rest of the bad window
     - not used
     - none
     - next window
   * - beat 319 without ``tlast``
     - bad (missing ``tlast``)
     - used
     - one pulse
     - drop mode

In drop mode the writer accepts beats, writes none of them and counts them. When the count reaches 320, one more
bank turn is used as a bad window and the count restarts at zero. Dropped beats are accepted whatever the state of
the banks. Only the beat that brings the count to 320 waits, with ``smp_tready`` low, until bank wb is free, so
that the turn it uses is a real one. A ``tlast`` ends drop mode. If the ``tlast`` beat
is the one that brought the count to 320, its turn is the one just used. A ``tlast`` at a lower count ends the tail
of an overlong window and uses no turn.

A ``tlast`` inside a window closes it early, and the rest of the same window then follows. After an early ``tlast``
on beat k, the writer takes a piece whose ``tlast`` falls on its beat 318 - k as that rest, since both pieces
together make 320 beats. The piece is written to the next bank but closes nothing, uses no turn and gives no
``smp_error``, and the window after it starts a turn as usual. A piece with an earlier ``tlast`` is a new short
window, closed bad with a turn of its own, and one that passes beat 318 - k is an ordinary window.

Every close, good or bad, raises ``win_ready[b]`` for its bank b, and a bad close also raises ``win_bad[b]``.
``smp_error`` pulses for one cycle at every bad close, including a turn used in drop mode. Because a bad window
keeps its bank turn, all four partitions hold window n in the same bank.

There are three known limits, and each needs two faults on one antenna in a row. After a lost ``tlast``, a short
window (fewer than 320 beats) is dropped as the tail of the overlong one and takes no turn. After an early ``tlast``
on beat k, a short window of exactly 319 - k beats is taken as the rest of the broken window and takes no turn. In
both cases that antenna then runs one window behind the others until the next reset, because the writer cannot
tell such a short window from the tail of a broken one. After an early ``tlast`` on beat k, a rest of the window
that ends before its beat 318 - k, because it is cut again or has lost beats, is a new short window with a turn of
its own, and so is each further piece that is not the rest of the piece before it. That antenna is then out of step
with the others, by one window for each such turn, until the next reset. The first fault sets the antenna's STATUS
bit, so software sees that it happened.

Staging and derotation
~~~~~~~~~~~~~~~~~~~~~~

A search step reads word j of both SRAMs of the searched bank, which holds samples 8j to 8j+7. Each sample n is
multiplied by (-j) to the power m, with symbol index m = n >> 2. This removes the GMSK rotation up to a common
phase, and it is only a swap and a change of sign of I and Q.

.. list-table::
   :header-rows: 1

   * - m mod 4
     - Derotated I
     - Derotated Q
   * - 0
     - I
     - Q
   * - 1
     - Q
     - -I
   * - 2
     - -I
     - -Q
   * - 3
     - -Q
     - I

Derotated parts are 17 bits signed, since -32,768 becomes +32,768. The eight derotated samples are shifted into a
staging register. Lag L uses samples L, L+4, up to L+160, so step j (lags 8j to 8j+7) needs the 168 samples of
words j to j+20. The fill reads the first words at one per cycle, and after it one word is read per step. The last
word read is 147, so samples 1,184 to 1,279 are stored but never searched.

Correlation and energy
~~~~~~~~~~~~~~~~~~~~~~

Bit i (i = 0 to 40) of sequence q is b_q(i), the i-th character of the sequences below from the left. These are the
access-burst synch sequences of 3GPP TS 45.002 (Multiplexing and multiple access on the radio path), section 5.2.7.

.. list-table::
   :header-rows: 1

   * - q
     - Name
     - Bits b_q(0) to b_q(40)
   * - 0
     - TS0
     - ``01001011011111111001100110101010001111000``
   * - 1
     - TS1
     - ``01010100111110001000011000101111001001101``
   * - 2
     - TS2
     - ``11101111001001110101011000001101101110111``

The derotation also undoes the differential encoding of the GMSK modulation in 3GPP TS 45.004 (Modulation),
section 2.3. The taps therefore use the bits as listed, with sign 1 - 2b_q(i), and not the encoded bits.

A lag engine forms the correlation of sequence q at lag L as the sum over i = 0 to 40 of sign_q(i) times the
derotated sample L + 4i, for I and Q separately. It squares both sums and gives the energy (I^2 + Q^2) >> 11,
rounded down. An engine gives one correlation per cycle.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Largest magnitude
   * - derotated part
     - 17 bits signed
     - 32,768
   * - I or Q sum
     - 22 bits signed
     - 1,343,488 (41 x 32,768)
   * - I^2 + Q^2
     - 42 bits unsigned
     - 3.61e12
   * - energy
     - 31 bits unsigned
     - 1,762,656,256
   * - pair sum in a chain
     - 32 bits unsigned
     - 3,525,312,512
   * - combined energy at the top
     - 33 bits unsigned
     - 7,050,625,024
   * - window sum S
     - 45 bits unsigned
     - 2.17e13

No add in the partitions saturates, because a pair sum fits 32 bits.

Schedule and energy lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle c (0 to ceil(24/E) - 1) of step j puts correlation index x = c x E + e on lane e (0 to E-1). An index below 24
is offset k = x div 3 of sequence q = x mod 3, which is lag 8j + k of sequence q. Lanes with x of 24 or more carry
zero. ``nrg_out_valid`` is high in exactly the 128 x ceil(24/E) cycles that carry a step's energies. The energies
of step 0, cycle 0 leave the ``nrg_out_data`` register ``PART_LATENCY`` cycles after ``search_start``, and step j,
cycle c follow j x ceil(24/E) + c cycles later without gaps. ``PART_LATENCY`` is a constant of ``rach_pkg``.

The next window's fill starts while the engines' pipeline drains, which is what allows the window time of the
sizing table.

Search control in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``search_start`` with ``search_bank`` = b may come only while ``win_ready[b]`` is high and ``win_bad[b]`` low, and
no sooner than ``WINDOW_CYCLES`` cycles (the cycles per window of the sizing table) after the partition's previous
``search_start``. The RTL asserts both. Bank b is released after the search's last SRAM read. ``bank_release`` with
``search_bank`` = b releases bank b at once without a search and is used only for a bad window.

``seq_coef`` is copied into the partition's own sign register at cycle ``SIGN_LOAD_CYCLE`` after ``search_start``.
That cycle falls in the fill, after the previous search's last correlation has taken its signs. A change of
``seq_coef`` at a search start therefore never reaches the previous window's last lags. ``SIGN_LOAD_CYCLE`` is a
constant of ``rach_pkg``, and an RTL assertion holds the ordering.

Neighbour add
~~~~~~~~~~~~~

Each partition adds ``nrg_in_data`` to its own lanes and registers the sum in ``nrg_out_data``. The path from the
port through the 32-bit adds to that register is one cycle. The heads get ``nrg_in_data`` and ``nrg_in_valid`` tied
to zero. The tails get ``search_start`` one cycle after the heads, which matches the head's output register, so both
inputs of every add carry the same lag. An RTL assertion holds that the head's ``nrg_out_valid`` in a cycle equals
the tail's own lane valid in the same cycle.

Every partition output leaves a flip-flop. Every input is registered at the boundary except ``nrg_in_data`` and
``nrg_in_valid``.

Top
---

Energy chains
~~~~~~~~~~~~~

The south chain runs from ``u_part_sw`` to ``u_part_se`` and the north chain from ``u_part_nw`` to ``u_part_ne``.
From a tail's ``nrg_out_data`` register to the top's combined register there are six register stages on both
chains, counted in clock edges. The south chain uses its stages as pipeline registers up the spine and the north
chain uses them as delay registers. The combined register holds the 33-bit sum of the two chains for each lane, with
its valid. The top aligns the chains by count and carries no tag with the energies.

Energy store
~~~~~~~~~~~~

Combined energies are kept as 16-bit codes that compare as integers. For a 33-bit value x the code is x itself when
x < 2,048. Otherwise, with k = floor(log2 x) (11 to 32), the exponent is e = k - 10 (1 to 22), the mantissa is
m = (x >> (k - 11)) - 2,048 and the code is e x 2,048 + m. A code expands back to m when e = 0 and to
(2,048 + m) << (e - 1) otherwise. Expansion rounds down, so a stored energy loses less than 1 part in 2,048.

The top has two energy banks. Bank B is SRAMs 2B and 2B+1, 512 words of eight codes. Lags 8g to 8g+7 of sequence q
(g = 0 to 127) are word q x 64 + g/2 of SRAM 2B + (g mod 2), with lag 8g + t in bits [16t+15:16t]. A search step
j gives exactly three words (one per sequence) for group g = j. Sixteen consecutive lags 16h to 16h+15 of one
sequence share word address q x 64 + h in both SRAMs of a bank. A window uses 3,072 of the bank's 4,096 entries.

The energy bank alternates with every searched window, starting with bank 0 after reset. A skipped window takes no
energy bank.

CFAR threshold
~~~~~~~~~~~~~~

While a window's energies arrive, the top keeps the exact sum S of all 3,072 combined energies and the strongest
entry (q_L, L) by exact 33-bit value. Ties go to the first entry in arrival order, which is step j ascending, then
lane index x = 3k + q ascending. Both cover all three sequences, whatever the descriptor enables.

After the last energy the top reads the codes of the 17 lags from s0 = max(0, min(L - 8, 1,007)) to s0 + 16 of
sequence q_L and adds their expansions to X. The exclusion therefore never leaves the sequence. The noise mean is
N = floor((S - X) / 3,055) and fits 33 bits. The threshold is T = (N x F) >> 4, where F is the 12-bit
THRESH_FACTOR register in 1/16 units. S is exact while X is taken from codes, and the reference model does the same
arithmetic.

Peaks
~~~~~

A scan reads the bank at 16 entries per cycle, 192 reads in all. Entry (q, L) is a peak when all of these hold:

* the descriptor enables sequence q
* expand(code[q][L]) > T
* code[q][L] > code[q][L-1], which is not checked at L = 0
* code[q][L] >= code[q][L+1], which is not checked at L = 1,023

Neighbours are compared as codes. The rule is strict on the left and not on the right, so a burst midway between two
lags that gives two equal codes is reported once, at the left lag.

The top keeps the four strongest peaks by code. On equal codes the earlier peak in scan order wins, which is
sequence q ascending, then lag L ascending. It reports them strongest first by the same rule.

Interpolation and timing advance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a, b and c the expansions of the codes at L-1, L and L+1, we set d = 2b - a - c and n = c - a. The quarter-lag
fraction f is 0 when 4|n| < d, 1 when d <= 4|n| < 3d and 2 when 4|n| >= 3d. The offset is r = sign(n) x f, from -2
to 2. This rounds the vertex of the parabola through the three points to the nearest quarter lag. At L = 0 and L =
1,023 the offset is 0. Since a peak has b > a, d is never zero.

The timing advance is TA = 4L + r - TA_REF in 1/16 symbol, as 16-bit two's complement. TA_REF is a 16-bit signed
register.

A burst midway between two lags gives b = c, so f = 2 and TA = 4L + 2 - TA_REF, half a lag after the left lag.

Results
~~~~~~~

A searched window gives one result beat for each peak kept (count 1 to 4) or a single beat with count 0. A skipped
window gives a single beat with its bad flag set. Results leave in window order. The scan of window n starts after
its last energy, so in steady state its results are pushed during the search of window n+1. The result queue holds
16 beats. The 16 entries include the beat in the output register. The beat fields are in the interface specification.

The scan of a window must end before the next window's energies end. The bench checks the order of the results, and
an RTL assertion holds that an energy bank is free before it is written again.

Descriptors and the search start rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each window takes one descriptor, in order. The top keeps a bank turn b, 0 after reset, which toggles at every
search or skip. A search or a skip starts when all of these hold:

* a descriptor is in the queue (depth 4)
* all four partitions show ``win_ready[b]``
* at least ``WINDOW_CYCLES`` cycles have passed since the previous search started, and at least 8 cycles since the
  previous search or skip started
* the result queue has at least 8 free entries, where each window started and not yet fully pushed counts as four
  used entries

When all four show ``win_ready[b]`` and any of them shows ``win_bad[b]``, the window is skipped. The top uses the
descriptor, pushes one bad result beat in window order, sends ``bank_release`` with ``search_bank`` = b to all four
partitions and advances the turn. A skip does no search and takes no energy bank. The 8 cycles after any start
or skip let the partitions' registered ``win_ready`` fall before the same bank's turn comes back.

Otherwise the heads get ``search_start`` and the tails get it one cycle later. In the cycle of the heads'
``search_start``, the top copies the shadow sequence set to the active set if a commit is pending, and snapshots
THRESH_FACTOR and TA_REF for the window.

Status and interrupt
~~~~~~~~~~~~~~~~~~~~

The register map is given in the interface specification. Two of its registers carry the bad-window report:

* STATUS has one bit for each antenna. The partition's one-cycle ``smp_error`` pulse is registered once in the
  register file and then sets the bit, which stays set until software writes a one to it. A bad close in the cycle
  of such a write wins, so no error is lost. Bits enabled in IRQ_ENABLE drive ``reg_irq``.
* IRQ_ENABLE (release 1.2) has one enable bit for each STATUS bit and resets to 0 with the register file.

The register file registers the interrupt level in ``clk`` as the OR over the four bits of STATUS AND IRQ_ENABLE,
so it is high while a STATUS bit enabled in IRQ_ENABLE is set. The level
leaves a flip-flop because a combinational OR could glitch into the synchronizer when one bit clears as another
sets. The register bridge takes it into ``reg_clk`` through a ``rach_sync2`` whose second flop drives the port
``reg_irq``, so the pin carries no logic after the synchronizer. The level changes five ``clk`` cycles after the
edge at which the port accepts a beat that closes a window bad. The stream slice takes the beat at that edge, and the
close then passes the window writer's input register and error flag, the register file's error register and STATUS,
one cycle each. The windows of ``reg_clk`` edges that follow, and the case of a closing beat that waits for a bank,
are given in the interface specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 625 ps (1.6 GHz); the 1.47 GHz part runs it at 680 ps
     - partitions and top
   * - ``reg_clk``
     - 5 ns (200 MHz), asynchronous to ``clk``
     - register port
   * - both in ``shift`` mode
     - 10 ns
     - scan shift with ``scan_en`` = 1 and ``scan_mode`` = 1

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV for setup and at SS and FF for hold, with 20 ps of setup
and 8 ps of hold uncertainty. Data paths between the two clocks are the register bridge's and the interrupt level.
Each is bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, and the sign-off
configuration lists each crossing with its scheme.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
     - Cleared by
   * - request toggle
     - ``reg_clk``
     - ``clk``
     - ``rach_sync2``
     - link reset in ``clk``
   * - answer toggle, main side ready level
     - ``clk``
     - ``reg_clk``
     - ``rach_sync2`` each
     - link reset in ``reg_clk``
   * - address, write flag and write data holding registers
     - ``reg_clk``
     - ``clk``
     - qualified by the request toggle
     - not reset
   * - read data holding register
     - ``clk``
     - ``reg_clk``
     - qualified by the answer toggle
     - not reset
   * - interrupt level (release 1.2)
     - ``clk``
     - ``reg_clk``
     - registered in the register file, ``rach_sync2`` in the bridge
     - link reset in ``reg_clk``

The link reset in ``reg_clk`` is asserted at once while either ``rst_n`` or ``reg_rst_n`` is low and released
through a two-flop reset synchronizer in ``reg_clk``. The link reset in ``clk`` is low while the register file's
reset or ``reg_rst_n``, as seen in ``clk``, is asserted.

Reset structure
~~~~~~~~~~~~~~~

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer (``rach_reset_sync``) in ``clk``.
A reset pipeline of fixed depth then takes it to every partition and to the top's own logic, so all leave reset in
the same cycle. The partitions use it as a synchronous reset. The top's port handshake flops are also cleared
directly by a synchronizer output, so the ports stop at once. The stream slices at the spine take it from the
spine's synchronizer and the descriptor and result flops in the arm from a second synchronizer beside them,
because a release from the spine cannot reach the arm's west edge within one cycle. Both releases come while the
port logic is still held by the pipeline, so a cycle between them is never seen at a port. ``reg_rst_n`` is asserted asynchronously and
released synchronously in ``reg_clk``. Datapath registers have no reset. In ``scan_mode`` the synchronizers pass the
reset pin straight through.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``rst_n``
     - 32 ``clk`` cycles (21.8 ns)
     - synchronizer, reset pipeline and the view of the ``clk`` reset in ``reg_clk``
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (20 ns)
     - its own release and the view of ``reg_rst_n`` in ``clk``

The register port sees the ``clk`` domain's reset through a two-flop synchronizer in ``reg_clk``. We ask for that
level to last three ``reg_clk`` periods (15 ns, 22 ``clk`` cycles), so that at least two edges sample it cleanly. At
the end of the reset pipeline the reset lasts as long as ``rst_n`` plus the synchronizer's two cycles, 34 cycles in
all, which leaves 12 cycles of margin whatever the pipeline depth. A ``reg_rst_n`` of 20 ns is 29 ``clk`` cycles,
far more than the ``clk`` side needs to see it.

The interrupt of release 1.2 needs no longer reset. Its synchronizer is cleared by the link reset without a clock
edge, so ``reg_irq`` falls as soon as either reset is asserted, and it stays cleared until two or three ``reg_clk``
edges after both resets are high. The reset pipeline asserts at once, so the register file clears IRQ_ENABLE and the
interrupt level at the first ``clk`` edge of ``rst_n``. That edge comes at least 31 cycles (21 ns) before the
shortest ``rst_n`` ends, and so before the link reset is released. IRQ_ENABLE at 0 then keeps the level low. A
``reg_rst_n`` alone clears only the synchronizer, and ``reg_irq`` returns two edges after the link reset's release if
an enabled STATUS bit is still set.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Unit
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - partitions, stream slices
     - reset, both banks empty, write bank 0
     - no effect
   * - descriptor and result queues
     - emptied
     - no effect
   * - search control, energy store, CFAR
     - reset, bank turn 0, energy bank 0, window number 0
     - no effect
   * - register file, including IRQ_ENABLE and the interrupt level
     - reset values
     - kept
   * - interrupt synchronizer (``reg_irq``)
     - cleared, low until a new bad close of an enabled bit
     - cleared, then back high if an enabled STATUS bit is set
   * - register bridge, both halves of the crossing
     - reset
     - reset
   * - register port state in ``reg_clk``
     - kept
     - reset to idle

Register bridge
~~~~~~~~~~~~~~~

The register file is in the ``clk`` domain. The port in ``reg_clk`` reaches it by a toggle handshake with a
two-stage synchronizer (``rach_sync2``) each way and holding registers for the address, the write flag, the write
data and the read data. A third ``rach_sync2`` in ``reg_clk`` takes the interrupt level to ``reg_irq`` and shares
the toggles' link reset. Both halves of the crossing are held in reset while either reset is asserted, each seen in
its own clock. The port state is kept over ``rst_n`` alone. A request taken and not yet answered is sent over the
crossing again once the ``clk`` domain has left reset, as seen in ``reg_clk``, so it completes once after the reset.
A request is never taken while either domain is in reset. The outcomes seen at the port are given in the interface
specification.

Floorplan
---------

Where a size derived here differs from the first estimate (for example the die height of 526.5 um against 527 um),
the derived value holds. The sizes in this section are the plan's, derived from the cell estimate of the Sizes
section before the first synthesis. The outline as built is derived in section RTL freeze. The die and the notch
fall on the kit's site grid of 0.054 x 0.27 um.

Partition outline
~~~~~~~~~~~~~~~~~

At E = 6 a partition holds about 13,000 um2 of cells with scan and clock tree and four SRAMs of 16.72 x 84 um
(5,618 um2), 18,618 um2 in all. At the target utilization of 62% that is 30,029 um2. We take 178 x 169 um
(30,082 um2).

The four SRAMs stand in one row along a horizontal edge, at the corner away from the spine. They form two mirrored
pairs, one pair a bank, whose pin edges face a 20 um escape channel that opens toward the logic. The row is
4 x 16.72 + 2 x 20 = 106.9 um of SRAM and channel, plus about 2 um of halo at each end and 4 um between the pairs,
so 115 um wide, and 84 um plus 2 um of halo above and below, so 88 um tall. A second column or a stack does not fit,
because an SRAM blocks M1 to M4 over its 84 um height and M5 alone cannot cross it. Outside the row
(10,120 um2) the logic has 19,962 um2, a local density of 65%.

The staging register sits at the mouths of the escape channels, the engines between it and the spine edge, and the
energy pins beside the adders. Stream pins sit low on the spine edge.

As built, the channels are 21.6 um wide and the partition is 173.016 x 165.24 um (section RTL freeze). Every SRAM
input comes from a register through one inverter, and every read bit goes into a register. These cells fill the
top of each channel, 8.8 um from each pin edge in pin order, so the 4 um between them carry the channel's wires
north. A row corridor of 4.32 um under the SRAM row carries wires east past the row, and during global placement
the 6.48 um band above the row, where the channel nets turn east, keeps half of its area free. The window writer
keeps one copy of its data registers for each bank, at that bank's channel mouth.

At E = 6 a partition has 668 signal pins (732 at E = 7), all on its spine edge. On M4 at every fourth track
(0.192 um) the 169 um edge offers 880 places.

Die
~~~

The die holds two mirrored pairs across a 40 um spine. Its width is 4.5 + 178 + 40 + 178 + 4.5 = 405 um, with
margins of 4.5 um at the west and east edges. The outline is 1.3 times as tall as wide, so 526.5 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Derivation
   * - die
     - 405 x 526.5
     - width from the partitions, height 1.3 x 405
   * - notch (north-east)
     - 182.25 x 157.95
     - 45% of the width, 30% of the height
   * - body below the notch
     - 405 x 368.55
     - 526.5 - 157.95
   * - arm (north-west)
     - 222.75 x 157.95
     - 405 - 182.25 wide
   * - partition
     - 178 x 169
     - from the area above
   * - spine
     - 40 wide, x = 182.5 to 222.5
     - center at 202.5, the middle of the die
   * - west and east margins
     - 4.5
     - 405 - 2 x 178 - 40, halved
   * - south margin, channel between the pairs, gap under the notch
     - about 10 each
     - 368.55 - 2 x 169 = 30.55, split in three

The south pair spans y = 10 to 179 and the north pair y = 189.5 to 358.5, which leaves 10.05 um under the notch.
Every plain channel is within the 12 um limit. The notch's west edge (x = 222.75) lies 0.25 um east of the spine, so
the east partitions stand under the notch and the arm spans the width of the west partitions and the spine. Where a
tool needs a rectangle, the notch is covered by placement and routing blockages on every layer.

The arm (35,184 um2) holds the top's four SRAMs in the same row arrangement as a partition (115 x 88 um), the energy
store, the CFAR unit, the descriptor and result queues and the register file, with their ports on the arm's west
edge. The top's estimate of 30,000 cells is about 5,700 um2 at the partition's cell density, so with its SRAMs it
needs about 18,300 um2 at 62%. The arm and the spine offer about 49,900 um2. The notch, not the top's logic, sets
the arm's size.

Spine
~~~~~

The spine is a vertical strip of 40 um from the south edge into the arm. It holds the stream register slices, the
chain pipeline registers, the reset pipeline, the ``seq_coef`` and control registers, and the clock trunk. M3 is
kept for the strip's own registers, and vertical nets use M5 and M7.

At the north pair the spine carries about 850 vertical nets: the north pair's two streams (262), both chains (386 at
E = 6), ``seq_coef`` (123) and about 80 nets of control, status, scan and partition resets. In 40 um, M5 (48 nm
pitch) has 833 tracks and M7 (64 nm pitch) has 625, 1,458 in all. We keep about 160 of them for supply straps over
the spine's registers and the doubled trunk wires, which leaves about 1,300 tracks, used to 65%. M7 over the
partitions' spine-side strip can take any overflow. A global-route check sets the final width before the partitions
are fixed.

Pins
~~~~

The 526 south pins (four streams of 131 signals, ``clk`` and ``rst_n``) sit on M5 and M7 within 40 um either side of
the spine's center. Over those 80 um, M5 at every sixth track and M7 at every fourth offer 277 + 312 = 589 places.
The 352 pins of the descriptor, result, register and test ports sit on the arm's west edge (157.95 um), where M4 at
every fourth track alone offers 822 places. Release 1.2 added one of them, ``reg_irq``, among the register port's
pins.

Clock tree
----------

``clk`` enters the south edge at the spine (x = 202.5 um). A scripted H-tree trunk on M7 runs up the spine to the
middle of the channel between the pairs (y = 184.25 um) and splits north and south to each pair's clock-pin height.
We place each partition's clock pin at the middle of its spine edge, so the pins stand at y = 94.5 um and
y = 274 um, 89.75 um from the split either way. At each pair's height a branch on M6 runs 20 um to each of the two
clock pins, which face each other across the spine. Every tap is 294 um of wire from the clock pin of the die. One
more tap of equal length and buffer count feeds the top's own tree for the spine and the arm. The script places the
buffers, and the tree wires get double spacing at the least width, because the kit's width table for M6 and M7
has no double width. As built, each partition's clock pin sits at 0.32 of its spine edge, and the split lies
midway between the two pairs' pin heights.

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - Plan estimate
   * - insertion delay to any register or SRAM clock pin
     - 646 ps
     - about 150 ps to a tap plus about 200 ps inside a partition, 350 ps
   * - skew over all registers and SRAM clock pins of both levels
     - 120 ps
     - 15 ps between taps plus 60 ps inside each tree, 75 ps
   * - spread between taps
     - 15 ps
     - set by the matched tree

Each partition tree keeps its registers within 30 ps of its mean latency. The top's own tree is built to the mean
latency that the partition views give, within the same 30 ps. The remaining 45 ps of the skew limit is margin. The
``reg_clk`` tree is small and stands in the arm.

Clock gates
~~~~~~~~~~~

Every clock gate is a kit ICG cell behind ``rach_clock_gate``, with its test enable on ``scan_en``, so that scan shift
clocks every register. A gate passes the edge that ends a cycle in which its enable is high.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Clocks
   * - datapath (partition)
     - a fill or step cycle, or a lane still in the engines
     - staging register, lag engines
   * - signs (partition)
     - the sign, count and bias load cycles of a search's fill
     - sequence signs, their counts and biases, the engines' copies of the signs
   * - write data, one a memory (partition)
     - a write to that memory
     - the memory's write-data register
   * - read word, one a memory (partition)
     - the cycle after a read of that memory
     - the memory's read-word register
   * - SRAM, one a memory (both levels)
     - the memory's chip enable
     - the macro's clock pin

The SRAM's Liberty view charges its clock pin on every edge, whether the macro is enabled or not, so the macro
sees only its enabled edges. Each gate's clock pin is a sink of its level's register tree, and the tree builder
places the SRAM gates so that the macro's clock pin meets the registers' latency.

Cross-spine timing
~~~~~~~~~~~~~~~~~~

The neighbour add launches in a head and captures in its mirror across the spine. The common clock path ends at the
split, so the tap branches and both partition trees take full OCV. With about 250 ps of unshared clock on each side
at 5%, that is 25 ps. The budget at SS in RVT:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock to output of the head's ``nrg_out_data`` register
     - 110
   * - pins and 40 um of spine
     - 60
   * - 32-bit add in the tail
     - 180
   * - setup
     - 25
   * - uncertainty
     - 20
   * - clock OCV
     - 25
   * - data derate, 5% of 350 ps
     - 18
   * - total
     - 438

That leaves 187 ps of the 625 ps cycle (242 ps at 680 ps). The split point sits close to the partitions and the pins of each pair are
aligned across the spine.

Timing at 625 ps
~~~~~~~~~~~~~~~~

The 1.6 GHz grade keeps release 1.2's RTL but for the combined add, and finds its 55 ps in synthesis, placement,
the constraints and the tree. The tables give the failing setup ends at SS by unit and kind from ``make
timing-units``, first on the present RTL with only the period changed (run grade-0, at commit 2eee401), then on the
layouts that met 625 ps (runs grade-1 for the partition and grade-3d for the top, runs/grade-625.rst). Area and
power are each unit's cells at the typical corner with every pin at 0.1 toggles a cycle, which ranks the units and
is no workload figure, taken from the grade-1 partition and the grade-3d top after the tree. Units with no failing
end are left out.

.. list-table:: Partition
   :header-rows: 1

   * - Unit
     - Kind
     - Placed, grade-0 (ps, ends, depth)
     - Tree, grade-0 (ps, ends, depth)
     - Placed, grade-1
     - Tree, grade-1
     - Area (um2)
     - Power (mW)
   * - neighbour add
     - port to register
     - -0.8, 1, 17
     - -39.3, 53, 17
     - -0.9, 4, 14
     - -35.7, 56, 17
     - 237
     - 0.77
   * - engine energy
     - register to register
     - met
     - -25.9, 12, 16
     - -2.1, 1, 16
     - met
     - 180
     - 0.63
   * - engine final add
     - register to register
     - met
     - -25.1, 13, 17
     - met
     - met
     - 534
     - 2.27
   * - engine squarers
     - register to register
     - met
     - -24.1, 21, 16
     - met
     - met
     - 1,185
     - 3.41
   * - engine tap adders, from the signs
     - register to register
     - met
     - -22.3, 177, 7
     - met
     - met
     - 3,267
     - 8.66
   * - engine tap adders, from staging
     - register to register
     - -3.6, 8, 6
     - -17.6, 71, 6
     - -1.7, 1, 6
     - met
     -
     -
   * - engine carry-save stages
     - register to register
     - met
     - -6.5, 5, 6
     - met
     - met
     - 901
     - 2.98
   * - writer
     - register to register
     - -10.5, 1, 2
     - met
     - met
     - met
     - 280
     - 1.52
   * - all
     -
     - -10.5, 10
     - -39.3, 352
     - -2.1, 6
     - -35.7, 56
     - 10,855
     - 53.4

Grade-1's partition then routed at -12.2 ps on extracted wires, and its ECO's threshold swaps closed it at
+0.11 ps (hold +9.8 ps, 62% utilization, SLVT 19.1% of cells). The placed top of grade-0 stood on the partition's
placed views and the later ones on grade-1's routed views.

.. list-table:: Top
   :header-rows: 1

   * - Unit
     - Kind
     - Placed, grade-0 (ps, ends, depth)
     - Placed, grade-3d
     - Tree, grade-3d
     - Area (um2)
     - Power (mW)
   * - peak interpolation
     - register to register
     - -55.3, 16, 18
     - met
     - met
     - 174
     - 0.53
   * - peak scan
     - register to register, SRAM read
     - -49.6, 33, 20
     - met
     - met
     - 628
     - 2.16
   * - combined add
     - register to register
     - -39.2, 17, 16
     - met
     - met
     - 136
     - 0.67
   * - CFAR statistics and result format
     - register to register
     - -36.6, 59, 16
     - met
     - met
     - 629
     - 2.27
   * - search control to the partitions
     - register to partition
     - -33.2, 5, 8
     - met
     - met
     - 81
     - 0.33
   * - noise mean
     - register to register
     - -25.7, 11, 18
     - met
     - met
     - 172
     - 0.55
   * - partition pins (scan)
     - port to partition, partition to port
     - -10.0, 5, 8
     - met
     - met
     -
     -
   * - energy store
     - register to SRAM
     - -9.4, 2, 14
     - met
     - met
     - 446
     - 2.07
   * - queues
     - port to register
     - -2.5, 1, 7
     - met
     - met
     - 1,389
     - 5.94
   * - all
     -
     - -55.3, 149
     - +7.4 worst
     - +2.4 worst
     - 5,755
     - 31.3

What closed it, the largest first:

- Synthesis at high effort, which maps the adders and comparators for the clock: the placed partition from
  -10.5 ps to -2.8 ps with 3,244 fewer cells, the placed top from -55.3 ps to -21.4 ps.
- The minimum input budget of ``nrg_in`` at 30 ps instead of 0 ps (constraint budgets note): the hold repair no
  longer pads the neighbour add against a change that the head cannot make, and the tree stage of the same
  placement went from -29.0 ps to -13.1 ps.
- The combined add split over the chains' last two stages: the fifth delay stage adds the 16-bit low halves and
  keeps their carry, and the sum register adds the high halves. The chains keep their six edges.
- The scheduler's four control registers held in the spine at the mean height of the partitions' control pins,
  instead of 300 um away in the arm (-100 ps after the tree before).
- Setup-only false paths on the top's scan ports in functional mode, where scan_en holds every chain out of the
  logic (``make scan-ports`` proves the structure): their paths from the arm's west edge to the partitions had
  missed by 75 ps.
- At the top, the layout tool's high effort, the top's tree aimed at the partition's mean register latency with a
  finer trim of its delay chain, and 12 ps in hand in the top's ECO, because flat timing counts the port budgets
  from the mean over both levels.
- Threshold swaps on the routed levels that take the slowest stage of each late path to SLVT one at a time
  (``flow/common/late_paths.tcl``), where the repair's own swaps set the farthest ends apart: in the partition's
  ECO and final stages, and in the top's after its hold buffers, with 20 ps in hand at the top's final stage for
  flat timing (run signoff-8).

The cross-spine path, planned at 438 ps of the 625 ps cycle, reads +51.3 ps of setup at SS and +45.4 ps of hold at
FF in flat timing on the sign-off parasitics of run signoff-9 (+59.8 and +45.6 ps in run signoff-7), so it needed
none of the planned 20 ps gap. The partition's own timing of the same paths, which counts the head from the plan's
200 ps input budget, reads +6.8 ps at SS in the sign-off run of signoff-9 (-2.5 ps in signoff-7, on another draw of
placement).

Power
-----

Partitions have rails on M1 and M2 and straps on M5, which also carry the supply pins. On M4 the grid is the
SRAMs' own supply bars. The top has straps on M6 and M7 where
the H-tree and the spine leave room, and a grid on M8 and M9. The top's supply pins are M9 strap segments on a 50 um
array for each net, VDD and VSS offset by 25 um, which stand for the SoC's bumps.

The static IR-drop limit of 3% per rail is shared out because the drops of the two levels add. A partition takes
1% and the top 2% (7 mV and 14 mV at the typical corner's 0.70 V). Each SRAM is taken at 6 mW.

As built, the top's core grid has M5 and M6 straps every 2.7 and 5.4 um, M7 straps every 21.6 um (two of them in
the spine, clear of the clock trunk), and M8 and M9 straps 2 um wide every 6.4 and 7.2 um. Over each partition M6 and
M7 are denser (2.7 and 4.32 um), with via stacks down to the partitions' M5 straps, because a partition's 95 mW
comes up through those two layers. Over each SRAM M5 and M7 are denser (2.16 and 4.32 um). The M8 and M9 straps are as
wide as the kit allows, since M9 carries 0.4 ohm a square and each bump feeds it at a single point.

A partition takes its supply only through the top's M6 and M7 straps over it and the V7 arrays from those M7
straps up to M8. The core grid's straps stop short of the partition's outline and the partition's own rails end
inside it, so no supply current enters a partition from the side. Each M7 strap over a partition runs out to every
M8 strap of its net that overlaps the outline. The north partitions' edges fall inside VDD's M8 straps, so there
the VDD straps also meet M8 just outside the outline, while VSS meets M8 only inside it. Without the V7 and V8
arrays over a partition its VSS is therefore cut off, and its VDD is fed only along M7 from the outline's edges.

The sign-off command's IR check puts a hardened partition's whole power on its pin nodes at its center line, so
it cannot judge the split. The project's flat IR check (make ir-flat) copies each partition's cells and supply
wiring into the top, gives every cell its own level's sign-off power, feeds the bump points, and solves each rail
twice: once from the bumps, and once with every partition M5 strap held at the supply. The second solution is the
partition's share, and the difference is the top's.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Power is the sign-off command's figure at the typical corner, with the activity of its gate-level run of the bench
case ``workload`` (6,904 ns, 10,153 cycles at 680 ps, searches in 63% of them; 6,394 ns at 625 ps) and 6 mW for each
SRAM on top of its Liberty power. At 625 ps the partition draws 81.6 mW and the block 385.7 mW (run signoff-9),
against 77.4 mW and 366.2 mW at 680 ps in release 1.1, within the caps of 88.5 mW and 415 mW. The tables below are
those of the 680 ps releases. ``make power-units`` groups the command's own power of each instance by unit and kind.
Registers go by name, the clock network is traced from the clock ports, and every logic cell is shared equally
over the register and SRAM pins that it drives. A register's clock-pin part is its clock-pin toggle rate times
the internal energy per toggle of the idle registers of its cell. Loads are the share of cycles in which a flop's
register takes a new value, weighted by flops, from an RTL run of the same case.

Release 1.0 (run power-0, a rebuild of the release whose figures equal signoff-3's) spent its partition power as
below. More than a fifth went into the SRAMs' clock pins, which the macro's Liberty view charges 1.345 pJ on every
edge, enabled or not.

.. list-table::
   :header-rows: 1

   * - Partition unit
     - Flops
     - Loads
     - Clock pins (mW)
     - Data (mW)
     - Logic (mW)
     - SRAM (mW)
     - Total (mW)
   * - staging register
     - 5,811
     - 61%
     - 6.64
     - 6.35
     - 2.63
     -
     - 15.62
   * - sequence signs and copies
     - 855
     - 0.01%
     - 1.59
     - 0.01
     - 0.12
     -
     - 1.72
   * - engine tap adders
     - 1,956
     - 63%
     - 2.19
     - 1.93
     - 11.93
     -
     - 16.06
   * - engine carry-save stages
     - 984
     - 63%
     - 1.11
     - 0.65
     - 1.87
     -
     - 3.63
   * - engine final add
     - 756
     - 42%
     - 0.87
     - 0.60
     - 1.17
     -
     - 2.64
   * - engine squarers
     - 1,008
     - 32%
     - 1.13
     - 0.37
     - 2.07
     -
     - 3.57
   * - engine energy
     - 192
     - 63%
     - 0.22
     - 0.11
     - 0.28
     -
     - 0.60
   * - neighbour add
     - 193
     - 62%
     - 0.36
     - 0.07
     - 0.37
     -
     - 0.80
   * - writer
     - 545
     - 36%
     - 0.97
     - 0.23
     - 0.66
     -
     - 1.86
   * - memories (macros, input and read-word registers)
     - 1,064
     - 39%
     - 1.89
     - 0.36
     - 0.69
     - 16.56
     - 19.50
   * - search control
     - 48
     - 15%
     - 0.08
     - 0.01
     - 0.02
     -
     - 0.11
   * - clock tree
     -
     -
     - 8.22
     -
     -
     -
     - 8.22
   * - total, with 24 mW for the SRAMs
     - 13,412
     - 51%
     - 25.27
     - 10.67
     - 21.82
     - 40.56
     - 98.31

The clock-pin column holds the tree in its last row. At the top (68.3 mW of its own) the energy store's four
SRAMs took 16.47 mW of Liberty power, the chain pipes 5.51 mW, the descriptor and result queues 3.82 mW (2,246
flops that load in 0.07% of cycles), the stream slices 3.74 mW, the peak logic and CFAR 3.94 mW and the clock tree
7.10 mW. The block took 461.6 mW.

The largest shares decided the change. Every SRAM's clock is gated with its chip enable, and the memories'
write-data and read-word registers and the sign registers have gates of their own (section Clock gates). The
staging register and the engines already stop between searches behind the datapath gate, and within a search
they load in almost every cycle.

With the gates (run power-6, and release 1.1's run signoff-4, whose table is the same to 0.01 mW; the same outline
and workload) a memory's clock runs in 18% of the cycles, its read-word register's in 9% and its write-data
register's in 10%, and the sign registers' in 0.4%. The partition draws 77.4 mW, 21% less, and the block 366.2 mW
against 461.6 mW (signoff-4):

.. list-table::
   :header-rows: 1

   * - Partition unit
     - Release 1.0 (mW)
     - With the gates (mW)
   * - staging
     - 15.62
     - 15.03
   * - sequence signs
     - 1.72
     - 0.07
   * - engine tap adders
     - 16.06
     - 14.07
   * - engine carry-save stages
     - 3.63
     - 3.35
   * - engine final add
     - 2.64
     - 2.58
   * - engine squarers
     - 3.57
     - 3.48
   * - engine energy
     - 0.60
     - 0.59
   * - neighbour add
     - 0.80
     - 0.75
   * - writer
     - 1.86
     - 1.81
   * - memories
     - 19.50
     - 4.48
   * - search control
     - 0.11
     - 0.10
   * - clock tree
     - 8.22
     - 7.03
   * - total, with 24 mW for the SRAMs
     - 98.31
     - 77.36

The staging register and the engines, now almost three quarters of the partition's cell power, are untouched. At the
top the energy store's four SRAMs fall from 16.47 to 4.73 mW of Liberty power, and the top's own power from 68.3
to 56.8 mW (run power-0 against signoff-4; the totals below are the top's cell power without the 24 mW taken for
its SRAMs):

.. list-table::
   :header-rows: 1

   * - Top unit
     - Release 1.0 (mW)
     - Release 1.1 (mW)
   * - stream slices
     - 3.74
     - 3.91
   * - resets
     - 0.02
     - 0.03
   * - search control
     - 0.19
     - 0.19
   * - chain pipes
     - 5.51
     - 5.54
   * - energy store (with its four SRAMs)
     - 18.83
     - 7.12
   * - noise mean
     - 0.35
     - 0.35
   * - peak logic
     - 1.99
     - 1.98
   * - CFAR
     - 1.95
     - 1.95
   * - descriptor and result queues
     - 3.82
     - 3.85
   * - register bridge and file
     - 0.80
     - 0.81
   * - partition ties and scan links
     - 0.00
     - 0.01
   * - clock tree
     - 7.10
     - 7.08
   * - total of the cells
     - 44.31
     - 32.80

The queues (2,246 flops that load in 0.07% of cycles) and the chain pipes are the next candidates for gates.

Scan
----

The block has 36 scan chains, eight in each partition and four in the top, of which one is on ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in`` and ``scan_out`` bits)
     - Level
   * - 0 to 7
     - ``u_part_sw``
   * - 8 to 15
     - ``u_part_se``
   * - 16 to 23
     - ``u_part_nw``
   * - 24 to 31
     - ``u_part_ne``
   * - 32 to 34
     - top, ``clk``
   * - 35
     - top, ``reg_clk``

Chains are stitched by location after the first global placement and balanced within each level. The kit's scan flop
has only a QN output, so a chain may invert, and it has no asynchronous reset. Clock gates are kit ICG cells behind
``rach_clock_gate`` with their test enable on ``scan_en``. No chain ends on the first stage of a synchronizer, and
the ``reg_clk`` chain never mixes with ``clk``.

Sizes
-----

The first estimate was 68,000 cells for a partition at E = 6 and 30,000 for the top. Synthesis at SS with the
project's settings (registers kept, scan flops not yet swapped in) gives the counts below, from the sign-off runs of
run signoff-4, the build of release 1.1 (the E = 7 figure is a trial synthesis of the first RTL). At 625 ps,
synthesis at high effort gives 56,282 partition cells and 28,422 top cells, and 66,706 and 37,739 placed (run
signoff-9).

.. list-table::
   :header-rows: 1

   * - Level
     - Plan estimate
     - Synthesized cells
     - SRAMs
   * - ``rach_part`` at E = 6, each of four
     - 68,000
     - 57,309
     - 4
   * - ``rach_part`` at E = 7 (trial only)
     - 
     - 81,414
     - 4
   * - ``rach_top`` without the partitions
     - 30,000
     - 30,103
     - 4
   * - block at E = 6
     - 302,000
     - 259,339
     - 20

E = 6 is the setting nearest the estimate of 68,000 cells. The partition is smaller than planned because the
staging register shifts the samples past fixed tap positions, so no lag engine needs the 8:1 offset selection that
the estimate assumed. E = 7 gives the same 533 cycles per window, since a step still takes four cycles, and its
schedule needs that selection again, which made it 26,000 cells larger than E = 6 in the same first synthesis
(55,407). E = 5 and below miss the 560-cycle limit. We keep E = 6 and pad nothing. Placement, the clock tree and
repair add about 16% to the partition's count (66,689 placed cells in run signoff-4) and about 26% to the top's
(37,856).

The interrupt of release 1.2 adds seven registers to the top (four enable bits, the level and two synchronizer
stages) with their decode and gates. Synthesis of the present RTL gives 29,974 cells for the top (run signoff-6),
129 fewer than release 1.1's RTL gave (the difference was not traced to a unit). The layout keeps
release 1.1's 37,856 placed cells and adds the ECO's 45, so 37,901.

The SRAM is ``fakeram_256x128`` behind ``rach_sram_256x128``, 16.72 x 84 um with its 267 signal pins on one edge on
M4. The kit gives it a typical view only, so its timing is derated by 10% and every figure that rests on it is an
estimate. It needs about 50 ps of hold on every input at every corner. We place it only in R0, MY, MX and R180,
which keep its pins on a vertical edge. The kit's simulation model ORs a write into the old word and reads X when
not enabled, so the project simulates with its own overwrite model of the macro.

RTL freeze
----------

The RTL is frozen at commit 7ab07ee (rtl/ as of that commit). A later change to rtl/ needs a reason from a report, a
review or a failing test, and its commit message names it. The last change before the freeze took the register
bridge's main-clock clear from the pin in test mode, after the top's scan shift simulation had found it cleared
by its own chain.

The outline at the freeze followed from a partition utilization of 62% over the synthesized cells plus 12% for
taps, tree, repair and hold buffers. The routed partition then read 64.4% (run signoff-2), since the layout added
more than the 12%: 16,836 um2 of cells, taps and SRAMs over a core of 26,142 um2.

The outline is now derived from that routed figure. At 62% the partition needs a core of 27,155 um2. The nearest
core on the site grid (0.054 um) and the row grid (0.27 um) is 168.696 x 160.92 um (27,146 um2), and with the 2.16 um margins a die of
173.016 x 165.24 um (28,589 um2). The block follows from the top floorplan's own rule: two partitions and the
40.176 um spine across the body with 4.32 um margins give 394.848 um, and 1.3 times that on the 2.16 um grid gives
514.08 um (202,983 um2). The limits hold the die at most 28,600 um2 for the partition and 203,000 um2 for the
block, which is the outline at which the routed partition reads 62%. The 3.19 um of added partition width go to
the two escape channels (21.6 um each), the 2.97 um of added height to the logic above the SRAM row.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Area (um2)
   * - partition die
     - 173.016 x 165.24
     - 28,589
   * - partition core
     - 168.696 x 160.92
     - 27,146
   * - block die (bounding box)
     - 394.848 x 514.080
     - 202,983
   * - notch (north-east)
     - 177.660 x 153.360
     - 27,246
   * - block without the notch
     -
     - 175,738

Two RTL changes were made after the freeze. The window writer keeps its data registers and its hold select once
for each bank, so that each copy feeds only the memory registers in its own escape channel. Before it, each data
net ran from one register to both channel mouths, and the routed partition's slew misses, its worst setup paths
(from the hold select to the memory data registers) and the ECO's unrouted nets all sat on those nets at the
mouths (runs part-route-6 and signoff-2).

The second change is for power. The release 1.0 layout's power table (section Power) showed each SRAM drawing
3.95 mW at its clock pin on every edge, 15.8 of the partition's 16.6 mW of SRAM power, while a memory is enabled
in 18% of the workload's cycles, and the memory and sign registers sitting on the free-running clock
while they load in a few cycles of a window. The SRAMs, the memories' write-data and read-word registers and the
sign registers now have clock gates (section Clock gates).

Release 1.2 is a functional change on release 1.1: the IRQ_ENABLE register and the ``reg_irq`` output (section Status
and interrupt). rtl/ holds the design with it, and it goes into the routed release 1.1 top by an ECO, so the
partitions and the rest of the top keep their release 1.1 layout.

References
----------

* 3GPP TS 45.002, Multiplexing and multiple access on the radio path, section 5.2.7 (access-burst synch sequences)
* 3GPP TS 45.004, Modulation, section 2.3 (differential encoding of the GMSK modulation)
