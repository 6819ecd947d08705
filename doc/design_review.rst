Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. Each finding below gave a fix that is now part of
the specification (doc/plan.rst). The last column names the run or test that
covers it. Runs named ``test=...`` are runs of the block testbench
(``tb/ldc_tb.sv``), and ``model:`` names a test of ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frames back to back with no source blanking, 1,920 source rows. The
       next frame's rows 0 to 15 pass a frame-relative guard and overwrite
       rows 1904 to 1919 while the last output rows still read them.
     - high
     - Source rows carry a 16-bit sequence number that continues across
       frames. Each slot holds its row's number and a complete flag, and
       every guard and fetch compares sequence numbers, so the new frame
       waits for the old frame's last output rows. A frame start in
       mid-frame gives up the missing rows, and fetches of them give black.
     - ``test=backtoback`` (no blanking, sink ready 30%), ``test=midframe``
       (frame start after half the rows), every pixel against the model
   * - R2
     - One color-row receives two fills in one cycle when its reads to two
       banks are granted together, so one word is dropped and the head
       waits forever.
     - high
     - A read carries the mask of the color-rows it fills, and a color-row
       posts its next read only after its previous read is granted, so
       fills arrive one per cycle and in order.
     - Assertions in the scheduler (one fill per color-row per cycle, every
       entry filled within a bound), active in every run; ``test=worst``
       and ``test=random``
   * - R3
     - The last output row fetches source row ``SRC_H`` with weight 0, waits
       for a row that is never written, and the frame stops short. Column
       ``SRC_W`` is unknown in simulation.
     - high
     - A row or column past the last is never fetched, its sample is 0, and
       a coordinate that needs it with a nonzero weight is outside the
       window.
     - ``test=identity`` (exact beat count after the source goes idle, last
       row and column equal to the source); ``model: identity``
   * - R4
     - Three probe points do not bound the rows of a row: truncation
       (K1 = 1200, K2 = -600) and a scale with a minimum inside the panel
       (K1 = -0.125, K2 = 0.25) both fetch rows beyond the probed bounds.
     - high
     - Probes also cover each color's stationary radii in the row's radius
       range, and each color's row is clamped to the probed bounds in RTL
       and model alike. A large clamp sets ``ERROR.CLAMP``, and a fetch of
       a row that its slot does not hold gives black.
     - ``test=clamp`` (both coefficient sets, ``ERROR`` = 0);
       ``model: bounds sweep`` over random monotone and non-monotone cubics
   * - R5
     - A stage that computes ``acc + k * rho`` misses 1 ns at SS, and making
       seventeen of them SLVT breaks the 25% SLVT limit.
     - high
     - Every product takes two stages: a registered carry-save pair, then
       the carry-propagate add with the addend. SLVT is kept for the paths
       that need it.
     - Synthesis and placement at SS with scan, OCV and uncertainty
       (runs/), then the sign-off setup check
   * - R6
     - Probes and pixels of a new frame run with the old configuration, so
       a commit that moves a centre blacks out part of row 0.
     - medium
     - Every slot of the coordinate pipeline carries its frame's
       configuration select, and a frame takes its configuration when its
       first source pixel is accepted.
     - ``test=backtoback`` (a commit that moves a centre by 4 rows and
       changes K1 between back-to-back frames); ``test=reset_clk`` (first
       frame after a reset)
   * - R7
     - A reset that falls just after an edge lets a handshake complete while
       the skid buffer is cleared, so a pixel or an APB write is lost.
     - medium
     - The registered ready and valid outputs are gated by the domain's
       synchronized reset. Since R16 that reset is registered for assertion
       too, so the gate falls just after an edge.
     - ``test=reset_clk`` and ``test=reset_apb`` (resets at several phases
       of the period in traffic, no handshake while in reset, an access in
       the first cycle after release)
   * - R8
     - The kit's SRAM simulation model ORs a write into the old word, so no
       run can match the model.
     - medium
     - The project's own model of the macro replaces the word on a write,
       and is named as the macro's model for sign-off.
     - ``tests/sram_tb.sv`` (a pattern, then its complement, read back);
       every bench run writes more than 16 rows over two frames
   * - R9
     - Choosing the lookahead for size alone picks 8 or 32 on a count that
       is off by a few thousand cells.
     - medium
     - The lookahead is set within 8 to 32 to come nearest 50,000 cells,
       provided the worst-case rate holds with margin, and the rate at 8,
       16 and 32 is recorded.
     - ``test=worst`` at each lookahead (runs/lookahead.rst)
   * - R10
     - Liberty views written with the clock's driving cell add about 25 ps
       to every arc, beyond the 10 ps agreement with signed-off timing.
     - medium
     - Views are written one corner per session from a constraint file
       without the clock's driving cell.
     - The comparison of each view with the signed-off timing at every port
       and corner
   * - R11
     - Probe slots cost a few cycles per row, so a frame averages just below
       one pixel per cycle.
     - low
     - None to the datapath. Probe slots fall between rows, and the rate is
       measured within rows.
     - ``test=shared`` (``m_axis_tvalid`` continuous within every row)
   * - R12
     - Read data cannot cross the SRAM columns on M5 or M7, which run
       north-south, and M4 is blocked over the macros.
     - low
     - The crossing uses M6, which has about 2,600 tracks over the column
       against about 775 wires a side.
     - Global route of the first placed design with no overflow over the
       SRAM columns

