route-17: make signoff from a clean clone, both levels, SRAM checks with their margin
=====================================================================================

``make signoff`` on a fresh clone of commit dd0c86d with an empty build
folder, started at 14:43:59 and left to run unattended. dd0c86d closes
the ready outputs at the edge at which the synchronized core reset acts,
clears the APB-side status copies while the synchronized ``cfg_valid`` is
low, and adds ``set_timing_derate -cell_check`` of 1.10 on the SRAMs, so
that their setup and hold checks carry the specification's 10% (55 ps
against the typical view's 50 ps). At 15:11, during the tree stage, the
clone was fast-forwarded to d331f65, which changes only the testbench
(run ``core_reset_alone``), ``design.json`` and the documents; no stage
reads them, and the sign-off runs read the new bench. Stages ran at 14
threads. The machine was shared with CI run ci-22 (15:12 to 15:36,
placement to the first minutes of the detailed route) and with short
single-thread analyses.

Stages to the final database
----------------------------

::

    OUTLINE cells 8496.1 um2, macros 11084.2 um2, core 230.958 x 164.700 um, utilization 51.47%
    TIMING detailed placement: setup WNS 31.1 ps, TNS 0.0 ps            (repair stage)
    TIMING scan order: setup WNS -55.6 ps, TNS -1031.7 ps              (tree stage)
    TIMING setup repair: setup WNS 20.1 ps, TNS 0.0 ps
    [INFO RSZ-0032] Inserted 2308 hold buffers.
    TIMING hold WNS 10.0 ps
    TIMING detailed placement: setup WNS 9.0 ps, TNS 0.0 ps
    TIMING global route: setup WNS -27.7 ps, TNS -213.2 ps
    PORT HOLD MARGIN 15 ps on 661 inputs
    [INFO RSZ-0032] Inserted 110 hold buffers.
    TIMING repair_timing: setup WNS 26.1 ps, TNS 0.0 ps
    TIMING final global route: setup WNS 2.5 ps, TNS 0.0 ps
    ELECTRICAL global route: 0 slew, 0 capacitance misses after 1 rounds
    TIMING hold WNS -4.9 ps, both modes, before the hold round
    [INFO RSZ-0032] Inserted 11 hold buffers.
    TIMING hold WNS 10.1 ps, both modes

The SRAMs' hold check of 55 ps took the tree stage's hold buffers from
539 (route-16) to 2,308. Of these, 556 lie on chains that end at an SRAM
input (322 drive a ``wd_in`` pin directly); the rest sit at drivers ahead
of the fanout that reaches the SRAMs. The last global route had no
overflow and 735,514 um of wire (route-16: 754,031 um). The final database
holds 2,429 hold buffers (route-16: 812) and 64,373 cells (62,573).

The detailed route (15:26 to 16:15, fill placed after it) went 17,703 /
1,972 / 1,143 / 12 / 2 / 2 / 0 violations in 10.3, 13.2, 8.4, 3.8, 10.7
and 0.4 minutes, 46 min 55 s in all, with a peak of 37.2 GB in its fifth
iteration (route-16: 17,069 / 1,885 / 930 / 13 / 0 in 1 h 27 min, 29.8
GB). No DRT-1231 stop.

::

    ECO detailed route left 0 markers
    TIMING routed: setup WNS -5.4 ps, TNS -17.8 ps, hold WNS 1.6 ps
    ELECTRICAL routed: 9 slew, 0 capacitance misses
    VT SWAP pass 1: 56 swaps, setup 26.7 ps, hold 1.6 ps
    VT SWAP pass 2: 10 swaps, setup 40.6 ps, hold 1.6 ps
    ECO 1 threshold-voltage swaps for slew
    HOLD SWAP pass 1: 1 swaps, hold 1.6 to 6.9 ps, setup 40.6 ps
    TIMING after swaps: setup WNS 40.6 ps, TNS 0.0 ps, hold WNS 6.9 ps

