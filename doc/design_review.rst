========================
Scoria-QRD design review
========================

Before any design work the plan of Scoria-QRD was reviewed against the
requirements by reviewers who had no part in it. They worked concrete cases
through it, in ordinary operation, at the limits with errors and mode
changes, and in the budgets, and reported only faults that they could show.
The plan was corrected for every finding except R12, which keeps its setting
for the reason given.

The test or run named for a finding is the one that covers it, and its
current status is recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An output-bank word was to hold two 32-bit results of different
       tiles, but ``fakeram7_128x64`` has no write mask. At D = 8 tile
       (0,1) writes the low halves of eight words, and diagonal (1,1) later
       writes the high halves of the same words and erases them. A
       read-modify-write needs two accesses a result, which a chain that
       never waits cannot get.
     - serious
     - One unrounded 40-bit result a word, four words a matrix and 32
       matrices a bank. Results are rounded on the way out.
     - ``qr``, ``cholesky``, ``mixed_modes``
   * - R2
     - A group started only when full, so the last group of a batch whose
       count is not a multiple of D (1, or 20 at D = 8) never started and the
       core waited for its factors forever. Filling the group from the next
       batch would mix modes and bases.
     - serious
     - A group also starts once its batch's last matrix is in. Missing
       contexts run as idle rows, a group never spans two batches, and it
       carries its own mode, base and configuration.
     - ``short_groups``, ``largest``, ``mixed_modes``
   * - R3
     - R of 2^e G has exponent e/2. With e = 1 and no shift, a pivot
       mantissa of 2^14 stands for 2^15, so r_kk should be 181, but the array
       returns 128 and the output cannot state half an exponent.
     - serious
     - In Cholesky mode the block shift makes the exponent minus the shift
       even.
     - ``cholesky``, ``special``
   * - R4
     - Sigma was appended without the matrix's scale. With H2 = 4 H1 (the
       same mantissas, exponent two higher) the array returned R2 = 4 R1,
       the factor of [H2; 4 sigma I] instead of [H2; sigma I].
     - moderate
     - Sigma is given in input units and shifted by each matrix's exponent
       and block shift, saturating at 20 bits.
     - ``special``
   * - R5
     - Clock gates blocked the synchronous reset. A configuration register
       behind a gate that started at all ones kept that value through
       ``axi_rst_n``, because no write opened its gate, and tile registers
       behind gates kept stale state through a core reset.
     - serious
     - The domain's reset is ORed into every gate enable.
     - ``reset_min`` (from a random start state), and the four-state Icarus
       reset simulation in ``tests/fourstate``
   * - R6
     - A port could complete a handshake on the edge at which its logic
       resets. With ``mvi_valid`` and ``mvi_ready`` high at the edge that
       clears the writer's pointer, the beat was taken and then lost.
     - serious
     - The reset asserts on a clock edge, and every ready output falls one
       edge before the logic behind it resets.
     - ``reset_core``, ``reset_axi``, ``reset_min``
   * - R7
     - Zero updated energy gave c = s = 0, which erases every row that
       passes. A permutation matrix with h00 = 0 returned
       r11 = r22 = r33 = sigma instead of 16,416.
     - serious
     - At zero energy the diagonal sends the identity rotation, in the model
       too.
     - ``special``
   * - R8
     - Output-bank priority ran the wrong way. At D = 8 bank 0 gets 8 result
       writes and 16 port reads within about 8 cycles, and with reads first
       the writes would wait 16 cycles while the chain cannot wait.
     - moderate
     - The array's writes have priority in the output banks, and port reads
       take the free cycles.
     - ``workload``, ``backpressure``
   * - R9
     - Tile-to-tile hold assumed only the 30 ps port-register window and
       left out the mismatch between tile clock pins and the derate on the
       unshared tree. At FF the need is 93 to 133 ps against 68 ps, which
       would show only after hardening.
     - serious
     - Tile clock pins within 15 ps of each other at every corner, and the
       tile's constraints take neighbours 60 ps early and late (replaced
       under R17 by a window counted once per path).
     - flat timing over all 16 tiles (own check, PASS on runs r19 and
       r23: hold +5.4 and +5.1 ps at FF in both modes) and the tile
       clock-pin spread (8.4 ps at FF on r23)
   * - R10
     - If the first synthesis came out above 26,000 cells at D = 8, D could
       be set below the diagonal loop's depth (seven or eight stages at this
       clock), and the loop would no longer close.
     - moderate
     - D is never below the loop depth that the specification counts.
     - the stage count in the specification and the bench at the chosen D
   * - R11
     - Static IR drop was not tied to 4 mW per SRAM. Liberty alone gives
       about 3 mW.
     - moderate
     - The top's locked limits count each SRAM instance at 4 mW.
     - the top's sign-off ir check
   * - R12
     - The locked cell counts of 52,000 and 28,000 pass a synthesis of
       78,000 and 42,000 cells, three times the planned sizes.
     - moderate
     - None. The locked figure is a ceiling that leaves room for synthesis
       settings, which alone move the count by half. The planned size is
       held by the interleave depth, set at the first synthesis, and by the
       tile's 58% utilization, which our own script measures.
     - cell count at the first synthesis in runs/

