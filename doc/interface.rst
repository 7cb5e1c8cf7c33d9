Watrous-HFE interface
=====================

This is what you see at the ports and registers of ``hfe_top`` and of the
lane partition ``hfe_lane``, given fully enough that you can verify the
design from its pins. Number formats, the register map and the outcome of
each reset are given in the specification (sections Event format and
binning, Register map and Resets). Every port listed here is a port of the
RTL, scan ports included.

A cycle count names rising edges of one clock. Where an edge is counted
from an event, edge 1 is the first rising edge after it. Latencies in
core_clk cycles assume core_clk at 1.125 GHz, and those in reg_clk cycles
assume reg_clk at 100 MHz.

Top ports
---------

==================  =====  ==========  ========  ===========================================
port                dir    width       clock     use
==================  =====  ==========  ========  ===========================================
core_clk            in     1                     core clock, 1.125 GHz, southwest corner
core_rst_n          in     1           async     core reset, active low
evt_clk             in     8                     event clock of lane l on bit l, 500 MHz
evt_rst_n           in     1           async     event reset of all lanes, active low
evt_data            in     432         evt_clk   lane l at [54l+53:54l], slot s of a lane at
                                                 [27s+26:27s] = {valid, pixel[5:0], time[19:0]}
reg_clk             in     1                     register port clock, 100 MHz
reg_rst_n           in     1           async     register port reset, active low
reg_req             in     1           reg_clk   request, four-phase
reg_write           in     1           reg_clk   1 for a write, stable while reg_req is high
reg_addr            in     12          reg_clk   word address, stable while reg_req is high
reg_wdata           in     32          reg_clk   write data, stable while reg_req is high
reg_ack             out    1           reg_clk   acknowledge
reg_rdata           out    32          reg_clk   read data, valid while reg_ack is high
flux_valid          out    1           core_clk  stream word valid
flux_ready          in     1           core_clk  ISP ready
flux_last           out    1           core_clk  last word (255) of a frame
flux_data           out    64          core_clk  two pixels' flux, even pixel in [31:0]
scan_clk            in     1                     scan shift clock, 100 MHz
test_mode           in     1           static    1 in shift mode
scan_en             in     1           static    1 in shift mode
scan_in             in     36          scan_clk  chain inputs
scan_out            out    36          scan_clk  chain outputs
==================  =====  ==========  ========  ===========================================

Lane ports
----------

All lane ports but the event group are on the south edge. Every lane port is
registered at the pin on both sides of the boundary, ``core_reset``
included.

==================  =====  ======  ========  ==============================================
port                dir    width   clock     use
==================  =====  ======  ========  ==============================================
core_clk            in     1                 core clock, carries scan_clk in shift mode
core_reset          in     1       core_clk  synchronous core reset from the top, active high
evt_clk             in     1                 the lane's event clock
evt_rst_n           in     1       async     event reset, active low
evt_data            in     54      evt_clk   two slots, as at the top
fit_valid           in     1       core_clk  fit command valid (spends a credit)
fit_pixel           in     6       core_clk  pixel of the command
fit_first           in     5       core_clk  first bin of the fit window
fit_last            in     5       core_clk  last bin of the fit window
fit_credit          out    1       core_clk  one-cycle pulse, one fit queue entry freed
sum_valid           out    1       core_clk  sums valid (spends a credit)
sum_pixel           out    6       core_clk  pixel of the sums
sum_count           out    21      core_clk  Sc
sum_x               out    41      core_clk  Sx
sum_xx              out    62      core_clk  Sxx
sum_y               out    36      core_clk  Sy, two's complement
sum_xy              out    56      core_clk  Sxy, two's complement
sum_credit          in     1       core_clk  one-cycle pulse, one top sum entry freed
lost_events         out    16      core_clk  saturating count of events dropped at a full
                                             FIFO, a snapshot of the evt_clk counter
test_mode           in     1       static    1 in shift mode
scan_en             in     1       static    1 in shift mode
scan_in             in     4       core_clk  chains 0 to 2 in core_clk, 3 in evt_clk
scan_out            out    4       core_clk  chain outputs
==================  =====  ======  ========  ==============================================