The worst extracted endpoint is ``u_lookup.fq_vbn[45]`` at -5.4 ps,
against +2.5 ps worst at the last global route; route-16's endpoint
``g_walker[0].u_walker.ctx_level[1]`` to
``u_lookup.u_pointer_cache.stage_level`` is not among the 40 worst. The
endpoints of the two were not compared one by one in this run. Sixty-eight
swaps closed setup and hold without a wire changed, so no routed-database
round was needed.

dcm's sign-off run
------------------

``signoff run signoff/dcm.toml --out build/signoff/full --record``, from
``make signoff``'s ``dcm`` part once the ECO's route had ended (17:02:33
to 17:18:19)::

    PASS  lock, placement, size, structure, grid, design, bench (16 of 16), equiv, coverage,
          crossings, parasitics, electrical, slack (36 of 36), corners, macros, lvs, gatesim,
          power, routing, ir, drc, mutants, rtl, exceptions, clocks, constrained, sdc, goals
    N/A   rebuilt, frozen, antenna (the kit has no antenna rules), levels, faults, record
    SIGNOFF PASS dcm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-17
     - route-16
   * - SRAM setup and hold checks
     - 55 ps (10% margin)
     - 50 ps (typical view alone)
   * - setup, functional mode, SS / TT / FF
     - +40.6 / +202.3 / +258.4 ps (register paths alone +40.6 / +231.3 /
       +293.0 ps; at TT and FF the output paths to ``fm_rsp_data`` set it)
     - +33.1 / +202.5 / +263.5 ps
   * - hold, both modes, SS / TT / FF
     - +12.3 / +10.2 / +6.9 ps
     - +17.8 / +13.2 / +2.5 ps
   * - static drop VDD / VSS
     - 1.26% / 1.34%
     - 0.99% / 1.18%
   * - power (TT, workload run)
     - 62.50 mW
     - 62.32 mW
   * - clock slew at TT, ``core_clk`` port skew at SS
     - 34.5 ps, 38.3 ps
     - 46.0 ps, 24.0 ps
   * - wire
     - 606,880 um
     - 624,574 um
   * - cells on the final database, hold buffers
     - 64,373, 2,429
     - 62,573, 812

Worst setup at SS: ``u_node_store.ret_entry[62]`` to node-store bank 0's
``addr_in[2]``. Worst hold at FF: ``u_command_engine.eng_wdata[126]`` to
bank 1's ``wd_in[126]``, against the 55 ps check; at SS and TT the worst
hold is ``scan_in[5]`` to a pointer-cache scan input. The lock check
passed (the clone lies in the working folder beside the lock). Coverage
99.845% of lines and 97.789% of branches; mutants 30 of 30 and 20 of 20
caught. The drop peaks at ``clkbuf_1_1_0_core_clk`` (VDD, 8.79 mV) and
``clkbuf_sram_5`` (VSS, 9.35 mV).

The ``dcm`` part's own checks then passed (17:20:49, nothing failed):

::

    SCAN SHIFT PASS: 16 of 16 chains pass, 9156 stages, ... 835 shift cycles (broken copy rejected)
    FOUR-STATE PASS (run with core_rst_n at X rejected)
    CLOCK core_clk: 8686 sinks, insertion mean 267.8 ps, min 242.6 ps, max 312.5 ps, skew 69.9 ps
    CLOCK core_clk: SRAM clock pins from 261.1 to 312.5 ps
    CLOCK core_clk: 700 port registers, insertion mean 265.4 ps, from 248.7 to 306.0 ps
    CLOCK apb_clk: 480 sinks, insertion mean 236.7 ps, min 216.8 ps, max 260.3 ps, skew 43.5 ps
    PASS SLVT share: 6.13% of 64373 cells (LVT 15768, RVT 44657, SLVT 3948), at most 28.0%
    PASS starting utilization: 51.47%, at most 52.0%
    PICTURE build/flow/stages/9_floorplan.png: 1200 x 968 pixels, 64373 cells, 10 macros

The clock tree is within its caps (350 ps and 80 ps) but outside the
specification's aim of 260 to 300 ps and 50 ps skew, and outside the kit
update's entry aims of 320 ps and 65 ps: one SRAM clock pin arrives at
312.5 ps (route-16: 284.9 ps), which sets both the maximum and the skew.
The picture is ``runs/route-17-final.png``.

