eco-2: early port registers moved behind a buffer in the ECO stage
==================================================================

Route-12's final revision failed sign-off on the port skew of `core_clk` at
SS alone (65.8 ps against 55.6 ps, 17 of 1,459 port registers over). This
run repeated its ECO stage with the port-register step of the final
revision (`ECO_PORT_WINDOW=45`) on a copy of route-12's routed database and
of the sign-off parasitics that the stage read there, and then ran sign-off
on the result. Only the ECO stage ran; the stages before it are route-12's.

Cause
-----

The 130 AXI4 read-data registers behind the read-data port's main clock
gate spread over 58 ps among themselves after the tree stage, which moves a
gate with all its registers and cannot split it. The tree stage reported
them (369.6 to 427.7 ps against a mean of 411.9 ps by placement estimates);
routed and extracted, the earliest 17 came 65.8 ps ahead of the mean.

A first try of the step took a register's arrival as the late arrival at SS
divided by the 5% derate, as the tree stage does. With both corners loaded
this read 361.7 ps at the earliest register where sign-off reads 351.7 ps,
so it would have left registers at up to about 55 ps unmoved, and it was
stopped before routing. The step now takes the arrival midway between early
and late at SS, as the port budgets of the constraints count it, and reads
the same 351.7 ps and mean of 417.5 ps as sign-off.

Result
------

.. code-block:: text

   port registers: 1459, 351.7 to 432.8 ps against a mean of 417.5 ps
   early port registers on clknet_4_12_0_u_ws_sequencer.u_read_data_port.u_main.g_gated.gated_clk: 11
   early port registers on clknet_4_13_0_u_ws_sequencer.u_read_data_port.u_main.g_gated.gated_clk: 6
   port delay buffers: 2, 369.2 to 432.8 ps against a mean of 417.5 ps

The stage added the two buffers and the same 10 hold buffers and one slew
buffer as in route-12, and routed its 13 new or resized cells with 0 router
violations. `signoff run signoff/athabasca_final.toml --only
lock,design,placement,routing,parasitics,slack,clocks,electrical,power,ir,drc,lvs,frozen`
then passed every check but `frozen`, which could not start because the
base revision's database was not yet linked into the copy. A second run
with `--only frozen` passed it (3 of 3 items).

=====================================  ==================  ==================
Figure (sign-off)                      route-12            eco-2
=====================================  ==================  ==================
port skew of core_clk, SS, TT, FF      65.8, 49.6, 40.8    45.4, 34.8, 29.2
                                       ps                  ps
clocks check                           fail, 15 of 16      pass, 16 of 16
setup at SS, func                      +13.7 ps            +13.7 ps
hold at FF, func and shift             +4.1, +4.1 ps       +4.1, +4.1 ps
routing, drc, lvs                      pass                pass
static IR drop VDD, power at TT        1.82%, 75.4 mW      1.82%, 75.4 mW
signed cells                           85,311              85,313
=====================================  ==================  ==================

The flow's clock report of the new database agrees: the AXI4 port registers
now lie between 372.1 and 430.1 ps at SS, against a mean of 417.5 ps over
all registers.

Not checked on this database: the bench, gate-level simulation,
equivalence, crossings, the scan checks, the views and `--release`. It is a
repair of route-12's database, not a clean run, so it does not make a
release.
