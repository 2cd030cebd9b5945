Design review record
====================

The architecture plan was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. A
second reading of the plan and the requirements added two cases (R11 and
R12), and the first global route of the full design added R13, which
changed the plan's assignment of candidates to engines. Each finding below
was worked as a concrete case, and each has the test or run that covers it.
Test names are the bench's runs (``+test=NAME``) and the checks of
``make ci`` and ``make signoff``.

Later changes to the floorplan and the clock structure were reviewed the
same way: the changed sections of the specification and the requirements
went to a reviewer who had no part in them (F1 to F12, then G1 to G5 for the
flush strip macros). The reading of the first full pass gave L1 to L5, and
the reading of release 1.0 gave P-1 to P-5. The clock changes of release 1.1
(the SRAM clock gates and the derived slew aim) went to a fresh reviewer with
the requirements and the changed sections (K1 to K6). The reading of
release 1.1 gave Q-1 to Q-3, and a reviewer given only the requirements, the
plan and the limits of the 100 MHz grade gave S-1 to S-4.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Block (10,5) wins (-8,0). Its reference lies in word column 8
       (``bx-2``), which leaves the window at the end of the search, while
       the vector is final only in the next slot and the field words have
       already been overwritten. Every ``dx`` from -8 to -5 at ``bx >= 2``
       is hit.
     - high
     - A retired column keeps word column ``bx-2`` for one more slot. The
       blend selects from it and window positions 0 to 3.
     - ``left_shift``
   * - R2
     - With every macro in R0, the west macros' ``addr0[7:1]``, ``csb0``
       and ``web0`` face the core edge and cannot be reached, and port 1's
       tie pins face core edges too.
     - high
     - F0 and F2 MY, F1 and F3 R0, F4 and F6 R180, F5 and F7 MX, so every
       port-0 control pin faces a channel. The core sits 20 um inside the
       die for the port-1 tie wires.
     - floorplan check in ``make ci``; global route of the placed design
       (runs/)
   * - R3
     - Block (6,3)'s candidate 0 reaches the bias stage one cycle after
       block (5,3)'s candidate 152, before (5,3)'s vector is final.
       Waiting would cost two or three cycles a block.
     - high
     - The array keeps the lowest unbiased SAD, holds the first search
       cycles' SADs, captures the SADs at the neighbours' vectors and
       resolves the bias after the last candidate.
     - ``bias_left``; ``workload`` (block rate)
   * - R4
     - A core reset clears an acknowledged register while the ``reg_clk``
       side still passes the old acknowledge, and a register-port reset
       drops the address after the core has taken the request.
     - medium
     - Address, write enable and data are held in flops that
       ``reg_rst_n`` does not clear. The outcome of each cut transfer is
       stated in the interface description.
     - ``both_resets``, ``reg_reset``
   * - R5
     - A core reset after 1,000 beats of a field misaligns every later
       field, since no port marks a field start.
     - medium
     - A core reset restarts the field. The integration notes require the
       dilation unit and the upsampler to restart theirs with ``rst_n``.
     - ``core_reset``
   * - R6
     - With fields back to back, a gain curve written during field ``f``
       and switched at the field start blends ``f``'s last block with the
       next field's curve.
     - medium
     - The first block of each field carries a tag, and each setting
       switches when the tagged block reaches the stage that uses it.
     - ``regs``
   * - R7
     - At ss_100C_1v60 the scan flop's clock-to-output and setup and the
       gated-branch skew leave about 10 ns per stage, not the 11 ns first
       assumed.
     - medium
     - Stages are cut to about six full-adder delays across the array and
       seven inside an engine.
     - placed timing at the slow corner (runs/)
   * - R8
     - The gaps above and below the strip macros are about 56 um high and
       carry the corner macros' port nets and the dilation bus, about 110
       to 120 nets against about 130 tracks.
     - medium
     - The dilation bus is split across both gaps beside S0, and the input
       buffer sits east of S0.
     - global route with the gap usage (runs/)
   * - R9
     - A block-rate limit of 22 cycles would pass eight engines at 22
       cycles a block, where the plan gives 20.
     - medium
     - The block-rate goal is 20 cycles. The cell count of 38,000 is an
       estimate, so the cell limit is a ceiling at twice it.
     - sign-off goals on the ``workload`` figures
   * - R10
     - A strip macro sees four accesses a slot, not three. The port budgets
       did not subtract the uncertainty. ``dout0`` drives at most 27.6 fF.
       Sign-off's utilization counts the macros.
     - low
     - Corrected figures. Each read-data flop is placed near its macro's
       pins, and the floorplan check computes the standard-cell
       utilization itself.
     - wrapper assertion in every run; floorplan check
   * - R11
     - Fields back to back, bias 0 in field N and 64 written during N.
       Block 509 of N reaches its biased comparison after block 0 of N+1
       has entered the search. If the bias switched at search entry,
       block 509 would be decided with 64.
     - medium
     - The tagged block copies the settings into a field copy at search
       entry, and the resolution stage takes the field copy only when the
       tagged block reaches it.
     - ``bias_switch``
   * - R12
     - A master holds ``reg_req`` after ``reg_ack``. A core reset that
       cleared ``reg_ack`` would let the core repeat the finished write
       and send an acknowledge that answers the next request.
     - medium
     - ``reg_ack`` is held until ``reg_req`` falls, the internal request
       is withdrawn when the acknowledge is seen, and a core reset clears
       no flop of the ``reg_clk`` side: it only stops ``reg_ack`` from
       rising and ``reg_rdata`` from loading (finding C-1).
     - ``slow_master``; ``make reg-reset-race``
   * - R13
     - With candidate ``n`` on engine ``n mod E`` in cycle ``n div E``,
       every engine reads nearly all 240 window samples, so each window
       bit fans out to all ten engines. The first global route of the
       ten-engine design overflowed the middle of the band by 29,650
       tracks, with 1,680 to 1,770 nets crossing a cut that has about
       1,230 tracks.
     - high
     - Each engine takes a run of 16 candidates in column order and reads
       at most six sample columns. Ties compare ``n`` explicitly. On the
       same flow the overflow fell to 17,525 tracks.
     - every bench run with ties (``bias_left`` has 91 in one field);
       global route (runs/)