A second reading of the plan, by cases worked through the line buffer, the
resets and the crossings, gave the items below. Three held against the plan
as it stood and are fixed; the other three were already handled by the
design, and each has a directed test now.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Status
     - Fix or reason
     - Covered by
   * - R13
     - The last output row of a frame leaves source rows unread, and the
       next frame's first row must be probed before the last row's pixels,
       while its first pixel waits behind those rows.
     - already handled
     - The generator probes the next frame only after the last pixel of
       the frame has left it, so the last row waits for no probe. While
       checking this, the set of the row before the last row was found to
       hold the writer below the last row's rows; a row's set now stops
       counting once its last pixel has left the pipeline.
     - ``test=backtoback`` (frames whose last row reads rows 28 to 37 of
       48, back to back), against the model
   * - R14
     - Bounds outside the source window name rows of the next frame, so the
       start guard waits for them and the writer overwrites the next
       frame's first rows.
     - already handled
     - ``first(y)`` and ``last(y)`` are clipped to the frame's own rows
       before any guard uses them.
     - ``test=backtoback`` (a map whose last four rows lie below the
       source, and the identity map, back to back); ``test=identity``
   * - R15
     - A map whose span exceeds 15 rows deadlocks: the row waits for
       ``hi + 1`` and the writer for the row.
     - fixed
     - An output row waits for at most ``first(y) + 15``. Rows beyond give
       black and ``ERROR.SLOT``. The next row keeps no row below the
       current row's, so falling bounds cannot stop the writer either.
     - ``test=clamp`` (spans of 18 to 20 rows, a small visible span with
       black row ends far above the source, and falling bounds)
   * - R16
     - The asynchronous reset assertion changes the handshake outputs at
       any time, inside a running neighbour's setup window, and timing
       sign-off never checks that path.
     - fixed
     - Both resets are sampled by their synchronizer for assertion as well
       as release. The registered reset drives the handshake gates and the
       flip-flops, and the clock must run during a reset.
     - ``test=reset_clk``, ``test=reset_apb``, ``test=tbus`` (outputs
       change only just after an edge of their clock; resets at six phases
       of the period)
   * - R17
     - ``presetn`` clears the commit request and the staging words on one
       edge, while the ``clk`` synchronizer still shows the request, so a
       frame start copies cleared words.
     - fixed
     - The request is withdrawn first and the staging words hold for two
       more ``pclk`` cycles, and they take no write once the reset has
       fallen.
     - ``test=reset_apb`` (frame starts 0 to 12 ``clk`` cycles after the
       reset takes effect; every output frame is that of one of the two
       configurations)
   * - R18
     - Clamping the source row and keeping the fraction moves a sample by
       almost a full row.
     - already handled
     - The whole coordinate is clamped, to ``lo + 0/64`` below and
       ``hi + 63/64`` above, in the RTL and the model.
     - ``model:`` the clamp tests; ``test=clamp`` holds pixels clamped from
       below and from above by less than a row, against the model