The fit and sum channels use credits. The top starts with 4 fit credits for
each lane and the lane returns one ``fit_credit`` pulse for each command
that leaves its fit queue. The lane starts with 2 sum credits and the top
returns one ``sum_credit`` pulse for each sum entry it frees. A sender never
sends without a credit, and a receiver never returns more credits than it
was sent transfers. The top visits the lanes in turn and sends each lane at
most one fit command every eight core cycles.

A fit command is one cycle with ``fit_valid`` high and its fields valid.
The sums of one pixel are valid in the single cycle in which ``sum_valid``
is high. The lane takes a fit command or a sum credit in every cycle in
which ``core_reset`` is low at its pin, the first cycle after a reset
included, and ignores both while ``core_reset`` is high. ``fit_credit`` and
``sum_valid`` are low from the second core_clk edge that samples
``core_reset`` high until the reset ends.

Port budgets
------------

==========================  ======================  ============================================
ports                       budget outside          counted from
==========================  ======================  ============================================
evt_data (top and lane)     valid 0.9 ns after an   the evt_clk pin of the lane
                            edge to 0.15 ns after
                            the next
flux_valid, flux_last,      output delay 400 ps,    mean core_clk arrival at the flux port
flux_data                   hold 0                  registers
flux_ready                  input delay 400 ps,     mean core_clk arrival at the flux port
                            hold 0                  registers
reg_req, reg_write,         input delay 4.5 ns,     mean reg_clk arrival at the register port
reg_addr, reg_wdata         hold 0                  registers
reg_ack, reg_rdata          output delay 4.5 ns,    mean reg_clk arrival at the register port
                            hold 0                  registers
lane core_clk ports         355.6 ps (40% of the    mean core_clk arrival at the lane's port
                            period) each way        registers
scan_in, scan_out           3 ns each way           scan_clk, in shift mode
==========================  ======================  ============================================

Every top port is driven by a BUFx4_ASAP7_75t_R and loaded with 5 fF.

Event input
-----------

Each lane samples its ``evt_data`` on the rising edge of its own
``evt_clk``. Slot 0 is older than slot 1. A sample with neither slot valid
writes nothing. A sample with a valid slot writes one entry into the lane's
8-entry event FIFO. If the FIFO is full, the entry is dropped and the number
of its valid slots is added to the lane's lost-event count.

Acceptance after a reset
~~~~~~~~~~~~~~~~~~~~~~~~

A reset on either side flushes each lane's event FIFO by a handshake
between evt_clk and core_clk, and the FIFO takes no entry until the
handshake has ended. The handshake outlasts the reset pin, so the first
samples after the release are ignored. Count the rising edges of the lane's
``evt_clk`` after the reset pin is released. The last column allows for
every synchronizer on the way resolving one cycle late.

==============================  ============  =================  ===============
reset released                  samples       first sample       every sample
                                ignored       accepted in RTL    accepted from
                                              simulation
==============================  ============  =================  ===============
evt_rst_n alone                 edges 1 to 4  edge 5             edge 6
core_rst_n at the top           edges 1 to 6  edge 7, 8 or 9     edge 10
core_reset at the lane pin      edges 1 to 5  edge 6 or 7        edge 8
==============================  ============  =================  ===============

These figures hold for a reset of at least its minimum length that starts
while no flush is running. When both resets are asserted, each row holds
from its own release, and a sample is taken only when both rows allow it.
A reset that starts within ten evt_clk cycles after an earlier reset was
released waits for the earlier handshake to end. The first sample accepted
after an event reset can then come as late as edge 7 in RTL simulation and
edge 13 in the worst case.

Count the edges of the lane's ``evt_clk`` before ``evt_rst_n`` falls from
the last edge before the fall (edge 0). A register takes the
synchronizer's output on edge 1, and the event logic takes the reset on
edge 2, where writes stop and the flush starts. At nominal clocks the FIFO
holds at most two entries, and the read side has taken every entry up to
the sample of edge 0 at least two core cycles (1.78 ns) before it starts
flushing, with both slots of every sample in one bank (``make
probe-lane-timing``). No sample taken before the fall is discarded, even
when a synchronizer resolves a cycle late: every sample up to edge 0 is
processed. The sample of edge 1, the
first edge after the fall, and every later sample until the acceptance
above are ignored.

