.. ==========================================================================
.. design_review.rst : findings of the plan reviews and their tests
.. ==========================================================================

==================================
Recanati-TR design review record
==================================

1 First review
==============

The plan was reviewed against the requirements for ordinary operation, for
limits, errors and mode changes, and for its budgets. Each finding is listed
in the following table with its severity, the fix now in the specification
and the bench run or flow check that covers it. Bench runs are named by their
``+test`` argument.

====  ============================================  ========  =============================================  ==========================
ID    Failing case                                  Severity  Fix                                            Covered by
====  ============================================  ========  =============================================  ==========================
R1    Root gates followed read gate alone, so a     high      Read roots also open for core reset, a         idle, store, workload
      set load or store write at idle was lost,               pending set load or register access, and a
      reset never reached gated flops and the                 drain count after read gate falls. The store
      last stages froze when read gate fell.                  root opens for loads and accesses.
R2    An NCO wrap dropped or repeated a symbol.     high      Window position of one sample each way, an     freq
                                                              empty lane 0 when samples outnumber
                                                              symbols, overrun flag at the other edge.
R3    Single mode used dual-trained taps, and a     high      A set holds the taps for its read mode. Every  single, store
      load in single mode left reader B stale.                load updates both readers. The mode is held
                                                              from read gate rise.
R4    A core reset alone lost the staged high       medium    Staging, request and held data on the          core_reset
      half or repeated a write.                               clk_cfg side. Accesses are idempotent and
                                                              complete after the reset.
R5    Rounded mean errors let both skews drift      medium    One difference u added to reader A's skew      skew (model assertion)
      together.                                               and subtracted from reader B's, with a joint
                                                              clamp, so the sum stays at its prior.
R6    The loop latency count left out the window    high      Skew limited to two samples each way. 12       latency
      look-back.                                              fixed cycles plus up to 3 of look-back.
R7    Half of every store word could not be read    medium    A store read returns the low half and          store
      back.                                                   copies the high half into the staging
                                                              register, which is readable.
R8    A single row of eight SRAMs did not fit.      high      Two blocks of four SRAMs in the east           floorplan check in CI
                                                              corners, facing pairs with channels.
R9    The stage budget left out flop and clock      medium    Stages sized to about 720 ps with those        placed timing at SS in CI
      terms.                                                  terms, checked at the first placement.
====  ============================================  ========  =============================================  ==========================

2 Second review
===============

A second reading of the plan and the requirements gave the cases in the
following table. Each held for the plan as first written and is settled in
the specification.

====  ============================================  ========  =============================================  ==========================
ID    Failing case                                  Severity  Fix                                            Covered by
====  ============================================  ========  =============================================  ==========================
S1    Reader B's root gate needed dual mode, so a   high      Reader B's root opens for every set load,      store
      load after a single read, or a core reset               register access and core reset. The
      with single held, never reached reader B.               dual-mode term gates only read and drain.
S2    A new read inherited the window position,     high      Each read start centres the window, sets the   acquire, freq
      NCO phase and lock of the previous read.                NCO phase to zero, and clears lock and the
                                                              detector history.
S3    An asynchronously asserted reset reached      high      Two more flops after each reset                core_reset, timing of the
      synchronous-reset logic between edges and               synchronizer, so that assertion is             reset paths
      could corrupt a store word.                             synchronous too.
S4    A core reset while the acknowledge crossed    high      The core acknowledge and read-data register    core_reset
      completed a read with cleared data.                     are not reset. The clk_cfg side captures
                                                              once and holds cfg_ack until cfg_req falls.
S5    A configuration reset changed held address    high      Held address, direction, data and staging      cfg_reset
      and data while the core used them.                      register are not reset. A new request waits
                                                              for the synchronized acknowledge to be low.
S6    The frequency prior depended on a mode not    medium    fmt_single is sampled with fmt_select while    single
      yet sampled at the set load.                            read gate is low. The held mode is used
                                                              while it is high.
====  ============================================  ========  =============================================  ==========================

3 Review of the signed-off layout
=================================

A reading of the layout signed off in run r07 gave the cases in the
following table. They concern the layout, the bench and the records, not
the architecture, so the RTL stays frozen.

