Watrous-HFE specification
=========================

Watrous-HFE is the histogram flux estimator under one 512-pixel region of a
stacked SPAD imager. Each photon timestamp from the sensor tier is turned into
the interval since the same pixel's previous photon, the interval is log-binned
into a per-pixel histogram, and at each frame end every histogram is read,
cleared and reduced to one flux value per pixel, which is streamed to the ISP.

The block is built as two levels in ASAP7. The lane partition ``hfe_lane``
holds 64 pixels and is hardened once and placed eight times (``u_lane0`` to
``u_lane7``). The top ``hfe_top`` holds the lanes, the flux arithmetic, four
SRAMs and the interfaces. This document is the specification that the RTL, the
reference model and the testbenches are written from. The ports and registers
are listed in the interface specification.

Clocks and modes
----------------

=============  =========================  ===========  ===================
clock          source                     period       setup uncertainty
=============  =========================  ===========  ===================
core_clk       top pin, southwest corner  888.9 ps     26.7 ps (3%)
evt_clk[7:0]   top north edge, per lane   2.0 ns       60 ps
reg_clk        top south edge             10 ns        300 ps
scan_clk       top south edge             10 ns        300 ps
=============  =========================  ===========  ===================

Hold uncertainty is 10 ps on every clock. The event clocks are asynchronous
to core_clk, to reg_clk and to each other. Inside the lane the event clock is
called ``evt_clk`` and the SDCs name the top's copies ``evt_clk0`` to
``evt_clk7``.

There are two modes. In ``func`` the functional clocks run. In ``shift``,
``test_mode`` and ``scan_en`` are 1 and a clock multiplexer (``clock_mux``) at
each clock root selects the scan clock: at the top's core and register roots
the ``scan_clk`` pin, and at each lane's event root the lane's ``core_clk``
input, which then carries ``scan_clk``. The lane has no scan clock port.

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% OCV on cells and nets and 10% on the SRAMs, whose Liberty is
typical only. SRAM timing figures are estimates for that reason.

Event format and binning
------------------------

Each lane receives two event slots per evt_clk cycle on ``evt_data[53:0]``.
Slot s occupies bits ``[27s+26:27s]`` as ``{valid, pixel[5:0], time[19:0]}``.
Slot 0 is older than slot 1. ``time`` is the pixel's photon time in ticks of
the sensor's time base, modulo 2^20.

A pixel's first event after a core reset only records its time. Every later
event of that pixel forms the interval ``t = (time - last) mod 2^20``, where
``last`` is the time of the pixel's previous event. Intervals are binned into
32 bins, two per octave. For ``t >= 16``, let ``m`` be the position of the
leading one of ``t`` (4 to 19) and ``h`` the next lower bit. Then

* bin ``k = 2(m - 4) + h`` for ``t >= 16``, and bin 0 for ``t < 16``;
* a bin ``k`` has ``m = 4 + floor(k/2)`` and ``h = k mod 2``;
* its centre is ``x_k = (5 + 2h) * 2^(m-2)`` ticks and its width ``2^(m-1)``.

Bin 0 therefore holds every interval below 24 ticks. Its centre and width
are taken from the formula like any other bin, and a fit window normally
starts above it, past dead time and afterpulsing.

Histogram banks
---------------

Each lane has four banks. A bank is a 128 x 64 1R1W register file
(``fakeregfile_128x64`` behind the wrapper ``hist_ram``) with a 64-bit write
mask. Pixel ``p`` lives in bank ``p[1:0]``. Bin ``k`` of pixel ``p`` is the
counter ``k[1:0]`` (bits ``[16c+15:16c]``) of word ``{p[5:2], k[4:2]}``.

A counter is 16 bits and saturates at 65,535. An update increments one
counter. A clear (from the frame scan) reads a whole word and writes zero to
all four counters.

