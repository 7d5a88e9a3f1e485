synth-1: first kit synthesis
============================

``make -f flow/flow.mk synth`` at ``CONTEXTS_PER_HOST`` = 2, with the
settings of ``flow/config.mk`` (LVT, RVT and SLVT with LVT first, CORNER WC,
empty adder map, ``-noabc``) and the flops without a scan twin barred.
Synthesis took 1 minute 39 seconds.

::

    63919 cells
    Chip area for module '\dcm': 18844.323520
     9362   DFFHQNx1_ASAP7_75t_L
       93   ICGx1_ASAP7_75t_L
       10   macros

- The count is 28% over the planned 50,000 cells at the smallest context
  count the specification allows (2). More contexts add cells, so 2 is the
  value nearest 50,000 and stays. Counts at 3 and 4 were not run.
- An earlier scratch run with the stock flop list (``DFFHQx4``, no scan
  twin) gave 60,847 cells and 19,152 um2. It is not reproducible from the
  repository and served only to find the fault below.
- The first attempt stopped at Yosys's ``check -assert`` with 60 unmapped
  memories: the walker contexts and pointer-cache entries, each written from
  its own gated clock, were unpacked arrays. Declaring them packed fixed it.
- Every flop is ``DFFHQNx1``, the smallest drive, which the kit update bans.
  The ECO will have to resize all of them unless synthesis is steered to a
  larger drive first.

Timing at SS with the functional constraints and no wire load, read with
``sta`` on the synthesized netlist, has its worst core_clk path from a host
request input (470 ps outside budget) through the window check into the
request buffer::

    Startpoint: h4_req_addr[29] (input port clocked by core_clk)
    Endpoint: g_host[4].u_port.buffer_status[1]$_DFFE_PP_
                     7.1   slack (MET)

With wires this path will fail. The fix is to register the request at the
port before the window check, which moves the check one stage later. That
change is not made yet.
