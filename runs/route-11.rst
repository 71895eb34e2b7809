route-11: the final revision with the first area design of the lending logic
============================================================================

.. image:: route-11.png
   :width: 240

The final revision alone, built from commit 4785818's lending patch (one VF
per cycle in turn for the slots in use, class flags, pool and weight, one
multiplier and a two-stage divider for the allowances, one incrementer per
counter kind) with the flow of commit 22d0957 but its first ECO script. It
ran with `make final-flow` on eight threads in a clean build folder from
22:28 UTC. Its ECO stage was stopped at 00:31 UTC and run again with the ECO
script of commit 22d0957, which ended at 00:55 UTC. The TICK rule of commit 742786b (a TICK write clears the
stale flags, one flop and a few gates) is not in this netlist.

Utilization
-----------

==================================  =================  =================
Item                                release 1.0        route-11
                                    (route-10)
==================================  =================  =================
cells, flat synthesis               86,896             79,616
cell area, flat synthesis           10,746.4 um2       9,903.1 um2
cells placed (`check_floorplan`)    91,888             81,931
utilization at placement            58.2%              53.0%
cells routed, after the ECO         99,561             89,665
utilization routed, after the ECO   63.9%              58.7%
SLVT share after the ECO            2.97%              2.60%
==================================  =================  =================

`flow/check_floorplan.py --revision final` fails on both (`FAIL utilization
plan: 58.7% routed, final revision planned at most 56%`), and on route-10b's
release 1.0 database it reads 63.9%. The base revision's routed database of
route-10b passes it at 52.9%. From placement to the routed block the final
revision grew by 5.7 points, as release 1.0's did, so it lands at 56% only
from about 50.5% at placement. `make check-frozen` on this database against
route-10b's base revision gives `FROZEN PASS` (outline, 1,024 pins, 10
macros).

ECO stage
---------

The first ECO script swapped 66 cells to SLVT (setup -0.2 to +14.7 ps at SS
on sign-off parasitics), then needed new wires for hold (-8.2 ps at FF, worst of
both modes, 41 endpoints): 55 hold buffers, 2 slew buffers, 57 cells new or
resized. Its detailed router stopped with `DRT-1231 Pin
u_scheduler.u_dispatch.g_slot[7].wptr_field[23]$_DFF_P_/D does not have
access point`, at a flop that the repair had not touched, and the stage was
stopped in its retry loop.

The cause, found on route-10b's final database with no change at all: the
router's first pass on a routed block takes up nets in squares of seven
global-route cells and needs an access point of each pin that a wire
touches inside the square. Where the main route ran onto a pin's M2 shape
across the edge of a square, that pin has no access point on the wire's
side. The ECO script now removes those wires before the incremental global
route ends, and their nets are routed again from their guides (37 nets on
route-10b's database, 59 here). With it:

==================================  =================  =================
Item                                before the ECO     after the ECO
==================================  =================  =================
setup at SS, func (sign-off         -0.2 ps            +14.7 ps
parasitics)
hold at FF, worst of func and       -8.2 ps            +4.1 ps
shift
cells to SLVT                                          66
hold and slew buffers                                  57
router violations                                      0
==================================  =================  =================

The stage's targets were +5 ps of setup and +2 ps of hold, with repair
margins of 10 and 4 ps.

Sign-off, partial
-----------------

`signoff run signoff/athabasca_final.toml --only
lock,design,placement,routing,parasitics,slack,clocks,electrical,power,ir`
on the routed database gave `SIGNOFF PARTIAL` with all ten checks passed:
setup +14.6 ps at SS and hold +4.0 ps at FF in func and in shift, routing 5
of 5 items, clocks 16 of 16, static IR drop 1.82% on VDD (11.5 mV) and 1.76%
on VSS, power 75.5 mW (release 1.0's final revision: 75.8 mW). A separate
`signoff run signoff/athabasca_final.toml --only drc` on the same database
passed (3 of 3 items; the deck ran on 55 of the die's 273 windows, as in
every run).

Not run on this database: the lvs check, the bench and gate-level
runs on its netlist, equivalence, crossings, the scan checks, the views and
`--release`. It is a trial of the area design, not a sign-off.