An accepted sample is written into the FIFO unless the FIFO is full.
Samples that the lane ignores during a reset and its flush, and entries
that are in the FIFO when a flush starts, are discarded without being
counted as lost. Only an entry dropped at a full FIFO is counted. Events
already past the FIFO are processed normally after an event reset alone,
and cleared by a core reset.

Lost-event count
~~~~~~~~~~~~~~~~

Each lane counts dropped events in evt_clk and sends a held snapshot of the
count to core_clk by request and acknowledge. The lane's ``lost_events``
port and the register ``LOST_EVENTS l`` show that snapshot.

=================================  ============================================
property                           value
=================================  ============================================
increment                          1 or 2 for each dropped entry, by its valid
                                   slots
limit                              saturates at 65,535
cleared by                         evt_rst_n only, core_rst_n keeps it
snapshot interval                  every 3 to 5 evt_clk cycles (3 or 4 in RTL
                                   simulation)
snapshot to the lane port          2 to 4 core_clk cycles
drop to the lane port              at most 5 evt_clk and 4 core_clk cycles
                                   (13.6 ns)
drop to a LOST_EVENTS read         a drop more than 15 ns before the reg_clk
                                   edge that samples reg_req is included
=================================  ============================================

The lane updates ``lost_events`` as one 16-bit register in one core cycle,
and the top registers it once more at its pins before a read samples it. A
``LOST_EVENTS`` read in the cycle of an update therefore returns the whole
old snapshot or the whole new one, never a mix.

Requests that meet in a lane
----------------------------

A lane issues its events strictly in arrival order, entry by entry and
slot 0 before slot 1, at most two a cycle and never two of one bank in one
cycle. Every event after a pixel's first since a core reset adds one count
to one bin of that pixel, unless the bin is saturated.

===================================  ===================================================
case                                 outcome
===================================  ===================================================
two events of one pixel in slots 0   Processed one after the other, slot 0 first. The
and 1 of one sample                  slot 1 event's interval is its time minus the slot
                                     0 event's time, modulo 2^20. Equal times give
                                     bin 0.
events of one pixel in consecutive   Processed in arrival order, each interval measured
samples                              from the event before it.
a sample with only slot 1 valid      One event, ordered like any other.
an update and a clear of one word    The update takes the bank first and the clear
in the same bank cycle               waits for a cycle without an update.
an update and the clear of its word  The update counts in the old frame exactly when it
at a frame end (rolling frame)       reaches its bank before that word's clear. For each
                                     word (four bins of one pixel) the events counted in
                                     the old frame are therefore the earlier ones in
                                     arrival order. A pixel's eight words are cleared one
                                     after another, so you must allow one split point
                                     for each word, not one for each pixel. The timing
                                     of both sides is given below.
updates of one word up to three      Forwarded from the bank pipeline, so every update
cycles apart                         counts exactly once.
events during the reset sweep        Counted, unless the word's clear comes after them,
                                     in which case they are lost with the power-up
                                     contents.
fit command during the reset sweep   Held in the fit queue and scanned after the sweep,
                                     which ends 130 core cycles after the release of
                                     ``core_reset`` at the lane pin without events, and
                                     at most 983 under event input (see the
                                     specification, section Frame scan and regression
                                     sums). Its ``fit_credit`` pulse comes when its
                                     scan starts.
a transfer and a credit pulse of     Both take effect and the sender's credit count is
one channel in one cycle (fit or     unchanged. The entry that the receiver frees is
sum, at either end)                  never the one being filled.
===================================  ===================================================

At nominal clocks, an event's bank operation and a scan's clears fall in
these windows (``make probe-lane-timing``, RTL simulation of the lane at
twenty phases of evt_clk against core_clk):

========================================  =========================================
interval                                  core cycles
========================================  =========================================
from the evt_clk edge that samples an     9 to 11 core_clk edges later (7.3 to
event to the edge that registers its      9.1 ns). The most comes with both slots
bank operation                            valid in consecutive samples. Isolated
                                          samples take 9 or 10.