====  ============================================  ========  =============================================  ==========================
ID    Failing case                                  Severity  Fix                                            Covered by
====  ============================================  ========  =============================================  ==========================
L1    Single-reader power was 61.7% of full load,   medium    The always-on registers and those under the    power check, run r08
      0.3 points inside the 62% limit, and part               loop root gate are clocked from hand-built
      of it came from clock buffers that run in               branches, so the tree builder pads none of
      every mode.                                             them: 60.7%. The 2-point aim is missed and
                                                              stays open, because reader A's data power in
                                                              the single run sets the rest (run r08).
L2    Two mutants changed behaviour that the        medium    An extra bench checks the root enables after   mutants check
      specification defines but the bench did not             the drain and reader B's NCO copy at each
      watch: the drain kept the read roots open,              read start.
      and reader B's NCO copy missed a read start.
L3    The second table of this record had text of   low       The table is rebuilt.                          this record
      the fix column in the severity column.
L4    No run record showed the worst paths of the   low       The record of the final run gives the worst    run r08
      signed-off layout.                                      setup and hold paths and the slack of each
                                                              path class.
L5    The bad inputs of the own checks were run     low       Each bad input is a fault of the sign-off      faults check of the
      only by make targets, so a sign-off run did             configuration.                                 sign-off run
      not show the checks failing.
====  ============================================  ========  =============================================  ==========================

4 Review of the release 1.1 change
==================================

The lock-loss change of release 1.1 (STATUS bit 6 and LOCK_LOSS) was read
against the interface specification, the reset rules and the gating before
its RTL patch was written, by a reviewer who had no part in it. The findings
are listed in the following table. Bench runs are named by their ``+test``
argument.

====  ============================================  ========  =============================================  ==========================
ID    Failing case                                  Severity  Fix                                            Covered by
====  ============================================  ========  =============================================  ==========================
E1    A window that ends in the drain after read    medium    None in the logic, because the change's text   lock_loss (window end in
      gate falls still holds the read's last                  excludes a fall with rg low. The interface     the drain, not counted)
      symbols, so a fall there is not recorded,               specification now states the gap and that
      and at a short window nearly every read can             firmware reads lock (STATUS bit 0) after the
      end so.                                                 read.
E2    "Falls while rg is 1" did not say in which    low       The text names rg in the cycle that the edge   lock_loss (window end in
      cycle rg is read at the edge where rg falls.            ends.                                          the last cycle with rg)
E3    The release bench compares every read with    high      The reference model carries the change, and    lock_loss, freq, and the
      the model, so the first loss made the freq              a new bench run covers each case of the        whole bench on the change
      run fail, and nothing checked the new bits.             interface specification.
E4    A clear cut short by a configuration reset    low       The interface specification tells firmware     lock_loss (configuration
      and then repeated could erase a loss counted            to read STATUS and LOCK_LOSS again before it   reset in mid-traffic)
      in between.                                             repeats such a clear.
E5    The gating paragraph said that a core reset   low       The paragraph is corrected against the root    reading of the clock
      opens every root and that the loop root is              enables.                                       control RTL
      closed in idle without an access.
E6    LOCK_LOSS was typed RO although a write       low       The register has type WC, a write of any       lock_loss (write at 255)
      clears it.                                              value clears it.
E7    The plan did not say how the new flops are    low       The change's layout script hangs them on the   clock report, scan shift
      clocked and stitched, and a splice between              nearest loop-branch leaves, joins them to the  and shift-mode hold of the
      branches would take its skew off the shift              chain link that they lengthen least and        change's sign-off
      hold margin.                                            writes the chain map again.
====  ============================================  ========  =============================================  ==========================

The loss term first read the lock register's input, which follows the lock
compare, and missed setup by about 60 ps on the routed layout. The registers
therefore take a loss one edge late, from a registered copy of the qualifiers
and the lock register, and the values on the register port add the loss of
the last edge. The port shows the same values at the same edges.

5 Review of release 2.0
=======================

Release 2.0 closes the layout at 833 ps and signs it off in two grades. The
plan of the grade was reviewed against the requirements and the limits of
both grades, and its findings are listed in the following table. The run
that covers each is named in the last column.

====  ============================================  ========  =============================================  ==========================
ID    Failing case                                  Severity  Fix                                            Covered by
====  ============================================  ========  =============================================  ==========================
R10   The first draft scaled the ADC and AFE        high      ``adc_*`` and ``afe_*`` keep 590 ps in the     sign-off of the 1.2 GHz
      budgets with the period to 541 ps, while the            1.2 GHz limits; only ``sd_*`` and ``fmt_*``    configuration, slack and
      analog island's timing is fixed: against                keep their 45% share (376 ps).                 port items at SS and FF,
      the real front end the ADC input path                                                                  and the path class table
      (251.5 ps in run r08) has 243 ps, so                                                                   at 833 ps (runs r12 and
      -8.5 ps.                                                                                               r13): the ADC input class
                                                                                                             is the worst, +5.6 ps