.. image:: route-17-final.png
   :width: 600

Kit-update ECO
--------------

The ``dcm_eco`` part started at 16:24:49 beside ``dcm``'s, on its final
database:

.. list-table::
   :header-rows: 1

   * - Step
     - Time and result
   * - kit update's files, 1, extraction under the release's rules
     - 16:24:49 to about 16:27: setup +2.3 ps at SS, hold +7.8 ps at FF
       (shift +2.8 ps), 16 slew, capacitance or fanout misses, worst
       clock-pin slew 56.7 ps; ``core_clk`` 276.1 ps mean, 323.4 ps
       maximum, 74.7 ps skew (SRAM clock pins 268.9 to 323.4 ps)
   * - 2 to 4, swaps, legalization, repair on estimates (beside step 1)
     - to 16:27:48: 9,113 SDFHx1_L and 2 SDFHx1_SL to SDFHx2, 2,154 cells
       moved (at most 3.4 um), 9 buffers in 6 nets for slew (at most 11.1
       um moved)
   * - 5, ECO route and extraction (14 threads)
     - 16:27 to 17:02:15: 19,083 nets rerouted (619 clock nets), detailed
       route 16:30:09 to 17:00:43 with 14,132 / 460 / 23 / 0 markers in
       13.8, 12.1, 2.9 and 1.4 minutes; setup +19.0 ps, hold +4.6 ps
   * - 6, timing on extracted wires (14 threads)
     - 17:02 to about 18:20: 98 threshold-voltage swaps for setup to +30.9
       ps, SLVT 6.19% of 64,382 cells; 18 slew and capacitance misses left,
       so 12 buffers in 9 nets and 1 hold buffer, legalized with every
       other cell locked (at most 15.0 um), and a second route of those 23
       nets from 17:14:27 to 18:18:00; setup +30.7 ps, hold +6.3 ps
   * - 7 and 8, final database, GDS, views
     - 18:18 to 18:23:48: final database, GDS, reports and views; setup
       +30.7 ps at SS, hold +6.3 ps at FF (shift +1.6 ps), worst clock-pin
       slew 56.6 ps in the ECO's own report