3:2 outline and clock trunk
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The H-tree spans the whole band, but S0 and S1 cover its outer
       quarters: 8 of 16 taps and 4 of 8 last branch points fall on a strip
       macro, which blocks met1 to met3.
     - high
     - The H-tree spans only the cells between the strip macros (x = 418 to
       1,710 um), to four taps.
     - runs/clock_trunk.rst; ``make check-clocks``
   * - F2
     - One ``clkbuf_16`` driving both 522 um first branches (224 fF) gives
       355 ps of slew at ss_100C_1v60.
     - high
     - Every inverter of the trunk and H-tree drives one stretch of at most
       200 um (trunk) or 161 um (H-tree), or a neighbour.
     - ``make check-clocks``: every trunk and H-tree pin under 150 ps at ss
       on the routed layout but the four tap outputs (220 to 265 ps), which
       drive the tree builder's first level
   * - F3
     - The channels are kept free of cells, so the root buffer and the
       trunk repeaters have no legal site, and the clock input runs 417 um
       unbuffered.
     - high
     - Rows run through the channels and gaps, and only the global placer
       is kept out of them. The root inverter stands 3 um inside the core
       at the pin, and ``reg_clk`` gets a root buffer there too.
     - ``make check-clocks``; sign-off ``electrical``
   * - F4
     - With the gaps free of cells, 18 to 23 ``dout0`` pins of each corner
       field macro drive 46 to 58 fF against the macro's 27.56 fF limit.
     - high
     - The read-data flops stand in the gap rows beside their pins: 30 to
       43 um from ``dout0`` on average and at most 104 um on the layout of
       24a66fb.
     - sign-off ``electrical`` (capacitance at every ``dout0``)
   * - F5
     - Trunk, H-tree, gates and tap trees need 9 to 10 stages, about 3.2 to
       3.65 ns at ss, not under 2.5 ns, and the stage budget leaves out the
       clock-path derate.
     - medium
     - Not met: insertion is 3.46 to 3.77 ns at ss on the routed layout, set
       by the trees behind the clock gates of up to 384 registers. The
       specification's budget now counts the gate and its tree and about
       0.25 ns of clock-path derate.
     - runs/clock_trunk.rst
   * - F6
     - Tap trees built one by one, with two or three levels, break the
       0.3 ns skew budget and crowd the 0.5 ns port bound.
     - medium
     - Four taps with even loads, and the tree builder balances all of them
       with the gated branches: 318 ps spread at ss over all registers,
       40 ps over the port registers.
     - ``make check-clocks``; sign-off ``clocks``
   * - F7
     - With rows and rails in the gap below S0, 114 nets need 108% of the
       tracks left after the reserve.
     - medium
     - The met4 straps stand 108.56 um apart, which frees the gaps' met3
       tracks; the global route uses 47% to 58% of the gaps' tracks.
     - global route usage report (runs/global_route_overflow.rst)
   * - F8
     - 64 of the 100 port-1 tie inputs do not face the core edge, and the
       margin has no site for a tie cell.
     - medium
     - Tie cells stand in the gap rows and the band, one for each tied pin,
       and their wires are routed with the rest.
     - router check, sign-off ``routing``, ``drc`` and ``lvs``
   * - F9
     - The 45.9% utilization counts the channels and gaps, where no logic
       may stand; the placeable area is 59% full.
     - medium
     - The specification gives both figures and the placer's 87%.
     - floorplan check; runs/global_route_overflow.rst
   * - F10
     - The SRAM address and mask pins' 0.04 ns slew limit is missed at the
       typical corner too, 129 to 171 um from any cell.
     - low
     - The pins are listed as macro pins that no cell meets, held to the
       constraints' 1.0 ns limit, with the reason.
     - sign-off ``electrical``
   * - F11
     - 507 rows break the stated rule of rounding the core height down.
     - low
     - The specification rounds to the nearest row and states each margin.
     - floorplan check (margins within half a row of 20 um)
   * - F12
     - The centre-to-tap length is 1,059 um, not about 930 um.
     - low
     - With F1 the path is 323 + 161 um along the centre line.
     - runs/clock_trunk.rst

Flush strip macros
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - With each net's met4 straps 108.56 um apart, a 56.12 um channel holds
       a strap of one net only, and the other net's rails there would float.
     - high
     - The grid generator's channel repair adds a strap of the missing net
       in each channel (VPWR at 522.3 um and VGND at 527.6 um in the first
       channel).
     - floorplan stage's grid check; sign-off ``grid``
   * - G2
     - The strip macros' control pins face a gap, not the band, and their
       port-1 pins face the margin, the other gap and the band.
     - medium
     - The specification's table and text give each face.
     - floorplan check (macro orientation and control-pin side)
   * - G3
     - A rail serves two rows, so the rail figures are twice too low.
     - low
     - Corrected: 0.19 uA/um, 0.07 mV, 20 uA a via stack.
     - sign-off ``ir``
   * - G4
     - The turned strip macros' met4 rings are reached only by met5 straps
       over them, and the section gives no met5 pitch.
     - low
     - The specification states the 13.485 um alternation, chosen so that
       straps run along the rings.
     - sign-off ``grid`` and ``ir``
   * - G5
     - The 46% utilization hides the placer's density.
     - low
     - As F9.
     - runs/global_route_overflow.rst

Reading of the first full pass
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The die was 2,117.82 x 1,424.48 um, 1.487 to 1.
     - high
     - The die is the 3:2 rectangle, 2,127.48 x 1,418.32 um, with the core
       about 20 um inside. The floorplan check holds the die to 3:2 and
       failed on the previous outline.
     - sign-off goals ``die_area_um2`` and ``die_aspect``; floorplan check
   * - L2
     - The global route overflowed by 2,411 tracks in the band's middle.
     - high
     - Three recorded attempts: port registers in the gaps (worse), met4
       straps sized by the rails' current, strip macros flush with the
       core's edges. The best gave 131 tracks; the rest stays open with
       its cause.
     - runs/global_route_overflow.rst; signoff/pending
   * - L3
     - 3.76 ns of insertion and 0.69 ns of skew at ss, 407 ps of slew
       behind two gates.
     - medium
     - A placed trunk and H-tree to four taps, the tree built from the
       taps: 318 ps of spread and 287 ps of worst slew at ss, insertion
       3.46 to 3.77 ns. Insertion and the slew aim stay open.
     - runs/clock_trunk.rst; ``make check-clocks``; signoff/pending
   * - L4
     - The placed count was not broken down.
     - low
     - ``make count-cells`` gives the count by stage and kind.
     - runs/cell_count.rst
   * - L5
     - The clock-tree record said the 150 ps clock-pin slew limit was not
       checked, while the whole sign-off run reported 122 ps.
     - low
     - The record names the sign-off run that checked it.
     - runs/clock_tree.rst

