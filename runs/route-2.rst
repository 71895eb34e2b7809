route-2: first routed run on the frozen outline and its whole sign-off run
===========================================================================

.. image:: route-2.png
   :width: 300

The run takes the RTL of commit afc622c (route-1's with the doorbell
deferral fix), the outline frozen in commit 1f37f40, and the first half of
commit 9123bf9 (the reset hold check kept in func, and the repair after the
tree run with the scan inputs free) from synthesis to GDS with `make route-final` on eight threads. `signoff run
signoff/athabasca.toml -j 8` then ran every check on it. The final netlist
is readable now that the clock-tree script names the `apb_pclk` delay
buffers and their nets apart, so every check ran.

Figures
-------

=================================  ==========================================
Item                               Value
=================================  ==========================================
Instances                          168,932 with fill, 75,549 standard cells
Utilization                        52.8% (10,829 um2 with taps over 20,511 um2)
Global route overflow              0 (M2 49.1%, M3 56.1%)
Router violations                  0 after detailed routing
Setup at SS, flow / sign-off       -4.2 ps / -4.2 ps (3 endpoints, -8.4 ps)
Hold at FF, func                   +2.1 ps
Hold in shift at FF                -12.0 ps (23 endpoints, -95 ps)
Clock slew at TT                   61.3 ps at 3 of 11,070 pins (limit 60)
Port skew, core_clk at SS          52.2 ps (limit 55.6)
Power at SS, workload run          73.4 mW, of which 59.7 mW in the macros
IR drop, sign-off                  11.6% VDD, 10.7% VSS (limit 3%)
Bench, coverage                    15 of 15, 99.7% lines, 99.3% branches
Mutants                            23 of 30 (the bench of route-1)
=================================  ==========================================

Sign-off verdicts:

.. code-block:: text

   PASS  lock design placement grid size lvs corners bench coverage routing
         macros exceptions constrained sdc drc goals faults
   FAIL  slack (setup func SS, hold shift FF), and rows of the pending list
         that nothing failed under any more (equiv, electrical, parasitics,
         power, gatesim, rtl)
   OPEN  structure crossings clocks ir mutants record
   SIGNOFF FAIL athabasca (not signed off)

Cause and fix
-------------

Setup misses by 4.2 ps at three clock-gate enables of the share table. The
path starts at the APB crossing's access address, works out whether a share
write is refused, and ends at the gate, whose clock arrives about 110 ps
before the registers' because the tree balances the registers behind it:

.. code-block:: text

   fail setup/func/SS: -0.004207 ns, u_apb_crossing.access_address[2]$_DFFE_PP_/QN
        to u_scheduler.u_share_table.g_vf[15].u_share_gate.u_icg/ENA; 3 of 22906 endpoints miss

Hold in shift misses on the crossings from `apb_pclk` to `core_clk` at FF.
The root delay of `apb_pclk` was balanced against `core_clk` at SS, and at
FF its buffers are relatively faster, so `apb_pclk` arrives about 46 ps
early. In `func` these crossings carry a false path for hold, so the flow
never repaired them. The repair after the tree now replaces that false path
by a zero minimum delay, which is the check that `shift` makes.

.. code-block:: text

   fail hold/shift/FF: -0.011961 ns, u_apb_slave.request$_SDFFE_PP0P_/QN
        to u_apb_crossing.u_request_sync.stage1$_DFF_P_/D; 23 of 22904 endpoints miss

The IR drop was measured for the first time. With each of the twelve bumps
of a net taken as one point the size of one 1.2 um strap, the drop reached
73 mV at the SRAMs and 59 mV in the standard-cell rows east of the
descriptor column, where no strap is fed. A trial on this placement with
the grid redone showed the cause to be the spreading from those points and
along single straps. The bumps are now modelled as 16 um pads on a
staggered array, the M9 straps are 2.2 um wide, the narrow M8 straps stand
in every second rail gap, and the macro stacks have eight cuts:

===============================  ===========  ===========
IR trial on route-2's placement  VDD          VSS
===============================  ===========  ===========
route-2 grid, point bumps        11.6%        10.7%
route-2 grid, pad bumps          9.3%         7.2%
next grid, pad bumps, staggered  3.27%        pass
===============================  ===========  ===========

With the next grid every standard cell sees at most 2.2% (13.8 mV). The
remaining misses are at the supply pins of five SRAMs.

The clock slew miss is on leaves of the sequencer's write FIFO, whose tree
was built to 55 ps at SS from placement estimates. It is now built to 45 ps.

The structure check named 87 constant outputs and 12 unread inputs. Each is
fixed by the interface (AXI attributes, 1 KB aligned addresses, ID 0, the
top slot bit at 24 slots, the APB byte offset and the last flags), and they
are listed with their reasons in the sign-off configuration. The crossing
entry for the reset pins in `shift` matched nothing, because sign-off does
not search that mode, and was removed.

Not checked here
----------------

The IR drop of the new grid on a routed run, the hand-off views, and the
record row. The mutant figure is that of the bench before the cases added
for the survivors.
