Koror-TSM specification
=======================

Koror-TSM is the track stitcher of the linear tape drive SoC. It takes the detected byte
streams of 16 read channels, places each byte at its true offset in a per-track buffer across
dropouts, holds the tracks against the formatter's data-set sync, and sends each data set to
the ECC decoder in codeword order with byte-erasure flags. The block is built flat in sky130hd
as one level, ``koror_tsm``, at 12.0 ns (83.33 MHz) at ss_100C_1v60. Ports and registers are
given in the interface description (doc/interface.rst). This document is the plan of the
block and settles every rule that the architecture plan leaves open.

Revision A is described here. Revision B (legacy format) keeps this outline, the pin places
and the macro places.

Data sets and positions
-----------------------

A data set is 512 bytes from each of the 16 tracks, 8 KB in all, or 2,048 32-bit words. It
takes at least 3,072 cycles to arrive, since a track brings at most one byte every 6 cycles,
and 2,048 cycles to drain at one word per cycle.

Every track has a byte position of 10 bits. Bit 9 is the half, bits 8:0 the byte within the
data set. Byte ``b`` of a data set lies in word row ``b[8:2]`` at byte lane ``b[1:0]``, and
lane 0 is bits 7:0 of the word. Consecutive data sets use alternate halves. Positions and the
reference are compared modulo 1,024, as signed distances from -512 to 511.

SRAM macro m (``sky130_sram_2kbyte_1rw1r_32x512_8``) holds tracks m and m + 8. Port 0
writes, port 1 reads, and ``dout0`` is unused. The word address is {t[3], half, row[6:0]},
so a track's 1 KB is two halves of 128 words.

The block is split into two regions of four macros. Region 0 holds macros 0 to 3 and tracks 0
to 3 and 8 to 11, region 1 macros 4 to 7 and tracks 4 to 7 and 12 to 15. A track's front end,
its estimators and its macro lie in its region. Within a region a track's place is
p = {t[3], t[1:0]}, and the chains of the region pass its front ends in the order of p.

After a core reset every track is at position 0 of half 0, and the first byte that a channel
delivers after the reset is byte 0 of data set 0.

Tracks
------

Channel rules
~~~~~~~~~~~~~

The read channel of track t drives ``ch_byte``, ``ch_byte_valid``, ``ch_resync``,
``ch_dropout`` and ``ch_state`` for its track. We rely on these rules:

- at most one valid byte every 6 cycles;
- ``ch_dropout`` and ``ch_resync`` are one-cycle pulses and never high together;
- ``ch_resync`` comes at least 24 cycles after the track's ``ch_dropout``, and the next
  ``ch_dropout`` at least 24 cycles after ``ch_resync``;
- ``ch_state`` is valid in the cycle of ``ch_dropout``. Bits 15:0 are the channel's byte
  frequency, in bytes per cycle as an unsigned fraction of 16 bits (one byte every 6 cycles is
  10,923). Bits 31:16 are timing and gain state that the block only stores.

A byte in the cycle of ``ch_dropout`` or between ``ch_dropout`` and ``ch_resync`` is ignored.
A byte in the cycle of ``ch_resync`` is the first byte after the dropout.

Input stage and restore
~~~~~~~~~~~~~~~~~~~~~~~

Every ``ch_`` input goes straight into an input register in ``tsm_state_store``, beside the
track's pins. On ``ch_dropout`` the 32-bit ``ch_state`` is saved.

Every ``ch_resync`` returns the state saved at the track's last dropout (zero if there was
none since the core reset). The channel launches ``ch_resync`` at edge E0. The input register
captures it at E1, the read stage takes it at E2, and the output register launches
``ch_restore_valid`` high for one cycle, with ``ch_restore_state``, at E3. The channel
samples them at E4, so the restore takes exactly 4 cycles, the limit. No logic may be added to
this path. ``ch_restore_state`` holds its value until the next restore.

The saved 16-bit frequency is sent from the state store to the front end on a one-bit serial
link, least significant bit first, in the 16 cycles after the dropout is captured. Every
dropout sends it again.

Positions across a dropout
~~~~~~~~~~~~~~~~~~~~~~~~~~

A track in normal operation places each byte at its position and advances the position by
one. On a dropout the position stops, the open fragment is closed and a timer counts cycles.
The timer saturates at 65,535, and a ``ch_dropout`` during the dropout neither restarts it
nor takes it past 65,535.

At the following ``ch_resync`` the front end asks one of its region's gap estimators for the
number of bytes lost:

- elapsed = the number of cycles between the edges at which the dropout's first
  ``ch_dropout`` and ``ch_resync`` were driven, saturated at 65,535;
- lost bytes = (elapsed x frequency + 32,768) >> 16, with the frequency saved at the dropout.

The next fragment starts at the position of the dropout plus the lost bytes, modulo 1,024.
The estimate returns within 11 cycles of the resync's capture. Bytes that arrive before it are
held in a queue of two and placed once it is known. A third early byte can only come from a
channel that breaks the byte-rate rule. It is dropped, and its position is still counted, so
the bytes after it keep their offsets.

A ``ch_resync`` with no dropout before it changes no position. A ``ch_dropout`` during a
dropout saves the new state, and the estimate uses that state's frequency, but the position
stays at the first dropout and the timer keeps counting from it.