Clock changes of release 1.1
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - The macro's typical view charges 9.6 pJ on every clock edge, but
       its netlist gates the word lines, precharge, sense amplifiers and
       write drivers with the registered chip select. A deselected cycle
       costs about 5.4 pJ in a simulation of its port-0 control and input
       flops, so sign-off credits the gates with about 13.5 mW where the
       macro saves about 3.8 mW.
     - medium
     - The gate stays, since it stops the macro's clock buffer and input
       flops. The RTL comment and the specification give that reason and
       both figures, and mark the SRAM power as an estimate. The IR-drop
       analysis keeps 5 mW a macro.
     - runs/recovery_1_1.rst; specification, Clocking
   * - K2
     - ``clock_gate`` places an ``sdlclkp_1``, while the plan says every
       gate on ``clk`` is an ``sdlclkp_4``.
     - low
     - The clock stage turns each SRAM's gate into an ``sdlclkp_4`` before
       it places it, as the specification now says.
     - flow/stabilizer/clock.tcl; ``make check-clocks``
   * - K3
     - At eight engines a strip macro is selected in at most 20% of the
       cycles, so the 25% quoted cannot be an eight-engine figure.
     - low
     - The figures are stated for ten engines, the design's count.
     - runs/power_breakdown_1_0.rst (``make sram-access-count``)
   * - K4
     - The slew-aim section gave about 20 ps of setup cost (32 to 35 ps by
       the flop's tables), argued hold with ss figures, and kept release
       1.0's insertion table.
     - low
     - The section gives 32 to 35 ps at ss and the ff figures, and the
       insertion table is that of release 1.1.
     - specification, Clock slew aim; runs/recovery_1_1.rst
   * - K5
     - After a read that is followed at once by another access, ``dout0``
       changes soon after the next clock rise, at the edge at which the
       read-data flop takes it. The view has no arc for it, so no check
       covers that flop's hold.
     - low
     - Release 1.0 had the same exposure in every cycle, and the gates
       narrow it to back-to-back accesses. The clock stage sets ``clk0``
       near the mean arrival of its wrapper's registers, and
       ``make check-clocks`` reports the offset. The macro's delay from
       the rise is not characterized, so the margin is not checked, as
       the specification says.
     - ``make check-clocks`` (offset only); open
   * - K6
     - A core reset that asserts inside the gate latch's setup window can
       cut the macro's clock pulse short and write a word that no request
       named.
     - low
     - The specification states that the memories are undefined after a
       core reset. The pass-through field that follows uses none of the
       data that it reads and rewrites the field and strip words first.
     - ``core_reset``, ``both_resets``; specification, Core reset

Reading of release 1.0
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P-1
     - The layout added a fifth to the netlist's area, most of it on the
       fan-out of the window, the current block and the slot cycle to the
       ten engines, and the worst path spent 1.8 ns crossing the band.
     - medium
     - Registered copies of the slot cycle in each engine grew the netlist
       by 18,444 um2, and a fenced copy of the current block, the late
       placement buffering and less padding traded area against overflow.
       None was kept. The clock work took 19,228 um2 off the layout, and
       the rest stays open with its cause.
     - runs/recovery_1_1.rst; signoff/pending
   * - P-2
     - The clock tree was sized past the registers' need: a 150 ps aim at
       ss set for the tree, and 161 nets over it.
     - medium
     - The specification derives an aim of 200 ps at ss from sign-off's
       150 ps at tt and the flops' tables. Clock cells fell from 2,059 to
       1,465 and clock power from 15.37 to 11.21 mW (whole sign-off of
       release 1.1, ``make signoff --record`` in a clean checkout of
       ce0c34d). Every register
       clock pin meets the aim, and 88 upper tree nets miss it.
     - runs/recovery_1_1.rst; ``make check-clocks``; signoff/pending
   * - P-3
     - The worst path runs through seven ``fa_1`` carries of an engine's
       difference adder.
     - low
     - None needed at 80 MHz. The release record names the path that
       would limit a faster grade.
     - runs/paths_1_0.rst; runs/release_1_1.rst
   * - P-4
     - The design file claimed 20 cycles a block.
     - low
     - It claims 16.
     - sign-off goals
   * - P-5
     - The records gave slack figures but no paths.
     - low
     - Each whole sign-off record carries excerpts of the worst setup path
       at ss in ``func``, the worst hold path at ff and the worst ``shift``
       path (``scripts/path_excerpts.py``).
     - runs/paths_1_0.rst; runs/release_1_1.rst

Reading of release 1.1
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q-1
     - The register spread at ss grew from 318 to 501 ps and the upper
       clock nets reach 472 ps; at 10 ns the spread comes straight off the
       stage budget, and the repeater attempt of release 1.1 did not name
       the paths that lost setup.
     - medium
     - The paths that the clock's insertion and spread move were read off
       the 10 ns timing before the tree was touched: on the worst path of
       release 1.1 the broadcast registers are clocked 0.44 ns after the
       engines' registers. On the release 1.2 layout the launching
       registers of the arithmetic families are clocked 0.3 to 0.7 ns after
       the capturing ones on average, each family keeps at least +0.47 ns
       after it, and the register spread is 640 ps. The tree's structure was
       kept, since the rebuilt arithmetic met 10 ns with it; the reading and
       the figures are in the 100 MHz closure record.
     - runs/timing_10ns_1_1.rst; runs/closure_100mhz.rst; ``make check-clocks``
   * - Q-2
     - The P-2 row quoted an attempt's clock power (about 11.8 mW) as the
       release's.
     - low
     - The row gives the release's 11.21 mW with its run.
     - this record, row P-2; runs/recovery_1_1.rst
   * - Q-3
     - The release 1.1 record gave the worst path as 10.19 ns from clock pin
       to data pin; its parts and its table give 10.93 ns.
     - low
     - Corrected to 10.93 ns.
     - runs/signoff_1_1.rst, section Faster grade

Review of the 100 MHz grade plan
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S-1
     - Every stage was sized to about 10 ns of logic; at 10 ns about 7.6 ns
       are left, so rebuilding the worst path alone does not reach 100 MHz,
       and the failing endpoints were neither counted nor known.
     - high
     - Release 1.1 was timed with the 10 ns constraints and its 1,569
       failing endpoints grouped by stage family; the specification states
       the 10 ns stage budget. Every failing arithmetic family was rebuilt
       as a prefix or carry-save structure, bit-exact with release 1.1
       (proved against its RTL). No register was added.
     - runs/timing_10ns_1_1.rst; ``make endpoint-families``;
       ``make arithmetic-check``; ``make equivalence-previous``; the
       100 MHz whole sign-off
   * - S-2
     - The upsampler's budget had been scaled with the period as if it were
       a share.
     - medium
     - Both grades keep 5.6 ns each way on ``ups_*``; the dilation interface
       keeps its 35% share (6.5 ns at 100 MHz).
     - the locked 100 MHz limits; ``constraints/func_100mhz.sdc``; the
       100 MHz sign-off's port items
   * - S-3
     - One hand-off SDC fixed the period and the crossing, reset and
       test-control bounds at 12.5 ns.
     - low
     - ``make handoff`` writes one functional SDC for each grade
       (``func.sdc`` and ``func_100mhz.sdc``, each setting the period, the
       dilation budget and the crossing bound as variables) and the shared
       shift SDC beside the shared GDS, LEF, Liberty, netlist and SPEF.
     - ``make handoff``; doc/integration.rst
   * - S-4
     - The worst path's figure in the release 1.1 record (as Q-3).
     - low
     - Corrected; the plan and the release 1.2 record state the cut from
       10.93 ns.
     - runs/signoff_1_1.rst; runs/release_1_2.rst

Pin plan of release 1.2
-----------------------

Release 1.2 must keep release 1.1's pins. The pin plan, which draws every
signal pin from release 1.1's abstract in place of the pin placer, went to
a reviewer who had no part in it, with the requirements and the changed
sections and files.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The views and pin tables in the work tree had been written from the
       layout built before the plan: 134 of 163 signal pins elsewhere than
       in release 1.1.
     - high
     - The views and the integration tables were rebuilt from the layout
       built with the plan before they were committed.
     - ``make check-pin-plan``; sign-off ``rebuilt``
   * - V2
     - Nothing after placement held the pins to release 1.1: the view check
       compares the abstract only with the layout it was written from, which
       is how release 1.1's pin moves passed.
     - medium
     - The own checks run the floorplan check on the final DEF, the
       sign-off's ``pin_moved`` fault plants a moved pin there, and
       ``make check-pin-plan`` holds the committed abstract to the plan.
     - ``make own-checks``; fault ``pin_moved``; ``make check-pin-plan`` in
       ``make ci``
   * - V3
     - The floorplan check compares the layout with the same file that the
       flow draws from, so an edited plan passes both.
     - medium
     - ``make check-pin-plan`` compares the plan with the committed
       abstract, which the sign-off holds equal to the rebuilt one;
       ``make pin-plan`` writes the plan anew from release 1.1's abstract.
     - runs/checks_bad_inputs.rst
   * - V4
     - No procedure for a port that is added or removed later.
     - low
     - The specification says that such a change fails the floorplan until
       the plan is extended by hand and a new abstract goes to integration.
     - specification, section Floorplan
   * - V5
     - The plan's writer read shapes loosely: a second rectangle or a polygon
       on a pin would have been dropped without a word.
     - low
     - It reads each pin's statements, stops on any geometry other than one
       rectangle, and checks that it read every PIN entry.
     - runs/checks_bad_inputs.rst (two rectangles)
   * - V6
     - The documents said "every pin" and "unchanged" where only signal pins
       are planned and release 1.1 had moved 123 pins of release 1.0.
     - low
     - The specification speaks of signal pins from release 1.1 on, the
       release 1.1 recovery record carries a correction, and the
       integration notes tell a top built on release 1.0.
     - specification, section Floorplan; doc/integration.rst
   * - V7
     - The floorplan check compared only a pin's bounding box and layers, so
       an extra rectangle inside the planned box would pass.
     - low
     - It requires exactly one shape on the planned layer.
     - runs/checks_bad_inputs.rst (second rectangle)

The reviewer also checked and found sound: release 1.1's abstract gives the
same pin shapes as its DEF, the track grids and the macros are unchanged,
every planned pin centre is on a track of its layer, the met2 pins clear
the minimum area (0.0679 against 0.0676 um2) and the met3 pins meet it
exactly (0.240 um2), and no later stage moves a signal pin. Antenna, pin
access and DRC on the new layout were left to the whole sign-off.

Reading of release 1.2
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W-1
     - The clock tree degrades after it is built: 640 ps of register spread
       and 112 clock nets over 200 ps at ss on the final layout, with no
       stage named as the cause.
     - medium
     - Measured stage by stage on one basis first. The tree as built already
       had 514 ps of spread and 257 nets over 200 ps on global-route
       estimates; repair, routing and the ECO's stronger drivers added about
       130 ps. The tree was rebuilt where that pointed (gated trees, tap
       nets, upper nets' layers), and the ECO now mends slew by copies
       instead of stronger drivers alone. The 200 ps clock-path limit is in
       every mode's constraints.
     - runs/clock_route_1_3.rst; ``make clock-stages``; ``make
       check-clocks``
   * - W-2
     - Global-route overflow grew from 194 to 614 tracks on a line near
       x = 1,300 um.
     - medium
     - The nets across the line were counted by source. About 200 of them
       carried a decode of the slot cycle that every engine shared; each
       engine group now decodes its own register copy.
     - runs/clock_route_1_3.rst; ``make crossing-count``; the global route
       stage's report
   * - W-3
     - Port inputs spend their margin on a hold delay cell, because the
       capture registers were clocked before the port reference.
     - low
     - The rebuilt tree puts the port registers within a narrower band of
       arrivals; the ECO reads the constraints again after each round's
       clock changes, so that hold repair uses the tree's new mean.
     - runs/signoff_1_3.rst (port path excerpts)
   * - W-4
     - A third of the placed cells are buffers and inverters.
     - low
     - The count is recorded by stage; the shared decode's repair trees went
       with the slot-cycle copies.
     - runs/clock_route_1_3.rst (cell counts)
   * - W-5
     - The ECO converged only in its last allowed round.
     - low
     - Each round's counts are recorded; the round limit is ten, and the
       rounds now end with the last clock net mended.
     - runs/clock_route_1_3.rst (ECO rounds)

Review of the release 1.3 plan
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T-1
     - Offsets quoted as skew are mostly derate; a tree that meets a 300 ps
       spread could still put a launch register 0.3 ns after its capture.
     - high
     - Skew is read from midpoint arrivals. The families within 0.6 ns of
       their limit at 100 MHz are listed with their undrated
       launch-minus-capture offset and the derate on their unshared depth.
       The unshared depth fell by about 0.4 ns, but the blend band and
       minimum select families' offsets grew (0.27 ns undrated, launch
       after capture, in the blend band), so this bar is missed; the grade
       still closes at +0.314 ns, over release 1.2's +0.274 ns.
     - runs/clock_route_1_3.rst (families); the 100 MHz whole sign-off
   * - T-2
     - A double-width, double-spacing rule on the whole tree costs the band
       tracks.
     - medium
     - The rule stays on the trunk, the H-tree and the tap nets; the tree
       builder adds none, and the leaf nets route at default width.
     - the global route report; ``make check-clocks``
   * - T-3
     - Reordering and copies alone cannot clear the line at x = 1,300 um.
     - medium
     - The count by source found the shared slot-cycle decode, not the
       window, to be the copy worth making; the route reserve is unchanged.
     - runs/clock_route_1_3.rst (crossing count)
   * - T-4
     - The stage-by-stage diagnosis compared different trees and
       estimators.
     - medium
     - Release 1.2's own layout was measured at every stage with one
       script, on global-route estimates throughout and on extracted wires
       where the flow extracted them.
     - runs/clock_route_1_3.rst (per-stage tables)
   * - T-5
     - The new limit would disable the planted fault ``clock_slew_limit``.
     - low
     - The fault lowers the 200 ps value in place.
     - the sign-off's ``faults`` group

Clock and route changes of release 1.3
--------------------------------------

The slot-cycle copies, the clock-gate copies, the upper clock nets' layers,
the ECO's clock repair and the clock-path limit went to a fresh reviewer
with the requirements, the specification and the changed files only.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Y1
     - Clock gates held as do-not-touch while the tree builder reconnects
       their clock pins could stop it or leave them on the tap nets.
     - high
     - Checked on the layout: the tree builder ran without an error and the
       tap nets drive only clock buffers, so no gate stayed on a tap net.
       The hold keeps the builder from sizing the gates to their first load.
     - the clock stage's log; runs/clock_route_1_3.rst
   * - Y2
     - Synthesis could merge the slot-cycle copies, and a check against
       release 1.2's RTL cannot pair them.
     - high
     - The synthesis keeps every register under its own name: the netlist
       holds twelve ``group_cycle`` and three ``group_search`` flops. The
       equivalence check against release 1.2's RTL pairs registers freely.
       No formal proof of the copy invariant was written; the assertion and
       the sign-off's ``rtl`` check stand in.
     - ``make equivalence-previous``; the bench's assertion; sign-off
       ``rtl``
   * - Y3
     - The project's own equivalence covers the placed netlist only, not the
       routed one with the ECO's gate copies.
     - medium
     - The routed netlist is compared with the RTL by the sign-off's
       ``equiv`` and ``rtl`` checks, which prove clock gates as enables and
       pair cloned ones.
     - sign-off ``equiv`` and ``rtl``
   * - Y4
     - The ECO could copy a tap onto a held H-tree net and unbalance it.
     - medium
     - Drivers fed from a held net are left alone; the taps are split or
       copied only all together.
     - flow/lib/clock.tcl; runs/clock_route_1_3.rst (ECO rounds)
   * - Y5
     - The tap split gave taps different numbers of buffers, and the ECO
       timed the ports against a stale mean arrival.
     - medium
     - Every tap's loads are halved twice, four buffers a tap; the ECO reads
       the constraints again each round.
     - runs/clock_route_1_3.rst
   * - Y6
     - The read-data flops' hold against ``dout0`` could get worse, and the
       macro gates were moved by the split.
     - medium
     - The macro gates are kept out of the split. The margin itself stays
       unchecked, since the macro's delay from the clock to a change at
       ``dout0`` is not characterized (as K5).
     - signoff/pending (carried); ``make check-clocks`` SRAM offsets
   * - Y7
     - The gate copies' nets were not typed as clock nets, and the ECO could
       end with slow clock nets left and no error.
     - medium
     - The copies' nets are clock nets. The ECO still ends without an error;
       ``make check-clocks`` fails on any pin over the limit at every corner
       and mode, and sign-off runs it as an own check.
     - ``make check-clocks``
   * - Y8
     - The copies' next state needs the sequencer's start and decide, which
       may cross the band within one cycle.
     - medium
     - Read off the 100 MHz timing: no path into a copy is among the worst.
     - runs/signoff_1_3.rst
   * - Y9
     - The planted fault fails every pin and touches the functional mode
       only.
     - low
     - Not changed; a weakness listed in the README.
     - README, weaknesses
   * - Y10
     - The tree builder's rule was dropped, and registers of one gate now
       sit on separate branches.
     - low
     - The rule stays on the trunk, the H-tree and the taps (T-2); hold
       repair cells are counted with the cells by kind.
     - runs/clock_route_1_3.rst

Reading of release 1.3 and the release 1.4 plan
-----------------------------------------------

The reading of release 1.3 gave M-1 to M-3, and a reviewer given the
requirements, the plan, the kit's view and netlist of the macro and the
release 1.3 records gave N-1 to N-5 on the plan of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M-1
     - Every path at the macros was timed on the kit's typical-only view, an
       analytical estimate (0.34 to 0.48 ns access) read at ss and ff with a
       10% derate.
     - high
     - The macro is characterized at the three corners and the block is
       timed on the measured views; the derate is gone. The read takes
       6.35 to 6.56 ns after the fall at ss.
     - runs/sram_characterization_1_4.rst; runs/signoff_1_4.rst
   * - M-2
     - The ECO kept a round that made the design worse (round 8 of release
       1.3: setup +0.103 to -0.961 ns).
     - medium
     - Each round runs in a session of its own; a round that makes a figure
       worse and none better, or breaks setup or hold that held, is run
       again from its own database without each kind of change in turn, and
       the kind that caused it stays out. The literal rule (any figure
       worse) would undo the first round, which trades setup for the clock
       nets' slew. The stage fails if the layout it hands on misses hold
       (Z1).
     - the ECO log in runs/signoff_1_4.rst
   * - M-3
     - Register spread and the families' offsets stay open.
     - low
     - Carried in the pending list; release 1.4 changes the tree only at the
       SRAM gates and the read-data gates, and reports the spread.
     - ``make check-clocks``; runs/signoff_1_4.rst
   * - N-1
     - The read has the low phase, not the period.
     - high
     - t_fd is measured from the fall and kept as a ``falling_edge`` arc; the
       phases' minimum widths are ``min_pulse_width``; the read is timed at
       its worse phase (48/52, the duty cycle the block needs).
     - runs/sram_characterization_1_4.rst; sign-off ``slack`` items
   * - N-2
     - Port 1 tied off with ``clk1`` low is never deselected.
     - high
     - The deck found the stuck row's read 0.17 ns slower at ss and its
       write three times slower at ff; the wrapper clocks port 1 while the
       core is in reset.
     - the port-1 deck; the bench; sign-off ``rtl``
   * - N-3
     - A whole ``models`` run cannot finish on this netlist.
     - medium
     - The typical corner is locked as unlike the kit's view; the judging
       uses the characterization's netlist; ``logic`` and ``arcs`` are left
       out with ``tool:`` rows and the measured time, and
       ``sram/view_check.py`` stands in.
     - runs/sram_models_1_4.rst
   * - N-4
     - The reduced-netlist rule did not protect the figures that matter.
     - medium
     - The rule is written as the plan states it, and not met: the whole
       netlist's operating point took over 20 minutes and no read on it
       finished. Every figure rests on the reduced netlist, which is on the
       pending list.
     - signoff/pending
   * - N-5
     - The fixes trade the hold window, and t_min depends on the sequence.
     - medium
     - t_min is measured for both orders (1.29 ns at ff for the partner
       column); the read's skew is sized inside that window.
     - runs/sram_characterization_1_4.rst; hold items at ff

Release 1.4 changes
-------------------

The ECO's undo rule, the constraint and flow changes for the measured views,
the port-1 clock and the read's clock skew went to two fresh review passes,
which had the requirements, the plan and the changes only (Z1 to Z7, then X1 to
X5).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Z1
     - A round that clears one limit while breaking hold or setup would be
       kept, and the stage ended without error at the round limit.
     - high
     - A round that breaks setup or hold that held is undone. The stage
       measures the layout it hands on, fails on negative hold, and prints a
       warning with the count of limit violations and clock nets over the
       limit and the worst setup. It does not fail on those, because the
       SRAM read and the slew of ``dout0``'s own edge cannot be mended by
       the rounds (release 1.4's layout hands on such misses, which
       sign-off lists).
     - the ECO log
   * - Z2
     - A few picoseconds of noise undid rounds and left a kind of change out
       for good.
     - medium
     - Slacks and TNS count only beyond 10 ps.
     - the ECO log
   * - Z3
     - The duty-cycle term was missing from the layout's constraints.
     - medium
     - The term stands in the interface constraints, which every mode and
       the layout read.
     - ``constraints/interface.sdc``
   * - Z4
     - The setup and hold agreement ran the wrong netlists in a window that
       saturates.
     - medium
     - Not run: the whole netlist did not finish (N-4).
     - signoff/pending
   * - Z5
     - The port-1 deck precharged port 1's bit lines, which the tie-off never
       does.
     - medium
     - The deck waits 100 ns after the pulse and reads the bit lines at the
       write (0 V and 0.84 V at ss).
     - runs/sram_characterization_1_4.rst
   * - Z6
     - The rise-edge arc's rise table caught the next read.
     - low
     - A rise counts only before the fall; none occurred, so the table
       repeats the fall.
     - runs/sram_characterization_1_4.rst
   * - Z7
     - The scan check still reads the kit's typical view.
     - low
     - Kept: it reads the macro's pin functions only, which the kit's view
       gives.
     - ``make scan-shift``
   * - X1
     - Clock skew alone cannot close the 80 MHz read inside the ff hold
       window.
     - high
     - The read-data flops stand at the ``dout0`` pins, which spares the
       buffers behind the slow edge, the block asks for 48/52 duty, and the
       skew is three delay cells behind the read gate with the macro clock
       advanced.
     - runs/signoff_1_4.rst
   * - X2
     - Port 1's gate far from ``clk1`` breaks the clock slew limit.
     - high
     - The clock stage stands each port-1 gate beside its ``clk1`` pin and
       types the net as a clock.
     - ``make check-clocks``
   * - X3
     - A delay before the read gate turns its enable into a hold race.
     - medium
     - The chain stands after the gate.
     - the hold items at ff
   * - X4
     - A layout-only read window would hide the 100 MHz miss.
     - medium
     - The layout is repaired to the 80 MHz period, and the 100 MHz grade's
       read miss is on the pending list with its figure.
     - signoff/pending
   * - X5
     - Reset asserting just before a rise can cut a narrow pulse on
       ``clk1``.
     - low
     - Accepted: the full pulses that follow during reset load ``csb1``
       again; the specification states it.
     - doc/specification.rst


Found in the release 1.4 layout's reports
-----------------------------------------

Reading the flow's timing reports of the layout at commit 376bfa1 and its
successors, and the first whole sign-off on the measured views (run A of
runs/signoff_1_4.rst), showed five more failing cases (L1 to L5). Each figure is the
flow's own timing of the final layout at ss (setup) and ff (hold).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The timing-driven placement had put buffer and inverter chains
       between ``dout0`` and its flop before the flow moved each flop behind
       its own buffer; reconnecting the flop left the chains on ``dout0``
       driving nothing, with 20 to 30 fF of wire, and ``dout0`` then fell in
       up to 2.69 ns at ss.
     - high
     - The placement stage takes such a chain away once the flop is moved,
       and stops if ``dout0`` drives anything else (281 cells removed at
       commit 8887f76). Slew and load violations fell from 249 to 71.
     - the placement log; the slew items of the timing run
   * - L2
     - The hold repair had made most read buffers delay cells
       (``dlygate4sd3_1``, 1.79 ns at ss), which cost the read its setup:
       -0.319 ns at 80 MHz with hold at +0.101 ns.
     - high
     - The ECO gives each read buffer, one by one, the master with the most
       setup slack at ss among those that keep the hold margin at ff (from
       ``buf_2`` to ``dlygate4sd3_1``), and leaves it to no other repair:
       setup +0.115 ns, hold +0.100 ns in the flow at commit 8887f76.
     - the ECO log (``read_window``)
   * - L3
     - The clock repair copies the port-1 gates every round, since one
       ``sdlclkp_4`` cannot drive ``clk1`` under 200 ps and a copy does not
       split a single load; a round whose clock repair moved the read
       flops' clock broke setup and was undone, leaving clock nets over the
       limit.
     - medium
     - Fixed. The closing ECO merges the copies back into each gate and
       drives ``clk1`` from a ``clkbuf_16`` beside it, and gives the read
       clocks' slow delay cells the stronger drive (commit f2df7ed: 7 pins
       on 5 nets over 200 ps at ss in run G, from 34 on 11 and 493 ps in
       run F); then gate and buffer stand at the macro's edge facing the
       band, below or above ``clk1``, with the copies' antenna cells off
       the net, and the one delay cell still slow stands halfway between
       its driver and its load (commit 5397d25). The project's clock check
       passes at every corner in run K.
     - ``make check-clocks`` (run K)
   * - L4
     - A scan chain ended on a read-data flop, which the read's delay cells
       clock 2.5 ns after the others; the flop at ``scan_out`` is a port
       register, and the shift mode's port skew read 2.524 ns against
       1.5 ns (run A).
     - high
     - Fixed on the routed chains. Keeping the flops off the ends at
       stitching (commit 7ee99ad) changed the placement, and the ECO's
       first round then left a route with 2,332 shorts; the closing ECO
       (commit f2df7ed) instead traces each routed chain and moves the
       nearest flop that may stand at an end there, three terminals a move
       with their hold buffers. Port skew in shift: 0.347 ns at ss in run G
       (2.697 ns in run F).
     - the sign-off's ``clocks`` group (run G); ``make scan-shift``
   * - L5
     - Two mutants of the port-1 gate's enable survived run A's control
       draw (94, stuck at 1; 109, the reset stuck in ``!rst_n``): port 1
       clocked every cycle changes no data, so the bench did not see it.
     - medium
     - Not fixed. A check in the SRAM model that failed the bench when
       ``clk1`` rose in a cycle of port 0 (commit 9d5c0ee) passed 16 of 16
       bench items on the design and failed 12 of 12 with the enable stuck
       at 1 in every wrapper, but the model is a locked file and the lock
       check failed, so commit 2350cf9 takes it back. The survivors stay
       listed.
     - README (Open)
   * - L6
     - One read misses hold at tt by 16 ps (run F), though it meets hold at
       ss and ff: the macro's change after the rise grows less from ff to
       tt than the read flops' clock, delayed behind the macro's.
     - high
     - Fixed. Timing hold at tt in every stage left a miss that the
       slowest read buffer could not mend, and in the ECO alone a first
       round whose route kept 2,275 shorts (attempts C and D). The closing
       ECO (commit f2df7ed) times all three corners at once on the routed
       design and sizes every read buffer for 30 ps of hold at tt and
       80 ps at ff with the most setup left: in run G hold at tt is
       +0.083 ns, at ff +0.071 ns and setup at ss +0.283 ns.
     - the sign-off's ``slack`` group (run G)


