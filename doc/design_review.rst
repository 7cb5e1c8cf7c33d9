Design review
=============

The plan was read against the requirements by readers who had no part in it,
in two rounds, its clock plan again in a third after the top's clock
trials changed it, and the rebuilt top clock plan and the registered readout
entry in a fourth. They worked concrete cases through the plan, recomputed its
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

Third round: the changed clock plan
-----------------------------------

The third round read the clock plan after it took SLVT buffers for the
lanes' tree, delay chains for the top's own registers and the register
port's, and cloned slot gates.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The cloned slot gates, each a sink of the tree, put their 3,094
       registers one gate delay (40 ps at SS) after the ungated registers,
       outside any schedule. A top register at the early end of the spread
       launching into a slot register at its late end sees more than 100 ps
       of skew, and the slot registers reach the 600 ps insertion limit.
     - serious
     - The copies hang on a tree of their own, which is hung on the point
       of the top's delay chain that lands the gated registers' median on
       the ungated registers' (within 6 ps at SS on placement wires in run
       20). The own checks count the gated registers.
     - own checks ``clock_skew`` and ``insertion_delay`` (run 20: both fail, at 237.9 ps and 689.7
       ps, on ungated registers of the slope unit and an SRAM clock; the
       slot registers are not the latest)
   * - C2
     - The plan sizes clock gates for 60 ps of clock-pin slew at typical,
       but the requirements ask for the tree to meet the limit at the slow
       corner, where a gate at the typical edge is over it.
     - serious
     - Open. The sign-off check reads the slew at TT, and the lane already
       misses it there (99.7 ps, run 17). Splitting the FIFO entry gates
       and moving each gate to its registers brought the estimate at TT
       from 83.9 to 62.7 ps and at SS from 99.9 to 66.8 ps in a trial
       outside the flow; it is not in the flow yet.
     - sign-off ``clocks`` (pending) and the own check ``clock_slew``
   * - C3
     - The top's delay chain is nearly all cell delay and shrinks to about
       55% at FF, while the lanes' path to their registers holds repeated
       wire, which shrinks less. The top's registers then come about 50 ps
       early at FF, and every short path from a top register into a lane
       needs hold buffers.
     - moderate
     - Open. Hold repair covers it with buffers. Building the top's delay
       from the same mix of wire and cells as the lanes' path is not done.
     - flat timing at FF and sign-off ``slack`` (run 20: hold -72.0 ps at FF)
   * - C4
     - An SRAM offset of 100 ps at SS is about 55 ps at FF, so a schedule
       that requires every offset within 20 ps of one planned figure fails
       at FF.
     - moderate
     - The planned offset is stated at SS, where the requirement is
       checked; the skew schedule lists both corners' routed offsets, and
       hold at each SRAM input is checked at FF by sign-off.
     - ``doc/skew_schedule.rst``, own check ``clock_offsets``


Fourth round: the top clock on one trunk and the registered entry
-----------------------------------------------------------------