Gap estimators
~~~~~~~~~~~~~~

Each region has one arbiter and two estimators. Estimator 2r serves the even tracks of region
r and estimator 2r + 1 its odd tracks. A front end raises its request in the cycle after it
captures the resync. In every cycle the arbiter grants the lowest requesting track of each
parity, and the granted front end drives its 16-bit elapsed count and its 16-bit frequency
onto the region's request bus. The bus has one 32-bit half for each parity, chained through
the four front ends of that parity, and each of them ORs in its operands only while it is
granted. The estimator registers the operands at the end of the grant cycle, so request,
grant and operand transfer take one cycle. Requests come at most once per resync, so a track
waits at most 3 cycles for its grant.

The estimator computes in three register stages and broadcasts the lost bytes modulo 1,024,
with the track's index {t[3], t[1]} among the four tracks of its parity, to those four front
ends. The front end whose index matches applies the estimate in the next cycle.

Packing and writing
~~~~~~~~~~~~~~~~~~~

The packer gathers the bytes of one word row. It hands the word and its byte mask to the
holding register when lane 3 is filled, at a dropout, and when the next byte lies in another
row or half or follows a break. A resync hands no word on: its break travels with the next
byte, also while earlier bytes still wait in the early queue. A filled word waits in the packer while the holding register is occupied. If the
holding register is still occupied when the next byte or a break forces the hand-off, the
packer's word is dropped. The
holding register writes its word through the slice's arbiter into SRAM port 0, with
``wmask0`` set to the word's mask.

A track writes only while it is inside the window and while the half it writes is not frozen
(see Tables and Drain interlock). While a track is lagged out or led out, arriving bytes are
dropped and the packer and holding register are emptied. Bytes that are never written are not
covered by a fragment and are sent as erased.

The two tracks of one macro (tracks m and m + 8) share port 0. When both request in one
cycle the slice grants them in turn (round robin). A track writes at most once every 4
bytes, so one grant every 24 cycles, and the arbiter never holds a track back by more than
one cycle.

Fragment tables
---------------

Each track has one table bank for each half. A bank holds ``FRAG_ENTRIES`` + 1 entries of
(start, end, erased), with start and end as byte offsets 0 to 511 and end inclusive.
``FRAG_ENTRIES`` is a parameter from 2 to 6.

A fragment is a run of bytes written without a break. The table records what is written:

- a write whose first byte follows the end of the bank's last entry, with no break since that
  write, extends that entry;
- any other write opens the next entry at its first byte;
- a break is a dropout, a resync, a dropped byte or word, and a lag-out or lead-out, and it
  lies between the bytes that arrived before it and those that arrive at or after it, also
  while earlier bytes still wait in the early queue;
- a write into the other half opens an entry in that half's bank, so a fragment that is open
  at a data-set end is closed there and continues in the other bank.

A data set with d dropouts in a track has d + 1 fragments there, so the extra entry lets
``FRAG_ENTRIES`` dropouts be recorded. When every entry of a bank is in use, a new fragment
gets none, and its bytes are sent as erased. The ``table_full`` interrupt is raised.

A byte of a frozen bank is good when an entry that is not erased covers it, and erased
otherwise. When a data set is complete its banks are frozen for the erasure lookup, and they
are cleared when its drain ends.

Deskew
------

Reference
~~~~~~~~~

``ds_sync`` is a one-cycle pulse that marks the start of each data set on the formatter's
reference. Until the first pulse after a core reset the reference stays at 0 and the window
check is off. At the first pulse the reference is set to byte 0 of half 0. At each later
pulse the reference half toggles and the byte is set to 0.

Between pulses the reference advances at the byte rate measured over the previous interval:
it advances 512 bytes in L cycles, where L is the number of cycles between the last two
pulses, limited to 3,072 to 65,535. For the first interval L is 3,072, the nominal rate of
one byte every 6 cycles. A distributed-difference counter adds 512 each cycle and advances the
reference by one byte when the sum reaches L, keeping the remainder. With ``ds_sync``
sampled at edge s, the reference is byte 0 from edge s + 1 and byte n from edge
s + 2 + ceil(n L / 512). The reference byte saturates at 1,023 if a pulse is late.

A tape that runs slower than nominal by more than the window over the first interval makes
all tracks lag out in the first data set after reset. From the second data set on the
measured rate holds them.

Window check and stall
~~~~~~~~~~~~~~~~~~~~~~

The window register w (0 to 63) gives the bounds ref - w and ref + w. The deskew unit
broadcasts both bounds from registers. A front end compares with the bounds of the reference
two edges earlier:

- lead: the holding register is occupied and the signed distance of its first byte from
  ref + w is positive;
- lag: the signed distance of the track's next position from ref - w is negative.

Each front end ORs its registered lead into a lead chain that passes the eight front ends of
its region. The deskew unit ORs the two chains into the stall, which goes to every slice's
arbiter in the same cycle, so the very next SRAM write is blocked. The check and stall take
one cycle. The lead and completion chains have no register, because a register at a hop would
let the writes of the following cycles pass. Synthesis keeps every module boundary, so each
chain stays one gate per front end.

