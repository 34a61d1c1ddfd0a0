Top finish stage, the clock-gate step taken out
===============================================

The top's finish stage runs the port-clock step (``flow/top_port_clocks.tcl``)
a second time on the routed wires. Since release 1.2 that pass also carried a
step for clock gates in front of port registers: where a gate's port
registers still arrived more than 20 ps off the mean clock arrival, the gate
was to take its clock one tree level higher. The step prints a line for
every gate it judges, moved or not, and none of the finish logs of the
layouts built with it has such a line (release 1.2's build and the runs of
its buffer record). Every gate-fed group
of port registers was already within the finish target after the register
moves, so the step never acted.

We took the step out rather than force a layout on which it would act. The
register moves of the same pass stay, and so does the finish target.

Check
-----

The top was rebuilt from synthesis with the step removed (``make top``,
8 threads on CPUs 7 to 14, the stamps of every top stage changed with the
script) in a build that held release 1.2's layouts. The finish log reads as
before:

.. code-block:: text

   Mean clock arrival 407.8 ps at SS, 80 port registers moved to other leaves   (clock tree stage)
   Mean clock arrival 408.7 ps at SS, 21 port registers moved to other leaves   (finish stage)

==========================  ===========  ============
database                    release 1.2  step removed
==========================  ===========  ============
bank ``final.odb``          3afaed4e     3afaed4e
top ``final.odb``           1ac5acbf     1ac5acbf
bank ECO ``final.odb``      78ddd2bd     78ddd2bd
top ECO ``final.def``       f59ce97e     f59ce97e
==========================  ===========  ============

The bank's stages do not read the script, so they were not run again. The
top ECO's stamps did not change either, because its input, the top's final
database, came out byte for byte the same, so the ECO was not run again.
The next release run rebuilds all four from a clean checkout and compares
them again. The top ECO was run again later in the same build, after its
stamp stopped naming the checkout's absolute path and after a comment of
its script changed, and gave the same DEF both times (f59ce97e).
