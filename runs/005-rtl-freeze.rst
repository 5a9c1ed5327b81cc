Second whole sign-off run and RTL freeze
========================================

The first whole run (record 004) left three causes open: the reset pin's
path past its synchronizer, the DRC markers at the macros' pins, and the
unlisted structure items. This record gives their causes and fixes, the
second whole run that tested them, and the RTL freeze that followed.

Causes and fixes
----------------

The reset synchronizer's scan bypass, ``scan_mode ? ~rst_n_in : second``,
had been mapped by synthesis into ``OA222x2`` cells with a consensus term,
``(~scan_mode | ~rst_n_in) & (scan_mode | second) & (~rst_n_in | second)``.
With ``scan_mode`` held at 0 the output still depends on the pin through
the third term, so the timer and the crossing search followed
``core_rst_n`` to every register with a synchronous reset. The bypass is now
an ``AND2x2`` kit cell instance with ``scan_mode`` on one input (commit
3e923d2). Its output is a constant in use, which cuts the path.

The DRC markers came from the GDS merge, not from the router. The merge drew
each macro from its LEF pins and obstructions, so the deck read the
abstract's pins as metal, and the abstract puts each M4 signal pin 24 nm from
the M4 supply pin beside it. The macros have no layout in the kit, so the
GDS now holds only their outlines, and the checks take them as black boxes
(commit bd19acf).

That netlist change moved placement enough that the final global route
ended with one M4 edge one track over its adjusted capacity, at
(239.4, 196.1), the west edge of channel 4's mouth. Global placement now
also follows its congestion estimate, after which the route has no overflow.

Second run
----------

``signoff run signoff/hre.toml -j 10 --record`` ran on the layout that the
flow of commit bd19acf built, before the stitch fix below and before the
testbench checks of commit 6461038. It took 78 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, bench, coverage, equiv, rtl, gatesim, mutants,
       lvs, grid, placement, power, parasitics, slack, corners
     - pass
   * - crossings, drc, macros, routing, ir, clocks, electrical, sdc,
       constrained, exceptions, goals
     - every item passed; each failed only because its row in
       ``signoff/pending`` had nothing left to hold
   * - structure
     - open: ``scan_out[4]`` to ``[7]`` had two drivers
   * - antenna, frozen, rebuilt, levels, faults
     - not applicable

Lines from the report::

    PASS  slack        36 of 36 items passed, 2526 s
    FAIL  ir           2 of 3 items passed, 3540 s
            fail pending/*: nothing fails under the pending row hre:ir: remove the row
    FAIL  drc          3 of 4 items passed, 1741 s
            fail pending/*: nothing fails under the pending row hre:drc: remove the row
            note: 264402 markers lie in 14 rules that stock blocks break too, and are not judged
    OPEN  structure    6 of 7 items passed, 52 s
            fail drivers: 4 nets with drivers that can fight not listed under [[allow]]
            what = "drivers": scan_out[4], scan_out[5], scan_out[6], scan_out[7]

The figures of this run were setup +53.0 ps at SS, hold +8.6 ps at FF,
116.5 mW on the workload (100.5 mW of it in the macros) and a static drop of
1.80%. The mutation check passed with three survivors. Two of them, in the
reset bypass, are caught since commit 6461038. The third,
``u_payload_delay.current_left`` held at 1, changes no data or cycle count
that the specification fixes, and ``tb/README.rst`` lists it.

The two drivers of each ``scan_out`` bit were a buffer of synthesis's tie,
left driving a net that kept the port's name after the stitch moved the port
to the chain's last flop. The stitch now removes every net that drives
nothing, with its driver (commit 76b1239). ``signoff run --only structure``
on the rebuilt layout passes 7 of 7 items.

RTL freeze
----------

No check of this run, no review finding and no failing test calls for a
further RTL change, so the RTL is frozen at commit 039ca63. Every later RTL
change needs a reason from a report, a review finding or a failing test in
its commit message.

The outline is fixed from the frozen netlist at 52% utilization and 4:3:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells at the floorplan
     - 8,217 um2 (51,780 cells)
   * - macros
     - 47,122 um2 (20)
   * - core
     - 376.704 x 282.420 um, from (2.160, 1.620) to (378.864, 284.040)
   * - die
     - 381.024 x 285.660 um
   * - utilization at the floorplan
     - 52.02%

``flow/settings.tcl`` now gives ``CORE_AREA`` and ``DIE_AREA`` instead of
sizing the core from each netlist.

What was not checked
--------------------

The throughput miss for runs of short fragments that each need two
edge-word reads remains in ``signoff/pending`` as
``throughput_two_merge_reads``. It needs a second read port on the buffer
bank, which was not attempted before the freeze.