The deskew unit counts stall cycles until two cycles in a row pass without a stall, which
lets both tracks of every macro write their waiting words. The 16th stall cycle counted ends
with a lead-out, and so does every further stall cycle before the count restarts. Every track
that leads in such a cycle is led out: its open fragment is marked erased, its writes are
blocked, and its lead no longer counts towards the stall. It stays led out until its next
position lies within the window again. A healthy track receives at most 3 bytes during 16
stall cycles, which its packer holds, so tracks that run ahead of the window erase only their
own bytes, however their stalls follow one another.

A track that lags is lagged out: its open fragment is marked erased and its writes are
blocked. A frozen bank is final, so a fragment that lies in a frozen bank is never marked. In normal operation the flag follows the comparison. During a dropout and until the
estimate returns it is held once set, since a track in a long dropout falls so far behind that
the distance wraps.

The window is limited to 63 bytes so that skew alone never makes a track wait for a frozen
half (see Drain interlock). Working copies of the window are taken at each ``ds_sync``, so a
write takes effect from the next data set. The copy applies to every track from that pulse,
including a track that is still writing the data set before it.

Completion
~~~~~~~~~~

The deskew unit keeps the oldest half that is not complete and broadcasts it to the front
ends. Its data set is complete when the reference has left the half and every track is lagged
out or has passed it: its position lies in the other half and it holds no unwritten word of
this half in its packer or holding register. Each front end ANDs its own result into a
combinational chain through the front ends of its region, and the deskew unit takes the two
chain ends. At completion the half is frozen and handed to the merge. The condition on the
reference keeps a stopped tape, on which every track lags out, from completing one half after
another. A half that is cleared while the reference lies in it does not complete until the
reference has left it again.

Drain interlock
---------------

A half stays frozen from its completion until its drain ends. A front end does not write into
a frozen half. Its word waits in the holding register, and bytes that arrive meanwhile are
dropped once the packer must hand on a word. A waiting word that falls more than 512 - w
bytes behind the reference has a positive signed distance from ref + w, so it leads and is
led out like any other. Writing resumes with the first word after the half is cleared,
which starts a new fragment.

A track that is lagged out when its half completes has lost the rest of that data set. Its
words for that half are discarded, also after the half is cleared, until its position and its
words have left the half or the window's upper bound lies in that half again, and those bytes
stay erased in the completed set. They do not count as dropped. Once the upper bound lies in
the half again, a word there inside the window belongs to a later data set, and it is written
like any other, so a dropout that takes the position from a half of one data set to the same
half of a later one loses only the rest of the completed set. Only words of the next data set
wait for a frozen half.

With m_ready high, set N drains within about 2,060 cycles of its completion. The first byte
of set N+2 reaches that half no sooner than (512 - 2w) x 6 cycles after the completion, or
2,316 cycles at w = 63, so the wait happens only under long backpressure on ``m_ready``. The
bytes lost then are erased and never sent stale.

Merge
-----

Order
~~~~~

The merge drains complete data sets in the order in which they complete. It reads a data set
row by row, 128 rows of 16 words. Within row r, word p (p = 0 to 15) comes from track
(p + rotation) mod 16, so consecutive reads go to different tracks. The rotation register is
copied when a drain starts, so a write takes effect from the next data set.

Read pipeline
~~~~~~~~~~~~~

The sequencer drives one read-position bus {valid, track, half, row} to every slice and front
end from registers, launched at edge c. The slice of macro track[2:0] registers it at c+1 into
the flops that drive ``csb1`` and ``addr1``, with the address {track[3], half, row}. The SRAM
samples them at c+2 and gives ``dout1`` after the falling edge, and the capture register
beside the macro takes it at c+3, with a valid flag.

The read word is selected within the read channels by two OR chains through the slices. The
south chain runs from slice 1 to slice 0 in C0, up the west column to slice 2 and on to slice
3; the north chain runs from slice 7 to slice 6 in C4, down the west column to slice 4 and on
to slice 5. Both end at the merge at C2's east end, so each chain crosses C2 once, from west to
east. In the cycle after edge c+3 the capturing slice ORs its word and valid
flag into the chain, and every other slice passes the chain on unchanged, so only one word and
its valid pass between read channels. Only one slice captures in a cycle, so the merge ORs the two chain ends
and registers the word at c+4. It enters the skid buffer at c+5.

The front end of the addressed track registers the bus at c+1, looks up the four bytes of the
row in its frozen bank and launches the four erasure bits from a register at c+3. Every other
front end returns zeros. The bits pass an OR chain through the front ends of each region
without a register, so every track's flags reach the merge in the same cycle. The merge ORs
the two chain ends and registers them at c+4, beside the word.

Stream handshake
~~~~~~~~~~~~~~~~

A word is transferred at an edge where ``m_valid`` and ``m_ready`` are both high. The live
``m_ready`` enables the output register. The sequencer issues a read whenever the reads in
flight plus the words held in the skid buffer and output register leave room for it, whatever
the state of ``m_ready``. So the first word of a data set is offered while ``m_ready`` is low,
and the skid buffer, sized for the whole loop from issue to output, keeps one word per cycle
while ``m_ready`` stays high.

The drain of a half ends once its last read has been issued and its last erasure lookup is
done. The half is then cleared and may be written again. While ``m_ready`` stays high and the
next data set is already complete, its drain issues its first read 6 cycles after the last
read of the drain before it, so the two data sets leave with 5 idle cycles between them.

