# Working on athabasca

## Build folder

Every result goes under `build/`, which is not part of the repository. Make it a link to a
folder outside the checkout, so that a fresh checkout can reuse earlier results:

    mkdir -p /var/cache/athabasca/build
    ln -sfn /var/cache/athabasca/build build

For a run that must start empty (a release, or a rehearsal of CI), point the link at a new
folder instead:

    mkdir -p /var/cache/athabasca/clean-$(date +%Y%m%d-%H%M)
    ln -sfn /var/cache/athabasca/clean-$(date +%Y%m%d-%H%M) build

Each flow stage keeps a hash of the content of its inputs (scripts, settings, RTL and the stage
before it) under `build/athabasca/stamps`. A stage runs again when that hash changes, never
because of file dates, since every checkout is laid down afresh.

## Tools

The machine image provides `signoff`, OpenROAD-flow-scripts with the ASAP7 platform (under
`FLOW_HOME`, default `/opt/orfs/flow`), Yosys, Verilator, Icarus Verilog 13 or later and
Python 3. `.ci/run` checks for them and runs `make ci`.

## Targets

| target | what it does | time |
|---|---|---|
| `make lint` | Verilator lint of the base revision | seconds |
| `make bench` | the bench through the sign-off command | 1 min |
| `make function` | bench, coverage and mutants through the sign-off command | 6 min |
| `make function-final` | the same on the final revision's patched copies | 9 min |
| `make ci` | both revisions' function runs and reset checks and the models, beside the flow checks, the early sign-off and the scan port proof of the placed block | 21 min |
| `make eco` | the base revision's flow to the routed block and its ECO stage | 80 min |
| `make views` | the hand-off views of the base revision | 5 min |
| `make check-scan-ports` | the scan port proof on the routed netlist and its two damage cases | 5 min |
| `make signoff` | both revisions to GDS with ECO and views, then sign-off and own checks on each | 3 h |

Every back-end stage runs on 8 threads (`BACKEND_CORES`), because repair and routing give other
results at another thread count. `make signoff` builds the two revisions side by side.

## Power-grid trials

`flow/power/ir_trial.tcl` rebuilds the power grid on a placed database and runs the flow's own
static drop analysis with the bump feed of `flow/power/feed_points.py`. Run it through the
flow's `run` target with `IR_DB`, `IR_GRID` (a grid script), `IR_OUT` and, for what-if
figures, `IR_LAYER_OHMS`. Its standard cells take a default activity, so its figures are
higher than sign-off's and serve to compare grids, not to sign off.
