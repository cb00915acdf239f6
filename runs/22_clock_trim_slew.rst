Run 22: the base from its first post-route round at ebb66f0, stopped in its loop
================================================================================

Run 22 is ``make signoff SIGNOFF_ARGS=--record`` in run 21's checkout and
build folder, moved to ebb66f0, started at 23:26. ebb66f0 changes only
``flow/clock_trim.tcl`` and ``flow/clock_slew.tcl`` against run 21's
4591e17, so every stage up to the detailed route kept its stamp and its
database, and the run began with the base revision's first post-route
round. It was stopped by hand at 00:48, in its loop's first round, after
that round's trim had been read.

Why the trim changed
--------------------

Run 21's base missed the project's own 50 ps ``core_clk`` skew (63.2 ps at
SS). Its databases, read after that run, gave two causes:

- ``clkbuf_trim_731``, the delay buffer ahead of lane 2 macro 3's write
  request gate, stands one row from the gate, but on the far end of
  ``clknet_slew_12`` (a BUFx24 driving 22 loads through 24.8 fF of wire),
  where the routed slew is 107 ps at SS. The buffer took 52.9 ps there,
  against the fixed 22 ps step that the trim counted; the gate's clock pin
  went from 401.0 ps to 463.4 ps, and its registers ended 25 ps after the
  rest of the tree. Over run 21's 895 delay buffers, the routed delay was
  26.6 ps on average below 20 ps of input slew, 34 to 38 ps from 40 to
  70 ps, and 45 to 53 ps above 90 ps, which the SS Liberty table of BUFx4
  gives.
- Replaying the loop's first round on run 21's first-round database showed
  that the session timed the buffer's input at 377.8 ps with 45.8 ps of
  slew, the driver's own output: the feed net kept its extracted
  parasitics, in which the new pin has no node. Nets that the slew repair
  creates have no parasitics at all. In run 21's first round, the 20
  corrector groups behind the slew repair's new ``clknet_slew_10`` read
  about 35 ps early, each got a delay buffer, and they routed 59 to 66 ps
  later than read (22 to 28 ps for the 44 other trimmed groups). They set
  the loop's tree 21 ps later, and its first round then added 845 delay
  buffers.

ebb66f0 counts each delay buffer at the table's delay for the slew that
the driver's clock input has on the routed extraction, and leaves alone a
group whose clock path runs through a net or pin added in the same round.

What the run showed
-------------------

The first post-route round (4,273 s, with a second detailed route after
DRT-1231 on ``u_lane1.u_syndrome.accumulator[0][0]_reg/SE``, as in run 21)
made the same 23 slew repairs as run 21. Its trim took one buffer out,
left the 19 corrector groups behind ``clknet_slew_10`` alone and put 35
delay buffers in (run 21: 64). It ended routed at setup -2.4 ps at SS,
hold -13.5 ps at FF (run 21: -2.0 and -22.2).

The loop's first round read the routed tree from 412.7 to 479.8 ps at SS
(median 441.1 ps). The latest sinks were 60 lane 0 and lane 1 corrector
entry groups, behind ``clknet_slew_10``, which have no buffer of their own
to take out. Two faults of the trim then showed in the log:

- The late step judged a removal against the median's band only. It took
  a 32.6 ps buffer out of the groups of ``clkbuf_slew_3`` and
  ``clkbuf_slew_4`` (SRAM request gates of lane 1), which left them about
  50 ps before the late groups that kept theirs.
- The early step refused lane 3's two SRAM request gates, the earliest
  groups at 428.5 ps, a delay buffer: it kept a trimmed group 3 ps before
  the tree's latest sink and counted the gate's input at its FF capacitance
  (6.73 fF), which gave 38.3 ps, 0.1 to 1.6 ps over. The routed skew would
  then have stayed about 51 ps or more.

The run was stopped there. 072a381 mends both: a late group keeps its
buffer where taking it out would leave it more than 38 ps before the
latest sink of the groups that keep theirs, the gate's input counts at its
SS capacitance (5.68 fF, 36.8 ps), and a trimmed group may end at the
tree's latest sink, since on run 21's loop the 715 groups given one delay
buffer routed 6.7 ps under the table at the median and 3 of them over it,
by 5.1 ps at most. Replayed on this run's first-round database with the
new late step, the trim took nothing out; that replay still kept the 3 ps
margin, and refused lane 3's gates by 0.1 ps (476.9 ps against 476.8 ps),
which the margin of 0 admits. Run 23 carries on from this build folder at
072a381.

Nothing of this run reached a final stage, a sign-off command or
``runs/signoff.csv``.