Registers
---------

The AXI4-Lite interface lives in the ``s_axi_aclk`` domain and the registers in the core
domain. ``s_axi_aclk`` is ``clk`` divided by two upstream, with coincident rising edges, so
paths between the domains are ordinary timed paths and there are no synchronizers between
them. A write crosses as a request level held by the interface and an acknowledge level
returned by the core. A read samples the core registers directly. The register map is in the
interface description.

Resets
------

Each raw reset goes only into its own synchronizer of two plain flip-flops, with no
asynchronous clear, so both assertion and release are synchronous to that domain's clock. Two
more flops delay the synchronized reset before it reaches the domain, and ``test_mode``
bypasses all four. Every other flop takes the delayed reset as a synchronous reset. A clock gate's enable includes the reset, so that gated registers are reset
too.

- Core reset (``rst_n``) alone: the front ends, tables, deskew, merge, stream and registers
  return to their reset values. ``m_valid`` and ``ch_restore_valid`` are low and channel inputs
  are ignored. The AXI4-Lite port holds its ready outputs low. An accepted write reaches the
  registers at the first ``clk`` edge after its acceptance, and if the core reset has taken
  effect by then the write is lost and answered SLVERR.
- AXI4-Lite reset (``s_axi_aresetn``) alone: the interface drops the transaction in flight and
  returns to idle. The registers keep their values, and the core is not disturbed.

A reset takes effect on the fourth rising edge of its clock after the raw reset is sampled
low. Each domain leaves reset on the fourth rising edge of its clock after its raw reset is
sampled high, and the first access after that edge is served.

The AXI4-Lite ready outputs are registers. A core reset can begin at the ``clk`` edge in the
middle of an ``s_axi_aclk`` cycle, so the interface reads the core synchronizer's output and
the first delay flop, and raises a ready only when no core reset can begin in the next
``s_axi_aclk`` cycle. This is why the synchronized reset is delayed by two flops.

Clocking, scan and clock gating
-------------------------------

- ``clk`` (12.0 ns) clocks everything but the AXI4-Lite interface, which runs on
  ``s_axi_aclk`` (24.0 ns). In shift mode both ports run at 20 MHz.
- Register banks with an enable (saved state, table entries, packer word, holding register,
  restore output, counters) are gated by ``tsm_clock_gate``, a wrapper of
  ``sky130_fd_sc_hd__sdlclkp``, whose test enable is ``scan_en``.
- Every flop is a scan flop, in 16 chains stitched by placement. ``s_axi_aclk`` flops have a
  chain of their own. In function mode ``scan_out`` is held at 0 by ``test_mode``.

Floorplan
---------

Utilization is the standard-cell area of the netlist entering placement, after scan
replacement and before taps, the clock tree and repair, over the core area less the macro
area. The outline was set at the RTL freeze (commit e8d1e84) from that netlist's 482,344 um2
at 44%, as a 3:2 die, taller than wide, with a core margin of about 20 um, and it is frozen:
the flow takes the die as given and stops if the core comes out different. The eight macros
take 8 x 683.1 x 416.54 = 2,276,308 um2.

.. list-table:: Frozen outline
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 1,534.32 x 2,301.48 um, 3,531,207 um2
   * - core
     - 1,494.08 x 2,257.60 um
   * - free area (core less macros)
     - 1,096,727 um2
   * - cell area entering placement, revision A at commit 07fe94f
     - 440,898 um2, 40.2%
   * - revision B's limit at 48%
     - 526,429 um2

The macros stand unrotated in two columns of four, rows counted from the south. Macro m lies
in row m/2 + 1 and in the west column for even m. Rows 1 and 3 are mirrored (MX), so the write
channels C1 and C3 face the ``din0`` edges and the read channels C0, C2 and C4 face the
``dout1`` edges. Region 0 (macros 0 to 3, tracks 0 to 3 and 8 to 11) writes in C1 and region
1 (macros 4 to 7, tracks 4 to 7 and 12 to 15) in C3. Each macro's top edge lies 0.8 um above a
multiple of 6.9 um.

.. list-table:: Columns and channels (candidate A of run record 07, as changed in run record 08)
   :header-rows: 1

   * - part
     - size
     - holds
   * - west strip
     - 75.88 um wide
     - channel pins, state stores, at most 45% of it placed beside each macro row
   * - centre gap
     - 22 um wide
     - routing only, short-edge pins of both columns
   * - east gap
     - 30 um wide
     - routing only, short-edge pins of the east column, read words
   * - C0
     - 31.70 um tall
     - capture of macros 0 and 1, south pins
   * - C1
     - 225.16 um tall
     - front ends, arbiter and estimators of region 0, write halves of slices 0 to 3
   * - C2
     - 73.36 um tall
     - capture of macros 2 to 5, deskew, merge and output stage, the clock root at the die
       centre
   * - C3
     - 225.16 um tall
     - front ends, arbiter and estimators of region 1, write halves of slices 4 to 7
   * - C4
     - 36.06 um tall
     - capture of macros 6 and 7, registers, north pins

C0 plus C1 stay under 295.7 um, so that the die centre (767.16, 1,150.74 um) lies in C2. The
channel heights first held revision B's contents at about 52% (run record 07); C2 and the
centre gap were then widened where the global route had filled them (run record 08).