from a scan's ``fit_credit`` pulse to     its eighth clear is taken by the 66th
the last of its eight clears              core cycle after the pulse with every
                                          event on the scan's bank at the full
                                          rate, and by the 34th without events
sum credit                                the clears do not wait for one. A scan
                                          starts, and its ``fit_credit`` pulse
                                          comes, only after the previous command's
                                          sums were sent, which waits for a sum
                                          credit.
========================================  =========================================

Frame ends
----------

The frame timer counts core_clk cycles while ``CONTROL.RUN`` is 1 and
stops, keeping its count, while it is 0. Its comparison with
``FRAME_PERIOD`` is registered, so the timer runs one count past the
period, and frame ends taken straight from the timer are exactly
``FRAME_PERIOD`` + 2 core cycles apart (131,074 at the reset value). The
timer restarts from zero at every frame end taken, whatever its source, so
a frame-end command also starts a new timer period.

A frame end is taken only when no readout runs and the writer has a free
buffer. Taking it increments ``FRAME_COUNT``, raises ``STATUS`` bit 0 and
starts a readout on the same core_clk edge. A ``CONTROL.FRAME_END`` write is
taken, or is waiting, before ``reg_ack`` rises for it, so a ``STATUS`` or
``FRAME_COUNT`` read after the acknowledge already shows it.

=====================================  ================================================
case                                   outcome
=====================================  ================================================
timer request or frame-end command,    Taken on the next core_clk edge.
no readout running, a free buffer
request while a readout runs           Waits (``STATUS`` bit 2) and adds 1 to OVERRUN.
                                       Taken on the core_clk edge after ``STATUS``
                                       bit 0 falls, unless the writer has no free
                                       buffer then.
request while a finished frame waits   Waits and adds 1 to OVERRUN. Taken two core
for the stream (no free buffer)        cycles after the stream has sent the last word
                                       of its frame.
request while another waits            Merged into the waiting one, adds 1 to OVERRUN.
timer request and command in one       One frame end. OVERRUN adds 1 if it is taken at
cycle                                  once and 2 if it must wait.
frame end while the stream sends a     Taken if the writer has a free buffer, which it
frame                                  has unless a finished frame is already waiting.
                                       The frame being sent is not affected.
STATUS write in the cycle of an        The clear acts first and the increment is kept,
OVERRUN increment                      so OVERRUN reads 1 or 2 afterwards. A STATUS
                                       write clears nothing else.
FRAME_PERIOD write while the timer     The new value is compared from the next cycle.
runs                                   If the timer is already at or past it, a frame
                                       end is requested at once and, if it can be
                                       taken, taken two core cycles after the new value
                                       is stored. A value below 131,072 is stored as
                                       131,072.
FRAME_PERIOD write while a frame end   No effect on the waiting frame end. The new
waits                                  value counts from the restart.
CONTROL write clearing RUN             The timer stops where it is and goes on when RUN
                                       is set again. A waiting frame end is still
                                       taken, and commands still work.
FRAME_PERIOD write at or below the     No request while RUN is 0. A frame end is
count while RUN is 0                   requested when RUN is set again.
CONTROL write with RUN and FRAME_END   Both act. The command restarts the timer.
read of STATUS or FRAME_COUNT in the   Order free. The read returns the value before or
cycle of a frame end                   after it.
=====================================  ================================================

OVERRUN saturates at 65,535 and ``FRAME_COUNT`` wraps at 2^32.

Readout and calibration
-----------------------

A readout sends one fit command for each of the 512 pixels, converts each
result and writes it into the writer's buffer. It takes at most 66,000 core
cycles. In the top testbench the workload run took 43,795, and the readout
run, where every pixel has a full fit window and the longest divide under
peak event input, took 52,347.
``STATUS`` bit 0 falls on the core_clk edge that writes the last word.

Register access to the calibration store waits while a readout runs, so
the store is never accessed by the register port and the readout in one
cycle, and one readout uses one calibration for every pixel, window and
dark rate alike.

