seq-1: make signoff's sequencing on built stages
================================================

``make signoff`` was changed in commit 6936963: both levels' parts start
at ``dcm``'s final database, netlist and parasitics (``make final-db``),
and ``dcm``'s sign-off run waits for ``build/signoff/dcm_eco-route.done``,
which the ECO's part writes when its route has ended. Before the release
run trusts five hours to it, this run made the whole target once on
stages that were already built, so that every recipe runs with the real
tools and only the long stages are skipped.

Method
------

The clone of run eco-2, brought to commit 5d23542, whose build folder
holds eco-2's ECO stages and, through a link, route-16's ``dcm`` stages.
``make signoff`` from 06:00:16 on 2026-12-26, beside CI run ci-20. No
stage's inputs had changed, so the content stamps kept every ``dcm``
stage and every ECO step as built; the GDS recipes did not run, the views
(both levels), both sign-off runs and every check did.

Results
-------

- ``make final-db``: nothing to do (06:00:16). The ECO's part made the
  release's files and found steps 1 to 5 built; its route ended at
  06:01:00 and wrote the file.
- ``dcm``'s part wrote its five views side by side (to 06:01:34), found
  the file there, and started its sign-off run at 06:01:34; the ECO's
  part wrote its views and started its own at 06:02:16, so the two
  sign-off runs ran side by side (with CI beside them) and took about 35
  minutes each.
- SIGNOFF PASS ``dcm``, 27 passed (setup +33.1 ps, hold +2.5 ps, 62.32 mW,
  624,574 um: route-16's figures), then scan shift (16 of 16 chains),
  four-state, clock, targets and picture passed; the part ended at
  06:37:34 with nothing failed. SIGNOFF PASS ``dcm_eco``, 28 passed
  (eco-2's figures), ``make eco-kit-check`` passed beside it; the part
  ended at 06:37:03 with nothing failed.
- The target itself then printed ``make signoff: failed:`` with nothing
  after it and stopped with an error. Each part writes its list of
  failures to ``build/signoff/<part>.failed``, and an empty list is one
  newline; the target took any file of non-zero size for a failure, so a
  ``make signoff`` in which everything passed would have failed.
  (Route-15, the only earlier whole run, had real failures to list.)
  Commit 9eb7d92 counts a part as failed only if its file holds more than
  white space.
- The fixed target was run again in the same clone with the sign-off
  command and both levels' make files replaced by stubs that print and
  succeed (the checks ran for real), from 06:38:17: both parts passed
  (``dcm``'s ended at 06:42:23, the ECO's at 06:41:30) and the target
  printed ``make signoff: every part passed``.