R11   Folding the design-list patch exactly would   high      Only the ``lock_loss`` run is folded into the  CI on a clean clone with
      point every path at the change's build                  design list, which keeps its own paths; the    an empty HOME: lock,
      copy, so a clean checkout names missing                 change's configuration and patches leave the   design and bench of both
      files and the RTL patch no longer applies.              head.                                          configurations
R12   The worst register paths are loop control     medium    The loop-control paths were to be worked       placed and routed timing
      (``te_b`` into ``skew_b``, +20.5 ps at                  first. The release flow closed them at 833 ps  at 833 ps by path class
      909 ps, about -56 ps at 833 ps; the lock                with +35.6 ps and +35.7 ps, so the RTL is not  and loop-control endpoint
      window compare about -52 ps), which the                 changed.                                       group, and the locked
      planned levers did not reach.                                                                          bench passing (runs r12
                                                                                                             and r13)
R13   One design list could not run the bench at    medium    Each configuration names its own design list,  power check and the three
      both periods, so the 1.2 GHz power figures              identical but for the clk_core period and      power figures of the
      would rest on 909 ps activity.                          target; the power script takes the period      1.2 GHz configuration at
                                                              from the grade's list.                         833 ps (run r13)
====  ============================================  ========  =============================================  ==========================

The changes as made (the fold, the grade constraints and configurations, the
two flow fixes, make and CI) were then read by two reviewers who had no part
in them, against the specification, the locked model, the loop budget, the
gating and the limits of both grades, before the release run. Their findings
are listed in the following table.

====  ============================================  ========  =============================================  ==========================
ID    Failing case                                  Severity  Fix                                            Covered by
====  ============================================  ========  =============================================  ==========================
F1    runs/signoff.csv held the release 1.1         medium    Both configurations are run once with          record check of both
      figures for ``recanati_tr``, so the 1.1 GHz             ``--record`` on the release layout, and the    configurations in the
      grade failed its record check on the new                rows are committed.                            release run (run r13)
      layout (cell area 2,881 against 2,758 um2),
      and the 1.2 GHz grade had no row.
F2    The gate bench lost its ``lock_loss`` run     medium    The run is back in the gate bench's list.      gate bench, coverage and
      in the fold, so no run that counts the gate                                                            mutants of both
      edges covered the lock-loss clears.                                                                    configurations (run r13)
F3    The pending row on single-reader power kept   low       The row is removed.                            power check of both
      60.9% and a missed 2-point margin, while the                                                           grades (run r13)
      new layout gives 59.1% and 59.2%.
F4    The reason of the core-to-cfg bound said      low       The reason names the clk_cfg edges that take   sign-off exceptions check
      that ``core_rdata`` settles before the                  ``core_rdata``, two after the first            (reads the reason only)
      acknowledge can be seen, while the                      synchronizer stage, and that it changes only
      acknowledge reaches the first stage in                  during an access.
      about 135 ps and the bound allows 833 ps.
F5    "Every budget inside the block is larger at   low       The text is limited to clk_core budgets, and   sdc and slack checks of
      1.1 GHz" is false for scan chain 7, on                  the specification states the chain 7 case.     both configurations
      clk_cfg, whose formatter budget is 34 ps                                                               (run r13)
      tighter in the 1.1 GHz grade.
F6    The 1.2 GHz power view said that the drop     low       The power figures take the SRAM figure from    power views of both grades
      analysis takes 3 mW a macro, where its                  the grade's limits.                            (run r13)
      limits give 3.3 mW.
F7    The 1.2 GHz setup margin (+5.6 ps on          medium    None in this release: the layout rebuilds bit  slack of both
      ``adc_b_data[3]``) rests on three hold                  for bit at 8 threads, and sign-off passes.     configurations, and the
      buffers (108 ps at SS, 44 ps at FF) that                The ADC registers' own clock branch, earlier   margin probes of run r13
      the flow's 15 ps hold margin calls for. One             than the mean within the port skew limit, is   (section 4); listed in the
      more buffer in a rebuild would cost about               the lever for a layout that moves it.          release note
      28 ps of setup.
