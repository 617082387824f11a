Design review
=============

The plan was reviewed before design work started, by reading it against the
requirements and the kit data. The review worked concrete cases through the
plan and recomputed its budgets. A second review of the plan, after the
decisions on ports, resets and channel behaviour, added cases 14 to 18.
Cases 19 to 30 came from a review of the first full pass before hand-off, and
from the closure runs that followed it. Cases 31 to 46 came from a review of
the plan's section on the six-channel derivative before its layout, which
read only the requirements, the plan and the interface specification, and
case 47 from the derivative's mutants check. Case 48 came from a review of
release 1.1, and cases 49 to 56 from a review of the plan's section on
functional ECO 1 of the derivative before the ECO touched the database,
which again read only the requirements, the plan and the interface. Cases
57 to 62 came from a review of release 1.2's records, and cases 63 to 79
from a review of the plan's section on revision B of the six-channel part
before its first layout, which read only the requirements, the plan and the
interface. Cases 80 to 82 came from a review of release 1.3's records, and
cases 83 to 96 from a review of the plan's section on revision B1 before its
first metal run, which again read only the requirements, the plan and the
interface, case 97 from revision B1's mutants check and case 102 from release
1.5's. Cases 98 to 101
are faults found in the RTL of releases 1.0 to 1.4 against the
specification, the interface and IEEE 1149.1, mended in the four-channel
part's revision B and the six-channel part's revision C. Every fix below is in the
specification or the flow. Each row names the test or run that covers
the case. The bench runs and model tests named here pass on the RTL of
commit ``8cb1477``, those of cases 98 to 101 on release 1.5's patched
copies, and the synthesis, placement, routing and closure runs
have records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Eighteen 16 by 20 multipliers built from about four cells per full
       adder (the kit has no adder cell) come to 21,000 to 26,000 cells,
       more than the whole fit engine's budget. Sharing nine of them over two
       cycles takes 6,640 cycles a fit at W = 256, over the 5,000 limit.
     - high
     - The scan multipliers are 12 by 12, a block-scaled residual times the
       top 12 bits of the reference. The full-precision solve uses one
       sequential multiplier and divider. Budgets are 2,800 cells a channel
       and 12,500 for the fit engine.
     - trial synthesis record, first synthesis record
   * - 2
     - A path at +1 chip with W = 256 scans up to index 1024, the 10-bit
       address wraps to -2 chips, and near the table ends a norm rounded to 0
       wins every comparison and gives a division by zero.
     - high
     - The window is clipped to ``table_lo`` to ``table_hi`` and never wraps.
       Candidates with a norm below ``norm_floor`` are skipped.
     - ``model/test_fit.py``, ``test=multipath``
   * - 3
     - In open sky two noise paths are pulled onto the direct path. Four
       entries apart their amplitudes grow to about 54 times a lone path's
       and pass the direct-path threshold, and equal delays give a zero
       Cholesky pivot.
     - high
     - A candidate within 26 entries (0.1 chip) of another path is skipped.
       A path whose pivot falls below ``pivot_floor``/256 of its diagonal
       is dropped and cannot be the direct path.
     - ``model/test_fit.py`` (equal delays), ``test=multipath`` (one path in
       noise)
   * - 4
     - After a data-bit flip the first pass subtracts the old amplitude of a
       0.5 reflection from the inverted taps and moves the direct path by
       36 entries with an amplitude of -1.97.
     - medium
     - The amplitudes are solved again at the old delays with the stored
       factor before the first pass.
     - ``model/test_fit.py``, ``test=sync_and_flip``
   * - 5
     - ``sample_sync`` in mid-epoch either queues a second fit before the
       first starts or lets an epoch run to 80,960 samples and overflow the
       accumulators.
     - low
     - A restart clears the epoch's sample counter and the accumulators
       without a dump; the epoch count runs on.
     - ``test=sync_and_flip``
   * - 6
     - A host reset in mid-packet clears the FIFO but not the parser, which
       takes the next packet's bytes as the old payload. A core reset cuts
       outbound packets the same way. Framing is lost for good.
     - high
     - A reset that clears a FIFO also resets framing on both sides. Packets
       carry sync, type, length and CRC-8, commit only after the check, and
       bad ones are dropped and counted. Outbound restarts at a packet
       boundary.
     - ``test=reset_host``, ``test=reset_core``, ``test=malformed``
   * - 7
     - A reference reload during tracking leaves entries half old and half
       new. With a table of twice the scale a torn entry scores up to four
       times its value and pulls a delay by up to a chip.
     - medium
     - Loads are refused and counted while any channel is enabled or a fit
       is pending. Each entry is written to all five lanes in one cycle.
     - ``test=refusals``, ``make check-ref-lanes`` (assertion on the five
       lane writes)
   * - 8
     - A 1 us sample reset loses about 50 samples, every code phase slips
       1.25 chips, and the two chips of a receiver fall out of step with
       nothing reported.
     - medium
     - A sticky samples-lost flag, set by a sample reset, a FIFO overflow or
       64 cycles without a sample, goes into every packet of the channel.
     - ``test=reset_sample``, ``test=sample_gap``
   * - 9
     - A BIST start over live traffic raises ``A_BIST_EN`` with ``A_MEN``
       high, against the datasheet, and leaves zeros in every SRAM, so every
       norm is 0 and the outbound FIFO sends zero words as headers.
     - medium
     - A start is accepted only with every channel disabled. The datapath is
       held during the run, the enables are low for a cycle around each
       ``A_BIST_EN`` edge, and the loss of contents is specified.
     - ``test=refusals``, ``test=bist`` (including a run seen to fail on a
       stuck bit)
   * - 10
     - Rotated by 90 degrees, an SRAM's Metal4 supply stripes run parallel to
       the horizontal Metal5 straps and never connect.
     - high
     - No SRAM is rotated. Every one is R0 or mirrored, and the floorplan was
       drawn again around that.
     - ``scripts/check_floorplan.py`` (macro orientation), sign-off's macro
       and grid checks
   * - 11
     - The 1024x32 read leaves about 1.7 ns, not 2, and less with a late SRAM
       clock branch. The SRAM inputs need 0.8 to 0.9 ns of hold at the slow
       corner, about a third of the hold-cell budget.
     - medium
     - The SRAM clock pins arrive 0.2 to 0.3 ns before their registers. The
       SRAM hold cells have their own line in the 8% budget.
     - placed timing record, ``make clock-report`` (SRAM leads),
       ``make hold-area``
   * - 12
     - A west column of macros covered 1,350 of the 1,791 um west edge, so
       every sample signal had to cross a macro.
     - medium
     - No west column. The sample port sits below the middle row, facing the
       sample pads.
     - ``scripts/check_floorplan.py`` (pin sides), floorplan picture
   * - 13
     - The SRAM clocks were planned both as a fifth gate from the root and as
       pins on the register tree.
     - low
     - Each SRAM takes its clock from the nearest group tree through the gate
       in its wrapper.
     - ``make clock-report`` (SRAM pins counted as sinks)
   * - 14
     - Epochs counted from a common ``sample_sync`` do not line up with each
       satellite's code period, so a data bit that flips inside an epoch
       cancels the taps.
     - high
     - A normal epoch ends at the channel's own code rollover.
       ``sample_sync`` restarts only test epochs.
     - ``model/test_channel.py``, ``test=sync_and_flip``
   * - 15
     - A fit still queued for a channel's old satellite finishes after the
       channel is configured for a new one and overwrites its loop state and
       commands.
     - medium
     - A configuration write clears the flags that tie the channel's dumps
       in copy or in the queue, its running fit and its stored state to the
       configuration, and results without the flag are discarded. The 4-bit
       generation that first did this wraps after sixteen writes (row 100).
     - ``test=reconfigure``, ``test=generation_wrap``
   * - 16
     - ``sample_sync`` cleared the samples-lost flag although the code phases
       were still wrong.
     - medium
     - The flag is per channel and is cleared only by that channel's
       configuration or an explicit clear.
     - ``test=reset_sample``, ``test=sample_gap``
   * - 17
     - The asynchronous reset of one domain cleared logic feeding running
       flops of another domain, which could then capture a changing value.
     - high
     - A flop is reset asynchronously only by its own domain's reset. A
       foreign reset arrives through a synchronizer and acts as a synchronous
       clear. The crossing check passes each FIFO bit by bit and does not
       judge how the read side recombines the pointer and the hold (row 101).
     - ``test=reset_core``, ``test=reset_host``, ``test=reset_sample``,
       sign-off's clock-domain crossing check, ``make check-fifo-reset``
   * - 18
     - Shift IR drop averaged over the four phases hides the drop of the one
       stripe that shifts in each phase.
     - medium
     - Shift IR drop is computed per phase with that phase's activity and the
       worst phase is held to 2%.
     - ``make shift-ir``
   * - 19
     - The drop analysis' feed points were written by hand from the placed
       database, so the last whole run read the first layout's points (0.256%
       in the whole run against 0.194% with the final straps).
     - medium
     - ``make signoff`` writes ``signoff/medll.power.toml`` from the final
       layout before the sign-off command.
     - ``make signoff``; the record of the closure runs
   * - 20
     - ``scan_en`` was held by case analysis in every mode, yet it changes
       twice a pattern and drives 8,768 scan-enable pins and the four group-
       gate enables, so no path from it was timed.
     - high
     - The tester protocol (Tarboro-MEDLL ports, packets and registers, Scan
       protocol) changes ``scan_en`` in a cycle without a ``test_clk`` pulse,
       two periods before the next edge, with ``shift_phase`` at 0.
       ``capture`` mode times it with a two-cycle multicycle.
     - sign-off's timing in ``capture`` mode; ``make check-scan-shift``,
       which asserts the spacing and the phase; the four ``bad_scan_en_*``
       inputs of ``make check-bad-inputs``
   * - 21
     - Shift-mode hold and shift IR drop were checked at one corner only.
     - medium
     - Shift hold runs per group at the slow and fast corners, each in a
       session of its own, and the shift drop per phase at the typical and
       slow corners, each against its own supply.
     - ``make shift-hold``, ``make shift-ir``
   * - 22
     - BIST was shown to fail on one memory only, and no run of the top-level
       bench could see a BIST fail.
     - medium
     - A stuck-bit case for each SRAM kind checks the memory and address that
       the TAP reports. A ``[[fault]]`` entry plants a stuck bit in the state
       memory, and the bench's ``bist`` run fails on it.
     - ``make check-bist-netlist``, ``make check-bad-inputs``; sign-off's
       faults check
   * - 23
     - Seven mutants survived the bench.
     - medium
     - Better tests: a packet in shift mode (group gate enable), a dump in
       capture mode with the sample clock stopped (sample bypass select), the
       STATUS answer's timing during a BIST run (settle count), and a near
       tie in the fit scan (correlator product bit). Three remain, each with
       its reason below (rows 24 to 26).
     - sign-off's mutants check, ``test=bist``, ``test=refusals``
   * - 24
     - Mutant: ``A_REN`` of ``u_out_mem`` held high, so a write also loads
       its word into the macro's output.
     - low
     - None, because no pin can see it. A read is issued on an edge with no
       write pending, the wrapper's register holds the word an edge later,
       and ``out_word`` takes it on the next edge, the same edge on which an
       earlier write's word would reach the wrapper. BIST reads use
       ``A_BIST_REN``.
     - equivalent by inspection; stays a survivor of the mutants check
   * - 25
     - Mutant: the scorer's ``delay_1_q`` loads during a clear (a BIST run)
       instead of holding.
     - low
     - None, because no pin can see it. The clear zeroes the keep, last and
       merge bits, which stay low for two edges after it, so the registers
       are reloaded with the same values before anything reads them.
     - equivalent by inspection; stays a survivor of the mutants check
   * - 26
     - Mutant: the dump collar's mismatch tied low, so BIST passes a faulty
       ``u_dump_mem``.
     - medium
     - None in the design. It shows only with a faulty SRAM, which the sign-
       off bench, on the kit's healthy models, cannot have. The netlist BIST
       check's dump case catches it.
     - ``make check-bist-netlist`` (``bist_stuck_dump``); stays a survivor of
       the mutants check
   * - 27
     - Timing figures were quoted without their paths, and 31,615 of 76,630
       endpoints were excepted with no record of by what.
     - medium
     - ``make reports`` writes the worst three setup and hold paths of each
       mode at both corners, the slack by path group, the slew, capacitance
       and fanout checks, and the excepted endpoints by constraint line, and
       an excerpt of them goes to ``runs/``.
     - ``make reports``; the record of the closure runs
   * - 28
     - The plan's unit regions existed only in the plan.
     - low
     - The plan now says what the flow does (one global placement, no
       regions), the floorplan check reports where each unit landed, and
       ``make units-picture`` draws the cells by unit.
     - ``make floorplan-check``, ``make units-picture``
   * - 29
     - The README's picture showed only the top-metal grid, and the channel
       count had measured figures at four channels only.
     - low
     - The routed picture hides TopMetal1, TopMetal2 and the supply wiring
       and labels the SRAMs. Synthesis at four to seven channels (``make
       synth NUM_CHANNELS=N``) is recorded, and four channels stay.
     - ``make routed-picture``; ``runs/first_synthesis.rst``
   * - 30
     - The flow timed its wires unlike sign-off: the cut layers at a tenth of
       the technology LEF's resistance, the slow corner's capacitance without
       sign-off's factor of 1.12, and the ECO's SRAM leads with both corners
       loaded (0.1 ns off the one-corner figure). The clean rebuild then
       missed one slew, one capacitance and the clock skew (0.721 ns).
     - high
     - Every stage takes the LEF's cut resistances, extracted wires are read
       at each corner with sign-off's factors, global-route repair keeps 15%
       in hand, and the ECO stage measures leads and skew with the slow
       corner alone, repairs slew and capacitance on extracted wires, and
       trims the skew.
     - the closure record; sign-off's electrical check; ``make clock-report``
   * - 31
     - The ``host_tx`` region ran up the east edge to the
       ``host_tx_data[7]`` pad, across the east end of the fit band and
       beside the north row, so two regions claimed the same area.
     - high
     - ``host_tx`` now ends below the halo of ``u_state_mem``, under the
       band. The regions script stops on any two regions that overlap
       and on a region that reaches into an SRAM or its halo.
     - the derivative's global placement log; ``runs/derivative.rst``
   * - 32
     - The supply current per pad divided the core current by all eight
       core supply pads, where it enters through four and returns
       through four (6 mA for 12 mA).
     - medium
     - Corrected to 12 to 16 mA a pad at the peak and up to 21 mA at
       1.25 times the peak and 1.08 V, in the plan and the integration
       notes.
     - sign-off's power of the derivative
   * - 33
     - The derivative's drop figures were set against the locked 1.6%
       only, although the plan gives the chip's grid a share of 0.5% of
       the 2%.
     - medium
     - Each drop figure is now set against both, with its margin.
     - sign-off's IR drop; ``make shift-ir CHIP=medll6``
   * - 34
     - A tap kept at an estimated lead of 0.25 ns can read 0.15 ns on
       routed wires, and buffers in front of the SRAM's clock can only
       shorten a lead. The plan said nothing of an SRAM with no suitable
       tap.
     - high
     - The early-branch scheme was built with taps up to 600 um away and
       register buffers as a fallback, and measured: on this tree only
       one SRAM found a useful tap and the skew was 0.763 ns. The
       derivative takes its SRAM clocks from the leaves, with each
       SRAM's read registers on its gate's group, and the leads are
       trimmed both ways on extracted wires as in release 1.0.
     - ``runs/derivative.rst``, SRAM clocks; ``make clock-report
       CHIP=medll6``, which fails on any lead outside 0.2 to 0.3 ns
   * - 35
     - Peak power was scaled by the cell count (57 mW). The workload's
       fit engine is busy 66% of each test epoch at six channels against
       44% at four, and the SRAM reads grow with it, so the peak may be
       up to 74 mW.
     - medium
     - The plan gives 57 to 74 mW and the drop for both. Sign-off
       measures the power at the six-channel peak workload.
     - sign-off's power and IR drop of the derivative
   * - 36
     - The skew claim (the tree's spread plus the lead) ignores the load
       that a join adds to the tapped net, and the larger groups make a
       0.3 ns spread harder to hold.
     - medium
     - The plan states the budget as 0.3 ns of spread and 0.2 to 0.3 ns
       of lead, and the clock report prints each group's latencies, each
       SRAM's lead and the skew.
     - ``make clock-report CHIP=medll6``
   * - 37
     - The shift drop's normalization was not stated. Averaged over the
       whole load, a phase's current would read a quarter of the truth.
     - medium
     - The plan states that each phase's toggles are averaged over that
       phase's own cycles, which is what the activity script does, and
       that the charge of one edge is not analysed.
     - ``make shift-ir CHIP=medll6``
   * - 38
     - Clock insertion was not estimated again for the larger core, and
       a fifth tree level could bring it to 3.4 ns against 3.5 ns.
     - medium
     - The plan gives the derivative's estimate (about 3.1 ns, 3.4 ns
       with a fifth level).
     - ``make clock-report CHIP=medll6``
   * - 39
     - An SRAM's lead is held against its read registers only, and the
       stripes cut through several SRAMs' read registers, so one lead
       was measured against two group trees (``u_ref_mem4``,
       ``u_state_mem`` and three others). The launching registers of the
       address and data lie in other units, and the lead is set at the
       slow corner.
     - high
     - In the derivative the scan stitching puts each SRAM's read
       registers on the group of the SRAM's clock gate, so the gate and
       its registers hang on one tree. The SRAM inputs are timed by
       sign-off in every mode at the slow and fast corners, and hold
       repair runs at both corners in every mode.
     - the derivative's scan stitching log; ``make clock-report
       CHIP=medll6``; sign-off's timing
   * - 40
     - A join to an inverted tap without an inverter would clock the
       SRAM on the falling edge, and a long join loads the tapped net
       and slows the SRAM's clock slew.
     - medium
     - The early-branch option tracks the inversion of every tree net
       and joins an inverted tap through an inverter. A join at a
       group's root slowed the whole group, so the root is left out. The
       derivative does not use the option. The clock report reads each
       SRAM clock pin on the rising edge of the core clock and stops if
       it finds none.
     - ``runs/derivative.rst``; ``make clock-report CHIP=medll6``; sign-
       off's clock slew and timing
   * - 41
     - The plan said every path of release 1.0 exists with the same
       cells, so its margins hold. Several paths grow with the channel
       count, and the +0.98 ns was taken on global-route wires.
     - low
     - The timing paragraph now names the paths that grow and leaves the
       figures to the routed sign-off.
     - sign-off's timing of the derivative
   * - 42
     - The shift phase counter sits in the south strip, about 900 um
       from the four group gates whose enables it drives.
     - low
     - Kept beside the TAP and the test pads, where its inputs enter.
       Its paths to the gate enables are timed in shift mode against the
       20 ns ``test_clk`` at both corners, with clock-gating checks.
     - sign-off's timing in shift mode; ``make shift-hold CHIP=medll6``
   * - 43
     - Shift hold in the larger groups, and a chain that crosses from
       one group into the next, which would lose a bit each step.
     - medium
     - Every chain stays inside its group apart from the sample and host
       flops, which shift on their group's phase, and the plan says so.
       Shift hold is measured per group at both corners.
     - ``make shift-hold CHIP=medll6``; ``make check-scan-shift`` on the
       routed netlist
   * - 44
     - The bench figures missed the ring's hold-off when six channels
       dump at once, called the measured 4,389 cycles a bound, and said
       the shortest epoch is 16,384 samples, which holds for test epochs
       only.
     - low
     - The plan adds the hold-off (about 4,434 cycles a fit, 26,457 for
       six), calls 4,389 measured, and states when no fit is missed.
     - the derivative's bench run ``test=workload``
   * - 45
     - The plan said the core grows by 95 um both ways and used one
       margin for all four sides of the pad ring.
     - low
     - The plan gives the four margins of the frozen pad ring and the
       starting utilization of 52.7% that the 2,700 um die allows.
     - the derivative's floorplan log
   * - 46
     - The interface gave the ``RAW_TAPS`` threshold at six channels
       (438) as if for release 1.0, and the scan-enable pin count at
       four channels only. The sample port's strip does not reach the
       ``sample_sync`` and ``sample_rst_n`` pads.
     - low
     - The interface gives both parts' figures. The plan explains that
       those two pads lie beside ``u_dump_mem`` and feed synchronizers.
     - reading of the interface specification
   * - 47
     - At six channels the mutants check draws another set. Mutant 94
       (the collar of ``u_ref_mem3`` sets ``sram_bist_men`` without
       ``bist_enable``) survives. ``men`` is set only on
       ``element_start``, which the BIST controller sends only while the
       collars' ``bist_enable`` is high, and the controller lowers
       ``bist_enable`` only once every enabled collar reports done with
       ``men`` low, so in every reachable state ``men`` is already low
       whenever ``bist_enable`` is. The mutant differs only in a state
       loaded by scan. Mutant 100 (channel 5's ``load_quarters`` never
       loaded) survived the first run.
     - low
     - None for 94, which is equivalent in every reachable state. The
       multipath run now starts channels 4 and up a quarter chip or more
       off the signal and checks their taps and fits against the model,
       which kills 100. The other survivors of the six-channel draw are
       those of rows 24 to 26.
     - sign-off's mutants check of ``medll6``: 29 of 30 and 17 of 20
   * - 48
     - Both parts capture the same IDCODE, 0x14D11001, although their scan
       chains (1,096 against 1,386 and 1,387 flops), pattern loads (4,384
       against 5,548 ``test_clk`` cycles), dies and pad positions differ. A
       test program or a board's JTAG chain cannot tell which part it
       holds, and a host can tell only by configuring channel 4 or 5 and
       reading the malformed count.
     - medium
     - Functional ECO 1 of the derivative (release 1.2): IDCODE 0x14D16001
       with the part number 0x4D16, and the channel count in ``STATUS``
       byte 9. Release 1.0 keeps its IDCODE and sends 0 there.
     - the ECO's bench (IDCODE in the BIST run, byte 9 in every
       ``STATUS``), its two netlist faults, and the whole sign-off of
       ``medll6_eco1``
   * - 49
     - The goal on ``nets_rerouted`` followed the 35 nets whose pins change,
       but the router may move a neighbour's wire to clear a spacing, so the
       goal could fail, and a moved clock wire might seem to break the
       frozen clock tree.
     - medium
     - The goal allows a bounded number of neighbours (55 in all, from
       trials on a copy of the database that moved 5 and 7). The frozen clock tree
       compares cells, places and sinks, which a moved wire keeps.
     - ``frozen`` and ``goals`` of the ECO's whole sign-off
   * - 50
     - Taking the fill out and placing it again changes fill cells around
       the new cells, which could count as removed and added cells and as
       changed placement.
     - medium
     - Measured before the run: on a trial of the ECO stage, sign-off's
       ``frozen`` passed with ``placement`` kept and counted 12 cells added
       and none removed or moved, so fill cells are not counted. The plan
       says so.
     - ``frozen`` and ``goals`` of the ECO's whole sign-off
   * - 51
     - The term's net was given as about 250 um, the straight-line distance.
       Routed, it is longer, and the host reset level and ``datapath_hold``
       gain branches of 210 to 360 um. The plan checked drive only on new
       nets and gave slack only for the changed registers, while the new
       loads on ``kind`` and ``byte_index`` also slow the other
       ``stage_byte`` bits.
     - low
     - The plan gives Manhattan lengths and the drive limit. The ECO stage
       checks slew, capacitance and fanout on every net whose pins changed,
       which found three register outputs at the 8-load limit (now each
       through a buffer), and reports all eight ``stage_byte`` bits before
       and after.
     - the ECO stage's report; sign-off's ``electrical`` and ``slack``
   * - 52
     - The plan said shift mode does not change, but the outputs of
       ``kind``, ``byte_index`` and the other scanned sources also feed
       scan inputs, so their new branches change shift paths.
     - low
     - The ECO stage times all three modes at both corners, and the plan
       drops the claim.
     - ``make shift-hold CHIP=medll6_eco1``; sign-off's ``slack`` in shift
       mode
   * - 53
     - The plan did not say which limits the ECO's configuration holds,
       which own checks run on the ECO's layout, or how its views are
       built.
     - low
     - The configuration includes the derivative's locked limits. The plan
       lists the own checks and the views and reports targets.
     - ``make signoff CHIP=medll6_eco1``; sign-off's ``lock`` and
       ``rebuilt``
   * - 54
     - The interface defined 0 in byte 9 as the four-channel part, but
       release 1.1's six-channel layout also sends 0, so a host would take
       such a part for four channels.
     - low
     - The interface says that 0 comes from both, and gives the probe that
       tells them apart (a ``CHANNEL_CONFIG`` for channel 4 with the enable
       clear, and the malformed count).
     - reading of the interface specification
   * - 55
     - The interface said the parts differ only in the IDCODE's part
       number, but they also differ in byte 9, accepted channels, chain
       lengths and die.
     - low
     - The interface says that the two IDCODEs differ only in the part
       number.
     - reading of the interface specification
   * - 56
     - The correction rests on encodings that neither document gave: the
       TAP state code of Capture-DR, the code of ``kind`` for ``STATUS``,
       which byte ``byte_index`` selects, and the stored polarity of the
       flops whose outputs are decoded.
     - low
     - The plan states them. Sign-off's equiv and rtl checks prove the
       corrected netlist against the patched synthesis and the patched RTL.
     - sign-off's ``equiv`` and ``rtl`` of ``medll6_eco1``
   * - 57
     - Sign-off passes releases 1.1 and 1.2 at +0.028 ns of setup and +0.021
       ns of func hold with the platform's copy of the standard-cell Liberty,
       and the kit's current copy, which the flow reads, puts the same chip
       at -0.268 ns of setup on sign-off's parasitics.
     - high
     - Revision B (release 1.3) is laid out again with goals of +0.20 ns
       setup and +0.040 ns hold in sign-off's configuration, and the hand-off
       reports time it with both Liberty copies.
     - sign-off ``goals`` of ``medll6b``; ``make reports CHIP=medll6b
       REPORT_LIBERTY=kit``
   * - 58
     - The flow's wire model priced Metal1 at 1e-10 pF/um, so repairs worked
       on wires too light (``u_sequencer.delay_q[9]``: 814 um of Metal1, 81
       fF estimated, 209 fF extracted).
     - high
     - Every routing layer's capacitance and resistance is fitted to sign-
       off's extraction of a routed database that make builds
       (``scripts/wire_fit.py``, ``flow/wire_model.tcl``), and revision B's
       stages read it.
     - ``runs/wire_fit.txt``; the stage table of ``runs/medll6b.rst``
   * - 59
     - The fit engine's 30,063 cells lay in a band about 1,900 um wide under
       the reference SRAMs, and its worst paths crossed it from the sequencer
       into the multiplier.
     - medium
     - Revision B places the fit engine in a block 1,150 um wide and 640 um
       tall, with the middle row of SRAMs 260 um lower.
     - ``doc/images/medll6b_placed_units.png``; the worst paths in
       ``runs/medll6b.rst``
   * - 60
     - No release has spare cells, so no later change can be metal-only.
     - medium
     - Revision B has clusters of spare gates and a scan flop on a grid of
       193.7 um, created after scan stitching, inputs tied, dont_touch and
       FIRM.
     - ``make spare-list CHIP=medll6b``; sign-off's ``equiv`` and
       ``structure``
   * - 61
     - The ECO stage's two-corner session read -0.263 ns of func hold at
       ``u_ref_mem4``'s data input 26 where sign-off read +0.021 ns.
     - medium
     - ``read_spef -corner`` gave the SPEF to the scene named after the
       corner alone, which is capture mode's, so func and shift kept no
       wires. ``flow/session.tcl`` reads it into every scene of the corner,
       for revision B's stages.
     - ``make session-check CHIP=medll6b``
   * - 62
     - ``tests/faults/swap_cell.py`` was committed but unused once the ECO's
       faults moved to ``move_pin.py``.
     - low
     - It was removed in commit ``830ef98``, with the move.
     - the repository
   * - 63
     - Revision B's IDCODE differs from release 1.2's only in the version
       field, which many test programs mask, and the interface still said the
       IDCODEs differ only in the part number.
     - high
     - The interface lists all three IDCODEs with their chains and says that
       a tester must compare all 32 bits before it loads patterns, and the
       integration notes say the same.
     - reading of the interface specification and the integration notes
   * - 64
     - No test shows that the version field is really set: a lost patch gives
       release 1.2's IDCODE.
     - low
     - A fault removes the version from the patched package, and the bench's
       BIST run must fail on the IDCODE.
     - sign-off ``faults`` of ``medll6b``
   * - 65
     - Equivalence against a whole synthesis of the patched copy left 42
       accumulator bits undecided for the ECO.
     - medium
     - That came from proving a netlist of one synthesis against another.
       Revision B's routed netlist descends from its own whole synthesis, as
       release 1.1's did, and a placed trial went through ``equiv`` first.
     - sign-off ``equiv`` and ``rtl`` of ``medll6b``
   * - 66
     - The wire model's acceptance compared a flow figure with the kit's
       Liberty against sign-off's with the platform's copy, whose gap alone
       exceeds 0.10 ns, and one endpoint says little.
     - high
     - The global-route figure is also taken with sign-off's Liberty, net
       capacitances over 200 um are compared with the extraction, and the fit
       is checked on release 1.0's layout, which it did not see.
     - ``runs/wire_fit.txt``; the stage table of ``runs/medll6b.rst``
   * - 67
     - A non-negative fit can put Metal1 on its bound with few long Metal1
       nets, and 'enough wire' was undefined.
     - medium
     - A layer needs 200 nets and 2,000 um, every value stays within 0.3 to 3
       times the technology's, and the fit stops otherwise, which a bad input
       shows.
     - ``scripts/wire_fit.py`` on its bad input
   * - 68
     - Corner factors, clock nets and vias could bias the fit.
     - low
     - The fit reads sign-off's nominal SPEF and takes sign-off's factors
       (capacitance 1.12 and 0.88, resistance 1), leaves clock and non-
       default-rule nets out and takes each via's resistance off before
       fitting.
     - ``runs/wire_fit.txt``
   * - 69
     - The session's disagreement could partly be the Liberty, not the
       session.
     - medium
     - It was diagnosed with sign-off's Liberty on the rebuilt release 1.1
       layout: every mode and corner then agrees within 2 ps on the worst
       path and 18 ps on the top 100 endpoints.
     - ``make session-check``; ``runs/medll6b.rst``
   * - 70
     - +0.20 ns of setup with the platform's Liberty is about -0.05 ns with
       the kit's, so the two bars disagree.
     - medium
     - The kit's row is the binding one: the flow repairs with the kit's
       Liberty toward its own margin, and a margin goal missed after three
       attempts goes on the pending list.
     - ``make reports CHIP=medll6b REPORT_LIBERTY=kit``; sign-off ``goals``
   * - 71
     - The fit engine's block fills the band between the halos, where the
       SRAM read registers must sit at the pin edges.
     - medium
     - The regions only bind their own cells, so the read registers and
       collars are placed at the pins inside the block's area, as the placed
       picture shows, and the SRAM clock leads are measured again.
     - ``make floorplan-check``, ``make clock-report`` of ``medll6b``
   * - 72
     - The BIST collars are left free and were far from their SRAMs in
       release 1.0.
     - low
     - The floorplan check reports every collar's distance to its SRAM's pin
       edge.
     - ``make floorplan-check CHIP=medll6b``
   * - 73
     - The block's flops fall mostly into the two middle stripes of the scan
       groups.
     - medium
     - The stitching stage sets the stripe edges by flop count (961, 1,530
       and 1,905 um), so the groups stay balanced, and shift IR, shift hold
       and skew are measured again.
     - ``make shift-ir``, ``make shift-hold``, ``make clock-report`` of
       ``medll6b``
   * - 74
     - The packet builder in the band's east end is far from ``u_dump_mem``,
       whose ring it reads.
     - medium
     - The ring read is a register-to-register path at 100 MHz. Its slack is
       part of sign-off's setup, and the record names the builder's worst
       paths.
     - sign-off ``slack`` of ``medll6b``
   * - 75
     - The host transmitter's strip ends at the middle row's halo and shrinks
       with the row's move.
     - low
     - It holds 747 cells in 40,727 um2. The host ports keep their budgets in
       sign-off's timing.
     - sign-off ``slack``
   * - 76
     - The spare flop's clock, tie polarity and the meaning of 1% were not
       given, and a later change that uses a spare flop changes the chains.
     - low
     - Every spare input is tied low, the flop's clock and reset too (held in
       reset, no tree sink), 1% counts cells, ties and tie nets are
       dont_touch, and a change that puts a spare flop on a chain needs a new
       IDCODE version.
     - the spare list; sign-off ``structure``, ``constrained`` and ``equiv``
   * - 77
     - No overflow limit for the shorter south half, and the clock root's
       place moves.
     - low
     - Global routing stops on any overflow, and the clock root goes to the
       clock sinks' centre of mass as before.
     - the route stage's log
   * - 78
     - The split of the 0.55 ns skew goal was not given, and the clock report
       failed only at 0.6 ns.
     - low
     - ``make clock-report CHIP=medll6b`` holds skew to 0.55 ns and every
       SRAM lead to 0.2 to 0.3 ns.
     - ``make clock-report CHIP=medll6b``
   * - 79
     - Missing risks: func IR drop of the denser block, antennas on long
       buses, the views, and keeping releases 1.0 to 1.2 buildable.
     - low
     - Sign-off's ``ir``, ``antenna`` and ``rebuilt`` run on revision B. The
       shared stage scripts keep the released parts' behaviour unless a
       revision B setting is given, and releases 1.0 to 1.2 are rebuilt by
       make to their checksums.
     - sign-off of ``medll6b``; the rebuilds in ``runs/medll6b.rst``
   * - 80
     - Revision B's clock slew at registers rose from 66.6 ps to 112.8 ps
       (typical, limit 150 ps) at ``u_state_mem``'s read register. One
       ``sg13g2_buf_4`` lead buffer (net ``sram_lead20093``) drives 8 of its
       registers in two groups 300 um apart, over 495 um of wire (266 um of
       it on Metal1, 98.6 fF), and the lead step's guard let 188.5 ps at the
       slow corner pass. The read registers stand a mean of 225 um from
       their data pins, against 78 um in release 1.1.
     - low
     - Not changeable in a metal-only revision. A next layout places the
       read registers at their SRAM's data-pin edge, buffers a leaf's pins
       in groups at most 100 um wide, and holds the lead step to 0.15 ns of
       slew at the slow corner. A larger buffer alone shortens the SRAM's
       lead by about 22 ps.
     - sign-off ``clocks`` (slew) and ``make clock-report`` on revision B1;
       the trace in ``runs/medll6b1.rst``
   * - 81
     - Revision B's wire length grew 7.6% over release 1.1 (4.884 m to
       5.256 m) and was not traced.
     - low
     - Traced by class and unit on both routed DEFs: the SRAM wrappers' nets
       grew 158 mm (the far read registers of case 80) and the channels'
       123 mm in the shorter south half, the fit engine's block saved 68 mm
       and the spares' tie nets add 4.9 mm. The fix of case 80 is the
       remedy.
     - ``scripts/wire_by_class.py`` on both routed DEFs and on its bad
       input, table in ``runs/medll6b1.rst``
   * - 82
     - The flow's fast scenes price wires with the slow corner's
       capacitance, so its hold repairs before extraction see too much
       delay. At the route stage's last repair ``u_out_mem``'s data input 18
       read +0.175 ns, +0.084 ns with the fast corner's wires and +0.050 ns
       at sign-off. 57 of 643 SRAM data and BIST endpoints fell under the
       0.1 ns margin unseen, and all 433 hold cells into those pins were
       sized on the wrong wires.
     - medium
     - For a next layout: the wire model gives its values at a corner's
       factor without ``-corner``, and every hold repair on estimates runs
       under the fast values, with the slow ones restored after it.
       Per-scene values by ``set_layer_rc -corner`` move both corners'
       estimates in the layout tool and are not used. Revision B1 changes no
       hold cell.
     - the comparison in ``runs/medll6b1.rst``; sign-off ``slack`` on
       revision B1
   * - 83
     - After a revision B1 run every SRAM holds 0xAAAAAAAA. A host that skips
       the reload gets a table whose every norm is 0xAAAA, above any sensible
       floor, so fits pick a wrong path, where revision B's zeros gave none.
     - medium
     - The run keeps its order (solid, then checkerboard), as revision B1
       specifies. The interface states the content and its effect, and the
       reload after every run stays a rule for the host.
     - interface specification, "BIST register"; no bench run checks a host
       that skips the reload (open)
   * - 84
     - A core reset in the checkerboard pass was not worked through, and the
       interface said that a core reset keeps the table.
     - medium
     - The background, element and state registers and the collars clear,
       the status reads 0, and the next run starts with the solid pass. The
       interface asks for a reload after a reset that stopped a run. The
       bench's core reset in mid-run now comes 120 us in, in the
       checkerboard pass, and the bridged runs that follow it must start
       from the solid pass.
     - the bench's ``+test=bist +bridge_run=4`` run
   * - 85
     - A tester that waits 150 us, or reads only the fail bit, passes a part
       in the middle of its checkerboard pass.
     - medium
     - The interface gives the run length and a fixed wait for each part
       (250 us for revision B1) and says that a result is valid only with
       busy 0 and done 1, a pass reading exactly 0x00000002.
     - the bench's BIST test and ``bist_tb`` compare the whole status word
   * - 86
     - The allowance on ``nets_rerouted`` had no basis, and what it counts
       was not said.
     - medium
     - The allowance is set from the routing stage's own count of changed
       nets and the neighbours the router moved, as the record gives them.
     - sign-off ``frozen`` (``nets_rerouted``); the record's routing table
   * - 87
     - Hold from ``background`` into the BIST data pins skips the hold
       cells, and the SRAM's clock may come later than the controller's.
     - medium
     - Timed by sign-off at the fast corner like every path; the record
       lists the worst hold paths of the new nets.
     - sign-off ``slack`` (hold, fast corner); ``runs/medll6b1.rst``
   * - 88
     - The pattern load figure counted one cycle for one more flop.
     - low
     - A chain shifts on one ``test_clk`` edge in four, so the load grows by
       four cycles, to 5,552 if the longest chain takes the flop.
     - ``make check-scan-shift`` (chain lengths)
   * - 89
     - The run length was given as about 20,500 cycles.
     - low
     - 20,540 core cycles (205.4 us), measured on the RTL and given once in
       the interface.
     - the bench's ``BIST_ANSWER_NS`` (205,900 ns) and ``bist_tb``'s
       ``RUN_CYCLES``
   * - 90
     - The odd data bits were said to pass "one gate".
     - low
     - They pass an inverter, a MUX2 and a buffer. The SRAM samples its data
       pins at its clock edges only and the values change between
       elements, so with setup and hold met a glitch does no harm.
     - sign-off ``slack`` at both corners
   * - 91
     - Whether a compare of the solid pass can still be in flight when
       ``background`` changes was not said.
     - low
     - A collar is done only when its last read is compared, so
       ``background`` changes after every compare of the solid pass.
     - the bench's BIST test (both passes pass), its bridged runs
   * - 92
     - The status does not say which pass failed, and "first in time"
       between memories is not fully defined.
     - low
     - A limitation, stated in the interface: a bridge and a stuck bit at
       the same word read the same status.
     - interface specification, "BIST register"
   * - 93
     - Only neighbouring bits of opposite parity are sensitized, and the
       bench bridges bits 16 and 17 alone.
     - low
     - The checkerboard sets every even-odd pair apart, which is what it is
       for. The bench plants wired-ANDs and the netlist check wired-ORs, in
       one memory of each kind; other bit pairs are not simulated (open).
     - the bench's bridged runs; ``make check-bist-netlist``
   * - 94
     - That the compare's nodes split into exactly half the bits in every
       collar was not shown.
     - low
     - The patch script stops when no split exists. Every collar found one,
       with nodes of 4, 8 or 12 bits, and the patch is simulated against the
       patched RTL's synthesis before it is written.
     - ``make CHIP=medll6b1 eco-patch``; sign-off ``equiv`` and ``rtl``
   * - 95
     - The equivalence set-up for revision B1 was not stated.
     - low
     - Sign-off's ``equiv`` compares the routed netlist with revision B's
       synthesized netlist carrying the same patch, worked out again on it
       by the same script and named after the spares, and ``rtl`` compares
       it with the patched RTL.
     - sign-off ``equiv`` and ``rtl``
   * - 96
     - Views, hand-off reports, review rows and the locked limits of
       revision B1 were not listed.
     - low
     - ``signoff/medll6b1.toml`` includes the locked limits, ``make views``
       and ``make reports`` run for ``medll6b1``, and these rows are the
       review.
     - sign-off ``rebuilt``; ``make reports CHIP=medll6b1``
   * - 97
     - Revision B1's mutants check draws its own set. Mutant 14 (the
       controller's ``settle_count`` starts a run at 1, not 0, so the run is
       one core cycle shorter) survived the first whole run: the STATUS
       answer after a run leaves on every other core edge, so the bench's
       exact answer time did not move. Mutants 29, 93 and 98 are those of
       rows 24, 47 and 25.
     - medium
     - The bench's run through a TAP reset now starts with the TAP edges
       10 ns (one core cycle) later against the core and host clocks, asks
       for STATUS during the run and holds the answer to the time measured
       on the RTL (205,910 ns against 205,900 ns for the first run). The
       mutant answers at 205,890 ns there and fails.
     - sign-off's mutants check of ``medll6b1``; the bench's BIST test
   * - 98
     - The TAP holds a BIST start until it sees the acknowledge on ``tck``.
       With ``tck`` stopped in Run-Test/Idle after the start, every core
       reset cleared the controller's acknowledge and request synchronizer,
       so the standing request looked new and a whole run started after the
       reset: the ``STATUS`` came 202 us late with byte 7 bit 1 set, a
       ``REF_LOAD`` was refused and the table held March data.
     - high
     - The request synchronizer and the acknowledge reset high, so a request
       still standing after a core reset counts as taken. Once ``tck`` runs,
       the TAP drops it and the pair is idle. A start shifted in during a
       reset is dropped, and the status reads 0.
     - ``test=bist_reset``; sign-off fault ``bist_restart``
   * - 99
     - An epoch that ends while the dump writer copies the channel's previous
       dump reloaded the dump registers under the copy: the slot held the old
       epoch's first taps and the new one's last, the event carried the new
       epoch, and an acknowledge in the last cycle cleared the new dump.
       Code word 408,635,646 makes a one-sample epoch after one ended by the
       43,008-sample limit.
     - high
     - The channel's epoch end restarts the copy from tap 0 in the same slot,
       so the slot holds the new epoch whole and one overrun is counted.
     - ``test=torn_dump``; sign-off fault ``torn_dump``
   * - 100
     - Whether a queued or running fit and a stored state belonged to the
       channel's configuration was decided by the 4-bit generation, which is
       equal again after sixteen writes: the first fit of the new
       configuration continued the old state, and an old fit wrote its
       commands to the new configuration.
     - medium
     - Flags that a configuration write clears (row 15); the generation only
       labels packets.
     - ``test=generation_wrap``; sign-off fault ``generation_wrap``
   * - 101
     - A FIFO side cleared its Gray pointer asynchronously in the instant it
       raised its hold. With the pointer bits caught one read edge before the
       hold, the read side saw a non-empty FIFO and popped an old word (word
       26 after word 33 at the sample port's sizes).
     - high
     - No pointer moves at one side's reset. The read side, while closed,
       takes the write pointer as its own; both pointers reset only while
       both sides are in reset, which gives them a known value after
       power-up (release 1.6's form, row 103).
     - ``make check-fifo-reset`` (the FIFO alone with its handshake
       synchronizers skewed by 0.1 ns; the frozen FIFO must fail) and the
       four-state check on the synthesized and the routed netlist
   * - 102
     - Release 1.5's mutants checks draw new sets. Mutant 10 of both parts
       (the sample FIFO's ``u_rd_echo_sync`` output stuck at 1) survives:
       the echo only holds back the read side's own pointer restart during
       its own reset, so without it the write side may see the read pointer
       restart before the hold and accept a word into a full FIFO whose
       words the read side's reset drops; the read side's hold still waits
       for the write side's report, so no old word passes. Mutant 97 of
       ``medll6c`` (channel 4's ``load_chips`` never reset) survives: the
       register differs only in its power-up value until the channel's next
       configuration loads it, and a disabled channel uses neither it nor
       the Gold generator that it steps.
     - low
     - None, because no pin can see either in a reachable state: the bench
       and the FIFO bench start from known values and a dropped word is
       never read. The other survivors are those of rows 24, 25 and 26
       (mutants 29, 97 and 90 of ``medllb``; 29 and 98 of ``medll6c``).
       Release 1.6's FIFO has no echo, and its runs draw again: ``medllb``'s
       release run (``--release``) leaves mutants 28, 97 and 90 (rows 24,
       25 and 26) and 103, the sequencer's clear of ``segment_q`` at the
       end of ``SUBSTITUTE`` never taken; ``medll6c``'s whole run leaves 28
       and 98 (rows 24 and 25), and proves its mutant 105, the same change,
       equivalent. ``segment_q`` is already zero there: ``RHS`` clears it
       on every way into ``FACTOR`` and ``SUBSTITUTE``, and neither assigns
       it.
     - equivalent at the pins by inspection; stay survivors of the mutants
       check of ``signoff/medllb.toml`` and ``signoff/medll6c.toml``
   * - 103
     - Release 1.5's FIFO mend began its reset handshake only when the side
       in reset left it, and then took two round trips (echo, restart,
       report back), so ``host_rx_ready`` rose up to ten ``host_clk`` edges
       after a reset's release, past the eight cycles that the interface
       gave up to release 1.4.
     - high
     - The read side takes the write pointer while it is closed; the write
       side's synchronizers run through its reset, so its hold falls on the
       first edge after the release; after a read-side reset the write side
       reports once it has seen the read side's hold for three edges; both
       pointers reset only while both sides are in reset. Worst 6 edges.
     - ``make check-ready-time`` with the bound of eight, which release
       1.5's FIFO (``tests/faults/async_fifo_two_round_trips.patch``) must
       fail; ``make check-fifo-reset``; the four-state check