Later review
============

The plan was reviewed again in the same way after it changed, and each of
the following cases held for it. The plan was corrected for every one.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - Results carried only their context and level. A Cholesky group ends
       eight rows earlier than a QR group, so its results climb the chains
       among those of the QR group before it, and a result could be written
       into the other group's output slot.
     - serious
     - The output slot travels with every row and every result.
     - ``mixed_modes``, with the result-order check (``make verify-order``),
       which fails on a strip that ignores the results' slot
   * - R14
     - The block shift was taken from the largest entry alone. For a weak
       matrix (largest entry 16) with sigma 2048 in the same units the shift
       is 11, and sigma saturates at an eighth of its value without any
       flag.
     - moderate
     - The block shift is chosen from the larger of the largest entry and
       the aligned sigma, which gives a shift of 4 here.
     - ``special``; the model check against floating point, which fails on
       the model's ``shift`` fault
   * - R15
     - A quantized Gram matrix can have a pivot that rounds to zero or
       below. The reciprocal square root has no value there, so model and
       RTL would differ.
     - serious
     - A pivot of zero or less gives a zero rotation, a zero row of R and
       of the inverse, and m = 0 for the later rows at that diagonal.
     - ``special``; the model check, which fails on the ``pivot`` fault
   * - R16
     - R's exponent wrapped at both ends of the 6-bit field. At e = -32 with
       a largest entry of 255 the shift of 7 gives X_R = -35, read as +29,
       and at e = 31 at full scale X_R = 35, read as -29.
     - serious
     - The left shift is limited so that X_R >= -32 at the low end. At the
       high end the exponent is held at 31 and the mantissas are realigned
       and saturated.
     - ``special``; the model check over every input exponent, which fails
       on the ``wrap`` fault
   * - R17
     - R9's fix counted the tile-to-tile hold window at both ends of every
       neighbour path. Tile A padded its outputs so that they changed no
       earlier than 60 ps after its mean edge, and tile B padded its inputs
       as if data changed 60 ps before its own, although each tile's own
       timing already sees where its port registers sit and the launching
       register's clock-to-output was not credited. The routed tile of run
       r09 carried 4,255 hold buffers, and its utilization came out at
       58.2%.
     - serious
     - The window is counted once and covers only what lies outside both
       tiles, 15 ps of clock-pin mismatch and 15 ps of derate on the
       unshared top tree. Outputs hold until the mean edge plus the hold
       uncertainty, which the port register's clock-to-output gives, and
       inputs are taken to change 22 ps before the mean edge.
     - the tile's hold-buffer count before and after (runs r09 and r18),
       and flat hold over all 16 tiles at SS and FF in both modes

Review of the hold budget
=========================

The change for R17 was reviewed by one reviewer who had no part in it and
was given only the requirements and the changed sections of the
specification and of the tile's constraints. The reviewer found no case in
which both tiles pass their own constraints and the flat path between them
misses hold, and recomputed the flat margin at about +5 ps at FF and 0 ps
at SS at the specification's limits (15 ps clock-pin spread and 15 ps of
unshared derate), before any repair margin. The other findings and what
became of them:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Finding
     - Severity
     - Disposition
   * - The scan enable passes through each tile without a register, so the
       outside share of 40% of the period does not hold for it. Four
       pass-throughs of 172 ps each would miss setup at the core clock.
     - moderate
     - No change to the budget. The enable is held constant in func mode
       (case analysis at the top and in flat timing) and changes only while
       the tester holds the chains in shift at 200 MHz; shift mode times it
       against that 5 ns period, in which four pass-throughs fit. The tile's
       budget for it only drives the tile's own hold repair.
   * - The clock-to-output credit was stated as covering port registers up
       to 27 ps early; with the 5% early derate the break-even is 18 ps.
     - minor
     - Corrected in the specification.
   * - The classification of the r09 tile's hold buffers adds up to 4,255,
       not the 4,208 that the clock-tree stage inserted.
     - minor
     - The other 47 came from the tile's routed-database ECO. The text
       gives 4,255.
   * - The plan's split of 280 ps of top tree and 260 ps of tile differs
       from the built tree.
     - minor
     - The specification's clock section gives the built figures beside
       the plan's (tile pins 274.1 to 279.6 ps at SS on run r23, the tile's
       own tree 209.9 ps on average on run r18).
   * - At the limits the flat margin at SS is 0 ps, and hold is a target at
       SS too, not only at FF.
     - moderate
     - The flat timing check now also judges hold at SS in both modes.