F8    The change flow wrote both grades' power      medium    Each grade of a change gets its own verify     not run: the head holds no
      reports into one folder and signed a change             folder, views and sign-off configuration       change set (listed in the
      off against one configuration twice.                    (``signoff/recanati_tr[_1200]_NAME.toml``).    release note)
F9    The integration notes gave release 1.0's      medium    The notes are rewritten with run r13's         integration notes against
      clock insertion delay (252 ps at SS) for                figures; at SS it is 245 ps.                   run r13's clock report
      the new layout, and an SoC balanced to it
      would take 7 ps from the +5.6 ps ADC path.
====  ============================================  ========  =============================================  ==========================

6 Review of release 2.1
=======================

Release 2.1 adds spare cells to the layout of release 2.0 and proves with a
trial change that a metal-only change can be made with them. The plan of the
spare cells was reviewed against the requirements and the layout, and its
findings are listed in the following table. The run or check that covers
each is named in the last column.

====  ============================================  ========  =============================================  ==========================
ID    Failing case                                  Severity  Fix                                            Covered by
====  ============================================  ========  =============================================  ==========================
R14   Islands of 10 gates and 2 flops each could    high      Control islands of 18 gates and 4 flops on a   trial metal-only change on
      not carry a change the size of release                  14 um grid over the loop, detector and         the routed release 2.1
      1.1's (128 cells, 10 registers): its flops              register port; the change stage synthesizes    layout, with the spares
      take every flop of five islands, and the                the changed cones with the spare types only;   used and their distances
      nearest-island rule spills far beyond                   the largest change the spares carry is         (run r15)
      20 um.                                                  stated.
R15   Spare flops placed before the scan stitch     high      The islands are placed after global placement  CI's flow through global
      stop it (no clock from a clock port) and                and the stitch, before legalization; spare     placement with its placed
      its coverage step, and the placed checks                flops are free and passed over by name where   checks, and the scan shift
      list every spare flop as unclocked.                     a step looks at every flop.                    simulation through every
                                                                                                             chain (run r16)
R16   Allow entries for spare outputs would fail    medium    No entry is made for the spare cells.          sign-off of both
      the logic check, whose constant-output and                                                             configurations on the
      unread-input kinds are about top-level                                                                 release 2.1 layout
      ports.                                                                                                 (run r16)
R17   A used spare flop would leave the block       medium    A used spare flop joins the nearest chain in   scan shift simulation
      without full scan.                                      metal, and the chain map is written again.     through every chain of the
                                                                                                             trial layout (run r15)
R18   The SRAM pin channels were 43 to 65 um from   low       Two islands of two rows in each pin channel,   floorplan check in CI: the
      the nearest island, and a one-row island                at a quarter and three quarters of its depth.  farthest standard cell from
      does not fit a channel.                                                                                an island, channels
                                                                                                             included (17.3 um)
====  ============================================  ========  =============================================  ==========================

The spare cells and the changes to the own checks, as first made, were then
read by a reviewer who had no part in them, against the requirements, the
plan and the built layout. The findings are listed in the following table.

====  ============================================  ========  =============================================  ==========================
ID    Failing case                                  Severity  Fix                                            Covered by
====  ============================================  ========  =============================================  ==========================
G1    The control region was the registers'         medium    The region is their whole spread, and a grid   floorplan check: every
      spread without its outer 5% on each side,               point takes a control island where one of      such register within 14 um
      so the register port's south registers                  them lies within 10 um (13 control islands     of a control island
      lay up to 21.9 um from a control island,                in place of 10).                               (10.5 um, run r14)
      and the check only asked that each control
      island be near some register.
G2    Moving one tie cell of an island stretched    medium    Each island must lie within two rows and       the floorplan check's bad
      its box over a gap left by three removed                6 um, and the counts of control, other and     input fails these targets
      islands, and the reach and count targets                channel islands are held.
      still passed.
G3    A spare input on a net with any driver,       low       Every spare input must be on a net that its    the floorplan check's bad
      even an output port, counted as tied.                   own island's tie cell drives.                  input
G4    The scan case passed when the simulator did   low       The case needs the expected mismatch line of   scan case of both grades
      not run, since the step only expects a                  chain 3.                                       (run r16)
      failure.
G5    An empty unclocked report passed the placed   low       The report must list every unused spare flop   CI's placed checks (87 of
      checks.                                                 of the block.                                  87 listed, run r16)
