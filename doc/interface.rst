Watrous-HFE interface
=====================

This is what you see at the ports and registers of ``hfe_top`` and of the
lane partition ``hfe_lane``. Number formats, the register map and the reset
outcomes are given in the specification. Every port listed here is a port of
the RTL, scan ports included.

Top ports
---------

==================  =====  ==========  =======  ===========================================
port                dir    width       clock    use
==================  =====  ==========  =======  ===========================================
core_clk            in     1           -        core clock, 1.125 GHz, southwest corner
core_rst_n          in     1           async    core reset, active low
evt_clk             in     8           -        event clock of lane l on bit l, 500 MHz
evt_rst_n           in     1           async    event reset of all lanes, active low
evt_data            in     432         evt_clk  lane l at [54l+53:54l], slot s of a lane at
                                                [27s+26:27s] = {valid, pixel[5:0], time[19:0]}
reg_clk             in     1           -        register port clock, 100 MHz
reg_rst_n           in     1           async    register port reset, active low
reg_req             in     1           reg_clk  request, four-phase
reg_write           in     1           reg_clk  1 for a write; stable while reg_req is high
reg_addr            in     12          reg_clk  word address; stable while reg_req is high
reg_wdata           in     32          reg_clk  write data; stable while reg_req is high
reg_ack             out    1           reg_clk  acknowledge
reg_rdata           out    32          reg_clk  read data, valid while reg_ack is high
flux_valid          out    1           core_clk stream word valid
flux_ready          in     1           core_clk ISP ready
flux_last           out    1           core_clk last word (255) of a frame
flux_data           out    64          core_clk two pixels' flux, even pixel in [31:0]
scan_clk            in     1           -        scan shift clock, 100 MHz
test_mode           in     1           static   1 in shift mode
scan_en             in     1           static   1 in shift mode
scan_in             in     36          scan_clk chain inputs
scan_out            out    36          scan_clk chain outputs
==================  =====  ==========  =======  ===========================================

Lane ports
----------

All lane ports but the event group are on the south edge. Every lane port is
registered at the pin on both sides of the boundary.

==================  =====  ======  ========  ==============================================
port                dir    width   clock     use
==================  =====  ======  ========  ==============================================
core_clk            in     1       -         core clock; carries scan_clk in shift mode
core_reset          in     1       core_clk  synchronous core reset from the top, active high
evt_clk             in     1       -         the lane's event clock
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

The lane starts with 0 fit credits to give and the top starts with 4 fit
credits for each lane. The lane starts with 2 sum credits and the top returns
one for each sum entry it frees.

Register port protocol
----------------------

The register port is four-phase on reg_clk. You raise ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, wait for ``reg_ack``,
take ``reg_rdata`` on a read, drop ``reg_req``, and wait for ``reg_ack`` to
fall before the next request. ``reg_ack`` is low while reg_clk's logic is in
reset, and no request is acknowledged while the core is in reset.
