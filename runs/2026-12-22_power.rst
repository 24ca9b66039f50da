################################
Idle power record: T9 in A11
################################

1 Method
========

``make check-idle-power`` simulates the final netlists of both levels
(A11 with T9's tile netlist in all eight places) with the testbench's
``idle`` and ``workload`` runs, writes each pin's activity, and has the
timer compute standard-cell power at TT with both levels' extracted
parasitics. The SRAMs are left out on both sides. Idle is the idle run's
window, 442 to 3,450 ns: every tile idle after a job and the register port
read back to back with no stream traffic (Miltenberg-MAC Specification,
section 9.3). Full load is 14,500 to 19,500 ns of the sustained benchmark
layer, in its vector phase. The figures rest on a typical-corner model and
are estimates. The check was run by ``make signoff`` at commit 0c920a1 on
the final data of T9 and A11.

2 Result
========

The idle power is 3.09% of the full-load power, against the limit of 14%::

    run              window_ns   cycles     power_mw  annotated
    idle              442-3450     3008       6.7646     99.55%
    workload       14500-19500     5000     218.6091     99.55%
    PASS idle_ratio: idle 6.7646 mW is 3.09% of full load 218.6091 mW (at most 14%)

The bad case, the idle activity with every gated clock running as if no
gate closed, fails the ratio (``make check-idle-power-bad``).

3 What still switches when idle
===============================

The idle power divides as follows:

===========================================  =======  ========  ============
Part                                         Cells    mW        of it leak
===========================================  =======  ========  ============
Tiles' clock tree cells                     16,568   2.3204    0.0683
Array's clock tree (spine, taps, groups)     2,876    1.8098    0.0153
Tiles' logic (leakage only)                  398,480  0.8974    0.8974
Stream input's data flops                    260      0.3344    0.0007
Array's other logic                          28,723   0.1912    0.1422
Register block (polled)                      149      0.0946    0.0004
Result bus                                   652      0.0736    0.0019
Test control                                 53       0.0679    0.0001
===========================================  =======  ========  ============

Each tile draws 0.43 mW and the array's own part 3.35 mW. Every tile's
root gate is closed (no work, load beat, credit, reset or BIST), so only
the tile's clock trunk up to that gate and its leakage remain. At the top
the stream gate is closed and the stream units stand still; what switches
is the clock trunk to the root gates, the port and synchronizer registers,
the gate enables, the register domain that the host polls, and the stream
input's 257 data flops. Their gate opens on ``s_axis_tready``, which is
high while the input waits for a beat, since the change of specification
11.3 (0.33 mW, 5% of idle).
