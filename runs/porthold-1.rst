porthold-1: hold on input-port paths, global route against extraction
=====================================================================

Route-14's only sign-off miss was hold on one input-port path at FF:
``scan_in[12]`` through ``hold11307`` (BUFx2_R) and the port buffer to the
scan input of ``u_release_tracker.slot[7].slot_block[4]``, -3.3 ps (the
flow's own extracted timing read -5.5 ps). The global-route stage had
repaired hold to a 10 ps margin. This run reads, in scratch sessions at two
and four threads on route-14's databases, how much hold slack each input-port
endpoint loses from the global-route stage to extraction, and tries a
margin for those paths alone.

Method
------

Two sessions read ``constraints/func.sdc`` with the flow's libraries:

- route-14's global-route database with its saved route
  (``read_global_route_segments``) and ``estimate_parasitics
  -global_routing``, as the stage itself times;
- route-14's routed database with its extracted SPEF at both corners.

Each wrote ``report_checks -path_delay min -from`` every input, one path
per endpoint, at both corners in the functional mode and with scan enable
free; the endpoints were paired by name.

Loss of hold slack from global route to extraction
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Endpoints
     - Mean
     - 5th percentile
     - Largest
   * - functional, FF
     - 956
     - 3.3 ps
     - 12.9 ps
     - 24.0 ps
   * - functional, SS
     - 956
     - 8.0 ps
     - 23.0 ps
     - 38.2 ps
   * - scan enable free, FF
     - 5,975
     - 11.1 ps
     - 25.5 ps
     - 64.4 ps (scan enable to u_config_sync status registers, 743 ps of slack)

The miss itself had 10.1 ps at global route and -5.5 ps extracted (15.6
ps lost). The largest losses are on ``g_host[3].u_port`` registers; among
endpoints with less than 40 ps at global route, the largest loss at FF was
22.9 ps (32.2 ps to 9.3 ps). Input ports are timed from the register
nearest the tree's mean arrival, so a port path's hold moves with its
capture register's arrival against that mean; register-to-register hold
held at sign-off (route-14: no other endpoint under zero).

Margin trial
------------

On route-14's global-route database, every data input's minimum input
delay set 15 ps earlier (661 inputs, both clocks' references kept), then
the stage's hold repair inside an incremental route:

::

    HOLD before margin: 10.0 ps
    PORT HOLD MARGIN 15 ps on 661 inputs
    HOLD with margin: -4.9 ps
    [INFO RSZ-0046] Found 228 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 203 hold buffers.
    HOLD after repair with margin: 9.7 ps
    HOLD after repair, margin off: 10.0 ps
    SETUP: +2.3 ps, 0 slew and 0 capacitance misses

So port paths would leave the stage with about 25 ps against the largest
loss seen of 24.0 ps at FF. The global-route stage takes this margin for
its hold repairs from commit 31bf20b (``set_port_hold_margin`` in
``flow/global_route.tcl``); the constraints' own values come back before
its last report. Its effect on a routed database is not yet measured.
