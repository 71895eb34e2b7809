route-10b: release 1.0 rebuilt on a new machine
===============================================

The machine that built route-10 was replaced, so release 1.0 was built again
from nothing: a fresh clone of commit 9c16ccc (the flow inputs of b5c34b5;
the commits after it change only documents), an empty build folder, and
`make signoff`, each revision on eight threads. It started at 19:51 UTC and
both revisions' steps had passed by 23:04 UTC. No stage was run by hand.

=====================================  ==================  ==================
Step or figure                         Base                Final
=====================================  ==================  ==================
`signoff run` in `make signoff`        `SIGNOFF PASS`,     `SIGNOFF PASS`,
                                       30 passed           31 passed
own steps of `make signoff`            6 of 6              8 of 8
setup at SS, func                      +17.2 ps            +0.3 ps
hold at FF, func and shift             +1.4, +0.8 ps       +3.5, +3.5 ps
static IR drop, VDD                    1.81%               1.83%
power at TT                            73.6 mW             75.8 mW
utilization, `check_floorplan.py`      52.9%               63.9%
=====================================  ==================  ==================

Every figure equals route-10's, so the released design rebuilds from the
repository alone. The routed final revision of this run is the database on
which the floorplan script's new per-revision item was seen to fail (63.9%
against at most 56%) and on which the ECO stage's router fix was tried
(run record route-11).
