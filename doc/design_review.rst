Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each fault below was shown by a failing case.
The fix is in the specification, and the last column names the test or run that
covers it. A second review of the plan added rows SR-1 to SR-5. Rows RB-1 to
RB-8 are faults that revision B's sign-off in release 1.0 showed in the
layout, the constraints and the checks. Rows PR-1 to PR-4 are faults that a
review of the SRAM clock gates of release 1.2 showed.

Status words: *covered* means the named test or run exists and passes at the
commit given in the README; *open* means it exists and fails or has not been
run; *planned* means it does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Each reorder macro was written and read for every LLR word, two accesses a
       cycle at one beat a cycle, so the output ceiling was 2.82 G elements/s
       against 5.6 G.
     - serious
     - Words of the pass being output bypass the macros; only the waiting pass
       is stored; the arbiter prefers the pass being output and issues nothing
       while that pass has stored words (spec, Output).
     - Bench run test=workload (FIGURE elements_per_kcycle, 3,988 in 1,000
       cycles, 5.62 G elements/s at 709 ps) and its mixed two-pass part.
       Status: covered.
   * - DR-2
     - A block across symbols n-1 and n held bank (n-1) mod 2 while the output
       was locked on a first-pass block that could not finish, because s_sym
       waited for that bank; the replay stopped at 128 words. A full ring closes
       the same loop.
     - serious
     - Whole-block admission with ring room, a tracker entry and free banks
       (spec, Admission).
     - Murphi model of the ordering rules (make model); bench cases
       ``boundaries`` and ``ring_room`` in run
       ``+case=boundaries,review4,ring_room`` (slow feedback, long m_llr
       stalls, a full ring), and ``header_at_once`` in run
       ``+case=review2,review4,review5,header_at_once,small_decoder_buffer``.
       Status: covered.
   * - DR-3
     - Ordinary blocks touch three symbols; their beats in symbol n+2 need bank
       n mod 2, which waits for the block's own second pass.
     - serious
     - Blocks that touch three or more symbols are demapped once and marked
       single_pass; their feedback is dropped.
     - Bench case ``boundaries`` (block over three symbols) and ``release``.
       Status: covered.
   * - DR-4
     - Symbols without PT-RS waited for statistics that never come, and a
       zero-count chunk divided by zero.
     - serious
     - ptrs_present in the header; the kept bank serves symbols without PT-RS;
       a zero-count chunk takes the value of the chunk above it.
     - Bench case ``ptrs_variants`` (symbols without PT-RS, zero-count and
       unsent chunks). Status: covered.
   * - DR-5
     - A burst ending on an even slot left its element in the pair register,
       and feedback or replay read the previous lap's word.
     - serious
     - An element is written in its arrival cycle with its partner from the
       pair register, and again when the partner arrives.
     - Bench case ``boundaries`` (bursts ending on an even slot with immediate
       feedback); slice unit test. Status: covered.
   * - DR-6
     - Noise words of symbol n+1 sent ahead of symbol n's data waited for n+1's
       PT-RS, which comes a symbol later.
     - serious
     - Header and noise words follow the previous symbol's data and wait only
       for their own symbol's PT-RS.
     - Bench case ``ptrs_variants`` (PT-RS early, late, absent). Status:
       covered.
   * - DR-7
     - The Newton step chained two multiplies and a subtract in one stage, and
       the listed slice stages did not sum to the stated total.
     - serious
     - One multiplier level a stage, two stages a multiply, 18 slice stages
       listed one by one (spec, Slice pipeline); 24 of 25 cycles since the
       top's return stage.
     - Placed timing at SS in func (Runs, table: slice-w20-4 +10.5 ps,
       top-ret-8 +37.1 ps); the bench's latency run (24 cycles). Status:
       covered. Routed timing is in the sign-off rows of the README.
   * - DR-8
     - A tree built to 60 ps at the typical corner reaches about 92 ps at SS,
       legal in the base revision and not in revision B, whose ECO may not
       touch the tree.
     - serious
     - Trees built to 85 ps at SS; both revisions' SDCs carry a 90 ps
       clock-path limit, measured at every tree pin.
     - Clock-path slew check (make check-clock-slew) on both routed levels,
       run by make signoff (signoff-2): no tree pin over 90 ps at SS, TT or
       FF in either mode, worst at SS 66.5 ps in the slice and 69.3 ps at the
       top. Revision B's ECO bounds the clock nets' wires before its routes,
       since without that the router lengthened a frozen clock net and one
       tree pin read 116.3 ps (revb-eco-3); in make signoff on revision B
       (signoff-3) no tree pin is over 90 ps at either level, worst at SS
       70.4 ps in the slice and 69.3 ps at the top. Status: covered.
   * - DR-9
     - Only seven of the eight slice SRAMs fit as first drawn, rotated macros
       lost their supply crossings, and the stated outline gave 48.5%, not 56%.
     - serious
     - Every SRAM upright; two 256x64 on each side, the 256x32 on the outer
       edge (back to back since RB-1); utilization defined over the core less SRAMs and
       halos; outline derived from the drawing.
     - Floorplan check in CI (orientation, utilization, channels, keep-out, pin
       sides, chains; make check-floorplan) and the committed layout picture.
       The utilization rule holds the synthesized netlist to the band that the
       outline's grid leaves (55.22% against 54.97 to 56.00% in signoff-8).
       Status: covered.
   * - DR-10
     - With the stock tree the slices' flops were clocked 85 ps after the top's,
       and hold buffers on the top-to-slice bits would take 9.7% of the top's
       cell area against the 7% cap.
     - serious
     - The top's tree is balanced against each slice clock pin's insertion
       delay from the routed slice views; the remaining skew is the slice's
       hold budget.
     - Flat timing across the levels (make check-flat-timing) and the
       hold-buffer area check (make check-hold-buffers), both run by make
       signoff. In signoff-2 both pass: hold buffers take 2.99% of the
       slice's cell area and 5.92% of the top's, and flat timing passes all
       four sessions with hold at FF +11.9 ps (Make signoff, in the runs
       folder). On revision B (signoff-3) hold buffers take 2.99% and 5.92%,
       and flat timing passes all four sessions with hold at FF +6.9 ps under
       the 10 ps uncertainty. Status: covered.
   * - DR-11
     - WINDOW fitted to the synthesized count overshoots by a window step,
       because scan and repair add 8 to 24%.
     - minor
     - WINDOW is set from the trial placement's cell count.
     - Run record of the sizing decision (Window size). Status:
       covered.
   * - DR-12
     - Slices 0 and 2 each see half of a group's layer-0 elements, so the two
       halves refine one group differently.
     - minor
     - Refinement is defined per slice, and the reference model does the same.
     - Second-pass LLRs of the model and the RTL agree in every bench run with
       feedback. Status: covered.
   * - SR-1
     - PT-RS banks chosen by symbol parity: statistics of symbol n+2 overwrite
       the bank whose values symbol n+1 (no PT-RS) must reuse.
     - serious
     - Banks alternate at each s_ptrs last; a bank is kept until the next PT-RS
       symbol's first data beat (spec, PT-RS store banks).
     - Bench cases ``review1`` and ``kept_from_next_header`` in run
       ``+case=review1,review5,kept_from_next_header``. Status: covered.
   * - SR-2
     - Noise words between code blocks overwrite a bank whose older blocks still
       wait for feedback.
     - serious
     - A header outside an admitted block waits until its bank holds no older
       work (spec, Admission).
     - Murphi model; bench case ``review2`` in runs
       ``+case=boundaries,review2,feedback_spacing,forward_over_clear`` and
       ``+case=review2,review4,review5,header_at_once,small_decoder_buffer``.
       Status: covered.
   * - SR-3
     - A decoder that stops taking LLRs while its feedback is blocked deadlocks
       with the demapper.
     - serious
     - Specified as a decoder requirement: m_llr must keep being accepted while
       s_fb is not ready (spec, Decoder requirement).
     - Murphi model (deadlock with the requirement removed, none with it);
       bench cases ``stalling_decoder`` in run
       ``+case=backpressure,stalling_decoder`` (m_llr held up to 200 cycles
       while s_fb waits) and ``small_decoder_buffer`` in run
       ``+case=review2,review4,review5,header_at_once,small_decoder_buffer``
       (a decoder buffer of three blocks). Status: covered.
   * - SR-4
     - With blocks matched by order, feedback after a single-pass block could be
       taken as the wrong block's.
     - serious
     - Exactly one packet or release for every block, single-pass ones included,
       ended by tlast.
     - Bench cases ``release`` in run ``+case=release,end_switch_only`` and
       ``review4`` in run
       ``+case=review2,review4,review5,header_at_once,small_decoder_buffer``.
       Status: covered.
   * - SR-5
     - First-pass writes had the lowest priority on the symbol buffer but
       cannot wait; a feedback pattern starves them and a queue overflows.
     - serious
     - A feedback item is issued only in a different bank from the same-cycle
       demap item, and waits otherwise; second-pass reads and first-pass writes
       come from the one work item.
     - Bench cases ``review5`` in run
       ``+case=review1,review5,kept_from_next_header`` and ``replay_gap`` in
       runs ``+case=illegal,replay_gap`` and
       ``+case=workload,illegal,replay_gap``. Status: covered.
   * - RB-1
     - Each variance bank's VAR and ACC SRAMs faced each other across an
       8.64 um pin channel, so about 150 nets left each channel northward and
       turned in the band above it. Their wires ran two to four times their
       pins' distance, every buffer of revision B's ECO there got a detour,
       and revision B's slice stayed 2.1 ps short of setup with one pin over
       90 ps after four ECO attempts (signoff-3).
     - serious
     - The two SRAMs of a bank stand back to back with both pin columns facing
       open core, and both ACC columns face the feedback logic between the
       pairs (spec, Floorplan).
     - Slice floorplan and slew target, in the runs folder (slice-fp-1 to
       slice-fp-3: the ACC nets' wire 1.02 times their pins' distance, against
       2.99), and the floorplan check's pair rules. Status: covered.
   * - RB-2
     - Both banks' ACC SRAMs took one write word, so a path led from bank 0's
       read data to bank 1's write data. It never carries a written value, yet
       it was revision B's worst path in the slice (-2.1 ps, signoff-3) and
       tied the four variance SRAMs to one place.
     - serious
     - Each bank's accumulator takes its own write word, the running sum or its
       own sum (spec, Slice pipeline and RTL freeze). No timing exception
       is added.
     - The bench's runs, the sign-off command's bench, coverage and
       mutant groups at both levels, and the equivalence of each routed
       netlist to the RTL, in the landing test. Status: covered.
   * - RB-3
     - The specification repaired data nets to about 100 ps for revision B's
       90 ps, but only the top's routed repair did so. The slice was repaired
       to the constraints' 120 ps and left 99 pins over 90 ps under revision
       B's constraints, and mending them in the crowded band moved unchanged
       wires.
     - serious
     - Both levels repair data nets on the routed wires to 85 ps, and the
       threshold recovery keeps that figure (spec, Budgets).
     - Slice floorplan and slew target: no pin over 90 ps under revision B's
       constraints in slice-fp-2, and the sign-off command's electrical group
       on slice-fp-3's revision B without a slew miss. Status: covered.
   * - RB-4
     - Layout changes for revision B were judged on estimates: the first ECO
       trial estimated +0.4 ps before routing and measured -34.6 ps after
       extraction, while global route in the slice never overflowed.
     - minor
     - A change of the base is judged on the routed and extracted slice under
       revision B's constraints (worst setup, endpoints within 20 ps, pins over
       90 ps, the variance SRAMs' wire against pin distance) and by one ECO
       round.
     - Slice floorplan and slew target, with the script that measures the
       band (runs/slice-band.tcl). Status: covered.
   * - RB-5
     - The floorplan check required the variance SRAMs to face each other in
       pairs, so it held the pin channel of RB-1 in place.
     - minor
     - The check requires the pairs back to back, with the ACC columns facing
       each other, and a gap within a pair of at most 0.5 um.
     - make check-floorplan in the landing test, and a run on signoff-3's
       placement, which fails both new rules. Status: covered.
   * - RB-6
     - Flat timing read +3.6 ps at SS in func on revision B while the slice's
       own sign-off read -2.1 ps on a path inside the slice, and flat timing
       did not report that path.
     - serious
     - The flat timing check reads wires extracted from each routed layout as
       sign-off extracts them, in place of the router's SPEF (1.3 ps on the
       path), and sets the derates that the slice's SDC puts on library cells
       (10% on its SRAMs, 10.9 ps on the path) on the slices' own instances.
     - Flat timing across the levels, in the runs folder (Flat timing against
       the slice's own): on signoff-3's layouts the check now reads -2.1 ps on
       that path in every slice, as the slice's sign-off does, on signoff-4's
       base 11.9 ps at SS in func, the slice's own sign-off figure, and on
       signoff-5's revision B 6.1 ps, the top's own sign-off figure. Status:
       covered.
   * - RB-7
     - The shift constraints held scan_en at 1 by case analysis, and the timer
       then passes no rising edge through the kit's clock gates, so 13,840
       endpoints of the slice and 4,636 of the top went untimed in every shift
       session but flat timing's.
     - serious
     - The shift constraints leave scan_en free under the shift port budget,
       so every scan flop is timed on SI and D at the scan clock, a superset of
       the shift paths.
     - Shift clocking, in the runs folder (shift-clock-1: no register clock
       pin without a rising edge at either level or revision), and the
       clock-pin rule of the clock-path slew check and of the hand-off check.
       Status: covered.
   * - RB-8
     - The setup repair at global placement moved an AND gate in front of the
       slice's rst_n port buffer on the new netlist, which sign-off fails
       (ports without a buffer).
     - minor
     - Each port's net keeps its port buffer as its only load (dont-touch on
       that net from global placement on).
     - The sign-off command's electrical group (port_buffers) in signoff-4
       and signoff-5, passed at both levels of both revisions. Status:
       covered.
   * - PR-1
     - The SRAM clock gates change the RTL after the freeze and every layout,
       while the specification's freeze list, the README and the integration
       reference still described release 1.1's layouts.
     - serious
     - The change is listed in the RTL freeze with the power breakdown that
       asked for it, and both revisions are signed off again from one make
       signoff, with the README, the integration reference and the hand-off
       views rebuilt from that run.
     - Release 1.2's make signoff and hand-off, in the runs folder (Make
       signoff, signoff-8, with handoff-12 and handoff-13; Power recovery).
       Status: covered.
   * - PR-2
     - The specification gave the gate's enable one gate delay less than the
       macro's ce_in, but the gate's setup at SS is 59 to 77 ps against the
       macro's 50 ps, so the enable needs 40 to 60 ps more. On signoff-5's
       top the path from m_llr_tready to reorder lane 3's ce_in had 18.0 ps
       and would start 40 ps short behind a gate.
     - minor
     - The specification gives both figures and names the enables that take
       most of it (the ACC enable on a group change, m_llr_tready to the
       reorder macros). Repair at both levels closes them.
     - The sign-off command's slack group at both levels of both revisions in
       release 1.2's make signoff (signoff-8, setup at SS not below +6.4 ps).
       Status: covered.
   * - PR-3
     - The specification said a macro is clocked in shift only when the scan
       data assert its ce, but a reorder macro's ce also follows the
       m_llr_tready port through the room for a read.
     - minor
     - The specification names the port.
     - The shift sessions of the sign-off command and of flat timing time the
       gates' enables at scan_clk (data pins timed, in the flat timing
       check). Status: covered (signoff-8).
   * - PR-4
     - The slice's clock tree script said its variance clock buffer drives the
       four gates, while the tree builder puts a buffer of its own between
       them. The skew across the four macros is 8.3 ps at SS, against 7.7 ps
       in signoff-5.
     - minor
     - The comment names the added buffer.
     - Reading of the routed slice (clkbuf_0_variance_clock16764 between the
       buffer and the four CLK pins). Status: covered.
