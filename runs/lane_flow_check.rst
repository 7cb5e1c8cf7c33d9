Lane: flow check through global placement
=========================================

``make ci-flow`` takes the lane through global placement and reads the
database back in each mode. It fails on an unconstrained endpoint, an SDC
name that matches nothing, an SRAM that is unplaced, outside the core or
overlapping, and a supply pin that is not connected. Its first run failed
on two real faults and one false alarm.

::

    FAIL check_setup reports unconstrained or unclocked objects
    FAIL 1450 supply pins are not connected
      u_bank0/place1288/VDD
    [ERROR PSM-0069] Check connectivity failed on VDD.
    FLOW CHECK FAIL (func): 4 problems

Supply pins. The buffers that timing-driven global placement adds
(``place*``) had no supply connection, since the global connection ran
only in the power grid stage. Every stage now connects the supply pins of
new cells before it writes its database.

Grid check. ``check_power_grid`` also judges whether each cell touches a
rail, which cells that are not legalized yet cannot do. At global
placement the check now runs with ``-floorplanning``, and the full check
stays in the power grid stage.

Clock check. OpenSTA counted core_clk and evt_clk on all 545 event
registers, because its clock check ignores the case analysis that stops
core_clk at the event root multiplexer. Timing itself was right: no path
ran from core_clk to an event register. The root multiplexer was first an
AO22 cell, then three NAND2 gates, so that the unselected clock meets a
gate with a constant input; neither changed the check, nor did
``set_sense -stop_propagation``. The flow check now leaves out only the
multiple-clock test. The sign-off run's own setup check passed:

::

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL hfe_lane (not signed off): 5 passed

The same early run first failed ``sdc`` in shift mode, because the
functional ports had delays there but no ``[[timing.port]]`` entry. The
lane configuration now gives them the chains' 3 ns budget in shift mode.

==============================  ===========  ==========
check                           first run    after fix
==============================  ===========  ==========
unconnected supply pins         1,450        0
grid connectivity (VDD, VSS)    fail         pass
timing setup, func              fail         pass
timing setup, shift             pass         pass
flow check                      FAIL         PASS
==============================  ===========  ==========

The floorplan check (``make check-floorplan``) passes on the placed lane,
and ``make check-floorplan-bad`` shows it failing on the lane with
``u_bank2`` mirrored (three items: orientation, pin side, keep-out). Scan
chains are not checked yet, since the database holds no scan flops.