Release 1.1: area recovery
==========================

The plan for release 1.1 (the hold buffers fixed at their cause, and a die
of at most 225,000 um2) was read by one reviewer against the released
design's figures before any run, and again, once the specification's
floorplan and clock sections had changed, by another reviewer who had no
part in them and was given only the requirements and those two sections.

The power grid, the M4 blockages between the tile columns and the count of
the insertion delay changed after that (runs r34 to r37). A third reviewer,
who had no part in them, was given only the requirements, the
specification's floorplan and power sections and the integration notes'
section on clocks and insertion delay (R29 to R47). R48 came up while
those findings were answered.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R18
     - The tile one grid step smaller (103.68 um) needs its cells and taps
       at 5,977.6 um2, 215.5 um2 under release 1.0's 6,193.1 um2. The hold
       buffers are BUFx2 (0.073 um2; the smaller hold cells are on the
       don't-use list), so removing all 2,773 internal ones gives back at
       most 202 um2 and leaves 58.1%.
     - serious
     - The other sources were measured first on the released tile: repair
       under its 20% slew and capacitance margins adds no buffer at
       placement and 18 at global route, and the scan enable's padding adds
       none. The smaller tile is set aside, and the die comes to 224,604
       um2 with the released tile and 5.472 um channels.
     - the classification of run r25 (the rebuilt tile r18), the clock
       stage of runs r26 to r30, the placed top of run r29 and the global
       route of run r31
   * - R19
     - Utilization judged at the clock stage misses the cells that hold
       repair adds later (57 in run r18), which a lower repair margin moves
       past that point.
     - serious
     - 58% is judged on the routed tile after its ECO, by the tile's own
       utilization check.
     - the tile's own outline and utilization check on the routed tile of
       run r32, and in the release run
   * - R20
     - Letting the RTL drop a register padded only for hold changes a
       latency that the frozen testbench checks, and removing a port
       register breaks the register-to-register rule between tiles.
     - serious
     - The RTL stays frozen in release 1.1.
     - the bench in CI at every landing, and flat timing in the release
       run
   * - R21
     - Skew is 93.0 ps of 100 at SS, mostly the tile's own 38.6 ps spread.
       Leaves chosen by connection rather than by place can stretch a leaf
       by 40 um (about 10 ps) and break skew and the clock-to-output credit
       of R17.
     - moderate
     - Leaves stay the tree builder's, grouped by distance. Leaves held to
       20 or 30 um raised the tile's spread at the clock stage from 39.6 ps
       to 44.0 and 47.0 ps, and were not kept. Only the scan chains follow
       the leaves. With the chains restitched the routed tile came to 39.1
       ps (r33), so after its ECO the leaf buffers of the earliest registers
       take a slower flavor until the spread is within 38.0 ps (37.8 ps on
       run r38).
     - the tile's clock spread at SS on the routed tile (runs r32 and r38,
       and the tile's own spread check in ``make signoff``), the own
       clock-tree check at SS, TT and FF and sign-off's port window in the
       release run
   * - R22
     - The classes of the hold margin left out the output ports (223
       endpoints, up to 19.3 ps of loss) and the clock gate enables, which
       fell to the 5 ps of internal paths although an output is one side of
       the tile-to-tile window.
     - moderate
     - Paths to output ports and from input ports, the scan inputs among
       them, are port paths at 15 ps, and the clock gate enables keep 15 ps.
     - the tile's ECO log and sign-off's output hold on run r32
   * - R23
     - The scan paths' margin rests on the loss of run r18's chain order.
       After the chains follow the leaves, the paths still padded are the
       moves from leaf to leaf, with longer wires, and one that loses the
       worst 11.7 ps would end at -6.7 ps before the ECO.
     - moderate
     - The loss is measured again on the routed tile with the new order,
       and the ECO's hold buffers are counted.
     - run r32 (the loss table on its routed database, the ECO's count)
   * - R24
     - Re-stitching could change the first and last flop of a chain, behind
       the scan ports, which in release 1.0 carried port padding.
     - moderate
     - Those paths are port paths and are repaired to 15 ps.
     - the clock stage's class counts on run r32
   * - R25
     - The skew and insertion figures in the specification come from the
       floorplan of release 1.0 and leave 0.8 ps of skew and 0.4 ps of the
       top tree's budget.
     - moderate
     - They are measured again on the 1.1 layout.
     - the own clock-tree check in the release run
   * - R26
     - The channel's rows and sites were given as 12 rows and 3.312 um,
       which the 111.312 um pitch does not give.
     - minor
     - Corrected in the specification (11 or 12 rows, 60 or 61 sites).
     - the placed top of run r29 and its floorplan check
   * - R27
     - The unshared part of the top tree between tiles of columns 1 and 2 may
       be about 160 ps at SS, which puts its 5% derate at 16 ps against the
       15 ps of the window; the specification named only FF as the check.
     - moderate
     - No change to the window. Flat timing over the 16 tiles checks hold
       at SS and FF in both modes, as the specification now says.
     - flat timing in the release run (r23: +5.1 ps at FF, 1.0)
   * - R28
     - The 4 um band under the north edge for the port registers is 14 rows
       once the rows fall on the new die, against 17 in release 1.0.
     - minor
     - No change. The 64 port registers of a lane use about a third of it.
     - the placed top of run r29 (floorplan check PASS)
   * - R29
     - The insertion-delay table handed to the core's owner is release
       1.0's (tile r18, top r23, on the 1.0 outline), and its ``clk`` rows
       were read again on run r25 while the delivered files keep the old
       figures.
     - serious
     - The hand-off of release 1.1 is rebuilt by ``make handoff`` from the
       release run's final results, and its table replaces release 1.0's as
       the figures of one run.
     - ``make handoff HANDOFF_RUN='tile r39, top r39'`` on release 1.1's
       release run r39; the integration notes' table is its table
   * - R30
     - The notes said that the flat timing and clock-tree checks still drop
       the tiles' halves of the nets across tile pins, which would hide the
       wire into each tile's clock and the tile side of every crossing.
     - serious
     - The sentence was stale. Both checks read the tiles' SPEF again after
       the top's (commit 2cc8790) and now fail on any driver left without
       parasitics, where they allowed eight. The notes are corrected.
     - every flat timing and clock-tree session on run r37 (0 drivers and 0
       loads left out), and the own checks' self-test with one tile net
       removed from the SPEF
   * - R31
     - Straight crossings were shown only on a placed top (r29), routed
       runs bent them (r34, r35, and r37 by 0.021 um), the blockages' present
       extent has not been routed, and they are removed before the ECO.
     - serious
     - The own channel check reads the final database, after the ECO, and
       fails any crossing more than 0.05 um off its line or longer than
       1.5 channel widths, so a later reroute that bends one fails
       ``make signoff``. The specification cites r37's routed check.
     - the own channel check on run r37 (PASS, longest 5.568 um) and on the
       clean rebuild of the blockages one row further out
   * - R32
     - The clock-layer choice rests on the clock-pin slew at TT. At SS it
       may exceed 60 ps, and the move of the clock to M5 to M7 that made
       the tile pins later (r31) is given without a cause.
     - serious
     - Sign-off holds register clock pins to 60 ps at TT, and the
       constraints set no slew limit on clock paths. The own clock-tree
       check now reports the worst register clock-pin slew at each corner:
       42.9 ps at SS in ``func`` on r37. The r31 figure is a global route
       estimate and its cause was not analysed further.
     - the own clock-tree check at SS, TT and FF
   * - R33
     - With the SRAM clock pins counted, the skew exceeds 100 ps at every
       corner, and the notes do not say why the banks get the edge early.
     - moderate
     - The requirement's skew is over the flops. The banks are clocked
       ahead of the registers' mean, and sign-off times the paths into
       and out of each bank with its own clock arrival (on typical views,
       as estimates). The integration notes say so.
     - sign-off's ``slack`` at the SRAM pins; the own clock-tree check's
       SRAM rows
   * - R34
     - The strap-window model stated (a 0.336 um window each 0.864 um)
       gives per-net gaps over 15.9 um on a uniform pin pitch, the strap
       width is not given, and 15.9 um may be the gap between straps of
       either net.
     - moderate
     - ``scripts/m5_channel_straps.py`` reads the tile's real pin positions
       and chose the pitch by the largest gap between straps of one net.
       The specification now gives the strap width (0.12 um), the offset's
       origin and the gaps read on r37 (15.9 um for one net, 10.6 um for
       both).
     - r37's layout and its ``ir`` check (VDD 1.72%, VSS 1.74%)
   * - R35
     - Reading the tiles' halves moved the tiles' earliest register 15.1 ps
       later, more than the wire and the leaf buffer's extra delay named
       (at most 10.7 ps).
     - moderate
     - Open. The rest is taken to be the slower edge at the tiles' first
       clock cells. The breakdown is to be read on release 1.1's hand-off.
     - not yet covered
   * - R36
     - The inputs of the top's IR analysis and the tile's own drop are not
       given, so the 1.0% and 2.0% shares cannot be checked.
     - moderate
     - The specification gives the corner, the workload's power, the
       tiles' and SRAMs' currents and the tile's drop (r18: 0.36% and
       0.40%).
     - sign-off's ``ir`` at both levels
   * - R37
     - Electromigration is not addressed, and no strap width is given.
     - moderate
     - The requirements set no electromigration limit and sign-off has no
       such check. The strap widths are now given. Electromigration is not
       checked, which the README lists.
     - not covered
   * - R38
     - The channel width is not derived, and 5.568 um channels give the
       same die.
     - moderate
     - Confirmed. The specification and the top's configuration say so.
       Release 1.1 keeps 5.472 um, on which it is built and signed off.
     - the die arithmetic in the specification's floorplan section
   * - R39
     - The slots leave only the pin's own track open only if the router
       holds the blockages to the wide-metal spacing.
     - moderate
     - It does: on r37's first route the slots of one pitch drew 8,667 M4
       spacing markers against the blockages. The slots are widened to
       0.072 um either side of the pin's track before detailed routing.
     - r37's route (0 violations) and the own channel check
   * - R40
     - Top M5 straps of one net could meet tile M5 straps of the other at
       the tile edge, and the two M7 sets could overlap.
     - moderate
     - No change.
     - sign-off's ``drc`` and ``lvs`` on r37 (PASS)
   * - R41
     - The AXI4-Lite block cannot sit beside its 107 west pins where output
       bank 0 stands between them and the strip.
     - moderate
     - The specification now says where the registers land on r37 (all
       114 within 10 um of the west edge, 82 above the bank, the rest in the
       3.456 um band beside it).
     - sign-off's ``slack`` and port budgets on r37
   * - R42
     - The port-budget reference averages all strip registers, and its
       early figure does not follow from the 5% derate.
     - moderate
     - No change. The reference is the mean over the strip's registers of
       the point midway between each one's early and late arrival, as the
       sign-off's port window takes it. Early arrivals also use the
       Liberty's smaller minimum pin capacitances, so they are not the late
       ones scaled by the derates (r37 at SS: late 521.6 ps, early 452.9 ps).
     - sign-off's ``clocks`` (port window) on r37
   * - R43
     - The tile-size rule (nearest to 58%) and its threshold (at most 58%)
       disagree.
     - minor
     - The rule is at most 58% on the routed tile after its ECO, as the
       tile's outline check applies it. Corrected.
     - the tile's own outline and utilization check
   * - R44
     - Row 0's 432 north pins against 424 nets, and 12 rows in the channel
       under the strip against 11.
     - minor
     - Three pins of each tile share one net (``row_in_data[39:37]``). The
       channel under the strip keeps 15 rows, since it has a halo on one
       side only. Corrected.
     - r37's layout and the own channel check
   * - R45
     - The grid was said to stand 4.992 um from the east edge (5.376 um in
       the table), and rows and sites to repeat from tile to tile at the top.
     - minor
     - Corrected.
     - the die arithmetic in the specification
   * - R46
     - The tiles' scan chains hold about 9,000 flops, the strip's about
       1,400, which sets the shift time.
     - minor
     - No change. The tiles' chains are joined down each column through
       their scan ports, and the requirements set no shift time.
     - the scan flush of both final netlists
   * - R47
     - The BUFx4 that stands for the core's clock buffer is named, but not
       its input slew or load, so the core's owner cannot adjust the
       figures.
     - minor
     - The integration notes give them.
     - the integration notes' clocks section
   * - R48
     - The clock-tree check's note on the tile clock pins, and the flat
       timing check's allowance of eight drivers without parasitics,
       described the reading before the tiles' halves were read again.
     - minor
     - Both corrected, and the allowance is now none, in the insertion-delay
       script too.
     - the own checks' self-test (a tile net without parasitics fails)