Each region's channel pins lie on the west edge two met3 tracks apart, in one group that
reaches from its write channel to the die corner: tracks 0 to 3 and 8 to 11 from the south
corner up to about 826 um, tracks 4 to 7 and 12 to 15 from about 1,475 um to the north corner.
Both groups keep away from C2, because state stores beside rows 2 and 3 draw front end cells
into C2 and their write words back across the rows (run record 10). The state store of each
track lies in the strip beside its pins, so the restore path never leaves the strip, and only
the byte lane and the serial frequency link travel from the strip to a front end.

The north pins are centred 550 um east of the centre gap, over the east end of C3, where the
interface registers are placed. Their wires to the deskew and the merge in C2 then pass row 3
in the east gap.

This arrangement does not yet route clean: without the clock tree the global route of run 28
leaves 1,066 gcells of overflow, scattered over the channels (run record 10). A second
candidate, three columns of quarter-turned macros, had more overflow and was not kept (run
record 07).

Power: met1 rails, met4 straps in the channels, met5 straps over the whole block, joined to
the SRAM ``vccd1`` and ``vssd1`` rings on met4. The chip's met5 continues from the ends of the
met5 straps on the west and east edges, the only feed points of the IR analysis. Each SRAM is
taken at 6 mW, and the limit is 3% per rail.

Timing budgets
--------------

Core paths are timed at 12.0 ns with 0.36 ns of setup and 0.05 ns of hold uncertainty and 5%
on-chip variation, at ss_100C_1v60 for setup and ff_n40C_1v95 for hold. The SRAM has a
typical view only and carries a 10% derate, so its margins are estimates.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - how it is met
   * - ``ch_`` input to its register
     - 12 - 5.4 - 0.36 = 6.24 ns
     - input register in the west strip, no logic before it
   * - register to ``ch_restore_*``
     - 12 - 6.0 - 0.36 = 5.64 ns
     - output register beside the pin
   * - ``m_ready`` to the output register, register to ``m_``
     - 12 - 4.2 - 0.36 = 7.44 ns
     - one mux at the east end of C2
   * - ``ds_sync`` to its register
     - 6.24 ns
     - input register in the deskew unit
   * - lead register to the write grant (stall)
     - one cycle, up to about 3.2 mm of wire
     - registered lead, OR chain through the region's eight front ends, OR of the two chains,
       grant
   * - SRAM ``dout1`` to the capture register
     - about half a cycle
     - capture register beside the macro
   * - AXI4-Lite to the interface registers
     - 24 - 9.6 - 0.36 = 14.04 ns
     - interface registers in the east end of C3, under the north pins

Units and buses
---------------

.. list-table::
   :header-rows: 1

   * - unit (instances)
     - job
   * - ``tsm_state_store`` (16)
     - input registers of the track's ``ch_`` inputs, saved state, serial frequency link,
       restore output register
   * - ``tsm_track_fe`` (16)
     - dropout timer, early queue, position, packer, holding register, window compare, fragment
       table, erasure lookup, and its links of the region's request bus and lead, completion
       and erasure chains
   * - ``tsm_gap_arb`` (2), ``tsm_gap_est`` (4)
     - one arbiter and two estimators for the eight tracks of each region; three-stage
       multiply pipeline
   * - ``tsm_deskew`` (1)
     - reference, bounds, stall and lead-out, completion, frozen halves
   * - ``tsm_buf_slice`` (8)
     - write arbitration of tracks m and m + 8, read-address register, ``tsm_sram``, capture
       register and its link of a read chain
   * - ``tsm_merge`` (1)
     - sequencer with rotation, read-position bus, word and erasure registers at the chain
       ends, skid buffer and output register
   * - ``tsm_axil_regs`` (1)
     - AXI4-Lite interface, registers, dropout counters, interrupt
   * - ``tsm_clock_gate``, ``tsm_reset_sync``
     - clock-gate and reset-synchronizer wrappers