=====================================  ================================================
case                                   outcome
=====================================  ================================================
CAL_WINDOW or CAL_DARK read or write   Waits until the readout ends and then completes.
while a readout runs                   ``reg_ack`` rises on the third to fifth reg_clk
                                       edge after ``STATUS`` bit 0 falls, so an access
                                       can wait up to 66,000 core cycles (59 us).
calibration write and a fit-window or  Never in one cycle. A write issued in the core
dark-rate read of one word             cycle in which a frame end is taken goes first,
                                       and that frame's readout uses the written word.
                                       A write acknowledged before a frame end is
                                       requested is used by that frame. For a write
                                       still in flight at the frame end the order is
                                       free, and the whole word applies either to that
                                       frame or to the next.
FLUX_SCALE write while a readout runs  Waits until the readout ends, like a
                                       calibration write, so a frame is converted
                                       with one scale. A FLUX_SCALE read does not
                                       wait.
=====================================  ================================================

Flux stream
-----------

When a readout ends, its buffer passes to the stream if the stream has sent
the previous frame's last word. Otherwise the buffer waits, the writer has
no free buffer, and the next frame end waits too. When the stream is idle,
``flux_valid`` rises for word 0 four core cycles after ``STATUS`` bit 0
falls, so word 0 of a frame is valid within 66,010 core cycles of its frame
end. A frame that waited has its word 0 valid five core cycles after the
previous frame's last word is taken.

=====================================  ================================================
rule                                   value
=====================================  ================================================
words of a frame                       256, in address order 0 to 255
word w                                 pixel 2w in [31:0] and pixel 2w+1 in [63:32],
                                       global pixel g = 64 l + p for pixel p of lane l
flux_last                              high with word 255 only
transfer                               on a rising core_clk edge with ``flux_valid`` and
                                       ``flux_ready`` both high
while ``flux_valid`` is high and       ``flux_valid``, ``flux_last`` and ``flux_data``
``flux_ready`` is low                  hold their values
``flux_valid``                         a register output that never waits for
                                       ``flux_ready``, and may be low between words of a
                                       frame
rate with ``flux_ready`` held high     two words every four core cycles, a frame in 510
                                       core cycles from the first transfer to the
                                       last, both counted
frames                                 whole and in frame order, every word of a frame
                                       from one readout
core reset                             ``flux_valid`` low from the third core_clk edge
                                       after ``core_rst_n`` falls. A frame cut short has
                                       no ``flux_last``, and the next frame starts at
                                       word 0.
=====================================  ================================================

The buffers swap only after the stream has sent a frame's last word, so
holding ``flux_ready`` low never cuts, mixes or drops a frame. It stalls the
stream, lets the writer fill the other buffer once, and makes the frame end
after that wait and count in OVERRUN.

Flux port clock reference
-------------------------

The flux outputs' 400 ps output delay and the 400 ps input delay of
``flux_ready`` count from the mean arrival of core_clk at the flux port
registers, as the sign-off measures every port budget from the mean clock
arrival at its registers. The ISP must therefore sample the flux outputs,
and launch ``flux_ready``, with a clock whose edge arrives the same latency
after the ``core_clk`` pin edge as core_clk does at those registers. The
plan budgets that latency at 560 ps at most at SS.

You cannot take the budget from the ``core_clk`` pin instead. The period
of 888.9 ps, less 26.7 ps of uncertainty and the 400 ps outside, would make
the outputs leave within 462 ps of the pin edge, before the port registers
are even clocked.

The register master does the same against ``reg_clk`` for the register
port's 4.5 ns budgets. The table gives the latency from the clock pin at
each corner, from the routed clock tree of top run 47 with extracted wires,
one session a corner, and the window into which your clock must fall. Your
clock may arrive early by at most the smaller of the outputs' setup slack
and the inputs' hold slack, and late by at most the smaller of the outputs'
hold slack and the inputs' setup slack.

=========  ======  ============  =============  ============  =============
ports      corner  latency (ps)  early by at    late by at    your clock's
                                 most (ps)      most (ps)     latency (ps)