G6    A spare flop counted as unused by its clock   low       A spare flop is unused only with clock, data   CI's placed checks, scan
      alone, so one wired into logic with its                 and scan pins on its tie-low net and its       shift of the trial layout
      clock still tied would be passed over.                  output open, in one test shared by the steps.  (run r15)
G7    The floorplan notes had no spare section at   low       The section is committed without that limit.   the floorplan notes,
      the commit read, and the draft gave the                                                                section 5
      tie cells a 46 fF load limit that belongs
      to another cell.
G8    The tool notes did not list the spare hook.   low       A row names it.                                the tool notes
G9    The verification notes said that the core     low       The text says that the step checks the         the verification notes,
      reset step checks the design's repeat of a              reference's repeat, and that the port          section 6
      read, which it reads from the reference.                comparison holds the design to it.
====  ============================================  ========  =============================================  ==========================

The trial metal-only change of run r15 then showed one fault of the plan's
mix, which is listed in the following table. Its fix replaces the control
mix that the fix of R14 gives.

====  ============================================  ========  =============================================  ==========================
ID    Failing case                                  Severity  Fix                                            Covered by
====  ============================================  ========  =============================================  ==========================
T1    With the plan's control mix, the islands      medium    Before the base layers are fixed, each         spare inventory of the
      within 20 um of the loop, detector and                  control island trades one AOI22, one XOR2      release layout against the
      register port held 58 NOR2, and the                     and one flop for two NAND2 and three NOR2:     release 1.1 change, and
      release 1.1 change in spare types needs 64;             6 NAND2, 7 NOR2, 1 AOI22, 2 OAI22, 1 XOR2      the trial on the release
      NAND2 and NOR2 are two thirds of its gates              and 3 flops beside 3 INVx2 and 1 BUFx4.        layout (run r15)
      and of the trial's, and the trial emptied
      one island's NAND2 and another's NOR2,
      while AOI22, XOR2 and buffers stayed
      mostly unused.
====  ============================================  ========  =============================================  ==========================

7 Review of release 2.2
=======================

Release 2.2 makes the first metal-only change on the spare cells of release
2.1: the unlocked_read status bit and the skew_hold control bit
(Recanati-TR interface specification, section 3.4). The plan of the change
was reviewed against the requirements, the landed change stage, the trial's
run record and the loop RTL, and its findings are listed in the following
table. The run or check that covers each is named in the last column.

====  ============================================  ========  =============================================  ==========================
ID    Failing case                                  Severity  Fix                                            Covered by
====  ============================================  ========  =============================================  ==========================
R19   The netlist comparison compared register      high      Clock gate inputs are compared as register     the change list of run
      inputs only and took a clock gate's output              inputs, a changed enable is rebuilt from       r17 names the enable of
      as a fixed leaf, so the changed enable of               spares and rewired, and the stage's timing     ``u_loop.u_gate_skew``;
      the skew gate was never listed or rewired,              reads its clock-gating check at SS and FF.     equivalence and the gate
      and skew_hold would not be built.                       The comparison then runs on the changed        bench pass at both grades
                                                              layout and must find no change left.           (run r18); the enable case
                                                                                                             fails on a change list
                                                                                                             without the enable
R20   The frozen check compared the change with a   medium    The digests of the release 2.1 final DEF and   the base check in make on
      rebuild of the base, so a tool change that              GDS are committed with its release record,     the clean-checkout release
      moved one cell would pass against itself                and make stops before the change stage when    run (run r18); the base
      while the masks no longer fit the released              the rebuilt base differs.                      digest case stops make on
      base layers.                                                                                           a wrong digest
R21   A one-cycle read after a locked read had      medium    The end term takes lock as 0 in the start      bench cases of a one-cycle
      lock 1 in its last cycle, because lock is               cycle: rg and (not lock or start).             and a two-cycle read after
      cleared only at the end of c0, and would                                                               a locked read at both
      not set unlocked_read.                                                                                 grades (lock_loss run)
R22   The DRC samples 36 of the die's 176           medium    Further seeded draws of the DRC run until      DRC windows of the touched
      windows, and in the trial its draws covered             every window that holds a touched net has      nets with the draw that
      about half of the box of the change's nets,             been checked.                                  checked each (run r18);
      which are all of a metal-only release's new                                                            the windows case fails
      mask content.                                                                                          on a draw that leaves
                                                                                                             windows unchecked
