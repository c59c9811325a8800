Koror-TSM design review
=======================

The plan was reviewed before design work by working concrete cases through it, and again
later by reading the plan against the requirements. Each finding that held is listed below
with the case that breaks the plan, its severity, the fix that the specification carries, and
the test or run that covers it. A row is marked covered only when that test or run exists and
passes. Bench runs are named by their first case, as the testbench's ``+test=`` lists give them,
and other runs by the records in runs/.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Dropouts at the tail of set N and the head of set N+1 while N drains need more entries
       than one shared table holds, or set N's lookup answers from set N+1's entries.
     - serious
     - one table bank per half; a fragment open at a set end continues in the other bank; the
       completed bank is frozen until its drain ends
     - bench run ``r1_tail_head``
     - covered
   * - R2
     - With ``m_ready`` low for 3,500 cycles, set N+2 overwrites undrained rows of set N.
     - serious
     - no write into a frozen half; bytes that cannot be held are dropped and sent as erased
     - bench run ``r2_backpressure``
     - covered
   * - R3
     - A registered ``m_ready`` alone drops a refused word and repeats the next.
     - serious
     - the live ``m_ready`` enables the output register; reads are issued by credit
     - bench run ``r3_ready``; workload figure ``merge_words_per_cycle``
     - covered
   * - R4
     - The restore latency was counted two cycles short.
     - serious
     - capture is the input register, no logic in the path, the figure counts from the edge
       that drives ``ch_resync`` to the edge that samples ``ch_restore_valid``, limit 4
     - assertion on every reacquisition in every run; figure ``restore_latency_cycles``
     - covered
   * - R5
     - A reset of one domain disturbs the other, and AXI accepts a write during a core reset.
     - serious
     - raw resets reach only their synchronizers; readies low while either reset is active
     - bench run ``resets``; sign-off check ``crossings``
     - covered: bench runs pass, and ``crossings`` passes on run 45's final netlist
       (record 15)
   * - R6
     - Channel C2 was filled to 71% before taps, tree and repair.
     - serious
     - estimators in the write channels, window compares in the front ends, channel heights
       from their contents
     - placed density per channel, run record of the first placement
     - covered: C2 at 53.6% in run 4
   * - R7
     - About 306 wires had to pass macro row 3 over about 258 tracks.
     - serious
     - broadcast bounds with local compares, one read-position bus, estimators in each write
       channel, serial frequency link, the bus list in the specification
     - congestion map and overflow at global route
     - open: the global route of run 7 kept 66,736 gcells of overflow beside and across
       macro rows 2 and 3 (run record 05); on the revised interfaces and floorplan, with the
       pin groups at the die ends and the registers over C3's east end, run 28 leaves 1,066
       without the tree and 1,873 with it (records 10 and 11); the detailed route of that
       database fell to 1,442 markers in 9 passes and was stopped, most of them inside the
       register block, with row 3's centre gap still full (run 34, record 12); with the
       register block's counters rewritten and stretched, the read chains reordered and a
       30 um centre gap, run 40 leaves 1,262 with the tree, and the detailed route of run
       38 ended its register block's markers, leaving the wires that the global route laid
       over row 2's macros; with lower global-route reductions on met2 to met4, run 42's
       detailed route reached zero markers (record 13); run 45's route passes ``routing``,
       ``drc`` and ``lvs`` in sign-off, and its global route keeps about 1,000 gcells of
       overflow along the macros' pin edges (record 15), so the row stays open until the
       global route is clear
   * - R8
     - A clock trunk up the west strip spread port-register arrivals by about 1.5 ns.
     - serious
     - root buffered to the die centre and the whole tree balanced from there
     - skew script after the tree; sign-off check ``clocks``
     - open: on run 45's extracted route the skew script passes at both corners, and
       ``clocks`` reads 0.560 ns for ``clk`` (one of 1,262 registers over 0.5 ns) and
       0.763 ns for ``s_axi_aclk`` (``u_axil_regs/irq``, limit 0.72 ns) at ss (record 15)
   * - R9
     - The two-column arrangement had no width slack against the measured outline.
     - serious
     - a floor of 1,440 um of core width; below it the east gap moves into the die margin and
       the strip keeps 40 um
     - first synthesis area and outline in runs/; the floorplan check holds the strip width
     - covered: strip 93.88 um in run 4
   * - R10
     - The window-check wire lengths were misstated.
     - minor
     - the budget allows 2.4 mm for the compare, the two-level OR and the stall
     - placed timing report of the stall path
     - covered: +2.063 ns in run 4
   * - R11
     - SRAM pin sides and clock partners were misstated.
     - minor
     - pin sides from the LEF; ``clk0`` balanced with the write registers, ``clk1`` with the
       read-address and capture registers
     - skew script report of the SRAM clock pins
     - covered: every ``clk0`` and ``clk1`` within 0.079 ns of its partners' mean at ss in
       run 7
   * - R12
     - A rotation written during a drain reorders the data set.
     - minor
     - working copies of rotation and window taken at each set start
     - bench run ``r12_rotation``
     - covered
   * - R13
     - A scan chain that mixes the two clocks fails if the divider runs in shift.
     - minor
     - no chain mixes the clocks; both clock ports at 20 MHz in shift
     - scan shift simulation through every chain
     - covered: 16 chains shift, chain 15 alone on ``s_axi_aclk``