Every bus between units is listed below. A chain link goes from one unit to the next unit of
the same kind, and the last link of a chain goes to the destination given. Per track, per
estimator and per hop widths are given with the count of such buses.

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - from
     - to
   * - byte lane (byte, valid, resync, dropout) and serial frequency link
     - 16 x 12
     - state store t
     - front end t
   * - dropout events
     - 16 x 1
     - state store t
     - registers
   * - write port (request, half, row, data, mask)
     - 16 x 45
     - front end t
     - slice t mod 8
   * - write grant
     - 16 x 1
     - slice t mod 8
     - front end t
   * - gap request and grant
     - 16 x 2
     - front end t
     - arbiter of its region, and back
   * - request bus (elapsed, frequency), one chain per region and parity
     - 4 x 32 per hop, 3 hops and the end
     - front ends of one parity, by place
     - estimator 2r + t[0]
   * - estimator start and track index
     - 4 x 3
     - arbiter
     - estimators of its region
   * - estimate broadcast (valid, track index, bytes modulo 1,024)
     - 4 x 13
     - estimator
     - the four front ends of its region and parity
   * - window bounds and check enable
     - 21
     - deskew
     - every front end
   * - lead-out pulse, frozen halves, oldest half
     - 1 + 2 + 1
     - deskew
     - every front end
   * - lead chain, one per region
     - 2 x 1 per hop
     - front ends, by place
     - deskew
   * - completion chain, one per region
     - 2 x 1 per hop
     - front ends, by place
     - deskew
   * - stall
     - 1
     - deskew
     - every slice
   * - completion (valid, half)
     - 2
     - deskew
     - merge
   * - drain end (done, half)
     - 2
     - merge
     - deskew
   * - read-position bus (valid, track, half, row)
     - 13
     - merge
     - every slice and front end
   * - read chain (word, valid), south and north
     - 2 x 33 per hop
     - slices 1, 0, 2, 3 and 7, 6, 4, 5
     - merge
   * - erasure chain, one per region
     - 2 x 4 per hop
     - front ends, by place
     - merge
   * - lagged and led-out flags
     - 16 x 2
     - front end t
     - registers
   * - events (table full, bytes dropped, lag-out, lead-out)
     - 16 x 4, ORed to 4
     - front end t
     - registers
   * - deskew status (frozen halves, check enable)
     - 3
     - deskew
     - registers
   * - drain status (drain done, sets drained)
     - 1 + 8
     - merge
     - registers
   * - register fields (window, rotation)
     - 6 + 4
     - registers
     - deskew and merge
   * - core reset, and its early copy
     - 1 + 1
     - core reset synchronizer
     - every core unit, and the registers
   * - AXI4-Lite reset
     - 1
     - AXI4-Lite reset synchronizer
     - registers

The lagged and led-out flags stay one per track because the ``LAGGED`` and ``LED_OUT``
registers show every track.

Revision B
----------

Revision B reads tapes of the previous format generation as well as current ones. It is built
from the same top module with the additions below, on the same pins, and keeps revision A's
outline, pin places and macro places. The legacy format has 8 tracks, read on channels 0 to 7.
A legacy track carries twice the bytes of a current track per data set and fills both track
spaces of one macro. It marks reacquisition with a resync pattern of its own in the byte
stream, and its codewords rotate over 8 tracks. The ``FORMAT`` register selects the format.
In the current format revision B works exactly as revision A.

The licensors' tables of the legacy format are not available to us. The resync pattern and
the rotation are therefore parameters of ``koror_tsm``, and the values below are the ones the
project uses. They stand in for the licensors' tables and will be replaced by them.

.. list-table:: Legacy format parameters
   :header-rows: 1

   * - parameter
     - range
     - value used
     - meaning
   * - ``LEGACY_PATTERN_BYTES``
     - 4 to 8
     - 4
     - length of the resync pattern in bytes
   * - ``LEGACY_PATTERN``
     - 64 bits
     - 64'h1DB84747
     - pattern byte i in bits 8i+7:8i, byte 0 first on tape, so 0x47, 0x47, 0xB8, 0x1D
   * - ``LEGACY_ROTATION_STEP``
     - 0 to 7
     - 1
     - tracks by which the rotation advances from one legacy row to the next

Legacy data sets and positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A legacy data set is 1,024 bytes from each of the 8 legacy tracks, 8 KB or 2,048 words as in
the current format. It takes at least 6,144 cycles to arrive at one byte every 6 cycles and
2,048 cycles to drain.

A legacy track's position has 11 bits. Bit 10 is the half, bit 9 the track space and bits
8:0 the byte within the space. Byte ``b`` of a legacy data set lies in track space ``b[9]``,
word row ``b[8:2]``, lane ``b[1:0]``. Positions and the reference are compared modulo 2,048,
as signed distances from -1,024 to 1,023. A fragment that runs from byte 511 to byte 512 stays
one fragment.

Buffer use
~~~~~~~~~~

Legacy track k (k = 0 to 7) arrives on channel k and is handled by front end k, which writes
macro k through slice k. Track space 0 of legacy track k (bytes 0 to 511) is the space of
current track k, and track space 1 (bytes 512 to 1,023) is the space of current track k + 8:

- the SRAM word address is {``b[9]``, half, ``b[8:2]``};
- front end k sends the space bit with every write, and the slice takes it as address bit 8
  where revision A takes the granted track's bit 3;
- on the read-position bus, byte row r of space s of legacy track k is track k + 8s, row r,
  so the slices read both spaces without change.

A legacy track thus holds 1,024 bytes per data set in each half, in the macro and through the
write port of its region, and no byte lane leaves its region.

Front end k records the legacy track's fragments in its own two banks, with start and end as
byte offsets 0 to 1,023. A bank keeps ``FRAG_ENTRIES`` + 1 entries as before, so a legacy
track records ``FRAG_ENTRIES`` dropouts per data set, half as many per byte as a current track.
In the erasure lookup front end k answers for track numbers k and k + 8.

Channels 8 to 15
~~~~~~~~~~~~~~~~

In the legacy format, front ends 8 to 15 stay in their reset state. They take no byte, hold
no position, ask for no estimate, make no write and no table entry, never lag or lead, count
as passed at every completion and answer no erasure lookup. The state stores of channels 8 to
15 work as in the current format: ``ch_dropout`` saves ``ch_state``, every ``ch_resync``
restores it within 4 cycles, and ``DROPOUTS`` 8 to 15 count the dropouts.

Legacy resync pattern
~~~~~~~~~~~~~~~~~~~~~

