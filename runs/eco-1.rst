eco-1: the ECO stage's targets on a copy of release 1.0's final revision
=======================================================================

This run tried the final revision's ECO stage with its setup and hold
targets (+5 ps at SS, +2 ps at FF, repair margins of 10 and 4 ps) on a copy
of release 1.0's routed final revision (run route-10b's databases, which
equal route-10's), before the stage went into commit 22d0957. It ran the
stage twice from the same database, once with pin swaps among the setup
repair moves and once without. Each result was then read by sign-off's
`routing` and `drc` checks, and the second also by `parasitics` and
`slack`, each with `--only` and an output folder of its own.

Pin swaps
---------

With pin swaps, the setup repair reached +5.84 ps at SS after 6 swaps and 3
resized cells, by the stage's own timing on the sign-off parasitics. Those
parasitics still belong to the old connections, so a swapped pin is timed
with the wire of the pin that it replaced. After routing and extraction the
same database read -6.46 ps on the path from
`u_scheduler.u_queue_pick.candidate_queue[7]` to
`u_scheduler.u_map_engine.release_queue[4]`:

.. code-block:: text

   ECO, iteration 17   Pin swaps 6   WNS 5.840
   after routing       -6.46   slack (VIOLATED)

The setup repair of the ECO stage therefore runs with `-skip_pin_swap`, and
uses Vt swaps and resizing, whose wires stay where they are.

Without pin swaps
-----------------

=====================================  =================
Item                                   result
=====================================  =================
setup at SS, ECO estimate              +5.36 ps, 24 cells resized or swapped
setup at SS, sign-off `slack`          +5.4 ps
hold at FF, sign-off `slack`           +4.2 ps (func and shift)
sign-off `routing`                     pass, 0 of 95,475 nets open,
                                       0 violations
sign-off `drc`                         pass
=====================================  =================

Both runs routed clean (sign-off `routing` and `drc` passed on each), so the
pin swaps cost timing only. The databases were working copies outside the
repository and are not kept. The stage as committed was later run on the
first area design of the lending logic (run route-11).
