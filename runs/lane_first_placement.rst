Lane: first synthesis and placement
===================================

The lane was synthesized at full size (PIXELS = 64) and taken through
floorplan, power grid, global placement, repair and detailed placement at
888.9 ps. The core was sized from the synthesized cell and SRAM area at
52% utilization and an aspect of 1:2.

The first synthesis (``make lane-synth``) gave 25,698 cells, four of them
SRAMs. The RTL has grown a little since, and the run below is on the
current RTL: 25,931 cells, of which the register file (``u_trf``, 9,007)
and the frame scan (``u_scan``, 7,760) are the largest units; each bank is
1,344. There are 4,911 flops and 81 ICGx4 clock gates. SLVT is 26.0% of
the cells after synthesis and 22.8% after placement.

::

    Synthesized cell area 3453.9 um2, SRAM area 1123.6 um2
    Core 66.366 x 132.840 um, die 68.526 x 135.000 um
    stage place setup_wns_ps 166.7 setup_tns_ps 0.0 hold_wns_ps -11.1 hold_tns_ps -1498.1 cells 26061 slvt_pct 22.8 cell_area_um2 3467

Placed timing is with ideal clocks at SS, 5% OCV on cells and nets, 10%
on the register file and 3% setup uncertainty, before scan flops are
swapped in. Setup is met everywhere with at least 166 ps. The worst paths
of each unit are:

===========  ===========  ==================================================================
unit         slack (ps)   worst path
===========  ===========  ==================================================================
u_scan       167          u_scan/count_signed[0] to u_scan/stage3_product2[18]
u_issue      244          u_fifo/read_binary[0] to u_issue/count[2]
u_bin0       264          u_issue/issue_pixel[1] to u_bin0/event_last[14]
u_fifo       282          core_reset_q to u_fifo/read_binary[2]
u_bank1      296          u_bank1/from_history2 to u_bank1/increment_word[29]
u_trf        309          u_issue/issue_pixel[1] to u_trf/g_row[19].stored_time[4]
u_router     377          core_reset_q to u_router/op_valid[1]
===========  ===========  ==================================================================

The crossing bound from the FIFO words into the issue window (one core
period) has over 300 ps to spare.

The bank read path (SRAM to ``data_word``) has about 600 ps of slack and
the SRAM inputs over 520 ps. Hold into the SRAMs at FF is -10.8 ps with
ideal clocks (wdata_in, waddr_in), which the early SRAM clock of the
clock plan is meant to cover.

Size. The placed lane has 26,061 cells, 8.6% over the planned 24,000.
Synthesis of the first RTL at other pixel counts gave:

======  ================  ==========================  ===========================
PIXELS  synthesis cells   register file cells         placed cells, current RTL
======  ================  ==========================  ===========================
64      25,698            9,007                       26,061 (placed)
56      24,460            7,763                       about 24,820
48      23,496            6,799                       about 23,860
======  ================  ==========================  ===========================

Only the register file and the capture logic change with PIXELS. The
estimates take the current placed count less the register file's
reduction.

Not checked in this run: scan flops (timing excludes their setup cost),
clock tree, routing and hold at FF with a real tree.