A legacy channel does not know the legacy resync field, so it reports no resync. It reports
``ch_dropout`` with ``ch_state`` as before and delivers the detected bytes once it is locked
again. The state store of each channel 0 to 7 finds the pattern in those bytes. The channel
rules of the current format apply, with these changes for channels 0 to 7:

- ``ch_resync`` is ignored;
- the pattern's bytes keep to the byte rate, so with 4 bytes or more the pattern's last byte
  comes at least 19 cycles after ``ch_dropout``, after the 16-bit frequency has reached the
  front end;
- the next ``ch_dropout`` comes at least 24 cycles after the pattern's last byte.

The detector keeps ``LEGACY_PATTERN_BYTES`` - 1 prefix bits. Prefix bit i is set when the last
i bytes match pattern bytes 0 to i - 1. Each valid byte ``x`` updates them at once:
prefix bit 1 takes (``x`` = byte 0), and prefix bit i, for i of 2 or more, takes prefix bit
i - 1 and (``x`` = byte i - 1). The pattern ends at a byte that equals the last pattern byte
while the highest prefix bit is set. Keeping every prefix finds a pattern that starts inside a partial
one, such as 0x47, 0x47, 0x47, 0xB8, 0x1D.

A ``ch_dropout`` clears the prefix bits and arms the detector, and a byte in the cycle of the
dropout is ignored. A pattern that ends while the detector is armed is a resync, and the
detector is disarmed. A pattern can therefore never span a dropout, and one found outside a
dropout is data. The bytes from ``ch_dropout`` up to and including the pattern's last byte are
ignored, and the next valid byte is the first byte after the dropout.

Restore and gap estimate
~~~~~~~~~~~~~~~~~~~~~~~~

The restore counts from the edge at which the channel drives the pattern's last byte. The
channel launches it at E0 and the input register captures it at E1. The byte is compared with
the last pattern byte and the highest prefix bit in that cycle, and the read stage takes the
result at E2. The output register launches ``ch_restore_valid`` and ``ch_restore_state`` at E3
and the channel samples them at E4, so the restore takes exactly 4 cycles, the limit. The
compare and a 2:1 select between it and the captured ``ch_resync`` are the only logic added
between the input register and the read stage. The same match is the front end's resync.

The gap estimate is that of the current format. Elapsed is the number of cycles between the
edges at which the dropout's first ``ch_dropout`` and the pattern's last byte were driven, and the next fragment
starts at the position of the dropout plus the lost bytes, modulo 2,048.

Deskew in the legacy format
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference advances 1,024 bytes in L cycles, where L is the number of cycles between the
last two ``ds_sync`` pulses, limited to 6,144 to 65,535, and is 6,144 for the first interval.
With ``ds_sync`` sampled at edge s, the reference is byte n from edge s + 2 + ceil(n L / 1,024).
The reference byte saturates at 2,047. The window keeps its range of 0 to 63 bytes, and the
bounds broadcast to the front ends grow to 11 bits each. A half is complete when the reference
has left it and every front end 0 to 7 is lagged out or has passed it. With ``m_ready`` high
the drain of set N ends about 2,060 cycles after its completion, and the first byte of set
N + 2 reaches that half no sooner than (1,024 - 2w) x 6 cycles after it, 5,388 cycles at
w = 63. A word that waits for a frozen half leads once it falls more than 1,024 - w bytes
behind the reference.

Merge order in the legacy format
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge reads a legacy data set in 256 legacy rows of 8 words. Legacy row R holds bytes 4R to
4R + 3 of every legacy track. Word p (p = 0 to 7) of row R comes from legacy track
(p + rotation + ``LEGACY_ROTATION_STEP`` x R) mod 8, where rotation is ``ROTATION[2:0]``, and
``ROTATION[3]`` is not used. The read-position bus carries track k + 8 x ``R[7]`` and row
``R[6:0]``. The working copy of the rotation is taken at the start of each drain as before, and
the read pipeline, erasure return, skid buffer and handshake are those of the current format,
so the merge sends one word per cycle while ``m_ready`` stays high.

Format change
~~~~~~~~~~~~~

``FORMAT`` is 0 (current format) after a core reset. A write reaches it at the first ``clk``
edge after its acceptance, edge W, like every register. A write that changes the value
restarts the data path. A write of the value it already holds does nothing. At edge W + 1 the
following return to their reset state:

- the front ends, the estimators and their arbiters, the deskew unit, the slices' registers
  and the merge, with its skid buffer and output register;
- the legacy detectors, which start disarmed.

The registers keep their values, and so do the state stores' input registers, saved states
and restore stages, so a restore in progress completes. ``m_valid`` is low from edge W + 1, so
the last transfer can happen at that edge, and the rest of the data set in progress and of
every set not yet sent is lost. No ``drain done`` event is raised for it. Channel inputs and
``ds_sync`` driven after edge W + 1 are handled in the new format. Those driven in the two
cycles before it may be handled in either format or lost. After the change every track is at
position 0 of half 0, as after a core reset, and the first ``ds_sync`` starts the reference.

A change of format is meant for a stopped tape. In mid-traffic it cuts the stream as a core
reset does, but it keeps the registers.

Resets
~~~~~~

