Run gr-3: route-17's global-route estimate against extraction, endpoint by endpoint
===================================================================================

The closure aims for the global route's setup slack to lie within 15 ps
of the extracted one. Route-15 and route-16 judged it from the worst
slacks and the next extracted endpoint; route-17 read +2.5 ps at its last
global route and -5.4 ps extracted, and its endpoints were not compared
one by one. This run compares every endpoint of route-17.

Method
------

``scripts/compare_parasitics.py`` (the comparison of ``make parasitics``)
now also writes every timing endpoint's setup slack at SS under the
estimate and under extraction, and prints a table of the differences,
with a near-critical set of the endpoints whose either slack is under
100 ps; the change is committed with this record. It ran at 4 threads
from a checkout of a4670a0 with that change, on route-17's files, beside
the replay of run drt-2::

    scripts/compare_parasitics.py 6_global_route.odb 8_routed.spef \
      --segments 6_global_route.segments --threads 4

- Estimate: route-17's global-route database with the stage's own route
  segments (its last route, after the hold round) and the values of
  ``set_parasitics_estimate``. It reads a worst slack of +2.5 ps, the
  stage's last figure.
- Extraction: route-17's ``8_routed.spef`` (OpenRCX on the routed wires,
  before the threshold-voltage swaps): -5.4 ps worst, as in the run.
- Both on the same cells and constraints, with only the slow corner
  loaded; 4 min 51 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Extracted 15 ps or more below the estimate
     - Extracted 15 ps or more above
     - Mean, extracted minus estimate
     - Range
   * - all timed
     - 19,971
     - 133
     - 6,390
     - +10.3 ps
     - -34.3 to +78.0 ps
   * - either slack under 100 ps
     - 530
     - 24
     - 287
     - +14.5 ps
     - -32.6 to +78.0 ps

So the aim is missed on route-17: 24 near-critical endpoints read
extraction more than 15 ps below the estimate, and 287 more than 15 ps
above it. Extraction is the more optimistic on the whole (in the same
report the estimate's capacitance runs high on M2 and M3 and on short
nets: extracted over estimated 0.66 on M2, 0.76 on M3 and 0.84 on 2,000
nets drawn at random), but the worst endpoints go the other way:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Estimated
     - Extracted
   * - ``u_lookup.u_pointer_cache.stage_digits[4]``
     - +63.6 ps
     - +30.9 ps
   * - ``u_lookup.fq_vbn[33]``
     - +23.5 ps
     - -3.7 ps
   * - ``u_lookup.fq_vbn[21]``
     - +23.4 ps
     - -3.6 ps
   * - ``u_lookup.fq_vbn[9]``
     - +21.1 ps
     - -5.1 ps
   * - ``u_lookup.fq_vbn[45]``
     - +20.9 ps
     - -5.4 ps

The worst extracted path, to ``u_lookup.fq_vbn[45]``, was read in both
states (``report_checks`` in a scratch session on the same files, 1
thread). Under extraction it starts at ``u_node_store.ret_valid[0]``
(launch clock 293.2 ps), under the estimate at
``u_node_store.ret_host[11]`` (327.0 ps); both reach ``_084882_/Y``
within 0.5 ps (753.5 and 754.0 ps). From there to D the common 15 stages
take 599.5 ps estimated and 622.3 ps extracted. Most of it (18.6 ps)
lies in three gates, ``_085295_``, ``_085296_`` and ``_085297_``, and their
wires, whose output nets carry 0.7 to 1.7 fF more extracted load and
whose slews read up to 13.1 ps worse; the stages after the outputs of
``_084882_`` and ``place6905`` (1.4 and 2.7 fF more) add 9.9 ps, and the
other gates read up to 2.1 ps faster extracted. The capture clock arrives 7.3 ps earlier extracted (240.4
against 247.7 ps), and the pessimism removal gives 4.3 ps back. So this
miss is spread over many short nets of one near-critical path and its
capture clock, not one detour as in gr-2. Route-17 mended it with 68
threshold-voltage swaps (+40.6 ps); no change to the estimate was made
or run.

Not done: the causes of the other 23 near-critical misses were not read;
the estimate's values were not changed, since any change to dcm's stages
would need a whole dcm run to be judged.