The 100 MHz grade's clock waveform
----------------------------------

Closing the 100 MHz grade on a clock with a longer low phase, and the layout
at the 10 ns period, went to a fresh reviewer with the requirements, the
plan, the constraint change and run M's timing only (D1 to D8). The change
reviewed asked for 40/60; the findings moved it to 38/62.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The read's t_fd was measured after a 4.5 ns high phase, and the
       pulse-width deck allows up to 10% more after a 2.0 ns one; the
       100 MHz clock precharges for less than 4.5 ns.
     - high
     - Measured: after a 3.5 ns high phase the read settles 9 to 16 ps
       sooner at ss and within 0.3 ps at tt, at all four grid points
       (``make sram-characterize`` step ``short_high``), so the views'
       t_fd bounds the 100 MHz read.
     - runs/sram_characterization_1_4.rst
   * - D2
     - The integration notes asked for 48/52 in both grades; a 50/50 clock
       at 100 MHz fails every read and the macro's low phase.
     - high
     - Fixed. The notes and the specification give each grade's high and
       low phase in nanoseconds at the block's pin, with the chip's tree
       included.
     - doc/integration.rst; doc/specification.rst
   * - D3
     - The timing views were written from the 80 MHz constraints only, and
       gave ``clk`` a minimum period of 12.1 ns at ss, which fails every
       100 MHz clock.
     - high
     - Fixed. ``make handoff`` writes a second set of views from the
       100 MHz constraints (``stabilizer_100mhz_<corner>.lib``), and
       ``make check-views-100mhz`` checks them.
     - ``make check-views-100mhz``; the sign-off's ``rebuilt`` group
   * - D4
     - An exact 40/60 within 0.2 ns is hard to supply, and the block needs
       only a window.
     - medium
     - The ask is a window in nanoseconds: a low phase of 6.0 to 6.4 ns and
       a high phase of 3.6 to 4.0 ns at 100 MHz, which an 800 MHz source
       divided by eight (three cycles high) meets.
     - doc/integration.rst
   * - D5
     - The 2% allowance is a fall-to-rise setup uncertainty, which the
       pulse-width check does not see: its figures are 0.20 ns (0.25 ns at
       80 MHz) above the worse phase.
     - low
     - Not changed. At the worse phase both grades give the macro 6.0 ns
       of low phase at ``clk`` against its 5.56 ns, and no data path uses
       the high phase. The records state that the pulse-width figures are
       at the nominal waveform.
     - runs/signoff_1_4.rst
   * - D6
     - With 40/60 a read's 80 MHz slack is its 100 MHz slack plus 0.20 ns,
       so the 80 MHz floor would depend on the 100 MHz reads.
     - medium
     - Fixed by the 38/62 waveform: the read has 6.0 ns of low phase at
       the worse phase in both grades, and the layout is closed at 10 ns
       with it, so both grades read the same read slack.
     - runs P and S of runs/signoff_1_4.rst
   * - D7
     - A default high phase could carry over from one grade's constraints
       into the other's in one session.
     - low
     - Fixed. Every grade's file and the layout's and synthesis's set
       ``core_high``, and the files they source have no default.
     - the sign-off's ``sdc`` group of both grades
   * - D8
     - Run M's reports, as handed to the review, showed no read path and
       no pulse-width item, and one miss was a crossing path.
     - medium
     - The records give the worst read and the miss families of each run
       on the 10 ns layouts.
     - runs/signoff_1_4.rst