Second reading
--------------

A second reading of the plan against the requirements found six more cases. Each held for
the plan as first written, and the specification carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - The decoder waits for ``m_valid`` before it raises ``m_ready``. A registered copy of
       ``m_ready`` stops the sequencer with the pipeline empty, no read is issued and both
       sides wait for ever.
     - serious
     - reads are issued by credit, whenever reads in flight and held words leave room in the
       skid buffer, whatever ``m_ready`` is
     - bench run ``r3_ready`` (set 0 to such a decoder)
     - covered
   * - S2
     - One track whose estimate puts it 20 bytes ahead stalls all 16 tracks for 120 cycles.
       The healthy tracks overflow after about 48 cycles and most of the data set is erased.
     - serious
     - a stall ends after 16 cycles with a lead-out of the leading tracks, whose writes are
       blocked and whose lead no longer counts
     - bench run ``deskew``
     - covered
   * - S3
     - Under long backpressure set N+2 starts in set N's half while set N's bank is still
       frozen. A dropout in set N+2 then has no bank to record in, or its entry is cleared
       at the end of set N's drain.
     - serious
     - no write into a frozen half; writing resumes with a new fragment once the bank is
       cleared; the window is limited to 63 bytes so skew alone never makes a track wait
     - bench run ``r2_backpressure`` (dropouts while set 2 waits)
     - covered
   * - S4
     - The reference had no rule for advancing within a data set. Advancing one byte every 6
       cycles makes all tracks lag out on a tape at one byte every 7 cycles.
     - serious
     - the reference advances at the rate measured over the previous ``ds_sync`` interval,
       nominal before that
     - bench run ``slow_tape``
     - covered
   * - S5
     - An asynchronously asserted reset reaches the D logic of synchronous-reset flops
       untimed, so an AXI reset can corrupt a register write.
     - serious
     - synchronizers of plain flops, so assertion and release are both synchronous; two
       delay flops give the AXI interface its look-ahead
     - bench run ``resets``; sign-off check ``crossings``
     - covered: bench runs pass, and ``crossings`` passes on run 45's final netlist
       (record 15)
   * - S6
     - Four entries cover only three dropouts, because the fragment after the last dropout
       also needs an entry, so 102 good bytes are sent as erased.
     - serious
     - ``FRAG_ENTRIES`` + 1 entries per bank, so ``FRAG_ENTRIES`` dropouts are recorded
     - bench run ``overflow``
     - covered

Floorplan revision after the first route
----------------------------------------

