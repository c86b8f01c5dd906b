Oshogbo-RTM design review
=========================

The plan was reviewed against the block implementation specification before
any design work, and again after it was fixed. Each finding below is a case
that was worked through the plan and failed. Findings R1 to R8 come from the
first review and R9 to R12 from the second. Findings R13 to R19 come from the
review of release 1.1's hand-off and of the plan for release 1.2, and R20
from release 1.2's release run; they are in their own table below. F1 to F5
come from the review of the plan for release 1.3, the lock_lost change, and
F6 and F7 from its first runs and F8 from its release run; they are in the
third table. F9 to F15 come from a review of release 1.3 against the
requirements, the standard's 256B/257B transcoder and the project's own
documents, and are repaired in release 1.4; they are in the last table. Every high and medium finding is covered by a named
top-level run, unit bench or sign-off run, or is listed as open, and no limit
was relaxed to close one.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - 16 random symbol errors give a degree-15 locator, so only the count of
       its roots shows the failure. The in-step Chien search has that count at
       about t0 + 239, when some 57 of the codeword's 80 blocks have been
       encoded again with valid parity, and none of them is marked.
     - high
     - A separate root count at 32 positions a cycle gives the verdict at
       t0 + 155 (decoder bench). Each block carries its codeword's tag and is
       marked as it is read from the elastic buffer, which marks the first
       block no earlier than about t0 + 159.6 at the lowest fill of 8. The
       first four blocks of the next codeword are marked too, since the
       descrambler carries the errors into them.
     - ``test=errors``, and the fill-word unit bench
   * - R2
     - A verdict arrives about 55 cycles after its codeword ends, when the next
       codeword is already framed at the old offset. That codeword's verdict
       slips a second time, the framing walks past the true offset, and the
       hunt never ends.
     - high
     - Slips only at codeword boundaries, a new alignment epoch at every slip
       and RX reset, known by the sequence number of its first codeword, and
       verdicts from before that codeword ignored. Each offset costs two
       codewords, and the worst-case hunt is about 1.02 ms plus ``lock_good``
       codewords.
     - ``test=lock``
   * - R3
     - Back-to-back 2,148-byte frames with six-word gaps and rx_clk 200 ppm
       above tx_clk. With three idle blocks kept in every gap nothing can be
       deleted, and the 48 blocks of headroom fill in about 282 us.
     - high
     - One idle block (two fill words, the receiver's minimum) is kept in each
       gap. Only idle blocks are deleted, never R_RDY or another ordered set,
       so two blocks can go from each minimum gap.
     - ``test=workload`` in part (40 us with rx_clk 200 ppm fast, 70% maximum
       frames and three-block gaps, deletions required). No top-level run
       lasts the 282 us. The fill-word unit bench runs the same traffic with
       the RX side 2,000 ppm fast for 200 codewords, as much drift as about
       190 us at 200 ppm, and requires deletions and a bounded fill.
   * - R4
     - In ``shift`` the ring period is 5.0 ns, equal to the 5.0 ns ring port
       delay. A ring output misses by about 0.17 ns and an input by about
       0.10 ns.
     - medium
     - The ring ports get half the period in ``shift`` (2.5 ns), the same
       share as in ``func``. RX and TX keep their absolute budgets in both
       modes.
     - sign-off timing in ``shift`` at SS and FF
   * - R5
     - With a toggle request, a ring reset after an even number of writes
       leaves the core on the written values while the ring reads back its
       reset values. After an odd number the core takes the reset values. A
       core reset alone fails the same way.
     - medium
     - Request and acknowledge, with each side seeing the other's reset. The
       core uses the reset values until the first whole transfer after either
       side leaves reset, and the ring side sends the whole set after every
       write and after either reset.
     - ``test=config``
   * - R6
     - Each crossing moves one 64-bit word a core cycle, so a codeword needs at
       least 85 cycles at the ports and the stated 68 cannot be carried
       through them.
     - medium
     - Three rates are stated: the line's 100 cycles, the ports' 85, and the
       decoder's ceil(544/P), which is the stated 68 at P = 8 and is shown at
       the decoder's input. P is set to 6, so the decoder binds at 91.
     - unit bench ``rtm_decoder`` at P = 6 to 10, and ``test=capacity``
       (``FIGURE codeword_cycles`` at most 91, 91 at P = 6)
   * - R7
     - A core_clk tree of RVT buffers and ICGx1 gates across about 175 um
       comes to about 370 ps of insertion delay at SS, over the 350 ps limit.
     - medium
     - LVT flops and SLVT clock buffers (LVT until clock attempt 2),
       clock wires on M4 and above (M5 and above
       until the third pass, whose clock nets then ran round the register
       file columns), the ``core_clk`` pin at the centre of the south edge
       with a buffer at it, and clock gates high in the tree. Late offsets
       stay inside the limit. The third pass read 370.4 ps routed and attempt
       1 of its fixes 375.3 ps at global route. The release-candidate run
       (SLVT buffers, commit 2c40278) reads 335.5 ps at global route and
       313.6 ps on its final block, and the release run, the third release
       candidate (commit 95c4406), reads 313.7 ps on its final block.
     - ``make signoff``, insertion and skew at SS on the clock-tree and routed
       databases
   * - R8
     - 941 ps less 28 ps of uncertainty, about 95 ps of scan flop
       clock-to-output, 36 ps of setup and 15 ps of clock OCV, divided by 1.05,
       leaves about 730 ps for logic and not the 820 ps that was planned.
     - low
     - The loops are budgeted against 730 ps.
     - ``scripts/loop_report.tcl`` on the placed design at SS: the four
       loops close with 93.8 to 394.6 ps to spare (run record Gearbox paths
       after placement), and sign-off timing in ``func`` at SS
   * - R9
     - tx_clk is 200 ppm fast and every gap meets the same codeword phase. A
       decision on the fill at that moment sees the top of the swing and never
       inserts, the fill sinks below 8, and blocks of an uncorrectable
       codeword leave before their verdict.
     - high
     - The decisions use the lowest fill over the last whole codeword, and an
       insertion is armed at or below ``eb_low``. The fill moves in pairs and
       can touch ``eb_low`` - 1, so ``eb_low`` resets to 9 and a write below 9
       stores 9, which keeps the fill at 8 or more once forwarding has
       settled.
     - ``test=errors``, ``test=review`` with every gap on blocks 0 and 1, and
       the fill-word unit bench at 200 ppm and with gaps on a codeword's first
       blocks
   * - R10
     - One EOF is lost, for example inside an uncorrectable codeword, and the
       link then goes idle. The unit stays in the frame state, so it never
       deletes or inserts, and the elastic buffer overflows or runs empty.
     - medium
     - An idle block also ends the frame state, and the first idle block of a
       gap is kept.
     - ``test=review``, and the fill-word unit bench with lost EOFs
   * - R11
     - The all-zero word is a codeword at every alignment, so an all-zero
       line, which a partner in TX reset sends, locks at the first offset
       tried and is forwarded as traffic.
     - medium
     - A codeword with 15 or fewer nonzero symbols is uncorrectable. The
       syndrome unit counts them and sets the tag's invalid bit.
     - ``test=review``
   * - R12
     - A TX reset alone stops the reads of the elastic buffer while the writes
       go on, so the buffer overruns, and nothing defines how the TX path
       starts again.
     - high
     - The TX path is held in restart and RX blocks are discarded. On release
       a new codeword starts with 16 idle blocks, and RX blocks are admitted
       again from the next gap.
     - ``test=resets``, and the TX path unit bench with nine TX, core and
       combined resets

These cases were checked against the plan at P = 8 and held: the rates (85
words, 68, 91 and 55 beats), the codeword buffer's depth against its live
beats, the elastic buffer's banking and swing, the message boundary inside
beat 64, the 44-bit ring word, the periods, the macro area and the 202 by
101 um outline, the pins on every edge, the RX and TX port budgets at both
corners, the SRAM read paths, the hold-buffer and SLVT shares, the static drop
and the latency sum. With P set to 6 the boundary falls inside beat 85, and
*Oshogbo-RTM design specification* derives the rates (section Rates), the
outline (section Floorplan) and the latency (section Latency budget) again.
The first review also asked for a stated start threshold for the TX FIFO,
which the specification, section TX path, now gives.

Release 1.2 findings
--------------------

These findings were raised against release 1.1 as it was handed off, and
against the plan to make its base ready for a metal-only change. Where the
covering run has not been made yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R13
     - The three release-candidate runs were made in clones whose parent
       held no locked files, so each reads ``N/A lock`` and the project's
       own records show no compared lock. A clean run of commit 7c1f2e8 with
       the lock beside it passed the check (2 of 2 items).
     - medium
     - The release run is made from a folder whose parent holds the locked
       files, and its record quotes the lock line.
     - fourth release-candidate run and the release run of release 1.2,
       both made from such a folder: ``PASS lock 2 of 2 items`` (run records
       Fourth release-candidate run and Release run of release 1.2)
   * - R14
     - ``runs/signoff.csv`` holds the third routed pass's figures, so the
       record check compares each release with an older block and passes
       only because the figures lie within 2%.
     - low
     - The file is renewed with ``--record`` on the release 1.2 block.
     - fourth release-candidate run, whose ``--record`` wrote the file
       (run record Fourth release-candidate run); the release run's record
       check compared its figures with it and passed (run record Release
       run of release 1.2)
   * - R15
     - The Liberty abstract's VDD and VSS are plain pins without
       ``pg_pin`` groups, so a chip flow that checks supply pins cannot tie
       the block's signal pins to a rail.
     - medium
     - The abstract gets ``pg_pin`` groups, a ``voltage_map`` and related
       power and ground pins on every signal pin.
     - ``scripts/handoff`` and ``scripts/handoff_check`` on the release 1.1
       block (run record Spare cells and revision register)
   * - R16
     - The ECO stage routes every net again (1 h 26 min and 30.6 GB in the
       third release candidate). A metal-only change must route only the
       nets it changes, or it moves wires on layers that are frozen.
     - medium
     - None for release 1.2, whose ECO stage runs before sign-off and may
       route the whole block. The first metal-only change has a stage of
       its own, ``flow/orfs.sh metal_eco``. It holds every untouched net
       as fixed special wiring around the router and gives each its own
       wire and guides back after it, so that the router routes the changed
       nets alone, and it checks the rules around them in a session of its
       own (a short planted on the routed net stops it with 38 markers).
       Its first form let the router read every net: two whole passes over
       the die at 29.7 GB, and the clock nets' ``TAPER`` flags dropped.
     - closed: run record Metal-only ECO with held nets (730 s, one net's
       wiring changed in the DEF, frozen 6 of 6, routing and drc pass);
       first form in run record Metal-only ECO trial
   * - R17
     - A spare flop with a tied clock stops the flow at the global-place
       setup check as an unclocked register, and a dont_touch clock net
       stops the tree builder.
     - high
     - Spare flops sit on their clock region's clock net before the tree is
       built, so the tree takes them as sinks. They are held by name from
       the end of the tree stage, and the swap scripts skip them by name.
     - ``flow/orfs.sh cts`` with the spares (run record Spare cells and
       revision register)
   * - R18
     - Spare flops outside the scan chains fail the floorplan and scan check
       as it stood, which asked for every flop on a chain.
     - medium
     - The check exempts ``spare_*`` flops from the chain rule and checks
       instead that none is on a chain and that D, SE and SI are tied.
     - ``scripts/check_floorplan``, and its fault case that chains a spare
       flop
   * - R19
     - The ``[[rebuilt]]`` check fails when the views are built after the
       sign-off run, or when the committed views come from another block.
     - medium
     - ``make signoff`` builds the views before the sign-off command. The
       views are committed from a release-candidate run, and the release run
       must rebuild them equal.
     - fourth release-candidate run, which built the committed views
       before its sign-off run (run record Fourth release-candidate run),
       and the release run of release 1.2, whose ``make signoff`` built them
       again before its sign-off run and whose ``rebuilt`` check passed
       (run record Release run of release 1.2)
   * - R20
     - The GDS checksum that a release record gives cannot be met by a
       rebuild: the GDS writer stores the time of writing in the library
       header and in each structure's header, so the release run's GDS
       differs from the fourth release candidate's in its checksum, while
       the netlist and the SPEF without its ``*DATE`` line repeat.
     - low
     - ``scripts/handoff`` also writes the GDS checksum with those dates
       zeroed (``scripts/gds_checksum.py``), as it does for the SPEF's
       ``*DATE`` line.
     - the release run of release 1.2 and the fourth release candidate:
       both GDS files give the same checksum without their dates (run
       record Release run of release 1.2)

Release 1.3 findings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - F1
     - The change's sign-off configuration cannot include the base's, whose
       ``design``, ``files.synth`` and modes it must set again, and no
       constraint matches the new crossing bit, because
       ``rtm_capture_pins ring_clk u_snapshot_sync.`` finds no spare flop.
     - high
     - The shared tables moved to ``signoff/oshogbo_rtm_common.toml``, which
       both configurations include. ``constraints/lock_lost`` reads the
       base's constraints and gives the ring-side spare flop the 941.1 ps
       bound and the hold exception by name, and the change's configuration
       gives it the qualified crossing.
     - the base's configuration gave SIGNOFF PASS with 107 of 108 figures
       equal to release 1.2's release run on its block, and the change's
       candidate run and release run passed crossings, sdc, constrained and
       exceptions (run records Release 1.3 candidate and Release run of
       release 1.3)
   * - F2
     - The metal-only stage cannot create a net, and every spare output is
       open in the base, so the block's route stored no access point for
       it. The router then left the first new net's guides unconnected
       (DRT-0218).
     - high
     - ``rtm_eco_create_net`` makes a net, and each changed net must end
       with one driver and a load. Pin access runs on the edited block in
       an OpenROAD session of its own before the routing session.
     - the change's stage, which routed 17 new nets, each from a spare
       output that was open in the base (run records Release 1.3 candidate
       and Release run of release 1.3)
   * - F3
     - The floorplan check fails every used spare cell as unused and the
       moved revision bit as a tie cell that drives nothing.
     - medium
     - ``scripts/check_floorplan --edits`` reads the edits file, checks the
       cells that it connects as used and every other spare as before,
       reads the revision from the patched copy and traces a moved bit from
       its partner. With ``--base`` it compares every pin's net with the
       base's, and fails on a change that the edits do not name.
     - the check on the changed block, and its fault cases
       ``tests/cases/lock_lost_spare_fault.tcl`` (run records Release 1.3
       candidate and Release run of release 1.3)
   * - F4
     - The plan's lock_lost gate list gives the complement of the next state,
       and ``spare_45`` holds one AO22, not one for each snapshot side.
     - low
     - The lock unit uses a NOR2 and an OA21, the core side an OA22 and a
       NAND2, the ring side the AO22 (*Oshogbo-RTM design specification*,
       section Release 1.3: lock_lost).
     - rtl, and equiv on every register that the change touches, on the
       changed block (run records Release 1.3 candidate and Release run of
       release 1.3)
   * - F5
     - The trial configuration judges release 1.2's RTL, so it fails equiv,
       rtl and gatesim on a change, and its figures ``cells_added`` and
       ``cells_removed`` count a reconnection as a cell.
     - medium
     - ``signoff/oshogbo_rtm_lock_lost.toml`` judges the patched copy and
       replaces the trial's configuration. It bounds ``cells_resized`` and
       ``cells_moved`` at 0 and ``nets_rerouted`` at the change's count, and
       says what each figure counts.
     - the change's candidate run and release run (run records Release 1.3
       candidate and Release run of release 1.3)
   * - F6
     - With every untouched net held as special wiring, the router reported
       no violation but left 12 corner spacing markers between rerouted nets
       and held nets, most beside the rerouted core reset net.
     - medium
     - The stage routes in rounds. Each round after the first gives the
       router the routed nets and the untouched nets that the markers name,
       with every other net held. The rule check fails only on a marker that
       names a routed net. The markers of untouched nets alone in the same
       windows were found in release 1.2's block too.
     - the change's stage, clean in its second round with 9 neighbouring
       nets routed again, in the candidate and again in the release run
       (run records Release 1.3 candidate and Release run of release 1.3)
   * - F7
     - equiv against a fresh synthesis of the patched RTL leaves 485
       registers of the decoder and the encoder undecided, 1,352 s by
       default in the candidate run, 2,661 s in the release run, and 2,565 s
       at four times the patience. The flat synthesis
       maps their unchanged XOR trees differently.
     - medium
     - Open for release 1.3 only, as a ``tool:`` row that left
       signoff/pending with release 1.3's configuration, which stays outside
       the build. Release 1.4 is laid out anew, and its equiv passes (run
       record Release 1.4 candidate). In release 1.3, every register that the
       change touches was decided equal, and ``scripts/eco_cone_check``
       shows that no edited cell lies in the input cone of any undecided
       register, so their logic is release 1.2's, which release 1.2's equiv
       proved.
     - the change's candidate run and release run, and
       ``scripts/eco_cone_check`` with its failing case (run records
       Release 1.3 candidate and Release run of release 1.3)
   * - F8
     - ``write_sdc`` lists the derate of each register file library cell in
       hash order, which differed between two builds of one block. Release
       1.3's release run built the base's SDC views with the three derates
       in another order than the delivered views, and the base's rebuilt
       check failed on both files (``SIGNOFF FAIL``), with every other
       check passing.
     - medium
     - ``scripts/handoff`` writes the library derates where the first one
       stood, in the order in which the libraries are read, which is the
       delivered views' order. No delivered view changed.
     - the fixed script on the release run's base block, which built all
       six views equal to the delivered ones, and a whole sign-off run of
       the base on that block with them (run record Release run of release
       1.3)