R23   Firmware of release 2.1 may write a           low       The interface revision and the integration     bench case writing
      constant with LOOP_CTRL bit 12 set, which               notes state that bit 12 is skew_hold and       LOOP_CTRL with bit 12 and
      was ignored and would now hold the skew                 that reserved bits are written as 0 from       bit 20 set (skew run)
      loops until lock.                                       release 2.2.
====  ============================================  ========  =============================================  ==========================

8 Review of release 3.0
=======================

Release 3.0 is an all-layer revision that brings the 1.2 GHz grade's
full-load standard-cell power down to the 1.1 GHz grade's figure of release
2.2, with the acquisition change folded into the RTL. The plan was reviewed
against the requirements, the reader RTL, the power scripts and the run
records of releases 1.0 to 2.2, and its findings are listed in the
following table. Each row is covered by the runs that its last column
names, run r22 being the sign-off of the release layout.

====  ============================================  ========  =============================================  ==========================
ID    Failing case                                  Severity  Fix                                            Covered by
====  ============================================  ========  =============================================  ==========================
R24   The power check defaulted to the placed DEF,  high      The folded RTL, unchanged, is routed as the    run r19: the reference at
      with no clock tree, so every trial would                reference; trials are compared with it at the  the trial stage (8.725 mW)
      read far below the target while the single-             same stage, and the target is judged on        and routed (9.066 mW),
      reader ratio read high.                                 routed layouts only.                           0.114 mW below run r18;
                                                                                                             run r22: the release
                                                                                                             layout, 7.827 mW routed,
                                                                                                             by the power check and the
                                                                                                             sign-off goal (7.652 mW)
R25   Neither power figure counts glitches, and a   high      The reference and each kept reader form are    run r19: the reference
      carry-save cut lets the multipliers'                    also simulated with the layout's delays at     with delays, 10.188 mW at
      glitches run through the reduction tree.                TT, and the target holds on that figure too.   833 ps and 9.342 mW at 909
                                                                                                             ps; run r22: the release
                                                                                                             layout with delays, 9.007
                                                                                                             mW at 833 ps and 8.258 mW
                                                                                                             at 909 ps
R26   A 12-to-2 reduction behind finished products  high      One partial-product tree a lane, cut in        run r20: six forms at the
      adds about five adder levels to the product             carry-save form before any carry-propagate     trial stage, the kept one
      stages, which close with only +15.7 and                 adder; a wider cut or pairwise sums as the     with the product groups at
      +24.9 ps at 833 ps.                                     fallback; each lever's saving from the         +24.2 and +12.1 ps; the
                                                              breakdown.                                     saving by lever from the
                                                                                                             breakdown: run r19
R27   At a release only the locked main bench       medium    Coverage and mutants with the release bars on  run r20: 29 of 30 and 17
      counts coverage and mutants, and the new                the first trial RTL; an RTL assertion for      of 20 by the main bench at
      reader stages draw new mutants.                         each new enable; a survivor that only the      both grades, no new
                                                              locked bench could catch is listed with its    enable; the survivor of a
                                                              test.                                          tap code is caught by the
                                                                                                             reader mode bench's
                                                                                                             tap_range run; run r22:
                                                                                                             the release run, 29 of
                                                                                                             30 and 17 of 20 at both
                                                                                                             grades
R28   A +10 ps floor on the worst path would let    medium    Every endpoint group whose logic does not      run r22: the path classes
      power recovery take up to 36 ps from the                change keeps its run r18 slack less 4 ps,      and loop-control groups of
      loop-control groups that later metal-only               loop control and the register port stay out    the release layout against
      changes need.                                           of recovery, and the changed reader stages     run r18, every group at
                                                              keep +10 ps.                                   its floor (skew integrator
                                                                                                             A the closest, +39.2
                                                                                                             against +34.7 ps); the
                                                                                                             metal-only trial on the
                                                                                                             release base at both
                                                                                                             grades (run r22, section
                                                                                                             4)
====  ============================================  ========  =============================================  ==========================

9 Review of release 3.1
=======================

Release 3.1 adds a derivative with four 256x128 SRAMs beside release 3.0.
Its plan was reviewed against the requirements, the locked model and
benches and the store of release 3.0, and its findings are listed in the
following table. Bench runs of the store bench are named by their
``+test`` argument.