The plan of the 1.1 GHz grade (the same block with ``clk`` at 909 ps, built
beside release 1.0) was read for faults before its first layout. Each item
below has its fix in the grade as built, and the last column names what
covers it. G6 was found by the grade's first flat timing of the array, not by
the reading.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Status
     - Fix
     - Covered by
   * - G1
     - One sign-off name for both grades: a pending row or a recorded figure
       of one grade stands under the other.
     - fixed
     - The configurations take ``-D grade=-1100``, which names the designs
       ``ldc-1100`` and ``ldc_array-1100``. Their pending rows, own-check
       rows (``ldc-1100/CHECK``), output folders, step logs, summary and
       rows of runs/signoff.csv carry that name; the released grade keeps
       ``ldc`` and ``ldc_array``.
     - runs/015-release-1.1: the released grade's ``make signoff`` and the
       grade's ``make signoff GRADE=1100``, each on a clean checkout of the
       release commit, each judged against its own rows and records
   * - G2
     - Only ``target_ns`` changed, in the shared design file: the power
       workload runs at 1,000 ps against a 909 ps constraint, or the
       released grade's constraints miss the new target.
     - fixed
     - The grade has design files of its own (designs/ldc-1100.json,
       designs/ldc_array-1100.json) with ``clk`` at ``period_ns`` and
       ``target_ns`` 0.909, and the constraints take the period from the
       grade's configuration. design.json and designs/ldc_array.json are
       as released.
     - runs/015-release-1.1: the grade's ``sdc`` check (909 ps against a
       target of 0.909 ns) and ``power`` check, and the released grade's
       whole run
   * - G3
     - The released grade's rebuild judged only by stage hashes, which leave
       out the sign-off configurations and other files that it reads.
     - fixed
     - The released grade is rebuilt and judged whole from a clean
       checkout of the release commit, at the 8 layout threads of release
       1.0, and its ``rebuilt`` and ``record`` checks compare with the
       committed views and figures of release 1.0.
     - runs/015-release-1.1, ``make signoff`` of the released grade
   * - G4
     - The scan enable's flow budget written into the shared constraints
       breaks the locked port or maximum-delay limits, or leaves an
       exception that matches nothing.
     - fixed
     - The budget stands in constraints/ldc-1100_flow.sdc, which only the
       layout reads (flow/grade_1100.tcl); neither sign-off mode nor the
       hand-off constraints read it.
     - runs/015-release-1.1: the ``sdc`` and ``exceptions`` checks of both
       grades
   * - G5
     - Two hand-offs with the same file names: views of one grade timed
       with the GDS of the other.
     - fixed
     - The grade's hand-off is build/handoff-1100/, every file and Liberty
       library carries the grade (``ldc-1100.gds``, ``ldc-1100_ss.lib``,
       library ``ldc_1100_ss``), and each manifest names its grade, its
       commit and the checksum of the GDS merged from the layout that its
       views were written from.
     - ``make handoff`` and ``make handoff GRADE=1100`` on the release
       checkouts (runs/015-release-1.1)
   * - G6
     - At 909 ps the repaired pass-through of the timing bus was 30 ps
       faster than at 1.0 GHz, so with the receiving copy's ``clk`` 100 ps
       late the bus missed hold by 10.8 ps in flat timing of the array.
     - fixed
     - The grade's flow-only constraints ask 40 ps more minimum delay on
       ``tbus_in`` than the shared hold budget of 0 ps, which the hold
       repair adds on the input side.
     - ``make array-flat GRADE=1100`` (runs/014-grade-1100, attempt 3, and
       runs/015-release-1.1)

