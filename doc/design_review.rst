Koror-TSM design review
=======================

The plan was reviewed before design work by working concrete cases through it, and again
later by reading the plan against the requirements. Each finding that held is listed below
with the case that breaks the plan, its severity, the fix that the specification carries, and
the test or run that covers it. A row is marked covered only when that test or run exists and
passes. Run names refer to the testbench's ``+test=`` runs and to the records in runs/.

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
     - open: bench runs pass and ``crossings`` passes on the placed netlist; run 7's final
       netlist could not be read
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
     - open: the global route of run 7 keeps 66,736 gcells of overflow, beside and across
       macro rows 2 and 3 (run record 05)
   * - R8
     - A clock trunk up the west strip spread port-register arrivals by about 1.5 ns.
     - serious
     - root buffered to the die centre and the whole tree balanced from there
     - skew script after the tree; sign-off check ``clocks``
     - open: the skew script passes in run 7 on placement parasitics, with port registers
       within 0.175 ns (``ch_``) and 0.621 of 0.72 ns (``s_axi_``) of their mean at ss;
       ``clocks`` fails on run 7's unfinished route (0.676 and 1.507 ns)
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
     - open: bench runs pass and ``crossings`` passes on the placed netlist; run 7's final
       netlist could not be read
   * - S6
     - Four entries cover only three dropouts, because the fragment after the last dropout
       also needs an entry, so 102 good bytes are sent as erased.
     - serious
     - ``FRAG_ENTRIES`` + 1 entries per bank, so ``FRAG_ENTRIES`` dropouts are recorded
     - bench run ``overflow``
     - covered