====  ============================================  ========  =============================================  ==========================
ID    Failing case                                  Severity  Fix                                            Covered by
====  ============================================  ========  =============================================  ==========================
R29   The store root gate opened only for a set     high      The store root gate also opens while any       main bench store and
      load or a store access. A write-back needs              entry is valid and during a core reset         core_reset runs on the
      two edges, so entries piled up in the                   (specification, section 10.2 and 15.3).        derivative's RTL and both
      main bench's store run and ``cfg_ack``                                                                 routed netlists at both
      missed the model's cycle, and a core reset                                                             grades; RTL assertions
      after a write could not drain the buffer.                                                              that a waiting entry's
                                                                                                             read and write are taken,
                                                                                                             seen failing with the
                                                                                                             drain term removed
R30   A buffer of two entries a SRAM cannot drain   high      One entry a SRAM. A write to an SRAM whose     four-state check with a
      in a two-cycle reset, so one valid bit had              entry holds another word waits. Every core     store write, a two-cycle
      no reset, and a set load's buffer compare               reset writes every entry back in its first     core reset and a set load
      was unknown at power-up.                                two cycles and clears the buffer at the end    on the RTL and netlist;
                                                              of the second.                                 store bench reset_drain
R31   A write merged between a write-back's read    medium    The write-back writes the entry as it stands   store bench
      and its write was lost with the retired                 in its write cycle, and a store write to that  merge_in_write_back on the
      entry.                                                  SRAM defers the write-back's write.            RTL and both routed
                                                                                                             netlists
R32   The full-buffer case could not fill the       medium    The case holds ``fmt_select`` high in every    store bench
      buffer, because an access waits for a cycle             cycle but the access cycles and makes a        second_write_waits, seen
      with sel_q = 0 and then met an empty                    second write to an SRAM whose entry still      failing on an RTL copy
      buffer.                                                 waits.                                         with the wait removed
====  ============================================  ========  =============================================  ==========================


10 Review of release 3.2
========================

Release 3.2 gives the derivative's write buffer registers a clock branch of
their own, keeps its register write decodes for metal-only changes, and
checks every DRC window of both layouts. Its plan was reviewed against the
records of run r24, and its findings are listed in the following table.

====  ============================================  ========  =============================================  ==========================
ID    Failing case                                  Severity  Fix                                            Covered by
====  ============================================  ========  =============================================  ==========================
R33   A draw whose deck fails marks its window on   high      A failing draw is a DRC failure of its         ``make drc_check_case``:
      every later draw too, so a table credited               layout, listed with its rule and place; the    a draw report failed on
      by passing draws alone would stay short and             layout is repaired at the cause on its         one rule names the seed,
      keep a tool row while the layout went to                routed database by a scripted stage and        rule, place and window,
      masks.                                                  drawn again.                                   and fails the release
                                                                                                             check, which reads no
                                                                                                             pending list
R34   The derivative's trial change missed on the   medium    The derivative's synthesis keeps a net for     run r25: ``make
      held address to a spare flop, a crossing                each register word's write decode, the         VARIANT=sram128
      bounded by one clk_core period, through a               comparison matches it, and spare flop leaves   metal-check
      decode rebuilt from spares; the late clock              are priced for hold and their partners.        ECO=metal_trial`` passed
      leaf played no part.                                                                                   at both grades, the clear
                                                                                                             taken from the released
                                                                                                             STATUS decode, +152.8 ps
                                                                                                             at 833 ps
R35   A second store gate could not be built in     medium    The top passes the access wait to the store,   run r25: release 3.0
      the derivative's files alone, because the               which release 3.0's store leaves unread; the   rebuilt equal to run
      store root gate's enable is formed in the               derivative's store forms the enable again      r22's digests, its
      shared clock control.                                   for its write buffer gate.                     netlist byte for byte
                                                                                                             that of run r22, the unit
                                                                                                             proofs 15 of 15, the main
                                                                                                             and store benches on both
                                                                                                             layouts
R36   A clock-tree or spare hook edited for the     medium    Each derivative flow change is switched on     run r25: release 3.0
      derivative changes release 3.0's keys, and              by the derivative's settings; release 3.0's    rebuilt equal to run
      draws on a GDS rebuilt in place could                   draws read a read-only copy of its released    r22's digests; ``make
      certify another layout.                                 GDS, and each draw records the digest of the   drc_check_case``: a draw
                                                              file that it read.                             refused on a GDS with one
                                                                                                             point moved
R37   The plan's hours needed draws in parallel     medium    Threads a draw and draws in flight set from    campaign record of run
      that the coverage script could not run, and             a measured scaling; disjoint seeds and         r25: draws per hour at 4,
      two copies on one layout took one seed and              folders under one lock; each layout's draws    8 and 12 threads with one
      folder.                                                 stop at its 90th-percentile count.             and three in flight, and
                                                                                                             the windows checked
                                                                                                             against the model