The second route stopped twice on DRT-1231, each time in its first repair
iteration and on the scan-enable pins of two swapped flops::

    [ERROR DRT-1231] Pin g_host\[3\].u_port.queue_block\[50\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin g_walker\[6\].u_walker.ctx_vbn\[6\]$_DFFE_PP_/SE does not have access point
    ECO route attempt 1: DRT-1231 on g_host\[3\].u_port.queue_block\[50\]$_DFF_P_/SE, net net10645 loses its wires
    ECO route attempt 1: DRT-1231 on g_walker\[6\].u_walker.ctx_vbn\[6\]$_DFFE_PP_/SE, net net10739 loses its wires
    ECO route attempt 2: DRT-1231 on g_host\[3\].u_port.queue_block\[31\]$_DFF_P_/SE, net net10648 loses its wires
    ECO route attempt 2: DRT-1231 on g_walker\[7\].u_walker.queue_vbn\[19\]$_DFFE_PP_/SE, net net10623 loses its wires
    ECO route iteration 0 (mode 3): 272 markers, 641 s
    ECO route iteration 2 (mode 0): 0 markers, 40 s

The route's retry destroyed those nets' wires, computed pin access again
and routed again; the third and last allowed attempt ended at zero
markers. Each attempt reran the whole-block first iteration (11 to 12
minutes for 23 changed nets), so the two stops cost about 40 minutes.
On the database after the swaps (before the sizing step's buffers), the
named flops' row neighbours abut them without overlap; the cause is not
read. Had the third attempt stopped too, the ECO part
would have failed.

``signoff run signoff/dcm_eco.toml --out build/signoff/dcm_eco --record``
(18:23:48 to about 18:38), with ``make eco-kit-check`` beside it::

    PASS  lock, placement, size, grid, structure, design, bench (16 of 16), crossings, equiv,
          macros, parasitics, electrical, slack (36 of 36), corners, coverage, frozen (0 changes
          to logic, ports, pins, pin order and outline), lvs, gatesim, power, routing, mutants,
          drc, ir, rtl, exceptions, clocks, constrained, sdc, goals
    SIGNOFF PASS dcm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS banned cells: none of the 39 banned cells is used
    PASS macro place: all 10 macros keep their place and orientation
    PASS SLVT share: 6.19% of 64395 cells (LVT 15798, RVT 44608, SLVT 3989), at most 28.0%
    CLOCK core_clk: 8686 sinks, insertion mean 276.2 ps, min 248.7 ps, max 322.1 ps, skew 73.5 ps
    eco-kit-check: every check and bad case passed

Setup +30.7 / +209.0 / +264.7 ps and hold +16.6 / +11.7 / +6.3 ps at SS /
TT / FF (functional mode; shift hold the same; at TT and FF the output
paths to ``fm_rsp_data`` set setup, the register paths reading +218.4 and
+280.8 ps), worst setup at SS
``u_command_engine.state[3]`` to ``u_allocator.op_alloc``, worst hold at
FF ``u_allocator.op_data[25]`` to the allocator bitmap's ``wd_in[25]``;
static drop VDD 1.29% (at ``clkbuf_1_1_0_core_clk``), VSS 1.35%, 62.67
mW; clock slew 35.4 ps at TT, ``core_clk`` port skew 40.5 ps at SS; 608,891
um of wire, 0 router violations. ``make signoff`` then printed "every part
passed" and returned 0 at 18:38:26.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 14:43:59 to 14:46:46 (3 min)
   * - floorplan
     - to 14:48:18 (2 min)
   * - global placement and scan stitching
     - to 15:04:22 (16 min)
   * - repair
     - to 15:06:18 (2 min)
   * - clock tree, scan order, setup and hold repair
     - to 15:10:13 (4 min)
   * - global route, repairs, second global route, electrical and hold rounds
     - to 15:25:44 (16 min)
   * - fill and detailed route (14 threads)
     - to 16:15:28 (50 min, the route itself 46 min 55 s, peak 37.2 GB)
   * - ECO stage: extraction and swaps, no round
     - to 16:23:49 (8 min)
   * - final database
     - to 16:24:49 (1 min): **1 h 40 min 50 s from the clone**
   * - dcm part: GDS, reports, views
     - 16:24:49 to 16:27:12
   * - dcm part: waiting for the ECO's route
     - 16:27:12 to 17:02:15
   * - dcm part: sign-off run, scan shift, four-state, clock, targets, picture
     - 17:02:33 to 17:20:49 (sign-off run 15 min 46 s)
   * - ECO part, beside the dcm part
     - 16:24:49 to 18:38:26 (2 h 13 min 37 s, of which about 40 minutes
       were the two DRT-1231 stops of the second route)
   * - **make signoff, both levels**
     - **14:43:59 to 18:38:26, 3 h 54 min 27 s**

Both levels were built and signed off by one uninterrupted ``make
signoff`` from a clean clone, within five hours. The detailed route ran
in 47 minutes against 1 h 27 min in route-16 at the same thread count on
fewer wires (606,880 um against 624,574 um) and more markers in its first
iteration; we did not read why the route went faster on this machine.

Release runs
------------

After the run, the clone was fast-forwarded to commit 52f7b1f (documents,
pending list and ``runs/signoff.csv`` with this run's figures), and
``signoff run signoff/dcm.toml --release --out build/signoff/release-dcm``
and the same for ``dcm_eco`` ran side by side, beside CI runs ci-23 and
ci-24 (18:42:11 to 19:11:57)::

    SIGNOFF PASS dcm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both compared the lock (2 of 2) and the record (23 of 23 figures within
tolerance of ``runs/signoff.csv``).

Not checked in this run: the kept-wire count of the ECO route
(``scripts/eco_kept_wires.py``), and a per-endpoint comparison of the last
global route with extraction.