The plan of releases 1.2 and 1.2.1 (spare cells in the base layers of both
grades, then a lens-circle mask made in metal only) was read for faults before
the spares went in. Each item below names its fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Status
     - Fix
     - Covered by
   * - S1
     - The change first planned, a fill level for black pixels, needs the
       frame's configuration at the interpolators, where no pixel knows its
       frame: frame N's last rows leave after frame N+1's commit is taken.
     - fixed
     - The mask is applied where the frame's configuration slot is known,
       in the coordinate generator, from the slot bit that each pixel
       carries, and travels with the pixel as a flag.
     - the patched bench (eco/mask): limits that change between frames
       whose rows overlap, short frames back to back with the output stalled
   * - S2
     - A generic spare rule gave a few ``pclk`` flops against ten needed by
       the first planned change, and no mux cells, while spare flops on
       free-running trees need hold muxes and reset gating.
     - fixed
     - The spares are sized against a stated generic change, with both
       clocks in the clusters beside the register file and AOI22 and OAI22
       in every cluster; the margin is recorded (doc/plan.rst, Spare
       cells).
     - ``make check-spares`` on each grade's final layout, and the ECO's
       count of spares used
   * - S3
     - "Resynthesize and map the difference" gives no patch, since
       synthesis renames every gate, and equivalence register by register
       fixes where new logic must sit.
     - fixed
     - The ECO netlist is designed cone by cone from the spare table first,
       and the patched RTL is written in that form, with its new logic off
       the critical paths.
     - the ``equiv`` and ``rtl`` checks of the ECO's sign-off
       configuration (pass at both grades, runs/019-release-1.2.1)
   * - S4
     - Editing rtl/ and tb/ in place breaks the lock and the
       specification's ECO rule, and a ``[frozen]`` start rebuilt by the
       same run proves nothing about the released masks.
     - fixed
     - The change is a set of patches in eco/ that make applies to a copy,
       and the base is rebuilt from the same tree and thread count and
       compared with the digest committed at release 1.2 (eco/base/).
     - the ``lock`` check, and ``make check-base-digest`` on each grade's
       base and changed layout (runs/017-release-1.2, runs/019-release-1.2.1)
   * - S5
     - The ECO's reroute moves untouched nets and clock trunks, which the
       ``[frozen]`` clock-tree check does not see, and the 1.1 GHz grade
       has +7.3 ps of hold with no delay cell among the spares.
     - fixed
     - Only the changed nets are rerouted, with a goal on the number of
       rerouted nets, and every cluster holds two hold buffers.
     - the ``frozen`` check's figures and hold at FF of the ECO's sign-off
       (310 and 314 nets rerouted, hold +10.7 ps and +5.9 ps, runs/019).
       Held wires still see the new wires' coupling: the 1.1 GHz grade's
       clock arrives 7.8 ps later than in release 1.2 (runs/019)

The plan of release 1.3 (a compact derivative of the block, at least 21%
smaller, with every target held) was read for faults before its floorplan was
laid out. Each item below names its fix and what covers it; C6 and C7 were
found while the release ran.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Status
     - Fix
     - Covered by
   * - C1
     - The bus hold between copies rests on the pass-through's wire alone
       (+14.7 ps with the receiving ``clk`` 100 ps late at the released
       grade), and a narrower die shortens that wire by about 16%.
     - fixed
     - Flow-only hold budgets on both bus sides from the first placement
       (80 ps on the output side, 45 ps on the input side,
       constraints/ldc-compact_flow.sdc), and the bus hold by flat timing
       among the figures that chose the floorplan.
     - ``make early-flat`` of both floorplans at global route (+109.1 and
       +119.4 ps) and ``make array-flat DERIVATIVE=compact`` on the routed
       derivative (+91.8 ps), clocks 100 ps apart (runs/020)
   * - C2
     - The release run would start three whole sign-offs at once on a
       machine where one run has taken about 15 GB, and a run killed for
       memory fails its checks.
     - fixed
     - The derivative's release run and the block's default run are run one
       after the other, or side by side only with fewer jobs, and their
       peak memory is recorded.
     - the release run's record (runs/021). The block's default run at four
       jobs reached 34.8 GB before it was killed (C6); run alone at three
       jobs for each sign-off, it peaked at 35.3 GB of the machine's 47 GB
       (commit fb74ac2)
   * - C3
     - A new make variable passed through the sign-off script would judge
       signoff/ldc.toml on files that a derivative checkout never builds,
       and route eco/mask onto the derivative's base against a frozen start
       of another outline.
     - fixed
     - ``DERIVATIVE=compact`` has its own build folders and configurations,
       refuses ``GRADE`` and ``CHANGE``, takes no change of eco/, and every
       own check runs with its names.
     - flow/compare_dry_runs.sh (make -n of the released targets as at
       df625f2) and the derivative's own release run (runs/021)
   * - C4
     - Judged through signoff/ldc_array.toml, the derivative's array would be
       covered by the released ``ldc_array:`` pending rows, so a real miss
       of its own would read OPEN.
     - fixed
     - Top configurations of its own, signoff/ldc-compact.toml and
       signoff/ldc_array-compact.toml, with ``ldc_array-compact:`` rows of
       its own.
     - the array's report, whose every open item cites an
       ``ldc_array-compact:`` row (runs/021)
   * - C5
     - Extra spacing on the clock root is already the tree builder's
       default, and the coupling seen in release 1.2.1 came from wires
       crossing on neighbouring layers.
     - fixed
     - check-clock reports the root nets' capacitance, and
       doc/integration.rst gives a guard band of 10 ps of insertion delay
       for later metal-only changes of any release.
     - ``make check-clock`` (clknet_0_clk 7.38 fF at the derivative) and the
       routed derivative's parasitics
   * - C6
     - ``make -n signoff`` ran the sign-off script, because its recipe named
       ``$(MAKE)``, and the script's own sign-off runs then started for
       real. A dry run of the derivative's sign-off so started a whole run
       beside the block's default release run, and the memory of the two
       killed the block's and the change's sign-off runs.
     - fixed
     - The recipe takes make through a variable of its own, so that
       ``make -n signoff`` only prints the script's command line.
     - ``make -n signoff`` and ``make -n DERIVATIVE=compact signoff``
       (commit fc00ca8), and the block's default run of fb74ac2, which
       no dry run disturbed (runs/021)
   * - C7
     - The lens-circle mask's bench patch counted the SRAM reads inside
       tb/models/fakeram7_256x256.sv, which sign-off also reads as the
       macro's function in the patched copy, so the change's equivalence
       and RTL checks would judge its layout against a model that no
       release had.
     - fixed
     - The patch leaves that model as released and adds a bench-only copy
       with the read count (tb/models/fakeram7_256x256_reads.sv of the
       patched copy), named in the patched bench's file list; a ``bind``
       from the bench was refused by sign-off's design check.
     - ``make eco-bench`` at fb74ac2, the check that the bench's copy is
       the released model with the count alone
       (eco/mask/check_bench_model.py), and a scheduler mutant that fails
       the fetch check; ``ldc-mask`` ``SIGNOFF PASS`` in the default run of
       fb74ac2 (runs/021). The failed RTL check in the default run of
       339c4c3 was not caused by it: that check passed alone on a layout
       rebuilt with the 339c4c3 patch (runs/021)

