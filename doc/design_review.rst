Design review
=============

The plan was reviewed before design work started, by reading it against the
requirements and the kit data. The review worked concrete cases through the
plan and recomputed its budgets. A second review of the plan, after the
decisions on ports, resets and channel behaviour, added cases 14 to 18. Every
fix below is in the specification. Each row names the test or run that covers
the case. The bench runs and model tests named here pass on the RTL of
commit ``8cb1477``, and the synthesis, placement, routing and closure runs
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
     - A restart clears the epoch counter and the accumulators without a
       dump.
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
     - Each channel has a generation number that travels with every queued
       dump. Results are discarded when it has changed, and the fit state is
       initialized again.
     - ``test=reconfigure``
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
       clear.
     - ``test=reset_core``, ``test=reset_host``, ``test=reset_sample``,
       sign-off's clock-domain crossing check
   * - 18
     - Shift IR drop averaged over the four phases hides the drop of the one
       stripe that shifts in each phase.
     - medium
     - Shift IR drop is computed per phase with that phase's activity and the
       worst phase is held to 2%.
     - ``make shift-ir``
