Run 11: post-route ECO with every net routed
============================================

Run 11 checks the fix for run 10's four unrouted nets. It is ``make
signoff-base SIGNOFF_ARGS=--record`` in a clean checkout of d705d11 whose
build folder was seeded with run 10's stage outputs up to the routed
database. The stamps hold the content of each stage's inputs, so make
resumed at the post-route ECO stage, whose script had changed, and ran the
final stage after it.

The ECO made the same repairs as in run 10, and now routed every net::

    eco: after repair, 11 instances added, 24 resized, 0 moved, 0 removed
    eco: 84 nets to reroute
    eco: detailed route done at 3124 s
    eco: every signal net is routed
    eco: end, setup WNS -0.5 ps at SS, hold WNS 1.7 ps at FF and 10.4 ps at
         SS, 0 pins over the slew limit at SS and 0 at FF

.. list-table::
   :header-rows: 1

   * - Figure, post-route ECO
     - Run 10
     - Run 11
   * - Setup WNS at SS, start (ps)
     - -2.9
     - -2.9
   * - Setup WNS at SS, end (ps)
     - +2.9
     - -0.5
   * - Hold WNS at FF, end (ps)
     - +1.7
     - +1.7
   * - Pins over 120 ps at SS, start and end
     - 2, 0
     - 2, 0
   * - Signal nets without wires
     - 4
     - 0

Diagnosis
---------

The worst path at the end runs from ``cfg_pattern[44]_reg`` through the
slew buffer ``wire42655`` that the ECO added, to
``u_lane1.u_search.first_hits[11]_reg``. In run 10 that buffer's output net
was one of the four without wires, so it had no parasitics and its delay was
left out, which is why run 10's end read +2.9 ps. Routed, the net is longer
than the Steiner estimate with which the ECO sized the path, and the path
misses by 0.5 ps. The 2 ps setup margin of the ECO does not cover an
estimate error of this size on a new net.

Fix
---

A second round of the same script now follows the first as a stage of its
own (``5_4_eco``). It reads the first round's database and its extracted
SPEF, so it repairs what the routed wires of the first round's changes
miss, and it copies its input when nothing misses. The detailed router
restarts in a new session, because extraction drops the router's patches
from the wires in memory. The ECO revision gets the same second round. A
round costs about 50 minutes, most of it in the detailed router's pin access
for the whole block. The second round has not run yet.

What was not checked
--------------------

The sign-off run on this database was started and did not finish before the
session ended, so none of its checks are recorded here.