The first route of the two-column arrangement left 66,736 gcells of global-route overflow
beside macro rows 2 and 3 (run records 05 and 06). The revised floorplan and interfaces were
reviewed by working cases through them against the requirements and the measured figures of
that route. The specification's sections "Units and buses" and "Floorplan" carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - Revision B's cells (about 553,000 um2 with buffers) do not fit a two-column floorplan
       whose 94 um west strip is held low beside the macro rows: the channels then average
       60%, near the 64% at which the write channels ran out of tracks.
     - serious
     - channel heights and strip blockage derived from revision B's contents; both candidates
       judged at global route also at revision B's area
     - global route of each candidate with placement padding for revision B, run record 07
     - open: both candidates were built at both areas (runs 8 to 13); neither routes, and the
       padding acts only from the detailed placement on
   * - F2
     - Legacy track k steered into front end 2k puts lanes 4 to 7 into the upper write
       channel while their pins sit beside the lower one: up to 48 more wires past rows 2
       and 3 in a strip that used 305 of its 315 tracks.
     - serious
     - macro m holds tracks m and m + 8, each track's pins face its region, and legacy track k
       uses both track spaces of macro k through front end k
     - revision A's bench runs on the new map; floorplan check of pin groups; revision B's
       nets past every row at global route
     - open: the bench runs pass on the new map and the floorplan check holds each region's
       pins; revision B has no layout yet
   * - F3
     - A register at each of 8 hops lets writes pass for 8 cycles after a lead is found, and
       on the erasure chain track 0 read at cycle c and track 1 at c + 1 get their flags on
       the same cycle, so an erased track 1 is sent as good.
     - serious
     - lead and completion chains combinational and kept by hierarchy; the erasure chain has
       no register
     - bench run ``erasure_neighbours``; placed and routed timing of the stall path
     - open: the bench run passes and fails with one registered hop; the stall path has
       +0.059 ns at ss on run 14's placement (record 08), and no routed timing yet
   * - F4
     - A registered request chain (576 flops, about 15,100 um2) takes revision B to 49.0% of
       the frozen outline's free area.
     - serious
     - outline frozen; revision A's changes held to +4,000 um2 of cell area; revision B's
       area measured at its first synthesis
     - cell area after scan replacement of each revised netlist
     - covered: revision A 463,139 um2 (record 08), revision B 476,762 um2, 43.5% (run B1)
   * - F5
     - With three rows of three turned macros the die centre, where the clock root sits,
       lies on a macro. In the two-column arrangement it stays in C2 only while C0 plus C1
       are at most 295.7 um tall.
     - serious
     - the turned candidate holds 3, 2 and 3 macros with the free slot at the die centre;
       the two-column candidate's heights are checked against 295.7 um
     - floorplan check of the root position; skew script after the tree
     - covered: the floorplan check holds the die centre in free space (C2), and run 14's
       tree passed the skew script at both corners (record 08)
   * - F6
     - Beside rows 1 and 2 a 20 um east gap carries 38 of its 64 raw tracks with the read
       word of C0 and the east macros' ``addr1[6:2]``.
     - minor
     - an east gap of about 30 um in the two-column candidate
     - track use per passage at global route, run record 07
     - covered: at 30 um the east gap used at most 100% of its tracks at the middle of row 4
       in run 8 and 88% in run 15
   * - F7
     - Turned, the SRAM rings' met4 segments run parallel to the met5 straps and the met3
       segments lie under met4 obstruction, so straps at the usual pitch may miss them.
     - minor
     - a met5 pair on the ring's met4 bands at every macro row edge
     - scratch route of one turned macro (run record 09); ``grid`` check and static IR drop
       if the turned candidate is kept
     - covered: the pairs connect both rings (``check_power_grid`` passes) and the turned
       pins route clean once the macro is snapped and the met4 edge strip blocked (record
       09); the turned candidate was not kept
   * - F8
     - Raw track counts ignore that the passages are also placement area: in the turned
       candidate the passages hold half the free area and most front ends.
     - minor
     - candidates compared on track use per passage and channel after placement
     - global-route comparison, run record 07
     - covered: record 07 compares track use per passage and channel after placement

Revision B plan review
----------------------