Directed tests at the ports and a reading of the crossings found five faults
of the register file and the source writer after release 1.3, and a reading
of the requirements found two targets judged too weakly. Release 1.4 mends
them in every design (runs/022); R6 and R7 were found while it ran.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Status
     - Fix
     - Covered by
   * - R1
     - A frame start that waited in the writer's input register took a
       commit written after its first pixel was accepted.
     - fixed
     - The writer marks a frame-start beat accepted while a commit is
       offered, and capture takes the commit only with that mark.
     - ``commit_accept`` of tb/ldc_directed_tb.sv
   * - R2
     - The first frame start after ``rst_n`` missed a pending commit, and a
       ``COMMIT`` written during ``rst_n`` just after a take was lost.
     - fixed
     - The commit and status request synchronizers are out of ``rst_n``; a
       ``COMMIT`` written while one is pending is raised again as a repeat,
       which ``clk`` takes only if ``rst_n`` cleared the slots since its
       last take.
     - ``reset_commit`` and ``reset_recommit``
   * - R3
     - A frame start inside the last row set no ``ERROR`` bit, and after a
       short ``rst_n`` the status words could change while ``pclk`` copied
       them.
     - fixed
     - ``MID_FRAME`` is set with the black fill of a cut row; the status
       acknowledge holds through ``rst_n`` until ``pclk`` withdraws the
       request.
     - ``midframe_last``, tests/regs_tb.sv (in ``make ci-sim``)
   * - R4
     - Power and static drop were judged at the typical corner, and the
       compact derivative's VSS then dropped 2.53% at SS against its 2.5%.
     - fixed
     - The locked limits judge them at SS; the derivative's M5 straps are
       at half the block's pitch.
     - sign-off ``power`` and ``ir`` of every block
   * - R5
     - The SRAM's 10% derate scaled its arcs but not its setup and hold
       checks.
     - fixed
     - ``-cell_check`` derates on the SRAM in every constraint file that
       derates it, each making its check harder.
     - sign-off ``slack``, ``make sram-timing``
   * - R6
     - The lens-circle mask's layouts were judged on the first path group
       of the flow's setup report, the bound between ``pclk`` and ``clk``,
       and missed ``clk`` setup by 119.8 ps and 297.4 ps.
     - fixed at the released grade, open at the 1.1 GHz grade
     - The repair keeps far spares off paths with less than 150 ps of
       slack; ``ldc-1100-mask`` still misses by 180.1 ps.
     - the flow's reports read over every path group, ``make array-flat
       CHANGE=mask``, the changed blocks' sign-off
   * - R7
     - The mask bench's read count sat in a package inside its SRAM model,
       which the gate-level runs replace, so the patched bench did not
       build there.
     - fixed
     - The package stands in a file of its own, and the model only counts
       into it.
     - ``ldc-mask``'s ``gatesim``
