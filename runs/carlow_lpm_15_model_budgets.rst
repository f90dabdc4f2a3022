.. ============================================================================
.. carlow_lpm_15_model_budgets.rst  Partition timing views against the budgets
.. ============================================================================

==========================================================
Top run 15: the partition's timing views and its budgets
==========================================================

The partition is handed over with its timing views and the port budgets
that they were built against, and the views must fit those budgets in all
eight placements at SS and at FF. The budget check of the placed top
measures only the top's share of each budget. A second check,
``make LEVEL=carlow_lpm check_model_budgets``, now reads the views
themselves. Each corner runs in two sessions of its own. The first opens
the routed partition as its views were written and gives its mean clock
arrival, midway between early and late at each register. The second opens
the routed top with the partition's view of that corner, without derates or
uncertainty, and reads at every spine pin of every copy the view's setup
and hold arcs, or its clock-to-output arcs, with the transitions and loads
of that placement. Each arc, counted from the mean arrival, must leave the
budget of the partition's constraints whole. With an input budget of 690
ps the check fails, as it must (``check_model_budgets_bad``, also run by
the test command).

1. First reading
================

On the signed-off build of d65afea the check failed at SS. The least
margins of each check over the eight copies are given below.

.. table:: Least margin of the views on the build of d65afea, in ps

   ================  ======  ==========================  ======  ==========================
   Check             SS      Pin                         FF      Pin
   ================  ======  ==========================  ======  ==========================
   Inputs, setup     -0.5    pipe 5, ``cfg_data[71]``    99.0    pipe 1, ``cfg_data[96]``
   Inputs, hold      71.7    pipe 0, ``cfg_data[0]``     35.0    pipe 0, ``cfg_data[0]``
   rsp, setup        148.2   pipe 6, ``rsp[19]``         277.2   pipe 6, ``rsp[19]``
   rsp, hold         88.9    pipe 3, ``rsp[18]``         18.5    pipe 7, ``rsp[93]``
   cfg_done, setup   144.9   pipe 1                      249.1   pipe 2
   cfg_done, hold    122.5   pipe 6                      33.7    pipe 6
   ================  ======  ==========================  ======  ==========================

The failing lines were::

   FAIL  slow g_pipe[4].u_partition    inputs setup   least margin   -0.3 ps at cfg_data[71]     over 220 pins
   FAIL  slow g_pipe[5].u_partition    inputs setup   least margin   -0.5 ps at cfg_data[71]     over 220 pins
   MODEL BUDGET CHECK FAILED at slow

2. Cause
========

The partition's constraints drive every input with a BUFx2, which gives
about 18 ps of transition at the pin's 1.3 fF. In the top, the spine drives
each partition input from a small gate through up to 60 um of wire, and
the transitions at the pins reach 154 ps at SS. ``cfg_data[71]`` of column
2 sees 137 ps from a BUFx2 behind a long wire. The view's setup arc at an
input grows with the transition, most at the deepest inputs, where the
configuration data fans out to the queue's copies. The partition alone has
5.6 ps on ``cfg_data[71]``, which the slower edge takes. The top's own
constraint on these pins bounds its share of the budget and passes with
room, so no repair of the top looked at the transition.

3. Attempts
===========

The first attempt timed the partition's spine inputs for setup with a
transition of 160 ps and for hold with the BUFx2. The partition was rebuilt
and the top around it, and the check passed with 28.7 ps at least. Sign-off
refused the constraints, since it asks for a driving cell on both edges of
every input::

   FAIL  sdc          19 of 20 items passed, 1721 s
           fail driver/func: cfg_address[0], cfg_address[10], cfg_address[11] and 217 more: no set_driving_cell for both edges, min and max

With the 160 ps transition in the layout flow alone and the BUFx2 at
sign-off, the partition's setup failed at sign-off. Timed with an ideal
driver, the repair had hung 20.9 fF on some input ports, and the BUFx2 then
took 71 ps to drive them::

   FAIL  slack        35 of 36 items passed, 357 s
           fail setup/func/SS: -0.035257 ns (at least 0), cfg_data[127] to u_queue.g_entry[0].g_copy[0].data[127]$_DFF_P_/D; 16 of 14275 endpoints miss, by 0.2409 ns in all

Both were dropped. The second attempt leaves the partition as signed off
and sizes the top's drivers in its ECO. Where the view's setup arc at an
input leaves less than 5 ps of the input budget at SS, counted from the
partition's mean arrival, the buffer or inverter that drives the pin takes
its next larger size, for up to three rounds. The floor keeps room for the
nets that the ECO routes again. The ECO reads the partition's mean arrival
from the same session as the check. On the top of d65afea, rebuilt from its
ECO at commit c0ba538, it found four arcs over 82.0 ps and resized four
drivers in one round::

   Partition inputs, round 1: 4 setup arcs over 82.0 ps, 4 drivers resized
   Partition inputs, round 2: 0 setup arcs over 82.0 ps, 0 drivers resized

The partition's ECO and final stage ran again at 12 threads on the same
inputs, and its database and views came out identical to the signed-off
ones.

4. Result
=========

The check then passed at both corners. The figures before and after the
ECO step are given below. The top's final stage read the same slacks.

.. table:: Before and after the ECO step

   ===========================================  ========  ========
   Figure                                       d65afea   c0ba538
   ===========================================  ========  ========
   Inputs setup, least margin at SS, ps         -0.5      +5.1
   Copies within the budgets at SS              6 of 8    8 of 8
   Inputs hold, least margin at FF, ps          35.0      35.0
   rsp hold, least margin at FF, ps             18.5      18.5
   Top setup at SS, final stage, ps             +7.0      +7.0 
   Top hold, final stage, ps                    +11.7     +11.7
   ===========================================  ========  ========

The least margin at SS is now on ``cfg_data[71]`` of pipe 2::

   PASS  slow g_pipe[2].u_partition    inputs setup   least margin    5.1 ps at cfg_data[71]     over 220 pins
   MODEL BUDGET CHECK PASSED at slow
   MODEL BUDGET CHECK PASSED at fast

5. Not checked
==============

The typical view was not checked. The scan and test ports were left out,
since their setup is timed in the ``shift`` mode against budgets of 2.2 ns.
The mean arrival comes from the partition alone, whose clock port has an
ideal edge, so it differs by the effect of the top's clock transition at
the ``clk`` pin, which the views carry and the mean does not. The drivers
are sized on the ECO's extracted wires, before the changed nets are routed
again.