The revision B plan (legacy format on channels 0 to 7, its resync pattern, its 8-track rotation
and two track spaces per legacy track, on the revised track map) was reviewed before its RTL
by working cases through it cycle by cycle. The pattern value used in the cases is the
project's stand-in, 0x47, 0x47, 0xB8, 0x1D. Twelve findings held, and the specification's
section Revision B carries each fix. The legacy runs named below are cases of the revision B
testbench, which runs them with revision A's cases (``signoff run signoff/koror_tsm_revb.toml
--only design,bench``, all 12 runs pass). A fault named in the status was put into a scratch
copy of revision B's RTL, and the run then failed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - V1
     - The last pattern byte is driven at E0 and captured at E1. A detector that registers its
       match before the read stage launches the restore at E4, and the channel samples it at
       E5, one cycle over the limit.
     - serious
     - the last byte is compared in the cycle after its capture, the earlier bytes are held as
       prefix bits, and the match feeds the read stage; the count starts at the edge that
       drives the pattern's last byte
     - restore assertion on every legacy restore; figure ``restore_latency_cycles`` of run
       ``legacy_workload``
     - covered: ``legacy_restore_latency_cycles`` 4; fails with the match registered
   * - V2
     - Bytes 0x47, 0x47, a second ``ch_dropout``, then 0xB8, 0x1D: a detector that keeps its
       count across the dropout finds a resync that is not on tape. The stream 0x47, 0x47,
       0x47, 0xB8, 0x1D: a counter that restarts on a mismatch misses the pattern, and the
       track lags out.
     - serious
     - one prefix bit per prefix length, cleared by every ``ch_dropout``; a pattern counts
       only while the detector is armed
     - run ``legacy_resync``
     - covered: fails with the prefix kept across ``ch_dropout``
   * - V3
     - A 2-byte pattern can end 7 cycles after ``ch_dropout``, while the 16-bit frequency
       takes 16 cycles to reach the front end, so the estimate uses part of the frequency.
     - minor
     - patterns of 4 to 8 bytes, whose last byte comes at least 19 cycles after the dropout
     - run ``legacy_resync``, a pattern starting in the first cycle after ``ch_dropout``
     - covered
   * - V4
     - A pattern ends at byte 1,000 of set N after 40 lost bytes, so the next fragment starts
       at 1,040. A 10-bit position wraps it to byte 16 of the same half, over set N's bytes,
       and a distance of 600 bytes reads as -424.
     - serious
     - 11-bit positions {half, space, byte}, reference, bounds and distances modulo 2,048,
       table offsets of 10 bits
     - run ``legacy_resync``, patterns at a data-set boundary and a fragment across byte 512
     - covered: fails with 10-bit positions
   * - V5
     - With 512 bytes per interval the reference reaches byte 512 of a legacy set after about
       3,072 cycles. Completion reads that as the reference leaving the half, and tracks in
       space 1 as past it, so the set completes half written.
     - serious
     - in the legacy format 1,024 bytes per interval, a nominal interval of 6,144 cycles and
       the half in position bit 10
     - run ``legacy_workload``, every word against the model
     - covered: fails with 512 bytes per interval
   * - V6
     - Legacy track 3 writes byte 600. Slice 3 takes address bit 8 from its requester, front
       end 3, so the word lands over bytes 88 to 91. The lookup of track 11 goes to front end
       11, whose empty bank flags bytes 512 to 1,023 erased.
     - serious
     - the front end sends the space bit as address bit 8; front end k answers lookups of
       tracks k and k + 8
     - run ``legacy_workload``, good bytes in both spaces
     - covered: fails with address bit 8 from the requester, and without the lookup of
       track k + 8
   * - V7
     - In the legacy format channel 12 still delivers bytes. Front end 12 writes them into
       track 12's space of macro 4, which is legacy track 4's space 1, lags out and raises
       lag-out events.
     - serious
     - front ends 8 to 15 stay in reset and count as passed; state stores 8 to 15 keep their
       restores
     - run ``legacy_workload``, with bytes, dropouts and resyncs on channels 8 to 15
     - covered: fails with front ends 8 to 15 running
   * - V8
     - ``ROTATION`` at 11 and rows of 16 words as in the current format: each row mixes words
       of space 0 and space 1, so bytes leave in the wrong order.
     - minor
     - legacy rows of 8 words from track (p + ``ROTATION[2:0]`` + step x R) mod 8, space from
       the row
     - run ``legacy_workload``, ``ROTATION`` written to 11 during a drain
     - covered: fails without the step and with ``ROTATION[3]`` used
   * - V9
     - ``FORMAT`` goes from legacy to current while set N drains at word 900. The sequencer
       goes on in rows of 16 words, words 900 to 2,047 repeat or skip tracks, and the tables'
       legacy offsets are read as current ones.
     - serious
     - a change of ``FORMAT`` restarts the data path at the edge after it, cutting the stream
       and keeping the registers; a write of the same value does nothing
     - run ``legacy_format``, changes both ways in mid-traffic and an access in the first
       cycle after
     - covered: fails without the restart
   * - V10
     - A core reset in legacy traffic returns ``FORMAT`` to 0. Channels 0 to 7 are then read as
       current tracks and tracks 8 to 15 lag out.
     - minor
     - none in the block: ``FORMAT`` resets with every register, and software writes it again
       before the first ``ds_sync``, as the specification states
     - runs ``legacy_core_reset`` and ``legacy_axi_reset``, ``FORMAT`` read in the first cycle
       after each reset
     - covered
   * - V11
     - A legacy track with 3 dropouts in one data set at ``FRAG_ENTRIES`` = 2, one per 341
       bytes, has its last fragment sent erased. A current track at that rate never runs out.
     - minor
     - none: a bank keeps ``FRAG_ENTRIES`` + 1 entries, since borrowing front end k + 8's
       banks needs a record bus between the two front ends of a pair; the specification
       states the capacity
     - run ``legacy_resync``, ``FRAG_ENTRIES`` + 1 dropouts in one legacy set
     - covered
   * - V12
     - Channel 5's own detector reports ``ch_resync`` inside a legacy dropout. Taken as a
       resync it ends the dropout early, restores the state and places the next bytes at a
       wrong offset.
     - minor
     - ``ch_resync`` of channels 0 to 7 is ignored in the legacy format
     - run ``legacy_resync``
     - covered: fails with ``ch_resync`` taken