Each bank runs a four-stage read-modify-write pipeline. An operation reads the
SRAM at edge E, its read data is registered at E+1, the forward-and-increment
result is registered at E+2 (increment register), and the SRAM is written at
E+3 from that register. The written word stays two more cycles in two history
registers (loaded at E+3 and E+4).

Forwarding works on whole 64-bit words. The increment register and both
history registers hold the complete merged word, in which one counter is
changed and the other three are the word's current values. An operation read
at E+1, E+2 or E+3 to the word of an operation read at E takes all four
counters from the newest such operation (the increment register, the first
history register or the second history register, in that order of
preference) and none from the SRAM. The read at E+3 meets the write on the
same edge, so the design never depends on the SRAM's read-during-write
behaviour, and the simulation model returns unknown data for the whole word
there. The write itself is masked: an update writes its counter, a clear
writes all four.

The forward selects are compared a stage early, from the addresses in flight,
so the forward-and-increment stage holds only the selected word, the counter
select, the increment and the saturation.

Lane pipeline
-------------

============  ================  ===============================================
stage         unit              work
============  ================  ===============================================
E0-E1         event_capture,    capture 54 bits at the north pins (evt_clk);
              event_fifo write  write one entry per cycle that has a valid slot
C0            event_fifo read   8 entries, Gray pointers, one entry a read
C1            issue_window      hold up to four events in order; issue the two
                                oldest if their banks differ, else the oldest
C2            timestamp_rf      read each slot's last time, write its own
C3            interval_bin x2   subtract and bin
C4            bank_router       route two slots to four banks; fill idle bank
                                slots with frame-scan operations
C5-C8         hist_bank x4      read, register, forward and increment, write
scan          frame_scan        per fit command, read and clear the pixel's
                                eight words and accumulate its sums
============  ================  ===============================================

The event FIFO is written in evt_clk and read in core_clk. An entry holds
both slots. An entry arriving while the FIFO is full is dropped, and the
number of valid slots in it is added to the lane's lost-event counter.

The issue window pops one FIFO entry when at least two of its four places are
free after this cycle's issue. Entries with one valid slot add one event. Each
cycle it issues the two oldest events if their banks (``pixel[1:0]``) differ,
otherwise the oldest alone. Two events of one pixel are never issued together,
so the register file needs no same-cycle bypass.

On uniform traffic the issue rule retires 2 x 3/4 + 1 x 1/4 = 1.75 events per
busy cycle, against 1.6 required and a peak input of 2 x 500 / 1125 = 0.89
events per core cycle.

The register file (``timestamp_rf``) has 64 rows of 20 bits, two read and two
write ports. Each row has its own clock gate (``clock_gate``, sized ICGx4)
enabled by a write to it. A 64-bit valid vector beside it, outside the row
gates, is cleared by core reset and marks pixels that hold a time. An event of
a pixel whose valid bit is 0 writes its time, sets the bit and makes no
histogram update.

The bank router sends each issued event to its bank. A bank with no event in
a cycle takes the frame scan's next operation for that bank, if any. Events
always have priority, so the scan can never back up the FIFO, and the scan
still advances because a bank is busy at most 0.89 of the cycles on average.

Frame scan and regression sums
------------------------------

The lane accepts fit commands ``(pixel, first, last)`` into a queue of four.
For each command the frame scan clears the pixel's eight words through the
bank pipeline (clear operations) and receives the old words. It then
accumulates, over the bins ``k`` with ``first <= k <= last`` and count
``c > 0``:

==========  =========  ===============  ==========================
sum         port       width            term per bin
==========  =========  ===============  ==========================
Sc          sum_count  21, unsigned     c
Sx          sum_x      41, unsigned     c x_k
Sxx         sum_xx     62, unsigned     c x_k^2
Sy          sum_y      36, signed       c y_k
Sxy         sum_xy     56, signed       c x_k y_k
==========  =========  ===============  ==========================

``y`` is the log of the count density in units of 1/256:

* ``e`` is the position of the leading one of ``c`` (0 to 15);
* ``f`` is the 8 bits below that leading one, ``f = ((c << 8) >> e) mod 256``;
* ``y = 256 (e - (m - 1)) + f``, a signed value between -4,608 and 3,327.

``y`` uses the straight-line approximation of log2 between powers of two, so
the model and the RTL agree bit for bit. Bins outside the window are cleared
and not summed. A window with ``first > last`` gives all sums zero. ``c x y``
is the only product of two variables (16 x 14 bits, two stages). The other
products multiply by bin constants.

Counting is rolling. An update counts in the old frame exactly when it enters
its bank pipeline before that word's clear, and in the new frame otherwise.
Because flux is estimated from the shape of the interval histogram, the
jitter of a pixel's exposure does not bias it.

The sums go to the top on the lane's sum port. The fit and sum channels are
registered at the pin on both sides of the lane boundary and use credits: the
sender starts with the receiver's depth (4 fit commands in the lane, 2 sum
entries for each lane in the top), spends one a transfer, and the receiver
returns a one-cycle credit pulse for each entry it frees. A sender never sends
without a credit, and a receiver never holds more credits than its depth.

After each core reset the frame scan first clears all 128 words of every bank
through the clear operation and discards the results, since the bank SRAMs
power up with arbitrary contents. Fit commands wait in the queue until this
sweep has finished. Counted from the first core_clk edge that samples
``core_reset`` low at the lane pin, it ends after 130 cycles without
events. Events have priority for the banks, so at nominal clocks the sweep
can take up to 983 cycles under event input. That most was found in RTL
simulation with both slots of every sample on one pixel, at twenty phases
between the clocks (``make probe-lane-timing``). Events are accepted during
the sweep, and a count that enters a word before its clear is lost with the
power-up data. The lane accepts fit commands and sum credits from the first
cycle in which ``core_reset`` is low. A fit command for a pixel at or above
``PIXELS`` returns zero sums. An event of a pixel at or above ``PIXELS`` is
dropped at capture and not counted as lost.

Slope and flux
--------------

For each pixel the top computes, at full width,

* ``D = Sc Sxx - Sx^2`` (unsigned, at most 84 bits), and
* ``N = Sc Sxy - Sx Sy`` (signed, 84 bits).

``D`` is zero exactly when fewer than two bins of the window are populated,
and the pixel then gets the no-fit code ``0xFFFFFFFF``. Otherwise the slope's
magnitude is the quotient

* ``q = 0`` when ``N >= 0`` (a rising histogram, no physical fit);
* ``q = min(floor(-N * 2^24 / D), 2^32 - 1)`` when ``N < 0``.

The flux is

``flux = min(max(floor(q * FLUX_SCALE / 2^16) - dark, 0), 0xFFFFFFFE)``

where ``FLUX_SCALE`` is the 16-bit register and ``dark`` is the pixel's 16-bit
dark rate from ``cal_dark``. ``q`` is ``-slope`` in units of 2^-24 of
y (1/256 of log2 density) per tick, so for a Poisson arrival rate of
``r`` per tick, ``q`` is about ``256 r / ln 2 * 2^24``.

The slope unit uses an iterative 64 x 16 multiplier for ``D`` and ``N`` and an
iterative divider for ``q``, and takes at most 127 cycles a pixel.

Top and frame timing
--------------------

The frame timer counts core cycles while ``CONTROL.RUN`` is 1, and clearing
``RUN`` pauses it without clearing it. When it reaches ``FRAME_PERIOD`` (at
least 131,072) it raises a frame-end request and holds. The comparison is
registered, so regular frame ends are ``FRAME_PERIOD + 2`` cycles apart.
A frame-end command (``CONTROL.FRAME_END``) raises the same request. A frame
end is taken only when no readout runs and the writer has a free buffer. A
request that arrives while another is waiting, or while one cannot be taken,
is merged into it and counted in ``STATUS.OVERRUN`` (16 bits, saturating).
A timer request and a command in the same cycle make one request. A write to
``STATUS`` in the cycle of an increment keeps the increment. The timer
restarts from zero at the frame end taken.

