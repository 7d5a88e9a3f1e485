Run route-10: one context a host, synthesis to global route
============================================================

``make global-route`` in the working build folder (8 threads) on the RTL
with ``CONTEXTS_PER_HOST`` = 1, with the flow scripts of run route-9
unchanged. The run stopped after the global-route stage by design, to judge
the new netlist and outline before detailed routing. Synthesis to the end of
global route took about 30 minutes.

Why one context
---------------

The bench's ``miss`` run at one context a host gave the same figures as at
two (``signoff run --only lock,design,bench,coverage,mutants`` on the
changed RTL in a scratch clone: bench 15 of 15, coverage 3 of 3, mutants 2
of 2 items)::

    figures: bench_hit_translations_per_cycle=0.9965 bench_cycles=4089
    bench_miss_node_reads_per_cycle=2.6392 bench_peak_node_reads=4

At two contexts (run route-9's sign-off) the bench read 0.9975, 2.6392 and
4. Both meet the specification's 2.5 reads a cycle and peak of 4, so the
sizing rule picks the value nearest the planned size, which is one.

Synthesis and outline
---------------------

Synthesis counted 62,245 cells (64,306 at two contexts), 18,654.8 um2 with
the macros. The floorplan stage derived the new outline::

    OUTLINE cells 8474.2 um2, macros 11084.2 um2, core 229.446 x 164.160 um, utilization 51.93%

The die is 231.606 x 166.320 um (38,520.7 um2). The die-area goal of the
RTL freeze at two contexts, 38,800 to 38,900 um2, is missed and listed in
``signoff/pending``. Every macro found its place by the same queries, and
the floorplan check passed 94 of 94 items on the placed database, with both
bad cases rejected (``make check``, ``check-bad-cases``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9 (two contexts)
     - route-10 (one context)
   * - Cells after synthesis
     - 64,306
     - 62,245
   * - Setup after placement repair
     - n/a
     - +19.2 ps
   * - Hold buffers in the tree stage
     - 3,721
     - 3,048
   * - Setup after the tree stage
     - n/a
     - +2.1 ps
   * - Setup at the first global route
     - n/a
     - -23.8 ps
   * - Setup at the second global route
     - -11.7 ps
     - -21.8 ps (TNS -81.0 ps)
   * - Hold at the second global route
     - -2.7 ps
     - +4.5 ps
   * - Overflow, wirelength
     - 0, 813,383 um
     - 0, 786,890 um
   * - Cells at global route, SLVT
     - n/a
     - 65,011, 5.93%

Global-route use by layer: M2 47.2%, M3 41.4%, M4 29.3%, M5 16.8%, M6
30.9%, M7 5.8%, no overflow. The worst paths at global route were not
read in this run. The database was not routed in detail, so there is no
extracted figure for this netlist yet.

Scratch tests of the next flow changes
--------------------------------------

These were run in scratch build folders on databases of this run and of
route-9, and are not yet part of a complete run.

- Tree stage on this run's repaired database with the APB reset
  synchronizer moved to the other ``apb_clk`` registers before the tree:
  both apb_clk register leaves now span under 3 um (139-144 x 148-151 um),
  where route-9's spanned 2 to 150 um in y. ``core_clk`` timing in the
  stage did not change (-20.0 ps after the tree, +2.1 ps at the end).
- Threshold-voltage swaps (``flow/eco_swap.tcl``) on route-9's ECO
  database and its extraction: setup -5.1 ps to +13.7 ps at SS, 107 swaps,
  15 other resizer changes undone, hold +5.0 ps at FF in both the
  functional mode and with scan enable free.
- The tree's double-spacing rule: the tree stage gives it to 182 clock
  nets, and none of them drives a register or SRAM clock pin; they drive
  only tree buffers and clock gates. Route-9's Metal Spacing markers on M1
  and M2 against the rails therefore sit at buffer and gate input pins of
  these root and trunk nets, not at register pins. Taking the rule off
  leaf nets, which was tried, changes nothing. A rule without M1 and M2
  layer entries has not been tried.