The SRAM views on a checked basis (release 1.5)
-----------------------------------------------

The reading of release 1.4 gave R-1 to R-5, and a reviewer given the
requirements, the plan and the release 1.4 records gave U-1 to U-5 on the
plan of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R-1
     - Every t_fd, t_min and energy came from a reduced netlist never
       compared with the whole one, and the wire load was capacitance only.
     - high
     - The whole netlist runs in restarted segments from the reduced
       netlist's state with every cell at its contents. At ss and ff the whole netlist's first segment (first
       read's t_fd, partner's t_min, one period's energy) agrees with the
       reduced netlist restarted alike within 1.4 ps and 0.02%, and so
       does the second segment at ss; tt, ff's second segment and setup
       and hold are not compared yet, so the row stays open. The control nets' wire load (113, 94 and 61 fF) and the
       far bit's wire delay (23 to 36 ps, bounded from the layout's
       geometry and the kit's metal models) are in the views.
     - runs/sram_characterization_1_5.rst; signoff/pending
       ``sram_reduced_netlist``
   * - R-2
     - The 2 x 2 read table was 9 to 32 ps faster than a simulation between
       its points, and the view check allowed 5% either way.
     - medium
     - A 4 x 4 grid around the layout's ``clk0`` slews (0.03 to 0.08 ns)
       and ``dout0`` loads (3 to 4 fF); the measurements file raises t_fd
       and lowers t_min by the most a read between points differs from
       the table, rounds to 1 ps outward, and moves setup and hold out by
       the sweep's resolution. ``sram/view_check.py`` is one-sided (2 ps
       optimism, 5% pessimism) at a grid point and two points between, at
       both grades' waveforms. It passes 48 of 48 items (after the setup
       and hold margin was widened to 5 ps, since the first judging found
       ``din0``'s setup at ss 2.7 ps optimistic), and a view 10 ps
       optimistic fails six.
     - ``make sram-view-check``; fault ``sram_view_optimistic``
   * - R-3
     - The ff low-phase search read wrong data and nothing explained it.
     - medium
     - Found: the deck judged the reference reads 2.8 ns after the fall,
       on ``dout0``'s edge at ff. Judged at the end of the low phase, every
       reference read is right and the ff search ends at 2.2 ns (fails at
       1.8 ns); no read under the block's waveforms was wrong.
     - runs/sram_characterization_1_5.rst
   * - R-4
     - The ``tool:`` rows of the macro's models check named a time-out that
       the configuration could lengthen.
     - medium
     - Measured: the whole netlist reads 11.7 ns an hour at
       one thread and no faster at eight, so the logic check needs about
       360 hours a corner, far beyond any time-out multiplier. The check
       was not run again with the threads set through the configuration
       in this release; the rows give the measured rate.
     - signoff/pending; runs/sram_characterization_1_5.rst
   * - R-5
     - Two port-1 gate mutants survived, and the better test was taken
       back.
     - medium
     - The check is a module of its own (``tb/checks/sram_port1_check.sv``)
       bound to the macro model and named in the macro's model list of the
       sign-off configuration, so the bench, mutants and gate simulation
       run it with the locked files unchanged. It ignores pulses until port
       1 has been clocked alone once, which the reset does. Both mutants
       (94 and 109) now fail the bench at both grades; the bench passes 16
       of 16 and fails 0 of 12 with the gate's enable stuck at 1.
     - sign-off ``mutants`` 2 of 2
   * - U-1
     - The whole-netlist read could not finish in one session.
     - high
     - Runs are split at quiet instants and restarted from every node's
       voltage. Split check on the reduced netlist at ss: one restart
       repeats t_fd within 1.4 ps, t_min within 0.6 ps and the energy
       within 0.1%; a second restart misses 2 ps by 1.8 ps, so each whole
       segment is compared with the reduced netlist restarted alike. The
       simulator reads no faster at 8 threads than at 1 (about 1.1 cores
       used), so segments run at one thread, 12.6 ns in 65 minutes.
     - runs/sram_characterization_1_5.rst
   * - U-2
     - Initial conditions on the read words alone left 8,096 cells
       unresolved on the whole netlist.
     - high
     - Both storage nodes of every whole cell start at the contents, and
       every deck fails unless, at the first read, every storage node lies
       within 10% of its rail and the supply within twice the settled
       leakage (whole netlist at ss: 16,384 nodes, 13.4 uA against 62 uA).
       The transient operating point ignores initial conditions, so the
       decks start from 0 V with the contents held and settle first.
     - the state check in every deck's result
   * - U-3
     - The views were measured at clock phases the block does not use.
     - high
     - Every read deck runs the grade's waveform at the read's worse end:
       80 MHz 6.5 ns high and 6.0 ns low, 100 MHz 4.0 ns high and 6.0 ns
       low, on the back-to-back pair. The grades differ by under 4 ps at the points run at
       both; one set of views takes the worse at each point.
     - runs/sram_characterization_1_5.rst; the grades' read items
   * - U-4
     - The closing rules were looser than the margins they protect.
     - high
     - One-sided throughout: the views take the whole netlist's figure
       wherever it is worse than the reduced one beyond the simulator's
       repeatability, and the view check allows 2 ps of optimism.
       The re-timing of the release 1.4 layout on the
       resulting views misses the 80 MHz setup target by 17 ps (+0.183 ns);
       the one fix tried, the layout rebuilt for the views, failed to
       route, so the miss is listed.
     - runs/sram_characterization_1_5.rst; runs/signoff_1_5.rst
   * - U-5
     - The ff wrong reads pointed to the deck's judging instant.
     - medium
     - Wide-phase reads are judged at the end of their low phase and
       narrow-phase reads just before the earliest change after the next
       rise (release 1.4's least t_min less 0.1 ns). Low phase: ss
       6.1 ns (first deck), tt 3.3 ns, ff 2.2 ns.
     - runs/sram_characterization_1_5.rst

Reset crossing of the register port
-----------------------------------

A reading of the register port's resets against the rule that a reset must
not clear, between clock edges, a flop whose output reaches flops that the
same reset does not clear, other than through the first stage of a
synchronizer.

.. list-table::
   :header-rows: 1

   * - Finding
     - Case
     - Severity
     - Resolution
     - Covered by
   * - C-1
     - The core reset cleared both stages of the acknowledge synchronizer
       at once, and the synchronizer's output reached ``reg_ack``,
       ``port_request``, the 16 ``reg_rdata`` flops and the hold registers'
       clock gate by different paths. A core reset a few tens of
       picoseconds before the acknowledge edge could give ``reg_ack`` high
       with ``port_request`` still set: the core repeats the write after
       its reset, and that acknowledge answers the master's next request,
       which is lost. Other splits gave ``reg_ack`` over read data not
       loaded. Zero-delay simulation never splits a decision, so no bench
       run showed it.
     - high
     - No reset clears the acknowledge synchronizer. The read data loads on
       the first edge of the synchronized acknowledge and ``reg_ack`` rises
       on the next, and the core reset only stops each of these. A reset at
       the load edge may split the 16 read-data bits, but then stops
       ``reg_ack`` an edge later; at ``reg_ack``'s edge only that flop
       samples it. ``port_request`` falls on the acknowledge edge either
       way, and ``done`` follows ``reg_ack`` an edge later. A
       transfer whose acknowledge the reset stopped is captured again from
       the master's held request and performed after the reset. The
       handshake's state takes the register-port reset on an edge, so
       neither reset changes ``start`` between edges; ``reg_ack`` and
       ``reg_rdata`` are cleared at once by it and feed only the port and
       flops that it clears too. The transfer takes one ``reg_clk`` edge
       more.
     - ``make reg-reset-race`` (the core reset on either side of every
       clk and ``reg_clk`` edge of a cut write and a cut read, with every
       register that races taken every way; planted fault
       ``acknowledge_reset_race``, the earlier register port, fails it);
       bench runs ``core_reset`` and ``both_resets``
   * - C-2
     - The same rule, read for the core's read data: a core reset on the
       edge that loads ``read_data`` can leave it partly loaded, since the
       request synchronizer and the registers that it reads are cleared at
       once and ``read_data`` is not.
     - medium
     - Such data is never taken: the ``reg_clk`` side loads ``reg_rdata``
       only from the second edge after the core's acknowledge reaches it,
       and not while the core is in reset, which by then it is; the held
       transfer is read again after the reset. ``read_data`` keeps no
       reset, so that no core reset changes data that the ``reg_clk`` side
       may be taking. A reset while the core's acknowledge is high can also
       pulse the read gate's enable, since the request synchronizer and the
       acknowledge clear by different paths, and reload ``read_data`` before
       the ``reg_clk`` side has taken it; that data is never taken either.
     - ``make reg-reset-race`` (cut read: ``read_data`` races at the
       core's load edge in both clock phases; the enable pulse is left to
       reasoning, since zero-delay simulation cannot make it)

Closing ECO of the register port's layout
-----------------------------------------

A reviewer who had no part in the closing ECO's second pass read the change,
its log and the run record (runs L1 to L5 of ``runs/signoff_1_5.rst``).

.. list-table::
   :header-rows: 1

   * - Finding
     - Case
     - Severity
     - Resolution
     - Covered by
   * - S-1
     - The pass could pick a leaf behind the read clocks' delay cells, and
       had weakened the leaf of the core's read data for a crossing path
       whose constraint ignores clock latency.
     - high
     - Leaves behind a delay cell, and paths between clocks, are left alone.
     - run L6; the pass's log
   * - S-2
     - Setup at 100 MHz (+7 ps) and hold at ff (+0.9 ps) stand on one
       placement draw with almost no margin.
     - high
     - The reads' hold margin at ff rises to 90 ps (sign-off hold +0.081 ns
       on L6). The setup margin stays 7 ps, and no second draw was run; both
       are listed.
     - run L6; the whole runs
   * - S-3
     - The hold room covered data pins and the gate's enable only, not
       enables, removal or scan enables.
     - medium
     - Hold room at every input but the clock and the scan data.
     - run L6
   * - S-4
     - Port registers could be moved.
     - medium
     - Leaves with registers on port paths are left alone.
     - run L6; the clock checks
   * - S-5
     - The hold repair after the pass used another margin than its room check.
     - medium
     - Both use the closing ECO's fast margin.
     - run L6
   * - S-6
     - Trials are judged on the wires extracted before the pass, and a trial
       cell makes the timer estimate its parent net's wires; nothing
       re-checks a moved leaf after the pass's own extraction.
     - medium
     - Not mended; the later passes re-extract and the sign-off judges the
       result. Listed.
     - the whole runs
   * - S-7
     - The pass adds skew on purpose, which the register spread item and the
       specification's clock section did not say.
     - medium
     - Both say so now.
     - ``signoff/pending``; specification, *Clocking*
   * - S-8
     - The netlist reader refused an inserted cell and its net of the same
       name.
     - high
     - The net takes its own name.
     - the whole runs