A frame end starts a readout. ``frame_control`` reads each pixel's fit window
from ``cal_window`` and sends fit commands in pixel order to each lane as its
credits allow. The lanes' sums come back through ``readout_arbiter`` (round
robin over the eight lanes), ``slope_unit`` and ``flux_convert``, and
``flux_map`` writes the results into the writer's buffer. The arbiter chooses a
lane's slot in one cycle and copies the selected 222-bit entry into an entry
register in the next, and only then offers it to the slope unit, which reads
it over ten cycles. The 16-way slot multiplexer thus ends at a register.
The copy overlaps the slope unit's divide of the previous pixel, so a
readout takes one cycle more in all (43,795 cycles in the top bench's
workload run, against 43,794 before). Global pixel
``g = 64 l + p`` is written to word ``g >> 1`` of the buffer, bits
``[32(g mod 2)+31 : 32(g mod 2)]``. The even pixel of a word waits in a 32-bit
register of its lane until the odd one arrives, since the SRAM has no write
mask. A readout ends when all 512 values are written. It takes at most 66,000
core cycles, pipeline fill included.

``flux_map`` has two ``fakeram_256x64`` buffers. At the end of a readout the
filled buffer passes to the stream if the stream has sent the previous
frame's last beat, and the writer takes the other buffer. Otherwise the
filled buffer waits, and the writer has no free buffer, so the next frame end
waits too. ``flux_stream`` sends the 256 words of a buffer in address order
on ``flux_data`` under valid/ready, with ``flux_last`` on word 255.

Calibration and ``FLUX_SCALE`` written through the register port wait while a
readout runs, so the calibration store is never accessed by the register port
and the readout in one cycle, a frame is converted with one scale, and new
values take effect from the next frame end.

Resets
------