====  ============================================  ========  =============================================  ==========================


11 Review of the release 3.2 loop change
========================================

Release 3.2 also changes the loop and lock detector of both layouts. A read
that starts about half a sample from the symbol instants settled at the
second zero of the decision-directed timing error and never locked, and a
LOCK_CTRL write that lowered w below the count of the window in progress
stopped the lock detector until the count wrapped. The change (Recanati-TR
specification, sections 6.3 and 7) was reviewed against the requirements
and the specification, and the findings are listed in the following table
with the two defects that it mends.

====  ============================================  ========  =============================================  ==========================
ID    Failing case                                  Severity  Fix                                            Covered by
====  ============================================  ========  =============================================  ==========================
R38   Reads at abs(tau) of 0.35 to 0.5 sample       high      Before the first lock, every second window     acquisition bench
      settled at the second zero of the timing                end above thr_off steps the NCO by half a      phase_single and
      error, never locked and decided a third of              sample toward the centre, at most eight        phase_dual, which fail on
      their symbols wrongly.                                  times a read.                                  release 3.1's RTL;
                                                                                                             ``make acquisition_survey``
R39   LOCK_CTRL lowered below the count of the      high      A window ends when cnt + 1 >= 2^w.             acquisition bench
      window in progress stopped lock and loss                                                               window_lowered and
      detection for up to 65,536 valid cycles.                                                               loss_lowered
R40   The step reached Pterm through a pending      high      Pterm takes the step at the edge that decides  acquisition bench
      register, so its path from the ADC input                it, from registers only, so the path is 13     step_latency, which fails
      register to the interpolators was 14 cycles             cycles plus the look-back.                     on a copy with the
      plus a look-back of 3, against the limit of                                                            pending register
      16.
R41   With windows of a few cycles the window ends  medium    Window ends of the 15 edges after a step are   acquisition bench
      just after a step still held symbols from               not counted. (The first form then needed       phase_short (w = 3),
      before it, so the next step undid the first             w >= 3; R46 removes that condition.)           which fails on a copy
      and all eight were spent (w = 2, tau =                                                                 that counts them
      -0.40).
R42   The acquisition time was stated as a bound    medium    The specification gives the measured table     ``make
      from twelve noise seeds; at seeds 34 and 59             over seeds 1 to 60 with its channel, taps and  acquisition_survey``
      dual-reader reads near tau = 0.43 locked                generator, as a measurement, and counts the
      after 3,000 cycles.                                     three reads past 3,000 cycles.
R43   The position bound after a step and the       low       The direction is taken from W of the cycle     the reference model's
      range of f were misstated (-2^15 is                     that the loading edge ends; after a step raw2  assertion that W stays in
      reachable, and the NCO update at the loading            lies within 2^20 + 2^17 of 0, so W stays in    -1..1, in every bench run
      edge can take W across 0).                              -1..1 and no overrun follows.
R44   The state H was described as lasting to the   low       H is 1 only in the cycle after a counted       acquisition bench, every
      next window end, a read with thr_on = 0 was             window end; a read takes at most eight steps,  port compared with the
      said to take eight steps, and the interface             which the interface names.                     reference model
      left out the limit.
R45   A read after a gap of fewer than 8 cycles     low       The interface specification, section 2.1,      not covered by a run; a
      judges windows that hold pairs of the                   states that the first step window of the       formatter fault, not a
      previous read, which can raise lock and so              second read counts them.                       mode of operation
      stop its steps, or count toward a step.
R46   The step took its window end, sum and first   high      The step has a window of its own, 64 valid     acquisition bench
      lock from the lock detector, so LOCK_CTRL               cycles, high above 768 and acquired below      off_high_single,
      and LOCK_THR decided acquisition: with                  384, cleared at the read start; LOCK_CTRL      off_high_dual,
      thr_off above the window sum at the second              and LOCK_THR act on the lock flag alone. At    short_single and
      zero (about 1,050; 65,535 too) no step was              the reset settings it decides at the same      short_dual, which fail on
      taken, and with w = 1 to 3 one window below             edges as before.                               the first form (commit
      thr_on there ended the steps. Such reads                                                               6ba6024)
      never locked and decided a third of their
      symbols wrongly.
====  ============================================  ========  =============================================  ==========================