=========  ======  ============  =============  ============  =============
flux       SS      501.8         84.8           33.1          417.0 to 534.9
flux       TT      398.2         48.0           58.0          350.2 to 456.2
flux       FF      341.6         25.5           39.3          316.1 to 380.9
register   SS      516.0         58.7           153.1         457.3 to 669.1
register   TT      381.4         32.5           101.8         348.9 to 483.2
register   FF      301.7         16.4           71.9          285.3 to 373.6
=========  ======  ============  =============  ============  =============

Every window contains the block's own latency. The narrowest margins are
the register port's input hold at FF (16.4 ps) and the flux port's input
hold at FF (25.5 ps); at SS the flux port may come late by 33.1 ps at most,
the input setup of ``flux_ready``. The delivered SDC names the reference register of
each clock, the register that the constraints take at the mean clock
arrival. It differs between corners.

Register port
-------------

The register port is synchronous to ``reg_clk``. ``reg_req``,
``reg_write``, ``reg_addr`` and ``reg_wdata`` are sampled on rising edges of
``reg_clk`` and must arrive within 4.5 ns after an edge. ``reg_ack`` and
``reg_rdata`` change within 4.5 ns after an edge. Both budgets count from
the mean arrival of reg_clk at the register port's registers.

The handshake is four-phase. You raise ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable, and hold all four until ``reg_ack``
rises. On a read you take ``reg_rdata`` while ``reg_ack`` is high. You then
drop ``reg_req``, and ``reg_ack`` falls on the edge that samples it low. You
raise the next request only after ``reg_ack`` has fallen.

Count reg_clk edges from the one that first samples ``reg_req`` high (edge
0). The request crosses into core_clk through a two-stage synchronizer, is
served there, and its completion crosses back through another, which gives
the latencies below.

=========================================  ==============================================
access                                     ``reg_ack`` rises on
=========================================  ==============================================
register other than the calibration store  edge 3
CAL_WINDOW or CAL_DARK, no readout         edge 3
CAL_WINDOW or CAL_DARK during a readout    the third to fifth edge after ``STATUS``
                                           bit 0 falls
request held by a core reset               at most the eighth edge after ``core_rst_n``
                                           rises
first request after reg_rst_n              sampled from the fourth or fifth edge
                                           after ``reg_rst_n`` rises, then edge 3 as
                                           above
=========================================  ==============================================

A request raised while the port is still finishing the previous access is
forwarded once the core side is idle. A master that raises ``reg_req`` only
after seeing ``reg_ack`` low never meets that wait.

``reg_rdata`` is loaded with ``reg_ack`` and holds until the next
acknowledge. For a read it holds the register's value at the core cycle in
which the access completed. After a write it is zero.

Register port and resets
~~~~~~~~~~~~~~~~~~~~~~~~

A register takes the synchronized ``reg_rst_n`` on the first reg_clk edge
after the pin falls, and the port takes the reset on the second, so
``reg_ack`` is low from the second reg_clk edge of a register port reset
until the reset ends. During a core reset the port acknowledges no new
request, and its handling of a request depends on how far the request has
gone.

========================================  ============================================
request when core_rst_n falls             outcome
========================================  ============================================
not yet forwarded                         Held, forwarded after the reset, executed
                                          once and acknowledged.
forwarded, not yet completed              Withdrawn, forwarded again after the reset
                                          and executed then.
completed, not yet acknowledged           Acknowledged if the completion is seen
                                          within the first four reg_clk edges of the
                                          reset. Otherwise withdrawn and executed
                                          again after the reset.
acknowledged, ``reg_req`` still high      ``reg_ack`` stays high until ``reg_req``
                                          falls, and the request is not repeated.
========================================  ============================================

A write or a frame-end command that is executed again after a core reset
takes effect a second time, on state that the reset has cleared. A repeated
``CONTROL.FRAME_END`` therefore starts a frame after the reset. A register
port reset abandons a request in flight, and if the core side had already
seen it, the core side executes it once without an acknowledge. A request
first sampled on the edge that registers the reset is forwarded whole and
then withdrawn, so the core side executes it as you sent it or not at all.