There are three active-low asynchronous reset pins: ``core_rst_n``,
``evt_rst_n`` (all lanes) and ``reg_rst_n``. Each is asserted asynchronously
and released through a ``reset_sync`` in its own domain. The synchronizer's
output changes when the pin falls, at any time relative to the clock, so a
register of the same domain takes it on the next edge before any logic sees
it (``core_reset_root``, ``reg_reset`` and each lane's ``evt_reset``). Every
functional register uses a synchronous reset from that register, so that
every flop has a scan equivalent and all of a domain's registers take the
reset on one edge. In ``test_mode`` the synchronizers are bypassed. The
core reset is pipelined from ``clock_reset`` to every lane with equal depth,
so all lanes leave reset in the same cycle. Data registers that need no
initial value have no reset.

No port accepts a transfer while the logic behind it is in reset. The
outcome of a reset of one domain alone is:

=============  ==============================================================
reset          outcome
=============  ==============================================================
core_rst_n     Clears the core logic of every lane and of the top: the issue
               window, the valid vector, the bank pipelines, the fit queue,
               the frame scan, the frame timer and readout, the stream
               (``flux_valid`` low) and all registers of the register map.
               The calibration store and flux-map SRAMs keep their contents.
               Each lane's event FIFO is flushed. Register requests not yet
               acknowledged are held and served after the reset. Lost-event
               counts in evt_clk are kept.
evt_rst_n      Clears each lane's capture, FIFO write side and lost-event
               counter, and flushes the FIFO. Events presented during the
               reset and during the FIFO flush after it are ignored and not
               counted as lost, and entries still in the FIFO are discarded
               uncounted. The interface specification bounds the flush in
               evt_clk cycles. The core logic keeps running.
reg_rst_n      Clears the register-port handshake on reg_clk. ``reg_ack`` is
               low from the second reg_clk edge of the reset until it
               ends. A request in flight is abandoned, and the core side
               completes it if it had started.
=============  ==============================================================

The FIFO flush is a handshake, so that a pointer never resolves apart from
the reset that clears it. A reset on either side stops writes at once. The
write side clears its pointer only after the read side has acknowledged that
it is flushing (read pointer at zero, FIFO shown empty). The write side then
holds its flush request for at least two more evt_clk cycles, so that the
cleared write pointer has crossed before the read side sees the request end
and leaves the flush. The copy of each reset in the other domain is a
``sync_cell`` output, so its assertion and release are both synchronous to
the clock it is used in.

The register port keeps its acknowledge state in reg_clk, outside the core
reset. An acknowledge already given stays high until ``reg_req`` falls. When
the core reset (seen through a ``sync_cell`` in reg_clk) catches a request
that is forwarded but not acknowledged, the register port withdraws the
forwarded request, waits for the core reset to end and forwards it again.
After a core reset the core side takes a request only after it has seen the
forwarded request low once, so an acknowledged request is never executed
twice. The read data register on the core side has no reset, so a core reset
cannot change data that is being acknowledged. A request that the core
completed just before a core reset can still be acknowledged during the
first four reg_clk cycles of the reset, while the completion crosses. A
request that is withdrawn is executed again after the reset, so a write or
command caught after its execution but before its acknowledge takes effect
once more after the reset, which the reset itself has undone.

Minimum reset lengths (assertion time of the pin, with the clocks running):

===========  ============================================================
reset        minimum
===========  ============================================================
core_rst_n   3 reg_clk cycles (30 ns), that is 34 core_clk and 15 evt_clk
             cycles, so that the register port sees it
evt_rst_n    4 evt_clk cycles (8 ns), that is 9 core_clk cycles
reg_rst_n    2 reg_clk cycles (20 ns)
===========  ============================================================

Register map
------------

Addresses are word addresses on ``reg_addr[11:0]``. Unmapped addresses read
zero and ignore writes. Bits that the table does not name read 0 and ignore
writes.

=========  =============  ======  ============================================
address    name           access  contents
=========  =============  ======  ============================================
0x000      ID             R       0x48464531
0x001      CONTROL        R/W     bit 0 RUN (frame timer runs), reset 0;
                                  bit 1 FRAME_END, write 1 for a frame-end
                                  command, reads 0
0x002      STATUS         R, W    bit 0 readout running; bit 1 stream busy
                                  (from the buffer's passing to the stream
                                  until word 255 is transferred); bit 2
                                  frame end waiting; bits 31:16 OVERRUN. A
                                  write clears OVERRUN.
0x003      FRAME_PERIOD   R/W     frame period in core cycles, reset 131,072;
                                  a value below 131,072 is stored as 131,072
0x004      FLUX_SCALE     R/W     bits 15:0, reset 0x0100
0x005      FRAME_COUNT    R       frame ends taken since core reset
0x010+l    LOST_EVENTS l  R       bits 15:0, lane l's lost-event count
0x400+w    CAL_WINDOW w   R/W     pixel 2w: first [4:0], last [12:8];
                                  pixel 2w+1: first [20:16], last [28:24]
0x800+w    CAL_DARK w     R/W     pixel 2w dark [15:0], pixel 2w+1 [31:16]
=========  =============  ======  ============================================

A read or write of the calibration store, and a write of ``FLUX_SCALE``,
waits while a readout runs. A write returns zero on ``reg_rdata``.

Derived sizes and margins
-------------------------

=======================  ====================================================
quantity                 derivation
=======================  ====================================================
Sc, 21 bits              32 bins x 65,535 < 2^21
Sx, 41 bits              32 x 65,535 x 917,504 (largest centre) < 2^41
Sxx, 62 bits             32 x 65,535 x 917,504^2 < 2^61
Sy, 36 bits signed       32 x 65,535 x 4,608 (largest \|y\|) < 2^34
Sxy, 56 bits signed      32 x 65,535 x 917,504 x 4,608 < 2^54
D, N, 84 bits            Sc Sxx < 2^83; \|Sc Sxy\| and \|Sx Sy\| < 2^76
q, 32 bits               saturates; a Poisson rate of 1/16 per tick gives
                         about 3.9 x 10^8
readout, 66,000 cycles   512 pixels x 127 cycles = 65,024, plus fill
frame period, 131,072    more than the readout bound, so one readout
                         ends before the next regular frame end; the
                         longest readout measured is 52,347 cycles
event FIFO, 8 entries    peak input 0.89 events a core cycle against 1.75
                         retired; 8 entries ride out about 15 cycles of
                         single issue at peak input
core setup budget        888.9 ps minus 26.7 ps uncertainty = 862.2 ps,
                         before 5% OCV on the data and clock paths
=======================  ====================================================

Size
----

The first synthesis of the lane at PIXELS = 64 gave 25,698 cells (4,863
flip-flops, 81 clock gates), and the lane of the current RTL places at
26,054 cells, 8.6% over the 24,000-cell estimate. Only the timestamp register
file changes with PIXELS (9,007 cells at 64, 7,763 at 56 and 6,799 at 48), so
the placed lane would be about 24,820 cells at 56 and 23,860 at 48. PIXELS
stays 64. The imager has 256 x 128 = 32,768 pixels and 64 blocks, one for
each 512-pixel region, so each block's eight lanes must carry 64 pixels
each. At 48 a block would serve 384 pixels and leave a quarter of the imager
without a flux path, and the top's readout, its 256-word frame and its
calibration addressing would shrink with it. A smaller lane would cut the
block's function rather than size it, so the cell count is reported over its
estimate as it is.

The first synthesis of the top gave 23,218 cells of its own (23,049 for the
RTL of run 20), 65% over the 14,000-cell estimate. The slope unit (about 9,700
cells) and the readout arbiter's two sum entries of 222 bits for each lane
(about 6,400 cells) account for most of it. Registering the readout
arbiter's selected entry added 747 cells, so the top counts 23,797 cells at
the floorplan in run 22 (23,050 in run 20). Both levels stay within the
size bars of their limits.

The planned sizes are therefore the measured ones: about 26,100 placed
cells a lane and about 23,800 cells of the top's own, at PIXELS = 64. The
first estimates of 24,000 and 14,000 cells counted the lane within their
accuracy and left out the top's full-width slope arithmetic and the two
sum entries a lane, which the block's function needs, so nothing is added
or removed for size.

Floorplan
---------

The lane is about 1:2 (width to height) and starts at 52% utilization,
which the floorplan stage sets from the synthesized cell and SRAM area with
scan flops in, to within one row and one site of the core. The
first planning figure was about 3,100 flip-flops at 0.365 um2 and 20,900
other cells at 0.085 um2, 2,900 um2 of cells plus four banks of
8.36 x 33.6 um, about 62 x 124 um at 52%. The outline follows from the first
synthesis and is fixed at RTL freeze. Without scan flops the lane's core at
52% is 66.4 x 132.8 um (die 68.5 x 135.0 um). Scan flops add about 10% of
cell area, and a trial run with them gave a core of 68.9 x 138.0 um (die
71.1 x 140.1 um) and a top die of 630.1 x 212.0 um.

Banks 0 and 1 are stacked up from the south-west corner of the core, flush
with its west edge and mirrored (MY), and banks 2 and 3 are stacked down from
the north-east corner, flush with the east edge (R0). Two stacked banks are
67.2 um high, slightly more than half the lane, so each pair reaches just past
the middle. Every bank's pins are on its inner edge on M4 and face the
middle, with at least 8 um of free channel at each pin edge. The staggering
keeps the banks of two neighbouring lanes from facing each other across a
channel, which matters because the banks draw most of a lane's current. The
event pins are on the north edge in pixel order. Every other lane pin is on
the south edge, with ``core_clk`` in the middle.

The top is about 3:1. The eight lanes stand in one row along the north core
edge with 8 um channels (10 um at most). The south strip, about 60 um high,
holds the top logic. ``register_port`` and ``clock_reset`` are at the west
corner next to their pins. ``frame_control``, ``readout_arbiter``,
``slope_unit`` and ``flux_convert`` sit in the middle under lanes 3 and 4,
where the sum buses meet. ``cal_window`` and ``cal_dark`` stand one on each
side of that cluster, each mirrored to face it across an 8 um channel, and the
two flux-map buffers stand on each side of ``flux_stream`` by its pins, east
of ``cal_dark``.

Clock plan
----------

The core clock enters at the southwest corner pin, where its root
multiplexer stands. From there one trunk of SLVT BUFx12f repeaters runs to
the middle of the lane row and branches over a balanced binary tree, one
level for each halving of the row, in a row just below the lanes'
``core_clk`` pins. Every other sink class leaves this trunk near its sinks,
so that each sees about the same mix of repeated wire and buffers as the
lanes' own path, and tracks it from SS to FF.

* The lanes' pins hang on the tree's last level, balanced within 20 ps.
* The top's own registers are split into eight columns, one under each
  lane, and each column's registers and clock gates into a group of
  their own. The flux port's registers form one more group. Each group
  gets a local tree from the tree builder under a root buffer in the
  trunk's row.
* A column's local trees are shallower than a lane's own tree, so each
  column is fed through a branch beside the lanes' leaf buffer, fed from
  the same net at the same place, and two LVT feeders, 25 um apart, into
  the column. Each group's root buffer is fed from the branch or one of
  the feeders and sized (BUFx4, BUFx8 or BUFx12), whichever lands the
  group's median at SS nearest the lanes' registers, which come about
  190 ps after the lanes' pins. The slot gates' groups, whose registers
  come one gate delay later, choose their own tap the same way.
* Each SRAM's clock pins are driven by a sized buffer beside the macro,
  fed from the tree net near the macro. The buffer's size and the net are
  chosen together so that the pins land at their planned offset, which
  then tracks across corners like the trunk.

No clock wire runs unrepeated for more than 120 um. At that distance a
BUFx12f stage on the triple-width trunk wire costs least per um at SS, and
the far end's slew should stay within the 60 ps clock-pin limit at TT,
which the own clock-slew check reads at every pin of the routed tree. The
trunk is triple-width and double-space (the deck forbids even multiples of
the width on M4 and M5), and its last segment before each lane pin has the
default width, since a wide wire at the pin breaks the M5 shape rules. On M4
among the signal nets, the trunk of run 22 jogged between layers on one
side of the row and not on the other, which spread the lanes' pins over
52 ps. Keeping all the top's clocks on M5 to M7 put the leaf nets' runs on
M6, and the global router did not clear its overflow (run 24), so the
clocks route on M4 to M7 and the trunk's balance on routed wires stays
open. The trunk's rule keeps the spacing that the layer's table asks of a
wire of its width, 72 nm on M4 to M7, which is more than twice the minimum
spacing: with the rule's double spacing alone, sign-off's routing check
found 20 M4 spacing markers against the trunk (run 24). No chain of
delay cells stands in for wire on the core clock.

The register port's registers are delayed by a chain of buffers to the
core's, since in shift mode every register runs on scan_clk and the paths
between the two would otherwise need hold buffers, which in functional mode
cross clocks under the 888.9 ps path delay limit. This chain is on reg_clk
only, whose functional paths to the core are asynchronous.

The budget at SS is about 340 ps from the corner pin to a lane pin and at
most 240 ps from the lane pin to a sink, so that every sink of both levels
is clocked within 600 ps. Skew outside the scheduled offsets is planned at
60 ps within a lane and 80 ps through the hierarchy, against limits of 80
and 100 ps at SS, and is reported at FF too. The run record gives the
latency of each sink class at SS, TT and FF.

==========================================  ============================
target                                      limit
==========================================  ============================
core_clk insertion delay, corner to sink    600 ps at SS
skew outside scheduled offsets              100 ps flat, 80 ps in a lane
scheduled offset on the routed tree         within 20 ps of its plan
hold-buffer area, all levels together       under 10% of cell area
SLVT cells                                  35% of cells at most
==========================================  ============================

The SRAM clock pins (each bank's ``rclk`` and ``wclk`` and each top SRAM's
``clk``) are clocked about 100 ps early at SS relative to the registers that
launch into them. The SRAM read path gains that time, and the address, mask
and write-data paths meet the macro's 50 ps hold at FF without hold buffers.
An offset built from buffer stages shrinks to about 55% at FF, so each one is
set against its own launching registers and checked at FF. If that fails,
one hold buffer per SRAM input is the fallback. Registers on a loop whose
halves have unequal slack get an offset only where the paths show a need.
Each offset is built by a sized buffer beside the macro after clock-tree
synthesis and is listed in the skew schedule with the path it serves and
its routed latency. Chosen on the placement estimate, the offsets came
out up to 42 ps short of the plan once routed, so after detailed routing
each buffer is sized again on extracted wires, and fed from one tree level nearer the root
where no size lands within 20 ps of the plan.

Clock gates are sized to their load, because the clock-pin slew limit at
typical is 60 ps: ICGx4 for each register-file row, two ICGx4 for each FIFO
entry, and a buffered subtree under the frame-scan accumulators' gate. At the
top, each of the readout arbiter's 16 slot gates, with about 200 registers
each, is cloned into groups of at most 12 registers by place. The copies
hang on their column's gate tree, whose tap makes up for the gate's own
delay of about 40 ps at SS. Trees behind the whole gates stood up to
300 ps apart. The copies share their original's test enable, which case
analysis holds in both modes, so that the repairs leave it alone; it is
buffered by place, at most eight pins a buffer, when the gates are cloned,
and further levels of two by place are added until each level's drivers
lie within 100 um, since eight last-level buffers along 290 um of one net
saw 0.73 ns of slew at SS (run 24).

Power
-----

The lane has M1 and M2 rails and M5 and M6 straps, and its supply pins are
its M6 straps. Its signals route on M1 to M6. The top has its own rails and
straps in the south strip, routes signals on M1 to M7, and carries M8 and M9
straps over the whole die that reach the lanes' M6 pins by via stacks. The
supply enters on M9 at the tier's bonding points, taken as 16 um pads on a
50 um grid for each rail. The static drop limit of 3% per rail is split
0.5% in the lane and 2.5% at the top, with 2 mW per bank and 3 mW per top
SRAM.

Test
----

Each lane has four scan chains, three in core_clk and one in evt_clk, and the
top has four of its own, three in core_clk and one in reg_clk, 36 in all at
the top's pins. Lane l's chains run from ``scan_in[4l+3:4l]`` to
``scan_out[4l+3:4l]``, and the top's own from bits 35 to 32. The flops are
swapped for scan flops at the floorplan and the chains are stitched after
global placement, clock gate by clock gate and then by location, so that a
scan hop joins registers behind the same gate wherever it can. Stitching by
location alone put 1,838 of the lane's 4,906 hops between registers of
different gates, whose clock arrivals differ, and the hold repair then
needed 5,327 buffers; stitched by gate, 92 hops cross and 3,238 buffers are
left (lane run 25). The lane's event chain leaves the lane
through one more scan flop on core_clk (``scan_retime_3``), so that the
lane's timing view launches ``scan_out[3]`` from core_clk, which carries
scan_clk in shift mode. ASAP7's scan flop has
only an inverted output, so the chains invert. No chain ends on a
synchronizer's first stage. Reset synchronizers are bypassed by
``test_mode``, and every clock gate is opened by ``scan_en``.