The fourth round read the clock plan after the top's own sinks were moved
into groups hung on the lanes' trunk and the SRAM offsets onto sized
buffers beside the macros, and the readout stage after the arbiter began to
register the selected entry. The reader had the requirements, the
architecture plan and the specification only.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The flux stream's port registers, clocked with the column trees at
       about 490 ps, leave too little of the 888.9 ps period for the
       400 ps output budget, and flux_ready's 400 ps input fails hold.
     - serious
     - No change. The port budgets count from the mean clock arrival at
       the port registers (the SDC takes the reference from the sign-off
       tool's mean-arrival procedure), so the registers' latency cancels.
       The port registers are kept on one group of their own so that
       their spread stays within the port skew limit.
     - sign-off ``slack`` and ``clocks`` (port skew) on the routed top
   * - D2
     - 340 ps to a lane pin and 240 ps inside a lane leave 20 ps of the
       600 ps limit, which 5% OCV and the pins' spread use up.
     - serious
     - The limit is judged on the latest sink at SS with the derates, by
       the own check ``insertion_delay`` on flat timing.
     - own check ``insertion_delay`` (top run 41: 607.8 ps, fails; top
       run 42: 589.9 ps, passes; top runs 43 and 44: 582.6 ps, pass;
       lane run 45 with top run 47: 579.2 ps, passes)
   * - D3
     - The lanes' bank offsets have no trunk inside a lane, and the plan
       does not say what feeds their buffers.
     - serious
     - The lane keeps its own tree's nets as taps for the bank buffers
       (the lane's clock plan); the skew schedule lists each bank pin.
     - ``doc/skew_schedule.rst``, own check ``clock_offsets``
   * - D4
     - A single sized buffer may not reach a 100 ps offset for the top
       SRAMs, and the offset shrinks at FF against the macro's 50 ps hold.
     - serious
     - The buffer's size and its tap are chosen together from the tree
       nets near the macro; hold at every SRAM input at FF is reported
       before repair by the offsets stage and checked by sign-off.
     - ``clock_offsets.sram_hold.txt`` of the clock stage, sign-off ``slack``
   * - D5
     - A column tree shallower than a lane's cannot reach the lanes'
       registers from any tap, and its error adds to the 80 ps skew plan.
     - serious
     - Each column gets a branch beside the lanes' leaf buffer and two
       LVT feeders into the column, and each group chooses its tap and
       root size among them. The run record gives the latency of each
       sink class at SS, TT and FF.
     - own checks ``clock_skew`` and the latency table of the run record
   * - D6
     - Hold across the lane boundary at FF has no budget, with about 2,000
       pin-registered crossings.
     - serious
     - Flat timing reads both levels' netlists and extracted wires at FF.
     - flat timing at FF, sign-off ``slack``
   * - D7
     - One trunk level does not equal a clock gate's delay, across corners
       either.
     - minor
     - The gates' groups choose their own tap and root size like the
       registers' groups, so no level difference is assumed.
     - latency table of the run record (top slot registers)
   * - D8
     - The requirements ask for the clock tree to meet the slew limit at
       SS, measured at every clock-tree pin, where the plan sizes it at TT.
     - serious
     - The requirement applies where the SDC limits clock-path slew, which
       it does not. The own check ``clock_slew`` reads every clock-tree
       pin at each corner and mode, and sign-off judges 60 ps at TT
       (review finding C2, open).
     - own check ``clock_slew``, sign-off ``clocks``
   * - D9
     - The register port's delay chain has no stated target, and cell delay
       against wire delay leaves hold in both directions at FF.
     - minor
     - The chain's target is the core registers' median at SS, stated in
       the clock plan; shift-mode hold is repaired and checked at both
       corners.
     - sign-off ``slack`` in shift mode
   * - D10
     - The registered entry adds a pending cycle, and without stated rules
       the arbiter could choose again before the copy, losing or
       duplicating a pixel or returning a third credit.
     - serious
     - The arbiter chooses only when no entry is pending or offered, and
       the credit is returned when the slope unit takes the entry.
     - ``top: test=readout`` gives every fitted pixel a flux of its own, so
       a pixel lost, converted twice or misplaced changes a streamed word;
       a fault that lets the arbiter choose while an entry is offered gave
       30 mismatching words. ``top: test=readout_reset`` clocks reg_clk at
       twelve core periods, so that empty readouts repeat cycle for cycle,
       and resets the core at each of 20 consecutive cycles (300 to 319
       after the frame-end request), at least one pixel's share of an empty
       readout (9,822 cycles for 512 pixels), so that one reset falls
       between a choice and its copy; the frame after each reset is checked
       word for word. The fault that keeps the pending flag through a core
       reset, planted by the sign-off run's fault check, fails it with 6
       errors in 3 words and no other run
   * - D11
     - The entry carries no lane index, so a lane pointer that moved would
       send a pixel to the wrong lane's word.
     - minor
     - The lane index is registered with the choice and held until the
       entry is taken.
     - ``top: test=readout``, whose second frame has fits in lanes 2 and 5
       only, behind a flooded bank, and compares every flux-map word and
       dark lookup with the model; a fault that takes the lane from the
       moving pointer fails it
   * - D12
     - At 128 cycles a pixel the readout bound of 66,000 cycles is tight,
       and the derived-sizes table still says 127.
     - minor
     - The copy overlaps the previous pixel's divide, so a readout takes
       one cycle more in all (43,795 cycles in the workload run).
     - ``top: test=readout``: full windows, the longest divide for all 512
       pixels and peak event input took 52,347 cycles against 66,000, and
       frames at a period of 131,072 left ``STATUS.OVERRUN`` at 0; a divide
       40 cycles longer and an extra frame end each failed it
