Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. A second reading of the
plan and the requirements later raised four more cases (C1 to C4), and the
weaknesses listed at release 1.0 led to one change in release 1.1 (W1). The
plan of the 1.25 GHz grade was reviewed against its budgets and mode changes
(G1 to G5), and its study at 800 ps added S1. The plan of the low-power
revision was reviewed for ordinary operation, mode changes and its budgets
against release 1.1's per-instance power report (L1, L2), and its power
study added P1 and P2. Release 1.3's RTL was then read at its limits, errors
and mode changes against the specification, the interface and the model (E1
to E3), and the plan of the metal-only fix that became release 1.4 was
reviewed against its budgets (M1 to M5). The exemption that the fix keeps
for headers was then read against malformed packets (E4), and the plan of
release 1.5, the same fix put into the 1.25 GHz grade by a metal-only ECO,
against mode changes and the budgets at 800 ps (F1 to F5). The plan of
release 1.6, a new layout of the low-power revision at 800 ps, was reviewed
against the budgets at 800 ps and at the chip boundary (H1 to H5). Two later
faults of the RTL, at the LUT banks' reset and in the window's column queue,
are E5 and E6. Each row below gives the failing case as found, its severity,
the fix now in :doc:`plan`, and the bench run or flow run that covers it.
Bench runs are named by their `+test=` value.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A prefetch read issues, and the next edge is stalled. The SRAM model
       drives unknown read data after that edge, so the window later loads
       X. A link word that arrives during a stall is never written, because
       the grid buffer's `ce_in` followed `en`.
     - serious
     - `ce_in = (en AND prefetch read) OR link write`. Link writes ignore
       `en`. A pending read waits for `en` and then wins the port, the link
       word waits in the link register with `grid_ready` low, and read data
       is taken on the edge after the read whatever `en` is.
     - `prefetch`: eight single-line frames with 33-node grid rows,
       bit-exact. The bench paces `pix_out_ready` from the specification's
       enable, so that every enabled cycle that brings a word to the output
       queue is followed by two stalled ones. It infers each read from a grid
       word that the read holds in the link register, and counts the reads
       whose next edge is stalled, with the held word written on that edge
       and the next grid word taken in the same stall. The run fails below
       96 such reads (112 on the working tree of commit 3f00b9f). `stalls`
       (two seeds) adds random backpressure. The sign-off plants a `ce_in`
       that follows `en` alone, which `prefetch`, `stalls` and `config`
       catch.
   * - R2
     - The kit's SRAM model ORs each write into the old word, so a second
       grid or a LUT reload reads old OR new. An access with an unreset
       address during reset turns the whole array unknown.
     - serious
     - Simulations use the kit's model with its write corrected to an
       overwrite. Every `ce_in` is qualified by a reset slot-valid bit.
     - `config`: a LUT reload and a different grid for every frame,
       bit-exact in Verilator and in the four-state simulator.
   * - R3
     - `pix_in_ready` and the enable came from the occupancy register at the
       east edge and crossed the die in one cycle, with a gate, against the
       west port's 400 ps budget.
     - serious
     - A three-word output queue. The enable is a register whose next value
       is `occupancy + incoming <= 2`, replicated for each region, and the
       west copy drives `pix_in_ready` through one gate.
     - `stalls` (no word lost or repeated), `workload` (one pixel a cycle),
       the queue's occupancy assertion, and the enable slack record of the
       final layout, with `pix_in_ready` as its own group.
   * - R4
     - The window for a line's first cell was filled before its grid rows
       were checked, so line 0 of a new frame used the old frame's rows.
       After reset or leaving bypass nothing filled the window.
     - serious
     - The prefetcher fills the first two columns of a line only once both
       rows are in the buffer with the frame's tag, then sends a credit to
       the head, which holds a line's first pixel until it has one. The
       check applies only to frames in which the local unit is active.
     - `grid` (grid late at a frame start, frames back to back, bypass with
       no grid stream), `config` (local unit enabled after reset and again
       mid-stream).
   * - R5
     - A 4096 x 2160 frame of one bin counts 8,847,360 and wraps a 23-bit
       count. Bins cleared only on readout carry power-up contents.
     - minor
     - Counts saturate at 2^23 - 1 and clear at reset and on readout.
     - The model's saturation test, and `status` (first packet after reset
       checked exactly).
   * - R6
     - The output flags came from unreset queue registers and were unknown
       until the first word.
     - minor
     - The queue's valid and flag bits reset.
     - The bench's check that no control output is unknown after reset, in
       the four-state simulator.
   * - R7
     - The local offset was clamped like a code, so an offset of -100 left a
       pixel of 2000 unchanged.
     - minor
     - The offset stays signed. Each channel plus the offset is clamped.
     - `config` and the model's rounding tests, with negative offsets.
   * - R8
     - The enable trunk ran over the LUT row, where repeaters fit only in
       the channels, and a clock root in a corner gave a tree of about
       380 um.
     - minor
     - The enable copies' inputs run above the row, and the clock enters
       through the middle channel of the LUT row.
     - The enable slack record (``make own-enable-slack``) and the clock
       skew, insertion and SRAM lead figures (``make own-clock-tree``) on
       the final layout.
   * - C1
     - Grids were not paired with pixel frames. With the local unit in
       bypass a streaming fabric filled the ring and stalled, and after an
       enable the stored rows never matched the frame count.
     - serious
     - While the unit is off and no active frame is in progress, the link
       takes no word, so the ring stays empty in bypass. Grids pair with
       active frames in link order, and the user sends grids only for active
       frames. Row slots carry a parity tag.
     - `config` (enabled, disabled for one frame, enabled again, with the
       next grid sent before the enabling packet), `grid` (words before the
       first `grid_sof` after reset are discarded).
   * - C2
     - `pix_in_ready` fell one cycle too late after an accepted end of
       frame, so the next frame's first pixel was taken ahead of the status
       packet.
     - serious
     - The accept register's next value takes `pix_in_valid`, `pix_in_eof`
       and `pix_in_cfg` from the pins.
     - `workload` and `status`, which offer the next frame's first pixel
       in the cycle after the end of frame.
   * - C3
     - Pixels right behind the packet that enabled the local unit were
       accepted before the head saw the new mode, and reached the local
       unit with an empty window.
     - serious
     - `pix_in_ready` is low for 8 enabled cycles after every configuration
       packet, the head decodes `local_en` itself, and the local enable
       takes effect at a frame start.
     - `config` and `midframe`, whose pixels follow the packets with no gap.
   * - C4
     - Nothing marked the end of a grid row, so a 61-node row was read as
       65 nodes and the next row shifted by four cells.
     - serious
     - A `grid_eol` input marks each row's last node. The buffer stores each
       row's length, and the prefetcher takes a line's last column from it.
     - `config` (frames of 100 x 70 and 64 x 1 pixels, rows of 3 and 2
       nodes), `stalls` (rows of 3 nodes).
   * - W1
     - Release 1.0 left the SRAM enables free in scan shift. Every shift
       cycle could read or write all nine macros at the addresses that the
       chains held, so shift ran the block's largest power consumers at the
       shift clock and left the LUT and the grid buffer undefined. The shift
       simulation of the 1.0 routed netlist saw `ce_in` high in 150 to 643
       of 2,314 shift cycles on each macro, and `we_in` in 57 to 1,683.
     - moderate
     - `tmo_sram` gives the macro `ce_in = chip_enable & ~scan_en` and
       `we_in = write_enable & ~scan_en`. Release 1.1 adds the gates to the
       1.0 layout by ECO. A capture cycle is still a functional cycle, since
       the block has no test-mode pin.
     - `scan`: a LUT load of 1,926 words is sent with `scan_en` high,
       and after a reset a frame must read the table as it stood before,
       then the same load with `scan_en` low must show. In gate-level runs
       the chains really shift, and the bench shifts their content back in
       before `scan_en` falls, so the capture edge finds the state it left.
       The shift simulation of the routed netlist checks both pins of every
       macro in every shift cycle, and fails on the 1.0 netlist
       (``make test-scan-shift-base``). No test at the ports sees a read in
       shift, or a write enable left free while the chip enable is held.
   * - G1
     - At 800 ps, 800 - 578 - 27 leaves 195 ps inside the block for
       `pix_out_ready`. Less setup, the derates and the port skew, the path
       must be short at SS and still long enough at FF for hold with a
       minimum input delay of 0 ps. Release 1.1's path of 4 to 7 levels,
       with different branches for the two ends, does not fit.
     - serious
     - The specification derives the window (the 1.25 GHz grade, The window
       of pix_out_ready). In the output queue, `pix_out_ready` is the last
       2:1 select into each register, both candidates come from registers,
       and the reset is folded into them.
     - The study's port class after the clock tree, hold repair and
       routing, flow beside sign-off (:doc:`../runs/study_1g25`), and the
       grade's sign-off at SS and FF.
   * - G2
     - A study at placement reads the port path with an ideal clock and no
       hold repair, so it misses the capture clock's skew and the hold
       padding, and it misreads clock gates and SRAM paths.
     - serious
     - The study runs through the clock tree with the SDC read again, hold
       repair, global and detailed routing, and times the ports from
       sign-off's reference register.
     - :doc:`../runs/study_1g25`: each class at placement, global route and
       routed, the flow's figure beside sign-off's on the routed layout.
       At placement `pix_out_ready` read +24 ps of hold; routed, -10 ps.
   * - G3
     - One RTL for both grades breaks the sign-off of release 1.1: logic
       moved between registers changes their next-state functions, so 1.1's
       equiv and rtl fail, and shared settings move its recorded figures.
     - serious
     - Release 1.1 is built and signed off from the sources of its release
       commit (``make release-1.1``), with its own design file
       (``designs/bodrog_tmo.json``), synthesized netlist and build folder.
     - :doc:`../runs/signoff_7`: a whole sign-off of release 1.1 after that
       change, SIGNOFF PASS with the frozen check and every recorded figure
       equal. Both grades in the release run.
   * - G4
     - The floorplan check held utilization to 54 +/- 2%, which left about
       200 um2 of growth to a grade on the same die.
     - serious
     - The grade's utilization ceiling is its own (60%, UTILIZATION_CEILING,
       reasoned in the specification), and the check reads it from the
       settings.
     - ``make test-check-floorplan``: a copy of the settings with the
       ceiling lowered to 30% must fail the utilization check, and does.
   * - G5
     - A locked open-items row of ``*`` would also let misses of release 1.1
       be listed, and ``make signoff`` would exit 0 on SIGNOFF OPEN.
     - serious
     - The locked list holds the one row ``bodrog_tmo_1g25:*``.
     - The lock comparison (``make lock``, first step of CI). On a copy of
       the project, a ``tb/pending`` row ``bodrog_tmo:equiv`` failed it
       (LOCK FAIL) and a row ``bodrog_tmo_1g25:slack`` passed.
   * - S1
     - On the routed study, the queue's registers at the east edge were
       clocked 22 ps after the reference register at FF but 6 ps before it
       at SS: their branch has long wires, which scale less with the corner
       than the buffers. With the derates that costs 38 ps of the hold
       window at FF.
     - moderate
     - The queue's structure frees setup slack at SS, and a second hold
       repair pass may spend it, down to 8 ps, on the `pix_out_ready`
       ends.
     - The grade's sign-off, hold at FF in both modes.
   * - L1
     - An assertion worded on clocking ("a bank is clocked only when one of
       its vertices is used") fires on the first LUT load of the workload:
       the load word reaches S11 with a write request and the bank's gate
       opens with no pixel in S11. In scan shift the gates' test enable
       opens all nine.
     - serious
     - The assertions speak of reads only: a read (`ce_in` high, `we_in`
       and `scan_en` low) implies that the bank holds one of V0 to V3 of the
       word in S11, found apart from the read decision. Separately, a gate
       opens only with its `ce_in` or `scan_en` high.
     - `workload`, `config` and `scan` with the assertions in, on the RTL
       and in four states; all 11 runs pass (commit 8c995a8). A copy with
       a wrong V1 step fired the read assertion, and one with a gate enable
       of `ce_in | address[0]` fired the gate assertion.
   * - L2
     - The clock tree's targets (skew 17.2 ps, port registers within 7.3 ps
       of the mean) are release 1.0's tree, which release 1.1 kept by ECO
       and this flow does not rebuild: built from synthesis up, the grade
       gave 27.5 and 18.0 ps. The new gates lengthen the SRAM branches, and
       the plan did not hold the mean insertion, to which the chip top
       balances.
     - serious
     - The mean insertion stays within 10 ps of release 1.1's (215.8 ps at
       SS, 145.8 ps at FF). Skew and port spread are planned from the cause
       traced on the grade's layout.
     - The own clock tree check and sign-off's clock figures on the
       revision, and the boundary check of its models
       (:doc:`../runs/signoff_10`): mean arrival 223.6 ps at SS and
       151.2 ps at FF, skew 21.4 ps, port registers within 10.9 ps. The
       grade's causes are in :doc:`../runs/clock_tree_lp`.
   * - P1
     - In the kit's SRAM view a macro draws its clock-pin energy on every
       edge, `ce_in` high or not, and 1.345 pJ an edge is 27.2 mW for the
       nine macros. Reading four banks instead of eight therefore saves
       nothing unless the macro's clock is gated too, and gates alone leave
       the block at about 65 mW.
     - serious
     - Both changes: a gate per SRAM on its `ce_in` term, and reads of the
       four vertex banks.
     - :doc:`../runs/power_study` (estimate 55.3 mW) and the revision's
       sign-off power on the workload, 54.74 mW (:doc:`../runs/signoff_10`).
   * - P2
     - Deciding the tetrahedron in S11 puts three 8-bit compares and the
       bank decode (about 13 levels) on `ce_in` and on the new gate, whose
       clock leads the registers by about 50 ps.
     - moderate
     - The decision is made as the word enters S11, where the access
       registers had +218 ps at SS in release 1.1, and carried to the
       select.
     - :doc:`../runs/power_study` (paths on release 1.1's sign-off
       database) and the revision's sign-off slack: `access_s11` +173.3 ps
       at SS, the address registers +127.3 ps.
   * - E1
     - With the local unit on, the last pixel of a frame is taken and
       `pix_in_ready` falls for want of a credit. A data word with no header
       and no eof is then taken, and the accept register stays high, because
       the edge that takes a configuration word used the credit exemption of
       a word waiting at the pins. The next pixel is taken without a credit,
       `credit_count` wraps to 15 and the first cell reads stale window
       entries. With the grid late, as after reset, the column queue counts
       go below zero and the frame can hang.
     - serious
     - The edge that takes a data word is not exempt. A header keeps the
       exemption, because a word of its packet always follows it. With no
       exemption on any taken word, the two-word modes packet that ends the
       `grid` run's active frames moved one cycle later. The data words of a
       packet waiting at a line start without a credit move one every two
       cycles. Release 1.4 makes the change in metal.
     - `packets` (cases `stray_after_frame` and `stray_after_reset`), which
       fail on the RTL of releases 1.1 to 1.3, the planted fault that
       reverts the fix, and the lockstep comparison of the eleven earlier
       runs with release 1.3's RTL (:doc:`../runs/bench_1_4`).
   * - E2
     - A curve word in S1 with `en` high wrote its knot on the edge where
       the synchronized reset asserts, and a `sof` pixel in S1 swapped the
       tables, where the specification's Reset section says that such a
       word writes nothing. A LUT word held in S11 by a stall was lost at a
       reset although it had entered its stage.
     - moderate
     - The curve's write and the swap are gated by the synchronized reset.
       The specification now states that a LUT word writes on the enabled
       edge that moves it on from S11, so a word held there is lost, and
       the model follows it. The LUT banks' chip enable carries the
       synchronized reset (E5).
     - `packets` (cases `curve_word_at_reset` and `sof_pixel_at_reset`,
       which fail on the RTL of releases 1.1 to 1.3, and
       `lut_word_at_reset`) (:doc:`../runs/bench_1_4`).
   * - E3
     - The interface said that no transfer is made in the cycle where the
       synchronized reset asserts, and also that every output but the two
       readies leaves a register. `pix_out_valid` clears on the edge after,
       so that output transfer is made.
     - documents
     - The interface states what the register does. Logic after the output
       register would take from the east port's 578 ps budget.
     - `reset`, which compares outputs from the fourth edge after `rst_n`
       falls.
   * - E4
     - With the local unit on and no credit at a line start, a header
       without eof is taken and the next word is a pixel. The edge that
       takes a header keeps the exemption (E1), so the pixel is taken
       without a credit, as in E1. With the grid late, the frame reads a
       window that its grid has not filled; with the five-entry column queue
       (E6) 2 pixels of a frame whose grid was in came out wrong too.
     - documents
     - None in the logic. The stream breaks the packet rule of the
       interface, which now gives its outcome (Malformed streams), and the
       integration notes require every packet to end with `pix_in_eof`.
       Without the header's exemption, the data word of a well-formed
       modes packet at such a line start is taken a cycle later, as with
       the first form of E1's fix in `grid` (:doc:`../runs/bench_1_4`).
     - ``make gap-cases`` and ``make grade-lp-gap-cases`` on this
       checkout's RTL at 889 and 800 ps, which fail where a stream's
       outcome differs from ``scripts/gap_outcomes.txt``: streams
       ``header_then_pixel`` and ``header_then_pixel_grid_late``, beside
       ``data_word_then_pixel`` and ``data_word_then_pixel_grid_late``,
       whose pixel waits for its credit. ``make test-gap-cases`` sees both
       header streams miss on a copy whose header loses the exemption
       (:doc:`../runs/bench_1_6`). No bench run covers it.
   * - E5
     - A LUT word that left S11 on the edge where the synchronized reset
       asserts wrote its bank, because the bank's chip enable was
       `en & access_s11`. The specification's Reset section says that such
       a word writes nothing, as a word held in S11 by a stall writes
       nothing.
     - moderate
     - `tmo_lut_bank` drives the chip enable with `en & access_s11 & ~rst`,
       and through `tmo_sram` the same term enables the bank's SRAM clock
       gate. It adds nothing in shift, where `scan_en` holds both enables
       off (M3).
     - `packets` (case `lut_word_leaving_s11`).
   * - E6
     - With four entries in the column queue, the next line's column 1
       could be read only once the first column of the line's next-to-last
       cell was popped. Its two reads, the push and the credit took about
       ten cycles, more than a last cell of under ten pixels lasts, so in
       frames 64k + r pixels wide with r of 1 to 9 the next line's first
       pixel waited for its credit, and the pixels did not leave on
       consecutive cycles.
     - moderate
     - The queue holds five columns (`ENTRIES = 5`), its head, tail and
       next-head pointers count modulo five, and a column read issues while
       fewer than five columns are queued or being read. The next line's
       columns 0 and 1 are then queued during the next-to-last cell
       (:doc:`plan`, Row check).
     - `bypass`, whose frames of 65, 73, 130 and 137 pixels end in cells
       of 1 to 9 pixels, by the bench's check that consecutive input pixels
       leave on consecutive cycles.
   * - M1
     - A fresh synthesis of the fixed RTL maps unchanged cones differently
       from release 1.3's netlist, and an undecided point fails
       equivalence.
     - serious
     - The fresh synthesis is compared with release 1.3's netlist outside
       the fix's cones. Where anything else moved, sign-off's equivalence
       takes release 1.3's netlist with the same patch, and its RTL check
       proves the layout against the fixed RTL. Both run before routing.
     - The ECO stage's equivalence runs and sign-off's equiv and rtl on
       release 1.4 (:doc:`../runs/eco_1_4`). A fresh synthesis differed
       from release 1.3's in 5,882 of 19,695 endpoint cones, so equiv takes
       the patched netlist.
   * - M2
     - Incremental routing moves neighbouring nets, three SRAM gates hang on
       the root's net, and the mean insertion has 2.2 ps left of its 10 ps
       at SS. The own clock check read the tree stage's estimate, which an
       ECO does not remake.
     - serious
     - No clock net is rerouted. The ECO stage stops when the routed
       layout's mean arrival, skew, port spread, SRAM leads or clock slews
       leave their limits, read from its extracted timing.
     - The stage's routed clock check and sign-off's clock figures
       (:doc:`../runs/eco_1_4`): no clock net rerouted, mean arrival 223.6
       ps at SS and 151.2 ps at FF as on release 1.3.
   * - M3
     - A write of the stalled LUT word on the reset edge would put `rst` on
       the SRAM clock gates' enables. `rst` and the S11 registers toggle in
       shift, so the LUT would be written in shift, which equivalence with
       `scan_en` held at 0 cannot see.
     - serious
     - The specification states that the stalled word is lost (E2). The LUT
       banks' chip enable carries the synchronized reset, so that a word
       leaving S11 on the first reset edge is lost too (E5). In shift
       `scan_en` holds both enables off whatever `rst` does.
     - The shift simulation of the routed netlist with the SRAM enables
       sampled, and `scan`.
   * - M4
     - The bench ends a run at its first failure, so one combined run shows
       only the first failing case on the old RTL.
     - serious
     - A plusarg selects one case, and the design file's run takes them
       all. A script runs each case alone on the RTL of releases 1.1 to
       1.3.
     - ``make cases``, ``make errata-1.1`` to ``errata-1.3``, sign-off's
       faults check (:doc:`../runs/bench_1_4`).
   * - M5
     - The frozen check compares release 1.4 with release 1.3 as rebuilt,
       and a rebuild that differed from the released layout would pass it.
     - serious
     - The ECO stage stops unless the rebuilt final DEF and synthesized
       netlist equal release 1.3's by hash.
     - The ECO stage's log (:doc:`../runs/eco_1_4`).
   * - F1
     - The ECO stage read this checkout's SDC and period, so it timed the
       grade at 889 ps with a 44 ps port window, and the routed clock check
       required a clock gate at each SRAM clock pin, where the grade has a
       buffer.
     - serious
     - The grade's ECO runs this checkout's rules with the grade's
       constraints (``make grade-TARGET``), so the period is 800 ps and the
       port window 40 ps. The routed clock check takes the tap kind of the
       layout (`SRAM_CLOCK_TAP`) and fails on the other kind. Its limits
       for the grade are release 1.2's routed figures with 2 ps more.
     - ``make grade-routed-clock`` on release 1.2's layout, the baseline,
       and ``make grade-test-routed-clock`` with 16 faulty tables
       (:doc:`../runs/routed_clock`), and the ECO's timing against
       sign-off's (:doc:`../runs/eco_1_5`).
   * - F2
     - The proofs took their hints and the fresh netlist from this
       checkout's synthesis, the low-power RTL at 889 ps.
     - serious
     - The grade's fixed RTL (release 1.2's sources with
       ``eco/rtl_1_5.patch``) is synthesized with its own script at 800 ps
       (``make release-1.5-synth``), and that netlist gives the cone
       comparison and the hints.
     - The ECO stage's proofs before routing (28 s and 93 s against
       1,200 s), sign-off's equiv and rtl (:doc:`../runs/eco_1_5`).
   * - F3
     - The fallback, an ECO that adds cells, takes fill out and puts it
       back, so a frozen table that keeps `base_layers` fails it.
     - serious
     - The fallback's frozen table is written beside the metal-only one in
       ``signoff/bodrog_tmo_1g25.toml``: placement, pins, pin order,
       outline, M8 and M9 kept, fill cells excepted, added cells counted.
       It is taken only if a patched path misses timing after the spares
       were tried at its cause. It was not needed.
     - Sign-off's frozen check of release 1.5 (:doc:`../runs/eco_1_5`).
   * - F4
     - The patch tool took the nearest net of the reset tree and the
       nearest spares, with no regard to slack. The nearest reset net for
       the tone unit's gate is the synchronizer's own output, whose worst
       reset path has 35 ps at SS.
     - serious
     - A patch may name the spare (`spare`) and the tree's net (`tap`) that
       a gate takes. The grade's patch names `net2260` (151 ps) for the
       knot writes' reset. E1 enters at the B input of `accept_q`'s OA21,
       the synchronous reset's input, which had 499 ps of slack, so no
       spare lies on the paths that were critical before. `pix_in_sof`
       passes two spare gates, `pix_in_cfg` three and `pix_in_valid` one,
       and the term of registers alone (R) is formed off the pin paths.
       Each patched path's slack is estimated before routing.
     - The ECO record's table of estimated, extracted and sign-off slack for
       each patched path (:doc:`../runs/eco_1_5`), and ``make
       grade-test-eco-checks`` (a tap outside its tree must fail).
   * - F5
     - Release 1.2's record gives only the first twelve digits of its DEF's
       hash and no netlist hash.
     - moderate
     - The ECO stage checks the full hashes of the final DEF and the
       synthesized netlist, taken from the release run of a clean clone of
       commit ca8e266 (the DEF's begin with the released twelve digits),
       and that the start's rebuilt views equal those committed at release
       1.2's commit.
     - The ECO stage's log (:doc:`../runs/eco_1_5`).
   * - H1
     - The `pix_out_ready` window was taken from the grade's tree. At 800
       ps a path must take at most 135.9 ps at SS and at least 50.8 ps at
       FF, about 4 ps at SS for a buffered path, and both ends follow where
       the output queue's registers are clocked against the reference. The
       grade's tree put them 22 ps late at FF, and a tree that meets every
       bound on skew and spread can do the same.
     - serious
     - The revision's tree was taken through routing at 800 ps as a study,
       and the window derived again from its figures. The own clock check
       bounds the queue registers against the reference register at SS
       (-9 to +10 ps) and at FF (-10 to +6 ps), at the tree stage and on
       the routed wires.
     - The study (:doc:`../runs/study_1g25_lp`), the routed clock check
       with its fault test (:doc:`../runs/clock_checks_1_6`), and the
       `pix_out_ready` class of sign-off (:doc:`../runs/signoff_11`).
   * - H2
     - A 10 ps tolerance on the mean clock arrival exceeds the chip top's
       hold margin on `pix_out_ready` (5.6 ps at FF with release 1.5).
     - serious
     - The FF mean may come at most 2 ps later and 10 ps earlier than
       release 1.2's 147.7 ps, the SS mean within 10 ps of 218.3 ps. Each
       port's setup and hold requirement in the new models is compared with
       release 1.5's; `pix_out_ready`'s hold requirement at FF may not
       rise, and every other port that moved is listed with its cause.
       Release 1.7's models are compared with release 1.6's: its SRAM gates
       on the root stand 75 um back, two SLVT buffers stand at the port's
       pin, and the final stage's hold trim aims at 15 ps of hold at FF
       (:doc:`../runs/port_window_1_7`).
     - The routed clock check (:doc:`../runs/signoff_11`) and ``make
       grade-lp-compare-ports`` with its fault test
       (:doc:`../runs/ports_1_6`); for release 1.7, :doc:`../runs/signoff_13`.
   * - H3
     - The SRAM clock-pin power was priced at half its value: the view
       charges 1.345 pJ on both edges, 3.36 mW per ungated macro at 1.25
       GHz.
     - moderate
     - The power study prices every SRAM change from 3.36 mW per ungated
       macro.
     - The SRAM clock-pin column of the power by unit and kind
       (:doc:`../runs/power_study_1g25`, :doc:`../runs/signoff_11`).
   * - H4
     - A 3% IR limit alone breaks the chip grid's share: the grade was given
       2.25% of the 3%, so a new layout at 2.6% would leave the chip's grid
       3.35% in a top built with release 1.5.
     - moderate
     - An own target of at most 2.25% on the worst rail, with the chip's
       share stated in the integration notes. The first layout dropped
       2.32%; with the core's M5 straps at half the pitch (5.4 um) release
       1.6 drops 1.04%.
     - Sign-off's IR figure against 2.25% and the IR map
       (:doc:`../runs/signoff_11`).
   * - H5
     - The E1 fix's paths from the pins were not estimated at 800 ps.
       Release 1.4's structure would leave `pix_in_sof` to `accept_q` about
       -22 ps there.
     - moderate
     - The study estimates the other inputs class with the fix from a fresh
       synthesis at 800 ps: +42.4 ps, `pix_in_sof` +73.9 ps. The RTL keeps
       its form.
     - The other inputs row of the study and of sign-off
       (:doc:`../runs/study_1g25_lp`, :doc:`../runs/signoff_11`).
