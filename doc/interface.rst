Pinfish-RACH interface specification
====================================

Pinfish-RACH takes four sample streams, one per receive antenna, and one descriptor for every window. It returns
result beats in window order. Registers sit behind a request and acknowledge port on their own clock. Everything
except the register port and the resets is synchronous to ``clk``. On the stream, descriptor and result ports a
transfer takes place at a rising edge of ``clk`` where valid and ready are both high.

The processing behind these ports is described in the Pinfish-RACH specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - main clock, 625 ps (the 1.47 GHz part runs it at 680 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low
   * - ``antN_tdata`` (N = 0 to 3)
     - in
     - 128
     - ``clk``
     - four samples of antenna N
   * - ``antN_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``antN_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a window
   * - ``antN_tready``
     - out
     - 1
     - ``clk``
     - beat accepted when high with ``antN_tvalid``
   * - ``desc_data``
     - in
     - 64
     - ``clk``
     - descriptor
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - descriptor queue has room
   * - ``res_data``
     - out
     - 128
     - ``clk``
     - result beat
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result beat valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - result beat taken when high with ``res_valid``
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 5 ns, asynchronous to ``clk``. The stream, descriptor and result ports do not need
       ``reg_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``reg_irq``
     - out
     - 1
     - ``reg_clk``
     - interrupt, high while a STATUS bit enabled in IRQ_ENABLE is set
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, passes the reset pins around their synchronizers
   * - ``scan_in``
     - in
     - 36
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 36
     - shift
     - chain outputs

Antenna 0 feeds ``u_part_sw``, 1 ``u_part_se``, 2 ``u_part_nw`` and 3 ``u_part_ne``. The streams, ``clk`` and
``rst_n`` enter the south edge at the spine. The other ports sit on the west edge of the arm.

Every output leaves a flip-flop. Every input is registered at the boundary except ``res_ready``, which drives the load
enable of the result output register directly, because a registered ready would show a beat twice. The budgets below
hold in ``func`` mode and count from the mean clock arrival at the port registers, which sit within 30 ps of that
mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``antN_*``
     - 270 ps
     - 270 ps
   * - ``desc_*``, ``res_*``
     - 340 ps
     - 340 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``reg_irq``
     - 2.2 ns of ``reg_clk``
     - 2.2 ns of ``reg_clk``

In ``shift`` mode (``scan_en`` = 1, ``scan_mode`` = 1) both clocks run at 10 ns. Chain numbering and the chains'
inversion are given in the specification's Scan section.

Sample streams
--------------

Each stream is AXI4-Stream with ``tdata``, ``tvalid``, ``tlast`` and ``tready`` only. A source holds a beat and
``tvalid`` until the beat is accepted, and never makes ``tvalid`` wait for ``tready``.

A beat carries four complex samples of 16-bit two's complement I and Q. Sample 0 is the earliest. A burst must
arrive as I + jQ = A exp(j phi) with phi as in 3GPP TS 45.004, so that the phase rises by pi/2 over a symbol for
alpha = +1. A front end that delivers the conjugate (Q negated) finds no burst at its lag and can report false
peaks at other lags.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - sample 0, I
   * - [31:16]
     - sample 0, Q
   * - [32s+15:32s]
     - sample s, I (s = 0 to 3)
   * - [32s+31:32s+16]
     - sample s, Q

A window is 320 beats with ``tlast`` on the last one. Sample n of a window (n = 0 to 1,279) is sample n mod 4 of
beat n/4, rounded down. A window with an early or a missing ``tlast`` is closed bad and skipped, as the window
writer rules of the specification state. It sets the antenna's STATUS bit. After an early ``tlast`` on beat k, a
piece of exactly 319 - k beats with ``tlast`` on its last beat is taken as the rest of the same window, so the next
window keeps its number. After ``rst_n`` the first beat accepted on a stream is beat 0 of a window, so a source
restarts at a window boundary.

Windows are numbered w = 0, 1, 2 and on from reset, searched or skipped alike. Window w combines bank turn w of each
antenna with descriptor w, both counted from 0 since reset.

Descriptors
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - tag
     - returned in every result beat of the window
   * - [34:32]
     - sequence mask
     - bit q enables peaks of sequence q. With 0 the window reports a single beat with count 0
   * - [63:35]
     - reserved
     - ignored

The descriptor queue holds four descriptors. ``desc_ready`` is high while the queue has room and the block is not in
reset. The queue takes exactly the descriptor offered at a rising edge where ``desc_valid`` and ``desc_ready`` are
both high, whatever ``desc_valid`` did before, so ``desc_valid`` may fall before the descriptor is taken.

Results
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - tag
     - the window's descriptor tag
   * - [34:32]
     - count
     - peaks reported for the window, 0 to 4
   * - [36:35]
     - index
     - this beat's place among them, 0 to count - 1, and 0 when count is 0
   * - [37]
     - bad
     - the window was skipped as bad, count is 0
   * - [39:38]
     - sequence
     - sequence q of the peak
   * - [55:40]
     - timing advance
     - 4L + r - TA_REF in 1/16 symbol, 16-bit two's complement
   * - [71:56]
     - energy
     - stored 16-bit code of the peak's combined energy
   * - [104:72]
     - noise mean
     - N, 33 bits
   * - [111:105]
     - zero
     -
   * - [127:112]
     - window number
     - w modulo 65,536

A searched window with peaks gives count beats, strongest first, with index 0 to count - 1. A searched window
without a peak gives one beat with count 0, sequence, timing advance and energy 0 and the window's noise mean. A
skipped window gives one beat with bad = 1, count 0 and every field except tag and window number 0.

Results leave in window order. ``res_valid`` and ``res_data`` come from the output register. A beat moves when
``res_valid`` and ``res_ready`` are both high at a rising edge, and each beat is shown until it moves.

Registers
---------

``reg_addr`` is a byte address and bits [1:0] are ignored. Reads of unmapped addresses give 0, and writes to them or
to read-only registers are ignored. Both still complete with ``reg_ack``. Bits outside a register's field read 0 and
are ignored on writes. Only ``rst_n`` resets the registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x52414348
     - block identifier
   * - 0x004
     - CONFIG
     - RO
     - 0x00000006
     - [3:0] ``LAG_ENGINES``
   * - 0x010
     - THRESH_FACTOR
     - RW [11:0]
     - 0x080
     - CFAR factor F in 1/16 units (0x080 is 8.0)
   * - 0x014
     - TA_REF
     - RW [15:0]
     - 0x0000
     - signed timing advance reference in 1/16 symbol
   * - 0x020
     - SEQ0_LO
     - RW [31:0]
     - 0x5599FED2
     - shadow TS0, bit i is b_0(i)
   * - 0x024
     - SEQ0_HI
     - RW [8:0]
     - 0x03C
     - shadow TS0, bit i is b_0(32 + i)
   * - 0x028
     - SEQ1_LO
     - RW [31:0]
     - 0xF4611F2A
     - shadow TS1, low bits
   * - 0x02C
     - SEQ1_HI
     - RW [8:0]
     - 0x164
     - shadow TS1, high bits
   * - 0x030
     - SEQ2_LO
     - RW [31:0]
     - 0xB06AE4F7
     - shadow TS2, low bits
   * - 0x034
     - SEQ2_HI
     - RW [8:0]
     - 0x1DD
     - shadow TS2, high bits
   * - 0x038
     - SEQ_COMMIT
     - W1 [0], RO [0]
     - 0
     - writing 1 to bit 0 asks for the shadow set to become active at the next search start. Reads give 1 while
       that commit is pending
   * - 0x040
     - STATUS
     - W1C [3:0]
     - 0
     - bit N is set when antenna N closes a window bad, and stays set until cleared. Bits enabled in IRQ_ENABLE
       drive ``reg_irq``
   * - 0x044
     - WINDOWS
     - RO [31:0]
     - 0
     - windows searched, each counted when its search starts, wrapping
   * - 0x048
     - BAD_WINDOWS
     - RO [31:0]
     - 0
     - windows skipped as bad, each counted when its skip starts, wrapping
   * - 0x04C
     - IRQ_ENABLE
     - RW [3:0]
     - 0
     - bit N enables STATUS bit N onto ``reg_irq``
   * - 0x060 to 0x074
     - ACT_SEQ0_LO to ACT_SEQ2_HI
     - RO
     - as SEQ0_LO to SEQ2_HI
     - active set, in the layout and order of the shadow set

The sequence bits are those of the specification's sequence table. ACT_SEQ0_LO is at 0x060, ACT_SEQ0_HI at 0x064 and
so on to ACT_SEQ2_HI at 0x074.

Register port
-------------

The port is a four-phase handshake on ``reg_clk`` with one access at a time.

#. With ``reg_req`` and ``reg_ack`` low, the requester drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. These stay stable while ``reg_req`` is high.
#. The block raises ``reg_ack`` once the access is done. A write has then landed in the register file. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The requester lowers ``reg_req``.
#. The block lowers ``reg_ack``. The requester may start the next access after that.

A request is taken only while neither domain is in reset, as seen in ``reg_clk``. The minimum low time of each reset
is given in the specification's Clocks and resets section.

.. list-table::
   :header-rows: 1

   * - Port state when the reset comes
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - idle, or ``reg_req`` rises during the reset
     - the request waits with ``reg_ack`` low until the ``clk`` domain has left reset, then completes once
     - the request waits until ``reg_rst_n`` has ended
   * - request taken, ``reg_ack`` not yet high
     - the request is sent again after the reset and completes once, so a write lands once after the reset and a
       read returns a value from after it
     - ``reg_ack`` stays low and the port returns to idle. A write lands at most once, and only if it reached the
       ``clk`` domain before the reset
   * - ``reg_ack`` high
     - ``reg_ack`` stays high until ``reg_req`` falls. A write acknowledged before the reset is wiped by it
     - ``reg_ack`` falls at the first ``reg_clk`` edge of the reset and the port returns to idle

After ``reg_rst_n`` alone the port is idle, so a ``reg_req`` that is still high when the reset ends is taken as a new
request and the access is done again. A requester in the ``reg_clk`` reset domain lowers ``reg_req`` during the
reset. When both resets are asserted, the register file is reset, the port returns to idle and a request waits until
both have ended. ``reg_rst_n`` alone leaves the register contents and every other port except ``reg_irq``
untouched.

Interrupt
---------

``reg_irq`` is a level on ``reg_clk``. It is high while any STATUS bit enabled in IRQ_ENABLE is set, as seen
through a two-flop synchronizer in ``reg_clk``, and it leaves that synchronizer's second flop. Software takes it
low by clearing the STATUS bits (write one) or their enable bits. The SoC takes it as a level interrupt.

The timing below counts rising ``reg_clk`` edges from a reference event. Edge 1 is the first rising ``reg_clk`` edge
after the event, edge 2 the next one, and so on. Edges before a reference edge A are A - 1, A - 2. ``reg_irq``
changes at edge k when it has its new value after edge k and its old one before it. The two clocks are
asynchronous, so each change is given as a window of edges. An RTL simulation, which has no metastability, gives
the earliest edge of the first row's window and edge A - 1 for a change tied to ``reg_ack``.

.. list-table::
   :header-rows: 1

   * - Event
     - Reference
     - ``reg_irq``
   * - bad close of a window whose bank is free, bit enabled, ``reg_irq`` low
     - the ``clk`` edge 5 cycles after the ``clk`` edge E0 that accepts the closing beat at the port
     - rises at edge 2 or 3
   * - IRQ_ENABLE write that enables a STATUS bit that is set
     - the ``reg_clk`` edge A at which ``reg_ack`` rises
     - rises at edge A - 2, A - 1 or A
   * - write that leaves no enabled bit set (STATUS write-one-to-clear or IRQ_ENABLE write)
     - the ``reg_clk`` edge A at which ``reg_ack`` rises
     - falls at edge A - 2, A - 1 or A

The closing beat at E0 is the ``tlast`` beat of a window with an early ``tlast``, beat 319 of a window without
``tlast``, or in drop mode the beat that brings the dropped count to 320, with or without ``tlast``. The antenna's
STATUS bit is set at the fourth ``clk`` edge after E0 and the interrupt level at the fifth. The beat is in the stream
slice at E0 and then passes the window writer's input register, its error flag, the register file's error register
and STATUS, one cycle each. With the
nominal periods (625 ps or 680 ps, and 5 ns) at most one ``reg_clk`` edge falls within those 3.1 to 3.4 ns, so
``reg_irq`` rises at edge 2, 3 or 4 counted from E0 itself. A second bad close while ``reg_irq`` is high changes nothing at the pin.

A write lands in the register file two ``clk`` cycles after the request has passed its synchronizer, and the level
follows one cycle later, at the same ``clk`` edge at which the bridge toggles its answer back to ``reg_clk``. The
answer and the level cross in synchronizers of the same kind, and ``reg_ack`` rises one ``reg_clk`` edge after the
answer has crossed. So ``reg_irq`` never changes after the ``reg_ack`` of the write that changes it, and may change
up to two edges before it.

Closing beats that wait
~~~~~~~~~~~~~~~~~~~~~~~

The port can accept a closing beat that the window writer cannot take yet, because the bank that the close needs
still holds a window. This happens for the closing beat of a window of one to three beats, which the port takes
ahead while both banks of the antenna are full, and for the beat that brings the dropped count to 320, which waits
for a free bank. The window then closes when the bank is released, which no port shows, and the level follows that
close by 3 ``clk`` cycles. The port takes at most three beats ahead of a full bank, so the closing beat of a longer
window is accepted only after its bank has been released, and the table above applies to it.

A testbench at the ports checks a close that may have waited against two bounds:

* ``reg_irq`` does not rise before edge 2 counted from the ``clk`` edge 5 cycles after E0.
* ``reg_irq`` is high by edge 3 counted from the ``clk`` edge after which the window's bad result beat is first
  shown (``res_valid`` high, bad = 1, that window number). The skip that gives that beat follows the close on all
  four antennas, and the beat is shown no sooner than 3 ``clk`` cycles after the level has risen.

Both bounds hold for every bad close of an enabled bit while ``reg_irq`` is low, provided no write clears the bit or
its enable in between.

Resets
~~~~~~

``reg_irq`` is cleared by the bridge's link reset, which is asserted at once while either ``rst_n`` or ``reg_rst_n``
is low. It is released at edge 2 counted from the moment both are high, or at edge 3 when that moment misses the
setup time of a ``reg_clk`` edge, and ``reg_irq`` follows the level two edges later. The interrupt level and
IRQ_ENABLE are in the register file, which only ``rst_n`` resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - During the reset
     - After the reset
   * - ``rst_n`` alone
     - low from the assertion on
     - low. STATUS and IRQ_ENABLE are 0, so ``reg_irq`` stays low until IRQ_ENABLE is written and a new bad close
       sets an enabled bit
   * - ``reg_rst_n`` alone
     - low from the assertion on. A bad close during the reset still sets its STATUS bit
     - rises at edge 4 counted from the release, or at edge 5 when the release misses a setup time, if an
       enabled STATUS bit is set, otherwise stays low
   * - both
     - low from the assertion on
     - as after ``rst_n`` alone

The minimum low times of the specification's Clocks and resets section cover the interrupt. The synchronizer is
cleared without a clock edge, and the level is cleared at the first ``clk`` edge of ``rst_n``, long before the link
reset is released.

Ports in reset
--------------

While ``rst_n`` is asserted and until the block has left reset, ``antN_tready``, ``desc_ready`` and ``res_valid`` are
low. They fall at once when ``rst_n`` is asserted, before the reset pipeline has carried it through the block, and
rise no sooner than the first cycle after the block leaves reset. The reset empties both window banks of every
partition and the descriptor and result queues, restarts the window count at 0 and sets the write banks, the bank
turn and the energy bank to 0. The first transfer after reset can take place in the first cycle in which the
port's ready or valid is high. ``reg_irq`` is low in either reset, as the Interrupt section gives.

Requests that meet
------------------

Wherever two requests can meet on one register, bank, queue or port, the tables below give the outcome. Where the
order is free, the row says so, and either outcome is correct.

Registers and searches
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - THRESH_FACTOR or TA_REF written during a search
     - each window uses the values held in the cycle of its heads' ``search_start``, snapshotted for its CFAR and
       timing advance. A write that lands in that cycle or later applies from the next search on
   * - when a write counts for a searched window w, seen at the ports
     - window w's search cannot start before the last beat of window w is accepted on all four antennas and its
       descriptor is accepted. A write acknowledged before the later of these transfers applies to window w. A write
       whose ``reg_req`` rises after window w's first result beat is shown (``res_valid`` high) does not. Between the
       two either outcome is allowed
   * - shadow set and SEQ_COMMIT
     - the shadow set is copied to the active set in the cycle of the next heads' ``search_start`` and the commit
       stops pending. A skip copies nothing. The copy takes the shadow registers as they stand in that cycle, so a
       shadow write landing after the commit and before the copy is included and one landing in the copy cycle is
       not. A commit written in the copy cycle stays pending for the following search start
   * - SEQ_COMMIT written while window w is searched
     - window w keeps the set that it started with for all of its lags, also for the last ones, which the engines
       finish after the next window's start. The next searched window and every later one use the new set
   * - SEQ_COMMIT written again while a commit is pending, or written with bit 0 low
     - a second commit changes nothing, and the shadow set is copied once at the next search start. A write with
       bit 0 low neither commits nor cancels a pending commit
   * - read of SEQ_COMMIT or the active set in the copy cycle
     - the value before or after the copy. The order is free
   * - read of WINDOWS or BAD_WINDOWS while it counts
     - the read samples the whole counter in one ``clk`` cycle between the request and ``reg_ack``. It returns the
       value before or after an increment in that cycle, never a mix. The order is free
   * - STATUS write-one-to-clear and a new bad close on that bit in the same cycle
     - the new error wins and the bit stays set. Other bits follow the write. If the bit is enabled, ``reg_irq``
       stays high, or rises as for any bad close
   * - STATUS write-one-to-clear a few cycles after a bad close on that bit
     - the bit is cleared. The level was high for those cycles, so ``reg_irq`` may show a pulse of one ``reg_clk``
       cycle or more, or none. Any pulse ends no later than the write's ``reg_ack``. The order is free
   * - IRQ_ENABLE write and a bad close in the same cycle
     - the STATUS bit is set whatever is written. The level is taken from the new IRQ_ENABLE and the new STATUS,
       so ``reg_irq`` rises, or stays high, only if the written value enables a bit that is set. A bad close a few
       cycles before a write that disables its bit may show as a pulse, as for a clear. The order is free
   * - read of STATUS while ``reg_irq`` is rising or falling
     - the read samples STATUS in one ``clk`` cycle between the request and ``reg_ack``. It can return a bit set
       before ``reg_irq`` has risen for it, since ``reg_irq`` follows STATUS by one ``clk`` cycle and the
       synchronizer. A clearing write has taken ``reg_irq`` low by its own ``reg_ack``, so a later read never finds
       the cleared bits while ``reg_irq`` is still high from them. The order is free
   * - bad closes on several antennas in one window
     - each antenna sets its own STATUS bit. The window is skipped once, gives one bad result beat and adds one to
       BAD_WINDOWS, which counts windows and not antennas
   * - two writes to one register
     - they land in the order of the port, since the port has one access at a time
   * - register access while ``rst_n``, ``reg_rst_n`` or both are asserted
     - as the table of the Register port section gives. No request is taken while either domain is in reset, as
       seen in ``reg_clk``. A request raised in the first ``reg_clk`` cycle after the reset ends completes once

Windows, descriptors and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - descriptor without a window
     - it waits in the queue. ``desc_ready`` falls when four are queued
   * - window without a descriptor
     - it waits in its bank. The writer fills the other bank and then holds ``antN_tready`` low until a bank is
       released
   * - partitions finish a window at different times
     - the search waits until all four hold the window
   * - window marked bad in any partition, and its descriptor
     - the window is not searched. Its skip waits for a descriptor and for result room as a search does, and it uses
       the descriptor of its window number. One result beat with bad = 1 carries that descriptor's tag and the
       window number, in window order. The descriptor's sequence mask is not used. The bank is released in all four
       partitions and BAD_WINDOWS counts the window. A window without a descriptor waits in its bank, bad or good
   * - results back-pressured
     - no search or skip starts while the result queue has fewer than 8 free entries, counting four for each window
       started whose beats are not all pushed. A window's beats go into the room kept at its start, so a stall
       never stops a search that has started. Descriptors then queue and windows stay in their banks. Nothing is
       lost or shown twice. The 16 entries include the beat in the output register
   * - ``res_ready`` and a new result in the same cycle
     - the queue keeps window order and shows each beat until it moves
   * - transfer offered while ``rst_n`` is asserted
     - as the Ports in reset section gives. A stream beat or descriptor offered is not taken, and a result beat that
       was shown and had not moved is lost with the queue
