g22-01: baseline of release 2.2, the 2.0 flow on release 2.1's RTL
==================================================================

Every recovery of release 2.2 is judged as a difference from this run. It is the 2.0 flow with
its settings unchanged (``flow/scu/grade_900.tcl``) on release 2.1's RTL, which
``eco/rtl21.patch`` gives back into ``build/rtl21``: ``make g22base-final THREADS=4`` into
``build/scu22-base``. Nothing of the recovery is in it.

Power at global route
---------------------

Power at global route has one source of activity, used for every run of the release: the locked
bench's ``workload`` test at 1.111 ns, run in the simulator on the run's own global-route netlist
with zero delay, registers and memories starting at zero (``make grt-power``). Each pin's toggle
rate is that of its net, and the router's power report prices it at TT with the global-route
parasitics (``checks/grt_power.tcl``). The figure leaves out the macro allowance of the limits.

On the 2.1 layout with sign-off's own TT parasitics this source reads 32.781 mW against
sign-off's 32.820 mW. The 0.04 mW comes from the activity: the noise map's read data is unknown
outside reads in our four-state run and toggles in sign-off's two-state one. Global route reads
0.128 mW above extraction on the same 2.0 layout, almost all of it switching power, so only
differences between runs at the same stage are read from it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Routed and extracted
   * - setup at SS, hold at FF (flow)
     - +27.6 ps, +8.3 ps
     - +39.2 ps, +5.9 ps
   * - power on the workload, without the allowance
     - 32.898 mW (logic 8.687, macro views 24.211)
     -
   * - hold buffers added
     - 2,218 after the tree, 1,034 at global route
     - 3,252
   * - by class (``make hold-classes``, flow parasitics): crossing, port, macro, other
     -
     - 496, 1,271, 774, 711
   * - median hold slack at FF of each class's endpoints
     -
     - 40.7, 30.5, 22.6, 19.8 ps
   * - mean clock arrival, ``clk`` SS/FF, ``axi_clk`` SS/FF
     - 243.4/148.4, 242.0/143.5 ps
     -

Of the 1,034 buffers added at global route, 1,032 are padding: the router's hold repair found one
end under its 2 ps margin, and then padded 1,278 ends that met hold narrowly, which it does unless
it is told to keep nothing in hand at ends that meet the margin (``tools/README.rst`` names the
option). That is the cause of the over-repair at the ports that run g900-02 saw.

The router's estimate against the extraction
---------------------------------------------

We timed the 420 endpoints that an input port reaches on ``grt.odb`` with the router's estimate
and on ``route.odb`` with the parasitics extracted from ``route.def``, which hold the same netlist.
The extracted hold slack is lower by 1.2 ps at the median (mean 1.3 ps); the deciles of the
difference run from -5.0 to +3.2 ps. The router's estimate is therefore close, and the repair's
margin on the routed wires needs only the sign-off margin and this difference, without padding.

The power check was seen to fail on two bad inputs, on the 2.2 layout's global-route database:
an activity scope that the file does not hold (``FAIL power cannot read the activity ...: the
file has no instance scu_tb/nothing``) and the simulator's file of nets in place of the file of
pins (``FAIL power 949 of 117312 pins (0.8%) take their activity from .../nets.saif with scope
scu_tb/dut, at least 90% must``).

What this run does not show: a second near-identical run of the baseline was not made, and the
figures at global route come from the router's estimate of the tree and wires.
