cts-1: the core_clk tree against its insertion and skew caps
============================================================

``flow/cts.tcl`` on the placed and repaired database of run route-1, with
``flow/clock_report.tcl`` at SS, without derates, on estimated wires, over
all 8,960 ``core_clk`` register and SRAM clock pins. The figures include
the 33 to 37 ps that the SDC's driving cell (BUFx4) takes to charge the
port's wire up the central channel.

The stock tree (``BUFx12``, sink clustering, wire repair) gave::

    CLOCK core_clk: 8960 sinks, insertion mean 351.0 ps, min 300.5 ps, max 400.7 ps, skew 100.2 ps

Causes
------

- The builder treats the 83 clock gates as macro sinks on a tree of their
  own, forks the registers behind ``clkbuf_regs_0``, and its latency
  balancer holds the whole register tree back by two serial buffers
  (about 75 ps) to match the gated branches.
- The balancer sizes its delay buffers from its own model and misses by up
  to about 45 ps either way. ``delaybuf_7`` took 65 ps because it drives
  eight loads over about 60 um. Gated registers spread from 305 to 394 ps.
- The default clustering sized leaves by load and gave 5 to 31 registers a
  leaf, with leaf stages from 31 to 60 ps. Gate clusters spanned 176 um.
- The register tree has six H-tree levels of about 35 ps, a root buffer,
  a leaf and the two serial buffers: ten stages from the port.
- The wire repair of the tree placed an SLVT ``BUFx16f`` on a clock net.

Fixes kept
----------

- Register clusters of 20 within 40 um, gate clusters within 30 um.
- Every SLVT driver of a clock net is swapped for its LVT twin, and the
  stage stops if one is left (seen to fail on the stock tree's database).

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean
     - Min
     - Max
     - Skew
     - SRAM pins
   * - stock
     - 351.0
     - 300.5
     - 400.7
     - 100.2
     - 352 to 384
   * - kept settings, before repair
     - 340.8
     - 311.7
     - 384.6
     - 72.9
     - 342 to 375
   * - kept settings, after hold repair and legalization
     - 339.8
     - 301.0
     - 384.5
     - 83.4
     - 342 to 375

Tried and dropped: the builder without its insertion-delay mode (skew 172
to 186 ps, since gated registers come one gate and one gated tree late),
gates moved to upper register-tree levels (max 468 ps), a separate stock
tree for the gates (max 413 ps), removing the serial buffers and moving
each gate one stage (skew 121 to 144 ps), BUFx24 leaves, and a delay-buffer
derate of 0.5 (no effect). ``-balance_levels`` is obsolete in this build
(CTS-0132).

Still open: the maximum insertion (384.5 ps) and the skew (83.4 ps) are
over the specification's caps of 350 ps and 80 ps, and far from the aim of
260 to 300 ps and 50 ps. An own trunk with leaf-level balancing of the
register tree, together with removing the serial buffers, is the next step.
The full stage (about 10 minutes on 4 threads) put in 4,112 hold buffers
and ended at -4.4 ps of setup (TNS -14.4 ps) after legalization.
