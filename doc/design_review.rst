Design review
=============

The plan was read against the requirements by readers who had no part in it,
in two rounds. They worked concrete cases through the plan, recomputed its
budgets and reported faults that they could show, each with a failing case.
The plan was then fixed. The table keeps each finding, the fix and the bench
run or flow run that covers it. Run names are those of the testbenches
(``lane:`` for the lane bench, ``top:`` for the top bench) and of the flow
stages in ``runs/``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An update or clear read at edge E and another read of the same word
       at E+3, on the write edge, found the first operation in no
       forwarding register. A count was lost or a cleared bin counted
       again.
     - serious
     - Operations read one, two or three cycles later take the word from
       the increment register or the first or second history register.
       The SRAM model returns unknown data on a same-edge read of a
       written word.
     - lane: ``test=hazard`` (distances 1 to 5 at every counter position,
       against the model; seeds 2 to 4 with the same-edge read unknown,
       seed 11 with it returning old data)
   * - R2
     - Valid/ready through pin registers on both sides of the lane boundary
       made the top send commands that a busy lane dropped or took twice.
       A readout never reached 512 pixels.
     - serious
     - Fit and sum channels use credits (4 fit, 2 sum entries).
     - top: 512 results a frame in every run; lane: credit assertions with
       back-to-back commands in every run
   * - R3
     - A frame end during a readout started a second readout over the
       first.
     - serious
     - A frame end is taken only with no readout and a free buffer.
       Waiting frame ends merge and are counted. The timer restarts at
       the frame end taken.
     - top: ``test=saturation`` (command during a readout, timer at its minimum period with no free buffer)
   * - R4
     - A register write to a calibration RAM in the cycle of a fit-window or
       dark-rate read was lost or corrupted the read.
     - serious
     - Register access to the calibration store waits while a readout runs.
     - top: ``test=saturation`` (window and dark-rate writes during readouts)
   * - R5
     - A flux-map word holds two pixels and the SRAM has no write mask, so
       writing one pixel overwrote its partner.
     - serious
     - The even pixel waits in a register of its lane. One write a word.
     - top: every streamed word against the scoreboard; ``test=saturation``
       floods one bank of lane 5 so lanes finish out of order
   * - R6
     - The buffers swapped while the stream was mid-frame and one frame
       mixed two.
     - serious
     - Swap only when the readout is done and the previous frame's last
       beat is sent.
     - top: ``test=saturation`` (flux_ready low across two frame ends)
   * - R7
     - ICGx1 clock gates broke the 60 ps clock-pin slew and pushed the
       insertion delay to about 613 ps.
     - serious
     - Gates sized to their load (ICGx4 per register-file row, two per FIFO
       entry, a buffered subtree under the accumulator gate).
     - lane clock-tree run (not yet run)
   * - R8
     - An IR split of 1.0% lane and 2.0% top failed at the top.
     - serious
     - Split 0.5% and 2.5%, bonding points as 16 um pads on a 50 um grid,
       banks staggered.
     - signoff ir at both levels (not yet run)
   * - R9
     - Row clock gates blocked the synchronous reset of the register file,
       so a pixel's first interval after a reset used a stale time.
     - minor
     - A 64-bit valid vector outside the gates, cleared by reset.
     - lane: ``test=reset_core`` (first event of each pixel after a core reset)
   * - R10
     - A core reset during a register read cleared the read data after the
       acknowledge or gave a short acknowledge.
     - minor
     - The acknowledge state is kept in reg_clk (see S4).
     - top: ``test=register_reset``
   * - R11
     - 512 x 128 cycles left nothing for pipeline fill, and D and N
       overflowed 64 bits.
     - minor
     - Readout bound 66,000 cycles, at most 127 cycles a pixel, D and N at
       84 bits.
     - top: readout length asserted in every run (43,794 cycles in
       ``test=workload``); pixels with products beyond 64 bits in
       ``test=saturation``
   * - R12
     - The saturation run had no clock, so its figure tracked the input.
     - minor
     - Saturation run at evt_clk 1.25 GHz with every slot valid.
     - top: ``test=saturation``
   * - R13
     - lost_events crossed as a plain bus read wrong counts.
     - minor
     - Counted in evt_clk, crossed as a held snapshot by request and
       acknowledge.
     - lane: ``test=overflow``; signoff crossings (not yet run)
   * - R14
     - A 60 ps early SRAM clock set at SS shrank to 34 ps at FF and broke
       the SRAM's hold.
     - minor
     - Offsets of about 100 ps at SS against the launching registers,
       checked at FF.
     - lane clock-tree and route runs (not yet run)
   * - R15
     - Four top SRAMs in one row left two facing away from their logic.
     - minor
     - Calibration RAMs on each side of the arithmetic, flux maps on each
       side of the stream, each mirrored to face its logic.
     - top placement and the floorplan check

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Per-counter forwarding took three counters of a word from the SRAM
       output when the read met a masked write on the same edge.
     - serious
     - Forwarding carries the whole merged word. A read that matches an
       operation in flight takes all four counters from the newest match.
     - lane: ``test=hazard`` with the whole word unknown on a same-edge
       read
   * - S2
     - Nothing cleared the banks after power-up or a core reset, so the
       first frame fitted arbitrary counts.
     - serious
     - After each core reset the frame scan clears all 128 words of every
       bank. Fit commands wait until it ends.
     - lane: ``test=reset_core`` and ``test=reset_both``, with the bank model starting from random data and from all ones
   * - S3
     - An event reset alone could let a pointer resolve apart from its
       reset, so the core popped a stale entry.
     - serious
     - Reset copies in the other domain go through synchronizers. The FIFO
       flush is a handshake, and the write pointer is cleared only after
       the read side acknowledges.
     - lane: ``test=reset_evt`` (event reset alone with the FIFO empty
       and its pointers at 1, 5, 9 and 13)
   * - S4
     - A core reset withdrew an acknowledge while reg_req was still high,
       and the request was executed twice.
     - serious
     - The acknowledge state is kept in reg_clk. An unacknowledged request
       is withdrawn and forwarded again after the reset, and the core
       takes a request only after seeing it low once.
     - top: ``test=register_reset``
   * - S5
     - The flux port budget named no reference edge.
     - minor
     - The budget counts from the mean clock arrival at the flux port
       registers, as the SDC states. The ISP clock must carry the same
       latency, given in the interface specification for each corner.
     - signoff timing (ports); the latency figures wait for the routed
       tree
