Run 19: clock trim trial for the ECO revision's skew
====================================================

Run 18's ECO revision had 53.8 ps of routed ``core_clk`` skew at SS
against the project's own 50 ps, so ``make signoff`` failed on it and
release 1.1 was not declared. Run 19 is a trial of the fix, not a release
build: it starts from run 18's routed base database (``5_route.odb``,
copied with the stamps of the stages before it, which are unchanged by
content) in a scratch checkout, and reruns the base's post-route rounds,
its final stage and the whole ECO revision. Base on eight threads, ECO
revision on twelve, as ``make signoff`` runs them.

Cause
-----

Arrivals at every register and SRAM clock pin of run 18's two final
databases, timed as the own check times them (no derates, late arrival at
SS), showed:

- The base's latest sinks (484 to 492 ps) were two descriptor queue
  branches behind leaf buffers that the slew repair had added
  (``clkbuf_slew_9``, ``clkbuf_slew_10``). The tree stage had balanced
  each with a delay buffer of its own (``clkbuf_delay_774``, ``_776``,
  32 to 35 ps), and the slew repair's stage came on top. The trim, which
  read those new nets as placement estimates (478.1 and 480.8 ps), could
  only delay the rest of the tree towards them; routed, they arrived 10 to
  13 ps later than estimated, and the base ended at 48.8 ps.
- The ECO revision keeps the tree, but its rounds rerouted 1,839 of the
  3,210 clock nets (58,917 of 139,513 nets in all differ in the DEF): sink
  arrivals moved by -6.5 to +8.5 ps, and the earliest sink
  (``bus_out_valid_reg``) came 4.7 ps earlier, to 438.3 ps.

With 1.2 ps left under the aim in the base, the ECO revision's routing was
enough to break it.

Changes (bb746cf, 8f18f2f)
--------------------------

- ``flow/clock_trim.tcl`` first takes one buffer out of each late leaf
  group: a group whose latest sink arrives more than half the band after
  the median sink loses the slowest buffer on the single-load chain above
  its leaf driver, which clocks nothing but that group, if its earliest
  sink stays within the band. It then delays the early groups as before.
  The band is 38 ps, 12 ps inside the aim, for the ECO revision's rounds.
- The base loop's first round repairs the clock slew and trims again, on
  the first round's routed extraction (``ECO_LOOP_CLOCK_TRIM``).
- ``flow/eco.tcl`` counts an instance whose pins moved to other nets
  (pin swaps, loads of new or removed buffers) as a change (8f18f2f,
  below).

Base revision
-------------

First round (``5_3_eco``), on run 18's routed extraction with the slew
repair's 11 leaf buffers as estimates: 12 buffers taken out of late groups
(the two descriptor queue branches above among them), 135 delay buffers
ahead of 134 early groups. The loop's first round, on the routed
extraction: no late group with a buffer of its own, 161 delay buffers
ahead of 161 early groups. ``reports/eco_rounds.rpt``::

    round stage               setup SS   hold FF   hold SS slew SS/FF   added  resized  moved  rerouted  markers
    1     5_3_eco                 -6.8      -9.6       0.0        0/0     228        8      6       413        0
    2     5_4_eco_round1           1.0      -3.2       6.6        0/0     276        1      0       477        0
    3     5_4_eco_round2           2.2       3.1       8.1        0/0      30        1      0        61        0
    met after 5_4_eco_round2, 5_4_eco.odb is 5_4_eco_round2.odb

Run 18's base met after one loop round, at +2.3 / +3.0 ps. Own checks on
the final database (``make own-final``): all passed. Clock skew::

    clock_skew: core_clk slow    18169     442.0     462.2     485.5      43.4    50.0
    clock_skew: core_clk fast    18169     256.3     270.8     289.0      32.6    50.0

against run 18's 48.8 ps at SS and 34.1 ps at FF. The latest sinks are now
``u_lane1.u_slots.g_macro[2].u_sram.write_data_q`` (485.5 ps), a group whose
own delay buffer could not come out without taking its earliest sink below
the band, and the earliest ``u_lane1.u_out.stage_bytes`` (442.0 ps): the
loop round's second trim pass found siblings of trimmed groups up to 7 ps
earlier on estimates than routed, as in run 16.

.. image:: 19_base_final.png
   :width: 640

ECO revision
------------

The first rounds, from the new base's final database::

    round stage               setup SS   hold FF   hold SS slew SS/FF   added  resized  moved  rerouted  markers
    1     5_3_eco                -16.3      -3.4      11.2       27/0    1046      238     67      2653      183
    2     5_4_eco                 -5.2       2.8      11.8        5/0     263       35      8       558        0

``core_clk`` skew on ``5_4_eco`` and its extraction, timed as the own
check times it: 42.5 ps at SS (444.0 to 486.4 ps) and 27.8 ps at FF.

The loop then failed::

    3     5_5_eco_round1          -2.5       3.0      11.8        0/0      20        2      1        37        0
    4     5_5_eco_round2          -2.5       3.0      11.8        0/0       0        0      0         0        -
    5_5_eco_round2 changed nothing and misses setup -2.5 ps at SS; worst setup path from
    cfg_tolerance[29]_reg to u_lane3.pay_data[1]_reg, slack -2.5 ps

The round's log shows that repair did change something: two pin swaps took
setup from -2.53 to +3.25 ps. ``flow/eco.tcl`` counted only added,
resized, moved and removed instances, took the round for one that changed
nothing, and wrote its input as its result, so the swaps were lost and the
loop stopped as it should on a round without change. 8f18f2f counts an
instance with a pin on another net as reconnected, reroutes its nets and
counts it as a change in the loop; the loop test has a round that only
reconnects, which fails with the old count. The loop was then run again
from ``5_4_eco`` with that change.

The loop's rounds with 8f18f2f, from ``5_4_eco`` (figures on each round's
extraction)::

    round stage               setup SS   hold FF   hold SS   added  resized  moved  reconnected  rerouted
    3     5_5_eco_round1          -2.5       3.0      11.8      20        2      1           16        37
    4     5_5_eco_round2          -6.7       3.0      11.8       0        0      0            2         8
    5     5_5_eco_round3          -5.1       3.0      11.8       0        0      0            1         3
    6     5_5_eco_round4          -5.9       3.0      11.8       0        0      0            2         8

In rounds 2 to 4 repair found only pin swaps, which took the worst path
(``cfg_tolerance[29]_reg`` to ``u_lane3.pay_data[1]_reg``) to +3.2 ps on
estimated wires for the nets that they change; routed, each round ended
below its start, with ``u_lane2.u_fifo.entries`` to
``u_lane2.u_align.word_data`` next in line. The swaps' routed nets do not
give what their estimates promise, so the loop does not converge this way:
the next change has to repair setup on these paths with margin for the
routing (a setup margin for the last rounds, or no pin swaps there), not
rely on more rounds. The fifth round was stopped, since the loop was not
converging and each round takes about 18 minutes.

The ECO revision's skew after its last rounds, its own checks and its
sign-off were therefore not reached in this trial.

Not run or not made
-------------------

- ``signoff run`` on either revision of this trial. It is a trial from
  run 18's routed base, not a clean build; the next clean ``make signoff
  SIGNOFF_ARGS=--record`` from an empty build folder, at the commit with
  these changes, is the release candidate of release 1.1.
- Power, the hand-off views and the scan shift simulation of this trial.
  The 296 trim buffers and 12 removed delay buffers change the base's
  clock power; its figure comes with the next clean build.