Release 1.4 findings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - F9
     - The 257b transcoding kept type bits 7:4 of the first control block and
       dropped bits 3:0, where the standard keeps bits 3:0, which are sent
       first. A standard partner read the block's idle blocks as EOFs (type
       0xe1), and the block read the partner's idle blocks and SOFs as EOFs.
     - high
     - Both transcoders, the line package, the unit benches and the model
       keep bits 3:0 and restore bits 7:4 by the lower nibble.
     - every top-level run (the unmended RTL fails all ten), 15 known
       answers in the RX transcoder bench and the model, and the nibble of
       every block that the TX path bench sends
   * - F10
     - After an RX reset the fill-word unit kept admitting with no block
       arriving, so it wrote no idle blocks, the buffer drained, and the last
       block of the last whole codeword waited behind the read safeguard's
       idle blocks until traffic came back.
     - high
     - Admission ends after 11 cycles with no block, longer than the longest
       pause of a flowing stream (8 cycles), and the unit's own idle blocks
       follow the last block.
     - ``test=resets`` with RX resets at words 8 to 83 of a codeword, each
       block checked in order, and the fill-word bench with the write stream
       stopped
   * - F11
     - After a TX reset admission was primed once 16 idle blocks had been
       written, while the TX path read them as they came, so forwarding began
       at a fill of about 8, and at P = 10 blocks left before their verdict.
     - high
     - Admission is primed once the fill has reached 16.
     - the fill-word bench, 8 TX restarts with the fill at the first
       admission checked; no top-level run fails on the unmended RTL at P = 6
   * - F12
     - Two RX resets, or a slip and an RX reset, within a verdict's time
       brought the one-bit epoch back to an old value, so a stale verdict
       slipped the framing and the lane hunted every other offset for about
       1 ms.
     - high
     - Each slip and RX reset records the sequence number of the next framed
       codeword, and verdicts count only from that codeword on. At most three
       codewords wait for verdicts, fewer than the eight sequence numbers, so
       no bound on resets is needed. The epoch bit leaves the tag.
     - ``test=resets`` with pairs of RX resets 1 to 16 rx_clk cycles apart,
       and the lock unit bench with close resets and a reset after a slip
   * - F13
     - The cycle that carries blocks 0 and 1 of a codeword held the old
       decision and never corrected, so with every gap there (frames of 236
       data blocks and two-block gaps) rate matching stopped, the fill sank
       to 2 with tx_clk fast and the buffer overflowed with rx_clk fast.
     - high
     - The boundary cycle acts on the decision that it arms.
     - ``test=review`` with every gap on blocks 0 and 1, and the fill-word
       bench with gaps of one and two idle blocks at a codeword's start
   * - F14
     - A cell delay derate leaves the register files' setup and hold checks at
       the library's 50 ps, where the documents count 55 ps.
     - medium
     - ``constraints/common.sdc`` derates the checks by 10% with
       ``-cell_check``, so the flow and the views carry it.
     - ``scripts/check_regfile_derate``, which fails on the old constraints
       and on release 1.2's views, and ``scripts/handoff_check``'s worst
       setup at SS and hold at FF at the register file pins in both modes
       (run record Release run of release 1.4)
   * - F15
     - The latency bound was held on the mean of a run below the nominal fill.
       Every block at the nominal fill must meet it, and the longest took 206
       cycles.
     - high
     - The workload run measures every block at the nominal fill in the phase
       with the largest swing. The RX FIFO's output register and an early TX
       fetch are removed, for 204 cycles. The rest is open, listed in
       ``signoff/pending``.
     - ``test=workload``, ``FIGURE latency_max_cycles``