- Core reset alone: the block returns to the current format with every other register. A
  ``FORMAT`` write in flight follows the rule for every register, so it is lost and answered
  SLVERR if the reset has taken effect when the write would land, and otherwise done and then
  cleared. Software writes ``FORMAT`` again, before the first ``ds_sync`` if no data set is to
  be lost.
- AXI4-Lite reset alone: ``FORMAT`` keeps its value and the data path is not disturbed. A
  ``FORMAT`` write in flight is dropped, or done with its restart if it had reached the core.

The data path takes its reset from a register of its own, the data reset register. At every
edge it is loaded with the core reset of the next cycle and the restart that the registers
decode in the current cycle. In function mode it therefore holds exactly the core reset gated
by the restart, and its fan-out tree starts at a flop and not on a leaf of the core reset's
tree. The core synchronizer sends only its second stage to the register block, which copies
the third stage from it for the data reset register and the AXI4-Lite look-ahead.

Both flops are scan flops, and ``test_mode`` bypasses neither. In test mode the data path
therefore takes ``rst_n`` on the second edge after it is sampled, and the look-ahead rises
one edge after ``rst_n``, while every other core flop takes ``rst_n`` directly.

Registers in the legacy format
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``FORMAT`` register is listed in the interface description (section Revision B
registers). ``ID`` keeps its value, so one driver reads both revisions and revision B is told
by ``FORMAT``, which revision A does not decode. In the legacy format:

- ``LAGGED`` and ``LED_OUT`` bits 0 to 7 show legacy tracks 0 to 7, and bits 8 to 15 read 0;
- ``DROPOUTS`` t counts the dropouts of channel t, for all 16 channels;
- ``ROTATION`` keeps its 4 bits, of which the merge uses bits 2:0;
- ``STATUS`` shows the frozen halves, the window check and the drained data sets of the data
  path, which start again from 0 at a change of format.

Buses and timing
~~~~~~~~~~~~~~~~

Revision B adds these wires between units:

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - from, to
   * - format
     - 1
     - registers (C4) to the state stores 0 to 7, every front end, the deskew and the merge
   * - data-path restart
     - 1
     - registers to the data reset register, whose output resets the data-path units
   * - window bounds, bit 10
     - 2
     - deskew (C2) to the front ends
   * - write space
     - 1 per front end 0 to 7
     - front end k to slice k, inside its region
   * - estimate broadcast, bit 10
     - 1 per estimator
     - each estimator to the front ends of its region, since lost bytes are taken modulo 2,048

That is 4 more wires past a macro row. The pattern match adds an 8-bit compare and two gates
after the input register, within the one cycle to the read stage of the state store and to
the front end's resync logic.

Area of revision B
~~~~~~~~~~~~~~~~~~

The estimate starts from revision A's units as ``make synth`` maps the frozen RTL, each
increased by 6.26 um2 per flop for scan replacement, which gives 482,291 um2 against 482,344
um2 measured at run 4. Each addition below is counted from its flops at 26.3 um2 after scan
replacement and its gates at about 7 um2 each. It is an estimate until revision B's first
synthesis.

.. list-table:: Revision B area, cell area after scan replacement
   :header-rows: 1

   * - unit
     - revision A (um2)
     - added by revision B, estimate (um2)
     - added, measured in run B1 (um2)
     - added logic
   * - state stores 0 to 7
     - 8 x 2,944
     - 1,800
     - 2,182
     - 4 flops, 4 byte compares, prefix logic and selects per channel
   * - state stores 8 to 15
     - 8 x 2,944
     - 0
     - -120
     -
   * - front ends 0 to 7
     - 8 x 15,599
     - 6,400
     - 8,321
     - 11-bit position and compares, space bits, 10-bit table offsets, lookup of two tracks
   * - front ends 8 to 15
     - 8 x 15,599
     - 250
     - 716
     - hold in reset, pass at completion
   * - slices 0 to 7
     - 8 x 4,225
     - 100
     - 30
     - write address bit from the space bit
   * - merge
     - 23,063
     - 250
     - 181
     - legacy row order and rotation
   * - deskew
     - 6,186
     - 250
     - 289
     - 11-bit reference and bounds, rate per format
   * - registers and top
     - 23,970
     - 150
     - 186
     - ``FORMAT``, restart, read mux
   * - estimators and arbiters
     - 98,577
     - 150
     - 1,838
     - result bit 10 of each estimator
   * - total
     - 482,291
     - 9,350
     - 13,624
     -

Revision A's revised netlist may use up to 486,344 um2, so revision B comes to about 495,700
um2, 45.2% of the frozen outline's free area of 1,096,727 um2. The limit of 48% allows
526,429 um2, which leaves about 31,000 um2, enough for the additions to come out three times
as large as estimated. Most of the added area sits in the write channels of the two regions,
about 3,400 um2 each, and 1,800 um2 in the west strip beside the state stores of channels 0
to 7. The merge, deskew and registers take about 650 um2 in the read channels.

Run B1 synthesized revision B and revision A's revised RTL with the same flow and measured
the additions above against revision A's revised netlist of 463,139 um2. Revision B comes to
476,762 um2 and 50,134 cells, 43.5% of the free area, 49,667 um2 below the limit of 526,429
um2. The additions are 46% above the estimate, most of it in the front ends 0 to 7 and in the
estimators, which keep one more bit of their product and sum.
