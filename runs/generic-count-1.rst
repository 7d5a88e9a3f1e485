generic-count-1: first cell count
=================================

We counted the RTL at ``CONTEXTS_PER_HOST`` = 2 with Yosys's generic
synthesis, before any kit mapping, because the flow's synthesis stage is not
written yet. The macros and the clock-gate cell were black boxes. The
command was ``scripts/generic_count.sh``, at commit "Write the two port
assertions as immediate assertions".

::

    47706 cells
     3122   $_DFFE_PP_
     1489   $_DFF_P_
     2479   $_SDFFE_PP0P_
      606   $_SDFF_PP0_
       93   ICGx1_ASAP7_75t_L
       60   $mem_v2
       10   macros (6 fakeram_256x128, 2 fakeram7_256x34, 1 fakeram7_256x32, 1 fakeram7_64x256)

- The flops add up to 8,130, against the plan's estimate of 8,500.
- The 60 ``$mem_v2`` cells are small queues that Yosys keeps as memories
  here. The kit mapping turns them into flops, so the flop count will rise.
- Generic gates are not ASAP7 cells. The count after kit mapping can differ
  by a large factor either way, so this run does not choose
  ``CONTEXTS_PER_HOST``. Only 2 was tried.

Not done: the kit mapping, and counts at 3 and 4 contexts a host.
