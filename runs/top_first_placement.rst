Top: first synthesis and placement with the lane abstract
=========================================================

The top was synthesized with the lanes as black boxes and placed with the
placed lane's abstract (LEF, and Liberty written one corner a session from
the lane SDC without ``set_driving_cell``). The outline follows from the
row of lanes: eight lanes of 68.364 x 134.730 um at a pitch of 76.464 um
(8.100 um channels), a core of 603.612 x 201.420 um and a die of
606.204 x 204.120 um (2.97:1). The south strip under the lanes is
66.690 um high.

Synthesis gave 23,218 cells, of which four are SRAMs and eight are lanes.
The largest units are ``u_slope_unit`` (9,749) and ``u_readout_arbiter``
(6,387, mostly the two sum entries of each lane). The top's own logic is
66% over the planned 14,000 cells and within the locked 28,000.

Three runs decided the flow:

1. Detailed placement failed on 435 cells (``DPL-0036``). buffer_ports had
   put an input buffer at every event pin, which lies 1.35 um above a lane
   where there are no rows, and repair had buffered ``evt_rst_n`` along
   the north edge over the lanes. The event data nets now stay unbuffered,
   since each runs straight into the lane pin below it, and the channels
   between lanes stay open for 10.8 um at their north ends, where the
   ``evt_rst_n`` buffers go.
2. Detailed placement then legalized every cell but failed its row check
   on 6,426 end caps and taps in the channels under the hard blockages.
   The flow now removes the channel rows below the openings, with their
   end caps, instead of blocking them.
3. ``repair_timing`` stopped with ``EST-0104 inconsistent parasitics
   state`` after the supply pins of new buffers were connected in the same
   session. Design repair and setup repair are now two stages, and each
   stage estimates its wires again after connecting supply pins.

::

    stage repair_design setup_wns_ps -42.7 setup_tns_ps -102.6 hold_wns_ps -19.7 cells 26980
    stage repair_timing setup_wns_ps 9.4 setup_tns_ps 0.0 hold_wns_ps -19.7 cells 26980

The worst setup path runs from the arbiter's slot select through the
16-way entry multiplexer into the slope unit's operands. Of its 831 ps,
370 ps are the buffered fanout of ``slot_select`` across entries that lie
under six lanes:

::

    u_readout_arbiter/slot_select[8] -> u_slope_unit/op_two[2]    9.4 ps
    u_readout_arbiter/slot_select[4] -> u_slope_unit/multiplicand_double[39]    21.5 ps

Hold with ideal clocks is -19.7 ps at FF, all at the SRAM inputs
(``u_cal_store/dark_ram_address``, ``u_flux_map/u_buffer1.write``).

Not checked: the top's timing inside the lanes (the abstract has none),
flat timing, scan, the clock tree and routing. The lane abstract is from
a placed lane with ideal clocks, so port timing at the lane boundary is an
estimate until the lane's routed views exist.
